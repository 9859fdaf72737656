# Before the clock tree: clock wires are estimated on M5, whose resistance the tree will mostly see (clocks route
# on M4 to M7), output buffers go to their pins, and the SRAM clock pins leave the tree. Left on, the tree
# builder gives the SRAMs a macro tree of their own that arrives well before their registers, which costs hold
# buffers. post_cts.tcl hangs them back on the tree.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::tgr_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  dict set ::tgr_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock tree: [dict size $::tgr_sram_clocks] SRAM clock pins held out"

# Output buffers at their pins
# The placer leaves an output's port buffer beside its driver, up to 270 um inside the block (the scan chain
# ends, the broadcast stage at mid-height), and the wire from there to the pin then lies outside the cell that
# the block's Liberty model characterizes. A port buffer further than 10 um from its pin moves to the pin, and
# the detailed placement after the tree legalizes it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$distance <= [ord::microns_to_dbu 10]} continue
  set x [expr {min(max($pin_x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box getDY]) / $row_height * $row_height}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
puts "Output buffers: $moved moved to their pins"

# Root buffers
# A strong buffer sits on each clock pin, so that the port's weak driver sees one short wire and the tree's root
# net starts at the west edge.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach clock {clk_core clk_fab} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $root_master ${clock}_root_buffer]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net

  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_height * $row_height}]
  $buffer setLocation [[$block getCoreArea] xMin] $y
  $buffer setPlacementStatus PLACED
}

# Leaf drivers
# The registers behind one enable are spread over most of the die, so a single gate ahead of them would need a
# full tree of its own below it. Instead each gate is cloned, one copy for every group of nearby registers, and
# each copy drives its group directly. The ungated registers get a plain buffer for each group. These gates and
# buffers are the sinks of one tree per clock, so every register sits at the same depth and the tree builder has
# no gated branches to balance against ungated ones. Every gate becomes an ICGx5, which drives a full group in
# about 40 ps at SS where ICGx1 takes twice that, and BUFx4f has nearly the delay of ICGx5 at every load.
#
# A group is cut at its widest gap across its longer side while it spans more than the reach (width plus
# height), and halved while it holds more registers than the largest group.
set reach [ord::microns_to_dbu 30]
set largest 16
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc sink_groups {sinks reach largest} {
  set count [llength $sinks]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count < 2 || ($width + $height <= $reach && $count <= $largest)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {$count / 2}]
  if {$width + $height > $reach} {
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [sink_groups [lrange $sorted 0 $cut-1] $reach $largest] \
    [sink_groups [lrange $sorted $cut end] $reach $largest]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins with the centres of their cells
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[box_center [[$iterm getInst] getBBox]]]
    }
  }
  return $sinks
}

# A driver goes in the middle of its group. The tree builder keys its sinks by place and drops any that share
# one, so no two drivers start on the same point.
proc place_driver {driver group row_height} {
  set xs [lsort -integer [lmap sink $group {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $group {lindex $sink 2}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2 / $row_height * $row_height}]
  while {[dict exists $::tgr_leaf_places "$x $y"]} {
    incr x
  }
  dict set ::tgr_leaf_places "$x $y" 1
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc move_sinks {group net} {
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

set ::tgr_leaf_places {}
set finished_nets {}

# Gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gate swapMaster $gate_master
  set index 0
  foreach group [sink_groups [clock_sinks $gated_net] $reach $largest] {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_sinks $group $net
    }
    place_driver $copy $group $row_height
    lappend finished_nets $net
    incr index
  }
}

# Ungated registers
set buffers 0
foreach clock {clk_core clk_fab} {
  set root_net [$block findNet ${clock}_root]
  set registers {}
  foreach sink [clock_sinks $root_net] {
    if {![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
      lappend registers $sink
    }
  }
  set index 0
  foreach group [sink_groups $registers $reach $largest] {
    set buffer [odb::dbInst_create $block $buffer_master ${clock}_leaf_buffer$index]
    set net [odb::dbNet_create $block ${clock}_leaf$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    move_sinks $group $net
    place_driver $buffer $group $row_height
    lappend finished_nets $net
    incr index
    incr buffers
  }
}
puts "Clock tree: [llength $finished_nets] leaf drivers, [llength $gates] gates, $buffers buffers"

# Clock regions
# The SRAM row fills the lower half of the die, and its registers sit in the pin channels between the macros. A
# single tree over the whole die bends down into the row and back up again, so the area above the row and each
# channel get a tree of their own. The channel trees hang below one hub at the top of the row, so that the tree
# builder balances them against each other. Repeaters every hop lead from the root buffer to the area's tree
# and to the hub. post_cts.tcl balances the two halves.
set row_top [$core yMin]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set channels {}
set left [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  if {[lindex $span 0] > $left} {
    lappend channels [list $left [lindex $span 0]]
  }
  set left [expr {max($left, [lindex $span 1])}]
}
if {[$core xMax] > $left} {
  lappend channels [list $left [$core xMax]]
}

proc place_buffer {buffer x y row_height} {
  $buffer setLocation $x [expr {$y / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
}

# A chain of repeaters along an L from a driver's place to a load, none further apart than the hop
proc add_repeaters {name master net load from to hop row_height} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set width [expr {abs($x1 - $x0)}]
  set length [expr {$width + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $hop)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $width} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $width)}]
    }
    set repeater [odb::dbInst_create $block $master ${name}_repeater$index]
    set next [odb::dbNet_create $block ${name}_$index]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    place_buffer $repeater $x $y $row_height
    set net $next
  }
  $load connect $net
}

