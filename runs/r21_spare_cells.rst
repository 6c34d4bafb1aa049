Release 1.3: the spare-cell ECO
===============================

The spare stages (``flow/acs_channel_eco2/spares.tcl``,
``flow/breezeway_acs_eco2/spares.tcl`` and ``flow/spare_cells/``) add groups
of spare cells to the released routed partition (release 1.0.1's, as
``make layout`` rebuilds it) and to release 1.1's routed top, and the rest of
the chain routes, times, fills and streams them (``doc/plan.rst``, Release
1.3). The runs below were made in the working tree on those released
databases, copied from the build of the release 1.2 run (``r20_release_1_2.rst``),
with ``FLOW_THREADS=4`` to 8. The layouts that the sign-offs below judge
were built at ``0d43ee6``, and a second build of both at ``FLOW_THREADS=6`` in another checkout gave the same ``final.def`` files byte for byte.

Placing the groups
------------------

The first placement put 27 groups in one corner of the partition, around
(20, 9) µm: a name clash in the procedure that moves a tile off a macro
returned the last group placed instead of the new point. The stage's report
showed it before routing, and the fixed stage then gave the grid of the plan.
The picture of the placed groups with each group's 20 µm diamond
(``make spare-pictures``, ``build/flow/pictures/acs_channel_spares_placed.png``)
showed the west column's groups in the gaps between the ring banks and the
diamonds covering the logic. Three tiles of that column fall on banks whose
free sides hold neighbouring groups, so 27 of the 30 tiles get a group::

    spares: 5 by 6 grid over the core, 30 tiles
    spares: spare_0_0 at (10.228, 11.025) lies on a macro whose free sides hold groups already
    spares: spare_0_3 at (10.228, 70.695) lies on a macro whose free sides hold groups already
    spares: spare_0_5 at (10.228, 110.475) lies on a macro whose free sides hold groups already
    spares: 378 cells, 108 nets to route

At the top, the grid over the top region is 8 by 3 and the north channel gets
ten groups at a pitch of 64.9 µm, 34 groups in all.

Routing with held nets
----------------------

In the scratch session every net that the spares leave alone is held as
special wiring. The first route stopped before it began::

    [ERROR DRT-0073] No access point for spare_1_3_oai22/B1 (OAI22x1_ASAP7_75t_R). 8 pins have none
    ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Held M2 wires ran over eight spare pins. Releasing the nets with an M1 or M2
shape within one wire spacing of a spare input left four violations against
the spare flip-flop's own M2, and adding the cells with M2 of their own (the
flip-flop) and the tie outputs cleared the route. The counts of the final
layouts::

    held: 28294 nets kept as special wiring, 435 nets to route, 327 of them over spare pins
    held: 22311 nets kept as special wiring, 133 nets to route, 15 of them over spare pins

``read_def -incremental`` took none of the new wires into the database (0 of
437 nets wired, 437 opens), so the stage writes them path by path from the
scratch session's DEF, and checks the wiring for opens (0 faults at both
levels).

Spare flip-flops and the clock tree
-----------------------------------

The first layouts joined each spare flip-flop to the nearest ungated leaf.
In the partition the nearest register on that leaf stood up to 22.8 µm away.
At the top, five flip-flops of the north channel went onto one leaf whose
only register stood 230 µm from the farthest of them, and the clock figures
of the top failed::

    core_clk   top               1913  insertion     626.7    411.8    595  over
    core_clk   top               1913  skew          170.2    120.7    100  over
    FAIL clock_figures of breezeway_acs: 2 figures over their limits

The north channel over the partitions holds only repeaters and lockup
latches. Two changes followed the review (H6): a spare flip-flop joins the
leaf of its nearest register, gated or not, and a group holds its flip-flop
only where a register clock pin lies within 20 µm of it. The partition keeps
all 27 flip-flops, each within 9.1 µm of a register on its leaf. The top keeps
16, each within 16.4 µm, and 18 groups have 13 cells. The top's clock figures
then matched release 1.1's (insertion 513.5 ps at SS, 349.7 ps at FF).

