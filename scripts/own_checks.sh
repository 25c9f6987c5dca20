#!/usr/bin/env bash
# Project checks on the final layout

set -uo pipefail
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/flow}
RESULTS=${RESULTS:-$BUILD/results/ihp-sg13g2/gila_hdr/metal_eco}
BASE_BUILD=${BASE_BUILD:-build/base/build/flow}
BASE_RESULTS=$BASE_BUILD/results/ihp-sg13g2/gila_hdr/base
OUT=${OUT:-build/checks}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/gila_hdr}
SPEF=$SIGNOFF_OUT/parasitics/slow_1p08V_125C.spef
mkdir -p "$OUT"
passed=0
failed=0

# Run one named check, keep its log and count it
check() {
    local name=$1
    shift
    echo "Own check: $name"
    if "$@" > "$OUT/$name.log" 2>&1; then
        echo "Own check passed: $name ($(tail -n 1 "$OUT/$name.log"))"
        passed=$((passed + 1))
    else
        echo "Own check FAILED: $name ($(tail -n 1 "$OUT/$name.log"))"
        failed=$((failed + 1))
    fi
}

# Map global-route congestion
# OpenROAD returns 0 from an exit in GUI mode, so the verdict is read from
# the script's last line.
congestion_map() {
    env ODB="$BASE_RESULTS/5_1_grt.odb" OUT="$OUT/congestion.csv" QT_QPA_PLATFORM=offscreen \
        openroad -gui -no_splash -exit scripts/congestion_map.tcl
    [ "$(grep -c '^Congestion: PASS' "$OUT/congestion.log")" -eq 1 ]
}

# Test the changed RTL lines by their own mutants, beside the other checks
NEW_LINE_MUTANTS_LOG=$OUT/new_line_mutants.run.log
env OUT="$OUT/new_line_mutants" THREADS=6 scripts/new_line_mutants.sh > "$NEW_LINE_MUTANTS_LOG" 2>&1 &
new_line_mutants_pid=$!

# Compare the rebuilt base with route-11, and show that a changed database fails
check base_identity env MANIFEST=flow/release_1_3.sha256 RESULTS="$BASE_RESULTS" scripts/check_base.py
base_identity_changed() {
    local status=0
    env MANIFEST=flow/release_1_3.sha256 RESULTS="$RESULTS" scripts/check_base.py || status=$?
    [ "$status" -eq 3 ] || return 1
    echo "Base identity: the check failed as it must on the changed layout"
}
check base_identity_changed base_identity_changed

# Count the layers that the change touched against those that sign-off freezes
FROZEN_LAYERS=$(sed -n 's/^layers = \[\(.*\)\]/\1/p' signoff/gila_hdr.toml | tr -d '",')
check layer_changes env BASE_ODB="$BASE_RESULTS/6_final.odb" ODB="$RESULTS/6_final.odb" FROZEN="$FROZEN_LAYERS" \
    OUT="$OUT/layer_changes.tsv" openroad -python -no_splash -exit scripts/layer_changes.py

# Check the final netlist by simulation
# The change joins its register to the pclk chain between these two
# neighbours (flow/metal_eco_plan.tcl).
ADDED='spare_g02_dff1:u_apb_regs/status_q[0]$_DFF_PN0_:u_apb_regs/status_q[3]$_DFF_PN0_'
check scan_shift env NETLIST="$RESULTS/6_final.v" BASE_NETLIST="$BASE_RESULTS/6_final.v" ADDED="$ADDED" \
    OUT="$OUT/scan_shift" scripts/scan_shift_sim.py
check reset_xprop env OUT="$OUT/reset_xprop" scripts/reset_xprop_sim.py "$RESULTS/6_final.v"

# Check the final database
# Timing figures use sign-off's own slow-corner extraction.
check clock_tree env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" OUT="$OUT/clock_tree.tsv" \
    openroad -no_splash -exit scripts/measure_clock_tree.tcl
check clock_path env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" REGIONS=1 \
    openroad -no_splash -exit scripts/clock_path_breakdown.tcl
check sram_loads env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" \
    openroad -no_splash -exit scripts/report_sram_loads.tcl
check sram_straps env ODB="$RESULTS/6_final.odb" \
    openroad -no_splash -exit scripts/check_sram_straps.tcl
# Hold the placement to the floorplan targets, which count the cells
# before the clock tree and repair
check floorplan env ODB="$BASE_BUILD/placed.odb" \
    openroad -no_splash -exit scripts/check_floorplan.tcl
check congestion congestion_map
check broadcast env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" \
    openroad -no_splash -exit scripts/report_broadcast.tcl

# Check the spare groups on the base and the coverage that the change
# leaves, and that the check fails with one group of the base deleted
SPARE_DISTANCE=$(sed -n 's/^export SPARE_DISTANCE = //p' flow/config.mk)
check spares env BASE_ODB="$BASE_RESULTS/6_final.odb" ODB="$RESULTS/6_final.odb" SPARE_DISTANCE="$SPARE_DISTANCE" \
    OUT="$OUT/spares.tsv" USED_OUT="$OUT/spares_used.tsv" \
    openroad -python -no_splash -exit scripts/check_spares.py
spares_one_deleted() {
    env -u OUT ODB="$BASE_RESULTS/6_final.odb" SPARE_DISTANCE="$SPARE_DISTANCE" DELETE_GROUP=largest \
        OUT_ODB="$OUT/spares_one_deleted.odb" openroad -python -no_splash -exit scripts/check_spares.py || return 1
    local status=0
    env ODB="$OUT/spares_one_deleted.odb" SPARE_DISTANCE="$SPARE_DISTANCE" OUT="$OUT/spares_one_deleted.tsv" \
        openroad -python -no_splash -exit scripts/check_spares.py > "$OUT/spares_one_deleted.out" 2>&1 || status=$?
    cat "$OUT/spares_one_deleted.out"
    rm -f "$OUT/spares_one_deleted.odb"
    [ "$status" -eq 3 ] && grep -q 'logic cells lie beyond' "$OUT/spares_one_deleted.out" || return 1
    echo "Spares: the check failed as it must with one group deleted"
}
check spares_one_deleted spares_one_deleted

# Split sign-off's power into the clock tree's cells and the rest
check clock_power env ODB="$RESULTS/6_final.odb" SIGNOFF_OUT="$SIGNOFF_OUT" \
    openroad -python -no_splash -exit scripts/clock_power.py

# Record the sustained run from sign-off's bench and gate-level logs
check sustained_run scripts/sustained_run.py "$SIGNOFF_OUT" "$OUT/sustained_run.csv"

# Collect the mutants of the changed lines
new_line_mutants() {
    wait "$new_line_mutants_pid"
    local status=$?
    cat "$NEW_LINE_MUTANTS_LOG"
    return $status
}
check new_line_mutants new_line_mutants

echo "Own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
