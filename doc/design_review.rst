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


Release 1.1: lag-memory clock gating
====================================

The plan of release 1.1, which gates the clock pins of the lag memories by
their enables as an ECO on the released top, was reviewed against the
requirements and the released design. The review was given the requirements,
the plan and the released checkout, and worked faults in operation, at mode
changes and against the budgets. It found no functional difference between
the gated and the ungated design. A gated edge falls exactly where the macro
acts in release 1.0.1, in normal traffic, across a buffer swap, at reset and
in the first cycle after it, in scan shift and capture, and from random or
all-ones start states. Rows E1 to E5 are the faults that it found. Here a
fault is serious when the ECO could not sign off with it, and minor when it
changes a figure or a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The plan used the engines' ``acs_clock_gate``, whose cell is
       ``ICGx1``. Driving one macro clock pin of 25 fF, it gives about
       190 ps of delay and over 350 ps of transition at SS, and every gated
       pin breaks the clock slew limit. ``ICG*`` cells are don't-use, and
       the ECO's repair can't upsize them.
     - serious
     - The lag memories get a gate wrapper of their own,
       ``acs_memory_clock_gate``, with ``ICGx8DC_ASAP7_75t_L`` (33 to
       40 ps of delay and 40 to 42 ps of transition into 25 fF at SS). The
       engines' ``acs_clock_gate`` is unchanged.
     - Sign-off electrical and clocks checks on the ECO layout, and the
       clock figures at the 32 gated pins at both corners.
   * - E2
     - Each macro is clocked by one ``BUFx16f`` (``clock_macro_N``) that
       drives both pins. An ``ICGx1`` behind it adds about 190 ps at SS,
       against 87.8 ps of insertion headroom and 29.7 ps of skew headroom.
       A gate tapped higher in the tree misses at one corner by 30 to
       50 ps, because its delay scales from FF to SS unlike the buffers',
       and leaves the buffer dead or removed, which the ``[frozen]``
       placement key fails.
     - serious
     - With the gate of E1 the buffer stays and drives the two gates,
       which stand beside the macro pins. From the cell tables the pins
       arrive 18.6 ps later at SS and 10.8 ps at FF, less the wire delay
       that the lighter buffer net gains, and the feed nets and all
       register clocks keep their timing. Gates in the buffers' place were
       rejected, because their clock pins (5.75 fF against the buffer's
       2.26 fF at SS) would add up to 92 fF to a feed net shared by ten
       buffers and slow whole branches by up to 60 ps. Built on the released
       layout, that form moved clock arrivals by up to 99.4 ps and gave a
       gate clock transition of 428 ps at SS, and sizing up the feed nets'
       drivers took back only 6 ps (``runs/r16_eco1_gates.rst``). No cell is
       removed.
     - The ECO's run record (arrival of each macro pin before and after at
       SS and FF, hold at FF), sign-off frozen check.
   * - E3
     - The enables are timed at the gate's clock pin, one gate delay
       earlier than the macro pin, and the gate's setup is larger. Each
       enable path loses about 60 ps, against the top's worst setup slack
       of +33 ps. A cell that repair upsizes may then be moved by the
       legalizer.
     - minor
     - The plan derives the loss (68.0 ps for a rising enable at SS). The
       enable cones are timed on the released database before the ECO, and
       a short one is repaired in the ECO. A resized cell stays in place or
       is listed under the ``[frozen]`` exceptions with its reason. An
       enable that repair can't close is a reason for a further change in
       the patch.
     - The ECO's run record (slack of each enable path before and after),
       sign-off slack and frozen checks.
   * - E4
     - The plan gave 1.345 pJ a cycle for each clock pin, which gives
       48 mW, not 97 mW. The macro's view charges 1.345 pJ on each edge.
     - minor
     - Corrected to 2.69 pJ a cycle for each pin. The 97 mW and the saving
       stand.
     - The ECO's run record (power of each part before and after).
   * - E5
     - The plan counted 142 inputs on each macro. There are 144, of which
       the 64 write-mask bits are tied high, and 80 are timed.
     - minor
     - Corrected.
     - None needed.

