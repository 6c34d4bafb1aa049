========================
Breezeway-ACS Interfaces
========================

The top level ``breezeway_acs`` has eight lane inputs, a 64-bit readout port
and an APB3 register port in separate clock domains, and one core clock.
Lane ``N`` belongs to channel ``N/2``, and an even ``N`` is the even lane of
its channel. The sizes below are given for ``LAGS = 512``, where a frame holds
256 lag-pair words. The derivation of the sizes is in the specification
(``doc/plan.rst``).


Top-level ports
===============

Input and output budgets are the delays outside the block. The lane budget
counts from the lane clock at the pin of the block, and the others count from
the mean arrival of the clock at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 14 47

   * - Port
     - Dir
     - Width
     - Clock
     - Function and budget (``func``)
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lane0_clk`` to ``lane7_clk``
     - in
     - 1
     -
     - Lane clocks, 137.5 MHz, asynchronous to each other and to the core
   * - ``lane0_rst_n`` to ``lane7_rst_n``
     - in
     - 1
     - async
     - Lane resets, active low
   * - ``laneN_data``
     - in
     - 4
     - ``laneN_clk``
     - Sample, two's complement. Valid 2.8 ns after ``laneN_clk`` at the pin
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - The sample is valid. Budget as ``laneN_data``
   * - ``laneN_marker``
     - in
     - 1
     - ``laneN_clk``
     - First word of a block. Budget as ``laneN_data``
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 control, 4.5 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address, bits 1:0 ignored, 4.5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data, 4.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, 4.5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Transfer end and error, 4.5 ns
   * - ``readout_data``
     - out
     - 64
     - ``core_clk``
     - Frame word, 400 ps
   * - ``readout_valid``, ``readout_last``
     - out
     - 1
     - ``core_clk``
     - Word present, last word of a frame, 400 ps
   * - ``readout_ready``
     - in
     - 1
     - ``core_clk``
     - Receiver takes the word, 400 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - shift clock
     - Scan chains, used in ``shift`` only. ``scan_out`` is 0 in the RTL

Scan chain ``2c+k`` of the top runs through chain ``k`` of ``u_channel{c}``.
Bit ``c`` of ``CTRL`` drives ``cfg_enable`` of ``u_channel{c}``.


Lane input
==========

Each lane word is taken on a rising edge of its lane clock. A lane clock may
stop between words, and only its edges carry words. Lane word ``k`` of a block
is sample ``2k`` on the even lane and sample ``2k+1`` on the odd lane, for
``k`` = 0 to 1,023. The first word of each block carries
``laneN_marker = 1`` on both lanes of the channel, and the other 1,023 words
carry 0. A word with ``laneN_valid = 0`` counts as sample 0 whatever its data
bits, as in the *EVLA Correlator Chip Requirements and Functional
Specification* (section 5.1, item 6), and its marker bit still counts.

The two lanes of a channel may be offset by up to 12 words in either order.
Channels are independent of each other. Words that arrive while the elastic
buffer of a lane is full are lost, as described below for larger offsets.

A marker that is missing, early or late, or present on one lane only, drops
the block in progress, pulses ``status_marker_error`` and starts a new search
for a marker pair. The first complete block after a search, and the first
after any dropped block, is history-only. It produces no frame data and is
used only as lag history for the next block.

Larger offsets are outside the specification, and the deskew handles them as
follows. While a channel searches, a lane whose next word is a marker holds
it, and the other lane discards its words until its own marker comes. The held
marker is discarded once the other lane has discarded 24 words. When both
lanes enter the search with no words waiting (after a reset or an enable, for
example), markers up to 23 words apart are therefore paired, and the
channel works as it does within the range. Markers 25 or more words apart are
never paired. Each is discarded in turn, the channel stays unaligned (its bit
of ``STATUS[3:0]`` reads 0) and sends no frames, and no marker error or
dropped block is counted, because no block is in progress. At 24 words the
outcome depends on the lane clock phases. Offsets count modulo the block
of 1,024 words, so a lane that is 1,010 words late pairs with the next block
of the other lane.

