===============================================
Doppler and Delay-Spread Estimator: Design Plan
===============================================

1. Design
=========

The estimator ``dse`` measures, once per OFDM symbol, how fast the radio channel changes in time (Doppler) and
how far it spreads in delay, and from these two measures selects one time kernel and one frequency kernel for
the Wiener channel filter. It sits in the receive chain between the channel estimator and the channel filter.
There is one estimator per receive antenna, two on the chip.

Pilot channel estimates arrive two per beat on a 64-bit stream. Each pilot is written into a 64-entry window
register file and into a history of the last four reference symbols held in SRAM. Correlator lanes multiply
each pilot with its neighbours in frequency (lags 1 to 8, read from the window) and with the same pilot of
earlier symbols (lags 1 to 4, read from the history), and accumulate the twelve lags and the lag-zero power.
At the end of a symbol a metric unit normalizes the lags, compares their squared magnitudes with programmed
thresholds and counts a Doppler bin and a delay-spread bin. A selector maps the two bins to kernel indices,
and a loader streams both kernels from kernel SRAM to the filter. A register ring on its own clock writes the
thresholds, the pilot count, the selection table and the kernels at boot.

The block is one flat level with top module ``dse``, built on ASAP7. The core clock ``clk`` runs at 1474.56
MHz, 48 times the 30.72 MHz sample rate, with a period of 678.168 ps. The ring clock ``ring_clk`` runs at 100
MHz, asynchronous to the core clock. The number of correlator lanes, ``LANES`` in package ``dse_pkg``, is
planned at 4 and may lie between 2 and 5. It is frozen after the first synthesis at the value that brings the
placed instance count nearest 82,000.

What is seen at the ports and registers is specified in the Interface Specification. This plan covers the
implementation behind it.

The delivered design is release 1.0 with the selection-hold ECO. The ECO adds one function, selection hold
(section 10), and is made on the routed layout of release 1.0, which the repository keeps as the frozen design
(section 11). Sections 2 to 9 describe release 1.0, with what the ECO adds marked (ECO), and section 10 gives
the function and the ECO in full. Sections 11 and 12 keep the frozen design in the checkout and add a
1597.44 MHz grade, and section 13 adds a configuration with the SRAM clocks gated by their chip enables.

2. Units
========

The design is divided into the modules below, one module per file.

====================  ========  ================================================================================
Module                Copies    Function
====================  ========  ================================================================================
dse                   1         top level, instances and wiring only
dse_pkg               package   LANES, widths, lag count and pilot-count limits
dse_pilot_input       1         input register slice, symbol framing, pilot count, window write pointer
dse_window            1         64 x 32 register file, 2 write and 2 x LANES read ports, a clock gate per entry
dse_scheduler         1         product schedule, window and history addresses, edge masks, slot roles, h
dse_history           1         history SRAM wrappers, address, data and read hold registers, slot crossbar
dse_lane              LANES     operand registers, operand masking, complex multiply in two stages
dse_accumulator       1         product select, twelve 43-bit complex lag accumulators, lag-zero power
dse_metric            1         snapshot, leading zeros, normalization, rounding, squares, compares, bins
dse_selector          1         45-entry map from the two bins to a kernel pair, selection hold (ECO)
dse_loader            1         kernel SRAM wrappers, update sequencing, output FIFO, kernel output slice
dse_config            1         core-domain registers, sticky flags, force flag, hold bit (ECO)
dse_ring_node         1         flit path, hop count, packet decode, held write request
dse_ring_crossing     1         four-phase request and acknowledge between ring_clk and clk
dse_clock_gate        many      wrapper of the kit's integrated clock gate
dse_synchronizer      3         two-flop synchronizer
dse_reset_sync        2         reset synchronizer with test-mode bypass
dse_sram_256x64       8         wrapper of fakeram_256x64, enable held low in test mode
dse_sram_256x128      3         wrapper of fakeram_256x128, enable held low in test mode
====================  ========  ================================================================================

3. Pipeline
===========

3.1 Pilot input and window
--------------------------

A beat is accepted at the edge t at which ``pilot_valid`` and ``pilot_ready`` are both high, and is held in
the input register slice. At edge t+1 it moves into the window's write-data register, and the entry enables
are loaded at the same edge from the one-hot write pointer and the slice's valid bit. The two entries capture
at edge t+2. Because data and enables are loaded together, each beat is written into its own entries. The
write pointer always moves by two, so even entries take the lower pilot of a beat and odd entries the upper
one, and every entry has a single data source.

Each entry's 32 flops sit behind their own clock gate. The gate's enable is checked at its clock pin, which is
earlier in the clock tree than the flops, so the enable is driven straight from a flop (section 7.2).

Entries are reserved when a beat is accepted, not when it is written. ``pilot_ready`` is a flop and reacts one
cycle late, so in the worst case two beats (four entries) are accepted against a free count that does not yet
show them. Ready is therefore high only while at least eight entries are free, which keeps four entries in
hand. The window then holds at most 60 pilots, and the input runs up to 60 pilots ahead of the anchor being
computed.

Anchor n starts only when pilot n+8, or the last pilot of the symbol, is in the window, and pilot n leaves the
window after its own anchor products. At four lanes the lanes retire one pilot every three cycles (every 2.4
cycles at five lanes), while the input can deliver two pilots a cycle, so in steady state the window is full
and ``pilot_ready`` paces the stream. At least 47 pilots are held beyond the nine that an anchor needs, which
covers a gap in the input stream of about 140 cycles at four lanes and 110 cycles at five before the lanes run
dry.

The pilot count N is captured with each accepted ``pilot_first`` and travels with the symbol, together with an
abandon mark that a framing error sets. The scheduler acts on both at its own symbol boundary, because the
input runs up to 60 pilots ahead of the compute. An abandoned symbol's entries are freed there without
products.

3.2 Schedule, lanes and accumulators
------------------------------------

For each anchor pilot n the twelve products are taken in a fixed order, time lags 1 to 4 and then frequency
lags 1 to 8. The products of successive anchors follow without a gap, and in cycle c lane j takes product c x
LANES + j of this sequence. A symbol therefore needs ceil(12N / LANES) cycles. The last cycle of a symbol is
padded with idle lanes, so that no cycle carries products of two symbols.

The cycle count per symbol and the accumulator routing are given below for each permitted lane count. The
minimum pilot count N_MIN = 4 x LANES keeps every symbol at least 48 cycles long (section 3.4).

======  ==============  ============  ======  ==============  ================================
LANES   Cycles, N=1024  Lane-cycles   N_MIN   Cycles, N_MIN   Product routing
======  ==============  ============  ======  ==============  ================================
2       6,144           12,288        8       48              one source lane per lag
3       4,096           12,288        12      48              one source lane per lag
4       3,072           12,288        16      48              one source lane per lag
5       2,458           12,290        20      48              source rotates with the anchor
======  ==============  ============  ======  ==============  ================================

A lane reads the anchor on its first window port and, for frequency lag k, pilot n+k on its second port. For a
time lag it takes the history pilot from the hold registers instead. A read port delivers its operand in the
cycle after its address, which is predecoded one-hot and registered. The lane forms H(n) times the conjugate
of the other operand in two pipeline stages, and the two partial products of each real or imaginary part are
summed inside one multiplier tree.

Operands are forced to zero ahead of the multiplier for frequency lags with n+k at or beyond N and for time
lags whose history symbol is not valid. Unwritten or stale SRAM data therefore never reaches an accumulator.

Lag accumulator k takes its product through a registered select stage, driven by the product phase, from the
lane that computed it. When LANES divides twelve the phase is the same for every anchor and each accumulator
has one source lane. At five lanes the source rotates (time lag 1 of anchors 0 to 4 comes from lanes 0, 2, 4,
1 and 3), and the select costs about 3,200 cells. The first product of a symbol loads an accumulator instead
of adding to it, so no clear cycle is needed between symbols.

Each part of a product is at most 2^31 in magnitude (both operands at -1.0), so 1,024 of them sum to at most
2^41. A signed 43-bit accumulator holds this, where 42 bits would overflow at exactly 2^41. The lag-zero power
has the same bound and width.

3.3 History
-----------

History slot s (0 to 3) is the SRAM pair 2s and 2s+1. Word w of a symbol holds pilots 2w and 2w+1 and is
stored in SRAM 2s + w[0] at row w[8:1]. A slot thus holds 512 words, or 1,024 pilots.

For every anchor pair the scheduler reads word w once from each valid slot into a hold register, from which
the lanes take their time-lag operands. The current symbol is written into the slot of the oldest symbol,
which time lag 4 still reads, so word w is written only after its own read. The write data comes from the
lanes' anchor operand registers. The macro has no write mask, so a 32-bit register keeps anchor 2w until
anchor 2w+1 arrives, and both pilots are written as one word.

