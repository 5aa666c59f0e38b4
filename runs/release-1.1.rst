Run release-1.1: clean build, sign-off and release of release 1.1
==================================================================

The release is commit 71bc6cd. Its RTL is release 1.0's (commit f309ce6);
its clock tree puts the gates whose enable is a register one stage ahead at
the tree's leaves (plan, section Clock tree; runs cts-5, cts-6 and route-4),
and its ECO stage carries the fixes of run eco-2.

Clean build
-----------

``git clone`` of the repository into a new folder, ``build/`` linked to an
empty folder, and ``make signoff`` from 10:44 on 2026-12-25, on 15 cores.
The run was started four times in the same build, the last three times at
commits that changed only the ECO stage and documents, so every stage that
had finished kept its result by its content stamp:

1. 10:44 at 162fa5a, from the empty ``build/``: synthesis to the tree stage,
   and the first 16 minutes of the global route.
2. 12:10 at cdb89d7, which lets the ECO's detailed route start again on a
   pin without access point (run eco-2): the whole route stage again, from
   the global route on. Stopped at 14:16 as its ECO stage started.
3. 14:16 at ed661cc, which times the nets that hold repair left unchanged on
   their extracted wires again, with a hold margin of 16 ps: stopped at 14:34
   after the repair session, which had inserted 5,913 hold buffers (run
   eco-2).
4. 14:34 at a842e40, with the flow's 10 ps hold margin: the ECO stage and
   everything after it.

==============================  ===========  ===============================
Stage                           Ended        Time
==============================  ===========  ===============================
Synthesis and scan flops        10:55        11 min
Floorplan                       11:01        6 min
Placement                       11:34        33 min
Clock tree and its repair       11:54        20 min
Global route and repair         12:54        43 min (second start), no
                                             overflow
Detailed route, 12 threads      14:15        1 h 21 min, 0 violations, peak
                                             40.5 GB
ECO: extraction and repair      14:48        14 min (fourth start)
ECO: detailed route             16:00        1 h 12 min in two sessions
ECO: final report and GDS       16:18        18 min
Command and own checks          17:29        1 h 11 min
==============================  ===========  ===============================

The floorplan, placement, tree stage and routed base database equal those of
the working build byte for byte (SHA-256 of ``2_floorplan.odb``
a3be6edc4657..., ``3_place.odb`` f5e3ed6a55d1..., ``4_cts.odb``
ff1db462790e..., the database of run cts-6, and ``5_route.odb``
5dee6c52393a..., that of run route-4), so the stages repeat exactly at their
pinned thread counts.

ECO
---

====================================  ===========  ==========================
Session                               Time         Result
====================================  ===========  ==========================
Extraction                            14:34-14:36  2 min
Repair                                14:36-14:48  45 buffers in 40 nets for
                                                   slew and long wires, 381
                                                   and 86 hold buffers in two
                                                   passes, 924 nets changed
Detailed route, first session         14:48-15:05  stopped with DRT-1231 on
                                                   the scan-enable pin of run
                                                   eco-2
Detailed route, second session        15:05-16:00  42 min of detailed route,
                                                   1390, 87, 61, 5 and 0
                                                   violations, peak 40.0 GB
Final report and GDS                  16:00-16:18  18 min
====================================  ===========  ==========================

Flow figures::

    eco before repair: fast hold worst slack -3.1 ps, TNS -4.1 ps
    eco: repairing fast hold
    [INFO RSZ-0038] Inserted 45 buffers in 40 nets.
    [INFO RSZ-0046] Found 419 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 381 hold buffers.
    eco: hold pass 1, 835 nets changed, worst hold slack -17.2 ps with the others extracted
    [INFO RSZ-0046] Found 107 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    eco: hold pass 2, 924 nets changed, worst hold slack 10.0 ps with the others extracted
    eco: try 1 stopped on a pin without access point: g_group\[1\].u_lane_group/g_lane\[5\].u_forward/g_dimension\[0\].metric\[7\]$_SDFF_PP0_/SE
    eco: 0 routing violations
    eco after route: slow setup worst slack 30.8 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 28.5 ps, TNS 0.0 ps
    eco after route: fast hold worst slack 7.1 ps, TNS 0.0 ps
    eco after route: 0 slew and 0 capacitance violations

