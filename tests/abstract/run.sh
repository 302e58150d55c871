#!/bin/bash
# Slot check on bad inputs

cd "$(dirname "$0")/../.."
# Take release 1.1's routed layouts and abstracts, or with the argument placed the base's placed layout and the
# placed layout of the level that the second argument names (the fast grade's by default), which have no abstract yet
if [ "${1:-}" = placed ]; then
  level=${2:-fast}
  reference_def=build/flow/place/arcus_det.def
  reference_lef=
  good_name=good_${level}_placed
  good_def=build/$level/place/arcus_det.def
  good_lef=
else
  reference_def=build/r11/final/arcus_det.def
  reference_lef=build/r11/views/arcus_det.lef
  good_name=good_eco_revision
  good_def=build/r11/eco/final/arcus_det.def
  good_lef=build/r11/eco/views/arcus_det.lef
fi
# Keep each case's logs apart, since two levels can run this test at once
work=build/abstract_tests/$good_name
passed=0
failed=0

for file in $reference_def $reference_lef $good_def $good_lef; do
  if [ ! -f "$file" ]; then
    echo "run: FAIL no $file"
    exit 1
  fi
done
mkdir -p "$work"
inputs=$(mktemp -d "$work/inputs.XXXXXX")
trap 'rm -rf "$inputs"' EXIT
echo "run: reference $reference_def${reference_lef:+ and $reference_lef}"
echo "run: good case $good_def${good_lef:+ and $good_lef}"

# Run the check against release 1.1's base
check() {
  if [ -n "$reference_lef" ]; then
    python3 scripts/check_abstract.py --reference-def "$reference_def" --reference-lef "$reference_lef" --def "$1" --lef "$2"
  else
    python3 scripts/check_abstract.py --reference-def "$reference_def" --def "$1"
  fi
}

# Make one bad input from a good one
edit() {
  python3 - "$@" <<'EOF' || { echo "run: FAIL could not make $3"; exit 1; }
import re
import sys
from decimal import Decimal
sys.path.insert(0, "tests")
import def_edit

PIN = r"^    - det_tvalid \+[^;]*?"


def lef_pin_rect(text):
    """Move the first rectangle of det_tvalid by one track, 0.144 um east."""
    start = text.index("  PIN det_tvalid\n")
    rect = re.compile(r"RECT  (\S+) (\S+) (\S+) (\S+) ;")
    match = rect.search(text, start)
    x1, y1, x2, y2 = match.groups()
    moved = f"RECT  {Decimal(x1) + Decimal('0.144')} {y1} {Decimal(x2) + Decimal('0.144')} {y2} ;"
    return text[:match.start()] + moved + text[match.end():]


EDITS = {
    "pin_track": lambda text: def_edit.shift_number(text, "PINS", PIN + r"\+ PLACED \( (?P<number>-?\d+) ", 144,
                                                    "no pin det_tvalid")[0],
    "pin_layer": lambda text: def_edit.edit_section(text, "PINS", lambda body: re.sub(
        "(" + PIN + r"\+ LAYER )M5 ", r"\1M7 ", body, count=1, flags=re.M)),
    "macro_move": lambda text: def_edit.shift_number(
        text, "COMPONENTS", r"^    - u_post\.u_decoder\.u_table\.g_256x32\.u_macro \S+ \+ FIXED \( (?P<number>-?\d+) ",
        -2160, "no table macro")[0],
    "strap_removed": lambda text: def_edit.edit_section(text, "SPECIALNETS", lambda body: re.sub(
        r"^      NEW M8 \d+ \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \)\n", "", body, count=1, flags=re.M)),
    "no_pins": lambda text: def_edit.drop_section(text, "PINS"),
    "lef_pin_rect": lef_pin_rect,
    "lef_size": lambda text: re.sub(
        r"^  SIZE (\S+) BY (\S+) ;", lambda match: f"  SIZE {Decimal(match[1]) + Decimal('0.144')} BY {match[2]} ;",
        text, count=1, flags=re.M),
}

def_edit.make_bad_input("Bad inputs for the slot check", EDITS)
EOF
}

# Run the check, expect it to fail with the given line and show the verdict of every section
source tests/expect.sh
expect_failure() {
  expect fail "$@"
  awk '/^check_abstract: (pass|fail) / { sub(":", "", $3); verdicts = verdicts " " $3 " " $2 } END { print "run: sections" verdicts }' "$work/$1.log"
}

# Good case: release 1.1's ECO revision, or the placed fast grade, keeps the slot of its reference
SECONDS=0
expect pass $good_name "check_abstract: PASS" check "$good_def" "$good_lef"
grep "^check_abstract: pass" "$work/$good_name.log"
echo "run: good case took $SECONDS s"

# Pins: det_tvalid one track east, and det_tvalid on M7
edit pin_track "$good_def" "$inputs/pin_track.def"
expect_failure pin_track "check_abstract: fail pins: 260 pins compared (2 special), 308 shapes, 1 differ, first det_tvalid (placement)" \
  check "$inputs/pin_track.def" "$good_lef"
edit pin_layer "$good_def" "$inputs/pin_layer.def"
expect_failure pin_layer "check_abstract: fail pins: 260 pins compared (2 special), 308 shapes, 1 differ, first det_tvalid (layer)" \
  check "$inputs/pin_layer.def" "$good_lef"
rm -f "$inputs"/*.def

# Macros: the decoder table 2.16 um west
edit macro_move "$good_def" "$inputs/macro_move.def"
expect_failure macro_move "check_abstract: fail macros: 11 macros compared" check "$inputs/macro_move.def" "$good_lef"
rm -f "$inputs"/*.def

# Grid: the first M8 strap taken out
edit strap_removed "$good_def" "$inputs/strap_removed.def"
expect_failure strap_removed "check_abstract: fail grid: " check "$inputs/strap_removed.def" "$good_lef"
rm -f "$inputs"/*.def

# Abstract: det_tvalid's rectangle one track east, and a wider SIZE
if [ -z "$reference_lef" ]; then
  echo "run: the abstract's cases not run, the placed layouts have no abstract"
  echo "run: $passed as expected, $failed not"
  [ $failed -eq 0 ]
  exit
fi
edit lef_pin_rect "$good_lef" "$inputs/lef_pin_rect.lef"
expect_failure lef_pin_rect "check_abstract: fail abstract: not byte-identical, first differing statement in MACRO arcus_det PIN det_tvalid PORT 1 LAYER M5" \
  check "$good_def" "$inputs/lef_pin_rect.lef"
edit lef_size "$good_lef" "$inputs/lef_size.lef"
expect_failure lef_size "check_abstract: fail abstract: not byte-identical, first differing statement in MACRO arcus_det: reference line 12 SIZE" \
  check "$good_def" "$inputs/lef_size.lef"

# Missing parts: a layout without its PINS section, and an abstract that is not there
edit no_pins "$good_def" "$inputs/no_pins.def"
expect_failure no_pins "check_abstract: fail pins: $inputs/no_pins.def: no PINS section" check "$inputs/no_pins.def" "$good_lef"
rm -f "$inputs"/*.def
expect_failure missing_lef "check_abstract: fail abstract: cannot read $inputs/missing.lef" check "$good_def" "$inputs/missing.lef"

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
