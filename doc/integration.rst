===============================
Breezeway-ACS Integration Notes
===============================

The block is delivered as one hard macro, ``breezeway_acs``, of 699.30 µm by
139.86 µm, with its origin at the lower-left corner of its die. It sits in the
chip between the ADC link PHYs to the south, which drive its lanes, and the
spectrum processor to the north, which takes its readout. The chip's core
clock, reset and APB come in at the east edge. Inside, four ``acs_channel``
partitions stand from west to east in channel order and the top region holds
the lag memories, accumulators, readout and register file. The block routes
its signals on M1 to M7 and covers M8 and M9 with its supply grid. Its ports,
registers and frames are specified in ``doc/interface.rst``, and its floorplan
and budgets in ``doc/plan.rst``.


Views
=====

``make handoff-eco1`` writes the views of release 1.1 to
``build/handoff_eco1``: the partition's views as released and the top's views
from the ECO layout. ``MANIFEST.csv`` names each file, what it holds, its
SHA-256, the commit it came from and the release (1.1), and every view is then
read back (``make handoff-check-eco1``). ``make handoff`` writes release
1.0.1's views to ``build/handoff`` in the same form, without the release
column. ``make handoff-1250`` writes the views of the 1,250 MHz grade to
``build/handoff_1250``, both levels from the grade's own layouts and the SDC
from the grade's constraints, with the release column reading
``1.2 (1,250 MHz grade)``, and reads them back (``make handoff-check-1250``).
The files, pins and outlines are those of the release.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``breezeway_acs.gds``
     - Layout of the block, with four copies of ``acs_channel`` merged in
   * - ``breezeway_acs.lef``
     - Abstract: outline, signal pins, M9 supply pins, and obstructions on
       every layer it uses
   * - ``breezeway_acs_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing views at SS 0.63 V 100 C, FF and TT, each written in a session
       with that corner alone
   * - ``breezeway_acs.v``, ``breezeway_acs.spef``
     - Netlist and extracted parasitics of the top, with the partitions as
       instances of ``acs_channel``. The kit's extraction rules have one
       model, so one SPEF serves all three corners.
   * - ``acs_channel.*``
     - The same views of the partition
   * - ``*.func.sdc``, ``*.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes for each level. They
       read no other file. Port budgets are numbers, and the budgets that
       count from the clock's arrival at the port registers name a register
       clock pin of the final layout as ``-reference_pin``.

The read-back reads each abstract with the kit and links each netlist, checks
the LEF and the three Liberty views against the netlist's ports, reads the
SPEF and both modes' SDC, reports a setup and a hold path at each corner, and
checks that the top's GDS holds four copies of the partition's cells. It fails
on a missing file, a pin that one view has and another lacks, an unannotated
net, an SDC object that does not exist, or an unclocked register.

The timing views carry the latency of the block's own clock trees and no
source latency. They are written from constraints without
``set_driving_cell``, so the chip's timing adds the delay of whatever drives
each clock port.


Pins
====

Signal pins are 24 nm by 84 nm on every other routing track, 96 nm apart,
on M5 on the south and north edges and on M4 on the east edge. The west edge
has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Position
     - Order
   * - South
     - Below each partition: lanes 0 and 1 from x = 55.60 µm, lanes 2 and 3
       from 154.62 µm, lanes 4 and 5 from 253.64 µm, lanes 6 and 7 from
       352.72 µm, each group 1.44 µm wide
     - West to east, for the even then the odd lane of the channel:
       ``clk``, ``rst_n``, ``valid``, ``marker``, ``data[0]`` to ``data[3]``
   * - North
     - x = 690.97 µm to 697.31 µm
     - West to east: ``readout_data[0]`` to ``[63]``, ``readout_last``,
       ``readout_valid``, ``readout_ready``
   * - East
     - y = 124.14 µm to 133.93 µm, level with the north channel
     - South to north: ``scan_in[0..7]``, ``scan_out[0..7]``, ``scan_en``,
       ``test_mode``, ``apb_clk``, ``apb_rst_n``, the ``apb_p*`` ports in name
       order, ``core_rst_n``, ``core_clk``

No chip wiring may cross the block below the bump pads, since the supply grid
covers M8 and M9.


Supply and bumps
================

The supply pins are the M9 straps of the grid, 0.48 µm wide, with VDD and VSS
alternating at 0.52 µm steps across the whole block. The chip must provide
the bump array below, which the block's static IR-drop figures assume. Each
bump stands on a 16 µm pad that joins the M9 straps of its rail beneath it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Rows
     - two, at y = 34.93 µm and 104.93 µm (35 µm each side of the block's
       middle line)
   * - Columns
     - 28, at x = 12.15 µm + 25 µm × k, k = 0 to 27
   * - Lower row
     - VDD at even k, VSS at odd k
   * - Upper row
     - VSS at even k, VDD at odd k
   * - Bumps per rail
     - 28, one every 50 µm along each row
   * - Current per bump
     - 8.2 mA on average at the workload's 161.2 mW and 0.7 V, more above
       the partitions in the west 390 µm

