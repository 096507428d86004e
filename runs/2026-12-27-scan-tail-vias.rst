Scan chain tails, via resistance and a repeatable B1 patch
==========================================================

Five faults of the flow were mended on the layouts of the mended RTL
(review rows G5 to G9), and every configuration was laid out again from
them: A0 from floorplan, B0 by its round on the new A0, C0 by two rounds
on the new B0, B1 by its functional ECO on the new B0, and both derivatives
from floorplan. Synthesis did not change. The flow's figures come from the
working build at commit ``678dd7e`` (C0 at ``256183c``), the ``--only``
runs from the same layouts, and the whole runs from a clean clone (commit given in
each line). The final DEFs of the clean clone and the working build are
equal byte for byte where both were built. Figures that touch an SRAM rest
on its typical-only view and are estimates.

Scan chain tails (review row G5)
--------------------------------

``make xprop-gates`` failed on the final netlists of A0, B0 and B1::

   xprop: FAIL, 3288 samples with an unknown control output
   xprop: 85.7 ns unknown control output: scan_out[3]

Chain 3 ended on ``u_issue.payload_record_q[26]``, which takes the reset
and then loads the step table's read data, unknown until written. The
stitcher now walks the functional fan-out of every SRAM output through
logic, flops and clock gates (not through SI) and moves the flop outside it
that lies nearest the chain's last flop to the end of the chain. Of A0's
11,424 scan flops, 509 lie outside that fan-out (bank clear counters, tick
counters, prescalers and the APB registers). The first version stopped on
the 1,024-slot derivative::

   Error: global_place.tcl, 13 scan: chain 0 has no flop outside the reach of the SRAM outputs

so a core chain whose stripe holds no such flop now takes the nearest one
from another core chain. A0's chains now end on ``u_apb.u_core.config_ack_q``,
``u_apb.u_core.cfg_enable_q``, ``u_stall_monitor.now_q[1]``,
``u_report.search_now_q[7]``, ``u_issue.choice_tick_q[7]``,
``g_bank[7].u_bank.clear_row_q[2]``, ``g_bank[5].u_bank.clear_row_q[2]``
and ``u_apb.settle_q[1]``. The four-state check passes on every final
netlist (``xprop: PASS``, 3,291 samples), and the scan shift simulation
passes on every chain.

Via resistance (review row G6)
------------------------------

The compact derivative's ``hold12116/A`` read 348.5 ps at sign-off against
the 320 ps limit, and the flow's slew rounds had found no violation. The
technology LEF gives the cut layers no resistance, so the flow's extraction
counted every via as a short, while sign-off's extraction gives each cut
its resistance. The pin's input net ``net10064``:

=====================================  ===========  =============
Extraction                             Capacitance  Resistance
=====================================  ===========  =============
Flow, before                           45.5 fF      2,874 ohm
Sign-off                               44.4 fF      4,053 ohm
Flow, with the cut resistances set     45.5 fF      3,998 ohm
=====================================  ===========  =============

Every extraction of the flow and the ECO stages now goes through
``extract_routes``, which sets the kit's cut resistances (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) while it runs, and the
estimates take the same values. On A0 the flow's timer reads +50.1 ps
against sign-off's +55.2 ps, so the ECO aims stay on the safe side.

Slew rounds (review row G7)
---------------------------

With the vias counted, the compact derivative's slew rounds went from 4
violations to 3, 3 and 1, and the last round failed::

   load_slew12698/A                      320.00  327.08   -7.08 (VIOLATED)
   Error: slew_repair.tcl, 95 route: 1 slew and 0 capacitance violations remain on the extracted wires

The pin's net from ``load_slew12697`` at (74, 16) um to ``load_slew12698``
at (99, 16) um carries 40.9 fF of wire: the router took it west over bank
3, up to y = 64 um and back around the step table. ``repair_design`` judges
a net by its global route and reported ``RSZ-9430 ... such as
load_slew12697/Y`` and ``RSZ-9906 ... 1 sites short``, because the driver
sits in the full channel between bank 3 and the step table, and changed no
cell. On the extracted wire, BUFx3 gave 274 ps, BUFx4f 251 ps and BUFx6f
231 ps. A slew round now sizes each driver of a pin over the limit on the
extracted wires to the smallest equivalent cell of its threshold that meets
the limit less the 20% margin there, before ``repair_design``, and the
legalization moves only the grown cells::

   route: load_slew12683 grown from BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, 247.2 ps on its net
   route: load_slew12696 grown from BUFx2_ASAP7_75t_R to BUFx8_ASAP7_75t_R, 242.6 ps on its net
   route: 0 slew and 0 capacitance violations after the repair of 1 cells

