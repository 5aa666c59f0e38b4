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
