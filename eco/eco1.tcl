# ECO 1 on the routed release database: the patched registers' cones by name, the chain repair, new flops on
# the clock tree and in the chains, placement of the new cells only, repair and an incremental route.
#
# Inputs come from the environment: TGR_ECO1_START (6_final.odb), TGR_ECO1_SDC (5_1_grt.sdc of the release),
# TGR_ECO1_SPEF (6_final.spef), TGR_ECO1_CHAINS (its scan_chains.txt), TGR_ECO1_CONES (from eco1_cones.py) and
# TGR_ECO1_OUT, the folder that receives 5_1_eco1_grt.odb (the edited database with the global routes of the
# dirty nets, for eco/eco1_route.tcl), 5_1_grt.sdc, scan_chains.txt and eco1_new_cells.txt.
# A dry run (TGR_ECO1_DRY=1, with TGR_ECO1_SPEF empty on a database that has no extraction) stops after the repair
# and writes eco1_dry.odb instead, without routing.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TGR_ECO1_START)
read_sdc $::env(TGR_ECO1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The release's cell rules hold for the repair too: without them the hold repair took HB4xp67 delay cells, which
# the flow bars (and which the chain trace of scripts/check_floorplan.tcl does not pass)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(TGR_ECO1_OUT)
file mkdir $out
set started [clock seconds]
proc elapsed {label} {
  puts [format "ECO1 %s at %d s" $label [expr {[clock seconds] - $::started}]]
}

proc report_timing_state {label} {
  puts "ECO1 $label:"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
  }
  puts "ECO1 $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Start state
# The fill cells go so that the new cells find free sites. Each is noted with its master, place and orientation,
# and every one that no new cell covers is put back under its own name after the repair, so that the start's fill
# stays where it was and only the gaps around new cells get new fill (named eco1_*, in eco/eco1_route.tcl).
set start_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

# Pins of every net and places of every cell at the start, to find the wires that the edit invalidates
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}

# Cells that drove nothing before the edit stay out of the sweep
proc output_loads {inst} {
  set loads 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  return [expr {$outputs ? $loads : -1}]
}
set idle_cells {}
foreach inst [$block getInsts] {
  if {[output_loads $inst] == 0} {
    dict set idle_cells [$inst getName] 1
  }
}
puts "ECO1: [dict size $idle_cells] cells without loads before the edit"

# The global router watches the edit from here on, so that its callbacks find their data
global_route -start_incremental
elapsed "start"

# Patch
set patch {removed {} flop {} output {} rewire {} cell {} pin {}}
set handle [open $::env(TGR_ECO1_CONES)]
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  dict lappend patch [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

proc eco_name {name} {
  regsub -all {[^A-Za-z0-9]+} $name _ clean
  return "eco1_[string trim $clean _]"
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net behind a patch reference: a new net, a register output, a port past its input buffer, an SRAM output
set new_nets {}
proc resolve {reference} {
  set block [ord::get_db_block]
  set kind [lindex [split $reference :] 0]
  set name [join [lrange [split $reference :] 1 end] :]
  switch $kind {
    new {
      set net_name [eco_name $name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set ::new_nets $net_name 1
      }
      return $net
    }
    qn {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO1: no register $name in the database"
      }
      set iterm [$inst findITerm QN]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name "${name}_qn"]]
        $iterm connect $net
        dict set ::new_nets [$net getName] 1
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO1: no port $name"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    macro - gate {
      lassign [split $name /] inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO1: no cell $inst_name"
      }
      return [[$inst findITerm $pin] getNet]
    }
    const {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name "tie_$name"]]
      set net [odb::dbNet_create $block [eco_name "tie_${name}_net"]]
      [$inst findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      dict set ::new_nets [$net getName] 1
      dict set ::new_cells [$inst getName] ""
      return $net
    }
  }
  error "ECO1: unknown reference $reference"
}

# Scan chains of the release
set chains {}
set handle [open $::env(TGR_ECO1_CHAINS)]
gets $handle chain_title
while {[gets $handle line] >= 0} {
  if {[string match "chain *" $line]} {
    set chain [lindex $line 1]
    dict set chains $chain header [join [lrange [split $line " "] 0 end-1] " "]
    dict set chains $chain members {}
  } else {
    dict with chains $chain {
      lappend members $line
    }
  }
}
close $handle
elapsed "read the patch"

