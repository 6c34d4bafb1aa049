Release 1.1 ECO: the place of the memory clock gates
=====================================================

The ECO stage (``flow/breezeway_acs_eco1/gates.tcl``) adds the 32 lag-memory
clock gates of release 1.1 to the released routed top. Three forms of it
were run on the released top (``build/flow/breezeway_acs/final.odb``, the
database of ``r15_release.rst``) with ``FLOW_THREADS=8`` and then 6. Each
run timed every lag memory's clock pins and enables on the released
database with its own extraction, made the change, routed the changed nets
and timed them again on a new extraction. The first two forms are not kept in
the repository. The third is the committed script.

Gates in the buffers' place
---------------------------

The plan first put the two gates of each macro in the place of its clock
buffer (``clock_macro_0`` to ``clock_macro_15``), on the buffer's feed net,
and removed the buffer. The clock arrival at the top's register and memory
pins then moved by up to 99.4 ps at SS, and hold at FF missed by 40.1 ps::

    eco1: clock arrival after the swap moved by up to 99.4 ps against the release
    eco1: BUFx12f_ASAP7_75t_L on clknet_3_2_0_clock_top_region_output, 1656 sinks, arrival moved by 101.1 ps
    eco1:   as BUFx16f_ASAP7_75t_L, arrival moved by 95.0 ps
    eco1:   as BUFx24_ASAP7_75t_L, arrival moved by 95.3 ps
    eco1: fast worst setup 207.0 ps, worst hold -40.1 ps

Ten of the sixteen buffers hang on one feed net,
``clknet_3_2_0_clock_top_region_output``, whose driver stands at
(541, 81) µm and whose sinks reach (645, 39) µm. The twenty gate clock pins
(5.75 fF each against 2.26 fF for a buffer input) raised the net's pin load
from 22 to 76 fF at FF and from 31 to 123 fF at SS, all at the far end of
about 150 µm of wire. The transition at the far gate's clock pin
(``slice[2].u_accumulator.bank[2]``) was 428 ps, against 147 ps at the
buffer input it replaced, and that gate's delay rose from the 42 ps of its
table at 66 ps of input to 122 ps. Sizing up the feed nets' drivers, the
second form, bought 6 ps, since the wire and not the driver sets the
transition. The cause is the feed net, so the form was dropped.

Gates behind the buffers
------------------------

The committed form keeps each buffer in its place and moves its two macro
pins onto two gates, placed beside the pins, which the buffer's net now
reaches instead. The feed nets keep their loads, every register clock keeps
its arrival, and no cell moves. The macro pins moved by +5.6 to +21.6 ps at
SS and by -7.8 to +11.5 ps at FF, and the worst enable setup slack at SS fell
from +116.0 ps (at ``ren_in``) to +77.8 ps (at the gate's ``ENA``)::

    eco1: clock arrival moved by up to 21.6 ps against the release
    eco1: slow worst setup 27.8 ps, worst hold 32.4 ps
    eco1: fast worst setup 245.7 ps, worst hold 5.5 ps

.. list-table:: Lag memories, release database against the ECO (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - ECO
   * - Macro clock pin arrival at SS, earliest and latest
     - 437.3, 503.5
     - 456.0, 509.1
   * - Macro clock pin arrival at FF, earliest and latest
     - 281.1, 351.0
     - 290.8, 349.6
   * - Worst enable setup slack at SS, read and write
     - +116.0, +326.9
     - +77.8, +272.4
   * - Worst enable hold slack at FF, read and write
     - +29.8, +21.0
     - +106.3, +102.5
   * - Worst setup slack of the top at SS, the flow's final timing
     - +27.6
     - +27.6
   * - Worst hold slack of the top at FF, the flow's final timing
     - +8.8
     - +5.5

Before, the enables end at the macro's ``ren_in`` and ``wen_in``; after, at
the gates' ``ENA``, whose clock arrives one gate delay earlier. Every enable
met setup and hold, so the func and shift repair rounds of
``flow/common/eco.tcl`` found nothing to repair, and the antenna check found
no net to repair. The change list of ``scripts/eco_changes.py`` against the
released top::

    cells added 32, removed 0, resized 0, moved 0; fill and decap cells changed 769
    nets added 32, removed 0, rerouted 92

The rerouted nets are the sixteen buffer outputs, the 32 enable nets, which
gained the gates' ``ENA`` pins, and the nets of ``scan_en``'s tree that took
the ``SE`` pins.

A partial sign-off of this layout (``--only timing,layout,frozen,structure,
crossings``) passed every check but ``frozen``, whose exception list still
named the sixteen buffers of the first form, and the exception was removed.
Its power and IR figures (45.6 mW, 1.004%) left out the partitions, because
the partition's sign-off report in that build folder was of an older GDS;
``r17_release_1_1.rst`` gives the figures of the full runs.

Not run here: the deck checks (DRC, LVS) and the gate-level bench, which the
full sign-off runs.
