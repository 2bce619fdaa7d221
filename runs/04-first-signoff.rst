=====================================================
Run 04: routed layout and the first whole sign-off run
=====================================================

The layout flow ran from synthesis to the clock stage, GDS and hand-off views
on the RTL of commit a42667e (``LINKS`` = 24) with the flow of commit 38a182a
(trunk nets named apart from their buffers), 8 threads, about 17 minutes. The
sign-off command then ran whole, in both modes, on the testbench of commit
c180fa6.

.. image:: 04-routed.png
   :width: 600

The flow's own reports after the clock stage, with the router's extraction:

.. code-block:: text

   corner   check    WNS (ns)     TNS (ns)  failing
   slow     setup       0.581        0.000        0
   slow     hold        0.394        0.000        0
   fast     setup       2.981        0.000        0
   fast     hold        0.121        0.000        0
   router_violations 0   antenna_violations 0   unrouted_nets 0

The project's clock check on the extracted layout:

.. code-block:: text

   insertion delay    pass  1.944 ns, limit 3.0 ns
   skew               pass  0.563 ns, limit 0.6 ns
   lead u_tx_buffer.u_bank1   FAIL  0.258 to 0.405 ns over 64 flops, limits 0.2 to 0.4 ns

Eleven SRAM leads lie within 0.220 to 0.391 ns. The twelfth misses by 5 ps,
because its 64 read data flops spread over 0.147 ns and the smallest delay
cell is too coarse to centre them.

Sign-off results, by check:

.. code-block:: text

   PASS  bench, equiv, coverage, gatesim, size, placement, macros, grid,
         antenna, parasitics, corners, routing, power, ir, constrained,
         sdc, exceptions, drc (main rules), lvs
   FAIL  slack       hold/shift: -1.040 ns (slow), 89 endpoints;
                     output_hold/shift: -0.451 ns, 71 fr_tx_ outputs
   FAIL  clocks      port_skew/shift/clk_scan: 1.210 ns (at most 1.2)
   FAIL  electrical  port_buffers: scan_in[14], scan_out[12], scan_out[8]
   FAIL  structure   6 constant outputs, 13 unread inputs not listed
   FAIL  crossings   scan_out in functional mode; reset scheme on rst_fr_n
   FAIL  mutants     23 of 30, 11 of 20 in control logic
   ir    VDD worst drop 1.80 mV (0.17%), VSS 2.01 mV (0.19%), fed at the
         block's TopMetal1 pins

Functional mode meets setup and hold at the slow, typical and fast corners.
Every slack miss is in shift mode. The flow repairs hold in functional mode
only, and in shift mode the three clocks become one scan clock, so the FIFO
Gray synchronizers and the fr_tx_ port registers see hold paths that do not
exist in functional use.

Two items were settled after the run. The constant AXI4-Lite responses and
upper link bits, and the unread address and data bits, are listed in the
sign-off configuration with their reasons, and the scan outputs' crossing in
functional mode has an entry of its own. A run of the structure and crossing
checks alone on the same layout then passed structure, and left only the
reset scheme open. New directed cases raised the mutant score to 26 of 30
and 16 of 20 (commit 30e03de, mutant check run alone). The rest stands in
``signoff/pending``.

The sign-off's RTL check (the final netlist against the RTL, by proof and
random runs) had not finished after 100 minutes when this record was written,
so its verdict is not known. Not checked in this run: the equivalence tool's
own proof of the final netlist
against the RTL, which gave no answer within its 1,800 s budget; the drop
with the chip's TopMetal2 grid in front of the block's pins.
