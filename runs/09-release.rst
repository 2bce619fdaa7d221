=====================================================
Run 09: release run on the frozen outline
=====================================================

The flow ran from synthesis to the last stage (9_eco) at commit 3d305df with
8 threads, on the frozen outline, and the text views were written again from
that layout (3735087). ``signoff run signoff/mlppp.toml --record`` then ran
on the checks that give the recorded figures that the layout moves (size,
placement, slack, power, routing, constrained, exceptions), and the figures
were committed (5a2cae5). ``make release`` ran in a fresh clone with an
empty build folder: the flow from synthesis, the hand-off views, the
project's checks and the whole sign-off run with the release bars.

.. figure:: 09-routed.png

   Routed layout of the last stage.

1. Causes and fixes
===================

A whole run with the release bars on the layout of run 08 (ecaa70a, in a
fresh clone) passed every check that ended, the crossing check 7 of 7 with
the corrected scan-output entry among them. The RTL check, run alone on the
same netlist, failed.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 5030 s
           error registers: 73 of 30785 registers' next states are undecided,
                 with differences elsewhere: u_ctrl_regs.counter_word[0], ...
           fail macros: 2 of 2896 macro inputs differ from the RTL:
                 u_tx_link_queues.u_ram0.u_macro/A_ADDR[1], .../A_ADDR[3]
           note: 2 registers of the RTL have no partner:
                 u_tx_link_queues.post_addr[66], u_tx_link_queues.post_addr[55]
           note: 2 registers of the final netlist have no partner:
                 u_tx_link_queues.post_addr[0][19], u_tx_link_queues.post_addr[0][30]
           note: every difference comes through those registers

Run 08 had packed the entries of post_addr but left the macro dimension
unpacked (``logic [3:0][8:0] post_addr [2]``). The check's RTL read flattens
such an array with its first entry in the top bits, so RTL bits 55 and 66
are netlist bits [0][19] and [0][30], and synthesis names the bits of the
two macros [0][n] and [1][n]. With the macro dimension packed as well
(3d305df), synthesis names the 72 bits post_addr[0] to post_addr[71], as the
check's read does. The function and the 148,133 cells are unchanged, and
``make equiv`` proves the synthesis netlist equal to the RTL.

The testbench run rx_pool failed in the project's simulator with seed 1
and in the sign-off's simulator with seeds 3 to 5. The bench was at fault,
not the block. Its 1,500-cycle window, in which fr_rx_ready must hold a
waiting fragment off while tm_rx_ is stopped, opened in the cycle that the
far end started to send, and the block takes fragments until its storage is
full (64 fragments by the overflow rule or fewer by the pool rule,
specification section 4.2), which took up to 730 cycles of the window. The
window now opens 1,500 framer cycles after the fragments are queued, and
ready must stay low in every cycle of it (c56095c). ``make test-holdoff``
ties fr_rx_ready high in a copy of rx_ingress and sees the run fail. ``make
sim`` also passes the seed to the bench now (f4f1d70); before, every run of
``make sim`` used seed 1. In the project's simulator rx_pool now passes
with seeds 1 to 5.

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
     - +0.232
     - +0.403
   * - func, typical
     - +2.320
     - +0.233
   * - func, fast
     - +3.112
     - +0.125
   * - shift, slow
     - +24.888
     - +0.403
   * - shift, typical
     - +26.361
     - +0.233
   * - shift, fast
     - +27.200
     - +0.103

Before and after:

.. list-table:: Run 08 against run 09
   :header-rows: 1

   * - Item
     - Run 08
     - Run 09
   * - Functional setup, slow corner, sign-off (flow)
     - +0.0886 (+0.096) ns
     - +0.232 (+0.253) ns
   * - Hold, fast corner, sign-off (func, shift)
     - +0.114, +0.099 ns
     - +0.125, +0.103 ns
   * - Insertion delay, skew, SRAM leads
     - 1.936, 0.526, 0.203 to 0.372 ns
     - 1.932, 0.556, 0.228 to 0.359 ns
   * - Power, slow corner, workload
     - 154.2 mW
     - 154.1 mW
   * - Cell area, wire length
     - 3,276,900 um2, 12.64 m
     - 3,258,860 um2, 12.15 m
   * - Placed cells, utilization
     - 
     - 178,180, 61.4%

The project's own checks on the same layout:

.. code-block:: text

   FLOW CHECK PASS    (setup slow +0.253, hold fast +0.132, both modes)
   insertion delay    pass  1.932 ns at u_rx_resequencer.g_latest[11].sequence_q[7], limit 3.0 ns
   skew               pass  0.556 ns, from 1.376 ns at u_rx_resequencer.u_ram1.u_macro/A_CLK
   CLOCK CHECK PASS   (every SRAM lead within 0.228 to 0.359 ns)

3. Worst endpoints and the named risks
======================================

The lists come from ``make paths`` on the last stage, timed with the SPEF
files of the recorded sign-off run, one corner a session.

