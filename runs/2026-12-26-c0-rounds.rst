C0 rounds: 900 MHz by timing ECO on the routed B0 database
============================================================

What ran
--------

``make c0`` takes the routed B0 database of release 1.1 (final DEF
``9505e9b1...``, rebuilt byte for byte from A0 in this session) through five
ECO rounds at 1111.1 ps, each a stage of its own (``eco/c0_round1.tcl`` to
``eco/c0_round5.tcl``, with the shared steps in ``eco/c0_steps.tcl`` and the
router's own settings in ``tools/eco_router.tcl``), to ``build/c0/final.gds``.
Each round reads the previous layout and its extraction, times it, makes its
moves, legalizes the changed cells with every other cell locked, routes the
nets on them again, repairs hold and slew on the routed and extracted wires
where they miss, and writes the layout, netlist and extraction. The rounds
ran at 8 threads (round 5 at 6) and repeat byte for byte: a second run of
rounds 1 to 3 gave the same DEF SHA-256 sums.

The per-round sign-off figures come from ``signoff run
signoff/viviers_ccs_c0.toml -D layout=DIR --only slack`` on a copy of each
round's DEF. The flow's figures come from the round logs (the flow's timer on
the flow's own extraction). The release figures of C0 are those of the
release run in doc/release.rst. Every figure on a path that touches an SRAM
rests on the typical-only SRAM views and is an estimate.

Starting paths
--------------

The plan's C0 section (doc/plan.rst) gives the starting figures on the B0
layout at 1111.1 ps: sign-off read -42.9 ps with 75 of 23,955 endpoints
failing and a TNS of -1,218 ps, hold +8.4 ps. The ten worst endpoints in the
flow's timer on sign-off's SS parasitics (``make c0-start-endpoints``):

=========  ==================================  ===========================================================
Slack ps   Class                               Endpoint (startpoint)
=========  ==================================  ===========================================================
-43.4      selector loop                       ``u_rail_select.load_q[6][7]`` (step table low ``rd_out[49]``)
-43.2      scoreboard read-modify-write        bank 6 SRAM ``wen_in`` (``modify_q[23]``)
-41.0      scoreboard bank to ready tracker    ``ready_q[119]`` (bank 5 ``bypass_row_match_q``)
-41.0      SRAM path                           ``u_stall_monitor.reissue_count_q[3]`` (step table ``rd_out[49]``)
-40.0      selector loop                       ``load_q[0][6]`` (step table ``rd_out[49]``)
-39.4      selector loop                       ``load_q[6][6]`` (step table ``rd_out[49]``)
-38.5      SRAM path                           ``reissue_count_q[4]`` (step table ``rd_out[49]``)
-38.2      selector loop                       ``load_q[0][7]`` (step table ``rd_out[49]``)
-37.2      selector loop                       ``load_q[4][7]`` (step table ``rd_out[48]``)
-36.9      selector loop                       ``load_q[4][6]`` (step table ``rd_out[48]``)
=========  ==================================  ===========================================================

The selector loop runs from the step table's read data through about 20
gates, an adder chain of five full adders among them, into the rail loads.
The table's clock arrives 35 ps after the capture flops' on the frozen tree,
which the loop pays on every cycle. The scoreboard's write enable runs
through a long chain of repeaters into a hold buffer at the SRAM pin.

Rounds
------

Each round's figures: the flow's timer on the round's own extraction (setup
at SS, hold at FF), then the sign-off command's ``--only slack`` run on the
round's DEF (for round 5, the whole run below; TNS is 0 wherever the worst
slack is positive), the changed
instances of the round and in all from A0 with B0's 60 included
(``scripts/count_eco.py``), and the SLVT share of the layout.

==========  =====================  ======================  =======  ============  =====
Round       Flow setup, hold (ps)  Sign-off setup, TNS,    Changed  From A0       SLVT
                                   hold (ps)
==========  =====================  ======================  =======  ============  =====
B0 layout   -47.6, +10.7           -42.9, -1,218, +8.4     0        60            3.9%
1           +2.4, +10.2            +3.2, 0, +7.6           243      298 (0.47%)   4.0%
2           +2.7, +10.2            +7.2, 0, +7.5           104      385 (0.61%)   4.1%
3           +9.4, +10.3            +12.8, 0, +7.7          721      1,106 (1.75%) 4.0%
4           +11.5, +9.7            +15.4, 0, +6.3          1,155    2,149 (3.39%) 5.6%
5           +15.8, +9.7            +26.4, 0, +6.3          313      2,438 (3.85%) 5.9%
==========  =====================  ======================  =======  ============  =====

