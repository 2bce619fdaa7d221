# ==============================================================================
# clock_eco.tcl  SRAM clock leads and the clk_fr root set from the extracted layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] registers.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$::env(CLOCK_FROM).odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ==============================================================================
# Leads
# ==============================================================================

# The plan comes from the clock check on the extracted last stage. The router's
# own estimate reads the wire-heavy register tree slower than that
# extraction, so each move is taken as a difference, not as a target. Early
# leaf buffers of SRAM read flops get delay cells first, then the SRAM clock
# pins move by delay cells taken out or added.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement

set channel [open $::env(LEADS_FILE) r]
set plan [split [read $channel] "\n"]
close $channel

# Each leaf tries one cell after another ahead of it, buffers for small pads
# and a delay cell for large ones, and keeps the one whose added delay lands
# inside its window, nearest the middle. Resizing the
# leaf buffer was tried too: the router's estimate gave it up to 0.16 ns and
# the extraction next to nothing, while an inserted cell reads alike in both.
# The stronger buffers come first for windows narrower than a sg13g2_buf_4's
# delay, as under a leaf whose read flops spread over nearly the whole
# lead range.
set ::cts(leaf_pad_cells) {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# Distance of an added delay from the window, and inside it from its middle,
# so that any delay inside the window beats every one outside it. Falling
# short keeps the margin below the window, while passing it would break the
# upper lead, so a pad that passes it is never taken.
proc window_miss {delay low high} {
  if {$delay < $low} {
    return [expr {1.0 + $low - $delay}]
  }
  if {$delay > $high} {
    return [expr {2.0 + $delay - $high}]
  }
  return [expr {abs($delay - ($low + $high) / 2.0)}]
}

proc pad_leaf {driver loads low high corner} {
  set before [mean_arrival $loads $corner]
  set best [list "" [window_miss 0.0 $low $high]]
  foreach pad $::cts(leaf_pad_cells) {
    set inst [insert_buffer -buffer_cell $pad -load_pins [get_pins $driver/A] -buffer_name clock_pad]
    estimate_parasitics -placement
    set miss [window_miss [expr {[mean_arrival $loads $corner] - $before}] $low $high]
    if {$miss < [lindex $best 1]} {
      set best [list $pad $miss]
    }
    remove_buffers [list [get_full_name $inst]]
  }
  set pad [lindex $best 0]
  if {$pad ne ""} {
    set_dont_touch [insert_buffer -buffer_cell $pad -load_pins [get_pins $driver/A] -buffer_name clock_pad]
  }
  estimate_parasitics -placement
  return [list [expr {[mean_arrival $loads $corner] - $before}] $pad]
}

set padded 0
foreach line $plan {
  if {[lindex $line 0] ne "pad"} {
    continue
  }
  lassign $line - driver low high
  if {$high < $low} {
    puts [format "Clock ECO: leaf %-40s window %.3f to %.3f ns is empty, left" $driver $low $high]
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver/X]] -filter "direction == input"]
  lassign [pad_leaf $driver $loads $low $high slow] got pad
  puts [format "Clock ECO: leaf %-40s window %.3f to %.3f ns, got %+.3f ns, %s" $driver $low $high $got $pad]
  incr padded
}

# The plan keeps its margins inside the tolerance, so a pin is moved for any
# shift that the trim can resolve.
set ::cts(sram_move_least) [expr {2 * $::cts(sram_trim_limit)}]

set changed 0
foreach line $plan {
  if {[lindex $line 0] ne "sram"} {
    continue
  }
  lassign $line - macro shift
  if {abs($shift) > $::cts(sram_move_least)} {
    shift_sram_clock $macro $shift slow
    incr changed
  }
}
puts "Clock ECO: $padded leaf buffers padded, $changed SRAM clock pins moved"

# A gate whose registers' clock slew passes the plan's aim drives them
# through a buffer of its own.
set buffered 0
foreach line $plan {
  if {[lindex $line 0] ne "gate"} {
    continue
  }
  set gate [lindex $line 1]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
  set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name clock_gate_buffer]
  incr buffered
}
puts "Clock ECO: $buffered clock gates buffered"

# The clk_fr root moves as the plan asks, taken as a difference like the
# SRAM pins: delay cells next to the port come out while the fr_ port
# registers are later than their aim, and go in while they are earlier by
# more than the tolerance.
set ::cts(root_tolerance) 0.025

proc shift_root_clock {port pattern shift corner} {
  set measured [interface_registers $pattern]
  set before [mean_arrival $measured $corner]
  set target [expr {$before + $shift}]
  set tolerance $::cts(root_tolerance)
  while {[mean_arrival $measured $corner] > $target + $tolerance} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set pad [get_cells -of_objects $loads]
    if {![string match clock_pad* [get_full_name $pad]]} {
      break
    }
    unset_dont_touch $pad
    remove_buffers [list [get_full_name $pad]]
    estimate_parasitics -placement
  }
  if {[mean_arrival $measured $corner] < $target - $tolerance} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    # The pads that the tree stage put there are held as dont_touch, and
    # a buffer goes in ahead of a cell only while it is free.
    set held {}
    foreach cell [get_cells -of_objects $loads] {
      if {[string match clock_pad* [get_full_name $cell]]} {
        lappend held $cell
        unset_dont_touch $cell
      }
    }
    pad_clock $loads $measured $target $tolerance $corner
    foreach cell $held {
      set_dont_touch $cell
    }
  }
  set after [mean_arrival $measured $corner]
  puts [format "Clock ECO: %s root, %s registers %.3f to %.3f ns, asked %+.3f ns" \
    $port $pattern $before $after $shift]
}

foreach line $plan {
  if {[lindex $line 0] ne "root"} {
    continue
  }
  lassign $line - port shift
  if {$port ne "clk_fr"} {
    error "the plan moves the root of $port, and only clk_fr's may move"
  }
  if {abs($shift) > $::cts(root_tolerance)} {
    shift_root_clock clk_fr fr_* $shift slow
  }
}

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/$::env(CLOCK_TO)_drc.rpt
filler_placement $::route(fill_cells)
global_connect
check_placement

write_stage $::env(CLOCK_TO)

# ==============================================================================
# Reports
# ==============================================================================

extract_by_corner $rules $::env(CLOCK_TO)
report_clock_slack $stage_dir/reports/$::env(CLOCK_TO)_slack.rpt
report_corner_slack $stage_dir/reports/$::env(CLOCK_TO)_corners.rpt
report_worst_paths $stage_dir/reports/$::env(CLOCK_TO)_paths.rpt
report_layout_faults $stage_dir/reports/$::env(CLOCK_TO)_faults.rpt $stage_dir/reports/$::env(CLOCK_TO)_drc.rpt
