=======================
Breezeway-ACS Releases
=======================

Breezeway-ACS is released as the 1.125 GHz product and a 1,250 MHz grade of
the same design. Each release below has its commit, its release run, what it
changed, what it closed and its figures against the targets, and the open
items and known weaknesses of all releases follow. The README gives the
product's and the grade's figures, the commit that is signed off and the main
open items. The specification of each release is the section of the same
name in ``doc/plan.rst``, and its design review is in
``doc/design_review.rst``.

A figure names the run that made it: ``rNN`` is the run record
``runs/rNN_*.rst``, and ``runs/README.rst`` holds the table of runs with the
commit that each ran from. ``runs/signoff.csv`` holds the sign-off's recorded
figures of every configuration.


Releases
========

The releases, newest first. Each was signed off by one ``make signoff`` with
``SIGNOFF_FLAGS=--release`` on a fresh clone of the commit in its "Signed off
at" column, with an empty ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 24 46

   * - Release
     - Commit
     - Signed off at
     - Release run
     - What it is
   * - 1.4.1
     - named in its release run
     - the same commit
     - ``runs/r28_release_1_4_1.rst``
     - Release 1.4 with each elastic buffer writing a lane word on the edge
       that carries it, an ECO on release 1.4's routed partition, the
       1.125 GHz product
   * - 1.2.1
     - the commit of release 1.4.1
     - the same commit
     - ``runs/r28_release_1_4_1.rst``
     - Release 1.2 with the same elastic-buffer repair, an ECO on release
       1.2's routed partition, the 1,250 MHz grade
   * - 1.4
     - ``fccea54``
     - ``fccea54``
     - ``runs/r26_release_1_4.rst``
     - Release 1.3.1 with each ring bank's clock gated by its own chip
       enable, an ECO on release 1.3's routed partition, the 1.125 GHz
       product
   * - 1.3.1
     - ``e1478ba``
     - ``e1478ba``
     - ``runs/r24_release_1_3_1.rst``
     - Release 1.3 with ``CTRL`` resetting to 0x0 and ``ID`` 0x4143_5302, a
       metal-only change on release 1.3's spares at the top
   * - 1.3
     - ``22b4d8f``
     - ``22b4d8f``
     - ``runs/r22_release_1_3.rst``
     - Release 1.1 with spare-cell groups in both levels
   * - 1.2
     - ``537dd7b``
     - ``537dd7b``
     - ``runs/r20_release_1_2.rst``
     - The 1,250 MHz grade, release 1.1's mapped netlists placed and routed
       again at ``core_clk`` 800 ps
   * - 1.1
     - ``ba85c70``
     - ``ba85c70``
     - ``runs/r17_release_1_1.rst``
     - Release 1.0.1 with the lag memories' clock pins gated, an ECO on the
       routed top
   * - 1.0.1
     - ``3aa5d0f``
     - ``3aa5d0f``
     - ``runs/r15_release.rst``
     - Both levels signed off in every mode and corner, with the hand-off
       views
   * - 1.0
     - ``161aa82``
     - ``5cb866b``
     - ``runs/r11_release.rst``
     - Replaced by release 1.0.1

Each release's figures are given in its section: release 1.0.1's for every
target, from the run that each row names; release 1.1's for the figures that
it changed; the 1,250 MHz grade's in release 1.2; release 1.3's beside
release 1.1's; and those of releases 1.3.1, 1.4, 1.4.1 and 1.2.1 beside the
release before each. A status of "met" means the figure is within its limit, and
"measured" that the target has no limit.


Releases 1.4.1 and 1.2.1
========================

Releases 1.4.1 (the 1.125 GHz product) and 1.2.1 (the 1,250 MHz grade) are
releases 1.4 and 1.2 with each elastic buffer writing a lane word into its
storage on the lane edge that carries it. Up to releases 1.4 and 1.2 the
buffer registered the word and wrote it one lane edge later, so the word of a
lane's last edge before its clock stopped was never delivered, and a block
completed by the marker pair on a burst's last edges was never correlated.
The lane side's Gray-step assertion also fired in ``shift`` after a power-up
with idle lane clocks. Both releases are one ECO on their releases' routed
partitions, and each top is its release's routed top. Software sees no
change, and ``ID`` reads each release's value. The release commit and the
figures of the release run are in ``runs/r28_release_1_4_1.rst``. The figures
below come from the sign-offs recorded in ``runs/r27_elastic_buffer_repair.rst``
and from the own checks run beside them on the working tree.

What they changed
-----------------

The RTL change (``eco/elastic_buffer_write.patch``) applies to a copy of
``rtl/`` after each product's patches: releases 1.1, 1.3.1 and 1.4 for the
product (``make eco5-rtl``), release 1.1 for the grade (``make
1250-eco5-rtl``). ``acs_elastic_buffer`` writes ``{lane_marker, lane_valid,
lane_sample}`` into the storage on a push and loses ``input_word``; the open
flag that a push needs follows the lane's synchronized reset one edge late,
and ``write_gray_step`` is off while ``test_mode`` is 1.

One stage (``flow/acs_channel_eco5/``, rules in ``mk/release_1_4_1.mk``)
serves both products. It checks the start DEF against
``eco/release_1_4_layouts.sha256`` or ``eco/release_1_2_layouts.sha256``,
requires the start's netlist to differ from the patched RTL with its twelve
word registers listed without a partner, then turns the inverter behind each
word register into a buffer of the same width in its own site, fed from the
lane input on the register's data pin, and moves each open flag's data pin to
the lane reset net. The edited netlist is proved equal to the patched RTL, the
touched nets and the nets whose low wires cross a changed cell are routed with
every other net held, both modes are timed and were repaired nowhere, and
fill, antennas, GDS and views follow. No cell is added, removed or moved, 12
are resized, and 44 nets (product) and 51 nets (grade) differ, each listed by
the edit or the held route. The word registers stay in their scan chains and
drive only the next scan input. Each top's stage (``make eco5-top``, ``make
1250-eco5-top``) checks its release's top DEF by digest and streams its GDS
again around the new partition.

``signoff/acs_channel_eco5.toml`` and ``signoff/acs_channel_1250_eco5.toml``
have ``[frozen]`` tables that start from the releases' partitions and keep
``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
``clock_tree`` with no exception, and the goals ``cells_added``,
``cells_removed`` and ``cells_moved`` 0 and ``cells_resized`` at most 12,
with ``power_mw`` at most 19 on the product's partition.
``signoff/breezeway_acs_eco5.toml`` and
``signoff/breezeway_acs_1250_eco5.toml`` keep their releases' top
configurations, read the new partition views, have no ``[frozen]`` table
because their DEF is the release's own file, and keep the goals of 120 mW and
205 mW.

What they hold: the patch, the stage, the difference lists (``make
eco5-differences``, ``1250-eco5-differences``), the proofs of the edited
netlists (``eco5-equivalence``, ``1250-eco5-equivalence``), the cells and
nets that differ (``eco5-changes``, ``1250-eco5-changes``), the own checks of
releases 1.4 and 1.2 pointed at the new layouts (``own-checks-eco5``,
``own-checks-1250-eco5``), the two elastic-buffer runs on both products
before and after the repair (``make eco5-bench``), the lane_stop run on the
final partition netlists (``make eco5-netlist-bench``), the block-end latency
(``make eco5-block-end-timing``), the hand-offs (``make handoff-eco5``,
``handoff-1250-eco5``) and the run records ``r27`` and ``r28``. ``make
signoff`` signs off these four configurations; ``make signoff-earlier`` signs
off the ten of the earlier releases, whose layouts ``make signoff`` still
rebuilds as the ECOs' starts.

