# TROFA-FSYNC

TROFA-FSYNC is the frame synchronizer and deskew buffer of a microwave
backhaul modem receiver. It finds the unique word and frame number on each
demodulated carrier, stores each carrier's payload in its own two-port SRAM
and sends the frames that carry one frame number on every active carrier as
one bonded 32-bit AXI4-Stream, with an APB register file for thresholds,
frame length and per-carrier counters. This repository takes the block from
SystemVerilog RTL to GDS in IHP SG13G2 at 120 MHz, built flat as the level
`trofa_fsync` with six carriers, six SRAM macros and about 33,400 placed
cells, signed off in modes `func` and `shift` at the slow, typical and fast
corners. This is release 1.1 ([doc/release_notes.rst](doc/release_notes.rst)),
a functional change made as an ECO on the routed database of release 1.0,
with 320 spare gates for later metal-only changes.

![Routed layout of release 1.1](doc/layout.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured on the release-1.1
layout. Every figure comes from the release run r11, `make signoff` from a
clean clone of commit 2f8acf5, unless the row names another run.
[runs/](runs/) holds the run table and the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Carriers | 6 to 8, nearest 31,000 placed cells | 6 | r02 |
| Throughput per carrier | at least 240 Mb/s | 240 Mb/s (1,440 Mb/s in all) | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | bench, all runs |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.538 ns slack | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.044 ns worst (shift, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.21 ns | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.45 to 1.79 ns (func, slow), 2.09 ns in shift | `make eco-check-clock` |
| Skew within a domain | at most 0.6 ns | 0.340 ns worst (clk_core, slow) | `make eco-check-clock` |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.163 ns worst (slow), 0.100 ns (typical), 0.067 ns (fast) | `make eco-divided-clocks` |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials on the final netlist | `make eco-divided-clocks` |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.051% at 25.6 mW | sign-off power, ir |
| Starting utilization | 53% | 53.04% with the patched netlist | `make eco-check-utilization` |
| Outline | 3:2 rectangle, die 2.74 to 3.00 mm² | core 2,040.96 x 1,360.80 µm, die 2,061.12 x 1,375.92 µm (2.836 mm²), as release 1.0 | sign-off goals, frozen |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | sign-off routing, `make eco-check-tm2` |
| Pin sides | carriers west, stream east, APB north | as release 1.0, pins unchanged | sign-off frozen |
| Channel density, spares included | below 70% | 42.8% upper, 47.4% lower | `make eco-check-channels` |
| DRC and LVS | no violation | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | sign-off mutants |
| Placed cells | about 31,000 | 33,413 (32,438 in release 1.0) | sign-off placement |
| Timing models against the block, both modes | within 20 ps | 5.3 ps worst | `make check-models` |
| Size of the ECO | goals of the configuration | 1,853 cells added, 878 removed, 0 resized, 0 moved, 3,837 nets rerouted | sign-off frozen, goals |
| Frame numbers in one buffer | within 127 of the candidate | F-64 to F+126, by proof | specification, section 4.6 |

## Status

Release 1.1 is **signed off**. Release run r11, `make signoff` from a clean
clone, rebuilt the release-1.0 database bit for bit, applied the ECO, ended
SIGNOFF PASS with the release-1.1 configuration
(`signoff/trofa_fsync_eco.toml`) and passed every own check of the project
on the ECO layout, in 40 minutes. The sign-off command passed 30 checks
with none pending; the lock, which has nothing to compare in a clone, passed
in the project's checkout. CI passed in a fresh clone in 11 minutes.

Closed:
- The frame-number bound: a write stage drops a frame 64 or more ahead of
  its lane's known head, and a lane that joins after a release is kept out
  while its head lies outside 64 frames of the candidate. Specification
  section 4.6 proves from them that every stored number lies from F-64 to
  F+126 of the candidate F. Four new bench cases, each compared beat for
  beat and count for count with the reference model, reach the rule, the
  join check, start-up above 0x80 with a fade and a resync, and a full wrap
  with two carriers disabled; the first two fail on the release-1.0 RTL.
- Function: the twelve bench runs pass on the patched RTL, with every line
  and branch covered, and from 12 random start states of the RTL
  (`make eco-bench-random`); the sign-off command's gate-level check ran
  each of them on the synthesized netlist and on the ECO netlist from three
  random start states and from all ones, 24 of 24 items passed (run r11).
- The ECO: the frozen check keeps the pins, pin order, outline, clock tree
  and the place of every release-1.0 cell, with the six new flops and the
  878 swept gates listed; the final netlist is proved equal to the
  resynthesized patch and to the patched RTL.
- Timing in both modes at the slow, typical and fast corners, layout, IR
  drop, DRC and LVS, as in release 1.0.
- Own checks on the ECO layout: clock insertion, skew and crossing skew,
  the divided-clock phase, the four-state reset, the scan shift through all
  eight chains, utilization, channel density and TopMetal2.
- Hand-off: Liberty of both modes at three corners, compared with the block
  in both modes; the committed views equal the rebuilt ones.

Open, and known limitations:
- In the aligner the ECO copies whole register cones (217 registers), since
  smaller change points there failed the equivalence proof; the write
  stages take a patch of 13 nets (run r09).
- The bench case that reaches the write-stage rule has a smallest timing
  margin of 21 cycles in the reference model, which is not cycle-exact.
- Four mutants of 30 and one of 20 survive, the same as in release 1.0,
  shown by reasoning, not by proof, to change no port in mode `func`.
- The timing models keep nominal delays, with the 5% OCV in their setup and
  hold only (TROFA-FSYNC Integration, section 7.1).
- The placed cell count, 33,413, is about 8% above the planned 31,000; six
  carriers come nearest the plan (run r02).

Release 1.0 stays frozen: `rtl/` and `tb/` hold its RTL and bench, and the
flow rebuilds its routed database bit for bit. `make signoff-1.0` signs
that database off with its own configuration, `signoff/trofa_fsync.toml`;
run r10 did so once in this release's work and ended SIGNOFF PASS.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, checks the generated test cases, runs
the testbench with coverage and mutants through the sign-off command for
release 1.0 and for the patched copy of release 1.1, runs the release-1.0
bench from 12 random start states in the simulator, takes the layout through
global placement with its floorplan and scan checks, proves the placed
netlist equal to the RTL, runs the early sign-off on the placed design and
measures the channel density.
`.ci/run` installs what it needs and passed in a fresh clone of commit
2f8acf5 with an empty HOME in 11 minutes.

`make layout` builds the release-1.0 GDS from a clean checkout in a few
minutes. `make eco-sources` writes the patched copy of the RTL, bench, model
and cases (build/eco/src, from the patches in [eco/](eco/)), and `make
eco-layout` applies the ECO to the release-1.0 database and writes the
release-1.1 layout. `make signoff` does both, builds the hand-off views,
runs the sign-off command with the release-1.1 configuration and every own
check on the ECO layout, and ends PASS only if all of them pass. `make
signoff-1.0` signs off the release-1.0 database with its own configuration.
`make handoff` writes the views for chip integration (GDS, LEF, Liberty per
mode and corner, netlists, SPEF per corner, SDC per mode and corner and the
clock insertion table). The small views are committed in
[handoff/](handoff/), and [doc/integration.rst](doc/integration.rst)
describes their use.

The project needs the installed `signoff` command (the sign-off of record),
OpenROAD-flow-scripts, OpenROAD with its static timer, Yosys, Verilator,
KLayout and the IHP SG13G2 process kit. The synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step each
runs, are listed in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file |
| `tb/` | Self-checking testbench of release 1.0 (twelve runs) |
| `eco/` | Patches of release 1.1 (RTL, model, bench, cases) and their make steps |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | Floorplan, regions, power grid, scan, clock tree, routing, ECO stages and hand-off scripts |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configurations of releases 1.0 and 1.1 and the specification's limits |
| `handoff/` | Committed hand-off views, generated by `make handoff` |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
