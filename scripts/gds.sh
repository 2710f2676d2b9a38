#!/bin/bash
# gds.sh DESIGN DEF GDS [LEF GDS]...: stream a routed DEF out with the cell
# libraries' layouts, and those of any hardened blocks it places
set -euo pipefail
design=$1
def=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$out")/gds_work
mkdir -p "$work"

lefs=("$work/tech.lef")
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/tech.lef"
gds=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
while [ $# -ge 2 ]; do
  lefs+=("$(realpath "$1")")
  gds+=("$(realpath "$2")")
  shift 2
done

# The technology file's LEF paths count from the DEF's folder, or the vias are
# lost with only a warning.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")" \
  --map-files
QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$out" \
  -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
