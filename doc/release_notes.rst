=====================================================
MLPPP bundle engine: release notes
=====================================================

1. Release 1.4
==============

Release 1.4 of ``mlppp`` repairs one fault of release 1.3 in the RTL, the
minimum rule's pending loss step, and lays the block out again from
synthesis, with three changes to the clock ECO stage. The ports, the level ``mlppp``, the modes ``func`` and
``shift``, the outline and the pin and macro placement are those of release
1.3. The function differs only at the repair, and the synthesis netlist is
proved equal to the RTL of release 1.1 with the repairs of both releases
applied, both test inputs low.

Release 1.4 is commit fcdb95d. ``make release``, started at 809e373 in a
fresh clone with an empty build folder, ran the flow from synthesis, the
views, the project's checks with the three equivalence proofs and the whole
sign-off run with the release bars. The commits up to fcdb95d, which change
only ``runs/signoff.csv`` and the integration notes, were fast-forwarded
into the clone while its sign-off run was in progress. The run ended
SIGNOFF PASS (31 checks passed; frozen, levels and faults not applicable)
in 4,005 s and wrote the release folder (run 15). ``make signoff`` had
ended SIGNOFF FAIL on an earlier layout of the repaired RTL, on the clock
slew at the typical corner (run 15 gives the cause and the repair of the
flow); it was not run again on the release layout, whose release run ran
the same checks. ``signoff/pending`` is empty.

1.1 Changes
-----------

.. list-table:: Changes of release 1.4
   :header-rows: 1

   * - Change
     - Reason
   * - A bundle whose test of the minimum rule passes takes the pending loss
       steps from a bundle that cannot step: one whose head packet is
       complete or being sent, that is hunting with a fragment at H, or that
       is unsynchronized (specification, section 4.2)
     - rx_resequencer keeps one pending step. A bundle whose head packet
       waited on tm_rx_ took it at a passing test and kept it until that
       packet had left, so back-pressure on one bundle held up the loss
       steps of every other bundle
   * - Testbench: the rx_hunting run goes on with rx_minimum. Bundle 0 holds
       a head packet of 1,000 bytes behind tm_rx_tready held low, with 29
       missing numbers behind it; bundle 1 has a run of 50 that only the
       minimum rule can pass, and RX_LOST of bundle 1 must count one number
       per 64 core cycles, within two tests, while tm_rx_tready stays low
     - The repair's test; on the RTL before it RX_LOST of bundle 1 counted
       0 in 1,036 core cycles
   * - The clock ECO's lead plan gives a pin that would move later by more
       than 0.01 ns but less than 0.065 ns the plan of a spread with no
       window: it leads its latest flop by 0.35 ns and the early flops get
       leaf pads
     - No cell moves a pin later by less than 0.065 ns in the router's
       estimate. Asked for 0.033 ns, the last trim took a driver swap that
       the extraction read as about 0.09 ns, and u_rx_buffer.u_bank1's lead
       ended at 0.170 to 0.308 ns
   * - The clock check fails when the mean clock arrival at the tm_, fr_ or
       axil_ port registers or at the clk_core and clk_axil crossing
       registers is more than 0.1 ns from release 1.1's at the slow corner,
       and the clock ECO moves the clk_fr root to hold the fr_ port
       registers at release 1.1's mean
     - The tree stage aims the clk_fr root by the router's estimate; on the
       first layout of the repaired RTL the fr_ port registers came
       0.183 ns earlier than release 1.1's on the sign-off's extraction,
       where the chip allows 0.1 ns
   * - The clock ECO puts a sg13g2_buf_4 between a clock gate and its
       registers where their clock slew passes 0.21 ns on the extracted
       layout at the slow corner (191 gates)
     - On an earlier layout of the repaired RTL, 224 register clock pins
       behind 28 of rx_buffer's chunk gates passed the sign-off's 150 ps at
       the typical corner (162.6 ps), and make signoff failed
   * - ``make equiv-release`` compares with the release 1.1 RTL with the
       repairs of releases 1.3 and 1.4 applied
     - The repair changes the function on purpose; with the patch of
       release 1.3 the comparison finds 11 differing points

1.2 Figures before and after
----------------------------

The release 1.4 figures come from run 15: the sign-off run with
``--record`` at 809e373 (power, cells, area, wire, slack, drop), the clock
check and ``make paths`` on the sign-off's extraction of the same layout,
and the release run (mutants). The release 1.3 figures are those of run 14.

