#!/bin/bash
# ECO checks on bad inputs

cd "$(dirname "$0")/../.."
flow=build/flow
work=build/h_checks/eco
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
macros="fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64"

# Make one bad input from a good one
edit() {
  python3 tests/eco/bad_inputs.py "$@" || { echo "run: FAIL could not make $3"; exit 1; }
}

# Run a command and expect it to fail or pass with the given line
source tests/expect.sh
expect_failure() {
  expect fail "$@"
}
expect_pass() {
  expect pass "$@"
}

disturbance() {
  python3 scripts/check_disturbance.py "$@"
}

frozen() {
  python3 scripts/check_eco_frozen.py "$@" --macros $macros
}

equivalence() {
  make -s --no-print-directory eco-equiv ECO_GOLDEN="$1" ECO_CANDIDATE="$2" ECO_EQUIV_DIR="$work/$3"
}

# Small layout: one added buffer is over 3% of its eight instances, Vt swaps in place are not counted
small=tests/cases/inputs/eco/small.def
edit add_buffers $small "$work/small_added.def"
expect_failure disturbance_small_added "check_disturbance: FAIL disturbance 1 of 8" disturbance $small "$work/small_added.def"
edit faster_vt $small "$work/small_faster_vt.def"
expect_pass disturbance_small_faster_vt "check_disturbance: resized in place 3" disturbance $small "$work/small_faster_vt.def"
expect_failure disturbance_missing "check_disturbance: FAIL cannot measure" disturbance $small "$work/missing.def"

# Small layout: root buffer moved, trunk wire moved, SRAM moved, one M5 strap dropped
edit move_root $small "$work/small_root.def"
expect_failure frozen_small_root "check_eco_frozen: FAIL clock trunk buffers" frozen $small "$work/small_root.def"
edit reroute_trunk $small "$work/small_trunk.def"
expect_failure frozen_small_trunk "check_eco_frozen: FAIL clock trunk nets" frozen $small "$work/small_trunk.def"
edit move_macro $small "$work/small_macro.def"
expect_failure frozen_small_macro "check_eco_frozen: FAIL 1 macros" frozen $small "$work/small_macro.def"
edit drop_strap $small "$work/small_strap.def"
expect_failure frozen_small_strap "check_eco_frozen: FAIL grid below M8" frozen $small "$work/small_strap.def"

# Small layout, functional ECO: a new flop on a leaf net is allowed, one above the leaves and a dropped sink are not
edit sink_on_leaf $small "$work/small_sink_leaf.def"
expect_pass frozen_small_sink_leaf "check_eco_frozen: 1 new sinks on 1 leaf nets" frozen $small "$work/small_sink_leaf.def" --new-sinks
edit sink_above_leaves $small "$work/small_sink_above.def"
expect_failure frozen_small_sink_above "check_eco_frozen: FAIL clock nets take only CLK pins of new instances, on leaf nets (1 others" \
  frozen $small "$work/small_sink_above.def" --new-sinks
edit drop_sink $small "$work/small_sink_dropped.def"
expect_failure frozen_small_sink_dropped "check_eco_frozen: FAIL clock nets keep every pin of the base (1 lost" \
  frozen $small "$work/small_sink_dropped.def" --new-sinks

# Small netlist: a NAND turned into an AND is not equivalent, Vt swaps are
golden=tests/cases/inputs/eco/small.v
edit swap_gate $golden "$work/small_swapped.v"
expect_failure equivalence_small_gate "equivalence: exit 1" equivalence $golden "$work/small_swapped.v" small_gate
edit faster_vt_netlist $golden "$work/small_faster_vt.v"
expect_pass equivalence_small_faster_vt "equivalence: exit 0" equivalence $golden "$work/small_faster_vt.v" small_faster_vt

# The flow's furthest layout and netlist; with none built, the cases count as failed
layout=
for stage in final route cts place; do
  if [ -f "$flow/$stage/arcus_det.def" ]; then
    layout=$flow/$stage/arcus_det.def
    break
  fi
done
if [ -n "$layout" ]; then
  echo "run: layout $layout"
  edit add_buffers "$layout" "$work/layout_added.def" --count 2000
  expect_failure disturbance_layout_added "check_disturbance: FAIL disturbance" disturbance "$layout" "$work/layout_added.def"
  edit swap_gate "${layout%.def}.v" "$work/layout_swapped.v"
  expect_failure equivalence_layout_gate "equivalence: exit 1" equivalence "${layout%.def}.v" "$work/layout_swapped.v" layout_gate
  if grep -q "clk_root_buffer" "$layout"; then
    edit move_root "$layout" "$work/layout_root.def"
    expect_failure frozen_layout_root "check_eco_frozen: FAIL clock trunk buffers" frozen "$layout" "$work/layout_root.def"
  else
    expect_failure frozen_layout_no_tree "check_eco_frozen: FAIL cannot measure: the base has no clock trunk" frozen "$layout" "$layout"
  fi
else
  echo "run: FAIL no layout in $flow, run make place first"
  failed=$((failed + 1))
fi

# Drop the large edited copies and keep the logs
find "$work" -type f \( -name "*.def" -o -name "*.v" \) -size +1M -delete

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
