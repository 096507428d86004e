Trial placement at 1024 slots
=============================

The first run of the flow took the 1024-slot RTL (``fakeregfile_128x64``
banks) through synthesis, floorplan, power grid, scan swap, global placement
with chain stitching, repair and detailed placement at 770 MHz. Clocks were
ideal, with scan flops, 24 clock gates, 5% and 10% derates and 39 ps of
setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 59,905 cells, 12,088 flops, 8,092 um2 of cells and 2,969.5 um2 of macros
   * - Floorplan
     - core 240.30 x 96.12 um, ratio 2.500, 47.9% utilization
   * - Scan
     - 12,084 flops swapped, chains 0 to 6 of 1,681 to 1,687 flops, chain 7 of 281
   * - Global placement
     - setup +7.7 ps
   * - Detailed placement
     - setup +62.9 ps, TNS 0, 73,088 cells, 55% utilization, SLVT 4.1%

The slowest endpoints were the oldest-step mask registers of the report
unit, 24 stages from ``u_report.active_q``::

   u_report.oldest_mask_q[119]   +62.9 ps
   u_report.oldest_mask_q[111]   +66.3 ps
   u_report.oldest_mask_q[122]   +68.8 ps

A global-route estimate showed no overflow (M2 49%, M3 48%). The crossbar
band below the pin field held 29.2% density against a 50% cap, set by a
blockage during global placement only.

The run decided that the flow meets the trial target (no worse than about
-65 ps at placement) with margin, so the slot count could follow the cell
count. The RTL then moved to 512 slots. The netlist of this run came from
a copy of the RTL taken while the core was still being written, so its
figures do not belong to any committed RTL.
