.. ----------------------------------------------------------------------------
.. release_notes.rst  Release notes of the hardened block
.. ----------------------------------------------------------------------------

=============================
TROFA-FSYNC Release Notes
=============================

-------------
1 Release 1.1
-------------

Release 1.1 is a functional change of ``trofa_fsync`` made as an ECO on the
routed database of release 1.0, with spare cells for later metal-only
changes and timing models of mode ``shift``. It is signed off by its own
configuration, ``signoff/trofa_fsync_eco.toml``, in modes ``func`` and
``shift`` at the slow, typical and fast corners, by run r11, ``make
signoff`` from a clean clone of commit 2f8acf5, which ended SIGNOFF PASS
with every own check of the project passing. The record of run r11 gives
the checksums of the GDS, the netlists and the SPEF files.

1.1 Changes
~~~~~~~~~~~

- The frame numbers stored in each buffer now stay within 127 of the frame
  being released by construction (TROFA-FSYNC Specification, section 4.6).
  A write stage drops a frame 64 or more ahead of its lane's known head,
  and a lane that joins after a release is kept out while its first frame
  lies more than 63 after or 64 before the candidate. Neither rule acts
  with ready high. TROFA-FSYNC Interface, section 3.5, gives what the ports
  and counters show when one acts.
- 320 spare gates in 16 clusters (TROFA-FSYNC Integration, section 8).
- Liberty of modes ``func`` and ``shift`` at each corner, named
  ``trofa_fsync_<mode>_<corner>.lib``. The release-1.0 files
  ``trofa_fsync_<corner>.lib`` are replaced by the func files.
- The pins, the outline, the clock tree and every release-1.0 cell's
  place are unchanged, as the frozen check of the configuration shows. The
  RTL, the testbench, the model and the test cases of release 1.1 are the
  release-1.0 files with the patches of ``eco/``, built by
  ``make eco-sources``.

1.2 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

- With the new rule a buffer that still has room may drop a frame while
  ready trickles far beyond the stall bound. The frame is then sent without
  that carrier and flagged degraded, and the drop is counted.
- The smallest timing margin of the bench case that reaches the rule is 21
  clk_core cycles in the reference model. The case matches the RTL beat for
  beat, but a change of the drain pipeline by a few cycles could move it.
- The timing models keep nominal delays with the 5% OCV in their setup and
  hold only, as in release 1.0.
- Four of the 30 mutants and one of the 20 in control logic survive, the
  same as in release 1.0, shown by reasoning to change no port in mode
  ``func``.

-------------
2 Release 1.0
-------------

Release 1.0 is the first hand-off of ``trofa_fsync`` to chip integration:
the frame synchronizer and deskew buffer with six carriers, six
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros and about 32,400 placed cells in
IHP SG13G2 at 120 MHz. It is signed off in modes ``func`` and ``shift`` at
the slow, typical and fast corners by run r07 at commit 5df8127, which ended SIGNOFF PASS with every own check
of the project passing.

2.1 Contents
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

2.2 Changes Since the Seven-Carrier Layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier count is 6, set by the completed carrier-count trial (run
r02). Ports are ``car_data[47:0]`` and ``car_valid[5:0]``, and the register
map keeps room for eight carriers, with the fields of carriers 6 and 7 as
TROFA-FSYNC Interface section 4.2 gives them. The floorplan is two SRAM
columns of three with placement regions for the lanes and the aligner, the
port buffers stand at their pins, and an ECO stage runs on the routed
layout. The bench checks the clk_core edge of the first bonded beat that
the divided clocks' phase sets, and passes from random start states.

2.3 Known Limitations
~~~~~~~~~~~~~~~~~~~~~

The items below are not met in full or were not checked. None of them is
a sign-off miss.

- That one buffer spans at most 127 frame numbers while its head is the
  release candidate is not proven for a long stall with ready trickling
  (closed in release 1.1).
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
