1,024-slot derivative, closure and release 1.1
==============================================

This record covers the closure of the 1,024-slot derivative after its first
full pass (runs/2026-12-25-d1024-first-pass.rst): the taps beside the
macros, the report's port registers, a slew repair on the extracted routes,
its hand-off views, the comparison of every release's Liberty with its flat
timing, two testbench weaknesses, and the release run of all three
configurations. The derivative's outline is now a locked goal, a die of at
most 24,840 um2. Figures that touch an SRAM rest on its typical-only view
and are estimates.

Taps beside the macros
----------------------

Review row D1 held that the row segments in the channels beside the macros
get no tap. The final DEFs show otherwise. The tap stage cuts every row at
the macro halos and puts the tap cell at both ends of each segment as an
end cap (instances ``PHY_EDGE_ROW_*``), beside the taps every 20 um along the
full rows (``TAP_*``). The channel segments hold end caps only (2,310 in
the derivative), so a count of ``TAP_*`` instances finds none there. The
segments were counted from the ROW and COMPONENTS sections of each final
DEF with a one-off script, which is not kept, because the sign-off
``placement`` check already judges each cell's distance to a tap along both
of its wells.

.. list-table::
   :header-rows: 1

   * - Layout
     - Channel segments
     - Lengths (um)
     - Taps in each
     - Cells in them
     - Farthest cell from a tap in its row
   * - A0 (and B0)
     - 1,116
     - 8.42 to 13.82
     - 2
     - 9,813
     - 6.86 um
   * - Derivative, closed
     - 1,155
     - 4.00 to 13.82
     - 2
     - 7,825
     - 6.86 um

The segments hold cells, and those cells reach a tap within 7 um, against
the 30 um that the placement check allows. That is why the check passed A0
and the first pass. No tap was added and no tap check was written.

Report port registers
---------------------

In the first pass the report's output registers lay with the rest of the
report, east of the banks below the crossbar band, and each rail's
``port_malformed_q`` flag, which synthesis keeps at the top level, lay
outside its rail's region. The report's output data and valid registers now
have a region of their own under the report pins, 8.1 um deep from the
report's first pin to the east core edge, and they take with them the
multiplexers that serve only them (189 instances, 40% of the box). Each
``port_malformed_q[r]`` joins rail r's region. ``make SLOTS=1024
port-distance`` on the final layouts gives these distances from the nearest
pin of each group.

.. list-table:: Port register distance from the nearest pin (um)
   :header-rows: 1

   * - Group
     - First pass, worst
     - First pass, mean
     - Closed, worst
     - Closed, mean
   * - rpt
     - 94.72
     - 52.91
     - 12.40
     - 7.05
   * - cmpl0 to cmpl7, worst group
     - 67.87 (cmpl7, ``port_malformed_q[7]``)
     - 15.14 (cmpl3)
     - 28.60 (cmpl3, ``head_q[5]``)
     - 18.47 (cmpl5)
   * - cmpl4
     - 53.07 (``port_malformed_q[4]``)
     - 12.39
     - 20.46
     - 12.86
   * - cmpl7
     - 67.87 (``port_malformed_q[7]``)
     - 9.50
     - 25.06
     - 11.08
   * - issue0 to issue7, worst group
     - 23.01 (issue4)
     - 9.31 (issue6)
     - 23.39 (issue4)
     - 10.86 (issue5)
   * - desc
     - 59.85
     - 9.57
     - 59.21
     - 11.30
   * - All 1,721 port registers
     - 94.72
     - 12.20
     - 59.21
     - 10.94

Global placement read -115.0 ps before repair, against -107.0 ps in the
first pass, and +63.0 ps after repair at placement.

Slew on the extracted routes
----------------------------

The first sign-off run of the new layout (``--only
slack,electrical,clocks,placement,routing``) failed its slew check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst _089077_/B 0.435 ns (at most 0.32), _089113_/B 0.4257 ns (at most 0.32)

The worst net, ``_040315_``, joins an ``AO32x1`` in the channel west of
bank 4 (130.7, 15.4 um) to two gates in the channels on either side. The
detailed router took it up the channel to y = 61 um, over the top of the
bank and down again, about 90 um of wire for a distance of 17 um. The
global-route estimate, on which the last slew repair ran, had no such
detour. The flow's final stage showed the same pins but did not fail on
them.

