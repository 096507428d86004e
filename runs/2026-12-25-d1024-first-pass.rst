1,024-slot derivative, first full pass
======================================

The derivative is the released RTL with ``CHUNK_SLOTS = 1024``, built with
``make SLOTS=1024`` into ``build/d1024`` and signed off with
``signoff/viviers_ccs_1024.toml`` at 800 MHz. This record covers its first
synthesis, outline, placement, routing and the first whole sign-off runs.
Figures that touch an SRAM rest on its typical-only view and are estimates.

First synthesis
---------------

Both sizes were synthesized from the frozen RTL with the same script and
libraries. The derivative's synthesis met 1,250 ps by the tool's layout
estimate, with 1 ps to spare, and its latest path runs from a bank's bypass
register into the 1,024-bit ready vector.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Cell area (LEF sizes)
     - Macros
     - Clock met by estimate
   * - A0, 512 slots
     - 52,760
     - 11,416
     - 7,426.2 um2
     - 2,594.9 um2
     - 1,298.7 ps, 11 ps to spare
   * - Derivative, 1,024 slots
     - 60,624
     - 12,449
     - 8,273.1 um2
     - 2,969.5 um2
     - 1,250 ps, 1 ps to spare

The plan expected about 60,800 cells. The derivative has 15% more cells
than A0, mostly in the 1,024-bit ready and live vectors and their pick.

Outline
-------

The floorplan stage repeats the plan's arithmetic on the synthesized
netlist: (8,273.1 + 2,969.5) / 0.48 = 23,422 um2, 358 rows, a core of
241.65 x 96.66 um (48.1%) and a die of 245.97 x 100.98 um, 24,838 um2.

Placement
---------

The first placement held only the port registers and the report's
registers in their regions. It met timing (+80.2 ps after repair at the slow
corner on estimated wires), but global routing did not converge: 47,839
tracks of overflow at first, still about 5,000 after 15 iterations. The
router named the boundary of the report region::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (196.7, 101.0) um:
      4135 nets must cross its edge, and at these settings the router counts 4139 tracks across it.

The report's logic stayed outside its registers' region, so every register
input and output crossed the region's edge. The region now also takes every
cell whose loads all belong to the report (14,496 instances, 50% of the
boxes), and its second box over the east bank pair gives the room. Global
placement then read -107.0 ps on the report's own ``after_next`` chain
before repair, and +71.3 ps after repair.

Clock tree
----------

With the regions kept after global placement, the tree stage stopped on
its clock slew check::

    clock: slew 70.9 ps at u_report.accept_tick_q[100][1]$_SDFFE_PP0P_/CLK is over 60.0 ps

The leaf buffer of that register was legalized at (186.4, 20.8) um, outside
the report region, because the legalizer keeps cells that belong to no
region out of every region, and drove its 16 registers over a wire of
21.5 ps. The regions are now dropped at the end of global placement. The
tree then met the limit: the worst clock pin slew on the final layout is
43.3 ps.

Routing
-------

The first detailed route ended with 1,183 violations, 628 of them M4
spacing faults between the access wires and the M4 blockage of banks 2, 5
and 7, at their pin edges (x = 51.67, 154.28 and 189.22 um). The kit's
register-file pins are 0.024 um squares at the macro edge, and with the edge
between two M5 tracks the access via's M4 enclosure comes within the
spacing of the blockage. The macros are now placed with their pin edges on
M5 tracks, and the route ends with no violation. Global routing has no
overflow.

Sign-off
--------

The first whole sign-off run (run A, on the layout routed with pin edges on
tracks) found these misses.

.. list-table::
   :header-rows: 1

   * - Check
     - Run A
     - Cause
     - Fix
   * - bench, coverage, mutants, gatesim, goals
     - ``test=latency`` stops on its 200,000-cycle watchdog at 1,024 slots,
       so no latency figure is measured
     - The one-tick timeout walk over every scan position takes longer
       with 128 rows (246,749 cycles)
     - The testbench's watchdog for that run grows with the rows
   * - electrical
     - 15 pins over the slow-corner slew limit, worst 0.370 ns against
       0.32 ns at ``rebuffer2351/A``
     - INVx1 repeaters from timing repair on wires of 16 to 32 um across
       and along the banks, whose extracted slew is far above the
       global-route estimate
     - INVx1 is kept out of the derivative's layout
   * - record
     - No row for viviers_ccs_1024
     - First run
     - Recorded run

