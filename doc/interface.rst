===========================================================
Doppler and Delay-Spread Estimator: Interface Specification
===========================================================

1. Design
=========

The estimator takes pilot channel estimates on a valid/ready stream, one OFDM symbol of N pilots at a time.
For every symbol it reports a Doppler bin, a delay-spread bin and a selected kernel pair on its estimate
outputs, and when the selection changes it streams the two kernels to the channel filter on the kernel bus.
Thresholds, the pilot count, the selection table and the kernels are written over a configuration ring that
runs on its own clock.

The sizing parameter LANES (2 to 5) sets the throughput and the smallest pilot count. Its frozen value is
given in the Design Plan, section 9.4. Every number below that depends on it is given as a formula.

2. Ports
========

The ports are listed below in declaration order. Every output is driven by a flop. Every input is captured by
a flop before any logic, except ``kern_ready`` (section 5.1).

===============  ====  ======  =========  ======================================================================
Port             Dir   Width   Clock      Function
===============  ====  ======  =========  ======================================================================
clk              in    1                  core clock, 678.168 ps
rst_n            in    1                  core reset, active low, asserted asynchronously
pilot_valid      in    1       clk        pilot beat valid
pilot_first      in    1       clk        first beat of a symbol
pilot_data       in    64      clk        two pilots
pilot_ready      out   1       clk        a beat can be accepted
est_valid        out   1       clk        one-cycle pulse per estimate
est_data         out   32      clk        estimate (section 4.2)
kern_valid       out   1       clk        kernel beat valid
kern_first       out   1       clk        first beat of an update
kern_last        out   1       clk        last beat of an update
kern_data        out   128     clk        four kernel coefficients
kern_ready       in    1       clk        the filter takes a kernel beat
ring_clk         in    1                  ring clock, 10 ns, asynchronous to clk
ring_rst_n       in    1                  ring reset, active low, asserted asynchronously
ring_in_valid    in    1       ring_clk   flit valid
ring_in_first    in    1       ring_clk   first flit of a packet
ring_in_data     in    16      ring_clk   flit
ring_out_valid   out   1       ring_clk   flit valid
ring_out_first   out   1       ring_clk   first flit of a packet
ring_out_data    out   16      ring_clk   flit
test_mode        in    1       static     1 in scan test, 0 in operation
scan_en          in    1       clk        scan shift and clock-gate test enable, 0 in operation
scan_in          in    16      clk        scan chain inputs
scan_out         out   16      clk        scan chain outputs
===============  ====  ======  =========  ======================================================================

A pilot and a kernel coefficient are complex values of 32 bits, with I in bits 15:0 and Q in bits 31:16, each
a signed Q1.15 number. Beat b of a symbol carries pilot 2b in bits 31:0 of ``pilot_data`` and pilot 2b+1, the
next in frequency order, in bits 63:32. Coefficient c of ``kern_data`` is in bits 32c+31:32c.

``test_mode`` bypasses the reset synchronizers and holds every SRAM disabled. ``scan_out`` is driven by the
scan chains, which are stitched in the layout, and is 0 in the RTL.

In the gated design of release 1.4 (``dse_lp``), each SRAM's clock runs only in the cycles in which the SRAM is
read or written, and so never in test mode or in reset. Its ports behave as in the delivered design in every
cycle. Only its power differs, and its layout, timing models and views are its own (Integration Notes, section
11).

With ``test_mode`` high and ``scan_en`` low the logic runs as in operation, except for the following. The core
is in reset at every edge at which ``rst_n`` is low and leaves it when ``rst_n`` rises, so a reset can cover a
single edge, and it clears the flags like any core reset. The SRAMs are neither read nor written. A kernel write
is acknowledged and sets the force flag, but is not stored, and the SRAM contents are kept. History time lags,
everything derived from them (the Doppler bin, the selected pair, the saturation flag, the overrun flag and the
number of updates) and kernel beats have no defined value.

