The die limit in every floorplan, and release 1.7
==================================================

The 1,024-slot derivative's whole run at ``256183c`` failed the locked goal
``die_area_um2``: 24,976 um2 against at most 24,840 um2 (review row G10).
This record gives the cause, the floorplan fix, the derivative's new
layout, the faults that its slew rounds met on the way (review row G11),
and the release run from a clean clone. The flow's figures come from the
working build; the sign-off figures from the release run, on a clean clone
of the commit named with them. Figures that touch an SRAM rest on its
typical-only view and are estimates.

Cause
-----

Only the compact derivative's settings set ``die_area_limit``. The
settings that A0's size and the derivative use left it at 0, so their
floorplans sized the core from the starting utilization alone. The mended
RTL of ``42e3490`` synthesizes to 60,473 cells in 8,288.8 um2 at 1,024
slots (macros 2,969.5 um2). At 48% that rounded to 359 rows, a core of
242.35 x 96.93 um and a die of 246.67 x 101.25 um, and nothing judged the
die before the whole run's goals.

Fix
---

- Every floorplan reads the maximum of the goal on ``die_area_um2`` from
  its configuration's locked limits (``DIE_LIMITS`` in the size's make
  settings) and stops with an error on a larger die or on limits without
  that goal. ``die_area_limit`` is gone from the settings.
- ``scripts/check_floorplan.py`` takes the same file (``--limits``) and
  holds every layout to it, in CI and in every configuration's own checks.
  ``scripts/check_targets.py`` passes it on. Its first whole run stopped
  on that: ``targets: floorplan check exited with 2: FAIL``.
- The derivative aims at 48.2% (``flow/settings_1024.tcl``). A 2.5:1 core
  of 358 rows, 241.65 x 96.66 um, gives a die of 245.97 x 100.98 um,
  24,838.1 um2, and the cells and macros fill 48.2% of it, within the
  floorplan check's half point of the required 48%. This is the outline of
  the derivative's first full pass, from which the limit was set.
- ``make die-limit-bad``, in CI, must see the floorplan stop on a limit
  below A0's die and on limits without the goal, and the floorplan check
  fail on A0's placed layout under the low limit::

     Error: floorplan.tcl, 62 floorplan: die 232.470 x 95.580 um is 22219.5 um2, over the limit of 22000.0 um2 in tests/cases/die_limit_low.limits.toml
     Error: floorplan.tcl, 55 floorplan: tests/cases/die_limit_none.limits.toml has no maximum for die_area_um2
     FAIL: die 22219.5 um2, limit 22000 um2

A0's floorplan DEF and database and its final DEF (``d1552297...``) are
unchanged by the fix, and so is the compact derivative's final DEF
(``c114345e...``).

The derivative's slew rounds
----------------------------

The new outline's route met every limit on the global-route estimate, and
81 pins over the 320 ps slew limit on the extracted wires, all between
x = 100 and 160 um and below y = 60 um, around the east end of the step
tables and bank 4. The layout at the old outline had none. Four attempts:

============================================  ==========================================================
Slew rounds                                   Result
============================================  ==========================================================
As before                                     round 1 stopped: ``ODB-0368 Attempt to change master of
                                              dont_touch instance rebuffer1848``
Do-not-touch drivers passed over              round 1: 85 cells changed, 5 pins left; round 2: 57
                                              routing violations, 50 after routing again
Do-not-touch lifted for the resize            round 1: 85 cells changed, 1 pin left (``hold14483/A``,
                                              340.5 ps); round 2: 71 routing violations, 71 after
                                              routing again
Estimate repair only where a pin is left      round 1: 27 drivers grown, 96 nets routed again, 0
                                              routing violations, 0 pins left; rounds 2 and 3: nothing
                                              to do
============================================  ==========================================================

- The timing repair marks the buffers that it adds do-not-touch (in the
  routed database, ``rebuffer1848`` and the other ``rebuffer`` cells read
  by a scratch session carry the mark), and the resize of such a driver was
  refused. The round now lifts the mark for
  the resize to a larger cell of the same function and sets it again.
- Nearly all of round 2's routing violations were M6 shorts at the west
  edge of bank 4, x = 135 to 140 um, y = 0 to 10 um, where M6 is the only
  free horizontal layer over the macro row. Round 2 had one pin over the
  limit on the extracted wires, but ``repair_design``, which judges every
  net by its global-route estimate, found 8, resized 6 cells and inserted 4
  buffers on nets across the banks. The derivative's settings now set
  ``slew_estimate_repair 0``: a round runs ``repair_design`` only when a
  pin over a limit is left after the resize, or on a capacitance violation.
  Every other configuration keeps it at 1, and their rounds are unchanged.

The derivative's layout (working build at ``f225c52``):

