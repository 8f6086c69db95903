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
made by `make readme-picture`, here from the release 1.1 layout of the whole sign-off run of commit c5c2db8.

## Status

Release 1.1 of the design is commit 76a725a. It adds selection hold, CONTROL bit 1 (Interface Specification,
section 4.5), made as a functional ECO on the routed layout of release 1.0: the outline, pins, abstract and the
placement of every release 1.0 cell that the change kept are unchanged, the old kernel lookup (219 cells) was
removed and 295 cells were added (record in [runs/eco.rst](runs/eco.rst)). It is **signed off**: the release
run, a whole sign-off run with the release bars on a clean checkout of that commit rebuilt by `make release`,
gave SIGNOFF PASS with the frozen check passing (record in [runs/release_1_1.rst](runs/release_1_1.rst)). The
whole run before it, on a clean checkout of commit c5c2db8 with the same design, gave SIGNOFF PASS as well and
renewed the figures in [runs/signoff.csv](runs/signoff.csv) (record in [runs/signoff.rst](runs/signoff.rst),
section 6). Commits after 76a725a change documents only. No row stands in signoff/pending.

Release 1.0 is commit 172a439, signed off by its own release run ([runs/release.rst](runs/release.rst)).
`make base` rebuilds its routed layout and GDS under build/base/source/build/flow from that commit in the
repository's history, and stops unless the routed DEF matches the released one's checksum. The ECO of release
1.1 starts from that database. A clean checkout of commit 172a439 and `make release` rebuild release 1.0 with its
own views and sign-off.

The RTL is frozen at LANES = 5 with the outline fixed (core 254.34 x 127.17 um, die 258.66 x 129.33 um). The
findings of the reviews, C1 to C4 for release 1.0 and H1 to H15 for release 1.1, are fixed or answered and
covered as the Design Review, sections 4 and 5, lists.

## Targets and results

The table gives each target of the specification against the measured result. Figures marked S come from the
release run of release 1.1 on the clean checkout of commit 76a725a, and those marked C from the project's own
checks that `make release` ran after it on the same layout. The whole run of commit c5c2db8 gave the same figures
to the printed digits. Timing figures are sign-off's, with extracted parasitics and 5% OCV, and paths through the
SRAMs rest on their typical-only timing model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, setup (func) | slack >= 0 at 678.168 ps | +27.6 ps | S, slack |
| Hold at FF (func) | slack >= 0 | +3.9 ps | S, slack |
| Scan shift at 100 MHz, setup / hold | slack >= 0 | +1.75 ns / +3.9 ps | S, slack |
| Ring clock | 100 MHz, asynchronous | timed, crossings bounded | S, crossings and constrained |
| Port budgets (pilot 300, kernel 340, estimate 270 ps, ring 4 ns) | met | met (slack above) | S, slack |
| Router DRC violations, kit DRC, LVS | 0, clean | 0, pass | S, routing, drc, lvs |
| Full scan, 16 chains within 5% | 5% | 736 to 745 flops (1.22%), all chains shift | C, check-scan |
| Clock gating | throughout | 455 clock gates | final netlist of release 1.0 (the ECO adds none) |
| Outline 2:1, long edge south, 60% starting utilization | 60% | 59.8%, 254.34 x 127.17 um core | floorplan report |
| Pins: buses south, ring, clocks, resets and scan west | no pins north or east | held by check-floorplan | CI |
| Signal routing M2 to M7, M8 and M9 for power | M7 top signal layer | M7 | S, routing |
| SLVT share of cells | at most 32% | 8.6% | C, check-targets |
| Static IR drop per rail | at most 3% | 0.51% (3.55 mV), an estimate (SRAM power from the specification) | S, ir |
| Power, sustained workload | | 88.8 mW, an estimate | S, power |
| Port register skew | within 30 ps | 6.6 ps | S, clocks |
| Update latency, last accumulation to first kernel beat | at most 26 cycles | 14 cycles | S, bench |
| Lane-cycles per 1,024-pilot symbol | at most 12,400 | 2,458 x 5 = 12,290 | S, goals |
| Placed instances | about 82,000 (corrected in the Design Plan, section 9.1) | 69,691 cells plus 4,820 taps | S, placement |
| Testbench runs on RTL, synthesized and routed netlists | all pass | 12 of 12, gate-level 24 of 24 | S, bench and gatesim |
| RTL coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | S, coverage |
| Mutants caught, all / control | 85% / 70% | 100% / 90% (30 of 30, 18 of 20) | S, mutants |
| Equivalence, RTL to synthesis to routed netlist | proved | proved, 1,482 of 11,798 registers of the RTL match on random cycles | S, equiv and rtl |
| Hand-off views equal to a rebuild | equal | 5 of 5, and the frozen table | S, rebuilt |
| Frozen against release 1.0: ports, pins, pin order, outline, placement | no change but the removed cells | 0 changes; 295 cells added, 219 removed, 0 resized, 0 moved | S, frozen |
| Selection hold (release 1.1) | as the Interface Specification, section 4.5 | hold run passes on RTL and both netlists, fails on the release 1.0 RTL | S, bench and gatesim |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the RTL lint, the reference model's self-test and case check, the sign-off checks of the design, bench,
mutants and coverage, the four-state reset run, the unit bench of two ring nodes in series, synthesis, the
rebuild of release 1.0 (`make base`), the ECO of release 1.1 through routing and fill, the final stage, the
hand-off views with the read-back of their constraints, the frozen table, the sign-off early check on the placed
design, the macro, grid, routing, slack, rebuilt-view and frozen checks on the layouts, the floorplan, scan shift
and target checks, and the equivalence proofs. On a clean checkout of commit 8513c42 it passed in 41 minutes on
15 cores with 8 threads per tool, beside a whole sign-off run on another checkout. A shallow clone fetches the
release 1.0 commit from its origin for `make base`.