The bank load is low. At four lanes an anchor pair takes six cycles (4.8 at five lanes). In that time one bank
of each valid slot is read once and one bank of the oldest slot is written once, and the next pair uses the
other bank of every slot. A bank therefore sees at most two accesses in twelve cycles. A read takes a bank
ahead of a write in the same cycle, and the write waits in its register for the next cycle.

Slot roles are not switched at one instant. The reads for anchor 0 of a symbol are made while the last words
of the previous symbol are still to be written, so every history read and write carries the slot roles and
valid mask of its own symbol. The valid mask follows from the history count h, which the scheduler keeps under
the rules of the Interface Specification, section 4.4.

The SRAM model drives unknown read data in a cycle that does not follow a read, so read data is captured only
in the cycle after a read.

3.4 Metric, selector and loader
-------------------------------

At the last accumulation of a symbol the twelve lags and the power P are copied into a snapshot, and the
metric works on the copy while the accumulators start the next symbol. The steps are listed below with the
edge that registers each result, counted from edge 0, the edge that registers the last accumulation.

=========  ======================================================================
Edge       Step
=========  ======================================================================
1          snapshot, and lz, the leading-zero count of P
2          shift by lz - 1 with saturation
3          round half to even to 18 bits, with saturation
4, 5       squares and their sums
6 to 8     compare with the thresholds, four lags an edge
9          Doppler and delay bins
10         selector lookup, and the hold decision (ECO, section 10.2)
11         est_valid and est_data registered, first kernel address registered
12         SRAM read
13         read register
14         kernel output register, first kern_valid
=========  ======================================================================

P is at most 2^41, so lz is at least 1. Shifting every lag by lz - 1 places the leading one of P on bit 41, so
P falls in [2^16, 2^17) as a positive value of the 18-bit field (bits 42 to 25). A frequency lag is never
larger than P in magnitude (Cauchy-Schwarz), so it stays in range, apart from a part that rounding carries up
to 2^17. A time lag compares the current symbol with an older one and exceeds P when the older symbol was
stronger. It then saturates and sets the saturation flag. The squared magnitudes are 36 bits wide and are
compared with 36-bit thresholds, four lags per cycle. The selector is a 45-entry table indexed by the two
bins.

Kernel SRAM 0 holds sixteen time kernels of 16 beats, and SRAMs 1 and 2 hold sixteen frequency kernels of 32
beats, eight in each. An update streams 48 beats, the time kernel first. The loader starts an SRAM read only
against a credit of a four-entry output FIFO. When ``kern_ready`` falls, three beats can be in flight (address
register, SRAM and read register), and the read logic sees the stall one cycle later through its registered
credit count, so one more read may start. Four entries hold all of them, and no beat is lost or repeated. The
FIFO has no spare entry, so every stage that closure adds to the loader path must add one entry with it. An
empty FIFO is bypassed straight into the output register, which keeps the idle latency at 14 cycles.
``kern_ready`` only advances the output register and pops the FIFO head. It never drives a clock-gate enable
or an SRAM pin, because the kernel macros are 44 to 128 um from the south pins and that path would have only
the margin derived in section 7.3.

The update latency is 14 cycles with the loader idle. The update bound of the Integration Notes, section 9,
leaves 12 cycles for stages added during timing closure. Because the timing of ``est_valid`` is fixed at the
interface, such stages can only go into the loader path, between the estimate register and the output
register. Each one also lengthens the three cycles from ``est_valid`` to the first kernel beat, which the
Interface Specification, section 5.4, must then state.

Updates run back to back. A symbol lasts at least 48 cycles, because N is at least 4 x LANES, and an update
lasts exactly 48 cycles while ``kern_ready`` stays high. An update that starts at the idle latency therefore
ends no later than the next symbol's update would start, so a request that has to wait as the pending pair
still starts 14 cycles after its own edge 0, and the delay does not grow from symbol to symbol. With shorter
symbols the delay would grow by the difference on every symbol. At 39-cycle symbols (five lanes, N = 16) the
third update would start 32 cycles after its last accumulation, which is why N has its lower limit.

3.5 Configuration ring and crossing
-----------------------------------

The ring node registers each flit on ``ring_in`` and again on ``ring_out``, so every flit leaves two
``ring_clk`` cycles after it arrived. Only a header flit can be changed in passing. An unmarked header with a
non-zero hop count leaves with the count decremented, and an unmarked header with hop count zero is taken and
leaves marked. The packet formats and the node rule are those of the Interface Specification, section 6.

A taken register or kernel write is collected into held address, data and kind registers, which have no reset
and stay stable while the request is high. The request crosses into the core through a two-flop synchronizer.
The core performs the write and raises the acknowledge, which crosses back the same way, the request falls,
and the acknowledge follows. A kernel write is performed in the first cycle in which the loader does not read
that SRAM. The held registers are qualified by the synchronized request, so their paths into the core need
only a delay bound (section 5.2). After a ring reset the node raises no new request until the acknowledge of a
withdrawn one has fallen.

The node is busy from an accepted header until the handshake has returned to idle. After the last flit this
takes two crossings each way, about six ``ring_clk`` cycles for a register write. A kernel write can wait up
to 32 core cycles (22 ns) for the loader, because a frequency kernel reads one SRAM for 32 consecutive beats,
which adds up to three ``ring_clk`` cycles. A second packet to a busy node is refused, and the host repeats
it.

Core reset status crosses into the ring domain through a two-flop synchronizer, and the node refuses packets
while it is set. A register write whose request is still high when core reset ends is acknowledged without
being performed, while a kernel write in that state is performed. The core side does this by performing a
request only after it has seen the synchronized request low since its reset ended.

The crossing assumes that ``clk`` is at least four times faster than ``ring_clk``. It is 14.7 times faster.

3.6 Resets and enable
---------------------

Each raw reset goes only to its reset synchronizer, which asserts at once and releases on the second edge of
its clock. All logic resets synchronously from the synchronizer output, because ASAP7 scan flops have no reset
pin. Control state is always reset. Wide datapath registers that need no reset have none. In test mode the
synchronizers are bypassed, so that the reset nets are controlled from the pins.

Clearing the enable flushes the compute. The scheduler and the accumulators take the cleared enable as a
synchronous clear, and the metric drops an estimate in flight, while the loader finishes an update that has
started. The resulting behaviour at the ports is given in the Interface Specification, section 8.

4. Memories
===========

The block contains the eleven SRAM macros of the kit listed below.

=========  ================  ======  ==============  ===========  ============================================
Use        Macro             Count   Size (um)       Area (um2)   Organization
=========  ================  ======  ==============  ===========  ============================================
History    fakeram_256x64    8       16.72 x 42.0    5,618        four slots of two banks, 1,024 pilots a slot
Kernels    fakeram_256x128   3       16.72 x 84.0    4,213        one time store and two frequency stores
Total                        11                      9,831
=========  ================  ======  ==============  ===========  ============================================

The macros have only a typical timing view, with 218 ps from clock to output and 50 ps of setup and hold.
Sign-off derates them by 10%, to 240 ps and 55 ps, and every figure that rests on them, for timing or power,
is an estimate. Their signal and supply pins lie on M4, the signal pins along the macro's west edge, and the
macros block M1 to M4, so signals cross them on M5 to M7.

Each macro sits behind a wrapper that holds its enable low in test mode. The macro has no write mask, so every
write is a whole word, and read data is captured only in the cycle after a read.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has two clocks, listed below by mode.

==========  ============================  ========================  ==============================================
Clock       func                          shift                     Reaches
==========  ============================  ========================  ==============================================
clk         678.168 ps                    10 ns, from the tester    every core flop, the SRAMs and the clock gates

ring_clk    10 ns, asynchronous to clk    10 ns, timed with clk     the ring node and the ring side of the
                                                                    crossing
==========  ============================  ========================  ==============================================

The SRAM clock pins hang on the core register tree rather than on a tree of their own, so the read registers
in the macro channels see the same insertion delay as the macros. Registers on port paths are held within 30
ps of the mean clock arrival, which the port budgets count from. ``ring_clk`` has a small tree in the west
beside the ring node.

5.2 Crossings
-------------

Every signal that crosses between the two domains, and every asynchronous input, is listed below with its
scheme.

==========================  ==========  ==========  ==================================================
Signal                      From        To          Scheme
==========================  ==========  ==========  ==================================================
rst_n                       pin         clk         reset synchronizer, asynchronous assertion
ring_rst_n                  pin         ring_clk    reset synchronizer, asynchronous assertion
write request               ring_clk    clk         two-flop synchronizer
held address, data, kind    ring_clk    clk         qualified by the synchronized request
acknowledge                 clk         ring_clk    two-flop synchronizer
core reset status           clk         ring_clk    two-flop synchronizer
test_mode                   pin         both        static within a mode
==========================  ==========  ==========  ==================================================

Each crossing keeps a maximum-delay bound in the constraints, without a hold check. The held registers change
only while the request is low, and the core uses them at least two ``clk`` edges after the request rises, so a
bound of one ``clk`` period on their paths leaves a full cycle of margin.