3. Pilot stream
===============

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``pilot_valid`` and ``pilot_ready`` are both high.
``pilot_first`` and ``pilot_data`` are ignored while ``pilot_valid`` is low. ``pilot_ready`` is a register,
loaded at each edge from the state before that edge. It is high after an edge if and only if, before it, the
block was out of reset and enabled, at least eight entries of the 64-entry pilot window were free (an entry
counts as used from the edge that accepts its beat) and at most two symbols were waiting, and the edge performs
no write that clears enable. It also falls with ``rst_n`` itself (section 8.2). A symbol is waiting from the
edge that accepts its first beat until the correlator starts it. The waiting rule only holds the stream back
when several short or abandoned symbols stand in the window, and it never slows the correlator. The source may
hold ``pilot_valid`` high and let ``pilot_ready`` pace the stream, and ``pilot_valid`` may fall before its beat
is transferred.

3.2 Symbols and framing
-----------------------

A symbol is N pilots, or N/2 beats. N is the value of PILOT_COUNT at the edge that accepts the symbol's first
beat, the beat with ``pilot_first`` high, and stays with the symbol to its end. The beat that follows the last
beat of a complete symbol normally carries ``pilot_first`` and starts the next symbol. After reset, and after
enable is set, the input waits for a beat with ``pilot_first``.

Every accepted beat is handled as the table below shows. A framing error sets the sticky framing flag.

==============================  ==============  ==============================================================
Input state                     pilot_first     Outcome
==============================  ==============  ==============================================================
waiting                         0               discarded, no flag

waiting                         1               starts a symbol

inside a symbol                 0               next two pilots of the symbol

inside a symbol                 1               framing error: the incomplete symbol is abandoned, and this
                                                beat starts a new symbol

after a complete symbol         1               starts the next symbol

after a complete symbol         0               framing error: this beat is discarded, and the input waits
==============================  ==============  ==============================================================

An abandoned symbol gives no estimate, and it resets the history count when the compute reaches it (section
4.4). A discarded beat never enters the window. A symbol that was complete before a framing error keeps its
estimate.

At the end of the count the last beat of a symbol is beat N/2 - 1. If that beat carries ``pilot_first``, the
symbol is still incomplete, so it is abandoned and the beat starts a new symbol. If the beat after it lacks
``pilot_first``, the complete symbol is kept and only the following beats are discarded.

3.3 Throughput
--------------

A symbol takes exactly ceil(12N / LANES) cycles of compute, and symbols follow each other without a gap. While
``pilot_valid`` is held high and no beat is discarded between them, consecutive estimates of symbols with the
same N are therefore exactly ceil(12N / LANES) ``clk`` cycles apart. ``kern_ready`` does not slow the compute.

4. Estimates
============

4.1 Timing
----------

Each symbol that completes, and is not discarded by a clear of enable, gives one estimate. ``est_valid`` is
high for exactly one cycle, and ``est_data`` holds the estimate in that cycle. Counting from edge 0, the
rising edge of ``clk`` that registers the symbol's last accumulation, ``est_valid`` is high in the cycle after
edge 11. ``est_data`` keeps its value while ``est_valid`` is low, and has no defined value before the first
estimate after reset. Edge 0 is not visible at the ports, where the timing shows as the latency below, the
spacing of section 3.3 and the kernel timing of section 5.4. With the compute idle when a symbol's first beat is
accepted, and the symbol's beats accepted as ``pilot_ready`` allows, edge 0 is the edge ceil(12N / LANES) + 12
edges after the one that accepts the first beat, so ``est_valid`` is high in the cycle after the edge
ceil(12N / LANES) + 23 edges after it.

4.2 est_data
------------

The fields of ``est_data`` are listed below.

=======  ============================================================  =========
Bits     Field                                                         Range
=======  ============================================================  =========
2:0      doppler_bin                                                   0 to 4

6:3      delay_bin                                                     0 to 8

10:7     time_kernel                                                   0 to 15

14:11    freq_kernel                                                   0 to 15

20:15    lz, the leading-zero count of P                               1 to 43

23:21    history count h of the symbol                                 0 to 4

27:24    sequence number: estimates since reset, modulo 16, the first  0 to 15
         being 0

28       framing flag, sticky                                          0, 1

29       overrun flag, sticky                                          0, 1

