Runs
====

Each row is one run that decided something. The record named in the last
column gives the failing paths or report lines, the diagnosis and the fix.
Setup and hold are the worst slack over every mode and corner that the run
timed, in ps. Area includes the ten SRAMs. Figures that touch an SRAM rest on
its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 1024 and 512 slots
     - synthesis
     - met by estimate (3 and 11 ps)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,010 and 9,788
     - 2026-12-25-first-synthesis.rst
   * - Trial placement, 1024 slots
     - detailed placement
     - +62.9
     - 0
     - not timed
     - 0 (estimate)
     - not routed
     - 12,692
     - 2026-12-25-trial-placement.rst
   * - First layout, 512 slots
     - GDS
     - +67.1
     - 0
     - +11.6
     - 0
     - 0 router violations
     - 11,708
     - 2026-12-25-first-layout.rst
   * - First whole sign-off, working-tree layout
     - sign-off, 22 checks passed
     - +77.4
     - 0
     - +9.9
     - 0
     - deck clean beyond stock rules
     - 8,995 of cells
     - 2026-12-25-signoff-first-pass.rst
   * - Whole sign-off, clean checkout of 53ebcd9
     - sign-off, 26 checks passed
     - +52.3
     - 0
     - +6.8
     - 0
     - deck clean beyond stock rules
     - 9,122 of cells
     - 2026-12-25-signoff-first-pass.rst
   * - Power grid rework, diagnostic IR
     - GDS
     - +107.7 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - 0 router violations
     - not measured
     - 2026-12-25-power-grid.rst
   * - Recorded sign-off, clean checkout of d2a3cca
     - sign-off, 26 checks passed, power and IR open
     - +106.1
     - 0
     - +8.4
     - 0
     - deck clean beyond stock rules
     - 9,135 of cells
     - 2026-12-25-signoff-recorded.rst
   * - B0 round 1 trials, working tree
     - ECO to GDS
     - +79.4 at 1.25 ns (flow)
     - 0
     - +10.8 (flow)
     - 0
     - 0 router violations
     - not measured
     - 2026-12-25-b0-round1.rst
   * - B0 round 1, whole B0 sign-off, working tree
     - sign-off, 29 checks passed, record not yet written
     - +96.0 at 1.25 ns
     - 0
     - +8.4
     - 0
     - deck clean beyond stock rules
     - 9,135 of cells
     - 2026-12-25-b0-round1.rst
   * - Release run, clean clone of e04032e, A0
     - SIGNOFF PASS, recorded and release runs
     - +106.1
     - 0
     - +8.4
     - 0
     - deck clean beyond stock rules
     - 9,135 of cells
     - 2026-12-25-a0-closure.rst
   * - Release run, clean clone of e04032e, B0 round 1
     - SIGNOFF PASS, recorded and release runs
     - +96.0 at 1.25 ns
     - 0
     - +8.4
     - 0
     - deck clean beyond stock rules
     - 9,135 of cells
     - 2026-12-25-b0-round1.rst
   * - Derivative, 1,024 slots, first placement with register-only report region
     - global routing, stopped
     - +80.2 (placement estimate)
     - 0
     - not timed
     - 47,839 tracks at first, about 5,000 after 15 iterations
     - not routed
     - not measured
     - 2026-12-25-d1024-first-pass.rst
   * - Derivative, report logic in its region, regions kept into the tree
     - clock tree, stopped on clock slew 70.9 ps
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 2026-12-25-d1024-first-pass.rst
   * - Derivative, regions dropped after global placement, macros on sites
     - detailed routing, stopped
     - +36.7 (global route)
     - 0
     - +10.2
     - 0
     - 1,183 router violations at three bank pin edges
     - not measured
     - 2026-12-25-d1024-first-pass.rst
   * - Derivative, pin edges on M5 tracks, sign-off run A
     - SIGNOFF FAIL (latency watchdog, 15 slew pins, no record)
     - +42.9
     - 0
     - +10.1
     - 0
     - deck clean beyond stock rules
     - 10,095.7 of cells
     - 2026-12-25-d1024-first-pass.rst
   * - Derivative, INVx1 kept out, sign-off run D with ``--record``
     - SIGNOFF PASS
     - +66.6
     - 0
     - +8.9
     - 0
     - deck clean beyond stock rules
     - 10,085.3 of cells
     - 2026-12-25-d1024-first-pass.rst
   * - ``make signoff``, clean clone of 9b79ddb, A0, B0 and the derivative
     - SIGNOFF PASS for all three, record checks passed
     - +106.1, +96.0 at 1.25 ns, +66.6
     - 0
     - +8.4, +8.4, +8.9
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135 and 10,085 of cells
     - 2026-12-25-d1024-first-pass.rst
   * - Derivative closure, report port region, ``--only slack,electrical,clocks,placement,routing``
     - SIGNOFF FAIL (electrical: 7 pins over the slew limit, worst 435 ps)
     - +67.2
     - 0
     - +9.8
     - 0
     - not run
     - 10,166 of cells
     - 2026-12-25-d1024-closure.rst
   * - Derivative closure, three slew repair rounds on the extracted routes, whole run without ``--record``
     - SIGNOFF PASS
     - +67.9
     - 0
     - +9.8
     - 0
     - deck clean beyond stock rules
     - 10,167 of cells
     - 2026-12-25-d1024-closure.rst
   * - ``make release`` (release 1.1), clean clone of ``a633e64``, A0, B0 and the derivative
     - SIGNOFF PASS for all three, recorded and release runs
     - +106.1, +96.0 at 1.25 ns, +67.9
     - 0
     - +8.4, +8.4, +9.8
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135 and 10,167 of cells
     - 2026-12-25-d1024-closure.rst
   * - C0 start: B0 layout timed at 1111.1 ps
     - timing only
     - -42.9 (75 endpoints)
     - -1,218
     - +8.4
     - not routed again
     - not run
     - as B0
     - 2026-12-26-c0-rounds.rst
   * - C0 round 1: sizes and swaps, 243 cells
     - ECO, routed
     - +3.2
     - 0
     - +7.6
     - 0 router faults
     - not run
     - as B0
     - 2026-12-26-c0-rounds.rst
   * - C0 round 2: SRAM margin by sizes and swaps, 104 cells
     - ECO, routed
     - +7.2
     - 0
     - +7.5
     - 0 router faults
     - not run
     - as B0
     - 2026-12-26-c0-rounds.rst
   * - C0 round 3: SRAM margin by 721 buffers
     - ECO, routed
     - +12.8
     - 0
     - +7.7
     - 0 router faults
     - not run
     - as B0
     - 2026-12-26-c0-rounds.rst
   * - C0 round 4: all three moves, 1,155 cells
     - ECO, routed
     - +15.4
     - 0
     - +6.3
     - 0 router faults
     - not run
     - as B0
     - 2026-12-26-c0-rounds.rst
   * - C0 round 5: all three moves, 313 cells; whole sign-off run
     - ECO, routed, SIGNOFF OPEN
     - +26.4
     - 0
     - +6.3
     - 0 router faults
     - deck clean beyond stock rules
     - 9,249 of cells
     - 2026-12-26-c0-rounds.rst
   * - Release 1.2: ``make release`` on a clean clone of ``462e3c9``, four configurations
     - SIGNOFF PASS for A0, B0 and the derivative, recorded and release runs; C0 SIGNOFF OPEN on the pending rows
     - +106.1, +96.0 at 1.25 ns, +26.4 at 1.1111 ns, +67.9
     - 0
     - +8.4, +8.4, +6.3, +9.8
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135, 9,249 and 10,167 of cells
     - 2026-12-26-c0-rounds.rst
   * - Exact step-age check, ``test=errors,seed=5`` at 1298.7, 1250, 1111.1 ps and the 1000 and 800 ps probes, 512 and 1,024 slots, release 1.2's bench and the corrected one (``make bench-age-periods``, ``make bench-age-copies``)
     - testbench; release 1.2's bench judges 0 ages at 1111.1 ps and below, the corrected one 259 at every period, and fails both copies whose age is one tick off
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
     - 2026-12-26-step-age-check.rst
   * - Release 1.3: ``make release`` on a clean clone of ``bab8d9f``, four configurations, corrected step-age check
     - SIGNOFF PASS for A0, B0, C0 and the derivative, recorded and release runs
     - +106.1, +96.0 at 1.25 ns, +26.4 at 1.1111 ns, +67.9
     - 0
     - +8.4, +8.4, +6.3, +9.8
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135, 9,249 and 10,167 of cells
     - 2026-12-26-step-age-check.rst
   * - Routing usage of the released A0 placement by region (``make route-usage``)
     - global route; the pin field uses 11.5% of M5 and 3.6% of M7, the band less of every layer than the centre
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - 11,607 (A0 placed)
     - 2026-12-26-compact-first-pass.rst
   * - Compact derivative, trial placements 1 to 10 (``make VARIANT=compact trial-route``), the report's box in five places
     - detailed placement and trial global route; trials 1, 2, 3 and 9 overflow (252 to 2,301 edges), trial 4 routes globally and diverges in detailed routing, trial 8 is taken
     - +46.2 to +87.0 placed
     - 0
     - not timed
     - 0 to 2,301
     - trial 4 stopped at 88,010 router violations
     - 11,526 to 11,681
     - 2026-12-26-compact-first-pass.rst
   * - Compact derivative, first full pass and first whole sign-off (not recorded)
     - GDS; sign-off 28 checks passed, record failed for want of a recorded row
     - +58.7
     - 0
     - +10.4
     - 0
     - deck clean beyond stock rules
     - 11,689 (9,094.1 of cells)
     - 2026-12-26-compact-first-pass.rst
   * - Release 1.4: ``make release`` on a clean clone of ``c81a1c9``, five configurations side by side (the run from ``aad2a5d`` was stopped, see the compact record)
     - SIGNOFF PASS for A0, B0, C0, the 1,024-slot derivative and the compact derivative, recorded and release runs
     - +106.1, +96.0 at 1.25 ns, +26.4 at 1.1111 ns, +67.9, +58.7
     - 0
     - +8.4, +8.4, +6.3, +9.8, +10.4
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135, 9,249, 10,167 and 9,094 of cells
     - 2026-12-26-compact-first-pass.rst

   * - Hand-off views with the adders' CON to SN arc, release 1.4 databases and the new compact layout (``make handoff-compare``, ``make arc-timing``)
     - hand-off views; comparison within 2 ps on all five at both corners and modes, and no negative slack with the arc
     - +98.3, +79.5, +15.8, +64.1, +55.5 flat on the hand-off SPEF, with and without the arc
     - 0
     - +10.7, +10.7, +9.7, +10.4, +10.4
     - not routed again
     - not run
     - as released
     - 2026-12-26-handoff-arc.rst
   * - Compact derivative, trial placements 1 to 7 with the descriptor and APB regions (``make VARIANT=compact trial-route``)
     - detailed placement and trial global route; trials 1, 2, 3, 4 and 6 overflow (35 to 553 edges), trial 5 is taken
     - +61.3 to +90.2 placed
     - 0
     - not timed
     - 0 to 553
     - not routed
     - not measured
     - 2026-12-26-compact-intake-apb.rst
   * - Compact derivative with the descriptor and APB registers at their pins, full pass and whole sign-off (``--release``, before the rows were recorded)
     - GDS; sign-off 28 checks passed, record failed on the wire length of release 1.4's rows
     - +56.0
     - 0
     - +9.3
     - 0
     - deck clean beyond stock rules
     - 11,684 (9,089.0 of cells)
     - 2026-12-26-compact-intake-apb.rst
   * - Release 1.5: ``make release`` on a clean clone of ``db6710a``, five configurations, with the hand-off comparison and the arc timing inside
     - SIGNOFF PASS for A0, B0, C0, the 1,024-slot derivative and the compact derivative, recorded and release runs
     - +106.1, +96.0 at 1.25 ns, +26.4 at 1.1111 ns, +67.9, +56.0
     - 0
     - +8.4, +8.4, +6.3, +9.8, +9.3
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135, 9,249, 10,167 and 9,089 of cells
     - 2026-12-26-compact-intake-apb.rst

   * - Hand-off views at a second operating point, BUFx4 on every input and 4 fF on every output, on the views of all six configurations
     - comparison at both points; four scan inputs of the derivatives listed as misses of the driven point
     - not a layout run
     - not a layout run
     - not a layout run
     - not routed again
     - not run
     - not measured
     - 2026-12-26-handoff-driven-point.rst
   * - B1 ECO stage on the routed B0 database, after the patch's solver proofs and with resized cells kept in place (flow's timer, and sign-off ``--only frozen``)
     - GDS; 259 cells added, 153 removed, 15 resized, none moved; netlist EQUIVALENT to the patched RTL
     - +79.3 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0 router violations
     - 9,154.8 of cells
     - 2026-12-26-b1-eco.rst
   * - Release 1.6: ``make release`` on a clean clone of ``3d1b992``, six configurations, with the comparison at both points and the arc timing inside
     - SIGNOFF PASS for A0, B0, B1, C0, the 1,024-slot derivative and the compact derivative, recorded and release runs
     - +106.1, +96.0 and +96.0 at 1.25 ns, +26.4 at 1.1111 ns, +67.9, +56.0
     - 0
     - +8.4, +8.4, +8.1, +6.3, +9.8, +9.3
     - 0
     - deck clean beyond stock rules
     - 9,135, 9,135, 9,155, 9,249, 10,167 and 9,089 of cells
     - 2026-12-26-b1-eco.rst
   * - Issue rates with 0 to 8 dependencies a chunk and report choice times, in Verilator on a testbench copy, mended RTL of ``42e3490``
     - simulation only; 1,000 issues per 1,000 cycles up to d = 4, then 897 to 674
     - not a layout run
     - not a layout run
     - not a layout run
     - not routed
     - not run
     - not measured
     - 2026-12-27-interface-figures.rst
   * - Release 1.7 of the mended RTL, started as ``make release`` on a clean clone of ``1dc7777``; A0's recorded run, B0's recorded run alone, and ``--only slack,electrical`` on B1, C0 and the compact derivative
     - six layouts to GDS; A0 SIGNOFF PASS; B0 SIGNOFF PASS; C0 and the compact derivative not signed off
     - +61.7 at 1298.7 ps (A0), +77.1 at 1250 ps (B0); -4.6 at 1111.1 ps (C0, partial)
     - 0 (A0)
     - +7.7 (A0)
     - 0
     - deck clean beyond stock rules (A0)
     - 9,056 of cells (A0)
     - 2026-12-27-rtl-mend.rst
   * - Scan chain tails, via resistance, slew driver growth and the B1 solver limit; every configuration laid out from ``678dd7e``, ``--only slack,electrical`` on all six, and whole runs with ``--record`` on a clean clone
     - six layouts to GDS; A0, B0, B1 and C0 SIGNOFF PASS with every own check; a first C0 run with round 1 alone failed ``c0-flow-timing`` (-2.4 ps); the 1,024-slot derivative SIGNOFF FAIL on its die (24,976 against 24,840 um2)
     - +55.2 at 1298.7 ps (A0), +85.2 at 1250 ps (B0), +9.1 at 1111.1 ps (C0), +83.2 (1,024-slot), +62.2 (compact)
     - 0 (A0)
     - +9.8 (A0)
     - 0
     - deck clean beyond stock rules (A0)
     - 9,121 of cells (A0)
     - 2026-12-27-scan-tail-vias.rst
   * - The die limit in every floorplan and the 1,024-slot derivative at 358 rows (four layouts of its slew rounds in the working build); ``make release`` on a clean clone of ``f225c52``
     - six layouts to GDS; all six SIGNOFF PASS in whole runs with ``--record``, every own check, ``handoff-compare`` and ``arc-timing`` passed; A0's ``--release`` run SIGNOFF PASS; the other five not run
     - +55.2 at 1298.7 ps (A0), +68.9 (1,024-slot), +62.2 (compact)
     - 0 (A0)
     - +9.8 (A0), +9.8 (1,024-slot)
     - 0
     - deck clean beyond stock rules (A0)
     - die 24,838 (1,024-slot)
     - 2026-12-27-die-limit.rst

