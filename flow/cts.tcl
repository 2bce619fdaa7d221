# ==============================================================================
# cts.tcl  Clock trunks, trees, SRAM branches and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

read_timing_views {slow fast}
read_stage $stage_dir/3_place.odb

set_dont_use $::flow(dont_use)

set block [ord::get_db_block]

# ==============================================================================
# Trunks
# ==============================================================================

set trunk_layers [string map {- :} $::cts(trunk_layers)]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]

# The SRAM clock pins leave the core clock before its tree is built, and join
# two branches, one for each macro row, taken off the trunk ahead of the root
# once the tree stands. Left on the clock, their early arrival made the tree
# builder give up its skew limit for the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm A_CLK]
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# clk_core runs to the centroid of its registers. clk_axil takes the same
# way, four rows higher, and turns off at the same point towards its own.
set core_sinks [clock_sink_centroid clk_core]
set core_trunk [build_trunk clk_core $core_sinks 0]
set axil_trunk [build_trunk clk_axil [clock_sink_centroid clk_axil] 1 $core_sinks]

set south_pins {}
set north_pins {}
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach iterm $sram_pins {
  if {[lindex [$iterm getAvgXY] 2] < $middle_y} {
    lappend south_pins $iterm
  } else {
    lappend north_pins $iterm
  }
}
set feed [dict get $core_trunk feed]
set sram_branches [list \
  [build_branch $feed $south_pins clk_core_sram_south] \
  [build_branch $feed $north_pins clk_core_sram_north]]

# ==============================================================================
# Trees
# ==============================================================================

# The trunks and branches stay as they are built. The tree builder starts
# below them and balances the gated branches of ctrl_regs with the rest.
set kept_nets {}
foreach inst [concat [dict get $core_trunk cells] [dict get $axil_trunk cells]] {
  lappend kept_nets [[[$inst findITerm A] getNet] getName]
}
foreach inst $sram_branches {
  lappend kept_nets [[[$inst findITerm X] getNet] getName]
}
foreach inst [concat [dict get $core_trunk cells] [dict get $axil_trunk cells] $sram_branches] {
  set_dont_touch [get_cells [$inst getName]]
}
set_cts_config -skip_nets $kept_nets

# The slew aim of 250 ps at the registers replaces the libraries' 84 ps,
# which made the tree deep: with it the latest register of the core clock
# came 3.03 ns after the pin on the extracted layout, over the 3.0 ns limit,
# and 2.81 ns with 250 ps, well within the kit's limits on clock pins.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf $::cts(trunk_buffer) -buf_list $::cts(tree_buffers) \
  -sink_clustering_size 8 -max_skew $::cts(tree_skew) -max_slew 0.25

# ==============================================================================
# Root delay, SRAM leads and clk_axil balance
# ==============================================================================

# The chip's tree is balanced to the arrival at the block's port and crossing
# registers that release 1.1 published, and the architecture keeps each
# within 0.1 ns of it. The tree above is 0.15 to 0.2 ns faster than release
# 1.1's, so the core tree gets one more buffer at its root, behind the taps
# of the SRAM branches; clk_axil and clk_fr follow through their balance
# below. On the extracted layout a sg13g2_buf_8 there adds about 0.15 ns
# (a sg13g2_buf_4 0.2 ns, the smallest delay cell 0.35 ns), which keeps the
# latest register about 0.05 ns inside the insertion limit.
set ::cts(core_root_buffer) sg13g2_buf_8
set core_root [get_cells [[lindex [dict get $core_trunk cells] end] getName]]
unset_dont_touch $core_root
set root_buffer [insert_buffer -buffer_cell $::cts(core_root_buffer) \
  -load_pins [get_pins [dict get $core_trunk feed_pin]] -buffer_name clock_root]
set_dont_touch $root_buffer
set_dont_touch $core_root
estimate_parasitics -placement
puts [format "Clock root: %s in front of %s, clk_core registers at %.3f ns" \
  $::cts(core_root_buffer) [get_full_name $core_root] \
  [mean_arrival [crossing_registers clk_core clk_axil] slow]]

foreach branch $sram_branches pins [list $south_pins $north_pins] {
  foreach iterm $pins {
    $iterm connect [[$branch findITerm X] getNet]
  }
}

estimate_parasitics -placement
foreach iterm $sram_pins {
  set_sram_lead $iterm slow
}
balance_trunk [dict get $axil_trunk feed_pin] \
  [crossing_registers clk_axil clk_core] [crossing_registers clk_core clk_axil] slow

# In shift mode one scan clock drives all three pins, so clk_fr is delayed at
# its root until its FIFO registers are clocked with the core registers
# across the FIFOs. Left early, its registers missed hold into the core's
# synchronizers by 1 ns and its ports broke the shift mode's port skew.
# The aim is 0.12 ns past the core registers, within 0.025 ns: the fr_ port
# registers come earlier in the clk_fr tree than its FIFO registers. With
# the balance aimed at the core registers, which it passed by 0.04 ns, they
# came about 0.12 ns earlier than in release 1.1, against the 0.1 ns that
# the architecture allows.
set ::cts(fr_offset) 0.12
set ::cts(fr_tolerance) 0.025
set fr_root_pins [get_pins -of_objects [get_nets -of_objects [get_ports clk_fr]] -filter "direction == input"]
set fr_target [expr {[mean_arrival [crossing_registers clk_core clk_fr] slow] + $::cts(fr_offset)}]
lassign [pad_clock $fr_root_pins [crossing_registers clk_fr clk_core] \
  $fr_target $::cts(fr_tolerance) slow] reached added
puts [format "Clock balance: clk_fr at %.3f ns, aimed at %.3f ns, %d delay cells" $reached $fr_target [llength $added]]

detailed_placement
check_placement

# ==============================================================================
# Repair
# ==============================================================================

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
read_shift_mode {slow fast}

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
check_placement

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

set report_dir $stage_dir/reports
file mkdir $report_dir
report_clock_slack $report_dir/4_cts_slack.rpt
report_corner_slack $report_dir/4_cts_corners.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
report_worst_paths $report_dir/4_cts_paths.rpt

write_stage 4_cts