A lane that gains or loses words while its channel is aligned changes the
offset, and the block in progress ends in a marker error. A marker of the
failing pair stays at the head of its lane, and the other lane's marker is
paired with it if it comes no later than the 24th word after that lane's word
of the failing pair. The channel is then aligned at the new offset at once.
Otherwise the channel searches as above from the next markers. In both cases
the first complete block is history-only, so a channel whose offset returns
within 23 words sends its next frame after at most three blocks.

A lane buffer fills only when more than 27 words wait in it. That happens
while a lane that already had words waiting holds a marker, or while the
channel is aligned at an offset of more than 27 words. The newest words are
lost, and the words already in the buffer are kept. Words lost behind a marker
that is then discarded change nothing, because the search discards them too.
A block that loses a word ends in a marker error, because its next marker
comes early on that lane, so no frame holds samples of a wrong word.


Readout
=======

A word moves at a rising edge of ``core_clk`` at which ``readout_valid`` and
``readout_ready`` are both 1. While ``readout_ready`` is low,
``readout_valid``, ``readout_data`` and ``readout_last`` hold.
``readout_valid`` does not depend on ``readout_ready`` in the same cycle.

A frame is one header word and 256 lag-pair words, 257 words in all, and
``readout_last`` is 1 on its last word alone. Frames are sent in the order
in which their integrations ended. When two channels end an integration in the
same cycle, the lower channel is sent first. Integrations end a fixed number
of cycles after a job start, and jobs start only on the 16-cycle slot frames of
window fetch, so the order of two channels' frames is free when the blocks
that end their integrations complete within 16 core cycles of each other. A
frame is not interleaved with another.

In release 1.4.1 and in the 1,250 MHz grade's release 1.2.1,
``status_block_end`` of a correlated block follows the lane edge of the later
marker of the pair that completes it by 8,216 to 8,232 core cycles, and at
``N`` = 1 with ``readout_ready`` high the header of its frame follows that
``status_block_end`` by 74 cycles.

=======  ===========================================================================
Bits     Header word
=======  ===========================================================================
63:48    Sync pattern ``16'hA5C3``
47:32    Dump sequence number of this result
31:30    Channel
29:16    Blocks integrated (``N`` of this integration)
15:1     0
0        Overrun. One or more earlier results of this channel were dropped since its
         previous kept frame
=======  ===========================================================================

Lag-pair word ``p`` (``p`` = 0 to 255, in order) is ``{S(2p+1), S(2p)}``, with
``S(2p)`` in bits 31:0. Each sum is a 32-bit two's complement lag sum over the
``N`` correlated blocks of the integration, defined in the specification.

Each channel numbers its ended integrations from 0 after core reset, in 16
bits that wrap. An integration ends after the ``psum_last`` beat of its
``N``-th correlated block. Its result is kept and queued if the previous kept
frame of the channel has been read completely out of the lag memory when that
beat reaches the accumulator. Because the readout reads at most five words ahead
of the port, this is the case at the latest once the last word of that frame has
been transferred. Otherwise the result is dropped and its sequence number is
used up. The dump overrun bit of the channel in ``STATUS`` is then set, and
the overrun bit is sent in the next kept frame of the channel and cleared. A
dropped result leaves no partial frame, and with ``readout_ready`` always high
no result is dropped.


Register port
=============

The register port is APB3. An access has at least one wait state, because
the registers lie in the core domain and each access crosses a request and
acknowledge handshake. An access outside reset completes after at most eight
wait states, because the request crosses into the core in under one
``apb_clk`` cycle and the acknowledge returns through two synchronizer stages
in at most three. Accesses around a reset are described under Resets.