5.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each through its own synchronizer. Either
can be asserted alone. The core reset does not clear the kernel SRAMs. The behaviour at the ports during and
after each reset is given in the Interface Specification, section 8.

6. Scan and clock gating
========================

6.1 Scan
--------

Full scan uses sixteen chains whose lengths are within 5% of each other. The flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement. The kit's scan flop has only an
inverted output, so a chain may invert from one stage to the next. A chain that passes from ``ring_clk`` flops
to ``clk`` flops does so through a lockup latch, and no chain ends on the first stage of a synchronizer.

In shift mode ``scan_en`` and ``test_mode`` are high, and both clocks come from the tester at 10 ns and are
timed together. ``test_mode`` bypasses the reset synchronizers and holds every SRAM enable low, so the macros
stay idle during scan.

6.2 Clock gating
----------------

Explicit gates, each a ``dse_clock_gate`` with ``scan_en`` as its test enable, serve the window entries (64
gates), idle lanes, the accumulators, the metric, the configuration banks and the estimate output register.
Every explicit gate's enable comes straight from a flop. Synthesis infers gates for the other enabled
registers, except the kernel output register and FIFO. Their advance is selected by ``kern_ready`` in the same
cycle, so they are written as plain multiplexers and are never gated.

7. Timing plan
==============

7.1 Stage budget
----------------

The budget of a register-to-register stage at SS (0.63 V, 100 C) is derived below.

============================================  ==========
Item                                          ps
============================================  ==========
Period                                        678
Clock to output, LVT scan flop (about)        -72
Setup (about)                                 -25
Setup uncertainty                             -20
Remaining                                     561
5% derate on data and clock paths (about)     -40
Logic and wire                                520
============================================  ==========

About 520 ps is roughly twenty gate levels. The paths below are designed for it from the start.

======================  ================================================================================
Path                    Design
======================  ================================================================================
Window read             registered one-hot address, AND-OR multiplexer, operand flop at the window's
                        edge

Window write enable     flop straight to the entry's clock gate

Complex multiply        two stages, the partial products of each part summed inside one tree

43-bit accumulate       registered product select, then one stage with a prefix adder

History read            SRAM output registered in the macro channel ahead of the slot crossbar

Metric                  one step a stage, as in section 3.4

Kernel output           kern_ready selects only the output register and the FIFO head
======================  ================================================================================

7.2 Clock gates and SRAM paths
------------------------------

A clock gate's enable is checked at the gate's clock pin, which is earlier in the tree than the flops it
drives. With the gate's clock up to about 80 ps early and a gate setup of about 45 ps, an enable driven
straight from a flop still has about 460 ps.

SRAM read data leaves the macro 240 ps after the clock (derated) and is registered in the channel beside the
macro, which leaves about 390 ps for a few microns of wire. Address and write data are launched from the
channel registers and need 55 ps of setup at the macro. At the fast corner the macro's 55 ps of hold plus 8 ps
of hold uncertainty must be covered by delay between the channel registers and the macro pins, so the channels
also hold the hold buffers.

7.3 Port paths
--------------

The port budgets of the specification count from the mean clock arrival at the port registers. What remains
inside the block for each port path, before derate and the skew allowance of section 5.1, is derived below in
ps, as the period less the outside share, less setup and uncertainty for an input, or less clock-to-output and
uncertainty for an output.

==============================================  ====  ========  =======  ========================================
Ports                                           Dir   Outside   Inside   Inside path
==============================================  ====  ========  =======  ========================================
pilot_valid, pilot_first, pilot_data            in    300       333      pin to input slice
pilot_ready                                     out   300       286      flop to pin
est_valid, est_data                             out   270       316      flop to pin
kern_valid, kern_first, kern_last, kern_data    out   340       246      flop to pin
kern_ready                                      in    340       293      pin to output register and FIFO select
ring_in_valid, ring_in_first, ring_in_data      in    4,000     5,955    pin to input register
ring_out_valid, ring_out_first, ring_out_data   out   4,000     5,908    flop to pin
==============================================  ====  ========  =======  ========================================

The port registers therefore sit against their pins. ``kern_ready`` is the tightest input because it selects
about 131 output-register bits and the FIFO pop, so the output slice and FIFO are placed under the kernel pins
and the select is buffered as a tree. An SRAM pin would leave only 263 ps after the macro's derated setup,
which does not cover the distance to the kernel macros, so ``kern_ready`` never reaches one.

7.4 Closure rules
-----------------

LVT is the default threshold voltage. SLVT is used only by timing repair and stays at or below 32% of the
cells, and RVT may replace LVT where it saves leakage. Setup is closed at SS with 5% on-chip variation and 20
ps of uncertainty, and hold at FF as well, with 8 ps. Before the floorplan is frozen, placed timing at SS,
with scan flops, clock gates, derate and uncertainty, must come within 5% of the period (34 ps) of closure.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 2:1 rectangle with its long edge south. Its core is sized so that the standard-cell area plus
the macro area of the synthesized netlist fills 60% of it. With the estimate of section 9.1, 9,500 um2 of
cells and 9,831 um2 of macros, the core is 19,331 / 0.6 = 32,220 um2, or 254 x 127 um, rounded to 255 x 128
um. The outline is computed from the netlist by the floorplan step and frozen at RTL freeze.

At RTL freeze the five-lane netlist held 9,546 um2 of cells and 9,831 um2 of macros, so the core needed
19,377 / 0.6 = 32,295 um2. Rounded to whole rows of 0.27 um and a 2:1 ratio, the frozen outline is given below.

=============  ==============  ==============  ============
Outline        Width (um)      Height (um)     Area (um2)
=============  ==============  ==============  ============
Core           254.34          127.17          32,344
Die            258.66          129.33          33,453
=============  ==============  ==============  ============

The core is 471 rows of 4,710 sites, with margins of 2.16 um east and west and 1.08 um north and south. The
frozen utilization is 59.9%.

Outside the macros the average cell density is then 9,500 / 22,809 = 42%, which leaves room for a lower
density in the window region.

8.2 Macros
----------

The history SRAMs stand along the north edge in four mirrored pairs. The west macro of a pair is mirrored (MY)
so that its pins face east, and the east one is unrotated (R0) with its pins west, so both face a common
channel that holds their registers and hold buffers. The kernel SRAMs stand in the north-east, unrotated with
their pins west, each with a channel on its west side. MY and R0 are the only orientations used.

The north row is eleven macros of 16.72 um, 183.9 um in all, which leaves 71 um of the 255 um core width for
seven channels and the halos, about 10 um each. A history channel holds about 280 flops (read hold, write data
and address registers of two banks). As scan flops that is about 100 um2, which needs about 6 um of width over
the 42 um height at 40% density. The rest of the width takes the crossbar and hold buffers. A kernel channel
holds a 128-bit read register over an 84 um height and needs less.

The history row is 42 um high, which leaves 86 um below it for the datapath. The kernel column is 84 um high,
which leaves 44 um in the south-east for the loader and the output slices.

8.3 Standard-cell regions
-------------------------

The window sits south of the history row, at its west end next to the pilot pins, with the lanes east and
south of it and the accumulators beside their lanes. The metric and selector sit east of the lanes, and the
loader and output slices in the south-east under the kernel SRAMs. The ring node and the configuration decode
sit in the west by the ring pins. The window's read ports make it the congestion hot spot, so its area gets a
lower placement density (45%) than the rest.

