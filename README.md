# map_detector

map_detector is a 32-lane duobinary-QPSK max-log-MAP detector for a coherent
modem DSP. It takes 32 lanes of 7-bit I and Q samples from carrier recovery,
runs a two-state forward and backward recursion per lane and dimension over
256-symbol segments held in eight fakeram7_256x256 window SRAMs, and hands
two 6-bit info-bit LLRs per useful symbol to the FEC, 28 useful symbols per
cycle at 1.125 GHz. It is one flat level on ASAP7, with its settings written
over APB on an asynchronous 250 MHz clock.

![Routed layout](runs/route-2.png)

The design is **not signed off**. The second full pass (run route-2) took the
frozen RTL through scan, a scripted H-tree for the core clock, routing and
GDS, and `signoff run` on it gave SIGNOFF FAIL: 22 check groups passed, and
power, ir, parasitics, slack, clocks, electrical and record failed. Clocks and
electrical failed only on pending rows under which nothing fails any more:
route-1's port-register skew, clock slew, slew and port-buffer misses are
closed. The other failures have two causes:

- The 34 scan port buffers were named after their ports (`scan_in[10]_buffer`).
  A SPEF names such a cell in a form that no reader maps back, so 68 nets had
  no parasitics: the power and ir groups stopped, and scan inputs missed hold
  by up to 20.3 ps at FF on wires that were not timed.
- The routed tree's insertion delay is 390.4 ps at SS (at most 350 ps), with
  60.8 ps of skew. The extraction gives the 0.16 um trunk no lower resistance
  than a minimum wire, so buffer delay sets it.

