Surviving mutants
=================

The sign-off mutant check (``signoff run signoff/breezeway_acs.toml --only mutants``) passed its bars with six survivors, catching 28 of 30 mutants drawn over all modules and 16 of 20 in control logic. Each survivor was applied by hand to a copy of the RTL, on the one instance that the report names, and the ten runs were repeated in Verilator from an all-ones start with assertions off, as the check runs them. All six passed every run, so the report was reproduced. Three of them now have tests, and three change no output in mission mode from any state that a reset leads to.

Sequencer tail term (20, now 21)
--------------------------------

``acs_replay_sequencer.sv:160``, in channel 3, holds ``tail_frames != 0`` true in the serve term of chain 0, so chain 0 keeps shifting whenever it was the last chain to serve a replay. This costs power and nothing else. A chain that holds a primed window is never the tail chain, because priming always fills the chain other than ``serve_chain``, and between jobs the tail chain equals ``serve_chain``. The extra shifts therefore fall on a chain whose 191 registers are all rewritten by its next prime before any pair reads them. In the first prime frame they also shift in sample 1856 ahead of sample 1857, and the 191 prime shifts push it out again. No test is possible.

Engine tap bit (24, now 25)
---------------------------

``acs_lag_engine.sv:92``, in engine 10 of channel 1, inverts bit 0 of tap 0 of chain 1 on the hold path, so that bit toggles on every gated clock edge on which chain 1 does not shift. It matters only while chain 1 holds a primed window for a later replay. During such a hold the engine's clock runs only for the other chain's tail of 4 frames, or for part of it when the next job starts on an earlier frame edge. The bit therefore toggles a multiple of 16 times and ends unchanged. A core reset toggles it too, but the first block after a reset is history-only, and each chain is primed again before it is read. The only other way to clock the engine is the clock gate's test enable. A copy of the pause run that raised ``scan_en`` for one core cycle during the 4,445 ns pause failed with the mutant and passed without it::

    BENCH FAIL channel 1 word 61 (frame word 61) is fffffee200000259, expected fffffedd00000259

The bench holds ``scan_en`` low, because in the laid-out netlist it selects the scan path. A mutant that shows only through a clock gate's test pin is the kind that the check sets aside once its analysis settles it, and here the analysis left it undecided.

Elastic buffer release (90)
---------------------------

``acs_elastic_buffer.sv:136``, on the even lane of channel 0, drops ``!request`` from ``release_ready``. During a core reset longer than one round trip of the flush handshake the buffer then releases ``flush`` while the reset is still asserted, and the handshake starts over. When the reset ends, the buffer waits for the handshake to come back to flush and acknowledge, so the lane side opens later. A probe in a copy of the bench counted the lane 0 edges from the release of ``core_rst_n`` to the first word written with the core side out of reset, for 30 lane phase seeds at each length:

.. list-table::
   :header-rows: 1

   * - Core reset
     - Original
     - Mutant
   * - 25 ns
     - 5
     - 11
   * - 30 ns
     - 5
     - 10
   * - 35 ns
     - 6
     - 10
   * - 50 ns
     - 6
     - 8
   * - 100 ns
     - 5 or 6
     - 7

A word is written on the edge after the one that takes it, so at 25 ns the mutant loses the word that lane 0 takes on its ninth edge. The interface now states that such a word is kept. The reset_marker run places a 25 ns core reset so that the block 2 marker of channel 0 is that word. The original aligns on it, and the mutant loses it, so channel 0 sends no frame after the reset::

    BENCH FAIL watchdog: words received 0 257 257 257, lanes done 11111111, open events 0 (at 112927.803 ns)

The original passed for lane phase seeds 1 to 5 and from an all-ones start.

Dump control integration flag (98)
----------------------------------

``acs_dump_control.sv:39``, in the slice of channel 3, holds ``integrating`` at 0, so the integration length is taken again at every beat and an ``INTEG`` write during an integration changes it. The regmap run wrote ``INTEG`` in block 2, before channel 3's first correlated beat, because channel 3 drops block 0. The write now comes in block 3, when channels 0 and 1 are in the second block of an integration of 2 and channel 3 is in its first. Channel 3 sends one frame of blocks 2 and 3, and the mutant closes the integration after one block::

    BENCH FAIL channel 3 word 0 (frame word 0) is a5c30000c0010000, expected a5c30000c0020000

