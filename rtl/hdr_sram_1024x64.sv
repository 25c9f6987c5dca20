// Single-port SRAM 1024x64

module hdr_sram_1024x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Write whole words and keep the BIST port idle
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (write),
        .A_REN      (enable & ~write),
        .A_ADDR     (address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN ('0),
        .A_BIST_BM  ('0)
    );

endmodule
