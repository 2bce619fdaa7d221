# ==============================================================================
# handoff.tcl  Netlist, abstract and parasitics of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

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

# The kit's extraction rules hold one model, so both corners carry the same
# parasitics. Each file is named for its corner all the same, so that a top
# reads them as it will once the rules have corners.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach corner [dict keys $::flow(corner_libs)] {
  write_spef $out_dir/$::env(TOP)_$corner.spef
}
