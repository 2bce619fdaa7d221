=====================================================
Run 15: release 1.4
=====================================================

The RTL of release 1.3 with one more repair (rx_resequencer hands the
minimum rule's pending loss step over from a bundle that cannot step) went
through the whole flow from synthesis, on the frozen outline (5b88f56). The
first layout failed the clock check on one SRAM lead; the path report on
the sign-off's extraction of the second put the fr_ port registers
0.183 ns earlier than release 1.1's; and ``make signoff`` on the third
(3a90f8a) ended SIGNOFF FAIL on clock slew at the typical corner. The clock
ECO stage was changed each time (05238b2, aae7ac3, fe34f19) and run again
from the tree stage's database. ``make update-views`` wrote the views of the
last layout (809e373). ``signoff run --record`` on bench, size, placement,
routing, slack, sdc, constrained, exceptions, power, ir and rtl recorded its
figures (d14a300, run at 809e373), and ``make paths`` read the clock figures on that
run's extraction. ``make release`` ran in a fresh clone with an empty build
folder, started at 809e373; the commits that change only
``runs/signoff.csv`` and documents were fast-forwarded into it while its
sign-off run was in progress. ``make signoff`` was not run again on the
last layout: the release run ran the same project checks and the whole
sign-off with the release bars.

.. figure:: 15-routed.png

   Routed layout of the last stage (9_eco) of release 1.4.

1. Changes and their causes
===========================

- rx_resequencer keeps a single pending minimum-rule step (hold_valid,
  hold_bundle). A passing test took it only if it was free, cancelled or
  already held by the tested bundle, and a bundle whose head packet was
  complete or being sent took it at its own passing test and kept it, since
  its tests went on passing. While tm_rx_tready held that packet back, no
  other bundle took a loss step. A passing test now also takes the step from
  a holder that cannot step (hold_blocked: unsynchronized, head packet
  complete or being sent, or hunting with a fragment at H, the terms that
  already kept step_ready low), 5b88f56. Specification 4.2 states it.
- The first layout (5b88f56) failed the clock check
  on u_rx_buffer.u_bank1, lead 0.170 to 0.308 ns. The second clock round
  had asked its pin to move 0.033 ns later, to the middle of a 0.043 ns
  window. In the router's estimate no cell moves a pin later by less than
  0.065 ns (a trial on the 7_clock database: inserted buffers +0.070 to
  +0.156 ns, driver swaps +0.065 ns and more, smaller moves only earlier);
  the trim swapped the pin's driver to sg13g2_buf_16 for 1 ps of estimated
  gain, which the extraction read as about 0.09 ns. The plan now gives a
  pin that would move later by more than 0.01 ns but less than 0.065 ns
  the plan of a spread with no window: it leads the latest flop by
  0.35 ns and the early flops get leaf pads (05238b2). From the tree
  stage's database the clock check then passed, bank1 at 0.263 to
  0.340 ns.
- On that layout the path report on the extraction of a recording run
  (at 9ac10c7, figures in d4d520f) read the fr_ port registers at 2.595 ns at the slow corner,
  0.183 ns earlier than release 1.1's 2.778 ns, where the architecture
  allows 0.1 ns; the router's estimate at the tree stage had read them at
  2.863 ns. The clock check now fails on any of the five register groups
  that face the chip more than 0.1 ns from release 1.1's mean at the slow
  corner (it failed on that layout's fr_ ports and passed the other four
  within 1 ps of the path report), and its plan moves the clk_fr root by the
  fr_ ports' distance from 2.778 ns; the clock ECO puts delay cells in or
  takes them out at the root by the estimate's difference (aae7ac3). The
  first round moved the estimate from 2.863 to 3.049 ns and the extraction
  read 2.783 ns; the second round left the root.
- ``make signoff`` at 3a90f8a ran the flow's last stage, the views and the
  project's checks (all passed) and the whole sign-off run, which ended
  SIGNOFF FAIL with 30 checks passed and clocks failed: 224 of 30,202
  register clock pins over 150 ps at the typical corner, worst 162.6 ps,
  all behind 28 of rx_buffer's chunk gates, each a sg13g2_slgcp_1 driving
  its eight registers with no buffer below it. Release 1.3 passed the same
  check with the same tree settings, on a placement where those gates
  stood closer to their registers. On the sign-off's extraction the slow
  corner read 1.50 to 1.59 times the typical slew at the gates' registers,
  so the clock check now lists every gate whose registers' slew passes
  0.21 ns on its slow extraction (191 on that layout) and the clock ECO
  puts a sg13g2_buf_4 between each such gate and its registers (fe34f19).
  An OpenROAD extraction at the typical corner, which read the same 224
  pins and 162.6 ps on the failing layout, read none over 150 ps on the new
  one (worst 137.5 ps). The release run in a clone, started at cc4a455
  before the failure was known, was stopped.

.. code-block:: text

  lead u_rx_buffer.u_bank1        FAIL  0.170 to 0.308 ns over 64 flops, limits 0.2 to 0.4 ns   (first layout)
  arrival, fr_ ports              FAIL  2.595 ns over 247 registers, release 1.1 2.778 ns        (second layout)
  FAIL  clocks  14 of 16 items passed                                                              (third layout, make signoff)
    fail slew/func/typ_1p20V_25C: 162.59 ps (at most 150), u_rx_buffer.next_chunk[181][6]$_DFFE_PN0P_/CLK; 224 of 30202 pins over
    fail slew/shift/typ_1p20V_25C: 162.59 ps (at most 150), u_rx_buffer.next_chunk[181][6]$_DFFE_PN0P_/CLK; 224 of 30202 pins over
  SIGNOFF FAIL mlppp (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, faults
  gates over the slew aim         info  191 whose registers' clock slew passes 0.21 ns           (6_eco of the last layout)
  release layout:
  insertion delay                 pass  2.932 ns at u_rx_resequencer.slot_valid[4][46]$_DFFE_PN0P_/CLK, limit 3.0 ns
  skew                            pass  0.555 ns, from 2.377 ns at u_tx_buffer.u_bank2.u_macro/A_CLK, limit 0.6 ns
  leads                           pass  0.233 to 0.380 ns over the twelve macros, limits 0.2 to 0.4 ns
  arrival, tm_ / fr_ / axil_ ports pass 2.745 / 2.783 / 2.769 ns (release 1.1 2.797 / 2.778 / 2.801)
  arrival, crossing core / axil   pass  2.781 / 2.771 ns (release 1.1 2.836 / 2.795)
  CLOCK CHECK PASS
  setup slow 0.305, hold fast 0.160, hold shift_fast 0.160
  FLOW CHECK PASS

2. Tests of the repair
======================

The new case rx_minimum runs at the end of the rx_hunting run (and alone
with ``make sim TEST=rx_minimum``). Bundle 0 (links 0 and 1) holds a
1,000-byte head packet while tm_rx_tready is held low, with 29 missing
numbers behind it and both links valid past them, so its tests pass but it
cannot step. Bundle 1 (links 2 and 3) has a run of 50 missing numbers that
only the minimum rule can pass. Two readings of RX_LOST of bundle 1, about
1,024 core cycles apart with tm_rx_tready low, must differ by one per 64
core cycles within two tests; after the drain the model's counts and the
design's must agree. In the simulator:

.. code-block:: text

  RTL before 5b88f56:
    BENCH FAIL minimum rule beside a bundle held on tm_rx_: RX_LOST of bundle 1 counted 0
      in 1036 core cycles with tm_rx_tready low, 16 expected (one per 64 cycles)
  5b88f56:
    minimum rule beside a bundle held on tm_rx_: RX_LOST of bundle 1 counted 16 in 1036 core cycles
    BENCH PASS

On 5b88f56 all twelve bench runs passed in the simulator, and the
sign-off's function checks passed (bench 17 of 17, coverage, mutants 28 of
30 and 17 of 20, the same survivors as release 1.3). ``make equiv`` proved
the synthesis netlist equal to the RTL (40 s), ``make equiv-release`` equal
to the release 1.1 RTL with the repairs patch written again (46 s), and
``make equiv-layout`` the hand-off netlist equal to the synthesis netlist.
With release 1.3's patch the release comparison found 11 differing points
and no proof (752 s), so the patch carries the repair.

3. Results
==========

The table compares release 1.3 (run 14) with release 1.4: power, cells,
area, wire, slack and drop from the recording run at 809e373, insertion and
arrival from ``make paths`` on that run's extraction.

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power, total (sequential, clock tree, SRAMs, combinational)
     - 87.0 mW (40.8, 25.8, 10.6, 9.8)
     - 86.5 mW (40.7, 25.5, 10.6, 9.7)
   * - Synthesized cells, placed cells, cell area
     - 148,958, 188,403, 3,385,197 um2
     - 149,008, 186,178, 3,362,530 um2
   * - Setup, func, slow (sign-off): data, recovery
     - +0.371 ns, +0.246 ns
     - +0.319 ns, +0.504 ns
   * - Hold, fast, func / shift (sign-off)
     - +0.139 / +0.139 ns
     - +0.128 / +0.128 ns
   * - Insertion min / mean / max, clk_core, slow
     - 2.586 / 2.799 / 2.943 ns
     - 2.610 / 2.790 / 2.932 ns
   * - Insertion min / mean / max, clk_fr, slow
     - 2.548 / 2.843 / 2.936 ns
     - 2.717 / 2.921 / 3.012 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, slow
     - 2.776 / 2.755 / 2.783 ns
     - 2.744 / 2.783 / 2.769 ns
   * - Hold clk_axil to clk_core, fast
     - 0.147 ns
     - 0.147 ns
   * - Hold clk_fr to clk_core / clk_core to clk_fr in shift mode, fast
     - 0.163 / 0.276 ns
     - 0.236 / 0.265 ns
   * - Static drop, VDD / VSS
     - 0.14% / 0.16%
     - 0.16% / 0.16%
   * - Wire length
     - 13.81 m
     - 13.53 m
   * - Bench runs, rtl_simulation_s
     - 26.8 s
     - 24.9 s

The recording run at 809e373:

.. code-block:: text

  PASS  bench        17 of 17 items passed, 123 s
  PASS  slack        39 of 39 items passed, 398 s
  PASS  power        5 of 5 items passed, 708 s
  PASS  rtl          7 of 7 items passed, 959 s
  PASS  routing      6 of 6 items passed, 1126 s
  PASS  ir           2 of 2 items passed, 1256 s
  rtl/outputs    pass  204 of 204 outputs proved equal to the RTL
  rtl/registers  pass  30323 of 30337 registers' next states proved equal to the RTL
  rtl/random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
  drop/VDD  pass  0.15556 % (at most 3), 1.68 mV at _156154_ (2607.84, 408.66)
  drop/VSS  pass  0.15852 % (at most 3), 1.71 mV at clk_core_sram_south (2647.92, 668.67)
  setup/func/slow_1p08V_125C     pass 0.31873 ns, u_rx_fifo.rd_bin[0]$_DFF_PN0_/Q to u_rx_fifo.rd_data[81]$_DFFE_PN0P_/D
  recovery/func/slow_1p08V_125C  pass 0.50403 ns, u_core_reset.copy[10]$_DFF_P_/Q to u_rx_reassembler.queue_last[0][0]$_DFFE_PN0P_/RESET_B
  hold/func/fast_1p32V_m40C      pass 0.12779 ns, u_tx_ingress.spare_last$_DFFE_PN0P_/Q to u_tx_ingress.spare_data[19]$_DFFE_PN0P_/SCD
  hold/shift/fast_1p32V_m40C     pass 0.12782 ns, u_tx_ingress.spare_last$_DFFE_PN0P_/Q to u_tx_ingress.spare_data[19]$_DFFE_PN0P_/SCD

The worst setup endpoint (``make paths``, slow corner, sign-off
extraction) is the receive FIFO's read register from its read pointer,
+0.318 ns; the receive buffer's chunk link from the reassembler's queue
read follows at +0.355 ns. The repaired logic stands fourth and sixth:
rx_resequencer's hold_remaining from the receive FIFO's read register
(+0.386 ns) and from check_phase (+0.408 ns). The transmit buffer read
keeps +0.542 ns at its SRAM stage and the balancer loop +0.463 ns.

``make signoff`` at 3a90f8a (the layout before the gate buffers), sign-off
part:

.. code-block:: text

  PASS  lock, rebuilt, design, size, structure, placement, antenna, crossings, bench, equiv, grid,
        parasitics, electrical, coverage, slack, corners, macros, exceptions, constrained, sdc,
        gatesim, power, routing, lvs, drc, ir, mutants, rtl, goals, record
  FAIL  clocks       14 of 16 items passed, 2122 s
  SIGNOFF FAIL mlppp (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, faults
  signoff: project checks exit 0, sign-off run exit 1

It was not run again: the release run below ran the same project checks
and the whole sign-off with the release bars on the last layout.

The release run (sign-off part), started at 809e373 and fast-forwarded to
fcdb95d:

.. code-block:: text

  PASS  equiv        6 of 6 items passed, 281 s
  PASS  electrical   19 of 19 items passed, 1049 s
  PASS  slack        39 of 39 items passed, 1336 s
  PASS  clocks       16 of 16 items passed, 1781 s
  PASS  gatesim      24 of 24 items passed, 1848 s
  PASS  power        5 of 5 items passed, 1905 s
  PASS  ir           2 of 2 items passed, 2400 s
  PASS  lvs          11 of 11 items passed, 2502 s
  PASS  rtl          7 of 7 items passed, 2556 s
  PASS  drc          3 of 3 items passed, 2580 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 2773 s
          note: survivor 13 (all), 26 (all), 92 (control), 99 (control), 101 (control)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  slew/func/typ_1p20V_25C  137.46 ps (at most 150), u_rx_buffer.next_chunk[26][7]$_DFFE_PN0P_/CLK; 0 of 30202 pins over
  SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults
  PASS 13 files in build/release, SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults

The whole ``make release`` took 4,005 s on 8 threads, its flow and project
checks beside the recording run. Mutants 28 of 30 and 17 of 20 were
caught, with the survivors of release 1.3; the bench's runs took 25.5 s.
The release folder's manifest gives commit fcdb95d, a clean tree and the
verdict above; the release notes list its checksums. The hand-off GDS and
netlist that the main tree built from the same layout have the same SHA-256
checksums as the release folder's (559c8a490b7840b3 and 6f5b19ecf1014d15).
The kit's extra DRC rules were not run.
