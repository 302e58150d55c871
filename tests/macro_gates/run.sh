#!/bin/bash
# Macro clock gate check on bad inputs

cd "$(dirname "$0")/../.."
work=build/h_checks/macro_gates
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Edit the small gated layout, or the layout that CHECK_LAYOUT names (a low-power revision's DEF)
layout=${CHECK_LAYOUT:-tests/macro_gates/small.def}
echo "run: layout $layout"
if [ ! -f "$layout" ]; then
  echo "run: FAIL no layout $layout to edit"
  exit 1
fi

# Make one bad input from a good one
edit() {
  python3 tests/macro_gates/bad_inputs.py "$@" || { echo "run: FAIL could not make $3"; exit 1; }
}

# Run the check on one layout and expect it to pass or fail with the given line
source tests/expect.sh
gates() {
  CHECK_LAYOUT=$1 openroad -exit -no_init -threads 4 scripts/check_macro_clock_gates.tcl
}

# The layout as it is
expect pass as_is "check_macro_clock_gates: PASS, 11 of 11 macros behind their own gates" gates "$layout"

# One macro moved onto its gate's clock input, so left on the ungated clock
edit macro_on_gate_input "$layout" "$work/macro_on_gate_input.def"
expect fail macro_on_gate_input ", no clock gate" gates "$work/macro_on_gate_input.def"
grep -h "^check_macro_clock_gates: FAIL," "$work/macro_on_gate_input.log"

# One gate's enable tied high
edit enable_tied "$layout" "$work/enable_tied.def"
expect fail enable_tied "ENA driven by a constant, not by logic" gates "$work/enable_tied.def"
grep -h "^check_macro_clock_gates: FAIL," "$work/enable_tied.log"

# Missing layout
expect fail layout_missing "check_macro_clock_gates: FAIL cannot measure" gates "$work/missing.def"

# Drop the edited copies and keep the logs
find "$work" -type f -name "*.def" -delete

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
