===========================================
Release 1.3: the 1597.44 MHz Grade's Record
===========================================

1. Start
========

The grade runs the delivered design, release 1.2, with ``clk`` at 626.001 ps (1597.44 MHz) instead of 678.168
ps. Every path that ends on ``clk`` loses 52.2 ps against the standard grade, and so does every port path, because
the port budgets stay in picoseconds. The start is the routed database of the delivered design
(build/eco/flow/6_final.odb), timed at the grade's constraints (constraints/func_1597.sdc). Sign-off timed it
with ``--only slack`` (run grade_start).

.. code-block:: text

   fail setup/func/SS: -0.024526 ns (at least 0), u_accumulator.power_pilot[16]$_DFF_P_/QN to
        u_accumulator.square_q_high[19]$_DFFE_PP_/D; 368 of 25036 endpoints miss, by 2.26 ns in all
   figures: period_ns=0.626 setup_slack_ns=-0.024526 hold_slack_ns=0.003874

The failing endpoints of that run are classed below by their ends, in sign-off's timing. No port output, SRAM
output or window read path fails.

=============================  =========  =========  ==========
Class                          Endpoints  TNS (ps)   Worst (ps)
=============================  =========  =========  ==========
lane multiply                  259        -1,620.1   -22.2
lag-zero square                19         -173.3     -24.5
metric normalize and square    43         -295.6     -15.7
accumulate                     4          -14.2      -7.4
``kern_ready`` fan-out         43         -156.7     -11.6
``kern_*`` outputs             0          0          (+6.8 in the flow's timing)
SRAM output, window read       0          0
=============================  =========  =========  ==========

The flow's own timing of the start (``make grade-start``, report build/grade/flow/reports/0_start.rpt) reads
the same classes 5 ps worse, on the flow's extraction: -29.5 ps and 587 failing endpoints. Its histogram of the
setup slack of every endpoint at SS, in the functional mode, is given below.

.. code-block:: text

   -30 to -25       2      -5 to 0       216      20 to 25      129
   -25 to -20      19       0 to 5       185      25 to 30      137
   -20 to -15      55       5 to 10      125      30 to 35      147
   -15 to -10     121      10 to 15      130      35 to 40      119
   -10 to -5      174      15 to 20      156      40 and over 23,525

The ``kern_*`` outputs were measured first. Their worst is ``kern_last`` at +6.8 ps at SS, so their port
buffers need no change.

The first reading of the flow's timing was -44.0 ps, 20 ps worse than sign-off. The layout tool times the
inputs of a gate that carry one signal as switching together, and sign-off times them one at a time. On
sign-off's own parasitics the difference was all in gates of several inputs (an AO33x2 stage read 65.4 ps
against 50.1 ps). With the tool's hook that times inputs one at a time (tools/README.rst) the two timers agreed
within 0.1 ps on the same parasitics, and every step of the grade uses it.

2. First attempt: threshold-voltage swap
========================================

``make grade-swap`` swaps LVT cells of failing setup paths to SLVT on the routed database, by score: each
failing endpoint gives each LVT cell on its worst path the cell's delay there times the endpoint's shortfall.
Clock gates, clock tree cells and the reset synchronizers are never swapped. After each batch of 400 cells,
hold is timed at SS and FF in the functional and shift modes, and every swapped cell on a path below the 2 ps
hold margin goes back to LVT for good (Design Review, L1). When no LVT cell is left on a failing path, the
capture registers of the failing endpoints go to SLVT. At the end every swapped cell whose worst slack keeps 8 ps
over the margin goes back to LVT, and stays there if its paths still meet. Fill and decap cells that abut a
swapped cell take its flavor.

.. code-block:: text

     batch   taken  refused     setup        tns    ends      hold  swapped
         1     400        0    -18.16    -2024.1     409      3.53      400
         2     400        0    -14.10     -670.8     229      3.53      800
         3     400        0    -14.38     -210.2     110      3.53     1200
         4     350        0    -14.38     -129.4      47      3.53     1550
         5       9        0    -14.38     -129.4      46      3.53     1559
     no candidate cell left on the 46 failing paths
     capture registers: 46 taken, 0 refused, setup -10.01, tns -41.9, 11 ends
   Recovery: 1436 cells tried back at LVT, 1081 stay LVT, 355 swapped again
   Swapped to SLVT: 524 logic cells and 411 fill cells; 0 cells refused for hold

The result keeps 524 swapped cells and 411 fill cells, and SLVT rises from 8.6% to 9.3% of the cells (6,501
of 69,691). No cell was refused for hold. Sign-off timed the attempt's layout (run grade_swap, with routing,
rebuilt, frozen and goals):

.. code-block:: text

   fail setup/func/SS: -0.007135 ns (at least 0), kern_ready to u_loader.kern_data[124]$_DFF_P_/D;
        7 of 25036 endpoints miss, by 0.02014 ns in all
   figures: cells_added=0 cells_removed=0 cells_resized=524 cells_moved=0 nets_rerouted=0
            hold_slack_func_SS_ns=0.016279 hold_slack_func_FF_ns=0.003874

Every class closed but the ``kern_ready`` fan-out. Its paths run from the port through eight gates to the
kernel output registers, which the tree clocks 44 ps ahead of the mean register arrival from which the port
budget counts. After the swap every cell on them is SLVT, and the last 7 ps cannot come from a flavor. Hold is
unchanged at both corners, because the failing paths are long and share no cell with the short ones.