B1 patch (review row G8)
------------------------

Each solver check of ``scripts/eco_patch.py`` had a 20 s wall-clock
time-out, so on a loaded machine four proofs ended undecided, were counted
as changed, and gave another B1 layout. A check now gets 300 million units
of solver work, against 18.5 million for the hardest B1 proof, and an
undecided proof stops the patch. With the limit set to 2,000 units as a
bad case the patch stopped::

   eco patch: FAIL: 6033 of 20746 proofs undecided within 2000 units of solver work

B1 was built twice in the working build while sign-off runs loaded the
machine, with final DEF ``0c9948ab...`` both times, and once in the clean
clone (see below).

C0 round 2 (review row G9)
--------------------------

C0's first whole run, at commit ``8945148`` with round 1 alone, gave
``SIGNOFF PASS viviers_ccs_c0: 28 passed``, and its own check
``c0-flow-timing`` failed::

   -2.4  port path  port  cmpl7_ready  (g_bank[5].u_bank.clearing_q$_SDFFE_PP1P_/QN)
   eco: FAIL, the flow timer reads -2.4 ps of setup slack on C0

The port budgets count from the clock pin that the constraints find at the
mean clock arrival of the session. In the check's session (the slow corner
alone) that pin was ``g_bank[2].u_bank.op_q[29]/CLK``, with 14.5 ps of
clock reconvergence pessimism given back on this path; with both corners
loaded, as round 1 times, the same path read +10.6 ps with 20.8 ps given
back, and sign-off chose ``u_report.accept_tick_q[86][2]/CLK``. So round 1
saw the path above its aim. Pricing area lower in round 1 (5% of area for
1% of period) changed 718 cells and left the path at +2.9 ps. Round 2 now
repairs setup with the slow corner alone in its session: 35 cells resized,
+3.0 to +11.5 ps in the flow's timer, and ``c0-flow-timing`` reads +12.2 ps
on sign-off's extraction of the new layout.

The layouts
-----------

=============================  ====================================  =====================  ====================
Configuration                  Flow                                  Flow's timer, before   Flow's timer, after
=============================  ====================================  =====================  ====================
A0, 1298.7 ps                  64,099 placed (63,443 before)         +61.0 ps, +10.3 ps     +50.1 ps, +10.6 ps
B0, 1250 ps                    round 1 changed 808 cells (636),      +87.2 ps, +10.3 ps     +82.9 ps, +10.5 ps
                               from +1.4 ps
C0, 1111.1 ps                  round 1 changed 715 cells from        +10.7 ps, +10.3 ps     +11.5 ps (slow
                               -43.4 ps (604 endpoints failing),                            corner alone)
                               round 2 resized 35 from +3.0 ps
B1, 1250 ps                    271 added, 150 removed, 9 resized     +77.1 ps, +10.3 ps     +80.2 ps, +10.5 ps
1,024-slot derivative          70,750 cells, no slew repair needed   +5.9 ps, +10.0 ps      +79.9 ps, +10.4 ps
Compact derivative             62,259 cells, slew rounds as above    +11.3 ps, +10.8 ps     +42.2 ps, +10.0 ps
=============================  ====================================  =====================  ====================

B0 and C0 change 1,496 of A0's 64,099 cells (2.33%), against the 5% bound,
and B1 changes 430 of B0's (0.67%), against 1%. The former SRAM round 2
changed no cell on the new B0 layout, so its script moved to
``eco/unused/c0_round2_sram.tcl``.

Sign-off
--------

``--only slack,electrical`` on the working build's layouts, every line a
pass of 42 slack and 13 electrical items:

