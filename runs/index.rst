==============================
Doppler and Delay-Spread Runs
==============================

1. Runs
=======

Every run that decided something is listed below, with the stage it reached and its figures at the SS corner
in functional mode. Slack is in ps. Runs 1 and 2 decided the lane count, and the other runs carry the names of their
build folders. Runs are described in the records named in the last column.

============  ==========  ======  ==========  ======  ========  =====  ========  ===  =========  ======================
Run           Date        LANES   Stage       WNS     TNS       Hold   Overflow  DRC  Area um2   Record
============  ==========  ======  ==========  ======  ========  =====  ========  ===  =========  ======================
1             2026-12-21  4       placement   +27.2   0         n/a    0         n/a  8,022      lanes.rst
2             2026-12-21  5       placement   -24.7   -101.3    +5.9   0         n/a  9,546      lanes.rst
exp_region    2026-12-21  4       placement   -98.7   -4,057.0  +7.9   0         n/a  8,246      window.rst
exp_noregion  2026-12-21  4       placement   -8.2    -59.4     +6.0   0         n/a  8,246      window.rst
exp_wr        2026-12-21  4       placement   -73.5   -4,561.7  +7.2   0         n/a  8,246      window.rst
exp_wn        2026-12-21  4       placement   -9.6    -79.0     +5.9   0         n/a  8,246      window.rst
exp_final     2026-12-21  4       placement   -21.7   -528.4    +6.0   0         n/a  8,246      window.rst
run1          2026-12-21  5       views       +1.9    0         -5.3   0         0    11,218     first_flow.rst
run2          2026-12-21  5       views       +6.1    0         +4.6   0         0    11,239     shift_balance.rst
run3          2026-12-21  5       views       +5.2    0         +4.7   0         0    11,255     sram_clocks.rst
run4          2026-12-21  5       views       +7.7    0         +4.1   0         0    11,305     sram_clocks.rst
run5          2026-12-21  5       views       +19.2   0         +2.9   0         0    11,341     first_flow.rst
run6          2026-12-21  5       views       +14.6   0         +3.8   0         0    11,330     sram_clocks.rst
ci1           2026-12-21  5       GDS         +24.2   0         +4.8   0         0    11,330     signoff.rst
c1a           2026-12-21  5       GDS         +23.2   0         +5.3   0         0    11,106     signoff.rst
run1_59fa58d  2026-12-21  5       GDS         +27.6   0         +3.9   0         0    11,072     signoff.rst
eco_c5c2db8   2026-12-21  5       GDS         +27.6   0         +3.9   0         0    11,081     eco.rst
grade_start   2026-12-22  5       GDS         -24.5   -2,260.0  +3.9   0         0    11,081     grade_1597.rst
grade_swap    2026-12-22  5       GDS         -7.1    -20.1     +3.9   0         0    11,081     grade_1597.rst
grade_size    2026-12-22  5       GDS         -1.3    -1.3      n/a    0         0    n/a        grade_1597.rst
grade_layout  2026-12-22  5       GDS         +19.8   0         +2.7   0         0    11,107     grade_1597.rst
lp_gate       2026-12-23  5       GDS         +27.6   0         +2.3   0         0    11,082     sram_clock_gating.rst
eco_loader_1  2026-12-23  5       GDS         -80.5   -934.3    +2.5   0         0    n/a        loader_mend.rst
eco_loader    2026-12-23  5       GDS         +22.1   0         +3.9   0         0    11,110     loader_mend.rst
lp_loader     2026-12-23  5       GDS         +22.1   0         +3.2   0         0    11,111     loader_mend.rst
grade_loader  2026-12-23  5       GDS         +11.3   0         +3.5   0         0    n/a        loader_mend.rst
eco_writes    2026-12-24  5       GDS         +27.7   0         +3.9   0         0    n/a        loader_writes.rst
grade_writes  2026-12-24  5       GDS         +16.0   0         +4.0   0         0    n/a        loader_writes.rst
lp_writes     2026-12-24  5       GDS         +27.7   0         +2.6   0         0    n/a        loader_writes.rst
grade_tree    2026-12-24  5       GDS         +22.5   0         +3.5   0         0    n/a        loader_writes.rst
============  ==========  ======  ==========  ======  ========  =====  ========  ===  =========  ======================

