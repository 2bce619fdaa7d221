=====================================================
Run 13: repairs of release 1.2, release run
=====================================================

The RTL with the three repairs (the hunting guard of rx_resequencer, the
FIFO words without reset, the ports closed before the core domain enters
reset) went through the whole flow from synthesis, on the frozen outline.
The first layout failed the clock check on one SRAM lead, so the lead
plan was changed (cbf399d). That layout passed,
but the path reports on the sign-off's extraction read two holds short of
the reserve that the integration notes keep, so the last repair was changed
(1f24c40) and the views written again (efa183c). ``signoff run --record``
on bench, size, placement, routing, slack, sdc, constrained, exceptions,
power and ir recorded the figures of that layout (67c260b). ``make release``
ran in a fresh clone with an empty build folder, started at efa183c and
fast-forwarded to 67c260b, which changes only ``runs/signoff.csv`` and
documents, while its sign-off run was in progress; its record check read
the renewed figures. The run took 92 minutes on 8 threads.

.. figure:: 13-routed.png

   Routed layout of the last stage of the repaired RTL.

1. Changes and their causes
===========================

- The SRAM clock lead plan put every pin 0.05 ns inside the top of the lead
  range from its latest read flop and padded the early flops. The 64 read
  flops of u_tx_buffer.u_bank2 spread over 0.154 ns, and the one leaf buffer
  that needed a pad had a window of 0.014 to 0.103 ns that no pad cell fits,
  so its lead ended at 0.191 ns. Where the flops' spread leaves a window for
  the pin, the pin now goes to its middle.
- With the first layout, the path reports on the sign-off's extraction read
  the hold from clk_axil into clk_core at 0.134 ns at the fast corner
  (0.306 ns in release 1.2), and the synchronizer first stages from clk_fr
  in shift mode at 0.133 ns. The last repair now adds 0.1 ns of hold
  uncertainty from clk_axil to clk_core, and the synchronizer stages get
  sg13g2_dlygate4sd2_1. clk_axil to clk_core is now 0.171 ns. In shift mode
  the worst clk_fr to clk_core hold moved to the receive FIFO's words into
  its read register, still 0.133 ns, so clk_fr may lead clk_core by 0.08 ns
  in shift mode instead of 0.1 ns.
- The first layout's flow check read setup +0.343 ns; after the repair
  change +0.381 ns. The sign-off reads +0.222 ns.
- The bench's new reset sequence and the logic behind tm_tx_tready moved the
  workload's transmit latency, most and mean, from 2,614.9 and 1,356.4 core
  cycles (run 10) to 2,672.3 and 1,346.8 (the sign-off's bench check in the
  recording run).

.. code-block:: text

  lead u_tx_buffer.u_bank2   FAIL  0.191 to 0.320 ns over 64 flops, limits 0.2 to 0.4 ns   (first layout)
  lead u_tx_buffer.u_bank2   pass  0.254 to 0.391 ns over 64 flops, limits 0.2 to 0.4 ns   (release layout)
  insertion delay            pass  2.926 ns at u_rx_reassembler.output_data[3][63]$_DFFE_PN0P_/CLK, limit 3.0 ns
  skew                       pass  0.543 ns, from 2.383 ns at u_tx_link_queues.u_ram1.u_macro/A_CLK, limit 0.6 ns
  CLOCK CHECK PASS

2. Results
==========

The table compares release 1.2 (run 12) with release 1.3: power, cells,
area, wire, setup, hold and drop from the recording run at efa183c and the
release run, insertion and arrival from ``make paths`` on the sign-off's
extraction of the release layout.

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power, total (sequential, clock tree, SRAMs, combinational)
     - 89.0 mW (41.1, 27.4, 10.6, 9.9)
     - 89.6 mW (40.9, 27.8, 10.6, 10.4)
   * - Synthesized cells, cell area
     - 149,218, 3,405,562 um2
     - 149,029, 3,416,650 um2
   * - Setup, func, slow (sign-off)
     - +0.318 ns
     - +0.222 ns
   * - Hold, fast, func / shift (sign-off)
     - +0.142 / +0.142 ns
     - +0.143 / +0.133 ns
   * - Insertion min / mean / max, clk_core, slow
     - 2.729 / 2.861 / 2.990 ns
     - 2.653 / 2.815 / 2.925 ns
   * - Skew, SRAM leads (clock check)
     - 0.546 ns, 0.237 to 0.376 ns
     - 0.543 ns, 0.226 to 0.393 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, slow
     - 2.804 / 2.832 / 2.903 ns
     - 2.800 / 2.703 / 2.772 ns
   * - Hold clk_axil to clk_core, fast
     - 0.306 ns
     - 0.171 ns
   * - Hold clk_fr to clk_core in shift mode, fast
     - 0.150 ns
     - 0.133 ns
   * - Static drop, VDD / VSS
     - 0.19% / 0.17%
     - 0.16% / 0.17%
   * - Wire length
     - 13.51 m
     - 13.77 m
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 16 of 20

