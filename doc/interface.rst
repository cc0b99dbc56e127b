.. ----------------------------------------------------------------------------
.. interface.rst  Ports, stream, registers and resets of the block
.. ----------------------------------------------------------------------------

=====================
TROFA-FSYNC Interface
=====================

-------
1 Ports
-------

TROFA-FSYNC takes N carriers of demodulated symbols on clk_core, sends
bonded frames on a 32-bit AXI4-Stream master on clk_core, and is
configured through an APB slave on pclk. N is ``NUM_CARRIERS``, which is 6
in the level ``trofa_fsync`` and 8 in the level ``trofa_fsync8``
(TROFA-FSYNC Specification, section 17). Every port is listed below.
Budgets are input and output delays outside the block, counted from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 14 46

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Clock
     - 120 MHz, from the chip clock generator
   * - ``rst_n``
     - in
     - 1
     -
     - Asynchronous
     - Core reset, low active, released on-block on clk_core
   * - ``car_data``
     - in
     - 8N
     - clk_core
     - Input 3.75 ns
     - Symbol of carrier c in bits 8c+7 to 8c
   * - ``car_valid``
     - in
     - N
     - clk_core
     - Input 3.75 ns
     - Bit c high for one cycle per symbol of carrier c
   * - ``m_axis_tdata``
     - out
     - 32
     - clk_core
     - Output 4.2 ns
     - Payload word
   * - ``m_axis_tkeep``
     - out
     - 4
     - clk_core
     - Output 4.2 ns
     - Valid bytes of the word
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - Output 4.2 ns
     - Last beat of a bonded frame
   * - ``m_axis_tuser``
     - out
     - 4
     - clk_core
     - Output 4.2 ns
     - Bit 0 first beat, bit 1 degraded bonding, bits 3 and 2 zero
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - Output 4.2 ns
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - Input 3.75 ns
     - Sink ready, used without a register (4.33 ns inside)
   * - ``pclk``
     - in
     - 1
     -
     - Clock
     - 50 MHz, asynchronous to clk_core
   * - ``presetn``
     - in
     - 1
     -
     - Asynchronous
     - Register file reset, low active, released on-block on pclk
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - Input 8 ns
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - Input 8 ns
     - Byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Input 8 ns
     - Write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - Output 8 ns
     - Read data
   * - ``pready``
     - out
     - 1
     - pclk
     - Output 8 ns
     - Transfer may complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Output 8 ns
     - Access refused
   * - ``scan_clk``
     - in
     - 1
     -
     - Clock
     - 25 MHz, mode shift only
   * - ``scan_mode``
     - in
     - 1
     -
     - Static
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     -
     - Static
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - Input 10 ns in shift, 4 ns on clk_core in func
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - Output 10 ns in shift, 4 ns on clk_core in func
     - Chain outputs; in func each carries its chain's last register and
       its value is not specified (the RTL ties them low, the stitched
       netlist drives them from the chains)

Every input except ``m_axis_tready`` goes into a register before any logic,
and every stream output comes from a register. ``m_axis_tready`` drives the
output register's load enable and the output buffer's pop directly.

----------------
2 Carrier Inputs
----------------

A symbol of carrier c is taken at a rising edge of clk_core at which
``car_valid[c]`` is high, from ``car_data[8c+7:8c]``. Symbols of one carrier
must be at least four clk_core cycles apart (30 Msym/s). Symbols that come
closer are outside this interface, and the block may lose them. Gaps of any
length are allowed. A gap longer than one frame time (4L clk_core cycles)
ends the carrier's lock, as the next sections state. The carriers are
independent of each other in phase and skew.

Each carrier carries frames of L symbols: the 16-symbol unique word, the
frame number and L-17 payload symbols. The unique word and the frame format
are given in TROFA-FSYNC Specification, section 2.

---------------
3 Stream Output
---------------

3.1 Beat Format
~~~~~~~~~~~~~~~

