=====================================================
MLPPP bundle engine: specification
=====================================================

1. Design
=========

The block ``mlppp`` is the multilink PPP bundle engine of the line-card chip.
On transmit it takes packets from the traffic manager, cuts each one into
fragments with RFC 1990 long-sequence headers and spreads the fragments over
the member links of the packet's bundle. On receive it takes fragments from the
framer, puts them back in sequence order per bundle, declares lost fragments and
hands whole packets back to the traffic manager. As built, it serves up to 24
member links in 16 bundles at 6.4 Gbps each way.

The block is built on IHP SG13G2 with the kit's standard cells and twelve
single-port SRAMs of the new memory release. It is one flat level, with top
module ``mlppp``. The core clock is 128 MHz (7.8125 ns).

The member-link count is the top parameter ``LINKS``, legal from 24 to 64.
The release sets it to 24, the default of the RTL, from the first synthesis
on (run 03). Link numbers are 6 bits wide everywhere inside the block. Links
at or above ``LINKS`` do not exist: their registers read as zero and ignore
writes, and the framer must not use their numbers.

The plan gave the block about 100,000 placed instances and 12 SRAMs. That
size was an estimate, and the first synthesis corrected it: at 64 links the
block took 165,416 cells once the counter adders and the resequencer's
search were shared, and at 24 links 147,385 cells and 169,313 placed
instances (runs 01 and 03). The cause is the flop count, about twice the
plan's, in parts that do not scale with the link count: the counters, the two
FIFOs, the reorder maps and chunk links, and the packet records. ``LINKS`` was
therefore set to 24, the lowest legal value. The release layout has 148,133
synthesized cells, the twelve SRAMs included, and 179,017 placed standard
cells with the clock tree, repair buffers and taps (run 10).

2. Units and data flow
======================

The block is divided into the units below, one module per file. The top module
instantiates each unit once, as ``u_`` followed by the unit name, and holds the
wiring between them. That wiring is the binding definition of every unit
boundary.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - tx_ingress
     - clk_core
     - AXI4-Stream slave, payload writes, packet records and payload space
   * - tx_divider
     - clk_core
     - Fragment share, one result every 8 cycles
   * - tx_balancer
     - clk_core
     - Link backlogs, link choice, trim, sequence, header write, enqueue
   * - tx_link_queues
     - clk_core
     - 16 descriptors per link on two 512x32 macros
   * - tx_scheduler
     - clk_core
     - Deficit round robin over links with queued fragments, prefetch
   * - tx_fragmenter
     - clk_core
     - Header and payload reads, framer beats, fragment completion
   * - tx_buffer
     - clk_core
     - Four 512x64 banks, read priority, bank multiplexer, latency monitor
   * - tx_egress
     - clk_fr
     - Egress FIFO read side, framer transmit port
   * - rx_ingress
     - clk_fr
     - Framer receive port, receive FIFO write side
   * - rx_parser
     - clk_core
     - Header check, link lookup, chunk allocation, payload writes
   * - rx_resequencer
     - clk_core
     - Latest sequence per link, bundle minimum, reorder window, loss
   * - rx_reassembler
     - clk_core
     - Release of whole packets, MRRU check, byte realigner, AXI4-Stream master
   * - rx_buffer
     - clk_core
     - Four 512x64 banks of 64-byte chunks, free list, chunk links
   * - ctrl_axil
     - clk_axil
     - AXI4-Lite slave
   * - ctrl_regs
     - clk_core
     - Link table, bundle settings, counters, status

Wrappers hold every SRAM (``sram_512x64``, ``sram_512x32``), clock gate
(``clock_gate``) and synchronizer (``sync_bit``, ``reset_sync``), and the
Gray-coded ``async_fifo``. Each SRAM wrapper ties the BIST pins off and A_DLY
high, writes all bits (A_BM all ones), and registers A_DOUT in flops placed at
the macro pins. Its read data is therefore valid two edges after the request:
the macro captures the request at the first edge and the wrapper flops capture
A_DOUT at the second. The macro instance inside a wrapper is ``u_macro``.

3. Transmit path
================

3.1 Ingress and payload space
-----------------------------

Packets arrive on tm_tx_ with their bundle in tm_tx_tuser, which is read on the
first beat. Every beat but the last carries 8 bytes. The last beat (tm_tx_tlast)
carries 1 to 8 bytes in its low lanes, and tm_tx_tkeep has the form
``2**n - 1``. Byte 0 of a beat is tm_tx_tdata[7:0].

The transmit buffer holds 2,048 words of 64 bits. Words 0 to 255 are the header
area, one word per header slot. Words 256 to 2,047 are the payload area, used as
a ring of 1,792 words. Each packet starts on a new word, so its bytes fill words
from byte lane 0 upward.

tx_ingress writes each beat into the ring at its write pointer and counts the
packet's bytes. At tlast it allocates a packet record and passes (record,
bundle, start word, length) to tx_divider. There are 64 packet records. Each
holds the bundle, the start word, the length, the number of its fragments that
are queued but not yet read, and a flag that the packet has been cut.

