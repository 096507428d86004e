Viviers-CCS interface
=====================

The block takes step descriptors, issues their chunks on eight rails, takes
receive and sent completions from those rails, and reports finished steps.
Every data port is a valid/ready stream on ``clk``. The registers are on an
APB3 port on ``pclk``. This page gives every port, field, register and rule
that you need to drive the block or to check it. ``MAX_CHUNKS`` is
``CHUNK_SLOTS / 128``, which is 8 in the planned build and 4 at 512 slots.

Ports
-----

Budgets are shares of the period of the port's clock, and hold in both
directions of an interface.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Use, budget
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 770 MHz (A0) or 800 MHz (B0)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - Step descriptors, 35%
   * - ``issue<r>_valid``, ``issue<r>_ready``, ``issue<r>_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - Issue on rail r = 0 to 7, 45%
   * - ``cmpl<r>_valid``, ``cmpl<r>_ready``, ``cmpl<r>_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - Completions from rail r = 0 to 7, 40%
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - Step reports, 40%
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control, 40%
   * - ``paddr``, ``pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB3 address and write data, 40%
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 read data and response, 40%
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``pclk``
     - Chains 0 to 6 on ``clk``, chain 7 on ``pclk``

A transfer happens at an edge of ``clk`` at which valid and ready are both
high. Once valid is high, the data holds and valid stays high until the
transfer. Only a reset ends a valid without a transfer. Every port bit
carries a field, reserved input bits must be zero, and reserved output bits
are zero.

Descriptors
-----------

=============  ===============================================================
Bits           Field
=============  ===============================================================
[47:0]         Base address bits 55 to 8 (chunks are 256-byte aligned)
[55:48]        Chunk size in 256-byte units, 1 to 255
[59:56]        Chunk count, 1 to ``MAX_CHUNKS``
[63:60]        Dependencies of each chunk, 0 to 8
[79:64]        Peer rank
[103:80]       Step cookie, returned in the report
[127:104]      Reserved, zero
=============  ===============================================================

Chunk c of a step has the address base + c x size in 256-byte units, as a
48-bit sum that wraps, and the length size.

The n-th descriptor taken after a core reset, counting from 0, gets step id
n mod 128 and lap (n / 128) mod 2048. A step is active from its descriptor
handshake, including while the descriptor still waits in the intake's skid
register, until its report has been taken. ``desc_ready`` is low while the
core is in reset, until the configuration has arrived after a core reset,
while CTRL.ENABLE is 0 as seen in the core, while the skid register is full,
and while the next step id is still active.

A descriptor is malformed when its size is 0, its count is 0 or above
``MAX_CHUNKS``, its dependency count is above 8, or a reserved bit is set. A
malformed descriptor takes its id and lap and its record is written, but no
chunk is created. It is reported with status 1 once its record is written.

Issue
-----

=============  ===============================================================
Bits           Field
=============  ===============================================================
[47:0]         Chunk address bits 55 to 8
[55:48]        Chunk length in 256-byte units
[71:56]        Peer rank
[78:72]        Step id
[89:79]        Lap
[92:90]        Chunk index (bit 92 is zero at 512 slots)
[95:93]        Attempt, 0 for the first issue
=============  ===============================================================

Each rail has an output register at the pins and one skid entry behind it,
so a rail holds at most two chunks. Each cycle the oldest ready chunk is
issued, oldest by step and within a step by chunk index. It goes to the
eligible rail with the lowest load, and the lower rail number breaks a tie.
A rail is eligible when it is enabled in RAIL_EN, its skid has room, and its
load plus the chunk size is at most 255. The load of a rail is the sum of
the sizes of its chunks that are issued and not yet released or timed out.

A chunk that stays issued for its rail's timeout is timed out. The rail's
load is released, and the chunk is reissued with the attempt plus one on the
eligible rail with the lowest load other than the timed-out one, unless that
rail is the only one enabled. A timed-out chunk that still waits in a rail's
skid entry is removed and never presented. One in the output register stays
there until the engine takes it. When attempt 7 times out, the chunk is given
up, and its step's report carries status 2.

Completions
-----------

