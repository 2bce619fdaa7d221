=====================================================
MLPPP bundle engine: receive models
=====================================================

1. Design
=========

Two Murphi models check the receive window rules of the specification, sections
4.1 to 4.4, at the smallest size at which requests collide. ``rx_rules.m``
works at the level of messages, and every payload chunk, arrival decision, loss
step and release is one atomic step. ``rx_pipeline.m`` works cycle by cycle,
with the parser writing the payload before its decision (P2 and P3), the
resequencer's change priority, the four-stage minimum pipeline and the
reassembler reading one chunk per cycle. ``make model`` runs both through ``model/run.sh``, which generates each
verifier with rumur, compiles it with ``-O2 -mcx16``, runs it on 4 threads
with a limit of 300 s, and fails on any error, time-out, uncovered cover
property or missing tool. ``MODEL_BUILD`` sets its build folder (``build/model``
by default), and ``MODEL_CPUS`` pins the verifier to a list of cores.

Each model keeps every sequence number relative to the peer's next sequence, so
a send moves the whole state down by one. Serial comparisons and the slot
mapping see only differences, so the absolute sequence drops out of the state
space. Idle fields (empty slots, free chunks, clear latest values, an empty
parser) are undefined.

2. Sizes
========

The sizes below are scaled down from the design. A window of three slots is
the largest that leaves a beyond-window region in a 3-bit space (d = 3, with 4
to 7 late). The chunk limit of 3 is the sizing of section 4.5 for an MRRU of
128 bytes and two fragments per packet. Because a fragment already holds its
chunks when the decision is made, a pool no larger than the limit can never let
the limit bind, so the message model has one chunk more than the limit. The
cycle model has one bundle, in which the limit cannot bind before the pool is
empty, and leaves the limit to the message model.

.. table:: Model sizes against the design

   ==========================  ==============  ===============  ===============
   Item                        Design          ``rx_rules``     ``rx_pipeline``
   ==========================  ==============  ===============  ===============
   Sequence number             24 bits         3 bits           3 bits
   Window slots                64              3                3
   Links                       up to 64        2                1 or 2
   Bundles                     16              2                1
   Pool                        256 chunks      4 chunks         3 chunks
   Chunk limit                 register        3                3
   MRRU                        register        128 bytes        128 bytes
   Fragment payload            1 to 2,047 B    32 or 65 B       32 or 65 B
   Fragments per packet        up to 64        1 or 2           1 or 2
   Fragments on each link      FIFO and line   1                1
   Core resets                 any             none             none
   ==========================  ==============  ===============  ===============

A core reset is not modelled as an event. It leaves an idle receiver with
fragments still on the links, which start-up reaches as well once the peer has
sent and the links have lost fragments.

3. What each model covers
=========================

3.1 Message level
-----------------

The peer cuts packets into one or two fragments and sends each on either link
of the bundle. Each link delivers in order, may lose a fragment, and may stay
silent for any time. Link 1 can be removed from a bundle and added to either
bundle, so each bundle can also run on a single link. The parser takes one chunk
per step as the payload arrives, and applies the pool rule while the pool is
empty. The window decision follows once every chunk is written. ``tm_rx_``
takes a chunk whenever the model chooses, so it may hold off for any time.
Bundle 1 carries single-fragment packets of 65 bytes only, which is enough to
starve the pool while bundle 0 holds chunks.

3.2 Cycle level
---------------

One bundle with one or two links, fixed at start-up. A header reaches the
parser from a link when the parser is idle. Each payload beat takes a chunk
from the pool and writes it, and a beat that finds the pool empty brings in the
pool rule. After the last beat, P2 reads the window (state, H, slot valid,
chunks held) and P3 applies the decision through the resequencer, or waits and
goes back to P2. Each cycle the resequencer applies at most one change, in the
order reassembler, parser, minimum pipeline. The minimum pipeline captures M
in C1 and takes its loss step in C4 only if G, found again from the slots,
still precedes the captured M. ``tm_rx_`` ready is a free input every cycle.
Half of the start states let the peer stop for good between packets, for the
settling check of section 4.

