# Setup and hold ECO on the routed database: threshold-voltage swaps on extracted parasitics, no new wires.
# Reads 5_3_fillcell.odb and writes 5_route.odb, so the finishing stage takes the repaired database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# RVT masters, for hold, in a copy of the routed database that receives the swaps at the end
read_lef -library $::env(TGR_RVT_LEF)
set base $::env(RESULTS_DIR)/5_4_eco_base.odb
write_db $base

# Worst slack per corner from fresh path searches: after swaps and reverts, report_worst_slack kept a stale
# -467 ps on ct15 while every endpoint met.
proc report_state {label} {
  puts "ECO $label:"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
  }
  puts "ECO $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Extraction for both corners
set spef $::env(RESULTS_DIR)/5_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_state "before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Only threshold swaps: the LVT and SLVT flavours of a cell share their footprint and pins, so the routed wires stay
# as they are. Sizing and buffering would need new routes, and in this OpenROAD the resizer finds no global route
# for some nets of a routed database (RSZ-0074).
# A swap marks the cell's nets for the global router, whose callbacks crash on a routed database that it has
# not loaded (SIGSEGV in GlobalRouter::addDirtyNet). The incremental mode avoids that but strips the wires of
# those nets, so the repair runs here only to choose the swaps, and they go into a copy of the routed database
# further down. Sign-off extracts the wires on its own, so the repair aims 10 ps past zero.
global_route -start_incremental
set setup_margin 10
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold
# A cell on a failing hold path moves to RVT, slower by about a quarter at FF, where the setup slack through it
# stays above 40 ps. The flow's hold uncertainty on ports and half crossings (post_cts.tcl) is taken back to the
# specification's 8 ps first, and the repair aims 3 ps past zero, since sign-off read 1.4 ps less than this
# extraction on run ct15.
unset_clock_uncertainty -hold [get_pins -hierarchical */CLK]
set hold_target 3.0
set setup_floor 40.0
set held {}
proc slow_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} slow]} {
    return NULL
  }
  return [[ord::get_db] findMaster $slow]
}
for {set round 0} {$round < 6} {incr round} {
  set failing [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1]
  puts "ECO hold round $round: [llength $failing] endpoints below $hold_target ps"
  if {![llength $failing]} break
  # Path objects die with the first swap, so each path's pins are read out first
  set plans {}
  foreach path_end $failing {
    set drivers {}
    # Pins run from the endpoint back to the startpoint, then on into the launching clock tree
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} break
      if {![$pin is_driver]} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} break
      lappend drivers $pin
    }
    lappend plans [list [$path_end pin] $drivers]
  }
  set changed 0
  foreach plan $plans {
    lassign $plan end_pin drivers
    if {[get_property $end_pin slack_min] >= $hold_target} continue
    foreach pin $drivers {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $held [$inst getName]]} continue
      set slow [slow_master $inst]
      if {$slow eq "NULL"} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor} continue
      set original [$inst getMaster]
      $inst swapMaster $slow
      if {[get_property $pin slack_max] < $setup_floor} {
        $inst swapMaster $original
        continue
      }
      dict set held [$inst getName] 1
      incr changed
      if {[get_property $end_pin slack_min] >= $hold_target} break
    }
  }
  if {!$changed} break
}
puts "ECO: [dict size $held] cells swapped to RVT for hold"

# Every change must keep the footprint
set swaps {}
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  set old_master [[ord::get_db] findMaster $old]
  set new_master [$inst getMaster]
  if {[regsub {_ASAP7_75t_\w+$} $old ""] ne [regsub {_ASAP7_75t_\w+$} $new ""] ||
      [$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
    error "ECO: [$inst getName] changed from $old to $new, not a threshold swap"
  }
  lappend swaps [$inst getName] $new
}
puts "ECO: [expr {[llength $swaps] / 2}] cells swapped to another threshold voltage"
report_state "after"

# The swaps go into a second copy of the routed database, which the global router does not watch
set copy [odb::dbDatabase_create]
odb::read_db $copy $base
set copy_block [[$copy getChip] getBlock]
proc unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted $copy_block]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
set unrouted_after [unrouted $copy_block]
puts "ECO: nets without wires $unrouted_before before the swaps, $unrouted_after after"
if {$unrouted_after != $unrouted_before} {
  error "ECO: the swaps removed wires"
}
odb::write_db $copy $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
