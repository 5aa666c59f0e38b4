map_detector plan
=================

map_detector is one of the eight max-log-MAP detectors of the modem DSP. It
takes 32 lanes of duobinary QPSK samples from carrier recovery, one symbol per
lane per cycle, and detects each lane's 256-symbol segments with a two-state
forward and backward recursion in each dimension. For every useful symbol it
hands two 6-bit info-bit LLRs to the FEC, 28 useful symbols per cycle at
1.125 GHz (31.5 GBd). The block is one flat level on ASAP7 with eight
fakeram7_256x256 SRAMs and about 115,000 cells (the requirements' figure of
about 48,000 was an estimate made before synthesis; see Sizes and margins).
This plan specifies the function, the structure, the floorplan and the clocking. What you see at the
ports and in the registers is fixed in the interface specification, and this
plan refers to it rather than repeating it.

Function
--------

Transmitter
~~~~~~~~~~~

The I and Q dimensions of a lane are coded alike and independently. For one
dimension the transmitter turns the info bit ``u_k`` into a line level in three
steps:

1. Differential encoding ``d_k = u_k xor d_(k-1)``. The information is carried
   by the change of quadrant, so a cycle slip of carrier recovery costs a few
   bits rather than the rest of the frame.
2. Precoding ``b_k = d_k xor b_(k-1)``.
3. Duobinary shaping ``y_k = A (a_k + a_(k-1))`` with ``a_k = 2 b_k - 1``, for
   filter-narrowed ROADM cascades.

The receiver therefore sees the levels -2A, 0 and +2A in each dimension, a
nine-point constellation in all. The level is 0 exactly when ``d_k = 1``. The
trellis state is ``a_(k-1)``, so each dimension has a two-state trellis. The
detector undoes the chain in reverse order. The recursions give ``L(d_k)``,
and the soft differential decoder turns it into ``L(u_k)``.

Arithmetic
~~~~~~~~~~

Every lane and dimension computes the following, with ``r`` the 7-bit
two's-complement sample, ``h`` the LEVEL_OFFSET register (7 bits unsigned, the
value of A in sample units) and ``s`` the OUTPUT_SHIFT register.

Branch metrics
   ``g+ = r - h`` and ``g- = -r - h``, 9 bits signed. They are the metrics of
   the levels +2A and -2A relative to level 0, scaled by 1/(4A).

Recursion step
   ``D' = sat8(max(D + g+, 0) - max(D, g-))``, where ``sat8`` clamps to
   [-128, 127]. ``D`` is the metric of state ``a = +1`` minus that of state
   ``a = -1``. The forward and backward passes use the same step.

Forward pass
   ``DA`` is 0 before symbol 0. Step k takes ``DA_(k-1)`` and the metrics of
   symbol k and gives ``DA_k``.

Backward pass
   ``DB_255 = 0``. Step k takes ``DB_k`` and the metrics of symbol k and gives
   ``DB_(k-1)``.

Transition LLR
   ``L(d_k) = max(DA_(k-1) + DB_k + g+_k, g-_k) - max(DA_(k-1), DB_k)``, kept
   at full precision in 10 bits, positive for ``d = 0``.

Info-bit LLR
   ``x = sign(L(d_k)) sign(L(d_(k-1))) min(|L(d_k)|, |L(d_(k-1))|)``, then
   ``(x + ((1 << s) >> 1)) >> s`` with an arithmetic shift, which rounds half
   up and adds nothing at ``s = 0``, then saturation to [-31, 31] (releases
   1.0 and 1.1: [-32, 31], section ECO 1: symmetric LLR saturation). The result is
   positive for ``u = 0``. The sign of a zero ``L(d)`` does not matter, because
   the minimum magnitude is then 0.

Symbols 16 to 239 are useful. The first and last 16 symbols of a segment are
overlap that only warms up the recursions. ``L(u_16)`` needs ``L(d_15)``, so
the backward pass runs from symbol 255 down to symbol 15. The output order is
given in the interface specification, section Output beats.

Widths
~~~~~~

The widths are sized by interval arithmetic over every value that the
registers can hold, not only the values that occur in operation.

=============================  ===============  =====
Quantity                       Bound            Bits
=============================  ===============  =====
``r``                          [-64, 63]        7
``h``                          [0, 127]         7 (unsigned)
``g+``                         [-191, 63]       9
``g-``                         [-190, 64]       9
``D`` (``DA``, ``DB``)         [-128, 127]      8
``D + g+``                     [-319, 190]      10
step before ``sat8``           [-127, 318]      10
``DA + DB + g+``               [-447, 317]      10
``L(d)``                       [-317, 445]      10
``x``                          [-445, 445]      10
``x`` plus rounding offset     [-445, 509]      10
``L(u)`` at the port           [-31, 31]        6 (releases 1.0, 1.1: [-32, 31])
=============================  ===============  =====

Saturation
~~~~~~~~~~

The step exceeds 127 only from ``D = -128`` with ``g- <= -128``, where it
gives 128, and it never falls below -127. That needs ``r + h >= 128``, so the
clamp can act only for h of 65 and more.

Note that ``D = -128`` is never reached in operation. If ``|D|`` and both
branch metrics are at most ``a``, the step gives ``|D'| <= a``. Both metrics
are at most ``64 - h``, so from the zero start every metric stays within
[h - 64, 64 - h] for h below 64, and at 0 from h = 64 on. The clamp is kept
because the requirements ask for an 8-bit saturating metric, and it keeps the
step exact for any 8-bit state. The model and the RTL implement it alike.

