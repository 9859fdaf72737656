# Two instances stacked across the top's channel, timed with the late and early Liberty models of one corner
#
#   VIEWS_LATE_LIB=LATE.lib VIEWS_EARLY_LIB=EARLY.lib VIEWS_CORNER=SS|FF VIEWS_STACK=DIRECTORY
#   VIEWS_REPORT=FILE.txt [VIEWS_CHANNEL_UM=10] sta -threads 4 -exit -no_splash scripts/views/stack.tcl
#
# The lower instance's north outputs drive the upper instance's south inputs. Each clock reaches the clock pins
# of both instances at the same time, which the SoC clock tree must provide.

source [file join [file dirname [info script]] block.tcl]
source [file join [file dirname [info script]] model_ports.tcl]

set late_model [setting VIEWS_LATE_LIB]
set early_model [setting VIEWS_EARLY_LIB]
need_file $late_model "late model (VIEWS_LATE_LIB)"
need_file $early_model "early model (VIEWS_EARLY_LIB)"
set corner [setting VIEWS_CORNER]
set directory [setting VIEWS_STACK]
set report [setting VIEWS_REPORT]
if {$directory eq "" || $report eq ""} {
  fail "no output directory or report (VIEWS_STACK, VIEWS_REPORT)"
}
file mkdir $directory
set channel_length [setting VIEWS_CHANNEL_UM 10]

set ports {}
foreach port [read_models $late_model $early_model] {
  dict set ports [lindex $port 0] [lrange $port 1 end]
}

# Crossing buses: every north output and the south input of the same name and width
set crossings {}
foreach {output input} {image_out_ image_in_ dram_write_out dram_write_in} {
  set found 0
  foreach name [lsort [dict keys $ports]] {
    if {![string match ${output}* $name]} {
      continue
    }
    set partner [string map [list $output $input] $name]
    if {![dict exists $ports $partner]} {
      fail "$name has no input $partner"
    }
    lassign [dict get $ports $name] direction msb lsb
    if {$direction ne "output" || [dict get $ports $partner] ne [list input $msb $lsb]} {
      fail "$name and $partner differ in direction or width"
    }
    lappend crossings [list $name $partner $msb $lsb]
    incr found
  }
  if {$found == 0} {
    fail "no ports ${output}* in $late_model"
  }
}
foreach name [dict keys $ports] {
  if {[regexp {^(image_in_|dram_write_in)} $name] && [lsearch -index 1 $crossings $name] < 0} {
    fail "south input $name is driven by no north output"
  }
}

# Netlist: the lower instance's south inputs and the upper one's north outputs are top ports, and the other
# pins of both stay open.
set netlist $directory/stack.v
set out [open $netlist w]
set top_ports {clk_core clk_fab}
foreach crossing $crossings {
  lappend top_ports [lindex $crossing 1] [lindex $crossing 0]
}
puts $out "module balalaika_tgr_stack ([join $top_ports {, }]);"
puts $out "  input clk_core;"
puts $out "  input clk_fab;"
foreach crossing $crossings {
  lassign $crossing output input msb lsb
  puts $out "  input [bus_range $msb $lsb]$input;"
  puts $out "  output [bus_range $msb $lsb]$output;"
  puts $out "  wire [bus_range $msb $lsb]channel_$output;"
}
foreach {instance side} {u_lower lower u_upper upper} {
  set connections {".clk_core(clk_core)" ".clk_fab(clk_fab)"}
  foreach crossing $crossings {
    lassign $crossing output input
    if {$side eq "lower"} {
      lappend connections ".$input\($input\)" ".$output\(channel_$output\)"
    } else {
      lappend connections ".$input\(channel_$output\)" ".$output\($output\)"
    }
  }
  puts $out "  balalaika_tgr $instance ([join $connections {, }]);"
}
puts $out "endmodule"
close $out

# Channel wire
# Each crossing net is a straight wire of the channel's length, one pi section. Setup takes it on M5 and hold
# on M7, the slower and the faster of the two pin layers.
set layers {}
set stream [open $platform/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M5|M7) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    dict set layers $layer [list [expr {$ohms * $channel_length}] [expr {$farads * $channel_length}]]
  }
}
close $stream
if {[dict size $layers] != 2} {
  fail "no M5 and M7 values in $platform/setRC.tcl"
}