The specification's 3% of static drop per rail is the block's, from the
bumps down, shared as 2% for the top and 1% for each partition. At this bump
array the sign-off measured 1.66% on VDD and 1.66% on VSS for the top
(``runs/r17_release_1_1.rst``) and 0.53% in the partition
(``runs/r15_release.rst``), so the drop in the package and the bumps
themselves is not part of the block's budget, and the chip must hold each bump
at the nominal supply. The top's worst points are at the middle of
``u_channel0``'s pins, where the analysis draws the partition's current, and
the partition's worst point lies elsewhere, so the sum of the two, 2.19%, is
an upper bound and leaves at least 0.81% of the 3%.


Current density
===============

The block's supply current is given here for the chip's electromigration
check, which is not made in this project. The kit's technology LEF gives each
metal layer its direction, pitch, minimum width, spacing table and minimum
cuts, M8 its maximum width, and the default vias, but no resistance, thickness
or current limit (it has no ``DCCURRENTDENSITY`` or ``ACCURRENTDENSITY``), and
the kit has no other electromigration rules. The sign-off judges the static
drop only and leaves current density to the project. The chip must compare the
figures below with the limits of its own process.

The figures come from the static IR analysis of the top in
the sign-off run of release 1.1's ECO layout with --record (runs/r17_release_1_1.rst).
That analysis solves each rail at the workload's power of 161.19 mW from the
top's power report (``power_mw``, of which 153.34 mW are macros: 28.90 mW for
each partition from its own run and 2.1 to 2.6 mW for each lag memory) at
0.7 V, so each rail carries 230.26 mA. Release 1.0.1's top, whose lag memories
take every clock edge, drew 352.46 mA per rail at 246.7 mW. Each rail is fed
at its 1,290 points of ``signoff/breezeway_acs.bumps.toml``, three along every
M9 strap of the rail below each bump pad, which are held at the ideal supply.
The analysis writes the current through each of its resistors, a segment of a
wire between two nodes or a via, as a magnitude. ``make current-density-eco1``
reads those tables with ``scripts/current_density.py`` and writes
``build/eco1_checks/current_density/breezeway_acs.txt`` and
``acs_channel.txt``. ``make current-density`` writes the same files for
release 1.0.1's top to ``build/current_density/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Definition
   * - Strap
     - A connected run of segments on one layer. On M5, M8 and M9 each run is
       exactly one supply wire of the final DEF, whose width is taken from
       the DEF. A strap is rated by its worst segment, and the current per µm
       divides that by the width.
   * - Via array
     - The cuts between two adjacent layers that join the same two pieces of
       metal, which is the array at one crossing. The analysis models an
       array as one to three resistors, whose currents are added. The current
       per cut assumes an even share over the cuts of the via that the DEF
       places there.
   * - Via stack
     - The V5, V6 and V7 arrays from an M5 strap or partition pin up to an M8
       strap. Nothing is tapped on the M6 and M7 pads of a stack, so all three
       arrays carry the same current, which is the stack's.
   * - Bump current
     - The sum of the currents in the segments and vias that leave the nodes
       inside the boxes that the analysis feeds under the bump's pad. The fed nodes are at the
       rail's extreme voltage, so every such current flows away from them.

The script fails when a table is missing, cut short or holds a row that does
not parse, when its row count differs from the analysis log's, when the bump
plan and the analysis's fed boxes differ, or when the bump currents of a rail
differ from its 230.26 mA by more than 0.2%. On this layout they add up to
230.265 mA on VDD and 230.264 mA on VSS. Three broken inputs in
``tests/cases/current_density_*`` must fail first: current tables cut short,
a bump plan with one bump dropped, and a VDD table in which the segments at
the southmost fed point of every lower-row bump carry nothing (197.6 mA then
reach the bumps).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Worst figure
     - VDD
     - VSS
   * - M9 strap, 0.48 µm
     - 0.606 mA, 1.26 mA/µm
     - 0.766 mA, 1.60 mA/µm
   * - M8 strap, 0.48 µm
     - 0.573 mA, 1.19 mA/µm
     - 0.569 mA, 1.19 mA/µm
   * - Top's M5 strap, 0.12 µm
     - 0.053 mA, 0.44 mA/µm
     - 0.053 mA, 0.44 mA/µm
   * - Partition's M5 pin, 0.12 µm
     - 1.337 mA, 11.1 mA/µm
     - 1.303 mA, 10.9 mA/µm
   * - M8 to M9 array, 16 cuts
     - 0.352 mA, 0.022 mA a cut
     - 0.348 mA, 0.022 mA a cut
   * - Stack on the top's M5, 2 cuts a level
     - 0.071 mA, 0.036 mA a cut
     - 0.059 mA, 0.029 mA a cut
   * - Stack on a partition pin, 6 cuts a level
     - 1.045 mA, 0.174 mA a cut
     - 1.056 mA, 0.176 mA a cut
   * - M4 to M5 array, 2 cuts
     - 0.052 mA
     - 0.062 mA
   * - M2 to M3 and M3 to M4 arrays, 3 and 2 cuts
     - 0.041 mA
     - 0.062 mA
   * - Bump, worst
     - 11.71 mA
     - 13.57 mA
   * - Bump, mean
     - 8.22 mA
     - 8.22 mA
   * - Bump, least
     - 1.70 mA
     - 1.60 mA
   * - All 28 bumps
     - 230.26 mA
     - 230.26 mA