Two tries at the slew misses did not serve. A slew margin of 40% in place
of 20% left two pins (0.384 ns behind a pair of INVx1 repeaters 32 um
apart along the top of the banks) and cost 28 ps of setup. A 25 um bound on
unbuffered wire added 15,000 buffers, and global routing read -876 ps. With
INVx1 kept out of the layout (run C, ``--only slack,electrical``) the
electrical check passed, with setup +66.6 ps.

The recorded run (run D) is ``signoff run signoff/viviers_ccs_1024.toml
--record`` on the layout of commit 4069d7c, which is the layout of run C::

    SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 23 (all): rtl/ccs_ready_tracker.sv:63: 'return_index == 3'(s % MAX_CHUNKS)' stuck at 0, in the logic of u_ready_tracker.return_hit
    PASS  drc          3 of 3 items passed
            note: the deck ran on 55 of the die's 275 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run D (recorded)
   * - Setup, SS
     - +42.9 ps
     - +66.6 ps
   * - Hold, FF
     - +10.1 ps
     - +8.9 ps
   * - Slew over the limit
     - 15 pins
     - none
   * - Power (estimate)
     - 71.2 mW
     - 70.9 mW
   * - Worst static IR drop (estimate)
     - 1.04%
     - 1.09% (7.6 mV)
   * - Placed cells
     - 70,670
     - 69,885
   * - Clock skew, worst clock pin slew
     - 24.4 ps, 43.3 ps
     - 16.4 ps, 33.0 ps
   * - Mutants, all and control
     - not run
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - not run
     - 99.07%, 98.75%
   * - Bench latency, issue and completion rates
     - latency not measured
     - 8 cycles, 1,000 and 8,000 per 1,000 cycles

The own checks (``make own-checks-1024``) passed on the same layout: scan
shift through all eight chains, the four-state reset test on the RTL and on
the final netlist, the targets (SLVT 4.1%, outline ratio 2.500 at 48.1% starting utilization), the floorplan and pin
check, and the bump plan against the sign-off feed points.

Port registers under their pins
-------------------------------

``make port-distance`` (``scripts/port_distance.py``) walks every data bus
bit through combinational cells to its registers and measures each
register's Manhattan distance from the nearest pin of its port group. The
table compares the final A0 layout with the final derivative. The placed
layouts of both read within 0.01 um of their final figures. In A0 the
completion-port registers of every rail and the issue registers of rails 6
and 7 lie 30 to 156 um from their pins on average. In the derivative every
issue and completion group averages 8 to 15 um. The worst completion-port
figures of the derivative belong to ``port_malformed_q``, a register of the
top that the rail regions do not hold. The report's output registers stay
in the report region, 53 um from their pins on average, against 102 um in
A0.

.. list-table:: Port register distance from the nearest pin of its group (um)
   :header-rows: 1

   * - Group
     - A0 registers
     - A0 worst
     - A0 mean
     - Derivative registers
     - Derivative worst
     - Derivative mean
   * - desc
     - 128
     - 58.97
     - 12.96
     - 128
     - 59.85
     - 9.57
   * - issue0
     - 96
     - 97.76
     - 19.42
     - 96
     - 17.62
     - 7.85
   * - issue1
     - 96
     - 69.90
     - 12.81
     - 96
     - 20.18
     - 7.88
   * - issue2
     - 96
     - 45.87
     - 12.25
     - 96
     - 22.16
     - 7.59
   * - issue3
     - 96
     - 38.46
     - 14.40
     - 96
     - 22.61
     - 7.95
   * - issue4
     - 96
     - 48.93
     - 11.10
     - 96
     - 23.01
     - 7.94
   * - issue5
     - 96
     - 79.41
     - 16.27
     - 96
     - 22.88
     - 8.37
   * - issue6
     - 96
     - 102.25
     - 31.06
     - 96
     - 17.74
     - 9.31
   * - issue7
     - 96
     - 131.14
     - 94.30
     - 96
     - 21.89
     - 9.06
   * - cmpl0
     - 74
     - 137.85
     - 86.39
     - 75
     - 22.97
     - 10.70
   * - cmpl1
     - 74
     - 98.32
     - 54.42
     - 75
     - 20.22
     - 10.05
   * - cmpl2
     - 74
     - 71.73
     - 47.34
     - 75
     - 44.44
     - 11.76
   * - cmpl3
     - 74
     - 134.14
     - 60.48
     - 75
     - 31.06
     - 15.14
   * - cmpl4
     - 74
     - 101.49
     - 82.73
     - 75
     - 53.07
     - 12.39
   * - cmpl5
     - 74
     - 125.27
     - 111.26
     - 75
     - 23.09
     - 13.20
   * - cmpl6
     - 74
     - 150.52
     - 136.40
     - 75
     - 40.75
     - 14.18
   * - cmpl7
     - 74
     - 174.82
     - 156.05
     - 75
     - 67.87
     - 9.50
   * - rpt
     - 64
     - 132.31
     - 101.78
     - 64
     - 94.72
     - 52.91
   * - apb
     - 161
     - 46.09
     - 16.55
     - 161
     - 50.27
     - 17.33
   * - Total
     - 1713
     - 174.82
     - 49.94
     - 1721
     - 94.72
     - 12.20

