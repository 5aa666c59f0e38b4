# map_detector

map_detector is a 32-lane duobinary-QPSK max-log-MAP detector for a coherent
modem DSP. It takes 32 lanes of 7-bit I and Q samples from carrier recovery,
runs a two-state forward and backward recursion per lane and dimension over
256-symbol segments held in eight fakeram7_256x256 window SRAMs, and hands
two 6-bit info-bit LLRs per useful symbol to the FEC, 28 useful symbols per
cycle at 1.125 GHz. It is one flat level on ASAP7, with its settings written
over APB on an asynchronous 250 MHz clock.

![Routed layout](runs/release-1.3.png)

Release 1.1 (commit 71bc6cd) keeps the RTL, synthesis, floorplan and
placement of release 1.0 (commit 2564099). Its clock tree puts the gates
whose enable is a register one stage ahead at the leaves, for half-rate and
idle power (plan, section Clock tree), and its ECO stage is new. Each run
record tells how its release was built and checked.

Release 1.2 (commit 84de944) takes one late change into release 1.1's
layout as an ECO: L(u) at the FEC ports saturates to [-31, 31] in place of
[-32, 31] (plan, section ECO 1: symmetric LLR saturation). Its edit adds 192
cells to release 1.1's final database, which its clean build rebuilt byte
for byte (run release-1.2).

Release 1.3 (commit 5b78527) is a new layout of the RTL with ECO 1's
clamp in it and with three faults of the settings crossing mended around the
resets (plan, section Control, settings and errors). Its flow and ECO stage
are release 1.1's (run release-1.3).

Release 1.3 is the release for chip integration. No release is signed off.
The requirements sign a design off when one `make signoff` run gives
SIGNOFF PASS and the project's own scripts pass, and in every release the
own check `check-clock-wires` failed:

| Release | `make signoff` | `check-clock-wires` | Status |
|---|---|---|---|
| 1.0 | SIGNOFF PASS | failed, 1 of the 44 nets with the rule `clock_trunk` under 90% of their wire on M6 and M7 (87%) | not signed off |
| 1.1 | SIGNOFF PASS | failed, 7 of 43 (worst 56%) | not signed off |
| 1.2 | SIGNOFF PASS on the ECO's configuration | failed, 7 of 43 (worst 56%), release 1.1's clock nets | not signed off |
| 1.3 | SIGNOFF PASS | failed, 4 of 44 (worst 0%, a net laid on M5) | not signed off |

The check is listed as missed after three attempts (section Closed and
open). Each release run also failed on the control-mutant bar alone, a tool
item (section Tools).

## Targets

Every figure of releases 1.0, 1.1 and 1.3 is from the release run named in
its column, which is `make signoff` at the release commit, in a fresh clone
for 1.0 and 1.1 and, for 1.3, in a build that its flow had filled from
empty with the same stage inputs. Release 1.2's final database is that of
run eco1-1 byte for byte.
The power targets of release 1.1 alone are in brackets.

