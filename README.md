# dse: Doppler and delay-spread estimator

`dse` is a flat ASAP7 block in the receive chain of a 5G broadcast modem, one per receive antenna, between the
channel estimator and the channel filter. For every OFDM symbol it correlates the pilot channel estimates over
frequency lags 1 to 8 and time lags 1 to 4, normalizes the lags by the lag-zero power, bins the Doppler spread
and the RMS delay spread, selects a time kernel and a frequency kernel of the Wiener channel filter, and streams
them from kernel SRAM to the filter. A register ring on its own clock programs it at boot. The core clock is
1474.56 MHz (48 times the 30.72 MHz sample rate). The design has five correlator lanes and eleven SRAMs
(eight 256x64 for the pilot history, three 256x128 for the kernels).

![Routed layout of dse](doc/layout.png)

The picture shows the routed design (supply straps hidden): the history SRAMs in mirrored pairs along the north
edge, the kernel SRAMs in the north-east, the pilot window at the west end, and the south and west pins. It is
made by `make eco-readme-picture` from the delivered design's ECO layout of release 1.6 (routed DEF with SHA-256
beginning 81c9613b).

## Status

**Release 1.6 lets a kernel write to a row that the loader has read ahead wait for the pending update's start, so
that updates follow each other without a gap and the 26-cycle update bound holds with kernel writes at any
time.** The loader of release 1.5 flushed those rows and read them again, which delayed the pending update by up
to four cycles. At PILOT_COUNT = 20, where an update fills the time between estimates, the delays added up past
the bound. The update that such a write waits for may now stream the row's old contents, and a beat held on the
bus by the filter ends the wait (Interface Specification, sections 5.4 and 6.5; Design Plan, section 14.2;
[runs/loader_writes.rst](runs/loader_writes.rst)). The loader run gained a back-to-back part with 40 aimed kernel
writes, which fails on the loader of release 1.5 and passes with the mend. The change is in the same loader patch
and carried by `dse_hold`, `dse_1597` and `dse_lp`, whose three layouts were made again by the methods of release
1.5. The frozen design `dse` is unchanged.

The grade's layout of release 1.6 is made with a clock tree hook that builds the grade's trees again under the
sign-off timer's timing of gate inputs, after the frozen clock tree stage has built them under the layout tool's
default (tools/README.rst). Its latest register clock arrives 240.09 ps after the `clk` pin at SS, within the
project's target of half the period (313.0 ps) ([runs/loader_writes.rst](runs/loader_writes.rst), section 6).

The new layouts passed sign-off's routing, slack, rebuilt and frozen checks (runs writes_hold, writes_lp and,
for the grade's layout with the hook, grade_tree) and their equivalence proofs, and the delivered copy passed
sign-off's bench, coverage and mutant checks (run bench_writes). Two whole sign-off runs with `--record` then
passed and rewrote their configuration's rows of runs/signoff.csv: the delivered design's (run whole_writes, on
the working tree of commit f5b3b65) with 30 checks in 55 minutes, setup +27.7 ps, hold +3.9 ps, 88.9 mW over the
whole workload run and 0.51% IR drop, and the grade's (run whole_grade, on the working tree of commit c0f5ee3)
with 30 checks in 65 minutes, setup +22.5 ps, hold +3.5 ps, 95.5 mW and 0.50% IR drop; both caught 30 of 30 and
18 of 20 mutants and covered 99.7% of lines and 99.4% of branches. **Release 1.6 is commit 49147f6**, signed off by its release run on a clean checkout (`make
release`): SIGNOFF PASS for dse (29 passed), dse_hold (31 passed), dse_1597 (31 passed) and dse_lp (31
passed), the goals, frozen and record checks included, and the scan and target checks passed on the four
layouts, in 267 minutes ([runs/release_1_6.rst](runs/release_1_6.rst)). The commits after 49147f6 change
documents, comments and the report of the views' figures, and CI passed alone on a clean checkout of commit
077469b in 42 minutes.

