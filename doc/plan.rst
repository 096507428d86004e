Viviers-CCS collective chunk scheduler
======================================

Viviers-CCS schedules the chunks of all-reduce steps onto the eight rails of
the NIC. A step arrives as a 128-bit descriptor and is split into up to four
chunks (eight in a build of 1024 slots). Each chunk waits in a scoreboard
entry until the receive completions that it depends on have arrived. A ready
chunk is picked oldest first, sent to the least-loaded enabled rail, and
released when that rail reports it sent. A chunk that stays out past its
rail's timeout is taken back and issued again on another rail. When every
chunk of a step has been sent, the step leaves on the report port.

The block is flat, in ASAP7, with ten SRAMs and 53,118 standard cells after
its first synthesis (runs/2026-12-25-first-synthesis.rst), against a planned
size of about 50,000. It runs on one core clock ``clk`` and one APB clock
``pclk``. A0 is signed off at 770 MHz, and B0 reaches 800 MHz by timing ECO
on the routed A0 database. A compact derivative lays the same design out
at 800 MHz in 80% of A0's die. Everything that you can see at the ports and
registers is specified in the interface specification. This document
explains how the block is built, sized, laid out, closed and verified.

Units and data flow
-------------------

A descriptor enters the intake, which gives it the next step id and lap,
writes its record into the step table and then sends all of the step's INIT
operations at once, one to each of its chunks' banks. Completions enter at
eight rail ports, cross to the banks, and update the entries by
read-modify-write. When a chunk's last dependency is seen, the bank sets its
ready bit. The ready tracker picks the oldest ready chunk, the issue path
reads its step record, the rail selector chooses a rail, and the chunk
leaves through that rail's issue register. The stall monitor scans the banks
for issued chunks that are too old and hands them back to the rail selector
for a reissue. The report unit sends a step's report once every chunk has
been released.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``ccs_intake``
     - Descriptor skid register, 18-bit sequence counter for id and lap,
       descriptor checks, step table write buffer (two entries), the INITs
       of one step at a time
   * - ``ccs_step_table``
     - Two ``fakeram7_128x64`` behind ``ccs_sram_sp``, one 128-bit record a
       step id (descriptor bits 103 to 0 and the lap), and the arbiter of
       its single port
   * - ``ccs_cmpl_port`` (x8)
     - Two-entry completion skid at the rail's pins, field decode, malformed
       and closed-step checks, bank number, about 20 bits forwarded
   * - ``ccs_xbar``
     - For each bank, round-robin choice among the eight ports
   * - ``ccs_sb_bank`` (x8)
     - One ``fakeregfile_64x64`` (``fakeregfile_128x64`` at 1024 slots)
       behind ``ccs_sram_2p``, row clear after reset, read, modify and write
       stages with a bypass
   * - ``ccs_ready_tracker``
     - Ready and live vectors of ``CHUNK_SLOTS`` bits in flops, oldest-first
       pick, return of picks that found no rail, step-done detection
   * - ``ccs_rail_select``
     - Eight 8-bit load counters in 256-byte units with registered release
       sums, rail occupancy, rail choice, reissue precedence
   * - ``ccs_issue``
     - Four-entry record cache, ISSUE write reservation, address and tag,
       the eight rail output registers with one skid entry each
       (``ccs_issue_rail``)
   * - ``ccs_stall_monitor``
     - 12-bit tick counter, scan of each bank with its starvation count,
       TIMEOUT queues (two a bank), merge of the banks' timed-out chunks,
       16-entry reissue queue
   * - ``ccs_report``
     - Step flags, pending-report vector, oldest active step and its age,
       per-step accept tick, two-entry report queue
   * - ``ccs_apb``, ``ccs_apb_core``
     - APB3 slave on ``pclk``, registers, configuration and counter
       crossings, the counters on ``clk``
   * - Wrappers
     - ``ccs_sram_sp``, ``ccs_sram_2p``, ``ccs_clock_gate``, ``ccs_sync``,
       ``ccs_reset_sync``

Scoreboard entry
~~~~~~~~~~~~~~~~

Every chunk in flight has one 64-bit entry. INIT writes the whole entry,
ISSUE writes the state, rail, attempt and timestamp through the write mask,
and completions, TIMEOUT and requeue operations read, modify and write it.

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
[63]      When timed out, the chunk holds a reissue queue place. When
          idle, the row has not been written since reset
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

=================  ================  ========  ==================================
Operation          Ports             Priority  Source
=================  ================  ========  ==================================
Row clear          Write             0         After every core reset, one row a
                                               cycle
ISSUE              Write             1         Rail choice, slot reserved ahead
INIT               Write             2         Intake
Completion         Read, then write  3         Crossbar, round-robin over the
                                               ports
TIMEOUT, requeue   Read, then write  4         Stall monitor, two queued a bank
Scan               Read              5         Stall monitor
=================  ================  ========  ==================================

The macros keep their contents through a reset. Each bank therefore writes
every row to idle, with bit 63 set, in the first 64 cycles after the core
leaves reset (128 at 1024 slots), and the intake and the completion ports
take nothing until it is done. A completion for a row that no INIT has
written since then is stale.

A read-modify-write reads at one edge and writes at the next. The bypass
gives every operation the effect of every earlier operation on its row,
whatever the macro returns when a read and a write of one row meet at one
edge. The scan takes every cycle in which the read port is free, including
cycles with an ISSUE or INIT write.

The scan's starvation bound counts the completions that the bank drops
(stale, duplicate or malformed), not cycles. After 30 of them without a scan
read (14 at 1024 slots) the bank's completion input is closed for one cycle,
and that cycle goes to a waiting TIMEOUT, or else to the scan. A drop is
decided two edges after the bank reads the row, so the stall monitor counts
every completion from the bank's read stage on and takes back each one that
the bank keeps. Completions read before a scan read count against the
earlier period. The limit is 2,048 / rows - 2, so a sweep under a flood of
dropped completions takes 64 x 31 = 1,984 cycles (128 x 15 = 1,920 at 1024
slots), and an issued entry is always read before its 12-bit timestamp
wraps, at every PRESCALE. A count of cycles would take read slots from
accepted completions, which lowers the idle-path rate below 8,000 per
1,000 cycles. Only accepted operations above one a cycle in one bank,
beyond the stated rates, can hold the scan off.

