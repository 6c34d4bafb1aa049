===========================
Breezeway-ACS Specification
===========================

Breezeway-ACS is the four-channel lag autocorrelator of the submillimeter
spectrometer chip. It is built in ASAP7 with a core clock of 1.125 GHz. Each
channel takes one IF sub-band as two ADC lanes of 4-bit two's complement
samples (even and odd samples at 137.5 MHz each, 275 MS/s together) and
accumulates 512 lags of autocorrelation in 32-bit sums. Each sample carries a
valid bit, and a marker on each lane frames the stream in blocks of 2,048
samples. This follows the valid-qualified samples and the marker-aligned input
buffers of the *EVLA Correlator Chip Requirements and Functional
Specification* (section 5.1, items 6 and 22).

The block is one hardened channel partition, placed four times, and a top
level that holds the lag memories, dump control, the APB register file and the
readout. The ports, registers and the outcome of concurrent requests are
specified in the interface document (``doc/interface.rst``).

=========  =================  ==========================  =============  ===================================
Level      Module             Instances                   Planned cells  Macros
=========  =================  ==========================  =============  ===================================
Partition  ``acs_channel``    ``u_channel0`` to           26,000 each    4 ``fakeram7_128x64`` (single port)
                              ``u_channel3``
Top        ``breezeway_acs``  one                         14,000         16 ``fakeregfile_128x64`` (two port)
=========  =================  ==========================  =============  ===================================

The planned cells of the top exclude the partitions. The sign-off
configurations are ``signoff/acs_channel.toml`` and
``signoff/breezeway_acs.toml``, and their limits files are locked.


Sizes
=====

The package ``acs_pkg`` sets the number of lags per channel in ``LAGS``. Each
product lane computes one lag in each of the four replays of a block, and a
channel has ``LAGS/4`` lanes in ``LAGS/32`` lag engines of eight lanes. The
accepted values are 384, 448 and 512, because the lag step of a replay
(``LAGS/4``) must be a multiple of 16 samples, which is one ring word. 512 is
planned. After the first synthesis, ``LAGS`` is set to the accepted value
whose cell count is nearest to 26,000 per partition. The first synthesis gave
24,808 cells per partition at 512 lags, the nearest of the three, so ``LAGS``
is 512. The partition is instantiated without a parameter override.

The RTL is frozen at 512 lags with the partition outline and the strip of
the floorplan section below. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.

================================  ==========================================  =====  =====  =====
Package name                      Meaning                                     384    448    512
================================  ==========================================  =====  =====  =====
``PAIRS = LAGS/8``                lag pairs in the chain and in each replay   48     56     64
``LANES = LAGS/4``                product lanes                               96     112    128
``ENGINES = LAGS/32``             lag engines                                 12     14     16
``REPLAY_LAGS = LAGS/4``          lags per replay                             96     112    128
``FRAME_PAIRS = LAGS/2``          lag-pair words in a frame                   192    224    256
``CHAIN_LENGTH = 3*PAIRS - 1``    registers in each delay chain               143    167    191
================================  ==========================================  =====  =====  =====

A block is 2,048 samples (``BLOCK_SAMPLES``), which is 1,024 words on each lane
(``LANE_BLOCK_WORDS``) and 128 ring words of 16 samples (``BLOCK_WORDS``).
Partial sums are taken over windows of 64 samples (``WINDOW``), which gives 32
windows in a replay. The figures below are given for ``LAGS = 512``.


Data flow in a channel
======================

====  ==================  ===========  ========================================================
Step  Unit                Clock        Function
====  ==================  ===========  ========================================================
1     Elastic buffer      lane, core   32-word asynchronous FIFO of {sample, valid, marker} per
                                       lane, with 6-bit Gray pointers
2     Deskew              core         Pairs the even and odd lanes on their markers, forces
                                       invalid samples to zero and checks the marker period
3     Ring writer         core         Packs 16 samples into a 64-bit word and writes block
                                       ``b`` into bank ``b mod 4``
4     Ring buffer         core         Four ``fakeram7_128x64`` banks of one block each
5     Replay sequencer    core         Runs one job per complete block from a one-block
                                       pending slot
6     Window fetch        core         Reads the reference, delayed and priming streams on
                                       fixed slots into two-word prefetch buffers
7     Lag engines         core, gated  16 engines of four lag pairs in a systolic chain, with
                                       14-bit pre-accumulation over 64 samples
8     Drain               core         Sends one finished lag pair per cycle to the partition
                                       outputs through two registered multiplexer stages
====  ==================  ===========  ========================================================


Samples and blocks
------------------

Lane word ``k`` of a block carries sample ``2k`` on the even lane and sample
``2k+1`` on the odd lane (``k`` = 0 to 1,023). A word whose valid bit is low
carries sample 0 and adds nothing to any product. The marker does not depend
on the valid bit. Ring word ``w`` (0 to 127) holds samples
``16w`` to ``16w+15``, with sample ``s`` in bits
``[4*(s%16)+3 : 4*(s%16)]``. Blocks are numbered from 0 after reset, counting
only the blocks that are kept, and block ``b`` is written to bank ``b mod 4``
at word addresses 0 to 127.

For a correlated block the lag sums are

.. math::

   S_L = \sum_{n=0}^{2047} x[n]\,x[n-L], \qquad L = 0 \ldots \mathrm{LAGS}-1

where ``x[n]`` for ``n < 0`` is sample ``2048 + n`` of the previous complete
block. That block is contiguous with the current one, because any break in
the stream makes the next complete block history-only.


Deskew
------

The deskew pops words from the two elastic buffers of its channel. It has two
states.

================  ======================================  ==================================================
State             Condition                               Action
================  ======================================  ==================================================
SEARCH            head word of a lane has marker 0        the word is popped and discarded (each lane alone)
SEARCH            head word of a lane has marker 1        the word is held
SEARCH            both heads hold a marker                both words are popped as pair 0 of a new block,
                                                          the state becomes ALIGNED and ``k`` = 1
ALIGNED, k ≠ 0    both words present, both markers 0      the pair is written and ``k`` advances (1,023
                                                          wraps to 0)
ALIGNED, k = 0    both words present, both markers 1      the finished block is complete, and the pair is
                                                          pair 0 of the next block (``k`` = 1)
ALIGNED           any other marker pattern                marker error
================  ======================================  ==================================================

On a marker error the block in progress is dropped, ``status_marker_error``
and ``status_block_drop`` pulse and the state returns to SEARCH. Words of the
failing pair that carry a marker stay at the head of their buffer for SEARCH,
and words without a marker are popped and discarded. A missing, early or late
marker and a marker on one lane only all end this way. A slipped word is
caught at the next marker position, before the block is used.

In SEARCH a lane that holds a marker waits for the other lane's marker for at
most 24 words (``MARKER_HOLD_WORDS``, twice the specified skew). Once the other
lane has discarded 24 words while the marker is held, the held marker is
popped and discarded too, and both lanes search on. Without this limit a marker
that is missing on one lane only leaves the other lane holding its marker for
a whole block, its 32-word elastic buffer overflows, and which words are lost
then depends on the lane clock phases.

The count starts when the held marker reaches the head, so it leaves out the
words that the other lane discarded before. When both lanes enter SEARCH with
no words waiting, the other lane's word that arrives with the held marker may
be popped just before or just after it, depending on the lane phases, and an
offset of ``d`` words gives a count of ``d-1`` or ``d``. Markers up to 23
words apart are then always paired and markers 25 or more words apart never
are. After a marker error the held marker is already at the head, and the
count covers exactly the other lane's words after its word of the failing
pair, so a partner up to 24 words after that word is paired whatever the
phases. Pairing is decided at the cycle after the 24th discard, so a partner
that is already waiting behind that word is still paired. The interface
document gives the outcome of every offset at the ports. The reference model
follows the count with the arrival time of each word, evaluates several lane
phases, and refuses input whose outcome changes with them.

A lane reset on either lane of the channel, or ``cfg_enable`` low, also
returns the deskew to SEARCH. A block in progress is then dropped with a pulse
on ``status_block_drop`` alone. While ``cfg_enable`` is low all words are
discarded, markers included. A block is in progress only in the ALIGNED
state, from its pair 0 until it is complete.

The first complete block after SEARCH is history-only, and so is the first
complete block after any dropped block (marker error, lane reset, disable or
ring overrun). The other complete blocks are correlated. A history-only block
is kept as lag history for its successor and is not correlated itself, because
its predecessor is not contiguous with it. The reference document keeps
non-contiguous data apart in the same way (*EVLA Correlator Chip Requirements
and Functional Specification*, section 5.1, item 13).


Rates
-----

A block of 2,048 samples arrives in 1,024 lane cycles of 7.2727 ns, which is
7,447.3 ns or 8,378 core cycles of 0.88889 ns. Four replays of 2,048 samples
take 8,192 core cycles at any ``LAGS``. The correlator therefore has 186 cycles
of headroom per block (2.2%), and each job ends before the next block is
complete. The workload run reads the 8,192 cycles of ``status_busy`` from
``CH_BUSY`` and reports them as ``FIGURE block_cycles``.

The skew between the two lanes of a channel may be up to 12 words in either
order. While the deskew waits for the later marker, the buffer of the leading
lane holds its marker word, up to 12 words behind it and one more word whose
pointer is still in the synchronizer, which is 14 of its 32 places. The
lane side sees its read pointer up to three words late, so a buffer can fill
only when more than 27 words wait in it. A full buffer drops the words that
arrive, never those it holds. The reference model allows a fill only where the
lost words are discarded anyway or the block that holds them is dropped by a
reset or disable before its next marker. Once
aligned, the deskew pops a pair in the core cycle after both words are
visible, about eight times faster than words arrive.


Ring buffer and bank ownership
------------------------------

The ring holds four blocks. While the writer fills bank ``b mod 4``, the job
of block ``b-1`` reads banks ``(b-1) mod 4`` (reference, and the delayed
stream for ``n`` at or above the lag) and ``(b-2) mod 4`` (the delayed stream
for ``n`` below the lag). The pending slot holds at most one complete block
that waits for the sequencer. When block ``b-1`` waits there, the running job
replays block ``b-2`` and reads banks ``(b-2) mod 4`` and ``(b-3) mod 4``.
The four banks cover this worst case, and the bank being written is not read
by a running or waiting job.

A block that completes while the pending slot is full is a ring overrun. It is
dropped whole, ``status_ring_overrun`` and ``status_block_drop`` pulse, and
its bank is reused by the writer for the next block. Block numbers advance
only for kept blocks. At the nominal rates each job ends 186 cycles before the
next block completes, which leaves the pending slot empty. A sustained overrun
needs lanes that run more than 2.2% fast.

A block that is dropped while it is being written (marker error, lane reset or
disable) is restarted in the same bank.


Replay sequencer
----------------

A complete block enters the pending slot, and its job starts when the
sequencer finishes its previous job. Jobs of one block and of the next follow
each other without a gap.

===========================  ============================================  ==========================
Block                        Job                                           Reads
===========================  ============================================  ==========================
Correlated, bank ``k``       Four replays ``g`` = 0 to 3. Replay ``g``     bank ``k`` (reference and
                             computes lags ``128g`` to ``128g + 127``      delayed) and bank ``k-1``
                             with base lag ``B = g*REPLAY_LAGS``.          (delayed history)
History-only, bank ``k``     Prime job. Samples 1,857 to 2,047 of bank     bank ``k``
                             ``k`` are shifted into the idle delay chain,
                             replacing its contents. No beats are made.
===========================  ============================================  ==========================

Each reference sample of a replay carries a tag. After the last sample of a
block, the reference pipeline keeps moving with untagged samples. The last
windows then finish and drain even when the next block is late. ``status_busy``
is high in each cycle in which the reference stream carries a tagged sample.
A prime job carries no tagged sample.


Systolic chain
--------------

The engines form one chain of 64 lag pairs. The reference sample moves through
one register per pair, and pair ``j`` sees ``x[n-j]``. The delayed stream
enters the chain as ``x[n-B]`` and moves through three registers per pair (one
per lane and one extra). Lane ``i`` of pair ``j`` taps it ``3j + i`` registers
from the entry and multiplies ``x[n-j]`` by ``x[n-j-B-2j-i]``, which is lag
``B + 2j + i``. Pairs 0 to 63 and lanes 0 and 1 give the 128 lags of one
replay, and global lag pair ``p = g*PAIRS + j`` holds lags ``2p`` and
``2p+1``. Because the reference reaches each pair one
cycle after the previous one, it drives a single load, and the pairs finish
their windows one cycle apart.

The last tap is lane 1 of pair 63, at register ``3*63 + 1 = 190``. A delay
chain therefore holds ``3*PAIRS - 1 = 191`` registers. When a replay starts,
its chain holds the 191 delayed samples that precede its first one,
``x[-B-191]`` to ``x[-B-1]``. Pair ``j`` reads history down to ``x[-B-2j-1]``
before its first window moves on, so the deepest sample read is
``x[-B-127]``. There are two delay chains, each
with a separate shift enable. One serves the current replay, and the other is
primed for the next replay during the last 191 cycles of the current one and
then holds until that replay starts. Each pair switches chains at its replay
boundary, which lets the replays of a block follow each other without a gap.

