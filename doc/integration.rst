=====================================================
Doppler and Delay-Spread Estimator: Integration Notes
=====================================================

1. Design
=========

The estimator is a hard macro of the receive chain, one per receive antenna and two on the chip. It takes
pilot channel estimates from the channel estimator and streams Wiener kernels to the channel filter, both of
which lie beside its south edge, and it is programmed at boot over a register ring that runs on its own clock.
It is a flat ASAP7 block with eleven SRAM macros inside. Its ports and registers are specified in the Interface
Specification, and its implementation in the Design Plan.

The block handed over is release 1.0 with the selection-hold ECO, which adds CONTROL bit 1 (Interface
Specification, section 4.5) as a functional ECO on the routed layout of release 1.0. Figures that depend on the
layout are read from the hand-off views and reports of that layout, the ECO layout below, which equals the layout
of release 1.1 byte for byte. The views are built from it by ``make eco-views`` and are committed with the
design. Release 1.3 adds a 1597.44 MHz grade of that design with a layout of its own, and release 1.4 a gated
design, in which each SRAM's clock is gated by its chip enable, as a functional ECO on the ECO layout. Sections
12 and 13 give the configuration and views that go with each layout.

2. Outline and placement
========================

The outline is given below. It was frozen with the RTL (Design Plan, section 8.1).

=============  ==========  ===========
Outline        Width (um)  Height (um)
=============  ==========  ===========
Block          258.66      129.33
Core           254.34      127.17
=============  ==========  ===========

The core lies 2.16 um inside the east and west edges and 1.08 um inside the north and south edges, and no cell
of the block stands outside it. Positions in these notes and in the abstract are measured from the south-west
corner of the block.

The block must be placed unrotated (R0). Its pins follow the port order of its neighbours along the south and
west edges, and a rotation or a mirror would reverse that order or move pins to the north or east. The chip
keeps its standard cells 1.08 um clear of the block's edges, the halo that the block keeps around its own
SRAMs.

Each of the two estimators stands beside the channel estimator and the channel filter of its own antenna. The
channel estimator's pilot outputs face the west part of the south edge, and the channel filter's kernel inputs
the east part (section 3). The two estimators are wired alike except on the ring (section 7).

3. Pins
=======

All signal pins lie on the south and west edges. The south edge carries the three wide buses in the groups
below, west to east, and the west edge the clocks, resets, ring and test pins.

=======  ====================================================  ======
Edge     Group                                                 Pins
=======  ====================================================  ======
south    pilot stream (pilot_*)                                67
south    estimate (est_*)                                      33
south    kernel bus (kern_*)                                   132
west     clocks, resets, ring (ring_*) and test                74
=======  ====================================================  ======

The pins run in the order below, south pins from west to east and west pins from south to north. Each pin is
a rectangle of 0.024 um across the edge and 0.084 um into the block, on M5 on the south edge and on M4 on the
west edge, and lies on a track of its layer. Neighbouring pins are 1.056 or 1.104 um apart on the south edge
and 1.008 or 1.056 um apart on the west edge. The positions are pin centres read from the abstract of the
ECO layout. They follow from the pin order and the outline, so they stay fixed with the outline.

=====  ==============================================  ====================
Edge   Pins, in order                                  Position (um)
=====  ==============================================  ====================
south  pilot_valid, pilot_first                        6.684, 7.740
south  pilot_data[0] to pilot_data[63]                 8.796 to 75.708
south  pilot_ready                                     76.764
south  est_valid                                       77.820
south  est_data[0] to est_data[31]                     78.876 to 111.804
south  kern_valid, kern_first, kern_last               112.860 to 114.972
south  kern_data[0] to kern_data[127]                  116.028 to 250.860
south  kern_ready                                      251.964
west   test_mode, scan_en                              5.580, 6.636
west   scan_in[0] to scan_in[15]                       7.644 to 23.292
west   scan_out[0] to scan_out[15]                     24.348 to 39.996
west   rst_n, clk, ring_rst_n, ring_clk                41.004 to 44.124
west   ring_in_valid, ring_in_first                    45.180, 46.236
west   ring_in_data[0] to ring_in_data[15]             47.244 to 62.892
west   ring_out_valid, ring_out_first                  63.948, 65.004
west   ring_out_data[0] to ring_out_data[15]           66.012 to 81.660
=====  ==============================================  ====================

