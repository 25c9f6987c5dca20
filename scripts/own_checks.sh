#!/usr/bin/env bash
# Project checks on the final layout

set -uo pipefail
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/flow}
RESULTS=${RESULTS:-$BUILD/results/ihp-sg13g2/gila_hdr/base}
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
    env ODB="$RESULTS/5_1_grt.odb" OUT="$OUT/congestion.csv" QT_QPA_PLATFORM=offscreen \
        openroad -gui -no_splash -exit scripts/congestion_map.tcl
    [ "$(grep -c '^Congestion: PASS' "$OUT/congestion.log")" -eq 1 ]
}

# Test the changed RTL lines by their own mutants, beside the other checks
# These are release 1.4's lines, and the run test=reset_seen that kills
# most of them places its resets for the 85 MHz period, so they run there.
NEW_LINE_MUTANTS_LOG=$OUT/new_line_mutants.run.log
env OUT="$OUT/new_line_mutants" THREADS=4 JOBS=2 PERIOD=11.764 scripts/new_line_mutants.sh > "$NEW_LINE_MUTANTS_LOG" 2>&1 &
new_line_mutants_pid=$!

# Compare the abstract with release 1.4's, and show that a changed one fails
compare_abstract() {
    local lef=$1
    local expected
    expected=$(sed -n 's/^\([0-9a-f]\{64\}\)  gila_hdr.lef$/\1/p' flow/release_1_4_abstract.sha256)
    [ -n "$expected" ] || { echo "Abstract: no checksum in flow/release_1_4_abstract.sha256"; return 1; }
    [ -s "$lef" ] || { echo "Abstract: $lef is missing"; return 1; }
    local actual
    actual=$(sha256sum < "$lef" | cut -d' ' -f1)
    echo "Abstract: $lef sha256 $actual, release 1.4 $expected"
    [ "$actual" = "$expected" ]
}
check abstract compare_abstract "$BUILD/views/gila_hdr.lef"
abstract_changed() {
    local copy=$OUT/abstract_changed.lef
    sed '0,/^ *RECT /s/RECT \+[0-9.]\+/RECT 0.01/' "$BUILD/views/gila_hdr.lef" > "$copy"
    cmp -s "$BUILD/views/gila_hdr.lef" "$copy" && { echo "Abstract: the test copy is unchanged"; return 1; }
    compare_abstract "$copy" && return 1
    echo "Abstract: the check failed as it must on a changed LEF"
}
check abstract_changed abstract_changed

# Check the final netlist by simulation
check scan_shift env NETLIST="$RESULTS/6_final.v" OUT="$OUT/scan_shift" scripts/scan_shift_sim.py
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
check floorplan env ODB="$BUILD/placed.odb" \
    openroad -no_splash -exit scripts/check_floorplan.tcl
check congestion congestion_map
check broadcast env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" \
    openroad -no_splash -exit scripts/report_broadcast.tcl

# Check the spare groups, and that the check fails with one group deleted
SPARE_DISTANCE=$(sed -n 's/^export SPARE_DISTANCE = //p' flow/config.mk)
check spares env ODB="$RESULTS/6_final.odb" SPARE_DISTANCE="$SPARE_DISTANCE" OUT="$OUT/spares.tsv" \
    openroad -python -no_splash -exit scripts/check_spares.py
spares_one_deleted() {
    env -u OUT ODB="$RESULTS/6_final.odb" SPARE_DISTANCE="$SPARE_DISTANCE" DELETE_GROUP=largest \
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

# Break sign-off's power down by kind, with the SRAMs' accesses
power_breakdown() {
    local cycles
    cycles=$(python3 -c "import json; r = json.load(open('$SIGNOFF_OUT/report.json')); \
period = json.load(open('design.json'))['clocks'][0]['period_ns']; \
print(round(r['checks']['power']['figures']['workload_ns']['value'] / period))") || return 1
    scripts/power_breakdown.py "$SIGNOFF_OUT/power/instances.tsv" "$SIGNOFF_OUT/activity/activity.tcl" \
        --cycles "$cycles" > "$OUT/power_breakdown.tsv" || return 1
    cat "$OUT/power_breakdown.tsv"
    echo "Power breakdown: $cycles clk cycles, written to $OUT/power_breakdown.tsv"
}
check power_breakdown power_breakdown

# Hold the cells that power recovery left to their slack floor, and show
# that the check fails with the floor above their slack
POWER_LIST=$RESULTS/5_1_power_recovery.txt
check power_floor env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" LIST="$POWER_LIST" FLOOR=0.2 \
    openroad -no_splash -exit scripts/check_power_floor.tcl
power_floor_raised() {
    local status=0
    env ODB="$RESULTS/6_final.odb" SPEF="$SPEF" LIST="$POWER_LIST" FLOOR=2.0 \
        openroad -no_splash -exit scripts/check_power_floor.tcl > "$OUT/power_floor_raised.out" 2>&1 || status=$?
    tail -n 12 "$OUT/power_floor_raised.out"
    [ "$status" -eq 1 ] && grep -q 'Power floor check: FAIL, [0-9]* cells below 2.0 ns' "$OUT/power_floor_raised.out" || return 1
    echo "Power floor: the check failed as it must with the floor at 2.0 ns"
}
check power_floor_raised power_floor_raised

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

# Show the delay line's two-cycle read assertions firing on broken copies
check multicycle_mutants scripts/multicycle_mutants.sh "$OUT/multicycle_mutants"

echo "Own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