A packet whose length exceeds the MRRU that its bundle has at the packet's
first beat, or the 14,336 bytes of the payload area, is discarded. Its beats
are accepted up to tlast and the write
pointer returns to the packet's start. TX_DROP_SIZE counts it.

Payload space returns in record order. A record is finished when it has been
cut and its count of unread fragments is zero. The oldest record, once
finished, returns its words to the ring and frees the record. tm_tx_tready is
low while the ring has no free word, while no record is free at the last beat,
and while the core domain is in reset. It is registered, so it falls up to two
beats late, and those beats wait intact in the input registers (a beat register
and a spare) until a word or a record is free. The ring's free words are
readable in TX_PAYLOAD_FREE.

Note that a slow link holds back the space of every newer packet until its own
fragment has been read. This is the cost of in-order release, which keeps the
ring contiguous.

3.2 Share
---------

For a packet of L bytes in bundle b with A active links (enabled links mapped to
b, from cfg_bundle_links), the share is::

    q      = floor(L / A),  r = L mod A
    share0 = q + (r != 0 ? 1 : 0)
    share  = min(max(8 * ceil(share0 / 8), 64), 512)

tx_divider computes q and r by radix-2 non-restoring division with a redundant
binary partial remainder, after the method of "Integer Divider Using Absolute
Value Computation of Redundant Binary Numbers". Two quotient bits are taken per
cycle, so the 14-bit quotient takes 7 cycles and the sign and zero test of the
remainder one more. A new packet is taken every 8 cycles.

A packet whose bundle has no active link when it reaches the divider is
discarded: its record is marked cut with no fragments and TX_DROP_NOLINK
counts it.

3.3 Link choice, trim and sequence
----------------------------------

tx_balancer cuts one packet at a time into fragments, taking one decision every
four cycles. Each link l has a backlog B[l], the bytes enqueued on it and not yet
read by tx_fragmenter. Each bundle has a backlog sum S[b] and its active-link
count A[b]. The bundle mean is ``M[b] = floor(S[b] * R(A[b]) / 2**16)``, where
R(n) is ``ceil(2**16 / n)``, a constant table, computed in two pipeline stages
that complete before the decision's third cycle.

A link is eligible for bundle b when it is enabled, mapped to b and its queue is
not full, and a header slot is free.

.. list-table:: Decision cycles
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - Keys of the eligible links, first three levels of the 64-way minimum
   * - 2
     - Last three levels, winner registered
   * - 3
     - Trim, fragment length, B and E bits, sequence number
   * - 4
     - Backlog and sum update, header write, descriptor enqueue

The key of link l is ``{B[l], (l - p[b] - 1) mod 64}``, where p[b] is the
bundle's previous winner (0 after reset). The link with the smallest key wins.
Equal backlogs therefore go to the next eligible link after the previous winner
in link order, which spreads light traffic over every link of the bundle.

With the packet's remaining bytes R and share F::

    trim   = 8 * floor(max(B[w] - M[b], 0) / 8)
    length = max(F - trim, 64)
    if R <= length: the fragment carries R bytes and is the packet's last (E)

The first fragment of a packet carries B. Every fragment but the last is a
multiple of 8 bytes, so every fragment starts on a word boundary of the payload.
The trim is non-zero only when the winner's backlog is above the bundle mean,
which happens when the less-backlogged links of the bundle are not eligible, or
when a link moved into the bundle still holds bytes that its former bundle
queued (B[l] counts them until they are read, S[b] does not; section 3.6).

Each bundle has a 24-bit sequence number, zero after a core reset and
incremented by one for every fragment of the bundle.

In cycle 4, B[w] and S[b] grow by the length. Drains from tx_fragmenter in the
same cycle are merged into the same update, so neither is lost. The update is
never pipelined, because two decisions would then see the same state.

If a bundle loses its last active link while a packet is being cut, the rest of
the packet is dropped: the record is marked cut and TX_DROP_NOLINK counts the
packet. The fragments already enqueued are still sent.

3.4 Header word and descriptor
------------------------------

Each fragment takes a header slot. The balancer allocates slots, and frees a
slot when tx_fragmenter reports its fragment done, after the fragment's last
word has been read (section 3.6). The header word is written into the slot's
word of the header area.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Sequence number
   * - 29:24
     - Zero
   * - 30
     - E
   * - 31
     - B
   * - 37:32
     - Packet record
   * - 41:38
     - Bundle
   * - 63:42
     - Zero

.. list-table:: Link-queue descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Header slot
   * - 18:8
     - First payload word (256 to 2,047)
   * - 28:19
     - Length in bytes (1 to 512)
   * - 31:29
     - Zero

A fragment's payload occupies ceil(length / 8) words from the first payload
word, wrapping from word 2,047 to word 256.

3.5 Link queues and scheduler
-----------------------------

