# Gila-HDR functional mode

set clk_period 10.0
set pclk_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan and the reset bypass off, as the tester does in functional use.
set_case_analysis 0 [get_ports test_mode]
# Select the functional D input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {lexp_* sexp_*}]
set_load 0.050 [get_ports {hdr_*}]

# Capacitance limit
# The weakest cells' own limit, for every net. The SRAMs' read data pins
# keep their Liberty limit of 0.064 pF, which is tighter.
set_max_capacitance 0.3 [current_design]

# Delay-line read
# A 2048-word bank's clock-to-output takes most of a cycle, so its read
# data is captured on the second advancing edge after the read. A bank is
# never read on two consecutive edges and a write leaves A_DOUT as it was,
# so the path from each bank to its capture register has two cycles, and
# its hold check stays on the launch edge. The assertion simulation checks
# both conditions on every bank.
set delay_line_banks [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
set_multicycle_path 2 -setup -from $delay_line_banks
# Hold stays on the launch edge of the two-cycle read, see above.
set_multicycle_path 1 -hold -from $delay_line_banks

# Clock domain crossings
# clk and pclk are asynchronous. Bound each crossing by one clk period so
# that a value held through the commit handshake settles within a receiving
# cycle, and drop hold because every receiving flop is behind a synchronizer
# or a handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the two clocks is meaningless, see the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the two clocks is meaningless, see the bound above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
# rst_n is asserted asynchronously and released through a synchronizer. Bound
# its wire to the synchronizer within one clk period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on an asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through a synchronizer.
# Bound its wire within one pclk period and drop hold.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# Hold is not checked on an asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports presetn]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Sensor-receiver streams, west edge
set west_inputs [get_ports {lexp_tdata* lexp_tuser lexp_tlast lexp_tvalid sexp_tdata* sexp_tuser sexp_tlast sexp_tvalid}]
set west_outputs [get_ports {lexp_tready sexp_tready}]
set_input_delay {*}$core_arrival -max 4.7 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 4.7 $west_outputs
set_output_delay {*}$core_arrival -min 0.0 $west_outputs

# Tone-mapper stream, east edge
set east_inputs [get_ports hdr_tready]
set east_outputs [get_ports {hdr_tdata* hdr_tuser hdr_tlast hdr_tvalid}]
set_input_delay {*}$core_arrival -max 5.3 $east_inputs
set_input_delay {*}$core_arrival -min 0.0 $east_inputs
set_output_delay {*}$core_arrival -max 5.3 $east_outputs
set_output_delay {*}$core_arrival -min 0.0 $east_outputs

# APB, south edge
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 10.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# Scan ports
# Chain 0 holds the pclk flops and chains 1 to 7 the clk flops. Each
# scan output is gated by scan_en after stitching, and the scan inputs
# still reach a flop's SCD pin, so both keep a small budget and their
# hold check.
set_input_delay {*}$apb_arrival -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_arrival -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 2.0 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 2.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
