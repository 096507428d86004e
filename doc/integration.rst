Viviers-CCS integration notes
=============================

Viviers-CCS is a flat ASAP7 block that sits under the transport engine on the
NIC's north side. The default build has 512 chunk slots, with eight
``fakeregfile_64x64`` scoreboard banks and two ``fakeram7_128x64`` step
table macros. Its wide ports face the engine along the north edge, and
its APB, scan, clock and reset pins are on the west edge. It has one supply
and is fed from the bumps through its own M8 and M9 mesh. The ports and
registers are specified in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Pin
     - Functional mode
     - Scan shift
   * - ``clk``
     - 770 MHz (1.2987 ns) for A0, 800 MHz (1.25 ns) for B0 and both
       derivatives, 900 MHz (1.1111 ns) for C0
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - Active low, at least 4 ``pclk`` cycles (40 ns) and 4 ``clk`` cycles
       long. Asserted in step with ``clk``, within the arrival given under
       Reset inputs, and released at any phase
     - Passed straight to the flops with ``test_mode`` at 1
   * - ``presetn``
     - Active low, at least 4 ``pclk`` cycles long. Asserted in step with
       ``pclk``, within the arrival given under Reset inputs, and released
       at any phase
     - Passed straight to the flops with ``test_mode`` at 1

Both clocks must run while either reset is asserted, because each domain
must see the other's reset. The block is timed
with 39 ps of setup uncertainty on ``clk`` at both frequencies and 8 ps of
hold uncertainty. Your clock at the ``clk`` pin must not need more.

Reset and restart
~~~~~~~~~~~~~~~~~

Bring the block up from power-on as follows:

#. Run both clocks, and assert ``rst_n`` and ``presetn`` together for at
   least their minimum lengths.
#. Release both resets. The core leaves reset two ``clk`` edges after
   ``rst_n`` rises, and the scoreboard banks then clear their rows for 64
   cycles (128 at 1024 slots). ``desc_ready`` and every ``cmpl<r>_ready``
   stay low until they are done.
#. Start APB transfers whenever you like. ``pready`` stays low until two
   ``pclk`` cycles after the APB side has left reset, so the first transfer
   completes at the fifth ``pclk`` edge after ``presetn`` rises at the
   earliest.
#. Write RAIL_EN, PRESCALE and TIMEOUT0 to TIMEOUT7 where you need other
   than their reset values, then write 1 to CTRL.ENABLE.
#. Send descriptors once ``desc_ready`` is high. It rises when the banks are
   clear, the configuration has reached the core and ENABLE is set.

After a core reset, alone or with an APB reset, the step ids and laps
restart from 0, so a completion from before the reset could match a new
chunk. ENABLE is then 0. After a core reset alone the APB side also sets
STATUS[2] (CORE_RESTARTED), which keeps ENABLE at 0 until it is cleared.
After both resets CORE_RESTARTED reads 0. Restart the block as follows:

#. Have the transport engine discard every issue and completion from before
   the reset.
#. Write 1 to STATUS[2] to clear CORE_RESTARTED.
#. Write 1 to CTRL.ENABLE.
#. Read CTRL. If ENABLE reads 0, another core reset came in between, and you
   must repeat these steps.

An APB reset alone returns the registers to their reset values, which then
reach the core with ENABLE at 0. Steps in flight go on, and you must program
the block again and set ENABLE before it takes new descriptors. The outcome
of each reset is given in the interface specification, section "Resets".

Port timing
-----------

Each budget is the share of the period that the logic outside the block may
use, in either direction. The block uses the rest, counted from the mean
clock arrival at its port registers. The block is signed off with every
input driven by ``BUFx4_ASAP7_75t_R`` and every port loaded with 4 fF.

==========================  =======  ============  ============  ============  ============
Interface                   Budget   A0            B0            C0            Derivative
==========================  =======  ============  ============  ============  ============
Descriptors                 35%      0.455 ns      0.438 ns      0.389 ns      0.438 ns
Issue                       45%      0.584 ns      0.563 ns      0.500 ns      0.563 ns
Completions                 40%      0.519 ns      0.500 ns      0.444 ns      0.500 ns
Reports                     40%      0.519 ns      0.500 ns      0.444 ns      0.500 ns
APB (``pclk``)              40%      4.0 ns        4.0 ns        4.0 ns        4.0 ns
==========================  =======  ============  ============  ============  ============

