Core transition limits
======================

The constraints of the freeze run set no transition limit, so the core's
nets were held only to their views' own limits (2.5 ns at the standard
cells, 0.6 ns at most SRAM inputs). We measured the largest transitions of
the frozen layout, tried an explicit limit of 1.5 ns on data (a fifth of
the 7.5 ns period) with a tighter one on the clock trees (commit fab37d7),
and rebuilt the layout with it. The limit is met, but sign-off's electrical check fails
with it on the bond pads of the board-side output nets, so the
constraints are back as frozen.

Measurement
-----------

Every net with a pin on the board side of a pad (a pad's ``pad`` pin) is
left out, 55 in all. A net counts as a clock net where any of its pins is
in a clock network of the mode, and its figure is the largest transition
at any of its pins. Two timers were read at the slow corner in sessions of
our own (not in the repository), each mode on its own, with the
constraints as sign-off reads them and clocks propagated: the router's timer on ``9_eco.odb`` with the flow's extraction
(``morioka_irt.spef``), and sign-off's timer on sign-off's database with
its own slow-corner extraction, which gives 12% more wire capacitance
(func and shift only).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Frozen, router's timer
     - Frozen, sign-off's timer
     - Rebuilt with 1.5 ns, router's timer
     - Rebuilt with 1.5 ns, sign-off's timer (func)
   * - largest core data transition
     - 1.263 ns
     - 1.413 ns
     - 1.303 ns
     - 1.467 ns
   * - data nets above 0.5 ns
     - 2,518
     - 2,980
     - 2,465
     - 2,939
   * - largest clock transition (func, bist)
     - 0.286 ns
     - 0.302 ns
     - 0.258 ns
     - 0.270 ns
   * - largest clock transition (capture, shift)
     - 0.206 ns
     - 0.234 ns
     - 0.207 ns
     - not measured
   * - SRAM clock pins
     - 0.194 ns
     - 0.234 ns
     - 0.180 ns
     - 0.210 ns
   * - register clock pins
     - 0.086 ns
     - 0.088 ns
     - 0.089 ns
     - 0.090 ns
   * - clock gate and clock mux pins
     - 0.066 ns
     - 0.075 ns
     - 0.080 ns
     - 0.096 ns

On the frozen layout the worst data net is the same in both timers and
every mode:
``u_core.u_buffer.u_bank0.read_register[31]``, driven by the read
register's Q (``sg13g2_sdfrbpq_1``) to four loads 800 um away, 224 fF, worst
at ``_058826_/A2``. The next ones are other read register bits of the
buffer banks and single loads behind weak gates (``_037114_``, from a
``sg13g2_nor4_1``). The worst clock net is the ``clk_rmii`` pad's
core-side output (``p2c``) into the ``sg13g2_inv_8`` at the root of its
tree, 74 fF. In capture and shift the test muxes take ``clk_rmii`` and
``clk_ring`` off their trees, so there the worst clock pins are the SRAMs'
``A_CLK`` and ``A_BIST_CLK`` behind their own clock buffers. The clock
pins of registers, gates and muxes stay under 0.09 ns there. The board-side
output nets reach 5.09 ns at the pads' ``pad`` pins (3.75 ns at 10 pF)
and 3.82 ns at their bond pads (2.81 ns).

Forms of the limit
------------------

Each form was put into a scratch copy of the constraints, and
``signoff run signoff/morioka_irt.toml --only timing -j 2`` judged the
frozen layout with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Result
   * - A
     - ``set_max_transition 1.5 [current_design]``, ``-clock_path 0.4
       [all_clocks]``, ``max_slew_ns = 1.5``
     - electrical fails (25 of 37), sdc passes (44 of 44)
   * - B
     - ``-data_path 1.5`` and ``-clock_path 0.4`` on ``[all_clocks]``,
       ``max_slew_ns = 1.5``
     - electrical fails (25 of 37), sdc fails (40 of 44)
   * - C
     - as A, with the bond pads added to ``[[timing.macro_pin]]``
     - electrical cannot run
   * - D
     - ``set_max_transition 1.3 [current_design]``
     - electrical fails (25 of 37), at the slow corner on 76 core pins
       besides the 22 bond pads, first ``_058826_/A2`` at 1.413 ns

A and B fail on the same 22 pins at every mode and corner:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 745 s
         fail slew/func/slow_1p08V_125C: 22 pins over; worst IO_BOND_u_pad_port2_tx_en/pad 3.815 ns (at most 1.5),
              IO_BOND_u_pad_port1_txd0/pad 3.815 ns (at most 1.5)
         note: 55 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The listed pad pins are not judged, whatever the form, but the bond pads
on the same nets are, and a limit on a clock's data paths reaches them as
surely as a design limit, since every output is launched by some clock.
The timers take the tightest of the design, clock, port and Liberty
limits, so a port limit cannot loosen it either. In C sign-off refused
the bond pads, which are cover cells:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 752 s
         error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

B also shows that ``max_slew_ns`` wants the limit on the design
(``set_max_transition: not set on the design (at most 1.5)``); with A it
passed. Slack, clocks, constrained and exceptions passed in A and B.

A clock limit alone does not help either. Sign-off's timer counts the pins
of a propagated clock as data. In a session of our own on the frozen
layout, ``-clock_path 0.15`` on every clock flagged no clock pin at all,
while ``-data_path 0.15`` flagged 773 pins of clock tree buffers among
the data pins.
The router's timer does apply ``-clock_path`` to the trees, and to the
clock pads' board-side pins (1.0 to 1.36 ns) as well. Its tree builder
also takes the limit as the slew that the leaves aim at, up to twice its
own default. With 0.4 ns that aim went from 83.6 to 167.2 ps, and
the rebuilt core tree (commit fab37d7) came out later:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, core tree
     - Frozen
     - ``-clock_path 0.4``
     - design limit alone
   * - leaf aim
     - 83.6 ps
     - 167.2 ps
     - 83.6 ps
   * - latency
     - 2.59 to 3.54 ns
     - 3.07 to 3.99 ns
     - 2.38 to 3.37 ns
   * - worst setup / hold at the start of repair
     - +0.59 / -0.49 ns
     - +0.46 / -0.95 ns
     - +0.46 / -0.42 ns

Setup fell in both rebuilds, so that comes from the new netlist and
placement, but the hold miss doubled with the clock limit alone. We
stopped that rebuild in repair and dropped the clock limit (commit
46cbff0).

Rebuild with the design limit
-----------------------------

``make route eco`` with ``set_max_transition 1.5 [current_design]`` alone
(commit 46cbff0) reran synthesis, which reads the same constraints, and
every layout stage. Synthesis gave 54,987 cells, 30 more than at freeze.
The repair after placement found 38 slew violations against the limit
(8 at freeze, against the cells' own), and the repair behind the tree
found none. The routed layout's report lists the same 22 slew violations
as the frozen one, all on the output pads' own ``pad`` pins, which the
router's timer holds to their Liberty limit of 1.2 ns.
The flow's last report, on the extracted routed layout:

.. list-table::
   :header-rows: 1

   * - Figure, ``9_eco.log``
     - Frozen
     - Rebuilt with 1.5 ns
   * - worst setup slack, all modes and corners
     - +0.95 ns (``stage_allowed[27]``)
     - +0.89 ns (``read_bits[7]``)
   * - worst hold slack
     - +0.10 ns
     - +0.10 ns
   * - TNS
     - 0
     - 0
   * - ECO hold buffers
     - 127
     - 119
   * - design area
     - 2,212,954 um2
     - 2,212,682 um2
   * - wire length
     - 4,680,316 um
     - 4,634,663 um
   * - router violations
     - 0
     - 0

Setup is 0.06 ns worse on another path. The limit itself hardly moves
the layout (38 nets at placement), so we read this as the spread of a new
netlist and placement rather than a cost of the limit, but we have not
shown it. The worst data net of the rebuilt layout
is ``u_core.u_schedule.table_write_data[13]``, a register output with
three loads and 207 fF, at 1.303 ns in the router's timer and 1.467 ns
in sign-off's. The router holds its own figures to the limit, so with
sign-off's 12% more capacitance the margin left in sign-off's timing is
only 0.03 ns.

Sign-off's timing of the rebuilt layout with the limit (run E, a scratch
copy of the constraints at commit 46cbff0 with ``max_slew_ns = 1.5``)
failed only on the 22 bond pads again, and every other timing item
passed:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed, 450 s
         fail slew/func/slow_1p08V_125C: 22 pins over; worst IO_BOND_u_pad_port3_tx_en/pad 3.815 ns (at most 1.5), ...
   PASS  slack        84 of 84 items passed, 451 s
         pass setup/func/slow_1p08V_125C: 0.59337 ns (at least 0), ... to u_core.u_engine.u_pipeline.read_bits[7]$_DFFE_PP0P_/D
         pass hold/func/fast_1p32V_m40C: 0.081357 ns (at least 0), ... to u_core.u_buffer.u_bank1.u_sram.u_macro/A_DIN[37]

Against the freeze run that is 0.014 ns less setup (+0.607 ns there) and
0.007 ns more hold at the fast corner (+0.074 ns there).

With the committed constraints (commit b6797de, the frozen ones) on the
same rebuilt layout, ``signoff run signoff/morioka_irt.toml --only timing
-j 2 --out build/signoff/slew`` passed every timing check:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 452 s
   PASS  slack        84 of 84 items passed, 454 s
   PASS  exceptions   3 of 3 items passed, 849 s
   PASS  clocks       35 of 35 items passed, 850 s
   PASS  constrained  33 of 33 items passed, 850 s
   PASS  sdc          40 of 40 items passed, 850 s
   SIGNOFF PARTIAL morioka_irt (not signed off): 8 passed; not run: lock, design, ...

Outcome
-------

The constraints are those of the freeze run again (commit b6797de), with
a comment that says why no limit is set. The frozen layout meets a 1.5 ns
data limit with 0.09 ns to spare in sign-off's timing, and its clock trees
stay at 0.30 ns. A limit can go in once sign-off can leave the bond pads
of the board-side nets out, as it does the pads' own pins. The router
should then aim about 12% below it, or read sign-off's slow-corner
capacitance, since its own extraction is that much lighter.

Not checked: the typical and fast corners in our own measurement (sign-off
judged all three in runs A to E), the bist and capture modes in
sign-off's timer (their data nets are those of func and shift), and a
whole sign-off run of the rebuilt layout.

The check that stands in
------------------------

The limits are then checked by a script of our own, ``make core-slew``
(commit ccff812), and stated in the specification's "Transition limits":
1.5 ns on every data pin and 0.4 ns on every pin that carries a clock of
the mode, at the slow corner in each of the four modes, with the pads'
``pad`` pins and the bond pads left out. It times the routed layout with
sign-off's slow-corner SPEF in ``make signoff``. On the frozen layout:

.. code-block:: text

   FIGURE core_data_slew_func_ns 1.413
   FIGURE core_clock_slew_func_ns 0.302
   FIGURE core_clock_slew_capture_ns 0.234
   PASS: core data slew in func 1.413 ns, limit 1.5
   PASS: core clock slew in func 0.302 ns, limit 0.4

bist gives the func figures and shift those of capture. With limits of
1.0 and 0.25 ns, as a bad input, the same target failed on the data limit
in func and shift and on the clock limit in func.