The window was first planned in the middle of the history row, with lanes on both sides. Placement trials with
the window's cells held in a region there cost 70 to 90 ps of setup slack and a third more wire than letting
placement choose, and placement puts the window at the west end. The low-density area therefore stands there,
without a region (the runs' record of the window position gives the figures).

8.4 Pins
--------

The south edge holds the three wide buses, which run west to east as pilot stream, estimate and kernel bus, in
the port order of the neighbouring channel estimator and channel filter. The west edge holds the clocks,
resets, ring and test pins. No pins lie on the north or east edge. The pins are frozen with the outline. Their
counts are derived below.

======  ==================================================================  =====
Edge    Ports                                                               Pins
======  ==================================================================  =====
south   pilot_valid, pilot_first, pilot_data[63:0], pilot_ready             67
south   est_valid, est_data[31:0]                                           33
south   kern_valid, kern_first, kern_last, kern_data[127:0], kern_ready     132
south   total                                                               232
west    clk, rst_n, ring_clk, ring_rst_n                                    4
west    ring_in_valid, ring_in_first, ring_in_data[15:0]                    18
west    ring_out_valid, ring_out_first, ring_out_data[15:0]                 18
west    test_mode, scan_en, scan_in[15:0], scan_out[15:0]                   34
west    total                                                               74
======  ==================================================================  =====

On a 255 um south edge, 232 pins give an average pitch of 1.1 um, more than twenty tracks of a vertical layer
at 48 nm pitch (M5). The west edge gives each of its 74 pins 1.7 um.

8.5 Layers and power grid
-------------------------

Signals use M1 to M7. M1 carries the cells' pins and rails, so routing is on M2 to M7. VDD and VSS use M1 and
M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. M6 and M8
both run east to west, so M7 straps (0.544 um wide, 8.64 um pitch) join them. The M4 supply pins of each macro
are joined by M5 straps that cross it.

9. Budgets
==========

9.1 Area
--------

The first estimate of the design's size at four lanes is given below. It is an estimate, which the first
synthesis replaces (section 9.4).

======================================================================  ==================
Unit                                                                    Estimate (cells)
======================================================================  ==================
Window: 2,048 flops, 64 gates, eight 64:1 read multiplexers of 32 bits  14,000
Lanes, four                                                             14,000
Accumulators and lag-zero power                                         7,500
Metric, selector, configuration                                         12,000
Scheduler, history, loader, ring, input                                 6,000
Synthesized total                                                       54,000
Placed, with repair, clock tree and hold buffers                        65,000 to 75,000
======================================================================  ==================

A fifth lane with its two window read ports adds about 6,500 cells, and the rotating product select about
3,200 more. Five lanes are therefore expected to come nearest the target of about 82,000 placed instances.

The first synthesis replaced the estimate. It was run at four and at five lanes with the full RTL, and both
netlists were placed. The counts are given below (cells as synthesized, instances after placement with taps).

======================  ==========  ==========
Unit                    4 lanes     5 lanes
======================  ==========  ==========
Window                  3,512       3,838
Lanes, all              22,013      28,066
Accumulators            9,105       12,578
Metric                  10,667      10,649
Scheduler               811         1,111
History                 1,005       1,077
Loader                  2,188       2,194
Other units             3,705       3,792
Synthesized total       53,006      63,305
Placed, with taps       60,578      73,346
======================  ==========  ==========

Five lanes come nearest the target, so LANES is frozen at 5. Five is the top of the lane range, and no
other parameter adds logic that the specification asks for, so the size is not raised further, and the design
is neither padded nor cut to reach the estimate.

The planned size is corrected to the measured one. The routed design of the whole sign-off run of commit
59fa58d holds 69,615 placed cells, 4,820 taps and 11 SRAMs, about 74,400 instances without fill, against the
estimate of about 82,000. Its synthesized netlist has 62,885 cells. The count at freeze (commit 9c6d533) was
72,242 cells. The later RTL change of the Design Review, section 4, and the run-to-run spread of synthesis
moved the synthesized count by 0.6% and the placed count by 3.6%.

9.2 Throughput
--------------

The specification's goal bounds the lane-cycles of a 1,024-pilot symbol, the cycles between estimates times
LANES, at 12,400. The schedule needs 12,288 at two to four lanes and 12,290 at five (section 3.2), which
leaves 112 and 110 lane-cycles. Divided by the lane count that is 28 cycles a symbol at four lanes and 22 at
five for any gap between symbols, and the schedule plans none.

9.3 Power and IR drop
---------------------

The SRAM power at full rate is taken from the specification's estimates per macro: 8 x 2 mW + 3 x 3.5 mW =
26.5 mW, about 38 mA at 0.7 V. It rests on the typical-only macro model and is an estimate. The power of the
cells comes from the activity of the workload run and is entered in section 9.4. That run is mostly boot, with
the core disabled for about two thirds of it (section 13.2), so its power is a figure over the whole run and
not a sustained one. The static IR drop must stay within 3% of the supply on each of VDD and VSS, 21 mV at the
typical corner's 0.7 V, measured from the block's M9 supply pins.

9.4 Status
----------

The figures below come from the whole sign-off run of commit 59fa58d and the runs named in the run table.
The plan's values are marked as estimates, derived values or limits. Figures that rest on the SRAM macros'
typical-only model are estimates even when measured. They are the figures of release 1.0. The figures of
release 1.1 (section 10), measured on its ECO layout, are compared with these in the run records (ECO record,
section 3). The ECO layout of release 1.2 equals that of release 1.1 (section 11.3).

==============================  ============================================  ==========================
Figure                          Plan                                          Measured
==============================  ============================================  ==========================
LANES                           4 (estimate)                                  5 (frozen)
Synthesized cells               54,000 at four lanes (estimate)               62,885
Placed instances                about 82,000 (target), 74,400 (corrected)     69,615 and 4,820 taps
Standard-cell area              9,500 um2 at four lanes (estimate)            11,072 um2 (routed)
Core outline                    255 x 128 um (estimate)                       254.34 x 127.17 um
Setup slack, SS, func           at least 0 (limit)                            +27.6 ps
Hold slack, FF                  at least 0 (limit)                            +3.9 ps
SLVT share of cells             at most 32% (limit)                           8.5%
Port register skew              within 30 ps of the mean (limit)              6.7 ps
Scan chain lengths              16 chains within 5% (limit)                   736 to 737 flops
Cycles between estimates        2,458 at five lanes, N = 1024 (derived)       2,458
Update latency, short symbols   14 cycles (derived)                           14
SRAM power                      26.5 mW (estimate)                            71.6 mW, estimate
Total power, whole workload     whole run, mostly boot (section 13.2)         88.8 mW, estimate
Static IR drop                  at most 3% (limit)                            0.51%, estimate
==============================  ============================================  ==========================

10. Release 1.1: selection hold
===============================

10.1 Function
-------------

When the bins of a symbol sit near a threshold, consecutive estimates can select two pairs in turn, and every
change starts a 48-beat kernel update. Release 1.1 adds selection hold, CONTROL bit 1, with which the selected
pair follows a new table entry only once two consecutive estimates have given it. The rule and its sampling
edge are given in the Interface Specification, sections 4.5 and 7. With hold clear, the block behaves in
functional mode cycle for cycle as release 1.0.

10.2 Implementation
-------------------

``cfg_hold`` sits in ``dse_config`` beside ``cfg_enable``, and is written and reset with it. ``dse_selector``
adds an 8-bit register ``previous_entry``, which loads the table entry of every estimate at edge 10 on the
clock gate of the pair registers. That gate's enable stays ``bins_valid``. The hold decision compares the
entry with ``previous_entry`` and, with hold set, a valid previous estimate and a different entry, feeds the
pair registers their own value through a multiplexer. The compare and the multiplexer follow the table lookup
in the selector's stage between edges 9 and 10, so ``est_valid`` and the first kernel beat keep their edges
(section 3.4). The decision is a data multiplexer, not the enable of a second gate, because a gate's enable is
checked at its clock pin (section 7.2) and the compare settles late in the cycle.

The valid bit ``previous_valid`` runs on the free clock. It is set by every estimate and cleared by core reset
and by ``cfg_enable_rise``. These clears come at edges at which the pair gate is closed, so on the gated clock
the bit would outlive a disable, and after a TABLE write while disabled the first estimate would keep the old
pair. No estimate can reach the selector in the cycle of ``cfg_enable_rise``, because clearing enable empties
the pipeline.

The function adds ten flops (``previous_entry``, ``previous_valid`` and ``cfg_hold``), an 8-bit compare and the
multiplexers of the pair registers. In the layout the change is larger, because the ECO copies the whole lookup
(section 10.3). The RTL in rtl/ stays at release 1.0, and the change is the RTL patch of the ECO (section 11.2).

Synthesis of the ECO's RTL keeps the pair registers out of the inferred clock gates, so that the hold decision
stays a data multiplexer behind their own gate. Otherwise it runs the frozen synthesis script unchanged.

10.3 ECO
--------

Release 1.1 is made as a functional ECO on the routed layout of release 1.0, whose outline, pins and remaining
cells stay in place. The ECO starts from the routed database of the frozen design, which the frozen flow builds
from the checkout (section 11.1), and reads the synthesized netlist of the patched copy (section 11.2).

The ECO steps are scripts in flow/eco, with their own settings in flow/eco/settings.tcl, and run in the order
below.

#. ``cones.py`` reads the registers whose next state changes from flow/eco/registers.txt (``pair_time``,
   ``pair_freq``, ``previous_entry``, ``previous_valid`` and ``cfg_hold``) and traces their fan-in cones in the
   synthesized netlist back to registers, macros, ports and the outputs of the reset synchronizers.
#. ``insert.tcl`` removes the fill first. It copies the cones into the database as new cells named ``eco_*`` and
   creates the new registers as scan flops beside anchor registers, whose clock and scan-enable nets they join.
   ``previous_entry`` joins the two clock gates of the pair registers, and ``previous_valid`` and ``cfg_hold``
   join the leaf nets of the free clock that serve ``pair_valid`` and ``cfg_enable``. The old data cones of
   ``pair_time`` and ``pair_freq`` are then swept. Each cell that no longer drives a load is removed, and the
   sweep repeats until none is left. Each new load of a buffered start net is connected to the nearest buffered
   copy of that net.
