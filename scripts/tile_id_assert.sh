#!/usr/bin/env bash
# The multicycle path from tile_id_q in the tile's constraints rests on the
# tile's assertion that the register equals its pins out of reset. This runs
# the tile's RTL under Verilator twice: with the index held, where the
# assertion must stay quiet, and with the index changed 32 cycles after reset,
# where it must fire. The script passes only when both hold.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${TILE_ID_WORK:-build/tile_id_assert}
rm -rf "$work"
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/icn_tile.json"))["files"]))')
if ! verilator --cc --exe --build --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module icn_tile -Mdir "$work" tb/asap7_icg.sv $files tb/tile_id_assert.cpp -o tile_id_assert \
    > "$work/build.log" 2>&1; then
  echo "tile_id_assert: the model did not build (see $work/build.log)"
  exit 1
fi
status=0
if "$work/tile_id_assert" good > "$work/good.log" 2>&1 && grep -q 'without a failed assertion' "$work/good.log"; then
  echo "tile_id_assert: index held, no assertion fired: pass"
else
  echo "tile_id_assert: index held, but the run failed:"
  cat "$work/good.log"
  status=1
fi
if "$work/tile_id_assert" bad > "$work/bad.log" 2>&1; then
  echo "tile_id_assert: index changed out of reset, yet no assertion fired: FAIL"
  status=1
elif grep -q 'Assertion failed' "$work/bad.log"; then
  echo "tile_id_assert: index changed out of reset, assertion fired: pass"
  grep -m1 'Assertion failed' "$work/bad.log"
else
  echo "tile_id_assert: index changed out of reset, the run stopped without the assertion:"
  cat "$work/bad.log"
  status=1
fi
exit $status
