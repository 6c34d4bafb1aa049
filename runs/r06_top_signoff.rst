Sign-off of the top
===================

``signoff run signoff/breezeway_acs.toml --record`` at commit ``196181d`` gave
SIGNOFF PASS on the top's layout from the flow of ``b7e594e``, with the
partition's SIGNOFF PASS of ``r04_partition_signoff.rst`` on the same GDS and
RTL, and wrote the top's row of ``runs/signoff.csv``. The run took 55 minutes
on eight threads, 54 of them in the DRC deck, which ran on 196 of the die's
980 windows.

::

    PASS  slack        39 of 39 items passed
    PASS  crossings    10 of 10 items passed, 502 s
    PASS  ir           2 of 2 items passed, 1076 s
            note: static, with ideal supplies: VDD over its 65 pin shapes on M9; VSS over its 65 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 2159 s
    PASS  drc          3 of 3 items passed, 3230 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS breezeway_acs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =======================  ===========================
Figure                                 First run (r03)          This run
=====================================  =======================  ===========================
Worst setup slack, every mode/corner   +55 ps                   +57.5 ps
Worst hold slack, every mode/corner    -281.7 ps (shift)        +9.8 ps
Static IR drop (VDD)                   3.56%                    1.64%
DRC markers beyond stock rules         839                      0
Crossings without an entry             83                       0
Exceptions matching no path            20 of 46                 0 of 38
Clock latency, skew at own registers   439 ps, 62 ps            432 ps, 50 ps
Placed cells (top's own)               20,310                   20,211
Power on the workload run              246.5 mW                 246.5 mW
=====================================  =======================  ===========================

The drop of 1.64% is taken with every M9 supply pin of the top as a feed
point. The chip's bump positions are not known to the block, and the drop
with feed points at a realistic bump pitch has not been measured.

Feed points at the bump plan
----------------------------

The sign-off feeds a grid over all its top-layer pins unless its
configuration gives feed points, and that shows little. The top's
configuration now takes them from ``scripts/bump_sources.py``: each rail has
a bump every 50 µm along the strip, in two rows at 35 µm and 105 µm, VDD and
VSS interleaved 25 µm apart, each on a 16 µm pad that lands on the M9 straps of
its rail beneath it (126 points on VDD, 114 on VSS).
``signoff run --only power,ir`` then read::

    fail drop/VDD: 3.9524 % (at most 2), 27.7 mV at u_channel2 (244.824, 67.23)
    fail drop/VSS: 5.5496 % (at most 2), 38.8 mV at slice[3].u_accumulator.bank[2].u_lag_memory.u_macro (693.972, 23.04)

The block draws 246.5 mW on 0.098 mm², about 2.5 W/mm², so a 50 µm bump
pitch a rail leaves too little metal between the bumps and the partitions'
straps. The worst VSS point lies 44 µm from the nearest VSS bump at the east
end of the strip. Both rows stand in ``signoff/pending``. The top is not
signed off until its grid on M8 and M9 carries more metal, or the chip gives
the block a denser bump plan.