The recording run at efa183c:

.. code-block:: text

  PASS  size         2 of 2 items passed, 36 s
  PASS  bench        17 of 17 items passed, 136 s
  PASS  slack        39 of 39 items passed, 674 s
  PASS  power        5 of 5 items passed, 770 s
  PASS  ir           2 of 2 items passed, 1710 s
  drop/VDD  pass  0.15519 % (at most 3), 1.68 mV at clock_pad45200 (2599.4, 1625.71)
  drop/VSS  pass  0.16991 % (at most 3), 1.83 mV at _160275_ (2649.13, 1629.47)
  setup/func/slow_1p08V_125C  pass 0.22246 ns, u_rx_parser.queue_count[0]$_DFF_PN0_/Q to u_rx_parser.queue_data[2][11]$_DFFE_PN0P_/D
  hold/shift/fast_1p32V_m40C  pass 0.13329 ns, u_rx_fifo.storage[28][52]$_DFFE_PP_/Q to u_rx_fifo.rd_data[52]$_DFFE_PN0P_/D

The release run (sign-off part):

.. code-block:: text

  PASS  rebuilt      7 of 7 items passed, 2 s
  ERROR rtl          0 of 1 items passed, 400 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/async_fifo.sv:228: ERROR: syntax error, unexpected '@'
  PASS  equiv        6 of 6 items passed, 688 s
  PASS  electrical   19 of 19 items passed, 1625 s
  PASS  slack        39 of 39 items passed, 1945 s
  PASS  power        5 of 5 items passed, 2367 s
  PASS  gatesim      24 of 24 items passed, 2441 s
  PASS  ir           2 of 2 items passed, 3275 s
  PASS  lvs          11 of 11 items passed, 3404 s
  PASS  routing      6 of 6 items passed, 3425 s
  PASS  drc          3 of 3 items passed, 3471 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 3499 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL mlppp (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The read step of the RTL check, repeated alone, left two memory cells after
its memory mapping, mlppp/u_rx_fifo.storage and mlppp/u_tx_fifo.storage.
With the arrays written as packed arrays it left none, but that changes the
synthesis netlist (11,619 buffers for 11,736), so it was not taken into this
layout. With the 'tool:' row in ``signoff/pending``, ``signoff run --only rtl``
at 67c260b's tree ends with the item OPEN.

3. Tests of the repairs
=======================

Each repair has a test that failed on the RTL of release 1.2 in the
simulator (seed 1) and passes on release 1.3:

.. list-table:: Tests of the repairs
   :header-rows: 1

   * - Repair
     - Test
     - On release 1.2
   * - Hunting guard
     - rx_hunting: a far fragment swept over 64 framer cycles after the step
       onto a whole packet, for the overflow and the pool rule
     - RX_PACKETS 2 for 3 and RX_DISCARD 1 at delays 26 and 28 (overflow)
       and 48 and 50 (pool)
   * - FIFO words
     - Assertion entry_held in async_fifo, run by reset_core and reset_fr
     - Fired for 31 transmit FIFO entries in each
   * - Ports in core reset
     - Assertions core_port_closed, axil_port_closed and fr_port_closed in
       mlppp, run by reset_core and its rounds at random phases
     - fr_port_closed in all 8 rounds, axil_port_closed in 4, and a
       tm_tx_ beat taken at the edge at which the copies fell

The zero-delay simulator cannot show a word sampled in the middle of its
clear, so the FIFO repair rests on the assertion and on the structure (no
reset pin on the words), not on a failing transfer.

4. Not done or not met
======================

- The release run ended SIGNOFF FAIL on the RTL check alone, so no release
  folder was written and release 1.3 is not cut.

- In shift mode clk_fr may lead clk_core by 0.08 ns, not 0.1 ns.
- Two SRAM leads end within 0.01 ns of the upper limit.
- The kit's extra DRC rules were not run on the release GDS.
- Mutant survivors 91 and 92 have no check that stands in for a test.

A clean-clone ``.ci/run`` at 9ba1f54 passed in 1,704 s (28 minutes), with
nothing else running.
