#!/bin/bash
# Own checks on bad inputs

cd "$(dirname "$0")/../.."
flow=build/flow
work=build/h_checks/bad
mkdir -p "$work"
passed=0
failed=0

# Start from the furthest stage there is, unless told otherwise
pick() {
  for stage in final route cts place; do
    if [ -f "$flow/$stage/arcus_det.$1" ]; then
      echo "$flow/$stage/arcus_det.$1"
      return
    fi
  done
}
layout=${CHECK_LAYOUT:-$(pick def)}
netlist=${CHECK_NETLIST:-$(pick v)}
echo "run: layout $layout, netlist $netlist"
if [ ! -f "$layout" ] || [ ! -f "$netlist" ]; then
  echo "run: FAIL no layout or netlist to edit"
  exit 1
fi

# Make one bad input from a good one
edit() {
  python3 tests/checks/bad_inputs.py "$@" || { echo "run: FAIL could not make $3"; exit 1; }
}

# Run a make target and expect it to fail, or to end either way, with the given line
source tests/expect.sh
expect_failure() {
  local name=$1 line=$2
  shift 2
  expect fail "$name" "$line" make -s --no-print-directory CHECKS_DIR="$work/$name" "$@"
}
expect_line() {
  local name=$1 line=$2
  shift 2
  expect any "$name" "$line" make -s --no-print-directory CHECKS_DIR="$work/$name" "$@"
}

# Instance count: 20,000 more buffers leave the band, 20,000 decap cells do not count
edit more_cells "$layout" "$work/more_cells.def"
expect_failure instances_more_cells "check_instances: FAIL" check-instances CHECK_LAYOUT="$work/more_cells.def"
edit more_decap "$layout" "$work/more_decap.def"
expect_line instances_more_decap "check_instances: RESULT PASS" check-instances CHECK_LAYOUT="$work/more_decap.def"

# Vt share: every cell turned to SLVT
edit slvt "$layout" "$work/slvt.def"
expect_failure vt_share_slvt "check_vt_share: FAIL SLVT" check-vt-share CHECK_LAYOUT="$work/slvt.def"

# Utilization and outline: extra buffers, and rows cut short
expect_failure utilization_more_cells "check_utilization: FAIL utilization" check-utilization CHECK_LAYOUT="$work/more_cells.def"
edit narrow_rows "$layout" "$work/narrow_rows.def"
expect_failure utilization_narrow_rows "from 3:2" check-utilization CHECK_LAYOUT="$work/narrow_rows.def"

# Utilization: the base layout held to the compact derivative's band
expect_failure utilization_compact_band "check_utilization: FAIL utilization" check-utilization CHECK_LAYOUT="$layout" \
  FLOW_SETTINGS=flow/compact.tcl

# Clock tree: run the layout as it is, which also extracts a routed one
echo "run: clock_tree_as_is, for reference"
make -s --no-print-directory CHECKS_DIR="$work/clock_tree_as_is" check-clock-tree CHECK_LAYOUT="$layout" > "$work/clock_tree_as_is.log" 2>&1
grep -E "skew|insertion delay|RESULT" "$work/clock_tree_as_is.log"

# Clock tree: after routing, one leaf net made heavier in the extracted parasitics, before it, one flop clocked from the port
spef=$(ls "$work"/clock_tree_as_is/*.spef 2>/dev/null | head -1)
if [ -n "$spef" ]; then
  edit heavy_clock_leaf "$spef" "$work/heavy_clock_leaf.spef"
  expect_failure clock_tree_heavy_leaf "check_clock_tree: FAIL core_clk skew" check-clock-tree CHECK_LAYOUT="$layout" CHECK_SPEF="$work/heavy_clock_leaf.spef"
else
  edit clock_shortcut "$layout" "$work/clock_shortcut.def"
  expect_failure clock_tree_shortcut "check_clock_tree: FAIL core_clk skew" check-clock-tree CHECK_LAYOUT="$work/clock_shortcut.def"
fi

# Clock tree: parasitics without the clock nets, and a parasitics file that is missing
expect_failure clock_tree_bare_spef "network have no parasitics" check-clock-tree CHECK_LAYOUT="$layout" CHECK_SPEF=tests/cases/inputs/checks/no_clock_nets.spef
expect_failure clock_tree_no_spef "check_clock_tree: FAIL cannot measure" check-clock-tree CHECK_LAYOUT="$layout" CHECK_SPEF="$work/missing.spef"

# Layers: a signal wire on M8, and a supply pin on M8
edit signal_on_m8 "$layout" "$work/signal_on_m8.def"
expect_failure layers_signal_on_m8 "check_layers: FAIL no signal or clock wire or via above M7" check-layers CHECK_LAYOUT="$work/signal_on_m8.def"
edit supply_pin_m8 "$layout" "$work/supply_pin_m8.def"
expect_failure layers_supply_pin_m8 "check_layers: FAIL supply pins lie on M9 alone" check-layers CHECK_LAYOUT="$work/supply_pin_m8.def"

# Missing layout
expect_failure layout_missing "FAIL cannot measure" check-instances CHECK_LAYOUT="$work/missing.def"

# Scan shift: one flop's scan enable held low, and one flop's scan input tied low
edit scan_enable_cut "$netlist" "$work/scan_enable_cut.v"
expect_failure scan_enable_cut "scan_shift: FAIL" check-scan-shift CHECK_NETLIST="$work/scan_enable_cut.v"
edit chain_cut "$netlist" "$work/chain_cut.v"
expect_failure scan_chain_cut "scan_shift_sim: FAIL chain" check-scan-shift CHECK_NETLIST="$work/chain_cut.v"

# Four-state reset: the AXI4-Lite busy flag left out of the reset
mkdir -p "$work/rtl"
edit waiting_reset rtl/arcus_axil_slave.sv "$work/rtl/arcus_axil_slave.sv"
files=$(ls rtl/*.sv | grep -v -e arcus_pkg.sv -e arcus_axil_slave.sv)
expect_failure reset_x_waiting "reset_x: FAIL" check-reset-x-rtl \
  RESET_X_FILES="rtl/arcus_pkg.sv $work/rtl/arcus_axil_slave.sv $(echo $files) $(echo tb/models/*.sv)"

# Four-state reset: the AXI4-Lite interrupt register left out of its reset, seen while the core is unknown
edit irq_reset rtl/arcus_axil_slave.sv "$work/rtl/arcus_axil_slave.sv"
expect_failure reset_x_irq "of the lite reset alone" check-reset-x-rtl \
  RESET_X_FILES="rtl/arcus_pkg.sv $work/rtl/arcus_axil_slave.sv $(echo $files) $(echo tb/models/*.sv)"

# Drop the large edited copies and keep the logs
find "$work" -type f \( -name "*.def" -o -name "*.spef" -o -name "*.v" \) -delete

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
