# Repair after global routing

# Take out the buffer chains that setup repair strung
source $::env(HOOK_DIR)/remove_buffer_chains.tcl
remove_buffer_chains

# Repair slew and capacitance after the last buffering
# Setup repair at global routing resizes and buffers after the design
# repair that precedes it, and left sg13g2_buf_8 outputs above the 0.3 pF
# design limit. One more design repair on the global-route parasitics
# closes that, and the changed nets are routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