Closed: the word of a lane's last edge before a stop is written on its own
edge and its block is completed and correlated, in the RTL, on the final
partition netlists of both products and at sign-off of both levels of both
products in every mode and corner; the shift run from idle lane clocks ends
with no assertion; and the interface's latency from a block's completing
marker pair to ``status_block_end`` and to its frame is measured.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Last lane word before a stop
     - delivered
     - lane_stop: the last block's frame header 8,291 core cycles after the
       lanes' last edges on the repaired RTL and final netlists of both
       products; on releases 1.4's and 1.2's RTL and netlists no frame
       within 9,000 cycles
     - met
     - checks
   * - Shift from idle lane clocks
     - no assertion
     - none on the repaired RTL of both products from four start states;
       ``write_gray_step`` fired from each of them on releases 1.4 and 1.2
     - met
     - checks
   * - Completing marker pair to ``status_block_end``; to the frame header
     - none
     - 8,216 to 8,231 core cycles in 70 runs of each product; 74 cycles in
       all 140
     - measured
     - r27
   * - Cells changed
     - 0 added, removed, moved; at most 12 resized
     - both products: 0 added, 0 removed, 0 moved, 12 resized (inverters
       made buffers); 44 and 51 nets rerouted on M2 to M5, no fill changed
     - met
     - signoff.csv, r27
   * - Core clock, setup and hold, all modes and corners
     - 888.89 ps; grade 800 ps
     - product partition +20.1 ps, +6.5 ps; product top +23.2 ps, +6.2 ps
       (as release 1.4); grade partition +15.6 ps, +9.5 ps; grade top +29.4 ps, +8.6 ps (as
       release 1.2)
     - met
     - signoff.csv, r27
   * - Core clock, flat timing
     - 888.89 ps; grade 800 ps
     - product setup +14.8 ps at SS, hold +6.5 ps at FF (as release 1.4);
       grade +11.7 ps, +8.6 ps (as release 1.2)
     - met
     - checks
   * - Lane clocks, flat setup
     - 7.2727 ns; grade 6.6667 ns
     - product +3,318.9 ps at SS, grade +3,004.7 ps; the storage inputs,
       now fed from the lane inputs, +3,452.5 ps (product) and +2,869.6 ps
       (grade) at SS in the partition, hold +42.1 ps and +48.5 ps at FF
     - met
     - checks, r27
   * - Power, workload run
     - 19 mW and 120 mW (product); 205 mW (grade)
     - product partition 16.92 mW, top 113.24 mW (release 1.4: 16.92,
       113.23); grade partition 31.41 mW, top 173.46 mW (release 1.2:
       31.41, 173.45)
     - met
     - signoff.csv
   * - Static IR drop
     - 1% partition, 2% top
     - product 0.26% and 1.00% (as release 1.4); grade 0.48% and 1.81% (as
       release 1.2)
     - met
     - r27
   * - Core insertion and skew, Gray buses, SLVT share, latency
     - 595 ps; 80 ps, 100 ps; 300 ps, 800 ps; 25%; 7 cycles
     - product: 513.6 ps SS, block-wide skew 66.2 ps SS, bus spread 25.8 ps
       and bit delay 147.6 ps, SLVT 4.1% and 0.0%, 6 cycles; grade: 520.7
       ps, 89.2 ps, 18.7 ps and 173.3 ps, as release 1.2; each as its
       release before
     - met
     - checks
   * - Bench
     - all runs
     - release 1.3.1's bench on release 1.4.1's RTL and netlists 12 of 12,
       release 1.2's on release 1.2.1's 12 of 12; coverage 100% of lines and
       branches; partition draws 26 of 30 and 20 of 20, top draws 27 of 30
       and 19 of 20, in both products
     - met
     - sign-off

Open after releases 1.4.1 and 1.2.1: the items marked with them in `Open
items and known weaknesses`_, beside those of the earlier releases.


Release 1.4
===========

Release 1.4 is release 1.3.1 with the clock of each ring bank gated by the
bank's own chip enable, in the four partitions of the 1.125 GHz product. The
gates take the places of the banks' clock buffers in release 1.3's routed
spared partition, and the top is release 1.3.1's routed top, as it stands.
Nothing that software sees changes, and ``ID`` still reads 0x4143_5302. The
1,250 MHz grade stays release 1.2's and is not gated. The release commit and
the figures of its release run are in ``runs/r26_release_1_4.rst``. The
figures below marked *checks* come from release 1.4's own target scripts, and
those marked *sign-off* from the reports of the sign-offs recorded in ``r25``
that ``runs/signoff.csv`` does not hold, all run on the working tree before
the release run.

What it changed
---------------

The RTL change (``eco/ring_bank_clock_gating.patch``) applies after the
patches of releases 1.1 and 1.3.1 to a copy of ``rtl/`` (``make eco4-rtl``).
In ``acs_ring_buffer`` each bank's ``clk`` comes from its own
``acs_memory_clock_gate`` (``g_bank[k].u_bank_gate``, an
``ICGx8DC_ASAP7_75t_L``), enabled by the net on the bank's ``ce_in`` and
opened by ``scan_en`` in test. Each bank carries the assertions
``bank_clock_enabled`` and ``bank_access_named``. The bench is release
1.3.1's patched copy with its cases, unchanged.

The ECO stage (``flow/acs_channel_eco4/``, ``doc/plan.rst``, Release 1.4)
checks release 1.3's rebuilt partition DEF against
``eco/release_1_3_layouts.sha256``, lists the points that differ and stops
unless the four banks' ``clk`` pins are among them, removes the four clock
buffers and puts each gate in its buffer's place on the same feed net, proves
the edited netlist equal to the patched RTL, routes the touched nets and the
nets whose low wires cross a gate on M2 to M5 with every other net held, then
times both modes, fills, checks the antennas, and writes the GDS and views.
Four cells are added and four removed, none is resized or moved, 26 nets are
rerouted and 26 fill and decap cells change. No hold buffer or enable repair
was needed. The top's stage (``make eco4-top``) checks release 1.3.1's top DEF
against ``eco/release_1_3_1_layouts.sha256`` and streams its GDS again with
the new partition's.

``signoff/acs_channel_eco4.toml`` has a ``[frozen]`` table that starts from
release 1.3's routed spared partition and keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree``, with the four
gates, the four removed buffers and the four banks as exceptions, and the
goals ``power_mw`` at most 19, ``cells_moved`` 0 and ``cells_added`` and
``cells_removed`` at most 4. ``signoff/breezeway_acs_eco4.toml`` keeps release
1.3.1's top configuration, reads release 1.4's partition views, has no
``[frozen]`` table because its DEF is release 1.3.1's own file, and has the
goal ``power_mw`` at most 120.