Clean rebuild of all three configurations
-----------------------------------------

``make signoff`` on a clean clone of commit 9b79ddb, with ``build`` linked
to an empty folder and 8 threads, took 4,746 s and ended with status 0. It
rebuilt A0 from synthesis, the B0 round and the derivative, and ran the
whole sign-off command without ``--record`` on each::

    SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed on each (23, 23 and 24 figures), and so did the own
checks of each and the A0 and B0 hand-off views. The lock check has nothing
to compare outside the working checkout. Every A0 stage DEF, the synthesized
and final A0 netlists, the B0 final DEF and the derivative's final DEF have
the same SHA-256 as the builds made before the derivative's settings were
added (A0 and B0) and in the working checkout (derivative).

``.ci/run`` on a clean clone of 46b5e6e with an empty ``HOME`` passed in
506 s, while the rebuild above was still running. It now also synthesizes
and places the derivative, runs its early sign-off and floorplan check, and
proves its placed netlist equal to the RTL.

Ten worst setup endpoints
-------------------------

From ``make SLOTS=1024 final-endpoints`` on the slow-corner SPEF of run C::

    63.2  selector loop   u_rail_select.load_q[7][7]          (u_step_table.u_low.u_macro/rd_out[51])
    65.5  port path       u_report.active_count_q[7]          (rpt_ready)
    69.1  port path       g_port[4].u_port.skid_q[36]         (cmpl4_data[3])
    69.5  selector loop   u_rail_select.load_q[7][6]          (u_step_table.u_low.u_macro/rd_out[51])
    71.2  selector loop   u_rail_select.load_q[0][6]          (u_step_table.u_low.u_macro/rd_out[51])
    73.4  port path       g_port[5].u_port.skid_q[36]         (cmpl5_data[3])
    74.0  selector loop   u_rail_select.load_q[4][6]          (u_step_table.u_low.u_macro/rd_out[51])
    74.1  selector loop   u_rail_select.load_q[4][7]          (u_step_table.u_low.u_macro/rd_out[51])
    74.3  selector loop   u_rail_select.load_q[0][7]          (u_step_table.u_low.u_macro/rd_out[51])
    75.4  port path       u_apb_reset.stage1_q                (presetn)

Six are the selector loop from the low step table macro, as in A0, and four
are port paths. 1,423 endpoints lie within 200 ps and none fails. The ready
tracker's oldest-first pick over 1,024 bits keeps +130.4 ps inside the
tracker (``ready_q[1]`` to ``ready_q[600]``), and its worst input, from
bank 7's read data, +93.0 ps. On the layout of run A, routed with INVx1
repeaters, the pick was third worst at +53.2 ps.

What failed or went unchecked
-----------------------------

- Survivor 23 of the recorded run was answered with a better test in
  commit 9b5f1d9: the stall run returns a chunk of every slot and checks
  that each leaves at its turn. ``signoff run --only
  design,bench,coverage,mutants`` then caught 30 of 30 mutants at both
  sizes (20 of 20 in control logic), with coverage unchanged. The whole
  recorded run was not repeated for it.
- ``test=latency`` with seed 4 at 512 slots fails its own stimulus check
  (rail 1 took sent completions at the earliest edge for 6 of 8 banks). The
  sign-off runs use seed 2, which passes. The stimulus has not been changed
  yet.
- The loaded part of the reissue bound is loose. Two scratch RTL copies,
  one that queues parked chunks only every fourth sweep and one that parks
  at 4 queued chunks, pass ``timeout`` and ``random``.
- No well tap stands in the row segments beside the macros (review row D1),
  in A0 either.
- The DRC deck ran on 55 of the die's 275 windows. The SRAM views are
  typical only, so power, IR drop and every path through an SRAM are
  estimates. The outline of the derivative is not yet a locked goal.
- The derivative has no hand-off views and no release run yet.
