==================================================
r23 Metal-Only ECO of Releases 1.2 and 2.2
==================================================

Releases 1.2 and 2.2 put the register file's reset on the holding
register's load (TROFA-FSYNC Specification, section 19) with one spare gate
and new wires, on the routed databases of releases 1.1
(``build/eco/results/eco_final``, DEF SHA-256 802f6a71...) and 2.1
(``build/fsync8/flow/results/6_final``, a091a10f...). ``make
eco12-layout`` and ``make fsync8-eco22-layout`` run the stage of
``flow/metal_eco.mk``. This record gives the attempts that shaped it and
the result.

1 Netlists
==========

``flow/metal_eco.tcl`` finds the holding register's load enable as the
logic net nearest the holding flops that reaches all of them:

.. code-block:: text

   metal_eco: load enable u_regs\/_1152_, driven by u_regs\/_2460_ (sg13g2_and3_1), 48 holding flops
   metal_eco: holding-register load u_regs\/_2463_/A (sg13g2_inv_1)

   metal_eco: load enable u_regs\/_0866_, driven by u_regs\/_2145_ (sg13g2_nor3_1), 60 holding flops
   metal_eco: holding-register load u_regs\/g_cfg_frame_len_gate\[0\].u_icg\/u_cell/GATE (sg13g2_slgcp_1)
   metal_eco: holding-register load u_regs\/g_cfg_enable_gate\[0\].u_icg\/u_cell/GATE (sg13g2_slgcp_1)
   metal_eco: holding-register load rebuffer2299/A (sg13g2_buf_1)
   metal_eco: load kept on the enable u_regs\/_2147_/A2 (sg13g2_o21ai_1)

So in ``trofa_fsync8`` the enable is not a net of its own: it also feeds
the ``cfg_req`` logic. The spare mix has no AND2, and the spare
``sg13g2_a21o_1`` serves as one, with ``B1`` left tied low.

2 Attempts
==========

The table below gives the attempts, the first two on ``trofa_fsync8``
alone and the others on both levels, each judged by the scratch session's
route on Metal1 and Metal2 and, from the fifth on, by the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Change
     - Result
   * - 1
     - Spare output to the holding register's three loads on a new net; the
       enable and tie nets lose their whole wires and are routed again
     - Clean route, but the enable's old wires held a Metal3 trunk and
       Via2 cuts, so those layers would change too
   * - 2
     - The same, but the nets that lose pins keep their wires and lose only
       the vias onto those pins
     - Four violations: the new net could reach the bank gates' ``GATE``
       pins only where the enable's old stub still stood, beside an
       unrelated net's Metal2 at the next track
   * - 3
     - The spare's output takes over the enable net and all its wires to
       the holding register; the old driver and the ``cfg_req`` load move to
       a new net with the spare's ``A1``; wires ending on a removed via are
       drawn back by 0.7 µm
     - Clean route on Metal1 and Metal2, 0 violations on both levels
   * - 4
     - Attempt 3, with the final database built from the edited released
       database and the spliced wires drawn in by script, not read from
       the DEF
     - The LEF of the DEF-built database listed ``VDD`` and ``VSS`` first;
       from the edited database it equals release 1.1's and 2.1's
   * - 5
     - Attempt 4 signed off (timing and layout groups)
     - ``trofa_fsync``: ``fanout6534/X 9 (at most 8)`` in all six
       electrical views, since release 1.1's reset leaf of ``cfg_req``
       already drove 8 pins, and ``Cut_Short/Via1`` at the two branch
       ends, where the router had put a via on an old via's place.
       ``trofa_fsync8`` passed
   * - 6
     - The reset branch takes the nearest net ahead of the leaf that has
       room (``net6468``, which drives the leaf's buffer), and the splice
       drops routed elements that repeat an old one and stops on a new via
       within a cut pitch of an old one
     - Both levels pass the sign-off command's layout and timing groups

3 Result
========

.. code-block:: text

   release 1.2
   metal_eco: reset net net6534 has 8 loads, taking its buffer's input
   metal_eco: spare spare_registers_20 at (1706.88 1247.40) um
   cut spare_registers_tie_net_75: 2 of 22 elements removed, 0 drawn back (Via1_XY Via1_YY)
   cut u_regs\/_1152_: 1 of 7 elements removed, 0 drawn back (Via1_YY)
   metal_eco_route: branch of u_regs\/_1152_ from spare_registers_20/X to u_regs\/_2463_/A, 143.7 um apart
   metal_eco_route: branch of net6468 from spare_registers_20/A2 to fanout6468/X, 115.9 um apart
   metal_eco_route: 703 nets held near the change with 14297 shapes
   metal_eco_route: 3 of 3 nets routed on Metal1 to Metal2, 0 violations
   masks: Metal1 Via1 Metal2

   release 2.2
   metal_eco: spare spare_registers_20 at (1751.52 1496.88) um
   cut spare_registers_tie_net_95: 2 of 20 elements removed, 0 drawn back (Via1_XY Via1_YY)
   cut u_regs\/_0866_: 3 of 22 elements removed, 2 drawn back (Metal2 Via1_YY)
   metal_eco_route: branch of u_regs\/_0866_ from spare_registers_20/X to rebuffer2299/A, 179.7 um apart
   metal_eco_route: branch of net7827 from spare_registers_20/A2 to fanout7827/X, 241.3 um apart
   metal_eco_route: 1100 nets held near the change with 21823 shapes
   metal_eco_route: 3 of 3 nets routed on Metal1 to Metal2, 0 violations
   masks: Metal1 Via1 Metal2

Each level changes four nets: the enable net, the reset net, one spare tie
net and the new net ``eco_update_ready``. The sign-off command's frozen
check counts four nets rerouted at each level, and keeps the base layers,
placement, clock tree, ports, pins, pin order, outline and every layer from
Via2 to TopMetal1. Its equivalence checks prove the final netlists equal to
the synthesized patched RTL and to the patched RTL. The scratch session
counts 18 violations at each level between a branched net's old wires, its
other pins and the branch, which are one net in the layout and three
objects in that session; the sign-off command's routing check, which reads
the final layout, found none.

A chip built on release 1.1's or 2.1's base layers would take the change on
new Metal1, Via1 and Metal2 masks. ``scripts/mask_diff.py`` reads them from
the GDS, and ``make mask-diff-selftest`` shows it reporting a changed Metal3
wire and a moved via cell in a small case.

4 Sign-Off in the Working Tree
==============================

The whole sign-off of ``trofa_fsync`` release 1.2 (``signoff run
signoff/trofa_fsync_eco12.toml``, commit 9f551ff's sources with the bench's
earlier 220-offset sweep) passed 31 checks and failed only ``record``,
which needs the release run's ``--record``: setup +0.538 ns and hold
+0.044 ns, power 25.63 mW, mutants 26 of 30 and 19 of 20 in control, as in
release 1.1. Its bench took 25 minutes to compile, because the dispatcher
put a loop around every test in the bench's main process, and the bench
was changed so that added tests run in a process of their own (4.5
minutes, commit 342bcf8). For ``trofa_fsync8`` release 2.2 the timing,
layout, decks and project groups passed (setup +0.595 ns, hold +0.059 ns,
25.02 mW, DRC and LVS clean), and the function group runs in the release
run.

5 Not Run
=========

Antennas were checked by the flow's checker on the final database (0
violations) and by the sign-off command. No layer jumper was needed. The
Liberty views, rebuilt from the new layouts, differ by up to 0.04 ns in the
pclk minimum period and some pclk-to-output arcs.
