Proofs of the exceptions inside one clock
=========================================

The sign-off's exceptions check passed at both levels in the release run
(``r11_release.rst``), but at the top it left two exceptions to the project,
because their paths start and end on one clock and the timer cannot tell
whether they are false::

    not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths
    inside one clock, at constraints/breezeway_acs.func.sdc:122, constraints/breezeway_acs.func.sdc:131

These are the setup false path through the partitions' ``scan_out`` pins and
the hold false path from the lockup latches. Neither had a proof. Both levels
have more exceptions of the same kind that the sign-off did not name: the
setup false paths from ``scan_in`` and to ``scan_out``, the bounds on the reset
ports, whose input delays name the clock of their synchronizers, and at the
top the bounds on the partitions' reset pins.

``scripts/check_exceptions.py`` now proves each of them on the final netlist
of its level and checks the clocks of every crossing (``doc/integration.rst``,
Exceptions). ``make exception-proofs`` ran from commit ``a0cacfb`` on the
final netlists of the release layouts (``build/timing/*/final.v`` of the r11
run, linked into the work tree) and exited with status 0 in 18 s. It first
ran the two cases, whose FAIL lines matched those kept in the cases, then the
script on each level::

    build/timing/acs_channel/final.v: 18 exceptions
    PASS func:93 set_max_delay -ignore_clock_latency 800 -from [get_cells -quiet scan_lockup_*]
         lockup latches, between clocks: 4 latches
    exception proofs of acs_channel: pass
    build/timing/breezeway_acs/final.v: 33 exceptions
    PASS func:122 set_false_path -setup -to [get_ports {scan_out*}]
         scan outputs, 7 of 8 within one clock: 8 ports timed on core_clk
         scan_out[0] apb_clk to core_clk, from u_apb_bridge.wake_count[2]$_SDFFE_PP0P_
    PASS func:127 set_false_path -setup -through [get_pins {u_channel*/scan_out*}]
         partition scan outputs, within one clock: 8 pins
    PASS func:137 set_false_path -hold -from [get_cells -quiet scan_lockup_*]
         lockup latches, 8 of 9 within one clock: 9 latches
    exception proofs of breezeway_acs: pass

The constraints of ``a0cacfb`` carry one comment line above each exception
inside one clock, naming what the check shows for it, and no other change.
The sign-off's exceptions check was run alone on them and the same layouts
(``signoff run signoff/NAME.toml --only exceptions -j 3``). It passed at both
levels with the figures of the release run, 23 exceptions on 194 endpoints in
the partition and 38 on 362 at the top, and its note now names the two lines
that ``make exception-proofs`` covers::

    PASS  exceptions   3 of 3 items passed, 498 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
            paths inside one clock, at constraints/breezeway_acs.func.sdc:127, constraints/breezeway_acs.func.sdc:137

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Exception
     - Level
     - Within one clock
     - Found on the release layouts
   * - No setup check from ``scan_in``
     - both
     - all ports
     - 2 ports reach lockup latches and scan inputs in the partition, 8 ports
       reach the partitions' ``scan_in`` at the top, all on ``core_clk``
   * - Reset ports bounded
     - both
     - all ports
     - 3 synchronizers in the partition and 2 at the top, each on its port's
       clock, and the four ``core_rst_n`` pins of the partitions
   * - Partition reset pins bounded
     - top
     - all 12 pins
     - each pin driven through buffers by the reset port of its clock
   * - No setup check to ``scan_out``
     - both
     - 2 of 2, 7 of 8
     - ``scan_out[0]`` of the top comes from a flip-flop on ``apb_clk``
   * - No setup check through partition ``scan_out``
     - top
     - 8 of 8
     - every load is a lockup latch's D pin
   * - Lockup latches bounded
     - both
     - 0 of 4, 8 of 9
     - the partition's latches join ``core_clk`` and a lane clock, and the
       top's ``scan_lockup_0_1`` joins ``core_clk`` to ``apb_clk``
   * - Crossings
     - both
     - none
     - 3 pairs in the partition and 6 at the top in each mode, every cell on
       the clock named, and in ``shift`` every capture an unused D pin

Checks of the script
--------------------

The script reads each mode's SDC, resolves the variables that its exceptions
use, and fails on an exception that it has no proof or crossing for, on a
netlist or SDC that it cannot read, on a proof with no object to act on (no
lockup latch where the constraints expect them, no ``scan_in`` port, no
synchronizer), and on a proof whose case analysis is missing from ``func``.
Two cases in ``tests/cases/`` must fail first, each with exactly the FAIL
lines that it keeps:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Faults
     - FAIL lines
   * - ``exception_scan_leaks``
     - At the top, a lockup latch that also drives a functional flip-flop's
       D through a buffer, and a partition ``scan_out`` that drives another
       one's D through an inverter
     - The latch and the pin, each with the flip-flop it reaches, on both
       exceptions of the latches and on the one through the pin
   * - ``exception_unproved``
     - In a partition, ``core_rst_n`` clearing a flip-flop past its
       synchronizer, a chain that passes from ``core_clk`` to a lane clock
       with no lockup latch, and a multicycle path that no proof lists
     - The flip-flop reached by the reset, no lockup latch, and the unlisted
       multicycle path

Each case was also run with its faults taken out, and passed. On a copy of the
partition's final netlist in which one functional D pin of the correlator was
connected to the output of ``scan_lockup_0_1``, the script failed on both
exceptions of the latches and named that flip-flop.

Not checked
-----------

- The last flip-flop of a chain keeps its functional data in ``func``, so the
  setup false path to ``scan_out`` also rests on the chip not sampling
  ``scan_out`` in that mode, which no netlist can show.
- The top SDC's reason for the lockup latches said that they join two
  asynchronous clocks. At the top 8 of the 9 latches join ``core_clk`` to
  ``core_clk`` (a partition's ``scan_out`` to the top's part of the chain), so
  their exception rests on the proof that their loads are scan inputs, and
  not on the clocks. The comment was then corrected to say so, with no change
  to a command.
- The scan proofs rest on the scan flip-flop taking SI only while SE is 1,
  and the reset proof on the AO22 bypass passing its test input only while
  ``test_mode`` is 1. The script takes both from the cells' pin names and
  does not read their Liberty functions.
- Objects are found by the names in the constraints (``scan_lockup_*``,
  ``u_reset_sync_*``, ``u_bypass.u_select``). A renamed cell makes a proof
  fail, and a latch that is not named ``scan_lockup_*`` is not looked at.
- The run used the netlists of the release layouts, not a new
  ``make signoff``, and no other sign-off check was rerun.
