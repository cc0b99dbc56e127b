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
- `trofa_fsync8`, at release 2.1: release 1.1's function with eight
  carriers (1,920 Mb/s) and eight SRAM macros on its own outline, for the
  full-rate receiver, with 538 clock gates on the register banks that
  seldom load, 25.02 mW on the workload (33.08 mW in release 2.0) and 560
  spare gates.

This is release 2.1 ([doc/release_notes.rst](doc/release_notes.rst)).
Release 2.0 of `trofa_fsync8`, without the clock gates, is rebuilt by
`git checkout 148c98a && make fsync8-layout` (or `make signoff` for both
levels), its release commit.

![Routed layout of trofa_fsync8](doc/layout_fsync8.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured on each level's
final layout. The figures of `trofa_fsync8` come from release run r20,
`make signoff` from a clean clone of commit 68fd987, and those of
`trofa_fsync` from the same run, which gave the figures of run r11 again,
unless a row names another run. [runs/](runs/) holds the run table and
the records.

| Target | Limit | trofa_fsync 1.1 | trofa_fsync8 2.1 | Source |
|---|---|---|---|---|
| Carriers | 6 to 8 (trofa_fsync8: 8) | 6 | 8 | bench |
| Throughput per carrier | at least 240 Mb/s (trofa_fsync8: 1,920 Mb/s in all) | 240 Mb/s, 1,440 in all | 240 Mb/s, 1,920 in all | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | 32 cycles (worst run) | bench, all runs |
| Workload power, typical corner | trofa_fsync8: at most 26.5 mW | 25.6 mW (no limit) | 25.02 mW (release 2.0: 33.08) | sign-off power |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.538 ns | +0.595 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.044 ns (shift, fast) | +0.059 ns (func, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.21 ns | +17.22 ns | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.45 to 1.79 ns (func, slow), 2.09 ns in shift | 1.81 to 2.12 ns (func, slow), 2.41 ns in shift | `make eco-check-clock`, `make fsync8-check-clock` |
| Skew within a domain | at most 0.6 ns | 0.340 ns (clk_core, slow) | 0.282 ns (clk_core, slow) | the same |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.163 / 0.100 / 0.067 ns (slow / typical / fast) | 0.225 / 0.127 / 0.107 ns | `make eco-divided-clocks`, `make fsync8-divided-clocks` |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials, final netlist | 46 of 46 trials, final netlist | the same |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.051% at 25.6 mW | 0.067% at 25.0 mW | sign-off power, ir |
| Starting utilization | 53% | 53.04% | 52.96% | `make eco-check-utilization`, `make fsync8-check-utilization` |
| Outline, 3:2 | die 2.74 to 3.00 mm² (trofa_fsync8: 3.60 to 3.90) | die 2,061.12 x 1,375.92 µm (2.836 mm²) | die 2,344.80 x 1,564.92 µm (3.669 mm²) | sign-off goals |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | sign-off routing, own TopMetal2 check |
| Pin sides | carriers west, stream east, APB north | as release 1.0 | as planned, checked in CI | sign-off, `scripts/check_floorplan.py` |
| Channel density | below 70% | 42.8% upper, 47.4% lower | 59.9% upper, 59.7% lower | own channel check |
| DRC and LVS | no violation | 0 and clean | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | **25 of 30**, 19 of 20 | sign-off mutants |
| Placed cells | about 31,000 (trofa_fsync8: 72,000 planned, synthesized cells at most 1.5 times that) | 33,413 | 37,144 (29,252 synthesized) | sign-off placement, size |
| Timing models against the block, both modes | within 20 ps | 5.3 ps worst | 4.9 ps worst | `make check-models`, `make fsync8-check-models` |
| Spare gates, greatest distance from a flop | trofa_fsync8: at most 450 µm | 320 gates, 419.1 µm | 560 gates, 360.8 µm | own spare check |

## Status

Release 2.1 is **not signed off**: `trofa_fsync8` ends SIGNOFF OPEN on one
bar, the mutants, and every other check of both levels passes. Release run
r20, `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit
68fd987, rebuilt the release-1.0 database bit for bit (final DEF SHA-256
915c332b...), applied the release-1.1 ECO, built `trofa_fsync8` release
2.1 from its sources to GDS, built both levels' hand-off views and ran
every own check of both levels, in 89 minutes. It ended SIGNOFF PASS for
`trofa_fsync-eco` (figures equal to run r11), SIGNOFF OPEN for
`trofa_fsync8` (28 passed, open: mutants), every own check of both levels
passing, and `make signoff: FAIL in fsync8-signoff` for that one open row.
The commits after 68fd987 change documents, run records, the reason text
of the pending row, the tool notes and the mutant proofs, which run outside
CI and `make signoff`. CI passed in a fresh clone of 68fd987 with an empty
HOME in 18 minutes, and again at ce0b87d in 15 minutes.

Closed:
- Power: 25.02 mW on the workload at the typical corner, against 26.5 mW
  allowed and 33.08 mW in release 2.0. 538 clock gates on 3,832 flops of
  the banks that seldom load, each with release 2.0's load enable, and
  each gated unit proved equal to release 2.0's (`make
  fsync8-gate-proofs`). The flops take 14.30 mW (21.57), the clock network
  9.13 mW (9.53) and other logic 1.24 mW (1.63) (TROFA-FSYNC
  Specification, section 18).
- The clock tree with the gates: each gate stands at the centre of its
  flops with one buffer, and the tree taps it earlier by their delay.
  Insertion 1.81 to 2.12 ns in func and 2.41 ns in shift at the slow
  corner, clk_core skew 0.282 ns, crossing skew at most 0.225 ns, all
  checked in both modes at every corner. The tree was chosen on trial trees
  of the gated netlist, one of them in release 2.0's floorplan (run r18).
- Scan through the gates (stitching, the chain check and its self-test,
  shift simulation through all eight chains), timing with the clock-gating
  checks at setup +0.595 ns and hold +0.059 ns, DRC, LVS, IR drop,
  equivalence of every netlist with the gated RTL, the bench on the RTL and
  both netlists, the random-start bench, coverage 100% and 100%.
- Spare gates within 450 µm of every flop (360.8 µm, 560 gates in 28
  clusters), and the hand-off views of release 2.1 compared by the sign-off
  command.
- `trofa_fsync` stays at release 1.1, signed off as in run r11, and
  release 2.0 is rebuilt from its release commit, 148c98a.

Open, and known limitations:
- The mutant bar of `trofa_fsync8`: the sign-off command catches 25 of 30
  mutants against a bar of 26, so the level ends SIGNOFF OPEN with the bar
  listed in `signoff/pending` as a `tool:` row. The command replaces a
  mutant that its own proof shows to change no output, but it proved none
  of the five survivors so, and the project's proofs below stand in. The draw of release 2.1 set aside a mutant
  on a bank gate's test pin and drew in its place the loss of the reset of
  one slice of a write stage's `next_start`, which survives with the four
  survivors of release 2.0. Each of the five is proved at RTL, outside CI,
  to change no output in mode `func`: the two `lock_count` mutants by `make
  fsync8-lock-count-proof` (run r17), and the `cfg_req` synchronizer reset,
  lane 0's `B_MEN` and the `next_start` slice by `make
  fsync8-mutant-proofs` (run r21). Each proof also holds a task that must
  fail. The proofs take the minimum reset length and the frame-length rule
  as given, and cover neither mode `shift` nor the netlists. The bench and
  cases are locked, and no test can catch a mutant that changes no port.
- The outline moved: release 2.1's netlist is smaller by the hold
  multiplexers of the gated flops, and in release 2.0's core it would start
  at 51.95% against the 53% rule (run r18, trial 6). The die is 2,344.80 x
  1,564.92 µm (3.669 mm²) against 2,367.36 x 1,580.04 µm. The pins keep
  their edges and order, but those of the west and east edges moved by up
  to 13.9 µm, so a chip must take the new LEF and insertion table.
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
checks, proves each placed netlist equal to its RTL, proves each unit of
`trofa_fsync8` that has clock gates equal to release 2.0's and shows that
proof failing on a wrong gate enable, runs the early sign-off on each
placed design, measures the channel density of `trofa_fsync` and shows
that the eight-lane floorplan stops on channels narrowed past their
budget.

`make layout` builds the release-1.0 GDS from a clean checkout in about
three minutes, and `make check-release10-def` confirms that its final DEF
is release 1.0's, bit for bit. `make eco-sources` writes the patched copy
of the RTL, bench, model and cases (build/eco/src, from the patches in
[eco/](eco/)), and `make eco-layout` applies the ECO to the release-1.0
database and writes the release-1.1 layout. `make fsync8-sources` writes
the sources of `trofa_fsync8` (build/fsync8/src: release 1.1's with the
top renamed and eight carriers as its default, the clock-gate and bench
patches of [fsync8/](fsync8/) and the eight-carrier cases of
[tests/cases/fsync8/](tests/cases/fsync8/) with their expected beats from
the model), and `make fsync8-layout` takes it to GDS in about four minutes.
`make fsync8-power-groups FSYNC8_POWER_SIGNOFF=build/signoff/trofa_fsync8`
splits the sign-off command's workload power by group and register bank.
Release 2.0 of `trofa_fsync8`, without clock gates, is built by the same
targets from its release commit, 148c98a.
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
| `fsync8/` | Sources, clock-gate and bench patches, flow targets, hand-off, checks and proofs of `trofa_fsync8` |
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