Each link has a queue of 16 descriptors. Links 0 to 31 use link-queue macro 0
and links 32 to 63 macro 1, at address ``16 * (l mod 32) + index``. Head and tail
pointers are flops. Enqueues from the balancer are posted into a write queue of
four entries per macro, so the balancer never waits. A queue counts as full
from its sixteenth enqueue, posted or written, and a descriptor can be
dequeued only once it is written in the macro. On each macro a scheduler read
goes first, and a posted write takes every cycle with no read.

tx_scheduler serves the links by deficit round robin. Link l has quantum
``512 * 2**class[l]`` bytes (class 0 to 3) and a signed deficit. A link is
ready while its queue holds a descriptor written in the macro. The scheduler
keeps a current link, which is link 63 after a core reset, and takes one
decision for each descriptor by the first of these rules that applies:

1. If the current link is ready and its deficit is positive, it sends its next
   descriptor.
2. If another link is ready, the turn passes to the first ready link after the
   current one in the round l + 1, l + 2, ..., 63, 0, ..., l - 1. That link
   becomes current, its deficit grows by its quantum, and it sends. This rule
   sees the links as they were two cycles before the decision.
3. If the current link is the only one ready, its deficit grows by its quantum
   and it sends again.

Each descriptor sent takes its length from the deficit of its link. A link
that loses its turn while ready keeps its deficit for its next turn, and that
deficit is zero or an overdraw of at most 511 bytes. The deficit of a link that
is not ready returns to zero at once. A link that is not ready is skipped in
the same cycle, so the scheduler is work-conserving. The scheduler prefetches
the next descriptor while tx_fragmenter reads the current fragment, so two
fragments are in flight and the buffer reads go back to back. The decision for
a descriptor is taken as soon as tx_fragmenter has taken the one before it.

3.6 Fragmenter and buffer read
------------------------------

For each descriptor, tx_fragmenter reads the header word and then the payload
words, one read per cycle. It forms the line header from the header word and
writes the beats into the egress FIFO:

.. list-table:: First beat of a fragment on fr_tx_
   :header-rows: 1

   * - Byte
     - Value
   * - 0, 1
     - FF 03 (address and control)
   * - 2, 3
     - 00 3D (protocol)
   * - 4
     - B in bit 7, E in bit 6, zero below
   * - 5, 6, 7
     - Sequence number, most significant byte first

The payload beats follow with no shift. The last beat's keep covers the bytes
left. fr_tx_sof marks the header beat and fr_tx_eof the last beat, and every beat
carries the link in fr_tx_link (upper two bits zero).

The egress FIFO holds 32 beats of 80 bits (data, keep, sof, eof, link).
tx_fragmenter issues a read only while the FIFO's free entries, less the reads
already in flight, are above zero, so read data always finds room.

When the fragment's last word has been read, tx_fragmenter reports the fragment
done (link, bundle, bytes, slot, record). The balancer debits B[l] and S[b] of
that bundle (from the header word, not the link table, so a link moved to
another bundle is debited from the bundle that queued its bytes) and frees the
slot, and tx_ingress decrements the record's count.

The transmit buffer read takes four cycles from the request register in
tx_fragmenter to the data in its input register.

.. list-table:: Transmit buffer read
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Request register in tx_fragmenter (word address)
   * - 1
     - Bank decode and address at the macro pins, captured by the SRAM
   * - 2
     - A_DOUT captured in the wrapper's flops
   * - 3
     - Bank multiplexer output registered in tx_buffer
   * - 4
     - Data in the tx_fragmenter input register

Words are interleaved over the four banks by the two low bits of the word
address. A read always takes its bank at edge 1. Payload and header writes wait
in write queues of four entries each and take a bank in a cycle with no read of
it, header writes first. tx_buffer time-stamps each read request and, when
tx_fragmenter signals that the data has entered its input register, measures the
cycles between. The largest value since reset (or since the last clear) is held
in TX_READ_LATENCY.

3.7 Framer reset on transmit
----------------------------

The egress FIFO's core side is held in reset while rst_fr_n or rst_core_n is
asserted, and is closed while its framer side is in reset or has not yet been
seen to leave it. At a core reset the framer side is reset at the third clk_fr
edge after the pin falls, which can be a core cycle or more before the core
domain enters reset (section 6). While the core side is in reset or closed,
tx_fragmenter offers the FIFO no beat and abandons the one or two fragments that it
has not finished writing into the FIFO: it lets the reads already issued
return, discards their data, and reports each fragment done so that its
backlog, slot and record count are released. TX_DROP_RESET counts these
fragments. Fragments already whole in the FIFO, which can include the one
leaving on fr_tx_, are lost with it and stay counted in TX_FRAGMENTS only.
tx_fragmenter then takes no new descriptor until the FIFO is out of reset.
Descriptors remain queued and are sent after the reset, with their original
sequence numbers.

4. Receive path
===============

4.1 Fragment format and parser
------------------------------

