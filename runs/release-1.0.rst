release-1.0: ECO with the wide clock wires shown to the router, sign-off and release
====================================================================================

The release is commit 2564099. Its two release runs, on 2026-12-24 on 15
cores, are runs 4 and 5 below: ``make signoff`` in a fresh clone of that
commit with an empty ``build/``, then ``signoff run
signoff/map_detector.toml --release`` on the database that it built. Runs 1
to 3, earlier the same day, found and fixed route-3's M6 markers on route-3's
base route and are kept as the path to the release.

Release runs at 2564099
-----------------------

Run 4: ``git clone`` of the repository at 2564099 into a new folder,
``build/`` linked to an empty folder, and ``make signoff`` from 17:26.

==============================  ===========  ===============================
Stage                           Ended        Time
==============================  ===========  ===============================
Synthesis and scan flops        17:38        11 min
Floorplan                       17:43        5 min
Placement                       18:14        31 min
Clock tree and its repair       18:33        19 min
Global route and repair         19:22        50 min, no overflow
Detailed route, 12 threads      21:10        1 h 47 min step, 0 violations,
                                             peak 41.1 GB
ECO: extraction and repair      21:20        10 min, 820 nets changed, 827
                                             to route
ECO: detailed route             22:24        50 min on 12 threads, 396, 77,
                                             70 and 0 violations, 39.7 GB
ECO: final report and GDS       22:53        28 min
Command and own checks          00:11        1 h 18 min, beside run 5 and
                                             ``make views views-check``
==============================  ===========  ===============================

``make signoff`` took 6 h 44 min in all, with a peak of 41.1 GB. The
synthesised netlist differs from the earlier build only in the source paths
of its attributes, since the clone lies in another folder. From the
floorplan on, the results equal those of runs 1 to 3 byte for byte (SHA-256
of ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
of the ECO's ``6_final.odb``, ``6_final.def`` and ``6_final.v``; the GDS
differs only in its header). The global-route database differs in bytes,
with the same wire length (953,079 um), buffers (779) and hold buffers
(326). Flow figures::

    eco before repair: fast hold worst slack -2.9 ps, TNS -5.3 ps
    eco: 820 nets changed
    eco: 46 wires with a non-default rule read back with their full width
    eco after route: slow setup worst slack 26.8 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 30.7 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 2.0 ps, TNS 0.0 ps
    eco after route: 0 slew and 0 capacitance violations

The command (``signoff run signoff/map_detector.toml -j 6``) ended::

    PASS  routing      6 of 6 items passed, 3901 s
    PASS  drc          3 of 3 items passed, 4677 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_detector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are those of runs 1 and 2: setup +27.3 ps at SS (shift +2.56
ns), hold +2.0 ps at FF, +16.9 ps at TT and +30.7 ps at SS in both modes,
skew 49.2 ps, port-register skew 16.4 ps, clock slew 45.8 ps at TT, IR drop
1.16% (8.1 mV), 159.2 mW at TT, 755.2 mm of wire, 123,226 placed cells. The
lock group is not applicable in the clone, which has no locked copy of the
limits beside it to compare with, as in CI; it passed in runs 1 and 2, which
ran in the project's own working folder at the same limits.

Own checks: four-state on the RTL and the final netlist, scan shift through
17 chains, shares (94.62% gated, 1.07% SLVT), power (idle 11.8%, half rate
57.8%), ``check-clock-final`` (276.5 to 331.8 ps, skew 55.3 ps, port
registers within 38.2 ps of their mean) and ``check-floorplan-final``
passed. ``check-clock-wires`` failed as in runs 1 and 2
(``clk_node2_196_net`` at 87% on M6 and M7, pending row ``clock_wires``), so
``make signoff`` exited with status 2.

On the same database, ``make views views-check`` (31 min, beside the
command) passed: 144 Liberty arcs at SS and at FF within 0.00 ps of the
block, LEF, GDS, netlist, SDC and SPEF read back. ``make pins-doc``, ``make
port-timing`` and ``make clock-report-ff`` gave the committed pages
unchanged; ``make power-doc`` changed only the SPEF's checksum, whose header
carries its date.

