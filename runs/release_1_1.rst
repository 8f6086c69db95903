======================================
Release Run of dse 1.1, Commit 76a725a
======================================

1. Run
======

The release run of release 1.1 is a whole sign-off run with the release bars, under which no item may be open.
It ran as ``make release THREADS=8`` on a clean checkout of commit 76a725a, which rebuilt release 1.0 from the
repository's history, ran the ECO of release 1.1 on it, the final stage, the GDS and the hand-off views, ran
``signoff run signoff/dse.toml -j 4 --release`` on the final DEF and GDS, and then the project's scan and
target checks. It took 93 minutes in all.

2. Verdict
==========

The run passed every check that applies, the frozen check among them. The lines that concern the release
read as follows.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 391 s
   PASS  slack        45 of 45 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 4372 s
   PASS  drc          3 of 3 items passed, 4796 s
   PASS  mutants      2 of 2 items passed, 5024 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse: 31 passed; not applicable: antenna, levels, faults

The rebuilt check found the five committed views (abstract, SS and FF timing models, and the SDC of both modes)
and the frozen table equal to those that the run built. The frozen check found no change of ports, pins, pin
order, outline or placement against the rebuilt release 1.0 DEF outside the 219 removed cells, and counted 295
cells added, 0 resized, 0 moved and 971 nets rerouted. The record check found the run's figures within 2% of
runs/signoff.csv, which the whole run of commit c5c2db8 wrote. Every figure of the two runs but the RTL
simulation time is equal to the printed digits, for example setup +27.6 ps at SS, hold +3.9 ps at FF, 69,691 placed cells, 88.8 mW and 0.51% of
IR drop. The hold run passed on the RTL and on the synthesized and routed netlists.

The project's own checks then passed.

::

   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.58      32.00
   pass  clk_skew_ps                   22.05      30.00
   targets: all pass

3. What was not judged
======================

The run judges what the whole run of commit c5c2db8 judged, and leaves out the same items (Whole Sign-off Runs,
sections 5 and 6). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only models, the rtl
check rests part of its compare points on random cycles, and the DRC deck ran on a sample of the die's windows.
No [[fault]] is listed, and the antenna check does not apply to the kit. The frozen check counts rerouted nets
without judging them (ECO record, section 4).