=============  ===============================================================
Bits           Field
=============  ===============================================================
[0]            Kind, 0 receive, 1 sent
[7:1]          Step id
[18:8]         Lap
[21:19]        Chunk index
[24:22]        Receive: dependency number, 0 to 7. Sent: attempt
[63:25]        Reserved, zero
=============  ===============================================================

Each port has a two-entry skid, and ``cmpl<r>_ready`` comes from a register.
A completion is checked at the port, may wait there, and is then decided in
its chunk's bank, in the order below. The first row that applies gives the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Completion
     - Outcome
     - Counter
   * - A reserved bit is set, or the chunk index is ``MAX_CHUNKS`` or more
     - Dropped at the port
     - MALFORMED
   * - Its step is active but not all its chunks are initialized
     - Waits in the port register, ``cmpl<r>_ready`` low
     - None yet
   * - The chunk has no live entry of this lap (step not active, chunk
       released, or entry written before a core reset)
     - Dropped at the bank
     - STALE
   * - Receive whose dependency number is the chunk's dependency count or
       more
     - Dropped at the bank
     - MALFORMED
   * - Receive for a chunk that is not pending, or whose dependency number
       was already seen
     - Dropped at the bank
     - STALE
   * - Receive for a pending chunk, dependency number not yet seen
     - Marks the number seen and bit r of the rail record. The chunk is
       ready when every dependency has been seen
     - COMPLETIONS
   * - Sent, chunk issued with this attempt on this rail r
     - Chunk released, its size released from rail r's load
     - COMPLETIONS
   * - Sent, any other case
     - Dropped at the bank
     - STALE

No dropped completion changes any state other than its counter. A chunk with
no dependencies is ready as soon as it is initialized.

Reports
-------

=============  ===============================================================
Bits           Field
=============  ===============================================================
[6:0]          Step id
[17:7]         Lap
[19:18]        Status: 0 done, 1 malformed descriptor, 2 a chunk was given
               up, 3 not used
[23:20]        Chunk count from the descriptor
[39:24]        Peer rank
[63:40]        Step cookie
=============  ===============================================================

A step's report is pending when its descriptor was malformed and its record
is written, or when all its chunks are initialized and released (or given up)
and no rail output register or skid entry holds one of its chunks. Among
pending reports, the lowest id at or after the oldest active id, circularly,
goes first. When the report is taken, the step stops being active and its id
can be used again.

Rates
-----

These rates are derived from the design and none of them has been measured
yet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Flow
     - Rate
   * - Descriptors
     - One a cycle while ``desc_ready`` is high
   * - Issues, steps of three or more chunks, d up to 5
     - One a cycle
   * - Issues, d of 6, 7 or 8
     - 8 / (3 + d) a cycle (889, 800 or 727 a thousand cycles)
   * - Issues, one-chunk steps
     - One every three cycles (333 a thousand) when the record has left the
       cache, one every two cycles (500) when it has not
   * - Issues, two-chunk steps
     - Two every three cycles (667 a thousand) at worst
   * - Completions into eight different banks, issue path idle
     - Eight a cycle (8,000 a thousand)
   * - Completions into eight different banks, issue at full rate
     - Six a cycle (6,000 a thousand), counting the workload's own
   * - Completions into one bank
     - One a cycle, shared round-robin among the ports
   * - Latency, receive completion to dependent issue
     - At most 9 cycles without bank conflicts (8 planned)

The step table is a single-port macro. A step uses it once for its write,
once for its report and once for each record read that misses the four-entry
cache and the intake's write buffer. That port, and not the scoreboard, limits
steps of one and two chunks. Each chunk costs its bank 3 + d write-port
cycles, which limits steps with more than five dependencies a chunk.

