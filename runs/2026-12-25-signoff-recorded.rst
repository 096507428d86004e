Recorded sign-off run on the strengthened grid
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout, rebuilt
every stage to GDS, ran the whole sign-off command and then the own checks.
Its figures are in ``runs/signoff.csv``.

The first attempt, on commit ``307d0cc`` with the new power grid, failed one
electrical item::

   fail slew/func/SS: 1 pins over; worst hold14805/A 0.3322 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst hold14805/A 0.3322 ns (at most 0.32)

Hold repair on the global routes had added a buffer to a net that
``repair_design`` had already sized, and nothing repaired its slew again.
The global-route stage now runs ``repair_design`` once more after hold
repair. That run was stopped and the next one made from commit ``d2a3cca``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: ...]
   SIGNOFF OPEN viviers_ccs (not signed off): 26 passed; open: power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - ``53ebcd9``, first grid
     - ``d2a3cca``, strengthened grid
   * - Setup slack (ps)
     - 52.3
     - 106.1
   * - Hold slack (ps)
     - 6.8
     - 8.4
   * - Cell area (um2)
     - 9,122.3
     - 9,135.0
   * - Wire length (um)
     - 726,090
     - 739,030
   * - Core and die area (um2)
     - 20,821 and 22,219
     - 20,821 and 22,219
   * - Static IR drop, diagnostic (estimate)
     - 8.02% VDD, 10.89% VSS
     - 1.10% VDD, 1.50% VSS (layout of ``307d0cc``)

The setup slack doubled because the denser M5 straps moved placement, and
the new worst path has more room; the flow's own figure after extraction
was 98.3 ps. Power and IR drop stay open on the locked entry that names only
the 128-row bank. Everything that touches an SRAM rests on its typical-only
view and is an estimate. The DRC deck ran on 48 of the die's 240 windows, as
the command draws them.
