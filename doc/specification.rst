.. ----------------------------------------------------------------------------
.. specification.rst  Function, clocking and layout of the block
.. ----------------------------------------------------------------------------

=========================
TROFA-FSYNC Specification
=========================

--------
1 Design
--------

TROFA-FSYNC is the frame synchronizer and deskew buffer of a microwave
backhaul modem receiver. It bonds up to six 40 MHz radio channels
(carriers) into one payload stream. Each carrier's demodulator delivers
8-bit symbols at up to 30 Msym/s. The block finds the unique word (UW) and
the frame number on every carrier, stores each carrier's payload in its own
two-port SRAM, and sends the frames that carry one frame number on every
active carrier as one bonded frame on a 32-bit AXI4-Stream master. An APB
slave holds the configuration, the lock status and per-carrier counters.

The block is the level ``trofa_fsync`` in IHP SG13G2, hardened flat with
six SRAM macros and about 32,400 placed cells at 120 MHz (32,438 in the
final layout of run r07, 33,413 with the ECO and spare cells of release 1.1,
section 16, and 35,459 with the aligner of release 1.3, section 20). A partition boundary would add a second clock
root inside the insertion budget of section 14, and one level of this size
places and routes in minutes.

The carrier count is the RTL parameter ``NUM_CARRIERS``. It was planned at
8 and is set once, within 6 to 8, to the value whose placed cell count
after the first synthesis is nearest 31,000. The carrier-count trial of run
r02 settled it at 6, with the placed counts given below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 20 20

   * - Carriers
     - Synthesized cells
     - Detailed placement
     - Final layout
     - Run
   * - 6
     - 26,840
     - 32,323
     - 32,438
     - r02, r07
   * - 7
     - 31,547
     - 35,211
     - 37,920
     - r02, r04
   * - 8
     - 34,503
     - 38,964
     - not routed
     - r01

Six carriers come nearest 31,000 at every stage, so ``NUM_CARRIERS`` is 6.
Synthesis keeps each unit whole, so every cell name carries its unit, and
the trial of run r02 showed that the six-carrier netlist lost no logic.
Every lane, SRAM, pin group and register scales with the count. The RTL
builds for 6 to 8 carriers, and the floorplan scripts place six or eight.
The figures of sections 1 to 16 are for six carriers. Release 2.0 adds the
level ``trofa_fsync8`` with eight carriers, which section 17 specifies.

The units are listed below in data-flow order, from the carrier pins on the
west edge to the stream pins on the east edge. One lane (packer, correlator,
flywheel, write stage and SRAM) exists per carrier ``c``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Unit
     - Instance and module
     - Clock
     - Function
   * - Clock and reset
     - ``u_clkrst`` (``fsync_clkrst``)
     - clk_core, pclk, scan_clk
     - Scan clock muxes, root buffer, three clock gates, divider, reset
       synchronizers
   * - Packer
     - ``g_lane[c].u_packer`` (``fsync_packer``)
     - clk_core
     - Input register, symbol sequence count, four-symbol words
   * - Correlator
     - ``g_lane[c].u_correlator`` (``fsync_correlator``)
     - clk_div4
     - UW match count at four offsets per word
   * - Flywheel
     - ``g_lane[c].u_flywheel`` (``fsync_flywheel``)
     - clk_div4
     - Lock, frame position and number, slips
   * - Write stage
     - ``g_lane[c].u_writer`` (``fsync_writer``)
     - clk_div2
     - Frame-aligned payload words, SRAM port A, frame records, drops
   * - SRAM
     - ``g_lane[c].u_sram`` (``fsync_sram``)
     - A clk_div2, B clk_core
     - One ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (512 words of 32 bits)
   * - Aligner
     - ``u_aligner`` (``fsync_aligner``)
     - clk_core
     - Frame release, read-steering loop, read capture, select, output
       buffer, stream master
   * - Shadow
     - ``u_shadow`` (``fsync_shadow``)
     - clk_core
     - Core copy of the configuration, frame-length rule
   * - Register file
     - ``u_regs`` (``fsync_regs``)
     - pclk
     - APB slave, counters, configuration handshake

A symbol is sampled by the packer's input register, passed to the write
stage one symbol at a time, and written into the lane's SRAM as part of a
frame-aligned payload word. In parallel the packer's four-symbol words feed
the correlator, whose hits let the flywheel lock and predict where each
frame starts and which number it carries. The write stage labels each frame
from that prediction. The aligner reads the SRAMs in clk_core and drains
each released frame word by word across its carriers. The ports and
registers are specified in TROFA-FSYNC Interface.

--------------
2 Frame Format
--------------

A frame has L symbols: the 16 UW symbols, one frame-number symbol (FN) and
L-17 payload symbols. L is programmable from 64 to 4,095 and is common to
all carriers. FN counts up by one per frame, modulo 256. A carrier may start
at any point of a frame.

The UW is fixed. Its symbols are given below in the order in which they
arrive.

.. list-table::
   :header-rows: 1

   * - Symbol
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Value
     - 1A
     - CF
     - FC
     - 1D
     - 35
     - 2E
     - F8
     - 53
     - 0B
     - 6D
     - A4
     - 97
     - 21
     - C6
     - 5E
     - 88

The 16 values are distinct, so the UW shifted by one to three symbols
matches itself in no position.

Only the payload is stored. Payload word j of a frame holds payload symbols
4j to 4j+3, with symbol 4j+k in bits 8k+7 to 8k. A frame occupies
W = ceil((L-17)/4) words per carrier. Its last word holds
r = (L-17) mod 4 valid bytes, or 4 when the remainder is 0, and its unused
bytes are zero. Four frame lengths show the range in the table below.

.. list-table::
   :header-rows: 1

   * - L (symbols)
     - W (words)
     - r (bytes)
     - Whole frames in 512 words
   * - 64
     - 12
     - 3
     - 42
   * - 256
     - 60
     - 3
     - 8
   * - 1,041
     - 256
     - 4
     - 2
   * - 4,095
     - 1,020
     - 2
     - 0

Because L is at least 64, one buffer never holds more than 43 frames, in
part or whole.

------------
3 Lane Units
------------

3.1 Packer
~~~~~~~~~~

The packer registers ``car_data`` and ``car_valid`` of its carrier with no
logic ahead of the flops (``car_data_q``, ``car_valid_q``). Each valid
symbol advances a 13-bit sequence count ``seq``, which starts at 0 after
reset and wraps, so the first symbol after reset has count 1. One edge after
the input register, the packer presents the symbol on ``sym_data`` with its
count on ``sym_seq``.

The packer also builds four-symbol words. The symbol whose count is 4m+k
goes into byte k of word m, so word boundaries follow the count and run
free of the frame. Each completed word is presented on ``word_data`` with
``word_seq``, the count of its byte 0. Symbols arrive at least four clk_core
cycles apart, so ``sym_data`` is stable for at least two clk_div2 periods and
``word_data`` for at least four clk_div4 periods.

3.2 Correlator
~~~~~~~~~~~~~~

The correlator runs on clk_div4 and takes a word when ``word_seq`` changes.
It keeps the last 15 symbols of the previous words. For each offset k from 0
to 3 it counts the exact symbol matches between the UW and the 16-symbol
window that ends at byte k of the new word. ``hit[k]`` is set when the count
is at least the carrier's threshold. The registered outputs are ``hit``,
``hit_word``, ``hit_seq`` and ``hit_new``, which is high for one clk_div4
cycle per word. A new threshold applies from the next word.

3.3 Flywheel
~~~~~~~~~~~~

The flywheel runs on clk_div4 and counts symbols, not cycles. A UW position
p is the count of the UW's last symbol, and the frame number is the symbol
at p+1. The flywheel has three states, given below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Rule
   * - SEARCH
     - Entered after reset, on lock loss and on a frame-length change. A hit
       at p followed by its FN moves to CHECK with one hit, an expected end
       of p+L and an expected number of FN+1.
   * - CHECK
     - At the expected end, a hit whose FN equals the expected number adds
       a hit, and the third hit moves to LOCK. Anything else returns to
       SEARCH. The first hit in symbol order whose FN lies in the deciding
       word starts a new search.
   * - LOCK
     - Each frame's end is predicted as the previous end plus L and its
       number as the previous number plus 1. At each predicted end, a hit
       whose FN equals the prediction clears the miss count. No hit, or an
       FN that differs from the prediction, is a miss. Each miss counts one
       slip, and the fourth miss in succession returns to SEARCH. The
       first hit in symbol order whose FN lies in the deciding word starts
       a new search.

A hit whose UW ends at byte 3 of a word is judged with the next word, which
holds its FN, also when a timeout or a restart comes between, and is then a
hit in SEARCH.

A carrier whose symbols stop must not hold lock. When no symbol arrives for
L clk_div4 cycles (one frame time at 30 Msym/s) in CHECK or LOCK, the
flywheel returns to SEARCH at once, and a lock ended this way counts one
slip.

Because a frame-number mismatch is a miss, a carrier that loses or gains a
whole frame of symbols drops lock after four frames and acquires the
received numbering again. Those four frames are still labelled by the
prediction, so they are bonded one frame off, and each of them is counted as
a slip.

The outputs to the write stage are levels. ``locked`` is high in LOCK.
``lock_count`` (2 bits) advances at each lock acquisition. ``start_seq`` is
the count of the first payload symbol of the first frame after lock
(p+L+2 for the third hit) and ``start_fn`` is that frame's number.
``slip_toggle`` changes once per slip.

3.4 Write Stage
~~~~~~~~~~~~~~~

The write stage runs on clk_div2 and takes a symbol from ``sym_data`` when
``sym_seq`` changes. It keeps its own frame count. When ``lock_count``
changes while ``locked`` is high, the next frame starts at ``start_seq``
with number ``start_fn``. After each frame start s, the next start is s+L
with the number plus one. The write stage looks for a start only after its
current frame has ended.

At a frame start, the frame is skipped without a count unless the carrier's
effective enable and ``locked`` are both high. Enable and lock are sampled
only at frame starts. A started frame is published at once: ``wr_fn``
takes its number and ``busy`` goes high. Publishing happens at the first
payload symbol, on the prediction, so the FN check stays off the latency
path.

The write stage and the aligner share a queue of four frame records per
lane. A record holds a kind, a frame number and a 10-bit value, as below.
The write pointer ``rec_wr_ptr`` and the aligner's read pointer
``rec_rd_ptr`` count modulo 8.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Kind
     - Value
     - Pushed when
   * - START (0)
     - First word address
     - A frame starts that does not follow the previous frame without a gap
       in the SRAM (first frame, or after a drop, cut, skip or idle time)
   * - CUT (1)
     - Words written
     - A frame ends before its W words are written

The room rule works word by word. The write pointer ``wr_ptr`` (10 bits)
counts words whose SRAM write edge has passed, and the aligner's read
pointer ``rd_ptr`` reaches the write stage as a timed path. The free room is
512 - (wr_ptr_next - rd_ptr), where ``wr_ptr_next`` also counts the word in
the port A registers. A frame starts only if at least one word is free and
the queue has two free entries when a START record is needed, or one when it
is not. Otherwise the whole frame is dropped and one drop is counted.

The aligner's frame number at the read pointer (``rd_fn``) and its flag
``rd_known`` also reach the write stage as timed paths beside ``rd_ptr``.
While ``rd_known`` is high, a frame whose number leads ``rd_fn`` by 64 or
more (the 8-bit difference of the two, taken as unsigned) is dropped whole
and counted like a frame without room. While ``rd_known`` is low (after a
reset, a resynchronization, a loss of lock or a disable, until the aligner
takes the lane's first frame) no frame is dropped by this rule, because
``rd_fn`` is stale then. The rule keeps every stored frame within 63 frames
of the lane's head (section 4.6) and was added in release 1.1.

The write stage also forms ``past_head`` from the same ``rd_fn``, without a
register: it is high while no frame is being written and the next frame
number leads ``rd_fn`` by 1 to 127, so that the frame start of ``rd_fn`` has
passed. The aligner uses it to tell a frame dropped whole from one not yet
started (section 4.2).

The write stage builds words from single symbols, beginning at the
predicted first payload symbol, so payload words are frame-aligned whatever
the packer's word boundary. It writes each completed word if a word is
free. The last word is written zero-padded after the frame's last payload
symbol. If no word is free when a word completes, the frame is cut. The
write stage pushes CUT with the number of words written, counts one drop
and ignores the rest of the frame. The queue entry reserved at the start
always has room for that record.

A published frame is always finished. Lock loss and a disable during the
frame do not stop it. When no symbol arrives for 2L clk_div2 cycles while
``busy`` is high, the frame is cut with a CUT record and one drop is
counted, as for a cut for room.

The port A registers (``a_addr``, ``a_din``, ``a_wen``, ``a_men``) sit
beside the macro. ``drop_toggle`` changes once per drop.

The write stage also counts the frames that it drops in succession, whole
or cut, and a frame written in full clears that count. At the 64th drop in
succession it raises ``overrun``, a level to the aligner, which answers
with ``resync`` (section 4.6). While ``resync`` is high the write stage
starts no frame. A frame that would start is dropped and counted as a
drop, but it is not added to the drops in succession, because ``resync``
holds that count and ``overrun`` cleared. The first frame after
``resync`` falls needs a START record. A frame that was already published
when ``resync`` rose is finished as usual.

---------
4 Aligner
---------

4.1 Lane State
~~~~~~~~~~~~~~

The aligner runs on clk_core. It registers each lane's ``wr_ptr``,
``wr_fn``, ``busy``, ``rec_wr_ptr``, record entries, ``locked``,
``overrun`` and ``past_head`` at its own edge before any use. Per lane it
keeps ``rd_ptr``, ``rec_rd_ptr``, the frame number ``rd_fn`` at the read
pointer, the word index ``rd_word`` within that frame, a flag ``rd_known``
and the frame's word count (the value of a CUT record for ``rd_fn`` at the
head of the queue, else W).

A START record at the head of the queue is taken when ``rd_known`` is low,
or when ``rd_word`` is 0 and the record's address equals ``rd_ptr``. It sets
``rd_fn`` to the record's number and ``rd_known`` high. At the end of a
frame ``rd_fn`` advances by one, ``rd_word`` returns to 0 and a CUT record
for that frame is popped. Frames of a lane are contiguous between START
records, so one record per gap is enough to keep the numbering right. An
active lane with ``rd_known`` low and no record queued follows ``wr_ptr``.
When its write stage then publishes a frame without a START record (``busy``
rising), the frame is taken to start at the write pointer with number
``wr_fn``. This happens when a lane goes inactive and active again between
two frame starts, so that its write stage chains the frames.

A carrier is active when its effective enable and its flywheel's
``locked`` are both high. An inactive lane that is not in the frame being
drained is flushed: ``rd_ptr`` follows ``wr_ptr``, its records are popped
and ``rd_known`` goes low.

After a release (``have_release`` high), a START record or an implied
start is taken only if its frame number lies from F-64 to F+63, where F is
the candidate of section 4.2. Otherwise the start is refused, the lane is
flushed in that cycle and its flag ``far`` is set. While ``far`` is set the
lane is flushed as an inactive lane is, counts as qualified so that it
holds no release, and stays out of every carrier set. Each later START
record or implied start is checked in the same way, and the first one in
range is taken and clears ``far``. ``far`` also clears when the lane becomes
inactive and at a resynchronization. Before the first release, and after
every lane was inactive, no start is checked, since F then follows the
heads. The check was added in release 1.1. It covers a carrier that locks
while the others are far into a long stall, whose first frame could lead F
by more than 127 and would then look older than F and hold every release.

4.2 Release
~~~~~~~~~~~

The aligner works on one candidate frame number F at a time. After a
release, F is the released number plus one. When there has been no release
since every lane was inactive, F is the newest head frame (largest
``rd_fn``) among the active lanes with ``rd_known`` high. If every active
known lane has passed F, F becomes the oldest head frame among them. Frame
numbers compare as signed 8-bit differences, which orders frames correctly
while lanes are less than 128 frames apart (section 4.6 keeps them so).

A lane whose ``rd_fn`` is older than F discards its frames word by word.
Its ``rd_ptr`` advances by one per cycle while a written word is there, and
no SRAM read is made. Frames older than the oldest frame that every active
carrier still holds are removed this way.

F is released when every active lane has ``rd_known`` high and either holds
F at its read pointer with ``wr_fn`` at or past F (F is published) or has
passed F (F was dropped, cut before its start, or the lane started later).
A lane whose head is F counts as having passed it when nothing is stored
for F (``rd_word`` is 0, no word is written past ``rd_ptr`` and no record
is queued) while its write stage is idle past F's start (``past_head``,
registered, with ``rd_fn`` unchanged since), since its write stage then
dropped F whole. At least one active lane must hold F, and no
release is made while a frame is being drained or during a
resynchronization. The carrier set S of the frame is the set of active
lanes that hold F at the release. S is fixed until the frame ends, even if
a member loses lock or is disabled.

A lane that becomes active holds the release until its write stage
publishes its first frame, which takes up to one frame. At L above about
2,050 symbols, or less when the lanes are skewed, the other lanes' buffers
can fill during that wait, so a carrier joining the stream can make the
others cut the frame that they hold. A lane whose SRAM still holds the cut
frame at the next frame start drops that frame whole, and it is released
without the lane by the rule above. Every later frame carries every
carrier. The same holds at a start of the numbering, where F follows the
newest head: carriers that lock one frame before the others cut that frame
and discard it when the others publish the next one, and a carrier that
drops the next one whole leaves it without that carrier.

4.3 Rounds and Beats
~~~~~~~~~~~~~~~~~~~~

