Release sign-off from a clean checkout
======================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``6246674`` with an empty ``build/``, from 14:38 to 16:04 (86 minutes,
exit status 0). It synthesized both levels, took the partition and then the
top through floorplan, placement, clock trees, routing, the ECO stage of both
modes and the final report to GDS, wrote the views and the hand-off, checked
the floorplan targets and the committed bump feed points, ran the sign-off of
the partition and then of the top, and ran the project's own target scripts.
The later commits change documents, the mutant record and the picture script
only. ``runs/signoff.csv`` is this run's record.

Verdicts::

    SIGNOFF PASS acs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breezeway_acs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The longest checks were the top's DRC deck (2,918 s), mutants (2,076 s) and
static IR drop (1,650 s), and the partition's mutants (1,712 s).

ECO stage
---------

Neither level missed setup or hold in either mode at either corner on its
routed database, so neither repair round changed a cell. The stage's final
timing of the top::

    func   slow  setup     27.6 ps      shift  slow  setup    492.2 ps
    func   slow  hold      32.6 ps      shift  slow  hold      32.6 ps
    func   fast  setup    245.7 ps      shift  fast  setup    647.2 ps
    func   fast  hold       8.8 ps      shift  fast  hold       8.8 ps

Figures
-------

=====================================  ===================  ===================
Figure                                 ``acs_channel``      ``breezeway_acs``
=====================================  ===================  ===================
Worst setup slack, every mode/corner   +20.3 ps             +33.0 ps
Worst hold slack, every mode/corner    +9.9 ps              +8.6 ps
Static IR drop (worst rail)            0.53%                1.66% VDD, 1.65% VSS
Power on the workload run              28.87 mW             246.63 mW
DRC markers beyond stock rules         0                    0
Router markers                         0                    0
Mutants (all, control)                 26 of 30, 20 of 20   28 of 30, 19 of 20
Coverage (lines, branches)             100%, 100%           100%, 100%
Die area                               11,376.8 µm²         97,804.1 µm²
=====================================  ===================  ===================

The top's IR drop is taken with feed points at the bump plan of
``doc/integration.rst`` and with each partition at the 28.87 mW of its own run.

Own target scripts
------------------

All passed, each also failing on its bad input where it has one::

    latency: 6 to 6 core cycles including the lag-memory write, limit 7: pass
    SLVT 4.2% of 25949 cells, limit 25%: pass        (acs_channel)
    SLVT 0.0% of 20964 cells, limit 25%: pass        (breezeway_acs)
    RESET-X PASS: 4586 core, 407 APB and 4480 lane edges, 22 register reads, no unknown output
    SCAN-SHIFT PASS: 2 chains flushed in 3142 shifts  (acs_channel)
    SCAN-SHIFT PASS: 8 chains flushed in 3447 shifts  (breezeway_acs)
    core_clk   block  24723  insertion  507.2  351.0  595
    core_clk   block  24723  skew        70.3   69.8  100
    gray_spread of flat: no figures over their limits  (worst 22.9 ps spread, 147.6 ps bit delay at SS)
    flat_timing_func of flat: no negative worst slacks (core_clk setup +15.1 ps SS, hold +8.8 ps FF)
    flat_timing_shift of flat: no negative worst slacks
    channel widths: 0 of 11 outside 0 to 12 um

In flat shift timing the worst setup slack of ``core_clk`` is 0.0 ps at the
slow corner, on paths from ``scan_in`` into the partitions' first lockup
latches, which borrow the time they need. The top's clock reaches the partition
pins at 295.1 ps of its 300 ps share. The block-wide skew of the core clock
rose from 54.6 ps (``r06``) to 70.3 ps, set by the top's own registers (69.9 ps),
and stays under the 100 ps limit.

Global routing left the partition 2 tracks over the reduced capacity, on one
gcell edge short of real tracks, which detailed routing resolved with no
markers. The top had 56 tracks over the reduced capacity and none short.

The layout picture in the README was drawn after the run from a rebuild of the
same clone with the picture script that leaves out the M8 and M9 mesh. Its cell
placement is the same as that of the signed-off layout.

Not checked by this run: current density in the grid, the top's IR drop with
the lag memories' clocks gated (not designed), and the chip-level timing of the
hand-off views.
