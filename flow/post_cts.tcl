# After the clock tree: port budgets against the built tree, the tree's halves balanced, SRAM clocks back on it,
# then setup and hold repair with both corners.

# Constraints against the built tree, read first so that the clock arrivals below are the tree's
set ::clock_tree_built 1
source $::env(TGR_FLOW_SDC)
estimate_parasitics -placement

# Halves of each clock tree
# The tree builder balances the channel trees against each other, but the area above the SRAM row has a tree of
# its own. Delay buffers ahead of the earlier half bring the mean arrivals at the registers of the two halves
# within 10 ps, about half a buffer.
proc register_clock_pins {inst} {
  set pins {}
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
      lappend pins {*}[register_clock_pins $load]
    } elseif {[[$load getMaster] isSequential]} {
      lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
dict for {clock halves} $::tgr_clock_halves {
  if {[dict size $halves] < 2} continue
  set logic_pins [register_clock_pins [$block findInst [dict get $halves logic]]]
  set channel_pins [register_clock_pins [$block findInst [dict get $halves channels]]]
  set previous ""
  for {set index 0} {$index < 8} {incr index} {
    set logic [mean_arrival $logic_pins]
    set channels [mean_arrival $channel_pins]
    puts [format "Clock tree: %s mean arrival %.1f ps above the row, %.1f ps in the channels" \
      $clock $logic $channels]
    set difference [expr {abs($logic - $channels)}]
    if {$difference < 10 || ($previous ne "" && $difference >= $previous)} break
    set previous $difference

    set early [dict get $halves [expr {$logic < $channels ? "logic" : "channels"}]]
    set input [[$block findInst $early] findITerm A]
    set delay [odb::dbInst_create $block $delay_master ${early}_delay_buffer$index]
    set net [odb::dbNet_create $block ${early}_delay$index]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[[$block findInst $early] getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
  }
}

# SRAM clocks
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the ungated tree, at the latest point
# that still reaches the SRAM before every register that drives its inputs (address and control on the free
# clock, write data behind a clock gate). The inputs then keep their hold margin without buffers, and the read
# stage, which has time to spare, gives a little. Hanging the 25 fF pins straight on the tree slowed the branch.

# The register behind a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Earliest arrival of a clock net, at the fast corner, read at its loads
proc net_arrival {net} {
  set earliest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival ne "INF" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Ungated clock nets from a clock pin up to the root, leaf side first
proc free_clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set path {}
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    lappend path $net
    if {![regexp {^(BUF|CKINV|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

set clock_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set margin 5.0
dict for {name original} $::tgr_sram_clocks {
  set sram [$block findInst $name]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set register [driving_register [$iterm getNet]]
    if {$register ne ""} {
      dict set registers [$register getName] $register
    }
  }

  # Latest free clock net that arrives before the earliest input register
  set deadline ""
  set candidates {}
  dict for {register_name register} $registers {
    set clock_net [[$register findITerm CLK] getNet]
    set arrival [net_arrival $clock_net]
    if {$arrival ne "" && ($deadline eq "" || $arrival < $deadline)} {
      set deadline $arrival
    }
    foreach net [free_clock_path $clock_net] {
      dict set candidates [$net getName] $net
    }
  }
  set source [$block findNet $original]
  set best ""
  dict for {net_name net} $candidates {
    set arrival [net_arrival $net]
    if {$arrival eq "" || $deadline eq "" || $arrival > $deadline - $margin} continue
    if {$best eq "" || $arrival > $best} {
      set best $arrival
      set source $net
    }
  }

  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ label
  set buffer [odb::dbInst_create $block $clock_master "clkbuf_sram_$label"]
  set net [odb::dbNet_create $block "clknet_sram_$label"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net

  # Beside the clock pin, just above the SRAM row
  set box [[$sram findITerm clk] getBBox]
  set x [expr {min(max([$box xMin] - [ord::microns_to_dbu 2], 0), [[$block getCoreArea] xMax] - [ord::microns_to_dbu 3])}]
  $buffer setLocation $x [expr {[[$sram getBBox] yMax] + [ord::microns_to_dbu 1]}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s (%s ps; first input register at %s ps)" $name [$source getName] $best $deadline]
}
estimate_parasitics -placement

# Clock studies stop here and leave timing repair out.
if {[info exists ::env(TGR_CLOCK_TREE_ONLY)] && $::env(TGR_CLOCK_TREE_ONLY)} {
  return
}

# Hold margin across the halves and from the ports
# In run ct15 the global-route repair left every hold path at +9.3 ps or better, and the routed block missed by
# up to 6.3 ps at FF on exactly two kinds of path: bank-port addresses launched above the SRAM row and captured in
# a channel, and AHB write data from the ports into the register block, whose delay counts from the mean
# arrival. Both compare two branches whose routed clock wires differ from their estimate by about 16 ps. Registers
# that capture from the other half of their clock or from a port get 10 ps more hold uncertainty in the flow,
# which 4_cts.sdc carries to the global-route repair. Sign-off keeps the specification's 8 ps.
set hold_margin 10.0
set half_of {}
set clock_pin_of {}
dict for {clock halves} $::tgr_clock_halves {
  dict for {half driver} $halves {
    foreach name [register_clock_pins [$block findInst $driver]] {
      set pin [get_pins $name]
      dict set half_of [get_full_name $pin] "$clock $half"
      dict set clock_pin_of [get_full_name $pin] $pin
    }
  }
}
set margined {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {3 * $hold_margin}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start [[[$path_end path] start_path] pin]
  set clock_pin "[get_full_name [[$path_end pin] instance]]/CLK"
  if {![dict exists $half_of $clock_pin]} continue
  if {[$start is_top_level_port]} {
    dict set margined $clock_pin 1
    continue
  }
  set start_name "[get_full_name [$start instance]]/CLK"
  if {[dict exists $half_of $start_name] && [dict get $half_of $start_name] ne [dict get $half_of $clock_pin]} {
    dict set margined $clock_pin 1
  }
}
foreach clock_pin [dict keys $margined] {
  set_clock_uncertainty -hold [expr {8.0 + $hold_margin}] [dict get $clock_pin_of $clock_pin]
}
puts "Hold margin: [dict size $margined] of [dict size $half_of] registers capture across the halves or from a port"

repair_timing_helper -setup
# A hold repair that runs out of buffers (RSZ-0060) would lose the whole stage, so it reports and goes on.
if {[catch {repair_timing_helper -hold} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
