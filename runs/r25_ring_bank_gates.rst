Release 1.4: the ring-bank clock gates
=======================================

The ECO stage of release 1.4 (``flow/acs_channel_eco4/``, ``doc/plan.rst``,
Release 1.4) gates the clock of each ring bank of release 1.3's routed spared
partition, as ``make eco2-layout`` rebuilds it, with the bank's own chip
enable. The runs below were made in the working tree on the databases of
release 1.3.1's release run (``r24_release_1_3_1.rst``), whose DEF files
matched ``eco/release_1_3_layouts.sha256`` and
``eco/release_1_3_1_layouts.sha256`` before each stage, with ``FLOW_THREADS``
of 4 to 8. The stage from the edit to the views took 33 s.

The points that differ
----------------------

``make eco4-differences`` compares release 1.3's partition netlist with the
patched RTL. The run fails, as it must, at bank 0's clock pin::

    Verdict: NOT-EQUIVALENT (exit 1)
    the designs differ at u_correlator.u_ring.g_bank[0].u_bank.u_macro.clk in frame 4

A second run with the report's limit raised lists 644 failing points and
leaves 534 undecided, which ``tools/difference_points.py`` prints with the
list. The stage stops unless the four banks' ``clk`` pins are among them.

=====================================================  =====
Points                                                 Count
=====================================================  =====
the four banks' ``clk``                                4
the four banks' ``ce_in``, ``we_in``                   8
the four banks' ``addr_in``, ``wd_in``                 284
registers of the even and odd lanes' elastic buffers   348
=====================================================  =====

The registers are free in this comparison, and the diagnosis lists the points
of the traces that it found. The elastic-buffer registers don't differ in
fact: the edited netlist, whose logic differs from release 1.3's only in
the four banks' clocks, was proved equal to the patched RTL with the same
settings (below), and no elastic-buffer register lies in the fan-out of a bank
clock.

The netlist edit
----------------

``gates.tcl`` took fill out, then found each bank by its master, its buffer as
the driver of the bank's ``clk`` net (the net has only the buffer and the
bank), the buffer's feed net, the net on the bank's ``ce_in`` and the nearest
net of the ``scan_en`` tree. Each bank has a feed net of its own. It removed
the four buffers and put each gate at its buffer's place, and legalized the
gates alone with every other cell locked::

    eco4: removed clock_macro_1 (BUFx16f_ASAP7_75t_L), which clocked u_correlator.u_ring.g_bank[1].u_bank.u_macro from clknet_3_1_0_core_clk
    eco4: added u_correlator.u_ring.g_bank[1].u_bank_gate.u_icg (ICGx8DC_ASAP7_75t_L) in its place
    eco4:   u_correlator.u_ring.g_bank[1].u_bank_gate.u_icg/CLK on clknet_3_1_0_core_clk, GCLK on clock_macro_1_output to u_correlator.u_ring.g_bank[1].u_bank.u_macro/clk
    eco4:   u_correlator.u_ring.g_bank[1].u_bank_gate.u_icg/ENA on _06514_, the net of u_correlator.u_ring.g_bank[1].u_bank.u_macro/ce_in
    eco4:   u_correlator.u_ring.g_bank[1].u_bank_gate.u_icg/SE on net326
    eco4: 4 gates added, 4 buffers removed, 14 nets touched

The gate is 2.592 um wide against the buffer's 1.188 um. Gates 0 and 2 stand
at their buffer's origin, gate 1 moved 4.6 um west and 3.0 um north, and gate
3 0.4 um west and 3.5 um south. ``make eco4-equivalence`` proved the edited
netlist equal to the patched RTL before any routing::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Routing
-------

The first held route (release 1.3.1's script, which routes only the touched
nets) left seven violations on M2 around three gates, whose M1 pins lay under
held M2 wires of other nets::

    Violations left: 5 Short on M2, 2 Lef58EolKeepOut on M2.
      Cells under those on the low layers: 3 ICGx8DC_ASAP7_75t_L.

The stage's own ``held_route.tcl`` therefore also routes again the nets whose
M1 or M2 wires reach within 36 nm of a gate, as release 1.3's spare stage did
for spare pins, with clock nets on M4 and M5 as in the flow. It held 28,698
nets and routed 31, 17 of them over the gates, with no violation. After fill
and the final report, ``make eco4-changes`` gives::

    cells added 4, removed 4, resized 0, moved 0; fill and decap cells changed 26
    nets added 0, removed 0, rerouted 26
    eco4: 26 nets differ, all listed by the edit or the held route (31 listed)

Five of the released nets came out of the router on their old wires.
``check_antennas`` found no violation.

Before and after
----------------

``figures.tcl`` times release 1.3's partition and the routed edit in the
``func`` mode with extracted parasitics. Arrival is the latest rising
``core_clk`` arrival at the bank's ``clk`` pin; hold and setup are the least
over the bank's 73 timed inputs; the enable slacks are at ``ce_in`` before and
at the gate's ``ENA`` after (ps).