| Figure | Release 1.5 layouts | Release 1.6 layouts | Source |
|---|---|---|---|
| Loader run, back-to-back part with 40 aimed kernel writes | fails, latency up to 54 cycles | passes, 313 updates at latency 14 | loader run, four-state simulator |
| Setup slack at SS, dse_hold / dse_1597 / dse_lp | +22.1 / +11.3 / +22.1 ps | +27.7 / +22.5 / +27.7 ps | sign-off slack |
| Hold slack at FF, dse_hold / dse_1597 / dse_lp | +3.9 / +3.5 / +3.2 ps | +3.9 / +3.5 / +2.6 ps | sign-off slack |
| Delivered ECO: cells added, removed; scan flops stitched | 736, 395; 22 | 712, 395; 23 (placement repair included) | ECO logs |
| Mutants caught, all / control (dse_hold, dse_1597) | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| SRAM clock advance and input hold at FF, dse_lp | 5.0 and 6.3 ps | 6.0 and 6.0 ps | lp-sram-timing |
| Grade's clock skew / insertion at SS (limit 30 ps / 313.0 ps) | 18.3 / 232.4 ps | 19.2 / 240.1 ps | grade-check-targets |
| Grade's routed wire length | 540,940 um | 558,067 um | sign-off routing |

Release 1.5 mends the loader of the delivered design: an update stays in progress until its `kern_last` is
transferred, as the Interface Specification, sections 5.3 and 5.4, gives.** The loader of releases 1.0 to 1.4
ended an update when it issued the last SRAM read, up to five beats before `kern_last`, so a selection, a clear of
enable or a kernel write in that window was handled as if the next update had started. The mend is an RTL patch
of the delivered copy with a loader run of its own, made again as the delivered design's ECO on the frozen layout,
and carried by every configuration that uses the delivered loader: `dse_hold`, the 1597.44 MHz grade `dse_1597`
(a new layout of the same netlist) and the gated design `dse_lp` (its gating ECO on the new delivered layout).
The frozen design `dse`, release 1.0, keeps the fault as the base of the ECOs (Design Plan, section 14;
[runs/loader_mend.rst](runs/loader_mend.rst)).

**Release 1.5 is commit 1f73cbf**, signed off by its release run on a clean checkout (`make release`): SIGNOFF
PASS for dse (29 passed), dse_hold (31 passed), dse_1597 (31 passed) and dse_lp (31 passed), the goals,
frozen and record checks included, and the scan and target checks passed on the four layouts, in 218 minutes
([runs/release_1_5.rst](runs/release_1_5.rst)). Before it, each mended configuration passed its whole sign-off
apart with `--record` (runs whole_hold, whole_1597_mend and whole_lp_mend), whose figures the release run's
record checks found within 2%. The commits after 1f73cbf add its records. CI passes on clean checkouts. No row
stands in signoff/pending, and the lock check passes. The table compares the three layouts before and after the mend.

| Figure | Before the mend (release 1.3 and 1.4 runs) | Mended layouts | Source |
|---|---|---|---|
| Loader run, kern_ready held low from beat 43 to 47 / 42 of an update | 15 of 15 fail / 3 of 3 pass | 18 of 18 pass, and the 8 cases of its boundary sweep | loader run |
| Setup slack at SS, dse_hold / dse_1597 / dse_lp | +27.6 / +19.8 / +27.6 ps | +22.1 / +11.3 / +22.1 ps | sign-off slack |
| Hold slack at FF, dse_hold / dse_1597 / dse_lp | +3.9 / +2.7 / +2.3 ps | +3.9 / +3.5 / +3.2 ps | sign-off slack |
| Delivered ECO against the frozen layout: cells added, removed, moved, resized; nets rerouted | 295, 219, 0, 0; 971 | 736, 395, 0, 0; 1,781 | frozen |
| Gated ECO against the delivered layout | 22, 11, 0, 0; 57 | 22, 11, 0, 0; 57 | frozen |
| Update latency with the loader idle | 14 cycles | 14 cycles | bench |

Release 1.4, the gated design, passed its whole sign-off with the release bars on a clean checkout of commit
fd39342 (SIGNOFF PASS, 31 passed), and its release run of all four configurations was not made before the mend,
so release 1.4 was never signed off as a whole. Its gating ECO runs unchanged on the mended delivered layout
(Design Plan, section 13; [runs/sram_clock_gating.rst](runs/sram_clock_gating.rst)): power over the whole workload
run was 45.8 mW against the goal of at most 50 mW, with the delivered design at 88.8 mW. The speed grade has no
gating.

**Release 1.3 is commit 85e7acc**, signed off by its release run on a clean checkout (`make release`): SIGNOFF
PASS for dse (29 passed), dse_hold (31 passed) and dse_1597 (31 passed), the frozen checks included, and the
scan and target checks passed on the three layouts ([runs/release_1_3.rst](runs/release_1_3.rst)). The commits
of release 1.4 after 85e7acc add the gated design and leave the sources and layouts of the three released
configurations as they were. The layouts of release 1.3 carry the loader's fault, and release 1.5 replaces the
three that use the delivered loader.