``.ci/run`` on a clean clone of ``956a447`` with an empty ``HOME`` passed in
400 s of wall time (runs/2026-12-25-a0-closure.rst), and on a clean clone of
``46b5e6e``, which adds the derivative's synthesis, placement, early
sign-off and equivalence, in 506 s (runs/2026-12-25-d1024-first-pass.rst).
On a clean clone of ``dc1d994``, the commit that records release 1.1, it
passed in 467 s (runs/2026-12-25-d1024-closure.rst).
On a clean clone of ``462e3c9``, the commit of release 1.2, ``.ci/run``
passed in 540 s while the release ran beside it (runs/2026-12-26-c0-rounds.rst).
On a clean clone of ``b9b017e``, which holds the corrected step-age check,
``.ci/run`` passed in 446 s while the release 1.3 run went on beside it
(runs/2026-12-26-step-age-check.rst).
On a clean clone of ``aad2a5d``, which adds the compact derivative's
synthesis, placement, early sign-off and equivalence, ``.ci/run`` passed in
963 s, on a clean clone of ``692793b`` in 899 s and on a clean clone of
``3034ff2``, which records the compact rows of runs/signoff.csv, in 720 s,
each while a release run went on beside it
(runs/2026-12-26-compact-first-pass.rst).
On a clean clone of ``055d2ba``, which adds the hand-off fix and the
compact regions, ``.ci/run`` passed in 814 s, and on a clean clone of
``7878ccf`` in 688 s, each while the release 1.5 run went on beside it
(runs/2026-12-26-compact-intake-apb.rst).
On a clean clone of ``5a21096``, which adds B1's patched copies and their
design and testbench checks, ``.ci/run`` passed in 877 s, on a clean clone
of ``7860cce`` in 1,033 s and on a clean clone of ``6e599be`` in 963 s,
the last two while the release 1.6 run went on beside it
(runs/2026-12-26-b1-eco.rst).
On a clean clone of ``3cbf8fe``, which holds the mended RTL, the new
testbench cases and the flow fixes, ``.ci/run`` passed in 5,279 s while
sign-off runs shared the machine (runs/2026-12-27-rtl-mend.rst).
On a clean clone of ``67f8128``, which adds the listed misses of the new
layouts and their documents, ``.ci/run`` passed in 5,310 s while B0's
recorded run shared the machine (runs/2026-12-27-rtl-mend.rst).
On a clean clone of ``8945148``, which holds the scan chain tails, the via
resistance, the slew rounds' driver growth and the B1 solver limit,
``.ci/run`` passed in 2,366 s while sign-off runs shared the machine
(runs/2026-12-27-scan-tail-vias.rst).
On a clean clone of ``f225c52``, which holds the die limit of every
floorplan and the derivative's new outline and slew rounds, ``.ci/run``
passed in 2,330 s while the release run shared the machine
(runs/2026-12-27-die-limit.rst).
