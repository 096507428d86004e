Mended RTL: the scan starvation count and OLDEST_AGE, every configuration laid out again
=======================================================================================

Two faults of the released RTL were mended in commit ``42e3490`` (review
rows G1 and G2), and every configuration was laid out again from the mended
RTL: A0 from synthesis, B0 by its timing round on the new A0, C0 by its
rounds on the new B0, B1 by its functional ECO on the new B0, and both
derivatives from synthesis. The flow's figures below come from the working
build at commit ``d1d86d6``, and the sign-off figures from the release clone
of ``1dc7777`` or from ``--only`` runs on the working build's layouts, as
each line says. Figures that touch an SRAM rest on its typical-only view
and are estimates.

The faults and the fixes
------------------------

The stall monitor counted a dropped completion when ``read_wasted``
arrived, three edges after the read port chose the completion, and a bank
closed its completion input only once that count reached the limit. Under a
flood of dropped completions three more were then already in the bank's
pipeline, and the scan read lost one of them and counted two against the
next period: 31 taken for each skipped cycle (15 at 1024 slots), 33 after an
idle start, and a sweep of 64 x 32 = 2,048 cycles. The count now takes each
completion from the bank's read stage (``read_completion``) and gives back
each one that the bank keeps two edges later, and completions read before a
scan read are left out of the new period. An assertion holds the count
within the limit.

``ccs_report`` started the search for the oldest active step at the id of
the step taken at the same edge, so that step was found for a cycle after
every handshake, and it aged the id that the search had found two cycles
earlier, writing 0 once that step's report had been taken. The search mask
now leaves out the step taken at the edge, and the age takes the found
step's tick one cycle after the search, before a new step can reuse the id,
against the tick count of the search cycle. The pick masks keep their lag.

The testbench
-------------

The ``stall`` run ends with two cases and the ``errors`` run with one. Each
failed on the RTL before ``42e3490`` at 512 and 1024 slots and passes on it.

=============================================  ===============================  ===============================
Case                                           Before the fix                   After the fix
=============================================  ===============================  ===============================
Flood of one bank, taken in 992 cycles (512)   961, expected 960                960
Flood of one bank, taken in 960 cycles (1024)  900, expected 896                896
Reissue under a flood, edges (bound), 512      2,095 (2,045)                    2,028
Reissue under a flood, edges (bound), 1024     2,079 (1,965)                    1,948
OLDEST_AGE in report bursts and steady intake  11 reads off (10 at 1024),       every read within the window
                                               first: 0 ticks against 322
=============================================  ===============================  ===============================

The altered copies of ``make bench-age-copies`` now alter the new age line.

The layouts
-----------

=============================  ===========================================  =========================
Configuration                  Flow                                         Flow's timer, final
=============================  ===========================================  =========================
A0, 1298.7 ps                  53,970 cells after synthesis (52,760 at      +61.0 ps setup,
                               release 1.6), 63,443 placed                  +10.3 ps hold
B0, 1250 ps                    round 1 changed 636 cells (60 at release     +87.2 ps, +10.3 ps
                               1.6), from +12.3 ps
C0, 1111.1 ps                  round 1 changed 966 cells from -46.8 ps      +10.7 ps, +10.3 ps
                               (783 failing endpoints), round 2 57 cells
B1, 1250 ps                    273 cells added, 151 removed, 6 resized      +77.1 ps, +10.3 ps
1,024-slot derivative          60,483 cells after synthesis; first slew     +5.9 ps, +10.0 ps
                               round routed again
Compact derivative             53,746 cells after synthesis                 +11.3 ps, +10.8 ps
=============================  ===========================================  =========================

Two stages failed on the new placements and were mended in the flow.

Clock tree (review row G3)
   Cause: the tree builder hung the clock gates of the intake, the report
   queue and rails 0 and 7 on one leaf buffer whose net spans 130 um, and
   upsizing it to BUFx24 left ``clock: slew 76.0 ps at
   u_intake.u_first_gate.u_cell/CLK`` against the 60 ps limit. Fix: such a
   branch is split by the cluster diameter, the group nearest the driver
   stays on it and the far group gets a buffer of the same size at its
   centre from the same feed net (``clock: clknet_leaf_0_clk split into 2
   gate branches for 86.1 ps``). Moving the driver to its group as well was
   tried first and left ``u_intake.skid_q[123]`` 30.6 ps from the port
   registers' mean after routing, over the 30 ps window. With the driver
   kept, the final layout reads ``clock: 11473 clock pins, worst slew 50.9
   ps`` and ``clock: 3946 port registers, mean arrival 266.6 ps, farthest
   22.8 ps off``.

