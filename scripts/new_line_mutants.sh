#!/usr/bin/env bash
# Targeted mutants of named RTL lines

set -euo pipefail
set -o errtrace
trap 'echo "new line mutants: ERROR at line $LINENO" >&2; exit 1' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "new line mutants: ERROR: $*" >&2
    exit 1
}

# Check the tools and the kit's models
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
command -v timeout > /dev/null || fail "timeout not found"
kit_verilog=${FLOW_HOME:-}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
[ -f "$kit_verilog/sg13g2_stdcell.v" ] || fail "no cell models under FLOW_HOME ($kit_verilog)"
[ -f "$sram_core" ] || fail "no SRAM core model under PDK_ROOT ($sram_core)"

OUT=$(realpath -m "${OUT:-build/checks/new_line_mutants}")
THREADS=${THREADS:-4}
JOBS=${JOBS:-$(( THREADS < 8 ? 8 / THREADS : 1 ))}
RUN_SECONDS=${RUN_SECONDS:-60}
target=rtl/hdr_apb_regs.sv

# Runs are separated by semicolons, and a leading + may be left out
mapfile -t runs < <(python3 - "${RUNS:-+test=reset_seen +seed=1;+test=apb +seed=1;+test=resets +seed=1}" <<'EOF'
import sys
for run in sys.argv[1].split(";"):
    words = run.split()
    if words:
        print(" ".join(w if w.startswith("+") else "+" + w for w in words))
EOF
)
[ "${#runs[@]}" -gt 0 ] || fail "RUNS names no run"