3.3 Left out
------------

The models leave out the following, each for the reason given:

- More than one fragment in flight per link. One is enough for a slow link to
  hold a fragment while the other link delivers past it, and two took the
  message model past 300 s.
- Link changes in the cycle model. They are atomic events at the message
  level, where a first link is added only once a packet of the bundle on
  ``tm_rx_`` has ended. The design enables the link at once and holds back
  only the discard, which neither model covers.
- The pool rule across bundles, and the chunk limit, in the cycle model, which
  has one bundle.
- The minimum rule's run of several loss steps after one check. The cycle model
  checks again before each step.
- The byte realigner, the reorder macro latency and the slot record read,
  which change timing but not which chunk is read.
- A fragment larger than the chunk limit (section 7).
- The check on the header bytes, and disabled links other than by removal.
- A peer that runs half the sequence space past the head (section 6).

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
   Chunk ownership                 Each chunk is free, held by the parser, or listed by
                                   exactly one valid slot, and each bundle's count
                                   equals its slots' chunks
   Window                          A valid slot holds a sequence from H to H + W - 1
                                   in its own slot
   Early loss                      The minimum rule never declares G lost while it is
                                   on a link or in the parser
   Complete packet kept            No loss step is taken while the bundle's head
                                   packet is complete or being sent
   Fresh decision                  P3 applies only the decision that the window at
                                   that edge gives (cycle model)
   Chunk limit                     The limit never discards a packet within the MRRU
                                   that the bundle holds alone (message model)
   Progress                        From every state, the links, the parser and
                                   ``tm_rx_`` can empty and every chunk can return to
                                   the pool (in the cycle model, where the peer does
                                   not stop)
   Settling                        Once the peer has stopped, the links, the parser and
                                   ``tm_rx_`` can empty and no bundle keeps chunks
                                   while G precedes M (cycle model)
   ==============================  ==================================================

Cover properties show that each case is reached: in the message model the pool
rule taking a loss step on another bundle, a packet leaving while an arrival
waits, the chunk limit forcing a loss step and a link added while fragments are
on the other link, and in both models the minimum rule discarding a stored
fragment, which the earlier slot-H rule could never do.

5. Results
==========

Both models pass with the rules of section 4.2 and the change of finding F6 in
place. Figures were taken with ``model/run.sh`` on 4 pinned threads of a shared
machine.

.. table:: Run figures

   ===============  ==========  ===========  ========
   Model            States      Rules fired  Run time
   ===============  ==========  ===========  ========
   ``rx_rules``     5,362,651   24,590,536   157 s
   ``rx_pipeline``  2,681,172   17,894,824   63 s
   ===============  ==========  ===========  ========

Copies of the models with the minimum rule changed back were run through
``model/run.sh`` as well, with the results below.

.. table:: Runs on changed copies

   ============================  ===============  ==============================
   Change                        Model            Outcome
   ============================  ===============  ==============================
   Slot-H minimum rule           ``rx_pipeline``  Fails settling (F5)
   Slot-H minimum rule           ``rx_rules``     Passes, cover property removed
   Minimum rule without the      ``rx_pipeline``  Fails complete packet kept (F6)
   head packet condition
   Minimum rule without the      ``rx_rules``     Fails complete packet kept (F6)
   head packet condition
   ============================  ===============  ==============================

The message model cannot tell the two minimum rules apart by progress, because
any further fragment beyond the window ends the stall through the overflow
rule. With two links the G rule also cannot act in a 3-slot window, because
both links must pass G with fragments inside the window and behind a stored
one, which takes four slots. Both models therefore show it on a single-link
bundle.

6. Findings
===========

Each finding below was a counterexample to the rules before the change given.
Traces are given in design terms and the matching directed tests are listed in
``tests/cases/model_counterexamples.txt``.