foreach layer {M5 M7} {
  lassign [dict get $layers $layer] wire_resistance wire_capacitance
  set out [open $directory/channel_$layer.spef w]
  puts $out "*SPEF \"IEEE 1481-1998\""
  puts $out "*DESIGN \"balalaika_tgr_stack\""
  puts $out "*DATE \"\""
  puts $out "*VENDOR \"\""
  puts $out "*PROGRAM \"stack.tcl\""
  puts $out "*VERSION \"1\""
  puts $out "*DESIGN_FLOW \"\""
  puts $out "*DIVIDER /"
  puts $out "*DELIMITER :"
  puts $out "*BUS_DELIMITER \[ \]"
  puts $out "*T_UNIT 1 PS"
  puts $out "*C_UNIT 1 FF"
  puts $out "*R_UNIT 1 KOHM"
  puts $out "*L_UNIT 1 HENRY"
  set bits 0
  foreach crossing $crossings {
    lassign $crossing output input msb lsb
    if {$msb eq ""} {
      set members [list [list $output $input]]
    } else {
      set members {}
      for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        lappend members [list "$output\[$index\]" "$input\[$index\]"]
      }
    }
    foreach member $members {
      lassign $member driver load
      puts $out ""
      puts $out "*D_NET channel_$driver [format %.4f $wire_capacitance]"
      puts $out "*CONN"
      puts $out "*I u_lower:$driver O"
      puts $out "*I u_upper:$load I"
      puts $out "*CAP"
      puts $out "1 u_lower:$driver [format %.4f [expr {$wire_capacitance / 2}]]"
      puts $out "2 u_upper:$load [format %.4f [expr {$wire_capacitance / 2}]]"
      puts $out "*RES"
      puts $out "1 u_lower:$driver u_upper:$load [format %.5f $wire_resistance]"
      puts $out "*END"
      incr bits
    }
  }
  close $out
}

read_verilog $netlist
link_design balalaika_tgr_stack
read_spef -max $directory/channel_M5.spef
read_spef -min $directory/channel_M7.spef
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_fab -period 1876 [get_ports clk_fab]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]
# The clocks are propagated over the top's ideal wires, so both clock pins see them at time 0. An ideal clock
# would put the registers inside each model at time 0 instead and shift the pins by the model's clock tree
# paths, early for one instance and late for the other.
set_propagated_clock [all_clocks]
puts [format "VIEWS: %s and %s at %s, %d crossing bits" [file tail $late_model] [file tail $early_model] \
  $corner $bits]
dict for {layer values} $layers {
  puts [format "VIEWS: channel on %s, %.3f kohm and %.3f fF" $layer {*}$values]
}

# Setup and hold at every south input of the upper instance
set out [open $report w]
puts $out "Two stacked instances timed with [file tail $late_model] (setup) and [file tail $early_model] (hold)"
dict for {layer values} $layers {
  puts $out [format "channel for %s: %.0f um of %s, %.3f kohm and %.3f fF on each crossing net" \
    [expr {$layer eq "M5" ? "setup" : "hold"}] $channel_length $layer {*}$values]
}
puts $out "clocks: at both instances' clock pins at 0 ps, over ideal top wires"
puts $out ""
puts $out [format "%-10s %-9s %5s %11s %10s" path clock bits "setup (ps)" "hold (ps)"]
set failed 0
set worst_pins {}
foreach {label pattern clock} {broadcast image_in_* clk_core "DRAM bus" dram_write_in* clk_fab} {
  set pins [get_pins u_upper/$pattern]
  set setup ""
  set hold ""
  set unconstrained {}
  foreach pin $pins {
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {![string is double -strict $setup_slack] || abs($setup_slack) > 1e6
        || ![string is double -strict $hold_slack] || abs($hold_slack) > 1e6} {
      lappend unconstrained [get_full_name $pin]
      continue
    }
    if {$setup eq "" || $setup_slack < [lindex $setup 0]} {
      set setup [list $setup_slack [get_full_name $pin]]
    }
    if {$hold eq "" || $hold_slack < [lindex $hold 0]} {
      set hold [list $hold_slack [get_full_name $pin]]
    }
  }
  if {[llength $pins] == 0 || $setup eq ""} {
    puts $out [format "%-10s %-9s %5d %11s %10s" $label $clock 0 - -]
    puts "VIEWS STACK FAIL: no $label paths at $corner"
    incr failed
    continue
  }
  puts $out [format "%-10s %-9s %5d %11.1f %10.1f" $label $clock [llength $pins] [lindex $setup 0] [lindex $hold 0]]
  puts [format "VIEWS STACK %s %s: %d bits, setup %.1f ps at %s, hold %.1f ps at %s" $corner $label \
    [llength $pins] [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
  if {[llength $unconstrained]} {
    puts "VIEWS STACK FAIL: [llength $unconstrained] $label inputs have no path, e.g. [lindex $unconstrained 0]"
    incr failed
  }
  foreach value [list $setup $hold] {
    if {[lindex $value 0] < 0} {
      puts "VIEWS STACK FAIL: negative slack [format %.1f [lindex $value 0]] ps at [lindex $value 1]"
      incr failed
    }
  }
  lappend worst_pins [lindex $setup 1] max [lindex $hold 1] min
}
close $out

foreach {pin side} $worst_pins {
  report_checks -to [get_pins $pin] -path_delay $side -format full_clock -fields {slew cap} -digits 1 >> $report
}
if {$failed} {
  fail "stacked instances at $corner: $failed failures, see $report"
}
puts "VIEWS STACK PASS $corner: both crossings meet setup and hold"
