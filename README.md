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
made by `make eco-readme-picture` from the ECO layout, which is equal byte for byte to the release 1.1 layout that
the picture was first drawn from (whole sign-off run of commit c5c2db8).

## Status

**Release 1.4, the gated design `dse_lp`, passes its whole sign-off with the release bars on a clean checkout of
commit fd39342 (SIGNOFF PASS, 31 passed, the frozen and goal checks included), and CI passes; the release run of
all four configurations together is open.** It gates each SRAM's
clock by its own chip enable, as a functional ECO on the delivered layout, in a configuration of its own
(signoff/dse_lp.toml) with the locked goal of at most 50 mW over the whole workload run (Design Plan, section 13;
[runs/sram_clock_gating.rst](runs/sram_clock_gating.rst)). The function, ports, outline, pins, pin order and
every placed cell of the delivered design are kept, and eleven ICGx4 gates with tie cells replace the buffers at
the SRAM clock pins. The first attempt met every check, so the plan's second and third attempts were not made.
The table gives the main figures of the gated design against the delivered one.

| Figure | Delivered (dse_hold) | Gated (dse_lp) | Source of the gated figure |
|---|---|---|---|
| Power, whole workload run (goal at most 50 mW) | 88.8 mW | 45.8 mW | run lp_power |
| Power, traffic window (core enabled) | 108.7 mW | 67.8 mW | runs hold_window, lp_window |
| SRAM clock pins, whole run | 43.6 mW | 0.9 mW | power by class |
| Setup slack, SS / hold slack, FF (func) | +27.6 / +3.9 ps | +27.6 / +2.3 ps | run lp_routed |
| Smallest SRAM clock advance at FF | 19.2 ps | 5.0 ps | SRAM timing report |
| Cells added, removed, moved, resized; nets rerouted | | 22, 11, 0, 0; 57 | run lp_routed, frozen |
| Static IR drop | 0.51% | 0.33% | run lp_power |

The delivered design's figures come from the release run of release 1.3, and the gated design's from the runs
named, all on the same gated layout (routed DEF with SHA-256 beginning 52fa9f31), which the run with the release
bars rebuilt from the clean checkout and judged with the same figures. Release 1.3 stays the hand-off until a
release run of all four configurations passes. The speed grade has no gating in this release.

**Release 1.3 is commit 85e7acc**, signed off by its release run on a clean checkout (`make release`): SIGNOFF
PASS for dse (29 passed), dse_hold (31 passed) and dse_1597 (31 passed), the frozen checks included, and the
scan and target checks passed on the three layouts ([runs/release_1_3.rst](runs/release_1_3.rst)). The commits
of release 1.4 after 85e7acc add the gated design and leave the sources and layouts of the three released
configurations as they were. Shared make rules and scripts were widened to serve the gated design too (the copy
recipe, the frozen table generator, the scan check), and CI finds the delivered design's netlist and routed DEF and
the grade's routed DEF equal byte for byte to those of release 1.3 (`make released-check`).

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
- `make eco-final eco-gds eco-views` builds the ECO from that database under build/eco/flow. Its routed DEF,
  placed DEF and synthesized netlist are equal byte for byte to those of release 1.1.

The RTL is frozen at LANES = 5 with the outline fixed (core 254.34 x 127.17 um, die 258.66 x 129.33 um). The
findings of the reviews, C1 to C4 for release 1.0, H1 to H15 for release 1.1, K1 to K4 for release 1.2, L1 to L5
for release 1.3 and M1 to M3 for release 1.4, are fixed or answered and covered as the Design Review, sections 4
to 8, lists.

## Targets and results

