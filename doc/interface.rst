Viviers-CCS interface
=====================

The block takes step descriptors, issues their chunks on eight rails, takes
receive and sent completions from those rails, and reports finished steps.
Every data port is a valid/ready stream on ``clk``. The registers are on an
APB3 port on ``pclk``. This page gives every port, field, register and rule
that you need to drive the block or to check it. ``MAX_CHUNKS`` is
``CHUNK_SLOTS / 128``, which is 4 in the default build of 512 slots and 8 in
a build of 1024 slots.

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
     - Core clock, 770 MHz (A0) or 800 MHz (B0 and B1)
   * - ``rst_n``
     - in
     - 1
     - ``clk`` (assertion)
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
     - ``pclk`` (assertion)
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
register, until its report has been taken.

``desc_ready`` is low in each of these cases:

* while the core is in reset, and until the scoreboard banks have cleared
  their rows after it,
* until a configuration bundle has arrived after a core reset,
* while CTRL.ENABLE is 0 as seen in the core,
* in the cycle after every descriptor transfer, so that at most one
  descriptor is taken every two cycles,
* while the skid register holds a descriptor that cannot move on,
* while the next step id is still active.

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
so a rail holds at most two chunks.

In every cycle in which at least one enabled rail has room, the oldest ready
chunk is picked, oldest by step from the oldest active step id onwards,
circularly, and within a step by chunk index. Two cycles later the chunk goes
to the eligible rail with the lowest load, and the lower rail number breaks a
tie. A rail is eligible when it is enabled in RAIL_EN, it holds fewer than two
chunks (counting one on its way to its registers and one that the engine
takes at the edge of the choice), and its load plus the chunk size is at
most 255. When no rail is eligible at that point, or the
chunk's step record could not be read in time, the chunk goes back to the
ready set a cycle later and is picked again. A younger chunk can then be
issued ahead of it. Such a chunk can be picked again four cycles after its
last pick, so four or more older ready chunks that fit no rail take every
pick, and younger chunks then wait until a sent completion or a TIMEOUT
releases load.

The load of a rail is the sum of the sizes of the chunks chosen for it and
not yet released by a sent completion or a TIMEOUT. A chunk's size is
charged in the cycle of the choice and released three cycles after its bank
accepts the sent completion or the TIMEOUT.

Timeouts
~~~~~~~~

The stall monitor reads every row of each bank in turn. When a read finds an
issued chunk for which at least TIMEOUT<r> ticks have passed since its rail r
was chosen, a TIMEOUT operation for that attempt and lap follows a few cycles
later. If the chunk is still issued with that attempt, the TIMEOUT takes
effect at once and never waits for a reissue queue place. It releases the
rail's load, counts in TIMEOUTS, and, below attempt 7, queues the chunk for
a reissue with the attempt plus one while the 16-entry reissue queue holds
fewer than 8 chunks.
When the queue holds 8 or more, the chunk is parked instead, and a later
read of its row queues it once the queue has room.

A reissue goes to the eligible rail with the lowest load other than the
timed-out one, unless that rail is the only one enabled. It goes ahead of new
picks when, in the cycle before, a rail that it may use was eligible for it.
Otherwise new picks go ahead and the reissue waits at the head of the queue.
One reissue is in flight at a time, and one that finds no eligible rail at
its rail choice is tried again from the head of the queue.

When a TIMEOUT takes effect, a copy of that attempt still waiting in a rail's
skid entry is removed and never presented, even in the cycle in which it
would have moved to the output register. A copy in the output register stays
there until the engine takes it. The TIMEOUT of attempt 7 gives the chunk up,
and its step's report carries status 2.

A bank's rows are read whenever its read port is free. Completions that a
bank drops (stale, duplicate or malformed) are counted, and after 30 of them
without a scan read (14 at 1024 slots) the bank takes no completion for one
cycle. That cycle goes to a waiting TIMEOUT, or else to the scan. A sweep of
a bank under a flood of dropped completions therefore takes under 2,048
cycles. Because TIMEOUT<r> is at most 2,047 ticks, every issued chunk is seen
before its 12-bit timestamp wraps, at every PRESCALE. Only a bank whose read
port is taken by accepted completions in every cycle, beyond the rates below,
can hold the scan off.