The partitions draw most of the current, and the worst M8 and M9 segments and
M8 to M9 arrays lie above them. The worst M9 segments leave the fed points of
the bumps of column k = 1 (x = 37.15 µm) toward the middle of the block, on
VDD below the upper-row bump and on VSS above the lower-row bump. The worst
M8 segments lie on the M8 straps at y = 67.04 µm (VDD) and 67.56 µm (VSS),
which pass the middles of the partitions' pins where the analysis draws their
current, at x = 382 µm on VDD and 189 µm on VSS. The worst M8 to M9 arrays
are on the same straps at the west edge (x = 3.6 µm on VDD and 3.1 µm on
VSS).

In this analysis each partition is drawn at the middle of each of its M5
pins, which its abstract presents to the top, so its 41.28 mA come down the
stacks onto the pins and run along every pin to its middle. This is
pessimistic for the drop and concentrates the current. The worst pin segment
and the worst stack onto a pin are both next to the middle of a pin, at
y = 67.2 µm, whereas the partition draws its current along the whole length of
its pins. The partition's own analysis feeds its net over the whole of its
pins, so its M5 carries no current along its length there. Its worst arrays
are those from the ring banks' M4 bars to the M5 straps, 0.134 mA on VDD and
0.129 mA on VSS.

The bump currents are highest above the partitions. In the east, where the
lower row covers the lag memories, the lower row's bumps carry more than the
upper row's (x, the bump's column, in µm):

==  ======  =======  ========  ========
k   x       VDD row  VDD, mA   VSS, mA
==  ======  =======  ========  ========
0   12.15   lower    8.9       7.9
1   37.15   upper    11.5      13.6
2   62.15   lower    11.7      10.2
3   87.15   upper    10.0      11.3
4   112.15  lower    11.4      9.8
5   137.15  upper    9.9       11.4
6   162.15  lower    11.4      9.9
7   187.15  upper    9.6       11.0
8   212.15  lower    11.1      9.8
9   237.15  upper    9.9       11.3
10  262.15  lower    11.3      9.9
11  287.15  upper    9.7       10.8
12  312.15  lower    11.0      9.6
13  337.15  upper    9.4       11.0
14  362.15  lower    10.8      8.7
15  387.15  upper    6.5       11.1
16  412.15  lower    8.8       4.2
17  437.15  upper    2.5       6.3
18  462.15  lower    10.2      2.4
19  487.15  upper    2.2       9.1
20  512.15  lower    6.0       2.7
21  537.15  upper    3.9       10.5
22  562.15  lower    9.4       3.5
23  587.15  upper    2.4       5.7
24  612.15  lower    10.0      2.1
25  637.15  upper    2.0       9.2
26  662.15  lower    7.0       1.6
27  687.15  upper    1.7       5.7
==  ======  =======  ========  ========

The VSS bump of each column stands in the other row. These are static
figures at the workload's average power at the typical corner. Peak and RMS
currents, a higher activity and the slow corner's temperature are not
covered, and V1 between the M1 and M2 rails is not reported, since its cuts
join two parallel rails along their whole length rather than at crossings.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Source
     - Insertion, SS
     - Insertion, FF
   * - ``core_clk``
     - chip PLL, 1.125 GHz, east edge
     - 513.5 ps
     - 349.7 ps
   * - ``lane0_clk`` to ``lane7_clk``
     - each lane's PHY, 137.5 MHz, south edge
     - 105.8 ps at most
     - 66.5 ps at most
   * - ``apb_clk``
     - chip APB, 100 MHz, east edge
     - 117.4 ps
     - 71.1 ps

Insertion is the latest arrival at any register or memory clock pin of the
block, from flat timing of both levels with extracted parasitics
(``make clock-figures-eco1``, in ``build/eco1_checks/timing/``), and for
``apb_clk`` from the top's final report, since only the top has its
registers. Each lag memory's ``rclk`` and ``wclk`` are driven by a clock gate
(``ICGx8DC_ASAP7_75t_L``) that the memory's read or write enable opens. The
latest core clock pin at both corners is ``rclk`` of the lag memory of
slice 0, bank 1, and the core clock's skew over the whole block is 76.6 ps at
SS. All ten clocks are asynchronous to each other in ``func``. In ``shift``
every clock port carries the tester's 100 MHz shift clock with one phase, and
the chip must deliver that phase to all ten ports.


Resets
======

Each clock domain has its own active-low reset port (``core_rst_n``,
``lane0_rst_n`` to ``lane7_rst_n``, ``apb_rst_n``), asserted asynchronously
and released synchronously inside the block. The resets may be asserted and
released in any order and each alone. What each does to the other domains, and
how long after its release each port accepts a transfer, is given in
``doc/interface.rst`` (Resets). In ``test_mode`` the reset ports bypass the
synchronizers.


Scan
====

