====================
Design Review Record
====================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows R1 to R11 are the
faults found in the plan, and rows S1 to S5 those found in a second review of
the plan as changed. A fault is serious when it gives wrong results or loses
data without a flag, and minor when it misses a target or a margin. The bench
runs are those of the verification plan (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The engines finished their windows one cycle apart, but the eight
       lanes of an engine finished together. At 512 lags, 64 pairs were
       ready within 16 cycles and drained one per cycle. The last pair waited
       48 cycles and reached the lag memory 54 cycles after leaving its lane,
       against the limit of seven.
     - serious
     - The reference moves one register per lag pair and the delayed stream
       three. One pair then finishes in each cycle and leaves without a wait.
       The holding drain registers are gone, and the six-stage latency table
       holds from the end of each window.
     - Latency check (register stages from the pre-accumulator of each
       lane to the lag-memory write port, counted on the netlist), seen to
       fail once on a bad input. Run record of the partial-sum path of ``u_channel0``
       at the slow corner. Bit-exact sums in the workload run.
   * - R2
     - The idle delay chain was primed in the last 144 cycles of replay 3,
       but replay 0 of the next block starts 186 cycles later. A shifting
       chain lost its contents and a gated engine shifted once too often.
       Lags 1 to 127 then used wrong history in all blocks.
     - serious
     - Each delay chain has its own shift enable and holds once primed.
       Reference samples carry a replay tag, and untagged samples flush the
       last windows of a block. The dump then completes even when input
       stops.
     - pause run (lanes paused between blocks for 0, 186 and 5,000 core
       cycles, frames compared bit for bit), workload run, the protocol model
       of the ring buffer.
   * - R3
     - The ends of the APB toggle handshake had separate resets. After an
       odd number of accesses, a core reset alone replayed the last write,
       and an APB reset alone made the core see a toggle that no master had
       issued.
     - serious
     - Both ends are reset when either reset is asserted, and each releases
       only after it sees the other cleared. An access while the core end is
       in reset completes with ``apb_pslverr``. A request that has reached
       the core end completes there.
     - core_reset and apb_reset runs (reset during an APB write and a read,
       then an access in the first ``apb_clk`` cycle after the release, with
       the register contents checked), regmap run.
   * - R4
     - Readout frames had no delimiter. A core reset after word 100 of a
       257-word frame cut it, and a receiver counting words then misframed
       every later frame without a flag.
     - serious
     - ``readout_last`` marks the last word of a frame, and the header
       carries the sync pattern ``16'hA5C3``.
     - core_reset run (reset in mid-frame with readout back-pressure, the
       bench checking ``readout_last`` and the sync on each frame),
       backpressure run.
   * - R5
     - A block was replayed as soon as its last word was written. A lane
       that repeated a word at pair 600 shifted the second half of the block
       by one sample, and the error showed only at the next marker, after
       the block had been correlated and used as history.
     - serious
     - A block is complete only when the next pair carries both markers in
       place. A marker error drops the block in progress, sets a status flag
       and starts a realignment.
     - markers run (repeated word, dropped word, marker on one lane only,
       missing marker), skew run (0 and 12 words, both lane orders).
   * - R6
     - After a short lane reset pulse, the read side of an elastic buffer
       left reset 2.7 ns later while the write pointer still held 13, and
       then saw three Gray bits change at once.
     - minor
     - Each side of an elastic buffer releases only after it sees, through a
       synchronizer, that the pointer of the other side is cleared.
     - lane_reset and core_reset runs, and the RTL assertion that a Gray
       pointer changes by at most one bit per step, which all runs
       evaluate.
   * - R7
     - An integration length of 0, or one lowered below the running count,
       let lag 0 reach 2^31 at full scale and wrap without a flag.
     - minor
     - ``N`` is taken when an integration starts, and a write of 0 completes
       with ``apb_pslverr`` and no effect.
     - regmap run (``INTEG`` write of 0, ``N`` changed in mid-integration).
       The full-scale bound at the longest length is derived in the
       specification.
   * - R8
     - The outline was sized before the scan swap, and the placed partition
       read 56% against the 52% target.
     - minor
     - Utilization is measured on the placed database with scan flip-flops,
       and the outline is sized with each flip-flop at the scan flip-flop's
       area.
     - CI floorplan check of the placed partition.
   * - R9
     - The locked cell counts are twice the planned sizes, which lets the size
       check
       allows three times them.
     - minor
     - No change. The ceiling is kept because synthesis settings alone move
       a count by half. The planned 26,000 and 14,000 cells remain the aim
       of ``LAGS`` and of the outline.
     - Cell count of the first synthesis, in a run record.
   * - R10
     - A trunk of 590 µm from the east edge to ``u_channel0`` takes 350 to
       510 ps on M4 or M5, over its 300 ps share of the 595 ps insertion
       limit.
     - minor
     - The top tree is routed on M6 and M7 with LVT clock buffers, and the
       tree builder's clock RC is set to those layers.
     - Insertion and skew script at both corners, on the routed top and
       flat.
   * - R11
     - Each of the 64 lane ports needs a buffer at the top, but the
       partitions reached the south edge, and the nearest row was 150 µm
       away.
     - minor
     - A south channel of at most 12 µm holds the lane port buffers.
     - CI floorplan check (channel widths), sign-off electrical check at the
       top.
   * - S1
     - After a realignment, the first correlated block used lag history from
       the wrong block. Its delay chain still held the tail of the last block
       before the break.
     - serious
     - A history-only block that completes now starts a prime job, which
       fills the idle delay chain from its last 191 samples and replaces the
       older contents.
     - markers and lane_reset runs (frames bit-exact after the realignment).
   * - S2
     - A reset from another domain was asserted asynchronously into core
       logic that keeps running (the APB handshake, the core side of an
       elastic buffer, the deskew), so its flip-flops could leave or enter
       reset in different cycles.
     - serious
     - Such resets pass a plain two-flop synchronizer in the receiving domain
       and assert synchronously there.
     - apb_reset and lane_reset runs, sign-off crossings check.
   * - S3
     - The synchronous reset did not reach an engine whose clock gate was
       closed, and the engine kept its power-up state.
     - serious
     - The engine clock gates are enabled while the core reset is asserted.
     - Gate-level simulation from random start states (sign-off gatesim),
       core_reset run.
   * - S4
     - The read path from the elastic buffer storage to the core had no delay
       bound, so layout could make it slower than the pointer that qualifies
       it.
     - minor
     - The path is listed as a crossing, qualified by the synchronized write
       pointer, and bounded at 0.8 ns with ``set_max_delay``.
     - Constraints (sign-off constrained and exceptions checks), sign-off
       crossings check.
   * - S5
     - It was unclear which frame carries the overrun flag after a dropped
       result.
     - minor
     - The flag is stored with, and sent in, the same channel's next kept
       frame. Every ended integration, kept or dropped, uses one dump
       sequence number.
     - backpressure run (long ``readout_ready`` low window, overrun flag and
       sequence numbers checked).

The reviews found these parts sound: the block rates (8,378 cycles of arrival
against 8,192 of replay), the lag arithmetic of the systolic chain, the use of
the samples of the previous block as history, the bank ownership, the three read
slots, the 14-bit partial sums and 32-bit lag sums, the lag memory map, the
two-cycle read-modify-write window against the 64-cycle recurrence, the
register file stage at the slow corner, the port budgets and the IR-drop
split.