# Scan links run from a QN pin (or a scan-in buffer) to the next SI pin (or a scan-out buffer), through hold
# buffers where repair put them. link_start returns the pin on the source net where the link to a sink begins.
proc link_start {source_net sink_iterm} {
  set iterm $sink_iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getName] eq [$source_net getName]} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Sink pin of a chain position: the next flop's SI, or the input of the scan-out port's buffer
proc chain_sink {chain index} {
  set block [ord::get_db_block]
  set members [dict get $::chains $chain members]
  if {$index < [llength $members]} {
    return [[$block findInst [lindex $members $index]] findITerm SI]
  }
  set port [lindex [dict get $::chains $chain header] 4]
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "ECO1: $port has no driver"
  }
  return [[$driver getInst] findITerm A]
}

proc chain_position {name} {
  dict for {chain entry} $::chains {
    set index [lsearch -exact [dict get $entry members] $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  return ""
}

# Removed flops: the link into each one now goes on to the flop after it
set removed_names {}
foreach entry [dict get $patch removed] {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1: removed flop $name is not in the database"
  }
  lassign [chain_position $name] chain index
  if {$chain eq ""} {
    error "ECO1: removed flop $name is in no chain"
  }
  set input_net [[$inst findITerm SI] getNet]
  set sink [chain_sink $chain [expr {$index + 1}]]
  set start [link_start [[$inst findITerm QN] getNet] $sink]
  if {$start eq ""} {
    set start $sink
  }
  connect $start $input_net
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict set chains $chain members [lreplace [dict get $chains $chain members] $index $index]
  puts "ECO1: removed $name from chain $chain, [[$start getInst] getName]/[[$start getMTerm] getName] now on\
    [$input_net getName]"
  odb::dbInst_destroy $inst
  lappend removed_names $name
}

# New cells
set new_cells {}
set group_of {}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
foreach entry [dict get $patch flop] {
  lassign $entry name master clock_key group d_reference
  regsub {^DFFHQN} $master SDFH scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  if {$inst eq "NULL"} {
    error "ECO1: could not create flop $name ($scan_master)"
  }
  dict set new_cells $name $clock_key
  dict set group_of $name $group
  connect [$inst findITerm D] [resolve $d_reference]
}
foreach entry [dict get $patch output] {
  lassign $entry name reference
  connect [[$block findInst $name] findITerm QN] [resolve $reference]
}
foreach entry [dict get $patch cell] {
  lassign $entry name master group
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    error "ECO1: could not create $name ($master)"
  }
  dict set new_cells [$inst getName] ""
  dict set group_of [$inst getName] $group
}
foreach entry [dict get $patch pin] {
  lassign $entry name pin reference
  connect [[$block findInst [eco_name $name]] findITerm $pin] [resolve $reference]
}

# Changed registers read their new cones
foreach entry [dict get $patch rewire] {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1: no register $name"
  }
  connect [$inst findITerm $pin] [resolve $reference]
}
puts "ECO1: [dict size $new_cells] cells and [dict size $new_nets] nets created,\
  [llength [dict get $patch rewire]] registers rewired"
elapsed "edit"

# Dead logic
# Gates that drive nothing are removed, repeatedly. Flops, clock gates, clock-tree and scan-enable buffers,
# port buffers, taps, SRAMs and cells that were idle before the edit always stay.
proc protected {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|FILL|DECAP)} $name]} {
    return 1
  }
  if {[dict exists $::idle_cells [$inst getName]] || [dict exists $::new_cells [$inst getName]]} {
    return 1
  }
  if {[regexp {^(scan_enable_|clkbuf|clkload|clknet|delaybuf|input|output|scan_)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

set candidates [$block getInsts]
set swept {}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[dict exists $swept $inst] || [output_loads $inst] != 0 || [protected $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      touch $net
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    dict set swept $inst [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend next [$driver getInst]
      }
    }
  }
  set candidates [lsort -unique $next]
}
set swept_names [lsort [dict values $swept]]
puts "ECO1: [llength $swept_names] gates without loads removed"
foreach name $swept_names {
  puts "ECO1 removed gate: $name"
}
set empty 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched [$net getName]
    dict unset new_nets [$net getName]
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "ECO1: $empty empty nets removed"

# No net may be left without a driver
set floating {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || ![llength [$net getITerms]]} continue
  if {[driver_of $net] eq ""} {
    lappend floating [$net getName]
  }
}
if {[llength $floating]} {
  error "ECO1: nets without a driver after the edit: [lrange $floating 0 19]"
}

