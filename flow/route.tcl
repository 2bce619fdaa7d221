# ==============================================================================
# route.tcl  Global and detailed routing on Metal2 to Metal5
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage $stage_dir/4_cts.odb

set_dont_use $::flow(dont_use)

# ==============================================================================
# Global route
# ==============================================================================

# Crowding Metal2 slows the detailed router most, so the lower layers keep the
# larger share in hand.
set_routing_layers -signal $::flow(signal_layers) -clock $::flow(signal_layers)
foreach {layer share} $::route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $stage_dir/reports/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ==============================================================================
# Detailed route
# ==============================================================================

set_thread_count $::flow(threads)
detailed_route -output_drc $stage_dir/reports/5_route_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# ==============================================================================
# Reports
# ==============================================================================

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_clock_slack $stage_dir/reports/5_route_slack.rpt
report_worst_paths $stage_dir/reports/5_route_paths.rpt

write_stage 5_route
