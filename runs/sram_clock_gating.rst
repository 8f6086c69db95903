==========================================
SRAM Clock Gating: the Gated Design dse_lp
==========================================

1. Design
=========

Release 1.4 gates each SRAM's clock by its own chip enable, as a functional ECO on the routed layout of the
delivered design (Design Plan, section 13). In the delivered design the eleven SRAM clock pins toggle in every
cycle, and the macros' timing view charges 1.345 pJ on each clock edge whatever the chip enable, so the clock
pins take half of the block's power. The gated design keeps the function, ports, outline, pins, pin order and
every placed cell of the delivered design, and replaces the buffer at each SRAM's clock pin by an ICGx4 clock
gate with a tie cell. The first attempt met every check, so the second and third attempts of the plan were not
made.

The figures of the delivered design come from the release run of release 1.3 (commit 85e7acc, dse_hold), and
those of the gated design from the runs of this record on the checkout of release 1.4, named in each section.
Power and every path through an SRAM rest on the SRAMs' typical-only models and are estimates.

2. The Delivered Design
=======================

2.1 Power by class
------------------

flow/lp/power_classes.py splits sign-off's power figures by class. The SRAM clock pins are each macro's clock
activity from the power check's activity file times 1.345 pJ, and the rest of the SRAMs is the macro power less
that share. It includes the specification's estimates per macro (26.5 mW in all) and the macros' leakage
(1.42 mW). Leakage is counted in the classes above it as well. The delivered design's power over the whole
workload run is split as follows.

==============================  ==========
Class                           mW
==============================  ==========
SRAM clock pins                 43.64
SRAMs, the rest                 27.94
Clock tree                      6.24
Registers                       5.93
Combinational cells             5.08
Total                           88.83
Leakage, all instances          1.60
Leakage, standard cells         0.18
==============================  ==========

The workload run lasts 46,047 ns. Ring programming with the core disabled takes its first 32,442 ns, and the
eight symbols the last 13,605 ns, so the core is enabled for 30% of the run. The 88.8 mW is a figure over the
whole run, about two thirds of which is boot, and not a sustained one.

2.2 Accesses
------------

The gating run (``make lp-gating-delivered``) counts each macro's accesses in the workload run of the delivered
RTL, from the chip enable at each rising edge of ``clk``, and the gated RTL, the synthesized gated netlist and
the final netlist give the same counts. The clock pulses of the delivered design come from the same run.

================  ==========  ==========  ==========  =====================
SRAM              Accesses    Reads       Writes      Delivered pulses
================  ==========  ==========  ==========  =====================
history 0 and 1   1,536 each  1,024 each  512 each    67,846 each
history 2 and 3   2,304 each  1,792 each  512 each    67,846 each
history 4 and 5   2,048 each  1,536 each  512 each    67,846 each
history 6 and 7   1,792 each  1,280 each  512 each    67,846 each
kernel 0          128         80          48          67,846
kernel 1          128         64          64          67,846
kernel 2          128         96          32          67,846
Total             15,744      11,504      4,240       746,306
================  ==========  ==========  ==========  =====================

The totals are the plan's 11,264 history reads, 4,096 history writes, 240 kernel reads and 144 kernel writes.
The gating run counts from the second edge after the bench releases reset (47.1 ns), so the delivered pulses
leave out about 69 cycles of reset. Sign-off's activity file gives 67,915 pulses a macro over the whole run.

2.3 SRAM clock advance and input hold
-------------------------------------

flow/lp/sram_timing.tcl times each SRAM on the routed database with its extracted parasitics, one corner a
session. The advance is the mean clock arrival of the registers that drive the SRAM's inputs less the arrival
at the SRAM's clock pin, and the input hold is the worst hold slack at its chip enable, write enable, address
and write data pins. The delivered design's figures stand in the before columns of section 4.2.

3. Attempt 1: Gates on the Delivered Layout
===========================================

The gated RTL was synthesized by the ECO's own script (build/lp/synth/dse.v). flow/lp/cones.py found one gate a
macro in it, clocked from ``clk``, enabled by the net on the macro's chip enable, with its test enable on a tie
cell, and every macro of the delivered netlist clocked from ``clk``. The gate step (flow/lp/gate.tcl) removed
the fill, recorded every start cell and net, and for each SRAM removed the BUFx12 at its clock pin and put an
ICGx4 in its place, with its clock on the branch's long wire, its enable on the net of ``ce_in`` and its test
enable on a TIELOx1 of its own. Only the 22 new cells were legalized, with every start cell locked, and the
step checked that none of the 74,522 start cells had moved or changed. The routing step of the delivered ECO
routed the 44 changed nets again, and its fill, final and view steps followed. The routed database had no router
violation. The gates stand as below, with the distance from the gate's output pin to the SRAM's clock pin.

