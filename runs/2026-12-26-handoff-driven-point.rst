Hand-off views at a second operating point
==========================================

Until release 1.5, ``make handoff-compare`` timed every port at one operating
point only: the views' constraints with no port driver, so that every input
sees the first transition of the check tables, and the 4 fF port load of
``constraints/ports.sdc``. ``scripts/model_adder_arc.py`` sets 8 to 26 input
checks per corner and mode from a flat session at exactly that point, so
for those checks the comparison could not fail there. This record adds a
second point at which nothing is set and gives what it found. The first
figures came from copies of the working build's views, timed in the working
tree before commit. The table below was then confirmed on views written
from the committed scripts, in the working build at commit ``3d1b992`` and
in the release 1.6 run, which gave the same figures. Figures that
touch an SRAM rest on its typical-only view and are estimates.

The driven point
----------------

At the ``driven`` point every input, the clock ports included, is driven by
the limits' port driver (``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R``)
and every output is loaded with 4 fF, in the flat session and in the model
session alike. The clock ports are driven as sign-off drives them, so that
the model's clock pin capacitance and its latency over the clock transition
are compared too. The ``bare`` point is the earlier one. Both points use
the same 2 ps tolerance and the same port groups, at both corners and in
both modes, and ``scripts/compare_port_timing.py`` reports and judges each
point on its own. A run of all five configurations (160 sessions at six at
a time) took 22 s.

``make handoff-compare-bad`` now has two cases. The first, unchanged, adds
50 ps to one setup table of A0's slow view and fails at both points. The
second (``scripts/tilt_check.py``) takes the fall setup table of
``issue3_ready`` in A0's slow functional view, one of the checks that the fit
sets, keeps its first column and adds 0.25 ps of setup for each ps of data
transition. It passes at the bare point and fails at the driven one:

::

   compare: FAIL: issue input setup at slow, func, driven point: 1 of 8 ports outside 2 ps (model/flat ps: issue3_ready 449.46/455.73)

Results
-------

Worst port difference, model against flat, in ps. Func and shift gave the
same port figures.

==============  ===========  ===========  ============  ============  ==========================
Configuration   Bare, slow   Bare, fast   Driven, slow  Driven, fast  Verdict
==============  ===========  ===========  ============  ============  ==========================
A0              0.87         0.50         1.09          0.75          pass at both points
B0              0.87         0.50         1.09          0.75          pass at both points
B1              1.15         0.50         1.10          0.75          pass at both points
C0              0.87         0.50         1.09          0.76          pass at both points
Derivative      1.26         0.75         3.39          3.53          driven point: 1 port off
Compact         1.22         0.69         8.97          7.19          driven point: 3 ports off
==============  ===========  ===========  ============  ============  ==========================

The B1 row comes from its own views, which were written later. With the
four ports listed, the worst port difference at the driven point is
1.49 ps for the derivative and 1.68 ps for the compact derivative.

The checks that the fit sets stay within 0.76 ps of flat at the driven
point in every configuration (worst ``issue7_ready`` fall setup), so they
were not set again at every index of their tables.

Scan inputs with long port wires
--------------------------------

The ports off are ``scan_in[6]`` in the derivative and ``scan_in[3]``,
``[4]`` and ``[6]`` in the compact derivative. They are exactly the inputs
whose port wire to the first buffer is long and resistive:

==========================  ===================  ===============
Port                        Wire and pin         Wire resistance
==========================  ===================  ===============
Compact ``scan_in[3]``      28.2 fF              2,495 Ohm
Compact ``scan_in[4]``      23.8 fF              2,846 Ohm
Compact ``scan_in[6]``      25.3 fF              1,871 Ohm
Derivative ``scan_in[6]``   18.8 fF              1,395 Ohm
==========================  ===================  ===============

The view writer puts the whole wire into the pin capacitance. At compact
``scan_in[4]`` (slow, setup, rising) the driver takes 41.25 ps into the
routed wire in the flat session, with 122 ps transition at the port and
30.1 ps of wire to ``rebuffer592/A``, for a slack of 724.67 ps. Into the
lumped 28.4 fF of the model it takes 52.45 ps, with 109.6 ps transition,
for 715.98 ps. The model is thus 8.7 ps pessimistic on setup there and about
9 ps optimistic on hold.

A Liberty pin has one capacitance per edge and checks indexed by the
transition at the pin, and the wire's resistance is about the output
resistance of the drivers that a chip would use. Three remedies were tried
on copies of the views, with these results at the driven point:

* Every check set from flat sessions at each index of its table. This
  matches flat within 0.01 ps at every index, and it shows that the
  writer's setup tables at these ports read 7.5 to 10.4 ps above flat at
  80 to 320 ps transition. That optimism had partly cancelled the lumped
  capacitance, and the compact's worst port difference rose to 17.44 ps.
* An effective pin capacitance, found by matching the flat driver delay of
  a reference driver. It depends on the driver: at compact ``scan_in[4]``,
  slow, rising, it is 20.8 fF for BUFx2, 17.8 fF for BUFx4 and 14.1 fF for
  BUFx8. With BUFx2 or BUFx8 as reference the compact stayed 8.8 and
  11.9 ps off.
* Both together, with BUFx4, the comparison's own driver, as reference.
  That is fitting to the comparison point, and even so the compact stayed
  5.19 ps off (``scan_in[3]`` hold), because the waveform into a lumped
  load is not the one that reaches the first buffer through the wire.

None of these was adopted. The released layouts keep these wires, so the
four ports are listed misses of the driven point in ``mk/handoff.mk``. They
are still compared, each miss is printed with its figures, the rest of the
group is judged without it, and a listed port that comes within the
tolerance fails the comparison. A chip that drives these scan inputs must
time them flat with the hand-off SPEF, as ``doc/integration.rst`` says. A
port buffer at each of these pins would remove the wire from the pin in a
later layout.

What was not checked
--------------------

* The fitted views were not written again for this record, and the working
  build's views came from an earlier ``flow/handoff.tcl`` than the
  committed one. The release run writes them from the committed scripts.
* The per-index and effective-capacitance trials used max-path driver
  delays only, and the last index of each table was interpolated between
  the 160 and 320 ps sessions.
