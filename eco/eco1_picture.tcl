# Boxes of the area that ECO 1 changed, for scripts/unit_picture.py: cells that the ECO added, cells of the release
# database that it removed (drawn where they stood), cells that it swapped to another threshold voltage, and the
# unchanged cells around them. The window is the box around every added and removed cell, 5 um wider on each side.
#
#   TGR_ECO1_START=release.odb TGR_ECO1_RESULT=eco.odb TGR_PICTURE_BOXES=OUT.txt \
#     openroad -exit -no_splash eco/eco1_picture.tcl

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    puts "PICTURE FAIL: no block in $path"
    exit 1
  }
  return $block
}
set start [load $::env(TGR_ECO1_START)]
set result [load $::env(TGR_ECO1_RESULT)]
set units [expr {double([[$start getTech] getDbUnitsPerMicron])}]

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] [expr {[$box xMax] / $::units}] \
    [expr {[$box yMax] / $::units}]]
}
proc physical {inst} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]
}

set old {}
foreach inst [$start getInsts] {
  dict set old [$inst getName] [list [box_um $inst] [[$inst getMaster] getName] [physical $inst]]
}
set shapes {}
set changed {}
foreach inst [$result getInsts] {
  set name [$inst getName]
  if {[physical $inst]} {
    lappend shapes [list [box_um $inst] "fill and taps"]
    continue
  }
  if {![dict exists $old $name]} {
    lappend shapes [list [box_um $inst] "added"]
    lappend changed [box_um $inst]
  } elseif {[lindex [dict get $old $name] 1] ne [[$inst getMaster] getName]} {
    lappend shapes [list [box_um $inst] "threshold swapped"]
  } else {
    lappend shapes [list [box_um $inst] "unchanged"]
  }
}
set removed 0
dict for {name entry} $old {
  lassign $entry box master fill
  if {!$fill && [$result findInst $name] eq "NULL"} {
    lappend shapes [list $box "removed"]
    lappend changed $box
    incr removed
  }
}
if {![llength $changed]} {
  puts "PICTURE FAIL: no cell added or removed"
  exit 1
}

lassign [lindex $changed 0] x0 y0 x1 y1
foreach box $changed {
  lassign $box a b c d
  set x0 [expr {min($x0, $a)}]
  set y0 [expr {min($y0, $b)}]
  set x1 [expr {max($x1, $c)}]
  set y1 [expr {max($y1, $d)}]
}
set x0 [expr {$x0 - 5}]
set y0 [expr {$y0 - 5}]
set x1 [expr {$x1 + 5}]
set y1 [expr {$y1 + 5}]

set out [open $::env(TGR_PICTURE_BOXES) w]
puts $out [format "window %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
set count 0
foreach shape $shapes {
  lassign $shape box label
  lassign $box a b c d
  if {$c < $x0 || $a > $x1 || $d < $y0 || $b > $y1} continue
  puts $out [format "%.3f %.3f %.3f %.3f %s" $a $b $c $d $label]
  incr count
}
close $out
puts [format "PICTURE: %d cells in the window (%.1f, %.1f) to (%.1f, %.1f) um, %d added and %d removed in all" \
  $count $x0 $y0 $x1 $y1 [expr {[llength $changed] - $removed}] $removed]
