# map_detector

map_detector is a 32-lane duobinary-QPSK max-log-MAP detector for a coherent
modem DSP. It takes 32 lanes of 7-bit I and Q samples from carrier recovery,
runs a two-state forward and backward recursion per lane and dimension over
256-symbol segments held in eight fakeram7_256x256 window SRAMs, and hands
two 6-bit info-bit LLRs per useful symbol to the FEC, 28 useful symbols per
cycle at 1.125 GHz. It is one flat level on ASAP7, with its settings written
over APB on an asynchronous 250 MHz clock.

![Routed layout](runs/eco-1.png)

The design is **not signed off**. Its latest database is the ECO stage's
(run eco-1) on the routed database of the second full pass (run route-2).
`signoff run` on it passed every group but two: slack, with one hold miss
of 8.7 ps at FF on a pending row, and ir, which passed its drop items and
failed only on a pending row that the run showed to be closed (see Sign-off).
Three own checks stand open besides: half-rate power is 58.4% of full load
against 58%, nine clock nets that the ECO rerouted lie partly below M6, and
the hold miss. Every open item is a row in `signoff/pending` with its figure
and cause.

Route-2's sign-off had failed on two causes, which the ECO stage answered:

- The 34 scan port buffers were named after their ports (`scan_in[10]_buffer`).
  A SPEF names such a cell in a form that no reader maps back, so 68 nets had
  no parasitics: the power and ir groups stopped, and scan inputs missed hold
  by up to 20.3 ps at FF on wires that were not timed. The ECO renames them
  before its extraction; parasitics, power and electrical now pass.
- The routed tree's insertion delay was 390.4 ps at SS (at most 350 ps),
  since the extraction gives the 0.16 um trunk no lower resistance than a
  minimum wire and buffer delay sets it. The ECO cuts the trunk to two
  BUFx12f stages and puts BUFx12f at the root and the first two levels: the
  routed tree now measures 284.8 to 339.7 ps with 55.0 ps of skew.

The remaining hold miss is a write register into an SRAM data pin, whose
clock the ECO's rerouted root net delays; the ECO's repair timed the rebuilt
clock nets without parasitics and did not see it. One more round of hold
repair on the extracted database is the fix, and its detailed route costs
about 2 h 15 min (run eco-1).

The RTL is frozen at commit f309ce6, the last change to `rtl/`. The core
outline of 265.68 um square in a 270 um die (72,900 um2) comes from its
synthesised netlist at 54% starting utilization, and the floorplan uses it
from run place-4 on. Changes after the freeze are made in the flow or by ECO.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Useful symbols per cycle | at least 28 | 28 | eco-1 sign-off, bench `workload` |
| Segment latency | at most 512 cycles | 510 | eco-1 sign-off, bench `workload` |
| Setup, SS, both modes | no violation | met (+21.6 ps in the flow's final report) | eco-1 sign-off |
| Hold, SS and FF, both modes | no violation | -8.7 ps at FF, 1 of 33,719 endpoints (SRAM data pin), in func and shift | eco-1 sign-off |
| Die area | 72,900 um2 (270 um square) | 72,900 um2 | eco-1 sign-off |
| Starting utilization | 54% | 53.9% at the floorplan, 56.3% routed | place-4, eco-1 |
| Cells | at most 1.5 times the planned 230,000 in synthesis | 114,570 synthesised; 108,853 by the command's count; 132,041 instances with taps and fill cells in the flow's final report | eco-1 |
| Core clock insertion at SS | at most 350 ps | 284.8 to 339.7 ps | eco-1, `make check-clock-final` |
| Core clock skew at SS | at most 80 ps | 55.0 ps | eco-1, `make check-clock-final` |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | eco-1, `make check-shares` |
| SLVT share of cells | at most 28% | 1.07% of 124,155 | eco-1, `make check-shares` |
| Idle and half-rate standard-cell power | at most 15% and 58% of full load | 12.8% and 58.4% (half rate over) | eco-1, `make check-power` |
| Static IR drop | at most 2% per rail | within the limit on both rails (the command); VDD 1.34%, VSS 1.07% in the flow's final report | eco-1 sign-off |
| Power at TT, workload | reported | 121.9 mW, of which 25.2 mW in the SRAMs' typical model (estimate) | eco-1, `make check-power` |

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

`signoff run signoff/map_detector.toml -j 8 --record` ran complete on the
ECO's database and GDS (run eco-1, commit e818afc), in both
modes at SS, TT and FF with flat timing, and ended SIGNOFF FAIL: 26 groups
passed, slack was open on its pending row, and ir failed only because its
pending row had nothing left under it (1.04% drop, 7.3 mV). The row is
removed, and `signoff run --only ir` with the new pending list passed (its
own output folder). Antenna is not applicable, since the kit has no antenna
rules. `runs/signoff.csv` holds this run's figures, which `--record` wrote.

| Group | Item | Figure |
|---|---|---|
| slack | hold at FF, func and shift | -8.7 ps, 1 endpoint: `g_group[3].u_lane_group/write_data[183]` into `wd_in[183]` of `g_group[3].u_lane_group/g_bank[1].u_bank/u_ram` (open, pending) |
| slack | setup at SS; hold at SS and TT | +21.6 ps; +25.8 and +9.4 ps |
| clocks | skew, port-register skew, clock slew | 47.7 ps, 17.0 ps, 44.1 ps (pass) |
| ir | static drop | 1.04% (pass) |
| power | workload at TT | 161.3 mW, of which 74.3 mW in the SRAMs' Liberty (estimate) |

Run route-2's sign-off, before the ECO, failed on the port-buffer names and
the hold misses that followed from them (run route-2, Sign-off).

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
| Scan shift through every chain | 17 chains flush, QN inversion allowed for | pass, 17 chains shifted | `make check-scan` |
| Gated-flop and SLVT shares | at least 92%, at most 28% | pass, 94.62% and 1.07% | `make check-shares` |
| Idle and half-rate power | at most 15% and 58% of full load | fail, 12.8% and 58.4%: the scripted tree's clock power does not halve with the data (SRAM figures are estimates) | `make check-power` |
| Clock insertion, skew, gated against free | 350 ps, 80 ps, reported | pass, 339.7 ps and 55.0 ps, spread 5.9 ps | `make check-clock-final` |
| Trunk and upper clock levels on their rule, M6 and M7 | every net on `clock_trunk`, at least 90% of its wire on M6 and M7 | fail, 9 of 44 nets at 41% to 74%, all rerouted by the ECO (89.6% of all their wire) | `make check-clock-wires` |
| Utilization, pin order and sides | 54% start, plan's pin order | pass on the final database | `make check-floorplan-final` |

All figures are from run eco-1 (`make signoff-own` at commit e818afc, beside
the command's run).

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
`make ci`. In a clean clone of commit 3e1036c, with an empty HOME and
CI=true, `.ci/run` passed in 50 minutes 42 seconds on 15 cores, against the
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
- `doc/pins.rst`, `doc/port_timing.rst`, `doc/power.rst`: generated pages of the pins, port timing and power. All three are from run eco-1's database.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