# Take the file lists, top and clock period from design.json
mapfile -t design < <(python3 <<'EOF'
import json
design = json.load(open("design.json"))
print(" ".join(f"{name}.v" for name in design["macros"]))
print(" ".join(path for path in design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
EOF
)
[ "${#design[@]}" -eq 5 ] || fail "design.json could not be read"
macros=""
for name in ${design[0]}; do
    [ -f "$kit_verilog/$name" ] || fail "missing macro model $kit_verilog/$name"
    macros="$macros $kit_verilog/$name"
done
for file in ${design[1]} ${design[2]}; do
    [ -f "$file" ] || fail "missing source $file"
done
rtl_files=${design[1]}
bench_top=${design[3]}
# The clk period comes from design.json unless PERIOD gives another
period=${PERIOD:-${design[4]}}

# Built-in mutants of the CORE_RESET_SEEN and ID lines: name, text in the target, replacement
# (\n is a line break). MUTANTS names a table, relative to the project root, that replaces them.
# Its columns are name, file, text and replacement, and it may hold a header row and lines
# starting with #.
builtin=$(cat <<'EOF'
reset_value	core_reset_seen_q <= 1'b0;\n        end else if (!core_reset_n)	core_reset_seen_q <= 1'b1;\n        end else if (!core_reset_n)
set_inverted	end else if (!core_reset_n) begin\n            core_reset_seen_q	end else if (core_reset_n) begin\n            core_reset_seen_q
set_unsynchronized	end else if (!core_reset_n) begin\n            core_reset_seen_q	end else if (!core_rst_n) begin\n            core_reset_seen_q
set_value	core_reset_seen_q <= 1'b1;	core_reset_seen_q <= 1'b0;
clear_any_status_write	end else if (status_write && pwdata[9]) begin	end else if (status_write) begin
clear_any_bit9	end else if (status_write && pwdata[9]) begin	end else if (pwdata[9]) begin
clear_or	end else if (status_write && pwdata[9]) begin	end else if (status_write || pwdata[9]) begin
clear_value	pwdata[9]) begin\n            core_reset_seen_q <= 1'b0;	pwdata[9]) begin\n            core_reset_seen_q <= 1'b1;
clear_first	end else if (!core_reset_n) begin\n            core_reset_seen_q <= 1'b1;\n        end else if (status_write && pwdata[9]) begin\n            core_reset_seen_q <= 1'b0;	end else if (status_write && pwdata[9]) begin\n            core_reset_seen_q <= 1'b0;\n        end else if (!core_reset_n) begin\n            core_reset_seen_q <= 1'b1;
read_bit10	read_data[9:0] = {core_reset_seen_q, ~core_reset_n, 4'h0, status_q};	read_data[10:0] = {core_reset_seen_q, 1'b0, ~core_reset_n, 4'h0, status_q};
read_dropped	read_data[9:0] = {core_reset_seen_q, ~core_reset_n, 4'h0, status_q};	read_data[8:0] = {~core_reset_n, 4'h0, status_q};
id_revision_0	32'h4748_0101	32'h4748_0100
EOF
)

# Read the table, or give the built-in rows their target
if [ -n "${MUTANTS:-}" ]; then
    [ -f "$MUTANTS" ] || fail "no mutant table $MUTANTS"
    mutants=$(grep -v -e '^#' -e $'^name\t' -e '^[[:space:]]*$' "$MUTANTS" || true)
    source_name=$MUTANTS
else
    mutants=$(echo "$builtin" | sed "s|\t|\t$target\t|")
    source_name=$target
fi
[ -n "$mutants" ] || fail "$source_name holds no mutant"

# Write each mutant's RTL, and stop on any text that does not match exactly once
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl "$OUT/base_rtl"
echo "$mutants" > "$OUT/mutants.txt"
python3 - "$OUT" $rtl_files <<'EOF'
import os, re, shutil, sys
out, rtl_files = sys.argv[1], sys.argv[2:]
names = set()
for row in open(os.path.join(out, "mutants.txt")).read().splitlines():
    fields = row.split("\t")
    if len(fields) != 4:
        sys.exit(f"new line mutants: ERROR: {len(fields)} columns instead of 4 in: {row}")
    name, target, old, new = fields
    if not re.fullmatch(r"\w+", name) or name in names or name in ("base", "bench"):
        sys.exit(f"new line mutants: ERROR: mutant name {name} is repeated or not a plain word")
    names.add(name)
    if target not in rtl_files:
        sys.exit(f"new line mutants: ERROR: {name} names {target}, which design.json does not list")
    text = open(target).read()
    old = old.replace("\\n", "\n")
    new = new.replace("\\n", "\n")
    count = text.count(old)
    if count != 1:
        sys.exit(f"new line mutants: ERROR: {name} matches {count} times in {target}")
    if old == new:
        sys.exit(f"new line mutants: ERROR: {name} changes nothing")
    start = text.index(old)
    same = next(i for i in range(len(old)) if i >= len(new) or old[i] != new[i])
    line = text[:start + same].count("\n") + 1
    change = " ".join(old.split()) + " -> " + " ".join(new.split())
    folder = os.path.join(out, name)
    shutil.copytree(os.path.join(out, "base_rtl"), os.path.join(folder, "rtl"))
    with open(os.path.join(folder, target), "w") as f:
        f.write(text.replace(old, new))
    with open(os.path.join(folder, "change"), "w") as f:
        f.write(f"{os.path.basename(target)}\t{line}\t{change}\n")
EOF
mkdir -p "$OUT/base" "$OUT/bench"
mv "$OUT/base_rtl" "$OUT/base/rtl"

# Keep the bench as it was at the start, since every build reads it
bench_files=""
for file in ${design[2]}; do
    cp "$file" "$OUT/bench/"
    bench_files="$bench_files $OUT/bench/$(basename "$file")"
done
mapfile -t names < <(echo "$mutants" | cut -f 1)
echo "new line mutants: ${#names[@]} mutants from $source_name in $OUT, ${#runs[@]} runs at $period ns, $JOBS builds of $THREADS threads at a time"

# Build the bench on one RTL copy, as signoff builds it but without C++ optimization, which
# halves the build time
build() {
    local folder=$1
    local sources=""
    local file
    for file in $rtl_files; do
        sources="$sources $folder/rtl/${file#rtl/}"
    done
    timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique \
        --output-split 20000 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$folder/obj" --top-module "$bench_top" -o bench \
        $macros "$sram_core" -v "$kit_verilog/sg13g2_stdcell.v" $sources $bench_files \
        > "$folder/build.log" 2>&1
}

# Run one bench run and tell whether it passed; a hang ends at the time-out
run_passes() {
    local folder=$1
    local plusargs=$2
    local log="$folder/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log"
    local status=0
    local verdict
    timeout "$RUN_SECONDS" "$folder/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" \
        > "$log" 2>&1 || status=$?
    verdict=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1 || true)
    [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
        ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

# Build one mutant and run until a run kills it
judge() {
    local name=$1
    local folder="$OUT/$name"
    local plusargs
    if ! build "$folder"; then
        echo "ERROR	build failed, see $folder/build.log" > "$folder/verdict"
        return 0
    fi
    for plusargs in "${runs[@]}"; do
        if ! run_passes "$folder" "$plusargs"; then
            echo "KILLED	$plusargs" > "$folder/verdict"
            rm -rf "$folder/obj"
            return 0
        fi
    done
    echo "SURVIVED	-" > "$folder/verdict"
    rm -rf "$folder/obj"
}

# Check the unmutated RTL first
echo "new line mutants: building the unmutated design"
build "$OUT/base" || fail "the unmutated design does not build, see $OUT/base/build.log"
for plusargs in "${runs[@]}"; do
    run_passes "$OUT/base" "$plusargs" ||
        fail "the unmutated design fails $plusargs, see $OUT/base"
    echo "new line mutants: unmutated design passes $plusargs"
done

# Judge the mutants, a few at a time, each in its own folder
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n || true
    done
    echo "new line mutants: $name started"
    judge "$name" &
done
wait

# Table and summary
table="$OUT/mutants.tsv"
printf 'mutant\tfile\tline\tchange\tverdict\tkilled by\n' > "$table"
killed=0
survived=0
errors=0
for name in "${names[@]}"; do
    [ -f "$OUT/$name/verdict" ] || echo "ERROR	no verdict" > "$OUT/$name/verdict"
    IFS=$'\t' read -r file line change < "$OUT/$name/change"
    IFS=$'\t' read -r verdict by < "$OUT/$name/verdict"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$file" "$line" "$change" "$verdict" "$by" >> "$table"
    printf 'new line mutants: %-28s %-26s %-9s %s\n' "$name" "$file:$line" "$verdict" "$by"
    case "$verdict" in
        KILLED) killed=$((killed + 1)) ;;
        SURVIVED) survived=$((survived + 1)) ;;
        *) errors=$((errors + 1)) ;;
    esac
done
echo "new line mutants: $killed killed, $survived survived, $errors errors of ${#names[@]}; table in $table"

[ "$errors" -eq 0 ] || fail "$errors mutants could not be judged"
if [ "$survived" -ne 0 ]; then
    echo "new line mutants: FAIL, $survived mutants survived"
    exit 3
fi
echo "new line mutants: PASS, every mutant killed"
