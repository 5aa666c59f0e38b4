Run release-1.3: settings-crossing mends, new layout, sign-off and release
==========================================================================

Release 1.3 is a new layout of the RTL with ECO 1's clamp in it (plan,
section ECO 1: symmetric LLR saturation) and with three faults of the
settings crossing mended around the resets. The flow, its settings and the
ECO stage are release 1.1's. Release 1.3 is commit 5b78527, at which
``make signoff`` and the release run below ran.

The faults and the mends
------------------------

Three faults sat in the settings crossing between ``pclk`` and ``clk``, all
around resets.

1. UPDATE_PENDING read 0 while the core was held in reset after a write.
   The core reset its acknowledge to 0, and the APB side took that value for
   the acknowledge of a round that the core never loaded. A core reset now
   leaves the acknowledge as it is, so every acknowledge comes from a load,
   and a round cut by a core reset is loaded after it.
2. After both resets the core could become ready with a held set that
   nobody wrote, since the request and the held set are valid only once the
   APB reset has acted, up to 16 ns after ``presetn`` falls, while the core
   left its own reset about 6 ns after the fall. A third reset synchroniser
   now brings ``presetn`` into the ``clk`` domain, and while it is asserted
   the core loads nothing and holds its acknowledge and request
   synchroniser at 0.
3. During an APB reset the held set was loaded on every ``pclk`` edge, one
   edge after the reset's own request toggle, while the core could still be
   loading it. The held set and its error clear now change only on the edge
   that toggles a round's request, and the assertion ``held_still`` in the
   RTL checks that they stay still for two ``pclk`` cycles after each
   toggle, as the held set's timing exception assumes.

The request synchroniser now runs through a core reset, so the load is held
off for two ``clk`` cycles after it (``load_delay``). Without that, the
testbench's existing check that the transfers in the four cycles after
``rst_n`` rises are dropped failed in the ``framing`` and ``reset_both``
runs of the first version of the mend (``FRAMING_ERROR may be 0``, read 1).
The new path from ``presetn`` into the ``clk`` synchroniser has the core
reset's bound of 889 ps (``constraints/func.sdc``).

The testbench got one test for each fault, written from the specification
apart from the RTL, inside the runs ``reset_core`` (55 core resets swept over
two rounds), ``reset_both`` (16 shortest simultaneous resets) and
``reset_apb`` (48 APB resets swept in 0.5 ns steps). On the RTL of release
1.2 with the assertion added::

    reset_core 10548.729 ns: mismatch: pclk cycle 2637: STATUS reads 00000000, UPDATE_PENDING may be   1, FRAMING_ERROR may be 0
    reset_both 22132.951 ns: mismatch: pclk cycle 5533: STATUS reads 00000002, UPDATE_PENDING may be 0  , FRAMING_ERROR may be 0

and ``held_still`` fired in 48 of the 48 swept APB resets, and in the
power-up resets of every run. Those runs used Verilator's
``+verilator+error+limit+100000`` to pass the first assertion failure, which
is not among the bench's run options. On the mended RTL all twelve runs
pass.

Flow
----

``build/`` linked to an empty folder, and ``make eco`` from 19:00 on
2026-12-26 at the RTL of commit f5cd64d, on 15 cores. Later commits up to
5b78527 change no input of a flow stage, so ``make signoff`` at
5b78527 found every stage up to date by its content stamps.

==============================  ===========  ===============================
Stage                           Ended        Time
==============================  ===========  ===============================
Synthesis and scan flops        19:04        4 min, 113,766 cells
Floorplan                       19:07        3 min
Placement                       19:20        13 min
Clock tree and its repair       19:27        7 min, 5,643 hold buffers
Global route and repair         19:50        23 min, no overflow
Detailed route, 12 threads      20:30        40 min 17 s, 20,428, 3,180,
                                             1,883, 53, 2, 1, 1 and 0
                                             violations, peak 40.4 GB
ECO stage and final steps       20:36        6 min
==============================  ===========  ===============================

Against release 1.1 (run route-4), the new synthesis has 804 cells fewer
(113,766 against 114,570), and the global route is nearly the same::

    [INFO GRT-0018] Total wirelength: 952433 um          (release 1.1: 952337 um)
    Total          8320199       1312255           15.77%             0 /  0 /  0
    worst slack max 7.32                                  (release 1.1: 7.36)

The global route's repair inserted 769 buffers in 634 nets and 226 hold
buffers. The detailed route ended with 754,487 um of wire and no violation,
in 40 min against release 1.1's 1 h 21 min.

ECO stage
---------

