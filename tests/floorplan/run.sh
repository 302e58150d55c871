#!/bin/bash
# Floorplan checks on bad inputs

cd "$(dirname "$0")/../.."
work=$(mktemp -d)
passed=0
failed=0

# Run the check and expect it to fail with the given line
expect_failure() {
  local name=$1 def=$2 line=$3
  echo "check_floorplan: running on $name"
  CHECK_DEF=$def openroad -exit -no_init scripts/check_floorplan.tcl > "$work/log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF "$line" "$work/log"; then
    echo "$name: rejected as expected"
    grep "FAIL" "$work/log"
    passed=$((passed + 1))
  else
    echo "$name: not rejected (exit $status)"
    grep "check_floorplan:" "$work/log" | tail -20
    failed=$((failed + 1))
  fi
}

# Tiny layout of the macros alone
expect_failure "tiny macro layout" tests/cases/inputs/floorplan/bad_orientation.def "FAIL w1 is R180, R0 or MY"

# The placed layout with one weight bank turned over, where one is there
placed=build/flow/place/arcus_det.def
if [ ! -f $placed ]; then
  echo "placed layout: FAIL $placed is missing, run make place first"
  failed=$((failed + 1))
fi
if [ -f $placed ]; then
  sed -E '/g_bank\\\[1\\\]\.u_sram\.g_256x256\.u_macro fakeram7_256x256/ s/\) N ;$/) S ;/' $placed > "$work/turned.def"
  expect_failure "placed layout, weight bank 1 turned" "$work/turned.def" "is R180, R0 or MY"
fi

# The placed layout with one M7 supply strap made wider than M7.W.2 allows
if [ -f $placed ]; then
  sed -E '0,/\+ ROUTED M7 160 \+ SHAPE STRIPE/ s/\+ ROUTED M7 160 \+ SHAPE STRIPE/+ ROUTED M7 800 + SHAPE STRIPE/' $placed > "$work/wide.def"
  expect_failure "placed layout, one M7 strap 0.8 um wide" "$work/wide.def" "over the 0.64 um of M7.W.2"
fi

# The frozen outline with a utilization band that the netlist misses must stop the floorplan
netlist=build/flow/synth/arcus_det.v
if [ ! -f $netlist ]; then
  echo "utilization band: FAIL $netlist is missing, run make synth first"
  failed=$((failed + 1))
fi
if [ -f $netlist ]; then
  echo "floorplan: running with a band of 30% to 40%"
  # Run a copy of the flow whose settings hold the narrow band, so that the project's own settings stay as they are
  mkdir -p "$work/root/build/flow/synth"
  cp -r flow constraints "$work/root/"
  sed -i 's/^set utilization_band .*/set utilization_band {0.30 0.40}/' "$work/root/flow/settings.tcl"
  ln -s "$PWD/$netlist" "$work/root/build/flow/synth/arcus_det.v"
  (cd "$work/root" && openroad -exit -no_init flow/floorplan.tcl) > "$work/log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "outside the band of 30% to 40%" "$work/log" && [ ! -f "$work/root/build/flow/floorplan/arcus_det.odb" ]; then
    echo "utilization band: rejected as expected"
    grep "floorplan:" "$work/log" | tail -2
    passed=$((passed + 1))
  else
    echo "utilization band: not rejected (exit $status)"
    tail -5 "$work/log"
    failed=$((failed + 1))
  fi
fi

rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
