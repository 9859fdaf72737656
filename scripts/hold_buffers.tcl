# Hold buffers of a database by the kind of path they delay
#
# A chain of hold buffers (instances named hold*) is counted once under the first class that fits: port (it
# starts at an input port or its port buffer), SRAM pin (one of its final loads is a macro pin), scan link (every
# final load is an SI pin) or functional.

read_db $::env(TGR_HOLD_DB)
set block [ord::get_db_block]

proc final_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 64} {
      lappend loads {*}[final_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend loads sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads scan
    } else {
      lappend loads other
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  return $loads
}

proc chain_size {inst} {
  set size 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      incr size [chain_size [$iterm getInst]]
    }
  }
  return $size
}

set counts [dict create port 0 sram 0 scan 0 functional 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set input [[$inst findITerm A] getNet]
  set from_port [llength [$input getBTerms]]
  set head 1
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match hold* [$driver getName]]} {
      set head 0
    }
    if {[regexp {^input\d+$} [$driver getName]]} {
      set from_port 1
    }
  }
  if {!$head} continue

  set loads [final_loads [[$inst findITerm Y] getNet] 0]
  if {$from_port || "port" in $loads} {
    set class port
  } elseif {"sram" in $loads} {
    set class sram
  } elseif {[llength $loads] && [lsort -unique $loads] eq "scan"} {
    set class scan
  } else {
    set class functional
  }
  dict incr counts $class [chain_size $inst]
}

if {!$total} {
  puts "HOLD BUFFERS FAIL: no hold buffers in $::env(TGR_HOLD_DB), which must be a database after the clock tree"
  exit 1
}
set counted [tcl::mathop::+ {*}[dict values $counts]]
if {$counted != $total} {
  puts "HOLD BUFFERS FAIL: $counted of $total buffers classified"
  exit 1
}
puts [format "HOLD BUFFERS: %d in all: %d port, %d SRAM pin, %d scan link, %d functional" $total \
  [dict get $counts port] [dict get $counts sram] [dict get $counts scan] [dict get $counts functional]]
