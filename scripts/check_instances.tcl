# Instance count of the routed design

set check_name check_instances
source scripts/check_common.tcl
set planned_count 50000
set count_tolerance 0.20

read_layout
set block [ord::get_db_block]

# Count cells and macros, leaving taps, fill and decap out
set counts [dict create cell 0 macro 0 tap 0 filler 0]
foreach inst [$block getInsts] {
  dict incr counts [cell_kind [$inst getMaster]]
}
puts [format "%s: %d cells, %d macros, %d taps, %d fill and decap" $check_name \
  [dict get $counts cell] [dict get $counts macro] [dict get $counts tap] [dict get $counts filler]]
set total [expr {[dict get $counts cell] + [dict get $counts macro]}]
if {$total == 0} {
  cannot_measure "the layout has no cells"
}

# Hold the count to the planned size
set low [expr {round($planned_count * (1 - $count_tolerance))}]
set high [expr {round($planned_count * (1 + $count_tolerance))}]
set share [expr {100.0 * ($total - $planned_count) / $planned_count}]
check [expr {$total >= $low && $total <= $high}] \
  [format "%d instances (%d cells, %d macros), %+.1f%% from %d, band %d to %d" \
    $total [dict get $counts cell] [dict get $counts macro] $share $planned_count $low $high]
finish
