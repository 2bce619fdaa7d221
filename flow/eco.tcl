# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/5_route.odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# Fillers make way for the new cells and come back after the reroute.
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/6_eco_drc.rpt
filler_placement $::route(fill_cells)
global_connect
check_placement

write_stage 6_eco

# ==============================================================================
# Reports
# ==============================================================================

extract_parasitics -for_timing -ext_model_file $rules
report_clock_slack $stage_dir/reports/6_eco_slack.rpt
report_corner_slack $stage_dir/reports/6_eco_corners.rpt
report_worst_paths $stage_dir/reports/6_eco_paths.rpt
report_layout_faults $stage_dir/reports/6_eco_faults.rpt $stage_dir/reports/6_eco_drc.rpt
