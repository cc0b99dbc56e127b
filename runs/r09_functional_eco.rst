=====================================
r09 Release 1.1 ECO on the 1.0 Layout
=====================================

Run r09 applied the functional change of release 1.1 and the spare cells to
the routed layout of release 1.0 with ``make eco-layout``, on eight threads.
The patched RTL was synthesized as the flow does and compared with the routed
layout endpoint by endpoint (register inputs, SRAM inputs and outputs). Of
5,401 registers, 1,014 have a new next state and six are new (the flops
``u_aligner.far_q``). The changed registers are in the aligner's read-steering
loop (``rd_ptr_q``, ``rd_word_q``, ``rd_fn_q``, ``rd_known_q``,
``rec_rd_ptr_q`` and the lane decisions) and in every write stage, where the
frame-start rule reaches all registers loaded at a frame start
(``rec_entries``, ``partial``, ``payload_count``, ``wr_fn`` and the drop
counters). The run was made twice, first with whole cones and then with the
smallest patch that the cone step could prove.

1 First Attempt: Whole Cones
============================

The first attempt copied the fan-in cone of every changed register from the
patched netlist, back to layout nets with the same simulated values and
dependencies: 3,572 gates. The sweep then removed 3,024 gates of the old
cones. It passed every layout, timing and logic check of the ECO
configuration, with these figures.

.. code-block:: text

   Cells added                          4310
     copied cone gates                  3473
     spare gates and ties                400
     new registers, repair               437
   Cells removed                        3024
   Cells resized                           0
   Cells moved                             0
   Nets rerouted                        7344

A production ECO would not rebuild 170 registers a lane for a change of two
gates on ``begin_frame`` and ``drop_frame``, so the cone step was rewritten.

2 Smallest Patch
================

The cone step now looks for change points: layout nets that, driven by a copy
of a patched net, give every gate behind them its new function in place. A
pair of a patched net and a layout net is a candidate where their simulated
values agree on all start values on which no changed endpoint behind them
differs. Each candidate is tried by simulating the layout with the layout net
driven as the patched one, and is kept when it corrects at least two endpoints
and spoils none. Endpoints that no change point corrects get their own cones.
Every copy stops at layout nets of the same function, preferring the net that
the 1.0 netlist's own gate drives, and at the complement of such a net (one
inverter). The start values come in blocks in which the bits of one index of
every bus share a value, exactly or with a few flips, since uniform values
almost never meet the 13-bit compare of a symbol count with the next frame
start. There are 65,536 values, and a net matches only where both values
occur at least 96 times.

Simulation alone was not enough. The first layout of the change-point patch
(618 copied gates, 115 swept) passed the search's own values, but the
project's check of the final netlist found 8 endpoints (``rd_fn_q``) wrong in
1 to 3 of 65,536 values of another seed. The search was then tried on the
values of further seeds and searched again until none failed, which gave 668
copied gates and 165 swept. That layout passed three more seeds and failed a
fourth at one endpoint, and the equivalence check of the sign-off
configuration failed it at 68 points in the aligner (all of ``rd_ptr_q``,
``rd_word_q[*][0]`` and two bits of ``rd_fn_q``), as did the workload test of
the power check. The aligner's change points were right on every simulated
value and wrong in rare states that no simulated value reached (the first
counterexample has a release made, ``have_release_q`` high, and every
``far_q`` low). The cone step now proves its edited netlist equal to the patched
netlist with ABC's combinational check (the registers, ports and SRAM
outputs as common inputs, every endpoint as an output). A counterexample is
simulated in both netlists, and each group of endpoints that it upsets (the
unit and first index, which in the aligner is the lane) then takes no change
points. Barring one change point at a time did not converge: after each
counterexample the search found another candidate for the same endpoints. All
six aligner lanes were barred in turn, and the sixth search was proved equal.