Scan runs in the ``shift`` mode with ``scan_en`` and ``test_mode`` at 1 and
every clock port at 100 MHz. Both are held at 0 in ``func``. There are eight
chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``2c+j`` runs through
chain ``j`` of ``u_channel{c}`` and one eighth of the top's flip-flops, with
lockup latches (``DLLx1``) where it passes from one clock tree to another.
The ASAP7 scan flip-flop inverts, so some chains deliver the shifted pattern
inverted.

=====  ===========  =============
Chain  Flip-flops   Shifted out
=====  ===========  =============
0      3,383        inverted
1      3,307        inverted
2      3,308        as shifted in
3      3,307        inverted
4      3,308        as shifted in
5      3,307        inverted
6      3,308        as shifted in
7      3,303        inverted
=====  ===========  =============

``scan_en`` also opens the clock gates of the lag memories, so both clock
pins of every lag memory take each shift edge. The scan shift simulation of
the project (``make scan-shift-eco1``) flushes every chain of the top's final
netlist with the partitions' placed netlists, and checks these lengths and
polarities and the lag memories' clock edges.


Timing budgets and exceptions
=============================

The port budgets are the delays outside the block. The lane budget counts from
the lane clock at the pin, and the others from the mean arrival of the clock at
the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Mode
     - Budget outside the block
   * - ``laneN_data``, ``laneN_valid``, ``laneN_marker``
     - ``func``
     - valid 2.8 ns after ``laneN_clk`` at the pin, held 0 ns
   * - ``readout_data``, ``readout_valid``, ``readout_last``, ``readout_ready``
     - ``func``
     - 400 ps each way
   * - ``apb_p*``
     - ``func``
     - 4.5 ns each way
   * - ``scan_in``
     - ``func``
     - held 0 ns, no setup check
   * - every port
     - ``shift``
     - 4.0 ns each way at 100 MHz
   * - reset ports
     - both
     - asynchronous, at most 800 ps to their synchronizers inside

The chip must meet these budgets with its own wiring and registers. The
exceptions in the constraints concern the block's inside: the crossings
between clock domains are bounded by ``set_max_delay`` (800 ps, 0.8 ns per
Gray pointer bit) instead of being left unconstrained, and the reset ports are
timed as asynchronous ends with no hold check. ``scan_in`` has no setup check
in ``func``, because the scan flip-flops take their functional inputs there,
and ``scan_out`` is not sampled in ``func``. None of them relaxes a path that
the chip drives or samples.


Exceptions
----------

Each exception of both levels is listed below with the clocks at the two ends
of its paths. An exception whose paths start and end on one clock cannot be
judged by the timer, so it has a proof on the final netlist of its level.
``make exception-proofs`` (``scripts/check_exceptions.py``) gives these proofs.
It also checks the clocks of every crossing, and it fails on an exception in
either mode's SDC that it does not know. The scan proofs hold only while
``scan_en`` is at 0, and the reset proofs only while ``test_mode`` is at 0, so
the check requires both case analyses in ``func``. A scan input below is the SI
pin of a scan flip-flop whose SE follows ``scan_en`` through buffers. Each
bound is 800 ps with ``-ignore_clock_latency`` and comes with
``set_false_path -hold``.

.. list-table:: Exceptions of ``acs_channel``
   :header-rows: 1
   :widths: 26 9 22 43

   * - Exception
     - Mode
     - Clocks
     - Proof or reason
   * - No setup check from ``scan_in``
     - ``func``
     - ``core_clk`` to ``core_clk``
     - Every load of ``scan_in`` is a scan input or the D pin of a lockup
       latch.
   * - Reset ports bounded
     - ``func``
     - each port's own clock
     - Each reset port reaches only the clear pins of its own two-stage
       synchronizer, whose flip-flops run on the port's clock with the first
       D tied high, and the test input of the synchronizer's bypass.
   * - No setup check to ``scan_out``
     - ``func``
     - ``core_clk`` to ``core_clk``
     - Each ``scan_out`` is driven by the last flip-flop of a chain through
       buffers. The chip must not sample ``scan_out`` in ``func``, which no
       netlist can show.
   * - Lockup latches (``scan_lockup_*``) bounded
     - ``func``
     - ``core_clk`` to a lane clock and back
     - Not within one clock. Each latch also takes its D from a chain and
       drives only scan inputs.
   * - Synchronizer first stages of the write pointer, flush acknowledge and
       lane reset bounded
     - both
     - lane clocks to ``core_clk``
     - Not within one clock. Every first stage runs on ``core_clk``.
   * - Elastic buffer storage to ``core_clk`` bounded
     - both
     - lane clocks to ``core_clk``
     - Not within one clock. Every storage flip-flop runs on its lane clock.
   * - Synchronizer first stages of the read pointer and flush request
       bounded
     - both
     - ``core_clk`` to lane clocks
     - Not within one clock. Every first stage runs on its lane clock.

