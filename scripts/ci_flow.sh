#!/usr/bin/env bash
# CI flow to global placement

set -euo pipefail
cd "$(dirname "$0")/.."
build=build/flow
placed=$build/placed.odb
# The flow constraints read the functional ones from here
export CONSTRAINTS_DIR=$PWD/constraints

echo "CI flow: synthesis to global placement"
make place

echo "CI flow: floorplan, scan and grid check"
ODB=$placed openroad -no_splash -exit scripts/check_floorplan.tcl

for mode in func shift flow; do
  echo "CI flow: constraints of mode $mode"
  ODB=$placed SDC=constraints/$mode.sdc openroad -no_splash -exit scripts/check_constraints.tcl
done

echo "CI flow: early sign-off"
if [[ ! -f signoff/gila_hdr.toml ]]; then
  echo "CI flow: FAILED, signoff/gila_hdr.toml is missing, so the early sign-off cannot run" >&2
  exit 1
fi
signoff run signoff/gila_hdr.toml --early "$placed" --out build/signoff_early
echo "CI flow: passed"
