# Outline: a rectangle 1.5 times as wide as high, sized at RTL freeze for TGR_UTILIZATION percent of the
# standard cells and the SRAMs together.

set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze. A netlist that no longer fits it at the starting utilization stops here.
set width $::env(TGR_DIE_WIDTH)
set height $::env(TGR_DIE_HEIGHT)
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]
puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $sram_area $width $height $utilization]
if {$utilization > $::env(TGR_UTILIZATION) + 1.0} {
  error [format "utilization %.2f%% is above the %s%% the frozen outline was sized for" $utilization $::env(TGR_UTILIZATION)]
}

# The block abuts its neighbours and has no ring. The core keeps clear of the south and north edges, since a rail
# on the die edge lies half outside it and gets no vias to the straps. The south inset also keeps the SRAM pins,
# which sit on the core's south edge, on the M4 tracks.
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 $::env(TGR_CORE_INSET_SOUTH) $width [expr {$height - $::env(TGR_CORE_INSET_NORTH)}]]
unset -nocomplain ::env(CORE_UTILIZATION)
