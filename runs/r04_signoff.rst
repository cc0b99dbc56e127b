===============================
r04 Full Sign-Off, Seven Lanes
===============================

This was the first whole sign-off run after RTL freeze, on the layout that
``make layout`` built from commit 5481be9, with the configuration and
bench of commit 1dc04b0. ``make signoff`` ran the command and the
project's own checks on that layout a first time, and the command was then
run again with ``--record``.

The first run failed gate simulation, power and IR drop on one line of the
bench. The bench required ``scan_out`` to stay low, which holds for the RTL,
where the chain outputs are tied low, but not for the final netlist, whose
chains drive them. Every run failed on the final netlist from the first
cycle after reset::

    fail final/test=workload: fails from seed1, seed2, seed3, ones:
    BENCH FAIL workload: scan_out is not low (241.686 ns, cycle 29)

The interface now leaves ``scan_out`` unspecified in func once the chains
are stitched, and the bench no longer checks it. The record check also
failed, since no figures had been recorded yet. In the second run gate
simulation passed all 24 runs and power and IR drop passed; only the
mutant check stayed open, at 25 of 30 caught, as signoff/pending explains.

The second run ended as below::

    OPEN  mutants      1 of 2 items passed, 941 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 1291 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN trofa_fsync (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, slow)
     - +0.932 ns
   * - Hold slack, worst (shift, fast)
     - +0.017 ns
   * - Hold slack, func, fast
     - +0.061 ns
   * - Clock latency (sign-off's figure)
     - 1.891 ns
   * - Clock skew at port registers
     - 0.149 ns
   * - Placed cells
     - 37,920
   * - Cell area
     - 715,935 um2
   * - Utilization (cells and macros over the core)
     - 54.9%
   * - Wire length
     - 2.19 m
   * - Router violations, DRC violations
     - 0, 0
   * - Power on the workload run (typical corner)
     - 28.7 mW
   * - Static IR drop, VDD and VSS
     - 0.04%, 0.04%

The own checks on the same layout read the figures below (slow corner
with 5% derate, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion, clk_core / clk_div2 / clk_div4
     - 1.404 to 1.658 / 1.644 to 1.784 / 1.770 to 1.873 ns
   * - Worst skew within a domain
     - 0.254 ns (clk_core)
   * - Worst crossing skew, slow / fast
     - 0.260 / 0.086 ns (clk_core to clk_div4)
   * - Divided clocks after reset / after shift
     - first clk_div2 and clk_div4 edges fixed in 16 of 16 trials each
   * - Scan shift
     - eight chains, 6,197 scan cells, every pattern returned
   * - Utilization at the floorplan, flops as scan flops
     - 53.11%
   * - TopMetal2
     - no shape

The IR drop is read with the supply applied along every TopMetal1 strap,
which are the block's pins; the chip grid's own drop comes on top of it.
