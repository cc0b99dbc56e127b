===========================
r05 CI From a Fresh Clone
===========================

``.ci/run`` was run in a fresh clone of commit 1dc04b0, with an empty HOME
and no build folder, beside a full sign-off run on the same machine. It
passed in about nine minutes. The sign-off command's bench, coverage and
mutant checks took six and a half minutes of that (mutants OPEN at 25 of
30, as listed in signoff/pending), the flow through global placement with
its checks about one minute, equivalence of the placed netlist well under
a minute (equivalent, with scan_en held low), and the early sign-off
38 s::

    PASS  bench        17 of 17 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 148 s
    OPEN  mutants      1 of 2 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  constrained  19 of 19 items passed, 38 s
    PASS  sdc          22 of 22 items passed, 38 s

The placed-design check (``flow/check_placed.tcl``) was then run once in
that clone with a constraint naming a pin that does not exist appended to
``constraints/func.sdc``. It failed as it should, with two faults: the pin
was not found, and the false path therefore covered nothing.

The channel-density check joined CI after this run. On the globally placed
design of r04 it reads 39.7% and 46.1%, and on the final layout 43.7% and
50.0%; its self-test runs it against a 30% limit and sees it fail.
