=====================================================
MLPPP bundle engine: integration notes
=====================================================

1. Hand-off views
=================

The block is delivered as one hard macro, ``mlppp``. Its views are written
from the last layout stage (9_eco) by ``make handoff``, which runs the layout
flow to that stage first, and are placed in ``build/place/handoff/``. The text
views are also committed in ``views/``, and the sign-off run fails if a
committed view differs from the one built. ``make release`` collects every
view, this document and a manifest in ``build/release/``.

The views are listed below.

.. list-table:: Views for chip integration
   :header-rows: 1

   * - View
     - Content
     - In ``views/``
   * - ``mlppp.gds``
     - Layout, standard cells and the twelve SRAMs merged
     - No
   * - ``mlppp.lef``
     - Abstract of 3,436.80 x 2,302.02 um with pins and obstructions
     - Yes
   * - ``mlppp_slow.lib``, ``mlppp_typical.lib``, ``mlppp_fast.lib``
     - Timing model of each corner, with the arcs of both modes
     - Yes
   * - ``mlppp.v``
     - Scan-inserted netlist of the routed layout, fill cells left out
     - No
   * - ``mlppp_slow.spef``, ``mlppp_typical.spef``, ``mlppp_fast.spef``
     - Parasitics of the routed layout at each corner
     - No
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode as the block was timed on its clock tree
     - Yes
   * - ``mlppp_scan.txt``
     - Scan chains and shift protocol
     - Yes

The abstract has the 472 signal pins on the die edges, on Metal2 to Metal5,
and the supply pins VDD and VSS as TopMetal1 straps. Metal1 to Metal5 are
obstructed over the whole die less the pin shapes, so the chip reaches each
signal pin across the edge. TopMetal1 holds only the supply pins and has no
obstruction, so that the chip can drop TopVia2 onto them.

The timing models and parasitics are given at the corners below.

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Wire capacitance
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12 x nominal
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88 x nominal

Each timing model was written with its own corner alone loaded, from the
functional constraints without port drivers and without the case analysis of
scan_en and scan_mode. The models therefore hold setup and hold from each
scan_in and from scan_en to the clock of its chain, and clock-to-output to
each scan_out, beside the functional arcs. Every arc follows the transition
and load that the chip gives the port. The setup and hold arcs include the
block's 5% derates, and the clock-to-output arcs do not, so the chip must
apply its own derate to them. The abstract gives clk_core, clk_axil and
clk_fr USE CLOCK; the hand-off script writes them so, and the view check
fails on a clock pin without it.

The scan description gives each chain with its clock domain, its length and
its ports, and the inputs held during shift. Chain k runs from scan_in[k] to
scan_out[k] without inversion. Chain 0 is on clk_axil, chains 1 to 13 on
clk_core and chains 14 and 15 on clk_fr. The scan clock must be low when
scan_mode rises and stay low for at least half a period, so that every clock
gate is open at the first rising edge.

2. Placement and supply
=======================

The outline is a rectangle of 1.5 to 1, long east-west. clk_core, clk_axil
and rst_core_n are at the southwest corner, next to the chip clock generator.
The framer interface (``fr_tx_``, ``fr_rx_``) and clk_fr with rst_fr_n are on
the east edge, the traffic manager (``tm_tx_``, ``tm_rx_``) on the west edge,
AXI4-Lite on the north edge and the scan ports on the south edge. The twelve
SRAMs face east, and only Metal5 is free for signals over them.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 belongs to the chip. The block's supply pins (VDD, VSS) are
TopMetal1 straps running north-south, 67.8 um apart on each net. The chip must
run TopMetal2 straps of VDD and VSS east-west over the block, each at least
10 um wide and at a pitch of at most 200 um on each net, with a TopVia2 array
at every crossing with a pin of the same net.

The power below was computed by sign-off on the testbench's sustained
workload (test workload, 832 us of simulated time) in functional mode at the
slow corner. The activity comes from a simulation without cell delays, so
glitch power is not included. The figures are those of the release 1.4
layout (run 15, the sign-off run that recorded the release figures, at
commit 809e373), split by cell from its power of each instance (the clock
tree holds the clock buffers, the clock gates and the delay pads of the
SRAM clocks). Release 1.3 drew 87.0 mW, release 1.2 89.0 mW and release 1.1
153.7 mW.

.. list-table:: Power at the slow corner on the workload
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Sequential cells
     - 40.7
   * - Clock tree
     - 25.5
   * - SRAMs
     - 10.6
   * - Combinational cells
     - 9.7
   * - Total (internal 64.5, switching 21.7, leakage 0.2)
     - 86.5

