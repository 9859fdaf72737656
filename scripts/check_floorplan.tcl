# Floorplan and scan check of a placed balalaika_tgr database against the flow settings.
# Usage: TGR_PLACED=3_place.odb TGR_SYNTH=1_synth.odb openroad -exit scripts/check_floorplan.tcl
# Prints one line a check and exits with 1 if any fails.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Flow settings
# config.mk and the stage files it includes
set settings {}
foreach file [lsort [glob [file join $root flow *.mk]]] {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set missing 0
foreach name {TGR_UTILIZATION TGR_DIE_WIDTH TGR_DIE_HEIGHT TGR_CHANNEL_WIDTH TGR_CORRIDOR_WIDTH MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    report settings 0 "$name missing from the flow settings (flow/*.mk)"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

# Synthesized area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(TGR_SYNTH)
set synth_area 0.0
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_db getDbuPerMicron]
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
}

read_db $::env(TGR_PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Utilization and outline
set utilization [expr {100.0 * $synth_area / ($width * $height)}]
report utilization [expr {abs($utilization - [dict get $settings TGR_UTILIZATION]) <= 1.0}] \
  [format "%.2f%% of %.1f x %.1f um (synthesized cells and SRAMs %.1f um2, target %s%%)" \
    $utilization $width $height $synth_area [dict get $settings TGR_UTILIZATION]]
report outline [expr {abs($width - [dict get $settings TGR_DIE_WIDTH]) < 0.001 && \
  abs($height - [dict get $settings TGR_DIE_HEIGHT]) < 0.001}] \
  [format "%.3f x %.3f um (frozen %s x %s um)" $width $height [dict get $settings TGR_DIE_WIDTH] \
    [dict get $settings TGR_DIE_HEIGHT]]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set slack [expr {[um [$site getWidth]] + 1.5 * [um [$site getHeight]]}]
report aspect [expr {abs($width - 1.5 * $height) <= $slack}] \
  [format "width %.3f um against 1.5 x height %.3f um" $width [expr {1.5 * $height}]]

# SRAM row
set order {ch0 cm0 ch1 cm1 rs01 rs23 ch2 cm2 ch3 cm3}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram_(ch\d|cm\d|rs\d\d)[./]} [$inst getName] -> bank]} {
    dict set srams $bank $inst
  }
}
report sram_count [expr {[dict size $srams] == 10}] "[dict size $srams] SRAMs found"
set channel [dict get $settings TGR_CHANNEL_WIDTH]
set previous_east ""
set row_right [um [$core xMin]]
set row_top [um [$core yMin]]
foreach {west east} $order {
  if {![dict exists $srams $west] || ![dict exists $srams $east]} {
    report pair_$west$east 0 "bank missing"
    continue
  }
  set west_box [[dict get $srams $west] getBBox]
  set east_box [[dict get $srams $east] getBBox]
  set problems {}
  foreach bank [list $west $east] box [list $west_box $east_box] want {MY R0} {
    set orient [[dict get $srams $bank] getOrient]
    if {$orient ne $want} {
      lappend problems "$bank is $orient, not $want"
    }
    if {[$box yMin] != [$core yMin]} {
      lappend problems [format "%s is %.3f um above the south edge" $bank [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    if {![[dict get $srams $bank] isFixed]} {
      lappend problems "$bank is not fixed"
    }
  }
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($gap - $channel) > 0.5} {
    lappend problems [format "pin channel %.3f um" $gap]
  }
  if {$previous_east eq "" && [$west_box xMin] != [$core xMin]} {
    lappend problems "row does not start at the west edge"
  }
  if {$previous_east ne "" && [$west_box xMin] != [$previous_east xMax]} {
    set sliver [list [$previous_east xMax] [$core yMin] [$west_box xMin] [$west_box yMax]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [lindex $sliver 0] && [$box xMax] >= [lindex $sliver 2] &&
          [$box yMin] <= [lindex $sliver 1] && [$box yMax] >= [lindex $sliver 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems [format "%.3f um sliver west of %s without a blockage" \
        [um [expr {[$west_box xMin] - [$previous_east xMax]}]] $west]
    }
  }
  set previous_east $east_box
  set row_right [expr {max($row_right, [um [$east_box xMax]])}]
  set row_top [expr {max($row_top, [um [$west_box yMax]], [um [$east_box yMax]])}]
  report pair_$west$east [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "channel %.2f um, facing, flush south" $gap]}]
}

set corridor [expr {[um [$core xMax]] - $row_right}]
report corridor [expr {$corridor >= [dict get $settings TGR_CORRIDOR_WIDTH]}] \
  [format "%.2f um east of the SRAM row (at least %s)" $corridor [dict get $settings TGR_CORRIDOR_WIDTH]]

# Pins
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set pass_through 0
set pin_problems {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend pin_problems "$name unplaced"
    continue
  }
  lassign $place x0 y0 x1 y1 layer
  if {[regexp {^(dram_write|image)_in(.*)$} $name -> bus rest]} {
    incr pass_through
    set partner [$block findBTerm "${bus}_out$rest"]
    set other [expr {$partner eq "NULL" ? {} : [pin_place $partner]}]
    if {$y0 != [$die yMin]} {
      lappend pin_problems "$name not on the south edge"
    }
    if {[um $x0] < $row_right} {
      lappend pin_problems "$name west of the corridor"
    }
    if {![llength $other] || [lindex $other 3] != [$die yMax]} {
      lappend pin_problems "${bus}_out$rest not on the north edge"
    } elseif {[lindex $other 0] != $x0 || [lindex $other 4] ne $layer} {
      lappend pin_problems "${bus}_out$rest not at the x and layer of $name"
    }
    if {$layer ni {M5 M7}} {
      lappend pin_problems "$name on $layer"
    }
    dict incr layers_used $layer
  } elseif {![regexp {^(dram_write|image)_out} $name]} {
    if {$x0 != [$die xMin]} {
      lappend pin_problems "$name not on the west edge"
    } elseif {[um $y0] < $row_top} {
      lappend pin_problems "$name beside the SRAM row"
    }
  }
}
report pass_through_pins [expr {$pass_through == 452 && [dict size $layers_used] == 2}] \
  "$pass_through inputs on the south edge, by layer: $layers_used"
