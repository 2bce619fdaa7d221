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
# clock tree, where hold is repaired.
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers once
# the tree is built, so stages after the tree set ::clock_tree_built before
# they read the constraints.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

proc read_stage {database} {
  read_db $database
  read_constraints
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
