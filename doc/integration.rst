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

``make handoff`` writes the views of both levels to ``build/handoff``, with
``MANIFEST.csv``, which names each file, what it holds, its SHA-256 and the
commit it came from, and then reads every view back (``make handoff-check``).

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
     - 12.6 mA on average at the workload's 246.6 mW and 0.7 V, more above
       the lag memories in the east 300 µm

The specification's 3% of static drop per rail is the block's, from the
bumps down, shared as 2% for the top and 1% for each partition. At this bump
array the sign-off measured 1.66% on VDD and 1.65% on VSS for the top and
0.53% in the partition, so the drop in the package and the bumps themselves
is not part of the block's budget, and the chip must hold each bump at the
nominal supply. The two worst points do not coincide, so their sum, 2.19%,
is an upper bound and leaves at least 0.81% of the 3%.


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

The figures come from the static IR analysis of the top in the release 1.0
sign-off run (``runs/r11_release.rst``, layout of ``5cb866b``). That analysis
solves each rail at the workload's power of 246.63 mW from the top's power
report (``power_mw``, of which 238.55 mW are macros: 28.87 mW for each
partition from its own run and about 7.7 mW for each lag memory) at 0.7 V, so
each rail carries 352.33 mA. Each rail is fed at its 1,290 points of
``signoff/breezeway_acs.bumps.toml``, three along every M9 strap of the rail
below each bump pad, which are held at the ideal supply. The analysis writes
the current through each of its resistors, a segment of a wire between two
nodes or a via, as a magnitude. ``make current-density`` reads those tables
with ``scripts/current_density.py`` and writes
``build/current_density/breezeway_acs.txt`` and ``acs_channel.txt``.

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
differ from its 352.33 mA by more than 0.2%. On this layout they add up to
352.329 mA on VDD and 352.328 mA on VSS. Three broken inputs in
``tests/cases/current_density_*`` must fail first: current tables cut short,
a bump plan with one bump dropped, and a VDD table in which the segments at
the southmost fed point of every lower-row bump carry nothing (281.0 mA then
reach the bumps).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Worst figure
     - VDD
     - VSS
   * - M9 strap, 0.48 µm
     - 1.611 mA, 3.36 mA/µm
     - 1.482 mA, 3.09 mA/µm
   * - M8 strap, 0.48 µm
     - 1.245 mA, 2.59 mA/µm
     - 1.173 mA, 2.44 mA/µm
   * - Top's M5 strap, 0.12 µm
     - 0.153 mA, 1.27 mA/µm
     - 0.110 mA, 0.92 mA/µm
   * - Partition's M5 pin, 0.12 µm
     - 1.228 mA, 10.2 mA/µm
     - 1.199 mA, 10.0 mA/µm
   * - M8 to M9 array, 16 cuts
     - 0.951 mA, 0.059 mA a cut
     - 1.006 mA, 0.063 mA a cut
   * - Stack on the top's M5, 2 cuts a level
     - 0.204 mA, 0.102 mA a cut
     - 0.184 mA, 0.092 mA a cut
   * - Stack on a partition pin, 6 cuts a level
     - 0.956 mA, 0.159 mA a cut
     - 0.973 mA, 0.162 mA a cut
   * - M4 to M5 array, 2 cuts
     - 0.165 mA
     - 0.142 mA
   * - M2 to M3 and M3 to M4 arrays, 3 and 2 cuts
     - 0.086 mA
     - 0.076 mA
   * - Bump, worst
     - 31.19 mA
     - 31.54 mA
   * - Bump, mean
     - 12.58 mA
     - 12.58 mA
   * - Bump, least
     - 4.89 mA
     - 4.92 mA
   * - All 28 bumps
     - 352.33 mA
     - 352.33 mA

The worst M8 and M9 segments and M8 to M9 arrays lie beside the fed points of
bumps in the lower row, above the lag memories, where the straps take a
bump's current within a few µm. On VDD all three are at the bump of
x = 562.15 µm. On VSS the M9 segment and the array are at 637.15 µm and the M8
segment at 487.15 µm.

In this analysis each partition is drawn at the middle of each of its M5
pins, which its abstract presents to the top, so its 41.24 mA come down the
stacks onto the pins and run along every pin to its middle. This is
pessimistic for the drop and concentrates the current. The worst pin segment
and the worst stack onto a pin are both next to the middle of a pin, at
y = 67.2 µm, whereas the partition draws its current along the whole length of
its pins. The partition's own analysis feeds its net over the whole of its
pins, so its M5 carries no current along its length there. Its worst arrays
are those from the ring banks' M4 bars to the M5 straps, 0.134 mA on VDD and
0.129 mA on VSS.

The bump currents follow the lag memories, which the lower row covers (x, the
bump's column, in µm):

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
9   237.15  upper    9.9       11.4
10  262.15  lower    11.4      9.9
11  287.15  upper    9.8       11.0
12  312.15  lower    11.4      9.8
13  337.15  upper    9.8       11.7
14  362.15  lower    13.2      9.5
15  387.15  upper    7.9       19.1
16  412.15  lower    18.8      6.4
17  437.15  upper    4.9       16.2
18  462.15  lower    30.6      5.9
19  487.15  upper    5.6       27.1
20  512.15  lower    17.4      5.8
21  537.15  upper    7.7       31.5
22  562.15  lower    27.6      6.9
23  587.15  upper    5.6       16.7
24  612.15  lower    31.2      5.8
25  637.15  upper    5.8       27.8
26  662.15  lower    22.8      4.9
27  687.15  upper    5.6       19.9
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
     - 507.2 ps
     - 351.0 ps
   * - ``lane0_clk`` to ``lane7_clk``
     - each lane's PHY, 137.5 MHz, south edge
     - 105.8 ps at most
     - 66.5 ps at most
   * - ``apb_clk``
     - chip APB, 100 MHz, east edge
     - 117.4 ps
     - 71.1 ps

Insertion is the latest arrival at any register or memory clock pin of the
block, from flat timing of both levels with extracted parasitics (for
``apb_clk``, from the top's final report, since only the top has its
registers). The core
clock's skew over the whole block is 70.3 ps at SS. All ten clocks are
asynchronous to each other in ``func``. In ``shift`` every clock port carries
the tester's 100 MHz shift clock with one phase, and the chip must deliver
that phase to all ten ports.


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

The scan shift simulation of the project flushes every chain of the placed
netlists and checks these lengths and polarities.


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
(``runs/r13_exception_proofs.rst``).


Status
======

Both levels are signed off. The README names the release, the run that signed
it off and its record in ``runs/``. Some figures rest on views that are
estimates. The lag memories (``fakeregfile_128x64``) and ring banks
(``fakeram7_128x64``) have a typical view only, which serves at every corner
with twice the cells' derate, and their power is that view's plus the 1.5 mW
that the specification assumes for each SRAM. Timing through the memories,
power and IR drop are therefore estimates. What is still open is listed in the
README.