The ISSUE write slot is reserved from the registered rail choice (edge 7
below), for new picks and reissues alike. In the next cycle the chosen bank
starts no INIT, completion or TIMEOUT, since any of them would write at
edge 10, where the ISSUE write lands. The ISSUE write is masked and cannot be
forwarded, so a completion, TIMEOUT or scan read of the row being issued is
held back in the cycle in which its read would meet that write. No
reservation is held across cycles, and a delayed issue or a reissue cannot
hold a bank. An assertion in ``ccs_sb_bank`` checks that no ISSUE write meets
a write-back.

A chunk costs its bank one INIT, one ISSUE, one read-modify-write for each of
its d dependencies and one for its sent completion. That is 3 + d uses of the
write port, so the write ports bound the issue rate at 8 / (3 + d) a cycle.
The banks reach that bound only while every bank is offered a completion in
every cycle, so the block sustains one issue a cycle for d up to four. The
measured rates and their traffic are stated in the interface specification.

Issue path
~~~~~~~~~~

The ready tracker picks only while some enabled rail has room. The rail
choice never stalls the pipeline. A pick that finds no eligible rail, or
whose step table read was refused, is returned, and its ready bit is set
again a cycle later.

The record cache has four entries, replaced round-robin, and is filled by
issue-path reads and by intake writes. An intake write replaces any copy of
its row. A pick for the step whose read is already in flight reuses that
read. The intake's write buffer is not searched, because a step's INITs
follow its record write, so none of its chunks can be picked before its
record is in the table.

The step table's port serves the issue read first. A report read or intake
write that has waited four cycles goes first, the intake ahead of the
report. The intake takes one descriptor every two cycles. The initialized
bit of a step is set at the edge at which its last INIT lands, and that of a
malformed step two cycles after its record write. The next record is written
only after the previous step's INITs have all been taken.

Rail loads are charged in the cycle of the choice and released three cycles
late, through registered sums of the eight banks' releases. A rail's
occupancy counts its output register, its skid entry and a payload on its
way to them, at most two chunks.

Timeouts and reissue
~~~~~~~~~~~~~~~~~~~~

A TIMEOUT always takes effect and releases its rail's load. It takes a
reissue queue place only while the queue holds fewer than 8 of its 16
places, so that every bank's result in flight still has one. Otherwise the
entry is parked, timed out without a place, and the scan queues it later with
a requeue operation. A TIMEOUT that waited for a place would keep its rail's
load charged, and with many sent completions lost the loads stay near 255 and
issue stops. Only one reissue is in flight at a time, and one that finds no
eligible rail is retried from the head of the queue. A TIMEOUT carries the
lap that the scan read, so it cannot act on a later step of the same id.

The report unit keeps the report on the port and one behind it, plus one
record read in flight, so up to two reports chosen earlier can leave ahead of
an older step that became due later. Reports are not picked while a given-up
chunk is on its way to its step's flags. The oldest active id that masks the
picks lags by two cycles, which no pick or report can observe, because a new
step has no ready chunk and no pending report for several cycles after it is
taken. The search for it starts after the step taken at the same edge.
OLDEST_AGE takes the accept tick of the step that the search found, a cycle
after the search and before a new step can reuse the id, and subtracts it
from the tick count of the search cycle, so it holds the age of the oldest
active step two cycles earlier.

Sizes
-----

``CHUNK_SLOTS`` is 512 in the default build, and 1024 is allowed. The first
synthesis of both sizes (runs/2026-12-25-first-synthesis.rst) gave 53,118
cells at 512 slots and 60,771 at 1024 against a planned size of about
50,000, so 512 was chosen. Both sizes keep 128 step ids and the same
throughput targets. A slot number is the step id followed by the chunk
index. Its row in a bank is ``slot[N-1:3]`` and its bank is
``(slot[2:0] + row[2:0]) mod 8``, which spreads the chunks of a step over
distinct banks and starts consecutive steps on different banks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - ``CHUNK_SLOTS = 512``
     - ``CHUNK_SLOTS = 1024``
   * - Step ids, step table rows
     - 128
     - 128
   * - Chunks a step
     - 1 to 4
     - 1 to 8
   * - Slot number
     - 9 bits, ``{id, index[1:0]}``
     - 10 bits, ``{id, index[2:0]}``
   * - Bank row
     - ``id[6:1]``
     - ``id``
   * - Bank
     - ``({id[0], index} + id[3:1]) mod 8``
     - ``(index + id[2:0]) mod 8``
   * - Rows a bank
     - 64
     - 128
   * - Bank macro
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - Ready and live vectors
     - 512 bits each
     - 1,024 bits each
   * - Step table
     - Two ``fakeram7_128x64``, 16.72 x 21.6 um
     - The same
   * - Macro area
     - 2,594.9 um2
     - 2,969.5 um2
   * - Cells, first synthesis of the early RTL
     - 53,118 (10,955 registers), 7,193 um2 of cells
     - 60,771 (11,728 registers), 8,041 um2 of cells, 11,010.5 um2 with
       the macros
   * - Cells, synthesis of the frozen RTL
     - 52,760 (11,416 registers), 7,426.2 um2 of cells
     - 60,624 (12,449 registers), 8,273.1 um2 of cells
   * - Scan starvation limit
     - 30 dropped completions
     - 14 dropped completions
   * - Row clear after reset
     - 64 cycles
     - 128 cycles

The step table row holds descriptor bits 103 to 0 in bits 103 to 0, the lap
in bits 114 to 104 and zero above. Per-step state (active, initialized,
malformed, given up, reporting and the 12-bit accept tick) is kept in flops
for all 128 ids at both sizes.

Pipeline and latency
--------------------

The latency limit is nine cycles from the edge at which a receive completion
is taken at the pins to the first edge at which the engine samples the
dependent chunk's issue valid high, with no bank conflict and an idle rail
selector. The pipeline uses eight, and ``test=latency`` measures 8.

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

Each reset passes through a ``ccs_reset_sync`` in its own domain, which
asserts its output at once and releases it on the second edge. Every other
flop resets synchronously, so that every one of them can become a scan flop,
and each reset must therefore be asserted at the pin in step with its own
clock, as the integration notes state. Because those flops change
only at the next edge, each handshake output is gated by its domain's
asynchronously asserted reset in the last gate before the pin. The core has
two synchronizers on ``rst_n``. One drives the reset of the core's flops,
about 12,000 loads, and the other (``u_core_pin_reset``) drives only the pin
gates, because the large reset tree was the latest path to
``issue<r>_valid``. With ``test_mode`` at 1 the synchronizers pass the raw
resets.

