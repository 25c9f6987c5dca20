#!/usr/bin/env bash
# Endpoint slacks against the base layout

# Run: BASE_ODB=... BASE_SPEF_DIR=... ODB=... SPEF_DIR=... ECO_LOG=... OUT=... scripts/judge_against_base.sh
# Each SPEF folder is a sign-off run's parasitics folder, with one file
# for each corner. Every session loads one corner and one mode.
set -uo pipefail
cd "$(dirname "$0")/.."
for name in BASE_ODB BASE_SPEF_DIR ODB SPEF_DIR ECO_LOG OUT; do
    if [ -z "${!name:-}" ]; then
        echo "Judge against base: FAIL, $name is not set"
        exit 1
    fi
done
SESSIONS=${SESSIONS:-6}
mkdir -p "$OUT/base" "$OUT/changed"

# Write one side's slacks for every mode and corner
session() {
    local side=$1 odb=$2 spef_dir=$3 mode=$4 corner=$5
    local spef
    case $corner in
        slow) spef=$spef_dir/slow_1p08V_125C.spef ;;
        typ) spef=$spef_dir/typ_1p20V_25C.spef ;;
        fast) spef=$spef_dir/fast_1p32V_m40C.spef ;;
    esac
    local extra=()
    if [ "$side" = changed ]; then
        extra=(CONE="$OUT/changed/cone_${mode}_$corner.tsv" ECO_LOG="$ECO_LOG")
    fi
    if env ODB="$odb" SPEF="$spef" CORNER="$corner" MODE="$mode" OUT="$OUT/$side/${mode}_$corner.tsv" THREADS=1 \
        "${extra[@]}" openroad -no_splash -no_init -threads 1 -exit scripts/endpoint_slacks.tcl \
        > "$OUT/$side/${mode}_$corner.log" 2>&1; then
        echo "Judge against base: $side $mode $corner written"
    else
        echo "Judge against base: $side $mode $corner FAILED (see $OUT/$side/${mode}_$corner.log)"
        return 1
    fi
}
export -f session
export OUT ECO_LOG

echo "Judge against base: 12 timing sessions, $SESSIONS at a time"
if ! for side in base changed; do
    if [ "$side" = base ]; then odb=$BASE_ODB spef_dir=$BASE_SPEF_DIR; else odb=$ODB spef_dir=$SPEF_DIR; fi
    for mode in func shift; do
        for corner in slow typ fast; do
            echo "$side $odb $spef_dir $mode $corner"
        done
    done
done | xargs -P "$SESSIONS" -L 1 bash -c 'session "$@"' _; then
    echo "Judge against base: FAIL, a timing session failed"
    exit 1
fi

# Compare the two sides
python3 scripts/compare_endpoints.py --base "$OUT/base" --changed "$OUT/changed" \
    --out "$OUT/summary.tsv" --table "$OUT/table.txt"