Placed runs are timed with ideal clocks on a fresh global route, and their hold is not a sign-off figure.
Runs ci1 and run1_59fa58d are clean checkouts of commits 9c6d533 and 59fa58d rebuilt by the Makefile, and
c1a is the layout of commit 6b193fc (the first C1 fix), all three timed by sign-off. Run eco_c5c2db8 is the
release 1.1 ECO on the rebuilt release 1.0 layout, from a clean checkout of commit c5c2db8, timed by sign-off.
The runs named grade_start to grade_layout are the 1597.44 MHz grade's start and its three attempts, timed by sign-off at 626.001 ps; the
second attempt's hold and area were not taken. Run lp_gate is the SRAM clock gating ECO on the delivered layout
(build/lp/flow), timed by sign-off. Runs eco_loader_1 and eco_loader are the first and the last attempt of the
delivered design's ECO with the loader mend, and lp_loader and grade_loader the gated design and the grade on
that netlist, all timed by sign-off (run eco_loader_1 at 1 ps resolution of its report, TNS as its sum of
misses). Runs eco_writes, grade_writes and lp_writes are the three layouts of release 1.6, and grade_tree the
grade's layout with its clock tree hook, timed by sign-off.
The other routed runs
are timed on the flow's own extraction after the ECO, and their hold is the worst of func and shift
at SS and FF. Router DRC counts start with detailed routing. Area is standard-cell area without macros, taps
and fill, taken from the synthesized netlist for placed runs and from the final database for routed runs.

2. Sign-off Runs
================

Sign-off was run on the routed databases listed below, some with a subset of its checks and the others whole. Its timing
uses its own extraction, so its slack differs from the table above. The whole runs are recorded in signoff.rst,
the release run of release 1.0 in release.rst, that of release 1.1 in release_1_1.rst, the runs of release
1.2, which sign off the frozen design (dse) and the ECO (dse_hold) apart, in eco_patch.rst, and the release
run of release 1.3, which adds the 1597.44 MHz grade (dse_1597), in release_1_3.rst. The runs of the gated design
(dse_lp) are recorded in sram_clock_gating.rst, and hold_window ran on the delivered layout, whose routed DEF
has the SHA-256 digest beginning 2b035cfe, equal to release 1.2's. The runs of the loader mend are recorded in
loader_mend.rst, the release run of release 1.5 in release_1_5.rst, and the runs of release 1.6 in
loader_writes.rst.

===============  ============  ====================================  ==================================  ==========
Run              Layout        Checks                                Result                              Wall
===============  ============  ====================================  ==================================  ==========
signoff_run1     run1          slack, electrical, routing, clocks    slack and electrical fail           34 min
signoff_run4     run4          placement, macros, grid, antenna,     all pass, antenna not applicable    44 min
                               drc, lvs, slack, electrical, clocks
signoff_run6     run6          slack, electrical, clocks             all pass                            24 min
whole            ci1           every check                           27 pass, mutants open               50 min
burn1            c1a           every layout and timing check         exceptions fail (section 3 of       33 min
                                                                     signoff.rst)
burn2            93667db       timing, structure, crossings          all pass                            17 min
whole_59fa58d    59fa58d       every check, --record                 SIGNOFF PASS, 29 pass               47 min
release          172a439       every check, --release                SIGNOFF PASS, 30 pass               54 min
whole_8513c42    8513c42       every check, --record                 parasitics, power and ir fail       95 min
verif_para       c5c2db8       parasitics                            pass                                10 min
whole_c5c2db8    c5c2db8       every check, --record                 SIGNOFF PASS, 30 pass               79 min
release_1_1      76a725a       every check, --release                SIGNOFF PASS, 31 pass               93 min
whole_09c31dd    09c31dd       every check of dse and dse_hold,      SIGNOFF PASS, 28 and 30 pass        196 min
                               --record
release_1_2      8c5c887       every check of dse and dse_hold,      SIGNOFF PASS, 29 and 31 pass        46 min
                               --release
grade_start      start         slack, at 626.001 ps                  slack fails, -24.5 ps               13 min
grade_swap       swap          routing, slack, rebuilt, frozen,      slack fails, -7.1 ps; goals of      16 min
                               goals                                 the limits not measured
grade_size       size          slack                                 slack fails, -1.3 ps                14 min
whole_1597       layout        every check of dse_1597               30 pass, record has no row          45 min
record_1597      layout        bench, size, placement, routing,      9 pass, 17 figures recorded         47 min
                               power, slack, constrained,
                               exceptions, goals, --record
release_1_3      85e7acc       every check of dse, dse_hold and      SIGNOFF PASS, 29, 31 and 31 pass    148 min
                               dse_1597, --release
lp_routed        lp_gate       routing, slack, rebuilt, frozen       all pass                            19 min
lp_power         lp_gate       power, ir                             both pass, 45.8 mW                  29 min
hold_window      2b035cfe      power from 32,441.961 ns              pass, 108.7 mW                      24 min
lp_window        lp_gate       power from 32,441.961 ns              pass, 67.8 mW                       25 min
whole_lp         lp_gate       every check of dse_lp, --record       SIGNOFF PASS, 30 pass               53 min
bars_lp          fd39342       every check of dse_lp, --release,     SIGNOFF PASS, 31 pass               49 min
                               with its build