The ECO stage extracts the routed database and repairs only if a corner
misses its guard (2 ps of hold, or any other miss). Here nothing was due::

    eco before repair: slow setup worst slack 17.4 ps, TNS 0.0 ps
    eco before repair: slow hold worst slack 25.5 ps, TNS 0.0 ps
    eco before repair: fast setup worst slack 200.4 ps, TNS 0.0 ps
    eco before repair: fast hold worst slack 2.7 ps, TNS 0.0 ps
    eco before repair: 0 slew and 0 capacitance violations
    eco: nothing to repair, the routed database is kept
    eco: no net to route, detailed route skipped

So the final database is the routed database with the final steps (SHA-256
of ``eco/6_final.odb`` 47e089d06ad6cc47..., of ``base/5_route.odb``
0a47b38e2b881346...). Setup at SS is 13.4 ps worse than release 1.1's
(30.8 ps after its ECO) and hold at FF 4.4 ps worse (7.1 ps).

Sign-off
--------

``make signoff`` first ran from 21:03 at commit 4b2f8b3. The command ended
SIGNOFF PASS with 29 checks, but the own power check failed in all three
runs::

    POWER FAIL (workload: sta failed (exit 1): Error: stoll, see .../workload/power.log; 806 s)

OpenSTA's ``read_vcd`` stops on a negative real value, and the dumps held
``r-1000000000000`` (found by halving the idle dump until one line was
left: line 1,288,745, the testbench's ``last_setting_write`` before its first
write). The power windows now begin before the first settings write, so the
testbench's time variables still hold their start value. Commit 5b78527
takes the value changes of real variables out of each dump before sta reads
it (23, 27 and 33 lines), since no real variable is a net of the netlist.
On the idle dump sta then annotated 437,615 pin activities.

``make check-power-selftest`` at 5b78527 (22:31 to 22:41) still failed
both broken inputs as it must: the idle run read with the workload's
activity (``POWER FAIL (idle standard-cell power 100.0% of full load, over
15%)``), which ran through the new step, and a missing SPEF.

``make signoff`` again at commit 5b78527, from 21:41 to 22:18 (37 min), with
every flow stage up to date::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 45 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  crossings    5 of 5 items passed, 226 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  macros       7 of 7 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  electrical   13 of 13 items passed, 757 s
    PASS  parasitics   3 of 3 items passed, 762 s
    PASS  slack        36 of 36 items passed, 766 s
    PASS  corners      11 of 11 items passed, 766 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  exceptions   3 of 3 items passed, 1626 s
    PASS  clocks       16 of 16 items passed, 1626 s
    PASS  constrained  19 of 19 items passed, 1626 s
    PASS  sdc          21 of 21 items passed, 1627 s
    PASS  routing      6 of 6 items passed, 1862 s
    PASS  mutants      2 of 2 items passed, 2150 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks beside it::

    FOURSTATE PASS (rtl, 1 s)
    FOURSTATE PASS (6_final, 108 s)
    SCAN PASS (17 chains shifted; 354 s)
    SHARES PASS (gated 94.60% of 15493 flops, SLVT 1.63% of 122367 cells; 24 s)
    POWER PASS (idle 7.5% of full load, half rate 55.3%; 328 s)
    CLOCK CHECK PASS (clk insertion 337.0 ps within 350, skew 65.7 ps within 80)
    clock wires: FAIL (4 trunk nets off the rule or off M6 and M7)
    FLOORPLAN CHECK PASS

Every figure of the command equals the first run's but the bench's
simulation time. The own checks fail on ``check-clock-wires`` alone (pending
row ``clock_wires``), so ``make signoff`` ended with an error as in every
release, and release 1.3 is not signed off::

    clk_node2_1347_net         33.1 um  M3 0.5 M4 2.3 M5 1.5 M6 13.6 M7 15.1  only 87% on M6 and M7
    clk_node2_1415_net         37.6 um  M3 0.2 M4 3.6 M5 2.2 M6 0.5 M7 31.2  only 84% on M6 and M7
    clk_node2_1462_net         40.5 um  M3 0.7 M4 2.0 M5 1.6 M6 20.1 M7 16.2  only 90% on M6 and M7
    clk_node2_1519_net         36.1 um  M3 0.5 M4 3.4 M5 32.3  only 0% on M6 and M7
    all trunk nets: M2 3.4 um M3 23.7 um M4 27.0 um M5 54.5 um M6 1239.8 um M7 1439.4 um, 96.1% on M6 and M7

The third net has 89.6%, under the 90% of the rule. Release 1.1 had 7 of 43
nets under it (worst 56%). No remedy was tried on this layout.

=====================================  ============  ============  ============
Figure                                 Release 1.2   Release 1.3   Limit
=====================================  ============  ============  ============
Setup at SS, func                      +27.7 ps      +17.2 ps      no violation
Setup at SS, shift                     +2.56 ns      +2.47 ns      no violation
Hold at FF, TT and SS                  +7.1, +16.5,  +2.7, +14.0,  no violation
                                       +28.5 ps      +25.5 ps
