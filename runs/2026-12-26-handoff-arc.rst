Hand-off timing views and the adders' CON to SN arc
===================================================

In release 1.4, ``make handoff-compare`` failed on every configuration at a
few ports of input hold. The Liberty views asked up to 3.2 ps more hold than
flat timing at four ports of A0, B0 and C0 and eight of the 1,024-slot
derivative, and 4.4 ps at six completion data bits of the compact
derivative, against a tolerance of 2 ps. This record finds which side was
right, gives the fix to the views, and measures the true slack at the
affected ports. The databases are those of release 1.4 for A0, B0, C0 and
the derivative, and the new compact layout of
runs/2026-12-26-compact-intake-apb.rst, timed in the working build at commit
``055d2ba``. Figures that touch an SRAM rest on its typical-only view and
are estimates.

The hold path at ``desc_valid``
-------------------------------

The A0 slow corner, functional mode, with the views' constraints (no port
drivers, budgets from the clock pin edge), as ``flow/port_timing.tcl`` reads
them. The flat session was run twice on the hand-off netlist and SPEF,
first with the adder's CON to SN arc disabled, as the comparison then did,
and then with the arc, as the router's timer reads the kit. Both report the
same path. These are its lines from the adder on:

=====================================  ======================  ======================
Line                                   Arc left out            Arc followed
=====================================  ======================  ======================
``_075805_/CI`` (FAx1, LVT), falling   97.57 ps, slew 42.78    97.57 ps, slew 42.78
``_075805_/SN``, rising                +24.93 ps, slew 34.60   +24.93 ps, slew 26.46
``_075806_/Y`` (NOR2x1), falling       +17.12 ps, slew 15.68   +15.26 ps, slew 13.54
Data arrival at the flop's D           139.67 ps               137.82 ps
Library hold time of the flop          10.34 ps                10.97 ps
Slack                                  -88.26 ps               -90.75 ps
=====================================  ======================  ======================

The delay through the adder is the same. With the arc, the timer takes the
faster of the transitions that the SN pin's arcs give, 26.46 ps from the
arc from CON against 34.60 ps from the arc from CI, and the NOR gate and the
flop's hold time follow from it. The model's hold arc at ``desc_valid``
(``hold_rising``, fall constraint at its first point) is 82.75 ps, and the
model read -90.75 ps, the flat figure with the arc.

The kit's cell
--------------

The slow LVT library's ``FAx1_ASAP7_75t_L`` has 22 timing groups on SN: five
each from A, B and CI and seven from CON, six of them conditional and
rising or falling only, and one default. The table gives two of them at
40 ps input transition and 0.72 fF load.

===============================================  ==========  =================
Arc of SN                                        Delay       Output transition
===============================================  ==========  =================
From CI, negative unate, when A and B, rising    24.5 ps     34.6 ps
From CON, negative unate, default, rising        21.8 ps     29.0 ps
===============================================  ==========  =================

SN is driven by a stage whose input is CON, and only the arc from CON
carries the load on the CON pin into the delay of SN. ``HAxp5`` has three
such groups as well. No half adder is in any netlist.

The sign-off command's timer reads the same library and reports, for each
threshold flavour and corner, ten ``STA-1212 timing group from output
port`` warnings (the seven groups of ``FAx1`` and the three of ``HAxp5``),
and leaves those groups out. The sign-off timing script suppresses that
message, so it does not appear in a sign-off log. The router's timer keeps
the groups.

