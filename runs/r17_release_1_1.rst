Release 1.1
===========

Release 1.1 gates the clock pins of the sixteen lag memories with their read
and write enables, as an ECO on the routed top of release 1.0.1
(``doc/plan.rst``, Release 1.1, and ``r16_eco1_gates.rst`` for the place of
the gates). Two runs decided it: a whole sign-off of the ECO configuration
with ``--record`` on the ECO layout in the working tree, which wrote its rows
of ``signoff.csv``, and the release run of commit ``ba85c70``.

Release run
-----------

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release``
ran on a fresh clone of ``ba85c70`` with an empty ``build/`` from 02:31 to
05:01 (150 minutes, exit status 0). It rebuilt release 1.0.1's partition and
top from synthesis to GDS with their unchanged scripts, wrote and read back
the release 1.0.1 hand-off, ran the floorplan and bump-plan checks,
synthesized the patched RTL and proved it equal to its netlist, ran the ECO
stage on the rebuilt top, listed its changes, wrote and read back the release
1.1 hand-off, then signed off the three configurations one at a time under the
release bars and ran the own target scripts on both tops::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    build/handoff/MANIFEST.csv: 18 files, commit ba85c70621101b61dcf1a50d17c059c5745d9c16
    build/handoff_eco1/MANIFEST.csv: 18 files, commit ba85c70621101b61dcf1a50d17c059c5745d9c16, release 1.1
    cells added 32, removed 0, resized 0, moved 0; fill and decap cells changed 769

The top's ``record`` check found the figures of release 1.0.1 in
``signoff.csv``, and the ECO's found those of the run below. The rebuilt
release top and the ECO layout are byte for byte those of the run below
(the same SHA-256 of both ``final.def`` files and of the patched netlist).
Every figure of the three sign-offs equals that of the runs they were recorded
from, for example on the ECO::

    figures: bench_block_cycles=8192 synth_cells=9996 ... power_mw=161.19 period_ns=0.88889
      setup_slack_ns=0.032978 hold_slack_ns=0.00488

The own target scripts passed on both tops: latency (6 cycles), Vt mix (0.0%
SLVT at both tops, 4.2% in the partition), the four-state reset simulation of
release 1.0.1, scan shift through all chains of both tops with every lag
memory clock pin rising on each shift edge of the ECO, clock figures with
32 of 32 memory clock pins timed on the ECO (largest change +21.7 ps at SS and
+11.5 ps at FF), Gray buses, flat timing of both modes (``core_clk`` on the
ECO: setup +15.1 ps at SS, hold +5.6 ps at FF), channel widths, the exception
proofs, the current figures and the floorplan checks. The ``latency-eco1`` and
``reset-x-eco1`` targets, on the synthesized and RTL patched design, are not
called by ``make signoff`` at ``ba85c70``, and were run in the same clone
after it, with the same build, and passed::

    latency: 6 to 6 core cycles including the lag-memory write, limit 7: pass
    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output

They also run in ``make ci``.

Sign-off of the ECO layout with --record
----------------------------------------

``signoff run signoff/breezeway_acs_eco1.toml --record -j 10`` ran in the
working tree at ``1bac2f1``, whose sign-off configurations, patch, ECO stage,
constraints and design descriptions are those of the release commit
``ba85c70``, on the ECO layout that ``make eco1-layout FLOW_THREADS=6`` built
from the released top. The partition's views and its sign-off report were
those of ``r15_release.rst``. The run took 57 minutes::

    SIGNOFF PASS breezeway_acs_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_block_cycles=8192 synth_cells=9996 die_area_um2=97804 ... power_mw=161.19
      period_ns=0.88889 setup_slack_ns=0.032978 hold_slack_ns=0.00488

The bench, coverage and mutants ran on the patched RTL, equivalence compared
the ECO layout's netlist with the synthesized patched RTL and the rtl check
with the patched RTL, and the frozen check compared it with the released top::

    PASS  frozen       5 of 5 items passed
    cells_added 32, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 124

