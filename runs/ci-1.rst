ci-1: CI through global placement
=================================

``bash .ci/run`` in clean clones, with CI=true and an empty HOME, on 15 cores
and 48 GB. Clock tree runs and power checks of release 1.1 ran on the machine
throughout (load average 6 to 7), so the same step can differ by a quarter
between runs. The Yosys step took 7 min 3 s in the first run and 9 min 0 s in
the second.

Cause
-----

``make ci`` ran the function checks beside the whole placement stage (with
resizing, detailed placement and the placement report), and then the early
check, the floorplan check and the own checks one after another on the
detailed placement. A clean clone of commit 5afcd1e took 66 min 13 s, against
50 min 42 s at commit 3e1036c on a quieter machine and the aim of 20 minutes.

Fix
---

CI now takes the flow through global placement alone (``do-floorplan``, then
``do-3_1_place_gp_skip_io``, ``do-3_2_place_iop`` and ``do-3_3_place_gp``). The
scan chains are stitched by ``POST_GLOBAL_PLACE_TCL`` at the end of
``3_3_place_gp``, as its log shows::

    scan: 15360 flops on clk, 129 on pclk, 47 synchroniser first stages
    scan: chain 16 has 129 flops, ends on u_settings_sync/held_shift\[2\]$_DFFE_PP_
    Took 60 seconds: source .../flow/scan_stitch.tcl

Global placement runs in a flow variant of its own (``ci``), from a copy of
the base floorplan, with its own content stamp (``global_place``). Its
database ``build/flow/results/asap7/map_detector/ci/3_3_place_gp.odb`` is
therefore never taken for the result of ``make place``, which with ``make
signoff`` is unchanged. ``signoff run --early`` reads that database, and the
own netlist checks read the netlist written from it.

The floorplan check cannot judge the keep-outs on the globally placed
database. Global placement leaves cells inside the SRAM halos, and only
detailed placement moves them into the cut rows. On the database of the
first run the check gave::

    FAIL  no cell inside an SRAM halo (764 found)

CI therefore legalizes a copy with a bare ``detailed_placement`` and
``check_placement`` (9 s), and runs the check on that copy. No stage reads it.

Every part is started at once under ``make -k`` and each one waits only for
its inputs. The flow gets 8 threads, the function checks ``-j 6`` and the
four-state RTL simulation one core, which is 15 cores. The early check starts
when the flow has ended and takes ``-j 8``. The whole machine never used more
than 13.2 GB in the second run, other sessions included.

Times
-----

The first run is commit 5afcd1e, the second commit dfb7b28 with the new
``Makefile`` CI targets and ``.ci/run``. Commit dfb7b28 changes only the ECO
stage, which CI does not run.

==============================================  ======================  ======================
Part                                            5afcd1e (before)        dfb7b28 (after)
==============================================  ======================  ======================
Function checks (``-j 6``), beside the flow     5 min 12 s              6 min 19 s
Four-state simulation of the RTL                3 s, after placement    4 s, at the start
Synthesis (Yosys step)                          9 min 9 s (7 min 3 s)   11 min 40 s (9 min 0 s)
Floorplan                                       4 min 15 s              4 min 43 s
Global placement (``3_1`` to ``3_3``)           14 min 57 s             12 min 29 s
Resizing                                        6 min 51 s              not run
Detailed placement                              8 min 16 s              9 s (legalized copy)
Placement report                                2 min 2 s               not run
``signoff run --early``                         3 min 32 s              2 min 48 s
Floorplan and scan check                        9 s                     8 s
Four-state simulation of the netlist            4 min 0 s               3 min 1 s
Scan shift through every chain                  11 min 56 s             8 min 19 s
Gated-flop and SLVT shares                      51 s                    37 s
Whole ``.ci/run``                               66 min 13 s             37 min 24 s
==============================================  ======================  ======================

Before, the early, floorplan and own checks ran one after another after the
placement report, and took 20 min 37 s. After, they run beside each other, so
only the scan shift (8 min 19 s) follows the flow.

What sets the floor
-------------------

The 20-minute aim cannot be reached with the flow as it stands. The path
through the second run is synthesis, floorplan and global placement (28 min
52 s) and then the scan shift (8 min 19 s). The flow alone is 9 minutes over
the aim, and the whole run 17 minutes. More threads do not shorten it, since
Yosys runs on one core, and global placement used 193% of a core over its
11 min 33 s (443 s of it in the timing-driven ``global_placement``). The scan
shift is one Icarus simulation of 1,088 cycles on the 120,623-cell netlist
(440 s), which cannot start until the chains are stitched.

Bad inputs
----------

Two clean clones, each with one patch, ran side by side with
``CI_FLOW_CORES=4``, ``CI_FUNCTION_JOBS=3`` and ``CI_EARLY_JOBS=4``. They are
of commit bf0c9f6, a later RTL and clock-tree change (14,913 flops), with the
same CI targets. Both failed, and every other part ran to its end and passed.

