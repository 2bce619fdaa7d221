=====================================================
Run 08: closing run on the frozen outline
=====================================================

The flow ran from synthesis to the last stage (9_eco) at commit 7624f75 with
8 threads, on the frozen outline. The GDS was merged from the 9_eco DEF and
the text views were written again from it (0caa84f). ``signoff run
signoff/mlppp.toml --record`` then ran on the checks that give the recorded
figures (lock, design, bench, size, placement, routing, power, ir, slack,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions, goals),
and ``make release`` ran the whole sign-off with the release bars at commit
c03ef89, on the same layout.

.. figure:: 08-routed.png

   Routed layout of the last stage.

1. Causes and fixes
===================

Two RTL changes follow reports. The sign-off's RTL check of run 06 paired the
one-bit unpacked arrays output_begin and output_last of rx_reassembler in
reverse, so both are now packed (1800d0e). The equivalence tool's report
named 117 register bits of the RTL with no partner in the synthesis netlist,
which synthesis had dropped as constant or unread, so they were removed or
sized to what is read (c82a75a). Synthesis gives the same 148,133 cells and
4,084,483 um2 as before.

The RTL check, run alone on the layout of that RTL, no longer reported the
reassembler. It paired the three-level array post_addr[2][4][9] of
tx_link_queues wrongly instead, and then read an SRAM address bit that it
drives as different.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4886 s
           error registers: 69 of 30786 registers' next states are undecided,
                 with differences elsewhere: u_ctrl_regs.counter_word[0], ...
           fail macros: 1 of 2896 macro inputs differ from the RTL:
                 u_tx_link_queues.u_ram0.u_macro/A_ADDR[0]
           note: 1 registers of the RTL have no partner: u_tx_link_queues.post_addr[45]
           note: 1 registers of the final netlist have no partner:
                 u_tx_link_queues.post_addr[0][2][0]
           note: every difference comes through those registers

RTL bit 45 is entry [0][2][0] with the entries counted from the top, as in
run 06. The entry list of each macro is now packed (1c7704f), with the cell
count unchanged.

The new layout broke the project's clock check, which run 06 had passed.

.. code-block:: text

   skew                      FAIL  0.686 ns, from 1.359 ns at u_tx_link_queues.u_ram1.u_macro/A_CLK
   lead u_tx_buffer.u_bank1  FAIL  0.158 to 0.364 ns over 64 flops
   lead u_tx_buffer.u_bank2  FAIL  0.172 to 0.408 ns over 64 flops
   lead u_tx_buffer.u_bank3  FAIL  0.179 to 0.396 ns over 64 flops

The read flops of three tx_buffer banks spread over more than the 0.2 ns lead
range, because one or two of their leaf buffers sat 0.16 ns early. The flops
of u_tx_link_queues.u_ram1 all sat early (1.62 to 1.68 ns), so a pin that
leads them by 0.2 ns lay 0.69 ns before the latest register (2.046 ns). The
clock ECO moved only the SRAM clock pins and could mend neither. The clock
check now writes a plan: each pin's shift, to the lead target or as late as
the skew limit asks, and for each leaf buffer of read flops that their pin
would lead by too little, a window of delay to add. The clock ECO puts one
buffer or delay cell ahead of such a leaf, the one that lands inside its
window (4de4314, 7624f75). Resizing the leaf buffer was tried first: the
router's estimate gave it up to 0.16 ns and the extraction next to nothing.

.. list-table:: Clock check of the last stage, slow corner
   :header-rows: 1

   * - Item
     - Run 06
     - First layout of the new RTL
     - Run 08
   * - Insertion delay
     - 1.833 ns
     - 2.046 ns
     - 1.936 ns
   * - Skew
     - 0.569 ns
     - 0.686 ns
     - 0.526 ns
   * - SRAM leads
     - 0.2 to 0.4 ns
     - 0.158 to 0.408 ns, 4 of 12 out
     - 0.203 to 0.372 ns

2. Results
==========

