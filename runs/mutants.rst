Surviving mutants
=================

The sign-off mutant check (``signoff run signoff/breezeway_acs.toml --only mutants``) passed its bars with six survivors, catching 28 of 30 mutants drawn over all modules and 16 of 20 in control logic. Each survivor was applied by hand to a copy of the RTL, on the one instance that the report names, and the ten runs were repeated in Verilator from an all-ones start with assertions off, as the check runs them. All six passed every run, so the report was reproduced. Three of them now have tests, and three change no output in mission mode from any state that a reset leads to.

Sequencer tail term (20, now 21)
--------------------------------

``acs_replay_sequencer.sv:160``, in channel 3, holds ``tail_frames != 0`` true in the serve term of chain 0, so chain 0 keeps shifting in every frame in which ``tail_chain`` is 0. During a replay the tail chain is the chain that served the replay before, which is also the chain being primed for the next one, so the extra shifts fall on registers that all 191 prime shifts rewrite before the chain serves again. In the first prime frame chain 0 also shifts in sample 1856 ahead of sample 1857, and the prime pushes it out again. Between jobs the tail chain equals ``serve_chain``, and the held window is in the other chain. This also holds after a core reset, which sets both to chain 0 while the first block, history-only, primes chain 1. The shift enables come from the sequencer alone, so ``scan_en`` and ``test_mode`` cannot change this. No input sequence tells the mutant apart at the ports, and it costs power only.

The RTL does see it. Chain 0 is served and primed at once, and the assertion ``chain_shift_overlap`` failed in all ten runs with the mutant in channel 3 alone and assertions on::

    %Error: acs_replay_sequencer.sv:166: Assertion failed in breezeway_acs_tb.dut.u_channel3.u_correlator.u_sequencer.chain_shift_overlap: 'assert' failed.

The mutant check reads the RTL without its assertions, so it still counts a survivor.

Engine tap bit (24, now 25)
---------------------------

``acs_lag_engine.sv:92``, in engine 10 of channel 1, inverts bit 0 of tap 0 of chain 1 on the hold path, so that bit toggles on every gated clock edge on which chain 1 does not shift. It matters only while chain 1 holds a primed window for a later replay. During such a hold the engine's clock runs only for the other chain's tail of 4 frames, or for part of it when the next job starts on an earlier frame edge. The bit therefore toggles a multiple of 16 times and ends unchanged. A core reset toggles it too, but the first block after a reset is history-only, and each chain is primed again before it is read. The only other way to clock the engine is the clock gate's test enable. A copy of the pause run that raised ``scan_en`` for one core cycle during the 4,445 ns pause failed with the mutant and passed without it::

    BENCH FAIL channel 1 word 61 (frame word 61) is fffffee200000259, expected fffffedd00000259

This was repeated with the mutant applied by hand in channel 1 alone, from an all-ones start with assertions off, with single-cycle pulses at four times within the pause, and gave the same line each time. Five-cycle pulses fail as well. To tell the mutant apart, ``scan_en`` must be high for an odd number of core cycles while chain 1 of engine 10 holds a primed window, and the state must then carry on into mission traffic. No legal sequence does that. In ``func`` mode ``scan_en`` is 0. In the laid-out netlist every cycle with ``scan_en`` high loads each scan flip-flop from its neighbour in the chain, so no frame is defined after such a pulse until a core reset, after which each chain is primed again before it is read. ``test_mode`` does not reach the clock gates. The bench therefore keeps ``scan_en`` low. The check's rule sets aside a mutant that shows only when a clock gate's test pin rises, since ``[[inserted]]`` holds ``scan_en`` at 0, but it reported this one as a survivor.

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

No port sequence reaches that state from a reset. ``scan_en`` raises the gate's test enable, which the mutant leaves alone, so both designs clock engine 0 alike while it is high. ``test_mode`` passes ``core_rst_n`` straight to the engines, but the shift bits and the gated registers still take the reset on the same clock edge, so a busy engine still has a shift bit set on the first edge in reset. With the mutant applied by hand, a copy of the bench that writes out the partition outputs of all four channels in every core cycle showed them equal to the original's in the ten runs, in the pause run with ``scan_en`` pulses of one and five cycles at 12 times, in the core_reset run with pulses of 1, 3 and 40 cycles around the reset, and with ``test_mode`` high and ``core_rst_n`` pulses of 0.2 to 1.3 ns at eight times during traffic. What the mutant needs is a start state, which the bench cannot choose, so no run of the mutant check can catch it. Random starts are what the gate-level runs exercise.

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
     - Survives, power only, and the RTL assertion fails
   * - 24 (25), engine tap bit
     - Survived
     - Survives, needs ``scan_en`` high in mission traffic
   * - 90, elastic buffer release
     - Survived
     - Caught by reset_marker
   * - 98, dump control integration flag
     - Survived
     - Caught by regmap
   * - 102, engine clock enable
     - Survived
     - Survives, needs a power-up state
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