========================  =============  ==========  ==============================
Configuration             Setup          Hold        Before
========================  =============  ==========  ==============================
A0                        +55.2 ps       +9.8 ps     +61.7 ps, +7.7 ps (whole run)
B0                        +85.2 ps       +9.5 ps     +77.1 ps, +7.7 ps (whole run)
B1                        +85.9 ps       +9.5 ps     +77.1 ps, +7.7 ps
C0, round 1 alone         +9.1 ps        +10.0 ps    -4.6 ps, +7.7 ps
C0, both rounds           +8.4 ps        +10.0 ps
1,024-slot derivative     +83.2 ps       +10.0 ps    not run
Compact derivative        +62.2 ps       +9.7 ps     +12.6 ps, one slew pin at 348.5 ps
========================  =============  ==========  ==============================

Whole runs with ``--record`` on a clean clone, one at a time:

::

   A0 (a65757b):               SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   B0 (8945148):               SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   C0 (8945148, round 1 only): SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
                               eco: FAIL, the flow timer reads -2.4 ps of setup slack on C0
   B1 (8945148):               SIGNOFF PASS viviers_ccs_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   C0 (256183c):               SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   1,024-slot (256183c):       FAIL  goals  3 of 4 items passed: die_area_um2 24976 (at most 24840)
                               SIGNOFF FAIL viviers_ccs_1024 (not signed off): 26 passed; failed: goals

Each run is ``make signoff-<configuration>`` with ``SIGNOFF_FLAGS=--record``,
which builds the layout, runs the command and then the configuration's own
checks. Every own check passed except the first C0 run's
``c0-flow-timing`` above. The clean clone's final DEFs equal the working
build's: A0 ``d1552297...``, B0 ``4c3fdf6c...``, B1 ``0c9948ab...``, C0
``da479181...``. ``lock`` is not applicable in the clone, which
has no locked limits beside it, and ``signoff lock`` in the working
checkout gave LOCK PASS.

========================  ==========  ==========  =============  ==============  ==================
Configuration             Setup       Hold        IR drop        Power           Lines, branches
========================  ==========  ==========  =============  ==============  ==================
A0, 1298.7 ps             +55.2 ps    +9.8 ps     1.49%          68.0 mW         99.5%, 99.0%
B0, 1250 ps               +85.2 ps    +9.5 ps     1.54%          70.0 mW         99.1%, 98.7%
B1, 1250 ps               +85.9 ps    +9.5 ps     1.54%          70.1 mW         99.7%, 99.3%
C0, 1111.1 ps             +8.4 ps     +10.0 ps    1.68%          76.7 mW         99.5%, 98.7%
========================  ==========  ==========  =============  ==============  ==================

Every run caught 30 of 30 mutants and 20 of 20 in control. The IR drop and
power figures are estimates, because the SRAM views are typical only.

Not run or open
---------------

- The 1,024-slot derivative's die. The mended RTL synthesizes to 60,473
  cells in 8,288.8 um2 (macros 2,969.5 um2), and at the 48% starting
  utilization the floorplan makes a core of 242.35 x 96.93 um and, with the
  2.16 um core margin, a die of 246.67 x 101.25 um, 24,976 um2 against the
  locked 24,840 um2. No run judged it before this whole run, because the
  derivative's settings give the floorplan no die limit. Its timing passes
  (+83.1 ps setup, +10.0 ps hold). runs/signoff.csv keeps the derivative's
  rows of release 1.6, because this run failed.
- The compact derivative's whole run. Its ``--only slack,electrical`` run
  and own checks pass.
- No configuration has a ``--release`` run.
- C0 round 2 times only the slow corner, so the fast corner's hold after it
  is read by sign-off (+10.0 ps) and by ``make arc-timing``, not by the
  round.
- B0's round times both corners in one session too. The flow's timer with
  the slow corner alone reads B0 at +82.3 ps on sign-off's extraction
  (worst ``cmpl7_ready``, ``make b0-endpoints``), against +85.2 ps at
  sign-off, so the difference costs B0 nothing.
- The listed misses at ``paddr[2]`` and ``paddr[3]`` of the hand-off
  comparison are on the safe side, and their cause was not found.
- ``.ci/run`` passed with an empty ``HOME`` on a clean clone of ``8945148``
  in 2,366 s while sign-off runs shared the machine. The commits after it
  change the C0 rounds, the comparison's listed misses and documents, none
  of which CI runs.
