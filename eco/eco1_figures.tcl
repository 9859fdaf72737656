# Figures of an ECO database against the release database: cells added, removed, moved and resized, and nets
# whose wires differ. Fill cells (fillers and decaps) are counted apart.

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set start [load $::env(TGR_ECO1_START)]
set result [load $::env(TGR_ECO1_RESULT)]

proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}
# Fill: every master of class CORE SPACER (fillers and decaps)
set fill_masters {}
foreach lib [[$start getDb] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      dict set fill_masters [$master getName] 1
    }
  }
}
set before [cells $start]
set after [cells $result]

set figures {cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0 fill_added 0 fill_removed 0}
set listed {}
dict for {name entry} $after {
  set fill [dict exists $::fill_masters [lindex $entry 3]]
  if {![dict exists $before $name]} {
    dict incr figures [expr {$fill ? "fill_added" : "cells_added"}]
    if {!$fill} {
      lappend listed "added $name [lindex $entry 3] [expr {[lindex $entry 0] / 1000.0}] [expr {[lindex $entry 1] / 1000.0}]"
    }
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 0 2] ne [lrange $entry 0 2]} {
    dict incr figures cells_moved
    lappend listed "moved $name"
  }
  if {[lindex $old 3] ne [lindex $entry 3]} {
    dict incr figures cells_resized
    lappend listed "resized $name [lindex $old 3] [lindex $entry 3]"
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    set fill [dict exists $::fill_masters [lindex $entry 3]]
    dict incr figures [expr {$fill ? "fill_removed" : "cells_removed"}]
    if {!$fill} {
      lappend listed "removed $name [lindex $entry 3]"
    }
  }
}

# A net counts as rerouted when any entry of its wire differs
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
set old_wires {}
foreach net [$start getNets] {
  if {![$net isSpecial]} {
    dict set old_wires [$net getName] [wire_key $net]
  }
}
dict set figures nets_rerouted 0
dict set figures nets_new 0
dict set figures clock_nets_rerouted 0
foreach net [$result getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set key [wire_key $net]
  if {![dict exists $old_wires $name]} {
    dict incr figures nets_new
    lappend listed "new net $name"
  } elseif {[dict get $old_wires $name] ne $key} {
    dict incr figures nets_rerouted
    if {[$net getSigType] eq "CLOCK"} {
      dict incr figures clock_nets_rerouted
    }
    lappend listed "rerouted $name[expr {[$net getSigType] eq "CLOCK" ? " (clock)" : ""}]"
  }
}

set handle [open $::env(TGR_ECO1_FIGURES) w]
dict for {key value} $figures {
  puts "ECO1 figure $key = $value"
  puts $handle "$key = $value"
}
foreach line $listed {
  puts $handle "# $line"
}
close $handle
