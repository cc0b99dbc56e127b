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

- `trofa_fsync`, six carriers (1,440 Mb/s), six SRAM macros and 35,459
  placed cells, at release 1.3: an all-layer ECO on the routed database of
  release 1.2, which is a metal-only change on release 1.1, itself an ECO
  on release 1.0, with 320 spare gates for such changes.
- `trofa_fsync8`, at release 2.3: the function of `trofa_fsync` with eight
  carriers (1,920 Mb/s) and eight SRAM macros on its own outline, for the
  full-rate receiver, with 554 clock gates on the register banks that
  seldom load, 25.38 mW on the workload (33.08 mW in release 2.0) and 560
  spare gates. Release 2.3 is a new layout in release 2.2's floorplan.

This is release 1.3 and 2.3 ([doc/release_notes.rst](doc/release_notes.rst)).
Both drain stored frames back to back: after `m_axis_tready` has been low,
the next frame's first beat follows the last beat of the frame before it,
where releases 1.2 and 2.2 idled 3 to 8 cycles. Releases 1.2 and 2.2 are
built at this commit by `make eco12-layout` and `make fsync8-eco22-layout`,
and from their release commit by `git checkout 428af86 && make signoff`.
Releases 1.1, 2.1 and 2.0 are built the same way from 2f8acf5, 68fd987 and
148c98a.