A chunk that times out below attempt 7 is issued again within a bound that
you can check at the pins. Its issue valid is sampled high again no later
than T + R + 13 edges after the edge at which its rail was chosen. T is
TIMEOUT<r> × (PRESCALE + 1), the timeout in cycles, with a TIMEOUT<r> of 0
taken as 1. R is the number of rows in a bank, 64 (128 at 1024 slots). The
rail is chosen two edges before the chunk's issue valid is first sampled
high, or earlier when the chunk waits in the rail's skid entry. The bound is
made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Part
     - Cycles
     - Reason
   * - Timeout
     - T
     - The choice takes the tick in which it falls, so TIMEOUT<r> ticks have
       passed at most T cycles after it
   * - Sweep
     - R
     - The scan reads the next row in every cycle in which the bank's read
       port is free. It holds off a row in the cycle before that row's ISSUE
       write, where it would read the old entry, so R free cycles after the
       timeout reach the chunk's row
   * - TIMEOUT
     - 4
     - The read is compared with the rail's timeout, and the TIMEOUT is
       offered to the bank
   * - Reissue queue
     - 4
     - The TIMEOUT takes effect, and the chunk passes the merge of the eight
       banks into the queue
   * - Pick and rail choice
     - 3
     - The reissue is taken ahead of new picks a cycle after it is queued,
       and its rail is chosen two cycles later
   * - Pins
     - 2
     - The chosen rail's output register is loaded

The bound holds while a rail other than its timed-out one is eligible for
every chunk in the reissue queue, because the queue issues in order, and
while the engine takes every issue within the shortest timeout in cycles.
Otherwise it counts from the cycle after which both hold again, because a
chunk parked meanwhile is queued only by a read of its row that finds room
in the queue. A chunk that waits in a skid entry while the engine holds the
output register ahead of it keeps the bound when that hold began within the
bound. Every event after the timeout has passed adds to the bound.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Event
     - Cycles added
   * - An INIT or an accepted completion in the chunk's bank
     - 1
   * - An ISSUE of another chunk in the bank, for its write slot and the
       row that it holds off
     - 2
   * - A TIMEOUT of another chunk in the bank, with or without effect. It
       takes a read, holds the bank's next TIMEOUT back for two cycles, and
       sends the scan back up to four rows when the bank's two TIMEOUT
       places are taken
     - 7
   * - Another chunk issued again, for its merge cycle and its turn in the
       reissue queue
     - 4
   * - A chunk given up, for its merge cycle
     - 1
   * - A descriptor or a report taken, because its step table access can
       turn away the record read of a reissue, which is then tried again.
       This applies only while another chunk is issued again after the
       timeout has passed, or when more than three other steps have been
       active since the chunk's own descriptor was taken, because the
       chunk's record otherwise stays in the four-entry record cache
     - 3
   * - A completion dropped in the chunk's bank, up to the number of dropped
       completions allowed between two scan reads for each read that the
       scan still has to make: the R rows, once for the TIMEOUT, and four
       times for each TIMEOUT of another chunk in the bank
     - 1

When more than 8 chunks wait to be issued again, queued or parked, a chunk
can find 8 chunks in the reissue queue when its TIMEOUT takes effect or when
a read of its row would queue it again. It then stays parked until the next
read of its row, in the next sweep of its bank, which queues it if the queue
holds fewer than 8. That read comes at least R − 13 cycles later, and the 8
chunks that it found have left the queue by then unless more than
(R − 45) / 3 of their record reads were turned away.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Part
     - Cycles
     - Reason
   * - First chunk
     - 4
     - It leaves the queue at its rail choice at most 3 cycles after the
       read, and the queue count drops a cycle later
   * - Other 7 chunks
     - 28
     - The queue issues one every 4 cycles
   * - Record reads
     - 3 each
     - A reissue whose record read is turned away is tried again from the
       head of the queue

