# ==============================================================================
# pdn.tcl  Power grid for the cells and the turned macros
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views slow

read_stage $stage_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Macro columns
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Column edges, west to east, from the placed macros
set column_east {}
foreach inst $macros {
  lappend column_east [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set column_east [lsort -real -unique $column_east]
set column_pitch [expr {([lindex $column_east end] - [lindex $column_east 0]) / ([llength $column_east] - 1)}]

# ==============================================================================
# Core grid
# ==============================================================================

# The TopMetal1 straps repeat four times in each macro column pitch, with one
# VDD strap centred in every macro's VDD band (the 38.8 um beside its pin
# edge). Once turned, the macros' Metal4 supply stripes run east-west, so only
# these straps can reach them. The other straps of the set fall on the
# VDDARRAY band and the VSS stripes.
set core      [$block getCoreArea]
set core_llx  [expr {double([$core xMin]) / $dbu}]
set tm1_width $::pdn(topmetal1_width)
set tm1_pitch [expr {$column_pitch / 4.0}]
set vdd_band  [expr {[lindex $column_east 0] - $::pdn(vdd_band_centre) - $tm1_width / 2.0}]
set tm1_offset [expr {fmod($vdd_band - $core_llx, $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $::pdn(rail_width) -followpins

# Metal5 runs parallel to the rails, so its straps are centred between two
# rails. On a rail they would block the rail's via stacks to TopMetal1.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set metal5_offset [expr {10 * $row_height + ($row_height - $::pdn(metal5_width)) / 2.0}]
add_pdn_stripe -grid core -layer Metal5 -width $::pdn(metal5_width) -pitch $::pdn(metal5_pitch) \
  -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ==============================================================================
# Macro grid
# ==============================================================================

# Via stacks from the core's TopMetal1 straps down to each macro's Metal4
# supply stripes.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

pdngen

write_stage 2_pdn