A beat transfers at a rising edge of clk_core at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. The fields of a beat are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Signal
     - Bits
     - Content
   * - ``m_axis_tdata``
     - 31:0
     - Payload word j of one carrier. Payload symbol 4j+k is in bits 8k+7
       to 8k. Bytes that ``m_axis_tkeep`` does not mark are 0.
   * - ``m_axis_tkeep``
     - 3:0
     - 4'b1111 in rounds 0 to W-2. The low r bits in round W-1, on every
       beat of that round. 4'b0000 on a cut word.
   * - ``m_axis_tlast``
     - 0
     - High on the last beat of the bonded frame only
   * - ``m_axis_tuser``
     - 0
     - High on the first beat of the bonded frame only
   * - ``m_axis_tuser``
     - 1
     - High on every beat of a degraded frame, whose carrier set is
       smaller than the number of enabled carriers
   * - ``m_axis_tuser``
     - 3:2
     - Always 0

W is ceil((L-17)/4) and r is (L-17) mod 4, or 4 when the remainder is 0.

3.2 Bonded Frames
~~~~~~~~~~~~~~~~~

A bonded frame holds one frame number's payload from every carrier of its
carrier set S. The set is the active carriers (enabled and locked) that
still hold that frame when it is released, and it does not change until the
frame has been sent. The frame is sent in W rounds. Round j carries word j
of every carrier in S, in carrier order with the lowest carrier first. A
bonded frame therefore has exactly W beats per carrier of S. The frame
number itself is not sent.

The stream follows the AXI4-Stream handshake (AMBA AXI4-Stream Protocol
Specification) with the rules below, which are complete for this block.

- ``m_axis_tvalid`` never waits for ``m_axis_tready``.
- Once ``m_axis_tvalid`` is high, it and every beat field hold until the
  beat transfers. Only ``rst_n`` breaks this rule (section 5).
- ``m_axis_tvalid`` may be low between beats of a frame while a round waits
  for a carrier's next word.
- While ``m_axis_tready`` is high and words are stored, one beat transfers
  per cycle, within a frame and from a frame's last beat to the next
  frame's first beat. The stream idles only while no frame is releasable
  (no frame held by every active carrier, or a resynchronization flushing
  the lanes), while the released frame's next word is not yet written,
  within the latency limit after a frame becomes releasable with none in
  drain, or, at the first release after every carrier was inactive, while
  a lane discards the frames that it stored before the released one, one
  word per cycle. ``m_axis_tready`` may fall at any edge without a beat
  being lost or repeated.
- Frames follow each other in frame-number order, except across a
  resynchronization (section 3.5). A frame that no active carrier holds is
  not sent.

The data rates, the latency limit of 36 clk_core cycles and the longest
time that ``m_axis_tready`` may stay low before frames are lost are given in
TROFA-FSYNC Specification, sections 5 and 6.

3.3 Example
~~~~~~~~~~~

The table below shows one bonded frame of carriers 0, 2 and 5, all enabled
and locked (ENABLE = 0x25). It uses L = 27 (W = 3, r = 2) to keep the table
short. That length is below the accepted range, but every L gives the same
pattern with its own W and r. The payload values are arbitrary.

.. list-table::
   :header-rows: 1

   * - Beat
     - Round
     - Carrier
     - tdata
     - tkeep
     - tuser
     - tlast
   * - 0
     - 0
     - 0
     - 0x5A49C021
     - 1111
     - 0001
     - 0
   * - 1
     - 0
     - 2
     - 0x9483C221
     - 1111
     - 0000
     - 0
   * - 2
     - 0
     - 5
     - 0xEBDAC521
     - 1111
     - 0000
     - 0
   * - 3
     - 1
     - 0
     - 0x9E8D7C6B
     - 1111
     - 0000
     - 0
   * - 4
     - 1
     - 2
     - 0xD8C7B6A5
     - 1111
     - 0000
     - 0
   * - 5
     - 1
     - 5
     - 0x2F1E0DFC
     - 1111
     - 0000
     - 0
   * - 6
     - 2
     - 0
     - 0x0000C0AF
     - 0011
     - 0000
     - 0
   * - 7
     - 2
     - 2
     - 0x0000FAE9
     - 0011
     - 0000
     - 0
   * - 8
     - 2
     - 5
     - 0x00005140
     - 0011
     - 0000
     - 1

