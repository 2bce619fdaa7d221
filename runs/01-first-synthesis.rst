=====================================================
Run 01: first synthesis at 64 links
=====================================================

The first synthesis of the whole RTL (the units as first written, the tree of
commit cee9042, ``LINKS`` = 64) ran at the slow corner with the technology LEF
and every register kept.

.. code-block:: text

   Cells of mlppp              count     area (um2)
   all                        196325      4636972.1
   macros                         12      1519698.8
   flops and latches           32713      1603006.1
   buffers                     12719       123524.4
   logic without buffers      150881      1390742.9

The plan expected about 75,000 cells with 15,000 flops. Unit syntheses showed
where the rest came from: ctrl_regs held 28,700 cells (176 counters of 32 bits,
each with its own incrementer), rx_resequencer 58,300 (sixteen head-packet
searches and a 64-link check, one for every bundle), and each asynchronous FIFO
11,700 (32 entries of 82 bits in flops with a 32-way read multiplexer).

Two changes followed. The counters share one adder per counter kind
(ctrl_regs 20,600 cells), and the resequencer shares one search unit and tests
16 links per cycle (39,800 cells). The function is unchanged. The size then
moved little with the link count:

.. list-table:: Synthesis against ``LINKS``, RTL of commit f5e10fe
   :header-rows: 1

   * - LINKS
     - Cells
     - Flops
     - Area with macros (um2)
   * - 64
     - 165,416
     - 33,143
     - 4,366,575
   * - 40
     - 155,017
     - 31,415
     - 4,196,378
   * - 24
     - 147,385
     - 30,263
     - 4,079,193

``LINKS`` was set to 24, the lowest accepted value and the nearest to the
planned 100,000 placed instances. The corrected size estimate is about 147,000
synthesized cells and 169,000 placed instances (run 03). Its cause is the flop
count, about twice the plan's: the counters (5,600 flops), the two FIFOs (5,600),
the reorder maps and chunk links (5,000) and the packet records (2,400) do not
depend on the link count.
