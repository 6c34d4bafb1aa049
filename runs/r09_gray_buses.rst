Gray buses at both corners
==========================

Every elastic buffer hands its write pointer to the core and takes the core's
read pointer back, each as a 6-bit Gray bus through a two-stage synchronizer.
The specification bounds each bus at 300 ps of arrival spread and 800 ps per
bit. This record gives both figures for all 16 buses of the block at the slow
(SS) and fast (FF) corners, on the final layouts of the release sign-off
(``r08_release_signoff.rst``, commit ``6246674``), timed with the flow's own
extractions.

``make gray-spread TIMING_THREADS=3`` ran from commit ``3cef415`` and exited
with status 0 in 59 s. It first ran the two bad-input cases, then the script at
``acs_channel`` and at the flat level::

    FAIL 12 Gray buses in flat, not 16, missing {u_channel0/u_odd_buffer read_gray, ...}, unexpected {}
    FAIL u_channel0/u_even_buffer write_gray has first-stage inputs for bits 0 1 2 3 4, not 0 to 5 of a 6-bit pointer
    6-bit pointers of the 32-word elastic buffer in rtl/channel/acs_elastic_buffer.sv
    4 buses
    gray_spread of acs_channel: no figures over their limits
    16 buses
    gray_spread of flat: no figures over their limits

Figures
-------

Spread is the difference between the latest and the earliest late arrival at
the first-stage inputs of one bus. Bit delay runs from the clock pin of the
launching pointer register to its first-stage input, clock-to-Q included. All
figures are in ps and come from ``build/timing/flat/gray_spread.txt``.

=======================================  =====================  =========  =========  ============  ============
Bus                                      Clocks                 Spread SS  Spread FF  Bit delay SS  Bit delay FF
=======================================  =====================  =========  =========  ============  ============
``u_channel0/u_even_buffer`` write_gray  lane0_clk to core_clk        6.2        3.2         129.6          60.2
``u_channel0/u_even_buffer`` read_gray   core_clk to lane0_clk       19.9        8.7         147.6          67.5
``u_channel0/u_odd_buffer`` write_gray   lane1_clk to core_clk        6.3        3.3         129.7          60.5
``u_channel0/u_odd_buffer`` read_gray    core_clk to lane1_clk       22.9       10.5         132.3          60.6
``u_channel1/u_even_buffer`` write_gray  lane2_clk to core_clk        6.2        3.2         129.6          60.2
``u_channel1/u_even_buffer`` read_gray   core_clk to lane2_clk       19.9        8.7         147.6          67.5
``u_channel1/u_odd_buffer`` write_gray   lane3_clk to core_clk        6.3        3.3         129.7          60.5
``u_channel1/u_odd_buffer`` read_gray    core_clk to lane3_clk       22.9       10.5         132.3          60.6
``u_channel2/u_even_buffer`` write_gray  lane4_clk to core_clk        6.2        3.2         129.6          60.2
``u_channel2/u_even_buffer`` read_gray   core_clk to lane4_clk       19.9        8.7         147.6          67.5
``u_channel2/u_odd_buffer`` write_gray   lane5_clk to core_clk        6.3        3.3         129.7          60.5
``u_channel2/u_odd_buffer`` read_gray    core_clk to lane5_clk       22.9       10.5         132.3          60.6
``u_channel3/u_even_buffer`` write_gray  lane6_clk to core_clk        6.2        3.2         129.6          60.2
``u_channel3/u_even_buffer`` read_gray   core_clk to lane6_clk       19.9        8.7         147.6          67.5
``u_channel3/u_odd_buffer`` write_gray   lane7_clk to core_clk        6.3        3.3         129.7          60.5
``u_channel3/u_odd_buffer`` read_gray    core_clk to lane7_clk       22.9       10.5         132.3          60.6
=======================================  =====================  =========  =========  ============  ============

The worst bus is the same at both corners. The read pointer of each odd lane
has the largest spread, 22.9 ps at SS and 10.5 ps at FF, and the read pointer
of each even lane has the longest bit delay, 147.6 ps at SS and 67.5 ps at FF.
That leaves 277 ps of the spread limit and 652 ps of the bit limit at SS.

The four partitions give the same figures to the tenth of a picosecond, and
the ``acs_channel`` run gives them too. Every bus starts and ends inside one
partition, the copies share one layout and one extraction, and the top's part
of the launch clock is common to all six bits of a bus, so it cancels out of
both figures.

Checks of the script
--------------------

Before this run the bus names and their six bits were written into the script,
and the count of buses was printed but not compared with anything. The script
now collects every first-stage input of a pointer synchronizer
(``u_sync_write_pointer`` and ``u_sync_read_pointer``) in each partition and
fails unless the buses found are exactly the 4 expected in ``acs_channel`` or
the 16 expected in the flat block. Each bus must carry bits 0 to W-1, where W is
one more than log2 of ``DEPTH`` in ``rtl/channel/acs_elastic_buffer.sv`` (32
words, so 6 bits). The checks that were already there are kept: each input is
driven through buffers and inverters alone by the matching bit of the pointer
register, launch and capture each have exactly one clock, every net with loads
carries parasitics, and an arrival report that cannot be parsed, or that holds
no rising edge of the launch clock, fails the run.

Two cases in ``tests/cases/`` rename flops in copies of the partition's final
netlist and extraction, and ``make gray-spread`` passes only if the flat run
fails on each with the line kept in the case. The script of commit ``7052b1e``
was run on the same two inputs for comparison, and it failed on both as well.

.. list-table::
   :header-rows: 1
   :widths: 18 32 25 25

   * - Case
     - Change
     - FAIL line before
     - FAIL line after
   * - ``gray_bus_missing``
     - The odd lane's read-pointer synchronizer is renamed, so that bus is
       gone from all four partitions
     - ``u_channel0/u_odd_buffer.u_sync_read_pointer`` has first-stage inputs
       for bits none
     - 12 Gray buses in flat, not 16, naming the four that are missing
   * - ``gray_bus_narrowed``
     - The first-stage flop of bit 5 of the even lane's write pointer is
       renamed
     - ``u_channel0/u_even_buffer.u_sync_write_pointer`` has first-stage
       inputs for bits 0 1 2 3 4
     - ``u_channel0/u_even_buffer`` write_gray has first-stage inputs for
       bits 0 1 2 3 4, not 0 to 5 of a 6-bit pointer

Not checked
-----------

- Only the late arrivals enter the spread. The skew of the capture clock across
  the six first-stage flops is not part of it, although it also decides
  whether the bits of one pointer land on one capture edge.
- The typical corner and the ``shift`` mode are not timed.
- No case exercises an arrival report that cannot be parsed, or a pointer width
  read from an RTL with another ``DEPTH``. Both paths fail in the script but
  were not run on a bad input.
- Both cases run at the flat level only. The ``acs_channel`` run reads the
  final database, which no case alters.
- The top is not searched for pointer synchronizers, because the RTL places
  every elastic buffer inside a partition.
