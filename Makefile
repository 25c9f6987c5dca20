# Gila-HDR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build/flow
CONFIG := flow/config.mk
NUM_CORES := 4
export TMPDIR := /tmp

RESULTS := $(BUILD)/results/ihp-sg13g2/gila_hdr/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
	$(BUILD)/lib/$(sram)_slow_1p08V_125C.lib $(BUILD)/lib/$(sram)_fast_1p32V_m55C.lib)
RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(RTL) constraints/flow.sdc $(SRAM_LIBS)
FLOORPLAN_INPUTS := $(CONFIG) flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
	flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := $(CONFIG) flow/scan_stitch.tcl flow/place_repair.tcl flow/connect_supplies.tcl

.PHONY: all synth floorplan place cts route final check utilization picture ci clean FORCE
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

$(BUILD)/floorplan.hash: $(BUILD)/synth.done FORCE
	$(call hash_inputs,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS))

$(BUILD)/place.hash: $(BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS))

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

# Later stages
cts route final:
	@echo "$@: not part of this flow yet" >&2
	@exit 1

# Checks on the placed database
utilization: place
	ODB=$(BUILD)/placed.odb openroad -no_splash -exit scripts/measure_utilization.tcl

picture: place
	echo 'read_db $(BUILD)/placed.odb' > $(BUILD)/write_def.tcl
	echo 'write_def $(BUILD)/placed.def' >> $(BUILD)/write_def.tcl
	openroad -no_splash -exit $(BUILD)/write_def.tcl
	DEF=$(BUILD)/placed.def PNG=doc/placed.png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/placed_picture.py

check: place
	ODB=$(BUILD)/placed.odb openroad -no_splash -exit scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