Had carrier 2's frame been cut after its first word, beats 4 and 7 would
carry tdata 0 and tkeep 0000, and the frame would still have nine beats. Had
carrier 1 also been enabled but not locked, every beat would carry tuser
0010, and beat 0 would carry 0011.

3.4 Cut Frames and Degraded Frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier's frame is cut when its buffer fills in mid-frame or when its
symbols stop for one frame time while the frame is being written. The words
that were written go out as usual. The missing words go out in their rounds
as beats with ``m_axis_tkeep`` 0 and ``m_axis_tdata`` 0. A sink that drops
such null beats must count them first, because they hold the word positions
of that carrier. A cut does not set ``m_axis_tuser[1]``. A carrier that stops
holds the stream for up to one frame time before its empty beats go out.

A frame is degraded when fewer carriers are in its set than are enabled.
This happens when an enabled carrier is not locked, has dropped the frame,
or joined after the frame. Every beat of a degraded frame has
``m_axis_tuser[1]`` high.

3.5 Resynchronization
~~~~~~~~~~~~~~~~~~~~~

A stall of ``m_axis_tready`` that makes a carrier drop 64 frames in
succession resynchronizes the block. This is a stall 64 frame times longer
than the bound of TROFA-FSYNC Specification, section 6.2, or about 204 µs
at L = 64 with no skew. The bonded frame being
sent when it starts is completed. Every frame that is stored and not yet
sent is discarded, and frames that arrive until the buffers are empty are
dropped. The stream then resumes with the frames stored afterwards. The
first beat of each carries ``m_axis_tuser[0]`` as usual, but the number of
the first one does not follow the last frame sent before the stall and can
have any value. A sink must not count lost frames from the numbers across
this gap.

Each frame dropped at a carrier's write stage adds one to the DROPS of its
COUNT_c register, including the frames that arrive while the buffers are
emptied. The frames discarded from the buffers change no count.

Two rules of release 1.1 keep the frame numbers in each buffer within 127
of the frame being released (TROFA-FSYNC Specification, section 4.6). They
act only while ready stays low or trickles far beyond the bound of section
6.2 of that document, and never with ready high.

- A carrier whose buffer already holds a frame 64 numbers older than an
  arriving frame drops the arriving frame, even with room in its SRAM. The
  drop adds one to DROPS, like a drop for room, and counts toward the 64
  drops in succession. The frame, if the other carriers stored it, is sent
  without this carrier and with ``m_axis_tuser[1]`` high.
- A carrier that locks or is enabled while its first frame lies more than
  63 frames after the frame being released, or more than 64 before it, is
  kept out until its frames come within that range. This happens only when
  the carrier joins during a long stall. Meanwhile the other carriers' frames are sent without
  it, each with ``m_axis_tuser[1]`` high, and the frames that it stores are
  discarded without a count. It then joins at its oldest stored frame.

After a reset, a resynchronization, a loss of lock or a disable, neither
rule acts until the aligner has taken the carrier's first frame, so the
first frames after each are stored and sent whatever their numbers.

---------------
4 Register File
---------------

4.1 APB Transfers
~~~~~~~~~~~~~~~~~

The register file is an APB slave (AMBA APB Protocol Specification, APB3
signals) with zero wait states. A transfer has a setup phase (``psel``
high, ``penable`` low) and an access phase (``psel`` and ``penable``
high). It completes at the rising edge of pclk that ends an access phase
with ``pready`` high. ``pready`` is high at all times except while the
register file is in reset (section 5). A write takes effect at the
completing edge. In the access phase, ``prdata`` carries the addressed
register's value in that cycle, and ``pslverr`` is high if the access is
refused. Both are 0 outside an access phase. A read has no side effect.

``paddr`` is a byte address, and registers lie on 32-bit words. An address
whose two low bits are not 0 is an unmapped address.

4.2 Register Map
~~~~~~~~~~~~~~~~

