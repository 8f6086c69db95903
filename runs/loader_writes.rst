=============================================
Loader Writes: Kernel Writes Wait for a Start
=============================================

1. Fault
========

The loader of release 1.5 read the first four time rows of a pending pair ahead of the ``kern_last`` transfer of
the update in progress. A kernel write to one of those rows paused the reads for a cycle so that the write was
performed, flushed the read-ahead beats and read the pair again from beat 0. A beat takes three edges from its read
to the bus, so a write performed in the last four edges before the transfer moved the pending update's beat 0 up
to four cycles past the cycle after the transfer. At PILOT_COUNT = 20 a symbol and an update both take 48 cycles,
the bus carries a beat in every cycle, and each delay stayed with every later update. After a few such writes the
update latency passed the 26-cycle bound of the Integration Notes, section 9, with ``kern_ready`` high throughout.

The mend holds such a write back from the SRAM until the pending update has started, while the filter takes every
beat (Design Plan, section 14.2). The update then streams the row's old contents, which the Interface
Specification, section 6.5, now allows. A beat that the filter holds on the bus ends the wait, and the write is
then performed with the flush and re-read of release 1.5, because the start may be far off. The frozen design
keeps its own loader.

2. Tests
========

The loader run (tb/dse_tb_loader.svh of eco/7_loader_bench.patch) gained a back-to-back part at PILOT_COUNT = 20,
in which symbols select A = (1, 4) and B = (2, 5) in turn with ``kern_ready`` high. Forty kernel writes go to rows
16t to 16t + 3 of the pair about to start, aimed to reach the loader from eight edges before a ``kern_last``
transfer to one edge after it, every row at every one of those ten edges. The part checks latency 14 and no gap
for every update, and every beat against the rows as they stood when its update started, where the row just
written may arrive old in the update that starts at the aimed transfer.

The aim rests on the crossing's timing: the request is registered in the core at the fourth ``clk`` edge after the
first ``clk`` edge that follows the ring_clk edge ten cycles after the header flit. A probe of the RTL in the
four-state simulator, made only while the part was written, found 39 of 40 writes at the edge aimed at and one
an edge late, where a ring_clk edge and a ``clk`` edge fell at the same time. The aim now skips ring_clk edges
within 5% of a period of a ``clk`` edge, and the probe then found all 40 at their edge. In the update that started
at the aimed transfer the probe saw the row's old contents for the 20 writes aimed from three edges before the
transfer to one after it, and the new contents for the 20 aimed four to eight edges before. The 12 aimed one to
three edges before are those that waited for the start, and the 8 aimed at the transfer or after it reached an
update in progress.

The run was made in the four-state simulator on the loader of release 1.5 and on the mended loader.

==============================  ========================================  ==========================================
Part                            Loader of release 1.5                     Mended loader
==============================  ========================================  ==========================================
18 stall cases                  pass                                      pass
8 cases of the boundary sweep   pass                                      pass
back-to-back, 40 writes         fail, 302 errors                          pass, 313 updates at latency 14, no gap
==============================  ========================================  ==========================================

On the loader of release 1.5 the first errors were ``update 22 of (1, 4) has latency 18, 14 due`` and ``beat 0 of
update 22 on the bus 5 cycles after kern_last of the one before, 1 due``, and the latency reached 54 at update
311. The whole loader run took 9.2 s in the four-state simulator, including the build from its cache.

Sign-off's bench, coverage and mutant checks of the delivered copy (run bench_writes) passed: bench 16 of 16,
coverage, and 30 of 30 mutants with 18 of 20 in control logic. The two survivors are those of the earlier releases,
in the scheduler and the history. The lockstep run against the frozen RTL with the loader patch applied passed
with 0 mismatches.

3. ECO
======

The ECO is made again from the frozen routed database with the mended netlist. flow/eco/registers.txt adds
``beat_held``, and flow/eco/settings.tcl places it beside ``popped`` on the free clock. The first build stopped at
equivalence: the routed netlist had an undriven net, ``eco__6656_ has no source``. Synthesis had buffered the core
reset behind the synchronizer's bypass multiplexer with two inverters named by its own run, a cone ended at the
second of them, and ``insert.tcl`` skipped that input because the start database has no cell of that name. The
cones now end at the bypass multiplexers and take the inverters in, and ``insert.tcl`` stops on a cone input that
is neither in the start database nor a new register. Run on the first cones, it stopped with ``cone input
u_core_reset._11_/Y is neither in the start database nor a new register``.

