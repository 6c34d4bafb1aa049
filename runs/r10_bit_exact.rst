Bit-exact frames under lane-clock phases and skew
=================================================

The lane offsets of this record, and its core-reset cut, are superseded by
``r14_bit_exact.rst``, after the run table fixed every lane delay and the
testbench's clock start was corrected.

The testbench compares every readout word with the frames that the reference
model gives for the same lane words, bit for bit, and checks ``readout_last``
and the header of every frame. This record gives, for each of the twelve bench
runs, the lane-clock phases, the offset of each lane pair, the frames and words
compared and the outcome, on the RTL and on the synthesized and final netlists
of both levels.

The release run (``r08``, commit ``6246674``) passed all twelve runs on the RTL
and on the four netlists, each netlist from three random start states and from
all ones. Its logs show ``BENCH PASS`` and no count of what was compared, so the
testbench now ends each run with one line that gives the run's seed and the
words and complete frames compared on each channel (``cf006cd``). The runs were
then repeated with that testbench::

    signoff run signoff/breezeway_acs.toml --only design,bench,gatesim -j 3
    signoff run signoff/acs_channel.toml --only design,bench,gatesim -j 3

Both read the same RTL, cases, synthesized netlists and final DEF as the release
run, and the sign-off's list of input hashes differs from the release run's in
the testbench alone. All figures below come from these two runs.

Phases and offsets
------------------

Every run draws the phases of the eight lane clocks, and of the APB clock, from
its own seed (line 6 of ``params.hex``) with the testbench's xorshift
generator, so all twelve runs have random lane-clock phases. Each lane clock
starts at its phase and then runs at 7.273 ns. The lanes therefore keep their
relative phases for the whole run, while their phase against the 0.889 ns core
clock moves from edge to edge. The gate-level runs of a case use the same seed
as its RTL run, and only the start state of the netlist changes between them.

The offset of a lane pair is written into the lane data as a delay of each lane
in words. It is given below as the odd lane's delay minus the even lane's, so a
positive offset means that the odd lane is later. Nine runs draw the delay of
every lane from 0 to 12 words with the generator's seed. The skew,
skew_range and reset_marker runs take their delays from the run table of
``tests/gen_cases.py``. Where an edit or a slip changes an offset during the
run, the offsets are listed in order.

.. list-table::
   :header-rows: 1
   :widths: 14 8 46 8 8 8 8

   * - Run
     - Seed
     - Lane phases 0 to 7 (ns)
     - Ch 0
     - Ch 1
     - Ch 2
     - Ch 3
   * - workload
     - 4101
     - 5.158 1.491 0.184 3.106 7.033 0.943 0.665 6.577
     - -4
     - -3
     - +1
     - -5
   * - skew
     - 4102
     - 3.958 4.131 1.437 0.745 6.573 0.441 1.816 2.587
     - 0
     - +12
     - 0
     - -12
   * - invalid
     - 4103
     - 2.754 5.927 0.471 5.880 5.655 7.136 1.943 4.709
     - -5
     - -9
     - -7
     - -2
   * - markers
     - 4104
     - 3.633 4.203 2.952 0.000 3.484 0.094 6.118 0.554
     - -10, -11
     - +1, 0
     - -2
     - 0
   * - pause
     - 4105
     - 2.429 3.951 1.248 5.122 7.123 5.175 2.335 6.561
     - -7
     - +9
     - -3
     - -4
   * - core_reset
     - 4106
     - 1.229 3.414 5.930 6.736 4.246 0.513 5.031 5.609
     - +6
     - -6
     - +3
     - +7
   * - lane_reset
     - 4107
     - 0.025 5.210 5.510 5.303 1.725 2.044 7.054 1.099
     - +5
     - +2
     - -10
     - +2
   * - apb_reset
     - 4108
     - 1.432 5.802 5.497 6.726 2.381 4.562 1.804 1.862
     - -4
     - +5
     - -2
     - +1
   * - backpressure
     - 4109
     - 0.228 5.550 5.822 1.492 0.927 2.596 0.998 0.213
     - -2
     - -2
     - -7
     - +1
   * - regmap
     - 4110
     - 6.301 0.917 1.380 0.487 1.483 2.864 3.532 7.014
     - +1
     - -1
     - -4
     - +4, +5
   * - skew_range
     - 4111
     - 5.097 2.713 2.254 1.853 4.323 7.264 1.460 4.144
     - +13, +20, -4, -16, -46, -2
     - -13, -24, -6
     - +16, +24, -31, +3
     - -16, +31, -3
   * - reset_marker
     - 4112
     - 5.691 3.529 3.245 3.756 5.638 4.977 6.555 3.723
     - +4
     - +3
     - 0
     - +10

