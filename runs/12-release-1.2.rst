=====================================================
Run 12: clock gating, release 1.2
=====================================================

The gated RTL (commit 1c1c09b and its merges) went through the flow at
2aacbf9 with the register tree built of the two larger buffers; the flow's
last stage left shift-mode hold at the fast corner at +0.067 ns in the
sign-off's timing. The last ECO then repaired hold to 0.16 ns (fc275d3),
and ``signoff run --record`` on size, placement, parasitics, slack, power,
routing, constrained, exceptions and clocks recorded the figures of that
layout. That did not move the worst hold path, so the last ECO also puts a
delay cell before each of the 14 synchronizer stages from clk_fr into
clk_core (41881cf), and the views were written again from that layout. The
sign-off's function checks (lock, design, bench, coverage, mutants, gate
simulation) ran at fc275d3. ``make release`` then ran in a fresh clone at
adcc7f0 with an empty build folder and failed the electrical check. Commit
07e65df corrects the last ECO, and ``make release`` at 6590978, again in a
fresh clone with an empty build folder, ended SIGNOFF PASS and wrote the
release folder. A trial with trunk buffers 800 um apart (aa5a91b) was built
to the last stage and not kept.

.. figure:: 12-routed.png

   Routed layout of the last stage, release run at 6590978.

1. Changes and their causes
===========================

- 432 clock gates are written in the RTL around the load logic of release
  1.1: 32 on each FIFO's entries, 256 on the chunk links, 32 on the reorder
  windows and their head state, 64 on the packet records and 16 on the
  output queue. Synthesis inferred none, because every register's reset
  passes the scan bypass of the reset synchronizers (``tools/``).
- Every gate opens on scan_en, and shift mode times scan_en from the port to
  the gates. The capture check saw 788 gates closed and 23 open on the
  release layout, every register holding or loading as its gate asked; on
  the release 1.1 layout it fails, because every gate was open.
- The clock check now reads its extraction back into the timer. Release 1.1
  had been measured without wires (run 11).
- The register tree lost sg13g2_buf_4, which made up for the level that the
  gates add: the latest register stays at 2.990 ns with 811 gates.