The table gives each target of the specification against the measured result for the delivered design, the
ECO (dse_hold). Figures marked S come from the release run of commit 8c5c887 on a clean checkout (its record check
found them equal to the recorded figures of the whole run of commit 09c31dd), and those marked C from the project's
own checks that `make release` ran after it on the same layout. The release run of release 1.3 (commit 85e7acc)
gave the same setup and hold slack, synthesized cells and power, and its record check found its figures within
2% of the recorded ones. Timing figures are
sign-off's, with extracted parasitics and 5% OCV, and paths through the SRAMs rest on their typical-only timing
model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, setup (func) | slack >= 0 at 678.168 ps | +27.6 ps | S, slack |
| Hold at FF (func) | slack >= 0 | +3.9 ps | S, slack |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.75 ns / +3.9 ps | S, slack |
| Ring clock | 100 MHz, asynchronous | timed, crossings bounded | S, crossings and constrained |
| Port budgets (pilot 300, kernel 340, estimate 270 ps, ring 4 ns) | met | met (slack above) | S, slack |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | S, routing, drc, lvs |
| Full scan, 16 chains within 5% | 5% | 736 to 745 flops (1.22%), all chains shift | C, check-scan |
| Clock gating | throughout | 455 clock gates | final netlist of the frozen design (the ECO adds none) |
| Outline 2:1, long edge south, 60% starting utilization | 60% | 59.8%, 254.34 x 127.17 um core | floorplan report |
| Pins: buses south, ring, clocks, resets and scan west | no pins north or east | held by check-floorplan | CI |
| Signal routing M2 to M7, M8 and M9 for power | M7 top signal layer | M7 | S, routing |
| SLVT share of cells | at most 32% | 8.6% | C, check-targets |
| Static IR drop per rail | at most 3% | 0.51% (3.55 mV), an estimate (SRAM power from the specification) | S, ir |
| Power over the whole workload run, which is mostly boot with the core disabled | | 88.8 mW, an estimate | S, power |
| Port register skew | within 30 ps | 6.6 ps | S, clocks |
| Update latency, last accumulation to first kernel beat | at most 26 cycles | 14 cycles | S, bench |
| Lane-cycles per 1,024-pilot symbol | at most 12,400 | 2,458 x 5 = 12,290 | S, goals |
| Placed instances | about 82,000 (corrected in the Design Plan, section 9.1) | 69,691 cells plus 4,820 taps | S, placement |
| Testbench runs on RTL, synthesized and routed netlists | all pass | 12 of 12, gate-level 24 of 24 | S, bench and gatesim |
| RTL coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | S, coverage |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (30 of 30, 18 of 20) | S, mutants |
| Equivalence, RTL to synthesis to routed netlist | proved | proved, 1,482 of 11,798 registers of the RTL match on random cycles | S, equiv and rtl |
| Hand-off views equal to a rebuild | equal | 5 of 5, and the frozen table | S, rebuilt |
| Frozen against the frozen design: ports, pins, pin order, outline, placement | no change but the removed cells | 0 changes; 295 cells added, 219 removed, 0 resized, 0 moved, 971 nets rerouted | S, frozen |
| ECO's own targets: cells moved, resized, added, nets rerouted | 0, 0, at most 590, at most 1,942 | 0, 0, 295, 971 | S, goals |
| Selection hold | as the Interface Specification, section 4.5 | hold run passes on RTL and both netlists, fails on the release 1.0 RTL | S, bench and gatesim |
| Frozen design (dse), release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 29 passed in the release run, every recorded figure equal to release 1.0's | S, dse |
| ECO with hold clear against the frozen RTL | equal at every port | lockstep run passes (91,420 cycles); simulation, not a proof | C, lockstep |

The second table gives the targets of the 1597.44 MHz grade (dse_1597), whose limits are the standard grade's
with `clk` at 626.001 ps and the SRAM power at full rate scaled by 52/48. Figures marked S come from the whole
sign-off run of the grade's layout (run whole_1597), and those marked R from the release run of commit 85e7acc,
whose routed DEF of the grade is equal byte for byte to that of run whole_1597 and of CI (SHA-256 beginning
aaf9e65d); it gave the same setup and hold slack and power, and its record check passed. Figures marked C come
from the grade's scan and target checks in that release run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, setup (func) | slack >= 0 at 626.001 ps | +19.8 ps | R, slack |
| Hold at SS / FF (func) | slack >= 0 | +15.2 / +2.7 ps | S, slack; FF also R |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.79 ns / +2.7 ps | S, slack |
| Port budgets, bounds of one period (rst_n to pilot_ready: 626.001 ps less 300) | met | met; rst_n to pilot_ready +137.5 ps | S, slack, exceptions |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | S, routing, drc, lvs |
| Full scan, 16 chains within 5% | 5% | 737 to 738 flops, all chains shift | C, grade-check-scan |
| SLVT share of cells | at most 32% | 17.1% | C, grade-check-targets |
| Clock skew / insertion | 30 ps / half the period | 13.4 ps / 227.8 ps | C, grade-check-targets |
| Static IR drop per rail | at most 3% | 0.52% (3.61 mV), an estimate | S, ir |
| Power over the whole workload run at 626.001 ps | | 96.2 mW, an estimate | R, power |
| Leakage of the standard cells, grade / standard grade | | 0.281 / 0.180 mW; the SRAMs add 1.42 mW to each | R, power (instances summed) |
| Port register skew | within 30 ps | 5.5 ps | S, clocks |
| Update latency / lane-cycles per symbol | 26 cycles / 12,400 | 14 / 12,290 | S, bench, goals |
| Testbench on RTL and on the grade's netlists, at its period | all pass | 12 of 12, gate-level 24 of 24 | S and R, bench, gatesim |
| Equivalence, RTL to synthesis to the grade's routed netlist | proved | proved | S, equiv and rtl |
| Frozen against the delivered layout: ports, pins, pin order, outline | no change | 0 changes | S and R, frozen |
| Hand-off views equal to a rebuild, abstract equal to views/dse.lef | equal | 5 of 5 | S and R, rebuilt |
| Whole sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 31 passed | R |

