Partial-sum path and flat timing
================================

The design review asks for the partial-sum path of ``u_channel0`` at the slow
corner, from a lane's partial-sum register to the lag-memory write. It was
timed flat (``make flat-timing``) at commit ``5be7124`` on the final netlists
and extractions of both levels, the partitions' SPEF read under each copy,
with the committed constraints of both modes.

Latency
-------

``make latency`` counts the register stages on the synthesized netlists::

    acs_channel: 1792 partial-sum register bits reach psum_data through 2 to 2 registers
    breezeway_acs: u_channel0.psum_data reaches the lag-memory write data through 3 to 3 registers
    latency: 6 to 6 core cycles including the lag-memory write, limit 7: pass

Before ``568c1fa`` the top registered the partial sums once more before the
read address went to the lag memory, and the same count read 7 cycles. The
read is now issued from the channel pipeline register, as the latency table
plans.

Flat timing
-----------

The worst paths across a partition boundary at the slow corner are the
partial sums into the top's channel pipeline registers in the north channel::

    u_channel1/u_correlator.u_drain.psum_data[17]  to slice[1].u_psum_pipe.beat_data[17]   58.01
    u_channel0/u_correlator.u_drain.psum_data[9]   to slice[0].u_psum_pipe.beat_data[9]    61.87
    u_channel2/u_correlator.u_drain.psum_data[1]   to slice[2].u_psum_pipe.beat_data[1]    75.95

==================  ===========  ===========  ==========  ==========
Mode, ``core_clk``  Setup SS     Setup FF     Hold SS     Hold FF
==================  ===========  ===========  ==========  ==========
func                +15.1 ps     +227.9 ps    +29.1 ps    +9.5 ps
shift               0.0 ps       +53.2 ps     +29.1 ps    +9.5 ps
==================  ===========  ===========  ==========  ==========

The first flat shift run failed its hold checks by up to 414 ps, on lane
resets into the partitions' core-side synchronizers and on each end's reset
flag reaching the other end's handshake logic through the test-mode bypass.
In shift the tester holds the resets released, so case analysis now holds
the reset ports (``21bc5ad``), and the reset flags keep the func mode's
bound without a hold check (``7b54cc2``). The flat shift run then has no
negative slack. The shift setup slack of 0.0 ps is on the paths from
``scan_in`` to the partitions' first lockup latches.