============================  =====================  =============================
Chain primed for              Samples                Source
============================  =====================  =============================
replay 1 (``B`` = 128)        1,729 to 1,919         previous block, bank ``k-1``
replay 2 (``B`` = 256)        1,601 to 1,791         previous block, bank ``k-1``
replay 3 (``B`` = 384)        1,473 to 1,663         previous block, bank ``k-1``
replay 0 of the next block    1,857 to 2,047         this block, bank ``k``
prime job                     1,857 to 2,047         the history-only block
============================  =====================  =============================

Replay 0 of a block is primed during replay 3 of its predecessor. If the next
job is a prime job instead, it overwrites that chain with the samples of the
history-only block. A correlated block therefore starts from the tail of its
contiguous predecessor.

Each engine has one clock gate. It is enabled while the pairs of the engine
hold tagged samples, while its part of a chain shifts, and while the
synchronized core reset is asserted, which lets the synchronous reset reach
all engine flip-flops.


Window fetch
------------

Three streams read the ring: the reference ``x[n]``, the delayed stream of the
current replay, and in the last 191 cycles of a replay the priming stream of
the next one. Each consumes one sample per cycle, which is one 64-bit word per
16 cycles. Window fetch reads each stream on a fixed slot of a 16-cycle frame
(slot 0 reference, slot 5 delayed, slot 10 priming) into a two-word prefetch
buffer. All three streams can fall on one bank, and the fixed slots keep them
apart on its single port. The writer uses a bank that no stream reads, and
fills it at one word every 8 lane cycles (65.5 core cycles).


Drain
-----

A window is 64 cycles. Pair ``j`` finishes its window ``j`` cycles after pair
0, and a window yields ``PAIRS`` lag pairs, one in each of its first
``PAIRS`` cycles. At 512 lags that is one pair in each cycle. The partial sums
of a pair leave its lanes in the cycle after the window ends, without a wait,
and lanes ``2j`` and ``2j+1`` always travel together. A block yields
``FRAME_PAIRS`` pairs in each of 32 windows, which is 8,192 beats at 512 lags,
and a given pair recurs no sooner than 64 cycles later.


Arithmetic
----------

A product of two samples in -8 to 7 lies in -56 to 64. A window of 64 products
therefore lies in -3,584 to 4,096, which needs a 14-bit signed partial sum
(13 bits hold at most 4,095). A lag sum of one block is at most 2,048 × 64 =
131,072 = 2^17 in magnitude. The longest integration is 16,383 blocks (a
14-bit ``N``), which gives at most 2^17 × 16,383 = 2,147,352,576, below
2^31 - 1. The 32-bit signed lag sums therefore cannot overflow at full scale.
A length of 0 is refused, because a block count that does not meet it would
run on to 16,384 blocks, and 2^17 × 16,384 = 2^31 overflows. No bit is
truncated between the products and the frame, as the reference document asks
of its accumulators (section 5.1, item 9).


Top level
=========

==========================  =====================================================
Unit                        Function
==========================  =====================================================
Partial-sum pipeline        One register per channel in the north channel,
(``acs_psum_pipe``)         giving all channels the same latency
Accumulator                 Read-modify-write of one 64-bit lag-pair word per
(``acs_accumulator``)       cycle in the active buffer of its channel
Lag memory                  Four ``fakeregfile_128x64`` per channel, two buffers
Dump control                Counts correlated blocks, swaps the buffers after
(``acs_dump_control``)      ``N`` blocks and queues or drops the result
Readout (``acs_readout``)   Sends queued results as frames on a 64-bit
                            valid/ready port
APB bridge and register     Bridge in the APB domain, registers in the core
file (``acs_apb_bridge``,   domain, joined by a request and acknowledge toggle
``acs_register_file``)      handshake
==========================  =====================================================


Lag memory map
--------------

Each channel has two buffers. Buffer 0 is banks 0 and 1, and buffer 1 is banks
2 and 3. Lag pair ``p`` is word ``p mod 128`` of bank ``2*buffer + p/128``,
with lag ``2p`` in bits 31:0 and lag ``2p+1`` in bits 63:32, each a 32-bit
two's complement sum to which the partial sums are added sign-extended. At
512 lags the 256 pairs fill both banks of a buffer. At 384 lags the second bank
of each buffer uses words 0 to 63.


Integration and dump
--------------------

The first correlated block after core reset starts integration 0. ``N`` is
taken from ``INTEG`` when an integration starts, at its first beat, and a
later write applies to the next integration. In the first block of an
integration, a beat with ``psum_first`` high writes its partial sums without
the old value. Each pair has one such beat in a block, and the buffers need no
clearing pass. After the ``psum_last`` beat of the ``N``-th block the buffers
swap, and the finished buffer is queued for readout if its channel has no
earlier result queued or being read. Otherwise the result is dropped and the
overrun flag is carried to the next kept frame of the channel. An ended
integration uses one dump sequence number whether it is kept or dropped, and a
gap in the numbers shows a loss. A result is not overwritten and no frame is
sent corrupted, as the reference document requires (section 5.1, item 16,
and section 6.2).

With ``N = 1`` each channel produces a frame of 257 words once in 8,378 cycles.
All four channels together need 1,028 readout cycles in that time, which is
12.3% of the readout port. A result can only be dropped when the readout is
held back for longer than an integration.


Latency
-------

A partial sum reaches its accumulator write six core cycles after it leaves its
lane, against a limit of seven.

=====  ==================================================  =======================
Cycle  Stage                                               Place
=====  ==================================================  =======================
1      Engine drain register (selects the finished pair)   partition
2      Output register (selects the engine, drives         partition, north edge
       ``psum_*``)
3      Channel pipeline register                           north channel
4      Accumulator input register, read address issued     top region
5      Read data, two 32-bit adds, sum register            top region
6      Write port registers data and address               top region
=====  ==================================================  =======================

A pair recurs in the accumulator after 64 cycles at the earliest, while its
read and write are two cycles apart. No forwarding path is needed. The RTL
asserts that no pair is read while a write to it is pending. A beat keeps the
buffer that it was read from across a swap. The sums of the western channels
cross most of the strip in the north channel, and the extra pipeline register
(cycle 3) gives that wire a full cycle in all channels alike.


Clocks and modes
================

================================  ===============  ===============  ============  ===========================
Clock (SDC name)                  Port             Function period  Shift period  Source
================================  ===============  ===============  ============  ===========================
``core_clk``                      ``core_clk``     0.88889 ns       10 ns         chip PLL, east edge
``lane0_clk`` to ``lane7_clk``    ``laneN_clk``    7.2727 ns        10 ns         PHY-recovered, south edge
``apb_clk``                       ``apb_clk``      10 ns            10 ns         east edge
================================  ===============  ===============  ============  ===========================

At the partition the lane clocks are named ``even_clk`` and ``odd_clk``. The
functional clocks are asynchronous to each other. There are two modes. In
``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, each clock port
carries the tester's 100 MHz shift clock in one phase, ``scan_en`` and
``test_mode`` are 1, and all clocks are timed together. Setup uncertainty is
3% of each period (26.7 ps for the core clock) and hold uncertainty is 10 ps.


Clock-domain crossings
----------------------

=====================================  ==============================================  =================
Crossing                               Scheme                                          Bound
=====================================  ==============================================  =================
Elastic buffer write and read          6-bit Gray pointers through ``acs_sync``        0.8 ns per bit,
pointers                                                                               arrival spread
                                                                                       300 ps
Elastic buffer storage to the core     qualified by the synchronized write pointer     0.8 ns
read multiplexer
APB request and acknowledge toggles    two-flop synchronizers, data held while the     0.8 ns
and the data they qualify              toggle is in flight
Reset ports into their domain          ``acs_reset_sync``                              0.8 ns
Resets into another running domain     ``acs_sync``, asserted and released             0.8 ns
                                       synchronously
=====================================  ==============================================  =================

The storage word and the Gray pointer that announces it are launched by the
same lane edge, and both arrive within 0.8 ns. The core can use the word two
core edges after the first synchronizer stage captures the pointer, at least
1.78 ns after the launch. The word has therefore settled with about one core
cycle to spare. The 300 ps spread keeps the bits of one pointer within one
capture edge, which preserves the single-bit step of the Gray code.


Resets
======

Each domain has a separate active-low reset port, asserted asynchronously into
a two-stage reset synchronizer (``acs_reset_sync``) and released synchronously.
Logic flip-flops use the synchronized reset synchronously, because no ASAP7
scan flip-flop has an asynchronous reset. A reset that enters another domain
whose logic keeps running passes through a plain two-flop synchronizer
(``acs_sync``) in the receiving domain, and asserts and releases synchronously
there. In ``test_mode`` the reset synchronizers pass the port straight through.

=================  ===============================================  ====================================
Reset              Logic reset                                      Path into other domains
=================  ===============================================  ====================================
``core_rst_n``     All core logic, both sides of all elastic        ``acs_sync`` into the APB end of the
                   buffers, both ends of the APB handshake          handshake
``laneN_rst_n``    Both sides of lane ``N``'s elastic buffer and    ``acs_sync`` into the core side of
                   the deskew of channel ``N/2``                    the buffer and into the deskew
``apb_rst_n``      APB bridge and both ends of the handshake        ``acs_sync`` into the core end of
                                                                    the handshake
=================  ===============================================  ====================================

An elastic buffer is reset by its lane reset or the core reset. Each side
releases only after it sees, through a synchronizer, that the pointer of the
other side is cleared, and a word is accepted only while both sides are out of
reset. A word is written into the storage on the lane edge that carries it,
and the write pointer steps on that edge, so a lane clock may stop after any
word. No word is written on the first lane edge after a lane reset, which
gives a flush on its way one more edge to clear a pointer that has held its
power-up state. The APB handshake follows the same rule. The engine clock gates are
enabled while the synchronized core reset is asserted. What each reset does
at the other ports is given in the interface document.


Clock structure
===============

``core_clk`` enters on the east edge. At the top it drives a balanced binary
tree in the north channel, routed on M6 and M7 with LVT clock buffers, whose
four leaves drive the ``core_clk`` pins of the partitions at the middle of
their north edges. A second branch serves the top region and is delayed to the
latency of the registers in a partition. Each partition has a separate tree
from its pin to its flip-flops and banks. Each lane clock has one small tree
beside its lane pins.

=============================================  ======  =====================================
Budget                                         Limit   Share
=============================================  ======  =====================================
Core insertion, port to any register or bank   595 ps  300 ps top tree, 250 ps partition
                                                       tree, 45 ps margin
Core skew within a partition                   80 ps
Core skew across the block                     100 ps  the top balances to the partitions'
                                                       latency from their timing views
Lane insertion                                 350 ps
Lane skew                                      80 ps
=============================================  ======  =====================================

The top tree must cross the strip from the east edge to ``u_channel0``, a trunk
of about 590 µm. On M4 or M5 that trunk alone is estimated at 350 to 510 ps.
The trunk is therefore routed on M6 and M7 to fit its 300 ps share. The 45 ps
margin holds the 5% derate on the 550 ps of the two trees (27.5 ps) with 17.5
ps to spare. Insertion, skew, utilization, the Vt mix, the channel widths and
the Gray-bus arrival spread are measured by scripts of the project, because the
sign-off command counts the registers of one level only.


Floorplan
=========

The block is a strip of 5:1 with the ADC link PHYs to the south and the
spectrum processor to the north. From west to east it holds the four
partitions in channel order and then the top region. A north channel 12 µm
wide runs along the north edge above the partitions and carries the partial-sum
buses and the clock trunk. A south channel of at most 12 µm holds the lane
port buffers, and the partitions are separated by gaps of at most 12 µm.

::

    north edge                                                   readout_*
   +-------------------- north channel (12 um) -------------+---------------+
   | u_channel0 | u_channel1 | u_channel2 | u_channel3      |  top region   |
   |            |            |            |                 |  lag memory   |  APB,
   |            |            |            |                 |  accumulators |  core_clk,
   |            |            |            |                 |  readout, APB |  core_rst_n
   +-------------------- south channel (lane buffers) ------+               |
   +--------------------------------------------------------+---------------+
     lane0 lane1  lane2 lane3  lane4 lane5  lane6 lane7          south edge

The lane pins of each channel lie on the south edge directly below their
partition, even lane west of odd lane. The readout leaves at the east end of
the north edge, and the APB port, ``core_clk`` and ``core_rst_n`` enter on the
east edge.


Partition
---------

The four ring banks stand in one column on the west side, mirrored to turn
their pins (on the west edge of the macro) toward the logic. The elastic
buffers and the deskew lie along the south edge next to the lane pins. Window
fetch sits beside the banks, the engine chain runs from there across the
partition, and the drain collector sits at the middle of the north edge, where
the ``psum_*``, ``cfg_*``, ``status_*`` and ``core_clk`` pins are.

