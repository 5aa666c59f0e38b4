route-3: clock tree cells in the tree step, full sign-off from an empty build
==========================================================================

``make signoff`` at commit d1dfe5a, started at 01:33 on 2026-12-24 with an
empty ``build/``, on 15 cores: the flow on 8 threads, routing on 12
(``ROUTE_CORES``), the ECO stage on 8. The RTL is that of commit f309ce6.
The start of the log also holds a few lines of an earlier start of the run,
stopped at 01:32 in synthesis, whose floorplan session ended with an error
once its folder was removed.

Changes since run eco-1
-----------------------

- The tree step builds the tree that the ECO of run eco-1 had rebuilt: a
  trunk of two BUFx12f, at the port and halfway, and BUFx12f at the root and
  the first two levels. The ECO no longer changes any clock cell.
- Gate copies of at most 20 registers take ICGx5 (SLVT) in place of ICGx8DC,
  leaves without an ICGx8DC copy take BUFx12f, and the free registers' level
  buffers take BUFx4f, for the idle clock power (see Clock gates).
- The scan port buffers are renamed before the tree (``scan_in_7_buffer``),
  so that global route, repair and every extraction see their nets.
- The ECO repairs only when the extracted wires miss: hold under 2 ps at any
  corner, setup, slew or capacitance, or an unbuffered scan output. A
  database that misses nothing keeps its wires, and its detailed route is
  skipped.
- ``make signoff`` runs the command and the own checks side by side.

Clock gates
-----------

The idle power of eco-1's tree came mostly from pins that toggle in every
cycle. Every ICGxNDC clock pin loads 6.3 fF and every non-DC gate (ICGx1 to
ICGx5) 2.3 fF, and eco-1 had an ICGx8DC on every one of its gate copies. The
cells alone were compared in OpenSTA at SS (a 45 ps edge, DFFHQNx1 clock pins
as loads, no wires) and at TT for power (0.7 V, 889 ps):

==========================================  ===============  ===============
Cell figure                                 ICGx8DC (SLVT)   ICGx5 (SLVT)
==========================================  ===============  ===============
Clock pin                                   6.32 fF          2.28 fF
CLK to GCLK at SS, 2 / 10 / 20 / 32 regs    14.9 / 17.5 /    22.6 / 26.7 /
                                            20.3 / 23.5 ps   31.3 / 36.5 ps
ENA setup at SS (10 registers)              78.0 ps          43.3 ps
Internal power at TT, gate closed           1.55 uW          0.83 uW
BUFx16f leaf with six gates, to GCLK        46.5 ps          43.8 ps
BUFx12f leaf with six gates, to GCLK        46.6 ps          41.8 ps
==========================================  ===============  ===============

A level buffer with 16 registers takes 23.8 ps as BUFx6f and 27.1 ps as
BUFx4f, against 29.5 ps for an ICGx5 gate. A review of the change modelled
one full path with route-2's extracted wire figures (design review, Clock
cell review). With the wire behind a full copy of 32 registers, ICGx5 came 4
to 12 ps later than ICGx8DC and reached up to 62 ps of transition at TT, so
the tree step gives ICGx5 only to copies of at most 20 registers.

Flow
----

==============================  ===========  ============================
Stage                           Time         Result
==============================  ===========  ============================
Synthesis and scan flops        10 min
Floorplan and placement         27 min
Clock tree and its repair       13 min       298 ICGx5 and 445 ICGx8DC
                                             copies, 509 clock buffers
Global route and repair         42 min       no overflow
Detailed route, 12 threads      1 h 27 min   0 violations, peak 40.6 GB
==============================  ===========  ============================

The tree step's repair inserted 6,066 hold buffers (route-2: 6,902) and
ended at +0.2 ps of setup at SS and +5.1 ps of hold at FF. Global route
repaired 411 hold endpoints with 326 buffers and ended at +1.75 ps of setup
at SS and +10.0 ps of hold at FF, with no overflow (M2 29.7%, M3 25.8%, M4
21.9%, M5 4.0%, M6 8.2% and M7 1.6% of their capacity). Detailed route
passed through 33,460, 3,973, 2,370, 53, 5, 5 and 0 violations, with 755.0
mm of wire (M6 51.2 mm, M7 7.1 mm) and no antenna violation.