Run 5: ``signoff run signoff/map_detector.toml --release -j 6 --out
build/signoff-release`` in the same clone, started at 22:53 once run 4's ECO
stage had written its GDS, beside run 4's command run and own checks.

It ended at 00:13, after 1 h 20 min::

    PASS  routing      6 of 6 items passed, 3823 s
    FAIL  mutants      1 of 2 items passed, 4706 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4775 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release verdict is SIGNOFF FAIL, on the release bar on control mutants
alone, with the same seven survivors (90, 99, 100, 101, 103, 104 and 108)
as run 3: the design's own bench catches 13 of 20, and the command's proof,
which would set aside mutants that no port can see, is cut off after 20 s of
CPU (tool, runs/mutants-release.rst). Every other group passed under the
release bars.

Earlier runs on route-3's base route
------------------------------------

1. ``make signoff`` at commit ab807df, started at 09:28 in the ``build/`` of
   run route-3. That build was made from an empty ``build/`` at d1dfe5a, and
   the inputs of every stage up to the base route are unchanged in content
   at ab807df (their stamps matched: synth, floorplan, place, cts, route and
   final), so ``make`` redid the ECO stage and everything after it. The RTL
   is that of commit f309ce6.
2. ``make signoff`` at commit c46c178, which only removes a pending row, in
   the same build: the ECO is up to date, so it reran the command and the
   own checks.
3. ``signoff run signoff/map_detector.toml --release -j 4 --out
   build/signoff-release`` at c46c178, beside run 2.

Cause and fix
-------------

Run route-3 failed the routing group on 4 M6 spacing markers, where the ECO
had rerouted ``g_group[1].u_lane_group/write_data[96]`` 0.032 um beside the
0.16 um M6 wires of ``clk_node2_297_net`` and ``clk_node2_298_net``. The M6
width table asks 0.072 um beside a wire wider than 0.033 um. The ECO's
detailed route had ended with 0 violations.

Trials on route-3's ECO database, with ``drt::check_drc`` over the box
(155, 110) to (180, 120) um:

=================================================  =======
Database as checked                                Markers
=================================================  =======
As written by the ECO                              0
Top routing layer set to M9                        0
Route guides removed                               0
The command's gcell grid (1,871 units)             0
Wires written by ``write_def`` and read back       0
Wires read back from the command's own net DEF     4
Wide segments added as rectangles of full width    4
=================================================  =======

The command's net DEF gives every wide segment a rectangle of its full width
beside the path. The detailed router, which draws a net's wires at their
rule's width when it routes them itself, does not see that width on a path
with a non-default rule that it reads from the database. The base route
routed the clock nets itself and has no such marker; the ECO's detailed
route read them.

The fix (commit ab807df): before its detailed route, the ECO writes the 46
nets with a non-default rule to a DEF, adds a rectangle of full width for
each of their 226 wide segments (``flow/wide_wire_rects.awk``, which fails
on a diagonal segment or when no net carries a rule), and reads their wires
back. The ECO's detailed route now runs on 12 threads, since nothing runs
beside it, and its summary keeps the ``eco:`` lines.

ECO
---

==============================  ===========  ===============================
Session                         Time         Result
==============================  ===========  ===============================
Extraction                      2 min
Repair                          8 min        as in route-3: 820 nets changed,
                                             827 to route
Detailed route, 12 threads      53 min       396, 77, 70 and 0 violations;
                                             peak 39.6 GB
Final report and GDS            15 min
==============================  ===========  ===============================

The ECO's detailed route took 1 h 33 min on 8 threads in route-3. Flow
figures::

    eco before repair: fast hold worst slack -2.9 ps, TNS -5.3 ps
    eco: repairing fast hold
    eco: 820 nets changed
    eco: 46 wires with a non-default rule read back with their full width
    eco: 0 routing violations
    eco after route: slow setup worst slack 26.8 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 30.7 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 2.0 ps, TNS 0.0 ps
    eco after route: 0 slew and 0 capacitance violations

Run 1: make signoff at ab807df
------------------------------

``signoff run signoff/map_detector.toml -j 6`` from 10:48, beside the own
checks, ended::

    FAIL  routing      6 of 7 items passed, 3532 s
            fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row map_detector:routing:rules/Metal_Spacing/M6: remove the row
    PASS  drc          3 of 3 items passed, 4372 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every routing rule passed; the one failed item is the pending row of route-3,