A released frame is drained in rounds. Round j takes word j of every lane
in S in carrier order, carrier 0 first, for j from 0 to W-1. A beat goes
out for a lane's word when the word is written (``wr_ptr`` past
``rd_ptr``) and the output buffer has credit. A round therefore waits for
the slowest carrier's word, and each buffer holds only that carrier's lead.

The beat fields are set as follows.

- ``tdata`` is the word.
- ``tkeep`` is 4'b1111, or the low r bits set on every beat of the last
  round (j = W-1), or 0 for a cut word.
- ``tuser[0]`` is high on the first beat (j = 0, first lane of S).
- ``tuser[1]`` is high on every beat of a frame whose set S has fewer lanes
  than there are effective enables at the release (degraded bonding).
- ``tuser[3:2]`` are 0.
- ``tlast`` is high on the last beat (j = W-1, last lane of S).

When a lane's frame was cut after n words and its CUT record is at the head
of the queue, its words n to W-1 go out as beats with ``tkeep`` and
``tdata`` zero, without an SRAM read. A bonded frame therefore always has
exactly W beats per lane of S. A carrier that stops in mid-frame holds the
stream for up to one frame time (4L clk_core cycles) until the write stage's
timeout cuts its frame, and the frame then finishes with empty beats for
that carrier. Its flywheel has lost lock by then, so the next frames are
released without it and flagged degraded while it stays enabled.

4.4 Read-Steering Loop
~~~~~~~~~~~~~~~~~~~~~~

Sustaining one beat per cycle fixes the read-steering loop at one clk_core
cycle. The loop runs from the cursor lane through the occupancy compare of
that lane (registered ``wr_ptr`` against ``rd_ptr``) and the credit check
to the shared SRAM address register ``b_addr``, the lane's ``b_ren`` and
``b_men``, and ``rd_ptr`` plus one, and on to the next lane in S from a
table fixed at the release. The frame-number arbitration of section 4.2
works on registered values and feeds the loop only through that table.

The address registers drive the SRAMs' B pins up to about 1.9 mm away,
about 1.55 ns of wire at the slow corner. That path is register to macro
and outside the loop, and the pointer registers drive it through buffers
so that its load stays off the loop.

4.5 Capture, Select and Output Buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``B_DOUT`` of lane c is captured in ``capture_data[c]`` at the clk_core
edge after the SRAM's read edge. These registers are placed at the macro's
pins because the macro's clock-to-output leaves no room for wire or logic.
The six-way select follows in the next cycle into the select register,
which also carries the beat's keep, last and user bits.

The output buffer holds eight beats. A beat passes from the select register
to the output register at the next edge when the buffer is empty and the
output register is free, and waits in the buffer otherwise. Reads are
issued only while the credit, which counts buffer entries plus reads and cut
beats in flight, leaves room for them. The credit is returned from the
registered pop, so ``m_axis_tready`` stays out of the loop and the SRAM
enables. Eight entries exceed the read round trip of about five cycles, so
a ready sink is sent one beat per cycle and a falling ``m_axis_tready``
loses nothing.

``m_axis_tready`` drives the output register's load enable and the buffer's
pop directly. A registered ready would repeat or lose a beat. It leaves
8.333 - 3.75 - 0.25 = 4.33 ns for that logic.

4.6 Resynchronization
~~~~~~~~~~~~~~~~~~~~~

Frame numbers are 8 bits, and the compares of section 4.2 order them only
while the lanes are less than 128 frames apart. A stall of
``m_axis_tready`` longer than the bound of section 6.2 fills the buffers,
and each write stage then drops frames until reads make room again. After
about 128 such drops, the number of the next frame stored looks older than
the candidate. The aligner would discard new frames as stale, bond frames
256 apart, or wait for a number that looks unpublished, and the stream
could stop. At the 64th drop in succession the lanes are therefore
resynchronized.

Release 1.1 bounds the numbers in every buffer by construction. The bound
follows from the write-stage rule of section 3.4 and the start check of
section 4.1. Differences below are 8-bit, taken as signed. Let F be the
candidate and h the head (``rd_fn``) of an active lane with ``rd_known``
high, after the first release.

1. F never decreases. It steps by one at a release and otherwise moves only
   to the oldest head when every active lane has passed it.
2. A lane with h before F holds every release until it has discarded up to
   F, so F never moves further ahead of such a head.
3. A head is reached in one of two ways. A head taken from a START record or
   an implied start after a release lies from F-64 to F+63 by the check of
   section 4.1. A head reached by reading or discarding through the lane's
   own frames follows a head h' that was released (F = h'+1 afterwards) or
   discarded (h' before F), across fewer than 64 frames dropped in
   succession, since the 64th such drop raises ``overrun``. Such a head is
   at most h'+64, which is at most F+63.
4. So every head lies from F-64 to F+63, and two heads differ by at most
   127, which the pairwise order of section 4.2 reads correctly.
5. While ``rd_known`` is high, the write stage stores only frames that lead
   the head it sees by at most 63, and the head only moves forward, so a
   stored frame n satisfies h <= n <= h+63. The aligner takes a START
   record within a few clk_core cycles of its push, long before the next
   frame start, so at most one frame is stored with no head known, and that
   frame becomes the head.
6. Every stored frame therefore lies from F-64 to F+126, and so does the
   lane's newest published number ``wr_fn``. The compares of ``rd_fn`` and
   ``wr_fn`` against F never wrap.

Release 1.0 stated that every head leads the candidate by at most 63 frames
because the frames before it were dropped in succession. That holds for a
head reached through drops (step 3) but not for a carrier that takes its
first START record after a release: a carrier that locks during a long
trickle can start 134 frames after F, which release 1.0 reads as 122 frames
older. Release 1.0 also left the span of one buffer unbounded while ready
trickles, with up to four runs of stored frames separated by runs of up to
63 drops. A search over about 170 trickle settings in release 1.0 found
frame numbers up to 79 apart in one buffer.

Neither rule acts in normal operation, where a lane's lead over the
candidate is at most the 42 frames of the largest skew plus the one frame
that a joining carrier waits. With the rule, a buffer that has room may
still drop a frame while ready trickles, and the stream carries that frame
without the carrier, marked degraded (TROFA-FSYNC Interface, section 3.5).

The aligner registers every lane's ``overrun`` and raises ``resync`` at the
next clk_core edge after any of them is seen high. ``resync`` is a level to
every write stage. While it is high, the aligner acts as follows:

- No frame is released.
- The frame being drained, if any, is finished with its carrier set.
- Every other lane is flushed as an inactive lane is (section 4.1), and the
  lanes of the drained frame are flushed once it ends.
- The candidate follows the rule for no earlier release.

``resync`` falls after three successive cycles in which no frame is being
drained, no ``overrun`` is seen high, and every lane is flushed (``rd_ptr``
equal to ``wr_ptr``, no record queued and the write stage not busy). It
falls at the end of the cycle after them, unless an ``overrun`` is seen high
in that cycle. Each lane then starts again with a START record, and the
first release follows the rule for a new start. Frames that were stored
before the resynchronization and not released are discarded without a count.

---------
5 Latency
---------

The specification's limit is 36 clk_core cycles. Latency is counted from
the clk_core edge that samples the last UW symbol of the last carrier at
``car_data`` to the edge at which that frame's first beat (``tuser[0]``)
transfers, with symbols exactly four cycles apart and ``m_axis_tready``
high.

The worst case is carrier 0 arriving last, because its payload word 0 heads
the first round and only exists once payload symbol 3 has arrived 20 cycles
after the UW. A later carrier arriving last is faster, since the words of
carrier 0 are already stored and only its publication, at the first payload
symbol, gates the release. The budget below counts edges from the UW's last
symbol (edge 0). The write stage takes the symbol at the first clk_div2
edge after ``sym_data`` changes, one or two clk_core cycles later depending
on the divider's phase, and the table shows both.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - Unit
     - Edge, early phase
     - Edge, late phase
   * - Last UW symbol in the input register
     - Packer
     - 0
     - 0
   * - FN in the input register
     - Packer
     - +4
     - +4
   * - Payload symbols 0 to 3 in the input register
     - Packer
     - +8 to +20
     - +8 to +20
   * - Payload symbol 3 on ``sym_data``
     - Packer
     - +21
     - +21
   * - Symbol taken, word 0 in the port A registers
     - Write stage
     - +22
     - +23
   * - SRAM write edge, ``wr_ptr`` advances
     - SRAM
     - +24
     - +25
   * - ``wr_ptr`` registered in clk_core
     - Aligner
     - +25
     - +26
   * - Loop issues ``b_addr`` and ``b_ren``
     - Aligner
     - +26
     - +27
   * - SRAM read edge
     - SRAM
     - +27
     - +28
   * - Read data captured at the macro
     - Aligner
     - +28
     - +29
   * - Select register
     - Aligner
     - +29
     - +30
   * - Output register, ``m_axis_tvalid`` high
     - Aligner
     - +30
     - +31
   * - First beat transfers
     - Stream
     - +31
     - +32

The latency is 31 or 32 cycles, which leaves 5 or 4 cycles of margin. At
the first release after every carrier was inactive (after ENABLE is written
or after a resynchronization), a lane first discards the frames that it
stored before the released one, one word per cycle (section 4.2). The first
frame after such a start can exceed the limit by that discard. The
write stage loads a completed word into its port A registers at the edge
that takes its last symbol. The testbench measured 32 cycles in every
frame of the six-carrier build in sign-off run r07.

The UW may end in any byte of a packer word. The write stage builds its
words from single symbols, and frames are published from the prediction, so
the offset changes nothing on this path. Had payload words been taken from
the packer's words, the word holding payload symbol 3 would close up to 12
cycles later. The table below gives both for each offset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Byte of the UW's last symbol in its packer word
     - Packer word holding payload symbol 3 closes (not used)
     - First beat transfers
   * - 0
     - +28
     - +31 or +32
   * - 1
     - +24
     - +31 or +32
   * - 2
     - +20
     - +31 or +32
   * - 3
     - +32
     - +31 or +32

With L = 257 the offset steps by one every frame, so one run covers all
four offsets.

-------------------------
6 Capacity and Throughput
-------------------------

6.1 Differential Delay
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM holds 512 words, which is 2,048 symbols or 68.3 µs at 30 Msym/s.
With the stream drained at full rate, the buffer of the leading carrier
holds that carrier's lead over the slowest one, plus up to four words: the
word in the port A registers, the word waiting for its round, and one word
of rounding at frame ends. Only the payload is stored, and a frame of L
symbols takes W words, so the largest differential delay is

.. math::

   D_{max} = (512 - 4) \cdot \frac{L}{W} \ \text{symbols}

This is 2,039 symbols (68.0 µs) at L = 4,094, the worst case, 2,167
symbols (72.2 µs) at L = 256 and 2,709 symbols (90.3 µs) at L = 64. A
larger delay fills the leading buffer, which then cuts and drops frames as
section 3.4 states.

6.2 Backpressure
~~~~~~~~~~~~~~~~

While ``m_axis_tready`` is low, the output buffer fills and reads stop,
and every write stage goes on writing one word per four payload symbols.
The leading buffer holds D symbols of lead and up to four words besides.
The longest time that ``m_axis_tready`` may stay low before a frame is cut
is therefore at least

.. math::

   T_{max} = \frac{2048 - 16 - D}{30\ \text{Msym/s}}

which is 67.7 µs with no skew and 17.7 µs with 1,500 symbols of skew. The
bound holds for every L, because the UW and FN take no room. When it is
passed, the leading lane cuts its frame in progress and drops whole frames
until a word is free at a frame start. Those frames are then released
without that carrier, so they are flagged degraded.

A lane that drops 64 frames in succession starts a resynchronization
(section 4.6). With no skew this takes a stall of T_max plus 64 frame
times, which is 204 µs at L = 64.

6.3 Throughput
~~~~~~~~~~~~~~

Each carrier is absorbed at its full rate of 240 Mb/s (30 Msym/s of 8
bits) with no symbol lost or reordered, or 6 x 240 = 1,440 Mb/s for six
carriers. The stream carries the payload share (L-17)/L of that rate.
Six carriers need 6W beats per frame time of 4L cycles, at most 0.37
beat per cycle, and the stream drains one beat per cycle while
``m_axis_tready`` is high. From release 1.3 on this holds across frame
boundaries too (section 20.3).

--------
7 Clocks
--------

7.1 Clock Definitions
~~~~~~~~~~~~~~~~~~~~~

The clocks are listed below. Their names are used unchanged in the RTL, the
constraints and the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_core
     - Port, from the chip clock generator
     - 8.333 ns (120 MHz)
     - Packers, aligner, shadow, SRAM port B
   * - clk_div2
     - Clock gate on clk_core, open every second cycle
     - 16.667 ns (60 MHz)
     - Write stages, SRAM port A
   * - clk_div4
     - Clock gate on clk_core, open every fourth cycle
     - 33.333 ns (30 MHz)
     - Correlators, flywheels
   * - pclk
     - Port, asynchronous to all other clocks
     - 20 ns (50 MHz)
     - Register file
   * - scan_clk
     - Port, mode shift only
     - 40 ns (25 MHz)
     - Every flop in mode shift

The setup uncertainty is 250 ps and the hold uncertainty 50 ps on every
clock.

7.2 Dividers
~~~~~~~~~~~~

The scan clock mux ``u_clkrst.u_core_mux`` selects clk_core (or scan_clk
in mode shift) and drives the root buffer ``u_clkrst.u_core_root``. The
root buffer feeds three integrated clock gates (``sg13g2_slgcp_1`` behind
``fsync_icg``) that are placed together at the split point.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Gate
     - Enable
     - Output
   * - ``u_icg_core``
     - Always 1
     - clk_core branch (``clk_core_gated``)
   * - ``u_icg_div2``
     - ``div2_enable``
     - clk_div2
   * - ``u_icg_div4``
     - ``div4_enable``
     - clk_div4

All three gates take scan_mode on their test enable. The clk_core branch
passes through its own gate so that every crossing register sees the same
tree structure. Each divided rising edge is a clk_core rising edge delayed
by one gate, and each divided high phase equals clk_core's (4.17 ns).

The divider is a two-bit counter ``div_count`` on the clk_core branch, made
of two plain flops that are not on a scan chain. It is
cleared asynchronously by ``div_clear_n``. The enables are
``div2_enable = div_count[0] & div_clear_n`` and
``div4_enable = (div_count == 3) & div_clear_n``. The gate's latch follows
its enable while the clock is low, so clk_div2 rises on the clk_core edges
at which the count goes from 1 to 2 and from 3 to 0, and clk_div4 on the
edge at which it goes from 3 to 0. The constraints define clk_div2 with
edges {1 2 5} and clk_div4 with edges {1 2 9}, both sourced at the root
buffer's output ``u_clkrst/u_core_root/u_cell/X``. A generated clock sourced
at a gate's own CLK pin was seen to stall the timer and the tree builder.

7.3 Phase After Reset and Scan Shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``div_clear_n`` comes from a two-flop synchronizer on clk_core whose
asynchronous clear is ``core_rst_n & !scan_mode``. It has no scan bypass,
so it is held low through a scan shift. It takes the synchronized core
reset rather than ``rst_n``, because two synchronizers of one asynchronous
input can release one cycle apart. The divided clocks stop within one
clk_core cycle of ``div_clear_n`` falling and stay low, without a glitch,
until it rises.

Counting the clk_core edge at which ``div_clear_n`` rises as edge 0, the
counter leaves 0 at edge 1, clk_div2 rises at edges 2, 4, 6 and so on, and
clk_div4 rises at edges 4, 8 and so on. After ``rst_n``, ``div_clear_n``
rises two edges after ``core_rst_n``, so the first clk_div2 edge is the
fourth and the first clk_div4 edge the sixth clk_core edge after
``core_rst_n`` rises. After a scan shift, ``div_clear_n`` rises at the
second clk_core edge at which scan_mode is low and ``core_rst_n`` is high.
The reset synchronizers are off the chains as well. They are bypassed in
shift and load ones from their tied inputs, so ``core_rst_n`` stays high
when scan_mode falls. While they were on the chains they held shifted data,
and the netlist phase simulation saw the first divided edges after a shift
move by up to two clk_core edges. The divided clocks therefore start in the
same phase to clk_core after every reset and every scan shift, whatever was
shifted in.

7.4 Handoff Between clk_core and the Divided Clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_core, clk_div2 and clk_div4 are one synchronous family, and every path
between them is a timed single-cycle path at the clk_core period. There is
no multicycle path and no false path inside the family. Two rules keep each
item crossing exactly once.

- A value that passes from clk_core into a divided clock is a register that
  holds each symbol or word, with its sequence count, for at least one whole
  period of the receiving clock. The receiver takes a new item when the
  count changes (``sym_seq``, ``word_seq``).
- A value that passes from a divided clock into clk_core is a level (a
  pointer, a frame number, a lock status) or a toggle. Pointers are sampled
  whole, because the path is timed.

A one-cycle strobe from clk_core would be seen by clk_div4 on one phase in
four, and a held level several times, which is why neither is used.

The crossings inside the family are listed below. Levels are sampled whole
at every edge of the receiving clock, and each is a single-cycle path at the
clk_core period in the timing class report.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - From
     - To
     - Signals
     - Kind
   * - Packer, clk_core
     - Correlator, clk_div4
     - ``word_data``, ``word_seq``
     - Held item with count
   * - Packer, clk_core
     - Write stage, clk_div2
     - ``sym_data``, ``sym_seq``
     - Held item with count
   * - Packer, clk_core
     - Flywheel, clk_div4
     - ``sym_seq``
     - Count
   * - Shadow, clk_core
     - Lanes, clk_div2 and clk_div4
     - ``enable``, ``frame_len``, ``threshold``, ``restart``
     - Levels (``restart`` held for four clk_core cycles)
   * - Flywheel, clk_div4
     - Write stage, clk_div2
     - ``locked``, ``lock_count``, ``start_seq``, ``start_fn``
     - Levels and count
   * - Flywheel, clk_div4
     - Aligner, clk_core
     - ``locked``
     - Level
   * - Write stage, clk_div2
     - Aligner, clk_core
     - ``wr_ptr``, ``wr_fn``, ``busy``, ``rec_wr_ptr``, record entries,
       ``overrun``
     - Levels
   * - Aligner, clk_core
     - Write stage, clk_div2
     - ``rd_ptr``, ``rec_rd_ptr``, ``resync``
     - Levels
   * - Aligner, clk_core
     - Write stage, clk_div2
     - ``rd_fn``, ``rd_known`` (release 1.1)
     - Levels

7.5 Crossings to pclk
~~~~~~~~~~~~~~~~~~~~~

pclk is asynchronous to the clk_core family. Single signals cross through
two-flop synchronizers (``fsync_sync``, instances ``u_sync_<signal>``): the
configuration request and acknowledge, ``reload_request``,
``config_busy``, each ``locked`` level, each ``slip_toggle`` and
``drop_toggle``, and ``core_rst_n``. Toggles are turned into events by an
edge detector after the synchronizer. Multi-bit configuration crosses only
through the handshake of section 8, from a holding register that is stable
while the core samples it.

------------------------
8 Configuration Crossing
------------------------

An accepted write to ENABLE, FRAME_LEN or a THRESHOLD register schedules a
configuration update, as does the end of ``presetn``. The core's
``reload_request`` is taken as a level. While it is high and no update is
pending or in flight, the register file schedules one, so a request that a
second ``rst_n`` raises again before its fall has reached pclk is still
served. For an update the register file copies
ENABLE, FRAME_LEN and all thresholds into the holding register and runs a
four-phase handshake. The request is a pclk register, synchronized into
clk_core, and the acknowledge is a clk_core register, synchronized back.
The holding register is stable from the rise of the request to the rise of
the acknowledge, and the register file raises a request only while the
synchronized acknowledge is low. The holding register is not cleared by
``presetn``, and from release 1.2 on it loads only while the register
file's own reset (``rst_n`` of ``fsync_regs``, the synchronized
``presetn``) is high, so a reset in mid-handshake cannot change it under the
core. A reset sets the pending update and clears the request and the
synchronized acknowledge, which in releases 1.1 and 2.1 let the holding
register load the reset values at every pclk edge of the reset (section
19.1). After the release the request, the pending update and the holding
register act as before, so the first handshake after the reset carries the
reset values. What the core holds after a reset in each phase of a
handshake is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``presetn`` asserted
     - Core configuration after the reset
     - Then
   * - With no handshake in flight
     - Its previous set
     - The reset values, by the handshake that follows the release
   * - After the request rises, before the core takes it
     - Its previous set
     - The reset values, as above
   * - After the core takes the request, until its acknowledge falls
     - The whole set that the handshake carried
     - The reset values, as above