The table gives the worst slack of each mode and corner from the sign-off
command (the run with ``--record``).

.. list-table:: Sign-off slack on the routed layout (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.0886
     - +0.393
   * - func, typical
     - +2.277
     - +0.227
   * - func, fast
     - +3.081
     - +0.114
   * - shift, slow
     - +24.821
     - +0.393
   * - shift, typical
     - +26.394
     - +0.227
   * - shift, fast
     - +27.247
     - +0.099

Before and after:

.. list-table:: Run 06 against run 08
   :header-rows: 1

   * - Item
     - Run 06
     - Run 08
   * - Functional setup, slow corner, sign-off (flow)
     - +0.0205 (+0.020) ns
     - +0.0886 (+0.096) ns
   * - Hold, fast corner, sign-off (func, shift)
     - +0.127, +0.097 ns
     - +0.114, +0.099 ns
   * - Insertion delay, skew, SRAM leads
     - 1.833, 0.569, 0.2 to 0.4 ns
     - 1.936, 0.526, 0.203 to 0.372 ns
   * - Clock slew at the pins, typical
     - 
     - 62.7 ps (limit 150 ps)
   * - Static drop VDD, VSS
     - 0.20%, 0.16%
     - 0.15%, 0.18%
   * - Power, slow corner, workload
     - 154.3 mW
     - 154.2 mW
   * - Cell area, wire length
     - 3,282,960 um2, 12.18 m
     - 3,276,900 um2, 12.64 m

The project's own checks on the same layout:

.. code-block:: text

   FLOW CHECK PASS    (0 unconstrained endpoints, 0 router violations,
                       setup +0.096, hold +0.130, both modes)
   insertion delay    pass  1.936 ns at u_ctrl_regs.cfg_mrru[9], limit 3.0 ns
   skew               pass  0.526 ns, from 1.410 ns at u_rx_buffer.u_bank0.u_macro/A_CLK
   CLOCK CHECK PASS   (every SRAM lead within 0.203 to 0.372 ns)

3. Worst endpoints and the named risks
======================================

The lists come from ``make paths`` on the last stage, timed with the SPEF
files of the recorded sign-off run, one corner a session. The ten worst setup
endpoints in functional mode at the slow corner are all register to register,
in the receive path.

.. list-table:: Ten worst setup endpoints, func, slow corner
   :header-rows: 1

   * - Endpoint
     - Start
     - Class
     - Slack (ns)
   * - u_rx_resequencer.decide_slot_valid
     - u_rx_resequencer.flush_active
     - reg to reg
     - +0.088
   * - u_rx_resequencer.flush_probe_valid
     - u_rx_resequencer.flush_active
     - reg to reg
     - +0.094
   * - u_rx_buffer.chunk_next_id[4]
     - u_rx_reassembler.queue_read[0]
     - reg to reg
     - +0.111
   * - u_rx_buffer.head[6]
     - u_rx_buffer.head[1]
     - reg to reg
     - +0.180
   * - u_rx_buffer.chunk_next_id[3]
     - u_rx_reassembler.word_index[2]
     - reg to reg
     - +0.195
   * - u_rx_buffer.chunk_next_id[7]
     - u_rx_reassembler.queue_read[0]
     - reg to reg
     - +0.238
   * - u_rx_buffer.head[0]
     - u_rx_buffer.head[4]
     - reg to reg
     - +0.281
   * - u_rx_buffer.chunk_next_id[2]
     - u_rx_reassembler.queue_read[0]
     - reg to reg
     - +0.295
   * - u_rx_buffer.head[5]
     - u_rx_buffer.head[1]
     - reg to reg
     - +0.297
   * - u_rx_buffer.chunk_next_id[5]
     - u_rx_reassembler.queue_read[1]
     - reg to reg
     - +0.343

The ten worst hold endpoints at the fast corner in functional mode are scan
data pins (SCD) of neighbouring flops, register to register: u_tx_egress
skid_word[27] (+0.114), then u_rx_resequencer head[1][15], check_head[21],
slot_end[7][36], u_rx_reassembler ev_packet_bundle[1], u_rx_resequencer
slot_begin[6][36], ev_lost_valid, last_slot_q[7][1], last_slot_q[4][4] and
u_tx_egress skid_word[40] (+0.123).

.. list-table:: Ten worst hold endpoints, shift, fast corner
   :header-rows: 1

   * - Endpoint
     - Class
     - Slack (ns)
   * - fr_tx_data[39]
     - port
     - +0.082 (router), +0.203 in sign-off
   * - axil_awready
     - port
     - +0.093 (router)
   * - axil_wready
     - port
     - +0.097 (router)
   * - u_rx_fifo.g_wr_gray_sync[4].u_sync.meta
     - crossing (clk_fr to clk_core, one scan clock)
     - +0.099, as in sign-off
   * - u_rx_fifo.u_wr_side_up_sync.meta
     - crossing
     - +0.108
   * - u_tx_egress.skid_word[27] (SCD)
     - reg to reg
     - +0.114
   * - u_rx_fifo.g_wr_gray_sync[2].u_sync.meta
     - crossing
     - +0.116
   * - fr_tx_data[42]
     - port
     - +0.116 (router)
   * - u_rx_resequencer.head[1][15] (SCD)
     - reg to reg
     - +0.117
   * - fr_rx_ready
     - port
     - +0.118 (router)

The router times the hold of an output against the late clock arrival at
its reference register and sign-off against the early one (run 07), so the
ports read about 0.12 ns lower in the router. Sign-off's worst hold in shift
mode is the receive FIFO crossing, +0.099 ns.

The transmit buffer read and the balancer loop are the specification's named
risks. Each stage is given with its worst setup slack at the slow corner.

.. list-table:: Transmit buffer read, slow corner
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ns)
   * - Request register to SRAM address
     - u_tx_fragmenter.read_valid to u_tx_buffer.u_bank3.u_macro/A_WEN
     - +0.452
   * - SRAM access to A_DOUT flop
     - u_tx_buffer.u_bank2.u_macro/A_DOUT[47] to u_bank2.rdata[47]
     - +0.699
   * - A_DOUT flop to bank multiplexer register
     - u_tx_buffer.read_at_wrapper to read_data[0]
     - +3.400
   * - Bank multiplexer register to fragmenter input
     - u_tx_buffer.read_data_valid to u_tx_fragmenter.input_data[7]
     - +2.967