.. list-table:: Figures of release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power, slow corner, workload: total
     - 87.0 mW
     - 86.5 mW
   * - Setup slack, slow corner, functional mode (data, recovery)
     - +0.371 ns, +0.246 ns
     - +0.319 ns, +0.504 ns
   * - Hold slack, fast corner, functional and shift mode
     - +0.139 ns, +0.139 ns
     - +0.128 ns, +0.128 ns
   * - clk_core insertion delay, slow corner, min / mean / max
     - 2.586 / 2.799 / 2.943 ns
     - 2.610 / 2.790 / 2.932 ns
   * - Skew over every clk_core sink, SRAM clock pins included (clock check)
     - 0.530 ns
     - 0.555 ns
   * - SRAM clock leads
     - 0.216 to 0.387 ns
     - 0.233 to 0.380 ns
   * - Mean arrival at tm_, fr_ and axil_ port registers, slow corner
     - 2.776, 2.755, 2.783 ns
     - 2.744, 2.783, 2.769 ns
   * - clk_fr insertion delay, slow corner, min / mean / max
     - 2.548 / 2.843 / 2.936 ns
     - 2.717 / 2.921 / 3.012 ns
   * - clk_axil may lead / lag clk_core at the pins
     - 0.09 / 0.25 ns
     - 0.09 / 0.25 ns
   * - clk_fr may lead / lag clk_core at the pins in shift mode
     - 0.1 / 0.2 ns
     - 0.1 / 0.2 ns
   * - Static drop, VDD and VSS
     - 0.14%, 0.16%
     - 0.16%, 0.16%
   * - Synthesized cells, placed cells, cell area
     - 148,958, 188,403, 3,385,197 um2
     - 149,008, 186,178, 3,362,530 um2
   * - Wire length
     - 13.81 m
     - 13.53 m
   * - Largest register clock slew, typical corner (sign-off, at most
       150 ps)
     - under 150 ps (the check passed)
     - 137.5 ps
   * - Mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

1.3 Contents
------------

The release folder of fcdb95d holds the files below; ``manifest.txt`` gives
the commit, a clean tree, the verdict and these checksums.

.. list-table:: Release folder of release 1.4
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - mlppp.gds
     - 259,957,148
     - 559c8a490b7840b3
   * - mlppp.v
     - 25,938,073
     - 6f5b19ecf1014d15
   * - mlppp_slow.spef, mlppp_typical.spef, mlppp_fast.spef
     - 339,842,928, 339,842,925, 339,842,928
     - 65b556d9fcdfe384, c44af0f4e36af36e, 42fae97530dc0537
   * - mlppp.lef
     - 298,491
     - bfbddea8acca55bd
   * - mlppp_slow.lib, mlppp_typical.lib, mlppp_fast.lib
     - 1,550,699, 1,562,078, 1,552,256
     - 20a00274e6570cdb, db80442e5409a403, a746ec8c2c292df1
   * - func.sdc, shift.sdc
     - 207,459, 2,667,844
     - d90704e0c5cdd450, 4952a3954b3bcc5a
   * - mlppp_scan.txt
     - 2,262
     - acb0b1cb7f3eb4dc
   * - integration.rst
     - 19,702
     - 343cd20ddcad8761

1.4 Open items
--------------

- clk_axil may lead clk_core at the pins by 0.09 ns, not 0.1 ns as in
  release 1.2 (integration notes, section 3.2).
- The insertion delay keeps 0.068 ns of margin.
- The fr_ port registers spread over 0.18 ns at the slow corner, the
  earliest 0.204 ns before the mean insertion delay of clk_fr
  (integration notes, section 5).