==================================  ==========================================
Stage                               Flow's timer (slow corner), cells
==================================  ==========================================
Global placement                    -113.2 ps
Placement                           +73.9 ps
Clock tree                          +46.7 ps, hold -16.6 ps
Repair                              +54.8 ps, hold +9.6 ps, 69,905 cells
Global route                        +53.0 ps, hold +10.1 ps, no overflow
Detailed route                      0 violations, 0 antenna violations
Slew round 1                        27 drivers grown, 0 pins left
Final                               +70.7 ps, hold +10.0 ps, 71,382 cells
==================================  ==========================================

On this layout in the working build:

- ``signoff run signoff/viviers_ccs_1024.toml --only slack,electrical``:
  setup +68.9 ps, hold +9.8 ps, both groups pass.
- ``make own-checks-1024``: scan shift on every chain, four-state reset
  of the RTL and the final netlist, targets (SLVT 5.4%), floorplan (die
  24,838.1 um2, starting utilization 48.2%), bump plan and the final
  netlist's equivalence (EQUIVALENT) pass.
- ``make handoff-1024 handoff-compare-1024``: the views read ``paddr[3]``
  within 2 ps at every corner and mode, so the listed miss of the old
  layout failed the comparison, and ``scan_in[5]`` misses by 6.2 to 6.8 ps
  at the driven point. Its port wire to the first buffer is 20.2 fF and
  2.0 kOhm, the case of the compact derivative's scan inputs, and it is now
  the derivative's listed miss. The worst group differences are 0.71 ps
  (bare) and 0.91 ps (driven).
- ``make arc-timing-1024``: met with the adders' arc at every corner and
  mode. A first try ran before the views were written again, on the old
  views with the new netlist, and failed (hold -8.37 ps); the comparison
  and the arc timing read the views as they stand and do not rebuild them.

Release run
-----------

``make release`` on a clean clone of ``f225c52`` at
/var/cache/viviers-release, with ``build/`` linked to an empty cache folder
and ``FLOW_THREADS=8``, started at 23:25 UTC. Its ``make signoff`` built the
six layouts three at a time and ran the whole sign-off runs with
``--record`` one at a time on the lock, each followed by the configuration's
own checks:

::

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s      (1,024-slot derivative, die 24,838.05 um2)

Each whole run took 26 to 42 minutes on the lock, the mutant check alone
up to 1,388 s. Every own check of the six passed, and ``c0-flow-timing``
reads no negative setup slack on C0. ``lock`` is not applicable in the
clone, which has no locked limits beside it; ``signoff lock`` in the
working checkout gave LOCK PASS.

========================  ==========  ==========  ========  =========  ===============  ===========
Configuration             Setup       Hold        IR drop   Power      Lines, branches  Die (um2)
========================  ==========  ==========  ========  =========  ===============  ===========
A0, 1298.7 ps             +55.2 ps    +9.8 ps     1.49%     68.0 mW    99.5%, 99.0%     22,219.5
B0, 1250 ps               +85.2 ps    +9.5 ps     1.54%     70.0 mW    99.1%, 98.7%     22,219.5
B1, 1250 ps               +85.9 ps    +9.5 ps     1.54%     70.1 mW    99.7%, 99.3%     22,219.5
C0, 1111.1 ps             +8.4 ps     +10.0 ps    1.68%     76.7 mW    99.5%, 98.7%     22,219.5
1,024-slot, 1250 ps       +68.9 ps    +9.8 ps     1.02%     71.1 mW    99.1%, 98.7%     24,838.1
Compact, 1250 ps          +62.2 ps    +9.7 ps     1.55%     70.1 mW    99.1%, 98.7%     17,761.8
========================  ==========  ==========  ========  =========  ===============  ===========

Every run caught 30 of 30 mutants and 20 of 20 in control. The IR drop and
power figures are estimates, because the SRAM views are typical only. The
clean clone's final DEFs equal the working build's byte for byte: A0
``d1552297...``, B0 ``4c3fdf6c...``, B1 ``0c9948ab...``, C0
``da479181...``, the 1,024-slot derivative ``4edf7cfd...`` and the compact
derivative ``c114345e...``. A0, B0, B1 and C0 keep the layouts of their
earlier whole runs, and their figures are those runs' to the last digit;
runs/signoff.csv changes only in the derivatives' rows.

The hand-off stage of the same run then wrote the views of all six, and
``make handoff-compare`` passed on each, A0, B0 and C0 with ``paddr[2]``
listed, B1 with no listed miss, the 1,024-slot derivative with
``scan_in[5]`` and the compact derivative with its four. Both bad cases
failed as they must, and ``make arc-timing`` passed on all six. ``make
signoff`` thus ended with every part passing at 03:37 UTC, after 4 h 12 min.
``make release`` then ran ``signoff run --release`` on A0, the first of six
runs of about 30 minutes each, one at a time::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The work stopped at the six-hour mark as B0's release run began, so B0,
B1, C0 and both derivatives have no release-run result, and
``release-runs`` is back in ``signoff/pending``.

``.ci/run`` passed on a clean clone of ``f225c52`` with an empty ``HOME``
in 2,330 s while the release run shared the machine, ``make die-limit-bad``
included.
