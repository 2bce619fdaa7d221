# ==============================================================================
# path_report.tcl  Worst paths, named risks and clocks at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]
source [file join [file dirname [info script]] .. flow registers.tcl]

set corner $::env(CORNER)

# The stages time slow and fast alone. The typical corner is added here in the
# same way, with the kit's typical libraries and the nominal extraction, as
# sign-off times it.
if {![dict exists $::flow(corner_libs) typical]} {
  dict set ::flow(corner_libs) typical {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $::flow(rc_scale) typical]} {
  dict set ::flow(rc_scale) typical 1.0
}
lassign [dict get $::flow(corner_libs) $corner] cell_corner memory_corner

# ==============================================================================
# Design, parasitics and constraints
# ==============================================================================

read_timing_views $corner
set ::clock_tree_built 1
read_db $::env(DB_FILE)

# Shift mode joins at every corner, for the skew between the clock pins that
# it allows; its worst hold endpoints are listed at the fast corner. The first
# mode named takes the corner's scene, so func is named first.
set_mode func
set scenes [list $corner]
set libraries [list $kit_dir/lib/sg13g2_stdcell_${cell_corner}.lib]
foreach library [lsort [glob $kit_dir/lib/RM_IHPSG13_*_${memory_corner}.lib]] {
  lappend libraries $library
}
set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries
set_mode func
lappend scenes shift_$corner

# SPEF_DIR names another extraction, one file per cell corner, to time the
# layout with instead of the flow's.
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set parasitics $::env(SPEF_DIR)/$cell_corner.spef
  foreach scene $scenes {
    read_spef -corner $scene $parasitics
  }
} else {
  set parasitics "the flow's extraction, capacitance x [dict get $::flow(rc_scale) $corner]"
  extract_by_corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules paths_$corner
}

# The constraints come after the parasitics, as in sign-off, because the port
# budgets take their reference register from the clock arrival at the time
# they are read.
read_constraints
set wrapper $stage_dir/shift_mode_$corner.sdc
set channel [open $wrapper w]
puts $channel "source [file normalize $::env(SHIFT_SDC_FILE)]"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
set_mode shift
read_sdc -mode shift $wrapper
set_mode func

puts ""
puts "Path report of $::env(DB_FILE) at the $corner corner ($cell_corner), scenes $scenes"
puts "Parasitics: $parasitics"

# ==============================================================================
# Helpers
# ==============================================================================

# The clock domain of a register, named by the clock port that reaches it. In
# shift mode one scan clock drives all three ports, so the port tells the
# functional domain.
proc clock_domain {pin} {
  set clock_pin [clock_pin $pin]
  if {$clock_pin eq ""} {
    return none
  }
  foreach source [get_fanin -to $clock_pin -startpoints_only -flat] {
    if {[is_port $source]} {
      return [get_full_name $source]
    }
  }
  return none
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  if {[clock_domain $start] ne [clock_domain $end]} {
    return crossing
  }
  if {[is_macro_pin $start] || [is_macro_pin $end]
      || [regexp {\.u_(bank|ram)[0-9]+\.rdata\[} [get_full_name $start]]} {
    return "SRAM read"
  }
  if {[string match u_tx_balancer.* [get_full_name $start]]
      && [string match u_tx_balancer.* [get_full_name $end]]} {
    return "balancer loop"
  }
  return "reg to reg"
}

# Recovery and removal checks on the asynchronous resets are left out.
proc is_timing_check {path} {
  set end [get_property $path endpoint]
  expr {[is_port $end] || [get_property $end lib_pin_name] ni {RESET_B SET_B}}
}

proc worst_endpoints {delay scene count} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count [expr {4 * $count}] \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {[is_timing_check $path]} {
      lappend paths [list [get_property $path slack] $path]
    }
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
  set rank 0
  foreach entry $paths {
    set path [lindex $entry 1]
    puts [format "  %2d  %8.4f  %-13s %s" [incr rank] [get_property $path slack] [path_class $path] \
      [get_full_name [get_property $path endpoint]]]
    puts [format "  %26s from %s" "" [get_full_name [get_property $path startpoint]]]
  }
  return [lindex $paths 0 1]
}