The derivative's flow now extracts the routed layout and runs up to three
repair rounds on it (``flow/slew_repair.tcl``). Each round repairs slew and
capacitance on the extracted wires, legalizes only the changed cells,
routes again only the nets on their pins, and extracts the result for the
next round. The first round mended the 13 pins that the flow reads over the
limit but left 10 new ones on the nets that it routed again, so the rounds
continue until none is left, and the last fails on any.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations before
     - Cells changed
     - Nets routed again
     - Violations after
   * - 1
     - 13
     - 14
     - 45
     - 10
   * - 2
     - 10
     - 4
     - 7
     - 5
   * - 3
     - 5
     - 1
     - 2
     - 0

``signoff run --only slack,electrical,routing,placement`` then passed with
setup +67.9 ps and hold +9.8 ps.

Whole sign-off before the release
---------------------------------

A whole run of ``signoff/viviers_ccs_1024.toml`` without ``--record``, on
the closed layout and the testbench of commit ``7000bab``, gave SIGNOFF PASS
with 28 checks passed (the lock was not compared, since that run was made
from a copy of the checkout without the locked limits beside it). It took
18 minutes. Its figures are in the table below next to the first pass, and
the own checks (``make own-checks-1024``) passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run D, recorded)
     - Closed layout, before the release
     - Limit
   * - Setup, SS, 1.25 ns
     - +66.6 ps
     - +67.9 ps
     - at least +60 ps (closure aim)
   * - Hold, FF and SS, both modes
     - +8.9 ps
     - +9.8 ps
     - positive
   * - Clock slew (sign-off ``clocks``, typical)
     - 33.0 ps
     - 30.0 ps
     - within the limit
   * - Worst clock pin slew, flow's check at SS
     - 48.6 ps
     - 48.8 ps
     - 60 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Static IR drop (estimate)
     - 1.09%
     - 1.22% (8.5 mV)
     - 2.5% a rail
   * - Power (estimate)
     - 70.9 mW
     - 71.2 mW
     -
   * - Die area
     - 24,838 um2
     - 24,838 um2
     - at most 24,840 um2
   * - Placed cells, SLVT share
     - 69,885, 4.1%
     - 70,395, 4.7%
     - at most 28%

The drop rose by 0.13 points with 0.3 mW more power. Its worst point is on
VSS at the clock root buffer near the south-west corner (8.51 mV at
``clkbuf_0_clk``, 3.1 x 3.2 um), and VDD reads 1.05% at an SRAM clock
buffer. The cause of the rise was not traced further.

Ten worst setup endpoints
-------------------------

From ``make SLOTS=1024 final-endpoints`` on the slow-corner SPEF of the
whole run above::

    61.2  port path                        g_port[6].u_port.skid_q[17]          (cmpl6_data[4])
    64.9  port path                        g_port[6].u_port.head_q[17]          (cmpl6_data[4])
    65.2  port path                        g_port[7].u_port.skid_q[17]          (cmpl7_data[4])
    69.4  port path                        g_port[7].u_port.head_q[17]          (cmpl7_data[4])
    69.5  port path                        g_port[6].u_port.skid_q[36]          (cmpl6_data[4])
    71.7  rail selector to stall monitor   u_stall_monitor.reissue_count_q[4]   (u_rail_select.load_q[7][1])
    76.2  selector loop                    u_rail_select.load_q[7][7]           (u_rail_select.load_q[7][1])
    76.2  selector loop                    u_rail_select.load_q[1][7]           (u_step_table.u_low.u_macro/rd_out[50])
    77.7  port path                       u_apb_reset.stage1_q                 (presetn)
    77.7  port path                       u_apb_reset.stage2_q                 (presetn)

In the first pass six of the ten were the selector loop, the worst at
+63.2 ps, and four were port paths. Now seven are port paths, five of them
from ``cmpl6_data[4]`` and ``cmpl7_data[4]`` into the completion entries,
and the selector loop has gained 13 ps (+76.2 ps against +63.2 ps). The
endpoint report reads 1,499 endpoints within 200 ps and none failing. This
timer reads about 7 ps below the sign-off command.

Liberty views against flat timing
---------------------------------

``make handoff-compare`` (``flow/port_timing.tcl`` and
``scripts/compare_port_timing.py``) times each release's ports at both
corners in the functional mode through its Liberty view under a wrapper,
and flat from its hand-off netlist and SPEF. It compares the worst setup
and hold slack of each port group and of each port, with a tolerance of
2 ps, and leaves the reset ports out, because their exceptions end on pins
inside the block. The integration notes give the table and the reasons.