A first sign-off of the partition failed ``frozen`` on the 27 new sinks of the
tree (``clock_tree: 27 changes: spare_0_1_flop (added) ...``), which its
configuration now lists under the exception with its reason. Before that, a
probe of ``frozen`` alone had stopped in the netlist reader, because each tie
net carried its tie cell's name::

    ERROR: Cannot add cell `\spare_0_1_tie_0' because a signal with the same name was already created

The tie nets are named ``spare_GROUP_low_ROW`` since.

Timing before fill
------------------

Neither level needed a repair round. The stage's figures (``eco_*_final.txt``,
the flow's extraction) against those of the released databases:

.. list-table:: Worst slack before fill, func mode (ps)
   :header-rows: 1

   * - Level
     - Release setup SS
     - Spares setup SS
     - Release hold FF
     - Spares hold FF
   * - Partition
     - +15.1
     - +14.8
     - +10.1
     - +6.5
   * - Top
     - +27.6
     - +28.0
     - +5.5
     - +7.4
   * - Flat (core_clk)
     - +15.1
     - +14.7
     - +5.6
     - +6.5

The partition's hold at FF falls by 3.6 ps because spare flip-flops on the
engines' gated leaves load them. The flat figures come from the top stage's
run, with the spared partition's final netlist and extraction.

Changes against the releases
----------------------------

``make eco2-changes`` lists what each stage changed against the released
DEF::

    acs_channel: cells added 378, removed 0, resized 0, moved 0; fill and decap cells changed 766
      nets added 81, removed 0, rerouted 292
    breezeway_acs: cells added 458, removed 0, resized 0, moved 0; fill and decap cells changed 3369
      nets added 102, removed 0, rerouted 26

The rerouted nets are the nets released over spare pins and the leaves that
gained a spare flip-flop, whose wires changed. Every other net keeps its wires
exactly.

Equivalence and hand-off
------------------------

``make eco2-equivalence`` proved both final netlists with spares equal to
their RTL (the partition to ``rtl/``, the top to release 1.1's patched copy
with the partitions as black boxes)::

    [eqcheck] Verdict: EQUIVALENT (exit 0)

``make handoff-eco2`` wrote the views to ``build/handoff_eco2`` (18 files,
release ``1.3 (spare cells)``) and read them back, and counted the spares in
each netlist against its final DEF (378 and 458) and the 32 memory clock gates
at the top. The read-back of release 1.1's partition netlist finds none of the
378 spares, and release 1.0.1's top none of the 32 gates. The hand-off SDC of
the top names ``spare_top_3_0_flop/CLK`` as the reference pin of its
``core_clk`` port budgets, since the sign-off's helper takes the register
nearest the mean arrival, spares included.

Sign-offs with --record
-----------------------

Both configurations were signed off with ``--record`` in the working tree at
``29e6640`` on those layouts, one after the other, which wrote their rows of
``signoff.csv``. The partition took 18 minutes at ``-j 8``, the top 27 at
``-j 12``::

    SIGNOFF PASS acs_channel_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4414.3 wire_length_um=1.2921e+05 power_mw=28.93 period_ns=0.88889
      setup_slack_ns=0.019995 hold_slack_ns=0.006501 ...
    SIGNOFF PASS breezeway_acs_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=2566.9 wire_length_um=3.0996e+05 power_mw=161.37 period_ns=0.88889
      setup_slack_ns=0.033177 hold_slack_ns=0.006231 ...

``frozen`` passed at both levels with the spare flip-flops as the only
exception (``clock_tree: frozen.except allows 27 changes`` in the partition,
16 at the top). The mutant draws are those of release 1.1 (26 of 30 and 20 of
20 in the partition, 27 of 30 and 19 of 20 at the top), with the same
survivors.

.. list-table:: Release 1.1 against release 1.3, sign-off figures
   :header-rows: 1

   * - Figure
     - Partition 1.1
     - Partition 1.3
     - Top 1.1
     - Top 1.3
   * - Setup, func SS / FF (ps)
     - +20.3 / +135.3
     - +20.0 / +131.3
     - +33.0 / +245.5
     - +33.2 / +246.3
   * - Setup, shift SS / FF (ps)
     - +69.3 / +133.3
     - +67.9 / +131.3
     - +496.0 / +648.8
     - +495.9 / +648.8
   * - Hold, func and shift, SS / FF (ps)
     - +34.8 / +9.9
     - +31.0 / +6.5
     - +32.1 / +4.9
     - +31.0 / +6.2
   * - Cells added, nets rerouted (sign-off)
     - none
     - 378, 373
     - 32, 124 (against 1.0.1)
     - 458, 128
   * - Spare groups, worst reach
     - none
     - 27, 19.2 µm
     - none
     - 34, 39.3 µm
   * - Power, workload run (mW)
     - 28.90
     - 28.93
     - 161.19
     - 161.37
   * - Static IR drop
     - 0.53%
     - 0.53%
     - 1.66%
     - 1.66%
   * - Core insertion SS / FF (ps), flat
     - 480.1 / 317.4
     - 480.5 / 321.8
     - 513.5 / 349.7
     - 513.5 / 349.7
   * - Core skew SS / FF (ps), flat
     - 42.1 / 18.9
     - 42.5 / 23.2
     - block 76.6 / 58.8
     - block 76.6 / 58.6

The partition's rows are its own sign-off's, and its insertion and skew are
those of ``u_channel0`` in flat timing. Flat timing of both modes on the
final layouts reads ``core_clk`` setup +14.7 ps at SS and hold +6.5 ps at FF
(release 1.1: +15.1 ps and +5.6 ps).

Own checks
----------

Every own target script of ``OWN_CHECKS_ECO2`` passed on the final layouts,
each after its broken cases: Vt mix (SLVT 4.1% in the partition, 0.0% at the
top), scan shift through all eight chains of the spare top with every lag
memory clock rising on each shift edge, clock figures (above), Gray buses
(spread at most 25.8 ps and bit delay at most 147.6 ps at SS, against 22.9 ps
and 147.6 ps), flat timing of both modes, channel widths (0 of 11 outside),
exception proofs, current figures (worst bump 13.6 mA), the floorplan check of
both levels on copies without the spares, and the spare check::

    spares of acs_channel: no breaches of the spare rules
    spares of breezeway_acs: no breaches of the spare rules
    clocks: 16 spare flip-flops on 16 core_clk leaves that clock other registers, each within 16.416 um
      of the nearest register on its leaf; 18 groups without a flip-flop, no register within 17.0 um

``latency-eco1`` (6 cycles) and ``reset-x-eco1`` passed on release 1.1's
netlists and RTL, which the spares leave as they are. The spare check of the
top judges one register in a gap between partitions
(``slice[1].u_psum_pipe.beat_data[22]``), 36.5 µm from a north-channel
group.

Not run: a scan shift of the spared partition's own netlist (the top's scan
shift holds the release's placed partition netlist), and any repair round,
since no mode missed at either level.
