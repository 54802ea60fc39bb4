#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_murphi.sh  Build and check the Murphi protocol models
# ------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
out=$root/build/murphi
threads=${MURPHI_THREADS:-4}
time_limit=300

if ! command -v rumur >/dev/null; then
  echo "rumur not found: apt-get install -y rumur"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

passed=0
failed=0

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the check that must fail (extended regex).
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local dir=$out/$name
  local source=$dir/$name.m
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$models/$model.m" "$source"

  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant *:\) [0-9]*;/\1 $value;/" "$source"
    if ! grep -q "^  $constant *: $value;" "$source"; then
      printf '%-28s FAIL  constant %s not found\n' "$name" "$constant"
      failed=$((failed + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$dir/$name.c" "$source" >"$dir/rumur.log" 2>&1; then
    printf '%-28s FAIL  rumur could not translate the model\n' "$name"
    failed=$((failed + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread >"$dir/cc.log" 2>&1; then
    printf '%-28s FAIL  verifier did not compile\n' "$name"
    failed=$((failed + 1))
    return
  fi

  local start end status seconds states found
  start=$(date +%s.%N)
  timeout "$time_limit" "$dir/$name" >"$dir/run.log" 2>&1 </dev/null
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/run.log" | tail -1)
  found=$(grep -m1 -E 'failed|undefined value|out-of-range|deadlock' "$dir/run.log" | sed 's/^[[:space:]]*//')

  local verdict=FAIL note
  if [ "$status" -eq 124 ]; then
    note="ran past $time_limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/run.log"; then
      verdict=PASS
      note="no error"
    else
      note="${found:-exit $status}"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "failed.*($expect)" "$dir/run.log"; then
      verdict=PASS
      note="fails as expected: $expect"
    else
      note="expected \"$expect\", got ${found:-exit $status}"
    fi
  fi

  printf '%-28s %-5s %10s states %7s s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$note"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------
# Models as specified
# ------------------------------------------------------------------
run register_crossing    plcr_messages pass
run flush_answers_local  plcr_messages pass FLUSH_RULE=2
run slot_and_refund      plcr_messages pass SUBJECT=1
run ready_rule_planned   plcr_messages pass SUBJECT=1 READY_RULE=0
run meter_pipeline       plcr_pipeline pass

# ------------------------------------------------------------------
# Rules as first planned, and bad inputs that must fail
# ------------------------------------------------------------------
run no_flush             plcr_messages "completion handed to another access" FLUSH_RULE=0
run flush_state_planned  plcr_messages "access not answered within its bound" FLUSH_RULE=1
run wait_low_ignores     plcr_messages "access not answered within its bound" ABORT_ANSWER=0
run held_request_taken   plcr_messages "access executed twice" HELD_REQUEST=0
run same_clock_rate      plcr_messages "completion handed to another access" RATIO_MIN=1 RATIO_MAX=1 ACCESS_LIMIT=60
run outputs_late_clear   plcr_messages "accepted while the core is in reset" SUBJECT=1 EARLY_CLEAR=0
run bist_pin_early       plcr_messages "issued while the schedule is stopped|accepted in BIST mode" SUBJECT=1 BIST_RULE=0
run history_three        plcr_pipeline "differs from serial application" HISTORY=3
run write_in_cycle_12    plcr_pipeline "bank read and written in one cycle" WRITE_CYCLE=12
run no_profile_forward   plcr_pipeline "differs from serial application" PROFILE_FORWARD=0
run tick_every_7         plcr_pipeline "forwarded result more than one unit old" TICK_GAP=7
run write_keeps_stamp    plcr_pipeline "forwarded result more than one unit old" WRITE_STAMPS_NOW=0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
