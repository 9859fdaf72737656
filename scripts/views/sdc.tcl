# Hand-off constraints of one mode at one corner, with every port delay as a plain number
#
#   VIEWS_DB=FILE.odb VIEWS_CORNER=SS|TT|FF VIEWS_MODE_SDC=constraints/MODE.sdc VIEWS_SPEF=FILE.spef
#   VIEWS_HANDOFF_SDC=FILE.sdc VIEWS_FIGURES=FILE.txt openroad -threads 4 -exit -no_splash scripts/views/sdc.tcl
#
# The mode's constraints are read as sign-off reads them, after the tree and the parasitics, so that each port
# delay counts from the register nearest the mean clock arrival. The hand-off copy is the same text with that
# register's clock arrival at this corner folded into every port delay.

source [file join [file dirname [info script]] block.tcl]
source [file join [file dirname [info script]] figures.tcl]

set corner [setting VIEWS_CORNER]
if {$corner ni {SS TT FF}} {
  fail "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
set database [setting VIEWS_DB]
set mode_sdc [setting VIEWS_MODE_SDC]
set spef [setting VIEWS_SPEF]
need_file $database "database (VIEWS_DB)"
need_file $mode_sdc "constraints (VIEWS_MODE_SDC)"
need_file $spef "SPEF (VIEWS_SPEF)"
set handoff [setting VIEWS_HANDOFF_SDC]
set figures [setting VIEWS_FIGURES]
if {$handoff eq "" || $figures eq ""} {
  fail "no output files (VIEWS_HANDOFF_SDC, VIEWS_FIGURES)"
}

suppress_message STA 1212
read_corner_libraries $corner
read_db $database
source $platform/setRC.tcl
read_spef $spef

# Sourced at the top level, so that the constraints' own variables can be read afterwards
set ::clock_tree_built 1
uplevel #0 [list source $mode_sdc]
if {[array size ::clock_arrival::chosen] == 0} {
  fail "$mode_sdc placed no port delay at a mean arrival"
}

set count [write_figures $figures]
if {$count == 0} {
  fail "no constrained port paths"
}
puts "VIEWS: $count port figures with the sign-off procedures"

# Clock arrival at each reference register, early and late
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  dict set references $clock pin [get_full_name $pin]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    dict set references $clock $side [sta::time_sta_ui [$path arrival]]
  }
  puts [format "VIEWS: %s counts from %s, clock arrival %.3f ps early and %.3f ps late" $clock \
    [get_full_name $pin] [dict get $references $clock min] [dict get $references $clock max]]
}

# A delay from the reference register counts from its clock arrival on the same side, late for -max and early
# for -min. OpenSTA takes it so for outputs too, where the capture clock would otherwise take the other side.
proc plain_delay {line} {
  global references
  if {![regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) (?:-(min|max) )?(\S+) (.+)$} \
          $line -> indent direction variable side delay ports]} {
    fail "can't read the port delay '$line'"
  }
  set words [uplevel #0 [list set $variable]]
  if {[lindex $words 0] ne "-clock" || [llength $words] != 4} {
    fail "\$$variable is no clock at a reference register: $words"
  }
  set clock [lindex $words 1]
  set budget [uplevel #0 [list subst $delay]]
  if {![string is double -strict $budget]} {
    fail "delay '$delay' is no number: $line"
  }
  set lines {}
  foreach one [expr {$side eq "" ? {max min} : $side}] {
    if {$direction eq "input"} {
      set value [expr {$budget + [dict get $references $clock $one]}]
    } else {
      set value [expr {$budget - [dict get $references $clock $one]}]
    }
    lappend lines [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $direction $clock $one $value $ports]
  }
  return $lines
}

# Text of the constraints, with each included file in its place
proc handoff_lines {file_name} {
  set lines {}
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> included]} {
      lappend lines {*}[handoff_lines [file join [file dirname $file_name] $included]]
    } elseif {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
      # The hand-off is for the routed block, whose clocks are propagated.
      while {[gets $stream line] >= 0 && $line ne "\}"} {
        lappend lines [string trimleft $line]
      }
    } elseif {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
      lappend lines {*}[reference_comment]
    } elseif {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
      continue
    } elseif {[regexp {^\s*set_(input|output)_delay } $line]} {
      lappend lines {*}[plain_delay $line]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|/opt/signoff|\{\*\}} $line]} {
      fail "$file_name: can't make '$line' plain"
    } else {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

proc reference_comment {} {
  global references corner
  set lines [list "# At $corner on this layout these registers are nearest the mean, and every delay below includes"]
  lappend lines "# their clock arrival:"
  foreach clock [lsort [dict keys $references]] {
    lappend lines [format "#   %s at %s, %.3f ps early and %.3f ps late" $clock [dict get $references $clock pin] \
      [dict get $references $clock min] [dict get $references $clock max]]
  }
  return $lines
}

set run [file tail [file dirname [file normalize $database]]]
set lines [list "# [file rootname [file tail $mode_sdc]] mode at $corner for run $run, port delays as plain numbers"]
lappend lines {*}[handoff_lines $mode_sdc]
set out [open $handoff w]
puts $out [join $lines \n]
close $out
puts "VIEWS: wrote $handoff, [llength [lsearch -all -regexp $lines {^\s*set_(input|output)_delay }]] port delays"