A fragment arrives on fr_rx_ as beats from fr_rx_sof to fr_rx_eof. The first
beat is the 8-byte line header in the layout of section 3.6. The payload
follows, 1 to 2,047 bytes, with full beats except the last.

rx_parser checks the header, then writes the payload into chunks that it takes
from the pool as the beats arrive, because the header carries no length. The
window decision of section 4.2 is made at the fragment's last beat, when its
length is known. A fragment that is dropped returns its chunks to the pool. While
the parser waits for a free chunk in mid-fragment, the pool rule applies.

A fragment is dropped, with no other effect, when
bytes 0 to 3 are not FF 03 00 3D, when its payload is empty or longer than
2,047 bytes, or when a beat without sof arrives outside a fragment. RX_BAD_HEADER
counts each such fragment, and a run of beats without sof outside a fragment
once, up to its first beat with eof or the next beat with sof. A fragment on a
link that is not enabled is dropped and counted in RX_NO_LINK, or in
RX_BAD_HEADER alone if its format is bad as well.
Otherwise the link's bundle b is read from the link table and the
fragment goes to the window rules of section 4.2. RX_FRAGMENTS of b counts it.

4.2 Window rules
----------------

Sequence numbers are 24 bits, and a precedes b when ``(b - a) mod 2**24`` lies
in 1 to 2**23 - 1.

Each bundle has a state (unsynchronized, hunting or running), a head H, and 64
slots. A fragment of sequence s belongs in slot ``s mod 64`` and a slot holds at
most one fragment, with s in H to H + 63. Valid, B and E bits for every slot are
flops, and the slot record (first chunk, length) is in the reorder macros, at
address ``64 * (b mod 8) + slot`` of macro ``b / 8``. Each bundle counts the
chunks it holds, against its chunk limit CHUNK_LIMIT. Each link has its latest
sequence and a valid bit.

A chunk is 64 bytes, and a fragment of n bytes takes ceil(n / 64) chunks. The
pool has 256 chunks.

For a fragment on link l of bundle b, with sequence s:

1. The link's latest sequence becomes s, at the same edge at which the
   fragment's outcome is applied to the window. Its valid bit is set only if b
   is synchronized and the fragment is not late (rule 3), or if this fragment
   synchronizes b. A late fragment leaves the bit as it was. A late fragment therefore never makes its link look ahead.
2. Unsynchronized: with B, H becomes s, the state becomes running, and the
   fragment is stored whatever CHUNK_LIMIT (rule 4 does not apply). Without B,
   it is dropped (RX_DROP_ARRIVAL).
3. Hunting or running, with ``d = (s - H) mod 2**24``:

   - d at or above 2**23 (late): dropped (RX_DROP_ARRIVAL).
   - d below 64 and the slot valid (duplicate): dropped (RX_DROP_ARRIVAL).
   - d below 64 and the slot empty: stored, if the chunk rules allow.
   - d from 64 to 2**23 - 1 (beyond the window): the overflow rule.

4. Chunk rules: the chunks b holds plus the fragment's must not exceed
   CHUNK_LIMIT of b, or the overflow rule applies. The pool must have the
   fragment's chunks free, or the pool rule applies.
5. Overflow rule: if b's head packet is complete or being sent, the fragment
   waits. Otherwise b takes one loss step and the fragment is evaluated again.
6. Pool rule: if any bundle's head packet is complete or being sent, the
   fragment waits. Otherwise the bundle holding the most chunks (the lowest
   number among equals) takes one loss step and the fragment is evaluated again.

A waiting fragment stalls rx_parser. The receive FIFO then fills and
fr_rx_ready falls. rx_parser hands the resequencer one fragment at a time, at
most one every three core cycles, and each decision that is made again (below)
adds two cycles. Back-to-back fragments of 1 to 8 payload bytes (two beats, one
every 2.56 core cycles at the full framer rate) therefore push back as well, and
so does the discard that follows a bundle's first link (section 4.4).

A loss step on b discards the fragment in slot H, if there is one (its chunks
return to the pool and RX_DISCARD counts it), or else counts sequence H in
RX_LOST. H then moves on by one and the state becomes hunting. In the hunting
state, a fragment at H without B is discarded and H moves on, and a fragment at H
with B makes the state running. A hunting bundle discards at most one fragment
every five core cycles, because each discard waits for a new search of its
window, and discarded fragments of all bundles return their chunks at most one
every six core cycles.

The bundle minimum M is the serial minimum of the latest sequences of b's
enabled links. It is defined only when b is hunting or running, has at least one
enabled link, and every enabled link of b has its valid bit set, so a bundle
with no enabled link takes no loss step by this rule.
A link's valid bit is cleared whenever H passes
its latest sequence, so that a silent link's old value can never wrap round and
appear to lead. Let G be the first empty slot at or after H. While G precedes M, and b's head
packet is neither complete nor being sent, b takes loss steps: every link has passed G, so that fragment can no longer arrive, and
the head packet, which would need it, is lost with it. The test that G precedes
M is made link by link: G precedes M exactly when every enabled link's latest
sequence lies 1 to 2**23 - 1 ahead of G, so no 64-way minimum tree is needed.