#. ``stitch.tcl`` inserts each new flop into a chain between the nearest pair of core-clock flops, never at a
   chain's end. Every scan output thus keeps its last flop, and ``scan_out`` is unchanged in functional mode. The
   chains stay within 5% of each other, and a stitching report gives the length and output polarity of each chain.
#. ``place.tcl`` locks every start cell and sets it dont_touch. Every start net whose pins did not change is set
   dont_touch as well. Design repair and timing repair for setup and hold then work on the new logic with
   placement estimates, and detailed placement follows.
#. ``route.tcl`` runs an incremental global route of the nets whose pins changed, and detailed routing.
#. ``fill.tcl`` places the fill again. The final stage, the GDS merge and the views of the frozen flow then run on
   the ECO's database (section 11.3).

After placement, after routing and after fill, the ECO stops if a start cell has lost its master, its place or its
orientation. The cells that the ECO removed are read from its list of removed cells and are not checked.

The cones run back to the TABLE and bin registers, so the whole 45-entry lookup is copied. The ECO inserts 289
cells (279 cone cells and the ten new flops), and repair adds 6 more. The 219 cells of the old lookup are
removed, and sign-off's frozen check counts 295 cells added and 219 removed. The eight pair registers are kept,
and ten flops are new. Because the loads of the old lookup are removed, the loads of the start registers change
little. The pair registers and ``previous_entry`` share the two pair clock gates of release 1.0, which then
drive eight flops each. No clock tree step follows, and clock slew and skew, the port register skew included, are
checked by sign-off.

Timing repair runs on placement estimates before routing. Sign-off's slack after routing decides, and the routed
step in CI fails on negative slack. Where a path misses, a scripted repair of the new logic on the routed database
is added.

The sixteen chains hold 736 and 737 flops, so ten more flops keep them within 5% wherever they go (747 against 736
at worst, 1.5%). The kit's scan flop inverts, and a chain that takes an odd number of new flops changes the
polarity of its output. The scan table of the Integration Notes, section 10, is therefore reissued from the
stitching report.

Die, core, pins, pin order and ports stay as frozen, so the abstract stays the same. The [frozen] table of
sign-off compares the ports, pins, pin order, outline and placement of the final layout with the frozen design's
routed DEF. It is generated by ``frozen.py`` into signoff/dse_hold_frozen.toml, with the cells of the ECO's list
of removed cells as exceptions, and the ECO's sign-off configuration includes it (section 11.4). Fill is not
counted by the placement check.

Sign-off's equiv check of the ECO's configuration proves the final ECO netlist equal to the synthesized netlist
of the patched copy, and its rtl check compares that netlist with the patched RTL. ``make hold-equiv`` in CI
proves the ECO netlist equal to the synthesized one with ``scan_en`` held low. A register missing from
flow/eco/registers.txt keeps its old cone, and these proofs fail on it.

11. Release 1.2: frozen design and patched ECO
==============================================

Release 1.2 changes how the repository keeps the design, not the design. The checkout holds the frozen design,
release 1.0, as it was released. The selection hold of section 10 is kept as patches that make applies to a
copy, and the ECO has a sign-off configuration of its own with the same limits. Function, layout and hand-off
views are those of release 1.1. Release 1.1 had put its change into rtl/ and rebuilt release 1.0 from the
repository's history, and that arrangement is withdrawn (Design Review, section 6).

11.1 Frozen design
------------------

The frozen design is release 1.0 (commit 172a439). The parts below equal that commit's files, and the sign-off
lock holds every one of them, so the lock check fails on any change (Design Review, K3). New files may be placed
beside them.

========================  ====================================================================================
Part                      Files
========================  ====================================================================================
RTL                       rtl/
Description, constraints  design.json, constraints/
Bench, model and tests    tb/, model/, tests/ (cases, four-state run, ring-pair bench)
Layout flow               the 22 files of flow/ at that commit (stage scripts, settings, make include, pin
                          order, GDS merge)
Synthesis                 tools/synth.tcl, tools/hooks/
========================  ====================================================================================

``make base`` builds the frozen design from the checkout under build/flow and stops unless the routed DEF matches
the checksum of the release 1.0 release run (flow/base_def.sha256). A tool update that moves the layout therefore
stops the ECO as well, and the frozen design would then need a release of its own. signoff/dse.toml signs off the
frozen design as at release 1.0, without a [frozen] table and without rows for the hand-off views.

11.2 Patches and the patched copy
---------------------------------

The selection hold is kept in eco/ as patches for ``patch -p1``, listed below in the order in which they are
applied.

==================  ==========================================================================================
Patch               Changes
==================  ==========================================================================================
1_rtl.patch         RTL of ``dse``, ``dse_config`` and ``dse_selector`` (section 10.2)
2_model.patch       reference model, case generator and its self-test, generated case tests/cases/hold
3_bench.patch       testbench, with the hold run (tb/dse_tb_hold.svh)
4_design.patch      design description, whose bench runs include ``+test=hold``
5_lockstep.patch    lockstep bench of the frozen and patched RTL (tests/lockstep/dse_lockstep_tb.sv)
==================  ==========================================================================================

``make eco-source`` makes the patched copy under build/eco/source in one recipe. It deletes the copy, copies the
frozen sources that the patches may change (rtl/, tb/, model/, tests/ and design.json), applies every patch with
``--forward`` and no fuzz, stops on any reject, and writes its key last. The key is the SHA-256 of the content of
the patches and of those frozen sources, never of their dates, so an edited patch always gives a fresh copy
(Design Review, K1). flow/eco/description.py then writes build/eco/design.json, the ECO's design description,
which names the copy's files by their paths from the project's root.

The copy's RTL has a key of its own, which changes only with the RTL, so a change to the bench alone does not
rebuild the ECO's netlist. The patches hold no tool command. The one tool setting of the ECO, the clock-gate
exception of section 10.2, is a synthesis script of its own in tools/.

11.3 ECO layout
---------------

The ECO's netlist is synthesized from the copy's RTL. The layout steps of section 10.3 start from the frozen
design's routed database (build/flow/6_final.odb) and write their own folder, build/eco/flow. The frozen flow's
final and view scripts then run in that folder, in which 6_1_eco.odb is a link to the filled ECO database. The
results of both designs lie as below.

======================  ============================  ====================================  ==============
Result                  Frozen design (release 1.0)   ECO (delivered)                       ECO target
======================  ============================  ====================================  ==============
Synthesized netlist     build/synth/dse.v             build/eco/synth/dse.v                 eco-synth
ECO step databases      none                          build/eco/flow/1_insert.odb to        eco-cones to
                                                      5_fill.odb                            eco-fill
Routed database, DEF,   build/flow/6_final.odb,       build/eco/flow/6_final.odb, .def,     eco-final
netlist, SPEF           .def, .v, .spef               .v, .spef
GDS                     build/flow/6_final.gds        build/eco/flow/6_final.gds            eco-gds
Hand-off views          build/flow/views              build/eco/flow/views                  eco-views
Frozen table            none                          build/eco/flow/dse_hold_frozen.toml   frozen
======================  ============================  ====================================  ==============

The build of release 1.2 gave the ECO's synthesized netlist, placed DEF, routed DEF, list of removed cells and
scan chain report equal byte for byte to those of release 1.1. The SHA-256 of the routed DEF begins with
2b035cfe.

11.4 Sign-off configurations
----------------------------

Each design has its own sign-off configuration. Both include the same locked limits file
(signoff/dse.limits.toml), signoff/dse_modes.toml, which names the two modes and their constraints, and
signoff/dse_block.toml, which holds the port budgets, macros, scan, resets and crossings that the two designs
share with the grade of section 12. They differ in the items below.

====================  ===================================  =====================================================
Item                  dse (signoff/dse.toml)               dse_hold (signoff/dse_hold.toml)
====================  ===================================  =====================================================
Design description    design.json                          build/eco/design.json, the patched copy
Synthesized netlist   build/synth/dse.v                    build/eco/synth/dse.v
Layout                build/flow/6_final.def and .gds      build/eco/flow/6_final.def and .gds
Bench                 twelve runs of release 1.0           twelve runs, ``+test=hold`` among them
[frozen] table        none                                 signoff/dse_hold_frozen.toml, against
                                                           build/flow/6_final.def, with the 219 removed cone
                                                           cells under its exceptions
Goals of its own      none                                 four, given below
Rebuilt files         none                                 the five committed views and the frozen table
Pending key           ``dse:``                             ``dse_hold:``
====================  ===================================  =====================================================

The goals of the ECO are given below with their reasons.

================  =======  =================================================================================
Figure            Max      Reason
================  =======  =================================================================================
cells_moved       0        every start cell keeps its place, apart from the removed cone cells
cells_resized     0        every start cell keeps its master
cells_added       1,472    twice the 736 cells of the ECO with the loader mend (section 14.4), a regression bound
nets_rerouted     3,562    twice the 1,781 nets of the ECO with the loader mend, a regression bound
================  =======  =================================================================================

