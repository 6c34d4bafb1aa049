Grade: first layout
===================

The first layout of the 1,250 MHz grade placed the release's mapped netlists at
``core_clk`` 800 ps with the release's scripts: release 1.0.1's synthesized
partition and release 1.1's synthesized patched top, each copied into the
grade's work folder as its synthesis result (``make grade-layout`` at
``21f6ce7``, with the constraints of ``b33c4ad``, ``FLOW_THREADS=8`` for the
partition and 12 for the top). The partition took 52 s to place, 37 s for the
tree and 74 s from global route to GDS. The top took 90 s to its tree and
142 s from there to GDS. The partition's port budgets were the release's split
carried to 776 ps (``psum_*`` 450 ps outside and 326 ps inside, ``status_*`` 561
and 215, ``cfg_enable`` 558 and 218).

The plan expected setup at SS to fall by 86.2 ps, to -65.9 ps in the partition,
-53.2 ps at the top and -71.1 ps flat, before repair. The repair after the
tree, which may swap cells for SLVT ones, met 800 ps at both levels in one pass,
and the lag engines' class closed with 5.8% SLVT in the partition (4.2% in the
release). No retiming patch is needed::

    acs_channel_1250  4_cts  setup_wns_slow_ps  9.0   hold_wns_fast_ps  9.7   utilization 53.7%
    acs_channel_1250  R 73.3%  L 21.0%  SL 5.8% of 26,406 cells after the tree

    eco: func   slow  setup  14.7 ps   fast  hold  7.7 ps     (partition, routed)
    eco: func   slow  setup  20.7 ps   fast  hold 10.0 ps     (top, routed)

The top's tree, built by the release's script with the lag memories' gates
hung on 32 buffers of their own beside the register leaves, reached the
partition pins at 297.9 ps at SS (295.1 ps in release 1.1) and the top's own
registers within 5.0 ps of the partitions' mean latency after four delay
buffers. Flat timing of both modes passed on the two final netlists.

Port budgets
------------

The flat timing of this layout gave each boundary path whole, with the derate
and the offset of the mean arrivals on the top's side. Timed alone, the
partition used 220.3 ps of its 326 ps on ``psum_*``, 185.5 of 215 on
``status_*`` and 201.4 of 218 on ``cfg_enable``. The top's part is the 776 ps
less that use and the flat slack:

==============  =====================  ===========  =========  ======================
Ports           Partition use (slack)  Flat slack   Top part   New split, out / in
==============  =====================  ===========  =========  ======================
``psum_*``      220.3 ps (+105.7)      +21.0 ps     534.7 ps   545 / 231 ps
``status_*``    185.5 ps (+29.5)       +41.7 ps     548.8 ps   570 / 206 ps
``cfg_enable``  201.4 ps (+16.6)       +84.8 ps     489.8 ps   532 / 244 ps
==============  =====================  ===========  =========  ======================

The release's split gave the top's side 450 ps on ``psum_*``, 85 ps less than
its part, so a partition that used its whole share would have failed the flat
path while passing its own sign-off (``doc/design_review.rst``, G5). Each side
now gets its use and half the spare (``9a47839``).

Second layout
-------------

With the new budgets the grade was built again (``make grade-layout
FLOW_THREADS=12`` at ``9a47839``, 3 min 42 s for both levels). The partition's
ports then read +17.1 ps (``psum_pair[5]``), +21.4 ps (``status_busy``) and
+18.5 ps (``u_deskew.enable``), and the flat boundary paths +24.7, +43.9 and
+59.4 ps. The top's stage stamps at that commit held the partition's abstract
but not its timing views, and the abstract had not changed, so the top kept
the first layout's placement, tree and routes and only its final report and
GDS were made again with the new views. A clean checkout later placed the top
anew, with another result (``r19_grade_signoff.rst``), so the top's second
column below is the first layout with the new partition.

================================  ==============  ==============  ==============  ==============
Figure (flow, SS setup, FF hold)  Partition, 1st  Partition, 2nd  Top, 1st        Top, 2nd
================================  ==============  ==============  ==============  ==============
Setup, routed                     +14.7 ps        +11.7 ps        +20.7 ps        +24.4 ps
Hold at FF, routed                +7.7 ps         +9.9 ps         +10.0 ps        +10.0 ps
Utilization after global place    52.68%          52.65%          54.19%          54.19%
Core insertion SS, FF             189.8, 123.7    189.2, 115.0    524.8, 338.3    524.8, 338.3
Core skew SS                      16.3 ps         20.9 ps         65.7 ps         65.7 ps
================================  ==============  ==============  ==============  ==============

Flat timing of ``core_clk`` gave +14.68 ps of setup at SS and +9.45 ps of hold
at FF on the first layout, and +11.67 ps and +9.87 ps on the second.

Global route of the second partition ended with 165 tracks of overflow on 164
gcell edges, one edge short of tracks, as in the release, and detailed routing
of both levels left no violation. The flow's figures are estimates of the
sign-off's, which ``r19_grade_signoff.rst`` gives.