- Mutant 92 has no check that stands in for a test (the README
  gives each survivor's effect). The bars are met.
- The kit's extra DRC rules have not been run on the release 1.4 GDS.
- The open items of release 1.3 that release 1.4 did not change stand:
  no clock-to-output derate in the timing models and 14 compare points of
  the RTL check on random cycles. The bench's runs took 25.5 s in the
  release run, within the 40 s note.

2. Release 1.3
==============

Release 1.3 of ``mlppp`` repairs four faults of release 1.2 in the RTL and
lays the block out again with the same flow, the clock tree built anew. The
ports, the level ``mlppp``, the modes ``func`` and ``shift``, the outline
and the pin and macro placement are those of release 1.2. The function
differs only at the repairs, and the synthesis netlist is proved equal to
the RTL of release 1.1 with the same repairs applied, both test inputs low.

Release 1.3 is commit f5bd34e. ``make release``, started at ecdaa1a in a
fresh clone with an empty build folder, ran the flow from synthesis, the
views, the project's checks with the three equivalence proofs and the whole
sign-off run with the release bars. The commits up to f5bd34e, which change
only ``runs/signoff.csv``, ``signoff/pending`` and documents, were
fast-forwarded into the clone while its sign-off run was in progress. The
run ended SIGNOFF PASS (31 checks passed; frozen, levels and faults not
applicable) in 4,842 s and wrote the release folder (run 14). The sign-off's
RTL check passed on the packed FIFO words, and ``signoff/pending`` is
empty.

2.1 Changes
-----------

.. list-table:: Changes of release 1.3
   :header-rows: 1

   * - Change
     - Reason
   * - A hunting bundle whose slot H holds a fragment counts as busy for
       the overflow and pool rules (rules 5 and 6) until the hunting change
       is made
     - A decision in the cycle after a search could take a loss step on a
       complete head packet and discard it (bench run rx_hunting)
   * - The words of both FIFOs have no reset, the written flags are gone,
       and the words are written as packed arrays, one word per entry
     - A reset of the writing side cleared words that the reading side could
       still pop for two or three of its edges, so a beat could be built from
       a word in the middle of its clear. The sign-off's RTL check reads the
       packed words, where it could not read the arrays.
   * - The core domain enters reset only after tm_tx_tready, the AXI4-Lite
       ready signals and fr_rx_ready have fallen, four to eight core cycles
       after rst_core_n falls (three before)
     - fr_rx_ready and the AXI4-Lite ready signals took transfers for one
       or two of their clock cycles after the core domain had entered reset
   * - tx_fragmenter treats a closed write side of the egress FIFO as a FIFO
       in reset: it offers no beat, cuts the fragment in progress and drops
       the fragments taken
     - With the core domain waiting for its ports, the framer side of the
       FIFO could be reset and the write side closed one core cycle before
       tx_fragmenter entered reset, and a beat was refused at that edge
   * - Testbench: reset_core goes on with eight core resets at random
       phases under traffic on every port and four at phases where the
       framer side is reset before the third core edge and the AXI4-Lite
       side holds the entry to the fifth, rx_hunting sweeps the arrival of
       a far fragment around the step onto a complete packet, and rx_loss
       sends short packets alone through every output queue entry. The
       block asserts that no FIFO entry changes under an open read side,
       that no port takes a transfer in core reset, and that the egress
       FIFO refuses no beat while tx_fragmenter is out of reset, the edge at
       which it enters reset included.
     - Each repair has a test that failed on the RTL before it
   * - The clock tree aims at a slew of 250 ps at the registers, one
       sg13g2_buf_8 stands at the root of the clk_core tree, and the clk_fr
       root balance aims 0.12 ns past the core registers
     - With the libraries' slew aim of 84 ps the tree's latest register came
       3.03 ns after the pin, over the 3.0 ns limit; the shallower tree was
       then 0.15 to 0.2 ns faster than release 1.1's, whose arrival at the
       port and crossing registers the chip is balanced to
   * - The clock ECO may pad a leaf with sg13g2_buf_16 or sg13g2_buf_8, and
       its lead plan centres each SRAM pin in its window where the flops'
       spread leaves one
     - One leaf's window was narrower than a sg13g2_buf_4's delay, and one
       bank's lead ended below the range
   * - The last repair keeps 0.1 ns more hold on the paths from clk_axil
       into clk_core, and the 14 synchronizer first stages from clk_fr get
       the next larger delay cell
     - Sign-off's extraction read the clk_axil to clk_core hold at
       0.134 ns at the fast corner on an earlier layout of the repaired RTL
   * - ``make equiv-release`` compares with the release 1.1 RTL with the
       repairs applied
     - The repairs change the function on purpose

2.2 Figures before and after
----------------------------

The release 1.3 figures come from run 14: the sign-off run with
``--record`` at ecdaa1a (power, cells, area, wire, slack, drop), the clock
check and ``make paths`` on the sign-off's extraction of the same layout,
and the release run (mutants). The release 1.2 figures are those of run 12.

.. list-table:: Figures of release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power, slow corner, workload: total
     - 89.0 mW
     - 87.0 mW
   * - Setup slack, slow corner, functional mode (data, recovery)
     - +0.318 ns
     - +0.371 ns, +0.246 ns
   * - Hold slack, fast corner, functional and shift mode
     - +0.142 ns, +0.142 ns
     - +0.139 ns, +0.139 ns
   * - clk_core insertion delay, slow corner, min / mean / max
     - 2.729 / 2.861 / 2.990 ns
     - 2.586 / 2.799 / 2.943 ns
   * - Skew over every clk_core sink, SRAM clock pins included (clock check)
     - 0.546 ns
     - 0.530 ns
   * - SRAM clock leads
     - 0.237 to 0.376 ns
     - 0.216 to 0.387 ns
   * - Mean arrival at tm_, fr_ and axil_ port registers, slow corner
     - 2.804, 2.832, 2.903 ns
     - 2.776, 2.755, 2.783 ns
   * - clk_axil may lead / lag clk_core at the pins
     - 0.1 / 0.25 ns
     - 0.09 / 0.25 ns
   * - clk_fr may lead / lag clk_core at the pins in shift mode
     - 0.1 / 0.2 ns
     - 0.1 / 0.2 ns
   * - Static drop, VDD and VSS
     - 0.19%, 0.17%
     - 0.14%, 0.16%
   * - Synthesized cells, placed cells, cell area
     - 149,218, 188,004, 3,405,562 um2
     - 148,958, 188,403, 3,385,197 um2
   * - Wire length
     - 13.51 m
     - 13.81 m
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20

The mutants are drawn from the RTL's text, so the repaired RTL has a draw
of its own.

2.3 Contents
------------

The release folder of f5bd34e holds the files below; ``manifest.txt`` gives
the commit, a clean tree, the verdict and these checksums.

.. list-table:: Release folder of release 1.3
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - mlppp.gds
     - 263,339,358
     - 972ed2915b0cc1d0
   * - mlppp.v
     - 26,127,749
     - 2712ceadf0e31fad
   * - mlppp_slow.spef, mlppp_typical.spef, mlppp_fast.spef
     - 345,745,969, 345,745,966, 345,745,969
     - 4228c07d99ead177, 428dc0c00af409dd, 1978951b41820938
   * - mlppp.lef
     - 286,282
     - 53c90991d5b868ef
   * - mlppp_slow.lib, mlppp_typical.lib, mlppp_fast.lib
     - 1,542,194, 1,547,529, 1,535,805
     - abafbaaf05c70bab, b6ec44b9a722112e, fd0c14ea8e3797a1
   * - func.sdc, shift.sdc
     - 207,687, 2,674,368
     - b02140f25cdc3876, 8eeb5793f295bc13
   * - mlppp_scan.txt
     - 2,262
     - acb0b1cb7f3eb4dc
   * - integration.rst
     - 19,442
     - 0eb8b9fd9ee45b06

2.4 Open items
--------------

- clk_axil may lead clk_core at the pins by 0.09 ns, not 0.1 ns as in
  release 1.2 (integration notes, section 3.2).
- The insertion delay keeps 0.057 ns of margin.
- The fr_ port registers spread over 0.34 ns at the slow corner
  (integration notes, section 5).
- Mutant 92 has no check that stands in for a test (the README
  gives each survivor's effect). The bars are met.
- The kit's extra DRC rules have not been run on the release 1.3 GDS.
- The open items of release 1.2 that release 1.3 did not change stand:
  no clock-to-output derate in the timing models and 14 compare points of
  the RTL check on random cycles. The bench's runs took 26.8 s in the
  recording run of run 14, within the 40 s note.

3. Release 1.2
==============

Release 1.2 of ``mlppp`` recovers power by gating the clock of the register
banks that hold their value. The function, the ports, the level ``mlppp``,
the modes ``func`` and ``shift``, the outline and the pin and macro
placement are those of release 1.1. The testbench of release 1.1 is kept
unchanged, and the synthesis netlist is proved equal to the RTL of release
1.1 with both test inputs low.

Release 1.2 is commit 6590978. ``make release`` at that commit, in a fresh
clone with an empty build folder, ended SIGNOFF PASS (31 checks passed;
frozen, levels and faults not applicable) and wrote the release folder
(run 12). An earlier release run at adcc7f0 had failed the electrical
check, because the input tm_rx_tready had lost its port buffer and one
flop output was 2 fF over its capacitance limit; commit 07e65df corrected
the last ECO for both.

3.1 Changes
-----------

.. list-table:: Changes of release 1.2
   :header-rows: 1

   * - Change
     - Reason
   * - 432 clock gates in the RTL, on the FIFO entries, the receive chunk
       links, the reorder windows and their head state, the transmit packet
       records and the receive output queue (14,720 flops); 811 gates and
       21,640 gated flops in all, 19,016 of them on clk_core
     - Power: the kit has no flop with an enable, so a held bank was
       clocked every cycle
   * - The test enable of every gate is scan_en; scan_mode only bypasses the
       reset synchronizers
     - With scan_mode the gates were open in capture, so a gate enable stuck
       low could not be observed by the scan test
   * - Shift mode holds scan_en at the scan flops' select pins, not at the
       port
     - scan_en is timed from the port to every gate in shift mode
   * - The clock check reads its extraction back into the timer and fails
       on a clock net without parasitics
     - It timed the tree without wires, so release 1.1's insertion delay,
       skew and SRAM leads were misstated (section 3.2)
   * - The register tree is built of sg13g2_buf_8 and sg13g2_buf_16 only
     - Fewer, stronger levels make up for the level that the gates add
   * - The last ECO repairs hold to 0.16 ns and puts a delay cell before
       each of the 14 synchronizer stages from clk_fr into clk_core
     - Sign-off read shift-mode hold at the fast corner 0.06 ns or more
       below the flow on those paths
   * - The last ECO gives every input that lost its port buffer a buffer
       again and repairs capacitance and slew with 5% in hand (07e65df)
     - Repair at the tree stage had taken out the buffer of tm_rx_tready, and
       one flop output read 302 fF against 300 fF in sign-off
   * - New checks: ``make equiv-release`` (against the release 1.1 RTL),
       ``make scan-capture`` (a closed gate holds, an open one loads),
       ``make duty`` and ``make power-banks`` (power by unit and bank),
       ``make exceptions`` (endpoints covered by each exception)
     - The review of the gating plan (design review, section 2)
   * - The sign-off configuration holds the power target as a goal,
       power_mw at most 115
     - Target of release 1.2

3.2 Figures before and after
----------------------------

The release 1.2 figures come from run 12: the release run at 6590978
(power, cells, area, wire, slack, drop), and the path reports and the clock
check of the same layout.
The release 1.1 figures are those of run 10, with its clock figures as the
corrected clock check read them (run 11).

.. list-table:: Figures of release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, slow corner, workload: total
     - 153.7 mW
     - 89.0 mW (goal at most 115 mW)
   * - Sequential, clock tree, SRAMs, combinational
     - 93.6, 40.3, 10.6, 9.3 mW
     - 41.1, 27.4, 10.6, 9.9 mW
   * - Clock gates, clk_core registers behind them
     - 379 gates, 6,920 of 27,107
     - 811 gates, 19,016 of 27,107, and 2,624 clk_fr registers
   * - Setup slack, slow corner, functional mode
     - +0.400 ns
     - +0.318 ns
   * - Hold slack, fast corner, functional and shift mode
     - +0.118 ns, +0.118 ns
     - +0.142 ns, +0.142 ns
   * - clk_core insertion delay, slow corner, min / mean / max
     - 2.703 / 2.824 / 2.989 ns
     - 2.729 / 2.861 / 2.990 ns
   * - Skew over every clk_core sink, SRAM clock pins included (clock check)
     - 0.871 ns
     - 0.546 ns
   * - SRAM clock leads
     - 0.422 to 0.709 ns
     - 0.237 to 0.376 ns
   * - Mean arrival at tm_, fr_ and axil_ port registers, slow corner
     - 2.797, 2.778, 2.801 ns
     - 2.804, 2.832, 2.903 ns
   * - Static drop, VDD and VSS
     - 0.17%, 0.14%
     - 0.19%, 0.17%
   * - Synthesized cells, placed cells, cell area
     - 148,121, 179,017, 3,266,700 um2
     - 149,218, 188,004, 3,405,562 um2
   * - Wire length
     - 12.17 m
     - 13.51 m
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20

Cells and area grew because every gated flop keeps the hold multiplexer of
release 1.1 in front of it, as the load logic that the gate's enable
covers, and because of the 432 gates and the buffers of their branches. The
estimate of run 11 was 95.6 mW, with 58.2 mW saved in flops and leaf
buffers. The sign-off measured 64.7 mW less than release 1.1: 52.5 mW in
the sequential cells and 12.9 mW in the clock tree, against 0.6 mW more in
combinational cells.

The kit's extra DRC rules were started on the GDS of the release folder,
outside the release run, and had not finished after 3 hours 8 minutes, so
no result is recorded.

3.3 Contents
------------

The release folder of 6590978 holds the files below; ``manifest.txt`` gives
the commit, a clean tree, the verdict and these checksums.

.. list-table:: Release folder of release 1.2
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - mlppp.gds
     - 262,358,208
     - 4fa6282f40f45a34
   * - mlppp.v
     - 26,236,472
     - 7c277bd975f3de8f
   * - mlppp_slow.spef, mlppp_typical.spef, mlppp_fast.spef
     - 339,631,298, 339,631,295, 339,631,298
     - 73cce536bd4d390b, d99b8e65817be0ae, d94bdb57df971866
   * - mlppp.lef
     - 284,127
     - 9c7100ac460c60ca
   * - mlppp_slow.lib, mlppp_typical.lib, mlppp_fast.lib
     - 1,530,167, 1,533,828, 1,531,292
     - 6e59d09415f01cf9, 7e39f06265a041c5, 717a88478c914a90
   * - func.sdc, shift.sdc
     - 204,427, 2,699,420
     - dbf20b6176769179, eb6e0d36d2d3f7e4
   * - mlppp_scan.txt
     - 2,262
     - f54f4b3484146536
   * - integration.rst
     - 18,982
     - 1143d4b375cb4076

The integration notes in the folder give the static drop of release 1.1
and say that the drop of release 1.2 can only be lower. The release run
found it slightly higher (0.19% on VDD, 0.17% on VSS). The integration
notes in ``doc/`` after 6590978 give the release 1.2 drop and supersede
section 2 of the copy in the folder; the chip keeps more than 30 mV on
either rail.

3.4 Open items
--------------

- The insertion delay has no more margin than in release 1.1 (2.990 ns
  against 3.0 ns), because the registers that face the chip fix the tree's
  latency and the gated transmit FIFO entries are its latest sinks.
- The clk_axil registers arrive 0.101 to 0.102 ns later than in release 1.1
  at the slow corner, 1 to 2 ps beyond the 0.1 ns asked.
- Mutant survivors 7 and 92 have no test that stands in for the locked
  testbench (the README gives each survivor's effect). Survivor 13 is
  caught by the scan shift check and 99 by the release equivalence check,
  both on bad inputs made from the mutant. The bars are met.
- The integration notes in the release folder misstate the static drop,
  as section 2.3 says.
- CI took 52 minutes in a clean clone, against about 30 minutes aimed at.
  The layout flow sets the time, and the two clock checks that set the SRAM
  clock leads take 18 minutes of it.
- The open items of release 1.1 that release 1.2 did not change stand:
  the bench time above the 40 s note, no clock-to-output derate in the
  timing models, and 14 compare points of the RTL check on random cycles.

4. Release 1.1
==============

Release 1.1 of ``mlppp`` is commit f5a647a. It corrects the hand-off of
release 1.0 and changes nothing of the block's function: the RTL, the level
``mlppp``, the modes ``func`` and ``shift`` and the frozen outline are those
of release 1.0. ``make signoff`` (at fe9cc45) and ``make release`` (at
f5a647a), each in a fresh clone with an empty build folder, ended SIGNOFF
PASS (run 10).

4.1 Changes
-----------

.. list-table:: Changes of release 1.1
   :header-rows: 1

   * - Change
     - Reason
   * - ``make signoff`` runs the flow to its last stage, the hand-off views,
       the project's checks and the whole sign-off run, and fails if any of
       them fails
     - It had no prerequisites, so from a clean checkout every layout check
       ended in error
   * - Each chain's scan_in and scan_out are timed against the clock of the
       chain (chain 0 clk_axil, chains 14 and 15 clk_fr), with a quarter of
       its period; the crossing entry for the scan outputs is removed
     - scan_out[14] and scan_out[15] were clk_fr registers timed against
       clk_core, and the crossing entry had to follow the register that
       placement put at the end of each chain
   * - The timing ECO repairs setup up to 0.3 ns of slack
     - The layout of the new constraints left one path at +0.194 ns in the
       flow, under the 0.2 ns that the block keeps
   * - The abstract gives the three clock pins USE CLOCK, and the view check
       fails on a clock pin without it
     - The layout tool writes them USE SIGNAL, and the chip's tools treat a
       pin by that attribute
   * - The GDS is written with zero dates
     - Its checksum changed from build to build, so the manifest's could not
       be rebuilt from the release commit
   * - The specification states the block as built: 24 links, and the
       measured size against the planned estimate
     - Section 1 still gave 64 links and about 100,000 placed instances
   * - The integration notes derive the skew allowed between the clk_fr and
       clk_core pins in shift mode in both directions
     - One direction was left underived
   * - Mutant 110 is proved harmless, and mutant 98 is model-checked against
       the reset rule
     - Both survived without a decision in release 1.0
   * - The bench's delays are constants, and its register checks queue reads
     - The bench runs took about 43 s against the sign-off's 40 s note

4.2 Figures before and after
----------------------------

From the sign-off runs of run 10 on the layout of commit 7e29be0, against
those of release 1.0 (run 09, layout of 3d305df).

.. list-table:: Figures of release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner, functional mode
     - +0.232 ns
     - +0.400 ns
   * - Hold slack, fast corner, functional and shift mode
     - +0.125 ns, +0.103 ns
     - +0.118 ns, +0.118 ns
   * - Core clock insertion delay and skew, slow corner (clock check)
     - 1.932 ns, 0.556 ns (read without wire parasitics)
     - 2.990 ns, 0.871 ns (1.976 ns, 0.567 ns as released)
   * - SRAM clock leads
     - 0.228 to 0.359 ns (read without wire parasitics)
     - 0.422 to 0.709 ns (0.216 to 0.366 ns as released)
   * - Throughput each way, transmit buffer read
     - 6,400 Mbps, 4 core cycles
     - 6,400 Mbps, 4 core cycles
   * - Transmit latency, most and mean
     - 2,665 and 1,368 core cycles
     - 2,614.9 and 1,356.4 core cycles
   * - Power, slow corner, workload
     - 154.1 mW
     - 153.7 mW
   * - Static drop, VDD and VSS
     - 0.15%, 0.18%
     - 0.17%, 0.14%
   * - Synthesized cells, placed cells, cell area
     - 148,133, 178,180, 3,258,860 um2
     - 148,133, 179,017, 3,266,700 um2
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench runs together (the sign-off's bench check)
     - 41.5 s
     - 43.4 s on a quiet machine; see the open items

The clock check of releases 1.0 and 1.1 gave the timer no wire parasitics.
The release 1.1 figures of insertion delay, skew and leads above were read
again by the corrected check on a rebuild of the release 1.1 layout (run 11).
With the wires counted, the twelve SRAM leads of release 1.1 lie above the
0.2 to 0.4 ns range and the skew over every sink, SRAM clock pins included,
is above 0.6 ns, so release 1.1 did not meet these two limits of the
specification. Its latest register, 2.990 ns, was 10 ps inside the 3.0 ns
limit. The sign-off's slack of release 1.1 stands, because the sign-off times
its own extraction. The release 1.0 figures were not read again.

The kit's extra DRC rules were run on the release 1.0 GDS only; release 1.1
moved cells of the same outline, and its GDS was checked with the main
rules of the sign-off run.

4.3 Contents
------------

The manifest of the release run (commit f5a647a, clean tree, SIGNOFF PASS)
lists these files with their SHA-256 checksums. The GDS, the netlist and the
SPEF files are rebuilt by ``make release`` and are not kept in the
repository. The checksums are reproducible: the GDS is written with zero
dates and no other view carries a date, and every built view of the table,
the GDS included, had the same checksum in two builds from commit f5a647a
(the release run and a run of ``.ci/run``, each in a fresh clone) and in the
``make signoff`` build at fe9cc45. ``integration.rst`` is the committed
file of the release commit.

.. list-table:: Files of release 1.1
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``mlppp.gds``
     - 242,672,762
     - ``d0b17b776b38568bd14622662495e6c0e6bc3899036b4dd7986ea1a7e31c62cd``
   * - ``mlppp.v``
     - 25,769,974
     - ``8099f48042af356d3ee1d3c95a780bfbd9a72e73f646f8926ebc61a71eb49d66``
   * - ``mlppp_slow.spef``
     - 318,503,625
     - ``a46dc936ee2b8f3d83d9357e8a7d8626a978c06ad1525a96678ae783a5f91e7e``
   * - ``mlppp_typical.spef``
     - 318,503,622
     - ``d6a14cff38a2b6c544be03942250855343cee04306750b3f1443afbf57310a05``
   * - ``mlppp_fast.spef``
     - 318,503,625
     - ``81b25212cca72c72ac2217ebe7e5646df44e55c25cda0bcea69b68a7c3ffd2c3``
   * - ``mlppp.lef``
     - 277,209
     - ``81911fbf595ae687cae2aadb1e0848a5f6fac54d8cad6595d3064711566a8933``
   * - ``mlppp_slow.lib``
     - 1,523,658
     - ``80a8fbd3c50323391a808f63ced16c7a21882b6ec81a938f35db497e1d75c66e``
   * - ``mlppp_typical.lib``
     - 1,538,087
     - ``dd5d24048a4871d73985d75b97fcc7b2a7a0a7723db6331563fccd84cfae14c9``
   * - ``mlppp_fast.lib``
     - 1,535,583
     - ``0491bc78150121b21ac69cffcbcf7889718dfa6855e3b279387a773afd8d2ae6``
   * - ``func.sdc``
     - 211,155
     - ``f24cbd8648a6e4291755fb860651d06bf3dd1161c8dbb0aeaf7859a2ad57cf0d``
   * - ``shift.sdc``
     - 222,228
     - ``ecd5cb92553aebf53de073b9d8dcdcf2c50bed7051aaa0ac8f4c2b6f68b671fb``
   * - ``mlppp_scan.txt``
     - 2,290
     - ``2c7cb243ff52bf928bf95628ee6998a3f18ab41102690f1c51296ed1b8df730f``
   * - ``integration.rst``
     - 17,170
     - ``3f234882a5291cce8f594a9d1b7bdce35a183bbd81e6c51a6fda68365e5d543f``

4.4 Open items
--------------

- Mutants 98 and 110 still survive the sign-off's mutant check, and the
  bars are met. 110 is proved harmless (``make mutant-equiv-long``, outside
  CI). 98 is not equal to the original: its write side can open one framer
  edge earlier after a reset, which the specification does not define; the
  model check does not compare the words that the read side delivers.
- The bench runs still take more than the 40 s note on this machine
  (43.4 s quiet), although they do 15 to 20% less work; the bench now runs
  the core clock at its built-in period only.
- The timing models carry no derate on clock-to-output.
- The sign-off's RTL check rests 14 of its 93,985 compare points on random
  cycles rather than a proof; the equivalence tool proves the synthesis
  netlist equal to the RTL.

5. Release 1.0
==============

Release 1.0 of ``mlppp`` is commit c9e6096. Its ``make release`` run, in a
fresh clone whose flow had been built from an empty folder, ended SIGNOFF
PASS (run 09). The
release holds the block at 24 member links and 16 bundles on IHP SG13G2 at
128 MHz, on the frozen outline of 3,436.80 x 2,302.02 um. ``make release``
writes the release folder ``build/release/`` with the views of the
integration notes, section 1, the integration notes themselves and a
manifest.

The main figures of the release are given below, from the sign-off runs of
run 09 on the layout of commit 3d305df.

.. list-table:: Figures of release 1.0
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, functional mode
     - +0.232 ns
   * - Hold slack, fast corner, functional and shift mode
     - +0.125 ns, +0.103 ns
   * - Core clock insertion delay and skew, slow corner (clock check)
     - 1.932 ns, 0.556 ns
   * - Throughput each way
     - 6,400 Mbps
   * - Transmit buffer read
     - 4 core cycles
   * - Power, slow corner, workload
     - 154.1 mW
   * - Static drop, VDD and VSS
     - 0.15%, 0.18%
   * - The kit's extra DRC rules on the release GDS
     - 862 rules, no marker
   * - Synthesized cells, placed cells, cell area
     - 148,133, 178,180, 3,258,860 um2

5.1 Changes since the RTL freeze
--------------------------------

Each change below follows a report, and none changes the block's function
or its cell count.

- The one-bit arrays output_begin and output_last of rx_reassembler and the
  posted write addresses of tx_link_queues are packed, so that the sign-off's
  RTL check pairs their registers with the netlist's.
- 117 register bits that synthesis dropped as constant or unread are removed
  from the RTL, so that the equivalence tool pairs every register.
- The transmit scheduler's service order and the release order across
  bundles are stated in the specification (sections 3.5 and 4.3) and checked
  by the testbench.
- The clock ECO delays early leaf buffers of SRAM read flops, so that every
  SRAM lead stays within 0.2 to 0.4 ns and the skew within 0.6 ns.
- The hand-off gains a typical corner, timing models with the shift-mode
  arcs, an abstract for the chip and a scan description, and the testbench
  measures the latency from port to port.
- The testbench's hold-off case of rx_pool opens its window once the
  block's storage is full, as the specification's receive rules
  (section 4.2) make it, and it passes with every seed tried.

5.2 Contents
------------

The manifest of the release run lists these files with their SHA-256
checksums. The GDS, the netlist and the SPEF files are rebuilt by ``make
release`` and are not kept in the repository, so their checksums identify
the files that the release run wrote.

.. list-table:: Files of release 1.0
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``mlppp.gds``
     - 247,332,634
     - ``3412bed1db1d3ca9884f915acda06f24f614a3be60aab751415d14cca3bdd34c``
   * - ``mlppp.v``
     - 25,711,245
     - ``c970543644c87b2f442c78278e0a400c7d456ebeb5bb25498bde9a4c424916d0``
   * - ``mlppp_slow.spef``
     - 315,519,421
     - ``3c3d2e660e77b6785c87a2d37a3efa8051e297daa9621ecf771a4e94c507d887``
   * - ``mlppp_typical.spef``
     - 315,519,418
     - ``d95d7fc7d5bc585be8bf492e5edd1072efd25e4bd1bcfb45101d3ced243d24f6``
   * - ``mlppp_fast.spef``
     - 315,519,421
     - ``a2313eaf7a20728ac9ee1032eceb901bdb16332ca7406e082b5f91967fbbd5c2``
   * - ``mlppp.lef``
     - 278,767
     - ``f59ce5f97451515414ea00989569b13d4db98f97a4994fe2e9b2f48260f24e50``
   * - ``mlppp_slow.lib``
     - 1,518,208
     - ``3a677532fce19faaa74bf6c18143a80ab5f5924457e42808f8f2a60127d00b42``
   * - ``mlppp_typical.lib``
     - 1,529,917
     - ``a08d5f8112c6b9551e6599fb72b0af2a3b965991e42075052b6959b3d0cd74dd``
   * - ``mlppp_fast.lib``
     - 1,530,261
     - ``0de3311af907e1605bddd44ef03d536455b5609d5f0843e3fa7dc46c155bdddd``
   * - ``func.sdc``
     - 212,121
     - ``19cd6d0a6e4888e8677dff9536bb88d72e8d82cb654980df3f4b65446e6c371d``
   * - ``shift.sdc``
     - 222,228
     - ``d2dea5a661b40df301dfbfbf5290c636cad9e5074e765ecf09430ffc54b3c273``
   * - ``mlppp_scan.txt``
     - 2,166
     - ``a83cd2733cea0b30b7ebdf9ad2b77aa68f1bfdd8aa76ae5376fb5e76c984b58f``
   * - ``integration.rst``
     - 15,272
     - ``cff44a48647b41d0958e8ef20d984401e59e2c0dda642b9abb1066c2537f400e``


5.3 Open items
--------------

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
- The sign-off's RTL check rests 14 of its 93,985 compare points on random
  cycles rather than a proof; the equivalence tool proves the synthesis
  netlist equal to the RTL.
