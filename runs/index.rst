Runs
====

Each row is one run that decided something. The record named in the last
column gives the failing paths or report lines, the diagnosis and the fix.
Setup and hold are the worst slack over every mode and corner that the run
timed, in ps. Area includes the ten SRAMs. Figures that touch an SRAM rest on
its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 1024 and 512 slots
     - synthesis
     - met by estimate (3 and 11 ps)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,010 and 9,788
     - 2026-12-25-first-synthesis.rst
   * - Trial placement, 1024 slots
     - detailed placement
     - +62.9
     - 0
     - not timed
     - 0 (estimate)
     - not routed
     - 12,692
     - 2026-12-25-trial-placement.rst
   * - First layout, 512 slots
     - GDS
     - +67.1
     - 0
     - +11.6
     - 0
     - 0 router violations
     - 11,708
     - 2026-12-25-first-layout.rst
   * - First whole sign-off, working-tree layout
     - sign-off, 22 checks passed
     - +77.4
     - 0
     - +9.9
     - 0
     - deck clean beyond stock rules
     - 8,995 of cells
     - 2026-12-25-signoff-first-pass.rst
   * - Whole sign-off, clean checkout of 53ebcd9
     - sign-off, 26 checks passed
     - +52.3
     - 0
     - +6.8
     - 0
     - deck clean beyond stock rules
     - 9,122 of cells
     - 2026-12-25-signoff-first-pass.rst
   * - Power grid rework, diagnostic IR
     - GDS
     - +107.7 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - 0 router violations
     - not measured
     - 2026-12-25-power-grid.rst
   * - Recorded sign-off, clean checkout of d2a3cca
     - sign-off, 26 checks passed, power and IR open
     - +106.1
     - 0
     - +8.4
     - 0
     - deck clean beyond stock rules
     - 9,135 of cells
     - 2026-12-25-signoff-recorded.rst
