# Scan chains, stitched by location after global placement: 16 chains on clk_core (scan_in/scan_out 0 to 15) and
# 2 on clk_fab (16 and 17). A flop behind a clock gate belongs to the gate's source clock, so chains never mix
# clocks and need no lockup latches. The order goes to TGR_SCAN_CHAINS for the shift simulation.

set block [ord::get_db_block]
set chain_count {clk_core 16 clk_fab 2}
set first_port {clk_core 0 clk_fab 16}
set band [ord::microns_to_dbu 10]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock, each as {instance x y}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_count $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Snake order over 10 um tiles: bands from south to north, tiles alternately west to east and east to west.
# Inside a tile, flops on the same clock net follow each other, so that few chain links cross between clock gates,
# whose skew would otherwise need hold buffers on SI.
proc snake {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set tile [expr {$row % 2 ? -($x / $band) : $x / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list $row $tile $clock_net $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend order [lindex $entry 4]
  }
  return $order
}

# A synchronizer's stages stay together in their own order, so that each stage feeds the next one alone and
# no chain ends on a first stage.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {(second|third)_stage} [$other getName]]} {
      return $other
    }
  }
  return ""
}

proc group_stages {order} {
  set follows {}
  foreach inst $order {
    if {[regexp {(first|second)_stage} [$inst getName]]} {
      set next [next_stage $inst]
      if {$next ne ""} {
        dict set follows $inst $next
      }
    }
  }
  set taken {}
  dict for {inst next} $follows {
    dict set taken $next 1
  }
  set groups {}
  foreach inst $order {
    if {[dict exists $taken $inst]} continue
    set group [list $inst]
    while {[dict exists $follows [lindex $group end]]} {
      lappend group [dict get $follows [lindex $group end]]
    }
    lappend groups $group
  }
  return $groups
}

# Net that the chain's first flop reads, past the port buffer. The flow buffers ports before global placement,
# when an unread scan input has no load and gets no buffer: such a port gets one here, at its pin, and any loads
# it already had move behind it.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  regsub -all {[][]} "${port}_port_buffer" _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan: port buffer $name added for $port"
  return $output
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Drive a scan_out port from the chain's last flop. The RTL ties the port low, possibly through a port buffer:
# the tie cell goes, and the port's buffer (or a new one) takes the flop's output.
proc drive_scan_output {port inst} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne ""} {
      $driver disconnect
      set tie [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port}_scan_buffer"]
    regsub -all {[][]} [$buffer getName] _ clean
    $buffer rename $clean
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect [output_net $inst]

  # Remove tie cells left without a load
  foreach candidate [list $old $net] {
    if {$candidate eq "NULL" || $candidate eq ""} continue
    foreach iterm [$candidate getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        set loads 0
        foreach other [$candidate getITerms] {
          if {[$other isInputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$candidate getBTerms]]} {
          odb::dbInst_destroy $cell
        }
      }
    }
  }
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
}

# Scan enable tree
# Every SE pin (flops and clock gates) hangs on a leaf buffer for its 15 um tile, and the leaves on a buffer for
# their 60 um tile. Left to repair_design, the 12,600 loads became a chain of buffers 1.3 ns long.
proc tile_groups {iterms size} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" $iterm
  }
  return [dict values $groups]
}

proc drive_group {iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set scan_enable [scan_input_net scan_enable]
set enable_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    lappend enable_pins [$inst findITerm SE]
  }
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaves {}
set index 0
foreach group [tile_groups $enable_pins [ord::microns_to_dbu 15]] {
  lappend leaves [drive_group $group $leaf_master scan_enable_leaf_$index]
  incr index
}
set index 0
foreach group [tile_groups $leaves [ord::microns_to_dbu 60]] {
  set input [drive_group $group $branch_master scan_enable_branch_$index]
  $input connect $scan_enable
  incr index
}
puts "Scan: [llength $enable_pins] enable pins on [llength $leaves] leaf and $index branch buffers"

set report [open $::env(TGR_SCAN_CHAINS) w]
puts $report "# chain clock scan_in scan_out length, then one flop a line in shift order; every SDFH inverts (QN)"
dict for {clock count} $chain_count {
  set groups [group_stages [snake [dict get $flops $clock] $band]]
  set total [llength [concat {*}$groups]]
  set next_group 0
  set placed 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    set quota [expr {($chain + 1) * $total / $count}]
    while {$next_group < [llength $groups] && ($placed < $quota || $chain == $count - 1)} {
      set group [lindex $groups $next_group]
      lappend members {*}$group
      incr placed [llength $group]
      incr next_group
    }

    set port [expr {[dict get $first_port $clock] + $chain}]
    set previous [scan_input_net "scan_in\[$port\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }
    drive_scan_output "scan_out\[$port\]" [lindex $members end]

    puts $report "chain $port $clock scan_in\[$port\] scan_out\[$port\] [llength $members]"
    foreach inst $members {
      puts $report [$inst getName]
    }
  }
  puts "Scan: $total flops on $clock in $count chains"
}
close $report
