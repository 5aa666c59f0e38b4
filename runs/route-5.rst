Run route-5: upper clock nets on M6 and M7 (issue 16, clock wires)
=====================================================================

Release 1.1's clean build passed every own check but ``make
check-clock-wires``: 7 of the 43 nets with the rule ``clock_trunk`` (the
port net, the trunk, the root and the first two levels of the H-tree) had
under 90% of their wire on M6 and M7, the worst ``clk_node2_1399_net`` at
56% with 17.0 um on M4 (run release-1.1). The same 7 nets, with the same
layers, were in its base route before the ECO (run route-4), so the base
route's detailed route laid them. This run looks for the cause and tries
three remedies at the detailed route, on the global-route database of release
1.1's clean build (``5_1_grt.odb``, byte for byte that of run route-4).

Every session ran on 12 threads. Shares below count each net's path
segments by layer, as ``scripts/clock_wires.py`` does, from the DEF that the
session wrote of the nets with the rule.

Where the nets leave M6 and M7
------------------------------

Every one of the 43 nets has global-route guides with at least 90% of their
length on M6 and M7 (``route.guide`` of route-4), so the detailed route left
its guides. Two of the seven, read in release 1.1's final DEF:

- ``clk_node2_1399_net`` runs 16.4 um on M4 from its driver at (218.1, 18.8)
  um, where its guide is M6. Its driver lies under a pair of M6 straps
  (18.73 to 19.40 um), and the level-3 net ``clk_node3_1391_net`` holds the
  M6 track beside it.
- ``clk_node2_1518_net`` drops to M5 for 2.9 um at (251.3, 231.4 to 234.4)
  um, where a leaf gate's output net (``u_icg_leaf2_net`` of the backward
  engine gate of group 3, lane 7) holds M7 in the same column.

Both read as competition for the tracks, so the first remedy lays the upper
nets before any other.

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Session
     - What ran
     - Nets with the rule under 90% on M6 and M7
     - Their wire on M6 and M7
     - Outcome
   * - Release 1.1 (run release-1.1, final DEF)
     - the flow's detailed route, every net together
     - 7 of 43
     - 95.6%
     - check-clock-wires fails
   * - 1 (scratch)
     - the trunk, the root and three levels (136 nets) alone, every other
       net's guides set aside
     - 7 of 43 (``clk_node1_1423_net`` 72.3%, 34.1 um on M3;
       ``clk_node2_1351_net`` 41.1%, 16.5 um on M5)
     - 92.9%
     - competition is not the cause; stopped after the upper nets' route
       (18 min)
   * - 2 (scratch)
     - as 1, with M2 to M5 closed along the nets' M6 and M7 guides (3
       global-route cells each side) except 3.0 um round their cells
     - 3 of 43 (78.6%, 85.5%, 88.6%; each on a run inside a window)
     - 97.2%
     - closer; stopped after the upper nets' route (20 min 43 s)
   * - 3 (``make route``, commit 9b1db2d)
     - as 2 with 1.5 um windows, guides then read back by ``read_guides``,
       every other net routed around the upper nets
     - 0 of 43 after the upper nets' route
     - 97.7%
     - the rest's detailed route stood at 571,695 violations 40% through its
       first iteration after 55 min 31 s (route-4: 33,124 at the end of that
       iteration, 28 min): stopped
   * - 4 (``make route``, commit 8f85e5c)
     - as 3, with the other nets' guides kept in the session and made again
       with their via layers and pin marks
     - 0 of 43 after the upper nets' route (the same DEF as session 3)
     - 97.7%
     - the rest's detailed route reached 20% of its first iteration in 29 min
       52 s, against 3 min 33 s in route-4, with no violation: stopped
   * - 5 (scratch)
     - release 1.1's routed base database: the 7 nets' wires destroyed and
       laid again with M2 to M5 closed along their guides (1.5 um windows)
     - not measured (no database written)
     - not measured
     - 32,070, 32,039 and 32,014 violations after three iterations, mostly
       kept signal wires shorted by the obstructions: stopped

Session 1 showed that the detailed router lays these nets off their guide
layers even with nothing else routed: it weighs wire length, vias and rule
checks, not resistance, and where a pin's via stack to M6 is long or hemmed
in by the M5 and M6 straps, a lower layer is its cheaper path; the guide's
layer is only a preference. ``clk_node1_1423_net`` ran 33.6 um on M3 at x =
202.9 um beside its M7 guide, a column where release 1.1's route had laid it
on M7 without a violation. Closing the lower layers along the guides
(session 2) left only runs inside the pin windows, and narrowing the windows
to 1.5 um, which still hold a free M5 and a free M6 track since both strap
pairs repeat every 5.4 um and span under 0.7 um, left none (sessions 3 and
4).

Session 3 found that ``read_guides`` reads each guide back without its via
layer and without the mark of a guide that reaches a pin: on 126 sampled
nets of the global-route database, every net's guides differed after
``write_guides`` and ``read_guides``, and all 126 equalled the original once
the guides were kept in the session and made again by ``dbGuide_create`` with
those fields (``flow/route_trunk.tcl`` of commit 8f85e5c).