The resets keep 10% of their own clock as input delay in every release.
A0, B0 and the derivative bound both reset wires to one ``clk`` period. C0
bounds ``rst_n`` so too, and ``presetn`` to 5,000 ps from the ``pclk``
edge, derived from what its clear must do in the ``pclk`` domain
(doc/plan.rst, C0 speed grade), so C0's own ``presetn`` wire may take up to
4,000 ps after the 1,000 ps of input delay that the chip still owes.

Every handshake output is gated by its domain's reset in the last gate before
the pin. On ``clk`` these gates take their reset from a synchronizer of
their own, apart from the core's register reset. A gated output can fall
without a clock edge while the reset is asserted. Do not time those paths
from the reset as synchronous.

The Liberty views carry the same paths as arcs at the block's pins. Each arc
is counted from the edge at the ``clk`` or ``pclk`` pin, so it includes the
block's clock tree, and it starts at the pin itself, because the views are
written without driving cells. The figures below are read from the A0
functional views of release 1.5, which ``make handoff-a0`` wrote from the A0
database of 2026-12-25 (``final.odb`` with SHA-256 ``349b77db``), at 20 ps input transition and a
4 fF load, as ``scripts/check_handoff.py`` prints them. Setup and hold are
the largest requirement of any pin of the interface, and the output times
run from the earliest to the latest clock-to-output time of its outputs.

==================  ======  ======  ======  ===============  ======  ======  ===============
Interface           Clock   Slow                             Fast
------------------  ------  -------------------------------  -------------------------------
\                           Setup   Hold    Output           Setup   Hold    Output
==================  ======  ======  ======  ===============  ======  ======  ===============
Descriptors         clk     346.8   123.8   476.8 to 539.4   176.2   90.7    251.0 to 286.6
Issue               clk     243.6   135.2   341.2 to 704.4   105.4   92.4    191.6 to 352.1
Completions         clk     382.1   157.0   458.2 to 725.8   210.7   101.7   244.6 to 409.0
Reports             clk     329.3   80.8    427.7 to 710.1   180.9   60.8    232.2 to 354.7
APB                 pclk    665.0   35.1    268.0 to 670.9   308.9   30.9    139.7 to 331.9
Scan data 0 to 6    clk     77.6    137.5   510.0 to 668.4   3.9     99.1    274.5 to 347.3
Scan data 7         pclk    27.8    24.3    293.9 to 306.2   4.2     26.1    153.8 to 159.0
==================  ======  ======  ======  ===============  ======  ======  ===============

All times are in ps. The APB read path is combinational from ``psel``,
``penable``, ``pwrite`` and ``paddr`` to ``prdata``, ``pready`` and
``pslverr``. The views carry it as 510 arcs between pins, the longest 618.7
ps at the slow corner and 304.0 ps at the fast one.

The clock tree appears in the views as its least and greatest latency from
the clock pin to the registers. The views also give the shortest period
that the paths inside the block allow, which for ``clk`` is the 1298.7 ps
period less the worst setup slack of 98.3 ps.

======  ==============  ==============  ==============  ==============
Clock   Latency, slow   Period, slow    Latency, fast   Period, fast
======  ==============  ==============  ==============  ==============
clk     192.8 to 232.2  1200.4          118.3 to 144.3  789.7
pclk    84.3 to 92.6    1108.6          53.0 to 59.4    696.7
======  ==============  ==============  ==============  ==============

The port arcs are counted from the edge at the pin, so they already include
these latencies. Balance your clock tree so that the edge reaches the
block's ``clk`` pin earlier than your own registers by about the latency
above. Otherwise the hold requirements of the table must be met by delay
in your logic.

Reset inputs
~~~~~~~~~~~~

The views carry no setup, hold, recovery or removal check at ``rst_n`` and
``presetn``. They keep the arcs from both resets to the handshake outputs
that the resets gate. The block bounds each reset by a maximum delay from
its pin to the clears of its reset synchronizers, counted from the ideal
clock edge without clock latency, and by a hold false path to the same
clears. A Liberty view can state a check only against its clock pin, which
includes the clock tree on both sides, and it cannot name a pin inside the
cell. The model writer therefore turns these paths into checks that the
block does not have, such as a hold requirement of 169.7 ps at ``rst_n`` in
A0's slow view of release 1.4, so those checks are taken out when the views
are written.