Bits 1:0 of ``apb_paddr`` are ignored. The channel registers repeat at a
stride of 0x10 for channels ``c`` = 0 to 3. Unused bits of a register read 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 13 11 9 52 15

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:8] ``24'h41_4353`` (ASCII ``ACS``), [7:0] revision
     - 0x4143_5302
   * - 0x004
     - ``PARAM``
     - RO
     - [15:0] ``LAGS``, [19:16] channels (4)
     - 0x0004_0200
   * - 0x008
     - ``CTRL``
     - RW
     - [3:0] enable of channels 3 to 0
     - 0x0000_0000
   * - 0x00C
     - ``INTEG``
     - RW
     - [13:0] integration length ``N`` in correlated blocks (1 to 16,383)
     - 0x0000_0001
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - [3:0] aligned (RO level), [7:4] marker error, [11:8] ring overrun,
       [15:12] dump overrun. Bits 15:4 are sticky and cleared by writing 1.
       Bit ``c`` of each field belongs to channel ``c``
     - 0
   * - 0x100 + 0x10*c
     - ``CH_BLOCKS``
     - RO
     - [15:0] correlated blocks (``status_block_end``), [31:16] dropped
       blocks (``status_block_drop``)
     - 0
   * - 0x104 + 0x10*c
     - ``CH_BUSY``
     - RO
     - [15:0] ``status_busy`` cycles of the last block to end
     - 0
   * - 0x108 + 0x10*c
     - ``CH_DUMP``
     - RO
     - [15:0] next dump sequence number, [29:16] correlated blocks done in
       the current integration
     - 0
   * - 0x10C + 0x10*c
     - ``CH_ERRORS``
     - RO
     - [15:0] marker errors, [31:16] ring overruns
     - 0

The counters are 16 bits wide and wrap. ``CH_BUSY`` counts the cycles with
``status_busy`` high from the cycle after the previous ``status_block_end``
up to and including the cycle of the current one, and is loaded at
``status_block_end``. It reads 8,192 after each correlated block. A prime job
adds nothing to it. ``CH_DUMP[29:16]`` counts a block when its ``psum_last``
beat reaches the accumulator and returns to 0 when an integration ends, so it
reads 0 to ``N``-1.
``N`` is taken from ``INTEG`` at the first beat of an integration, so a write
in mid-integration applies to the next one.

The reset values above are those of release 1.3.1. Earlier releases reset
``CTRL`` with every channel enabled, and software tells them apart by the
revision in ``ID``.

.. list-table:: Reset values by release
   :header-rows: 1
   :widths: 28 36 36

   * - Release
     - ``CTRL`` after core reset
     - ``ID``
   * - 1.0.1
     - 0x0000_000F
     - 0x4143_5301
   * - 1.1 and 1.3
     - 0x0000_000F
     - 0x4143_5301
   * - 1.3.1
     - 0x0000_0000
     - 0x4143_5302

With ``CTRL`` at 0xF after a core reset, every channel whose lanes run ends an
integration of one block at each correlated block before software has written
``INTEG``. Those results are queued or, while ``readout_ready`` is low,
dropped with the dump overrun bit set, so the first frame of the integration
that software asked for can carry the overrun bit and a sequence number other
than 0. Release 1.3.1 keeps every channel disabled until ``CTRL`` is written.

Release 1.4 changes nothing that software sees. ``ID`` stays 0x4143_5302, and
the register map, the reset values and the frames are those of release 1.3.1.
Release 1.4 is told apart by its hand-off alone, whose read-back counts the
four ring-bank clock gates in each partition netlist, and not by any register.
Releases 1.4.1 and 1.2.1 keep the registers, reset values and ``ID`` of
releases 1.4 and 1.2, and deliver the word of a lane's last edge before its
clock stops, as Lane input requires.

.. list-table:: Access results
   :header-rows: 1
   :widths: 44 12 44

   * - Access
     - ``apb_pslverr``
     - Effect
   * - Read of a mapped register
     - 0
     - ``apb_prdata`` is the register
   * - Write of ``CTRL``, ``INTEG`` (bits 13:0 not 0) or ``STATUS``
     - 0
     - Written (``STATUS`` clears the bits written as 1)
   * - Write of ``INTEG`` with bits 13:0 equal to 0
     - 1
     - None
   * - Write of ``ID``, ``PARAM`` or a ``CH_*`` register
     - 1
     - None
   * - Read or write of any other address
     - 1
     - None, ``apb_prdata`` is 0
   * - Any access that starts while ``core_rst_n`` is asserted (see Resets)
     - 1
     - None, ``apb_prdata`` is 0

