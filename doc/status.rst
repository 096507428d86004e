Sign-off status and open items
==============================

Release 1.7 is the first release of the mended RTL (commit ``42e3490``),
with the scan chain tails, the via resistance, the slew rounds' driver
growth, the B1 patch's solver limit and C0's slow-corner round of review
rows G5 to G9, and the die limit of every floorplan of review rows G10 and
G11. Its figures come from ``make release`` on a clean clone of commit
``f225c52``, which rebuilt all six layouts, ran the whole sign-off runs with
``--record`` one at a time with the own checks of each, wrote and compared
the hand-off views, and then went on to ``signoff run --release`` on all
six, of which A0's had given SIGNOFF PASS when this work stopped
(runs/2026-12-27-die-limit.rst). The status of each configuration:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Configuration
     - Status
   * - A0
     - SIGNOFF PASS in its whole run (27 checks), and every own check passes.
   * - B0
     - SIGNOFF PASS in its whole run (28 checks), and every own check passes.
   * - B1
     - SIGNOFF PASS in its whole run (28 checks), and every own check passes.
   * - C0
     - SIGNOFF PASS in its whole run (28 checks), and every own check passes.
   * - 1,024-slot derivative
     - SIGNOFF PASS in its whole run (27 checks), and every own check passes: die 24,838 um2 of at most 24,840 um2, setup +68.9 ps, hold +9.8 ps.
   * - Compact derivative
     - SIGNOFF PASS in its whole run (27 checks), and every own check passes: setup +62.2 ps, hold +9.7 ps.

