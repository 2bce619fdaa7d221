# ==============================================================================
# mode_sdc.tcl  Constraints of one mode as timed on the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views.tcl]

read_timing_views slow

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

# Each port budget names the register clock pin nearest the mean clock
# arrival, which the extracted tree decides.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set mode    $::env(MODE)
set written $::env(HANDOFF_DIR)/written_$mode.sdc
write_sdc $written
finish_view $written $::env(HANDOFF_DIR)/$mode.sdc "Constraints of the routed block, $mode mode" flow/mode_sdc.tcl