What it holds: the patch, the ECO stage with its make rules in ``mk/``, the
difference list (``make eco4-differences``), the proof of the edited netlist
(``make eco4-equivalence``), the cells and nets that differ
(``make eco4-changes``), the top's GDS (``make eco4-top``), the own checks on
the gated partition inside release 1.3.1's top (``own-checks-eco4``), with
clock figures that require each bank's ``clk`` to be driven through a gate
and a scan shift that watches every bank clock, the two hand-applied enable
mutants (``make eco4-enable-mutant``), the count of each bank's clock edges
and accesses in the workload run (``make bank-clock-duty``), and the hand-off
(``make handoff-eco4``) with a count of the ring-bank gates in the partition
netlist (4, against 0 in release 1.3.1's). The plan's review is in
``doc/design_review.rst`` (P1 to P6, Q1 to Q8), and the run record of the
stage is ``runs/r25_ring_bank_gates.rst``.

Closed: the ring banks' clock power, which took 3.03 mW a bank on every edge,
sign-off of the gated partition and of the top around it in every mode and
corner, the review of the plan, and a scan shift of the gated partition's own
final netlist inside the top (release 1.3's shift ran the release's placed
partition netlist).

Figures
-------

Both levels passed their sign-off with ``--record``
(``runs/r25_ring_bank_gates.rst``). The partition takes 16.92 mW on the
workload run against its goal of 19 mW, and the top 113.23 mW against its goal
of 120 mW and the limit of 185 mW. Power and IR drop rest on the typical-only
views of the ring banks and lag memories and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Power, workload run (release 1.4)
     - 19 mW partition, 120 mW top
     - partition 16.92 mW (release 1.3: 28.93 mW); top 113.23 mW (release
       1.3.1: 161.29 mW)
     - met
     - signoff.csv, r25
   * - Core clock, setup and hold, all modes and corners
     - 888.89 ps
     - partition: setup +20.1 ps, hold +6.5 ps (release 1.3: +20.0, +6.5);
       top: setup +23.2 ps, hold +6.2 ps (release 1.3.1: +33.3, +6.2)
     - met
     - signoff.csv, r25
   * - Core clock, flat timing
     - 888.89 ps
     - setup +14.8 ps at SS, hold +6.5 ps at FF (release 1.3.1: +14.7,
       +6.5); channel 0's ``psum_pair[4]`` to the psum pipe 18.0 ps at SS
       (release 1.3.1: 28.0 ps)
     - met
     - checks
   * - Core insertion and skew, gated bank pins counted
     - 595 ps; 80 ps, 100 ps
     - 513.6 ps SS, 349.7 ps FF (as release 1.3.1); in a partition 43.6 ps
       SS (release 1.3.1: 42.5 ps); block-wide 66.2 ps SS, 58.6 ps FF
       (release 1.3.1: 76.6, 58.6); 16 of 16 bank clock pins behind their
       gates
     - met
     - checks
   * - Ring-bank clock pin arrival
     - none
     - 2 to 7 ps later at FF and 8 to 15 ps later at SS than in release 1.3;
       the feed nets' other sinks up to 8.9 ps later at SS
     - measured
     - r25
   * - Ring-bank clock edges, workload run
     - at most 0.146 bank accesses a cycle per channel
     - every clock edge an access; 225, 1,200, 1,200 and 1,116 accesses for
       banks 0 to 3 in 50,488 cycles in each channel, 0.0741 a cycle per
       channel (release 1.3: 50,488 edges for every bank); both hand-applied
       enable mutants killed by their assertions
     - met
     - checks
   * - Cells changed
     - 4 added, 4 removed, none moved
     - 4 added, 4 removed, 0 resized, 0 moved; 26 nets rerouted on M2 to M5;
       26 fill and decap cells changed
     - met
     - r25
   * - Static IR drop
     - 1% partition, 2% top
     - partition 0.26% (release 1.3: 0.53%); top 1.00% (release 1.3.1:
       1.66%)
     - met
     - r25
   * - Gray buses, SLVT share, latency
     - 300 ps, 800 ps; 25%; 7 cycles
     - spread 25.8 ps and bit delay 147.6 ps at SS (as release 1.3.1);
       partition 4.1%, top 0.0%; 6 cycles on the final netlists
     - met
     - checks
   * - Bench
     - all runs
     - release 1.3.1's bench on the patched RTL and the partition's
       synthesized and final netlists: 12 of 12; partition coverage 412 of
       412 lines and 166 of 166 branches, top 744 of 744 and 306 of 306;
       partition draw 26 of 30 and 20 of 20, top draw 27 of 30 and 19 of 20,
       each with the survivors of the release before
     - met
     - sign-off, mutants

Open after release 1.4: the items marked release 1.4 in `Open items and known
weaknesses`_, beside those of the earlier releases.


Release 1.3.1
=============

Release 1.3.1 is release 1.3 with ``CTRL`` resetting to 0x0, so that every
channel is disabled after a core reset until software writes ``INTEG`` and
then ``CTRL``, and with ``ID`` reading 0x4143_5302. The change is wired in
metal alone on release 1.3's routed top, with 12 of its spare cells and three
of its tie cells. Its partitions are release 1.3's spared partitions, as they
stand. The commit and release run are in ``runs/r24_release_1_3_1.rst``, and
the README names the commit.

What it changed
---------------

The RTL change (``eco/ctrl_reset_zero.patch``) applies after release 1.1's to
a copy of ``rtl/``, and the bench is a copy of ``tb/`` with the grade's patch
and ``eco/ctrl_reset_bench.patch``, whose runs (``tests/cases/release_1_3_1/``)
write ``INTEG`` and ``CTRL`` after each core reset and expect the new reset
values. The ECO stage (``flow/breezeway_acs_eco3/``, ``doc/plan.rst``, Release
1.3.1) first checks release 1.3's rebuilt DEF of both levels against the
digests of its release run, edits the netlist by query, proves it equal to
the patched RTL, prunes the one net that lost pins and has wires above M4,
routes the 34 other changed nets on M2 to M4 with every other net held, and
then times, checks the antennas, and writes the report, GDS and views, with
release 1.3's fill as it stands. No cell is added, removed, resized or moved,
and the masks that change are M1 to M4 and V1 to V3.
``signoff/breezeway_acs_eco3.toml`` keeps release 1.3's modes, constraints,
crossings, allowances, port budgets and goal, with a ``[frozen]`` table that
keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``base_layers`` and ``clock_tree``, names every layer above M4 in ``layers``,
and holds the cells changed to 0 and the nets rerouted to the edit's 35.

What it holds: the patches, the cases and their generator option, the ECO
stage, the difference list (``make eco3-differences``), the proof of the
edited netlist (``make eco3-equivalence``), the comparison of the nets that
differ with the edit's list (``make eco3-changes``), the own checks on the
1.3.1 top (``own-checks-eco3``) with the spare check reading the edit's list of
used spares (``spare-check-eco3``, with the case ``spare_used_unlisted``), and
the hand-off (``make handoff-eco3``) with a count of spares whose output drives
a net (12, against 0 in release 1.3's netlist). The run record of the stage is
``runs/r23_metal_change.rst``. ``make readme-picture`` draws the 1.3.1 top with
the four groups whose spares the change uses boxed in yellow.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Top power, workload run (release 1.3.1)
     - 185 mW
     - 161.3 mW (release 1.3: 161.4 mW)
     - met
     - signoff.csv
   * - Core clock, setup and hold, all modes and corners
     - 888.89 ps
     - top: setup +33.3 ps, hold +6.2 ps (release 1.3: +33.2, +6.2); flat:
       setup +14.7 ps, hold +6.5 ps (release 1.3: +14.7, +6.5)
     - met
     - r23
   * - Changed registers, func mode
     - 888.89 ps
     - least setup slack 123.7 ps at SS (``response_data[1]``, release 1.3:
       206.5 ps), least hold slack 39.6 ps at FF (``response_data[0]``, as in
       release 1.3)
     - met
     - r23
   * - Core insertion and block-wide skew
     - 595 ps, 100 ps
     - 513.6 ps SS, 349.7 ps FF; block-wide 76.6 ps SS, 58.6 ps FF (flat;
       release 1.3: 513.5, 349.7, 76.6, 58.6)
     - met
     - r23
   * - Static IR drop
     - 2% top
     - 1.66% on each rail (release 1.3: 1.66%)
     - met
     - r23
   * - Cells changed, masks changed
     - none; M1 to M4, V1 to V3
     - 0 added, removed, resized or moved; 35 nets changed (12 new), shapes
       added on M2 to M4 and V1 to V3 with their M1 enclosures, 4 shapes
       removed on M2, V1 and V2
     - met
     - r23

Open after release 1.3.1: the items marked release 1.3.1 in `Open items and
known weaknesses`_, beside those of the earlier releases.


Release 1.3
===========

Release 1.3 is commit ``22b4d8f``: release 1.1 with spare cells, the same RTL,
outlines, pins and place of every existing cell, and 378 spare cells in each
partition and 458 at the top. It adds spare-cell groups to both levels of
release 1.1, the 1.125 GHz product, so that a later change can be made in
metal alone.

What it changed
---------------

Release 1.3 adds the groups by a scripted ECO on each level's released routed
database (``doc/plan.rst``, Release 1.3): 27 groups in the partition and 34 at
the top (24 in the top region, 10 in the north channel), with every logic
cell within 20 µm (partition) or 40 µm (top) of a group. Every existing cell
keeps its place, the spares' nets are routed with every other net's wiring
held, and both levels are signed off with their own configurations,
``signoff/acs_channel_eco2.toml`` and ``signoff/breezeway_acs_eco2.toml``.
Release 1.1's layouts and figures are unchanged, and it stays buildable as
released.

What it holds: the spare stages (``flow/acs_channel_eco2/``,
``flow/breezeway_acs_eco2/`` and the shared ``flow/spare_cells/``), which
place the groups on grids derived from the rows, tie their inputs, put each
spare flip-flop on the leaf of its nearest register (only where one lies
within 20 µm), route the spares' nets in a session that holds every other net
as special wiring, time both levels and flat at SS and FF before fill, and
then fill and stream; the sign-off configurations with ``[frozen]`` tables
from the released routed databases (ports, pins, pin order, outline,
placement and clock tree, the spare flip-flops listed as new sinks); the spare
check (``make spare-check``, eight cases that must fail first); the own checks
on the spare layouts (``own-checks-eco2``); equivalence of both netlists with
spares; the hand-off (``make handoff-eco2``) with a cell count that tells its
netlists from release 1.1's, and the same count of the 32 memory clock gates
for release 1.1's hand-off (``make handoff-cells-eco1``). The plan and its
review are in ``doc/plan.rst`` and ``doc/design_review.rst`` (H1 to H12), the
run record in ``runs/r21_spare_cells.rst``, and where the spares are and how
a metal-only change uses them in ``doc/integration.rst`` (Spare cells). The
grade's copies of ``regmap`` and ``skew_range`` now run the checks that the
testbench selects by the case's name (``eco/grade_bench_case_name.patch``), so
mutant 105 is caught in both grade draws.

``make readme-picture`` draws release 1.3's top with each spare group marked
by a white box; the partitions show as their abstracts.

Release run
-----------

Release 1.3 is signed off at its own commit. One ``make signoff
FLOW_THREADS=6 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release`` on a fresh clone
of ``22b4d8f`` with an empty ``build/`` rebuilt releases 1.0.1, 1.1 and 1.2 as
released and both spare levels, wrote and read back the four hand-offs, and
gave SIGNOFF PASS for ``acs_channel``, ``breezeway_acs``,
``breezeway_acs_eco1``, ``acs_channel_1250``, ``breezeway_acs_1250``,
``acs_channel_eco2`` and ``breezeway_acs_eco2``, each record check finding the
figures of ``runs/signoff.csv`` again, and every own target script passed on
every layout. The run went from 18:31 to 20:51 UTC (140 minutes, exit status
0, ``runs/r22_release_1_3.rst``)::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    build/handoff_eco2/MANIFEST.csv: 18 files, commit 22b4d8f9de68c8b3850c95a98d2eb4ed8358b41e, release 1.3 (spare cells)

Synthesis and the two layout chains took 12 minutes, the seven sign-offs then
ran one at a time, and the own checks that read only the layouts ran beside
the first sign-off. The ``final.def`` of all seven levels equals that of the
working tree byte for byte. Release 1.3's figures below come from ``r21`` on
those layouts, whose figures the run's record checks found again. The two
commits that recorded the release run, ``20f36ce`` and ``7ab82b9``, change
only ``README.md`` and ``runs/``.

Closed: spare groups in both levels of the product with every logic cell
within reach, sign-off of both spare levels in every mode and corner with
their frozen placement and clock tree, the review of the plan (H1 to H12), the
hand-off of release 1.3 with a read-back figure that tells it from release
1.1, the same figure for release 1.1 against release 1.0.1, and mutant 105 in
both grade draws. Open: the items in `Open items and known weaknesses`_.

Figures
-------

The spare top takes 161.4 mW on its workload run against the goal of 185 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Top power, workload run (release 1.3)
     - 185 mW
     - 161.4 mW (release 1.1: 161.2 mW; partition 28.93 mW, release 1.1
       28.90 mW)
     - met
     - r21
   * - Core clock, setup and hold, release 1.3, all modes and corners
     - 888.89 ps
     - partition: setup +20.0 ps, hold +6.5 ps (release 1.1: +20.3, +9.9);
       top: setup +33.2 ps, hold +6.2 ps (release 1.1: +33.0, +4.9); flat:
       setup +14.7 ps, hold +6.5 ps (release 1.1: +15.1, +5.6)
     - met
     - r21
   * - Core insertion and block-wide skew, release 1.3, spare flip-flops
       counted
     - 595 ps, 100 ps
     - 513.5 ps SS, 349.7 ps FF; block-wide 76.6 ps SS, 58.6 ps FF (flat); in
       a partition 42.5 ps SS (release 1.1: 513.5 ps SS, 349.7 ps FF;
       76.6 ps SS, 58.8 ps FF)
     - met
     - r21
   * - Spare groups and reach, release 1.3
     - 20 µm partition, 40 µm top
     - 27 groups (378 cells) per partition, worst 19.2 µm; 34 groups
       (458 cells) at the top, worst 39.3 µm in the top region and 36.9 µm
       in the north channel
     - met
     - r21
   * - Static IR drop, release 1.3
     - 1% partition, 2% top
     - partition 0.53%; top 1.66% (release 1.1: 0.53%, 1.66%)
     - met
     - r21


Release 1.2
===========

Release 1.2 is commit ``537dd7b``, the 1,250 MHz grade beside release 1.1,
built and signed off by the same ``make signoff``. With it release 1.1 stays
the product at 1.125 GHz.

What it changed
---------------

It adds the 1,250 MHz grade (``doc/plan.rst``, Release 1.2): release 1.1's
mapped netlists placed and routed again at ``core_clk`` 800 ps and lanes of
6,666.7 ps, at both levels, in the released outlines and pins, with the
sign-off configurations ``signoff/acs_channel_1250.toml`` and
``signoff/breezeway_acs_1250.toml``.

What it holds: the grade's constraints (``constraints/*_1250.*.sdc``, with the
partition's port budgets taken from the whole paths timed flat,
``runs/r18_grade_first_layout.rst``), its flow settings, which place release
1.1's mapped netlists with the release's scripts, the grade's twelve bench
runs (``tests/cases/grade_1250``), its sign-off configurations with
``[frozen]`` tables from the released routed databases, its own checks and its
hand-off (``make handoff-1250``). The plan and its review are in
``doc/plan.rst`` and ``doc/design_review.rst`` (G1 to G8). Two gaps of release
1.1 are closed: ``make signoff`` runs ``latency-eco1`` and ``reset-x-eco1``,
and the unused procedure ``clock_sinks`` left the ECO's gate script, with the
ECO layout rebuilt to the same DEF, database, netlist and extraction.

Release run
-----------

Release 1.2 is signed off at its own commit. One ``make signoff
FLOW_THREADS=6 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on a fresh clone
of ``537dd7b`` with an empty ``build/`` rebuilt release 1.0.1 and release 1.1
as released and both levels of the grade, wrote and read back the three
hand-offs, and gave SIGNOFF PASS for ``acs_channel``, ``breezeway_acs``,
``breezeway_acs_eco1``, ``acs_channel_1250`` and ``breezeway_acs_1250``, each
record check finding the figures of ``runs/signoff.csv`` again. Every own
target script passed on the releases' and the grade's layouts. The run went
from 13:17 to 15:29 UTC (132 minutes, exit status 0,
``runs/r20_release_1_2.rst``)::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
    build/handoff_1250/MANIFEST.csv: 18 files, commit 537dd7bd183a4cccea340fea4673bb97f98263e0, release 1.2 (1,250 MHz grade)

Synthesis and the two layout chains, side by side at 6 threads each, took 8
minutes, the five sign-offs then ran one at a time, and the own checks that
read only the layouts ran beside the first sign-off. The grade's figures below
come from ``r19`` on the working tree's layouts, whose ``final.def`` files are
byte for byte those of this run. The four commits after ``537dd7b``, up to
``725a5f5``, change only ``README.md`` and ``runs/``.

Figures
-------

The grade's top takes 173.5 mW on its workload run against the goal of
205 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Top power, workload run (1,250 MHz grade)
     - 205 mW
     - 173.5 mW (partition 31.4 mW)
     - met
     - r19
   * - Core clock, setup and hold, 1,250 MHz grade, all modes and corners
     - 800 ps
     - partition: setup +15.6 ps, hold +9.5 ps; top: setup +29.4 ps, hold
       +8.6 ps; flat: setup +11.7 ps, hold +8.6 ps
     - met
     - r19
   * - Core insertion and block-wide skew, 1,250 MHz grade
     - 595 ps, 100 ps
     - 520.7 ps SS, 357.9 ps FF; block-wide 89.2 ps SS, 70.6 ps FF (flat)
     - met
     - r19
   * - Lane insertion, skew; Gray buses, 1,250 MHz grade
     - 350 ps, 80 ps; 300 ps, 800 ps
     - 102.5 ps, 5.8 ps; spread 23.6 ps and bit delay 173.3 ps at SS
     - met
     - r19
   * - SLVT share, static IR drop, 1,250 MHz grade
     - 25%; 1% partition, 2% top
     - partition 6.6%, top 16.2%; 0.48% and 1.81%
     - met
     - r19


Release 1.1
===========

Release 1.1 is commit ``ba85c70`` and is signed off at its own commit. It
gates the clock pins of the sixteen lag memories with their read and write
enables, as an ECO on the routed top of release 1.0.1.

What it changed
---------------

The ECO is specified in ``doc/plan.rst`` (Release 1.1): the RTL change is the
patch in ``eco/``, the ECO stage is ``flow/breezeway_acs_eco1/``, and its
sign-off configuration is ``signoff/breezeway_acs_eco1.toml``. The RTL of
release 1.0.1 is frozen at 512 lags, and ``signoff/pending`` is empty and
removed.

Release run
-----------

The sign-off ran on ``ba85c70`` itself: ``make signoff FLOW_THREADS=6
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on a fresh clone with an empty
``build/``, from 02:31 to 05:01 (150 minutes, exit status 0,
``runs/r17_release_1_1.rst``)::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The run rebuilt release 1.0.1's partition and top from their unchanged
scripts, and the top's ``record`` check found the figures of
``runs/signoff.csv`` again. It then synthesized the patched RTL and proved the
netlist equal to it, ran the ECO stage on the released top (32 gates added, no
cell removed, resized or moved), wrote the hand-off of release 1.0.1 in
``build/handoff/`` and that of release 1.1 in ``build/handoff_eco1/`` (the ECO
top's GDS with the partitions merged in, LEF, Liberty at three corners,
netlist, SPEF and the SDC of both modes, with ``MANIFEST.csv``, each view read
back), and gave SIGNOFF PASS for ``acs_channel``, ``breezeway_acs`` and
``breezeway_acs_eco1`` under the release bars. Every own target script that
``make signoff`` calls passed on both tops in the run; with the two that ran
after it (named in ``runs/r17_release_1_1.rst`` and below), every target
script of the project passed on both tops. The latency and reset checks of the patched design
(``latency-eco1``, ``reset-x-eco1``) are not called by ``make signoff`` at
``ba85c70``; they passed in the same clone after the run and run in
``make ci`` (release 1.2 added them to ``make signoff``). The commit that
recorded the release, ``4984d92``, changes only the README and ``runs/``.
``runs/signoff.csv`` then held the rows of all three configurations; it now
holds those of all seven.

Closed: the lag memories' clock power (96.9 mW to 11.6 mW), the power goal of
185 mW, sign-off of the ECO in every mode and corner with its frozen
placement, and the design review of the changed clock structure
(``doc/design_review.rst``, E1 to E9). Open: the items in
`Open items and known weaknesses`_.

Figures
-------

The top takes 161.2 mW on the workload run, against 246.7 mW in release 1.0.1
and the goal of 185 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Top power, workload run (release 1.1)
     - 185 mW
     - 161.2 mW
     - met
     - r17
   * - Core clock, setup and hold, release 1.1, all modes and corners
     - 888.89 ps
     - top: setup +33.0 ps, hold +4.9 ps (FF, a lag memory's write data);
       flat: setup +15.1 ps, hold +5.6 ps
     - met
     - r17
   * - Core insertion and block-wide skew, release 1.1
     - 595 ps, 100 ps
     - 513.5 ps SS, 349.7 ps FF; block-wide 76.6 ps SS, 58.8 ps FF (flat)
     - met
     - r17


Release 1.0.1
=============

Release 1.0.1 is commit ``3aa5d0f``, and its sign-off ran on that commit
itself. Release 1.1 builds on it.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone
with an empty ``build/``, from 20:57 to 22:52 (115 minutes, exit status 0,
``runs/r15_release.rst``)::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same run ``make handoff`` wrote the views with ``MANIFEST.csv`` at
commit ``3aa5d0f`` and read every view back, and every own target script
passed: latency, Vt mix, the four-state reset simulation, scan shift through
all chains, clock figures, Gray buses, flat timing of both modes, channel
widths, the exception proofs and the current figures. The two commits that
recorded the release, ``8cd99a3`` and ``fa02d40``, change only the README and
``runs/``.

Closed: sign-off of both levels in every mode and corner, the targets of the
table below, spectra bit-exact at every lane offset in range, the cause of
the core-reset cut that differed between RTL and netlists (a testbench clock
start, ``runs/r14_bit_exact.rst``) with the cut now specified in
``doc/interface.rst`` and checked to the edge, verdicts kept in report files,
proofs of the exceptions inside one clock, the current figures for chip
integration, the hand-off views and the integration notes. Open: the items in
`Open items and known weaknesses`_.

Figures
-------

The table gives release 1.0.1's figures from the run that each row names.
Figures from ``r08`` were measured again in ``r15`` and are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 8 8

   * - Target
     - Limit
     - Measured
     - Status
     - Run
   * - Top power, workload run (release 1.0.1)
     - none
     - 246.7 mW
     - measured
     - r15
   * - Core clock, setup and hold, ``func`` and ``shift``, SS and FF with 5%
       OCV
     - 888.89 ps
     - partition: setup +20.3 ps, hold +9.9 ps; top: setup +33.0 ps, hold
       +8.6 ps; flat: setup +15.1 ps, hold +8.8 ps
     - met
     - r08
   * - Lane clocks, APB clock
     - 7.2727 ns, 10 ns
     - flat worst setup +3,319 ps (lanes), +4,704 ps (APB)
     - met
     - r08
   * - Core insertion
     - 595 ps
     - 507.2 ps SS, 351.0 ps FF (flat)
     - met
     - r08
   * - Core skew in a partition, block-wide
     - 80 ps, 100 ps
     - 42.1 ps; 70.3 ps SS, 69.8 ps FF (flat)
     - met
     - r08
   * - Lane insertion, skew
     - 350 ps, 80 ps
     - 105.8 ps, 6.0 ps (flat, SS)
     - met
     - r08
   * - Gray bus arrival spread, bit delay
     - 300 ps, 800 ps
     - all 16 buses; SS: 22.9 ps (odd lanes' ``read_gray``), 147.6 ps (even
       lanes' ``read_gray``); FF: 10.5 ps and 67.5 ps on the same buses
     - met
     - r09
   * - Partial-sum latency
     - 7 cycles
     - 6 cycles (netlists)
     - met
     - r08
   * - Partition utilization
     - 52%
     - 52.6% after global placement in the frozen outline
     - met
     - r08
   * - Outlines (die area)
     - 11,377 µm², 97,805 µm²
     - 11,376.8 µm², 97,804.1 µm²
     - met
     - r08
   * - Top channels and gaps
     - 12 µm
     - north 11.88, south 6.48, gaps 5.39 to 5.44 µm
     - met
     - r08
   * - SLVT share per level
     - 25%
     - partition 4.2%, top 0.0% (final layouts)
     - met
     - r08
   * - Routing layers
     - M5; M7 with M8, M9 for power
     - partition M2 to M5, top signals up to M7
     - met
     - r08
   * - Static IR drop per rail
     - 1% partition, 2% top
     - 0.53%; top 1.66% VDD and 1.66% VSS at the bump array
     - met
     - r15, r07
   * - DRC, LVS, router
     - clean
     - 0 markers beyond the stock blocks' rules, LVS and routing clean at
       both levels
     - met
     - r08
   * - Block cycles (bench figure)
     - 8,192
     - 8,192
     - met
     - r08
   * - Cells
     - 52,000 per partition, 28,000 top
     - 24,804 per partition, 9,860 top (synthesis); 109,040 in all levels
     - met
     - r08
   * - Bench
     - all runs
     - 12 of 12, coverage 100% of lines and branches, mutants 28 of 30 and
       19 of 20 (top), 26 of 30 and 20 of 20 (partition)
     - met
     - r15
   * - Spectra bit-exact to the model, random lane-clock phases, 0 to 12
       words of skew
     - every readout word
     - every lane offset from -12 to +12 words held for whole frames, 0 and
       12 in both lane-phase orders; 28,664 words in 111 frames per pass on
       the RTL and on the synthesized and final netlists of both levels, 12
       phase seeds
     - met
     - r14, r15


Release 1.0
===========

Release 1.0 is commit ``161aa82``, signed off at ``5cb866b``
(``runs/r11_release.rst``). It is replaced by release 1.0.1, which release 1.1
builds on.


Open items and known weaknesses
===============================

The full list, for the product (release 1.4.1 and the releases it builds on)
and for the 1,250 MHz grade (release 1.2.1 and the releases it builds on).

- Releases 1.4.1 and 1.2.1: the twelve word registers of each partition's
  elastic buffers stay in place and in their scan chains, with no load but
  the next scan input, because the ECO adds and removes no cell. They take
  clock power and shift cycles and serve no function. The equivalence and
  the sign-off's ``equiv`` and ``rtl`` checks pass with them unpaired.
- Releases 1.4.1 and 1.2.1: the hand-off's read-back does not tell release
  1.4.1 from 1.4, or 1.2.1 from 1.2, by a count: the changed cells keep their
  synthesized names, and only their masters and connections differ.
- Releases 1.4.1 and 1.2.1: the lane_stop and shift_idle_lanes runs stand
  outside the sign-off's bench, which holds its limit of twelve runs, so the
  sign-off's gate-level runs and mutant draws do not include them. lane_stop
  runs on the final partition netlists only in ``make eco5-netlist-bench``,
  and shift_idle_lanes only on the RTL. The shift run's four seeds were
  chosen after seed 5 was seen to pass on the unrepaired RTL.
- Releases 1.4.1 and 1.2.1: that every word from the ninth lane edge after a
  release is kept rests, after the repair, on the reset_marker run and on the
  count in the specification. The interface's upper bound of 8,232 core
  cycles from the completing marker pair to ``status_block_end`` adds one
  cycle, by reasoning, for a synchronizer stage that resolves late, which no
  simulation shows (``runs/r27_elastic_buffer_repair.rst``).
- Releases 1.4.1 and 1.2.1: ``make signoff`` rebuilds every earlier release
  as the ECOs' starts and checks them by digest, but signs off only the four
  current levels. The ten earlier configurations were last signed off
  together in release 1.4's release run (``runs/r26_release_1_4.rst``, commit
  ``fccea54``), and ``make signoff-earlier`` runs them again.
- Release 1.2.1: the top's hand-off views other than its GDS, its SDC
  included, are release 1.2's files, written on the top with release 1.2's
  partition views.
- Release 1.4: the 1,250 MHz grade has no ring-bank gates in release 1.2 or
  1.2.1, and its ring banks take every clock edge, so its partition keeps
  31.4 mW and its top 173.5 mW.
- Release 1.4: the ring-bank clock pins arrive 2 to 7 ps later at FF and 8 to
  15 ps later at SS than in release 1.3. Most of it comes from the feed nets,
  which each gate's clock pin loads with 5.75 fF at SS against the buffer's
  2.26 fF, and whose other sinks arrive up to 8.9 ps later at SS. The top's
  worst setup path, from ``u_channel0``'s ``psum_pair[4]`` to
  ``slice[0].u_psum_pipe.beat_pair[4]``, fell from +33.3 ps to +23.2 ps at SS
  (flat: 28.0 ps to 18.0 ps), and the partition's slow view gives that output
  a clock-to-output arc 7.1 ps later. The registers behind the output were
  not traced to a feed net (``runs/r25_ring_bank_gates.rst``).
- Release 1.4: the list of points that differ between release 1.3's
  partition and the patched RTL holds 644 failing points and leaves 534
  undecided. Its 348 points on the elastic buffers' registers are taken for
  an artefact of the diagnosis, in which the registers are free: the edited
  netlist, whose logic differs from release 1.3's only in the banks' clocks,
  was proved equal to the patched RTL with the same settings, and no
  elastic-buffer register lies in the fan-out of a bank clock. This rests on
  reasoning, and no run showed it.
- Release 1.4: the partition's power goal (19 mW) and the top's (120 mW) do
  not agree. The top's own cells take about 161.3 - 4 × 28.9 = 45.7 mW, so
  four partitions at 18.9 mW would meet their goal while the top read about
  121.3 mW (``doc/design_review.rst``, Q4). The goals stay as the release set
  them, and release 1.4 meets both, at 16.92 mW and 113.23 mW.
- Release 1.4: the partition's hand-off SDC names
  ``u_correlator.g_engine[11].u_engine.g_pair[1].g_lane[1].operand[0]$_DFF_P_/CLK``
  as the reference pin of every ``core_clk`` port budget, where release 1.3's
  and 1.3.1's name
  ``u_correlator.g_engine[13].u_engine.tap[1][10][1]$_DFFE_PP_/CLK``, because
  the sign-off's helper takes the register clock pin nearest the mean arrival
  of the final tree, whose arrivals the gates changed. Chip integration must
  take the partition's SDC with its other views.
- Release 1.4: the top's LEF, Liberty views, netlist, SPEF and SDC in the
  hand-off are release 1.3.1's files, byte for byte, and only the top's GDS
  is new. The top's Liberty views were not written again from release 1.4's
  partition views, and no run compared them with such views.
- Release 1.4: the bench reads only ports and can't see a bank gate that
  stays open. The assertions check the gates on the RTL alone, and the
  sign-off's mutant check runs without assertions, so the two enable mutants
  are killed only by ``make eco4-enable-mutant``. On the final partition
  netlist the gating is shown only by ``make bank-clock-duty`` in the
  workload run. ``ci-eco4`` runs no mutant draw of the top, whose draw runs
  in ``make signoff`` alone.
- Release 1.4: the own checks' figures come from the working tree before the
  release run, and ``make current-density-eco4`` had not run on the top's IR
  analysis, so the figures per bump and strap of release 1.4 are not given
  (``doc/integration.rst``, Release 1.4).

- Release 1.3.1: the list of points that differ between release 1.3's top and
  the patched RTL names the partitions' enables and the lag memories' inputs,
  not the registers, and no APB read data bit, although ``CTRL`` and ``ID``
  read differently there. The check lists only the points of the traces that
  it finds, and a pairing of registers by name is refused on the scan lockup
  latches. The registers of the change were read from the RTL change, and
  the edited netlist's proof covers the read path.
- Release 1.3.1: no run had an access refused, so the bench's repeat of a
  refused write never ran. After the mid-traffic core reset the bench writes
  ``INTEG`` as 1, its reset value, so a refused write there would not show.
  The check that no frame comes before ``CTRL`` cannot fail after the first
  reset, because the lanes start only after the start-up writes. The
  ``reset_marker`` copy pauses the lane clocks until both writes complete,
  without which its marker on the ninth edge after the reset could not be
  seen. The check of ``STATUS`` at a channel's first frame was skipped in 5
  of 50 cases (the four channels of ``backpressure`` and one of
  ``core_reset``, whose reads met the reset).
- Release 1.3.1: the register file's mutant draw leaves survivors 16 and 28
  (a ring overrun, which no run reaches), 20 (a reset with ``test_mode``
  high) and 10, 95 and 108 (one-cycle handshake timing, judged by reasoning
  alone) (``runs/mutants.rst``).
- Release 1.3.1: three tie cells of the spare groups drive the reset terms of
  the enable gates of bits 1 to 3, up to about 36 µm away, and the spare check reads
  them as used spares. The hand-off's count of 12 spares whose output drives
  a net is a fixed figure, not read from the edit's list, and ties are left
  out of it.
- Release 1.3.1: the top's hand-off SDC takes a different APB reference pin
  from release 1.3's (``u_apb_bridge.request_data[13]`` for
  ``wake_count[1]``), because the sign-off's helper picks it from the changed
  netlist, so chip integration must take the new SDC with the new views.
- Release 1.3.1: the latency check reads the final netlists, since the change
  rewired the top after synthesis, and the reset simulation has no bad case,
  as for the earlier releases.

- Release 1.3's partition meets hold at FF by +6.5 ps, against +9.9 ps in
  release 1.1, because spare flip-flops on the engines' gated leaves load
  them; the top's rose from +4.9 to +6.2 ps and the flat hold reads +6.5 ps.
  No repair round was needed, so none was run. Release 1.4's partition keeps
  +6.5 ps.
- 18 of the top's 34 spare groups hold no flip-flop, because no register
  clock pin lies within 20 µm of them: the eight groups of the north channel
  above the partitions, where it holds only repeaters and lockup latches, and
  ten near the lag memories. A first build that gave every group a flip-flop
  broke the top's insertion and skew limits (``runs/r21_spare_cells.rst``). A
  metal fix that needs a register above the partitions takes it from the
  nearest group that has one, up to about 420 µm away at the channel's west
  end.
- The spare top's scan shift simulation runs the release's placed partition
  netlist inside it, and no scan shift of the spared partition's own netlist
  was run; its chains are those of the release, and the spare check shows
  that no spare is in a chain. Release 1.4's scan shift runs the gated
  partition's own final netlist, spares included, inside the top. The floorplan check and the chain trace of the
  spare levels read copies with the spares taken out, since both count every
  scan flip-flop outside a chain as a fault.
- The held route keeps the existing wires as special wiring without their
  non-default rule, so new wires near a held clock net keep the LEF's spacing
  and not the rule's double spacing, as the sign-off's routing note says.
- The spare top's hand-off SDC names a spare flip-flop
  (``spare_top_3_0_flop/CLK``) as the reference pin of the ``core_clk`` port
  budgets, because the sign-off's helper takes the register clock pin nearest
  the mean arrival; a later change must keep that flip-flop's clock.
- The counts of rerouted nets differ by method: the DEF comparison of
  ``make eco2-changes`` finds 292 in the partition and 26 at the top, the
  sign-off's ``frozen`` figures 373 and 128. For release 1.4's partition
  both give 26.
- Release 1.1 does not put the two gates of each lag memory in the place of
  its clock buffer, as the first review of its plan proposed: built that way,
  the gates' clock pins slowed the shared feed nets and moved clock arrivals
  by up to 99 ps. The buffers stay and drive the gates beside the macro pins
  (``runs/r16_eco1_gates.rst``, ``doc/design_review.rst`` E2 and E6 to E9).
  The lag memories' clock pins arrive up to 21.7 ps later at SS, and the
  top's worst hold at FF fell from +8.6 ps to +4.9 ps.
- Release 1.1's ECO left the top's static drop at 1.66% (1.66% in release
  1.3), since its worst point lies at the partitions' supply pins, whose
  current is unchanged.
- In release 1.1 the bench keeps ``scan_en`` low, and the equivalence check
  holds it at 0, so the memory gates' test enable is exercised only by the
  scan shift simulation, which checks that every lag memory clock pin rises on
  each shift edge. Mutant 16 of the release 1.1 draw, which inverts one gate's
  test enable, survives with that reason (``runs/mutants.rst``). The hand-off
  read-back of release 1.1 now tells its top's views from release 1.0.1's by
  the 32 gates in the netlist (``make handoff-cells-eco1``).
- At ``537dd7b`` the grade's copies of the ``regmap`` and ``skew_range`` runs
  compared frames but skipped the register and counter checks that the locked
  testbench selects by run name, so mutant 105 of each grade draw survived
  (partition 26 of 30 and 19 of 20, top 27 of 30 and 18 of 20). The grade's
  designs now run a patched copy of the testbench
  (``eco/grade_bench_case_name.patch``, ``make grade-bench``) whose checks
  follow the case's own name, and at ``2f5d16d`` and again in release 1.3's
  release run the grade's draws caught 105 in both (partition 26 of 30 and 20
  of 20, top 27 of 30 and 19 of 20; ``runs/mutants.rst``,
  ``runs/r22_release_1_3.rst``). No ring overrun is reached at either grade's
  clocks.
