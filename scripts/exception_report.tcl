# ==============================================================================
# exception_report.tcl  Endpoints covered by each timing exception
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc fail {detail} {
  puts "  FAIL  $detail"
  incr ::failures
}

proc verdict {} {
  if {$::failures > 0} {
    puts "EXCEPTION REPORT FAIL ($::failures)"
    exit 1
  }
  puts "EXCEPTION REPORT PASS"
}

# ==============================================================================
# Inputs
# ==============================================================================

set def_file $::env(DEF_FILE)
set kit_dir  $::env(KIT_DIR)
set sdc_file $::env(SDC_FILE)
foreach input [list $def_file $sdc_file] {
  if {![file readable $input]} {
    fail "no file at $input"
    verdict
  }
}
set corner_libs [dict get $::flow(corner_libs) slow]

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_liberty $kit_dir/lib/sg13g2_stdcell_[lindex $corner_libs 0].lib
foreach lib [lsort [glob $kit_dir/lib/RM_IHPSG13_*_[lindex $corner_libs 1].lib]] {
  read_liberty $lib
}
read_def $def_file

# ==============================================================================
# Exception lines of the SDC
# ==============================================================================

set path_commands      {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exception_commands [concat $path_commands set_case_analysis set_disable_timing set_clock_groups]

# The file is split into commands as read_sdc splits it, because read_sdc
# runs each one at its last line. Every command that names an exception is
# listed by that last line.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel

set exception_lines [dict create]
set command ""
set line_number 0
foreach line [split $sdc_text "\n"] {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set text [regsub -all {\s+} [string map [list "\\\n" " "] [string trim $command]] " "]
  if {![string match "#*" $text] && [regexp "\\m([join $exception_commands |])\\M" $text]} {
    dict set exception_lines $line_number [list $first_line $text]
  }
  set command ""
}

# ==============================================================================
# Constraints
# ==============================================================================

# Each exception command is traced as read_sdc runs it, with its arguments
# already evaluated. The port budgets are taken against the clock alone
# (clock_tree_built is left unset), which moves no path's start or end and
# saves the minute that the mean clock arrival takes on this layout.
set calls {}
proc record_call {command_text operation} {
  if {[info exists ::sta::include_line]} {
    lappend ::calls [list $::sta::include_line [lindex $command_text 0] [lrange $command_text 1 end]]
  }
}
foreach name $exception_commands {
  trace add execution $name enter record_call
}
set read_failed [catch {read_sdc $sdc_file} message]
foreach name $exception_commands {
  trace remove execution $name enter record_call
}
if {$read_failed} {
  fail "$sdc_file could not be read: [lindex [split $message "\n"] 0]"
  verdict
}

# Calls of each exception line
set exceptions {}
set placed [dict create]
dict for {last_line entry} $exception_lines {
  lassign $entry first_line text
  set applied 0
  foreach call $calls {
    lassign $call call_line name arguments
    if {$call_line == $last_line} {
      lappend exceptions [list $first_line $text $name $arguments]
      dict set placed $call_line 1
      set applied 1
    }
  }
  if {!$applied} {
    fail "line $first_line was not applied: $text"
  }
}

# Exceptions of a file that the SDC sources
foreach call $calls {
  lassign $call call_line name arguments
  if {![dict exists $placed $call_line]} {
    lappend exceptions [list $call_line "$name, run by this line" $name $arguments]
  }
}

# ==============================================================================
# Lifted path exceptions
# ==============================================================================

# Every path exception and clock group is lifted, so that each one's paths
# stay visible to the timer whatever the others do to them. Case analysis and
# disabled arcs stay, because they decide which paths the mode has.

# Filters and side of a path exception
proc path_filters {arguments} {
  set filters {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
      -through - -rise_through - -fall_through {
        lappend filters $word [lindex $arguments [incr index]]
      }
      -setup - -hold {
        lappend sides $word
      }
      -comment {
        incr index
      }
    }
  }
  return [list $filters $sides]
}

proc written_constraints {} {
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] exception_report_[pid].sdc]
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

foreach exception $exceptions {
  lassign $exception first_line text name arguments
  lassign [path_filters $arguments] filters sides
  switch -- $name {
    set_max_delay {
      unset_path_exceptions -setup {*}$filters
    }
    set_min_delay {
      unset_path_exceptions -hold {*}$filters
    }
    set_false_path - set_multicycle_path {
      unset_path_exceptions {*}$sides {*}$filters
    }
  }
}

# The timer's own unset_clock_groups -all fails, so each group is lifted by
# the name that write_sdc gives it.
foreach {match group kind} [regexp -all -inline {set_clock_groups -name (\S+) -(\S+)} [written_constraints]] {
  unset_clock_groups -$kind -name $group
}

