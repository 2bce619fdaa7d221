=====================================================
Run 06: whole sign-off run on the frozen outline
=====================================================

The flow ran from synthesis to the last stage (9_eco) at commit a26113d with
8 threads, on the frozen outline (core 3,416.64 x 2,279.34 um, die 3,436.80 x
2,302.02 um). The RTL is that of the freeze, a2aeb51. The GDS was merged from
the 9_eco DEF, and ``signoff run signoff/mlppp.toml`` then ran in full, in
both modes, with 8 jobs, at the same commit.

.. figure:: 06-routed.png

   Routed layout of the last stage.

1. Causes and fixes
===================

Run 05 left one functional setup miss at the slow corner (−0.431 ns), which
the flow read as +0.110 ns. The flow extracted at nominal wire capacitance,
while sign-off scales it by 1.12 at the slow corner and by 0.88 at the fast
corner. The routed stages now write the extracted parasitics and read a
scaled copy into the scenes of each corner (``flow/parasitics.tcl``). Loaded
so on the run 05 layout, the flow read the path at −0.425 ns, 6 ps from
sign-off. Its repair in 6_eco then closed it, and a new stage 9_eco repairs
once more after the SRAM clock rounds. The flow and sign-off now agree on the
worst functional setup slack to within 1 ps (+0.020 and +0.0205 ns).

The mutant check failed in this run with the testbench of a26113d (25 of 30
over all modules, 26 needed). The testbench change merged at 72c7561 sends
traffic on all sixteen bundles in the registers run and adds a counterexample
case with hunting bundles beside storing ones. The mutant check then caught
27 of 30 and 16 of 20 (the check run alone with 5 jobs on that testbench).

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
     - +0.021
     - +0.395
   * - func, typical
     - +2.240
     - +0.233
   * - func, fast
     - +3.032
     - +0.127
   * - shift, slow
     - +24.962
     - +0.395
   * - shift, typical
     - +26.420
     - +0.232
   * - shift, fast
     - +27.253
     - +0.097

The whole run was made twice on the same layout. The first ran at a26113d,
with the testbench of that commit. The second ran at 447ed29, after the
testbench change, with ``--record``, and wrote the figures of
``runs/signoff.csv``, which the sign-off command generates. Its verdict:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3148 s
   FAIL  rtl          5 of 6 items passed
           fail registers: 120 of 30787 registers' next states differ from the
           RTL ... [open: listed in signoff/pending]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mlppp (not signed off): 28 passed; open: rtl

The report of the first run, in the order that the checks finished:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed, 3680 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  rtl          5 of 6 items passed, 5653 s
           fail registers: 120 of 30787 registers' next states differ from the
           RTL: u_rx_reassembler.in_packet, u_rx_reassembler.output_begin[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mlppp
   figures: setup_slack_ns=0.020495 hold_slack_ns=0.096992 die_area_um2=7.9116e+06
            cell_area_um2=3.283e+06 wire_length_um=1.2182e+07 power_mw=154.35

The drop at the slow corner, fed through the model of the chip's TopMetal2
grid on the block's TopMetal1 pins:

.. code-block:: text

   VDD  Worstcase IR drop: 2.21e-03 V   Percentage drop  : 0.20 %
   VSS  Worstcase IR drop: 1.74e-03 V   Percentage drop  : 0.16 %

The project's own checks ran on the same layout.

.. code-block:: text

   FLOW CHECK PASS    (0 unconstrained endpoints, 0 router violations,
                       setup +0.020, hold +0.136, both modes)
   insertion delay    pass  1.833 ns, limit 3.0 ns
   skew               pass  0.569 ns, limit 0.6 ns
   CLOCK CHECK PASS   (every SRAM lead within 0.2 to 0.4 ns)
   equivalence        proved, hand-off netlist of 9_eco against synthesis,
                      30,642 registers paired, 5.4 s

Before and after:

.. list-table:: Run 05 against run 06
   :header-rows: 1

   * - Item
     - Run 05
     - Run 06
   * - Functional setup, slow corner, sign-off
     - −0.431 ns
     - +0.021 ns
   * - Functional setup, slow corner, flow
     - +0.110 ns
     - +0.020 ns
   * - Hold, fast corner, sign-off (func, shift)
     - +0.127, +0.097 ns
     - +0.127, +0.097 ns
   * - Insertion delay, skew
     - 1.833 ns, 0.569 ns
     - 1.833 ns, 0.569 ns
   * - IR drop VDD, VSS
     - not run on this outline
     - 0.20%, 0.16%
   * - Mutants, all modules
     - 25 of 30 (in CI)
     - 25 of 30 in the first run, 27 of 30 (passed) in the second

3. Open and unchecked
=====================

The sign-off's RTL check finished for the first time in this run (in run 04
it had not ended after 100 minutes). It found 120 registers whose next state
differs from the RTL, all in the output queue of the receive reassembler and
its tm_rx_ port registers, and left 66 more undecided, which rest on its
random runs. The final netlist is proved equal to the synthesis netlist, and
the bench passes on it in gate simulation, so the difference lies between
the RTL and synthesis as the check reads them.

A cone comparison of all 2,090 reassembler registers, the RTL as Yosys reads
it against the synthesis netlist with every register cut, proved each next
state equal with the entries of every array paired by index. With only
output_begin and output_last paired entry k against entry 15−k, it reproduced
exactly the 120 registers of the check. The RTL read keeps entry 0 of a
one-bit unpacked array in the top bit of a packed wire and loses the entry
names, while synthesis names entry k as [k], so the check pairs these two
arrays in reverse. Its row in ``signoff/pending`` starts with 'tool:'. The
comparison was run once outside the project and is not a project check.
Declaring the two arrays packed in the RTL would give both tools the same
names, and is planned.

The equivalence tool still gives no answer on the synthesis netlist against
the RTL (``tools/README.rst``), so that step rests on the sign-off's RTL check
alone. The record check of the first run had no row to compare with, because no
run had yet recorded its figures. The second run recorded them. The kit's extra DRC rules were left out, as
``signoff/mlppp.toml`` states.

Mutants that survive the testbench of 72c7561 are listed below with what is
known of each. Mutants 8 and 26 remove a reset from registers that are
loaded before any use, so no output can show them. That was found by reading
the RTL, with no proof. Mutants 14 and 108 change the order in which the
transmit scheduler serves links when link 1 is the only one ready. The
testbench has no cycle-level model of the scheduler, so this order is not
checked. Mutant 96 changes the order in which bundles are released to the
traffic manager, which the testbench does not check across bundles. Mutants
98 and 110 were not analysed.
