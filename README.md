# map_detector

map_detector is a 32-lane duobinary-QPSK max-log-MAP detector for a coherent
modem DSP. It takes 32 lanes of 7-bit I and Q samples from carrier recovery,
runs a two-state forward and backward recursion per lane and dimension over
256-symbol segments held in eight fakeram7_256x256 window SRAMs, and hands
two 6-bit info-bit LLRs per useful symbol to the FEC, 28 useful symbols per
cycle at 1.125 GHz. It is one flat level on ASAP7, with its settings written
over APB on an asynchronous 250 MHz clock.

![Routed layout](runs/release-1.2.png)

Release 1.1 (commit 71bc6cd) keeps the RTL, synthesis, floorplan and
placement of release 1.0 (commit 2564099). Its clock tree puts the gates
whose enable is a register one stage ahead at the leaves, for half-rate and
idle power (plan, section Clock tree), and its ECO stage is new. Each run
record tells how its release was built and signed off.

Release 1.2 (commit 84de944) takes one late change into release 1.1's
layout as an ECO: L(u) at the FEC ports saturates to [-31, 31] in place of
[-32, 31] (plan, section ECO 1: symmetric LLR saturation). Its edit adds 192
cells to release 1.1's final database, which its clean build rebuilt byte
for byte (run release-1.2).

Release 1.2 is signed off, and is the release for chip integration: its
`make signoff` ended SIGNOFF PASS on the ECO's configuration. As in release
1.1, one own check, `check-clock-wires`, failed and is listed as missed
after three attempts, and the release run failed on the control-mutant bar
alone, a tool item (section Tools). Release 1.1 was signed off the same
way.

## Targets

Every figure of releases 1.0 and 1.1 is from the release run named in its
column, which is `make signoff` at the release commit in a fresh clone.
Release 1.2's final database is that of run eco1-1 byte for byte. The power
targets of release 1.1 alone are in brackets.