The third table gives the targets of the gated design (dse_lp), whose limits are the standard grade's with the
power goal added. Figures marked W come from its whole sign-off run (run whole_lp), those marked C from its own
checks, and those marked B from the run with the release bars on a clean checkout (commit fd39342). All of them judged
the same gated layout: its routed DEF, SHA-256 beginning 52fa9f31, was built alike in the working checkout and
by the CI runs of commits 3c7bc53 and ee0f823 on clean checkouts.

| Target | Limit | Result | Source |
|---|---|---|---|
| Power over the whole workload run | at most 50 mW | 45.8 mW, an estimate (88.8 mW delivered) | W, power and goals |
| Power over the traffic window, from the enabling CONTROL write | recorded | 67.8 mW (108.7 mW delivered) | runs lp_window, hold_window |
| Core clock at SS, setup (func) | slack >= 0 at 678.168 ps | +27.6 ps | W, slack |
| Hold at SS / FF (func) | slack >= 0 | +16.3 / +2.3 ps | W, slack |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.75 ns / +3.9 ps | W, slack |
| SRAM clock advance and input hold at FF | positive | at least 5.0 ps and 5.5 ps | C, lp-sram-timing |
| Clock slew at the clock pins, typical | at most 60 ps | 27.5 ps | W, clocks |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | W, routing, drc, lvs |
| Full scan, 16 chains; SRAM gates' test enables tied low | 5% | 736 to 745 flops, all chains shift; 11 of 11 tied low | C, lp-check-scan |
| Static IR drop per rail | at most 3% | 0.33% (2.33 mV), an estimate | W, ir |
| Testbench on RTL and on both netlists | all pass | 12 of 12, gate-level 24 of 24 | W, bench and gatesim |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (30 of 30, 18 of 20) | W, mutants |
| Equivalence, gated RTL to synthesis to routed netlist | proved | proved | W, equiv and rtl; C, lp-equiv |
| Delivered RTL against gated RTL, hold clear and set | equal at every port | lockstep runs pass (91,420 and 102,004 cycles); simulation, not a proof | C, lp-lockstep |
| Each macro clocked only with its chip enable | no pulse without chip enable | 15,744 pulses for 15,744 chip enables on RTL and final netlist; fails with a gate held open | C, lp-gating, lp-gating-netlist, lp-gating-open |
| Frozen against the delivered layout: ports, pins, pin order, outline, placement | no change but the replaced buffers | 0 changes; 22 cells added, 11 removed, 0 resized, 0 moved, 57 nets rerouted | W, frozen |
| ECO's own targets: cells moved, resized, added, removed, nets rerouted | 0, 0, 44, 22, 114 | 0, 0, 22, 11, 57 | W, goals |
| Hand-off views equal to a rebuild | equal | 3 own views, and the abstract and functional constraints equal to the delivered design's | W, rebuilt |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | W |
| Whole sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 31 passed, the frozen, goal and record checks included | B |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It makes the patched copy and the gated copy, synthesizes the frozen, delivered and gated designs, and then runs
three groups side by side. The first checks the sources: sign-off's lock, design and bench checks of the frozen
design, and for the ECO's copy the RTL lint, the model's self-test and case check, sign-off's bench, mutants and
coverage, the four-state reset run, the ring-pair unit bench and the lockstep run of the frozen and the patched
RTL, then the lockstep run of the delivered and the gated RTL with hold clear and set, and the gating runs of the
gated RTL (one of them with a gate held open, which must fail). The second builds the layouts: synthesis and
layout of the frozen design with its checksum, the ECO's steps through routing and fill, the final files, views
and frozen table, and then the gated design's gates, routing, final files, views and frozen table on the ECO's
layout. The third builds the 1597.44 MHz grade's layout and views. `make released-check` then compares the
delivered design's synthesized netlist and routed DEF and the grade's routed DEF with release 1.3's
([flow/released.sha256](flow/released.sha256)). Last, sign-off's early check, the floorplan, scan shift and target
checks run on the ECO's layout and on the grade's, sign-off's rebuilt-view and frozen checks on both, and its
routing, slack, rebuilt-view and frozen checks on the gated design's layout, beside the gating run of the gated
final netlist and the equivalence proofs of the four netlists. The routing and slack of the ECO's and the grade's
layouts are not repeated in CI, because the released-check finds both layouts equal byte for byte to those that
the release run of release 1.3 signed off; with all three routed checks side by side, CI ran out of memory. Each partial sign-off run takes four cores (`CHECK_JOBS`). On a clean checkout of commit ee0f823, alone on
the machine with 8 threads per tool, CI passed in 35.9 minutes (2,151 s) with at most 25.0 GB of the 48 GB in use
(sampled every 5 s): within the 50 minutes allowed for release 1.4, and 5.9 minutes over the aim of 30. On a
clean checkout of commit 9c210d7, which changes only documents after it, CI passed in 28.5 minutes (1,711 s, at
most 25.5 GB). Its last
phase took 18 minutes, set by the gated design's routed checks. The CI of commit 3c7bc53, with the routing and slack
of all three layouts side by side, failed after 55 minutes when the grade's router check was killed for want of
memory (43.8 GB sampled).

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
and the port registers. The two timing models were renewed in release 1.2 from the ECO build, which equals the
views that the release 1.1 release run built. The timing models committed for release 1.1 came from an ECO run
before its escaped-names fix and differed from them by up to 0.03 ps.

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
| Gated design: timing models and shift constraints | views/lp/ (`make lp-views lp-views-update`) | yes |
| Gated design: abstract and functional constraints | equal to views/dse.lef and views/dse_func.sdc, compared by its sign-off | no |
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
| eco/ | the selection hold as patches on the frozen sources, and the make rules that apply and test them; eco/lp/ the SRAM clock gating patch of the gated design |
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

