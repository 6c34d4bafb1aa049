Releases 1.4.1 and 1.2.1: the elastic-buffer repair
===================================================

Up to releases 1.4 and 1.2, ``acs_elastic_buffer`` registered each lane word
(``input_word``) on the edge that carried it and wrote it into the storage on
the next lane edge. The word of a lane's last edge before its clock stopped
therefore never reached the core side. A block completed by the marker pair on
the last edges of a burst was never completed, and no frame of it came while
the clocks stayed stopped. The lane side's assertion ``write_gray_step`` also
fired in ``shift`` after a power-up with idle lane clocks, where the write
pointer never took a reset. ``eco/elastic_buffer_write.patch`` writes the
storage from the lane inputs, lets the open flag follow the lane's
synchronized reset one edge late, and switches the assertion off in
``test_mode`` (``doc/plan.rst``, Releases 1.4.1 and 1.2.1).

The runs below were made on 23 December in a clone of the working tree, on the
layouts of ``make signoff-layouts FLOW_THREADS=6`` of ``6472d2c``, which
rebuilt both chains in 13 minutes (02:28 to 02:41 UTC) with the nine
``final.def`` digests of ``r26_release_1_4.rst``. Each product's ECO stage took
about four minutes at ``FLOW_THREADS=6``.

The bench runs
--------------

``make eco5-bench`` runs the two new runs on four RTL copies. Before the
repair both fail on both products; lane_stop ends at its bound::

    BENCH FAIL the last block's frame of channel 1 did not begin within 9000 core cycles of its lanes' last edges (at 38781.126 ns)

and shift_idle_lanes stops the simulator on ``write_gray_step`` in
``u_channel1.u_even_buffer``, ``u_channel0.u_odd_buffer``,
``u_channel0.u_even_buffer`` and ``u_channel3.u_odd_buffer`` for seeds 1 to
4. Seed 5 did not fail on the unrepaired RTL, and seed 6 did, so the target
keeps seeds 1 to 4. After the repair both pass on both products::

    BENCH LAST FRAME channel 1 header taken 8291 core cycles after its lanes' last edges, bound 9000
    BENCH PASS

The twelve runs of release 1.3.1's bench pass on the repaired product RTL,
reset_marker and lane_reset among them, and the twelve of release 1.2's bench
on the repaired grade RTL. A copy of the target with the "after" copy made
equal to "before", and one with seed 5, failed as they must.

``make eco5-netlist-bench`` runs lane_stop with each product's final partition
netlist in all four channels of its top's RTL. Release 1.4's and release 1.2's
netlists fail at the bound above (38,781 ns and 35,468 ns), and release
1.4.1's and 1.2.1's take the last frame 8,291 core cycles after the last
edges and end with ``BENCH PASS``.

The points that differ
----------------------

``make eco5-differences`` compares the start's routed netlist with the
patched RTL. Both runs fail, as they must, at bank 0's write data::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: u_correlator.u_ring.g_bank[0].u_bank.u_macro.wd_in[59] (index 0)

The listing run names 804 points (product) and 802 (grade), none undecided:
the banks' data, address and enable pins, the fetch and writer registers that
carry the words, the deskew's and the buffers' pointer and head registers. The
first version of the rule required the two ``input_open`` registers by name,
and failed on the product, because the listing is a sample of the failing
points (804 of 5,486 found) and named neither::

    FAIL build/flow/acs_channel_eco5/differences/all.json: 2 required points are not among those that differ, u_even_buffer.input_open first

The report's diagnosis lists the twelve ``input_word`` registers, which the
patched RTL lacks, with the cause ``no partner``, beside the spare flip-flops
as dead. ``difference_points.py`` now takes such registers by name, and the
rule requires all twelve, which release 1.4's own report fails::

    804 points differ, 0 required points among them, 0 points undecided, 12 registers without a partner
    FAIL build/flow/acs_channel_eco4/differences/all.json: 1 registers are not listed without a partner, u_even_buffer.input_word[0]$_DFF_P_ first

