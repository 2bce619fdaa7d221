# ==============================================================================
# picture.tcl  Layout picture of a stage DEF
# ==============================================================================

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

# Highlights need the GUI, which is started without a window for this proc
# and closed again when it returns.
proc draw_layout {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Unit regions, one highlight colour for each group of neighbouring units
  set groups {
    0 {u_tx_ingress u_tx_divider}
    1 {u_tx_balancer}
    2 {u_tx_link_queues u_tx_scheduler}
    3 {u_tx_fragmenter u_tx_egress u_tx_fifo u_tx_buffer}
    4 {u_rx_ingress u_rx_fifo u_rx_parser}
    5 {u_rx_resequencer}
    6 {u_rx_reassembler u_rx_buffer}
    7 {u_ctrl_axil u_ctrl_regs}
  }
  foreach {group units} $groups {
    foreach unit $units {
      select -type Inst -name "${unit}.*" -highlight $group
    }
  }
  gui::clear_selections

  save_image -resolution 2.0 $image
}

gui::show "draw_layout $::env(IMAGE_FILE)" false
