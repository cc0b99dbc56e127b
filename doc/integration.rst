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
from the committed sources into ``build/handoff/``. The views are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``trofa_fsync.gds``
     - Layout with fill cells, SRAMs as the kit's cells
   * - ``trofa_fsync.lef``
     - Abstract with pins on their edges and obstructions up to TopMetal1
   * - ``trofa_fsync_<corner>.lib``
     - Timing view per corner (slow, typical, fast), each written alone
   * - ``trofa_fsync.v``
     - Final netlist with scan chains
   * - ``trofa_fsync_<corner>.spef``
     - Parasitics per corner
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of the two modes
   * - ``insertion_delay.txt``
     - Clock insertion delay per domain at the slow and fast corners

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
flop and SRAM clock pin, divided clocks included. The values measured on
the layout of run r03 are given below (slow corner with 5% derate, fast
corner, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow (ns)
     - Fast (ns)
   * - clk_core
     - 1.596 to 1.906
     - 0.690 to 0.828
   * - clk_div2
     - 1.732 to 1.840
     - 0.763 to 0.816
   * - clk_div4
     - 1.754 to 1.850
     - 0.763 to 0.817

The carrier inputs and ``m_axis_tready`` are budgeted at 3.75 ns of input
delay and the stream outputs at 4.2 ns of output delay, counted from the
mean clock arrival at the block's port registers. APB ports are budgeted at
8 ns against pclk. The chip's clock latency to these neighbours must follow
the same reference.

-----------------
3 Power and Metal
-----------------

VDD and VSS are vertical TopMetal1 straps, which are the block's supply
pins. The block uses no TopMetal2, which belongs to the chip. The chip's
TopMetal2 grid connects to the TopMetal1 straps by vias only. The static
IR drop limit of 3% per rail is the block's share, measured from its
TopMetal1 pins; the chip's own drop adds to it.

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

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched after placement. In mode ``shift`` (scan_mode and scan_en high)
scan_clk clocks every flop, the clock gates are open, the reset
synchronizers are bypassed and the SRAMs are disabled. The two divider
counter flops and the synchronizer that clears them stay off the chains,
so the divided clocks restart in a fixed phase after every shift. scan_mode
must fall while clk_core is low, because the root clock multiplexer
switches from scan_clk to clk_core without a glitch filter.