![Routed layout of trofa_fsync8](doc/layout_fsync8.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured on each level's
final layout. The figures come from release run r32, `make signoff` from a
clean clone of the release commit 5b65b17, which gave again the figures of
release run r30 (commit 956a329) and of the development runs r27 (release
2.3), r28 (release 1.3), r29 and r31 (bench cases), unless a row names
another run. [runs/](runs/) holds the run table
and the records.

| Target | Limit | trofa_fsync 1.3 | trofa_fsync8 2.3 | Source |
|---|---|---|---|---|
| Carriers | 6 to 8 (trofa_fsync8: 8) | 6 | 8 | bench |
| Throughput per carrier | at least 240 Mb/s (trofa_fsync8: 1,920 Mb/s in all) | 240 Mb/s, 1,440 in all | 240 Mb/s, 1,920 in all | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | 32 cycles (worst run) | bench, all runs |
| One beat per cycle while ready is high | also between stored frames | met: 0 idle cycles in all 11 scenarios (releases 1.2 and 2.2: up to 8, runs r22 and r31) | met: the same | bench test `drain_gaps` |
| Configuration hand-over cut by `presetn` | old set or whole new set | met at 56 reset offsets | met at 56 offsets | bench case `reset_handshake` |
| Workload power, typical corner | trofa_fsync8: at most 26.5 mW | 26.21 mW (no limit) | 25.38 mW (release 2.0: 33.08) | sign-off power |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty; +0.3 ns floor for these releases | +0.453 ns | +0.608 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.045 ns | +0.051 ns (func, fast) | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.455 to 1.811 ns (func, slow), 2.108 ns in shift | 1.749 to 2.003 ns (func, slow), 2.424 ns in shift | `make eco13-checks`, `make fsync8-eco23-checks` |
| Skew within a domain | at most 0.6 ns | 0.356 ns (clk_core, slow) | 0.253 ns (clk_core, slow) | the same |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.155 / 0.100 / 0.069 ns (slow / typical / fast) | 0.263 ns (slow) | the same |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials, final netlist | 46 of 46 trials, final netlist | the same |
| Clock-pin slew, typical | at most 150 ps | within | 100.45 ps (172.4 before the bank-buffer rule, run r26) | sign-off clocks |
| Input and output delays | 3.75 ns in, 4.2 ns out, 8 ns APB | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.05% | 0.047% | sign-off ir |
| Starting utilization | 53% | 53.82% of release 1.0's core | 53.76% (netlist); **54.01%** counting spares and ties, over the own check's 54% | `make eco13-checks`, `make fsync8-eco23-checks` |
| Outline, 3:2 | die 2.74 to 3.00 mm² (trofa_fsync8: 3.60 to 3.90) | die 2,061.12 x 1,375.92 µm (2.836 mm²) | die 2,344.80 x 1,564.92 µm (3.669 mm²), release 2.2's | sign-off goals |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | sign-off routing, own TopMetal2 check |
| Pin sides | carriers west, stream east, APB north | as release 1.0 | as release 2.2 | sign-off, `scripts/floorplan_match.py` |
| Channel density | below 70% | 42.8% upper, 47.4% lower | 60.1% upper, 60.3% lower | own channel check |
| DRC and LVS | no violation | 0 and clean | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants (runs r29 and r31) |
| Placed cells | about 31,000 (trofa_fsync8: 72,000 planned, synthesized cells at most 1.5 times that) | 35,459 | 39,710 (31,568 synthesized) | sign-off placement, size |
| Size of the ECO | goals of the configuration | 3,444 cells added, 1,398 removed, 55 resized, 22 moved, 7,423 nets rerouted | new layout | sign-off goals, frozen |
| Timing models against the block, both modes | within 20 ps | 5.5 ps worst | 4.9 ps worst | the same |
| Spare gates, greatest distance from a flop | trofa_fsync8: at most 450 µm | 320 gates, 419.1 µm | 560 gates, 359.0 µm | own spare check |

## Status

Releases 1.3 of `trofa_fsync` and 2.3 of `trofa_fsync8` are **signed off**:
release run r32, `make signoff SIGNOFF_ARGS=--record` from a clean clone of
the release commit 5b65b17, ended SIGNOFF PASS for `trofa_fsync-eco13`
and for `trofa_fsync8-eco23` (30 checks passed each) in 133 minutes. It
rebuilt every release of both levels bit for bit (release 1.0's final DEF
SHA-256 915c332b..., release 2.1's a091a10f..., every DEF and final
netlist as in run r30; the GDS files differ only in their date records).
Every own check passed but one, the floorplan utilization of release 2.3
(below), so the run ends `make signoff: FAIL in fsync8-eco23-checks`. CI
passed in a fresh clone of 5b65b17 with an empty HOME in 29 minutes,
beside the release run, and again at 860ed6a in 17 minutes. The release commit adds to release run r30's
(956a329) the scenario `drain_lead_cut_rev`, the cut-word probe and the
probe cases (run r31); the RTL and layouts are unchanged. The commits
after 5b65b17 add run records and this README.

Closed:
- Fault F2 of TROFA-FSYNC Design Review, section 7: the stream idled 3 to 8
  cycles between stored frames after `m_axis_tready` had been low. The
  aligner now prepares the next release while a frame drains (TROFA-FSYNC
  Specification, section 20). The bench test `drain_gaps` fails on any
  idle cycle in which ready is high and a releasable frame is stored. Its
  eleven scenarios fail on releases 1.2 and 2.2 with largest gaps of 5, 5,
  5, 8, 8, 6, 5, 5, 5, 6 and 5 cycles (runs r22, r29 and r31), and all give
  0 on the RTL and final netlists of releases 1.3 and 2.3 (runs r29 to
  r31).
  Latency stays at 32 cycles in the worst run, and the expected beats of
  every case are unchanged.
- The mutant bars: two new bench scenarios catch the surviving mutants of
  the new cut logic, so each level catches 26 of 30 and 19 of 20, and
  `trofa_fsync8` meets the bar that releases 2.1 and 2.2 missed (run r29).
- The cut-word compare on every lane: `drain_lead_cut_rev` has the highest
  lane wait at word 0 of a cut frame, and `make eco13-cut-probe` and
  `make fsync8-eco23-cut-probe` (in CI and `make signoff`) show the bench
  failing with the compare forced true on any one lane; before, lane 5 and
  lane 7 passed (run r31).
- Release 1.3 as an all-layer ECO on release 1.2's database, with the
  ports, pins, outline, kept placement, clock tree, spare clusters and
  release 1.2's spare wiring held (runs r25 and r28), and release 2.3 in
  release 2.2's floorplan with the clock-pin slew of a wide bank mended
  by a stronger bank buffer (run r27). Releases 1.0 and 2.1 still rebuild
  bit for bit.
- Scan chains take the new flops and pass the chain check through every
  chain, and the chain check now has a self-test, which finds a chain
  tied off in either level's final netlist (run r30).

Open, and known limitations:
- Release 2.3's floorplan counts 54.01% utilization with every cell, spares
  and tie cells included, against the 54% that `scripts/check_floorplan.py`
  allows, so `make fsync8-eco23-checks` fails on that line. The synthesized
  netlist with scan flops gives 53.76%. The outline is release 2.2's, kept
  while the aligner grew (run r27).
- The mutant bar of release 2.2 stays open in `signoff/pending` as a
  `tool:` row: 25 of 30 caught, with five survivors that change no output
  and that the command proves none equivalent, as in release 2.1. Run
  again, it gave the same result (runs r29 and r31).
- The bench never has `at_cut` end a frame: forced false on a lane, the
  compare passes the bench, and no case that exercises it was found. Of
  the `empty_cut` faults only a count of 2 read as empty in the first lane
  of a restarted set is tested (runs r29 and r31).
- The model judges a unique word up to three symbols before the RTL does.
  Where a carrier's fade starts in those symbols, the RTL locks again one
  frame later than the model, so two probe cases of each level
  (`tests/cases/probes`, a cut of zero words) fail against the model:
  `make eco13-drain-probe` and `make fsync8-eco23-drain-probe` fail, and
  are outside CI and `make signoff`. The RTL's flywheel is unchanged since
  release 1.0 and its stream stays in order; the model was not changed
  (run r31). The same probes show releases 1.2 and 2.2 sending a frame
  without a carrier whose cut counts zero words, where the model and
  releases 1.3 and 2.3 send its empty beat.
- The timing models of both levels keep nominal delays, with the 5% OCV in
  their setup and hold only (TROFA-FSYNC Integration, section 7.1).
- The limitations of release 1.1 stand for `trofa_fsync`: the ECOs copy
  whole register cones in the aligner (runs r09 and r25), the trickle case
  has a 21-cycle margin in the model, and its placed count, 35,459, is
  about 14% above the planned 31,000.

Release 1.0 stays frozen: `rtl/` and `tb/` hold its RTL and bench, and the
flow rebuilds its routed database bit for bit. `make signoff-1.0` signs
that database off with its own configuration, `signoff/trofa_fsync.toml`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, checks the generated test cases, runs
the patched model's tests of release 1.3, runs the testbench with coverage
and mutants through the sign-off command for release 1.0, for the patched
copy of release 1.3 and for `trofa_fsync8` at release 2.3, runs the
release-1.0 bench from 12 random start states in the simulator,
takes both levels through global placement with their floorplan and scan
checks, proves each placed netlist equal to its RTL, proves each unit of
`trofa_fsync8` that has clock gates equal to its ungated copy (release
1.3's) and shows that proof failing on a wrong gate enable, runs the
bench of releases 1.3 and 2.3 with the cut-word compare forced on each lane
(`make eco13-cut-probe`, `make fsync8-eco23-cut-probe`), runs the early sign-off on each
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
`make eco12-layout` and `make fsync8-eco22-layout` apply the metal-only
change of releases 1.2 and 2.2 to those databases (sources from
[eco12/](eco12/), build/eco12 and build/fsync8/eco22), and report the
masks that it changes. `make eco13-layout` applies release 1.3's all-layer
ECO to release 1.2's database (build/eco13), and `make fsync8-eco23-layout`
lays out release 2.3 in release 2.2's floorplan (build/fsync8/eco23), from
the patches and cases of [eco13/](eco13/) and
[tests/cases/release13/](tests/cases/release13/) and `release23/`.
`make eco13-drain-probe` and `make fsync8-eco23-drain-probe` run the probe
scenarios of [tests/cases/probes/](tests/cases/probes/) in the drain test
against the model; they fail today (Status, Open).
`make fsync8-power-groups FSYNC8_POWER_SIGNOFF=build/signoff/trofa_fsync8`
splits the sign-off command's workload power by group and register bank.
Release 2.0 of `trofa_fsync8`, without clock gates, is built by the same
targets from its release commit, 148c98a.
`make signoff` does all of it, builds both levels' hand-off views, runs the
sign-off command with `signoff/trofa_fsync_eco13.toml` and with
`signoff/trofa_fsync8_eco23.toml`, runs every own check of both levels and
ends PASS only if all of them pass (133 minutes in run r32, beside CI). `make signoff-1.0` signs off the release-1.0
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
| `eco12/` | RTL and bench patches of releases 1.2 and 2.2, their sources and own checks |
| `eco13/` | RTL, model, bench and gating patches of releases 1.3 and 2.3, their layout steps and own checks |
| `fsync8/` | Sources, clock-gate and bench patches, flow targets, hand-off, checks and proofs of `trofa_fsync8` |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project; `fsync8/` holds the eight-carrier scenarios, `release13/` and `release23/` those of the drain test, `probes/` the probe scenarios outside the bench's list |
| `constraints/` | SDC of modes `func` and `shift`, shared by both levels |
| `flow/` | Floorplan, regions, power grid, scan, clock tree, routing, ECO stages and hand-off scripts; `flow/fsync8/` holds the settings and hooks of `trofa_fsync8` |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configurations of each release of both levels, and the specification's limits |
| `handoff/` | Committed hand-off views of `trofa_fsync` 1.3, and of `trofa_fsync8` 2.3 in their own folder, generated by make |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