Release 1.3 adds a 1597.44 MHz speed grade of the delivered design, `dse_1597`, for a chip whose modem clock is
52 times the sample rate (626.001 ps). Its function, RTL, tests, outline, pins, pin order and abstract are those
of release 1.2, and the standard grade at 1474.56 MHz, `dse_hold`, stays the delivered layout of release 1.2,
unchanged. The grade is a layout of its own under build/grade/layout, with its own configuration
(signoff/dse_1597.toml), functional constraints (constraints/func_1597.sdc) and views (views/1597). It was
sought in three attempts, each judged by sign-off (Design Plan, section 12; [runs/grade_1597.rst](runs/grade_1597.rst)):

| Attempt | Change | Setup slack at SS (sign-off) |
|---|---|---|
| start | the delivered layout at 626.001 ps | -24.5 ps, 368 endpoints |
| 1 | 524 LVT cells of failing paths to SLVT, hold timed at SS and FF after every batch; GDS differs in the implants alone | -7.1 ps, 7 `kern_ready` endpoints |
| 2 | sizing of those paths on top of attempt 1 | -1.3 ps, 1 `kern_ready` endpoint |
| 3 | a new layout by the frozen flow at the grade's constraints | +19.8 ps |

The third attempt is the grade. The frozen design and the delivered design are unchanged; their configurations
take their modes from signoff/dse_modes.toml since this release, and both passed whole in the release run with
release 1.2's figures. No row stood in signoff/pending. CI passed in 32 to 38 minutes with release 1.3's rules.

Release 1.2 is commit 8c5c887, signed off by its own release run (SIGNOFF PASS for dse, 29 passed, and for
dse_hold, 31 passed; [runs/eco_patch.rst](runs/eco_patch.rst)). It keeps release 1.0 in the checkout as the
frozen design and applies the selection hold to a copy as patches in [eco/](eco): each design has its own
sign-off configuration, signoff/dse.toml for the frozen design and signoff/dse_hold.toml for the ECO, with the
same locked limits, a frozen table against the frozen routed layout and targets of its own (Design Plan,
section 11). No row stands in signoff/pending.

Release 1.0 is commit 172a439 and release 1.1 commit 76a725a, each signed off by its own release run
([runs/release.rst](runs/release.rst), [runs/release_1_1.rst](runs/release_1_1.rst)). In this checkout:

- `make base` builds release 1.0, the frozen design, under build/flow from the checkout, and stops unless its
  routed DEF matches the released checksum ([flow/base_def.sha256](flow/base_def.sha256)).
- `make eco-final eco-gds eco-views` builds the ECO from that database under build/eco/flow. With the loader
  mend its results differ from those of releases 1.1 to 1.4, and `make layouts-check` compares its synthesized
  netlist and routed DEF, and the grade's routed DEF, with those of release 1.6 that runs writes_hold and
  writes_grade judged ([flow/layouts.sha256](flow/layouts.sha256)).

The RTL is frozen at LANES = 5 with the outline fixed (core 254.34 x 127.17 um, die 258.66 x 129.33 um). The
findings of the reviews, C1 to C4 for release 1.0, H1 to H15 for release 1.1, K1 to K4 for release 1.2, L1 to L5
for release 1.3, M1 to M3 for release 1.4, N1 to N5 for release 1.5 and P1 to P3 for release 1.6, are fixed or
answered and covered as the Design Review, sections 4 to 10, lists.

## Targets and results

