# Gila-HDR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
CONFIG := flow/config.mk
NUM_CORES := 4
ROUTE_CORES := 8
export TMPDIR := /tmp

RESULTS := $(BUILD)/results/ihp-sg13g2/gila_hdr/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
	$(BUILD)/lib/$(sram)_slow_1p08V_125C.lib $(BUILD)/lib/$(sram)_fast_1p32V_m55C.lib)
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(RTL) constraints/flow.sdc constraints/func.sdc $(SRAM_LIBS)
FLOORPLAN_INPUTS := flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl flow/tie_fanout.tcl \
	flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/placement_structure.tcl flow/clock_groups.tcl flow/place_repair.tcl flow/bank_clear.tcl \
	flow/place_finish.tcl flow/remove_buffer_chains.tcl flow/connect_supplies.tcl
CTS_INPUTS := flow/clock_tree.tcl flow/clock_groups.tcl flow/cts_repair.tcl flow/remove_buffer_chains.tcl \
	flow/fastroute.tcl constraints/flow.sdc constraints/func.sdc
GRT_INPUTS := flow/fastroute.tcl flow/grt_start.tcl flow/bank_clear.tcl flow/grt_finish.tcl flow/power_recovery.tcl flow/remove_buffer_chains.tcl
ROUTE_INPUTS :=
ECO_INPUTS := flow/eco.tcl flow/antenna_rounds.tcl flow/eco_plan.tcl flow/eco_repair.tcl flow/eco_common.tcl constraints/flow.sdc constraints/func.sdc
HOLD_INPUTS := flow/hold_plan.tcl flow/antenna_rounds.tcl flow/hold_repair.tcl flow/antenna_sizing.tcl flow/route_mend.tcl flow/eco_common.tcl constraints/flow.sdc constraints/func.sdc
SPARE_INPUTS := flow/spare_plan.py flow/antenna_rounds.tcl flow/spares.tcl flow/spare_mend.tcl flow/keep_fillers.tcl flow/eco_common.tcl
LEAF_INPUTS := flow/clock_leaves.tcl flow/antenna_rounds.tcl flow/leaf_mend.tcl flow/keep_fillers.tcl flow/eco_common.tcl
FINAL_INPUTS := $(CONFIG)

.PHONY: all synth floorplan place cts grt route eco hold spares leaves final base metal-eco views signoff own-checks check utilization picture tree-picture unit-picture ci clean FORCE
all: place

# Content stamps
# A stage's .hash file is rewritten only when the hash of its inputs changes,
# so a stage reruns on new content and never on a new date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2) true; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $(@F)"; fi
endef

# Synthesis reads only the settings above the floorplan group of the config.
$(BUILD)/synth.hash: $(SRAM_LIBS) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),sed -n '/^# Floorplan/q;p' $(CONFIG);)

# Floorplan and placement read the settings above the clock tree group,
# the clock tree those above global routing, and so on.
$(BUILD)/floorplan.hash: $(BUILD)/synth.done FORCE
	$(call hash_inputs,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS),sed -n '/^# Clock tree/q;p' $(CONFIG);)

$(BUILD)/place.hash: $(BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),sed -n '/^# Clock tree/q;p' $(CONFIG);)

$(BUILD)/cts.hash: $(BUILD)/place.done FORCE
	$(call hash_inputs,$(BUILD)/placed.odb $(CTS_INPUTS),sed -n '/^# Global routing/q;p' $(CONFIG);)

$(BUILD)/grt.hash: $(BUILD)/cts.done FORCE
	$(call hash_inputs,$(BUILD)/cts.odb $(GRT_INPUTS),sed -n '/^# Detailed routing/q;p' $(CONFIG);)

$(BUILD)/route.hash: $(BUILD)/grt.done FORCE
	$(call hash_inputs,$(BUILD)/grt.odb $(ROUTE_INPUTS),sed -n '/^# Final/q;p' $(CONFIG);)

$(BUILD)/eco.hash: $(BUILD)/route.done FORCE
	$(call hash_inputs,$(BUILD)/routed.odb $(ECO_INPUTS),sed -n '/^# Final/q;p' $(CONFIG);)

$(BUILD)/hold.hash: $(BUILD)/eco.done FORCE
	$(call hash_inputs,$(BUILD)/eco.odb $(HOLD_INPUTS),sed -n '/^# Final/q;p' $(CONFIG); echo $(HOLD_ROUNDS);)

