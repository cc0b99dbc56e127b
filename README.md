# TROFA-FSYNC

TROFA-FSYNC is the frame synchronizer and deskew buffer of a microwave
backhaul modem receiver. It finds the unique word and frame number on each
demodulated carrier, stores each carrier's payload in its own two-port SRAM
and sends the frames that carry one frame number on every active carrier as
one bonded 32-bit AXI4-Stream, with an APB register file for thresholds,
frame length and per-carrier counters. This repository takes the block from
SystemVerilog RTL to GDS in IHP SG13G2 at 120 MHz, built flat as the level
`trofa_fsync` with seven carriers, seven SRAM macros and about 37,900 placed
cells, signed off in modes `func` and `shift` at the slow and fast corners.

![Routed layout](doc/layout.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured. Figures come
from sign-off run r04 on the layout of commit 5481be9 (RTL freeze), with
the configuration and bench of commit 1dc04b0, unless the row names
another run. [runs/](runs/) holds the run table and the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Carriers | 6 to 8, nearest 31,000 placed cells | 7 | r02 |
| Throughput per carrier | at least 240 Mb/s | 240 Mb/s (1,680 Mb/s in all) | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | bench, all runs |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.932 ns slack | sign-off slack |
| Hold, slow and fast, both modes | 50 ps uncertainty | +0.017 ns worst (shift, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.16 ns | sign-off slack |
| Insertion delay from clk_core pin | at most 2.7 ns | 1.40 to 1.87 ns (slow) | `make check-clock` |
| Skew within a domain | at most 0.6 ns | 0.25 ns worst (clk_core, slow) | `make check-clock` |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.26 ns worst (slow), 0.09 ns (fast) | `make divided-clocks` |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.04% (VDD and VSS) at 28.7 mW | sign-off power, ir |
| Starting utilization | 53% | 53.1% | `make check-utilization` |
| Outline | 3:2 rectangle | core 2,199.84 x 1,466.64 um, die 2,220.00 x 1,481.76 um | r04 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | sign-off routing, `make check-tm2` |
| Pin sides | carriers west, stream east, APB north | as specified | `scripts/check_floorplan.py` |
| Channel density, clock, hold and tie cells included | below 70% | 43.7% upper, 50.0% lower | `make check-channels` |
| DRC and LVS | no violation | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | sign-off mutants |
| Placed cells | about 31,000 | 37,920 (30,458 without buffers and ties) | sign-off placement |

## Status

The block is **not signed off**. Sign-off run r04 ended SIGNOFF OPEN:
every check passed except the mutant check, which stands in
[signoff/pending](signoff/pending). The project's own checks passed on the
same layout.

Closed:
- Function: the twelve bench runs pass on the RTL, the synthesized netlist
  and the final netlist, with every line and branch covered.
- Timing in modes `func` and `shift` at the slow, typical and fast corners,
  with extracted parasitics, 5% OCV and the specification's uncertainties;
  clock, electrical, constraint and exception checks; crossings.
- Layout: placement, macros, power grid, routing, antennas, static IR drop,
  DRC and LVS; equivalence of the final netlist with the synthesized one
  and with the RTL.
- Own checks: clock insertion, skew and crossing skew at both corners in
  both modes, the divided-clock phase after reset and after scan shift,
  the four-state reset simulation, the scan shift through all eight
  chains, utilization, channel density and TopMetal2.

Open:
- Mutants: 25 of 30 caught against 26. The five survivors change no port
  in mode `func`; the pending row gives the reason for each.
- The placed cell count (37,920) is above the planned 31,000, mostly
  fanout buffers; seven carriers came nearest the plan (run r02).
- The resynchronization of design-review case S6 covers a lane that drops 64 frames in
  succession. A long stall in which ready only trickles could let one
  buffer hold frame numbers more than 128 apart without such a run of
  drops; this case is not handled.
- The bench passes from the simulator's default start state, and the
  gate-level runs pass from random and all-ones states, but the RTL bench
  fails from some fully random start states (4 of 11 seeds tried). Three
  fail on an aligner assertion that has no reset qualifier and fires
  before reset has acted. In the fourth, flops on the divided clocks keep
  their random state, because their clocks do not run during reset and the
  RTL's clears are modelled on the reset's falling edge, which a reset that
  starts low never has. A level-sensitive clear in silicon has neither
  problem; the RTL is frozen and was not changed for it.

No ECO was needed: the routed layout met every timing and layout check, so
the hand-off views come from the layout that `make layout` builds.

RTL freeze is declared at commit 5481be9. A later RTL change needs a
reason from a report, a review or a failing test. The outline that 53%
starting utilization gives is a die of 2,220.00 x 1,481.76 um
(3,289,507 um2) with a core of 2,199.84 x 1,466.64 um.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, checks the generated test cases, runs
the testbench with coverage and mutants through the sign-off command, takes
the layout through global placement with its floorplan and scan checks,
proves the placed netlist equal to the RTL, runs the early sign-off on
the placed design and measures the channel density. `make layout` builds the GDS from a clean checkout,
`make signoff` rebuilds the layout and runs the full sign-off and the
project's own checks, and `make handoff` writes the views for chip
integration (GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the clock
insertion table).

The project needs the installed `signoff` command (the sign-off of record),
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and the IHP
SG13G2 process kit. The synthesis, place-and-route, simulation and
equivalence tools, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | Self-checking testbench (twelve runs) |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, clock tree, routing and hand-off scripts |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
