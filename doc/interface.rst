=====================================================
MLPPP bundle engine: interface
=====================================================

1. Ports
========

Every port is registered at the block edge. The port prefixes fix the edge and
the clock of each interface.

.. list-table:: Interfaces
   :header-rows: 1

   * - Prefix
     - Edge
     - Clock
     - Interface
   * - tm_tx_
     - West, south half
     - clk_core
     - AXI4-Stream slave, packets to transmit
   * - tm_rx_
     - West, north half
     - clk_core
     - AXI4-Stream master, received packets
   * - fr_tx_
     - East, south half
     - clk_fr
     - Fragments to the framer, valid/ready
   * - fr_rx_
     - East, north half
     - clk_fr
     - Fragments from the framer, valid/ready
   * - axil_
     - North, centre
     - clk_axil
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - scan_
     - South, centre
     - clk_scan
     - Scan enable, mode, 16 chains

.. list-table:: Port list
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_core, clk_axil, clk_fr
     - in
     - 1
     - Clocks (section 6 of the specification)
   * - rst_core_n, rst_axil_n, rst_fr_n
     - in
     - 1
     - Domain resets, active low, asynchronous at the pin
   * - tm_tx_tdata, tm_tx_tkeep
     - in
     - 64, 8
     - Packet bytes, byte 0 in bits 7:0; keep ``2**n - 1`` on the last beat, all ones before
   * - tm_tx_tlast, tm_tx_tuser
     - in
     - 1, 4
     - Last beat; bundle, read on the first beat
   * - tm_tx_tvalid, tm_tx_tready
     - in, out
     - 1, 1
     - Handshake
   * - tm_rx_tdata, tm_rx_tkeep, tm_rx_tlast, tm_rx_tuser
     - out
     - 64, 8, 1, 4
     - Received packet, same layout, bundle on every beat
   * - tm_rx_tvalid, tm_rx_tready
     - out, in
     - 1, 1
     - Handshake; a packet starts only when it is complete (specification, section 4.3)
   * - fr_tx_data, fr_tx_keep
     - out
     - 64, 8
     - Fragment beat
   * - fr_tx_sof, fr_tx_eof, fr_tx_link
     - out
     - 1, 1, 8
     - Header beat, last beat, member link (bits 7:6 zero)
   * - fr_tx_valid, fr_tx_ready
     - out, in
     - 1, 1
     - Handshake
   * - fr_rx_data, fr_rx_keep, fr_rx_sof, fr_rx_eof, fr_rx_link
     - in
     - 64, 8, 1, 1, 8
     - Fragment beat, same layout; link held for the whole fragment
   * - fr_rx_valid, fr_rx_ready
     - in, out
     - 1, 1
     - Handshake
   * - axil_awaddr, axil_awvalid, axil_awready
     - in, in, out
     - 12, 1, 1
     - Write address
   * - axil_wdata, axil_wstrb, axil_wvalid, axil_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - Write data
   * - axil_bresp, axil_bvalid, axil_bready
     - out, out, in
     - 2, 1, 1
     - Write response, always OKAY
   * - axil_araddr, axil_arvalid, axil_arready
     - in, in, out
     - 12, 1, 1
     - Read address
   * - axil_rdata, axil_rresp, axil_rvalid, axil_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data, always OKAY
   * - scan_en, scan_mode
     - in
     - 1, 1
     - Shift enable, test mode; both low in functional use
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - Scan chains

The framer interfaces are not AXI4-Stream, but a beat passes in the same way,
on a rising clk_fr edge with valid and ready both high. Valid, once raised, is
held with its data until the beat passes.

2. Registers
============

