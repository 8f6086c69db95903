======================================
Release Run of dse 1.5, Commit 1f73cbf
======================================

1. Run
======

Release 1.5 carries the loader mend in the three configurations that use the delivered loader: the delivered
design ``dse_hold``, the 1597.44 MHz grade ``dse_1597`` and the gated design ``dse_lp`` (Design Plan, section
14; Loader Mend: Updates End at kern_last). The frozen design ``dse``, release 1.0, is unchanged. Its release
run is ``make release THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit 1f73cbf, with an empty HOME and only
the machine's tool paths set, alone on the machine but for short reads of the working build. The clone was made at
commit e724a44, and its builds (``make base eco-gds eco-views frozen eco-source grade-gds grade-views
grade-source lp-gds lp-views lp-frozen lp-source THREADS=8``) ran there in 25 minutes beside run whole_1597_mend.
It was then brought to commit 1f73cbf, which changes runs/signoff.csv alone, and ``make release`` found every
build up to date. The clone's layouts gave the checksums of flow/layouts.sha256 (delivered netlist 30a8c95a,
delivered DEF c26ac3c6, grade DEF 60de3b2f), the gated DEF e575b5dd and the frozen DEF 2f270e28, equal to release
1.0.

The run took 218 minutes from the start of ``make release`` to the last target check. It ran the whole sign-off
of ``dse``, ``dse_hold``, ``dse_1597`` and ``dse_lp`` with the release bars, under which no item may be open,
and then the project's scan and target checks on the four layouts. No row stood in a pending list, so the grade
and the gated design ran with the bars. At most 23.3 GB of the 48 GB were in use (sampled every 5 s).

2. Verdicts
===========

The lines that concern the release read as follows, each configuration's lines above its verdict.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 3612 s
   PASS  mutants      2 of 2 items passed, 3659 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 535 s
   PASS  slack        45 of 45 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 3025 s
   PASS  mutants      2 of 2 items passed, 3147 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_hold: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 484 s
   PASS  slack        45 of 45 items passed, 544 s
   PASS  gatesim      24 of 24 items passed, 3282 s
   PASS  mutants      2 of 2 items passed, 3368 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_1597: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 515 s
   PASS  slack        42 of 42 items passed, 570 s
   PASS  gatesim      24 of 24 items passed, 2745 s
   PASS  mutants      2 of 2 items passed, 2776 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_lp: 31 passed; not applicable: antenna, levels, faults
   clock gates: 455, 455 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.53      32.00
   pass  clk_skew_ps                   22.21      30.00
   pass  clk_insertion_ps             298.90     339.08
   targets: all pass
   clock gates: 455, 455 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.94      32.00
   pass  clk_skew_ps                   22.40      30.00
   pass  clk_insertion_ps             299.59     339.08
   targets: all pass
   clock gates: 454, 454 held open by scan_en, 0 of 0 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                17.35      32.00
   pass  clk_skew_ps                   18.25      30.00
   pass  clk_insertion_ps             232.41     313.00
   targets: all pass
   clock gates: 466, 455 held open by scan_en, 11 of 11 SRAM gates tied low
   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.94      32.00
   pass  clk_skew_ps                   22.40      30.00
   pass  clk_insertion_ps             299.60     339.08
   targets: all pass

3. Figures
==========

The four configurations gave the figures of their earlier whole runs, and each record check found every figure
within 2% of runs/signoff.csv:

=============  ======================  =======  ==========  ========  ================  ===================
Design         Setup at SS / hold, ps  Power    IR drop     Synth.    Mutants, all /    Coverage, lines /
                                                            cells     control           branches
=============  ======================  =======  ==========  ========  ================  ===================
dse            +27.6 / +3.9            88.8 mW  0.51%       62,885    30/30, 18/20      99.3% / 99.0%
dse_hold       +22.1 / +3.9            88.9 mW  0.51%       63,136    30/30, 18/20      99.7% / 99.4%
dse_1597       +11.3 / +3.5            95.3 mW  0.50%       63,136    30/30, 18/20      99.7% / 99.4%
dse_lp         +22.1 / +3.2            45.9 mW  0.33%       62,305    30/30, 18/20      99.7% / 99.4%
=============  ======================  =======  ==========  ========  ================  ===================

The frozen design equals release 1.0. The delivered design's rebuilt check found the five committed views and the
frozen table equal to a rebuild, its frozen check found no change of ports, pins, pin order, outline or
placement against the frozen layout, and its goals 736 cells added, none moved or resized and 1,781 nets
rerouted. The grade's frozen check found ports, pins, pin order and outline unchanged against the delivered
layout. The gated design's goals passed with 45.9 mW (at most 50), 22 cells added, 11 removed, none moved or
resized and 57 nets rerouted. Its delivered design caught 18
of 20 control mutants in this run, where run whole_hold, made before the loader run's boundary sweep, caught 17.

The scan and target checks ran in the order frozen design, delivered design, grade, gated design. The grade's
final netlist holds 454 clock gates, as the delivered synthesized netlist does; the delivered ECO keeps the
frozen layout's 455, and the gated design adds its 11 SRAM gates to those.

4. What Was Not Judged
======================

Each configuration leaves out what its earlier whole runs left out (Whole Sign-off Runs: Closure of dse, sections
5 and 6; Release 1.3: the 1597.44 MHz Grade's Record, section 6; SRAM Clock Gating: the Gated Design dse_lp,
section 7). Paths through the SRAMs, power and
IR drop rest on the SRAMs' typical-only models, the rtl check rests part of its compare points on random cycles,
and the DRC deck ran on a sample of the die's windows. No [[fault]] is listed, and the antenna check does not
apply to the kit. The branches of ``make release`` that run the grade or the gated design without the bars while
one of their rows stands in a pending list did not run, since no row stood. CI was not run on commit 1f73cbf
itself. It passed on a clean checkout of commit a258f41, which adds this record's first text and the README's
status to 1f73cbf, in 39.9 minutes alone on the machine at up to 24.7 GB, and before that on clean checkouts of
commits 88dc385 and 8d575cc, whose sources and layouts are those of 1f73cbf.
