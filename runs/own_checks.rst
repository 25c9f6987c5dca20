own-checks: scan shift and reset X-propagation on the placed netlist
====================================================================

Runs ``scripts/scan_shift_sim.py`` and ``scripts/reset_xprop_sim.py`` on
the placed netlist of ``gila_hdr`` with its eight chains stitched (51,796
instances, 5,736 scan flops), and on edited copies of it, with Icarus
Verilog 13.0 and Python 3.11. Each script takes the netlist (here a copy
named ``placed.v``) as its first argument or as ``NETLIST``, writes into
``OUT`` (``build/scan_shift_sim`` or ``build/reset_xprop_sim`` by default)
and exits 1 on any failure::

    OUT=$TMPDIR/scan_placed scripts/scan_shift_sim.py placed.v
    OUT=$TMPDIR/reset_placed scripts/reset_xprop_sim.py placed.v

Both scripts generate cell models from the typical Liberty files of the
kit. Every combinational output becomes a primitive whose table is as
exact as four-state values allow. Flops are built from the ``ff`` groups
and start at X, and the clock gate is built from its ``statetable``. The
kit's SRAM models need a behavioural module that the kit does not hold,
so the SRAM macros are black boxes with unknown outputs. Flop outputs
change 0.1 ns after the clock and every other cell has no delay. With no
delay at all, chains 0, 1 and 4 of a copy with clock buffers lost bits (the
pattern of chain 0 appeared after 513 cycles instead of 519).

Scan shift
----------

The script traces each chain from ``scan_in[i]`` through the SCD and Q
pins of the scan flops and through any buffers and inverters to
``scan_out[i]``. It checks that every scan flop is on exactly one chain,
that chain 0 is clocked by `pclk` and chains 1 to 7 by `clk`, and that no
chain ends on a synchronizer's first stage. It then shifts a random
pattern through all eight chains at 50 ns on both clocks, with `test_mode`
and `scan_en` high, for the longest chain plus 128 cycles. Each
``scan_out[i]`` must return the pattern exactly after the traced length,
inverted if the chain holds an odd number of inversions.

The placed netlist passes in 39 s (4 s to compile, 32 s to simulate)::

    scan_shift_sim: chain 3 traced: 745 flops, not inverted, last \u_frame_params/spare_black_long_q[9]$_DFF_PN0_
    scan_shift_sim: 5736 scan flops, 5736 on chains
    scan_shift_sim: chain 0: length 519, PASS (356 bits out as sent)
    scan_shift_sim: chain 7: length 746, PASS (129 bits out as sent)
    scan_shift_sim: PASS: 8 chains, 5736 scan flops, each shifted exactly, in 39 s

=====  ======  ======  ===================================================  ======
chain  clock   flops   last flop                                            result
=====  ======  ======  ===================================================  ======
0      pclk    519     ``u_apb_regs/prdata[2]``                             PASS
1      clk     745     ``u_stream_short/beat_data[2]``                      PASS
2      clk     745     ``u_delay_line/gen_bank[5].capture_q[10]``           PASS
3      clk     745     ``u_frame_params/spare_black_long_q[9]``             PASS
4      clk     746     ``u_frame_params/spare_noise_y_q[67]``               PASS
5      clk     745     ``u_frame_params/frame_noise_s[98]``                 PASS
6      clk     745     ``u_frame_params/frame_noise_s[121]``                PASS
7      clk     746     ``u_noise_model/count_dsum_q[16]``                   PASS
=====  ======  ======  ===================================================  ======

Reset X-propagation
-------------------

The testbench runs `clk` at 11.764 ns and `pclk` at 20 ns from time 0,
with `rst_n` and `presetn` low, `test_mode` and `scan_en` low. Valid,
`apb_psel` and `hdr_tready` are unknown until 9 ns, then idle (ready
high). Data, `tuser`, `tlast`, the other APB inputs and `scan_in` stay
unknown throughout. `rst_n` rises at 120.3 ns and `presetn` at 151.7 ns,
both longer than the minimum lengths of the Resets section of the
Gila-HDR specification. While each reset is low, its readies, valid and
`apb_pready` must be low. From 100 ns after `presetn` rises, every
control output is sampled at each falling edge of either clock for 60
`clk` cycles. It must be 0 or 1, and `hdr_tvalid` must be 0.