$(BUILD)/spares.hash: $(BUILD)/hold.done FORCE
	$(call hash_inputs,$(BUILD)/hold.odb $(SPARE_INPUTS) $(CONFIG))

$(BUILD)/leaves.hash: $(BUILD)/spares.done FORCE
	$(call hash_inputs,$(BUILD)/spares.odb $(LEAF_INPUTS),echo $(LEAF_WIRE_LIMIT) $(LEAF_SPLIT_CELL);)

$(BUILD)/final.hash: $(BUILD)/leaves.done FORCE
	$(call hash_inputs,$(BUILD)/leaves.odb $(FINAL_INPUTS))

# SRAM views
# Restate A_DOUT's limit of 6.4e-14 (farads, under a pF unit) as 0.064 pF.
$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

# Synthesis
synth: $(BUILD)/synth.done

$(BUILD)/synth.done: $(BUILD)/synth.hash
	@echo "Synthesis: $(words $(RTL)) RTL files"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	touch $@

# Floorplan, macros, pins, scan swap and power grid
floorplan: $(BUILD)/floorplan.done

$(BUILD)/floorplan.done: $(BUILD)/floorplan.hash
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

# Global placement, scan stitching, fanout repair, legalization and setup repair
place: $(BUILD)/place.done

$(BUILD)/place.done: $(BUILD)/place.hash
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(BUILD)/placed.odb
	touch $@

# Clock tree and timing repair
# The tree starts from the repaired placement, which the flow's own copy
# step would otherwise skip.
cts: $(BUILD)/cts.done

$(BUILD)/cts.done: $(BUILD)/cts.hash
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	touch $@

# Global routing, repair and antenna diodes
grt: $(BUILD)/grt.done

$(BUILD)/grt.done: $(BUILD)/grt.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	touch $@

# Detailed routing and fill cells
route: $(BUILD)/route.done

$(BUILD)/route.done: $(BUILD)/route.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	touch $@

# Diode rounds after a stopped incremental search
# A routing session whose incremental global routing stopped leaves its
# diode rounds pending, and they run on its result in a session of their
# own, which writes the result back in place.
define antenna_rounds
	if [ -e $(RESULTS)/antenna_rounds.pending ]; then \
		cp $(1) $(RESULTS)/5_route.odb; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/antenna_rounds.tcl) RUN_LOG_NAME_STEM=$(2) \
			ANTENNA_ODB=$(abspath $(1)); \
		rm $(RESULTS)/antenna_rounds.pending; \
	fi
endef

# ECO on the routed database
# The ECO always starts from the detailed router's database, and its
# result takes that database's place as the final stage's input. The read
# data lines come first, then a repair of what their extraction shows.
eco: $(BUILD)/eco.done

$(BUILD)/eco.done: $(BUILD)/eco.hash
	cp $(BUILD)/routed.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_4_eco_lines.odb $(RESULTS)/5_5_eco_plan.tcl $(BUILD)/eco.odb
	rm -f $(RESULTS)/antenna_rounds.pending
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_lines
	$(call antenna_rounds,$(RESULTS)/5_4_eco_lines.odb,5_4_eco_lines_antennas)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_plan.tcl) RUN_LOG_NAME_STEM=5_5_eco_plan
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_6_eco_repair \
		ECO_ODB=$(abspath $(BUILD)/eco.odb)
	test -s $(BUILD)/eco.odb
	$(call antenna_rounds,$(BUILD)/eco.odb,5_6_eco_antennas)
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	touch $@

# Hold repair on the ECO result
# Hold is repaired before detailed routing only, and the routed clock tree
# can leave misses that the extraction shows. Delay cells, load splits and
# stronger drivers are planned from the extracted ECO result and applied
# in a second session. A third session lets the router mend, with no net
# held, any fault left against the clock wires that the ECO and hold
# routings held, and lists what its extraction still misses. A round
# starts again from that result while it lists a miss or a pin over the
# transition aim and its plan changes something. What the last round
# leaves stays listed in hold_misses.rpt, which the sign-off target reads.
HOLD_ROUNDS := 3
hold: $(BUILD)/hold.done

