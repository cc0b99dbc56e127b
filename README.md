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
  placed cells, at release 1.2: a metal-only change on the routed database
  of release 1.1, which is an ECO on that of release 1.0, with 320 spare
  gates for such changes.
- `trofa_fsync8`, at release 2.2: the function of `trofa_fsync` with eight
  carriers (1,920 Mb/s) and eight SRAM macros on its own outline, for the
  full-rate receiver, with 538 clock gates on the register banks that
  seldom load, 25.02 mW on the workload (33.08 mW in release 2.0) and 560
  spare gates. Release 2.2 is a metal-only change on release 2.1's routed
  database.

This is release 1.2 and 2.2 ([doc/release_notes.rst](doc/release_notes.rst)).
Both fix a register-file reset that could hand the core a mix of two
configurations, with one spare gate and new wires on Metal1, Via1 and
Metal2. Releases 1.1 and 2.1, the databases that they change, are built at
this commit by `make eco-layout` and `make fsync8-layout`, and from their
own release commits by `git checkout 2f8acf5 && make eco-layout` and `git
checkout 68fd987 && make fsync8-layout` (`make signoff` there signs them
off). Release 2.0 is built the same way from 148c98a.

![Routed layout of trofa_fsync8](doc/layout_fsync8.png)

## Targets and results

The table compares each target of the specification with the figure that
the sign-off command or the project's own checks measured on each level's
final layout. The figures come from release run r24, `make signoff` from a
clean clone of commit 428af86, unless a row names another run. The
metal-only change left every figure of releases 1.1 (run r11) and 2.1 (run
r20) as it was, and r24 measured them again. [runs/](runs/) holds the run
table and the records.

| Target | Limit | trofa_fsync 1.2 | trofa_fsync8 2.2 | Source |
|---|---|---|---|---|
| Carriers | 6 to 8 (trofa_fsync8: 8) | 6 | 8 | bench |
| Throughput per carrier | at least 240 Mb/s (trofa_fsync8: 1,920 Mb/s in all) | 240 Mb/s, 1,440 in all | 240 Mb/s, 1,920 in all | bench run workload |
| Latency, last UW symbol to first beat | at most 36 cycles | 32 cycles (worst run) | 32 cycles (worst run) | bench, all runs |
| One beat per cycle while ready is high | also between stored frames | **not met**: 3 to 5 idle cycles between frames after a stall, 8 after one past the buffers' capacity (run r22) | **not met**: the same | bench test `drain_gaps` |
| Configuration hand-over cut by `presetn` | old set or whole new set | met at 56 reset offsets (releases 1.1 and 2.1 failed at 4 and 5) | met at 56 offsets | bench case `reset_handshake` (run r22) |
| Workload power, typical corner | trofa_fsync8: at most 26.5 mW | 25.6 mW (no limit) | 25.02 mW (release 2.0: 33.08) | sign-off power |
| clk_core setup, slow corner, 5% OCV | 8.333 ns, 250 ps uncertainty | +0.538 ns | +0.595 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 50 ps uncertainty | +0.044 ns (shift, fast) | +0.059 ns (func, fast) | sign-off slack |
| Setup in shift, slow | 40 ns | +17.21 ns | +17.22 ns | sign-off slack |
| Insertion delay from the clk_core pin | at most 2.7 ns | 1.45 to 1.79 ns (func, slow), 2.09 ns in shift | 1.81 to 2.12 ns (func, slow), 2.41 ns in shift | `make eco12-checks`, `make fsync8-eco22-checks` |
| Skew within a domain | at most 0.6 ns | 0.340 ns (clk_core, slow) | 0.282 ns (clk_core, slow) | the same |
| Skew clk_core to divided clocks at crossings | at most 0.6 ns | 0.163 / 0.100 / 0.067 ns (slow / typical / fast) | 0.225 / 0.127 / 0.107 ns | the same |
| Divided clocks in fixed phase | after reset and scan shift | 46 of 46 trials, final netlist | 46 of 46 trials, final netlist | the same |
| Input delay, carriers and ready | 3.75 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Output delay, stream | 4.2 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| APB input and output delay | 8 ns | in the SDC, met | in the SDC, met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% | 0.051% at 25.6 mW | 0.067% at 25.0 mW | sign-off power, ir |
| Starting utilization | 53% | 53.02% | 52.98% | `make eco12-checks`, `make fsync8-eco22-checks` |
| Outline, 3:2 | die 2.74 to 3.00 mm² (trofa_fsync8: 3.60 to 3.90) | die 2,061.12 x 1,375.92 µm (2.836 mm²) | die 2,344.80 x 1,564.92 µm (3.669 mm²) | sign-off goals |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 shape | no TopMetal2 shape | sign-off routing, own TopMetal2 check |
| Pin sides | carriers west, stream east, APB north | as release 1.0 | as planned, checked in CI | sign-off, `scripts/check_floorplan.py` |
| Channel density | below 70% | 42.8% upper, 47.4% lower | 59.9% upper, 59.7% lower | own channel check |
| DRC and LVS | no violation | 0 and clean | 0 and clean | sign-off drc, lvs |
| Lines and branches covered | at least 90% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | **25 of 30**, 19 of 20 | sign-off mutants |
| Placed cells | about 31,000 (trofa_fsync8: 72,000 planned, synthesized cells at most 1.5 times that) | 33,413 | 37,144 (29,252 synthesized) | sign-off placement, size |
| Timing models against the block, both modes | within 20 ps | 5.3 ps worst | 4.9 ps worst | the same |
| Spare gates, greatest distance from a flop | trofa_fsync8: at most 450 µm | 320 gates, 419.1 µm, one used | 560 gates, 360.8 µm, one used | own spare check |
| Metal-only change | layers above the change kept | masks Metal1, Via1, Metal2; 4 nets changed and 4 rerouted | the same | sign-off frozen, `scripts/mask_diff.py` (run r23) |