- Release 1.4 is not yet signed off by a release run of all four configurations on one clean checkout, which takes
  about three and a half hours. The gated design's whole run with the release bars passed on a clean
  checkout of commit fd39342 (SIGNOFF PASS, 31 passed), and the other three configurations rest on the release run
  of release 1.3, whose layouts CI finds unchanged. Until `make release` passes for all four, release 1.3 (commit
  85e7acc) stays the hand-off.
- The speed grade has no SRAM clock gating in this release, so a chip at 1597.44 MHz takes 96.2 mW over the
  whole workload run.
- The saving of the gated design rests on the macros' timing view, whose clock energy has no chip-enable
  condition. A compiled memory whose clock energy depends on its chip enable would save less.
- The gates delay the SRAM clocks by 6 to 16 ps at FF, more than the 6.5 ps that the plan expected. The smallest
  SRAM clock advance at FF is 5.0 ps and the worst hold of the gated design +2.3 ps (kernel SRAM 1's write data from
  the ring crossing), both positive. The SRAM clock slew is 62 to 64 ps at SS; sign-off judges clock slew at the
  typical corner (at most 60 ps), where the block's worst is 27.5 ps.
- The gating run has no delays, so a glitch on a gated clock is left to timing. A mutant that held a gate's
  enable high would show at no port, only in power and in the gating run; sign-off's draw placed none there.
- The branch of `make release` that runs the gated design without the bars while a `dse_lp:` row stands was not
  run whole, since no such row stood; make's count of such rows was seen to read 1 and 0 with and without one.
- The gated design's make rules repeat the shape of the delivered ECO's (flow/lp.mk beside flow/eco.mk, eco/lp.mk
  beside eco/eco.mk), which were left as they are so that the released builds stay untouched.

- The 1597.44 MHz grade is a new layout, so its GDS is not comparable with the delivered one layer by layer. The
  layer comparison holds for the first attempt only, which is not the grade. The second attempt was judged by
  slack alone, and its frozen table of moved cells was not generated.
- The grade's hold at FF is +2.7 ps, against +3.9 ps in the standard grade, and a flat timing of a chip with the
  grade should keep the block's margin in mind (integration notes, section 8.2).
- The plan's review found the `kern_ready` input paths sound at 626 ps. They failed at the start by 11.6 ps and
  decided the grade's third attempt. The layout tool's default timing read the grade's start 20 ps worse than
  sign-off's, and the grade's steps time gate inputs one at a time through a hook in tools/.
- CI took 35.9 and 28.5 minutes on clean checkouts of commits ee0f823 and 9c210d7 with the same rules, once over
  the aim of 30, within the 50 allowed. Its last
  phase, 18 minutes, is set by the gated design's routed checks at four cores. CI no longer repeats the routing and
  slack of the delivered and grade layouts, which it finds equal byte for byte to release 1.3's; the whole runs
  judge them.
- The grade's timing models carry the same library names as the standard grade's, so a chip loads one grade's
  set. The branch of `make release` that runs the grade without the bars while a grade row stands was not run
  whole, since no such row stood.
- The grade's standard cells leak 0.281 mW, 56% more than the standard grade's 0.180 mW, read from sign-off's
  power figures per instance without the SRAMs' 1.42 mW. Release 1.3's records first gave 1.70 and 1.60 mW for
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