``apb_prdata`` is 0 whenever ``apb_pslverr`` is 1 and during writes. A read
returns all 32 bits of a register as they stood in one core cycle.


Partition ports
===============

The channel partition ``acs_channel`` has these ports. Every ``psum_*`` and
``status_*`` output is driven straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock and asynchronous active-low reset
   * - ``even_clk``, ``even_rst_n``, ``odd_clk``, ``odd_rst_n``
     - in
     - 1
     - Lane clocks and resets
   * - ``even_data``, ``odd_data``
     - in
     - 4
     - Sample
   * - ``even_valid``, ``even_marker``, ``odd_valid``, ``odd_marker``
     - in
     - 1
     - Valid and marker of each word
   * - ``psum_valid``
     - out
     - 1
     - A beat is present in this cycle
   * - ``psum_pair``
     - out
     - 8
     - Global lag pair ``p = g*PAIRS + j`` (0 to ``LAGS/2 - 1``)
   * - ``psum_data``
     - out
     - 28
     - [13:0] partial sum of lag ``2p``, [27:14] of lag ``2p+1``, signed
   * - ``psum_first``
     - out
     - 1
     - The beat belongs to the first 64-sample window of its replay
   * - ``psum_last``
     - out
     - 1
     - Last beat of a block (pair ``LAGS/2 - 1`` in the last window of
       replay 3)
   * - ``cfg_enable``
     - in
     - 1
     - Channel enable, core domain, from ``CTRL``
   * - ``status_aligned``
     - out
     - 1
     - Level, the deskew is ALIGNED
   * - ``status_marker_error``
     - out
     - 1
     - One-cycle pulse on a marker error
   * - ``status_block_drop``
     - out
     - 1
     - One-cycle pulse when a block in progress or a complete block is
       dropped
   * - ``status_ring_overrun``
     - out
     - 1
     - One-cycle pulse on a ring overrun
   * - ``status_busy``
     - out
     - 1
     - Level, the reference stream carries a tagged sample in this cycle
   * - ``status_block_end``
     - out
     - 1
     - One-cycle pulse with the last tagged reference sample of replay 3
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two scan chains, ``scan_out`` 0 in the RTL

A correlated block gives ``LAGS/2`` pairs times 32 windows of beats, at most
one in a cycle. The windows of each pair come in order, a given pair recurs
no sooner than 64 cycles later, and all beats of block ``b`` come before those
of block ``b+1``. ``psum_last`` is on the final beat of the block. A
history-only block gives no beats.


Concurrent requests
===================