The ECO traced 109 registers and the enable cones of eleven start gates, inserted 712 cells and removed 395, and
stitched 23 scan flops into chains of 736 to 747 flops (1.49%). The equivalence proofs of ``make hold-equiv`` (RTL
to synthesis to the routed netlist) passed, and so did the lockstep run.

4. Layouts
==========

The frozen design is unchanged, and its routed DEF still matches release 1.0. The three other layouts were built
from the mended netlist (SHA-256 beginning ba436947) by the methods of release 1.5, at eight threads, the grade at
six.

==============  ===============================================  ===================
Configuration   Layout                                           Routed DEF SHA-256
==============  ===============================================  ===================
dse_hold        ECO on the frozen routed database                81c9613b
dse_1597        the frozen flow at the grade's constraints       55bb18b7
dse_lp          the gating ECO on the delivered layout           9e02de50
==============  ===============================================  ===================

5. Sign-off
===========

Each layout had sign-off's routing, slack, rebuilt and frozen checks (runs writes_hold, writes_grade and
writes_lp), which passed. Its figures are compared with release 1.5's whole runs below.

==============================  ====================  ====================  ====================
Figure                          dse_hold              dse_1597              dse_lp
==============================  ====================  ====================  ====================
Setup slack at SS, 1.5 / 1.6    +22.1 / +27.7 ps      +11.3 / +16.0 ps      +22.1 / +27.7 ps
Hold slack at FF, 1.5 / 1.6     +3.9 / +3.9 ps        +3.5 / +4.0 ps        +3.2 / +2.6 ps
Wire length, 1.5 / 1.6          541,559 / 541,680 um  540,940 / 545,060 um  541,596 / 541,720 um
==============================  ====================  ====================  ====================

The delivered copy's synthesized netlist has 63,594 cells by sign-off's count, against 63,136 in release 1.5
(run hold_size_writes). The equivalence proofs of ``make hold-equiv``, ``make grade-equiv`` and ``make lp-equiv``
passed. On the gated layout ``make lp-sram-timing SRAM_TIMING_DIR=build/lp/flow`` gave an SRAM clock advance of at
least 6.0 ps and an SRAM input hold of at least 6.0 ps at FF.

The project's target check of the grade (``make grade-check-targets``, in CI) failed on the clock insertion
delay, 326.15 ps against half the period, 313.0 ps, where release 1.5's grade had 232.4 ps. The clock tree of the
new layout starts with three buffers of fanout 1, from the west pin at x = 6.5 um to x = 82.8 um and x = 166.7 um,
and only then turns west again, nine levels in all against seven. The figure stood for a while as a listed miss
in a list of the target check's own, which section 6 removes with the cause of the miss.

CI on a clean checkout of commit 479a835 failed on that figure alone. On a clean checkout of commit f47fec1,
which adds the list, it passed in 43.1 minutes (2,584 s) at up to 24.3 GB, alone on the machine; its
layouts-check found the delivered netlist and DEF and the grade's DEF equal to those above.

The delivered design's whole sign-off (run whole_writes, ``signoff run signoff/dse_hold.toml -j 8
--record`` on the working tree of commit f5b3b65, alone on the machine) passed in 55 minutes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 678 s
   PASS  gatesim      24 of 24 items passed, 3047 s
   PASS  mutants      2 of 2 items passed, 3189 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dse_hold: 30 passed; not applicable: antenna, levels, faults, record

It gave setup +27.7 ps and hold +3.9 ps, 88.9 mW over the whole workload run, 0.51% IR drop, 99.7% of lines and
99.4% of branches, and 30 of 30 and 18 of 20 mutants, the survivors being those of the earlier releases. Its
figures replaced the delivered design's rows of runs/signoff.csv.

6. Grade Clock Tree
===================

The layout of section 4 left the grade's clock insertion delay over the project's target, and the target check
read the figure from a list of its own. That list was removed: a miss of the project's own checks stands in the
pending list and nowhere else. On the layout of section 4 (routed DEF beginning 55bb18b7) the target check without
the list failed, as it should:

.. code-block:: text

   pass  clk_skew_ps                   19.88      30.00
   FAIL  clk_insertion_ps             326.15     313.00
   pass  ring_clk_skew_ps               8.43      30.00
   pass  ring_clk_insertion_ps        310.71    5000.00
   targets: 1 failed

The frozen clock tree stage runs ``clock_tree_synthesis`` first and sources its hook after it, so the grade's
timing hook, which times the inputs of a gate one at a time as sign-off does, came only after the trees were
built. To find the cause, the stage's tree step was run again on the grade's placement of section 4 in trials
outside the build, four threads each, and the latest register clock arrival was read at SS without derates,
with parasitics estimated at placement (the target check reads routed parasitics, which gave 326.15 ps for the
layout of trial 0):

=====  ================================================================================  =========  ======
Trial  Tree step                                                                         Latest     Levels
=====  ================================================================================  =========  ======
0      as the stage runs it: trees under the default timing, the timing hook after       339.4 ps   9
1      as 0, then the timing hook and ``clock_tree_synthesis`` again with the            244.6 ps   8
       stage's options, which replaces the trees
2      as 1, with ``-root_buf BUFx12_ASAP7_75t_L``, the delivered tree's root cell       249.7 ps   10
3      as 2, with ``-distance_between_buffers 120``                                      250.3 ps   10
4      the timing hook before a single ``clock_tree_synthesis``                          296.4 ps   9
=====  ================================================================================  =========  ======

In trial 0 the trunk ran from the west pin through three buffers of fanout 1 (x = 6.5, 82.8 and 166.7 um) before it
turned west; in trial 1 the root buffer at the pin drives a buffer at x = 115.9 um, which fans out to five. A
root cell or a longer buffer distance gained nothing over trial 1. Trial 4 shows that the gate timing alone
explains only part of the gain: the second build, which starts from the propagated clocks of the first trees, gave
the shortest trunk. Why the tree builder placed trial 0's root so far east was not found.

The grade's clock tree hook (tools/README.rst) therefore sets the timing hook and builds the trees again, as in
trial 1, and the frozen stage scripts stay unchanged. The grade's layout was made again from its placement, which
the hook does not touch (``make grade-layout``, eight threads, 11 minutes from the tree to the routed files), with
the routed DEF beginning 5bc5896f. Its target check then passed:

.. code-block:: text

   pass  slvt_share_pct                17.58      32.00
   pass  clk_skew_ps                   19.16      30.00
   pass  clk_insertion_ps             240.09     313.00
   pass  ring_clk_skew_ps               9.16      30.00
   pass  ring_clk_insertion_ps        221.97    5000.00
   targets: all pass

On that layout sign-off's routing, slack, rebuilt and frozen checks (run grade_tree, ``make grade-routed``), the
grade's equivalence proof (``make grade-equiv``) and its scan shift check (``make grade-check-scan``) passed.
Sign-off gave setup +22.5 ps at SS and hold +3.5 ps at FF, against +16.0 and +4.0 ps on the layout of section 4,
and 558,070 um of wire against 545,060 um.

The grade's whole sign-off on that layout (run whole_grade, ``signoff run signoff/dse_1597.toml -j 7 --record``
on the working tree of commit c0f5ee3, beside the builds of the release run's clone) passed in 65 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 3785 s
   PASS  mutants      2 of 2 items passed, 3907 s
   PASS  ir           2 of 2 items passed, 3913 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dse_1597: 30 passed; not applicable: antenna, levels, faults, record

It gave setup +22.5 ps and hold +3.5 ps, 95.5 mW over the whole workload run, 0.50% IR drop (3.51 mV), 19.3 ps of
clock skew and 7.0 ps of port register skew, 99.7% of lines and 99.4% of branches, and 30 of 30 and 18 of 20
mutants. Its figures replaced the grade's rows of runs/signoff.csv; the wire length, 558,067 um, is 3.2% over
release 1.5's recorded 540,940 um, beyond the 2% of the record check, which is why the run came before the
release run.

7. Not Done
===========

No whole run of the gated design on its layout of release 1.6 was made with ``--record``, so its rows of
runs/signoff.csv are still release 1.5's, against which the release run's record check measured it. The release
run of commit 49147f6 (Release Run of dse 1.6) then gave SIGNOFF PASS for the four configurations.
