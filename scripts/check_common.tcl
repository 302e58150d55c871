# Shared steps of the layout checks

source flow/settings.tcl
set check_failures 0

# Print a result line and count a miss
proc check {ok message} {
  if {$ok} {
    puts "$::check_name: pass $message"
  } else {
    puts "$::check_name: FAIL $message"
    incr ::check_failures
  }
}

# Stop at once when the check can't measure
proc cannot_measure {message} {
  puts "$::check_name: FAIL cannot measure: $message"
  puts "$::check_name: RESULT FAIL"
  exit 2
}

# Read the layout named by CHECK_LAYOUT, a DEF or a database
proc read_layout {} {
  if {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT) eq ""} {
    cannot_measure "CHECK_LAYOUT names no layout"
  }
  set layout $::env(CHECK_LAYOUT)
  if {![file isfile $layout]} {
    cannot_measure "$layout does not exist"
  }
  puts "$::check_name: reading $layout"
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[file extension $layout] eq ".odb"} {
    set status [catch {read_db $layout} message]
  } else {
    set status [catch {read_def $layout} message]
  }
  if {$status || [ord::get_db_block] eq "NULL"} {
    cannot_measure "$layout could not be read: $message"
  }
  return $layout
}

# Name up to three items of a list, for a result line
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ", such as [join [lrange $items 0 2] {, }]"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sort an instance as macro, tap, filler (fill and decap) or cell
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [$master isFiller] || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} {
    return filler
  }
  return cell
}

# Print the verdict and leave with its status
proc finish {} {
  if {$::check_failures} {
    puts "$::check_name: RESULT FAIL ($::check_failures misses)"
    exit 1
  }
  puts "$::check_name: RESULT PASS"
  exit 0
}
