#!/usr/bin/env bash
# usage: scripts/xcheck.sh [project root]
set -euo pipefail

root=${1:-.}
work=$(realpath -m "${XCHECK_WORK:-build/xcheck}")
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not on PATH"
cd "$root"
[[ -s design.json ]] || fail "missing design.json in $root"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${sources[@]}" tb/asap7_icg.sv tb/icn_xcheck_tb.sv; do
  [[ -s $file ]] || fail "missing $file"
done

iverilog -g2012 -s icn_xcheck_tb -o "$work/xcheck.vvp" tb/asap7_icg.sv "${sources[@]}" tb/icn_xcheck_tb.sv \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; fail "iverilog build failed"; }
vvp -n "$work/xcheck.vvp" | tee "$work/run.log" || fail "simulation crashed"
grep -q '^XCHECK PASS' "$work/run.log" || exit 1
