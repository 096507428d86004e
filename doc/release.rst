Viviers-CCS releases
====================

Release 1.7 (not complete)
--------------------------

Release 1.7 mends two faults of the RTL, the stall monitor's scan
starvation count and the OLDEST_AGE register (review rows G1 and G2,
runs/2026-12-27-rtl-mend.rst), and seven faults of the flow that its new
layouts showed (review rows G5 to G11, runs/2026-12-27-scan-tail-vias.rst
and runs/2026-12-27-die-limit.rst). The locked limits, the constraints and
B1's change are those of release 1.6. ``make release`` on a clean clone of
commit ``f225c52``, with ``build/`` linked to an empty cache folder and 8
threads, rebuilt all six layouts, and its recorded ``make signoff`` gave:

.. code-block:: text

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check of the six, ``make handoff-compare`` with its listed
misses, both bad cases and ``make arc-timing`` passed in the same run.
``make release`` then runs ``signoff run --release`` on all six, one at a
time. A0's gave ``SIGNOFF PASS viviers_ccs: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``, with the record's 25
figures matched. The other five had not run when this work stopped, so
release 1.7 is not complete.
doc/status.rst gives the status of each configuration and the open items.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- A bank closes its completion input after exactly 30 dropped completions
  without a scan read (14 at 1024 slots), as the interface states. The
  stall monitor counts each completion from the bank's read stage and gives
  back those that the bank keeps.
- OLDEST_AGE reads the age of the oldest active step. The search starts
  after the step taken at the same edge, and the age is that of the step
  found, taken before its id can be used again.
- The ``stall`` run checks the exact flood rate and the reissue bound under
  a flood, and the ``errors`` run checks OLDEST_AGE against the oldest
  active step in report bursts and under steady intake. Each check fails
  on the RTL of release 1.6.
- Each scan chain ends on a flop that no SRAM output reaches, so every
  ``scan_out`` is known after reset (review row G5).
- Every extraction of the flow and the ECO stages counts the via
  resistance, as sign-off's does (review row G6), and a slew round grows a
  driver that the repair leaves over the limit on the extracted wires
  (review row G7).
- The clock tree stage splits a clock gate branch that no buffer size
  brings under the slew limit (review row G3), and a slew round that the
  router leaves open is routed again in a session of its own (review row
  G4).
- B1's patch gives each solver proof a fixed amount of work and stops on an
  undecided proof, so ``make b1`` builds the same layout on a loaded machine
  (review row G8).
- B0 takes one round of 808 sizes and swaps. C0 takes a round of 715
  moves with both corners in the session, and a second of 35 sizes with
  the slow corner alone, as sign-off times it (review row G9). C0's former
  SRAM round 2 and rounds 3 to 5 are kept in ``eco/unused``, because they
  changed no cell on the new B0 layout.
- Every floorplan takes the die limit of its configuration's locked limits
  and stops on a larger die, and the 1,024-slot derivative's core aims at
  48.2%, which keeps it at 358 rows and its die at 24,838 um2 of at most
  24,840 um2 (review row G10).
- A slew round resizes a driver that the timing repair marked
  do-not-touch, and the 1,024-slot derivative's rounds run the repair on
  the global-route estimate only where a pin over a limit is left after the
  resize (review row G11).
- The comparison's listed misses follow the new layouts: ``paddr[2]`` in A0,
  B0 and C0, ``scan_in[5]`` in the 1,024-slot derivative, and ``scan_in[3]``,
  ``[4]``, ``[6]`` and ``rpt_ready`` in the compact derivative.
- The interface specification states the measured issue rates with
  dependencies and every bench run's traffic, the reset assertion in step
  with its clock, the report choice time and the rules listed in its
  commit (runs/2026-12-27-interface-figures.rst).

Open in release 1.7
~~~~~~~~~~~~~~~~~~~

- The ``--release`` runs of B0, B1, C0 and both derivatives.
- C0 keeps 11.5 ps on its SRAM-launched paths in the flow's timer, against
  61.7 ps at sign-off in release 1.6 (doc/status.rst, "Risk of C0").
- The listed misses of the hand-off comparison above.
- The items of release 1.6 below stand.

Release 1.6
-----------

