release-1.0: ECO with the wide clock wires shown to the router, sign-off and release
===================================================================================

Three runs on one database, on 2026-12-24, on 15 cores:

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

``build/`` was therefore not empty for this release, and no ``make signoff``
ran from an empty ``build/`` at the release commit: that takes about 6 h 15
min (run route-3) and, with the release run after it, does not fit in one
working session. This is a deviation from the release procedure of the
hand-off issue, written down here and not worked round.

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
- No ``make signoff`` from an empty ``build/`` at the release commit.
