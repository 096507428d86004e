Viviers-CCS collective chunk scheduler
======================================

Viviers-CCS schedules the chunks of all-reduce steps onto the eight rails of
the NIC. A step arrives as a 128-bit descriptor and is split into up to eight
chunks. Each chunk waits in a scoreboard entry until the receive completions
that it depends on have arrived. A ready chunk is picked oldest first, sent
to the least-loaded enabled rail, and released when that rail reports it
sent. A chunk that stays out past its rail's timeout is taken back and issued
again on another rail. When every chunk of a step has been sent, the step
leaves on the report port.

The block is flat, in ASAP7, with about 50,000 cells and ten SRAMs. It runs on
one core clock ``clk`` and one APB clock ``pclk``. A0 is signed off at
770 MHz, and B0 reaches 800 MHz by timing ECO on the routed A0 database.
Everything that you can see at the ports and registers is specified in the
interface specification. This document explains how the block is built,
sized, laid out, closed and verified.

Units and data flow
-------------------

A descriptor enters the intake, which gives it the next step id and lap,
writes its record into the step table and sends one INIT operation per chunk
to that chunk's scoreboard bank. Completions enter at eight rail ports, cross
to the banks, and update the entries by read-modify-write. When a chunk's last
dependency is seen, the bank sets its ready bit. The ready tracker picks the
oldest ready chunk, the issue path reads its step record, the rail selector
chooses a rail, and the chunk leaves through that rail's issue register. The
stall monitor scans the banks for issued chunks that are too old and hands
them back to the rail selector for a reissue. The report unit sends a step's
report once every chunk has been released.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``ccs_intake``
     - Descriptor skid register, 18-bit sequence counter for id and lap,
       descriptor checks, step table write buffer (two entries), one INIT a
       cycle into the chunk's bank
   * - ``ccs_step_table``
     - Two ``fakeram7_128x64`` behind ``ccs_sram_sp``, one 128-bit record a
       step id (descriptor bits 103 to 0 and the lap)
   * - ``ccs_cmpl_port`` (x8)
     - Two-entry completion skid at the rail's pins, field decode, malformed
       check, bank number, about 20 bits forwarded
   * - ``ccs_xbar``
     - For each bank, round-robin choice among the eight ports and the
       internal operations
   * - ``ccs_sb_bank`` (x8)
     - One ``fakeregfile_128x64`` (``fakeregfile_64x64`` at 512 slots) behind
       ``ccs_sram_2p``, read, modify and write stages with a bypass
   * - ``ccs_ready_tracker``
     - Ready and live vectors of ``CHUNK_SLOTS`` bits in flops, oldest-first
       pick, step-done detection
   * - ``ccs_rail_select``
     - Eight 8-bit load counters in 256-byte units, rail choice, 16-entry
       reissue queue
   * - ``ccs_issue``
     - Four-entry record cache, address and tag, the eight rail output
       registers with one skid entry each
   * - ``ccs_stall_monitor``
     - 12-bit tick counter, scan of each bank, TIMEOUT operations (two queued
       a bank)
   * - ``ccs_report``
     - Pending-report vector, per-step accept tick, report port
   * - ``ccs_apb``
     - APB3 slave on ``pclk``, registers, configuration and counter crossings
   * - Wrappers
     - ``ccs_sram_sp``, ``ccs_sram_2p``, ``ccs_clock_gate``, ``ccs_sync``,
       ``ccs_reset_sync``

Scoreboard entry
~~~~~~~~~~~~~~~~

Every chunk in flight has one 64-bit entry. INIT writes the whole entry,
ISSUE writes the state, rail, attempt and timestamp through the write mask,
and completions and TIMEOUT operations read, modify and write it.

========  =============================================================
Bits      Field
========  =============================================================
[1:0]     State: 0 idle or released, 1 pending, 2 issued, 3 timed out
[4:2]     Assigned rail
[7:5]     Attempt
[19:8]    Issue timestamp in ticks
[27:20]   Chunk size in 256-byte units
[38:28]   Lap
[42:39]   Remaining dependency count
[50:43]   Dependency seen mask, one bit a dependency number
[58:51]   Received-rail mask, kept as a record only
[62:59]   Dependency count
[63]      Zero
========  =============================================================