eco_slack        eco_loader_1  slack                                 slack fails, -80.5 ps               16 min
whole_hold       eco_loader    every check of dse_hold, --record     SIGNOFF PASS, 30 pass               78 min
lp_slack         lp_loader     slack                                 pass, +22.1 ps                      22 min
whole_lp_mend    lp_loader     every check of dse_lp, --record       SIGNOFF PASS, 30 pass               93 min
lp_bench_mend    lp_loader     lock, design, bench, coverage,        all pass, 18 of 20 control          21 min
                               mutants, gatesim
grade_slack      grade_loader  slack, routing, rebuilt, frozen       all pass, +11.3 ps                  32 min
whole_1597_mend  grade_loader  every check of dse_1597, --record     SIGNOFF PASS, 30 pass               63 min
release_1_5      1f73cbf       every check of dse, dse_hold,         SIGNOFF PASS, 29/31/31/31 pass      218 min
                               dse_1597 and dse_lp, --release
bench_writes     eco_writes    lock, design, bench, coverage,        all pass, 18 of 20 control          14 min
                               mutants
writes_hold      eco_writes    routing, slack, rebuilt, frozen       all pass, +27.7 ps                  18 min
writes_grade     grade_writes  routing, slack, rebuilt, frozen       all pass, +16.0 ps                  18 min
writes_lp        lp_writes     routing, slack, rebuilt, frozen       all pass, +27.7 ps                  20 min
grade_tree       grade_tree    routing, slack, rebuilt, frozen       all pass, +22.5 ps                  19 min
whole_grade      grade_tree    every check of dse_1597, --record     SIGNOFF PASS, 30 pass               65 min
release_1_6      49147f6       every check of dse, dse_hold,         SIGNOFF PASS, 29/31/31/31 pass      267 min
                               dse_1597, dse_lp, --release
whole_writes     eco_writes    every check of dse_hold, --record     SIGNOFF PASS, 30 pass               55 min
===============  ============  ====================================  ==================================  ==========

3. Other Records
================

The records below concern checks rather than a layout run.

======================  ==================================================  ============================
Record                  Subject                                             Runs
======================  ==================================================  ============================
test_control_slew.rst   slew on the constant test-control nets              signoff_run1, run4, run6
scan_clock_gates.rst    test enable of the inferred clock gates in shift    placement, ci4, run6
bench_build.rst         testbench build time in CI                          ci3, ci4, tbtest, bench_11
hold_run.rst            hold run: sampling edges, release 1.0 RTL, probes   bench_11, probes M1 to M5
eco.rst                 functional ECO of release 1.1 on release 1.0        whole_c5c2db8
eco_patch.rst           release 1.2: the ECO kept as patches, K1 and K2     whole_09c31dd, ci_12eba68,
                        failures, CI schedule                               ci_930bfec, release_1_2,
                                                                            ci_8c5c887
grade_1597.rst          release 1.3: the 1597.44 MHz grade, its start by    grade_start, grade_swap,
                        class, three attempts, GDS layer comparison         grade_size, whole_1597,
                                                                            record_1597
release_1_3.rst         release 1.3: release run of the three                release_1_3, ci_85e7acc
                        configurations, leakage of both grades
sram_clock_gating.rst   release 1.4: the gated design, its measurements,    lp_gate, lp_routed, lp_power,
                        gates, power by class, checks, CI and the run       hold_window, lp_window, whole_lp,
                        with the release bars                               bars_lp, ci_3c7bc53, ci_ee0f823,
                                                                            ci_9c210d7
loader_mend.rst         release 1.5: the loader mend, its tests, ECO        eco_loader_1, eco_loader,
                        attempts, layouts and whole runs                    lp_loader, grade_loader,
                                                                            eco_slack, whole_hold, lp_slack,
                                                                            whole_lp_mend, lp_bench_mend,
                                                                            ci_88dc385, ci_8d575cc
release_1_5.rst         release 1.5: release run of the four                release_1_5
                        configurations
loader_writes.rst       release 1.6: kernel writes wait for the pending     eco_writes, grade_writes,
                        update, tests, ECO, layouts                         lp_writes, bench_writes,
                                                                            writes_hold, writes_grade,
                                                                            writes_lp, whole_writes,
                                                                            grade_tree, whole_grade
release_1_6.rst         release 1.6: release run of the four                release_1_6
                        configurations
======================  ==================================================  ============================