Wide data registers with rare loads are clock gated through 25
``ccs_clock_gate`` instances: 16 on the rail output and skid registers, 4 on
the record cache entries, 3 in the intake and 2 in the report queue. Each
enable includes the reset, so that the gated flops still take their
synchronous reset, and ``scan_en`` drives every test enable.

Configuration crosses from ``pclk`` to ``clk`` as one held bundle with a
four-phase handshake, and counter reads cross back with a request and
acknowledge on held data. The ``pclk`` side keeps a send pending after every
configuration write, after its own reset and after it sees a core reset. It
starts a send only when the core is running and the previous handshake has
ended. The core's running flag, which rises at the first ``clk`` edge after
it leaves reset, is its request for a new bundle. The outcome of each reset
alone and each reset's minimum length are in the interface specification.

Floorplan
---------

Outline
~~~~~~~

The outline is 2.5 times as wide as it is tall at 48% utilization of cells
and macros. The cell area below is that of the first synthesis at 512 slots
(runs/2026-12-25-first-synthesis.rst), 30% above the 7,500 um2 first
assumed. The floorplan script repeats this arithmetic on the netlist that it
loads, rounding the height to whole rows and the width to whole sites, so
each layout run's outline follows that run's own cell area and is given in
its record.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Step table macros                  2 x 16.72 x 21.6 = 722.3 um2
Bank macros                        8 x 8.36 x 28.0 = 1,872.6 um2
Macros                             2,594.9 um2
Cells (first placed run)           7,318.2 um2
Core area at 48%                   (7,318.2 + 2,594.9) / 0.48 = 20,652 um2
Height                             sqrt(20,652 / 2.5) = 90.89 um
Height in rows of 0.27 um          337 rows = 90.99 um
Width                              2.5 x 90.99 = 227.50 um
Core                               227.50 x 90.99 um, 47.9% utilization
Die                                Core plus a 2.16 um margin on every side,
                                   231.82 x 95.31 um
=================================  ==========================================

The 1,024-slot derivative has an outline of its own, derived below from
its own synthesis.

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

Every macro is placed flush with the south core edge, so that no sliver of
rows is left under it. The kit's macros have all their
signal pins on the west edge on M4. The west macro of each pair is mirrored
(MY) so that its pins face east, and the east macro stays in R0. Both pin
edges then open into the shared channel. The five groups take 164.3 um with
their channels and are spread with six equal gaps, 10.64 um at the A0
width. A 1.08 um halo surrounds each macro, and a soft keep-out 3 um wide
along each pin edge leaves room for hold buffers, since every SRAM input
needs about 50 ps of hold.

The tap stage cuts every row at the macro halos and puts the kit's tap cell
at both ends of each row segment as an end cap, and along the full rows
every 20 um, offset between neighbouring rows. The row segments in the
channels beside the macros are 8.4 to 13.8 um long in A0 (4.0 to 13.8 um in
the derivative) and hold a tap at each end, so every cell in a channel lies
within 7 um of a tap in its own row. The sign-off placement check allows
30 um.

Pins
~~~~

The north edge carries 1,508 pins in the transport engine's order on M5,
spread evenly over the core width. At the A0 width they are 0.151 um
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
M5      Vertical    0.12 um    5.4 um                       1.0 um
M6      Horizontal  0.288 um   10.8 um                      2.0 um
M7      Vertical    0.544 um   21.6 um                      4.0 um
M8      Horizontal  2.0 um     10 um                        5.0 um
M9      Vertical    2.0 um     15 um, VSS 7.5 um from VDD   5.0 um
======  ==========  =========  ===========================  ===============

The SRAM supplies are horizontal M4 bars. Each macro has a grid of its own
over it, with M5 straps (0.12 um every 2.4 um) across the bars, M6 straps
(0.288 um every 2.7 um) and M7 straps (0.544 um every 4.32 um), which join
the M8 mesh directly. A bank draws about 8 mA in 8.4 by 28 um. Without M7
over the macro, that current must run sideways along the 0.288 um core M6
straps for up to 10 um from the nearest core M7 strap, which costs up to
25 mV. M8 is at the kit's maximum width of 2.0 um, so it is made denser
instead. The core M5 straps are 5.4 um apart for each net, so that the
channels beside the SRAMs, which are about 10 um wide, hold straps of both
nets. Otherwise a cell there can sit 8 um from its net's only strap, and the
rails are too thin to carry its current that far. The M6 to M7 and M8 to M9
via arrays use a wider cut pitch than the default (0.078 um and 0.114 um),
which the via spacing rules need.

The static IR drop must stay within 2.5% of the supply on each net. The grid
is frozen at A0 but must also hold at 800 MHz, so it is sized for the B0
workload. Until the workload gives a power figure, the grid is sized for
2.5 W/mm2 over the core, which is 52 mW on the A0 core of 20,821 um2. The macros
take 14 mW of it, 1.5 mW in each bank and 1.0 mW in each step table macro,
as the specification's limits give. With the Liberty power of the SRAM
models added, the macros take 53 mW of the 68 mW that the sign-off power run
reports, all of it in the SRAM row along the south edge. The bumps that feed
M9 are on a grid of 30 by 32 um for each net, 24 for VDD and 24 for VSS at
the derived outline, and the lowest row of each net lies over the SRAM row.
These power figures are estimates.
The bump positions and pad size are in the integration notes. The drop is
measured by the sign-off IR analysis at A0 and at B0 power.

The 1,024-slot derivative
-------------------------

The derivative is the same design with ``CHUNK_SLOTS = 1024``, laid out fresh
at 800 MHz. The RTL is not changed. ``scripts/size_top.py`` writes a copy of
the top with the larger default into ``build/d1024/rtl``, and the design
description ``designs/viviers_ccs_1024.json`` names that copy, the 128-row
banks, the 1,250 ps constraints and the testbench define
``CCS_TB_CHUNK_SLOTS=1024``. You build it with ``make SLOTS=1024`` followed by
a flow target, or with ``make layout-1024`` and ``make signoff-1024``. The
settings that differ from A0 stand in ``flow/settings_1024.mk`` and
``flow/settings_1024.tcl``, and the build goes to ``build/d1024``. Every
setting that the derivative added defaults to the A0 value, so A0 and B0
rebuild the same databases.

