place-1: first placement of the full design
===========================================

Commit 2ef4d8c's flow on the RTL of commit bb33aa4, ``make place`` with
NUM_CORES = 8 (25 minutes). This was the first run of the real RTL through
synthesis, floorplan, power grid, scan replacement, global placement, resizing,
scan stitching and detailed placement at 889 ps. Timing is at SS with ideal
clocks, scan flops, clock gates, 5% OCV and 27 ps setup uncertainty.

Result
------

The synthesis gave 111,504 cells and 14,034 flops, of which 13,248 (94.4%)
sit behind the 168 clock gates. That is 2.3 times the plan's 48,000 cells. The
trellis step alone is 39,886 cells (128 copies of 262 to 312 cells), because
the adders are mapped to simple gates for speed. Per lane the forward engine
is 981 cells, the backward engine 1,527 and the decoder 703.

::

    cells 109807, of which 14001 scan flops and 13 SLVT (0.0%), taps left out
    core 263.52 x 263.52 um, 69443 um2
    cells 14958 um2, taps 228 um2, SRAMs 22344 um2, utilisation 54.0%
    slow corner: worst setup slack -43.1 ps, WNS -43.1 ps, TNS -531 ps
    fast corner: worst setup slack 235.9 ps, WNS 0.0 ps, TNS 0 ps
    setup failing endpoints 16
    Total          8134111       1190886           14.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 868555 um

Worst paths by class, over 150 reported endpoints:

=====================================  =====  ========
Class                                  Paths  Worst ps
=====================================  =====  ========
trellis recursion loop                 8      -43.1
SRAM read path                         10     392.7
input port                             64     30.6
output port                            20     104.9
clock-gate enable or control fan-out   40     570.7
other (metric to write register)       8      -43.1
=====================================  =====  ========

Cause and fix
-------------

All 16 failing endpoints start at one forward metric register
(``g_group[2].u_lane_group/g_lane[7].u_forward/g_dimension[0].metric[6]``).
The forward engine handed the loop's next-state net to the write register, so
the last net of the recursion also drove a long wire into the group's channel,
and the loop itself then missed by 43.1 ps (881 ps of logic against 838 ps
required). Commit 5363a5c takes the bank entry from the metric register and a
registered copy of the sample, and writes the bank one cycle later. The read
of address 255 still starts in cycle 5 after the index-255 transfer, so the
output delay stays at 32 cycles. Run place-2 measures the fix.

What was not checked
--------------------

The channels between facing banks stayed almost empty, because the soft
blockages keep the groups' own backward engines out too; those sit in the
middle band. Exclusive fences for the channel logic were tried first and
failed detailed placement (DPL-0036 on 793 cells, then DPL-0017). pdngen
reported 28 PDN-0110 warnings at the SRAM row edges, and neither
check_power_grid nor an IR analysis was run. No RUDY map was saved, since
``save_image`` needs a display.

.. image:: place-1.png
   :width: 400