The registers are listed below. Reset values are for N = 6. At N = 8 only
THRESHOLD1 resets to another value, 0x0E0E0E0E. STATUS resets with
UPDATING high, because a reset schedules an update that carries the reset
values to the core.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ENABLE
     - Read, write
     - 0x00000000
     - Carrier enables
   * - 0x004
     - FRAME_LEN
     - Read, write
     - 0x00000100
     - Frame length L
   * - 0x008
     - THRESHOLD0
     - Read, write
     - 0x0E0E0E0E
     - UW thresholds of carriers 0 to 3
   * - 0x00C
     - THRESHOLD1
     - Read, write
     - 0x00000E0E
     - UW thresholds of carriers 4 to 7
   * - 0x010
     - STATUS
     - Read only
     - 0x00010000
     - Lock and update status
   * - 0x020 + 4c
     - COUNT_c
     - Read, write clears
     - 0x00000000
     - Slip and drop counts of carrier c (0x020 to 0x034)

The fields are given below. Bits that are not listed read 0 and are ignored
on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 14 42

   * - Register
     - Bits
     - Field
     - Range
     - Meaning
   * - ENABLE
     - N-1:0
     - ENABLE[c]
     - 0, 1
     - 1 lets carrier c be written and bonded
   * - FRAME_LEN
     - 11:0
     - LENGTH
     - 64 to 4,095
     - Frame length L in symbols, common to all carriers
   * - THRESHOLD0
     - 4:0, 12:8, 20:16, 28:24
     - THRESHOLD[0] to [3]
     - 1 to 16
     - UW symbol matches needed for a hit, for carriers 0 to 3
   * - THRESHOLD1
     - 4:0, 12:8, 20:16, 28:24
     - THRESHOLD[4] to [7]
     - 1 to 16
     - The same for carriers 4 to 7
   * - STATUS
     - N-1:0
     - LOCKED[c]
     -
     - Carrier c's flywheel holds lock, up to three pclk cycles late
   * - STATUS
     - 16
     - UPDATING
     -
     - A configuration update is scheduled, in progress, or waiting in the
       core for a new L to apply
   * - COUNT_c
     - 15:0
     - SLIPS
     - 0 to 0xFFFF
     - Slips of carrier c, saturating
   * - COUNT_c
     - 31:16
     - DROPS
     - 0 to 0xFFFF
     - Drops of carrier c, saturating

The map keeps room for eight carriers. With N below 8, the fields, ENABLE
bits, LOCKED bits and COUNT_c registers of carriers N to 7 do not exist.
With N = 6 these are carriers 6 and 7, whose places behave as given below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Place
     - Read
     - Write
   * - ENABLE bits 7:6
     - 0
     - Ignored. The write stores bits 5:0 and schedules an update as
       usual.
   * - THRESHOLD1 bits 20:16 and 28:24
     - 0
     - Ignored and not checked. The write is accepted when THRESHOLD[4]
       and THRESHOLD[5] are 1 to 16, whatever these bits hold, including 0
       and values above 16.
   * - STATUS bits 7:6
     - 0
     - STATUS refuses every write
   * - COUNT_6 (0x038) and COUNT_7 (0x03C)
     - Unmapped. ``prdata`` is 0 and ``pslverr`` is 1.
     - Unmapped. Refused with ``pslverr``, and no counter changes.

4.3 Access Outcomes
~~~~~~~~~~~~~~~~~~~

Every access has one of the outcomes below. A refused write changes no
register and schedules no update.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Access
     - pslverr
     - Result
   * - Read of a mapped register
     - 0
     - Register value
   * - Write to ENABLE
     - 0
     - Bits N-1:0 stored, update scheduled
   * - Write to FRAME_LEN with LENGTH of 64 or more while ENABLE reads 0
     - 0
     - L stored, update scheduled
   * - Write to FRAME_LEN with LENGTH below 64
     - 1
     - Refused
   * - Write to FRAME_LEN while ENABLE is not 0
     - 1
     - Refused
   * - Write to THRESHOLDx with every existing field from 1 to 16
     - 0
     - Every existing field stored, update scheduled
   * - Write to THRESHOLDx with any existing field 0 or above 16
     - 1
     - Refused, no field changes
   * - Write to STATUS
     - 1
     - Refused
   * - Write to COUNT_c, any data
     - 0
     - SLIPS and DROPS cleared
   * - Read of an unmapped address
     - 1
     - prdata 0
   * - Write to an unmapped address
     - 1
     - Ignored