The head packet is complete when the state is running, slot H holds a fragment
with B, and every slot from H to the first slot with E holds a fragment. A slot
counts only once every payload word of its fragment is written into the receive
buffer, and a hunting discard takes only such fragments.

rx_resequencer applies at most one change to a bundle's window in a cycle, by
fixed priority: the reassembler's head advance or discard first, then the
parser's decision, then a loss step from the minimum rule. The hunting change
comes last. Until it is made, rules 5 and 6 treat a bundle that is hunting with
a fragment at H as one whose head packet is complete, and the minimum rule
takes no step on it. A parser decision
whose window state changed in the cycle it was read is made again from the new
state, and a minimum loss step that loses its cycle is taken again as soon as G is
confirmed unchanged. The link-by-link test of the minimum rule serves one
bundle at a time, 16 links per cycle over a four-cycle turn, so a bundle is
tested every 64 core cycles, and a run of missing sequence numbers that only
the minimum rule can pass is stepped over at one per test. The steps that a
passing test allows are held for one bundle at a time. A bundle that cannot
step, because its head packet is complete or being sent, it is hunting with a
fragment at H, or it is unsynchronized, yields them to the next bundle whose
test passes, so a bundle that waits on tm_rx_ delays no other bundle's loss
steps.

A peer that gets more than 2**23 fragments ahead of H, after about 0.67 s of
total loss at full rate, makes every later fragment look late until the
sequence wraps. The design does not recover from this before the next link
change or core reset.

4.3 Release
-----------

rx_reassembler takes one complete head packet at a time for release, from the
bundles in a round. The next packet is taken from the first bundle after the
bundle of the last packet taken, in the order b + 1, b + 2, ..., 15, 0, ..., b,
that has a complete packet waiting. While a bundle's packet is still being
read, the bundle's next packet may be passed over even if it is complete. After
a core reset the round starts at bundle 0. Packets leave tm_rx_ in the order in
which they are taken. rx_reassembler goes on taking packets while tm_rx_tready
is low, until its queues are full, so it can take up to 23 packets ahead of
tm_rx_: 16 in the port register and the output queue, 4 in the queue of
fragment records, 2 waiting for their records and 1 being summed. The bound is
reached with packets of one fragment of up to 8 bytes. While the queues have
room, packets are taken as they complete, so the round robin orders only the
packets not yet taken. rx_reassembler adds up the fragments' lengths of each
packet first. If the total exceeds the bundle's MRRU, the packet is discarded
and RX_DROP_MRRU counts it. Otherwise the packet is sent on tm_rx_ with
tm_rx_tuser set to the bundle, its fragments' bytes concatenated with no gap by
the byte realigner, and RX_PACKETS counts it. Each chunk returns to the pool
once read. H moves past the packet's last fragment when that fragment has been
read.

A packet never starts on tm_rx_ before it is complete, so tm_rx_ never waits
inside a packet for a fragment. tm_rx_tvalid can fall inside a packet only while
the realigner catches up after fragments whose length is not a multiple of 8
bytes. With such fragments each one costs at most one extra buffer read, and a
packet of 64-byte fragments leaves without a gap. tm_rx_tready may fall at any
time.

4.4 Link changes and resets on receive
--------------------------------------

When a link is added to bundle b (enabled, or moved into b while enabled), its
valid bit is cleared. If b already has another enabled link, b keeps its window
and state, and the minimum rule waits until the new link has a valid latest
sequence, so fragments in transit on a slower link are not declared lost. If the
link is b's first, b becomes unsynchronized and every fragment that it still
holds is discarded (RX_DISCARD), after any packet of b being sent on tm_rx_ has
ended. The discard clears the 64 slots of b one at a time, in two core cycles
each, so it takes 128 core cycles (1 us), and longer when b holds many
fragments. Bundles whose first link is added are cleared one after another.
Their fragments wait meanwhile, and the receive FIFO fills behind them. During
a clear, decisions for other bundles are taken only in alternate cycles, at
most one fragment every four core cycles. Sixteen first links written back to
back can hold the receive path for 16 us or more. When a link leaves b
(disabled, or moved away), its valid bit is cleared
and b keeps its state.

A core reset makes every bundle unsynchronized, clears every valid bit and
returns every chunk to the pool.

4.5 Sizing the chunk limit
--------------------------

