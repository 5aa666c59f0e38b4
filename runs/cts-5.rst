Run cts-5: gates at the leaves, on release 1.0's placement
==========================================================

The tree stage of commit bf0c9f6 ran on release 1.0's placed database
(``3_place.odb`` of run release-1.0), so that the tree change is judged
alone. Every gate whose enable is a register one stage ahead moves up to the
leaves over BUFx4f level buffers, and only the input and output port-register
gates keep copies below leaf buffers (plan, section Clock tree, revision for
release 1.1). The power figures are ``make check-power`` with
``POWER_ODB`` on the tree stage's database, with wires estimated from
placement, so they are estimates. The same check on release 1.0's own tree
database gives the reference.

::

    cts: 64 gates of port registers and 108 gates for the leaves
    cts: 1176 level buffers below the leaf gates
    icg_clone: 64 gates became 74, clusters of at most 14 registers within 40 um
    cts: 704 free registers and 8 SRAM clock pins on 153 level buffers
    cts: core clock tree of 1575 buffers and 345 leaf gate copies, root at (135.0, 135.0) um

Power at the tree stage
-----------------------

Standard cells at TT, mW, with the testbench's activity on each netlist.

.. list-table::
   :header-rows: 1

   * - Case
     - Tree
     - Clock tree
     - Registers
     - Logic
     - Leakage
     - Total
     - Share of full load
   * - Full load
     - release 1.0
     - 17.09
     - 34.79
     - 42.39
     - 0.20
     - 94.47
     - 100%
   * - Full load
     - leaf gates
     - 16.21
     - 34.81
     - 42.12
     - 0.18
     - 93.32
     - 100%
   * - Half rate
     - release 1.0
     - 13.51
     - 18.45
     - 22.64
     - 0.20
     - 54.81
     - 58.0%
   * - Half rate
     - leaf gates
     - 10.98
     - 18.46
     - 22.40
     - 0.18
     - 52.02
     - 55.7%
   * - Idle
     - release 1.0
     - 8.93
     - 1.18
     - 1.18
     - 0.27
     - 11.56
     - 12.2%
   * - Idle
     - leaf gates
     - 5.41
     - 1.18
     - 1.13
     - 0.26
     - 7.97
     - 8.5%

The estimate lies close to the routed figure: on release 1.0 the same check
gave 94.47, 54.81 and 11.56 mW at the tree stage against 94.51, 54.60 and
11.12 mW on the final netlist with its SPEF (run release-1.0), 0.2 points
high on the half-rate ratio and 0.4 points on idle.

By level, idle (``make clock-power-levels`` on the estimate): level 3 now
takes 1.97 mW (94 BUFx16f, 1,087 fF of pins, since it drives the 345 leaf
gates), the 109 leaf buffers 1.20 mW, the free level buffers 0.76 mW and the
leaf gates and port copies 0.31 mW. The leaf buffers drive 2.1 sinks on
average and the leaf gates 3.4 level buffers, because both are formed over a
quarter of a level-3 region.

Clock tree at SS
----------------

Wires at M5 resistance (the tree stage's estimate; release 1.0's routed tree
measured 331.8 ps where this estimate gave 418.2 ps).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion min
     - Mean
     - Max
     - Skew
     - Gated against free
     - Port registers about their mean
   * - release 1.0
     - 353.6 ps
     - 397.6 ps
     - 418.2 ps
     - 64.6 ps
     - 4.5 ps
     - 44.7 ps (2 over 44.45)
   * - leaf gates
     - 353.6 ps
     - 403.1 ps
     - 423.6 ps
     - 70.1 ps
     - 14.0 ps
     - 42.2 ps

The latest sink is a capture register below a capture gate's leaf copy::

    326.3 ps  clk_node3_1434/A
    352.0 ps  clk_node3_1434/Y
    355.7 ps  g_group\[1\].u_lane_group/u_capture_gate/u_icg_leaf7/CLK
    389.1 ps  g_group\[1\].u_lane_group/u_capture_gate/u_icg_leaf7/GCLK
    390.6 ps  clk_level_526/A
    422.4 ps  clk_level_526/Y
    423.6 ps  g_group\[1\].u_lane_group/capture_entry\[162\]$_DFF_P_/CLK

The ICGx5 leaf copy takes 33 ps against 25 ps for the BUFx16f leaf that it
replaces, so the gated registers came 5.5 ps later on average and the spread
between gated and free sinks grew from 4.5 to 14.0 ps.

Timing after the stage's repair: setup +0.1 ps at SS and +155.2 ps at FF,
hold +28.8 ps at SS and +6.4 ps at FF, with 5,561 hold buffers against 6,066
on release 1.0's tree. ``make check-shares`` on the estimate's netlist:
94.62% of 15,489 flops behind a gate (419 gates drive flops), SLVT 1.68%.

Outcome
-------

Idle fell from 12.2% to 8.5% of full load and half rate from 58.0% to 55.7%,
0.7 points above this job's 55%. Full load fell by 1.2 mW, to 93.3 mW against
this job's 90 mW. The tree now costs about one leaf cell delay more, which
leaves the routed insertion at an estimated 337 ps. Level 3 and the leaf
buffers are now the largest always-on items, which run cts-6 addresses.

Not run: global and detailed route, extraction and the sign-off on this
tree. The figures are estimates on placement parasitics.

.. image:: cts-5.png

SRAMs grey, registers light grey, upper tree black, leaf gates red, leaf
buffers purple, port-register gate copies orange, level buffers blue.