The FRAME_LEN check uses the ENABLE register as the APB reads it, not the
enables in use in the core.

4.4 Counters
~~~~~~~~~~~~

A slip is a miss of the carrier's flywheel while locked (a frame end with
no UW hit, or with a frame number other than the predicted one) or a loss
of lock because the carrier's symbols stopped for one frame time. A drop is
a frame that the carrier's write stage drops whole at its start for lack of
room, or cuts in mid-frame because its buffer is full or its symbols
stopped for one frame time, or does not start because the block is being
resynchronized (section 3.5). A carrier that stops while locked therefore
counts one slip and, if a frame was being written, one drop. Frames skipped
because the carrier was disabled or unlocked at their start change no
count, and neither do resets or the frames that a resynchronization
discards from the buffers. An event appears in its counter at most five
pclk cycles after it occurs in the core. A counter stops at 0xFFFF until it
is cleared.

At frame lengths above about 2,065 symbols a frame has more than 512 words
and does not fit in a carrier's SRAM, so it can only be stored while it is
being sent. A carrier that locks one frame ahead of the others at start-up
fills its SRAM with that frame before the frame can be released, cuts it
and counts one drop. Where its SRAM still holds that frame at the next
frame start, it drops the next frame whole and counts a second drop, and
that frame is sent without it, with ``m_axis_tuser[1]`` high. Every later
frame carries every carrier. A carrier that joins a running stream ahead
of the others can make them cut the frame that they hold, and drop the
next one in the same way. These are drops as defined above, not faults.

4.5 Configuration Updates
~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted write to ENABLE, FRAME_LEN, THRESHOLD0 or THRESHOLD1 changes the
register at once, and an update carries ENABLE, FRAME_LEN and all thresholds
together into the core. STATUS.UPDATING reads 1 from the cycle after the
write until the core uses the new values. New thresholds apply from the
correlator's next word. A new enable applies at the carrier's next frame
start. A carrier enabled in mid-frame starts writing at its next frame. A
carrier disabled in mid-frame finishes writing the frame in progress and
writes no more. It leaves every frame released after the disable reaches
the core, so its frames that are not being sent are discarded.

A new L is held in the core until every carrier has stopped, the frame
being sent has ended and every buffer is empty. Carriers are held disabled
in the core while it waits, so the sequence of clearing ENABLE and writing
FRAME_LEN at once is safe. The new L then applies, every carrier searches
for lock again, and the enables in ENABLE apply. STATUS.UPDATING stays 1
until then. A write of the L in use is no new L. Nothing is held and lock
is kept.

--------
5 Resets
--------

``rst_n`` resets the core (clk_core and both divided clocks). ``presetn``
resets the register file. Each is asserted asynchronously and released on
the block. The minimum lengths are 8 clk_core cycles (66.7 ns) for
``rst_n`` and 3 pclk cycles (60 ns) for ``presetn``, and two pulses need
no spacing. After each ``rst_n`` the core reloads the registers, also when
the pulse cuts the reload of the one before. No port accepts a transfer
while the logic behind it is in reset. What each reset shows at the
ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Carrier inputs
     - Ignored while ``rst_n`` is low and for the next two clk_core edges
     - Taken as usual
   * - Stream outputs
     - All 0 asynchronously, at any point of a cycle
     - Unchanged. Beats continue until the cleared enables reach the core.
   * - ``pready``
     - 1
     - 0 asynchronously. High again at the third pclk edge after
       ``presetn`` rises.
   * - Registers
     - Unchanged
     - Reset values
   * - Counters
     - Unchanged, no count from the reset
     - 0, no count from the reset
   * - STATUS.LOCKED
     - 0 within three pclk cycles, then set as carriers lock again
     - 0 until the fourth pclk edge after ``presetn`` rises, then the
       core's lock state
   * - STATUS.UPDATING
     - 1 until the core has reloaded the registers
     - 1 until the reset values have reached the core
   * - Carriers
     - Search for lock at once. Writing and bonding resume once the reload
       has landed
     - Each stops at its next frame start once the cleared enables arrive

