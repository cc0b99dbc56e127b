=========================================
r01 First Placement at Eight Carriers
=========================================

The first full-size run took the RTL through synthesis, the floorplan, scan
flop swap, global placement with timing, repair and detailed placement at
eight carriers, flow settings of commit 2e0b3e5. Clocks are ideal at this
stage. Timing was read in mode ``func`` at the slow corner with 5% derates
and 250 ps of setup uncertainty.

The core came out at 2,341.92 x 1,561.14 um (413 rows). Utilization at the
floorplan, with every flop counted as its scan flop, was 52.97%, and 53.91%
after placement. Synthesis gave 34,503 cells and placement 38,964, of which
about 5,500 are buffers that repair added, mostly for the library's fanout
limit of 8.

The worst setup paths per clock are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - Worst path
   * - clk_core
     - +0.518
     - ``g_lane[2].u_sram/u_macro/B_DOUT[7]`` to ``u_aligner/capture_data[2][7]``
   * - clk_div2
     - +2.655
     - ``u_shadow/frame_len[0]`` to ``g_lane[6].u_writer/next_start[12]``
   * - clk_div4
     - +2.413
     - ``u_shadow/frame_len[0]`` to ``g_lane[4].u_flywheel/fn_pos[12]``
   * - pclk
     - +7.477
     - ``u_regs/paddr_q[8]`` to ``prdata[2]``

The SRAM read path binds, as the plan expected, and closes with ideal
clocks. It depends on the clock tree not delaying an SRAM's B_CLK past its
capture registers' clock. The plan's target of no worse than -0.42 ns on
clk_core at placement is met with margin, so no RTL change followed.