The netlist edit
----------------

In both start netlists each ``input_word`` register's output drives one
inverter and the next scan input, and the inverter drives the B1 pins of the 32
``AO32x1`` cells that make the storage's next state for that bit. The data pin
of each word register is on a buffer of the lane input. ``edit.tcl`` swapped
each inverter for a buffer of the same width and threshold voltage in its own
site, fed from that net, and moved each ``input_open`` data pin from the
``write_open`` net to the net on the core side's lane reset synchronizer::

    eco5: _44452_ INVx4_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, A from _05920_ to net1308 (the data pin's net of u_even_buffer.input_word[0]$_DFF_P_), Y on _25831_ with 32 loads
    eco5: u_even_buffer.input_open$_SDFF_PP0_/D from _25810_ to _25805_
    eco5: 12 inverters made buffers, 2 data pins moved, 40 nets touched

The product's twelve are eight ``INVx4`` and four ``INVx5``; the grade's,
resized by its own repair, are two ``INVx8``, six ``INVx5`` and four
``INVx4``. The grade's first edit stopped on the ``INVx8`` (0.540 um), because
the script took only plain buffers and ``BUFx6f`` is the only buffer of that
width::

    Error: edit.tcl, 104 eco5: no plain buffer has the width of INVx8_ASAP7_75t_R

The script now prefers a plain buffer and takes one with the ``f`` suffix
where none fits. ``make eco5-equivalence`` and ``1250-eco5-equivalence`` proved
both edited netlists equal to the patched RTL before routing, with the word
registers unpaired::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

Route, timing and changes
-------------------------

The held route kept every other net as special wiring and routed the touched
nets with those whose M1 or M2 wires reach over a changed cell, with no
violation::

    held: 28679 nets kept as special wiring, 50 nets to route, 10 of them over the gates
    held: 29129 nets kept as special wiring, 53 nets to route, 13 of them over the gates

Both modes met setup and hold at both corners on the routed edits, so the
repair sessions changed nothing. The partitions' own worst slacks are those of
their starts (product func +14.8 ps SS, +6.5 ps hold FF; grade +11.7 ps,
+9.9 ps), and no net broke an antenna rule. The stage's figures at the
changed inputs, from its own extraction, before and after:

=========================  =================  =================  =================  =================
Inputs, worst slack (ps)   product SS setup   product FF hold    grade SS setup     grade FF hold
=========================  =================  =================  =================  =================
even storage (192)         6,378.1 / 3,493.2  42.1 / 42.4        5,701.5 / 2,869.6  49.8 / 49.8
odd storage (192)          6,303.5 / 3,452.5  42.9 / 42.9        5,616.9 / 2,894.3  48.5 / 48.5
even open flag             6,775.6 / 6,810.1  39.5 / 56.6        6,182.7 / 6,212.7  65.0 / 59.7
odd open flag              6,776.5 / 6,810.4  43.2 / 56.7        6,187.3 / 6,217.7  61.0 / 57.9
=========================  =================  =================  =================  =================

The storage's setup now starts at the lane input's 2.95 ns budget, and its
worst hold stays on the storage's own recirculation. ``make eco5-changes`` and
``1250-eco5-changes`` read the DEF files::

    cells added 0, removed 0, resized 12, moved 0; fill and decap cells changed 0
    eco5: 44 nets differ, all listed by the edit or the held route (50 listed)
    1250-eco5: 51 nets differ, all listed by the edit or the held route (53 listed)

Each top's DEF matched its digest (``eco/release_1_3_1_layouts.sha256``,
``eco/release_1_2_layouts.sha256``) after a copy with one wire moved failed,
and its GDS was streamed again around the new partition.

Sign-off
--------

