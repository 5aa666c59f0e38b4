# map_detector

map_detector is a 32-lane duobinary-QPSK max-log-MAP detector for a coherent
modem DSP. It takes 32 lanes of 7-bit I and Q samples from carrier recovery,
runs a two-state forward and backward recursion per lane and dimension over
256-symbol segments held in eight fakeram7_256x256 window SRAMs, and hands
two 6-bit info-bit LLRs per useful symbol to the FEC, 28 useful symbols per
cycle at 1.125 GHz. It is one flat level on ASAP7, with its settings written
over APB on an asynchronous 250 MHz clock.

![Routed layout](runs/release-1.1.png)

Release 1.1, commit 71bc6cd, is the signed-off design (section Release 1.1
below): release 1.0's RTL with a clock tree whose gates sit at the tree's
leaves, for half-rate and idle power. Release 1.0, commit 2564099, stays
buildable from its commit (section Release 1.0).

## Release 1.1

Release 1.1 is commit 71bc6cd, and it stays buildable from that commit
(`git checkout 71bc6cd && make signoff`). It recovers clock power so that the half-rate
figure has margin. Its own targets were half-rate standard-cell power at most
55% of full load and full load at most 90 mW at TT, with idle still at most
15%, and every target of the specification met as in release 1.0, with the
same outline and testbench. Its RTL, synthesis, floorplan and placement are
release 1.0's; its clock tree and ECO stage are new.

Every gate whose enable is a register one stage ahead inside the core (the
forward engine, backward engine and decode gates of each lane, and the
entry, write and capture gates of each group) now sits at the leaves of the
tree, over BUFx4f level buffers, so that a closed gate stops its whole
subtree. Before, 743 gate copies hung below the leaf buffers, and their clock
pins toggled in every cycle whether the gate was open or not: the leaves took
4.5 of the 8.5 mW that the clock tree drew in idle (run power-levels-1). Only
the input and output port-register gates keep copies below leaf buffers. The
plan gives the tree in section Clock tree, and its review is in the design
review, section Leaf gate and relocation review.

`make signoff` in a fresh clone, started from an empty `build/`, ended
**SIGNOFF PASS** (28 groups passed, and the lock comparison not applicable in
the clone, as in CI) at 71bc6cd (run release-1.1, runs/release-1.1.rst). The clean
build was started again three times at commits that changed only the ECO
stage and documents, each time keeping every finished stage by its content stamp,
and its floorplan, placement, tree and routed base databases are identical,
byte for byte, to those of the working build (runs cts-6 and route-4).
Every own check passed but `check-clock-wires` (7 of the 43 nets with the rule `clock_trunk` under 90% on M6 and M7, laid by the base route; row `clock_wires` in `signoff/pending`), so make exited with status 2, as it did for release 1.0. `signoff run --release` on the same database ended SIGNOFF FAIL on the release bar on control mutants alone (13 of 20 caught by the own bench, against 70%), as in release 1.0 (section Sign-off under Release 1.0); every other group passed under the release bars.

| Target | Limit | Release 1.0 (commit 2564099, run release-1.0) | Release 1.1 (commit 71bc6cd, run release-1.1) |
|---|---|---|---|
| Half-rate standard-cell power | at most 58% (this job: 55%) of full load | 57.8% | 55.2% (51.09 of 92.54 mW), `make check-power`; this job's 55% missed by 0.2 points |
| Full-load standard-cell power at TT | reported (this job: at most 90 mW) | 94.51 mW | 92.54 mW, `make check-power`; this job's 90 mW missed by 2.5 mW |
| Idle standard-cell power | at most 15% of full load | 11.8% | 7.4% (6.86 mW) |
| Power at TT, workload (sign-off) | reported | 159.2 mW, of which 74.3 mW in the SRAMs' Liberty (estimate) | 156.9 mW, of which 74.3 mW in the SRAMs' Liberty (estimate) |
| Setup, SS, both modes | no violation | +27.3 ps | +28.0 ps at SS in func (shift +2.56 ns) |
| Hold, FF, TT and SS, both modes | no violation | +2.0, +16.9 and +30.7 ps | +7.1, +16.5 and +28.5 ps |
| Core clock insertion at SS | at most 350 ps | 276.5 to 331.8 ps | 273.5 to 332.7 ps (`make check-clock-final`) |
| Core clock skew at SS | at most 80 ps | 55.3 ps (own check), 49.2 ps (sign-off) | 59.2 ps (own check), 53.4 ps (sign-off) |
| Port registers about their mean | within 44.45 ps | 38.1 ps (own check), 16.4 ps (sign-off) | 34.3 ps (own check), 27.6 ps (sign-off) |
| Clock transition at TT | at most 60 ps | 45.8 ps | 32.2 ps |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | 94.62% of 15,489 |
| SLVT share of cells | at most 28% | 1.07% of 123,226 | 1.65% of 123,437 |
| Static IR drop | at most 2% per rail | 1.16% (8.1 mV) | 1.10% (7.7 mV) |
| Useful symbols per cycle, segment latency | at least 28, at most 512 cycles | 28, 510 | 28, 510 |
| Die area, utilization at the floorplan | 72,900 um2, 54% | 72,900 um2, 53.9% | 72,900 um2, 53.9% (same floorplan) |