The tree step's own clock report, with clock wires priced at M5, read
353.6 to 418.2 ps at SS. Its latest sink runs through an ICGx5 copy of the
backward-engine gate, 34.8 ps from its clock pin to its output. The routed
figures are given under Clock tree below.

ECO
---

The routed base database missed hold at FF on its extracted wires, so the
ECO repaired it and routed the changed nets:

==============================  ============  ===============================
Session                         Time          Result
==============================  ============  ===============================
Extraction                      2 min         no name to change
Repair                          8 min         549 endpoints, 99 hold buffers,
                                              largest move 2.5 um, 820 nets
                                              changed
Detailed route, 8 threads       1 h 33 min    0 violations; pin access 19
                                              min, iterations 0 and 1 about
                                              32 min each over the whole die
Final report and GDS            19 min
==============================  ============  ===============================

Flow figures::

    eco before repair: slow setup worst slack 27.0 ps, TNS 0.0 ps
    eco before repair: fast hold worst slack -2.9 ps, TNS -5.3 ps
    eco: repairing fast hold
    eco after repair: fast hold worst slack 10.0 ps, TNS 0.0 ps
    eco after route: slow setup worst slack 26.8 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 30.7 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 2.0 ps, TNS 0.0 ps
    eco after route: 0 slew and 0 capacitance violations

The detailed route passed through 405, 58, 51 and 0 violations. The repair
times the changed nets without wire parasitics (EST-0027), so 8 ps of its
10 ps hold margin went in the new wires.

Clock tree
----------

``make check-clock-final`` on the ECO's ``6_final.odb`` with its SPEF at SS,
against run eco-1, whose tree top the ECO had rebuilt:

=============================  ==================  ==================
Figure at SS                   eco-1               route-3
=============================  ==================  ==================
Insertion min / mean / max     284.8 / 318.8 /     276.5 / 313.9 /
                               339.7 ps            331.8 ps
Skew                           55.0 ps             55.3 ps
Gated against free, mean       5.9 ps              4.9 ps
Input-stage registers (687)    284.7 to 326.9 ps   275.4 to 325.9 ps
Output-stage registers (386)   301.1 to 322.0 ps   308.0 to 322.8 ps
Port registers from the mean   29.2 ps             38.1 ps
=============================  ==================  ==================

The latest sink, in ps from the port: 35.9 at ``clk_trunk_508/A``, 76.5 at
``clk_trunk_507/A``, 117.2 at the root ``clk_root_505/A``, 167.6 at
``clk_node1_241/A``, 208.7 at ``clk_node2_178/A``, 239.3 at
``clk_node3_165/A``, 263.5 at the leaf ``clk_leaf_160/A``, 291.7 at the
ICGx5 copy ``g_group[0].u_lane_group/g_lane[1].u_backward/u_engine_gate/u_icg_clone6``
(32.1 ps from its clock pin to its output) and 331.8 at a register behind it.
Up to the root the tree matches eco-1's within 0.1 ps. At FF
(``make clock-report-ff``) the port registers lie within 26.3 ps of their
mean of 219.0 ps.

The port-register spread grew from 29.2 to 38.1 ps, as the review foresaw
(design review, DR-28), and stays within 44.45 ps.

``make check-clock-wires`` failed on one net of 44: ``clk_node2_196_net``
(33.1 um) has 87% of its wire on M6 and M7, with 2.3 um on M4 and 1.5 um on M5
beside its pin stacks. All 44 nets together have 97.7% on M6 and M7, and
every net keeps the rule ``clock_trunk``. The net is the same in the base
route's ``5_route.odb``, so the ECO did not cause it.

Power
-----

``make check-power`` on the final netlist with its SPEF at TT:

=========  ==========  ==========  =============  ============
Case       eco-1 (mW)  route-3     eco-1 share    route-3 share
=========  ==========  ==========  =============  ============
Full load  96.67       94.51       100.0%         100.0%
Half rate  56.46       54.61       58.4%          57.8%
Idle       12.36       11.12       12.8%          11.8%
=========  ==========  ==========  =============  ============

