map_detector design review
==========================

The plan was reviewed before any design work, against the requirements and
the plan alone. Each finding was shown with a concrete failing case, and each
was fixed in the plan. The last column names the testbench run, the project
script or the sign-off check that shows the fix.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The settings request and acknowledge toggles both reset to 0. After
       both resets, or after ``rst_n`` alone following an even number of
       writes, request equals acknowledge and the core never loads the
       registers. After ``presetn`` alone the reset values never cross.
     - Rounds run continuously. The APB side copies the registers and toggles
       the request whenever the last round has completed, and the core loads
       on every toggle, so either reset is followed by a load within one round
       trip.
     - Runs ``reset_core``, ``reset_apb`` and ``reset_both``
   * - DR-2
     - high
     - With lane 3 disabled for a segment its output gate never opens, and
       ``fec_llr_i[23:18]`` repeats the last value of the previous segment for
       224 beats. From a random start, flops behind closed gates never see the
       synchronous reset.
     - Every gate enable is ORed with the synchronised reset. The output stage
       of every lane is clocked on every output beat and loads 0 for a
       disabled lane. Every output is defined and checked in every cycle.
     - Run ``lane_enable``, gate-level runs from random starts, four-state
       reset simulation
   * - DR-3
     - medium
     - Two framing errors in consecutive ``clk`` cycles give a toggle pulse of
       0.889 ns that ``pclk`` misses about 78% of the time. A reset of one
       side alone replays an old toggle as a new error.
     - A sticky error flag in the ``clk`` domain, cleared by ``rst_n`` or by a
       clear bit in the settings round. Its level crosses through a two-flop
       synchroniser.
     - Run ``framing``, with errors right after each reset
   * - DR-4
     - medium
     - The core loads a write 2 to 3 ``clk`` cycles after it lands, but STATUS
       shows it pending for 8 to 12 ns. A segment started in between takes
       the new value while STATUS still says pending.
     - A segment accepted after UPDATE_PENDING reads 0 uses the write. One
       accepted while it is 1 takes the whole old or the whole new set, and
       which one is free.
     - Run ``settings``, with writes during traffic
   * - DR-5
     - medium
     - LANES = 28 gives 28 / 8 = 3 groups, so lanes 24 to 27 have no bank and
       no output, and throughput falls from 24.5 to 21 symbols per cycle.
     - GROUPS = (LANES + 7) / 8, missing slices written 0, LANE_ENABLE bits at
       LANES and above read 0, and LANES outside 24 to 32 stops elaboration.
     - Elaboration of LANES 24, 28 and 32 in lint
   * - DR-6
     - medium
     - At OUTPUT_SHIFT = 0 the rounding offset 2^(s-1) is one half, which
       the model and the RTL treat differently.
     - The offset is ``(1 << s) >> 1``, which is 0 at ``s = 0``.
     - Run ``settings``, every shift from 0 to 7
   * - DR-7
     - high
     - The 450 input flops have no register ahead of them to drive a gate
       enable, so they load every cycle. That leaves 88.5 to 90.3% of flops
       gated against 92%, costs about a fifth of the idle budget with random
       idle data, and keeps the branch-metric adders toggling at half rate.
     - The input registers are gated per lane by ``cr_valid`` from the pin
       with the lane enable, which arrives at about 520 ps against about
       740 ps needed. Operand isolation holds the branch-metric inputs. The
       ungated flops are counted at the first synthesis.
     - Gated-flop count at the first synthesis and on the final netlist, idle
       and half-rate power ratios
   * - DR-8
     - medium
     - Under a hand-built trunk the tree builder sets gate clock pins level
       with free flops, so gated flops arrive 75 to 90 ps later. Free input
       registers and gated output registers then sit on either side of the
       mean, against the 44 ps port window and the 80 ps skew.
     - The flow builds the tree from the port with M5 wire estimates. Input
       and output port registers sit behind one gate level each. A hand-built
       trunk is tried only if 350 ps is missed.
     - Clock script at the first tree (insertion, skew, gated against free
       spread), sign-off port skew
   * - DR-9
     - medium
     - A deliberate SRAM clock lead of 50 ps at SS shrinks to about 29 ps at
       FF, where hold is checked, which leaves -2 to +10 ps at the address and
       control pins. A lead of 150 ps breaks the 80 ps skew and buys nothing
       on the read path, which needs 296 ps of 889.
     - No deliberate lead. The SRAM clock pins join the register tree and
       count in the skew. Repair buffers meet hold at the address and control
       pins. ``wd_in`` was expected to keep its margin from its double
       load, which DR-21 refutes.
     - Sign-off hold at FF, clock script skew over registers and SRAM pins
   * - DR-10
     - medium
     - With 8-bit branch metrics (h at most 63) the step stays within -127 to
       126 for any 8-bit state, so the required saturation can never act.
     - LEVEL_OFFSET is 7 bits and the branch metrics 9 bits, so the clamp can
       act for h of 65 and more. Note that it acts only from a metric of -128,
       which the zero start never reaches (plan, section Saturation).
     - Run ``saturation`` and the model's self-test, which shows that the
       clamp never acts from the zero start. Its arm is the one branch that
       coverage leaves uncovered (107 of 108)
   * - DR-11
     - medium
     - A row of four SRAMs with two facing channels and two edge strips fits
       the 238 um core only with halos of about 5 um or less. The kit's
       default of 10 um does not fit.
     - Halos of 2 to 5 um, set in the floorplan script.
     - Floorplan check script in CI

