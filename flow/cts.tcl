# ==============================================================================
# cts.tcl  Clock trees, port timing and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $stage_dir/3_place.odb

set_dont_use $::flow(dont_use)

# ==============================================================================
# Clock trees
# ==============================================================================

# The kit's fanout limit of 8 holds on the clock nets too, so the leaf
# clusters stay at 8 sinks.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew $::cts(max_skew)

set ::clock_tree_built 1
read_constraints

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
check_placement

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

set report_dir $stage_dir/reports
file mkdir $report_dir
report_clock_slack $report_dir/4_cts_slack.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
report_worst_paths $report_dir/4_cts_paths.rpt

write_stage 4_cts