# Placement of the new cells
# Each new cell goes to the centroid of the pins it connects to. Pins of start cells count on small nets only
# (on a large net only the driver counts), and the new cells' own places settle over a few rounds.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
for {set round 0} {$round < 12} {incr round} {
  set updated {}
  dict for {name clock_key} $new_cells {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set others [$net getITerms]
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } elseif {![dict exists $new_cells $other_name] && ([llength $others] <= 8 || [$other isOutputSignal])} {
          lassign [cell_center $other_inst] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set updated $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
  set position [dict merge $position $updated]
}
dict for {name clock_key} $new_cells {
  if {![dict exists $position $name]} {
    error "ECO1: no place found for $name"
  }
  set inst [$block findInst $name]
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock, scan enable and chain of each new flop
# A new flop takes the leaf clock net of the nearest flop on the same clock and clock gate, and the nearest
# scan-enable leaf.
proc clock_key {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::clock_keys [$net getName]]} {
      return [dict get $::clock_keys [$net getName]]
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      # Clones of a clock gate keep its name as their stem
      regsub {(_clone\d*|_leaf\d*)$} [$inst getName] "" stem
      return "gate:$stem"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc distance {a b} {
  lassign [cell_center $a] ax ay
  lassign [cell_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clock_keys {}
set flops_by_key {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_cells [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_keys [$net getName]]} {
    dict set clock_keys [$net getName] [clock_key $net]
  }
  dict lappend flops_by_key [dict get $clock_keys [$net getName]] $inst
}
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}

set new_flops {}
dict for {name clock_key} $new_cells {
  if {$clock_key eq ""} continue
  set inst [$block findInst $name]
  lappend new_flops $inst
  if {![dict exists $flops_by_key $clock_key]} {
    error "ECO1: no flop of the database is clocked from $clock_key"
  }
  set nearest ""
  foreach other [dict get $flops_by_key $clock_key] {
    set gap [distance $inst $other]
    if {$nearest eq "" || $gap < $best} {
      set nearest $other
      set best $gap
    }
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  connect [$inst findITerm CLK] $clock_net
  set leaf ""
  foreach other $enable_leaves {
    set gap [distance $inst $other]
    if {$leaf eq "" || $gap < $leaf_gap} {
      set leaf $other
      set leaf_gap $gap
    }
  }
  connect [$inst findITerm SE] [[$leaf findITerm Y] getNet]
  puts [format "ECO1 flop %s: clock %s (beside %s, %.1f um), scan enable %s" $name [$clock_net getName] \
    [$nearest getName] [expr {$best / 1000.0}] [$leaf getName]]
}

# Chain insertion
# A synchronizer's stages go in together, first stage ahead of the second, so that no link separates them. The
# place is the link between two flops of a chain on the same clock that adds the least length.
proc sync_partner {inst} {
  if {![regsub {first_stage} [$inst getName] second_stage partner]} {
    return ""
  }
  set other [[ord::get_db_block] findInst $partner]
  return [expr {$other eq "NULL" ? "" : $other}]
}
set inserted {}
foreach inst $new_flops {
  if {[dict exists $inserted [$inst getName]]} continue
  set group [list $inst]
  set partner [sync_partner $inst]
  if {$partner ne "" && [dict exists $new_cells [$partner getName]]} {
    lappend group $partner
  }
  if {[regexp {second_stage} [$inst getName]]} {
    regsub {second_stage} [$inst getName] first_stage first_name
    if {[dict exists $new_cells $first_name]} continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set inner 0
  for {set index 1} {$index < [llength $group]} {incr index} {
    incr inner [distance [lindex $group [expr {$index - 1}]] [lindex $group $index]]
  }
  set best ""
  dict for {chain entry} $chains {
    if {[lindex [dict get $entry header] 2] ne $clock} continue
    set members [dict get $entry members]
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
      set before [$block findInst [lindex $members $index]]
      set after [$block findInst [lindex $members [expr {$index + 1}]]]
      if {[regexp {first_stage} [$before getName]]} continue
      set cost [expr {[distance $before [lindex $group 0]] + $inner + [distance [lindex $group end] $after]
        - [distance $before $after]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set place [list $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: no chain on $clock for [$inst getName]"
  }
  lassign $place chain index
  set members [dict get $chains $chain members]
  set before [$block findInst [lindex $members $index]]
  set sink [chain_sink $chain [expr {$index + 1}]]
  set start [link_start [[$before findITerm QN] getNet] $sink]
  if {$start eq ""} {
    set start $sink
  }
  set previous [[$before findITerm QN] getNet]
  foreach flop $group {
    connect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [eco_name "[$flop getName]_qn"]]
      [$flop findITerm QN] connect $previous
      dict set new_nets [$previous getName] 1
    }
    dict set inserted [$flop getName] 1
  }
  connect $start $previous
  set names {}
  foreach flop $group {
    lappend names [$flop getName]
  }
  dict set chains $chain members [linsert $members [expr {$index + 1}] {*}$names]
  puts [format "ECO1 chain %s: %s after %s (%.1f um added)" $chain [join $names " "] [$before getName] \
    [expr {$best / 1000.0}]]
}
if {[dict size $inserted] != [llength $new_flops]} {
  error "ECO1: [expr {[llength $new_flops] - [dict size $inserted]}] new flops left out of the chains"
}

# Chain list of the ECO database
set handle [open $out/scan_chains.txt w]
puts $handle $chain_title
dict for {chain entry} $chains {
  set members [dict get $entry members]
  puts $handle "[dict get $entry header] [llength $members]"
  foreach name $members {
    puts $handle $name
  }
}
close $handle
elapsed "chains"

# Legalization of the new cells
# Every start cell is LOCKED for the legalizer and gets its own status back afterwards, so only new cells move.
proc legalize {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement
}
legalize

proc group_boxes {label} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} continue
    set group [expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : "repair"}]
    lassign [$inst getLocation] x y
    if {![dict exists $boxes $group]} {
      dict set boxes $group [list $x $y $x $y 0]
    }
    lassign [dict get $boxes $group] x0 y0 x1 y1 count
    dict set boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
      [expr {max($y1, $y)}] [incr count]]
  }
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1 count
    puts [format "ECO1 %s: %d new cells of %s within (%.2f, %.2f) to (%.2f, %.2f) um" $label $count $group \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
}
group_boxes "placed"
elapsed "placement"

# Parasitics
# Unchanged nets keep the wires that the release extraction saw, and new and touched nets get placement
# estimates. Clock nets keep their extraction too, since an estimate would shift every register on them.
# The estimator needs one full pass before it can estimate single nets.
estimate_parasitics -placement
if {$::env(TGR_ECO1_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TGR_ECO1_SPEF)
  }
}
proc sta_net {net} {
  return [get_nets -quiet [$net getName]]
}
proc estimate_eco_nets {} {
  foreach name [dict keys [dict merge $::touched $::new_nets]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set sta_net [sta_net $net]
    if {$sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
    }
  }
}
estimate_eco_nets
report_timing_state "after the edit"

