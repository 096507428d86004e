Interface figures: issue rates with dependencies and report choice time
======================================================================

The interface specification gave 8 / (3 + d) issues a cycle for six to eight
dependencies a chunk as a derived rate, and no time from a step's last
release to its report's choice. Both were measured on the mended RTL of
commit ``42e3490`` in Verilator, at 512 slots and, for the rates, at 1024
slots, with a working copy of the testbench to which three tests were added.
The copy was not committed, because the figures are stated for reading and
no check depends on them. The tests are described below in enough detail to
be written again.

Rates with dependencies
-----------------------

The dependency test repeats, for d = 0 to 8, the traffic of ``test=workload``
with these changes: steps of four chunks with exactly d dependencies a
chunk and sizes 1 to 2, each receive on the port of its chunk's bank at a
random 8 to 12 cycles after the descriptor handshake, and each sent
completion 1 to 2 cycles after its issue transfer. Descriptors are presented
without a gap, and every issue port and ``rpt_ready`` are high. Each rate is
counted over 4,000 cycles after 400 issues, and the block is drained
between values of d. A second pass at 512 slots sent each receive to a
random port instead.

.. list-table::
   :header-rows: 1

   * - d
     - Bank's port, 512 slots
     - Bank's port, 1024 slots
     - Random port, 512 slots
     - Bound 8 / (3 + d)
   * - 0 to 2
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - 3
     - 1,000
     - 1,000
     - 963
     - 1,000
   * - 4
     - 1,000
     - 1,000
     - 792
     - 1,000
   * - 5
     - 897
     - 900
     - 689
     - 1,000
   * - 6
     - 809
     - 810
     - 601
     - 889
   * - 7
     - 735
     - 737
     - 537
     - 800
   * - 8
     - 674
     - 672
     - 479
     - 727

From d = 5 the banks fall short of their write ports' bound, because a cycle
in which no port offers a bank a completion is lost to it. Random ports lose
more, since a port queues the receives of several banks behind one another.

Report choice time
------------------

Two tests traced the edges at which issues and sent completions were taken
at the pins, the report unit's pick (``u_report.pick_hit``) and the reports
taken. The first presented 200 steps of one or two chunks without
dependencies, one every 80 cycles, with each sent completion 1 to 6 cycles
after its issue transfer. The second stopped rail 0 (``issue0_ready`` low)
with PRESCALE 0 and every TIMEOUT at 20 ticks, so that each of 24 one-chunk
steps timed out on rail 0, was issued again on another rail and released there, and
was chosen only after rail 0 was started again 200 to 223 cycles later.

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Choice after
   * - Last sent completion taken at edge s, 1 to 6 cycles after the issue
     - 200
     - edge s + 5 in every step
   * - Timed-out copy leaves rail 0 at edge h, after the release
     - 24
     - edge h + 3 in every step
   * - Report taken, ``rpt_ready`` high and queue empty
     - 200
     - edge choice + 3 in every step

The interface specification states these times for a completion that goes to
its bank without waiting. A completion that waits in its port register, or a
TIMEOUT that releases the last chunk, was not traced.