The limit on static drop is 3% of the supply on each rail at the slow corner
(32.4 mV at 1.08 V), and it is shared between the block and the chip's grid,
because their drops add. The block's own drop was computed with the chip's
grid modelled as in the specification, section 7, and every crossing held at
the supply. The chip's share is the rest of the limit, as the table shows.
The worst point of VDD lies near (2,608, 409) um, in the logic south of the
SRAM columns, and that of VSS near (2,648, 669) um, at the southern SRAM
clock branch.

.. list-table:: Static drop at the slow corner (run 15, at commit 809e373)
   :header-rows: 1

   * - Rail
     - Block
     - Left to the chip
   * - VDD
     - 1.68 mV (0.16%)
     - 30.7 mV (2.84%)
   * - VSS
     - 1.71 mV (0.16%)
     - 30.7 mV (2.84%)

The chip must therefore lose at most 30 mV on either rail between its supply
and the crossings over the block. A strap of the model fed at both the east
and west edges of the block, and loaded by the block alone, loses about 8 mV
at the block's centre.

3. Clocks
=========

3.1 Insertion delay
-------------------

The block has a clock tree of its own behind each clock pin. The insertion
delay below runs from the pin to the clock pins of the block's registers,
midway between the early and the late arrival of the 5% derates. Clock gates
are part of the tree, and the SRAM clock pins, which lead on purpose, are not
counted. The figures were read by ``make paths`` on the release 1.4 layout
(run 15), with the sign-off's extraction of that layout. Their means equal
the clock arrivals that sign-off reports to within 1 ps.

.. list-table:: Insertion delay from the clock pin to the registers (ns)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow, min / mean / max
     - Typical, min / mean / max
     - Fast, min / mean / max
   * - clk_core
     - 27,077
     - 2.610 / 2.790 / 2.932
     - 1.705 / 1.825 / 1.926
     - 1.188 / 1.278 / 1.360
   * - clk_axil
     - 96
     - 2.766 / 2.769 / 2.774
     - 1.763 / 1.768 / 1.772
     - 1.212 / 1.218 / 1.222
   * - clk_fr
     - 3,029
     - 2.717 / 2.921 / 3.012
     - 1.757 / 1.901 / 1.962
     - 1.218 / 1.319 / 1.362

The chip's tree is balanced to the registers that face it. Their mean
arrival is given below for release 1.4 and, in brackets, for release 1.1
(run 10 layout, read in the same way in run 11). No mean moved by more than
0.1 ns. The largest moves are those of the clk_core registers on paths with
clk_axil at the slow corner, 0.055 ns earlier, and of the fr_ port registers
at the fast corner, 0.054 ns later than in release 1.1. The flow moves the
clk_fr root on the extracted layout to hold the fr_ port registers at
release 1.1's mean at the slow corner, and the project's clock check holds
every mean of the table within 0.1 ns of release 1.1's at that corner.

.. list-table:: Mean clock arrival at the registers facing the chip (ns)
   :header-rows: 1

   * - Registers
     - Slow
     - Typical
     - Fast
   * - tm_ ports (clk_core, 247)
     - 2.744 (2.797)
     - 1.805 (1.824)
     - 1.271 (1.276)
   * - fr_ ports (clk_fr, 247)
     - 2.783 (2.778)
     - 1.804 (1.759)
     - 1.251 (1.197)
   * - axil_ ports (clk_axil, 88)
     - 2.769 (2.801)
     - 1.768 (1.790)
     - 1.218 (1.240)
   * - clk_core registers on paths with clk_axil (64)
     - 2.781 (2.836)
     - 1.807 (1.843)
     - 1.266 (1.283)
   * - clk_axil registers on paths with clk_core (37)
     - 2.771 (2.795)
     - 1.770 (1.785)
     - 1.220 (1.236)

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the
SRAMs at fast_1p32V_m55C, and the wire capacitance scaled by 1.12, 1.0 and
0.88. The layout flow's own extraction reads the clk_core registers 0.15 ns
(slow) to 0.20 ns (fast) earlier, because it gives the clock trunk less
resistance, so the sign-off extraction is the one to balance against.

The chip's registers that face the block are balanced to the block's
registers, not to its clock pins. The chip's tree must therefore reach each
clock pin of the block earlier than those registers by the mean insertion
delay of that clock at each corner, for example by 2.790 ns for clk_core at
the slow corner. A tree built with the block's clock pin as a sink of zero
delay leaves the block's registers late by that much, which takes it from
the hold margin of every path into the block and from the setup margin of
every path out of it. The insertion delay grows by a factor of 2.2 from the
fast to the slow corner, so the balance must be checked at every corner.

3.2 clk_core and clk_axil
-------------------------

