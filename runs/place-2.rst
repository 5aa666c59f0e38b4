place-2: entry register beside the loop
=======================================

``bash .ci/run`` in a clean clone of commit 0586fd0 (RTL of commit f309ce6),
which runs ``make ci``: bench, coverage and mutants on the RTL beside the flow
through detailed placement with NUM_CORES = 8, then ``signoff run --early`` on
the placed database, the floorplan check and the own checks. The flow took
about 21 minutes.

Result
------

Placement timing at SS is met, with no failing endpoint and no global-route
overflow. This closes the placement target of the trial netlist.

::

    cells 112836, of which 15489 scan flops and 20 SLVT (0.0%), taps left out
    core 263.52 x 263.52 um, 69443 um2
    cells 15515 um2, taps 228 um2, SRAMs 22344 um2, utilisation 54.8%
    slow corner: worst setup slack 23.5 ps, WNS 0.0 ps, TNS 0 ps
    fast corner: worst setup slack 228.7 ps, WNS 0.0 ps, TNS 0 ps
    setup failing endpoints 0
    Total          8124798       1208861           14.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 883172 um

=====================================  ==========  ==========  ==========
Worst slack by class (ps)              place-1     place-1b    place-2
=====================================  ==========  ==========  ==========
trellis recursion loop and its inputs  -43.1       -497.0      23.5
SRAM read path                         392.7       389.7       399.5
input port                             30.6        5.3         51.1
output port                            104.9       135.2       149.6
clock-gate enable or control fan-out   570.7       -11.8       564.9
=====================================  ==========  ==========  ==========

The worst path now runs from a backward branch-metric register into its own
loop (``g_group[0]...g_lane[4].u_backward...backward_metric[7]``), which is the
recursion that cannot be pipelined.

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc in both modes. The floorplan check passed:
starting utilization 54.3%, eight SRAMs with bank 0 in MY and bank 1 in R0,
halos of 3 um in x and 2 um in y with no cell inside, every SRAM flush with
the core edge or at least 14 um from it, every pin on its edge in lane order,
``clk`` the southernmost pin of the west edge, no signal pin above M7, and
every flop a scan flop. The own checks passed on the netlist written from
the placed database::

    FOURSTATE PASS (rtl, 1 s)
    FOURSTATE PASS (placed, 74 s)
    scan: chain 0 has 960 flops, ends on g_group\[0\].u_lane_group/g_lane\[0\].u_backward/...
    scan: chain 16 has 129 flops, ends on u_settings_sync/held_level\[6\]$_DFFE_PP_
    SCAN PASS (17 chains shifted; 227 s)
    SHARES PASS (gated 94.62% of 15489 flops, SLVT 0.02% of 112836 cells; 17 s)

The whole ``make ci`` took 26 minutes, with synthesis kept from an earlier
run in the same clone. A second clean clone, of commit 18d0695, ran it from
nothing in 33 minutes and gave the same figures. The control
mutants stayed at 13 of 20, the open item in ``signoff/pending``.

What is still open
------------------

Clocks are ideal, so hold, insertion delay and skew are not judged yet. The
channels between facing banks hold almost nothing. The soft blockages also
keep out the groups' own backward engines (red), which sit in the middle band
and along the south edge, and the forward engines (blue) of groups 1 and 3
sit in the middle band, not in the west strip. The cell count is 2.3 times
the plan's 48,000.

.. image:: place-2.png
   :width: 400
