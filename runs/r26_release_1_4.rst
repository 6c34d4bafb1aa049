Release 1.4
===========

Release 1.4 gates the clock of each ring bank in release 1.3's routed spared
partition with the bank's own chip enable, and keeps release 1.3.1's routed
top (``r25_ring_bank_gates.rst``). Its release run is one ``make signoff`` on
commit ``fccea54``.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`` ran
on a fresh clone of ``fccea54`` with an empty ``build/`` from 12:39 to 16:42
UTC on 22 December (243 minutes, exit status 0). It synthesized release
1.0.1's partition and release 1.1's patched top first, then built the
releases' chain and the grade's side by side, each at 6 threads. The grade's
chain was done at 12:44. The releases' chain (releases 1.0.1 and 1.1 with
their hand-offs, both spare levels of release 1.3, release 1.3.1's metal
change, then release 1.4's list of points that differ, synthesis of the
patched RTL, the edit, its equivalence, the held route, the changes, the top's
GDS streamed again and the hand-off) was done at 12:53. The ten
sign-offs then ran one at a time under the release bars, from 12:54 to 16:38,
with 8 threads each (the two earlier attempts below had 12), while the own
checks that read only the layouts ran beside them (12:54 to 13:07), and the
current figures ran after them::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS acs_channel_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs_eco4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The stage lines of the releases' chain, from release 1.3.1's hand-off on,
read::

    build/handoff_eco3/MANIFEST.csv: 18 files, commit fccea54c609486f742db5ad940e3241d48b7e0df, release 1.3.1 (metal change)
    build/flow/acs_channel_eco2/final.def: OK
    build/flow/breezeway_acs_eco2/final.def: OK
    644 points differ, 4 required points among them, 0 points undecided
    eco4: 4 gates added, 4 buffers removed, 14 nets touched
    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    held: 28698 nets kept as special wiring, 31 nets to route, 17 of them over the gates
    eco: func mode meets setup and hold at every corner on the final database
    eco: shift mode meets setup and hold at every corner on the final database
    antenna: 0 nets break the rules after the gates and repairs
    cells added 4, removed 4, resized 0, moved 0; fill and decap cells changed 26
    eco4: 26 nets differ, all listed by the edit or the held route (31 listed)
    build/flow/breezeway_acs_eco3/final.def: OK
    build/handoff_eco4/MANIFEST.csv: 18 files, commit fccea54c609486f742db5ad940e3241d48b7e0df, release 1.4 (ring-bank clock gating)
    build/handoff_eco4/acs_channel.v: 4 cells of ICGx8DC_ASAP7_75t_L named .*u_ring.*g_bank.*u_bank_gate.*, 4 given

The list of points that differ holds the same 644 points as in
``r25_ring_bank_gates.rst`` (4 bank clocks, 8 chip and write enables, 284
address and data inputs, 348 elastic-buffer registers), and this run's
diagnosis left none undecided, where the working-tree run of ``r25`` had
printed 534; the cause of that difference was not looked into. The edit
removed and added the same cells on the same feed nets as in ``r25``, with
bank 1's enable on the same net (``_06514_``). The hand-off's
read-back also failed, as it must, on release 1.3.1's partition netlist::

    FAIL build/handoff_eco3/acs_channel.v: 0 cells of ICGx8DC_ASAP7_75t_L named .*u_ring.*g_bank.*u_bank_gate.*, 4 given

The other ``FAIL`` lines of the chains' log are the broken cases of the
hand-off read-back (an SDC that names a port the views lack, a LEF without a
pin of the timing view, a GDS whose partition differs), of the used-spare
count on release 1.3's top netlist, and of the top's digest check, which fails on a copy of
release 1.3.1's DEF with one wire moved::

    build/flow/breezeway_acs_eco4/digest_case/final.def: FAILED

Release 1.4's edit started only after the digest of release 1.3's rebuilt
partition was found equal to ``eco/release_1_3_layouts.sha256``, and
``breezeway_acs_eco4`` only after release 1.3.1's rebuilt top was found equal
to ``eco/release_1_3_1_layouts.sha256``. The ``record`` check of each
configuration found the figures of ``signoff.csv`` again (16 of 16 items
each), so every rebuilt
release has the figures of its own release and release 1.4 those of
``r25_ring_bank_gates.rst``. The ``final.def`` of all nine layouts equals that
of the working tree byte for byte (SHA-256 ``1ae06e45``, ``66dcbe00``,
``712942d2``, ``7b0e6a84``, ``407c8aeb``, ``92629573``, ``67d4fb95``,
``0db686f9`` and ``8a2df11f``), the first eight as in
``r24_release_1_3_1.rst``; ``breezeway_acs_eco4`` takes the eighth,
release 1.3.1's top, as it stands.