Release 1.6 adds B1, B0 with the core register LAST_TIMEOUT made by a
functional ECO on B0's routed database at 800 MHz, and compares the
hand-off views with flat timing at a second operating point. ``rtl/``,
``tb/`` and the released scripts of the other configurations are as in
release 1.5. B1's change stands as ``eco/b1_rtl.patch`` and
``eco/b1_tb.patch``, applied to copies in ``build/b1/src``. The final DEFs of
A0, B0, C0 and both derivatives are those of release 1.5 byte for byte: A0
``af154485...``, B0 ``9505e9b1...``, C0 ``2cb291ca...``, the 1,024-slot
derivative ``59d89133...`` and the compact derivative ``dc5b53e2...``. B1's
final DEF is ``b0dfde9b...``, the same as the working build's. All six come
from ``make release`` on a clean clone of commit ``3d1b992``, with
``build/`` linked to an empty cache folder and 8 threads, which took
15,115 s (4 h 11 min) while ``.ci/run`` ran twice beside it. All six gave SIGNOFF
PASS in the recorded runs and in the release runs. Inside the run, every
own check, ``make handoff-compare`` at both points on all six at both
corners and in both modes (with the derivatives' four listed misses of the
driven point), ``make arc-timing`` on all six, and the bad cases of both
passed as they must. ``signoff lock`` in the working checkout
gave LOCK PASS, and ``signoff/pending`` holds one row, the ``tool:`` row
``arc-timing``.

.. code-block:: text

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: every configuration passed, 15115 s

Only B1's rows of runs/signoff.csv are new, and the other rows are those
of release 1.5.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- LAST_TIMEOUT at 0x11C records the rail of the latest timeout that took
  effect, and ID reads 0x56434302 in B1 (doc/interface.rst). The rail is
  registered beside each bank's timeout count and reaches the APB core's
  read select in four registers (doc/plan.rst, "B1 functional ECO").
- ``make b1`` synthesizes the patched RTL with A0's script, finds the
  changed logic by function against B0's netlist
  (``scripts/eco_patch.py``), and applies it on B0's routed database with
  no B0 cell moved. The 34 new scan flops join their neighbours' leaf clock
  nets and chains. 259 cells were added, 153 removed and 15 resized, 0.67%
  of B0's instances against a bound of 1% (runs/2026-12-26-b1-eco.rst,
  review rows E1 to E14).
- ``signoff/viviers_ccs_b1.toml`` signs B1 off under B0's limits and
  modes, with ``equiv`` against the patched RTL as synthesized, and a
  ``[frozen]`` table against B0 that keeps the pins, their order, the
  outline, M8, M9 and the clock tree, with the new registers as the tree's
  only stated change.
- The B1 testbench ends the ``timeout`` run with the LAST_TIMEOUT cases and
  reads LAST_TIMEOUT in every counter check. It passes on the patched RTL
  and, inside sign-off, on B1's netlist.
- ``make handoff-compare`` also times every port with BUFx4 on every input
  and 4 fF on every output. Four scan inputs of the derivatives miss that
  point and are listed misses (review row H2,
  runs/2026-12-26-handoff-driven-point.rst).
- ``make ci`` lays B1's patched copies and runs the design and testbench
  checks on them.

Open in release 1.6
~~~~~~~~~~~~~~~~~~~

- The four listed misses of the driven point stay until a layout puts a
  port buffer at those pins.
- No testbench run aims a read of LAST_TIMEOUT at the cycle of an update.
- The sign-off command still times without the adders' CON to SN arc. A
  fresh check with this machine's OpenROAD gave the same ten ``STA-1212``
  warnings for each library, so the ``tool:`` row stays.
- The items of release 1.5 below stand.

Release 1.5
-----------

