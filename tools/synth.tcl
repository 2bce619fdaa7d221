# ==============================================================================
# synth.tcl  Synthesis of the flat block at the slow corner
# ==============================================================================
#
# gatesyn synth.tcl FILE_LIST OUTPUT_FOLDER
# The run-time kit, top, constraints and threads come from the environment
# that tools.mk sets.

lassign $argv file_list out_dir
file mkdir $out_dir

source flow/settings.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
# The memories are those of the run-time kit, which lacks the withdrawn one.
set kit_dir $env(KIT_DIR)
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
read_lef -tech $kit_dir/lef/sg13g2_tech.lef
read_lef -library $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef -library $lef
}

set_thread_count $::flow(threads)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops only.
set_dont_use $::flow(dont_use)
set_dont_use sg13g2_sdf*
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set files {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $channel

read_rtl -top $env(TOP) {*}$files

# ------------------------------------------------------------------------------
# Register policy
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that the equivalence and
# sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

synthesize -stages $out_dir/stages

report_results
write_netlist $out_dir/synth.v

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

write_cell_counts -netlist $out_dir/synth.v -top $env(TOP) $out_dir/cell_counts.txt

set count [dict create total 0 macros 0 flops 0 buffers 0 logic 0]
set area  [dict create total 0.0 macros 0.0 flops 0.0 buffers 0.0 logic 0.0]
set channel [open $out_dir/cell_counts.txt r]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number cell_area cell] || $cell eq "cells"} {
    continue
  }
  switch -glob $cell {
    RM_IHPSG13_*          { set kind macros }
    sg13g2_*df*           { set kind flops }
    sg13g2_dl[hl]*        { set kind flops }
    sg13g2_buf_*          { set kind buffers }
    default               { set kind logic }
  }
  foreach key [list total $kind] {
    dict incr count $key $number
    dict set area $key [expr {[dict get $area $key] + $cell_area}]
  }
}
close $channel
if {[dict get $count total] == 0} {
  error "no cells counted in $out_dir/cell_counts.txt"
}

set channel [open $out_dir/cells.rpt w]
puts $channel [format "%-24s %8s %14s" "Cells of $env(TOP)" count "area (um2)"]
foreach {key label} {total "all" macros "macros" flops "flops and latches" buffers "buffers" logic "logic without buffers"} {
  puts $channel [format "%-24s %8d %14.1f" $label [dict get $count $key] [dict get $area $key]]
}
close $channel