which no longer had anything under it. Commit c46c178 removes it.

=============================  ==================  ==================
Sign-off figure                route-3             release-1.0 (run 1)
=============================  ==================  ==================
Setup, SS                      +28.0 ps            +27.3 ps
Hold, FF                       +2.0 ps             +2.0 ps
Hold, TT / SS                  +16.9 / +30.7 ps    +16.9 / +30.7 ps
Clock skew                     49.2 ps             49.2 ps
Port-register skew             16.4 ps             16.4 ps
Clock slew, TT                 45.8 ps             45.8 ps
Static IR drop                 1.16% (8.1 mV)      1.16% (8.1 mV)
Power at TT, workload          159.2 mW            159.2 mW
Routing                        4 M6 markers        every rule passed
Wire                           755.0 mm            755.2 mm
=============================  ==================  ==================

Own checks on the same database: four-state, scan shift through 17 chains,
shares, ``check-power`` (idle 11.8%, half rate 57.8%), ``check-clock-final``
(276.5 to 331.8 ps, skew 55.3 ps, port registers within 38.2 ps of their
mean) and ``check-floorplan-final`` passed. ``check-clock-wires`` failed as
in route-3: ``clk_node2_196_net`` has 87% of its 33.1 um on M6 and M7, in a
wire of the base route that the ECO did not touch (pending row
``clock_wires``).

``make views`` and ``make views-check`` passed on this database, and
``doc/pins.rst``, ``doc/port_timing.rst`` and ``doc/power.rst`` were
regenerated from it with the run named release-1.0. The worst port slack
moved by at most 0.7 ps from route-3 (lane inputs +27.3 ps setup at SS).

Runs 2 and 3: make signoff and the release run at c46c178
---------------------------------------------------------

Run 2, ``make signoff`` at c46c178, started at 14:31. Its command run
(``-j 6``, beside run 3 and the own checks) ended at 15:42::

    PASS  routing      6 of 6 items passed, 3286 s
    PASS  mutants      2 of 2 items passed, 4153 s
    PASS  drc          3 of 3 items passed, 4254 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 1 (setup +27.3 ps at SS, hold +2.0 ps at FF,
skew 49.2 ps, IR drop 1.16%, 159.2 mW). ``make signoff`` itself exited with
status 2, because the own check ``check-clock-wires`` failed as in run 1;
every other own check passed.

Run 3, ``signoff run signoff/map_detector.toml --release -j 4 --out
build/signoff-release`` at c46c178, started at 14:36 beside run 2 and ended
at 16:20::

    PASS  routing      6 of 6 items passed, 4181 s
    PASS  drc          3 of 3 items passed, 6192 s
    FAIL  mutants      1 of 2 items passed, 6227 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release verdict is SIGNOFF FAIL, on the release bar on control mutants
alone: the design's own bench catches 13 of 20, and the seven survivors,
which no port can see (runs/mutants-release.rst), are not set aside because
the command's proof is cut off after 20 s of CPU (tool). Every other group
passed under the release bars. A first start of this run at 14:32 with
``--record`` ended at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``.

.. image:: release-1.0.png

M3 to M7 of the ECO's GDS (``scripts/layout_picture.py --layers
30,40,50,60,70``). The SRAMs are the dark blocks, and the M8 and M9 straps
are left out.

Still open
----------

