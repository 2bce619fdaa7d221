# ==============================================================================
# handoff.tcl  Netlist, abstract and parasitics of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$::env(LAST_STAGE).odb

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# ==============================================================================
# Netlist and abstract
# ==============================================================================

write_verilog -remove_cells $::route(fill_cells) $out_dir/$::env(TOP).v
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(TOP).lef

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit's extraction rules hold one model, which each corner's file scales
# as sign-off does.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out_dir/$::env(TOP)_nominal.spef
foreach {corner scale} $::flow(rc_scale) {
  scale_spef_capacitance $out_dir/$::env(TOP)_nominal.spef $out_dir/$::env(TOP)_$corner.spef $scale
}
file delete $out_dir/$::env(TOP)_nominal.spef
