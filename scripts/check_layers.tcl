# Metal layers of the routed design

set check_name check_layers
source scripts/check_common.tcl
set top_signal_layer M7
set supply_only_layers {M8 M9}
set supply_pin_layer M9

read_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Give the routing level of a layer, or of the top layer of a via
proc level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# Walk the routed wires of every signal and clock net for shapes above the top layer
set decoder [odb::dbWireDecoder]
set routed_nets 0
set shape_count 0
set high_nets [dict create]
set path_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  set layer NULL
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_opcodes} {
      set layer [$decoder getLayer]
      set top [level $layer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set top [level [[$decoder getTechVia] getTopLayer]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set top [level [[$decoder getVia] getTopLayer]]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]} {
      set top [level $layer]
    } else {
      continue
    }
    incr shape_count
    if {$top > $top_level} {
      dict set high_nets [$net getName] $top
    }
  }
}
odb::delete_dbWireDecoder $decoder
puts "$check_name: $routed_nets signal and clock nets routed, $shape_count wire and via items read"

# Special wires: signals stay off the supply layers, supplies keep their straps there
set straps [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        if {[$shape getBlockVia] ne "NULL"} {
          set top [level [[$shape getBlockVia] getTopLayer]]
        } else {
          set top [level [[$shape getTechVia] getTopLayer]]
        }
        if {!$supply && $top > $top_level} {
          dict set high_nets [$net getName] $top
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        dict incr straps "[$net getName] $layer"
      } elseif {[level [$shape getTechLayer]] > $top_level} {
        dict set high_nets [$net getName] [level [$shape getTechLayer]]
      }
    }
  }
}
check [expr {$routed_nets > 0}] "the layout holds routed signal wires ($routed_nets nets)"
check [expr {[dict size $high_nets] == 0}] \
  "no signal or clock wire or via above $top_signal_layer ([dict size $high_nets] nets[examples [dict keys $high_nets]])"

# Supply straps on M8 and M9 for both nets
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name exists"
    continue
  }
  foreach layer $supply_only_layers {
    set count [expr {[dict exists $straps "$net_name $layer"] ? [dict get $straps "$net_name $layer"] : 0}]
    check [expr {$count > 0}] "$net_name has $count strap shapes on $layer"
  }
}

# Pins: supply pins on M9 only, signal pins below the supply layers
set supply_pins [dict create]
set high_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply} {
        dict incr supply_pins [$layer getName]
      } elseif {[level $layer] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set pin_layers [dict keys $supply_pins]
check [expr {$pin_layers eq [list $supply_pin_layer]}] "supply pins lie on $supply_pin_layer alone ($supply_pins)"
check [expr {[llength $high_pins] == 0}] "no signal pin above $top_signal_layer ([llength $high_pins] pins[examples $high_pins])"
finish
