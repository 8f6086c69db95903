======================================
Whole Sign-off Runs: Closure of dse
======================================

1. Runs
=======

The whole sign-off ran twice on clean checkouts rebuilt by the Makefile. The first, on commit 9c6d533, was left
open by the mutant check. The second, on commit 59fa58d after the review findings C1 to C4 (Design Review,
section 4), gave SIGNOFF PASS. It ran as ``make ci`` followed by ``make signoff SIGNOFF_FLAGS=--record`` in the
same checkout, so the layout that sign-off judged is the one CI built. CI took 21 minutes and sign-off 47
minutes, with 8 threads for each tool and ``-j 4`` for sign-off. Its figures are in runs/signoff.csv.

2. Verdict
==========

The run of commit 59fa58d passed every check that applies. Its last lines read as follows.

::

   PASS  routing      6 of 6 items passed, 2120 s
   PASS  gatesim      24 of 24 items passed, 2490 s
   PASS  drc          3 of 3 items passed, 2715 s
   PASS  mutants      2 of 2 items passed, 2809 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks, which ``make signoff`` runs after sign-off, passed on the same layout.

::

   SCAN PASS: 16 chains
   pass  slvt_share_pct                 8.53      32.00
   pass  clk_skew_ps                   22.21      30.00
   pass  clk_insertion_ps             298.90     339.08
   targets: all pass

3. What failed on the way and how it was fixed
==============================================

The C1 fix first gated ``pilot_ready`` with the core reset synchronizer's output (commit 6b193fc). A sign-off
run of the layout and timing checks on that layout failed one item.

::

   FAIL  exceptions   2 of 3 items passed, 1313 s
           fail paths: 1 of 14 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:114

The bound on the path from ``rst_n`` to ``pilot_ready`` matched no path, because that path ran through the
synchronizer flops' asynchronous preset arcs, which static timing does not trace. The timing models of that
layout had no arc from ``rst_n`` either. So the assertion path could not be bounded, and the port was gated with
``rst_n`` itself instead (commit 93667db). The path is then a gate that the timer traces, the exception
matches it, and the timing checks passed on the new layout (setup +27.6 ps, hold +3.9 ps). Every other check of
that first run passed.

The mutant check, open at 25 of 30 in the run of 9c6d533, passed at 30 of 30 and 18 of 20 in control logic after
the bench changes of C1, C3 and C4.

4. Figures
==========

The main figures of both whole runs are listed below.