The SRAM-side endpoints, counted from the same sign-off runs' slow-corner
setup reports (worst setup slack of each endpoint, whose path starts at an
SRAM's clock or ends at an SRAM pin). The margin aimed at is 55 to 66 ps on
paths that start at an SRAM, and 20 ps (a 40% longer 50 ps setup time) on
paths that end at one.

==========  ==========================================  ==================================
Round       SRAM-launched: worst, below 55, below 66     SRAM-captured: worst, below 20
==========  ==========================================  ==================================
B0 layout   -42.7 ps, 79, 101                           -42.9 ps, 3
1           +3.2 ps, 122, 173                           +26.8 ps, 0
2           +33.1 ps, 47, 78                            +45.9 ps, 0
3           +38.3 ps, 16, 24                            +79.9 ps, 0
4           +55.0 ps, 1, 5                              +91.5 ps, 0
5           +61.7 ps, 0, 5                              +91.5 ps, 0
==========  ==========================================  ==================================

Round 1: close every endpoint
   Cause: 77 endpoints fail in the flow's timer on sign-off's parasitics, all
   register to register, with no long net on the worst paths. Fix: sizes and
   threshold swaps (buffers allowed), aimed at 15 ps in the flow's timer,
   INVx1 kept out, hold padded only where it misses 6 ps. 243 cells changed,
   none added. ``eco: after round 1 setup 2.4 ps, total 0.0 ps, 0 failing
   endpoints, hold 10.2 ps, 243 cells changed``. Sign-off reads +3.2 ps; the
   worst path is now the report's ``oldest_age_q[11]``, through an adder
   chain from ``oldest_q[0]``, and the worst SRAM-launched path has 3.2 ps.

Round 2: SRAM margin by sizes and swaps
   Cause: the paths from the step table's read data keep 3 to 66 ps at
   sign-off, less than the 55 to 66 ps that the memory's slow-corner access
   could add (review row S2). Fix: for the repair session only, the SRAM
   cells' late delays and checks are derated by 1.40 instead of 1.10, and
   the repair aims at 8.4 ps under that derate with sizes and swaps, cells
   off those paths not sized down. 104 cells changed. ``eco: after round 2
   SRAM-launched endpoints, worst 34.2 ps, 1064 below 200 ps, 84 below
   66 ps, 20 below 50 ps``. The repair ended at its default price of area.

Round 3: SRAM margin by buffers
   Cause: sizes and swaps are spent on these paths (a trial at twice the
   price changed no cell). Their nets fan out to the eight rails' loads, and
   buffering them is what remains. Fix: buffers alone, at 5% of area for 1%
   of period. 721 buffers added, no other cell changed. ``eco: after round 3
   SRAM-launched endpoints, worst 41.2 ps, 1011 below 200 ps, 20 below
   66 ps, 7 below 50 ps``. The SRAM-captured paths rose to +79.9 ps at
   sign-off; which of the buffers did that was not traced.

Round 4: SRAM margin by all three moves
   Cause: with the loads split, the cells behind the new buffers can gain
   from sizes and swaps again; a trial with all three moves at 5% changed
   1,142 cells for 14.5 ps more, about round 3's gain per change. Fix: all
   three moves at 5%. The routed wires then had 4 pins over the 320 ps slew
   limit, on an A0 repeater's net that the router had laid 85 um around
   although no cell on it changed; two repair passes on the routed wires
   (10 and 3 cells) cleared them, and the router needed a second call to
   clear 57 spacing faults over bank 4's SRAM. 1,155 cells changed.
   ``eco: round 4 pass 3 routed hold 9.7 ps (aim 6.0 ps), 0 slew and 0
   capacitance violations``.

Round 5: the last margin that pays
   Cause: sign-off reads the worst SRAM-launched endpoint at 55.0 ps with 5
   below 66 ps. Trials from round 4 with all three moves: 313 changes for
   6.5 ps at 5%, 499 for 7.1 ps at 10%. Fix: all three moves at 5%.
   313 cells changed (137 buffers added, 176 resized). ``eco: after round 5
   SRAM-launched endpoints, worst 65.9 ps, 593 below 200 ps, 1 below 66 ps,
   0 below 50 ps``. Trials from round 5 changed no cell with sizes and swaps
   at the default price, nor with all three moves at 5% or at 10%, so the
   rounds stop here, with 727 changes of the allowance unspent.

Sign-off of the last round
--------------------------

``signoff run signoff/viviers_ccs_c0.toml --record`` on round 5 (final DEF
of ``make c0`` at the commit that adds round 5) gave
SIGNOFF OPEN: 25 checks passed (slack, clocks, electrical, frozen, routing,
DRC, LVS, power, IR, equiv, rtl and the rest), and bench, coverage, mutants
and gatesim are open on the rows of ``signoff/pending``, all on the one
testbench run described below. Lines from its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 342 s
   PASS  frozen       7 of 7 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  clocks       16 of 16 items passed, 1485 s
   OPEN  bench        15 of 16 items passed, 183 s
   SIGNOFF OPEN viviers_ccs_c0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Its figures: setup +26.4 ps at SS, hold +6.3 ps at FF, power 76.9 mW, static
IR drop 1.68% on VSS (11.8 mV at bank 5) and 1.23% on VDD, estimates on the
typical-only SRAM views. The flow's timer on that run's SS parasitics reads
+16.9 ps (``make c0-flow-timing``, worst at ``g_port[7]``'s completion
input), and every own check of C0 passed (``make own-checks-c0``): the
change count (2,438 of 63,306, bound 3,165), SLVT 5.9%, the frozen grid and
macros against A0, no moved cell (62,171 kept their master and place), the
design description, every round EQUIVALENT, scan shift, the four-state
reset test on the final netlist, the targets and the floorplan.

At 1111.1 ps the ``presetn`` wire keeps +3,861 ps against its bound of
5,000 ps, and its clear reaches ``pready`` 530 ps after the synchronizer's
clock pin, against the 1,000 ps kept for it.

Release run
-----------

``make release`` on a clean clone of ``462e3c9`` (build/ linked to an empty
cache folder, 8 threads) rebuilt A0, B0, the five C0 rounds and the
derivative; A0, B0 and the derivative kept the final DEFs of release 1.1,
and C0's final DEF (``2cb291ca...``) is the one this record describes. The
recorded C0 run gave SIGNOFF OPEN with 24 checks passed (the clean clone has
no locked limits beside it, so ``lock`` is N/A there) and the same figures
as above; ``make own-checks-c0`` passed in it, with the flow's timer at
+16.9 ps on that run's parasitics and every round EQUIVALENT. The C0
release run fails on the open rows, as ``make release`` states.

What failed or was not taken
----------------------------

* Round 1 first padded every endpoint that met hold narrowly: 642 hold
  buffers, 989 cells in all. The rounds now pad only the ends that miss the
  aim.
* A first version of round 1 allowed INVx1 and read +6.4 ps at sign-off
  with 298 changes. It was replaced when INVx1 was kept out of the moves,
  after the round 3 trials below.
* Round 3 trials from round 2: all three moves at 20% of area for 1% of
  period changed 4,404 cells (worst SRAM-launched 64.3 ps in the flow's
  timer), more than the allowance had left; at 5% with INVx1 allowed,
  2,010 cells, and sign-off read setup +13.3 ps but hold -1.7 ps at two scan
  inputs of bank 4 and 9 pins over the slew limit, on INVx1 pairs laid on
  40 um wires above the SRAMs; sizes and swaps alone at 10% changed no cell;
  all three moves at 5% without INVx1 changed 2,676 cells and left 2 pins
  over the slew limit. None of these was taken. They led to INVx1 being kept
  out, to the repair of hold and slew on the routed wires, and to round 3
  taking buffers alone.
* The first run of round 4 stopped on 4 slew violations left on the routed
  wires, and its second on 57 router faults after one detailed-routing
  call. The rounds now repeat the routed repair up to three times and call
  the router up to three times.
* The locked testbench fails ``test=errors,seed=5`` at 1111.1 ps: its exact
  step-age check must bracket a tick edge between two OLDEST_AGE reads within
  156 core cycles, and two APB reads of a core register take 162 core cycles
  at this period (144 at 1250 ps). The design's answer was not found at
  fault. The sign-off ``bench``, ``coverage``, ``mutants`` and ``gatesim``
  checks fail on that run alone, and stand open in ``signoff/pending``,
  since the testbench is locked for C0. Release 1.3 corrects the check
  (runs/2026-12-26-step-age-check.rst).

What was not checked
--------------------

* C0's coverage and mutant scores at 1111.1 ps were not measured in
  release 1.2, because both checks stop on the testbench fault above. The
  corrected bench measures them (runs/2026-12-26-step-age-check.rst).
* The SRAM margins rest on the typical-only SRAM views and a 1.40 slowdown
  taken from the kit's cells; no slow-corner SRAM view exists to check them.
* The trials were judged on global-route wires in one session each, not
  routed; their figures show the direction, not sign-off slack.
* The DRC deck ran on the windows that the sign-off command draws, not on
  the whole die.
