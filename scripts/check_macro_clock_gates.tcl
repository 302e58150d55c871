# SRAM macros behind clock gates of their own

set check_name check_macro_clock_gates
source scripts/check_common.tcl
set expected_macros 11
set clock_port clk
set_thread_count $thread_count

# Read the timing models, which tell buffers and inverters apart, then the layout
foreach lib $slow_libs {
  if {[catch {read_liberty $lib} message]} {
    cannot_measure "$lib could not be read: $message"
  }
}
read_layout
set block [ord::get_db_block]

# Print names without the DEF's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Signal inputs of an instance, supply pins left out
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Sort a master as macro, clock gate, buffer, inverter, constant or logic, once for each master
# A cell without signal inputs (a tie cell) can only drive a constant.
proc cell_role {master} {
  set name [$master getName]
  if {[info exists ::cell_roles($name)]} {
    return $::cell_roles($name)
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
  if {[$master isBlock]} {
    set role macro
  } elseif {[string match ICG* $name]} {
    set role gate
  } elseif {$inputs == 0} {
    set role constant
  } else {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
      cannot_measure "$name has no timing model to tell whether it is a buffer"
    }
    if {[get_property $lib_cell is_buffer]} {
      set role buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set role inverter
    } else {
      set role logic
    }
  }
  set ::cell_roles($name) $role
  return $role
}

# Walk back from a net through buffers and inverters, and through clock gates from GCLK to CLK where asked, to
# the first other driver. The result is a dict: kind (port, pin, supply, undriven, drivers, open or loop), the
# object it ends on, the nets passed, the buffers and inverters passed and the inversions.
proc trace_back {net through_gates} {
  set trace [dict create kind "" object "" nets {} cells 0 inversions 0]
  while 1 {
    if {[$net getName] in [dict get $trace nets]} {
      return [dict replace $trace kind loop object $net]
    }
    dict lappend trace nets [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      return [dict replace $trace kind supply object $net]
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    if {[llength $drivers] == 0} {
      return [dict replace $trace kind undriven object $net]
    }
    if {[llength $drivers] > 1} {
      return [dict replace $trace kind drivers object $net]
    }
    lassign [lindex $drivers 0] kind object
    if {$kind eq "port"} {
      return [dict replace $trace kind port object $object]
    }
    set inst [$object getInst]
    set role [cell_role [$inst getMaster]]
    if {$role in {buffer inverter}} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        cannot_measure "[$inst getName] ([[$inst getMaster] getName]) is a $role with [llength $inputs] inputs"
      }
      set input [lindex $inputs 0]
      dict incr trace cells
      if {$role eq "inverter"} {
        dict incr trace inversions
      }
    } elseif {$role eq "gate" && $through_gates && [[$object getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } else {
      return [dict replace $trace kind pin object $object]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [dict replace $trace kind open object $inst]
    }
    set net [$input getNet]
  }
}

# Name the end of a walk back for a result line
proc describe {trace} {
  set object [dict get $trace object]
  switch [dict get $trace kind] {
    port {return "port [$object getName]"}
    pin {return "[pin_name $object] ([[[$object getInst] getMaster] getName])"}
    supply {return "supply net [plain [$object getName]]"}
    undriven {return "undriven net [plain [$object getName]]"}
    drivers {return "net [plain [$object getName]] with several drivers"}
    open {return "unconnected input of [plain [$object getName]]"}
    loop {return "a loop at net [plain [$object getName]]"}
  }
}

# Count the buffers and inverters of a walk back for a result line
proc through {trace} {
  switch [dict get $trace cells] {
    0 {return ""}
    1 {return " through a buffer or inverter"}
    default {return " through [dict get $trace cells] buffers and inverters"}
  }
}

# Collect the pins and output ports that a net reaches through buffers and inverters, and through clock gates
# from CLK to GCLK where asked, with the nets passed
proc fan_out {net through_gates} {
  set sinks {}
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend sinks "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set role [cell_role [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {$role in {buffer inverter} || ($role eq "gate" && $through_gates && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return [list $sinks $nets]
}

# Find the clock network of the clock port, clock gates included
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  cannot_measure "the layout has no port $clock_port with a net"
}
lassign [fan_out [$port getNet] 1] clock_sinks clock_nets
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "$check_name: [llength $macros] macros, port $clock_port reaches [llength $clock_sinks] pins over [dict size $clock_nets] nets"

# Check each macro's clock back to its gate, the gate's fan-out, enable and clock
set gated 0
foreach macro $macros {
  set name [plain [$macro getName]]
  set gate_name none
  set enable_name none
  set problems {}
  set clock_pin [$macro findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    check 0 "$name gate none enable none: clk pin missing or unconnected"
    continue
  }
  set back [trace_back [$clock_pin getNet] 0]
  set driver [dict get $back object]
  if {[dict get $back kind] ne "pin" || [cell_role [[$driver getInst] getMaster]] ne "gate"} {
    check 0 "$name gate none enable none: clk reached from [describe $back][through $back], no clock gate"
    continue
  }
  set gate [$driver getInst]
  set gate_name [plain [$gate getName]]
  if {[[$driver getMTerm] getName] ne "GCLK"} {
    lappend problems "clk driven by pin [[$driver getMTerm] getName] of the gate"
  }

  # Gate output to this macro alone
  lassign [fan_out [$driver getNet] 0] sinks
  set others [lsearch -all -inline -exact -not $sinks [pin_name $clock_pin]]
  if {[llength $others] || [llength $sinks] != 1} {
    lappend problems "GCLK also reaches other pins ([llength $others][examples $others])"
  }

  # Enable from logic, neither a constant nor the clock
  set enable_pin [$gate findITerm ENA]
  if {$enable_pin eq "NULL" || [$enable_pin getNet] eq "NULL"} {
    lappend problems "ENA unconnected"
  } else {
    set enable [trace_back [$enable_pin getNet] 0]
    set enable_name "[describe $enable][through $enable]"
    set on_clock 0
    foreach net [dict get $enable nets] {
      if {[dict exists $clock_nets $net]} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      lappend problems "ENA driven by the clock network"
    } elseif {[dict get $enable kind] ne "pin"} {
      lappend problems "ENA not driven by logic"
    } elseif {[cell_role [[[dict get $enable object] getInst] getMaster]] ne "logic"} {
      lappend problems "ENA driven by a [cell_role [[[dict get $enable object] getInst] getMaster]], not by logic"
    }
  }

  # Gate clock from the clock port, through buffers, inverters and other gates
  set gate_clock [$gate findITerm CLK]
  if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
    lappend problems "CLK unconnected"
  } else {
    set source [trace_back [$gate_clock getNet] 1]
    if {[dict get $source kind] ne "port" || [[dict get $source object] getName] ne $clock_port} {
      lappend problems "CLK reached from [describe $source], not port $clock_port"
    } elseif {([dict get $source inversions] + [dict get $back inversions]) % 2} {
      lappend problems "clk reached through an odd number of inverters"
    }
  }

  if {![llength $problems]} {
    incr gated
  }
  check [expr {[llength $problems] == 0}] "$name gate $gate_name enable $enable_name[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# Verdict over all macros
check [expr {[llength $macros] == $expected_macros}] "[llength $macros] macros in the layout, $expected_macros expected"
if {$check_failures} {
  puts "$check_name: FAIL, $gated of [llength $macros] macros behind their own gates"
  exit 1
}
puts "$check_name: PASS, $gated of [llength $macros] macros behind their own gates"
exit 0
