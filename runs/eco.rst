============================================
Functional ECO of Release 1.1 on Release 1.0
============================================

1. Run
======

Release 1.1 adds selection hold (Interface Specification, section 4.5) as a functional ECO on the routed layout
of release 1.0 (Design Plan, section 10.3). ``make base`` rebuilt release 1.0 from commit 172a439 in the
repository's history, and its routed DEF matched the checksum of the release run's DEF. The ECO steps in
flow/eco then ran on that database with the synthesized release 1.1 netlist. The step reports and figures below are
those of the whole sign-off run ``whole_c5c2db8`` on a clean checkout of commit c5c2db8 (Whole Sign-off Runs,
section 6). The release run of commit 76a725a gave the same figures to the printed digits (Release Run of dse 1.1,
section 2).

2. What the ECO changed
=======================

The steps reported the following.

::

   ECO cones: 18 registers, 289 cells added, 219 removed, 35 loads moved to buffered copies
   ECO scan stitch: 10 flops inserted, chains of 736 to 745 flops (1.22%)
   ECO place: 74227 start cells and 73569 start nets held, 738 nets new or changed
   ECO before: func max slack through new cells -78.7 ps
   ECO before: func min slack through new cells -2.5 ps
   ECO repaired: func max slack through new cells 21.8 ps
   ECO repaired: func min slack through new cells 10.1 ps
   ECO place: 295 new cells
   start cells unchanged: 74446 checked, 219 removed by the ECO
   ECO route: 744 nets routed again

The cones of the 18 changed registers (eight pair registers, eight bits of ``previous_entry``,
``previous_valid`` and ``cfg_hold``) were copied from the synthesized netlist: 279 logic cells and the ten new
scan flops. The eight pair registers kept their cells. The old lookup, 219 cells, no longer drove a load and
was removed. Before repair the copied lookup missed setup by 78.7 ps and hold by 2.5 ps on placement estimates,
because its cells were placed at the centre of their loads without the sizes that the release 1.0 flow had
given the old one. Repair of the new cells alone, with every start cell locked and dont_touch, resized 119 of
them, removed 3 buffers and inserted 4, and added 5 hold buffers. The router found 100 violations in its first
pass over the changed nets and none from its fourth.

Sign-off's frozen check, against the rebuilt release 1.0 DEF, reported the changes below. Ports, pins, pin
order and outline were unchanged, and the placement check found no start cell moved or resized outside the 219
removed cells, which the frozen table lists under its exceptions.

=====================  =====
Figure                 Count
=====================  =====
Cells added            295
Cells removed          219
Cells resized          0
Cells moved            0
Nets rerouted          971
=====================  =====

The router rerouted 971 nets against the 744 nets whose pins the ECO changed: detailed routing also moves the
wires of neighbouring nets where it needs their tracks.

3. Before and After
===================

The table compares release 1.0 (its release run, Release Run of dse 1.0, section 2) with release 1.1 (run
``whole_c5c2db8``). Slack and power are sign-off's at the corner named, and the chain lengths and clock skew come
from the project's own scan and target checks on the same layouts.

==================================  =====================  =====================
Figure                              Release 1.0            Release 1.1
==================================  =====================  =====================
Setup slack, SS, functional         +27.6 ps               +27.6 ps
Hold slack, FF, functional          +3.9 ps                +3.9 ps
Scan shift setup / hold             +1.75 ns / +3.9 ps     +1.75 ns / +3.9 ps
Placed cells                        69,615                 69,691
Synthesized cells                   62,885                 63,335
Cell area                           11,072 um2             11,081 um2
Wire length                         533,158 um             536,321 um
Power, workload (estimate)          88.8 mW                88.8 mW
Static IR drop (estimate)           0.51% (3.55 mV)        0.51% (3.55 mV)
Scan chain lengths                  736 to 737 flops       736 to 745 flops
Clock skew, clk (own check)         22.21 ps               22.05 ps
Clock skew, sign-off's figure       20.4 ps                20.4 ps
Port register skew                  6.7 ps                 6.6 ps
==================================  =====================  =====================

4. What was not judged
======================

The frozen check compares placement, ports, pins and outline, and counts rerouted nets without judging them,
so the wiring of the start nets is covered by the routing, DRC, LVS and timing checks of the whole run only.
Scan capture patterns were not run (Integration Notes, section 11.3), and no fault coverage was computed for
the new logic. The equivalence of the ECO netlist with the release 1.1 RTL rests on sign-off's equiv and rtl
checks, with the same random-cycle compare points as release 1.0 (Design Review, section 5, H6). Power and IR
drop rest on the SRAMs' typical-only models, as in release 1.0.

5. Own checks seen to fail
==========================

The project's checks of the ECO were each run once on a bad input.

- The checksum of the rebuilt release 1.0 DEF, given a changed sum (``make BASE_DEF_SUM=...``), stopped the
  build: ``the rebuilt release 1.0 layout differs from the released one``.
- The start-cell check, run on the final ECO database after one start flop was moved by one site, stopped:
  ``1 start cells moved, changed or vanished``.
- The extraction of release 1.0 from a depth-1 clone without a reachable origin stopped with ``release 1.0 needs
  the repository's history: commit 172a4397... is missing``; with the origin reachable it fetched the commit
  and went on.
- The hold run fails on the release 1.0 RTL (The Hold Run of Release 1.1 and Probes, section 2).
