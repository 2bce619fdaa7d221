# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# The stage repairs ECO_FROM into ECO_TO: the routed layout (5_route into
# 6_eco), and again once the SRAM clock leads are set (8_clock into 9_eco).
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$eco_from.odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# Setup is repaired up to a margin, because the sign-off's extraction has read
# the worst path 0.02 to 0.04 ns below the flow's, and the block keeps 0.2 ns
# of setup slack at the slow corner.
set setup_margin 0.3

# The last repair keeps more hold margin. The flow's extraction read the worst
# shift-mode hold at the fast corner (clk_fr pointers into the core's
# synchronizers, fr_tx_ outputs) 0.06 ns above sign-off's, and the block keeps
# 0.09 ns.
set hold_margin [expr {$eco_to eq "9_eco" ? 0.16 : $::cts(hold_margin)}]

# Fillers make way for the new cells and come back after the reroute.
remove_fillers
extract_by_corner $rules $eco_from
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/${eco_to}_drc.rpt
filler_placement $::route(fill_cells)
global_connect
check_placement

write_stage $eco_to

# ==============================================================================
# Reports
# ==============================================================================

extract_by_corner $rules $eco_to
report_clock_slack $stage_dir/reports/${eco_to}_slack.rpt
report_corner_slack $stage_dir/reports/${eco_to}_corners.rpt
report_worst_paths $stage_dir/reports/${eco_to}_paths.rpt
report_layout_faults $stage_dir/reports/${eco_to}_faults.rpt $stage_dir/reports/${eco_to}_drc.rpt
