First layout to GDS
===================

This run took the 512-slot netlist (``fakeregfile_64x64`` banks) through the
clock tree, repair at the slow and fast corners, global and detailed routing,
fill, extraction and the GDS merge. The RTL default was still 1024 slots, so
the run synthesized a copy of ``rtl/`` whose top default is 512. Every stage
passed its own checks, and ``make layout handoff images`` ran without a
change to the flow between stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Area (um2)
     - Standard cells
   * - Placement (ideal clocks)
     - 47.3
     - 0
     - not timed
     - not routed
     - not routed
     - 11,434
     - 52,948 before repair
   * - Clock tree, slow corner only
     - 18.5
     - not reported
     - -1.9
     - not routed
     - not routed
     - not reported
     - not reported
   * - Repair, slow and fast
     - 53.5
     - 0
     - 9.8
     - not routed
     - not routed
     - 11,631
     - 62,251
   * - Global route
     - 39.4
     - 0
     - 10.4
     - 0
     - not routed
     - 11,715
     - 63,111
   * - Detailed route, extracted
     - 50.3
     - 0
     - 10.4
     - 0
     - 0
     - 11,715
     - 63,111

Areas include the ten SRAMs (2,595 um2) and exclude taps and fill. The
slowest path after extraction runs from the step table's read data into
``u_rail_select.load_q[7][7]``, the selector loop through the record's chunk
size. Repair added 1,348 hold buffers over both stages, and SLVT cells are
2.7% of the total. Every figure that touches an SRAM rests on its typical-only view
and is an estimate.

SRAM clock pins
---------------

The SRAM clock pins are taken off ``clk`` before the tree is built and then
joined to the register tree. Hanging each SRAM on the nearest register leaf
loaded those leaves with 25 fF per pin, more than a whole leaf of registers,
and the first check of the tree failed::

   clock: 12027 clock pins, worst slew 357.0 ps at u_ready_tracker.ready_q\[467\]$_SDFF_PP0_/CLK

Each SRAM now gets a buffer of its own on the net that feeds the nearest
register leaf, so it stays at the depth of the registers around it.

.. list-table::
   :header-rows: 1

   * - SRAM hookup
     - Worst sink slew, slow (ps)
     - Latest SRAM arrival (ps)
   * - Nearest register leaf
     - 357.0
     - 414
   * - Own ``BUFx8`` from the leaf's feed
     - 65.6
     - 296
   * - Own ``BUFx16f`` from the leaf's feed
     - 50.9
     - below the latest register (283)

Electrical sign-off
-------------------

A partial sign-off of the first routed layout (slack, electrical, clocks,
placement, routing) passed everything but the electrical check::

   fail slew/func/SS: 14 pins over; worst rebuffer247/A 0.3391 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: cmpl3_data[6], cmpl3_data[7]

The slew misses lie on the ``scan_en`` tree. Both modes hold the test
controls by case analysis, so repair left their nets out, while sign-off
holds every net to the slew limit. The repair stages now lift the case
analysis on ``scan_en`` and ``test_mode`` for ``repair_design`` alone. With a
10% slew margin the worst slew at sign-off was 0.311 ns, on an ``SE`` pin,
so the margin was raised to 20%, which left 0.300 ns on a data net. The two unbuffered ports had lost their port buffers to setup
repair in the placement stage, which now marks every port buffer as fixed.
That cost the placement 35 ps of setup slack (81.9 to 47.3 ps), which the
later stages recovered.

The same run showed that the floorplan check stopped its scan trace at a
``CKINVDCx20`` that repair had put into a chain, and counted fill in the
crossbar band. Both are mended in ``scripts/check_floorplan.py``.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - First routed layout
     - Fixes, 10% slew margin
     - Fixes, 20% slew margin
   * - Setup, slow corner (ns)
     - 0.066
     - 0.077
     - 0.055
   * - Hold, fast corner (ns)
     - 0.0075
     - 0.0099
     - 0.0096
   * - Port register skew to the mean, slow (ns), limit 0.065
     - 0.021
     - 0.013
     - 0.013
   * - Clock pin slew, typical (ps), limit 60
     - 31.9
     - 31.8
     - 31.8
   * - Worst slew, slow (ns), limit 0.32
     - 0.339 (14 pins over)
     - 0.311
     - 0.300
   * - Ports without a buffer
     - 2
     - 0
     - 0

The last column is the committed flow on the 512-slot copy. Its slowest sign-off path runs from
``u_step_table.u_low.u_macro/rd_out[51]`` to ``u_rail_select.load_q[7][7]``,
and its closest hold check is a scan shift path into
``u_intake.sequence_q[14]`` at the fast corner.

Rebuild from the RTL
--------------------

Once the RTL default became 512 slots, ``make layout handoff images`` was run
again from ``rtl/``, which by then also held the new reset bypass and other
RTL changes. Synthesis gave 52,760 cells and 11,416 flops, and the outline
grew to 228.150 x 91.260 um at 48.1%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2)
     - Standard cells
   * - Placement (ideal clocks)
     - 67.3
     - not timed
     - 11,607
     - before repair
   * - Clock tree, slow corner only
     - 41.0
     - -12.3
     - not reported
     - not reported
   * - Repair, slow and fast
     - 48.3
     - 9.7
     - 11,772
     - 62,649
   * - Global route
     - 35.5
     - 10.2
     - 11,835
     - 63,328
   * - Detailed route, extracted
     - 55.3
     - 10.9
     - 11,835
     - 63,328

TNS was 0, global routing had no overflow and the router left no violation
in every stage. SLVT cells are 2.0% of the total. The partial sign-off
(slack, electrical, clocks, placement, routing) passed on this layout.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Rebuild from the RTL
   * - Setup, slow corner (ns)
     - 0.052
   * - Hold, fast corner (ns)
     - 0.0068
   * - Port register skew to the mean, slow (ns), limit 0.065
     - 0.012
   * - Clock pin slew, typical (ps), limit 60
     - 31.4
   * - Worst slew, slow (ns), limit 0.32
     - 0.278
   * - Ports without a buffer
     - 0

The slowest path is still the step table's read data into
``u_rail_select.load_q``. The closest hold check is the scan shift path from
``u_issue.g_rail[5].u_rail.skid_q[93]`` to the ``SI`` pin of the same bit
of rail 6, at the fast corner.

Not checked
-----------

This run did not check DRC, LVS, the power grid, IR drop, power, antennas
beyond the router's own check (ASAP7 has no antenna rules), equivalence of
the routed netlist, or the testbench on the netlist. The GDS holds no layout
for either SRAM, because the kit ships none.
