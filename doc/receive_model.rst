=====================================================
MLPPP bundle engine: receive models
=====================================================

1. Design
=========

Two Murphi models check the receive window rules of the specification, section
4.2 to 4.4, at the smallest size at which requests collide. ``rx_rules.m``
works at the level of messages, and every arrival, loss step and release is one
atomic step. ``rx_pipeline.m`` works cycle by cycle, with the parser stages P1 to
P3, the resequencer's change priority, the four-stage minimum pipeline and the
reassembler reading one chunk per cycle. ``make model`` runs both through
``model/run.sh``, which generates each verifier with rumur, compiles it with
``-O2 -mcx16``, runs it on 4 threads with a limit of 300 s, and fails on any
error, time-out, uncovered cover property or missing tool.

Each model keeps every sequence number relative to the peer's next sequence, so
a send moves the whole state down by one. Serial comparisons and the slot
mapping see only differences, so the absolute sequence drops out of the state
space. Idle fields (empty slots, free chunks, clear latest values, an empty
parser) are undefined.

2. Sizes
========

The sizes below are scaled down from the design. The window is the largest
that fits a 3-bit space with a beyond-window region, and a pool of three chunks
is the smallest in which a two-chunk fragment can find the pool short while
another bundle holds chunks.

.. table:: Model sizes against the design

   ==========================  ==============  ===============  ===============
   Item                        Design          ``rx_rules``     ``rx_pipeline``
   ==========================  ==============  ===============  ===============
   Sequence number             24 bits         3 bits           3 bits
   Window slots                64              2                2
   Links                       up to 64        2                2
   Bundles                     16              2                1
   Pool                        256 chunks      3 chunks         3 chunks
   Chunk limit                 register        3                3
   MRRU                        register        128 bytes        128 bytes
   Fragment payload            1 to 2,047 B    32 or 65 B       32 or 65 B
   Fragments per packet        up to 64        1 or 2           1 or 2
   Fragments on each link      FIFO and line   1                1
   Core resets                 any             1                none
   ==========================  ==============  ===============  ===============

3. What each model covers
=========================

3.1 Message level
-----------------

The peer cuts packets into one or two fragments and sends each on either link
of the bundle. Each link delivers in order, may lose a fragment, and may stay
silent for any time. Link 1 can be removed from a bundle and added to either
bundle. One core reset can occur at any point, with fragments still on the
links. ``tm_rx_`` takes a chunk whenever the model chooses, so it may hold off for
any time. Bundle 1 carries single-fragment packets of 65 bytes only, which is
enough to starve the pool while bundle 0 holds chunks.

3.2 Cycle level
---------------

One bundle with two links. A header reaches P1 from either link when the
parser is idle. P2 reads the window (state, H, slot valid, chunks held, free
chunks), and P3 applies the decision through the resequencer, or waits and goes
back to P2. The payload is written one chunk per cycle when the receive FIFO
has a beat. Each cycle the resequencer applies at most one change, in the order
reassembler, parser, minimum pipeline. The minimum pipeline captures the
minimum in C1 and takes its loss step in C4 only if slot H, read again, is
still empty. ``tm_rx_`` ready is a free input every cycle.

3.3 Left out
------------

The models leave out the following, each for the reason given:

- More than one fragment in flight per link. One is enough for a slow link to
  hold a fragment while the other link delivers past it, and two took the
  message model past 300 s.
- Link changes and core reset in the cycle model. Both are atomic events at the
  message level, and the cycle model then has no unsynchronized bundle beyond
  start-up.
- The pool rule across bundles in the cycle model, which has one bundle.
- The byte realigner, the reorder macro latency and the slot record read,
  which change timing but not which chunk is read.
- A fragment larger than the chunk limit (section 6).
- The check on the header bytes, and disabled links other than by removal.
- A peer that runs half the sequence space past the head (finding O1).

4. Properties
=============

Both models check the properties below. A counterexample to any of them, a
read of an undefined field, or an out-of-range value stops the run.

.. table:: Checked properties

   ==============================  ==================================================
   Property                        Check
   ==============================  ==================================================
   Order                           A released packet starts with B at H and ends at
                                   the first E, and the head never moves back over a
                                   sequence that it has passed
   Data                            Every chunk read on ``tm_rx_`` holds the sequence and
                                   part written into it, and has been written
   Chunk ownership                 Each chunk is free or listed by exactly one valid
                                   slot, and each bundle's count equals its slots'
                                   chunks
   Window                          A valid slot holds a sequence from H to H + W - 1
                                   in its own slot
   Early loss                      The minimum rule never declares a sequence lost
                                   while it is on a link or in the parser
   Fresh decision                  P3 applies only the decision that the window at
                                   that edge gives (cycle model)
   Chunk limit                     The limit never discards a packet within the MRRU
                                   that the bundle holds alone (message model)
   Progress                        From every state after the reset, the links, the
                                   parser and ``tm_rx_`` can empty and every chunk can
                                   return to the pool without a further reset
   ==============================  ==================================================

Cover properties in the message model show that each case of the design review
is reached: the pool rule taking a loss step on another bundle, a packet leaving
while an arrival waits, the chunk limit forcing a loss step, and a link added
while fragments are on the other link.

5. Results
==========

Both models pass with the rules of section 7 in place. Figures were taken with
``model/run.sh`` on 4 threads.

.. table:: Run figures

   ===============  ==========  ===========  ========
   Model            States      Rules fired  Run time
   ===============  ==========  ===========  ========
   ``rx_rules``     3,427,220   16,317,768   84 s
   ``rx_pipeline``  747,257     4,901,696    13 s
   ===============  ==========  ===========  ========