`make signoff` rebuilds every result from a clean checkout to GDS and the hand-off views, release 1.0 and the
ECO included, runs the whole sign-off, and then the project's own scan and target checks. `make release` does the
same with the release bars, under which nothing may be open. Both take about 80 minutes and most of the
machine's memory, so they stay out of CI. The tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Hand-off views

The views below are handed over for chip integration, which is described in the
[integration notes](doc/integration.rst). The committed views are marked as generated. `make views` builds them
from the routed design under build/flow/views, `make views-update` copies them into views/, and every whole
sign-off run compares the committed copies with a fresh build. Release 1.1 changed the two timing models only. The
abstract and the SDC of both modes are equal byte for byte to those of release 1.0, because the ECO kept the
outline, the pins and the port registers.

| View | File | Committed |
|---|---|---|
| Abstract (LEF) | views/dse.lef | yes |
| Timing model, SS, functional mode | views/dse_slow.lib | yes |
| Timing model, FF, functional mode | views/dse_fast.lib | yes |
| Constraints, functional and scan shift | views/dse_func.sdc, views/dse_shift.sdc | yes |
| Pin order | [flow/pin_order.txt](flow/pin_order.txt) | yes |
| GDS | build/flow/6_final.gds (`make gds`) | no |
| Netlist and SPEF | build/flow/6_final.v, build/flow/6_final.spef (`make final`) | no |
| Run records | [runs/](runs/index.rst) | yes |

The project needs these tools on the machine:
- `signoff`, the sign-off command (only its SIGNOFF PASS signs off),
- the synthesis, place-and-route, simulation and equivalence tools, whose versions, command lines and roles are in
  [tools/README.rst](tools/README.rst),
- Verilator, OpenROAD, KLayout, Python 3 and GNU make.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test cases; tests/four_state/ the four-state reset run; tests/ring_pair/ the unit bench of two ring nodes |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout scripts by stage, settings, pin order |
| tools/ | everything that names the team's tools |
| checks/ | own checks of targets that sign-off does not measure |
| signoff/ | sign-off configuration and locked limits |
| views/ | hand-off views, generated by `make views` and `make views-update` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Open items and known weaknesses

Nothing is open against the specification's limits. The following are listed for the record.

- The requirements ask that an ECO keep the frozen design's RTL and scripts as they are, with the RTL change as a
  patch in eco/ that make applies to a copy, and give it a sign-off configuration of its own. Release 1.1 was
  asked for with rtl/, the bench, the model and the documents describing release 1.1 (Design Review, H2), and
  with a [frozen] table in signoff/dse.toml, so it deviates: the RTL change stands in rtl/, release 1.0's RTL and
  scripts stay unchanged in the history at commit 172a439, from which `make base` rebuilds its database, and one
  sign-off configuration with the same limits carries the frozen table (signoff/dse_frozen.toml, generated by
  `make frozen`).
- With hold clear, release 1.1 behaves at the ports as release 1.0 on the evidence of the eleven release 1.0
  runs, which pass unchanged. No proof of that equality was run.
- Design Review H13 (a forced estimate whose pair equals a pending pair sets the overrun flag) is specified but
  no run builds the case. The hold run sweeps the sampling edges of hold, TABLE and the thresholds of group 0,
  but not those of groups 1 and 2 or of DEFAULT_DOPPLER, which the Interface Specification, section 7, states.
- Sign-off's mutant draw placed no mutant in the hold logic. Five own probes of it were run against the hold run,
  and the one that survives, without the clear of previous_valid by core reset, is equivalent at the ports
  ([runs/hold_run.rst](runs/hold_run.rst)).
- Mutant survivors 93 and 103 cannot be caught at the ports. 93 changes the scheduler's read-slot register only
  in cycles in which it is not read, and 103 writes a stale word of a discarded symbol that is overwritten before
  any read (Design Review, section 4). The catch of the loader's write-done mutant rests on four phase hits of the
  ring break run.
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
