#!/bin/bash
# The build comparison on two small builds: equal but for the writers' dates, then on bad inputs

cd "$(dirname "$0")/../.."
work=build/h_checks/compare
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
source tests/expect.sh

# Two builds that differ only in the dates that the GDS and SPEF writers take from the clock
fresh() {
  rm -rf "$work/a" "$work/b"
  python3 tests/compare/make_builds.py "$work" || { echo "run: FAIL could not write the small builds"; exit 1; }
}
compare() {
  python3 scripts/compare_builds.py "$work/a" "$work/b" level/final/arcus_det.def level/views
}
fresh
expect pass equal_but_dates "compare_builds: RESULT PASS" compare

# A log beside the views is named as not compared, and the rest still passes
echo one > "$work/a/level/views/views.log"
echo two > "$work/b/level/views/views.log"
expect pass log_beside_views "compare_builds: note level/views: 1 other files not compared (views.log)" compare

# One byte of the DEF changed
fresh
sed -i 's/1000 500/1000 501/' "$work/b/level/final/arcus_det.def"
expect fail def_changed "compare_builds: FAIL level/final/arcus_det.def differs" compare

# One coordinate of the GDS changed
fresh
python3 - "$work/b/level/views/arcus_det.gds" <<'PY'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
data[-20] ^= 1
open(path, "wb").write(data)
PY
expect fail gds_changed "compare_builds: FAIL level/views/arcus_det.gds differs" compare

# A GDS cut short
fresh
truncate -s -3 "$work/b/level/views/arcus_det.gds"
expect fail gds_cut "compare_builds: FAIL level/views/arcus_det.gds: cannot read" compare

# A capacitance in the SPEF changed
fresh
sed -i 's/^1 u1:A 0.5/1 u1:A 0.6/' "$work/b/level/views/arcus_det_SS.spef"
expect fail spef_changed "compare_builds: FAIL level/views/arcus_det_SS.spef differs" compare

# A file missing from the new build
fresh
rm "$work/b/level/views/arcus_det_SS.spef"
expect fail file_missing "compare_builds: FAIL level/views/arcus_det_SS.spef: missing from the new build" compare

# A folder with logs alone
mkdir -p "$work/a/level/logs" "$work/b/level/logs"
echo one > "$work/a/level/logs/route.log"
echo two > "$work/b/level/logs/route.log"
expect fail logs_only "compare_builds: FAIL level/logs: no result files in either build" \
  python3 scripts/compare_builds.py "$work/a" "$work/b" level/logs

# Nothing to compare
expect fail nothing "compare_builds: FAIL nothing: missing from the reference and new build" \
  python3 scripts/compare_builds.py "$work/a" "$work/b" nothing

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
