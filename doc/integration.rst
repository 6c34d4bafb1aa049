===============================
Breezeway-ACS Integration Notes
===============================

The block is delivered as one hard macro, ``breezeway_acs``, of 699.30 µm by
139.86 µm with its origin at the lower-left corner of the die. It holds the
four ``acs_channel`` partitions and the top region, routes its signals on M1
to M7 and carries its supply grid on M8 and M9. Its ports, registers and
frames are specified in ``doc/interface.rst``, and its floorplan and budgets in
``doc/plan.rst``.


Views
=====

``make handoff`` writes the views of both levels to ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``breezeway_acs.gds``
     - Layout of the block, the partitions merged in
   * - ``breezeway_acs.lef``
     - Abstract: outline, pins, and obstructions on every layer it uses
   * - ``breezeway_acs_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing views at SS 0.63 V 100 C, FF and TT, each written in a session
       with that corner alone
   * - ``breezeway_acs.v``, ``breezeway_acs.spef``
     - Netlist and extracted parasitics of the top, with the partitions as
       instances of ``acs_channel``
   * - ``acs_channel.*``
     - The same views of the partition
   * - ``*.func.sdc``, ``*.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes for each level

The timing views carry the latency of the block's own clock trees and no
source latency. They are written from constraints without
``set_driving_cell``, so the chip's timing adds the delay of whatever drives
each clock port.


Pins
====

The lane pins of each channel lie on the south edge below its partition, the
readout pins at the east end of the north edge, and the APB, clock, reset and
scan pins on the east edge. Pins are on M5 on the south and north edges and on
M4 on the east edge. No chip wiring may cross the block below the bump pads,
since the supply grid covers M8 and M9.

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
     - 12.6 mA on average at the workload's 246.5 mW and 0.7 V, more above
       the lag memories in the east 300 µm

Both rails thus have a bump near each end of the strip. The static drop of the
block at this plan is given in the README's table of targets, and it is
within the block's 2% share of the chip's 3% for each rail only with these
bumps. The partitions' 1% share is taken at their own M5 pins.