The hand-off views of all six passed ``make handoff-compare`` with their
listed misses and ``make arc-timing`` in the same build. By the requirements' rule, one ``make signoff`` run from
a clean checkout with SIGNOFF PASS at every level and every own script
passing, the design is signed off. A0's ``signoff run --release`` gave
SIGNOFF PASS (28 checks, the record's 25 figures matched). The release runs
of B0, B1, C0 and both derivatives had not run when this work stopped.
``signoff/pending`` lists each open item with its figure. Its
``arc-timing`` row is a ``tool:`` row for the sign-off timer's omission of
the adders' CON to SN arc, because the timing script of signoff 1.6d still
suppresses ``STA-1212``. ``signoff lock`` in the working checkout gave LOCK
PASS. The flow's figures of each round and ECO stage come from the working
build, whose final DEFs are the clean clone's byte for byte. Figures that
touch an SRAM rest on its typical-only view and are estimates.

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
     - +1.4 ps
     - +10.6 ps
     - 0
   * - Round 1
     - 808 cells resized or swapped
     - +82.9 ps
     - +10.5 ps
     - 808 of 64,099 (1.26%)

Round 1 aims at 98 ps in the flow's timer, because the worst paths start
at the step table's typical-only view, and stops where a further move costs
more than it gains. Sign-off reads B0 at +85.2 ps setup and +9.5 ps hold.

C0 ECO rounds
-------------

C0 starts from the routed B0 database and keeps B0's rules. The A0
netlist's logic, clock tree, pins, outline, macros and M8 and M9 mesh are
compared with A0 by the sign-off ``frozen`` check and
``scripts/check_frozen.py``. Cells that a round leaves alone keep their
place (``scripts/check_unmoved.py``), and the moves are sizes, threshold
swaps and buffers on signal nets. Each round is a stage of ``make c0``
(``eco/c0_round1.tcl`` and ``eco/c0_round2.tcl``), and each round's netlist
is proved equivalent to the frozen RTL (``make equiv-c0``). Setup is at SS,
in the flow's timer on each round's own extraction. Changed instances are
counted from A0 with B0's 808 included.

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
     - -43.4 ps, 604 endpoints failing
     - +10.5 ps (FF)
     - 808 (1.26%)
     - 2.7%
   * - 1
     - sizes, swaps and buffers on the failing endpoints, aimed at 15 ps,
       with both corners in the session (714 resized, 1 added)
     - +4.1 ps
     - +10.6 ps (FF)
     - 1,467 (2.29%)
     - 3.1%
   * - 2
     - the same moves and aim with the slow corner alone in the session
       (35 resized)
     - +11.5 ps (from +3.0 ps with the slow corner alone)
     - not timed at FF
     - 1,496 (2.33%)
     - 3.1%

The port budgets count from the clock pin that the constraints find at the
mean clock arrival of the session, and the common clock path to that pin
sets the pessimism that a path gets back. With both corners loaded, round 1
left ``cmpl7_ready`` (from bank 5's ``clearing_q``) above its aim, while
the slow corner alone, as sign-off and the own checks time it, read it at
+3.0 ps, so round 2 repairs setup in a session of the slow corner alone.
Sign-off reads C0 at +8.4 ps setup and +10.0 ps hold, and ``make
c0-flow-timing`` (the flow's timer on sign-off's extraction) at +12.2 ps.
The scripts of the former SRAM round 2 (``eco/unused/c0_round2_sram.tcl``)
and of rounds 3 to 5 are kept in ``eco/unused``, outside the build and CI.
The SRAM round aims at the SRAMs' slow-corner margin under a derate of 1.40
on the SRAM cells, and changed no cell on this B0 layout when it ran at
commit ``a65757b``. Rounds 3 to 5 buffered the SRAM-launched paths of
release 1.6 and ran as that release's build ran them at commit
``3d1b992``. Their causes and trials are in runs/2026-12-26-c0-rounds.rst.

Risk of C0: the SRAM-launched paths
-----------------------------------

The worst C0 paths start at the step table's read data, whose timing view
is typical only. The kit's cells slow by 1.35 to 1.40 times from typical to
the slow corner, so the memory's real access could take 55 to 66 ps more
than the derated view. After round 2 the flow's timer reads the worst
SRAM-launched endpoint at 11.5 ps, with 181 endpoints below 66 ps, and the
worst SRAM-captured one at 20.4 ps. A real slow access more than about
8 ps longer than the derated view would fail C0 at 900 MHz. Only a
slow-corner view of the step table, or rounds that buy back the margin, can
close this risk.

B1 functional ECO
-----------------

B1 adds LAST_TIMEOUT to B0 by a functional ECO on B0's routed database
(``make b1``, plan section "B1 functional ECO", run record
runs/2026-12-26-b1-eco.rst). ``rtl/`` and ``tb/`` hold the other releases'
sources, and the patched copies in ``build/b1/src`` come from
``eco/b1_rtl.patch`` and ``eco/b1_tb.patch``. The final netlist is proved
equal to the patched RTL (``make equiv-b1``, and the sign-off ``equiv`` and
``rtl`` checks). Each proof of the patch's solver gets a fixed amount of
work, and an undecided proof stops the patch, so ``make b1`` builds the
same layout on a loaded machine.

=========================================  ==================================
Figure                                     B1
=========================================  ==================================
Cells added, removed, resized              271, 150, 9: 430 of 64,099 (0.67%)
Cells moved                                0 (``make b1-unmoved``)
New registers                              34 scan flops
Flow's timer, setup and hold               +80.2 and +10.5 ps (B0: +82.9 and
                                           +10.5 ps)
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
ECO: +42.2 ps in the flow's timer and +62.2 ps at sign-off. Its slew rounds
grow two repeaters whose nets the router takes around the step table.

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
4 fF on every output. B1 passes at both. Four inputs of the compact
derivative, ``scan_in[3]``, ``[4]``, ``[6]`` and ``rpt_ready``, and
``scan_in[5]`` of the 1,024-slot derivative miss the driven point by up to
9.0 ps, because their port wires are too resistive for a lumped pin model.
The views of A0, B0 and C0 read the setup of ``paddr[2]`` up to 2.5 ps
below flat timing, on the safe side, over a short port wire, and the cause
was not found. These are listed misses: the comparison
prints them, judges the rest without them, and fails if one of them comes
within the tolerance (runs/2026-12-26-handoff-driven-point.rst,
runs/2026-12-27-scan-tail-vias.rst, runs/2026-12-27-die-limit.rst).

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
- The DRC deck runs on a sample of each layout's windows, as the sign-off
  command draws them (48 of A0's 240).
- The bump plan is the block's requirement on the package, not a checked
  bump technology.
- Four review cases rest on the transport engine's obligations. These are
  issue acceptance within 65,536 cycles on every rail, completions older
  than 250 us discarded, receives only after the descriptor handshake, and
  old traffic discarded before ENABLE is set after a core reset. The
  bench's engine obeys them, and nothing in the block can check them.
- In A0 and B0 most completion-port registers are placed near the centre
  of the die rather than in the north band that the plan draws
  (doc/design_review.rst, row W1). They lie 41 to 154 um from their pins
  on average, and the issue registers 10 to 24 um. The derivative holds them under their pins, 10 to 18 um on
  average, and the report's output registers 7 um (``make port-distance``).
- The sign-off command times without the adders' CON to SN arc, so its
  slack on the ``issue*_ready`` paths is up to 27.6 ps optimistic. ``make
  arc-timing`` stands in with the router's timer and extraction, which read
  a few ps below sign-off's parasitics on setup.
- C0 round 2 times only the slow corner, so the fast corner's hold after
  it is read by sign-off (+10.0 ps) and by ``make arc-timing``, not by the
  round.
- The views carry no check at ``rst_n`` and ``presetn``, and the reset
  ports are not compared with flat timing. The integration notes give the
  chip's checks for them.
- The compact derivative's views of ``scan_in[3]``, ``[4]``, ``[6]`` and
  ``rpt_ready`` miss flat timing at the driven point by up to 9.0 ps
  (``rpt_ready`` by 3.3 ps, its hold 3.0 ps optimistic), and the 1,024-slot
  derivative's view of ``scan_in[5]`` by up to 6.8 ps. A chip must time
  these ports flat. A port buffer at those pins would close them and was
  not tried on these layouts. The listed miss at ``paddr[2]`` (A0, B0, C0)
  is on the safe side, and its cause was not found.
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
- The SRAM-launched paths keep 55.1 ps in A0 at 1298.7 ps, 100.9 ps in
  B0 and 64.1 ps in the compact derivative at 1250 ps, in the flow's timer
  on each layout's sign-off parasitics (``make a0-endpoints``,
  ``b0-endpoints`` and ``VARIANT=compact final-endpoints``). A0 has 10 such
  endpoints and the compact derivative one below the 66 ps that a
  slow-corner access could take beyond the derated typical view.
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
  notes that it is not a full proof. In A0's whole run, 8 of its 36,450
  compare points rest on 20,000 random cycles, all
  ``count_malformed_q[*]``. The project's own equivalence check proves the
  final netlists of every configuration equal to the RTL (``make
  equiv-final``, ``equiv-b0``, ``equiv-c0``, ``equiv-b1``, EQUIVALENT,
  exit 0), with ``scan_en`` held at 0, registers matched by function rather
  than by name, and clock and reset glitches not looked for.