The phases were computed from the seeds by the testbench's generator function,
run on its own in the simulator, and the offsets from the marker positions in
``tests/cases/*/lane*.hex``. ``python3 tests/gen_cases.py --out DIR`` remade all
twelve cases identical to the committed ones.

In the markers run the repeated word on lane 0 moves channel 0 from -10 to -11
words, and the dropped word on lane 3 moves channel 1 from +1 to 0. In the
regmap run the repeated word on lane 7 moves channel 3 from +4 to +5.

Frames compared
---------------

Every run passed on the RTL and on all four netlists from every start state. A
netlist column counts the synthesized and the final netlist of its level, each
from four start states. The words and frames are those that the testbench
printed, for instance at the end of the workload run on the final netlist of
the top::

    FIGURE block_cycles 8192
    BENCH COMPARED seed 4101 words 771 771 771 771 frames 3 3 3 3
    BENCH PASS

A frame is 257 words. The words of a frame that a core reset cuts are compared
and counted, and the frame is not.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 14 14 14

   * - Run
     - Words, channels 0 to 3
     - Frames
     - RTL
     - Top netlists
     - Partition netlists
   * - workload
     - 771 771 771 771
     - 3 3 3 3
     - pass
     - 8 of 8
     - 8 of 8
   * - skew
     - 257 257 257 257
     - 1 1 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - invalid
     - 257 257 257 257
     - 1 1 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - markers
     - 514 514 257 257
     - 2 2 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - pause
     - 771 771 771 771
     - 3 3 3 3
     - pass
     - 8 of 8
     - 8 of 8
   * - core_reset
     - 257 514 393 257 (RTL), 257 514 397 257 (netlists)
     - 1 2 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - lane_reset
     - 514 514 514 514
     - 2 2 2 2
     - pass
     - 8 of 8
     - 8 of 8
   * - apb_reset
     - 257 257 257 257
     - 1 1 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - backpressure
     - 771 771 771 771
     - 3 3 3 3
     - pass
     - 8 of 8
     - 8 of 8
   * - regmap
     - 514 514 257 257
     - 2 2 1 1
     - pass
     - 8 of 8
     - 8 of 8
   * - skew_range
     - 1285 3084 2313 2056
     - 5 12 9 8
     - pass
     - 8 of 8
     - 8 of 8
   * - reset_marker
     - 257 257 257 257
     - 1 1 1 1
     - pass
     - 8 of 8
     - 8 of 8

On the RTL the twelve runs compare 28,663 words in 111 frames. A netlist run
compares the same words, except in the core_reset run. There the core reset
cuts the first frame of channel 2 after 136 words on the RTL and after 140 on
each of the four netlists, from every start state. Channel 1 has then sent its
first frame whole, and channels 0 and 3 nothing of theirs. The bench accepts
any prefix of the frames expected before a core reset, and compares every frame
after the reset in full. The cause of the four-word difference between the RTL
and the netlists was not looked into.

In every other run the case expects no words before a core reset (``P`` is 0),
and ``BENCH PASS`` already implies that every expected word was compared,
because the bench waits for all of them and fails on any further word. The
release run's passes therefore stand for the same counts in those eleven runs,
and the printed counts equal the ``F`` lines of each ``params.hex``.

Offsets covered
---------------

Frames were compared at these offsets within the specification's range of 12
words:

============================  ===================================================
Later lane                    Offsets (words)
============================  ===================================================
Neither                       0 (skew, markers, reset_marker)
Odd                           1, 2, 3, 4, 5, 6, 7, 9, 10, 12
Even                          1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12
============================  ===================================================

The ends of the range, 12 words in each order, are run in the skew run alone.
Outside the range, the skew_range run compares frames at offsets of 13, 16, 20
and 24 words, and again after each channel returns to an offset of 2 to 6
words. At 31 and 46 words its channels stay unaligned and send no frames, as
the interface gives.

Not covered
-----------

- An offset of 8 words in either order, and of 11 words with the odd lane
  later, is in no run.
- Each run has one draw of lane phases, and its gate-level runs repeat that
  draw, so the twelve runs hold twelve sets of phases. All lane clocks have the
  same period, so no run has a frequency offset between lanes or a phase that
  drifts between the two lanes of a channel.
- The sustained workload run, with full rate on all four channels, has offsets
  of 1 to 5 words only.
- Each netlist is simulated with the other level as RTL. The top's netlists hold
  the partitions' RTL, and the partition's netlists stand as all four channels
  in the top's RTL. No run holds the netlists of both levels together.
- Cells are simulated without delays, so the netlist runs show the function of
  the netlists and not their timing. Timing and the clock-domain crossings are
  covered by the sign-off's timing and crossing checks in ``r08``.