When ``rst_n`` asserts in mid-frame, ``m_axis_tvalid`` falls and the
packet in flight ends without ``m_axis_tlast``. The sink must not take a
beat in a cycle in which ``rst_n`` is low and must drop the partial packet.
The first beat after the reset is the first beat of a frame, with
``m_axis_tuser[0]`` high.

When ``presetn`` asserts during an APB transfer that has not completed,
the transfer has no effect. A configuration handshake cut by ``presetn``
leaves the core with either its previous configuration or the whole set
that the handshake carried, never a mix, and the reset values follow once
the handshake after the release has ended (TROFA-FSYNC Specification,
section 8, gives each phase). Releases 1.1 and 2.1 break this rule: a
``presetn`` that starts while the core loads can hand it a mix of the
carried set and the reset values (section 8).

An APB access may start in the first cycle after either reset. After
``rst_n`` it completes with no wait state and sees the values above. After
``presetn`` its access phase is extended with ``pready`` low until
``pready`` rises, and then it completes as usual against the reset values.

When both resets are applied, in any order and with any overlap, the block
starts as from power-up. The carriers stay disabled until ENABLE is written.

Either reset may be asserted and released while its clock is stopped, as at
power-up. The stream outputs and ``pready`` clear when the reset is
asserted, with no clock edge. The block leaves reset only at the clock edges
after the release. ``m_axis_tvalid`` stays low, and ``pready`` rises at
the third pclk rising edge after ``presetn`` rises, however late pclk
starts. The minimum lengths count only cycles in which both clocks run.
``rst_n`` and ``presetn`` applied together may both be released before
either clock starts.

----------------------------------
6 Timing Set by the Divided Clocks
----------------------------------

The correlators and flywheels run on clk_div4 and the write stages on
clk_div2, both gated from clk_core (TROFA-FSYNC Specification, section 7.2).
Their phase to clk_core is fixed by the release of ``rst_n``, and it sets
the clk_core edge of the port events below exactly. Edges are counted from
edge 1, the first rising edge of clk_core at which ``rst_n`` is sampled
high. clk_div2 then rises with edges 6, 8, 10 and so on, and clk_div4 with
edges 8, 12, 16 and so on. A symbol taken at edge e reaches the divided
clocks at their first edge at or after e + 2.

The edges at which a frame's first beat transfers are given below, with
symbols exactly four cycles apart and ``m_axis_tready`` high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - First beat transfers at
   * - Carrier 0 sends the last UW of the frame's set, and its last UW
       symbol is taken at edge u. Nothing else holds the frame.
     - Edge b + 9, where b is the first clk_div2 edge at or after u + 22.
       This is u + 31 or u + 32.
   * - A locked carrier's symbols stop after the last symbol of frame F,
       taken at edge e. The release of F+1 waits only for that carrier.
     - Edge d + 4L + 13, where d is the first clk_div4 edge at or after
       e + 2

In the second case the flywheel counts L clk_div4 cycles from edge d
without a symbol and drops lock at edge d + 4(L+1). F+1 is released
without the stopped carrier, and its beats carry ``m_axis_tuser[1]`` while
the carrier stays enabled. The carrier counts one slip and no drop.

The testbench checks these edges in the case below, at L = 64. Carrier c
takes its first symbol at edge 64 + p(c), with p = 0, 1, 2, 3, 1, 3 for
carriers 0 to 5. Carrier 0 starts with a UW, and carriers 1 to 5 lead it by
2, 4, 6, 3 and 1 symbols. After frames 12, 22, 32 and 42, carriers 0, 1, 2
and 3 stop in turn, each in another phase of clk_div4, and each sends again
and is bonded again before the next one stops.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Frame
     - Case
     - Symbol at edge
     - First beat at edge
   * - 6
     - Carrier 0 last, its last UW symbol
     - 1,660
     - 1,691
   * - 7
     - Carrier 0 last, its last UW symbol
     - 1,916
     - 1,947
   * - 13
     - Carrier 0 stopped, its last symbol of frame 12
     - 3,388
     - 3,661
   * - 23
     - Carrier 1 stopped, its last symbol of frame 22
     - 5,941
     - 6,213
   * - 33
     - Carrier 2 stopped, its last symbol of frame 32
     - 8,494
     - 8,765
   * - 43
     - Carrier 3 stopped, its last symbol of frame 42
     - 11,047
     - 11,321

