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
     - Cell area (um2)
     - Synthesis estimate at 1.2987 ns
   * - 1024
     - 60,771
     - 11,728
     - 11,010.5
     - met, 3 ps to spare
   * - 512
     - 53,118
     - 10,955
     - 9,787.7
     - met, 11 ps to spare

The planned size is about 50,000 cells. At 512 slots the block lies 3,100
cells above it and at 1024 slots 10,800 above it, so ``CHUNK_SLOTS`` is set to
512. The scoreboard banks are then ``fakeregfile_64x64`` and a step holds at
most four chunks. The throughput targets are unchanged, and the testbench
measures them at both sizes.

The cell area is 30% above the 7,500 um2 that the plan first assumed, so the
outline is derived from the synthesized area and not from the plan's figure.
The difference lies mostly in registers: 11,000 flops against the 8,000 that
the estimate allowed, because every completion port and issue rail keeps a
two-entry skid and every bank keeps its pipeline registers.

The longest path that synthesis reports at 512 slots runs from the step table
output (``u_step_table.u_low.u_macro/rd_out[49]``) into a rail load counter
(``u_rail_select.load_q``), which is the selector loop through the record's
chunk size, as the plan expects.