Without a parasitics source, repair still read the nets that it touched
slower than extracted: once the untouched nets were read back from the SPEF
after the first pass, hold stood at -17.2 ps, where repair's own view had
reached 10 ps. The second pass repaired the 107 endpoints under the margin on
the corrected view. The routed and extracted database has +7.1 ps at FF, 0.9
ps short of the hold uncertainty that this job aimed to keep, and 5.1 ps more
than release 1.0 (+2.0 ps); the ECO stage's comment that a touched net reads
faster than routed is wrong, as this run shows, and stays in the release
commit's ``flow/eco.tcl`` (noted under Still open).

Record
------

``signoff run signoff/map_detector.toml --only placement,power,slack
--record -D odb=build/flow/results/asap7/map_detector/eco/6_1_fill.odb --out
build/signoff/record -j 8`` in the clone, from 16:00 to 16:13, while the
final report and GDS were written, renewed the figures that release 1.1
moves by more than the record check's 2% (cell area 17,182 to 16,767 um2,
power 161.3 to 156.9 mW, hold -8.7 to +7.1 ps of 2% of 889 ps)::

    PASS  placement    4 of 4 items passed, 76 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  power        4 of 4 items passed, 770 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=72900 core_area_um2=70586 cell_area_um2=16767 power_mw=156.87 period_ns=0.889 setup_slack_ns=0.028002 hold_slack_ns=0.007088

Commit 71bc6cd holds that file. The clone's working copy had it before the
command run of ``make signoff`` started, and the clone was moved to 71bc6cd
at 16:22, which changed nothing in its working files.

The stages up to the routed base database took 3 h 14 min of running
(without the global route's first start), the ECO stage 1 h 44 min, and
the command with the own checks 1 h 11 min, side by side with the release run,
the views and the pages.

Sign-off
--------

``signoff run signoff/map_detector.toml -j 6``, the command run of ``make
signoff``, from 16:18 beside the own checks, ended::

    PASS  routing      6 of 6 items passed, 3738 s
    PASS  mutants      2 of 2 items passed, 4278 s
    PASS  drc          3 of 3 items passed, 4317 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_detector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every group passed. The lock comparison is not applicable in the clone,
which has no locked copy of the limits beside it, as in CI. The record check
compared with the figures that the record run had written 5 minutes before the
command started.

==============================  ====================  ====================
Sign-off figure                 release-1.0           release-1.1
==============================  ====================  ====================
Setup, SS, func                 +27.3 ps              +28.0 ps
Setup, SS, shift                +2.56 ns              +2.56 ns
Hold, FF / TT / SS              +2.0 / +16.9 / +30.7  +7.1 / +16.5 / +28.5
                                ps                    ps
Clock skew                      49.2 ps               53.4 ps
Port-register skew              16.4 ps               27.6 ps
Clock slew, TT                  45.8 ps               32.2 ps
Static IR drop                  1.16% (8.1 mV)        1.10% (7.7 mV)
Power at TT, workload           159.2 mW              156.9 mW
Clock group, workload           15.7 mW               13.7 mW
Placed cells                    123,226               123,437
Cell area                       16,998 um2            16,767 um2
Wire                            755.2 mm              755.2 mm
Useful symbols, latency         28, 510 cycles        28, 510 cycles
==============================  ====================  ====================

Worst setup path at SS (func, extracted, the ECO's own report session on
``6_final.odb`` and ``6_final.spef``): the lane input ``cr_start`` to the
input-register gate of lane 6 in lane group 3, +30.8 ps in the flow's view
(+28.0 ps by the command), the path that bound release 1.0 as well. Worst
hold path at FF: a write-data register of lane group 2 to its SRAM's data
input, where the SRAM asks 50 ps of hold::

    g_group[2].u_lane_group/u_write_gate/u_icg_leaf2/GCLK (ICGx5)     167.9
    clk_level_832/Y (BUFx4f)                                          181.8
    g_group[2].u_lane_group/write_data[80]$_DFF_P_/QN                 225.5
    g_group[2].u_lane_group/_2280_/Y (INVx1)                          234.6
    g_group[2].u_lane_group/place5663/Y (BUFx5)                       252.0
    g_group[2].u_lane_group/g_bank[0].u_bank/u_ram/wd_in[80]          261.6
    SRAM clock 207.8 + uncertainty 8.0 - CRPR 11.3 + hold 50.0        254.5
    slack (MET)                                                         7.1

Own checks
----------

``make signoff`` ran the own checks one after another beside the command:

==========================  ==================================================
Check                       Result
==========================  ==================================================
Four-state reset            pass on the RTL (2 s) and the final netlist (194 s)
Scan shift                  pass, 17 chains shifted (756 s)
Shares                      pass, 94.62% of 15,489 flops gated, SLVT 1.65% of
                            123,437 cells
Power                       pass, idle 7.4% and half rate 55.2% of full load
                            (2,119 s)
Clock, final                pass, insertion 273.5 to 332.7 ps, skew 59.2 ps,
                            port registers within 34.3 ps of their mean,
                            gated against free 11.0 ps
Clock wires                 fail, 7 of 44 upper clock nets under 90% on M6
                            and M7 (worst ``clk_node2_1399_net`` at 56%, 17.0
                            um on M4), 95.6% of all their wire
Floorplan, final            pass
==========================  ==================================================

``make signoff`` exited with status 2 for the clock-wires check alone, as
release 1.0's did for one net. The same 7 nets, with the same layers, are in
release 1.1's routed base database before its ECO (``write_def`` of
``5_route.odb`` and ``scripts/clock_wires.py``), so the base route's detailed
route laid them, not the ECO. The pending row ``clock_wires`` gives them.

