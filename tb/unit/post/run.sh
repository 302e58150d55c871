#!/bin/bash
# Build and run the post-processing unit benches from the project root
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${OUT:-build/h_post/unit}
decoder=${DECODER:-rtl/arcus_decoder.sv}
mkdir -p "$out"

build() {
  local top=$1
  shift
  echo "building $top"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --no-sched-zero-delay --top-module "$top" -f tb/unit/post/common.f "$@" \
    -Mdir "$out/$top" -o "$top" > "$out/$top.build.log" 2>&1
}

passed=0
failed=0

run() {
  local top=$1
  shift
  local log="$out/${top}_$(echo "$@" | tr -d '+' | tr ' ' '_').log"
  if "$out/$top/$top" "$@" > "$log" 2>&1 && grep -q ": PASS" "$log"; then
    echo "PASS $top $*"
    passed=$((passed + 1))
  else
    echo "FAIL $top $* (see $log)"
    failed=$((failed + 1))
  fi
}

if build suppress_tb tb/unit/post/suppress_tb.sv; then
  for test in overlaps full due rows flush; do
    run suppress_tb +test=$test +seed=1
  done
  for seed in 1 2 3 4 5 6; do
    run suppress_tb +test=random +seed=$seed
  done
else
  echo "FAIL suppress_tb build (see $out/suppress_tb.build.log)"
  failed=$((failed + 1))
fi

if build egress_tb tb/unit/post/egress_tb.sv; then
  for seed in 1 2 3; do
    run egress_tb +seed=$seed
  done
else
  echo "FAIL egress_tb build (see $out/egress_tb.build.log)"
  failed=$((failed + 1))
fi

if [ -f "$decoder" ] && build post_tb rtl/arcus_post.sv "$decoder" tb/unit/post/post_tb.sv; then
  for seed in 1 2 3; do
    run post_tb +seed=$seed
  done
  run post_tb +seed=4 +test_enable=1
else
  echo "FAIL post_tb build with $decoder"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