.. table:: Findings

   ====  ==========================================  ==========================================
   ID    Counterexample                              Rule change
   ====  ==========================================  ==========================================
   F1    After start-up both links carry fragments   The minimum rule applies only to a
         without B. Their latest values become       hunting or running bundle, and a link's
         valid, M is defined, and the minimum rule   valid bit is set only by a fragment of a
         compares it with the head of an             synchronized bundle (or the fragment that
         unsynchronized bundle, whose value is       synchronizes it).
         meaningless.
   F2    Link 1 delivers s and falls silent. Link    A link's valid bit is set only when its
         0 carries on until H is half the space      fragment does not precede H, and is
         past s. latest[1] then appears to follow    cleared whenever H passes its latest
         latest[0], and the sequence below it is     value.
         declared lost while still on link 1. A
         late fragment sets latest behind H in the
         same way.
   F3    Link 1 is added to a running bundle while   A link added to a bundle that has an
         s is on link 0 and later packets have been  enabled link clears only its own valid
         released past it. The bundle                bit, and the bundle keeps its window.
         resynchronizes, s arrives with B, H moves   Only a bundle with no enabled link
         back, and s leaves after later packets.     resynchronizes, and its discard waits for
         Added while the head packet is on           the end of the packet on ``tm_rx_``.
         ``tm_rx_``, the discard frees its chunks
         mid-packet.
   F4    MRRU 128 bytes and a limit of 2 chunks.     The chunk limit must be at least
         A packet of 65 and 32 bytes is within the   ``ceil(MRRU / 64) + F - 1`` (section
         MRRU but needs 3 chunks, so the limit       4.5).
         rule discards its B fragment every time.
   F5    A single link carries s with B, s + 1 is    The minimum rule uses G, the first empty
         lost, and s + 2 is stored. The peer then    slot at or after H, in place of slot H.
         stops. Slot H is full, so the slot-H rule
         never acts, and s and s + 2 are held
         until further traffic fills the window.
   F6    A single link carries s with B and E, s +   The minimum rule takes loss steps only
         1 is lost, and s + 2 is stored while        while b's head packet is neither
         ``tm_rx_`` holds off. G is s + 1 and        complete nor being sent, as the overflow
         precedes M, so the G rule discards the      rule does. Section 4.2 of the
         complete packet at s, or frees its chunks   specification does not yet state it.
         while it is on ``tm_rx_``.
   P1    P2 reads a hunting bundle whose head        P3 goes back to P2 when any change was
         fragment has B, and decides a loss step.    applied to the bundle's window in the
         In the same cycle the resequencer sets the  cycle of its P2 read.
         state running, which completes the head
         packet, and P3 discards it.
   P2    A packet stored before its payload was      Resolved by writing the payload before
         written left on ``tm_rx_`` from chunks      the decision (section 4.1).
         that held nothing yet.
   P3    A hunting discard of a fragment still       Resolved by writing the payload before
         being written let the writer fill chunks    the decision (section 4.1).
         that were back in the pool.
   ====  ==========================================  ==========================================

The review cases come out as follows:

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
   (c)   Link added to a running bundle with fragments     Handled by the F3 change.
         in flight on the other link
   (d)   Packet within the MRRU whose fragments of 65      Handled by the F4 sizing.
         bytes need more chunks than the limit
   ====  ================================================  ============================

One case is left open. The rules cannot recover a bundle whose peer has sent
half the sequence space (2^23 fragments, about 0.67 s at the full rate) while
none reached the head. Every later fragment then looks late and is dropped for
a further 2^23 fragments. The models keep the peer less than half the space
ahead of the head, and the progress checks count such a state as drained.

7. Decisions
============

The models had to settle the points below, which the rules leave open:

- When every slot is full, G is H + 64, as in the design.
- The pool rule in mid-payload is a change of the parser, at its priority.
- The hunting discard is a change of the reassembler, at its priority.
- A C4 loss step that loses arbitration is dropped, and the next pass over the
  bundle takes it again.
- A link moves to another bundle only through removal. Its fragments still on
  the line or in the FIFO are dropped as arrivals on a disabled link, so none
  is judged against the new bundle's window.
- A fragment longer than the MRRU should be dropped at its last beat and set its
  link's latest sequence. Otherwise, with the limit below ceil(n / 64), the
  overflow rule takes loss steps until the fragment turns late, and empties the
  window for nothing. The models do not reach this case.