report pin_sides [expr {![llength $pin_problems]}] \
  [expr {[llength $pin_problems] ? "[llength $pin_problems] problems: [lrange $pin_problems 0 4]" : "pass-through south and north at equal x, the rest west above the SRAM row"}]

# Layers
report routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER]"
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers $net:[[$box getTechLayer] getName] 1
    }
  }
}
report supply_pins [expr {[lsort [dict keys $supply_layers]] eq {VDD:M9 VSS:M9}}] \
  "supply pins on [lsort [dict keys $supply_layers]]"

# Scan chains
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_problems {}
set chains 0
for {set index 0} {$index < 18} {incr index} {
  set want [expr {$index < 16 ? "clk_core" : "clk_fab"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$index\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set last [lindex $loads 0]
    incr length
    dict set clocks [clock_source [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  if {!$length} {
    lappend chain_problems "scan_in\[$index\] reaches no flop"
    continue
  }
  if {![reaches_port $net "scan_out\[$index\]"]} {
    lappend chain_problems "chain $index ends at [$last getName], not at scan_out\[$index\]"
    continue
  }
  if {[dict keys $clocks] ne [list $want]} {
    lappend chain_problems "chain $index clocked by [dict keys $clocks]"
  }
  if {[regexp {first_stage} [$last getName]]} {
    lappend chain_problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  incr chains
  incr chained $length
}
report scan_chains [expr {$chains == 18 && ![llength $chain_problems] && $chained == $scan_flops}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "$chains chains, one clock each, $chained of $scan_flops scan flops"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