30       saturation flag, sticky, including this symbol's saturation   0, 1

31       provisional: h < 4 for this symbol                            0, 1
=======  ============================================================  =========

The three flag bits show the sticky flags as they stood before edge 11, the saturation bit with this symbol's
saturation added. The framing flag is set at the second edge after the edge that accepts the beat in error, the
overrun flag at edge 12 of the estimate whose selection sets it (section 5.3), and the saturation flag at edge 7
of the saturated symbol's estimate. A framing or overrun bit does not tell which estimate its event belongs to,
because the input runs up to 60 pilots ahead of the compute and the overrun of an estimate is first shown by a
later one. A sticky flag is cleared by writing 1 to its bit of STATUS_CLEAR, and a clear performed at the edge
at which the flag is set leaves it set. Reset clears the flags.

4.3 Computation
---------------

The estimate is computed exactly as follows. Pilot n of a symbol (0 <= n < N) is H(n) = I + jQ, with I and Q
signed 16-bit integers. The product of a and the conjugate of b is ``re = a.I*b.I + a.Q*b.Q`` and ``im =
a.Q*b.I - a.I*b.Q``, exact. The sums are exact in 43-bit two's complement, where no overflow can occur.

* Frequency lag f = 1 to 8: F(f) is the sum, over n with n + f < N, of H(n) times the conjugate of H(n+f).
* Time lag t = 1 to 4: T(t) is the sum, over all n, of H(n) times the conjugate of G(t, n) if t <= h, and 0
  otherwise. G(t, n) is pilot n of the t-th most recent earlier symbol held in the history.
* Power: P is the sum, over all n, of I*I + Q*Q.

The twelve lags are indexed by k. Indices 0 to 3 are time lags 1 to 4, and 4 to 11 are frequency lags 1 to 8.
The metric then works as follows.

#. lz is the number of leading zeros of P as a 43-bit word, 43 for P = 0. Let s = lz - 1. Because P is at
   most 2^41, s is never negative.
#. Each of the 24 parts x (real and imaginary part of every lag) gives v = x * 2^s, exact, then r = v / 2^25
   rounded to the nearest integer with halves to even, then q = r clamped to the range -2^17 to 2^17 - 1. The
   symbol saturates if q differs from r for any part.
#. m(k) = q_re^2 + q_im^2 is a 36-bit unsigned number, and lag k is below its threshold if m(k) is less than
   threshold k, compared as 36-bit unsigned numbers.
#. delay_bin is the number of frequency lags below their thresholds.
#. If h = 4, doppler_bin is the number of time lags below their thresholds. Otherwise doppler_bin is
   DEFAULT_DOPPLER and the estimate is provisional.
#. The table entry E is TABLE[9 * doppler_bin + delay_bin], a time kernel in its bits 3:0 and a frequency
   kernel in its bits 7:4. The selected pair S, which ``est_data`` reports as time_kernel and freq_kernel,
   follows from E as section 4.5 gives.

4.4 History count
-----------------

The history count h (0 to 4) is the number of earlier symbols whose pilots a symbol may use for its time lags.
A symbol takes the value of h at its start, and reports it in ``est_data``. h changes as the table below
shows.

============================  ==============================================================================
Event                         Effect on h
============================  ==============================================================================
symbol completes              h := min(h + 1, 4) for the next symbol

symbol starts with a new N    h := 0 before the symbol takes it, where its N differs from the N of the last
                              completed symbol

abandoned symbol              h := 0 when the compute reaches the abandoned symbol

enable cleared                h := 0

core reset                    h := 0

PILOT_COUNT written           none
============================  ==============================================================================

Because h restarts with every change of N, every symbol in the history that a symbol reads has the same N.

4.5 Selection hold
------------------

When the bins sit near a threshold, the table entries of consecutive estimates can alternate between two
pairs, and every change of the selected pair starts a 48-beat update. With CONTROL.hold set, the selected pair
follows a new entry only after two consecutive estimates have given it.

