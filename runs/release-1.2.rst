Run release-1.2: clean build, sign-off and release of release 1.2
==================================================================

Release 1.2 is release 1.1's layout with ECO 1 (plan, section ECO 1:
symmetric LLR saturation). Release 1.2 is commit 84de944, which the clean
build below built from a fresh clone.

Clean build
-----------

``git clone`` of the repository into a new folder, ``build/`` linked to an
empty folder, and ``make eco`` from 00:46 on 2026-12-26 at commit 5094b77,
on 15 cores. Every stage up to the ECO is release 1.1's (the scripts of the
route stage were split in two stamped halves after the release, with the
same flow steps). The build was stopped on purpose once its global route
had ended, at 02:16, so that the detailed route of run eco1-1 and its
sign-off could have the memory. ``make route`` in the same build then ran
the detailed route alone, from 04:26 at commit 5094b77, and stopped before
the ECO stage. The build goes on from release 1.1's ECO stage.

==============================  ===========  ===============================
Stage                           Ended        Time
==============================  ===========  ===============================
Synthesis and scan flops        00:53        7 min
Floorplan                       00:57        4 min
Placement                       01:20        23 min
Clock tree and its repair       01:33        13 min
Global route and repair         02:16        43 min, no overflow
Detailed route, 12 threads      05:37        1 h 11 min, 33,124, 3,757, 2,006,
                                             49, 5, 5 and 0 violations,
                                             peak 39.8 GB
==============================  ===========  ===============================

Release 1.1's databases again
-----------------------------

The job asks that HEAD's scripts rebuild release 1.1's routed base and final
databases byte for byte. Up to the tree they do:

=====================  =================  =================  ============
Database               Release 1.1        This build         Equal
=====================  =================  =================  ============
``2_floorplan.odb``    a3be6edc4657...    a3be6edc4657...    yes
``3_place.odb``        f5e3ed6a55d1...    f5e3ed6a55d1...    yes
``4_cts.odb``          ff1db462790e...    ff1db462790e...    yes
``5_1_grt.odb``        e748342ee99c...    1beef0f4ec7b...    no, 2 bytes
``5_route.odb``        5dee6c52393a...    5dee6c52393a...    yes
=====================  =================  =================  ============

The global-route database differs from release 1.1's in 2 of its
138,041,857 bytes. The logs of the two global routes are the same line for
line but for paths and times, and so are their guide files
(``route.guide``). To tell the route stage's split from the flow itself,
the same step (``do-5_1_grt`` on 12 threads) ran once more on this build's
``4_cts.odb`` in a scratch folder: it gave a third database
(e0d754521312...), 2 bytes from release 1.1's and 4 from this build's. So
the global route does not repeat byte for byte from one run to the next on
12 threads, and the split of the route stage is not the cause. Each
differing byte is the low byte of a 32-bit object index in one table
(0x0aa21b against 0x0aa213, and 0x0aa21e against 0x0aa216), so two
references point at objects created in another order. Every pin's preferred
access points are the same in release 1.1's database and the scratch one
(a dump of every pin's access points by layer and place, compared
byte for byte), so the guides and the pins' access are unchanged.

The detailed route then gave release 1.1's ``5_route.odb`` byte for byte
(5dee6c52393a..., as in runs route-4 and release-1.1), with the same
violation count in every iteration, so the two differing bytes do not
reach the routed base. HEAD's route stage, split in two stamped halves,
rebuilds release 1.1's routed base.

Release 1.1's ECO stage
-----------------------

``make signoff`` in the same build, from 06:13 on 2026-12-26 at commit
84de944, first ran release 1.1's ECO stage on that routed base. Its log
is release 1.1's line for line in every figure::

    eco before repair: fast hold worst slack -3.1 ps, TNS -4.1 ps
    eco: hold pass 1, 835 nets changed, worst hold slack -17.2 ps with the others extracted
    eco: hold pass 2, 924 nets changed, worst hold slack 10.0 ps with the others extracted
    eco: try 1 stopped on a pin without access point: g_group\[1\].u_lane_group/g_lane\[5\].u_forward/g_dimension\[0\].metric\[7\]$_SDFF_PP0_/SE
    eco: 0 routing violations
    eco after route: slow setup worst slack 30.8 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 7.1 ps, TNS 0.0 ps

