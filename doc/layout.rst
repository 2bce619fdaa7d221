=====================================================
MLPPP bundle engine: layout flow
=====================================================

1. Flow
=======

The block is laid out flat by ``make``, one stage at a time, and each stage
saves its database and a DEF under ``build/place/``. A stage runs again only
when the content of one of its inputs changes. The tools that run each stage
are listed in ``tools/README.rst``.

The stages and their make targets are listed below.

.. list-table:: Layout stages
   :header-rows: 1

   * - Target
     - Stage
     - Corners timed
   * - ``floorplan``, ``pdn``, ``place``
     - Outline, macros, pins, scan swap, grid, timing-driven placement
     - slow
   * - ``cts``
     - Clock trunks, trees, SRAM branches, clk_axil and clk_fr balance,
       repair of setup and hold
     - slow, fast, in both modes
   * - ``route``
     - Diodes at the SRAM pins, global route, repair, antenna repair,
       detailed route, fill
     - slow, fast, in both modes
   * - ``eco``
     - Repair on extracted parasitics (setup up to 0.3 ns of slack, hold),
       incremental route
     - slow, fast, in both modes
   * - ``clock-eco``
     - SRAM clock leads set from the extracted layout, in two rounds
       (stages 7_clock and 8_clock)
     - slow, fast, in both modes
   * - ``final``
     - Repair on extracted parasitics once the leads are set, incremental
       route (stage 9_eco, the last)
     - slow, fast, in both modes
   * - ``handoff``
     - Netlist, LEF abstract, Liberty and SPEF per corner, SDC per mode, scan
       description, GDS
     - slow, typical, fast, each alone

The slow corner is slow_1p08V_125C for the cells and the SRAMs. The fast
corner is fast_1p32V_m40C for the cells and fast_1p32V_m55C for the SRAMs,
which the kit characterises at a lower temperature. Hold is repaired with a
margin of 0.1 ns at both corners, because hold into the SRAM inputs needs it at
the fast corner. The derates of 5% come from the constraints.

The routed stages extract the layout once and time each corner with the wire
capacitance scaled as sign-off scales it, by 1.12 at the slow corner and by
0.88 at the fast corner (max and min RC). The kit's extraction rules hold a
single nominal model. Timed at nominal, one slow-corner path of run 05 passed
in the flow by 0.110 ns and failed at sign-off by 0.431 ns, so the repairs
now see the capacitance that sign-off sees. The hand-off SPEF of the slow and
fast corners is scaled the same way, and the typical corner's is the nominal
extraction.

From the clock tree on, each stage times the functional and the shift
constraints together, in four scenes (slow, fast, shift_slow, shift_fast). In
shift mode one scan clock drives all three clock pins, so paths across the
FIFOs and from the framer registers to their ports have hold checks there that
functional mode does not have, and repair pads them as well.

2. Clock structure
==================

2.1 Trunks
----------

clk_core and clk_axil enter at the southwest corner. Each runs on a buffered
trunk of sg13g2_buf_16 cells about 400 um apart, north from its pin and then
east, on Metal4 and Metal5 with a rule of double width and double spacing. The
clk_core trunk ends at the centroid of its registers, where its last buffer is
the root of the tree. The clk_axil trunk runs four rows above it to the same
turn and then to the centroid of its own registers.

The tree builder starts below the roots and leaves the trunks as they are. It
balances the branches behind the clock gates with the rest of the tree, at a
skew of its own of at most 0.25 ns and with at most eight sinks on each net,
as the kit's fanout limit asks. It builds the tree of sg13g2_buf_8 and
sg13g2_buf_16 only: with sg13g2_buf_4 among its cells the tree had more and
slower levels, and its latest register came 0.25 ns later on the release 1.1
placement. It aims at a slew of 250 ps at the registers; with the libraries'
own aim of 84 ps the tree was deeper and its latest register came 3.03 ns
after the pin on the extracted layout of the release 1.3 RTL, over the
3.0 ns limit. The shallower tree is then 0.15 to 0.2 ns faster than that of
release 1.1, whose arrival at the port and crossing registers the chip is
balanced to, so one sg13g2_buf_8 goes in at the root of the clk_core tree,
behind the taps of the SRAM branches. On the extracted layout it adds about
0.15 ns; the smallest delay cell would add 0.35 ns. clk_fr gets its own tree
from its pin on the east edge, delayed at its root as section 2.4 describes.