clk_axil is clk_core divided by two in the chip clock generator, with rising
edges aligned, and ctrl_axil and ctrl_regs exchange data over timed paths.
The skew that the chip may allow between the two pins follows from the
slack of these paths. A lag of clk_axil at its pin adds to the setup slack
of the paths from clk_core registers to clk_axil registers and takes from
their hold slack, and it acts the other way on the paths back. The table
gives the worst slack of each kind, read as in section 3.1.

.. list-table:: Paths between clk_core and clk_axil registers, worst slack (ns)
   :header-rows: 1

   * - Corner
     - clk_core to clk_axil, setup / hold
     - clk_axil to clk_core, setup / hold
     - clk_axil may lag
     - clk_axil may lead
   * - Slow
     - 4.301 / 0.871
     - 3.147 / 0.582
     - 0.871
     - 0.582
   * - Typical
     - 5.449 / 0.531
     - 4.920 / 0.297
     - 0.531
     - 0.297
   * - Fast
     - 6.091 / 0.337
     - 5.936 / 0.147
     - 0.337
     - 0.147

Hold bounds the skew at every corner, and the fast corner most. The rising
edge of clk_axil must therefore arrive at the block's pin no more than
0.25 ns after that of clk_core and no more than 0.09 ns before it, at every
corner, which keeps at least 0.05 ns of the smallest hold slack in reserve.

3.3 clk_fr and the scan clock
-----------------------------

clk_fr is asynchronous to the other two clocks and crosses only through the
block's FIFOs and synchronizers, so in functional mode the chip holds no
skew between clk_fr and clk_core. In scan shift mode the tester drives the
25 MHz scan clock on all three clock pins, and the paths between clk_core
and clk_fr registers are then timed as paths of one clock. The skew that
the chip may allow between the two pins in shift mode follows from the
slack of these paths, read as in section 3.2 with the registers of each
side named by the functional clock of their pin: a lag of clk_fr at its pin
adds to the setup slack of the paths from clk_core registers to clk_fr
registers and takes from their hold slack, and the other way round on the
paths back. The table gives the worst slack of each kind in shift mode
(``make paths`` on the release 1.4 layout with the sign-off's extraction,
run 15).

.. list-table:: Paths between clk_core and clk_fr registers in shift mode, worst slack (ns)
   :header-rows: 1

   * - Corner
     - clk_core to clk_fr, setup / hold
     - clk_fr to clk_core, setup / hold
     - clk_fr may lag
     - clk_fr may lead
   * - Slow
     - 33.986 / 0.732
     - 32.427 / 0.743
     - 0.732
     - 0.743
   * - Typical
     - 35.987 / 0.433
     - 35.124 / 0.458
     - 0.433
     - 0.458
   * - Fast
     - 37.018 / 0.266
     - 36.616 / 0.236
     - 0.266
     - 0.236

At the fast corner the worst hold paths are the receive FIFO's read
pointer into its clk_fr synchronizer (clk_core to clk_fr) and the transmit
FIFO's read pointer into its clk_core synchronizer (clk_fr to clk_core).
Hold bounds the skew at every corner, and the fast corner most. In shift mode the rising edge of clk_fr must
therefore arrive at the block's pin no more than 0.2 ns after that of
clk_core and no more than 0.1 ns before it, at every corner, which keeps
at least 0.05 ns of the smallest hold slack in reserve.

4. Resets and scan
==================

Each reset pin (rst_core_n, rst_axil_n, rst_fr_n) may be asserted and
released with no relation to any clock, because it is synchronized into
every domain that it clears. The clock of a domain must run while its reset
is asserted, and clk_axil and clk_fr must also run while rst_core_n is low.
Each reset pin must stay low for at least four cycles of the slowest clock
that it reaches, 62.5 ns for rst_core_n and rst_axil_n and 40 ns for
rst_fr_n. The reset of a domain takes effect three cycles of its clock after
the pin falls and ends three cycles after the pin rises, but the core domain
enters reset only after tm_tx_tready, the AXI4-Lite ready signals and
fr_rx_ready have fallen, four to eight core cycles (at most 61.3 ns) after
the pin falls. A core
reset alone can cut the fragment that is leaving on ``fr_tx_``, so the framer
must drop a fragment whose fr_tx_eof does not come before the next
fr_tx_sof.

In functional use scan_en and scan_mode are held low. For scan shift the
tester holds both high, drives the scan clock at 25 MHz on clk_core,
clk_axil and clk_fr, and holds the three resets inactive, because scan_mode
takes the reset synchronizers out of the path. scan_en is the test enable of
every one of the 811 clock gates: while it is high every gate is open, and
for capture the tester lowers it, so that each gate follows its functional
enable and the scan test observes the enable logic. scan_en reaches the
gates through a buffer tree, and in shift mode it is timed from the pin to
every gate with the same quarter-period budget as the other scan inputs, so
it may fall at any time up to 10 ns after a shift edge and must be stable
by the next. The block has 16 chains from
scan_in to scan_out, each within one clock domain. In shift mode every
port, functional ports included, has a budget of a quarter of the scan
period (10 ns) for its external delay.