Latency is counted from the edge at which the receive completion is taken
(edge 1) to the first edge at which the dependent chunk's issue valid is
sampled high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two operations on one scoreboard row
     - The bank takes one read and one write a cycle, in the priority ISSUE,
       INIT, completion, TIMEOUT, scan. Each operation sees the effect of
       every one taken before it, so the outcome is that of taking them one
       at a time in that order. Completions from one port are taken in
       order. The order of completions from different ports is free, and
       the final entry does not depend on it
   * - A sent completion and a timeout of one attempt
     - Whichever reaches the bank first decides. If the completion is first,
       the chunk is released and the timeout has no effect. If the timeout
       is first, the chunk is reissued and the old attempt's completion is
       dropped as stale. In one cycle the completion goes first. The rail's
       load is released once either way
   * - A reissue and a new pick
     - The reissue goes first when a rail other than its timed-out rail is
       eligible. Otherwise the new pick goes, and the reissue waits
   * - An intake write and an issue read of the step table
     - The issue read goes first. An intake write that has waited four
       cycles goes first, and the issue waits one cycle. The issue path also
       searches the write buffer, and a write removes any cached copy of its
       row, so an issue always carries its own step's record and lap
   * - A report read and other step table clients
     - Issue read first, then the report read, then the intake write. A
       client that has waited four cycles goes first
   * - An APB write and a core reset
     - The APB side clears CTRL.ENABLE in the cycle in which it sees the
       core reset. A CTRL write in that cycle or later is kept. Every
       configuration write made during the core reset is kept and reaches
       the core after it
   * - A core register read and a core reset
     - The read ends with ``pslverr`` when the core is in reset or enters
       reset before it answers
   * - A configuration write and chunks in flight
     - A rail disabled in RAIL_EN gets no new issue. Chunks already in its
       registers stay until the engine takes them. A new TIMEOUT value
       applies from the next scan of each entry
   * - A configuration write and a core register read
     - The order is free

Registers
---------

Addresses are byte addresses of 32-bit words. An unmapped address, an address
with ``paddr[1:0]`` not zero, and a write to a read-only register end with
``pslverr`` and change nothing. Reserved bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x56434301
     - Block identity and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, descriptors taken only when 1. Cleared by hardware when
       the APB side sees a core reset
   * - 0x008
     - RAIL_EN
     - RW
     - 0xFF
     - [7:0] rail enables
   * - 0x00C
     - PRESCALE
     - RW
     - 63
     - [15:0] core cycles a tick, minus 1
   * - 0x010 + 4r
     - TIMEOUT<r>
     - RW
     - 1024
     - [10:0] timeout of rail r in ticks, 0 taken as 1
   * - 0x040
     - STATUS
     - RO, W1C
     - 0
     - [0] core in reset, as seen on ``pclk``. [1] configuration delivered
       since the last core reset. [2] CORE_RESTARTED, set when the APB side
       sees a core reset, cleared by writing 1
   * - 0x100
     - ISSUED
     - RO, core
     - 0
     - Issue transfers, 32 bits, wrapping
   * - 0x104
     - COMPLETIONS
     - RO, core
     - 0
     - Completions accepted by a bank
   * - 0x108
     - STALE
     - RO, core
     - 0
     - Completions dropped as stale or duplicate
   * - 0x10C
     - MALFORMED
     - RO, core
     - 0
     - Completions dropped as malformed
   * - 0x110
     - TIMEOUTS
     - RO, core
     - 0
     - Timeouts that took effect
   * - 0x114
     - REPORTS
     - RO, core
     - 0
     - Reports taken
   * - 0x118
     - OLDEST_AGE
     - RO, core
     - 0
     - [11:0] ticks since the oldest active step was taken, modulo 4,096.
       [31] an active step exists
   * - 0x120 + 4r
     - LOAD<r>
     - RO, core
     - 0
     - [7:0] rail r's load in 256-byte units
   * - 0x140
     - ACTIVE
     - RO, core
     - 0
     - [7:0] number of active steps

Writes, and reads of registers on ``pclk``, complete without wait states.
Reads of core registers keep ``pready`` low until the core answers, and end
with ``pslverr`` when the core is in reset or enters reset during the wait.
Core registers hold their values through an APB reset and return to 0 at a
core reset.

CTRL.ENABLE, RAIL_EN, PRESCALE and TIMEOUT0 to TIMEOUT7 reach the core as one
bundle after each write and once after an APB reset. After a core reset the
core asks for the bundle again and holds ``desc_ready`` low until it arrives.
The last value written always reaches the core, whatever the number of writes
before a reset.

