==========================
r07 Release 1.0 Sign-off
==========================

Run r07 is ``make signoff SIGNOFF_ARGS=--record`` at commit 5df8127, from
the layout that the committed flow builds: synthesis to GDS with the ECO
stage, the hand-off views, the sign-off command on every check and the
project's own checks. It is the release run of release 1.0, repeated from a
clean clone of the release head in run r08. It ended
``make signoff: PASS`` after 42 minutes on eight threads, and the figures
below come from it.

A first try of the release run, at commit 46386d0, failed one check and was
stopped before its DRC ended:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 307 s
     fail synchroniser/g_lane[*].u_flywheel.slip_toggle: ... stage 1 of 2
     (u_regs.g_lane[1].u_sync_slip_toggle.u_stage1) must feed one flip-flop
     of its own clock and nothing else, and feeds scan_lockup_0_1, ...

The scan stitching paired a synchronizer's stages only where the owner's
name followed a slash, and the register file's lane synchronizers
(``u_regs/g_lane[c].u_sync_*``) were ordered as single flops. One first
stage ended chain 0's pclk piece and fed its lockup latch. Commit fad26ba
pairs them and makes ``scripts/check_floorplan.py`` fail any first stage
that its own second stage does not follow (18 places on the faulty
layout, none after). The run was then made again.

Sign-off
--------

The sign-off command's verdict and main figures:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1896 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trofa_fsync: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func slow, typical, fast (ns)
     - +0.540, +2.382, +3.079
   * - Setup slack, shift slow (ns)
     - +17.207
   * - Hold slack, func slow, typical, fast (ns)
     - +0.174, +0.107, +0.045
   * - Hold slack, shift slow, typical, fast (ns)
     - +0.313, +0.150, +0.042
   * - Placed cells, synthesized cells
     - 32,438, 26,834
   * - Die area
     - 2,835,936 µm² (goal 2.74 to 3.00 mm²)
   * - Power on the workload, clock share
     - 25.6 mW, 7.4 mW
   * - Static IR drop
     - 0.049% (0.587 mV)
   * - Mutants caught, all and control
     - 86.7% (26 of 30), 95.0% (19 of 20)
   * - Bench: carriers, throughput, worst latency
     - 6, 1,440 Mb/s (240 per carrier), 32 cycles
   * - DRC, router violations
     - 0, 0

Timing by Class
---------------

``make path-classes`` on the final layout, mode func, slack in ns (setup
first, hold second):

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Fast
   * - SRAM read
     - +0.560 / +6.061
     - +5.323 / +2.165
   * - SRAM write and address
     - +3.636 / +0.280
     - +6.299 / +0.109
   * - Input ports
     - +1.212 / +0.347
     - +3.026 / +0.123
   * - Output ports
     - +2.518 / +0.767
     - +3.330 / +0.241
   * - clk_core to clk_div2, clk_div2 to clk_core
     - +3.849 / +0.895, +1.757 / +0.404
     - +6.349 / +0.334, +3.033 / +0.147
   * - clk_core to clk_div4, clk_div4 to clk_core
     - +3.700 / +0.969, +5.507 / +0.971
     - +6.296 / +0.367, +7.051 / +0.391
   * - clk_core, clk_div2, clk_div4 registers
     - +3.616 / +0.522, +3.448 / +0.161, +3.491 / +0.369
     - +6.263 / +0.182, +3.721 / +0.078, +3.738 / +0.126

The ECO stage found nothing to repair (no cell added, resized or moved, no
net rerouted; its own extraction read setup +0.544 ns and hold +0.063 ns).

Own Checks
----------

Every own check of ``make signoff`` passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion from the pin, func slow (ns)
     - clk_core 1.452 to 1.788, clk_div2 1.653 to 1.769, clk_div4 1.591 to
       1.659, pclk 0.945 to 0.977
   * - Insertion, func fast (ns)
     - clk_core 0.620 to 0.778, clk_div2 0.724 to 0.784, clk_div4 0.702 to
       0.741, pclk 0.413 to 0.444
   * - Insertion, shift (ns)
     - scan_clk 1.748 to 2.084 slow, 0.709 to 0.893 fast
   * - Skew within a domain, slow (ns)
     - clk_core 0.336, clk_div2 0.116, clk_div4 0.067, pclk 0.032
   * - Crossing skew (ns), slow, typical, fast
     - clk_core to clk_div2 -0.072 to 0.100, -0.038 to 0.070, -0.029 to
       0.064; clk_core to clk_div4 -0.161 to 0.007, -0.098 to 0.001,
       -0.066 to 0.013; clk_div2 to clk_core -0.097 to 0.045, -0.067 to
       0.040, -0.055 to 0.031; clk_div4 to clk_core 0.027 to 0.109, 0.010
       to 0.064, -0.004 to 0.034
   * - Worst clock-tree slew (ns)
     - 0.209 slow, 0.127 fast (func)
   * - Divided-clock phase, final netlist
     - 22 reset trials: first clk_div2 edge 6, clk_div4 edge 8; 24 scan
       trials (every divider state, fills of zeros, ones and random): 4 and
       6; none unaligned
   * - Four-state reset, RTL and final netlist
     - 1,324 samples, none unknown
   * - Scan shift
     - Eight chains of 672 to 674 flops, 5,387 of 5,387 scan flops
   * - Utilization at the floorplan, scan flops counted
     - 52.93%
   * - Channel density, upper and lower
     - 42.5%, 46.9% (limit 70%)
   * - TopMetal2
     - No shape
   * - Timing models against the block
     - Largest difference 5.3 ps (limit 20 ps); resolved SDC within 0.5 ps
   * - Bench from random start states
     - 144 runs from 12 seeds, all pass

Hand-off Views
--------------

The committed views in ``handoff/`` equal the ones the run built (sign-off
rebuilt, 11 of 11). The checksums of the large views, from
``make handoff-checksums``, are given below. The SPEF files carry the date
of their extraction, so their checksums change with every build.

.. code-block:: text

   1e91788d1bc56f8ba5c584ffe55d885e557d145e42c6f9b71f671cd3464218f7  trofa_fsync.gds
   79b3d28502367492fb27818e7298e1530c34bcd1c6fba0ecc2d24fe2034974e7  trofa_fsync.v
   87ddee6a18a763c4c67912c15dd97b3b1e31640f5b37d8f61da17bc67c31b853  trofa_fsync_power.v
   c2bfe546511e061254d2bc9463483eacae89c1f281fcf06403992568f7fe8cfe  trofa_fsync_slow_1p08V_125C.spef
   b9d31d9c2f8708b644f60a5215234453a00ef8db1a23f32047e4a2c0e5b36b65  trofa_fsync_typ_1p20V_25C.spef
   49be685206644584c5de93d97ff5dae6c59e0d62170739c378744e22d2e6b065  trofa_fsync_fast_1p32V_m40C.spef

Open Items
----------

Nothing stands in ``signoff/pending``. The items below are not met in full
or were not checked, and are listed in the README and the release notes.

- The bound that one buffer spans at most 127 frame numbers while its head
  is the release candidate is not proven (design review T6). The directed
  test and a search over about 170 trickle settings found at most 79.
- The four surviving mutants were shown by reasoning, not by a proof, to
  change no port in mode func.
- The timing models cover mode func only. Their delays are nominal, and
  the 5% OCV is in their setup and hold figures only.
- Placed cells are 32,438 against the planned 31,000 (about 5% over).
- The random-start bench ran in ``make signoff`` only; CI runs it from the
  commit after run r08 on.