``acs_channel_eco4``'s ``frozen``, ``goals`` and ``ir`` checks and
``breezeway_acs_eco4``'s ``goals`` and ``ir`` read::

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, placement, clock_tree: 0 changes
          placement: frozen.except allows 4 changes; clock_tree: frozen.except allows 12 changes
          listed: 0 frozen.except names that match no change
    PASS  goals        5 of 5 items passed
          power_mw 16.915 (at most 19), cells_moved 0 (at most 0), cells_removed 4 (at most 4), cells_added 4 (at most 4)
    PASS  ir           drop/VDD 0.24857 %, drop/VSS 0.26029 % (at most 1), 1.82 mV at u_correlator.u_fetch.capture_delayed[59]

    PASS  goals        3 of 3 items passed
          bench_block_cycles 8192 (at most 8192), die_area_um2 97804 (at most 97805), power_mw 113.23 (at most 120)
    PASS  ir           drop/VDD 0.97243 %, drop/VSS 1.0043 % (at most 2), 7.03 mV at clock_root

These lines are shortened from the reports. The release 1.4 partition's bench
passed 12 of 12 tests with 412 of 412 lines and 166 of 166 branches covered,
and its mutant draw caught 26 of 30 and 20 of 20 control mutants; the top's
bench passed 12 of 12 with 744 of 744 lines and 306 of 306 branches, and its
draw caught 27 of 30 and 19 of 20, with one more proved equal. The
partition's survivors are 4, 10, 11 and 16 of ``mutants.rst`` (Release 1.4
survivors), and the top's are 16, 22, 26 and 102 on the expressions of release
1.1's and 1.3.1's top survivors (``mutants.rst``, Release 1.1 results and
Release 1.3.1 draws).

Every own target script passed on every layout, each broken case failing
first, and on the release 1.4 layouts (``OWN_CHECKS_ECO4``) with these
figures::

    latency: 6 to 6 core cycles including the lag-memory write, limit 7: pass
    SLVT 4.1% of 26327 cells, limit 25%: pass
    SLVT 0.0% of 21454 cells, limit 25%: pass
    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output
    SCAN-SHIFT PASS: 8 chains flushed in 3447 shifts
    ring bank clocks: scan_shift_top_tb.u_dut.u_channel3.u_correlator.u_ring.g_bank[3].u_bank.u_macro.u_bank_clock_watch: clk rose on each of the first 64 shift edges
    core_clk   acs_channel       5738  insertion     204.7    119.6    595
    core_clk   acs_channel       5738  skew           43.6     20.8     80
    core_clk   u_channel0        5738  insertion     492.0    322.9    595
    core_clk   block            24847  insertion     513.6    349.7    595
    core_clk   block            24847  skew           66.2     58.6    100
    core_clk reaches 48 of 48 memory clock pins
    gray_spread of flat: no figures over their limits
    group          setup slow setup fast  hold slow  hold fast
    core_clk            14.79     238.44      29.55       6.50
    flat_timing_func of flat: no negative worst slacks
    flat_timing_shift of flat: no negative worst slacks
    channel widths: 0 of 11 outside 0 to 12 um
    exception proofs of acs_channel: pass
    exception proofs of breezeway_acs: pass
    floorplan check of acs_channel: all checks pass
    spares of acs_channel: no breaches of the spare rules
    BANK-CLOCK-DUTY PASS 16 banks, every clock edge an access, every channel at most 0.146 bank accesses a cycle
    eco4-enable-mutant: the gate enable held high fails bank_clock_enabled, the chip enable held high fails bank_access_named, the patched RTL ends with BENCH PASS