Power
-----

``make check-power`` on the final netlist and SPEF, standard cells at TT, mW
(``doc/power.rst``):

=========  ==========  =========  =====  =======  =====  =====  ===========
Case       Clock tree  Registers  Logic  Leakage  Total  Share  Release 1.0
=========  ==========  =========  =====  =======  =====  =====  ===========
Full load       14.78      34.64  42.94     0.18  92.54  100%   94.51, 100%
Half rate        9.72      18.37  22.81     0.19  51.09  55.2%  54.60, 57.8%
Idle             4.32       1.18   1.10     0.26   6.86  7.4%   11.12, 11.8%
=========  ==========  =========  =====  =======  =====  =====  ===========

Against routed extraction before the ECO (run route-4: 92.37 mW, 55.2%,
7.4%), the ECO's 512 buffers added 0.17 mW at full load and moved neither
ratio at the first decimal. The tree stage's estimate (run cts-6: 92.59 mW,
55.4%, 7.8%) lay 0.2 and 0.4 points above the final ratios.

Clock power by level (``make clock-power-levels`` after ``make
check-power``; internal and switching power at TT, mW; release 1.0 from run
power-levels-1). The script was written for release 1.0's tree: in release
1.1 the level-buffer row holds the BUFx4f buffers below the leaf gates as well
as those of the free registers, and it notes every leaf gate at depth 7 as
not under a leaf, since the leaf gates take the leaves' place. Its rows add
up to the check's clock, register and SRAM groups.

=========================================  =====  =========  =========  ============  ============  ===========  ===========
Level                                      Cells  Wire (fF)  Pins (fF)  Idle 1.0      Idle 1.1      Half 1.1     Full 1.1
=========================================  =====  =========  =========  ============  ============  ===========  ===========
Trunk                                          2       28.1       20.1          0.04          0.04         0.04         0.04
Root                                           2       41.7       20.3          0.05          0.05         0.05         0.05
Level 1                                        8      110.6       76.0          0.19          0.20         0.20         0.20
Level 2                                       30      150.3      235.5          0.51          0.50         0.50         0.50
Level 3                                       93      378.8      965.4          1.47          1.49         1.49         1.49
Leaves, BUFx12f over port-register gates      61      213.2      339.2    4.50 (223)          0.79         0.79         0.79
Level buffers, registers                    1321     3177.5     7140.8    0.73 (145)          0.75         4.80         8.90
Level buffers, SRAMs                           8        3.6      200.0          0.14          0.14         0.14         0.14
Gate copies (internal)                       419          -          -    0.76 (743)          0.30         0.92         1.15
Gated clock nets                             419     1025.1     1665.3          0.00          0.00         0.71         1.43
Gated registers, clock pins                14656          -          -          0.00          0.00         9.12        18.33
Free registers, clock pins                   704          -          -          1.00          0.99         0.94         0.96
pclk tree                                     30       35.4      135.3          0.11          0.11         0.11         0.11
=========================================  =====  =========  =========  ============  ============  ===========  ===========

