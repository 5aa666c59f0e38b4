Run power-levels-1: clock power of release 1.0 by tree level
=============================================================

The half-rate figure of release 1.0 sits 0.2 points under its limit (57.8%
against 58%, run release-1.0), and the clock tree is the part of the power
that does not follow the valid rate. This run breaks the clock power down by
tree level on release 1.0's final database, to find where that power goes.

Method
------

``scripts/clock_power_levels.py`` runs ``scripts/clock_power_levels.tcl`` in
OpenSTA once for each testbench run (``idle``, ``half_rate``, ``workload``),
on the final netlist and SPEF of the ECO stage of run release-1.0 and the
activity dumps that ``make check-power`` simulated on that netlist (``make
clock-power-levels`` after ``make check-power``). The tree is traced from the
``clk`` port, and every cell is assigned to its level. A net's switching power
is booked to its driver, so each buffer row carries the nets that it drives,
and the gate copies' own row carries only their internal power and leakage.
The register and SRAM clock pins sit in the registers and macro groups, and
a second pass in the same session separates them: every other pin of those
cells is set to zero toggling with its high-time share kept. Each session
first reproduced the power check's figures (94.511, 54.604 and 11.115 mW of
standard cells, 16.474, 12.985 and 8.513 mW of clock), and the rows add up
to the clock, registers and macro groups of every run. The three sessions
took 10 min 21 s side by side, at most 1.5 GB each.

The tree matched the tree script exactly: 2 trunk, 2 root, 8, 31 and 90
level buffers, 223 leaves, 153 level buffers and 743 gate copies, every
register eight cells from the port.

Clock power by level
--------------------

Power is internal plus switching, at TT. Trunk to level buffers are the same
in every run, because nothing above the gates stops.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Wire (fF)
     - Pins (fF)
     - Idle (mW)
     - Half rate (mW)
     - Full load (mW)
   * - Trunk
     - 2
     - 28
     - 20
     - 0.04
     - 0.04
     - 0.04
   * - Root
     - 2
     - 42
     - 20
     - 0.05
     - 0.05
     - 0.05
   * - Level 1
     - 8
     - 99
     - 78
     - 0.19
     - 0.19
     - 0.19
   * - Level 2
     - 31
     - 158
     - 228
     - 0.51
     - 0.51
     - 0.51
   * - Level 3
     - 90
     - 296
     - 565
     - 1.47
     - 1.47
     - 1.47
   * - Leaves
     - 223
     - 478
     - 3708
     - 4.50
     - 4.50
     - 4.50
   * - Level buffers, free registers
     - 145
     - 268
     - 346
     - 0.73
     - 0.73
     - 0.73
   * - Level buffers, SRAMs
     - 8
     - 4
     - 200
     - 0.14
     - 0.14
     - 0.14
   * - Gate copies (internal)
     - 743
     - 0
     - 0
     - 0.76
     - 2.48
     - 3.18
   * - Gated clock nets
     - 743
     - 3191
     - 7204
     - 0.00
     - 2.75
     - 5.54
   * - Gated registers, clock pins
     - 14,656
     - 0
     - 0
     - 0.00
     - 9.13
     - 18.34
   * - Free registers, clock pins
     - 704
     - 0
     - 0
     - 1.00
     - 0.94
     - 0.96
   * - pclk tree
     - 30
     - 36
     - 135
     - 0.11
     - 0.11
     - 0.11

Gate copies by class, idle:

.. list-table::
   :header-rows: 1

   * - Class
     - Copies
     - Registers
     - Registers a copy
     - Idle a copy (uW)
   * - input register
     - 42
     - 448
     - 10.7
     - 1.94
   * - forward engine
     - 117
     - 2,112
     - 18.1
     - 4.00
   * - entry
     - 73
     - 960
     - 13.2
     - 2.65
   * - write
     - 69
     - 960
     - 13.9
     - 2.86
   * - capture
     - 52
     - 960
     - 18.5
     - 2.85
   * - backward engine
     - 249
     - 6,272
     - 25.2
     - 4.37
   * - decode
     - 109
     - 2,560
     - 23.5
     - 4.38
   * - output
     - 32
     - 384
     - 12.0
     - 1.94

A copy's idle figure is its own clock-pin internal power plus its pin's share
of the leaf net's switching. An ICGx5 copy (2.35 fF clock pin) costs 1.95 uW
and an ICGx8DC copy (6.39 fF) 4.80 uW in idle.

Diagnosis
---------

Of the 8.51 mW that the clock group draws in idle, the leaves take 4.50 mW
(53%) and level 3 takes 1.48 mW (17%). The leaf nets carry 3,708 fF of pins
against 478 fF of wire, and 85% of those pins are gate-copy clock pins, which
toggle in every cycle whether the gate is open or not. The gate copies'
clock pins cost 2.72 mW in all (32% of idle), and the 445 ICGx8DC copies alone
2.14 mW. The level buffers of the free registers take 0.73 mW, level 2 takes
0.51 mW, and the trunk, root and level 1 together only 0.29 mW. Across the
buffer nets, pins outweigh wire by 5,166 fF to 1,373 fF, so the fix lies in
the leaf loads, not in the wire of the upper tree.

At full load the registers' clock pins behind gates take 18.3 mW, the largest
single item, and the gated nets 5.5 mW. These follow the valid rate.

Fix that followed
-----------------

Every gate whose enable is a register one stage ahead inside the core moves
up to the leaves, so a closed gate stops the leaf net and everything below it
(plan, section Clock tree, revision for release 1.1; run cts-5). The backward
engine drops 512 flops by register relocation (plan, section Register
relocation).

Weaknesses
----------

- OpenSTA books a gate's output-pin internal power to the copy rather than to
  its gated net (1.58 mW at half rate, 2.35 mW at full load, 0 in idle).
- The split of the register clock pins rests on the Liberty structure of the
  flops' internal power tables, and the SRAM clock pins on the kit's abstract
  model, an estimate.
- The gate class of a copy comes from its instance path.
- TT only. Wire length per layer was not taken from the DEF.