The review recomputed the clock-pin power (96.8 mW) and the share of enabled
port cycles in steady state (24.5%, a saving of 73 mW), and found the goal of
185 mW met. Its estimate for the workload run, about 15% and 164 mW, is
replaced in the plan by the share counted from the run's beats, 12.0% and
161.2 mW.

The changed plan, with the gates behind each macro's buffer, was reviewed
again in the same way by a review given only the requirements and the plan.
Rows E6 to E9 are its findings. It recomputed and found sound the cell
figures, the arrival change from the cells, hold on the macro inputs at FF
(5.0 ps left), the read-data setup (at least 10.3 ps left), the insertion
(at most 526.7 ps), the clock transitions, the function in traffic, at the
buffer swap, at reset and from any start state, scan shift and capture, the
power and the IR-drop trend.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E6
     - The released top is filled, so no free site is left for a gate
       2.592 µm wide beside a macro pin (``wclk`` of slice 1, bank 3, at
       y = 31.692 µm) while every existing cell stays.
     - serious
     - The ECO takes the filler and decap cells out before it places the
       gates and puts them back afterwards. The ``[frozen]`` placement
       compares the other cells.
     - Sign-off placement and frozen checks on the ECO layout, and the
       ECO's list of changed cells (``scripts/eco_changes.py``).
   * - E7
     - Results written under ``results/asap7/breezeway_acs/base/`` of the
       release's work folder would replace the release top's final netlist,
       and the release's sign-off would then fail equivalence.
     - serious
     - The ECO runs the flow's make in a work folder of its own,
       ``build/flow/breezeway_acs_eco1/``, and only reads the release's.
     - Sign-off of ``breezeway_acs`` and ``breezeway_acs_eco1`` in one
       ``make signoff`` run.
   * - E8
     - The enable loss of 68.0 ps holds for one wire length only. With
       40 ps of wire gain and a 40 ps clock transition at the gate, a rising
       enable loses about 87 ps, and that bank's macro pin arrives about
       12 ps earlier than in the release.
     - minor
     - The plan gives the bound, and the ECO times each of the 32 enables
       before and after.
     - The ECO's run record (slack of each enable before and after, arrival
       of each macro pin).
   * - E9
     - At FF the latest sink of the top is a macro pin, so a later macro pin
       widens the skew, up to about 82 ps, and the plan's claim that it
       narrows it is wrong.
     - minor
     - The plan states the bound and leaves the measured skew to the clock
       figures.
     - The project's clock figures on the ECO layout at both corners.


Release 1.2: the 1,250 MHz grade
================================