.. list-table:: Balancer select, size and update loop, slow corner
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ns)
   * - Select, keys and first three levels
     - packet_bundle[1] to group_winner[1][8]
     - +0.562
   * - Select, last three levels
     - group_winner[5][7] to winner_link[2]
     - +0.491
   * - Mean, sum and reciprocal
     - packet_bundle[2] to mean_reciprocal[10]
     - +0.890
   * - Mean, product
     - mean_reciprocal[3] to mean[13]
     - +0.550
   * - Size, trim, length and header word
     - slot_free[214] to fragment_slot[0]
     - +0.533
   * - Update, backlog, sum, sequence and slots
     - drain_link[1] to backlog[8][12]
     - +0.770
   * - Update, packet state and phase
     - packet_bundle[2] to phase[1]
     - +0.874

4. Next for the worst path
==========================

The worst setup paths start at u_rx_resequencer.flush_active and at
u_rx_reassembler.queue_read, and end in the resequencer's decision registers
and the receive buffer's chunk links. On the path to chunk_next_id[4], read
cell by cell with the flow's extraction, a sg13g2_nand2b_1 drives 0.122 pF
with a 1.135 ns slew and takes 1.03 ns of the 7.07 ns data path, and four
small cells that the repair added (rebuffer*) carry long nets between the
reassembler and the buffer. The
cause is a long wire on a weak driver between two units placed apart. The
next try is to size that driver up and to let the repair at 9_eco resize
before it buffers, and then to bound the chunk-link logic of rx_buffer to
the reassembler's side. Neither was tried, since the margins held.

