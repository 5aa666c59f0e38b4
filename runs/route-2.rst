route-2: scripted clock tree, new grid and buffered scan ports
==============================================================

``make final NUM_CORES=8`` from the synthesised netlist of the frozen RTL
(f309ce6) at commits 75a62d8 and 787a674, started at 12:29. It takes the
scripted H-tree with its trunk rule and layer range, the M8 and M9 mesh at
10.8 um, a buffer on every scan port, a 20% slew margin and a 100 um wire
limit at global route, design repair after the gate copies, and FIRM tree
cells. Floorplan and placement took 25 minutes, the tree 15 minutes and global
route 43 minutes. Detailed route was still running when this record was
written, so the run has no routed figures, no GDS and no sign-off yet.

Clock tree
----------

The script built 511 clock buffers (153 level buffers for 704 free registers
and the 8 SRAM clock pins) and set 46 trunk and upper-level nets to the rule
``clock_trunk``. Repair after the tree::

    [INFO RSZ-0046] Found 4789 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6902 hold buffers.
    cts_repair: 1254 clock tree cells set FIRM
    slow setup after repair: worst slack -1.3 ps, TNS -4.8 ps
    fast hold after repair: worst slack 6.0 ps, TNS 0.0 ps

Design repair after cloning inserted 3 buffers and resized one cell, far
fewer than the 209 slew misses that the review counted on the trial tree
(design review, DR-17). Whether the enable and test-enable slews are met is
left to the sign-off's electrical group.

The clock report (``scripts/clock_report.tcl``) on the tree-stage database,
with clock wires priced at M5 resistance, against the routed tree of run
route-1 with its SPEF:

=============================  ===============  ==================
Figure at SS                   route-1 (routed)  route-2 (estimate)
=============================  ===============  ==================
Insertion min / mean / max     350.1 / 409.2 /   394.6 / 438.6 /
                               475.8 ps          457.6 ps
Skew                           125.7 ps          63.0 ps
Gated against free, mean       15.0 ps           5.8 ps
Port registers from the mean   74.6 ps (37 over  37.9 ps (0 over
                               44.45 ps)         44.45 ps)
Hold buffers, tree and global  10,842            7,265
route
=============================  ===============  ==================

The port register population of the report (1,105 registers on paths from or
to the lane, LLR and scan ports) is wider than the sign-off's (1,063), and
the report reads route-1 worse than the sign-off did (15 over 44.45 ps, worst
54.5 ps).

The latest sink, step by step (arrival at each pin in ps):

==========================  =====  ==========================  =====
route-1, routed                    route-2, estimate
==========================  =====  ==========================  =====
port buffer wire9022/A      35.1   trunk clk_trunk_510/A       34.6
wire9021/A                  76.1   clk_trunk_509/A             73.7
wire9020/A                  105.8  clk_trunk_508/A             107.7
clkbuf_0_clk/A              136.1  clk_trunk_507/A             141.0
clkbuf_1_0_0_clk/A          169.2  root clk_root_506/A         176.7
clkbuf_2_0_0_clk/A          200.6  clk_node1_420/A             253.6
clkbuf_2_0_1_clk/A          230.5  clk_node2_408/A             319.5
clkbuf_4_2_0_clk/A          263.1  clk_node3_391/A             362.0
wire9024/A                  303.8  leaf clk_leaf_387/A         388.4
clkbuf_leaf_130_clk/A       376.1  gate u_write_gate/u_icg     422.5
gate u_icg_clone9/CLK       420.9  register CLK                457.6
register CLK                475.8
==========================  =====  ==========================  =====

The estimate prices the 0.16 um M6 and M7 trunk at M5's single-width
resistance, so these figures do not show what the rule buys. The insertion
limit of 350 ps can only be judged on the routed tree with its SPEF.

Global route
------------

::

    M2             1313439        390334           29.72%             0 /  0 /  0
    M6             1182401         99304            8.40%             0 /  0 /  0
    M7             1195422         19605            1.64%             0 /  0 /  0
    Total          8312461       1314747           15.82%             0 /  0 /  0
    [INFO RSZ-0037] Found 611 long wires.
    [INFO RSZ-0038] Inserted 761 buffers in 617 nets.
    [INFO RSZ-0032] Inserted 363 hold buffers.

