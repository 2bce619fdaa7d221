# ==============================================================================
# floorplan.tcl  Outline, macro columns, blockages and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views slow

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Core size
# ==============================================================================

# Flops are counted at the area of their scan twins, which replace them below.
source [file join [file dirname [info script]] scan.tcl]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::flow(site)] ne "NULL"} {
    set site [$lib findSite $::flow(site)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area * $::floorplan(growth) + $macro_area) / $::floorplan(utilisation)}]
set core_width  [expr {sqrt($core_area * $::floorplan(aspect))}]
set core_height [expr {$core_width / $::floorplan(aspect)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, derived core %.2f x %.2f um, ratio %.3f, utilisation %.1f%% (%.1f%% with growth)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $::floorplan(growth) + $macro_area) / ($core_width * $core_height)}]]

set core_width  $::floorplan(core_width)
set core_height $::floorplan(core_height)
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
puts [format "Floorplan: core %.2f x %.2f um, utilisation %.1f%% (%.1f%% with growth)" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $::floorplan(growth) + $macro_area) / ($core_width * $core_height)}]]

# ==============================================================================
# Outline and rows
# ==============================================================================

# The margins are whole numbers of track pitches and of the site, so the
# tracks from the die origin also fall on the site grid.
set margin_x $::floorplan(core_margin_x)
set margin_y $::floorplan(core_margin_y)
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

initialize_floorplan -site $::flow(site) \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer $::flow(track_layers) {
  make_tracks $layer -x_offset 0 -x_pitch $::flow(track_x_pitch) -y_offset 0 -y_pitch $::flow(track_y_pitch)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(signal_layers)

# ==============================================================================
# Macros
# ==============================================================================

# Every macro is turned so that its pin edge, the bottom edge of its LEF,
# faces east. Columns 1 to 4 hold the buffer banks, column 5 the stacked
# 512x32 pairs. Transmit macros form the south row, receive macros the north.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query '$pattern' found [llength $found] instances"
  }
  return [lindex $found 0]
}

set sep {\\?[./]}
set columns {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend columns [list \
    [list [find_macro "u_tx_buffer${sep}u_bank${bank}${sep}u_macro\$"]] \
    [list [find_macro "u_rx_buffer${sep}u_bank${bank}${sep}u_macro\$"]]]
}
lappend columns [list \
  [list [find_macro "u_tx_link_queues${sep}u_ram1${sep}u_macro\$"] [find_macro "u_tx_link_queues${sep}u_ram0${sep}u_macro\$"]] \
  [list [find_macro "u_rx_resequencer${sep}u_ram0${sep}u_macro\$"] [find_macro "u_rx_resequencer${sep}u_ram1${sep}u_macro\$"]]]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed $inst
  }
}
if {[llength $placed] != 12} {
  error "expected 12 macros, found [llength $placed]"
}

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

# Sizes once turned: the LEF height becomes the width.
set first_master [[lindex [lindex [lindex $columns 0] 0] 0] getMaster]
set macro_width  [expr {double([$first_master getHeight]) / $dbu}]
set halo         $::floorplan(macro_halo)
set column_pitch [expr {round(($macro_width + $::floorplan(column_channel)) / $site_width) * $site_width}]
set column5_x    [snap [expr {$core_urx - $::floorplan(east_strip) - $macro_width}] $site_width $core_llx]
set middle_y     [expr {($core_lly + $core_ury) / 2.0}]
set south_top    [expr {$middle_y - $::floorplan(row_channel) / 2.0}]
set north_bottom [expr {$middle_y + $::floorplan(row_channel) / 2.0}]

proc place_turned {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $::floorplan(macro_orient)
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

for {set column 0} {$column < 5} {incr column} {
  set x [expr {$column5_x - (4 - $column) * $column_pitch}]
  if {$x < $core_llx} {
    error "macro column [expr {$column + 1}] falls outside the core"
  }
  lassign [lindex $columns $column] south north

  # South row stacks downwards from the channel, north row upwards.
  set y $south_top
  foreach inst $south {
    set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set y [expr {$y - $height}]
    place_turned $inst $x [snap $y $row_height $core_lly]
    set y [expr {$y - 2 * $halo}]
  }
  if {$y + 2 * $halo < $core_lly + $halo} {
    error "south macro row does not fit the core height"
  }
  set y $north_bottom
  foreach inst $north {
    set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set bottom [expr {[snap $y $row_height $core_lly] + $row_height}]
    place_turned $inst $x $bottom
    set y [expr {$bottom + $height + 2 * $halo}]
  }
  if {$y - 2 * $halo > $core_ury - $halo} {
    error "north macro row does not fit the core height"
  }
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ==============================================================================
# Blockages
# ==============================================================================

# Halos keep cells off the macro edges.
set h [expr {round($halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# The placer fills the channel between the rows with logic, and global
# routing then overflows where the pin channels meet it. A soft blockage
# keeps the placer out and still lets repair put buffers there. The pin
# channels stay open for the A_DOUT flops beside the macro pins.
set macros_llx [expr {round(($column5_x - 4 * $column_pitch - $halo) * $dbu)}]
set macros_urx [expr {round(($column5_x + $macro_width + $halo) * $dbu)}]
set channel [odb::dbBlockage_create $block $macros_llx [expr {round(($south_top + $halo) * $dbu)}] \
  $macros_urx [expr {round(($north_bottom - $halo) * $dbu)}]]
$channel setSoft

# ==============================================================================
# Pins
# ==============================================================================

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set die_width  [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]
set half_y     [expr {$die_height / 2.0}]
set half_x     [expr {$die_width / 2.0}]
set corner     $::floorplan(corner_pins)
set centre     [expr {$::floorplan(centre_pins) / 2.0}]

set_io_pin_constraint -pin_names {clk_core clk_axil rst_core_n} -region bottom:0-$corner
set_io_pin_constraint -pin_names rst_axil_n -region top:[expr {$half_x + $centre}]-[expr {$half_x + $centre + $corner}]
set_io_pin_constraint -pin_names {clk_fr rst_fr_n} -region right:[expr {$half_y - 20}]-[expr {$half_y + 20}]

set_io_pin_constraint -pin_names [ports_like tm_tx_*] -region left:$corner-[expr {$half_y - 10}]
set_io_pin_constraint -pin_names [ports_like tm_rx_*] -region left:[expr {$half_y + 10}]-[expr {$die_height - $corner}]
set_io_pin_constraint -pin_names [ports_like fr_tx_*] -region right:$corner-[expr {$half_y - 30}]
set_io_pin_constraint -pin_names [ports_like fr_rx_*] -region right:[expr {$half_y + 30}]-[expr {$die_height - $corner}]
set_io_pin_constraint -pin_names [ports_like axil_*] -region top:[expr {$half_x - $centre}]-[expr {$half_x + $centre}]
set_io_pin_constraint -pin_names [ports_like scan_*] -region bottom:[expr {$half_x - $centre}]-[expr {$half_x + $centre}]

place_pins -hor_layers $::floorplan(pin_layers_h) -ver_layers $::floorplan(pin_layers_v)

# ==============================================================================
# Scan flops
# ==============================================================================

swap_scan_flops [get_ports scan_en]

write_stage 1_floorplan
