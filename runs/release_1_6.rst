======================================
Release Run of dse 1.6, Commit 49147f6
======================================

1. Run
======

Release 1.6 lets a kernel write to a row that the loader has read ahead wait for the pending update's start, in
the three configurations that carry the delivered loader (``dse_hold``, ``dse_1597`` and ``dse_lp``), and lays
out the 1597.44 MHz grade with a clock tree hook that builds the grade's trees again under the sign-off timer's
gate timing (Loader Writes: Kernel Writes Wait for a Start). The frozen design ``dse``, release 1.0, is
unchanged. The release run is ``make release THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit 49147f6, with
an empty HOME and only the machine's tool paths set, alone on the machine but for short reads of the working
build and one target check of the delivered layout in the working build. The clone was made at commit c0f5ee3,
and its builds (``make base eco-gds eco-views frozen eco-source grade-gds grade-views grade-source lp-gds lp-views
lp-frozen lp-source THREADS=8``) ran there in 27 minutes beside run whole_grade. It was then brought to commit
49147f6, which changes runs/signoff.csv and run records alone, and ``make release`` found every build up to date.
The clone's layouts gave the checksums of flow/layouts.sha256 (delivered netlist ba436947, delivered DEF 81c9613b,
grade DEF 5bc5896f), the gated DEF 9e02de50 and the frozen DEF equal to release 1.0.

A first start of the run was stopped after 38 minutes, before any verdict: it had been started as ``make -n
release`` by mistake, which ran the sign-off lines of the recipe but would only have printed the scan and target
checks, and its output went to a pipe that would have closed early. The run below started afresh in the same
clone.

The run took 267 minutes from the start of ``make release`` to the last target check, and make ended with
``done 0``. It ran the whole sign-off of ``dse``, ``dse_hold``, ``dse_1597`` and ``dse_lp`` with the release bars,
under which no item may be open, and then the project's scan and target checks on the four layouts. No row stood
in a pending list, so the grade and the gated design ran with the bars. At most 22.9 GB of the 48 GB were in
use (sampled every 5 s).

2. Verdicts
===========

The lines that concern the release read as follows, each configuration's lines above its verdict, and then the
scan and target checks in the order frozen design, delivered design, grade, gated design.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1741 s
   PASS  gatesim      24 of 24 items passed, 4127 s
   PASS  mutants      2 of 2 items passed, 4277 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 524 s
   PASS  slack        45 of 45 items passed, 795 s
   PASS  gatesim      24 of 24 items passed, 4068 s
   PASS  mutants      2 of 2 items passed, 4156 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_hold: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 615 s
   PASS  slack        45 of 45 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 3473 s
   PASS  mutants      2 of 2 items passed, 3567 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_1597: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 623 s
   PASS  slack        42 of 42 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 3497 s
   PASS  mutants      2 of 2 items passed, 3632 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_lp: 31 passed; not applicable: antenna, levels, faults
   clock gates: 455, 455 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.53      32.00
   pass  clk_skew_ps                   22.21      30.00
   pass  clk_insertion_ps             298.90     339.08
   pass  ring_clk_skew_ps               6.27      30.00
   pass  ring_clk_insertion_ps        278.63    5000.00
   targets: all pass
   clock gates: 455, 455 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.99      32.00
   pass  clk_skew_ps                   21.65      30.00
   pass  clk_insertion_ps             298.90     339.08
   pass  ring_clk_skew_ps               6.85      30.00
   pass  ring_clk_insertion_ps        279.21    5000.00
   targets: all pass
   clock gates: 454, 454 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                17.58      32.00
   pass  clk_skew_ps                   19.16      30.00
   pass  clk_insertion_ps             240.09     313.00
   pass  ring_clk_skew_ps               9.16      30.00
   pass  ring_clk_insertion_ps        221.97    5000.00
   targets: all pass
   clock gates: 466, 455 held open by scan_en, 11 of 11 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.98      32.00
   pass  clk_skew_ps                   21.66      30.00
   pass  clk_insertion_ps             298.91     339.08
   pass  ring_clk_skew_ps               6.85      30.00
   pass  ring_clk_insertion_ps        279.21    5000.00
   targets: all pass

3. Figures
==========

Each record check compared the run's main figures with runs/signoff.csv: the rows of ``dse``, those of
``dse_hold`` written by run whole_writes and those of ``dse_1597`` written by run whole_grade, all on the same
layouts, and for ``dse_lp`` the rows of release 1.5's run whole_lp_mend, made on the gated layout of release 1.5.
Every record check passed (19 of 19 figures each).

=============  ======================  =======  ==========  ========  ================  ===================
Design         Setup at SS / hold, ps  Power    IR drop     Synth.    Mutants, all /    Coverage, lines /
                                                            cells     control           branches
=============  ======================  =======  ==========  ========  ================  ===================
dse            +27.6 / +3.9            88.8 mW  0.51%       62,885    100%, 90%         99.3% / 99.0%
dse_hold       +27.7 / +3.9            88.9 mW  0.51%       63,594    100%, 90%         99.7% / 99.4%
dse_1597       +22.5 / +3.5            95.5 mW  0.50%       63,594    100%, 90%         99.7% / 99.4%
dse_lp         +27.7 / +2.6            45.9 mW  0.33%       63,067    100%, 90%         99.7% / 99.4%
=============  ======================  =======  ==========  ========  ================  ===================

4. What Was Not Judged
======================

Each configuration leaves out what its earlier whole runs left out (Whole Sign-off Runs: Closure of dse, sections
5 and 6; Release 1.3: the 1597.44 MHz Grade's Record, section 6; SRAM Clock Gating: the Gated Design dse_lp,
section 7). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only models, the rtl check rests
part of its compare points on random cycles, and the DRC deck ran on a sample of the die's windows. No [[fault]]
is listed, and the antenna check does not apply to the kit. The branches of ``make release`` that run the grade or
the gated design without the bars while one of their rows stands in a pending list did not run, since no row
stood. The gated design had no whole run with ``--record`` on its layout of release 1.6, so its rows of
runs/signoff.csv are still release 1.5's. CI was not run on commit 49147f6 or on the commits after it, which
change documents, comments, the README and the report of the views' figures (flow/view_figures.py, which CI does
not run). CI last passed on a clean checkout of commit f47fec1, which has the grade's first layout of release 1.6.