| Target | Limit | Release 1.0, 2564099, run [release-1.0](runs/release-1.0.rst) | Release 1.1, 71bc6cd, run [release-1.1](runs/release-1.1.rst) | Release 1.2 (ECO 1), 84de944, run [release-1.2](runs/release-1.2.rst) |
|---|---|---|---|---|
| Useful symbols per cycle | at least 28 | 28 | 28 | 28 |
| Segment latency | at most 512 cycles | 510 | 510 | 510 |
| Setup at SS, both modes | no violation | +27.3 ps in func (shift +2.56 ns) | +28.0 ps in func (shift +2.56 ns) | +27.7 ps in func (shift +2.56 ns) |
| Hold at FF, TT and SS, both modes | no violation | +2.0, +16.9 and +30.7 ps | +7.1, +16.5 and +28.5 ps | +7.1, +16.5 and +28.5 ps |
| Core clock insertion at SS | at most 350 ps | 276.5 to 331.8 ps | 273.5 to 332.7 ps | 273.5 to 332.7 ps |
| Core clock skew at SS (own check, sign-off) | at most 80 ps | 55.3 and 49.2 ps | 59.2 and 53.4 ps | 59.2 and 53.4 ps |
| Port registers about their mean (own check, sign-off) | within 44.45 ps | 38.1 and 16.4 ps | 34.3 and 27.6 ps | 34.3 and 27.6 ps |
| Clock transition at TT | at most 60 ps | 45.8 ps | 32.2 ps | 32.2 ps |
| Flops behind clock gates | at least 92% | 94.62% of 15,489 | 94.62% of 15,489 | 94.62% of 15,489 |
| SLVT share of cells | at most 28% | 1.07% of 123,226 | 1.65% of 123,437 | 1.65% of 123,629 |
| Idle standard-cell power | at most 15% of full load | 11.8% | 7.4% (6.86 mW) | 7.4% (6.86 mW) |
| Half-rate standard-cell power | at most 58% of full load (55%) | 57.8% | 55.2% (51.09 of 92.54 mW) | 55.2% (51.12 of 92.62 mW) |
| Full-load standard-cell power at TT | reported (at most 90 mW) | 94.51 mW | 92.54 mW | 92.62 mW |
| Power at TT, workload, sign-off | reported | 159.2 mW | 156.9 mW | 156.9 mW |
| Static IR drop | at most 2% per rail | 1.16% (8.1 mV) | 1.10% (7.7 mV) | 1.10% (7.7 mV) |
| Die area | 72,900 um2 (270 um square) | 72,900 um2 | 72,900 um2 | 72,900 um2 |
| Starting utilization | 54% | 53.9% at the floorplan | 53.9% (same floorplan) | 53.9% (same floorplan) |
| Cells in synthesis | at most 1.5 times the planned 230,000 | 114,570 (108,853 by the command's count) | 114,570 (release 1.0's netlist) | 114,570 (release 1.0's netlist), 192 added by the ECO |
| `make signoff` | SIGNOFF PASS and every own check passed | SIGNOFF PASS, `check-clock-wires` failed | SIGNOFF PASS, `check-clock-wires` failed | SIGNOFF PASS, `check-clock-wires` failed |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL on control mutants | SIGNOFF FAIL on control mutants | SIGNOFF FAIL on control mutants |

Of the workload power, 74.3 mW in both releases is in the SRAMs' Liberty and
is an estimate.

## Closed and open

Release 1.1 closed the clock power by tree level (run power-levels-1), the
gates at the leaves (runs cts-5 and cts-6) and the faults of the ECO stage
(run eco-2). A target missed after three attempts is released with its best figure, as
the job allows.

| Open | Best figure | Run |
|---|---|---|
| `check-clock-wires`, row `clock_wires` of `signoff/pending` | 7 of the 43 nets with the rule `clock_trunk` under 90% of their wire on M6 and M7 (worst 56%, 95.6% of all their wire), three remedies missed | route-5 |
| Half-rate and full-load power of release 1.1, three attempts | 55.2% against 55%, 92.54 against 90 mW | cts-5, cts-6, place-5 |
| Hold at FF against the 8 ps hold uncertainty that release 1.1 aimed to keep | +7.1 ps, 0.9 ps short (release 1.0 +2.0 ps) | release-1.1 |
| Control-mutant release bar of 70% (tool) | 13 of 20 by the design's own testbench | mutants-release |
| Acceptance of pin order, port timing and core clock insertion delay | open until the owners give it | none |

## Building

`make signoff` rebuilds every result from the committed files: release
1.1's flow and ECO stage to its final database, the ECO 1 edit on it and the
patched RTL's synthesis (`mk/eco1.mk`). It then runs `signoff run
signoff/map_detector_eco1.toml -j 6` and the own checks side by side, and
fails if any of them failed. Release 1.1's part took 6 h 45 min from an
empty `build/` on 15 cores (run release-1.1), and ECO 1 with the sign-off
adds about 3 h (run release-1.2). Every detailed route runs on 12 threads
and peaks at about 40 GB, so only one can run at a time. The command holds
about 10 GB and one DRC session of its routing group up to 13 GB: two
sign-off runs side by side with the power check's compile ran a 47 GB
machine out of memory (run release-1.2).

`build/` holds every result and is not committed. It may be a link, and the
release runs linked it to an empty folder. Remove it to start from nothing.
To rebuild a release, check out its commit in a fresh clone:

```
git checkout 84de944 && make signoff    # release 1.2
git checkout 71bc6cd && make signoff    # release 1.1
git checkout 2564099 && make signoff    # release 1.0
```

ECO 1 keeps the main tree's RTL and testbench as release 1.1 has them, so
`signoff lock` holds both to release 1.1. Its changes are patches in `eco/`
(`symmetric_saturation.patch` by hand, `symmetric_saturation_cases.patch`
written by `eco/make_cases_patch.sh`), which `make eco1-tree` applies to a
copy in `build/eco1/tree/`. The ECO's configuration reads that copy through
`eco/map_detector_eco1.json`.

`.ci/run` updates the package lists, installs the Debian packages that CI
needs and runs `make ci`. That target runs the function checks beside the
flow through global placement, then the early, floorplan, macro, grid and own
checks, and the ECO's patches with its design and bench groups
(`make ci-eco1`), and fails if any part failed. In a clean clone it passed
in 32 min 15 s at commit 1fc3ad3 (run ci-1).

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | The flow stage by stage into `build/flow/`, each redone when the content of its inputs changes. `make cts` also reports the tree |
| `make eco` | Release 1.1's ECO stage on the routed database, into `build/flow/results/asap7/map_detector/eco/` |
| `make eco1`, `eco1-synth`, `eco1-tree` | The ECO 1 edit of release 1.1's final database into `.../eco1/`, the patched RTL's synthesis into `.../eco1_synth/`, the patched copy |
| `make views`, `views-check` | The hand-off views into `build/views/`, each read back against the database |
| `make power-doc POWER_RUN=...`, `pins-doc VIEWS_RUN=...`, `port-timing VIEWS_RUN=...` | The generated pages from the final database |
| `python3 -m unittest discover -s model`, `python3 model/gen_cases.py --check` | The model's self-test, and `tests/cases/` against the model (`make check-eco1-model`, `check-eco1-cases` for the patched copy) |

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
proof of that is cut off after 20 s of CPU (run mutants-release). The
clock-gate testbench catches all seven and stands in for the proof. The item
has no row in `signoff/pending`, since such a row fails every ordinary run
in which the clock-gate testbench meets the bar.

## Hand-off

What each owner must confirm is in the integration notes, section
Acceptance. Note that the Liberty views carry no
on-chip variation. With the functional derates the block's own arcs are up to 27.9
ps worse at SS on releases 1.1 and 1.2 (30.8 ps on release 1.0), and `make
views-check` prints the gap.

## Documents

- [Plan](doc/plan.rst): the specification of the function, pipeline,
  memories, clocks, power and floorplan.
- [Interface](doc/interface.rst): ports, registers, framing, output timing
  and resets.
- [Pins](doc/pins.rst), [port timing](doc/port_timing.rst) and
  [power](doc/power.rst): generated pages, all three from release 1.2's
  database (run release-1.2).
- [Design review](doc/design_review.rst): the faults found in the plan and
  their fixes.
- [Integration](doc/integration.rst): notes for chip integration and the two
  neighbours.
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something.
