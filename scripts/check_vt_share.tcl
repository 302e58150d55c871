# Threshold voltage shares of the routed design

set check_name check_vt_share
source scripts/check_common.tcl
set slvt_limit 35.0

read_layout
set block [ord::get_db_block]

# Count standard cells by the Vt suffix of their master, taps, fill and decap aside
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict set unknown [$master getName] 1
  }
}
check [expr {[dict size $unknown] == 0}] "every cell has a known Vt ([dict size $unknown] masters without[examples [dict keys $unknown]])"
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  cannot_measure "the layout has no standard cells"
}

# Report every share and hold SLVT to its limit
foreach {vt label} {L LVT R RVT SL SLVT} {
  set share($label) [expr {100.0 * [dict get $counts $vt] / $total}]
  puts [format "%s: %s %d cells, %.1f%%" $check_name $label [dict get $counts $vt] $share($label)]
}
check [expr {$share(SLVT) <= $slvt_limit}] \
  [format "SLVT %.1f%% of %d cells, limit %.0f%% (LVT %.1f%%, RVT %.1f%%)" $share(SLVT) $total $slvt_limit $share(LVT) $share(RVT)]
finish