The first patch took the two ``set_output_delay`` lines of the LLR outputs out
of ``constraints/func.sdc`` and renamed the cells of the framing-error bound
to ``u_segment_ctrl/framing_fault*``, which match nothing. The flow took both,
and the early check failed (41 min 39 s)::

    FAIL  exceptions   2 of 3 items passed, 214 s
            fail paths: 1 of 26 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:77
    FAIL  constrained  18 of 19 items passed, 216 s
            fail output_delay/func: 386 outputs have no set_output_delay: fec_llr_i[0], ...
    FAIL  sdc          20 of 21 items passed, 217 s
            fail read/func: constraints/func.sdc:77: instance 'u_segment_ctrl/framing_fault*' not found
    make[1]: *** [Makefile:197: ci-early] Error 1
    make: *** [Makefile:177: ci] Error 2

The second patch placed the bank 1 SRAMs at R180 instead of R0 in
``flow/floorplan.tcl``. The early check passed, and the floorplan check failed
(43 min 24 s)::

    FAIL  g_group\[0\].u_lane_group/g_bank\[1\].u_bank/u_ram: orientation R180 is one of R0 MX
    ...
    FAIL  g_group\[3\].u_lane_group/g_bank\[1\].u_bank/u_ram: orientation R180 is one of R0 MX
    FLOORPLAN CHECK FAIL (4)
    make[1]: *** [Makefile:212: ci-floorplan] Error 1
    make: *** [Makefile:177: ci] Error 2

Where each fault fails
----------------------

==================================  =================================================
Fault                               Where CI fails
==================================  =================================================
Unconstrained endpoint              ``signoff run --early`` (constrained, sdc)
Constraint that matches nothing     ``signoff run --early`` (sdc, exceptions). OpenSTA
                                    only warns (STA-0349, STA-0471), so the flow passes
SRAM turned, on the wrong side,     floorplan check
too near the edge, cells in a halo
SRAM overlapping another macro      ``signoff run --only macros,grid`` (macros)
SRAM supply pin on no net           ``signoff run --only macros,grid`` (macros, grid)
==================================  =================================================

Before the macro and grid checks were added to CI, nothing in CI failed on
the last two rows. An SRAM moved onto its neighbour (13 um of overlap)
passed ``check_placement`` after legalization, and passed the floorplan
check. An SRAM with its VDD pin taken off the net passed the early check,
which judges no supply. Only ``make signoff`` found them, in the command's
macros and grid checks.

CI therefore runs ``signoff run --only macros,grid`` on the legalized copy,
after ``global_connect``, which ties the buffers that global placement adds
(``ci-macros``). ``files.odb`` in the configuration now takes the ``[vars]``
entry ``odb``, which names the final database unless ``-D odb=`` gives
another. On copies of the first run's database::

    clean copy        PASS  grid  7 of 7 items passed, 256 s
                      PASS  macros  7 of 7 items passed, 286 s
    VDD pin cut       fail pins: 1 supply pins are on no net of their kind ... u_ram/VDD
                      fail supply/fakeram7_256x256: 1 faults: ... u_ram/VDD is on no supply net
    SRAM moved        fail overlap: 2 overlaps: g_group[0]...g_bank[0]...u_ram and g_group[0]...g_bank[1]...u_ram

On the globally placed database itself both checks fail (406 overlaps with
unlegalized cells, 7,656 supply pins on no net). With the committed
configuration and ``make ci-macros`` on the after run's database, both passed
in 2 min 22 s at ``-j 2`` (grid 114 s, macros 130 s), beside the scan shift.
The times in the table above are from before this part was added.

What was not run
----------------

The placement report (slack, congestion, cell picture) and the cell count are
no longer printed in CI. ``make place`` and ``make signoff`` still write them.
The SLVT share in CI is now taken before the resizer, the only step that uses
SLVT cells, so it reads 0.00%. The bar binds on the final netlist in ``make
signoff``. A whole ``.ci/run`` with the macro and grid part was run once more
in a clean clone (see the end of this record).

Final run
---------

``bash .ci/run`` in a clean clone of commit 1fc3ad3, with CI=true, an empty
HOME and the locked files beside the clone, passed in 32 min 15 s, with the
release 1.1 global route running beside it. Its parts: function checks 6 min
21 s (lock, design, bench, coverage and mutants all PASS), synthesis 7 min
58 s (Yosys step), floorplan 2 min 24 s (first step), global placement 10 min
20 s (``3_3``), then side by side ``--early`` 2 min 29 s, the floorplan check
7 s, macros and grid 1 min 54 s, the four-state netlist simulation 2 min 38
s and the scan shift 7 min 9 s::

    07:39:15 FLOORPLAN CHECK PASS
    07:39:34 SHARES PASS (gated 94.62% of 15489 flops, SLVT 0.00% of 112737 cells; 31 s)
    07:41:03 PASS  macros       7 of 7 items passed, 114 s
    07:41:30 PASS  sdc          21 of 21 items passed, 149 s
    07:46:12 SCAN PASS (17 chains shifted; 429 s)
    07:46:12 ci: every check passed