The plan of the grade, a second layout of release 1.1's design at a 1.25 GHz
core clock and 150 MHz lanes in the released outlines and pins, was reviewed
against the requirements in two rounds. Rows G1 to G4 come from a review of an
earlier form of the plan. Rows G5 to G8 come from one further review, given only
the requirements and the changed plan (with the kit's Liberty and LEF views to
recompute delays and areas), which worked the rates, the elastic buffers at the
new clock ratio, the Gray buses, the port budgets, the timing gap, the area,
the Vt and hold plan, the clock trees, power and IR drop, and the bench at the
new clocks. It found the rates, the elastic-buffer margins, the Gray-bus and
crossing bounds, the area of the Vt swap, the gates' delays, power (173.8 to
179.1 mW against 205 mW) and the drop (at most 2.43% of 3%) sound.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The partition outline was sized from the release's synthesized area
       at 52%. A new synthesis at 800 ps in the frozen outline gives
       52% times the area ratio: 3% growth gives 53.6%, and the outline
       can't move.
     - serious
     - The grade places the release's own mapped netlists, so its cell area
       after synthesis is the release's exactly. The gain comes from the
       Vt swap (SLVT, LVT and RVT cells have one size in the kit) and from
       repair after global placement.
     - The floorplan check of the grade's placed partition and top; the
       grade's run record with area and utilization beside the release's
       (``runs/r19_grade_signoff.rst``).
   * - G2
     - OCV was charged as 5% of 550 ps. Derate is late on launch and early
       on capture, and the flat partial-sum path shares only the trunk, so
       it costs about 55 ps. The gap also assumes the release's skew, and a
       rebuilt tree may spend up to 100 ps.
     - minor
     - OCV is stated as about 55 ps. The trees are built by the release's
       scripts to the release's latency at each partition pin and at the
       top region, and judged on propagated clocks once built.
     - The grade's clock figures at both corners beside release 1.1's;
       flat timing of both modes.
   * - G3
     - Every ``core_clk`` path loses 86.2 ps, so a path at +80 ps in the
       release ends at -6.2 ps, not only the worst ones.
     - minor
     - Every path under +86.2 ps of release slack must gain; the classes
       and their counts are listed (244 partition endpoints, 199 top).
     - The grade's layout and sign-off records by path class.
   * - G4
     - Only the workload and lane-offset runs were to run at the grade's
       clocks. No reset alone in mid-traffic, marker error or back-pressure
       run ran at 8.33 core cycles per lane cycle.
     - minor
     - The case generator writes a copy of each of the twelve released runs
       at the grade's clocks into ``tests/cases/grade_1250``. The testbench
       selects the register checks of ``regmap`` and the counter check of
       ``skew_range`` by run name, and the locked testbench skips them in the
       copies, which is listed as open.
     - The grade's bench in its sign-off and in CI.
   * - G5
     - The split of each port budget did not hold the whole path. The
       partition's ``psum_*`` use in the release is 237.7 ps and the top's
       part of the whole path at least 591.5 ps with derate and offset,
       141.5 ps over its 450 ps share. At 800 ps a partition that used its
       326 ps would leave the path at -141.5 ps while both levels pass their
       own budgets; ``status_*`` and ``cfg_enable`` likewise by 21 and 26 ps.
     - serious
     - Each split is taken from the whole path timed flat on the grade's
       first layout, each side its use and half the spare: ``psum_*`` 231 ps
       inside and 545 ps outside, ``status_*`` 206 and 570, ``cfg_enable``
       244 and 532. The lever that spent the partition's share on pin
       buffers is dropped.
     - ``runs/r18_grade_first_layout.rst``; the partition's port budgets in
       its sign-off and flat timing of both modes.
   * - G6
     - Flat timing of release 1.1 read 5.2 ps worse than each level alone
       on both worst classes, so levels repaired to 0 ps each would pass
       their sign-offs and fail the project's flat timing.
     - minor
     - The flat figures are the closure target, and flat timing of both
       modes runs in the grade's sign-off.
     - Flat timing of both modes on the grade's final layouts.
   * - G7
     - The engines' class (239 endpoints, -65.9 ps) had no fallback that
       fits the outline: the spare latency cycle lies after the lane, and a
       register inside the multiply-accumulate adds 1,024 scan flip-flops
       (373 µm², 56.0%).
     - serious
     - The plan says so, and the class must close by placement, the Vt swap
       and sizing. Measured: the release netlist placed at 800 ps met the
       class after the clock tree, with 5.8% SLVT in the partition.
     - ``runs/r18_grade_first_layout.rst``; the grade's sign-off slack.
   * - G8
     - At 8,533 core cycles a block, no copy reaches a ring overrun, and the
       readout's drop threshold moves from 8,378 to 8,533 cycles, so a
       back-pressure hold between the two could lose its drops.
     - minor
     - A ring overrun is reached at neither grade's clocks and stays covered
       by the ring protocol model alone, as in the release. The case
       generator stops unless the back-pressure run drops exactly the dumps
       of its table at the grade's clocks (one in each channel).
     - The grade's back-pressure run; the generator's drop check.


Release 1.3: spare cells
========================