Release 1.5 makes the hand-off timing views agree with flat timing, puts
the compact derivative's descriptor and APB registers at their pins, and
shortens the README. Nothing under ``rtl/``, ``tb/`` or ``eco/`` changed,
the locked limits and the constraints' values are those of release 1.4,
and the final DEFs of A0, B0, C0 and the 1,024-slot derivative are those of
release 1.4 byte for byte: A0 ``af154485...``, B0 ``9505e9b1...``, C0
``2cb291ca...`` and the derivative ``59d89133...``. The compact
derivative's new final DEF is ``dc5b53e2...``. All five come from ``make
release`` on a clean clone of commit ``db6710a``, with ``build/`` linked to
an empty cache folder and 8 threads, which took 11,411 s (3 h 10 min) while ``.ci/run`` ran twice beside it. A0,
B0, C0 and both derivatives gave SIGNOFF PASS in the recorded runs and in
the release runs. Inside the run, every own check, ``make handoff-compare``
on all five at both corners and in both modes, ``make arc-timing`` on all
five, and the bad cases of both passed as they must. ``signoff lock`` in the
working checkout gave LOCK PASS, and ``signoff/pending`` holds one row, the
``tool:`` row ``arc-timing``.

.. code-block:: text

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: every configuration passed, 11411 s

``lock`` is not applicable inside the release, because the clean clone has
no locked limits beside it. Only the compact derivative's rows of
runs/signoff.csv changed.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's full and half adders have an arc from CON to SN, which the
  router's timer follows and the sign-off command's timer drops. The
  comparison's flat session now follows it, and each input check of the
  views that the arc changes is set from flat timing
  (``scripts/model_adder_arc.py``), because the model writer follows the
  arc's slews but not its paths (review row H1,
  runs/2026-12-26-handoff-arc.rst).
- Each corner has a shift-mode Liberty view beside the functional one, and
  ``make handoff-compare`` compares both modes at both corners. The views
  carry no check at ``rst_n`` and ``presetn``, and the integration notes
  give what the chip must check at those pins.
- ``make arc-timing`` times every final database flat with and without the
  arc at both corners and modes and fails on negative slack. It stands in
  for the sign-off timer, whose omission is the ``tool:`` row
  ``arc-timing`` in ``signoff/pending``. ``make arc-timing-bad`` shows it
  failing on a table from ``tests/cases``.
- ``make signoff``, and so ``make release``, runs ``handoff-compare``,
  ``handoff-compare-bad``, ``arc-timing-bad`` and ``arc-timing`` after the
  hand-off views, and fails when any of them fails.
- In the compact layout the descriptor port registers have a region under
  their pins, and the APB port registers and the reset synchronizers a
  strip on the west edge. The report's column starts east of it at 80%,
  with ten free rows above and below it (review row K6,
  runs/2026-12-26-compact-intake-apb.rst). ``make VARIANT=compact
  port-distance`` holds both groups' means to 20 um, and ``make
  compact-distance-bad`` shows the bound failing.
- The README is short again. The ECO round tables, C0's SRAM risk, the
  compact derivative's summary and the full list of what is not checked
  are in doc/status.rst.

