# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage $stage_dir/5_route.odb

set_dont_use $::flow(dont_use)

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# Fillers make way for the new cells and come back after the reroute.
remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/6_eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ==============================================================================
# Reports
# ==============================================================================

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_clock_slack $stage_dir/reports/6_eco_slack.rpt
report_worst_paths $stage_dir/reports/6_eco_paths.rpt

write_stage 6_eco