- The grade's block-wide core skew is 89.2 ps of 100 ps at SS, its top uses
  16.2% SLVT cells of the 25% allowed, and its flat hold at FF is +8.6 ps. The
  top region's tree is built with its skew bounded at 45 ps, since unbounded
  the tree builder spread it over 165 ps (``runs/r19_grade_signoff.rst``).
- The grade's top places release 1.1's synthesized netlist, whose area it
  keeps, so its cells are those of a synthesis at 888.89 ps with repair and
  the Vt swap at 800 ps; no synthesis at 800 ps was tried.
- The top's stage stamps of release 1.0.1 hold the partition's abstract but
  not its timing views, which a clean build does not need; the grade's hold
  both.
- The top's clock reaches the partition pins at 295.1 ps of its 300 ps share.
- Eight mutants survive with written reasons (``runs/mutants.rst``): three in
  release 1.0.1's top draw (power only, ``scan_en`` in mission traffic, a
  power-up state), which release 1.1's draw (27 of 30 and 19 of 20) keeps
  beside mutant 16 of its gate wrapper (power and test enable only), and four
  in the partition's draw that change no output, which leaves the partition's
  draw over all modules exactly at its bar of 26 of 30.
- The sign-off's analysis draws a partition's current at the middle of each
  of its supply straps, so the top's drop at the partitions is pessimistic;
  with the current spread along the straps, the sign-off's own script on the
  floorplan read about 0.4 points less.
