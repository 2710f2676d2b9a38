#!/bin/bash
# usage: bash model/run_models.sh [run name ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$out"

# name, model, expected outcome (for a failure, text of the failing check), preprocessor defines
runs=(
  "age|pipeline|pass|-DCORE0_BANK_COUNT=1 -DUSE_CORE1=false -DREPLAY_LIMIT=3"
  "age_periodic|pipeline|pass|-DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DUSE_CORE1=false -DREPLAY_LIMIT=5"
  "age_periodic_pair|pipeline|pass|-DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DUSE_CORE2=false -DREPLAY_LIMIT=5"
  "age_periodic_single|pipeline|pass|-DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DENTRY_COUNT=1 -DREPLAY_LIMIT=5"
  "owner_reservation|pipeline|pass|-DUSE_AGE=false -DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DUSE_CORE0_WRITES=false -DTOP_COUNT=1 -DREPLAY_LIMIT=6 -DWAIT_LIMIT=70"
  "no_window|pipeline|fail:out of acceptance order|-DCORE0_BANK_COUNT=1 -DUSE_WINDOW=false"
  "short_window|pipeline|fail:out of acceptance order|-DCORE0_BANK_COUNT=1 -DWINDOW_LENGTH=8"
  "no_nack_bypass|pipeline|fail:out of acceptance order|-DCORE0_BANK_COUNT=1 -DUSE_NACK_BYPASS=false"
  "round_robin_only|pipeline|fail:replay bound exceeded|-DUSE_AGE=false -DUSE_RESERVATION=false -DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DENTRY_COUNT=1 -DUSE_CORE0_WRITES=false -DTOP_COUNT=0 -DREPLAY_LIMIT=8"
  "token_saturated|pipeline|pass|-DAGE_LIMIT=1 -DHOLD_LIMIT=6 -DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DENTRY_COUNT=1 -DUSE_CORE0_WRITES=false -DREPLAY_LIMIT=3"
  "saturated_no_token|pipeline|fail:held through more prescaler periods|-DUSE_TOKEN=false -DAGE_LIMIT=1 -DAGE_SATURATION=0 -DHOLD_LIMIT=6 -DUSE_PERIODIC=true -DCORE0_BANK_COUNT=1 -DENTRY_COUNT=1 -DUSE_CORE0_WRITES=false -DREPLAY_LIMIT=8"
  "token_disabled|pipeline|pass|-DAGE_LIMIT=1 -DHOLD_LIMIT=12 -DUSE_DISABLED_BANK=true -DCORE0_BANK_COUNT=2 -DUSE_CORE0_WRITES=false -DUSE_CORE1=false -DREPLAY_LIMIT=9"
  "short_token_lead|pipeline|fail:token entry not eligible|-DCORE0_BANK_COUNT=1 -DUSE_CORE1=false -DTOKEN_LEAD_CYCLES=10"
  "messages|messages|pass|-DARBITER=2"
  "messages_periodic|messages|pass|-DPERIODIC=1 -DCORE0_BANK1=false"
)

selected=("$@")
failures=0

for run in "${runs[@]}"; do
  IFS='|' read -r name model expect defines <<< "$run"
  if [ ${#selected[@]} -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$name"; then
    continue
  fi

  if ! cpp -x c -P -undef -nostdinc $defines "$root/model/$model.m" > "$out/$name.m" \
     || ! timeout "$limit" rumur --threads "$threads" --deadlock-detection stuttering --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
     || ! timeout "$limit" cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    printf '%-20s BUILD FAILED (see %s)\n' "$name" "$out"
    failures=$((failures + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -d ' \t' | sed 's/states//')
  if [ -z "$states" ]; then
    states=">$(grep -Eo '[0-9]+ states explored' "$out/$name.log" | tail -1 | cut -d' ' -f1)"
  fi
  rules=$(grep -Eo '[0-9]+ rules fired' "$out/$name.log" | tail -1 | cut -d' ' -f1)
  error=$(grep -m1 -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]*//; s/^(Assertion failed: )?[^ ]+\.m:[0-9.-]+: //')

  if [ "$status" -eq 124 ]; then
    verdict="TIMEOUT after ${limit} s"
    failures=$((failures + 1))
  elif grep -q 'No error found' "$out/$name.log"; then
    if [ "$expect" = pass ]; then
      verdict="pass"
    else
      verdict="PASSED BUT A FAILURE WAS EXPECTED"
      failures=$((failures + 1))
    fi
  elif grep -q 'error(s) found' "$out/$name.log"; then
    if [ "$expect" != pass ] && [[ "$error" == *"${expect#fail:}"* ]]; then
      verdict="fails as intended: $error"
    elif [ "$expect" != pass ]; then
      verdict="FAILED ON ANOTHER CHECK: $error"
      failures=$((failures + 1))
    else
      verdict="FAIL: $error"
      failures=$((failures + 1))
    fi
  else
    verdict="NO VERDICT (exit $status)"
    failures=$((failures + 1))
  fi

  printf '%-20s %-10s %-10s %6s s  %s\n' "$name" "${states:-?}" "${rules:-?}" "$seconds" "$verdict"
done

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
echo "all model runs as expected"