## Status

Release 1.2 of `trofa_fsync` is **signed off**, and release 2.2 of
`trofa_fsync8` is **not**: it ends SIGNOFF OPEN on one bar, the mutants,
and every other check of both levels passes. Release run r24, `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 428af86, rebuilt the
release-1.0 database bit for bit (final DEF SHA-256 915c332b...), applied
the release-1.1 ECO and the release-1.2 metal-only change, built
`trofa_fsync8` release 2.1 to GDS and applied release 2.2, built both
levels' hand-off views and ran every own check of both levels, in
106 minutes. It ended SIGNOFF PASS for `trofa_fsync-eco12` (30
passed), SIGNOFF OPEN for `trofa_fsync8-eco22` (29 passed, open: mutants), and `make signoff: FAIL in fsync8-signoff` for
that one open row. CI passed in a fresh clone of 428af86 with an empty HOME
in 14 minutes, and again at f105c4c in 24 minutes on a busier machine. The commits after 428af86 add run records, this README and
the patches and layout steps of releases 1.3 and 2.3, which are in
development and run neither in `make signoff` nor in CI.

Closed:
- The configuration hand-over under a register-file reset (fault F1 of
  TROFA-FSYNC Design Review, section 7): the holding register loads only
  outside the register file's reset, so a `presetn` in any phase of a
  handshake leaves the core with its old set or the whole carried set, and
  the reset values follow. The bench case `reset_handshake` fails on
  releases 1.1 and 2.1 at 4 and 5 of its 56 reset offsets and passes on
  1.2 and 2.2, on the RTL and both netlists, and `reset_idle` covers a
  reset far from any handshake (run r22).
- The change is metal-only on both levels: one spare `sg13g2_a21o_1` of the
  register-file cluster, four nets changed and four rerouted, new wires on
  Metal1, Via1 and Metal2 alone, every cell, the clock tree, the ports,
  pins, outline and the layers from Via2 up kept, as the sign-off command's
  frozen check and the masks read from the GDS show (TROFA-FSYNC
  Specification, section 19, and run r23). TROFA-FSYNC Integration, section
  8, gives the procedure, whose scratch routing session holds every other
  net.
- Equivalence of both final netlists with the patched RTL, every timing,
  layout, DRC and LVS check, the own checks of releases 1.1 and 2.1 on the
  new layouts, and the hand-off views (LEF, SDC and insertion tables as
  before; Liberty within 0.04 ns).

Open, and known limitations:
- Fault F2: after `m_axis_tready` has been low, the stream idles 3 to 5
  cycles between stored frames (8 after a stall past the buffers'
  capacity), against one beat per cycle while ready is high: about 1% of
  the drain rate at L = 256 and 5% at L = 64 (TROFA-FSYNC Interface,
  section 8, run r22).
- Releases 1.3 and 2.3, which remove F2, are in development and not
  released. The aligner prepares the next release while a frame drains. On
  `trofa_fsync` the ECO on release 1.2's database reaches setup +0.453 ns,
  hold +0.045 ns and 53.82% starting utilization, and the bench test
  `drain_gaps` idles no cycle in any scenario on the RTL and both netlists,
  but a new mutant survives in the aligner's cut compare (25 of 30 caught,
  26 needed), and the layout, DRC, LVS and own checks have not run on it
  (run r25). On `trofa_fsync8` a new layout in release 2.2's floorplan
  keeps its outline, pins, macros, clock root and spares, reaches setup
  +0.571 ns, hold +0.050 ns and 25.24 mW with no gap in `drain_gaps`, but
  one bank's clock pins see 172 ps of slew against 150, the start
  utilization is 54.01% against 52 to 54%, and 24 of 30 mutants are
  caught (run r26).
- The mutant bar of `trofa_fsync8`: the sign-off command catches 25 of 30
  mutants against a bar of 26 in release 2.2's draw, the same five
  survivors as release 2.1's, so the level ends SIGNOFF OPEN with the bar
  listed in `signoff/pending` as a `tool:` row. The command replaces a
  mutant that its own proof shows to change no output, but it proved none
  of the five so, and the project's proofs stand in: the two
  `lock_count` mutants by `make fsync8-lock-count-proof` (run r17), and the
  `cfg_req` synchronizer reset, lane 0's `B_MEN` and the `next_start`
  slice by `make fsync8-mutant-proofs` (run r21), each with a task that
  must fail. The proofs take the minimum reset length and the
  frame-length rule as given, and cover neither mode `shift` nor the
  netlists. The bench and cases are locked, and no test can catch a
  mutant that changes no port.
- The outline of release 2.1 moved: its netlist is smaller by the hold
  multiplexers of the gated flops, and in release 2.0's core it would
  start at 51.95% against the 53% rule (run r18, trial 6). The die is
  2,344.80 x 1,564.92 µm (3.669 mm²) against 2,367.36 x 1,580.04 µm, and
  the west and east pins moved by up to 13.9 µm.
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
release 1.0, for the patched copy of release 1.2 and for `trofa_fsync8` at
release 2.2,
runs the release-1.0 bench from 12 random start states in the simulator,
takes both levels through global placement with their floorplan and scan
checks, proves each placed netlist equal to its RTL, proves each unit of
`trofa_fsync8` that has clock gates equal to its ungated copy (release
1.2's) and shows that proof failing on a wrong gate enable, runs the early sign-off on each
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
masks that it changes.
`make fsync8-power-groups FSYNC8_POWER_SIGNOFF=build/signoff/trofa_fsync8`
splits the sign-off command's workload power by group and register bank.
Release 2.0 of `trofa_fsync8`, without clock gates, is built by the same
targets from its release commit, 148c98a.
`make signoff` does all of it, builds both levels' hand-off views, runs the
sign-off command with `signoff/trofa_fsync_eco12.toml` and with
`signoff/trofa_fsync8_eco22.toml`, runs every own check of both levels and
ends PASS only if all of them pass (106 minutes in run r24). `make signoff-1.0` signs off the release-1.0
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
| `eco13/` | Patches and layout steps of releases 1.3 and 2.3, in development |
| `fsync8/` | Sources, clock-gate and bench patches, flow targets, hand-off, checks and proofs of `trofa_fsync8` |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Test inputs and expected beats written by the project; `fsync8/` holds the eight-carrier scenarios, `release13/` and `release23/` those of the drain test |
| `constraints/` | SDC of modes `func` and `shift`, shared by both levels |
| `flow/` | Floorplan, regions, power grid, scan, clock tree, routing, ECO stages and hand-off scripts; `flow/fsync8/` holds the settings and hooks of `trofa_fsync8` |
| `scripts/` | The project's own checks |
| `sim/` | Divided-clock phase, four-state reset and scan shift simulations |
| `signoff/` | Sign-off configurations of each release of both levels, and the specification's limits |
| `handoff/` | Committed hand-off views of `trofa_fsync` 1.2, and of `trofa_fsync8` 2.2 in their own folder, generated by make |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and run records |
| `tools/` | Tool-specific scripts and their notes |
