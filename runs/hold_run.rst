======================================
The Hold Run of Release 1.1 and Probes
======================================

1. The Run
==========

``+test=hold`` is the testbench run of selection hold (Interface Specification, section 4.5). It has two
parts, both checked against the same rules:

- The generated case ``tests/cases/hold`` (``model/gen_cases.py``, checked against the reference model): hold
  set from the configuration, cleared and set again one beat before the end of a symbol, a restart and a core
  reset, with flat and wide symbols that move the table entry between estimates.
- Directed traffic from the testbench's own symbol model (``tb/dse_tb_hold.svh``): entries A, B, A, B with hold
  set give no update; A, B, B changes at the second B; hold cleared and set between estimates; hold set and
  cleared, a TABLE entry and a threshold written at and next to their sampling edges; a TABLE entry rewritten
  while the block is disabled and then enabled (H1, case B); the first estimate after a core reset with hold
  written together with enable; a kernel write with a held pair; provisional estimates under DEFAULT_DOPPLER;
  and hold with a pending pair behind an update that kern_ready holds open.

The timed writes measure when the core performs a ring write: a disable write clears pilot_ready at the edge at
which it is performed. In the run on the release 1.1 RTL the write was performed 5 core edges after the node's
request in all four calibrations, and each write then landed on a known edge of the estimate pipeline, counted
from edge 0 of the Interface Specification, section 4.1, which the run takes from est_valid. The run printed the
outcomes below.
"applied" means the write changed the estimate in flight, "next" that it took effect from the next one.

::

   note: register writes performed 5 to 5 edges after the node's request
   note: hold set by performed edge: 8:applied 9:applied 10:   next
   note: hold cleared by performed edge: 8:applied 9:applied 10:   next
   note: TABLE write by performed edge: 6:applied 7:applied 8:applied 9:applied 10:   next 11:   next
   note: threshold write of group 0 by performed edge: 4:applied 5:applied 6:   next 7:   next 8:   next
   note: 124 estimates (1 skipped), 61 kernel updates, 2928 beats, 4066 pilots, 492 ring writes (3 retries), 3426 flits checked
   BENCH PASS

These are the sampling edges that the Interface Specification, section 7, states: hold and TABLE at edge 9,
the thresholds of group 0 at edge 5. A write performed exactly at its sampling edge is accepted either way by
the run, because a ring write's performed edge can move by one; here it applied. The thresholds of groups 1
and 2 (edges 6 and 7) and DEFAULT_DOPPLER (edge 8) are stated but not swept by the run.

2. Against the Release 1.0 RTL
==============================

The same testbench, built with the RTL of commit 172a439 (release 1.0), fails the run at the second estimate
of the case traffic, whose pair the hold rule keeps:

::

   BENCH FAIL hold: estimate 1 is 812569a0, expected 812531a0 under mask c0ffffff (cycle 36386, ring cycle 2467, time 24670000)

The other eleven runs pass unchanged on the release 1.1 RTL (``make bench``, run ``bench_11``, Testbench Build
Time in CI, section 5).

3. Probes of the New Logic
==========================

Sign-off's mutant check drew no mutant in the hold logic of ``rtl/dse_selector.sv``. Five hand-made changes
of that logic were therefore built with the testbench and run with ``+test=hold`` alone. They are probes of
the run's strength, not part of CI, and the design was not changed for them.

=====  =====================================================  ==============================================
Probe  Change in ``rtl/dse_selector.sv``                       Result
=====  =====================================================  ==============================================
M1     ``keep`` without ``previous_valid``                    fails at estimate 0
M2     ``previous_valid`` not cleared by the enable rise      fails at estimate 19, the first after a
                                                              restart with hold set (H1)
M3     ``previous_valid`` not cleared by core reset           passes
M4     ``previous_entry`` loaded only when the pair loads     fails at estimate 6
M5     the entry compared with the pair, not the previous     fails at estimate 6
       entry
=====  =====================================================  ==============================================

M3 survives because it is equivalent at the ports: after a core reset enable is 0, and no estimate can be
given before the rising edge of enable, which clears the bit. The clear by core reset only gives the bit a
defined value before that edge. No run can tell the two designs apart, so no test was added for it. All five
probes fail or pass in the case traffic; the directed part was reached only by the release 1.1 RTL and M3.