The placed netlist fails in 10 s. Five outputs stay unknown for all 94
samples, while the readies, `hdr_tvalid` and the APB outputs are known::

    reset_xprop_sim: hdr_tuser    FAIL (94 samples, 94 unknown, 0 wrong, last x, first at 258.808 ns, driven by \u_out_stage/out_q[41]$_DFF_P_ (sg13g2_sdfrbpq_1), a register without reset)
    reset_xprop_sim: scan_out[2]  FAIL (94 samples, 94 unknown, 0 wrong, last x, first at 258.808 ns, driven by \u_delay_line/gen_bank[5].capture_q[10]$_DFF_P_ (sg13g2_sdfrbpq_2), a register without reset)
    reset_xprop_sim: FAIL: 5 failed, 10 s

`hdr_tuser` and `hdr_tlast` come from the output register, which has no
reset and loads only with a beat. Chains 1, 2 and 7 end on data registers
without reset, so ``scan_out[1]``, ``scan_out[2]`` and ``scan_out[7]``
show their unknown value in normal mode. The result is the same with
every data input at 0. Adding a reset to the five registers in a copy
leaves only ``scan_out[7]`` unknown, because ``count_dsum_q`` is reloaded
every cycle from pipeline registers that have no reset. The fix belongs in
the RTL or in the stitching (end each chain on a register with a reset
value), and neither has been made.

Bad inputs
----------

Each copy changes one or two connections of the placed netlist, for
example::

    sed '/^ sg13g2_sdfrbpq_1 \\u_short_history\/gen_bank\[1\]\.gen_role\[0\]\.capture_q\[8\]\$_DFF_P_ /,/;/ s/\.SCD([^)]*)/.SCD(1'"'"'b0)/' placed.v > cut_link.v
    sed '/^ sg13g2_slgcp_1 \\u_out_stage\/u_clock_gate_skid\/u_cell /,/;/ s/\.SCE([^)]*)/.SCE(1'"'"'b0)/' placed.v > gate_sce.v
    sed '/^ sg13g2_sdfrbpq_1 \\u_frame_params\/spare_black_long_q\[9\]\$_DFF_PN0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' placed.v > no_reset.v
    sed '/^ sg13g2_sdfrbpq_1 \\u_apb_regs\/pslverr\$_DFF_PN0_ /,/;/ s/\.D([^)]*)/.D(apb_pwdata[0])/' placed.v > x_source.v

A cut link is found by the trace and by the shift::

    scan_shift_sim: failed: 445 scan flops on no chain, first \u_blend/gen_lane[0].weight_q[3]$_DFF_P_, ...
    scan_shift_sim: failed: chain 5: stops after 300 flops: \u_short_history/gen_bank[0].gen_role[1].capture_q[7]$_DFF_P_ reaches no scan input or scan_out
    scan_shift_sim: failed: chain 5: shift length unknown; the pattern never appears
    scan_shift_sim: FAIL: 3 failed, 43 s

A clock gate whose test enable is not on `scan_en` traces cleanly and
fails only in the shift::

    scan_shift_sim: chain 5: length 745, FAIL (130 of 130 bits wrong, 130 unknown; the pattern never appears)
    scan_shift_sim: FAIL: 3 failed, 31 s

=================  ==========================================================  =====  ====  ==========================================
copy               change                                                      check  exit  result
=================  ==========================================================  =====  ====  ==========================================
none               none                                                        scan   0     8 chains pass
cut_link.v         SCD of a chain 5 flop tied to 0                             scan   1     chain 5 stops, 445 flops on no chain
swap.v             SCD of a chain 2 flop and a chain 6 flop exchanged          scan   1     chain 2 ends on scan_out[6], 6 on [2]
gate_sce.v         SCE of ``u_out_stage/u_clock_gate_skid`` tied to 0          scan   1     chains 5, 6 and 7 shift only X
routed_like.v      buffers on both clock roots, an inverter on a chain 6       scan   0     8 chains pass, chain 6 inverted
                   link, fill, decap and antenna cells
none               none                                                        reset  1     5 outputs unknown
no_reset.v         RESET_B of ``spare_black_long_q[9]`` tied high              reset  1     ``scan_out[3]`` unknown as well
x_source.v         D of ``u_apb_regs/pslverr`` from ``apb_pwdata[0]``          reset  1     ``apb_pslverr`` unknown as well
resets_added.v     resets on the five registers of the unknown outputs         reset  1     only ``scan_out[7]`` unknown
=================  ==========================================================  =====  ====  ==========================================

A missing netlist, an unset ``FLOW_HOME``, a ``PATH`` without
``iverilog``, a truncated netlist and a compile error each end with
``FAIL`` and exit 1.

Not checked
-----------

No routed netlist exists yet, so the clock-tree and filler handling was
tried only on the edited copy above. Both simulations use zero cell
delays, so they show connectivity and reset values, not timing. The shift
runs both clocks in phase. The reset run leaves every interface idle and
does not cover a commit or a beat during reset. The SRAM contents and
outputs are not modelled.
