=====================================
Loader Mend: Updates End at kern_last
=====================================

1. Fault
========

The delivered loader ended an update at the edge that issued the SRAM read of its beat 47. The credits let up to
five beats of that update (address register, macro, read register, FIFO and output register) still wait for
``kern_ready`` at that edge, and from then on the request rules saw the pending pair as the update in progress,
or the loader as idle. A selection made in that window started at once or could no longer replace or cancel the
started pair, a clear of enable let the started pair stream after the disable, and a kernel write to its rows
reached the filter with the old contents. With ``kern_ready`` high the window was the last four or five cycles of
every update. The mend keeps an update in progress until its ``kern_last`` is transferred (Design Plan, section
14). The frozen design keeps the fault.

2. Tests
========

2.1 Loader run
--------------

The loader run (tb/dse_tb_loader.svh of eco/7_loader_bench.patch) was run on the delivered copy without the mend
(the five patches of release 1.2 and the bench patch) and with it, in the four-state simulator and in Verilator,
which gave the same errors. Each case holds ``kern_ready`` low from the named beat of update A.

===============  ==================  ==================  ==========  ==========================================
Case             Beats 47 to 44      Beat 43             Beat 42     First error without the mend
===============  ==================  ==================  ==========  ==========================================
Replace          fail (2 errors)     fail (2 errors)     pass        updates sent (1, 4), (2, 5), (3, 6), where
                                                                     (1, 4), (3, 6) are due
Clear of enable  fail (2 errors)     fail (2 errors)     pass        kernel update started while the block is
                                                                     disabled
Kernel write     fail (5 errors)     fail (3 errors)     pass        beat 0 is the old contents of SRAM 0 row 32
===============  ==================  ==================  ==========  ==========================================

With the mend all 18 cases pass, and so do the eight cases of the boundary sweep (section 2.2). With a kernel write alone, the kernel-write case with the stall on beat 43
passed without the mend, because the old loader had no credit left to read B before ``kern_ready`` rose. The case
therefore sends one more symbol selecting B while A is held, which the old loader streamed twice. The
loader run takes about 3 s. Sign-off admits twelve bench runs, so it follows the enable run
(``+test=enable +then=loader``).

2.2 Boundary sweep
------------------

The whole run whole_hold left one new control mutant alive (survivor 96), ``busy_now`` with ``pending_valid``
stuck at 1, which acts only in the cycle after a ``kern_last`` transfer with no pair pending. The loader run then
gained a sweep in which A's ``kern_last`` is taken at edges 12, 11, 10 and 9 of the next estimate S (k = -1 to
2), with no pair pending and with B pending and S equal to A. Each case measures the edge that it hit and fails
if it is not the one aimed at, which was seen with the aim moved by one edge (``kern_last of A taken at edge 13
of S``). All eight cases pass with the mend and hit their edges in the four-state simulator, in Verilator and
under sign-off. On a copy with the mutant the run failed at k = 1 with no pair pending, where the next update cut
S short: ``kern_last of A at edge 10 of S, none pending: beat 21 is 0030...0011, SRAM 1 row 165 held
01a5...003d when the update started``. The enable run followed by the loader run takes 1.4 s under sign-off.

2.3 Lockstep run
----------------

The lockstep run of the frozen and the patched RTL with hold clear met the fault in its stimulus. Against the
frozen RTL it gave ``LOCKSTEP FAIL: 325 mismatches``, the first at ``clk`` cycle 39469, where an estimate replaced
a pending pair two cycles before the ``kern_last`` transfer and the patched design sent the new pair, as section
5.3 of the Interface Specification gives. Against the frozen RTL with the mend applied it passed, 91,420 cycles
with 0 mismatches, and this is the run that CI makes.

3. ECO Attempts
===============

Each attempt rebuilt the delivered design's ECO from the frozen routed database. The flow's figure is its own
estimate after global routing, and sign-off's is the slack check on the routed layout.

=======  ==========================================================  ==============  ==============  ==========
Attempt  Change                                                      Placed (ps)     Routed, flow    Sign-off
=======  ==========================================================  ==============  ==============  ==========
1        first RTL; the gated registers as multiplexers, clocked     -108.6          -142.5          -80.5
         in front of their old gates
2        write hit from registers, short flush, FIFO pointers        -57.1           -99.6           not run
         prepared for a held and an advancing output
3        gated registers keep their start gates with new enables     -47.9           -85.2           not run
         (``gate`` mark), read pair taken from pending_pair or
         current_pair
4        second repair from the legal places                         +19.4           -5.8            +22.1
=======  ==========================================================  ==============  ==============  ==========

Attempt 1 missed at ``pending_valid`` to ``fifo_count[1]`` (28 cells), where the request rules, the write
arbitration and ``kern_ready`` met in the FIFO counter. In attempt 2 the worst path ran from ``pair_time[0]`` to
``sram_address[6]``, whose capture clock came 74 ps early, because taking the register out from behind its gate
also took the gate's delay out of its clock. Attempt 3 left the clocks as they were, and its repair reached
+21.5 ps before legalization, which took the new cells to free sites and the logic to -47.9 ps. Attempt 4 repairs
once more from the legal places.