- ``clk_node2_196_net`` at 87% on M6 and M7 (``make check-clock-wires``).
- The release bar on control mutants (tool: the proof's CPU limit): the
  release run ends SIGNOFF FAIL on it.
- The ECO script faults that a test on a small design showed: a setup miss
  starts a repair that only repairs hold, the ECO's design repair lacks the
  global route's ``-max_wire_length 100`` and slew margin, the rename
  procedure counts a rename that failed on an existing name, and the repair
  times the changed nets without wire parasitics (EST-0027), so 8 ps of its
  10 ps hold margin went in the new wires. None of them acted in this run.
- Half-rate power is 0.2 points under its limit.
- ``runs/signoff.csv`` still holds run eco-1's figures: a release run
  cannot record, and no run of its own with ``--record`` was made.
- The lock group was not applicable in the clean clone of runs 4 and 5.

From the README
---------------

These details of the release stood in the README and are kept here.

Time of run 4 by part: 3 h 43 min to the routed base database (its
detailed-route step 1 h 47 min on 12 threads, 41.1 GB at its peak), 1 h 43
min for the ECO stage (its detailed route 50 min on 12 threads, 39.7 GB at
its peak) and 1 h 18 min for the command beside the own checks, with the
release run, the views and their check beside them.

Where each figure of the release comes from:

====================================  =========================================
Target                                Measured by
====================================  =========================================
Useful symbols, segment latency       sign-off, bench ``workload``
Setup and hold                        sign-off slack
Die area                              sign-off goals
Starting utilization                  ``make check-floorplan-final``, 53.9% at
                                      the floorplan
Cells                                 sign-off size, 114,570 synthesised and
                                      108,853 by the command's count
Core clock insertion                  ``make check-clock-final``
Skew and port registers               ``make check-clock-final`` and sign-off
                                      clocks
Clock transition at TT                sign-off clocks
Gated flops and SLVT share            ``make check-shares``
Idle and half-rate power              ``make check-power``
Static IR drop                        sign-off ir, within the limit on both
                                      rails
Power at TT, workload                 sign-off power, 159.2 mW, of which 74.3
                                      mW in the SRAMs' Liberty (estimate)
====================================  =========================================

The command ran both modes at SS, TT and FF with flat timing. Antenna is not
applicable, since the kit has no antenna rules. The drc and lvs groups ran
the kit's decks and passed with 0 violations, and the record group passed
with every figure within 2% of ``runs/signoff.csv``.

Coverage by the design's own testbench is 100% of lines and 99.1% of
branches. The ordinary mutants check counts the clock-gate testbench too and
caught 29 of 30 mutants and 20 of 20 control mutants. The release bar counts
the own testbench alone, which catches 65% of the control mutants against
70%. The bar is not a row in ``signoff/pending``, because a row there fails
every ordinary run in which the clock-gate testbench meets the bar. A
release fails on it until the command's proof can finish.

Own checks, with the targets that they hold. Each has a selftest target that
shows it failing on a bad input.

=============================  ===============================  ===============================
Check                          Target                           Result in run 4
=============================  ===============================  ===============================
Four-state reset (Icarus)      no unknown control output after  pass on the RTL and the final
                               reset                            netlist
Scan shift                     17 chains flush, QN inversion    pass
                               allowed for
Clock, final                   350 ps, 80 ps, gated against     pass, spread 4.9 ps
                               free reported
Clock wires                    every upper net on               fail, 1 of 44 nets at 87%
                               ``clock_trunk``, at least 90%    (33.1 um), 97.7% of all their
                               of its wire on M6 and M7         wire
Floorplan, final               54% start, the plan's pin order  pass on the final database
=============================  ===============================  ===============================

``make views`` writes the views into ``build/views/`` from the final
database (the ECO stage's ``6_final.odb`` with its SPEF and GDS), and none is
committed:

=====================================================  ===============================================
View                                                   File
=====================================================  ===============================================
GDS with fill, the SRAMs as abstracts                  ``map_detector.gds``
LEF abstract, supply pins on M9                        ``map_detector.lef``
Liberty at SS and FF, each from a session with its     ``map_detector_ss.lib``, ``map_detector_ff.lib``
corner alone
Netlist with the scan chains                           ``map_detector.v``
Extracted parasitics                                   ``map_detector.spef``
Constraints of both modes as the sign-off reads them   ``map_detector_func.sdc``,
                                                       ``map_detector_shift.sdc``
=====================================================  ===============================================

Size. The requirements' figure of about 48,000 cells was an estimate made
before any synthesis. The first synthesis of the 32-lane design at 889 ps
gave about 115,000 cells (114,578 in the frozen netlist, ``make synth``, unit
table in ``cell_count.txt``). Each lane holds about 3,300 cells, 1,085 in the
forward engine, 1,522 in the backward engine and 694 in the differential
decoder. At 889 ps the adders and compare-selects are mapped for speed
rather than area, and the design holds 15,522 flops, 13.5% of its cells. The
32 lanes therefore account for about 105,600 cells, and the four lane groups,
the segment control and the APB registers for the rest.