.. code-block:: text

   Endpoints changed against the 1.0 layout       1014
     of which equal in value, other support        133
   Change points                                    13
   Endpoints corrected by change points            797
   Endpoints given their own cone                  217
   Gates copied from the patched netlist          1248
   New flops                                         6
   Layout gates left without loads                 878
   Groups whose change points failed, and which take none:
     aligner[0] to aligner[5]

The change points are the ``begin_frame`` and ``drop_frame`` nets of each
write stage (two in lane 3, where synthesis had split the first). The write
stages take 141 copied gates in all, 21 to 31 a lane, which is the 8-bit
subtract and the two gates of the RTL change. The aligner takes 1,107, since
each of its 217 changed endpoints gets its own cone.

3 Check of the Final Netlist
============================

``make eco-check`` simulates the final layout netlist against the patched
synthesized netlist on four seeds that the search did not use, and proves the
two equal on a fifth run. It passed on this run. On a copy of the final
netlist with one input of a copied gate moved to the same bit of another lane
(``u_aligner/rd_fn_q[1][7]`` for ``rd_fn_q[0][7]``), not committed, it failed.

.. code-block:: text

   functional_patch check: 5597 endpoints compared on 65536 values of seed 2, 8 scan outputs left out
     differs: g_lane[0].u_writer/busy (2 of 65536 values differ)
     differs: g_lane[0].u_writer/chained (2 of 65536 values differ)
   functional_patch check: FAIL, 24 endpoints differ, 0 registers unmatched

Note the count of values that differ. The write stages' frame-start rule is
reached in a few values of each seed only, so the simulation is thin there,
and the proof carries the check.

4 Layout
========

The stage is split into steps that each save a database: the patch, spares,
repair on placement parasitics and placement (``eco_placed.odb``), the
incremental route (``5_route.odb``), the repair of the release-1.0 ECO stage
(``5_eco.odb``) and the final database and GDS. Stamps of each step's inputs
restart a run at the first step that changed. A change of the route script
alone reran the route, the repair and the final step, and gave a DEF and a
netlist bit-identical to those of the full run. The router's session of edits
cannot span two runs, so the route step opens a session, takes each listed net
off one of its pins and puts it back, which marks it for the incremental
route, and removes its wires. The global route then routed 1,434 nets, and
the wiring check found no open.

Start cells stayed locked through the placement, and the release-1.0 repair
stage (``flow/eco.tcl``, unchanged) again found nothing to repair. The six new
flops are scan flops, each clocked from a clk_core leaf with fewer than eight
loads and stitched in ahead of an aligner register whose chain predecessor is
an aligner register, so no chain changes its clock or its ends.

.. code-block:: text

   Cells added                          1853
     copied cone gates                  1244
     spare gates and ties                400
     new registers, repair               209
   Cells removed                         878
     swept dead gates                    878
     removed by repair                     0
   Cells resized                           0
   Cells moved                             0
   Nets rerouted                        2972

Four copied buffers were taken out by the repair on placement parasitics,
hence 1,244 against 1,248. The spare cells are the 320 gates in 16 clusters
with 80 tie cells of the first attempt. The greatest distance from any flop
to the centre of its nearest cluster is still 419.1 µm (Manhattan), from
``u_aligner.rec_entries_q[4][61]`` to the clock-split cluster, as measured by
``scripts/spare_distance.py`` on the final DEF. With the spares the channels
stand at 42.8% (upper) and 47.4% (lower) against 70%.

5 Results
=========

