r12: egress buffer occupancy and read-port use
==============================================

Design review finding 2 feared that with equal host latency every channel would find its free read
cycles in the same phase, so the four channels' egress beats would meet the merge chain together and
egress reads would steal update cycles. We measured the sustained workload with an egress monitor that
samples every channel in each cycle of the steady window (``tb/run.sh "+test=workload +egress_stats"``,
at commit ``cf63781``, Verilator, RTL).

The run reached 67.23 GB/s per host, as the plain workload run does. No update waited for an egress read,
and the egress buffer never held more than one beat::

    EGRESS window of 2048 cycles, after cycle 4083
    EGRESS channel   held 0   held 1   held 2   held 3   held 4   mean
    EGRESS       0   75.00%   25.00%    0.00%    0.00%    0.00%   0.25
    EGRESS       1   62.50%   37.50%    0.00%    0.00%    0.00%   0.38
    EGRESS       2   75.00%   25.00%    0.00%    0.00%    0.00%   0.25
    EGRESS       3   75.00%   25.00%    0.00%    0.00%    0.00%   0.25
    EGRESS channel   accumulate   egress     idle   updates held
    EGRESS       0       50.00%   25.00%   25.00%         0
    EGRESS       1       50.00%   25.00%   25.00%         0
    EGRESS       2       50.00%   25.00%   25.00%         0
    EGRESS       3       75.00%   25.00%    0.00%         0
    EGRESS egress reads in all four channels in 0 cycles, in some but not all in 1664

Each channel reads for egress in a quarter of the cycles, one read per beat that leaves. Channels 0 to 2
read for updates in half the cycles, not the three quarters that the port budget allows for, because the
landing order of this workload lets a quarter of the updates take a forward from A2, W or H and skip the
read. Channel 3 gets no forwards and uses every cycle, with no update held. The request order staggered
by channel keeps the egress reads apart: no cycle of the window had egress reads in all four channels.

=========================  ==================  ==================
Workload, steady window    planned budget      r12
=========================  ==================  ==================
Update reads per channel   75%                 50% to 75%
Egress reads per channel   25%                 25%
Updates held by egress     none                0
Largest buffer occupancy   4 beats             1 beat
Host throughput            67.0 GB/s           67.23 GB/s
=========================  ==================  ==================

The window is periodic with a period of eight cycles, so the shares are exact multiples of 12.5%. Only
the equal-latency workload was measured; the backpressure and reorder runs were not sampled, because
their windows are not steady.
