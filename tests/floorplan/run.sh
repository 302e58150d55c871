#!/bin/bash
# Floorplan checks on bad inputs

cd "$(dirname "$0")/../.."
work=$(mktemp -d)
passed=0
failed=0

# Take the levels to test from the arguments, both by default
levels=${*:-base compact}
for level in $levels; do
  if [ "$level" != base ] && [ "$level" != compact ]; then
    echo "run: FAIL unknown level $level, give base, compact or both"
    rm -rf "$work"
    exit 1
  fi
done
echo "run: levels $levels"
wants() {
  [[ " $levels " == *" $1 "* ]]
}

# Run the check and expect it to fail with the given line, with a level's settings where given
expect_failure() {
  local name=$1 def=$2 line=$3 settings=${4:-}
  echo "check_floorplan: running on $name"
  CHECK_DEF=$def FLOW_SETTINGS=$settings openroad -exit -no_init scripts/check_floorplan.tcl > "$work/log" 2>&1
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

if wants base; then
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
fi

# Compact derivative: its placed layout with one rule of the store pair or the table broken in each case
compact=build/compact/place/arcus_det.def
compact_settings=flow/compact.tcl
east_bank='u_post.u_suppress.g_bank\[1\].u_store.g_128x64.u_macro'
west_bank='u_post.u_suppress.g_bank\[0\].u_store.g_128x64.u_macro'
table='u_post.u_decoder.u_table.g_256x32.u_macro'

# Move one macro of the compact layout by x and y database units
move_macro() {
  local name=$1 x=$2 y=$3 out=$4
  MACRO=$name awk -v x="$x" -v y="$y" '
    index($0, "- " ENVIRON["MACRO"] " ") && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
      split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
      $0 = substr($0, 1, RSTART - 1) "( " (at[1] + x) " " (at[2] + y) " )" substr($0, RSTART + RLENGTH)
    }
    { print }' $compact > "$out"
}

# Turn one macro of the compact layout from N to another orientation
turn_macro() {
  local name=$1 orient=$2 out=$3
  MACRO=$name awk -v orient="$orient" '
    index($0, "- " ENVIRON["MACRO"] " ") { sub(/\) N ;$/, ") " orient " ;") }
    { print }' $compact > "$out"
}

if wants compact && [ ! -f $compact ]; then
  echo "compact placed layout: FAIL $compact is missing, run make compact-place first"
  failed=$((failed + 1))
elif wants compact; then
  turn_macro "$east_bank" S "$work/compact_turned.def"
  expect_failure "compact layout, east store bank turned to R180" "$work/compact_turned.def" \
    "FAIL store banks face each other" $compact_settings

  move_macro "$east_bank" -2160 0 "$work/compact_off_edge.def"
  expect_failure "compact layout, east store bank 2.16 um off the east edge" "$work/compact_off_edge.def" \
    "FAIL east store bank is flush with the core's east edge" $compact_settings

  move_macro "$west_bank" -2160 0 "$work/compact_wide.def"
  expect_failure "compact layout, store channel 2.16 um wider" "$work/compact_wide.def" \
    "FAIL store channel of" $compact_settings

  move_macro "$west_bank" 0 2160 "$work/compact_raised.def"
  expect_failure "compact layout, west store bank 2.16 um off the bottom edge" "$work/compact_raised.def" \
    "FAIL store banks stand side by side on the core's bottom edge" $compact_settings

  # Drop the store channel's blockage, the one soft blockage that starts on the core's bottom edge
  count=$(grep -m1 -E '^BLOCKAGES [0-9]+ ;' $compact | cut -d' ' -f2)
  bottom=$(grep -E '^ROW ' $compact | cut -d' ' -f5 | sort -n | head -1)
  sed -E "s/^BLOCKAGES $count ;/BLOCKAGES $((count - 1)) ;/; /PLACEMENT \+ SOFT RECT \( [0-9]+ $bottom \)/d" $compact > "$work/compact_open.def"
  expect_failure "compact layout, store channel without its blockage" "$work/compact_open.def" \
    "FAIL soft blockage over the channel" $compact_settings

  turn_macro "$table" FN "$work/compact_table_turned.def"
  expect_failure "compact layout, table turned to MY" "$work/compact_table_turned.def" \
    "FAIL $table stands on the east edge, pins to the west" $compact_settings

  move_macro "$table" 0 -4320 "$work/compact_table_low.def"
  expect_failure "compact layout, table 4.32 um lower, beside the east store bank" "$work/compact_table_low.def" \
    "FAIL $table stands above the store banks" $compact_settings

  # Move the first detection pin under the store pair, 220 um from the west edge
  sed -E '/^    - det_tdata\[0\] /,/PLACED/ s/\+ PLACED \( [0-9]+ /+ PLACED ( 220000 /' $compact > "$work/compact_pin_east.def"
  expect_failure "compact layout, det_tdata[0] under the store pair" "$work/compact_pin_east.def" \
    "FAIL det_tdata[0] at x 220.01 um lies west of the store pair's halo" $compact_settings

  expect_failure "compact layout, placed band of 70% to 75%" $compact \
    "FAIL utilization" tests/cases/inputs/floorplan/compact_high_band.tcl
fi

rm -rf "$work"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