The two ceilings are not limits of the specification. They catch a change of the flow that spreads the ECO.

11.5 Hand-off views
-------------------

The committed views are the ECO's. ``make eco-views`` builds them, ``make eco-views-update`` copies them into
views/, and the ECO's configuration compares the committed copies with a fresh build. The two timing models were
renewed from the build of release 1.2, because those committed with release 1.1 came from an ECO run before the
fix of escaped names and differed by up to 0.03 ps. The abstract and the two constraint files are unchanged. The
frozen design's views under build/flow/views are not committed.

11.6 Tests added to the patch
-----------------------------

The patch closes three gaps in the tests of release 1.1. The hold run builds the case of Design Review, H13, a
forced estimate whose S equals the pending pair. It also sweeps the write edge of threshold groups 1 and 2 and of
DEFAULT_DOPPLER across the sampling edges that the Interface Specification, section 7, gives. Where the measured
write delay from the ring is exact, every sweep, those of hold and TABLE included, requires a write at the
register's own edge to apply to the estimate and a later one to apply to the next, so a register sampled one edge
early or late fails the run. The lockstep run
(``make lockstep``) simulates the frozen RTL and the patched RTL side by side on one stimulus with hold clear, and
compares every output port in every ``clk`` cycle.

Both RTL sets declare the same units, so make writes a copy of the frozen RTL with every module and the package
renamed (prefix ``frozen_``). The run stops if a name is still declared by both copies, if the renamed copy
refers to a patched unit, or if the two copies are the same files (Design Review, K2). The stimulus of the run is
given below.

====================================================================  ==========
Stimulus                                                              Count
====================================================================  ==========
``clk`` cycles                                                        91,420
estimates                                                             81
kernel updates                                                        64
register writes, to every register of the map, with CONTROL bit 1     228
clear
kernel writes                                                         20
enable cleared and set again, during an update and in mid-symbol      2
core reset alone in mid-traffic, during an update                     1
ring reset alone in mid-traffic, in the middle of a packet            1
====================================================================  ==========

The run passes (``LOCKSTEP PASS``) in about 25 s. With ``LOCKSTEP_ARGS=+hold=1`` every CONTROL write sets hold,
and the run fails, first on ``est_data`` at ``clk`` cycle 11151. The lockstep run is a simulation of one
stimulus, not a proof that the two designs are equal with hold clear.

11.7 Runs
---------

``make ci`` makes the patched copy and then runs the two groups below side by side, each in order. No built
result is cached, so every run builds both designs afresh (Design Review, K4).

========  ====================================================================================================
Group     Steps
========  ====================================================================================================
Sources   lock, design and bench of the frozen design, the copy's RTL check, model and cases, the ECO's bench
          with mutants and coverage, the four-state run, the ring-pair bench, the lockstep run
Layout    synthesis and layout of the frozen design with its checksum, synthesis of the ECO, the ECO steps
          through fill, final files, views, frozen table, early check, floorplan check, scan and target checks,
          routed checks, equivalence of the frozen and of the ECO netlists
========  ====================================================================================================

CI took 32 minutes on a clean checkout of commit 930bfec, beside a whole sign-off run. The aim is 30 minutes,
and the CI of release 1.1 took 41. With the grade's layout, views, checks and proof added (section 12.4), CI took 41.2
minutes on a clean checkout of commit cc96454, alone on the machine, over the 41 minutes allowed for release 1.3.
Each sign-off run of CI then took every core, and in the CI of commit d3c3505 the router check of the grade's
routed layout was killed for want of memory while the ECO's ran beside it. Since commit 85e7acc every partial
sign-off run takes four cores (``CHECK_JOBS``): on a clean checkout of that commit, alone on the machine, CI
passed in 31.8 minutes (1,907 s), with at most 32.4 GB in use, sampled every 5 s, and on a clean checkout of
commit 91954a5, which changes only documents, in 37.6 minutes (2,259 s, at most 33.6 GB). Its second phase, with the
two routed checks, the placed checks and the three proofs side by side, took about 20 minutes of it.

``make signoff`` runs both configurations whole, and then the scan and target checks on both layouts.
``make release`` does the same with the release bars. Release 1.2 is signed off when both configurations give SIGNOFF
PASS in one release run on a clean checkout, the frozen check included, and the scan and target checks pass.

12. Release 1.3: the 1597.44 MHz grade
======================================

12.1 Grade
----------

Release 1.3 adds a faster speed grade of the delivered design for a chip whose modem clock is 52 times the
30.72 MHz sample rate, 1597.44 MHz (626.001 ps). The function, the RTL, the tests, the outline, the pins and the
pin order are those of release 1.2, and the standard grade at 1474.56 MHz stays as it is. The grade has its own
layout, configuration and views, under the names below.

====================  ==============================================================================
Item                  Name
====================  ==============================================================================
Configuration         signoff/dse_1597.toml, name ``dse_1597``, with the locked signoff/dse_1597.limits.toml
Functional SDC        constraints/func_1597.sdc, equal to constraints/func.sdc but for the period, with
                      every bound of one core period derived from it
Shift SDC             constraints/shift.sdc
Design description    build/grade/design.json, the delivered design's with ``clk`` at 626.001 ps
Layout                build/grade/layout
Hand-off views        views/1597, with the abstract of views/dse.lef
Pending key           ``dse_1597:``
====================  ==============================================================================

12.2 Timing budget
------------------

The stage budget of section 7.1 at the grade's period is derived below.

============================================  ==========
Item                                          ps
============================================  ==========
Period                                        626
Clock to output, LVT scan flop (about)        -72
Setup (about)                                 -25
Setup uncertainty                             -20
Remaining                                     509
5% derate on data and clock paths (about)     -37
Logic and wire                                472
============================================  ==========

The port budgets stay in picoseconds, since they are set by the neighbours, so each port path loses the whole
52.2 ps from its inside share. The inside shares of section 7.3 become those below.

==============================================  ====  ========  ==========  =========
Ports                                           Dir   Outside   Standard    Grade
==============================================  ====  ========  ==========  =========
pilot_valid, pilot_first, pilot_data            in    300       333         281
pilot_ready                                     out   300       286         234
est_valid, est_data                             out   270       316         264
kern_valid, kern_first, kern_last, kern_data    out   340       246         194
kern_ready                                      in    340       293         241
==============================================  ====  ========  ==========  =========

12.3 Attempts
-------------