Closed: the breakdown of the clock power by tree level (run power-levels-1,
`make clock-power-levels`), the tree change and its review, the ECO stage's
known faults and the two that its first run on release 1.1 found (run eco-2):
a setup miss now repairs setup, design repair takes the global route's slew
margin and long-wire split, a refused rename stops the step, a detailed
route that stops on a pin without access point starts again with that pin's
net laid anew, and hold repair reads every net whose pins it left unchanged
back from the extracted SPEF after each pass and repairs again until hold
meets the flow's 10 ps margin on that view. Placement estimates for the
changed nets were tried and taken back, since they hid a hold miss at FF
(run eco-2). Hold at FF is +7.1 ps after the ECO, against +2.0 ps in release
1.0 and 0.9 ps short of the hold uncertainty that the job aimed to keep.

Open: both of this job's own power targets, each missed after three
different attempts (runs cts-5 and cts-6, the tree at the leaves; run
place-5, register relocation on the backward engine, withdrawn because it
removed 576 flops but added 5,440 cells, and its logic rose by 1.67 mW
against 1.08 mW saved in registers). As the job allows, release 1.1 goes out
with its best figures: half rate 55.2% against 55%, full load 92.54 mW
against 90 mW. The cause of what is left: in idle, the 704 registers on the
free clock, mostly the lane groups' address and read pipelines and the
segment controller's snapshot registers, still draw about 1.8 mW with their
level buffers (run power-levels-1), and at full load the registers and logic
that follow the data (34.6 and 42.9 mW) are as in release 1.0, since the job
changed the tree alone. Putting those registers behind the existing gates or
a read-window gate is an RTL change, and the next cause to remove.

Also open: `make check-clock-wires` fails on 7 of the 43 nets with the rule
`clock_trunk` (under 90% of their wire on M6 and M7, the worst at 56%; 95.6%
of all their wire), which the base route's detailed route laid (row
`clock_wires`). Three remedies at the detailed route were tried after the
release and none was adopted (run route-5): the detailed router lays
stretches of these nets on M3 to M5 even with no other net routed, since it
weighs wire length and vias, not resistance, and takes a guide's layer only
as a preference; closing M2 to M5 along their guides while they are laid
alone meets 90% on all 43, but the detailed route of every other net around
them then ran at about an eighth of its usual pace; and laying the failing
nets again on the routed database with the lower layers closed did not
converge, since the router keeps the signal wires that the closures short.
Release 1.1 goes out with this row listed, as the job allows. Also open: the
release bar on control mutants, which the command cannot decide (tool, as in
release 1.0); and the three acceptances of the hand-off.

## Release 1.0

Release 1.0 is commit 2564099. It stays buildable from that commit:

```
git checkout 2564099 && make signoff
```

which took 6 h 44 min from an empty `build/` on 15 cores (run release-1.0).

`make signoff` at release 1.0, commit 2564099, in a fresh clone with an
empty `build/`, ended **SIGNOFF PASS** (28 groups passed, and the lock comparison not
applicable in the clone, as in CI; run release-1.0, runs/release-1.0.rst). It rebuilt every result from the committed files, and
its final database, DEF and netlist are identical, byte for byte, to those
that the earlier runs of release-1.0 built on route-3's base route. The ECO
shows its detailed route the full width of the 0.16 um clock wires, which
removed route-3's 4 M6 spacing markers.