Three findings came out of it. The B0 views in the build folder had been
written from a copy of the A0 database, and were written again from the
B0 layout. The views of the reset ports carry recovery and removal arcs,
while the block constrains those ports by a maximum delay and a hold false
path. And the kit's full adder has an arc from CON to SN beside its arcs
from A, B and CI. The router's flat timer follows it, the timer of the
sign-off command skips it, and the router's model writer keeps it for hold
paths only. With the arc in the flat session the model was 19.4 ps
optimistic on ``issue3_ready`` setup in A0 (28.9 ps on ``issue0_ready`` in
the derivative). With the arc left out, as the sign-off timer does, setup
agrees everywhere and the model asks up to 3.1 ps more hold at four A0
ports (3.2 ps at eight derivative ports). The check therefore fails on
those ports, on the safe side.

The table gives, for the views of the release run, the largest difference
between the model and the flat worst slack of any port group, and the
ports outside the tolerance, over all groups but the resets.

.. list-table:: Liberty views against flat timing, functional mode (ps)
   :header-rows: 1

   * - Release
     - Corner
     - Figure
     - Worst group difference
     - Ports outside 2 ps
   * - A0
     - slow
     - input setup
     - 0.55
     - 0 of 713
   * - A0
     - slow
     - input hold
     - 0.00
     - 4 of 713
   * - A0
     - slow
     - output setup
     - 0.60
     - 0 of 892
   * - A0
     - slow
     - output hold
     - 0.06
     - 0 of 892
   * - A0
     - fast
     - input setup
     - 0.32
     - 0 of 713
   * - A0
     - fast
     - input hold
     - 0.00
     - 0 of 713
   * - A0
     - fast
     - output setup
     - 0.42
     - 0 of 892
   * - A0
     - fast
     - output hold
     - 0.02
     - 0 of 892
   * - B0
     - slow
     - input setup
     - 0.55
     - 0 of 713
   * - B0
     - slow
     - input hold
     - 0.00
     - 4 of 713
   * - B0
     - slow
     - output setup
     - 0.61
     - 0 of 892
   * - B0
     - slow
     - output hold
     - 0.06
     - 0 of 892
   * - B0
     - fast
     - input setup
     - 0.32
     - 0 of 713
   * - B0
     - fast
     - input hold
     - 0.00
     - 0 of 713
   * - B0
     - fast
     - output setup
     - 0.42
     - 0 of 892
   * - B0
     - fast
     - output hold
     - 0.02
     - 0 of 892
   * - Derivative
     - slow
     - input setup
     - 0.56
     - 0 of 713
   * - Derivative
     - slow
     - input hold
     - 0.00
     - 8 of 713
   * - Derivative
     - slow
     - output setup
     - 0.92
     - 0 of 892
   * - Derivative
     - slow
     - output hold
     - 0.15
     - 0 of 892
   * - Derivative
     - fast
     - input setup
     - 0.39
     - 0 of 713
   * - Derivative
     - fast
     - input hold
     - 0.00
     - 0 of 713
   * - Derivative
     - fast
     - output setup
     - 0.51
     - 0 of 892
   * - Derivative
     - fast
     - output hold
     - 0.02
     - 0 of 892

``make handoff-compare-bad`` adds 50 ps to the first rising setup value of
``desc_valid`` in a copy of the A0 slow view and expects the check to fail
on it::

    compare: FAIL: descriptors input setup at slow, func: 1 of 129 ports outside 2 ps (model/flat ps: desc_valid 410.24/460.24)
    compare: the changed desc_valid setup arc fails the check

Testbench: latency stimulus and loaded reissues
-----------------------------------------------

``test=latency`` with seed 4 failed its own stimulus check at 512 slots,
because receives of one-dependency steps were sent to random completion
ports, the enabled rail's among them. Rail 1's sent completions queued
behind them, the port's skid filled and ``cmpl1_ready`` dropped, and every
sent completion for banks 2 and 6 was taken 2 or 3 edges late. The design
accepted each one and reissued nothing. The receives now go to the next
rail's port. ``make bench-latency-seeds`` runs seeds 1 to 16 at both sizes:
every seed passes, with a worst latency of 8 cycles at 512 and at 1,024
slots against the limit of 9. Seeds 17 to 200 were also run once at both
sizes and passed at 8. The same sweep on the testbench before the fix
fails on seed 4.