A write during an update leaves one more update pending, which carries the
newest values. The shadow raises ``config_busy`` within one clk_core cycle of
its acknowledge while it holds a new L, so the register file's update flag
stays high until the length is applied. The flag counts the synchronized
acknowledge for one more pclk cycle after it falls, because a core reset
clears ``cfg_ack`` as it raises ``config_busy`` and ``reload_request``,
and their synchronizers may pass the acknowledge's fall a cycle ahead.

The shadow ``u_shadow`` loads thresholds and enables as soon as a request
arrives. A new L is held pending and applied only when the effective
enables are all 0 and the aligner is idle, both for eight clk_core cycles in
succession. This hold covers the clk_core edges that a write stage's last
start decision takes to reach the aligner. Idle means that for four cycles
in succession no frame is released or being drained, no read is in flight,
the output buffer and output register are empty, and every lane is flushed
(``rd_ptr`` equal to ``wr_ptr``, no record queued, write stage not busy).
The shadow then recomputes W and the last-round keep and sends every
flywheel to SEARCH.

The effective enable of a carrier is its shadow enable, gated by the
configuration being valid (after ``rst_n``, only once the reload has
landed) and by no L being pending or being applied. The enables return
five clk_core edges after a new L is applied, once every flywheel has taken
the restart. A pending L therefore stops every lane at its next frame
start, the released frame finishes, the buffers empty, and only then does
the new length apply.

--------
9 Resets
--------

Both resets are asserted asynchronously and released synchronously through
``fsync_rstsync``, two flops whose output is the raw reset pin in mode shift.
``rst_n`` gives ``core_rst_n`` on clk_core, and ``presetn`` gives
``preset_n_sync`` on pclk. No port accepts a transfer while the logic behind
it is in reset. The input registers are cleared and ``car_valid`` is ignored
while ``core_rst_n`` is low, ``m_axis_tvalid`` is 0 while ``core_rst_n`` is
low, and ``pready`` is 0 while ``preset_n_sync`` is low.

The effect of each reset alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Reset
     - Clears
     - Afterwards
   * - ``rst_n``
     - Every clk_core, clk_div2 and clk_div4 flop, including the shadow and
       the stream outputs, and the divider
     - The shadow holds the register reset values (every carrier
       disabled, thresholds 14, L 256) and raises ``reload_request``. The
       register file runs one handshake with its current values, also when
       a second ``rst_n`` cuts the handshake of the first, and carriers
       stay disabled until it lands. The
       flywheels search for lock at once. Register values and counts are
       unchanged.
   * - ``presetn``
     - The register file, its counters and synchronizers, and the pclk side
       of the handshake, but not the holding register
     - Registers hold their defaults, and one handshake carries them to the
       core. Traffic continues until the enables reach the core as 0, and
       each lane then stops at its next frame start. A default L that
       differs from the current one is applied once the lanes have stopped.

A reset of one side never changes a count. The register file ignores toggle
changes while its synchronized copy of ``core_rst_n`` is low and for two
pclk cycles after, and for the first four pclk cycles after its own reset
ends (through the sixth pclk edge after ``presetn`` rises). In those cycles
it takes the toggles' current levels as its new reference.

The minimum lengths below are long enough for every clock, pipeline and
handshake that each reset must clear. No spacing between two pulses of one
reset is needed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum
     - Cycles of each clock
   * - ``rst_n``
     - 66.7 ns
     - 8 clk_core cycles. clk_div2 and clk_div4 stop within one clk_core
       cycle and their flops clear asynchronously, so they need no edge.
       The length also covers 3 pclk cycles, so the register file's
       synchronizer sees the core reset and the acknowledge falling.
   * - ``presetn``
     - 60 ns
     - 3 pclk cycles. The core sees the request fall and lowers its
       acknowledge within 4 clk_core cycles (33.3 ns), so the four-phase
       handshake starts clean when the register file leaves reset.

Either reset can be asserted and released while its clock is stopped, as at
power-up when the clock generator starts clk_core or pclk only after the
resets. The clears are asynchronous and need no clock edge, so the stream
outputs are 0 and ``pready`` is low from the moment the reset is asserted.
The release waits for the clock. ``core_rst_n`` rises at the second clk_core
rising edge at which ``rst_n`` is high, and ``preset_n_sync`` at the second
such pclk edge, however long the clock was stopped before it. The block
therefore leaves reset as after a release with the clocks running, with
``pready`` high at the third pclk edge and the divided clocks in their usual
phase.

The minimum lengths count cycles in which the clocks run, and time with a
clock stopped does not count. A reset applied alone must last until both
clocks have run for its minimum length, because the other side must see it.
The register file sees the core reset through pclk, and the core sees the
request fall through clk_core. When ``rst_n`` and ``presetn`` are applied
together, each side is cleared by its own reset and needs nothing from the
other clock, so both may be released before either clock starts, and the
clocks may then start in either order.

When ``rst_n`` asserts in mid-frame, every stream output clears
asynchronously, at any point of the clk_core cycle. ``m_axis_tvalid``
falls, and the packet in flight ends without ``m_axis_tlast``. The first
beat after the reset is the first beat of a frame (``tuser[0]`` high).

--------
10 Modes
--------

The block has two modes, given below. ``scan_mode`` and ``scan_en`` are
static within a mode.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - func
     - shift
   * - scan_mode, scan_en
     - 0, 0
     - 1, 1
   * - clk_core and pclk roots
     - clk_core and pclk
     - scan_clk, through ``u_core_mux`` and ``u_pclk_mux``
   * - Divided branches
     - Gated by the divider
     - Held open by the gates' test enable
   * - Reset synchronizers
     - In use
     - Bypassed (raw ``rst_n`` and ``presetn``)
   * - ``div_clear_n``
     - Follows ``core_rst_n``
     - Held low
   * - SRAM ``A_MEN``, ``B_MEN``
     - From the write stage and the aligner
     - Held low

scan_mode must fall while clk_core is low, because the root clock mux
``u_core_mux`` switches from scan_clk to clk_core without a glitch filter.

-----------
11 Memories
-----------

Each lane has one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 µm by
219.77 µm), behind ``fsync_sram`` as ``u_macro``. Its signal pins lie on one
long edge on Metal2 and its supply pins on Metal4. Port A writes on
clk_div2 and port B reads on clk_core. The tied pins are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Tied to
     - Count
   * - Every BIST pin of both ports
     - 0
     - 156
   * - ``A_REN``, ``B_WEN``, ``B_DIN``, ``B_BM``
     - 0
     - 66
   * - ``A_BM``, ``A_DLY``, ``B_DLY``
     - 1
     - 34

``A_DLY`` and ``B_DLY`` must be 1, as the macro's datasheet requires.
Neighbouring tied pins of a macro share one tie cell, eight pins at most,
because one cell for each of the 256 tied pins would cost 1,536 cells for
six macros. The floorplan shares the tied pins of the six macros out to 261
tie cells (run r07). ``A_MEN`` and ``B_MEN`` are the write stage's and the
aligner's enables gated with ``!scan_mode``.

The macro has no conflict handling, and a read of a word on its write edge
returns old data. This case cannot arise, because the published write
pointer counts only words whose write edge has passed, and the aligner
registers it at its own edge before the loop uses it. The room rule keeps
unread words from being overwritten.

The read path binds setup. Clock to output is 6.56 to 6.70 ns at the slow
corner, or about 7.0 ns with the 5% derate, against the 8.083 ns left of
the period after uncertainty. ``B_DOUT`` is therefore captured by clk_core
registers at the macro's pins, and the select follows a cycle later. The
macro's ``B_CLK`` must not arrive later than its capture registers' clocks,
and the path fails at 0.65 ns later.

Hold binds at port A. The macro asks for about 1.0 ns of hold on ``A_DIN``
and 0.85 to 0.97 ns on the address pins at the slow corner (about 0.35 ns
at the fast corner), and its port A registers sit beside it on the same
clock. Each of the 43 driven port A inputs per macro (``A_DIN``,
``A_ADDR``, ``A_WEN``, ``A_MEN``) takes one or two delay cells, and the cell
and area budgets carry 350 to 600 of them. The final layout of run r07
holds the 436 delay cells given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cell
     - Count
     - Area (µm²)
   * - ``sg13g2_dlygate4sd1_1``
     - 86
     - 1,248
   * - ``sg13g2_dlygate4sd2_1``
     - 61
     - 885
   * - ``sg13g2_dlygate4sd3_1``
     - 289
     - 4,719
   * - Total
     - 436
     - 6,853

------------
12 Floorplan
------------

12.1 Core Size
~~~~~~~~~~~~~~

The core is a 3:2 rectangle sized so that the standard-cell area and the
macro area are 53% of it at the floorplan. The standard-cell area is that of
the synthesized netlist with every flop counted as its scan flop
(``sg13g2_sdfrbp_1``, 68.95 µm²), so the swap after the floorplan does not
move the figure.

.. math::

   A_{core} = \frac{A_{cells} + N \cdot 685.49 \cdot 219.77\ \mu m^2}{0.53},
   \quad W_{core} = \sqrt{1.5 \cdot A_{core}},
   \quad H_{core} = W_{core} / 1.5

N is the carrier count. The synthesized netlist at six carriers holds
26,834 cells, of which 5,393 flops are counted as ``sg13g2_sdfrbp_1``, in
0.566 mm². The six SRAMs take 0.904 mm². The resulting sizes are given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 2,040.96 µm x 1,360.80 µm, 360 rows of 3.78 µm, 4,252 sites
   * - Die
     - 2,061.12 µm x 1,375.92 µm (2.836 mm²)
   * - Core inset from the die edge
     - 10.08 µm west and east, 7.56 µm south and north
   * - Utilization at the floorplan, flops as scan flops
     - 52.93%

The die is within the specification's goal of 2.74 to 3.00 mm² on die
area. The utilization is measured by ``scripts/check_utilization.py``
(``make check-utilization``) from the synthesized netlist and the
floorplan's core. The outline is recomputed from the synthesized netlist
and frozen at RTL freeze.

12.2 Macro Placement
~~~~~~~~~~~~~~~~~~~~

The SRAMs are placed in two columns of three in the western part of the
core. The two upper rows face each other across the upper channel, which
serves lanes 0 to 3. The upper row is placed R0 with its pins down and the
middle row MX with its pins up. The bottom row is placed MX on the core's
south edge and faces the lower channel above it, which serves lanes 4 and
5. The north side of the lower channel is the back of the middle row, which
has no pins. The rows are given below from the north, with the lower edge
of each row in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 22 19 19

   * - Row
     - Orientation
     - Lower edge (µm)
     - Faces
     - West column (x = 10.08 µm)
     - East column (x = 795.36 µm)
   * - 1
     - R0
     - 1,148.59
     - Upper channel, from above
     - Lane 0
     - Lane 2
   * - 2
     - MX
     - 461.16
     - Upper channel, from below
     - Lane 1
     - Lane 3
   * - 3
     - MX
     - 7.56
     - Lower channel, from below
     - Lane 4
     - Lane 5

Rows 1 and 3 touch the north and south core edges, and the west column
touches the west core edge. Every macro has a halo of 20 µm, and the two
columns stand 100 µm apart, which leaves 60 µm of rows between the halos.
The column gap is the only vertical passage between the two channels west
of the array. A gap of 60 µm left 20 µm of rows, and global routing
overflowed in it beside the pin edges of rows 2 and 3 (run r06). The two
channels share the free height in proportion to their lanes (4 to 2), so
that every lane has the same channel area beside its SRAM's pins. Their
heights are given below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Channel
     - Lanes
     - Between macros (µm)
     - Between halos (µm)
   * - Upper
     - 0 to 3
     - 467.66
     - 427.66
   * - Lower
     - 4 and 5
     - 233.83
     - 193.83

The array ends at x = 1,480.85 µm, so the two columns take 72% of the core
width. The region east of the array's halo is about 550 µm wide, from
x = 1,500.85 to 2,051.04 µm, and holds the aligner, the output buffer, the
shadow and the register file. The floorplan script stops when a channel
would be under 120 µm or less than 400 µm would remain east of the array.

The lanes and the aligner are steered by placement regions during global
placement. The regions are set once the power grid is built and released
after global placement, before repair, the clock tree and scan stitching.
A region is closed to every cell outside it, and the repair, hold, clock
and lockup cells must stand beside the cells that they serve. Lane region
c holds every cell of ``g_lane[c]`` and the aligner's read-capture
registers ``capture_data[c]``, because the SRAM read leaves about 1 ns for
the wire to them. In the upper channel the two facing lanes share the
height at its middle, and the two columns' regions meet midway across the
column gap. The regions are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Region
     - Cells
     - Lower left (µm)
     - Upper right (µm)
   * - lane_0
     - ``g_lane[0]``, ``capture_data[0]``
     - (10.1, 914.8)
     - (745.5, 1,128.6)
   * - lane_1
     - ``g_lane[1]``, ``capture_data[1]``
     - (10.1, 700.9)
     - (745.5, 914.8)
   * - lane_2
     - ``g_lane[2]``, ``capture_data[2]``
     - (745.5, 914.8)
     - (1,500.8, 1,128.6)
   * - lane_3
     - ``g_lane[3]``, ``capture_data[3]``
     - (745.5, 700.9)
     - (1,500.8, 914.8)
   * - lane_4
     - ``g_lane[4]``, ``capture_data[4]``
     - (10.1, 247.3)
     - (745.5, 441.2)
   * - lane_5
     - ``g_lane[5]``, ``capture_data[5]``
     - (745.5, 247.3)
     - (1,500.8, 441.2)
   * - aligner
     - The rest of ``u_aligner``, ``u_shadow`` and ``u_regs``
     - (1,520.8, 7.6)
     - (2,051.0, 1,368.4)

Without the regions, global placement put the aligner into the east
column's part of the upper channel, with its registers between x = 828 and
1,403 µm, and the registers of lanes 2 and 3 east of the array, between
x = 1,580 and 1,820 µm (run r06, with the 60 µm column gap).

12.3 Pins
~~~~~~~~~

The pins are placed as given below. Side pins are on Metal3 and pins on the
north and south edges on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Edge
     - Placement
   * - ``car_data``, ``car_valid``
     - West
     - In carrier order from the north. The upper channel's height is split
       into four bands for lanes 0 to 3 and the lower channel's into two
       for lanes 4 and 5. The nine pins of a carrier lie 2.4 µm apart,
       centred in its band (``car_data[0]`` at y = 1,099.73 µm,
       ``car_valid[5]`` at y = 276.19 µm)
   * - ``m_axis_*``
     - East
     - 4.8 µm apart, centred on the core, from ``m_axis_tdata[0]`` at
       y = 788.76 µm down to ``m_axis_tready`` at y = 587.16 µm
   * - APB ports, ``pclk``, ``presetn``
     - North
     - 4.8 µm apart over the region east of the array, starting 40 µm
       east of it, from x = 1,521.06 µm (``pclk``) to 1,914.66 µm
       (``pslverr``)
   * - ``clk_core``
     - South
     - x = 1,521.06 µm, below the clock split point
   * - ``scan_clk``, ``scan_mode``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - South
     - In that order, 4.8 µm apart east of ``clk_core``, up to
       x = 1,617.06 µm