# Repair
# Only paths through the new cells or the touched nets are repaired, one endpoint or net at a time, so that no
# other part of the release database changes. Slew and capacitance keep the flow's margins, hold the flow's
# margin at both corners.
proc eco_path {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [dict exists $::new_cells [$inst getName]]} {
      return 1
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set name [get_full_name $net]
      set db_net [[ord::get_db_block] findNet $name]
      if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK" && [dict exists $::touched [$db_net getName]]} {
        return 1
      }
    }
  }
  return 0
}
# Endpoints whose own net is new or touched, or that belong to a new flop, on a path below the margin. The
# repair then only buffers or resizes ahead of them.
proc eco_endpoints {delay margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    set own [expr {$net ne "NULL" && ([dict exists $::touched [$net getName]] || [dict exists $::new_nets [$net getName]])}]
    if {($own || [dict exists $::new_cells [$inst getName]]) && [eco_path $path_end]} {
      lappend pins $pin
    }
  }
  return $pins
}

set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
set nets_before_repair {}
foreach net [$block getNets] {
  dict set nets_before_repair [$net getName] 1
}

array set wire_keys {}
set max_length [rsz::check_max_wire_length [rsz::parse_max_wire_length wire_keys] false]
set repaired 0
foreach name [dict keys [dict merge $touched $new_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set sta_net [sta_net $net]
  if {$sta_net ne ""} {
    rsz::repair_net_cmd $sta_net $max_length $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
    incr repaired
  }
}
puts "ECO1: slew and capacitance repaired on $repaired nets"
estimate_eco_nets

# A start cell may only change threshold voltage: any other size that the setup repair gives one is undone.
proc keep_start_sizes {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    set master [lindex [dict get $::start_cells $name] 2]
    set new_master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_\w+$} $master ""] ne [regsub {_ASAP7_75t_\w+$} $new_master ""]} {
      puts "ECO1: $name back from $new_master to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
set setup_pins [eco_endpoints max $::env(SETUP_SLACK_MARGIN)]
puts "ECO1: [llength $setup_pins] endpoints of the new logic below the setup margin"
foreach pin $setup_pins {
  puts "ECO1 setup: [get_full_name $pin] at [get_property $pin slack_max] ps"
  rsz::repair_setup_pin $pin
}
keep_start_sizes

set hold_margin [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]
for {set round 0} {$round < 3} {incr round} {
  set hold_pins [eco_endpoints min $::env(HOLD_SLACK_MARGIN)]
  puts "ECO1 hold round $round: [llength $hold_pins] endpoints of the new logic below the hold margin"
  if {![llength $hold_pins]} break
  foreach pin $hold_pins {
    puts "ECO1 hold: [get_full_name $pin] at [get_property $pin slack_min] ps"
    rsz::repair_hold_pin $pin 0.0 $hold_margin 0 0.2 10
  }
  estimate_eco_nets
}

# Names of what the resizer created
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] && ![string match eco1_* $name]} {
    $inst rename [eco_name $name]
    dict set new_cells [$inst getName] ""
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before_repair $name] && ![string match eco1_* $name]} {
    $net rename [eco_name $name]
    incr renamed
  }
}
puts "ECO1: $renamed cells and nets from the repair renamed"