The plan of release 1.3, which adds spare-cell groups to both levels of
release 1.1 by an ECO on each level's released routed database, was reviewed
in two rounds. Rows H1 to H4 come from a review of an earlier form of the plan,
given the requirements, the plan and the sign-off command's notes on frozen
checks and ECOs. Rows H5 to H12 come from one further review, given only the
requirements and the changed plan, which worked the counts and reach, the tie
scheme, the spare flip-flops' clocks, the held routing, the timing and repair
steps, the frozen table, equivalence, power and the spare check. It found the
group (11 logic cells, 24 data inputs, 1.50 µm²), the tie loads (at most nine
pins, about 10 fF), the grids (5 by 6 at 19.09 µm, 8 by 3 at 39.40 µm, ten
north-channel groups at a 64.9 µm pitch), the relocation of a tile off its
macro, the equivalence of spares with tied inputs and open outputs, power
(under 3 mW added) and the drop sound.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - H1
     - Each group ties about 25 input pins on former fill sites, whose M2 and
       M3 tracks carry signed-off nets. The router reroutes those and moves
       neighbours and clock wires whatever their wire type. With every cell
       locked and no repair, a few picoseconds on a rerouted clock leaf fail
       hold at FF, where the top has +4.9 ps.
     - serious
     - The spares' nets are routed in a scratch session in which every other
       net is held as special wiring. Only the nets over spare pins are
       routed again, and they are listed. Both levels and the flat hierarchy
       are timed at SS and FF before fill, with the release's repair rounds
       where a mode misses.
     - The stage's reports (nets routed again, slack before fill); sign-off
       ``frozen`` and slack of both spare levels; flat timing.
   * - H2
     - The plan gave the channels no spares, but the north channel carries
       the partial-sum path, on which the worst flat setup path ends, more
       than 100 µm from the top region.
     - serious
     - Groups on the north channel's centre line at a pitch of at most
       68 µm over the length whose rows hold logic (ten).
     - The spare check's reach at the top, north channel included.
   * - H3
     - A spare flip-flop with a tied clock pin is an unclocked register,
       which the sign-off's constraint check fails, and CI's flow check never
       sees spares.
     - serious
     - Each spare flip-flop joins the leaf of its nearest register. The
       added sinks are listed under the clock-tree exception and counted in
       the clock figures. The scan section lists them as registers outside
       the chains.
     - Sign-off ``constrained``, ``clocks`` and ``frozen``; the clock
       figures; scan shift; the spare check.
   * - H4
     - A 10 by 4 grid over the top region leaves tile corners 30.25 µm from
       the group, and 40 groups of 12 cells are 4.8% of the top.
     - minor
     - Grids derived from the rows by query: 5 by 6 in the partition
       (27 groups placed), 8 by 3 over the top region and ten groups on the
       north channel.
     - The spare check (count by type, reach).
   * - H5
     - The repair of step 5 came after the only routing step, so repair
       cells would stay unrouted, and a resized cell that must move would
       break the frozen placement with no exception for it.
     - serious
     - The release's repair rounds route the nets of new and resized cells
       with the router's incremental mode and extract again, which the plan
       now says. A moved cell is listed under the ``[frozen]`` exceptions with
       its reason.
     - The stage's repair reports; ``make eco2-changes``; sign-off
       ``frozen``.
   * - H6
     - Nothing bounded the spare flip-flop's clock wire. Ungated leaves are
       far from the engine array, and the north channel has no register, so
       a stub of 80 to 150 µm would add 12 to 28 fF to a leaf.
     - serious
     - The flip-flop joins the leaf of its nearest register, gated or not,
       which brought the partition's stubs from up to 22.8 µm to 9.1 µm. A
       first build with a flip-flop in every group then put five on one
       leaf across 300 µm of the north channel, and the top's insertion read
       626.7 ps and its skew 170.2 ps at SS. A group now holds its
       flip-flop only where a register clock pin lies within 20 µm of it.
     - The stage's report of each stub; the spare check (flip-flop and
       group distances); the clock figures; sign-off ``clocks``.
   * - H7
     - The 0.5 µm margin is smaller than a group, whose cells lie up to
       1.5 µm from its centre, so a corner cell may be over the reach.
     - minor
     - The reach is defined to the centre of the group's box and measured on
       the legalized layout. The margin stands for the group's position. The
       group's own extent is given beside the reach.
     - The spare check's measured reach.
   * - H8
     - In the partition's west column the banks cover four tile centres, and
       rows below the lowest bank and above the highest could be out of reach.
     - minor
     - A halo counts as part of its macro. Tiles are taken in a fixed order.
       Every logic cell is measured, and a cell out of reach fails the check.
     - The spare check's reach (27 groups, every logic cell within 20 µm).
   * - H9
     - The top-region box and the north-channel length did not follow the
       floorplan's drawing, and rows south of the top region fall in no
       judged area.
     - minor
     - Both areas come from the database: the top region between the
       partitions' edges east of them, and the north channel as the rows
       above the partitions' edge over the whole length. The rows south of
       the top region hold no cell, and any cell there is judged.
     - The spare check's reach.
   * - H10
     - Held wires over a tie cell's output were not released, so a tie net
       could be left open.
     - minor
     - Nets over every connected spare pin are released (data inputs, clock
       pins and tie outputs).
     - The stage's check of the imported wiring (no opens); sign-off
       ``routing``.
   * - H11
     - The spare flip-flop is RVT, while the plan's threshold section says
       flip-flops come from LVT.
     - minor
     - No change. The scan swap leaves the design's flip-flops mostly RVT
       (5,820 of 6,155 in the partition, 1,666 of 1,911 at the top), so the
       spare matches them.
     - None needed.
   * - H12
     - The frozen placement did not say that fill is left out, and the fill
       after the ECO differs from the release's.
     - minor
     - The sign-off's placement key judges only the start database's cells
       other than fill, as for release 1.1, which the plan now says.
     - Sign-off ``frozen`` (placement).