.. list-table:: Exceptions of ``breezeway_acs``
   :header-rows: 1
   :widths: 26 9 22 43

   * - Exception
     - Mode
     - Clocks
     - Proof or reason
   * - No setup check from ``scan_in``
     - ``func``
     - ``core_clk`` to ``core_clk``
     - Every load of ``scan_in`` is a partition's ``scan_in`` pin or a scan
       input.
   * - ``core_rst_n`` and ``apb_rst_n`` bounded
     - ``func``
     - each port's own clock
     - As in the partition. ``core_rst_n`` also reaches the partitions'
       ``core_rst_n`` pins.
   * - Partition reset pins bounded
     - ``func``
     - each pin's own clock
     - Each ``core_rst_n``, ``even_rst_n`` and ``odd_rst_n`` pin is driven
       through buffers by the reset port whose clock drives the partition's
       matching clock pin. The partition's own proof covers the inside.
   * - Synchronizer first stages in the register file bounded
     - both
     - ``apb_clk`` to ``core_clk``
     - Not within one clock. Every first stage runs on ``core_clk``.
   * - Request words and the APB end's reset flag to ``core_clk`` bounded
     - both
     - ``apb_clk`` to ``core_clk``
     - Not within one clock. Every cell named runs on ``apb_clk``.
   * - Synchronizer first stages in the APB bridge bounded
     - both
     - ``core_clk`` to ``apb_clk``
     - Not within one clock. Every first stage runs on ``apb_clk``.
   * - Response words and the core end's reset flag to ``apb_clk`` bounded
     - both
     - ``core_clk`` to ``apb_clk``
     - Not within one clock. Every cell named runs on ``core_clk``.
   * - No setup check to ``scan_out``
     - ``func``
     - ``core_clk`` to ``core_clk``, and ``apb_clk`` to ``core_clk`` for
       ``scan_out[0]``
     - As in the partition. Chain 0 ends on a flip-flop of the APB bridge.
   * - No setup check through the partitions' ``scan_out`` pins
     - ``func``
     - ``core_clk`` to ``core_clk``
     - Every load of each pin is the D pin of a lockup latch, a scan input or
       a ``scan_out`` port.
   * - Lockup latches (``scan_lockup_*``) bounded
     - ``func``
     - ``core_clk`` to ``core_clk``, and ``core_clk`` to ``apb_clk`` for
       ``scan_lockup_0_1``
     - Each latch takes its D from a partition's ``scan_out`` or a scan
       flip-flop and drives only scan inputs.

In ``shift`` every clock port carries the tester's clock in one phase, so the
crossings of that mode join clocks that are distinct in the SDC but share
their source. Their reason there is that ``scan_en`` selects every scan input,
and the check shows that every capture on the far clock is the D pin of a
scan flip-flop. The ``set_case_analysis`` commands select the mode and are not
listed. The clocks at each end above are those of the release layouts
(``runs/r13_exception_proofs.rst``), and ``make exception-proofs-eco1`` finds
the same on the top's ECO layout.


The 1,250 MHz grade
===================

The grade is a second layout of release 1.1's design, with ``core_clk`` at
1.25 GHz (800 ps) and the lanes at 150 MHz (6,666.7 ps). Its outline, pins,
pin order, layers, bump array and supply pins are those of the release, which
the ``[frozen]`` tables of its sign-off configurations hold, so the chip swaps
the views and keeps the floorplan. ``make handoff-1250`` writes the grade's
views to ``build/handoff_1250`` in the form of the table under Views, with the
release column of ``MANIFEST.csv`` reading ``1.2 (1,250 MHz grade)``. Its SDC
files carry the grade's clocks. APB, the shift mode, the resets, the scan
chains and every exception are the release's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Clock
     - Source
     - Insertion, SS
     - Insertion, FF
   * - ``core_clk``
     - chip PLL, 1.25 GHz, east edge
     - 520.7 ps
     - 357.9 ps
   * - ``lane0_clk`` to ``lane7_clk``
     - each lane's PHY, 150 MHz, south edge
     - 102.5 ps at most
     - 64.2 ps at most
   * - ``apb_clk``
     - chip APB, 100 MHz, east edge
     - 111.6 ps
     - 73.2 ps

The figures come as those of the release from flat timing of both grade
levels (``make clock-figures-1250``, in ``build/grade_checks/timing/``), and
for ``apb_clk`` from the top's final report. The core clock's skew over the
whole block is 89.2 ps at SS and 70.6 ps at FF. The lane inputs keep their
2.8 ns after the lane clock, the readout its 400 ps and APB its 4.5 ns.

