# Test input: a trunk, two leaf buffers, a clock gate with one buffer below it,
# an SRAM clock branch and three flat cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 18 ;
    - clk_core_trunk_1 sg13g2_buf_16 + SOURCE TIMING + PLACED ( 50000 50000 ) N ;
    - clkbuf_leaf_0_clk_core_trunk_1_net sg13g2_buf_4 + SOURCE TIMING + PLACED ( 20000 20000 ) N ;
    - clkbuf_leaf_1_clk_core_trunk_1_net sg13g2_buf_4 + SOURCE TIMING + PLACED ( 60000 20000 ) N ;
    - clkbuf_0__001_ sg13g2_buf_16 + SOURCE TIMING + PLACED ( 70000 70000 ) N ;
    - sram_clock1 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 10000 80000 ) N ;
    - u_fifo.storage\[0\]\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 10000 ) N ;
    - u_fifo.storage\[0\]\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 22000 10000 ) N ;
    - u_fifo.storage\[0\]\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 24000 10000 ) N ;
    - u_fifo.storage\[0\]\[3\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 26000 10000 ) N ;
    - u_fifo.wr_ptr$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 10000 ) N ;
    - u_regs.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 62000 10000 ) N ;
    - u_regs.cfg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 70000 60000 ) N ;
    - u_regs.cfg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 72000 60000 ) N ;
    - u_regs.u_cfg_gate.u_cell sg13g2_slgcp_1 + PLACED ( 70000 75000 ) N ;
    - u_buf.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 50000 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 30000 10000 ) N ;
    - _002_ sg13g2_buf_1 + PLACED ( 80000 60000 ) N ;
    - _003_ sg13g2_inv_1 + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk_1 A ) + USE CLOCK ;
    - clk_core_trunk_1_net ( clk_core_trunk_1 X ) ( clkbuf_leaf_0_clk_core_trunk_1_net A )
      ( clkbuf_leaf_1_clk_core_trunk_1_net A ) ( u_regs.u_cfg_gate.u_cell CLK ) ( sram_clock1 A ) + USE CLOCK
      + ROUTED Metal4 ( 50000 50000 ) ( 20000 * )
      NEW Metal4 ( 50000 50000 ) ( 70000 * ) ;
    - clknet_leaf_0 ( clkbuf_leaf_0_clk_core_trunk_1_net X ) ( u_fifo.storage\[0\]\[0\]$_DFFE_PN0P_ CLK )
      ( u_fifo.storage\[0\]\[1\]$_DFFE_PN0P_ CLK ) ( u_fifo.storage\[0\]\[2\]$_DFFE_PN0P_ CLK )
      ( u_fifo.storage\[0\]\[3\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1_clk_core_trunk_1_net X ) ( u_fifo.wr_ptr$_DFF_PN0_ CLK )
      ( u_regs.count\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - _001_ ( u_regs.u_cfg_gate.u_cell GCLK ) ( clkbuf_0__001_ A ) + USE CLOCK ;
    - clknet_0__001_ ( clkbuf_0__001_ X ) ( u_regs.cfg\[0\]$_DFF_PN0_ CLK ) ( u_regs.cfg\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - sram_clk ( sram_clock1 X ) ( u_buf.u_macro A_CLK ) + USE CLOCK ;
    - n1 ( _001_ Y ) ( u_fifo.storage\[0\]\[0\]$_DFFE_PN0P_ D ) ( u_fifo.storage\[0\]\[2\]$_DFFE_PN0P_ D ) + USE SIGNAL ;
    - n2 ( u_fifo.wr_ptr$_DFF_PN0_ Q ) ( _001_ A ) + USE SIGNAL ;
    - n3 ( u_regs.cfg\[0\]$_DFF_PN0_ Q ) ( _002_ A ) + USE SIGNAL ;
    - out0 ( PIN out0 ) ( _002_ X ) + USE SIGNAL ;
    - n4 ( u_buf.u_macro A_DOUT[0] ) ( _003_ A ) + USE SIGNAL ;
    - n5 ( _003_ Y ) ( u_fifo.storage\[0\]\[1\]$_DFFE_PN0P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 40000 ) ( * 10000 ) ;
END NETS
END DESIGN
