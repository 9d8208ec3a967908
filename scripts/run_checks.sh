#!/usr/bin/env bash
# Runs the CI checks a few at a time and prints one line per check.
set -u -o pipefail

build=${BUILD:-build}
jobs=${CHECK_JOBS:-6}
logs=$build/checks
mkdir -p "$logs"

checks=(
  tb-ci-cases
  mutation
  tb-selftest
  tb-smoke-icarus
  ci-synth
  prim-test
  model-flipcheck
  unit-spy
  unit-spy-restart
  unit-regproto
  unit-core
  unit-clocks-scan
  unit-clocks
  unit-clocks-idle
  unit-link_rx
  unit-readout
  unit-eth
  unit-sel
  model-test
  flash-model-test
  unit-jtag
  lint
  flow-selftest
)

run_one() {
  local check=$1 logs=$2 build=$3
  local start=$SECONDS
  if timeout 3600 make --no-print-directory BUILD="$build" "$check" > "$logs/$check.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$check.status"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$check.status"
  fi
}
export -f run_one

rm -f "$logs"/*.status
printf '%s\n' "${checks[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} "$logs" "$build"

passed=0
failed=0
for check in "${checks[@]}"; do
  if [ -f "$logs/$check.status" ]; then
    read -r verdict seconds < "$logs/$check.status"
  else
    verdict=FAIL; seconds=0
  fi
  printf '%-16s %s  %4d s  %s\n' "$check" "$verdict" "$seconds" "$logs/$check.log"
  if [ "$verdict" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); tail -n 15 "$logs/$check.log" | sed 's/^/    /'; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