After global placement, a port buffer that is the only cell on a signal
pin's net is moved to its pin, and an input's buffer becomes
``sg13g2_buf_8``, which drives the whole wire to its loads. The wire behind
a pin therefore lies inside the block, where the timing models of the
hand-off see it. Global placement had left the carrier input buffers 0.3 to
1.6 mm from their pins, and the models then missed up to 88 ps of that wire
(run r06). The cells of the clock root and the scan port buffers, which
scan stitching places at their pins, stay where they are. Later repair may
still resize a port buffer or add a hold delay cell at its pin. In the
final layout of run r07 the first cell behind every carrier, stream and APB
pin lies within 35 µm of the pin.

12.4 Channel Density
~~~~~~~~~~~~~~~~~~~~

The lanes hold most of the cells, so the channels are far denser than 53%.
The budget keeps each channel below 70%, counting its clock, hold and tie
cells. One lane's cells, with scan flops counted and its read-capture
registers included, take about 61,600 µm² (61,457 to 61,757 µm² in the
synthesized netlist). Both channels run 1,490.8 µm from the west core edge
to the east end of the array's halo. The upper channel is 427.7 µm high
between halos (0.6375 mm²), and its four lanes take 0.2464 mm² (38.7%). The
lower channel is 193.8 µm high (0.2890 mm²), and its two lanes take
0.1233 mm² (42.7%). The lower channel therefore binds, and its budget is
given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Area (mm²)
     - Share
   * - Lane cells of lanes 4 and 5, scan flops counted, including
       read-capture registers
     - 0.1233
     - 42.7%
   * - Clock buffers of about 20 µm², one per seven sinks for about 1,160
       sinks
     - 0.0033
     - 1.1%
   * - Hold delay cells at port A, 2 x 43 inputs x 2 cells
     - 0.0028
     - 1.0%
   * - Shared tie cells, 87 of the 261
     - 0.0006
     - 0.2%
   * - Total
     - 0.1300
     - 45.0%

The same items bring the upper channel to 40.8%. Each lane in the lower
channel may grow to 0.098 mm² before that channel reaches 70%.
``scripts/channel_density.py`` measures each channel's cell area, fill and
decap cells aside, and fails above 70%. CI runs it on the globally placed
design. Its readings on the layout of run r07 are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Layout of run r07
     - Upper channel
     - Lower channel
   * - After detailed placement
     - 41.0%
     - 45.3%
   * - Final layout
     - 42.5%
     - 46.9%

The measured density is above the budget mainly because of the buffers
that repair adds, which the budget does not list. They take about 3% of the
lower channel in the final layout of run r07.

Every wire between the lanes and the aligner leaves its channel at the
east mouth. Global routing overflowed horizontally there in run r06 while
it held back half of the Metal2 and Metal3 tracks for pin access, which
detailed routing did not need. It now holds back 35% of them, and with the 100 µm column gap
the six-carrier layout routes with no overflow (run r07).

-------------
13 Power Grid
-------------

The grid uses Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
and carries nothing. The core grid is given below, as the flow builds it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Layer
     - Direction
     - Width (µm)
     - Pitch (µm)
     - Role
   * - Metal1
     - Horizontal
     - 0.44
     - 3.78
     - Followpins on every row
   * - Metal4
     - Vertical
     - 2.00
     - 50
     - Straps that carry the rails up to Metal5
   * - Metal5
     - Horizontal
     - 4.00
     - 40
     - Stripes across the core outside the SRAMs
   * - TopMetal1
     - Vertical
     - 10.00
     - 100
     - Straps, which are the block's VDD and VSS pins

Metal5 runs parallel to the Metal1 rails and cannot connect to them
directly, and the grid generator connects only crossing layers. The
vertical Metal4 straps were added for that reason. Vias join Metal1 to
Metal4, Metal4 to Metal5 and Metal5 to TopMetal1.

Over each SRAM the core stripes stop, and the macro gets its own Metal5
stripes, given below. They cross its Metal4 supply pins and join the
TopMetal1 straps above. The SRAM grid is defined once per orientation. The
R0 grid serves row 1, and the MX grid, with its stripes mirrored, serves
rows 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Layer
     - Direction
     - Width (µm)
     - Pitch (µm)
     - Role
   * - Metal5
     - Horizontal
     - 30.00
     - One per SRAM
     - VDD stripe 8 µm from the pin edge, over the 47 µm band at that
       edge where 32 of the 40 ``VDD!`` pin shapes lie
   * - Metal5
     - Horizontal
     - 4.00
     - 40
     - Four stripes over the body of the macro

``VDD!`` and ``VDDARRAY!`` of each SRAM join VDD, and ``VSS!`` joins VSS.
The static IR drop limit is 3% per rail. It is analysed at the typical
supply of 1.2 V, so the limit is 36 mV on VDD and 36 mV on VSS, measured
from the TopMetal1 pins. The measured drop is the figure of the sign-off
command's IR check on the routed layout. In sign-off run r07 it read
0.049% (0.587 mV) on VDD and 0.038% (0.455 mV) on VSS at 25.6 mW.

-------------
14 Clock Tree
-------------

14.1 Root
~~~~~~~~~

The clk_core tree splits just east of the array's halo, level with the
centre of the middle SRAM row, which stands between the two channels. The
split point is at (1,502.8 µm, 571.0 µm). The clk_core pin is on the south
edge at x = 1,521.06 µm, below the split point, so the trunk rises
563.4 µm. The root is built by hand from the cells below, which are placed
and fixed before the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Cell
     - Instance
     - Place
     - Drives
   * - ``sg13g2_mux2_2``
     - ``u_clkrst/u_core_mux``
     - First row, at the clk_core pin
     - Root buffer
   * - ``sg13g2_buf_16``
     - ``u_clkrst/u_core_root``
     - First row, at the clk_core pin
     - The 563 µm trunk to the three clock gates
   * - ``sg13g2_slgcp_1``
     - ``u_clkrst/u_icg_core``, ``u_icg_div2``, ``u_icg_div4``
     - At the split point, one row apart
     - One branch buffer each
   * - ``sg13g2_buf_16``
     - ``clock_branch_core``, ``clock_branch_div2``,
       ``clock_branch_div4``
     - Beside their gates
     - The branch below
   * - ``sg13g2_mux2_2``
     - ``u_clkrst/u_pclk_mux``
     - At the pclk pin
     - The pclk branch
   * - ``sg13g2_buf_8``
     - ``clock_scan_buffer``
     - At the scan_clk pin
     - Both clock muxes
   * - ``sg13g2_dlygate4sd3_1``
     - ``clock_scan_delay``
     - Beside the pclk mux
     - The pclk mux's scan_clk input

The trunk gets one strong buffer for each 800 µm of rise. The rise of
563.4 µm is under that, so the root buffer drives the trunk with no trunk
buffer. The tree builder builds each of the three branches below its
branch buffer, and the pclk branch below its mux, with a fanout of at most
8 and a skew bound of 0.15 ns.

Each SRAM's ``B_CLK`` is then moved up its branch to the first net of the
same polarity that has room under the fanout limit, so that it arrives no
later than the clock of its capture registers, as section 11 requires.

In mode shift, scan_clk reaches the pclk mux through one delay cell,
because the pclk branch is far shorter than the core branches and every
register shares the shift clock. In func at the slow corner, pclk arrives
at 0.945 to 0.977 ns and clk_core at 1.452 to 1.788 ns (run r07). With the
delay cell, the shift-mode skew over all 5,431 sinks is 0.336 ns at the
slow corner (run r07).

14.2 Insertion Delay
~~~~~~~~~~~~~~~~~~~~

The farthest sinks lie at the west end of lane 0, about 1,490 µm west and
530 µm north of the split point. They are about 2.6 mm of clock wire from
the pin (0.56 mm of trunk to the split point and about 2.0 mm from there).
The specification's insertion limit is 2.7 ns from the clk_core pin to
every flop and SRAM clock pin, divided clocks included, judged at the slow
corner with the 5% derate. The budget below is derived from this root. The
cell delays in the basis column are read from the slow liberty at the loads
given, and the budgets include the derate.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Segment
     - Basis
     - Budget (ns)
   * - Clock mux and root buffer at the pin
     - ``sg13g2_mux2_2`` into 30 fF, 0.26 ns, and ``sg13g2_buf_16`` into
       0.1 pF, 0.17 ns
     - 0.45
   * - Trunk up the east strip to the split point
     - 0.56 mm of wire behind the root buffer, no repeater
     - 0.20
   * - Clock gate and its branch buffer
     - ``sg13g2_slgcp_1`` into 30 fF, 0.27 ns, and ``sg13g2_buf_16``,
       0.18 ns
     - 0.50
   * - Branch to the farthest sink
     - 2.0 mm, about six levels of fanout 8
     - 1.25
   * - Planned insertion at the first tree
     -
     - 2.40
   * - Reserve for routing and imbalance
     -
     - 0.30
   * - Limit
     -
     - 2.70

The floorplan is reworked if the first tree exceeds 2.4 ns. A stock tree on
a stand-in of the planned eight-SRAM floorplan gave 2.7 to 3.45 ns, with
0.48 ns spent in the mux driving a long trunk and 0.68 ns in a weak gate
driving a long net, which is why the root is built by hand.

The insertion delays measured on the final layout of run r07 are given
below, with extracted parasitics and the 5% derate (``make check-clock``).
Domains clk_core to pclk are in mode func, and scan_clk in mode shift.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 26 16

   * - Domain
     - Slow (ns)
     - Skew, slow (ns)
     - Fast (ns)
     - Skew, fast (ns)
   * - clk_core
     - 1.452 to 1.788
     - 0.336
     - 0.620 to 0.778
     - 0.158
   * - clk_div2
     - 1.653 to 1.769
     - 0.116
     - 0.724 to 0.784
     - 0.059
   * - clk_div4
     - 1.591 to 1.659
     - 0.067
     - 0.702 to 0.741
     - 0.039
   * - pclk
     - 0.945 to 0.977
     - 0.032
     - 0.413 to 0.444
     - 0.031
   * - scan_clk
     - 1.748 to 2.084
     - 0.336
     - 0.709 to 0.893
     - 0.185

The largest delay, 1.788 ns in func and 2.084 ns in shift, is below the
2.4 ns at which the floorplan would be reworked, so the floorplan stood.

Skew must stay within 0.6 ns inside each domain and between clk_core and
each divided clock at the crossing registers. The three branches share the
root and have the same gate and buffer, so the crossing skew comes only
from the branches below the split point. Crossing skew is the capture
register's clock arrival less the launch register's, over every pair of
registers that a crossing path joins. The values measured on the same
layout are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Slow (ns)
     - Fast (ns)
   * - clk_core to clk_div2
     - -0.072 to 0.100
     - -0.029 to 0.064
   * - clk_div2 to clk_core
     - -0.097 to 0.045
     - -0.055 to 0.031
   * - clk_core to clk_div4
     - -0.161 to 0.007
     - -0.066 to 0.013
   * - clk_div4 to clk_core
     - 0.027 to 0.109
     - -0.004 to 0.034

The worst slew on the clock tree in func is 0.209 ns at the slow corner, at
an SRAM's ``B_CLK``, and 0.127 ns at the fast corner. In shift it is
0.265 ns and 0.145 ns, at the input of ``clock_scan_delay`` (run r07).

The pclk and scan_clk trees are balanced only within themselves. Insertion
per domain, skew, crossing skew and clock-pin slew are measured on the
final layout at both corners and in both modes by ``make check-clock``,
because the sign-off command does not report them.

-------
15 Scan
-------

Every flop becomes ``sg13g2_sdfrbp_1`` after the floorplan except eight,
which stay plain flops off the chains: the two divider counter flops, the
two flops of the divider-clear synchronizer and the two flops of each reset
synchronizer. The divider and its clear are held cleared through a shift.
The reset synchronizers are bypassed in shift and load ones from their tied
inputs, so the divided clocks restart in one phase after every shift
(section 7.3).

The 5,387 scan flops form eight chains of 672 to 674 flops, from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after global
placement (run r07). Within each chain the flops run by clock branch in the
order pclk, clk_div4, clk_div2 and clk_core. Every chain thus ends on a
clk_core register, as ``scan_out`` is timed on clk_core in mode func. Each
branch is ordered along bands that run east and west in turn, and each
chain takes one piece of every branch, so chain lengths differ by one or
two flops at most. The two stages of a synchronizer stay next to each other
in their chain, first stage first.

A lockup latch (``sg13g2_dllrq_1``) sits at each change of branch, three
per chain and 24 in all (run r07). It is open while the launching branch's
clock is low. In mode shift every branch runs on scan_clk, and a direct hop
between branches was seen to fail hold by up to 0.67 ns. Hold is repaired
with the shift constraints as well as the func ones, because ``scan_en`` is
0 in func and hides these paths there. ``scripts/check_floorplan.py`` counts
the chains, their lengths and the lockup latches on the layout, and fails a
chain in which a synchronizer's first stage is not followed by its own
second stage.

No chain ends on a synchronizer stage or on an SRAM capture register
(``capture_data``), which loads unknown data after reset. ``scan_in`` and
``scan_out`` pass through port buffers at their pins, and ``scan_en`` has a
buffer tree to every scan flop. The scan ports are declared in the RTL,
with ``scan_out`` tied low until stitching. scan_mode must fall while
clk_core is low (section 10).

------------------------
16 Release 1.1 as an ECO
------------------------

16.1 Change
~~~~~~~~~~~

Release 1.1 adds the write-stage rule of section 3.4 and the start check of
section 4.1 to the routed database of release 1.0, whose RTL, bench and
scripts stay as they are. The RTL, the model, the bench and the test cases
of release 1.1 are patches in ``eco/`` that ``make eco-sources`` applies to
a copy. ``make eco-layout`` synthesizes the patched RTL as the flow does and
compares its registers with the release-1.0 layout. 1,014 registers have a
new next state and six are new (``u_aligner.far_q``). In the write stages
the change is confined to 13 nets of the frame-start logic, which are
driven from copies of the patched logic. The aligner's 217 changed
registers take copies of their own cones, stopped at nets of the layout
with the same function, because a smaller patch there did not pass the
equivalence proof. The copied logic is proved equal to the patched netlist
before layout. The new flops are scan flops on clk_core leaves, stitched
into a chain of their own clock branch, so the chain ends do not change.
The new cells are placed beside their cones with every start cell locked,
the touched nets are routed incrementally, and the release-1.0 ECO stage
then repairs timing at the sign-off corners in both modes.

16.2 Size of the Change
~~~~~~~~~~~~~~~~~~~~~~~

The goals on the size of the change were written from the cone step's
prediction before its layout run, as below. The cone step copies 1,248
gates, adds six flops and leaves 878 gates without loads. With the 320
spare gates and their 80 tie cells, 1,654 cells are added before repair,
and 700 more are allowed for repeaters on the 54 new wires to the write
stages, hold cells and antenna diodes. The removed count is allowed 60
cells beyond the swept gates. The start database's repair resized nothing,
so at most 50 resized cells are allowed, and no start cell may move. The
rerouted nets are bounded by 1.7 times the 2,527 nets that the patch
touches plus 700. Fill cells are not counted. A first attempt, which copied
whole cones, and a first change-point patch, which failed the equivalence
check, had goals of their own (run r09).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal
     - Release 1.1
     - Source
   * - Cells added
     - 1,654 to 2,354
     - 1,853
     - sign-off frozen
   * - Cells removed
     - 878 to 938
     - 878
     - sign-off frozen
   * - Cells resized
     - at most 50
     - 0
     - sign-off frozen
   * - Cells moved
     - 0
     - 0
     - sign-off frozen
   * - Nets rerouted
     - 2,423 to 5,000
     - 3,837
     - sign-off frozen

The pins, pin order, outline, clock tree and the place of every start cell
are kept, as the frozen check of ``signoff/trofa_fsync_eco.toml`` shows.
Its exceptions are the six new flops, which are new clock-tree sinks, and
the 878 swept gates, listed by ``flow/frozen_except.py``.

16.3 Spare Cells
~~~~~~~~~~~~~~~~

320 spare gates stand in 16 clusters of 20, each of four ``sg13g2_inv_1``,
three ``sg13g2_buf_1``, four ``sg13g2_nand2_1``, three ``sg13g2_nor2_1``,
two ``sg13g2_xor2_1``, two ``sg13g2_mux2_1`` and two ``sg13g2_a21o_1``,
about 1% of the placed cells. Their inputs are tied low through five
``sg13g2_tielo`` cells a cluster, each taking at most eight inputs, and
their outputs are open. Every name starts with ``spare_``. The mix holds no
flop, because a spare flop would sit on no scan chain and get no scan clock
in mode shift.

Each lane has two clusters, at the centres of the west and east halves of
its cells. The aligner has two, in its south and north halves, and the
register file and the clock split one each. The greatest distance from any
flop to its nearest cluster is 419.1 µm (Manhattan, from
``u_aligner.rec_entries_q[4][61]`` to the clock-split cluster, run r09),
measured by ``scripts/spare_distance.py``. With the spares, the channels'
density is 42.8% (upper) and 47.4% (lower), against the budget of section
12.4. TROFA-FSYNC Integration, section 8, says how a metal-only change uses
the spares.