OLDEST_AGE lets you find a step whose receives never come. The stall monitor
times out issued chunks only, and such a step stays active. The register
wraps every 4,096 ticks (262,144 cycles at the reset PRESCALE), and you must
read it more often than that.

Timeouts are checked by a scan of each bank, one row a read. Under a flood of
completions to one bank the scan still reads one row every 65 cycles, so a
scan takes at most 8,320 cycles (4,160 at 512 slots). The 12-bit timestamp
wraps every 4,096 ticks. To have every timeout taken within one scan, keep
TIMEOUT + 8,320 / (PRESCALE + 1) below 4,096 ticks, which needs a PRESCALE of
at least 4 for a TIMEOUT of 2,047.

Resets
------

No port takes a transfer while the logic behind it is in reset. From the
moment ``rst_n`` is low until the core has left reset, ``desc_ready``, every
``cmpl<r>_ready``, every ``issue<r>_valid`` and ``rpt_valid`` are low. From
the moment ``presetn`` is low until the APB side has left reset, ``pready``
is low.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Outcome of this reset alone
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``pclk`` cycles (30 ns with ``pclk`` at
       100 MHz)
     - Every step becomes inactive. Loads, counters, the tick and the
       sequence counter return to 0, and the next descriptor gets id 0 and
       lap 0. Chunks in the rail registers and completions in the port
       registers are lost. The scoreboard and step table macros are not
       cleared, but no entry written before the reset acts after it. The
       APB side sees the reset within 3 ``pclk`` cycles, sets
       CORE_RESTARTED and clears CTRL.ENABLE. Other configuration registers
       keep their values and are sent to the core again
   * - ``presetn``
     - 4 ``pclk`` cycles and 3 ``clk`` cycles
     - The APB registers return to their reset values, and the bundle is
       sent once. The core then sees ENABLE at 0 and stops taking
       descriptors. Steps in flight go on under the reset values of
       RAIL_EN, PRESCALE and TIMEOUT. Core registers keep their values. A
       core register read in progress is abandoned
   * - Both
     - The longer of the two
     - The block starts empty with ENABLE at 0

Both clocks must run during either reset, because each domain must see the
other's reset. The core leaves reset two ``clk`` edges after ``rst_n``
rises, and the APB side two ``pclk`` edges after ``presetn`` rises.

An access in the first cycle after a reset ends is handled as follows. A
descriptor waits, because ``desc_ready`` stays low until the configuration
has arrived and software has written ENABLE. A completion waits until
``cmpl<r>_ready`` rises after the core leaves reset, and is then dropped as
stale. An APB access waits with ``pready`` low until the APB side leaves
reset and then completes normally. A core register read that starts within
3 ``pclk`` cycles of ``rst_n`` rising may end with ``pslverr`` or with the
value, since the APB side may still see the core in reset.

After a core reset alone, ids and laps start again from 0, so a completion
from before the reset could match a new chunk. CTRL.ENABLE therefore stays 0
until you write it. Before you do, have the engine discard every issue and
completion from before the reset, clear CORE_RESTARTED, write ENABLE, and
read STATUS. If CORE_RESTARTED is set again, another core reset came in
between and you must repeat these steps.

Transport engine obligations
----------------------------

The block relies on the transport engine for four rules. A test that breaks
one of them has no defined outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Reason
   * - Take every issue within 65,536 ``clk`` cycles of its valid, on every
       rail, including a stopped rail or one disabled in RAIL_EN, and
       discard the chunks that cannot be sent
     - A step's report waits while a rail register holds one of its chunks
   * - Discard a completion older than 250 us, counted from the issue
       transfer or the receive that it reports
     - The lap wraps after 262,144 descriptors, at least 327 us at 800 MHz,
       so a younger completion never matches a later step of its id
   * - Present a receive only after its step's descriptor handshake
     - A receive for a step that is not active is dropped as stale
   * - After a core reset, discard all earlier traffic before software
       writes ENABLE again
     - Ids and laps start again from 0

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1 and both clocks run at 10 ns. With ``test_mode`` at 1 the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through, and
``scan_en`` enables every clock gate. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``pclk``, and no chain crosses between clocks. The chains are
stitched after placement, and their lengths are listed with the hand-off
views.
