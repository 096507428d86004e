Compact derivative, first full pass
===================================

The compact derivative is the 512-slot design laid out fresh at 800 MHz in
at most 80% of A0's die, built with ``make VARIANT=compact`` into
``build/compact`` and signed off with ``signoff/viviers_ccs_compact.toml``.
This record covers the routing figures of A0 that chose the band and pin
layers, the first synthesis, the trial placements that chose the report's
box, the full pass and the first whole sign-off run. The full pass was
built at eight threads from the flow files of commit aad2a5d, and its final
DEF (SHA-256 2d501e9f...) was rebuilt unchanged from them. Figures that
touch an SRAM rest on its typical-only view and are estimates.

Routing usage of A0
-------------------

``make route-usage`` routed the released A0 placement (``6_2_repair``, the
same database as release 1.3) with OpenROAD's global router on M2 to M7 and
wrote its congestion map per layer. The table gives the mean share of
capacity over the map cells of each region, the share of cells at 90% or
more and the highest cell. The pin field runs from y = 85.32 um to the top
of the die, the band from 69.12 to 85.32 um and the centre from 31.24 to
69.12 um, across the core.

=====  ===================  ===================  ===================
Layer  Pin field            Crossbar band        Centre
=====  ===================  ===================  ===================
M2     64.8% / 20.9% / 100  61.9% / 9.0% / 100   75.1% / 25.8% / 100
M3     32.1% / 0.6% / 100   42.8% / 2.5% / 100   61.6% / 12.8% / 100
M4     51.4% / 10.7% / 100  37.5% / 0.7% / 100   56.2% / 9.6% / 100
M5     11.5% / 0.0% / 58    13.7% / 0.0% / 75    23.1% / 0.8% / 100
M6     17.7% / 0.4% / 100   7.7% / 0.0% / 56     21.1% / 1.2% / 100
M7     3.6% / 0.5% / 100    5.7% / 0.8% / 100    6.1% / 0.8% / 100
=====  ===================  ===================  ===================

Over the whole die the router used 51% of M2, 47% of M3, 42% of M4, 15% of
M5, 18% of M6 and 0.7% of M7, with no overflow. The north pins therefore
stay on M5 alone, and the band's cap goes up to the core's planned average,
since at A0's 50% the band used less of every layer than the centre.

First synthesis
---------------

The compact derivative was synthesized from the released RTL with the
functional constraints at 1,250 ps. B0 is A0's netlist after timing ECO, so
its synthesized figures are A0's.

========================  ===========  ===========  =================  ===========================
Build                     Cells        Registers    Cell area (LEF)    Clock met by estimate
========================  ===========  ===========  =================  ===========================
A0 and B0 (1,298.7 ps)    52,760       11,416       7,426.2 um2        11 ps to spare
Compact (1,250 ps)        52,357       11,416       7,419.8 um2        6 ps to spare
========================  ===========  ===========  =================  ===========================

The synthesis estimate's latest path runs from the step table's read data
(``u_step_table.u_low.u_macro/rd_out[50]``) to a rail load register.

Trial placements
----------------

Each trial ran floorplan, power grid, scan, global and detailed placement
and ``make VARIANT=compact trial-route``, a global route of the placed
design with the global-route stage's router and layers, which fails on any
overflow. The outline, macros, pins and densities were those of the plan
in every trial. The last column is the router's own estimate of the routing
demand over 115% of what detailed routing can fill, in tracks, and the
share of the die over 100%. A0's global route read 608 tracks and 9%, and
the 1,024-slot derivative's 1,188 tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Report box
     - Placed setup
     - Overflow
     - Demand over 115%
   * - 1
     - East end of the centre strip, 70%, about 111 x 27.8 um
     - +70.5 ps
     - 252
     - 42,318 tracks, 35%
   * - 2
     - Column at the east end over the centre strip and the band, 70%
     - +68.5 ps
     - 410
     - 15,544 tracks, 23%
   * - 3
     - As trial 1, cells swell where the routes crowd
     - +48.6 ps
     - 2,301
     - 59,474 tracks, 44%
   * - 4
     - As trial 2, cells swell
     - +70.0 ps
     - 0
     - 6,769 tracks, 23%
   * - 5
     - Column at the west end, 70%, cells swell
     - +61.2 ps
     - 0
     - 3,161 tracks, 23%
   * - 6
     - As trial 4, 12 um above the macro row left free
     - +76.6 ps
     - 0
     - 31,473 tracks, 37%
   * - 7
     - As trial 4, box at 85%
     - +46.2 ps
     - 0
     - 5,529 tracks, 20%
   * - 8
     - Column at the west end, 85%, cells swell
     - +73.2 ps
     - 0
     - none over 115%; worst area at 124%, 23% over 100%
   * - 9
     - Column in the middle, 70%, cells swell
     - +60.8 ps
     - 3
     - 28,066 tracks, 41%
   * - 10
     - As trial 5, placement density 0.72
     - +87.0 ps
     - 0
     - 3,081 tracks, 24%

