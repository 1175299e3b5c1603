Static IR drop in both modes, pad currents and DC limits
========================================================

We analysed the static drop of the core rails on the frozen layout (the
freeze run's routed DEF) for the functional workload and for the
random-fill shift, with ``make ir-drop-pictures`` at commit 01582ed. It
reused the freeze run's activities. In a copy of that build folder the
activity files had first to be given dates newer than the checked-out
sources, whose content had not changed, and ``make -n ir-drop`` then
listed the analysis alone. Each rail is solved by OpenROAD's static
analysis at the typical corner, fed by a 70 um square source on each of
its five bond pads, with the pads' own current left out.

The analysis writes the current of every resistor of the grid, without
its sign. At a source every current flows outward (inward on VSS), so the
resistors that cross a bond pad's outline add up to that pad's current.
The links that join the shapes of one cell's pin, which the file leaves
out, never cross a bond pad's outline. The five pads of each rail add up to the load's current
(power over 1.2 V) within 0.2% in both modes, and the script fails if
they miss it by 1% or if one pad carries under 1% of its rail's current.

Drop
----

Full load is the worse mode on both rails (75.5 mW of core power against
29.9 mW in shift), so the figure held to the 2% limit is 1.25 times its
drop. The limit is 24 mV.

.. list-table::
   :header-rows: 1

   * - Rail
     - Mode
     - Drop (mV)
     - Share of 1.2 V
     - Worst pin, at (x, y) um
     - Where
   * - VDD
     - full load
     - 3.37
     - 0.281%
     - ``FILLER_156_3045/VDD`` (1856.64, 986.58)
     - south-east of the core, in the cells just north of the lower SRAM
       rows, 932 um from ``u_pad_vdd_east0``
   * - VSS
     - full load
     - 2.65
     - 0.221%
     - ``clkbuf_leaf_154__000986_/VSS`` (1416.46, 1225.01)
     - centre of the core, 1,120 um from ``u_pad_vss_south0``
   * - VDD
     - shift
     - 1.45
     - 0.121%
     - ``u_core.u_clock_control.phase\[0\]$_DFF_PN0_/VDD`` (1506.50, 1644.78)
     - centre of the core, 1,182 um from ``u_pad_vdd_east0``
   * - VSS
     - shift
     - 1.14
     - 0.095%
     - ``u_core.u_reset_rmii3.stage\[1\]$_DFF_PN0_/VSS`` (1525.55, 1640.23)
     - centre of the core, 1,136 um from ``u_pad_vss_north1``
   * - VDD
     - 1.25 times full load
     - 4.21
     - 0.351%
     - ``FILLER_156_3045/VDD``
     - as at full load
   * - VSS
     - 1.25 times full load
     - 3.31
     - 0.276%
     - ``clkbuf_leaf_154__000986_/VSS``
     - as at full load

These are the frozen figures (0.351% and 0.276%). The worst VDD pin is a
local spot, about 1 mV above the cells around it, and the maps show a
few more such spots on both rails. Sign-off's own analysis, with its own
workload at 81.0 mW, gave 2.86 mV on VDD and 2.65 mV on VSS, and 2.58 mV
at ``FILLER_156_3045/VDD``. The two differ in activity and may differ in
the layers' resistances, because the project's script loads the
platform's RC settings before the analysis and sign-off sets the
technology LEF's.

The drop maps below are those in ``doc/``, from the latest release run
(release 1.2), drawn as in this run. Each shows the mode at its own
current, on one scale for all four, with the worst drop of each 23 um
square. The rail's supply pads are black with their current, the ring
marks the worst pin, and the grey boxes are the SRAMs.

.. image:: ../doc/ir_drop_func_vdd.png
   :width: 600

.. image:: ../doc/ir_drop_func_vss.png
   :width: 600

.. image:: ../doc/ir_drop_shift_vdd.png
   :width: 600

.. image:: ../doc/ir_drop_shift_vss.png
   :width: 600

Pad currents
------------

.. list-table:: Current of each core supply pad (mA)
   :header-rows: 1

   * - Pad
     - Side
     - Full load
     - Shift
     - 1.25 times full load
   * - ``u_pad_vdd_east0``
     - east
     - 12.48
     - 4.98
     - 15.60
   * - ``u_pad_vdd_north0``
     - north
     - 11.11
     - 4.37
     - 13.88
   * - ``u_pad_vdd_north1``
     - north
     - 10.99
     - 4.40
     - 13.74
   * - ``u_pad_vdd_south0``
     - south
     - 16.33
     - 6.49
     - 20.41
   * - ``u_pad_vdd_west0``
     - west
     - 12.01
     - 4.63
     - 15.02
   * - VDD, sum of the pads
     -
     - 62.93
     - 24.88
     - 78.66
   * - VDD, power over 1.2 V
     -
     - 62.92
     - 24.92
     - 78.65
   * - ``u_pad_vss_east0``
     - east
     - 14.33
     - 5.73
     - 17.91
   * - ``u_pad_vss_north0``
     - north
     - 9.86
     - 3.88
     - 12.32
   * - ``u_pad_vss_north1``
     - north
     - 9.88
     - 3.96
     - 12.35
   * - ``u_pad_vss_south0``
     - south
     - 12.77
     - 5.10
     - 15.96
   * - ``u_pad_vss_west0``
     - west
     - 16.08
     - 6.21
     - 20.10
   * - VSS, sum of the pads
     -
     - 62.92
     - 24.88
     - 78.65
   * - VSS, power over 1.2 V
     -
     - 62.92
     - 24.92
     - 78.65

The south VDD pad and the west VSS pad carry the most, and the north
pads, two of each rail, the least.

Current limits
--------------

The kit's DC limits are those of SG13G2 Process Specification, section
2.15 (Maximum Current Densities, for 11 years at 105 °C), which the
technology LEF repeats as DCCURRENTDENSITY: 15 mA per um of width on
TopMetal1 and 16 mA/um on TopMetal2, 1.4 mA per TopVia1 and 10 mA per
TopVia2. Neither that document, the layout rules (IHP SG13G2 Open Source
Layout Rules, Rev. 0.4) nor the I/O library's documentation and Liberty
views give a current limit for the supply pad cells
(``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``). The kit gives none, so the
pads are held only to the limits of the metal that they feed.

The script takes the ring's current across its whole width 10 um beyond
each side of a pad cell, the larger side, and also sets the whole pad
current against the ring as a bound.

.. list-table:: At 1.25 times full load
   :header-rows: 1

   * - Path
     - Layer and width
     - Limit
     - Largest current
   * - core ring, north and south sides
     - TopMetal2, 20 um
     - 320 mA
     - 8.02 mA in the ring beside ``u_pad_vdd_south0``, 20.41 mA for
       that whole pad
   * - core ring, east and west sides
     - TopMetal1, 20 um
     - 300 mA
     - 3.49 mA in the ring beside ``u_pad_vss_east0``, 20.10 mA for
       the whole ``u_pad_vss_west0``
   * - straps from the north and south VSS pads to the ring
     - TopMetal1, 5.88 um and wider
     - 88 mA
     - at most the whole pad, 15.96 mA
   * - straps from the VDD pads to the ring
     - TopMetal2, 14.18 um and wider
     - 227 mA
     - at most the whole pad, 20.41 mA
   * - supply pad cell
     - none in the kit
     - none
     - 20.41 mA (``u_pad_vdd_south0``)

The largest pad current is 6.7% of the ring's limit. On the east and west
sides the ring beside the pads carries under 4 mA, so most of each pad's
current leaves the ring within the pad's own span. The straps that the
grid generator drew from the east and west VSS pads were not measured,
but a TopMetal2 strap of 1.3 um would already hold their 20.10 mA.

.. code-block:: text

   Core ring beside each pad and the whole pad current against the ring's DC limit, at 1.25 times (mA):
   pad                   ring     pad   limit  ring layer and width
   u_pad_vdd_east0       0.51   15.60     300  TopMetal1, 20.0 um at 15 mA/um
   u_pad_vdd_south0      8.02   20.41     320  TopMetal2, 20.0 um at 16 mA/um
   u_pad_vss_west0       3.24   20.10     300  TopMetal1, 20.0 um at 15 mA/um
   FIGURE ir_pad_current_of_ring_limit_pct 6.70
   PASS: static IR drop at most 2.0% on VDD and VSS, every supply pad feeds its rail, and the ring stays within its DC limit

A supply pad cut off the grid
-----------------------------

The fault ``open_supply_pad`` in the sign-off configuration cuts the bond
pad of ``u_pad_vdd_east0`` off VDD in the copy's routed DEF
(``tests/power/open_supply_pad.py``) and runs ``make ir-drop`` on it, with
the DEF and the activities taken as they are. A first version of the
script took away only the bond pad's pin, and the pad still fed 12.5 mA.
With the grid's via on the bond pad gone as well it still fed 12.3 mA,
through the VDD port's shape there, so the script takes all three away.
By hand, at commit 7360bb0 on a copy of the DEF (``IR_LAYOUT``):

.. code-block:: text

   VDD: 1.25 x 3.37 mV (full load) = 4.21 mV, 0.351%, at FILLER_156_3045/VDD
   u_pad_vdd_east0       0.51    0.00     300  TopMetal1, 20.0 um at 15 mA/um
   FAIL: the VDD pad currents in full load add up to 50.41 mA, not the load's 62.92 mA
   FAIL: supply pad u_pad_vdd_east0 carries no current on VDD in full load (0.00 mA)
   FAIL: the VDD pad currents in shift add up to 19.88 mA, not the load's 24.92 mA
   FAIL: supply pad u_pad_vdd_east0 carries no current on VDD in shift (0.00 mA)
   make: *** [tests/tests.mk:23: ir-drop] Error 1

The sign-off command runs the fault on a copy of the project and its
build, first the command alone, which passed, then after the build:
``signoff run signoff/morioka_irt.toml --only faults -j 2`` took 10
minutes.

.. code-block:: text

   build: build/pnr/final.def: bond pad IO_BOND_u_pad_vdd_east0 taken off VDD, and the shapes of VDD on it (1 of the grid, 1 of the port)
   PASS  faults       1 of 1 items passed, 584 s
         open_supply_pad: the command exited with 2 and printed 'supply pad u_pad_vdd_east0 carries no current'

The drop alone would not have shown it. A source that lands on no shape
of the net is moved by the analysis to the nearest node, here the pad
cell's own pin beside the bond pad, and the drop stayed at 4.21 mV.

Not checked
-----------

The current of each via, the Metal1 to Metal5 straps and rails and the
SRAMs' supply stripes were not held to their limits, and the paths inside
the pad cells have no limit to be held to. The drop is static, at the
typical corner only, and covers the core rails but not the pads' own
supplies.

Figures with wire parasitics
----------------------------

The power behind these figures was computed without any wire
capacitance. ``tests/power/power.tcl`` takes its parasitics from the
figure scripts' common setup, whose extraction never reached the timer
(run record "Worst paths of every mode, and the clock insertion
figure"). Once that was fixed (commit f6b2a1d), the same activities on
the same layout gave more power, and the drop grew with it. From the
record run of release 1.0 (``make signoff SIGNOFF_FLAGS=--record`` at
commit 5c5faef, run record "Release 1.0"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without wires
     - With wires
   * - core power, full load and shift (mW)
     - 75.5 and 29.9
     - 82.17 and 35.03
   * - drop at full load, VDD and VSS (mV)
     - 3.37 and 2.65
     - 3.74 and 3.09
   * - drop in shift, VDD and VSS (mV)
     - 1.45 and 1.14
     - 1.84 and 1.29
   * - at 1.25 times full load, VDD and VSS
     - 0.351% and 0.276%
     - 0.390% and 0.322%
   * - largest pad current at 1.25 times (mA)
     - 20.41 (``u_pad_vdd_south0``)
     - 22.22 (``u_pad_vdd_south0``)
   * - largest pad current against the ring's DC limit
     - 6.7%
     - 7.29%

The worst VDD pin is the same filler cell, and the five pads of each rail
again add up to the load within 0.1%. The drop maps in ``doc/`` are those
of the latest release run.