| Target | Limit | Release 1.0, 2564099, run [release-1.0](runs/release-1.0.rst) | Release 1.1, 71bc6cd, run [release-1.1](runs/release-1.1.rst) | Release 1.2 (ECO 1), 84de944, run [release-1.2](runs/release-1.2.rst) | Release 1.3, 5b78527, run [release-1.3](runs/release-1.3.rst) |
|---|---|---|---|---|---|
| Useful symbols per cycle | at least 28 | 28 | 28 | 28 | 28 |
| Segment latency | at most 512 cycles | 510 | 510 | 510 | 510 |
| Setup at SS, both modes | no violation | +27.3 ps in func (shift +2.56 ns) | +28.0 ps in func (shift +2.56 ns) | +27.7 ps in func (shift +2.56 ns) | +17.2 ps in func (shift +2.47 ns) |
| Hold at FF, TT and SS, both modes | no violation | +2.0, +16.9 and +30.7 ps | +7.1, +16.5 and +28.5 ps | +7.1, +16.5 and +28.5 ps | +2.7, +14.0 and +25.5 ps |
| Core clock insertion at SS | at most 350 ps | 276.5 to 331.8 ps | 273.5 to 332.7 ps | 273.5 to 332.7 ps | 271.3 to 337.0 ps |
| Core clock skew at SS (own check, sign-off) | at most 80 ps | 55.3 and 49.2 ps | 59.2 and 53.4 ps | 59.2 and 53.4 ps | 65.7 and 59.2 ps |
| Port registers about their mean (own check, sign-off) | within 44.45 ps | 38.1 and 16.4 ps | 34.3 and 27.6 ps | 34.3 and 27.6 ps | 35.7 and 21.3 ps |
| Clock transition at TT | at most 60 ps | 45.8 ps | 32.2 ps | 32.2 ps | 31.6 ps |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | 94.62% of 15,489 | 94.62% of 15,489 | 94.60% of 15,493 |
| SLVT share of cells | at most 28% | 1.07% of 123,226 | 1.65% of 123,437 | 1.65% of 123,629 | 1.63% of 122,367 |
| Idle standard-cell power | at most 15% of full load | 11.8% | 7.4% (6.86 mW) | 7.4% (6.86 mW) | 7.5% (6.93 mW) |
| Half-rate standard-cell power | at most 58% of full load (55%) | 57.8% | 55.2% (51.09 of 92.54 mW) | 55.2% (51.12 of 92.62 mW) | 55.3% (51.11 of 92.46 mW) |
| Full-load standard-cell power at TT | reported (at most 90 mW) | 94.51 mW | 92.54 mW | 92.62 mW | 92.46 mW |
| Power at TT, workload, sign-off | reported | 159.2 mW | 156.9 mW | 156.9 mW | 156.6 mW |
| Static IR drop | at most 2% per rail | 1.16% (8.1 mV) | 1.10% (7.7 mV) | 1.10% (7.7 mV) | 1.06% (7.4 mV) |
| Die area | 72,900 um2 (270 um square) | 72,900 um2 | 72,900 um2 | 72,900 um2 | 72,900 um2 |
| Starting utilization | 54% | 53.9% at the floorplan | 53.9% (same floorplan) | 53.9% (same floorplan) | 53.9% (same floorplan) |
| Cells in synthesis | at most 1.5 times the planned 230,000 | 114,570 (108,853 by the command's count) | 114,570 (release 1.0's netlist) | 114,570 (release 1.0's netlist), 192 added by the ECO | 113,766 (113,758 by the command's count) |
| `make signoff` | SIGNOFF PASS and every own check passed | SIGNOFF PASS, `check-clock-wires` failed | SIGNOFF PASS, `check-clock-wires` failed | SIGNOFF PASS, `check-clock-wires` failed | SIGNOFF PASS, `check-clock-wires` failed |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL on control mutants | SIGNOFF FAIL on control mutants | SIGNOFF FAIL on control mutants | SIGNOFF FAIL on control mutants |

Of the workload power, 74.3 mW in releases 1.0 and 1.1 and 74.2 mW in
release 1.3 is in the SRAMs' Liberty and is an estimate.

## Closed and open

Release 1.1 closed the clock power by tree level (run power-levels-1), the
gates at the leaves (runs cts-5 and cts-6) and the faults of the ECO stage
(run eco-2). Release 1.3 mended three faults of the settings crossing around
the resets (run release-1.3). A target missed after three attempts is
released with its best figure, as the job allows.

| Open | Best figure | Run |
|---|---|---|
| `check-clock-wires`, row `clock_wires` of `signoff/pending` | Release 1.3: 4 of the 44 nets with the rule `clock_trunk` under 90% of their wire on M6 and M7 (worst 0%, a net laid on M5; 96.1% of all their wire). Releases 1.1 and 1.2: 7 of 43 (worst 56%). Three remedies missed | route-5, release-1.3 |
| Half-rate and full-load power of release 1.1, three attempts | 55.2% against 55%, 92.54 against 90 mW | cts-5, cts-6, place-5 |
| Hold at FF against the 8 ps hold uncertainty that release 1.1 aimed to keep | Release 1.3 +2.7 ps, 5.3 ps short. Releases 1.1 and 1.2 +7.1 ps, release 1.0 +2.0 ps | release-1.1, release-1.3 |
| Control-mutant release bar of 70% (tool) | 13 of 20 by the design's own testbench | mutants-release |
| Acceptance of pin order, port timing and core clock insertion delay | open until the owners give it | none |

## Building

`make signoff` rebuilds every result from the committed files: the flow
and the ECO stage on the routed database to its final database. It then runs
`signoff run signoff/map_detector.toml -j 6` and the own checks side by
side, and fails if any of them failed. The flow and ECO stage of release 1.3
took 1 h 36 min from an empty `build/` on 15 cores, and the sign-off
took 37 min (run release-1.3). Every detailed route runs on 12 threads
and peaks at about 40 GB, so only one can run at a time. The command holds
about 10 GB and one DRC session of its routing group up to 13 GB: two
sign-off runs side by side with the power check's compile ran a 47 GB
machine out of memory (run release-1.2).

