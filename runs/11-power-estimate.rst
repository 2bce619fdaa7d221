=====================================================
Run 11: power by unit and bank, and the gating estimate
=====================================================

The release 1.1 layout (commit 9cdcdf6, layout of 7e29be0) was built again
from a clean build folder, and ``signoff run --only power,clocks,exceptions,slack``
measured it: 153.8 mW at the slow corner on the workload run in functional
mode (sequential 93.6, clock tree 40.3, SRAMs 10.6, combinational 9.3). The
power of each instance (the sign-off's ``power/instances.tsv``) was summed
by ``make power-banks`` at commit 1c1c09b, against the routed DEF of that
layout and the bank list ``flow/clock_gating.tsv``. The duty of each gate
enable comes from ``make duty``, the workload run of the RTL with a probe in
every clock gate (106,000 clk_core edges, whole run). The enables of the new
gates are the load conditions of release 1.1 for each bank, with the reset
term added, so their duty is that of the release 1.1 load conditions. No
layout of the gated RTL existed when the estimate was made.

1. Power by unit
================

The release 1.1 power is split by unit below (mW). Clock tree power is that
of the buffers and gates that drive each unit's flops.

.. code-block:: text

  unit               flops  sequential mW  clock tree mW  combinational mW  SRAM mW  total mW
  u_rx_resequencer    5362         20.669          8.004             1.171    0.000    29.844
  u_tx_ingress        2839         12.118          4.563             0.343    0.000    17.024
  u_tx_fifo           2745         10.503          4.640             1.103    0.000    16.247
  u_rx_buffer         2408          8.819          4.026             1.386    0.000    14.232
  u_rx_fifo           2811          8.393          3.623             1.161    0.000    13.176
  u_rx_reassembler    2090          8.569          3.296             1.289    0.000    13.155
  u_tx_balancer       1743          7.318          2.790             0.180    0.000    10.289
  u_tx_buffer         1007          4.809          1.827             0.965    0.000     7.601
  u_ctrl_regs         6782          2.047          2.538             0.745    0.000     5.329
  u_tx_link_queues     774          3.004          1.259             0.128    0.000     4.390
  u_rx_parser          578          2.468          1.092             0.477    0.000     4.037
  other units         1124          4.887          2.021             0.399    0.000     7.303
  clock trunks           0          0.000          0.325             0.000    0.000     0.325
  SRAMs                  0          0.000          0.282             0.000   10.564    10.846
  total              30263         93.602         40.287             9.346   10.564   153.798

2. Banks and estimate
=====================

A held flop of release 1.1 draws 3.7 uW on average, almost all of it on its
clock pin, and a leaf clock buffer 8.9 uW for 8 flops. The banks chosen are
those whose load condition holds in under 5% of the cycles and that hold
the most flops. Each new gate is charged as a held flop plus two leaf
buffers clocked every cycle (21.5 uW), which is more than the 1.55 buffers
that the 379 gates of release 1.1 have below them on average. The feedback
multiplexers that gating makes idle are not counted.

.. code-block:: text

  bank                              gates     duty  flops and leaves mW  gate cost mW  saving mW
  u_tx_fifo.storage*                   32  0.02398               12.173         0.688     11.193
  u_rx_fifo.storage*                   32  0.03024                9.512         0.688      8.537
  u_rx_buffer.next_chunk*             256  0.00052                9.107         5.502      3.600
  u_rx_resequencer.slot_valid* +2      16  0.00688               16.013         0.344     15.559
  u_rx_resequencer.head[* +3           16  0.01599                3.397         0.344      2.999
  u_tx_ingress.record_*                64  0.00316               12.628         1.376     11.213
  u_rx_reassembler.output_data* +3     16  0.04196                5.664         0.344      5.083

  saving of the new banks               58.182 mW
  estimate                              95.616 mW
  target                               115.000 mW, margin 19.384 mW

The estimate keeps 19.4 mW of margin to the target of 115 mW, so no further
bank was added. The chunk links gain least for their 256 gates of 8 flops,
and would break even at a duty of 40%.

3. Clock check of the release 1.1 layout
========================================

The same rebuild of the release 1.1 layout was read by the corrected clock
check (commit e4d910c), which reads its extraction back into the timer. The
check as released had given the timer no wire parasitics. The path report on
the sign-off's extraction of this run gives 2.703 / 2.824 / 2.989 ns (min,
mean and max over the clk_core registers), and the sign-off's own
clock_latency_ns is 2.824 ns, the mean.

.. code-block:: text

  insertion delay     pass  2.990 ns at u_tx_buffer.payload_data[0][21]$_DFFE_PN0P_/CLK, limit 3.0 ns
  skew                FAIL  0.871 ns, from 2.118 ns at u_tx_link_queues.u_ram0.u_macro/A_CLK, limit 0.6 ns
  lead u_rx_buffer.u_bank0       FAIL  0.422 to 0.631 ns over 64 flops, limits 0.2 to 0.4 ns
  lead u_tx_link_queues.u_ram0   FAIL  0.604 to 0.709 ns over 29 flops, limits 0.2 to 0.4 ns
  CLOCK CHECK FAIL (13)

All twelve SRAM leads lie between 0.422 and 0.709 ns. The released figures
(1.976 ns, 0.567 ns, leads 0.216 to 0.366 ns) were read without wires. The
sign-off's slack of release 1.1 is not affected, because the sign-off times
its own extraction.

4. Not covered
==============

The estimate holds the rest of the design at its release 1.1 power. Any
buffers that the tree builder adds to balance the gated branches beyond two
a gate, and hold buffers on the enable paths, are not in it. The sign-off's
power figure of the gated layout is compared with this estimate in the
release record.
