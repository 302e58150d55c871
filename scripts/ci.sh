#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
export HOME="${HOME:-/tmp}"
[ -n "$HOME" ] || export HOME=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log"
  fi
}

step model python3 model/test_model.py
step cases python3 model/make_cases.py --check
step function signoff run signoff/arcus_det.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/arcus_det.ci

# Revision 1.1's sources, then its function checks beside the flow
step r11_sources make r11-src
step r11_model python3 build/r11/src/model/test_model.py
signoff run signoff/arcus_det_r11.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/arcus_det_r11.ci \
  > build/ci/function_r11.run.log 2>&1 &
r11_function=$!

# The compact derivative's floorplan and placement with its own checks, then sign-off's early checks on them
(make compact-check-floorplan && make compact-early) > build/ci/compact.run.log 2>&1 &
compact=$!
step flow make ci-flow

# The fast grade's placement, its slot against the base's placed layout, then sign-off's early checks on it
(make fast-check-floorplan && make fast-early) > build/ci/fast.run.log 2>&1 &
fast=$!
# The low-power revision's sources, placement, slot against the base's placed layout and sign-off's early checks
(make lp-check-floorplan && make lp-early) > build/ci/lp.run.log 2>&1 &
lp=$!
step checks make check-tests
step compact wait "$compact"
grep -E "^(check_floorplan: (all|FAIL)|[0-9]+ passed|PASS|FAIL|ERROR|SIGNOFF)" build/ci/compact.run.log | tail -n 15
step fast wait "$fast"
grep -E "^(check_floorplan: (all|FAIL)|check_abstract: (PASS|FAIL)|run: [0-9]+ as expected|[0-9]+ passed|PASS|FAIL|ERROR|SIGNOFF)" \
  build/ci/fast.run.log | tail -n 15
step lp wait "$lp"
grep -E "^(check_floorplan: (all|FAIL)|check_abstract: (PASS|FAIL)|run: [0-9]+ as expected|[0-9]+ passed|PASS|FAIL|ERROR|SIGNOFF)" \
  build/ci/lp.run.log | tail -n 15
step lp_gates make lp-macro-gates LP_GATES_STAGE=place
step lp_activity make lp-macro-activity
step lp_stale_read make lp-stale-read-check
step stale_read_tests bash tests/stale_read/run.sh
# The documented bound on pixel stalls over a short fixed sweep, and the sweep failing on a slower row buffer
step pix_stall make pix-stall-sweep PIX_STALL_COUNT=300
step pix_stall_bad make pix-stall-bad-input
step function_r11 wait "$r11_function"
tail -n 12 build/ci/function_r11.run.log

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