The grade was sought in three attempts, each judged by sign-off before the next (Runs, the grade's record).
The first swapped LVT cells of failing paths to SLVT on the delivered layout, with hold timed at SS and FF in
both modes after every batch. It moved nothing, and its GDS differed from the delivered one in the
threshold-voltage implants alone, but the ``kern_ready`` fan-out stayed 7.1 ps short. The second sized the cells
of those paths on top of it and ended 1.3 ps short. The third is a new layout of the delivered design's netlist
by the frozen flow at the grade's constraints, from the same floorplan script, outline, pins and grid. The
frozen stage scripts run unchanged in build/grade/layout, and the only other differences are the timing hook of
the placement and routing stages, and a clock tree hook that sets the same timing and then builds the clock
trees again, replacing those that the stage built before it (tools/README.rst). It met setup with 19.8 ps to
spare and is the grade.

12.4 Sign-off
-------------

The grade's configuration differs from that of the delivered design in the items below.

====================  ==========================================================================================
Item                  dse_1597 (signoff/dse_1597.toml)
====================  ==========================================================================================
Limits                signoff/dse_1597.limits.toml: ``clk`` at 626.001 ps, SRAM power at full rate 2.167 and
                      3.792 mW, all else as signoff/dse.limits.toml
Modes                 func with constraints/func_1597.sdc, shift with constraints/shift.sdc
Synthesized netlist   build/eco/synth/dse.v, the delivered design's
Layout                build/grade/layout/6_final.def and .gds
[frozen] table        against build/eco/flow/6_final.def: ports, pins, pin order and outline, because the
                      placement and wiring of a new layout are its own (Design Review, L3)
Rebuilt files         views/1597/dse_slow.lib, dse_fast.lib, dse_func.sdc, dse_shift.sdc, and views/dse.lef
                      against the grade's abstract
====================  ==========================================================================================

``make signoff`` and ``make release`` run ``dse``, ``dse_hold`` and ``dse_1597`` whole, and then the scan and
target checks on the three layouts. While a ``dse_1597:`` row stands in a pending list, they run the grade
without the release bars and print that it is not signed off (Design Review, L2). CI builds the grade's layout
and views and runs its early, floorplan, scan, target, routed (routing, slack, rebuilt views and frozen) and
equivalence checks. Since release 1.4 its routed checks in CI are the rebuilt views and frozen checks only, and
its layout is compared by checksum with the layout that its whole run judged (sections 13.4 and 14.6).

Release 1.3 is signed off when the three configurations give SIGNOFF PASS in one release run on a clean
checkout, the frozen checks included, and the scan and target checks pass on the three layouts. The release
run of commit 85e7acc did so in 148 minutes (run record of release 1.3).

13. Release 1.4: SRAM clock gating
==================================

13.1 Gated design
-----------------

In the delivered design the clock pins of the eleven SRAMs hang on the register tree and toggle in every cycle.
The macros' timing view charges 1.345 pJ on each clock edge with no chip-enable condition, so each macro takes
3.97 mW at 1474.56 MHz whether or not it is accessed, 43.6 mW for the eleven. Release 1.4 gates each SRAM's
clock by its own chip enable. The function, the ports, the outline, the pins and the pin order are those of
release 1.2, and the frozen design, the delivered design and the speed grade stay signed off and buildable as
they are. The speed grade does not get the gating in this release. The gated design has its own configuration,
copy, layout and views, under the names below.

====================  ==============================================================================
Item                  Name
====================  ==============================================================================
Configuration         signoff/dse_lp.toml, name ``dse_lp``, with the locked signoff/dse_lp.limits.toml
                      (the limits of signoff/dse.limits.toml and a power goal)
Clocks and modes      those of the delivered design, with constraints/func.sdc and constraints/shift.sdc
Patch                 eco/lp/1_sram_clock_gate.patch, outside the delivered copy's glob (Design Review, M2)
Gated copy            build/lp/source: the five patches of release 1.2, then eco/lp/, with a list and key of
                      its own, by the recipe of Design Review K1
Design description    build/lp/design.json, written by flow/eco/description.py
Layout                build/lp/flow
Hand-off views        views/lp for the views that differ from the delivered design's
Pending key           ``dse_lp:``
====================  ==============================================================================

Each SRAM wrapper puts the macro's clock behind a ``dse_clock_gate``. Its enable is the macro's chip enable
(``enable & ~test_mode``), which also stays on ``ce_in``, and its test enable is tied low. A macro whose chip
enable is low does nothing on a clock edge, so the block is the same at every port in every cycle, and the
macro's clock runs only in the cycles in which it is accessed, never in test mode or in reset. The macros'
read data is used only after a read, and the hold registers and the loader's read register load only then, so
the data that a stopped macro keeps on ``rd_out`` is never used.

13.2 Power budget
-----------------

The workload run is mostly boot. Ring programming (72 register writes and 144 kernel writes) takes 32.4 us with
the core disabled, and the eight symbols then take 13.6 us, so the core is enabled for 30% of the 46.0 us run,
and 88.8 mW is a figure over the whole run. In that run the macros are accessed 15,744 times (11,264 history
reads, 4,096 history writes, 240 kernel reads and 144 kernel writes), which at 2.69 pJ a clock pulse is 0.9 mW.
The budget of the gated design is derived below.

============================================================  ==========
Item                                                          mW
============================================================  ==========
Delivered design, whole workload run                          88.8
SRAM clock pins, clocked in every cycle                       -43.6
SRAM clock pins, clocked at each access                       +0.9
Gated design, whole workload run (estimate)                   46.1
Goal (locked limit)                                           at most 50
Gate open whenever the block is enabled (Design Review, M1)   about 58
============================================================  ==========

The gated layout measured 45.8 mW over the whole run, and 67.8 mW over the traffic window against the delivered
design's 108.7 mW (Runs, the gated design's record). The goal is judged over the whole workload run, as 88.8 mW
was, and the configuration sets no workload or window of its own. The power of both designs over the traffic window, from the CONTROL write that enables the block to
the end of the run, is recorded beside it. In a sustained symbol stream a history bank is accessed in about
13% of the cycles and a kernel SRAM in at most 2%. The saving rests on the macro model's clock energy, which has
no chip-enable condition. A compiled memory whose clock energy depends on its chip enable would save less.

13.3 ECO
--------

The gating is a functional ECO on the delivered design's routed database, by the method of release 1.1. The
gated RTL is synthesized by the ECO's own script, and flow/lp/cones.py compares its netlist with the delivered
one: each macro must have one gate, clocked from ``clk``, enabled by the net on the macro's chip enable, with
its test enable tied low, and the delivered netlist must clock every macro from ``clk``. Only the new cells are
placed, in free sites at each SRAM's clock pin, with every start cell locked. Each gate is an ICGx4, the
smallest gate within the 60 ps clock slew limit at the macro's 25 fF clock pin, and takes the place of the
branch's pin-side BUFx12 (runs/sram_clocks.rst describes the two buffers of each branch). Its clock comes from
the long wire of the branch, its enable from the net that drives ``ce_in``, and its test enable from a tie cell
of its own. The changed nets are routed again, and the fill, final and view steps of the delivered ECO run in
build/lp/flow.

The gate adds its delay to the SRAM's clock, so it takes from the advance that protects the SRAM's input hold.
flow/lp/sram_timing.tcl reports each SRAM's advance, input hold and setup, read setup, clock slew and gate at SS
and FF, one corner a session, before and after. A second attempt, tapping the branch from an earlier tree
buffer or repairing hold at the SRAM inputs, would follow only if hold or setup at an SRAM failed. A third, a
new layout of the gated netlist from the same floorplan script, would need a clock tree hook that takes the gated
SRAMs out of the frozen script's list and builds their branches, and would tie the SRAM gates' test enables low
again after the scan stage (Design Review, M3).

13.4 Sign-off
-------------

The gated design's configuration differs from that of the delivered design in the items below.

====================  ==========================================================================================
Item                  dse_lp (signoff/dse_lp.toml)
====================  ==========================================================================================
Limits                signoff/dse_lp.limits.toml: signoff/dse.limits.toml and power at most 50 mW over the
                      whole workload run
