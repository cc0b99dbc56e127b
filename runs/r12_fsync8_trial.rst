=======================================
r12 Trial Synthesis of trofa_fsync8
=======================================

Run r12 synthesized the eight-carrier level at commit 40bf483
(``make fsync8-synth``), from release 1.1's patched RTL with the top
renamed ``trofa_fsync8`` and eight carriers as its default, in the flow's
own synthesis with every unit kept. ``make fsync8-floorplan`` then sized
the outline from that netlist.

Size
----

Flop area is counted with every flop as its scan flop
(``sg13g2_sdfrbp_1``, 68.95 µm²), as the floorplan script counts it.

.. list-table::
   :header-rows: 1

   * - Item
     - trofa_fsync8
   * - Standard cells, synthesized
     - 35,675
   * - Flops to become scan flops, flops kept
     - 7,018, 8
   * - Cell area as synthesized (µm²)
     - 603,967
   * - Cell area with scan flops (µm²)
     - 743,806
   * - SRAM area, eight macros (µm²)
     - 1,205,201
   * - Core at 53% (µm)
     - 2,347.20 x 1,564.92, 414 rows of 4,890 sites
   * - Die (µm)
     - 2,367.36 x 1,580.04, 3.741 mm²
   * - Utilization at the floorplan
     - 53.06%

The die lies within the specification's goal of 3.60 to 3.90 mm². The cell
area falls inside the plan's 0.71 to 0.78 mm², and the synthesized count is
half the planned 72,000 cells.

Per Unit
--------

``scripts/module_counts.py`` compared the netlist with release 1.0's
six-carrier one. Every lane unit has the same size a lane at both counts, so
the level scales by its lanes and the aligner's eight-way paths.

.. code-block:: text

   unit             cells@6   flops@6   cells@8   flops@8   per lane@6   per lane@8
   u_packer            1649       534      2193       712        274.8        274.1
   u_correlator        6584      1014      8756      1352       1097.3       1094.5
   u_flywheel          3218       384      4368       512        536.3        546.0
   u_writer            6454      1332      8687      1776       1075.7       1085.9
   u_aligner           6628      1630      8718      2051
   u_regs              1709       401      2266       509
   total              26840      5395     35683      7026

The eight-carrier column holds release 1.1's RTL and the six-carrier one
release 1.0's, so the write stage's ten more cells a lane include release
1.1's change.

Channels
--------

The floorplan script estimates each channel's density from its four lanes'
cells with scan flops, grown by 11% for clock, hold, repair and spare
cells as release 1.1's lanes grew, over the channel between the SRAM
halos. With the middle rows back to back (40 µm between them) both
channels came to 65.1% and 65.0%, under the 70% budget, so the outline
stood as computed.
