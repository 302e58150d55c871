#!/bin/bash
# Front-end unit benches in Verilator

set -u

cd "$(dirname "$0")/../../.."
build=build/h_front

# Take seeds from the command line, 1 to 4 by default
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4)
fi

# Build each bench once and run it for every seed
failed=0
for bench in tb_front_axil tb_front_decoder; do
  echo "building $bench"
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -f "tb/unit/front/$bench.f" -Mdir "$build/$bench" -o sim \
      > "$build/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench/build.log"
    failed=1
    continue
  fi

  for seed in "${seeds[@]}"; do
    log="$build/$bench/seed_$seed.log"
    "$build/$bench/sim" "+seed=$seed" > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    echo "$bench seed $seed: ${verdict:-no verdict, see $log}"
    if [ "$verdict" != "BENCH PASS" ]; then
      failed=1
    fi
  done
done

exit $failed