Units and pipeline
------------------

Each unit is one module in its own file under ``rtl/``.

=====================  ============  ==============================================
Unit                   Instances     Contents
=====================  ============  ==============================================
``map_detector``       top           Instances and port registers
``segment_ctrl``       1             Symbol index, bank select, SRAM addresses, read
                                     schedule, settings snapshot, framing errors
``lane_group``         GROUPS        Two ``window_sram`` banks, write and
                                     read-capture registers, bank multiplexer, the
                                     group's copy of the control pipeline
``forward_engine``     LANES         I and Q branch metrics with operand isolation,
                                     forward steps
``backward_engine``    LANES         I and Q branch metrics from the read word,
                                     backward steps, ``L(d)``
``trellis_step``       4 per lane    The one-cycle step of every loop
``diff_decoder``       LANES         ``L(u)``, shift, round, saturate
``apb_regs``           1             APB3 slave on ``pclk``
``settings_sync``      1             Settings crossing from ``pclk`` to ``clk``
``clock_gate``         wrapper       ICGx kit cell, test enable on ``scan_en``
``sync_cell``          wrapper       Two-flop synchroniser
``reset_sync``         wrapper       Reset synchroniser
``window_sram``        wrapper       fakeram7_256x256
=====================  ============  ==============================================

Every lane has four independent one-cycle loops: forward I, forward Q,
backward I and backward Q. Each loop is a metric register and one
``trellis_step`` with the start multiplexer. Nothing else in the design is a
loop, so every other stage can be pipelined.

Latency
~~~~~~~

At full rate a segment's first sample is at the port in cycle 0 and its last
in cycle 255. The backward pass reads addresses 255 down to 15, which is 241
reads: 16 warm-up steps, the 224 useful symbols and ``d_15`` for ``u_16``. Let
F be the cycles from a sample's transfer to the read of its word, and B the
cycles from the read of address 15 to ``u_16`` at the ``fec`` port. The last
LLR then leaves in cycle 255 + F + 240 + B, and the requirement of 512 cycles
gives F + B <= 17.

The design takes F = 6 and B = 9, so F + B = 15. The first beat (``u_239``,
which needs the read of address 238) comes 6 + 17 + 9 = 32 cycles after the
index-255 transfer, which is OUT_DELAY in the interface specification, and the
last LLR leaves in cycle 510. The word of index 255 is in its bank from cycle 5, and
the segment controller puts address 255 on the bank pins in that cycle. Each stage
moves with its own valid bit, so the cycles below hold at any input rate.

A cycle in the tables is the one in which the stage's register holds symbol
k. The decoder takes ``L(d_(k+1))`` from the previous cycle and ``L(d_k)`` to
form ``L(u_(k+1))``.

Forward stages, counted from the transfer of symbol k:

=====  ========================  ============================================
Cycle  Stage                     Holds
=====  ========================  ============================================
0      port                      ``r_k`` on ``cr_i``, ``cr_q``
1      input register            ``r_k``, gated by ``cr_valid`` and the lane
                                 enable
2      branch metric register    ``g+_k``, ``g-_k``, next to ``DA_(k-1)`` in
                                 the metric register and a copy of ``r_k``
3      entry register            ``r_k`` and ``DA_(k-1)`` beside the lane's
                                 loop
4      write register            the group's word and address k on the bank
                                 pins
5      SRAM                      word k in the bank
=====  ========================  ============================================

The entry register keeps the loop's metric register free of the long wire to
the write register in the group's channel. Without it, placement pulled one
metric register away from its loop (run place-1b).

Backward stages, counted from the cycle in which address k is on the bank
pins (cycle 5 after the index-255 transfer for address 255):

=====  ========================  ============================================
Cycle  Stage                     Holds
=====  ========================  ============================================
0      SRAM read                 address k on the bank pins
1      SRAM output               word k on ``rd_out``
2      read capture              word k in the group's capture register,
                                 after the bank multiplexer
3      backward step             ``g+_k``, ``g-_k``, ``DA_(k-1)``, and ``DB_k``
                                 in the metric register
4      L(d) stage 1              the smaller and the larger of ``DA_(k-1)``
                                 and ``DB_k``, with the branch metrics
5      L(d) stage 2              the two candidates of the first maximum
6      L(d) stage 3              ``L(d_k)``
7      decoder stage 1           magnitude and sign of ``L(d_k)`` and
                                 ``L(d_(k+1))``
8      decoder stage 2           the smaller magnitude and the sign product
9      decoder stage 3           the signed value with the rounding offset
10     output register           ``L(u_(k+1))`` shifted and saturated on
                                 ``fec_llr_i``, ``fec_llr_q``
=====  ========================  ============================================

Memories
--------

Each group of eight lanes owns two fakeram7_256x256 banks, eight in all. The
address is the symbol index. Lane l uses bits [32(l mod 8)+31 : 32(l mod 8)]
of the word, laid out as follows.

=======  ============================================
Bits     Field
=======  ============================================
[6:0]    ``r_I`` of symbol k
[13:7]   ``r_Q`` of symbol k
[21:14]  ``DA_I`` before step k
[29:22]  ``DA_Q`` before step k
[31:30]  0
=======  ============================================

The slices of lanes that the last group lacks, when LANES is not a multiple of
8, are written 0 as well.