==========  ===========  =========  ========  =============
SRAM        Gate         x (um)     y (um)    To pin (um)
==========  ===========  =========  ========  =============
history 0   ICGx4        20.088     127.980   2.45
history 1   ICGx4        26.406     126.900   2.18
history 2   ICGx4        63.612     126.900   3.07
history 3   ICGx4        69.714     127.980   1.78
history 4   ICGx4        107.136    126.900   3.07
history 5   ICGx4        113.454    127.980   1.56
history 6   ICGx4        151.524    127.170   3.66
history 7   ICGx4        156.762    127.980   1.78
kernel 0    ICGx4        182.682    127.440   2.41
kernel 1    ICGx4        210.114    127.440   1.55
kernel 2    ICGx4        236.682    127.440   1.55
==========  ===========  =========  ========  =============

Each gate is named as in the gated netlist (``u_history.g_bank[0].u_sram.u_clock_gate.u_cell``), and its tie
cell ``u_tie`` beside it, 0.9 to 2.3 um from the gate's test enable pin.

4. Results
==========

4.1 Power
---------

The power of both designs by class is set out below. The whole-run figures of the gated design come from
its power check (run lp_power, on the layout of this record), and the traffic-window figures of both designs from
``make lp-window-power``, from 32,441.961 ns, when the CONTROL write that sets the enable takes effect, to the
end of the run at 46,046.709 ns.

==============================  ===========  ===========  ===========  ===========
Class (mW)                      Delivered,   Gated,       Delivered,   Gated,
                                whole run    whole run    window       window
==============================  ===========  ===========  ===========  ===========
SRAM clock pins                 43.64        0.92         43.64        3.08
SRAMs, the rest                 27.93        27.93        27.98        27.96
Clock tree                      6.24         5.97         8.08         7.82
Registers                       5.93         5.92         12.06        12.04
Combinational cells             5.08         5.07         16.95        16.91
Total                           88.83        45.81        108.71       67.82
Leakage, all instances          1.60         1.60         1.58         1.58
Leakage, standard cells         0.18         0.18         0.16         0.16
==============================  ===========  ===========  ===========  ===========

The gated design takes 45.8 mW over the whole workload run, against the goal of at most 50 mW and the plan's
estimate of 46.1 mW, and 88.8 mW before. The SRAM clock pins fall from 43.64 to 0.92 mW, which is the 15,744
accesses at 2.69 pJ each over 46,047 ns. The clock tree falls by 0.27 mW: the eleven pin-side BUFx12 took 0.28 mW, and
the gates that replace them, whose outputs are stopped in most cycles, take 0.01 mW with their tie cells.
Over the traffic window, 13,605 ns with the core enabled, the gated design takes 67.8 mW against 108.7 mW, and
its SRAM clock pins 3.09 mW. Leakage does not change, since the gates and tie cells replace buffers of about
their size. The static IR drop falls from 0.51% (3.55 mV) to 0.33% (2.33 mV) at the whole run's power.

4.2 SRAM timing
---------------

Each SRAM's advance, input hold and clock slew before and after are listed below, at FF and then at SS
(runs of ``make lp-sram-timing`` on both routed databases).

==========  ==============  ==============  ==============  ==============  ==============  ==============
SRAM        Advance FF      Advance FF      Hold FF         Hold FF         Advance SS      Hold SS
            before          after           before          after           before / after  before / after
==========  ==============  ==============  ==============  ==============  ==============  ==============
history 0   19.2            12.8            28.1            21.1            33.1 / 16.6     91.3 / 73.7
history 1   20.5            5.0             28.8            12.0            34.7 / 9.0      92.3 / 64.8
history 2   46.4            37.5            47.9            38.3            76.4 / 57.2     125.6 / 105.3
history 3   47.6            41.1            47.3            40.3            77.8 / 61.1     125.2 / 107.5
history 4   19.9            12.1            18.2            9.8             33.7 / 15.6     84.1 / 64.9
history 5   80.8            74.5            66.8            59.9            133.8 / 117.4   165.0 / 147.5
history 6   79.9            72.9            70.3            62.8            132.6 / 115.5   168.7 / 150.4
history 7   23.3            16.9            15.6            8.6             38.1 / 21.6     76.4 / 58.8
kernel 0    51.3            43.0            36.5            27.5            81.5 / 62.6     107.3 / 87.2
kernel 1    27.6            20.8            12.8            5.5             43.7 / 26.6     71.0 / 52.8
kernel 2    23.4            16.0            14.5            6.4             37.7 / 19.8     75.3 / 56.1
==========  ==============  ==============  ==============  ==============  ==============  ==============

