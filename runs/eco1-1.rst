Run eco1-1: ECO 1, symmetric LLR saturation, on release 1.1's final database
=============================================================================

The ECO stage (``make eco1``, ``flow/eco1.tcl``) ran at commit 1b3d575 on
release 1.1's final database in a working build: a copy of run
release-1.1's clean build, whose ``eco/6_final.odb`` (SHA-256
30e9c62e76a4...) is the release's. The patched RTL's synthesis (``make
eco1-synth``) and the sign-off (``signoff run
signoff/map_detector_eco1.toml -j 6 --record``) ran in the same build at
commit 45a8700, whose stage scripts are those of 1b3d575. The stage was
started by make in a folder of its own with release 1.1's ECO results
taken as built (``make -o``), and its results were then moved into the
working build.

Edit
----

The edit session found the 32 decoders and their 384 port registers by
name, checked that every QN reaches its ``fec_llr`` bit through one
inverter, and added two NOR2x1 and one AO31x2 ahead of bit 0 of each of the
64 LLRs (plan, section ECO 1: symmetric LLR saturation). With every start
cell locked, the detailed placer put the 192 cells on free sites at most
1.2 um from where they started, on the bit-0 flop (100.1 um of displacement
in all). Timed on release 1.1's extracted wires, with the 576 changed nets
left without wires, nothing missed, so nothing was repaired::

    eco1 before edit: slow setup worst slack 30.8 ps, TNS 0.0 ps
    eco1 before edit: fast hold worst slack 7.1 ps, TNS 0.0 ps
    eco1: 192 cells added in 32 decoders
    spef_keep: 125475 nets kept, 384 changed nets left out (576 listed, 192 of them new)
    eco1: 576 nets changed by the edit
    eco1 after edit: slow setup worst slack 30.8 ps, TNS 0.0 ps
    eco1 after edit: fast hold worst slack 7.1 ps, TNS 0.0 ps
    eco1: 576 nets to route in detail

Route
-----

The detailed route is release 1.1's ECO script (``flow/eco_route.tcl``) on
12 threads, with its tries on a pin without access point. The first try
stopped in its third iteration with DRT-1231 on a scan input that the edit
did not touch, as in release 1.1's own ECO::

    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0199]   Number of violations = 35.
    [ERROR DRT-1231] Pin g_group\[1\].u_lane_group/g_lane\[3\].u_decoder/g_dimension\[0\].previous_magnitude\[5\]$_DFF_P_/SI does not have access point

The second try laid that pin's net (``..._0044_``) again from its guides and
routed clean in four iterations (828, 35, 26 and 0 violations). After fill, extraction and the final report::

    eco after route: slow setup worst slack 30.8 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 28.5 ps, TNS 0.0 ps
    eco after route: fast setup worst slack 188.3 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 7.1 ps, TNS 0.0 ps
    eco after route: 0 slew and 0 capacitance violations
    eco1: routed edit meets setup, hold, slew and capacitance at both corners

==========================  ===========  ==========================================
Session                     Time         Result
==========================  ===========  ==========================================
Edit and global route       01:28-01:35  192 cells, 576 nets
Detailed route, first try   01:35-02:24  DRT-1231 in the third iteration
Detailed route, second try  02:24-03:16  0 violations after 39 min 29 s of detailed
                                         route, peak 39.0 GB; fill, extraction and
                                         the timing report
Final report and GDS        03:16-03:31  15 min
==========================  ===========  ==========================================

Changed paths
-------------

``make eco1-paths`` timed the 384 port-register D pins and every path
through the new cells, on release 1.1's final database and on the ECO's,
each with its own extracted wires.

=================================================  ==============  ==============
Worst slack                                        Release 1.1     ECO 1
=================================================  ==============  ==============
Setup at SS, port-register D pins                  184.1 ps        137.6 ps
Setup at SS, through a new cell                    none            137.6 ps
Hold at FF, port-register D pins                   32.6 ps         38.2 ps
Hold at FF, through a new cell                     none            48.4 ps
=================================================  ==============  ==============

The worst setup path runs into ``llr_out[6]`` (bit 0 of Q) of group 2,
lane 7, the lane farthest from the east edge, through the NOR2 and the
AO31. It lost 46.5 ps against the worst D pin of release 1.1, more than the
plan's two cell delays because the AO31 drives the flop from up to 1.2 um
away. Hold on the D pins rose, since every detect input gained a load.

Before and after
----------------

The sign-off of release 1.1 (run release-1.1) against that of the ECO
(``signoff run signoff/map_detector_eco1.toml -j 6 --record``, SIGNOFF PASS
with 29 checks passed), and the own checks (``make signoff-own``):

==============================================  ================  ================
Figure                                          Release 1.1       ECO 1
==============================================  ================  ================
Cells placed                                    123,437           123,629
Cells added, removed, resized, moved (frozen)   none              192, 0, 0, 0
Nets rerouted (frozen), plan's estimate 576     none              596
Frozen ports, pins, pin order, outline, tree,   none              0 changes each
placement
Equivalence with the patched RTL's synthesis    not run           pass
Setup at SS, func and shift                     +28.0, +2556 ps   +27.7, +2556 ps
Hold at FF, TT and SS                           +7.1, +16.5,      +7.1, +16.5,
                                                +28.5 ps          +28.5 ps
