# Clock insertion ECO on the routed ECO 2 database: the clock cells nearest the latest clk_core sinks go to SLVT,
# which keeps their footprint and pins, so no wire changes. Reads and writes 5_route.odb, after flow/eco.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

# The insertion target is measured as the clock check measures it: latest arrival at SS without derates, on this
# stage's extraction. The wires do not change after it, so the target leaves only 3 ps below the specification's
# 350 ps.
set target $::env(TGR_CLOCK_TARGET_PS)
set clock_name clk_core
set derates [list]
set stream [open $::env(RESULTS_DIR)/5_route.sdc]
while {[gets $stream line] >= 0} {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
}
close $stream
if {![llength $derates]} {
  error "CLOCK ECO: no set_timing_derate in 5_route.sdc"
}
unset_timing_derate

proc sink_arrivals {clock_name} {
  set arrivals {}
  foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
    foreach pin [all_registers -${edge}_clock [get_clocks $clock_name] -clock_pins] {
      lappend arrivals [list $pin [get_property $pin $property]]
    }
  }
  return [lsort -real -index 1 $arrivals]
}

proc report_arrivals {label clock_name} {
  set sorted [sink_arrivals $clock_name]
  puts [format "CLOCK ECO %s: %s arrival max %.1f ps, min %.1f ps, skew %.1f ps" $label $clock_name \
    [lindex $sorted end 1] [lindex $sorted 0 1] [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
  return $sorted
}

# Clock cells from a sink back to the clock port, nearest first
proc clock_path {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    # A clock gate passes the clock from its CLK pin
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lsearch -all -inline -glob [lmap input $inputs {get_full_name $input}] */CLK]
      if {[llength $inputs] != 1} break
      set inputs [lindex [get_pins -of_objects $cell -filter "direction == input"] \
        [lsearch -glob [lmap input [get_pins -of_objects $cell -filter "direction == input"] {get_full_name $input}] */CLK]]
    }
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects $inputs]
  }
  return $cells
}

proc fast_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
    return NULL
  }
  return [[ord::get_db] findMaster $fast]
}

set sorted [report_arrivals before $clock_name]

# A swap marks the cell's nets for the global router, whose callbacks crash on a routed database that it has not
# loaded. The incremental mode avoids that, so the swaps are chosen here and applied to a fresh copy below.
global_route -start_incremental
set swaps {}
for {set round 0} {$round < 6} {incr round} {
  set late {}
  foreach entry $sorted {
    if {[lindex $entry 1] > $target} {
      lappend late [lindex $entry 0]
    }
  }
  puts "CLOCK ECO round $round: [llength $late] sinks above $target ps"
  if {![llength $late]} break

  # On each late sink's path, the nearest cell that can still go faster
  set chosen {}
  foreach pin $late {
    foreach cell [clock_path $pin] {
      set inst [sta::sta_to_db_inst $cell]
      if {[fast_master $inst] ne "NULL"} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    set old [[$inst getMaster] getName]
    $inst swapMaster [fast_master $inst]
    lappend swaps $name [[$inst getMaster] getName]
    puts "CLOCK ECO: $name $old -> [[$inst getMaster] getName]"
  }
  set sorted [report_arrivals "round $round" $clock_name]
}
if {[lindex $sorted end 1] > $target} {
  error [format "CLOCK ECO: %s arrival max %.1f ps is still above %s ps" $clock_name [lindex $sorted end 1] $target]
}
report_arrivals after clk_fab

# Timing with the derates back
foreach line $derates {
  eval $line
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}
set setup_endpoints [sta::endpoint_violation_count max]
set hold_endpoints [sta::endpoint_violation_count min]
puts "CLOCK ECO after: $setup_endpoints setup and $hold_endpoints hold endpoints"
if {$setup_endpoints || $hold_endpoints} {
  error "CLOCK ECO: the swaps leave failing endpoints"
}

# The swaps go into a fresh copy of the routed database, as in flow/eco.tcl
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/5_route.odb
set copy_block [[$copy getChip] getBlock]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
puts "CLOCK ECO: [expr {[llength $swaps] / 2}] clock cells swapped to SLVT"
odb::write_db $copy $::env(RESULTS_DIR)/5_route.odb
