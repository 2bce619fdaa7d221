# ==============================================================================
# settings.tcl  Flow settings by stage
# ==============================================================================

# ==============================================================================
# Setup
# ==============================================================================

set ::flow(threads)        [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set ::flow(site)           CoreSite
set ::flow(signal_layers)  Metal2-Metal5
set ::flow(track_layers)   {Metal1 Metal2 Metal3 Metal4 Metal5}
set ::flow(track_x_pitch)  0.48
set ::flow(track_y_pitch)  0.42
set ::flow(withdrawn)      RM_IHPSG13_1P_1024x64_c2_bm_bist

# Liberty corners of the cells and of the memories, which the kit
# characterises at -55 C where the cells stop at -40 C.
set ::flow(corner_libs) {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Clock gates are instantiated by hand, and latches are never wanted.
set ::flow(dont_use)       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# ==============================================================================
# Floorplan
# ==============================================================================

# The core is sized from the netlist: standard cells with their scan twins,
# grown by the expected share of buffers, clock tree and hold repair, plus the
# macros, over the utilisation target. The outline was derived so from the
# netlist of the RTL freeze and is kept from then on, so that the stage
# reports the derivation beside it. CORE_WIDTH and CORE_HEIGHT override it.
set ::floorplan(utilisation)      0.62
set ::floorplan(utilisation_tol)  0.03
set ::floorplan(aspect)           1.5
set ::floorplan(aspect_tol)       0.01
set ::floorplan(growth)           1.10
set ::floorplan(core_width)       3416.64
set ::floorplan(core_height)      2279.34
set ::floorplan(core_margin_x)    10.08
set ::floorplan(core_margin_y)    11.34

set ::floorplan(column_channel)   80.0
set ::floorplan(row_channel)      150.0
set ::floorplan(east_strip)       300.0
set ::floorplan(macro_halo)       10.0
set ::floorplan(macro_orient)     R90

set ::floorplan(pin_layers_h)     {Metal3 Metal5}
set ::floorplan(pin_layers_v)     {Metal2 Metal4}
set ::floorplan(corner_pins)      120.0
set ::floorplan(centre_pins)      600.0

# ==============================================================================
# Power grid
# ==============================================================================

set ::pdn(rail_width)          0.44
set ::pdn(metal5_width)        1.0
set ::pdn(metal5_pitch)        75.6
set ::pdn(topmetal1_width)     2.2
set ::pdn(vdd_band_centre)     19.4
set ::pdn(macro_vias_min)      2

# ==============================================================================
# Placement
# ==============================================================================

set ::place(density)  0.70

# Scan ports are buffered once the chains are stitched.
set ::scan(port_buffer) sg13g2_buf_2

# ==============================================================================
# Clock tree
# ==============================================================================

# The trunk buffers stand about 400 um apart on double-width Metal4 and
# Metal5. The register tree keeps its own skew well inside the block's
# 0.6 ns, because the SRAM clock pins are set early on purpose. Without
# sg13g2_buf_4 the tree has fewer, stronger levels, which makes up for the
# level that the clock gates add. Trunk buffers 800 um apart took 0.14 ns
# off the latest register but 0.2 ns off the port registers, whose arrival
# the chip is balanced to, so the trunk keeps its step.
set ::cts(trunk_buffer)        sg13g2_buf_16
set ::cts(trunk_step)          400.0
set ::cts(trunk_layers)        Metal4-Metal5
set ::cts(tree_buffers)        {sg13g2_buf_8 sg13g2_buf_16}
set ::cts(tree_skew)           0.25
set ::cts(max_latency)         3.0
set ::cts(max_skew)            0.6

# Each SRAM clock pin leads its own read data flops by this much.
set ::cts(sram_lead)           0.3
set ::cts(sram_lead_range)     {0.2 0.4}
set ::cts(sram_lead_tolerance) 0.025
set ::cts(sram_driver)         sg13g2_buf_8
set ::cts(sram_driver_sizes)   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::cts(sram_trim_limit)     0.005
set ::cts(delay_cells)         {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}

# clk_axil is delayed at its root until its registers are clocked within
# this much of the core registers they exchange data with.
set ::cts(axil_balance)        0.05
set ::cts(fr_balance)          0.05

# Hold into the SRAMs needs extra margin at the kit's fast corner.
set ::cts(hold_margin)         0.1

# ==============================================================================
# Routing
# ==============================================================================

set ::route(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Diodes at the SRAM pins, and a margin under the antenna ratios
set ::route(diode_cell)        sg13g2_antennanp
set ::route(antenna_margin)    10

# Fill cells only: the kit's decap cells break rule M1.b beside some cells.
set ::route(fill_cells)        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
