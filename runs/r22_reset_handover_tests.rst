============================================================
r22 Reset in the Configuration Hand-Over, and Drain Gaps
============================================================

Two faults were found in the released function of both levels (TROFA-FSYNC
Design Review, section 7): F1, a ``presetn`` that cuts a configuration
handshake can hand the core a mix of the carried set and the reset values,
and F2, the drain idles between frames after a stall. This run shows F1 on
the RTL of releases 1.1 and 2.1 with the new bench cases, and measures F2
once on release 1.2 and 2.2.

1 Bench Cases of F1
===================

``eco12/tb.patch`` adds two tests to the bench, both observed at the ports
alone, so that they also run on the netlists. Carriers that stay bonded with
perfect unique words show the enables and a length that is not pending.
Carriers kept locked with unique words of 13 and then 12 matching symbols
place each threshold at 12 or less, 13, or 14 and more.

- ``reset_handshake`` loads an old set (ENABLE all carriers, L = 64,
  THRESHOLD0 0x0D0D0D0D, THRESHOLD1 0x0C0C0C0C), writes THRESHOLD0 =
  0x0C0C0C0C, and asserts ``presetn`` for its minimum length, three pclk
  cycles, at 56 offsets from 9.75 ns before the request rises to 100.25 ns
  after it, in steps of 2 ns, with the clk_core phase at the request moved
  as well. The core must hold the old set or the whole carried set,
  and after the next handshake the reset values, with UPDATING clear.
- ``reset_idle`` asserts ``presetn`` four times far from any handshake. The
  first access after the release must read UPDATING high, and the core
  must take the reset values.

The sign-off command takes twelve bench runs at most, so both tests run in
the ``reset_apb`` run after that test, each from its own power-up
(``+test=reset_apb,reset_handshake,reset_idle``).

The sweep was first written with 220 offsets in steps of 0.5 ns. That
run failed at 15 offsets on release 1.1 and 19 on release 2.1, from 4.75 to
19.75 ns after the request, and passed on releases 1.2 and 2.2, but it took
75 s in the simulator at six carriers and 8 minutes at eight, and the
sign-off command repeats each run on two netlists and for every mutant. The
steps were therefore widened to 2 ns, which still falls in that window
several times at each level. Both sweeps were run on the unpatched RTL of
both releases (scratch copies of ``build/eco/src`` and ``build/fsync8/src``
with the bench patch alone) and on the patched sources, with the simulator
options of ``make bench-random``. The 2 ns sweep gave the lines below, in
20 s at six carriers and 126 s at eight.

.. code-block:: text

   Release 1.1
   BENCH FAIL reset_handshake: presetn at 987563.95 ns, 10.25 ns after the request rises
     (first clk_core edge at 4.47 ns): the core holds no carrier bonded at L 64; old set
     ENABLE 111111, L 64, thresholds 13 13 13 13 12 12; carried set ENABLE 111111, L 64,
     thresholds 12 12 12 12 12 12; defaults ENABLE 000000, L 256, thresholds 14 14 14 14 14 14
     (1023890.238 ns, cycle 122857)
   reset_handshake: 56 presetn offsets from -9.75 to 100.25 ns: the core kept the old set
     8 times, took the carried set 44 times and held neither 4 times (cycle 654596)
   BENCH FAIL reset_handshake: 4 errors

   Release 2.1
   BENCH FAIL reset_handshake: presetn at 894861.95 ns, 8.25 ns after the request rises
     (first clk_core edge at 5.38 ns): the core holds no carrier bonded at L 64; ...
   reset_handshake: 56 presetn offsets from -9.75 to 100.25 ns: the core kept the old set
     7 times, took the carried set 44 times and held neither 5 times (cycle 656136)
   BENCH FAIL reset_handshake: 5 errors

   Release 1.2 and 2.2
   reset_handshake: 56 presetn offsets ...: the core kept the old set 8 times, took the
     carried set 48 times and held neither 0 times (cycle 655394)
   reset_handshake: 56 presetn offsets ...: the core kept the old set 7 times, took the
     carried set 49 times and held neither 0 times (cycle 657113)
   BENCH PASS

The 0.5 ns sweep gave, for comparison:

.. code-block:: text

   Release 1.1
   BENCH FAIL reset_handshake: presetn at 3695711.45 ns, 7.75 ns after the request rises
     (first clk_core edge at 4.43 ns): the core holds no carrier bonded at L 64; old set
     ENABLE 111111, L 64, thresholds 13 13 13 13 12 12; carried set ENABLE 111111, L 64,
     thresholds 12 12 12 12 12 12; defaults ENABLE 000000, L 256, thresholds 14 14 14 14 14 14
     (3732040.206 ns, cycle 447809)
   reset_handshake: 220 presetn offsets from -9.75 to 99.75 ns: the core kept the old set
     28 times, took the carried set 177 times and held neither 15 times (cycle 2605356)
   BENCH FAIL reset_apb,reset_handshake,reset_idle: 15 errors

   Release 2.1
   BENCH FAIL reset_handshake: presetn at 3623720.95 ns, 7.25 ns after the request rises
     (first clk_core edge at 5.34 ns): the core holds no carrier bonded at L 64; ...
   reset_handshake: 220 presetn offsets ...: the core kept the old set 29 times, took the
     carried set 172 times and held neither 19 times (cycle 2612337)
   BENCH FAIL reset_apb,reset_handshake,reset_idle: 19 errors

   Release 1.2 and 2.2 (seeds 1 and 2)
   reset_handshake: 220 presetn offsets ...: the core kept the old set 28 times, took the
     carried set 192 times and held neither 0 times
   bench-random: every run passed from 2 random start states

The failing offsets of the 2 ns sweep are 10.25, 12.25, 16.25 and 18.25 ns
after the request on release 1.1 and 8.25, 12.25, 14.25, 16.25 and 18.25 ns
on release 2.1. In each failure of either sweep, ``presetn`` starts after the
first clk_core edge that follows the request, and the core's load edge two
cycles later comes after the first pclk edge in reset, which has already
reloaded the holding register with the reset values. The core then bonds
no carrier, which neither set would do.

``reset_idle`` passes on releases 1.1 and 2.1, as it must: it covers M1, a
qualifier taken from ``pready``, which neither release has. It was seen to
fail once on a scratch copy of release 1.2 with that qualifier:

.. code-block:: text

   BENCH FAIL reset_idle: presetn 0, far from a handshake: frames are still released after
     presetn cleared the enables (26122.923 ns, cycle 3134)

2 Drain Gaps of F2
==================

The bench test ``drain_gaps`` (``eco13/tb.patch``, scenarios in
``tests/cases/release13`` and ``release23``) counts the cycles in which
``m_axis_tready`` is high, a releasable frame is stored and no beat
transfers, from what the bench sent and what the stream shows. A frame's
first beat is due once word 0 of every carrier of its set is due, 36 cycles
after that carrier's last unique-word symbol, and every other carrier has
passed the frame or is inactive. On release 1.2 and 2.2 with the patch, the
scenario of the review (skews of 0 to 95 symbols, ``m_axis_tready`` low for
4,096 cycles after a frame and then high) gave the gaps below, counted at
the boundaries at which the next frame was stored in every lane.

.. list-table::
   :header-rows: 1

   * - Carriers
     - L
     - Boundaries
     - Smallest gap
     - Largest gap
     - Drain rate lost
   * - 8
     - 256
     - 7
     - 3
     - 5
     - 0.97% (33 idle cycles in 3,360 beats)
   * - 8
     - 64
     - 25
     - 3
     - 5
     - 4.88%
   * - 6
     - 256
     - 6
     - 3
     - 5
     - 1.28%
   * - 6
     - 64
     - 22
     - 3
     - 5
     - 6.38%

The 3-cycle gap is the first boundary after ``m_axis_tready`` rises, where
the output buffer hides two cycles. Every later boundary idles 5 cycles.
After a stall past the buffer's capacity (10,115 cycles at L = 256 with no
skew, so that every lane cuts frame 15 and drops frame 16) the boundary
after the cut frame idles 8 cycles, case M3 of the review:

.. code-block:: text

   BENCH FAIL drain_gaps: drain_l256: 5 idle cycles after frame 10, before frame 11,
     which was due from cycle 11511 (124364.115 ns, cycle 14922)
   drain_gaps: drain_overrun: 8 idle cycles after frame 15, before frame 17, which was
     due from cycle 74437 (cycle 79076)
   FIGURE drain_gap_cycles 8

Every one of the eight scenarios fails on release 1.2 and 2.2 on gaps alone
(210 and 242 errors), with every beat and count equal to the model. F2
stays open in releases 1.2 and 2.2 and is listed in the README, the release
notes and TROFA-FSYNC Interface, section 8.

3 Not Run
=========

The netlists of releases 1.1 and 2.1 were not run with the new bench. The
cases run on the final netlists of releases 1.2 and 2.2 in the sign-off
command's gate simulation (run r24). The clk_core phase at the request is
stepped with the offset and is not swept on its own.
