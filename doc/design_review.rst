=================================================
Doppler and Delay-Spread Estimator: Design Review
=================================================

1. Design
=========

The estimator selects Wiener kernels for the channel filter from a Doppler and a delay-spread measure of each
OFDM symbol (Design Plan, section 1). Its plan was checked before design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its budgets. Each finding below gives its
failing case. The fixes are part of the Design Plan and the Interface Specification, and every finding of release
1.0 is covered by a testbench run or a flow run. A second check after these fixes gave four more cases, S1 to S4
(section 3).

Severity is high where a case gives wrong results or loses data in normal operation, medium where it does so
only at limits, after errors or at a change of mode, and low for a wrong figure without functional effect.
Testbench runs are named by their plusarg. Every run compares ``est_data`` with the reference model and checks
each kernel beat against the written kernel rows, so a run that reaches a case also checks its result.
In the bench of the ECO the cases count_change and saturation share one run,
``+test=count_change +then=saturation``, with a core reset between them, so that the hold run keeps the bench at
twelve runs. Findings that name +test=count_change or +test=saturation are checked there by that run, and in the
bench of the frozen design by runs of their own. All twelve runs of release 1.0 passed on its RTL
at LANES = 5 and on its synthesized and routed netlists (sign-off's bench and gate-level checks in the whole run
of commit 59fa58d), and those of release 1.1 passed in the whole run of commit c5c2db8. A ring with two
estimators cannot be built in the single-instance bench, so S2 is checked at one node by the bench and at two nodes in series by the ring-pair
unit bench (C2, section 4). The review of the implementation gave four more cases, C1 to C4 (section 4).
Release 1.1 adds selection hold as a functional ECO on the routed layout of release 1.0 (Design Plan, section 10).
The review of its plan gave five cases, H1 to H5. A second review of release 1.1, which read only the Interface
Specification and section 10 of the Design Plan, gave ten more, H6 to H15 (section 5).
Release 1.2 keeps release 1.0 in the checkout as the frozen design and applies the selection hold to a copy as
patches (Design Plan, section 11). The review of that arrangement gave four cases, K1 to K4 (section 6).
Release 1.3 adds a 1597.44 MHz grade of the delivered design (Design Plan, section 12). The review of its plan
gave five cases, L1 to L5 (section 7). Release 1.4 gates each SRAM's clock by its chip enable (Design Plan,
section 13). The review of its plan gave three cases, M1 to M3 (section 8). Releases 1.5 and 1.6 mend the loader
(Design Plan, section 14), with cases N1 to N5 (section 9) and P1 to P3 (section 10).

2. Findings
===========

The findings of the first check are listed below.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
R1    N = 1024 and I = Q = 16383 on every       high      Shift by lz - 1. P is at most 2^41,   +test=saturation,
      pilot, so P = 5.5e11 and lz = 4. A shift            so it maps into [2^16, 2^17), and     +test=workload
      by lz put the leading one of P on the               only a time lag above P saturates.
      sign bit of the 18-bit field, so a lag
      equal to P saturated, and every lag from
      P/2 to P gave nearly the same square. No
      threshold could tell a quiet channel
      from a moderate one.

R2    At four lanes the lanes hold anchor 2w    high      A 32-bit register keeps anchor 2w     +test=workload,
      for three cycles and then anchor 2w+1,              until anchor 2w+1 arrives, and both   +test=stalls +seed=1
      never both. The macro has no write mask,            are written together after the
      so writing one pilot destroyed the other            word's read.
      half of the history word.

R3    At four lanes the history reads for       high      Every history read and write carries  +test=workload,
      anchor 0 of symbol s+1 are made during              the slot roles and valid mask of its  +test=short
      anchor 1023 of symbol s, before a global            own symbol.
      slot rotation. Time lag 1 read symbol
      s-1 and time lag 4 the word just
      written, while the last write of s still
      needed the old roles.

R4    Beat B0, accepted at edge t, sits in the  high      A write-data register is loaded at    every run,
      input slice until t+1. Its entry                    t+1 together with the enable flops,   +test=stalls +seed=1
      enables, built from the slice's valid,              and the entries capture at t+2.
      loaded at t+1 and opened the gates for              Enables come from flops, never from
      edge t+2, when the slice held B1. B0 was            a port.
      lost and every entry held the pilot two
      places ahead.

R5    With a registered ready and writes two    medium    Entries are reserved at acceptance,   +test=stalls +seed=1,
      edges after acceptance, up to four beats            and pilot_ready is high only while    +test=workload
      passed while the free count still showed            at least eight are free.
      four entries, and they overwrote pilots
      that anchors n to n+8 still read.