A sweep is therefore lost either to 8 other chunks queued since the read
before, or to 7 record reads turned away (28 at 1024 slots), and every
descriptor or report taken can turn away at most one. The chunk loses at
most F sweeps, where F is one for every 8 other chunks issued again after
the timeout has passed and one for every 7 descriptors or reports taken (28
at 1024 slots). A read can also send a TIMEOUT for a row a second time in
one sweep, without effect, when the scan goes back over the row. When more
than 8 chunks wait at any time after the timeout has passed, the bound
changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Event under load
     - Cycles added
   * - A sweep lost, with the chunk's own TIMEOUT or requeue in it
     - R + 7
   * - Another chunk of the bank that waits or is given up after the timeout
       has passed, for two TIMEOUTs in each of the F + 1 sweeps. This
       replaces the count of TIMEOUTs of other chunks in the bank above
     - 14 × (F + 1)
   * - A completion dropped in the chunk's bank, up to the number allowed
       between two scan reads for each read or TIMEOUT that the bank still
       has to serve: (F + 1) × R rows, F + 1 TIMEOUTs of the chunk, and five
       for each TIMEOUT of another chunk
     - 1

The TIMEOUT of an attempt reaches its bank no earlier than seven cycles
after the rail choice. When the chunk goes straight to the rail's output
register, a sent completion taken at the pins within three edges after its
issue valid is first sampled high, in a bank that serves nothing else
meanwhile, is therefore decided first, and the TIMEOUT has no effect.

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
A completion is checked when it is taken at the pins, may wait in the port
register, and is then decided in its chunk's bank. The first row below that
applies gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Completion
     - Outcome
     - Counter
   * - A reserved bit is set, or the chunk index is ``MAX_CHUNKS`` or more
     - Dropped at the port
     - MALFORMED
   * - Its step is active but not all its chunks are initialized (a
       malformed step: until two cycles after its record is written)
     - Waits in the port register until they are
     - None yet
   * - Its step was not active, or was malformed, when the completion was
       taken at the pins
     - Dropped at the bank
     - STALE
   * - Receive whose lap differs from the entry's, or whose row has not been
       written since the core reset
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
   * - Any other receive
     - Marks the number seen and bit r of the rail record. The chunk is
       ready when every dependency has been seen
     - COMPLETIONS
   * - Sent, chunk issued with this lap and attempt on this rail r
     - Chunk released, its size released from rail r's load
     - COMPLETIONS
   * - Any other sent completion
     - Dropped at the bank
     - STALE

No dropped completion changes any state other than its counter. A chunk with
no dependencies is ready as soon as it is initialized. A completion taken at
the edge at which its step's report is taken finds the step active.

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
and no rail output register or skid entry holds one of its chunks. Reports
are chosen one at a time, the lowest pending id at or after the oldest active
id, circularly, and wait in a queue for the port. While ``rpt_ready`` is low,
the report on the port and up to two more already chosen wait there, so up
to two reports can leave ahead of an older step that became pending after
they were chosen. When a report is taken, its step stops being active and
its id can be used again.

While the report queue has room, a step's report is chosen at the fifth
``clk`` edge after the edge at which the sent completion that releases its
last chunk is taken at the pins, when that completion goes to its bank
without waiting, or at the third edge after its last chunk leaves a rail
register (the issue transfer of a copy), whichever is later. With the queue
empty and ``rpt_ready`` high, ``rpt_valid`` is first sampled high at the
third edge after the choice.

Rates
-----

