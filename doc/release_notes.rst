.. ----------------------------------------------------------------------------
.. release_notes.rst  Release notes of the hardened block
.. ----------------------------------------------------------------------------

=============================
TROFA-FSYNC Release Notes
=============================

-----------------------
1 Releases 1.5 and 2.5
-----------------------

Releases 1.5 of ``trofa_fsync`` and 2.5 of ``trofa_fsync8`` fix fault F4
of TROFA-FSYNC Design Review: at frame lengths above 2,065 symbols,
carriers that locked one frame apart at a start could leave every carrier
dropping one frame in each frame time, with no frame sent until the 64th
drop in succession resynchronized the block. A lane whose head frame has
nothing stored, while its write stage is idle past that frame's start, has
dropped the frame and no longer holds its release (TROFA-FSYNC
Specification, section 4.2). Each level takes the change as an all-layer
ECO on its released routed database: every kept cell stays in place but a
few that the routed repair moved, and the clock tree, ports, pins and
outline are those of releases 1.4 and 2.4. Releases 1.4 and 2.4 are built
at this release by ``make eco14-layout`` and ``make fsync8-eco24-layout``,
as the start of its ECOs, and from their release commit, ed5ea34.

1.1 Changes
~~~~~~~~~~~

- ``fsync_writer`` has a new output ``past_head``: no frame is being
  written and the next frame number leads the aligner's ``rd_fn`` by 1 to
  127. ``fsync_aligner`` registers it (``past_head_q``), registers each
  lane's move of ``rd_fn`` (``moving_q``), and lets a lane with nothing
  stored at that head pass the release in a register of its own
  (``dropped_q``) beside ``qualify_q`` (``eco15/rtl.patch``, and
  ``eco15/top.patch`` or ``eco15/top8.patch`` for each level's top). The
  model takes the same rule (``eco15/model.patch``).
- The bench test ``staggered_lock`` (``eco15/tb.patch``) starts two
  carriers one frame time before the others at L from 2,066 to 4,095, each
  carrier once the one that drops a frame, and lets carrier 3 join a
  running stream ahead of the others. From the second frame after the last
  lock every frame must carry every carrier and no drop may be counted. On
  releases 1.4 and 2.4, 7 and 8 of the 9 cases fail, and none on releases
  1.5 and 2.5 (run r36).
- The ECO flow clocks a new register only from a leaf with no clock gate
  above it but the core clock gate, so that no new register of
  ``trofa_fsync8`` hangs on a bank gate's branch.
- ``trofa_fsync`` release 1.5: 244 cells added (154 copied gates, 18
  flops, 6 clock leaves and 66 repair cells) and 6 removed on release
  1.4's layout, 20 resized and 8 moved by the routed repair, 1,721 nets
  rerouted, 35,724 placed cells. Setup +0.316 ns, hold +0.045 ns, 26.38 mW
  on the workload (run r37).
- ``trofa_fsync8`` release 2.5: 462 cells added (323 copied gates, 24
  flops, 4 clock leaves and 111 repair cells) and 78 removed on release
  2.4's layout, 9 resized and 1 moved by the routed repair, 1,158 nets
  rerouted, 40,137 placed cells. Setup +0.608 ns, hold +0.051 ns,
  25.61 mW on the workload (limit 26.5 mW; run r37).
- Hand-off views come from releases 1.5 and 2.5. The LEFs are unchanged;
  the Liberty views, SDC files and insertion tables changed (TROFA-FSYNC
  Integration, section 8.3).
- A chip built on the base layers of release 1.4 or 2.4 cannot take these
  releases on metal masks.

1.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- The carrier that drops the frame after its cut one at a start, or the
  carriers that a joining one makes cut and drop, count one or two drops,
  and the frame that they dropped is sent flagged degraded (TROFA-FSYNC
  Interface, section 4.4).
- The limitations of releases 1.4 and 2.4 stand. Release 2.5 keeps release
  2.3's floorplan, so the floorplan check still counts its utilization
  against the 54% bound.

-----------------------
2 Releases 1.4 and 2.4
-----------------------

Releases 1.4 of ``trofa_fsync`` and 2.4 of ``trofa_fsync8`` fix fault F3
of TROFA-FSYNC Design Review: a second ``rst_n`` just after the
core had taken the reload of the first could leave the register file
without a reload to schedule, so the core kept every carrier disabled and
STATUS.UPDATING stayed 1 until software wrote a configuration register.
The register file now takes the core's reload request as a level, and its
update flag counts the synchronized acknowledge one pclk cycle longer.
Each level takes the change as an all-layer ECO on its released routed
database: every kept cell stays in place, and the clock tree, ports, pins
and outline are those of releases 1.3 and 2.3. Releases 1.3 and 2.3 are
built at this release by ``make eco13-layout`` and ``make
fsync8-eco23-layout``, as the start of its ECOs, and from their release
commit, 5b65b17.

2.1 Changes
~~~~~~~~~~~

- ``fsync_regs`` schedules the reload while the synchronized
  ``reload_request`` is high and no update is pending or in flight, and
  ORs the acknowledge of the cycle before into the update flag
  (``eco14/rtl.patch``, one patch for both levels; TROFA-FSYNC
  Specification, sections 8, 9 and 21). The register ``reload_seen`` is
  dropped and ``ack_seen`` added.
- The bench test ``reset_reload`` sweeps a second ``rst_n`` across 20 pclk
  phases around the load. ``make eco14-reload-probe`` and ``make
  fsync8-eco24-reload-probe`` run it with ``reload_request`` or
  ``cfg_ack`` 0.3 ns late at its synchronizer: 6 of 20 phases fail on
  releases 1.3 and 2.3, none on 1.4 and 2.4 (run r33).
- The ECO flow takes a dropped register over by a new one of the same
  cell, clock and reset in place, mends a changed output port at the input
  of its port buffer, and lets a level rewire a net of an earlier
  metal-only change.
- ``trofa_fsync`` release 1.4: 37 cells added and 10 removed on release
  1.3's layout, none resized or moved, 96 nets rerouted, 35,486 placed
  cells. Release 1.2's spare wiring on ``eco_update_ready`` is rewired.
  Setup +0.453 ns, hold +0.045 ns, 26.21 mW on the workload (run r34).
- ``trofa_fsync8`` release 2.4: 108 cells added and 65 removed on release
  2.3's layout, none resized or moved, 323 nets rerouted, 39,753 placed
  cells. Setup +0.608 ns, hold +0.051 ns, 25.38 mW on the workload (limit
  26.5 mW; run r34).
- Hand-off views come from releases 1.4 and 2.4. The LEFs are unchanged;
  the Liberty views and SDC files changed by a few picoseconds, and so did
  the pclk insertion of ``trofa_fsync8`` (TROFA-FSYNC Integration,
  section 8.2).
- A chip built on the base layers of release 1.3 or 2.3 cannot take these
  releases on metal masks.

2.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- The one-cycle stretch of the update flag is not seen by the bench, which
  reads STATUS about every three pclk cycles (run r33).
- The limitations of releases 1.3 and 2.3 stand. Release 2.4 keeps release
  2.3's floorplan, so the floorplan check still counts 54.01% utilization.

-----------------------
3 Releases 1.3 and 2.3
-----------------------

Releases 1.3 of ``trofa_fsync`` and 2.3 of ``trofa_fsync8`` fix fault F2
of TROFA-FSYNC Design Review, section 7: after ``m_axis_tready`` had been
low, the stream idled 3 to 6 cycles between stored frames, and 8 after a
stall past the buffers' capacity. The aligner now prepares the next
release while a frame drains and makes it in the cycle of the frame's last
read, so stored frames leave back to back. Every release rule, bound and
port behaviour of release 1.1 stays, and the latency limit of 36 cycles
holds (32 in the worst bench run, as before). Release 1.3 is an all-layer
ECO on release 1.2's routed database, and release 2.3 a new layout in
release 2.2's floorplan. Releases 1.2 and 2.2 are built at this release by
``make eco12-layout`` and ``make fsync8-eco22-layout``, and from their
release commit, 428af86.

3.1 Changes
~~~~~~~~~~~

- The aligner judges each lane of the drained set from the head it will
  have at the frame end, registers the compares against it, and releases
  the next frame in the cycle of ``drain_done`` (``eco13/rtl.patch``, one
  patch for both levels; TROFA-FSYNC Specification, section 20). The
  read-steering loop keeps one cycle. New flops: 79 in ``trofa_fsync``, 105
  in ``trofa_fsync8``, where ``end_ptr_q`` has 16 bank gates
  (``eco13/fsync8_gates.patch``).
- The model releases the next frame in the cycle after a frame's last read
  (``eco13/model.patch``). The expected beats of every case are written
  again and equal release 1.2's.
- The bench test ``drain_gaps`` fails on any cycle in which ready is high,
  a releasable frame is stored and no beat transfers. It runs eleven
  scenarios at each level in the ``backpressure`` run: eight that fail on
  releases 1.2 and 2.2 with gaps of 5 to 8 cycles (run r22) and three that
  catch faults of the new cut logic, with gaps of 5 and 6 cycles on
  releases 1.2 and 2.2 (runs r29 and r31). ``make eco13-cut-probe`` and
  ``make fsync8-eco23-cut-probe`` show the bench failing with the cut-word
  compare forced true on any one lane (run r31).
- ``trofa_fsync`` release 1.3: 3,444 cells added and 1,398 removed on
  release 1.2's layout, 7,423 nets rerouted, 35,459 placed cells. Ports,
  pins, outline, placement of the kept cells, the clock tree, the spare
  clusters and release 1.2's spare wiring stay (runs r25 and r28). Setup
  +0.453 ns, hold +0.045 ns, 26.21 mW on the workload.
- ``trofa_fsync8`` release 2.3: a new layout in release 2.2's floorplan,
  with the outline, pins, SRAMs, clock root and spare clusters of release
  2.2 (runs r26 and r27). A bank gate whose flops span more than 650 µm
  now drives them through ``sg13g2_buf_8``. Setup +0.608 ns, hold
  +0.051 ns, 25.38 mW on the workload (limit 26.5 mW).
- Hand-off views come from releases 1.3 and 2.3. The LEF of
  ``trofa_fsync`` is unchanged; its Liberty, SDC and insertion table
  changed (clk_core 1.455 to 1.811 ns at the slow corner, against 1.454 to
  1.794 ns). Every view of ``trofa_fsync8`` is new (TROFA-FSYNC Integration,
  section 8.1).
- A chip built on the base layers of release 1.1 or 1.2, or 2.1 or 2.2,
  cannot take these releases on metal masks.

3.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- Release 2.3's floorplan counts 54.01% utilization with every cell, spares
  and tie cells included, over the 54% that the project's floorplan check
  allows, because the outline is kept while the aligner grows. The
  synthesized netlist with scan flops gives 53.76% (run r27).
- The bench never has the cut-word compare end a frame (forced false, it
  passes), and tests one ``empty_cut`` entry (runs r29 and r31).
- The model judges a unique word up to three symbols before the RTL, so
  where a fade starts in those symbols the RTL locks again one frame later
  than the model. Two probe cases of each level show it and fail
  (``make eco13-drain-probe``, ``make fsync8-eco23-drain-probe``); the RTL
  is consistent and the model is unchanged (run r31).
- The limitations of releases 1.1 and 2.1 stand but the mutant bar of
  ``trofa_fsync8``, which release 2.3 meets (run r29).

-----------------------
4 Releases 1.2 and 2.2
-----------------------

Releases 1.2 of ``trofa_fsync`` and 2.2 of ``trofa_fsync8`` fix fault F1
of TROFA-FSYNC Design Review, section 7: a ``presetn`` that cut a
configuration handshake could hand the core a mix of the carried set and
the reset values. The holding register now loads only while the register
file is out of reset. Each level takes the change as a metal-only ECO on
its released routed database, with one spare gate and new wires on Metal1,
Via1 and Metal2. Every cell, the clock tree, the ports, the pins, the
outline and every layer from Via2 up are those of releases 1.1 and 2.1, and
every target of those releases stays. Release 1.1 is rebuilt from its
release commit, 2f8acf5, and release 2.1 from 68fd987, and ``make
eco-layout`` and ``make fsync8-layout`` still build both at this release,
as the start of its ECO.

4.1 Changes
~~~~~~~~~~~

- ``fsync_regs`` loads its holding register on ``update_start =
  update_ready & rst_n``, where ``update_ready`` is release 1.1's term,
  which still drives the request and the pending update
  (``eco12/rtl.patch``, one patch for both levels). TROFA-FSYNC
  Specification, sections 8 and 19, gives what the core holds after a reset
  in each phase of a handshake.
- The spare ``sg13g2_a21o_1`` ``spare_registers_20`` of each level's
  register-file cluster is the AND. Four nets change at each level, and the
  sign-off command counts four nets rerouted. The masks to be made are
  Metal1, Via1 and Metal2 (run r23).
- The metal-only procedure of TROFA-FSYNC Integration, section 8, is new:
  the changed nets are routed alone in a scratch session with every other
  net held, and spliced into the edited database (``flow/metal_eco.mk``).
- The bench has two more cases, ``reset_handshake`` and ``reset_idle``,
  which run in the ``reset_apb`` run. The first fails on releases 1.1 and
  2.1 (run r22).
- The hand-off LEF, SDC and insertion tables are those of releases 1.1 and
  2.1, but for a comment that names one of several pins of equal latency.
  In the Liberty views the pclk minimum period and some pclk-to-output arcs
  grew by up to 0.04 ns, since the new wires load the register file's
  logic, and the netlists, parasitics and GDS follow the new wiring. No release has
  reached tape-out, but a chip built on the base layers of release 1.1 or
  2.1 could take release 1.2 or 2.2 on three new masks.

4.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- Fault F2 of the design review stays open: after a stall the stream idles
  3 to 5 cycles between frames while the next frame is stored, about 1% of
  the drain rate at L = 256 and 5% at L = 64, and 8 cycles after a stall
  past the buffers' capacity (TROFA-FSYNC Interface, section 8, run r22).
  Releases 1.3 and 2.3 are to remove it.
- The limitations of releases 1.1 and 2.1 stand, the mutant bar of
  ``trofa_fsync8`` among them (section 4.2).

-------------
5 Release 2.1
-------------

Release 2.1 lowers the power of ``trofa_fsync8`` on the workload, every
carrier at full rate, from 33.08 mW to 25.02 mW at the typical corner, by
gating the clocks of the register banks that seldom load. The function, the
ports and every target of release 2.0 stay. The outline follows the smaller
netlist, and the pins of the west and east edges moved by up to 13.9 µm
with their edges and order kept (section 4.2).
``trofa_fsync`` stays at release 1.1, and release 2.0 is rebuilt from its
release commit, 148c98a.

5.1 Changes
~~~~~~~~~~~

- 538 bank clock gates (``fsync_icg``, ``sg13g2_slgcp_1``) on 3,832 flops
  of the write stages, correlators, aligner, shadow and register file, each
  with the load enable of release 2.0 and ``scan_en`` as its test enable,
  in ``fsync8/clock_gates.patch`` (TROFA-FSYNC Specification, sections
  18.2 to 18.6). ``make fsync8-gate-proofs`` proves each gated unit equal
  to release 2.0's.
- Each bank gate stands at the centre of its flops and drives them through
  one buffer, and the tree taps it 0.28 to 0.45 ns earlier on its branch.
  The insertion delays changed: 1.805 to 2.119 ns in func and 2.414 ns in
  shift at the slow corner, against 1.592 to 2.135 ns and 2.433 ns
  (TROFA-FSYNC Integration, section 10.3, and the new
  ``insertion_delay.txt``).
- Stitching and the chain check follow a flop's clock through a bank gate,
  and a lockup latch behind a gated flop takes the clock ahead of the gate.
  The timing class report has a class for the clock-gating checks.
- 560 spare gates in 28 clusters, with a grid of eight more clusters in the
  aligner region, so that no flop is more than 450 µm from one (360.8 µm).
- The power of each group, before and after, is given below (runs r16 and
  r18).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - Flops and lockup latches
     - 21.57
     - 14.30
   * - Clock network (root, tree and bank gates)
     - 9.53
     - 9.13
   * - Other logic
     - 1.63
     - 1.24
   * - SRAMs
     - 0.35
     - 0.35
   * - Total
     - 33.08
     - 25.02

5.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

The items below hold for ``trofa_fsync8`` on its final layout in run r20.

- The mutant bar is missed: 25 of 30 mutants are caught against 26, so the
  level ends SIGNOFF OPEN with the bar listed in ``signoff/pending``. The
  draw set aside a mutant on a bank gate's test pin and drew in its place
  the loss of the reset of ``next_start`` in a write stage, which survives
  with the four survivors of release 2.0. Each of the five is proved at
  RTL to change no output in mode ``func``: the two ``lock_count`` mutants
  (run r17), the synchronizer reset, lane 0's ``B_MEN`` and the
  ``next_start`` slice (run r21). The bench is
  locked, and no test can catch a mutant that changes no port.
- The outline is smaller than release 2.0's, 2,344.80 x 1,564.92 µm
  (3.669 mm²), because the outline follows the netlist at 53% starting
  utilization and the gates took the hold multiplexers out of it. In
  release 2.0's core the netlist would start at 51.95% (run r18). The pins
  of the west and east edges moved by up to 13.9 µm.
- The timing models keep nominal delays with the 5% OCV in their setup and
  hold only, as in release 2.0.

-------------
6 Release 2.0
-------------

Release 2.0 adds a second hard macro, ``trofa_fsync8``, for a receiver that
bonds all eight carriers at 240 Mb/s each, 1,920 Mb/s in all. It has the
function of release 1.1 with eight carriers, eight
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros and a layout of its own.
``trofa_fsync`` stays at release 1.1, and its release-1.0 database is
still rebuilt bit for bit.

6.1 Changes
~~~~~~~~~~~

- The level ``trofa_fsync8`` (TROFA-FSYNC Specification, section 17). Its
  sources are generated by ``make fsync8-sources`` from those of release
  1.1, with the top renamed and eight carriers as its default, so every
  instance path equals that of ``trofa_fsync``.
- Ports ``car_data[63:0]`` and ``car_valid[7:0]``. The other ports and the
  register map are unchanged. At eight carriers THRESHOLD1 resets to
  0x0E0E0E0E, a write to it is checked on all four fields, and COUNT_6 and
  COUNT_7 are mapped.
- A 3:2 outline of its own, 2,367.36 x 1,580.04 µm (3.741 mm²), with the
  SRAMs in two columns of four and the middle rows back to back, and 400
  spare gates in 20 clusters placed before global placement.
- The floorplan, region and clock-root scripts choose the array of six or
  eight SRAMs from the netlist, and the floorplan script stops when a lane
  channel's estimated density would exceed 70%. The clock script checks
  that each SRAM's ``B_CLK`` arrives no later than its capture registers'
  clocks. The release-1.0 final DEF kept its SHA-256 (915c332b...) after
  these changes.
- Views of ``trofa_fsync8`` in ``handoff/trofa_fsync8/``, with
  ``trofa_fsync8`` as the top cell of every view (TROFA-FSYNC Integration,
  section 10).

6.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

The items below hold for ``trofa_fsync8`` on its final layout in run r14.

- The clk_core skew at the slow corner is 0.543 ns, 57 ps inside the
  specification's 0.6 ns. The earliest clk_core sinks are the eight SRAM
  read clocks, which are moved up the tree to arrive ahead of their
  capture registers (TROFA-FSYNC Specification, section 17.7).
- The greatest distance from a flop to its nearest spare cluster is
  644.1 µm, in the aligner region, against 419.1 µm in release 1.1.
- Four of the 30 mutants and one of the 20 in control logic survive, the
  same as in release 1.1: three on the flywheel's ``lock_count`` paths,
  the second-stage reset of the ``cfg_req`` synchronizer, and the
  ``B_MEN`` of lane 0's SRAM. Proofs outside CI (run r15) show that the
  synchronizer's reset, the ``B_MEN`` and one of the ``lock_count``
  mutants change no port in mode ``func``. The other two ``lock_count``
  mutants stay open, because their proof was undecided after 1,200 s.
- The final layout holds 44,107 placed cells, fill excluded and the SRAMs
  included, against the plan's estimate of about 44,000 (TROFA-FSYNC
  Architecture, section 13).