set region_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set hop [ord::microns_to_dbu 60]
set ::tgr_clock_halves {}
foreach clock {clk_core clk_fab} {
  set root_net [$block findNet ${clock}_root]
  set root_place [box_center [[$block findInst ${clock}_root_buffer] getBBox]]
  lappend finished_nets $root_net

  set members {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lassign [box_center $box] x y
    set region logic
    if {[$box yMax] <= $row_top} {
      set nearest ""
      foreach channel $channels {
        lassign $channel low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set region [lsearch -exact $channels $channel]
        }
      }
    }
    dict lappend members $region [list $iterm $x $y]
  }

  # Area above the row
  if {[dict exists $members logic]} {
    set group [dict get $members logic]
    set buffer [odb::dbInst_create $block $region_master ${clock}_logic_buffer]
    set net [odb::dbNet_create $block ${clock}_logic]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    move_sinks $group $net
    place_driver $buffer $group $row_height
    add_repeaters ${clock}_logic $region_master $root_net [$buffer findITerm A] $root_place \
      [box_center [$buffer getBBox]] $hop $row_height
    dict set ::tgr_clock_halves $clock logic [$buffer getName]
    dict unset members logic
  }

  # Channels, below a hub in the middle of their top ends
  if {[dict size $members] > 0} {
    set hub [odb::dbInst_create $block $region_master ${clock}_channel_hub]
    set hub_net [odb::dbNet_create $block ${clock}_channels]
    $hub_net setSigType CLOCK
    [$hub findITerm Y] connect $hub_net
    set tops {}
    dict for {region group} $members {
      lassign [lindex $channels $region] low high
      set buffer [odb::dbInst_create $block $region_master ${clock}_channel${region}_buffer]
      set net [odb::dbNet_create $block ${clock}_channel$region]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $hub_net
      [$buffer findITerm Y] connect $net
      move_sinks $group $net
      place_buffer $buffer [expr {($low + $high) / 2}] $row_top $row_height
      lappend tops [expr {($low + $high) / 2}]
    }
    set tops [lsort -integer $tops]
    set hub_place [list [expr {([lindex $tops 0] + [lindex $tops end]) / 2}] [expr {$row_top + 4 * $row_height}]]
    place_buffer $hub {*}$hub_place $row_height
    add_repeaters ${clock}_channels $region_master $root_net [$hub findITerm A] $root_place $hub_place \
      $hop $row_height
    dict set ::tgr_clock_halves $clock channels [$hub getName]
  }
}
puts "Clock tree: halves $::tgr_clock_halves"

# The leaf nets and the root nets are finished. They go to the tree builder as database objects, since their
# escaped names do not match as get_nets patterns.
foreach net $finished_nets {
  cts::set_skip_clock_nets $net
}

# Test enables of the gates
# A copy inherits its gate's test enable net, which then spans the die. In run ct15 one BUFx24 drove 61 SE pins
# over 100 um, and the routed slew was 341 ps against a limit of 320 that repair had met on the estimate. Every
# gate instead takes the scan-enable leaf nearest its final place, as every flop does.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend enable_leaves [list [[$inst findITerm Y] getNet] {*}[box_center [$inst getBBox]]]
  }
}
if {![llength $enable_leaves]} {
  error "Clock tree: no scan-enable leaf buffers"
}
set moved_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [box_center [$inst getBBox]] x y
  set nearest ""
  foreach leaf $enable_leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf_net [lindex $leaf 0]
    }
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $leaf_net} {
    $enable disconnect
    $enable connect $leaf_net
    incr moved_enables
  }
}
puts "Clock tree: $moved_enables gate test enables moved to their nearest scan-enable leaf"

# Functional enables of the gate clones
# Each gate's enable now reaches every copy across the die, far beyond what the placer buffered.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
