# Port figures of the Liberty models, timed in a netlist that holds one instance at the flat boundary
#
#   VIEWS_LATE_LIB=LATE.lib VIEWS_EARLY_LIB=EARLY.lib VIEWS_BOUNDARY=FILE.sdc VIEWS_NETLIST=FILE.v
#   VIEWS_FIGURES=FILE.txt sta -threads 4 -exit -no_splash scripts/views/model_figures.tcl

source [file join [file dirname [info script]] block.tcl]
source [file join [file dirname [info script]] model_ports.tcl]
source [file join [file dirname [info script]] figures.tcl]

set late_model [setting VIEWS_LATE_LIB]
set early_model [setting VIEWS_EARLY_LIB]
set boundary [setting VIEWS_BOUNDARY]
need_file $late_model "late model (VIEWS_LATE_LIB)"
need_file $early_model "early model (VIEWS_EARLY_LIB)"
need_file $boundary "boundary constraints (VIEWS_BOUNDARY)"
set netlist [setting VIEWS_NETLIST]
set figures [setting VIEWS_FIGURES]
if {$netlist eq "" || $figures eq ""} {
  fail "no output files (VIEWS_NETLIST, VIEWS_FIGURES)"
}

# The late model times setup and the early one hold, as at the top.
set ports [read_models $late_model $early_model]

# One instance, every pin on a top port of the same name
set out [open $netlist w]
set names {}
foreach port $ports {
  lappend names [lindex $port 0]
}
puts $out "module balalaika_tgr_single ([join $names {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $out "  $direction [bus_range $msb $lsb]$name;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $out "  balalaika_tgr u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $netlist
link_design balalaika_tgr_single
read_sdc $boundary
set count [write_figures $figures]
if {$count == 0} {
  fail "no constrained port paths through the model"
}
puts "VIEWS: $count model port figures from [file tail $late_model] and [file tail $early_model]"
