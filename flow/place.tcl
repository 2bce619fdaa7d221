# ==============================================================================
# place.tcl  Timing-driven placement and placed timing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views slow

read_stage $stage_dir/2_pdn.odb
source [file join [file dirname [info script]] scan.tcl]

set_dont_use $::flow(dont_use)

# ==============================================================================
# Placement
# ==============================================================================

buffer_ports

global_placement -timing_driven -density $::place(density)
stitch_scan_chains scan_in scan_out 16

# scan_en and scan_mode are held by case analysis, which keeps their nets
# out of repair unless it is asked for. Both fan out to every flop or gate.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

set report_dir $stage_dir/reports
file mkdir $report_dir

report_clock_slack $report_dir/3_place_slack.rpt
report_worst_paths $report_dir/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
report_design_area > $report_dir/3_place_area.rpt

check_routability -report_file $report_dir/3_place_congestion.rpt > $report_dir/3_place_routability.rpt

write_stage 3_place