The layer comparison of the attempt's GDS with the delivered one (``make grade-gds-layers``) passed, and was
seen to fail once on a copy with one M2 shape moved by 36 nm (``make grade-gds-layers-fault``):

.. code-block:: text

   97/0            11057         11992             0             0     115.663140  ignored
   98/0           149217        148282             0             0     115.663140  ignored
   union    97/0+98/0         xor 0.000000 um2  same
   GDS LAYERS PASS: only 97/0 98/0 differ
   ...
   GDS LAYERS FAIL: 20/0 differs
   GDS FAULT CAUGHT: 20/0 named as differing

3. Second attempt: sizing
=========================

``make grade-size`` starts from the first attempt. The cells on the three worst paths of each failing endpoint
may change size, with every other cell held, and the step then applies the first attempt's swaps to paths that
the new loads made fail. Larger cells go to free sites within 5 um, and the nets on every changed or moved cell
are routed again.

.. code-block:: text

   22 failing paths, 72 cells open to sizing
     capture registers: 20 taken, 0 refused, setup -2.38, tns -4.8, 8 ends
   34 cells resized, 0 taken back for hold
   5 cells moved, the farthest 1.30 um (bound 5.0 um)
   107 nets routed again

Sign-off timed it at -1.3 ps (run grade_size, ``setup_slack_ns=-0.001258``), with one endpoint,
``u_loader.kern_data[116]``, short on its ``kern_ready`` path. Sizing stopped where a larger cell loaded its driver as much as it gained, and a repair that was free to spend
more area gained nothing more. An aim of +2 ps opened 2,336 cells and ended worse, at -4.6 ps in the flow's
timing. The attempt was judged by slack alone, so its frozen table with the moved cells was not generated.

4. Third attempt: a new layout at the grade's constraints
=========================================================

``make grade-layout`` runs the frozen flow's stage scripts unchanged on the delivered design's synthesized
netlist, with the grade's functional constraints, in build/grade/layout. The floorplan script, outline, pins,
pin order and grid are the same. The placement, clock tree and detailed routing hooks time gate inputs one at a
time, and global routing keeps the tool's default. The placer and the tree builder now see the ``kern_ready``
paths at the grade's period, and the flow's global routing ended at +11.1 ps. The routed layout has no router
violation, and the flow's timing of its extraction reads +20.3 ps at SS and +3.3 ps of hold at FF.

The whole sign-off run of the layout (run whole_1597) passed every check but the record, for which the grade
had no row yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   figures: power_mw=96.16 period_ns=0.626 setup_slack_ns=0.019849 hold_slack_ns=0.00268

A second run with ``--record`` of the checks that give the recorded figures (run record_1597, beside a CI run)
passed them again with the same figures and wrote the grade's 17 rows into runs/signoff.csv. The release run of
release 1.3 on a clean checkout of commit 85e7acc then gave SIGNOFF PASS for all three configurations, the grade
with the release bars (31 passed), and its record check found the grade's figures within 2% of those rows
(Release Run of dse 1.3, section 2).

5. Before and after
===================

The grade is set beside the standard grade below. The standard grade's figures are those of release 1.2
(release run of commit 8c5c887) and the grade's those of run whole_1597, both repeated by the release run of
release 1.3 (commit 85e7acc; Release Run of dse 1.3, section 3). Leakage is the standard cells' share of the
power check's per-instance figures of that release run, without the SRAMs' 1.42 mW, and cells by flavor come
from the target checks of the same run.

========================================  ============================  ============================
Figure                                    Standard grade (dse_hold)     1597.44 MHz grade (dse_1597)
========================================  ============================  ============================
period                                    678.168 ps                    626.001 ps
setup slack, func, SS                     +27.6 ps                      +19.8 ps
hold slack, func, SS / FF                 +16.3 / +3.9 ps               +15.2 / +2.7 ps
scan shift setup / hold                   +1.75 ns / +3.9 ps            +1.79 ns / +2.7 ps
placed cells                              69,691                        69,894
cells by flavor, LVT / SLVT               63,714 / 5,977 (8.6%)         57,917 / 11,977 (17.1%)
cell area                                 11,081 um2                    11,107 um2
power, whole workload run                 88.8 mW                       96.2 mW
leakage of the standard cells             0.180 mW                      0.281 mW
static IR drop                            0.51%                         0.52% (3.61 mV)
clock skew, sign-off                      20.4 ps                       16.3 ps
port register skew                        6.6 ps                        5.5 ps
wire length                               536,321 um                    532,879 um
frozen against the delivered layout       (the frozen design)           ports, pins, pin order and
                                                                        outline kept
========================================  ============================  ============================

6. What limits the grade and what was not judged
================================================

The ``kern_ready`` paths limit any grade on the delivered layout. With the port budget of 340 ps counted from the
mean register arrival, and the kernel output registers clocked ahead of that mean, no choice of flavor or size
closes them at 626 ps. The new layout leaves +19.8 ps at SS, and its hold at FF (+2.7 ps) is now the smaller
margin, so a still faster grade would first need hold repair of its own.

The following was not judged. The second attempt's frozen table was not generated, since the attempt was not
signed off. The first attempt's leakage and power were not run, so the threshold-voltage swap's cost in leakage
is not known. The new layout's SLVT share (17.1% against 8.6%) costs 56% of the standard cells' leakage
(0.281 against 0.180 mW, release run of release 1.3), 0.1 mW, which first stood here as 6% because the sums
included the SRAMs' leakage. Power, IR drop and
every path through an SRAM rest on the SRAMs' typical-only models and are estimates. The SRAM power at full rate
is the specification's figure scaled by 52/48.
