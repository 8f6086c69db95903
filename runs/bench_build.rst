==========================
Testbench Build Time in CI
==========================

1. Finding
==========

Sign-off runs the self-checking testbench in Verilator, and CI runs that check on every landing. Once the
testbench had its own symbol model, the check took minutes instead of seconds. In the full CI run ``ci3`` it
took 596 s, of which the tests themselves took 4.4 s. Verilator unrolled the loops of the testbench's own lag
model (``own_metric`` and ``own_thresholds_tight`` in ``tb/dse_tb_own.svh``) with their functions inlined, and
wrote 25 MB of C++ into one file, whose compile took about nine minutes on one core. The next CI run, ``ci4``,
was stopped after 18 minutes inside the testbench check.

The check in ``ci3`` and Verilator's summary of its build read as follows.

::

   PASS  bench        15 of 15 items passed, 596 s

::

   - Verilator: Built from 1.468 MB sources in 29 modules, into 28.921 MB in 22 C++ files needing 0.063 MB

2. Fix
======

Each of those loops now carries ``/* verilator unroll_disable */``, and any later loop over a large count that
calls functions gets the same pragma. The check then built in about 90 s and passed all 15 items, as the run
``tbtest`` shows.

::

   PASS  bench        15 of 15 items passed, 108 s

::

   - Verilator: Built from 1.555 MB sources in 29 modules, into 13.444 MB in 22 C++ files needing 0.048 MB

3. Before and After
===================

The check's figures are compared below.

==============================  ============  ============  ============
Figure                          ci3           ci4           tbtest
==============================  ============  ============  ============
Check time (s)                  596           stopped at    108
                                              18 min
Generated C++ (MB)              28.9          not kept      13.4
Largest C++ file (MB)           25.0          not kept      8.8
Items passed                    15 of 15      not reached   15 of 15
==============================  ============  ============  ============

Before the own model was added, the same check took 32 s in the first CI run (``ci``).

4. Open Points
==============

The check still takes over three times as long as before the own model, and the C++ build is most of it. A
later run with mutants (``ci1``) took 132 s for the same check. The cause in ``ci4`` was not confirmed from its
own logs, which end when the run was stopped.

5. The Hold Run of Release 1.1
==============================

The first build of the release 1.1 testbench, in the check run ``verif_bench`` (``signoff run signoff/dse.toml
--only lock,design,bench``), spent 234 s in Verilator's conversion and then more than 25 minutes compiling one
C++ file of 25.7 MB, and was stopped. Verilator expands every call of a task in place, and the hold run called
the same few tasks (send a symbol, write a register, drain the loader) about 60 times, while
``case_between_runs`` and the hold run each added a further expanded copy of ``run_case``.

Two changes took the expansion out without changing what any run drives or checks:

- The hold run's repeated calls are served by one process in ``tb/dse_tb_hold.svh``: a call hands its arguments
  over and waits in the same time step until the process has finished, so no clock edge is added or lost.
- ``tb/dse_tb.sv`` sets each case run up in a ``case`` statement and then calls ``run_case`` in one place, in a
  loop that also serves the second case of the shared run ``count_change`` and ``saturation``.

The largest C++ file then measured 6.3 MB, against 13.1 MB for the release 1.0 testbench built with the same
command, and the check ``make bench`` (run ``bench_11``, on the checkout of this change) read as follows.

::

   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 272 s
