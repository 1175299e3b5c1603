The spread of the clk_rmii trees in release 2.0
===============================================

Each port's RMII side runs on a group tree of its own. The clock tree
stage takes ``clk_rmii`` out of the core tree, moves each of the four
``clk_rmii`` group gates to the centre of the registers it clocks, and
builds a short tree behind each gate, so that the tree stays inside its
port and the four trees match. In release 1.2 their mean insertion
delays lay within 0.10 ns of each other. In release 2.0 they lie 0.60 ns
apart, port 3's RMII inputs carry four delay cells for hold, and
port 1's carry three hold buffers that the routed layout does not need.

The cause is one register in each of ports 1 and 3 that the placement drew
1.3 to 1.5 mm out of its port, to the scan-in pad of the chain that it
starts. The tree builder balanced every register of the port to that one.
This record gives the trees of both releases, the evidence, what was
ruled out, and a fix for the next full-layer release, tried in a build of
our own from release 2.0's power-grid database to the routed chip. No
layout of release 2.0 or 2.1 changes.

The figures come from ``flow/rmii_trees.tcl`` (commit e8f33cf), run by
``make rmii-trees`` (commit b2861b0), which reads one stage's database as
it stands and rebuilds nothing. ``RMII_TREES_STAGE`` picks the stage,
``PNR_DIR`` the build, and ``RMII_TREES_LOG`` where the full report goes.
We ran it on the development builds of release 1.2 (731a290, with that
commit's constraints in ``PNR_CONSTRAINTS``) and of release 2.0 (bcaafec),
at ``5_cts`` on placement estimates and at ``9_eco`` on the flow's own
extraction, both in func mode at the slow corner. The routed figures of
release 2.0 are those in "Morioka-IRT specification", Where the units
landed.

The trees
---------

.. list-table:: ``clk_rmii`` group trees on the routed chip (``9_eco``)
   :header-rows: 1

   * - Port, release
     - Sinks
     - Buffers
     - Fanout by level from the gate
     - Tree wire (um)
     - Farthest sink from the sinks' centre (um)
     - Insertion min, mean, max (ns)
   * - 1, 1.2
     - 184 registers, 1 lockup latch
     - 43
     - 1, 1, 7, 34, 185
     - 3,766
     - 370
     - 1.934, 1.943, 1.947
   * - 1, 2.0
     - 184 registers, 2 lockup latches
     - 36
     - 1, 1, 2, 5, 27, 186
     - 5,858
     - 1,468
     - 2.054, 2.089, 2.094
   * - 2, 1.2
     - 184 registers, 1 lockup latch
     - 36
     - 1, 1, 6, 28, 185
     - 3,470
     - 209
     - 2.007, 2.010, 2.015
   * - 2, 2.0
     - 184 registers
     - 35
     - 1, 1, 5, 28, 184
     - 3,354
     - 220
     - 1.833, 1.841, 1.848
   * - 3, 1.2
     - 184 registers
     - 34
     - 1, 1, 4, 28, 184
     - 3,114
     - 256
     - 2.011, 2.017, 2.023
   * - 3, 2.0
     - 184 registers, 1 lockup latch
     - 45
     - 1, 1, 1, 2, 2, 3, 3, 7, 25, 185
     - 6,523
     - 1,316
     - 2.436, 2.441, 2.479
   * - 4, 1.2
     - 184 registers
     - 36
     - 1, 1, 5, 29, 184
     - 3,179
     - 230
     - 2.037, 2.041, 2.046
   * - 4, 2.0
     - 184 registers, 1 lockup latch
     - 38
     - 1, 1, 7, 29, 185
     - 3,561
     - 227
     - 1.901, 1.906, 1.911

The fanout list gives the sum over each level's nets, from the gate's own
net to the leaves, so the registers sit behind four buffers in every tree
of release 1.2 and in ports 2 and 4 of release 2.0, five in port 1 and
nine in port 3. The buffers are mostly ``inv_4`` to ``inv_16``, ``buf_8``
and ``buf_16`` in both releases. Port 3's 45 in release 2.0 are 26
``buf_8``, 11 ``buf_16``, 3 ``inv_16``, 2 ``inv_8`` and one each of
``buf_1``, ``buf_2`` and ``buf_4``, the ``buf_1`` and ``buf_4`` on the
branch to one far register. Every tree has the same cells, cell for cell
by kind, at ``5_cts`` and at ``9_eco``, so the repair and the ECO did not
change them.

On placement estimates (``5_cts``) the means are 2.130, 2.239, 2.223 and
2.252 ns in release 1.2 (0.12 ns apart) and 2.402, 2.070, 2.766 and
2.149 ns in release 2.0 (0.70 ns apart).

The root is alike in both releases. The ``clk_rmii`` pad sits at (1,756,
2,546) um on the north side, the clock mux at (1,361, 1,737) in 1.2 and
(1,378, 1,839) in 2.0, and ``clk_rmii`` reaches the mux input at 0.422 and
0.418 ns through two buffers. From there the mux's own tree of 16 (1.2) or
12 (2.0) buffers reaches the four gates at 1.260 to 1.457 ns in 1.2 and
1.223 to 1.232 ns in 2.0. The gates stand within 14 um of their sinks'
centre, inside their port regions, in both releases. What differs is the
tree behind the gate: 0.56 to 0.68 ns in 1.2, and 0.61, 0.87, 1.21 and
0.68 ns for ports 1 to 4 in 2.0.

In release 1.2 port 3's gate at (2,148, 1,767) feeds a first buffer beside
it and then an ``inv_16`` at (2,160, 1,741), which branches to the leaves
within the port's region (x from 2,076 um, y 1,384 to 1,899 um). In
release 2.0 the same gate at (2,150, 1,778) feeds a trunk that leaves the
region to the south-west, through (2,008, 1,506) to (1,864, 1,211) um,
where it splits. One branch runs on through (1,609, 769) and (1,781, 592)
to a single register at (2,082, 527). The other climbs back through
(1,914, 1,234) and (2,145, 1,673) to the port's 184 registers, which the
builder has delayed to match the far one. Port 1's tree splits at (460,
1,423) um, about 330 um south of its registers' centre, and sends a branch
that ends in an ``inv_1`` to one register at (402, 527).

