# ECO 1, the route: the nets that the edit left without wires are routed, and so are the nets whose wires run
# close to a new cell. Every other net keeps its wires exactly as in the release database.
#
# The detailed router sweeps the whole block and rips up the neighbours of every violation it meets, so on the
# routed release database it reran every net in reach and took about half an hour a pass. Here each net that keeps
# its wires is made special for the length of the route: its wire is detached from the net and kept aside, and its
# shapes stand as special wiring, which the router treats as fixed. After the route each such net gets its own
# wire back and loses the special wiring, so that its wires are the release's, object for object. A new cell
# stands where the start had fill, under wires of other nets; those nets stay regular, with their wires, so that
# the router can move them off the new cell's pins.
#
# Inputs come from the environment: TGR_ECO1_OUT, the folder that holds 5_1_eco1_grt.odb from eco/eco1.tcl and
# receives 5_2_eco1_route.odb (for eco/eco1_fill.tcl), eco1_routed_nets.txt, eco1_released_nets.txt and the router's logs; it also holds
# eco1_new_cells.txt from the edit. TGR_ECO1_THREADS is the router's thread count, TGR_ECO1_MARGIN the distance in
# um around a new cell within which the wires of other nets are released.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set out $::env(TGR_ECO1_OUT)
read_db $out/5_1_eco1_grt.odb

set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {label} {
  puts [format "ECO1 %s at %d s" $label [expr {[clock seconds] - $::started}]]
}

# Iterates over every shape of a regular wire and calls body with shape bound to each dbShape
set ::path_itr [odb::new_dbWirePathItr]
set ::path [odb::new_dbWirePath]
set ::path_shape [odb::new_dbWirePathShape]
proc wire_shapes {wire var body} {
  upvar 1 $var shape
  $::path_itr begin $wire
  while {[$::path_itr getNextPath $::path]} {
    while {[$::path_itr getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      uplevel 1 $body
    }
  }
}

# A digest of every regular wire: shape count and a sum over each shape's layer or via and corners
proc wire_digest {nets} {
  set count 0
  set sum 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    wire_shapes $wire shape {
      incr count
      if {[$shape isVia]} {
        set sum [expr {($sum + [[$shape getTechVia] getId] * 7919 + [$shape xMin] * 31 + [$shape yMin]) % 1000000007}]
      } else {
        set sum [expr {($sum + [[$shape getTechLayer] getNumber] * 7919 + [$shape xMin] * 31 + [$shape yMin]\
          + [$shape xMax] * 17 + [$shape yMax] * 13) % 1000000007}]
      }
    }
  }
  return [list $count $sum]
}

# The nets to route: regular nets with at least two pins and no wire
set route_nets {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    lappend held_nets $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend route_nets $net
  }
}
set handle [open $out/eco1_routed_nets.txt w]
foreach net $route_nets {
  puts $handle [$net getName]
}
close $handle
puts "ECO1: [llength $route_nets] nets to route, [llength $held_nets] nets keep their wires"
if {![llength $route_nets]} {
  error "ECO1: no net to route"
}
# Neighbours: a new cell stands where the start had fill, so wires of other nets may run over its pins on the
# lowest layers and leave it no access. Every kept net with a shape on M1 to M3 (or V1, V2) within a margin of a
# new cell is released: it keeps its wire as a regular net, and the router may move it.
set margin [ord::microns_to_dbu $::env(TGR_ECO1_MARGIN)]
set boxes {}
set handle [open $out/eco1_new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1: new cell $name is not in the database"
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $handle
if {![llength $boxes]} {
  error "ECO1: no new cells listed"
}
lassign [lindex $boxes 0] ux1 uy1 ux2 uy2
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set ux1 [expr {min($ux1, $x1)}]
  set uy1 [expr {min($uy1, $y1)}]
  set ux2 [expr {max($ux2, $x2)}]
  set uy2 [expr {max($uy2, $y2)}]
}
set low_layers {M1 M2 M3}
set kept_nets {}
set released_nets {}
foreach net $held_nets {
  set near 0
  wire_shapes [$net getWire] shape {
    if {$near} continue
    if {[$shape xMin] >= $ux2 || [$shape xMax] <= $ux1 || [$shape yMin] >= $uy2 || [$shape yMax] <= $uy1} continue
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
      if {$layer ni {M1 M2}} continue
    } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    lappend released_nets $net
  } else {
    lappend kept_nets $net
  }
}
set held_nets $kept_nets
set handle [open $out/eco1_released_nets.txt w]
foreach net $released_nets {
  puts $handle [$net getName]
}
close $handle
puts "ECO1: [llength $released_nets] nets near new cells released to the router\
  (margin $::env(TGR_ECO1_MARGIN) um), [llength $held_nets] held"
elapsed "neighbours"

set digest_before [wire_digest $held_nets]
puts "ECO1: wires kept: [lindex $digest_before 0] shapes"

# Hold: each kept net's shapes become special wiring, and its wire is detached and kept aside
set kept {}
set held_shapes 0
foreach net $held_nets {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  wire_shapes $wire shape {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "ECO1: [$net getName] has a via that is not in the technology"
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend kept $net $wire $swire
}
puts "ECO1: $held_shapes shapes of [llength $held_nets] nets held as special wiring"
elapsed "hold"

# Access points: a cell whose threshold voltage changed after the release's route (the release's own swap round,
# or the edit's repair) still holds the pin access of its old master. The router then reuses that pin access for
# the new master and fails to write it back (DRT-0300, seen in the trial with only the stale cells cleared). So
# every stored access point goes, and the router finds them all again, as in a first route.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}
set cleared 0
dict for {name master} $masters {
  set count 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set count [expr {max($count, [llength [$mpin getPinAccess]])}]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    $master clearPinAccess $index
    incr cleared
  }
}
puts "ECO1: stored access points cleared on [dict size $masters] masters ($cleared pin access classes)"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $out/route_drc.rpt

set_thread_count $::env(TGR_ECO1_THREADS)
set route_log $out/detailed_route.log
if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
  error "ECO1: detailed route failed: $message"
}
# The route must end clean: the last pass's count of violations is read from the router's log
set handle [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
close $handle
if {![llength $counts]} {
  error "ECO1: no count of violations in $route_log"
}
if {[lindex $counts end] != 0} {
  error "ECO1: detailed route ended with [lindex $counts end] violations"
}
puts "ECO1: detailed route ended with 0 violations after [expr {[llength $counts] / 2}] passes"
elapsed "route"

# Release: the special wiring goes, and each kept net gets its own wire back
foreach {net wire swire} $kept {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
set digest_after [wire_digest $held_nets]
if {$digest_after ne $digest_before} {
  error "ECO1: the kept wires changed: $digest_before before, $digest_after after"
}
puts "ECO1: wires of [llength $held_nets] nets are as before ($digest_after)"
set unrouted {}
foreach net [concat $route_nets $released_nets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "ECO1: [llength $unrouted] nets without wires after the route: [lrange $unrouted 0 9]"
}
elapsed "release"

write_db $out/5_2_eco1_route.odb
elapsed "done"
