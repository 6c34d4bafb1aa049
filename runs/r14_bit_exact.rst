Bit-exact frames at every lane offset
=====================================

This record replaces ``r10_bit_exact.rst`` for the lane offsets. In ``r10``
the bench drew most lane delays at random, and offsets of 8 words in either
order and of 11 words with the odd lane later were in no run. The run table
of ``tests/gen_cases.py`` now fixes the lane delays of every run, and only the
lane-clock phases are drawn from each run's seed, as before. The schedule puts
the 25 offsets from -12 to +12 words on the 48 channels of the twelve runs,
without a further run or block. The model records the lane offset of every
block that it pairs, and the generator writes ``tests/cases/offsets.csv``,
one row for each frame that the bench compares in full, and stops if an
offset in the range, or 0 and 12 in either order with both orders of the two
lanes' clock phases, has no such frame.

A positive offset means that the odd lane is later. The phase order says
whether the odd lane's clock edges come later or earlier within a word than
the even lane's. At +12 with the odd lane's phase later, and at -12 with it
earlier, the two lanes are more than 12 word times apart, which is the end of
the range.

Runs
----

Both levels' sign-off checks of the bench and the gate-level runs were run on
the release 1.0.1 commit (``3aa5d0f``) in its release run
(``r15_release.rst``). The partition's lines come first, then the top's::

    PASS  bench        17 of 17 items passed, 1109 s
    PASS  gatesim      24 of 24 items passed, 1777 s
    PASS  bench        24 of 24 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 1057 s

The same checks had passed before on the netlists of release 1.0, with the
bench of ``3aa5d0f``. Each level's gate-level check runs all twelve runs on
the synthesized netlist and on the final netlist of that level, each from
three random start states and from all ones, with the other level as RTL.
Every gate-level run of a case uses the lane phases of its RTL run.

Offsets covered
---------------

Each row gives the frames that hold the offset for their whole length, with
the run, the channel and the phase order. Every frame listed was compared bit
for bit, and passed, on the RTL and on the synthesized and final netlists of
both levels from every start state.

.. list-table::
   :header-rows: 1
   :widths: 9 55 9 9 18

   * - Offset
     - Run, channel (frames, odd lane's clock phase against the even lane's)
     - Frames
     - Words
     - RTL and four netlists
   * - -12
     - workload 0 (3, earlier), skew 3 (1, later), regmap 0 (2, earlier)
     - 6
     - 1,542
     - pass
   * - -11
     - invalid 1 (1, later), backpressure 3 (3, earlier)
     - 4
     - 1,028
     - pass
   * - -10
     - pause 0 (3, later)
     - 3
     - 771
     - pass
   * - -9
     - pause 2 (3, earlier)
     - 3
     - 771
     - pass
   * - -8
     - workload 2 (3, earlier)
     - 3
     - 771
     - pass
   * - -7
     - invalid 3 (1, later)
     - 1
     - 257
     - pass
   * - -6
     - core_reset 0 (1, later), regmap 3 (1, later), skew_range 1 (10, earlier)
     - 12
     - 3,084
     - pass
   * - -5
     - core_reset 2 (1, earlier)
     - 1
     - 257
     - pass
   * - -4
     - lane_reset 0 (2, later), skew_range 0 (1, earlier)
     - 3
     - 771
     - pass
   * - -3
     - markers 2 (1, earlier), lane_reset 2 (2, later), skew_range 3 (7, later)
     - 10
     - 2,570
     - pass
   * - -2
     - markers 0 (2, later), apb_reset 0 (1, later), skew_range 0 (1, earlier)
     - 4
     - 1,028
     - pass
   * - -1
     - apb_reset 2 (1, later)
     - 1
     - 257
     - pass
   * - 0
     - skew 0 (1, later), skew 2 (1, earlier), backpressure 0 (3, later), backpressure 1 (3, earlier), reset_marker 2 (1, earlier)
     - 9
     - 2,313
     - pass
   * - +1
     - markers 1 (2, earlier), apb_reset 3 (1, later)
     - 3
     - 771
     - pass
   * - +2
     - apb_reset 1 (1, later)
     - 1
     - 257
     - pass
   * - +3
     - markers 3 (1, earlier), lane_reset 3 (2, earlier), skew_range 2 (7, later), reset_marker 1 (1, later)
     - 11
     - 2,827
     - pass
   * - +4
     - lane_reset 1 (2, earlier), reset_marker 0 (1, earlier)
     - 3
     - 771
     - pass
   * - +5
     - core_reset 3 (1, later)
     - 1
     - 257
     - pass
   * - +6
     - core_reset 1 (1, later)
     - 1
     - 257
     - pass
   * - +7
     - invalid 2 (1, later)
     - 1
     - 257
     - pass
   * - +8
     - workload 3 (3, later)
     - 3
     - 771
     - pass
   * - +9
     - pause 3 (3, later)
     - 3
     - 771
     - pass
   * - +10
     - pause 1 (3, later), reset_marker 3 (1, earlier)
     - 4
     - 1,028
     - pass
   * - +11
     - invalid 0 (1, later), backpressure 2 (3, later)
     - 4
     - 1,028
     - pass
   * - +12
     - workload 1 (3, later), skew 1 (1, earlier), regmap 1 (2, earlier), regmap 2 (1, later)
     - 7
     - 1,799
     - pass

