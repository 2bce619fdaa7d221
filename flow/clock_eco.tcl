# ==============================================================================
# clock_eco.tcl  SRAM clock leads set from the extracted layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$::env(CLOCK_FROM).odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ==============================================================================
# Leads
# ==============================================================================

# The leads come from the clock check on the extracted last stage. The router's
# own estimate reads the wire-heavy register tree slower than that
# extraction, so the tree stage alone leaves the leads up to 0.3 ns short.
# Delay cells, whose delay both read alike, are taken out or added to close
# the difference.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement

set channel [open $::env(LEADS_FILE) r]
set changed 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line macro least most
  set shift [expr {$::cts(sram_lead) - ($least + $most) / 2.0}]
  if {abs($shift) > $::cts(sram_lead_tolerance)} {
    shift_sram_clock $macro [expr {-$shift}] slow
    incr changed
  }
}
close $channel
puts "Clock ECO: $changed SRAM clock pins moved"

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
