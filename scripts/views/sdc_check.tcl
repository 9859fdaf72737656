# Port figures of the routed block from its hand-off constraints alone, in plain OpenSTA
#
#   VIEWS_NETLIST=FILE.v VIEWS_CORNER=SS|TT|FF VIEWS_SPEF=FILE.spef VIEWS_HANDOFF_SDC=FILE.sdc
#   VIEWS_FIGURES=FILE.txt sta -threads 4 -exit -no_splash scripts/views/sdc_check.tcl

source [file join [file dirname [info script]] block.tcl]
source [file join [file dirname [info script]] figures.tcl]

set corner [setting VIEWS_CORNER]
if {$corner ni {SS TT FF}} {
  fail "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
set netlist [setting VIEWS_NETLIST]
set spef [setting VIEWS_SPEF]
set handoff [setting VIEWS_HANDOFF_SDC]
need_file $netlist "netlist (VIEWS_NETLIST)"
need_file $spef "SPEF (VIEWS_SPEF)"
need_file $handoff "hand-off constraints (VIEWS_HANDOFF_SDC)"
set figures [setting VIEWS_FIGURES]
if {$figures eq ""} {
  fail "no output file (VIEWS_FIGURES)"
}

read_corner_libraries $corner
read_verilog $netlist
link_design balalaika_tgr
read_spef $spef
read_sdc $handoff

# The sign-off procedures must not have come in by another way.
foreach name {at_mean_arrival mean_clock_arrival ::clock_arrival::measure} {
  if {[info commands $name] ne ""} {
    fail "$name is defined in a session that should not know it"
  }
}

set count [write_figures $figures]
if {$count == 0} {
  fail "no constrained port paths"
}
puts "VIEWS: $count port figures from [file tail $handoff] alone"