2.2 SRAM branches
-----------------

The twelve SRAM clock pins are taken off clk_core before the tree is built,
because the tree builder gives up its skew limit for the registers while pins
that early are among its sinks. Once the tree stands, they join two buffers on
the last trunk net, one for each macro row. Each pin gets a buffer of its own,
with delay cells in front of it, so that it leads the read data flops of its
wrapper by 0.2 to 0.4 ns. The delay cells are first set by the router's
estimate at the tree stage.

The router's estimate reads the wire-heavy register tree slower than the
extraction that sign-off uses, so after the first route the leads measured by
the clock check fell short by 0.12 to 0.32 ns. The stage ``clock-eco`` takes a
plan that the clock check writes from the extracted layout. Each SRAM clock
pin is aimed at a lead of 0.3 ns from the middle of its flops' spread, or
later where the 0.6 ns skew limit against the latest register asks for it.
Where its flops spread over more than the lead range, or that aim lies later
than the pin by more than 0.01 ns but less than 0.065 ns, the smallest step by
which a cell moves a pin later in the router's estimate, the pin instead leads its latest flop by
0.35 ns. Where the pin would then lead some of its flops by less than 0.24 ns,
their leaf buffers get delay: one
buffer or delay cell in front of the leaf, from sg13g2_buf_16 to
sg13g2_dlygate4sd1_1, whichever lands inside a window that keeps every flop
0.04 ns inside the range. Resizing the leaf buffer
itself was tried and dropped, because the router's estimate gave it up to
0.16 ns and the extraction next to nothing. The pins then move by delay
cells removed or added, and the last step swaps one cell of the pin's chain
for another delay cell or buffer size, where that brings the pin nearer its
target. The stage runs twice (7_clock and 8_clock), and the second round
mends what the reroute of the first left off target by more than 0.01 ns.

Up to release 1.1 the clock check extracted the layout into the database but
never gave the timer the result, so every clock net counted as its pin loads
alone. The plan aimed at leads of that unloaded tree, and on the release 1.1
layout the twelve leads are 0.42 to 0.71 ns with the wires counted, the
latest register 2.990 ns and the skew over every sink 0.871 ns, where the
check had reported 0.216 to 0.366 ns, 1.976 ns and 0.567 ns (run 11, the
corrected check on a rebuild of that layout). The check now reads its
extraction back, and it agrees with the sign-off's extraction and with the
path reports on the latest register to 1 ps.

2.3 clk_axil balance
--------------------

Once the trees stand, delay cells go in at the clk_axil root until the mean
latency of the ctrl_axil registers on paths to and from clk_core is within
0.05 ns of that of the clk_core registers at the other end.

2.4 clk_fr balance
------------------