In idle, the clock tree drew 4.32 mW against 8.51 mW: the leaves (4.50 mW
for 223 BUFx12f over 743 gate copies) are now 61 BUFx12f leaves over the
port-register gates (0.79 mW), the 1,321 level buffers (0.75 mW, of which
the free registers' part as before) and 419 gate copies whose clock pins
draw 0.30 mW; nothing below a closed leaf gate switches. Levels 1 to 3 and
the trunk stay at 2.28 mW in every case, and the free registers' clock pins
at about 1.0 mW.

Release run
-----------

``signoff run signoff/map_detector.toml --release -j 6 --out
build/signoff-release`` in the clone, from 16:19 beside the command run,
ended at 17:29::

    PASS  routing      6 of 6 items passed, 3709 s
    PASS  drc          3 of 3 items passed, 4214 s
    FAIL  mutants      1 of 2 items passed, 4271 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL map_detector (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release verdict is SIGNOFF FAIL on the release bar on control mutants
alone, as in release 1.0: the design's own bench catches 13 of 20 control
mutants, and the command's proof, which would set aside those that no port
can see, did not set any aside (0 proved equivalent), as with signoff 1.6d in
release 1.0 (runs/mutants-release.rst). Every other group passed under the
release bars.

Views and pages
---------------

``make views views-check`` in the clone, from 16:18 beside the command,
passed in 30 min: the Liberty arcs of 144 sample ports within 0.01 ps of
the block at SS and at FF, and with the functional derates the block's own
arcs up to 27.9 ps worse at SS (30.8 ps in release 1.0). ``make pins-doc``
and ``make port-timing`` with ``VIEWS_RUN=release-1.1``, and ``make
power-doc POWER_RUN=release-1.1``, wrote the committed pages
(``doc/pins.rst``, ``doc/port_timing.rst``, ``doc/power.rst``). Port timing:
lane inputs +28.0 ps setup at SS and +11.5 ps hold at FF, LLR outputs +155.4
and +42.2 ps.

.. image:: release-1.1.png

M3 to M7 of the ECO's GDS (``scripts/layout_picture.py --layers
30,40,50,60,70``). The SRAMs are the dark blocks, and the M8 and M9 straps
are left out.

Still open
----------

- This job's two power targets, missed after three attempts: half rate
  55.2% against 55%, full load 92.54 mW against 90 mW (README, Release 1.1).
- ``make check-clock-wires``: 7 of 44 upper clock nets under 90% on M6 and
  M7, laid by the base route (pending row ``clock_wires``).
- Hold at FF is +7.1 ps, 0.9 ps short of the hold uncertainty that the job
  aimed to keep.
- The comments in the release commit's ``flow/eco.tcl`` say that repair
  times a touched net faster than routed; this run shows the opposite on
  the first pass (-17.2 ps once the untouched nets were read back), which
  the loop corrects. Corrected after the release.
- The release bar on control mutants (tool), and the three acceptances, as
  in release 1.0.

From the README
---------------

These details of the release stood in the README and are kept here.

Release 1.1 was to bring half-rate standard-cell power to at most 55% of
full load and full load to at most 90 mW at TT, with idle still at most 15%
and every target of the specification met as in release 1.0, with the same
outline and testbench. Its RTL, synthesis, floorplan (72,900 um2 at 53.9%)
and placement are release 1.0's, and its clock tree and ECO stage are new.

``make signoff`` ran 6 h 45 min from its first start at 10:44 to its end at
17:29, with its three restarts. Of the 156.9 mW of the sign-off's workload
power, 74.3 mW is in the SRAMs' Liberty, an estimate. Run route-5 counts 43
nets with the rule ``clock_trunk``, so the 7 nets that fail
``check-clock-wires`` are 7 of 43.

Both power targets of the release were missed after three different
attempts, and the release goes out with its best figures, as the job allows.
The figures of the first three rows are estimates at the tree stage:

===========================================  ==========  ===========  ==================
Attempt                                      Half rate   Full load    Outcome
===========================================  ==========  ===========  ==================
Gates at the leaves (run cts-5)              55.7%       93.3 mW      cts-6 followed
Leaves over a whole level-3 region, level 3  55.4%       92.6 mW      released
BUFx12f (run cts-6)
Register relocation in the backward engine   55.9%       93.58 mW     withdrawn
(run place-5)
Release 1.1, final netlist and SPEF          55.2%       92.54 mW     target missed
===========================================  ==========  ===========  ==================

The relocation removed 576 flops but added 5,440 cells, and its logic rose by
1.67 mW against 1.08 mW saved in the registers.

What is left has two causes. In idle, the 704 registers on the free clock,
mostly the lane groups' address and read pipelines and the segment
controller's snapshot registers, still draw about 1.8 mW with their level
buffers (run power-levels-1). At full load the registers and logic that
follow the data (34.6 and 42.9 mW) are as in release 1.0, because the
release changed the tree alone. Putting those registers behind the existing
gates or a read-window gate is an RTL change, and the next cause to remove.