With the skew_range and reset_marker runs added, the top's check in the CI rehearsal at ``121b95d`` (``make ci`` on a clean clone) caught mutant 90 and left 21, 25 and 102::

    PASS  mutants      2 of 2 items passed, 520 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Open and unchecked
------------------

The ``scan_en`` pulse, the random starts and the release probes were run on copies of the bench and RTL outside the repository, and none of them is part of the bench. Mutant 90 was caught by hand in a copy of the RTL and then by the top's mutant check. The hand-applied mutants were matched to the report by instance and expression, not by comparing netlists with the check's own.

Partition draw
--------------

The partition's own sign-off draws its mutants over the partition's modules
alone, and its run at ``5be7124`` passed the bars with six survivors:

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

The check was repeated at ``e54e584`` (``signoff run signoff/acs_channel.toml --only mutants``) and drew the same six survivors. The draw over all the partition's modules is exactly at its bar, so one more survivor there fails the check::

    PASS  mutants      2 of 2 items passed, 738 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutants 4, 10 and 15 change no output of the partition under any input, for the reasons below. Each was applied by hand in channel 0 of a copy of the RTL, and the ten runs passed from an all-ones start with assertions off. With each applied by hand, a copy of the bench that writes out the partition outputs of all four channels in every core cycle showed them equal to the original's in the ten runs, in the pause run with ``scan_en`` pulses of one and five cycles at 12 times, and in the core_reset run with pulses of 1, 3 and 40 cycles around the reset. These comparisons cover only the stimuli named, and the probes and pulses are not part of the bench.

Prime capture slot (4)
----------------------

``acs_window_fetch.sv:110`` inverts ``slot == PRIME_SLOT + 1`` in ``load_prime``, so in a prime frame ``capture_prime`` takes ``read_data`` in every slot but slot 12, instead of in slot 12 alone. ``word_prime`` copies ``capture_prime`` at the end of slot 15, and the last capture before that is now the one in slot 14. The prime word is read in slot 11 and is on ``read_data`` from slot 12. The next read is the reference read in slot 1 of the next frame, and both ``return_bank`` and a bank's read register change only with a read, because the bank model keeps its read register through a write. Slot 14 therefore shows the same word as slot 12. The read slots come from the frame counter, which no input moves, and a core reset restarts the frame at slot 0 with ``advance_prime`` cleared. The check's prover cuts the banks out and takes their outputs as free inputs, which is why it could not show this.

Engine 11 clock gate test pin (10)
----------------------------------

``acs_clock_gate.sv:8`` inverts the test enable at pin SE of engine 11's gate. With ``scan_en`` low, as in ``func`` mode, the gate then passes every clock edge. In the cycles that the original gate leaves out, ``tag_in``, ``tag``, ``window_done``, ``drain_valid`` and both shift bits are 0. An extra edge there keeps both delay chains, whose next value is their own, keeps the tags, ``window_done``, ``drain_valid`` and ``drain_data`` at 0, and moves only the reference, chain select, window-last, operand and partial-sum registers. Those are used only with a tagged sample. A pair starts each window from zero, because ``window_open`` is low for the first sample of a window, and it drains only with ``window_done``. Engine 12 ignores the untagged samples that engine 11 passes on in the same way. With ``scan_en`` high the mutant's gate follows its enable alone and leaves out the same idle edges. The mutant costs power only.

Engine 15 end of chain 0 (15)
-----------------------------

The mutant holds bit 2 of the data input of ``tap[0][10]`` in engine 15 at 1. The report names it as bit 46 of ``tap_next`` at the write port of chain 0, as Yosys flattens the array. This register is position 190, the last of chain 0. It feeds ``delayed_out``, which engine 15 drives into nothing, and its own hold path, which is ``tap_next[0][10]`` while chain 0 does not shift. Lane 1 of pair 63 reads ``tap_next[0][10]``, which is ``tap[0][9]`` while chain 0 shifts, so the stuck bit could reach a product only through a tagged sample that the pair takes from chain 0 while chain 0 holds. That never happens. The serving chain shifts throughout its replay, and its tail keeps it shifting for four more frames, until pair 63 has taken the replay's last sample. A replay runs to its end whatever the lanes do, and only a core reset stops one, which also clears the tags. ``scan_en`` adds gated edges only, and these write the stuck bit into the same unread register. A probe in a copy of the RTL counted the tagged samples that any lane of any engine took from a chain that was not shifting, and found none in the ten runs.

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

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Mutant (partition draw)
     - Before
     - After
   * - 4, prime capture slot
     - Survived
     - Survives, loads the same word
   * - 10, engine 11 clock gate test pin
     - Survived
     - Survives, power only
   * - 11, odd lane reset synchronizer
     - Survived
     - Survives, the word it keeps is free in the interface
   * - 15, engine 15 end of chain 0
     - Survived
     - Survives, never read with a tagged sample
   * - 92, deskew pop on a marker error
     - Survived
     - Caught by skew_range
   * - 105, odd buffer full
     - Survived
     - Caught by skew_range

