# ==============================================================================
# timing_view.tcl  Liberty model of the routed block at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views.tcl]

# One corner alone in the session, so that the view carries that corner's
# clock-to-output times and no other.
set corner $::env(CORNER)
set top    $::env(TOP)
read_timing_views $corner

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

# The corner's own parasitics, as the hand-off gives them to the chip
read_spef -corner $corner $::env(HANDOFF_DIR)/${top}_$corner.spef

set written $::env(HANDOFF_DIR)/model_$corner.lib
write_timing_model -corner $corner -library_name ${top}_$corner $written
finish_view $written $::env(HANDOFF_DIR)/${top}_$corner.lib "Timing model of the routed block, $corner corner" \
  flow/timing_view.tcl lib [list "An arc with an sdf_cond holds the early times, its twin without one the late."]