The gate delays each SRAM's clock by 6 to 16 ps at FF and 16 to 26 ps at SS, more than the plan's 6.5 ps at FF,
because the gate's delay into the 25 fF pin exceeds the BUFx12's. Every advance and SRAM input hold stays
positive. The smallest advance at FF is 5.0 ps (history 1) and the smallest SRAM input hold at FF 5.5 ps
(kernel 1) in this report, which sign-off reads as +2.3 ps on the same pin (``wd_in[64]`` from
``u_ring_crossing.captured_data[64]``), the design's worst hold. The clock slew at the SRAM pins rose from 15 to 17 ps
to 29 to 32 ps at FF, and from 27 to 29 ps to 62 to 64 ps at SS. Sign-off judges clock slew at the typical corner, where its limit is
60 ps. The enable of each gate meets setup by at least 77 ps at SS and hold by at least 112 ps at FF.

4.3 Before and after
--------------------

The gated design is set beside the delivered design below. The delivered figures are those of the release run of
release 1.3, and the gated figures those of the whole run of dse_lp (run whole_lp) unless marked.

===================================  =======================  ===========================
Figure                               Delivered (dse_hold)     Gated (dse_lp)
===================================  =======================  ===========================
setup slack, func, SS                +27.6 ps                 +27.6 ps
hold slack, func, SS / FF            +16.3 / +3.9 ps          +16.3 / +2.3 ps
scan shift setup / hold              +1.75 ns / +3.9 ps       +1.75 ns / +3.9 ps
smallest SRAM advance, FF            19.2 ps                  5.0 ps (lp-sram-timing)
synthesized cells                    63,335                   63,599 (gated RTL)
placed cells                         69,691                   69,702
cell area                            11,081 um2               11,082 um2
power, whole workload run            88.8 mW                  45.8 mW
power, traffic window                108.7 mW (hold_window)   67.8 mW (lp_window)
leakage, all / standard cells        1.60 / 0.180 mW          1.60 / 0.180 mW
static IR drop                       0.51% (3.55 mV)          0.33% (2.33 mV)
clock skew, sign-off                 20.4 ps                  20.4 ps
port register skew                   6.6 ps                   6.6 ps
wire length                          536,321 um               536,359 um
mutants, all / control               30 of 30 / 18 of 20      30 of 30 / 18 of 20
frozen against the delivered layout  (the start)              22 cells added, 11 removed,
                                                              0 moved, 0 resized, 57 nets
                                                              rerouted
whole sign-off                       SIGNOFF PASS, 31 passed  SIGNOFF PASS, 30 passed
===================================  =======================  ===========================

The whole run of dse_lp (run whole_lp, ``signoff run signoff/dse_lp.toml -j 8 --record`` on the build of this
record, 53 minutes, at most 27.8 GB in use beside other runs) ended ``SIGNOFF PASS dse_lp: 30 passed; not
applicable: antenna, levels, faults, record``, with its 17 figures written to runs/signoff.csv. The gated
design's synthesized netlist comes from a synthesis of the gated RTL, which numbers and maps the cells
differently, so it has 264 more cells than the delivered one. Only the eleven gates and their tie cells of it
enter the layout, and the equivalence proofs join the two. The mutant draw placed two mutants in the SRAM
wrappers, both on the chip enable (``~test_mode`` stuck at 1 and at 0), and both were caught. No mutant held
a gate's enable high alone, and the survivors 93 and 103 are those of the delivered design (Design Review,
section 4).

5. Checks of the Gated Design
=============================

The gated design's own proofs and runs gave the results below. They ran on the build of this record.

