First layout of both levels and the first sign-off runs
========================================================

Both levels were taken through clock tree synthesis, routing and GDS with the
flow of commit ``b7e594e``, and ``signoff run`` was run on each level. The
partition's run below is from commit ``5ac738c`` (``make signoff``). The top's
first complete run came from the layout of the same flow with the constraints
as they stood before ``c565753``, and it found the faults that the later
commits mend.

Clock trees
-----------

From ``tools/logs/layout.txt`` (tree builder's own figures, placement
parasitics):

=================================  =================  ===============  ==========
Tree                               Latency (ps)       Skew (ps)        Sinks
=================================  =================  ===============  ==========
Partition ``core_clk``             203.6 to 207.1     3.5              5,705
Partition ``even_clk``             63.6 to 64.6       1.0              229
Partition ``odd_clk``              78.0 to 79.7       1.7              229
Top region branch                  238.0 to 246.9     8.9              1,847
Top ``apb_clk``                    129.5 to 131.9     2.3              77
=================================  =================  ===============  ==========

The top's core trunk runs from the east edge along the north channel on M6
and M7, and its branch for the top region carries four delay buffers, which
leave it 4.8 ps from the partitions' latency. The project's clock script on
the extracted final databases (``make clock-figures``) read a core insertion
of 548.6 ps at the slow corner and 378.0 ps at the fast one, against 595 ps,
a block-wide skew of 69.4 ps against 100 ps and a partition skew of 34.7 ps
against 80 ps. The lane trees' insertion is 100.1 ps at most, against 350 ps.

Sign-off of the partition
-------------------------

The partition's runs and their fixes are in ``r04_partition_signoff.rst``.

Sign-off of the top
-------------------

The top's first run failed these checks::

    ir          drop/VDD fail 3.5621 % (at most 2), 24.9 mV at u_channel0 (46.776, 67.23)
    ir          drop/VSS fail 2.3614 % (at most 2), 16.5 mV at slice[2].u_accumulator.bank[3]...
    drc         rule/M6.W.2 fail 707 of 'Max. vertical width of M6 : 640nm'
    drc         rule/V7.M7.EN.1 fail 132 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
    slack       hold/shift/SS fail -0.28165 ns, u_apb_bridge.apb_reset_flag to u_register_file.u_sync_apb_reset.stage1
    mutants     Yosys cannot read the RTL (unsupported system task '$realtime')
    structure   9 latches and 18 unread inputs not listed
    crossings   83 crossings with no [[crossing]] entry
    exceptions  20 of 46 exceptions match no path in any mode
    levels      the partition's report says FAIL

Its functional setup slack was +55 ps at the slow corner, with a clock latency
of 439 ps and a skew of 62 ps at its own registers, 54.9% utilization and
20,310 placed cells.

The causes and fixes:

- ``$realtime`` in the condition around immediate assertions was rejected by
  the RTL reader that the mutant and RTL checks use. The guard moved into the
  asserted expression (``d5390b8``).
- The scan lockup latches, the word-aligned APB address bits and the unused
  upper write-data bits are now allowed with reasons, and every crossing of
  the top is listed (``a88fc44``).
- The shift-mode hold misses are paths between the APB and core trees, which
  no shift captures; the shift constraints now give them the func mode's
  bounds without hold checks (``c565753``).
- The IR drop and both metal rules came from the top's grid. With M8 straps
  1.6 µm wide every 10.8 µm, the drop was 3.6%, and the via stacks from M8
  to the partitions' M5 straps broke the maximum width of M6 and the
  enclosure of V7. M8 is now 0.544 µm wide every 3.2 µm with M9 every
  10.8 µm, and ``r06_top_signoff.rst`` has the result.