$(BUILD)/hold.done: $(BUILD)/hold.hash
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_7_hold_plan.tcl $(BUILD)/hold_repaired.odb $(BUILD)/hold.odb $(BUILD)/hold_misses.rpt
	for round in $$(seq $(HOLD_ROUNDS)); do \
		echo "Hold: round $$round"; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/hold_plan.tcl) \
			RUN_LOG_NAME_STEM=5_7_hold_plan_$$round; \
		if [ $$round -gt 1 ] && grep -qx 'set hold_changes 0' $(RESULTS)/5_7_hold_plan.tcl; then \
			echo "Hold: round $$round plans no change"; \
			break; \
		fi; \
		rm -f $(BUILD)/hold_repaired.odb $(BUILD)/hold.odb; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/hold_repair.tcl) \
			RUN_LOG_NAME_STEM=5_8_hold_repair_$$round HOLD_ODB=$(abspath $(BUILD)/hold_repaired.odb); \
		test -s $(BUILD)/hold_repaired.odb; \
		$(call antenna_rounds,$(BUILD)/hold_repaired.odb,5_8_hold_antennas_$$round); \
		cp $(BUILD)/hold_repaired.odb $(RESULTS)/5_route.odb; \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/route_mend.tcl) \
			RUN_LOG_NAME_STEM=5_9_route_mend_$$round MEND_ODB=$(abspath $(BUILD)/hold.odb); \
		test -s $(BUILD)/hold.odb; \
		cp $(BUILD)/hold.odb $(RESULTS)/5_route.odb; \
		cp $(BUILD)/reports/ihp-sg13g2/gila_hdr/base/hold_misses.rpt $(BUILD)/hold_misses.rpt; \
		grep -qv '^#' $(BUILD)/hold_misses.rpt || break; \
	done
	test -s $(BUILD)/hold.odb
	if grep -qE '^(setup|hold|capacitance|annotation) ' $(BUILD)/hold_misses.rpt; then \
		echo "Hold: misses left after the last round, listed in $(BUILD)/hold_misses.rpt"; \
		grep -E '^(setup|hold|capacitance|annotation) ' $(BUILD)/hold_misses.rpt; \
	fi
	touch $@

# Spare cells
# Spare groups are planned from the hold stage's result and placed where
# fill cells stood, with fill put back around them; no other cell moves.
# Only their tie nets are routed, with the clock tree's inner wires held,
# and a last session with nothing held checks the routing.
LOGS := $(BUILD)/logs/ihp-sg13g2/gila_hdr/base
spares: $(BUILD)/spares.done

$(BUILD)/spares.done: $(BUILD)/spares.hash
	cp $(BUILD)/hold.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_10_spare_plan.tcl $(BUILD)/spares_routed.odb $(BUILD)/spares.odb
	mkdir -p $(LOGS)
	env ODB=$(BUILD)/hold.odb PLAN=$(RESULTS)/5_10_spare_plan.tcl \
		SPARE_DISTANCE="$$(sed -n 's/^export SPARE_DISTANCE = //p' $(CONFIG))" \
		FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' $(CONFIG))" \
		openroad -python -no_splash -exit flow/spare_plan.py 2>&1 | tee $(LOGS)/5_10_spare_plan.log
	test -s $(RESULTS)/5_10_spare_plan.tcl
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=5_11_spares \
		SPARES_ODB=$(abspath $(BUILD)/spares_routed.odb)
	test -s $(BUILD)/spares_routed.odb
	$(call antenna_rounds,$(BUILD)/spares_routed.odb,5_11_spare_antennas)
	cp $(BUILD)/spares_routed.odb $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/spare_mend.tcl) RUN_LOG_NAME_STEM=5_12_spare_mend \
		MEND_ODB=$(abspath $(BUILD)/spares.odb)
	test -s $(BUILD)/spares.odb
	cp $(BUILD)/spares.odb $(RESULTS)/5_route.odb
	touch $@

# Long clock leaves
# A leaf net to registers with more wire than the limit is split in two,
# and the far group of registers gets a buffer of its own at the leaf's
# level. Only the changed nets are routed, with the clock tree's inner
# wires held, and a last session with nothing held checks the routing.
LEAF_WIRE_LIMIT := 1000
LEAF_SPLIT_CELL := sg13g2_buf_8
leaves: $(BUILD)/leaves.done

