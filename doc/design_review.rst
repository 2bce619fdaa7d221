=====================================================
MLPPP bundle engine: design review
=====================================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below was shown with a failing
case, and the plan was changed as stated. A second set of cases, found by
reading the plan and the requirements, was checked against the design as it
stood (S1 to S6). The last column names the testbench run (``+test=NAME``) or
the flow run that covers the finding.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fragment dropped for want of a chunk, or beyond the window, did not
       update its link's latest sequence, so the bundle minimum froze and a
       bundle could hold the whole pool.
     - Every fragment updates its link's latest sequence. Per-bundle chunk
       limit. A full window or a bundle at its limit declares the head lost.
     - rx_loss, rx_pool, counterexamples, receive models
   * - R2
     - high
     - The head packet streamed out before it was complete, so a later loss
       or an oversize packet could not be discarded.
     - A packet is released only when complete, and the MRRU is checked
       before its first beat.
     - rx_loss, config
   * - R3
     - high
     - Payload space returned when E was read, but a fast link can read E
       before a slow link reads B.
     - Each packet record counts its unread fragments. Space returns at zero,
       in record order.
     - tx_balance, reset_fr
   * - R4
     - high
     - After a reset the head was 0 while the far end was at 0xC00000, so
       fragments were dropped for millions of sequence numbers.
     - Unsynchronized state per bundle, set by the first fragment with B.
       Valid bits keep unknown links out of the minimum.
     - reset_core, config
   * - R5
     - high
     - A packet for a bundle with no active link, an oversize packet or a
       bundle losing its last link stalled the balancer for every bundle.
     - Discard and count at the divider or ingress. Drains carry the bundle
       of the packet record.
     - tx_drops
   * - R6
     - medium
     - A framer reset cleared one FIFO side while the other ran. A write
       could be left half applied by an AXI4-Lite reset.
     - Both FIFO sides reset while either reset is asserted. Writes are
       registered whole in the core domain.
     - reset_fr, reset_axil
   * - R7
     - medium
     - A trim that is not a multiple of 8 made the next fragment start inside
       a word. A peer's arbitrary lengths left gaps on receive.
     - Trims rounded down to 8 bytes, never below 64. Byte realigner on
       receive.
     - tx_balance, rx_loss
   * - R8
     - medium
     - A 4-byte header made beat counting report 6.4 Gbps for 6.04 Gbps of
       bytes.
     - 8-byte line header; throughput counted in bytes from keep.
     - workload
   * - R9
     - high
     - With the macros turned east, their Metal4 supply stripes run parallel
       to Metal5 and got no via.
     - TopMetal1 straps over each macro column with via stacks to Metal4.
     - floorplan check (supply vias per macro)
   * - R10
     - high
     - Room for a whole 516-byte fragment in the egress FIFO needed 65
       entries of 82 bits.
     - 32-entry cut-through FIFO with credit flow control.
     - workload
   * - R11
     - medium
     - Descriptor, header and payload reads in series gave 16 cycles per
       fragment against 11.52 available.
     - The descriptor carries the payload start and length, and the
       scheduler prefetches.
     - workload
   * - R12
     - medium
     - The receive rate at fr_rx_ looked full while a shortfall downstream
       filled the buffer.
     - The receive figure counts only with every packet out, no drops and a
       flat pool over the window.
     - workload
   * - R13
     - low
     - The A_DOUT budget left out flop setup, leaving less than the skew
       allowed.
     - Early clock branch for every SRAM clock pin, leading its A_DOUT flops
       by 0.2 to 0.4 ns.
     - Clock stage of the layout flow and the project's clock check, which
       reports the lead of every SRAM
   * - R14
     - medium
     - The single-port link-queue and reorder macros were written and read
       by different units with no arbitration.
     - Posted write queue for descriptors and stated arbitration on each
       shared macro.
     - workload, tx_balance
   * - S1
     - high
     - With the pool oversubscribed, eight bundles each held chunks behind a
       silent link and a fragment for a ninth bundle waited for good.
     - Pool rule: if no head packet is complete, the bundle holding the most
       chunks takes a loss step.
     - rx_pool, counterexamples (RC-a), receive models
   * - S2
     - high
     - With tm_rx_ held back, a fragment beyond the window declared a
       complete head packet lost.
     - The overflow rule waits while the head packet is complete or being
       sent, and fr_rx_ready falls instead. Rules 5 and 6 also wait on a
       hunting bundle with a fragment at H until the hunting change is made.
     - rx_pool, rx_hunting, counterexamples (RC-b), receive models
   * - S3
     - medium
     - An asynchronous reset assertion cleared flops in mid-capture by
       another domain.
     - Reset assertion is synchronized too, in every domain that a reset
       reaches. The FIFO words have no reset, and the core domain enters
       reset only after its ports have closed. tx_fragmenter offers no beat
       while the egress FIFO's write side is closed.
     - reset_core, reset_axil, reset_fr, with the block's assertions on
       FIFO entries, on port transfers and on beats that the egress FIFO
       refuses
   * - S4
     - medium
     - Links not yet heard from were left out of the minimum, so a fragment
       in transit on a slow link was declared lost.
     - No loss from the minimum until every enabled link of the bundle has a
       valid latest sequence, and a link joining a bundle that has one keeps
       the bundle's window.
     - config, counterexamples (MC-F3), receive models
   * - S5
     - medium
     - A packet within the MRRU in 72-byte fragments needed more chunks than
       the bundle's limit.
     - Chunk-limit sizing rule in the specification, section 4.5.
     - rx_pool, counterexamples (MC-F4)
   * - S6
     - medium
     - At moderate load every single-fragment packet went to the lowest
       link of its bundle.
     - Equal backlogs go to the next link after the bundle's previous winner.
     - tx_balance

