=================================================
r33 Reload After a Second rst_n, Before and After
=================================================

Runs of 2026-12-27 on the sources of releases 1.3 and 2.3 and on the
patched sources of releases 1.4 and 2.4 (``eco14/rtl.patch`` and
``eco14/tb.patch``). Each run named below used the committed patches; the
runs on release 1.3's and 2.3's RTL used scratch copies of
``build/eco13/src`` and ``build/fsync8/eco23/src`` with the bench patch
alone.

1 Fault
=======

After ``rst_n`` alone the shadow sets ``reload_request``, and the register
file schedules an update on the rise of its synchronized copy. At the load
the shadow raises ``cfg_ack`` and lowers ``reload_request`` at one clk_core
edge, and the two levels cross back through separate synchronizers. When a
pclk edge samples the acknowledge high and the request still high, and a
second ``rst_n`` raises the request again before the next pclk edge, the
register file clears ``cfg_req`` on the acknowledge and never sees the
request fall, so it never sees a rise. After the second reset nothing is
scheduled, the core keeps its reset values with every carrier disabled, and
STATUS reads 0x00010000 until software writes a configuration register.

2 Test
======

The bench test ``reset_reload`` (``eco14/tb.patch``, in the run
``+test=reset_core,reset_reload``) locks every carrier at L = 64, pulses
``rst_n`` for 100 ns, places a pclk rising edge at an offset from the load
edge (the fifth clk_core edge at which ``rst_n`` is high), and starts a
second 100 ns pulse 5 ns after that edge. It sweeps 20 offsets from -0.375
to +0.575 ns in steps of 0.05 ns. Each step must see UPDATING fall within
800 ns of the second release, then two frames bonded from every carrier
and STATUS reading every carrier locked. The bench reaches nothing inside
the design, and a simulation without delays never samples the two levels
apart, so the test alone passes on every release. ``make eco14-reload-probe``
and ``make fsync8-eco24-reload-probe`` (``tools/checks.mk``) therefore run it
on copies of ``fsync_regs.sv`` in which ``reload_request``, or in a second
copy ``cfg_ack``, reaches its synchronizer 0.3 ns late.

3 Results
=========

The probe on release 1.3's and 2.3's RTL with the bench patch, and on
releases 1.4 and 2.4:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Copy
     - 1.3 / 2.3
     - 1.4
     - 2.4
   * - Unaltered
     - 0 of 20 fail
     - 0 of 20 fail
     - 0 of 20 fail
   * - ``cfg_ack`` 0.3 ns late
     - 0 of 20 fail
     - 0 of 20 fail
     - 0 of 20 fail
   * - ``reload_request`` 0.3 ns late
     - 6 of 20 fail, at both levels
     - 0 of 20 fail
     - 0 of 20 fail

The six failing steps are the offsets inside the 0.3 ns window, the same
at six and eight carriers:

.. code-block:: text

   BENCH FAIL reset_reload: step 8, pclk edge 0.025 ns after the load edge: STATUS reads 00010000, UPDATING still 1 at 805 ns after rst_n (116706.788 ns, cycle 14004)
   BENCH FAIL reset_reload: step 9, pclk edge 0.075 ns after the load edge: STATUS reads 00010000, UPDATING still 1 at 805 ns after rst_n (129516.196 ns, cycle 15541)
   ...
   BENCH FAIL reset_reload: step 13, pclk edge 0.275 ns after the load edge: STATUS reads 00010000, UPDATING still 1 at 805 ns after rst_n (180720.492 ns, cycle 21685)
   BENCH FAIL reset_reload: 6 errors

With ``cfg_ack`` late on release 1.3, UPDATING fell within 365 ns, since
the register file then sees the request fall and rise again and runs a
second handshake. On releases 1.4 and 2.4 it fell within 205 ns in every
step of every copy. ``signoff run`` with ``--only lock,design,bench`` passed
all twelve runs at both levels (lock 2 of 2, design 14 of 14, bench 17 of
17). The run ``+test=reset_core,reset_reload`` took 0.54 to 0.57 s in the
sign-off command's Verilator build at six carriers (0.44 to 0.48 s before)
and 3.6 to 3.7 s at eight (2.9 to 3.1 s before). All twelve runs of the
eight-carrier bench take about 44 s, and the command notes that over 40 s
slows gate simulation and mutants. They took about 44 s before the test
as well.

4 Mend
======

``eco14/rtl.patch`` takes the synchronized ``reload_request`` as a level:
the register file schedules an update while it is high and no update is
pending or in flight (``cfg_req`` or the synchronized acknowledge high).
The request is low before the acknowledge of the handshake that served it
falls, so it schedules no second update, and a request that a second reset
raises again is served whichever level arrives first. The other decision
that combines two separately synchronized levels is the update flag
(STATUS.UPDATING), which ORs the synchronized acknowledge with the
synchronized ``config_busy``. A core reset clears the first as it raises
the second, so the flag could read 0 for one pclk cycle. It now also
counts the acknowledge one cycle late (``ack_seen``, the register that
held the request's last value before). The counter events already allow
for such a split, and no decision in ``fsync_shadow`` combines two
synchronized levels.

5 Not Covered
=============

- The one-cycle stretch of UPDATING is not exercised: the bench polls
  STATUS about every three pclk cycles, and a probe copy with
  ``config_busy`` late passes on release 1.3 too.
- The sweep assumes the load at the fifth clk_core edge after the release.
  A later change of that depth would move the placed pclk edge off the load
  edge; the failures on release 1.3 show that it is on it now.
- Skews up to 0.575 ns, one gap of 5 ns before the second reset, and a
  fixed delay in place of metastability are tried.