Utilization counts standard cells (scan flip-flops included, taps and fill
left out) and macros over the core area, measured after global placement and
before timing repair. The outline follows from the first synthesis at 512
lags, with the aspect ratio of the core at 1.3 and a margin of 1.08 µm. It is
sized at 52% utilization with each flip-flop counted at the area of the scan
flip-flop that replaces it, and made taller than wide so that the top region
gets the remaining width of the strip.

.. math::

   A_p = \frac{A_{cells} + 4 \times 361.2\,\mu m^2}{0.52}, \qquad
   h_p \ge 4 \times (21.6\,\mu m + 2 h_m), \qquad w_p = A_p / h_p < h_p

Here 361.2 µm² and 21.6 µm are the area and height of ``fakeram7_128x64``
(16.72 µm by 21.6 µm), ``h_m`` is the halo around a bank, and ``A_cells``
is the synthesized standard-cell area with each flip-flop at the area of the
``SDFH`` cell of its drive (``SDFHx1`` is 0.3645 µm²).

==============================================  =====================================
Figure                                          Value
==============================================  =====================================
``A_cells`` (scan area)                         4,231.9 µm²
Core area ``A_p``                               10,917 µm²
Core ``h_p`` by ``w_p`` (die 121.50 by 93.64)   119.34 µm by 91.48 µm
==============================================  =====================================

The outline was frozen with the RTL at these figures, 442 rows by 1,694 sites,
and the floorplan script gives exactly this outline whatever a later synthesis
yields. It prints the utilization that the synthesized cells give in it.


Strip and top region
--------------------

The strip height is the partition height plus both channels, and its width is
five times that. The top region takes the width that the partitions leave.

.. math::

   H = h_p + 12\,\mu m + s, \quad s \le 12\,\mu m, \qquad
   W = 5H, \qquad w_t = W - 4 w_p - 3g, \quad g \le 12\,\mu m

=================================  =====================================
Figure                             Value
=================================  =====================================
Strip ``W`` by ``H``               699.30 µm by 139.86 µm
Top region width ``w_t``           301.0 µm
=================================  =====================================

In the top region, the four lag-memory banks of a channel and its accumulator
form one slice, with the bank pins facing the accumulator. The sixteen
``fakeregfile_128x64`` (8.36 µm by 33.6 µm) take 4,494 µm². The slices are
ordered such that the partial-sum buses from the north channel do not cross.
The readout sits in the north-east corner and the APB bridge on the east
edge.


Layers and power
================

The partitions route on M1 to M5, and their supply pins are M5 straps. The top
routes signals on M1 to M7, also over the partitions on M6 and M7, and carries
its supply grid on M8 and M9 with via stacks down to the M5 straps of the
partitions.
The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2%, from the bumps across the strip to the
partition pins and the cells of the top region, and each partition takes 1%
over its short M5 straps. Each SRAM is taken at 1.5 mW above the power that its
Liberty view gives.

Supply current
--------------

The sign-off power of the workload run is 246.5 mW at 0.7 V, so each rail
carries ``I = 352 mA``. The four partitions take 115.5 mW. The sixteen lag
memories take 123 mW, of which 97 mW is the internal power of their two clock
pins (1.345 pJ for each edge of ``rclk`` and ``wclk``, at every core cycle,
whether the bank is accessed or not) and 24 mW the 1.5 mW added to each. The
top's own cells take 8 mW. The load is therefore densest over the lag memories,
at about 11 mA a rail in each bank of 8.36 µm by 33.6 µm.

The bump plan (see the integration notes) gives each rail 28 bumps, so a bump
carries ``I_b = I / 28 = 12.6 mA`` on average and more above the lag memories.

Grid
----

The top's 2% is 14 mV. Bump, M9 and M8 may take 8 mV together, the via stacks
and the top's M5 straps 2 mV, and the pins and supply bars of a lag memory take
3.5 mV, which the grid can't change (measured with every layer above M4 taken
as ideal). The rest is margin.

M9 runs north to south and takes the current from the two bump rows, 70 µm
apart, to the rows between them. With an average current density
``j = I / A = 3.6 µA/µm²`` over the strip, the drop along M9 from a row to the
middle line between rows is

.. math::

   \Delta V_9 = j \, \frac{\rho}{c_9} \, \frac{L^2}{2}, \qquad L = 35\,\mu m

where ``ρ`` = 0.401 Ω per square for M8 and M9 and ``c_9`` is the share of the
strip's width that one rail's M9 straps cover. The lag memories draw about three
times the average density, so that ``c_9 = 0.46`` gives about 6 mV above them.
M8 runs east to west and spreads the current of a bump's 16 µm pad to the M9
straps between bumps, 17 µm on each side, which gives ``ΔV_8`` of about 1 mV above
the lag memories at the same cover.

The LEF's spacing table asks 0.5 µm between straps from 0.5 µm wide and 1.0 µm
between straps from 1.0 µm wide, at these parallel run lengths, so wide straps
give less metal than narrow ones: 2.0 µm straps with 1.0 µm spacing cover 33%
a rail, while 0.48 µm straps, which need 0.04 µm, cover 46% at a 1.04 µm pitch.
Both M8 and M9 therefore alternate VDD and VSS straps of 0.48 µm at 0.52 µm
steps.

The sign-off's analysis draws each partition's current at the middle of each of
its 17 supply straps a rail, so at mid-height every strap takes 2.4 mA a rail
through the few stacks near that point. The stacks from M8 down to the
partitions' M5 straps are therefore full, with up to six cut rows on V5, V6
and V7 under a 0.48 µm M8 strap. Their M6 and M7 pads stay under the 640 nm
rule of M6. Elsewhere a stack from M8 to M5 has two cut rows, so that its M6
and M7 pads are 0.11 µm tall and M6 stays open for the top's signals between
the stacks. Such a stack is about 14 Ω (5.9 Ω, 4.1 Ω, 4.1 Ω). Over each lag
memory a grid of its own adds M5 straps every 1.08 µm a rail, so that the
memory's M4 supply bars reach a strap within 0.54 µm and the memory has about
250 stacks a rail.

==============================  =================  ========  ===========
Layer                           Width and pitch    Cover     Connection
==============================  =================  ========  ===========
M9 (supply pins)                0.48 µm, 1.04 µm   46%       V8 arrays
M8                              0.48 µm, 1.04 µm   46%       M5 by stacks
M5 over a lag memory            0.12 µm, 1.08 µm   11%       M4 bars
M5 of the top region            0.12 µm, 5.4 µm    2%        M2 rails
Partition pins (M5)             0.12 µm, 5.4 µm    2%        full stacks
==============================  =================  ========  ===========


Scan
====

The design has full scan with the ASAP7 scan flip-flop (``SDFH``, whose output
is inverted) and engine clock gates (``ICG``) whose test enable is
``scan_en``. Flip-flops are swapped after the floorplan and stitched by
location after the first global placement. Each partition has two chains. The
top has eight chains, each made of one partition chain and one eighth of the
flip-flops of the top level, which makes the chains about equal in length. A
chain passes from one clock tree to another only through a lockup latch
(``DLLx1``).
The reset synchronizer flip-flops are not scanned, nor, from release 1.3, are
the spare flip-flops, whose ``SE`` is tied low. Until stitching,
``scan_out`` is tied low in the RTL.


Release 1.1: lag-memory clock gating
====================================

Release 1.1 gates the two clock pins (``rclk``, ``wclk``) of each of the
sixteen lag memories with the memory's read and write enables. In release
1.0.1 both pins of every ``fakeregfile_128x64`` take every edge of
``core_clk``, and their internal power is 96.9 mW of the top's 246.7 mW on the
workload run. The change is a functional ECO on the routed top of release
1.0.1. The partitions are not touched and keep their release views and
sign-off. The macro acts only on an edge at which its enable is asserted. A
gated pin therefore loses only edges on which nothing happens, and the
function, the readout and the testbench stay as released.


Memory clock gates
------------------

The RTL change is a patch in ``eco/`` on the following modules.

=========================  ===========================================================
Module                     Change
=========================  ===========================================================
``acs_memory_clock_gate``  New wrapper of one ``ICGx8DC_ASAP7_75t_L``, with the ports
                           ``clk``, ``enable``, ``test_enable`` and ``gated_clk`` of
                           ``acs_clock_gate``
``acs_regfile_2p``         New input ``test_enable``. ``u_read_gate`` drives ``rclk``,
                           enabled by ``read_enable``, and ``u_write_gate`` drives
                           ``wclk``, enabled by ``write_enable``
``acs_accumulator``        New input ``scan_en``, wired to ``test_enable`` of its four
                           banks
``breezeway_acs``          ``scan_en`` port wired to each accumulator
=========================  ===========================================================

The enable of each gate is the net that drives ``ren_in`` or ``wen_in``. The
gate and the macro sample it at the same rising edge, and the macro sees an
edge exactly in the cycles in which it acts. The engines' ``acs_clock_gate``
keeps its ``ICGx1_ASAP7_75t_R``. A memory gate drives one macro clock pin of
25 fF, which ``ICGx1`` would give 357 ps of transition at SS, above the
227 ps maximum transition of the macro's view. The wrapper names the final
size because ``ICG*`` cells are don't-use for the flow's repair.

The delays below are read from the Liberty tables, rising output, with the
macro pin at the 25 fF of its view (estimates, because the view is typical
only and abstract). SS is ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``,
``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and
``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz`` (0.63 V, 100 C), and FF the
``FF`` files of the same names (0.77 V, 0 C). The input transition is 80 ps at
SS and 40 ps at FF unless a row gives another.

=======================  =============================  ==================  ==================
Cell                     Load                           SS delay, slew      FF delay, slew
=======================  =============================  ==================  ==================
``BUFx16f_ASAP7_75t_L``  both macro pins, 50 fF         51.0 ps, 49.6 ps    26.1 ps, 27.3 ps
``BUFx16f_ASAP7_75t_L``  two gate clock pins, 11.5 fF   36.4 ps, 19.5 ps    19.0 ps, 11.3 ps
                         (SS) and 13.6 fF (FF)
``ICGx8DC_ASAP7_75t_L``  one macro pin, 25 fF, input    33.2 ps, 40.3 ps    17.9 ps, 19.2 ps
                         20 ps
``ICGx8DC_ASAP7_75t_L``  one macro pin, 25 fF           39.7 ps, 41.9 ps    19.2 ps, 19.4 ps
``ICGx1_ASAP7_75t_R``    one macro pin, 25 fF           189.4 ps, 356.9 ps  78.5 ps, 149.5 ps
=======================  =============================  ==================  ==================

The clock pin of ``ICGx8DC`` is 5.75 fF at SS and 6.80 fF at FF, against
2.26 fF and 2.71 fF for the input of ``BUFx16f``.


Place in the clock tree
-----------------------

In release 1.0.1 the macro clock pins are detached while the tree is built.
Each macro then hangs on a ``BUFx16f_ASAP7_75t_L`` of its own
(``clock_macro_0`` to ``clock_macro_15``), which
``flow/common/clock_leaves.tcl`` places beside the register leaf buffer
nearest to the macro and feeds from the net one level above that leaf. The
buffer drives both clock pins.

In release 1.1 the buffer stays and drives the two gates of its macro, which
are placed beside the macro's clock pins (``rclk`` and ``wclk`` lie 0.14 µm
apart on the same edge). The feed nets, the inputs of the sixteen buffers and
all register clocks keep their release timing, and no existing cell
is removed or moved. The buffer's load drops from both macro pins to the two
gate clock pins, and each 25 fF pin hangs on a short stub from its gate.

=============================================  ===========  ===========
Change of the macro pin's arrival (estimate)   SS           FF
=============================================  ===========  ===========
``BUFx16f``, 50 fF to the two gate pins        -14.6 ps     -7.1 ps
``ICGx8DC`` into 25 fF, input 20 ps            +33.2 ps     +17.9 ps
Change from the cells alone                    +18.6 ps     +10.8 ps
=============================================  ===========  ===========

The wire from each buffer to its macro now carries about a quarter of its
former load, which takes back most of the 8 to 40 ps that this wire adds at
SS on the release layout (timed on the layout of ``runs/r15_release.rst``
with its extraction).
On that layout the earliest sink of the top's tree is a macro pin at both
corners (``wclk`` of slice 1, bank 3, at 437.3 ps at SS and 281.2 ps at FF,
late arrival), and the latest at FF is one too (``rclk`` of slice 3, bank 3,
at 351.0 ps). At FF a later macro pin therefore widens the top's skew, and a
bank whose long wire gains more than the gate adds arrives earlier than in the
release. With the wire gains above, the skew stays under about 82 ps at both
corners, against the limit of 100 ps. The top has 87.8 ps of insertion
headroom and 29.7 ps of block-wide skew headroom at SS (507.2 ps and 70.3 ps,
where the earliest sink is not a macro pin). The clock figures of the ECO
layout give the measured skew at both corners. The release's worst
hold slack at FF on the timed macro inputs (80 a macro, with the write mask
tied high) is +16.3 ps (``wdata_in`` of slice 0, bank 2), which covers the
+10.8 ps without hold buffers.

