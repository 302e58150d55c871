#!/bin/bash
# Power scripts on bad inputs

cd "$(dirname "$0")/../.."
work=build/r11/power/bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
source tests/expect.sh

# Count release 1.1's workload into a folder of its own
activity() {
  local want=$1 name=$2 line=$3
  shift 3
  expect "$want" "$name" "$line" make -s --no-print-directory r11-macro-activity R11_POWER_DIR="$work/$name" "$@"
}

# Good run: all 11 instances
activity pass good "macro_activity: RESULT PASS 11 macro instances"
if [ ! -f "$work/good/macro_activity.txt" ]; then
  echo "run: FAIL the good run wrote no table"
  exit 1
fi

# Counter bound to scan_en, which is low in the whole workload
activity fail never_enabled "macro_activity: FAIL no macro was enabled in any cycle" \
  ACTIVITY_DEFINES=+define+ACTIVITY_ENABLE=scan_en

# A twelfth instance listed that the design does not have
instances="$(awk '!/^#/ && $1 != "instance" {print $1 "=" $2}' "$work/good/macro_activity.txt" | tr '\n' ' ')"
activity fail missing_instance "macro_activity: FAIL 1 of 12 macro instances have no count: u_post.u_suppress.g_bank[2].u_store" \
  MACRO_INSTANCES="$instances u_post.u_suppress.g_bank[2].u_store=fakeram7_128x64"

# The workload's first expected detection changed, so the bench fails
mkdir -p "$work/cases"
cp -r build/r11/src/tests/cases/workload "$work/cases/"
sed -i '2y/0123456789ABCDEF/123456789ABCDEF0/' "$work/cases/workload/expected.hex"
activity fail bench_fails "macro_activity: FAIL the workload test failed: BENCH FAIL" ACTIVITY_CASES="$work/cases"

# The low-power counter on release 1.1's wrapper, where macro_clk is an undriven implicit net
activity fail no_macro_clock "macro_activity: FAIL no macro clock pin saw an edge" \
  ACTIVITY_DEFINES=+define+ACTIVITY_MACRO_CLOCK=macro_clk

# The low-power revision's counts, which must show every macro clocked only when enabled
lp_activity() {
  local want=$1 name=$2 line=$3
  shift 3
  expect "$want" "$name" "$line" make -s --no-print-directory lp-macro-activity LP_POWER_DIR="$work/$name" "$@"
}
lp_activity pass lp_good "macro_activity: RESULT PASS 11 macro instances"

# Its test enable stuck at 1, which holds every SRAM gate open and which the bench does not see
mkdir -p "$work/lp_open"
cp -r build/lp/src "$work/lp_open/"
sed -i 's/assign test_enable = scan_en | test_mode;/assign test_enable = 1'"'"'b1;/' "$work/lp_open/src/rtl/arcus_det.sv"
if ! grep -q "assign test_enable = 1'b1;" "$work/lp_open/src/rtl/arcus_det.sv"; then
  echo "run: FAIL could not hold the test enable at 1 in the copy"
  exit 1
fi
python3 scripts/revision_design.py design.json "$work/lp_open/src.json" --root "$work/lp_open/src" > /dev/null
lp_activity fail lp_gates_open "so its clock gate lets idle edges through" \
  ACTIVITY_DESIGN="$work/lp_open/src.json" ACTIVITY_SRC="$work/lp_open/src"

# Power by group, on release 1.1's ECO revision's sign-off power run
signoff_dir=${POWER_SIGNOFF_DIR:-build/signoff_power/arcus_det_eco_r11}
groups() {
  local want=$1 name=$2 line=$3
  shift 3
  expect "$want" "groups_$name" "$line" make -s --no-print-directory power-groups POWER_LEVEL=arcus_det_eco_r11 \
    POWER_DIR="$work/groups_$name" "$@"
}
if [ ! -f "$signoff_dir/report.json" ]; then
  echo "run: FAIL no sign-off power run in $signoff_dir for the groups cases"
  failed=$((failed + 1))
else
  # A folder with the report alone
  mkdir -p "$work/report_only"
  cp "$signoff_dir/report.json" "$work/report_only/"
  groups fail missing_script "power_groups: FAIL missing power step script" POWER_SIGNOFF_DIR="$work/report_only"

  # One macro left out of the configuration's macro powers
  printf '%s\n' "[power]" "macro_mw.fakeram7_256x256 = 4.0" "macro_mw.fakeram_256x128 = 2.5" \
    "macro_mw.fakeram7_256x32 = 1.0" > "$work/no_store_banks.toml"
  groups fail macro_left_out "(fakeram7_128x64) has no macro power in the configuration" \
    POWER_SIGNOFF_DIR="$signoff_dir" POWER_CONFIG="$work/no_store_banks.toml"

  # Sign-off's total raised by 1 mW, its groups left as they are
  mkdir -p "$work/raised_total"
  for folder in power activity layout parasitics; do
    ln -sfn "$(realpath "$signoff_dir/$folder")" "$work/raised_total/$folder"
  done
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1.0; \
    json.dump(report, open(sys.argv[2], "w"))' "$signoff_dir/report.json" "$work/raised_total/report.json"
  groups fail raised_total "power_groups: FAIL groups add up to 77.293 mW, sign-off gives 78.293 mW" \
    POWER_SIGNOFF_DIR="$work/raised_total"
fi

echo "run: $passed as expected, $failed not"
[ $failed -eq 0 ]
