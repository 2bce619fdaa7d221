=====================================================
Run 07: path and clock reports of the run 06 layout
=====================================================

``make paths`` at commit 63c3108 read the last stage (9_eco) of the layout of
commit a26113d, the layout that run 06 signed off, and no stage was run. The
reports come from one session for each corner (slow, typical, fast), each on
four threads, and the fast session holds the shift mode as well. The target
ran twice. The first run timed the layout with the flow's own extraction,
with capacitance scaled by 1.12, 1.0 and 0.88, and took 60 s. The second
read the three SPEF files that the sign-off command wrote in run 06
(``SPEF_DIR``) and took 32 s.

1. Causes and findings
======================

The worst setup path runs from u_rx_buffer.head[3] to head[6] and meets the
clock by +0.020 ns. Its data path is 6.58 ns of cells and 0.04 ns of wire
delay, and the clock costs it only 0.026 ns after reconvergence. Four
minimum-size cells drive loads of 0.067 to 0.156 pF and take 3.5 ns of it.
The path leaves the head registers near x = 2,350 um, runs west to the
chunk-link logic near x = 1,810 um and returns, so its nets span 230 to
360 um. The cause is long wires on weak drivers. Upsizing these four
drivers, or placing the chunk-link logic nearer the head registers, are the
remedies. Neither was tried, because no stage may be rerun on this layout.

.. code-block:: text

   delay    instance               cell               fanout load (pF) slew (ns)
   1.281    remap46450             sg13g2_nand4_1          1     0.081     1.476
   0.982    rebuffer10703          sg13g2_buf_1            6     0.156     0.986
   0.623    _204831_               sg13g2_nand2_1          1     0.067     0.631
   0.602    _156728_               sg13g2_nor2_1           8     0.036     0.550
   0.585    remap45847             sg13g2_nand2_1          6     0.105     0.973

The worst slacks of the reports are compared with those of the sign-off
command below. The flow's extraction agrees with sign-off on setup, and on
functional hold within 9 ps. Shift-mode hold at the fast corner differs by
39 ps.

.. list-table:: Worst slack against sign-off (ns)
   :header-rows: 1

   * - Check
     - Sign-off, run 06
     - Flow's extraction
     - Sign-off's extraction
   * - Setup, func, slow
     - +0.0205
     - +0.0201
     - +0.0192
   * - Hold, func, fast
     - +0.1267
     - +0.1357
     - +0.1265
   * - Hold, shift, fast
     - +0.0970
     - +0.1358
     - +0.0726 (output fr_tx_data[3])

In sign-off the worst shift-mode hold path is a crossing, from the clk_fr
register u_tx_fifo.rd_gray[5] to the clk_core synchronizer
g_rd_gray_sync[5].meta. With the flow's extraction the clk_core tree reaches
that synchronizer 0.19 ns earlier (1.090 against 1.282 ns), so the path
reads +0.243 ns and a scan path of the counters becomes the worst. The
router's extraction gives the nets of the double-width clk_core trunk a third
to three quarters of the resistance that the sign-off's extraction gives
them, from the same rules file, as the table shows. The clk_fr tree has no
such trunk and agrees within 0.04 ns. With the sign-off's SPEF loaded, the
same sessions reproduce the sign-off's register slacks within 1.3 ps, and the
rd_gray[5] path, timed alone, reads +0.0973 ns. The extraction alone
explains the gap.

.. list-table:: Trunk nets, nominal extraction
   :header-rows: 1

   * - Net
     - Flow, R (ohm) / C (pF)
     - Sign-off, R (ohm) / C (pF)
   * - clk_core_trunk_5_net
     - 108 / 0.049
     - 344 / 0.041
   * - clk_core_trunk_6_net
     - 615 / 0.281
     - 1,536 / 0.238
   * - clk_core_trunk_7_net
     - 601 / 0.134
     - 836 / 0.134
   * - clknet_1_1_0_clk_core_trunk_7_net
     - 424 / 0.086
     - 628 / 0.087

With the sign-off's extraction the shift-mode list is led by ``fr_tx_``
outputs, at +0.073 ns against +0.191 ns in sign-off. The two timers take
reference registers for the output budget whose clock arrivals agree within
0.3 ps, but the router times an output's hold against the late arrival at
that register (1.251 ns) and sign-off against the early one (1.132 ns). The
router is the more pessimistic by that spread.

The report reads the constraints after the parasitics, as sign-off reads
them, because the reference register is chosen from the clock arrival at
that time. Read before the parasitics, as the flow's stages read them, the
constraints moved the hold of fr_tx_data[3] by 6 ps.

2. Results
==========

The tables below were printed with the flow's extraction, which is the
target's default. Slack is in ns.

.. list-table:: Ten worst setup endpoints, functional mode, slow corner
   :header-rows: 1

   * - Slack
     - Class
     - Endpoint, from
   * - +0.0201
     - reg to reg
     - u_rx_buffer.head[6], from head[3]
   * - +0.1151
     - reg to reg
     - u_rx_buffer.chunk_next_id[7], from u_rx_reassembler.queue_read[1]
   * - +0.1814
     - reg to reg
     - u_rx_buffer.head[4], from head[3]
   * - +0.1861
     - reg to reg
     - u_rx_buffer.chunk_next_id[3], from u_rx_reassembler.queue_read[1]
   * - +0.2003
     - reg to reg
     - u_rx_buffer.chunk_next_id[4], from u_rx_reassembler.queue_read[1]
   * - +0.2294
     - reg to reg
     - u_rx_buffer.chunk_next_id[1], from u_rx_reassembler.queue_read[1]
   * - +0.2470
     - reg to reg
     - u_rx_resequencer.offer_count[4], from settled[9]
   * - +0.2662
     - reg to reg
     - u_rx_resequencer.offer_count[5], from settled[9]
   * - +0.2724
     - reg to reg
     - u_rx_buffer.chunk_next_id[0], from u_rx_reassembler.queue_read[1]
   * - +0.2797
     - reg to reg
     - u_rx_resequencer.complete_q[2], from search_head[1]