Release 1.1 draw
----------------

The release 1.1 configuration (``signoff/breezeway_acs_eco1.toml``) runs the
same bench on the patched copy of the RTL in
``build/flow/breezeway_acs_eco1/rtl``, which ``make eco1-rtl`` makes from
``eco/lag_memory_clock_gating.patch``. At ``a9aa093``, on a clean clone, the
lock, design, bench and coverage checks passed with 744 of 744 lines and 306
of 306 branches covered, and the mutant check passed its bars with four
survivors::

    PASS  mutants      2 of 2 items passed, 890 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

A second run on the same patched RTL drew the same mutants with the same
verdicts. The draw is the release top's, with the lines of
``acs_accumulator.sv`` and ``acs_regfile_2p.sv`` moved by the patch, except
that mutant 16, in the new gate wrapper, takes the place of the release's
mutant 29 (a constant of ``tap[c]`` in engine 11 of channel 3, which was
caught). The draw over all modules therefore drops from 28 to 27 of 30.

Survivors 22, 26 and 102 are the release's 21, 25 and 102, on the same
expressions and instances. The patch changes only the lag memories' clocks,
so the reasons given above still hold: 22 costs power only, 26 shows only
when ``scan_en`` is high in mission traffic, and 102 needs a power-up state
that no reset leads to. Mutant 16 is new.

Lag-memory gate test pin (16)
-----------------------------

``acs_memory_clock_gate.sv:9`` inverts the test enable at pin SE of the write
gate of bank 3 in the lag memory of channel 0
(``slice[0].u_accumulator.bank[3].u_lag_memory.u_write_gate.u_icg``). The
report names the net after another gate's ``test_enable``, because every
gate's test enable is the one ``scan_en`` net. With ``scan_en`` low, as in
``func`` mode, the gate then passes every ``core_clk`` edge to ``wclk``, which
is how release 1.0.1 clocks that pin. The macro writes only on an edge with
``wen_in`` high, and ``wen_in`` is the gate's own enable, so every extra edge
leaves the bank as it was and only the pin's clock power rises. With
``scan_en`` high the gate follows ``write_enable`` instead of passing every
edge, and the macro again acts on the same edges. The mutant changes only the
power and the effect of the test enable on one macro clock pin, and no output
shows it. The check's rule for a clock gate's test pin did not set it aside,
because here the pin is high while ``scan_en`` is low.

Applied by hand to that one gate in a copy of the patched RTL, it passed the
twelve runs in Verilator from an all-ones start with assertions off. The same
copy with that gate's enable inverted instead failed the workload run, which
shows that the edit reached the instance::

    BENCH FAIL channel 0 word 386 (frame word 129) is ffffffffffffffff, expected 000001c0fffffbf4 (at 30836.856 ns)

The netlist is held to the gate as patched. A copy of the synthesized netlist
with SE of that gate tied high went through the same equivalence check as
``make eco1-equivalence``, which found the difference at ``wclk`` of that
bank with ``scan_en`` held at 0. No bench change is made for the release, so
mutant 16 stays a survivor.

Release 1.1 results
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant (release 1.1 draw)
     - Verdict
     - Reason
   * - 16, lag-memory write gate test pin
     - Survives
     - Power and test enable only
   * - 22 (release 21), sequencer tail term
     - Survives
     - Power only, and the RTL assertion fails
   * - 26 (release 25), engine tap bit
     - Survives
     - Needs ``scan_en`` high in mission traffic
   * - 102, engine clock enable
     - Survives
     - Needs a power-up state

Mutant 16 was matched to the report by instance and expression, not by
comparing netlists with the check's own. Its effect with ``scan_en`` high
was reasoned from the gate and the macro model and not simulated, since the
bench keeps ``scan_en`` low. Mutant 102 changes neither only power nor only
the test enable, and stays a survivor for the reason given above.

1,250 MHz grade results
-----------------------