$(BUILD)/leaves.done: $(BUILD)/leaves.hash
	cp $(BUILD)/spares.odb $(RESULTS)/5_route.odb
	rm -f $(BUILD)/leaves_routed.odb $(BUILD)/leaves.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/clock_leaves.tcl) RUN_LOG_NAME_STEM=5_13_leaves \
		LEAVES_ODB=$(abspath $(BUILD)/leaves_routed.odb) LEAF_WIRE_LIMIT=$(LEAF_WIRE_LIMIT) LEAF_SPLIT_CELL=$(LEAF_SPLIT_CELL)
	test -s $(BUILD)/leaves_routed.odb
	$(call antenna_rounds,$(BUILD)/leaves_routed.odb,5_13_leaf_antennas)
	cp $(BUILD)/leaves_routed.odb $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/leaf_mend.tcl) RUN_LOG_NAME_STEM=5_14_leaf_mend \
		MEND_ODB=$(abspath $(BUILD)/leaves.odb)
	test -s $(BUILD)/leaves.odb
	cp $(BUILD)/leaves.odb $(RESULTS)/5_route.odb
	touch $@

# Final database, netlist, extraction and GDS
final: $(BUILD)/final.done

$(BUILD)/final.done: $(BUILD)/final.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish do-gds
	test -s $(RESULTS)/6_final.gds
	touch $@

# Hand-off views
# Each corner's SPEF and Liberty model and each mode's SDC are written in a
# session of their own, the LEF and the netlists with the slow corner. The
# views are then checked against the database and the block's own timing.
VIEWS := $(BUILD)/views
VIEW_INPUTS := ODB=$(RESULTS)/6_final.odb SRAM_LIB_DIR=$(BUILD)/lib THREADS=$(NUM_CORES)

views: $(BUILD)/views.done

