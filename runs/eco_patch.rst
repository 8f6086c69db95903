===================================================
Release 1.2: the ECO Kept as a Patch on Release 1.0
===================================================

1. Change
=========

Release 1.2 keeps the function, layout and hand-off views of release 1.1 and arranges the repository as the
requirements ask for an ECO (Design Plan, section 11). The checkout holds the frozen design, release 1.0, and the
selection hold stands in eco/ as patches that make applies to a copy. The table below gives where each change of
release 1.1 went.

===========================================  ==============================================================
Release 1.1 change                           Release 1.2 place
===========================================  ==============================================================
hold RTL in rtl/dse.sv, dse_config.sv,       eco/1_rtl.patch
dse_selector.sv
model, case generator, model tests and the   eco/2_model.patch
generated case tests/cases/hold
bench (tb/dse_tb_hold.svh and four changed   eco/3_bench.patch, with the H13 case and the sweeps of all
files)                                       threshold groups and DEFAULT_DOPPLER added
the hold run in design.json                  eco/4_design.patch
no lockstep run                              eco/5_lockstep.patch (bench), eco/lockstep.mk (make rules)
ECO settings at the end of                   flow/eco/settings.tcl
flow/settings.tcl
database queries in flow/db_queries.tcl,     flow/eco/common.tcl (the frozen stage scripts keep their own
used by flow/scan_stitch.tcl and eco.tcl     copies, as at release 1.0)
FINAL_SOURCE in flow/final.tcl and           the frozen final script runs in the ECO's folder, where
flow/flow.mk                                 6_1_eco.odb links to the filled ECO database (flow/eco.mk)
selected-pair exception in tools/synth.tcl   tools/synth_hold.tcl, which adds it to the frozen script's
                                             clock-gating command and sources that script
release 1.0 rebuilt from the history         make base builds it from the checkout under build/flow
(flow/base.mk)
one configuration with signoff/              signoff/dse.toml (frozen design), signoff/dse_hold.toml (ECO),
dse_frozen.toml                              signoff/dse_block.toml (shared), signoff/dse_hold_frozen.toml
===========================================  ==============================================================

The lock check compares 89 files with the specification's lock, and passed on every run below.

2. Builds compared with release 1.1
===================================

The first build of the new arrangement (``make base eco-final eco-views eco-gds frozen``, 10 minutes with 8
threads) and both clean-checkout CI runs gave the results below, compared with the release run of release 1.1.

=====================================  ==================  ===================================================
File                                   SHA-256 (start)     Against release 1.1
=====================================  ==================  ===================================================
frozen routed DEF, build/flow          2f270e28c65224d7    equal to flow/base_def.sha256 (release 1.0)
ECO netlist, build/eco/synth           90fe70c7507bffed    equal to release 1.1's synthesized netlist
ECO placed DEF, build/eco/flow         ad5019231aec89df    equal to release 1.1's ECO placed DEF
ECO routed DEF, build/eco/flow         2b035cfe9be2de35    equal to release 1.1's final DEF
=====================================  ==================  ===================================================

The ECO's list of removed cells (219) and its scan chain report (chains of 736 to 745 flops) are equal to those
of release 1.1 line for line. The views that the build wrote are equal byte for byte to those that the release
1.1 release run built. The two committed timing models of release 1.1 differed from them by up to 0.03 ps
(for example a block area of 20712.514 against 20712.543 um2), because they were written from an ECO run before
the escaped-names fix of commit c5c2db8. They were renewed from this build. The abstract and the SDC of both
modes did not change. The frozen table differs from release 1.1's only in its title and its start, which is
now the frozen routed DEF under build/flow.

3. Failures seen
================

The checks of Design Review K1 and K2 were seen to fail once.

- A context line of eco/1_rtl.patch changed in a scratch clone stopped the copy's recipe, and no key was
  written::

     patching file rtl/dse.sv
     Hunk #1 FAILED at 73.
     1 out of 3 hunks FAILED
     eco/1_rtl.patch does not apply to the frozen sources

- An added line of eco/3_bench.patch edited after a first build changed the key from 1aeb8f40 to 66fe495b.
  The next make deleted the copy, applied all five patches to a fresh one, and the edit stood in it.
- ``make lockstep LOCKSTEP_ARGS=+hold=1`` failed, first at ``clk`` cycle 11151, where the patched design kept
  the held pair::

     MISMATCH clk cycle 11151: est_data frozen 81242082 patched 81240102
     MISMATCH clk cycle 11154: kern_valid frozen 1 patched 0
     LOCKSTEP FAIL: 157112 mismatches

  Fed both RTL sets without the renamed copy, the simulator only warned that a module was declared twice and
  kept the last, and the run compared a design with itself. The rule's guards stop on a name declared by both
  copies, on a renamed copy that refers to a patched unit, and on two copies that are the same files; each was
  seen to stop once.