Every own check passed but one: one of the 44 upper clock nets has 87% of
its wire on M6 and M7 against 90% (row `clock_wires` in `signoff/pending`).
`signoff run --release` at 2564099, on the same database, ended SIGNOFF
FAIL on one group, mutants: the release bar on control mutants (13 of 20 by
the own bench, against 70%) cannot be met by this command (see Sign-off);
every other group passed. The three acceptances of the hand-off stay open
until their owners give them.

Release 1.0's RTL is that of commit f309ce6, which release 1.1 keeps. The
core outline of 265.68 um square in a 270 um die (72,900 um2) comes from its
synthesised netlist at 54% starting utilization.

### Targets and measured results

Every figure is from run release-1.0: `make signoff` at commit 2564099 from
an empty `build/` (runs/release-1.0.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Useful symbols per cycle | at least 28 | 28 | sign-off, bench `workload` |
| Segment latency | at most 512 cycles | 510 | sign-off, bench `workload` |
| Setup, SS, both modes | no violation | met, +27.3 ps at SS in func (shift +2.56 ns) | sign-off slack |
| Hold, SS, TT and FF, both modes | no violation | met, +2.0 ps at FF, +16.9 ps at TT and +30.7 ps at SS, in func and shift | sign-off slack |
| Die area | 72,900 um2 (270 um square) | 72,900 um2 | sign-off goals |
| Starting utilization | 54% | 53.9% at the floorplan | `make check-floorplan-final` |
| Cells | at most 1.5 times the planned 230,000 in synthesis | 114,570 synthesised; 108,853 by the command's count | sign-off size |
| Core clock insertion at SS | at most 350 ps | 276.5 to 331.8 ps | `make check-clock-final` |
| Core clock skew at SS | at most 80 ps | 55.3 ps (own check), 49.2 ps (sign-off) | `make check-clock-final`, sign-off clocks |
| Port registers about their mean | within 44.45 ps | 38.1 ps at SS (own check), 16.4 ps (sign-off) | `make check-clock-final`, sign-off clocks |
| Clock transition at TT | at most 60 ps | 45.8 ps | sign-off clocks |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | `make check-shares` |
| SLVT share of cells | at most 28% | 1.07% of 123,226 | `make check-shares` |
| Idle and half-rate standard-cell power | at most 15% and 58% of full load | 11.8% and 57.8% | `make check-power` |
| Static IR drop | at most 2% per rail | 1.16% (8.1 mV), within the limit on both rails | sign-off ir |
| Power at TT, workload | reported | 159.2 mW, of which 74.3 mW in the SRAMs' Liberty (estimate) | sign-off power |

### Size

The requirements' figure of about 48,000 cells was an estimate made before
any synthesis. The first synthesis of the 32-lane design at 889 ps gave
about 115,000 cells (114,578 in the frozen netlist, `make synth`, unit table in
`cell_count.txt`). The 128 trellis steps (32 lanes, two dimensions, a forward
and a backward recursion each) take about 310 cells apiece, 39,916 in all,
and the engines that hold the path metrics and the window bookkeeping around
them bring each lane to about 3,300 cells: 1,085 in the forward engine, 1,522
in the backward engine and 694 in the differential decoder. At 889 ps the
adders and compare-selects are mapped for speed rather than area, and the
design holds 15,522 flops, 13.5% of its cells. The 32 lanes therefore account
for about 105,600 cells, and the four lane groups, the segment control and the
APB registers for the rest. The specification's planned size is twice that
estimate, 230,000 cells, since synthesis settings alone move the count by
half.

### Sign-off

`signoff run signoff/map_detector.toml -j 6`, from `make signoff` at commit
2564099 from an empty `build/` on the ECO stage's database and GDS (run
release-1.0), in both modes at SS, TT and FF with flat timing, ended SIGNOFF
PASS: 28 groups passed, and the lock comparison was not applicable in the
clean clone (it passed at c46c178 in the working folder). Antenna is not applicable, since the kit has no
antenna rules.

| Group | Item | Figure |
|---|---|---|
| routing | every rule | pass (route-3 had 4 M6 spacing markers) |
| slack | setup at SS; hold at FF, TT and SS | +27.3 ps; +2.0, +16.9 and +30.7 ps |
| clocks | skew, port-register skew, clock slew at TT | 49.2 ps, 16.4 ps, 45.8 ps |
| ir | static drop | 1.16%, 8.1 mV |
| drc, lvs | the kit's decks | pass, 0 violations |
| power | workload at TT | 159.2 mW, of which 74.3 mW in the SRAMs' Liberty (estimate) |
| record | figures against `runs/signoff.csv` | pass, within 2% |