A packet of P bytes cut into k fragments takes at most ``ceil(P / 64) + k - 1``
chunks, and k is at most 64 because the window holds 64 fragments. Software
sets CHUNK_LIMIT of a bundle to at least ``ceil(MRRU / 64) + k - 1`` for the
largest fragment count that it must accept. For peers whose fragments, but the
last, carry at least 64 bytes, k is at most ``ceil(MRRU / 64)``, so
``2 * ceil(MRRU / 64) - 1`` is enough for one packet (47 for an MRRU of 1,500).
While the slowest link lags, the bundle also holds the fragments of the
packets that the faster links deliver meanwhile, and the limit must hold their
chunks too. For links that lag by up to j packets,
``(j + 1) * (ceil(MRRU / 64) + k - 1)`` is enough, which is
``(j + 1) * (2 * ceil(MRRU / 64) - 1)`` for the peers above (94 for an MRRU of
1,500 and j = 1). The reset value of 64 therefore covers one packet at the
reset MRRU of 1,500 for those peers, and a lag of one packet when k is at most
9 (fragments, but the last, of at least 167 bytes). A packet that needs more than
the limit is lost by the overflow rule. The sum of the limits may exceed 256,
because the pool rule keeps the pool from locking up.

5. Memories
===========

The withdrawn shape RM_IHPSG13_1P_1024x64_c2_bm_bist is not used. The flow's
setup removes it from a run-time copy of the kit's memory list, and the build
fails if the netlist or the GDS holds an instance of it.

.. list-table:: Memory instances
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_tx_buffer/u_bank0..3/u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Transmit buffer, word address bits 1:0 select the bank
   * - u_rx_buffer/u_bank0..3/u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Receive buffer, 256 chunks of 8 words, word address bits 1:0 select the bank
   * - u_tx_link_queues/u_ram0..1/u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Link queues, links 0 to 31 and 32 to 63
   * - u_rx_resequencer/u_ram0..1/u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Slot records, bundles 0 to 7 and 8 to 15

At the slow corner A_CLK to A_DOUT is 6.48 to 6.52 ns of the 7.81 ns period,
so A_DOUT goes straight to a flop beside the pin.

6. Clocks, resets and modes
===========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Domain
   * - clk_core
     - 128 MHz
     - Chip clock generator, southwest corner
     - Datapath, memories, registers
   * - clk_axil
     - 64 MHz
     - Core clock divided by two in the chip clock generator, rising edges aligned
     - ctrl_axil
   * - clk_fr
     - 100 MHz
     - Framer, asynchronous
     - tx_egress, rx_ingress, FIFO sides
   * - clk_scan
     - 25 MHz
     - Tester, on all three clock pins in shift mode
     - Every flop

clk_axil and clk_core are timed as synchronous clocks, and ctrl_axil reaches
ctrl_regs over timed paths with a four-phase request and acknowledge. clk_fr
crosses only through the two asynchronous FIFOs and two-flop synchronizers.

Each of rst_core_n, rst_axil_n and rst_fr_n is synchronized into every domain
whose flops it clears, for assertion as well as release, by ``reset_sync``. Every
flop of a domain is therefore cleared at one clock edge, which static timing
checks, and a reset never clears a flop while the logic that samples it is
running in another domain. The words of the two FIFOs have no reset for this
reason, because the other side can pop them for two or three of its edges after
the writing side is reset. The reset of the AXI4-Lite and framer domains takes
effect three cycles of their clock after the pin falls; the core domain enters
reset as the next paragraph states. Every domain leaves reset three cycles of
its clock after the pin rises. The third stage of the core reset synchronizer is a set of copies, one beside each
unit, that all change at the same edge, so that the recovery and removal paths
to the unit's flops stay short.

The core domain enters reset only once its ports have closed, so that no port
takes a transfer at or after that edge. tm_tx_tready falls at the second core
edge after the pin falls, the AXI4-Lite ready signals at the next clk_axil edge,
and fr_rx_ready at the second clk_fr edge. The copies of the core reset fall at
the first core edge that finds both of the last two closed, the framer side
through a two-flop synchronizer. The core domain therefore enters reset four to
eight core cycles after the pin falls (at most 61.3 ns). It leaves reset three
cycles after the pin rises, as the other domains do.

The clock of a domain must run while its reset is asserted, and clk_axil and
clk_fr must also run while rst_core_n is low. Each reset pin must stay low for
at least four cycles of the slowest clock that it reaches (62.5 ns for
rst_core_n and rst_axil_n, 40 ns for rst_fr_n). A shorter pulse can be seen by
one side of a FIFO and missed by the other.

The resets act as follows.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - Clears every core register, the link table, the counters and both
       buffers' state. Both FIFOs are reset on both sides, the framer sides at
       the third clk_fr edge, which can come before the core domain's entry.
       tm_tx_tready,
       fr_rx_ready and the AXI4-Lite ready signals fall before the core domain
       enters reset and stay low until it is out of reset. tx_egress still passes the one or two beats
       that it holds, so the framer can see a fragment end without fr_tx_eof,
       and must drop a fragment whose fr_tx_eof does not come before the next
       fr_tx_sof.
       AXI4-Stream has no start marker, so a core reset ends a packet on tm_rx_
       without tm_rx_tlast, and tx_ingress takes the rest of a tm_tx_ packet as a
       new packet. The traffic manager must therefore be reset with rst_core_n,
       or abandon the packet in progress on both tm_ ports at a core reset and
       start tm_tx_ again at a packet boundary.
   * - rst_axil_n
     - Clears ctrl_axil. A request in progress is abandoned before the core
       domain acts on it, or completes whole. No register is written in part.
   * - rst_fr_n
     - Clears tx_egress and rx_ingress and resets both FIFOs on both sides. The
       fragments that tx_fragmenter has not finished writing into the egress FIFO
       are dropped and counted in TX_DROP_RESET, and those already whole in it
       are lost (section 3.7). Fragments in
       the receive FIFO are lost, and the resequencer treats them as lost
       fragments. fr_tx_valid and fr_rx_ready are low until both sides of each
       FIFO are out of reset.