Each estimate has a table entry E (section 4.3) and a selected pair S. With hold clear, S is E. With hold set,
S is E if there is no previous estimate or if E equals the entry of the previous estimate, and otherwise S is
the S of the previous estimate. CONTROL.hold is read at edge 9 of the estimate (section 7).

The previous estimate is the last estimate given since the later of the last core reset and the last rising
edge of CONTROL.enable. Its entry and its S are kept whether hold was set for it or not. When hold is set
between two estimates, the next entry is therefore compared with that of the last estimate made with hold
clear. A core reset and a rising edge of enable clear the previous estimate (section 8), and the first
estimate after either takes S = E.

``est_data`` reports the estimate's own doppler_bin and delay_bin, and S in time_kernel and freq_kernel. With
hold set these two fields can therefore differ from the TABLE entry of the reported bins. The loader receives
S and handles it as section 5.3 gives, the force flag included.

With hold clear, every port in functional mode behaves cycle for cycle as in release 1.0 of the block. With
hold set, ``est_valid`` and the first kernel beat keep the edges of sections 4.1 and 5.4, and the update bound
of the Integration Notes, section 9, holds.

The examples below start after a rising edge of enable, so estimate 1 has no previous estimate and is forced.
A and B are two different table entries, and ``kern_ready`` stays high, so every requested update is sent.

=======  =====  ===========================  ===========================  ========
Example  hold   E of estimates 1 to 4        S of estimates 1 to 4        Updates
=======  =====  ===========================  ===========================  ========
1        0      A, B, A, B                   A, B, A, B                   4

2        1      A, B, A, B                   A, A, A, A                   1

3        1      A, B, B                      A, A, B                      2
=======  =====  ===========================  ===========================  ========

5. Kernel bus
=============

5.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``kern_valid`` and ``kern_ready`` are both high.
Once ``kern_valid`` is high it stays high, and ``kern_data``, ``kern_first`` and ``kern_last`` stay unchanged,
until the beat is transferred. The only exception is a core reset. ``kern_ready`` may change in any cycle, and
no beat is lost or repeated while it is low. It is the one input that acts before a flop, because it selects
in the same cycle whether the output register and the FIFO behind it advance. ``kern_data``, ``kern_first``
and ``kern_last`` have no meaning while ``kern_valid`` is low.

5.2 Update
----------

An update of the pair (t, f) is 48 beats, the 16 beats of time kernel t followed by the 32 beats of frequency
kernel f. ``kern_first`` is high on beat 0 and ``kern_last`` on beat 47. Beat b carries the kernel SRAM row
given below, as it is stored.

==========  ==============================  ==============================
Beats b     SRAM                            Row
==========  ==============================  ==============================
0 to 15     0                               16t + b
16 to 47    1 + f / 8                       32 (f mod 8) + b - 16
==========  ==============================  ==============================

5.3 Requests
------------

Each estimate carries a selected pair S, made of its time_kernel and freq_kernel. The loader handles S at edge 11
of the estimate. An update is in progress from the edge that starts it until the edge at which its ``kern_last``
is transferred, and an estimate whose edge 11 is that edge still finds it in progress. The loader compares S with
NEWEST, the newest pair requested. NEWEST is the pending pair if there is one, else the pair in progress if an
update runs, else the last pair sent. After reset there is none. The force flag is set by a rising edge of
CONTROL.enable and by every kernel write, and is cleared by the next estimate. The outcome of an estimate is given
below.

=====  ============================================  ============  ==============================================
Case   Estimate                                      Loader idle   Update in progress
=====  ============================================  ============  ==============================================
1      force flag set                                S starts      S becomes pending, also if it equals the pair
                                                                   in progress

2      S equals NEWEST                               nothing       nothing

3      S differs from NEWEST, no pair pending        S starts      S becomes pending

4      S differs from NEWEST and from the pair in                  S replaces the pending pair, overrun flag set
       progress, another pair pending

5      S equals the pair in progress, another pair                 the pending pair is cancelled, overrun flag
       pending                                                     set
=====  ============================================  ============  ==============================================