Cause
-----

The two far sinks are the first flops of scan chains 0 and 5:
``u_core.ports[0].u_port.u_rmii_rx.rxd_q[0]`` (port 1) and
``u_core.ports[2].u_port.u_rx_fifo.memory[0][4]`` (port 3). Since commit
644f2b4 (run record "Scan chains that end at their scan-out pads") the
domain with the flop nearest a chain's scan-out pad comes last, and the
other domains come first, so a chain now begins on a small domain, such as
one port's RMII side or a ring slice, far from the south side. In release
1.2 each chain began on the flop nearest its scan-in pad, and no
``clk_rmii`` sink lay more than 370 um from its tree's centre.

At the stitch both flops sat in their ports. The timing-driven placement
that follows then drew each of them to its scan-in pad. We reproduced
release 2.0's placement from its power-grid database with the flow at
bcaafec, with only prints added, and got a placed DEF byte for byte that of
release 2.0:

.. list-table:: First flops of three chains, distance to the scan-in pad (um)
   :header-rows: 1

   * - Chain, first flop
     - At the stitch
     - After the timing-driven pass
     - Placed
   * - 0, port 1 ``rxd_q[0]``
     - 1,580 at (532, 1,747)
     - 96 at (393, 402)
     - 219 at (393, 525)
   * - 5, port 3 ``rx_fifo.memory[0][4]``
     - 1,451 at (2,044, 1,744)
     - 91 at (2,062, 403)
     - 213 at (2,067, 525)
   * - 7, port 4 ``rx_er_q``
     - 346 at (2,212, 597)
     - 467 at (2,270, 777)
     - 567 at (2,270, 877)

The pass left both flops over SRAM banks 4 and 5, and legalization put
them in the lowest row of the south slice channel. Chain 7 starts on one of
port 4's RMII flops too, but port 4 lies next to the south side, and that
flop stayed within 227 um of its tree's centre. Chains 2 and 3, whose
group holds port 2's RMII side, start on core flops.

The pull comes with the 6.0 ns bound from the scan-in pads in the
functional modes (``constraints/crossings.sdc``, commit 0a503ae). With
that bound set back to release 1.2's 7.5 ns and nothing else changed, the
same placement left chain 0's first flop at (491, 1,663) and chain 5's at
(2,047, 1,701) um, among their ports' other registers (one run). The
flow's estimate at the stitch gave these links +3.1 to +4.1 ns of slack
under the 6.0 ns bound, so no report shows them as failing, and we did not
find why the timing-driven pass weights them. The bound alone does not
decide it either: in run record "Scan chains that end at their scan-out
pads", at 7.5 ns, a ring flop at the start of chain 1 moved 1,444 um to
its pad. So the fix below keeps the links out of that pass instead of
changing the bound.

Port 3's late registers cost the hold of its RMII inputs. On the tree
stage's estimates they see the clock at 2.77 ns and port 1's at 2.40 ns,
and the hold repair ahead of routing, which now pads only failing ends,
added a ``dlygate4sd3_1`` (0.57 ns) to each of port 3's four inputs and
three buffers to port 1's, which the routed timing does not need. All
seven cells are in ``6_repair.odb`` and stay to the end.

Ruled out
---------