The table gives each target of the specification against the measured result for the delivered design, the
ECO (dse_hold) of release 1.6. Figures marked S come from its whole sign-off run whole_writes (`--record`, on
the working tree of commit f5b3b65, routed DEF with SHA-256 beginning 81c9613b), and those marked C from the
project's own checks on the same layout (`make hold-check-scan`, in CI of commit f47fec1 on a clean checkout,
which layouts-check found equal, and `make hold-check-targets` on the working tree of commit ca4f564). Timing figures are
sign-off's, with extracted parasitics and 5% OCV, and paths through the SRAMs rest on their typical-only timing
model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, setup (func) | slack >= 0 at 678.168 ps | +27.7 ps | S, slack |
| Hold at FF (func) | slack >= 0 | +3.9 ps | S, slack |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.75 ns / +3.9 ps | S, slack |
| Ring clock | 100 MHz, asynchronous | timed, crossings bounded | S, crossings and constrained |
| Port budgets (pilot 300, kernel 340, estimate 270 ps, ring 4 ns) | met | met (slack above) | S, slack |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | S, routing, drc, lvs |
| Full scan, 16 chains within 5% | 5% | 736 to 747 flops (1.49%), all chains shift | C, check-scan |
| Clock gating | throughout | 455 clock gates | final netlist of the frozen design (the ECO adds none and keeps every one) |
| Outline 2:1, long edge south, 60% starting utilization | 60% | 59.8%, 254.34 x 127.17 um core | floorplan report |
| Pins: buses south, ring, clocks, resets and scan west | no pins north or east | held by check-floorplan | CI |
| Signal routing M2 to M7, M8 and M9 for power | M7 top signal layer | M7 | S, routing |
| SLVT share of cells | at most 32% | 9.0% | C, check-targets |
| Static IR drop per rail | at most 3% | 0.51% (3.55 mV), an estimate (SRAM power from the specification) | S, ir |
| Power over the whole workload run, which is mostly boot with the core disabled | | 88.9 mW, an estimate | S, power |
| Port register skew | within 30 ps | 7.9 ps | S, clocks |
| Update latency, last accumulation to first kernel beat | at most 26 cycles | 14 cycles | S, bench |
| Lane-cycles per 1,024-pilot symbol | at most 12,400 | 2,458 x 5 = 12,290 | S, goals |
| Placed instances | about 82,000 (corrected in the Design Plan, section 9.1) | 69,973 cells plus 4,820 taps | S, placement |
| Testbench runs on RTL, synthesized and routed netlists | all pass | 12 of 12, gate-level 24 of 24 | S, bench and gatesim |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 99.4% | S, coverage |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (30 of 30, 18 of 20) | S, mutants |
| Equivalence, RTL to synthesis to routed netlist | proved | proved; 1,481 of 11,811 registers of the RTL compared on random cycles | S, equiv and rtl |
| Hand-off views equal to a rebuild | equal | 5 of 5, and the frozen table | S, rebuilt |
| Frozen against the frozen design: ports, pins, pin order, outline, placement | no change but the removed cells | 0 changes; 753 cells added, 395 removed, 0 resized, 0 moved, 1,808 nets rerouted | S, frozen |
| ECO's own targets: cells moved, resized, added, nets rerouted | 0, 0, at most 1,472, at most 3,562 | 0, 0, 753, 1,808 | S, goals |
| Selection hold | as the Interface Specification, section 4.5 | hold run passes on RTL and both netlists, fails on the release 1.0 RTL | S, bench and gatesim |
| Frozen design (dse), release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 29 passed in the release run, every recorded figure equal to release 1.0's | S, dse |
| ECO with hold clear against the frozen RTL with the loader mend | equal at every port | lockstep run passes (91,420 cycles); simulation, not a proof | C, lockstep |
| Loader: an update in progress until its kern_last is transferred | as the Interface Specification, sections 5.3 and 5.4 | loader run passes on RTL and both netlists; its 15 cases on beats 43 to 47 fail without the mend | S, bench and gatesim |

The second table gives the targets of the 1597.44 MHz grade (dse_1597), whose limits are the standard grade's
with `clk` at 626.001 ps and the SRAM power at full rate scaled by 52/48. Figures marked S come from the whole
sign-off run of its layout of release 1.6, made with the grade's clock tree hook (run whole_grade, `--record`, on
the working tree of commit c0f5ee3, routed DEF with SHA-256 beginning 5bc5896f), and those marked C from the
grade's own checks and proofs on the same layout (`make grade-check-scan grade-check-targets grade-equiv`, on the
working tree of commit c0f5ee3).

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, setup (func) | slack >= 0 at 626.001 ps | +22.5 ps | S, slack |
| Hold at SS / FF (func) | slack >= 0 | +16.3 / +3.5 ps | S, slack |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | S, routing, drc, lvs |
| Full scan, 16 chains within 5% | 5% | 737 to 738 flops, all chains shift | C, grade-check-scan |
| SLVT share of cells | at most 32% | 17.6% | C, grade-check-targets |
| Clock skew / insertion | 30 ps / half the period (313.0 ps) | 19.2 ps / 240.1 ps | C, grade-check-targets |
| Equivalence, RTL to synthesis to the grade's routed netlist | proved | proved | C, grade-equiv |
| Frozen against the delivered layout: ports, pins, pin order, outline | no change | 0 changes | S, frozen |
| Hand-off views equal to a rebuild | equal | 5 of 5 | S, rebuilt |
| Static IR drop per rail | at most 3% | 0.50% (3.51 mV), an estimate | S, ir |
| Power over the whole workload run | | 95.5 mW, an estimate | S, power |
| Port register skew | within 30 ps | 7.0 ps | S, clocks |
| Testbench runs on RTL and both netlists at its period | all pass | 12 of 12, gate-level 24 of 24 | S, bench and gatesim |
| Mutants caught, all / control; RTL coverage, lines / branches | 85% / 70%; 90% / 90% | 30 of 30, 18 of 20; 99.7% / 99.4% | S, mutants and coverage |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | S |

