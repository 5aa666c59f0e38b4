place-1b: entry from the metric register
========================================

The flow of commit 2ef4d8c on the RTL of commit 5363a5c, ``make
place`` with NUM_CORES = 8 (21 minutes). It measures the fix that place-1
called for: the bank entry taken from the forward metric register and a copy
of the sample, in place of the loop's next-state net.

Result
------

::

    cells 110866, of which 14489 scan flops and 4 SLVT (0.0%), taps left out
    cells 15150 um2, taps 228 um2, SRAMs 22344 um2, utilisation 54.3%
    slow corner: worst setup slack -497.0 ps, WNS -497.0 ps, TNS -3352 ps
    fast corner: worst setup slack 57.5 ps, WNS 0.0 ps, TNS 0 ps
    setup failing endpoints 10
    Total          8130960       1200651           14.77%             0 /  0 /  0

     -497.0  g_group[3].u_lane_group/g_lane[7].u_forward/g_dimension[1].branch_minus[5]$_DFF_P_/QN
             -> g_group[3].u_lane_group/g_lane[7].u_forward/g_dimension[1].metric[6]$_SDFF_PP0_/D
      -11.8  g_group[1].u_lane_group/write_level[0]$_DFFE_PP_/QN
             -> g_group[1].u_lane_group/g_lane[0].u_forward/g_dimension[0].branch_plus[7]$_DFF_P_/D

Cause and fix
-------------

Every loop but one met timing. In the forward Q loop of group 3, lane 7 the
metric register now drove both its own loop and the long wire to the write
register in the group's channel, and placement pulled the register toward
the channel, away from its branch-metric registers. Commit f309ce6 adds a
per-lane entry register, clocked by a gate of the group's write pipeline, so
that the metric register drives only local loads. The bank write moves to
cycle 4 after the transfer and the read of address 255 still starts in cycle
5, so the output delay stays at 32 cycles. Run place-2 measures it.

The second path, 11.8 ps short, is the group's level register fanning out to
the 16 branch-metric adders of its lanes. It is left to timing repair after
the clock tree.

.. image:: place-1b.png
   :width: 400