Second review
-------------

A second review of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-12
     - high
     - A lane enabled by a write that the next segment start picks up loses
       the first sample of that segment, because its input register gate
       still used the old snapshot's enable.
     - On a transfer with ``cr_start`` the gate uses the enable that the new
       snapshot takes.
     - Run ``lane_enable``
   * - DR-13
     - medium
     - A ``cr_start`` in the cycle where index 255 was expected could be read
       as completing the open segment or as abandoning it.
     - The table of transfer outcomes in the interface specification, section
       Input transfers. A start at any index from 1 to 255 abandons the open
       segment.
     - Run ``framing``

Clock tree review
-----------------

The scripted clock tree was reviewed before its first full run, against the
requirements and the clock plan, on the tree-stage database of the H-tree
trial (route-1's placement, measured at SS, TT and FF with placement
parasitics). The fixes marked as open are not in the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - The rule ``clock_trunk`` drew M6 and M7 at 0.064 um. Their width
       table allows 0.032, 0.16, 0.288 um and up, and the deck rejects even
       multiples of the minimum width (M6.W.3, M7.W.3), on all 46 trunk and
       upper-level nets.
     - The rule gives 0.16 um at double spacing.
     - Sign-off drc on the routed design, ``scripts/clock_wires.py`` on the
       routed DEF
   * - DR-15
     - high
     - The tree reaches 456.5 ps at SS on the placement estimate, and
       398.7 ps with every clock net priced at single-width M7. The trunk
       alone takes 177 ps, and only hand-set parasitics showed 343 ps.
     - The routed tree is measured with its SPEF, step by step for the
       latest sink. If it misses 350 ps, the trunk changes first.
     - ``make check-clock-final`` on the routed design
   * - DR-16
     - high
     - Hold is repaired against clock wires priced at M5. At M7 the FF
       insertion falls from 333.6 to 280.6 ps and the worst hold moves by
       8.5 ps. Residual misses were left to an ECO that did not work on
       run route-1.
     - An ECO stage on the routed database that routes only the changed
       nets (open).
     - ECO run record, sign-off hold at FF on its database
   * - DR-17
     - high
     - After cloning, the enable and test-enable nets of the gate copies
       were never repaired. At SS 209 pins exceeded 320 ps of slew, up to
       754 ps on ENA and 892 ps on SE.
     - Design repair runs after cloning and before timing repair. It
       leaves clock nets alone.
     - Tree stage log, sign-off electrical
   * - DR-18
     - medium
     - The clock-gating checks are the critical paths. They started at
       -886.5 ps on a write gate with 39 copies and ended at 3.1 ps on the
       lane input gates after repair. ICGx8DC needs 50 to 140 ps of enable
       setup at SS, and ICGx5 (from run route-3) 40 to 80 ps.
     - Timing repair meets them (3.1 ps). A balanced buffer tree for
       ``cr_valid`` from its pin is open.
     - Sign-off setup at SS on the gate enables
   * - DR-19
     - medium
     - A lane input counts from the early arrival at the reference
       register (274.2 ps at FF) and is captured late (up to 323.5 ps), so
       each input needs about 60 ps of hold delay. The worst FF hold was
       0.5 ps, and legalisation after repair took 3.4 ps of the 10 ps
       margin. 411 hold buffers sit on the 450 lane input nets.
     - Hold is repaired again at global route and by the ECO. Deriving the
       input hold delay in the plan is open.
     - Sign-off hold at FF and setup at SS on the lane inputs
   * - DR-20
     - medium
     - 7,628 of 15,344 scan links cross a gate copy or level buffer, and at
       FF capture-late minus launch-early reaches 67.8 ps, across two
       groups. Hold repair starts at -61.2 ps on SI pins and adds 6,819
       buffers.
     - Stitching by gate copy or level buffer first, then by location, and
       never across a group (open: the chains are stitched at placement,
       before the gates are copied).
     - Hold buffer count of the tree stage, sign-off hold in shift at FF,
       scan shift simulation
   * - DR-21
     - medium
     - Four hold buffers bring an address pin of group 3's bank 1 to 6.6 ps
       at FF, and ``wd_in`` holds only 9.8 ps at FF, with hold buffers, so
       its double load gives it no margin there.
     - The claim on ``wd_in`` is withdrawn (DR-9). Hold buffers on every
       SRAM input are counted at global route.
     - Sign-off hold at FF, channel utilisation at global route
   * - DR-22
     - medium
     - A gate copy's clock pin and a level buffer's input are not register
       clock pins, so the router keeps every leaf-buffer net on M6 and M7,
       and ``pclk``'s buffer-to-buffer nets as well.
     - The plan states which nets the clock layer range covers, and the
       choice stands.
     - ``scripts/clock_wires.py`` on the routed DEF (trunk nets only)
   * - DR-23
     - medium
     - Legalisation at global route reaches up to 1,000 um and could move
       any tree cell to make room for repair buffers.
     - Tree cells are set FIRM after the tree stage's legalisation.
     - Tree stage log, ``make check-clock-final``
   * - DR-24
     - low
     - ``scan_en`` is under case analysis in both modes, so its arrival at
       the test-enable pins is timed in no mode.
     - An input delay on ``scan_en`` in the flow constraints (open).
     - Flow timing report of the test-enable pins
   * - DR-25
     - low
     - The tree builder adds 14 dummy loads to the ``pclk`` tree.
     - Turning dummy loads off for ``pclk`` (open).
     - Tree stage log

