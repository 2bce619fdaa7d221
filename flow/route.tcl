# ==============================================================================
# route.tcl  Global and detailed routing on Metal2 to Metal5
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/4_cts.odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set block [ord::get_db_block]

# ==============================================================================
# Diodes at the SRAM pins
# ==============================================================================

# The SRAM LEF carries no antenna values, so the router cannot see a long
# wire into a macro input or from a macro output. Every such net gets one
# diode beside its macro pin, and one beside each gate input that the macro
# drives.
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set diode_master [[ord::get_db] findMaster $::route(diode_cell)]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied_off $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set guarded [list $iterm]
    } else {
      set guarded {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend guarded $load
        }
      }
    }
    foreach pin $guarded {
      lassign [$pin getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
      $diode setLocation {*}[snap_to_row $x $y]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "Diodes: $diodes at SRAM pins"
global_connect
detailed_placement
check_placement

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

repair_antennas $::route(diode_cell) -ratio_margin $::route(antenna_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ==============================================================================
# Detailed route
# ==============================================================================

set_thread_count $::flow(threads)
detailed_route -output_drc $stage_dir/reports/5_route_drc.rpt

filler_placement $::route(fill_cells)
global_connect
check_placement

write_stage 5_route

# ==============================================================================
# Reports
# ==============================================================================

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_clock_slack $stage_dir/reports/5_route_slack.rpt
report_corner_slack $stage_dir/reports/5_route_corners.rpt
report_worst_paths $stage_dir/reports/5_route_paths.rpt
report_layout_faults $stage_dir/reports/5_route_faults.rpt $stage_dir/reports/5_route_drc.rpt
