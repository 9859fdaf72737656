# ECO 1, fill: the start's fill is back in place from the edit (eco/eco1.tcl), and new fill, named eco1_*, goes
# only into the gaps beside the new cells. The release's swap round has put RVT cells into the block since its
# own fill, and the filler places a gap's fill by the threshold voltage of the cells beside it, so the RVT
# versions of the flow's fill cells join the list.
#
# Inputs come from the environment: TGR_ECO1_OUT, the folder that holds 5_2_eco1_route.odb from eco/eco1_route.tcl
# and receives 5_3_fillcell.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set out $::env(TGR_ECO1_OUT)
read_db $out/5_2_eco1_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

set fill_masters $::env(FILL_CELLS)
foreach name $::env(FILL_CELLS) {
  set rvt [regsub {_(L|SL)$} $name _R]
  if {[$db findMaster $rvt] ne "NULL" && $rvt ni $fill_masters} {
    lappend fill_masters $rvt
  }
}
set before [llength [$block getInsts]]
filler_placement -prefix eco1_FILLER_ $fill_masters
puts "ECO1: [expr {[llength [$block getInsts]] - $before}] fill cells added beside the new cells"
global_connect
check_placement

write_db $out/5_3_fillcell.odb