===============================  ================  ================
Figure                           9c6d533           59fa58d
===============================  ================  ================
Setup slack, func, SS            +24.2 ps          +27.6 ps
Hold slack, func, FF             +4.8 ps           +3.9 ps
Setup slack, shift, SS           +4.79 ns          +1.75 ns
Hold slack, shift, FF            +4.8 ps           +3.9 ps
Port register skew               8.8 ps            6.7 ps
Clock skew (sign-off's figure)   25.7 ps           20.4 ps
Clock latency                    259 ps            281 ps
Clock slew at registers, TT      28.9 ps           27.5 ps
Synthesized cells                63,294            62,885
Placed cells                     72,242            69,615
Cell area                        11,330 um2        11,072 um2
Utilization, placed              65.9%             65.1%
Power, workload                  88.8 mW           88.8 mW
SRAM power                       71.6 mW           71.6 mW
Static IR drop                   0.48% (3.33 mV)   0.51% (3.55 mV)
Router violations                0                 0
Wire length                      612,723 um        533,158 um
Exceptions                       13                14
Lines / branches covered         99.3% / 99.0%     99.3% / 99.0%
Mutants, all / control           25 of 30 / n/a    30 of 30 / 18 of 20
Bench runs                       11                12
===============================  ================  ================

The setup slack in scan shift fell because ``rst_n`` now reaches ``pilot_ready`` through a gate, a path from
input to output that takes the 4 ns budgets on both sides. It still leaves 1.75 ns. The synthesized cell count
moved with the changed RTL, and the shorter wiring came with it.

5. What was not judged
======================

The SRAMs have only a typical timing view, so every path through them and the power and IR drop figures are
estimates. The rtl check rests 1,479 of 36,564 compare points on random cycles, not on proof. The DRC deck ran
on 68 of the die's 338 windows. The antenna check does not apply, because the kit has no antenna rules. No
[[fault]] is listed, and the record check only wrote the figures in this run. The crossing entry of both resets
in scan shift is listed with a reason and not verified.

6. Release 1.1
==============

6.1 Runs
--------

Release 1.1, the functional ECO of selection hold (ECO record, eco.rst), was run whole twice, each on a clean
checkout as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt release 1.0 from the history, ran
the ECO, the final stage, the GDS and the views, and then sign-off with ``-j 4``. CI ran ``.ci/run`` on a
second clean checkout of the first commit at the same time and passed in 41 minutes.

==============  ==========  ============================================  ==========
Run             Commit      Result                                        Wall
==============  ==========  ============================================  ==========
whole_8513c42   8513c42     SIGNOFF FAIL: parasitics, power and ir        95 min
whole_c5c2db8   c5c2db8     SIGNOFF PASS, 30 passed                       79 min
==============  ==========  ============================================  ==========

6.2 What failed and how it was fixed
------------------------------------

The first run failed three checks on one cause.

::

   FAIL  parasitics   0 of 3 items passed, 1168 s
           fail SS: 24 of 74120 loaded nets have no or partial parasitics (unrouted or open?): _5542_, eco_u_selector._001_, eco_u_selector._002_, eco_u_selector._003_, eco_u_selector._004_ and 19 more
   ERROR power        0 of 1 items passed, 2632 s
           error run: the parasitics do not fit the layout (net u_selector.previous_entry\[0\]$_DFF_P_ not found); see build/signoff/dse/power/power.log
   SIGNOFF FAIL dse (not signed off): 27 passed; failed: power, ir, parasitics; not applicable: antenna, levels, faults, record

Every one of the 24 nets touched one of the eight new ``previous_entry`` flops: their outputs, data inputs,
scan inputs, scan enables and the pair clock. The ECO had created these flops with the brackets of their names
unescaped (``u_selector.previous_entry[0]$_DFF_P_``), while the database holds every flat name from the
netlist with escaped brackets (``u_selector.pair_time\[0\]$_DFFE_PP_``). In the netlist and the parasitics
written from the layout the unescaped brackets read as bus bits, so the pins of these nets did not match.
The routing, LVS and timing checks passed, because they read the names from one source each. The ECO now
escapes brackets in the names of its new cells and nets (commit c5c2db8). On the checkout build of that commit
the parasitics check passed alone (run ``verif_para``), and setup moved from +27.60 to +27.64 ps at SS.

All other checks of the first run passed, the hold run at gate level among them (24 of 24 gate-level runs).

6.3 Verdict of the second run
-----------------------------

The run of commit c5c2db8 passed every check that applies, the frozen check among them, and renewed
runs/signoff.csv. Its last lines and the project's own checks read as follows.

::

   PASS  frozen       6 of 6 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 1439 s
   PASS  power        4 of 4 items passed, 2928 s
   PASS  ir           2 of 2 items passed, 3100 s
   PASS  gatesim      24 of 24 items passed, 3759 s
   PASS  drc          3 of 3 items passed, 3889 s
   PASS  mutants      2 of 2 items passed, 4102 s
   SIGNOFF PASS dse: 30 passed; not applicable: antenna, levels, faults, record
   SCAN PASS: 16 chains
   pass  clk_skew_ps                   22.05      30.00
   targets: all pass

Its figures against those of release 1.0 are given in the ECO record (eco.rst, section 3). What section 5 lists
as not judged holds for this run too. The rtl check proved 10,316 of 11,798 registers' next states and compared
the rest in 64 random runs of 20,000 cycles.
