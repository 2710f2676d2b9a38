#!/usr/bin/env bash
# usage: scripts/scan_shift.sh tile|top
set -euo pipefail

level=${1:-tile}
tile_final=${TILE_FINAL:-build/icn_tile}
top_final=${TOP_FINAL:-build/icn_top}
tile_netlist=${TILE_NETLIST:-$tile_final/6_final.v}
tile_chains=${TILE_CHAINS:-$tile_final/reports/scan_chains.txt}
top_netlist=${TOP_NETLIST:-$top_final/6_final.v}
top_chains=${TOP_CHAINS:-$top_final/reports/scan_chains.txt}
work=${SCAN_WORK:-build/scan_shift/$level}
threads=${SCAN_THREADS:-2}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

case $level in
  tile)
    netlists=("$tile_netlist")
    reports=("$tile_chains")
    chains=4
    defines=()
    ;;
  top)
    netlists=("$top_netlist" "$tile_netlist")
    reports=("$top_chains" "$tile_chains")
    chains=36
    defines=(+define+SCAN_TOP)
    ;;
  *)
    fail "level '$level' is neither tile nor top"
    ;;
esac
for file in "${netlists[@]}" "${reports[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
mkdir -p "$work"

# chain lengths
# Top chains 0 to 31 pass through the tiles, four to a tile, so each takes
# the length of tile chain (N modulo 4) plus whatever the top report lists
# for it. Chains 32 to 35 are the top's own.
python3 - "$level" "$chains" "${reports[@]}" > "$work/lengths.txt" <<'PY' || fail "chain reports unreadable"
import re, sys
level, chains, reports = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
def read(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(4))
    return lengths
own = read(reports[0])
tile = read(reports[1]) if level == "top" else {}
for chain in range(chains):
    length = own.get(chain, 0)
    if level == "top" and chain < 32:
        if chain % 4 not in tile:
            sys.exit(f"tile chain {chain % 4} missing")
        length += tile[chain % 4]
    if length == 0:
        sys.exit(f"chain {chain} missing")
    print(f"{length:x}")
PY

# cell models
# The TT Liberty of every flavour gives the function, which is all that a
# zero-delay shift needs.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"
read_cmds=""
for family in AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120 SEQ_%s_TT_nldm_220123; do
  for vt in LVT RVT SLVT; do
    name=asap7sc7p5t_$(printf "$family" $vt).lib
    if [[ -f $liberty/$name.gz ]]; then
      gzip -dc "$liberty/$name.gz" > "$work/lib/$name"
    elif [[ -f $liberty/$name ]]; then
      cp "$liberty/$name" "$work/lib/$name"
    else
      fail "missing $liberty/$name"
    fi
    read_cmds+="read_liberty -ignore_miss_func $work/lib/$name; "
  done
done
yosys -q -l "$work/models.log" -p "${read_cmds}write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not write the cell models"

# tap and filler cells have no function and no pins
grep -ohE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "${netlists[@]}" | sort -u | while read -r cell; do
  echo "module $cell; endmodule"
done > "$work/physical.v"

# build and run
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -GCHAINS=$chains "${defines[@]}" \
  --Mdir "$work/obj" -j "$threads" --build-jobs "$threads" -CFLAGS -O1 \
  "$work/cells.v" "$work/physical.v" tb/asap7_icg.sv "${netlists[@]}" tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

"$work/obj/Vscan_shift_tb" +lengths="$work/lengths.txt" | tee "$work/run.log" \
  || fail "simulation crashed"
grep -q '^SCAN SHIFT PASS' "$work/run.log" || exit 1