Synthesized netlist   build/lp/synth/dse.v, the gated copy's
Layout                build/lp/flow/6_final.def and .gds
[frozen] table        against build/eco/flow/6_final.def: ports, pins, pin order, outline and placement, with the
                      replaced buffers under except (signoff/dse_lp_frozen.toml, generated from the ECO's list)
ECO goals             cells moved 0; cells resized, added and removed and nets rerouted at most twice the first
                      routed figures, as regression bounds
Rebuilt files         views/lp/dse_slow.lib, dse_fast.lib, dse_func.sdc and dse_shift.sdc, and views/dse.lef
                      against the gated design's abstract
====================  ==========================================================================================

Beside sign-off's checks, the gated design has the proofs and runs below.

==============================  ==================================================================================
Item                            Arrangement
==============================  ==================================================================================
Equivalence                     the gated RTL against its synthesized netlist, and that against the final netlist
                                (make lp-equiv)
Lockstep run                    the delivered RTL against the gated RTL, every output in every cycle, with
                                selection hold clear and set in every CONTROL write (make lp-lockstep)
Gating run                      the workload run of the gated RTL and of the final netlist, which counts each
                                macro's clock pulses and chip enables and fails on a pulse without chip enable
                                (make lp-gating, lp-gating-netlist), seen to fail with one gate held open (make
                                lp-gating-open)
Scan, floorplan, targets        make lp-check-scan, lp-check-floorplan and lp-check-targets; the scan check
                                fails on an SRAM gate whose test enable is not tied low
Signed-off layouts              make layouts-check: the delivered design's synthesized netlist and routed DEF and
                                the grade's routed DEF against the checksums of the layouts that their whole runs
                                judged (Design Review, M2)
==============================  ==================================================================================

A mutant that holds a gate's enable high shows at no port, only in power. ``make signoff`` and ``make release``
run ``dse``, ``dse_hold``, ``dse_1597`` and ``dse_lp`` whole, then the scan and target checks on the four
layouts. While a ``dse_lp:`` row stands in a pending list, they run the gated design without the release bars
and print that it is not signed off. CI builds the gated layout and views and runs its routed (routing, slack,
rebuilt views and frozen) checks, its equivalence proofs, the lockstep run, the gating runs and the comparison
with the signed-off layouts. CI aims at 30 minutes and must stay within 50. With the third routed check side by
side with the other two, CI of commit 3c7bc53 ran out of memory (the grade's router check was killed) after
55 minutes. Since layouts-check finds the delivered and grade layouts equal byte for byte to those that their
whole sign-off runs judged, CI runs only the rebuilt and frozen checks on those two layouts, and
routing and slack on the gated layout alone. The whole runs of ``make signoff`` and ``make release`` judge all
four layouts in full.

Release 1.4 is signed off when the four configurations give SIGNOFF PASS in one release run on a clean checkout,
the goal and frozen checks included, and the scan and target checks pass on the four layouts. The gated design's
whole run with the release bars passed on a clean checkout of commit fd39342 (run record of the gated design);
the release run of all four together has not been made.

14. Releases 1.5 and 1.6: loader mend
======================================

14.1 Function
-------------

An update is in progress from the edge that starts it until the edge at which its ``kern_last`` is transferred,
and a pair selected before then is pending (Interface Specification, sections 5.3 and 5.4). The request rules,
the clear of enable and kernel writes act on that state. The frozen design, release 1.0, is kept as it is, as the
base of the ECOs, and its loader ends an update at the edge that issues the last SRAM read, up to five beats
before ``kern_last`` is transferred. The mend goes into every configuration that carries the delivered loader:
``dse_hold``, ``dse_1597`` and ``dse_lp``.

Release 1.5 flushed the read-ahead rows when a kernel write reached one of them, which delayed the pending update
by up to four cycles. At PILOT_COUNT = 20 each update fills the time between estimates, so the delays added up
past the 26-cycle bound. Release 1.6 lets such a write wait for the update's start while ``kern_ready`` is high,
so the bound holds with kernel writes at any time (Interface Specification, section 6.5).

14.2 Implementation
-------------------

The loader sees the ``kern_last`` transfer through a register, ``last_taken``, so ``kern_ready`` stays off the
request logic, as it stays off the read logic through ``popped``. In the cycle after the transfer the pending
pair already counts as the update in progress, so an estimate whose edge 11 is the edge after the transfer finds
it in progress, and one whose edge 11 is the transfer edge finds the old update still in progress.

Once the update in progress has issued its last read, the loader reads the pending pair ahead, so that its beat 0
follows ``kern_last`` with no gap while ``kern_ready`` is high. ``kern_last`` holds one of the five credits until
it is transferred, so at most four beats are read ahead, all of them rows 16t to 16t + 3 of SRAM 0. Each beat
carries a read-ahead mark through the address, macro and read stages, and the FIFO counts the marked beats at
its tail. The marks are cleared in the cycle after the transfer, when those beats belong to the update in
progress.

The read-ahead beats are flushed when an estimate with another pair replaces or cancels the pending pair, and
when a clear of enable drops it. The flush acts in the cycle of the request. The marked beats leave the address,
macro and read stages, the FIFO tail moves back by the marked count, the credits return, and a marked beat is
not loaded into the output register. A replacing pair is read from its beat 0 in the same cycle.

A kernel write to a row that was read ahead (``write_hit``) is held back from the SRAM until the pending update
has started, when the marks are cleared and the write then takes the first cycle without a read of SRAM 0.
The update streams the old row, which the Interface Specification, section 6.5, allows. A flush there would
restart the reads three edges before the transfer, too late for beat 0. The wait is safe only while the start is
near, so it ends when the filter holds a beat. ``beat_held`` registers ``kern_valid`` and not ``kern_ready``, and
with it set a write hit makes the loader issue no read for one cycle, so that the write is performed, flush the
marked beats and read the pending pair again from beat 0 in the next cycle. A row written while the filter
stalls therefore reaches the pending update with its new contents. With ``kern_ready`` high the write waits at
most four cycles for the start and then at most 16 reads of SRAM 0, so the 32 cycles of section 3.5 still bound
the wait of a kernel write.

The idle latency stays 14 cycles, because an estimate with the loader idle starts its reads in the same cycle
as before. A pair that is pending when the last read of the update in progress is issued starts without a gap,
as in release 1.2. A pair requested less than three edges before the transfer leaves a gap, and so can one
whose read-ahead rows are rewritten while the filter holds a beat. The Interface Specification, section 5.4,
states the rule for a request three edges ahead and ``kern_ready`` high up to the transfer.

Timing set the form of three parts. While a pair is read ahead it is the pending pair, so the flush of the request
rules reduces to an estimate with another pair or a clear of enable, and needs only a compare beside the request
rules. The FIFO pointers are prepared for a held and for an advancing output register, and ``kern_ready`` selects
between them last, as it does in release 1.0. The pair read is taken from ``pending_pair`` or ``current_pair``,
with no register of its own. The mend adds thirteen flops: ``last_taken``, ``beat_held``, ``read_active``,
``read_ahead``, the read-ahead marks of the three stages, and the 3-bit counts of read-ahead beats issued and held
in the FIFO. ``beat_held`` takes ``kern_ready`` into a flop's data input only, beside ``popped``.

14.3 Patches and tests
----------------------

The mend is two patches of the delivered copy, applied after the five of release 1.2, so the gated copy carries
them too.

====================  ==========================================================================================
Patch                 Changes
====================  ==========================================================================================
6_loader.patch        RTL of ``dse_loader``
7_loader_bench.patch  the loader run (tb/dse_tb_loader.svh), and the design description, whose enable run is
                      followed by it (``+test=enable +then=loader``)
====================  ==========================================================================================

The loader run builds the three cases of the fault at the end of an update of pair A = (1, 4): a replacing
selection, a clear of enable and a kernel write to the first row of the pending pair B = (2, 5). Each case runs
with ``kern_ready`` first held low on each of A's beats 43 to 47, and again on beat 42, 18 cases in all. A sweep
then takes A's ``kern_last`` at edges 12, 11, 10 and 9 of the next estimate S, once with no pair pending and once
with B pending and S equal to A, eight cases that check the boundary of section 14.2 and measure the edge that
each one hit. The run checks the updates sent, every beat against the kernel rows as they stood when its update
first showed ``kern_valid``, beat 0 three cycles after ``est_valid`` with the loader idle, the next update's beat
0 in the cycle after ``kern_last`` where the rule of section 5.4 applies, and the overrun flag.

The run ends with back-to-back updates at PILOT_COUNT = 20, where a symbol and an update both take 48 cycles.
Symbols select A and B in turn, ``kern_ready`` stays high, and 40 kernel writes go to rows 16t to 16t + 3 of the
pair about to start, each aimed to reach the loader at one of the edges from eight before a ``kern_last``
transfer to one after it, so that every row meets every edge. The aim uses the crossing's timing from the
header flit to the registered request, which a probe of the RTL confirmed for all 40 writes. The run checks
latency 14 and no gap for every update, and every beat against the rows as they stood when its update started,
where a row written for the pair about to start may arrive old in that update and must be new in the next one.
Sign-off admits twelve bench runs, so the loader run follows the enable run after a core reset of its own. On the
loader of release 1.5 the 15 stall cases on beats 43 to 47 pass and the back-to-back part fails, first at the
22nd update, whose latency is 18. Without the mend at all, the 15 stall cases fail and the three on beat 42
pass.

The frozen design keeps the fault, so the lockstep run of section 11.6 compares the patched RTL with the frozen
RTL with the loader mend applied (build/eco/lockstep_mended), and compares the selection hold alone. Against the
frozen RTL without the mend it fails where the stimulus meets the fault.

14.4 ECO
--------

The mend is added to the delivered design's ECO (section 10.3), which is made again from the frozen design's
routed database. flow/eco/registers.txt adds the loader registers whose next state changes and the new ones.
Release 1.0 clocks 45 of them (``sram_address``, ``current_pair``, ``pending_pair``, ``pin_select``,
``pin_first`` and ``pin_last``) through eleven inferred clock gates, whose enables change with the mend. These
registers are marked ``gate``. ``cones.py`` then also traces the enable cone of the new netlist's gate in front
of each, and ``insert.tcl`` connects the start gate's enable to that cone and sweeps the old enable cone. It stops
if a start gate also clocks a register that is not marked or that has another new enable. The thirteen new flops
join the free clock beside loader registers.

Legalization moves new cells to free sites, which in the loader's dense area can lie far from where the repair
placed them. ``place.tcl`` therefore repairs setup and hold once more from the legal places and legalizes the
cells that this adds.

14.5 Layouts
------------

The frozen design is not changed, and ``make base`` still stops unless its routed DEF matches release 1.0's. The
three configurations that carry the delivered loader are laid out again from the mended netlist, each by the
method that made it before.

==============  ===================================================================================
Configuration   Layout
==============  ===================================================================================
``dse_hold``    the delivered design's ECO on the frozen routed database (section 14.4)
``dse_1597``    a new layout by the frozen flow at the grade's constraints, as the third attempt of
                section 12.3, with the clock tree hook that builds the trees again
``dse_lp``      the gating ECO of section 13.3 on the new delivered layout
==============  ===================================================================================

The gated design's functional constraints now name another reference register than the delivered design's,
because its mean clock arrival moved, so they are a view of its own (views/lp/dse_func.sdc). In the grade's layout the
latest register clock arrives 240.09 ps after the ``clk`` pin at SS, against the target of half the period
(313.0 ps). No ECO or metal script became unused, because each layout is made by the same scripts as
before.

14.6 Sign-off
-------------

The configurations are those of releases 1.2 to 1.4, with the delivered design's ECO goals renewed (section
11.4), the frozen tables and views generated again, and the gated design's functional constraints as its own
view. ``make layouts-check`` compares the delivered design's synthesized netlist and routed DEF and the grade's
routed DEF with those that the whole runs of release 1.5 judged, so that CI can keep leaving their routing and
slack to those runs (section 13.4). Release 1.5 is signed off when the four configurations give SIGNOFF PASS in
one release run on a clean checkout and the scan and target checks pass on the four layouts.