16.4 Timing of the New Paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rd_fn`` and ``rd_known`` reach each write stage as a single-cycle path
from clk_core to clk_div2, up to about 1.9 mm long. The timing class report
of the ECO layout (``make eco-path-classes``, mode func) gives them the
worst slacks below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Setup
     - +1.668
     - +5.477
   * - Hold
     - +1.548
     - +0.598

The SRAM read path stays the worst class (+0.558 ns at the slow corner in
that report).

-----------------------------------
17 Eight-Carrier Level trofa_fsync8
-----------------------------------

This section gives the level as release 2.0 built it, with the figures of
its layout. Release 2.1 added clock gates, a smaller outline and more spare
clusters, and section 18 gives what changed and the new figures. Section
17.10 gives the spare clusters of release 2.1 and 17.11 its power.

17.1 Level and Sources
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds a second level, ``trofa_fsync8``, for a receiver that
bonds all eight carriers. It has the function of release 1.1 as sections 1
to 16 specify it, with ``NUM_CARRIERS`` = 8, eight lanes and eight SRAMs, on
an outline of its own. ``trofa_fsync`` keeps six carriers and stays at
release 1.1. Its release-1.0 database is still rebuilt bit for bit, because
it is the start of the release-1.1 ECO.

The level has no RTL of its own. ``make fsync8-sources`` copies the
release-1.1 sources, which ``make eco-sources`` builds from ``rtl/`` and the
patches of ``eco/``, into ``build/fsync8/src/`` together with the testbench
and the reference model. In the copy the top module is renamed
``trofa_fsync8`` and its default ``NUM_CARRIERS`` becomes 8, because the
testbench may not override a parameter. Nothing else changes, so every
instance path is the same at both levels and the flow's scripts find the
same cells. ``trofa_fsync8`` is the top cell of every view of the level
(netlists, LEF, Liberty and GDS), so the views of both blocks can stand in
one library.

The level runs the flow of ``trofa_fsync`` with its own settings,
``flow/fsync8/config.mk``. They include the settings of ``trofa_fsync`` and
change the design name, the gap between the middle SRAM rows and the reach
of the east column's lanes. They also change the step after the power grid,
which sets the placement regions and then places the spare cells, and hold
back 30% of the Metal3 tracks from global routing instead of the share that
section 12.4 gives. The floorplan, region and clock-root scripts are shared
and choose the array of six or eight SRAMs by the number of SRAMs in the
netlist. A shared script may change only while the final DEF of release 1.0
keeps its SHA-256 (915c332b...). It was checked after the scripts were
extended for eight SRAMs.

The figures of this section are those of the final layout of
``trofa_fsync8`` (final DEF SHA-256 76b96b5b...), measured in run r14,
``make signoff`` from a clean clone of commit 148c98a, unless another run
is named. Run r12 is the trial synthesis from which the outline was sized,
and run r13 the first placement and route.

17.2 Ports and Registers
~~~~~~~~~~~~~~~~~~~~~~~~

The ports differ from those of ``trofa_fsync`` only in the width of the
carrier inputs, as given below. Every other port keeps its width, edge and
budget (TROFA-FSYNC Interface, section 1).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - ``trofa_fsync``
     - ``trofa_fsync8``
     - Content
   * - ``car_data``
     - 48 bits (``[47:0]``)
     - 64 bits (``[63:0]``)
     - Symbol of carrier c in bits 8c+7 to 8c
   * - ``car_valid``
     - 6 bits (``[5:0]``)
     - 8 bits (``[7:0]``)
     - Bit c for carrier c
   * - Ports in all
     - 201
     - 219
     -

The register map already holds eight carriers (TROFA-FSYNC Interface,
section 4.2). At eight carriers every field exists, and the places that the
interface gives for carriers 6 and 7 of the six-carrier block behave as
those of the other carriers. The differences are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Place
     - ``trofa_fsync``
     - ``trofa_fsync8``
   * - THRESHOLD1, reset value
     - 0x00000E0E
     - 0x0E0E0E0E
   * - THRESHOLD1, fields checked on a write
     - THRESHOLD[4] and [5]
     - THRESHOLD[4] to [7]
   * - ENABLE, bits stored
     - 5:0
     - 7:0
   * - STATUS, LOCKED bits
     - 5:0
     - 7:0
   * - COUNT_6 (0x038) and COUNT_7 (0x03C)
     - Unmapped
     - Mapped, as every COUNT_c

THRESHOLD1 is the only register whose reset value differs. ENABLE resets
to 0 at both levels, so every carrier stays disabled until software
enables it, and STATUS resets to 0x00010000 at both.

17.3 Throughput and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier is absorbed at 240 Mb/s, or 1,920 Mb/s for eight carriers. A
round holds one beat of each carrier in the set, so eight carriers need 8W
beats per frame time of 4L cycles. That is at most 0.498 beat per cycle (at
L = 4,094), and the stream drains one beat per cycle while
``m_axis_tready`` is high. The buffer bounds of sections 6.1 and 6.2 hold
for each lane and do not depend on the carrier count.

Eight carriers lengthen each round but not the path to the first beat. The
first beat is word 0 of the set's first carrier, carrier 0 in the worst
case of section 5, whatever the size of the set. The aligner compares its
lanes, applies the release rule, steers the reads and selects among the
captured words in the same registered stages for any carrier count, only
wider. Every edge of the
latency table of section 5 therefore holds at eight carriers, and the
latency is 31 or 32 cycles. Carrier 0 arriving last stays the worst case,
for the reason that section 5 gives.

In the bench, the workload run bonds all eight carriers at 1,920 Mb/s with
a worst latency of 21 cycles, and the largest latency that any run
measures is 32 cycles, within the specification's 36.

17.4 Core Size
~~~~~~~~~~~~~~

The core is sized by the formula of section 12.1 with N = 8. The
synthesized netlist holds 35,675 standard cells in runs r12 and r14. As
the floorplan script counts them in run r12, 7,018 of its flops are
counted as ``sg13g2_sdfrbp_1``, and eight stay plain flops (section 17.9).
Its cell area is 603,967 µm² as synthesized and 743,806 µm² with scan
flops, and the eight SRAMs take 1,205,201 µm². The resulting sizes are
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 2,347.20 µm x 1,564.92 µm, 414 rows of 3.78 µm, 4,890 sites
   * - Die
     - 2,367.36 µm x 1,580.04 µm (3.741 mm²)
   * - Core inset from the die edge
     - As in section 12.1
   * - Utilization at the floorplan, flops as scan flops
     - 53.06% (runs r12 and r14)

The die is within the specification's goal of 3.60 to 3.90 mm² on die
area, which covers about 668,000 to 825,000 µm² of cells with scan flops.
The specification plans 72,000 cells for the level, twice the 36,000
synthesized cells estimated for eight carriers, because synthesis settings
alone can move the count by half. The sign-off size check allows 1.5 times
the planned cells, which bounds synthesis at 108,000 cells. It counts
34,079 cells, buffers and ties aside. ``make fsync8-check-utilization``
holds the starting utilization to 52 to 54%.

The final layout holds 44,099 standard cells besides fill cells,
or 44,107 placed instances with the eight SRAMs. The plan (TROFA-FSYNC
Architecture, section 13) estimated about 44,000.

17.5 SRAM Array and Lane Channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight SRAMs stand in two columns of four in the western part of the
core. Rows face each other in pairs across a lane channel. The two upper
rows serve lanes 0 to 3 across the upper channel, and the two lower rows
serve lanes 4 to 7 across the lower channel. The rows are given below from
the north, with the lower edge of each row in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 22 19 19

   * - Row
     - Orientation
     - Lower edge (µm)
     - Faces
     - West column (x = 10.08 µm)
     - East column (x = 795.36 µm)
   * - 1
     - R0
     - 1,352.71
     - Upper channel, from above
     - Lane 0
     - Lane 2
   * - 2
     - MX
     - 810.02
     - Upper channel, from below
     - Lane 1
     - Lane 3
   * - 3
     - R0
     - 550.25
     - Lower channel, from above
     - Lane 4
     - Lane 6
   * - 4
     - MX
     - 7.56
     - Lower channel, from below
     - Lane 5
     - Lane 7

Rows 1 and 4 touch the north and south core edges. Rows 2 and 3 turn their
backs, which have no pins, to each other and stand 40 µm apart, which is
their two halos and nothing more. The halos and the column gap are those of
section 12.2. The two channels share the rest of the height
equally, 322.92 µm between the macros and 282.92 µm between the halos, and
run 1,490.8 µm from the west core edge to the array's east halo
(0.4218 mm² each between the halos).

Every micrometre of gap between the middle rows comes out of the two
channels. The gap is not needed for a clock trunk, since the tree splits
east of the array (section 17.7), nor for the grid, whose Metal5 stripes
and TopMetal1 straps cross the macros (section 13).

The channel budget of section 12.4 holds for eight lanes. The floorplan
script (``flow/floorplan.py``) estimates each channel's density before it
places anything and stops when either channel would exceed 70%. It sums
the synthesized area of the channel's four lanes, with scan flops counted
and the read-capture registers included, and scales the sum by 1.11 for the
clock, hold, repair and spare cells that later steps add. That is the
growth of a release-1.1 lane from about 61,600 µm² synthesized to about
68,200 µm² in its final layout. The estimate is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Upper channel
     - Lower channel
   * - Lane cells per lane, synthesized, scan flops counted, including
       read-capture registers (µm²)
     - 61,773 to 61,880
     - 61,686 to 61,867
   * - Four lanes with the growth of 1.11 (mm²)
     - 0.2746
     - 0.2742
   * - Density estimate
     - 65.1%
     - 65.0%

By the same estimate, a gap of 60 µm between the middle rows would give
67.5%. With a gap of 100 µm the floorplan script stops at 72.8% and 72.7%,
over the budget. ``make fsync8-floorplan-selftest`` runs it with that gap
in CI and in ``make signoff``, and fails if the floorplan stands. Each lane
may grow to about 73,800 µm² in its channel before the channel reaches 70%.

The lanes of the east column (2, 3, 6 and 7) may reach 100 µm past the
array's halo into the east region, which takes some of each channel's cells
out of it. The estimate does not count that strip.
``make fsync8-check-channels`` measures each channel of the final layout
with the script of section 12.4, clock, hold and tie cells included. Its
readings are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Final layout
     - Upper channel
     - Lower channel
   * - Cells between the halos (mm²)
     - 0.2591
     - 0.2581
   * - Density
     - 61.4%
     - 61.2%

The upper and lower channels are 3.7 and 3.8 points below the estimate.
The measurement counts only the cells inside the channel, while the
estimate counts every cell of the four lanes, including those that the
lanes of the east column place in the strip east of the array.

17.6 Placement Regions and Pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement regions follow section 12.2. Each lane's region lies in its
channel on its SRAM's pin side and within its column, and the two facing
lanes share the channel's height at its middle. The regions of the east
column end 100 µm east of the array's halo, and the aligner region, which
also holds the shadow and the register file, starts 20 µm further east. The
regions are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Region
     - Cells
     - Lower left (µm)
     - Upper right (µm)
   * - lane_0
     - ``g_lane[0]``, ``capture_data[0]``
     - (10.1, 1,191.2)
     - (745.5, 1,332.7)
   * - lane_1
     - ``g_lane[1]``, ``capture_data[1]``
     - (10.1, 1,049.8)
     - (745.5, 1,191.2)
   * - lane_2
     - ``g_lane[2]``, ``capture_data[2]``
     - (745.5, 1,191.2)
     - (1,600.8, 1,332.7)
   * - lane_3
     - ``g_lane[3]``, ``capture_data[3]``
     - (745.5, 1,049.8)
     - (1,600.8, 1,191.2)
   * - lane_4
     - ``g_lane[4]``, ``capture_data[4]``
     - (10.1, 388.8)
     - (745.5, 530.2)
   * - lane_5
     - ``g_lane[5]``, ``capture_data[5]``
     - (10.1, 247.3)
     - (745.5, 388.8)
   * - lane_6
     - ``g_lane[6]``, ``capture_data[6]``
     - (745.5, 388.8)
     - (1,600.8, 530.2)
   * - lane_7
     - ``g_lane[7]``, ``capture_data[7]``
     - (745.5, 247.3)
     - (1,600.8, 388.8)
   * - aligner
     - The rest of ``u_aligner``, ``u_shadow`` and ``u_regs``
     - (1,620.8, 7.6)
     - (2,357.3, 1,572.5)

The pins are placed by the rules of section 12.3, as given below. Each
channel's height between the macros is split into four bands of
80.73 µm, one for each of its lanes in carrier order from the north.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Edge
     - Placement
   * - ``car_data``, ``car_valid``
     - West
     - Nine pins a carrier, 2.4 µm apart and centred in its band, from
       ``car_data[0]`` at y = 1,321.9 µm down to ``car_valid[7]`` at
       y = 258.1 µm
   * - ``m_axis_*``
     - East
     - 4.8 µm apart, centred on the core, from ``m_axis_tdata[0]`` at
       y = 890.82 µm down to ``m_axis_tready`` at y = 689.22 µm
   * - APB ports, ``pclk``, ``presetn``
     - North
     - As in section 12.3, from x = 1,521.06 µm (``pclk``) to
       1,914.66 µm (``pslverr``)
   * - ``clk_core``
     - South
     - x = 1,521.06 µm, below the clock split point
   * - ``scan_clk``, ``scan_mode``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - South
     - As in section 12.3, up to x = 1,617.06 µm

Each pin then stands on the routing track nearest its place, within
0.2 µm of it. TROFA-FSYNC Integration, section 10.2, gives the pin
centres of the abstract.

As in section 12.3, the port buffers, 113 at inputs and 74 at outputs, are
moved to their pins after global placement. This matters most for the
carriers of lanes 2, 3, 6 and 7, whose regions lie 0.75 to 1.6 mm east of
their pins, because the timing models would otherwise leave out the wire
between.

17.7 Clock Tree
~~~~~~~~~~~~~~~

The root is built by hand from the cells of section 14.1. The split point
lies just east of the array's halo, level with the middle of the 40 µm gap
between the back-to-back middle rows, at (1,502.8 µm, 790.0 µm). The
clk_core pin is on the south edge below it, so the trunk rises 782.4 µm.
That is less than the rise at which section 14.1 adds a trunk buffer, so
the root buffer drives the trunk alone. The tree builder builds each branch
below its branch buffer, and the pclk branch below its mux, with the
settings of section 14.1.

The farthest sinks lie at the west ends of lanes 0 and 5, about 1,490 µm
west and 540 µm north or south of the split point. They are about 2.8 mm
of clock wire from the pin (0.78 mm of trunk and about 2.0 mm from the
split point). The branches are about as long as those of ``trofa_fsync``,
and the trunk is 0.22 mm longer. The insertion budget of
section 14.2 therefore holds for this root, and the floorplan is reworked
if the first tree exceeds 2.4 ns at the slow corner with the 5% derate.

The insertion delays measured on the final layout by
``make fsync8-check-clock`` are given below, with extracted parasitics and
the 5% derate at the slow corner. Domains clk_core to pclk are in mode
func, and scan_clk in mode shift, which has no typical-corner report.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 10 16 10 16 10

   * - Domain
     - Sinks
     - Slow (ns)
     - Skew (ns)
     - Typical (ns)
     - Skew (ns)
     - Fast (ns)
     - Skew (ns)
   * - clk_core
     - 2,883
     - 1.592 to 2.135
     - 0.543
     - 1.030 to 1.379
     - 0.349
     - 0.708 to 0.951
     - 0.243
   * - clk_div2
     - 1,792
     - 1.796 to 2.007
     - 0.211
     - 1.161 to 1.284
     - 0.123
     - 0.798 to 0.877
     - 0.079
   * - clk_div4
     - 1,872
     - 1.801 to 1.902
     - 0.100
     - 1.162 to 1.221
     - 0.060
     - 0.793 to 0.831
     - 0.038
   * - pclk
     - 519
     - 0.898 to 0.940
     - 0.042
     - 0.581 to 0.615
     - 0.034
     - 0.405 to 0.434
     - 0.029
   * - scan_clk
     - 7,066
     - 1.890 to 2.433
     - 0.543
     - Not measured
     -
     - 0.796 to 1.039
     - 0.243

The latest arrival in mode func, 2.135 ns, is below the 2.4 ns at which the
floorplan would be reworked, so the floorplan stood. In mode shift,
scan_clk reaches 2.433 ns, 33 ps over that figure, because it enters
through the scan clock buffer ahead of the clock mux (section 14.1). The
rework rule and the specification's 2.7 ns limit are set for the clk_core
pin, and scan_clk is within 2.7 ns as well.

The clk_core skew at the slow corner leaves 57 ps to the specification's
0.6 ns. Its earliest sinks are the eight SRAM ``B_CLK`` pins, which are
moved up their branch as described below, and the ``B_CLK`` of lane 1 sets
the minimum. Every clk_core register's clock arrives after all eight.

Each SRAM's ``B_CLK`` is moved up its branch as in section 14.1. The clock
script then compares, in every lane, the arrival at ``B_CLK`` with the
earliest clock of the lane's 32 capture registers (``capture_data[c]``),
and stops the flow if ``B_CLK`` arrives later. The capture registers stand
in the lane's region beside its SRAM, so the larger outline does not
lengthen the wire from ``B_DOUT`` to them, and the SRAM read depends on the
outline only through the arrival of ``B_CLK``. At placement estimates after
the tree's repair, every ``B_CLK`` arrived 0.057 ns (lane 0) to 0.364 ns
(lane 1) before the earliest of its capture clocks.

