# Gila-HDR flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export HOOK_DIR := $(FLOW_DIR)
export CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# Design
export DESIGN_NAME = gila_hdr
export DESIGN_NICKNAME = gila_hdr
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1

# Macros
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)

# Corners
# Synthesis maps against the slow corner, where the clock is judged. The
# SRAM views are run-time copies that the top Makefile writes: the kit
# states A_DOUT's max_capacitance in farads under a pF unit, which reads as
# 64 aF and stops repair_design (RSZ-0169).
SRAM_LIB_DIR = $(WORK_HOME)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Floorplan
export DIE_AREA = 0 0 3288.96 1598.94
export CORE_AREA = 10.08 11.34 3278.88 1587.60
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Placement
# Routability mode reads the macros' blocked layers as congestion and
# inflates cells by up to two thirds, so it stays off until global routing.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement keeps the stream inputs at their west pins, where
# the orphan geometry queue would otherwise push them 650 to 920 um east.
# It is passed as an argument, because GPL_TIMING_DRIVEN would first remove
# every buffer, the strip's port buffers among them.
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/placement_structure.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
export TNS_END_PERCENT = 100

# Repair margins
# Every repair stage keeps this much slack, because sign-off's extraction
# at the maximum RC reads about 0.4 ns worse than the flow's estimates.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# Both clock trees are placed by the hook, from the port to every
# register. The hook hands the tree builder only the pclk port net, whose
# one load makes it build nothing.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
# The tree builder's default rule doubles the spacing of each branch's
# root nets, which the channel's global routing could not fit. CTS_ARGS
# replaces the two settings above, so they are repeated there as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Leaves and roots are sized up until the slew at their loads, on the
# placement estimate at the slow corner, is within these limits (ns)
export CLOCK_SLEW_LIMIT = 0.17
export CLOCK_ROOT_SLEW_LIMIT = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export PROJECT_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# Global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl
# Power recovery downsizes a cell only while every path through it keeps
# this setup slack (ns) on the placement estimate at the slow corner, and
# its output slew stays within the second figure (ns)
export POWER_RECOVERY_FLOOR = 2.0
export POWER_RECOVERY_SLEW = 0.45

# Detailed routing
# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
# The SRAMs' layouts are merged into the GDS from the kit.
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_DIR)/gds/$(sram).gds)

# Spare cells
# Every logic cell lies within this Manhattan distance (um) of a spare of
# each kind. The cell budget of 2% sets it, see the specification.
export SPARE_DISTANCE = 200