The readiness of a chunk counts dependency numbers, never rails. A receive
completion names its dependency number, sets that bit of the seen mask and
decrements the remaining count the first time only. A second receive of one
dependency, on any rail, changes nothing, and a resent receive on another
rail cannot ready the chunk early.

Bank operations
~~~~~~~~~~~~~~~

Each bank has one read port and one write port, and each cycle takes at most
one new operation on each.

==========  ==================  ========  ====================================
Operation   Ports               Priority  Source
==========  ==================  ========  ====================================
ISSUE       Write               1         Rail choice, slot reserved ahead
INIT        Write               2         Intake
Completion  Read, then write    3         Crossbar, round-robin over the ports
TIMEOUT     Read, then write    4         Stall monitor
Scan        Read                5         Stall monitor
==========  ==================  ========  ====================================

A read-modify-write reads at one edge and writes at the next. The bypass
gives every operation the effect of every earlier operation on its row,
whatever the macro returns when a read and a write of one row meet at one
edge. The scan takes every cycle in which the read port is free, including
cycles with an ISSUE or INIT write. After 64 cycles without a scan read in a
bank, the scan takes that bank's read port for one cycle, to avoid starving
it under a flood of completions.

The ISSUE write slot is reserved from the registered rail choice, for new
picks and reissues alike. In the cycle after the choice the bank arbiter
grants no read-modify-write whose write would land at edge 10 of the
pipeline below, and the ISSUE write lands at edge 10. No reservation is held
across cycles, and a delayed issue or a reissue cannot hold a bank.

A chunk costs its bank one INIT, one ISSUE, one read-modify-write for each of
its d dependencies and one for its sent completion. That is 3 + d uses of the
write port, so the eight banks sustain one issue a cycle for d up to 5. The
resulting rates are stated in the interface specification.

Sizes
-----

``CHUNK_SLOTS`` is 1024 in the planned build and 512 in the reduced one. Both
keep 128 step ids and the same throughput. A slot number is the step id
followed by the chunk index. Its row in a bank is ``slot[N-1:3]`` and its
bank is ``(slot[2:0] + row[2:0]) mod 8``, which spreads the chunks of a step
over distinct banks and starts consecutive steps on different banks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - ``CHUNK_SLOTS = 1024``
     - ``CHUNK_SLOTS = 512``
   * - Step ids, step table rows
     - 128
     - 128
   * - Chunks a step
     - 1 to 8
     - 1 to 4
   * - Slot number
     - 10 bits, ``{id, index[2:0]}``
     - 9 bits, ``{id, index[1:0]}``
   * - Bank row
     - ``id``
     - ``id[6:1]``
   * - Bank
     - ``(index + id[2:0]) mod 8``
     - ``({id[0], index} + id[3:1]) mod 8``
   * - Rows a bank
     - 128
     - 64
   * - Bank macro
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
   * - Ready and live vectors
     - 1,024 bits each
     - 512 bits each
   * - Step table
     - Two ``fakeram7_128x64``, 16.72 x 21.6 um
     - The same
   * - Macro area
     - 2,969.5 um2
     - 2,594.9 um2

The step table row holds descriptor bits 103 to 0 in bits 103 to 0, the lap
in bits 114 to 104 and zero above. Per-step state (active, initialized,
error, pending report and the 12-bit accept tick) is kept in flops for all
128 ids at both sizes.

Pipeline and latency
--------------------

The latency limit is nine cycles from the edge at which a receive completion
is taken at the pins to the first edge at which the engine samples the
dependent chunk's issue valid high, with no bank conflict and an idle rail
selector. The pipeline uses eight.

=====  =========================================================================
Edge   Stage
=====  =========================================================================
1      Completion taken into the port register at the rail's pins
2      Crossbar and bank arbitration, operation register at the bank
3      Scoreboard read address taken by the macro
4      Modify, write-back taken by the macro, ready bit set
5      Oldest-first pick registered
6      Step table read address taken, or record cache hit
7      Rail chosen and load charged from the record's chunk size, payload
       registered
8      Issue output register at the chosen rail's pins
9      Engine samples issue valid high
10     ISSUE write taken by the bank
=====  =========================================================================