.. list-table:: Ten worst setup endpoints, func, slow corner
   :header-rows: 1

   * - Endpoint
     - Start
     - Class
     - Slack (ns)
   * - u_tx_fifo.rd_data[42]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.235
   * - u_tx_fifo.rd_data[57]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.308
   * - u_rx_resequencer.slot_valid[5][60]
     - u_rx_reassembler.advance_bundle[2]
     - reg to reg
     - +0.505
   * - u_tx_fifo.rd_data[58]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.520
   * - u_tx_fifo.rd_data[76]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.522
   * - u_tx_fifo.rd_data[49]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.557
   * - u_rx_buffer.head[0]
     - u_rx_buffer.head[5]
     - reg to reg
     - +0.600
   * - u_tx_fifo.rd_data[14]
     - u_tx_fifo.rd_bin[2]
     - reg to reg (clk_fr)
     - +0.603
   * - u_rx_resequencer.slot_valid[5][41]
     - u_rx_reassembler.advance_bundle[2]
     - reg to reg
     - +0.609
   * - u_rx_resequencer.decide_changed
     - u_rx_resequencer.offer_bundle[0]
     - reg to reg
     - +0.618

The ten worst hold endpoints at the fast corner in functional mode are scan
data pins (SCD) of neighbouring flops: u_tx_buffer header_data[2][26], from
the read flop rdata[34] of bank 1 (SRAM read, +0.125), then nine register to
register pins of u_ctrl_regs counters and u_tx_buffer between +0.130 and
+0.134.

.. list-table:: Ten worst hold endpoints, shift, fast corner
   :header-rows: 1

   * - Endpoint
     - Class
     - Slack (ns)
   * - fr_tx_data[31]
     - port
     - +0.073 (router), +0.197 in sign-off
   * - fr_tx_data[39]
     - port
     - +0.075 (router)
   * - fr_tx_data[34]
     - port
     - +0.076 (router)
   * - fr_tx_data[63]
     - port
     - +0.076 (router)
   * - fr_tx_valid
     - port
     - +0.077 (router)
   * - fr_tx_data[50]
     - port
     - +0.078 (router)
   * - fr_tx_data[48]
     - port
     - +0.078 (router)
   * - fr_tx_data[14]
     - port
     - +0.079 (router)
   * - fr_tx_data[6]
     - port
     - +0.080 (router)
   * - fr_tx_keep[5]
     - port
     - +0.080 (router)

As in run 08, the router times the hold of an output against the late clock
arrival at its reference register and sign-off against the early one, so
the ports read about 0.12 ns lower in the router. Sign-off's worst hold in
shift mode is the crossing from u_tx_fifo.rd_gray[4] (clk_fr) to its
clk_core synchronizer, +0.103 ns.

The transmit buffer read and the balancer loop are the specification's named
risks. Each stage is given with its worst setup slack at the slow corner.

.. list-table:: Transmit buffer read, slow corner
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ns)
   * - Request register to SRAM address
     - u_tx_fragmenter.read_addr[0] to u_tx_buffer.u_bank2.u_macro/A_WEN
     - +1.131
   * - SRAM access to A_DOUT flop
     - u_tx_buffer.u_bank2.u_macro/A_DOUT[31] to u_bank2.rdata[31]
     - +0.784
   * - A_DOUT flop to bank multiplexer register
     - u_tx_buffer.read_at_wrapper to read_data[0]
     - +3.461
   * - Bank multiplexer register to fragmenter input
     - u_tx_buffer.read_data_valid to u_tx_fragmenter.input_data[4]
     - +4.465

.. list-table:: Balancer select, size and update loop, slow corner
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ns)
   * - Select, keys and first three levels
     - previous_link[4] to group_winner[0][1]
     - +0.672
   * - Select, last three levels
     - group_winner[5][9] to winner_backlog[2]
     - +0.724
   * - Mean, sum and reciprocal
     - packet_bundle[0] to mean_reciprocal[5]
     - +1.291
   * - Mean, product
     - mean_reciprocal[14] to mean[13]
     - +0.832
   * - Size, trim, length and header word
     - slot_free[247] to fragment_slot[0]
     - +1.189
   * - Update, backlog, sum, sequence and slots
     - drain_link[0] to backlog[5][13]
     - +0.649
   * - Update, packet state and phase
     - packet_bundle[3] to phase[0]
     - +1.643

4. Next for the worst path
==========================

The worst setup paths now run on clk_fr, from the transmit FIFO's read
pointer u_tx_fifo.rd_bin[2] through the read-address decode to the FIFO's
output register rd_data. Read cell by cell, the pointer drives a sg13g2_buf_2
(0.395 pF, 1.26 ns slew), and the repair added six sg13g2_inv_1 (rebuffer*),
four of them in series, each driving 0.03 to 0.14 pF, so the decode takes
5.9 ns of the 8.6 ns data path. The cause is a pointer bit that fans out to
every entry of the 64-bit wide storage through weak inverters. The next try
is to remove that inverter chain and let the repair size the pointer's
fanout buffer instead, or to duplicate the low pointer bits per half of the
storage in the RTL. Neither was tried, since the margins held.

