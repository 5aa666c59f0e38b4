Run route-4: global and detailed route of release 1.1's tree
============================================================

``make route`` at commit 1fc3ad3 on the tree stage of run cts-6. The RTL,
synthesis, floorplan and placement are release 1.0's, so the build folder took
those results from release 1.0's build by their content stamps, and the tree
stage was rebuilt. Its database is byte for byte that of run cts-6 (SHA-256
ff1db462790e...), which shows the tree stage repeats exactly at 4 and at 8
threads.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release-1.0)
     - Release 1.1 (this run)
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 953,079 um
     - 952,337 um
   * - Repair buffers (design)
     - 779 in 633 nets
     - 767 in 627 nets
   * - Hold buffers
     - 326
     - 293
   * - Worst setup slack at SS (global-route parasitics)
     - +1.75 ps
     - +7.36 ps
   * - Setup and hold violations
     - 0 and 0
     - 0 and 0
   * - Step time
     - 49 min 1 s
     - 39 min 9 s

::

    [INFO GRT-0018] Total wirelength: 952337 um
    Total          8320271       1312805           15.78%             0 /  0 /  0
    worst slack max 7.36
    setup violation count 0
    hold violation count 0

The leaf gates' nets to their level buffers are buffer-to-buffer nets, so the
router keeps them on M6 and M7 with the other upper clock nets. Against
release 1.0's global route, M6 usage rose from 8.20% to 8.64% and M7 from
1.57% to 1.91%.

Detailed route
--------------

Detailed route on 12 threads ended with no violation after 1 h 21 min 50 s,
at 40.6 GB (release 1.0: 1 h 46 min 34 s, 41.1 GB)::

    [INFO DRT-0199]   Number of violations = 33124.
    [INFO DRT-0199]   Number of violations = 3757.
    [INFO DRT-0199]   Number of violations = 2006.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Extracted timing
----------------

The ECO stage's extraction session (``flow/eco.tcl``, ``ECO_STEP=extract``)
ran on the routed database into a scratch folder, and its repair session was
stopped after its first report, so no ECO was made. ``make
check-clock-final``'s script ran on that database with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Release 1.0 (run release-1.0; timing before its ECO, tree final)
     - Release 1.1 before its ECO (this run)
   * - Setup at SS
     - +27.0 ps
     - +31.0 ps
   * - Hold at SS and FF
     - +25.9 ps at SS, -2.9 ps at FF (TNS -5.3 ps)
     - +23.6 ps at SS, -3.1 ps at FF (TNS -4.1 ps)
   * - Insertion at SS
     - 276.5 to 331.8 ps (final)
     - 273.5 to 332.6 ps
   * - Skew at SS
     - 55.3 ps (final)
     - 59.1 ps
   * - Gated against free, mean
     - 4.9 ps (final)
     - 11.0 ps
   * - Port registers about their mean
     - 38.1 ps (final)
     - 34.3 ps

::

    clk: 15368 sinks (8 SRAM), insertion min 273.5 mean 316.3 max 332.6 ps, skew 59.1 ps
    clk port registers: 1105, min 276.6 mean 310.9 max 325.7 ps, worst 34.3 ps from the mean, 0 over 44.45 ps
    CLOCK CHECK PASS (clk insertion 332.6 ps within 350, skew 59.1 ps within 80)
    eco before repair: fast hold worst slack -3.1 ps, TNS -4.1 ps
    eco: repairing fast hold

The latest sink is a capture register below a capture gate's leaf copy, 0.8
ps later than release 1.0's latest sink, with 17.4 ps of margin to 350 ps.
The fast-corner hold miss is for the ECO stage, as in release 1.0.

Power before the ECO
--------------------

``make check-power`` on the netlist of the routed database with its
extracted SPEF (``CHECK_NETLIST`` and ``POWER_SPEF`` on the scratch
extraction), standard cells at TT, mW:

.. list-table::
   :header-rows: 1

   * - Case
     - Clock tree
     - Registers
     - Logic
     - Leakage
     - Total
     - Share of full load
     - Tree stage estimate (run cts-6)
     - Release 1.0 final
   * - Full load
     - 14.78
     - 34.67
     - 42.74
     - 0.17
     - 92.37
     - 100%
     - 92.59 mW
     - 94.51 mW
   * - Half rate
     - 9.71
     - 18.39
     - 22.70
     - 0.19
     - 50.98
     - 55.2%
     - 55.4%
     - 57.8%
   * - Idle
     - 4.32
     - 1.18
     - 1.10
     - 0.25
     - 6.85
     - 7.4%
     - 7.8%
     - 11.8%

::

    power: idle standard-cell power 7.4% of full load, bar 15%: within
    power: half_rate standard-cell power 55.2% of full load, bar 58%: within
    POWER PASS (idle 7.4% of full load, half rate 55.2%; 1768 s)

The tree stage's estimate lay 0.2 points above the routed half-rate ratio
and 0.4 points above the idle ratio, as it did on release 1.0. The half-rate
ratio is 0.2 points above this job's 55%, and full load 2.4 mW above its 90
mW. The ECO's hold buffers will add a little to both.

Not run: the ECO stage, the final extraction and GDS, the sign-off and the
own final checks on this database.

.. image:: route-4.png

Clock tree cells of the routed database: SRAMs grey, registers light grey,
upper tree black, leaf gates red, leaf buffers purple, port-register gate
copies orange, level buffers blue.
