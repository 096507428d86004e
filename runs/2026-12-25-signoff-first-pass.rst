First whole sign-off runs
=========================

Two whole runs of the sign-off command were made on the first routed layout
at 770 MHz. The first ran on a saved copy of the layout that the flow had
built in the working tree, the second from a clean checkout of commit
``53ebcd9`` with ``make signoff``, which rebuilt every stage to GDS.

First run
---------

Twenty-two checks passed, among them slack in both modes at both corners,
clocks, electrical, routing, DRC, LVS, gate-level simulation and mutants.
Seven failed::

   FAIL  structure   16 unread inputs not listed under [[allow]]: pwdata[16] ... pwdata[31]
   FAIL  crossings   rst_n reaches u_intake.u_first_gate.u_cell.ENA, which is no flip-flop, ... and 10570 more
   FAIL  equiv       11277 of 11281 registers' next states differ from the synthesised netlist
   FAIL  rtl         11101 of 11107 registers' next states differ from the RTL
   ERROR power       power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir          (the same)
   ERROR record      runs/signoff.csv has no row for viviers_ccs

The crossing failure was a real fault in the netlist. Synthesis had built the
``test_mode`` bypass of ``ccs_reset_sync`` as an OA222 cell with a consensus
term, so with ``test_mode`` held at 0 the raw ``rst_n`` still had a
structural path into 11,021 core flops and every clock gate's enable. The
bypass is now one AO21 kit cell that passes the raw reset only when
``test_mode`` is 1. The equivalence failures came from the scan chains,
which the configuration had not yet listed under ``[[inserted]]``, and the
unread inputs are the write data bits above the widest register.

Second run
----------

After those fixes 26 checks passed. Three remain open::

   ERROR power       power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir          (the same)
   ERROR record      runs/signoff.csv has no row for viviers_ccs: run once with --record, and commit it

The locked limits give the SRAM power by macro name and name only the
128-row bank. The 512-slot build uses ``fakeregfile_64x64``, so the power
and IR checks stop before they measure. The project's configuration adds the
64-row bank at 1.5 mW, which the specification gives every two-port macro,
but cannot remove the locked entry. The item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (working-tree layout)
     - Second run (``53ebcd9``, clean checkout)
   * - Setup slack, worst mode and corner (ps)
     - 77.4
     - 52.3
   * - Hold slack, worst mode and corner (ps)
     - 9.9
     - 6.8
   * - Synthesized cells
     - 52,948
     - 52,760
   * - Cell area (um2)
     - 8,994.8
     - 9,122.3
   * - Core area (um2)
     - 20,700
     - 20,821
   * - Wire length (um)
     - 713,000
     - 726,090
   * - Checks passed
     - 22
     - 26

Both runs report every figure that touches an SRAM as an estimate, because
the SRAM timing views are typical only.

Static IR drop, diagnostic
--------------------------

To see how far the grid is from its limit, the power and IR checks were run
once on the first layout from a scratch copy of the configuration whose
limits leave out the 128-row entry. This is a measurement, not sign-off::

   PASS  power        power_mw=68.049
   FAIL  ir           drop/VDD: 8.0203 % (at most 2.5), 56.1 mV at g_bank[7].u_bank.u_sram.depth_64.u_macro
   FAIL  ir           drop/VSS: 10.887 % (at most 2.5), 76.2 mV at g_bank[5].u_bank.u_sram.depth_64.u_macro

The worst drop lies at the banks along the south edge, furthest from the
bumps. The grid is the next work. The power figure rests on typical-only
SRAM views and the fixed macro powers of the specification, so it is an
estimate.