The clock tree took 16.47, 12.99 and 8.51 mW at full load, half rate and
idle, against 18.33, 14.65 and 9.70 mW in eco-1. On the tree step's database
with wires estimated from placement, the same tree with eco-1's cells put
back (ICGx8DC on every copy, BUFx16f leaves and BUFx6f level buffers) gave
58.6% at half rate, and the tree as built 58.0%. The margin under 58% is 0.2
points.

Sign-off and own checks
-----------------------

``make signoff`` ran ``signoff run signoff/map_detector.toml -j 6`` from
06:35 to 07:48, beside the own checks, and ended::

    FAIL  routing      5 of 6 items passed, 4006 s
            fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: clk_node2_297_net and g_group[1].u_lane_group/write_data[96] at 163.553 114.352 um, ...
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 4391 s
    SIGNOFF FAIL map_detector (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The four markers lie at two places where ``write_data[96]`` of group 1, a
net that the ECO rerouted for a hold buffer, passes the 0.16 um M6 wires of
``clk_node2_297_net`` and ``clk_node2_298_net``. The ECO's detailed route had
ended with 0 violations, so its checker and the sign-off's disagree at these
places. Nothing was changed after the run.

=============================  ==================  ==================
Sign-off figure                eco-1               route-3
=============================  ==================  ==================
Setup, SS                      +21.6 ps            +28.0 ps
Hold, FF                       -8.7 ps             +2.0 ps
Hold, TT / SS                  +9.4 / +25.8 ps     +16.9 / +30.7 ps
Clock skew                     47.7 ps             49.2 ps
Port-register skew             17.0 ps             16.4 ps
Clock slew, TT                 44.1 ps             45.8 ps
Static IR drop                 1.04%               1.16% (8.1 mV)
Power at TT, workload          161.3 mW            159.2 mW
Routing                        pass                4 M6 spacing markers
=============================  ==================  ==================

The worst setup path at SS runs from ``cr_start`` to the enable of
``g_group[3].u_lane_group/g_lane[6].u_forward/u_input_gate/u_icg`` (+28.0
ps). The worst hold path at FF runs from
``g_group[3].u_lane_group/bank_address[1]`` into ``addr_in[1]`` of group 3's
bank 0 (+2.0 ps), in func and shift.

Own checks: four-state (200 s), scan shift through 17 chains, shares (94.62%
gated, 1.07% SLVT), ``check-power`` (idle 11.8%, half rate 57.8%),
``check-clock-final`` and ``check-floorplan-final`` passed.
``check-clock-wires`` failed on one net, as above.

``make views`` and ``make views-check`` passed on this database: LEF, the
Liberty at SS and FF (144 arcs each, largest difference 0.00 ps, tolerance 1
ps; under the func derates the block's own arcs differ by up to 27.7 ps at SS
and 19.5 ps at FF), netlist, SDC of both modes, SPEF and GDS (73,153 filler
cells, the 8 SRAMs). ``doc/power.rst``, ``doc/pins.rst`` and
``doc/port_timing.rst`` were regenerated from it with the run named route-3.

.. image:: route-3.png

M3 to M7 of the ECO's GDS (``scripts/layout_picture.py --layers
30,40,50,60,70``). The SRAMs are the dark blocks, and the M8 and M9 straps
are left out.

Still open
----------

- The four M6 spacing markers of the routing group.
- ``clk_node2_196_net`` at 87% on M6 and M7 (``make check-clock-wires``).
- A test of the ECO scripts on a small design showed that a setup miss starts
  a repair that only repairs hold, that the ECO's design repair lacks the
  global route's ``-max_wire_length 100`` and slew margin, and that the
  rename procedure counts a rename that failed on an existing name. None of
  them acted in this run, and the scripts are unchanged, so that the run's
  commit stays the one that built it.
- No ``signoff run --release`` was run, and ``runs/signoff.csv`` was not
  rewritten (``--record`` was not given).
- Half-rate power is 0.2 points under its limit.
