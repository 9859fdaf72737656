# Procedures shared by the view scripts, and the block session at one corner

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "missing $what '$path'"
  }
}

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7

# Kit libraries of one corner in every flavour that sign-off loads, and the SRAM's only view. The kit also
# ships a later SIMPLE RVT library at FF, so the date of each group is named as sign-off names it.
proc read_corner_libraries {corner} {
  set directory $::platform/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        fail "expected one $corner library for $group $flavour, found [llength $found]"
      }
      if {$group eq "SEQ"} {
        read_mended_clock_gates [lindex $found 0]
      } else {
        read_liberty [lindex $found 0]
      }
    }
  }
  read_liberty $directory/fakeram_256x128.lib
}

# The kit's ICG has a falling-only clock arc whose condition holds while the gate is held open, and OpenSTA then
# disables the gate's other arcs, so no rising edge passes and every register behind the gate goes untimed in
# shift mode. Sign-off reads the library without that condition, and so do we, from a temporary copy.
proc read_mended_clock_gates {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    fail "no held-open clock gate condition in $path"
  }
  set stream [file tempfile copy [file rootname [file tail $path]].lib]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
  file delete $copy
}

# Database, constraints, output loads and parasitics. The SDC is read before the clocks are propagated, so
# that port delays name their clock only: the model and the flat comparison replace every port delay anyway,
# and this skips the mean-arrival search of the sign-off procedures.
proc read_block {corner database sdc spef {loads {}}} {
  need_file $database "database (VIEWS_DB)"
  need_file $sdc "constraints (VIEWS_SDC)"
  if {$spef ne ""} {
    need_file $spef "SPEF (VIEWS_SPEF)"
  }
  suppress_message STA 1212
  read_corner_libraries $corner
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no block in $database"
  }

  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    dict set masters [$master getName] 1
  }
  foreach name [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      fail "no $corner Liberty view for $name"
    }
  }

  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The placement estimate builds each port's load into the port wire and ignores a later set_load, so the
  # loads of this session go on first. Without a list the outputs are unloaded, as the model wants them.
  set_load 0 [all_outputs]
  dict for {name load} $loads {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
      fail "$name is no output of the block"
    }
    set_load $load $port
  }

  source $::platform/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "VIEWS: [file tail $database] at $corner, [llength [get_cells *]] cells, parasitics from $parasitics"
  return $block
}