The four configurations ran one at a time with ``--record`` and 8 threads,
which wrote their rows of ``signoff.csv``::

    SIGNOFF PASS acs_channel_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs_eco5: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS acs_channel_1250_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs_1250_eco5: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``frozen`` passed on both partitions with no exception (``cells_resized``
12, ``nets_rerouted`` 44 and 51), and ``equiv`` and ``rtl`` passed with the
word registers unpaired.

=====================================  ===============  ===============  ===============  ===============
Figure                                 release 1.4      release 1.4.1    release 1.2      release 1.2.1
=====================================  ===============  ===============  ===============  ===============
Partition setup, hold (ps)             +20.1, +6.5      +20.1, +6.5      +15.6, +9.5      +15.6, +9.5
Top setup, hold (ps)                   +23.2, +6.2      +23.2, +6.2      +29.4, +8.6      +29.4, +8.6    
Partition power (mW)                   16.92            16.92            31.41            31.41
Top power (mW)                         113.23           113.24           173.45           173.46         
IR drop, partition and top             0.26%, 1.00%     0.26%, 1.00%     0.48%, 1.81%     0.48%, 1.81%  
Partition mutant draw                  26/30, 20/20     26/30, 20/20     26/30, 20/20     26/30, 20/20
Top mutant draw                        27/30, 19/20     27/30, 19/20     27/30, 19/20     27/30, 19/20
=====================================  ===============  ===============  ===============  ===============

Own checks
----------

The own checks of releases 1.4 and 1.2, pointed at the new layouts, passed:
latency (6 cycles on the final netlists), Vt mix (4.1% and 0.0% SLVT), the
four-state reset run on the repaired RTL, scan shift of the product's eight
chains through the new partition netlist with every memory clock rising,
clock figures (block-wide skew 66.2 ps at SS for the product, 89.2 ps for the
grade, with all 16 ring-bank pins behind their gates in the product), Gray
buses (at most 25.8 ps of spread and 147.6 ps of bit delay in the product,
18.7 ps and 173.3 ps in the grade, at SS), flat timing (product +14.8 ps
setup at SS and +6.5 ps hold at FF, grade +11.7 ps and +8.6 ps; lanes
+3,318.9 ps and +3,004.7 ps), channel widths, exception proofs, and for the
product the floorplan and spare checks, each after its broken cases failed. ``make
bank-clock-duty-eco5`` counted every ring-bank clock edge as an access, 0.0741
accesses a cycle per channel, in 50,477 cycles of the workload run, 11 fewer
than on release 1.4's netlist. ``make current-density-eco5`` gives the
product's worst bumps at 10.041 mA on VDD and 10.492 mA on VSS (mean 5.778
mA), and ``make current-density-1250-eco5`` the grade's at 12.728 mA and
14.747 mA (mean 8.850 mA). The hand-off
read-backs of both releases passed after their broken cases failed.

Block-end latency
-----------------

``make eco5-block-end-timing`` counts the core edges from the later lane's
last edge to the edge that raises the channel's ``status_block_end``, and from
there to the edge that puts the frame's header on the port, on the repaired
RTL in lane_stop cases with other lane delays and phases. Over 70 runs of each
product (10, 20 and 50 in three sets) the first reads 8,216 to 8,231 in both
and the second 74 in all 140. The 16 values are the positions of the
completing pair in the 16-cycle slot frame at which the job starts. The
interface gives 8,216 to 8,232, one more for a first synchronizer stage that
resolves to the old value and passes the pointer on the next core edge, which
the specification allows (Elastic buffers and deskew) and simulation never
shows. No run measured the unrepaired RTL with the same counts.

Not checked
-----------

The lane_stop and shift_idle_lanes runs are outside the sign-off's bench and
so outside its gate-level runs and mutant draws. The grade's floorplan checks
and scan shift were not run again, since the ECO moves no cell and changes no
scan connection. No count in the hand-off read-back tells release 1.4.1 from
1.4.