Release 1.3.1: a metal-only change on the spares
================================================

The plan of release 1.3.1, which resets ``CTRL`` to 0x0 and changes ``ID`` to
0x4143_5302 in metal alone with release 1.3's spares on its routed top, was
reviewed in two rounds. Rows M1 and M2 come from a review of an earlier form
of the plan, given the requirements, the plan and the sign-off command's notes
on frozen checks. That review found no serious fault, and checked that the
change of ``ID`` touches bits 1:0 alone, that the top region's grid leaves
every point within 39 µm of a group, that ``base_layers`` suits a start that
already holds the spares, that an APB reset alone leaves ``CTRL`` as it is,
and that the changed paths only get longer. Rows N1 to N8 come from one
further review of the changed plan, given only the requirements, the plan and
the same notes. It worked the enable bits' next state for each bit in and out
of reset, the ``ID`` bits for every kind of access, both resets alone, the
four-state start, hold at FF, the reach, scan and the start-up order, and
found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - After a core reset, software writes ``INTEG`` in the first APB
       cycles. The bridge may treat the core end as in reset for up to eight
       ``apb_clk`` cycles, so that write completes with ``apb_pslverr`` and no
       effect, and the ``CTRL`` write after it is taken: every channel then
       runs at N = 1. If the ``CTRL`` write is the one refused, no frame is
       ever sent and no error is flagged.
     - minor
     - The interface tells software to repeat a write that completes with
       ``apb_pslverr``, or to read ``ID`` until a read completes without it,
       before relying on ``CTRL``.
     - The patched core reset run: its access in the first cycle after the
       reset ends, then ``INTEG`` and ``CTRL`` written, each checked to
       complete without ``apb_pslverr`` and read back before a frame is
       expected.
   * - M2
     - A ``[frozen]`` ``layers`` list taken from the routed result cannot
       fail. A changed net routed on M4 and M5 with an antenna jumper to M6
       would name eleven masks and still pass.
     - minor
     - The layers (M1 to M4 with V1 to V3) are chosen before routing and the
       router is held to them. The sign-off's ``layers`` entry names the
       layers that must not change, so the configuration names every layer
       above the range (V4 to the pad layer).
     - Sign-off ``frozen`` on ``breezeway_acs_eco3``; probes with the check on
       a DEF that lost a net's wires up to M5 (fails on V4 and M5), one that
       lost one M3 wire (passes), and one that lost one V6 via (fails on M6,
       V6 and M7).
   * - N1
     - The frozen start is release 1.3's top as make rebuilds it, and no step
       compares that rebuild with release 1.3 as signed off. A rebuild that
       routes one M6 net differently would pass every frozen key, and the
       masks above M4 would no longer be release 1.3's.
     - serious
     - The stage first checks both levels' rebuilt DEF against the digests
       of release 1.3's release run (``eco/release_1_3_layouts.sha256``) and
       stops on any difference.
     - The first step of ``eco3-layout``; a copy of the top's DEF with one
       line added fails it.
   * - N2
     - Pruning a net that drops by a V4 via to a lost pin would remove that
       via, which the frozen layers fail.
     - minor
     - Pruning never removes a shape on a layer above M4, and leaves such a
       shape as a stub of its net.
     - ``prune.py``; the stage's table of removed shapes (M2, V1 and V2
       alone).
   * - N3
     - M1 need not change, since the router reaches an M1 pin through a V1
       via, so the range could drop one mask.
     - minor
     - No change. Each V1 via carries its M1 enclosure, and the sign-off
       counts it on M1: a probe with M1 named failed on 34 new vias.
     - The probe with M1 named, recorded with the stage.
   * - N4
     - The first layer probe could not tell whether ``layers`` names the
       layers that may change or those that must not, and V9 and the pad
       layer were not named.
     - minor
     - Two more probes settle it (row M2), and V9 and the pad layer are
       named.
     - The probes, recorded with the stage.
   * - N5
     - Nothing bounded changes on M1 to M4 to the nets of the change, since
       ``netlist`` cannot be kept.
     - minor
     - The configuration holds the cells added, removed, resized and moved
       to 0 and the nets rerouted to 35, the edit's count, and
       ``make eco3-changes`` compares the names of the nets that differ with
       the edit's list.
     - Sign-off goals on ``breezeway_acs_eco3``; ``eco3-changes``, after a
       list short of one net fails.
   * - N6
     - An antenna violation on M4 cannot be mended by a jumper, since a
       jumper must rise above the layer and M5 is frozen.
     - minor
     - The stage checks the antennas and repairs nothing. A violation on M4
       would be mended by routing the net's end near the gate on M3 or
       lower. The routed change has none.
     - The stage's antenna check (0 nets); sign-off ``antenna``.
   * - N7
     - Bit 0's enable gets both insertions (the widened strobe and the
       gating at its register), about 80 µm of new wire, and its slack was
       not shown.
     - minor
     - No change. Its setup slack is 127.6 ps at SS, the least of the
       enables, and its hold slack 96.9 ps at FF.
     - The stage's endpoint timing before and after.
   * - N8
     - The list of differing points has no APB read data bit, although
       ``CTRL`` and ``ID`` read differently, so the list does not show that
       the read path was compared.
     - minor
     - The check reports only the points of the traces that it finds, which
       all differ at the enables first. The list must hold the four
       partitions' enables, and the edited netlist's proof covers the read
       path. The missing read data points stay a known weakness.
     - ``eco3-differences``; ``eco3-equivalence``.

