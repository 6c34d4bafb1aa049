==================
Verification Plan
==================

Breezeway-ACS is verified against a bit-exact Python reference model. A
self-checking testbench of the top level compares every readout word with the
frames of the model, two protocol models check the ring buffer and the
accumulator rules, and the sign-off command checks the RTL, the netlists and
the layout. Scripts of the project cover the targets that the command does not
measure.


Reference model
===============

``model/acs_model.py`` takes the lane words of the eight lanes and gives the
readout frames of each channel. It implements the deskew rule at word level,
history-only and correlated blocks, the lag sums with history from the
previous complete block, integrations of ``N`` blocks, dump sequence numbers,
the overrun flag and the frame format. The deskew search follows the arrival
time of each lane word and is evaluated for several lane phases. Input whose
blocks differ between them, or that could fill a lane buffer, is refused.
Ring overruns and dropped results
depend on timing. A scenario lists them, and the model applies them. The
model asserts that every 64-sample partial sum fits in 14 signed bits.

The unit tests in ``tests/model/`` (``python3 -m unittest``) compare the model
with a direct computation on small random inputs and with hand-made cases of
a marker error, a history-only block and an overrun flag.

``tests/gen_cases.py`` writes the data of each bench run into
``tests/cases/NAME/`` from a fixed seed, which makes the output repeatable. The
generated files are committed with the generator.


Testbench
=========

The testbench ``tb/breezeway_acs_tb.sv`` (module ``breezeway_acs_tb``) holds
the design once as ``dut``. It is written from the specification, independently
of the RTL. Each run is selected with ``+test=NAME`` and reads its data from
``tests/cases/NAME/`` with ``$readmemh``. The core period comes from
``+period_ns``, which the sign-off command appends, or else from the parameters
of the run. The eight lane clocks run at 7.2727 ns with random phases and the
APB clock at 10 ns. The phases are drawn from the run's seed, while the lane
delays, and so the lane offset of each channel, are fixed in the run table of
``tests/gen_cases.py``. Across the runs every offset from -12 to +12 words is
held for at least one frame that is compared in full, and offsets 0 and 12 in
both orders with both orders of the two lanes' clock phases
(``tests/cases/offsets.csv``). Verilator builds and runs the bench as the sign-off command
does.

