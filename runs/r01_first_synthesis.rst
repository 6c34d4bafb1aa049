First synthesis and the lag count
=================================

Both levels were synthesized at full size, ``LAGS = 512``, against the slow
corner with the committed constraints (commit ``9b0ffd9``, a clean clone run
through ``.ci/run`` with four threads). The partition is synthesized alone and
the top with ``acs_channel`` as a black box.

=================  ========  ==========  ===========  ====================================
Level              Cells     Registers   Area (µm²)   Estimate at 888.89 ps
=================  ========  ==========  ===========  ====================================
``acs_channel``    24,808    6,161       5,159        met with 3 ps to spare
``breezeway_acs``  8,659     1,915       5,634        missed by 22 ps
=================  ========  ==========  ===========  ====================================

The block holds four partitions and the top, so 4 x 24,808 + 8,659 = 107,891
cells against the planned 118,000. The top's area includes its 16
lag-memory macros.

Lag count
---------

The specification sets ``LAGS`` to the accepted value whose partition comes
nearest to 26,000 cells. Only 512 was synthesized. The lag engines, delay
chains and drain scale with the lanes, while the elastic buffers, deskew and
ring writer (about 2,650 cells in a trial synthesis of the front end alone) do
not, so scaling gives an estimate of about 22,000 cells at 448 lags and 19,300
at 384. 512 lags, at 24,808 cells, is the nearest, and ``LAGS`` stays at 512.

The top has 8,659 cells against the planned 14,000. Its own logic is the
accumulators, dump control, readout and register file, and no logic was added
to reach a size.

Worst paths
-----------

The partition's latest path is a lane's multiply and 14-bit pre-accumulation,
from an engine's reference register to its partial-sum register. The top's is
the core end's reset flag into the echo synchronizer of the APB handshake,
which the constraints bound as a crossing at 800 ps, so the estimate's miss
there is not a functional path. The next ones are the accumulators' 32-bit
adds after a lag-memory read, which ``r03_top_placement.rst`` follows up.
