B1: LAST_TIMEOUT by functional ECO on the routed B0 database
=============================================================

B1 is B0 with the core register LAST_TIMEOUT, made by a scripted ECO stage
(``make b1``) on B0's final database (DEF 9505e9b1...) at 1.25 ns under B0's
limits. The figures come from the working build at commit ``3d1b992``,
before the release run, and the sign-off excerpts from ``signoff run
signoff/viviers_ccs_b1.toml --only frozen`` on that layout. Figures that touch an SRAM rest on its
typical-only view and are estimates.

The change by unit
------------------

=====================  ==================================================================  ==========
Unit                   Change                                                              New flops
=====================  ==================================================================  ==========
Each scoreboard bank   ``count_timeout_rail``: the row's rail, beside its timeout count    24
Top                    Pick of the lowest bank with a timeout in effect, and               3
                       ``count_timeout_rail_q`` beside ``count_timeouts_q``
APB core               ``timeout_rail_step_q``, LAST_TIMEOUT (rail and bit 31), and        7
                       index 7 of the read select
APB side               0x11C decoded as a core register, ID 0x56434302                     0
=====================  ==================================================================  ==========

The patch found the changed logic
---------------------------------

Synthesis of the patched RTL with A0's script gave 52,457 cells against
52,760 for the released RTL: a global restructuring for a small change. The
patch therefore compares by function. ``scripts/eco_patch.py`` read B0's
netlist and the new one:

::

   eco patch: 25146 sinks compared on 262144 random patterns: 76 changed or new, 0 removed
   eco patch: 20717 more sinks reach the 228 sources of the changed cones: 20680 proved equal, 37 different, 0 undecided and counted as changed
   eco patch: build 1: 212 new gates, 117 reused nets, 117 proved now: 110 equal, 7 different, 0 undecided
   eco patch: build 2: 220 new gates, 121 reused nets, 11 proved now: 9 equal, 2 different, 0 undecided
   eco patch: build 3: 222 new gates, 120 reused nets, 1 proved now: 1 equal, 0 different, 0 undecided
   eco patch: 34 new registers, 222 new gates, 45 existing pins rewired

The first version of the patch relied on random patterns alone. It found
76 changed sinks, the new registers, the core read data bits 0 to 2 and 31,
two ID bits of ``prdata``, ``pready`` and ``pslverr``, and reused 9 nets
whose functions differ only at rare inputs. Its netlist failed the
equivalence check (a difference at ``prdata`` after several hundred cycles),
and at gate level the sign-off power run hung on an APB read of 0x11C. The
37 sinks that it missed need one decoded address to change: the APB side's
read state, read request and read address, and every ``prdata`` bit. The
patch now proves with the solver every sink that shares a source with a
changed cone and every reused net, and copies what it cannot prove. A second
fault came from the repair: it resized an inverter to ``CKINVDCx20``, which
no longer fitted where it stood, and legalized it 2 um away (sign-off
``cells_moved`` 1, and ``scripts/check_unmoved.py`` passed it, because it
left resized cells out). A resize that moves its cell or no longer fits is
now undone and the cell held, only new cells are legalized, and
``make b1-unmoved`` holds resized cells too. The routed repair then took 8
slew misses on that inverter's fanout with 12 more cells, none moved. One
dead port repeater (``rebuffer5145``) was held against repair, and the sweep
lifts that hold before it removes the cell.

Where the cells went
--------------------

.. image:: ../doc/images/layout_b1.png

The picture (``make b1-image``) draws B0's cells grey and B1's added and
resized cells in the colour of their unit. All lie in the west, by the APB
logic and the stall monitor, where the reset-gated rails of the eight banks
already meet in B0. Each bank's rail register joined that net, so no new
wire crosses the die.

===============================  =====================  ====================
Registers                        Place (um)              Worst setup slack in
                                                         and out (ps)
===============================  =====================  ====================
24 bank rail registers           x 13.9 to 24.1,         348.1 in, 884.9 out
                                 y 32.7 to 50.2
3 top rail registers             x 27.8 to 29.8,         392.1 in, 1011.4 out
                                 y 45.9 to 47.8
3 step registers                 x 29.8 to 33.7, y 58    681.9 in, 1008.9 out
4 LAST_TIMEOUT registers         x 32.1 to 35.2,         634.0 in, 836.0 out
                                 y 62.4 to 64.8
===============================  =====================  ====================

Slacks are the flow's timer at the slow corner on its own extraction. The
stage into bank 7's register starts at ``bypass_row_match_q`` of bank 7 and
crosses the die on B0's own wire. Each new register joined the leaf net of
its nearest scan flop on the free-running core clock, and its clock arrives
between 0.4 ps before and 0.5 ps after its leaf's mean (``eco: clock at``
lines). The slew at every clock pin, the new sinks among them, is at most
52.1 ps at the slow corner (``clock: 11493 clock pins``). They joined
chains 1, 2 and 4 (27, 6 and 1 of them), and chain 1 is now the longest at
1,617 flops.

Before and after
----------------

=========================================  ==================  ==================
Figure                                     B0                  B1
=========================================  ==================  ==================
Flow's timer, setup / hold                 +79.4 / +10.7 ps    +79.3 / +10.4 ps
Worst SRAM-launched endpoint (flow)        +99.2 ps            +96.0 ps
Worst setup path through a new cell        none                +271.7 ps (core
                                                               reset to
                                                               ``read_data_q[31]``)
Worst hold path through a new cell         none                +25.5 ps (scan)
Cells added, removed, resized (sign-off)   60 from A0          259, 153, 15 (0.67%,
                                                               bound 633)
Cells moved (sign-off)                     0                   0
Nets rerouted (sign-off)                                       1,238
=========================================  ==================  ==================

What failed or went unchecked
-----------------------------

* The sign-off command's own figures are in runs/signoff.csv and the
  README, from the release run named in doc/release.rst.
* The solver proved 20,680 sinks and 120 reused nets. Sinks whose cones
  share no source with a changed cone rest on the random patterns alone,
  and the equivalence check of the final netlist covers them.
* No testbench run aims a read of LAST_TIMEOUT at the cycle of an update
  (review row E8).
* The per-bank rail register is placed by its logic, beside the stall
  monitor, not inside the bank's area of the floorplan.
