.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

=================================
TROFA-FSYNC Integration Notes
=================================

-----------
1 Hand-Off
-----------

The block is delivered as the hard macro ``trofa_fsync``, built flat with
seven carriers (``NUM_CARRIERS`` = 7). ``make handoff`` writes every view
into ``build/handoff/`` from the final layout database as it stands, and
fails when there is none rather than starting a layout. The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - View
     - Content
   * - ``trofa_fsync.gds``
     - Final layout with filler cells, the SRAMs and standard cells merged
   * - ``trofa_fsync.lef``
     - Abstract with the pins, and obstructions over every layer that the
       block uses
   * - ``trofa_fsync_slow_1p08V_125C.lib``,
       ``trofa_fsync_typ_1p20V_25C.lib``,
       ``trofa_fsync_fast_1p32V_m40C.lib``
     - Timing view of each corner
   * - ``trofa_fsync.v``
     - Final netlist with the scan chains
   * - ``trofa_fsync_<corner>.spef``
     - Parasitics of each of the three corners
   * - ``trofa_fsync_func.sdc``, ``trofa_fsync_shift.sdc``
     - Constraints of the two modes
   * - ``insertion_delay.txt``
     - Clock insertion delay per domain at the slow and fast corners, from
       the clock reports of the same layout

Each timing view is written in a session of its own with only its corner's
libraries loaded, because a session with several corners gave the fast view
the slow clock-to-output. It is written from the func constraints with
``set_driving_cell`` removed, since a driving cell would be counted into
every arc. The fast view uses the SRAM's fast model, which is characterized
at -55 °C.

The parasitics are extracted once with the platform's rules. The slow and
fast files scale that capacitance by 1.12 and 0.88, the same spread that the
sign-off extraction applies, and the typical file keeps it unchanged.

Both SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which counts the port delays from the mean clock
arrival at the port registers. The helper is not part of the hand-off. The
chip owner replaces that line, and the ``at_mean_arrival`` calls that use
it, with the port delays that it gives the block.

---------
2 Clocks
---------

clk_core is a 120 MHz input from the chip clock generator, shared with the
demodulators and the decoder. The block divides it internally into
clk_div2 and clk_div4 with clock gates, so the chip supplies only clk_core,
pclk (50 MHz, asynchronous) and, for scan shift, scan_clk (25 MHz).

The chip's clock tree must balance the block's clk_core pin against the
neighbours' trees with the insertion delays of ``insertion_delay.txt``.
The specification allows at most 2.7 ns from the clk_core pin to every
flop and SRAM clock pin, divided clocks included. The table below gives
the values of run r04, measured on its routed layout with extracted
parasitics, at the slow corner with the 5% derate and at the fast corner.
The ``insertion_delay.txt`` of a hand-off holds the figures of the layout
that it was taken from.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock pin
     - Sinks
     - Slow (ns)
     - Fast (ns)
   * - clk_core
     - clk_core
     - 2,570
     - 1.404 to 1.658
     - 0.578 to 0.683
   * - clk_div2
     - clk_core
     - 1,569
     - 1.644 to 1.784
     - 0.673 to 0.740
   * - clk_div4
     - clk_core
     - 1,639
     - 1.770 to 1.873
     - 0.715 to 0.752
   * - pclk
     - pclk
     - 465
     - 0.973 to 1.004
     - 0.401 to 0.414
   * - scan_clk (shift)
     - scan_clk
     - 6,243
     - 1.715 to 2.184
     - 0.667 to 0.862

The carrier inputs and ``m_axis_tready`` are budgeted at 3.75 ns of input
delay and the stream outputs at 4.2 ns of output delay, counted from the
mean clock arrival at the block's port registers. APB ports are budgeted at
8 ns against pclk. ``scan_in`` and ``scan_out`` are budgeted at 4 ns against
clk_core in func, because the chain ends are functional registers, and at
10 ns against scan_clk in shift. The chip's clock latency to these
neighbours must follow the same reference.

-----------------
3 Power and Metal
-----------------

VDD and VSS are vertical TopMetal1 straps, which are the block's supply
pins. The block uses no TopMetal2, which belongs to the chip. The chip's
TopMetal2 grid connects to the TopMetal1 straps by vias only. The static
IR drop limit of 3% per rail is the block's share, measured from its
TopMetal1 pins. The chip's own drop adds to it.

----------------------
4 Resets and Start-Up
----------------------

rst_n and presetn are asserted asynchronously and released synchronously
inside the block. rst_n must stay low for at least 8 clk_core cycles and
presetn for at least 3 pclk cycles. After both resets the register file
holds its defaults with every carrier disabled. Software programs
FRAME_LEN and the thresholds while every carrier is disabled, then writes
ENABLE. The stream outputs are cleared asynchronously by rst_n, so a sink
must discard a packet that rst_n cuts short. The specification's section
on resets gives the full behaviour of each reset alone.

--------
5 Scan
--------

The block has eight scan chains of about 775 flops, from ``scan_in[i]``
to ``scan_out[i]``, stitched after placement. Each chain runs through the
pclk, clk_div4, clk_div2 and clk_core registers in that order, with a
lockup latch at each change, and ends on a clk_core register. In mode
``shift`` (scan_mode and scan_en high) scan_clk clocks every flop, the
clock gates are open, the reset synchronizers are bypassed and the SRAMs
are disabled. The two divider counter flops, the synchronizer that clears
them and both reset synchronizers stay off the chains, so the divided
clocks restart in a fixed phase after every shift. scan_mode must fall
while clk_core is low, because the root clock multiplexer switches from
scan_clk to clk_core without a glitch filter.
