Viviers-CCS integration notes
=============================

Viviers-CCS is a flat ASAP7 block that sits under the transport engine on the
NIC's north side. The default build has 512 chunk slots, with eight
``fakeregfile_64x64`` scoreboard banks and two ``fakeram7_128x64`` step
table macros. Its wide ports face the engine along the north edge, and
its APB, scan, clock and reset pins are on the west edge. It has one supply
and is fed from the bumps through its own M8 and M9 mesh. The ports and
registers are specified in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Pin
     - Functional mode
     - Scan shift
   * - ``clk``
     - 770 MHz (1.2987 ns) for A0, 800 MHz (1.25 ns) for B0
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - Active low, asserted asynchronously, at least 4 ``pclk`` cycles
       (40 ns) and 4 ``clk`` cycles long
     - Passed straight to the flops with ``test_mode`` at 1
   * - ``presetn``
     - Active low, asserted asynchronously, at least 4 ``pclk`` cycles long
     - Passed straight to the flops with ``test_mode`` at 1

Both clocks must run while either reset is asserted. You may release each
reset at any phase of its clock, because each is synchronized inside the
block. After ``rst_n`` rises, the core takes no descriptor or completion for
two ``clk`` edges and then 64 more cycles (128 at 1024 slots) while the
scoreboard banks clear their rows. After ``presetn`` rises, the first APB
transfer completes at the fifth ``pclk`` edge at the earliest. The block is
timed with 39 ps of setup uncertainty on ``clk`` at both frequencies and 8 ps
of hold uncertainty. Your clock at the ``clk`` pin must not need more.

Port timing
-----------

Each budget is the share of the period that the logic outside the block may
use, in either direction. The block uses the rest, counted from the mean
clock arrival at its port registers. Every port is timed as driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

==========================  =======  ============  ============
Interface                   Budget   A0            B0
==========================  =======  ============  ============
Descriptors                 35%      0.455 ns      0.438 ns
Issue                       45%      0.584 ns      0.563 ns
Completions                 40%      0.519 ns      0.500 ns
Reports                     40%      0.519 ns      0.500 ns
APB (``pclk``)              40%      4.0 ns        4.0 ns
==========================  =======  ============  ============

Every handshake output is gated by its domain's reset in the last gate before
the pin. On ``clk`` these gates take their reset from a synchronizer of
their own, apart from the core's register reset. A gated output can fall
without a clock edge while the reset is asserted. Do not time those paths
from the reset as synchronous.

Pin order
---------

The north edge holds the wide ports, west to east, in the transport engine's
order. Within each interface the valid comes first, then the ready, then the
data bits in ascending order.

.. list-table::
   :header-rows: 1
   :widths: 12 73 15

   * - Order
     - Ports
     - Pins
   * - 1
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - 130
   * - 2
     - ``issue0_valid``, ``issue0_ready``, ``issue0_data[95:0]``
     - 98
   * - 3
     - ``cmpl0_valid``, ``cmpl0_ready``, ``cmpl0_data[63:0]``
     - 66
   * - 4 to 17
     - Issue, then completion, of rails 1 to 7 in turn
     - 1,148
   * - 18
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66

The 1,508 north pins are on M5, spread evenly over the core width, about
0.151 um apart at the width of 227.50 um that the plan derives from the
first placed run. The west edge holds 103
pins on M4 at a 0.864 um pitch, centred, in this order from north to south:
``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
``prdata[31:0]``, ``pready``, ``pslverr``, ``pclk``, ``presetn``, ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``.
Bits of each bus run from bit 0 in the north.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal and 0.63 V at the
slow sign-off corner. Signals use M1 to M7, and M8 and M9 carry the power
mesh only. You must not route over the block on M8 or M9.

The static IR drop within the block is at most 2.5% of the supply on each
net, measured from the bumps to the cells. The drop in the package and in
the chip above the bumps is not part of that share, and you must budget it
at the chip level.

Bump grid
~~~~~~~~~

The IR analysis assumes that bumps feed the M9 straps directly. Each net has
its bumps on a grid of 30 um in x and 32 um in y. The VSS rows lie 16 um
north of the VDD rows, and every bump lands on an M9 strap of its own net.
The lowest row of each net lies over the SRAM row, which draws most of the
block's current, and both nets have a bump near each end of that row. Each
bump has a 10 um square pad, which leaves 6 um between the pads of
neighbouring rows and 1.5 um between a pad and the nearest strap of the
other net. The analysis models a bump as five feed points along the M9 strap
under it, 2 um apart, so that the strap is fed over the whole length of the
pad. Coordinates below are measured from the core's south-west corner, which
lies 2.16 um inside the die on both axes.

========  =======================  ===============  ===========================
Net       x (um)                   y (um)           Bumps at 227.50 x 90.99 um
========  =======================  ===============  ===========================
VDD       5 + 30i, i = 0 to 7      5, 37 and 69     24
VSS       12.5 + 30i, i = 0 to 7   21, 53 and 85    24
========  =======================  ===============  ===========================

The M9 straps are 2.0 um wide, with VDD at 5 + 15k um and VSS at 12.5 + 15k um
from the core's west edge. When a layout run's outline differs from the
derived one, the grid keeps its pitch and its origin, and bumps whose pad
would leave the core are dropped. The sign-off power run of the 512-slot
layout gives 68 mW, of which the SRAM row takes 53 mW. That is about 4 mA a
bump on average, and more over the SRAM row. That power figure is an
estimate until the workload's power run at 800 MHz replaces it.

SRAM power
~~~~~~~~~~

The IR analysis adds a fixed power to each macro, as the specification's
limits give for every two-port and single-port macro.

======================  ==================  =========  =========
Macro                   Kind                Count      Power
======================  ==================  =========  =========
``fakeregfile_64x64``   Two-port bank       8          1.5 mW
``fakeregfile_128x64``  Two-port bank       8          1.5 mW
                        (1024 slots)
``fakeram7_128x64``     Single-port table   2          1.0 mW
======================  ==================  =========  =========

That gives 14 mW of macro power at either size. Figures that rest on these
assumptions or on the typical-only SRAM timing views are estimates.

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Tie ``scan_en`` and ``test_mode`` to 0 in functional
mode. In scan shift, set both to 1 and run both clocks at 100 MHz. Chains 0
to 6 hold the ``clk`` flops and chain 7 the ``pclk`` flops, and each chain
shifts on one clock. The chains are stitched by location after the first
global placement. Because the kit's scan flop has only an inverted output, a
chain can invert its data. The hand-off gives each chain's length and
inversion. The scan data ports are timed at 40% of the period of their
chain's clock.

Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``. None of them is kept in the repository.

=================  ===========================================================
View               Contents
=================  ===========================================================
GDS                Merged layout of the block. The SRAMs are empty cells of
                   their LEF size, because the kit ships no SRAM layout, and
                   must be replaced by the memory views at chip level.
LEF                Abstract with pins, obstructions on M1 to M7 and the M8
                   and M9 mesh as supply pins
Liberty            Timing models at the slow and the fast corner, each
                   written in a session of its own from constraints without
                   driving cells
Netlist            Routed Verilog netlist with scan
SPEF               Parasitics of the routed block. The kit has one set of
                   extraction rules, so one file serves both corners.
SDC                Functional constraints without driving cells
=================  ===========================================================

A0 views are built at 770 MHz and B0 views at 800 MHz from the last ECO
round. Timing arcs that pass through an SRAM rest on its typical-only view
and are estimates.