clk_fr has no phase relation to clk_core in functional mode, but in shift mode
the scan clock drives both pins. Delay cells therefore go in at the clk_fr root
until the mean latency of the clk_fr registers of the two FIFOs is within
0.025 ns of 0.12 ns past that of the clk_core registers at their other side.
The fr_ port registers come earlier in the clk_fr tree than the FIFO
registers, and the 0.12 ns keeps their arrival within 0.1 ns of release
1.1's. Aimed at the core registers themselves, they came about 0.12 ns
earlier than in release 1.1 (path report on the flow's own extraction, set
against run 13's reports on both extractions). Without it, the
framer registers were clocked about 1.9 ns before the core registers, which
missed hold into the core's synchronizers by 1.04 ns in shift mode and broke
the shift mode's port skew.

The tree stage's aim rests on the router's estimate, which can leave the fr_
port registers off by more than the 0.1 ns that the chip allows: on the
layout of run 15 they came 0.183 ns earlier than release
1.1's on the extraction. The clock check therefore plans a move of the
clk_fr root from the extracted layout, to bring the mean of the fr_ port
registers to release 1.1's (2.778 ns at the slow corner), and the stage
``clock-eco`` takes delay cells out at the root or puts them in, by the
estimate's difference, until that mean is within 0.025 ns of its aim.

2.5 Clock gates
---------------

Release 1.2 clocks 19,016 of the 27,107 clk_core registers and the 2,624
entry flops of the receive FIFO on clk_fr through 811 clock gates
(specification, section 6.1). The tree builder takes each gate's clock
pin as a sink of the tree above and builds a branch of its own below the
gate's output, so that the gate stands in place of a buffer level. A gate of
up to eight registers drives them directly. The kit's gates are weak, and
the sign-off holds every register clock pin to 150 ps of slew at the typical
corner: the clock check therefore lists each gate whose registers' slew
passes 0.21 ns on the extracted layout at the slow corner, where the slew
at these pins read 1.50 to 1.59 times the typical one (run 15), and the stage
``clock-eco`` puts a sg13g2_buf_4 between that gate and its registers. On the release 1.2 layout the
transmit FIFO gates, whose entries are the sinks farthest from the pin, are
clocked at 2.02 to 2.13 ns and their registers at 2.84 to 2.98 ns, at the
slow corner. The gates are fed from the upper levels of the tree, not from
the leaf buffers, and their branches end with the other registers (clock
check, run 12).

Trunk buffers 800 um apart took 0.14 ns off the latest register but 0.2 ns
off the registers at the ports, whose arrival the chip is balanced to
(integration notes, section 3.1), which then moved more than the 0.1 ns
that the chip allows. The trunk therefore keeps its 400 um step, and the
tree's latest register stays at 2.98 ns (section 4).

3. Checks
=========

The flow's own checks are run by make and each one fails on the bad input
that ``make test-checks`` gives it, or ``make test-views`` for the view check.

.. list-table:: Checks of the layout
   :header-rows: 1

   * - Target
     - What fails
   * - ``check-floorplan``
     - Utilisation, outline, macro orientation and pin edges, keep-outs,
       routing layers, scan chains
   * - ``check-withdrawn``
     - The withdrawn SRAM in the netlist, the DEF or the GDS
   * - ``check-clocks``
     - A clock net without parasitics, clk_core insertion delay over 3.0 ns
       or skew over 0.6 ns over every sink, SRAM clock pins included, or an
       SRAM lead outside 0.2 to 0.4 ns, or a mean clock arrival at the
       registers facing the chip (tm_, fr_ and axil_ port registers, the
       clk_core and clk_axil registers that exchange data) more than 0.1 ns
       from release 1.1's, at the slow corner on the last stage extracted by
       OpenROAD with the capacitance scaled by 1.12; it also lists the gated
       and ungated registers and each unit's gates
   * - ``check-flow``
     - An unconstrained endpoint, a constraint that names nothing, an illegal
       macro, an unconnected supply pin, a fault of the grid, an unrouted net,
       a router violation or negative slack at a corner, unless signoff/pending
       lists it
   * - ``exceptions``
     - An exception line of either mode's constraints that cannot be read or
       that covers no endpoint, on the last stage or on ``DEF_FILE``
   * - ``equiv``
     - Anything but a proof that the hand-off netlist equals the RTL
   * - ``check-views``
     - A timing model without setup and hold from scan_in and scan_en or
       without clock-to-output to scan_out, a table held at one driver
       transition or load, a clock-to-output that does not shrink from slow to
       typical to fast, a signal pin off the edge, a supply pin off TopMetal1,
       an obstruction that leaves metal of the GDS open or covers a pin, a scan
       chain on a clock that the models lack

The flow check reads the pending list by the keys of the sign-off command. Its
negative slack is excused by a row such as
``mlppp:slack:setup/func/slow_1p08V_125C``, and the other faults by rows of the
checks constrained, sdc, macros, grid and routing. A scene of the shift mode
is read as that mode (``hold/shift/slow``). The timer's list of unconstrained
endpoints also names input ports that nothing reads and the first stages of
the reset synchronizers, whose only bound is a maximum delay from an
unclocked pin. The flow counts those apart and fails on the rest.

4. Results
==========

The figures below are those of run 10 (layout of commit 7e29be0), at 24 links
and 148,133 synthesized cells. The flow's slack is read on the router's
extraction with sign-off's capacitance scaling and the 5% derates of the
constraints, after the last stage (9_eco).

.. list-table:: Slack after the last stage (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, flow
     - Hold WNS, flow
     - Setup and hold WNS, sign-off
   * - func, slow
     - +0.305
     - +0.404
     - +0.400, +0.401
   * - func, fast
     - +3.110
     - +0.133
     - +3.056, +0.118
   * - shift, slow
     - +25.079
     - +0.404
     - +25.125, +0.401
   * - shift, fast
     - +27.410
     - +0.133
     - +27.388, +0.118

The clock check read the figures below on the same layout, extracted by
OpenROAD at the slow corner.

.. list-table:: Core clock at the slow corner
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Insertion delay, latest sink
     - 1.976 ns
     - 3.0 ns
   * - Skew over every sink, SRAM clock pins included
     - 0.567 ns
     - 0.6 ns
   * - SRAM leads, twelve macros
     - 0.216 to 0.366 ns
     - 0.2 to 0.4 ns

The routed layout has no router violation, no antenna violation, no unrouted
net, no unconnected supply pin and no unconstrained endpoint that the flow
check counts. The router reads the clk_core trunk with less resistance than
sign-off's extraction, and the hold of an output against the late clock
arrival at its reference register, so its shift-mode hold reads 0.03 ns
higher than sign-off's on registers and about 0.12 ns lower on outputs
(run 07).

5. Timing exceptions
====================

The constraints hold fourteen timing exceptions, ten in functional mode and
four in shift mode. Four of them are case analyses, on scan_mode and scan_en
in functional mode and on scan_mode and the scan flops' select pins in shift
mode, which set the mode. The other ten bound the paths that no clock edge can time,
which are the crossings between clk_fr and clk_core and the reset inputs, and
release them from hold. The constraints hold no multicycle path, minimum
delay, disabled arc or clock group, and the hand-off constraints of each mode
add none.

``make exceptions`` counts the endpoints that each exception covers, one table
for each mode, on the last stage or on the layout that ``DEF_FILE`` names. A
path exception covers an endpoint when at least one path to it matches the
exception's ``-from``, ``-through`` and ``-to`` on the exception's own side
(setup, hold or both). Every path exception of the mode is lifted first, and
the timer then lists the matching paths of each exception, one for each
endpoint and unconstrained paths included, so the count is exact and does not
depend on the other exceptions. A case analysis covers the timing checks on
its pin and in its fan-out, traced through the arcs that the constant blocks.
The report fails on a line that cannot be read and on an exception that covers
no endpoint. It takes about one minute for each mode.

The table below gives each exception with its reason as the constraints write
it, and the endpoints that it covers on the release 1.2 layout (run 12,
``make exceptions`` on its last stage). Each exception belongs to one mode,
and the other mode's column holds a dash.

.. list-table:: Timing exceptions and the endpoints that they cover
   :header-rows: 1

   * - Mode
     - Constraint
     - Covers
     - Reason
     - func
     - shift
   * - func
     - ``set_case_analysis 0 scan_mode``
     - The clear pins of the registers, the data pins that read a reset and
       the enable pins of clock gates that read one
     - Both test inputs are held low, so the reset synchronizers drive the
       resets and the scan data pins are deselected
     - 33,820
     - –
   * - func
     - ``set_case_analysis 0 scan_en``
     - The scan enable pin of every scan flop and the test enable of every
       clock gate
     - As above
     - 31,074
     - –
   * - func
     - ``set_max_delay -from clk_fr -to clk_core``, 7.8125 ns
     - The read data and valid registers of the receive FIFO (83) and the
       first stages of the 14 pointer and flag synchronizers into clk_core
     - The clocks have no phase relation. One core period keeps the skew
       between pointer bits under one cycle of either clock
     - 97
     - –
   * - func
     - ``set_false_path -hold -from clk_fr -to clk_core``
     - The same endpoints
     - The capturing edge can fall anywhere in the launch cycle
     - 97
     - –
   * - func
     - ``set_max_delay -from clk_core -to clk_fr``, 7.8125 ns
     - The read data and valid registers of the transmit FIFO (81) and the
       first stages of the 14 pointer and flag synchronizers into clk_fr
     - As for the crossing into clk_core
     - 95
     - –
   * - func
     - ``set_false_path -hold -from clk_core -to clk_fr``
     - The same endpoints
     - As for the crossing into clk_core
     - 95
     - –
   * - func
     - ``set_max_delay -from rst_core_n``, 7.8125 ns
     - The first stages of its three synchronizers and 16 bypass multiplexer
       inputs
     - The reset is asserted asynchronously and released through a
       synchronizer in each domain, and is bounded to one period of its own
       clock
     - 19
     - –
   * - func
     - ``set_max_delay -from rst_axil_n``, 15.625 ns
     - The first stages of its two synchronizers and two bypass multiplexer
       inputs
     - As for rst_core_n
     - 4
     - –
   * - func
     - ``set_max_delay -from rst_fr_n``, 10.0 ns
     - The first stages of its two synchronizers and two bypass multiplexer
       inputs
     - As for rst_core_n
     - 4
     - –
   * - func
     - ``set_false_path -hold -from`` the three resets
     - The endpoints of the three bounds above
     - The tester and the chip drive the resets with no relation to any
       clock edge
     - 27
     - –
   * - shift
     - ``set_case_analysis 1 scan_mode``
     - The same pins as in functional mode
     - scan_mode is held high and bypasses the reset synchronizers
     - –
     - 33,820
   * - shift
     - ``set_case_analysis 1`` on the select pin of every scan flop
     - The scan enable pin of every scan flop
     - scan_en is held high at the scan flops alone, so that its tree to the
       test enables of the clock gates is timed from the port
     - –
     - 30,263
   * - shift
     - ``set_max_delay -from`` the three resets, 40.0 ns
     - The clear pins of the registers, the data pins that read a reset and
       the clock gate enables that read one
     - The tester holds the resets inactive while it shifts, and they reach
       the registers directly, so each is bounded to one scan period
     - –
     - 33,827
   * - shift
     - ``set_false_path -hold -from`` the three resets
     - The same endpoints
     - The resets change with no relation to the scan clock
     - –
     - 33,827

The large counts come from the resets and the test inputs. In shift mode
scan_mode high sends each reset port through the bypass multiplexers straight
to the clear pins of its domain's registers, so the three ports reach every
register with a clear (rst_core_n alone reaches 29,894 of them), the data pins
of the registers whose next state reads a reset and the enables of the clock
gates that read one. Both shift exceptions cover these 33,827 endpoints.
scan_mode is the select of those same multiplexers in both modes, so its
case analysis covers the same registers. scan_en reaches the scan enable pin
of all 30,263 scan flops and the test enable of the 811 clock gates. Its
constant removes all of them from timing in functional mode, and in shift
mode the constant on the flops' select pins removes the flops alone. In functional mode the constant on scan_mode deselects
the bypass inputs, so each reset port reaches only the first stages of its
synchronizers and the bypass inputs, which the timer counts as endpoints
because nothing is timed beyond them. The crossings are small because data
crosses only through the two asynchronous FIFOs.

The sign-off's 68,092 excepted endpoints of run 12 equal the sum of the ten
path exceptions over both modes (438 in functional mode and 67,654 in shift
mode), as its 67,228 of run 10 did on the release 1.1 layout (438 and
66,790).
The sign-off therefore counts an endpoint once for each path exception that
covers it, so every crossing and reset endpoint counts twice (once for its
bound and once for its hold release), and it leaves the four case analyses
out, although they are among its 14 exceptions. Counted once in each mode on
the release 1.2 layout, the path exceptions cover 219 endpoints in functional
mode and 33,827 in shift mode, and all exceptions together cover 65,113 and
64,090.
