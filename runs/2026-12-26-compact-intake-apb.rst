Compact derivative, descriptor and APB registers at their pins
===============================================================

In release 1.4 the report's column held the north-west corner of the
compact layout, and the descriptor and APB port registers were placed in
the centre, 74.1 um and 117.3 um from their pins on average. The worst
sign-off path was the ``presetn`` recovery into the APB reset synchronizer,
+58.7 ps against its 1.25 ns bound. This record gives those registers
regions at their pins, the trials that placed the report's column beside
them, and the full pass and whole sign-off run of the new layout. The die,
macros, pins, bumps and densities other than the report's are those of
release 1.4. The layout was built at eight threads from the flow files of
commit ``055d2ba``. Figures that touch an SRAM rest on its typical-only view
and are estimates.

Regions
-------

``flow/regions.tcl`` now finds the port registers of a group by walking
from its data bus pins through logic to flip-flops, as
``scripts/port_distance.py`` measures them, and adds the cells that serve
only those registers.

=====================  ===============================================  ==============  =========
Region                 Box                                              Instances       Filled
=====================  ===============================================  ==============  =========
Descriptor registers   under the descriptor pins, x 2.2 to 19.6 um,     256             41%
                       the north band's 8.1 um
APB registers          west edge, 2.75 um wide, y 24.3 to 75.3 um,      429             60%
                       sized from its cells at 60%
Reset synchronizers    beside ``rst_n`` and ``presetn``, 5 um wide,     9               5%
                       in the gap west of bank 0
Report column          east of the APB strip, from 2.7 um above the     12,998          80%
                       macro row to 2.7 um below the north band
=====================  ===============================================  ==============  =========

Trials
------

Each trial ran global and detailed placement with the regions and
``make VARIANT=compact trial-route``, a global route before the tree that
fails on any overflow. The last column is the router's estimate of the
demand over 115% of what detailed routing can fill, and its tightest area.

.. list-table::
   :header-rows: 1

   * - Trial
     - Report column
     - Placed setup
     - Overflow
     - Demand over 115%
   * - 1
     - 85%, full height, east of the APB strip
     - +62.7 ps
     - 106
     - 14,349 tracks; worst 155%, 26.9% of the die over 100%
   * - 2
     - 80%, full height
     - +64.7 ps
     - 553
     - 13,629 tracks; worst 161%, 26.8%
   * - 3
     - 85%, 5.4 um free above the macro row
     - +65.9 ps
     - 136
     - 11,159 tracks; worst 156%, 29.1%
   * - 4
     - 80%, 2.7 um free above the macro row
     - +71.4 ps
     - 35
     - 12,638 tracks; worst 153%, 27.6%
   * - 5
     - 80%, 2.7 um free above the macro row and below the north band
     - +90.2 ps
     - 0
     - none; worst 128%, 28.6%
   * - 6
     - 80%, 5.4 um free above the macro row
     - +61.3 ps
     - 117
     - 9,847 tracks; worst 151%, 31.7%
   * - 7
     - 80%, 5.4 um free below the north band
     - +69.1 ps
     - 0
     - none; worst 126%, 26.4%

Trial 1 overflowed along x = 61 to 62 um from y = 38 to 83 um, the
column's east edge, and at x = 66 um over bank 3, all on the horizontal
layers (M2 38, M4 34, M6 29 edges). The unit picture showed the intake and
APB logic east of the column, so the wires from the descriptor band and
the APB strip crossed the column's east edge beside the report's own. A
lower density alone (trial 2) moved the edge east and overflowed more. Free
rows above the macro row or below the north band gave those wires a way
past the column, and with both (trial 5) the route had no overflow and no
area over 115%. The unit picture of trial 5 shows the APB logic in the lower
channel and the intake logic in the upper one. Trial 5 was chosen: report
density 0.80, ``report_gap`` and ``report_top_gap`` 2.7 um.

Full pass
---------

``make layout-compact`` from the chosen settings: global route without
overflow, the detailed router converged with 0 violations, and three slew
rounds on the extracted wires changed 43, 4 and 0 cells (17, 2 and 0 slew
violations). The unit picture is ``doc/images/layout_compact.png``.

``make VARIANT=compact port-distance``, final layout:

==============================  ================  ================
Registers                       Mean              Worst
==============================  ================  ================
Descriptors                     9.0 um            14.5 um
APB                             9.5 um            30.4 um
Completion ports, rails 0 to 7  8.0 to 9.3 um     16.2 to 22.9 um
Issue outputs, rails 0 to 7     6.7 to 10.0 um    13.6 to 21.0 um
Report outputs                  7.4 um            14.6 um
==============================  ================  ================