5. Release run
==============

Four runs of ``make release`` were made on this layout and the one before,
each in a fresh clone.

.. list-table:: Release runs
   :header-rows: 1

   * - Commit
     - Layout
     - Result
   * - ecaa70a
     - Run 08 (7624f75)
     - Every check that ended passed, the crossing check 7 of 7 among them.
       The RTL check of that netlist, run alone beside it, failed (section
       1), so the run was stopped before its own RTL check ended.
   * - 5a2cae5
     - 3d305df
     - The flow from an empty build folder gave the same 9_eco DEF as the
       working tree. The crossing check failed after 480 s: chain 15 now ends
       on u_tx_egress.skid_word[12], which the scan-output entry did not
       name. The run was stopped, and the entry was corrected (bb49332).
   * - bb49332
     - 3d305df
     - SIGNOFF PASS, 31 checks passed, the sign-off part in 62 minutes. The
       release folder was written with 13 files and its manifest.
   * - c9e6096
     - 3d305df
     - SIGNOFF PASS, 31 checks passed, RTL check 7 of 7 in 3,872 s, mutants 28 of 30 and 18 of 20. The release folder holds 13 files and its manifest.

The commit bb49332 changed only the sign-off configuration over 5a2cae5,
so the flow's stages, which redo when the content of their inputs changes,
stood as built from the empty folder. The sign-off part of the passing run:

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), design, size, structure, placement, bench
         (16 of 16), antenna, grid, equiv, coverage, crossings (7 of 7),
         parasitics, electrical, corners, slack (39 of 39), macros, gatesim
         (22 of 22), exceptions, constrained, clocks, sdc, power, routing,
         ir, lvs (11 of 11), drc (3 of 3), goals, record (22 of 22)
   PASS  mutants      2 of 2 items passed, 3063 s
           28 of 30 caught (all), 18 of 20 (control); survivors 8, 26, 98, 110
   PASS  rtl          7 of 7 items passed, 3739 s
           note: not a full proof: 14 of 93985 compare points rest on 20000
                 random cycles (u_tx_balancer.mean[0], ...)
   N/A   frozen, levels, faults
   SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults

The release run at bb49332 copied into its folder the integration notes of
that commit, whose clock, drop and power figures were still those of the
run 08 layout. The notes were brought to the release layout (1525432), and
the release was run again at c9e6096 so that the folder of release 1.0
carries them.

The release run's figures equal those of the recorded run: setup +0.232 ns
at the slow corner, hold +0.125 ns functional and +0.103 ns shift at the fast
corner, power 154.1 mW. Its drop is 1.58 mV (0.15%) on VDD and 1.92 mV
(0.18%) on VSS, the clock skew over the registers 0.345 ns and the clock
slew 65.8 ps.

6. The kit's extra DRC rules
============================

The extra rules ran on the release GDS (SHA-256 3412bed1..., the file in
the manifest of release 1.0) in their own configuration
(``signoff/mlppp-extra.toml``, ``--only drc``, eight cores), after the
memory peak of the last release run had passed. They ended with no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6221 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 862 KLayout rules; markers in .../drc
           note: black boxes, not checked inside: the kit's two SRAMs
           note: density was not checked

An earlier try of 18 minutes on four cores was stopped in the sign-off's
preparation to leave the machine to a release run, and one on a single core
on the run 08 layout had reported 16 rules in 143 minutes. The sign-off
splits the deck into parts that run side by side, so eight cores took 104
minutes.

7. Open and unchecked
=====================

CI now runs the sign-off's function checks beside the layout steps (c9e6096).
A run of ``.ci/run`` in a clean clone at that commit passed in 1,718 s, with
the last release run beside it; its mutant check took 712 s of that.

- Mutants 98 (the receive FIFO's read-side handshake stuck, which can only
  move fr_rx_ready one framer cycle earlier after a reset) and 110 (a write
  enable of the link-queue posting buffer that rewrites the same value)
  survive; the analysis of each is in the run 08 record. The bars are met.
- The bench runs take about 43 s together, over the sign-off's 40 s note.
- The scan-output crossing entry names the registers that end chains 14 and
  15 on this layout. The chains are stitched by placement, so a new layout
  can end them elsewhere, and the entry must then follow (it did twice, in
  runs 08 and 09).
- The timing models carry no derate on clock-to-output, and the abstract
  gives the clock pins USE SIGNAL; both are stated in the integration notes.
- The GDS holds the time at which it was written, so its checksum differs
  from one build to the next. The text views are held to the committed ones
  by the sign-off run.
- The RTL check rests 14 of its 93,985 compare points, all in the
  balancer's mean, on 20,000 random cycles rather than a proof. The
  equivalence tool proves the whole synthesis netlist equal to the RTL
  (``make equiv``).