5. Release run
==============

The first release run was stopped by the kernel after 36 minutes, when the
extra DRC rules beside it took the machine's memory (section 6). The second
ran alone from 02:53. Its project checks passed (floorplan, feed, flow, clock,
views, scan shift, four-state reset, every check on its bad input, both
equivalence proofs). The sign-off part, in the order that the checks ended:

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), design, size, placement, structure, bench,
         antenna, grid, equiv, coverage, macros, parasitics, electrical,
         corners, slack (39 of 39), clocks, constrained, sdc, gatesim (22 of
         22), power, routing, ir, lvs (11 of 11), drc (3 of 3)
   FAIL  crossings    5 of 7 items passed, 362 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
                u_tx_egress.port_word[32] (clk_fr) to scan_out[15] (clk_core)
           fail other/u_tx_fifo.rd_data*: matches no crossing that an earlier
                entry has not taken
   PASS  mutants      2 of 2 items passed, 3319 s
           28 of 30 caught (all), 18 of 20 (control); survivors 8, 26, 98, 110
   (rtl still running after 85 minutes when this record was written)

The chains are stitched by placement, so the new layout ends chain 15 on a
framer-clock register of tx_egress, where run 06 ended it on the transmit
FIFO's read register. The scan-output entry of ``signoff/mlppp.toml`` names
the new register (4b18aca), and the crossing check run alone then passed 7
of 7. The run that records the figures did not hold the crossing check, which
is why the change was first seen in the release run. No whole run has
followed the fix, so the verdict of a release run on the corrected
configuration, and the RTL check of the packed post_addr, are still to come.

6. Open and unchecked
=====================

The kit's extra DRC rules were not completed. They run in a configuration of
their own (``signoff/mlppp-extra.toml``, ``--only drc``) on one core and hold
about 14 GB. The first try, on the GDS of the run 06 layout, was stopped after
141 minutes of its one core without a result, once the layout changed. The
second, on the GDS of this layout, ran beside the release run, and the
machine (47 GB) ran out of memory: the kernel stopped the release run's
largest check (33 GB) after 36 minutes. The extra rules were stopped after
56 minutes of their core and the release run started again alone. No marker
of the extra rules is known, and the item stays open. The path reports' lists come from the router timing the sign-off's
parasitics, and their ports differ from sign-off as stated above.

The survivors of run 06 were taken in turn. Mutants 14 and 108 (the transmit
scheduler's service order and its carried overdraw) and 96 (the order in
which bundles are released to tm_rx_) are caught now: the specification
states both orders (sections 3.5 and 4.3), the reference model holds them,
and the runs tx_balance and rx_pool check them. Mutants 8 and 26 remove the
reset from chunk_next_id of rx_buffer and search_slot_valid of
rx_resequencer. The equivalence tool proves each mutated unit equal to the
original from reset (``make mutant-equiv``): 26 on the resequencer alone, and
8 on the buffer and reassembler together, because the buffer alone shows the
register at its port until its first load. Two stay unproven:

- Mutant 98 holds the receive FIFO's read-side handshake (rd_side_up) at 1.
  Every reset reaches both sides of the FIFO, so the handshake matters only
  for a reset pulse shorter than the specification allows. Its one effect is
  that fr_rx_ready can rise one framer cycle earlier after a reset, still
  after both sides have left reset. A sweep of the reset release over 800
  phases changed the rise in 13 of them (60 ns after the pin in place of
  70 ns), and the original itself rises 60.0 to 70.9 ns after the pin, so no
  check that the interface description supports can catch it.
- Mutant 110 makes the link-queue posting buffer reload one bit of one entry
  (length bit 3) on every cycle. A posted write commits one or two cycles
  after its enqueue, and the length changes only at the balancer's next trim,
  three or more cycles later, so the macro is always written the right
  value. The only difference is the macro's data input while it does not
  write. A proof with that pin masked ran out of its 600 s budget with two
  points undecided.

The mutant check of the release run decides whether these survivors still
leave the bars met.