The one spare cycle is kept for a wire stage where the layout needs one. The
RTL is pipelined for the B0 period of 1.25 ns, and B0 needs only sizing and
threshold swaps. The two one-cycle loops are the rail selector's choice and
load update, since each choice must see the load of the last one, and the
ready tracker's pick and clear.

A sent completion for a chunk can reach its bank's read port at edge 12 at
the earliest, two edges after the ISSUE write.

Clocks and resets
-----------------

``clk`` runs at 770 MHz (1.2987 ns) for A0 and 800 MHz (1.25 ns) for B0.
``pclk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift both
run at 10 ns. Setup uncertainty is 39 ps on ``clk`` at both periods, which
is 3% of the A0 period and 1.5 ps more than 3% of the B0 period. Hold
uncertainty is 8 ps. Derates are 5% early and late on cells and nets, and
10% on the SRAMs, whose views are typical only.

Each reset is asserted asynchronously and released through
``ccs_reset_sync`` in its own domain. Every other flop resets synchronously,
so that every one of them can become a scan flop. Because those flops change
only at the next edge, each handshake output is gated by its domain's
asynchronously asserted reset in the last gate before the pin. With
``test_mode`` at 1 the synchronizers pass the raw resets.

Configuration crosses from ``pclk`` to ``clk`` as one held bundle with a
toggle handshake, and counter reads cross back with a request and acknowledge
on held data. The outcome of each reset alone and each reset's minimum length
are in the interface specification.

Floorplan
---------

Outline
~~~~~~~

The outline is 2.5 times as wide as it is tall at 48% utilization of cells
and macros. The cell area below is the planning figure and is replaced by the
first synthesis result, from which the floorplan script derives the outline
again.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Step table macros                  2 x 16.72 x 21.6 = 722.3 um2
Bank macros                        8 x 8.36 x 33.6 = 2,247.2 um2
Macros                             2,969.5 um2
Cells (planning figure)            7,500 um2
Core area at 48%                   (7,500 + 2,969.5) / 0.48 = 21,811 um2
Height                             sqrt(21,811 / 2.5) = 93.4 um
Height in rows of 0.27 um          346 rows = 93.42 um
Width                              2.5 x 93.42 = 233.55 um (4,325 sites)
Core                               233.55 x 93.42 um, 48.0% utilization
Die                                Core plus a 2.16 um margin on every side
=================================  ==========================================

At 512 slots the banks are 374.6 um2 smaller in all, and the outline follows
from that build's own synthesis by the same arithmetic.

Regions
~~~~~~~

The transport engine's pin order interleaves each rail's issue and completion
buses along the whole north edge. The crossbar and the issue broadcast
therefore span the full width, while the macros sit at the south edge behind
the pin field.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North band, 8.1 um under the pins
     - Each rail's completion register and issue output and skid registers,
       under that rail's pins
   * - Crossbar band, the next 16.2 um
     - Crossbar buses and issue broadcast on M4 and M6, with cell density
       held to 50%
   * - Centre
     - Ready tracker, rail selector, issue path
   * - South edge, centre
     - The two step table macros, pin edges facing each other across a
       16 um channel that holds the issue path's read logic
   * - South edge, in four pairs
     - Banks 0 and 1, 2 and 3 west of the step table, 4 and 5, 6 and 7 east
       of it, each pair facing one 12 um channel with both bank pipelines
   * - West
     - APB, crossings, intake beside the descriptor pins
   * - East
     - Report logic beside the report pins

Each completion register forwards only the decoded fields that the banks
need, about 20 bits. The crossbar therefore carries eight narrow buses across
the block rather than eight 64-bit ones.

Macros
~~~~~~

Every macro is placed flush with the south core edge, because rows shorter
than 14 um beside a macro would get no tap. The kit's macros have all their
signal pins on the west edge on M4. The west macro of each pair is mirrored
(MY) so that its pins face east, and the east macro stays in R0. Both pin
edges then open into the shared channel. The five groups are spread with equal
gaps, about 11.5 um at the planned width. A 1.08 um halo surrounds each
macro, and a soft keep-out 3 um wide along each pin edge leaves room for hold
buffers, since every SRAM input needs about 50 ps of hold.