The grade's top takes 173.5 mW on its workload run, against 161.2 mW for
release 1.1 and the goal of 205 mW, and each partition 31.4 mW. At 0.7 V each
rail carries 247.79 mA. The static drop reads 1.81% at the top (1.66%
in release 1.1) and 0.48% in the partition (0.53%), 2.29% in all of the 3%.
The worst bump carries 12.7 mA on VDD and 14.7 mA on VSS, with a mean of
8.85 mA (``make current-density-1250``, from the grade's sign-off). The worst
strap segment carries 0.83 mA (1.73 mA/µm) on M9 and 0.63 mA (1.30 mA/µm) on
M8. As for the release, no current limit is judged, since the kit gives none.


Spare cells
===========

Release 1.3 is release 1.1 with groups of spare cells in both levels, added by
an ECO on each released routed database, so that a later change can be made in
the metal layers alone. The outline, pins, pin order, layers, bump array and
supply pins are release 1.1's, and so is the place of every existing cell, so
the chip swaps the views and keeps the floorplan. ``make handoff-eco2`` writes
release 1.3's views to ``build/handoff_eco2`` in the form of the table under
Views, with the release column reading ``1.3 (spare cells)``, reads them back,
and counts the spare cells in each netlist against its final DEF
(``make handoff-cells-eco2``).

Each group holds two ``INVx2``, one ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1`` and one ``XNOR2x1``, all RVT, and,
where a register's clock pin lies within 20 µm, one ``SDFHx1``. The cells stand
in three rows, each led by a ``TIELOx1`` that holds the data inputs of its row
low. Every spare output is open. The spare flip-flop's clock pin is on the
``core_clk`` leaf of its nearest register, and its ``SE`` and ``SI`` are tied
low, so it is in no scan chain. A group's cells are named
``spare_GROUP_CELL`` (``spare_2_3_nand2_0``, ``spare_top_4_1_flop``,
``spare_north_6_aoi22``), and its tie nets ``spare_GROUP_low_ROW``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Area
     - Groups
     - Placement
   * - Each partition
     - 27
     - A 5 by 6 grid over the core, less three tiles on the ring banks, so
       that every logic cell lies within 20 µm of a group's centre. Every
       group holds a flip-flop
   * - Top region
     - 24
     - An 8 by 3 grid east of the partitions, every logic cell within 40 µm.
       14 groups hold a flip-flop
   * - North channel
     - 10
     - On the channel's centre line, at a pitch of 64.9 µm from the first to
       the last row that holds logic, every logic cell within 40 µm. The
       two groups above the top region hold a flip-flop, and the eight above
       the partitions, where the channel holds only repeaters and lockup
       latches, hold none

A metal-only change uses the group nearest to the logic it changes. A spare
input is freed by cutting its wire from the tie net in the group and the new
net is routed to it. A spare flip-flop keeps its clock, and its ``SE`` stays
tied low unless the change also joins it to a scan chain, with the chain's
lockup rules kept. The spare check (``make spare-check``) lists every group
with its place, its cells and the leaf of its flip-flop, which is where a
change is planned from. The change is then timed and signed off like release
1.3, with the used spares named in its ``[frozen]`` exceptions. The top's
standalone SDC names ``spare_top_3_0_flop/CLK`` as the reference pin of the
``core_clk`` port budgets, since that spare flip-flop's clock arrives nearest
the mean, so a change must keep that flip-flop's clock as it is.


Release 1.3.1
=============

Release 1.3.1 is release 1.3 with two register changes, made in the metal
layers of the routed top with twelve of its spare cells. ``CTRL`` resets to
0x0, so every channel is disabled after a core reset until software enables
it, and ``ID`` reads 0x4143_5302. No cell is added, removed, resized or moved,
and the partitions are release 1.3's. The outline, pins, pin order, bump array
and supply pins are those of release 1.3, so the chip swaps the top's views
and keeps the floorplan and the partition's views. The registers are
specified in *Breezeway-ACS Interfaces* (Register port).

The change uses M1 to M4 with V1 to V3. The masks that differ from release
1.3 are M1, V1, M2, V2, M3, V3 and M4, and every mask from V4 up is release
1.3's. M1 changes only by the enclosures of the new V1 vias on the cells'
pins. The figures below come from the layout run of *Release 1.3.1: the
metal-only change* (Routing with held nets), which counts the shapes of the
change's route and those pruned from nets that only lost pins. One such net,
``net9314``, keeps its wires on M4 to M7 as they were.

======  ===================  =============
Layer   Shapes of the route  Shapes pruned
======  ===================  =============
M2      180                  1
V1      143                  2
M3      149                  0
V2      163                  1
M4      55                   0
V3      104                  0
======  ===================  =============

The used spares keep their names and ``dont_touch``. They are listed with the
net on each of their pins in the change's list of used spares
(``used_spares.txt`` of the layout's results), from which this table is taken.

==================  ===========================================  ======================================
Group               Cells used                                   Function
==================  ===========================================  ======================================
``spare_top_4_2``   ``inv_0``, ``inv_1``, ``nand2_0``,           ``ID`` bits 1:0 of the read response
                    ``nor2_0``, ``xnor2``
``spare_top_4_2``   ``nor2_1``                                   ``CTRL`` bit 2 next state
``spare_top_3_2``   ``nor2_0``                                   ``CTRL`` bit 3 next state
``spare_north_7``   ``nor2_0``                                   ``CTRL`` bit 1 next state
``spare_north_7``   ``nor2_1``, ``inv_1``                        load enable of ``CTRL``
``spare_north_6``   ``inv_1``, ``nor2_1``                        ``CTRL`` bit 0 next state
==================  ===========================================  ======================================

The XNOR of ``spare_top_4_2`` keeps one input on its group's tie net. The tie
nets of row 1 of ``spare_top_4_2``, ``spare_top_3_2`` and ``spare_north_7``
also hold one input of a logic cell low (``_11729_``, ``_11731_`` and
``_11727_``, pin C), so those three ties are in use too. The spare check of
release 1.3.1 (``make spare-check-eco3``) judges every spare on the list by
the nets of its pins and every other spare as in release 1.3, so it fails
on a tie that reaches a logic cell unless the list names that tie. No
spare flip-flop is used, so the clock tree, the scan chains and the reference
pin of the ``core_clk`` budgets are release 1.3's.

After a core reset every channel is disabled. Software must write ``INTEG``
and then ``CTRL`` before it relies on any channel. An access that starts
within eight ``apb_clk`` cycles after the release of either reset can complete
with ``apb_pslverr`` and no effect (*Breezeway-ACS Interfaces*, Resets, APB
accesses around a reset). A write of ``INTEG`` or ``CTRL`` that completes with
``apb_pslverr`` must therefore be repeated, or software reads ``ID`` until a
read completes without ``apb_pslverr`` before it writes them. A block that
reads 0x4143_5301 in ``ID`` is release 1.3 or earlier, whose channels are
enabled after a core reset.

``make handoff-eco3`` writes release 1.3.1's views to ``build/handoff_eco3``
in the form of the table under Views, with the release column reading
``1.3.1 (metal change)``. The partition's views and constraints are those of
release 1.3. The read-back is release 1.3's, and it also counts the spare
cells other than ties whose output drives a net in the top's netlist, which
must be 12 and is 0 in release 1.3's views (``make handoff-cells-eco3``).


Release 1.4
===========

Release 1.4 is release 1.3.1 with the clock of each ring bank gated by the
bank's own chip enable, in all four partitions. In each partition the four
clock buffers of the banks (``BUFx16f_ASAP7_75t_L``) give their places to
four clock gates (``ICGx8DC_ASAP7_75t_L``, ``g_bank[k].u_bank_gate.u_icg``),
fed from the same clock nets. The top is release 1.3.1's routed top, whose DEF
the stage checks against the digest of release 1.3.1's release run. The
outline, pins, pin order, layers, bump array and supply pins of both levels
are release 1.3.1's, so the chip swaps the partition's views and the top's GDS
and keeps the floorplan.

Masks
-----

The masks that change are the partition's. Its base layers change where four
cells are added and four removed and where 26 fill and decap cells around the
gates changed, and its metal changes on the 26 nets that were routed
again on M2 to M5, with their vias. No other cell is resized or moved
(``runs/r25_ring_bank_gates.rst``). The top's own shapes are release 1.3.1's,
and its GDS is streamed again from the same DEF with release 1.4's partition
GDS merged in, so it differs from release 1.3.1's only inside the four
partitions. That last point follows from the stream and was not checked by a
comparison of the two GDS files.

Power and currents
------------------

On the workload run each partition takes 16.92 mW (release 1.3.1: 28.93 mW)
and the top 113.23 mW (161.29 mW), from the sign-offs of both levels
(``runs/r25_ring_bank_gates.rst``). The top's IR analysis solves each rail at
113.23 mW and 0.7 V, so each rail carries 161.8 mA (230.4 mA in release
1.3.1), and the 28 bumps of a rail carry 5.78 mA on average (8.23 mA).
``make current-density-eco4`` on both sign-offs' IR analysis, run in the
working tree before the release run, gives the worst bump at 10.04 mA on VDD
and 10.49 mA on VSS (12.7 mA and 14.7 mA in release 1.3.1), and 24.16 mA per
rail in a partition at 16.92 mW.

The static drop reads 1.00% at the top (0.97% on VDD, 1.00% on VSS) and 0.26%
in the partition (0.25% on VDD, 0.26% on VSS), against 1.66% and 0.53% in
release 1.3.1. The sum, 1.26%, is an upper bound and leaves at least 1.74% of
the 3%. Power, currents and drop rest on the typical-only views of the ring
banks and lag memories and are estimates.

Clocks, scan and software
-------------------------

Each bank's ``clk`` pin arrives 2 to 7 ps later at FF and 8 to 15 ps later at
SS than in release 1.3. The block's core insertion stays at 513.6 ps at SS and
349.7 ps at FF, and the core skew over the whole block reads 66.2 ps at SS and
58.6 ps at FF, from flat timing of release 1.4's partition inside release
1.3.1's top on the working tree before the release run
(``make clock-figures-eco4``). In ``shift``, ``scan_en`` opens every bank's
gate, so each bank's ``clk`` rises on each shift edge, and the project's scan
shift simulation (``make scan-shift-eco4``) checks that on all 16 banks.

Software sees no change. ``ID`` reads 0x4143_5302, and the register map,
the reset values and the frames are release 1.3.1's (*Breezeway-ACS
Interfaces*, Register port), so no register tells release 1.4 from release
1.3.1.

Hand-off
--------

``make handoff-eco4`` writes release 1.4's views to ``build/handoff_eco4`` in
the form of the table under Views, with the release column reading
``1.4 (ring-bank clock gating)``. The partition's views come from its release
1.4 layout. The top's LEF, Liberty views, netlist and SPEF are release
1.3.1's files, and its GDS is the one streamed again. The read-back is
release 1.3.1's, and it also counts the ring-bank gates in the partition's
netlist, four ``ICGx8DC_ASAP7_75t_L`` named ``*u_ring*g_bank*u_bank_gate*``,
which must be 4 and is 0 in release 1.3.1's views (``make
handoff-cells-eco4``). This count is how a release 1.4 hand-off is told apart.

