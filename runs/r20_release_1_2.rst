Release 1.2
===========

Release 1.2 adds the 1,250 MHz grade beside release 1.1
(``r18_grade_first_layout.rst``, ``r19_grade_signoff.rst``). Its release run is
one ``make signoff`` on commit ``537dd7b``.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release``
ran on a fresh clone of ``537dd7b`` with an empty ``build/`` from 13:17 to
15:29 UTC (132 minutes, exit status 0). It synthesized release 1.0.1's
partition and release 1.1's patched top first, then built the releases' chain
and the grade's side by side, each at 6 threads: the grade's chain (both grade
levels to GDS, their equivalence and the grade's hand-off) was done at 13:23 and
the releases' chain (release 1.0.1's partition and top, their hand-off and
floorplan checks, the bump plan, release 1.1's synthesis, equivalence, ECO,
changes and hand-off) at 13:25. The five sign-offs then ran one at a time under
the release bars, from 13:25 to 15:26, while the own checks that read
only the layouts ran beside them (13:25 to 13:35), and the current figures ran
after them::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults

    build/handoff/MANIFEST.csv: 18 files, commit 537dd7bd183a4cccea340fea4673bb97f98263e0
    build/handoff_eco1/MANIFEST.csv: 18 files, commit 537dd7bd183a4cccea340fea4673bb97f98263e0, release 1.1
    build/handoff_1250/MANIFEST.csv: 18 files, commit 537dd7bd183a4cccea340fea4673bb97f98263e0, release 1.2 (1,250 MHz grade)
    cells added 32, removed 0, resized 0, moved 0; fill and decap cells changed 769

The ``record`` check of each configuration found the figures of
``signoff.csv`` again (16 of 16 items each, 14 figures for each level, for
example on the grade's partition)::

    figures: bench_block_cycles=8192 synth_cells=24804 ... power_mw=31.406 period_ns=0.8
      setup_slack_ns=0.015556 hold_slack_ns=0.009547

so the rebuilt release 1.0.1 and release 1.1 layouts have the figures of their
own releases, and the grade's those of ``r19_grade_signoff.rst``. The
``final.def`` of all five levels equals that of the working tree byte for byte
(SHA-256 ``1ae06e45``, ``66dcbe00``, ``712942d2``, ``7b0e6a84``, ``407c8aeb``).
Release 1.1's run kept no hashes, so for the release levels only the record
checks compare this run with it.

Every own target script passed on every layout, each broken case failing first:
the release's and release 1.1's as in ``r17_release_1_1.rst``, now with
``latency-eco1`` and ``reset-x-eco1`` in ``make signoff``, and the grade's
(``OWN_CHECKS_1250``) with the figures of ``r19_grade_signoff.rst``, for
example::

    latency: 6 to 6 core cycles including the lag-memory write, limit 7: pass
    SLVT 6.6% of 26483 cells, limit 25%: pass
    SLVT 16.2% of 21582 cells, limit 25%: pass
    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output
    SCAN-SHIFT PASS: 2 chains flushed in 3142 shifts
    SCAN-SHIFT PASS: 8 chains flushed in 3447 shifts
    core_clk   block            24723  skew           89.2     70.6    100
    core_clk            11.67     172.49      27.04       8.61
    channel widths: 0 of 11 outside 0 to 12 um
    exception proofs of breezeway_acs: pass
    floorplan check of breezeway_acs: all checks pass
    VSS bumps: 28, worst 14.745 mA, mean 8.850 mA, least 1.666 mA

The flat ``core_clk`` line gives setup at SS and FF and hold at SS and FF in
``func`` (ps). In ``shift`` the flat ``core_clk`` setup at SS reads 0.00 ps,
as in the release, on the paths from ``scan_in`` into the partitions' lockup
latches, which borrow time.

An earlier release run of the same commit was cut off when its machine was
shut down, while the grade top's sign-off was in its DRC step. Its results
are not used here.

The commits after ``537dd7b`` change only ``README.md`` and ``runs/``.
