===============
Protocol Models
===============

The block ownership and replay rules of the ring buffer and the
read-modify-write pipeline of the lag memory are model-checked with two Murphi
models in ``model/protocol/``. ``ring.m`` is a message model of one channel,
from the lane words to the replays. ``accumulator.m`` is a cycle model of one
channel's accumulator, from the partition output register to the readout.
Both are checked exhaustively by rumur (Debian package ``rumur``) at the
smallest sizes at which requests collide. ``make model`` runs
``model/protocol/run.sh``, which generates each verifier in a temporary
folder, compiles it with ``-O2 -mcx16``, runs it on four threads and fails
unless the verifier reports no error within 300 s. The models are not part of
CI.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 12 36

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ring.m``
     - 36,322,664
     - 99,026,892
     - 152 s
     - no error, no deadlock
   * - ``accumulator.m``
     - 169,968
     - 2,209,584
     - 6 s
     - no error, every queued dump is sent

Times are for four threads on the project's build machine. The ring model
needs about 2 GB of memory.


Ring model
==========

The model holds two lanes with their elastic buffers, the deskew, the ring
writer with its bank counter, the four banks, the replay sequencer with its
pending slot, and the two delay chains. The deskew passes each pair to the
writer as a message (first pair, next pair, block-end pair or drop), and the
writer passes each kept block to the sequencer as a block-done message. A
message that the receiver does not expect in its state is an error, for
example a next pair out of order, a block-end pair before the last pair of a
block, a drop with no block in progress, or a block done while the pending
slot is full.

Each lane word carries the identity of its source block and its position in
it. A bank holds the identity of the block written into it and whether every
pair came from that block on both lanes. A delay chain holds the identity of
the block whose samples it holds and the replay it was primed for. Identities
count modulo 4, and states are renumbered so that the even lane's block and
the writer's bank are always 0.

The lanes send words in turn with at most one word between them, and a lane
sends only when the deskew and the writer have nothing left to do, because
the core is about eight times faster than a lane. Jobs, replays and their
last 191 cycles are steps of their own, so they can fall anywhere among the
lane words, and overruns are reachable. One disturbance is allowed per run:
a dropped word, a repeated word, a missing marker, a stray marker, a lane
reset, a disable or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Parameter
     - Model
     - Design
   * - Words per lane in a block
     - 11
     - 1,024
   * - Elastic buffer depth
     - 5 words
     - 32 words
   * - Marker hold limit (``MARKER_HOLD_WORDS``)
     - 3 words
     - 24 words
   * - Lane skew
     - 1 word, plus 1 of clock phase
     - 12 words, plus clock phase
   * - Banks, replays per block
     - 4, 4
     - 4, 4

The sizes keep the order of the design's: a lane's skew is less than the hold
limit, the hold limit fits in the buffer, and a block is longer than the
buffer and the hold limit together. Smaller blocks make a stale marker
indistinguishable from a late one, and the model then reports faults that the
design cannot have.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Assertion
   * - Ownership
     - A bank being written is never a bank that a running, pending or
       reported job reads (its own bank, and for a correlated block the bank
       before it). A prime job or the last 191 cycles of a replay never write
       a chain that serves a replay or whose windows still drain.
   * - Data
     - A kept block holds exactly one source block on both lanes. A replay
       reads its own block, and its history bank holds the contiguous
       predecessor. A replay starts on a primed chain that holds the block
       before its own, primed for that replay.
   * - Order
     - Kept blocks are replayed once each, in the order they were kept. A
       correlated block is replayed right after the job of its predecessor.
   * - Progress
     - No state is without a successor. After the last disturbance, the
       deskew completes a block within five block lengths of the even lane.


Accumulator model
=================

The model runs one core cycle per step through the channel pipeline register,
the accumulator input register (read address issued), the read and sum
register and the write port register, as in the latency table of the plan.
It has both buffers, the end-of-integration decision with its swap or drop,
the overrun flag, ``INTEG`` writes at any cycle, the readout with one regfile
read per word and ``readout_ready`` free in every cycle, and core reset. It
adds no stall or bypass. Each lag-pair word holds the number of window sums
added into it, so a word of a kept frame must hold exactly ``N`` times the
windows per block.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Parameter
     - Model
     - Design
   * - Replays per block
     - 2
     - 4
   * - Pairs per replay
     - 3
     - 64
   * - Windows per replay
     - 2
     - 32
   * - Shortest recurrence of a pair
     - 3 cycles
     - 64 cycles
   * - ``N``
     - 1 or 2
     - 1 to 16,383

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Assertion
   * - Read after write
     - No pair is read while a write to it is pending in the sum or write
       stage.
   * - Readout
     - The readout reads a buffer only when no beat to it is in flight, and
       a kept frame is never written while it waits or is read.
   * - Data
     - Every lag-pair word of a frame holds exactly the blocks integrated,
       and no beat adds to a word of an idle buffer.
   * - Overrun flag
     - The header's flag is set exactly when a result of the channel was
       dropped since its previous kept frame.
   * - Progress
     - No state is without a successor, and from every state a path leads to
       all queued dumps being sent.


Rules settled by the models
===========================

