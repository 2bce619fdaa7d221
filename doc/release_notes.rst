=====================================================
MLPPP bundle engine: release notes
=====================================================

1. Release 1.0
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

2. Changes since the RTL freeze
===============================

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

3. Contents
===========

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


4. Open items
=============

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
