#!/bin/bash
# Build and run the engine unit benches in Verilator
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit_engine}
mkdir -p "$out"
common="$root/rtl/arcus_pkg.sv $root/rtl/arcus_sram.sv $root/rtl/arcus_clock_gate.sv $root/tb/models/*.sv"
engine="$root/rtl/arcus_weight_fetch.sv $root/rtl/arcus_mac_array.sv $root/rtl/arcus_requant.sv
        $root/rtl/arcus_ingress.sv $root/rtl/arcus_row_buffer.sv $root/rtl/arcus_sequencer.sv
        $root/rtl/arcus_feeder.sv $root/rtl/arcus_engine.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"
passed=0
failed=0

run() {
  echo "running $*"
  if "$@" > "$out/last.log" 2>&1 && grep -q " 1 passed, 0 failed" "$out/last.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 5 "$out/last.log"
  fi
}

echo "building ingress_tb"
verilator $flags --Mdir "$out/ingress" --top-module ingress_tb $common \
  "$root/rtl/arcus_ingress.sv" "$root/rtl/arcus_row_buffer.sv" "$root/tb/unit/engine/ingress_tb.sv" \
  > "$out/ingress_build.log" 2>&1 || { echo "ingress_tb build failed"; exit 1; }
echo "building engine_tb"
verilator $flags --Mdir "$out/engine" --top-module engine_tb $common $engine \
  "$root/tb/unit/engine/engine_tb.sv" > "$out/engine_build.log" 2>&1 || { echo "engine_tb build failed"; exit 1; }

for seed in 1 2 3; do
  run "$out/ingress/Vingress_tb" +seed=$seed
done
for network in small reference pointwise single credit; do
  for options in "" "+gaps=1" "+gaps=2" "+slow_credit=1" "+slow_credit=1 +gaps=1"; do
    run "$out/engine/Vengine_tb" +program=$network +seed=$((passed + failed + 1)) $options
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
