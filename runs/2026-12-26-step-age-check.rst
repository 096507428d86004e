The exact step-age check at every clock ratio
=============================================

Fault
-----

The release run of C0 (release 1.2) failed ``test=errors,seed=5`` at
1111.1 ps, and the sign-off ``bench``, ``coverage``, ``mutants`` and
``gatesim`` checks failed with it. The failing part is the testbench's exact
step-age check, ``step_age_exact`` in ``tb/viviers_ccs_tb.sv``. It ran at a
fixed tick of 256 core cycles (PRESCALE 255) and found a tick edge by reading
OLDEST_AGE back to back until the age changed: the edge lies between the
start of the last read that showed the old age and the end of the first read
that showed the new one. It then allowed that window at most
``AGE_TICK - 100`` = 156 cycles, and judged only the reads whose age no
placement of the edge inside the window could change.

A core-register read crosses into the ``pclk`` domain and takes about nine
``pclk`` cycles, so its length in core cycles follows the ratio of the two
clocks: 70 at 1298.7 ps, 72 at 1250 ps, 81 at 1111.1 ps. The window is two
reads long, 162 cycles at C0's period, and the run stopped with "tick edge
found only within 162 cycles" and "only 0 step ages could be judged
exactly". A wider bound alone would not have helped: each step is taken 24
cycles after the window and read at once, so the window, the step's offset
and acceptance and one whole read must fit inside one tick, and at 81 cycles
a read that is two reads' window, 24 cycles and a third read long no longer
fits 256 cycles. The 156-cycle bound held a read of about 70 cycles, which
is the ratio of A0 and B0. No fault of the design was found: every read
that the old check judged at A0's and B0's periods matched.

Fix
---

Commit ``fe29ede`` changes ``step_age_exact``, ``edges_between`` and their
constants, and no other line of ``tb/``:

* The check times eight reads of OLDEST_AGE before it sets PRESCALE, and
  takes the longest as the read length.
* The tick follows from the read length: the narrowed window (one read and
  8 cycles), one judged read, the 24-cycle step offset, 16 cycles for the
  step's acceptance and the 2 cycles of slack on each side of the window
  that the judgment sweeps. The tick stays 256 cycles, as before, while
  that sum fits, and is rounded up to 32 cycles above it. PRESCALE's 16 bits
  hold any tick up to 65,536 cycles, and a longer one is an error.
* The window is narrowed by reads started at stepped offsets in later ticks.
  A read that starts inside the window, k ticks later, and shows the old age
  plus k started before the edge, which moves the window's start to it. One
  that shows the new age plus k ended after the edge, which moves the
  window's end to it. Each read halves what is left above one read's length;
  the narrowing stops when the window is at most 8 cycles longer than a read,
  or after 8 reads.
* The bound on the window is what a judged read needs: the tick less the
  read, the step offset, the acceptance allowance and the two slacks. The
  comment above it gives that reason. A wider window is an error.
* The first step's age is read at the step offset of a later tick, and the
  last step of each pass is read two ticks after it was taken, at the same
  offset. Before, these reads fell at half a tick and a tick and a half,
  where the window usually left them unjudged. Now all three are judged,
  with ages 2 and above. The 256 step reads are taken in the tick of
  acceptance and judge age 0.
* The floor of ``2 * STEPS`` exactly judged ages stays, and every id is
  still taken once in an odd and once in an even tick.

Before and after
----------------

``make bench-age-periods`` (``scripts/bench_variants.py periods``) builds
the bench at 512 and 1,024 slots and runs ``test=errors,seed=5`` at each
period. The "before" rows ran the same mode on a copy of release 1.2's
checkout (commit ``4f24b4c``); that bench prints no read length, so the
read column gives the length that the corrected check timed at the same
period. The "after" rows are from ``make bench-age-periods`` at commit
``bab8d9f`` in the working checkout; the release 1.3 run below gave the
same table. 1000 ps and 800 ps are no targets:
they show that the check has room beyond C0, and 800 ps that the tick
lengthens when two reads no longer fit 256 cycles.

==========  ======  =====  =====  ============  ========  ======  ==========
Period ps   Slots   Read   Tick   Window        Bound     Exact   Verdict
==========  ======  =====  =====  ============  ========  ======  ==========
**Before**
1298.7      512     70     256    139           156       256     PASS
1250        512     72     256    144           156       256     PASS
1111.1      512     81     256    162           156       0       FAIL
1000        512     90     256    173           156       0       FAIL
800         512     113    256    218           156       0       FAIL
1298.7      1,024   70     256    139           156       256     PASS
1250        1,024   72     256    144           156       256     PASS
1111.1      1,024   81     256    159           156       0       FAIL
1000        1,024   90     256    173           156       0       FAIL
800         1,024   113    256    218           156       0       FAIL
**After**
1298.7      512     70     256    138 to 74     142       259     PASS
1250        512     72     256    144 to 73     140       259     PASS
1111.1      512     81     256    162 to 87     131       259     PASS
1000        512     90     256    173 to 98     122       259     PASS
800         512     113    288    223 to 119    131       259     PASS
1298.7      1,024   70     256    138 to 76     142       259     PASS
1250        1,024   72     256    144 to 73     140       259     PASS
1111.1      1,024   81     256    162 to 87     131       259     PASS
1000        1,024   90     256    173 to 98     122       259     PASS
800         1,024   113    288    224 to 119    131       259     PASS
==========  ======  =====  =====  ============  ========  ======  ==========

