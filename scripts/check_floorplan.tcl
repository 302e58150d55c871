# Floorplan and scan check of a placed layout

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set aspect_tolerance 0.01
set chain_count [expr {$core_chains + $lite_chains}]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: pass $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.5) <= 1.5 * $aspect_tolerance}] [format "core %.2f x %.2f um is 3:2 (%.3f)" $core_width $core_height $aspect]

# Utilization: cells and taps, no fill or decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $placed_utilization_band low high
check [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% lies in %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Macros: eight on the north edge in facing pairs, three on the east edge
set north {}
set east {}
set stores {}
set tables {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  check [expr {$orient in {R0 MY}}] "$name is $orient, R0 or MY"
  if {$master eq "fakeram7_256x32"} {
    lappend tables $inst
  }
  if {$master in {fakeram7_256x256 fakeram_256x128}} {
    check [expr {[$box yMax] == [$core yMax]}] "$name is flush with the core's top edge"
    lappend north [list [$box xMin] [$box xMax] $orient $master $name [$box yMin]]
  } elseif {$store_channel > 0 && $master eq "fakeram7_128x64"} {
    lappend stores [list [$box xMin] $inst]
    lappend east $name
  } else {
    check [expr {[$core xMax] - [$box xMax] < $dbu && $orient eq "R0"}] "$name stands on the east edge, pins to the west"
    lappend east $name
  }
}
check [expr {[llength $north] == 8 && [llength $east] == 3}] "8 north and 3 east macros ([llength $north], [llength $east])"
set north [lsort -integer -index 0 $north]
set expected_masters {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256}
check [expr {[lmap item $north {lindex $item 3}] eq $expected_masters}] "row buffers lie west of the weights"
set channel_boxes {}
foreach {left right} $north {
  lassign $left left_lx left_ux left_orient master left_name left_ly
  lassign $right right_lx right_ux right_orient
  set channel [um [expr {$right_lx - $left_ux}]]
  set planned [expr {$master eq "fakeram7_256x256" ? $weight_channel : $row_buffer_channel}]
  check [expr {$left_orient eq "MY" && $right_orient eq "R0"}] "[lindex $left 4] and [lindex $right 4] face each other"
  check [expr {abs($channel - $planned) < 1.0}] [format "channel of %.2f um, planned %.1f um" $channel $planned]
  lappend channel_boxes [list $left_ux $left_ly $right_lx [$core yMax]]
}

# Store banks: a facing pair at the southeast corner under the table, where the settings give them a channel
if {$store_channel > 0} {
  set stores [lmap item [lsort -integer -index 0 $stores] {lindex $item 1}]
  if {[llength $stores] != 2 || [llength $tables] != 1} {
    check 0 "2 store banks and 1 table ([llength $stores], [llength $tables])"
  } else {
    lassign $stores west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set table [lindex $tables 0]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "store banks face each other, west one MY and east one R0 ([$west getOrient], [$east getOrient])"
    set east_offset [expr {[$core xMax] - [$east_box xMax]}]
    check [expr {$east_offset < $dbu}] [format "east store bank is flush with the core's east edge, %.3f um short of it" [um $east_offset]]
    set west_rise [expr {[$west_box yMin] - [$core yMin]}]
    set east_rise [expr {[$east_box yMin] - [$core yMin]}]
    check [expr {abs($west_rise) < $dbu && abs($east_rise) < $dbu}] \
      [format "store banks stand side by side on the core's bottom edge, %.3f and %.3f um above it" [um $west_rise] [um $east_rise]]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check [expr {abs($channel - $store_channel) < 1.0}] [format "store channel of %.2f um, planned %.1f um" $channel $store_channel]
    set store_top [expr {max([$west_box yMax], [$east_box yMax])}]
    check [expr {[[$table getBBox] yMin] >= $store_top}] \
      [format "%s stands above the store banks, %.3f um over them" [$table getName] [um [expr {[[$table getBBox] yMin] - $store_top}]]]
    lappend channel_boxes [list [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] [$east_box xMin] $store_top]
  }
}

# Keep-outs: no row within the halo of a macro, and a soft blockage in each channel
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set crossing 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr crossing
    }
  }
  check [expr {$crossing == 0}] "no row within $macro_halo um of [$inst getName] ($crossing)"
}
foreach channel $channel_boxes {
  lassign $channel lx ly ux uy
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $lx && [$box xMax] >= $ux && [$box yMin] <= $ly && [$box yMax] >= $uy} {
      set covered 1
    }
  }
  check $covered [format "soft blockage over the channel at x %.1f um" [um $lx]]
}

