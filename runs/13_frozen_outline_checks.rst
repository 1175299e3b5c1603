The die-area goal and the kit's extra rules on the frozen layout
================================================================

The locked limits now carry the frozen outline as a goal, a die of at
most 7,706,176 um2. We copied the lock into the project (commit b5ac409)
and ran the checks that judge it on the frozen build, the one that gave
the freeze run's SIGNOFF PASS:

.. code-block:: text

   signoff run signoff/morioka_irt.toml --only lock,design,bench,placement,goals -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 31 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_decision_cycles=4 bench_window_latency_cycles=1 die_area_um2=7.7062e+06 core_area_um2=3.9559e+06 cell_area_um2=1.1831e+06

A first try with ``--only lock,goals`` failed, since the goals need the
figures that the bench and the placement check measure.

The kit's extra rules
---------------------

The extra rules had last run on the first routed layout, before our own
Activ, GatPoly and Metal1 to Metal5 fill. The configuration now includes
``signoff/decks/$deck_rules.toml``, so that ``-D deck_rules=extra`` turns
them on without a second configuration. On the frozen GDS:

.. code-block:: text

   signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 4

   PASS  drc          3 of 3 items passed, 5831 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck ran 863 rules against 591 without the extra ones, in 97 minutes,
of which the single-threaded maximum rule set took 87. Sign-off counted
no marker. The deck's own report of the maximum rule set still holds
12,290 markers of two recommended rules, which sign-off does not count:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - Pad.kR, TopVia2 under a pad's passivation opening
     - 10,890
     - the ten core supply bond pads, 1,089 each
   * - Pad.gR, TopMetal1 enclosure of TopVia2 within the pad, 1.4 um
     - 1,400
     - the same ten bond pads, along the edges of the via arrays

Every marker lies inside the 70 um bond pad of a ``VDD`` or ``VSS`` pad.
Signal and I/O supply bond pads have none. The grid generator puts a 35 by
35 TopVia2 array over each of these bond pads, because the bond pad's
pin has shapes on Metal2 to TopMetal2 and the pad sits on the core
supply net. The vias join the bond pad's own TopMetal1 and TopMetal2 and
carry no current that the pad cell does not already carry, but our IR
analysis puts its sources on the bond pads and reaches the grid through
them. The grid script now takes the bond pads off the rails for the pass
that makes those vias (commit d1a546a, run record "TopVia2 under the core
supply bond pads"). The rebuilt layout keeps every cell, pin and signal
wire of the frozen one, and only those ten arrays are gone.

The five other parts of the extra rules, the front-end, wells and
density decks reported no marker, and the main back-end deck only the
911 Pad.fR markers that sign-off notes.
