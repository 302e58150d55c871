# Arcus-DET ECO round 0

source eco/settings.tcl
source eco/timing.tcl
set_thread_count $thread_count
set round_dir $eco_dir/round0
file mkdir $round_dir

# Read the unchanged base at the ECO period
read_eco_start $base_db
extract_routed $round_dir/arcus_det.spef
define_path_groups

# Report slack by path group, the worst paths and the limits
report_round round0
report_checks -path_delay max -scene slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $round_dir/setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 30 -endpoint_path_count 1 -digits 1 > $round_dir/hold_paths.rpt
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $round_dir/setup_ends.rpt
report_checks -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $round_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/limits.rpt

# Report the shift paths' hold with the test controls free
unset_case_analysis [get_ports $test_controls]
puts [format "round0: test controls free, hold at the fast corner %.1f ps" [worst_slack min fast]]
puts "round0: done"
