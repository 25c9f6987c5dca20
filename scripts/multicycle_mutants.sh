#!/usr/bin/env bash
# Delay-line multicycle mutants

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/multicycle_mutants}")
cd "$root"

fail() {
    echo "multicycle mutants: FAIL: $*"
    exit 1
}

# Each mutant breaks one condition of the two-cycle read:
# name, file, line as written, line as mutated and the message expected from
# the assertions, separated by #
mutants=(
    "first_edge_capture#rtl/hdr_delay_line.sv#    assign capture_load = advance & aged_q;#    assign capture_load = advance & pending_q;#captured on the first edge after its read"
    "read_every_beat#rtl/hdr_issue_control.sv#    assign read_request = token_request | (beat_request & ~column_q[0]);#    assign read_request = token_request | beat_request;#read on two consecutive edges"
)

command -v python3 > /dev/null || fail "python3 not found"
rm -rf "$work"
mkdir -p "$work"
caught=0
for mutant in "${mutants[@]}"; do
    IFS='#' read -r name file original mutated message <<< "$mutant"
    folder="$work/$name"

    # Copy the RTL and apply the mutant
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    python3 - "$folder/$file" "$original" "$mutated" <<'PY' || fail "$name: the line to mutate is not in $file exactly once"
import sys
path, original, mutated = sys.argv[1:4]
text = open(path).read()
if text.count(original + "\n") != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original + "\n", mutated + "\n"))
PY
    echo "multicycle mutants: $name applied to $file"

    # Run the assertion simulation, which must fail on the expected assertion
    scripts/assertion_sim.sh "$folder/rtl" "$folder/sim" > "$folder/assertion_sim.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "multicycle mutants: $name SURVIVED, see $folder/assertion_sim.log"
    elif grep -r -q -e "$message" "$folder/sim"/*.log; then
        echo "multicycle mutants: $name caught: $(grep -r -h -m 1 -e "$message" "$folder/sim"/*.log | head -n 1)"
        caught=$((caught + 1))
    else
        echo "multicycle mutants: $name failed without the expected assertion, see $folder/assertion_sim.log"
    fi
done

[ "$caught" -eq "${#mutants[@]}" ] || fail "$caught of ${#mutants[@]} mutants caught"
echo "multicycle mutants: pass, ${#mutants[@]} of ${#mutants[@]} caught by the assertions"