The ECO stage on the routed database (`make eco`, now part of `make signoff`)
renames the buffers before its extraction, rebuilds the top of the clock tree
with two BUFx12f trunk stages and BUFx12f upper levels (about 338 ps predicted
on route-2's extracted wires), and repairs hold at both corners. Its detailed
route was still running when this was written, so its figures and its
sign-off are not in. Every pending row in `signoff/pending` gives its best
figure and cause.

The RTL is frozen at commit f309ce6, the last change to `rtl/`. The core
outline of 265.68 um square in a 270 um die (72,900 um2) comes from its
synthesised netlist at 54% starting utilization, and the floorplan uses it
from run place-4 on. Changes after the freeze are made in the flow or by ECO.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Useful symbols per cycle | at least 28 | 28 | route-2 sign-off, bench `workload` |
| Segment latency | at most 512 cycles | 510 | route-2 sign-off, bench `workload` |
| Setup, SS, both modes | no violation | +15.3 ps worst slack | route-2 sign-off |
| Hold, SS and FF, both modes | no violation | -20.3 ps at FF, 22 of 33,719 endpoints, all from scan inputs whose nets had no parasitics | route-2 sign-off |
| Die area | 72,900 um2 (270 um square) | 72,900 um2 | route-2 sign-off |
| Starting utilization | 54% | 53.9% at the floorplan, 56% routed | place-4, route-1 |
| Cells | at most 1.5 times the planned 230,000 in synthesis | 114,570 synthesised; 108,853 by the command's count of the routed design | route-2 sign-off |
| Core clock insertion at SS | at most 350 ps | 329.6 to 390.4 ps | route-2, `make check-clock-final` |
| Core clock skew at SS | at most 80 ps | 60.8 ps | route-2, `make check-clock-final` |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | route-1, `make check-shares` |
| SLVT share of cells | at most 28% | 0.32% of 126,012 | route-1, `make check-shares` |
| Idle and half-rate standard-cell power | at most 15% and 58% of full load | 10.9% and 57.2% | route-1, `make check-power` |
| Static IR drop | at most 2% per rail | VDD 2.991% on route-1; 1.159% and 1.209% with the new grid on a rebuilt copy of route-1; not measured on route-2 (the ir group stopped on the parasitics) | route-1 sign-off, route-2 record |
| Power at TT, workload | reported | 157.9 mW on route-1; not measured on route-2 | route-1 sign-off |

## Size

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

## Sign-off

`signoff run signoff/map_detector.toml -j 6` ran complete on the routed GDS
of run route-2 (base variant, before the ECO), in both modes at SS, TT and FF,
with flat timing, and ended SIGNOFF FAIL. These groups passed: lock, size,
design, structure, placement, grid, equiv, rtl, coverage, lvs, bench, macros,
crossings, gatesim, exceptions, constrained, sdc, corners, routing, mutants,
drc and goals. Antenna is not applicable, since the kit has no antenna rules.
The run was not recorded; `runs/signoff.csv` still holds route-1's figures,
which `signoff run --record` wrote.

| Group | Item | Figure |
|---|---|---|
| parasitics | every loaded net annotated, SS, TT and FF | 68 of 126,093 nets without or with partial parasitics, the scan port nets |
| power, ir | the analysis | stopped: `instance scan_in\[10\]_buffer:A not found` |
| slack | hold in func and shift | -20.3 ps at FF (22 endpoints), -15.3 ps at SS, -19.0 ps at TT, from `scan_in[7]` |
| clocks | port register skew, clock slew at TT | pass; failed only on the stale pending rows, now removed |
| electrical | slew, port buffers | pass; failed only on the stale pending rows, now removed |
| record | power_mw | not measured, since the power group stopped |

The naming fault and the clock insertion are answered by the ECO stage, whose
sign-off has not run yet (run route-2, Sign-off).

The release bar on control mutants stays unmet, and it is not in
`signoff/pending`, because a row there fails every ordinary run in which the
clock-gate testbench meets the bar. The seven control mutants that the own
bench misses (90, 99, 100, 101, 103, 104 and 108) each hold a clock-gate
enable or its reset value on, and none of them changes any port in any
cycle (runs/mutants-release.rst). The command's own proof
would set them aside, but it is cut off after 20 s of CPU with an empty log
(`prlimit --cpu=20 ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500` on the
110,000-cell miter) at `patience` 1, 4 and 16 alike. This is a limit of the
command (tool), and a release fails on it until the proof can finish.

Coverage by the design's own testbench is 100% of lines and 99.1% of
branches. The mutants check counts the clock-gate testbench too (29 of 30
mutants and 20 of 20 control mutants caught). By the design's own testbench
alone, which is what binds at a release, 65% of the control mutants are
caught, under the bar of 70%.

## Own checks

The command does not measure the figures below, so the project's own scripts
do. Each reports as it runs, and each has a selftest target that shows it
failing on a bad input.

| Check | Target | Result | Target command |
|---|---|---|---|
| Four-state reset simulation (Icarus) | no unknown control output after reset | pass on the RTL and the final netlist | `make check-fourstate` |
| Scan shift through every chain | 17 chains flush, QN inversion allowed for | pass, 16 chains of 960 on clk and one of 129 on pclk | `make check-scan` |
| Gated-flop and SLVT shares | at least 92%, at most 28% | pass, 94.62% and 0.32% | `make check-shares` |
| Idle and half-rate power | at most 15% and 58% of full load | pass, 10.9% and 57.2% (SRAM figures are estimates) | `make check-power` |
| Clock insertion, skew, gated against free | 350 ps, 80 ps, reported | fail on route-2, 390.4 ps; skew 60.8 ps and spread 5.0 ps pass | `make check-clock-final` |
| Trunk and upper clock levels on their rule, M6 and M7 | every net on `clock_trunk`, at least 90% of its wire on M6 and M7 | fail on route-2, four of 46 nets at 0% to 81% (95.6% of all their wire) | `make check-clock-wires` |
| Utilization, pin order and sides | 54% start, plan's pin order | pass on the final database | `make check-floorplan-final` |

The clock figures are from run route-2, the rest from run route-1: the own
checks have not run on route-2's final database.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the own netlist checks |
| `make signoff` | Rebuilds every result from the committed files through the ECO stage to its GDS, runs `signoff run signoff/map_detector.toml` and then every own check, and fails if any of them failed |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow stage by stage into `build/flow/`, each redone when the content of its inputs changes. `make cts` also reports the clock tree |
| `make views` | Writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into `build/views/` from the final database |
| `make views-check` | Reads every view back against the database: ports, LEF pin shapes and obstructions, Liberty arcs of 43 sample ports within 1 ps of the block's own (without derates) at SS and FF, GDS fill and SRAMs, SPEF annotation |
| `make views-check-selftest` | Each view check on a bad view (cut short, a moved pin, a wrong arc), which it must fail |
| `make power-doc POWER_RUN=...`, `pins-doc VIEWS_RUN=...`, `port-timing VIEWS_RUN=...` | Write `doc/power.rst`, `doc/pins.rst` and `doc/port_timing.rst` from the final database |
| `make check-own` | The own checks on the latest netlist: four-state reset simulation, scan shift through every chain, gated-flop and SLVT shares |
| `make check-power` | Idle and half-rate standard-cell power against full load, on the final netlist with its SPEF |
| `make eco` | The ECO stage on the routed database: extraction, port-buffer renames, the rebuilt top of the clock tree, design and hold repair, incremental global and detailed route, final report and GDS, into `build/flow/results/asap7/map_detector/eco/` |
| `make check-clock-final`, `check-clock-wires`, `check-floorplan-final` | Clock insertion and skew on the routed tree, the trunk's rule and layers in the final DEF, and the floorplan, pin and utilization targets on the final database |
| `make check-own-selftest`, `check-power-selftest`, `check-clock-selftest`, `check-clock-wires-selftest`, `check-floorplan-selftest` | Each own check on a bad input, which it must fail |
| `python3 -m unittest discover -s model` | The reference model's self-test |
| `python3 model/gen_cases.py --check` | Compares the committed vectors in `tests/cases/` with the model |

A full `make signoff` takes about seven hours: about four to the base GDS on 8
threads, about two and a half for the ECO stage, whose detailed route runs on
4 threads and visits the whole die in each pass, and one for the command.

The tools are those of the machine: the installed `signoff` command, which is
the project's sign-off and which the project needs, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its built-in slang frontend, Verilator, Icarus Verilog
and OpenROAD. `.ci/run` installs the Debian packages that CI needs and runs
`make ci`. In a clean clone of commit c503b2f, with an empty HOME and
CI=true, `.ci/run` passed in 52 minutes 53 seconds on 15 cores, against the
requirements' aim of 20 minutes. Most of it is the placement run and the
mutants.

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
30.8 ps worse at SS (`make views-check` prints the gap).

## Documents

- `doc/plan.rst`: the plan, which is the specification of the function,
  pipeline, memories, clocks, power and floorplan.
- `doc/interface.rst`: ports, registers, framing, output timing and resets.
- `doc/pins.rst`, `doc/port_timing.rst`, `doc/power.rst`: generated pages of the pins, port timing and power, at present from run route-1's database; they are to be rewritten from the ECO's database.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
