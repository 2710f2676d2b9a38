#!/usr/bin/env bash
# The token assertions of the core port and the request switch, on random
# traffic: quiet on the RTL, and firing on two token requests in one cycle, on
# a core port that may choose an entry behind an older one to its bank, and on
# a switch whose age comparison is reversed. The script passes only when all
# four hold.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${TOKEN_ASSERT_WORK:-build/token_assert}
rm -rf "$work"
mkdir -p "$work/rtl" "$work/chain" "$work/age"
files="rtl/icn_pkg.sv rtl/icn_clock_gate.sv rtl/icn_request_reg.sv rtl/icn_arbiter.sv rtl/icn_core_port.sv rtl/icn_req_switch.sv"
cp $files tb/asap7_icg.sv tb/token_assert_tb.sv "$work/rtl/"
cp "$work"/rtl/* "$work/chain/"
cp "$work"/rtl/* "$work/age/"

# the mutants
sed -i 's/assign choice_pool = (|unpassed) ? unpassed : chain_head;/assign choice_pool = held_q \& ~released \& ~head;/' "$work/chain/icn_core_port.sv"
sed -i 's/assign above = (age\[j\] > age\[i\]);/assign above = (age[j] < age[i]);/' "$work/age/icn_req_switch.sv"
if cmp -s "$work/rtl/icn_core_port.sv" "$work/chain/icn_core_port.sv" \
  || cmp -s "$work/rtl/icn_req_switch.sv" "$work/age/icn_req_switch.sv"; then
  echo "token_assert: a mutant copy was not written"
  exit 1
fi

status=0
for variant in rtl chain age; do
  if ! (cd "$work/$variant" && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module token_assert_tb $(for f in $files; do basename "$f"; done) asap7_icg.sv token_assert_tb.sv \
        -Mdir obj > build.log 2>&1); then
    echo "token_assert: the $variant model did not build (see $work/$variant/build.log)"
    exit 1
  fi
done

run() {
  local variant=$1 expect=$2 name=$3
  shift 3
  "$work/$variant/obj/Vtoken_assert_tb" "$@" > "$work/$name.log" 2>&1
  if [ "$expect" = quiet ]; then
    if grep -q 'without a failed assertion' "$work/$name.log" && ! grep -q 'Assertion failed' "$work/$name.log"; then
      echo "token_assert: $name, no assertion fired: pass"
    else
      echo "token_assert: $name, the run failed:"
      head -5 "$work/$name.log"
      status=1
    fi
  elif grep -q 'Assertion failed' "$work/$name.log"; then
    echo "token_assert: $name, assertion fired: pass"
    grep -m1 'Assertion failed' "$work/$name.log"
  else
    echo "token_assert: $name, no assertion fired: FAIL"
    status=1
  fi
}

run rtl quiet "rtl"
run rtl fires "two token requests" +two_tokens
run chain fires "choice behind an older entry"
run age fires "age comparison reversed"
exit $status