The write bank changes each time a segment completes. An abandoned segment is
overwritten in the same bank, and its partial words are never read. While a
segment is written into one bank, the previous complete segment is read in
reverse from the other, so each bank makes at most one access per cycle and a
single port suffices. The backward pass runs at one step per cycle whatever
the input rate. Its last read is on the bank pins 245 cycles after the
index-255 transfer,
and the next segment that uses that bank can write it 261 cycles after that
transfer at the earliest, so the input is never stalled.

The write register drives ``wd_in`` of both banks of its group, and only the
selected bank gets ``ce_in`` and ``we_in``. The read-capture registers load
only on a read cycle of their bank. The kit's model drives X on ``rd_out``
whenever ``ce_in`` is low, and an X on ``addr_in`` or ``we_in`` with ``ce_in``
high corrupts the whole array. The address, chip-enable and write-enable
registers are reset to avoid that. With the capture rule and operand isolation,
no X or stale word reaches a branch metric.

The same model ORs each write into the old word, which would corrupt every
reuse of an address. Sign-off corrects this in its own simulations, and any
other simulation through ``window_sram`` must use a model that overwrites.

The SRAM has only a typical Liberty view, so timing derates it by 10%. Its
figures of 218 ps clock to output, 50 ps setup and 50 ps hold are estimates
from that typical-only model, and every result that rests on them is marked as
an estimate.

Control, settings and errors
----------------------------

The lanes run in lockstep, and one transfer carries a symbol on every lane.
``segment_ctrl`` keeps the symbol index and the bank select, and sends its
control to the lanes as pipeline registers in step with the data, replicated
per group. Every clock-gate enable except those of the input registers is
therefore driven by a local register one stage ahead of the flops it gates.
The input registers are gated per lane by ``cr_valid`` from the pin together
with the lane enable. On a transfer with ``cr_start`` that gate uses the
enable that the new snapshot takes, so a lane that is enabled at a segment
start keeps its first sample.

The outcome of each transfer, including abandoned segments and dropped
transfers, is given in the interface specification, section Input transfers.
Each accepted segment start takes a snapshot of the core's copy of the
settings, and the backward pass carries the snapshot of the bank that it
reads. The group's read level register holds that snapshot's level offset
``h`` for the backward branch metrics, and it is loaded only when a segment
completes, so it never changes while the group's read pipeline holds a
symbol (the clock-gate testbench asserts this). The register map, UPDATE_PENDING and the sticky FRAMING_ERROR are in
section APB registers, and the handshake that brings the settings to the core
is in section Settings crossing. The rounds of that handshake run
continuously, so after a reset of either side the core holds the registers'
values within one round trip whatever the state before the reset.

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop reset synchroniser into their
own domain, where every flop is reset synchronously. Every clock-gate enable
is ORed with its domain's synchronised reset, so every flop behind a gate sees
the reset. A reset of one domain alone leaves the other running.

The settings crossing trusts a request only once the APB reset has acted and
ended, because the request and the held copy are valid only from then. A third
synchroniser therefore brings ``presetn`` into the ``clk`` domain. While it is
asserted, the core loads nothing, and the acknowledge and the request
synchroniser are held at 0, as the APB reset holds the request. A core reset
leaves the acknowledge as it is, so the APB side only sees acknowledges of
loads, and a round cut by a core reset is loaded after it. The core loads
nothing in the first two cycles after its own reset, so transfers right after
``rst_n`` rises stay dropped. The held copy changes only on the edge that
toggles a round's request, never during an APB reset, and an assertion in the
RTL checks that it stays still for two ``pclk`` cycles after each toggle,
which the timing exception on the held copy relies on.

Each reset must be held for at least 4 cycles of its own clock. The internal
reset then lasts at least 3 edges, since the synchroniser moves each end by up
to one edge. A gated flop needs 2 of them, one for its gate to open and one to
load its reset value, and the third is margin. What each reset does alone, and
when the first transfer or access after it is accepted, is given in the
interface specification, section Resets.

Clocks, modes and scan
----------------------

=========  ==========================  ==========================  ==========
Mode       ``clk``                     ``pclk``                    ``scan_en``
=========  ==========================  ==========================  ==========
``func``   889 ps (1.125 GHz)          4 ns, asynchronous to clk   0
``shift``  5 ns                        5 ns                        1
=========  ==========================  ==========================  ==========

Scan replaces every flop with an SDFH cell, which has only the inverting
output, so each chain inverts the data at every stage. There are 17 chains:
chains 0 to 15 on ``clk`` and chain 16 on ``pclk``. They are stitched by
location in the flow and never mix clock domains, and no chain ends on the
first stage of a synchroniser. ``scan_en`` is also the test enable of every
clock gate, so every flop shifts in the ``shift`` mode. The scan ports are
declared in the RTL, with ``scan_out`` tied low until the chains are stitched,
and get 2 ns each way in the ``shift`` constraints.

Power
-----

Every lane engine has its own clock gates: input registers, forward engine,
backward engine, decoder and output stage. The write and read-capture
registers of a group are gated by their bank's access. The output stage of
every lane is clocked on every output beat, enabled or not, because a disabled
lane must load 0.

Operand isolation holds the branch-metric inputs. The registers that feed the
adders load only with valid data of an enabled lane, so the adders see no
change while a lane carries none, and no X from an idle SRAM reaches them.

===================================================  =============
Target                                               Limit
===================================================  =============
Idle standard-cell power, share of full load         at most 15%
Half-rate standard-cell power, share of full load    at most 58%
Flops behind clock gates                             at least 92%
SLVT cells                                           at most 28%
Static IR drop on VDD and on VSS                     at most 2%
===================================================  =============