You must check the following at chip level for each release:

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Reset
     - Clock
     - Latest arrival at the pin (setup only)
     - Inside the block (met at sign-off)
   * - ``rst_n``
     - ``clk``
     - 10% of the ``clk`` period after the ideal ``clk`` edge: 129.9 ps
       (A0), 125.0 ps (B0 and both derivatives), 111.1 ps (C0)
     - Wire to the synchronizer clears within one ``clk`` period of the
       ideal edge, input delay included
   * - ``presetn``
     - ``pclk``
     - 10% of the ``pclk`` period after the ideal ``pclk`` edge: 1,000 ps
       at 100 MHz
     - A0, B0 and both derivatives: within one ``clk`` period. C0: within
       5,000 ps of the ``pclk`` edge

Set no hold or removal requirement on either reset at the block's pin,
because each synchronizer resamples the release with two flops. The
arrival bound follows from the handshake outputs, which must drop within a
cycle of the reset's assertion. The block's side of each bound is met in every
release at both corners by sign-off, and the comparison below leaves the
reset ports out for the same reason as the views.

Liberty views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times the ports of each release at each corner in
both modes, once through the Liberty view of that corner and mode under a
wrapper and once flat from the hand-off netlist and SPEF, and compares the
worst setup and hold slack of every port group and every port. Both
sessions read the views' constraints, with the budgets counted from the
edge at the clock pin, so a negative figure in its table is no miss of the
block. The tolerance is 2 ps. Each configuration is compared at two
operating points. At the bare point the inputs have no driver, so every
check arc is read at its first table point and inputs agree to the tables'
0.01 ps. At the driven point every input, the clocks included, is driven
by BUFx4_ASAP7_75t_R and every output carries 4 fF, so the checks are read
between their table points. ``make signoff`` runs the comparison on all six
configurations and fails when it fails.

The driven point misses the tolerance at four inputs of the compact
derivative: ``scan_in[3]``, ``[4]`` and ``[6]`` (up to 9.0 ps) and
``rpt_ready`` (up to 3.3 ps), and at ``scan_in[5]`` of the 1,024-slot
derivative (up to 6.8 ps). Their port wires to the first buffer carry 10
to 32 fF through 1.8 to 3.2 kOhm (the derivative's ``scan_in[5]`` 20.2 fF
and 2.0 kOhm), and a Liberty pin holds only one lumped capacitance, so no
view can give the flat driver delay and waveform for every driver. The
views of A0, B0 and C0 read the setup of ``paddr[2]`` up to 2.5 ps below
flat timing at the slow corner. This miss is on the safe side, over a short
port wire, and its cause was not found. The
comparison lists all of them as misses and still prints their figures.
Time these inputs flat with the hand-off netlist and SPEF, ``rpt_ready`` of
the compact derivative in functional mode included
(runs/2026-12-26-handoff-driven-point.rst shows the effect).

The kit's full and half adders have an arc from their CON output to their
SN output beside the arcs from their inputs. The flat session follows it,
as the router's timer does. The model writer follows it for slews but
leaves out the paths through it, which made the models up to 29 ps
optimistic on ``issue*_ready`` setup and up to 32 ps off on the hold of a
few completion data bits. When the views are written, each input check
that the arc changes is therefore set to the flat figure, and every other
check stays as the writer made it. The run record
runs/2026-12-26-handoff-arc.rst shows the paths and the kit's arcs.

==============  ==============  ==============  ============================  ==============================
Release         Worst group     Worst group     Listed misses                 Input checks set flat, slow
                difference,     difference,                                   and fast, in each mode
                bare point      driven point
==============  ==============  ==============  ============================  ==============================
A0              1.94 ps         1.75 ps         ``paddr[2]``, both points     21 and 20
B0              1.94 ps         1.75 ps         ``paddr[2]``, both points     22 and 21
B1              0.70 ps         1.21 ps         none                          22 and 21
C0              1.94 ps         1.75 ps         ``paddr[2]``, both points     22 and 22
Derivative      0.71 ps         0.91 ps         ``scan_in[5]``, driven        21 and 21
Compact         0.62 ps         1.50 ps         ``scan_in[3]``, ``[4]``,      5 and 8
                                                ``[6]``, ``rpt_ready``,
                                                driven
==============  ==============  ==============  ============================  ==============================

The group figures leave out the listed misses. They come from the views
of the working build, the derivative's at commit ``f225c52`` and the
others' at commit ``256183c``, whose final DEFs are those of the release
build's clean clone byte for byte.

Pin order
---------

The north edge holds the wide ports, west to east, in the transport engine's
order. Within each interface the valid comes first, then the ready, then the
data bits in ascending order.