The gates are not placed in the buffers' place on the feed nets. Each pair of
gates would load its feed net with 9.2 fF more at SS (10.9 fF at FF) than the
buffer it replaced, and the sixteen buffers share three feed nets. With the
load taken as lumped and an input transition of 40 ps, the driver tables give
the following, and the leaf buffers on these nets, with their registers, would
follow the same delay.

==========================================  ========================  =======  ===========  ====================  ====================
Feed net (release layout)                   Driver                    Macros   Load at SS,  SS delay              FF delay
                                                                               and added
==========================================  ========================  =======  ===========  ====================  ====================
``clknet_3_0_0_clock_top_region_output``    ``BUFx12f_ASAP7_75t_L``   1        43.1 fF +    42.8 ps to 47.0 ps    24.3 ps to 26.7 ps
                                                                               9.2 fF
``clknet_3_1_0_clock_top_region_output``    ``BUFx5_ASAP7_75t_R``     5        23.3 fF +    70.0 ps to 129.9 ps   38.9 ps to 68.3 ps
                                                                               46.2 fF
``clknet_3_2_0_clock_top_region_output``    ``BUFx12f_ASAP7_75t_L``   10       62.1 fF +    51.3 ps to 92.5 ps    29.5 ps to 53.1 ps
                                                                               92.4 fF
==========================================  ========================  =======  ===========  ====================  ====================

Whole branches of the tree would be up to 60 ps later at SS and 30 ps at FF,
beyond the 29.7 ps of skew headroom, and the feed net of five macros would
reach 207 ps of transition.


Enable timing
-------------

The enables are timed at the gates' clock pins, one gate delay ahead of the
macro pins, and against the gate's setup, which is larger than the macro's.
With the macro pin at its release arrival, an enable path loses the following
at SS (gate clock input 20 ps, enable 40 ps).

=========================================  ==============  ===============
Term                                       Rising enable   Falling enable
=========================================  ==============  ===============
``ICGx8DC`` setup of ``ENA``               84.8 ps         66.5 ps
Macro setup of ``ren_in`` and ``wen_in``   50.0 ps         50.0 ps
(estimate, typical-only view)
``ICGx8DC`` delay into 25 fF (estimate)    33.2 ps         33.2 ps
Loss against the release (estimate)        68.0 ps         49.7 ps
=========================================  ==============  ===============

The loss of each enable depends on its bank's wire from the buffer to the
macro, whose lighter load gains back part of the gate delay, and on the clock
transition at the gate. With 40 ps of wire gain and a clock transition of
40 ps at the gate, the rising loss reaches about 87 ps, so every enable with
less than about 87 ps of setup slack in the release is a candidate for repair.
The ECO times all 32 enables on the released database and again on its own.
At FF the gate's hold of
``ENA`` is -18.4 ps (rising) and -23.9 ps (falling) against the macro's
+50 ps, and the gate's clock pin is 17.9 ps earlier. The enables gain hold
margin. The release's worst setup path at SS (+33.0 ps) ends at a partial-sum
pipeline register, not at an enable. Every enable path of the ECO layout must
still meet setup at SS. A short one is repaired in the ECO by sizing cells of
its cone, and a cell that must move for it is listed under the ``[frozen]``
exceptions with its reason. An enable that repair can't close is a reason for
a further change in the patch, recorded in ``runs/``.


Scan
----

``scan_en`` is the test enable of the 32 memory gates, from the top port through
``acs_accumulator`` to each ``acs_regfile_2p``. In ``shift`` it is 1, and both
ports of each lag memory take each edge, as in release 1.0.1. In
``func`` it is 0 and the enables act. A capture cycle therefore clocks a macro
when its functional enable is asserted. ``test_mode`` does not reach
the memory gates.


Power
-----

The Liberty view of ``fakeregfile_128x64`` charges 1.345 pJ on each rising
and each falling edge of ``rclk`` and ``wclk`` (``internal_power`` of both
pins, the same at both slew indices). A clocked cycle costs 2.69 pJ a pin.
Ungated, the 32 pins take 32 × 2.69 pJ × 1.125 GHz = 96.84 mW, and 96.93 mW
on the workload run, whose clock runs at 0.888 ns. After the ECO a pin costs
2.69 pJ only in a cycle in which its enable is asserted. Every power figure
that follows rests on the view's energy and is an estimate.

At full rate a channel's correlator finishes one lag pair in each of 8,192
cycles of each block of 8,378 cycles. Pair ``p`` of a block goes to bank
``p/128`` of the active buffer, and each bank of the active buffer takes 4,096
beats a block. Every beat is written. A beat is read first, unless it is the
first beat of its pair in the first block of an integration
(``first_block & beat_first`` in ``acs_accumulator``), which applies to 128
beats of each bank. The readout reads each of the 256 pairs of a finished
buffer once, 128 from each bank, one read per issued word (``acs_readout``),
once every ``N`` blocks (``acs_dump_control``). Back-pressure delays these
reads and does not repeat them.

=========================  ===========================  ======================
Port, steady state         Enabled cycles per block     Share of 8,378 cycles
=========================  ===========================  ======================
Active buffer, read        4,096 - 128/N                47.4% at N = 1, up to
                                                        48.9%
Active buffer, write       4,096                        48.9%
Finished buffer, read      128/N                        1.5% at N = 1
Finished buffer, write     0                            0
Eight ports of a channel   16,384                       24.4% on average
=========================  ===========================  ======================

The reads that a first block leaves out equal the readout's reads, and the
average is 24.4% at any ``N``. The workload run of the release sign-off lasts
45,515 ns (51,253 cycles of 0.888 ns). Each channel sees one history-only block
and three correlated blocks at ``N`` = 1, with blocks 1 and 3 in buffer 0 and
block 2 in buffer 1.

=========================  ==================================  ========
Port, workload run         Enabled cycles                      Share
=========================  ==================================  ========
Banks 0 and 1, each port   8,192 (two blocks)                  16.0%
Banks 2 and 3, each port   4,096 (one block)                   8.0%
Eight ports of a channel   49,152 of 410,024                   12.0%
=========================  ==================================  ========

The release sign-off's activity of the workload run shows the same shares:
``ren_in`` and ``wen_in`` are high 16.0% of the time on banks 0 and 1 and 8.0%
on banks 2 and 3.

The gates' power is taken from ``asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib``
(0.7 V, 25 C, the corner of the sign-off's power) by the timer's power
analysis, with the clock running and the output into 25 fF. A gate
takes 0.91 µW while its enable is low, and 4.92 µW of internal power and
13.78 µW of switching power when it is enabled in all cycles. The sixteen
macro buffers, driving two gate clock pins (12.3 fF at TT) and their release
wire instead of both macro pins, drop from 0.63 mW to about 0.28 mW.

==============================================  ==================  ==================
Top power, workload run (estimate)              Release 1.0.1       Release 1.1
==============================================  ==================  ==================
Clock pins of the 16 lag memories               96.9 mW             11.6 mW
Macro clock buffers (16 ``BUFx16f``)            0.6 mW              0.3 mW
Memory clock gates (32 ``ICGx8DC``)             none                0.1 mW
Partitions (4 times 28.9 mW)                    115.6 mW            115.6 mW
SRAM allowance (16 times 1.5 mW)                24.0 mW             24.0 mW
Other cells of the top, lag-memory leakage      9.6 mW              9.6 mW
Top                                             246.7 mW            161.2 mW
==============================================  ==================  ==================

The release figures come from the sign-off of the release layout
(``runs/signoff.csv`` and that run's power of each instance). Release 1.1 takes
161.2 mW on the workload run, 23.8 mW under the goal of 185 mW. In steady
state at full rate the gating saves 73.2 mW of the clock pins' 96.8 mW, and the
gates take 0.17 mW. Even with the steady-state share of 24.4% the workload run
would take 173.3 mW, under the goal.


ECO rule
--------

Release 1.0.1's RTL, constraints and layout scripts stay as they are, and
``make layout`` rebuilds its databases bit for bit. The RTL change is the patch
in ``eco/``, which make applies to a copy under
``build/flow/breezeway_acs_eco1/rtl/``. The copy is synthesized with the
release's settings into ``build/flow/breezeway_acs_eco1/synth.v``.

The ECO is a scripted stage on the released routed top
(``build/flow/breezeway_acs/final.odb``). The routed top is filled, so the
ECO first takes out the filler and decap cells. It adds the 32 gates,
connects each one's clock to its macro's buffer output, its enable to the net
on ``ren_in`` or ``wen_in`` and its test enable to the nearest net of
``scan_en``'s buffer tree, and places them legally beside the macro pins with
all other cells locked. It then times the enables, repairs any short one,
routes the changed nets incrementally, checks antennas and puts the fill back.
The flow's make runs in a work folder of its own,
``build/flow/breezeway_acs_eco1/``, which holds ``final.odb``, ``final.def``
and ``final.gds`` and, under ``results/asap7/breezeway_acs/base/``, the final
report outputs. The release's work folder is only read.

The ECO is signed off with ``signoff/breezeway_acs_eco1.toml``, on the
design ``designs/breezeway_acs_eco1.json`` (the patched copy). It
includes the top's locked limits (``signoff/breezeway_acs.limits.toml``) and
the same bump feed points, and adds a goal of ``power_mw`` at most 185. Its
``[frozen]`` table starts from the released routed top and keeps the ports,
pins, pin order, outline and placement of every existing cell, fill left
out. No cell is removed, and the exceptions list only cells that the enable
repair must move, each with its reason. Sign-off covers both modes and both corners as for the
release, and the project's scripts (clock figures with the gated macro
pins, latency, flat timing, Gray buses, scan shift, reset simulation,
exception proofs and current figures) run on the ECO layout, whose views are
the hand-off of release 1.1.

=============================================  ======================  ==============================
Figure                                         Release 1.0.1           Release 1.1
=============================================  ======================  ==============================
Top power, workload run                        246.7 mW                at most 185 mW (161.2 mW
                                                                       estimated)
Core insertion, block-wide skew                507.2 ps, 70.3 ps       at most 595 ps and 100 ps,
                                                                       with the gated macro pins
Macro clock-pin transition (estimate)          ``BUFx16f`` into 50 fF  ``ICGx8DC`` into 25 fF, below
                                                                       the view's 227 ps
Every other limit and goal                     met                     met, unchanged
=============================================  ======================  ==============================


Release 1.2: the 1,250 MHz grade
================================

Release 1.2 adds a second grade of the block for a 300 MS/s ADC, whose lanes
run at 150 MHz, with the core clock at 1.25 GHz (800 ps). The grade is a new
layout of release 1.1's design (the released RTL with the lag-memory gating
patch) at both levels, in the released outlines and with the released pins and
pin order, so that chip integration can exchange the views without moving
anything. Levels, modes, clocks, port names and netlist modules are those of
the release. Release 1.1 stays the product at 1.125 GHz, and make still builds
it exactly as released. One ``make signoff`` builds and signs off both grades.

=================================  ==================================  ==================================
Item                               Release 1.1                         1,250 MHz grade
=================================  ==================================  ==================================
``core_clk``                       888.89 ps, setup uncertainty        800 ps, setup uncertainty 24.0 ps
                                   26.7 ps
Lane clocks                        137.5 MHz (7,272.7 ps), setup       150 MHz (6,666.7 ps), setup
                                   uncertainty 218.2 ps                uncertainty 200 ps
``apb_clk``, scan shift            10 ns                               unchanged
Port budgets of the block          lanes 2.8 ns at the pin, readout    unchanged
                                   400 ps, APB 4.5 ns
Crossing bound, Gray-bus spread    800 ps, 300 ps                      unchanged
Other limits                       the specification's                 unchanged, in ps, cycles and %
Outlines, pins, pin order          as released                         the released ones, held by a
                                                                       ``[frozen]`` table
Top power, workload run            161.2 mW, goal 185 mW               goal at most 205 mW
=================================  ==================================  ==================================

===========  =================================================  ===================================================
Kind         Partition                                          Top
===========  =================================================  ===================================================
Sign-off     ``signoff/acs_channel_1250.toml``                  ``signoff/breezeway_acs_1250.toml``
Limits       ``signoff/acs_channel_1250.limits.toml``           ``signoff/breezeway_acs_1250.limits.toml``
Design       ``designs/acs_channel_1250.json``                  ``designs/breezeway_acs_1250.json``
Constraints  ``constraints/acs_channel_1250.{func,shift}.sdc``  ``constraints/breezeway_acs_1250.{func,shift}.sdc``
Flow         ``flow/acs_channel_1250/``                         ``flow/breezeway_acs_1250/``
Work folder  ``build/flow/acs_channel_1250``                    ``build/flow/breezeway_acs_1250``
===========  =================================================  ===================================================