The order of each south group was written from the port sequence of the neighbour that it faces. The pilot
group follows the channel estimator's pilot output (valid, first, data from bit 0, ready), and the kernel group
the channel filter's kernel input (valid, first, last, data from bit 0, ready), with the estimate between them.
The west pins stay below the history SRAM at the west end of the north row. The order was frozen with the
outline at RTL freeze and is handed over as the pin order. A change of a neighbour's port order after the
freeze is taken up by wiring at the top level.

4. Power and obstructions
=========================

VDD and VSS enter the block through the M9 straps of its grid, which are its supply pins, and the chip's grid
connects to them. Each net has 29 straps, 1.6 um wide and 8.64 um apart, which run north to south from
y = 1.071 um to y = 128.259 um. The first VSS strap starts at x = 5.68 um and the first VDD strap at
x = 10.00 um, so the two nets alternate every 4.32 um.

The abstract blocks M1 to M8 and the threshold-voltage implant layers over the whole outline. M9 carries no
blockage and holds only the supply pins, so the chip's grid can land on them. The block uses M1 to M7 for
signals and M8 and M9 for its own grid, so no wiring of the chip may cross it on M1 to M8.

The static IR drop limit of the Design Plan, section 9.3, is measured from the block's own M9 pins. The drop
in the chip's grid up to those pins adds to it and must fit within the chip's own share of the supply budget.
The SRAM power is an estimate, and the total power over the whole workload run, which is mostly boot with the
core disabled, is given in the Design Plan, section 9.4, and that of the gated design in section 13.2.

5. Clocks
=========

5.1 Clock pins
--------------

The block takes two clocks, listed below.

==========  ==============================  ==========================  ========================================
Pin         Operation                       Scan shift                  Source
==========  ==============================  ==========================  ========================================
clk         1474.56 MHz (678.168 ps)        100 MHz                     48 times the sample clock, the tester in
                                                                        shift

ring_clk    100 MHz, asynchronous to clk    100 MHz, timed with clk     ring clock, the tester in shift
==========  ==============================  ==========================  ========================================

``clk`` must be at least four times as fast as ``ring_clk``, because the ring crossing is designed for that
ratio. Each clock must run while its reset is asserted, because the logic resets at its clock edge.
``ring_clk`` may stop low at any time outside its reset, also within a packet or a write's handshake, and the
node resumes when the clock restarts.

5.2 Arrival against the neighbours
----------------------------------

The port budgets of section 8 count from the mean clock arrival at the block's registers, around which the
port registers lie within the skew limit of the Design Plan, section 5.1. The chip's clock tree must therefore
clock the port registers of the channel estimator and of the channel filter at the time at which ``clk``
reaches the estimator's pin plus that mean arrival. Any offset from it is taken from the neighbour's budget
for setup, or from its hold margin.

The insertion delays are given below, from the timing models of the ECO layout and the sessions that
wrote them, for a rising edge with an ideal transition at the pin (``make view-figures``).

==========  ======  =========================  ============================  ==========================
Clock       Corner  Least tree path (ps)       Greatest tree path (ps)       Mean register arrival (ps)
==========  ======  =========================  ============================  ==========================
clk         SS      134.9 (an estimate)        287.0                         271.5
clk         FF      87.7 (an estimate)         181.4                         170.4
ring_clk    SS      259.7                      274.4                         267.9
ring_clk    FF      155.1                      171.8                         165.8
==========  ======  =========================  ============================  ==========================

The models give the insertion delay as their least and greatest clock tree paths. The least path of ``clk``
ends at the clock pin of a history SRAM (bank 5 in that layout), which the tree clocks ahead of the registers
for the macro's hold time, and it rests on the SRAM's typical-only model. A chip tree that balances the
estimator to either of these paths misplaces the neighbours' registers, by up to 137 ps at SS, so it must be
balanced to the mean register arrival instead. Note that the mean arrival moves by 101 ps between SS and FF, so
a chip tree whose delay scales otherwise between the corners takes the difference from the port budgets.