The figures below were measured by the testbench runs named in the table,
in the default build of 512 slots, with the traffic given after the table.
A figure holds for that traffic, and other traffic can give more or less.
The runs ``test=workload``, ``test=burst`` and ``test=rates`` were repeated
at 1024 slots (``scripts/bench_sizes.sh``) and gave the same figures except
where stated.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Flow
     - Rate
     - Run
   * - Descriptors
     - At most one every two cycles (500 per 1,000 cycles), by design
     - Not measured
   * - Issues, sustained four-chunk steps
     - 1,000 per 1,000 cycles (at 1024 slots with eight-chunk steps, also
       1,000)
     - ``test=workload``
   * - Issues, four-chunk steps
     - 1,000 per 1,000 cycles
     - ``test=rates``
   * - Issues, two-chunk steps
     - 750 per 1,000 cycles (796 at 1024 slots)
     - ``test=rates``
   * - Issues, one-chunk steps
     - 398 per 1,000 cycles (393 at 1024 slots). The single-port step table
       guarantees at least 333, one chunk every three cycles
     - ``test=rates``
   * - Issues, d dependencies a chunk, bound
     - At most 8 / (3 + d) a cycle, the bound of the banks' write ports
       (889, 800 and 727 per 1,000 cycles for d = 6, 7 and 8). It is no
       sustained rate
     - Derived
   * - Issues, four-chunk steps with d dependencies a chunk
     - 1,000 per 1,000 cycles for d up to 4, then 897, 809, 735 and 674
       for d = 5 to 8 (900, 810, 737 and 672 at 1024 slots). With each
       receive on a random port: 963 at d = 3, 792 at d = 4 and 689 at
       d = 5
     - Dependency run (runs/2026-12-27-interface-figures.rst)
   * - Completions into eight different banks, issue path idle
     - 8,000 per 1,000 cycles
     - ``test=burst``
   * - Completions into eight different banks, issue at full rate
     - 6,000 per 1,000 cycles with issue at 1,000 per 1,000 cycles (4,640
       at 1024 slots, see below)
     - ``test=burst``
   * - Completions into one bank
     - One a cycle, shared round-robin among the ports, by design
     - Not measured
   * - Latency, receive completion to dependent issue, no bank conflict
     - 8 cycles (the limit is 9)
     - ``test=latency``

Latency is counted from the edge at which the receive completion is taken
(edge 1) to the first edge at which the dependent chunk's issue valid is
sampled high.

In every run below, descriptors are presented whenever the testbench has
one, every issue port and ``rpt_ready`` are held high, and each sent
completion comes on the port of the rail that took the issue.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Traffic
   * - ``test=workload``
     - Steps of four chunks (eight at 1024 slots), 0 to 2 dependencies a
       chunk and sizes 1 to 8, presented without a gap. Each receive comes
       on a random port 0 to 24 cycles after the descriptor handshake, and
       each sent completion 4 to 40 cycles after its issue transfer. The
       rate is counted over 4,000 cycles after the first 400 issues
   * - ``test=rates``
     - Steps of four, then two, then one chunk, with no dependencies and
       sizes 1 to 4, presented without a gap. Each sent completion comes 2
       to 6 cycles after its issue transfer. Each rate is counted over 600
       cycles after 60 issues
   * - ``test=burst``, issue path idle
     - 512 chunks (128 steps of four chunks, 64 of eight at 1024 slots) with
       eight dependencies each and size 1 are taken first. The receives
       for dependency numbers 0 to 6 of every chunk are then presented
       together, each on the port of its chunk's bank, and counted over
       400 cycles after the first 128
   * - ``test=burst``, issue at full rate
     - 40 such steps wait while 80 steps with no dependencies issue, and
       the sent completions of those issues are held back. The receives
       for numbers 0 to 6 of the waiting steps are then presented on their
       banks' ports, and completions and issues are counted over 120 cycles
       (200 at 1024 slots)
   * - Dependency run
     - Steps of four chunks with d dependencies a chunk and sizes 1 to 2,
       presented without a gap. Each receive comes on the port of its
       chunk's bank at a random 8 to 12 cycles after the descriptor
       handshake, and each sent completion 1 to 2 cycles after its issue
       transfer. Each rate is counted over 4,000 cycles after 400 issues