Outcome on the routed designs (runs route-2 and eco-1): the sign-off drc
passed with the 0.16 um rule (DR-14), but after the ECO nine rerouted upper
nets lie partly on M5 (``make check-clock-wires``). The routed tree measured
390.4 ps on route-2 and, with the trunk changed by the ECO, 339.7 ps (DR-15).
The ECO stage exists (DR-16) and left one hold miss at FF, -8.7 ps on
``wd_in[183]`` of group 3's bank 1, the pin that DR-21 found without margin.
Slew and the enable nets passed the sign-off's electrical group (DR-17).
DR-20, DR-24 and DR-25 stay open.

The same review found the port registers within 18.3 ps of their mean at SS,
15.9 ps at TT and 14.8 ps at FF, a clock transition at TT of at most 33.1 ps
on the placement estimate, and 5.3 ps between the gated and free means at SS.

Clock cell review
-----------------

Before run route-3, the change of clock cells for idle power (ICGx5 gate
copies, BUFx12f leaves and BUFx4f level buffers in place of ICGx8DC, BUFx16f
and BUFx6f) was reviewed against the requirements, with one full path of the
tree modelled in OpenSTA on route-2's extracted wire figures. The model
matched eco-1's latest sink within 8 ps a stage.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - high
     - ICGx5 drives 32 registers and their wire 1.6 times slower than
       ICGx8DC. Behind a full copy the registers came 4 to 12 ps later,
       which puts eco-1's latest sink at 346.8 to 350.2 ps against 350 ps,
       and a full copy spread over a 40 um cluster reached 51 to 62 ps of
       clock transition at TT against 60 ps.
     - Only copies of at most 20 registers take ICGx5. Fuller copies keep
       ICGx8DC, and a leaf that drives one keeps BUFx16f.
     - ``make check-clock-final``, sign-off clocks (slew at TT)
   * - DR-27
     - medium
     - With every copy on ICGx5 the half-rate ratio was estimated at 57.4%,
       0.6 points under the limit. Keeping ICGx8DC on full copies gives up
       part of that saving.
     - None before the run. The ratio is measured on the routed design.
     - ``make check-power``
   * - DR-28
     - low
     - Free registers behind BUFx4f arrive 10 to 15 ps before gated ones
       behind ICGx5 (5.9 ps in eco-1), so the port registers spread up to
       38.6 ps about their mean against 44.45 ps.
     - None. The margin stands.
     - Sign-off clocks (port-register skew), ``make check-clock-final``
   * - DR-29
     - low
     - Paths between branches lose up to 8.8 ps of hold at FF, and the scan
       links need up to 9 ps more hold delay in shift.
     - Hold repair at the tree stage and at global route, and the ECO's
       repair on the extracted wires.
     - Sign-off hold at FF in both modes, hold buffer count
   * - DR-30
     - low
     - With ``scan_en`` held at 1, OpenSTA disables the clock arc of every
       gate copy, ICGx5 and ICGx8DC alike, so the registers behind the
       copies get no rising clock in a shift-mode timing run of the flow.
     - The command's documentation says that it times such registers; the
       flow's own shift timing is not relied on.
     - Sign-off slack in shift