`runs/signoff.csv` still holds the figures of run eco-1: the command does
not record in a release run, and no run of its own was made with
`--record`.

The release bar on control mutants stays unmet, and it is not in
`signoff/pending`, because a row there fails every ordinary run in which the
clock-gate testbench meets the bar. The seven control mutants that the own
bench misses (90, 99, 100, 101, 103, 104 and 108) each hold a clock-gate
enable or its reset value on, and none of them changes any port in any
cycle (runs/mutants-release.rst). The command's own proof would set them
aside, but it is cut off after 20 s of CPU with an empty log (`prlimit
--cpu=20 ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500` on the 110,000-cell
miter) at `patience` 1, 4 and 16 alike, and still so with signoff 1.6d. This
is a limit of the command (tool), and a release fails on it until the proof
can finish.

Coverage by the design's own testbench is 100% of lines and 99.1% of
branches. The mutants check counts the clock-gate testbench too (29 of 30
mutants and 20 of 20 control mutants caught). By the design's own testbench
alone, which is what binds at a release, 65% of the control mutants are
caught, under the bar of 70%.

### Own checks

The command does not measure the figures below, so the project's own scripts
do. Each reports as it runs, and each has a selftest target that shows it
failing on a bad input. `make signoff` ran them beside the command (run
release-1.0).

| Check | Target | Result | Target command |
|---|---|---|---|
| Four-state reset simulation (Icarus) | no unknown control output after reset | pass on the RTL and the final netlist | `make check-fourstate` |
| Scan shift through every chain | 17 chains flush, QN inversion allowed for | pass, 17 chains shifted | `make check-scan` |
| Gated-flop and SLVT shares | at least 92%, at most 28% | pass, 94.62% and 1.07% | `make check-shares` |
| Idle and half-rate power | at most 15% and 58% of full load | pass, 11.8% and 57.8% (SRAM figures are estimates) | `make check-power` |
| Clock insertion, skew, gated against free | 350 ps, 80 ps, reported | pass, 331.8 ps and 55.3 ps, spread 4.9 ps | `make check-clock-final` |
| Trunk and upper clock levels on their rule, M6 and M7 | every net on `clock_trunk`, at least 90% of its wire on M6 and M7 | fail, 1 of 44 nets at 87% (`clk_node2_196_net`, 33.1 um), 97.7% of all their wire | `make check-clock-wires` |
| Utilization, pin order and sides | 54% start, plan's pin order | pass on the final database | `make check-floorplan-final` |

### Hand-off views

