# TROFA-FSYNC

TROFA-FSYNC is the frame synchronizer and deskew buffer of a microwave
backhaul modem receiver. It finds the unique word and frame number on each
demodulated carrier, stores each carrier's payload in its own two-port SRAM
and sends the frames that carry one frame number on every active carrier as
one bonded 32-bit AXI4-Stream, with an APB register file for thresholds,
frame length and per-carrier counters. This repository takes the block from
SystemVerilog RTL to GDS in IHP SG13G2 at 120 MHz as two levels, each built
flat and signed off in modes `func` and `shift` at the slow, typical and
fast corners:

- `trofa_fsync`, six carriers (1,440 Mb/s), six SRAM macros and 33,413
  placed cells, at release 1.1: an ECO on the routed database of release 1.0,
  with 320 spare gates for later metal-only changes.
- `trofa_fsync8`, new in release 2.0: release 1.1's function with eight
  carriers (1,920 Mb/s), eight SRAM macros and 44,099 placed cells on its
  own outline, for the full-rate receiver, with 400 spare gates.

This is release 2.0 ([doc/release_notes.rst](doc/release_notes.rst)).

![Routed layout of trofa_fsync8](doc/layout_fsync8.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured on each level's
final layout. Every figure comes from release run r14, `make signoff`
from a clean clone of commit 148c98a, which gave the figures of run r11
again for `trofa_fsync`, unless a row names another run.
[runs/](runs/) holds the run table and the records.

| Target | Limit | trofa_fsync 1.1 | trofa_fsync8 | Source |
|---|---|---|---|---|
| Carriers | 6 to 8 (trofa_fsync8: 8) | 6 | 8 | bench |
| Throughput per carrier | at least 240 Mb/s (trofa_fsync8: 1,920 Mb/s in all) | 240 Mb/s, 1,440 in all | 240 Mb/s, 1,920 in all | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | 32 cycles (worst run) | bench, all runs |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.538 ns | +0.637 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.044 ns (shift, fast) | +0.055 ns (func, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.21 ns | +16.25 ns | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.45 to 1.79 ns (func, slow), 2.09 ns in shift | 1.59 to 2.14 ns (func, slow), 2.43 ns in shift | `make eco-check-clock`, `make fsync8-check-clock` |
| Skew within a domain | at most 0.6 ns | 0.340 ns (clk_core, slow) | 0.543 ns (clk_core, slow) | the same |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.163 / 0.100 / 0.067 ns (slow / typical / fast) | 0.301 / 0.195 / 0.151 ns | `make eco-divided-clocks`, `make fsync8-divided-clocks` |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials, final netlist | 46 of 46 trials, final netlist | the same |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.051% at 25.6 mW | 0.036% at 33.1 mW | sign-off power, ir |
| Starting utilization | 53% | 53.04% | 53.06% | `make eco-check-utilization`, `make fsync8-check-utilization` |
| Outline, 3:2 | die 2.74 to 3.00 mm² (trofa_fsync8: 3.60 to 3.90) | die 2,061.12 x 1,375.92 µm (2.836 mm²) | die 2,367.36 x 1,580.04 µm (3.741 mm²) | sign-off goals |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | sign-off routing, own TopMetal2 check |
| Pin sides | carriers west, stream east, APB north | as release 1.0 | as planned, checked in CI | sign-off, `scripts/check_floorplan.py` |
| Channel density | below 70% | 42.8% upper, 47.4% lower | 61.4% upper, 61.2% lower | own channel check |
| DRC and LVS | no violation | 0 and clean | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants |
| Placed cells | about 31,000 (trofa_fsync8: 72,000 planned, synthesized cells at most 1.5 times that) | 33,413 | 44,099 (35,675 synthesized) | sign-off placement, size |
| Timing models against the block, both modes | within 20 ps | 5.3 ps worst | 5.7 ps worst | `make check-models`, `make fsync8-check-models` |
| Spare gates, greatest distance from a flop | none set | 320 gates, 419.1 µm | 400 gates, 644.1 µm | own spare check |

## Status

Release 2.0 is **signed off** at both levels. Release run r14, `make
signoff SIGNOFF_ARGS=--record` from a clean clone of commit 148c98a,
rebuilt the release-1.0 database bit for bit (final DEF SHA-256
915c332b...), applied the release-1.1 ECO, built `trofa_fsync8` from its
sources to GDS, built both levels' hand-off views and ended SIGNOFF PASS
for `trofa_fsync-eco` and for `trofa_fsync8`, with every own check of both
levels passing, in 92 minutes. The commits after 148c98a change only
documents, run records, this README and the mutant-proof target, which
runs outside CI and `make signoff`. CI passed in a fresh clone with an
empty HOME in 16 minutes (commit 70d1941).

Closed:
- `trofa_fsync8` at eight carriers: the twelve bench runs pass at 1,920
  Mb/s with a worst latency of 32 cycles, with carriers 6 and 7 disabled,
  silenced, in error, late and last as the others; every expected beat comes
  from the reference model for eight carriers. The runs pass from 12 random
  start states of the RTL (`make fsync8-bench-random`), and the sign-off
  command ran them on the synthesized and final netlists.
- Its layout: two columns of four SRAMs with the middle rows back to back,
  lanes in their channels at 61.4% and 61.2% density against 70%, the
  floorplan seen to stop on channels narrowed past the budget, a hand-built
  clock root with 2.14 ns of insertion at the slow corner (the floorplan is
  reworked above 2.4), every SRAM read clock checked against its capture
  registers, 400 spare gates placed before global placement, eight scan
  chains of 877 and 878 flops.
- Timing in both modes at the slow, typical and fast corners, layout, IR
  drop, DRC and LVS, equivalence of the placed and final netlists with the
  RTL, and the hand-off views of both levels with their top cells.
- `trofa_fsync` stays at release 1.1, signed off as in run r11, and the
  shared flow still rebuilds release 1.0's database bit for bit
  (`make check-release10-def`).

Open, and known limitations:
- Two of the five surviving mutants of `trofa_fsync8`, both on the
  flywheel's `lock_count`, are not proved harmless: their proof was
  undecided after 1,200 s (run r15). The other three are proved to change
  no port in mode `func`.
- The clk_core skew of `trofa_fsync8` is 0.543 ns at the slow corner, 57 ps
  inside the 0.6 ns limit, because the SRAM read clocks are moved up the
  tree to arrive ahead of their capture registers.
- The greatest distance from a flop to a spare cluster is 644.1 µm in
  `trofa_fsync8`'s aligner region (419.1 µm in `trofa_fsync`); no limit is
  set for it.
- The timing models of both levels keep nominal delays, with the 5% OCV in
  their setup and hold only (TROFA-FSYNC Integration, section 7.1).
- The limitations of release 1.1 stand for `trofa_fsync`: the ECO copies
  whole register cones in the aligner (run r09), the trickle case has a
  21-cycle margin in the model, four mutants of 30 and one of 20 survive,
  and its placed count, 33,413, is about 8% above the planned 31,000.

Release 1.0 stays frozen: `rtl/` and `tb/` hold its RTL and bench, and the
flow rebuilds its routed database bit for bit. `make signoff-1.0` signs
that database off with its own configuration, `signoff/trofa_fsync.toml`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, checks the generated test cases, runs
the testbench with coverage and mutants through the sign-off command for
release 1.0, for the patched copy of release 1.1 and for `trofa_fsync8`,
runs the release-1.0 bench from 12 random start states in the simulator,
takes both levels through global placement with their floorplan and scan
checks, proves each placed netlist equal to its RTL, runs the early
sign-off on each placed design, measures the channel density of
`trofa_fsync` and shows that the eight-lane floorplan stops on channels
narrowed past their budget.

`make layout` builds the release-1.0 GDS from a clean checkout in about
three minutes, and `make check-release10-def` confirms that its final DEF
is release 1.0's, bit for bit. `make eco-sources` writes the patched copy
of the RTL, bench, model and cases (build/eco/src, from the patches in
[eco/](eco/)), and `make eco-layout` applies the ECO to the release-1.0
database and writes the release-1.1 layout. `make fsync8-sources` writes
the sources of `trofa_fsync8` (build/fsync8/src: release 1.1's with the
top renamed and eight carriers as its default, the bench patch of
[fsync8/](fsync8/) and the eight-carrier cases of
[tests/cases/fsync8/](tests/cases/fsync8/) with their expected beats from
the model), and `make fsync8-layout` takes it to GDS in about four minutes.
`make signoff` does all of it, builds both levels' hand-off views, runs the
sign-off command with `signoff/trofa_fsync_eco.toml` and with
`signoff/trofa_fsync8.toml`, runs every own check of both levels and ends
PASS only if all of them pass. `make signoff-1.0` signs off the release-1.0
database with its own configuration. `make handoff` and `make
fsync8-handoff` write the views for chip integration (GDS, LEF, Liberty per
mode and corner, netlists, SPEF per corner, SDC per mode and corner and the
clock insertion table). The small views are committed in
[handoff/](handoff/) and [handoff/trofa_fsync8/](handoff/trofa_fsync8/),
and [doc/integration.rst](doc/integration.rst) describes their use.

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
| `fsync8/` | Sources, bench patch, flow targets, hand-off and checks of `trofa_fsync8` |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project; `fsync8/` holds the eight-carrier scenarios |
| `constraints/` | SDC of modes `func` and `shift`, shared by both levels |
| `flow/` | Floorplan, regions, power grid, scan, clock tree, routing, ECO stages and hand-off scripts; `flow/fsync8/` holds the settings and hooks of `trofa_fsync8` |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configurations of releases 1.0 and 1.1 and of `trofa_fsync8`, and the specification's limits |
| `handoff/` | Committed hand-off views of `trofa_fsync` 1.1, and of `trofa_fsync8` in their own folder, generated by make |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
