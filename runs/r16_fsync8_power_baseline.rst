=========================================
r16 Power of trofa_fsync8 Release 2.0
=========================================

Run r16 splits the workload power of release 2.0 by group and by register
bank, before any bank of release 2.1 is gated. It reads the sign-off
folder of run r14 as it was left (commit 148c98a) and changes nothing in
it. ``make fsync8-power-groups FSYNC8_POWER_SIGNOFF=...`` ran on top of
commit 6fd1a34 with the new scripts. It first ran
``scripts/bank_arrival.tcl`` in OpenROAD on ``layout/final.odb`` with the
slow libraries, the slow SPEF and ``constraints/func.sdc`` (15 s on four
threads), and then ``scripts/power_groups.py`` on the final netlist, the
instance power, the activity and the resolved SDC of the power step (17 s).
The self-test, ``make fsync8-power-groups-selftest``, took 42 s.

Groups
------

The groups sum to the instance table and to the command's own total within
0.1 µW. The figures below compare them with those quoted for release 2.0
from the command's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quoted (r14)
     - r16
   * - Total (mW)
     - 33.08
     - 33.076
   * - Flops and lockup latches (mW)
     - 21.57
     - 21.569
   * - Clock network (mW)
     - 9.52
     - 9.531 (root 0.126, tree 9.404, bank gates 0)
   * - Other logic (mW)
     - 1.64
     - 1.626
   * - SRAMs (mW)
     - 0.35
     - 0.350
   * - Flops changing on fewer than 1% of their edges
     - 4,455 of 7,026, 14.08 mW
     - 4,455 of 7,026, 14.081 mW

The 0.011 mW between the clock figures is ``clock_scan_buffer`` and
``clock_scan_delay``. scan_clk toggles during the workload run, and the
command counts only cells that carry a clock of mode func, so it counts
these two as other logic. The script finds them by connection, because
they reach the clock muxes.

.. code-block:: text

   total                   33.076 mW (instances.tsv), 33.076 mW in the sign-off report
   flops                   21.569 mW (7026 flops, 24 lockup latches)
   clock network            9.531 mW (root 0.126, tree 9.404, bank gates 0.000)
   quiet flops           4455 of 7026 change on fewer than 1% of their clock edges, 14.081 mW
   load enables          5223 flops, 4464 traced, 759 not traced (fan-in too wide 1,
                         no feedback, loads every edge 88, no hold mux 667, no hold path 3)
   split gates           u_clkrst/u_icg_core/u_cell u_clkrst/u_icg_div2/u_cell u_clkrst/u_icg_div4/u_cell

Domains and enables
-------------------

Every flop's clock pin traced back to one of the four branch nets, and
each unit's flops lie in the domain that its RTL gives it. Of the 5,223
flops with a load enable, 3,901 have a hold multiplexer with a single
select net and 563 more (counter bits) share one hold net across their
word. The duty agrees within 0.02 for every bit of each of the 265 traced
words. 759 flops (1.852 mW) stay untraced. Among them, the 88
``u_correlator.word_index_n`` flops have no path from their own output to
their D pin in the netlist, and the rest are counters and registers whose
clear or saturation leaves no single hold net in a fan-in of six logic
levels and 18 inputs.

Arrivals and candidates
-----------------------

The arrivals agree with run r14's clock report (clk_core 1.592 to 2.135 ns
in func at the slow corner). The latest sinks are at 2.135 ns (clk_core,
``u_aligner.rec_entries_q``), 2.007 ns (clk_div2), 1.901 ns (clk_div4) and
0.940 ns (pclk). 45 banks, summed over the lanes, have a load enable, at
least eight flops and a duty below 0.25. They take 12.284 mW. None of them
lies 0.30 ns below the latest sink of its domain, so the candidate list is
empty on this layout. The flops of each domain arrive within 0.11 ns of
each other, and only the SRAM clock taps arrive earlier.

.. code-block:: text

   banks with a load enable, width 8 or more and duty below 0.25: 45 (4756 flops, 12.284 mW of flop power)
   of these at least 0.30 ns below the latest sink of their domain (candidates): 0 (0 flops, 0.000 mW)
     clk_core  u_aligner/buffer_q                         312  0.0421        0    1.651   2.062   0.073
     clk_div2  g_lane[*].u_writer/rec_entries             608  0.0000        0    1.561   2.002   0.005
     clk_div4  g_lane[*].u_correlator/history             960  0.1872        0    1.250   1.901   0.000

The aligner and shadow banks have 0.05 to 0.09 ns of room, not the gate's
0.2 to 0.3 ns. Their room has to be made on the trial tree of the gated
netlist.

Self-test
---------

Four broken copies of the r14 folder failed, each with its own message,
and the intact copy passed.

.. code-block:: text

   intact                   exit 0  as expected
   truncated_power          exit 1  as expected  ... instances.tsv:115799: 1 fields, 6 expected
   missing_flop_activity    exit 1  as expected  ... no activity for pin g_lane[0].u_correlator/history[0]$_DFFE_PN0P_/Q
   clock_through_logic      exit 1  as expected  ... clkbuf_leaf_0__2826_ (sg13g2_nor2_1) drives clock net
                                                     clknet_leaf_0__2826_ and is no buffer, inverter, mux or gate
   changed_power            exit 1  as expected  ... instances.tsv sums to 33.0766 mW, the sign-off report to 33.0757 mW
   POWER GROUPS SELF-TEST PASS

Not checked
-----------

The enable duty is the share of time in which the select net holds its
load value, taken from the activity without cell delays. It was not
compared with a count of loading edges in simulation. The 759 untraced
flops have no duty, and their banks carry the duty of their traced bits
only. The arrival script read the final odb in OpenROAD and was not run on
the DEF. The bank-gate paths of the scripts (a gated flop's enable read at
the gate's GATE pin) have no layout to run on until release 2.1 and are
untested.