proc register_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {$found eq ""} {
      error "no instance matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

# D pins of the named registers, or the named pins
proc data_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string match */* $pattern]} {
      set found [get_pins -quiet $pattern]
    } else {
      set found [get_pins -quiet $pattern/D]
    }
    if {$found eq ""} {
      error "no data pin matches $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Worst setup path into one stage of a named risk
proc stage {label from to} {
  set arguments [list -path_delay max -scenes $::corner -to [data_pins $to] -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend arguments -from [register_cells $from]
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} {
    error "no path reaches the stage $label"
  }
  puts [format "  %-44s %8.4f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Rising edge, midway between early and late arrival
proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# ==============================================================================
# Worst endpoints
# ==============================================================================

if {$corner eq "slow"} {
  puts ""
  puts "Ten worst setup endpoints, functional mode"
  puts "  rank   slack   class         endpoint"
  set worst_setup [worst_endpoints max $corner 10]
}

if {$corner eq "fast"} {
  foreach scene $scenes mode {func shift} {
    puts ""
    puts "Ten worst hold endpoints, mode $mode"
    puts "  rank   slack   class         endpoint"
    worst_endpoints min $scene 10
  }
}

# ==============================================================================
# Named risks
# ==============================================================================

# Transmit buffer read, edges 0 to 4 of the specification, section 3.6
if {$corner eq "slow"} {
  puts ""
  puts "Transmit buffer read, setup slack of each stage (ns)"
  stage "Request register to SRAM address" \
    {u_tx_fragmenter.read_addr* u_tx_fragmenter.read_valid*} \
    {u_tx_buffer.u_bank*.u_macro/A_ADDR* u_tx_buffer.u_bank*.u_macro/A_MEN u_tx_buffer.u_bank*.u_macro/A_REN
     u_tx_buffer.u_bank*.u_macro/A_WEN}
  stage "SRAM access to A_DOUT flop" {u_tx_buffer.u_bank*.u_macro} {u_tx_buffer.u_bank*.rdata*}
  stage "A_DOUT flop to bank multiplexer register" {} {u_tx_buffer.read_data[*}
  stage "Bank multiplexer register to fragmenter input" {} \
    {u_tx_fragmenter.input_data* u_tx_fragmenter.input_valid*}

  # Link choice, specification section 3.3: select in cycles 1 and 2, size in
  # cycle 3 with the mean beside it, update in cycle 4
  puts ""
  puts "Balancer select, size and update loop, setup slack of each stage (ns)"
  stage "Select, keys and first three levels" {} {u_tx_balancer.group_winner*}
  stage "Select, last three levels" {} {u_tx_balancer.winner_link* u_tx_balancer.winner_backlog*}
  stage "Mean, sum and reciprocal" {} {u_tx_balancer.mean_sum* u_tx_balancer.mean_reciprocal*}
  stage "Mean, product" {} {u_tx_balancer.mean[*}
  stage "Size, trim, length and header word" {} \
    {u_tx_balancer.fragment_length* u_tx_balancer.fragment_last* u_tx_balancer.fragment_slot*
     u_tx_balancer.fragment_link* u_tx_balancer.fragment_sequence* u_tx_balancer.header_write_data*}
  stage "Update, backlog, sum, sequence and slots" {} \
    {u_tx_balancer.backlog* u_tx_balancer.bundle_sum* u_tx_balancer.sequence_number*
     u_tx_balancer.bundle_previous* u_tx_balancer.slot_free*}
  stage "Update, packet state and phase" {} \
    {u_tx_balancer.packet_* u_tx_balancer.phase* u_tx_balancer.previous_link*}
}

# ==============================================================================
# Worst setup path
# ==============================================================================

if {$corner eq "slow"} {
  set endpoint [get_property $worst_setup endpoint]
  set start    [get_property $worst_setup startpoint]
  puts ""
  puts "Worst setup path, cell by cell"
  report_checks -path_delay max -scenes $corner -to $endpoint -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3

  # Cells of the data path and their loads
  set stages {}
  set previous ""
  set cells 0.0
  set wires 0.0
  foreach point [get_property $worst_setup points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      set delay [expr {$arrival - $previous}]
      set cells [expr {$cells + $delay}]
      lappend stages [list $delay [instance_name $pin] [get_property [get_cells [instance_name $pin]] ref_name] \
        [llength [get_pins -of_objects $net -filter "direction == input"]] \
        [get_property $net capacitance] [get_property $pin slew_max]]
    } elseif {$previous ne ""} {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set start_clock [clock_pin $start]
  set end_clock   [clock_pin $endpoint]
  if {$start_clock ne "" && $end_clock ne ""} {
    set launch [get_property $start_clock arrival_max_rise]
    puts [format "Launch clock %.3f ns (late) at %s, capture clock %.3f ns (early) at %s" \
      $launch [get_full_name $start_clock] [get_property $end_clock arrival_min_rise] [get_full_name $end_clock]]
    puts [format "Clock to output %.3f ns" [expr {[get_property [lindex [get_property $worst_setup points] 0] arrival] - $launch}]]
  }
  puts [format "Data path after the startpoint: cells %.3f ns over %d cells, wires %.3f ns" \
    $cells [llength $stages] $wires]
  puts "Slowest cells:"
  puts [format "  %-8s %-22s %-18s %6s %9s %9s" "delay" "instance" "cell" "fanout" "load (pF)" "slew (ns)"]
  foreach entry [lrange [lsort -real -decreasing -index 0 $stages] 0 5] {
    lassign $entry delay instance cell fanout load slew
    puts [format "  %-8.3f %-22s %-18s %6d %9.3f %9.3f" $delay $instance $cell $fanout $load $slew]
  }
}

# ==============================================================================
# Clock insertion delay
# ==============================================================================

# From each clock pin of the block to the clock pins of its registers. Clock
# gates are part of the tree, and the SRAM clock pins are listed apart.
puts ""
puts "Clock insertion delay from the block's pin, midway between early and late arrival (ns)"
puts [format "  %-10s %-15s %7s %8s %8s %8s" clock sinks count min mean max]
foreach clock {clk_core clk_axil clk_fr} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [instance_name $pin]
    if {[string match *lgcp* [get_property [get_cells $instance] ref_name]]} {
      continue
    }
    set time [latency $pin $clock]
    if {$time eq ""} {
      error "no rising $clock edge reaches [get_full_name $pin]"
    }
    if {[is_macro $instance]} {
      lappend memories $time
    } else {
      lappend registers $time
    }
  }
  foreach {kind times} [list registers $registers "SRAM clock pins" $memories] {
    if {[llength $times] == 0} {
      continue
    }
    puts [format "  %-10s %-15s %7d %8.3f %8.3f %8.3f" $clock $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
}

# ==============================================================================
# Port and crossing registers
# ==============================================================================

# The clk_core and clk_axil registers on the paths between the two clocks,
# as the chip balances them
proc crossing_clock_pins {from to} {
  set found [dict create]
  foreach {first second side} [list $from $to startpoint $to $from endpoint] {
    foreach path [find_timing_paths -path_delay max -scenes $::corner -from [get_clocks $first] \
                    -to [get_clocks $second] -group_path_count 100000 -endpoint_path_count 1] {
      set clock [clock_pin [get_property $path $side]]
      if {$clock ne ""} {
        dict set found [get_full_name $clock] $clock
      }
    }
  }
  return [dict values $found]
}

puts ""
puts "Clock arrival at the registers of each interface, midway between early and late arrival (ns)"
puts [format "  %-26s %-9s %7s %8s %8s %8s" registers clock count min mean max]
foreach {label clock pins} [list \
    "tm_ ports"              clk_core [interface_registers tm_*] \
    "fr_ ports"              clk_fr   [interface_registers fr_*] \
    "axil_ ports"            clk_axil [interface_registers axil_*] \
    "crossing, clk_core side" clk_core [crossing_clock_pins clk_core clk_axil] \
    "crossing, clk_axil side" clk_axil [crossing_clock_pins clk_axil clk_core]] {
  set times [register_latencies $pins $clock]
  if {[llength $times] == 0} {
    error "no $clock registers found for $label"
  }
  puts [format "  %-26s %-9s %7d %8.3f %8.3f %8.3f" $label $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# ==============================================================================
# clk_core and clk_axil
# ==============================================================================

# The two clocks are timed as one. A lag of clk_axil at its pin adds to the
# setup slack of core to axil paths and takes from their hold, and the other
# way round for axil to core paths.
# Worst setup and hold slack of the paths each way between two register
# sets in one scene, and the skew at the pins that they allow
proc pin_skew {title scene first second first_name second_name} {
  puts ""
  puts $title
  puts [format "  %-22s %9s %9s" paths setup hold]
  set slack [dict create]
  set ends  [dict create]
  foreach {name from to} [list "$first_name to $second_name" $first $second \
                               "$second_name to $first_name" $second $first] {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to \
                          -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        error "no $check path from [lindex $name 0] to [lindex $name 2] in $scene"
      }
      dict set slack $name $check [get_property $path slack]
      dict set ends $name $check "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    puts [format "  %-22s %9.4f %9.4f" $name [dict get $slack $name setup] [dict get $slack $name hold]]
    puts "    setup: [dict get $ends $name setup]"
    puts "    hold:  [dict get $ends $name hold]"
  }
  set forward  "$first_name to $second_name"
  set backward "$second_name to $first_name"
  set lag  [expr {min([dict get $slack $forward hold],  [dict get $slack $backward setup])}]
  set lead [expr {min([dict get $slack $forward setup], [dict get $slack $backward hold])}]
  puts [format "Allowed skew at the pins: %s up to %.3f ns after %s, up to %.3f ns before it" \
          $second_name $lag $first_name $lead]
}

set core [all_registers -clock clk_core]
set axil [all_registers -clock clk_axil]
set fr   [all_registers -clock clk_fr]
pin_skew "Paths between clk_core and clk_axil registers, worst slack (ns)" $corner $core $axil clk_core clk_axil

# ==============================================================================
# clk_core and clk_fr in shift mode
# ==============================================================================

# The scan clock drives all three pins in shift mode. The registers keep the
# functional domain of their pin, so a lag of the clk_fr pin adds to the setup
# slack of core to fr paths and takes from their hold, and the other way round
# for fr to core paths.
pin_skew "Paths between clk_core and clk_fr registers in shift mode, worst slack (ns)" shift_$corner \
  $core $fr clk_core clk_fr