- Current density is not judged, because the kit's technology LEF gives no
  current limit (no ``DCCURRENTDENSITY``) and the sign-off does not check it.
  ``make current-density`` gives the chip team the worst current per strap on
  M5, M8 and M9, per via array and stack, and per bump, from the sign-off's
  IR analysis (``doc/integration.rst``, Current density).
- Twelve of the 25 lane offsets are held on one channel of one run, in one
  order of the lanes' clock phases, and no run has a frequency offset between
  lanes. The cut of a frame at a core reset is exercised at one point only
  (``runs/r14_bit_exact.rst``).
- The place-and-route tool was said to lose output at exit. The scripts now
  keep their verdicts in report files, but the loss itself was not seen again
  (``runs/r12_verdict_reports.rst``).
- The setup false path to ``scan_out`` also rests on the chip not sampling
  ``scan_out`` in ``func``, which no netlist can show, and the exception
  proofs read cell behaviour from pin names
  (``runs/r13_exception_proofs.rst``).


Make targets
============

Every generated file goes to ``build/``, which is never committed. ``make
ci`` is the test command that CI runs (``.ci/run`` calls it).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command that CI runs: model unit tests, the bench of both
       levels, the reset simulation, synthesis of both levels, the partition
       through placement with its equivalence, floorplan, latency and scan
       checks, the early sign-off of both levels, for release 1.1 the bench
       on the patched RTL, its synthesis, equivalence, latency and reset
       checks, the lock of release 1.3's configurations, whose designs and
       benches are release 1.1's, release 1.3.1's lock, design, bench and
       mutants on its patched RTL and bench (``ci-eco3``), and for releases
       1.4.1 and 1.2.1 the lock, design and bench of both levels of each, the
       product partition's mutants, release 1.4's two hand-applied enable
       mutants and the elastic-buffer runs before and after the repair
       (``ci-eco5``). The mutant draws in CI are release 1.3.1's and release
       1.4.1's partition draw. Every other draw runs in the whole sign-off of
       its configuration, as do the ECO layout stages
   * - ``make model``
     - The two protocol models in Murphi
   * - ``make layout``
     - Both levels to GDS
   * - ``make signoff``
     - Release 1.0.1's levels with their ECO stages, release 1.1's ECO on the
       top, release 1.3's spare stages on both levels, release 1.3.1's metal
       change, release 1.4's gated partition and its top, release 1.4.1's
       repair on that partition and its top, and the 1,250 MHz grade's two
       levels with release 1.2.1's repair from a clean checkout to GDS, the
       releases' chain and the grade's side by side, the hand-offs of all
       eight, then ``signoff run`` on the four configurations of releases
       1.4.1 and 1.2.1 one at a time and the project's own target scripts on
       their layouts (``OWN_CHECKS_CURRENT``), with ``eco4-enable-mutant``,
       ``bank-clock-duty-eco5``, ``eco5-bench`` and ``eco5-netlist-bench``
       (``SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv``)
   * - ``make signoff-earlier``
     - The same layouts, then ``signoff run`` on the ten configurations of
       releases 1.0.1 to 1.4 and their own target scripts, as release 1.4's
       release run did
   * - ``make grade-bench``
     - The grade's testbench: a copy of ``tb/`` in ``build/grade_bench/tb/``
       with ``eco/grade_bench_case_name.patch`` applied, so that the checks
       follow the case's own name and the grade's copies of ``regmap`` and
       ``skew_range`` run them; ``ci-1250``, ``ci-eco5`` and ``make signoff`` make
       it first
   * - ``make grade-layout``, ``equivalence-1250``
     - The 1,250 MHz grade's two levels to GDS in
       ``build/flow/acs_channel_1250/`` and ``build/flow/breezeway_acs_1250/``,
       and both placed netlists proved equal to their RTL
   * - ``make eco1-layout``, ``eco1-synth``, ``eco1-equivalence``,
       ``eco1-changes``
     - Release 1.1: the ECO stage on the released top in
       ``build/flow/breezeway_acs_eco1/``, the patched RTL copy synthesized
       with the release's settings and proved equal to the patched RTL, and
       the list of cells and nets that the ECO changed
   * - ``make handoff-eco1``
     - The release 1.1 views in ``build/handoff_eco1/``, with the partition's
       as released and the ECO top's, read back as for release 1.0.1
   * - ``make eco2-layout``, ``eco2-changes``, ``eco2-equivalence``
     - Release 1.3: the spare stages on the released partition
       (``build/flow/acs_channel_eco2/``) and on release 1.1's top with the
       spared partition's views (``build/flow/breezeway_acs_eco2/``), the
       cells and nets that they changed, and both netlists with spares proved
       equal to their RTL
   * - ``make spare-check``, ``spare-pictures``
     - The spare check of both spare levels after its eight broken cases, and
       pictures of the placed spares with each group's reach and of the final
       layouts with each group marked (``build/flow/pictures/``)
   * - ``make handoff-eco2``
     - The release 1.3 views in ``build/handoff_eco2/``, read back as for
       release 1.0.1, with the spares of each netlist counted against its
       final DEF
   * - ``make own-checks-eco2``
     - The project's own target scripts on both spare levels
       (``OWN_CHECKS_ECO2``), writing under ``build/eco2_checks/``;
       ``current-density-eco2`` fails until both spare sign-offs have written
       their IR analysis
   * - ``make eco3-rtl``, ``eco3-synth``, ``eco3-bench``
     - Release 1.3.1: the copy of ``rtl/`` with the patches of releases 1.1
       and 1.3.1, its synthesis, and the copy of ``tb/`` with the grade's
       patch and ``eco/ctrl_reset_bench.patch`` in ``build/eco3_bench/``,
       which release 1.4 also runs
   * - ``make eco3-layout``, ``eco3-differences``, ``eco3-equivalence``,
       ``eco3-changes``
     - Release 1.3.1: the metal change on release 1.3's top in
       ``build/flow/breezeway_acs_eco3/``, the points that differ before it,
       the proof of the edited netlist, and the nets that differ after it
       against the edit's list
   * - ``make handoff-eco3``, ``own-checks-eco3``
     - The release 1.3.1 views in ``build/handoff_eco3/``, read back, with the
       spares whose output drives a net counted (``handoff-cells-eco3``), and
       the own target scripts on the 1.3.1 top (``OWN_CHECKS_ECO3``), with
       the spare check reading the edit's list of used spares
       (``spare-check-eco3``)
   * - ``make eco4-rtl``, ``eco4-synth``
     - Release 1.4: the copy of ``rtl/`` in ``build/flow/acs_channel_eco4/``
       with the patches of releases 1.1, 1.3.1 and 1.4, and its partition
       synthesized with the release's settings
   * - ``make eco4-differences``, ``eco4-layout``, ``eco4-equivalence``,
       ``eco4-changes``
     - Release 1.4: the points that differ between release 1.3's partition
       and the patched RTL, which must include the four banks' ``clk``, the
       ECO stage on release 1.3's partition in
       ``build/flow/acs_channel_eco4/`` to GDS and views, the proof of the
       edited netlist before routing, and the cells and nets that differ
       against the lists of the edit and the held route
   * - ``make eco4-top``
     - Release 1.4's top: release 1.3.1's top DEF checked against
       ``eco/release_1_3_1_layouts.sha256``, after a copy with one wire moved
       fails that check, and its GDS streamed again with release 1.4's
       partition in ``build/flow/breezeway_acs_eco4/``
   * - ``make handoff-eco4``
     - The release 1.4 views in ``build/handoff_eco4/``: the partition's from
       its own layout, release 1.3.1's top views with the new GDS, and the
       SDC of both levels written on the final layouts, read back as for
       release 1.3.1, with the ring-bank gates counted in the partition
       netlist after release 1.3.1's netlist fails that count
       (``handoff-cells-eco4``)
   * - ``make own-checks-eco4``
     - The project's own target scripts on release 1.4's partition inside
       release 1.3.1's top (``OWN_CHECKS_ECO4``), writing under
       ``build/eco4_checks/``; ``current-density-eco4`` fails until both
       release 1.4 sign-offs have written their IR analysis
   * - ``make eco4-enable-mutant``, ``bank-clock-duty``
     - The gate's enable held high and the bank's chip enable held high, each
       on a copy of the patched RTL and killed by its assertion, with the
       patched RTL passing; and each bank's clock edges and accesses in the
       workload run on release 1.4's partition netlist, after release 1.3's
       ungated partition and a log over the schedule's rate fail, writing
       under ``build/eco4_sim/``
   * - ``make eco5-rtl``, ``eco5-synth``, ``eco5-differences``,
       ``eco5-layout``, ``eco5-equivalence``, ``eco5-changes``, ``eco5-top``,
       and the same with ``1250-`` in front
     - Releases 1.4.1 and 1.2.1: the patched RTL copy and its synthesis, the
       points that differ from the start's netlist, the ECO stage on release
       1.4's partition (``build/flow/acs_channel_eco5/``) or release 1.2's
       (``build/flow/acs_channel_1250_eco5/``) with its views, the proof of
       the edited netlist, the cells and nets that differ, and the top's GDS
       streamed again (``build/flow/breezeway_acs_eco5/``,
       ``build/flow/breezeway_acs_1250_eco5/``)
   * - ``make handoff-eco5``, ``handoff-1250-eco5``
     - The release 1.4.1 views in ``build/handoff_eco5/`` (release 1.4's
       hand-off pointed at the new partition and top GDS) and the release
       1.2.1 views in ``build/handoff_1250_eco5/`` (the new partition's views
       and SDC, release 1.2's top views and SDC, the new top GDS), each read
       back with its broken cases
   * - ``make own-checks-eco5``, ``own-checks-1250-eco5``
     - The project's own target scripts of releases 1.4 and 1.2 on the new
       layouts (``OWN_CHECKS_ECO5``, ``OWN_CHECKS_1250_ECO5``), writing under
       ``build/eco5_checks/`` and ``build/grade_eco5_checks/``; the grade's
       leave out the floorplan checks and the scan shift of release 1.2's
       placed databases, which the ECO does not change
   * - ``make eco5-bench``, ``eco5-netlist-bench``, ``eco5-block-end-timing``,
       ``bank-clock-duty-eco5``
     - The lane_stop and shift_idle_lanes runs on both products' RTL before
       and after the repair (``build/eco5_bench/``); lane_stop with releases
       1.4's, 1.2's, 1.4.1's and 1.2.1's partition netlists in their tops'
       RTL; the block-end latency on the repaired RTL; and each bank's clock
       edges and accesses on release 1.4.1's partition netlist
   * - ``make handoff-1250``
     - The 1,250 MHz grade's views in ``build/handoff_1250/``, both levels
       from the grade's layouts and the SDC from its constraints, read back as
       for release 1.0.1
   * - ``make exception-proofs``
     - The proof of each timing exception inside one clock on the final
       netlists, after three broken cases fail
   * - ``make current-density``
     - Current per strap, via and bump from the sign-off's IR analysis of the
       top, after three broken inputs fail
   * - ``make clock-figures-eco1`` and the other targets in
       ``OWN_CHECKS_ECO1``
     - The project's own target scripts on the release 1.1 ECO's layout
       (``build/flow/breezeway_acs_eco1``, or the folder given as ``ECO1=``)
       with the release's partition, writing under ``build/eco1_checks/``
   * - ``make own-checks-1250``
     - The project's own target scripts on the 1,250 MHz grade's layouts of
       both levels (``OWN_CHECKS_1250``, each check's target with ``-1250``,
       and the floorplan checks ``check-acs_channel_1250``,
       ``check-breezeway_acs_1250`` and ``check-breezeway_acs_1250-final``),
       with release 1.1's memory clock pins beside the grade's, writing under
       ``build/grade_checks/``; ``current-density-1250`` fails until the
       grade's sign-off has written its IR analysis
   * - ``make handoff``
     - The views for chip integration in ``build/handoff/`` with
       ``MANIFEST.csv`` (contents, SHA-256, commit): GDS (the top with its
       partitions merged in), LEF, Liberty at slow, fast and typical, netlist
       and the single SPEF of both levels, and standalone SDC of both modes,
       each read back by ``make handoff-check`` (``doc/integration.rst``)
