# ==============================================================================
# clocks.tcl  Trunk, branch and clock padding procs
# ==============================================================================

# ==============================================================================
# Geometry
# ==============================================================================

# Centroid {x y} in database units of the register clock pins of a clock
proc clock_sink_centroid {clock} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc add_clock_buffer {name master_name xy input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}[snap_to_row {*}$xy]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

# ==============================================================================
# Trunk
# ==============================================================================

# Buffers a clock from its port to a root: north from the port, then east to
# the turn point and on to the target. Every load of the port moves to the
# root net. Returns the buffers, the root net and the net that feeds the last
# buffer, where early branches are taken off.
proc build_trunk {port target lane {turn ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  if {$turn eq ""} {
    set turn $target
  }

  # Corners of the way, lifted by the lane so that parallel trunks keep apart
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set lift [expr {4 * $lane * $row}]
  set corners [list $start \
    [list [lindex $start 0] [expr {[lindex $turn 1] + $lift}]] \
    [list [lindex $turn 0] [expr {[lindex $turn 1] + $lift}]] \
    [list [lindex $target 0] [expr {[lindex $turn 1] + $lift}]] \
    $target]

  # Stations every trunk step along the way, the last at the target
  set step [expr {$::cts(trunk_step) * $dbu}]
  set stations {}
  set left $step
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set done 0.0
    while {$length - $done >= $left} {
      set done [expr {$done + $left}]
      set share [expr {$done / $length}]
      lappend stations [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
      set left $step
    }
    set left [expr {$left - ($length - $done)}]
  }
  if {[llength $stations] == 0 || $left < $step / 4} {
    lappend stations $target
  } else {
    lset stations end $target
  }

  # First buffer beside the port, one at each station
  set stations [linsert $stations 0 [list [lindex $start 0] [expr {[lindex $start 1] + 2 * $row}]]]
  set cells {}
  set input $port_net
  set nets [list $port_net]
  set index 0
  foreach station $stations {
    incr index
    set output [odb::dbNet_create $block ${port}_trunk_${index}_net]
    $output setSigType CLOCK
    lappend cells [add_clock_buffer ${port}_trunk_$index $::cts(trunk_buffer) $station $input $output]
    set feed $input
    set input $output
    lappend nets $output
  }
  set root [lindex $nets end]
  set nets [lrange $nets 0 end-1]

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }

  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_net_routing -layers $::cts(trunk_layers) [get_nets [lmap net $nets {$net getName}]]
  puts [format "Trunk: %s, %d buffers to (%.1f, %.1f) um" $port [llength $cells] \
    [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]]

  return [dict create cells $cells root [$root getName] feed $feed \
    feed_pin [[lindex $cells end] getName]/A]
}

# One buffer at the centroid of the pins it is to drive, fed from a trunk net.
# Nets take a suffix of their own, because a netlist reader refuses a cell
# and a net of the same name.
# The pins join its net later.
proc build_branch {feed pins name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return [add_clock_buffer $name $::cts(trunk_buffer) $centre $feed $net]
}

# ==============================================================================
# Latency
# ==============================================================================

# Clock latency of a pin's rising edge at one corner, midway between its early
# and late arrival
proc clock_arrival {pin corner} {
  with_output_to_variable ::arrival_text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins of clock_a on paths to or from clock_b
proc crossing_registers {clock_a clock_b} {
  set found {}
  foreach {from to side} [list $clock_a $clock_b startpoint $clock_b $clock_a endpoint] {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set inst [[get_property $path $side] instance]
      foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no paths between $clock_a and $clock_b"
  }
  return [dict values $found]
}

# ==============================================================================
# Padding
# ==============================================================================

# Puts delay cells in front of load_pin until the mean latency of the
# measured pins reaches the target, within the tolerance. Each cell's delay
# is read back from the timer; one that overshoots is taken out again and the
# next smaller one is tried.
proc pad_clock {load_pin measured target tolerance corner} {
  set added {}
  set cells $::cts(delay_cells)
  set measured [get_pins $measured]
  for {set round 0} {$round < 24 && [llength $cells] > 0} {incr round} {
    set now [mean_arrival $measured $corner]
    if {$now >= $target - $tolerance} {
      break
    }
    set cell [lindex $cells 0]
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -buffer_name clock_pad]
    estimate_parasitics -placement
    if {[mean_arrival $measured $corner] > $target + $tolerance} {
      remove_buffers [list [get_full_name $inst]]
      estimate_parasitics -placement
      set cells [lrange $cells 1 end]
    } else {
      lappend added [get_full_name $inst]
    }
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  return [list [mean_arrival $measured $corner] $added]
}

# The macro's read data flops are the register bits of its wrapper. The lead
# is aimed at the middle of their spread, so that the earliest and the latest
# flop both keep it within its range.
proc set_sram_lead {iterm corner} {
  set macro [[$iterm getInst] getName]
  set wrapper [string range $macro 0 end-[string length .u_macro]]
  set flops [get_pins -quiet "${wrapper}.rdata*/CLK"]
  if {[llength $flops] == 0} {
    error "no read data flops beside $macro"
  }
  set clock_pin [get_pins "$macro/A_CLK"]

  # A buffer at the pin gives the long branch wire a sharp edge, and the
  # delay cells go in ahead of it.
  set driver [insert_buffer -buffer_cell $::cts(sram_driver) -load_pins $clock_pin -buffer_name sram_clock]
  estimate_parasitics -placement
  set arrivals [lmap pin $flops {clock_arrival $pin $corner}]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set target [expr {$middle - $::cts(sram_lead)}]
  lassign [pad_clock [get_full_name $driver]/A $clock_pin $target $::cts(sram_lead_tolerance) $corner] reached added
  set_dont_touch $driver
  set reached [trim_sram_chain $macro $target $corner]
  puts [format "SRAM lead: %-34s flops %.3f to %.3f ns, clock pin %.3f ns, lead %.3f to %.3f ns, %d delay cells" \
    $macro [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $reached \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $reached}] [expr {[tcl::mathfunc::max {*}$arrivals] - $reached}] [llength $added]]
}

