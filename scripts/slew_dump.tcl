# Slew at SS of every pin above 150 ps, for make slew-ratio
#
# Runs inside the flow's own session (its run target), which loads the libraries and the platform's wire values.
# TGR_SLEW_DB and TGR_SLEW_SDC name a database and its constraints in the run's results. With TGR_SLEW_SPEF the
# parasitics are read from that file at the slow corner, else estimated from the database's global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TGR_SLEW_DB) $::env(TGR_SLEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TGR_SLEW_SPEF)] && $::env(TGR_SLEW_SPEF) ne ""} {
  if {![file exists $::env(TGR_SLEW_SPEF)]} {
    error "slew_dump: no SPEF $::env(TGR_SLEW_SPEF)"
  }
  read_spef -corner slow $::env(TGR_SLEW_SPEF)
} else {
  estimate_parasitics -global_routing
}
set out [open $::env(TGR_SLEW_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 150.0} {
    puts $out "[get_full_name $pin] $slew"
    incr count
  }
}
close $out
puts "slew_dump: $count pins above 150 ps in $::env(TGR_SLEW_OUT)"
exit