The grade's sign-offs draw the mutants of the same RTL as release 1.0.1's
partition and release 1.1's top, and run them on the grade's twelve bench runs.
The draws are those of the releases, number for number. Each keeps the
release's survivors and adds mutant 105 of its control draw, which the
release's bench catches only with a check that the testbench selects by run
name (``doc/verification.rst``, Open items). The figures come from the runs of
``r19_grade_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release
     - Grade
     - Survivor added in the grade
   * - Partition, all modules and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20
     - 105, ``u_odd_buffer.full`` held at 0 in the push term. At the
       release's clocks the release's draw records it as caught by
       ``skew_range``, whose counter check the copy ``grade_1250/skew_range``
       does not run.
   * - Top, all modules and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 105, ``u_deskew.enable`` of channel 0 held at 1. At the release's
       clocks the release's draw records it as caught by ``regmap``, whose
       checks selected by name the copy ``grade_1250/regmap`` does not run.

Both survivors were matched to the releases' reports by number and
expression. They were not applied by hand at the grade's clocks. The testbench
is locked, so at ``537dd7b`` both stayed survivors of the grade; the grade's
patched bench below catches them.

1,250 MHz grade's patched bench
-------------------------------

The testbench chose its checks by the whole ``+test=`` value, so the grade's
copies skipped these checks:

- ``grade_1250/regmap`` skipped the register reset values and access rules
  before traffic, and at the end ran the closing lane resets in place of the
  channel disable check (``CTRL`` clearing one channel's enable, ``STATUS``
  dropping its aligned bit and ``CH_BLOCKS`` counting one more drop).
- ``grade_1250/skew_range`` skipped the check of ``CH_BLOCKS`` and
  ``CH_ERRORS`` of each channel against ``counters.hex``, which the copy
  holds.

``eco/grade_bench_case_name.patch`` makes both choices follow the case's own
name, the last component of the ``+test=`` path. These are the only two places
where the testbench compares the name. ``make grade-bench`` copies ``tb/`` into
``build/grade_bench/tb/`` and applies the patch, and the bench of both grade
designs names the patched copy. The released designs keep ``tb/`` as it is.

For plain names the patched copy behaves as the testbench does. Built outside
the repository in the sign-off's Verilator command on release 1.1's patched
RTL, the testbench as it is and the patched copy printed the same lines in all
twelve released runs at 888.89 ps, except for the source line of ``$finish``.
On the same builds at 800 ps, ``grade_1250/regmap`` ended at 53 µs of simulated
time on the patched copy and at 45 us on the testbench as it is, and
``grade_1250/skew_range`` at 132 µs and 131 µs.

At ``2f5d16d`` both grade configurations passed the lock, design and bench
checks on the patched copy, with all twelve runs passing (``make grade-bench
eco1-rtl``, then ``signoff run signoff/breezeway_acs_1250.toml --only
lock,design,bench --out build/signoff/grade_bench_top -j 4`` and the same for
``signoff/acs_channel_1250.toml``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        24 of 24 items passed, 29 s

The partition's configuration gave ``17 of 17 items`` in the same time.

Each mutant 105 was then applied by hand in ``u_channel0`` alone, in a copy of
``build/flow/breezeway_acs_eco1/rtl`` outside the repository, and the grade's
run that catches it was built and run as above, from the default start and
from all ones (``+verilator+rand+reset+1``). On the patched copy each failed
from both starts::

    BENCH FAIL STATUS aligned bits are 1111 after disabling channel 0, expected 1110 (at 48433.780 ns)
    BENCH FAIL channel 0 counts 5 correlated, 4 dropped, 4 marker errors, 0 overruns, expected 5, 5, 4, 0 (at 126785.665 ns)

The first line is the top's mutant (``u_deskew.enable`` held at 1) in
``grade_1250/regmap``, the second the partition's (``u_odd_buffer.full`` held
at 0 in ``push``) in ``grade_1250/skew_range``. On the testbench as it is both
runs passed with each mutant, which is how they survived the grade's draws.

The mutant draws of both grade levels ran at ``2f5d16d``, one after the other
(``signoff run signoff/acs_channel_1250.toml --only design,bench,mutants --out
build/signoff/grade_mutants_channel -j 6``, 358 s for the mutant check, and the
same for ``signoff/breezeway_acs_1250.toml`` into
``build/signoff/grade_mutants_top``, 517 s). Each drew the same mutants as the
release run of ``537dd7b`` (``r20_release_1_2.rst``), number for number and
expression for expression, and the verdicts differ only at 105::

    acs_channel_1250
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    breezeway_acs_1250
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The check's own runs of 105 failed with the two lines above, the top's in
``grade_1250/regmap`` and the partition's in ``grade_1250/skew_range``.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``537dd7b``, release run
     - ``2f5d16d``, patched bench
     - Survivors at ``2f5d16d``
   * - Partition, all modules and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 4, 10, 11 and 15, for the reasons of the partition draw above
   * - Top, all modules and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 16, 22, 26 and 102, for the reasons of the release 1.1 draw above

The grade's draws now have the survivors of the releases' draws, and mutant
100 of the top's control draw is proved equivalent as in the release run.
No survivor is left whose only reason is the grade's bench.
