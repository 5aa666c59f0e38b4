Run release-1.2: clean build, sign-off and release of release 1.2
==================================================================

Release 1.2 is release 1.1's layout with ECO 1 (plan, section ECO 1:
symmetric LLR saturation). This record is written as the clean build goes,
and the release is not made yet.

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
rebuilds release 1.1's routed base. The final database of release 1.1's ECO
stage (30e9c62e76a4... in run release-1.1) is compared once that stage has
run in this build.