In scan shift both clocks come from one tester source and are timed together. The block delays its
``ring_clk`` tree to the mean arrival of its ``clk`` tree at SS, so the chip must bring ``clk`` and
``ring_clk`` to the pins at the same time in test mode.

6. Resets and programming
=========================

The block has one reset for each clock domain, listed below.

============  ==========  ================================  ================================================
Pin           Domain      Assertion                         Release
============  ==========  ================================  ================================================
rst_n         clk         active low, asynchronous          synchronized inside, the logic runs from the
                                                            third edge

ring_rst_n    ring_clk    active low, asynchronous          synchronized inside, the logic runs from the
                                                            third edge
============  ==========  ================================  ================================================

The resets are independent, and either may be asserted alone at any time with the effects given in the
Interface Specification, section 8. A reset must be held for at least two edges of its running clock. A core
reset in mid-update cuts the kernel update off without ``kern_last``, so the channel filter must discard a
partial update when the estimator is reset. Resetting the filter and the estimator together avoids the case.

``pilot_ready`` is the ready register gated with ``rst_n`` itself, so it falls with the assertion of
``rst_n`` without a ``clk`` edge (Interface Specification, section 8.2). The block bounds the path from
``rst_n`` to ``pilot_ready`` to one core period less the 300 ps output budget of ``pilot_ready``, so the
channel estimator sees the port low at every ``clk`` edge from one period after ``rst_n`` falls. When
``rst_n`` is asserted asynchronously, ``pilot_ready`` can fall close to a ``clk`` edge, and the channel
estimator may then sample it in either state at that edge. The beat offered there is dropped by the estimator
in either case. Asserting ``rst_n`` in step with ``clk``, or resetting the channel estimator at the same time,
avoids the case.

After reset the block is programmed in this order:

#. Release ``ring_rst_n`` and ``rst_n``.
#. Write the thresholds, PILOT_COUNT, DEFAULT_DOPPLER and the selection table over the ring.
#. Write every kernel row that the table can select.
#. Set CONTROL.enable.
#. Start the pilot stream with ``pilot_first`` on the first beat of a symbol.

Refused packets, and packets that leave the ring with a gap, are sent again at any step. The first estimate
after enable always requests its kernel pair, so the filter receives a full update for the first symbol.

A core reset alone returns the registers to their reset values but keeps the kernel SRAMs, so steps 2, 4 and 5
are repeated after it and step 3 is not. A ring reset alone leaves the core programmed and running, and only
the packets in flight at the reset are repeated.

7. Two estimators on one ring
=============================

The two estimators sit in series on one ring. The host drives ``ring_in`` of the first and reads ``ring_out``
of the second, which is connected back to it. Each estimator is addressed by the hop count of the packet
header, as below.

========================================  ========================
Node                                      Hop count
========================================  ========================
estimator 0, first after the host         0
estimator 1, second after the host        1
========================================  ========================

A node takes an unmarked packet whose hop count is 0 and decrements the hop count of any other unmarked
packet. A taken packet leaves with hop count 0 and marked accepted or refused, and the next node forwards it
unchanged, so each estimator is programmed on its own. The host reads the outcome from the header at the end
of the ring, and repeats a refused packet and any packet that leaves the ring with a gap or cut short. Each
node delays a flit by two ``ring_clk`` cycles, so a flit leaves the second estimator four cycles after it
entered the first.

A core reset of one estimator leaves its node forwarding, so the other estimator can still be programmed. A
ring reset of a node stops its ``ring_out``, which breaks packets in flight to the node after it, and these
are dropped unwritten. The host repeats them after the reset.

The ring ports are budgeted with 4 ns outside the block on each side, which leaves each block up to 6 ns. A
direct link from one node's ``ring_out`` to the next node's ``ring_in`` is not closed by these budgets alone,
so it is timed at the top level with the blocks' timing models, in which these paths are a flop and its
buffering to the pin. Setup is met with a wide margin at 10 ns. Hold sets a limit on the skew of ``ring_clk``
between the two estimators. In the FF model of the ECO layout the earliest ``ring_out``
clock-to-output is 209.1 ps and the longest ``ring_in`` hold time 141.4 ps (ideal transitions, 4 fF). With
the early derate of 0.95 and the hold uncertainty of 8 ps, the link holds while ``ring_clk`` reaches the
second estimator no more than 49 ps after the first, before any wire delay.