These rules are part of the specification. The bench runs that cover them are
those of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Rule
     - Counterexample without it
     - Covered by
   * - In SEARCH a held marker is dropped once the other lane has discarded
       ``MARKER_HOLD_WORDS`` words while it is held. Words discarded while a
       lane is in reset do not count.
     - The lane that leads by one word starts with its word after the
       marker. The other lane holds its marker for a block, the deskew pairs
       it with the next block's marker, finds the error inside the block,
       keeps the new marker at the head, and repeats this on every block. The
       channel never correlates again.
     - skew (leading lane starting past its marker), markers (missing
       marker)
   * - A prime job writes the chain that the next replay will start on,
       never the chain that served the last replay.
     - A history-only block waits in the pending slot when replay 3 ends.
       Its prime job overwrites the chain whose last windows still drain.
     - markers and lane_reset start prime jobs, and the RTL asserts that no
       chain is primed while it serves. Only the model reaches a prime job
       right at the end of replay 3.
   * - After a ring overrun the next complete block is history-only.
     - The block after the dropped one is correlated against the bank of
       the block before the dropped one.
     - none, see below
   * - The four banks and one pending slot are the minimum.
     - With three banks, while a block waits in the pending slot, the writer
       fills the history bank of the running job.
     - workload
   * - A pair recurs no sooner than three cycles, because its read and its
       write are two cycles apart.
     - With two pairs per replay, a pair is read while its previous write
       waits in the write port register.
     - workload, and the accumulator's own assertion
   * - The finished buffer may be queued at the decision, while its last
       beats are still being written. The readout reads a pair only after its
       last write, and no pair is written after the readout has read it,
       because the header goes first and the pairs follow in order, while the
       beats in flight belong to the last pairs of the block.
     - With the pairs read in reverse order, the readout reads a pair before
       its last write.
     - backpressure, workload, and the accumulator's own assertion
   * - A beat writes the buffer it was read from.
     - A beat read before a swap writes the new buffer, and both frames are
       wrong.
     - workload
   * - ``N`` is taken at the first beat of an integration.
     - With ``INTEG`` read at every block end, a write of a smaller ``N``
       ends the integration early and the header's count is wrong.
     - regmap
   * - The overrun flag is stored with the next kept frame when that frame
       is kept.
     - Taken when the readout starts, the flag of a drop that happened while
       the previous frame waited goes into that earlier frame.
     - backpressure

At the bench's clock ratio a block arrives in 8,378 core cycles and its job
takes 8,192, so no bench run can reach a ring overrun. The ring model is the
only check of the overrun rules.


Decisions
=========

Where the earlier rules left a choice open, the models take the following
ones. The RTL of the deskew, the replay sequencer, the dump control and the
readout follows them.

- Any marker pattern other than the expected one in ALIGNED is a marker
  error, also when both lanes carry an early marker at the same pair. Both
  words then stay at the head, and SEARCH realigns on them at once.
- A lane reset or a disable drops a block only in ALIGNED. In SEARCH no block
  is in progress and ``status_block_drop`` does not pulse.
- A lane reset or a disable leaves the pending slot and the running job
  alone. Only a core reset clears them and both chains, and the first block
  after it is history-only, so no replay starts on an empty chain.
- A prime job replaces the contents of a primed chain, and a primed chain
  holds its contents while the sequencer is idle.
- The last windows of a replay drain within 64 cycles (four fetch frames),
  long before the next replay reaches its last 191 cycles. The ring model
  assumes this bound and does not count cycles.
- The end of an integration is decided when the ``psum_last`` beat of the
  ``N``-th block enters the accumulator input register. The next beat goes to
  the other buffer.
- The readout frees a buffer once its last lag-pair word has been read from
  the regfile, before the word is accepted.

The RTL of ``acs_dump_control`` queues the finished buffer one cycle after the
decision, before the last two writes, which the rule above allows.


Broken rules
============

Each rule was broken once in a copy of the model outside the repository, and
the model failed on it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Model
     - Rule broken
     - Failure
   * - ring
     - No marker hold limit (the deskew rule as first written)
     - the deskew completes no block while the lanes run clean, after 22,146
       states
   * - ring
     - Prime job on the chain that served the last replay
     - a prime job writes a chain in use, after 20,117 states
   * - ring
     - Block after an overrun correlated
     - a correlated block does not follow its predecessor's job, after 10,300
       states
   * - ring
     - Three banks
     - a bank being written is read by a running or pending job, after 6,022
       states
   * - accumulator
     - Two pairs per replay and a recurrence of two cycles
     - a pair is read while a write to it is pending, after 96 states
   * - accumulator
     - Pairs read out in reverse order
     - the readout reads a pair before its last write, after 746 states
   * - accumulator
     - Beat written to the current buffer
     - a lag-pair word does not hold exactly the integrated blocks, after
       2,372 states
   * - accumulator
     - ``INTEG`` read at every block end
     - a lag-pair word does not hold exactly the integrated blocks, after
       928 states
   * - accumulator
     - Overrun flag taken when the readout starts
     - the header's overrun flag does not report the dumps dropped since the
       last kept frame, after 44,638 states
   * - accumulator
     - No first-block overwrite
     - read of an undefined word of an idle buffer, after 12 states


Not modelled
============

The ring model leaves out sample values, valid bits, the window fetch slots
and the prefetch buffer (a job holds its banks for its whole run), the
synchronizer and pointer latencies of the elastic buffers, the length of a
reset pulse, and clocks that stop on one lane only. It allows one disturbance
per run and a skew of one word. With two disturbances, even at two replays
per block, the search passed 61 million states in four and a half minutes
without finishing, so the model was cut to one. The accumulator model leaves out the other three channels and
the readout's order between them, the sums themselves, the dump sequence
numbers, the APB handshake (``INTEG`` is written directly) and the split of a
buffer into two banks.
