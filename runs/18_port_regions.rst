Port regions: each port's logic at its own pads
===============================================

In release 1.0 the placer kept each port together but placed it by its
wires to the engine and the crossbar, not by its pads. Ports 1 and 2,
whose pads are on the west side, landed in the north centre of the middle
band, with port 1's receive registers at x = 2,020 um. Their RMII input
wires ran 1.9 to 2.2 mm, and the west and east ends of the band held only
fill. The plan puts ports 1 and 2 at the west end of the band and ports 3
and 4 at the east end. This record covers the placements that we judged
on the way there, on commit 4c23800 plus the layout changes that went into
acede76, each run from the floorplan in the development build.

Regions
-------

``flow/port_regions.tcl`` finds each port's cells: the registers under
``u_core.ports[n]``, the port's RMII reset synchronizer, and the unnamed
gates that join them over nets of up to 40 pins, in rounds, as the unit
picture does (4,264 to 4,524 cells a port). Each region is half the band's
height (515 um) and as wide as the port's netlist area times 1.19 (what
scan and repair added in release 1.0) over 0.55 (the band's logic share in
release 1.0), which gives 299 to 310 um. Port 1 is north of port 2 at the
west end, port 3 north of port 4 at the east end, as their pads are.

.. list-table:: Placement (``4_place.log``, func, slow corner, ideal clocks)
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Ends under 0.7 ns
     - Tightest routing demand
     - Die over 100%
   * - Release 1.0
     - +0.65
     - 4
     - 99%
     - 0%
   * - A: regions in both global placements
     - +0.00
     - 90, 82 of them inside ports
     - 127% at (2,059, 1,425) um, port 3's west edge
     - 3%
   * - B: regions in the first global placement only
     - +0.51
     - 3
     - 96%
     - 0%

In run A every port filled its region exactly, but the timing-driven pass
kept none of its resized cells inside a region. The port's long internal
paths (``u_tx.queue_head`` to ``u_tx_fifo.memory``, 30 levels) kept their
smallest cells, 6.83 ns against 5.66 ns with release 1.0's sizes, and the
demand at the region edges was over 100%. Run B removes the regions after
the first placement and scan stitching, so the timing-driven pass starts
from ports at their pads and is free to size. The ports stayed at their
ends of the band, 50 to 100 um in from the core edge, and we kept B.

Clock trees
-----------

Each ``clk_rmii`` group gate clocks one port's 184 RMII registers. The
tree step now moves each gate to the centre of its registers, and the
mux to the centre of the four reset synchronizers, so each group tree
stays inside its port. ``make rmii-paths`` on the routed layouts, with the
flow's own extraction, gives the registers' clock arrival at the slow
corner:

.. list-table:: clk_rmii at the RMII registers (ns)
   :header-rows: 1

   * - Port
     - 1.0 mean
     - 1.0 latest
     - 1.1 mean
     - 1.1 latest
   * - 1
     - 1.561
     - 1.567
     - 1.764
     - 1.768
   * - 2
     - 1.746
     - 1.751
     - 1.883
     - 1.886
   * - 3
     - 1.765
     - 1.768
     - 1.856
     - 1.862
   * - 4
     - 1.692
     - 1.698
     - 1.806
     - 1.810

The four trees now lie within 0.12 ns of each other, against 0.20 ns. They
are 0.1 to 0.2 ns longer, since the mux in the middle of the band is
about a millimetre from each port.

Global route
------------

At global route run B read +0.89 ns, against +1.06 ns in release 1.0, and
the worst path was an engine path, ``g_thread[9].u_context.rx_bytes[0]``
to ``u_pipeline.stage_allowed[13]``. In release 1.0 the same path had
+1.63 ns. Its launch clock is 0.37 ns later and its data 0.70 ns slower:
a ``nand3_1`` drives 61 fF and an ``o21ai_1`` 57 fF, wires of 300 um that
the placement estimate priced at +1.18 ns. Repair behind the tree works
to a margin of 0.05 ns, so a path that the estimate passed by a second
was left as it was, and sign-off's extraction reads about 0.45 ns below
the global route's estimate (release 1.0: +1.06 there, +0.607 at
sign-off). The global route stage now repairs setup to 1.2 ns
(``groute_setup_margin``), which took the worst path to +1.26 ns.

.. code-block:: text

   at global route:        worst slack max 0.89
   after setup repair:     worst slack max 1.26
   [INFO GRT-9010] 408 gcell edges exceed the adjusted capacity by 488 tracks; all have free tracks.

Release 1.0 had 183 such edges and 209 tracks. The fullest edges lie in
the middle of the band, around (1,450 to 1,500, 1,230 to 1,370) um, and in
the south slice channel, and none of them is in a passage, so the passages
stay as they were. The routed wire grew from 4.68 m to 5.12 m, because
the ports' buses to the engine and crossbar now cross the band. The worst
port-to-engine and port-to-schedule paths at global route stay between
+1.60 and +3.01 ns (release 1.0: +1.91 to +2.98 ns).

The first record run on this layout (``make signoff SIGNOFF_FLAGS=--record``
at commit 6de049d) ended in ``SIGNOFF PASS``, but ``make figures``
failed:

.. code-block:: text

   FIGURE utilization_pct 56.063
   FAIL: utilization_pct 56.063, limit 56

Release 1.0 had 55.941%. The layout had 4,800 um2 more cells, and the
repair at global route had added 6,300 um2 of them. By default the
router's setup repair there sizes every cell for slack and area, and it
resized 2,395 cells, 2,266 of them up, most on paths that had met their
margin. Margins of 1.0 and 1.1 ns gave +1.26 ns as well and saved only
400 and 2,400 um2. With the repair held to the cells of the paths under
the margin (commit d4dc4b0), it resized 91 cells for the same +1.26 ns
and 380 um2:

.. list-table:: Setup repair at global route (``7_groute.log``)
   :header-rows: 1

   * - Repair
     - Cells resized
     - Worst slack after (ns)
     - Design area after (um2)
   * - none (release 1.0 flow)
     -
     - +0.89
     - 2,209,587
   * - every cell, 1.2 ns margin
     - 2,395
     - +1.26
     - 2,215,857
   * - paths under 1.2 ns only
     - 91
     - +1.26
     - 2,209,971

The routed layout after the ECO has 2,211,849 um2 of design area, against
2,212,954 um2 in release 1.0 and 2,217,788 um2 in the first record run.

Core transitions
----------------

The second record run (``make signoff SIGNOFF_FLAGS=--record`` at commit
d3e7adb) ended in ``SIGNOFF PASS`` and then failed ``make figures`` on
the specification's transition limit, in every mode:

.. code-block:: text

   FIGURE core_data_slew_func_ns 1.801
   FAIL: core data slew in func 1.801 ns, limit 1.5

The net is driven by an ``a22oi_1`` (``_081810_``) into 139 fF, on the
path that set func setup (+0.800 ns). The wider repair at global route
had sized that driver up by chance, and release 1.0 stayed under the
limit the same way (1.413 ns). The flow itself never held the core to
1.5 ns, because the limit cannot stand in the constraints (run record
"Core transition limits"). The ECO now sets it on the routed chip, at
1.25 ns in our timer since sign-off's extraction reads about 12% more
wire capacitance, with the board-side pad nets left to the pads' own
limits (commit bd1fbc4). It found 10 nets over the limit and fixed them
with 8 buffers and 4 resized cells. ``make core-slew`` then read 1.248
ns with our extraction and 1.392 ns with sign-off's slow-corner one (clock
nets 0.290 ns), and utilization stayed at 55.915%. The slack and placement figures of the record
were renewed by a run of those checks alone (``signoff run --only
slack,placement --record`` at bd1fbc4): setup +0.848 ns, hold +0.121 ns.

Hold repair on the routed chip
------------------------------

The ECO repairs hold with the extracted wires. The router's hold repair
also pads ends that meet the margin, and that is where release 1.0's 16
delay cells on the RMII inputs came from (run record "RMII clock trees
and inputs"). A first 1.1 run at a margin of 0.1 ns added 699 buffers,
18 of them on the RMII inputs, whose hold slack would have been 0.45 to
1.0 ns without them. The ECO now repairs only the ends under its margin,
which we raised to 0.15 ns because sign-off read 0.026 ns less hold than
the flow in release 1.0.

.. list-table:: The ECO's hold repair
   :header-rows: 1

   * - Run
     - Margin (ns)
     - Ends under it
     - Buffers
     - On RMII inputs
     - Flow's hold after (ns)
   * - Release 1.0
     - 0.05, padded
     - 4
     - 127
     - 16
     - +0.10
   * - 1.1, first
     - 0.10, padded
     - 22
     - 699
     - 18
     - +0.11
   * - 1.1, kept
     - 0.15, missed ends only
     - 249
     - 174
     - 0
     - +0.15

Result
------

Sign-off's timing checks on the layout with the wider repair (``signoff
run ... --only timing``, run ``t1`` in the development build at commit
acede76) gave +1.143 ns setup and +0.117 ns hold. The record run of the
kept layout (``make signoff SIGNOFF_FLAGS=--record`` at commit d3e7adb)
ended in ``SIGNOFF PASS`` with the slacks below. The narrower repair gave
back 0.34 ns of the wider one's setup slack, which stays above release
1.0's in every mode.

.. list-table:: Worst slack by mode, all corners (ns)
   :header-rows: 1

   * - Mode
     - 1.0 setup
     - 1.1 setup
     - 1.0 hold
     - 1.1 hold
   * - func, bist
     - +0.607
     - +0.800
     - +0.074
     - +0.131
   * - capture
     - +9.517
     - +8.717
     - +0.092
     - +0.121
   * - shift
     - +3.326
     - +3.501
     - +0.099
     - +0.141

The worst func path is now the scheduler's choice register into the
pipeline (``u_scheduler.choice[88]`` to ``u_pipeline.r_word_bytes[2]``).
Capture's worst setup fell by 0.8 ns. It is the output path to
``scan_out[1]`` from the last flop of chain 1, which is stitched by
nearest neighbour from its scan-in pad and now ends in the ring's
registers in the north, against the tester's 20 ns output budget at
40 ns. We left the stitching as it is.