Release 1.4: ring-bank clock gating in the partition
====================================================

The plan of release 1.4, which gates each ring bank's clock with its own chip
enable by an ECO on release 1.3's routed spared partition and keeps release
1.3.1's top, was reviewed by one independent review, given only the
requirements, the plan and the sign-off command's notes. It recomputed 3.03 mW
a bank from 1.345 pJ an edge at 1.125 GHz, 0.146 bank accesses a cycle (3.7%
of cycles a bank), and a saving of 11.65 mW a partition (17.3 mW left) and
46.6 mW for the block (114.7 mW left). With a full gate delay of 47 ps on a
bank pin, it found the insertion near 528 ps and the block-wide skew near
91 ps at SS. Reads, the prefetch, resets in mid-traffic, the first access
after a reset, scan shift, the return to ``func``, the four-state start and
ring overrun were found sound, because the gate's enable is the ``ce_in`` net
and ``return_bank`` stays on the ungated clock. Rows P1 to P6 are the faults
that it found. Here a fault is serious when a level could not sign off with
it, and minor when it changes a figure or a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The top's configuration had a ``[frozen]`` table that started from
       release 1.3.1's routed top, and the top's layout is that same file.
       The check compares a final layout with a different start, so it
       cannot run, and a check that cannot run fails. The top could never
       pass.
     - serious
     - The top's configuration has no ``[frozen]`` table while its DEF is
       release 1.3.1's file. The stage shows by digest that the DEF is
       release 1.3.1's, and a comment in the configuration says that this
       check stands for the table.
     - The digest check of ``make eco4-top``, with a changed DEF that must
       fail it; sign-off of ``breezeway_acs_eco4``.
   * - P2
     - The plan put the bank-edge check into a patched copy of the
       testbench. The bank clock and ``ce_in`` lie inside the design, which
       a bench may not reach, and the netlists keep no such hierarchy. The
       bench would break its design rules in CI and at sign-off.
     - serious
     - The patched ``acs_ring_buffer`` asserts for each bank that its gated
       clock rises in ``func`` after reset only with its chip enable high,
       and the bench exercises the assertion on the RTL. The edge count and
       duty of each bank come from the project's own script on the
       partition netlist.
     - The bench on the patched RTL with the assertion; the enable-high
       mutant applied by hand (``make eco4-enable-mutant``), which must be
       killed; ``make bank-clock-duty`` on the workload run, seen to fail
       once on an ungated bank.
   * - P3
     - The ``clock_tree`` key lists each sink with its driver. Each bank's
       driver changes from its buffer to its gate, so exceptions that named
       only the gates left four sink entries changed, and ``frozen`` failed.
     - minor
     - The exceptions name the four gates, the four removed buffers and the
       four banks, under one reason.
     - Sign-off ``frozen`` on ``acs_channel_eco4``.
   * - P4
     - The bank inputs meet hold at FF by about the 10 ps repair margin
       (release 1.3's worst is +6.5 ps). A gate behind the bank's buffer
       adds about 18 ps at FF, less about 3 ps from the buffer's lighter
       load, so most of the 292 bank inputs would miss hold.
     - minor
     - The gate takes the buffer's place on the same feed net, so the bank
       pin keeps its arrival. The feed net's other sinks are timed before
       and after, and a hold buffer is added, and listed, only where a
       measured path needs one.
     - The bank pin arrival and bank input hold at SS and FF before and
       after in the ECO record, which ``make eco4-layout`` prints; sign-off
       timing on ``acs_channel_eco4`` and the flat timing.
   * - P5
     - The plan charged the enable path one gate delay. The gate's ``ENA``
       setup is about 85 ps at SS against 50 ps at ``ce_in``, so the loss is
       about 70 to 85 ps, and a ``ce_in`` path with less slack would fail at
       the gate.
     - minor
     - Release 1.3's ``ce_in`` slacks are listed before the edit, and an
       enable path left short is repaired in the stage.
     - The ``ce_in`` and gate enable slacks before and after in the ECO
       record; sign-off timing.
   * - P6
     - The top's GDS holds the partitions' shapes. Taken unchanged, release
       1.3.1's top GDS would carry release 1.3's partitions without the
       gates, while power and IR drop read the new partition.
     - minor
     - The top's GDS is streamed again with release 1.4's partition GDS, and
       the configuration names it.
     - The hand-off read-back, which counts the ring-bank gates in the
       partition netlist and GDS (``make handoff-eco4``); sign-off
       ``levels`` on ``breezeway_acs_eco4``.

A second independent review was given only the requirements and the changed
plan. It recomputed the power and the access rate as above, and found the
function, the return to ``func``, the four-state start and the clock pin
transition sound. Rows Q1 to Q8 are the faults that it found.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Q1
     - Four banks on one feed net would each add 4.1 fF at FF, about 8.8 ps
       on every sink of that net. Bank inputs launched from other feed nets
       would then hold by about 3 ps, and a hold buffer would make five
       added cells against a goal of four, with no ``[frozen]`` exception
       for it.
     - serious
     - Each bank has a feed net of its own in release 1.3 (``clknet_3_1_0``,
       ``clknet_3_2_0``, ``clknet_3_3_0``, ``clknet_3_5_0``), read from the
       database before the edit. The goals hold the counts that the stage
       reports, and a repair cell, if a measured path needed one, would be
       listed in the stage's report, the ``[frozen]`` exceptions and the
       ``cells_added`` goal.
     - The feed nets and their other sinks in the ECO record before and
       after; sign-off ``frozen`` and ``goals`` on ``acs_channel_eco4``.
   * - Q2
     - ``bank_clock_enabled`` compares the gated clock with ``chip_enable``,
       the net that drives the gate. A mutant that holds ``chip_enable`` high,
       or decodes ``read_hit`` without the bank select, opens a bank on
       every cycle or every read slot. The extra reads overwrite the read
       register only after its word was taken, so the bench passes, and the
       partition (18.4 mW) and the top (119.5 mW) still meet their goals.
     - serious
     - A second assertion in each bank, ``bank_access_named``, written from
       the ring buffer's inputs: the enable rises only for a write or a read
       that names the bank. The edge-count script also bounds each
       channel's bank accesses a cycle by the schedule's rate.
     - Both hand mutants (enable tied high inside the wrapper, and
       ``chip_enable`` held high) in ``make eco4-enable-mutant``, each
       killed by its assertion; ``make bank-clock-duty``.
   * - Q3
     - The gate stands where the buffer was, so the whole wire from there to
       the bank pin lies between the gate's clock and the bank. The enable
       loss is then 76 to 115 ps, not 70 to 85 ps.
     - minor
     - The loss is stated as up to about 115 ps, and the enable slacks are
       measured at the gates on the routed edit.
     - The ``ENA`` slacks in the ECO record (least +220.6 ps at SS).
   * - Q4
     - The top's own share is 161.3 - 4 x 28.9 = 45.7 mW, so a partition at
       18.9 mW meets its 19 mW goal while the top reads 121.3 mW and fails
       its 120 mW goal.
     - minor
     - No change to the goals, which the release sets. Both are judged on
       the same workload run, and the partition is expected at 17.3 mW.
     - Sign-off ``goals`` on both levels.
   * - Q5
     - The top was to be checked against release 1.3.1's digest, which no
       file held. A check of the DEF that the same run had just built would
       compare it with itself.
     - minor
     - ``eco/release_1_3_1_layouts.sha256`` holds the digest of the top DEF
       of release 1.3.1's release run, and the stage checks against it.
     - The digest check of ``make eco4-top``, with a changed DEF that must
       fail it.
   * - Q6
     - The top's configuration has no ``[frozen]`` table, against the rule
       that an ECO's configuration has one, and its design might still name
       release 1.3.1's RTL, whose bench runs ungated banks.
     - minor
     - No ``[frozen]`` table, for the reason of P1. The configuration
       includes the top's locked limits and names the RTL with the
       patches of releases 1.1, 1.3.1 and 1.4.
     - Sign-off ``lock``, ``design`` and ``bench`` on
       ``breezeway_acs_eco4``.
   * - Q7
     - The list of points that differ did not stop the stage. If the
       equivalence run did not compare the banks' clock pins, nothing of
       the gates' wiring would be shown to differ.
     - minor
     - The stage stops unless the four banks' ``clk`` pins are among the
       points that differ.
     - ``make eco4-differences``.
   * - Q8
     - Release 1.3's partition is filled, and an ``ICGx8DC`` (2.592 um) is
       wider than a ``BUFx16f`` (1.188 um). Placed without taking fill out,
       the gate would overlap fill or move a neighbour.
     - minor
     - The stage takes fill out before the edit, legalizes the gates alone
       with every other cell locked, and fills again after routing. Fill is
       left out of the cell counts.
     - The gates' places in the ECO record; sign-off ``placement``,
       ``frozen`` and ``goals``.
