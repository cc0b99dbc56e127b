.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

=========================
TROFA-FSYNC Design Review
=========================

The plan (TROFA-FSYNC Architecture) was checked against the statement of
work before design work began, by reviewers who had no part in writing it.
They worked concrete cases through the plan and recomputed its budgets.
Findings R1 to R19 come from that review. Cases S1 to S6 came from later
readings of the plan. Findings C1 to C5 come from the review of the change
to six carriers, and cases T1 to T7 from the closure of the six-carrier
design. Findings E1 to E4 come from the review of the functional change and
the spare cells of release 1.1, made as an ECO on the release-1.0 layout.
Findings D1 to D5 come from the review of the eight-carrier level
``trofa_fsync8`` of release 2.0, and P1 to P3 from the review of its power
recovery in release 2.1. Faults F1 and F2 come from a review of the
released function of both levels, and M1 to M5 from the review of the plan
for their fixes (releases 1.2, 2.2, 1.3 and 2.3). Fault F3 was found in the
reset handling of releases 1.3 and 2.3 and is fixed in releases 1.4 and
2.4. Fault F4 was found in the start of long frames in releases 1.4 and
2.4 and is fixed in releases 1.5 and 2.5. The table below gives each
failing case,
its severity, the fix as it now stands in TROFA-FSYNC Specification (or the
reason for no change), and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Draining one carrier's whole frame before the next sends frame F+1's
       first beat about 368 cycles after its UW at L = 256. At L = 1,024
       every buffer must also hold an extra frame.
     - Critical
     - Frames drain in rounds, one word of each carrier in the set in
       carrier order, then the next word of each.
     - Bench run workload, bench run short_frames
   * - R2
     - Payload words cut from the packer's free-running words close up to
       12 cycles late when the UW ends in byte 3, giving 43 cycles of
       latency.
     - Critical
     - The write stage builds frame-aligned words from single symbols and
       publishes frames on the prediction. Latency is 31 or 32 cycles at
       every UW offset.
     - Bench run latency
   * - R3
     - An output stage acting on the previous cycle's ``m_axis_tready``
       skips a beat that was not taken or sends a taken beat twice.
     - Critical
     - ``m_axis_tready`` drives the output register and the buffer pop
       directly (4.33 ns), and the loop's credit comes from the registered
       pop.
     - Bench run backpressure
   * - R4
     - With ready low for 70 µs at L = 1,000, a buffer receives 516 words,
       a 9-bit occupancy wraps and overwritten data leaves unflagged. A
       pointer published before the write edge lets a read meet that edge.
     - Critical
     - 10-bit pointers, the read pointer timed into the write stage, room
       checked before every word with drops counted, and a published
       pointer that counts only written words.
     - Bench run overflow
   * - R5
     - One symbol error in FN makes a carrier look 64 frames ahead. A
       carrier whose valid stops never misses and holds release. A disable
       during a drain stalls a round.
     - Major
     - Lock needs three hits with numbers stepping by one, numbers are
       predicted while locked, one frame without symbols ends lock, the
       carrier set is fixed at release, published frames are finished, and
       enables are sampled at frame starts.
     - Bench run errors, bench run enable
   * - R6
     - After ``rst_n`` alone the core runs on defaults while APB reads the
       programmed values. ``presetn`` in mid-handshake can load a mix of old
       and default bits, and a toggle handshake loses its parity.
     - Major
     - Four-phase handshake from a holding register that ``presetn`` does
       not clear, a reload after ``rst_n`` with carriers disabled until it
       lands, and one handshake of defaults after ``presetn``.
     - Bench run reset_apb, bench run reset_core, bench run registers
   * - R7
     - The divider counter keeps the last bits shifted into it, so the first
       clk_div4 edge after a shift comes 0 to 3 clk_core edges late.
     - Major
     - The counter is off the chains and held cleared while the core is in
       reset or scan_mode is high, released through a clk_core synchronizer.
       The reset synchronizers are off the chains too and load ones in
       shift. The netlist phase simulation found that, while they were on
       the chains, the first divided edges after a shift moved by up to two
       clk_core edges.
     - ``make divided-clocks`` (divided-clock phase simulation and
       crossing skew), bench run phase
   * - R8
     - Per-frame records for 68 µs of skew at L = 18 need about 16,000
       flops. At L of 33 or less, 8-bit frame numbers alias. An L written
       during traffic splits buffered frames with the wrong W.
     - Major
     - L is 64 to 4,095, frames are contiguous with a four-entry record
       queue per lane, FRAME_LEN is refused while ENABLE is not 0, and the
       core applies a new L only when idle.
     - Bench run short_frames, bench run registers, synthesis cell count
       (run r02)
   * - R9
     - A one-cycle clk_core strobe is seen by clk_div4 on one phase in four,
       and a held level up to four times, so one UW can count as four hits.
     - Medium
     - Each item crossing into a divided clock is held for a whole receiving
       period with its sequence count and taken when the count changes.
       Signals back are levels or toggles.
     - Bench run phase
   * - R10
     - The core's centre and the south edge below it fall on SRAMs, and the
       farthest sink is about 2.6 mm of wire from the pin, leaving a few
       hundred picoseconds of the 2.7 ns limit.
     - Minor
     - The tree splits at the east end of the middle gap with the pin below
       it, the insertion budget is derived from that root, and the
       floorplan is reworked if the first tree exceeds 2.4 ns. Run r03
       measured at most 1.906 ns, so the floorplan stood.
     - ``scripts/check_floorplan.py`` (CI floorplan check),
       ``make check-clock`` (clock report), run r03
   * - R11
     - A two-entry output buffer against about five cycles of reads in
       flight drains 0.4 beat per cycle, below the 0.47 that L = 256 needs.
     - Minor
     - The output buffer has eight entries, and the credit counts reads in
       flight.
     - Bench run workload
   * - R12
     - Round-by-round draining puts partial keep on every beat of the last
       round, and the stream carries only (L-17)/L of the input rate. The
       plan stated neither.
     - Minor
     - The keep is stated in TROFA-FSYNC Interface and the payload share in
       TROFA-FSYNC Specification, and the absorbed carrier rate is measured.
     - Bench run workload
   * - R13
     - An asynchronous clear 7 ns into a cycle changes ``m_axis_tvalid`` and
       ``m_axis_tdata`` inside the sink's window and cuts a packet without
       ``m_axis_tlast``.
     - Medium
     - The outputs' behaviour on ``rst_n`` in mid-frame is specified, and
       the first beat after the reset starts a frame.
     - Bench run reset_core
   * - R14
     - Choosing the carrier count nearest 31,000 cells could give seven
       carriers and 1.68 Gb/s.
     - Major as raised
     - Not changed. The statement of work accepts 6 to 8 carriers after
       trial synthesis and sets the throughput per carrier. The first
       trial set seven carriers (1,680 Mb/s), and the completed trial six
       (1,440 Mb/s).
     - Synthesis cell count (run r02), bench run workload
   * - R15
     - On a stand-in floorplan a stock tree gave 2.70 to 3.45 ns of
       insertion and 0.75 ns between clk_core and clk_div2 sinks of one
       lane. The mux and a weak gate on long nets cost 0.48 ns and 0.68 ns.
     - Critical
     - Hand-built root with a strong buffer at the pin driving the trunk to
       the split point, each gate driving a strong buffer, and branches of
       fanout 8 or less with a skew bound of 0.15 ns.
     - ``make check-clock`` (clock report), run r03
   * - R16
     - Chains stitched by location hop between clock branches with no
       logic between flops. On the trial tree 1,894 of 4,040 hops failed
       hold at the fast corner, and repair in func never sees them.
     - Major
     - Flops ordered by clock branch in each chain, from pclk to clk_core,
       a lockup latch at each change of branch (24 in all), and hold repair
       with the shift constraints too.
     - Sign-off timing in mode shift, ``make sim-scan`` (scan shift
       simulation)
   * - R17
     - Sizing to 53% before the scan swap gives 55.5% after it. The channels
       reach about 70% with clock, hold and tie cells, and one tie cell per
       tied macro pin would add about 2,000 cells.
     - Medium
     - Utilization counts every flop as its scan flop, the channel budget
       stays below 70%, and tied macro pins share tie cells.
     - ``scripts/check_floorplan.py`` (CI floorplan check),
       ``make check-utilization``, synthesis cell count (run r02)
   * - R18
     - Port A of the SRAM needs about 1.0 ns of hold at the slow corner, so
       each driven input beside the macro needs about two delay cells, and
       no budget carried them.
     - Minor
     - Up to about 600 delay cells for seven SRAMs are carried in the cell,
       area and channel budgets.
     - Sign-off timing in modes func and shift (hold)
   * - R19
     - Generated clocks sourced at the clock gate's CLK pin kept the timer
       busy for over five minutes on five cells and stalled the tree
       builder for over 25 minutes.
     - Minor
     - The generated clocks are sourced at the root buffer's output.
     - ``make early`` (constraints in sign-off --early), sign-off timing
       in modes func and shift
   * - S1
     - A whole-frame room check drops every frame once W exceeds 512 words
       (L of 2,066 or more). At L = 1,041 with one carrier 1,500 symbols
       ahead it drops frames that would fit, so 68 µs of skew is not met.
     - Critical
     - Room is checked word by word. A frame that fills the buffer is cut
       with a CUT record, and its missing words go out as null beats.
     - Bench run overflow
   * - S2
     - A carrier that stops in mid-frame after its frame is released holds
       the round forever, and a disable cannot act without a frame start,
       so the stream hangs for every carrier.
     - Critical
     - After one frame time without symbols the write stage cuts the frame
       and the flywheel drops lock. The frame ends with null beats and
       later frames leave the carrier out, flagged degraded.
     - Bench run errors
   * - S3
     - A carrier that loses exactly one frame of symbols hits every later
       UW at the expected count. With mismatches only counted, it stays
       bonded one frame off with no flag.
     - Major
     - A frame-number mismatch is a miss, so four in succession drop lock
       and the numbering is acquired again. At most four frames are bonded
       off, each counted as a slip.
     - Bench run errors
   * - S4
     - With one base per lane, a second drop or relock overwrites a base
       that the aligner has not yet taken. Frames are then renumbered and
       bonded with another lane's frame of a different number.
     - Major
     - Each lane has a queue of four records, taken in order. A frame starts
       only with room in the queue and is dropped otherwise.
     - Bench run short_frames
   * - S5
     - ``presetn`` alone, or clearing ENABLE and writing FRAME_LEN at once,
       changes L under a frame being sent, and the aligner waits for words
       that never come.
     - Major
     - A new L waits in the core until every effective enable is 0 and the
       aligner is idle, with carriers held disabled meanwhile.
     - Bench run enable, bench run reset_apb
   * - S6
     - At L = 64 the stream stalls in the drain of a frame when carriers 0 to
       3 have read five of its words and carriers 4 to 6 four. The latter
       have no word free at the start of the 43rd frame after it and drop
       it whole, while carriers 0 to 3 start it. After about 180 frames of
       stall every carrier has dropped over 128 frames, so the next frames
       stored look older than the candidate by 8-bit compare. Frames 256
       apart can then be bonded, and the RTL as first written stopped the
       stream two frames after the stall, because each carrier's newest
       published number looked 180 frames old.
     - Major
     - Each write stage counts drops in succession and raises ``overrun`` at
       the 64th. The aligner then raises ``resync``, finishes the frame in
       drain and flushes every lane, while the write stages start no frame.
       The lanes restart with START records, as after a full stop.
     - Bench run short_frames
   * - C1
     - The six-carrier trial netlist looked out of line: seven carriers
       added 5,165 cells to six and eight only 2,956 to seven, and the die
       area goal had been sized from it.
     - Major
     - The die-area goal allows 2.74 to 3.00 mm². Per-unit counts of the
       six-, seven- and eight-carrier netlists are linear; the flat
       seven-carrier netlist held about 1,075 extra gates. Six lost no
       logic. The die is 2.836 mm².
     - Run r02 (``make carrier-trial``), sign-off goals (die area)
   * - C2
     - A carrier that stops in mid-frame halts the bonded stream.
     - Critical
     - Already fixed as S2.
     - Bench run errors
   * - C3
     - ``presetn`` alone changes the frame length under running carriers.
     - Major
     - Already fixed as S5.
     - Bench runs enable and reset_apb
   * - C4
     - Frame lengths above 2,065 symbols can never be stored.
     - Major
     - Already fixed as S1.
     - Bench run overflow
   * - C5
     - Two delay cells on each of 75 port A inputs give 900 hold cells at
       six carriers, against 350 to 600 budgeted.
     - Minor
     - Measured: the six-carrier layout met hold in both modes at every
       corner with 436 delay cells, and its channels stayed at 42.5% and
       46.9% with them.
     - Sign-off slack (hold), ``make check-channels``, run r07
   * - T1
     - The first carrier-count trial never placed six carriers, because the
       floorplan script for two columns of four stopped on the smaller core.
     - Major
     - Six carriers placed on a floorplan of two columns of three, and
       chosen from the measured counts: 32,215 final cells against 37,920
       at seven and 38,964 placed at eight.
     - Run r02, run r06
   * - T2
     - Without placement regions, global placement put the aligner into the
       east column's channel and lanes 2 and 3 east of the array.
     - Major
     - Placement regions hold each lane, with its read-capture registers,
       beside its SRAM's pins and the aligner east of the array during
       global placement. They are released before repair, because a region
       is closed to all other cells.
     - Run r06, ``scripts/check_floorplan.py``
   * - T3
     - Closure by class: each class's worst path at global route and on the
       final layout, and an ECO stage on the routed layout.
     - Major
     - No class failed. The SRAM read binds setup (+0.53 ns at r06). Port
       buffers were moved to their pins for true timing views, and the
       overflow that followed was removed at its cause (channel mouths and
       column gap).
     - ``make path-classes``, ECO report, runs r06 and r07
   * - T4
     - Own checks on the final six-carrier layout: insertion, skew,
       crossing skew, utilization, TopMetal2, channel density, divided
       clock phase, four-state reset, scan shift.
     - Major
     - All measured on the final layout.
     - ``make signoff`` (own checks), run r07
   * - T5
     - Five mutants survived at seven carriers, among them an inverted
       clk_div4 phase, which showed that the bench saw nothing of the
       divided clocks' fixed phase after reset.
     - Major
     - TROFA-FSYNC Interface section 6 gives the clk_core edge of the first
       bonded beat after rst_n, which the model computes and the bench
       checks exactly. Tests reach two lock acquisitions and rst_n in each
       cycle of a configuration handshake, with clk_core running and
       stopped. 26 of 30 mutants and 19 of 20 in control logic are caught.
       The four survivors are shown to be invisible at the ports in mode
       func.
     - Bench runs divider_phase, reset_core and registers, sign-off
       mutants
   * - T6
     - With ready trickling through a long stall, one buffer might hold
       frame numbers more than 128 apart without 64 drops in succession.
     - Major
     - Release 1.0 ran a directed test at L = 64 with ready high one cycle
       in five for 200 frames and leads of 1,804 and 483 symbols (no
       misbond, no hang) but proved no bound, and its claim that a head
       never leads the candidate by more than 63 frames fails for a carrier
       that joins late (E3). Release 1.1 drops a frame 64 or more ahead of
       its lane's known head and checks a joining lane's head against the
       candidate, which bounds every stored number to F-64 to F+126
       (specification, section 4.6).
     - Bench runs short_frames and backpressure (cases trickle_rule and
       late_lock)
   * - T7
     - The RTL bench failed from 4 of 11 random start states.
     - Medium
     - The aligner's assertions are disabled in reset. The bench's start
       gave the divided-domain flops no clear, since their clocks do not
       run in reset and the RTL models the asynchronous clear on the
       falling edge of rst_n. The bench now asserts the resets, runs the
       clocks, and asserts them again before release. Every run passes
       from 12 random start states.
     - ``make bench-random``
   * - E1
     - A write-stage rule that drops frames far ahead of the aligner's
       ``rd_fn`` acts while no head is known. At power-up with every carrier
       locking at frame 0x9A, every first frame leads the reset value 0 by
       154 and is dropped, so nothing is stored until a resync and a wrap
       of the numbers, up to 192 frames later. The same follows every
       resync and a carrier's return after a long fade.
     - Critical
     - ``rd_known`` goes to the write stage with ``rd_fn``, and the rule
       acts only while it is high. With the ungated rule three of the four
       new bench cases fail (95 to 204 drops a carrier where the model
       gives 0 to 75).
     - Bench run reset_core (case high_numbers: first frame 0x9A, a
       70-frame fade of carrier 2 and a resync, no rule drop)
   * - E2
     - An aligner resync raised when a lane's ``wr_fn`` leads the candidate
       by 64 to 127 acts on stale values. With carriers 4 and 5 disabled
       their ``wr_fn`` stays 0x00, which leads the candidate by 127 once it
       reaches 0x81, and the resync triggers itself again. Gated to known
       active lanes it still discards about 39 stored frames a lane in a
       trickle that release 1.0 sends correctly.
     - Critical
     - Rejected in favour of the gated write-stage rule. With that resync
       added, three of the four new bench cases fail, wrap_disabled with
       two resyncs and their drops on every carrier.
     - Bench run enable (case wrap_disabled: ENABLE 0x0F through a full
       wrap from 0x70, no resync, no drop)
   * - E3
     - A carrier that locks during a long trickle escapes both rules. At
       L = 64 with the candidate at 0x10, a carrier leading by 40 frames
       locks with first frame 0x96, 134 ahead, which reads as 122 frames
       older. It is discarded and holds every release until a resync.
     - Minor
     - A lane that takes a START record or an implied start after a
       release has its head checked against the candidate and is kept
       flushed, holding no release, while the head lies outside F-64 to
       F+63.
     - Bench run short_frames (case late_lock: carriers 3 and 4 lock 89
       and 90 frames ahead, are refused 48 and 46 times while 132 frames
       are released without them, and join by an implied start)
   * - E4
     - A spare flop with a tied clock gets no scan clock and sits on no
       chain, which breaks the rule that scan_clk drives every flop in
       shift.
     - Minor
     - The spare mix holds gates only: 320 in 16 clusters.
     - ``make eco-sim-scan`` (every scan flop of the ECO netlist on one
       of the eight chains)
   * - D1
     - At a core height of about 1,555 µm, four SRAM rows with a middle gap
       kept for a clock trunk leave two channels of about 270 µm between
       halos. Four lanes of about 68,200 µm² each, with clock, hold, repair
       and spare cells, fill 68.3% of a channel with a 60 µm gap and 73.8%
       with a 100 µm gap, over the 70% budget.
     - Major
     - The middle rows stand back to back with only their halos between
       them, since the clock splits east of the array. The floorplan script
       estimates each eight-lane channel and stops above 70%, and lanes 2,
       3, 6 and 7 may reach 100 µm into the east region. The trial
       synthesis of ``trofa_fsync8`` (run r12) gave estimates of 65.1% and
       65.0%.
     - ``make fsync8-check-channels``, 61.4% and 61.2% on the final layout
       (run r14). ``make fsync8-floorplan-selftest``, in which the
       floorplan stops at 72.8% and 72.7% with the middle rows 100 µm
       apart.
   * - D2
     - Extending the frozen flow for eight lanes breaks release 1.1. The
       floorplan script drew three rows and six lane slots, a wrapper top
       would add a level to every instance path that the scripts look up,
       and these scripts rebuild the release-1.0 database that the
       release-1.1 ECO starts from.
     - Major
     - ``make fsync8-sources`` generates the top ``trofa_fsync8`` from the
       patched release-1.1 top, renamed and with eight carriers as its
       default, so instance paths are unchanged. The level has its own flow
       settings, and the shared scripts choose the array by its SRAM count.
       The release-1.0 final DEF kept its SHA-256 (915c332b...) after the
       scripts were extended.
     - ``make check-release10-def`` within ``make signoff``, which rebuilds
       both levels from a clean checkout (run r14)
   * - D3
     - The sign-off command compares committed timing models with rebuilt
       ones, not with the layout. In run r06 the models missed the carrier
       inputs by 88 ps while their buffers stood up to 1.6 mm from the
       pins, and the lanes of the east column lie 0.75 to 1.6 mm from the
       west edge. The level's planned checks also left out the bench from
       random start states.
     - Medium
     - The level's own checks compare its timing models with the block in
       both modes within 20 ps. Every port buffer is moved to its pin after
       global placement, 187 at eight carriers (run r14). The level's
       random-start bench runs in ``make signoff``.
     - ``make fsync8-check-models``, largest difference 5.7 ps over both
       modes at the slow and fast corners (run r14).
       ``make fsync8-bench-random``, 144 of 144 runs from 12 random
       start states (run r15).
   * - D4
     - The planned fallback for a short SRAM read, a capture register in the
       lane, misses the binding path. ``capture_data[c]`` already stands in
       lane c's region beside its SRAM, so the larger outline does not
       lengthen the wire from ``B_DOUT``. The path depends on each
       ``B_CLK`` arriving no later than its capture clocks, and one late
       ``B_CLK`` would leave it negative after a cycle of latency was spent.
     - Minor
     - The clock script checks each of the eight ``B_CLK`` arrivals against
       its lane's capture clocks and stops the flow if one is later. The
       fallback is dropped.
     - The clock script's ``B_CLK`` check, every ``B_CLK`` 0.057 to
       0.364 ns ahead at placement estimates (run r14). SRAM read class in
       ``make fsync8-path-classes``, +0.687 ns at the slow corner on the
       same layout (run r13).
   * - D5
     - The planned cells were set at 88,000, twice the placed estimate.
       The sign-off size check allows 1.5 times the planned cells in
       synthesized cells, so 132,000 would pass, 3.7 times the expected
       count.
     - Minor
     - The planned cells are 72,000, twice the 36,000 synthesized cells
       estimated for eight carriers, which bounds synthesis at 108,000.
     - Sign-off size check of ``trofa_fsync8``, 34,079 cells (buffers and
       ties aside) against the 72,000 planned, from 35,675 synthesized
       cells (runs r12 and r14)
   * - P1
     - A bank gate is slower than the tree level that it was to replace:
       ``sg13g2_slgcp_1`` takes 0.285 ns into eight flops at the slow
       corner, where a leaf inverter takes 0.091 ns, and it cannot drive a
       19-flop entry or a 32-flop word within the sign-off clock slew. A
       gated packer word at the west end of a lane would have raised the
       clk_core skew to 0.74 to 0.84 ns, or with a balanced tree the
       insertion past 2.4 ns and the shift insertion past 2.7 ns.
     - Critical
     - Each gate drives at most eight flops, and the packers stay ungated.
       The gate is a line of its own in the insertion budget
       (TROFA-FSYNC Specification, section 18.3). On the layout of release
       2.0 no bank lay 0.30 ns below the latest sink of its domain, because
       the tree builder balances each domain within 0.11 ns (run r16), so
       the banks were chosen on trial trees of the gated netlist in release
       2.0's floorplan. Each gate moves to the centre of its flops and
       drives them through one buffer, and the builder taps it that much
       earlier. No ``B_CLK`` tap had to move lower.
     - Trial trees 1 to 5 (run r18), the fifth being the layout of release
       2.1: ``make fsync8-check-clock`` and ``make fsync8-divided-clocks``,
       insertion 1.805 to 2.119 ns in func and 2.414 ns in shift at the
       slow corner, clk_core skew 0.282 ns, crossing skew 0.225, 0.127 and
       0.107 ns at the slow, typical and fast corners; the sign-off
       command's clocks, slack and electrical checks (runs r18 and r19).
   * - P2
     - New enables on registers that sample on every edge (the aligner's
       608 record-entry copies and the SRAM capture registers) would load
       a cycle late, or would need an enable from clk_div2 into a clk_core
       gate, and could not be proved equal to release 2.0 by a
       combinational check.
     - Major
     - Only registers that have a load enable in release 2.0's RTL are
       gated, with that enable. Registers that sample on every edge stay
       ungated. The gates are ``fsync_icg`` instances in the level's RTL,
       and no other line of function changes.
     - ``make fsync8-gate-proofs``, the five gated units equal to release
       2.0's with each gate taken as its flops' enable, and its self-test
       with a wrong enable. The flow's equivalence of the synthesized,
       placed and final netlists with the gated RTL. The locked bench, 17
       of 17 on the RTL and on the synthesized and final netlists (runs
       r18 and r19).
   * - P3
     - The stitching script and the floorplan and chain check stop at a
       bank gate, so stitching fails and the chain check reports a flop
       with no clock branch. A lockup latch between gated and ungated flops
       of one branch would itself be a fault.
     - Major
     - Both scripts pass through a bank gate's clock pin. No latch stands
       within a branch, and a latch behind a gated flop takes the clock
       ahead of the gate. Hold on gated hops is repaired in mode shift.
     - ``make fsync8-check-floorplan`` (eight chains of 877 to 878 flops,
       24 lockup latches, 0 faults) and its self-test, hold in shift at
       the slow and fast corners in the sign-off slack check, ``make
       fsync8-sim-scan`` through every chain, and ``make
       check-release10-def`` (release 1.0's final DEF unchanged, SHA-256
       915c332b...).
   * - F1
     - THRESHOLD0 written from 0x0D0D0D0D to 0x0C0C0C0C, and ``presetn``
       asserted for three pclk cycles 7 to 11 ns after the request rises:
       the holding register loads the reset values at the first pclk edge
       of the reset, since its load is high during reset, and the core's
       load takes neither the old nor the carried set.
     - Minor
     - The holding register's load is qualified by the register file's own
       reset (``update_start = update_ready & rst_n``), as a metal-only
       change with one spare gate in release 1.2 and 2.2 (TROFA-FSYNC
       Specification, section 19).
     - Bench case ``reset_handshake`` at 56 offsets: 4 and 5 failures on
       releases 1.1 and 2.1 (run r22), none on releases 1.2 and 2.2, on the
       RTL and the final netlists (run r24); the sign-off equivalence and
       frozen checks (run r23)
   * - F2
     - Eight carriers, L = 256, skews of 0 to 95 symbols,
       ``m_axis_tready`` low for 4,096 cycles and then high: the stream
       idles 3 to 5 cycles between frames while the next frame is stored in
       every lane, 0.97% of the drain rate (4.88% at L = 64), against one
       beat per cycle while ready is high.
     - Major
     - The next release is prepared while a frame drains and made in the
       cycle of its last read, in releases 1.3 and 2.3 (TROFA-FSYNC
       Specification, section 20). Open in releases 1.2 and 2.2.
     - Bench test ``drain_gaps`` with eight scenarios at each level, failing
       on releases 1.2 and 2.2 with gaps of 5 to 8 cycles (run r22) and
       idling no cycle on the RTL and final netlists of releases 1.3 and
       2.3 (run r29)
   * - M1
     - A qualifier taken from ``pready``: with ``presetn`` alone for three
       pclk cycles far from any handshake, the request logic starts a
       handshake with the old set at the third pclk edge after the release,
       while ``pready`` still holds the holding register, so the core keeps
       the old set and nothing is left pending.
     - Major
     - The qualifier is the register file's reset itself, from the reset
       tree that clears the request, and the request and pending logic keep
       the unqualified term.
     - Bench case ``reset_idle``, seen to fail on a scratch copy with a
       ``pready`` qualifier and passing on releases 1.2 and 2.2 (run r22)
   * - M2
     - The metal-only procedure of TROFA-FSYNC Integration, section 8,
       destroyed the changed nets' wires and ran the router, which rips up
       neighbours on any layer and moves clock trunks (release 1.1's ECO
       rerouted 1.64 times the nets it touched), so no upper layer could be
       kept.
     - Major
     - The changed nets are routed alone in a scratch session from the DEF,
       with every other net held as special wiring and the router limited
       to Metal1 and Metal2, and spliced into the edited database. A net
       that gains a pin keeps its wires and gets a branch, and a net that
       loses one loses only the via onto it. The integration notes give
       the procedure.
     - The sign-off frozen check with Via2 to TopMetal1 named and 4 nets
       rerouted for 4 changed at each level, and the masks read from the
       GDS (Metal1, Via1, Metal2) (run r23)
   * - M3
     - Preparing only frame F+1: after a stall past the buffers' capacity
       every lane cuts a frame and drops the next ones, no lane holds F+1
       at the end of the drain, and the stream idles 8 to 10 cycles while
       the candidate moves to the oldest head.
     - Major
     - The prepared release takes each lane's next head, the START record
       after a CUT record included, and the candidate moves to the oldest
       head during the drain when every lane has passed F+1, as the
       release-1.1 rules move it after the frame ends (releases 1.3 and
       2.3).
     - Scenarios ``drain_overrun`` and ``drain_overrun_skew`` of
       ``drain_gaps``, failing with 8-cycle gaps on releases 1.2 and 2.2
       (run r22) and with none on releases 1.3 and 2.3 (run r29)
   * - M4
     - A ``pready`` qualifier that falls later than the reset tree's clear
       of ``cfg_req`` lets the load pulse across the first pclk edge of the
       reset, and in ``trofa_fsync8`` the bank gate's latch passes it.
     - Minor
     - The qualifier of M1 comes from the reset net ahead of the request's
       own leaf (release 1.2) or that leaf (release 2.2), so it falls no
       later than the clear.
     - ``reset_handshake`` on the RTL and the final netlists of both
       levels (run r24)
   * - M5
     - The plan called release 1.1 the last change that may add cells
       before tape-out, and justified a metal-only release by chips that had
       taken release 1.1, while release 1.3 adds cells.
     - Minor
     - No release has reached tape-out. Release 1.2 is metal-only because
       its fix fits the spares, and release 1.3 adds cells, so a chip on
       the base layers of release 1.1 or 1.2 could not take it on metal
       masks. The integration notes say so, and release 1.3 was built as
       an all-layer ECO on release 1.2's routed database.
     - TROFA-FSYNC Integration, section 8, and the frozen check of release
       1.3, which keeps ports, pins, pin order, outline, placement and
       clock tree with the new and moved cells excepted (runs r25 and r28)
   * - F3
     - A second ``rst_n`` (100 ns) starting 5 ns after a pclk edge that
       comes 0.04 to 0.3 ns after the load of the first reset's reload,
       with ``reload_request`` reaching the register file 0.3 ns after
       ``cfg_ack``: the register file clears ``cfg_req`` on the
       acknowledge, never sees the request fall, and schedules nothing
       after the second reset, so STATUS reads 0x00010000 and every carrier
       stays disabled until software writes a configuration register.
     - Major
     - The register file takes ``reload_request`` as a level while no
       update is pending or in flight, and its update flag counts the
       acknowledge one pclk cycle longer, in releases 1.4 and 2.4
       (TROFA-FSYNC Specification, sections 8 and 21). Open in releases
       1.0 to 1.3 and 2.0 to 2.3.
     - Bench test ``reset_reload`` on copies of the register file with
       ``reload_request`` or ``cfg_ack`` 0.3 ns late: 6 of 20 phases fail
       on releases 1.3 and 2.3, none on 1.4 and 2.4 (run r33)
   * - F4
     - L = 4,094, carriers 3 and 5 sending one frame time before the
       others and in step with them (carrier 5 a few symbols behind),
       after a power-up or a new L: they lock one frame earlier and cut
       frame n at 512 words. At the start of frame n+1 carrier 3 drops it
       whole, since its SRAM still holds n, and the candidate moves to
       n+1, which waits a frame for carrier 3 while the others fill and
       cut it and then drop n+2. The two groups swap every frame and no
       frame is sent until the 64th drop in succession resynchronizes the
       block. A carrier joining a running stream ahead of the others does
       the same.
     - Major
     - A lane whose head frame has nothing stored while its write stage is
       idle past that frame's start has dropped it and holds no release
       of it, in releases 1.5 and 2.5 (TROFA-FSYNC Specification, section
       4.2). Open in releases 1.0 to 1.4 and 2.0 to 2.4.
     - Bench test ``staggered_lock`` (eight starts at L from 2,066 to 4,095
       and a join after a release) and its model test: frames from the
       second after the last lock fail in 7 and 8 of the 9 cases on
       releases 1.4 and 2.4, and none on 1.5 and 2.5 (run r36)
