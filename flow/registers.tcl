# ==============================================================================
# registers.tcl  Ports, instances and the registers that face an interface
# ==============================================================================

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc instance_name {pin} {
  string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]-1
}

proc clock_pin {pin} {
  if {[is_port $pin]} {
    return ""
  }
  foreach name {CLK A_CLK} {
    set found [get_pins -quiet [instance_name $pin]/$name]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc is_macro {instance} {
  [[[ord::get_db_block] findInst $instance] getMaster] isBlock
}

# By the pin's own instance, since a database read from DEF keeps the
# escapes in its instance names
proc is_macro_pin {pin} {
  if {[is_port $pin]} {
    return 0
  }
  [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# The registers that face an interface: the clock pins of the registers fed
# by its input ports and of those that drive its output ports
proc interface_registers {pattern} {
  set found [dict create]
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {$inputs ne ""} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set clock [clock_pin $pin]
      if {$clock ne "" && ![is_macro_pin $clock]} {
        dict set found [get_full_name $clock] $clock
      }
    }
  }
  if {$outputs ne ""} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set clock [clock_pin $pin]
      if {$clock ne "" && ![is_macro_pin $clock]} {
        dict set found [get_full_name $clock] $clock
      }
    }
  }
  return [dict values $found]
}

# The clock latencies of the given register clock pins, by the latency
# procedure of the script that reads this file; pins that the clock does not
# reach are left out
proc register_latencies {pins clock} {
  set times {}
  foreach pin $pins {
    set time [latency $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}
