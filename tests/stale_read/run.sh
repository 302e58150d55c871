#!/bin/bash
# Stale read data check on bad inputs

cd "$(dirname "$0")/../.."
work=build/lp/stale_read/bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
source tests/expect.sh

# Run the check into a folder of its own
check() {
  local want=$1 name=$2 line=$3
  shift 3
  expect "$want" "$name" "$line" make -s --no-print-directory lp-stale-read-check STALE_READ_DIR="$work/$name" "$@"
}

# Make sure the low-power sources are there to copy
if ! make -s --no-print-directory lp-src > "$work/lp_src.log" 2>&1; then
  echo "run: FAIL could not make the low-power sources"
  tail -20 "$work/lp_src.log"
  exit 1
fi

# The revision as it is, every bench test
check pass good "stale_read: 12 passed, 0 failed"

# The decoder takes the table window's read word a cycle late and delays its ack to match. The gated macro still
# holds the word then, so the bench alone passes, and the check must fail on both tests that read the window.
late=$work/late_table_read
cp -r build/lp/src "$late"
if ! patch -d "$late" -p1 -s --no-backup-if-mismatch < tests/stale_read/late_table_read.patch; then
  echo "run: FAIL could not apply tests/stale_read/late_table_read.patch"
  exit 1
fi
check fail late_read_checked "stale_read: 0 passed, 2 failed" STALE_READ_SRC="$late" STALE_READ_TESTS="registers core_reset"
grep -h " FAIL in " "$work/late_read_checked.log"
check pass late_read_bench_alone "stale_read: 2 passed, 0 failed" STALE_READ_SRC="$late" \
  STALE_READ_TESTS="registers core_reset" STALE_READ_MODULE= STALE_READ_BOUND=0
grep -h " PASS in " "$work/late_read_bench_alone.log"

# The check on every wrapper, counted against a twelfth that the design does not have
check fail twelve_expected "with 11 instances bound: expected 12" STALE_READ_TESTS=registers STALE_READ_BOUND=12

# A copy without the SRAM wrapper, a missing cases folder and a test the bench does not have
missing=$work/no_wrapper
cp -r build/lp/src "$missing"
rm "$missing/rtl/arcus_sram.sv"
check fail missing_file "stale_read: FAIL missing files: $missing/rtl/arcus_sram.sv" STALE_READ_SRC="$missing"
check fail missing_cases "stale_read: FAIL no cases folder $work/no_cases" STALE_READ_CASES="$work/no_cases"
check fail unknown_test "BENCH FAIL unknown test nonesuch" STALE_READ_TESTS=nonesuch

# Drop the copies and keep the logs
rm -rf "$late" "$missing"

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
