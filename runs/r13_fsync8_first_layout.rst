=============================================
r13 First Placement and Route of trofa_fsync8
=============================================

Run r13 took trofa_fsync8 from the floorplan of run r12 to GDS three times
(``make fsync8-layout``, eight threads). The first route stopped at the
global-route gate, the second routed and failed the sign-off command's
slew check at the SRAMs' tied pins, and the third, at commit 38099b6,
passed setup, hold, slew, capacitance, fanout and the clock checks at every
corner in both modes. Each full run took 3.5 to 5 minutes.

Placement
---------

Global placement kept the lanes in their regions and the aligner east of
the array. Scan stitching built eight chains of 876 to 878 registers with
24 lockup latches, and 187 port buffers moved to their pins. The placed
timing report (``make fsync8-place-timing``, ideal clocks, slow corner,
5% OCV, 250 ps uncertainty) read:

.. code-block:: text

   clock          wns_ns     tns_ns    failing
   clk_core        0.176      0.000          0
   clk_div2        0.455      0.000          0
   clk_div4       -0.176     -0.667          8
   pclk            6.793      0.000          0

The worst clk_div4 endpoints were flywheel registers of lanes 0 and 4 at
the west edge, loaded from the frame length in the configuration shadow
east of the array. That is 0.176 ns, about 2% of the period, within the 5%
allowed before routing, and repair behind the clock tree met it (+0.55 ns
setup and +0.10 ns hold in both modes by the flow's estimate). The clock
script put every B_CLK 0.15 to 0.22 ns ahead of its lane's earliest
capture clock.

Global Route
------------

The first global route kept one track of overflow, and the gate ahead of
detailed routing stopped the run:

.. code-block:: text

   Metal3          512934        165954           32.35%             1 /  0 /  1
   FAULT global route overflow of 1 tracks
   stage_gate: setup 0.469896 ns, hold 0.100035 ns, overflow 1

The congestion report placed it at (1,476.0, 547.2) to (1,483.2, 554.4)
µm, the pin-edge corner of SRAM 6, where three SRAM tie nets run along the
macro edge on Metal3. The router reported free tracks there beyond the
reserve. Each eight-lane channel carries four lanes' east-west wiring in
about 280 µm of height, against 430 µm in the six-carrier block's upper
channel, so the level's own global-route script keeps a Metal3 reserve of
0.30 in place of the shared 0.35. The second global route had no overflow
and +0.517 ns setup.

Slew at the SRAM Tie Pins
-------------------------

The second run routed with no DRC and +0.505 ns setup at the slow corner
after the routing ECO stage. The sign-off command's timing and electrical
checks (``--only slack,clocks,electrical``) passed slack and clocks and
failed slew at tied SRAM pins in every corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 16 pins over; worst g_lane[4].u_sram/u_macro/A_BIST_DIN[8] 0.6392 ns (at most 0.5952)
   fail slew/func/fast_1p32V_m40C: 69 pins over; worst g_lane[4].u_sram/u_macro/A_BIST_DIN[8] 0.5277 ns (at most 0.38)

The failing tie nets ran up to 1.5 mm from a tie cell east of the array
to pins at the west edge. Global placement keeps cells that belong to no
region out of the lane regions, which now cover both channels from the
west edge to past the array, so the SRAM tie cells, which belong to no
unit, were pushed out of them. A try with four pins a tie cell in place of
eight left 6 pins over at the fast corner (0.405 ns against 0.38), because
the wire stayed. The fix adds each SRAM tie cell to the region of the lane
whose SRAM it ties (``flow/fsync8/post_pdn.tcl``, 264 cells), and keeps
eight pins a tie cell as in release 1.0.

Result
------

The third run's routed layout is shown below, with the supply straps and
fill left out (``make fsync8-readme-picture``).

.. figure:: ../doc/layout_fsync8.png
   :width: 600

   Routed layout of trofa_fsync8, final DEF SHA-256 76b96b5b...

The figures of the second and third runs are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup, func slow, routing ECO stage (ns)
     - +0.505
     - +0.634
   * - Hold, func fast, routing ECO stage (ns)
     - +0.070
     - +0.056
   * - Setup and hold, sign-off (ns)
     - +0.508, +0.067
     - +0.637, +0.055
   * - Slew items of the sign-off command
     - 13 of 19 passed
     - 19 of 19 passed
   * - Routing DRC after the ECO stage
     - 0
     - 0
   * - Placed cells and SRAMs, fill excluded
     - 43,367
     - 44,107

In the timing class report of the third run (``make fsync8-path-classes``,
extracted, slow corner) the two tightest classes are the stream ready
input at +0.660 ns and the SRAM read at +0.687 ns (lane 3, B_DOUT[16] to
``capture_data[3][16]``), the tightest path inside the block. Function, equivalence, layout and the rest of
sign-off were not run in r13.
