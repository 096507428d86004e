Sign-off status and open items
==============================

Release 1.7, the first of the mended RTL (commit ``42e3490``), is not
complete. ``make release`` started on a clean clone of commit ``1dc7777``,
with ``build/`` linked to an empty cache folder and 8 threads, and built all
six layouts. Its top-level make was stopped after 1,063 s by a stray kill
aimed at a working-build job, and its sub-make went on with the recorded
sign-off runs. The clone was then moved to commit ``d0d7a09``, which
changes only documents and the comparison's listed misses. A whole sign-off
run now takes 70 to 100 minutes, most of it in the timing check's audit of
every port. The status of each configuration:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Configuration
     - Status
   * - A0
     - SIGNOFF PASS in the recorded run (27 checks). Own checks: the
       four-state reset check of the final netlist fails, the others that
       ran pass
   * - B0
     - SIGNOFF PASS in the recorded run (28 checks), run alone after an out-of-memory kill of the first. Own checks: the four-state reset check fails, as on A0, and the ECO count, frozen and equivalence checks pass
   * - B1
     - No whole run. ``--only slack,electrical`` on the working build's B1
       passes (+77.1 ps setup, +7.7 ps hold). The release clone's B1 layout
       differs from the working build's (see the B1 section)
   * - C0
     - No whole run. ``--only slack`` fails setup by 4.6 ps at five paths
       from ``cmpl<r>_data`` into the completion-port skid registers
   * - 1,024-slot derivative
     - No whole run, and no partial run. The flow's timer reads +5.9 ps
   * - Compact derivative
     - No whole run. ``--only slack,electrical`` passes slack (+12.6 ps)
       and fails one slew pin (348.5 ps against 320 ps)

No ``--release`` run was made. ``signoff/pending`` holds one row,
``arc-timing``, a ``tool:`` row for the sign-off timer's omission of the
adders' CON to SN arc, and signoff 1.6d's sessions still print its
``STA-1212`` warnings. ``signoff lock`` in the working checkout gave LOCK
PASS. The flow's figures of each round and ECO stage come from the working
build, whose final DEFs of A0, B0, C0 and both derivatives are the release
clone's byte for byte (runs/2026-12-27-rtl-mend.rst). Figures that touch an
SRAM rest on its typical-only view and are estimates.

B0 ECO round
------------

B0 keeps the A0 netlist's logic, clock tree, pins, outline, macros and the
M8 and M9 mesh, which the sign-off ``frozen`` check and
``scripts/check_frozen.py`` compare with the A0 database. Its one round is
a stage of ``make b0`` on the routed A0 database, with sizes and threshold
swaps only.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 16 18

   * - Layout
     - Changed
     - Setup WNS at 1.25 ns, flow's timer
     - Hold WNS, flow's timer
     - Changed instances
   * - A0, no change
     -
     - +12.3 ps
     - +10.3 ps
     - 0
   * - Round 1
     - 636 cells resized or swapped
     - +87.2 ps
     - +10.3 ps
     - 636 of 63,443 (1.00%)

Round 1 aims at 98 ps in the flow's timer, the margin of release 1.6's A0,
because the worst paths start at the step table's typical-only view.
Sign-off reads B0 at +77.1 ps setup and +7.7 ps hold in its recorded run.

C0 ECO rounds
-------------

