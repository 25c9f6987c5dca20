#!/usr/bin/env bash
# Assertion simulation of the bench

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_folder=$(realpath -m "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/assertion_sim}")
cd "$root"
runs=("+test=staggers +seed=1" "+test=stalls +seed=1" "+test=stalls +seed=1 +stagger=10" "+test=resets +seed=1" "+test=edges +seed=1")

fail() {
    echo "assertion sim: FAIL: $*"
    exit 1
}

# Check the tools and the kit's models
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -d "$rtl_folder" ] || fail "no RTL folder $rtl_folder"
kit_verilog=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
[ -f "$kit_verilog/sg13g2_stdcell.v" ] || fail "no cell models under FLOW_HOME ($kit_verilog)"
[ -f "$sram_core" ] || fail "no SRAM core model under PDK_ROOT ($sram_core)"

# Take the file lists, top and clock period from design.json
mapfile -t design < <(python3 - "$rtl_folder" "$kit_verilog" <<'EOF'
import json, sys
design = json.load(open("design.json"))
rtl, kit = sys.argv[1], sys.argv[2]
print(" ".join(f"{kit}/{name}.v" for name in design["macros"]))
print(" ".join(rtl + path[3:] if path.startswith("rtl/") else path for path in design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
EOF
)
[ "${#design[@]}" -eq 5 ] || fail "design.json could not be read"

# Add the extra bench's runs from the sign-off configuration, without their period
mapfile -t extra < <(python3 <<'EOF'
import tomllib
config = tomllib.load(open("signoff/gila_hdr.toml", "rb"))
for bench in config.get("extra_bench", []):
    for plusargs in bench["plusargs"]:
        print(" ".join(word for word in plusargs.split() if not word.startswith("+period_ns=")))
EOF
)
[ "${#extra[@]}" -gt 0 ] || fail "no extra bench runs in signoff/gila_hdr.toml"
runs+=("${extra[@]}")
for file in ${design[0]} ${design[1]} ${design[2]}; do
    [ -f "$file" ] || fail "missing source $file"
done

# Build with assertions on
# The C++ is compiled without optimization, which keeps the build within the time limit.
# The limit leaves room for a machine busy with a layout run, where the build has taken
# over 10 minutes.
mkdir -p "$work"
echo "assertion sim: building ${design[3]} from $rtl_folder in $work"
timeout 1500 verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
    --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" --top-module "${design[3]}" -o bench \
    ${design[0]} "$sram_core" -v "$kit_verilog/sg13g2_stdcell.v" ${design[1]} ${design[2]} \
    > "$work/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "build exited with $status, see $work/build.log"
echo "assertion sim: build done"

# Run each case and judge its log
failed=0
for plusargs in "${runs[@]}"; do
    log="$work/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log"
    timeout 30 "$work/obj/bench" $plusargs "+period_ns=${design[4]}" > "$log" 2>&1
    status=$?
    verdict=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || grep -q -e 'Assertion failed' -e '%Error' -e 'BENCH FAIL' "$log" ||
        [ "$verdict" != "BENCH PASS" ]; then
        echo "assertion sim: $plusargs FAILED (exit $status), see $log"
        grep -m 5 -e 'Assertion failed' -e '%Error' -e 'BENCH FAIL' "$log"
        failed=$((failed + 1))
    else
        echo "assertion sim: $plusargs passed"
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "assertion sim: pass, ${#runs[@]} runs with no assertion fired"