Cases 4 and 5 can only occur while an update runs. A forced S that meets an update in progress with a pair pending
replaces the pending pair and sets the overrun flag. This holds also where S equals the pending pair, although no
pair is then dropped, and where S equals the pair in progress. A replaced or cancelled pair is never sent. When an
update ends, the pending pair, if any, starts. No update starts while the block is disabled.

5.4 Timing
----------

With the loader idle, ``kern_valid`` of beat 0 is first high in the cycle after edge 14, three cycles after the
``est_valid`` cycle of the estimate that requested it. A pending update starts without an idle cycle: its beat 0
is on the bus in the cycle after the previous update's ``kern_last`` was transferred, if its pair was requested at
least three edges before that transfer and ``kern_ready`` was high at every edge from the request to that
transfer. Kernel writes do not change this (section 6.5). The update latency of an estimate is 11 plus the number
of cycles from its ``est_valid`` to the first cycle with ``kern_valid`` high for its update, and is 14 with the
loader idle. Its bound is given in the Integration Notes, section 9.

6. Configuration ring
=====================

6.1 Flits
---------

The ring carries 16-bit flits, one per ``ring_clk`` cycle with ``ring_in_valid`` high. ``ring_in_first`` marks
the first flit of a packet. ``ring_in_first`` and ``ring_in_data`` are ignored while ``ring_in_valid`` is low,
and ``ring_out_first`` is low while ``ring_out_valid`` is low. The node drives every flit, with its valid and
first bits, onto ``ring_out`` exactly two ``ring_clk`` cycles after it was on ``ring_in``, also while the core is
in reset or disabled. Only a header flit can be changed in passing (section 6.4).

6.2 Header
----------

The first flit of a packet is its header, with the fields below.

=======  ============  ================================================================================
Bits     Field         Values
=======  ============  ================================================================================
3:0      hop count     number of nodes still to pass
5:4      status        00 unmarked, 01 accepted, 10 refused, 11 reserved and counted as marked
7:6      kind          00 register write (4 flits), 01 kernel write (10 flits), 10 and 11 reserved
15:8     tag           forwarded unchanged
=======  ============  ================================================================================

6.3 Packets
-----------

The two kinds of packet are laid out as below. A kernel row is 128 bits.

=======  ======================  ==================================================
Flit     Register write          Kernel write
=======  ======================  ==================================================
0        header                  header
1        address[15:0]           row in bits 7:0, SRAM in bits 9:8
2        data[15:0]              row data[15:0]
3        data[31:16]             row data[31:16]
4 to 9                           row data[16i+15:16i] in flit 2 + i, for i = 2 to 7
=======  ======================  ==================================================

Bits 15:10 of a kernel write's address flit are ignored. A kernel write to SRAM 3 is accepted and writes
nothing, but sets the force flag like every kernel write.

6.4 Node rule
-------------

A node handles each header as shown below.

======================  ============  ========================================================================
Status                  Hop count     Action
======================  ============  ========================================================================
marked (01, 10, 11)     any           forwarded unchanged, not taken

00                      not 0         forwarded with the hop count less one, not taken

00                      0             taken, and forwarded with hop count 0 and status 01 if accepted or 10 if
                                      refused
======================  ============  ========================================================================

A taken packet is accepted if its kind is 00 or 01, the node is not busy and the core is not in reset.
Otherwise it is refused. A node is thus addressed by the number of nodes before it on the ring, and one node
at most takes a packet. The host learns the outcome from the marked header that leaves the last node.

6.5 Collection and busy
-----------------------

An accepted packet is written only if all its flits arrive on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high and no other first flit among them. A gap, or a new first flit before the packet is
complete, drops the packet unwritten, although its header has already left marked accepted. A new first flit
is then handled as a header. Flits beyond a packet's length and before the next first flit are forwarded and
ignored. The host must therefore treat a packet that leaves the ring with a gap or cut short as not written.

The node is busy from an accepted header until the write's handshake with the core has returned to idle. A
dropped packet ends busy at once. A packet that is accepted shows that the previous accepted packet to the
same node has been performed or dropped. The time a write takes is not specified, so the host repeats a
refused packet.