Engine clock enable (102)
-------------------------

``acs_lag_engine.sv:55``, in engine 0 of channel 3, inverts the activity term of ``clock_enable``. The gate then runs while the engine is idle, and during reset only while a shift bit is set. From every state that a completed reset leads to, a busy engine 0 has a shift bit set, because its tags and window state never outlast the shift enables, which run 64 cycles past the last tag. The first edge in reset therefore passes and clears the engine, and an idle engine already holds its reset values. A difference needs a power-up state with both shift bits low and a tag, window or drain bit high. The check starts from all ones, where the shift bits are high. From random starts (``+verilator+rand+reset+2``) the skew run failed with the mutant for 3 of 6 seeds and passed for all 6 without it::

    BENCH FAIL channel 3 word 1 (frame word 1) is ffffff74ffffff74, expected fffff9f60000a921

The bench cannot choose the power-up state, so no run of the mutant check can catch it. Random starts are what the gate-level runs exercise.

Deskew hold count (108)
-----------------------

``acs_deskew.sv:96``, in channel 3, no longer clears ``hold_count`` outside the search. The count then keeps the step taken in the cycle of a marker error, and a marker held after the error is dropped once the other lane has discarded 23 words instead of 24. No run had a partner marker that late after a marker error. In the skew run channel 3 now has the 12/0 delays and channel 2 the 12/12 ones, and after the last block the even lane carries a lone marker whose partner comes after 23 discarded words. The channel must realign and end aligned. The mutant drops the even marker first, then the odd one, and ends in the search::

    BENCH FAIL channel 3 is not aligned at the end of the lane words, so its lane reset is not checked

The original passed and the mutant failed for lane phase seeds 1 to 8.

Test-mode reset bypass (16, new draw)
-------------------------------------

The reset bypasses were moved into ``acs_test_mux`` while this work was in progress, which changed the RTL text and therefore the draw. The first check on the new tests reported a new survivor in ``acs_test_mux.sv:16``, the bypass of channel 0's odd-lane reset synchronizer, where ``test_value`` is inverted at pin A2 of the AO22 cell. It shows only with ``test_mode`` high, which no run drove. Every run now raises ``test_mode`` for 12 APB cycles with every reset high, once the frames are in, and checks that STATUS, CTRL and INTEG keep their values. With the mutant, channel 0 loses alignment in every run::

    BENCH FAIL STATUS in test mode (0x010) reads 0000000e, expected 0000000f

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 20 (21), sequencer tail term
     - Survived
     - Survives, power only
   * - 24 (25), engine tap bit
     - Survived
     - Survives, reached only through ``scan_en``
   * - 90, elastic buffer release
     - Survived
     - Caught by reset_marker
   * - 98, dump control integration flag
     - Survived
     - Caught by regmap
   * - 102, engine clock enable
     - Survived
     - Survives, reached only from a power-up state
   * - 108, deskew hold count
     - Survived
     - Caught by skew
   * - 16, test-mode reset bypass
     - Not drawn
     - Caught by apb_reset and every other run

The check's figures, against its bars of 26 of 30 and 14 of 20, were as follows. The middle column is the first check on the new draw, before the test-mode check was added.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - New draw, first check
     - Final
   * - All modules
     - 28 of 30
     - 27 of 30
     - 28 of 30
   * - Control logic
     - 16 of 20
     - 18 of 20
     - 18 of 20

The final check's report gives::

    PASS  mutants      2 of 2 items passed, 768 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

With the new case data and the test-mode check, the lock, design, bench and coverage checks pass. The ten runs take 19.4 s of simulation, and coverage is 744 of 744 lines and 306 of 306 branches.

Open and unchecked
------------------

The ``scan_en`` pulse, the random starts and the release probes were run on copies of the bench and RTL outside the repository, and none of them is part of the bench. Mutant 90 was caught by hand in a copy of the RTL, and the mutant check has not been run on the reset_marker run. The hand-applied mutants were matched to the report by instance and expression, not by comparing netlists with the check's own.

Partition draw
--------------

The partition's own sign-off draws its mutants over the partition's modules
alone, and its run at ``5be7124`` passed the bars with six survivors, none of
which has been analysed yet:

=====  =======  ===========================================================================
Draw   Kind     Mutant
=====  =======  ===========================================================================
4      all      ``acs_window_fetch.sv:110``, ``slot == PRIME_SLOT + 1`` inverted in ``load_prime``
10     all      ``acs_clock_gate.sv:8``, the test enable of engine 11's clock gate inverted
11     all      ``acs_reset_sync.sv:11``, ``u_reset_sync_odd.stage1`` never reset
15     all      engine 15's ``tap_next[46]`` stuck at 1
92     control  ``acs_deskew.sv:83``, ``even_marker`` stuck at 1 in ``even_pop``
105    control  ``acs_elastic_buffer.sv:70``, the odd buffer's ``full`` stuck at 0 in ``push``
=====  =======  ===========================================================================

Each of them still needs a better test, or the reasoning that it changes no
output.

The three survivors of the lane path were applied by hand to ``u_channel0`` in
a copy of the RTL, and the runs were repeated in Verilator.

Odd lane reset synchronizer (11)
--------------------------------

``acs_reset_sync.sv:11`` leaves ``stage1`` of ``u_reset_sync_odd`` out of the
reset, so after the first lane edge it stays 1, and a lane 1 reset ends one
lane edge earlier. A probe counted the lane 1 edges from the release of a
lane 1 reset of 2 to 100 ns to the first word written. The original wrote it
on edge 8 and the mutant on edge 7 for every length and for 16 lane phase
seeds each, and with a 2 ns pulse both wrote on edge 8. The mutant therefore
keeps one more word after a lane reset, and that word is one that the
interface allows a lane to keep or lose, because it is taken within the first
eight edges after the release. A reset still acts at the next lane edge,
because ``stage2`` is cleared asynchronously. No legal input tells the mutant
apart, and no test is possible.

Deskew pop on a marker error (92)
---------------------------------

``acs_deskew.sv:83`` holds ``even_marker`` at 1 in ``even_pop`` of the ALIGNED
state, so on a marker error the even word of the failing pair is not popped
when it lacks a marker. The search pops it one cycle later, and it is counted
against a marker that the odd lane holds. After a marker error whose odd word
is a marker, the even marker 24 words after the even word of the failing pair
is then dropped instead of paired, unless it is already waiting in the buffer.
In the skew_range run channel 0 now slips from 20 words with the odd lane
behind to 4 words with the even lane behind, by 24 words inserted into the
even lane, so the even marker arrives after the even backlog has been
discarded::

    BENCH FAIL channel 0 word 515 (frame word 1) is ffffff880000af71, expected 000001f60000b296

Odd buffer full (105)
---------------------

``acs_elastic_buffer.sv:70`` holds ``full`` at 0 in ``push`` of the odd buffer,
so a full buffer overwrites its oldest words instead of dropping new ones. In
the skew_range run the odd lane of channel 0 leads by 16 words when the even
lane slips by 30, so the odd lane holds its block 12 marker while the even
lane discards 24 words, and about 40 words wait in its buffer. A stray marker
two words behind the held one is kept by the original, which drops only the
newest words, and it pairs with the even marker once the held one is dropped.
The lane 1 reset in that block then drops the block in progress. The mutant
overwrites the stray marker, never pairs, and the reset finds no block to
drop::

    BENCH FAIL channel 0 counts 5 correlated, 4 dropped, 4 marker errors, 0 overruns, expected 5, 5, 4, 0

The original passed the skew_range run for lane phase seeds 1 to 4 and from
an all-ones start, and each of mutants 92 and 105 failed it from the default
start and from all ones.

With the two new runs the bench has twelve runs, and the bench check
(``--only design,bench``, at the commit that added reset_marker) passed them
in 23.5 s of simulation.

The partition's mutant check (``signoff run signoff/acs_channel.toml --only
mutants``) was then run at ``a6b0916``. It reported 92 and 105 as caught by
skew_range, and 4, 10, 11 and 15 as survivors::

    PASS  mutants      2 of 2 items passed, 755 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The top's mutant check has not been run on the new runs.

.. list-table::
   :header-rows: 1

   * - Mutant (partition draw)
     - Before
     - After
   * - 11, odd lane reset synchronizer
     - Survived
     - Survives, the word it keeps is free in the interface
   * - 92, deskew pop on a marker error
     - Survived
     - Caught by skew_range
   * - 105, odd buffer full
     - Survived
     - Caught by skew_range

