First synthesis and the slot count
==================================

The first synthesis of the whole RTL was run at both slot counts with the same
script, constraints and slow-corner libraries (LVT, RVT and SLVT), with
registers kept as written.

.. list-table::
   :header-rows: 1

   * - ``CHUNK_SLOTS``
     - Standard cells
     - Registers
     - Area with macros (um2)
     - Synthesis estimate at 1.2987 ns
   * - 1024
     - 60,771
     - 11,728
     - 11,010.5 (8,041 of cells)
     - met, 3 ps to spare
   * - 512
     - 53,118
     - 10,955
     - 9,787.7 (7,193 of cells)
     - met, 11 ps to spare

The planned size is about 50,000 cells. At 512 slots the block lies 3,100
cells above it and at 1024 slots 10,800 above it, so ``CHUNK_SLOTS`` is set to
512. The scoreboard banks are then ``fakeregfile_64x64`` and a step holds at
most four chunks. The throughput targets are unchanged, and the testbench
measures them at both sizes.

The area that synthesis reports includes the macros (2,969.5 um2 at 1024
slots and 2,594.9 um2 at 512). The standard-cell area at 512 slots is about
7,200 um2, close to the 7,500 um2 that the plan first assumed. The floorplan
script derives the outline from the netlist that it loads, not from this
figure. With the RTL of the first placed run (52,948 cells, 7,318.2 um2 of
cells) it gives a core of 227.50 x 90.99 um at 47.9% utilization.

The longest path that synthesis reports at 512 slots runs from the step table
output (``u_step_table.u_low.u_macro/rd_out[49]``) into a rail load counter
(``u_rail_select.load_q``), which is the selector loop through the record's
chunk size, as the plan expects.
