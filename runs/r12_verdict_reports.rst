Verdicts kept in report files
=============================

The router does not flush its standard output at exit. A script that prints
its FAIL line and then exits can therefore leave a log without that line,
while the exit status still fails the target. The timing scripts, the
hand-off read-back and SDC writer, the floorplan checks and the ECO's final
timing now write their verdict and failing rows to a report file, close it
and flush standard output before they exit. The Makefile prints each report
into the make log on success and on failure.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Script
     - Verdict before
     - Verdict after
   * - ``load_timing.tcl`` (clock figures, Gray buses, flat timing)
     - Report file on a finished run, FAIL of an early stop in the log alone
     - Report file on every exit once the report is started, standard output
       flushed on every exit
   * - ``handoff_check.tcl``
     - Log alone
     - ``build/handoff-check/LEVEL.MODE.txt``
   * - ``handoff_sdc.tcl``
     - Log alone
     - ``build/flow/LEVEL/handoff_MODE.txt``
   * - ``check_helpers.tcl``
     - Log alone, Tcl error on a fault
     - ``check.txt`` in the level's reports, exit 1 on a fault
   * - ``eco.tcl``
     - Figures in the report, verdict in the log alone
     - Figures and verdict in ``eco_MODE_final.txt``

Runs
----

All runs used commit ``5468d6f`` on the final layouts of release 1.0
(``r11_release.rst``, commit ``161aa82``), whose databases, netlists,
extractions and hand-off views were linked into ``build/``. Timing runs had
three threads (``TIMING_THREADS=3``, ``FLOW_THREADS=3``). Every report of
clock figures, Gray buses and flat timing is identical to the release's.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Command
     - Status
     - Lines printed from the reports
   * - ``make -k clock-figures gray-spread flat-timing``
     - 0
     - The two Gray-bus cases and ``flat_timing_fast_core`` failed first, as
       they must, then ``no figures over their limits`` at all three clock
       runs and both Gray-bus runs, and ``no negative worst slacks`` in both
       modes
   * - ``make handoff-check``, after the four hand-off SDC targets
     - 0
     - The three broken views failed first, then ``views read back`` for both
       levels and modes. The four SDCs are identical to the release's
   * - ``make check-acs_channel check-breezeway_acs``
     - 0
     - ``floorplan check of acs_channel: all checks pass`` and the same for
       ``breezeway_acs``
   * - The two final ECO runs of the recipe at each level
     - 0
     - ``eco: func mode meets setup and hold at every corner on the final
       database``, the same for shift, with the release's figures

The new case prints this from its report, and both lines of its
``fail.txt`` were found in its log::

    core_clk           -73.80     146.99      32.64       8.83
    FAIL flat_timing_func of flat: 1 negative worst slacks

Bad inputs
----------

Each of these runs had to fail, and did, with its FAIL lines in the make
log from the report.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Lines printed
   * - ``check-acs_channel`` with ``CORE_UTILIZATION=40``
     - ``FAIL utilization is 52.6%, not within 1 point of 40%`` and
       ``FAIL floorplan check of acs_channel: 1 faults``
   * - Final ECO run of ``acs_channel`` on the case's constraints
       (``core_clk`` at 800 ps)
     - ``func slow setup -73.8 ps`` and
       ``FAIL eco: func mode misses setup or hold on the final database``
   * - Hand-off SDC from a copy of ``acs_channel.func.sdc`` that sources a
       second file
     - ``FAIL ... acs_channel.func.sdc sources ... extra.tcl``
   * - ``flat_timing_fast_core`` with ``core_clk`` at 1,000 ps
     - The run passed, so the target failed on its expected failure
   * - ``flat_timing_fast_core`` with a ``fail.txt`` pattern for a negative
       ``lane0_clk`` row
     - ``no line of build/timing/.../flat_timing.log matches ^lane0_clk ...``,
       and the target failed

The last two were temporary case folders and were not committed.

Not checked
-----------

- The loss itself was not seen here. The scripts of ``19ce677`` on the
  ``flat_timing_fast_core`` input, and a short script that prints a FAIL line
  and exits, both kept the line in a redirected log.
- The whole ECO recipe and ``make signoff`` were not run. The ECO's two final
  runs went through a one-off rule that holds the recipe's own lines.
- A Tcl error that stops a script outside its own checks still leaves no
  report. The Makefile then prints the FAIL lines or the tail of the log.
- ``eco.tcl`` and ``check_helpers.tcl`` lie in ``flow/common/``, whose
  scripts are hashed into the layout stamps, so the next layout run starts
  again from the floorplan, although no command that writes the database
  changed.
