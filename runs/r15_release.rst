Release 1.0.1
=============

Release 1.0.1 is commit ``3aa5d0f``, and its sign-off ran on that commit
itself. ``make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release`` ran on a
fresh clone of ``3aa5d0f`` with an empty ``build/`` from 20:57 to 22:52 (115
minutes, exit status 0). It rebuilt both levels from synthesis to GDS with
their ECO stages, wrote and read back the hand-off views, ran the floorplan
checks and the bump-plan check, then ``signoff run`` on each level under the
release bars, in which nothing may be open, and then every own target
script::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From release 1.0 (``161aa82``) to ``3aa5d0f`` the RTL, the layout commands
and the sign-off configurations are unchanged. The changes are the bench's
fixed lane offsets and its edge-exact check of a core reset
(``r14_bit_exact.rst``), report files for the verdicts of the timing, clock,
ECO, floorplan and hand-off scripts (``r12_verdict_reports.rst``), the proofs
of the exceptions inside one clock with comments beside them in the
constraints (``r13_exception_proofs.rst``), the current-density figures, and
documents.

Results
-------

Neither level needed an ECO repair. The final ECO sessions read the same
slacks as in ``r11``, for example on the partition::

    func   slow  setup     15.1 ps
    func   fast  hold      10.1 ps
    eco: func mode meets setup and hold at every corner on the final database
    eco: shift mode meets setup and hold at every corner on the final database

Every figure of the sign-off equals that of ``r11`` except power, which comes
from the workload run and moved with its new lane delays:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r11 (release 1.0)
     - r15 (release 1.0.1)
     - Change
   * - Partition power, workload at TT
     - 28.870 mW
     - 28.896 mW
     - +0.09%
   * - Top power, workload at TT
     - 246.63 mW
     - 246.72 mW
     - +0.04%
   * - Top static IR drop, VDD and VSS
     - 1.661%, 1.656%
     - 1.661%, 1.656%
     - none
   * - Partition static IR drop, VSS
     - 0.530%
     - 0.530%
     - none
   * - Setup and hold, partition and top
     - +20.3, +9.9, +33.0, +8.6 ps
     - +20.3, +9.9, +33.0, +8.6 ps
     - none
   * - Mutants caught, partition and top
     - 26/30, 20/20, 28/30, 19/20
     - 26/30, 20/20, 28/30, 19/20
     - none

The own target scripts passed, with these lines among others::

    acs_channel: 1792 partial-sum register bits reach psum_data through 2 to 2 registers
    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output
    SCAN-SHIFT PASS: 2 chains flushed in 3142 shifts
    SCAN-SHIFT PASS: 8 chains flushed in 3447 shifts
    clock_figures of flat: no figures over their limits
    gray_spread of flat: no figures over their limits
    flat_timing_func of flat: no negative worst slacks
    flat_timing_shift of flat: no negative worst slacks
    channel widths: 0 of 11 outside 0 to 12 um
    exception proofs of acs_channel: pass
    exception proofs of breezeway_acs: pass
    VDD bumps carry 352.462 mA of the rail's 352.463 mA
    VSS bumps carry 352.462 mA of the rail's 352.463 mA

Each of these scripts first failed on its broken inputs in ``tests/cases/``,
as the targets require. The hand-off was written and read back at the same
commit::

    build/handoff/MANIFEST.csv: 18 files, commit 3aa5d0f436bb0b82c2942c1e22797432c976d23c
    handoff-check breezeway_acs func: views read back
    handoff-check breezeway_acs shift: views read back

The top's DRC deck took 4,019 s on six threads, its mutants 3,262 s and its
static IR drop 1,795 s.

The current figures of this run differ from those in ``doc/integration.rst``,
which come from the release 1.0 run, by the power alone: each rail draws
352.46 mA instead of 352.33 mA, the worst bump carries 31.19 mA (VDD) and
31.53 mA (VSS) as before, and every worst strap and via figure is the same to
the digits given there.

A failed attempt and the record
-------------------------------

A first run on a fresh clone of the same commit, with
``SIGNOFF_FLAGS="--release --record"``, built both layouts and then stopped
at each level with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off takes ``--record`` only in a run of its own. The release run
above was started again on a new clone without it. ``runs/signoff.csv`` was
then renewed by ``signoff run`` with ``--record`` at each level on the release
run's layouts, in the same clone, from 22:53 to 23:53::

    SIGNOFF PASS acs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Only the two power figures changed in the file (28.8696 to 28.8955 mW and
246.63 to 246.724 mW).

The CI script ``.ci/run`` was also run on a clean clone of ``3aa5d0f``
with an empty home folder and no other environment than ``PATH``, beside the
release run, and passed in 13.5 minutes.

Not checked
-----------

- The release run does not time the hand-off views at a chip level, and
  current density is compared with no limit, because the kit has none.
- Power and IR drop rest on the memories' typical views and the 1.5 mW that
  the specification assumes for each SRAM, so they are estimates.
