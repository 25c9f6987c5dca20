# Placement clean-up after timing repair

# Take out the buffer chains that setup repair strung
source $::env(HOOK_DIR)/remove_buffer_chains.tcl
remove_buffer_chains

# Join new cells to the supplies and lift the fences
source $::env(HOOK_DIR)/connect_supplies.tcl
