Release 1.3
===========

Release 1.3 adds spare-cell groups to both levels of release 1.1
(``r21_spare_cells.rst``). Its release run is one ``make signoff`` on commit
``22b4d8f``.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
ran on a fresh clone of ``22b4d8f`` with an empty ``build/`` from 18:31 to
20:51 UTC (140 minutes, exit status 0). It synthesized release
1.0.1's partition and release 1.1's patched top first, then built the
releases' chain and the grade's side by side, each at 6 threads. The grade's
chain (its testbench copy, both grade levels to GDS, their equivalence and the
grade's hand-off) was done at 18:36. The releases' chain (release 1.0.1's
partition and top with their hand-off and floorplan checks, the bump plan,
release 1.1's synthesis, equivalence, ECO, changes, hand-off and its cell
count, then the spare stages of both levels, their changes, equivalence and
hand-off) was done at 18:43. The seven sign-offs then ran one at a time under
the release bars, from 18:43 to 20:48, while the own checks that read
only the layouts ran beside them (18:43 to 18:56), and the current figures ran
after them::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    build/handoff_eco2/MANIFEST.csv: 18 files, commit 22b4d8f9de68c8b3850c95a98d2eb4ed8358b41e, release 1.3 (spare cells)
    acs_channel: cells added 378, removed 0, resized 0, moved 0; fill and decap cells changed 766 nets added 81, removed 0, rerouted 292
    breezeway_acs: cells added 458, removed 0, resized 0, moved 0; fill and decap cells changed 3369 nets added 102, removed 0, rerouted 26

The ``record`` check of each configuration found the figures of
``signoff.csv`` again (16 of 16 items each), so the rebuilt release 1.0.1,
release 1.1 and grade layouts have the figures of their own releases, and the
spare levels those of ``r21_spare_cells.rst``. The ``final.def`` of all seven
levels equals that of the working tree byte for byte (SHA-256 ``1ae06e45``,
``66dcbe00``, ``712942d2``, ``7b0e6a84``, ``407c8aeb``, ``92629573``,
``67d4fb95``), the first five as in ``r20_release_1_2.rst``.

The spare stages routed 435 and 133 nets in the held sessions, neither level
needed a repair round, and the flat timing before fill passed in both modes
at both stages. Both netlists with spares were proved equal to their RTL, and
the hand-off read-back passed with its three broken views failing first and
its cell counts (378 and 458 spares, 32 gates; release 1.1's partition netlist
holds no spare and release 1.0.1's top no gate).

Every own target script passed on every layout, each broken case failing
first: the releases' and the grade's as in ``r20_release_1_2.rst``, and the
spare levels' (``OWN_CHECKS_ECO2``) with the figures of
``r21_spare_cells.rst``, for example::

    SLVT 4.1% of 26327 cells, limit 25%: pass
    SLVT 0.0% of 21454 cells, limit 25%: pass
    SCAN-SHIFT PASS: 8 chains flushed in 3447 shifts
    floorplan check of acs_channel: all checks pass
    floorplan check of breezeway_acs: all checks pass
    spares of acs_channel: no breaches of the spare rules
    spares of breezeway_acs: no breaches of the spare rules
    VSS bumps: 28, worst 13.583 mA, mean 8.233 mA, least 1.599 mA

The grade's sign-offs ran on its patched testbench copy (``make
grade-bench``), and their mutant draws caught mutant 105 at both levels:
partition 26 of 30 and 20 of 20, top 27 of 30 and 19 of 20, as in
``mutants.rst``. The spare levels' draws are release 1.1's (26 of 30 and 20 of
20, 27 of 30 and 19 of 20).

``.ci/run`` on a clean clone of ``20f36ce`` (this record's first commit),
with an empty home folder, passed in 9.1 minutes, the lock of both spare
configurations included.

The commits after ``22b4d8f`` change only ``README.md`` and ``runs/``.
