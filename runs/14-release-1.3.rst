=====================================================
Run 14: release 1.3
=====================================================

The RTL of run 13 with one more repair (tx_fragmenter stops at the egress
FIFO's closed write side) and the FIFO words written as packed arrays went
through the whole flow from synthesis, on the frozen outline. The first
layout failed the clock check on insertion delay (3.029 ns), so the clock
tree was built again from the tree stage with the changes below until the
clock and flow checks passed (51af745, 06baba9). ``make update-views`` wrote the views of that
layout (ecdaa1a). ``signoff run --record`` on bench, size, placement,
routing, slack, sdc, constrained, exceptions, power, ir and rtl recorded
its figures (b897255), and ``make paths`` read the clock figures on that
run's extraction. ``make release`` ran in a fresh clone with an empty build
folder, started at ecdaa1a; the commits that change only
``runs/signoff.csv``, ``signoff/pending`` and documents were
fast-forwarded into it while its sign-off run was in progress.

.. figure:: 14-routed.png

   Routed layout of the last stage (9_eco) of release 1.3.

1. Changes and their causes
===========================

- tx_fragmenter offered the egress FIFO a beat that its closed write side
  refused, in the core cycle before the unit entered reset, when the core
  domain's entry waited for the AXI4-Lite side and the framer side of the
  FIFO was reset before the third core edge. The FIFO now gives
  tx_fragmenter its write side's open flag, and the unit treats a closed
  write side as a FIFO in reset (407a254). The assertion a_beat_accepted
  samples the unit's reset before the edge. The reset_core run's port
  rounds now carry transmit traffic, and four more rounds fall at the
  phase of the fault, computed from the bench's clock periods.
- The FIFO words are packed arrays, one word per entry, so that the
  sign-off's RTL check reads them (it stopped on the arrays in run 13).
- On the first layout (407a254) the clock check read insertion 3.029 ns at
  u_rx_resequencer.slot_valid[10][55], behind a window gate and three
  buffer levels, with 3,574 registers above 2.95 ns (2.926 ns and none in
  run 13). Moving the late gates' clock pins one buffer level up in the
  clock ECO was tried: the upper nets then carried the gates' wires, and
  registers under them became later (3.061 ns), so it was dropped. Cluster
  size 16 was refused by the tree builder (the fanout limit is 8). The tree
  builder's slew aim at the registers was the libraries' 84 ps; with 250 ps
  its own estimate of the latest register fell from 3.02 to 2.86 ns, and the
  clock check read 2.805 ns (51af745).
- That tree was 0.15 to 0.2 ns faster than release 1.1's: the path report
  on the flow's own extraction read the tm_ port registers at 2.511 ns
  against 2.669 ns in run 13. A pad aimed at 0.15 ns by the placement
  estimate read 0.205 ns on the extraction (insertion 3.010 ns); swapping
  that pad's cell on the extracted layout read a sg13g2_buf_8 at about
  0.15 ns, which is now the root buffer. The clk_fr root balance, aimed at
  the core registers, left the fr_ port registers about 0.12 ns earlier
  than release 1.1's; it now aims 0.12 ns past them. A leaf under
  u_rx_buffer.u_bank1 had a pad window of 0.039 to 0.101 ns that no
  sg13g2_buf_4 fitted (lead 0.164 ns), so the leaf pads may now be
  sg13g2_buf_16 or sg13g2_buf_8 (06baba9).

.. code-block:: text

  insertion delay     FAIL  3.029 ns at u_rx_resequencer.slot_valid[10][55]$_DFFE_PN0P_/CLK, limit 3.0 ns   (first layout)
  insertion delay     FAIL  3.061 ns at u_ctrl_regs.g_counters[0].g_kind[6].low[4]$_DFF_PN0_/CLK          (gates moved up)
  insertion delay     pass  2.943 ns at u_tx_fifo.storage[1636]$_DFFE_PP_/CLK, limit 3.0 ns               (release layout)
  skew                pass  0.530 ns, from 2.413 ns at u_tx_buffer.u_bank2.u_macro/A_CLK, limit 0.6 ns
  leads               pass  0.216 to 0.387 ns over the twelve macros, limits 0.2 to 0.4 ns
  CLOCK CHECK PASS
  setup slow 0.191, hold fast 0.159, hold shift_fast 0.159
  FLOW CHECK PASS

2. Tests of the repair
======================

The reset_core run with the four new rounds, on the RTL before 407a254
with the new form of a_beat_accepted:

.. code-block:: text

  simulator (seed 1): a_beat_accepted failed in all four rounds at the late phase
    ERROR: rtl/tx_fragmenter.sv:298: egress FIFO refused a beat while tx_fragmenter is out of reset
  sign-off bench (signoff run --only design,bench):
    fail run/test=reset_core: %Error: tx_fragmenter.sv:298: Assertion failed in
    mlppp_tb.dut.u_tx_fragmenter.a_beat_accepted: egress FIFO refused a beat while tx_fragmenter is out of reset

On 407a254 all twelve bench runs passed in the simulator, reset_core also
with seeds 2 to 4, and the sign-off's function checks passed (bench 17 of
17, coverage, mutants 28 of 30 and 17 of 20). ``make equiv`` proved the
synthesis netlist equal to the RTL (45 s) and ``make equiv-release`` equal
to the release 1.1 RTL with the repairs patch written again (53 s).