# Pins: data and AXI4-Lite on the west edge, clocks and resets at its south end, the rest on the south edge
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side [port_side $bterm]
  if {$name in $corner_ports} {
    set height [um [expr {[[$bterm getBBox] yMax] - [$core yMin]}]]
    check [expr {$side eq "west" && $height <= $corner_span}] [format "%s on the %s edge, %.1f um above the core's bottom" $name $side $height]
  } elseif {[regexp {^(pix_|axil_)} $name]} {
    check [expr {$side eq "west"}] "$name on the $side edge, planned west"
  } else {
    check [expr {$side eq "south"}] "$name on the $side edge, planned south"
    if {$store_channel > 0 && [llength $stores] == 2} {
      set limit [expr {[[[lindex $stores 0] getBBox] xMin] - round($macro_halo * $dbu)}]
      set pin_ux [[$bterm getBBox] xMax]
      check [expr {$pin_ux <= $limit}] [format "%s at x %.2f um lies west of the store pair's halo at %.2f um" $name [um $pin_ux] [um $limit]]
    }
  }
}

# Supplies: pins on M9, M8 and M9 for supplies only, and supply straps on M7 only over the macros, narrower than M7.W.2 allows
set macro_areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    lappend macro_areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set m7_straps 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {!$supply && $layer in {M8 M9}} {
        check 0 "signal net [$net getName] has a wire on $layer"
      }
      if {$supply && $layer eq "M7"} {
        incr m7_straps
        set inside 0
        foreach area $macro_areas {
          lassign $area lx ly ux uy
          if {[$shape xMin] >= $lx && [$shape xMax] <= $ux && [$shape yMin] >= $ly && [$shape yMax] <= $uy} {
            set inside 1
          }
        }
        if {!$inside} {
          check 0 [format "supply net %s has an M7 strap outside the macros at x %.3f um" [$net getName] [um [$shape xMin]]]
        }
        if {[um [expr {[$shape xMax] - [$shape xMin]}]] > 0.64} {
          check 0 [format "supply net %s has an M7 strap %.3f um wide, over the 0.64 um of M7.W.2" [$net getName] [um [expr {[$shape xMax] - [$shape xMin]}]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$supply} {
          check [expr {$layer eq "M9"}] "supply pin [$bterm getName] on $layer"
        } elseif {$layer in {M8 M9}} {
          check 0 "signal pin [$bterm getName] on $layer"
        }
      }
    }
  }
}
check [expr {$m7_straps > 0}] "$m7_straps supply straps on M7, all over the macros"
lassign [split $signal_layers -] lowest highest
check [expr {$highest eq "M7" && $lowest in {M1 M2 M3}}] "signals route on $signal_layers, M8 and M9 carry supplies only"

# Scan chains: follow each from its scan input through SI and QN to its scan output
proc clock_source {net} {
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          if {[set input [[$iterm getInst] findITerm $pin]] ne "NULL"} {
            set upstream [$input getNet]
            break
          }
        }
      }
    }
    set net $upstream
  }
  return ""
}
# List the scan inputs and ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set step 0} {$step < 8 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          lappend flops $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list $flops $ports]
}
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains "scan_in\[$index\]" "scan_out\[$index\]"
}
lappend chains scan_lite_in scan_lite_out
set chained {}
set found 0
set instance_count [llength [$block getInsts]]
foreach {input output} $chains {
  set bterm [$block findBTerm $input]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain from $input exists"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set synchronizers 0
  set branches 0
  set ends 0
  while {$length <= $instance_count} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] != 1} {
      set branches [llength $flops]
      set ends [expr {$ports eq [list $output]}]
      break
    }
    set flop [lindex $flops 0]
    dict set chained [$flop getName] 1
    dict set clocks [clock_source [[$flop findITerm CLK] getNet]] 1
    if {[string match DFFASRHQN* [[$flop getMaster] getName]] || [string match *sync_n* [$flop getName]]} {
      incr synchronizers
    }
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  if {$ends && $length > 0 && $branches == 0} {
    incr found
  }
  check [expr {$ends && $length > 0 && $branches == 0}] "chain $input to $output, $length flops"
  check [expr {[dict size $clocks] == 1}] "chain $input has one clock ([dict keys $clocks])"
  check [expr {$synchronizers == 0}] "chain $input holds no synchronizer stage"
}
check [expr {$found == $chain_count}] "$found of $chain_count chains are complete"
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
check [expr {$loose == 0}] "every scan flop is on a chain ($loose left over)"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
