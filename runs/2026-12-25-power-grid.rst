Power grid and static IR drop
=============================

A diagnostic power and IR run on the first routed layout read 8.02% on VDD
and 10.89% on VSS against 2.5%. The run used a scratch copy of the
configuration whose limits leave out the locked SRAM power entry for the
128-row bank, because that entry stops the check on the 512-slot build
(see ``signoff/pending``). It is a measurement, not sign-off, and its power
rests on typical-only SRAM views and the fixed macro powers, so every figure
here is an estimate::

   fail drop/VDD: 8.0203 % (at most 2.5), 56.1 mV at g_bank[7].u_bank.u_sram.depth_64.u_macro (214.942, 16.08)
   fail drop/VSS: 10.887 % (at most 2.5), 76.2 mV at g_bank[5].u_bank.u_sram.depth_64.u_macro (175.684, 16.08)
   figures: power_mw=68.049

Cause
-----

The SRAMs draw 52.7 of the 68.0 mW, so about 75 of the 97 mA flow into the
28 um strip along the south edge. The voltage map put 40 to 76 mV of drop in
that row and under 20 mV above it. Three things made it worse:

- VSS had no bump over the SRAM row, so 72.5 mA crossed y = 31 on M9 and M7,
  and VDD had no bump near the east end, where bank 7 sits.
- Only two of the eight banks had a VDD M7 strap over them, so each bank's
  8.3 mA ran sideways along the 0.288 um M6 straps (25 mV in one 7 um
  segment).
- Each bump fed only three points of its strap.

Fix
---

- The bump grid of the integration notes now has 24 bumps a net on a 30 by
  32 um grid, with the lowest row of each net over the SRAM row and a bump
  near each end of it. Each 10 um pad feeds five points along its M9 strap.
- M8 is 2.0 um wide (the technology's maximum) at a 10 um pitch, and M9
  2.0 um at 15 um.
- Each SRAM has its own M6 and M7 straps, joined to the M8 mesh straight
  above it, so no bank current runs sideways on M6.
- The core M5 straps are at 5.4 um instead of 10.8 um, so that the narrow
  channels between banks hold straps of both nets.
- The clock tree stage upsizes a tree driver whose loads exceed the 60 ps
  slew limit, because the new grid moved placement and one clock gate's
  branch read 63.8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Drop VDD
     - Drop VSS
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - First layout
     - 8.02% (56.1 mV)
     - 10.89% (76.2 mV)
     - 68.0
     - 55.3
     - 10.9
     - 0
   * - Bumps over the SRAM row, wider mesh, SRAM straps
     - 2.04%
     - 2.10%
     - 68.1
     - 51.3
     - 7.7
     - 0
   * - Denser M5, M9 at 15 um
     - 1.10%
     - 2.17%
     - 68.1
     - 107.7
     - 10.8
     - 0
   * - Final grid, eight bumps a row for each net
     - 1.10% (7.68 mV)
     - 1.50% (10.5 mV)
     - 68.1
     - 107.7
     - 10.7
     - 0

The final grid leaves 1.4 points on VDD and 1.0 on VSS for B0, whose power
is about 800/770 of A0's. The B0 workload's drop has not been measured. The
setup and hold figures in this table are the flow's own, not sign-off's.
