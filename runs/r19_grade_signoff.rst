Grade: clean build and sign-off
===============================

A clean checkout gave another top
---------------------------------

The grade's layout is meant to rebuild exactly in the release run, so both
levels were built again in a fresh clone with an empty ``build/`` (``make
grade-layout FLOW_THREADS=6`` at ``0ddf547``). The partition came out byte for
byte as in the working tree (the same SHA-256 of ``final.def`` at 6, 8 and 12
threads), and the top did not. Its floorplan was the same and its placement
was not, and the tree then read 173 ps of skew at SS, with setup at -11.6 ps::

    clock: 3 delay buffers on the branch of the top region, 8.0 ps from the partitions' latency
    setup_wns_slow_ps  -11.6    core_clk_skew_slow_ps  173.1    core_clk_insertion_slow_ps  633.1

The placement was made again in that clone at 6 and 12 threads and in a second
clone at another path, and each time gave the same database, so the flow was
repeatable and the working tree was not. Its top still had the first layout's
placement: the stamps of the top's stages held the partition's abstract but not
its timing views, and the second layout of ``r18_grade_first_layout.rst`` had
changed only the views.

The arrivals at the top's register clock pins on the clean clone's tree ran
from 408 ps at the lockup latches and 419 ps at slice 0 to 594 ps at the lag
memories and pipeline registers of slice 3. The tree builder spends skew on
setup where it pays unless its skew is bounded, and at 800 ps it did so over
the whole top region. The top's tree is now built with ``-max_skew 45``, which
leaves the top region 45 ps beside the partitions' 20 ps and the offset of
their mean within the block's 100 ps, and every stage stamp of the grade's top
holds the partition's abstract and its three timing views (``7b49a7b``)::

    [INFO CTS-0901]  Latency 196.9 - 207.9 ps, skew 11.1 ps, largest slew at a register 33.1 ps, wire 4782 um
    setup_wns_slow_ps  9.5    core_clk_skew_slow_ps  77.0    core_clk_insertion_slow_ps  540.8

The grade's top was then removed from the working tree and built again
(``make grade-layout FLOW_THREADS=6``, 3 min 45 s), and a second clean clone
gave the same ``final.def``. A third clone built both chains of ``make
signoff`` side by side at 4 threads each (``make signoff-layouts`` in a clone
of ``54b157d`` with the side-by-side rule that ``5def400`` committed, 13 min
49 s): all five levels, release 1.0.1's partition and top,
release 1.1's ECO top and both grade levels, came out with the ``final.def`` of
the working tree, and the release levels with those of release 1.1's run
(``r17_release_1_1.rst``).

Sign-off with --record
----------------------

Both grade levels were signed off on the working tree's layouts, one at a time,
with ``--record``, which wrote their rows of ``signoff.csv``::

    SIGNOFF PASS acs_channel_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's run took 23 minutes at ``-j 11`` and the top's 47 minutes at
``-j 10``, of which the DRC deck took 2,825 s. The top's ``levels`` check read
the grade partition's report, and its ``frozen`` check held the ports, pins, pin
order and outline of release 1.1's top. The power goal passed with 173.45 mW
against 205 mW.

Release 1.1 and the grade
-------------------------

Slacks are the sign-off's, in ps. Flat and path-class figures come from flat
timing of both levels' final netlists (``make flat-timing-1250``, and the same
script on release 1.1's layouts), at SS.

=====================================  ================  ================
Figure                                 Release 1.1       1,250 MHz grade
=====================================  ================  ================
``core_clk`` period                    888.89 ps         800 ps
Partition, func setup SS, FF           +20.3, +135.3     +15.6, +123.4
Partition, func hold SS, FF            +34.8, +9.9       +26.6, +9.5
Partition, shift setup SS, hold FF     +69.3, +9.9       +67.1, +9.5
Top, func setup SS, FF                 +33.0, +245.5     +29.4, +178.8
Top, func hold SS, FF                  +32.1, +4.9       +31.7, +8.6
Top, shift setup SS, hold FF           +496.0, +4.9      +484.4, +8.6
Flat, ``core_clk`` setup SS, hold FF   +15.1, +5.6       +11.7, +8.6
Lag engines' partial sums (flat)       +15.1             +11.7
Partial sums across the boundary       +27.8             +56.2
``status_*`` across the boundary       +66.5             +89.8
``cfg_enable`` across the boundary     +75.8             +125.7
``readout_*`` ports (flat)             +59.1             +17.7
Synthesized cells, partition and top   24,804, 9,996     24,804, 9,996
Cell area, partition and top           4,373.8, 2,522.4  4,414.5, 2,486.9
Placed cells, partition and top        25,949, 20,996    26,483, 21,582
Partition utilization after placement  52.63%            52.65%
SLVT share, partition and top          4.2%, 0.0%        6.6%, 16.2%
Top power, workload run                161.19 mW         173.45 mW
Partition power                        28.90 mW          31.41 mW
Static IR drop, top and partition      1.66%, 0.53%      1.81%, 0.48%
Core insertion SS, FF (flat)           513.5, 349.7      520.7, 357.9
Core skew across the block SS, FF      76.6, 58.8        89.2, 70.6
Core skew in a partition SS            42.1              23.3
Lane insertion, skew SS                105.8, 6.0        102.5, 5.8
Gray bus spread, bit delay SS          22.9, 147.6       23.6, 173.3
Gray bus spread, bit delay FF          10.5, 67.5        10.8, 79.2
=====================================  ================  ================

The top's power by group, release 1.1 against the grade: macros 153.34 and
164.34 mW, the cells' internal power 16.30 and 18.08, switching 3.23 and 3.63,
leakage 2.08 and 2.12, clock 2.02 and 2.76, sequential 2.72 and 3.00,
combinational 3.10 and 3.36 mW. The SRAMs' 48 mW of the specification are in
the macros' figure. The static drop per rail reads the same on VDD and VSS at
both levels.

Own checks
----------

``make own-checks-1250`` passed on these layouts (5 min 8 s): latency 6 cycles,
SLVT 6.6% and 16.2%, the four-state reset simulation of release 1.1's RTL,
scan shift through 2 and 8 chains with every lag memory clock pin rising on each
shift edge, clock figures with 32 of 32 gated pins timed, Gray buses, flat
timing of both modes, channel widths, the exception proofs, the floorplan
check on both placed databases and on the routed top, and, once the top's
sign-off had written its IR analysis, the current figures (247.79 mA per rail,
worst bump 12.7 mA on VDD and 14.7 mA on VSS). Each broken case failed first.
``make handoff-1250`` wrote ``build/handoff_1250`` (18 files, release
``1.2 (1,250 MHz grade)``) and read every view back.

What is close or unchecked: the block-wide core skew is 89.2 ps of its 100 ps,
the top's SLVT share 16.2% of 25%, and flat hold at FF +8.6 ps. The grade's
copies of ``regmap`` and ``skew_range`` skip the checks that the testbench
selects by run name, and one mutant in each draw that only those checks catch
survives (``mutants.rst``).
