# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# The stage repairs ECO_FROM into ECO_TO: the routed layout (5_route into
# 6_eco), and again once the SRAM clock leads are set (8_clock into 9_eco).
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)

read_timing_views {slow fast}

set ::clock_tree_built 1
read_stage $stage_dir/$eco_from.odb
read_shift_mode {slow fast}

set_dont_use $::flow(dont_use)

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# Setup is repaired up to a margin, because the sign-off's extraction has read
# the worst path 0.02 to 0.04 ns below the flow's, and the block keeps 0.2 ns
# of setup slack at the slow corner.
set setup_margin 0.3

# The last repair keeps more hold margin. The flow's extraction read the worst
# shift-mode hold at the fast corner (clk_fr pointers into the core's
# synchronizers, fr_tx_ outputs) 0.06 ns above sign-off's, and the block keeps
# 0.09 ns.
set hold_margin [expr {$eco_to eq "9_eco" ? 0.16 : $::cts(hold_margin)}]

# Sign-off's extraction reads the clk_core registers later than the flow's,
# which left the hold of the paths from clk_axil into clk_core at 0.134 ns at
# the fast corner on the layout of the repaired RTL. The last repair gives
# them 0.1 ns more, so that clk_axil may lead clk_core by 0.1 ns at the pins
# with 0.05 ns of hold slack in reserve.
if {$eco_to eq "9_eco"} {
  set_clock_uncertainty -hold 0.15 -from [get_clocks clk_axil] -to [get_clocks clk_core]
}

# Fillers make way for the new cells and come back after the reroute.
remove_fillers
extract_by_corner $rules $eco_from
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The first stages of the synchronizers from clk_fr into clk_core get a delay
# cell each in the last repair. In shift mode both pins take the scan clock,
# and the flow's extraction reads these holds more than 0.09 ns above
# sign-off's, which left them at +0.067 ns at the fast corner. The smallest
# delay cell left +0.133 ns on the layout of the repaired RTL, short of the
# 0.15 ns that a 0.1 ns lead of clk_fr with 0.05 ns in reserve needs, so the
# cell is the next larger one.
if {$eco_to eq "9_eco"} {
  set crossing_stages {
    u_tx_fifo.g_rd_gray_sync*.u_sync.meta* u_tx_fifo.u_rd_side_up_sync.meta*
    u_rx_fifo.g_wr_gray_sync*.u_sync.meta* u_rx_fifo.u_wr_side_up_sync.meta*
  }
  set delayed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $crossing_stages {
      if {[string match $pattern $name]} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [get_pins $name/D] \
          -buffer_name crossing_delay -net_name crossing_delay
        incr delayed
      }
    }
  }
  if {$delayed != 14} {
    error "expected 14 synchronizer first stages from clk_fr into clk_core, found $delayed"
  }

  # Repair can take out the buffer that an input port was given at placement
  # (tm_rx_tready lost its own at the tree stage), so every input that meets
  # anything but one buffer gets a buffer again.
  set rebuffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $loads] == 0 ||
        ([llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $loads 0]])} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -buffer_name port_buffer -net_name port_buffer
    lappend rebuffered [$bterm getName]
  }
  puts "Port buffers again: [llength $rebuffered] inputs $rebuffered"

  # Sign-off's extraction read one flop output at 302 fF against its 300 fF
  # limit after the flow's repair, so the last repair keeps 5% in hand.
  repair_design -cap_margin 5 -slew_margin 5
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/reports/${eco_to}_drc.rpt
filler_placement $::route(fill_cells)
global_connect
check_placement

write_stage $eco_to

# ==============================================================================
# Reports
# ==============================================================================

extract_by_corner $rules $eco_to
report_clock_slack $stage_dir/reports/${eco_to}_slack.rpt
report_corner_slack $stage_dir/reports/${eco_to}_corners.rpt
report_worst_paths $stage_dir/reports/${eco_to}_paths.rpt
report_layout_faults $stage_dir/reports/${eco_to}_faults.rpt $stage_dir/reports/${eco_to}_drc.rpt