5. Port timing
==============

Every port is registered inside the block and driven or loaded through one
buffer. The external delays of the table are met at the block's pins. Each
is counted from the mean clock arrival at the block's registers of its
clock (section 3.1), with inputs driven by a sg13g2_buf_4 and outputs
loaded with 0.020 pF.

.. list-table:: External delay budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum (ns)
     - Minimum (ns)
   * - ``tm_tx_``, ``tm_rx_``
     - clk_core
     - 3.1
     - 0
   * - ``fr_tx_``, ``fr_rx_``
     - clk_fr
     - 4.5
     - 0
   * - ``axil_``
     - clk_axil
     - 7.8
     - 0
   * - scan_en, scan_mode, scan_in[1] to [13], scan_out[1] to [13]
     - clk_core
     - 1.953
     - 0
   * - scan_in[0], scan_out[0]
     - clk_axil
     - 3.906
     - 0
   * - scan_in[14], scan_in[15], scan_out[14], scan_out[15]
     - clk_fr
     - 2.5
     - 0

Each scan chain holds the registers of one clock, and its scan_in and
scan_out are timed against that clock in functional mode, with a quarter of
its period as budget; the scan description gives the clock of each chain.

At the slow corner the port register farthest from the mean insertion
delay of its clock is 0.081 ns from it on clk_core, 0.005 ns on clk_axil
and 0.204 ns on clk_fr, the earliest fr_ port register (run 15, ``make
paths`` with the sign-off's extraction). The sign-off's port budgets count
from the mean arrival at the port registers, and its slack check passed
on them. The resets are
bounded inside the block to one period of their own clock from the pin and
have no hold requirement.

6. Performance
==============

The testbench measures throughput, the transmit buffer read and the latency
from port to port in its sustained workload. The figures below are those of
run 15 (the sign-off's bench check with ``--record`` at commit 809e373), on
the RTL and testbench of release 1.4. The workload maps 24 links to six bundles of four, sends 256-byte
packets each way (64-byte shares), and keeps fr_tx_ready high. Throughput is
counted in member-link bytes over a window of 78,125 framer cycles after a
warm-up of 1,500 core cycles, with the clocks at 7.8125, 15.625 and 10 ns.

.. list-table:: Measured performance
   :header-rows: 1

   * - Figure
     - Value
     - Measured as
   * - Transmit throughput (bench_tx_mbps)
     - 6,400 Mbps
     - Bytes accepted on ``fr_tx_`` in the window
   * - Receive throughput (bench_rx_mbps)
     - 6,400 Mbps
     - Bytes accepted on ``fr_rx_`` in the window, every packet delivered on
       ``tm_rx_`` with no drop and the receive pool whole after the drain
   * - Transmit buffer read (bench_tx_buffer_read_cycles)
     - 4 core cycles
     - Largest TX_READ_LATENCY over the run, from the request register in
       tx_fragmenter to the data in its input register
   * - Transmit latency, most and mean (bench_tx_latency_max_cycles, bench_tx_latency_mean_cycles)
     - 2,672.3 and 1,346.8 core cycles
     - From the ``tm_tx_`` beat with tlast to the header beat of the packet's
       first fragment on ``fr_tx_``
   * - Receive latency, most and mean (bench_rx_latency_max_cycles, bench_rx_latency_mean_cycles)
     - 145.7 and 91.5 core cycles
     - From the ``fr_rx_`` beat with eof of the packet's last fragment to
       arrive to the packet's first beat on ``tm_rx_``

The latency figures are counted over the same window as the throughput, on
2,196 transmit and 2,166 receive packets. Both paths carry traffic at once, received packets arrive as four
64-byte fragments sent back to back, and fr_tx_ready and tm_rx_tready are
held high. The traffic manager offers transmit packets back to back, faster
than the member links carry them, so the transmit figures include the wait
in the payload ring behind earlier packets and are not the latency of an
idle block. The transmit figures differ by about 2% between the two
simulators, because the bench's traffic generator is scheduled differently
in each.

7. Release
==========

``make release`` writes one folder for chip integration. It contains the
views of section 1, the scan description, these notes and a manifest that
gives the commit, whether the tree was clean, the sign-off verdict and the
SHA-256 checksum of every file of the folder, so that the chip team can check
each file against the release. The checksums of each release are those of
its manifest, listed in the release notes. The GDS is written with zero
dates in place of the time of writing, and no other view carries a date, so
a build from the release commit gives the same checksums.