8. Timing budgets and models
============================

8.1 Budgets
-----------

The budgets below are the share of the period that lies outside the block, counted from the mean clock arrival
at the port registers. A neighbour must fit its own path and the wiring between the blocks into that share.
Hold is checked with an outside delay of 0.

================  ==========  ==============  ==============
Ports             Clock       Input           Output
================  ==========  ==============  ==============
pilot_*           clk         300 ps          300 ps
kern_*            clk         340 ps          340 ps
est_*             clk                         270 ps
ring_in_*         ring_clk    4 ns
ring_out_*        ring_clk                    4 ns
================  ==========  ==============  ==============

The block is timed with each input driven by a BUFx2_ASAP7_75t_L cell and each output loaded with 4 fF. A
larger load at the top must be buffered outside the block.

8.2 Timing models
-----------------

The timing models are Liberty views of the block as one cell, ``dse``, at SS (0.63 V, 100 C) and at FF
(0.77 V, 0 C), for the functional mode. Each was written in a session with only its own corner loaded, so the
fast model carries the fast clock-to-output times. They were written from the functional constraints without
the driving cells on the inputs, so no driver delay is counted into the arcs. The clock-to-output and clock
tree paths are written without on-chip variation, and the setup and hold times include the block's 5% derate,
so the chip times the models with its own derate on cell delays and its own clock uncertainty. Scan shift has
no model, and is timed on the block's netlist with the shift constraints.

The outputs are launched by flops, and every input except ``kern_ready`` is captured by a flop, so the models
hold setup and hold times on the inputs and clock-to-output delays on the outputs. ``pilot_ready`` leaves its
flop through a gate with ``rst_n`` (section 6), which gives the models one arc from an input to an output, from
``rst_n`` to ``pilot_ready``. Its delay is 197.2 to 212.3 ps at SS and 102.2 to 111.6 ps at FF, with an ideal
transition at ``rst_n`` and 4 fF of load. The models carry that delay but not its bound, which stands in the
block's own constraints. The input checks are given below as the largest of each group's bits. They are read
from the models of the ECO layout with ideal transitions (``make view-figures``).

===============================  ==========  ===========  ===========  ===========  ===========
Inputs                           Clock       Setup SS     Hold SS      Setup FF     Hold FF
===============================  ==========  ===========  ===========  ===========  ===========
pilot_valid, pilot_first,        clk         -103.5 ps    212.7 ps     -83.7 ps     144.5 ps
pilot_data

kern_ready                       clk         -16.9 ps     221.7 ps     -18.7 ps     140.6 ps

scan_in[14:0]                    clk         -100.9 ps    214.3 ps     -74.2 ps     143.0 ps

scan_in[15]                      ring_clk    -137.4 ps    206.5 ps     -87.8 ps     130.4 ps

rst_n                            clk         -122.9 ps                 -88.2 ps

ring_in_valid, ring_in_first,    ring_clk    -86.9 ps     227.4 ps     -56.9 ps     141.4 ps
ring_in_data

ring_rst_n                       ring_clk    -164.4 ps                 -102.7 ps
===============================  ==========  ===========  ===========  ===========  ===========

The output delays are given below as the earliest and latest clock-to-output of each group, from the same
models, with an ideal transition at the clock pin and 4 fF of load. They include the insertion delay of the
block's clock tree.

===============================  ==========  ===================  ===================
Outputs                          Clock       SS (ps)              FF (ps)
===============================  ==========  ===================  ===================
pilot_ready                      clk         456.8 to 508.5       264.9 to 289.6
est_valid, est_data              clk         366.2 to 523.3       220.8 to 302.7
kern_valid, kern_first,          clk         386.6 to 510.8       229.4 to 295.9
kern_last, kern_data
scan_out                         clk         370.5 to 514.7       222.6 to 297.9
ring_out_valid, ring_out_first,  ring_clk    363.1 to 402.1       209.1 to 226.7
ring_out_data
===============================  ==========  ===================  ===================

