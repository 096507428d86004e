Viviers-CCS releases
====================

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