Outline
~~~~~~~

The outline follows the same arithmetic from the derivative's own first
synthesis (runs/2026-12-25-d1024-first-pass.rst). The cell area is the sum
of the LEF sizes of the synthesized standard cells. The synthesis tool's
own area figure, 11,162.6 um2, includes the macros and uses Liberty areas.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Step table macros                  2 x 16.72 x 21.6 = 722.3 um2
Bank macros                        8 x 8.36 x 33.6 = 2,247.2 um2
Macros                             2,969.5 um2
Cells (first synthesis)            60,624 cells, 8,273.1 um2
Core area at 48%                   (8,273.1 + 2,969.5) / 0.48 = 23,422 um2
Height                             sqrt(23,422 / 2.5) = 96.79 um
Height in rows of 0.27 um          358 rows = 96.66 um
Width                              2.5 x 96.66 = 241.65 um
Core                               241.65 x 96.66 um, 48.1% utilization
Die                                245.97 x 100.98 um, 24,838 um2
=================================  ==========================================

This die became the locked limit of 24,840 um2. Every floorplan reads its
configuration's die limit from the locked limits and stops with an error on
a larger die. The current RTL synthesizes to 8,288.8 um2 of cells at this
size, which at 48.0% would round to 359 rows and a die of 24,976 um2. The
derivative's settings therefore aim at 48.2%, which keeps the core at 358
rows, 241.65 x 96.66 um, and the die at 24,838 um2. The floorplan check
accepts a starting utilization within half a point of its setting.

Macros and regions
~~~~~~~~~~~~~~~~~~

The macros keep the A0 arrangement on the south edge: bank pairs 0 and 1,
2 and 3, the step tables, then 4 and 5, 6 and 7, pin edges facing across
12 um channels (16 um between the step tables). The five groups take
164.3 um. The east 40 um of the macro row are left to the report, so the
six gaps between groups are 6.22 um. Each macro's pin edge is put on an M5
track, 0.012 um plus a multiple of 0.048 um, which makes the step tables'
channel 16.032 um. Placed on sites alone, the
kit's pins of three banks sat so that the router's access vias came within
the spacing of the macro's M4 blockage, and the first route ended with
1,183 spacing faults there.

The A0 layout leaves most port registers where the placer drew them, and
the issue registers of rails 5 to 7 ended near the die centre (review row
W1). In the derivative, placement regions hold them under their pins. The
regions are found by query on the pins and the instance names, and they
hold during global placement. They are dropped before the later stages,
because the legalizer keeps cells that belong to no region out of every
region, which would push the clock and repair buffers out of the report.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Box
     - Members
   * - Rail 0 to rail 7 ports
     - The span of the rail's issue and completion pins, from the north
       core edge down 8.1 um
     - ``g_port[r].u_port`` (completion head and skid entries),
       ``port_malformed_q[r]`` and ``u_issue.g_rail[r].u_rail`` (issue
       output and skid registers), 274 instances a rail at 47% of the box
   * - Report ports
     - The span of the report pins to the east core edge, from the north
       core edge down 8.1 um
     - The report's output data and valid registers and the multiplexers
       that serve only them, 189 instances at 40% of the box
   * - Report
     - East of the last bank and its halo, from the south core edge up to
       the bottom of the crossbar band, and the space above the east bank
       pair
     - The other ``u_report`` registers and every cell whose loads all
       belong to the report, 14,307 instances at 49% of the boxes

A cell joins a region's cone only when every load of its outputs is
already in it, so the report's output multiplexers go with the output
registers under the pins and the rest of the report stays below the
crossbar band. The one wire between them, from the hold register and the
step table's read data to the multiplexers, crosses the crossbar band once.
On the closed layout the report's output registers lie 7.1 um from their
pins on average (12.4 um at worst), against 52.9 um (94.7 um) in the first
pass, and no completion-port register lies more than 28.6 um from its pin.

The crossbar band, the centre and the west keep their A0 contents. The ready
tracker's oldest-first pick over 1,024 bits and the rail selector stay in
the centre, between the report and the banks.

Bumps and IR budget
~~~~~~~~~~~~~~~~~~~

The bump grid of A0 is kept, 30 by 32 um for each net with 10 um pads, in
``flow/bump_plan_1024.json``. On the wider core it still holds eight columns
and three rows of each net, 24 bumps for VDD and 24 for VSS, and leaves the
east 19 um of the core without a bump. The power grid settings are those of
A0. The drop budget is the specification's 2.5% on each net, with 1.5 mW in
each 128-row bank and 1.0 mW in each step table macro.

Clock tree
~~~~~~~~~~

The tree settings are those of A0: leaves of up to 24 sinks within 30 um,
the same buffers, and the SRAM clock pins hung on the register tree after
the tree is built. The report packs its 3,014 registers into 4,434 um2.
With the regions kept into
the tree stage, its leaf buffers were legalized outside the report and
drove the registers over long wires, up to 71 ps of slew against the 60 ps
limit. With the regions dropped after global placement, the worst clock
pin slew of the closed layout is 48.8 ps at the slow corner in the flow's
own check, and 30.0 ps at the typical corner in sign-off.

Routing
~~~~~~~

The detailed router takes a few nets between the channels far around a
bank, and on the extracted wires their drivers miss the 320 ps slew limit
that the global-route estimate met. The derivative's flow therefore adds up
to three repair rounds on the extracted routes, after detailed routing.
Each round reads the layout and extraction of the round before, repairs the
slew and capacitance limits on the extracted wires, legalizes only the
changed cells, and routes again only the nets on their pins. The last round
fails on any violation that is left.

The compact derivative
----------------------

The compact derivative is the 512-slot design laid out fresh in a die of at
most 80% of A0's, and signed off at 800 MHz, B0's grade. It keeps the RTL,
the testbench, the pins and their order, the macros and the modes. You build
it with ``make VARIANT=compact`` followed by a flow target, or with
``make layout-compact`` and ``make signoff-compact``. Its settings stand in
``flow/settings_compact.mk`` and ``flow/settings_compact.tcl``, its build
goes to ``build/compact``, and its sign-off configuration is
``signoff/viviers_ccs_compact.toml``. Every setting that it added defaults
to the A0 value, so the four released layouts rebuild the same databases.