The top's SDC files are release 1.3.1's, line for line. The partition's
standalone SDC of both modes differs from release 1.3.1's (and release 1.3's)
in one thing, the reference pin of its ``core_clk`` port budgets, which the
sign-off's helper takes as the register clock pin nearest the mean arrival of
the final tree. Every budget's value and the lane clocks' reference pins are
unchanged.

=====================  =====================================================================
Release                ``core_clk`` reference pin of ``acs_channel.func.sdc`` and ``.shift.sdc``
=====================  =====================================================================
1.3 and 1.3.1          ``u_correlator.g_engine[13].u_engine.tap[1][10][1]$_DFFE_PP_/CLK``
1.4                    ``u_correlator.g_engine[11].u_engine.g_pair[1].g_lane[1].operand[0]$_DFF_P_/CLK``
=====================  =====================================================================

In ``func`` the pin is named by the budgets of ``psum_*``, ``status_*``,
``cfg_enable`` and ``scan_in*``, and in ``shift`` by the budgets of every
``core_clk`` port. Chip integration must take the partition's SDC with its
other views of release 1.4.


Releases 1.4.1 and 1.2.1
========================

Releases 1.4.1 and 1.2.1 are releases 1.4 and 1.2 with each elastic buffer
writing a lane word on the lane edge that carries it, so a lane clock may stop
after any word (*Breezeway-ACS Interfaces*, Lane input). The change is inside
the partitions, whose outline, pins, pin order, layers, clock trees and supply
pins are those of releases 1.4 and 1.2, and each top is its release's routed
top. The chip swaps the partition's views and the top's GDS and keeps the
floorplan, as for release 1.4.

