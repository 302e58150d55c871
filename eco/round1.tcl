# Arcus-DET ECO round 1

source eco/settings.tcl
source eco/timing.tcl
source eco/round.tcl
set_thread_count $thread_count
set round_name round1
file mkdir $round_dir

# Read the start with its extracted wires
read_eco_start $start_db
extract_routed $round_dir/start.spef
hold_clock_network
begin_round

# Swap Vt on the late paths, then take back the swaps that cost hold
set swapped [swap_late_paths $setup_margin $vt_passes $slvt_ceiling]
set swapped [undo_swaps_on_early_paths $swapped $hold_margin]

# Close the round
end_round $round_dir
write_round $round_dir
report_routed_round $round_dir
puts "round1: done"