A register write is performed in the core some cycles after its last flit. A kernel write is performed in the
first cycle in which the loader does not read the addressed SRAM, apart from the wait below. Whether an update in progress streams the old or
the new contents of that row is free, and an update that is not yet in progress streams the new contents. Every
kernel write sets the force flag (section 5.3).

The loader reads the first rows of a pending update before the previous update's ``kern_last`` is transferred
(section 5.4). A kernel write to one of rows 16t to 16t + 3 of SRAM 0, where t is the time kernel of the pending
pair, can therefore wait until that pair's update has started, and is performed in the update, so that the
update may stream the old or the new contents of the row. A beat that the filter holds on the bus (``kern_valid``
high and ``kern_ready`` low at an edge) ends such a wait, and the write is then performed before the update
starts, which streams the new contents.

7. Registers
============

The registers are in the core domain and are written only over the ring. They cannot be read, and their effect
is seen on ``est_data`` and the kernel bus. The map is given below with reset values. Bits not listed are
ignored on write. A write to any other address is accepted and has no effect.

============  ================  =====  ====================  ========================================================
Address       Register          Bits   Reset                 Function
============  ================  =====  ====================  ========================================================
0x0000        CONTROL           0      0                     enable, a rising edge sets the force flag and clears the
                                                             previous estimate

0x0000        CONTROL           1      0                     hold, keeps the selected pair until a new table entry is
                                                             seen twice in a row (section 4.5)

0x0001        PILOT_COUNT       10:0   1024                  N, stored as clamp(value & 0x7FE, 4 * LANES, 1024)

0x0002        DEFAULT_DOPPLER   2:0    0                     Doppler bin while h < 4, values above 4 stored as 4

0x0003        STATUS_CLEAR      2:0    none                  1 clears a flag: bit 0 framing, 1 overrun, 2 saturation

0x0010 + 2k   THRESHOLD_LO k    31:0   0x00000000            bits 31:0 of threshold k, k = 0 to 11

0x0011 + 2k   THRESHOLD_HI k    3:0    0x1                   bits 35:32 of threshold k

0x0040 + i    TABLE i           7:0    16 (i mod 9) + i / 9  time kernel in bits 3:0, frequency kernel in bits 7:4,
                                                             for i = 9 * doppler_bin + delay_bin, i = 0 to 44
============  ================  =====  ====================  ========================================================

Every threshold is 2^32 after reset. The reset table maps the bins (d, g) to time kernel d and frequency
kernel g. Division rounds down throughout this specification.

A register write is performed at the ``clk`` edge at which the register takes the new value, which it then
holds from the cycle after that edge. The write path is the same for every register of the map, and the edge
comes some cycles after the last flit of the packet (section 6.5).

The registers below are read once for each estimate, at one edge in the numbering of section 4.1. Read at
edge k means that the value held in the cycle after edge k is used. An estimate therefore uses a write
performed at or before the edge of its register, and a write performed later applies from the next estimate
on. At the ports, edge k lies 11 - k edges before the edge after which ``est_valid`` is high.

================================  ===========  ======  ==================================================
Register                          Index        Edge    Used for
================================  ===========  ======  ==================================================
THRESHOLD_LO k, THRESHOLD_HI k    k = 0 to 3   5       time lags 1 to 4
THRESHOLD_LO k, THRESHOLD_HI k    k = 4 to 7   6       frequency lags 1 to 4
THRESHOLD_LO k, THRESHOLD_HI k    k = 8 to 11  7       frequency lags 5 to 8
DEFAULT_DOPPLER                                8       doppler_bin while h < 4
TABLE i                           i = 0 to 44  9       table entry E (section 4.3)
CONTROL.hold                                   9       selected pair S (section 4.5)
================================  ===========  ======  ==================================================

This rule restates the sampling of the design without a change to it, and replaces the earlier rule that such
a write applies from the next compare that starts after it, which did not hold for a TABLE write performed at
edges 6 to 9.

A PILOT_COUNT write takes effect at the next accepted ``pilot_first``. A CONTROL write sets enable and hold
together, so a write that changes hold must carry the current value of enable. Its effect on enable is given
in section 8.1. The outcome where a write meets other activity is given in section 9.

8. Enable and resets
====================

