# Gila-HDR flow constraints

# Functional constraints
source $::env(CONSTRAINTS_DIR)/func.sdc

# Test controls
# The flow times test_mode and scan_en as ordinary inputs, so that repair
# sees the shift and reset-bypass paths that the sign-off modes hold apart.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {test_mode scan_en}]

# Transition limit for repair
# Sign-off extraction found broadcast and APB nets driven by chains of
# sg13g2_buf_1 with transitions up to 3.6 ns, over the Liberty limit and
# costing up to 1.5 ns of setup. The flow keeps every net under 0.6 ns so
# that repair uses stronger drivers on long wires.
set_max_transition 0.6 [current_design]
