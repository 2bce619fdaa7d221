# ==============================================================================
# timing_view.tcl  Liberty model of the routed block at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# One corner alone in the session, so that the view carries that corner's
# clock-to-output times and no other.
set corner $::env(CORNER)
read_timing_views $corner

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

extract_by_corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules view_$corner
write_timing_model -corner $corner -library_name $::env(TOP)_$corner $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib
