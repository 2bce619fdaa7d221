=====================================================
Run 10: corrections to the hand-off, release 1.1
=====================================================

The flow ran from synthesis to the last stage (9_eco) with 8 threads on the
frozen outline, first at a23e4df (scan ports on the clock of their chain)
and then, with the ECO's setup margin, at 7e29be0. The text views were
written again from that layout (99980f4), and ``signoff run --record`` on
size, placement, slack, power, routing, constrained and exceptions recorded
its figures (04c39b8). ``make signoff`` then ran in a fresh clone at fe9cc45
with an empty build folder: the flow from synthesis, the hand-off views, the
project's checks and the whole sign-off run. The bench figures were recorded
again at 64326ee, after the bench's delays became constants, and ``make
release`` ran in a second fresh clone at f5a647a.

.. figure:: 10-routed.png

   Routed layout of the last stage (7e29be0).

1. Changes and their causes
===========================

- ``make signoff`` had no prerequisites, so in an empty build folder every
  layout check ended in error. It now builds the flow and the hand-off
  views, runs the project's checks (floorplan, withdrawn memory, feed
  points, clock insertion, skew and SRAM leads, the flow's faults, the
  views, scan shift of every chain on the last layout, the four-state run)
  and the whole sign-off run, and fails if any of them fails.
- Each scan chain's ports are timed against the clock of the chain in
  functional mode (chain 0 clk_axil, chains 14 and 15 clk_fr, the rest and
  scan_en and scan_mode clk_core), with a quarter of that clock's period.
  No crossing reaches a scan port, and the crossing entry that named the
  register ending chains 14 and 15 is gone: crossings passed 6 of 6. The
  stitching numbers chains by clock name, so the clock of each port follows
  from the flop counts alone.
- The new placement left a resequencer path at +0.194 ns in the flow (a
  nor2_1 driving 61 fF into the offer count), under the 0.2 ns that the
  block keeps. The ECO stages now repair setup up to 0.3 ns of slack: flow
  +0.305 ns, sign-off +0.400 ns, hold unchanged.
- The abstract gives clk_core, clk_axil and clk_fr USE CLOCK, and the view
  check fails on a clock pin without it (``make test-views``).
- The GDS is written with zero dates. The netlist and the SPEF files carry
  no date (the SPEF's DATE field is empty).
- The specification, section 1, states the block as built (24 links) and
  the measured size against the planned estimate.
- The integration notes derive the skew between the clk_fr and clk_core
  pins in shift mode in both directions at every corner (``make paths`` on
  the sign-off extraction): at the fast corner clk_fr may lag by 0.279 ns
  and lead by 0.161 ns, so the window stated is 0.2 ns late and 0.1 ns
  early.
- Mutant 110 is proved to change nothing that the link-queue memories take
  (``make mutant-equiv-long``: balancer, link queues and scheduler, the
  memories' data pin held at zero in cycles without a write, budget
  1,800 s, 911 s and 1,041 s on four cores). The run 08 record says that
  the mutant reloads the bit on every cycle; it does so on every enqueue to
  the first memory. Mutant 98 is not equal to the original; a model check
  (``make mutant-reset-rule``) shows that with reset pulses as long as the
  specification asks fr_rx_ready stays low until both sides of the receive
  FIFO are out of reset, and that the mutant's write side opens at most one
  framer edge earlier, which the specification does not define. The
  comparison of the words that the read side delivers was stopped after
  about 6 minutes and is not done. Both stay survivors of the sign-off's
  mutant check.
- The bench's delays are constants, and its register checks queue reads
  back to back. The transmit latency moved from 2,665 and 1,368 to 2,614.9
  and 1,356.4 cycles (the window opens 20 ns earlier and holds 2,197
  packets in place of 2,196); throughput, the buffer read and the receive
  latency are unchanged.

2. Results
==========

``make signoff`` at fe9cc45, fresh clone, empty build folder (17:48 to
19:19, 8 threads):

.. code-block:: text

   FLOORPLAN CHECK PASS
   PASS signoff/mlppp.feed.toml matches build/place/9_eco.def
   CLOCK CHECK PASS
   FLOW CHECK PASS
   SCAN PASS
   XCHECK PASS
   PASS  crossings    6 of 6 items passed, 352 s
   PASS  slack        39 of 39 items passed, 770 s
   PASS  clocks       16 of 16 items passed, 2082 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  lvs          11 of 11 items passed, 3450 s
   PASS  drc          3 of 3 items passed, 3487 s
   PASS  mutants      2 of 2 items passed, 3663 s
   PASS  rtl          7 of 7 items passed, 4053 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults
   signoff: project checks exit 0, sign-off run exit 0

.. list-table:: Sign-off slack on the routed layout (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.400
     - +0.401
   * - func, typical
     - +2.277
     - +0.229
   * - func, fast
     - +3.056
     - +0.118
   * - shift, slow
     - +25.125
     - +0.401
   * - shift, fast
     - +27.388
     - +0.118

.. list-table:: Figures before (run 09) and after
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup, slow, functional (sign-off / flow)
     - +0.232 / +0.253 ns
     - +0.400 / +0.305 ns
   * - Hold, fast, functional and shift (sign-off)
     - +0.125, +0.103 ns
     - +0.118, +0.118 ns
   * - Clock check: insertion, skew, SRAM leads
     - 1.932, 0.556, 0.228 to 0.359 ns
     - 1.976, 0.567, 0.216 to 0.366 ns
   * - Power, slow corner, workload
     - 154.1 mW
     - 153.7 mW
   * - Static drop, VDD and VSS
     - 0.15%, 0.18%
     - 0.17%, 0.14%
   * - Placed cells, cell area
     - 178,180, 3,258,860 um2
     - 179,017, 3,266,700 um2
   * - Wire length
     - 12.15 m
     - 12.17 m
   * - Crossing entries
     - 7 (one naming chain-end registers)
     - 6
   * - Transmit latency, most and mean
     - 2,665, 1,368 cycles
     - 2,614.9, 1,356.4 cycles

Worst setup endpoints at the slow corner (``make paths`` on the sign-off
extraction): the resequencer's offer count from settled (+0.399 ns), the
receive buffer's chunk_next_id from the reassembler's queue read
(+0.411 ns), then the resequencer and the balancer loop from +0.454 ns.
Worst hold at the fast corner: transmit FIFO words into the next scan
input (+0.118 ns, both modes); the worst output hold in shift mode is
fr_rx_ready, +0.226 ns in sign-off.

The bench check reported 43.4 s of simulation at 64326ee on a quiet
machine (load 0.03 at its start), against 44.6 s for the bench of release
1.0 inside the whole run above. Timed alone, the workload run fell from
13.5 to 12.8 s and the counterexamples run from 9.3 to 7.5 s. The bench is
still over the sign-off's 40 s note.

3. Release run and reproducibility
==================================

``make release`` at f5a647a, fresh clone, empty build folder (19:36 to
21:12, 8 threads, beside a run of ``.ci/run`` for its first half hour):

.. code-block:: text

   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   FLOW CHECK PASS
   SCAN PASS
   XCHECK PASS
   Every check failed on its bad input.
   The view checks failed on their bad inputs.
   The release writer failed on each bad input.
   equivalence: proved
   equivalence: proved
   PASS  drc          3 of 3 items passed, 3483 s
   PASS  mutants      2 of 2 items passed, 3541 s
   PASS  lvs          11 of 11 items passed, 3668 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults
   PASS 13 files in build/release, SIGNOFF PASS mlppp: 31 passed; not applicable: frozen, levels, faults

The twelve built views (GDS, netlist, abstract, three SPEF files, three
timing models, two mode constraints, scan description) had the same SHA-256
in the release build, in the build of the ``.ci/run`` run at the same
commit, and in the ``make signoff`` build at fe9cc45; the release notes list
them. The ``.ci/run`` run at f5a647a, in a fresh clone, passed in 1,941 s
while the release run shared the machine.

Not run: the kit's extra DRC rules on the release 1.1 GDS (they took
6,221 s on the release 1.0 GDS). The ``make mutant-equiv-long`` proof was
run on the branch that added it (1,041 s), not again on the release commit.