C0 starts from the routed B0 database and keeps B0's rules. The A0
netlist's logic, clock tree, pins, outline, macros and M8 and M9 mesh are
compared with A0 by the sign-off ``frozen`` check and
``scripts/check_frozen.py``. Cells that a round leaves alone keep their
place (``scripts/check_unmoved.py``), and the moves are sizes, threshold
swaps and buffers on signal nets. Each round is a stage of ``make c0``
(``eco/c0_round1.tcl`` and ``eco/c0_round2.tcl``), and each round's netlist
is proved equivalent to the frozen RTL (``make equiv-c0``). Setup is at SS
and hold at FF, in the flow's timer on each round's own extraction.
Changed instances are counted from A0 with B0's 636 included.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 8 16 8

   * - Round
     - Moves and aim
     - Setup WNS at 1.1111 ns
     - Hold WNS
     - Changed instances, from A0
     - SLVT
   * - B0 layout, no change
     -
     - -46.8 ps, 783 endpoints failing
     - +10.3 ps
     - 636 (1.00%)
     - 2.2%
   * - 1
     - sizes, swaps and buffers on the failing endpoints (965 resized, 1
       added)
     - +11.0 ps
     - +10.3 ps
     - 1,602 (2.53%)
     - 2.7%
   * - 2
     - sizes and swaps toward the SRAMs' slow-corner margin (57 cells)
     - +10.7 ps
     - +10.3 ps
     - 1,606 (2.53%)
     - 2.7%

``--only slack`` reads C0 at -4.6 ps setup and +7.7 ps hold, so C0 is not signed off. A trial round 3 of sizes, swaps and buffers aimed at 25 ps, at 5% and at 20% of area for 1% of period, changed 392 and 396 cells, reached +14.7 and +14.8 ps in the flow's timer, and left -1.9 ps at two endpoints at sign-off (the 20% trial was not timed there). It was not taken into the build. Rounds 3 to 5 of release
1.6 buffered the SRAM-launched paths and then sized them again. On this B0
layout they changed no cell, because no buffer or mixed move paid at their
prices of area, and round 5's DEF was round 2's byte for byte, so the
scripts stay in ``eco/unused`` and the build ends at round 2. The rounds of
release 1.6, their causes and trials are in runs/2026-12-26-c0-rounds.rst.

Risk of C0: the SRAM-launched paths
-----------------------------------

The worst C0 paths start at the step table's read data, whose timing view
is typical only. The kit's cells slow by 1.35 to 1.40 times from typical to
the slow corner, so the memory's real access could take 55 to 66 ps more
than the derated view. After round 2 the flow's timer reads the worst
SRAM-launched endpoint at 14.8 ps, with 235 endpoints below 66 ps, and the
worst SRAM-captured one at 20.0 ps. A real slow
access more than about 15 ps longer than the derated view would fail C0 at
900 MHz, against 61.7 ps in release 1.6. Only a slow-corner view of the
step table, or new rounds that buy back the margin, can close this risk.

B1 functional ECO
-----------------

B1 adds LAST_TIMEOUT to B0 by a functional ECO on B0's routed database
(``make b1``, plan section "B1 functional ECO", run record
runs/2026-12-26-b1-eco.rst). ``rtl/`` and ``tb/`` hold the other releases'
sources, and the patched copies in ``build/b1/src`` come from
``eco/b1_rtl.patch`` and ``eco/b1_tb.patch``. The final netlist is proved
equal to the patched RTL (``make equiv-b1``, and the sign-off ``equiv`` and
``rtl`` checks).

=========================================  ==================================
Figure                                     B1
=========================================  ==================================
Cells added, removed, resized              273, 151, 6: 430 of 63,443 (0.68%)
Cells moved                                0 (``make b1-unmoved`` in the
                                           release clone)
New registers                              34 scan flops
Flow's timer, setup and hold               +77.1 and +10.3 ps (B0: +87.2 and
                                           +10.3 ps)
=========================================  ==================================

The sign-off figures of B1 are in the README's table.

Compact derivative
------------------

The compact derivative (``make layout-compact``, ``make signoff-compact``,
``signoff/viviers_ccs_compact.toml``) is the RTL at 512 slots in a die of
207.52 x 85.59 um, 80% of A0's, at 800 MHz. Its outline, densities,
regions, pins and bumps are derived in the plan's section on it.

.. figure:: images/layout_compact.png
   :alt: Placed cells of the compact derivative coloured by unit

   Placed cells of the compact derivative coloured by unit, on the same
   scale as A0's picture in the README.