The bench changes of the patch were seen to fail on RTL copies with one change each (the copies lay under
build/, and the hold run was run alone with sign-off's simulator command): threshold groups 0, 1 and 2,
DEFAULT_DOPPLER, TABLE and hold sampled one edge early, group 1 and DEFAULT_DOPPLER one edge late, the overrun
flag dropped in the case of Design Review H13, and the pending pair cancelled there. The bench of the
previous commit, whose sweeps accepted either outcome at the register's own edge, passed four of the early
copies. The hold run still fails on the release 1.0 RTL (``estimate 1 is 812569a0, expected 812531a0``).

4. CI
=====

``.ci/run`` ran on clean checkouts, each beside the whole run of section 5.

=========  ===========  ======  ==============================================================================
Commit     Result       Time    Arrangement
=========  ===========  ======  ==============================================================================
12eba68    pass         43 min  source checks beside one layout group in order; the source checks ended after
                                11 minutes, and the early check (6.5 min), routed checks (15 min) and the two
                                proofs (11 min) ran one after another after a 9-minute build
930bfec    pass         32 min  source checks beside the builds, then the layout checks, the routed checks and
                                the proofs side by side
=========  ===========  ======  ==============================================================================

Both runs gave mutants of 30 of 30 and 18 of 20 and coverage of 99.3% of lines and 99.0% of branches on the ECO's
bench, LOCKSTEP PASS, SCAN PASS and all targets passing, and proved both designs' netlists equal to their RTL.

5. Whole run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 09c31dd and took 196
minutes, with both CI runs of section 4 beside it for part of the time. It built both designs and ran the
whole sign-off of each configuration, then the scan and target checks on both layouts.

::

   SIGNOFF PASS dse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 463 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4261 s
   SIGNOFF PASS dse_hold: 30 passed; not applicable: antenna, levels, faults, record
   SCAN PASS: 16 chains
   targets: all pass

The run renewed runs/signoff.csv. The 17 rows of dse equal release 1.0's record (whole run of commit 59fa58d),
and the 17 rows of dse_hold equal release 1.1's (whole run of commit c5c2db8), figure for figure. The table
below sets the ECO's figures beside those of release 1.1's release run.

========================================  ======================  ======================
Figure                                    Release 1.1 (76a725a)   Release 1.2, dse_hold
========================================  ======================  ======================
setup slack, func, SS                     +27.6 ps                +27.6 ps
hold slack, FF                            +3.9 ps                 +3.9 ps
scan shift setup / hold                   +1.75 ns / +3.9 ps      +1.75 ns / +3.9 ps
placed cells                              69,691                  69,691
synthesized cells                         63,335                  63,335
power, whole workload run                 88.8 mW                 88.8 mW
static IR drop                            0.51%                   0.51%
scan chains                               736 to 745 flops        736 to 745 flops
clock skew, sign-off / own check          20.4 / 22.05 ps         20.4 / 22.05 ps
port register skew                        6.6 ps                  6.6 ps
cells added, removed, resized, moved      295, 219, 0, 0          295, 219, 0, 0
nets rerouted                             971                     971
mutants, all / control                    30 of 30, 18 of 20      30 of 30, 18 of 20
coverage, lines / branches                99.3% / 99.0%           99.3% / 99.0%
========================================  ======================  ======================

The frozen design gave release 1.0's figures: setup +27.6 ps, hold +3.9 ps, 69,615 placed cells, chains of 736
and 737 flops, and a clock skew of 22.21 ps in the project's own check.

6. What was not judged
======================

The whole run of commit 09c31dd ran the bench patch of that commit. The H13 case and the sweeps of all threshold
groups and DEFAULT_DOPPLER (commit 12eba68) and the strict sweeps (commit d5d9088) came after it. They change
the bench alone, so the ECO was not rebuilt, and sign-off's lock, design, bench, mutants and coverage checks of
dse_hold passed with them (30 of 30 and 18 of 20 mutants, 99.3% of lines, 99.0% of branches). Their gate-level
runs rest on the release run. The lockstep run is one stimulus in functional mode, and is no proof that the
ECO equals release 1.0 with hold clear. Each run otherwise leaves out what the whole runs of release 1.1 left out
(Whole Sign-off Runs, sections 5 and 6).

7. Release run
==============

``make release THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit 8c5c887, the release commit, alone
on the machine, and took 46 minutes. It built both designs, ran the whole sign-off of each configuration with
the release bars, then the scan and target checks on both layouts.

::

   SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 173 s
           note: placement: frozen.except allows 219 changes
   PASS  bench        16 of 16 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_hold: 31 passed; not applicable: antenna, levels, faults
   SCAN PASS: 16 chains
   targets: all pass

The lines above the dse_hold verdict are that configuration's. Its figures were setup slack +27.6 ps, hold
slack +3.9 ps, 63,335 synthesized cells and 88.8 mW, and its record check found every figure equal to the
recorded ones. The release run included the H13 case and the strict sweeps, so their gate-level runs, which
section 6 left to it, passed there (gatesim 24 of 24). Mutant survivors were 93 and 103 alone, as before.

``.ci/run`` then passed on a clean checkout of commit 8c5c887 in 12 minutes, alone on the machine.