The three branches share the root and have the same gate and buffer, so
the crossing skew again comes only from the branches below the split
point. It is measured as in section 14.2 by ``make fsync8-divided-clocks``,
with the results below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Crossing
     - Pairs
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_core to clk_div2
     - 61,408
     - -0.264 to -0.029
     - -0.169 to -0.054
     - -0.133 to -0.037
   * - clk_div2 to clk_core
     - 800
     - 0.050 to 0.251
     - 0.063 to 0.167
     - 0.046 to 0.130
   * - clk_core to clk_div4
     - 20,424
     - -0.301 to -0.144
     - -0.195 to -0.107
     - -0.151 to -0.082
   * - clk_div4 to clk_core
     - 8
     - 0.160 to 0.205
     - 0.133 to 0.155
     - 0.114 to 0.128

The largest crossing skew, 0.301 ns, is about half the specification's
limit. In the same check the divided clocks started in the phase of
section 7.3 in all 22 reset trials and all 24 scan-shift trials on the
final netlist.

The worst slew on the clock tree in mode func is 0.228 ns at the slow
corner, 0.167 ns at the typical corner and 0.133 ns at the fast corner,
each at the ``B_CLK`` of lane 7. In mode shift it is 0.293 ns at the slow
corner and 0.167 ns at the fast corner, at the input of
``clock_scan_delay``. The SDC sets no clock-path slew limit, and the
sign-off command's slew checks pass at every corner.

17.8 Timing
~~~~~~~~~~~

The worst setup slack of each clock after detailed placement in run r13
is given below, at the slow corner in mode func with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Slack (ns)
     - Worst path
   * - clk_core
     - +0.176
     - SRAM read, ``B_DOUT`` of lane 6 to ``capture_data[6]``
   * - clk_div2
     - +0.455
     - Frame length in the shadow to a write stage
   * - clk_div4
     - -0.176
     - Frame length in the shadow to a flywheel, 8 endpoints failing
   * - pclk
     - +6.793
     - Register file to ``prdata``

At placement the SRAM read is the worst clk_core class, as in
``trofa_fsync``. After the clock tree, repair in both modes left +0.53 ns of
setup slack and +0.10 ns of hold slack by the flow's estimate. The routing
ECO stage, at the sign-off corners with extracted parasitics, inserted one
buffer, resized one cell and rerouted three nets, and left every worst
slack as it was.

The sign-off command's worst slack on the final layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, func (ns)
     - Hold, func (ns)
     - Setup, shift (ns)
     - Hold, shift (ns)
   * - Slow
     - +0.637
     - +0.197
     - +16.247
     - +0.173
   * - Typical
     - +2.110
     - +0.128
     - +17.702
     - +0.108
   * - Fast
     - +2.935
     - +0.055
     - +18.495
     - +0.084

The worst path of each timing class in mode func is given below, from the
timing class report of the final layout (``make fsync8-path-classes``),
which takes the extraction's nominal capacitance. Setup is read at the
slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Class
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - Input ports
     - +0.660
     - +0.162
     - ``m_axis_tready`` to ``m_axis_tkeep[3]``
   * - SRAM read
     - +0.687
     - +2.089
     - ``B_DOUT[16]`` of lane 3 to ``capture_data[3][16]``
   * - clk_div2 to clk_core
     - +1.571
     - +0.109
     - Lockup latch to ``rec_entries_q[7][9]``, scan input
   * - ``rd_fn``, ``rd_known`` to the write stages
     - +1.871
     - +0.593
     - ``rd_fn_q[4][1]`` to the write stage of lane 4
   * - clk_core to clk_div4
     - +2.495
     - +0.611
     - Core reset synchronizer to a correlator of lane 6
   * - clk_core to clk_div2
     - +2.512
     - +0.595
     - Core reset synchronizer to a write stage of lane 0
   * - clk_core registers
     - +2.531
     - +0.173
     - Core reset synchronizer to ``rec_entries_q[2][61]``
   * - Output ports
     - +2.720
     - +0.133
     - ``m_axis_tdata[20]``
   * - clk_div4 registers
     - +3.347
     - +0.139
     - Correlator of lane 3 to a lockup latch
   * - clk_div2 registers
     - +3.424
     - +0.083
     - Write stage of lane 6 to a lockup latch
   * - SRAM write and address
     - +4.317
     - +0.069
     - ``b_ren[0]`` to ``B_MEN`` of lane 0
   * - clk_div4 to clk_core
     - +5.442
     - +0.299
     - ``locked`` of lane 4 to ``locked_q[4]``
   * - pclk registers
     - +16.215
     - +0.584
     - APB reset synchronizer to ``drop_count[3][13]``

The SRAM read is the tightest path inside the block. Only the
``m_axis_tready`` input, with the specification's 3.75 ns input delay, is
tighter, by 27 ps. The sign-off figures above take the nominal capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner
(TROFA-FSYNC Integration, section 7.2).

17.9 Scan
~~~~~~~~~

Scan follows section 15. 7,018 flops become scan flops, and the eight flops
that section 15 lists stay plain flops off the chains. The eight chains
keep their ports and grow to 877 or 878 flops each, ordered by clock
branch with three lockup latches a chain, 24 in all.

17.10 Spare Cells
~~~~~~~~~~~~~~~~~

The spare gates of section 16.3 are part of ``trofa_fsync8`` from its
floorplan, not an ECO. 560 gates stand in 28 clusters of 20 in release
1.1's mix, about 1.6% of the synthesized cells, with five tie cells
(``sg13g2_tielo``) a cluster, 140 in all. The clusters are placed and fixed
after the power grid, with the placement regions and before global
placement (``flow/fsync8/spare_clusters.tcl``), so that placement works
round them. Each lane has a cluster at a quarter and at three quarters of
its region's width, at the region's mid-height. The aligner region keeps
two clusters at a quarter and at three quarters of its height and holds a
grid of eight more: the region is cut into tiles no more than 400 µm on a
side (two columns by four rows of 368 by 391 µm), with a cluster at the
centre of each, so that no point of the region is more than 380 µm from a
grid cluster. The register file has one 60 µm below the north core edge
under the middle of the APB pins, and the clock split one 40 µm east of
the split gates. Every cluster that serves a region lies inside it, and
none stands on an SRAM, its halo or a placement blockage. The places round
which each cluster's cells are set down are given below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Clusters
     - Places, x and y (µm)
   * - ``lane_0_west``, ``lane_0_east``
     - (193.9, 1,262.0), (561.6, 1,262.0)
   * - ``lane_1_west``, ``lane_1_east``
     - (193.9, 1,120.5), (561.6, 1,120.5)
   * - ``lane_2_west``, ``lane_2_east``
     - (959.3, 1,262.0), (1,387.0, 1,262.0)
   * - ``lane_3_west``, ``lane_3_east``
     - (959.3, 1,120.5), (1,387.0, 1,120.5)
   * - ``lane_4_west``, ``lane_4_east``
     - (193.9, 459.5), (561.6, 459.5)
   * - ``lane_5_west``, ``lane_5_east``
     - (193.9, 318.1), (561.6, 318.1)
   * - ``lane_6_west``, ``lane_6_east``
     - (959.3, 459.5), (1,387.0, 459.5)
   * - ``lane_7_west``, ``lane_7_east``
     - (959.3, 318.1), (1,387.0, 318.1)
   * - ``aligner_south``, ``aligner_north``
     - (1,989.1, 398.8), (1,989.1, 1,181.2)
   * - ``aligner_grid_1_1`` to ``aligner_grid_1_4``
     - (1,805.0, 203.2), (1,805.0, 594.4), (1,805.0, 985.6), (1,805.0, 1,376.9)
   * - ``aligner_grid_2_1`` to ``aligner_grid_2_4``
     - (2,173.2, 203.2), (2,173.2, 594.4), (2,173.2, 985.6), (2,173.2, 1,376.9)
   * - ``registers``
     - (1,722.7, 1,512.5)
   * - ``clock_split``
     - (1,542.4, 786.2)

No flop may be more than 450 µm (Manhattan) from the centre of its
nearest cluster, and the layout's spare check fails above that. The grid
was added in release 2.1. Release 2.0, with only the two aligner clusters,
had a flop 644.1 µm from its nearest cluster (``u_aligner/buffer_q[5][13]``
to ``aligner_south``), and the check fails on that layout. The release-2.1
figure is given in section 18.7.

TROFA-FSYNC Integration, section 8, says how a metal-only change uses the
spares.

17.11 Power and IR Drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of section 13, repeated across the wider core, and draws
no TopMetal2. The sign-off command analyses it at the typical corner with
the power of the bench's workload run, every carrier at full rate. The
results are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Power on the workload, typical corner
     - 25.02 mW, of which 9.12 mW in the clock network (release 2.0: 33.08
       and 9.52 mW)
   * - Static IR drop, VDD
     - 0.067% (0.805 mV)
   * - Static IR drop, VSS
     - 0.050% (0.594 mV)

The drops are far inside the specification's 3% per rail. The activity
comes from a simulation without cell delays, so glitch power is left out.

---------------------------------
18 Power Recovery of trofa_fsync8
---------------------------------

Release 2.1 lowers the power of ``trofa_fsync8`` on the bench's workload
run by gating the clocks of register banks that seldom load. Only registers
that already have a load enable in the RTL are gated. The function, the
ports, the outline and every timing target of release 2.0 stay.

18.1 Power of Release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The power is the sign-off command's power of each instance of the final
layout at the typical corner, with the activity of the workload run (run
r14). ``scripts/power_groups.py`` places every instance in one group by its
connections in the final netlist (run r16). A cell belongs to the clock
network when its output reaches a flop, latch or SRAM clock pin through
buffers, inverters, clock muxes and clock gates. The clock root holds the
cells from the clock ports to the three split gates and their branch
buffers, with both clock muxes and the scan clock's buffer and delay cell.
The tree builder's buffers and leaf inverters lie below the branch nets.
The groups are given below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - Flops (7,026 flops and 24 lockup latches)
     - 7,050
     - 21.569
     - 65.2%
   * - Clock root, split gates and branch buffers
     - 11
     - 0.126
     - 0.4%
   * - Clock tree buffers and leaf inverters
     - 1,463
     - 9.404
     - 28.4%
   * - Bank clock gates
     - 0
     - 0
     - 0%
   * - Other logic
     - 35,575
     - 1.626
     - 4.9%
   * - SRAMs
     - 8
     - 0.350
     - 1.1%
   * - Total (fill cells not counted)
     - 44,107
     - 33.076
     - 100%

The clock network takes 9.531 mW. The sign-off command reports 9.52 mW,
because it counts only cells that carry a clock of mode func. The scan
clock toggles during the workload run, so ``clock_scan_buffer`` and
``clock_scan_delay`` take 0.011 mW there, and the command counts them as
other logic. 4,455 of the 7,026 flops change their output on fewer than 1%
of the edges of their clock and take 14.081 mW.

A bank is one RTL register of one instance path: the flop name without its
bit indices and its synthesis tag. The clock domain is found by tracing the
clock pin back to a branch net. The enable duty of a bank is the share of
the workload run in which its hold multiplexer selects the new value. The
select is found in the fan-in of the D pin as the net under which D equals
the flop's own output and does not depend on it otherwise. The bits of a
counter depend on their own output also while they load, and for them the
net is the one that every bit of the word shares. In release 2.1 the duty
is read at the GATE pin of the bank's gate. The toggle rate counts output
transitions per edge of the domain. The arrival is the latest rise arrival
at the flops' clock pins at the slow corner in mode func, with the 5%
derate, on the final layout and its slow parasitics. The banks with the
most flop power, summed over the eight lanes, are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 11 8 8 9 9 10 15

   * - Bank
     - Domain
     - Width
     - Enable
     - Duty
     - Toggle
     - Power (mW)
     - Arrival (ns)
   * - ``u_aligner.rec_entries_q``
     - clk_core
     - 608
     - no
     -
     - 0.000
     - 3.130
     - 2.038 to 2.135
   * - ``u_aligner.buffer_q``
     - clk_core
     - 312
     - yes
     - 0.042
     - 0.019
     - 1.651
     - 2.037 to 2.062
   * - ``u_writer.rec_entries``
     - clk_div2
     - 608
     - yes
     - 0.000
     - 0.000
     - 1.561
     - 1.839 to 2.002
   * - ``u_correlator.history``
     - clk_div4
     - 960
     - yes
     - 0.187
     - 0.106
     - 1.250
     - 1.801 to 1.901
   * - ``u_aligner.capture_data``
     - clk_core
     - 256
     - no
     -
     - 0.018
     - 1.025
     - 2.035 to 2.134
   * - ``u_packer.word_data``
     - clk_core
     - 256
     - yes
     - 0.062
     - 0.027
     - 0.961
     - 2.043 to 2.130
   * - ``u_packer.byte_hold``
     - clk_core
     - 128
     - yes
     - 0.250
     - 0.117
     - 0.643
     - 2.045 to 2.130
   * - ``u_writer.partial``
     - clk_div2
     - 192
     - yes
     - 0.094
     - 0.093
     - 0.528
     - 1.830 to 1.998
   * - ``u_writer.a_din``
     - clk_div2
     - 256
     - yes
     - 0.047
     - 0.040
     - 0.525
     - 1.829 to 2.007
   * - ``u_packer.sym_seq``
     - clk_core
     - 104
     - yes
     - not traced
     - 0.038
     - 0.419
     - 2.042 to 2.125
   * - ``u_packer.sym_data``
     - clk_core
     - 64
     - yes
     - 0.250
     - 0.117
     - 0.360
     - 2.045 to 2.130
   * - ``u_aligner.rd_word_q``
     - clk_core
     - 80
     - yes
     - 0.191
     - 0.009
     - 0.344
     - 2.035 to 2.074
   * - ``u_correlator.hit_word``
     - clk_div4
     - 256
     - yes
     - 0.187
     - 0.106
     - 0.341
     - 1.833 to 1.896
   * - ``u_aligner.next_lane_q``
     - clk_core
     - 64
     - yes
     - 0.001
     - 0.000
     - 0.321
     - 2.044 to 2.063

The lane units stand for all eight lanes (``g_lane[*]``). The full table,
with every bank of each lane, is written by ``make fsync8-power-groups``.
The clock pins trace to the domains that the RTL gives the units: the
packers, the aligner and the shadow registers on clk_core, the write stages
on clk_div2, the correlators and flywheels on clk_div4 and the register file
on pclk. Six flops of ``u_clkrst`` are on clk_core, its ``presetn``
synchronizer is on pclk, and each lockup latch is on the branch of the
flop that feeds it.

5,223 flops have a load enable, and the select of 4,464 of them is traced.
The other 759 take 1.852 mW. Among them are 88 correlator
``word_index_n`` flops whose D pin has no path from their own output, so
they load on every edge in the netlist, and counters whose clear and
saturation logic leave no single select net (``u_packer.sym_seq``,
``u_regs.slip_count``, ``u_regs.drop_count``, ``u_flywheel.idle_count``).

The latest arrivals of the domains are 2.135 ns (clk_core), 2.007 ns
(clk_div2), 1.901 ns (clk_div4) and 0.940 ns (pclk). 45 banks have a load
enable, at least eight flops and a duty below 0.25. They hold 4,756 flops
and take 12.284 mW. None of them arrives 0.30 ns or more below the latest
sink of its domain, because the tree builder has balanced the flops of
each domain within 0.11 ns. The larger clk_core skew of 0.543 ns comes
from the early ``B_CLK`` taps of the SRAMs (1.592 ns at the earliest). The
room for a bank gate therefore has to come from a trial tree of the gated
netlist in the floorplan of release 2.0, and cannot be read from the
layout of release 2.0.

18.2 Gated Banks
~~~~~~~~~~~~~~~~

A bank is gated only if its register has a load enable in the RTL of
release 2.0, the bank is at least eight flops wide, and its enable is high
on well under half of its clock edges on the workload (0.25 at most, after
run r16). Registers that sample on every edge stay ungated, among them the
aligner's copies of the record entries (``rec_entries_q``), the SRAM read
capture registers and the stream register ``m_axis_tdata``, whose load is
high on about half of the edges. No gate stands on a synchronizer, a reset
synchronizer, the divider counter or a lockup latch. The packers at the west
ends of the channels stay ungated, as do the flywheels, whose wide
registers share one block with the lock state.