==============================  ===========  ===============================
Session                         Time         Result
==============================  ===========  ===============================
Extraction, hold repair and     06:13-06:23  86 hold buffers, 924 nets
global route
Detailed route, first try       06:23-06:38  DRT-1231 on the same scan-enable
                                             pin as in release 1.1
Detailed route, second try      06:38-07:22  33 min 26 s of detailed route,
                                             1390, 87, 61, 5 and 0
                                             violations, peak 39.1 GB
Final report and GDS            07:22-07:35  13 min
==============================  ===========  ===============================

The final database ``eco/6_final.odb`` is release 1.1's byte for byte
(SHA-256 30e9c62e76a4..., as in run release-1.1). Its GDS differs from
release 1.1's in 960 bytes, all of them in the dates that the GDS writer
stamps on the library and on each structure: ``scripts/gds_diff.py``, which
walks both files record by record, found 17,325,412 records in the same
order and no byte differing outside the BGNLIB and BGNSTR records. So
HEAD's scripts rebuild both of release 1.1's databases that the job names,
and ECO 1 is built on release 1.1 itself. (The script was seen to fail on a
copy with one byte changed outside a date record, and on a cut-off file.)

ECO 1
-----

The same ``make signoff`` then ran ECO 1 (``make eco1``) on that final
database, and the patched RTL's synthesis (``make eco1-synth``), which was
started by hand in the same build beside the first detailed route (08:12 to
08:17, 5 min 17 s), so that the command could start as soon as the route
had ended; ``make signoff`` found it done.

==============================  ===========  ===============================
Session                         Time         Result
==============================  ===========  ===============================
Edit and global route           07:35-07:41  192 cells, 576 nets
Detailed route, first try       07:41-08:21  DRT-1231 in the third
                                             iteration, on the untouched
                                             scan input of run eco1-1
Detailed route, second try      08:21-09:20  46 min 15 s of detailed route,
                                             828, 35, 26 and 0 violations,
                                             peak 39.6 GB
Final report and GDS            09:20-09:38  18 min
==============================  ===========  ===============================

Every line of the stage's log is run eco1-1's but for paths and times, and
the final database ``eco1/6_final.odb`` is run eco1-1's byte for byte
(SHA-256 d9b08798ea37...). So every figure of the layout in run eco1-1 is
this release's. The second detailed route took 6 min 46 s longer than in run
eco1-1 with the same iterations; why was not traced.

Sign-off
--------

The first ``make signoff`` reached its sign-off at 09:38, and the release
run below was started beside it at the same time, with the hand-off views
(``make views views-check``) from 09:53. With those three and the power
check's compile at once, the machine ran out of memory at about 10:02, and
the kernel killed one DRC session of the command's routing group (``error
rules: openroad exited with -9``, 13.3 GB). The command would have ended
with that error, so it was stopped at 10:33 with its own checks, and
``make signoff`` ran again in the same build once the release run had
ended, alone but for the views. Every stage was up to date, so the rerun ran
the command and the own checks alone. The own checks of the first run that
had ended passed (four-state, scan shift through the 17 chains, gated share
and SLVT, power), with the figures below.

``make signoff`` again, from 10:50 to 11:48 (58 min), with the lock
compared, as the clone could then see the locked copies::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  frozen       6 of 6 items passed, 558 s
    PASS  slack        36 of 36 items passed, 1027 s
    PASS  routing      6 of 6 items passed, 2963 s
    PASS  mutants      2 of 2 items passed, 3313 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 3522 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_detector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the own checks beside it::

    FOURSTATE PASS (6_final, 165 s)
    SCAN PASS (17 chains shifted; 505 s)
    SHARES PASS (gated 94.62% of 15489 flops, SLVT 1.65% of 123629 cells; 34 s)
    POWER PASS (idle 7.4% of full load, half rate 55.2%; 510 s)
    CLOCK CHECK PASS (clk insertion 332.7 ps within 350, skew 59.2 ps within 80)
    clock wires: FAIL (7 trunk nets off the rule or off M6 and M7)
    FLOORPLAN CHECK PASS