$(BUILD)/views.done: $(BUILD)/final.done $(SRAM_LIBS) scripts/write_views.tcl scripts/check_views.tcl \
		scripts/compare_models.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(VIEWS)
	env $(VIEW_INPUTS) OUT_DIR=$(VIEWS) CORNER=slow \
		openroad -no_splash -exit scripts/write_views.tcl > $(VIEWS)/slow.log 2>&1
	env $(VIEW_INPUTS) OUT_DIR=$(VIEWS) CORNER=fast \
		openroad -no_splash -exit scripts/write_views.tcl > $(VIEWS)/fast.log 2>&1
	env $(VIEW_INPUTS) OUT_DIR=$(VIEWS) MODE=func \
		openroad -no_splash -exit scripts/write_views.tcl > $(VIEWS)/func.log 2>&1
	env $(VIEW_INPUTS) OUT_DIR=$(VIEWS) MODE=shift \
		openroad -no_splash -exit scripts/write_views.tcl > $(VIEWS)/shift.log 2>&1
	cp $(RESULTS)/6_final.gds $(VIEWS)/gila_hdr.gds
	env ODB=$(RESULTS)/6_final.odb LEF=$(VIEWS)/gila_hdr.lef GDS=$(VIEWS)/gila_hdr.gds \
		openroad -no_splash -exit scripts/check_views.tcl > $(VIEWS)/check.log 2>&1
	env $(VIEW_INPUTS) VIEWS_DIR=$(VIEWS) CORNER=slow \
		openroad -no_splash -exit scripts/compare_models.tcl > $(VIEWS)/compare_slow.log 2>&1
	env $(VIEW_INPUTS) VIEWS_DIR=$(VIEWS) CORNER=fast \
		openroad -no_splash -exit scripts/compare_models.tcl > $(VIEWS)/compare_fast.log 2>&1
	tail -n 1 $(VIEWS)/*.log
	touch $@

# Sign-off
# The command judges the final layout in every mode and group; the
# project's own checks follow on the same database and netlist. Both run
# to the end, and the target fails if either failed or the hold stage
# left a miss.
signoff: synth views
	status=0; \
	if [ ! -s $(BUILD)/hold_misses.rpt ]; then \
		echo "Hold stage: no list of misses in $(BUILD)/hold_misses.rpt"; \
		status=1; \
	elif grep -E '^(setup|hold|capacitance|annotation) ' $(BUILD)/hold_misses.rpt; then \
		echo "Hold stage: misses left (see $(BUILD)/hold_misses.rpt)"; \
		status=1; \
	fi; \
	signoff run signoff/gila_hdr.toml -j 8 --record --out build/signoff/gila_hdr || status=1; \
	env $(VIEW_INPUTS) VIEWS_DIR=$(VIEWS) SIGNOFF_DIR=build/signoff/gila_hdr \
		python3 scripts/compare_views.py > $(VIEWS)/compare_views.log 2>&1 || status=1; \
	$(OWN_CHECKS) || status=1; \
	exit $$status

OWN_CHECKS := BUILD=$(BUILD) RESULTS=$(RESULTS) OUT=build/checks scripts/own_checks.sh
own-checks: final
	$(OWN_CHECKS)

# Checks on the placed database
utilization: place
	ODB=$(BUILD)/placed.odb openroad -no_splash -exit scripts/measure_utilization.tcl

picture: place
	echo 'read_db $(BUILD)/placed.odb' > $(BUILD)/write_def.tcl
	echo 'write_def $(BUILD)/placed.def' >> $(BUILD)/write_def.tcl
	openroad -no_splash -exit $(BUILD)/write_def.tcl
	DEF=$(BUILD)/placed.def PNG=doc/placed.png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/placed_picture.py

tree-picture:
	ODB=$(or $(wildcard $(RESULTS)/6_final.odb),$(BUILD)/cts.odb) EDGES=$(BUILD)/clock_edges.txt openroad -no_splash -exit scripts/clock_tree_edges.tcl
	EDGES=$(BUILD)/clock_edges.txt PNG=doc/clock_tree.png QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/clock_tree_picture.py

unit-picture:
	ODB=$(or $(wildcard $(RESULTS)/6_final.odb),$(BUILD)/placed.odb) CELLS=$(BUILD)/unit_cells.txt openroad -no_splash -exit scripts/unit_cells.tcl
	CELLS=$(BUILD)/unit_cells.txt PNG=doc/units.png QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_picture.py

check: place
	ODB=$(BUILD)/placed.odb openroad -no_splash -exit scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

# Metal-only change
# A change in the metal and via layers alone starts from a released
# layout, rebuilt from that release's commit, exported from this
# checkout's history into a folder of its own and built by its own
# Makefile and flow. The spare cells are joined by the plan's list, the
# changed nets are routed with the clock tree's inner wires held, and a
# session with nothing held mends the routing. The plan in the flow is
# release 1.4's change on release 1.3 (commit 08ef852), kept as the
# procedure for the next such change. The release build does not use it.
BASE_COMMIT := 08ef852442011057e383bd09cbc7bca2585fe165
BASE_DIR := build/base
BASE_BUILD := $(BASE_DIR)/build/flow
BASE_RESULTS := $(BASE_BUILD)/results/ihp-sg13g2/gila_hdr/base

$(BASE_DIR)/$(BASE_COMMIT).tree:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
		echo "Commit $(BASE_COMMIT) is not in this checkout's history, so its layout"; \
		echo "cannot be rebuilt. Clone the repository with its full history and run make again."; \
		exit 1; }
	mkdir -p $(BASE_DIR)
	find $(BASE_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	touch $@

base: $(BASE_DIR)/$(BASE_COMMIT).tree
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR) final

ECO_VARIANT := metal_eco
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/gila_hdr/$(ECO_VARIANT)
METAL_ECO_INPUTS := flow/metal_eco.tcl flow/metal_eco_plan.tcl flow/metal_eco_mend.tcl flow/eco_common.tcl \
	flow/keep_fillers.tcl $(CONFIG)
metal-eco: $(BUILD)/metal_eco.done

$(BUILD)/metal_eco.hash: base FORCE
	$(call hash_inputs,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(METAL_ECO_INPUTS))

$(BUILD)/metal_eco.done: $(BUILD)/metal_eco.hash
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) \
		RUN_LOG_NAME_STEM=6_0_metal_eco ECO_ODB=$(abspath $(ECO_RESULTS)/6_0_patched.odb)
	test -s $(ECO_RESULTS)/6_0_patched.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/metal_eco_mend.tcl) \
		RUN_LOG_NAME_STEM=6_0_metal_eco_mend MEND_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	touch $@

clean:
	rm -rf $(BUILD)
