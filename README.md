# TROFA-FSYNC

TROFA-FSYNC is the frame synchronizer and deskew buffer of a microwave
backhaul modem receiver. It finds the unique word and frame number on each
demodulated carrier, stores each carrier's payload in its own two-port SRAM
and sends the frames that carry one frame number on every active carrier as
one bonded 32-bit AXI4-Stream, with an APB register file for thresholds,
frame length and per-carrier counters. This repository takes the block from
SystemVerilog RTL to GDS in IHP SG13G2 at 120 MHz, built flat as the level
`trofa_fsync` with six carriers, six SRAM macros and about 32,400 placed
cells, signed off in modes `func` and `shift` at the slow and fast corners.
This is release 1.0 ([doc/release_notes.rst](doc/release_notes.rst)).

![Routed layout](doc/layout.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured. Every figure
comes from the release run r07, `make signoff` on the layout of commit
5df8127, unless the row names another run. [runs/](runs/) holds the run
table and the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Carriers | 6 to 8, nearest 31,000 placed cells | 6 | r02 |
| Throughput per carrier | at least 240 Mb/s | 240 Mb/s (1,440 Mb/s in all) | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | bench, all runs |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.540 ns slack | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.042 ns worst (shift, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.21 ns | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.45 to 1.79 ns (func, slow), 2.08 ns in shift | `make check-clock` |
| Skew within a domain | at most 0.6 ns | 0.336 ns worst (clk_core, slow) | `make check-clock` |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.161 ns worst (slow), 0.098 ns (typical), 0.066 ns (fast) | `make divided-clocks` |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials on the final netlist | `make divided-clocks` |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.049% at 25.6 mW | sign-off power, ir |
| Starting utilization | 53% | 52.93% | `make check-utilization` |
| Outline | 3:2 rectangle, die 2.74 to 3.00 mm² | core 2,040.96 x 1,360.80 µm, die 2,061.12 x 1,375.92 µm (2.836 mm²) | sign-off goals |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | sign-off routing, `make check-tm2` |
| Pin sides | carriers west, stream east, APB north | as specified | `scripts/check_floorplan.py` |
| Channel density, clock, hold and tie cells included | below 70% | 42.5% upper, 46.9% lower | `make check-channels` |
| DRC and LVS | no violation | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | sign-off mutants |
| Placed cells | about 31,000 | 32,438 | sign-off placement |
| Timing models against the block | within 20 ps | 5.3 ps worst | `make check-models` |

## Status

The block is **signed off**. Release run r07 ended SIGNOFF PASS in the
sign-off command, with 30 checks passed and none pending, and `make signoff`
ended PASS with every own check of the project on the same layout. The same
`make signoff` from a clean clone of commit 4875c2b ended PASS with a
bit-identical layout (run r08), and CI passed in a fresh clone in about ten
minutes.

Closed:
- Function: the twelve bench runs pass on the RTL, the synthesized netlist
  and the final netlist, with every line and branch covered, and from 12
  random start states of the RTL (`make bench-random`).
- Timing in modes `func` and `shift` at the slow, typical and fast corners,
  with extracted parasitics, 5% OCV and the specification's uncertainties;
  clock, electrical, constraint and exception checks; crossings.
- Layout: placement, macros, power grid, routing, antennas, static IR drop,
  DRC and LVS; equivalence of the final netlist with the synthesized one
  and with the RTL.
- Own checks: clock insertion, skew and crossing skew at every corner, the
  divided-clock phase after reset and after scan shift from every divider
  state, the four-state reset simulation, the scan shift through all eight
  chains, utilization, channel density, TopMetal2, and the timing models
  against the block.
- Hand-off: `make handoff` builds every view from the final layout, and the
  committed views equal the rebuilt ones (sign-off rebuilt).

Open, and known limitations:
- A bound is not proven: that one buffer spans at most 127 frame numbers
  while its head is the release candidate, with ready trickling through a
  long stall. If it were exceeded the release would pause until 64 drops in
  succession resynchronize the block; no frame would be misbonded. A
  directed test and a search over about 170 trickle settings found at most
  79 (design review T6).
- Four mutants survive (26 of 30 are caught, above the bar). They were shown
  by reasoning, not by proof, to change no port in mode `func`.
- The timing models cover mode `func`. Their delays are nominal, with the
  5% OCV in their setup and hold only (TROFA-FSYNC Integration).
- The placed cell count, 32,438, is about 5% above the planned 31,000; six
  carriers come nearest the plan (run r02).

The RTL freeze is declared at commit 3a380b8, which set six carriers. A
later RTL change needs a reason from a report, a review or a failing test.
The outline that 53% starting utilization gives is a die of
2,061.12 x 1,375.92 µm (2,835,936 µm²) with a core of
2,040.96 x 1,360.80 µm.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, checks the generated test cases, runs
the testbench with coverage and mutants through the sign-off command and
from 12 random start states in the simulator, takes
the layout through global placement with its floorplan and scan checks,
proves the placed netlist equal to the RTL, runs the early sign-off on the
placed design and measures the channel density.

`make layout` builds the GDS from a clean checkout in about eight minutes,
`make signoff` rebuilds the layout, builds the hand-off views, runs the full
sign-off and every own check of the project and ends PASS only if all of
them pass, and `make handoff` writes the views for chip integration (GDS,
LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and corner
and the clock insertion table). The small views are committed in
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
| `rtl/` | RTL, one module per file |
| `tb/` | Self-checking testbench (twelve runs) |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | Floorplan, regions, power grid, scan, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configuration and the specification's limits |
| `handoff/` | Committed hand-off views, generated by `make handoff` |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
