.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

=================================
TROFA-FSYNC Integration Notes
=================================

The block is delivered as the hard macro ``trofa_fsync``, built flat with
six carriers (``NUM_CARRIERS`` = 6) in IHP SG13G2. It uses Metal1 to
TopMetal1 and leaves TopMetal2 to the chip. clk_core runs at 120 MHz and
pclk at 50 MHz, and scan_clk drives every flop in scan shift. This is
release 1.5, an all-layer ECO on the routed layout of release 1.4, itself
an all-layer ECO on release 1.3 and that on release 1.2, which is a
metal-only change on release 1.1, an ECO on release 1.0 (TROFA-FSYNC
Specification, sections 16, 19, 20, 21 and 22). Its pins and outline are
those of release 1.0. The figures are those of the release-1.1 layout in
run r11, whose sign-off run ended with SIGNOFF PASS in both modes at every
corner, and releases 1.2 to 1.5 keep them unless section 8 says otherwise.
The eight-carrier macro ``trofa_fsync8``, at release 2.5, is described in
section 10.

.. figure:: layout.png
   :width: 100%

   Final layout of release 1.5, north up. The ECOs of releases 1.1 to 1.5
   keep every cell of release 1.0 in place but the few that they resize or
   move and the gates that they remove. The carrier pins (west) and the
   stream pins (east) are green, and the APB pins (north) and the clock,
   reset and scan pins (south) are red. The six SRAMs stand in two columns
   of three.

-----------
1 Hand-Off
-----------

1.1 Views
~~~~~~~~~