Pins
~~~~

The north edge carries 1,508 pins in the transport engine's order on M5,
spread evenly over the core width. At the planned width they are 0.155 um
apart on average, three or four M5 tracks. The west edge carries 103 pins on
M4 at 0.864 um, centred. The order is in the integration notes.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin sits near the middle of the west edge. The tree is built on
M4 to M7 with clock wires estimated on M5. The SRAM clock pins join the
register tree rather than a separate macro tree, so that the bank read and
write registers and their macros are clocked together and the hold buffers
at the macro inputs stay few. The port registers of each rail are clocked
from branches in the north band, which keeps their skew to the mean arrival
inside the sign-off window for port budgets.

Power grid and bumps
--------------------

The block has one supply, VDD and VSS. Signals route on M1 to M7, and the
power mesh uses M8 and M9, fed from the bumps and brought down through M5 to
M7 straps to the M1 and M2 rails.

======  ==========  =========  ===========================  ===============
Layer   Direction   Width      Pitch of each net            Offset
======  ==========  =========  ===========================  ===============
M1, M2  Horizontal  0.018 um   Follows the rows             Rails
M5      Vertical    0.12 um    10.8 um                      1.0 um
M6      Horizontal  0.288 um   10.8 um                      2.0 um
M7      Vertical    0.544 um   21.6 um                      4.0 um
M8      Horizontal  1.6 um     20 um                        5.0 um
M9      Vertical    1.6 um     20 um, VSS 10 um from VDD    5.0 um
======  ==========  =========  ===========================  ===============

The SRAM supplies are horizontal M4 bars. A macro grid of M5 straps (0.12 um
every 2.4 um) crosses them and joins the core grid on M6. The M6 to M7 and
M8 to M9 via arrays use a wider cut pitch than the default (0.078 um and
0.114 um), which the via spacing rules need.

The static IR drop must stay within 2.5% of the supply on each net. The grid
is frozen at A0 but must also hold at 800 MHz, so it is sized for the B0
workload. Until the workload gives a power figure, the grid is sized for
2.5 W/mm2 over the core, which is 55 mW. The macros take 14 mW of it (1.5 mW
in each bank and 1.0 mW in each step table macro). The bumps that feed M9
are on a 40 um grid for each net, 12 for VDD and 12 for VSS at the planned
outline, and each VDD bump carries about 6.5 mA at 0.7 V. The bump positions
and pad size are in the integration notes. The drop is measured by the sign-off
IR analysis at A0 and at B0 power.

Timing closure and ECO plan
---------------------------

A0 is closed at 770 MHz at SS, 0.63 V, 100 C with 5% OCV, and hold also at
FF. SLVT may be at most 28% of cells. B0 then reaches 800 MHz by ECO rounds
on the routed A0 database, changing at most 5% of the standard-cell
instances in all, about 2,500 at the planned size. Every swap in B0 may be an
SLVT one, so A0 keeps SLVT at or below 23% of cells, and the instance
allowance then binds before the SLVT limit does.

Setup margin
~~~~~~~~~~~~

Because the setup uncertainty stays 39 ps at B0, each path loses the whole
shrink of the period that falls inside the block.

=======================================  ================  ===============
Path                                     Inside share      Loss at B0
=======================================  ================  ===============
Register to register, SRAM paths         100%              48.7 ps
Descriptor inputs and ``desc_ready``     65%               31.7 ps
Completion and report ports              60%               29.2 ps
Issue ports                              55%               26.8 ps
=======================================  ================  ===============

An endpoint whose A0 slack is below its loss fails at 1.25 ns, and each cell
on its failing paths may have to change. A0 is therefore closed with a setup
margin, applied as the repair target, large enough that those cells fit in
the allowance. Of the 2,500 changes, 500 are kept for the hold and slew
repairs that the setup changes cause, which leaves 2,000 for setup.

The margin is derived from each routed A0 database. You time it at 1.25 ns
with the same uncertainty and derates, take the histogram of endpoint slack,
and count the distinct cells on the failing paths. If the count is above
2,000, the A0 repair target is raised by 10 ps and A0 is closed again. The
first A0 closure uses a target of 25 ps, half of the largest loss. The
histogram, the count and the chosen margin go in runs/ with each A0 run.