Slew round of the 1,024-slot derivative (review row G4)
   Cause: the first slew round changed 29 cells and routed 87 nets again,
   and the router ended with ``177 violations are left after 4 rounds; this
   call does not close the route``, most over bank 4's SRAM. Two further
   calls in the same session left 271 and 225. Fix: a round left open is
   routed once more in a session of its own from its failed database, which
   closed it: ``route: 0 routing violations, 0 antenna violations after
   routing again``. The second session took about 12 minutes.

C0's rounds 3 to 5 changed no cell on the new B0 layout, and round 5's DEF
and netlist were round 2's byte for byte, so C0 now runs rounds 1 and 2 and
the other three scripts are kept in ``eco/unused``.

Sign-off
--------

``make release`` started at 11:14 on a clean clone of ``1dc7777`` and built
all six layouts. A0, B0, C0 and both derivatives came out byte for byte as
in the working build (final DEFs ``8850b9e3...``, ``4cac82aa...``,
``a3d21e89...``, ``2c313b78...`` and ``012ca3e7...``). B1 did not: the
working build's patch left 4 solver proofs undecided while the machine was
loaded and counted them as changed, the clone's left none, and the two
patches reuse 187 and 183 nets, so the B1 layouts differ (``35f9740b...``
and ``61d22f58...``) with the same cell counts and flow timing.

The run then went wrong in three ways. A ``pkill -f "make handoff"`` aimed
at a working-build job also matched the shell of the clone's ``make
signoff`` recipe, so the top-level make stopped after 1,063 s while its
sub-make went on with the recorded runs. A0's recorded run took 99 minutes,
47 of them in the timing check's audit of every port, so the six whole
runs could not fit the session, and the waiting runs of both derivatives,
C0 and B1 were stopped to give B0 the lock. B0's first recorded run was then
killed by the kernel's out-of-memory killer (11.5 GB) while ``.ci/run`` and
two ``--only`` runs shared the machine, and it was started again alone.

::

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``--only slack,electrical`` on the working build's layouts:

::

   B1:      PASS  slack 42 of 42, setup +77.1 ps, hold +7.7 ps; electrical 13 of 13
   C0:      fail setup/func/SS: -0.004574 ns (at least 0), cmpl1_data[2] to g_port[1].u_port.skid_q[36]$_SDFFE_PP0P_/D; 5 of 23984 endpoints miss
   compact: PASS  slack 42 of 42, setup +12.6 ps, hold +9.8 ps
            fail slew/func/SS: 1 pins over; worst hold12116/A 0.3485 ns (at most 0.32)

On C0 the flow's timer reads +2.8 ps on that path with sign-off's
parasitics, and -0.5 ps into ``u_report.oldest_age_q[11]``, the new age
path. A trial round 3 (sizes, swaps and buffers aimed at 25 ps at 5% of
area for 1% of period) changed 392 cells and left ``-0.001882 ns,
cmpl1_data[1] to g_port[1].u_port.skid_q[36]``, 2 endpoints, at sign-off,
and the same at 20% changed 396. Neither was taken into the build.

The own checks that ran in the clone pass, except the four-state reset
check of the final netlists of A0, B0 and B1 (``xprop: FAIL, 3288 samples
with an unknown control output``, all ``scan_out[3]``). Chain 3 now ends on
``u_issue.payload_record_q[26]``, which takes the reset but then loads the
step table's read data in every cycle, and the four-state simulation leaves
that data unknown. A rule that ends each chain on a flop named as reset by
synthesis does not help, because that flop is one. The equivalence checks
of A0, B0, B1 (in the clone) and of C0's rounds and the 1,024-slot
derivative (working build) are EQUIVALENT. The hand-off comparison and the
arc timing, on the working build's views, pass for all six, the compact
derivative with its four listed misses.

What failed or went unchecked
-----------------------------

* Release 1.7 is not complete: B1, C0 and both derivatives have no whole
  run, no configuration has a ``--release`` run, and C0's setup, the
  compact derivative's slew pin and the four-state reset check are open.
* C0's SRAM-launched paths keep less margin than at release 1.6: after round
  2 the flow's timer reads ``worst 14.8 ps, 1328 below 200 ps, 235 below 66
  ps``, against the 55 to 66 ps that the memory's slow-corner access could
  take (review row S2). The buffer and mixed repairs of rounds 3 to 5 found
  no move that paid at their prices on this layout, and no new round was
  tried.
* The 1,024-slot derivative's second routing session closed the route in
  this run, and nothing bounds the number of sessions that another layout
  could need. A round that a second session does not close fails.
* The reissue bound under a flood has 17 cycles to spare at both sizes, and
  its case depends on the scan position after a core reset, which the
  interface does not state. Its self-checks fail if that timing moves.
* The OLDEST_AGE window covers the whole read, so it is looser than eight
  cycles before the sampling edge, and the steady-intake fault was caught
  by 6 to 9 of 15 reads.