.. list-table::
   :header-rows: 1
   :widths: 12 73 15

   * - Order
     - Ports
     - Pins
   * - 1
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - 130
   * - 2
     - ``issue0_valid``, ``issue0_ready``, ``issue0_data[95:0]``
     - 98
   * - 3
     - ``cmpl0_valid``, ``cmpl0_ready``, ``cmpl0_data[63:0]``
     - 66
   * - 4 to 17
     - Issue, then completion, of rails 1 to 7 in turn
     - 1,148
   * - 18
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66

The 1,508 north pins are on M5 at the top edge, spread from x = 2.22 um to
230.22 um. They are 0.151 um apart on average, and each step is 0.144 or
0.192 um because the pins sit on the M5 tracks. The west edge holds 103
pins on M4 at a 0.864 um pitch, centred between y = 91.84 um and 3.71 um,
in this order from north to south: ``psel``, ``penable``, ``pwrite``,
``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
``pslverr``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``. Bits of each bus run
from bit 0 in the north. The coordinates are those of the A0 abstract, whose
die is 232.47 x 95.58 um with the core 2.16 um inside it on every side.

The compact derivative keeps both orders on a die of 207.522 x 85.59 um.
Its 1,508 north pins are on M5, 0.135 um apart on average over its
203.202 um core. Its 103 west pins are on M4 at a 0.768 um pitch (16 M4
tracks), 78.3 um in all, centred on the west edge, because A0's 0.864 um
would need 88.1 um against its 81.27 um core.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal and 0.63 V at the
slow sign-off corner. Signals use M1 to M7, and M8 and M9 carry the power
mesh only. You must not route over the block on M8 or M9.

The static IR drop within the block is at most 2.5% of the supply on each
net, measured from the bumps to the cells. The drop in the package and in
the chip above the bumps is not part of that share, and you must budget it
at the chip level.

Bump grid
~~~~~~~~~

The package and the chip's bump grid must feed the block as described here,
because the IR-drop figure holds only under this plan. Each bump must land
directly on an M9 strap of its own net, with no other metal in the path.

========================  =====================================================
Item                      Requirement
========================  =====================================================
Bumps for each net        24 for VDD and 24 for VSS
Pitch                     30 um in x and 32 um in y for each net
Pad                       10 um square, centred on its strap
VDD bumps                 x = 5 + 30i um (i = 0 to 7), y = 5, 37 and 69 um
VSS bumps                 x = 12.5 + 30i um (i = 0 to 7), y = 21, 53 and 85 um
Over the SRAM row         the lowest row of each net (VDD at y = 5 um, VSS at
                          y = 21 um), with a bump of each net near both ends
========================  =====================================================

Coordinates are measured from the core's south-west corner, which lies
2.16 um inside the die on both axes. The VSS rows lie 16 um north of the VDD
rows, which leaves 6 um between the pads of neighbouring rows and 1.5 um
between a pad and the nearest strap of the other net. The M9 straps are
2.0 um wide, with VDD at 5 + 15k um and VSS at 12.5 + 15k um from the core's
west edge. The SRAM row draws most of the block's current, so its bumps carry
the most.

The 1,024-slot derivative keeps the same grid on its wider core
(``flow/bump_plan_1024.json``, core 241.65 x 96.66 um). It still holds eight
columns and three rows of each net, and the east 19 um of its core have no
bump.

The compact derivative has a grid of its own (``flow/bump_plan_compact.json``,
core 203.202 x 81.27 um), since A0's top VSS row at y = 85 um and its
eighth column fall outside that core.

========================  =====================================================
Item                      Compact derivative
========================  =====================================================
Bumps for each net        21 for VDD and 21 for VSS
Pitch                     30 um in x; rows as below
VDD bumps                 x = 5 + 30i um (i = 0 to 6), y = 5, 37 and 69 um
VSS bumps                 x = 12.5 + 30i um (i = 0 to 6), y = 21, 53 and 75 um
Over the SRAM row         VDD at y = 5 um and VSS at y = 21 um; VDD at
                          x = 5 and 185 um and VSS at 12.5 and 192.5 um, within
                          12 um of the row's ends at 6.5 and 196.7 um
========================  =====================================================

The pads and straps are as in A0, and the top VSS row ends 1.3 um inside
the core.

