Release 1.0
===========

``make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone
of ``5cb866b`` with an empty ``build/``, from 16:40 to 18:22 (101 minutes,
exit status 0). ``--release`` applies the release bars, under which nothing
may be open. Both levels were rebuilt to GDS by the same flow as in
``r08_release_signoff.rst``, and the ECO stages again changed no cell::

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own target script passed in the same run. The top's DRC deck took
3,608 s on six threads, its mutants 2,781 s and its static IR drop 1,993 s.

The clone was then checked out at ``161aa82``, whose changes since ``5cb866b``
touch no RTL, constraint, flow script or sign-off configuration: they add the
hand-off's manifest and read-back, the Gray-bus checks with their two failing
cases, a summary line at the end of each bench run, and records and
documents. On the same layouts ``make handoff gray-spread`` passed in 2
minutes::

    build/handoff/MANIFEST.csv: 18 files, commit 161aa823fd071f95d4e6839fc2178974b63003fe
    build/handoff/breezeway_acs.gds: 4 copies of acs_channel, 157 cells and 244561 shapes as in build/handoff/acs_channel.gds
    handoff-check breezeway_acs func: views read back
    handoff-check breezeway_acs shift: views read back
    gray_spread of flat: no figures over their limits

The three broken views and the two broken Gray-bus inputs failed first, as
they must. The bench with its summary line was run in the sign-off's bench
and gate-level checks for ``runs/r10_bit_exact.rst``, not in this release run.
