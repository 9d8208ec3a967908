#!/usr/bin/env bash
# Runs the Murphi models of the register protocol with rumur. The base
# configurations must finish without error; each variant that removes one
# rule of the protocol must produce a counterexample.
set -u -o pipefail

out=${1:-build/formal}
limit=300
mkdir -p "$out"
command -v rumur >/dev/null || { echo "FAIL: rumur not installed"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL: gcc not installed"; exit 1; }

passed=0
failed=0

# run NAME SOURCE EXPECT [SED-EXPRESSION]
run() {
  local name=$1 source=$2 expect=$3 edit=${4:-}
  local model="$out/$name.m"
  if [ -n "$edit" ]; then
    sed "$edit" "$source" > "$model"
    if cmp -s "$source" "$model"; then
      echo "FAIL $name: variant edit did not apply"; failed=$((failed + 1)); return
    fi
  else
    cp "$source" "$model"
  fi
  if ! rumur --threads 2 --deadlock-detection stuck "$model" --output "$out/$name.c" > "$out/$name.gen.log" 2>&1 ||
     ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: could not build the verifier"; failed=$((failed + 1)); return
  fi
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -E '^\s*[0-9]+ states, ' "$out/$name.log" | tail -1 | grep -Eo '[0-9]+ states')
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no verdict within ${limit} s"; failed=$((failed + 1)); return
  fi
  if grep -q 'No error found' "$out/$name.log"; then verdict=clean
  elif grep -q 'error(s) found' "$out/$name.log"; then verdict=error
  else echo "FAIL $name: verifier output not understood"; failed=$((failed + 1)); return
  fi
  local what
  what=$(grep -Eo '(invariant|liveness) "[^"]*" failed|deadlock' "$out/$name.log" | head -1)
  if [ "$verdict" = "$expect" ]; then
    echo "pass $name: $verdict ${what:+($what) }$states, $((SECONDS - start)) s"; passed=$((passed + 1))
  else
    echo "FAIL $name: expected $expect, got $verdict ${what:+($what) }$states"; failed=$((failed + 1))
  fi
}

# Each counterexample is a directed test of tests/unit/regproto/tb_regproto.sv:
#   messages_no_valid  "sequence 0 after power-on" (and the no_valid mutant)
#   messages_retry     "retry after a reset refused", then "read back after a reset"
#   messages_any_seq   "old duplicate answered out of sequence" (and the any_sequence mutant)
#   messages_no_order  "restarted client" (and the no_order_answer mutant)
#   pipeline_overlap   "back-to-back duplicate"
#   pipeline_old_boot  "same sequence in the new boot", after a request cut by an eth_tx reset
messages=formal/regproto_messages.m
pipeline=formal/regproto_pipeline.m

run messages          $messages clean
run messages_ops3     $messages clean 's/NUM_OPS      : 2;/NUM_OPS      : 3;/'
run messages_channel3 $messages clean 's/CHANNEL      : 2;/CHANNEL      : 3;/; s/MAX_RESETS   : 2;/MAX_RESETS   : 1;/'
run messages_no_valid $messages error 's/USE_VALID    : true/USE_VALID    : false/'
run messages_retry    $messages error 's/RESOLVE      : true/RESOLVE      : false/'
run messages_any_seq  $messages error 's/IN_ORDER     : true/IN_ORDER     : false/'
run messages_no_order $messages error 's/ANSWER_ORDER : true/ANSWER_ORDER : false/'
run pipeline          $pipeline clean
run pipeline_large    $pipeline clean 's/MAX_ARRIVALS: 4;/MAX_ARRIVALS: 6;/; s/MAX_RESETS  : 1;/MAX_RESETS  : 2;/'
run pipeline_overlap  $pipeline error 's/INTERLOCK   : true/INTERLOCK   : false/'
run pipeline_old_boot $pipeline error 's/BOOT_CHECK  : true/BOOT_CHECK  : false/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
