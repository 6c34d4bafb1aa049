Placed timing of both levels
============================

The partition was placed from commit ``9b0ffd9`` in a clean clone (four
threads), and its placed database was timed at the slow corner with the
placement estimate of the wires, ideal clocks, 5% derates and the setup
uncertainty of the constraints. The top was timed the same way on its placed
database from the flow's working tree of the same hour, with the partition's
slow timing view.

Scan crossings
--------------

The partition's worst setup path was not a functional one::

    u_even_buffer.input_open$_SDFF_PP0_/SI  661571.31  661843.00  -271.69 (VIOLATED)
    u_odd_buffer.input_open$_DFF_P_/SI      661571.06  661843.88  -272.81 (VIOLATED)

The stitched chains pass from the core tree to a lane tree through a lockup
latch, and the latch's path to the next scan input joins two asynchronous
clocks, which the timer closed over their nearest common edge. The func
constraints now give these paths the crossings' 800 ps bound without a hold
check (``6537abf``), and the scan ports' setup checks are dropped in func
mode, where ``scan_en`` holds every scan flip-flop on its functional input
(``fe3ecb7``).

Partition
---------

================================  ==========  ==========
Figure at SS, placed              Before      After
================================  ==========  ==========
Worst setup slack, all groups     -272.8 ps   +49.3 ps
Worst setup slack, ``core_clk``   +49.3 ps    +49.3 ps
Setup TNS                         -544.5 ps   0
Worst hold slack                  -81.3 ps    -81.3 ps
Utilization after placement       52.6%       52.6%
================================  ==========  ==========

The worst ``core_clk`` path is a lane's multiply and pre-accumulation in the
lag engines (``g_engine[2]`` partial sum bit 13). The hold misses are the lane
inputs, whose minimum input delay is -100 ps against a lane clock that is
still ideal. Hold is repaired after the clock tree.

Top
---

The top's worst functional paths were the accumulators' 32-bit adds::

    slice[2].u_accumulator.write_data[63]$_DFF_P_/D  822.29  936.12  -113.82 (VIOLATED)

The path is the regfile's 240 ps clock-to-output with its 10% derate, 130 ps
of wire to the accumulator, the bank select, and an add that synthesis had
built as a ripple of majority gates for area (515 ps). The top is now
synthesized for speed with LVT and RVT cells only, which the estimate puts at
690 ps against 889 ps. Offered SLVT cells as well, the same build took 24% of
them, too near the 25% limit before any repair. The top was not placed again
with this netlist in this record.