The table compares the sign-off figures of release 1.0 (run r07) with those
of both ECO layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r07)
     - Whole cones
     - Smallest patch
   * - Placed cells
     - 32,438
     - 33,724
     - 33,413
   * - Cell area (µm²)
     - 620,278
     - 633,414
     - 629,138
   * - Setup slack, func slow, typical, fast (ns)
     - +0.540, +2.382, +3.079
     - +0.542, +2.381, +3.041
     - +0.538, +2.381, +3.079
   * - Setup slack, shift slow, typical, fast (ns)
     - +17.207, -, -
     - +17.217, +18.211, +18.775
     - +17.206, +18.212, +18.789
   * - Hold slack, func slow, typical, fast (ns)
     - +0.174, +0.107, +0.045
     - +0.180, +0.106, +0.056
     - +0.174, +0.107, +0.045
   * - Hold slack, shift slow, typical, fast (ns)
     - +0.313, +0.150, +0.042
     - +0.309, +0.154, +0.045
     - +0.304, +0.152, +0.044
   * - Slack of rd_fn and rd_known into the write stages, slow, fast (ns)
     - no such path
     - +1.662, +5.476 setup, +1.669, +0.649 hold
     - +1.668, +5.477 setup, +1.548, +0.598 hold
   * - Power on the workload
     - 25.6 mW
     - 25.7 mW
     - 25.6 mW
   * - Static IR drop
     - 0.049%
     - 0.051%
     - 0.051%
   * - Routing DRC
     - 0
     - 0
     - 0
   * - Cells added, removed (sign-off)
     - -
     - 4,309, 3,024
     - 1,853, 878
   * - Cells resized, moved (sign-off)
     - -
     - 0, 0
     - 0, 0
   * - Nets rerouted (sign-off)
     - -
     - 10,367
     - 3,837

The smallest patch was checked in runs with ``--only``, each in its own
folder: frozen, equiv, rtl, structure and crossings; slack, electrical,
clocks, sdc, constrained and exceptions; placement, macros, grid, routing,
antenna, power and ir; drc and lvs; corners, parasitics, size and goals. The
goals were also run with frozen, which gives the figures of the change.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  lvs          10 of 10 items passed
   ERROR goals        8 of 12 items passed

The rtl check proved all but 24 of 18,153 compare points, which rest on random
cycles as in release 1.0 (the correlators' ``hit`` registers). The goals on
the size of the change passed. The four that failed are the locked bench and
die-area goals, whose figures come from the bench and the placement groups
and were not in that run. The power check ran the workload test on the final
netlist; on the 668-gate layout it had failed at start-up, with the same
fault as the failed equivalence points.

6 Goals on the Size of the Change
=================================

The goals of the first attempt were written from its cones before its first
run: 3,572 copied gates, 6 flops, 330 spare gates and 75 ties (320 and 80
later), and 700 cells for repair gave at least 3,983 cells added, and 3,024
removed. Fill was then taken to be rebuilt around every added and removed
cell, which set the upper bounds at 25,000 added, 24,000 removed, 8,000
resized and 15,000 nets rerouted, with at least 3,572 nets.

The goals of the smallest patch were first written from the cone step of the
change-point search alone, before its first layout run: 618 copied gates, 6
flops, 115 swept gates and 1,137 touched nets. They gave 1,024 to 1,724 cells
added, 115 to 175 removed, at most 50 resized and none moved, and 1,137 to
2,810 nets rerouted. That search failed the check and the equivalence check
described above, so the goals were written again from the cone step of the
proved search, before its layout run and with the same allowances: 1,248 copied
gates, 6 flops, 320 spare gates and 80 ties, and 700 cells for repair give
1,654 to 2,354 cells added. The 878 swept gates and 60 for antenna diodes and
repair give 878 to 938 removed. At most 50 cells may be resized and none
moved. The patch touches 2,423 nets and the spares' ties and new flops' links
104 more; the first attempt rerouted 1.64 times the nets that it touched, so
2,423 to 5,000 nets may be rerouted. Sign-off counts no fill in these figures.

7 Not Run
=========

The bench, coverage and mutants of the patched design, and the bench goals of
the configuration, belong to a separate bench run. The hand-off views and the
project's own checks on the ECO layout (insertion delay and skew, divided-clock
phase, four-state reset and scan shift simulations) were not rerun on this
layout; they follow ``make handoff handoff-views eco-checks``. No whole
sign-off was run. The search's simulation is thin on the write stages'
frame-start rule, as noted above; the proof and the equivalence check of the
configuration cover it.

Release run r11 later ran all of these on the same layout, bit for bit
(final DEF SHA-256 802f6a71...), and every one passed.