8.1 Enable
----------

Setting CONTROL.enable when it was clear sets the force flag and clears the previous estimate of section
4.5, and the input then waits for a beat with ``pilot_first``. The first estimate after it therefore takes
S = E and requests its pair. Clearing enable when it was set acts from the cycle after the core performs the
write:

* ``pilot_ready`` is low.
* The partial symbol and everything in the window and the compute, including an estimate in the metric, are
  discarded, and no ``est_valid`` is asserted. An estimate whose ``est_valid`` is high in the cycle right after
  the edge that performs the write is still given, and the loader handles its pair as section 5.3 gives.
* h is set to 0.
* A pending kernel pair is dropped without setting the overrun flag.
* An update in progress continues through ``kern_last``.

Registers, sticky flags, the sequence number and the kernel SRAMs are kept. A CONTROL write that gives enable
the value it already has does nothing to enable. It sets no force flag and keeps the previous estimate, and hold
takes the written value.

8.2 Core reset alone
--------------------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer. The core logic takes the
reset at the first ``clk`` edge at which ``rst_n`` is low. It leaves reset at the third ``clk`` edge after
``rst_n`` rises, or at the fourth where ``rst_n`` rises too close to an edge to be sampled. A core reset alone
returns the core to its reset state:

* Registers take their reset values, so the block is disabled.
* The window and the history are empty, h is 0, the sequence number restarts at 0 and the sticky flags are
  clear. There is no previous estimate (section 4.5).
* The loader is idle, with no pending pair and the force flag clear. An update in progress is cut off without
  ``kern_last``.
* ``pilot_ready``, ``est_valid``, ``kern_valid``, ``kern_first`` and ``kern_last`` are low.
  ``pilot_ready`` falls with ``rst_n`` itself, without waiting for a ``clk`` edge, so no beat is accepted at
  any edge at which ``rst_n`` is low.
* The kernel SRAMs keep their contents.

The ring node keeps forwarding flits with their two-cycle delay, and refuses packets addressed to it while it
sees the core in reset. A register write accepted before the core leaves reset may or may not be performed, so
the host repeats it after the reset. A kernel write accepted before then is performed. ``pilot_ready`` stays low
after a core reset until CONTROL.enable is written.

8.3 Ring reset alone
--------------------

``ring_rst_n`` is asserted asynchronously and released through a two-flop synchronizer. From the first
``ring_clk`` edge at which ``ring_rst_n`` is low, ``ring_out_valid`` and ``ring_out_first`` are low, a partial
packet is dropped unwritten, and a write request held for the core is withdrawn. A withdrawn write may or may
not have been performed, so the host repeats it. Flits on ``ring_in`` are neither forwarded nor taken until
the node leaves reset, at the third ``ring_clk`` edge after ``ring_rst_n`` rises or, as for the core, at the
fourth. From then on the node waits for a flit with ``ring_in_first`` before it takes a packet. The node
raises no new request until the core has dropped the acknowledge of a withdrawn one, and refuses a packet as
busy until then. The core keeps running, and its registers are unchanged.

8.4 After a reset
-----------------

No port accepts a transfer while the logic behind it is in reset. ``pilot_ready`` is the ready register gated
with ``rst_n`` itself, so it is low from the assertion of ``rst_n`` on, and a beat held valid
across the assertion is not accepted. A flit offered at the first ``ring_clk`` edge at which ``ring_rst_n`` is
low is dropped, neither forwarded nor taken. A beat offered in the first cycle after the core leaves reset is
not accepted, because ``pilot_ready`` is low until enable is written. Flits offered at
the first two ``ring_clk`` edges after ``ring_rst_n`` rises are not taken. A packet that starts there loses
its header at this node, and its remaining flits carry no first mark, so every node forwards and ignores them.
The host sees no marked header and sends the packet again. A packet whose first flit arrives at or after the
third edge is handled normally.

9. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given below. Where the outcome is
free, either order is correct.

====  ============================================  ==============================================================
No.   Requests                                      Outcome
====  ============================================  ==============================================================
1     history read and write to one SRAM bank in    The read is performed, and the write follows in a later cycle
      one cycle                                     without a read of that bank. A word is always written after
                                                    its own read, so the estimate is as section 4.3 defines.

