#!/usr/bin/env bash
# Proves that the core port's outputs do not depend on the reset value of
# age_q, the one mutant that the tile's bench leaves alive, and shows that the
# same miter fails when the age is inverted where an entry is allocated.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${AGE_PROOF_WORK:-build/age_reset_proof}
rm -rf "$work"
mkdir -p "$work"
cp rtl/icn_pkg.sv rtl/icn_clock_gate.sv rtl/icn_core_port.sv tb/asap7_icg.sv \
  tb/formal/age_reset_miter.sv tb/formal/age_reset.sby "$work"/

# the reset line and the allocation line of the entry's age
reset_line=$(grep -n "age_q\[e\] <= '0;" rtl/icn_core_port.sv | sed -n 1p | cut -d: -f1)
alloc_line=$(grep -n "age_q\[e\] <= '0;" rtl/icn_core_port.sv | sed -n 2p | cut -d: -f1)
if [ -z "$reset_line" ] || [ -z "$alloc_line" ]; then
  echo "FAIL: age_q assignments not found in rtl/icn_core_port.sv"
  exit 1
fi

# mutants, renamed to elaborate beside the original
rename='s/^module icn_core_port$/module icn_core_port_mutant/'
sed -e "$rename" -e "${reset_line}s/age_q\[e\] <= '0;/age_q[e] <= '1;/" \
  rtl/icn_core_port.sv > "$work/icn_core_port_mutant.sv"
sed -e 's/^module icn_core_port$/module icn_core_port_subset/' \
    -e 's/^  input  logic              clk,$/  input  logic [REPLAY_ENTRIES-1:0] mutated,\n  input  logic              clk,/' \
    -e "${reset_line}s/age_q\[e\] <= '0;/age_q[e] <= mutated[e] ? '1 : '0;/" \
  rtl/icn_core_port.sv > "$work/icn_core_port_subset.sv"
sed -e "$rename" -e "${alloc_line}s/age_q\[e\] <= '0;/age_q[e] <= '1;/" \
  rtl/icn_core_port.sv > "$work/icn_core_port_control.sv"
if ! grep -q "age_q\[e\] <= '1;" "$work/icn_core_port_mutant.sv" \
  || ! grep -q "age_q\[e\] <= mutated\[e\] ? '1 : '0;" "$work/icn_core_port_subset.sv" \
  || ! grep -q "input  logic \[REPLAY_ENTRIES-1:0\] mutated," "$work/icn_core_port_subset.sv" \
  || ! grep -q "age_q\[e\] <= '1;" "$work/icn_core_port_control.sv"; then
  echo "FAIL: a mutant copy was not written"
  exit 1
fi

cd "$work"
status=0

# the reset value of every entry, and of any nonzero set of entries
for task in all subset; do
  timeout 1500 sby -f age_reset.sby "$task" > "sby_$task.log" 2>&1
  result=$?
  echo "$task: exit $result, $(grep -o 'DONE (.*)' "sby_$task.log" | tail -1)"
  [ "$result" -eq 0 ] || status=1
done

# the control must fail on a port, or the miter proves nothing
timeout 1500 sby -f age_reset.sby control > sby_control.log 2>&1
result=$?
echo "control: exit $result, $(grep -o 'DONE (.*)' sby_control.log | tail -1)"
[ "$result" -eq 2 ] || status=1

if [ "$status" -eq 0 ]; then
  echo "PASS: the age's reset value reaches no port, and the control fails"
else
  echo "FAIL"
fi
exit $status