If a share X of full-load power does not follow the valid rate (the clock tree
above the gates, the ungated flops, leakage), idle power is about X and
half-rate power about X + (1 - X) / 2. The idle target asks for X <= 15% and
the half-rate target for X <= 16%, so the idle target binds. At half rate the
forward engines step on alternate cycles and the backward pass runs 241 of
every 512 cycles, so both halves of the lane do about half their full-load
work. The ungated flops (controller, synchronisers, enable and control
pipelines) are counted at the first synthesis. Each power figure comes from
the final netlist with parasitics and the activity of the testbench's
``workload``, ``idle`` and ``half_rate`` runs.

Cells are LVT first, including the flops and clock gates, and SLVT is used
only where timing needs it and for the clock buffers, which took 35 ps off
the tree's insertion delay (run cts-3). The power grid has M1 and M2 rails, M5 and M6
straps, and an M8 and M9 mesh that carries the supply pins. For IR analysis
each SRAM counts as 6 mW at full load, an estimate.

Floorplan
---------

The die is square and the data flow runs from west to east. The core clock
enters on the west edge at the south-west corner, where the chip's clock spine
passes beside carrier recovery.

* Lane inputs are on the west edge and LLR outputs on the east edge, lane 0 at
  the south end, with the I and Q pins of a lane adjacent. ``cr_valid`` and
  ``cr_start`` sit between lanes 15 and 16, as do ``fec_valid`` and
  ``fec_start``. APB, ``rst_n`` and the scan ports are on the south edge.
* Lanes 0 to 15 (groups 0 and 1) use the south half and lanes 16 to 31 the
  north half, so each half has one row of four SRAMs.
* A group's bank 0 (MY, pins east) and bank 1 (R0, pins west) face each other
  across a channel that holds the group's write registers, read-capture
  registers, bank multiplexer and backward engines. Only R0 and MY, and their
  flips in y, keep the SRAM pins on a vertical edge, where horizontal M4
  reaches them.
* Input registers and forward engines sit in a strip along the west edge in
  lane order, and the output registers in a strip along the east edge.
* ``segment_ctrl`` sits in the band between the two SRAM rows near the west
  end. APB, the reset synchronisers and the scan logic sit along the south
  edge.
* Every macro has a halo of 2 to 5 um, and soft blockages keep unrelated logic
  out of the channels. A row segment shorter than 14 um between a macro and
  the core edge gets no tap cell, so a macro stands flush with the core edge
  or at least 14 um from it.

The floorplan script finds macros and pins by query. The channel widths and
the assignment of groups to SRAM pairs are first choices, to be judged on the
placed design's congestion map and wire lengths.

Clock tree
~~~~~~~~~~

Synthesis gives one clock gate to each enable, and a group's gates reach up to
240 registers spread over most of the core. Before the tree is built, each
gate of the input and output port registers is therefore cloned by location
into copies of at most 32 registers within 40 um, all with the same clock,
enable and test enable. Every other gate moves up to the leaves, as given
below. A copy of at
most 20 registers is an ICGx5 SLVT cell, and a fuller one an ICGx8DC SLVT
cell, which takes under 30 ps with 30 registers. An ICGx4 LVT copy broke the
60 ps clock transition at TT with 31 registers (64.7 ps, run route-1). The
clock pin of a DC gate loads 6.3 fF against 2.3 fF for ICGx5, and the gate
clock pins toggle in every cycle whether the gate is open or not, so with
ICGx8DC on every copy the tree's idle power kept half-rate power over its
limit (run eco-1). ICGx5 takes 31.3 ps for 20 registers at SS against 23.5
ps for ICGx8DC with 32, and its lighter pin speeds up the leaf, but with 32
registers and their wire it came 4 to 12 ps later than ICGx8DC, with up to 62
ps of transition at TT (run route-3, Clock gates).

The core clock's tree is built by the flow's own script rather than by the
tree builder, because the builder's leaves stood up to 110 um from their
gates and its gated and free branches differed by 15 ps or more (runs cts-4
and route-1). The script finds its sinks by query and gives every register and
SRAM clock pin the same number of cells from the port:

==============  ==========================  ====================================
Level           Cells                       Drives
==============  ==========================  ====================================
Trunk           2 BUFx12f                   north along the west edge from the
                                            ``clk`` pin, then east to the centre
H-tree root     BUFx12f, two in parallel    the four quarters of the core
Levels 1 and 2  BUFx12f, two a node         the four quarters of their region
Level 3         BUFx12f, two a node         the leaves of their region
Leaf            ICGx5 copy of an engine,    at most 6 level buffers of its own
                entry, write or capture     gate within the region of a level-3
                gate                        node, at their centre
Leaf            BUFx16f with an ICGx8DC     at most 6 port-register gate copies,
                copy, else BUFx12f          free level buffers or SRAM level
                                            buffers within the region of a
                                            level-3 node, at their centre
Gate or level   ICGx5, ICGx8DC, BUFx4f or   at most 20 port registers (ICGx5
                BUFx6f                      gate copy), 21 to 32 port registers
                                            (ICGx8DC copy), 16 registers within
                                            25 um below a leaf gate or free
                                            (BUFx4f), or one SRAM clock pin
                                            (BUFx6f)
==============  ==========================  ====================================