.. list-table::
   :header-rows: 1

   * - Change since 1.2
     - Figure
     - Finding
   * - Spare cells, 16 groups
     - The trees' sinks are the ports' 184 registers and lockup latches
       alone. Spare groups 10 and 13 lie in the regions of ports 1 and
       3, and groups 2 and 5 in those of ports 2 and 4.
     - The spare flops clock from a tie net and are no sinks. Ports 2 and
       4 have spares and trees like 1.2's, and the fix trial below keeps
       the spares and matches the four trees.
   * - Clock tree leaves of 90 um for every tree
     - 25 to 29 leaf nets a tree in 2.0, 28 to 34 in 1.2, four buffers
       deep in ports 2 and 4
     - Ports 2 and 4 match 1.2 with the same leaves. Leaves of 60 um for
       the ``clk_rmii`` trees made the spread larger (run record "Closing
       timing at 6.0 ns on the frozen outline"), and the fix trial keeps
       90 um.
   * - Scan stitch, chain ends
     - First flops of chains 0 and 5 1,468 and 1,316 um from their trees'
       centres
     - Part of the cause, with the bound below.
   * - SRAM clock taps, 1.0 ns lead
     - Every SRAM tap in ``5_cts`` hangs on a ``clk_core`` tree, and the
       tree builder's log gives port 3's tree 9 levels and 1.13 ns from
       its gate before the SRAM taps are made.
     - No tap touches ``clk_rmii``.
   * - Constraints at 6.0 ns and repair
     - ``constraints/rmii.sdc`` and the ``clk_rmii`` period did not change.
       The trees hold the same cells from ``5_cts`` to ``9_eco``.
     - Repair did not spread the trees. The 6.0 ns bound from the scan-in
       pads is the other part of the cause.

Fix for the next full-layer release
-----------------------------------

The scan-in links leave the netlist for the timing-driven global
placement and come back right after it, before the spare cells and
``repair_design``, which buffers them. In ``flow/place.tcl``, around that
placement:

.. code-block:: tcl

   # The scan-in links stay out of the timing-driven pass, which would draw
   # each chain's first flop out of its clock tree to its pad.
   set scan_in_links {}
   for {set chain 0} {$chain < $scan_groups * $chains_per_group} {incr chain} {
     set net [[pad_pin_of_port $block "scan_in\[$chain\]" p2c] getNet]
     foreach iterm [$net getITerms] {
       if {![$iterm isOutputSignal]} {
         lappend scan_in_links $iterm $net
         $iterm disconnect
       }
     }
   }
   global_placement -incremental -timing_driven -routability_driven -density $place_density
   foreach {iterm net} $scan_in_links {
     $iterm connect $net
   }

We tried this from release 2.0's power-grid database with the flow at
bcaafec otherwise unchanged, through every stage to ``9_eco``, in a build
of our own, and read it with ``make rmii-trees`` and with
``flow/rmii_paths.tcl``, the script of ``make rmii-paths``:

.. list-table:: Release 2.0 against the fix trial
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Fix trial
   * - Means at ``5_cts``, ports 1 to 4 (ns)
     - 2.402, 2.070, 2.766, 2.149
     - 2.049, 2.054, 2.089, 2.031
   * - Insertion, routed, min to max (ns)
     - 1.833 to 2.479
     - 1.792 to 1.863
   * - Means, routed, ports 1 to 4 (ns)
     - 2.089, 1.841, 2.441, 1.906
     - 1.852, 1.824, 1.858, 1.798
   * - Buffers, ports 1 to 4
     - 36, 35, 45, 38
     - 33, 30, 33, 31
   * - Farthest sink from its tree's centre (um)
     - 1,468
     - 220
   * - Delay cells and hold buffers on the RMII inputs
     - 4 on port 3, 3 on port 1
     - none
   * - RMII input hold, slow corner, worst
     - +0.39 ns
     - +0.50 ns
   * - RMII output setup, worst
     - +2.77 ns
     - +3.14 ns
   * - RMII reset removal, slow and fast corner, worst
     - +0.63 ns, +0.18 ns
     - +0.46 ns, +0.13 ns

The four means come within 0.06 ns of each other, as in release 1.2, and
no cell sits behind an RMII pad. The trial routed with no violation left by
detailed routing, and the flow read setup +0.04 ns and hold +0.10 ns after
its ECO. The trial's first flops of chains 0 and
5 stay in their ports, 1,526 and 1,544 um from their pads, and chain 1's
ring flop 1,851 um from its pad. Placed and buffered, these links keep
+2.66 to +3.98 ns of slack under the 6.0 ns bound in func mode. The reset
synchronizers now lead their registers by 0.59 to 0.69 ns, about as in
release 1.1 (0.59 to 0.75 ns). Their worst removal slack is +0.46 ns at
the slow corner and +0.13 ns at the fast, against +0.63 and +0.18 ns in
release 2.0 and +0.516 and +0.161 ns in release 1.1, positive in each.

Not run
-------

On the fix trial we did not run sign-off, the scan, BIST and netlist
simulations, the equivalence proof or the shift-mode timing of the
lengthened scan-in links. The 7.5 ns trial is one placement and was not
taken past placement. The ``clk_ring`` trees were not measured, although
the same pull took chain 1's first flop, a ring slice flop, from 1,728
to 871 um from its pad in release 2.0. Sign-off's removal and hold on the
trial were not read either.