Rates
-----

A block of 2,048 samples arrives in 1,024 lane cycles of 6,666.7 ps, which is
6,826.7 ns or 8,533 core cycles of 800 ps. Its four replays take 8,192 core
cycles (6,553.6 ns) at any clock, so the correlator has 341 cycles of headroom
per block, and each job ends before the next block is complete. A sustained
ring overrun needs lanes that run more than 4.2% fast (8,533 / 8,192), which
no bench run reaches at either grade's clocks, so the ring protocol model alone
covers it, as in the release. The readout's drop threshold moves with the
block time, and the case generator stops unless the back-pressure run's
ready-low windows drop exactly the dumps that its table lists at the grade's
clocks. The
workload run still reports 8,192 cycles as ``FIGURE block_cycles``.

====================================  =================================  =================================
Figure                                Release 1.1                        1,250 MHz grade
====================================  =================================  =================================
Core cycles per lane cycle            8.18                               8.33
Block arrival                         7,447.3 ns, 8,378 core cycles      6,826.7 ns, 8,533 core cycles
Four replays                          7,281.8 ns                         6,553.6 ns
Headroom per block                    186 cycles (2.2%)                  341 cycles (4.0%)
Ring writer, one word every           65.5 core cycles                   66.7 core cycles
Readout at ``N`` = 1, four channels   1,028 of 8,378 cycles (12.3%)      1,028 of 8,533 cycles (12.0%)
====================================  =================================  =================================


Elastic buffers and deskew
--------------------------

The elastic buffer (``acs_elastic_buffer``) holds 32 words, and its 6-bit Gray
pointers cross through two-flop synchronizers (``acs_sync``). Its figures
count words, which are lane cycles, except the latency of the core side.

A written word becomes visible at the core side in four steps. Its write
pointer reaches the first synchronizer stage within the 0.8 ns crossing bound
and is captured on the next core edge, or on the edge after if the stage
resolves to the old value. It then passes the second stage, and the word
loads the head register. That takes at most 0.8 ns + 4 core cycles, which is
4.0 ns at the grade and 4.36 ns in release 1.1, 0.60 lane cycle in both. At most one
word of a lane is therefore written but not yet visible. The lane side sees
the read pointer through two stages of its own clock, up to three words late,
whatever the core clock.

While the deskew waits for the later marker, the buffer of the leading lane
holds its marker word, up to 12 words behind it and the one word still in the
synchronizer, which is 14 of its 32 places as in the release. A buffer can
fill only when more than 27 words wait in it, and 12 words of skew stay
covered with 13 places to spare. The deskew's marker hold
(``MARKER_HOLD_WORDS``, 24) counts words and is unchanged. Once aligned, the
deskew pops a pair in the core cycle after both words are visible, 8.33 times
as fast as words arrive.

The stored word is read without a synchronizer, two core edges after the
first stage captures the pointer that announces it, at least 1.60 ns after the
lane edge (1.78 ns in release 1.1). Its path is bounded at 0.8 ns like the
pointer bits, which leaves one core cycle (0.80 ns) to spare.


Gray buses and crossings
------------------------

The read pointer can step on each core edge, and the steps of one bus are at
least 800 ps apart. An arrival spread below 800 ps keeps each captured value a
pointer that was sent, one bit away from the one before. The specification's
spread of 300 ps stays below the core period with 500 ps to spare (589 ps in
release 1.1), and its 800 ps per bit is unchanged. The released partition
measured at most 22.9 ps of spread and 147.6 ps of bit delay at SS
(``runs/r09_gray_buses.rst``). Neither figure depends on the period, and both
are measured again on the grade's layouts. Every crossing bound is 800 ps with
``-ignore_clock_latency``, the specification's figure, and none of them
scales with the period or moves with a rebuilt clock tree.


Constraints and port budgets
----------------------------

The grade's constraints are the release's with the clocks of the table above,
whose setup uncertainty is 3% of each period. ``apb_clk``, the ``shift``
mode, the derates, drivers and loads are the release's, and every exception is
kept with the reason and proof that the integration notes give for it. Budgets
count from the mean clock arrival at the port registers, as in the release. A
``core_clk`` path has 800 - 24 = 776 ps after uncertainty, against
888.89 - 26.7 = 862.2 ps. The partition's budgets on ``core_clk`` are its share
of this, in ps at the slow corner.

The top times each of these paths whole, through the partition's timing view,
and the flat timing of both levels judges them with the derate and the offset
of the mean arrivals on the top's side. A split is therefore taken from the
whole path as timed flat: each side gets its own use and half of what the path
has to spare. The figures come from the flat timing of the grade's first
layout (``runs/r18_grade_first_layout.rst``), whose partition had the shares
that the release's split would give (326, 215 and 218 ps inside).

==============  ===========  ================  =============  ===========  ==========
Ports           Release,     Grade, first      Flat slack,    Grade,       Release
                outside,     layout: use       first layout   outside,     1.1 whole
                inside       inside, outside                  inside       path
==============  ===========  ================  =============  ===========  ==========
``psum_*``      450, 412.2   220.3, 534.7      +21.0          545, 231     +27.8
``status_*``    620, 242.2   185.5, 548.8      +41.7          570, 206     +95.7
``cfg_enable``  620, 242.2   201.4, 489.8      +84.8          532, 244     +69.4
==============  ===========  ================  =============  ===========  ==========

The outside figure is the whole path's 776 ps less the partition's use and the
flat slack, so it holds the top's buffer, wire, register setup, derate and the
20 ps offset. A partition within its share and a top within its own then leave
the whole path positive. The hold side is unchanged (-30 ps for ``psum_*`` and
``status_*``, -20 ps for ``cfg_enable``). The release's split (450 ps outside
for ``psum_*``) did not hold the derate and offset on the top's side, which
its flat timing carried instead (the last column).

The lane inputs keep 2,950 ps at most and -100 ps at least after the lane
clock at the partition's pin, since the PHY's 2.8 ns and the south channel's
150 ps are unchanged. The partition keeps 6,666.7 - 200 - 2,950 = 3,516.7 ps
for them (4,104.5 ps in release 1.1). ``scan_in`` keeps its 355 ps with no
setup check. At the top, ``readout_*`` keeps 400 ps outside, which leaves
776 - 400 = 376 ps inside (462.2 ps in release 1.1), and the APB ports keep
4.5 ns of their 10 ns. The release figures come from the sign-off of the
partition (``runs/r15_release.rst``) and of release 1.1's top
(``runs/r17_release_1_1.rst``).


Netlists and area
-----------------

The outlines are frozen, and the partition's was sized from the first
synthesis at 52% utilization (Floorplan, Partition). The floorplan check holds
the utilization after global placement within one point of 52%, and the
release placed at 52.6%. The remaining 0.4 points of the 10,916.7 µm² core are
about 44 µm², or 1% of the 4,300 µm² of placed standard cells. A new
synthesis at 800 ps maps larger cells, and 1% of growth fails the check.

The grade therefore places the release's mapped netlists, and its cell area
after synthesis equals the release's exactly. The partition places release
1.0.1's synthesized partition netlist (``build/flow/acs_channel/synth.v``,
24,804 cells), and the top places release 1.1's synthesized patched top
netlist (``build/flow/breezeway_acs_eco1/synth.v``, 9,996 cells), which holds
the 32 ``ICGx8DC_ASAP7_75t_L`` lag-memory gates. Utilization is checked after
synthesis and after global placement, as in the release, and the partition
must read the release's figures (52.6% after global placement).

The timing gain comes from steps that keep this area. In the kit the SLVT and
LVT cells have the size of the RVT cells (all 212 masters of each cell LEF),
and the threshold-voltage swap moves no area. Sizing and buffering follow in
the repair after global placement, after the utilization is taken, and the
legalizer places them in the frozen outline, as in the release.


Timing gap
----------

Every ``core_clk`` path loses 88.9 ps of period and gets 2.7 ps of uncertainty
back, 86.2 ps in all. The release's worst setup slacks at SS become the
following before any repair at the grade's clock (estimates). The flat figures
come from the flat timing of release 1.1's layouts.

=========================================  ========  ========  ==================================================
Level                                      Release   Grade     Worst path
=========================================  ========  ========  ==================================================
Partition (``runs/r15_release.rst``)       +20.3 ps  -65.9 ps  partial sum of ``u_correlator.g_engine[12]``
Top (``runs/r17_release_1_1.rst``)         +33.0 ps  -53.2 ps  ``psum_pair[4]`` of ``u_channel0`` into the
                                                               channel pipeline register of slice 0
Flat (``runs/r17_release_1_1.rst``)        +15.1 ps  -71.1 ps  the same engine path in ``u_channel0``
Flat, across a partition boundary          +27.8 ps  -58.4 ps  drain register of ``u_channel0`` to the channel
                                                               pipeline register of slice 0
=========================================  ========  ========  ==================================================

Every endpoint with less than +86.2 ps of release slack must gain. In the
sign-offs of ``func`` at SS these are 244 of the partition's 12,689 setup
endpoints and 199 of the top's 5,367 (release 1.1), in the classes below. The figures of
paths from the lag memories' read data rest on the memory's typical-only view
and are estimates. The partition's five port paths keep positive slack with
their new shares.

=========  =====  ========  ========  ===============================================================================
Level      Count  Release   Grade     Endpoints and their sources
=========  =====  ========  ========  ===============================================================================
Partition  239    +20.3 ps  -65.9 ps  partial-sum registers of the lag engines (``g_engine[*].u_engine.partial``),
                                      from the product operands, the reference sample and ``window_open``
Partition  1      +33.0 ps  +8.8 ps   ``u_deskew.enable`` from ``cfg_enable``
Partition  4      +57.8 ps  +30.6 ps  ``status_block_end``, ``status_marker_error``, ``status_block_drop``,
                                      ``status_busy``
Top        26     +33.0 ps  -53.2 ps  partial-sum pipeline registers (``slice[*].u_psum_pipe``) from ``u_channel0``
                                      and ``u_channel1``, and one from ``psum_last`` of ``u_channel2``
Top        134    +39.9 ps  -46.3 ps  readout skid registers (``u_readout.skid_data``) from the lag memories'
                                      read data
Top        5      +53.6 ps  -32.6 ps  readout skid registers from ``u_readout.fetch_channel``
Top        27     +58.8 ps  -27.4 ps  ``readout_data`` and ``readout_last`` from ``readout_ready`` (400 ps outside)
Top        1      +69.4 ps  -16.8 ps  ``cfg_enable`` of ``u_channel0`` from ``u_register_file.channel_enable``
Top        6      +73.8 ps  -12.4 ps  accumulator write data from the lag memories' read data
=========  =====  ========  ========  ===============================================================================

The 5% derate applies late on the launch clock and early on the capture
clock. On the flat partial-sum path the two clocks share only the trunk near
the east edge, so derate costs about 0.05 × 2 × 550 ps = 55 ps (an estimate,
6.9% of the period), which the release's slacks already carry. The figures
also assume that the rebuilt trees keep release 1.1's latencies at both ends
of each path. Release 1.1's block-wide skew is 76.6 ps at SS, and a tree that
spends the specification's 100 ps would cost a path up to 23.4 ps more.

The time comes from these steps, in this order:

1. Timing-driven placement at 800 ps.
2. SLVT cells on the critical cones, which the repair swaps for their RVT and
   LVT cells within the 25% limit.
3. Sizing and buffering.
4. Placement of the partition's drain output registers and the top's channel
   pipeline registers. Buffering at the partition's ``psum_*`` pins counts only
   where it takes more from the top's wire than it adds inside.

Each level is closed with the flat figures as its target, since flat timing of
release 1.1 read 5.2 ps worse than each level alone on both worst classes. The
repair keeps setup margin for that, and the flat timing of both modes is part
of the grade's sign-off.

A class of paths that cannot close physically may be retimed by a patch of the
grade in ``eco/``, applied after release 1.1's. The partial-sum path has one
spare cycle (6 of the 7 allowed), but only after the sum leaves its lane: a
register inside a lane's multiply-accumulate adds at least 1,024 scan
flip-flops (373 µm², 56.0% utilization) and does not fit the frozen outline.
The engines' class must therefore close by steps 1 to 3. Each such change
names the report that calls for it, and the locked testbench runs unchanged on
the patched copy.


Vt plan and hold
----------------

The partition offers LVT, RVT and SLVT cells, as in the release. The top
offered LVT and RVT only, and the grade's top offers SLVT to the repair as
well. Flip-flops and clock buffers come from the first Vt named (LVT), as in
the release. The specification allows SLVT on 25% of the cells at each level,
which on release 1.0.1's final layouts is 6,487 of 25,949 cells in the
partition (4.2% used) and 5,241 of 20,964 at the top (none used).