R6    A packet sent in the first ring cycle     high      ring_in_first and ring_out_first      +test=ring_break,
      after ring_rst_n rose lost its header               mark the first flit. A gap or a new   +test=reset
      and address to the reset synchronizer,              first flit drops a packet unwritten,
      and its first data flit was read as a               and after reset a node waits for a
      header. That could give a false accepted            first flit.
      write and corrupt packets for the other
      estimator.

R7    A fifth lane adds about 6,500 cells, so   high      A registered product select driven    +test=workload,
      five lanes come nearest the size target.            by the phase, about 3,200 cells at    +test=short
      At five lanes time lag 1 of anchors 0 to            five lanes, and the last cycle of     (at the frozen LANES)
      4 comes from lanes 0, 2, 4, 1 and 3, so             each symbol padded with idle lanes.
      a static map misrouted four products in
      five. At N = 1024, 12,288 mod 5 = 3, so
      the last cycle also carried time lags 1
      and 2 of the next symbol into the
      accumulators before the snapshot.

R8    Three beats are in flight behind the      high      A four-entry output FIFO, with SRAM   +test=kern_stall,
      kernel output register (address, SRAM,              reads started only against its        +test=stalls +seed=1,
      read register). kern_ready low for one              credits, and kern_ready pops only     sign-off timing of
      cycle kept beat 5 at the pins, but the              its head. An empty FIFO is bypassed,  kern_ready
      read register loaded beat 7 over beat 6.            so the idle latency stays at 14
      Stalling the SRAM from kern_ready does              cycles.
      not fit in the 263 ps from a south pin
      to a macro 44 to 128 um north.

R9    Five lanes, N = 16 and a new pair every   medium    The minimum N is 4 x LANES, so a      +test=short
      symbol. A symbol lasted 39 cycles and an            symbol lasts at least 48 cycles, and
      update 48 beats, so the third update                updates run back to back. The bound
      started 32 cycles after its last                    then holds while kern_ready stays
      accumulation, beyond the 26-cycle bound.            high.

R10   A missing pilot_first cleared the         medium    N is captured at each pilot_first     +test=framing,
      history at once and zeroed the time lags            and travels with the symbol together  +test=count_change
      of the last 60 anchors of a correctly               with an abandon mark. The scheduler
      framed symbol. A write of N = 16 while              applies both at its own symbol
      anchor 540 was computed masked every                boundary and frees the abandoned
      remaining frequency lag. Abandoned                  entries.
      pilots never left the window, so
      repeated errors held pilot_ready low for
      good.

R11   With kern_ready low during update A, the  medium    Each selection is compared with the   +test=kern_stall,
      selections B, A, A arrived. B became                newest pair requested, and one equal  +test=enable,
      pending and each A equalled the last                to the pair in progress cancels the   every run (boot case)
      pair sent, so B went out last while                 pending pair. A kernel write only
      est_data reported A. At boot each kernel            sets the force flag, and no update
      write restarted an update of the reset              starts while disabled.
      pair while the block was disabled.