There are two modes. In ``func`` the clocks run as above. In ``shift`` the
tester drives the 25 MHz scan clock on clk_core, clk_axil and clk_fr, scan_en
and scan_mode are high, scan_mode bypasses the reset synchronizers and scan_en
opens every clock gate. Each scan chain stays within one clock domain.

6.1 Clock gating
----------------

Register banks that hold their value in most cycles are clocked through the
kit's latch-based scan clock gate (sg13g2_slgcp_1). The kit has no flop with
an enable, so an ungated bank that holds is a flop fed back through a
multiplexer and clocked every cycle. The gated banks are listed below, with
the load condition that is the enable of each gate.

.. list-table:: Gated register banks
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Flops
     - Enable
   * - async_fifo (transmit and receive)
     - Each FIFO entry
     - 32 each, on the write clock
     - 2,560 and 2,624
     - Push into that entry
   * - rx_buffer
     - Each chunk link
     - 256
     - 2,048
     - Append to that chunk
   * - rx_resequencer
     - Valid, B and E maps of each reorder window
     - 16
     - 3,072
     - Fragment stored or lost, slot cleared or window advanced on that bundle
   * - rx_resequencer
     - Head, start, pending and last slot of each window
     - 16
     - 688
     - Decision, step, take, advance or search result on that bundle
   * - tx_ingress
     - Each packet record
     - 64
     - 2,432
     - Record written, cut, or its fragment count changed
   * - rx_reassembler
     - Each output queue entry
     - 16
     - 1,296
     - Push into that entry
   * - ctrl_regs
     - Each counter's low and high part, the two global counters
     - 354
     - 5,696
     - Count step (low part) or carry served (high part)
   * - ctrl_regs
     - Configuration registers
     - 1
     - 648
     - Register write
   * - rx_resequencer
     - Latest sequence of each link
     - 24
     - 576
     - Fragment ready on that link

Every gate added in release 1.2 clocks at least 8 flops. The counters' low
parts keep their release 1.1 gates of 5 or 6 flops each (176 gates), because
each low part is a counter of its own that steps on its own events.

Every gate's enable is true in every cycle in which the bank loads, and also
while the bank's reset is asserted, so that a simulation that starts in reset
clears the bank at a clock edge. The next-state logic of each register is
kept behind its gate, so a gate that opens more often changes nothing. No
enable is registered ahead of the load. The balancer's select loop and the
resequencer's minimum rule, whose enables come late in the cycle, and the
read data flops of the SRAM wrappers, whose clock lead over the macro is set
by the layout, stay on the free-running clock.

The test enable of every gate is scan_en. In shift mode the gates are open,
and in capture (scan_en low) each gate follows its functional enable, so the
scan test observes the enable logic. scan_mode has no effect on the gates.

7. Floorplan and power
======================

The outline is a rectangle of 1.5 to 1, long east-west. Its size is derived
from the netlist so that the placed standard cells and the macros fill 62% of
the core:

.. code-block:: text

   core area   = (standard cells with scan flops x 1.10 + macros) / 0.62
   core width  = sqrt(1.5 x core area),  core height = core width / 1.5

The standard cell area counts every cell of the synthesized netlist, each flop
at the area of the scan flop that replaces it after the floorplan. Tap, fill
and antenna cells are not counted. The factor 1.10 allows for the buffers,
clock tree and hold repair added after synthesis. The macros take 1,519,699
um2 (eight 512x64 at 150,103 um2 and four 512x32 at 79,720 um2). The width is
rounded to the 0.48 um site and the height to the 3.78 um row, and a margin of
10.08 um east and west and 11.34 um north and south surrounds the core.

The outline is frozen with the RTL. The table gives its derivation from the
netlist of the RTL freeze.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan flops
     - 3,005,383 um2
   * - Macros
     - 1,519,699 um2
   * - Core area, (3,005,383 x 1.10 + 1,519,699) / 0.62
     - 7,783,259 um2
   * - Core, rounded to sites and rows
     - 3416.64 x 2279.34 um (7,787,684 um2), 1.499 to 1
   * - Utilization by this definition
     - 62.0% (58.1% without the factor 1.10)
   * - Die
     - 3436.80 x 2302.02 um (7,911,582 um2)

The floorplan check holds the core to these figures, and each layout run's
record gives the utilization that placement reached.

