cts-1: first clock tree from the port
=====================================

``make cts NUM_CORES=8`` on the placed database of run place-2 (commit 0586fd0,
RTL of commit f309ce6), with the clock tree stage of the commit that adds this
record. The tree builder worked from the ``clk`` port with clock wires
estimated on M5 and LVT buffers (BUFx4, BUFx8 and BUFx12). The eight SRAM
clock pins were taken off before the tree was built and put on the nearest
register leaf after it. The constraints were then read again against the
built tree, and setup and hold were repaired with a hold margin of 10 ps. The
stage took 7 minutes 48 seconds, and the clock report under a minute.

Result
------

The tree misses both clock targets. Insertion delay is about twice the limit
and skew nearly three times, while gated and free sinks are balanced to within a
picosecond. Timing repair could not close setup or hold.

::

    clk: 15368 sinks (8 SRAM), insertion min 526.7 mean 643.3 max 758.2 ps, skew 231.5 ps
    clk gated: 14656 sinks, min 526.7 mean 643.3 max 750.2 ps
    clk free: 712 sinks, min 616.2 mean 643.0 max 758.2 ps
    clk gated against free: mean spread 0.2 ps
    pclk: 129 sinks (0 SRAM), insertion min 127.4 mean 129.4 max 131.2 ps, skew 3.8 ps
    CLOCK CHECK FAIL (insertion 758.2 ps over 350 ps, skew 231.5 ps over 80 ps)

The SRAM pins landed between 4.9 and 72.5 um from the driver of their leaf.
The north row is the far one, because few free registers sit near it.

=====================================  ===========  ===========
Slack (ps)                             Before       After
                                       repair       repair
=====================================  ===========  ===========
SS setup, worst                        -375.2       -77.8
SS setup, TNS                          -644.9       -98.6
SS hold, worst                         -199.5       -79.5
SS hold, TNS                           -214,320     -8,476
FF setup, worst                        not split    154.0
FF hold, worst                         not split    -60.9
FF hold, TNS                           not split    -7,759
=====================================  ===========  ===========

The "before" figures are the resizer's own starting point over both corners,
which the slow corner sets for setup. Hold repair found 7,356 failing
endpoints and stopped at 21,000 buffers (4.0% more area) with RSZ-0064. The
setup repair left three failing endpoints, all clock-gate enables.

Cause
-----

The builder treats the clock gates as one tree (``clk``, 173 sinks) and the
free registers as another (``clk_regs``), and it holds the two level by stringing
delay buffers ahead of the shorter one. The early clock arrival of the worst hold path at SS shows
where the time goes (columns: fanout, capacitance, slew, delay, time). The port to the root buffer costs 126 ps through three buffers that
``-repair_clock_nets`` put on the long wire from the south-west corner. Five
levels take the clock to a group's entry gate at 349 ps, and the gate's own
tree of four more levels reaches the registers at 510 ps::

     1   10.9   67.2   27.9   27.9 ^ clk (in)
     1   14.3   23.9   30.0   57.8 ^ wire7726/Y (BUFx10_ASAP7_75t_SL)
     1   18.1   19.7   31.2   89.1 ^ wire7725/Y (BUFx12f_ASAP7_75t_SL)
     2   15.5   20.8   36.4  125.5 ^ wire7724/Y (BUFx12f_ASAP7_75t_SL)
     2    9.5   24.5   46.1  171.6 ^ clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)
     2    8.5   19.1   31.8  203.4 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     1    8.9   19.0   31.7  235.1 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   17.4   28.6   34.4  269.6 ^ clkbuf_2_1_1_clk/Y (BUFx12_ASAP7_75t_L)
     2   11.3   27.5   49.0  318.5 ^ clkbuf_leaf_19_clk/Y (BUFx8_ASAP7_75t_L)
     1    2.1   30.1   30.8  349.4 ^ g_group[3].u_lane_group/u_entry_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     7    5.7   19.0   41.1  509.5 ^ clkbuf_leaf_41_g_group[3].u_lane_group/entry_clk/Y (BUFx8_ASAP7_75t_L)

The capturing register of that path is in the same lane, behind the engine
gate, whose clock passes six delay buffers (``delaybuf_61`` to ``delaybuf_66``)
and arrives at 733 ps. These 220 ps between two gated branches of one lane
are the skew, and the scan path between them is the worst hold endpoint. The
free registers pass eight delay buffers (217 ps) before their own tree starts.

The failing setup endpoints are enables of the group write gates. The worst
gate is clocked at 317 ps and the register that launches its enable (the last
stage of the core reset synchroniser) at 658 ps, so the enable loses 341 ps of
the period. Its net also reaches the gate with a 179 ps transition.

Larger sink clusters (CTS_CLUSTER_SIZE = 30, CTS_CLUSTER_DIAMETER = 100 um)
were tried once on the same placement. They made it worse before repair
(setup -399.2 ps, hold -252.9 ps over 7,146 endpoints, the worst at an SRAM
data input), and hold repair stopped with RSZ-0060 after 24,672 buffers, so
that run wrote no database and its tree was not measured.

What was not checked
--------------------

Insertion delay is more than the plan's first tree can reach, so the plan's
own trunk is now due. The clock report measures SS alone, and clock slew,
sign-off's port skew and the FF clock latencies were not looked at. The flow's
own report at the end of the stage shows the slack from before the repair,
because the repair runs in the hook.
