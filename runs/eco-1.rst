eco-1: ECO on route-2's routed database
=======================================

``make eco`` (commit 285af1d's ``mk/eco.mk``, ``flow/eco.tcl`` and
``flow/eco_route.tcl``, ECO_THREADS=4) on ``5_route.odb`` of run route-2,
started at 18:40 and finished with its GDS at 21:46. It ran as the flow
variant ``eco2`` beside an earlier try of the stage, which was stopped, and
its three result folders were then moved to ``eco``, the variant that
``make signoff`` reads; ``make eco`` then found them up to date.

Steps
-----

1. Extraction session: 34 top-level cells renamed (``scan_in[k]_buffer`` to
   ``scan_in_k_buffer``, ``scan_out`` alike), database written, then
   extraction (2 minutes).
2. Repair session (6 minutes): the SPEF read at both corners; the clock trunk
   cut from four to two buffers (``clk_trunk_509`` and ``clk_trunk_507``
   removed), ``clk_trunk_510`` and ``clk_trunk_508`` and the 41 root, first
   and second level buffers swapped to BUFx12f_ASAP7_75t_SL; design repair
   (nothing to do), hold repair with the flow's 10 ps margin (628 endpoints,
   104 hold buffers), legalisation of the new and resized cells only, and an
   incremental global route of 1,018 nets.
3. Detailed route session: 2 h 12 min at 4 threads, peak 37.9 GB. Pin access
   took 23 minutes, and the first two iterations visited the whole die in
   about 64 minutes each (735, then 111 violations), the next two 2 minutes
   each (76, then 0).
4. The flow's final report and GDS (``do-6_report do-gds``), 20 minutes.

Flow figures::

    eco before repair: slow hold worst slack 22.4 ps, TNS 0.0 ps
    eco before repair: fast hold worst slack -4.5 ps, TNS -33.7 ps
    eco after repair: fast hold worst slack 10.0 ps, TNS 0.0 ps
    eco after route: slow setup worst slack 21.6 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 25.8 ps, TNS 0.0 ps
    eco after route: fast setup worst slack 185.5 ps, TNS 0.0 ps
    eco after route: fast hold worst slack -8.7 ps, TNS -8.7 ps
    eco after route: 0 slew and 0 capacitance violations

The final report, with its own extraction, gives 132,041 instances (56.3%),
setup +21.61 ps at SS, and one hold miss at FF of -11.27 ps: the write
register ``g_group[3].u_lane_group/write_data[183]`` into ``wd_in[183]`` of
``g_group[3].u_lane_group/g_bank[1].u_bank/u_ram``. The register's clock
comes through ``clk_root_505`` and arrives at 177.0 ps; the SRAM's through
``clk_root_506`` and its level buffer at 216.8 ps, with 32.6 ps of wire on
the rerouted ``clk_root_506_net``. The repair session had timed the edited
clock nets without parasitics, since the SPEF no longer fitted them, so it
could not see this. Its static drop: VDD 1.34%, VSS 1.07%.

Clock tree
----------

``make check-clock-final`` on the ECO's ``6_final.odb`` and SPEF, SS:
CLOCK CHECK PASS.

=============================  ==================  ==================
Figure at SS                   route-2             eco-1
=============================  ==================  ==================
Insertion min / mean / max     329.6 / 365.9 /     284.8 / 318.8 /
                               390.4 ps            339.7 ps
Skew                           60.8 ps             55.0 ps
Gated against free, mean       5.0 ps              5.9 ps
Input-stage registers (687)    not reported        284.7 / 315.1 /
                                                   326.9 ps
Output-stage registers (386)   not reported        301.1 / 312.0 /
                                                   322.0 ps
Port registers from the mean   30.9 ps             29.2 ps (0 over
                                                   44.45 ps)
pclk insertion, skew           129.5 to 139.6 ps,  129.4 to 142.5 ps,
                               10.1 ps             13.1 ps
=============================  ==================  ==================

The latest sink, in ps from the port: 35.9 at ``clk_trunk_510/A`` (the
port's BUFx2 driving cell), 76.6 at ``clk_trunk_508/A``, 117.3 at the root
``clk_root_506/A``, 173.9 at ``clk_node1_420/A``, 215.7 at
``clk_node2_408/A``, 243.8 at ``clk_node3_391/A``, 268.5 at the leaf, 301.9
at the gate ``g_group[2].u_lane_group/u_write_gate/u_icg``, and 339.7 at
``write_data[123]``. The ECO took 50.7 ps off the latest sink, against about
52 ps predicted.

``scripts/clock_wires.py`` on the ECO's DEF failed on 9 of 44 nets (89.6% of
all their wire on M6 and M7): the rerouted root, first and second level nets
took M5 for up to 65.9 um (``clk_root_506_net`` 64% on M6 and M7). The
global-route guides of these nets, read from ``5_4_eco_grt.odb``, lie on M6
and M7 apart from the pin stacks (``clk_root_506_net``: 124.8 um on M6, 69.0
um on M7, 2.8 um on each lower layer), so the global route kept the layer
range and the detailed router left the guides. Its first pass left 122 Rect
Only and 38 metal spacing markers on M6 and M7, where the 0.16 um wires lie,
and clearing them is the likely cause; that is not yet shown. Every net kept its
rule.

.. image:: eco-1.png

M3 to M7 of the ECO's GDS, drawn as for route-2.

Still open
----------

- The one hold miss at FF, which needs one more round of hold repair on this
  database, with the clock nets extracted. Each round costs about 2 h 15 min
  of detailed route, since its first two iterations visit the whole die.
- The clock layer range in the ECO's global route.

Sign-off and own checks
-----------------------

``signoff run signoff/map_detector.toml -j 8 --record`` at commit e818afc,
21:48 to 22:42: SIGNOFF FAIL, 26 groups passed; slack open on its pending
row (hold -8.7 ps at FF on the endpoint above, func and shift; setup +21.6 ps
at SS; hold +25.8 ps at SS and +9.4 ps at TT); ir failed only because its
pending row had nothing left under it (1.04%, 7.3 mV). Clocks: skew 47.7 ps,
port-register skew 17.0 ps, clock slew 44.1 ps. Power at TT 161.3 mW, of
which 74.3 mW in the SRAMs' Liberty (estimate). Parasitics, power and
electrical, which failed on route-2, passed.

``make signoff-own`` beside it: four-state, scan shift (17 chains), shares
(94.62% gated, 1.07% SLVT), the clock check and the floorplan check passed.
``check-power`` failed: idle 12.8% and half rate 58.4% of full load against
15% and 58%, since the clock tree takes 18.4 mW at full load, 14.7 mW at half
rate and 9.8 mW at idle (route-1: 11.4 mW at half rate). ``check-clock-wires``
failed as above.

Hand-off views
--------------

``make views`` and ``make views-check`` on this database passed: LEF, the
Liberty at SS and FF (144 arcs each, largest difference 0.01 ps against the
block's own timing, tolerance 1 ps), netlist, SDC of both modes, SPEF and GDS
(73,446 filler cells, the 8 SRAMs). ``doc/power.rst``, ``doc/pins.rst`` and
``doc/port_timing.rst`` were regenerated from it (``make power-doc``,
``pins-doc`` and ``port-timing`` with the run named eco-1).

The ir group alone (``signoff run --only ir``, its own output folder), with the
row removed, passed in 20 minutes.