The ``ring bank clocks`` line is the last of sixteen, one for each bank of
the four partitions in the scan-shift run of the top with release 1.4's
partition netlist. The clock-figure script first failed, as it must, on
release 1.3's partition, whose bank clock pins are reached through buffers
alone; the bank-clock count first failed on release 1.3's partition netlist
and on a case with a channel's accesses above the bound::

    FAIL u_correlator.u_ring.g_bank[0].u_bank.u_macro/clk is clocked from core_clk through buffers and inverters alone, not through a clock gate
    BANK-CLOCK-DUTY FAIL 16 of 16 banks clocked in cycles without an access
    BANK-CLOCK-DUTY FAIL 1 of 4 channels above 0.146 bank accesses a cycle

In the workload run each channel's banks 0 to 3 took 225, 1,200, 1,200 and
1,116 clock edges, each an access, in 50,488 cycles: 3,741 accesses, 0.0741 a
cycle, against the estimate's 0.146. The spare check found no spare of the
partition used. The partition's insertion is 204.7 ps at SS and 119.6 ps at
FF (193.2 and 118.5 ps in releases 1.3 and 1.3.1, from their own checks in
this run), and the block-wide skew fell from 76.6 to 66.2 ps at SS.

Release 1.3.1 against release 1.4
---------------------------------

Both columns are from this run: release 1.3.1's partition figures from
``acs_channel_eco2``'s sign-off (release 1.3's partition, which release 1.3.1
keeps), its top's from ``breezeway_acs_eco3``'s, and release 1.4's from
``acs_channel_eco4``'s and ``breezeway_acs_eco4``'s. The bank figures are
from the sign-offs' per-instance power, the enable slacks and the bank pins'
arrival from the stage's timing of release 1.3's partition and of the edit
with extracted parasitics in this run (the figures of
``r25_ring_bank_gates.rst``, unchanged), and the clock and flat figures from
the own checks of release 1.3.1 (``OWN_CHECKS_ECO3``) and of release 1.4 in
this run.

The gated partition's own power falls by 12.01 mW, almost all of it in the
four ring banks, whose clock-pin (internal) energy was spent on every edge.
The top's own cells take the same power in both releases, and its macro group
(lag memories and the four partitions) falls by 4 × 12.01 mW.

================================================  ========================  ========================
Figure                                            Release 1.3.1             Release 1.4
================================================  ========================  ========================
Partition power, workload run (mW)                28.93                     16.92
  clock, sequential, combinational (mW)           2.26, 6.01, 2.03          2.18, 5.98, 2.02
  macros, the four ring banks (mW)                18.64                     6.74
Each ring bank, total (mW)                        3.16                      0.14 to 0.20
Each ring bank, internal at its pins (mW)         3.03                      0.013 to 0.071
Each bank gate (mW)                               —                         0.0009 to 0.0014
Top power, workload run (mW)                      161.29                    113.23
  top's own clock, sequential, combinational      2.05, 2.73, 3.09          2.05, 2.73, 3.09
  macros: lag memories and partitions (mW)        153.42                    105.36
Bank clock edges, banks 0 to 3, of 50,488 cycles  50,488 each (100%)        225, 1,200, 1,200, 1,116
Bank accesses a cycle, each channel               0.0741                    0.0741
Bank clock pin arrival SS (ps)                    150.7, 164.0, 161.6,      161.1, 179.3, 169.5,
                                                  169.7                     181.4