No overflow. M7 use rose from 0.62% to 1.64% with the clock nets. After
repair the worst setup slack was -2.3 ps at SS on 2 endpoints (TNS -2.6 ps)
and the worst hold slack +10.0 ps, with 131,557 instances (56.3%). Route-1
gained 20 to 45 ps of setup from global route to sign-off.

Power grid
----------

The new grid was judged on a copy of route-1's routed database with the grid
rebuilt by the new ``flow/pdn.tcl``, by the command's ir group alone (its own
output folder). The method first reproduced route-1's 2.991% exactly.

======  ====================  ====================
Rail    route-1 grid          new grid
======  ====================  ====================
VDD     2.991% (20.9 mV)      1.159% (8.11 mV)
VSS     1.302% (9.12 mV)      1.209% (8.46 mV)
======  ====================  ====================

The cause was one VDD rail, 2.03 um above the south SRAM row, that no M5
strap reached, since the SRAM grid cut the core grid 2 um around the macros.
All five worst VDD points lay on it. The M8 and M9 pitch of 21.6 um also gave
VDD one strap fewer than VSS. ``runs/ir-before.png`` and
``runs/ir-after.png`` show both maps on one scale (``scripts/ir_picture.py``).
The worst points after the change are single clock buffers
(clkbuf_4_10_0_clk at 8.11 mV), which the new tree moves. The drc group was
not run on the new grid.

Estimate against extraction
---------------------------

``scripts/rc_correlate.py`` compared the global-route estimate of route-1
with its SPEF on 285 nets (90 short, 99 long and 96 clock, chosen by half
perimeter). Routed length matched the guides (1.00 on long nets), and the
extracted resistance and capacitance per um were below the platform's
figures (C 0.75 to 0.85, R 0.81 to 0.90 of the estimate). Slow-corner wire
delay came out at 0.79 to 0.98 of the estimate on average, but up to 2.2
times on single long straight runs, where the extraction puts most of the
capacitance at the far end (the 401.7 ps slew pin: 216 ps estimated). Hold
slack moved by -2.5 ps at the median and by -18.1 ps at worst. Fitting the
layer RC to the extraction made the estimate optimistic on delay, so the
layer RC stays, and the run takes a 20% slew margin and a 100 um wire limit
instead. The hold margin stays at 10 ps, and the residual hold is left to
the ECO.

Not run
-------

Detailed route, the final report, GDS, sign-off and the own checks on the
final database, the ECO, and the routed clock measurement.

Detailed route and final stage (added at the end of the session)
----------------------------------------------------------------

Detailed route ended with 0 violations at 16:02 (iterations 33,156, 3,873,
2,322, then 6, 6, 0), and the final report and GDS were written by 16:17.
The final report gave a worst setup slack of +5.7 ps.
``scripts/clock_wires.py`` on ``6_final.def`` found 4,768.9 um of the trunk
and upper-level wire on M6 and M7 at 0.16 um (91.3% of it), and failed:
its net pattern also takes the 90 level-3 nets (``clk_node3``), which carry
no rule, so the pattern is wrong, and the short ``clk`` port net lies 81% on
M6 and M7. The routed clock measurement and the sign-off have not run.

Routed clock tree
-----------------

``make check-clock-final`` on ``6_final.odb`` with ``6_final.spef`` at SS:

=============================  ==================  ==================
Figure at SS                   route-1 (routed)    route-2 (routed)
=============================  ==================  ==================
Insertion min / mean / max     350.1 / 409.2 /     329.6 / 365.9 /
                               475.8 ps            390.4 ps
Skew                           125.7 ps            60.8 ps
Gated against free, mean       15.0 ps             5.0 ps
Port registers from the mean   74.6 ps             30.9 ps (0 over
                                                   44.45 ps)
pclk insertion, skew           not recorded        129.5 to 139.6 ps,
                                                   10.1 ps
=============================  ==================  ==================

