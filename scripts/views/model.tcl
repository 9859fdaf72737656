# Late and early Liberty timing models of the block at one corner
#
#   VIEWS_DB=FILE.odb VIEWS_CORNER=SS|TT|FF VIEWS_SDC=FILE.sdc VIEWS_LATE_LIB=FILE.lib VIEWS_EARLY_LIB=FILE.lib
#   [VIEWS_SPEF=FILE.spef] openroad -threads 4 -exit -no_splash scripts/views/model.tcl
#
# Only one corner is loaded: with several, the model takes the latest clock-to-output delay of them all, so a
# fast model would carry the slow delays and hide hold problems at the top.

source [file join [file dirname [info script]] block.tcl]

set corner [setting VIEWS_CORNER]
if {$corner ni {SS TT FF}} {
  fail "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
set late_library [setting VIEWS_LATE_LIB]
set early_library [setting VIEWS_EARLY_LIB]
if {$late_library eq "" || $early_library eq ""} {
  fail "no output files (VIEWS_LATE_LIB, VIEWS_EARLY_LIB)"
}
set block [read_block $corner [setting VIEWS_DB] [setting VIEWS_SDC] [setting VIEWS_SPEF]]
set name [$block getName]

# Late model
# write_timing_model sets the derates aside while it works. They stay off afterwards, so that the arrivals
# below are taken under the same conditions.
unset_timing_derate
write_timing_model -library_name ${name}_${corner}_late -cell_name $name $late_library
puts "VIEWS: wrote $late_library"

# Earliest and latest arrival at every output, from the clock edge at time 0
sta::worst_slack_cmd max
set shifts {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set port_name [get_full_name $port]
  set vertex [lindex [[[sta::top_instance] find_pin $port_name] vertices] 0]
  foreach rf {rise fall} {
    set late [sta::vertex_worst_arrival_path_rf $vertex $rf max]
    set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
    if {$late eq "NULL" || $early eq "NULL"} {
      continue
    }
    set difference [expr {[sta::time_sta_ui [$late arrival]] - [sta::time_sta_ui [$early arrival]]}]
    if {$difference < 0 || $difference > 1e5} {
      fail "$port_name $rf: early arrival after the late one, or unbounded ($difference)"
    }
    dict set shifts $port_name $rf $difference
  }
}

# Early model
# write_timing_model keeps only the latest clock-to-output delay of each output. The early model is the late
# one with each output's delay table moved down by the spread between its latest and earliest arrival.
# Setup and hold constraints are exact in both.
set in [open $late_library]
set out [open $early_library w]
set pin ""
set direction ""
set table ""
set clocked 0
set shifted 0
while {[gets $in line] >= 0} {
  if {[regexp {^library\s*\(\s*(\S+)\s*\)} $line -> library_name]} {
    set line "library (${name}_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
    set direction ""
    set clocked 0
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$direction eq "output"} {
      if {$type ne "rising_edge" || [incr clocked] > 1} {
        fail "$pin has an arc other than one from a rising clock edge ($type), which the early model can't follow"
      }
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
  } elseif {$direction eq "output" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\);.*)$} $line -> head values tail]} {
    set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $shifts $pin $rf]} {
      fail "no early arrival at $pin $rf"
    }
    set moved {}
    foreach value [split [string map {" " ""} $values] ,] {
      lappend moved [format %.5f [expr {$value - [dict get $shifts $pin $rf]}]]
    }
    set line "$head[join $moved ,]$tail"
    set table ""
    incr shifted
  }
  puts $out $line
}
close $in
close $out
if {$shifted != [expr {2 * [dict size $shifts]}]} {
  fail "moved $shifted delay tables for [dict size $shifts] outputs with arrivals"
}
puts "VIEWS: wrote $early_library, $shifted delay tables moved"