The loaded part of the reissue bound now counts a lost sweep for every 8
other chunks issued again and for every (R − 45) / 3 + 1 refused record
reads, 7 at 512 slots and 28 at 1,024, in place of 6 at both sizes.
``test=timeout`` adds four fill rounds and eight parking rounds right after
a core reset, when every bank's scan is in step, so that chunks find the
reissue queue full and wait for the next sweep. Two checks guard that
stimulus, and each was seen to fail on a changed round. ``make
reissue-copies`` applies the two patches in ``tests/cases/`` to a copy of
the RTL and expects the testbench to fail.

.. list-table::
   :header-rows: 1

   * - Copy
     - Size
     - Before
     - Now, first failing message of ``test=timeout``
   * - Parked chunks queued every fourth sweep
     - 512
     - passed
     - step 28 chunk 0 attempt 0 on rail 4 not issued again 659 cycles
       after its issue, bound 634
   * - Parked chunks queued every fourth sweep
     - 1,024
     - failed the flood phase
     - step 16 chunk 0 attempt 0 on rail 0 not issued again 4759 cycles
       after its issue, bound 4734
   * - Parking at 4 queued chunks
     - 512
     - passed
     - step 12 chunk 0 attempt 1 issued again 480 cycles after attempt 0,
       22 past its bound
   * - Parking at 4 queued chunks
     - 1,024
     - passed
     - step 6 chunk 0 attempt 0 on rail 6 not issued again 493 cycles
       after its issue, bound 468

``test=random`` with seed 12 has no reissue under load and passes on both
copies. At 512 slots the every-fourth-sweep copy is caught in 2 of the 8
parking rounds, those in which its requeue waits three extra sweeps. The
least spare of any reissue under load is 19 cycles, over 24 seeds of
``test=timeout`` and 150 of ``test=random`` at each size. ``test=timeout``
grows from 34,085 to 52,467 cycles at 512 slots and from 35,764 to 57,182 at
1,024. ``signoff run --only design,bench,coverage,mutants`` passed at both
sizes with the new testbench: 30 of 30 mutants, 20 of 20 in control logic,
and 99.07% of lines and 98.75% of branches covered.

Release 1.1
-----------

``make release`` ran on a clean clone of commit ``a633e64``, with ``build/``
linked to an empty cache folder and ``FLOW_THREADS=8``. It rebuilt every
stage of A0, the B0 round and the derivative, ran the whole sign-off
command with ``--record`` on each configuration, the own checks of each and
the hand-off views of all three, and then ``signoff run --release`` on each.
It took 6,903 s. ``signoff lock`` in the working checkout, where the
locked limits stand beside it, gave::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

The lines of the sign-off command, recorded runs first::

    SIGNOFF PASS viviers_ccs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viviers_ccs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viviers_ccs_1024: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viviers_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viviers_ccs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS viviers_ccs_1024: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on each configuration, and ``scripts/check_handoff.py``
passed on the views of each. The A0 final DEF and netlist (SHA-256
``af154485`` and ``c8e4594d``) and the B0 final DEF (``9505e9b1``) are the
same as release 1.0's, and the derivative's final DEF (``59d89133``) is the
layout of the whole run above, so its endpoint list and figures hold for
the release. ``make handoff-compare`` on the release's views gave the same
tables as on the working build, and fails on the hold ports named above.

``.ci/run`` passed on a clean clone of ``dc1d994``, which records this
release, with an empty ``HOME`` in 467 s of wall time, within the 20-minute
aim.

What failed or went unchecked
-----------------------------

- ``make handoff-compare`` fails on every release, on the ports where the
  model asks up to 3.2 ps more hold than flat timing, and the reset ports
  are not compared.
- The full adder's arc from CON to SN is followed by the router's timer
  and skipped by the sign-off command's. Which of the two is right for the
  kit's cell was not settled, and sign-off slack on paths through that arc
  rests on the sign-off timer's reading.
- The cause of the 0.13-point rise of the derivative's IR drop was not
  traced.
- The lock was not compared in the release runs themselves, because the
  clean clone has no locked limits beside it. ``signoff lock`` ran in the
  working checkout instead.
- DRC ran on 55 of the derivative's 275 windows, as the command draws them.
