Sign-off of the partition
=========================

``signoff run signoff/acs_channel.toml --record`` at commit ``5be7124`` gave
SIGNOFF PASS, with every check passed or not applicable, and wrote the
partition's row of ``runs/signoff.csv``. The layout it judged was built by the
flow of ``b7e594e``. The run took 31 minutes on eight threads.

::

    PASS  slack        39 of 39 items passed, 185 s
    PASS  crossings    8 of 8 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  routing      6 of 6 items passed, 300 s
    PASS  drc          3 of 3 items passed, 1233 s
    PASS  gatesim      20 of 20 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1675 s
    SIGNOFF PASS acs_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ===================  =====================
Figure                                 Value                Limit
=====================================  ===================  =====================
Worst setup slack, every mode/corner   +20.3 ps             0
Worst hold slack, every mode/corner    +9.9 ps              0
Synthesized cells                      24,804               52,000
Die                                    93.64 by 121.50 µm
Utilization after global placement     52.6%                52%
Utilization of the final layout        53.7%
Power on the workload run              28.87 mW
Static IR drop                         0.53%                1%
Router and DRC violations              0                    0
Block cycles (bench)                   8,192                8,192
=====================================  ===================  =====================

Two runs before this one failed. The first failed its gate
simulation from an all-ones start, because the top's assertions fired at
time zero before any reset (``b88afbb``, ``3c85cb6``, ``d5390b8``), its structure
check on the unlisted scan lockup latches, its crossings check on 422
unlisted crossings (``21bc5ad``), and its shift-mode slack on the reset
ports, whose 4.5 ns input delay counted into their 800 ps bound, and on
Gray pointers whose hold checks met only tree skew (``21bc5ad``,
``c565753``). The run after those fixes failed only the record check, which
this run answers.

The partition's own mutant draw left six survivors that ``mutants.rst``
lists and that still need tests.
