# Arcus-DET ECO round 2

source eco/settings.tcl
source eco/timing.tcl
source eco/round.tcl
set_thread_count $thread_count
set round_name round2
file mkdir $round_dir

# Read the start with its extracted wires
read_eco_start $start_db
extract_routed $round_dir/start.spef
hold_clock_network
begin_round
puts [format "round2: start, setup %.1f ps, hold %.1f ps" [worst_slack max slow] [worst_slack min fast]]

# Keep the logic and the clock tree: no pin swaps, cloned gates or removed buffers, and no Vt swaps, which round 1 made
set setup_repair_options [list -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap]
set hold_repair_options [list -hold_margin $hold_margin -skip_last_gasp]
run_hook eco/repair
begin_edits

# Size and buffer the paths still short of the margin, then pad hold
if {[worst_slack max slow] < $setup_margin} {
  repair_timing -setup {*}$setup_repair_options
}
if {[worst_slack min fast] < $hold_margin || [worst_slack min slow] < $hold_margin} {
  repair_timing -hold {*}$hold_repair_options
}

# Close the round
end_round $round_dir
write_round $round_dir
report_routed_round $round_dir
puts "round2: done"