The simulator steps in 1 ps, so each half period is rounded: the runs
named 1111.1 ps apply 1112 ps and those named 1298.7 ps 1298 ps, as the
sign-off ``bench`` check reports for its own runs ("the runs applied
1.112 ns"). Read and window are in core cycles; the window is the one found by back-to-
back reads and, after the fix, the one left by 3 to 5 narrowing reads. The
floor is ``2 * STEPS`` = 256 exact ages. The timed reads and narrowing
reads add about 1,100 cycles to the run (77,170 cycles at
1298.7 ps against 76,091 before), well inside the test's 150,000-cycle
watchdog.

Seen to fail
------------

``make bench-age-copies`` applies two patches from ``tests/cases/`` to a
copy of ``rtl/`` in a scratch folder and runs ``test=errors,seed=5`` on each
at 1111.1 ps with 512 slots. A copy counts as caught only if its run fails
and its log holds an OLDEST_AGE misread. Both were caught, at commit
``bab8d9f``:

* ``age_one_tick_high.patch`` (OLDEST_AGE one tick high): BENCH FAIL, 259
  errors, the first "OLDEST_AGE reads 5 ticks, expected 4 (first step)".
* ``age_one_tick_low.patch`` (one tick low above age 0): BENCH FAIL, 3
  errors, the first "OLDEST_AGE reads 4 ticks, expected 5 (first step)".
  The three are the first step's read and the two reads two ticks after
  a step, which the fix added; the step reads judge age 0 and pass.

Mutants
-------

At A0's period the sign-off mutant run of release 1.2 listed one mutant
caught first by ``test=errors,seed=5``: number 24, bit 0 of
``u_report.accept_tick_q`` stuck at 0 (number 25 in the derivative's draw).
The mutant table names one run for each caught mutant, so it does not show
whether other mutants fail ``errors`` as well. With the
corrected bench, ``signoff run --only bench,coverage,mutants`` in the
working checkout at ``bab8d9f`` caught number 24 again with
``test=errors,seed=5`` at A0's period and number 25 in the derivative, and
``--only bench,coverage,mutants,gatesim`` on C0 caught number 24 with the
same run at 1111.1 ps. Those runs gave:

=============  ==========  ===================  ======================  ==================
Configuration  Bench       Coverage             Mutants                 Gate-level
=============  ==========  ===================  ======================  ==================
A0             16 of 16    99.1% / 98.7%        30 of 30, 20 of 20      not run
C0             16 of 16    99.5% / 98.7%        30 of 30, 20 of 20      24 of 24
Derivative     16 of 16    99.1% / 98.7%        30 of 30, 20 of 20      not run
=============  ==========  ===================  ======================  ==================

Coverage is lines / branches. The release 1.3 run in doc/release.rst gives
the whole runs of all four configurations.

Release 1.3
-----------

``make release`` ran on a clean clone of ``bab8d9f`` with ``build/`` linked
to an empty cache folder and ``FLOW_THREADS=8``, and exited 0 after
11,116 s. It rebuilt A0, the B0 round, the five C0 rounds and the
derivative from synthesis; the final DEFs have release 1.2's SHA-256 sums
(``af154485...``, ``9505e9b1...``, ``2cb291ca...``, ``59d89133...``). The
verdict lines, recorded runs first:

.. code-block:: text

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

C0's recorded run, from its report:

.. code-block:: text

   bench clock/clk     period_ns is 1.1111; the runs applied 1.112 ns
   bench               run/test=errors,seed=5: BENCH PASS (16 of 16 items passed)
   coverage lines      99.492 % (at least 90), 1175 of 1181 covered
   coverage branches   98.747 % (at least 90), 394 of 399 covered
   mutants all         100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control     100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   gatesim             24 of 24 items passed
   setup_slack_ns 0.026359, hold_slack_ns 0.006255, power_mw 76.91, ir_drop_pct 1.68

C0's own checks in the same run passed, ``make bench-age-periods`` and
``make bench-age-copies`` among them, with the figures of the tables above.
The recorded runs wrote ``runs/signoff.csv`` again with the content it
already had, so that file is unchanged. ``signoff lock`` in the working
checkout gave LOCK PASS after the run. ``.ci/run`` passed with an empty
``HOME`` on a clean clone of ``b9b017e`` in 446 s, beside the release run.

What was not checked
--------------------

* The 256 step reads judge age 0, the tick in which each step was taken;
  only three reads a run judge ages above zero (the first step at 4 to 5,
  and two reads at 2). An age wrong only at larger values or only for some
  ids would be caught by the three reads, or by the ``errors`` run's
  withheld-receive check within 2 ticks, or not at all.
* The read length is timed on eight reads before the tick is set. A later
  read that runs longer leaves its age unjudged rather than misjudged, since
  each judgment uses the read's own start and end, and the floor of 256
  then fails the run.
* The other ``errors`` seeds and the other tests were not run at 1000 or
  800 ps. The probes ran ``test=errors,seed=5`` alone and are no target.
* The old check was not run on the two bad copies, so whether it would have
  caught them is not known.
* ``make handoff-compare`` was not run on release 1.3's views.