- The timing models keep nominal delays with the 5% OCV in their setup and
  hold only, as in release 1.1.

-------------
7 Release 1.1
-------------

Release 1.1 is a functional change of ``trofa_fsync`` made as an ECO on the
routed database of release 1.0, with spare cells for later metal-only
changes and timing models of mode ``shift``. It is signed off by its own
configuration, ``signoff/trofa_fsync_eco.toml``, in modes ``func`` and
``shift`` at the slow, typical and fast corners, by run r11, ``make
signoff`` from a clean clone of commit 2f8acf5, which ended SIGNOFF PASS
with every own check of the project passing. The record of run r11 gives
the checksums of the GDS, the netlists and the SPEF files.

7.1 Changes
~~~~~~~~~~~

- The frame numbers stored in each buffer now stay within 127 of the frame
  being released by construction (TROFA-FSYNC Specification, section 4.6).
  A write stage drops a frame 64 or more ahead of its lane's known head,
  and a lane that joins after a release is kept out while its first frame
  lies more than 63 after or 64 before the candidate. Neither rule acts
  with ready high. TROFA-FSYNC Interface, section 3.5, gives what the ports
  and counters show when one acts.
- 320 spare gates in 16 clusters (TROFA-FSYNC Integration, section 8).
- Liberty of modes ``func`` and ``shift`` at each corner, named
  ``trofa_fsync_<mode>_<corner>.lib``. The release-1.0 files
  ``trofa_fsync_<corner>.lib`` are replaced by the func files.