Offsets 0, -12 and +12 are each held in both phase orders. Offsets -10, -9,
-8, -7, -5, -1, +2, +5, +6, +7, +8 and +9 are each held on one channel of one
run, in one phase order.

Words and frames compared
-------------------------

Every run prints the words and complete frames that it compared on each
channel, for example at the end of the core_reset run::

    BENCH CUT core reset 1: channel 3 frame cut after 137 words
    BENCH COMPARED seed 4106 words 514 257 257 394 frames 2 1 1 1
    BENCH PASS

On the RTL and on every netlist from every start state the twelve runs
compared the same words and frames, 28,664 words in 111 complete frames in
all, with the same count on every channel of every run. A frame is
257 words, and the words of a frame that a core reset cuts are compared and
counted, but the frame is not.

The core-reset cut
------------------

In ``r10`` the core reset of the core_reset run cut channel 2's frame after
136 words on the RTL and after 140 on every netlist. The cause was in the
testbench, not in the design. The flag ``clocks_running``, which starts the
core and APB clocks, had no initial value. The clock processes wait for it
at time zero, before the main process clears it. On the RTL it starts at 0,
so the first ``core_clk`` edge comes at 1.944 ns and the first ``apb_clk``
edge at 3.744 ns. The gate-level runs fill uninitialised bench variables
with random values or ones, so both clocks started at 0 ns. The APB write of
``INTEG`` before traffic then ended later, after lane 0's start point at edge
47, and the lanes started one lane cycle (7.27 ns) later. The core reset,
which fires on a lane 0 word, fell at 23,512.297 ns instead of 23,505.023 ns,
ten ``core_clk`` cycles later and at another point of the random ready
pattern. In both the readout stopped at the first ``core_clk`` edge after
the fall::

    RTL:           fall core_rst_n at 23505.023 ns, 136 words of channel 2
    final netlist: fall core_rst_n at 23512.297 ns, 140 words of channel 2

The flag now starts at 0 in its declaration (``d0d01da``), and the RTL and
netlist runs agree. ``doc/interface.rst`` (Readout around a core reset) now
gives the readout edge by edge: at the first ``core_clk`` edge after
``core_rst_n`` falls, the port still shows the word that it offered and the
word moves if ``readout_ready`` is 1; from the second edge to the release
``readout_valid`` and ``readout_last`` are 0; after the release
``readout_valid`` stays 0 until the header of the first frame after the
reset, which has sequence number 0. The bench holds ``readout_ready`` high
through a core reset and checks exactly that on the RTL and the netlists. A
scratch copy of the RTL that clears ``readout_valid`` one edge late, and one
that drops it at the fall, each failed the core_reset run. The same late RTL
passed the old bench and a bench that allowed a transfer up to the second
edge. No register that the specification resets was found without its reset,
and the RTL is unchanged.

With the fixed lane delays the frame in flight at the reset is channel 3's,
which is cut after 137 words on the RTL and on every netlist.

Not covered
-----------

- Every run has one draw of lane phases at a common lane period, so no run
  has a frequency offset between lanes or a phase that drifts between the two
  lanes of a channel.
- Twelve offsets are held on one channel in one phase order only.
- The cut at a core reset is exercised at one point only, in the core_reset
  run, where a word moves at the first edge. The reset_marker run and the
  bench's closing reset hit an idle readout. The bench checks the cut against
  the edge rule, and the model does not predict the count.
- Cells are simulated without delays, so a fall of ``core_rst_n`` just
  before an edge is not shown. Timing and crossings are covered by the
  sign-off's timing and crossing checks.
- Each netlist is simulated with the other level as RTL, and no run holds the
  netlists of both levels together.
