Run cts-6: leaves over each level-3 region, level 3 on BUFx12f
==============================================================

After run cts-5, level 3 (1.97 mW) and the leaf buffers (1.20 mW) were the
largest always-on items of the clock tree in idle. Leaves were formed over a
quarter of a level-3 node's region, where a leaf gate drove 2.2 level buffers
and a leaf buffer 2.1 sinks on average, and each level-3 node drove its
quarters through BUFx16f. This run forms every leaf over the whole region of
its level-3 node and builds level 3 of BUFx12f, on the same placement as run
cts-5 (release 1.0's ``3_place.odb``). It is the tree of commit b323df0.

::

    cts: 1176 level buffers below the leaf gates
    cts: core clock tree of 1525 buffers and 345 leaf gate copies, root at (135.0, 135.0) um

The leaf buffers fell from 109 to 61 and the tree from 1,575 to 1,525
buffers. The leaf gates stayed at 345, since their level buffers were
already gathered over the level-3 region.

Power at the tree stage
-----------------------

Standard cells at TT, mW (``make check-power`` with ``POWER_ODB``, wires
estimated from placement).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Clock tree
     - Registers
     - Logic
     - Leakage
     - Total
     - Share of full load
   * - Full load
     - cts-5
     - 16.21
     - 34.81
     - 42.12
     - 0.18
     - 93.32
     - 100%
   * - Full load
     - cts-6
     - 15.46
     - 34.81
     - 42.14
     - 0.17
     - 92.59
     - 100%
   * - Half rate
     - cts-5
     - 10.98
     - 18.46
     - 22.40
     - 0.18
     - 52.02
     - 55.7%
   * - Half rate
     - cts-6
     - 10.23
     - 18.46
     - 22.41
     - 0.18
     - 51.28
     - 55.4%
   * - Idle
     - cts-5
     - 5.41
     - 1.18
     - 1.13
     - 0.26
     - 7.97
     - 8.5%
   * - Idle
     - cts-6
     - 4.67
     - 1.18
     - 1.13
     - 0.25
     - 7.23
     - 7.8%

The 0.74 mW saved is always on, so it comes off full load, half rate and
idle alike, and the half-rate ratio moves only 0.3 points.

Clock tree at SS
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion min
     - Mean
     - Max
     - Skew
     - Gated against free
     - Port registers about their mean
   * - cts-5
     - 353.6 ps
     - 403.1 ps
     - 423.6 ps
     - 70.1 ps
     - 14.0 ps
     - 42.2 ps
   * - cts-6
     - 350.7 ps
     - 400.6 ps
     - 420.5 ps
     - 69.8 ps
     - 11.9 ps
     - 41.9 ps

The latest sink is the same capture register as in run cts-5. Level 3 on
BUFx12f takes 23.1 ps against 25.7 ps on BUFx16f, because it now drives the
leaves of its region through two buffers a node with less load each::

    326.3 ps  clk_node3_1414/A
    349.4 ps  clk_node3_1414/Y
    352.7 ps  g_group\[1\].u_lane_group/u_capture_gate/u_icg_leaf7/CLK
    386.0 ps  g_group\[1\].u_lane_group/u_capture_gate/u_icg_leaf7/GCLK
    419.3 ps  clk_level_526/Y
    420.5 ps  g_group\[1\].u_lane_group/capture_entry\[162\]$_DFF_P_/CLK

After the stage's repair: setup -0.6 ps at SS (TNS -1.3 ps, left to the
global route's repair) and +154.1 ps at FF, hold +28.7 ps at SS and +5.7 ps
at FF, with 5,571 hold buffers.

Outcome
-------

The tree of this run goes on to the release 1.1 placement. Half rate at the
tree stage is 55.4% of full load, 0.4 points above this job's target, and
full load 92.6 mW against 90 mW. What still toggles in idle is mostly the
704 free registers (their clock pins 1.0 mW and their 145 level buffers 0.76
mW), level 3 and the leaf buffers. The free registers are the lane groups'
control and address pipelines, the segment controller and the settings
crossing; gating them is an RTL change that is not made in this run.

Not run: global and detailed route, extraction and the sign-off on this
tree.

.. image:: cts-6.png

SRAMs grey, registers light grey, upper tree black, leaf gates red, leaf
buffers purple, port-register gate copies orange, level buffers blue.