At the fast corner the ten worst hold endpoints are the same in both modes,
scan data pins of the ctrl_regs counters from +0.1357 to +0.1384 ns in
functional mode and within 0.1 ps of that in shift mode, all reg to reg.
With the sign-off's extraction the functional list starts at
u_tx_buffer.payload_count[1] (+0.1265), as in sign-off.

The transmit buffer read of the specification, section 3.6, is listed stage
by stage below. The SRAM access is its tightest stage.

.. list-table:: Transmit buffer read, setup at the slow corner
   :header-rows: 1

   * - Stage
     - Flow's extraction
     - Sign-off's extraction
     - Worst path
   * - Request register to SRAM address
     - +1.156
     - +1.214
     - u_tx_fragmenter.read_valid to u_bank3.u_macro/A_WEN
   * - SRAM access to A_DOUT flop
     - +0.752
     - +0.703
     - u_bank0.u_macro/A_DOUT[50] to u_bank0.rdata[50]
   * - A_DOUT flop to bank multiplexer register
     - +2.686
     - +2.722
     - read_at_wrapper to read_data[61]
   * - Bank multiplexer register to fragmenter input
     - +2.873
     - +2.891
     - read_data_valid to u_tx_fragmenter.input_data[16]

The balancer's loop of the specification, section 3.3, is listed in the same
way. The last three levels of the select are its tightest stage.

.. list-table:: Balancer select, size and update, setup at the slow corner
   :header-rows: 1

   * - Stage
     - Flow's extraction
     - Sign-off's extraction
     - Worst path
   * - Select, keys and first three levels
     - +0.497
     - +0.600
     - previous_link[5] to group_winner[2][20]
   * - Select, last three levels
     - +0.325
     - +0.428
     - group_winner[7][6] to winner_backlog[7]
   * - Mean, sum and reciprocal
     - +1.008
     - +1.000
     - packet_bundle[0] to mean_reciprocal[9]
   * - Mean, product
     - +0.586
     - +0.689
     - mean_reciprocal[1] to mean[13]
   * - Size, trim, length and header word
     - +0.827
     - +0.869
     - slot_free[211] to fragment_slot[2]
   * - Update, backlog, sum, sequence and slots
     - +0.523
     - +0.583
     - fragment_link[0] to backlog[13][13]
   * - Update, packet state and phase
     - +1.568
     - +1.586
     - packet_bundle[0] to phase[0]

The mean insertion delay of each clock is listed below for both extractions.
The sign-off's extraction gives the figures of the integration notes,
section 3.

.. list-table:: Mean insertion delay from the clock pin to the registers (ns)
   :header-rows: 1

   * - Clock
     - Slow, flow / sign-off
     - Typical, flow / sign-off
     - Fast, flow / sign-off
   * - clk_core
     - 2.520 / 2.643
     - 1.562 / 1.721
     - 1.031 / 1.199
   * - clk_axil
     - 2.647 / 2.715
     - 1.653 / 1.741
     - 1.114 / 1.208
   * - clk_fr
     - 2.579 / 2.611
     - 1.616 / 1.655
     - 1.082 / 1.123

The paths between clk_core and clk_axil registers bound the skew between the
two pins. Hold bounds it at every corner, and the fast corner sets the rule.

.. list-table:: clk_axil lag and lead allowed at the pins (ns)
   :header-rows: 1

   * - Corner
     - Flow's extraction, lag / lead
     - Sign-off's extraction, lag / lead
   * - Slow
     - 0.800 / 0.815
     - 0.834 / 0.747
   * - Typical
     - 0.451 / 0.504
     - 0.502 / 0.422
   * - Fast
     - 0.248 / 0.335
     - 0.300 / 0.251

3. Open and unchecked
=====================

The flow's stages still time with their own extraction, which sees the
clk_core trunk 0.12 to 0.17 ns faster than sign-off, and they read the
constraints before the parasitics. Neither was changed, because the stage
scripts are inputs of the layout stages and the layout is not to be rerun.
Until the final run, the integration figures are those of the layout of
a26113d.

The classes of the report are by name and clock. A path is a crossing when
the clock ports that reach its two ends differ, an SRAM read when it starts
or ends at a macro or starts at a wrapper's read data flop, and a balancer
loop when both ends lie in tx_balancer. The report has no verdict and was
not run on a bad input.

The testbench measures no latency from port to port. The smallest addition
is a time stamp in the sustained workload, taken per bundle when the last
beat of a packet enters on ``tm_tx_`` and when the eof beat of its last
fragment enters on ``fr_rx_``, and matched in order with the first beat of
the packet's first fragment on ``fr_tx_`` and with the first beat of the
packet on ``tm_rx_``. The largest and the mean of each, in core cycles,
would be printed beside the other figures.

The skew allowed between the clk_fr and clk_core pins in shift mode was
derived in one direction only.
