include = "signoff/gila_hdr.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/results/ihp-sg13g2/gila_hdr/base/6_final.odb"
gds = "$build/results/ihp-sg13g2/gila_hdr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pairing and STATUS runs, beyond the twelve runs design.json allows
[[extra_bench]]
top = "gila_hdr_tb"
files = ["tb/hdr_model_pkg.sv", "tb/gila_hdr_tb.sv"]
plusargs = [
  "+test=pair_short_missing +seed=1 +period_ns=10.0",
  "+test=pair_long_dropping +seed=1 +period_ns=10.0",
  "+test=pair_reset_stagger0 +seed=1 +period_ns=10.0",
  "+test=pair_long_missing +seed=1 +period_ns=10.0",
  "+test=pair_mid_tuser_stray +seed=1 +period_ns=10.0",
  "+test=pair_mid_tuser_start +seed=1 +period_ns=10.0",
  "+test=pair_orphans +seed=1 +period_ns=10.0",
  "+test=status_burst +seed=1 +period_ns=10.0",
  "+test=pair_long_tuser_start +seed=1 +period_ns=10.0",
  "+test=pair_short_missing_twice +seed=1 +period_ns=10.0",
  "+test=pair_short_cut_missing +seed=1 +period_ns=10.0",
  "+test=pair_long_missing_twice +seed=1 +period_ns=10.0",
  "+test=pair_long_cut_missing +seed=1 +period_ns=10.0",
  "+test=pair_discarded_stray +seed=1 +period_ns=10.0",
  "+test=pair_cut_stray +seed=1 +period_ns=10.0",
  "+test=pair_error_stray +seed=1 +period_ns=10.0",
  "+test=pair_stray_after_missing +seed=1 +period_ns=10.0",
  "+test=pair_dropped_tuser_start +seed=1 +period_ns=10.0",
  "+test=pair_ghost_then_missing +seed=1 +period_ns=10.0",
  "+test=pair_one_row_tlast +seed=1 +period_ns=10.0",
  "+test=pair_missing_new_geometry +seed=1 +period_ns=10.0",
  "+test=pair_double_stray +seed=1 +period_ns=10.0",
  "+test=pair_late_last_row +seed=1 +period_ns=10.0",
  "+test=pair_late_then_early +seed=1 +period_ns=10.0",
  "+test=pair_stray_then_missing +seed=1 +period_ns=10.0",
  "+test=pair_late_last_missing +seed=1 +period_ns=10.0",
  "+test=pair_discard_new_height +seed=1 +period_ns=10.0",
  "+test=pair_long_early_goes_on +seed=1 +period_ns=10.0",
  "+test=pair_short_early_goes_on +seed=1 +period_ns=10.0",
  "+test=pair_early_one_pair +seed=1 +period_ns=10.0",
  "+test=pair_early_then_stop +seed=1 +period_ns=10.0",
  "+test=pair_early_last_row +seed=1 +period_ns=10.0",
  "+test=pair_two_orphan_heights +seed=1 +period_ns=10.0",
  "+test=pair_lost_behind_waiting +seed=1 +period_ns=10.0",
  "+test=pair_start_tlast_goes_on +seed=1 +period_ns=10.0",
  "+test=pair_realign_then_early +seed=1 +period_ns=10.0",
  "+test=pair_cut_missing_rows +seed=1 +period_ns=10.0",
  "+test=pair_ghost_due_start_tlast +seed=1 +period_ns=10.0",
  "+test=pair_ghost_partner_twice +seed=1 +period_ns=10.0",
  "+test=pair_lost_at_discard +seed=1 +period_ns=10.0",
  "+test=pair_lost_after_negative +seed=1 +period_ns=10.0",
]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# scan ports: chip-level test logic sits next to the south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the functional budgets hold in scan shift too
[[timing.port]]
name = ["lexp_*", "sexp_*"]
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_request", "u_frame_params.commit_ack", "u_frame_params.frame_waiting", "u_frame_params.event_toggle", "u_apb_regs.event_seen"]
reason = "commit handshake levels, event toggles and the toggle values that pclk has seen, each held until the other side has seen it, through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2_q"]
modes = ["func"]
reason = "the core's reset state reaches the APB side as a level through a two-flop synchronizer reset by presetn alone, so a write is either refused whole or completed whole (interface specification, resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_*", "u_apb_regs.noise_x_q", "u_apb_regs.width_q"]
to = ["u_frame_params.spare_*"]
reason = "the shadow set is held while a commit is pending, and the spare set loads only on copy_load, which follows from the synchronized commit request"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that no register field defines read 0 (interface specification, APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no field is wider than 16 bits (interface specification, APB registers)"