Bank clock pin arrival FF (ps)                    95.3, 98.1, 102.6, 106.6  98.8, 105.0, 104.5, 110.8
Bank inputs, least hold FF (ps)                   17.6 (bank 1)             14.1 (bank 1)
Enable setup SS at ``ce_in`` / at ``ENA`` (ps)    309.9 to 416.2            220.6 to 320.6
Enable hold FF at ``ce_in`` / at ``ENA`` (ps)     25.0 to 42.5              114.2 to 145.1
Partition core insertion SS / FF (ps)             193.2 / 118.5             204.7 / 119.6
Partition core skew SS / FF (ps)                  42.5 / 23.2               43.6 / 20.8
Partition insertion in the block, SS (ps)         480.5                     492.0
Block-wide core insertion SS / FF (ps)            513.6 / 349.7             513.6 / 349.7
Block-wide core skew SS / FF (ps)                 76.6 / 58.6               66.2 / 58.6
Partition setup func SS / TT / FF (ps)            +20.0 / +94.2 / +131.3    +20.1 / +93.5 / +130.7
Partition hold func SS / TT / FF (ps)             +31.0 / +16.0 / +6.5      +27.9 / +16.0 / +6.5
Partition setup shift SS / TT / FF (ps)           +67.9 / +110.5 / +133.1   +71.7 / +113.3 / +135.1
Partition hold shift SS / TT / FF (ps)            +31.0 / +16.0 / +6.5      +27.9 / +16.0 / +6.5
Top setup func SS / TT / FF (ps)                  +33.3 / +181.3 / +246.3   +23.2 / +181.3 / +246.3
Top hold func SS / TT / FF (ps)                   +31.0 / +17.3 / +6.2      +31.0 / +17.3 / +6.2
Top setup shift SS / TT / FF (ps)                 +495.9 / +594.6 / +648.8  +495.9 / +594.6 / +648.8
Top hold shift SS / TT / FF (ps)                  +31.0 / +17.3 / +6.2      +31.0 / +17.3 / +6.2
Flat func setup SS, hold FF (ps)                  +14.72, +6.50             +14.79, +6.50
Static IR drop, partition VDD / VSS               0.355% / 0.530%           0.249% / 0.260%
Static IR drop, top VDD / VSS                     1.663% / 1.658%           0.972% / 1.004%
Worst bump VDD / VSS, mean (mA)                   11.72 / 13.58, 8.23       10.04 / 10.49, 5.78
Partition cells added, removed, resized, moved    0, 0, 0, 0                4, 4, 0, 0
Partition nets rerouted                           —                         26
================================================  ========================  ========================

Release 1.3.1's partition is release 1.3's, so its cell and net changes are
counted against release 1.3's and are none. The enable slacks are the least
and greatest over the four banks, at the bank's ``ce_in`` in release 1.3.1 and
at the gate's ``ENA`` in release 1.4. The gate samples its enable at its own
clock pin, on the feed net ahead of the bank pin, and with its own setup and
hold times, so the enable's setup at ``ENA`` is smaller and its hold larger
than they were at ``ce_in``. Both
columns' TT figures and the shift mode's are from the sign-offs; the stage's
own timing is at SS and FF only. The top's slower setup at SS is the
``psum_pair[4]`` path of ``r25_ring_bank_gates.rst``; no other top figure
moved. The 0.0741 bank accesses a cycle are the same in both releases, because
the gate changes only when the bank's clock pin sees an edge.

The worst bump figures of release 1.3.1 are ``make current-density-eco3``'s in
this run. ``doc/integration.rst`` (Release 1.4, Power and currents) gives them
as 12.7 mA and 14.7 mA, which are the 1,250 MHz grade's (``make
current-density-1250``, 12.73 mA and 14.75 mA in this run); release 1.4's own
figures there, 10.04 mA and 10.49 mA, are those of this run. The same section
says that ``make current-density-eco4`` had run only in the working tree; in
this run it ran after the sign-offs on both levels' IR analysis and gave the
figures of the table and 24.16 mA per rail in a partition.

The earlier attempts
--------------------

Two earlier release runs of ``fccea54``, each on a fresh clone with an empty
``build/`` and with ``SIGNOFF_THREADS=12``, were cut off when their machine
was shut down. The first, started at 04:52 UTC on 22 December, built both
layout chains with the same nine ``final.def`` digests and passed nine of the
ten sign-offs; the machine was shut down during ``breezeway_acs_eco4``'s. The
second, started at 09:14, built both chains with the same digests by 09:29 and
passed ``acs_channel``'s sign-off; its log was lost with the machine, so when
it stopped is not known. Nothing from either is used. This run gave every
sign-off 8 threads, the ``Makefile``'s default, in case the memory of the last
sign-off at 12 threads had been the cause, and logged the free memory every 20
seconds. It never fell below 29.5 GiB of the machine's 47 GiB (at 15:27, in
``breezeway_acs_eco2``'s sign-off), and stayed above 31.8 GiB in
``breezeway_acs_eco4``'s. The cause of the shutdowns was not found.

CI
--

``.ci/run`` on a clean clone of ``fccea54`` with an empty home folder passed
in 16.4 minutes (13:55 to 14:11 UTC), run at a lower priority beside the
release run's sign-offs. On a clean clone of ``43f78f0`` (this record's first
commit) it passed in 16.8 minutes (16:47 to 17:04 UTC) with the machine
otherwise idle.

The commits after ``fccea54`` change only ``README.md`` and ``runs/``.