The step table is a single-port macro. A step uses it once for its record
write, once for its report and once for each record read that misses the
four-entry record cache, so that port limits steps of one and two chunks.
Each chunk costs its bank 3 + d write-port cycles, which limits steps with
more than four dependencies a chunk. The banks reach the bound of 8 / (3 + d)
issues a cycle only when some port offers every bank a completion in every
cycle, and a cycle in which a bank is offered none is lost to it. With issue at full rate, INIT and ISSUE
writes take part of every bank's write port, which leaves 6,000 completions
per 1,000 cycles. At 1024 slots the busy figure reads 4,640 in the run's
window, because the intake takes eight-chunk steps ahead of issue and each
step's INITs hold all eight banks for one cycle.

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
     - As stated under Timeouts
   * - Clients of the step table
     - The issue read goes first, then the report read, then the intake
       write. A report read or intake write that has waited four cycles
       goes first, the intake ahead of the report. An intake write replaces
       any cached copy of its record, and a step's INITs go out only after
       its record is written, so an issue always carries its own step's
       record and lap
   * - An APB write and a core reset
     - When the APB side sees the core reset, it clears CTRL.ENABLE and sets
       CORE_RESTARTED, which overrides a CTRL write or a write of 1 to
       STATUS[2] in that cycle. While CORE_RESTARTED is set, a write of
       ENABLE = 1 leaves ENABLE at 0. Writes to RAIL_EN, PRESCALE and
       TIMEOUT during the core reset are kept and reach the core after it
   * - A core register read and a core reset
     - A read that starts while STATUS[0] reads 1 ends with ``pslverr`` in
       its first access cycle, and a read that is waiting when the APB side
       sees a core reset ends with ``pslverr`` in that cycle. A read that
       overlaps the start of a core reset ends either with ``pslverr`` or
       with the value from before the reset, and which of the two is free.
       It never returns a value changed by the reset
   * - An APB access and an APB reset
     - The access ends without completing
   * - A configuration write and chunks in flight
     - A rail disabled in RAIL_EN gets no new issue. Chunks already in its
       registers stay until the engine takes them. A new TIMEOUT value
       applies from the next scan of each entry
   * - A configuration write and a core register read
     - The order is free

Registers
---------

Addresses are byte addresses of 32-bit words. Reserved bits read as zero.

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
     - 0x56434302 in B1, 0x56434301 in the other releases
     - Block identity and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, descriptors taken only when 1. Cleared when the APB side
       sees a core reset, and kept at 0 while CORE_RESTARTED is set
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
     - See fields
     - [0] 1 while the APB side sees the core in reset. [1] 1 when the core
       holds the current configuration, that is, it has taken a bundle
       since its last reset and no later write is still to be sent.
       [2] CORE_RESTARTED, set when the APB side, out of its own reset,
       sees the core enter reset, cleared by writing 1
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
   * - 0x11C
     - LAST_TIMEOUT (B1 only)
     - RO, core
     - 0
     - [2:0] rail on which the chunk of the latest timeout that took effect
       had been issued. [31] 1 once a timeout has taken effect since the
       core reset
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

The addresses 0x030 to 0x03C, 0x044 to 0x0FC, and 0x144 and above are
unmapped, and so is 0x11C in every release but B1. An access to an unmapped address or to an address with
``paddr[1:0]`` not zero, and a write to ID or to a core register, ends with
``pslverr`` and changes nothing. A write to STATUS never ends with
``pslverr``, and only its bit 2 has an effect. ``prdata`` is 0 for every
write and every access that ends with ``pslverr``.

Writes, and reads of registers on ``pclk``, complete in their first access
cycle. Reads of core registers keep ``pready`` low for six ``pclk`` cycles
until the core answers. Core registers hold their values through an APB
reset and return to 0 at a core reset. Every core register, LOAD<r>, ACTIVE
and OLDEST_AGE included, includes an event at most eight core cycles after
it, much less than one core register read takes, and LAST_TIMEOUT records a
timeout in the same cycle as TIMEOUTS counts it. MALFORMED can see 16 events in one cycle. It adds at most 15 a cycle
and carries the rest into the next cycle.

CTRL.ENABLE, RAIL_EN, PRESCALE and TIMEOUT0 to TIMEOUT7 reach the core as one
bundle. The APB side keeps a send pending after every write to them, after
its own reset and after it sees a core reset, and sends the registers as they
read when the send starts. After a core reset the core holds ``desc_ready``
low until a bundle has arrived. The last value written therefore always
reaches the core, whatever the number of writes before a reset.

OLDEST_AGE lets you find a step whose receives never come. The stall monitor
times out issued chunks only, and such a step stays active. The register
wraps every 4,096 ticks (262,144 cycles at the reset PRESCALE), so you must
read it more often than that.