Each gate is an instance of ``fsync_icg`` (``sg13g2_slgcp_1``) in the RTL of
the level, added by ``fsync8/clock_gates.patch``. Its enable is the load
condition of release 2.0, and its test enable is ``scan_en``. A gate drives
at most eight flops, so a wide bank has one gate for each slice of it. The
flops behind a gate load the new value on every edge that the gate passes,
and the enable no longer appears in their data logic. Register names are
those of release 2.0. The gated banks, with their enables and the enable
duty measured at the gates on the workload run (run r18), are given below.
The lane banks stand for all eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 27 10 31 9 8 15

   * - Bank
     - Domain
     - Enable
     - Flops
     - Gates
     - Enable duty
   * - ``u_writer.rec_entries`` (each of 4 entries)
     - clk_div2
     - ``push`` at the entry's write pointer
     - 608
     - 96
     - 0.0000
   * - ``u_writer.a_din``, ``a_addr``
     - clk_div2
     - ``write_word``
     - 328
     - 48
     - 0.047
   * - ``u_writer.partial``, ``payload_count``
     - clk_div2
     - ``begin_frame | busy & symbol_new``
     - 288
     - 40
     - 0.187
   * - ``u_writer.next_start``, ``next_fn``
     - clk_div2
     - ``new_lock | at_start``
     - 168
     - 24
     - 0.0009
   * - ``u_writer.wr_fn``
     - clk_div2
     - ``begin_frame``
     - 64
     - 8
     - 0.0008
   * - ``u_correlator.history``, ``hit_word``, ``word_index_n``
     - clk_div4
     - ``word_changed``
     - 1,304
     - 168
     - 0.187
   * - ``u_aligner.buffer_q`` (each of 8 entries)
     - clk_core
     - ``select_valid_q`` at the entry's write pointer
     - 312
     - 40
     - 0.042
   * - ``u_aligner.rd_ptr_q`` (each lane)
     - clk_core
     - ``advance | flush | follow | take_start``
     - 80
     - 16
     - 0.245
   * - ``u_aligner.rd_word_q`` (each lane)
     - clk_core
     - ``served | discard | flush | take_start | implied_start | frame_end``
     - 80
     - 16
     - 0.191
   * - ``u_aligner.rd_fn_q`` (each lane)
     - clk_core
     - ``take_start | implied_start | frame_end``
     - 64
     - 8
     - 0.0008
   * - ``u_aligner.next_lane_q`` (each lane)
     - clk_core
     - ``setup_q``
     - 64
     - 8
     - 0.0007
   * - ``u_aligner.round_q``
     - clk_core
     - ``setup_q | go & at_last``
     - 10
     - 2
     - 0.043
   * - ``u_shadow`` shadows (``enable_shadow``, ``threshold``, ``frame_len_pending``)
     - clk_core
     - ``load``
     - 60
     - 8
     - 0.0001
   * - ``u_shadow`` applied length (``frame_len``, ``frame_words``, ``last_keep``)
     - clk_core
     - ``apply``
     - 26
     - 5
     - 0.0000
   * - ``u_regs.slip_count``, ``drop_count`` (each carrier)
     - pclk
     - a clear or a counted event
     - 256
     - 32
     - 0.0000
   * - ``u_regs`` configuration (``carrier_enable``, ``frame_len``, ``threshold``)
     - pclk
     - an APB write to the register
     - 60
     - 11
     - 0.0000
   * - ``u_regs`` holding register (``cfg_enable``, ``cfg_frame_len``, ``cfg_threshold``)
     - pclk
     - ``update_start``
     - 60
     - 8
     - 0.0014
   * - Total
     -
     -
     - 3,832
     - 538
     -

The enables of the write stages and the correlators read ``sym_seq`` and
``word_seq``, which the packers launch on clk_core. These paths already
existed as the load enables of release 2.0 and are timed as before, since
clk_div2 and clk_div4 are generated from clk_core with aligned rising edges.
The thresholds of the register file load one carrier field of five bits
each, under one enable for carriers 0 to 3 and one for carriers 4 to 7.

18.3 Clock Tree with Bank Gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flops of one gate stand where their data logic places them, up to
about 500 µm apart, and ``sg13g2_slgcp_1`` cannot drive that within the
sign-off clock slew. Before the tree is built, each bank gate therefore
moves to the centre of its flops and drives them through a ``sg13g2_buf_4``
beside it (``flow/cts_setup.tcl``), or a ``sg13g2_buf_8`` where the flops
span more than 650 µm, which first happened in release 2.3 (section 20.6).
The trees are built on the branch nets
only, and the builder counts the delay behind each gate and its buffer, so
it taps each gate that much earlier on its branch. The hand-built root, the
three branch gates at the split point and the pclk mux are those of release
2.0. The lines of the insertion budget at the slow corner in mode func are
given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Line
     - Ungated flop (ns)
     - Gated flop (ns)
   * - clk_core pin to the split gates (mux, root buffer)
     - 0.37
     - 0.37
   * - Split gate and branch tree to the sink or bank gate
     - 1.4 to 1.7
     - 0.9 to 1.3
   * - Bank gate (``sg13g2_slgcp_1`` into its buffer)
     - none
     - 0.13 to 0.20
   * - Bank buffer and its wires to the flops
     - none
     - 0.13 to 0.27
   * - Latest arrival, clk_core, clk_div2, clk_div4
     - 2.119
     - 2.119

The arrivals are the clock report's late arrivals with the 5% derate.
Release 2.0 had its latest sink at 2.135 ns. With bank gates the latest
arrival is 2.119 ns in func (clk_div2) and 2.414 ns in shift, against 2.4
ns at which the floorplan would be reworked and 2.7 ns allowed. The
insertion and skew of the tree in both modes are given in TROFA-FSYNC
Integration, section 10.3. The crossing skew is at most 0.225, 0.127 and
0.107 ns at the slow, typical and fast corners (run r20).

Each ``B_CLK`` is still moved up the tree ahead of its capture registers,
and the clock script checks all eight lanes. The skew did not call for a
lower ``B_CLK`` tap: clk_core's skew, which the early ``B_CLK`` taps set,
is 0.282 ns at the slow corner (0.543 ns in release 2.0).

The tree was chosen on trial trees of the gated netlist (run r18). The
same tree in release 2.0's floorplan passed the same clock checks (18.7). A gate that drove its flops directly gave clock
slews up to 0.96 ns at the slow corner. Trees built below each gate by the
tree builder were not balanced against the branches, and the timer put
0.76 to 0.93 ns between the flops of a domain. A buffer beside each flop
group, with the gate where placement had left it, passed the sign-off
command's clock checks but reached 2.392 ns in func and 0.584 ns of scan
skew. The gate beside its buffer at the centre of its flops gave the
figures above.

18.4 Scan
~~~~~~~~~

A bank gate's test enable is ``scan_en``, so in mode shift every gated flop
gets scan_clk on every edge. The stitching script and the floorplan and
chain check find a flop's clock branch by walking back through buffers,
inverters and bank gates to the split gates or the pclk mux. Gated and
ungated flops of one branch share a chain segment without a lockup latch.
A lockup latch behind a gated flop takes the clock ahead of its bank gate,
because the gate's net already drives as many flops as the fanout limit
allows. The gate is open in shift, so the latch still closes no later than
the gated flop launches. Hold on every shift hop is repaired in mode shift.
Release 1.0 and 1.1 have no bank gates, and their final DEF is unchanged.

18.5 Timing
~~~~~~~~~~~

Each bank gate adds a clock-gating check on its enable: setup at the slow
corner with the 5% derate, and hold at the slow and fast corners, in both
modes. The enable must arrive before the gate's clock, which comes 0.28 to
0.45 ns ahead of its flops' clocks. The timing class report
(``make fsync8-path-classes``) has a class for these checks, in func and in
shift. Its worst gating checks and the binding classes on the final layout
are given below (extracted parasitics, 5% OCV, run r19).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Clock gating, func
     - +1.980
     - +0.890
     - +5.579
     - +0.332
   * - Clock gating, shift
     - +30.969
     - +0.852
     - +36.191
     - +0.328
   * - SRAM read, func
     - +0.625
     - +5.982
     - +5.344
     - +2.154
   * - Input ports, func
     - +1.578
     - +0.332
     - +3.194
     - +0.095

The worst func gating setup is a read-pointer gate of the aligner, whose
enable comes from the frame release state, and it keeps 1.98 ns. The SRAM
read still binds setup, at +0.625 ns against +0.687 ns in release 2.0, and
the sign-off command's worst setup at the slow corner is +0.595 ns, above
the floor of +0.3 ns.

18.6 Equivalence
~~~~~~~~~~~~~~~~

The gates are instances in the RTL of the level, so every netlist
(synthesized, placed and final) is proved equal to the gated RTL by the
flow's equivalence jobs, as in release 2.0. ``make fsync8-gate-proofs``
proves each of the five gated units equal to the same unit of release 2.0,
with each library clock gate taken as the enable of its flops and
``scan_en`` held low. Its self-test opens the gate of ``wr_fn`` on every
frame start, taken or not, and the proof then fails.

18.7 Outline
~~~~~~~~~~~~

The outline follows the rule of section 17.4, a 3:2 core at 53% starting
utilization with every flop counted as its scan flop, from the netlist of
the release. Each gated flop lost its hold multiplexer, so release 2.1 has
29,252 synthesized cells against 35,675, and its outline is smaller than
release 2.0's. In release 2.0's core the gated netlist starts at 51.95%,
below the 52% that the utilization check allows, although its clock tree
there passed every clock check (run r18, trial 6). The outlines are given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0
     - Release 2.1
   * - Die (µm)
     - 2,367.36 x 1,580.04
     - 2,344.80 x 1,564.92
   * - Die area (mm²)
     - 3.741
     - 3.669
   * - Core (µm)
     - 2,347.20 x 1,564.92
     - 2,324.64 x 1,549.80
   * - Starting utilization, scan flops counted
     - 53.06%
     - 52.96%
   * - Lane channels, final density
     - 61.4%, 61.2%
     - 59.9%, 59.7%

The SRAM array, the placement regions, the pin edges and order, the clock
root and the split point are drawn by the same scripts as in release 2.0.
The split point moves 7.6 µm south with the core, and the pins of the west
and east edges move with their channels and the die's centre line
(TROFA-FSYNC Integration, section 10.2).

18.8 Spare Cells
~~~~~~~~~~~~~~~~

Section 17.10 gives the 28 clusters. In the final layout no flop is more
than 360.8 µm from the centre of its nearest cluster
(``u_aligner/buffer_q[6][12]`` to ``aligner_grid_2_3``), within the 450 µm
allowed.

18.9 Power of Release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The power of release 2.1 on the workload run at the typical corner is
25.02 mW, against 33.08 mW in release 2.0 and the specification's 26.5 mW
at most. The groups, from the same command's power of each instance, are
given below (runs r16 and r18).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Release 2.0 (mW)
     - Release 2.1 (mW)
     - Change (mW)
   * - Flops and lockup latches
     - 21.569
     - 14.303
     - -7.266
   * - Clock root, split gates and branch buffers
     - 0.126
     - 0.127
     - +0.001
   * - Clock tree buffers, leaf inverters and bank buffers
     - 9.404
     - 8.213
     - -1.191
   * - Bank clock gates
     - 0
     - 0.794
     - +0.794
   * - Other logic
     - 1.626
     - 1.235
     - -0.391
   * - SRAMs
     - 0.350
     - 0.350
     - 0
   * - Total
     - 33.076
     - 25.023
     - -8.053

The 3,832 gated flops took 9.10 mW in release 2.0 and take 2.14 mW. The
other logic lost the hold multiplexers. The 538 gates and their buffers
cost 0.79 mW and part of the tree's 8.21 mW, and the tree above them drives
one gate where it drove eight flops. The flywheels, the packers and the
registers that sample on every edge keep 12.16 mW of flop power.

-----------------------------------------------------------
19 Releases 1.2 and 2.2: Configuration Hand-Over in Reset
-----------------------------------------------------------

Releases 1.2 of ``trofa_fsync`` and 2.2 of ``trofa_fsync8`` change one
gate's worth of logic in the register file, with spare gates and new wires
only, on the routed databases of releases 1.1 and 2.1.

19.1 Fault and Fix
~~~~~~~~~~~~~~~~~~

In releases 1.1 and 2.1 the holding register loads on ``update_start =
update_pending & ~cfg_req & ~ack_sync``. The register file's reset sets
``update_pending`` and clears ``cfg_req`` and ``ack_sync``, so the load is
high for as long as the reset lasts and the holding register, which has no
reset, takes the reset values at every pclk edge of it. When ``presetn``
asserts after the core's synchronizer has seen the request but before the
core's load edge, the core loads a mix of the carried set and the reset
values. The bench case ``reset_handshake`` sees this at 4 of its 56
offsets on release 1.1 and 5 on release 2.1, from 8.25 to 18.25 ns after
the request rises (run r22).

The fix qualifies the holding register's load with the register file's own
reset. The request and the pending update keep the unqualified term, now
``update_ready``, and ``update_start = update_ready & rst_n`` loads the
holding register only. Both come from one patch of ``fsync_regs``
(``eco12/rtl.patch``), applied to release 1.1's and release 2.1's sources.
A qualifier taken from ``pready`` would not serve: ``pready`` rises at the
third pclk edge after the release, after the unqualified request logic has
started a handshake with the old set, and it may fall after the reset
tree's clear of ``cfg_req``. Section 8 gives what the core holds for a
reset in each phase of a handshake.

19.2 Netlists
~~~~~~~~~~~~~

In both released netlists the load enable is a net of its own. The table
below gives its driver and loads, found by ``flow/metal_eco.tcl`` as the
logic net nearest the holding flops that reaches every one of them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``trofa_fsync`` release 1.1
     - ``trofa_fsync8`` release 2.1
   * - Holding flops
     - 48
     - 60, behind 8 bank gates
   * - Enable driver
     - ``sg13g2_and3_1`` ``u_regs/_2460_``
     - ``sg13g2_nor3_1`` ``u_regs/_2145_``
   * - Loads of the holding register
     - The inverter ``u_regs/_2463_``, ahead of a tree of 96 pins
     - Two bank gates directly and six through ``rebuffer2299``
   * - Other loads
     - None
     - The ``cfg_req`` logic (``u_regs/_2147_``, an ``o21ai``)
   * - Reset net taken
     - ``net6468``, which drives the buffer of ``cfg_req``'s leaf
     - ``net7827``, the leaf of ``cfg_req``

The leaf that clears ``cfg_req`` in release 1.1 already drives 8 pins, the
library's fanout limit, so the branch takes the net that drives that leaf's
buffer, which switches before the leaf does. In release 2.1 the leaf of
``cfg_req`` has room. Either way the qualifier falls no later than the
clear of ``cfg_req``, from which the unqualified load rises through a flop
and a gate.

19.3 Metal-Only Change
~~~~~~~~~~~~~~~~~~~~~~

The two-input AND is the spare ``sg13g2_a21o_1`` ``spare_registers_20`` of
the register-file cluster, with ``B1`` left on its tie net. Its output
takes over the enable net and its wires, so it drives the holding register
through the existing inverter or bank gates and buffer. The enable's old
driver, and in ``trofa_fsync8`` the ``cfg_req`` logic, move to a new net,
``eco_update_ready``, with the spare's ``A1``, and ``A2`` takes a branch of
the reset net. No cell is added, moved, resized or removed, and fill and
tie cells stay. The changes are given below (run r23).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 2.2
   * - Spare used, place
     - ``spare_registers_20`` at (1706.88, 1247.40) µm
     - ``spare_registers_20`` at (1751.52, 1496.88) µm
   * - Nets changed
     - 4: ``u_regs/_1152_``, ``net6468``, ``spare_registers_tie_net_75``,
       ``eco_update_ready`` (new)
     - 4: ``u_regs/_0866_``, ``net7827``, ``spare_registers_tie_net_95``,
       ``eco_update_ready`` (new)
   * - Nets rerouted (sign-off frozen check)
     - 4
     - 4
   * - Old wiring removed
     - Three ``Via1`` onto the pins that left
     - Four ``Via1``, and two ``Metal2`` stubs drawn back by 0.7 µm
   * - New wiring
     - Branches of 143.7 and 115.9 µm to the nearest old pins and the new
       net, on Metal1, Via1 and Metal2
     - Branches of 179.7 and 241.3 µm and the new net, on the same layers
   * - Layers and masks changed
     - Metal1, Via1, Metal2
     - Metal1, Via1, Metal2
   * - Layers unchanged
     - Via2 to TopMetal1 (TopMetal2 is unused)
     - Via2 to TopMetal1

The masks are read from the GDS against the released one, layer by layer,
by ``scripts/mask_diff.py``. The scratch routing session of TROFA-FSYNC
Integration, section 8, holds every other net, and its route on Metal1 and
Metal2 was clean on each level, so no higher layer was tried. The new path
runs from the reset net through the spare to the holding register in the
pclk domain, at 50 MHz. In release 1.2 it has 14.1 ns of setup slack and
1.6 ns of hold slack at the slow corner.

19.4 Checks
~~~~~~~~~~~

The equivalence checks of the sign-off command prove the final netlists
equal to the synthesized patched RTL and to the patched RTL itself. Its
frozen check keeps the base layers, placement, clock tree, ports, pins,
pin order, outline and the layers from Via2 up of each released database.
The bench's ``reset_handshake`` and ``reset_idle`` run on the RTL and the
final netlists of both levels, inside the ``reset_apb`` run, since the
command takes twelve runs at most.

---------------------------------------------------------
20 Releases 1.3 and 2.3: Back-to-Back Frames in the Drain
---------------------------------------------------------

Releases 1.3 of ``trofa_fsync`` and 2.3 of ``trofa_fsync8`` drain stored
frames back to back. In releases 1.2 and 2.2 the stream idled 3 to 6
cycles between a frame's last beat and the next frame's first beat while
the next frame was stored in every lane, and 8 cycles after a stall past
the buffers' capacity (run r22).

20.1 Release Timing
~~~~~~~~~~~~~~~~~~~

In releases 1.2 and 2.2 a release needs an empty carrier set. The set
clears at ``drain_done``, its lanes take their frame end in the next cycle,
and the registered compares, qualify and join flags, ``setup_q`` and
``cursor_q`` follow before the next frame's first read. Releases 1.3 and
2.3 prepare the next release while frame F drains. Each lane of the set is
judged from the head it will have when F ends, held in ``snap_fn_q``:

- the START record at the head of the queue, when its address equals the
  frame's end address (``end_ptr_q``, loaded at word 0, nine bits since a
  START record lies less than 512 words past it),
- the START record behind F's CUT record, when F was cut and one is queued,
- else F+1, at word 0 with the read pointer past F's last word.