set left [regexp -all -line {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)} \
            [written_constraints]]
if {$left > 0} {
  fail "$left path exceptions or clock groups could not be lifted"
  verdict
}

# ==============================================================================
# Endpoints of each exception
# ==============================================================================

# A path exception covers the endpoints of the paths that match its -from,
# -through and -to on its own side (setup, hold or both), unconstrained paths
# included. The timer lists one path for each such endpoint.
set most_ends [expr {[sta::endpoint_count] + 1}]

# Endpoints of the matching paths

proc path_endpoints {side filters} {
  set found [dict create]
  set ends [find_timing_paths {*}$filters -path_delay $side -unconstrained \
              -group_path_count $::most_ends -endpoint_path_count 1]
  foreach end $ends {
    dict set found [get_property $end endpoint] 1
  }
  return $found
}

# A case analysis or a disabled arc covers the timing checks and output ports
# on its pins and in their fan-out, traced through the arcs that it blocks.
proc fanout_endpoints {pins through_disabled through_constants} {
  set found [dict create]
  foreach pin [concat $pins [sta::find_fanout_pins $pins 1 1 0 0 $through_disabled $through_constants]] {
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} {
        dict set found $pin 1
      }
      continue
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      if {[regexp {setup|hold|recovery|removal|nochange} [[$edges next] role]]} {
        dict set found $pin 1
      }
    }
    $edges finish
  }
  return $found
}

# Setup, hold or both
proc side_of {name sides} {
  switch -- $name {
    set_max_delay {return max}
    set_min_delay {return min}
  }
  if {$sides eq "-setup"} {
    return max
  }
  if {$sides eq "-hold"} {
    return min
  }
  return min_max
}

# Count by kind of exception
set rows {}
set covered [dict create]
foreach exception $exceptions {
  lassign $exception first_line text name arguments
  switch -- $name {
    set_case_analysis {
      sta::parse_port_pin_net_arg [lindex $arguments end] pins nets
      set endpoints [fanout_endpoints $pins 0 1]
    }
    set_disable_timing {
      sta::parse_inst_port_pin_arg [lindex $arguments end] instances pins
      set to_pins *
      if {[set at [lsearch -exact $arguments -to]] >= 0} {
        set to_pins [lindex $arguments $at+1]
      }
      foreach instance $instances {
        lappend pins {*}[get_pins -quiet [get_full_name $instance]/$to_pins -filter "direction == output"]
      }
      set endpoints [fanout_endpoints $pins 1 0]
    }
    set_clock_groups {
      set groups {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] eq "-group"} {
          lappend groups [get_clocks [lindex $arguments [incr index]]]
        }
      }
      if {[llength $groups] == 1} {
        set others {}
        foreach clock [all_clocks] {
          if {$clock ni [lindex $groups 0]} {
            lappend others $clock
          }
        }
        lappend groups $others
      }
      set endpoints [dict create]
      foreach launch $groups {
        foreach capture $groups {
          if {$launch ne $capture} {
            set endpoints [dict merge $endpoints [path_endpoints min_max [list -from $launch -to $capture]]]
          }
        }
      }
    }
    default {
      lassign [path_filters $arguments] filters sides
      set endpoints [path_endpoints [side_of $name $sides] $filters]
    }
  }
  set count [dict size $endpoints]
  set covered [dict merge $covered $endpoints]
  lappend rows [list $first_line $name $count $text]
}

# ==============================================================================
# Report
# ==============================================================================

puts ""
puts "Timing exceptions of $sdc_file on $def_file"
puts ""
puts [format "  %5s  %-6s %9s  %s" Line Status Endpoints Command]
set total 0
set path_total 0
foreach row $rows {
  lassign $row first_line name count text
  puts [format "  %5d  %-6s %9d  %s" $first_line [expr {$count > 0 ? "pass" : "FAIL"}] $count $text]
  incr total $count
  if {$name in $path_commands} {
    incr path_total $count
  }
}
# Totals
puts ""
puts [format "  %-40s %9d" "exceptions" [llength $rows]]
puts [format "  %-40s %9d" "endpoints, summed over exceptions" $total]
puts [format "  %-40s %9d" "endpoints, summed over path exceptions" $path_total]
puts [format "  %-40s %9d" "endpoints, each counted once" [dict size $covered]]
puts ""

# Verdict
foreach row $rows {
  lassign $row first_line name count text
  if {$count == 0} {
    fail "line $first_line covers no endpoint: $text"
  }
}
verdict