- The pins, the outline, the clock tree and every release-1.0 cell's
  place are unchanged, as the frozen check of the configuration shows. The
  RTL, the testbench, the model and the test cases of release 1.1 are the
  release-1.0 files with the patches of ``eco/``, built by
  ``make eco-sources``.

7.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- With the new rule a buffer that still has room may drop a frame while
  ready trickles far beyond the stall bound. The frame is then sent without
  that carrier and flagged degraded, and the drop is counted.
- The smallest timing margin of the bench case that reaches the rule is 21
  clk_core cycles in the reference model. The case matches the RTL beat for
  beat, but a change of the drain pipeline by a few cycles could move it.
- The timing models keep nominal delays with the 5% OCV in their setup and
  hold only, as in release 1.0.
- Four of the 30 mutants and one of the 20 in control logic survive, the
  same as in release 1.0, shown by reasoning to change no port in mode
  ``func``.

-------------
8 Release 1.0
-------------

Release 1.0 is the first hand-off of ``trofa_fsync`` to chip integration:
the frame synchronizer and deskew buffer with six carriers, six
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros and about 32,400 placed cells in
IHP SG13G2 at 120 MHz. It is signed off in modes ``func`` and ``shift`` at
the slow, typical and fast corners by run r07 at commit 5df8127, which ended SIGNOFF PASS with every own check
of the project passing.