Critical loops
~~~~~~~~~~~~~~

The paths that set the margin are expected in four places. The SRAM figures
rest on typical-only views with a 10% derate and are estimates.

* The bank modify stage starts from the macro's read data (218 ps typical,
  240 ps derated) and ends at its write data and mask (50 ps setup). That
  leaves about 0.92 ns at B0 for the modify logic and the bypass.
* The rail selector compares eight loads plus the chunk size against 255,
  finds the lowest, charges it and registers the choice in one cycle, from
  the step table's read data or a cache hit.
* The ready tracker finds the first set bit of 1,024 from a circular start
  and clears it in the same cycle.
* The bank arbiter takes completions from ports spread over the full width.
  Because the reservation comes from a registered rail choice, this path
  does not pass through the pick.

ECO rounds
~~~~~~~~~~

After A0 sign-off the netlist, floorplan, pins, macros, power grid and clock
tree are frozen, and the make flow rebuilds that database unchanged. Each B0
round is a script in eco/ that reads the routed A0 database and its
parasitics, swaps thresholds and sizes cells, reroutes the touched nets
incrementally and writes the new database. Each round is proved equivalent to
the frozen RTL and signed off at 800 MHz under the specification's limits,
with a configuration of its own. Its worst and total slack and its
changed-instance count go in runs/.

Verification plan
-----------------

Models
~~~~~~

Two Murphi models are checked before the RTL of the units they cover. The
replay model holds issue, timeout, reissue, stale and early completions,
report and id reuse at the smallest size at which requests collide, and a
message that a state does not expect is an error. The bank model follows one
bank's pipeline cycle by cycle with its arbitration, reservation and bypass.
Both check ownership, data, order and deadlock, and every counterexample
becomes a bench test. ``make model`` runs them outside CI, and the model
files say what each leaves out. A Python reference model follows
the interface specification.

Testbench
~~~~~~~~~

The self-checking testbench is written from the interface specification by
someone other than the RTL's author, and compares every port against the
reference model. It has twelve runs at most. It cannot override parameters,
so the 512-slot build has a sign-off configuration of its own.

=======================  ======================================================
Run                      Purpose
=======================  ======================================================
``workload``             Sustained eight-chunk steps at full rate. Prints
                         ``FIGURE issue_per_kcycle`` (at least 1000) and
                         ``FIGURE latency_cycles`` (at most 9), and gives the
                         activity for power
``cmpl_burst``           Completions into eight banks with the issue path idle
                         (``FIGURE completions_per_kcycle``, at least 8000),
                         then at full issue rate under another figure name
``short_steps``          One-, two-, four- and eight-chunk steps, bank spread
                         and the step table limit
``replay``               Timeouts, reissues, sent completion against TIMEOUT
                         in both orders, duplicate sent completions, the last
                         attempt
``stall``                An issue port held not ready past the timeout and
                         past the id's reuse, a stopped rail, skid removal
``id_reuse``             Reissue just before an id's reuse, late completions
                         of an earlier lap
``early_receive``        Receives in the cycle after the descriptor handshake
                         and while the step waits for its INITs
``receives``             Duplicate and resent receives, dependency numbers at
                         and above the count
``descriptors``          Counts 0, the limit and the limit plus one, size 0,
                         reserved bits
``reset_phase``          Each reset alone and both together at the minimum
                         length, at random phases in mid-traffic, from a
                         random start, and an access in the first cycle after
``config_cross``         Odd and even numbers of writes before each reset,
                         writes during a core reset, ENABLE after a core reset
``monitor``              Timeouts under bank saturation and a stale flood,
                         the oldest-step age with a withheld receive, issues
                         and completions in one bank
=======================  ======================================================

Only the conflict-free latency measurement prints ``latency_cycles``, because
the limit is taken over every run that prints it. Both sizes must reach the
same throughput figures.

Other checks
~~~~~~~~~~~~

The sign-off command checks the bench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, electrical rules, layout, the power grid, IR drop, DRC
and LVS. The project's own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and each target that the command does not measure. No figure in
these documents has been measured yet.