The runner was also shown to fail on a model copy with a chunk limit of 2,
which stops on the chunk limit property (finding F4), and on a missing model
file.

6. Findings
===========

Each finding below was a counterexample to the rules before the change of
section 7. Traces are given in design terms and the matching directed tests are
listed in ``tests/cases/model_counterexamples.txt``.

.. table:: Findings

   ====  ==========================================  ==========================================
   ID    Counterexample                              Rule change
   ====  ==========================================  ==========================================
   F1    After start-up both links carry fragments   The minimum rule applies only to a
         without B. Their latest values become       hunting or running bundle, and a link's
         valid, M is defined, and the minimum rule   valid bit is set only by a fragment of a
         compares it with the head of an             synchronized bundle (or the fragment that
         unsynchronized bundle, whose value is       synchronizes it).
         meaningless. Loss steps then start from
         the reset head, which is the start-up
         fault of the design review again.
   F2    Link 1 delivers s and falls silent. Link    A link's valid bit is set only when its
         0 carries on until H is half the space      fragment does not precede H, and is
         past s. latest[1] then appears to follow    cleared whenever H passes its latest
         latest[0], M becomes latest[0], and the     value. The minimum sweep does this, since
         sequence just below it is declared lost     it reads every link of the bundle once
         while it is still on link 1. A late         per 64 cycles.
         fragment sets latest behind H in the same
         way.
   F3    Link 1 is added to a running bundle while   A link added to a bundle that has an
         s is on link 0 and s + 1 to s + 3 have      enabled link clears only its own valid
         been released past it. The bundle           bit, and the bundle keeps its window.
         resynchronizes, s arrives with B, H moves   Only a bundle with no enabled link
         back to s, and the packet at s leaves       resynchronizes, and its discard waits for
         after later packets. A second trace adds    the end of the packet on ``tm_rx_``.
         the link while the head packet is on
         ``tm_rx_``, and the discard frees its
         chunks mid-packet.
   F4    MRRU 128 bytes and a limit of 2 chunks.     The chunk limit must be at least
         A packet of 65 and 32 bytes is within the   ``ceil(MRRU / 64) + F - 1``, where F is
         MRRU but needs 3 chunks, so the limit       the largest number of fragments in a
         rule discards its B fragment every time.    packet. F is at most 64 in the design,
                                                     because a packet must fit in the window.
   P1    P2 reads a hunting bundle whose head        P3 goes back to P2 when any change was
         fragment has B, and decides a loss step     applied to the bundle's window in the
         (head packet not complete). In the same     cycle of its P2 read, and not only when
         cycle the resequencer sets the state        the reassembler wins in the P3 cycle.
         running, which completes the head packet.
         P3 applies the loss step and discards a
         complete packet that should have made the
         fragment wait.
   P2    A single-fragment packet is stored at P3    A slot counts as present for the head
         and the reassembler starts on it before     packet only once its last payload beat is
         its payload beats are written, so           written.
         ``tm_rx_`` reads a chunk that holds
         nothing yet.
   P3    In the hunting state a fragment without B   The hunting rule discards a fragment
         is discarded at the head while its          only once its payload is written.
         payload is still being written, and the
         writer then fills a chunk that is back in
         the pool.
   ====  ==========================================  ==========================================

The second review's cases come out as follows:

.. table:: Review cases

   ====  ================================================  ============================
   Case  Model form                                        Outcome
   ====  ================================================  ============================
   (a)   Bundle 0 holds chunks behind a silent link, the   Handled. The pool rule takes
         pool is short, and a fragment for bundle 1        loss steps on bundle 0 and
         arrives                                           the fragment is stored.
   (b)   ``tm_rx_`` held off with complete packets while   Handled. The fragment waits,
         a fragment beyond the window arrives              nothing is lost, and the
                                                           bundle drains once
                                                           ``tm_rx_`` takes data.
   (c)   Link added to a running bundle with fragments     Fails as drafted (F3).
         in flight on the other link                       Handled by the F3 change.
   (d)   Packet within the MRRU whose fragments of 65      Fails as drafted (F4).
         bytes need more chunks than the limit             Handled by the F4 sizing.
   ====  ================================================  ============================

One case is left open. The rules cannot recover a bundle whose peer has sent
half the sequence space (2^23 fragments, about 0.67 s at the full rate) while
none reached the head, for example while both links were down at the far end.
Every later fragment then looks late and is dropped for a further 2^23
fragments. The models exclude it by keeping the peer less than half the space
ahead of the head, and the progress check counts such a state as drained (O1).
A fragment that lands more than 2^22 behind the head could resynchronize the
bundle, but that change is not checked, because a 3-bit space has no room to
tell it from an ordinary late fragment.

7. Decisions
============

The models had to settle the points below, which the rules left open:

- An unsynchronized bundle stores its first B fragment through the chunk rules.
  Its own count is zero, so only the pool rule can apply.
- The hunting discard is a change of the reassembler, at its priority.
- A C4 loss step that loses arbitration is dropped, and the next pass over the
  bundle takes it again.
- A link moves to another bundle only through removal. Its fragments still on
  the line or in the FIFO are dropped as arrivals on a disabled link, so none
  is judged against the new bundle's window.
- A fragment longer than the MRRU is dropped on arrival and sets its link's
  latest sequence. Otherwise, with the limit below ceil(n / 64), the overflow
  rule takes loss steps until the fragment turns late, and empties the window
  for nothing.
- The specification, section 4.1, makes the window decision at a fragment's
  last beat, with the chunks already written. That ordering removes P2 and P3
  as they stand. The cycle model checks the order given in section 3.2 above.