The final ECO traced 116 registers and the enable cones of eleven start gates, inserted 733 cells and removed
395, and stitched 22 scan flops into chains of 736 to 748 flops (1.6%). Sign-off's frozen check counts 736 cells
added, 395 removed, 0 moved, 0 resized and 1,781 nets rerouted. The equivalence proofs of ``make hold-equiv``
(RTL to synthesis to the routed netlist, ``scan_en`` held low) passed.

4. Layouts
==========

The frozen design is unchanged, and ``make base`` gave its released checksum. The three other layouts were
built from the same netlist (SHA-256 beginning 30a8c95a) as below.

==============  ===============================================  ===================  ==========================
Configuration   Layout                                           Routed DEF SHA-256   Built at threads
==============  ===============================================  ===================  ==========================
dse_hold        ECO on the frozen routed database                c26ac3c6             8
dse_1597        the frozen flow at the grade's constraints       60de3b2f             6 and 8, equal
dse_lp          the gating ECO on the delivered layout           e575b5dd             3 and 8, equal
==============  ===============================================  ===================  ==========================

The gated ECO replaced the same eleven buffers as in release 1.4, with 22 cells added, 11 removed and 57 nets
rerouted. Its functional constraints now name another reference register than the delivered design's and are a
view of its own (views/lp/dse_func.sdc).

5. Sign-off
===========

The delivered design's whole run (whole_hold, ``--record``, on the working tree of commit 88dc385) passed. Its
verdict and main lines were:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 864 s
   PASS  slack        45 of 45 items passed, 1187 s
   PASS  bench        16 of 16 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 4630 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dse_hold: 30 passed; not applicable: antenna, levels, faults, record

It took 78 minutes beside other runs. It gave setup +22.1 ps at SS and hold +3.9 ps at FF, 88.9 mW over the
whole workload run, 0.51% IR drop, 99.7% of lines and 99.4% of branches, and 30 of 30 mutants with 17 of 20 in
control logic. The new survivor, in the loader, led to the boundary sweep of section 2.2, after which the
sign-off bench, mutant and coverage checks of CI of commit 8d575cc caught 30 of 30 and 18 of 20, the two
survivors being those of the earlier releases. The whole run was not repeated with the sweep.

The figures of the delivered design before and after the mend are compared below.

===========================================  ====================  ====================
Figure                                       Release 1.3 run       whole_hold
===========================================  ====================  ====================
Setup slack at SS / hold slack at FF         +27.6 / +3.9 ps       +22.1 / +3.9 ps
Synthesized cells                            63,335                63,136
Placed cells                                 69,691                69,956
Cell area                                    11,081 um2            11,110 um2
Power, whole workload run                    88.8 mW               88.9 mW
Port register skew                           6.6 ps                7.8 ps
Cells added, removed; nets rerouted          295, 219; 971         736, 395; 1,781
===========================================  ====================  ====================

The grade's layout had sign-off's slack, routing, rebuilt and frozen checks (grade_slack), which passed with
setup +11.3 ps at SS and hold +3.5 ps at FF against +19.8 and +2.7 ps in release 1.3, and its scan, floorplan
and target checks and equivalence proofs passed in CI. Its whole run (whole_1597_mend, ``--record``, on the working
tree of commit e724a44, named whole_1597 in commit 1f73cbf after its build folder) then passed with 30 checks in
63 minutes: setup +11.3 ps at SS and hold +3.5 ps at FF at 626.001 ps, 95.3 mW over the whole workload run
(96.2 mW in release 1.3), 0.50% IR drop, 5.5 ps port register skew, gate-level 24 of 24, 99.7% of lines and
99.4% of branches, and 30 of 30 and 18 of 20 mutants. It wrote the grade's rows of runs/signoff.csv, which were
release 1.3's until then.

The gated design's whole run (whole_lp_mend, ``--record``, on the working tree of commit 88dc385) passed with 30
checks, power 45.9 mW over the whole workload run against the goal of 50 mW, setup +22.1 ps, hold +3.2 ps at FF
and 0.33% IR drop, in 93 minutes beside other runs. Its gated copy's design description in the working build had
not been written again after the bench patch, so its bench, coverage, mutant and gate-level checks ran without the
loader run (98.6% of lines and 98.1% of branches, 29 of 30 and 17 of 20 mutants, with survivors in the loader's
read-ahead marks and ``busy_now``). ``make lp-source`` then wrote the description, and run lp_bench_mend repeated
those checks: bench 16 of 16 with the loader run, 99.7% of lines and 99.4% of branches, 30 of 30 and 18 of 20
mutants (the survivors of the earlier releases in the scheduler and the history), and gate-level 24 of 24, in 21
minutes.

CI ran on clean checkouts of commits 88dc385 and 8d575cc and passed in 2,879 and 2,871 s. Both ran beside whole
sign-off runs and partial checks, with the machine at up to 44.1 and 46.0 GB, so their time is not that of CI
alone. Their layouts-check found the delivered netlist and DEF and the grade's DEF equal to those above.

6. Not Done
===========

The release run of the four configurations together on a clean checkout of commit 1f73cbf passed after this
record was first written (Release Run of dse 1.5, Commit 1f73cbf). The ECO scripts of
releases 1.1 to 1.4 were widened, not replaced, so no script of an earlier layout was left unused.