Routing figures of A0
~~~~~~~~~~~~~~~~~~~~~

The band and pin layers were chosen from a global route of the released A0
placement (``make route-usage``, runs/2026-12-26-compact-first-pass.rst).
The table gives each layer's mean share of the router's capacity in the
north pin field (the register band and the margin above it), the crossbar
band and the centre between the band and the macro row.

=====  ==========  =====  ======  ==========================
Layer  Direction   Pins   Band    Centre
=====  ==========  =====  ======  ==========================
M2     Horizontal  64.8%  61.9%   75.1%
M3     Vertical    32.1%  42.8%   61.6%
M4     Horizontal  51.4%  37.5%   56.2%
M5     Vertical    11.5%  13.7%   23.1%
M6     Horizontal  17.7%   7.7%   21.1%
M7     Vertical     3.6%   5.7%    6.1%
=====  ==========  =====  ======  ==========================

The pin field uses 11.5% of M5, so the north pins stay on M5 alone, 2.8 M5
tracks apart in the compact core. M7 is almost free everywhere and needs no
pins. At A0's 50% cap the band used less of every layer than the centre did,
so its cap is set to the core's planned average and no lower. The band keeps
its 16.2 um, with the crossbar buses on M4 and M6, where it used 37.5% and
7.7%.

Outline
~~~~~~~

The outline follows A0's arithmetic on the compact derivative's own
synthesis at 1.25 ns (52,357 cells, 7,419.8 um2 of LEF cell area). The
utilization is the one that gives the largest 2.5:1 core whose die stays
within the specification's 17,776 um2. One more row would give a die of
208.2 x 85.9 um (17,873 um2), and the floorplan stage stops on a die over the
limit instead of shrinking it.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Macros                             2,594.9 um2, as A0
Cells (synthesis at 1.25 ns)       52,357 cells, 7,419.8 um2
Core area at 60.7%                 (7,419.8 + 2,594.9) / 0.607 = 16,499 um2
Height                             sqrt(16,499 / 2.5) = 81.24 um
Height in rows of 0.27 um          301 rows = 81.27 um
Width                              2.5 x 81.27 um in whole sites, 203.202 um
Core                               203.202 x 81.27 um (16,514 um2), 60.6%
Die                                207.522 x 85.59 um, 17,761.8 um2
=================================  ==========================================

Density
~~~~~~~

The starting utilization is not the density that the layout must route.
A0 grew from 10,021 um2 of synthesized cells and macros to 11,607 um2 at
placement (scan flops and port buffers) and 11,730 um2 at sign-off. In the
compact core those are 70.3% and 71.0%. The macros and their halos take
3,303.8 um2 of the core, which leaves 13,210 um2 of free rows, and A0's
9,135 um2 of cells at sign-off fill 69% of them.

========================  ==========================================================
Setting                   Value and reason
========================  ==========================================================
Placement density         0.76, seven points above the planned 69% of the free rows,
                          so that the timing-driven placer can pack related logic
Cell padding              None. A site on each side adds 0.108 um to a cell of
                          0.54 um on average (A0: 8,887 um2 in 61,219 cells), which
                          would need 82% of the free rows, above the target
Crossbar band cap         70%, the core's planned average
Report box                80% of its box, with ten free rows above the macro row and
                          ten below the north band (trial route, see below)
APB strip                 60% of its strip, sized from its cells
Routability               Cells swell where the global routes crowd
========================  ==========================================================

Regions
~~~~~~~

The macro row keeps A0's order, with every pin edge in a shared channel and
on an M5 track. The six gaps between the five groups shrink to 6.48 um.

Each rail's completion-port, issue output and skid registers sit under
that rail's pins, as in the 1,024-slot derivative, and the report's output
registers and the multiplexers that serve only them sit under the report
pins. The descriptor port registers sit in the north band under the
descriptor pins. The APB port registers, found from ``paddr``, ``pwdata``
and ``prdata`` through logic, sit in a strip on the west edge beside the
APB pins, from 24.3 um up to the north band, sized to 60% by their cells
(2.75 um wide). The reset synchronizers sit beside ``rst_n`` and
``presetn``, in the gap west of bank 0.

The rest of the report, about 13,000 instances and 2,156 um2, does not fit
near its pins. It gets a column of its own at the west end, east of the APB
strip, over the centre strip and the crossbar band, filled to 80%, with ten
free rows above the macro row and ten below the north band. Two other places
were tried first and overflowed in the trial global route (see
runs/2026-12-26-compact-first-pass.rst). In a box of the centre strip alone,
about 1,100 of the report's own nets cross every upright cut through it, in
27.9 um of rows. At the east end, the logic of banks 4 to 7 reached the
crossbar and the ready tracker only through the macro row, where M6 alone
runs over the banks. At the west end the column sits over banks 0 to 3,
whose logic has fewer wires to the middle. With the APB strip beside it, a
full-height column overflowed at its east edge, where the wires from the
descriptor band and the APB strip crossed beside the report's own. The two
free channels let them pass above and below it, and the intake and APB
logic is placed in them (runs/2026-12-26-compact-intake-apb.rst). The ready
tracker and the rail selector keep the middle, over the step tables.

The table gives the placed area of each unit on the final layout against
the region that holds it (``make VARIANT=compact unit-regions``, from the
layout of runs/2026-12-26-compact-intake-apb.rst). A cell counts in the
region of its origin, and the regions sum to the core. The report column
is planned at 80% and ends at 84.3% with the tree and repair buffers. The
descriptor band and the APB strip are counted in the register band and in
the bands that they cross.