The compact layout's own checks now hold the descriptor and APB means to
20 um. ``make compact-distance-bad`` shows the bound failing on a copy of
the final DEF with every intake and APB cell moved to x = 150 um, and it
failed as well on release 1.4's compact DEF::

    FAIL: apb registers lie 117.26 um from their pins on average, over 20 um
    FAIL: desc registers lie 74.08 um from their pins on average, over 20 um

Whole sign-off run
------------------

``signoff run signoff/viviers_ccs_compact.toml --release`` on the new layout
passed 28 checks and failed one, the ``record``, because the recorded rows
were release 1.4's layout: its wire length is 688,290 um against the
recorded 667,620 um. The release run of doc/release.rst records the new
rows.

Before and after
----------------

=====================================================  ==========================  ==========================
Figure                                                 Release 1.4                 This layout
=====================================================  ==========================  ==========================
Descriptor registers from their pins, mean and worst   74.1 um, 124.5 um           9.0 um, 14.5 um
APB registers from their pins, mean and worst          117.3 um, 151.6 um          9.5 um, 30.4 um
Trial route overflow                                   0                           0
Demand over 115%, tightest area                        none, 124%                  none, 128%
Setup after placement                                  +73.2 ps                    +90.2 ps
Setup after the global-route stage                     +4.4 ps                     +49.6 ps
Setup, routed, flow's timer                            +30.9 ps                    +58.5 ps
Sign-off setup (SS) and hold (FF)                      +58.7 ps, +10.4 ps          +56.0 ps, +9.3 ps
Sign-off worst path                                    ``presetn`` recovery        ``u_apb.u_core`` malformed
                                                                                   status, +56.0 ps
``presetn`` recovery into the APB reset synchronizer   +58.7 ps                    +103.4 ps
SRAM-launched paths, placement                         +85.1 ps                    +95.9 ps
SRAM-launched paths, global route, before repair       +86.3 ps                    +25.9 ps
SRAM-launched paths, routed, sign-off's SPEF           +98.7 ps                    +71.4 ps
IR drop (VSS), power                                   1.55%, 70.2 mW              1.55%, 70.2 mW
DRC                                                    38 of 189 windows, 0        38 of 189 windows, 0
Placed cells, utilization at sign-off                  60,746, 71.4%               60,892, 71.4%
=====================================================  ==========================  ==========================

The SRAM-launched figures come from ``make VARIANT=compact
stage-endpoints`` at placement, at global route on the repaired placement,
and on the final layout with the sign-off run's slow-corner SPEF, in the
flow's timer. They fell from 98.7 ps to 71.4 ps on the routed layout. The
worst of them starts at the step table's low half
(``u_step_table.u_low.u_macro/rd_out[50]``). They still keep more than the
66 ps by which a slow-corner access could exceed the derated typical view,
and the paths that end at an SRAM keep 71.5 ps, but they no longer keep
B0's 96 ps. This is listed as a risk. Before the global-route stage's
repair, the APB configuration registers of the core domain
(``u_apb.u_core.cfg_timeout_q``) read -54.4 ps into the stall monitor of
bank 5, which the stage's repair closed (+49.6 ps after it).

Release run and landing checks
------------------------------

``make release`` on a clean clone of ``db6710a`` rebuilt this layout with
the same final DEF (SHA-256 ``dc5b53e2...``), recorded its rows of
runs/signoff.csv and gave SIGNOFF PASS in the recorded run (27 checks) and
the ``--release`` run (28). The compact layout's own checks passed inside
it, with the descriptor and APB means at 9.00 and 9.53 um and
``compact-distance-bad`` failing as it must. The whole release took
11,411 s (doc/release.rst). ``.ci/run`` with an empty ``HOME`` passed on a
clean clone of ``055d2ba`` in 814 s and of ``7878ccf`` in 688 s, each
while the release ran beside it.

What failed or went unchecked
-----------------------------

* The ``record`` check failed in the whole run before the release, until
  the release's recorded run renewed the rows, as expected for a new
  layout.
* The SRAM-launched margin fell by 27 ps on the routed layout. Its cause
  was not traced beyond the placement of the step table's readers, and it
  rests on the typical-only SRAM views.
* The DRC ran on 38 of the die's 189 windows, as the command draws them.