Setup is where the arc matters. At ``issue3_ready``, A0 slow, the worst
setup path with the arc runs from an adder's A to CON (66.61 ps, with
2.05 fF on CON) and on to SN (35.64 ps), for a slack of 453.66 ps. Without
the arc it is 473.04 ps, and the model read 473.03 ps. The model writer
therefore follows the arc's transitions but not the paths through it. At
``cmpl6_data[1]``, rising, the shortest path also runs through the arc:
hold slack 144.4 ps with it and 180.2 ps without in A0 (the writing
session's frame, which counts the budgets from the registers), and the
model had taken the longer path.

Which side is right
~~~~~~~~~~~~~~~~~~~

The arc is a real arc of the kit's cell, and the model carries no path that
the netlist does not have. The flat timing that left the arc out, the
comparison's and the sign-off command's, was optimistic by up to 19.4 ps on
``issue*_ready`` setup in A0 and B0 and 28.9 ps in the derivative in the
views' frame, and by up to 17.4 ps and 27.6 ps with the sign-off
constraints (below). On hold the arc makes the flat figure worse by up to 8.7 ps
at a port in the sign-off frame (below), and the model writer's reading lay
on either side of it.

Fix to the views
----------------

* The comparison's flat session follows the arc.
* ``flow/handoff.tcl`` writes each input's setup and hold slack per edge
  with and without the arc beside the model. ``scripts/model_adder_arc.py``
  then sets every input check that the arc changes to the flat figure, read
  from a flat and a model session of the comparison's kind, and leaves
  every other check as the writer made it. It stops on any line that it
  cannot read, a port or arc that it cannot find, or a port with more than
  one setup or hold arc.
* Each corner now also has a shift-mode model, written on the same
  parasitics from ``constraints/viviers_ccs_shift_views.sdc``, and the
  comparison runs in both modes.
* The models carry no check at ``rst_n`` and ``presetn`` (see below).

``make handoff-compare`` on the views of the five databases:

==============  ============================  ==================  ==============================
Release         Worst group difference,       Ports outside 2 ps  Input checks set flat, slow
                both corners and modes                            and fast, in each mode
==============  ============================  ==================  ==============================
A0              0.60 ps                       none                21 and 18
B0              0.61 ps                       none                20 and 18
C0              0.61 ps                       none                20 and 21
Derivative      0.97 ps                       none                26 and 24
Compact         1.19 ps                       none                8 and 10
==============  ============================  ==================  ==============================

``make handoff-compare-bad`` still fails on the A0 slow view with 50 ps
more setup on the rising ``desc_valid``::

    compare: FAIL: descriptors input setup at slow, func: 1 of 129 ports outside 2 ps (model/flat ps: desc_valid 410.24/460.24)
    compare: the changed desc_valid setup arc fails the check

True slack with the arc
-----------------------

``make arc-timing`` times each final database flat on its hand-off SPEF
with the sign-off constraints of each mode (port drivers, budgets from the
registers' mean arrival), once with the arc and once without, and lists
every port whose setup or hold slack moves by more than 0.01 ps. The
functional mode is given. Shift mode gives the same hold figures and moves
no block figure.

===========  ======  ===============  ===============  ======================================  ======================
Release      Corner  Block setup,     Ports whose      Worst of those ports' hold with the     Largest setup loss
                     hold             hold moves       arc (without)                           at a port
===========  ======  ===============  ===============  ======================================  ======================
A0           slow    +98.3, +28.7     11               ``cmpl1_data[20]`` +77.46 (+79.35)      17.3 ps ``issue3_ready``
A0           fast    +206.9, +10.7    10               ``cmpl1_data[20]`` +32.06 (+32.61)      6.6 ps ``issue0_ready``
B0           slow    +79.5, +28.7     11               ``cmpl1_data[20]`` +79.03 (+80.92)      17.4 ps ``issue3_ready``
B0           fast    +158.2, +10.7    10               ``cmpl1_data[20]`` +32.07 (+32.63)      6.6 ps ``issue0_ready``
C0           slow    +15.8, +29.0     11               ``cmpl1_data[20]`` +80.23 (+82.13)      17.3 ps ``issue3_ready``
C0           fast    +285.3, +9.7     11               ``cmpl1_data[20]`` +32.17 (+32.73)      6.2 ps ``issue0_ready``
Derivative   slow    +64.1, +20.2     14               ``cmpl5_data[21]`` +53.45 (+56.65)      27.6 ps ``issue0_ready``
Derivative   fast    +163.3, +10.4    10               ``cmpl4_data[21]`` +18.30 (+19.25)      10.9 ps ``issue0_ready``
Compact      slow    +55.5, +27.6     9                ``cmpl7_data[20]`` +68.94 (+71.47)      3.8 ps ``issue7_ready``
Compact      fast    +155.1, +10.4    8                ``cmpl7_data[20]`` +19.04 (+19.77)      0.4 ps ``issue7_ready``
===========  ======  ===============  ===============  ======================================  ======================

The block's worst setup and hold are the same with and without the arc in
every configuration, corner and mode. The largest hold loss at a port is
8.7 ps (C0 slow, ``cmpl6_data[1]``, +164.38 with the arc), and every port
keeps positive hold and setup with the arc at both corners. No
configuration needs an ECO for the arc, and the released final DEFs stand.

The hand-off SPEF is the router's extraction, which reads a few ps below
sign-off's parasitics on setup (C0: +15.8 ps here against +26.4 ps at
sign-off, and +16.9 ps in ``make c0-flow-timing`` on sign-off's SPEF).

Sign-off and the stand-in check
-------------------------------

The sign-off command's timer leaves the arc out, so its slack on paths
through a loaded adder CON rests on the arcs from A, B and CI. That is a
fault of the command, listed in ``signoff/pending`` under the project's own
key ``arc-timing`` with a reason that begins with ``tool:``. ``make
arc-timing`` stands in for it, and ``make arc-timing-bad`` shows it failing
on ``tests/cases/arc_timing/slow_func.txt``, where the arc takes one port's
hold below zero::

    arc timing: FAIL: slow func: 1 ports below zero with the arc, first ['desc_valid']
    arc timing: 1 failures, bad misses timing with the arc: FAIL

``make signoff`` runs ``handoff-compare``, ``handoff-compare-bad``,
``arc-timing-bad`` and ``arc-timing`` after the hand-off views and fails
when any of them fails.

Reset ports
-----------

The block bounds ``rst_n`` and ``presetn`` by a maximum delay to its
synchronizers' clears, counted from the ideal clock edge, and a hold false
path. A Liberty check is always against the clock pin and cannot name a pin
inside the cell, and the model writer had turned these paths into setup and
hold checks at the clock pin, such as 169.7 ps of hold at ``rst_n`` in A0's
slow view. The views now leave those checks out and keep the reset-to-output
arcs, and the integration notes give what the chip must check at each reset
pin. The reset ports stay out of the comparison.

What failed or went unchecked
-----------------------------

* The sign-off command still times without the adders' CON to SN arc. The
  stand-in check uses the router's timer and extraction.
* The setting of checks from flat timing is exact only at the comparison's
  operating point (no port driver, the tables' first input transition). At
  other transitions the set tables keep the writer's slope.
* No check was made that a chip-level timer reads the shift-mode models as
  intended beyond the comparison's own wrapper session.