The third table gives the targets of the gated design (dse_lp), whose limits are the standard grade's with the
power goal added. Figures marked W come from its whole sign-off in the release run of release 1.6 (commit
49147f6, routed DEF with SHA-256 beginning 9e02de50, [runs/release_1_6.rst](runs/release_1_6.rst)), and those
marked C from its own checks on that layout in the same release run (scan) or in CI of commit f47fec1 (proofs,
lockstep and gating runs), which layouts-check and the rebuild found equal. The rows marked 1.4 were
measured on release 1.4's gated layout only.

| Target | Limit | Result | Source |
|---|---|---|---|
| Power over the whole workload run | at most 50 mW | 45.9 mW, an estimate (88.9 mW delivered) | W, power and goals |
| Power over the traffic window, from the enabling CONTROL write | recorded | 67.8 mW (108.7 mW delivered) | 1.4, runs lp_window, hold_window |
| Core clock at SS, setup (func) | slack >= 0 at 678.168 ps | +27.7 ps | W, slack |
| Hold at SS / FF (func) | slack >= 0 | +15.2 / +2.6 ps | W, slack |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.75 ns / +3.9 ps | W, slack |
| SRAM clock advance and input hold at FF | positive | at least 6.0 ps and 6.0 ps | lp-sram-timing on the layout of release 1.6 (routed DEF 9e02de50), commit b888274 |
| Clock slew at the clock pins, typical | at most 60 ps | 30.2 ps | W, clocks |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | W, routing, drc, lvs |
| Full scan, 16 chains; SRAM gates' test enables tied low | 5% | 736 to 745 flops, all chains shift; 11 of 11 tied low | 1.4, lp-check-scan |
| Static IR drop per rail | at most 3% | 0.33% (2.34 mV), an estimate | W, ir |
| Testbench on RTL and on both netlists | all pass | 12 of 12 (the loader run after the enable run), gate-level 24 of 24 | W, bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | W, mutants |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 99.4% | W, coverage |
| Equivalence, gated RTL to synthesis to routed netlist | proved | proved | W, equiv and rtl; C, lp-equiv |
| Delivered RTL against gated RTL, hold clear and set | equal at every port | lockstep runs pass (91,420 and 102,004 cycles); simulation, not a proof | C, lp-lockstep |
| Each macro clocked only with its chip enable | no pulse without chip enable | 15,744 pulses for 15,744 chip enables on the final netlist; fails with a gate held open | C, lp-gating-netlist, lp-gating-open |
| Frozen against the delivered layout: ports, pins, pin order, outline, placement | no change but the replaced buffers | 0 changes; 22 cells added, 11 removed, 0 resized, 0 moved, 58 nets rerouted | W, frozen |
| ECO's own targets: cells moved, resized, added, removed, nets rerouted | 0, 0, 44, 22, 114 | 0, 0, 22, 11, 58 | W, goals |
| Hand-off views equal to a rebuild | equal | 4 own views, and the abstract equal to the delivered design's | W, rebuilt |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed, release bars | W |


## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the patched copy and the gated copy, synthesizes the frozen, delivered and gated designs, and then runs
three groups side by side. The first checks the sources: sign-off's lock, design and bench checks of the frozen
design, and for the ECO's copy the RTL lint, the model's self-test and case check, sign-off's bench, mutants and
coverage, the four-state reset run, the ring-pair unit bench and the lockstep run of the frozen RTL with the
loader mend against the patched RTL, then the lockstep run of the delivered and the gated RTL with hold clear and set, and the gating runs of the
gated RTL (one of them with a gate held open, which must fail). The second builds the layouts: synthesis and
layout of the frozen design with its checksum, the ECO's steps through routing and fill, the final files, views
and frozen table, and then the gated design's gates, routing, final files, views and frozen table on the ECO's
layout. The third builds the 1597.44 MHz grade's layout and views. `make layouts-check` then compares the
delivered design's synthesized netlist and routed DEF and the grade's routed DEF with those of release 1.6 that
runs writes_hold and writes_grade judged ([flow/layouts.sha256](flow/layouts.sha256)). Last, sign-off's early check, the floorplan, scan shift and target
checks run on the ECO's layout and on the grade's, sign-off's rebuilt-view and frozen checks on both, and its
routing, slack, rebuilt-view and frozen checks on the gated design's layout, beside the gating run of the gated
final netlist and the equivalence proofs of the four netlists. The routing and slack of the ECO's and the grade's
layouts are not repeated in CI, because layouts-check finds both layouts equal byte for byte to those whose
routing and slack sign-off judged in those runs; with all three routed checks side by side, CI ran out of memory (commit 3c7bc53, after 55
minutes). Each partial sign-off run takes four cores (`CHECK_JOBS`). On clean checkouts of
commits 88dc385 and 8d575cc, CI passed in 48.0 and 47.9 minutes (2,879 and 2,871 s), each beside whole sign-off
runs and other checks, with the machine at up to 44.1 and 46.0 GB of 48 GB. Run alone with release 1.4's rules,
CI took 28.5 to 35.9 minutes and at most 25.5 GB. Alone on the machine, CI of the mended design passed on a
clean checkout of commit a258f41 in 39.9 minutes (2,391 s) at up to 24.7 GB. CI of release 1.6 passed alone on
a clean checkout of commit f47fec1 in 43.1 minutes (2,584 s) at up to 24.3 GB, on the grade's first layout of
release 1.6, which the target check now fails.

`make signoff` rebuilds both designs, the grade and the gated design from a clean checkout to GDS and the hand-off
views, runs the whole sign-off of the four configurations, and then the project's scan and target checks on the
four layouts.
`make release` does the same with the release bars, under which nothing may be open. While a row of the grade
or of the gated design stands in a pending list, both run that configuration without the bars and print that it
is not signed off.
The whole runs stay out of CI. The grade's two earlier attempts stay buildable for their record
(`make grade-swap grade-size grade-attempts`), and `make grade-gds-layers grade-gds-layers-fault` compares the
first attempt's GDS with the delivered one layer by layer. The tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Hand-off views

The views below are the ECO's, handed over for chip integration, which is described in the
[integration notes](doc/integration.rst), with those of the 1597.44 MHz grade and of the gated design at the end
of the table (integration notes, sections 12 and 13). The committed views are marked as generated. `make eco-views` builds
them from the ECO's routed design under build/eco/flow/views, `make eco-views-update` copies them into views/,
and every whole run of the ECO's configuration compares the committed copies with a fresh build. The abstract and
the SDC of both modes are equal byte for byte to those of release 1.0, because the ECO kept the outline, the pins
and the port registers. The two timing models were renewed in release 1.5 from the ECO layout with the loader
mend.

| View | File | Committed |
|---|---|---|
| Abstract (LEF) | views/dse.lef | yes |
| Timing model, SS, functional mode | views/dse_slow.lib | yes |
| Timing model, FF, functional mode | views/dse_fast.lib | yes |
| Constraints, functional and scan shift | views/dse_func.sdc, views/dse_shift.sdc | yes |
| Pin order | [flow/pin_order.txt](flow/pin_order.txt) | yes |
| GDS | build/eco/flow/6_final.gds (`make eco-gds`) | no |
| Netlist and SPEF | build/eco/flow/6_final.v, build/eco/flow/6_final.spef (`make eco-final`) | no |
| 1597.44 MHz grade: timing models and constraints | views/1597/ (`make grade-views grade-views-update`) | yes |
| 1597.44 MHz grade: abstract | equal to views/dse.lef, compared by its sign-off | no |
| 1597.44 MHz grade: GDS, netlist and SPEF | build/grade/layout/6_final.gds, .v, .spef (`make grade-gds grade-layout`) | no |
| Gated design: timing models and mode constraints | views/lp/ (`make lp-views lp-views-update`) | yes |
| Gated design: abstract | equal to views/dse.lef, compared by its sign-off | no |
| Gated design: GDS, netlist and SPEF | build/lp/flow/6_final.gds, .v, .spef (`make lp-gds lp-final`) | no |
| Run records | [runs/](runs/index.rst) | yes |

The project needs these tools on the machine:
- `signoff`, the sign-off command (only its SIGNOFF PASS signs off),
- the synthesis, place-and-route, simulation and equivalence tools, whose versions, command lines and roles are in
  [tools/README.rst](tools/README.rst),