The 1,250 MHz grade runs a copy of each of the twelve runs at its own clocks
(``tests/cases/grade_1250``), as ``+test=grade_1250/NAME``. The testbench
selects the register checks of ``regmap`` and the counter check of
``skew_range`` by the whole ``+test=`` value, so with the testbench as it is
the copies compare frames but skip those checks. The grade's designs
(``designs/*_1250.json``) therefore run a copy of the testbench that ``make
grade-bench`` writes into ``build/grade_bench/tb/`` and patches with
``eco/grade_bench_case_name.patch``, in which the checks follow the case's own
name, the last component of the ``+test=`` path. For a plain name that is the
name itself: the twelve released runs on release 1.1's RTL printed the same
lines on the patched copy as on the testbench as it is. ``ci-1250`` and the
grade's sign-off make the copy first. On the patched copy both copies run
their checks, and the grade's mutant draws at ``2f5d16d`` (``signoff run
CONFIG --only design,bench,mutants -j 6`` for
``signoff/acs_channel_1250.toml`` and ``signoff/breezeway_acs_1250.toml``)
catch mutant 105 of each level, which had survived on the testbench as it is:
26 of 30 and 20 of 20 in the partition, 27 of 30 and 19 of 20 in the top
(``runs/mutants.rst``).

=========================  ===================================================================
Case file                  Content
=========================  ===================================================================
``lane0.hex`` to           ``W`` lane words, one a line, as two hex digits
``lane7.hex``              ``{2'b00, marker, valid, data[3:0]}``. Each word goes out on one
                           rising edge of its lane clock, and the clock stops after the last
``frames0.hex`` to         ``P + F`` expected 64-bit words of the channel. ``P`` words are
``frames3.hex``            expected before the last core reset and ``F`` after it
``events.hex``             The number of events, then ``KIND``, ``WHEN``, ``ARG1``, ``ARG2``
                           for each. ``WHEN`` is the index of a lane 0 word
``params.hex``             Lane, core and APB periods in ps, ready mode, initial ``N``,
                           figure flag, seed, ``W``, and ``P`` and ``F`` of each channel
=========================  ===================================================================

====  ================  ===============================================================
Kind  Event             Arguments
====  ================  ===============================================================
1     Core reset        ``core_rst_n`` low for ``ARG1`` ns
2     Lane reset        ``laneARG2_rst_n`` low for ``ARG1`` ns
3     APB reset         ``apb_rst_n`` low for ``ARG1`` ns
4     Pause             all eight lane clocks stop for ``ARG1`` ns
5     Ready low         ``readout_ready`` low until lane 0 sends word ``ARG1``
6     APB write         ``ARG1`` written to address ``ARG2``, ``apb_pslverr`` checked 0
7     Start-up write    ``ARG1`` written to address ``ARG2`` before the lanes start
                        (release 1.3.1 cases only, ``WHEN`` 0)
====  ================  ===============================================================

The generator places each event well inside a block, far from the markers, so
that its effect on blocks is known to the model.


Checks of the bench
-------------------

- Every readout word is compared bit for bit with the expected words of the
  channel named in the header of its frame. Before the last core reset the
  received words must be a prefix of the ``P`` words, because a reset can cut
  a frame. After it they must equal the ``F`` words.
- At a core reset the cut must fall exactly where the interface puts it. The
  bench holds ``readout_ready`` high from the assertion to the release, so the
  word that the readout offers when ``core_rst_n`` falls is taken at the next
  ``core_clk`` edge. That word must be the one offered at the assertion, and
  ``readout_valid`` must be 0 at every later edge of the reset and at the
  first edge after the release. Each cut frame is printed as
  ``BENCH CUT core reset R: channel C frame cut after W words``.
- ``readout_last`` must be 1 on the 257th word of each frame and 0 elsewhere,
  and each header must carry the sync pattern.
- During a core reset APB accesses must end with ``apb_pslverr`` and read
  data 0.
- After each reset, an APB read of ``CTRL`` is started in the first
  ``apb_clk`` cycle after the release. It is repeated while it ends with
  ``apb_pslverr`` and data 0, which the interface allows for eight cycles, and
  must then return the reset value after a core reset and the last value
  written after an APB reset.
- The other APB accesses are checked for ``apb_pslverr`` and read data.
- In the skew_range run (and, on the grade's patched testbench, its copy
  ``grade_1250/skew_range``), ``CH_BLOCKS`` and ``CH_ERRORS`` of each channel
  must equal the counts in ``counters.hex`` once the frames are in.
- A watchdog ends a run that stops making progress with ``BENCH FAIL``.
- The last line of a passing run is ``BENCH PASS``. The line before it
  (``BENCH COMPARED``) gives the seed of the run and the words and complete
  frames compared on each channel.

The RTL carries assertions that all runs evaluate: a Gray pointer changes
by at most one bit per step, a ring bank does not get a read and a write in one
cycle, and no lag pair is read while a write to it is pending.


Runs
----

The sign-off command allows at most twelve runs, all under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Stimulus
     - What it shows
   * - workload
     - All four channels at full rate, random data, lane offsets of -12,
       +12, -8 and +8 words, ``N = 1``
     - Bit-exact frames under random lane-clock phases, and
       ``FIGURE block_cycles`` read from ``CH_BUSY`` of channel 0 after the
       first correlated block (8,192 expected, the sign-off goal is at most
       8,192)
   * - skew
     - Skews of 0 and 12 words in both lane orders
     - Alignment at the limits of the skew range
   * - invalid
     - Random words with ``laneN_valid`` low
     - Invalid samples count as zero
   * - markers
     - A repeated word, a dropped word, a marker on one lane only and a
       missing marker, one per channel
     - Marker errors drop the block in progress, and the realigned channel
       gives bit-exact frames (R5, S1)
   * - pause
     - Lane clocks stopped between blocks for about 186 and 5,000 core
       cycles, and back-to-back blocks elsewhere
     - The primed delay chain holds while it waits (R2)
   * - core_reset
     - Core reset in mid-traffic and mid-frame, with random readout
       back-pressure, APB accesses during and after it
     - Framing after a cut frame (R4), the handshake reset rule (R3), and
       the reset of the engines through their clock gates (S3, with
       gatesim)
   * - lane_reset
     - One lane of each channel reset in mid-traffic, with pulses of 2 to
       100 ns
     - The block in progress is dropped, and the frames after the
       realignment are bit-exact (R6, S1, S2)
   * - apb_reset
     - APB reset during traffic with a write in flight
     - Registers keep their values, and the write in flight takes effect
       once or not at all (R3, S2)
   * - backpressure
     - Random ``readout_ready``, then a long low window that drops a result
       of each channel
     - Dropped results, the overrun flag in the next kept frame, and the
       dump sequence numbers (S5)
   * - regmap
     - Register reset values, RW, RO, W1C, an unmapped address, an
       ``INTEG`` write of 0, ``N`` changed in mid-integration, and ``CTRL``
       disabling a channel
     - The register map and the access results of the interface (R7)
   * - skew_range
     - Offsets of 13 and 16 words in both orders, slips to 20, 24 and 31
       words, a stray marker behind a full lane buffer, and returns to 2 to
       6 words
     - Offsets beyond the range align or stay unaligned as the interface
       gives, with the expected block, drop and marker error counts, and the
       channels realign with bit-exact frames
   * - reset_marker
     - Core reset of 25 ns, after which the block marker of channel 0 is the
       word that lane 0 takes on its ninth edge
     - A marker taken on the ninth lane edge after a reset is kept, and the
       channel aligns on it

The register map checks and the checks around APB resets are procedural in
the bench and need no case data beyond the parameters.


Release 1.3.1 bench
-------------------

Release 1.3.1 resets ``CTRL`` to 0x0 and reads ``ID`` as 0x4143_5302
(*Breezeway-ACS Interfaces*, Register port and Start-up). Its design
description (``designs/breezeway_acs_eco3.json``) runs the RTL copy that
``make eco3-rtl`` writes and the bench copy that ``make eco3-bench`` writes
into ``build/eco3_bench/tb/``: the testbench with the grade's patch and then
``eco/ctrl_reset_bench.patch``. The twelve runs are the copies in
``tests/cases/release_1_3_1/`` (``+test=release_1_3_1/NAME``), which the
generator writes with ``--release 1.3.1``. The model keeps each channel
disabled from word 0 and after each core reset until a ``CTRL`` write sets its
bit, and each copy writes ``INTEG`` and then ``CTRL`` before traffic and after
its core reset. The patched copy states ``CTRL`` and ``ID`` itself instead of
taking ``BLOCK_ID`` from the design's package, and adds these checks to those
above:

- ``CTRL`` reads 0x0 and ``ID`` 0x4143_5302 in the regmap run's reset
  values, after each core reset in mid-traffic and after the closing core
  reset of every run. ``ID`` is also the read-only value of the access rules
  and of the read in flight at the closing APB reset.
- The first access after the initial reset starts in the first ``apb_clk``
  cycle after the release. The regmap run reads ``ID`` until a read ends
  without ``apb_pslverr``. The other runs start with the start-up writes,
  ``INTEG`` and then ``CTRL``.
- After a core reset in mid-traffic, a read of ``CTRL`` starts in the first
  ``apb_clk`` cycle after the release and may end with ``apb_pslverr`` and
  data 0. The case then writes ``INTEG`` and ``CTRL`` at its own words.
- Every start-up write and every write of the case is repeated while it ends
  with ``apb_pslverr``, at most eight times, and is read back. After the
  start-up writes ``INTEG`` must hold the run's integration length.
- No channel may send a frame header between a core reset (the initial one
  included) and the ``CTRL`` write that sets its bit.
- After that write ``STATUS`` must show no dump overrun bit. The first frame
  of each channel after it must carry sequence number 0, the overrun bit 0,
  and the ``N`` written before ``CTRL``, or the value of a later ``INTEG``
  write where ``INTEG`` was written in between.
- At that first frame ``STATUS`` is read between two reads of ``CH_DUMP``.
  Where both count one dump, the channel's dump overrun bit must be 0.
  Otherwise a later result may have been dropped while the frame waited, and
  the bench prints ``BENCH NOTE`` with the counts instead. The number of
  channels judged is printed as ``BENCH FIRST FRAMES STATUS judged N times``.
- A write that the case places at the word of a pause must complete before
  the lane clocks start again.

In the core_reset copy ``CTRL`` is written at word 400 of block 7, after a
channel that stayed enabled would have sent the frame of block 5, so that
such a channel fails the check on frames before ``CTRL``. In the
reset_marker copy the writes come at lane 0's first edge after the release,
with the lane clocks stopped for 2,667 ns, so channel 0 is enabled before the
ninth edge and aligns on its marker as in the released run.

The apb_reset copy ends with a burst of 49 marker pairs on channel 3
(*Bench cases*, Release 1.3.1 cases), so the audit reads ``CH_BLOCKS`` with
bit 20 set, which no other read returns, and the drop counter passes 32.

Results of release 1.3.1
^^^^^^^^^^^^^^^^^^^^^^^^

The function group ran at ``64e154c`` with ``signoff run
signoff/breezeway_acs_eco3.toml --only lock,design,bench,coverage -j 4``. The
mutant draws ran on the bench of ``34636b9``, which differs only in the order
of two header checks. The probes and the register-file draw ran on throw-away
copies of the design description, the configuration, the RTL and two cases
under ``build/``, which are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - Lock, design, bench, coverage
     - The lock check had no reference lock in the work tree and compared
       nothing (N/A). Design 14 of 14, bench 24 of 24 with ``BENCH PASS`` in
       every run, coverage 744 of 744 lines and 306 of 306 branches. The
       twelve runs took 12.4 s of simulation (core_reset 1.6 s for 91 µs,
       skew_range 3.0 s), against 16.7 s for release 1.1's runs on the
       same machine.
   * - The bench on release 1.1's RTL (``CTRL`` resets to 0xF, ``ID``
       0x4143_5301)
     - Every run fails. regmap fails at its first read of ``ID``
       (41435301, expected 41435302), core_reset and reset_marker at the
       read of ``CTRL`` after their core reset (0000000f, expected 00000000),
       and the other nine at that read after the closing core reset.
   * - The same, with a copy of the bench that expects 0xF and 0x4143_5301
     - core_reset fails with ``BENCH FAIL channel 0 sent frame 0 after core
       reset 1 before CTRL enabled it``, and the other eleven runs pass.
   * - Mutants, default draw
     - 27 of 30 caught over all and 19 of 20 in control logic (1 more
       proved equivalent), against bars of 26 and 14. The survivors are
       release 1.1's. A first draw on the bench before the reset_marker copy
       wrote ``CTRL`` inside a pause left mutant 90 too (18 of 20).
   * - Mutants in the register file
     - 26 of 30 caught over all (2 more proved equivalent) and 18 of 20 in
       control logic, against bars of 26 and 14. The draw keeps every
       module instantiated at the top but ``acs_register_file``. The top
       module cannot be kept, so its own wiring is drawn too.
   * - ``make ci-eco3 FLOW_THREADS=4``
     - Lock N/A, design and bench passed, mutants 27 of 30 and 19 of 20
       with the same verdicts as the default draw, in 9.0 minutes (538 s
       of them mutants).
   * - Probes of the new checks
     - Each failed once on a bad input. A copy of the RTL whose dump
       sequence restarts at 1 failed workload with ``the first frame of
       channel 2 after CTRL has sequence number 1 and overrun 0``. One whose
       headers count one block too many failed with ``integrates 2 blocks,
       INTEG was 1``. One that sets the dump overrun flag at every block end
       failed with ``STATUS 0000f00f shows a dump overrun of channel 2 at its
       first frame after CTRL``. A copy of reset_marker with a 10 ns pause
       failed with ``the write of 00000001 to 0x00c at word 2088 completed
       after the lanes resumed``, and a copy of workload without the start-up
       ``CTRL`` write failed at load.

No run printed ``BENCH REPEAT``: every start-up write, every write of a case
and every read after a core reset completed without ``apb_pslverr`` at its
first attempt, so the repeat loops were not exercised. The first-frame
``STATUS`` check was judged 45 times and skipped 5 times, for the four
channels of backpressure, whose first frames wait through the ready-low
window while the next result is dropped, and for channel 2 of core_reset,
whose reads met the core reset.

.. list-table:: Mutant survivors of release 1.3.1
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, mutant
     - Change
     - Verdict
   * - Default, 16
     - Test enable of one lag-memory write gate inverted
     - Survives, as in release 1.1. Power and test enable only
   * - Default, 22
     - Sequencer tail term held at 1
     - Survives, as in release 1.1. Power only
   * - Default, 26
     - One engine tap bit inverted on its hold path
     - Survives, as in release 1.1. Needs ``scan_en`` high in mission
       traffic
   * - Default, 102
     - Engine clock enable inverted
     - Survives, as in release 1.1. Needs a power-up state that no reset
       leads to
   * - Default, 90
     - Elastic buffer released while its reset request is asserted
     - Caught by reset_marker. With the channels disabled after the core
       reset it had survived the first draw, until the copy wrote ``CTRL``
       inside a pause, before the ninth lane edge
   * - Register file, 10
     - ``response_error`` loaded while ``command_valid`` is low
     - Survives. The flag takes its value one core cycle after the
       command, and the acknowledge reaches the APB end through two
       ``apb_clk`` synchronizer stages, so the same value is read. Reasoned,
       not simulated
   * - Register file, 16
     - Bit 3 of channel 2's ring overrun counter held at 0
     - Survives. No run reaches a ring overrun (Open items)
   * - Register file, 20
     - ``test_mode`` held at 0 at the APB bridge
     - Survives. It removes the bridge's bypass of its synchronizer of the
       core end's reset flag, and no run applies a reset in test mode
   * - Register file, 28
     - Reset condition of the ring overrun flags inverted
     - Survives. The flags stay 0 without a ring overrun event
   * - Register file, 95
     - Command words loaded in every cycle but the one that takes the
       command
     - Survives. The request words hold from the request toggle until the
       acknowledge, so the registers hold the same word when the command is
       taken. Reasoned, not simulated
   * - Register file, 108
     - ``apb_reset_seen`` held at 0 in the core end's handshake hold
     - Survives. The APB end holds its requests until the core end echoes
       the reset, and the request toggle and the reset flag reach the core
       end in the same cycle in simulation, so no stale request is taken.
       Reasoned, not simulated
   * - Register file, 25
     - Bit 20 of the read data held at 0
     - Caught by apb_reset after the burst was added. No register read had
       returned bit 20 set before
   * - Register file, 102
     - Bit 5 of channel 3's drop counter held at 0
     - Caught by apb_reset after the burst was added


Elastic-buffer runs
-------------------

Releases 1.4.1 and 1.2.1 write each lane word into the elastic buffer on the
edge that carries it and check the lane-side write pointer only outside
``test_mode`` (specification, Releases 1.4.1 and 1.2.1). The sign-off's bench
already holds its twelve runs, so two runs of their own are added to a patched
copy of release 1.3.1's bench (``eco/elastic_buffer_bench.patch``, applied
after the grade's patch and ``eco/ctrl_reset_bench.patch``), with cases in
``tests/cases/elastic_buffer/`` and copies at the grade's clocks in
``tests/cases/elastic_buffer/grade_1250/``, made by
``tests/gen_elastic_buffer_cases.py``. ``make eco5-bench`` runs both on four
RTL copies: each product before the repair, where each run must fail for the
reason in its case's ``fail.txt``, and after it, where each must end with
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checks
   * - lane_stop
     - Channel 1 alone, lane offset -7 words, blocks HCCC. Each lane's clock
       stops on the edge that takes the first word of the block after the
       last (``ends.hex``)
     - Every frame bit for bit, and the header of the last block's frame
       taken within 9,000 core cycles of the later lane's last edge
   * - shift_idle_lanes
     - No lane clock edge after power-up, then ``test_mode`` and ``scan_en``
       at 1, one 100 MHz clock on every clock port, every reset high and
       random ``scan_in`` for 300 cycles, from two-state random start states
       (seeds 1 to 4) with the assertions on
     - ``scan_out`` stays 0, and no assertion fires

``make eco5-netlist-bench`` runs lane_stop with each product's final
partition netlist in every channel of its top's RTL: the netlists of releases
1.4 and 1.2 must fail it, and those of releases 1.4.1 and 1.2.1 must pass it.
``make eco5-block-end-timing`` measures, on the repaired RTL, the core cycles
from the later lane's last edge to the channel's ``status_block_end`` and
from there to the header of its frame, through a harness bound into the bench
(``tests/elastic_buffer/block_end_timing.sv``), which may probe the design as
the bench itself may not.

Protocol models
===============

The block ownership and replay rules of the ring buffer, and the
read-modify-write pipeline of the lag memory, are model-checked in Murphi. The
protocol models lie in ``model/protocol/`` and run with ``make model``, outside
CI. What they cover, what they leave out, what they found and the rules they
settled are given in ``doc/protocol.rst``, which also names the bench run that
covers each counterexample.


Sign-off and project scripts
============================

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Check
     - Covers
     - Runs in
   * - Sign-off lock, design and bench checks
     - Locked limits, the design description (``designs/*.json``) and the
       bench runs on the RTL
     - CI
   * - Sign-off mutants
     - The bench detects injected faults
     - CI, from the first passing bench
   * - Sign-off coverage
     - Lines, branches or toggles reached by the runs
     - CI
   * - Synthesis and the flow through global placement of ``acs_channel``
     - Unconstrained endpoints, constraints that match nothing, illegal
       macros, unconnected supplies
     - CI
   * - Equivalence of the last netlist of that flow with the RTL
     - Synthesis and placement keep the function
     - CI
   * - Sign-off early check of both levels
     - Constraints and taps before routing
     - CI
   * - CI floorplan check
     - Utilization, keep-outs, pin sides, macro orientation, routing layers,
       channel widths and scan chains (R8, R11)
     - CI
   * - Sign-off gatesim
     - The bench on the netlists from random start states (S3)
     - ``make signoff``
   * - Sign-off crossings, constrained and exceptions checks
     - Crossing schemes and the 0.8 ns bounds (S2, S4)
     - ``make signoff``
   * - Sign-off timing, layout and deck checks
     - Setup and hold in both modes at both corners, electrical rules, power
       grid, IR drop, DRC and LVS
     - ``make signoff``
   * - Latency check
     - Six register stages from each lane to the lag-memory write port (R1)
     - CI on the synthesized netlists, and ``make signoff``
   * - Insertion and skew script
     - Core and lane clock budgets at both corners, on the routed top and
       flat (R10), with every memory clock pin reached by a rising edge of
       ``core_clk`` and counted
     - ``make signoff``
   * - Gray-bus arrival spread
     - At most 300 ps for every Gray bus, at both corners
     - ``make signoff``
   * - Scan shift simulation
     - A pattern through every chain in ``shift``
     - CI for the placed partition, and ``make signoff`` for both levels
   * - Four-state simulation
     - No control output is unknown after reset
     - CI and ``make signoff``
   * - Flat timing across the hierarchy
     - Paths between the partitions and the top, with every memory clock
       pin reached by a rising edge in each mode
     - ``make signoff``
   * - Exception proofs (``make exception-proofs``)
     - Each false path or bound inside one clock has its proof on the final
       netlists (scan ports, lockup latches, reset ports), each crossing's
       ends are on the clocks it names, and no exception is left unlisted.
       The exceptions and their proofs are listed in ``doc/integration.rst``
     - ``make signoff``
   * - Vt mix script
     - SLVT at most 25% of cells at each level
     - CI on the synthesized netlists, and ``make signoff`` on the final layouts
   * - Hand-off read-back (``make handoff-check``)
     - Each netlist links against the kit and the partition's abstract, the
       abstracts and timing views carry exactly the netlist's ports, every
       object named in each mode's SDC exists, no register is unclocked, a
       setup and a hold path are reported at the slow, fast and typical
       corners, and the partition's cells in the top's GDS match its own GDS
     - ``make handoff`` and ``make signoff``
   * - Supply current figures (``make current-density``)
     - The worst strap, via array and stack current and each bump's current
       from the top's IR analysis, with the bumps carrying the rail's whole
       current. No limit is applied, because the kit gives none.
     - ``make signoff``
   * - The project's scripts on the release 1.1 ECO layout
       (``OWN_CHECKS_ECO1``, each check's target with ``-eco1``, and
       ``check-breezeway_acs-eco1``)
     - Vt mix, scan shift, clock figures, Gray buses, flat timing of both
       modes, channel widths, exception proofs, current figures and the
       floorplan check, with the ECO's top in place of the release's and
       the release's partition, broken cases included. The clock figures
       set each lag memory pin's arrival beside the release's at both
       corners, and the scan shift also shows ``rclk`` and ``wclk`` of
       every lag memory rising on each shift edge
     - Sign-off of release 1.1
   * - The project's scripts on the 1,250 MHz grade's layouts
       (``own-checks-1250``, which runs ``OWN_CHECKS_1250``)
     - The release's checks with the grade's partition and top, its
       constraints and its sign-off's IR analysis: latency of the grade's
       netlists, Vt mix, scan shift of both levels with the lag memories'
       clocks watched, clock figures beside release 1.1's memory clock pins,
       Gray buses, flat timing of both modes, channel widths, exception
       proofs, current figures and the floorplan check on the placed
       databases of both levels and on the routed top, broken cases
       included. The reset simulation is release 1.1's, whose RTL the
       grade implements. The flat timing's broken case for the grade is
       ``flat_timing_fast_core_1250``
     - Sign-off of the grade
   * - The project's scripts on release 1.3's layouts (``own-checks-eco2``,
       which runs ``OWN_CHECKS_ECO2``)
     - The release's checks with both spare levels and their sign-offs' IR
       analysis: Vt mix, scan shift of the spare top with the lag memories'
       clocks watched, clock figures beside release 1.1's with the spare
       flip-flops counted among the registers, Gray buses, flat timing of
       both modes, channel widths, exception proofs, current figures and the
       floorplan check on both routed databases, broken cases included. The
       latency and the reset simulation read release 1.1's netlists and
       RTL, which the spares leave as they are, so ``latency-eco1`` and
       ``reset-x-eco1`` stand for both releases
     - Sign-off of release 1.3
   * - Spare check (``make spare-check``)
     - On each spare level's final database: the groups and their cells by
       type, the reach of every logic cell (20 µm in the partition, 40 µm at
       the top, the buffers and inverters of the south channel and the gaps
       between partitions left out), every spare data input on a tie cell of
       its own group, every spare clock pin on a ``core_clk`` leaf that
       clocks other registers (and no group without a flip-flop that has a
       register within 17 µm), no spare output on a net, no spare in a scan
       chain and every spare ``dont_touch``. Eight cases in
       ``tests/cases/spare_*`` must fail first
     - Sign-off of release 1.3
   * - Hand-off cell counts (``make handoff-cells-eco1``,
       ``make handoff-cells-eco2``)
     - Release 1.1's top netlist holds the 32 lag-memory clock gates, which
       release 1.0.1's lacks, and each release 1.3 netlist holds exactly the
       spares of its final DEF, which release 1.1's partition lacks
     - ``make signoff``

The router does not flush its output at exit, so a log alone can lack the
FAIL line of a run that failed. The scripts that run in the router (clock
figures, Gray buses, flat timing, the hand-off read-back and SDC, the floorplan
checks and the final timing of the ECO) therefore write their verdict and
failing rows to a report file, closed before they exit, and make prints that
report on success and on failure. The ``flat_timing_fast_core`` case of
``make flat-timing`` must fail and must leave its FAIL lines in the log
(``tests/cases/README.rst``).


Open items
==========

The results of each check stand in ``runs/`` with the run that gave them, and
what the sign-off still fails is listed in ``signoff/pending``. These items
are known to be open in the verification itself:

- The design review asks for a 2 ns pulse on each reset just after a lane
  edge (R6). The lane_reset run has 2 ns lane reset pulses, but none is timed
  against a lane edge. ``core_rst_n`` has a minimum width of 20 ns, so its
  runs use 100 ns.
- The full-scale bound of the lag sums at 16,383 blocks is derived in the
  specification and not simulated, because such a run would take about
  0.12 s of design time and far longer to simulate.
- The grade's copies ``grade_1250/regmap`` and ``grade_1250/skew_range``
  run the register and counter checks only on the patched copy of the
  testbench (``eco/grade_bench_case_name.patch``), because the testbench
  itself is locked and selects those checks by the whole run name. The patch
  must be carried, and applied without fuzz, for as long as the testbench
  stays locked.
- A ring overrun cannot be reached at the bench's clock ratio, so only the
  ring protocol model covers it.
- Only the reset_marker run places a reset against a marker, and only at
  one core reset length and on the even lane of channel 0. A lane reset is
  never placed against a marker.
- The twelve runs are the sign-off command's limit, so a further case must
  join an existing run.
- Every run draws one set of lane-clock phases with a common lane period,
  so no run has a frequency offset between lanes or a phase that drifts
  between the two lanes of a channel. Most offsets are held on one channel
  of one run, in one phase order.
- No run of release 1.3.1 saw an access refused after a reset, so the
  bench's loops that repeat a refused write or read did not run. The
  interface allows a refusal only within eight ``apb_clk`` cycles of a
  release, and the bench cannot force one.
- After the core reset of the release 1.3.1 copies ``INTEG`` is written
  with 1, its reset value, so a refused write there would not show in the
  first frame. Only the start-up writes of the regmap run (``N = 2``) tell a
  lost ``INTEG`` write from a kept one.
- The lanes of release 1.3.1 start only after the start-up writes, so the
  check on frames before ``CTRL`` cannot fail after the initial reset. Only
  the core_reset copy leaves release 1.3 enough time to send a frame before
  the write.
- The first-frame ``STATUS`` check is skipped where ``CH_DUMP`` shows a later
  dump (the four channels of backpressure) or a core reset meets its reads.
- In release 1.3.1 the marker on the ninth lane edge after a core reset is
  seen only because the reset_marker copy stops the lane clocks until
  ``CTRL`` is written. Without a pause every channel is disabled when that
  word arrives.
- The release 1.3.1 register-file survivors 10, 95 and 108 were judged by
  reasoning about the handshake and were not simulated, and 16, 20 and 28
  stay alive for want of a ring overrun or a reset in test mode.
- The bench's repeat limit and the check on frames before ``CTRL`` were
  seen to fail only in mutant runs and in the probe on release 1.1's RTL,
  and the first-frame checks only on the probes' copies of the RTL.
- The gate-level runs and every layout check of release 1.3.1 have not
  run, because its netlists and layouts do not exist yet.
- The elastic-buffer runs lie outside the sign-off's bench, which holds its
  limit of twelve runs, so the sign-off's gate-level runs and mutants do not
  include them. lane_stop runs on the final partition netlists only through
  ``make eco5-netlist-bench``, and shift_idle_lanes on the RTL alone.
- The shift run's seeds 1 to 4 were chosen after seed 5 was seen to pass on
  the unrepaired RTL, so the run fails before the repair from four start
  states of those drawn, not from every one.
- lane_stop skips the closing lane and core resets of the other runs,
  because three of its channels stay disabled and the grade's RTL resets
  ``CTRL`` to 0xF.
- After the repair the rule that every word from the ninth lane edge after a
  release is kept rests on the reset_marker run (a core reset, the even lane
  of channel 0) and on the count in the specification. Simulation has no
  metastability, so the synchronizers always take their shortest count there.
