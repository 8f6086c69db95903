======================================
Release Run of dse 1.3, Commit 85e7acc
======================================

1. Run
======

Release 1.3 adds the 1597.44 MHz speed grade of the delivered design, ``dse_1597`` (Design Plan, section 12;
Release 1.3: the 1597.44 MHz Grade's Record). Its release run is ``make release THREADS=8 SIGNOFF_JOBS=8``, run on a clean
checkout of commit 85e7acc, alone on the machine, and it took 148 minutes. It rebuilt the frozen design (release
1.0) with its checksum, the delivered design (the ECO of releases 1.1 and 1.2) from the patched copy, and the
grade's layout from the delivered netlist at the grade's constraints, each to GDS and the hand-off views. It then
ran the whole sign-off of ``dse``, ``dse_hold`` and ``dse_1597`` with the release bars, under which no item may
be open, and the project's scan and target checks on the three layouts. No row stood in a pending list, so
the grade ran with the bars. At most 23.8 GB of the 48 GB were in use (sampled every 5 s).

2. Verdicts
===========

The lines that concern the release read as follows, each configuration's lines above its verdict.

::

   PASS  gatesim      24 of 24 items passed, 2776 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 2344 s
   PASS  mutants      2 of 2 items passed, 2429 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_hold: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 392 s
   PASS  slack        45 of 45 items passed, 1018 s
   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_1597: 31 passed; not applicable: antenna, levels, faults
   SCAN PASS: 16 chains
   targets: all pass
   SCAN PASS: 16 chains
   targets: all pass
   SCAN PASS: 16 chains
   pass  slvt_share_pct                17.14      32.00
   pass  clk_skew_ps                   13.43      30.00
   pass  clk_insertion_ps             227.84     313.00
   targets: all pass

The frozen design (dse) and the delivered design (dse_hold) gave the figures of release 1.2: setup slack +27.6
ps and hold slack +3.9 ps, 62,885 and 63,335 synthesized cells, 88.8 mW, mutants 30 of 30 and 18 of 20 with
survivors 93 and 103 alone, and their record checks found every figure within 2% of runs/signoff.csv. They are
the first whole runs of both after their modes moved into signoff/dse_modes.toml, and they passed.

The grade (dse_1597) passed with the bars: setup slack +19.8 ps at SS and hold slack +2.7 ps at 626.001 ps,
96.2 mW, the same 63,335 synthesized cells as the delivered design, gate-level runs 24 of 24 at its period, and
the same two mutant survivors. Its rebuilt check found the four committed views of views/1597 equal to those that
the run built, and views/dse.lef equal to the grade's abstract. Its frozen check found ports, pins, pin order and
outline unchanged against the delivered routed DEF. Its record check found every figure within 2% of the rows
that the run record_1597 wrote. The scan and target checks passed on the three layouts, in the order frozen
design, delivered design, grade; the grade's own figures are shown.

The run's routed DEFs begin with the SHA-256 digests 2f270e28c65224d7 (frozen design, equal to release 1.0),
2b035cfe9be2de35 (delivered design, equal to release 1.2) and aaf9e65d4ff5c8ec (grade, equal to run
whole_1597 and to the CI builds).

3. Leakage of both grades
=========================

The power check writes each instance's power at its own corner into power/instances.tsv, and its figure
leakage_power_mw is the sum over all instances. That sum is 1.60 mW in the standard grade (dse_hold) and 1.70 mW
in the grade. It includes the eleven SRAMs' leakage from their timing views, 0.129 mW each and 1.42 mW in all.
The standard cells alone leak 0.180 mW in the standard grade and 0.281 mW in the grade, whose SLVT share is
17.1% against 8.6%. This record first gave 1.60 and 1.70 mW as the standard cells' leakage. The split was
taken from this run's files by flow/lp/power_classes.py (record of the gated design).

4. What was not judged
======================

Each configuration leaves out what its earlier whole runs left out (Whole Sign-off Runs, sections 5 and 6; the
1597.44 MHz Grade's Record, section 6). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only models, the rtl
check rests part of its compare points on random cycles, and the DRC deck ran on a sample of the die's windows.
No [[fault]] is listed, and the antenna check does not apply to the kit. The branch of ``make release`` that
runs the grade without the bars while a grade row stands in a pending list did not run, since no row stood.
