Viviers-CCS design review
=========================

The plan was reviewed twice against the requirements. Each row below is a
fault that a review showed with a concrete case. Rows R1 to R18 come from
the first review, rows C1 to C6 from the second, and rows F1 to F4 from a
review of the landed design. Row W1 is a weakness that the unit picture
showed. Rows L1 to L4 come from the review of release 1.0, rows D1 to D7
from the review of the 1,024-slot derivative's plan, rows D8 and D9 from
its closure, rows S1 to S3 from the review of the C0 speed grade's
plan, row S4 from C0's first release run, rows K1 to K5 from the
review of the compact derivative's plan, rows H1 and K6 from the
review of release 1.4, rows E1 to E14 from the review of B1's change and
its ECO, row H2 from the review of the views' single operating point, and
rows G1 to G11 from a review of the released RTL and from its new layouts.
Where a later fix replaced an earlier one, the row gives the fix now in the
design. The last column names the testbench runs (``+test=`` name) and
checks that cover the row, in the default build of 512 slots unless another
size is named. A check that has not produced a result yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 30

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the bank taken from the chunk index alone, every one-chunk step
       lands in bank 0 and issue falls to a quarter chunk a cycle.
       Four-chunk steps with one dependency saturate banks 0 to 3.
     - Serious
     - The bank is ``(slot[2:0] + row[2:0]) mod 8``, which spreads a step's
       chunks over distinct banks and starts each step on another bank, at
       both sizes.
     - ``rates``: four-, two- and one-chunk step rates, and issues and
       completions in one bank. ``burst``: eight-bank targeting through the
       bank formula. ``scripts/bench_sizes.sh``: ``workload``, ``burst``
       and ``rates`` at 512 and 1024 slots
   * - R2
     - A receive in the cycle after its descriptor reaches the bank before
       the INIT and is dropped, so the chunk never becomes ready and the id
       is never freed.
     - Serious
     - A per-step initialized bit. A completion for an active step that is
       not yet initialized waits in its port register.
     - ``errors``: receives taken in the cycle after the descriptor while
       other steps issue. ``workload``: receive delays of 0 to 24 cycles
   * - R3
     - One-chunk steps need a step table write and read each, which halves
       the issue rate, and picks that alternate between steps can lock the
       intake out of the table.
     - Serious
     - A four-entry record cache filled by issue reads and by intake
       writes, and a four-cycle bound on the wait of the report read and
       the intake write. The interface states the one- and two-chunk step
       rates as the limit of the single-port macro.
     - ``rates``: one-chunk steps at least 333 per 1,000 cycles (one chunk
       every three port cycles)
   * - R4
     - A chunk timed out on rail 3 and reissued on rail 5 leaves its size on
       rail 3's load for good, and the rail was charged before the size had
       been read.
     - Serious
     - INIT writes the chunk size into every entry, TIMEOUT releases the old
       rail's load, and the rail is chosen at edge 7 from the record.
     - ``timeout``: reissues with LOAD0 to LOAD7 read back as zero when
       idle. ``latency``: LOAD read back exactly while chunks are held
   * - R5
     - A sent completion that leaves the entry issued lets a later TIMEOUT
       reissue a chunk already sent, and a duplicate sent completion
       releases the load twice, so it wraps to 254.
     - Serious
     - Each attempt leaves the issued state once. A sent completion writes
       released, a TIMEOUT writes timed out, and either is dropped in any
       other state.
     - ``timeout``: sent completions swept across the timeout, duplicate
       sent completions. ``errors``
   * - R6
     - An issue port held not ready past the timeout keeps an old copy that
       leaves after the id has been reused and matches the new step's
       chunk.
     - Serious
     - A step's report waits while any rail register holds one of its
       chunks, and the tag carries the lap (11 bits since C4).
     - ``stall``: ``issue0_ready`` held low for 2,500 cycles against a
       150-cycle timeout. The held step is not reported while a rail holds
       its chunk, ``desc_ready`` stays low while the next id is active, and
       an issue that names an inactive step fails the run
   * - R7
     - A reissue caches a step's record, the id is reused, and the new
       step's first chunk leaves with the old base and lap, so its sent
       completion is stale for good.
     - Serious
     - An intake write removes any cached copy of its row, and a step's
       INITs go out only after its row is written.
     - ``timeout``: a reissue just before the id is reused, with the new
       step's fields checked
   * - R8
     - A reset asserted just after an edge leaves the handshake outputs high
       until the next edge, where the engine completes transfers that the
       block then loses.
     - Serious
     - Every handshake output is gated by its domain's asynchronously
       asserted reset in the last gate before the pin.
     - Every run checks that at each ``clk`` edge in a core reset and up to
       two edges after it ``desc_ready``, every ``cmpl<r>_ready``, every
       ``issue<r>_valid`` and ``rpt_valid`` are low, and ``pready`` likewise
       on ``pclk``. The same is checked 1 ps after the reset is asserted
   * - R9
     - With toggles that reset to 0 on both sides, a core reset after an
       even number of writes leaves the core on reset values while APB
       reads back the last write.
     - Serious
     - A four-phase handshake on held data. The APB side keeps a send
       pending after every write, after its own reset and after it sees a
       core reset, and sends the registers as they then read. The core
       holds ``desc_ready`` low until a bundle has arrived after its reset.
       Writes during a core reset are kept and sent after it.
     - ``config``: a core reset after 1 to 4 writes and an APB reset after 1
       and 2 writes, writes during a core reset. ``reset_cross``
   * - R10
     - Reserving the ISSUE write slot from the pick in its own cycle makes a
       path through the 1,024-bit pick and the bank arbiter of about
       1.4 ns against 1.25 ns.
     - Serious
     - The slot is reserved from a registered stage, now the rail choice
       (C3).
     - ``rates``: issues and completions in one bank. ``workload``
   * - R11
     - One issue and eight completions a cycle need ten bank operations
       against eight, and the scan, last in priority, finds no timeout while
       the banks are full.
     - Serious
     - The interface states eight completions a cycle with the issue path
       idle and six at full issue rate. The scan reads in every free read
       cycle, and after 30 dropped completions without a scan read (14 at
       1024 slots) the bank closes its completion input for one cycle, which
       goes to a waiting TIMEOUT or to the scan. A TIMEOUT never waits for a
       reissue queue place.
     - ``burst``, with the issue path idle and busy. ``timeout``: a timeout
       found under a stale flood into the chunk's bank
   * - R12
     - The limits left out the eight banks' 12 mW, and the grid frozen at A0
       carries 800/770 of the cell power at B0.
     - Serious
     - The specification's limits give each bank 1.5 mW, and the grid is
       sized for the B0 workload.
     - Sign-off IR drop (ir check) on the A0 layout with the ``workload``
       run's activity. The check stops on a locked power entry that names
       only the 128-row bank. A diagnostic run read 1.10% on VDD and 1.50%
       on VSS at 68.1 mW (estimate, runs/2026-12-25-power-grid.rst). B0 not
       yet run
   * - R13
     - With rails 0 and 1 enabled, rail 1's skid full and a timeout on
       rail 0, the waiting reissue stops all issue until rail 1 drains.
     - Minor
     - New picks go ahead while no rail other than the timed-out one is
       eligible for the reissue, decided a cycle ahead.
     - ``stall``: at least 100 new picks on rail 0 while the reissue has no
       eligible rail
   * - R14
     - Done defined as no live bit reports a step before its INITs land,
       and a count of 0 or above the limit has no outcome.
     - Minor
     - The initialized bit of R2. A malformed descriptor takes its id and
       is reported with status 1.
     - ``errors``: counts 0, the limit, the limit plus one and 15, size 0,
       dependency count 9, a reserved bit
   * - R15
     - A receive that never comes keeps its step active for good, since the
       stall monitor watches issued chunks only.
     - Minor
     - None in hardware, because the requirements give timeouts to issued
       chunks. The interface states it, and OLDEST_AGE shows the age of the
       oldest active step.
     - ``errors``: OLDEST_AGE within 2 ticks and ACTIVE at 1 during a
       withheld receive, and the exact age of every id taken in an odd and
       in an even tick
   * - R16
     - The ceiling of 100,000 cells lets synthesis grow far past the
       planned 50,000.
     - Minor
     - None. The ceiling is twice the planned size because synthesis
       settings alone move the count by half. The run records track the
       count against 50,000.
     - Cell count in runs/ (53,118 at the first synthesis, 52,760 in the
       recorded run). Size check of the sign-off command passes
       (runs/2026-12-25-signoff-recorded.rst)
   * - R17
     - B0 keeps 39 ps of setup uncertainty, 1.5 ps more than 3% of 1.25 ns.
     - Minor
     - None. The limits give 3% of the A0 period, and the plan states it.
     - The constraints set 39 ps of setup uncertainty at both periods. The
       sdc check of the sign-off command passes for A0 and for B0
       (runs/2026-12-25-b0-round1.rst)
   * - R18
     - The SLVT room left for B0 does not bind, because the 5% instance
       allowance is reached first.
     - Minor
     - A0 is closed with a setup margin derived from its slack histogram at
       1.25 ns, and keeps SLVT at or below 23%.
     - A0 slack histogram at 1.25 ns, on sign-off's parasitics: nothing
       fails, worst +57.3 ps. B0 round 1 changed 60 cells (0.09%) and left
       SLVT at 3.9% (runs/2026-12-25-b0-round1.rst)
   * - C1
     - Receives counted by rail miss and double count. Two receives of one
       chunk on one rail set one bit and the chunk waits for ever, while a
       receive resent on a second rail counts twice and readies the chunk
       early.
     - Serious
     - A receive names its dependency number, and the entry keeps a seen bit
       for each number. The rail mask stays as a record only.
     - ``errors``: dependency numbers twice on one rail and on two rails,
       each counted once
   * - C2
     - A rail that stops taking issues holds a chunk in its output register
       for ever, and the step's report waits for that register.
     - Serious
     - The engine must take every issue within 65,536 cycles, discarding
       those on stopped or disabled rails. Timed-out chunks still in the
       skid behind the output register are removed by the block.
     - ``stall``: a stopped rail with the skid entry removed, and on every
       rail the skid copies of two given-up chunks never presented. The engine
       rule is in the interface specification, and the testbench's engine
       keeps it
   * - C3
     - A write slot reserved from the pick is wrong when the issue is
       delayed or is a reissue, and a reservation held while the issue
       waits can deadlock the bank.
     - Serious
     - The slot is reserved from the registered rail choice, for picks and
       reissues alike, and the ISSUE write lands at edge 10.
     - ``rates`` and ``burst``: completions and issues in one bank. The
       assertion in ``ccs_sb_bank`` that no ISSUE write meets a write-back
   * - C4
     - A two-bit lap wraps after 512 descriptors, about 5 us at full issue
       rate, so a late sent completion can release a chunk of a later step
       that was never sent.
     - Serious
     - An 11-bit lap, which wraps after at least 327 us, and a maximum
       completion age of 250 us that the engine enforces.
     - The lap width argument in the interface specification. Replay
       model
   * - C5
     - A receive presented before its step's descriptor has been taken is
       dropped as stale, and the chunk waits for ever.
     - Serious
     - The engine presents a receive only after its step's descriptor
       handshake. The step is active from that handshake, also while the
       descriptor waits in the skid register.
     - ``errors``: a receive in the cycle after the descriptor is taken.
       The engine rule is in the interface specification
   * - C6
     - After a core reset alone, ids and laps start again from 0, so
       completions from before the reset match the new steps' chunks.
     - Serious
     - A core reset clears CTRL.ENABLE and sets CORE_RESTARTED, and ENABLE
       cannot be written to 1 until software, having had the engine discard
       all earlier traffic, clears CORE_RESTARTED. The banks clear every row
       after the reset, so no entry from before it can act.
     - ``reset_core`` and ``config``: ENABLE cleared, and refused until
       CORE_RESTARTED is cleared. A sent completion from before the reset,
       presented after it, changes nothing
   * - F1
     - The layout picture shows macros, clock and a thin sample of wiring
       but no standard cells, so the units cannot be seen against the data
       flow.
     - Minor
     - ``scripts/unit_image.py`` draws every placed cell of the final DEF
       coloured by its top-level unit, with the macros outlined and a
       legend, at 1,000 px. All 63,306 cells are assigned.
     - ``make images``: doc/images/layout.png, used in the README. The
       script fails on a cut DEF or netlist and when over 1% of the cells
       have no unit
   * - F2
     - Two mutants survive: the row stall of a bank against the ISSUE
       write, and one requeue condition of the stall monitor.
     - Moderate
     - Better tests, with the design and the draw unchanged. A sent
       completion and a TIMEOUT for the ISSUE row at the earliest cycle
       after the issue handshake, on every rail, and the reissue bound of a
       timed-out chunk, which the interface specification now states. A
       core reset with ``test_mode`` high catches the reset bypass mutant of
       the later draw.
     - ``latency`` and ``timeout``, and the sign-off ``mutants`` check
       (runs/2026-12-25-a0-closure.rst)
   * - F3
     - The IR figure rests on a bump grid that is the project's own
       proposal.
     - Moderate
     - The integration notes state the bump plan as a requirement on the
       package and the chip grid. ``scripts/bump_sources.py`` generates
       the sign-off feed points from ``flow/bump_plan.json``.
     - ``make bump-plan`` in the own checks, and ``tests/test_scripts.py``
       (fails on a moved feed point)
   * - F4
     - The worst setup path is the selector loop, and its slack moved from
       52 to 106 ps when the grid changed placement.
     - Minor
     - The ten worst setup endpoints of the signed-off A0 layout at the slow
       corner, by unit and path class, are recorded, and the B0 ECO starts
       from them.
     - ``make a0-endpoints`` (runs/2026-12-25-a0-closure.rst,
       runs/2026-12-25-b0-round1.rst)
   * - W1
     - The unit picture shows that the issue registers of rails 5 to 7 and
       most completion-port registers sit near the centre of the die, not
       under their pins in the north band as the plan's floorplan draws
       them.
     - Minor
     - None in A0 or B0, whose floorplan is frozen. Timing is met, and at
       1.25 ns the completion inputs keep 87 ps and the issue outputs
       123 ps. The 1,024-slot derivative holds each rail's completion-port,
       issue output and skid registers in a region under its pins during
       global placement, and the report east of the banks.
     - ``make port-distance`` on A0 and on the derivative, placed and
       final (runs/2026-12-25-d1024-first-pass.rst,
       runs/2026-12-25-d1024-closure.rst)
   * - L1
     - The reissue bound of the interface specification is checked only
       for reissues while at most 8 chunks wait. About 470 reissues under
       load have only the older loose check.
     - Moderate
     - The specification states the bound under load, with the sweeps that
       a parked chunk can lose, and the testbench judges every reissue of
       ``timeout`` and ``random`` against it. The loaded part was then
       found loose, because a copy of the RTL that queues parked chunks
       only every fourth sweep, and one that parks at 4 queued chunks,
       still passed. The bound now counts a lost sweep for every 8 other
       chunks issued again and for every 7 refused record reads (28 at
       1,024 slots), and ``timeout`` adds fill and parking rounds that put
       chunks behind a full reissue queue.
     - ``timeout`` and ``random`` at both sizes. ``make reissue-copies``
       applies both copies (tests/cases/reissue_*.patch) and sees
       ``timeout`` fail on each at 512 and 1,024 slots. At 512 slots the
       every-fourth-sweep copy is caught in 2 of the 8 parking rounds
       only, ``random`` catches neither copy, and 4 reissues of ``stall``,
       where the engine holds its port past the timeout, are not judged
   * - L2
     - The plan gives 8,041 um2 of cells for the 1,024-slot first
       synthesis in its outline paragraph and 11,010.5 um2 in its size
       table.
     - Minor
     - 11,010.5 um2 included the macros. The size table now gives cells and
       macros apart, and the derivative's outline is derived from its own
       synthesis, 8,273.1 um2 of cells.
     - runs/2026-12-25-d1024-first-pass.rst
   * - L3
     - ``test=latency`` with seed 4 fails its own stimulus check at 512
       slots: rail 1's earliest sent completions reach only 6 of 8 banks.
     - Minor
     - The stimulus broke its own condition. Receives of one-dependency
       steps went to the enabled rail's completion port, filled its skid
       and held the sent completions back by 2 or 3 edges. They now go to
       the next rail's port. The design accepted every late completion
       and reissued nothing.
     - ``make bench-latency-seeds``: seeds 1 to 16 pass at both sizes,
       worst latency 8 cycles at 512 and at 1,024 slots
   * - L4
     - The hand-off Liberty views are not compared with the block's flat
       timing, so a model fault would reach the chip unseen.
     - Moderate
     - ``make handoff-compare`` times every port group through each
       release's views and flat at both corners, with a 2 ps tolerance.
       It finds the model asking up to 3.1 ps more hold than flat timing
       at four ports of A0 and B0 (3.2 ps at eight of the derivative),
       because the model keeps the full adder's CON to SN arc for hold
       paths, which the sign-off timer skips. The reset ports are not
       compared, because their exceptions end on pins inside the block.
     - ``make handoff-compare`` (fails on those ports, listed in the
       integration notes) and ``make handoff-compare-bad``
   * - D1
     - The derivative's 6.22 um gaps between macro groups, and every
       channel beside a macro in A0 too, hold row segments shorter than
       14 um, which get no well tap.
     - Moderate
     - None needed, because the case does not hold. The tap stage puts the
       kit's tap cell at both ends of every row segment that the macro
       halos cut, as an end cap, and these end caps were not counted when
       the row was written. On the final DEFs every one of the derivative's
       1,155 channel segments (4.0 to 13.8 um) and A0's 1,116 (8.4 to
       13.8 um) holds two taps, and the farthest cell in a channel lies
       6.86 um from a tap in its own row, against the 30 um that the
       sign-off placement check allows along each well.
     - Sign-off ``placement`` on A0, B0 and the derivative, and the segment
       count in runs/2026-12-25-d1024-closure.rst
   * - D2
     - The report region takes the space above banks 6 and 7, where those
       banks' pipelines would spill from their 12 um channel.
     - Minor
     - None. The closed derivative meets 1.25 ns with +67.9 ps at
       sign-off. Its ten worst setup endpoints are completion-port, APB
       reset and selector paths, none in banks 6 and 7.
     - Sign-off ``slack`` and ``make final-endpoints`` on the derivative
   * - D3
     - The step tables' pin edges, 16 um apart, cannot both lie on M5
       tracks, and off-track pin edges gave the first route its faults.
     - Minor
     - The snap applies to every macro pair, the step tables included,
       whose channel becomes 16.032 um. The floorplan check allows 0.06 um
       on a channel.
     - Detailed routing with no violation, ``make floorplan-final``
   * - D4
     - The selector loop had 11 ps at 1.2987 ns in synthesis, so at
       1.25 ns it would miss by about 38 ps before wires.
     - Moderate
     - Measured instead of estimated. The derivative's synthesis met
       1.25 ns by its estimate, placement gave +71 ps, and sign-off gives
       +67.9 ps at the slow corner on the closed layout. The selector loop's
       worst endpoint has +76.2 ps, seventh of the ten worst.
     - Sign-off ``slack``, ``make final-endpoints``
   * - D5
     - The A0 bump grid on the wider die leaves the east 19 um of the core
       without a bump, under the report.
     - Minor
     - None. The sign-off IR analysis of the closed derivative reads a
       worst drop of 1.22% on VSS (1.05% on VDD) at 71.2 mW, against 1.50%
       for A0 (estimates), and its worst point is at the south-west corner.
     - Sign-off ``ir`` on the derivative
   * - D6
     - The die is 2.436 times as wide as it is tall, because the ratio is
       taken on the core inside a 2.16 um margin.
     - Minor
     - None. The outline is derived on the core, as for A0, whose locked
       outline states the core at 2.5:1 inside the margin.
     - ``scripts/check_floorplan.py`` (core ratio)
   * - D7
     - The plan's A0 figures for the macro gap (14.9 um), the pin pitch
       (0.168 um) and the grid's power (64 mW) do not follow from the A0
       outline.
     - Minor
     - Corrected to 10.64 um, 0.151 um and 52 mW.
     - The A0 floorplan log
   * - D8
     - In the derivative's first pass the report's output registers lie
       52.9 um from their pins on average (94.7 um at worst), and
       ``port_malformed_q`` lies up to 67.9 um from its rail's pins,
       outside the rail's region.
     - Minor
     - The report's output registers and the multiplexers that serve only
       them have a region under the report pins, and each
       ``port_malformed_q[r]`` joins rail r's region. The report
       registers now lie 7.1 um from their pins on average (12.4 um at
       worst), and no completion-port register lies more than 28.6 um
       from its pin.
     - ``make SLOTS=1024 port-distance`` (runs/2026-12-25-d1024-closure.rst)
   * - D9
     - On the derivative's extracted routes, 7 pins miss the 320 ps slew
       limit (worst 435 ps), on nets that the detailed router takes far
       around a bank, while the global-route estimate met the limit.
     - Moderate
     - Up to three repair rounds on the extracted routes, each routing
       again only the nets on the changed cells, and the last failing on
       any violation left (13, 10, 5, then 0).
     - Sign-off ``electrical`` on the derivative, and the flow's last
       slew repair round
   * - S1
     - At 1111.1 ps the ``presetn`` maximum delay to the synchronizer clears
       fails: its input delay is 10% of ``pclk`` (1,000 ps) and its bound is
       one ``clk`` period, so the wire gets 111 ps against a path of about
       161 ps, most of it the port's driver and buffer, which no ECO move
       reaches.
     - Serious
     - C0's constraints (``constraints/c0/resets.sdc``) bound the
       ``presetn`` wire by what its clear must do in the ``pclk`` domain:
       ``pready`` low at the first ``pclk`` edge after ``presetn`` falls,
       with the APB output budget left, and 10% of ``pclk`` kept for the
       clear to pass the synchronizer and the ``pready`` gate, so
       10,000 - 4,000 - 1,000 = 5,000 ps from the ``pclk`` edge. The
       derivation is in the plan's C0 section. A0 and B0 keep one ``clk``
       period.
     - Sign-off ``slack`` and ``sdc`` on C0 (the ``presetn`` recovery
       endpoints keep about +3,860 ps), and each round's log, which prints
       the path from the synchronizer's second stage to ``pready``
       (530 ps)
   * - S2
     - Closing every endpoint to 0 ps gives away the margin kept for the
       typical-only SRAM views: a 218 ps access slowed 1.35 to 1.40 times
       at the slow corner would take 55 to 66 ps more than the derated view,
       and a selector loop closed at 0 ps would then miss.
     - Moderate
     - Round 1 closes every endpoint. Rounds 2 to 5 then aim the paths that
       start or end at an SRAM at the memory's slow-corner access (a 1.40
       derate on the SRAM cells in the repair session only) and stop where
       the changes stop paying. The worst SRAM-launched endpoint reached
       +61.7 ps at sign-off (5 below 66 ps) and the worst SRAM-captured one
       +91.5 ps; the margin is stated as a risk in the README and the
       release notes.
     - The SRAM-launched and SRAM-captured endpoint slacks of each round, in
       each round's log and in runs/2026-12-26-c0-rounds.rst
   * - S3
     - The plan quoted the derivative's 29 ps for the difference between the
       two timers on the issue ready paths; A0 and B0 read 19.4 ps.
     - Minor
     - The plan quotes 19.4 ps for B0, and the C0 starting figures show
       that the issue ready paths keep +91.1 ps in the flow's timer at
       1111.1 ps, so the difference does not bind there.
     - The plan's C0 section, and ``make c0-flow-timing``, which fails if
       the flow's timer reads negative setup slack on the last round
   * - S4
     - At 1111.1 ps the testbench's exact step-age check judges no age: a
       core-register read takes 81 core cycles, two back-to-back reads
       bracket the tick edge in 162 cycles against the 156 allowed, and with
       a 256-cycle tick no judged read fits after such a window.
       ``test=errors`` fails, and the sign-off ``bench``, ``coverage``,
       ``mutants`` and ``gatesim`` checks of C0 fail with it.
     - Serious
     - The check times its reads and takes the tick from the longest (256
       cycles while it fits), narrows the edge window by reads started at
       stepped offsets in later ticks, and bounds the window by what a
       judged read needs. It also judges three ages above zero a run. Only
       ``step_age_exact``, ``edges_between`` and their constants changed.
     - ``errors`` at each configuration's period in the sign-off bench;
       ``make bench-age-periods``: 259 exact ages at 1298.7, 1250 and
       1111.1 ps and at the 1000 and 800 ps probes, at 512 and 1,024 slots;
       ``make bench-age-copies``: two copies whose age is one tick off fail
       at 1111.1 ps; runs/2026-12-26-step-age-check.rst
   * - K1
     - The plan's 60% is the synthesized figure. A0 at placement (11,607
       um2 with the macros) and at sign-off (11,730 um2) fills 70.3% and 71%
       of the compact core and 68 to 69% of its free rows. With the crossbar
       band at A0's 50% the rest reaches 74 to 76%, and A0's placement
       density of 0.65 with a site of padding would need 86% of the free
       rows.
     - Serious
     - The plan derives the final density from A0's placed and routed
       areas, sets the placement density to 0.76 with no padding and the
       band cap to the core's 70%, and gives a table of each unit's placed
       area against its region, which sums to the core.
     - ``make VARIANT=compact trial-route``, which fails on any overflow of
       the trial global route before the tree (0 on the chosen floorplan,
       252 and more on the ones before it); ``make VARIANT=compact
       unit-regions``; runs/2026-12-26-compact-first-pass.rst
   * - K2
     - The report's 2,170 um2 of cells would fill the strip east of bank 7
       and the space above the east bank pair (1,168 um2) at 186%.
     - Serious
     - Only the report's output registers and their multiplexers stay
       under the report pins. The rest of the report has a box of its own,
       a column at the west end over the centre strip and the crossbar band,
       after boxes in the centre strip alone and at the east end overflowed
       in the trial route.
     - The unit picture ``doc/images/layout_compact.png``; ``make
       VARIANT=compact port-distance`` (report output registers against
       their pins); the report's paths in the routed timing of
       runs/2026-12-26-compact-first-pass.rst
   * - K3
     - A placement gate of 5% of the period passes layouts that cannot
       close: A0 lost about 32 ps from placement to global route, and the
       SRAM-launched paths need B0's 96 ps.
     - Moderate
     - Detailed routing of the compact layout was started only from a
       placement at +35 ps or better after repair. The SRAM-launched
       endpoints are listed at placement, global route and sign-off, and
       the shortfall against 128 ps at placement is stated as a risk.
     - ``make VARIANT=compact stage-endpoints`` at placement and global
       route, and on sign-off's parasitics; placed, global-route and routed
       slack in runs/2026-12-26-compact-first-pass.rst
   * - K4
     - The crossbar band was to be sized from congestion figures that no
       run record held.
     - Moderate
     - A global route of the released A0 placement gives each layer's
       usage in the pin field, the band and the centre, and the band's
       height, cap and layers and the pin layer are chosen from it in the
       plan.
     - ``make route-usage``; the usage table in
       runs/2026-12-26-compact-first-pass.rst
   * - K5
     - The plan's A0 column was the first placed run, and the 103 west pins
       at 0.864 um need 88.1 um against an 81.27 um core, where the pin
       script would silently fall back to another pitch.
     - Minor
     - The plan takes A0's figures from the release. The compact's west
       pins stand 0.768 um apart (16 M4 tracks), the pin stage stops on a
       pitch that does not fit, and the plan and integration notes state the
       pitch.
     - ``make VARIANT=compact floorplan-check`` and the final floorplan
       check, which hold the west pins to the stated pitch; ``make
       compact-pitch-bad``, in which the check fails with A0's 0.864 um
       stated for the compact layout
   * - H1
     - The kit's full adder has an arc from CON to SN. The sign-off timer
       drops it, and the comparison's flat session skipped it too, while
       the model writer follows its slews but not its paths. The views
       then differed from flat timing by up to 4.4 ps of input hold, and
       with the arc followed flat the models were up to 28.9 ps optimistic
       on ``issue*_ready`` setup, so ``make handoff-compare`` failed on
       every release.
     - Serious
     - The flat session follows the arc. Each input check that the arc
       changes is set from flat timing when the views are written, every
       corner gets a shift-mode model, and the reset inputs carry no check.
       The true slack with the arc is measured at every port, and the
       sign-off timer's omission is a ``tool:`` row in ``signoff/pending``.
     - ``make handoff-compare`` on all five configurations, both corners
       and both modes, inside ``make signoff``; ``make handoff-compare-bad``;
       ``make arc-timing`` and ``make arc-timing-bad``;
       runs/2026-12-26-handoff-arc.rst
   * - K6
     - In the compact layout the report's column held the north-west
       corner, so the descriptor registers lay 74.1 um and the APB
       registers 117.3 um from their pins on average, and the worst
       sign-off path was the ``presetn`` recovery into the APB reset
       synchronizer.
     - Moderate
     - The descriptor registers have a region under their pins, the APB
       registers and the reset synchronizers a strip on the west edge, and
       the report's column starts east of it at 80% with ten free rows
       above and below it. Both means are now 9.0 and 9.5 um.
     - ``make VARIANT=compact port-distance``, which fails on a mean over
       20 um for either group; ``make compact-distance-bad``;
       runs/2026-12-26-compact-intake-apb.rst
   * - E1
     - Timeouts of banks 2 and 6 take effect in one cycle, for chunks on
       rails 5 and 1. TIMEOUTS must count both, and LAST_TIMEOUT must hold
       the rail of one of them and never a mix of the two.
     - None
     - The top picks the lowest-numbered bank with a timeout in effect, a
       multiplexer and not an OR of the rails, so the value is always one
       of the group's rails (here rail 5). The specification leaves the
       choice among them open.
     - ``+test=timeout`` in B1 (groups of timeouts found together, each
       checked for membership and the TIMEOUTS count)
   * - E2
     - A timeout takes effect in the cycle in which ``rst_n`` falls, in the
       cycle before, or in the first cycle after the core leaves reset.
     - None
     - All four stages reset on the synchronized core reset and clear at
       the same edge, so such an event is dropped from TIMEOUTS and from
       LAST_TIMEOUT alike. No timeout can take effect right after the
       reset, because the banks clear their rows for 64 cycles.
     - ``+test=timeout`` in B1 (core resets in traffic, a read of
       LAST_TIMEOUT as the first access after each), ``reset_core``,
       ``reset_cross``
   * - E3
     - A read of LAST_TIMEOUT meets a timeout that takes effect while the
       core serves it.
     - None
     - The rail and bit 31 sit in one register with one enable, and the
       core samples all 32 bits of the read select at one edge, so a read
       returns the old or the new word.
     - ``+test=timeout`` in B1 reads LAST_TIMEOUT during traffic with
       timeouts. No run aims a read at the cycle of an update (row E8).
   * - E4
     - The 34 new flops shift in scan mode and capture pattern data.
     - None
     - They are scan flops like the others, their synchronous reset sits
       in the functional path only, and they hold pattern data until the
       core reset that must follow a test.
     - The scan shift simulation of the B1 netlist
       (``make own-checks-b1``) and the four-state reset check
   * - E5
     - The rail of bank 7 must reach the APB core's read select at
       1.25 ns across the die's width.
     - None
     - Each bank register sits beside the stall monitor's result register
       of its bank in the west, on the reset-gated rail that B0 already
       carries there, so the only crossing is B0's own wire from bank 7.
       That stage keeps 348 ps of setup slack, and every later stage more
       than 390 ps, in the flow's timer at the slow corner.
     - ``make b1`` (the ``eco: to`` and ``eco: from`` lines of each new
       register), B1's sign-off ``slack``
   * - E6
     - LAST_TIMEOUT must change in the same cycle as TIMEOUTS counts and
       within eight cycles of the event.
     - None
     - The event reaches the banks' registers at the first edge, the top
       at the second, the step registers at the third, and TIMEOUTS and
       LAST_TIMEOUT at the fourth, from the same step registers.
     - ``+test=timeout`` in B1 (every counter check reads LAST_TIMEOUT
       after TIMEOUTS)
   * - E7
     - A TIMEOUT without effect, a requeue, the give-up of attempt 7, an
       APB reset, a write and the neighbouring addresses.
     - None
     - Only an accepted timeout sets the bank's count, the give-up is one,
       only the core reset clears the register, a write ends with
       ``pslverr``, and 0x11D to 0x11F stay unmapped.
     - ``+test=timeout`` in B1 (give-up on two rails, timeouts without
       effect, writes, APB resets, 0x11D to 0x11F), ``config``
   * - E8
     - No run starts a read of 0x11C at a chosen offset from an update, and
       the released testbench never checks that 0x11C ends with
       ``pslverr`` in the other releases.
     - Minor
     - Not fixed. The released testbench is frozen for the other
       releases, and a read sweep around an update is listed as a gap.
     - A scratch sweep of 60 read start times around an update returned
       only the old or the new word. It is not part of the testbench.
   * - E9
     - A new flop joined to the wrong leaf or chain would cross clocks.
     - None
     - Each new flop takes the leaf net of its nearest scan flop whose
       clock traces back to ``clk`` through buffers and inverters alone,
       which rules out ``pclk`` and every gated leaf, and is stitched just
       ahead of that flop. The skew at each new flop lies within 0.5 ps of
       its leaf's mean.
     - ``make b1`` (the ``joins leaf`` and ``clock at`` lines), the scan
       shift simulation, sign-off ``crossings`` and ``clocks``
   * - E10
     - The bank rail register loads a net that starts at the bank's SRAM,
       on paths with little slack at 1.25 ns.
     - None
     - It adds one pin at the west end of an existing net. The worst
       SRAM-launched endpoint moved from 99.2 to 96.0 ps in the flow's
       timer.
     - ``make b1``, B1's sign-off ``slack``
   * - E11
     - The bank register loads the rail in every cycle, not only with a
       timeout in effect.
     - None
     - The top reads it only when the bank's count is 1. The ungated form
       lets the ECO share B0's net and saves 24 gates.
     - ``+test=timeout`` in B1
   * - E12
     - The inserted flops lengthen and invert some chains, so the A0 chain
       table does not hold for B1.
     - Minor
     - B1's chains are traced from its netlist and given in
       doc/integration.rst. The longest now takes 1,619 shift cycles.
     - The scan shift simulation of the B1 netlist
   * - E13
     - Resynthesis of the patched RTL restructures the whole netlist, and
       random patterns on the changed cones missed 37 sinks whose change
       needs one decoded address (the APB read state, the read address and
       every ``prdata`` bit), and matched 9 nets whose functions differ
       rarely. The first B1 netlist read back a hung access to 0x11C at
       gate level and failed the equivalence check.
     - Serious
     - The patch proves by the solver every sink that shares a source with
       a changed cone, and every reused net, and copies what it cannot
       prove.
     - ``make equiv-b1`` (EQUIVALENT), B1's sign-off ``equiv``, ``rtl`` and
       ``gatesim``
   * - E14
     - The repair resized an inverter to a cell too wide for its place, and
       legalization moved it.
     - Moderate
     - A resize that does not fit where the cell stands is undone and the
       cell is held, and only new cells are legalized.
     - ``make b1-unmoved``, B1's sign-off ``frozen`` (``cells_moved`` 0)
   * - H2
     - The view step sets the checks that the adder arc changes from the
       comparison's own operating point, with no port driver, so at that
       point those checks could not fail, and no other transition was
       compared.
     - Moderate
     - The comparison also runs at a driven point (BUFx4 on every input,
       4 fF on every output), at which nothing is set. Three scan inputs
       and ``rpt_ready`` of the compact derivative miss it by up to 13 ps,
       because their port wires are too resistive for a lumped pin model,
       and are listed misses.
     - ``make handoff-compare`` at both points on all six configurations;
       ``make handoff-compare-bad`` (its slope case passes the bare point
       and fails the driven one); runs/2026-12-26-handoff-driven-point.rst
   * - G1
     - The stall monitor counted a dropped completion only when the bank
       had judged it, three edges after the read port chose it, so a bank
       under a flood of dropped completions took 31 between scan reads (15
       at 1024 slots), 33 after an idle start, and a sweep took 2,048
       cycles. A chunk that timed out was issued again 2,095 edges after
       its rail choice under such a flood, against a bound of 2,045.
     - Serious
     - The count takes every completion from the bank's read stage and
       gives back each one that the bank keeps, and completions read
       before a scan read count against the earlier period.
     - ``stall``: exact count of completions taken under a flood into one
       bank (960 in 992 cycles, 896 in 960 at 1024 slots) and the reissue
       bound under a flood, at 512 and 1024 slots; both fail on the RTL
       before the fix
   * - G2
     - OLDEST_AGE read the age of the newest step for one cycle after every
       descriptor handshake, because the oldest-step search started at the
       id taken at that edge, and read 0 for two cycles after the oldest
       step's report, because it aged an id found two cycles earlier. In a
       report burst it read 0 to 3 ticks while every active step was at
       least 130 ticks old.
     - Moderate
     - The search starts after the id taken at the edge, and the age takes
       the found step's tick one cycle after the search against the tick
       count of the search cycle. The pick masks keep their two-cycle lag.
     - ``errors``: OLDEST_AGE in report bursts and under steady intake,
       judged against the oldest active step within eight cycles of each
       read, at 512 and 1024 slots; fails on the RTL before the fix.
       ``make bench-age-copies``
   * - G3
     - On the mended RTL's A0 placement the tree builder hung five clock
       gates of distant units on one buffer whose net spans 130 um, and
       the largest buffer left 76.0 ps at a gate's clock pin against the
       60 ps limit.
     - Moderate
     - The clock tree stage splits such a branch by the cluster diameter,
       keeping the group nearest the driver on it, so every gate keeps its
       level in the tree.
     - The clock tree stage's own slew and port window checks on every
       layout
   * - G4
     - The 1,024-slot derivative's first slew repair round left 177 router
       violations next to bank 4, and further calls in the same session
       did not close them.
     - Moderate
     - A round that the router leaves open is routed once more in a
       session of its own from its failed database, which closed it.
     - The slew rounds' own violation checks; runs/2026-12-27-rtl-mend.rst
   * - G5
     - The mended RTL's A0 chain 3 ended on ``u_issue.payload_record_q[26]``,
       which takes the reset and then loads the step table's read data,
       so ``scan_out[3]`` was unknown after reset in 3,288 samples of the
       four-state check.
     - Major
     - The stitcher walks the functional fan-out of every SRAM output and
       ends each chain on the nearest flop outside it. A core chain whose
       stripe holds none takes one from the nearest other core chain, and
       the stage stops if no chain can.
     - ``make xprop-gates`` and ``make scan-shift`` on every final netlist;
       runs/2026-12-27-scan-tail-vias.rst
   * - G6
     - The flow's extraction gave the vias no resistance, because the
       technology LEF has none, so the compact derivative's
       ``hold12116/A`` read under the slew limit in the flow and 348.5 ps
       at sign-off (2,874 against 4,053 ohm on its input net).
     - Moderate
     - Every extraction of the flow and the ECO stages sets the cut
       resistances of the kit's RC values, and the estimates take them
       too.
     - Sign-off ``electrical`` and ``slack``; the flow's timer against
       ``--only slack`` on A0 (runs/2026-12-27-scan-tail-vias.rst)
   * - G7
     - With the vias counted, the compact derivative's slew rounds stalled
       at one pin (327.1 ps): the repair judged the net by its global
       route, and its driver sat in the full channel between two SRAMs
       while the router took the net around the step table.
     - Moderate
     - A slew round sizes each driver of a pin over the limit on the
       extracted wires to the smallest equivalent cell that meets the
       limit less the margin on those wires.
     - The slew rounds' own violation checks and sign-off
       ``electrical``; runs/2026-12-27-scan-tail-vias.rst
   * - G8
     - B1's patch solver had a 20 s wall-clock time-out, so on a loaded
       machine four proofs ended undecided, were counted as changed, and
       gave another B1 layout.
     - Moderate
     - Each proof gets a fixed amount of solver work, and an undecided
       proof stops the patch with an error.
     - B1 built in the working build and in a clean clone under different
       loads, with equal final DEFs; the patch with a limit of 2,000 units
       stops (runs/2026-12-27-scan-tail-vias.rst)
   * - G9
     - C0's round timed both corners in one session, where the port
       budgets count from another reference clock pin with another common
       clock path than in a session of the slow corner alone. It left
       ``cmpl7_ready`` above its aim, and the own check read -2.4 ps on
       sign-off's extraction in a whole run that the sign-off command
       passed.
     - Moderate
     - C0 round 2 repairs setup in a session of the slow corner alone.
     - ``make c0-flow-timing`` in C0's own checks;
       runs/2026-12-27-scan-tail-vias.rst
   * - G10
     - Only the compact settings gave the floorplan a die limit. The
       1,024-slot derivative's floorplan sized its core from the starting
       utilization alone, and when the RTL grew its cells the die reached
       24,976 um2 against the locked 24,840 um2, which only the whole run's
       goals caught.
     - Serious
     - Every floorplan reads the maximum of the goal on ``die_area_um2``
       from its configuration's locked limits and stops on a larger die or
       on limits without the goal, and the floorplan check holds every
       layout to the same limit. The derivative's core aims at 48.2%, which
       keeps it at 358 rows and the die at 24,838 um2.
     - ``make die-limit-bad`` (in CI); the floorplan check in CI and in
       every configuration's own checks; runs/2026-12-27-die-limit.rst
   * - G11
     - The timing repair marks the buffers it adds do-not-touch, and the
       slew round's resize of such a driver stopped the derivative's first
       layout at the new outline with an error.
     - Moderate
     - The slew round lifts the mark for the resize of a driver to a
       larger cell of the same function and sets it again after it.
     - The derivative's slew rounds at the new outline;
       runs/2026-12-27-die-limit.rst