The plan is kept in ``flow/bump_plan.json``, and in its own file for each
derivative. ``scripts/bump_sources.py``
turns it into the feed points of the sign-off IR analysis, five points 2 um
apart along the strap under each pad, so that the strap is fed over the
whole length of the pad. ``make bump-plan`` fails when the sign-off settings
and the plan differ. If your bump grid differs from this plan, change the
plan file, regenerate the feed points and run the IR analysis again before
you rely on the figure.

The sign-off power and IR checks of the A0 layout give 68 mW and a worst
static drop of 1.50% on VSS (10.5 mV) against the 2.5% limit, under this
plan (runs/signoff.csv). That is about 4 mA a bump on average, and more over
the SRAM row. Both figures are estimates,
because the SRAM power is a fixed figure for each macro.

SRAM power
~~~~~~~~~~

The IR analysis adds a fixed power to each macro, as the specification's
limits give for every two-port and single-port macro.

======================  ==================  =========  =========
Macro                   Kind                Count      Power
======================  ==================  =========  =========
``fakeregfile_64x64``   Two-port bank       8          1.5 mW
``fakeregfile_128x64``  Two-port bank       8          1.5 mW
                        (1024 slots)
``fakeram7_128x64``     Single-port table   2          1.0 mW
======================  ==================  =========  =========

That gives 14 mW of macro power at either size. Figures that rest on these
assumptions or on the typical-only SRAM timing views are estimates.

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Tie ``scan_en`` and ``test_mode`` to 0 in functional
mode. In scan shift, set both to 1 and run both clocks at 100 MHz. With
``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, and ``scan_en`` enables every clock gate. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``pclk`` flops, and no chain crosses
between clocks. The scan data ports are timed at 40% of the period of their
chain's clock.

The chains are stitched by location after the first global placement. The
``clk`` flops are cut into seven stripes of equal count from west to east,
and each chain runs through its stripe in bands from south to north,
alternating direction. Each chain then ends on the flop nearest its last
one that no SRAM output reaches, so that ``scan_out`` is known from reset
on, and never on a synchronizer's first stage. A chain whose stripe holds
no such flop takes one from the nearest other ``clk`` chain. Because the kit's scan flop has only an inverted output, every flop inverts
the data that it passes on, so a chain with an odd number of flops inverts.
The table gives the chains of the A0 netlist view, traced from ``scan_in``
to ``scan_out`` through the port buffers by ``scripts/check_handoff.py``.

=======  =======  ======  =======================
Chain    Clock    Flops   Data at ``scan_out``
=======  =======  ======  =======================
0 to 5   clk      1,592   As shifted in
6        clk      1,591   Inverted
7        pclk     281     Inverted
=======  =======  ======  =======================

The longest chain takes 1,592 shift cycles to load. B1's ECO put each of its
34 new flops ahead of its nearest flop in a chain, so B1's chains differ:

=======  =======  ======  =======================
Chain    Clock    Flops   Data at ``scan_out``
=======  =======  ======  =======================
0        clk      1,592   As shifted in
1        clk      1,619   Inverted
2        clk      1,598   As shifted in
3        clk      1,593   Inverted
4        clk      1,592   As shifted in
5        clk      1,592   As shifted in
6        clk      1,591   Inverted
7        pclk     281     Inverted
=======  =======  ======  =======================

B1's longest chain takes 1,619 shift cycles. The lengths follow the
layout, so take them from the check output of each hand-off. A shift through
every chain of the final netlist is simulated by
``scripts/scan_shift_sim.py`` among the project's own checks.

Hand-off views
--------------