.. list-table::
   :header-rows: 1
   :widths: 16 22 9 9 9 35

   * - Region
     - Box (um)
     - Area (um2)
     - Cells (um2)
     - Density
     - Units (um2 of placed cells)
   * - Report column
     - x 4.91 to 74.74, y 34.02 to 72.63
     - 2,695.8
     - 2,271.3
     - 84.3%
     - report 2,240, other units 31
   * - Register band
     - y 75.33 to 83.43
     - 1,645.9
     - 1,101.8
     - 66.9%
     - issue 657, crossbar and ports 284, intake 94, report outputs 39,
       other 28
   * - Crossbar band, outside the report
     - y 59.13 to 75.33
     - 2,349.3
     - 1,114.2
     - 47.4%
     - issue 345, bank 209, crossbar 203, stall 136, intake 109, ready 51,
       other 62
   * - Centre, outside the report
     - y 31.32 to 59.13
     - 3,914.1
     - 2,971.8
     - 75.9%
     - issue 809, ready 653, stall 587, bank 373, crossbar 228, APB 181,
       intake 89, other 52
   * - Macro row
     - y 2.16 to 31.32, with 3,303.8 um2 of macros and halos
     - 5,909.1
     - 1,629.9
     - 62.6% of the free rows
     - bank 689, stall 279, APB 253, issue 166, ready 165, intake 53,
       other 25
   * - Core
     - 203.202 x 81.27
     - 16,514.2
     - 9,089.0
     - 68.8% of the free rows
     -

Each channel row segment between the macros is 4.3 um or longer and has a
tap at both ends, as in A0.

Pins
~~~~

The north edge keeps its 1,508 pins on M5 in the transport engine's order,
spread over the 203.2 um core, 0.135 um apart on average. The 103 west pins
at A0's 0.864 um would need 88.1 um against an 81.27 um core, so they stand
0.768 um apart (16 M4 tracks), 78.3 um in all, centred on the west edge. The
pin stage stops on a pitch that does not fit, and the floorplan check holds
both edges to their layer and pitch.

Bumps and IR budget
~~~~~~~~~~~~~~~~~~~

A0's bump grid at A0's offsets leaves the VSS row at y = 85 um outside the
compact core, and the eighth column outside its width. The compact grid
keeps A0's 30 um columns and the VDD rows at y = 5, 37 and 69 um, and moves
the top VSS row to y = 75 um, so that its pad ends 1.3 um inside the core.
Each net keeps a row over the SRAM row (VDD at 5 um, VSS at 21 um). VDD has
bumps at x = 5 and 185 um, and VSS at 12.5 and 192.5 um, within 12 um of
the SRAM row's ends at 6.5 and 196.7 um. That is 21 bumps for each net
against A0's 24, in ``flow/bump_plan_compact.json``.

Before the grid was built, the drop was estimated from B0's 1.54% at
800 MHz power. The block draws the same current, about 70 mW, through 42
bumps instead of 48, and the SRAM row keeps seven bumps of each net over
it. With the drop scaled by the current through each bump, that gives about
1.8% against the 2.5% limit, so the power grid keeps A0's straps. This
figure is an estimate, because the SRAM power is a fixed figure for each
macro.

Timing
~~~~~~

The derivative keeps A0's tree and repair settings. The plan's gate for
detailed routing is a placed worst setup slack of at least +35 ps after
repair at the slow corner, since A0 lost about 32 ps from placement to
global route. The paths that start at an SRAM should keep B0's 96 ps plus
that loss at placement, 128 ps. The compact placement keeps 95.9 ps on
them, a shortfall of 32 ps, which is taken as a risk. On the routed layout
they keep 71.4 ps, by the flow's timer on sign-off's slow-corner
parasitics, against B0's 96 ps (release 1.4's compact layout kept 98.7 ps).
That is still more than the 66 ps by which a slow-corner access could
exceed the derated typical view. These figures rest on the typical-only
SRAM views and are estimates.

Timing closure and ECO plan
---------------------------

A0 is closed at 770 MHz at SS, 0.63 V, 100 C with 5% OCV, and hold also at
FF. SLVT may be at most 28% of cells. B0 then reaches 800 MHz by ECO rounds
on the routed A0 database, changing at most 5% of the standard-cell
instances in all, about 2,650 at the first synthesis count. Every swap in B0
may be an SLVT one, so A0 keeps SLVT at or below 23% of cells, and the
instance allowance then binds before the SLVT limit does.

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
the allowance. 500 changes of the allowance are kept for the hold and slew
repairs that the setup changes cause, and the rest is for setup.

The margin is derived from each routed A0 database. You time it at 1.25 ns
with the same uncertainty and derates, take the histogram of endpoint slack,
and count the distinct cells on the failing paths. If the count is above the
setup share of the allowance, the A0 repair target is raised by 10 ps and A0
is closed again. The first A0 closure uses a target of 25 ps, half of the
largest loss. The histogram, the count and the chosen margin go in runs/
with each A0 run.

Critical loops
~~~~~~~~~~~~~~

The paths that set the margin are expected in four places. The SRAM figures
rest on typical-only views with a 10% derate and are estimates.

* The bank modify stage starts from the macro's read data (218 ps typical,
  240 ps derated) and ends at its write data and mask (50 ps setup). That
  leaves about 0.92 ns at B0 for the modify logic and the bypass.
* The rail selector compares eight loads plus the chunk size against 255,
  finds the lowest, charges it and registers the choice in one cycle, from
  the step table's read data or a cache hit. The first synthesis at 512
  slots reports its longest path here, from the step table output into a
  rail load counter, met at 1.2987 ns with 11 ps to spare (an estimate, on
  the typical-only SRAM view).
* The ready tracker finds the first ready step of 128 at or after the
  oldest, and that step's first ready chunk, and clears it in the same
  cycle.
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
changed-instance count go in runs/. Where the A0 database already meets
1.25 ns, the first round aims at the setup margin that A0 signed off with,
because the worst paths start at the step table's typical-only view.

C0 speed grade
~~~~~~~~~~~~~~

C0 is B0 taken from 800 MHz to 900 MHz (1111.1 ps) by further timing ECO
rounds on the routed B0 database of release 1.1, under B0's rules. The
netlist's logic, the clock tree, the pins and their order, the outline, the
macros and the M8 and M9 mesh stay as A0 froze them, and the sign-off
``frozen`` check compares C0 with the A0 database. The corners, 5% OCV, the
derates, the APB clock, scan shift and the uncertainties (39 ps setup, 8 ps
hold) stay; every port budget keeps its share of the new period. The moves
are sizes, threshold swaps (SLVT at most 28%) and buffers on signal nets.
Unchanged cells stay where they are (``make c0-unmoved``), changed ones are
legalized, and only the nets on them are routed again. The allowance is 5% of
A0's 63,306 standard-cell instances in all, 3,165, counted from A0 with B0's
60 included, which leaves 3,105 for C0.