# The delay cells step in 50 ps or more, so the last few picoseconds come
# from swapping one cell of the chain for another delay cell or buffer size.
# The single swap that brings the pin nearest the target stays, twice over.
proc trim_sram_chain {macro target corner} {
  set clock_pin [get_pins $macro/A_CLK]
  set masters [concat $::cts(delay_cells) $::cts(sram_driver_sizes)]
  for {set pass 0} {$pass < 2} {incr pass} {
    set best_error [expr {abs([clock_arrival $clock_pin $corner] - $target)}]
    if {$best_error <= $::cts(sram_trim_limit)} {
      break
    }
    set best {}
    foreach inst [sram_clock_chain $macro] {
      set cell [get_cells [$inst getName]]
      set original [get_property $cell ref_name]
      unset_dont_touch $cell
      foreach master $masters {
        if {$master eq $original} {
          continue
        }
        replace_cell $cell $master
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $clock_pin $corner] - $target)}]
        if {$error < $best_error} {
          set best [list $cell $master]
          set best_error $error
        }
      }
      replace_cell $cell $original
      set_dont_touch $cell
    }
    if {[llength $best] == 0} {
      break
    }
    lassign $best cell master
    unset_dont_touch $cell
    replace_cell $cell $master
    set_dont_touch $cell
    estimate_parasitics -placement
  }
  return [clock_arrival $clock_pin $corner]
}

proc balance_trunk {feed_pin padded_pins reference_pins corner} {
  set root [[get_pins $feed_pin] instance]
  unset_dont_touch $root
  set target [mean_arrival $reference_pins $corner]
  lassign [pad_clock $feed_pin $padded_pins $target $::cts(axil_balance) $corner] reached added
  set_dont_touch $root
  puts [format "Clock balance: %.3f ns against %.3f ns, %d delay cells" $reached $target [llength $added]]
}

# ==============================================================================
# Clock ECO
# ==============================================================================

# The SRAM driver and its delay cells, from the clock pin back to the branch
proc sram_clock_chain {macro} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [[$block findInst $macro] findITerm A_CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(sram_clock|clock_pad)} [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Moves an SRAM clock pin later (shift above 0) or earlier by the given time.
# Delay cells are taken out, smallest first, until the pin is no later than
# the target, and new ones go in where it then falls short.
proc shift_sram_clock {macro shift corner} {
  set clock_pin [get_pins $macro/A_CLK]
  set before [clock_arrival $clock_pin $corner]
  set target [expr {$before + $shift}]
  set tolerance $::cts(sram_lead_tolerance)
  set chain [sram_clock_chain $macro]
  if {[llength $chain] == 0} {
    error "no SRAM clock driver in front of $macro/A_CLK"
  }
  set driver [get_cells [[lindex $chain 0] getName]]
  unset_dont_touch $driver

  set pads {}
  foreach inst [lrange $chain 1 end] {
    set name [$inst getName]
    set delay [expr {[clock_arrival [get_pins $name/X] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
    lappend pads [list $name $delay]
  }
  foreach pad [lsort -real -increasing -index 1 $pads] {
    if {[clock_arrival $clock_pin $corner] <= $target} {
      break
    }
    set name [lindex $pad 0]
    unset_dont_touch [get_cells $name]
    remove_buffers [list $name]
    estimate_parasitics -placement
  }
  if {[clock_arrival $clock_pin $corner] < $target - $tolerance} {
    pad_clock [get_full_name $driver]/A $clock_pin $target $tolerance $corner
  }
  set_dont_touch $driver
  trim_sram_chain $macro $target $corner
  set after [clock_arrival $clock_pin $corner]
  puts [format "Clock ECO: %-34s clock pin %.3f to %.3f ns, asked %+.3f ns" $macro $before $after $shift]
}
