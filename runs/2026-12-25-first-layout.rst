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
     - 47.5
     - 0
     - 9.8
     - not routed
     - not routed
     - 11,628
     - 62,262
   * - Global route
     - 46.9
     - 0
     - 11.7
     - 0
     - not routed
     - 11,708
     - 63,075
   * - Detailed route, extracted
     - 67.1
     - 0
     - 11.6
     - 0
     - 0
     - 11,708
     - 63,075

Areas include the ten SRAMs (2,595 um2) and exclude taps and fill. The
slowest path after extraction runs from ``u_issue.next_row_q[1]`` to
``g_bank[1].u_bank.op_q[37]``, the ISSUE write into a bank's operation
register. Every figure that touches an SRAM rests on its typical-only view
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
analysis on ``scan_en`` and ``test_mode`` for ``repair_design`` alone and
repair with a 10% slew and capacitance margin. The worst ``SE`` slew then
fell to 268 ps. The two unbuffered ports had lost their port buffers to setup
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
     - After the fixes
   * - Setup, slow corner (ns)
     - 0.066
     - 0.077
   * - Hold, fast corner (ns)
     - 0.0075
     - 0.0099
   * - Port register skew to the mean, slow (ns), limit 0.065
     - 0.021
     - 0.013
   * - Clock pin slew, typical (ps), limit 60
     - 31.9
     - 31.8
   * - Worst slew, slow (ns), limit 0.32
     - 0.339 (14 pins over)
     - 0.311
   * - Ports without a buffer
     - 2
     - 0

Not checked
-----------

This run did not check DRC, LVS, the power grid, IR drop, power, antennas
beyond the router's own check (ASAP7 has no antenna rules), equivalence of
the routed netlist, or the testbench on the netlist. The GDS holds no layout
for either SRAM, because the kit ships none.