``test_mode`` and ``scan_en`` have no arcs, because the functional mode holds them at 0. The reset inputs have
a setup (recovery) time only, because removal is left to their synchronizers. ``kern_ready`` passes logic
before its flops (Interface Specification, section 5.1), which gives it the largest setup time on ``clk``.
The ``clk`` pin carries a minimum period of 678.2 ps at SS and 419.6 ps at FF in the models. These are
not the periods of the block's worst internal path: timed on the same netlist, parasitics and constraints by
the timer's least-period report, in a probe run while these figures were taken and not part of the build,
that path would just meet at 670.0 ps at SS and 389.6 ps at FF. What sets the models' larger figures was not
traced, so the chip should hold ``clk`` to the models' figures. In the ECO layout the worst path lies in the
metric unit and passes no SRAM, and the worst path into or out of an SRAM (an address input of history bank 6)
has 113 ps of slack at SS in the same probe, but the periods rest on the SRAMs' typical-only model and are
estimates.

Hold inside the block does not show in the models. Its worst slack is small (+3.9 ps at FF by sign-off's
slack check of the ECO layout in the release run of release 1.6), so a flat timing run of the chip should judge these paths
with the block's netlist and parasitics and keep the hold uncertainty of 8 ps.

9. Update bound
===============

An estimate's kernel update is on the bus at most 26 ``clk`` cycles after edge 0 of its symbol, counted as
the Interface Specification, section 5.4, defines. The bound holds for every estimate that requests an update
while ``kern_ready`` has stayed high since the loader was last idle. No other condition is needed, because
PILOT_COUNT cannot be set below 4 x LANES, which keeps every symbol at least as long as an update. If the
filter holds ``kern_ready`` low, the update on the bus waits and delays the updates queued behind it, and later
selections may replace the pending pair and set the overrun flag, so no bound applies until the loader is idle
again.

10. Scan
========

The block has sixteen scan chains, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In scan shift
``test_mode`` and ``scan_en`` are held high and both clocks run at 100 MHz from the tester (section 5).
``test_mode`` bypasses the reset synchronizers and holds every SRAM disabled, and ``scan_en`` selects the scan
input of every flop and holds every clock gate open. In operation both are held low.

The ECO adds 23 scan flops, ten of the selection hold and thirteen of the loader mend, which it stitches between
neighbouring ``clk`` flops of the chains nearest to them, never at a chain's end, so every scan output keeps its
last flop. The chains are listed below, from the ECO's stitching report (``build/eco/flow/scan_chains.rpt``),
which the scan shift check traces again in the final netlist. The kit's scan flop has an inverted output only,
so a chain may deliver the complement of the bits shifted in.

=================  ===========================  ======  ========  =============  ======================================
Chains             Ports                        Flops   Latches   Output         Clocks
=================  ===========================  ======  ========  =============  ======================================
0 to 7             scan_in[i] to scan_out[i]    737     0         inverted       clk
8, 10 and 13       scan_in[i] to scan_out[i]    736     0         as shifted in  clk
9                  scan_in[9] to scan_out[9]    739     0         inverted       clk
11                 scan_in[11] to scan_out[11]  737     0         inverted       clk
12                 scan_in[12] to scan_out[12]  738     0         as shifted in  clk
14                 scan_in[14] to scan_out[14]  742     0         as shifted in  clk
15                 scan_in[15] to scan_out[15]  747     1         inverted       ring_clk for the first 191 flops, then
                                                                                 clk
=================  ===========================  ======  ========  =============  ======================================

A full load takes 747 shift cycles. Chain 9 holds three of the new flops, chain 11 one, chain 12 two, chain 14
six and chain 15 eleven, so the outputs of chains 9, 11 and 15 are inverted against release 1.0, and the other
chains keep its polarity. In chain 15 the lockup latch passes the last
``ring_clk`` bit to the first ``clk`` flop. The scan shift simulation of ``make hold-check-scan`` traces these
lengths and polarities in the final netlist of the ECO layout and flushes every chain through it.

