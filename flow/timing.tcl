# Arcus-DET two-corner reading and reports

# Read the libraries of both corners and a stage's database
proc read_two_corners {db} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $db
}

# Give the worst slack of one side at one corner
proc worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scene $corner -format slack_only}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} [string trim $line] -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# Print setup and hold of both corners and the setup TNS, under the stage's prefix
proc report_slack {prefix {label ""}} {
  set head [expr {$label eq "" ? "$prefix:" : "$prefix: $label,"}]
  foreach corner {slow fast} {
    puts [format "%s %s corner, setup %.1f ps, hold %.1f ps" $head $corner [worst_slack max $corner] [worst_slack min $corner]]
  }
  with_output_to_variable text {report_tns -max -digits 1}
  puts "$head [string trim $text] ps"
}

# Give the clock's arrival at a pin, midway between early and late, at one corner
proc arrival_at {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
