=====================================================
MLPPP bundle engine: integration notes
=====================================================

1. Hand-off views
=================

The block is delivered as one hard macro, ``mlppp``. The views below are built
from a clean checkout by ``make handoff``, which runs the layout flow to the
end and writes them under ``build/handoff/``.

.. list-table:: Views for chip integration
   :header-rows: 1

   * - View
     - Content
   * - ``mlppp.gds``
     - Layout, standard cells and the twelve SRAMs merged
   * - ``mlppp.lef``
     - Abstract with pins on Metal2 to Metal5 and supply pins on TopMetal1
   * - ``mlppp_<corner>.lib``
     - Timing model, one file per corner, each written in a session of its own
   * - ``mlppp.v``
     - Scan-inserted netlist of the routed layout
   * - ``mlppp_<corner>.spef``
     - Parasitics of the routed layout
   * - ``func.sdc``, ``shift.sdc``
     - Constraints by mode

2. Placement in the chip
========================

The outline is a rectangle of 1.5 to 1, long east-west. The core clock pin
(clk_core), clk_axil and rst_core_n are at the southwest corner, next to the
chip clock generator. The framer interface (fr_tx_, fr_rx_) and clk_fr with
rst_fr_n are on the east edge, the traffic manager (tm_tx_, tm_rx_) on the west
edge, AXI4-Lite on the north edge and the scan ports on the south edge. The
twelve SRAMs face east, and only Metal5 is free for signals over them.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 belongs to the chip. The block's supply pins (VDD, VSS) are
TopMetal1 straps running north-south, 67.8 um apart on each net. The chip must
run TopMetal2 straps of VDD and VSS east-west over the block, each at least
10 um wide and at a pitch of at most 200 um on each net, with a TopVia2
array at every crossing with a pin of the same net.

The block's static drop is given for that grid in the specification, section
7, with every crossing held at the supply: 2.10 mV (0.19%) on the worse rail at
the slow corner. The limit of 3% per rail is shared between the block and the
chip's grid, because their drops add, so the chip may lose at most 2.8%
(30 mV) between its supply and the crossings. A strap of the model fed at both
the east and west edges of the block, and loaded by the block alone, loses
about 8 mV at the block's centre.

3. Clocks and resets
====================

clk_axil must be clk_core divided by two with rising edges aligned at the
block's pins, because ctrl_axil and ctrl_regs exchange data over timed paths.
clk_fr is asynchronous. In scan shift mode the tester drives the 25 MHz scan
clock on all three clock pins, with scan_en and scan_mode high.

Each reset pin must stay low for at least four cycles of the slowest clock that
it reaches, with the clocks running, as the specification states in section 6.
A core reset alone can cut the fragment that is leaving on fr_tx_, so the framer
must drop a fragment whose fr_tx_eof does not come before the next fr_tx_sof.

4. Port timing
==============

The external delays of the specification are met at the block's pins, counted
from the mean clock arrival at the port registers: 3.1 ns on tm_ ports, 4.5 ns
on fr_ ports and 7.8 ns on axil_ ports. Every port is registered inside the
block and driven or loaded through one buffer.