Outcome on run route-3: the routed tree reached 331.8 ps with the clock
transition at TT at most 45.8 ps (DR-26), half-rate power was 57.8% of full
load (DR-27), the port registers lay within 38.1 ps of their mean by the own
check and 16.4 ps by the sign-off (DR-28), and hold passed at every corner
in both modes, +2.0 ps at FF (DR-29 and DR-30).

Leaf gate and relocation review
-------------------------------

Before release 1.1's tree and RTL change, the changed plan (sections Clock
tree, revision for release 1.1, and Register relocation) was reviewed
against the requirements alone, with concrete cases worked through every
mode change, each reset alone and together, lane enable changes, framing
errors, full rate, half rate and idle, scan shift, and the budgets at SS and
FF.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-31
     - medium
     - A register on a level buffer below a leaf gate and a free register
       on a level buffer below a leaf buffer have the same driver. Counted
       by the clock pin's driver, only the 832 port registers behind gate
       copies would count as gated, about 21% against 92%.
     - The plan defines the count: a register is gated when its clock pin,
       traced back through buffers and inverters, meets a gate. The count
       is taken again on the netlist with the relocation.
     - ``make check-shares`` on the tree's netlist (runs cts-5 and cts-6)
   * - DR-32
     - medium
     - The backward engine's change is not a pure relocation: the path from
       ``h`` to the second ``L(d)`` stage has two registers fewer, which is
       exact only while ``h`` holds through a pass. With ``2h`` formed as an
       8-bit signed value, ``h`` of 64 and ``r`` of 0 give a candidate of
       192 against -64. The change also reopens the RTL after the freeze of
       release 1.0.
     - The plan states the rewrite and its condition, ``2h`` zero-extended,
       and the bound of the new sum in the Widths table. The clock-gate
       testbench asserts that the read level register never changes while
       the group's read pipeline holds a symbol. Release 1.0 is rebuilt
       from its own commit.
     - Clock-gate testbench read-level check (both seeds), bench saturation
       run, an exhaustive comparison of the two forms over every ``r``,
       ``h`` and ``max(DA, DB)`` (run place-5). The change was then
       withdrawn for its power (run place-5), and the read-level check
       stays as a check of the read level register.
   * - DR-33
     - low
     - The port-register rule would match a chain's first or last register
       through ``scan_in`` or ``scan_out``, and every register if ``SE``
       counted, through the ``scan_en`` buffer tree.
     - Only ``D`` and ``QN`` count, and a gate is a port-register gate when
       more than half of its registers are port registers.
     - Tree script log: 64 port-register gates and 108 leaf gates (runs
       cts-5 and cts-6)
   * - DR-34
     - low
     - The margin of ``h`` was stated as about 8 cycles. By the plan's own
       stage counts, address 15 is on the bank pins in cycle 245 and its
       second ``L(d)`` stage in cycle 250, and the next load of the read
       level register comes no earlier than cycle 256. The Memories section
       gave the last read as cycle 248.
     - The plan states at least 6 cycles, and the last read in cycle 245.
     - Clock-gate testbench read-level check
   * - DR-35
     - low
     - The clone rule, the SRAM level buffers' leaf, the output gate's
       exception and the read level register were left stale or undefined
       by the change.
     - The plan restates the clone rule for port-register gates only, puts
       the SRAM level buffers under the buffer leaves, gives the output
       gates' reason and defines the read level register.
     - This page and the plan