Skew and the port window are met; insertion misses 350 ps by 40.4 ps. The
latest sink, in ps: the port's BUFx2 driving cell brings the first trunk
buffer's input to 35.9, the four BUFx16f trunk stages reach the root's input
at 150.9, the root, first and second levels (BUFx24) the third level's input
at 303.2, and the leaf, gate copy and register end at 390.4.

The extracted trunk nets of 66 um have about 1,000 ohm and 7 fF each: 815
ohm on M7, 12.5 ohm/um, the platform's single-width figure, although the
wire is 0.16 um wide, and the rest in the via stacks. The extraction rules
give the wider wire no lower resistance, so buffer delay (21 to 27 ps a
stage) sets the trunk's delay. Two what-ifs on this database, each keeping
the extracted wires:

- Masters swapped in place on the routed database (``openroad``, SPEF read,
  the clock report's latency walk): BUFx12f in place of BUFx24 at the root
  and the first two levels gave 368.1 ps (BUFx16f 375.1, BUFx10 375.7, BUFx8
  386.2); BUFx12f at the third level as well, 366.1 ps.
- A chain of trunk buffers over 270 um of M7 with the extracted resistance
  and capacitance per um and via stacks (``sta``, SS): to the output of a
  BUFx12f root, four BUFx16f took 130.6 ps, two BUFx16f 105.0 ps and two
  BUFx12f 100.2 ps, with a 54 ps slew at the root's input.

Together these predict about 338 ps, which the ECO stage builds: two BUFx12f
trunk stages at the port and half-way, and BUFx12f at the root and the first
two levels (``flow/eco.tcl``). The next full run should build this tree in
``flow/cts.tcl``.

``scripts/clock_wires.py`` with its pattern corrected (the trunk, the root
and the first two levels) read 46 nets, 95.6% of their wire on M6 and M7,
and failed on four: ``clk_node1_323_net`` (125.4 um, 33.5 um of it on M3,
which is on the latest sink's path), and ``clk_node2_195_net``,
``clk_node2_484_net`` and ``clk_node2_502_net`` (80%, 0% and 81%). Nets under
10 um are now held to the rule only (``--min-length``), as the 3.4 um port
net's via stack outweighs its M6 and M7 wire. ``make check-clock-wires`` runs
it on the final DEF, and its selftest fails the root nets with their rule
taken out.

Sign-off
--------

``signoff run signoff/map_detector.toml -j 6`` on ``6_final.odb`` and
``6_final.gds`` (its own output folder, not recorded), 19:21 after 59
minutes: SIGNOFF FAIL, 22 groups passed; power, ir, parasitics, slack,
clocks, electrical and record failed.

- parasitics, power and ir: the 34 scan port buffers are named after their
  port (``scan_in[10]_buffer``). The SPEF writes ``scan_in\[10\]_buffer``,
  which neither the flow's reader nor the command's maps back to the cell,
  so 68 nets have no or partial parasitics and the power analysis stops
  (``instance scan_in\[10\]_buffer:A not found``). The record group then
  misses ``power_mw``.
- slack: hold misses on ``scan_in[7]`` into a scan input, -15.3 ps at SS,
  -19.0 ps at TT and -20.3 ps at FF (22 of 33,719 endpoints at FF), on the
  scan input nets that have no parasitics. Setup: +15.3 ps.
- clocks and electrical: every item passed; each failed only on a pending
  row under which nothing fails any more (port skew, clock slew at TT, slew,
  port buffers). The rows are removed.
- drc passed on 146 of 729 windows; routing, lvs, grid, crossings, bench,
  gatesim, coverage, mutants, goals and the rest passed.

The ECO stage renames the 34 cells to ``scan_in_10_buffer`` and so on before
its extraction. In the flow's own timing, the ECO's slow-corner hold before
repair moved from -8.0 ps without the rename to +22.4 ps with it.

.. image:: route-2.png

M3 to M7 of the base variant's GDS (``scripts/layout_picture.py --layers
30,40,50,60,70``), before the ECO. The SRAMs are the dark blocks, and the M8
and M9 straps are left out.