Registers are 32 bits wide at word addresses. Unmapped addresses read as zero
and ignore writes. Write strobes select the bytes written. Reserved bits read as
zero.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4C5050
   * - 0x004
     - CONFIG
     - RO
     - 6:0 LINKS, 12:8 bundles (16)
   * - 0x008
     - TX_READ_LATENCY
     - RO, a write with wstrb[0] set clears
     - 7:0 largest transmit buffer read latency in core cycles since reset or the last clearing write
   * - 0x00C
     - TX_PAYLOAD_FREE
     - RO
     - 10:0 free words of the transmit payload ring
   * - 0x010
     - RX_POOL_FREE
     - RO
     - 8:0 free chunks of the receive pool
   * - 0x014
     - RX_BAD_HEADER
     - RO
     - Count of fragments dropped for their format
   * - 0x018
     - RX_NO_LINK
     - RO
     - Count of fragments dropped on a link not enabled
   * - 0x100 + 4 l
     - LINK_CFG[l], l = 0 to 63
     - RW
     - 0 ENABLE, 7:4 BUNDLE, 9:8 CLASS (rate class 0 to 3)
   * - 0x200 + 4 b
     - BUNDLE_CFG[b], b = 0 to 15
     - RW
     - 13:0 MRRU (reset 1500), 24:16 CHUNK_LIMIT (reset 64, at most 256)
   * - 0x240 + 4 b
     - BUNDLE_STATUS[b]
     - RO
     - 6:0 active links, 9:8 receive state (0 unsynchronized, 1 hunting, 2 running)
   * - 0x400 + 0x40 b + 4 k
     - Counters of bundle b
     - RO
     - Counter k of the table below

The per-bundle counters are 32 bits, wrap at the top, and are cleared only by
a core reset.

.. list-table:: Per-bundle counters
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - TX_PACKETS
     - Packets accepted whole on tm_tx_ and given a record (those of TX_DROP_NOLINK included, those of TX_DROP_SIZE not)
   * - 1
     - TX_FRAGMENTS
     - Fragments written whole into the egress FIFO
   * - 2
     - TX_DROP_SIZE
     - Packets over the MRRU or the payload area
   * - 3
     - TX_DROP_NOLINK
     - Packets dropped for want of an active link
   * - 4
     - TX_DROP_RESET
     - Fragments that a framer reset cuts short before they are whole in the egress FIFO
   * - 5
     - RX_FRAGMENTS
     - Fragments with a good header on an enabled link
   * - 6
     - RX_PACKETS
     - Packets sent on tm_rx_
   * - 7
     - RX_LOST
     - Sequence numbers declared lost
   * - 8
     - RX_DROP_ARRIVAL
     - Fragments dropped on arrival (unsynchronized without B, late, duplicate)
   * - 9
     - RX_DISCARD
     - Stored fragments discarded (loss step, hunting, link added)
   * - 10
     - RX_DROP_MRRU
     - Packets over the MRRU on receive

CHUNK_LIMIT values above 256 are written as 256. MRRU values below 64 are
written as 64. The clamps apply to each field after the strobed bytes are
merged with the register's value.

3. Order where requests meet
============================

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write and read pending together
     - The write is performed first, so a read of the same address returns the new value
   * - AW before W, or W before AW
     - Either order. The write is pending once both have arrived, so a read that arrives between them is served first and returns the old value
   * - Counter event and counter read in the same cycle
     - The read returns the value before the event, and every read taken in a later cycle includes it
   * - Two events on one counter in one cycle
     - Both are counted
   * - LINK_CFG write while the link carries traffic
     - Takes effect for the next balancer decision and the next received fragment; fragments already queued are sent on that link
   * - Drain and enqueue on one link in one cycle
     - Both change the backlog in the same update
   * - Balancer header write and payload write on one bank
     - The header write goes first
   * - Read and write on one transmit buffer bank
     - The read goes first, so reads are never delayed
   * - Scheduler read and posted write on one link-queue macro
     - The read goes first
   * - Parser write and reassembler read on one receive buffer bank
     - The read goes first; the write waits in the parser's queue
   * - Reassembler head advance and parser decision on one bundle
     - The advance goes first; the parser's decision is evaluated again in the next cycle
   * - Parser decision and minimum loss step on one bundle
     - The parser goes first; the loss step is checked again on the bundle's next turn
   * - TX_READ_LATENCY write and a read completing in the same cycle
     - The completing read's latency is kept

4. Resets
=========

A reset of one domain alone acts as section 6 of the specification states. No
port accepts a transfer while the logic behind it is in reset. An AXI4-Lite
access in the first cycle after a reset ends is served normally once the ready
signals rise.