Clock skew and port-register skew (sign-off)    53.4, 27.6 ps     53.4, 27.6 ps
Power at TT, workload (sign-off)                156.87 mW         156.93 mW
Full-load standard-cell power (own check)       92.54 mW          92.62 mW
Idle and half rate against full load            7.4%, 55.2%       7.4%, 55.2%
Static IR drop                                  1.10%             1.10%
Cell area                                       16,766.5 um2      16,792.6 um2
Wire length                                     755,197 um        755,683 um
DRC violations                                  0                 0
Gated flops, SLVT share (own check)             94.62%, 1.65%     94.62%, 1.65%
Clock insertion and skew at SS (own check)      332.7, 59.2 ps    332.7, 59.2 ps
==============================================  ================  ================

Of the 20 rerouted nets beyond the plan's 576, one is the net of the pin
without access point, which the second try laid again on purpose. The other
19 are wires that the detailed router changed while it cleared its
violations, and were not listed one by one. The worst setup slack of the
design fell by 0.3 ps. Which path that is, and why it moved, was not
traced. The four-state check,
the scan shift through the 17 chains, the floorplan check and the clock
check passed on the ECO's netlist and database, and ``check-clock-wires``
failed as in release 1.1 (7 of the 43 nets with the rule ``clock_trunk``
under 90% on M6 and M7, 95.6% of all their wire): the edit touched no clock
net.

The mutants check drew the same 30 and 20 mutants as release 1.1's run and
passed: 96.7% of all (29 of 30) and 65.0% of the control mutants by the
design's own testbench, the bar that binds at a release. Survivor 5 of the
draw over all modules (``u_apb_reset.released[1]`` stuck at 1 as the reset
condition of ``u_settings_sync.u_error_sync``) survived in release 1.1's run
too.

The hand-off views were written from the ECO's database and ``make
views-check`` passed every part (LEF, Liberty arcs within 1 ps at SS and
FF, netlist, SDC, SPEF and GDS). ``make pins-doc VIEWS_RUN=eco1-1`` wrote
``doc/pins.rst`` again, and only its run name changed, because the pins are
frozen. ``make power-doc POWER_RUN=eco1-1`` wrote ``doc/power.rst``, and
``make port-timing VIEWS_RUN=eco1-1`` wrote ``doc/port_timing.rst``: lane
inputs +27.7 ps of setup at SS and +11.5 ps of hold at FF, LLR outputs
+155.0 and +42.2 ps (release 1.1: +28.0, +11.5, +155.4 and +42.2 ps).

The ``pclk`` tree moved although the edit does not touch it. Its insertion
at SS went from 130.0 to 142.7 ps (mean 138.4) in release 1.1 to 129.6 to
140.7 ps (mean 136.7), and the DEF of the two final databases differs in the
wires of ``pclk`` and ``clknet_0_pclk``, the tree's root net, which carries
a non-default rule. The route session reads every wire with such a rule
back at its full width (``flow/wide_wires.tcl``) before the detailed route,
which touched 45 wires here, so the root net was most likely laid again
there. That was not confirmed, and the ``clk`` figures (insertion, skew and
the clock wires) did not move.

Failed try
----------

The first edit session named each new net like its cell (``..._low``). The
review of the plan (design review, finding ECO-1) showed that the final
netlist would then declare a wire and a cell of one name, which Yosys and
Icarus Verilog reject, so the first detailed route was stopped in its
second iteration and the stage ran again with the nets named ``..._net``.
That session's edit and timing were the same as above.

.. image:: eco1-1.png

M3 to M7 of the ECO's GDS, with each new cell marked by a 4 um magenta
square (``scripts/layout_picture.py --layers 30,40,50,60,70 --mark-def
6_final.def --mark eco1_symmetric``). The cells sit beside the port
registers along the east edge and, for group 2, beside the SRAM row's
south-east corner.

Not run or open
---------------

- This is a working build, not the release. Release 1.2's clean build
  (run release-1.2) has rebuilt release 1.1's stages up to the global
  route, and its global route differs from release 1.1's in 2 bytes.
- ``signoff run --release`` on the ECO's configuration was not run. The
  control-mutant bar stands at 65.0% by the design's own testbench, as in
  release 1.1, so the release bar is expected to fail on it as before.
- Survivor 5 now has a test (design review, finding ECO-10), in the
  patched testbench's framing run, after the interface specification was
  made to say that the first read after an APB reset gives 0 in STATUS bit
  1. ``signoff run signoff/map_detector_eco1.toml --only mutants -j 3`` on
  the patched copy with that test then caught all 30 of the draw over all
  modules by the design's own testbench, and 65.0% of the control draw, as
  before. The full sign-off above ran on the bench before that test.

Afterwards
----------

Release 1.2's clean build (run release-1.2) rebuilt this run's final
database byte for byte (``eco1/6_final.odb``, SHA-256 d9b08798ea37...), and
its full sign-off then ran on the patched bench with the check of finding
ECO-10.