SLVT cells are faster at FF as well, and each swap shortens hold paths.
Release 1.1 has +4.9 ps of hold at FF at the top (``wdata_in[4]`` of bank 2 of
channel 0) and +5.6 ps in flat timing, and the partition's worst hold is
+9.9 ps. Hold repair therefore runs after each setup repair's swap, timed at
FF in both modes: after the clock tree, at global route, and in the ECO stage
on the routed database, which repairs ``func`` and then ``shift`` and times
both modes again. The hold margin is the release's, 10 ps in the flow.


Clock trees
-----------

The trees keep the release's structure and the specification's budgets in
picoseconds (595 ps of core insertion, 80 ps of skew in a partition and 100 ps
across the block, 350 ps and 80 ps for each lane tree). They are built to
release 1.1's latencies so that the slacks above carry over. The partition's
tree is built by the release's scripts. The top's trunk and binary tree are
built by the release's script to the release's latency at each partition pin
(295.1 ps at SS, of the top tree's 300 ps share) and at the top region.

The lag memories' gates are in the grade's netlist. Their clock pins come off
the clock while the tree is built, as the macro clock pins do in the release.
Each gate then takes its clock from a strong buffer of its own, placed beside
the nearest register leaf and fed one level above it
(``flow/common/clock_leaves.tcl``), and the gates stand beside the macro clock
pins and drive them, as in release 1.1's ECO layout. The tree builder would
spend skew on setup across the top region's registers, which at 800 ps
spread them over 165 ps, so its skew is bounded at 45 ps there, which with the
partitions' 20 ps and the offset of their mean stays within the block's
100 ps. The trees are judged on
propagated clocks once they are built, and by the project's clock figures at
both corners beside release 1.1's.

========================================  =============  ==================================
Figure                                    Limit          Release 1.1, SS and FF
========================================  =============  ==================================
Core insertion                            595 ps         513.5 ps, 349.7 ps
Top tree at a partition pin               300 ps share   295.1 ps at SS
Core skew in a partition                  80 ps          42.1 ps at SS
Core skew across the block                100 ps         76.6 ps, 58.8 ps
Lag-memory clock pins, change from 1.0.1                 +5.6 to +21.7 ps, -7.8 to +11.5 ps
Lane insertion, lane skew                 350 ps, 80 ps  105.8 ps, 6.0 ps at SS
========================================  =============  ==================================

The insertion at the partition pins, the skew in a partition and the lane
figures come from ``runs/r08_release_signoff.rst``, whose trees release 1.1
keeps, and the others from ``runs/r17_release_1_1.rst``.


Power and IR drop
-----------------

Dynamic power scales with the clock, by 888.89 / 800 = 1.111 at the same
activity per cycle. The 1.5 mW that the specification adds for each of the 32
SRAMs (16 ring banks in the partitions and 16 lag memories) does not scale.
The estimate below scales release 1.1's power on the workload run
(``runs/r17_release_1_1.rst``).

===================================================  ===========  ===================
Top power, workload run                              Release 1.1  1,250 MHz grade
                                                                  (estimate)
===================================================  ===========  ===================
Partitions' cells and ring banks (4 × 22.9 mW)       91.6 mW      101.8 mW
Top's cells, memory gates and lag memories           21.6 mW      24.0 mW
SRAM allowance (32 × 1.5 mW)                         48.0 mW      48.0 mW
Top                                                  161.2 mW     173.8 mW
===================================================  ===========  ===================

With all terms scaled the top would take 161.2 × 1.111 = 179.1 mW. The SLVT
cells add leakage and input capacitance. Their leakage at the power corner
(TT, 25 C) is about 14 nW a cell in the partition's sign-off power of
``runs/r15_release.rst``, and 25% SLVT at both levels adds under 0.5 mW. The
goal of 205 mW is release 1.1's bound of 185 mW per core cycle
(185 × 1.111 = 205.6 mW), about 31 mW over the estimate.

The grid is unchanged. The top's static drop, 1.66% of its 2% share in
release 1.1, is set at the middle of ``u_channel0``'s supply pins, where the
partitions' current comes down, and it grows with that current. A partition
takes 22.9 × 1.111 + 6.0 = 31.4 mW against 28.9 mW, which raises the top's
drop by 1.088 to about 1.81%, or to 1.84% with all terms scaled. The
partition's 0.53% grows in the same way to about 0.58% (0.59%) of its 1%.
Their sum is at most 2.43% of the 3% per rail.


Verification and sign-off
-------------------------

The bench takes its clock periods from each case's parameters. The grade runs
a copy of each of the twelve released bench runs at the grade's clocks
(800 ps core, 6,666.7 ps lanes, 10 ns APB), with the timing of its events
that follows from them, made by the project's case generator
(``tests/gen_cases.py``) into a folder of its own under ``tests/cases``. The
released cases and ``tests/cases/offsets.csv`` are locked and stay as they
are. The copies include the workload run, which gives the block cycles and the
activity for the grade's power, each reset alone in mid-traffic with an access
in the first cycle after it ends, the marker errors, back-pressure with
overrun, and the lane offsets and skews at 8.33 core cycles per lane cycle.

The grade's sign-off configurations have the release's modes, crossings and
allowances and include the grade's locked limits. Each adds a ``[frozen]``
table that starts from its level's released routed database (release 1.0.1's
partition, and release 1.1's top from ``build/flow/breezeway_acs_eco1``) and
keeps the ports, pins, pin order and outline. The top's configuration reads
the grade's partition views and adds a goal of ``power_mw`` at most 205. The
project's own target scripts run on the grade's layouts as on the release's.
The grade is signed off when its two configurations give SIGNOFF PASS and
those scripts pass in the same ``make signoff`` as the release.


Release 1.3: spare cells
========================

Release 1.1 (release 1.0.1's partition and the gated top) is the 1.125 GHz
product, and neither of its levels has a spare cell. Once the base layers of a
chip are made from a release, a later change can be wired only in metal and
only with cells that are already there. Release 1.3 puts groups of spare cells
into both levels of release 1.1 by a scripted ECO on each level's released
routed database. The function, the RTL, the outlines, the pins and the place of
every existing cell stay those of release 1.1. The 1,250 MHz grade is not
changed.

Spare group
-----------

A group holds the cells that small logic fixes use, in the common threshold
of the design (RVT) and at the drive of the surrounding logic. The flip-flop
is the design's own scan flip-flop in its common threshold (``SDFHx1`` in RVT,
as 5,820 of the partition's 6,155 flip-flops and 1,666 of the top's 1,911), so
that a fix can add a register or a pipeline stage of the kind that the design
already has.

=================  =====  ===============================================
Cell               Count  Use in a fix
=================  =====  ===============================================
``INVx2``          2      inversion, polarity of an enable
``BUFx2``          1      delay on a short hold path, a split load
``NAND2x1``        2      gating, decode, with an inverter AND
``NOR2x1``         2      gating, decode, with an inverter OR
``AOI22x1``        1      a two-way multiplexer with an inverter
``OAI22x1``        1      a two-way select of low-active terms
``XNOR2x1``        1      a parity bit, a compare of two bits
``SDFHx1``         1      a register or a retiming stage
``TIELOx1``        3      holds every data input of the group at 0
=================  =====  ===============================================

A full group thus has 11 logic cells, 24 data inputs and one clock pin, and 14
cells with the tie cells. Its cells stand in three rows of about 2 µm each. Each row
starts with its own tie cell, which drives the data inputs of the cells of that
row (7, 8 and 9 pins), so that every tie net stays within about 3 µm. No
output of a spare drives a net.

The spare flip-flop's ``D``, ``SI`` and ``SE`` are tied low. Its clock pin is
connected to the leaf net of ``core_clk`` that clocks the nearest register of
that level, gated or not (an engine's gated leaf is a leaf of the same tree),
because a flip-flop with a tied clock is an unclocked register, which the
sign-off's constraint check fails. Each spare flip-flop is therefore a sink of
the core tree, with about 0.6 fF of pin load and a clock wire to its leaf, and
it counts among the registers of the insertion and skew figures.

A group holds its flip-flop only where a register clock pin lies within
20 µm of the group's point. Its wire then adds at most about 4 fF to a leaf of
20 to 40 fF. Farther out, a spare flip-flop would stand at the end of a long
wire, later than every register it could serve. The north channel above the
partitions holds only repeaters and lockup latches, and parts of the top
region near the lag memories hold few registers, so some groups there have no
flip-flop (13 cells). A first build that gave every group its flip-flop put
five of them on one leaf over 300 µm of the north channel, and the top's
insertion read 626.7 ps and its skew 170.2 ps at SS, over the 595 ps and
100 ps limits. The stage reports each spare flip-flop's distance to the
nearest other register on its leaf, and the spare check fails a group without
one if a register stands within 17 µm of its centre (the 20 µm less the
group's spread). The spare flip-flops are not in any scan chain, since
``SE`` is tied low, and the scan section lists them beside the reset
synchronizers as registers outside the chains.

Every spare carries a name that starts with ``spare_``, followed by the group
and the cell (``spare_3_2_nand2_0``, ``spare_top_5_1_flop``,
``spare_north_4_tie_1``), and is ``dont_touch``, so that timing repair does
not use, size or remove it. A tie net is named after its group and row
(``spare_3_2_low_1``), because a net may not share its name with a cell in the
netlist.

Count and placement
-------------------

The groups stand on a grid whose tiles are derived from the rows by query: the
box of each area comes from the core and the macros of the database, and the
grid is the smallest one whose tile's half width plus half height stays 0.5 µm
inside the reach. The reach of a logic cell (a standard cell that is not a
spare, tap, tie, filler or decap) is the Manhattan distance from its centre to
the centre of the nearest group's box, measured on the legalized layout by the
spare check. The 0.5 µm is a margin for the group's own position, not its
size: a group's cells lie within about 2.6 µm of its centre, so a fix reaches
a spare cell within the reach plus that.

.. math::

   \frac{W}{2 n_x} + \frac{H}{2 n_y} \le R - 0.5\,\mu m

The reach ``R`` is 20 µm in the partition, where the logic is dense. It is
40 µm at the top, whose logic is about a tenth as dense. A tile whose centre
falls on a macro or its halo (the rows' 1.08 µm) takes the nearest free point
beside it, 3 µm outside the halo, unless another group already stands within
10 µm of that point. The tiles with a free centre are placed first and the
others after them, each in grid order, so the result repeats exactly.
The cells of a group then move to the nearest free sites by the legalizer,
with every other cell locked, so that they take sites of fill only.

The north channel of the top holds the channel pipeline registers of the
partial-sum path, where the worst flat setup path ends, and lies up to 390 µm
from the top region. It therefore gets groups of its own on its centre line, at
the largest pitch not above 68 µm over the length whose rows hold logic. A
metal fix on a channel pipeline register is then at most 34 µm of wire along the
channel and 5 µm across it from a group. The south channel holds only the lane
port buffers and the gaps between the partitions only clock and port buffers,
so neither gets groups, and their buffers and inverters are left out of the
reach. Any other cell there is judged like the rest (one channel pipeline
register stands in a gap between partitions, 36.2 µm from a north-channel
group). The top
region's box spans the partitions' height east of them, and the rows north of
it belong to the north channel's line. The rows south of it hold no cell today,
and a cell placed there later is judged against the top region's groups.

=========================  ======================  ============  =======  ======
Area                       Box                     Grid or line  Groups   Reach
=========================  ======================  ============  =======  ======
Partition core             91.48 by 119.34 µm      5 by 6        27       20 µm
Top region                 306.36 by 121.50 µm     8 by 3        24       40 µm
North channel              648.9 µm of logic       pitch 64.9    10       40 µm
=========================  ======================  ============  =======  ======

In the partition three tiles of the west column fall on ring banks whose free
sides hold the groups of their neighbours, so 27 of the 30 tiles get a group:
378 cells, 1.5% of the partition's 25,949 cells and 0.4% of its core area. The
top gets 34 groups, 458 cells, of which 16 groups hold a flip-flop. The
figures of the release run are in the record of that run.

ECO steps
---------

Each level has a stage of its own (``flow/acs_channel_eco2``,
``flow/breezeway_acs_eco2``, with the shared procedures in
``flow/spare_cells``) in a work folder of its own. The partition's stage starts
from release 1.0.1's routed partition, and the top's from release 1.1's routed
top, with the spared partition's views, GDS and timing models in place of the
release's (its abstract and pins are unchanged).

1. The fill is taken out, the groups are created at their points, their inputs
   are tied and each spare flip-flop's clock pin joins its leaf.
2. The spares are legalized with every other cell locked, and set
   ``dont_touch``.
3. The changed nets are routed in a scratch session read from the DEF. There,
   every other net keeps its wires as special wiring, which the router neither
   moves nor rips up. A held net with a shape on M1 or M2 over a connected
   spare pin (a data input, a clock pin or a tie output) or over a spare's own
   M2 (within one wire spacing), or on M1 over an unused output, would leave
   the router no way into the pin, so those nets are routed again as well.
   Every net routed again is listed in the stage's report. The held shapes are
   the wires' own rectangles, end extensions included.
4. The new wires are written into the database path by path, and the wiring is
   checked for opens.
5. Both modes are timed at SS and FF on extracted parasitics, and repaired
   where a mode misses (the release's repair rounds, func first, then shift).
   A repair round places its new and resized cells with every other cell
   locked, routes the nets of those cells again with the router's incremental
   mode and extracts again. A repair cell is listed by the changes report, and
   an existing cell that a resize moves is listed under the ``[frozen]``
   exceptions with its reason. Both modes are then timed without repair, and the flat
   hierarchy is timed in both modes with the other level (release 1.1's top for
   the partition, the spared partition for the top). A miss in any of them stops
   the stage.
6. Fill goes back, antennas are checked and repaired if broken, and the final
   report, the GDS and, for the partition, the abstract and the timing views
   (one corner a session) follow.

Sign-off
--------

Each level has its own configuration (``signoff/acs_channel_eco2.toml``,
``signoff/breezeway_acs_eco2.toml``) that includes the level's locked limits
(the top also the bump feed points) and has the modes, constraints,
crossings, allowances and port budgets of release 1.1's configuration for that
level. Its design names the RTL of release 1.1's level and the locked
testbench. Its ``[frozen]`` table starts from the released routed database of
the level, as make rebuilds it, and keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree``. The sign-off's placement key
judges the existing cells and leaves fill out, as for release 1.1. The
exceptions name the spare flip-flops, which are new sinks of the tree, and
any repair cell on a clock net or moved cell, each with its reason. The top's goal stays ``power_mw`` at most 185 mW.
The equivalence check proves each netlist with spares equal to its RTL, and
the bench runs on it.

The project's spare check reads each level's final database and reports the
groups, their cells by type, the reach of every logic cell (in the top region
and the north channel at the top), that every spare data input is on a tie
cell of its own group and every spare clock pin on a ``core_clk`` leaf, that no
spare output drives a net, that no spare is in a scan chain and that every
spare is ``dont_touch``.

=======================================  ===============  ===============================
Figure                                   Release 1.1      Release 1.3
=======================================  ===============  ===============================
Spare groups                             none             27 in the partition, 34 at the
                                                          top (24 in the top region, 10
                                                          in the north channel)
Reach                                    none             at most 20 µm (partition) and
                                                          40 µm (top) from a group
Existing cells moved or removed          none             none (fill only)
Timing, power, IR drop, clocks           as signed off    every limit met, with the changes
                                                          reported against release 1.1
Top power, workload run                  161.2 mW         at most 185 mW
=======================================  ===============  ===============================

Release 1.3.1: a metal-only change on the spares
================================================

In release 1.3 ``CTRL`` resets to 0xF and ``INTEG`` to 1, so the block starts
correlating as soon as a core reset ends. Every channel whose lanes run ends
an integration at each correlated block and queues a frame of 257 words before
software has written the integration length. Until ``readout_ready`` rises,
the first of these frames waits and the later ones are dropped, each setting
the channel's dump overrun bit in ``STATUS`` and using up a sequence number.
Release 1.3.1 resets ``CTRL`` to 0x0, so that every channel is disabled after a
core reset until software writes ``INTEG`` and then ``CTRL``. The revision
field of ``ID`` changes too, so that software can tell the two reset values
apart. Nothing else of the function changes.

=====================  ==============  ================  ==============
Register after reset   Release 1.0.1   Release 1.1, 1.3  Release 1.3.1
=====================  ==============  ================  ==============
``CTRL``               0x0000_000F     0x0000_000F       0x0000_0000
``ID``                 0x4143_5301     0x4143_5301       0x4143_5302
=====================  ==============  ================  ==============

An APB reset alone still leaves ``CTRL`` as it is. ``doc/interface.rst`` gives
the start-up order that software must follow.

The change is made as it would be once the base layers of release 1.3 exist:
in metal alone, with cells that are already in the layout. It changes the top
alone (``breezeway_acs_eco3``), whose partitions are release 1.3's spared
partitions as they stand, and starts from release 1.3's routed top. No cell is
added, removed, resized or moved, and the filler cells stay as they are. The
layers that the change leaves alone must be release 1.3's masks, so the stage
first checks the rebuilt DEF of both levels against the digests of release
1.3's release run (``eco/release_1_3_layouts.sha256``) and stops on any
difference.

Deriving the change
-------------------

The RTL change is ``eco/ctrl_reset_zero.patch``, which applies after release
1.1's patch to a copy of ``rtl/``. The patched copy is synthesized with the
release's settings only to compare. An equivalence run of release 1.3's top
netlist against the patched RTL must fail, and the points that it lists are
kept (``make eco3-differences``). The registers are not paired by name in that
run, so the points that it lists are the outputs at which the difference
shows, the partitions' ``cfg_enable`` and the lag memories' inputs behind
them, and not the registers themselves. The registers are read from the RTL
change: the next state of the four ``channel_enable`` registers and bits 1:0
of ``response_data``.

In the routed netlist each enable bit's next state is one ``AO221``, the sum
of a hold term (the register and the inverse of the write strobe), a load term
(the write data and the write strobe) and the reset term (the inverse of the
synchronized core reset), which forces the bit to 1. The RTL resets
synchronously, so the reset value lives in this gate. The change removes the
reset term and gates the other two with the reset:

* The write strobe that drives the load terms of bits 0 to 2 (through one
  buffer) and, inverted, the hold terms of all four bits is widened to the
  strobe or the reset, by a spare NOR and a spare inverter ahead of that
  buffer. The hold terms then read the inverse of the strobe and the reset.
* The load term of bits 1 to 3 takes the write data gated by the reset, from a
  spare NOR of the data register's inverted output and the inverted reset.
* The reset term of bits 1 to 3 is tied low, from the tie cell of the spare
  NOR's own row.
* Bit 0's gate lies about 70 µm west of the others. Its next state is gated
  with the reset at its register instead, by a spare inverter and a spare NOR,
  and its own reset term stays.

The read value of ``ID`` enters bits 1:0 of the response register through an
``AO32`` each, whose first term is the read value, the read strobe and a term
that allows the read (no write and no error). The inverse of the ``ID``
decode (address 0) already exists as a ``NAND2`` on the path of bit 0's read
value. Bit 1's read value is widened by the decode, through a spare inverter
(the decode), a spare NOR and a spare inverter. Bit 0's allow term is cut by
the decode, through a spare NAND and the group's XNOR, whose other input stays
on its tie, as an inverter, because the group's two inverters are taken.

The netlist edit is ``flow/breezeway_acs_eco3/change.tcl``. It finds every
register, gate and net by query from the register names, checks the master of
each gate that it reads, takes for each new gate the nearest free spare of the
type, and moves each pin from its net to the new one. It writes the spares
that it uses, every pin that it moves, the nets to route and the nets to
prune. The edited netlist is proved equal to the patched RTL before any
routing (``make eco3-equivalence``).

Spares used
-----------

The register file lies in the top region near the east edge, with the
enable gates of bits 1 to 3 near (546, 121) µm and the response gates near
(557, 115) µm. The response paths have the least slack of the changed paths,
so they take the nearest group first. A first build that took the enables'
spares first left bit 1's NOR in the next group, 40 µm away, and its path
came within 4.7 ps of the clock at SS.

==========================  ========  ===================================  =======
Spare                       Cell      Function                             Reach
==========================  ========  ===================================  =======
``spare_top_4_2_inv_0``     INVx2     ``ID`` decode                        16.4 µm
``spare_top_4_2_nor2_0``    NOR2x1    bit 1 read value or decode           16.2 µm
``spare_top_4_2_inv_1``     INVx2     bit 1 read value                     16.6 µm
``spare_top_4_2_nand2_0``   NAND2x1   bit 0 allow and not decode           13.4 µm
``spare_top_4_2_xnor2``     XNOR2x1   bit 0 allow term                     12.3 µm
``spare_north_7_nor2_1``    NOR2x1    strobe or reset, inverted            24.0 µm
``spare_north_7_inv_1``     INVx2     strobe or reset                      24.0 µm
``spare_north_7_nor2_0``    NOR2x1    enable bit 1 data and reset          23.2 µm
``spare_top_4_2_nor2_1``    NOR2x1    enable bit 2 data and reset          30.8 µm
``spare_top_3_2_nor2_0``    NOR2x1    enable bit 3 data and reset          35.5 µm
``spare_north_6_inv_1``     INVx2     enable bit 0 next state, inverted    15.9 µm
``spare_north_6_nor2_1``    NOR2x1    enable bit 0 next state and reset    15.9 µm
==========================  ========  ===================================  =======

The reach is the distance from the spare to the gate that it serves, along
both axes. Every reach is within the top's 40 µm.

Layers and routing
------------------

Each metal and via layer that changes is a new mask. The changed connections
run from a register file gate to a group within 40 µm and back, so about 80 µm
at most, which M2 to M4 carry at the top's density. The change may therefore
use M1 to M4 with V1 to V3, chosen before routing. A cell pin lies on M1, and
each V1 via onto it carries an M1 enclosure, so M1 and V1 are always among
them.

A net that only loses pins keeps its wires but for the branches to those pins,
if it has wires above M4 (``flow/breezeway_acs_eco3/prune.py``). A branch is
cut back, shape by shape, to the point at which it meets the rest of the net,
but a shape above M4 stays as a stub of its net, and the script fails if a
remaining pin or shape is left apart. Every other
changed net, new or gaining a pin, has all its wires below M5 and is routed
again in a scratch session read from the DEF, in which every other net is
held as special wiring, with the router held to M2 to M4
(``flow/breezeway_acs_eco3/held_route.tcl``). The new wires are then written
into the database path by path, as in release 1.3. A net that gains a pin and
has wires above M4 stops the edit. Diodes are base-layer cells, so an antenna
violation would be mended by a jumper on a higher layer of the range, and one
on M4 by routing the net's end near the gate on M3 or lower, since M5 is
frozen. The stage checks the antennas and repairs nothing.

Timing is read at SS and FF on the changed registers and on the whole top
before and after the change, both modes are timed on the routed database, and
the flat hierarchy is timed with the spared partitions. The report, GDS,
abstract and views follow as in release 1.3.

Sign-off
--------

``signoff/breezeway_acs_eco3.toml`` includes the top's locked limits with the
bump feed points, and keeps release 1.3's modes, constraints, crossings,
allowances and port budgets, the spared partitions' views and the goal of
``power_mw`` at most 185 mW. Its design names the patched RTL and the patched
testbench copy. Its ``[frozen]`` table starts from release 1.3's routed top as
make rebuilds it and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement``, ``base_layers`` and ``clock_tree``, with no exception. The
sign-off's ``layers`` entry names the layers whose wires, vias and fill must
not change, and fails on any shape that differs on one of them, so it names
every layer above the chosen range (V4 to the pad layer). Probes with the
check showed this: a DEF that had lost one net's wires up to M5 failed on V4
and M5, one that had lost one M3 wire passed, and one that had lost one V6
via failed on M6, V6 and M7. The configuration also holds the cells added,
removed, resized and moved to 0 and the nets rerouted to the edit's count,
and ``make eco3-changes`` compares the names of the nets that differ between
the start and the final DEF with the edit's list.


Release 1.4: ring-bank clock gating in the partition
====================================================

Release 1.4 gates the clock of each ring bank with the bank's own chip enable
in the four partitions of the 1.125 GHz product, as release 1.1 did for the lag
memories at the top. In release 1.3.1 ``acs_sram_sp`` ties the macro's ``clk``
to ``core_clk``, so every bank takes every edge, although it is accessed in
fewer than one cycle in twenty. The change is a functional ECO on release 1.3's
routed spared partition, and the top keeps release 1.3.1's routed layout.
Nothing that software sees changes (``doc/interface.rst``). The 1,250 MHz grade
stays release 1.2's and is not gated.

Power
-----

The Liberty view of ``fakeram7_128x64`` charges 1.345 pJ on each rising and
each falling edge of ``clk``, whether ``ce_in`` is high or not. A bank
therefore takes 2 × 1.345 pJ × 1.125 GHz = 3.03 mW, a partition 12.1 mW and
the sixteen banks of the block 48.4 mW.

Window fetch reads the reference and delayed streams in slots 0 and 5 of each
16-cycle frame (0.125 a cycle) and the priming stream in slot 10 during the
last 191 of the 2,048 cycles of a replay (0.0058). The writer stores one word
every 65.5 cycles (0.0153). Each access goes to one bank, so a partition makes
0.146 bank accesses a cycle and a bank is clocked in 3.7% of cycles. The reads
are counted as if the correlator never idled, which overstates the accesses of
the workload run. The four banks then keep
0.146 × 2.69 pJ × 1.125 GHz = 0.44 mW of their 12.1 mW, which saves about
11.65 mW a partition and 46.6 mW for the block. On the workload run the
partition drops from 28.9 mW to about 17.3 mW, and the top from 161.3 mW to
about 161.3 - 4 × 11.65 = 114.7 mW. These figures rest on the macro's view and
are estimates.

Bank clock gates
----------------

The RTL change is ``eco/ring_bank_clock_gating.patch``, which make applies to a
copy of ``rtl/`` after the patches of releases 1.1 and 1.3.1. It touches the
partition alone. In ``acs_ring_buffer`` each bank's ``clk`` comes from its own
``acs_memory_clock_gate`` (``u_bank_gate``, release 1.1's wrapper of
``ICGx8DC_ASAP7_75t_L``). The gate is enabled by the bank's ``chip_enable``
(``write_hit || read_hit``), and its test enable is ``scan_en``, which
``acs_correlator`` passes to the ring buffer as to the engines' gates.

``chip_enable`` is the net that drives ``ce_in``. The gate and the macro sample
it at the same rising edge, and the macro acts only on an edge with ``ce_in``
high, so the read register of an idle bank holds as before and the function is
the same cycle for cycle. ``return_bank`` stays on the ungated clock. In
``shift`` every bank takes each edge, as in release 1.3.1. Each bank carries
two assertions. ``bank_clock_enabled`` holds that in ``func`` after reset the
gated clock rises only with ``chip_enable`` high, and ``bank_access_named``,
written from the ring buffer's inputs, holds that ``chip_enable`` rises only
for a write or a read that names the bank. The second catches an enable that
is wrong at its source, which the first can't see.

ECO steps
---------

The partition's new level, ``acs_channel_eco4``, has its own stage
(``flow/acs_channel_eco4``) and starts from release 1.3's routed spared
partition (``acs_channel_eco2``) as make rebuilds it.

1. The rebuilt DEF is checked against release 1.3's digests
   (``eco/release_1_3_layouts.sha256``), and the stage stops on any difference.
2. An equivalence run of release 1.3's partition netlist against the patched
   RTL lists the points that differ. The stage stops unless the four banks'
   ``clk`` pins are among them. The run's diagnosis also lists the banks'
   other pins and the registers that take their read data, and leaves some
   points undecided, whose count is printed with the list.
3. The edit script takes fill out, then finds each bank, its clock buffer
   (``clock_macro_N``), the buffer's feed net, the bank's chip-enable net (the
   net on its ``ce_in`` pin) and the ``scan_en`` net nearest the buffer by
   query. It removes the buffer and puts the gate in its place on the same
   feed net, and lists every cell and connection that it changes. The gate
   (2.592 um) is wider than the buffer (1.188 um), so the gates alone are
   legalized, with every other cell locked. No other cell is moved, and the
   spares stay unused. A hold buffer or an enable repair is added only where a
   measured path needs it, and is then listed in the stage's report, the
   ``[frozen]`` exceptions and the ``cells_added`` goal.
4. The edited netlist is proved equal to the patched RTL before any routing.
5. The touched nets, and the nets whose M1 or M2 wires reach over a gate, are
   routed on the partition's layers (M2 to M5, clock nets on M4 and M5, with
   M1 pins) in a session in which every other net keeps its wires.
6. Timing at SS and FF, fill, the GDS, the abstract, the Liberty views at the
   three corners (each corner in a run of its own) and the SPEF follow.

Each bank's 73 inputs meet hold at FF by about the flow's 10 ps margin. A gate
behind the buffer would add about 18 ps at FF and break hold on most of them,
whereas in the buffer's place it keeps the bank pin's release 1.3 arrival
within a few picoseconds. Its clock pin loads the feed net with 5.75 fF at SS
against the buffer's 2.26 fF, so the feed net's other sinks are timed before
and after (``runs/r16_eco1_gates.rst`` shows a feed net slowed by gate loads).
Each bank has a feed net of its own in release 1.3, so one net takes one gate
load. The enable is now timed at the gate, whose ``ENA`` setup is about 85 ps at
SS against 50 ps at ``ce_in``, and whose clock comes a gate delay and the whole
wire to the bank earlier. An enable path loses up to about 115 ps, so release
1.3's ``ce_in`` slacks are listed before the edit and the gates' ``ENA`` slacks
after it.

Top
---

The top of release 1.4, ``breezeway_acs_eco4``, is release 1.3.1's routed top
DEF unchanged, which the stage checks against the digest of release 1.3.1's
release run (``eco/release_1_3_1_layouts.sha256``). A copy of the DEF with one
wire moved must fail that check first. Its GDS
is streamed again with release 1.4's partition GDS, because it holds the
partitions' shapes. The top is signed off as a level of its own, since its
timing, power, IR drop and level checks read the new partition.

Sign-off
--------

``signoff/acs_channel_eco4.toml`` includes the partition's locked limits and
names the patched RTL. Its ``[frozen]`` table starts from release 1.3's routed
spared partition and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``. The ``clock_tree`` key lists each sink with
its driver, so the exceptions name the four gates, the four removed buffers and
the four banks. ``signoff/breezeway_acs_eco4.toml`` keeps the modes,
constraints, crossings, allowances, port budgets and bump feed points of
``breezeway_acs_eco3.toml`` and release 1.3.1's patched testbench copy, and
reads release 1.4's partition views. It has no ``[frozen]`` table, because its
DEF is release 1.3.1's file and the check needs a start that differs from it.
The stage's digest check stands for it. The partition's goals are ``power_mw``
at most 19, ``cells_moved`` 0 and ``cells_removed`` and ``cells_added`` at most
4 (fill left out), and the top's goal is ``power_mw`` at most 120. The goals
are set by the release and were not made to agree: the top's own cells take
about 161.3 - 4 × 28.9 = 45.7 mW, so four partitions near 19 mW would put the
top over 120 mW. Both are judged on the same workload run.

Verification
------------

Release 1.3.1's bench (the locked testbench with its release 1.3.1 patch and
cases) runs unchanged on the patched RTL and on both partition netlists. The
bench reads only ports and can't see a gate that stays open, which the
assertions cover on the RTL. Two mutants applied by hand must be killed: the
gate's enable tied high inside the wrapper (by ``bank_clock_enabled``) and
``chip_enable`` held high (by ``bank_access_named``). The partition's drawn
mutants include the patched ring buffer and gate wrapper. The project's own
script counts each bank's clock edges and accesses on the release 1.4
partition netlist in the workload run and prints each bank's count and duty.
It fails when a bank takes an edge without an access, which an ungated bank
does, and when a channel's accesses exceed the schedule's bound.
Scan shift is simulated on that netlist with every bank clock pin rising on
each shift edge. The clock figures count the gated bank pins, and IR drop and
the other own checks run as for release 1.3.1.

====================================  ================  ========================================
Figure                                Release 1.3.1     Release 1.4 target
====================================  ================  ========================================
Partition power, workload run         28.9 mW           at most 19 mW (about 17.3 mW estimated)
Top power, workload run               161.3 mW          at most 120 mW (about 115 mW estimated)
Ring-bank clock edges                 every cycle       one per access, 3.7% of cycles a bank
Core insertion at SS                  513.5 ps          at most 595 ps, with the gated bank pins
Core skew at SS, partition and block  42.5 ps, 76.6 ps  at most 80 ps and 100 ps, as above
Static IR drop, partition and top     0.53%, 1.66%      at most 1% and 2%, expected lower
Every other limit and goal            met               met, reported against release 1.3.1
====================================  ================  ========================================


Releases 1.4.1 and 1.2.1: elastic-buffer repair
===============================================

Up to release 1.4 and in the 1,250 MHz grade of release 1.2, each elastic
buffer registers the lane word (``input_word``) on the edge that carries it and
writes it into the storage only on the next lane edge. A word therefore
reaches the core side one lane cycle late, and the word of the last edge before
a lane clock stops is never written. A marker pair taken on the last edges of
a burst does not complete its block, so the last block of each burst, and of
an observation, is never correlated. The lane-side assertion on the write
pointer also fires in ``shift`` after a power-up with idle lane clocks, where
the pointer never took a reset and every clock port carries the shift clock.

Releases 1.4.1 (the 1.125 GHz product) and 1.2.1 (the grade) mend both by one
functional ECO on the routed partitions of releases 1.4 and 1.2. The tops keep
their routed layouts. Nothing else of the function changes, so ``ID`` keeps
each release's value.

Change
------

``eco/elastic_buffer_write.patch`` applies to a copy of ``rtl/`` after each
product's own patches (releases 1.1, 1.3.1 and 1.4 for the product, release
1.1 for the grade) and touches ``acs_elastic_buffer`` and ``acs_channel``
alone. The storage takes ``{lane_marker, lane_valid, lane_sample}`` straight
from the lane inputs on a push, and ``input_word`` is gone. A push still needs
``input_open`` as well as ``write_open``. ``input_open`` now follows the lane
side's synchronized reset, one edge late, in place of ``write_open``. A push on
the first edge after a lane reset, when a flush on its way may not yet have
cleared a pointer that has held its power-up state, is therefore still
refused. After any release ``write_open`` first rises when the flush handshake
has ended, and ``input_open`` is high by then, so the first word kept after a
release is the one that release 1.4 kept, and every word from the ninth lane
edge on is kept (interface document, Resets). ``write_gray_step`` is disabled
while ``test_mode`` is 1, which ``acs_channel`` now passes to both buffers.

ECO steps
---------

Both products run the same stage (``flow/acs_channel_eco5``, make rules in
``mk/release_1_4_1.mk``): ``acs_channel_eco5`` starts from release 1.4's
partition (``acs_channel_eco4``) and ``acs_channel_1250_eco5`` from release
1.2's (``acs_channel_1250``), each as make rebuilds it.

1. The start's DEF is checked against the digests of its release run
   (``eco/release_1_4_layouts.sha256``, ``eco/release_1_2_layouts.sha256``).
2. An equivalence run of the start's netlist against the patched RTL must
   fail, and its report must list the twelve ``input_word`` registers as
   having no partner in the RTL.
3. The edit script finds each word register by query. Its inverted output
   drives one inverter, whose output drives the 32 storage multiplexers of its
   bit, and its scan output the next scan input. The inverter becomes a buffer
   of the same width and threshold voltage in the same site (``INVx4`` to
   ``BUFx3``, ``INVx5`` to ``BUFx4``, ``INVx8`` to ``BUFx6f``), fed from the
   net on the word register's data pin, which carries the lane input. The data
   pin of each ``input_open`` register moves to the lane reset net, found on
   the data pin of the core side's lane reset synchronizer. No cell is added,
   removed or moved, and the word registers stay in their scan chains with no
   other load.
4. The edited netlist is proved equal to the patched RTL before routing.
5. The touched nets, and the nets whose M1 or M2 wires reach over a changed
   cell, are routed in a session in which every other net keeps its wires, as
   in release 1.4.
6. Both modes are timed at SS and FF and repaired only where they miss, then
   fill, antennas, the GDS, the abstract, the Liberty views (one corner a run)
   and the SPEF follow.

The storage inputs now take the lane input through one buffer and the
multiplexer. Their hold is set by the lane input budget (data as early as
100 ps before the lane edge at the partition pin), and their setup by the
2.95 ns input delay, against a lane period of 7.27 ns (6.67 ns in the grade).

Tops and sign-off
-----------------

Each top (``breezeway_acs_eco5``, ``breezeway_acs_1250_eco5``) is its
release's routed top DEF, checked against that release's digest, with its GDS
streamed again around the new partition GDS. A copy of the DEF with one wire
moved must fail the digest check first. The four configurations include the
locked limits of their levels and name the patched RTL. The partitions'
``[frozen]`` tables start from the releases' partitions and keep ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree`` with no
exception, and their goals are ``cells_added``, ``cells_removed`` and
``cells_moved`` 0 and ``cells_resized`` at most 12, with release 1.4's 19 mW
power goal on the product's partition. The tops have no ``[frozen]`` table,
as in release 1.4, and keep their releases' power goals (120 mW, 205 mW).

Verification
------------

The benches of releases 1.3.1 and 1.2 run unchanged on the patched RTL and on
the netlists. Two runs are added to a patched copy of the product's bench
(``eco/elastic_buffer_bench.patch``, cases in ``tests/cases/elastic_buffer``)
and run on both products' RTL before and after the repair, where each must
fail before and pass after: lanes that stop right after the marker pair that
completes a block, expecting that block's frame, and ``shift`` entered from a
power-up with idle lane clocks, from random start states with the assertions
on. The own checks of releases 1.4 and 1.2 run on the new layouts.

=====================================  =============================  ================================
Figure                                 Releases 1.4 and 1.2           Releases 1.4.1 and 1.2.1 target
=====================================  =============================  ================================
Word of the last lane edge before a    never written                  written on its own edge
stop
Lane word to storage                   one lane edge after its own    on its own edge
Cells added, removed, moved, resized   -                              0, 0, 0, 12
Every limit and goal                   met                            met, reported against each
                                                                      release
=====================================  =============================  ================================
