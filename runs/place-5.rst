Run place-5: register relocation in the backward engine, tried and withdrawn
===========================================================================

The plan allows register relocation on the feed-forward pipelines (plan,
section Register relocation). In the backward engine's first ``L(d)`` stage
each dimension registered both branch metrics, ``g+`` and ``g-`` (9 bits
each), beside the smaller and the larger metric. Since ``g- = -g+ - 2h``
with the pass's level offset ``h``, commit bf0c9f6 dropped ``g-`` from that
stage and formed ``-g+ - 2h - max(DA, DB)`` in the second stage. This run is
synthesis and placement of that RTL (``make place``), then the tree of run
cts-5 on it and ``make check-power`` on the tree stage's database.

Checks of the change
--------------------

- An exhaustive comparison of the new sum with ``g- - max(DA, DB)`` over
  every 7-bit ``r``, 7-bit ``h`` and 8-bit ``max(DA, DB)`` (4,194,304 cases)
  found no mismatch and no value outside 10 bits. With ``2h`` sign-extended
  it found 2,097,152 mismatches (every case with ``h`` of 64 and more), and
  with ``h`` in place of ``2h`` 4,161,536, so the comparison can fail. The
  comparison was a scratch testbench and is not in the project.
- ``signoff run --only design,bench``: PASS, 28 useful symbols per cycle and
  a segment latency of 510 cycles.
- ``signoff run --only coverage,mutants``: lines 100%, branches 99.1%, 29 of
  30 mutants and 20 of 20 control mutants caught, as in release 1.0. One
  mutant fell in the new sum and the saturation run caught it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL (run place-3, run cts-5)
     - Relocation (this run)
   * - Flops (scan)
     - 15,489
     - 14,913
   * - Cells after placement
     - 114,028
     - 119,468
   * - Backward engine, synthesised cells
     - 1,522
     - 1,701
   * - Cell area after placement
     - 15,808 um2
     - 16,321 um2
   * - Full load, registers (tree stage, estimate)
     - 34.81 mW
     - 33.73 mW
   * - Full load, logic
     - 42.12 mW
     - 43.79 mW
   * - Full load, standard cells
     - 93.32 mW
     - 93.58 mW
   * - Half rate, share of full load
     - 55.7%
     - 55.9%
   * - Idle, share of full load
     - 8.5%
     - 8.6%

Setup at placement was +43.8 ps at SS (``cr_valid`` to the segment
controller's index register) and hold at the tree stage +1.0 ps at FF.

The flops fell by 576, which took 1.08 mW off the registers, but the
three-operand sum took about 180 cells more in each of the 32 backward
engines than the two-operand one, and the logic drew 1.67 mW more. Synthesis
maps the sum to two adders (``SYNTH_ARGS = -noabc`` and no adder map), so
the change costs more than it saves, and the half-rate ratio rose by 0.2
points. The RTL was returned to release 1.0's backward engine, and the plan
records the attempt. A relocation pays only where the register it removes
is wider than the logic it adds, which none of the other feed-forward stages
offers (the decoder's stages carry 10 bits each, as do the last ``L(d)``
stages).

Not run: the tree, routes and sign-off beyond the tree stage on this RTL.

.. image:: place-5.png

Placement of this run: SRAMs grey, forward engines blue, backward engines
red, decoders green, lane groups orange, control purple.