8.1 Contents
~~~~~~~~~~~~

The release holds the items below. The large views are rebuilt by
``make handoff`` from the committed flow, and their checksums are those of
run r07.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints for both modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, and resolved
       copies per mode and corner in ``handoff/``
   * - LEF abstract, Liberty at three corners, insertion-delay table
     - ``handoff/``
   * - GDS, final netlist, netlist with power pins, SPEF per corner
     - ``build/handoff/`` after ``make handoff``, checksums in the record
       of run r07
   * - Integration notes
     - TROFA-FSYNC Integration
   * - Specification and interface
     - TROFA-FSYNC Specification, TROFA-FSYNC Interface

8.2 Changes Since the Seven-Carrier Layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier count is 6, set by the completed carrier-count trial (run
r02). Ports are ``car_data[47:0]`` and ``car_valid[5:0]``, and the register
map keeps room for eight carriers, with the fields of carriers 6 and 7 as
TROFA-FSYNC Interface section 4.2 gives them. The floorplan is two SRAM
columns of three with placement regions for the lanes and the aligner, the
port buffers stand at their pins, and an ECO stage runs on the routed
layout. The bench checks the clk_core edge of the first bonded beat that
the divided clocks' phase sets, and passes from random start states.

8.3 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

The items below are not met in full or were not checked. None of them is
a sign-off miss.

- That one buffer spans at most 127 frame numbers while its head is the
  release candidate is not proven for a long stall with ready trickling
  (closed in release 1.1).
- The timing models cover mode ``func``. Their delays are nominal, and the
  5% OCV is in their setup and hold figures only, so the chip's timer must
  derate the block's delays as it derates its cells. The resets and scan
  ports are left to the SDC.
- The resolved SDC is given per mode and corner, because the port delays
  count from the mean clock arrival, which differs between corners.
- The SPEF files carry the date of their extraction, so their checksums
  change with every build.
- Four mutants survive; they were shown by reasoning to change no port in
  mode ``func``.
- The placed cell count is about 5% above the planned 31,000.
