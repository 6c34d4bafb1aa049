Releases 1.4.1 and 1.2.1
========================

Releases 1.4.1 (the 1.125 GHz product) and 1.2.1 (the 1,250 MHz grade) write
each lane word into the elastic buffer on the edge that carries it, by one ECO
on the routed partitions of releases 1.4 and 1.2, and keep those releases'
routed tops (``r27_elastic_buffer_repair.rst``). Their release run is one
``make signoff`` on commit ``ab94127``.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`` ran
on a fresh clone of ``ab94127`` with an empty ``build/`` from 04:14 to 05:53
UTC on 23 December (99 minutes, exit status 0). It synthesized release
1.0.1's partition and release 1.1's patched top first, then built the
releases' chain and the grade's side by side at 6 threads each. The grade's
chain, with release 1.2.1's repair and hand-off, was done at 04:24, and the
releases' chain, from release 1.0.1 through release 1.4.1's repair and
hand-off, at 04:35. The four sign-offs then ran one at a time under the
release bars, with the own target scripts beside them and the current figures
after them::

    SIGNOFF PASS acs_channel_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_eco5: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250_eco5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check found the figures that ``r27`` recorded in
``signoff.csv`` (16 of 16 items each). Every start was checked against its
digests before its stage ran, and every top's digest check failed first on a
copy of its DEF with one wire moved::

    build/flow/acs_channel_eco4/final.def: OK
    build/flow/breezeway_acs_eco3/final.def: OK
    build/flow/acs_channel_1250/final.def: OK
    build/flow/breezeway_acs_1250/final.def: OK
    build/flow/breezeway_acs_eco5/digest_case/final.def: FAILED
    build/flow/breezeway_acs_1250_eco5/digest_case/final.def: FAILED

The stage lines of both repairs read as in ``r27``::

    804 points differ, 0 required points among them, 0 points undecided, 12 registers without a partner
    eco5: 12 inverters made buffers, 2 data pins moved, 40 nets touched
    held: 28679 nets kept as special wiring, 50 nets to route, 10 of them over the gates
    cells added 0, removed 0, resized 12, moved 0; fill and decap cells changed 0
    eco5: 44 nets differ, all listed by the edit or the held route (50 listed)
    802 points differ, 0 required points among them, 0 points undecided, 12 registers without a partner
    held: 29129 nets kept as special wiring, 53 nets to route, 13 of them over the gates
    1250-eco5: 51 nets differ, all listed by the edit or the held route (53 listed)
    build/handoff_eco5/MANIFEST.csv: 18 files, commit ab94127f09eb884385bb4acb3204b8bc6410e770, release 1.4.1 (elastic buffer repair)
    build/handoff_1250_eco5/MANIFEST.csv: 18 files, commit ab94127f09eb884385bb4acb3204b8bc6410e770, release 1.2.1 (1,250 MHz grade, elastic buffer repair)

and both edited netlists were proved equal to their patched RTL before
routing. The ``final.def`` of both new partitions equals that of the working
tree in ``r27`` byte for byte (SHA-256 ``98195709`` for the product and
``344a4109`` for the grade), and those of the nine earlier layouts equal the
digests of ``r26_release_1_4.rst``. Release 1.4's list of points that differ,
which the chain makes again as release 1.4's stage, left 534 points
undecided in this run, as in ``r25`` and against 0 in ``r26``.

Own checks
----------

Every own target script of both releases passed, each after its broken cases
failed: latency, Vt mix, the four-state reset run on both repaired RTL copies,
scan shift through the product's eight chains with the new partition netlist,
clock figures, Gray buses, flat timing, channel widths, exception proofs, the
product's floorplan and spare checks, each bank's clock duty on the new
netlist, release 1.4's two enable mutants, the elastic-buffer runs before and
after the repair on both products' RTL, and lane_stop on the final partition
netlists::

    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output
    BANK-CLOCK-DUTY PASS 16 banks, every clock edge an access, every channel at most 0.146 bank accesses a cycle
    eco5-bench: lane_stop and shift_idle_lanes (seeds 1 2 3 4) fail on the product and the grade before the repair, and end with BENCH PASS on both after it
    eco5-netlist-bench: release 1.4's and 1.2's partition netlists fail lane_stop, release 1.4.1's and 1.2.1's pass it

The current figures, after the sign-offs, give the worst bumps at 10.041 mA
on VDD and 10.492 mA on VSS for the product's top (mean 5.778 mA), and
12.728 mA and 14.747 mA for the grade's (mean 8.850 mA).

=====================================  ====================  ====================
Figure                                 release 1.4.1         release 1.2.1
=====================================  ====================  ====================
Partition setup, hold (ps)             +20.1, +6.5           +15.6, +9.5
Top setup, hold (ps)                   +23.2, +6.2           +29.4, +8.6
Partition, top power (mW)              16.92, 113.24         31.41, 173.46
IR drop, partition and top             0.26%, 1.00%          0.48%, 1.81%
Mutant draws, partition and top        26/30 20/20, 27/30    26/30 20/20, 27/30
                                       19/20                 19/20
=====================================  ====================  ====================

The available memory, logged every 30 seconds, never fell below 35,021 MiB
(34.2 GiB) of the machine's 47 GiB.

CI
--

``.ci/run`` on a clean clone of ``ab94127`` with an empty home folder passed
in 15.8 minutes (05:00 to 05:16 UTC), run at a lower priority beside the
release run's sign-offs. The commits after ``ab94127`` change only
``README.md`` and ``runs/``.

Not run
-------

``make signoff-earlier`` was not run: the ten configurations of releases
1.0.1 to 1.4 were last signed off together in ``r26`` at ``fccea54``. Their
layouts were rebuilt here with the digests of ``r26``.
