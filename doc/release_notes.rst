.. ----------------------------------------------------------------------------
.. release_notes.rst  Release notes of the hardened block
.. ----------------------------------------------------------------------------

=============================
TROFA-FSYNC Release Notes
=============================

-------------
1 Release 1.0
-------------

Release 1.0 is the first hand-off of ``trofa_fsync`` to chip integration:
the frame synchronizer and deskew buffer with six carriers, six
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros and about 32,400 placed cells in
IHP SG13G2 at 120 MHz. It is signed off in modes ``func`` and ``shift`` at
the slow, typical and fast corners by run r07 at commit 5df8127, which ended SIGNOFF PASS with every own check
of the project passing.

1.1 Contents
~~~~~~~~~~~~

The release holds the items below. The large views are rebuilt by
``make handoff`` from the committed flow, and their checksums are those of
run r07.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints for both modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, and resolved
       copies per mode and corner in ``handoff/``
   * - LEF abstract, Liberty at three corners, insertion-delay table
     - ``handoff/``
   * - GDS, final netlist, netlist with power pins, SPEF per corner
     - ``build/handoff/`` after ``make handoff``, checksums in the record
       of run r07
   * - Integration notes
     - TROFA-FSYNC Integration
   * - Specification and interface
     - TROFA-FSYNC Specification, TROFA-FSYNC Interface

1.2 Changes Since the Seven-Carrier Layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier count is 6, set by the completed carrier-count trial (run
r02). Ports are ``car_data[47:0]`` and ``car_valid[5:0]``, and the register
map keeps room for eight carriers, with the fields of carriers 6 and 7 as
TROFA-FSYNC Interface section 4.2 gives them. The floorplan is two SRAM
columns of three with placement regions for the lanes and the aligner, the
port buffers stand at their pins, and an ECO stage runs on the routed
layout. The bench checks the clk_core edge of the first bonded beat that
the divided clocks' phase sets, and passes from random start states.

1.3 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

The items below are not met in full or were not checked. None of them is
a sign-off miss.

- That one buffer spans at most 127 frame numbers while its head is the
  release candidate is not proven for a long stall with ready trickling.
  If it were exceeded the release would pause until 64 drops in succession
  resynchronize the block, and no frame would be misbonded. A directed test
  and a search over about 170 trickle settings found at most 79.
- The timing models cover mode ``func``. Their delays are nominal, and the
  5% OCV is in their setup and hold figures only, so the chip's timer must
  derate the block's delays as it derates its cells. The resets and scan
  ports are left to the SDC.
- The resolved SDC is given per mode and corner, because the port delays
  count from the mean clock arrival, which differs between corners.
- The SPEF files carry the date of their extraction, so their checksums
  change with every build.
- Four mutants survive; they were shown by reasoning to change no port in
  mode ``func``.
- The placed cell count is about 5% above the planned 31,000.