- Trunk buffers 800 um apart (aa5a91b) brought the latest register to
  2.843 ns, but the port registers to 0.2 ns before release 1.1 (path report
  on the flow's extraction), so the trunk keeps its 400 um.
- Shift-mode hold: the sign-off read the clk_fr to clk_core synchronizer
  paths more than 0.09 ns below the flow. A delay cell before each of the 14
  first stages brought the worst of them from +0.067 to +0.150 ns in the
  path report on the sign-off's extraction.

2. Results
==========

The table compares release 1.1 (the rebuild of run 11, the same layout as
run 10) with release 1.2: power, cells, area, wire, setup, hold and drop
from the release run at 6590978, and insertion and arrival from the path
reports on the sign-off's extraction of the 41881cf layout, which differs
from the release layout only by the port buffer and capacitance repair of
07e65df.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, total
     - 153.8 mW
     - 89.0 mW
   * - Power, sequential
     - 93.6 mW
     - 41.1 mW
   * - Power, clock tree
     - 40.3 mW
     - 27.4 mW
   * - Power, SRAMs
     - 10.6 mW
     - 10.6 mW
   * - Power, combinational
     - 9.3 mW
     - 9.9 mW
   * - Synthesized cells, placed cells
     - 148,121, 179,017
     - 149,218, 188,004
   * - Cell area
     - 3,266,700 um2
     - 3,405,562 um2
   * - Clock gates, gated registers
     - 379, 6,920
     - 811, 21,640 (19,016 clk_core, 2,624 clk_fr)
   * - Setup / hold, func, slow
     - +0.400 / +0.401 ns
     - +0.318 / +0.433 ns
   * - Setup / hold, func, typical
     - +2.277 / +0.229 ns
     - +2.216 / +0.263 ns
   * - Setup / hold, func, fast
     - +3.056 / +0.118 ns
     - +3.037 / +0.142 ns
   * - Setup / hold, shift, slow
     - +25.125 / +0.401 ns
     - +21.277 / +0.433 ns
   * - Setup / hold, shift, typical
     - +26.609 / +0.229 ns
     - +24.128 / +0.263 ns
   * - Setup / hold, shift, fast
     - +27.388 / +0.118 ns
     - +25.746 / +0.142 ns
   * - Insertion min / mean / max, skew, clk_core, slow
     - 2.703 / 2.824 / 2.989, 0.286 ns
     - 2.729 / 2.861 / 2.990, 0.261 ns
   * - Insertion min / mean / max, skew, clk_axil, slow
     - 2.792 / 2.801 / 2.812, 0.020 ns
     - 2.888 / 2.902 / 2.911, 0.023 ns
   * - Insertion min / mean / max, skew, clk_fr, slow
     - 2.701 / 2.751 / 2.830, 0.129 ns
     - 2.742 / 2.874 / 2.949, 0.207 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, slow
     - 2.797 / 2.778 / 2.801 ns
     - 2.804 / 2.832 / 2.903 ns
   * - Mean arrival at clk_core / clk_axil crossing registers, slow
     - 2.836 / 2.795 ns
     - 2.828 / 2.896 ns
   * - Insertion min / mean / max, skew, clk_core, typical
     - 1.763 / 1.841 / 1.943, 0.180 ns
     - 1.767 / 1.862 / 1.947, 0.180 ns
   * - Insertion min / mean / max, skew, clk_axil, typical
     - 1.781 / 1.790 / 1.797, 0.016 ns
     - 1.859 / 1.864 / 1.868, 0.009 ns
   * - Insertion min / mean / max, skew, clk_fr, typical
     - 1.711 / 1.743 / 1.806, 0.095 ns
     - 1.773 / 1.847 / 1.916, 0.143 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, typical
     - 1.824 / 1.759 / 1.790 ns
     - 1.825 / 1.813 / 1.864 ns
   * - Mean arrival at clk_core / clk_axil crossing registers, typical
     - 1.843 / 1.785 ns
     - 1.831 / 1.861 ns
   * - Insertion min / mean / max, skew, clk_core, fast
     - 1.230 / 1.287 / 1.355, 0.125 ns
     - 1.233 / 1.297 / 1.355, 0.122 ns
   * - Insertion min / mean / max, skew, clk_axil, fast
     - 1.232 / 1.240 / 1.246, 0.014 ns
     - 1.285 / 1.288 / 1.291, 0.006 ns
   * - Insertion min / mean / max, skew, clk_fr, fast
     - 1.163 / 1.187 / 1.240, 0.077 ns
     - 1.222 / 1.266 / 1.328, 0.106 ns
   * - Mean arrival at tm_ / fr_ / axil_ port registers, fast
     - 1.276 / 1.197 / 1.240 ns
     - 1.276 / 1.246 / 1.288 ns
   * - Mean arrival at clk_core / clk_axil crossing registers, fast
     - 1.283 / 1.236 ns
     - 1.272 / 1.288 ns
   * - Static drop, VDD / VSS
     - 0.17% / 0.14%
     - 0.19% / 0.17%
   * - Wire length
     - 12.17 m
     - 13.51 m


The clock check of the release layout, at the slow corner:

.. code-block:: text

  insertion delay      pass  2.990 ns at u_tx_fifo.storage[7][77]$_DFFE_PN0P_/CLK, limit 3.0 ns
  skew                 pass  0.546 ns, from 2.444 ns at u_tx_link_queues.u_ram1.u_macro/A_CLK, limit 0.6 ns
  gates of u_tx_fifo   info  32 gates at 2.021 to 2.132 ns, 2560 registers at 2.836 to 2.990 ns
  gated registers      info  19016, latency 2.798 to 2.990 ns
  ungated registers    info  8091, latency 2.729 to 2.913 ns
  CLOCK CHECK PASS

The release run at adcc7f0 failed:

.. code-block:: text

  FAIL  electrical   16 of 19 items passed, 2620 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rx_fifo.storage[4][20]$_DFFE_PN0P_/Q 302.2 fF (at most 300)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tm_rx_tready

The release run at 6590978 (sign-off part, 6,700 s on 8 threads):

.. code-block:: text

  PASS  electrical   19 of 19 items passed, 2533 s
  PASS  slack        39 of 39 items passed, 3072 s
  PASS  power        5 of 5 items passed, 4405 s
  PASS  routing      6 of 6 items passed, 4523 s
  PASS  drc          3 of 3 items passed, 5470 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  ir           2 of 2 items passed, 5535 s
  PASS  mutants      2 of 2 items passed, 5577 s
  PASS  lvs          11 of 11 items passed, 5824 s
  PASS  rtl          7 of 7 items passed, 6629 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults
  PASS 13 files in build/release, SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults

  drop/VDD   pass  0.18713 % (at most 3), 2.02 mV at rebuffer14736 (2594.99, 1950.81)
  drop/VSS   pass  0.17222 % (at most 3), 1.86 mV at clkbuf_9_63_0_clk_core_trunk_7_net (2647.92, 1953.87)
  power_mw   pass  88.998 (at most 115)

The kit's extra DRC rules on the GDS of the release folder
(``signoff run signoff/mlppp-extra.toml --only drc``):

.. code-block:: text

  (not finished after 3 hours 8 minutes, two decks still running; no result)

3. Not done or not met
======================

- The insertion delay gained no margin over release 1.1 (2.990 ns).
- The clk_axil registers arrive 0.101 to 0.102 ns later than in release 1.1
  at the slow corner.
- The integration notes in the release folder say that the static drop of
  release 1.2 can only be lower than release 1.1's; it is slightly higher.
  The release notes, section 2.3, correct it.
- Mutant survivors 7 and 92 have no check that stands in for the locked
  testbench; 92 is harmless by reading, but its proof gave no answer.
- A clean-clone CI run at b6abde4 took 3,116 s, against about 30 minutes
  aimed at. The layout flow sets the time (README, section 2).
- The kit's extra DRC rules on the release GDS did not finish (started
  after the release run, stopped unfinished with the session).