11. Hand-off views
==================

11.1 Views
----------

The views below are handed over. The abstract, the timing models and the constraints are committed with the
design, and each equals a rebuild byte for byte. The other views are built from the routed design and are not
committed.

==========================  ===============================  ==================================================
View                        File                             Content
==========================  ===============================  ==================================================
Abstract (LEF)              views/dse.lef                    outline, pins with their layers, obstructions, M9
                                                             supply pins
Timing model, SS            views/dse_slow.lib               functional mode at 0.63 V, 100 C
Timing model, FF            views/dse_fast.lib               functional mode at 0.77 V, 0 C
Constraints, functional     views/dse_func.sdc               functional mode, as sign-off reads it
Constraints, scan shift     views/dse_shift.sdc              scan shift mode, as sign-off reads it
Pin order                   flow/pin_order.txt               the frozen sequence of south and west pins
Layout (GDS)                build/eco/flow/6_final.gds       the routed block with the SRAM macros merged
Netlist                     build/eco/flow/6_final.v         Verilog of the final netlist, with scan
Parasitics                  build/eco/flow/6_final.spef      SPEF extracted from the routed block
Run records                 runs/                            the table of runs and a record of each run that
                                                             decided something
==========================  ===============================  ==================================================

The same files of the frozen design, release 1.0, lie under build/flow. They are built as the start of the ECO and
are not handed over.

The constraints are the mode constraints of the block as the timer reads them on the routed design, written
out in full. Each port budget names the register nearest the mean clock arrival as its reference pin, so the
files need nothing from the sign-off installation. The reasons for the exceptions stand in the block's own
mode constraints.

11.2 Building the views
-----------------------

``make eco-views`` builds the abstract, the two timing models and the two constraint files from the ECO layout
under build/eco/flow/views, each in a session of its own, and ``make eco-views-update`` copies them into views/.
The routed design comes from ``make eco-final``, and the layout from ``make eco-gds``. The view script is that of
the frozen flow, which ``make views`` runs on the frozen design under build/flow/views, so each view starts with a
line that names the frozen flow's targets (``make views`` and ``make views-update``). No view holds a date, path
or tool version, so a rebuild of the same layout gives the same files, and the ECO's sign-off compares the
committed views with a fresh build. Each constraint file is read back in a fresh session on the final netlist,
where it must source nothing and give the same setup and hold slack through every port, at both corners, as the
mode's own constraints.

11.3 What the views rest on
---------------------------

The SRAM macros have a typical-only Liberty view, which serves at every corner with a 10% derate. No port
arc of the models passes an SRAM, but the least clock tree path of ``clk`` (an SRAM clock pin), the minimum
periods of the models, and every timing figure of the layout with a path through an SRAM are estimates.

The following was not checked:

* No chip was placed or routed with the abstract, so the access to its pins under the obstructions of whole
  layers was not tried by a router.
* The abstract carries no antenna figures for its pins.
* No flat timing of a chip with two estimators was run, and the ring link of section 7 rests on the models
  alone.
* The models were compared with the block's own timing only on one clock-to-output delay (``est_valid``), the
  setup and hold times of ``pilot_valid``, the clock tree paths of ``clk`` and the arc from ``rst_n`` to
  ``pilot_ready``.
* Scan capture (``test_mode`` high with ``scan_en`` low) has no constraints and was not timed, and the changes
  of ``scan_en`` and ``test_mode`` between modes were not timed.
* The IR drop of the chip's grid up to the block's M9 pins.

12. Speed grades
================

The block comes in two grades of one design. The standard grade runs ``clk`` at 1474.56 MHz (678.168 ps) and is
the delivered layout. The 1597.44 MHz grade runs it at 626.001 ps and is a layout of its own,
placed and routed from the same netlist, floorplan, pins and pin order. Both have the same function, ports,
outline, pin order and abstract, so a chip can take either into the same place. The files of each grade are
given below.