The twelve macros are turned (R90) so that their pin edge faces east. They
stand in five columns in the eastern part of the core, each column 191.34 um
wide, with a pin channel of 80 um east of each column. The transmit macros fill
the south row and the receive macros the north row, with a channel of 150 um
between the rows, and a strip of 300 um is left between the fifth column and
the east edge for the framer-side logic.

.. list-table:: Macro columns, west to east
   :header-rows: 1

   * - Column
     - South row
     - North row
   * - 1 to 4
     - Transmit buffer banks 0 to 3
     - Receive buffer banks 0 to 3
   * - 5
     - Link-queue macros 0 and 1, stacked
     - Reorder macros 0 and 1, stacked

Pins are placed by edge as the interface description lists them, on Metal2 to
Metal5. The grid has Metal1 rails, Metal5 straps running east-west and
TopMetal1 straps running north-south, which are also the block's supply pins.
Because a turned macro's Metal4 supply stripes run east-west, parallel to
Metal5, TopMetal1 straps are placed over every macro column with via stacks
down to Metal4 over the VDD!, VDDARRAY! and VSS! stripes, at least two of each
net on each macro. The static drop is held to 3% of the supply on each rail at
the slow corner.

The drop is judged with the chip's grid in front of the block's pins. Over the
block the chip's grid is modelled as east-west TopMetal2 straps of VDD and VSS,
each joined by a TopVia2 array to every TopMetal1 strap of the same net that it
crosses, and the block is fed at these crossings alone. The model is on the
sparse side of a chip grid for this kit, with about a third as many straps as
the reference flow's grid for the kit (2.2 um at 75.6 um), so a denser chip
grid can only lower the figure. One 10 um strap could carry the whole block's
144 mA per rail (155 mW at 1.08 V) within the kit's TopMetal2 limit of
16 mA/um, and over a 2.2 um TopMetal1 strap the kit's TopVia2 array rule leaves
room for one column of five cuts (0.44 ohm). The two nets take 10% of
TopMetal2 over the block. The feed points are taken from the TopMetal1 straps
of each layout, so their count follows the die. The model and the drop it gave
are listed below.

.. list-table:: Chip grid in the static drop check
   :header-rows: 1

   * - Item
     - Value
   * - Strap layer
     - TopMetal2, east-west
   * - Width
     - 10 um
   * - Pitch
     - 200 um for each net, VDD and VSS straps 100 um apart
   * - Offset
     - First VDD strap 100 um and first VSS strap 200 um above the die's south edge
   * - Nets
     - VDD, VSS
   * - Feed points
     - 550 on each net, 11 TopMetal2 straps across 50 TopMetal1 straps
   * - Drop at the slow corner
     - VDD 1.86 mV (0.17%), VSS 2.10 mV (0.19%) at 155 mW, run 05

The core clock enters at the southwest corner. A buffered trunk on Metal4 and
Metal5 with a double-width rule carries it to a root near the centroid of its
sinks, and the tree is built from there with bounded skew: insertion delay at
most 3.0 ns and skew at most 0.6 ns at the slow corner. Each SRAM clock pin is
taken off the tree and joined to an early branch, so that A_CLK leads its own
A_DOUT flops by 0.2 to 0.4 ns. The A_DOUT budget needs that lead: the period of
7.8125 ns, less 0.234 ns of uncertainty, 6.81 to 6.84 ns of access with 5%
derate and 0.30 ns of flop setup, leaves 0.44 ns for wire and skew. clk_axil
follows the same route and is balanced to clk_core at the registers where they
exchange data. clk_fr has a small tree in the eastern strip, delayed at its
root to 0.12 ns past the core registers across the FIFOs, because in shift
mode the scan clock drives all three pins and these paths then have hold
checks, and so that its port registers keep the arrival of release 1.1.

The block must draw at most 115 mW at the slow corner (slow_1p08V_125C) in
functional mode, over the whole workload run of the testbench, with the
extracted parasitics of the layout. This is the power target of release 1.2,
which reaches it by the clock gating of section 6.1. Release 1.1 drew
153.8 mW on the same run.

8. Verification
===============

A transaction-level reference model in SystemVerilog, written from this
specification, predicts what leaves tm_rx_ and fr_tx_ and the counters. The
self-checking top-level testbench is written from this specification and the
interface description by an author other than the RTL's. It prints
``FIGURE tx_mbps``, ``FIGURE rx_mbps`` and ``FIGURE tx_buffer_read_cycles`` in its
sustained workload.

Throughput is counted in member-link bytes from the keep signals, over a window
of at least 100,000 core cycles in steady state, with 64-byte shares. The
transmit figure is the bytes accepted on fr_tx_. The receive figure is the bytes
accepted on fr_rx_, and it counts only if every fragment of the window leaves on
tm_rx_, the drop counters stay at zero, and the receive pool holds no fewer free
chunks at the window's end than at its start.

The receive rules of section 4.2 are model-checked, as "Receive model"
describes.
