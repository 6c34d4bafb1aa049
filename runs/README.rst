Runs
====

Each row is one run of a level, with the commit that it ran from. Slacks are
at the slow corner in the func mode unless the row says otherwise, and are
the sign-off's figures once a level has been signed off. Records of the runs
that decided something are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 16 9 9 9 8 7 12

   * - Record
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (µm²)
   * - r01
     - ``9b0ffd9``
     - acs_channel
     - synthesis
     - +3 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,159 cells
   * - r01
     - ``9b0ffd9``
     - breezeway_acs
     - synthesis
     - -22 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,634 with macros
   * - r02
     - ``9b0ffd9``
     - acs_channel
     - detailed placement
     - -272.8
     - -544.5
     - -81.3 (ideal clocks)
     - n/a
     - n/a
     - 10,916.7 core
   * - r02
     - ``6537abf``
     - acs_channel
     - detailed placement
     - +49.3
     - 0
     - -81.3 (ideal clocks)
     - n/a
     - n/a
     - 10,916.7 core
   * - r02
     - working tree of ``9b0ffd9``
     - breezeway_acs
     - detailed placement
     - -113.8
     - -6,500
     - +31.9 (ideal clocks)
     - n/a
     - n/a
     - 97,804 die
   * - r03
     - flow of ``b7e594e``, constraints before ``c565753``
     - breezeway_acs
     - GDS and sign-off
     - +55
     - 0
     - -281.7 (shift)
     - 0 (17 tracks over the reduced capacity)
     - 839
     - 97,804 die
   * - r04
     - ``5be7124``
     - acs_channel
     - GDS and sign-off
     - +20.3 (all modes and corners)
     - 0
     - +9.9
     - 0
     - 0
     - 11,377 die
   * - r06
     - ``196181d``
     - breezeway_acs
     - GDS and sign-off
     - +57.5 (all modes and corners)
     - 0
     - +9.8
     - 0 (89 edges over the reduced capacity)
     - 0
     - 97,804 die
   * - r07
     - ``4caf71f``
     - breezeway_acs
     - GDS, power and static IR
     - +27.6 (flow's ECO stage)
     - 0
     - +8.8 (flow's ECO stage)
     - 0 (56 tracks over the reduced capacity)
     - 0 (router)
     - 97,804 die
   * - r08
     - ``6246674``
     - acs_channel
     - GDS and sign-off (release)
     - +20.3 (all modes and corners)
     - 0
     - +9.9
     - 2 tracks, 1 gcell edge short of tracks
     - 0
     - 11,377 die
   * - r08
     - ``6246674``
     - breezeway_acs
     - GDS and sign-off (release)
     - +33.0 (all modes and corners)
     - 0
     - +8.6
     - 0 (56 tracks over the reduced capacity)
     - 0
     - 97,804 die
   * - r09
     - ``3cef415``
     - flat
     - final layouts of r08, Gray buses
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r10
     - ``cf006cd``
     - both levels
     - bench and gate-level runs of r08's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r13
     - ``a0cacfb``
     - both levels
     - exception proofs on r11's final netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r14
     - ``3aa5d0f``
     - both levels
     - bench and gate-level runs of every lane offset, in r15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15
     - ``3aa5d0f``
     - acs_channel
     - GDS and sign-off (release 1.0.1)
     - +20.3 (all modes and corners)
     - 0
     - +9.9
     - 2 tracks, 1 gcell edge short of tracks
     - 0
     - 11,377 die
   * - r15
     - ``3aa5d0f``
     - breezeway_acs
     - GDS and sign-off (release 1.0.1)
     - +33.0 (all modes and corners)
     - 0
     - +8.6
     - 0 (56 tracks over the reduced capacity)
     - 0
     - 97,804 die
   * - r16
     - ``a6da069``
     - breezeway_acs_eco1
     - ECO on the released top, routed
     - +27.6 (flow, func)
     - 0
     - +5.5 (flow, FF)
     - n/a
     - 0 (router)
     - 97,804 die, 32 cells added
   * - r17
     - ``ba85c70``
     - breezeway_acs_eco1
     - GDS and sign-off (release 1.1)
     - +33.0 (all modes and corners)
     - 0
     - +4.9
     - n/a
     - 0
     - 97,804 die
   * - r18
     - ``21f6ce7``
     - acs_channel_1250
     - GDS (first layout, flow figures)
     - +14.7
     - 0
     - +7.7
     - n/a
     - 0
     - 5,893.5 (flow, with the ring banks)
   * - r18
     - ``21f6ce7``
     - breezeway_acs_1250
     - GDS (first layout, flow figures)
     - +20.7
     - 0
     - +10.0
     - n/a
     - 0
     - 52,482.0 (flow)
   * - r18
     - ``9a47839``
     - acs_channel_1250
     - GDS (budgets from the flat paths, flow figures)
     - +11.7
     - 0
     - +9.9
     - 165 tracks, 1 edge short
     - 0
     - 10,916.7 core
   * - r19
     - ``0ddf547``
     - breezeway_acs_1250
     - tree in a clean clone (flow figures)
     - -11.6
     - -116.5
     - n/a
     - n/a
     - n/a
     - skew 173.1 ps
   * - r19
     - ``9a47839``
     - acs_channel_1250
     - GDS and sign-off with --record
     - +15.6 (all modes and corners)
     - 0
     - +9.5
     - n/a
     - 0
     - 4,414.5 cells
   * - r19
     - ``7b49a7b``
     - breezeway_acs_1250
     - GDS and sign-off with --record
     - +29.4 (all modes and corners)
     - 0
     - +8.6
     - n/a
     - 0
     - 97,804 die
   * - r20
     - ``537dd7b``
     - acs_channel_1250
     - GDS and sign-off (release 1.2)
     - +15.6 (all modes and corners)
     - 0
     - +9.5
     - n/a
     - 0
     - 4,414.5 cells
   * - r20
     - ``537dd7b``
     - breezeway_acs_1250
     - GDS and sign-off (release 1.2)
     - +29.4 (all modes and corners)
     - 0
     - +8.6
     - n/a
     - 0
     - 97,804 die
   * - r21
     - ``0d43ee6``
     - acs_channel_eco2
     - spares, GDS and sign-off with ``--record``
     - +20.0 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 4,414.3 cells
   * - r21
     - ``0d43ee6``
     - breezeway_acs_eco2
     - spares, GDS and sign-off with ``--record``
     - +33.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r22
     - ``22b4d8f``
     - acs_channel_eco2
     - spares, GDS and sign-off (release 1.3)
     - +20.0 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 4,414.3 cells
   * - r22
     - ``22b4d8f``
     - breezeway_acs_eco2
     - spares, GDS and sign-off (release 1.3)
     - +33.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r23
     - ``15184d3`` to ``391b112``
     - breezeway_acs_eco3
     - metal change, routed (first builds: one pin-access stop, one build at +4.7 ps)
     - +27.8 (func, stage's extraction)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 97,804 die
   * - r23
     - ``7e556fd``
     - breezeway_acs_eco3
     - metal change, GDS and sign-off with ``--record``
     - +33.3 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r24
     - ``e1478ba``
     - breezeway_acs_eco3
     - metal change rebuilt, GDS and sign-off (release 1.3.1)
     - +33.3 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r25
     - before ``a1f9278``
     - acs_channel_eco4
     - ring-bank gates, held route with touched nets only (seven M2 violations at three gates)
     - n/a
     - n/a
     - n/a
     - 0
     - 7
     - 11,377 die
   * - r25
     - ``a1f9278``
     - acs_channel_eco4
     - ring-bank gates, held route with the nets over the gates, GDS and views
     - +14.9 (func, stage's extraction)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 11,377 die
   * - r25
     - ``3fa7b32``
     - acs_channel_eco4
     - ring-bank gates, sign-off with ``--record``
     - +20.1 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 11,377 die
   * - r25
     - ``498ca8d``
     - breezeway_acs_eco4
     - release 1.3.1's top with the gated partitions, GDS and sign-off with ``--record``
     - +23.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r26
     - ``fccea54``
     - acs_channel_eco4
     - ring-bank gates rebuilt, GDS and sign-off (release 1.4)
     - +20.1 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 11,377 die
   * - r26
     - ``fccea54``
     - breezeway_acs_eco4
     - release 1.3.1's top with the gated partitions rebuilt, GDS and sign-off (release 1.4)
     - +23.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r27
     - before ``e4a15b3``
     - acs_channel_1250_eco5
     - elastic-buffer edit, stopped on an ``INVx8`` with no plain buffer of its width
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,377 die
   * - r27
     - ``e4a15b3``
     - acs_channel_eco5
     - elastic-buffer edit, held route, GDS and views
     - +14.8 (func, stage's extraction)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 11,377 die
   * - r27
     - ``e4a15b3``
     - acs_channel_1250_eco5
     - elastic-buffer edit, held route, GDS and views
     - +11.7 (func, stage's extraction)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 11,377 die
   * - r27
     - ``e4a15b3``
     - acs_channel_eco5
     - sign-off with ``--record``
     - +20.1 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 11,377 die
   * - r27
     - ``e4a15b3``
     - breezeway_acs_eco5
     - release 1.3.1's top with the repaired partitions, GDS and sign-off with ``--record``
     - +23.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r27
     - ``e4a15b3``
     - acs_channel_1250_eco5
     - sign-off with ``--record``
     - +15.6 (all modes and corners)
     - 0
     - +9.5
     - n/a
     - 0
     - 11,377 die
   * - r27
     - ``e4a15b3``
     - breezeway_acs_1250_eco5
     - release 1.2's top with the repaired partitions, GDS and sign-off with ``--record``
     - +29.4 (all modes and corners)
     - 0
     - +8.6
     - n/a
     - 0
     - 97,804 die
   * - r28
     - ``ab94127``
     - acs_channel_eco5
     - elastic-buffer repair rebuilt, GDS and sign-off (release 1.4.1)
     - +20.1 (all modes and corners)
     - 0
     - +6.5
     - n/a
     - 0
     - 11,377 die
   * - r28
     - ``ab94127``
     - breezeway_acs_eco5
     - release 1.3.1's top with the repaired partitions rebuilt, GDS and sign-off (release 1.4.1)
     - +23.2 (all modes and corners)
     - 0
     - +6.2
     - n/a
     - 0
     - 97,804 die
   * - r28
     - ``ab94127``
     - acs_channel_1250_eco5
     - elastic-buffer repair rebuilt, GDS and sign-off (release 1.2.1)
     - +15.6 (all modes and corners)
     - 0
     - +9.5
     - n/a
     - 0
     - 11,377 die
   * - r28
     - ``ab94127``
     - breezeway_acs_1250_eco5
     - release 1.2's top with the repaired partitions rebuilt, GDS and sign-off (release 1.2.1)
     - +29.4 (all modes and corners)
     - 0
     - +8.6
     - n/a
     - 0
     - 97,804 die

Records
-------

- ``r01_first_synthesis.rst``: the first synthesis of both levels and the
  choice of 512 lags.
- ``r02_placement_timing.rst``: placed timing of both levels, the scan
  crossings and the top's adders.
- ``r03_first_layout.rst``: both levels to GDS, the first sign-off runs, and
  what they found.
- ``r04_partition_signoff.rst``: the partition's sign-off.
- ``r06_top_signoff.rst``: the top's sign-off.
- ``r05_partial_sum_path.rst``: the partial-sum latency and the flat timing of both
  modes.
- ``r07_top_grid.rst``: the top's static IR drop at the bump plan, split by
  layer, where the top's power goes, and the new grid and bump plan.
- ``r08_release_signoff.rst``: one ``make signoff`` from a clean checkout,
  with SIGNOFF PASS at both levels.
- ``r09_gray_buses.rst``: the arrival spread and bit delay of all 16 Gray
  pointer buses at SS and FF.
- ``r10_bit_exact.rst``: the lane phases, lane offsets, and words and frames
  compared by each bench run on the RTL and the netlists of both levels
  (offsets and the core-reset cut superseded by ``r14``).
- ``r11_release.rst``: release 1.0, with the release bars at both levels.
- ``r12_verdict_reports.rst``: verdicts kept in report files, on the release
  1.0 layouts and on bad inputs.
- ``r13_exception_proofs.rst``: the proofs of the exceptions inside one
  clock and the clocks of each crossing, on the release layouts.
- ``r14_bit_exact.rst``: every lane offset from -12 to +12 words held for
  whole frames, and bit-exact on the RTL and the netlists of both levels, and
  the cause of the core-reset cut that differed between them.
- ``r15_release.rst``: release 1.0.1, signed off at its own commit under the
  release bars.
- ``r16_eco1_gates.rst``: the place of the release 1.1 memory clock gates:
  in the buffers' place, which slowed the shared feed nets, and behind the
  buffers, which was kept.
- ``r17_release_1_1.rst``: release 1.1, the ECO's sign-off with
  ``--record`` and the release run, with the figures before and after.
- ``r18_grade_first_layout.rst``: the 1,250 MHz grade's first layout, which
  met 800 ps at both levels, and the port budgets taken from its flat paths.
- ``r19_grade_signoff.rst``: the grade's top in a clean clone, the bound on
  its tree's skew, the grade's sign-off with ``--record``, and release 1.1
  against the grade.
- ``r20_release_1_2.rst``: release 1.2, the release run that rebuilt
  release 1.0.1, release 1.1 and the grade and signed off all five
  configurations.
- ``r21_spare_cells.rst``: the spare stages of release 1.3 on both levels, the
  held routing, the spare flip-flops' clocks, timing before fill, and the
  sign-offs of both spare levels with ``--record``.
- ``r22_release_1_3.rst``: release 1.3, the release run that rebuilt releases
  1.0.1, 1.1 and 1.2 and both spare levels and signed off all seven
  configurations.
- ``r23_metal_change.rst``: the metal change of release 1.3.1 on release
  1.3's top, the list of points that differ, the layer probes, the held route
  with the one pruned net, the changed registers' timing before and after,
  and the sign-off with ``--record``.
- ``r24_release_1_3_1.rst``: release 1.3.1, the release run that rebuilt
  releases 1.0.1, 1.1, 1.2 and 1.3 and the metal change and signed off all
  eight configurations, with release 1.3 against release 1.3.1.
- ``mutants.rst``: the surviving mutants and the tests that answer them.
- ``r25_ring_bank_gates.rst``: the ring-bank clock gates of release 1.4 on
  release 1.3's partition, the points that differ, the held route, the bank
  pins before and after, and the sign-off of both release 1.4 levels.
- ``r26_release_1_4.rst``: release 1.4, the release run that rebuilt releases
  1.0.1, 1.1, 1.2, 1.3 and 1.3.1 and the ring-bank gates and signed off all
  ten configurations, with release 1.3.1 against release 1.4.
- ``r27_elastic_buffer_repair.rst``: the elastic-buffer repair of releases
  1.4.1 and 1.2.1 on both products' partitions, the bench runs before and
  after it, the points that differ, the edit, the held route, the changed
  inputs' timing, the block-end latency and the sign-off of all four levels
  with ``--record``.
- ``r28_release_1_4_1.rst``: releases 1.4.1 and 1.2.1, the release run that
  rebuilt every earlier release and both repairs and signed off their four
  levels, with the own checks and the CI rehearsal.
