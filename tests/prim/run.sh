#!/usr/bin/env bash
set -u

build=$1
seed=$2
logs=$build/logs
mkdir -p "$logs"
runs_passed=0
runs_failed=0
simulators="verilator icarus"
tests=$(ls tests/prim/tb_*.sv | sed -e 's|tests/prim/||' -e 's|\.sv$||' | grep -v '_fatal$')
summary_pattern='^[0-9]+ passed, [0-9]+ failed$'

# The phase test expects the insertion offsets of its two clock buffers.
test_args() {
  case $1 in
    tb_ehxplll_phase) echo "+clock_insertion_ps_late=350 +clock_insertion_ps_early=-1000" ;;
  esac
}

simulate() {
  local simulator=$1 test=$2
  shift 2
  if [ "$simulator" = verilator ]; then
    timeout 600 "$build/verilator/$test" "$@" $(test_args "$test")
  else
    timeout 600 vvp -n "$build/icarus/$test.vvp" "$@" $(test_args "$test")
  fi
}

record() {
  local ok=$1 what=$2
  if [ "$ok" = 1 ]; then
    runs_passed=$((runs_passed + 1))
    echo "ok    $what"
  else
    runs_failed=$((runs_failed + 1))
    echo "FAIL  $what"
  fi
}

summary_of() {
  grep -E "$summary_pattern" "$1" | tail -1
}

if [ -z "$tests" ]; then
  record 0 "no test found in tests/prim"
fi

# NAMES
# The check must pass on the models and fail on a copy with one port renamed.
python3 tests/prim/check_names.py > "$logs/names.log" 2>&1
status=$?
record $([ $status -eq 0 ] && echo 1 || echo 0) "ports and parameters match the yosys declarations (exit $status)"
mutant=$build/names_mutant
rm -rf "$mutant"
mkdir -p "$mutant/sim/ecp5"
cp sim/ecp5/*.sv "$mutant/sim/ecp5/"
sed -i 's/output CLKO/output CLK_OUT/' "$mutant/sim/ecp5/DCCA.sv"
(cd "$mutant" && python3 "$OLDPWD/tests/prim/check_names.py") > "$logs/names.mutate.log" 2>&1
status=$?
record $([ $status -ne 0 ] && grep -q 'DCCA: port CLKO missing' "$logs/names.mutate.log" && echo 1 || echo 0) \
  "a renamed DCCA port is caught (exit $status)"

# PLAIN RUNS
for test in $tests; do
  for simulator in $simulators; do
    for run_seed in "$seed" $((seed + 1)); do
      log=$logs/$simulator.$test.$run_seed.log
      simulate $simulator "$test" +seed="$run_seed" > "$log" 2>&1
      status=$?
      summary=$(summary_of "$log")
      ok=0
      if [ $status -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then ok=1; fi
      record $ok "$simulator $test seed $run_seed: ${summary:-no summary line} (exit $status)"
    done
  done
done

# PLANTED FAULTS
for test in $tests; do
  for simulator in $simulators; do
    log=$logs/$simulator.$test.mutate.log
    simulate $simulator "$test" +seed="$seed" +mutate > "$log" 2>&1
    status=$?
    summary=$(summary_of "$log")
    ok=0
    if [ $status -ne 0 ] && [[ "$summary" =~ ,\ [1-9][0-9]*\ failed$ ]]; then ok=1; fi
    record $ok "$simulator $test +mutate is caught: ${summary:-no summary line} (exit $status)"
  done
done

# VCO RANGE
# The plain run must stop in the model with the range message; with +mutate
# the VCO is legal, so the message must be missing.
for simulator in $simulators; do
  log=$logs/$simulator.tb_ehxplll_fatal.log
  simulate $simulator tb_ehxplll_fatal +seed="$seed" > "$log" 2>&1
  status=$?
  ok=0
  if [ $status -ne 0 ] && grep -q 'outside 400 to 800 MHz' "$log"; then ok=1; fi
  record $ok "$simulator tb_ehxplll_fatal stops on a VCO out of range (exit $status)"
  log=$logs/$simulator.tb_ehxplll_fatal.mutate.log
  simulate $simulator tb_ehxplll_fatal +seed="$seed" +mutate > "$log" 2>&1
  status=$?
  ok=0
  if ! grep -q 'outside 400 to 800 MHz' "$log"; then ok=1; fi
  record $ok "$simulator tb_ehxplll_fatal +mutate has a legal VCO and no range stop (exit $status)"
done

# REPRODUCIBLE SEEDS
for test in $(grep -l '"signature' tests/prim/tb_*.sv | sed -e 's|tests/prim/||' -e 's|\.sv$||'); do
  for simulator in $simulators; do
    log=$logs/$simulator.$test.repeat.log
    simulate $simulator "$test" +seed="$seed" > "$log" 2>&1
    first=$(grep '^signature' "$logs/$simulator.$test.$seed.log")
    again=$(grep '^signature' "$log")
    other=$(grep '^signature' "$logs/$simulator.$test.$((seed + 1)).log")
    ok=0
    if [ -n "$first" ] && [ "$first" = "$again" ] && [ -n "$other" ] && [ "$first" != "$other" ]; then ok=1; fi
    record $ok "$simulator $test repeats its random choices for seed $seed and changes them for seed $((seed + 1))"
  done
done

echo "$runs_passed passed, $runs_failed failed"
[ $runs_failed -eq 0 ]