Trial 1 overflowed at x = 130 to 150 um over the whole height. Cutting the
placed design upright there, 3,154 nets cross x = 136 um, against about
3,460 horizontal tracks, and 1,075 of them are the report's own nets. In a
box 27.9 um tall, the report alone takes most of the horizontal tracks in
its rows. The full flow from trial 1 stopped in the global-route stage
with 1,387 gcell edges over capacity.

Trial 4 had no overflow, and the full flow reached detailed routing with
+39.7 ps at global route. The router then diverged (84,021, 97,761 and
88,010 violations in its first three passes, 69,215 of them shorts on M6)
and was stopped. The router's estimate put the worst area at the south-west
corner of the report box, above bank 4. The unit picture showed the logic of
banks 4 to 7 in their channels, with the crossbar and the ready tracker
that it feeds west of the box, so their wires ran through the macro row,
where only M6 crosses the banks.

With the column at the west end (trials 5, 8 and 10), the banks under it
are 0 to 3, and the demand over 115% fell to about half. A denser box
(trial 8) left no area over 115%, and it was chosen. Placement density 0.72
(trial 10) gave more placed slack but no better routing estimate, so the
plan's 0.76 stands.

Full pass
---------

The layout of trial 8 was run to GDS at eight threads.

=================================  =========  ========  ===========
Stage                              Setup      Hold      Cells
=================================  =========  ========  ===========
Global placement, before repair    -57.1 ps
Placement, after repair            +73.2 ps
Clock tree                         +27.0 ps   +3.1 ps
Repair at both corners             +27.9 ps   +9.7 ps   60,237
Global route, with repair          +4.4 ps    +12.1 ps  60,728
Detailed route, first slew round   +20.4 ps   +12.6 ps  60,741
Final, extracted                   +30.9 ps   +12.6 ps  60,746
Sign-off, slow and fast corners    +58.7 ps   +10.4 ps  60,746
=================================  =========  ========  ===========

The stage figures are the flow's timer, and the last row is the sign-off
command's. The global route had no overflow, and the detailed router
converged in six passes (16,486, 7,635, 5,526, 3,788, 787 and 0
violations). Three slew rounds on the extracted wires changed 21, 6 and 4
cells and left no slew or capacitance violation. The placed slack met the
plan's gate of +35 ps. Placement lost 69 ps to global route, against A0's
32 ps, and regained 26 ps on the extracted wires.

Ten worst setup endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make VARIANT=compact stage-endpoints ENDPOINT_STAGE=final`` on
sign-off's slow-corner parasitics, in the flow's timer:

========  ================================  ====================================================================
Slack ps  Class                             Endpoint (startpoint)
========  ================================  ====================================================================
25.5      port path, recovery               ``u_apb_reset.stage1_q`` (``presetn``)
25.5      port path, recovery               ``u_apb_reset.stage2_q`` (``presetn``)
60.0      port path, recovery               ``u_apb_reset.stage1_q`` (``presetn``), second entry
60.0      port path, recovery               ``u_apb_reset.stage2_q`` (``presetn``), second entry
62.3      port path                         ``g_port[4].u_port.head_q[17]`` (``cmpl4_data[4]``)
63.2      port path                         ``g_port[2].u_port.skid_q[36]`` (``cmpl2_data[4]``)
66.9      port path                         ``g_port[7].u_port.skid_q[36]`` (``cmpl7_data[1]``)
66.9      scoreboard bank to ready tracker  ``u_ready_tracker.ready_q[308]`` (``g_bank[2].u_bank.modify_q[23]``)
68.6      port path                         ``g_port[4].u_port.skid_q[36]`` (``cmpl4_data[4]``)
68.8      port path                         ``g_port[3].u_port.skid_q[36]`` (``cmpl3_data[1]``)
========  ================================  ====================================================================

The sign-off command's own worst path is the ``presetn`` recovery into the
APB reset synchronizer, +58.7 ps against its 1.25 ns bound, and its worst
register path is the bank to ready tracker path above, +67.3 ps.

SRAM-launched paths
~~~~~~~~~~~~~~~~~~~

======================================  ==============  =====================
Layout                                  Worst           Endpoints listed
======================================  ==============  =====================
Placement, placement parasitics         +85.1 ps        33 within 200 ps
Global route, global-route parasitics   +86.3 ps        50 within 200 ps
Final, sign-off's slow-corner SPEF      +98.7 ps        47 within 200 ps
======================================  ==============  =====================

The plan asked for 128 ps at placement (B0's 96 ps plus A0's loss to global
route). The placement kept 85.1 ps, and that shortfall was taken as a risk.
On the routed layout the worst SRAM-launched path keeps 98.7 ps, 2.7 ps
more than B0's 96 ps. These are estimates on the typical-only SRAM views.