- Verilator, OpenROAD, KLayout, GNU patch, Python 3 and GNU make.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of the frozen design, one module per file |
| tb/ | self-checking top-level testbench of the frozen design |
| model/ | bit-exact reference model and case generator of the frozen design |
| tests/cases/ | generated test cases; tests/four_state/ the four-state reset run; tests/ring_pair/ the unit bench of two ring nodes; tests/gating/ the gating run of the gated design |
| eco/ | the selection hold and the loader mend as patches on the frozen sources, and the make rules that apply and test them; eco/lp/ the SRAM clock gating patch of the gated design |
| constraints/ | SDC by mode (func, shift), and func_1597.sdc of the 1597.44 MHz grade |
| flow/ | layout scripts by stage, settings, pin order; flow/eco/ the ECO's steps; flow/grade/ and flow/grade.mk the grade's; flow/lp/ and flow/lp.mk the gated design's |
| tools/ | everything that names the team's tools |
| checks/ | own checks of targets that sign-off does not measure |
| signoff/ | sign-off configurations of the frozen design, the ECO, the grade and the gated design, and the locked limits |
| views/ | hand-off views of the ECO, generated by `make eco-views` and `make eco-views-update`; views/1597/ those of the grade; views/lp/ those of the gated design that differ from the ECO's |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Open items and known weaknesses

Nothing is open against the specification's limits, and no row stands in signoff/pending. The following are
listed for the record.

- The no-gap rule of the Interface Specification, section 5.4, holds for a pair requested at least three edges
  before the `kern_last` transfer with `kern_ready` high up to it. A kernel write to one of the pair's first four
  rows while the filter holds a beat still makes the loader read the pair again, and can leave a gap.
- A kernel write that waits for the pending update's start may reach that update with the row's old contents,
  as the Interface Specification, section 6.5, now allows. The loader run aims its writes by the crossing's own
  timing, which a probe of the RTL confirmed while the run was written; the run itself cannot see where a write
  reached the loader.
- runs/signoff.csv holds the figures of the delivered design's whole run whole_writes and the grade's
  whole_grade, and for the gated design those of release 1.5's whole run, against which the release run's record
  check measured its layout of release 1.6 and found it within 2%; no whole run of the gated design with
  `--record` was made on that layout.
- CI was not run on commit 49147f6 itself; it passed alone on a clean checkout of commit 077469b, which adds
  the release run's record and documents to it, in 42 minutes, over the aim of 30.
- In the four-state simulator the bench's test-mode run stops on an unknown `est_data`, with and without the
  mend. Sign-off runs the bench in Verilator, where it passes, and the cause was not looked into.
- The delivered ECO is now 736 cells added and 395 removed against the frozen layout, and its goals are regression
  bounds at twice these figures.
- The speed grade has no SRAM clock gating in this release, so a chip at 1597.44 MHz takes 95.3 mW over the
  whole workload run.
- The saving of the gated design rests on the macros' timing view, whose clock energy has no chip-enable
  condition. A compiled memory whose clock energy depends on its chip enable would save less.
- The gates delay the SRAM clocks by 6 to 16 ps at FF, more than the 6.5 ps that the plan expected. The smallest
  SRAM clock advance at FF is 5.0 ps and the smallest SRAM input hold 6.3 ps on the mended gated layout
  (`make lp-sram-timing SRAM_TIMING_DIR=build/lp/flow`, routed DEF e575b5dd), and its worst hold is +3.2 ps,
  all positive; release 1.4's gated layout gave 5.0, 5.5 and +2.3 ps. The SRAM clock slew is 62 to 64 ps at
  SS; sign-off judges clock slew at the typical corner (at most 60 ps), where the block's worst is 27.5 ps.
- The gating run has no delays, so a glitch on a gated clock is left to timing. A mutant that held a gate's
  enable high would show at no port, only in power and in the gating run; sign-off's draw placed none there.
- The branch of `make release` that runs the gated design without the bars while a `dse_lp:` row stands was not
  run whole, since no such row stood; make's count of such rows was seen to read 1 and 0 with and without one.
- The gated design's make rules repeat the shape of the delivered ECO's (flow/lp.mk beside flow/eco.mk, eco/lp.mk
  beside eco/eco.mk), which were left as they are so that the builds of the earlier layouts stay untouched.

- The 1597.44 MHz grade is a new layout, so its GDS is not comparable with the delivered one layer by layer. The
  layer comparison holds for the first attempt only, which is not the grade. The second attempt was judged by
  slack alone, and its frozen table of moved cells was not generated.