=====  ===============  ===============  ==============  ==============  ===========
Bank   Arrival SS       Arrival FF       Input hold FF   Input setup SS  Enable SS
=====  ===============  ===============  ==============  ==============  ===========
0      150.7 -> 161.1   95.3 -> 98.8     21.3 -> 22.3    176.4 -> 177.5  367.9 -> 273.0
1      164.0 -> 179.3   98.1 -> 105.0    17.6 -> 14.1    329.9 -> 333.4  414.4 -> 320.6
2      161.6 -> 169.5   102.6 -> 104.5   18.9 -> 21.4    187.1 -> 186.0  309.9 -> 220.6
3      169.7 -> 181.4   106.6 -> 110.8   20.2 -> 20.4    182.5 -> 184.0  416.2 -> 309.8
=====  ===============  ===============  ==============  ==============  ===========

The bank pins are 2 to 7 ps later at FF and 8 to 15 ps later at SS. Most of it
comes from the feed nets, whose other sinks moved by the same amount: each
gate's clock pin loads its feed net with 5.75 fF at SS against the buffer's
2.26 fF, and the feed net was routed again to reach the gate.

=========================  ==========================  ==============  =============
Feed net                   Other sink                  Arrival SS      Arrival FF
=========================  ==========================  ==============  =============
``clknet_3_3_0_core_clk``  ``clkbuf_4_4__f_core_clk``  112.9 -> 119.4  73.1 -> 77.0
``clknet_3_1_0_core_clk``  ``clkbuf_4_1__f_core_clk``  125.1 -> 134.0  76.0 -> 80.1
``clknet_3_2_0_core_clk``  ``clkbuf_4_2__f_core_clk``  117.1 -> 119.7  73.7 -> 74.8
``clknet_3_2_0_core_clk``  ``clkbuf_4_3__f_core_clk``  119.8 -> 124.2  76.5 -> 79.3
``clknet_3_5_0_core_clk``  ``clkbuf_4_6__f_core_clk``  123.8 -> 131.5  76.0 -> 79.4
=========================  ==========================  ==============  =============

No bank input, enable or other path needed a repair, so no hold buffer or
enable repair was added. The whole partition, before and after, in both modes:

=====  ======  ==================  ==================
Mode   Corner  Setup (ps)          Hold (ps)
=====  ======  ==================  ==================
func   SS      14.7 -> 14.9        30.9 -> 29.5
func   FF      130.2 -> 131.4      6.5 -> 6.5
shift  SS      71.9 after          29.5 after
shift  FF      135.8 after         6.5 after
=====  ======  ==================  ==================

A trial sign-off
----------------

A whole ``signoff run signoff/acs_channel_eco4.toml`` on this layout, before
the configuration was recorded, passed 28 checks and failed two. ``record``
had no row yet, and ``frozen`` failed because the exceptions were written
``g_bank_*`` where the instances are ``g_bank[0]`` to ``g_bank[3]``::

    fail listed: 2 frozen.except names that match no change: u_correlator.u_ring.g_bank_*.u_bank_gate.u_icg, u_correlator.u_ring.g_bank_*.u_bank.u_macro

The patterns became ``g_bank*``. The power of the partition on the workload run
was 16.915 mW against the goal of 19 mW (28.93 mW in release 1.3), and the
banks' own power fell from 3.16 mW each to 0.14 to 0.20 mW.

Sign-off of both levels
-----------------------

Both configurations were then recorded on these layouts, one run at a time
with ``-j 8``: ``signoff run signoff/acs_channel_eco4.toml --record`` at
``3fa7b32`` and ``signoff run signoff/breezeway_acs_eco4.toml --record`` at
``498ca8d``, whose DEF is release 1.3.1's top and whose GDS was streamed again
with this partition's::

    SIGNOFF PASS acs_channel_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's ``frozen`` passed 7 of 7 items, with 4 placement and 12
clock-tree changes allowed by the exceptions.

=================================  =================  ===============
Figure                             Release 1.3/1.3.1  Release 1.4
=================================  =================  ===============
Partition power, workload run      28.93 mW           16.92 mW
Top power, workload run            161.29 mW          113.23 mW
Partition setup, hold (all modes)  +20.0, +6.5 ps     +20.1, +6.5 ps
Top setup, hold (all modes)        +33.3, +6.2 ps     +23.2, +6.2 ps
Static IR drop, partition          0.53%              0.26%
Static IR drop, top                1.66%              1.00%
=================================  =================  ===============

The top's worst setup path is the same in both releases, from
``u_channel0``'s partial-sum output to ``slice[0].u_psum_pipe.beat_pair[4]``
in the north channel, and its slack fell from +33.3 to +23.2 ps at SS. The
partition's slow timing view now gives ``psum_pair[4]`` a clock-to-output arc
7.1 ps later (134.1 against 127.0 ps at the smallest load), which follows from
the later feed nets (up to 8.9 ps at SS); the registers behind that output
were not traced to a feed net. The power of
release 1.4 is 4.2 mW below the estimate of 17.3 mW a partition because the
workload run reads the banks less often than the steady state that the
estimate assumed (0.074 bank accesses a cycle in each channel, measured by
``make bank-clock-duty``, against 0.146).