``make handoff-a0`` writes the A0 views into ``build/handoff/a0/`` from the
routed database in ``build/flow/``, ``make handoff-b0`` writes the B0 views
into ``build/handoff/b0/`` from the last ECO round in ``build/b0/``,
``make handoff-c0`` writes the C0 views into ``build/handoff/c0/`` from the
last C0 round in ``build/c0/`` with C0's constraints at 1111.1 ps, and
``make handoff-1024`` writes the 1,024-slot derivative's views into
``build/handoff/d1024/`` from ``build/d1024/``, and ``make handoff-compact``
writes the compact derivative's views into ``build/handoff/compact/`` from
``build/compact/``. ``make handoff-b1`` writes the B1 views into
``build/handoff/b1/`` from ``build/b1/``, with B0's constraints.
``make handoff`` builds all six. The views are written from the databases as
they stand, so you must run ``make layout``, ``make b0`` or ``make c0``
first. To take a database from another folder, set ``A0_DIR``, ``B0_DIR``
or ``C0_DIR`` on make's command line. A view is written again only when the content of its inputs
changes. Each target ends with ``scripts/check_handoff.py``. It fails when
a view is missing or empty, a Liberty view has no setup, hold or output
arcs on a clock, the LEF has no pins, the views disagree on the pins, or
the functional SDC has another ``clk`` period. Its output is kept in
``logs/check.log`` beside the views, together with the log of every
session.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents and use
   * - ``viviers_ccs.gds``
     - Merged layout of the block. The SRAMs are empty cells of their LEF
       size, because the kit ships no SRAM layout, and you must replace
       them with the memory views at chip level.
   * - ``viviers_ccs.lef``
     - Abstract for placing and routing the chip. It has the 1,611 signal
       pins, VDD and VSS as pins on the M9 straps, and obstructions over
       the block's own shapes on M1 to M9, grown so that neighbouring
       shapes merge.
   * - ``viviers_ccs_slow.lib``, ``viviers_ccs_fast.lib``
     - Timing models of the functional mode at 0.63 V and 100 C, and at
       0.77 V and 0 C. Each is written in a session with only its corner
       loaded, because a second corner would lend it its clock-to-output
       times. They carry no power data and no check at the reset inputs.
   * - ``viviers_ccs_slow_shift.lib``, ``viviers_ccs_fast_shift.lib``
     - Timing models of scan shift at the same corners, written from the
       shift-mode constraints on the same parasitics, for timing the chip
       in shift mode.
   * - ``viviers_ccs.v``
     - Routed netlist with the scan chains, without fill and tap cells, for
       flat timing with the SPEF and for gate-level simulation.
   * - ``viviers_ccs_slow.spef``, ``viviers_ccs_fast.spef``
     - Parasitics of the routed block, one file for each corner, for use
       with the netlist.
   * - ``viviers_ccs_func.sdc``, ``viviers_ccs_shift.sdc``
     - The block's own constraints of each mode, as the timer holds them,
       to time the block alone. Each budget names its reference register,
       and every input has the sign-off driving cell. Leave these out when
       you time the block inside the chip.

The kit's extraction rules contain a single process model, so no corner
has parasitics of its own. Each SPEF is extracted from the final database
in its corner's session with that model and the flow's extraction, and its
header says so. No scale factor is applied. In the A0 hand-off both files
give the same total capacitance on every one of the 65,265 nets, and 26
nets have their resistance network split differently, which comes from the
extraction and not from the rules.

The B0 views are built in the same way from the B0 database and
constraints, which run ``clk`` at 1250 ps. In the release run their slow
model gives a ``clk`` latency of 192.7 to 232.3 ps and a minimum period of
1158.7 ps. The completion inputs need 375.6 ps of setup at the slow
corner and 208.6 ps at the fast one, where A0's need 382.1 and 210.7 ps.
The other port arcs equal A0's within 0.2 ps, because the ECO round changed
only 60 cells inside the block.

The sessions that wrote the views timed the block on the hand-off
parasitics, at the A0 period for A0 and at 1250 ps for B0. Their worst
slacks are not the sign-off figures, which come from the sign-off command.

==========================================  ============  ============  ============  ============
Session                                     A0 setup      A0 hold       B0 setup      B0 hold
==========================================  ============  ============  ============  ============
Slow corner, no port drivers                +98.3 ps      +23.8 ps      +91.3 ps      +23.0 ps
Fast corner, no port drivers                +225.2 ps     +5.7 ps       +176.5 ps     +5.5 ps
Functional mode, both corners               +98.3 ps      +10.7 ps      +79.6 ps      +10.7 ps
Scan shift, both corners                    +1022.3 ps    +10.7 ps      +1022.3 ps    +10.7 ps
==========================================  ============  ============  ============  ============

Arcs that pass through an SRAM rest on its typical-only view and are
estimates. These were not checked for the hand-off:

* The Liberty views were not compared with flat timing of the netlist and
  SPEF inside a chip.
* The LEF was not read by a chip-level router, and the GDS was not run
  through DRC or LVS for the hand-off. The GDS is the flow's own file,
  which the sign-off command judges, and the LEF is written from the same
  database.
* The make targets do not read the SDC files back. They were read back
  once, in a session outside the targets, and gave the same slacks as the
  sessions that wrote them.
* The shift of the chains was not simulated for the hand-off. The check
  traces them only. The own checks of ``make signoff`` simulate the shift
  on the final netlist of each stepping.