A divider started in any other phase moves the first two beats, the last
four, or both.

--------------------
7 Requests That Meet
--------------------

Where two requests meet on one register, counter or resource, the outcome
is given below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A slip or drop of carrier c and a write to COUNT_c in one pclk cycle
     - The clear happens first and the event is counted after it, so the
       count reads 1
   * - A slip and a drop of one carrier in one pclk cycle
     - Both are counted
   * - An event on a counter at 0xFFFF
     - The counter stays at 0xFFFF
   * - An event counted at the edge that completes a read of COUNT_c
     - The read returns the count before the event
   * - A write to FRAME_LEN while a carrier is enabled
     - Refused with ``pslverr``, L unchanged
   * - A write to FRAME_LEN in the access right after ENABLE is written 0
     - Accepted. The core holds the new L until the carriers have stopped
       and the buffers are empty
   * - Writes during a configuration update
     - Each is accepted and stored. One more update follows the current
       one, and the core ends with the newest values
   * - A write and the core's reload request after ``rst_n``
     - The order is free. A write whose update the core has not yet taken
       serves the request, otherwise one more update follows. Each update
       carries the registers' current values
   * - An enable change while its carrier is in mid-frame
     - The write stage takes it at the carrier's next frame start. A
       disable removes the carrier from every frame released after it
       reaches the core, and a frame already being sent keeps its carrier
       set
   * - Lock loss of a carrier whose frame is being sent
     - The frame is sent with that carrier. Words that are not written are
       cut and sent as null beats. Later frames leave the carrier out
   * - A carrier that becomes active while a frame waits for release
     - The release waits until the carrier has published its first frame,
       at most one frame time
   * - A threshold write while a carrier is locked
     - Applies from the next word. Lock is kept unless misses follow
   * - ``m_axis_tready`` falling while reads are in flight
     - The output buffer takes every beat in flight. No beat is lost or
       repeated
   * - ``rst_n`` during a beat, in any phase of the cycle
     - The outputs clear at once. The beat counts as not transferred
   * - ``presetn`` during an APB transfer
     - The transfer has no effect
   * - ``presetn`` during a configuration handshake
     - The core keeps a whole configuration set, and the reset values
       follow
   * - ``rst_n`` and ``presetn`` released in either order
     - The order is free. The core stays disabled until a handshake after
       both releases has landed
   * - The final round of a frame
     - Every beat of the round has the same partial keep (low r bits), not
       only the last beat

-------------------
8 Known Limitations
-------------------

Releases 1.3 and 2.3 have no known limitation. Releases 1.2 and 2.2, and
every earlier release, break the rule of section 3.2 between frames. After
``m_axis_tready`` has been low and frames are stored, the stream idles for
3 to 5 cycles between a frame's last beat and the next frame's first beat,
while the next frame is stored in every lane, because the aligner decides
the next release only after the drained frame has ended. The loss is given
below for skews of 0 to 95 symbols and ``m_axis_tready`` low for 4,096
cycles (TROFA-FSYNC run r22).

.. list-table::
   :header-rows: 1

   * - Carriers
     - L
     - Idle cycles between frames
     - Drain rate lost
   * - 8
     - 256
     - 3 to 5
     - 0.97%
   * - 8
     - 64
     - 3 to 5
     - 4.88%
   * - 6
     - 256
     - 3 to 5
     - 1.28%
   * - 6
     - 64
     - 3 to 5
     - 6.38%

After a stall past the buffers' capacity, when every lane has cut a frame
and dropped the next ones, the first boundary idles 8 cycles. With
``m_axis_tready`` held high the drain is idle about half of the time at full
rate and the gaps cost nothing. Releases 1.3 and 2.3 remove them
(TROFA-FSYNC Specification, section 20).