Requests that meet on one address or resource resolve as follows. Where the
order is free, either outcome is correct, and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - APB write of 1 to a ``STATUS`` bit and a status event of that bit in
       the same core cycle
     - The bit stays set.
   * - APB write of ``INTEG`` and the start of an integration in the same
       core cycle
     - The integration takes the old ``N``. The new value applies to the next
       integration.
   * - APB write of ``CTRL`` and lane words in flight
     - ``cfg_enable`` follows ``CTRL`` one core cycle after the write. Which
       lane word is the first to see it is free, because the domains are
       asynchronous.
   * - APB read of a counter or of ``STATUS`` and an update in the same core
       cycle
     - The read returns the value before the update.
   * - Several status events of one channel in one cycle
     - Each register counts its own event. A marker error counts in
       ``CH_ERRORS[15:0]`` and in ``CH_BLOCKS[31:16]``.
   * - Readout of a finished buffer against a buffer swap
     - They never meet in one buffer. A swap into a buffer that is queued or
       being read does not happen, and the result is dropped instead.
   * - End of an integration in the cycle in which the readout reads the
       last word of the previous frame of the same channel out of the lag
       memory
     - Order free. The result is either kept or dropped with the overrun
       flag.
   * - Readout of a finished buffer against the write of its last beat
     - The buffer is queued in the cycle after the write of its ``psum_last``
       beat, and is read only after that.
   * - Lag-pair read-modify-write against a swap
     - A beat selects its buffer when it enters the accumulator and keeps it
       to its write. Beats up to ``psum_last`` finish in the old buffer, and
       the next beat goes to the new one.
   * - Two read-modify-writes of one pair
     - They are at least 64 cycles apart and do not overlap. The RTL asserts
       that no pair is read while a write to it is pending.
   * - Block writes against window reads
     - They never share a bank. The bank being written holds no block that a
       running or pending job reads, and this holds for prime jobs too.
   * - Block completion while the pending slot is full
     - Ring overrun. The new block is dropped and its bank is written again
       by the next block. The pending and running jobs are not disturbed.
   * - Lane reset or disable while a job of the channel runs
     - The job and its beats continue. Only the block in progress is dropped.
   * - Lane reset or disable in mid-integration
     - The integration continues with the next correlated blocks of the
       channel.


Resets
======

Each reset port is active low and asserts asynchronously. A domain that
receives a reset of another domain samples it with a two-flop synchronizer. To
be captured cleanly by at least one edge, a pulse must last two cycles of each
receiving clock. The minimum widths are therefore 20 ns for ``core_rst_n``
(seen by the APB domain) and 2 ns for ``laneN_rst_n`` and ``apb_rst_n`` (seen
by the core domain). After power-up each reset must be asserted once before
the block is used. The table gives what each reset alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Lane ports
     - Readout port
     - APB port and registers
   * - ``core_rst_n``
     - Words of all lanes are lost while it is asserted and for up to eight
       lane cycles after its release. The channels then search for a marker
       pair.
     - The word offered at the assertion can still be taken at the next
       ``core_clk`` edge, and no word moves after that edge. A frame that was
       being sent is cut and not resumed, and queued results are lost.
     - Registers and counters return to their reset values, so every channel
       is disabled until ``CTRL`` is written. Accesses complete with
       ``apb_pslverr`` as given below.
   * - ``laneN_rst_n``
     - Words of lane ``N`` are lost while it is asserted and for up to eight
       lane cycles after its release. The other lane of the channel is
       discarded until the channel realigns. Other channels are unaffected.
     - No effect. Queued results and running jobs continue.
     - ``CH_BLOCKS[31:16]`` counts the dropped block if the channel was
       aligned. No marker error is counted.
   * - ``apb_rst_n``
     - No effect
     - No effect
     - Registers keep their values, ``CTRL`` included. Accesses complete as
       given below.

The eight lane cycles cover the reset synchronizer of the lane side and the
synchronizer through which it sees the core side released, up to three cycles
each, and the release of the core side in under one.

The edges of a lane clock are counted from the first rising edge after the
release. Every word that a lane takes on its ninth edge or later is kept, and
a marker on that word starts the search for a marker pair as usual. A word
taken on one of the first eight edges may be kept or lost.

After ``core_rst_n`` the dump sequence numbers start again from 0, and the
first correlated block of each channel starts integration 0. Every channel
stays disabled, and discards the words of its lanes, until a write of
``CTRL`` sets its bit. It then realigns on the next marker pair, and its first
complete block is history-only, so at ``N = 1`` the first frame of a channel
follows the ``CTRL`` write by three to four block times (22 to 30 µs). After ``laneN_rst_n`` the
channel realigns in the same way, and the history-only block that follows
refills the idle delay chain with its last 191 samples before the next
correlated block.


Readout around a core reset
---------------------------