The sign-off counts 124 rerouted nets where ``scripts/eco_changes.py`` counts
92 with changed wires and 32 new ones.

Before and after
----------------

Release 1.0.1's figures are those of its sign-off with ``--record`` on the
layouts of ``r15_release.rst``. The slacks are the sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Top power, workload run
     - 246.72 mW
     - 161.19 mW
   * - Lag memories (16), clock pins and leakage
     - 99.08 mW
     - 13.76 mW
   * - Memory clock gates (32 ``ICGx8DC``)
     - none
     - 0.10 mW
   * - Macro clock buffers (16 ``BUFx16f``)
     - 0.63 mW
     - 0.30 mW
   * - Other cells of the top
     - 7.44 mW
     - 7.44 mW
   * - Partitions (4, from their own run)
     - 115.60 mW
     - 115.60 mW
   * - Added SRAM power (16 lag memories at 1.5 mW)
     - 24.0 mW
     - 24.0 mW
   * - Static IR drop, VDD and VSS (top, at the bump array)
     - 1.661%, 1.656%
     - 1.661%, 1.656%
   * - Current per rail
     - 352.46 mA
     - 230.26 mA
   * - Setup, func, SS, TT, FF
     - +33.0, +179.9, +245.4
     - +33.0, +180.0, +245.5
   * - Hold, func, SS, TT, FF
     - +32.1, +17.3, +8.6
     - +32.1, +17.3, +4.9
   * - Setup, shift, SS, TT, FF
     - +496.0, +594.6, +648.8
     - +496.0, +594.6, +648.8
   * - Hold, shift, SS, TT, FF
     - +32.1, +17.3, +8.6
     - +32.1, +17.3, +4.9
   * - Core insertion, top registers and memories, SS and FF
     - 507.2 ps, 351.0 ps
     - 513.5 ps, 349.7 ps
   * - Core skew, top, SS and FF
     - 69.9 ps, 69.8 ps
     - 57.5 ps, 58.8 ps
   * - Core skew, block-wide (flat), SS and FF
     - 70.3 ps, 69.8 ps
     - 76.6 ps, 58.8 ps
   * - Lag-memory clock pins, arrival change, SS and FF
     - 
     - +5.6 to +21.7 ps, -7.8 to +11.5 ps
   * - Worst enable setup at SS, read and write
     - +116.0 ps, +326.9 ps (at the macro)
     - +77.8 ps, +272.4 ps (at the gate)
   * - Cells added, removed, resized, moved
     - 
     - 32, 0, 0, 0

The power groups come from the sign-off's power of each instance
(``power/instances.tsv``), grouped by cell and name. The lag memories' clock
pins fell from 96.9 mW to 11.6 mW, as the plan derived from the ports' share
of enabled cycles on the workload run (12.0%). The drop did not move, because
the top's worst point lies at the middle of ``u_channel0``'s supply pins,
where the partitions' current comes down, and the partitions are unchanged.
The new worst hold at FF, +4.9 ps, is at ``wdata_in[4]`` of bank 2 of
channel 0, whose ``wclk`` now arrives 11.3 ps later at FF than in the
release. The insertion and skew figures come from ``make clock-figures-eco1``,
and the enable slacks from the ECO stage's report.

The project's own scripts on the ECO layout (``OWN_CHECKS_ECO1`` and
``latency-eco1``, ``reset-x-eco1``) passed in the working tree: Vt mix 0.0%
SLVT at the top, scan shift through all eight chains with every lag memory's
``rclk`` and ``wclk`` rising on each shift edge, clock figures with 32 of 32
memory clock pins timed, Gray buses, flat timing of both modes, channel
widths, the exception proofs, the current figures, the floorplan check on the
routed database, latency 6 cycles and the four-state reset simulation.
