# ==============================================================================
# setup.tcl  Libraries, wire models and settings for every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set kit_dir   $::env(KIT_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

set_thread_count $::flow(threads)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Placement is timed at the slow corner alone. The fast corner joins at the
# clock tree, where hold is repaired. A stage names its corners before it
# reads its database, and a hand-off view loads only its own.
proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::flow(corner_libs) $corner] cell_corner memory_corner
    read_liberty -corner $corner $::kit_dir/lib/sg13g2_stdcell_${cell_corner}.lib
    foreach lib [lsort [glob $::kit_dir/lib/RM_IHPSG13_*_${memory_corner}.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers once
# the tree is built, so stages after the tree set ::clock_tree_built before
# they read the constraints.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Shift mode joins the stages after the tree, where one scan clock drives all
# three domains, so that repair sees its hold paths across the FIFOs and at
# the framer ports. Its scenes are named after the mode and the corner.
proc read_shift_mode {corners} {
  set wrapper $::stage_dir/shift_mode.sdc
  set channel [open $wrapper w]
  puts $channel "source [file normalize $::env(SHIFT_SDC_FILE)]"
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel

  # The scenes come first, because the port budgets measure the clock
  # arrival in them as the constraints are read.
  set_mode shift
  foreach corner $corners {
    lassign [dict get $::flow(corner_libs) $corner] cell_corner memory_corner
    set libraries [list $::kit_dir/lib/sg13g2_stdcell_${cell_corner}.lib]
    foreach library [lsort [glob $::kit_dir/lib/RM_IHPSG13_*_${memory_corner}.lib]] {
      lappend libraries $library
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc -mode shift $wrapper
  set_mode func
}

proc read_stage {database} {
  read_db $database
  read_constraints
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Lower left corner of the row site at or below a point, in database units
proc snap_to_row {x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * [$site getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$site getHeight]))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  return [list $x $y]
}

proc write_stage {name} {
  write_db  $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Setup WNS and TNS for each capturing clock. WNS is the worst slack, also
# where it is positive.
proc report_clock_slack {report_file} {
  set channel [open $report_file w]
  puts $channel [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max \
                    -to [concat [all_registers -clock $name -edge_triggered] [all_outputs]] \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      if {$clock ne "" && [get_name $clock] eq $name} {
        set worst [get_property $path slack]
        break
      }
    }
    foreach path [find_timing_paths -path_delay max -to [all_registers -clock $name -edge_triggered] \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set clock [get_property $path endpoint_clock]
      if {$clock ne "" && [get_name $clock] eq $name} {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $channel [format "%-10s %10s %12.3f %10d" $name "none" $total $failing]
    } else {
      puts $channel [format "%-10s %10.3f %12.3f %10d" $name $worst $total $failing]
    }
  }
  close $channel
}

# The five worst setup paths of the block, whatever their group
proc report_worst_paths {report_file} {
  set channel [open $report_file w]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr count] > 5} {
      break
    }
    set clock [get_property $path endpoint_clock]
    puts $channel [format "%8.3f  %-14s %s -> %s" [get_property $path slack] \
      [expr {$clock eq "" ? "none" : [get_name $clock]}] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report_file
}

# Setup and hold WNS, TNS and failing endpoints at each corner
proc report_corner_slack {report_file} {
  set channel [open $report_file w]
  puts $channel [format "%-8s %-6s %10s %12s %8s" corner check "WNS (ns)" "TNS (ns)" failing]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts $channel [format "%-8s %-6s %10.3f %12.3f %8d" $corner $check \
        [expr {$worst eq "" ? 0.0 : $worst}] $total $failing]
    }
  }
  close $channel
}

# Counts that the block's own flow check reads after routing
proc report_layout_faults {report_file drc_file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]

  # The timer's own list also names input ports that nothing reads, and the
  # reset synchronizers' first stages, whose only bound is a maximum delay
  # from an unclocked pin. Those are counted apart.
  check_setup -verbose -unconstrained_endpoints > $report_file.setup
  set unconstrained {}
  set unread_inputs 0
  set bounded 0
  set channel [open $report_file.setup r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^  (\S+)} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unread_inputs
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [find_timing_paths -path_delay max -to $pin -unconstrained]] > 0
        && [get_property [lindex [find_timing_paths -path_delay max -to $pin -unconstrained] 0] slack] < 1e10} {
      incr bounded
      continue
    }
    lappend unconstrained $name
  }
  close $channel
  set channel [open $report_file.unconstrained w]
  puts $channel "Unconstrained endpoints: [llength $unconstrained] (unread inputs $unread_inputs, bounded by a maximum delay $bounded)"
  foreach name $unconstrained {
    puts $channel "  $name"
  }
  close $channel
  set unconstrained [llength $unconstrained]

  # Macros: fixed, inside the core, on the grid, clear of each other
  set illegal_macros 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || $x % $grid || $y % $grid} {
      incr illegal_macros
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        incr illegal_macros
      }
    }
    lappend boxes $box
  }

  set open_supplies 0
  set unrouted 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set grid_faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      incr grid_faults
    }
  }

  set drc 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type*" $line]} {
        incr drc
      }
    }
    close $channel
  }

  set channel [open $report_file w]
  foreach {item value} [list \
      unconstrained_endpoints $unconstrained \
      illegal_macros          $illegal_macros \
      unconnected_supply_pins $open_supplies \
      power_grid_faults       $grid_faults \
      unrouted_nets           $unrouted \
      router_violations       $drc \
      antenna_violations      [check_antennas]] {
    puts $channel [format "%-24s %d" $item $value]
  }
  close $channel
}
