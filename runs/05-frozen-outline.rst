=====================================================
Run 05: frozen outline, shift mode repaired
=====================================================

The flow ran from synthesis to the second clock stage (8_clock) at commit
fe3d4e9 with 8 threads, on the outline derived from the frozen netlist
(core 3,416.64 x 2,279.34 um, die 3,436.80 x 2,302.02 um, 7,911,582 um2;
the specification, section 7). The RTL is that of the freeze, a2aeb51.
The sign-off command then ran its slack, clocks, electrical, crossings and
structure checks on the routed DEF (``--only``, 8 jobs). A whole sign-off run
in both modes was not made on this layout. The last whole run is run 04, on
the earlier outline.

.. figure:: 05-routed.png

   Routed layout of the second clock stage.

1. Causes and fixes
===================

Run 04 left shift-mode hold at -1.040 ns, because the flow repaired hold in
functional mode only. Every repair after the clock tree now loads both modes,
so shift hold is met at every corner. The three scan ports without a buffer
now get one beside their pin, and the framer clock is balanced at its root,
which closes port skew in shift mode. The reset crossing failure came from a
redundant term that synthesis built between two bypass multiplexers. One kit
multiplexer per synchronizer copy removed it. The SRAM clock chains are now
trimmed by swapping single cells, in two clock rounds, and every lead lies
between 0.207 and 0.364 ns.

One new miss appeared. The flow extracts at nominal capacitance, while the
sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at the fast
corner. The worst functional path (u_rx_buffer.head[3] to head[6]) shows
+0.110 ns in the flow and -0.431 ns in the sign-off. The path is driven by
small cells into large loads (a sg13g2_buf_1 into 177 fF with a 1.1 ns slew),
so its delay grows quickly with wire capacitance. The fix is to let the flow
time the slow corner with the same capacitance scaling, so that its repair
sees the miss. That change was not made in this run.

2. Results
==========

The table gives the worst slack of each mode and corner from the sign-off
command.

.. list-table:: Sign-off slack on the routed layout (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - −0.431 (1 of 61,584 endpoints)
     - +0.394
   * - func, typical
     - +2.240
     - +0.237
   * - func, fast
     - +3.032
     - +0.127
   * - shift, slow
     - +24.962
     - +0.394
   * - shift, typical
     - +26.420
     - +0.232
   * - shift, fast
     - +27.253
     - +0.097

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   FAIL  crossings    7 of 8 items passed, 94 s
         fail pending/reset/*: nothing fails under the pending row ...: remove the row
   FAIL  electrical   19 of 20 items passed, 404 s
         fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  slack        38 of 41 items passed, 405 s
         fail setup/func/slow_1p08V_125C: -0.43112 ns (at least 0), u_rx_buffer.head[3]$_DFFE_PN0P_/Q
              to u_rx_buffer.head[6]$_DFFE_PN0P_/D; 1 of 61584 endpoints miss, by 0.4311 ns in all
   FAIL  clocks       16 of 17 items passed, 881 s
         fail pending/port_skew/shift/*: nothing fails under the pending row ...: remove the row

The failures other than setup are pending rows that nothing fails under any
more. They were removed from ``signoff/pending`` after this run.

The project's own checks ran on the same layout and all passed.

.. code-block:: text

   insertion delay    pass  1.833 ns at u_rx_resequencer.g_latest[15].sequence_q[9]$_DFF_PN0_/CLK, limit 3.0 ns
   skew               pass  0.569 ns, from 1.264 ns at u_tx_buffer.u_bank3.u_macro/A_CLK, limit 0.6 ns
   CLOCK CHECK PASS   (every SRAM lead within 0.2 to 0.4 ns)
   FLOW CHECK PASS    (0 unconstrained endpoints, 0 router violations, flow setup +0.110, hold +0.136)
   frozen outline     pass  core 3416.64 x 2279.34 um, die 3436.80 x 2302.02 um, 7911582 um2
   utilisation        pass  59.8% (cells 3136392 um2, macros 1519699 um2; target 62% +- 3)
   XCHECK PASS, SCAN PASS, every project check failed on its bad input

Before and after, at the slow corner for setup and the fast corner for hold:

.. list-table:: Run 04 against run 05
   :header-rows: 1

   * - Item
     - Run 04
     - Run 05
   * - Functional setup, sign-off
     - met
     - −0.431 ns
   * - Shift hold, sign-off
     - −1.040 ns
     - +0.097 ns
   * - Port skew in shift mode
     - 1.210 ns (limit 1.2)
     - within limit
   * - Insertion delay, skew
     - 1.944 ns, 0.563 ns
     - 1.833 ns, 0.569 ns
   * - Worst SRAM lead
     - 0.405 ns
     - 0.364 ns
   * - Flow unconstrained endpoints
     - 20
     - 0

3. Not checked
==============

The whole sign-off run (DRC, LVS, IR drop, power, the RTL and equivalence
checks, bench, coverage and mutants) was not made on this layout. The IR feed
through the modelled TopMetal2 grid was checked on the run 04 layout only
(0.17% VDD, 0.19% VSS, 550 feed points per net). The equivalence tool gave no
answer on the synthesis netlist against the RTL within 1,800 s (exit 2,
125,144 compare points undecided), because synthesis dropped 117 register bits
(64 constant FIFO bits, 10 SRAM read bits and 43 unread bits) and register
names no longer pair the two designs.