Every clock buffer is SLVT. A level buffer stands in for a gate, so free and
gated registers are equally deep, and an SRAM clock pin, which loads as much as
50 register clock pins, has a level buffer of its own beside the macro. There
is no deliberate SRAM clock lead, because a lead that helps setup at SS
shrinks at FF, where hold is checked. The input-stage registers of the lane
inputs and the output-stage registers of the LLR outputs hang on leaves of the
same depth as every other register, and their spread about the mean is
reported and held within 5% of the period (44.45 ps).

The farthest sinks lie about 530 um of wire from the south-west pin, and at
M5 resistance the best repeated line runs at 0.45 to 0.5 ps/um, which sets a
floor of about 400 ps (run cts-trials). The trunk and the root and first two
levels of the H-tree are therefore routed on M6 and M7 at one of
the widths that the M6 and M7 width table allows, 0.16 um (five times the
minimum), at double spacing (the non-default rule ``clock_trunk``). The
global router keeps every buffer-to-buffer clock net on M6 and M7. It counts
only register and SRAM clock pins as leaves, so the nets from a leaf buffer
to its gate copies and level buffers lie there too, as do ``pclk``'s upper
nets, and only the nets to the registers keep M2 to M7. ``pclk`` has 129
registers and is built by the flow's tree builder.

The detailed router weighs wire length, vias and its rule checks, not
resistance, and takes a guide's layer only as a preference, so it can lay a
stretch of these nets on a lower layer where a pin's via stack is long or
hemmed in by the straps (release 1.1: 7 of the 43 nets with the rule under
90% of their wire on M6 and M7, 95.6% of all their wire there). Laid alone
first, with M2 to M5 closed along their M6 and M7 guides except within 1.5
um of their cells, none of the 43 stayed under 90%, but the detailed route of
every other net around them then ran at about an eighth of its usual pace;
laid again on the routed database with the same closures, they did not
converge, since the router keeps the signal wires that the closures short.
The route stage therefore keeps the flow's single detailed route (run
route-5).

In the ``shift`` mode ``scan_en`` is the test enable of every gate copy, so
every register is clocked through the same tree at 5 ns. The enables reach the
gate copies as data, are timed by the clock-gating checks against the gate
clock pins, and are repaired with the rest of the logic.

================================================  ===========================
Target                                            Limit
================================================  ===========================
Insertion delay at SS, every register and SRAM    at most 350 ps
Skew at SS, every register and SRAM               at most 80 ps
Port registers about their mean, SS, TT and FF    within 44.45 ps
Clock transition at TT                            at most 60 ps
Hold at SS and FF                                 no violation
================================================  ===========================

The placement estimate prices every clock wire at M5 resistance and the
global-route estimate ignores the wider wires, so the repairs after the tree
and at global route see the upper levels slower than they are. Insertion and
skew are therefore measured on the routed tree with its extracted parasitics
(``make check-clock-final``), with the latest sink's arrival given step by
step, and residual hold misses are repaired by the ECO on the routed
database.

Revision after run route-2: the routed tree measured 329.6 to 390.4 ps with
60.8 ps of skew. The extraction prices the 0.16 um wire at the platform's
single-width resistance (12.5 ohm/um on M7), so the rule buys no resistance
in the sign-off's parasitics, and buffer delay sets the trunk's delay: four
BUFx16f stages took 115 ps from the port to the root, and BUFx24, whose
intrinsic delay is the larger, took 25 to 35 ps a level. The ECO stage of
run eco-1 therefore rebuilt the top of the tree on the routed database: two BUFx12f
trunk stages, at the port and half-way to the root, and BUFx12f at the root
and the first two levels, about 52 ps sooner on route-2's extracted wires
(run route-2, Routed clock tree). On the ECO's routed database the tree
measured 284.8 to 339.7 ps with 55.0 ps of skew (run eco-1).

Revision after run eco-1: the tree script now builds that trunk and those
levels itself, so the ECO no longer rebuilds any clock net, and it repairs
only what the extracted wires still miss. Copies of at most 20 registers
became ICGx5, the leaves without an ICGx8DC copy BUFx12f, and the free
registers' level buffers BUFx4f, for the idle clock power that kept half-rate
power at 58.4% (run eco-1; cell figures in run route-3, Clock gates). The
SRAM level buffers stay BUFx6f.

Revision for release 1.1: every gate copy's clock pin toggled in every
cycle, open or not, and the leaf nets to those pins carried most of the clock
tree's idle power (run power-levels-1). The forward engine, backward engine
and decode gates of each lane and the entry, write and capture gates of each
group take their enables from registers one stage ahead inside the core, and
they therefore move up to the leaves. Its registers hang on BUFx4f level
buffers by the free registers' rule, and each leaf over those buffers is an
ICGx5 copy of the gate with its enable and test enable, so a closed gate stops
its whole subtree. Every leaf, gate copy or buffer, is formed over the
whole region of a level-3 node rather than a quarter of it, where a leaf gate
drove 2.2 level buffers and a leaf buffer 2.1 sinks (run cts-5), and level 3
is BUFx12f rather than BUFx16f (run cts-6). The gates of the input and output port registers keep their copies
below the leaf buffers, because the input gate's enable comes from
``cr_valid`` at the pin, which has no cycle to spare, and so that both port
register sets keep the cells and depth of release 1.0. The output gates stay
for that reason alone. The tree script tells a port-register gate by its
registers: more than half of them have a data input (``D``) or output
(``QN``) that reaches a port through at most four buffers or inverters. A
chain's last register, whose output also reaches ``scan_out``, is one
register of its gate and does not move the gate. On the release-1.0
placement this gives the 32 input and 32 output gates and 108 leaf gates.
Every register and SRAM clock pin still has the same number of cells from
the port, eight. A register counts as gated when its clock pin, traced back
through buffers and inverters, meets a gate (``make check-shares``), which
holds for a register on a level buffer below a leaf gate.