3. Results
==========

The table compares run 13 with release 1.3: power, cells, area, wire,
slack and drop from the recording run at ecdaa1a, insertion and arrival from
``make paths`` on that run's extraction.

.. list-table:: Run 13 and release 1.3
   :header-rows: 1

   * - Figure
     - Run 13
     - Release 1.3
   * - Power, total (sequential, clock tree, SRAMs, combinational)
     - 89.6 mW (40.9, 27.8, 10.6, 10.4)
     - 87.0 mW (40.8, 25.8, 10.6, 9.8)
   * - Synthesized cells, placed cells, cell area
     - 149,029, 188,837, 3,416,650 um2
     - 148,958, 188,403, 3,385,197 um2
   * - Setup, func, slow (sign-off): data, recovery
     - +0.222 ns
     - +0.371 ns, +0.246 ns
   * - Hold, fast, func / shift (sign-off)
     - +0.143 / +0.133 ns
     - +0.139 / +0.139 ns
   * - Insertion min / mean / max, clk_core, slow
     - 2.653 / 2.815 / 2.925 ns
     - 2.586 / 2.799 / 2.943 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, slow
     - 2.800 / 2.703 / 2.772 ns
     - 2.776 / 2.755 / 2.783 ns
   * - Hold clk_axil to clk_core, fast
     - 0.171 ns
     - 0.147 ns
   * - Hold clk_fr to clk_core in shift mode, fast
     - 0.133 ns
     - 0.163 ns
   * - Static drop, VDD / VSS
     - 0.16% / 0.17%
     - 0.14% / 0.16%
   * - Wire length
     - 13.77 m
     - 13.81 m
   * - Bench runs, rtl_simulation_s
     - 44.5 s
     - 26.8 s

The recording run at ecdaa1a:

.. code-block:: text

  PASS  bench        17 of 17 items passed, 125 s
  PASS  slack        39 of 39 items passed, 544 s
  PASS  power        5 of 5 items passed, 656 s
  PASS  rtl          7 of 7 items passed, 931 s
  PASS  ir           2 of 2 items passed, 1303 s
  PASS  routing      6 of 6 items passed, 1521 s
  rtl/outputs    pass  204 of 204 outputs proved equal to the RTL
  rtl/registers  pass  30323 of 30337 registers' next states proved equal to the RTL
  rtl/random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
  drop/VDD  pass  0.14361 % (at most 3), 1.55 mV at clk_core_sram_south (2647.92, 665.787)
  drop/VSS  pass  0.15602 % (at most 3), 1.69 mV at clkbuf_1_0__f_clk_fr (2647.92, 1379.31)
  setup/func/slow_1p08V_125C     pass 0.37114 ns, u_rx_fifo.rd_data[66]$_DFFE_PN0P_/Q to u_rx_resequencer.slot_valid[9][18]$_DFFE_PN0P_/D
  recovery/func/slow_1p08V_125C  pass 0.24553 ns, u_core_reset.copy[4]$_DFF_P_/Q to u_tx_link_queues.u_ram1.rdata[28]$_DFF_PN0_/RESET_B
  hold/shift/fast_1p32V_m40C     pass 0.13888 ns, u_rx_reassembler.output_data[9][4]$_DFFE_PN0P_/Q to u_rx_reassembler.tm_rx_tdata[18]$_DFFE_PN0P_/SCD

The five worst setup endpoints (``make paths``, slow corner, sign-off
extraction) all run from the receive FIFO's read register
u_rx_fifo.rd_data[66] to the reorder window slot_valid[9] of
rx_resequencer, +0.370 to +0.387 ns. The transmit buffer read keeps
+0.442 ns at its first stage and the balancer loop +0.456 ns.

The release run (sign-off part):

.. code-block:: text

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  bench        17 of 17 items passed, 189 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  electrical   19 of 19 items passed, 1069 s
  PASS  slack        39 of 39 items passed, 1376 s
  PASS  power        5 of 5 items passed, 1781 s
  PASS  gatesim      24 of 24 items passed, 1846 s
  PASS  drc          3 of 3 items passed, 2629 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          11 of 11 items passed, 2665 s
  PASS  routing      6 of 6 items passed, 2773 s
  PASS  ir           2 of 2 items passed, 2854 s
  PASS  mutants      2 of 2 items passed, 2988 s
          note: survivor 13 (all), 26 (all), 92 (control), 99 (control), 101 (control)
  PASS  rtl          7 of 7 items passed, 3378 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults
  PASS 13 files in build/release, SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults

The clone's clock check read the same figures as the main tree's (insertion
2.943 ns, skew 0.530 ns), and its record check found the main figures
within the bars of ``runs/signoff.csv``. The whole ``make release`` took
4,842 s on 8 threads. The release folder's manifest gives commit f5bd34e,
a clean tree and the verdict above; the release notes list its checksums.
The hand-off GDS and netlist that the main tree built from ecdaa1a have the
same SHA-256 checksums as the release folder's (972ed2915b0cc1d0 and
2712ceadf0e31fad).
The kit's extra DRC rules were not run.