In B1, LAST_TIMEOUT tells you which rail stalled. It changes exactly when
TIMEOUTS counts, and only then: a TIMEOUT without effect leaves it as it was,
and so does a TIMEOUT whose chunk was already released or given up. A
timeout of attempt 7 that gives the chunk up takes effect and is recorded
like the others. When timeouts take effect in several banks in the same
cycle, TIMEOUTS counts all of them and LAST_TIMEOUT records the rail of one
of them, and which one is not specified. Timeouts of one bank take effect in
different cycles. LAST_TIMEOUT returns to 0 at a core reset and keeps its
value through an APB reset.

Resets
------

No port takes a transfer while the logic behind it is in reset. From the
moment ``rst_n`` is low until the core has left reset, ``desc_ready``, every
``cmpl<r>_ready``, every ``issue<r>_valid`` and ``rpt_valid`` are low.
``desc_ready`` and every ``cmpl<r>_ready`` then stay low while the banks
clear their rows, one row a cycle, which takes 64 cycles (128 at 1024
slots). Every ``cmpl<r>_ready`` is first high at the 65th ``clk`` edge after
the core leaves reset (129th at 1024 slots). From the moment ``presetn`` is low until two ``pclk`` cycles after
the APB side has left reset, ``pready`` is low. The core leaves reset two
``clk`` edges after ``rst_n`` rises, and the APB side two ``pclk`` edges after
``presetn`` rises, so the earliest APB transfer completes at the fifth
``pclk`` edge after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Outcome of this reset alone
   * - ``rst_n``
     - 4 ``pclk`` cycles (40 ns with ``pclk`` at 100 MHz) and 4 ``clk``
       cycles
     - Every step becomes inactive. Loads, counters, the tick and the
       sequence counter return to 0, and the next descriptor gets id 0 and
       lap 0. Chunks in the rail registers, completions in the port
       registers and queued reports are lost. The core's configuration
       returns to its reset values at the first ``clk`` edge after ``rst_n``
       falls,
       and no bundle loaded before the APB side saw the reset is taken.
       Every scoreboard row is cleared after the reset. The step table is
       not cleared, but no record from before the reset is used. The APB
       side sees the reset within 3 ``pclk`` cycles, clears CTRL.ENABLE,
       sets CORE_RESTARTED and withdraws any open transfer to the core.
       After the core leaves reset, it sends the registers as they then
       read, including writes made during the reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB registers return to their reset values and CORE_RESTARTED to
       0. The core keeps its configuration until the APB side, after the
       reset, sends its reset values once. A bundle that the core was
       taking when the reset came is taken whole or not at all. With the
       reset values the core sees ENABLE at 0 and stops taking descriptors,
       and steps in flight go on under the reset values of RAIL_EN,
       PRESCALE and TIMEOUT. Core registers keep their values
   * - Both
     - The longer of the two
     - The block starts empty with ENABLE at 0, and CORE_RESTARTED reads
       0. The core receives the APB reset values together with any write
       made after ``presetn`` rose

Both clocks must run during either reset, because each domain must see the
other's reset. Outside a reset ``pclk`` may stop. The core carries on, and
APB transfers and configuration sends resume when ``pclk`` runs again.

An access in the first cycle after a reset ends is handled as follows. A
descriptor waits, because ``desc_ready`` stays low until the banks are
cleared, the configuration has arrived and software has written ENABLE. A
completion waits until ``cmpl<r>_ready`` rises and is then dropped as stale.
An APB access waits with ``pready`` low and then completes normally. STATUS[0]
clears within 3 ``pclk`` cycles after the core leaves reset, and a core
register read that starts before then ends with ``pslverr``.

After a core reset, alone or with an APB reset, ids and laps start again
from 0, so a completion from before the reset could match a new chunk.
CTRL.ENABLE therefore stays 0 until you restart the block as follows:

#. Have the engine discard every issue and completion from before the reset.
#. Write 1 to STATUS[2] to clear CORE_RESTARTED.
#. Write 1 to CTRL.ENABLE.
#. Read CTRL. If ENABLE reads 0, another core reset came in between, and you
   must repeat these steps.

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