A leaf gate's clock arrives one cell earlier than a copy's below a leaf did,
so its enable, launched by registers that are clocked later, has about one
cell delay less setup margin and as much more hold margin. Its enable net
drives fewer pins than before.

Sizes and margins
-----------------

Core area
~~~~~~~~~

==============================================  ===============================
Item                                            Area
==============================================  ===============================
Eight SRAMs of 33.25 x 84 um                    22,344 um2
First estimate: about 48,000 cells at 0.17 um2  about 8,160 um2 (superseded)
Planned: about 115,000 cells (first synthesis)  about 15,700 um2
Frozen RTL: 114,570 cells with scan flops       15,718.5 um2
Frozen sum at 54% utilisation                   70,486 um2
Core of whole rows and sites                    265.68 um square (984 rows of
                                                0.27 um), 53.9%
Die, with 2.16 um all round                     270.00 um square, 72,900 um2
==============================================  ===============================

The first estimate of about 48,000 cells came before any synthesis. The
first synthesis of the 32 lanes at 889 ps gave about 115,000: the 128 trellis
steps take about 310 cells each (39,916), and with the forward and backward
engines and the differential decoder each lane holds about 3,300 cells. The
specification's planned size is twice that figure, 230,000 cells, since
synthesis settings alone move the count by half. The halo and pin-track
figures below were worked out on the first, 238 um estimate of the core and
are kept as the reasoning that chose the halos; the frozen core is wider.

The RTL is frozen at commit f309ce6, the last change to ``rtl/``. The
outline above comes from its synthesised netlist, and the floorplan uses it
from then on. Every change to the design after the freeze is made in the flow
or as an ECO on the database.

The macros are most of the area, so the row fit decides the halos. A row of
four SRAMs takes 133 um of the 238 um core width and 8 halos. At a halo of
5 um that leaves 65 um for the west strip, two channels and the east strip,
and at the kit's default of 10 um only 25 um, which does not fit. In height
the two rows take 168 um plus 4 halos, which leaves 50 um at 5 um for the
south band, the controller band and the north margin.

Pins
~~~~

========  =====  =====  ===================  ======================
Edge      Pins   Layer  Tracks on 238 um     Tracks used
========  =====  =====  ===================  ======================
West      451    M4     4,958                one in 11
East      386    M4     4,958                one in 13
South     115    M5     4,958                one in 43
North     0
========  =====  =====  ===================  ======================

The west edge carries 448 sample pins, ``cr_valid``, ``cr_start`` and
``clk``. The east edge carries 384 LLR pins, ``fec_valid`` and ``fec_start``.
A lane gets about 7.4 um of its edge for its 14 input pins.

Timing
~~~~~~

All port budgets count from the mean clock arrival at the registers, with
27 ps setup and 8 ps hold uncertainty and 5% OCV on cells and nets. Minimum
external delays are 0.

============================  ===============  ==============================
Path                          Outside budget   Left inside at SS
============================  ===============  ==============================
``cr_*`` to input register    360 ps           502 ps, before setup and OCV
Output register to ``fec_*``  400 ps           462 ps
APB inputs and outputs        2 ns each way    1,973 ps
============================  ===============  ==============================

The trellis loop is the register-to-register limit. The estimate of about
685 ps of 889 ps at SS covers LVT cells, the scan flop and the start
multiplexer, against 862 ps after setup uncertainty. With 5% OCV on the path
about 140 ps remains for wire and skew inside a lane. The per-lane gate of the input
registers takes ``cr_valid`` from the pin and sees it about 520 ps after the
clock, against about 740 ps at which the gate needs it. Sign-off also holds
every port register within 44 ps (5% of the period) of the mean clock arrival,
which is why both port sets sit at one gate depth. The SRAM read path needs
about 296 ps of the cycle with the derated clock to output, which leaves
ample margin.

Every SRAM pin needs 50 ps of hold at every corner. ``wd_in`` gets its margin
from its double load, and the channels leave room for about five hold buffers
on each address, chip-enable and write-enable pin.

Register relocation
~~~~~~~~~~~~~~~~~~~

Register relocation under a timing target, as described in "PipeRTL:
Timing-Aware Pipeline Optimization at IR-Level for RTL Generation" (section
PipeRTL Framework Design, IR-Level Pipeline Transformation), may be applied
to the feed-forward pipelines only: the branch-metric stages and the ``L(d)``
and decoder stages. Relocation keeps the register count of every path from
input to output, so the latency and OUT_DELAY do not change, and moving a
register to where the data is narrower saves clock power. It is never applied
across a recursion loop, whose single register and start multiplexer must
stay as the step needs them. For example, registering ``r`` (7 bits) in place
of ``g+`` and ``g-`` (18 bits) would save flops but put the branch-metric
subtraction into the loop's cycle, which takes most of the loop's margin.