2. Power recovery findings
==========================

The findings below were raised against the clock gating plan of release 1.2
before the RTL changed. Each was shown with a failing case, and the plan was
changed as stated. No requirement or margin was eased. The last column names
the check or run that covers the finding.

.. list-table:: Power recovery findings
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - 12,000 flops of 3.1 uW at 20% duty save 29.8 mW, not 33 mW, and with
       8 mW of clock tree and about 450 gates clocked every cycle the
       estimate came to about 117 mW, over the target of 115 mW.
     - The budget is built bank by bank from the measured power of each
       flop and the measured duty of each enable, each gate charged as a
       held flop with two leaf buffers, and the list extended until at
       least 3 mW of margin remains.
     - Run 11 (power by unit and bank, estimate 95.6 mW), and the sign-off's
       power figure of the release 1.2 layout against it in the release
       record
   * - P2
     - high
     - A gate enable written by hand that misses a rare load term (a
       fragment dropped by a framer reset leaves a packet record's count one
       high) passes the unchanged testbench and the netlist-to-RTL proof,
       and payload space leaks until tm_tx_tready stays low.
     - The next-state logic of every register is that of release 1.1 and
       stays inside the gated block as its load condition. Each gate's
       enable covers every cycle in which release 1.1 loads the bank, and
       the changed RTL is proved equal to the RTL of release 1.1.
     - make equiv-release (synthesis netlist against the release 1.1 RTL,
       test enables low), make equiv and equiv-layout, the testbench on the
       RTL and both netlists (sign-off bench and gatesim)
   * - P3
     - medium
     - With every gate's test enable on scan_mode, which is high in shift
       and capture, the gates are open under test, so a GATE pin stuck low
       (a transmit FIFO entry never written) cannot be observed.
     - The test enable of every gate, those of release 1.1 included, is
       scan_en. scan_mode keeps only the reset synchronizer bypass. scan_en
       has a buffer tree and is timed to every gate in shift mode.
     - make scan-check (shift through every chain), make scan-capture (a
       closed gate holds and an open one loads), shift-mode timing of
       scan_en at sign-off
   * - P4
     - medium
     - The transmit FIFO flops are the clk_core sinks farthest from the pin,
       so a gate with a buffer level below it makes them later, and either
       insertion and skew grow or the port registers move away from the
       delays published to the chip.
     - Gates take the place of a buffer level and the tree builder balances
       their branches with the rest. Insertion delay at most 3.0 ns and skew
       at most 0.6 ns at the slow corner, and the arrival at the port and
       crossing registers within 0.1 ns of release 1.1 at every corner.
     - make check-clocks (gated and ungated registers) and make paths at
       each corner on the sign-off extraction, release 1.1 against release
       1.2, in the release record
   * - P5
     - medium
     - An enable registered one cycle early (the resequencer's loss
       condition) reads the valid map as it was, so a head fragment recorded
       in the same cycle is still seen as missing and a complete packet is
       discarded.
     - No enable is registered early. The balancer's select loop, the
       resequencer's minimum rule and the SRAM read data stay on the free
       clock, and a gate enable may only cover more cycles than the load
       condition of release 1.1.
     - The bank list with the reason of each exclusion
       (flow/clock_gating.tsv), make equiv-release, the gating checks at
       every corner at sign-off
