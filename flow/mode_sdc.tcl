# ==============================================================================
# mode_sdc.tcl  Constraints of one mode as timed on the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views slow

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_sdc $::env(HANDOFF_DIR)/$::env(MODE).sdc