``make handoff`` writes every view into ``build/handoff/`` from the
release-1.5 layout (``build/eco15/results/eco_final.*``, written by
``make eco15-layout``). It reads the layout as it
stands and fails when a file of it is missing, so it never starts a layout
run. ``make handoff-views`` copies the small views into ``handoff/``, where
they are committed. The sign-off command compares the committed views with
a new build, with Liberty figures allowed to differ by 1% or 0.5 ps.
``make handoff-checksums`` writes the SHA-256 sums of the GDS, the netlists
and the SPEF files into ``build/handoff/trofa_fsync.sha256`` for the release
record. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - File
     - Committed
     - Content
   * - ``trofa_fsync.gds``
     - No
     - Final layout with fillers, SRAMs and cells merged
   * - ``trofa_fsync.lef``
     - Yes
     - Abstract: size, pins on their layers, the TopMetal1 straps as pins
       ``VDD`` and ``VSS``, obstructions over the whole block on Metal1 to
       TopMetal1
   * - ``trofa_fsync_<mode>_<corner>.lib``
     - Yes
     - Timing model of modes ``func`` and ``shift`` at each corner
       (section 7)
   * - ``trofa_fsync.v``
     - No
     - Final netlist with the scan chains
   * - ``trofa_fsync_power.v``
     - No
     - Final netlist with the supply pins of every cell, fillers, decaps and
       antenna diodes included, for the chip's LVS
   * - ``trofa_fsync_<corner>.spef``
     - No
     - Parasitics of each corner
   * - ``trofa_fsync_<mode>_<corner>.sdc``
     - Yes
     - Constraints of modes ``func`` and ``shift`` at each corner, with the
       port delays as numbers (section 7.2)
   * - ``insertion_delay.txt``
     - Yes
     - Clock insertion delay per domain at the slow and fast corners

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` of the kit. The SRAM's fast view, which is characterized
at -55 °C, stands for the fast corner. Each committed view names its
generator on its first lines.

1.2 Outline
~~~~~~~~~~~

The outline is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - Die
     - 2,061.12 x 1,375.92 µm (2.836 mm²)
     - run r07
   * - Core
     - 2,040.96 x 1,360.80 µm, inset 10.08 µm west and east and 7.56 µm
       south and north
     - run r07
   * - SRAMs
     - Six ``RM_IHPSG13_2P_512x32_c2_bm_bist``, two columns of three
     - specification, section 11

-------
2 Pins
-------

Signal pins sit on the die edge, 0.2 µm wide and 0.72 µm deep. West and
east pins are on Metal3, north and south pins on Metal2. Their groups are
placed as given below, with the spans of pin centres in run r07. The exact
coordinates are those of the committed LEF.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 29 16

   * - Edge
     - Ports, in order
     - Layer
     - Placement
     - Span
   * - West
     - ``car_data[8c+7:8c]``, then ``car_valid[c]``, for c = 0 to 5
     - Metal3
     - In carrier order from the north, 2.4 µm apart, each carrier centred
       in its lane's band of its channel's height
     - y = 276.36 to 1,099.56 µm
   * - East
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - Metal3
     - From north to south, bit 0 first, 4.8 µm apart, centred on the die
       height
     - y = 587.16 to 788.76 µm
   * - North
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - Metal2
     - From west to east, bit 0 first, at most 4.8 µm apart, from 20 µm
       east of the SRAM array's halo
     - x = 1,521.12 to 1,914.72 µm
   * - South
     - ``clk_core``, ``scan_clk``, ``scan_mode``, ``rst_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - 4.8 µm apart, eastwards from ``clk_core``, which lies 40 µm east of
       the SRAM array, below the clock split point
     - x = 1,521.12 to 1,617.12 µm

The first cell behind every signal pin lies within 35 µm of the pin, except
behind the static ``scan_en``, whose first cell is 0.42 mm away (run r07).
The load of each input is its pin capacitance in the timing models, which
is that cell and the wire to it. ``m_axis_tuser[3:2]`` are tied low, and
``pwdata`` bits 15 to 13, 23 to 21 and 31 to 29 reach no register.

------------
3 Clocks
------------

3.1 Clock Pins
~~~~~~~~~~~~~~

The chip supplies clk_core (120 MHz, shared with the demodulators and the
decoder), pclk (50 MHz, asynchronous to clk_core) and, for scan shift,
scan_clk (25 MHz). clk_div2 and clk_div4 are made on the block by clock
gates from clk_core and leave it on no pin. The clk_core pin feeds the scan
clock mux and the root buffer beside it, and one trunk climbs to the split
point east of the array, where the clk_core, clk_div2 and clk_div4 branches
start from three clock gates of one cell. pclk enters through its own scan
clock mux at the north edge.

3.2 Insertion Delay
~~~~~~~~~~~~~~~~~~~

The chip balances the clk_core pin against the neighbours' trees with the
insertion delays below, which are the late arrivals at every flop, latch and
SRAM clock pin from the block's pin, with extracted parasitics and the 5%
derate. The specification allows at most 2.7 ns at the slow corner from the
clk_core pin to every such pin, divided clocks included.
``insertion_delay.txt`` holds the figures of the layout that it comes from.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock pin
     - Sinks
     - Slow (ns)
     - Fast (ns)
   * - clk_core
     - clk_core
     - 2,274
     - 1.454 to 1.794
     - 0.622 to 0.780
   * - clk_div2
     - clk_core
     - 1,346
     - 1.655 to 1.771
     - 0.725 to 0.785
   * - clk_div4
     - clk_core
     - 1,406
     - 1.595 to 1.662
     - 0.704 to 0.743
   * - pclk
     - pclk
     - 411
     - 0.945 to 0.977
     - 0.413 to 0.444
   * - scan_clk (mode shift)
     - scan_clk
     - 5,437
     - 1.751 to 2.091
     - 0.711 to 0.894

The figures are those of run r11. The six new clk_core sinks of release 1.1
are the flops ``u_aligner.far_q``. The timing models give the insertion of
clk_core, over its three domains, and of pclk as the clock pins' minimum
and maximum clock tree paths, without derate and as a function of the slew
at the pin.

3.3 Divided Clocks
~~~~~~~~~~~~~~~~~~

clk_div2 and clk_div4 rise on clk_core rising edges, one clock gate later,
and start in a fixed phase. The first clk_div2 edge is the sixth and the
first clk_div4 edge the eighth clk_core rising edge after ``rst_n`` rises.
After a scan shift they are the fourth and the sixth clk_core rising edge
after ``scan_mode`` falls. ``make divided-clocks`` checks this on the final
netlist from every state that the divider and the reset synchronizers can
hold when a reset or a shift starts, and measures the skew between clk_core
and each divided clock at the crossing registers, with the results below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_core to clk_div2
     - -0.073 to 0.098
     - -0.040 to 0.068
     - -0.033 to 0.063
   * - clk_core to clk_div4
     - -0.163 to 0.008
     - -0.100 to 0.000
     - -0.067 to 0.013
   * - clk_div2 to clk_core
     - -0.091 to 0.049
     - -0.064 to 0.042
     - -0.053 to 0.032
   * - clk_div4 to clk_core
     - 0.032 to 0.116
     - 0.013 to 0.066
     - -0.002 to 0.037

The skew is the capture clock's arrival less the launch clock's, over every
pair of registers with a timed path, from run r11. The clk_core to clk_div2
crossing has 46,056 such pairs, against 38,874 in release 1.0, for the new
paths of ``rd_fn`` and ``rd_known`` into the write stages. The limit is 0.6 ns. In
the same run the divided clocks started in the stated phase in all 22 reset
trials and all 24 scan-shift trials.

-----------------------
4 Resets and Start-Up
-----------------------

Both resets are asserted asynchronously and released synchronously on the
block. ``rst_n`` clears the clk_core, clk_div2 and clk_div4 logic and the
divider, and ``presetn`` clears the register file. The minimum lengths are
given below. They count only cycles in which the clocks run, and a reset
applied alone must last until both clocks have run that long, because the
other side must see it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum
     - Cycles
   * - ``rst_n``
     - 66.7 ns
     - 8 clk_core cycles, which cover 3 pclk cycles
   * - ``presetn``
     - 60 ns
     - 3 pclk cycles, with clk_core running

At power-up both resets are asserted together. Each side is then cleared
by its own reset, so both may be released before either clock starts, and
the clocks may start in either order. The stream outputs are 0 and
``pready`` is low from the moment a reset is asserted. ``core_rst_n`` rises
at the second clk_core edge at which ``rst_n`` is high, and ``pready`` at
the third pclk edge after ``presetn`` rises. After both resets the
registers hold their reset values with every carrier disabled. Software
writes FRAME_LEN and the thresholds and then ENABLE, and polls
STATUS.UPDATING until the core has taken them.

``rst_n`` alone clears the core, whose shadow then holds the register
reset values (every carrier disabled, thresholds 14, L 256). The core
requests a reload at once, the register file runs one handshake with its
current values, and the carriers stay disabled until it lands. STATUS.UPDATING is high meanwhile.
Register values and counters are kept. When ``rst_n`` asserts in
mid-frame, ``m_axis_tvalid`` falls and the packet in flight ends without
``m_axis_tlast``, so the sink must drop it.

``presetn`` alone returns the registers to their reset values, and one
handshake carries them to the core. Traffic continues until the disabled
enables reach the core, and each lane then stops at its next frame start.
The interface description, section on resets, gives what each reset shows
at every port.

-------
5 Scan
-------

5.1 Chains
~~~~~~~~~~

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Each chain takes
the pclk, clk_div4, clk_div2 and clk_core registers in that order and ends
on a clk_core register. A lockup latch (``sg13g2_dllrq_1``) sits at each
change of branch, three per chain. The two divider flops, the two flops of
the divider clear synchronizer and the two flops of each reset synchronizer
are off the chains. The six flops added by release 1.1 sit inside chains of
their own clock branch, so every chain keeps its ends. The chain lengths of
run r11 are given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan flops in all
     - 5,393
   * - Chain length, shortest to longest
     - 672 to 676
   * - Lockup latches
     - 24

5.2 Protocol
~~~~~~~~~~~~

``scan_mode`` and ``scan_en`` are static within a mode. Both are 0 in func
and 1 in shift. In shift the clock muxes select scan_clk for the clk_core
and pclk roots, the divider gates are held open, the reset synchronizers are
bypassed and the SRAMs' memory enables are held low. A shift runs as
follows.

1. Hold ``rst_n`` and ``presetn`` high. In shift they reach the flops
   directly, and a low reset holds the chains cleared.
2. Raise ``scan_mode`` and ``scan_en``. clk_core and pclk may keep running.
3. Shift with scan_clk at 25 MHz at most. ``scan_in`` is taken on the rising
   edge of scan_clk and ``scan_out`` changes after it. The shift SDC gives
   each port 10 ns outside the block, counted from the mean scan_clk arrival
   at the block's registers.
4. Lower ``scan_en``, then lower ``scan_mode`` while clk_core is low. The
   root clock mux switches without a glitch filter, so a fall while
   clk_core is high makes a false edge on every branch.

In func, ``scan_in`` and ``scan_out`` are budgeted at 4 ns against clk_core,
because the chain ends are functional registers. The head of every chain is
a pclk register, so ``scan_in`` crosses from clk_core to pclk in func, and
the block's SDC bounds that path by the same 8.333 ns maximum delay as
every other crossing between the two.

In shift, the stream outputs, ``prdata``, ``pready`` and ``pslverr`` follow
the registers on the chains and toggle, so the chip must take no beat and
end no APB transfer while ``scan_mode`` is high. The carrier inputs,
``m_axis_tready`` and the APB inputs are not read in shift. The SRAM
contents are not changed by a shift.

--------
6 Power
--------

6.1 Supply Pins
~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the whole core
height, which are the block's supply pins. The block draws no TopMetal2. The
straps are given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 10.0 µm
   * - Pitch of each net
     - 100.0 µm
   * - First ``VDD`` strap, centre
     - 40.0 µm east of the core's west edge
   * - ``VSS`` straps, centre
     - 50.0 µm east of each ``VDD`` strap
   * - Straps of each net
     - 21 ``VDD`` and 20 ``VSS``

The chip's TopMetal2 grid runs horizontally across the block, and every
crossing of a TopMetal2 stripe with a strap of its own net takes TopVia2
vias. The straps run the whole core height, so a horizontal stripe at any
height meets every strap of its net, and the chip's TopMetal2 pitch is free.
The obstruction of the abstract covers TopMetal1 outside the straps, so no
chip wire may use TopMetal1 over the block.

6.2 Static IR Drop and Power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail, which in a chip is
shared out between the block and the chip grid above it, since the drops
add. The block's share is measured by the sign-off command on the routed
layout at the typical corner (1.2 V), with the power of the testbench's
sustained workload, every carrier at full rate, and with each rail fed
along the whole length of its TopMetal1 straps. The figures are given
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Power on the workload, typical corner
     - 25.6 mW
     - run r11
   * - Static IR drop, VDD
     - 0.051% (0.609 mV)
     - run r11
   * - Static IR drop, VSS
     - 0.038% (0.455 mV)
     - run r11

The chip grid's own drop to the straps comes on top of these figures.

-----------------------------------
7 Timing Models and Constraints
-----------------------------------

7.1 Timing Models
~~~~~~~~~~~~~~~~~

Each Liberty file holds the cell ``trofa_fsync`` in one mode at one corner,
written from the final layout with its extracted parasitics and that mode's
constraints, in a session with that corner's libraries alone. A model of
mode func holds the setup and hold
of the carrier inputs and ``m_axis_tready`` against clk_core, the
clock-to-output delays of the stream outputs, the setup and hold of the APB
inputs and the clock-to-output delays of the APB outputs against pclk, and
clk_core and pclk as clock pins with their minimum period, pulse width and
insertion. Each clock-to-output arc comes twice, and the group with an
``sdf_cond`` holds the early delays, which a timer takes for hold.

The setup and hold tables already carry the block's 5% OCV, because they
were computed with the derate on the block's own data and clock paths. The
delays, those of the clock tree paths included, are nominal. The chip
therefore derates the block instance's delays as it derates cells
(``set_timing_derate -cell_delay``), and must not derate its timing checks.

In a model of mode func, the scan ports, ``rst_n`` and ``presetn`` are
timed in the block by exceptions that the model leaves out, so their arcs
are not to be used. A model of mode shift (release 1.1) has scan_clk as its
only clock pin, with every data input, ``rst_n``, ``presetn`` and
``scan_in`` timed against it and every output, ``scan_out`` included,
launched by it. clk_core, pclk, ``scan_mode`` and ``scan_en`` are held by
the shift constraints and carry no arc. The chip's scan timing takes the
shift models with the hand-off SDC of mode shift.

``make check-models`` compares each model with the block's own timing at
the slow and fast corners, in both modes. The block is timed flat with its
final netlist, the parasitics of the sign-off extraction and the mode's own
SDC, as the sign-off command times it. The model is timed as the only
instance of a netlist, with the hand-off SDC of its mode and corner. The
worst setup and hold slack of every carrier, ``m_axis_tready``, stream and
APB port, and in mode shift also of the resets and scan ports, must agree
within 20 ps, which is less than half the hold uncertainty of 50 ps. The
results are given below.

.. list-table::
   :header-rows: 1

   * - Ports
     - func, slow (ps)
     - func, fast (ps)
     - shift, slow (ps)
     - shift, fast (ps)
   * - Carrier inputs, setup and hold
     - +4.7
     - +1.6
     - +3.6
     - +2.1
   * - ``m_axis_tready``, setup and hold
     - +4.7
     - +1.1
     - +2.1
     - +1.4
   * - Stream outputs
     - +3.1
     - -0.8
     - +3.0
     - +1.9
   * - APB inputs and outputs
     - +5.2
     - +2.1
     - +4.3
     - +1.3
   * - ``rst_n``, ``presetn``
     - not in the model
     - not in the model
     - +5.3
     - +1.6
   * - ``scan_in``, ``scan_out``
     - not in the model
     - not in the model
     - +4.8
     - +1.7

The figures are those of run r11. Each is the model's slack less the
block's, at the port and check of its row where it is largest in size. A
model gives the chip's driver the whole pin capacitance as one load, while
the block's timing sees the resistance of the wire behind the pin. A wire
of over a millimetre from a pin to its first buffer makes the model later
by some tens of picoseconds, which is why every port buffer stands at its
pin (section 2).

7.2 Constraints
~~~~~~~~~~~~~~~

The block's own SDC counts every port delay from the mean clock arrival at
that port's registers, through a helper of the sign-off installation. The
hand-off SDC of each mode and corner holds the same constraints with those
delays as numbers against the clock at its pin, and reads in any SDC timer.
Its header gives the early and late arrival of the register that stands
for the mean. ``make check-models`` also times the flat block with the
hand-off SDC of each mode, and every port slack must equal that of the
block's own SDC within 1 ps. In run r11 they differed by at most 0.5 ps.

The budgets are given below. The chip's registers that drive or take these
ports must be clocked at the mean arrival of the block's port registers,
which the insertion delays of section 3.2 bound.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - func
     - shift
   * - ``car_data``, ``car_valid``, ``m_axis_tready``
     - clk_core
     - Input 3.75 ns
     - Input 10 ns (scan_clk)
   * - Stream outputs
     - clk_core
     - Output 4.2 ns
     - Output 10 ns (scan_clk)
   * - APB inputs and outputs
     - pclk
     - 8 ns each way
     - 10 ns each way (scan_clk)
   * - ``scan_in``, ``scan_out``
     - clk_core in func
     - 4 ns each way
     - 10 ns each way (scan_clk)

The SPEF files are those of the sign-off extraction, with the nominal
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.
A chip that times the block flat reads the final netlist with the SPEF and
the hand-off SDC of each corner.

------------------------------------
8 Spare Cells and Metal-Only Changes
------------------------------------

Release 1.1 carries 320 spare gates for metal-only changes after tape-out.
They stand in 16 clusters of 20 gates, named
``spare_<cluster>_<n>``, with their inputs tied low through the cluster's
own tie cells (``spare_<cluster>_tie_<n>``, ``sg13g2_tielo``, at most
eight inputs each) and their outputs open. They are marked dont_touch in
the layout flow. Each cluster holds the gates below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_inv_1``
     - 4
     - Inversion, polarity fixes
   * - ``sg13g2_buf_1``
     - 3
     - Delay on a hold path, a repeater on a long new wire
   * - ``sg13g2_nand2_1``
     - 4
     - Gating, and-or logic in two levels
   * - ``sg13g2_nor2_1``
     - 3
     - Gating, or-and logic in two levels
   * - ``sg13g2_xor2_1``
     - 2
     - Compares, a conditional inversion
   * - ``sg13g2_mux2_1``
     - 2
     - A select, a forced value under a control bit
   * - ``sg13g2_a21o_1``
     - 2
     - An and-or term in one cell

The clusters and their places are listed below. The clusters of a lane sit
at the centres of the west and east halves of that lane's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cluster
     - Place
   * - ``lane_<c>_west``, ``lane_<c>_east``
     - Channel of lane c, west and east halves (12 clusters)
   * - ``aligner_south``, ``aligner_north``
     - Aligner region, south and north halves
   * - ``registers``
     - Register file, north-east corner
   * - ``clock_split``
     - Beside the clock split gates, east of the SRAM array

No flop is more than 419 µm (Manhattan) from its nearest cluster in the
layout of run r09. There is no spare flop, because a spare flop would sit on
no scan chain and get no scan clock in mode shift. A change that needs new
state therefore needs new cells, not a metal-only change.

A metal-only change keeps every cell, fill cell and tie cell in place and
changes wires and vias only. No release has reached tape-out. Release 1.2
(and 2.2 of ``trofa_fsync8``) is a metal-only change because its fix fits
the spares, and it is the first use of the procedure below. Release 1.3
adds flops to the aligner, which no spare can supply, so a chip built on
the base layers of release 1.1 or 1.2 cannot take it on metal masks, and
it needs a full mask set (section 8.1), as do releases 1.4 and 2.4
(section 8.2) and 1.5 and 2.5 (section 8.3). The router rips up neighbouring wires on
any layer and moves clock trunks, whatever their wire type, so the changed
nets are routed in a session of their own. The procedure, scripted in
``flow/metal_eco.mk`` and run by ``make eco12-layout`` and ``make
fsync8-eco22-layout``, is given below.

1. Choose spares from the cluster nearest the logic to be changed, and
   keep a buffer spare in reserve for each new wire of more than about
   300 µm, since every spare has drive strength 1. A spare's output drives
   existing buffering, never many loads.
2. On the released database, take each used input off its tie net and
   connect it to its new net, and move the pins that change net. A tie
   cell left with fewer loads stays in place. Write the DEF.
3. Cut the old wires. A net that loses pins keeps its wires and loses only
   the vias onto those pins. A wire that ended on such a via is drawn back
   by 0.7 µm, where at least 0.72 µm of it stays for the minimum area, so
   that the pin can be reached again.
4. Route in a separate session read from that DEF. Every other net is made
   special, with its wires near the change held as special wires. A net
   that gains a pin keeps its wires, held on a stand-in net, and the router
   draws only a branch from the new pin to the net's nearest old pin. A new
   net is routed whole. The router is limited to Metal1 and Metal2 first,
   and only if that leaves a violation to Metal3, then Metal4. The route
   fails on any violation but those between a branched net's old wires,
   its pins and its branch, which are one net in the layout.
5. Splice the router's wiring of the changed nets into the cut DEF, read it
   into a new database, check the antennas (a fault is mended by a layer
   jumper, since a diode is a new cell) and write the final views and GDS
   with the flow's final report.
6. Compare the GDS with the released one layer by layer
   (``scripts/mask_diff.py``), which gives the masks to be made, and sign
   off with a configuration whose ``[frozen]`` table names the released
   database as its start, keeps ``base_layers``, ``placement``,
   ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and
   lists every layer above the changed ones. Its count of rerouted nets
   must equal the nets changed.

Releases 1.2 and 2.2 made the change of TROFA-FSYNC Specification, section
19, this way, with spare ``spare_registers_20`` of the register-file
cluster at each level. For the chip, the LEF, the SDC and the insertion
tables are those of releases 1.1 and 2.1. The Liberty views differ by up
to 0.04 ns in the pclk minimum period and some pclk-to-output arcs. The
netlist, the parasitics and the GDS are new, and the GDS differs from
release 1.1's or 2.1's on the Metal1, Via1 and Metal2 masks alone.

8.1 Releases 1.3 and 2.3
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.3 and 2.3 drain stored frames back to back (TROFA-FSYNC
Specification, section 20). They add flops to the aligner, so they need a
full mask set: a chip built on the base layers of release 1.1 or 1.2, or
2.1 or 2.2, cannot take them on metal masks. Ports, pins, outline and the
function at the ports are unchanged, except that the stream no longer
idles between stored frames. What changed for the chip is given below
(runs r27 and r28).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``trofa_fsync`` 1.3
     - ``trofa_fsync8`` 2.3
   * - Layout
     - ECO on release 1.2: cells kept in place, 3,444 added, 1,398
       removed, 55 resized, 22 moved
     - New layout in release 2.2's outline, pins, SRAM places, clock root
       and spare clusters
   * - LEF
     - Unchanged
     - Same outline and pins, new obstructions
   * - Placed cells
     - 35,459 (33,413)
     - 39,710 (37,144)
   * - clk_core insertion, func, slow
     - 1.455 to 1.811 ns (1.454 to 1.794)
     - 1.749 to 2.003 ns (1.805 to 2.087)
   * - scan_clk insertion, shift, slow
     - 1.752 to 2.108 ns (1.751 to 2.091)
     - 2.054 to 2.424 ns (2.094 to 2.414)
   * - Scan chains
     - 8 chains of 674 to 702 flops
     - 8 chains of 890 or 891 flops
   * - Bank clock gates
     - None
     - 554 (538)
   * - Workload power, typical corner
     - 26.21 mW (25.63)
     - 25.38 mW (25.02)
   * - Setup and hold slack, sign-off
     - +0.453 ns, +0.045 ns
     - +0.608 ns, +0.051 ns

Figures in parentheses are those of releases 1.2 and 2.2. The Liberty
views, SDC files and insertion tables are new at both levels, and the
netlists, parasitics and GDS follow the new layouts. The SDC's clk_core
reference latency of ``trofa_fsync`` moved by 12 ps.

8.2 Releases 1.4 and 2.4
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 2.4 reload the registers after every ``rst_n``, also when
a second reset cuts the reload of the first (TROFA-FSYNC Specification,
section 21). They copy gates into the layouts of releases 1.3 and 2.3, so
a chip built on the base layers of those releases cannot take them on
metal masks. Ports, pins, outline, the place of every kept cell and the
clock tree are unchanged, and at the ports only the reload and
STATUS.UPDATING, which stays high one pclk cycle longer after each update,
behave differently. What changed for the chip is given below (run r34).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``trofa_fsync`` 1.4
     - ``trofa_fsync8`` 2.4
   * - Layout
     - ECO on release 1.3: 37 cells added, 10 removed, none resized or
       moved
     - ECO on release 2.3: 108 cells added, 65 removed, none resized or
       moved
   * - LEF
     - Unchanged
     - Unchanged
   * - Placed cells
     - 35,486 (35,459)
     - 39,753 (39,710)
   * - Insertion, func, slow
     - Unchanged
     - pclk 1.023 to 1.090 ns (1.023 to 1.081); clk_div2 from 1.825 ns
       (1.824)
   * - Workload power, typical corner
     - 26.21 mW (26.21)
     - 25.38 mW (25.38)
   * - Setup and hold slack, sign-off
     - +0.453 ns, +0.045 ns
     - +0.608 ns, +0.051 ns

Figures in parentheses are those of releases 1.3 and 2.3. The Liberty
views and SDC files differ from those of releases 1.3 and 2.3 by a few
picoseconds, and the netlists, parasitics and GDS follow the new layouts.

8.3 Releases 1.5 and 2.5
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.5 and 2.5 send every frame with every carrier from the second
frame after a start at which carriers locked one frame apart, at frame
lengths above 2,065 symbols (TROFA-FSYNC Specification, section 4.2). They
copy gates and add flops to the layouts of releases 1.4 and 2.4, so a chip
built on the base layers of those releases cannot take them on metal
masks. Ports, pins and outline are unchanged, the clock tree gains only
leaves for the new flops, and at the ports only the frames after such a
start behave differently. What
changed for the chip is given below (run r37).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``trofa_fsync`` 1.5
     - ``trofa_fsync8`` 2.5
   * - Layout
     - ECO on release 1.4: 244 cells added (18 flops, 6 clock leaves), 6
       removed, 20 resized, 8 moved
     - ECO on release 2.4: 462 cells added (24 flops, 4 clock leaves), 78
       removed, 9 resized, 1 moved
   * - LEF
     - Unchanged
     - Unchanged
   * - Placed cells
     - 35,724 (35,486)
     - 40,137 (39,753)
   * - Insertion, slow
     - clk_core 1.455 to 1.820 ns (1.455 to 1.811) in func, scan_clk 1.752
       to 2.117 ns (1.752 to 2.108) in shift
     - clk_core 1.753 to 2.005 ns (1.749 to 2.003) in func, scan_clk
       2.059 to 2.428 ns (2.054 to 2.424) in shift
   * - Workload power, typical corner
     - 26.38 mW (26.21)
     - 25.61 mW (25.38)
   * - Setup and hold slack, sign-off
     - +0.316 ns, +0.045 ns
     - +0.608 ns, +0.051 ns

Figures in parentheses are those of releases 1.4 and 2.4. The Liberty
views, SDC files and insertion tables are new at both levels, and the
netlists, parasitics and GDS follow the new layouts.

-------------
9 Open Items
-------------

The items below stay open for the hand-off of releases 1.5 and 2.5.

- The timing models keep nominal delays, with the 5% OCV in their setup and
  hold only (section 7.1).
- The mode func models leave out the resets and scan ports, which the
  shift models and the hand-off SDC cover.

-------------------------------------
10 Eight-Carrier Macro trofa_fsync8
-------------------------------------

10.1 Differences from trofa_fsync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 added the hard macro ``trofa_fsync8`` for a receiver that
bonds all eight carriers, 1,920 Mb/s at 240 Mb/s a carrier. It has the
function of ``trofa_fsync`` release 1.1 with eight lanes and eight SRAMs on
a larger outline, and is a layout of its own, not an ECO (TROFA-FSYNC
Specification, section 17). Release 2.1 keeps that function and its
ports, and gates the clocks of the register banks that seldom load, which
lowers its power on the workload from 33.08 to 25.02 mW (section 10.5). Its
outline follows the smaller netlist, and the west and east pins moved by up
to 13.9 µm with their edges and order kept (section 10.2). Release 2.2 is
the metal-only change of section 8 on release 2.1's layout, release 2.3
a new layout in release 2.2's floorplan (section 8.1), release 2.4 an
all-layer ECO on release 2.3's layout (section 8.2), and release 2.5 one on
release 2.4's (section 8.3). Both macros can be
used in one chip. The figures of this section are those of the
release-2.1 layout, measured in run r20, ``make signoff`` from a clean clone
of the release commit, and releases 2.2 to 2.5 keep them unless section 8
says otherwise. The differences are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``trofa_fsync``
     - ``trofa_fsync8``
   * - Carriers (``NUM_CARRIERS``)
     - 6
     - 8
   * - Carrier ports
     - ``car_data[47:0]``, ``car_valid[5:0]``
     - ``car_data[63:0]``, ``car_valid[7:0]``
   * - SRAMs
     - Six, two columns of three
     - Eight, two columns of four
   * - Die
     - 2,061.12 x 1,375.92 µm (2.836 mm²)
     - 2,344.80 x 1,564.92 µm (3.669 mm²; release 2.0: 2,367.36 x 1,580.04 µm)
   * - Placed cells, fill and SRAMs excluded
     - 33,413
     - 37,144 (44,099 in release 2.0)
   * - Bank clock gates
     - None
     - 538 (``sg13g2_slgcp_1``), each with one clock buffer
   * - THRESHOLD1 reset value
     - 0x00000E0E
     - 0x0E0E0E0E
   * - Fields and counters of carriers 6 and 7
     - Absent (TROFA-FSYNC Interface, section 4.2)
     - Present, as those of every carrier
   * - Scan chain length
     - 672 to 676 flops
     - 877 or 878 flops
   * - Spare gates
     - 320 in 16 clusters, added by the release-1.1 ECO
     - 560 in 28 clusters, placed before global placement
   * - Cell name in every view
     - ``trofa_fsync``
     - ``trofa_fsync8``

The other ports, the clock and reset pins, the reset rules of section 4,
the scan protocol of section 5.2 and the port budgets of section 7.2 are
the same for both macros. The register map is the same, but a write to
THRESHOLD1 is checked on all four of its fields at eight carriers.
Software written for six carriers must therefore give THRESHOLD[6] and
[7] a legal value (1 to 16) in that write, or the write is refused with
``pslverr``. The supply straps have the width, pitch and offset of
section 6.1, repeated across the wider core.

10.2 Outline and Pins
~~~~~~~~~~~~~~~~~~~~~

The core is 2,324.64 x 1,549.80 µm, inset from the die edge as in section
1.2, and holds eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in two columns of
four. It has 221 ports, 219 for signals and ``VDD`` and ``VSS``. The pin
groups keep their edges, layers and order, as given below with the spans
of pin centres in the level's LEF, which holds the exact coordinates.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 29 16

   * - Edge
     - Ports, in order
     - Layer
     - Placement
     - Span
   * - West
     - ``car_data[8c+7:8c]``, then ``car_valid[c]``, for c = 0 to 7
     - Metal3
     - In carrier order from the north, 2.4 µm apart, each carrier centred
       in its lane's band of its channel's height
     - y = 257.04 to 1,307.88 µm
   * - East
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - Metal3
     - From north to south, bit 0 first, 4.8 µm apart, centred on the die
       height
     - y = 681.66 to 883.26 µm
   * - North
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - Metal2
     - As for ``trofa_fsync``
     - x = 1,521.12 to 1,914.72 µm
   * - South
     - ``clk_core``, ``scan_clk``, ``scan_mode``, ``rst_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - As for ``trofa_fsync``, with ``clk_core`` below the clock split point
     - x = 1,521.12 to 1,617.12 µm

The port buffers are moved to their pins after global placement, as in
``trofa_fsync``. Release 2.1 has a smaller outline than release 2.0,
because its bank clock gates took the hold multiplexers out of the netlist
and the outline follows the netlist at 53% starting utilization
(TROFA-FSYNC Specification, section 18.7). The pins keep their edges,
layers and order. Those of the north and south edges keep their places,
those of the west and east edges move by up to 13.9 µm, and a chip that
placed release 2.0 must take the new LEF.

10.3 Clocks
~~~~~~~~~~~

The clock pins and the structure of the tree are those of section 3.1. The
clk_core trunk rises 775 µm from the pin to the split point at
(1,502.8 µm, 782.5 µm), between the two back-to-back middle SRAM rows,
where the three clock gates start the clk_core, clk_div2 and clk_div4
branches. The farthest sinks are about 2.8 mm of clock wire from the pin,
against about 2.6 mm in ``trofa_fsync``, so the insertion delays of the two
macros differ and each is balanced with its own insertion table
(``insertion_delay.txt`` among the level's views). The insertion delays of
``trofa_fsync8`` are given below in the form of section 3.2.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock pin
     - Sinks
     - Slow (ns)
     - Fast (ns)
   * - clk_core
     - clk_core
     - 2,883
     - 1.805 to 2.087
     - 0.784 to 0.884
   * - clk_div2
     - clk_core
     - 1,792
     - 1.958 to 2.119
     - 0.852 to 0.942
   * - clk_div4
     - clk_core
     - 1,872
     - 1.820 to 1.906
     - 0.797 to 0.842
   * - pclk
     - pclk
     - 519
     - 1.029 to 1.109
     - 0.441 to 0.486
   * - scan_clk (mode shift)
     - scan_clk
     - 7,066
     - 2.094 to 2.414
     - 0.870 to 1.028

The earliest clk_core sinks are the eight SRAM read clocks (``B_CLK``),
which are moved up the tree to arrive ahead of their capture registers.
They set the clk_core range at the slow corner, 0.282 ns against the
specification's 0.6 ns skew limit. Release 2.1 changed the insertion
delays from those of release 2.0 (1.592 to 2.135 ns in func and 2.433 ns
in shift at the slow corner): the 3,832 gated flops lie behind a bank gate
and a buffer, which the tree taps 0.28 to 0.45 ns earlier on its branch
(TROFA-FSYNC Specification, section 18.3). A chip that balances its own
clock against the macro must take the new ``insertion_delay.txt``.

The divided clocks start in the phase of section 3.3, which the RTL sets
at both levels. In run r20 they did so in all 22 reset trials and all 24
scan-shift trials on the final netlist. The crossing skew was 0.225,
0.127 and 0.107 ns at the slow, typical and fast corners, within the
0.6 ns limit.

10.4 Scan
~~~~~~~~~

The eight chains keep their ports, their order by clock branch and their
three lockup latches each, and hold 877 or 878 flops each, 7,018 scan
flops in all. Shifting a full chain takes 878 scan_clk cycles. The bank
clock gates take ``scan_en`` as their test enable, so in shift every flop
gets scan_clk on every edge, as before. In capture (``scan_mode`` high,
``scan_en`` low) a bank gate passes the clock only where its enable is
high, which test pattern generation must model as the gate's function.

10.5 Power
~~~~~~~~~~

Measured as in section 6.2, on the workload with all eight carriers at
full rate, the block draws 25.02 mW at the typical corner, against 33.08 mW
in release 2.0. Its static IR drop is 0.067% (0.805 mV) on VDD and 0.050% (0.594 mV) on
VSS. The power by group is given
below (run r18 for release 2.1, run r16 for release 2.0).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - Flops and lockup latches
     - 21.57
     - 14.30
   * - Clock root, split gates and branch buffers
     - 0.13
     - 0.13
   * - Clock tree buffers and leaf inverters (with the bank buffers)
     - 9.40
     - 8.21
   * - Bank clock gates
     - 0
     - 0.79
   * - Other logic
     - 1.63
     - 1.24
   * - SRAMs
     - 0.35
     - 0.35
   * - Total
     - 33.08
     - 25.02

10.6 Timing Models
~~~~~~~~~~~~~~~~~~

The timing models of ``trofa_fsync8`` are made and used as those of
section 7.1, with nominal delays and the 5% OCV in their setup and hold
only. ``make fsync8-check-models`` compares them with the block's own
timing as section 7.1 describes, with the results below.

.. list-table::
   :header-rows: 1

   * - Ports
     - func, slow (ps)
     - func, fast (ps)
     - shift, slow (ps)
     - shift, fast (ps)
   * - Carrier inputs, setup and hold
     - +2.8
     - +1.0
     - +3.2
     - +2.1
   * - ``m_axis_tready``, setup and hold
     - +2.6
     - +0.9
     - +1.4
     - +1.0
   * - Stream outputs
     - -1.6
     - +0.6
     - +3.3
     - +1.8
   * - APB inputs and outputs
     - +4.8
     - +1.4
     - +4.5
     - +1.5
   * - ``rst_n``, ``presetn``
     - not in the model
     - not in the model
     - +4.1
     - +1.0
   * - ``scan_in``, ``scan_out``
     - not in the model
     - not in the model
     - +4.9
     - +1.6

Each figure is the largest difference of its group, the model's slack
less the block's, as in section 7.1, and every one is within the 20 ps
allowed. With the hand-off SDC in place of the mode's own, the flat block's
port slacks differed by at most 0.5 ps. The models of release 2.1 were
written from its layout, so their clock latencies follow the new insertion
delays of section 10.3.

10.7 Spare Cells
~~~~~~~~~~~~~~~~

``trofa_fsync8`` carries 560 spare gates in 28 clusters of the mix and
names of section 8, with their inputs tied low and their outputs open.
Each lane has two clusters (``lane_<c>_west``, ``lane_<c>_east``), the
aligner ten (``aligner_south``, ``aligner_north`` and a grid of eight,
``aligner_grid_<column>_<row>``), and the register file and the clock
split one each (``registers``, ``clock_split``). Their places are given in
TROFA-FSYNC Specification, section 17.10. They were placed before global
placement, so the cells of the layout surround them. No flop is more than
360.8 µm (Manhattan) from its nearest cluster, within the 450 µm that the
level's spare check allows, against 419 µm in ``trofa_fsync`` (section 8). A metal-only
change uses them as section 8 describes, with the release database of
``trofa_fsync8`` as its start.

10.8 Views
~~~~~~~~~~

``make fsync8-handoff`` writes the views of ``trofa_fsync8`` into
``build/fsync8/handoff/`` from the level's routed layout, with the names of
section 1.1 and ``trofa_fsync8`` in place of ``trofa_fsync``, and checks
that each names ``trofa_fsync8`` as its top cell.
``make fsync8-handoff-views`` copies the small views into
``handoff/trofa_fsync8/``, apart from those of ``trofa_fsync``, and the
level's sign-off configuration compares them with a new build.
``make fsync8-handoff-checksums`` writes the checksums of the GDS, the
netlists and the SPEF files for the release record.