Session 4 routed the other nets at about an eighth of route-4's pace in the
first iteration, with the upper nets' 136 wires already in the database;
at that pace the first iteration alone would have taken about two and a half
hours. The ECO's detailed route on a routed database is also slow (42 min
for 924 nets, run release-1.1); why was not looked into.
Laying the upper nets first is therefore not usable as the route stage's
method on this machine within the time that a clean build has, and the
route stage of commits 9b1db2d and 8f85e5c is not the one to build from.
The commit that adds this record puts the route stage back to the flow's
single detailed route (the same ORFS steps as release 1.1's, in two stamped
halves) and removes ``flow/route_trunk.tcl``, which stays readable in commit
8f85e5c. The procedure that shows the router the full width of the wide
wires moved from ``flow/eco_route.tcl`` to ``flow/wide_wires.tcl``
unchanged but for its arguments; the ECO stage has not run since.

Session 1 ran a first, uncommitted form of ``flow/route_trunk.tcl`` as the
detailed route's hook, without the obstructions, and was stopped once the
upper nets were laid. Session 2 ran ``route_trunk_first`` of commit 9b1db2d
with 3.0 um windows in a session of its own, which wrote the upper nets' DEF
and stopped. Both ran on a copy of the global-route database. The working build's routed base was put back from
release 1.1's build (byte for byte that of route-4) after session 4.

Session 5: the failing nets laid again on the routed database
-------------------------------------------------------------

The ECO's way instead: on release 1.1's routed base database (``5_route.odb``
of its clean build), the wires of the 7 nets were destroyed, the other wide
wires shown at their full width, M2 to M5 closed over 945 um2 of corridors
along the 7 nets' M6 and M7 guides (1.5 um windows round 29 cells), and the
router run as in the ECO stage. The first try stopped 6 minutes into the
first iteration with DRT-1231 on the scan-enable pin of
``g_group[1].u_lane_group/g_lane[5].u_forward/g_dimension[0].metric[7]``,
the pin that stopped release 1.1's first ECO route; with that pin's net laid
anew, as the ECO stage does, the second try ran three iterations (17 min
36 s, 16 min 40 s and 1 min 25 s, peak 41.7 GB)::

    [INFO DRT-0199]   Number of violations = 32070.
    Viol/Layer          M1     M2     M3     M4     M5     M6     M7
    Short                0  11927  15660   1896    320      3      0
    [INFO DRT-0199]   Number of violations = 32039.
    [INFO DRT-0199]   Number of violations = 32014.

The obstructions lie over signal wires that the routed database already
holds, and the router does not rip up a wire that it read as routed in its
first iterations (the ECO's own route left 1,390 violations after its first
iteration and none after its fifth), so the shorts stayed. It was stopped
after the third iteration. Even had it converged, it would have moved signal
wires after the ECO's hold repair had timed them.

The scratch script of this session, in full (run through ORFS's ``run``
target with ``RUN_SCRIPT``, on a copy of the routed database; it sourced
``flow/route_trunk.tcl`` of commit 8f85e5c for the corridor and wide-wire
procedures)::

    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 5_route.odb 5_route.sdc
    set ::route_trunk_define_only 1
    source flow/route_trunk.tcl
    set block [ord::get_db_block]
    set names {clk_node2_1351_net clk_node2_1399_net clk_node2_1452_net
      clk_node2_1472_net clk_node2_1487_net clk_node2_1503_net clk_node2_1518_net}
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    # second try only: the net of the pin that stopped the first
    set iterm [$block findITerm {g_group\[1\].u_lane_group/g_lane\[5\].u_forward/g_dimension\[0\].metric\[7\]$_SDFF_PP0_/SE}]
    odb::dbWire_destroy [[$iterm getNet] getWire]
    show_wide_wires $block $::env(RESULTS_DIR)/eco_trunk_wide.def "eco trunk"
    set obstructions [corridor_obstructions $block $names]
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_trunk_drc.rpt -droute_end_iter 64 -verbose 1

Outcome
-------

Three remedies, each from a cause read in the previous one, missed: laying
the upper nets first and alone (7 of 43 still under 90%), laying them first
with the lower layers closed (0 of 43, but the rest's route too slow to use),
and laying the failing nets again on the routed database with the lower
layers closed (does not converge). ``make check-clock-wires`` stays failed
on release 1.1 (row ``clock_wires``), as the job allows for a target missed
after three attempts. The insertion and skew that these nets set pass with
margin (332.7 ps and 59.2 ps at SS, run release-1.1). Not tried: placing
the upper tree's buffers so that their pins lie clear of the M6 strap pairs,
a change to the tree stage; how many of the seven that would mend was not
measured.

Not run in this run: the ECO stage, extraction, timing and power on a
database of these sessions, and the sign-off. No GDS was written, so no
layout picture was made.