The report does not fit near its pins in the smaller die, so only its
output registers stay under them, and the rest has a column of its own at
the west end over the centre strip and the crossbar band. The descriptor
registers sit under their pins and the APB registers and reset
synchronizers in a strip on the west edge, and the compact layout's own
checks hold both groups within 20 um of their pins on average
(runs/2026-12-26-compact-intake-apb.rst). The layout meets 800 MHz without
ECO: +11.3 ps in the flow's timer and +12.6 ps in ``--only slack``, with one slew pin over the limit at sign-off's extraction.

Hand-off timing and the adders' arc
-----------------------------------

The kit's full and half adders have an arc from their CON output to SN. The
sign-off command's timer drops every Liberty timing group whose related pin
is an output, so its slack on paths through a loaded adder rests on the
arcs from the inputs alone. This is listed in ``signoff/pending`` as a
``tool:`` row under the project's key ``arc-timing``. ``make arc-timing``
stands in for it: it times each release's final database flat with the arc,
as the router's timer reads the kit, at both corners and in both modes, and
fails on any negative slack. Every configuration passes it. The block's
worst setup and hold are the same with and without the arc, and the arc
takes up to 8.7 ps of hold and 27.6 ps of setup from single ports, none of
which goes below zero (runs/2026-12-26-handoff-arc.rst). The hand-off views
follow the arc.

``make handoff-compare`` compares the views with flat timing at two
operating points, with no port driver and with BUFx4 on every input and
4 fF on every output. A0, B0, B1, C0 and the 1,024-slot derivative pass at
both. Four inputs of the compact derivative, ``scan_in[3]``, ``[5]``,
``[6]`` and ``rpt_ready``, miss the driven point by up to 13.0 ps, because
their port wires are too resistive for a lumped pin model. They are listed
misses: the comparison prints them, judges the rest without them, and fails
if one of them comes within the tolerance
(runs/2026-12-26-handoff-driven-point.rst).

Bump plan and size
------------------

The IR-drop figures hold under the bump plan of doc/integration.rst, with
24 bumps for each net on a 30 x 32 um grid and 10 um pads, and the lowest
row of each net over the SRAM row. The sign-off feed points are generated
from that plan by ``scripts/bump_sources.py``.

The size is ``CHUNK_SLOTS = 512``, chosen because its first synthesis came
nearest the planned 50,000 cells (runs/2026-12-25-first-synthesis.rst). The
one-chunk step rate is limited by the single-port step table to 398 chunks
per 1,000 cycles (``test=rates``), as doc/interface.rst states.

Bump plan and size
------------------

The IR-drop figures hold under the bump plan of doc/integration.rst, with
24 bumps for each net on a 30 x 32 um grid and 10 um pads, and the lowest
row of each net over the SRAM row. The sign-off feed points are generated
from that plan by ``scripts/bump_sources.py``.

The size is ``CHUNK_SLOTS = 512``, chosen because its first synthesis came
nearest the planned 50,000 cells (runs/2026-12-25-first-synthesis.rst). The
one-chunk step rate is limited by the single-port step table to 398 chunks
per 1,000 cycles (``test=rates``), as doc/interface.rst states.

RTL freeze
----------

The RTL is frozen at commit ``42e3490``, which mended the scan starvation
count and OLDEST_AGE (review rows G1 and G2, runs/2026-12-27-rtl-mend.rst).
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in ``runs/``.

What is not checked
-------------------

- The SRAMs have typical-only timing views and a fixed power from the
  limits, so every figure that touches them is an estimate, and their GDS
  cells are empty outlines of their LEF size.
- The DRC deck ran on 48 of A0's 240 windows, 55 of the 1,024-slot
  derivative's 275 and 38 of the compact derivative's 189, as the sign-off
  command draws them.