Port distances
~~~~~~~~~~~~~~

``make VARIANT=compact port-distance`` on the final layout:

==============================  ==============  ===============
Registers                       Mean            Worst
==============================  ==============  ===============
Completion ports, rails 0 to 7  8.1 to 12.6 um  15.2 to 24.2 um
Issue outputs, rails 0 to 7     7.7 to 9.5 um   13.6 to 20.1 um
Report outputs                  7.1 um          14.7 um
Descriptors                     74.1 um         124.5 um
APB                             117.3 um        151.6 um
==============================  ==============  ===============

The rail and report registers sit under their pins, as in the 1,024-slot
derivative. In the same endpoint listing, the worst path that starts or ends
in the report keeps +113.2 ps (``u_report.active_q[32]`` to
``u_report.pick_id_q[1]``), 75 report paths lie within 200 ps of failing,
and no report output port does. The descriptor and APB registers do not. The report column holds
the north-west corner, so the intake and APB logic was placed in the centre.
Their paths pass sign-off, and this is listed as a weakness.

First whole sign-off
--------------------

``signoff run signoff/viviers_ccs_compact.toml`` (whole, not recorded) on
this layout gave SIGNOFF FAIL with 28 checks passed and one failed, the
record, because runs/signoff.csv has no compact row until a recorded run
writes one.

========================================  ===============================
Figure                                    Value
========================================  ===============================
Die                                       207.522 x 85.59 um, 17,761.8 um2
Core, utilization at sign-off             16,514.2 um2, 71.4%
Placed cells, cell area                   60,746, 9,094.1 um2
Setup (slow), hold (fast)                 +58.7 ps, +10.4 ps
Shift mode setup                          +684.9 ps
Clock skew, port skew, clock slew         23.4 ps, 11.8 ps, 35.8 ps
Power, IR drop (estimates)                70.2 mW, 1.55% (10.9 mV)
Coverage, mutants                         99.07% lines, 98.75% branches,
                                          100% and 100% in control
Gate-level simulation                     24 of 24
Bench latency, issue, completions         8 cycles, 1,000 and 8,000 a
                                          thousand cycles
DRC                                       0 beyond the stock rules
========================================  ===============================

The IR drop of 1.55% compares with the plan's estimate of about 1.8% and
B0's 1.54% at the same power.

``make own-checks-compact`` passed on the same layout: the trial route,
scan shift through all eight chains, four-state reset on the RTL and the
final netlist, SLVT (4.9%), outline and utilization, the floorplan and pin
check (north pins 0.1348 um apart on M5, west pins 0.768 um apart on M4, die
within 17,776 um2), the bump plan against the sign-off feed points, and
equivalence of the placed and final netlists with the RTL. ``make
compact-pitch-bad`` showed the floorplan check failing when the settings
state A0's 0.864 um for the compact layout's west pins.

Release runs
------------

The first ``make release`` of five configurations, on a clean clone of
commit ``aad2a5d``, rebuilt A0, B0, the 1,024-slot derivative and the
compact derivative with their release 1.3 and first-pass final DEFs, and
its recorded runs of A0 and the compact derivative gave SIGNOFF PASS. It
never started C0. ``make signoff`` now builds the configurations in one
parallel make, and that make looked for ``build/b0/final.odb`` and each C0
round's SPEF before the rules that copy or write them had run. It found no
rule for them, skipped ``signoff-c0``, and would have failed the release,
so the run was stopped. Commit ``c81a1c9`` gives those files rules that
depend on the database beside them, and ``make -n -j3 c0`` from an empty
build folder then finds every rule. The release was run again from that
commit and exited 0 after 11,263 s, while ``.ci/run`` ran twice beside it.
Every final DEF was rebuilt unchanged: A0 ``af154485...``, B0
``9505e9b1...``, C0 ``2cb291ca...``, the 1,024-slot derivative
``59d89133...`` and the compact derivative ``2d501e9f...``. The recorded
run of the compact derivative gave the same figures as its first whole run
above, and wrote its rows of runs/signoff.csv. The verdict lines:

.. code-block:: text

   SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viviers_ccs_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: every configuration passed, 11263 s

In the compact derivative's release run the ``record`` check compared 23
figures with the recorded rows and passed.

Landing checks
--------------

``make ci`` now runs the compact derivative's synthesis, placement, early
sign-off, floorplan check and equivalence after the 1,024-slot
derivative's. ``.ci/run`` with an empty ``HOME`` passed on a clean clone of
``aad2a5d`` in 963 s, of ``692793b`` in 899 s and of ``3034ff2`` in
720 s, each while a release run shared the machine, against the 20-minute
aim.

Not checked here
----------------

The DRC ran on 38 of the die's 189 windows, as in every configuration. The
descriptor and APB port distances are not bounded by any check. The
hand-off views and their comparison, and the recorded and release runs,
are in the release record.
