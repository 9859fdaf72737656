# Ports of a Liberty model cell as {name direction msb lsb}, with msb and lsb empty for a single bit

proc model_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    set direction [get_property $port direction]
    set msb ""
    set lsb ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {![regexp {\[(\d+)\]$} [get_name $member] -> index]} {
          fail "bus member [get_name $member] of $name has no index"
        }
        lappend indices $index
      }
      $members finish
      set msb [lindex $indices 0]
      set lsb [lindex $indices end]
    }
    lappend ports [list $name $direction $msb $lsb]
  }
  $iterator finish
  return $ports
}

proc bus_range {msb lsb} {
  if {$msb eq ""} {
    return ""
  }
  return "\[$msb:$lsb\] "
}

# Late model for max paths and early model for min paths, which must have the same ports
proc read_models {late early} {
  read_liberty -max $late
  read_liberty -min $early
  set ports {}
  foreach {side file} [list late $late early $early] {
    set cell [get_lib_cells -quiet *_${side}/balalaika_tgr]
    if {[llength $cell] != 1} {
      fail "$file holds no cell balalaika_tgr in a library named *_$side"
    }
    dict set ports $side [model_ports $cell]
  }
  if {[dict get $ports late] ne [dict get $ports early]} {
    fail "$late and $early differ in their ports"
  }
  return [dict get $ports late]
}