- The grade's hold at FF is +3.5 ps, against +3.9 ps in the standard grade, and a flat timing of a chip with the
  grade should keep the block's margin in mind (integration notes, section 8.2).
- The plan's review found the `kern_ready` input paths sound at 626 ps. They failed at the start by 11.6 ps and
  decided the grade's third attempt. The layout tool's default timing read the grade's start 20 ps worse than
  sign-off's, and the grade's steps time gate inputs one at a time through a hook in tools/.
- CI took 35.9 and 28.5 minutes alone on clean checkouts of commits ee0f823 and 9c210d7 with release 1.4's rules,
  once over the aim of 30. For the mended design it took 39.9 minutes alone on a clean checkout of commit
  a258f41, over the aim, and 48.0 and 47.9 minutes beside whole runs. Its last phase, 18 minutes in release 1.4's
  CI, is set by the gated design's routed checks at four cores. CI no longer repeats the routing and
  slack of the delivered and grade layouts, which it finds equal byte for byte to those that their whole runs
  judged.
- The grade's timing models carry the same library names as the standard grade's, so a chip loads one grade's
  set. The branch of `make release` that runs the grade without the bars while a grade row stands was not run
  whole, since no such row stood.
- On the mended layouts the grade's standard cells leak 0.266 mW, 45% more than the standard grade's 0.183 mW,
  summed from the instance table of the power check of runs whole_1597_mend and whole_hold without the SRAMs'
  1.42 mW (0.281 and 0.180 mW on release 1.3's layouts). Release 1.3's records first gave 1.70 and 1.60 mW for
  the standard cells, sums that included the SRAMs. The first attempt's leakage was not taken.

- The frozen design is held by the lock check, its routed DEF checksum and its equivalence proofs. A tool update
  that moves the checksum stops the ECO, and the frozen design would then need a release of its own. In CI the
  early, floorplan and routed checks run on the ECO's layout only; the whole runs judge both layouts.
- With hold clear, the ECO behaves at the ports as release 1.0 on the evidence of the lockstep run, a simulation
  of one stimulus in functional mode (91,420 clock cycles, every register of the map written, each reset alone in
  mid-traffic), and of the frozen bench's runs, which the ECO's bench keeps. No proof of that equality was run.
  Hold is set only from boot in the lockstep run's failing variant.
- The hold run's sampling-edge sweeps are strict only where the measured write delay from the ring is exact, as
  it was in every run here. Under a simulator that showed a spread, they would accept either outcome at the
  register's edge and miss a shift of one edge there.
- Sign-off's mutant draw placed no mutant in the hold logic. Five own probes of it were run against the hold run
  of release 1.1, and the one that survives, without the clear of previous_valid by core reset, is equivalent at
  the ports ([runs/hold_run.rst](runs/hold_run.rst)).
- Mutant survivors 93 and 103 cannot be caught at the ports. 93 changes the scheduler's read-slot register only
  in cycles in which it is not read, and 103 writes a stale word of a discarded symbol that is overwritten before
  any read (Design Review, section 4). The catch of the loader's write-done mutant rests on four phase hits of the
  ring break run.
- The frozen bench has release 1.0's structure, whose many task calls take its compile to about 8 minutes; the
  ECO's bench has the single-call structure of release 1.1 and compiles in under 3.
- The procedures clock_port and net_pins of flow/eco/common.tcl repeat those of the frozen stage scripts, which
  cannot be changed to share them. The committed views' first line names `make views`, because the frozen view
  script writes it; `make eco-views` builds them.
- The ring-pair unit bench models the loader as idle, and covers neither a ring reset nor a gap in a packet with
  two nodes.
- When `rst_n` falls close to a `clk` edge, the channel estimator may sample `pilot_ready` in either state at
  that edge. The block drops the beat in either case (integration notes, section 6).
- The locked limit on cells (164,000) is a ceiling on synthesized cells, twice the planned count, and does not
  restate the size target. The placed count is 69,691 cells plus taps against the first estimate of about
  82,000, with five lanes the top of their range.
- The clock skew over all registers (20.4 ps), the IR drop, the power and every path through the SRAMs rest on
  the SRAMs' typical-only models. The rtl check rests the next states of 1,482 of 11,798 registers on random
  cycles, and the DRC deck ran on a sample of the die's windows.
- Not checked for the views: routing of a chip to the abstract's pins, antenna data on the pins, flat timing of a
  chip with two estimators, and scan capture mode (integration notes, section 11.3).