legalize
estimate_eco_nets
report_timing_state "after the repair"
group_boxes "final"

# Start cells may only have changed threshold voltage, in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] x y master
  lassign [$inst getLocation] new_x new_y
  set new_master [[$inst getMaster] getName]
  if {$new_x != $x || $new_y != $y} {
    error "ECO1: start cell $name moved"
  }
  if {[regsub {_ASAP7_75t_\w+$} $master ""] ne [regsub {_ASAP7_75t_\w+$} $new_master ""]} {
    error "ECO1: start cell $name changed from $master to $new_master"
  }
}
elapsed "repair"

# Fill of the start back in place, except where a new cell stands. Every cell here is one row high, which the
# loop checks, so a fill cell can only meet new cells of its own row.
set new_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] != $row_height} {
    error "ECO1: new cell [$inst getName] is not one row high"
  }
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set handle [open $out/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
set fill_back 0
set fill_gone {}
foreach entry $start_fill {
  lassign $entry name master x y orient status
  set fill_master [$db findMaster $master]
  if {[$fill_master getHeight] != $row_height} {
    error "ECO1: fill cell $name is not one row high"
  }
  set width [$fill_master getWidth]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach box [dict get $new_boxes $y] {
      lassign $box x1 x2
      if {$x < $x2 && $x1 < $x + $width} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend fill_gone $name
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_back
}
puts "ECO1: $fill_back fill cells of the start back in place, [llength $fill_gone] under new cells"
foreach name $fill_gone {
  puts "ECO1 removed fill: $name"
}
global_connect
elapsed "fill"
if {[env_var_equals TGR_ECO1_DRY 1]} {
  write_db $out/eco1_dry.odb
  puts "ECO1: dry run ends before the route"
  exit 0
}

# Routing
# Wires go from every net whose pins changed or whose cells moved, and the global router routes those nets.
set moved {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lrange $entry 0 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO1: wires of $rerouted changed nets removed"
global_route -end_incremental -congestion_report_file $out/congestion_eco1.rpt

# The route is a stage of its own (eco/eco1_route.tcl): the guides of the dirty nets stay in the database
write_db $out/5_1_eco1_grt.odb
file copy -force $::env(TGR_ECO1_SDC) $out/5_1_grt.sdc
elapsed "done"