==========================  ==================================  ==================================
View                        Standard grade (1474.56 MHz)        1597.44 MHz grade
==========================  ==================================  ==================================
Abstract (LEF)              views/dse.lef                       views/dse.lef (equal to the
                                                                grade's own abstract)
Timing model, SS            views/dse_slow.lib                  views/1597/dse_slow.lib
Timing model, FF            views/dse_fast.lib                  views/1597/dse_fast.lib
Constraints, functional     views/dse_func.sdc                  views/1597/dse_func.sdc
Constraints, scan shift     views/dse_shift.sdc                 views/1597/dse_shift.sdc
Layout (GDS)                build/eco/flow/6_final.gds          build/grade/layout/6_final.gds
Netlist                     build/eco/flow/6_final.v            build/grade/layout/6_final.v
Parasitics                  build/eco/flow/6_final.spef         build/grade/layout/6_final.spef
==========================  ==================================  ==================================

The timing models of both grades name their library ``dse_slow`` or ``dse_fast`` and their cell ``dse``, so a
chip loads the models of one grade only. They are told apart by their folder and by the functional
constraints, whose ``create_clock`` of ``clk`` gives 678.168 or 626.001 ps. A GDS, netlist and SPEF belong to the
grade whose models were loaded, because the two layouts place and route the cells differently.

The grade's clock tree is its own. In the sessions that wrote its timing models, the mean register arrival of
``clk`` is 217.7 ps at SS and 143.8 ps at FF, and that of ``ring_clk`` 208.9 and 137.5 ps, against 271.5,
170.4, 267.9 and 165.8 ps in the standard grade (section 5.2). A chip tree balanced for one grade therefore
misplaces the other's port registers by up to 59 ps. Its scan chains are stitched by the same rule but hold other flops, and the scan
shift check of ``make grade-check-scan`` traces them in its final netlist.

The figures of the sections before this one belong to the standard grade.

13. Gated design
================

In the gated design each SRAM's clock runs only in the cycles in which the SRAM is read or written. An ICGx4 at
each SRAM's clock pin, enabled by the SRAM's chip enable, takes the place of the buffer that drove the pin, and
its test enable is tied low, so the SRAMs stay stopped in scan shift. The function, ports, outline, pins, pin
order and abstract are those of the standard grade, and every other cell keeps its place, so a chip can take it
into the same place. Its clock tree keeps the standard grade's register arrivals,
and the SRAMs are clocked later by the gate's delay. The gated design runs at 1474.56 MHz only, since the
1597.44 MHz grade has no gating. Each layout goes with the configuration and views below, and a GDS, netlist and
SPEF belong to the layout whose timing models were loaded.

==================  ===========================  ===============================  ==========================
Item                Standard grade               1597.44 MHz grade                Gated design
==================  ===========================  ===============================  ==========================
Configuration       signoff/dse_hold.toml        signoff/dse_1597.toml            signoff/dse_lp.toml
Abstract (LEF)      views/dse.lef                views/dse.lef                    views/dse.lef
Timing model, SS    views/dse_slow.lib           views/1597/dse_slow.lib          views/lp/dse_slow.lib
Timing model, FF    views/dse_fast.lib           views/1597/dse_fast.lib          views/lp/dse_fast.lib
Constraints, func   views/dse_func.sdc           views/1597/dse_func.sdc          views/lp/dse_func.sdc
Constraints, shift  views/dse_shift.sdc          views/1597/dse_shift.sdc         views/lp/dse_shift.sdc
Layout (GDS)        build/eco/flow/6_final.gds   build/grade/layout/6_final.gds   build/lp/flow/6_final.gds
Netlist             build/eco/flow/6_final.v     build/grade/layout/6_final.v     build/lp/flow/6_final.v
Parasitics          build/eco/flow/6_final.spef  build/grade/layout/6_final.spef  build/lp/flow/6_final.spef
==================  ===========================  ===============================  ==========================

The gated design's timing models differ from the standard grade's in the minimum pulse width of ``clk`` and in
small figures, and its mode constraints in the reference pins of the port budgets, which name the register
nearest the mean clock arrival. Its SRAM power is the figure of the Design Plan, section 13.2, and its clock
gates are reported in the run record of the gated design.