- The bump plan is the block's requirement on the package, not a checked
  bump technology.
- Four review cases rest on the transport engine's obligations. These are
  issue acceptance within 65,536 cycles on every rail, completions older
  than 250 us discarded, receives only after the descriptor handshake, and
  old traffic discarded before ENABLE is set after a core reset. The
  bench's engine obeys them, and nothing in the block can check them.
- In A0 and B0 the issue registers of rails 5 to 7 and most
  completion-port registers are placed near the centre of the die rather
  than in the north band that the plan draws (doc/design_review.rst, row
  W1). Completion-port registers lie 47 to 156 um from their pins on
  average. The derivative holds them under their pins, 10 to 18 um on
  average, and the report's output registers 7 um (``make port-distance``).
- The sign-off command times without the adders' CON to SN arc, so its
  slack on the ``issue*_ready`` paths is up to 27.6 ps optimistic. ``make
  arc-timing`` stands in with the router's timer and extraction, which read
  a few ps below sign-off's parasitics on setup.
- The views carry no check at ``rst_n`` and ``presetn``, and the reset
  ports are not compared with flat timing. The integration notes give the
  chip's checks for them.
- The compact derivative's views of ``scan_in[3]``, ``[5]``, ``[6]`` and
  ``rpt_ready`` miss flat timing at the driven point by up to 13.0 ps
  (``rpt_ready`` by 5.5 ps, its hold 4.9 ps optimistic). A chip must time
  these ports flat. A port buffer at those pins would close them and was
  not tried on this layout.
- In B1, no testbench run aims a read of LAST_TIMEOUT at the cycle of an
  update (review row E8), and the released testbench of the other releases
  does not check that 0x11C ends with ``pslverr``. The protocol model in
  ``model/`` has no LAST_TIMEOUT.
- The B1 patch proves by the solver only the sinks that share a source with
  a changed cone. The others rest on 262,144 random patterns, and the
  equivalence check of the final netlist covers them.
- The released testbench's ``pulse_core_reset`` can release a reset exactly
  on a ``clk`` edge, where the check that the handshake outputs are low in
  core reset depends on the simulator's order of events. The B1 cases use
  their own reset helpers that change the resets between edges.
- The compact derivative's placement kept 95.9 ps on the SRAM-launched
  paths, 32 ps short of the 128 ps that the plan asked for at placement,
  and the routed layout keeps 71.4 ps on them in the flow's timer, below
  B0's 96 ps (runs/2026-12-26-compact-intake-apb.rst).
- The loaded reissue bound catches both altered copies of the stall
  monitor in ``test=timeout`` at both sizes, but the every-fourth-sweep
  copy only in 2 of 8 parking rounds at 512 slots. ``test=random`` catches
  neither, and 4 reissues of ``test=stall``, where the engine holds its
  port past the timeout, are not judged.
- The testbench's exact step-age check judges 259 ages a run, but 256 of
  them are age 0, read in the tick in which the step was taken, and three
  reads judge ages of 2 and above. A step age wrong only at larger values
  or for some ids would rest on those three reads and on the
  withheld-receive check within 2 ticks
  (runs/2026-12-26-step-age-check.rst).
- The sign-off ``rtl`` check (the RTL against the synthesized netlist)
  notes that it is not a full proof. The compare points that rest on
  20,000 random cycles are 7 to 9 of the 36,408 of A0, B0 and C0 and 7 of
  the derivative's 39,523, all ``count_malformed_q[*]`` (``--only rtl``
  runs on A0 and the derivative and the whole C0 run of 2026-12-26). The
  project's own equivalence check proves the final netlists of A0, B0,
  every C0 round and the derivative equal to the RTL (``make equiv-final``,
  ``equiv-b0``, ``equiv-c0``, EQUIVALENT, exit 0), with ``scan_en`` held
  at 0, registers matched by function rather than by name, and clock and
  reset glitches not looked for.