Outcome at the tree stage and global route (runs cts-5, cts-6, place-5 and
route-4): the tree script found 64 port-register gates and 108 leaf gates
(DR-33), ``make check-shares`` counted 94.62% of 15,489 flops behind a gate
through the level buffers (DR-31), every sink stayed eight cells from the
port, and the global route had no overflow and +7.4 ps of setup slack. The
relocation of DR-32 was withdrawn for its power, and the read-level check
passed in both seeds of the clock-gate testbench.

ECO 1 review
------------

The plan of ECO 1 (plan, section ECO 1: symmetric LLR saturation), its edit
script, make stage and sign-off configuration were reviewed against the
requirements by an engineer who had no part in them, with the cases that the
job names. The testbench and model changes were written from the
specification by another engineer, who also worked out which outputs each
OUTPUT_SHIFT can reach.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - high
     - Each new cell and its output net had the same name (for example
       ``..._low``). ``write_verilog`` then declares a wire and a cell of one
       name, which Yosys and Icarus Verilog reject, so equivalence, gate
       simulation, the four-state check and the scan shift could not read
       the final netlist. Shown on a two-cell database and on a copy of
       release 1.1's netlist edited in the same way.
     - The nets are named ``..._low_net``, ``..._high_net`` and
       ``..._bit0_net``, and the plan's table lists them. The first route
       session on the old names was stopped.
     - Sign-off equiv and gatesim, ``make check-fourstate`` and
       ``check-scan`` on the ECO's netlist (run eco1-1)
   * - ECO-2
     - medium
     - The frozen configuration listed the fill cells under ``except``.
       Fill is judged only under ``base_layers`` (signoff help, section
       frozen), which the ECO does not keep, so the exception named nothing
       that the kept items judge.
     - ``except`` is removed, and the configuration says why.
     - Sign-off frozen (run eco1-1)
   * - ECO-3
     - medium
     - ``make signoff``, the own checks and the views still read release
       1.1's database and configuration, and nothing ran the ECO's bench in
       CI.
     - ``make signoff`` builds the edit and the patched synthesis and runs
       ``signoff/map_detector_eco1.toml``. The own checks, the power check,
       the four-state check and the views read the ECO's results and the
       patched design file. CI applies the patches and runs the ECO's design
       and bench groups (``make ci-eco1``).
     - The command on the ECO's configuration and ``make signoff-own``
       (run eco1-1), ``make ci-eco1`` in a fresh clone
   * - ECO-4
     - medium
     - The make stage named two patches that did not exist yet, so ``make
       eco1-tree`` stopped.
     - The patches are in ``eco/``, the vector patch with its generator.
     - ``make eco1-tree check-eco1-cases check-eco1-model``
   * - ECO-5
     - low
     - The plan said that hold on bit 0 can only gain. Bit 0 now also has
       paths from the D nets of bits 1 to 5 through the two new cells.
       Before the route the edit session read 35.2 ps at FF on group 2,
       lane 6, ``llr_out[6]``, where release 1.1 had 54.2 ps.
     - The plan says that hold on bit 0 can fall and that the routed figure
       is checked.
     - Routed check of the stage, sign-off hold at FF (run eco1-1)
   * - ECO-6
     - low
     - The stage stopped on a timing miss only before the route, where the
       576 changed nets have no wires.
     - After the detailed route the stage stops on any negative setup or
       hold slack at either corner, any slew or capacitance violation, or a
       missing report line. The check was seen to fail on a report with
       -0.1 ps of hold and on an empty one.
     - The stage itself (run eco1-1)
   * - ECO-7
     - low
     - The plan's Arithmetic and Widths sections still gave [-32, 31], and
       the interface specification gave no range.
     - Both plan sections give the range of each release, and the interface
       specification, section Output beats, has a table of ranges by
       release.
     - This page and the plan
   * - ECO-8
     - low
     - The edit is 64 separate circuits, and the saturation run's clamps
       could fall on some lanes only, so a miswired lane could pass the
       bench (equivalence would still fail it).
     - The saturation run places ten fixed five-symbol patterns on every
       lane and dimension at h = 1, which give ``x`` of -64, -63, -33, -32,
       -31, 31, 32, 63, 64 and 126 from any metric before and after them,
       at s = 0, 1 and 7, and confirms each value in the bench's model
       before it drives the segment.
     - Bench saturation run, on the RTL and in gate simulation
   * - ECO-9
     - note
     - The job asks for values that would reach -32 and below at s = 7. From
       the zero start ``x`` lies in [-64, 128], so at s = 7 every output is
       0 or 1, and -32 would need ``x`` of -4160 or less. Even the width
       bound of -445 gives -3.
     - The saturation run drives ``x = -64``, the lowest value, on every
       lane and dimension at s = 7 (output 0), and 64 and 126 (output 1).
       The model's self-test checks the bound by brute force.
     - Bench saturation run, model self-test ``OutputReachTest``
   * - ECO-10
     - low
     - A mutant survived in release 1.1's run and in run eco1-1: the APB
       reset of ``u_settings_sync.u_error_sync`` held off. Only STATUS bit
       1 shows it, in the reads whose data is taken in the first two
       ``pclk`` edges after an APB reset while the core flag is set (the
       framing run read 00000003 there, against 00000001). The interface
       specification allowed both, since it said that a read shows the core
       flag of two to three cycles earlier and also that ``presetn``
       returns the registers to their reset values.
     - The interface specification, section APB registers, says that
       ``presetn`` empties the synchroniser, so the first read after an APB
       reset gives 0 in bit 1. The patched testbench's framing run checks
       that read. Shown to fail on the mutant applied by hand (``BENCH FAIL
       STATUS reads 00000003 in the first access after presetn``) and to
       pass on the design.
     - Bench framing run, sign-off mutants on the patched copy

