=====================================================
Run 02: first placement, reset recovery
=====================================================

The first placed run (RTL of commit 64baa1e, ``LINKS`` = 64, 196,000 cells)
missed the core clock by 8.3 ns at the slow corner.

.. code-block:: text

   clock        WNS (ns)     TNS (ns)    failing
   clk_core       -8.343    -1075.437        472
   clk_axil        3.783        0.000          0
   clk_fr          2.874        0.000          0
     -8.343  u_core_reset.stable -> u_tx_link_queues.u_ram1.rdata[22]/RESET_B  (recovery)

.. image:: 02-placed-links64.png
   :width: 600

Every failing endpoint but five was a recovery check from the one core reset
synchronizer to the reset pins of about 30,000 flops spread over the die. The
repair had strung over forty buffers in series on that net. The five others
were in rx_resequencer (−1.05 ns), which was being rewritten.

The reset synchronizer now ends in a third stage of copies, one beside each
unit and FIFO side, all loaded at the same edge (commit f5e10fe). Each recovery
path then starts next to its loads. The next placed run, with the counters and
the resequencer reworked and ``LINKS`` = 24, met the core clock (run 03).

.. list-table:: Placed timing at the slow corner
   :header-rows: 1

   * - Run
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - 02, one reset synchronizer output
     - −8.343
     - −1075.4
     - 472
   * - 03, reset copies per unit
     - +0.113
     - 0
     - 0