==================================  ==========================================================================
Check                               Result
==================================  ==========================================================================
Equivalence, gated RTL to           proved (``make lp-equiv``), 11 macros compared at their pins
synthesized netlist
Equivalence, synthesized to final   proved, with ``scan_en`` held low
netlist
Lockstep, delivered RTL against     0 mismatches in 91,420 cycles with hold clear and in 102,004 cycles with
gated RTL                           hold set (``make lp-lockstep``, 56 s)
Gating run, gated RTL and final     GATING PASS: 15,744 pulses for 15,744 chip enables, no pulse without chip
netlist                             enable (``make lp-gating lp-gating-netlist``)
Gating run, one gate held open      fails as it must, 66,310 pulses without chip enable at history 0
                                    (``make lp-gating-open``)
Scan shift                          16 chains of 736 to 745 flops shift; 466 clock gates, 455 held open by
                                    ``scan_en`` and 11 SRAM gates tied low (``make lp-check-scan``)
Floorplan                           every rule passes (``make lp-check-floorplan``)
Targets                             SLVT share 8.58%, clock skew 22.05 ps, insertion 298.92 ps
                                    (``make lp-check-targets``)
Released results                    the delivered netlist and DEF and the grade's DEF equal release 1.3's
                                    (``make released-check``)
Pending rows                        in a scratch clone, make counted 1 ``dse_lp:`` row with a scratch
                                    ``dse_lp:slack`` row in signoff/pending and 0 without it, and the lock
                                    check failed on a scratch ``dse_hold:slack`` row (``fail pending: 1
                                    pending rows are not on the locked list``)
==================================  ==========================================================================

6. CI and Release Bars
======================

CI runs the gated design's build, its routing, slack, rebuilt and frozen checks, its equivalence proofs, the
lockstep run, the gating runs and the comparison of the released results (Design Plan, section 13.4). On a clean
checkout of commit 3c7bc53 it failed after 55 minutes: with the routed checks of the delivered, grade and gated
layouts side by side, the grade's router check was killed for want of memory (``openroad exited with -9``), with
43.8 GB in use at the last sample. From commit ee0f823 CI runs only the rebuilt and frozen checks on the
delivered and grade layouts, which the released-check finds equal byte for byte to release 1.3's. On a clean
checkout of that commit CI passed in 35.9 minutes (2,151 s), with at most 25.0 GB in use (sampled every 5 s).
On a clean checkout of commit 9c210d7, which
changes only documents after it, CI passed in 28.5 minutes (1,711 s, at most 25.5 GB). The released-check in them read ``eco/synth/dse.v: OK``, ``eco/flow/6_final.def: OK`` and
``grade/layout/6_final.def: OK``.

The gated design's whole run with the release bars (run bars_lp) ran on a clean checkout of commit fd39342,
alone on the machine: ``make lp-gds lp-views lp-frozen lp-source THREADS=8``, which rebuilt the frozen design with
its checksum, the delivered ECO and the gated design, then ``signoff run signoff/dse_lp.toml -j 8 --release`` and
``make lp-check-scan lp-check-targets``. It took 49 minutes with at most 24.8 GB in use, and its routed DEF was
equal byte for byte to that of this record (SHA-256 beginning 52fa9f31). It ended as follows.

::

   PASS  frozen       6 of 6 items passed, 380 s
   PASS  power        4 of 4 items passed, 1769 s
   PASS  gatesim      24 of 24 items passed, 2241 s
   PASS  mutants      2 of 2 items passed, 2310 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dse_lp: 31 passed; not applicable: antenna, levels, faults
   clock gates: 466, 455 held open by scan_en, 11 of 11 SRAM gates tied low
   SCAN PASS: 16 chains
   targets: all pass

The release run of all four configurations together (``make release``), which takes about three and a half
hours, was not made. The other three configurations rest on the release run of release 1.3, and CI finds their
layouts unchanged.

7. What the Saving Rests On and What Was Not Judged
===================================================

The saving rests on the macro model's clock energy, which has no chip-enable condition, so a stopped macro
saves its whole 2.69 pJ a cycle. A compiled memory whose clock energy depends on its chip enable would save
less, and its figure would have to be taken from that memory's own model. The 26.5 mW of the specification's
estimates per macro is added as a constant to both designs and does not change.

The following was not judged. The gate's effect on the clock is judged by timing with the SRAMs' typical-only
model, and the gating run has no delays, so a glitch on a gated clock could be seen only in timing. The
mutant that holds a gate's enable high changes no port and shows only in power and in the gating run, which
sign-off's mutant check does not run. The clock slew at the SRAM pins at SS (62 to 64 ps) lies over the 60 ps
that sign-off applies at the typical corner, and was not judged against any limit at SS. The speed grade has
no gating. The second and third attempts of the plan were not made.
