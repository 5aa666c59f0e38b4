Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with 5% OCV and 27 ps setup uncertainty: with ideal clocks and placement
parasitics up to placement, with the built tree from the clock tree on. Hold
is judged from the clock tree on. Overflow is that of the global route
(estimated on the placed design up to placement).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - bb33aa4
     - detailed placement
     - -43.1
     - -531
     - not run
     - 0
     - not run
     - 109,807
     - 54.0%
     - place-1.rst
   * - place-1b
     - 5363a5c
     - detailed placement
     - -497.0
     - -3,352
     - not run
     - 0
     - not run
     - 110,866
     - 54.3%
     - place-1b.rst
   * - place-2
     - f309ce6
     - detailed placement
     - 23.5 (worst slack)
     - 0
     - not run
     - 0
     - not run
     - 112,836
     - 54.8% (54.3% at the floorplan)
     - place-2.rst
   * - cts-1
     - f309ce6
     - clock tree and repair
     - -77.8
     - -98.6
     - -79.5 SS, -60.9 FF
     - not run
     - not run
     - 112,836 and 21,000 hold buffers
     - not measured
     - cts-1.rst
   * - place-3
     - f309ce6
     - detailed placement
     - 23.4 (worst slack)
     - 0
     - not run
     - 0
     - not run
     - 114,028
     - 55.3%
     - place-3.rst
   * - cts-2
     - f309ce6
     - clock tree and repair (on place-2)
     - -26.0
     - not kept
     - +2.8 SS, -29.4 FF
     - not run
     - not run
     - 16,525 hold buffers
     - not measured
     - cts-2.rst
   * - cts-3
     - f309ce6
     - clock tree and repair
     - -33.4
     - -171.4
     - +18.0 SS, +6.6 FF
     - not run
     - not run
     - 7,435 hold buffers
     - not measured
     - cts-3.rst
   * - place-4
     - f309ce6
     - detailed placement, frozen outline
     - 30.3 (worst slack)
     - 0
     - not run
     - 0
     - not run
     - 114,045
     - 54.4%
     - place-4.rst
   * - cts-4
     - f309ce6
     - clock tree and repair
     - 1.4 (worst slack)
     - 0
     - +17.2 SS, +7.2 FF
     - not run
     - not run
     - 9,785 hold buffers
     - 55% (flow report)
     - cts-4.rst
   * - route-1
     - f309ce6
     - routed, GDS and sign-off
     - 27.7 (worst slack, sign-off)
     - 0
     - -4.9 FF (4 endpoints)
     - 0
     - 0 (router), drc pass
     - 133,898
     - 56%
     - route-1.rst
   * - route-2
     - f309ce6
     - routed, GDS and sign-off
     - 15.3 (worst slack, sign-off)
     - 0
     - -20.3 FF (22 endpoints, scan inputs without parasitics)
     - 0
     - 0 (router), drc pass
     - 131,557 at global route with 7,265 hold buffers; 108,853 by the command's count
     - 56.3%
     - route-2.rst
   * - eco-1
     - f309ce6
     - ECO on route-2: renames, clock tree top rebuilt, hold repair, routed, GDS and sign-off
     - 21.6 (worst slack, flow report)
     - 0
     - -8.7 FF (1 endpoint, sign-off)
     - 0
     - 0 (router)
     - 132,041 (flow report)
     - 56.3%
     - eco-1.rst

   * - route-3
     - f309ce6
     - make signoff from an empty build: tree cells in the tree step, ECO hold repair, routed, GDS and sign-off
     - 28.0 (worst slack, sign-off)
     - 0
     - +2.0 FF (sign-off)
     - 0
     - 0 (router); 4 M6 spacing markers (sign-off routing), drc pass
     - 123,226 placed (sign-off)
     - 56.1%
     - route-3.rst

   * - release-1.0
     - f309ce6
     - release commit 2564099: make signoff in a fresh clone from an empty build (wide clock wires shown to the ECO's detailed route), then signoff run --release; before it, ECO and sign-off redone at ab807df and c46c178 on route-3's base route
     - 27.3 (worst slack, sign-off)
     - 0
     - +2.0 FF (sign-off)
     - 0
     - 0 (router); routing pass but for the stale pending row at ab807df, drc pass
     - 123,226 placed (sign-off)
     - 56.1%
     - release-1.0.rst
   * - power-levels-1
     - f309ce6
     - clock power of release 1.0's final netlist by tree level (analysis, no flow)
     - -
     - -
     - -
     - -
     - -
     - 123,226 (release 1.0)
     - -
     - power-levels-1.rst
   * - cts-5
     - f309ce6
     - clock tree and repair, gates at the leaves, on release 1.0's placement (commit bf0c9f6)
     - 0.1 (worst slack)
     - 0
     - +28.8 SS, +6.4 FF
     - not run
     - not run
     - 15,489 flops, 5,561 hold buffers
     - 55%
     - cts-5.rst
   * - cts-6
     - f309ce6
     - clock tree and repair, leaves over each level-3 region, level 3 on BUFx12f (commit b323df0)
     - -0.6
     - -1.3
     - +28.7 SS, +5.7 FF
     - not run
     - not run
     - 15,489 flops, 5,571 hold buffers
     - 55%
     - cts-6.rst
   * - place-5
     - bf0c9f6
     - detailed placement and tree stage of the backward engine's register relocation, withdrawn
     - 43.8 (worst slack, placement)
     - 0
     - +29.0 SS, +1.0 FF (tree stage)
     - 0
     - not run
     - 119,468
     - 55.1%
     - place-5.rst
   * - ci-1
     - f309ce6
     - CI through global placement, timed in clean clones, with two bad-input runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-1.rst
   * - route-4
     - f309ce6
     - global and detailed route of release 1.1's tree (commit 1fc3ad3), extracted before the ECO
     - 31.0 (worst slack, extracted)
     - 0
     - -3.1 FF (extracted, for the ECO)
     - 0
     - 0 (router)
     - 15,489 flops
     - 55%
     - route-4.rst
   * - eco-2
     - f309ce6
     - first ECO of release 1.1 (commit 162fa5a): detailed route stopped on a pin without access point, then routed; hold left short at FF
     - 30.9 (worst slack, extracted)
     - 0
     - -3.1 FF (extracted, after the ECO)
     - 0
     - 0 (router)
     - 15,489 flops
     - 55%
     - eco-2.rst
   * - release-1.1
     - f309ce6
     - clean build, sign-off and release of release 1.1 (commit 71bc6cd)
     - 28.0 (sign-off)
     - 0
     - +7.1 FF (sign-off)
     - 0
     - 0 (sign-off)
     - 15,489 flops
     - 53.9% (floorplan)
     - release-1.1.rst
   * - route-5
     - f309ce6
     - upper clock nets on M6 and M7: five detailed-route sessions on release 1.1's global route and routed base (commits 9b1db2d, 8f85e5c and scratch scripts); none adopted
     - not run
     - not run
     - not run
     - 0 (global route of route-4)
     - 0 (router, upper nets alone); the rest stopped
     - 15,489 flops
     - 55%
     - route-5.rst
   * - eco1-1
     - f309ce6 and eco/ patches
     - ECO 1 edit of release 1.1's final database (commit 1b3d575), sign-off on the ECO's configuration in a working build
     - 30.8 (flow)
     - 0
     - +7.1 FF (flow)
     - 0 (incremental global route)
     - 0 (router)
     - 15,489 flops, 192 cells added
     - 53.9% (floorplan)
     - eco1-1.rst
   * - release-1.2
     - f309ce6 and eco/ patches
     - clean build of release 1.2 at commit 84de944: release 1.1's routed base and final database rebuilt byte for byte, ECO 1 (final database equal to run eco1-1's), make signoff and the release run
     - +27.7 (sign-off)
     - 0
     - +7.1 FF (sign-off)
     - 0
     - 0 (sign-off)
     - 15,489 flops, 192 cells added
     - 53.9% (floorplan)
     - release-1.2.rst
   * - release-1.3
     - f5cd64d
     - new layout of the RTL with ECO 1's clamp and the settings-crossing mends, from an empty build; make signoff and the release run at commit 5b78527
     - +17.2 (sign-off)
     - 0
     - +2.7 FF (sign-off)
     - 0
     - 0 (sign-off)
     - 15,493 flops, 122,367 cells
     - 53.9% (floorplan)
     - release-1.3.rst

``signoff.csv`` holds the sign-off figures of run eco-1, with the seven
figures of the placement, power and slack checks renewed from release 1.1's
final database by ``signoff run --only placement,power,slack --record`` in
run release-1.1 (cell area, power, setup and hold slack moved by more than the
record check's 2%). In run release-1.3 the bench's four figures (``--only
design,bench --record``) and the constraint checks' four (``--only
sdc,constrained,exceptions --record`` on the new routed database) were
renewed, since the power windows and the exceptions moved by more than 2%.
The rows of the map_detector_eco1 configuration are release 1.2's. The
command wrote the file, and its record check compares later runs with it. A
release run cannot record.