The readout sees ``core_rst_n`` through the reset synchronizer of the core
domain, whose flip-flops clear as soon as the port falls. The readout's
registers take that reset synchronously, at the first rising edge of
``core_clk`` after the fall. The table counts edges from that one, which is
edge 1. Because the port is asynchronous, a fall shortly before an edge may
reach the readout's registers at that edge or at the next one, and edge 1 is
then the one at which they take the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``core_clk`` edge
     - Readout port
   * - 1
     - ``readout_valid``, ``readout_data`` and ``readout_last`` still show
       what they showed when ``core_rst_n`` fell. If ``readout_valid`` and
       ``readout_ready`` are both 1, the word is transferred as at any other
       edge.
   * - 2 up to the release
     - ``readout_valid`` and ``readout_last`` are 0 whatever
       ``readout_ready`` is, and no word is transferred. ``readout_data``
       may change and carries no word.
   * - After the release
     - ``readout_valid`` stays 0 until the header of the first frame after
       the reset.

A frame in flight therefore ends with the last word transferred at or before
edge 1. Unless that word is the 257th of its frame, the frame ends without
``readout_last``, and the receiver must discard it. The port carries no sign of
the reset, so the receiver must take ``core_rst_n`` as well. The words received of it
are its header and its lag-pair words in order, exactly as the whole frame
would have carried them. Results queued behind it are lost and never sent.

The next word after the reset is the header of a new frame, with dump
sequence number 0 and the overrun bit 0. No frame can start before ``CTRL``
has enabled a channel and the channel has ended its first integration after
the reset, so at ``N = 1`` this takes the three to four block times given
above, counted from the ``CTRL`` write.


APB accesses around a reset
---------------------------

Both ends of the APB handshake are reset when either reset is asserted, and
each end sees the reset of the other domain through a synchronizer. An end
releases only after it sees the other end cleared. After the release of either
reset the bridge may therefore still treat the core end as in reset for up to
eight ``apb_clk`` cycles (two synchronizers of up to three cycles each, and the
release of the core end in under one).

=========================================================  ====================================================
Access                                                     Outcome
=========================================================  ====================================================
starts while ``core_rst_n`` is asserted                    held with ``apb_pready`` low for up to nine
                                                           ``apb_clk`` cycles. If the core end leaves reset
                                                           within them, the access completes normally after
                                                           the release, otherwise with ``apb_pslverr``, read
                                                           data 0 and no effect
in flight when ``core_rst_n`` is asserted                  normal completion or ``apb_pslverr`` (order free).
                                                           The registers are reset in either case
made while ``apb_rst_n`` is asserted                       ``apb_pslverr`` with no effect, or held with
                                                           ``apb_pready`` low until the release and then
                                                           completed as an access that starts at the release
                                                           (order free)
write in flight when ``apb_rst_n`` is asserted             takes effect once if its request has reached the
                                                           core end, otherwise not at all (order free)
starts within eight ``apb_clk`` cycles after the release   normal completion, or ``apb_pslverr`` with read data
of either reset                                            0 and no effect (order free)
starts later                                               normal completion
=========================================================  ====================================================

An access that starts while ``core_rst_n`` is asserted or within eight
``apb_clk`` cycles after the release of either reset has at most 16 wait
states. No access that starts while ``core_rst_n`` is asserted completes
normally before the release. A reset does
not make the core end see a request that the master did not issue, and it
does not repeat a write. After an APB reset with a write in
flight, a read returns either the old value or the value of that write.


Start-up
--------

After each core reset software writes ``INTEG`` and then ``CTRL``. An access
that starts within eight ``apb_clk`` cycles of the release of either reset
may complete with ``apb_pslverr`` and no effect, as the table above allows. A
refused ``INTEG`` write would leave the channels at ``N = 1``, and a refused
``CTRL`` write would leave them disabled with no error flagged. Software must
therefore repeat a write that completes with ``apb_pslverr``, or read ``ID``
until a read completes without it, before it relies on ``CTRL``. An APB reset
alone leaves ``CTRL`` and ``INTEG`` as they are, so it needs no new writes.


Test mode
---------

With ``test_mode`` high every reset synchronizer passes its port straight
through. In ``func`` mode ``test_mode`` and ``scan_en`` are 0.