The review also checked the following and found no fault. The gate-level
formula, applied after release 1.1's clamp, equals the new clamp for every
``x`` from -445 to 445, every shift, with the reset and the lane enable in
both states (28,512 cases). On release 1.1's own netlist the gate cone of
each of the 384 D pins, with the edit, matches the new clamp over every
10-bit rounded value, shift, reset and lane enable on all 64 dimensions, and
a copy without the bit-5 term fails on all 64. Every QN reaches its expected
port bit through one inverter. No D net has a second load, and every buffer
that drives a D pin has a fanout of one. The scan shift (17 chains) and the
four-state check passed on an edited copy of the netlist with the nets
named apart. A synthesis of the patched decoder keeps the names of all 93
registers. The fill removal takes only fill and decap cells, and the edit
session moved only the 192 new cells, by at most 1.2 um.

Checked without a fault
-----------------------

The review found no fault in the recursion step, the LLR formula and its sign
(against an exhaustive max-log search over random 8-symbol blocks), the
addresses, the warm-up and the 241 reads, or the bank alternation at full
rate, at half rate and after an abandoned segment. It also confirmed the
latency budget of F + B <= 17, the trellis loop at about 685 ps of 889 at SS, the edge pin counts against the M4 pitch, the M6 tracks
over the SRAM rows, and a clock insertion from the corner of about 285 to
335 ps.