2     ring kernel write and a loader read of the    The write waits for a cycle without a loader read of that
      same kernel SRAM                              SRAM. Whether an update in progress streams the old or the new
                                                    row is free, and an update not yet in progress streams the
                                                    new row, except where a write to the first four time rows of
                                                    the pending pair waits for its start (section 6.5). The write
                                                    sets the force flag.

3     new selection while an update runs            Section 5.3: the selection becomes pending, replaces the
                                                    pending pair, or cancels it, with the overrun flag where a
                                                    pair is dropped and where a forced selection meets a
                                                    pending pair.

4     pilot_first on the last beat of a symbol      The symbol is abandoned and the framing flag set, and the beat
                                                    starts a new symbol.

5     no pilot_first on the beat after the last     The complete symbol keeps its estimate. The framing flag is
      beat of a symbol                              set and beats are discarded up to the next pilot_first.

6     PILOT_COUNT written in mid-symbol             The symbol in progress keeps its N. The new N applies from the
                                                    next accepted pilot_first. The write does not touch h, which
                                                    restarts at the first symbol with the new N (section 4.4).

7     PILOT_COUNT write and an accepted             Free: the symbol takes the old or the new N.
      pilot_first at one edge

8     enable cleared in mid-symbol                  Section 8.1: the partial symbol is discarded with no estimate,
                                                    h is 0, the pending pair is dropped and an update in progress
                                                    continues.

9     enable cleared during an update with          The update stays on the bus and finishes through kern_last as
      kern_ready low                                the filter takes its beats. The pending pair is dropped and
                                                    never sent.

10    enable set in mid-stream                      Beats are discarded up to the next pilot_first, and the first
                                                    estimate requests its pair.

11    threshold, TABLE or DEFAULT_DOPPLER write     Section 7: the estimate uses the write if it is performed at or
      and an estimate in flight                     before the register's edge (thresholds at edges 5, 6 and 7 by
                                                    group, DEFAULT_DOPPLER at edge 8, TABLE at edge 9), and the
                                                    next estimate is the first to use it otherwise.

12    STATUS_CLEAR performed at the edge at which   Section 4.2: the flag stays set.
      a flag is set

13    ring packet while the core is in reset        The packet is forwarded, and refused if it is addressed to
                                                    this node.

14    register write accepted before the core       Section 8.2: it may or may not be performed, and the host
      leaves reset                                  repeats it after the reset. A kernel write accepted then is
                                                    performed.

15    packet with hop count 0 that an earlier node  Forwarded unchanged and not taken.
      has marked

16    packet addressed to a busy node               Refused.

17    ring reset during a packet or during a        The packet is dropped. A withdrawn write may or may not have
      write's handshake                             been performed.

18    kernel write while the block is disabled      Performed. No update starts, and the force flag makes the
                                                    first estimate after enable request its pair.

19    core reset during an update                   kern_valid falls, and the update is cut off without kern_last.

20    kernel write sets the force flag in the       Free: exactly one of that estimate and the next one is forced.
      cycle of an estimate

21    CONTROL write that changes hold, and an       CONTROL.hold is read at edge 9. The estimate uses the new value
      estimate in flight                            if the write is performed at or before edge 9, and the next
                                                    estimate is the first to use it if the write is performed after
                                                    edge 9. The previous estimate's entry and S are kept in either
                                                    case.

22    kernel write with hold set                    The force flag makes the next estimate request its S also if
                                                    S equals NEWEST (section 5.3, case 1), and S is the held pair
                                                    where hold keeps one. Rewritten rows of the held pair thus
                                                    reach the filter.

23    hold set across a clear and a set of enable   The rising edge of enable clears the previous estimate, so the
                                                    first estimate after it takes S = E, and the force flag makes
                                                    it request S.

24    TABLE written while the block is disabled,    The first estimate after enable takes the new entry as S where
      hold set                                      its bins select it, because it has no previous estimate (row
                                                    23), and requests it.
====  ============================================  ==============================================================