Starting figures
^^^^^^^^^^^^^^^^

The B0 layout of release 1.1 (final DEF 9505e9b1...) was timed at 1111.1 ps
before the first round in three ways:

* Sign-off timer: ``signoff run signoff/viviers_ccs_c0.toml -D
  layout=build/b0 --only slack``. Setup -42.9 ps at SS, 75 of 23,955
  endpoints failing, TNS -1,218 ps; hold +8.4 ps at FF. The worst path runs
  from bank 6's ``modify_q[23]`` into its SRAM's ``wen_in``.
* Flow timer on that run's SS parasitics (``make c0-start-endpoints
  ENDPOINT_SPEF=...``), over setup, recovery and maximum-delay endpoints:
  -43.4 ps, 77 failing, TNS -1,292.9 ps. The table below comes from this run.
* Flow timer on the flow's own extraction of B0: -47.6 ps, 123 failing, TNS
  -1,821 ps. The flow's extraction reads about 4 to 8 ps below sign-off.

The plan's estimate of about 150 failing endpoints was high: the port paths
keep their shares of the period and none fails. The worst port paths are the
completion data inputs at +4.2 ps and the issue data outputs at +46.9 ps, and
the issue ready inputs keep +91.1 ps in the flow's timer, so the 19.4 ps by
which the two timers differ there on B0 (the full adder's CON to SN arc,
which the flow's timer follows and sign-off skips) does not bind. The reset
wires keep about +390 ps (``rst_n``, maximum delay, after the rounds) and
+3,861 ps (``presetn``, with the bound below); ``presetn`` against one
``clk`` period would read about -64 ps.

=================  =========
Slack bin (ps)     Endpoints
=================  =========
-50 to -25         17
-25 to 0           60
0 to 25            210
25 to 50           447
50 to 75           643
75 to 100          799
100 to 125         1,031
125 to 150         1,269
150 to 175         1,311
175 to 200         983
=================  =========

===================================  ========
Failing endpoints by class           Count
===================================  ========
Selector loop (step table to loads)  24
Stall monitor internal               12
Scoreboard bank to ready tracker     10
Report internal                      10
Completion ports internal            8
Scoreboard read-modify-write         3
SRAM path (step table to stall)      3
Issue registers to crossbar          3
Ready tracker to issue registers     2
Issue registers to completion ports  1
Ready tracker internal               1
===================================  ========

By the unit of the endpoint: rail selector 24, stall monitor 14, ready
tracker 12, report 10, completion ports 9, scoreboard bank 3, crossbar 3,
issue registers 2; APB, intake, top and ports none.

Paths that start at an SRAM: 350 endpoints within 200 ps, 24 failing (23 from
the step table's low half, 1 from bank 6), 77 below 55 ps and 101 below
66 ps. Paths that end at an SRAM: 265 endpoints, 3 failing (the write enable
and data of banks 4, 6 and 7), 8 below 55 ps and 13 below 66 ps. These
figures rest on the typical-only SRAM views and are estimates.

The APB reset bound (S1)
^^^^^^^^^^^^^^^^^^^^^^^^

``presetn`` reaches only the clears of the ``pclk`` synchronizer
``u_apb_reset``, and what that clear must do lies in the ``pclk`` domain:
``pready`` is ``pready_int`` gated by the synchronizer's output, and the
interface says that ``pready`` is low from the moment ``presetn`` is low, so
it must be low at the first ``pclk`` edge after ``presetn`` falls, with the
APB output budget (40% of ``pclk``, 4,000 ps) still left to the master. The
bound counts from the ``pclk`` edge, like the input delay of 1,000 ps, and
keeps 10% of ``pclk`` (1,000 ps) for the clear to pass the synchronizer's
second stage and the ``pready`` gate, so the wire gets
10,000 - 4,000 - 1,000 = 5,000 ps (``constraints/c0/resets.sdc``). Each
round's log prints that part as the path from the second stage to
``pready``: 530 ps from its clock pin, in every round. The release edge needs no bound, because two ``pclk``
flops resample it. A0 and B0 keep one ``clk`` period.

Rounds
^^^^^^

The flow's timer reads setup on its own extraction 4 to 8 ps above sign-off
and hold 2 to 5 ps above it, so the rounds aim at 8.4 ps of setup (15 ps in
round 1) and 6 ps of hold in the flow's timer.

#. Round 1 closes every endpoint with sizes, threshold swaps and buffers.
   The failing paths are register to register and none has a long net, so
   sizes and swaps are expected to carry them: a share of up to 1,000
   changes.
#. Round 2 spends margin on the paths that start or end at an SRAM (review
   row S2). For the repair alone, the SRAM cells' late delays and checks are
   derated by 1.40 instead of 1.10, which asks each such path for the 55 to
   66 ps that the memory's slow-corner access could add, and the repair
   ends by itself where it prices a further change above its gain.
#. Further rounds, while one pays, take the same aim with buffers and then
   with all three moves at a lower price of area, within what the allowance
   has left. Each is judged by a trial on global-route wires before it runs.
   The rounds as run, five in all, are in the run record of the C0 rounds.

Hold is repaired at the fast corner where it misses the aim, before routing
and again on the routed and extracted round. Each round fails on a router,
antenna, slew or capacitance violation or negative hold. The rounds' figures
and causes are in the run record of the C0 rounds.

B1 functional ECO
~~~~~~~~~~~~~~~~~

B1 is B0 with one more core register, LAST_TIMEOUT at 0x11C, made as a
functional ECO on B0's routed database at 800 MHz under B0's limits. The
released RTL and testbench stay as they are. The change is the patch
``eco/b1_rtl.patch``, and ``eco/b1_tb.patch`` changes the testbench. Make
applies both to copies in ``build/b1/src``.

The rail of a timeout reaches LAST_TIMEOUT in four registers, one a cycle,
beside the counters' own pipeline:

=======================================  ==================================  ==============================
Register                                 Holds                               Placed (B1 layout)
=======================================  ==================================  ==============================
``count_timeout_rail`` in each bank      The row's rail, every cycle         Beside the bank's result
                                                                             register in the stall monitor
``count_timeout_rail_q`` at the top      The rail of the lowest-numbered     Beside the bank registers
                                         bank with a timeout in effect
``timeout_rail_step_q`` in the APB core  The same, one cycle later           In the APB core
``last_timeout_rail_q``,                 Rail and bit 31, loaded when the    In the APB core
``last_timeout_seen_q``                  step count of TIMEOUTS is not 0
=======================================  ==================================  ==============================

Each bank register takes the bank's reset-gated rail from the row that its
modify stage reads. B0 already carries that signal from each bank to the
stall monitor's result register, at the west end of the die. The register
therefore joins that net there and adds no new long wire. The only stage
that crosses the die is the first, from bank 7's row (its SRAM lies at
x = 211 um) to its rail register at x = 23 um. That wire existed in B0. LAST_TIMEOUT loads in the same cycle as TIMEOUTS adds the
same events, and the read select takes it as index 7 of the core registers.