Release 1.1 tried one such relocation and withdrew it. The backward
engine's first ``L(d)`` stage carried ``g+_k`` alone, and the second stage
formed ``g- - max(DA, DB)`` as ``-g+ - 2h - max(DA, DB)``, which is exact
because the read level register holds ``h`` through a pass. It took 576
flops off the design at the same latency, but the three-operand sum added
about 180 cells to each backward engine, and at the tree stage the logic
drew 1.67 mW more while the registers drew 1.08 mW less (run place-5). The
backward engine therefore keeps both branch metrics in that stage.

The leaf gates reopen the clock tree after the freeze of release 1.0, for
the half-rate power margin (run power-levels-1). Release 1.0 is rebuilt from
its own commit.

Verification
------------

The reference model, ``model/map_model.py``, implements section Function
bit-exactly. The self-checking testbench, ``tb/map_detector_tb.sv``, is
written from this plan and the interface specification. It checks every
output in every cycle, with LLRs that are bit-exact to the model, in the runs
below. Test inputs that the project writes are in ``tests/cases/``.

===============  ==============================================================
Run              What it covers
===============  ==============================================================
``workload``     Sustained full-rate traffic. Measures useful symbols per cycle
                 and segment latency, and gives the full-load activity
``idle``         Clock running, ``cr_valid`` low, lane data toggling at random.
                 Gives the idle activity
``half_rate``    Valid on alternate cycles. Gives the half-rate activity
``gaps``         Random idle cycles between transfers
``model_cases``  The cases in ``tests/cases/``
``settings``     APB writes during traffic, every OUTPUT_SHIFT from 0 to 7,
                 whole old or whole new settings per segment
``lane_enable``  Lanes enabled and disabled between segments, including a lane
                 enabled by the write that a segment start picks up
``framing``      Early starts at every index from 1 to 255, transfers with no
                 open segment, FRAMING_ERROR set and cleared
``saturation``   h of 0, 63, 64, 65 and 127 with full-scale samples
``reset_core``   ``rst_n`` alone in mid-traffic at its minimum length, a
                 transfer in the first cycle after it, and 200-cycle resets
                 swept over two rounds with writes around their start,
                 STATUS read throughout
``reset_apb``    ``presetn`` alone in mid-traffic at its minimum length, an
                 access in the first cycle after it, and 48 resets swept in
                 0.5 ns steps over two rounds after a write
``reset_both``   Both resets from a random start and in each cycle of a
                 settings round, and both at their minimum lengths together
                 after non-reset settings, with starts while ``presetn`` is
                 low
===============  ==============================================================

A second testbench, ``tests/map_detector_gating_tb.sv``, checks the clock
gates, whose enables change no output. It binds a probe into each of the 172
gate cells and checks that every gate passes the clock during a core reset
and closes on the same edge after it, that the input, forward, entry and
write gates pulse exactly for accepted transfers of enabled lanes at their
pipeline stage, and that the capture, backward and decoder gates pulse only
inside a read pass and stay closed for disabled lanes. The mutant check
counts it, but a release does not.

The saturating arm of ``sat8`` cannot be reached from the zero start (section
Saturation), so it is the one branch that coverage leaves uncovered, within
the 90% bar and with no exclusion.

Sign-off is the installed ``signoff`` command, configured in
``signoff/map_detector.toml``. ``make signoff`` rebuilds the design from a
clean checkout to GDS, runs it and then the own scripts. The project's own scripts cover what the
command does not measure: the gated-flop count, the idle and half-rate power
ratios, the SLVT share, clock insertion delay, skew and the gated against free
spread, utilisation, pin order and sides, a scan shift simulation through
every chain, and a four-state reset simulation in which no control output is
unknown after reset.

ECO 1: symmetric LLR saturation
-------------------------------

Release 1.2 takes one functional change into release 1.1's signed-off layout.
L(u) at the FEC ports saturates to [-31, 31] in place of [-32, 31], on every
lane and both dimensions and at every OUTPUT_SHIFT. A value that would leave
as -32, or below it before the clamp, leaves as -31. Note that the FEC reads
the LLRs in sign and magnitude, which has no +32, so the two's-complement -32
has no mirror and biases the soft information toward one sign. Everything
else is release 1.1's: rounding half up, 0 on a lane disabled in the
segment's snapshot, beat order and timing, OUT_DELAY, reset values and the
APB map.

Release 1.2 took the change as a released block takes one. Its RTL, model,
testbench and vector changes were patches in ``eco/``, applied to a copy of
the sources, and the gate-level edit was a scripted stage on release 1.1's
final database (``flow/eco1.tcl``, ``mk/eco1.mk``), with a sign-off
configuration of its own (``signoff/map_detector_eco1.toml``). Those files
stay in the tree and run at commit 84de944, outside the build and CI. From
release 1.3 on the change is part of the RTL, model, testbench and vectors,
and the layout is built from them with the rest of the flow. The sections
Netlist edit to Equivalence below describe release 1.2's edit.

Reach of the clamps
~~~~~~~~~~~~~~~~~~~

From section Widths, ``x`` plus its rounding offset lies in [-445, 509], so
the port value before saturation lies in the ranges below. Even on these
bounds, which hold for any value the registers can take, the clamps can act
only for OUTPUT_SHIFT 0 to 3, and at 4 to 7 the change cannot alter any
output.

=======  ==================  ===================  =====================
s        Lowest value        Highest value        Clamps that can act
=======  ==================  ===================  =====================
0        -445                445                  both
1        -222                223                  both
2        -111                111                  both
3        -56                 56                   both
4        -28                 28                   none
5        -14                 14                   none
6        -7                  7                    none
7        -3                  3                    none
=======  ==================  ===================  =====================