Masks
-----

In each partition twelve inverters become buffers of the same width in the
same sites (``INVx4`` to ``BUFx3``, ``INVx5`` to ``BUFx4``, ``INVx8`` to
``BUFx6f``), so the base layers change inside those twelve sites, and the metal
changes on the nets routed again on M2 to M5, 44 in the product and 51 in the
grade, with their vias. No cell is added, removed or moved, and no fill
changes (``runs/r27_elastic_buffer_repair.rst``). The tops' own shapes are
their releases', and their GDS is streamed again with the new partition GDS.

Timing, power and software
--------------------------

The storage registers of each buffer now take the lane inputs through one
buffer and their multiplexer, so the partition's timing views give the lane
data pins new setup and hold arcs. Their worst setup slack at SS is +3,452.5 ps
in the product and +2,869.6 ps in the grade, and their hold at FF +42.1 ps and
+48.5 ps. Every other figure of timing, clocks, power, IR drop and bump
currents is that of release 1.4 or 1.2 within the sign-offs' rounding: the
product's partition takes 16.92 mW and its top 113.24 mW, with worst bumps of
10.04 mA on VDD and 10.49 mA on VSS, and the grade's figures are in
``doc/releases.rst``.

Software sees no change in registers, reset values or ``ID``. A block
completed by the marker pair on the last lane edges before a stop is now
correlated and sent, and every block's ``status_block_end`` and frame come
about one lane cycle earlier than in releases 1.4 and 1.2.

Hand-off
--------

``make handoff-eco5`` writes release 1.4.1's views to ``build/handoff_eco5``,
with the release column reading ``1.4.1 (elastic buffer repair)``, and ``make
handoff-1250-eco5`` writes release 1.2.1's to ``build/handoff_1250_eco5``.
The partitions' views come from the new layouts, and each top's LEF, Liberty
views, netlist, SPEF and SDC are its release's files, with the GDS streamed
again. Both read-backs pass after their broken cases fail. The product
partition's ``func`` SDC is release 1.4's, line for line, and its ``shift``
SDC differs in one thing, the reference pin of the ``even_clk`` port budgets
(``u_even_buffer.storage[132]$_DFFE_PP_/CLK``, release 1.4:
``u_even_buffer.storage[66]$_DFFE_PP_/CLK``), which the sign-off's helper
picks among the registers that the lane inputs now reach. The grade
partition's SDC of both modes is release 1.2's, line for line. No count of
the read-back tells release 1.4.1 from 1.4.


Status
======

Both levels of both products are signed off. The README names the releases,
the run that signed them off and its record in ``runs/``. The levels of
releases 1.4.1 and 1.2.1 passed their sign-off on the working tree before
their release run. Some figures rest on views that are
estimates. The lag memories (``fakeregfile_128x64``) and ring banks
(``fakeram7_128x64``) have a typical view only, which serves at every corner
with twice the cells' derate, and their power is that view's plus the 1.5 mW
that the specification assumes for each SRAM. Timing through the memories,
power and IR drop are therefore estimates. The README lists the main open
items, and ``doc/releases.rst`` (Open items and known weaknesses) lists them
all, beside each release's commit, release run and figures.