The queue position after these pops (``next_ptr_q``), whether an entry
stands there (``next_valid_q``) and whether that entry is a CUT record at
word 0 of the next frame are registered as well, so that the lane's first
word after the frame end is read or sent empty as it would be after a frame
end in release 1.2. The lanes outside the set work against the candidate
during the drain, as before. The compares, qualify and join flags are
registered against the prepared heads, so the candidate F+1 qualifies while
F drains by the rules of section 4.2. If every active lane has passed F+1
(F+1 was dropped, or cut before its start, as after a stall past the
buffers' capacity), the candidate moves to the oldest head during the
drain, as section 4.2 moves it after one. When a frame qualifies, the release
(``restart``) is made in the cycle of ``drain_done``: the set, degraded
flag, order table and cursor take the new frame, the candidate steps by
one and the lanes of F's set take their prepared heads. The next frame's
first read follows F's last read in the next cycle. ``set_new_q`` marks the
cycle after a release, in which the prepared heads of the new set are not
yet registered, so that no lane joins on a stale compare.

A resynchronization during the drain cancels the prepared release, since a
release needs ``resync`` low. A lane whose queue changes in the last cycles
of the drain is judged again from its registered pointers. Where its view
moves in the cycle before ``drain_done``, its compare is not yet valid and
it holds the release, which then follows the release-1.2 timing. The
read-steering loop of section 4.4 keeps one cycle and takes no new compare.
The prepared heads feed it only through the order table, as the compares
did.

20.2 Bounds
~~~~~~~~~~~

The rules of sections 4.1, 4.2 and 4.6 stand. A frame is released only when
every active lane holds it or has passed it, the candidate steps by one at
a release, and a lane that becomes active holds the release until its
first frame is published. The bounds of section 4.6 follow again with one
further way to reach a head.

1. F never decreases. A release in the cycle of ``drain_done`` steps it by
   one, as any release does.
2. A lane with h before F holds every release, since a lane of the set is
   judged from its prepared head and a lane outside it from ``rd_fn``.
3. A lane of F's set takes at the frame end F+1 or the number of a START
   record stored behind F. That lane keeps ``rd_known`` high through the
   drain, so by step 5 of section 4.6 its write stage stores only frames
   from F to F+63, and the prepared head lies from F+1 to F+63. The
   candidate C at the release is F+1, or the oldest head when every
   active lane has passed F+1, so C-1 <= h <= C+62 once the release has
   stepped C by one. Heads reached from START records taken by
   lanes outside the set are checked as in section 4.1, and heads reached
   by reading or discarding are bounded as in step 3 of section 4.6.
4. Every head therefore still lies from C-64 to C+63 of the candidate C,
   and every stored frame from C-64 to C+126. The compares never wrap.

The prepared release takes the decision that release 1.2 would take once F
had ended, from the same heads, so no frame is released that release 1.2
would not release, and the expected beats of every bench case are those of
release 1.2 (section 20.4).

20.3 Throughput and Latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``m_axis_tready`` high the stream idles only in cycles in which no
frame is releasable under the rules of section 4.2 (no frame held by every
active lane, or a resynchronization flushing the lanes), in which the
released frame's next word has not yet been written, within the latency
of section 5 after a frame becomes releasable with no frame in drain, or,
at the first release after every carrier was inactive, while a lane
discards the frames that it stored before the released one, one word per
cycle. No other exception applies. The latency limit of 36 cycles stands.
The largest latency of any bench run is 32 cycles, as in release 1.2.

20.4 Tests
~~~~~~~~~~

The bench test ``drain_gaps`` (``eco13/tb.patch``) fails on any cycle in
which ``m_axis_tready`` is high, a releasable frame is stored and no beat
transfers, and gives the largest gap of each scenario as a FIGURE line. It
runs eleven scenarios at each level (``tests/cases/release13`` and
``release23``), inside the ``backpressure`` run since the command takes
twelve runs at most. The table below gives the largest gap of each
scenario (runs r22, r29 and r31).

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Scenario
     - Setting
     - 1.2 / 2.2
     - 1.3
     - 2.3
   * - ``drain_l256``
     - L = 256, skews 0 to 95 symbols, ready low 4,096 cycles
     - 5 / 5
     - 0
     - 0
   * - ``drain_l64``
     - L = 64, skews 0 to 95, ready low 4,096 cycles
     - 5 / 5
     - 0
     - 0
   * - ``drain_skew``
     - L = 64, skews up to 2,000 symbols, leading buffer nearly full
     - 5 / 5
     - 0
     - 0
   * - ``drain_overrun``
     - L = 256, no skew, stall past capacity, every lane cuts a frame
     - 8 / 8
     - 0
     - 0
   * - ``drain_overrun_skew``
     - L = 64, skews 0 to 95, stall past capacity
     - 8 / 8
     - 0
     - 0
   * - ``drain_ahead``
     - L = 64, one carrier about 550 symbols ahead, only it cuts
     - 6 / 6
     - 0
     - 0
   * - ``drain_join_leave``
     - L = 64, a carrier leaves inside a frame and joins again
     - 5 / 5
     - 0
     - 0
   * - ``drain_resync``
     - L = 64, a resynchronization during a drain
     - 5 / 5
     - 0
     - 0
   * - ``drain_lead_cut``
     - L = 64, leading carriers wait at word 0 of a cut frame behind a
       lagging carrier
     - 5 / 5
     - 0
     - 0
   * - ``drain_cut_first``
     - Two carriers, the first lane of a set released at a frame end
       begins with a CUT record
     - 6 / 6
     - 0
     - 0
   * - ``drain_lead_cut_rev``
     - ``drain_lead_cut`` with carrier 0 lagging, so that the highest
       lane waits at word 0 of the cut frame
     - 5 / 5
     - 0
     - 0

The model (``eco13/model.patch``) releases the next frame in the cycle
after the last read of a drained frame. Its expected beats were written
again for every scenario at both levels and equal those of release 1.2's
model in every case, old and new: the drain without gaps changes when
frames leave, not which frames find room in these cases. Three model tests
(L = 256 and 64 after a stall of 4,096 cycles, and a stall of 10,100
cycles) require the stored frames to leave with no gap, and fail on
release 1.2's model. The last three scenarios catch faults of the new cut
logic: a lane outside the drained set that waits at word 0 of a cut frame,
and the first lane of a set released at a frame end whose next frame
begins with a CUT record (run r29). ``drain_lead_cut`` and
``drain_lead_cut_rev`` together have every lane wait so, so that the
cut-word compare of ``at_cut`` forced true on any one lane fails the bench
at both levels (run r31).

20.5 Release 1.3 Layout
~~~~~~~~~~~~~~~~~~~~~~~

The new flops cannot come from spares, so release 1.3 is an all-layer ECO on
release 1.2's routed database by the steps of release 1.1 (section 16),
with release 1.2's synthesized netlist as the old netlist
(``eco13/layout.mk``). The cone step copies the cones of the 347 changed
aligner endpoints and 28 more at 4 change points, and a proof shows the
result equal to the patched netlist. The spare clusters and the clock root
stay in place, and the four nets of release 1.2's metal-only change are
held as special wiring around every detailed route, so that their wiring
is release 1.2's. ``make eco13-check-kept`` compares them, and every spare
and fixed cell, with release 1.2's DEF. The change is given below (runs r25
and r28).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells added
     - 3,444: 2,777 copied gates, 79 new flops, 10 clock leaves, 578
       repair cells
   * - Cells removed, resized, moved
     - 1,398 (the gates left without loads), 55, 22
   * - Nets rerouted (sign-off frozen check)
     - 7,423
   * - Placed cells
     - 35,459
   * - Starting utilization, scan flops counted
     - 53.82% of release 1.0's core
   * - Setup and hold slack
     - +0.453 ns (func, slow), +0.045 ns (worst)
   * - Workload power, typical corner
     - 26.21 mW (release 1.2: 25.63 mW)

The 79 flops are ``end_ptr_q`` (9 bits a lane), ``next_ptr_q`` (3 bits a
lane), ``next_valid_q`` (one a lane) and ``set_new_q``, on clk_core leaves
with room or on new ones. The routed repair aims at a setup margin of
0.5 ns, since the start cells of the read-steering loop now drive the
copied cones too. The worst path runs from ``rec_rd_ptr_q`` of lane 3
through the prepared head to ``qualify_q``, and no path into, out of or
through the new logic is below +0.45 ns at the slow corner. A chip built on
the base layers of release 1.1 or 1.2 cannot take release 1.3 on metal
masks.

20.6 Release 2.3 Layout
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is a new layout of ``trofa_fsync8`` in release 2.2's floorplan,
since its 105 new flops need bank gates and tree sinks among cells that an
ECO would have to move. ``CORE_SIZE`` keeps the core of releases 2.1 and
2.2, and ``scripts/floorplan_match.py`` shows the outline, the 221 pins,
the eight SRAMs, the 11 cells of the clock root and the 700 spare cells
equal to release 2.2's, on the floorplan and on the final layout. Every
other setting is release 2.1's.

The new flops are ``end_ptr_q`` (72, behind 16 bank gates of five and four
flops, with the load enable ``word_zero``), and ``next_ptr_q`` (24),
``next_valid_q`` (8) and ``set_new_q``, which load at every edge and stay
ungated (``eco13/fsync8_gates.patch``). ``make fsync8-eco23-gate-proofs``
proves each gated unit of release 2.3 equal to release 1.3's ungated unit.

A bank gate drives its flops through one buffer (section 18.3). In release
2.3 timing-driven placement spread the six flops of ``frame_len[11:6]``
over 971 µm, and ``sg13g2_buf_4`` gave them 172 ps of clock slew at the
typical corner, over the limit of 150 ps. The tree setup now takes
``sg13g2_buf_8`` for a bank whose flops span more than 650 µm
(half-perimeter), which gives 100 ps. No bank of releases 1.0 and 2.1 spans
that much (2.1's widest: 591 µm), and both rebuild bit for bit (run r27).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Synthesized cells, flops
     - 31,568, 7,131
   * - Placed cells
     - 39,710
   * - Bank gates
     - 554 (release 2.1: 538)
   * - Setup and hold slack
     - +0.608 ns (func, slow), +0.051 ns (worst)
   * - Workload power, typical corner
     - 25.38 mW (release 2.2: 25.02 mW, limit 26.5 mW)
   * - Starting utilization, synthesized netlist with scan flops
     - 53.76%
   * - Utilization of the floorplan, every cell counted
     - 54.01%, over the 54% that ``check-floorplan`` allows

The outline was sized for release 2.1's netlist, and release 2.3 keeps it
with a larger aligner. The floorplan check counts the spares and tie cells
as well (0.25 points more than the netlist), and fails by 0.01 point.
A chip that placed release 2.2 must take release 2.3 as a new macro with
the same outline and pins.

---------------------------------------------------------------
21 Releases 1.4 and 2.4: Reload After a Cut Reload Handshake
---------------------------------------------------------------

21.1 Change
~~~~~~~~~~~

Releases 1.4 and 2.4 take the core's reload request as a level (section 8),
and the update flag counts the synchronized acknowledge for one more pclk
cycle. The change is one patch for both levels (``eco14/rtl.patch``) in
``fsync_regs``, which drops the register ``reload_seen`` and adds
``ack_seen``. No other decision of the register file or the shadow
combines two separately synchronized levels: the counter events are judged
one cycle behind their synchronizers and masked across a core reset
(section 9), and the shadow has one synchronizer.

21.2 Tests
~~~~~~~~~~

The bench test ``reset_reload`` (``eco14/tb.patch``) sends the second
``rst_n`` 5 ns after a pclk edge placed at 20 offsets from -0.375 to
+0.575 ns around the load edge, and requires UPDATING to fall within
800 ns and every carrier to be locked and bonded again. The simulation has
no cell delays, so the two synchronizers never split in the bench itself.
``make eco14-reload-probe`` and ``make fsync8-eco24-reload-probe`` run the
test on copies of ``fsync_regs.sv`` with ``reload_request`` or ``cfg_ack``
0.3 ns late at its synchronizer. With ``reload_request`` late, 6 of the 20
offsets fail on releases 1.3 and 2.3 and none on releases 1.4 and 2.4
(run r33). The one-cycle stretch of the update flag is not seen by the
bench, which reads STATUS about every three pclk cycles.

21.3 Layouts
~~~~~~~~~~~~

Both releases are all-layer ECOs by the steps of release 1.1 (section 16):
release 1.4 on release 1.3's routed database (``eco14/layout.mk``) and
release 2.4 on release 2.3's (``eco14/layout24.mk``). The dropped register
is taken over in place by ``ack_seen``, which keeps its cell, place, clock
leaf and scan position, so no flop, clock leaf or chain link is added. In
release 1.4 the patch changes the loads of ``eco_update_ready``, the net
that release 1.2's metal-only change gave the unqualified update enable
beside the spare gate ``spare_registers_20``. That net is rewired, and the
wiring of release 1.2's change is not held as in release 1.3, since the
spare gate's other held pins left the router no access to it. The setup
aim of the routed repair is 0.35 ns, under which it leaves release 1.3's
cells alone. In release 2.4 synthesis of the patched RTL maps 23 register
inputs of lane 3's flywheel on other registers of equal value, so their
cones are copied too. Each cone step is proved equal to the patched
netlist, and so is each final netlist. The change is given below
(run r34).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.4 on 1.3
     - 2.4 on 2.3
   * - Changed endpoints, copied gates
     - 3, 52
     - 26, 133
   * - Cells added, removed
     - 37, 10
     - 108, 65
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets rerouted (sign-off frozen check)
     - 96
     - 323
   * - Placed cells
     - 35,486 (release 1.3: 35,459)
     - 39,753 (release 2.3: 39,710)
   * - Setup and hold slack
     - +0.453 ns (func, slow), +0.045 ns (worst)
     - +0.608 ns (func, slow), +0.051 ns (worst)
   * - Workload power, typical corner
     - 26.21 mW
     - 25.38 mW (limit 26.5 mW)

Ports, pins, outline, the placement of every kept cell and the clock tree
are release 1.3's and 2.3's. A chip built on the base layers of release
1.3 or 2.3 cannot take releases 1.4 or 2.4 on metal masks, since copied
gates stand in new places.

22 Releases 1.5 and 2.5: Carriers That Lock a Frame Apart
----------------------------------------------------------

22.1 Change
~~~~~~~~~~~

Releases 1.5 and 2.5 release a frame without a lane that dropped it whole
(section 4.2). The write stage gains the output ``past_head`` (section
3.4), and the aligner the registers ``past_head_q``, ``moving_q`` (the lane
moved its ``rd_fn`` at the last edge) and ``dropped_q`` in each lane. The
release takes ``dropped_q`` beside ``qualify_q``, so the release rule's
existing logic is unchanged. The patch of the two units serves both levels
(``eco15/rtl.patch``), and each top level has its own (``eco15/top.patch``,
``eco15/top8.patch``). The model takes the same rule
(``eco15/model.patch``), and its expected beats of every committed
scenario are unchanged at both levels.

The bounds of section 4.6 stand. A lane that counts as having passed F by
the new rule has h = F, so step 2 is unchanged, and the release still
steps F by one.

22.2 Tests
~~~~~~~~~~

The bench test ``staggered_lock`` (``eco15/tb.patch``) starts two carriers
one frame time before the others at L = 4,094, 4,093, 2,066, 3,001, 4,095,
2,067, 2,500 and 3,500, after a power-up and after a new L. In each start
one early carrier is in step with the others or one symbol ahead, and the
other two to eight symbols behind, and every carrier is once the first.
The test also lets carrier 3 join a running stream 12 symbols ahead of the
others at L = 4,094. From the second frame after the one at whose UW the
last carriers lock, every frame must carry every carrier without
``m_axis_tuser[1]`` and no DROPS count may grow. On releases 1.4 and 2.4, 7
and 8 of the 9 cases fail, and none on releases 1.5 and 2.5; the join
case passes on every release (run r36).

22.3 Layouts
~~~~~~~~~~~~

Both releases are all-layer ECOs by the steps of release 1.1 (section 16):
release 1.5 on release 1.4's routed database (``eco15/layout.mk``) and
release 2.5 on release 2.4's (``eco15/layout25.mk``). The cone step finds
the changed endpoints of the release decision behind a few change points
and copies their cones, and a proof shows the result equal to the patched
netlist. The new flops are stitched into the scan chains beside nearby
aligner registers and clocked from clk_core leaves with room, or from new
leaves, and in release 2.5 only from leaves with no bank clock gate above
them. In release 2.5 the patched synthesis again maps 23 register inputs of
lane 3's flywheel on other registers of equal value, so their cones are
copied too. Each final netlist is proved equal to its patched netlist. The
change is given below (run r37).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.5 on 1.4
     - 2.5 on 2.4
   * - Changed endpoints, change points, copied gates
     - 296, 2, 158
     - 361, 7, 334
   * - New flops, new clock leaves
     - 18, 6
     - 24, 4
   * - Cells added, removed
     - 244, 6
     - 462, 78
   * - Cells resized, moved
     - 20, 8
     - 9, 1
   * - Nets rerouted (sign-off frozen check)
     - 1,721
     - 1,158
   * - Placed cells
     - 35,724 (release 1.4: 35,486)
     - 40,137 (release 2.4: 39,753)
   * - Setup and hold slack
     - +0.316 ns (func, slow), +0.045 ns (worst)
     - +0.608 ns (func, slow), +0.051 ns (worst)
   * - Workload power, typical corner
     - 26.38 mW
     - 25.61 mW (limit 26.5 mW)

The setup slack of release 1.5 leaves 16 ps above the floor of +0.3 ns.
Its worst paths end at the qualify and join registers of the aligner,
whose cones release 1.3 copied, and run through the frame-length compare. The new term of the release rule has a register of its own, so
those cones are not copied again. Ports, pins, outline, the placement of
every kept cell but those moved by the routed repair, and the clock tree
apart from the new leaves are release 1.4's and 2.4's. A chip built on the
base layers of release 1.4 or 2.4 cannot take releases 1.5 or 2.5 on metal
masks.
