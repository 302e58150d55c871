#!/bin/bash
# Read-back of the hand-off views on bad inputs

cd "$(dirname "$0")/../.."
views=${VIEWS_DIR:-build/views}
database=${VIEWS_DB:-build/flow/final/arcus_det.odb}
report=${VIEWS_SIGNOFF_REPORT:-build/signoff/views_slack/report.json}
work=$views/bad
passed=0
failed=0

for file in "$views/arcus_det.lef" "$views/arcus_det_func.sdc" "$views/check/timing_func_FF.log" \
  "$views/check/models_FF.log" "$database" "$report"; do
  if [ ! -f "$file" ]; then
    echo "run: FAIL no $file, run make views-check first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Run a make target and expect it to fail with the given line
source tests/expect.sh
expect_failure() {
  local name=$1 line=$2
  shift 2
  expect fail "$name" "$line" make -s --no-print-directory VIEWS_DIR="$views" "$@"
}

# Abstract: one pin taken out, and the supply pins under a blockage
python3 - "$views/arcus_det.lef" "$work/no_pin.lef" "$work/m9_blocked.lef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN det_tvalid\n.*?^  END det_tvalid\n", text, re.M | re.S)
open(sys.argv[2], "w").write(text[:pin.start()] + text[pin.end():])
blocked = text.replace("  OBS\n", "  OBS\n    LAYER M9 ;\n     RECT  0 0 273.24 183.6 ;\n", 1)
open(sys.argv[3], "w").write(blocked)
EOF
expect_failure abstract_no_pin "views_check_layout: FAIL SS model pins match the abstract" \
  views-check-layout VIEWS_CHECK_DIR="$work/no_pin" VIEWS_CHECK_LEF="$work/no_pin.lef"
expect_failure abstract_m9_blocked "views_check_layout: FAIL no blockage over the supply pins" \
  views-check-layout VIEWS_CHECK_DIR="$work/m9_blocked" VIEWS_CHECK_LEF="$work/m9_blocked.lef"
expect_failure abstract_missing "views_check_layout: FAIL cannot measure" \
  views-check-layout VIEWS_CHECK_DIR="$work/missing_lef" VIEWS_CHECK_LEF="$work/missing.lef"

# Constraints: the source file, which needs the budget helper
expect_failure constraints_with_helper "views_check_timing: FAIL cannot measure: the constraints loaded the budget helper" \
  "$work/helper/timing_func_FF.log" views-compare VIEWS_CHECK_DIR="$work/helper" VIEWS_CHECK_SDC=constraints/arcus_det_func.sdc

# Parasitics: one loaded net taken out
python3 - "$views/arcus_det_SS.spef" "$work/missing_net.spef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
for block in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
    if re.search(r"^\*I \S+ I\b", block[0], re.M):
        open(sys.argv[2], "w").write(text[:block.start()] + text[block.end():])
        print("run: took out", block[0].splitlines()[0])
        break
EOF
expect_failure parasitics_missing_net "views_check_timing: FAIL loaded nets without parasitics" \
  "$work/spef/timing_func_SS.log" views-compare VIEWS_CHECK_DIR="$work/spef" VIEWS_CHECK_SPEF="$work/missing_net.spef"

# Comparison: sign-off's hold 2 ps better than the read-back, and a read-back that is missing
mkdir -p "$work/shifted"
cp "$views"/check/timing_*.log "$work/shifted/"
python3 - "$report" "$work/shifted/report.json" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["hold_slack_func_FF_ns"] += 0.002
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_failure slack_shifted "views_compare: FAIL func hold at FF differs from sign-off's" \
  views-compare VIEWS_CHECK_DIR="$work/shifted" VIEWS_SIGNOFF_REPORT="$work/shifted/report.json"
mkdir -p "$work/no_log"
cp "$views"/check/timing_*.log "$work/no_log/"
rm "$work/no_log/timing_func_SS.log"
expect_failure slack_no_log "views_compare: FAIL $work/no_log/timing_func_SS.log does not exist" \
  views-compare VIEWS_CHECK_DIR="$work/no_log" VIEWS_SIGNOFF_REPORT="$report"

# Models: the FF model written with the SS corner loaded as well, the SS model given as the FF one, and a
# flat session's log missing
mkdir -p "$work/mixed" "$work/slow_as_fast" "$work/models_check"
cp "$views"/check/models_*.log "$work/models_check/"
cp "$views/arcus_det_SS.lib" "$views/arcus_det_TT.lib" "$work/mixed/"
cp "$views/arcus_det_SS.lib" "$views/arcus_det_TT.lib" "$work/slow_as_fast/"
cp "$views/arcus_det_SS.lib" "$work/slow_as_fast/arcus_det_FF.lib"
if make -s --no-print-directory views-mixed-model VIEWS_DIR="$views" VIEWS_DB="$database" \
    MIXED_MODEL="$work/mixed/arcus_det_FF.lib" > "$work/mixed_model.log" 2>&1; then
  grep "^mixed_model:" "$work/mixed_model.log"
else
  echo "run: the mixed model was not written"
  tail -5 "$work/mixed_model.log"
fi
expect_failure models_mixed_corners "views_check_models: FAIL FF: clk period" \
  views-compare-models VIEWS_MODEL_DIR="$work/mixed" VIEWS_CHECK_DIR="$work/models_check"
expect_failure models_slow_as_fast "views_check_models: FAIL FF: axil_arready rise max: model" \
  views-compare-models VIEWS_MODEL_DIR="$work/slow_as_fast" VIEWS_CHECK_DIR="$work/models_check"
mkdir -p "$work/models_no_log"
cp "$views"/check/models_SS.log "$views"/check/models_FF.log "$work/models_no_log/"
expect_failure models_no_log "views_check_models: FAIL cannot measure: $work/models_no_log/models_TT.log does not exist" \
  views-compare-models VIEWS_CHECK_DIR="$work/models_no_log"

# Sign-off's report: a level held to its whole run, whose folder has no report
expect_failure signoff_no_report "views: FAIL cannot measure: $work/no_report/report.json is missing" \
  "$work/no_report/report.json" VIEWS_DB="$database" VIEWS_SIGNOFF_DIR="$work/no_report" VIEWS_SIGNOFF_START=0
if [ -e "$work/no_report" ]; then
  echo "run: signoff_no_report NOT as expected: $work/no_report was made"
  failed=$((failed + 1))
fi

rm -f "$work"/*.lef "$work"/*.spef "$work"/*/*.lib
echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