Clock insertion at SS (own)            273.5-332.7   271.3-337.0   350 ps
Skew at SS (own, sign-off)             59.2, 53.4    65.7, 59.2    80 ps
Port registers about the mean          34.3, 27.6    35.7, 21.3    44.45 ps
Clock transition at TT                 32.2 ps       31.6 ps       60 ps
Idle, half rate (own)                  7.4%, 55.2%   7.5%, 55.3%   15%, 58%
Full load, standard cells              92.62 mW      92.46 mW      reported
Workload power at TT                   156.93 mW     156.60 mW     reported
Static IR drop                         1.10%         1.06%         2%
Cells placed (command)                 123,629       122,367       reported
Wire                                   755,683 um    754,488 um    reported
=====================================  ============  ============  ============

Views and pages
---------------

``make views views-check`` from 20:50, beside the constraint record run,
passed every part: LEF, Liberty at SS and FF with the arcs within 1 ps of
the block, netlist (952 ports, 122,375 cells, 8 SRAMs), SDC, SPEF and GDS
(74,162 filler cells, as in the database). With the functional derates the
block's own arcs are up to 28.3 ps worse at SS in setup than the Liberty
view (27.9 ps in releases 1.1 and 1.2). ``make pins-doc port-timing
VIEWS_RUN=release-1.3`` wrote ``doc/pins.rst``, in which only the run name
changed, so every pin is where release 1.2 had it, and
``doc/port_timing.rst``: the lane inputs keep +17.2 ps of setup at SS (27.7
ps in release 1.2), and the LLR outputs +131.9 ps. ``make power-doc
POWER_RUN=release-1.3`` wrote ``doc/power.rst`` from the own power check of
the second ``make signoff``. The idle window is now 2,999 ``clk`` cycles
against 3,000, since the bench prints its ends to 0.1 ns.

.. image:: release-1.3.png

M3 to M7 of the final GDS (``scripts/layout_picture.py --layers
30,40,50,60,70``). The SRAMs are the dark blocks, and the M8 and M9 straps
are left out.

Release run
-----------

``signoff run signoff/map_detector.toml --release -j 6 --out
build/signoff-release`` at commit 5b78527, from 22:20 to 23:00, alone but
for the power check's selftest from 22:31::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  macros       7 of 7 items passed, 195 s
    PASS  crossings    5 of 5 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 548 s
    PASS  corners      11 of 11 items passed, 551 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  gatesim      24 of 24 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1317 s
    PASS  exceptions   3 of 3 items passed, 1352 s
    PASS  constrained  19 of 19 items passed, 1352 s
    PASS  clocks       16 of 16 items passed, 1352 s
    PASS  sdc          21 of 21 items passed, 1353 s
    PASS  routing      6 of 6 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 2057 s
    FAIL  mutants      1 of 2 items passed, 2118 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see /var/cache/map_detector/build-trunk/signoff-release/mutants/mutants.csv
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every group but the mutants passed under the release bars. The verdict is
SIGNOFF FAIL on the release bar on control mutants alone, as in releases
1.0 to 1.2: the design's own testbench catches 13 of 20, and the command set
none of the other seven aside. They are numbers 90, 99, 100, 101, 102, 103
and 109 of the draw. Against release 1.1's seven, 102 (``decoding`` of
``diff_decoder`` stuck at 1) and 109 (``active`` of ``backward_engine``
stuck at 1) take the places of 104 and 108. Both are the registered enables
of clock gates, whose stuck value keeps a gate open and changes no port, like
the other five. In ``make signoff`` the clock-gate testbench
(``map_detector_gating_tb``) caught all seven. The bar stays a tool item
(README, section Tools).

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone at commit cde5c0c, with
``build/`` linked to an empty folder, from 23:06 to 23:23: ``ci: every check
passed``. The lock item was not applicable there (``there is no
../shared/lock``), since the clone's parent held no locked copies when the
run started. The function group (design, bench, coverage, mutants), the
floorplan, placement, grid, macro, constraint and early checks, four-state,
scan and shares all passed on the globally placed database.

Not run or open
---------------

- ``check-clock-wires`` (row ``clock_wires``), so release 1.3 is not signed
  off, the release bar on control mutants (tool) and the owners'
  acceptances.
- Hold at FF is +2.7 ps (release 1.1: +7.1 ps). The ECO stage's 2 ps guard
  did not ask for repair, and no hold repair was run.
- The fault-2 test never saw the mended design accept a start with the
  reset values: it always dropped the start 15 cycles after ``rst_n``. The
  fault-3 sweep shows that it reached the phase only through the assertion,
  since the testbench cannot see inside the design.
- The make steps ran in one working build rather than a fresh clone: the
  flow at the content of commit f5cd64d, the two ``make signoff`` runs at
  4b2f8b3 and 5b78527, which change no flow input.