The ECO stage (``make b1``, ``eco/b1.tcl``) runs on B0's final database:

#. The patched RTL is synthesized with A0's script and constraints.
   Synthesis restructures the whole netlist for a small change, so the
   changed logic is found by function, not by structure.
   ``scripts/eco_patch.py`` compares every register, clock gate and macro
   input and every output port of B0's netlist with the new netlist on
   262,144 random patterns. It then has the solver prove equal each sink
   whose cone reaches a source of a changed cone, because random patterns
   rarely reach one more decoded address. Each changed cone is rebuilt from
   the new netlist down to nets whose function B0 already computes, and
   every such reuse is proved by the solver as well.
#. The patch is applied with every B0 cell locked. Gates that then drive
   nothing are removed back through their cones. New cells start at the
   mean of the cells they connect to and are legalized into free sites.
#. Each new register becomes the scan flop of its size on the leaf clock
   net of its nearest scan flop of the free-running core clock. It takes
   that flop's scan enable and is stitched into the chain just ahead of it.
#. The repair uses B0's moves (sizes and threshold swaps for setup, hold
   buffers at the ends that miss) at an aim of 80 ps of setup and 6 ps of
   hold in the flow's timer. The touched nets are routed again
   incrementally, and fill is put back.

The bound is 1% of B0's 63,306 instances (633) for added, removed and
resized cells together, and no B0 cell may move (``make b1-count``,
``make b1-unmoved``).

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
becomes a testbench test. ``make model`` runs them outside CI, and the model
files say what each leaves out. A Python reference model follows the
interface specification.

Testbench
~~~~~~~~~

The self-checking testbench is written from the interface specification,
independently of the RTL, and compares every port against its own model of
the rules. It has twelve runs, each selected by ``+test=`` with a fixed
seed. Every run also checks at each edge during a reset, and for two edges
after it, that no handshake output of the domain in reset is high.

=================  ============================================================
Run                Contents
=================  ============================================================
``workload``       Sustained full steps with receive delays of 0 to 24 cycles,
                   exact rail choices and oldest-first order. Prints
                   ``FIGURE issue_per_kcycle`` (at least 1000) and gives the
                   activity for power
``latency``        Conflict-free receive-to-issue latency
                   (``FIGURE latency_cycles``, at most 9), a duplicate and a
                   stale receive stepped across the chunk's ISSUE write, the
                   least-loaded rule and LOAD read back while chunks are
                   held, sent completions at the earliest turnaround on every
                   rail and bank, and a one-tick timeout walked over every
                   scan position of every bank against the reissue bound
``burst``          Completions into eight banks with the issue path idle
                   (``FIGURE completions_per_kcycle``, at least 8000), then at
                   full issue rate (``completions_busy_per_kcycle`` and
                   ``issue_busy_per_kcycle``)
``timeout``        Reissues with loads read back as zero when idle, the last
                   attempt, the last attempt on every id with an odd number of
                   ones, timeouts parked while every issue port is held, one
                   enabled rail, sent completions swept across the timeout in
                   steps of nine cycles and of one cycle, duplicate sent
                   completions, a reissue just before the id's reuse, a
                   timeout under a stale flood, chunks parked under a stale
                   flood, and the reissue bound on every reissue
``errors``         Malformed descriptors, stale, duplicate, early, malformed
                   and unknown completions, repeated dependency numbers,
                   receives in the cycle after acceptance on every rail, the
                   exact OLDEST_AGE of every id in odd and even ticks, at
                   a tick set from the timed length of a register read, the
                   oldest step's age during a withheld receive, and
                   OLDEST_AGE against the oldest active step within eight
                   cycles of each read, in report bursts that free ids for
                   new steps and in a steady intake behind a withheld receive
``stall``          Random ready patterns, an issue port held past the timeout,
                   the report port held, an older step finished behind held
                   reports, rails disabled in traffic, two chunks given up on
                   each pair of stopped rails with copies in the output
                   registers and the skids, a reissue with no eligible rail,
                   a stale flood into one bank taken at exactly the dropped
                   completions allowed between scan reads, and a reissue
                   under that flood against the bound with its drops
``reset_core``     Sent completions from before a core reset, core resets in
                   mid-traffic at and above the minimum length, register
                   accesses during and just after them, and a core reset
                   with ``test_mode`` high, which passes the pin's reset
                   straight to the flops
``reset_apb``      APB resets in mid-traffic, a core register read cut by the
                   reset, the first access after it
``reset_cross``    Core and APB resets in each cycle of a configuration write
                   and of a counter read, both resets at their minimum length
                   from a random state
``config``         Reset values and fields, unmapped addresses and read-only
                   registers, each reset after odd and even numbers of writes,
                   writes during a core reset, ENABLE cleared in traffic
``rates``          Issue rates of four-, two- and one-chunk steps (and
                   eight-chunk steps at 1024 slots), issues and completions in
                   one bank
``random``         Everything at random
=================  ============================================================

Only ``test=latency`` prints ``latency_cycles``, because the limit is taken
over every run that prints it. The testbench cannot override the design's
parameters, so ``scripts/bench_sizes.sh`` builds a copy of the top at each
size and runs ``workload``, ``burst`` and ``rates`` at 512 and 1024 slots.
Both sizes must reach the throughput bars.

Other checks
~~~~~~~~~~~~

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, electrical rules, layout, the power grid, IR drop, DRC
and LVS. The project's own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and each target that the command does not measure. The only
measured figures in these documents are those of the first synthesis in
runs/ and of the testbench runs named in the interface specification.