R12   The plan gave 233 south pins, where the   low       Counts corrected (Design Plan,        floorplan check in CI
      ports give 232. With the ring's                     section 8.4).                         (pin sides and order)
      first-flit bits the west edge has 74.
====  ========================================  ========  ====================================  ======================

3. Second check
===============

The cases of the second check are listed below. Each one held for the plan as it then stood.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
S1    N is 16 and symbol A is in the compute    high      A PILOT_COUNT write leaves h alone.   +test=count_change
      when N = 1024 is written. The write                 h restarts at the start of the first
      cleared h at once, but A kept its own N,            symbol whose N differs from the N of
      completed and raised h to 1, and the                the last completed symbol.
      1,024-pilot symbols B, C and D raised it
      to 4. Symbol E then took time lag 4 from
      A's slot, in which only pilots 0 to 15
      belong to A. E's Doppler bin was wrong
      without being marked provisional.

S2    Two estimators in series. A threshold     high      A node takes a packet only if its     +test=ring
      write with hop count 0 was taken by the             header is unmarked and its hop count
      first node, marked and forwarded with               is 0. Marked headers are forwarded
      hop count 0, and the second node took it            unchanged.
      too, so antenna 1 got antenna 0's
      setting. Where the first node refused,
      the second node's mark replaced the
      refusal and the host did not retry.

S3    The host writes enable = 1 and the node   medium    A register-write request that is      +test=ring
      raises its request. Core reset is                   already high when core reset ends is
      asserted before the acknowledge reaches             acknowledged without being
      the ring side, and the request stays                performed. A kernel write in that
      high. After the reset the core performed            state is performed.
      the write, perhaps a second time, and
      the block ran enabled with default
      settings.

S4    An update is at beat 20 of 48 with        medium    Clearing enable lets the update in    +test=enable
      kern_ready low when enable is cleared.              progress finish through kern_last,
      Read literally, the plan dropped                    drops the pending pair, discards the
      kern_valid and left the filter with a               partial symbol and all work in the
      partly replaced frequency kernel and no             compute, and discards input after a
      kern_last. With 500 of 1,024 pilots                 new enable up to pilot_first.
      accepted, the plan left open whether the
      partial symbol was kept or flushed.
====  ========================================  ========  ====================================  ======================

4. Review of the implementation
===============================

The RTL, the bench and the layout as frozen were checked again, and the cases below were found. Each row
names the test that failed on the design before its fix, or on a bad input, and passes now.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
C1    A beat is held valid while rst_n falls    high      pilot_ready is gated with rst_n       +test=reset
      between two clk edges. The core reset               itself, and the path is bounded to
      synchronizer asserts at once, but                   one core period less the port's
      pilot_ready was a register cleared at               output budget.
      the next edge, so the beat was
      transferred there and dropped, while the
      logic behind the port was already in
      reset.

C2    Two estimators in series (S2). Only a     medium    A committed unit bench of two ring    make ring-pair
      bench outside the project had run two               nodes in series, each with its
      ring nodes. The single-instance bench               crossing, reset synchronizers and
      could not show that a refusal from the              configuration registers on its own
      first node reaches the host unchanged,              core clock.
      or that hop count 1 reaches the second.

C3    Enable is cleared during an open update   medium    No RTL change. The enable run holds   +test=enable
      (S4). The enable run reached an open                kern_ready low after kern_first with
      update only when the timing of the                  a second pair pending, asserts that
      stream happened to give one, so the                 the update is open when the disable
      case could pass by not happening.                   takes effect, and checks that it
                                                          finishes through kern_last with the
                                                          right rows and that the pending pair
                                                          is never sent.

C4    Mutants survived with an effect at the    medium    No RTL change. A twelfth run drives   +test=test_mode,
      ports: a flush term of the pilot input,             test mode with one-edge resets        +test=ring_break
      the test-mode disable of a history SRAM             behind a framing error and a
      and the loader's write-done term. No                history that test mode must leave
      run gave the input sequence that shows              unread. The ring break run sends 192
      them.                                               kernel writes during a steady stream
                                                          and counts the forced updates.
====  ========================================  ========  ====================================  ======================

Each new check was seen to fail on a bad copy. The reset run fails on the RTL before the C1 fix (a beat accepted
while ``rst_n`` is low) and, for the ring, on a copy with ``ring_rst_n`` delayed by two flops. The ring-pair
bench fails with 12 misses on a copy of the node without the marked-header rule. The enable run fails on a bench
copy that writes the disable after the update closes, and on an RTL copy whose loader drops the open update.

With these tests the mutant check catches 30 of 30 mutants and 18 of 20 in control logic. The two survivors
cannot be caught at the ports. Mutant 93 (``read_next_word`` stuck at 1 in the scheduler) changes
``history_read_slots`` only in cycles without a history read, and the register is used only during a read and
the cycle after, so it is equivalent. Mutant 103 (``flush`` stuck at 0 in the history's write-pending logic)
can still write the last word pair of a discarded symbol, but h restarts at 0 at every flush and a symbol reads
only words rewritten since by symbols that count in h, so the stale word is overwritten before any read. A probe
over all twelve runs saw no cycle with a write both pending and blocked. The catch of the loader's write-done
mutant rests on four phase hits of the ring break run and would move with the ring timing of the bench.

5. Review of release 1.1
========================

Release 1.1 adds selection hold (Interface Specification, section 4.5), made as a functional ECO on the routed
layout of release 1.0 (Design Plan, section 10). Since release 1.2 the testbench runs named in this section are
those of the patched copy's bench, which the ECO's sign-off configuration runs. The findings of the review of its
plan are listed below.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
H1    The hold bit and the valid bit sat on     high      cfg_hold sits in dse_config with      +test=hold (case B, a
      the gated clock of the pair registers,              enable. previous_valid runs on the    restart and a core
      which opens only in the estimate cycle.             free clock and is cleared by core     reset with hold set);
      Case B: with hold set, a TABLE entry is             reset and by the rising edge of       probe M2
      rewritten while the block is disabled,              enable (Design Plan, section 10.2).   (runs/hold_run.rst)
      and the block is enabled again. The
      valid bit outlived the disable, so the
      first estimate kept the old pair instead
      of taking the new entry.

H2    Release 1.1 was planned in the RTL        medium    Release 1.1 put release 1.1 into      +test=hold of the
      alone. The design description, the                  rtl/, the design description, the     ECO's bench, make
      bench, the model and the documents still            bench and the model. This fix is      hold-model and make
      described release 1.0, and no run set               replaced in release 1.2 (section 6).  hold-cases (case hold)
      hold.                                               The frozen files stay at release
                                                          1.0, and the ECO's own sign-off
                                                          configuration judges the patched
                                                          copy, whose bench has a hold run.

H3    No register had a stated sampling edge.   medium    No RTL change. The Interface          +test=hold (TABLE, the
      The rule of release 1.0 let a TABLE                 Specification, section 7, gives the   three threshold groups
      write performed at edges 6 to 9 apply               edge of each register and of hold. A  and DEFAULT_DOPPLER
      from the next estimate, but the design              bench case writes a TABLE entry and   written at and next to
      uses it for the estimate in flight.                 a threshold inside the sampling       their edges)
                                                          window and checks the restated rule.

H4    Timing repair in the ECO could size,      medium    Start cells are locked and            the ECO's start check,
      buffer or move release 1.0 cells.                   dont_touch, and repair works on the   sign-off frozen (make
                                                          new logic only. The ECO stops if a    hold-routed in CI)
                                                          start cell has changed (Design Plan,
                                                          section 10.3).

H5    The new flops change the lengths of the   low       The stitching report gives each       make hold-check-scan
      scan chains, and the polarity of every              chain's length and output polarity,   (in CI), Integration
      chain that takes an odd number of them.             and the scan table of the             Notes, section 10
                                                          Integration Notes is reissued from
                                                          it.
====  ========================================  ========  ====================================  ======================

The second review read only the Interface Specification and section 10 of the Design Plan, and its findings are
listed below. H15 is covered by the specification alone.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
H6    The ECO had no equivalence check, so a    high      None in the design. The plan states   sign-off equiv and rtl
      wrong or missing cone would reach the               the proofs. Sign-off proves the       (whole run c5c2db8),
      layout unseen.                                      final ECO netlist equal to the        make hold-equiv in CI
                                                          patched copy's synthesized netlist
                                                          and compares that netlist with the
                                                          patched RTL, and CI proves the ECO
                                                          netlist equal to the synthesized
                                                          one. A register missing from the
                                                          ECO's register list fails them.

H7    The cones run back to the TABLE and bin   medium    Accepted as the method, and the plan  sign-off slack
      registers, so the copy rebuilds the                 states the size (about 290 cells      (c5c2db8), ECO place
      whole selector lookup rather than a few             added and 220 removed). The loads of  report
      tens of gates, and those registers get              the old lookup are removed, so the
      new loads.                                          loads of the start registers change
                                                          little. New logic is repaired, and
                                                          start cells are not.

H8    Timing repair runs only before routing,   medium    Sign-off's slack after routing        routed step in CI,
      on placement estimates, so a new path               decides, and the routed step in CI    sign-off slack
      can miss after routing.                             fails on negative slack. A scripted   (c5c2db8)
                                                          repair of the new logic on the
                                                          routed database follows only where a
                                                          path misses.

H9    No clock step for the new flops. The two  medium    The new flops join existing gated     sign-off clocks and
      pair clock gates now drive eight flops              and leaf nets beside their anchor     electrical (c5c2db8)
      each, and leaf nets of the free clock               registers. Clock slew and skew, and
      gain a sink.                                        the port register skew, are judged
                                                          by sign-off.

H10   The new cells need free sites, which      medium    Fill is removed first and placed      sign-off frozen check,
      fill occupies, and the removed cone                 again after routing. The removed      the ECO's start check
      cells conflict with the check that every            cone cells are in the ECO's list of
      start cell stays in place.                          removed cells, which the start check
                                                          reads, and in the except list of the
                                                          frozen table.

H11   The rebuilt release 1.0 database, from    medium    The rebuilt routed DEF must match     make base (in CI)
      which the ECO starts, was not checked               the SHA-256 checksum of the release
      against the signed-off one.                         run's DEF, which is committed with
                                                          the flow, or the build stops.

H12   A new flop at the tail of a chain would   low       No flop goes to the end of a chain.   make hold-check-scan
      change scan_out in functional mode.                 The scan table of the Integration     (traces and shifts
      Chain lengths and output polarities                 Notes is reissued from the stitching  every chain of the
      change.                                             report. Scan capture patterns are     final database, in CI)
                                                          not a deliverable of the block and
                                                          stay unchecked, as the Integration
                                                          Notes, section 11.3, list.

H13   A forced estimate meets an update in      low       No RTL change. The Interface          +test=hold (a forced
      progress, and its S equals the pending              Specification, section 5.3, states    estimate whose S
      pair. The specification left open                   that the flag is set, as the loader   equals the pending
      whether the overrun flag is set.                    of release 1.0 does for every         pair)
                                                          request that meets a busy loader
                                                          with a pair pending.

H14   "Writing the value that enable already    low       Reworded in the Interface             +test=hold (hold-only
      has does nothing" no longer holds,                  Specification, section 8.1. Such a    CONTROL writes with
      because CONTROL also carries hold.                  write does nothing to enable, so it   enable set, under the
                                                          sets no force flag and keeps the      exact update count)
                                                          previous estimate, and hold takes
                                                          the written value.

H15   The overrun flag in test mode was not     low       The test-mode paragraph of the        specification only (no
      specified, although it follows from the             Interface Specification, section 2,   test)
      selected pair, which has no defined                 adds the overrun flag and the number
      value there.                                        of updates to what has no defined
                                                          value.
====  ========================================  ========  ====================================  ======================

6. Review of release 1.2
========================

Release 1.2 keeps release 1.0 in the checkout as the frozen design, applies the selection hold to a copy as
patches in eco/, and signs off the ECO with a configuration of its own (Design Plan, section 11). Its plan was
reviewed from the requirements and the whole Design Plan. The fix of H2, which put release 1.1 into rtl/, is
withdrawn, because the requirements keep the frozen design's RTL and scripts as they are. The concern of H2,
that the judged design is the one with hold and that a run sets hold, is met by the ECO's own configuration,
which judges the patched copy. The findings of this review are listed below.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
K1    After a first build a patch is edited     high      One recipe deletes the copy, copies   make eco-source, seen
      and make runs again. The frozen sources             the frozen sources afresh, applies    to stop on a changed
      have not changed, so only the patch step            every patch with --forward and no     context line and to
      reruns, on a copy that is already                   fuzz, stops on a reject and writes    remake the copy after
      patched. GNU patch stops on a patch that            its key last. The key is the SHA-256  an edited added line
      it finds applied, or with -t reverses               of the content of the patches and of
      every hunk and exits 0. The copy then               the frozen sources, so an edited
      holds release 1.0 RTL and bench, and                patch always remakes the copy.
      bench, equiv and the frozen check can
      pass with no hold logic.

K2    The frozen and the patched RTL both       high      make writes a copy of the frozen RTL  make lockstep (in CI),
      declare dse, dse_pkg and the other                  with every module and the package     seen to fail with
      units. Fed both sets unrenamed, the                 renamed (prefix ``frozen_``). The     +hold=1
      simulator only warns that a module is               run stops if a name is still
      declared twice and keeps the last                   declared by both copies, if the
      definition, so both instances run the               renamed copy refers to a patched
      same RTL and every port matches.                    unit, or if the two copies are the
                                                          same files.

K3    Only rtl/ was frozen. A bench race is     medium    The lock holds release 1.0's rtl/,    the lock check in make
      fixed in tb/ instead of the patch, or an            design.json, constraints/, tb/,       bench (in CI) and in
      exception is added in constraints/ on               model/, tests/, the 22 files of       both whole runs
      paths that already met timing. Neither              flow/, tools/synth.tcl and
      the lock of rtl/ nor the DEF checksum               tools/hooks/, 88 files in all.
      sees it, and both configurations are
      signed off with files that release 1.0
      never had.

K4    Two benches, two mutant runs, two         medium    CI keeps the builds and proofs of     CI time on a clean
      coverage runs and two proofs compete                release 1.1 and adds only the lock,   checkout (Design Plan,
      with the frozen flow and the ECO for 15             design and bench checks of the        section 11.7)
      cores, and CI grows to about an hour.               frozen configuration. Mutants and
                                                          coverage run on the ECO's
                                                          configuration alone, the sources and
                                                          the layout run as two groups side by
                                                          side, and no built result is cached.
====  ========================================  ========  ====================================  ======================

The checks of K1 and K2 were seen to fail once. A context line changed in the RTL patch stopped the copy's recipe with
``Hunk #1 FAILED at 73`` and ``eco/1_rtl.patch does not apply to the frozen sources``, and no key was written.
An added line edited in the bench patch changed the key, so the next make deleted and remade the copy, and the
edit landed in it. With hold set in every CONTROL write (``+hold=1``), the lockstep run fails at its first
mismatch, on ``est_data`` at ``clk`` cycle 11151. The lockstep run is a simulation of one stimulus, not a proof
of equivalence.

The lock check passes with a configuration named ``dse_hold`` that includes the locked limits file of ``dse``
(signoff/dse.limits.toml), so the ECO needs no locked limits file of its own. The ECO's design description names
the patched copy's files, and its ceilings on added cells and rerouted nets are regression bounds on the same
ECO, not limits of the specification.

7. Review of release 1.3
========================

The plan of the 1597.44 MHz grade was read with the delivered design's records, the kit's Liberty and LEF files
and the sign-off command's help. Five cases were found and fixed in the plan before the work started.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
L1    A short path (flop, BUFx2, AO22x1, flop)  medium    The swap step times hold at SS and    the grade's slack
      has hold slack +9 ps at FF and +11 ps               FF in both modes after every batch,   check at both corners
      at SS, and both gates lie on a failing              and every swapped cell on a path      in both modes
      setup path. After the swap to SLVT it               below the 2 ps margin goes back to
      keeps +4.0 ps at FF, which a check at FF            LVT for good.
      alone accepts, and falls to -1.2 ps at
      SS. The first attempt adds no cells, so
      no hold buffer could mend it.

L2    The third attempt ends at -6 ps and a     medium    While a ``dse_1597:`` row stands,     make release
      ``dse_1597:slack`` row stands. Under the            ``make signoff`` and ``make
      release bars a listed item fails, so                release`` run the grade without the
      ``make release`` fails although                     bars, accept SIGNOFF OPEN and print
      ``dse`` and ``dse_hold`` pass.                      that the grade is not signed off.

L3    Cells moved by sizing, or the whole       low       The second attempt lists its moved    the grade's frozen
      placement of a new layout, fail the                 cells (build/grade/flow/moved.txt);   check
      frozen placement item even with timing              the third keeps ports, pins, pin
      met.                                                order and outline, with the reason
                                                          written in signoff/dse_1597.toml.

L4    A locked pending row ``*`` lets a         low       The locked pending list is the        the lock check in CI
      ``dse_hold:`` row stand after a shared              single row ``dse_1597:*``.
      file breaks a check of the delivered
      design, with lock and CI passing.

L5    The grade's constraints keep the five     low       constraints/func_1597.sdc derives     the exceptions and
      ``set_max_delay`` bounds of 678.168 ps.             every such bound from its period,     constrained checks,
      A path of up to 378 ps from ``rst_n``               and the grade's description fails     the views' read-back
      to ``pilot_ready`` would pass at 626                if that period differs from the
      ps, against the integration notes.                  limits'.
====  ========================================  ========  ====================================  ======================

The lock check was seen to fail on a scratch ``dse_hold:slack`` row in signoff/pending (``fail pending: 1 pending
rows are not on the locked list``) and to pass on a ``dse_1597:slack`` row. The count of grade rows by which make
chooses the run of L2 read 1 with such a row and 0 without it. No release run had a grade row, so the branch
without the bars has not run whole. In the grade's layout the path from ``rst_n`` to ``pilot_ready`` has 137.5
ps of slack against its bound of one period less the port budget.

Two of the plan's readings did not hold. The ``kern_ready`` input paths, found sound, failed at the start by
11.6 ps, and the first two attempts could not close them (Runs, the grade's record). The layout tool's timing
read the start 20 ps worse than sign-off's until gate inputs were timed one at a time.

8. Review of release 1.4
========================

The plan of the SRAM clock gating (Design Plan, section 13) was read with the delivered design's RTL, bench, flow
scripts and records, the macros' and the kit's Liberty and the sign-off command's help. Three cases were found and
fixed in the plan before the work started.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
M1    The workload run is about 32 us of ring   high      The goal is at most 50 mW over the    power_mw in the whole
      programming with the core disabled and              whole run. A gating run of the gated  run of dse_lp, make
      13.3 us of traffic, and its macros are              RTL and of the final netlist counts   lp-gating and
      accessed 15,744 times (0.9 mW of clock              each macro's clock pulses and chip    lp-gating-netlist (in
      pin power). Correct gating gives about              enables and fails on a pulse without  CI), make
      46 mW. A gate open whenever                         chip enable. The traffic-window       lp-gating-open, seen
      CONTROL.enable is set gives 43.6 x 0.30             power of both designs is recorded.    to fail
      + 45.2 = 58 mW, which a goal of 60 mW
      passes, and no port shows it.

M2    eco/eco.mk applies every patch in eco/.   high      The patch lies in eco/lp/, outside    make layouts-check
      A patch eco/6_sram_clock_gate.patch                 the delivered copy's glob. The gated  (in CI), seen to fail
      enters the delivered copy, so                       copy has a list and key of its own.   with the patch in eco/
      build/eco/synth/dse.v gains eleven                  CI compares the delivered design's
      gates. That netlist feeds dse_hold and              synthesized netlist and routed DEF
      dse_1597, the frozen clock tree script              and the grade's routed DEF with the
      stops on the grade ("no tree buffer                 checksums of the signed-off layouts.
      within 100 um"), and dse_hold judges
      gated RTL against an ungated layout.

M3    In a new layout of the gated netlist,     low       A new layout's clock tree hook takes  make lp-check-scan:
      the frozen scan stage ties the test                 the gated SRAMs out of the frozen     an SRAM gate's test
      enable of every gate to ``scan_en``.                script's list and builds their        enable must be tied
      The SRAM gates then clock the macros in             branches, and ties the SRAM gates'    low, seen to fail on a
      scan shift with chip enable low.                    test enables low again after the      netlist with one on
      Equivalence holds ``scan_en`` low and               scan stage. The scan check fails on   ``scan_en``
      does not see it. The frozen clock tree              an SRAM gate whose test enable is
      script also stops on a gated SRAM.                  not tied low.
====  ========================================  ========  ====================================  ======================

The checks of M1 to M3 and the copy recipe of K1 were seen to fail once on the gated design. With the gate of
history bank 0 forced open, the gating run of the gated RTL stopped at its first counted edge with ``gating:
pulse without chip enable at u_history.g_bank[0].u_sram.u_macro (ce_in 0, time 47.121 ns)``, and counted 66,310
such pulses, while the bench itself passed. With the patch copied into eco/ as a sixth patch, in a scratch copy of
the project, the delivered netlist held eleven SRAM gates and the checksum comparison, then named
``released-check``, failed on
``eco/synth/dse.v: FAILED``. A netlist of the gated layout with one SRAM gate's test enable on ``scan_en`` made
the scan check print ``FAIL  1 SRAM clock gates have a test enable that is not tied low``. A context line of the
gated patch changed in a scratch copy stopped the gated copy's recipe with ``Hunk #1 FAILED at 15``, and no key
was written. The third attempt of the plan, for which M3's clock tree hook was meant, was not needed and was not
made.

9. Review of release 1.5
========================

The loader mend (Design Plan, section 14) was read with the delivered loader, the bench, the ECO scripts and the
frozen design's netlist. The cases below were found while the mend was built and are fixed.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
N1    The frozen design keeps the fault, so     high      The frozen side of the lockstep run   make lockstep (in CI),
      the lockstep run of the frozen and                  is the frozen RTL with the loader     which gives 325
      patched RTL no longer compares the                  mend applied, and the run compares    mismatches against
      selection hold alone. Its stimulus                  the selection hold alone.             the frozen RTL
      meets the fault, and with hold clear it                                                   without the mend
      fails, first on ``kern_valid`` at
      ``clk`` cycle 39469.

N2    Release 1.0 clocks 45 of the changed      high      Registers marked ``gate`` in          hold-equiv and
      loader registers through eleven                     flow/eco/registers.txt keep their     sign-off's equiv
      inferred clock gates. The ECO keeps a               start gate, whose enable is           check; insert.tcl
      start register's clock, so the old                  connected to the new netlist's        stops where a start
      gate's enable would stay, and making                enable cone. The ECO stops where a    gate also clocks a
      them multiplexers and clocking them in              start gate also clocks a register     register that is not
      front of their gates lost 74 ps of                  that is not marked or that has        marked or has another
      skew at the SRAM address registers.                 another new enable.                   new enable

N3    Legalization takes the new loader         medium    place.tcl repairs setup and hold      sign-off's slack check
      cells to free sites far from their                  once more from the legal places.      of dse_hold
      seeds, and took the new logic from
      +21.5 ps after repair to -50 ps.

N4    A pair requested in the last three        low       The Interface Specification,          the loader run's
      cycles before the ``kern_last``                     section 5.4, states the condition     timing checks where
      transfer cannot follow without a gap,               of the no-gap rule.                   the rule applies
      which the rule did not say.

N5    The gated design's port budgets name      low       The gated design's functional         sign-off's rebuilt
      the register nearest its own mean                   constraints are a view of its own,    check of dse_lp
      clock arrival, which on the mended                  views/lp/dse_func.sdc.
      layouts is another register than the
      delivered design's.
====  ========================================  ========  ====================================  ======================

The checks of N1 and N2 were seen to fail once. The lockstep run against the frozen RTL without the mend gave
``LOCKSTEP FAIL: 325 mismatches``. With ``pin_first`` left unmarked in a copy of flow/eco/registers.txt, the
ECO's insert step stopped with ``u_loader.pin_first$_DFFE_PP_ behind u_loader.clockgate$_97 does not share the
gate's new enable``. The loader run failed on the 15 cases of beats 43 to 47 on the delivered copy without the
mend (Runs, the loader mend's record).

Sign-off admits twelve bench runs, and the delivered bench has twelve, so the loader run follows the enable run
after a core reset of its own. The first whole run of the delivered design left one new control mutant alive,
``busy_now`` with ``pending_valid`` stuck at 1, which acts only in the cycle after a ``kern_last`` transfer. The
loader run then gained a sweep of that transfer over edges 12 to 9 of the next estimate, which checks the boundary
of the Interface Specification, section 5.3, and fails on that mutant at edge 10 with the next update cut short
after 21 beats. In the four-state simulator the test-mode run of the bench stops on an unknown ``est_data``, on the
delivered copy with and without the mend. It passes in the two-state simulator that sign-off uses, and it was
not looked into further.

10. Review of release 1.6
=========================

The wait of a kernel write for the pending update (Design Plan, section 14.2) was read with the loader of
release 1.5, the loader run and the ECO scripts. The cases below are fixed.

====  ========================================  ========  ====================================  ======================
ID    Failing case                              Severity  Fix                                   Covered by
====  ========================================  ========  ====================================  ======================
P1    A kernel write to a row read ahead        high      The write waits for the update's      the loader run's
      flushed the pending pair's beats up to              start while no beat is held, and      back-to-back part,
      three edges before the ``kern_last``                that update may stream the old row    which fails on the
      transfer, and the re-read left a gap of             (Interface Specification, section     loader of release 1.5
      up to four cycles. At PILOT_COUNT = 20              6.5).
      the gaps added up and broke the
      26-cycle bound with ``kern_ready`` high.

P2    A write that waits for the start while    medium    ``beat_held`` ends the wait, and      the loader run's
      the filter holds ``kern_ready`` low                 the write is then performed with      kernel-write cases
      would keep the ring node busy, and                  the flush and re-read of release      with the stall on
      refuse every packet, for as long as the             1.5.                                  beats 43 to 47
      stall lasts.

P3    The bench took every row as new once      medium    The bench keeps the row's old         the back-to-back part
      its write was sent, so a row that                   contents beside the new ones until    on the mended RTL,
      waits for the start would fail it.                  the update that may stream either     which passes
                                                          has ended.
====  ========================================  ========  ====================================  ======================

A probe of the RTL, made only while the part was written, confirmed that all 40 writes of the back-to-back part
reached the loader at the edge aimed at. A first version of the aim missed by one edge where a ring_clk edge and
a ``clk`` edge fell at the same time in the four-state simulator, so the aim now skips ring_clk edges within 5% of
a period of a ``clk`` edge. On the loader of release 1.5 the back-to-back part failed with 302 errors, the first
at the 22nd update, with latency 18 and a gap of four cycles.

11. Checked and found sound
===========================

The first check recomputed the following and found them sound: the stage budget at SS, clock-gate enables
driven from flops, SRAM read timing after derate, the port budgets after the skew allowance, the idle update
latency, the cycle count per symbol at four lanes, the accumulator width, the lane-to-lag map at two to four
lanes, the history bank load and row mapping, the kernel rows, the width of ``est_data``, the macro area
against the core, and the SRAM power. Static IR drop was not computed, because the plan had not yet fixed
strap widths and pitches. It is covered by the sign-off IR drop run.

The second review of release 1.1 worked the following through and found them sound: the examples of the Interface
Specification, section 4.5, the rule's sequences, hold set or cleared between estimates, the reading of hold at
edge 9, TABLE writes at edges 9 and 10 with hold set, the valid bit on the free clock, the absence of an estimate
at the rising edge of enable, a discarded estimate that loads previous_entry without effect, core reset, the
loader's cases with held pairs, the force flag that sends a held pair again, provisional estimates and changes of
N, the 26-cycle bound, the ten flops, the balance of the chains, the parity of chain polarities, and the data
multiplexer in place of a second clock gate.

The review of release 1.2 found these sound: the ECO steps of release 1.1 unchanged in function, the frozen table
against the frozen design's routed DEF, the rows of the hand-off views in the ECO's configuration, and both
configurations in one release run.

The review of release 1.3 found these sound: the slack arithmetic (52.2 ps lost), the scaled SRAM power, the
period against its rounding, the equal footprints and pins of L and SL cells, whose GDS differ only in the
threshold-voltage implants, the SLVT room up to 32%, the SRAM input paths, the clock insertion check, scan
shift, the abstract, and the latency and lane-cycle goals.

The review of release 1.4 found these sound: the clock-pin energy (1.345 pJ on each edge, 3.97 mW a macro and
43.6 mW for the eleven), the setup of the gate enables at SS, the gate's size, the SRAM advance and hold with an
ICGx4 in place of the pin-side BUFx12, the read data after a cycle without a read, scan shift, both resets, the
core enable, the first cycle after reset, and equivalence and gate-level simulation with gated macro clocks. One
reading did not hold in size. The review expected the gate to delay the SRAM clocks by about 6.5 ps at FF, and
the routed layout delays them by 6 to 16 ps, so the smallest advance at FF is 5.0 ps (history bank 1) and the
worst SRAM input hold at FF in sign-off is +2.3 ps (kernel SRAM 1), both still positive (Runs, the gated
design's record).