`build/` holds every result and is not committed. It may be a link, and the
release runs linked it to an empty folder. Remove it to start from nothing.
To rebuild a release, check out its commit in a fresh clone:

```
git checkout 5b78527 && make signoff    # release 1.3
git checkout 84de944 && make signoff    # release 1.2
git checkout 71bc6cd && make signoff    # release 1.1
git checkout 2564099 && make signoff    # release 1.0
```

Release 1.2's ECO 1 stays in the tree outside the build and CI, and runs at
commit 84de944: its patches in `eco/` (`symmetric_saturation.patch` by hand,
`symmetric_saturation_cases.patch` written by `eco/make_cases_patch.sh`),
`mk/eco1.mk`, `flow/eco1.tcl`, `scripts/eco1_paths.tcl`,
`eco/map_detector_eco1.json` and `signoff/map_detector_eco1.toml`. From
release 1.3 on, its change is part of the main tree's RTL, model,
testbench and vectors.

`.ci/run` updates the package lists, installs the Debian packages that CI
needs and runs `make ci`. That target runs the function checks beside the
flow through global placement, then the early, floorplan, macro, grid and own
checks, and fails if any part failed. In a clean clone it passed in 32 min
15 s at commit 1fc3ad3 (run ci-1) and in about 17 min at commit cde5c0c (run
release-1.3).

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow stage by stage into `build/flow/`, each redone when the content of its inputs changes. `make cts` also reports the tree |
| `make eco` | The ECO stage on the routed database, into `build/flow/results/asap7/map_detector/eco/` |
| `make views`, `views-check` | The hand-off views into `build/views/`, each read back against the database |
| `make power-doc POWER_RUN=...`, `pins-doc VIEWS_RUN=...`, `port-timing VIEWS_RUN=...` | The generated pages from the final database |
| `python3 -m unittest discover -s model`, `python3 model/gen_cases.py --check` | The model's self-test, and `tests/cases/` against the model |

## Tools

The tools are those of the machine. The installed `signoff` command is the
project's sign-off, and the project needs it. Only its SIGNOFF PASS counts
as signed off, and the own checks stand beside it. The flow is
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with its
built-in slang frontend, Verilator, Icarus Verilog and OpenROAD.

The own checks cover what the command does not measure. Each reports as it
runs and has a selftest target that must fail on a bad input
(`make check-own-selftest`, `check-power-selftest`, `check-clock-selftest`,
`check-clock-wires-selftest`, `check-floorplan-selftest`).

The own checks are `make check-fourstate`, `check-scan` and `check-shares`
(or `check-own`), `check-power`, `check-clock-final`, `check-clock-wires`
and `check-floorplan-final`.

A fault of the command is marked tool. The one such item is the release bar
on control mutants, which counts the design's own testbench alone: its seven
misses hold a clock-gate enable on and change no port, and the command's
proof of that is cut off after 20 s of CPU (run mutants-release). In
release 1.3 two of the seven differ from release 1.1's, and they too hold a
gate enable register at 1 (run release-1.3). The clock-gate testbench
catches all seven and stands in for the proof. The item
has no row in `signoff/pending`, since such a row fails every ordinary run
in which the clock-gate testbench meets the bar.

## Hand-off

What each owner must confirm is in the integration notes, section
Acceptance. Note that the Liberty views carry no
on-chip variation. With the functional derates the block's own arcs are up to 27.9
ps worse at SS on releases 1.1 and 1.2, 28.3 ps on release 1.3 and 30.8 ps
on release 1.0, and `make views-check` prints the gap.

## Documents

- [Plan](doc/plan.rst): the specification of the function, pipeline,
  memories, clocks, power and floorplan.
- [Interface](doc/interface.rst): ports, registers, framing, output timing
  and resets.
- [Pins](doc/pins.rst), [port timing](doc/port_timing.rst) and
  [power](doc/power.rst): generated pages, all three from release 1.3's
  database (run release-1.3).
- [Design review](doc/design_review.rst): the faults found in the plan and
  their fixes.
- [Integration](doc/integration.rst): notes for chip integration and the two
  neighbours.
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something.