Figures of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============================
Figure                         Compact derivative, 800 MHz
=============================  ==============================
Die                            207.522 x 85.59 um, 17,761.8 um2
Core utilization at sign-off   71.4% (9,089.0 um2 of cells)
Setup slack, SS                +56.0 ps
Hold slack, FF                 +9.3 ps
``presetn`` recovery           +103.4 ps
Descriptor and APB registers   9.0 and 9.5 um from their pins on average
SRAM-launched paths            worst +71.4 ps (flow's timer)
Static IR drop (estimate)      1.55% (VSS 1.55%, VDD 1.42%)
Power (estimate)               70.2 mW
Cells                          52,357 synthesized, 60,892 placed
SLVT share                     2.9%
Mutants                        30 of 30, 20 of 20 in control
Coverage                       99.07% lines, 98.75% branches
=============================  ==============================

The SRAM-launched figure is the flow's timer on the slow-corner parasitics
of a whole sign-off run on the same DEF
(runs/2026-12-26-compact-intake-apb.rst), and the ``presetn`` figure is
from that run's report. The others are the release run's.

Open in release 1.5
~~~~~~~~~~~~~~~~~~~

The sign-off command times without the adders' CON to SN arc, so its
setup slack at the ``issue*_ready`` ports is up to 27.6 ps optimistic, and
``make arc-timing`` stands in with the router's timer and extraction. The
compact layout keeps 71.4 ps on the SRAM-launched paths, below B0's 96 ps
and release 1.4's 98.7 ps, on the typical-only SRAM views. The reset ports
are not compared with flat timing. The limitations of the earlier releases
below still hold, except that ``make handoff-compare`` passes and the
compact descriptor and APB registers are at their pins.

Release 1.4
-----------

Release 1.4 adds the compact derivative, the 512-slot design laid out
fresh at 800 MHz in a die of 207.522 x 85.59 um (17,761.8 um2), 80% of
A0's, and releases all five configurations. Nothing under ``rtl/``,
``tb/`` or ``eco/`` changed, and the final DEFs of A0, B0, C0 and the
1,024-slot derivative are those of release 1.3 byte for byte: A0
``af154485...``, B0 ``9505e9b1...``, C0 ``2cb291ca...`` and the derivative
``59d89133...``. The compact derivative's final DEF is ``2d501e9f...``.
All five come from ``make release`` on a clean clone of commit
``c81a1c9``, with ``build/`` linked to an empty cache folder and 8 threads,
which took 11,263 s (3 h 8 min) while ``.ci/run`` ran twice beside it. A0, B0, C0 and both derivatives gave SIGNOFF PASS in
the recorded runs and in the release runs, and their own checks and
hand-off checks passed. ``signoff lock`` in the working checkout gave LOCK
PASS, and ``signoff/pending`` is empty.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make VARIANT=compact`` builds the compact derivative into
  ``build/compact`` from ``flow/settings_compact.mk`` and
  ``flow/settings_compact.tcl``, with ``signoff/viviers_ccs_compact.toml``,
  the locked ``signoff/viviers_ccs_compact.limits.toml`` and the bump plan
  ``flow/bump_plan_compact.json``. The plan's section on it derives the
  outline, densities, regions, pins and bumps (review rows K1 to K5).
- The floorplan stage stops on a die over its limit, and the pin stage on
  west pins that do not fit, where it fell back to a closer pitch before.
  The floorplan check holds both pin edges to their layer and pitch.
- ``make VARIANT=compact trial-route`` routes a placed design globally
  before the clock tree and fails on overflow, ``make route-usage`` gives
  each layer's usage by region, ``make unit-regions`` the placed area of
  each unit by region, and ``make stage-endpoints`` lists the endpoints of a
  placed or globally routed layout.
- ``make signoff`` and ``make release`` build A0 with its rounds and both
  derivatives side by side, and queue their whole sign-off runs on one
  lock. ``make ci`` adds the compact derivative's synthesis, placement,
  early sign-off and equivalence.

Figures of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============================
Figure                         Compact derivative, 800 MHz
=============================  ==============================
Die                            207.522 x 85.59 um, 17,761.8 um2
Core utilization at sign-off   71.4% (9,094.1 um2 of cells)
Setup slack, SS                +58.7 ps
Hold slack, FF                 +10.4 ps
SRAM-launched paths            worst +98.7 ps (flow's timer)
Static IR drop (estimate)      1.55% (VSS 1.55%, VDD 1.45%)
Power (estimate)               70.2 mW
Cells                          52,357 synthesized, 60,746 placed
SLVT share                     4.9%
Mutants                        30 of 30, 20 of 20 in control
Coverage                       99.07% lines, 98.75% branches
=============================  ==============================

The SRAM-launched figure is the flow's timer on the slow-corner parasitics
of the first whole sign-off run on the same DEF
(runs/2026-12-26-compact-first-pass.rst); the others are the release
run's.

Risk of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement kept 85.1 ps on the paths that start at an SRAM, 43 ps short
of the 128 ps that the plan asked for there. The routed layout keeps
98.7 ps on them in the flow's timer, 2.7 ps more than B0, on the
typical-only SRAM views. The C0 rounds estimated that the step table's
real slow-corner access could take 55 to 66 ps more than the derated view,
which would leave these paths at least 33 ps.

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` fails on every release at a few ports, by up to
3.2 ps of input hold in A0, B0, C0 and the 1,024-slot derivative and 4.4 ps
at six completion ports of the compact derivative. In the compact
derivative the descriptor and APB registers lie 74 and 117 um from their
pins on average, because the report's column holds the north-west corner;
their paths pass sign-off, and no check bounds the distance. The exact
step-age check judges 256 of its 259 ages at age 0. The sign-off ``rtl``
check notes that 7 to 9 compare points rest on 20,000 random cycles; the
project's own equivalence check covers the final netlists in full. The
limitations of the earlier releases below still hold.

Release 1.3
-----------

Release 1.3 signs off C0, the 900 MHz speed grade that release 1.2 left
open, and releases all four configurations again. Nothing under ``rtl/``,
``constraints/``, ``flow/`` or ``eco/`` changed, and the four final DEFs are
those of release 1.2 byte for byte: A0 ``af154485...``, B0
``9505e9b1...``, C0 ``2cb291ca...`` and the derivative ``59d89133...``. All
four come from ``make release`` on a clean clone of commit ``bab8d9f``, with
``build/`` linked to an empty cache folder and 8 threads, which took
11,116 s. A0, B0, C0 and the derivative gave SIGNOFF PASS in the
recorded runs and in the release runs, and their own checks and hand-off
checks passed. ``signoff lock`` in the working checkout gave LOCK PASS, and
``signoff/pending`` is empty.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The testbench's exact step-age check (``step_age_exact`` in
  ``tb/viviers_ccs_tb.sv``) times its register reads, takes the tick from
  the read length, narrows the tick edge's window by reads at stepped
  offsets, and bounds the window by what a judged read needs. It judged no
  age at 1111.1 ps before, and judges 259 at every period from 1298.7 to
  800 ps now. No other line of ``tb/`` changed
  (runs/2026-12-26-step-age-check.rst, review row S4).
- ``make bench-age-periods`` tabulates the check at five periods and both
  sizes, and ``make bench-age-copies`` shows it failing on two copies of
  the RTL whose step age is one tick off. Both are part of C0's own checks.
- C0's bench, coverage, mutant and gate-level checks are measured at
  1.1111 ns, and ``make release`` now fails if C0's release run fails.

Figures of C0
~~~~~~~~~~~~~

=============================  ==============================
Figure                         C0, 900 MHz
=============================  ==============================
Setup slack, SS                +26.4 ps
Hold slack, FF                 +6.3 ps
Flow's timer, SS               +16.9 ps (sign-off parasitics)
SRAM-launched paths            worst +61.7 ps, against 55 to 66 ps
SRAM-captured paths            worst +91.5 ps, against 20 ps
Static IR drop (estimate)      1.68% (VSS 1.68%, VDD 1.23%)
Power (estimate)               76.9 mW
Changed instances              2,438 of 63,306 (3.85%)
SLVT share                     5.9%
Mutants                        30 of 30, 20 of 20 in control
Coverage                       99.49% lines, 98.75% branches
=============================  ==============================

The SRAM path figures are those of the C0 rounds on the same DEF
(runs/2026-12-26-c0-rounds.rst); the others are the release run's.

Risk of C0
~~~~~~~~~~

The risk of release 1.2 stands: the SRAM views are typical only, and the
step table's real slow-corner access could take 55 to 66 ps more than the
derated view, against the +61.7 ps that C0 keeps on the paths that start at
an SRAM. A slow-corner view of the memory is needed before C0 is taken to
silicon.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

The exact step-age check judges 256 of its 259 ages at age 0, in the tick
of the step's acceptance; three reads a run judge ages of 2 and above.
``make handoff-compare`` failed on every release at a few ports, by up to
3.2 ps of input hold on the safe side, when it ran on release 1.2's views;
it was not run again on 1.3's, which come from the same databases. The sign-off ``rtl`` check notes
that 7 to 9 of 36,408 compare points (39,523 in the derivative) rest on
20,000 random cycles; the project's own equivalence check covers the final
netlists in full. The limitations of the earlier releases below still
hold.

Release 1.2
-----------

Release 1.2 adds C0, a 900 MHz speed grade of B0, to the three
configurations of release 1.1. C0 is the routed B0 database after five
timing ECO rounds at 1.1111 ns (``make c0``), with its own constraints
(``constraints/c0/``) and sign-off configuration
(``signoff/viviers_ccs_c0.toml``). A0, B0 and the derivative are unchanged:
their final DEFs are byte for byte those of release 1.1. All four come from
``make release`` on a clean clone of commit ``462e3c9``, with ``build/``
linked to an empty cache folder and 8 threads, which took 10,314 s.
A0, B0 and the derivative gave SIGNOFF PASS in the recorded runs and in the
release runs. ``signoff lock`` in the working checkout gave LOCK PASS.

**C0 is not signed off.** Its recorded run gave SIGNOFF OPEN: every check of
layout, timing (setup and hold at both corners, clocks, electrical),
power, IR drop, DRC, LVS, equivalence and the frozen A0 design passed at
1.1111 ns, and bench, coverage, mutants and gatesim stand open in
``signoff/pending``. All four fail on one run of the locked testbench,
``test=errors,seed=5``, whose exact step-age check must bracket a tick edge
between two APB reads within 156 core cycles; two reads take 162 core
cycles at 1111.1 ps. No fault of the design was found, and ``tb/`` is
locked for this speed grade, so the rows stand and C0's release run fails
on them (runs/2026-12-26-c0-rounds.rst).

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make c0`` runs five ECO rounds on the routed B0 database: round 1
  closes the 75 endpoints that fail at 1.1111 ns, and rounds 2 to 5 spend
  the allowance on the paths that start or end at an SRAM until no move
  pays. 2,438 of A0's 63,306 instances are changed in all, with B0's 60.
- C0 bounds the ``presetn`` wire by what its clear must do in the ``pclk``
  domain (5,000 ps from the ``pclk`` edge); A0, B0 and the derivative keep
  one ``clk`` period.
- ``make equiv-final`` proves the final netlists of A0 and the derivative
  equal to the RTL, and ``make equiv-c0`` every C0 round's netlist; all
  gave EQUIVALENT.
- ``make handoff`` builds C0's views in ``build/handoff/c0``, and
  ``make handoff-compare`` covers C0.

Figures of C0
~~~~~~~~~~~~~

=============================  ==============================
Figure                         C0, 900 MHz
=============================  ==============================
Setup slack, SS                +26.4 ps
Hold slack, FF                 +6.3 ps
Flow's timer, SS               +16.9 ps (sign-off parasitics)
SRAM-launched paths            worst +61.7 ps, against 55 to 66 ps
SRAM-captured paths            worst +91.5 ps, against 20 ps
Static IR drop (estimate)      1.68% (VSS 1.68%, VDD 1.23%)
Power (estimate)               76.9 mW
Changed instances              2,438 of 63,306 (3.85%)
SLVT share                     5.9%
=============================  ==============================

Risk of C0
~~~~~~~~~~

The SRAM views are typical only. The kit's cells slow by 1.35 to 1.40 times
from typical to the slow corner, so the step table's real access could take
55 to 66 ps more than the derated view. C0 keeps +61.7 ps on the paths
that start at an SRAM; a real slow access longer than that would fail its
selector loop at 900 MHz. A slow-corner view of the memory is needed before
C0 is taken to silicon.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

C0's bench, coverage, mutant and gate-level checks are open on the testbench
fault above, so its coverage and mutant scores at 1.1111 ns are not
measured. ``make handoff-compare`` fails on C0 at the same four ports as A0
and B0, on the safe side. The sign-off ``rtl`` check notes that 7 to 9 of
36,408 compare points (39,523 in the derivative) rest on 20,000 random
cycles; the project's own equivalence check covers the final netlists in
full. The limitations of release 1.1 still hold.

Release 1.1
-----------

Release 1.1 adds the 1,024-slot derivative to the two steppings of
release 1.0. The derivative is the same RTL with ``CHUNK_SLOTS = 1024``,
laid out with a floorplan of its own and signed off at 800 MHz. A0 and B0
are unchanged: their final DEFs and netlists are byte for byte those of
release 1.0. All three come from ``make release`` on a clean clone of
commit ``a633e64``, with ``build/`` linked to an empty cache folder and 8
threads, which gave SIGNOFF PASS for ``viviers_ccs``, ``viviers_ccs_b0``
and ``viviers_ccs_1024`` in the recorded runs and in the release runs
(runs/2026-12-25-d1024-closure.rst). ``signoff lock`` in the working
checkout gave LOCK PASS.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's layout holds each rail's port registers, and the
  report's output registers, under their pins during global placement,
  and repairs slew in up to three rounds on its extracted routes.
- Its outline is a locked goal, a die of at most 24,840 um2.
- ``make handoff`` builds the derivative's views in ``build/handoff/d1024``,
  and ``make handoff-compare`` compares every release's Liberty views with
  its flat timing.
- The testbench's latency run keeps its receives off the enabled rail, and
  its timeout run fills the reissue queue. The loaded part of the reissue
  bound in the interface specification is tighter.
- ``make bench-latency-seeds`` and ``make reissue-copies`` run the latency
  seed sweep and the two altered copies of the stall monitor.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============================
Figure                         Derivative, 800 MHz
=============================  ==============================
Setup slack, SS                +67.9 ps
Hold slack, FF                 +9.8 ps
Static IR drop (estimate)      1.22% (8.5 mV)
Power (estimate)               71.2 mW
Die                            245.97 x 100.98 um, 24,838 um2
Cells                          60,624 synthesized, 70,395 placed
SLVT share                     4.7%
Mutants                        30 of 30, 20 of 20 in control
Coverage                       99.07% lines, 98.75% branches
=============================  ==============================

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The Liberty views of every release ask up to 3.1 ps (3.2 ps in the
derivative) more input hold than flat timing at a few completion and
descriptor ports, and ``make handoff-compare`` fails on them. Their reset
ports are not compared. The every-fourth-sweep copy of the stall monitor
is caught at 512 slots in 2 of the 8 parking rounds of ``test=timeout``
only, and ``test=random`` catches neither copy. In A0 and B0 the issue and
completion-port registers of some rails stay away from their pins. The
limitations of release 1.0 below still hold, and the derivative's DRC
ran on 55 of its 275 windows.

Release 1.0
-----------

Release 1.0 delivers the Viviers-CCS block in two steppings from one
repository. A0 is the flat ASAP7 layout of the frozen RTL, signed off at
770 MHz. B0 is the same routed database after one timing ECO round, signed
off at 800 MHz. Both come from ``make release`` on a clean clone of commit
``e04032e``, which gave SIGNOFF PASS for ``viviers_ccs`` and
``viviers_ccs_b0`` in the recorded runs and in the release runs.

Contents
~~~~~~~~

=====================  =======================================================
Item                   Where
=====================  =======================================================
RTL                    ``rtl/``, frozen at commit ``72d21c2``, 512 chunk slots
Testbench              ``tb/``, twelve runs, with the SRAM models in
                       ``tb/macros/``
Constraints            ``constraints/`` by clock and interface, with the
                       functional and scan shift modes, and ``constraints/b0/``
                       for the 1.25 ns period
Flow                   ``flow/`` for A0 to GDS, ``eco/`` for the B0 round
Sign-off               ``signoff/viviers_ccs.toml``,
                       ``signoff/viviers_ccs_b0.toml`` and the locked limits
Hand-off views         ``make handoff`` writes, for each stepping, GDS, LEF,
                       netlist with scan, Liberty and SPEF for the slow and
                       fast corners, and SDC for the functional and shift
                       modes
Records                ``runs/``, with the figures of the release run in
                       ``runs/signoff.csv``
=====================  =======================================================

Figures
~~~~~~~

=============================  ================  ================
Figure                         A0, 770 MHz       B0, 800 MHz
=============================  ================  ================
Setup slack, SS                +106.1 ps         +96.0 ps
Hold slack, FF                 +8.4 ps           +8.4 ps
Static IR drop (estimate)      1.50%             1.54%
Power (estimate)               68.1 mW           70.1 mW
Changed instances              frozen start      60 (0.09%)
SLVT share                     3.8%              3.9%
=============================  ================  ================

Known limitations
~~~~~~~~~~~~~~~~~

The SRAM views are typical only and their layouts are empty outlines, so
every timing, power and drop figure that touches them is an estimate and
the chip must replace them with the memory views. The IR figure holds under
the bump plan of the integration notes, which the package must provide.
The DRC deck ran on a sample of 48 of the die's 240 windows. Four cases of
the design review rest on the transport engine's obligations, which the
block cannot check. The issue and completion-port registers of some rails
are placed away from their pins, which costs margin on the port paths but
meets timing in both steppings.