So ``make signoff`` ended with an error for ``check-clock-wires`` alone, as
in releases 1.0 and 1.1 (pending row ``clock_wires``; worst net
``clk_node2_1399_net``, 56% on M6 and M7). The mutants now pass all 30 of
the draw over all modules by the design's own bench, with the test of
finding ECO-10 in the patched copy (run eco1-1 ran its full sign-off before
that test). Every figure of the command and of the own checks is run
eco1-1's: setup +27.7 ps at SS in func, hold +7.1, +16.5 and +28.5 ps at
FF, TT and SS, 156.93 mW at TT, full load 92.62 mW, idle 7.4% (6.86 mW),
half rate 55.2% (51.12 mW), 192 cells added, 596 nets rerouted.

Release run
-----------

``signoff run signoff/map_detector_eco1.toml --release -j 6 --out
build/signoff-release`` in the clone, from 09:38 to 10:49, with the lock
compared (``signoff lock`` in the clone: 0 of 16 locked files missing or
changed, so ``rtl/`` and ``tb/`` are release 1.1's)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 731 s
    PASS  routing      6 of 6 items passed, 3548 s
    FAIL  mutants      1 of 2 items passed, 4129 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4211 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 596, with no bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every group but the mutants passed under the release bars, and the record
check found every figure within its bounds of run eco1-1's (setup
+27.7 ps, hold +7.1 ps, 156.93 mW, 755,683 um of wire, 16,793 um2 of
cells). The release verdict is SIGNOFF FAIL on the release bar on control
mutants alone, as in releases 1.0 and 1.1: the seven control mutants that
the design's own testbench misses are release 1.1's seven (numbers 90, 99,
100, 101, 103, 104 and 108 of the same draw), and the command's proof set
none of them aside (0 proved equivalent). The bar stays a tool item
(README, section Tools).

Views and pages
---------------

``make views views-check`` in the clone, from 09:53 beside the two
sign-off runs, passed every part: LEF, Liberty arcs within 1 ps of the
block at SS and at FF, netlist, SDC, SPEF and GDS. With the functional
derates the block's own arcs are up to 27.9 ps worse at SS in setup than
the Liberty view (as in release 1.1). ``make pins-doc port-timing
VIEWS_RUN=release-1.2`` wrote ``doc/pins.rst`` and ``doc/port_timing.rst``
again, and only their run name changed against run eco1-1's, as the
database is the same. ``make power-doc POWER_RUN=release-1.2`` wrote
``doc/power.rst`` from the own power check of the command's rerun.

The power page names the SPEF by its SHA-256, which differs from run
eco1-1's (9418f22131166255 against d06189694bd0fa89) although the database
is the same: the two SPEF files differ in their ``*DATE`` line alone (a
compare of both with that line left out found them equal). Every power
figure of the page is run eco1-1's.

.. image:: release-1.2.png

M3 to M7 of the ECO's GDS, with each new cell marked by a 4 um magenta
square (``scripts/layout_picture.py --layers 30,40,50,60,70 --mark-def
6_final.def --mark eco1_symmetric``). The picture is run eco1-1's byte for
byte.

Not run or open
---------------

- ``check-clock-wires`` (row ``clock_wires``), the release bar on control
  mutants (tool) and the owners' acceptances, as in release 1.1.
- Why the second detailed route of ECO 1 took 6 min 46 s longer than in run
  eco1-1 was not traced, and neither was the cause of the 2 ps move of the
  ``pclk`` insertion (run eco1-1).
- The clean build ran in four invocations of make (``make eco``, stopped
  after the global route; ``make route``; ``make signoff``, stopped for lack
  of memory; ``make signoff``), the first two at commit 5094b77 and the last
  two at 84de944. The stage stamps of 5094b77 and 84de944 are equal up to
  the ECO stage, so each make took the earlier stages as built.