From the zero start of the recursions the range is narrower. Every metric
stays within [h - 64, 64 - h] for h below 64 and at 0 from h = 64 on
(section Saturation), so ``x`` lies in [-64, 128]. A value of
-32 or below then arises only at s = 0, and at s = 1 from ``x = -64``
alone, and at s = 7 every output is 0 or 1. The model's self-test checks
this bound by brute force over the samples and metrics for h of 0, 1 and 63
and for every h from 64, and the testbench's saturation run drives ``x``
from -64 to 126 on every lane and dimension at s = 0, 1 and 7.

Netlist edit
~~~~~~~~~~~~

In release 1.1's netlist the clamp, the lane enable and the reset are merged
by synthesis into the cell that drives the D pin of each port register
(``u_decoder/llr_out[0]$_SDFF_PP0_`` to ``llr_out[11]$_SDFF_PP0_`` in each of
the 32 decoders, bits 0 to 5 for I and 6 to 11 for Q). Of the 384 D pins, 254
are driven by an OA21x2, 46 by an AND3x1 and 84 by a buffer that the flow
inserted. No cell of the clamp has a name that survives synthesis, so the
edit does not rewire the clamp itself. It works on the D pins, whose
registers keep their names.

Every port register is an SDFHx1, whose QN reaches its ``fec_llr`` port
through one inverter and buffers, so each D pin carries the port's bit. Of
the 64 six-bit values only 100000 (-32) has bit 5 set and bits 0 to 4 clear,
and release 1.1's clamp gives it for every value at or below -32. The edit
therefore sets bit 0 for exactly that pattern, which turns -32 into -31:

``D0' = D0 | (D5 & ~(D1 | D2) & ~(D3 | D4))``

Each dimension of each decoder gets three cells, in the decoder's hierarchy:

===============================  ==========  ==================================
Cell (output net)                Master      Function
===============================  ==========  ==================================
``eco1_symmetric_dN_low``        NOR2x1      ``~(D1 | D2)``
(``..._low_net``)
``eco1_symmetric_dN_high``       NOR2x1      ``~(D3 | D4)``
(``..._high_net``)
``eco1_symmetric_dN_bit0``       AO31x2      ``D5 & low & high | D0``, drives
(``..._bit0_net``)                           the D pin of bit 0
===============================  ==========  ==================================

Each net is named apart from its cell, because a Verilog netlist has one
name space for both, and a cell and a net of the same name make the final
netlist unreadable.

A disabled lane and a core reset give D = 000000, which the detect rejects, so
both still load 0. Values from -31 to 31 pass unchanged, since each has
either bit 5 clear or one of bits 0 to 4 set.

The stage checks before the edit that it finds 32 decoders, twelve SDFH port
registers in each, and one ``fec_llr`` port reached from each QN through one
inverter, and stops otherwise. It finds every cell, pin and net by name and
never by coordinate.

Cells and nets
~~~~~~~~~~~~~~

The edit adds 192 cells (1,792 sites of 0.054 um, 28 in each dimension) and
removes or resizes none. Each dimension has three new nets (the two NOR
outputs and the new bit-0 D net) and six changed ones (D1 to D5, which gain a
load, and the old bit-0 D net, which loses the register and drives the AO31
instead), so 576 nets are rerouted. The detailed router may also move some
neighbouring wires to clear a violation. The fill and decap cells are taken
out, the new cells are placed on the nearest free sites with every start cell
locked, and fill is laid again.

Timing
~~~~~~

In release 1.1's final database, the D pins of bits 1 to 5 of every lane had
at least 184.1 ps of setup slack at SS (decoder stage 3 through the shifter
and the clamp, worst in group 2, lane 7, I), and every D pin at least 32.6 ps
of hold slack at FF. The edit puts a NOR2 and an AO31 on the bit-0 path
(12 to 22 ps and 27 to 36 ps at SS in the kit's tables) and one input load
on each of the other five, so the changed paths keep well over 100 ps of
setup slack and no repair is planned. Hold on bit 0 can fall, because bit 0
now also has paths from the D nets of bits 1 to 5 through the NOR2 and the
AO31. Those nets had at least 32.6 ps of hold slack and the two cells add
delay, so the plan expects a positive margin, and the routed figure is
checked. The stage times the edit on release 1.1's extracted wires and stops
with the worst paths if any corner misses setup or hold, or a slew or
capacitance limit fails. After the detailed route it extracts the wires
again and stops on any negative slack, slew or capacitance violation, or a
missing report line. The figures after the route are in the ECO's run
record.

What does not change
~~~~~~~~~~~~~~~~~~~~

No register, clock gate, scan chain or pin changes. The new logic is
combinational and sits between existing D nets and the D pin of an existing
register, so the register count, the gated share, the clock tree and its
sinks stay as they are. The scan input and scan enable of every port register
keep their nets, so in shift mode the new logic feeds a D pin that the flop
does not select, and the 17 chains keep their order and length. The ports and
pins are frozen, and the sign-off configuration holds ports, pins, pin order,
outline, clock tree and placement to the start.

Equivalence
~~~~~~~~~~~

The sign-off's equivalence check proves the edited layout's netlist against a
synthesis of the patched RTL, matching registers by name. Both netlists come
from the same synthesis flow and settings, so every register keeps its name
(``...u_decoder/llr_out[0]$_SDFF_PP0_`` and so on), and the new cells are
combinational and need no match. Scan is compared in functional mode, as for
release 1.1.