`make views` writes the views into `build/views/` from the final database
(the ECO stage's `6_final.odb` with its SPEF and GDS), and none is committed.
`make views-check` reads each one back against the database. On the final
databases of runs release-1.0 and release-1.1 every check passed, with the
Liberty arcs of 144 sample arcs at SS and FF within 0.01 ps of the block's
own timing.

| View | File |
|---|---|
| GDS with fill, the SRAMs as abstracts | `map_detector.gds` |
| LEF abstract, supply pins on M9 | `map_detector.lef` |
| Liberty at SS and FF, each from a session with its corner alone | `map_detector_ss.lib`, `map_detector_ff.lib` |
| Netlist with the scan chains | `map_detector.v` |
| Extracted parasitics | `map_detector.spef` |
| Constraints of both modes as the sign-off reads them | `map_detector_func.sdc`, `map_detector_shift.sdc` |

The pin table, the port timing and the power report are generated pages in
`doc/` (`doc/pins.rst`, `doc/port_timing.rst` and `doc/power.rst`), all three
from run release-1.1's database, and `doc/integration.rst` holds the notes for
chip integration and the two neighbours.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants on the RTL and a four-state simulation of the RTL run beside the flow through global placement, in a flow variant of its own (`ci`). Then `signoff run --early` on the globally placed database, the floorplan and scan check and the command's macro and grid checks on a legalized copy of it, and the four-state, scan-shift and share checks on its netlist run side by side. Every part runs to its end, and the command fails if any part failed |
| `make signoff` | Rebuilds every result from the committed files through the ECO stage to its GDS, runs `signoff run signoff/map_detector.toml` and every own check side by side, and fails if any of them failed |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow stage by stage into `build/flow/`, each redone when the content of its inputs changes. `make cts` also reports the clock tree |
| `make views` | Writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into `build/views/` from the final database |
| `make views-check` | Reads every view back against the database: ports, LEF pin shapes and obstructions, Liberty arcs of 43 sample ports within 1 ps of the block's own (without derates) at SS and FF, GDS fill and SRAMs, SPEF annotation |
| `make views-check-selftest` | Each view check on a bad view (cut short, a moved pin, a wrong arc), which it must fail |
| `make power-doc POWER_RUN=...`, `pins-doc VIEWS_RUN=...`, `port-timing VIEWS_RUN=...` | Write `doc/power.rst`, `doc/pins.rst` and `doc/port_timing.rst` from the final database |
| `make check-own` | The own checks on the latest netlist: four-state reset simulation, scan shift through every chain, gated-flop and SLVT shares |
| `make check-power` | Idle and half-rate standard-cell power against full load, on the final netlist with its SPEF |
| `make clock-power-levels` | The clock power of the netlist that `make check-power` measured, by tree level, with the wire and pin capacitance of each (run power-levels-1) |
| `make eco` | The ECO stage on the routed database: extraction, and where the extracted wires miss, design and hold repair with incremental global and detailed route; then the final report and GDS, into `build/flow/results/asap7/map_detector/eco/` |
| `make check-clock-final`, `check-clock-wires`, `check-floorplan-final` | Clock insertion and skew on the routed tree, the trunk's rule and layers in the final DEF, and the floorplan, pin and utilization targets on the final database |
| `make check-own-selftest`, `check-power-selftest`, `check-clock-selftest`, `check-clock-wires-selftest`, `check-floorplan-selftest` | Each own check on a bad input, which it must fail |
| `python3 -m unittest discover -s model` | The reference model's self-test |
| `python3 model/gen_cases.py --check` | Compares the committed vectors in `tests/cases/` with the model |

A full `make signoff` from an empty `build/` took 6 h 45 min from its first start to its end in run release-1.1 (with its
three restarts at ECO-stage commits, run release-1.1) and 6 h 44 min in run release-1.0
on 15 cores. In release 1.0: 3 h 43 min to the routed base database (its detailed-route step
1 h 47 min on 12 threads, 41.1 GB at its peak), 1 h 43 min for the ECO stage
(its detailed route 50 min on 12 threads, 39.7 GB at its peak) and
1 h 18 min for the command beside the own checks, with the release run,
the views and their check beside them.

The tools are those of the machine: the installed `signoff` command, which is
the project's sign-off and which the project needs, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its built-in slang frontend, Verilator, Icarus Verilog
and OpenROAD. `.ci/run` updates the package lists, installs the Debian
packages that CI needs and runs `make ci`. In a clean clone with an empty HOME
and CI=true, on 15 cores shared with other runs, it passed in 32 min 15 s at
commit 1fc3ad3 and in 37 min 24 s at the first timing (run ci-1), against 66
min 13 s when CI ran the whole placement stage. That is over the
requirements' aim of 20 minutes, by 12 to 17 minutes. Synthesis,
floorplan and global placement take 29 minutes one after another, and the
scan shift simulation 8 more once the chains are stitched, so the flow alone
is 9 minutes over the aim.

`build/` holds every result and is not committed. Remove it to start from
nothing.

## Acceptance

The hand-off is for chip integration and the two neighbours. The project
records no acceptance itself, and each stays open until its owner gives it.

| Acceptance | Owner | Status |
|---|---|---|
| Pin order and sides | carrier recovery and FEC | open |
| Port timing | carrier recovery and FEC | open |
| Core clock insertion delay | chip | open |

The Liberty views carry no on-chip variation: `write_timing_model` sets the
derates aside, and with the functional derates the block's own arcs are up to
27.9 ps worse at SS on release 1.1 (30.8 ps on release 1.0; `make views-check`
prints the gap).

## Documents

- `doc/plan.rst`: the plan, which is the specification of the function,
  pipeline, memories, clocks, power and floorplan.
- `doc/interface.rst`: ports, registers, framing, output timing and resets.
- `doc/pins.rst`, `doc/port_timing.rst`, `doc/power.rst`: generated pages of the pins, port timing and power. All three are from run release-1.1's database.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
