Runs
====

Each row is one run of the flow that decided something; its record has
the paths, the diagnosis and the fix. Slack is at the slow corner in func
mode unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis and the thread count
     - 4b5f720
     - synthesis
     - +0.10 (estimate)
     -
     -
     -
     -
     - 900,054
   * - First placement at twelve threads
     - 9ccf573
     - global placement
     - +0.68
     - 0
     -
     - none estimated
     -
     - 1,121,671
   * - First routed layout
     - eff472c (RTL), b8b2b71 (flow)
     - GDS with seal ring and metal fill
     - +1.06 (all modes)
     - 0
     - +0.03
     - 0
     - 0 (router); kit deck: density and NW.b1
     - 1,170,480
   * - Sign-off configuration on the routed chip
     - 6c3cad9
     - sign-off checks alone
     -
     -
     -
     -
     -
     -
   * - Whole sign-off of the first routed layout
     - 6bd7e73
     - whole sign-off run
     - +0.79 (all modes)
     - 0
     - -0.039
     - 0
     - 0 (router); kit deck: density rules
     - 1,155,473
   * - Lookup redundancy rules
     - e4a5fc3
     - detailed route (flow report)
     - +0.95
     - 0
     - +0.01
     - 0
     - 0 (router)
     - 1,182,156
   * - RTL freeze and the frozen outline
     - 9b9c33d (flow), 3b7781f (sign-off)
     - whole sign-off run, SIGNOFF PASS
     - +0.607 (all modes and corners)
     - 0
     - +0.074
     - 0
     - 0
     - 1,183,141
   * - Tester files and our own checks as sign-off faults
     - b96aee5
     - netlist simulations and sign-off faults
     -
     -
     -
     -
     -
     -
   * - Hand-off views committed and held to the built ones
     - 538063e
     - hand-off views, sign-off ``rebuilt`` alone
     -
     -
     -
     -
     -
     -
   * - Static IR drop in both modes, pad currents and DC limits
     - 01582ed
     - IR analysis of the frozen layout (VDD 0.351%, VSS 0.276%)
     -
     -
     -
     -
     -
     -
   * - Worst paths of every mode, and the clock insertion figure
     - b5ac409 (timing of the frozen layout)
     - timing runs on the frozen layout
     - +0.607 (all modes)
     - 0
     - +0.074
     -
     -
     -
   * - Core transition limits
     - 46cbff0 (rebuilt with a limit), b6797de and ccff812 (own check)
     - detailed route, sign-off timing
     - +0.593 (rebuilt), +0.607 (frozen)
     - 0
     - +0.081 (rebuilt)
     - 0
     - 0 (router)
     -
   * - The die-area goal and the kit's extra rules on the frozen layout
     - b5ac409
     - sign-off lock, goals and drc with the extra rules
     -
     -
     -
     -
     - 0 counted; 12,290 recommended-rule markers
     -
   * - TopVia2 under the core supply bond pads
     - d1a546a, c7b1a9b
     - GDS rebuilt from the power stage
     - +0.607 (SPEF unchanged)
     - 0
     - +0.074
     - 0
     - 0 counted
     -
   * - Release 1.0
     - 5c5faef (record run), 41ff836 (release run)
     - whole flow and sign-off from clean checkouts, SIGNOFF PASS as a release
     - +0.607 (all modes and corners)
     - 0
     - +0.074
     - 0
     - 0
     - 1,183,141
   * - The IR script's race on its extracted parasitics
     - 3f2d405, 100d639
     - project scripts on the release layout, six IR retries passed
     -
     -
     -
     -
     -
     -
   * - Port regions: each port's logic at its own pads
     - acede76 (run t1), d3e7adb (record run)
     - whole flow and sign-off, SIGNOFF PASS in the record run
     - +0.800 (all modes and corners)
     - 0
     - +0.121
     - 408 edges over the adjusted capacity, all with free tracks
     - 0
     - 1,182,036
   * - RMII clock trees and inputs, release 1.0 and 1.1
     - 06b72e1 (script), d3e7adb (release 1.1 development build)
     - RMII paths on the routed layouts of both releases
     -
     -
     - RMII inputs +0.46 (1.1) and +0.99 (1.0), slow corner
     -
     -
     -
   * - Worst paths of every mode on the release 1.1 layout
     - bd1fbc4 (sign-off's slack and placement checks with --record)
     - timing runs on the released layout
     - +0.848 (all modes)
     - 0
     - +0.121
     -
     -
     -
   * - Release 1.1
     - d3e7adb and bd1fbc4 (record runs), acfae0a (release run)
     - whole flow and sign-off from a clean checkout, SIGNOFF PASS as a release
     - +0.848 (all modes and corners)
     - 0
     - +0.121
     - 0
     - 0
     - 1,182,114
   * - Byte time in the bench, and runs at 6.0 and 8.0 ns
     - 044f088
     - bench on the RTL at three core periods, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - The byte-time register in the layout, and the room left in the
       outline
     - a787bc1 (kept, run t1), 02e4eda (run t2), and eleven more layouts
       of three forms and five flow changes
     - routed, sign-off timing on t1 and t2
     - +0.682 (t1), +0.825 (t2)
     - 0
     - +0.108 (t1), +0.126 (t2)
     - not reported
     - 0 after detailed routing (t1)
     - 1,183,038 (t1)
   * - Release 1.2
     - e948bb1 (record run), 731a290 (release run)
     - whole flow and sign-off from a clean checkout, SIGNOFF PASS as a release
     - +0.682 (all modes and corners)
     - 0
     - +0.108
     - not reported
     - 0
     - 1,183,125
   * - Scan chains that end at their scan-out pads
     - 644f2b4, against b003464
     - routed, the flow's own timing
     - +0.14
     - 0
     - +0.15
     - not reported
     - 0 after detailed routing
     - 1,185,801
   * - SRAM enables in reset, checked at the macro pins
     - b962dbb
     - bench, coverage and mutants on the RTL, gatesim on the synthesized
       and routed netlists
     -
     -
     -
     -
     -
     -
   * - Spare cells for metal-only changes
     - 3ed21d5 (flow), 619f60c (checks)
     - GDS, sign-off drc and lvs
     - +0.22 (the flow's, after the ECO)
     - 0
     - +0.15 (the flow's)
     - not reported
     - 0 (router); kit deck: M2Fil.h in one window, also without spares
     - 1,185,670, and 5,690 of spare cells
   * - Closing timing at 6.0 ns on the frozen outline
     - b003464 (run A) to 9cf19d3 (run H, kept)
     - routed, sign-off timing on B, E and H, record runs at 550d2f5 and
       9cf19d3
     - +0.066 (B), +0.164 (E), +0.181 (H), all modes and corners
     - 0
     - +0.144 (B), +0.108 (E), +0.108 (H)
     - not reported
     - 0 after detailed routing; kit deck: Metal2 density in two windows
       (E), filler size (H, first fill), then clean
     - 1,188,970 (H), utilization 55.944%
   * - Release 2.0
     - 9cf19d3 (record run), bcaafec (release run)
     - whole flow and sign-off from a clean checkout, SIGNOFF PASS as a
       release at 6.0 ns
     - +0.181 (all modes and corners)
     - 0
     - +0.108
     - not reported
     - 0
     - 1,188,971, spare cells included
   * - sync_out stretched to ten core cycles
     - 5a62595
     - synthesis of the patched copy; bench, coverage and mutants on it
     - -0.11 (estimate)
     -
     -
     -
     -
     - 915,443 (standard cells, synthesis)
   * - The spread of the ``clk_rmii`` trees in release 2.0
     - e8f33cf (tree report) on 731a290 and bcaafec, fix tried on bcaafec's
       flow
     - the trees of both releases read from their databases; fix trial
       from the power grid to the routed chip
     - +0.04 (the flow's, fix trial, after the ECO)
     - 0
     - +0.10 (the flow's, fix trial)
     - not reported
     - 0 after detailed routing (fix trial)
     -
   * - The metal ECO of release 2.1
     - 5aa9f62 (stage), ab1b98e (record run of the ECO's configuration)
     - sync_extend and seven gates on group 12's spares, 20 nets routed
       alone on Metal1 to Metal3, GDS with release 2.0's fill; sign-off of
       the ECO's configuration, SIGNOFF PASS
     - +0.181 (all modes and corners, every item as release 2.0's)
     - 0
     - +0.108
     - not reported
     - 0 after detailed routing of the 20 nets; kit deck clean
     - 1,188,971, spare cells included (no cell added)
   * - Release 2.1
     - ab1b98e (record run of the ECO's configuration), 390b102 (release
       run)
     - release 2.0 and the metal ECO from a clean checkout, SIGNOFF PASS
       for both as a release at 6.0 ns; the kit's extra rules on the 2.1
       GDS
     - +0.181 (all modes and corners, both releases)
     - 0
     - +0.108
     - not reported
     - 0; extra rules 0
     - 1,188,971, spare cells included
   * - Where release 2.1's power goes
     - 5cb31be (breakdown and idle power) on release 2.1's build (ab1b98e)
     - release 2.1's sign-off power by instance and unit, and its idle
       power on the routed layout; no layout made
     -
     -
     -
     -
     -
     -
   * - Release 3.0: functional clock gates
     - a54e93e (development build); three shift-power attempts from
       b6659b3
     - GDS with seal ring and fill; sign-off power and slack only
     - +0.286 (all modes and corners)
     - 0
     - +0.086
     - none (360 edges over the adjusted capacity, all with free tracks)
     - 0 after detailed routing
     - 1,129,219, spare cells included
   * - Release 3.0
     - 23bd35a (record run), fb11acf (release run)
     - synthesis to GDS and hand-off views from a clean checkout;
       SIGNOFF FAIL on mutants alone (24 of 30 by the chip bench), every
       other check and project script passing; the kit's extra rules on
       the development build's GDS
     - +0.286 (all modes and corners)
     - 0
     - +0.086
     - none (360 edges over the adjusted capacity, all with free tracks)
     - 0
     - 1,129,219, spare cells included
   * - Release 3.1: faults at the pins mended in the RTL
     - 4230191 (mended RTL), 9ca8779 (after the area passes)
     - GDS with seal ring and fill; sign-off slack and electrical only
     - +0.191; +0.160 after the area passes
     - 0
     - +0.097; +0.102
     - not reported
     - 0 after detailed routing
     - 1,219,892; 1,192,571, spare cells aside
   * - Release 3.1
     - 9ea4996 (record run), 3c40c6b (release run)
     - synthesis to GDS and hand-off views from a clean checkout;
       SIGNOFF FAIL on mutants alone (23 of 30 by the chip bench),
       every other check passing; make utilization failing (56.179%)
     - +0.160 (all modes and corners)
     - 0
     - +0.102
     - none (279 edges over the adjusted capacity)
     - 0
     - 1,198,261, spare cells included
   * - Release 3.2: three faults that release 3.1 leaves at the pins
     - fda0335 (mended RTL, scan read every other cycle)
     - GDS with seal ring and fill; sign-off slack and electrical only
     - +0.106
     - 0
     - +0.101
     - none (991 edges over the adjusted capacity, all with free tracks)
     - 0 after detailed routing
     - 1,252,674, spare cells included
   * - Release 3.2
     - 3c5b91f (record run on the layout of fda0335), 7c94077 (release run)
     - synthesis to GDS and hand-off views from a clean checkout;
       SIGNOFF FAIL on mutants alone (20 of 30 by the chip bench),
       every other check passing; make utilization (57.555%) and make
       shift-power (1.01) failing
     - +0.106 (all modes and corners)
     - 0
     - +0.101
     - none (991 edges over the adjusted capacity, all with free tracks)
     - 0
     - 1,252,674, spare cells included
   * - Release 3.3: two cases that release 3.2's mends leave, and their cost
     - c4f7bd8 (mended RTL), 6e3f3ae (with the slack-for-area hook)
     - GDS with seal ring and fill; sign-off slack only
     - +0.175
     - 0
     - +0.089
     - not read
     - 0 after detailed routing
     - 1,297,601, spare cells included
   * - Release 3.3
     - b8a25f9 (record run on the layout of 6e3f3ae, and release run)
     - synthesis to GDS and hand-off views from a clean checkout;
       SIGNOFF FAIL on mutants alone (20 of 30 by the chip bench),
       every other check passing; make utilization (58.690%) and make
       insertion-delay (3.830 ns) failing
     - +0.175 (all modes and corners)
     - 0
     - +0.089
     - none (773 edges over the adjusted capacity, all with free tracks)
     - 0
     - 1,297,601, spare cells included
   * - Release 3.3, a shorter clock tree (not taken)
     - 4e23c83 (240 um runs in the core tree, RMII trees of strong cells,
       an antenna diode)
     - GDS and hand-off views; record run, SIGNOFF FAIL on rebuilt alone
       (the spare list committed after the run); make shift-power failing
       (1.00)
     - +0.146 (all modes and corners)
     - 0
     - +0.088
     - not read
     - 0
     - 1,293,497, spare cells included
   * - Grid vias on the VDD pad cells, and the staging order's age pairs
     - c733fc7 (development build from synthesis)
     - synthesis to GDS and hand-off views; SIGNOFF PASS (development,
       32 passed); make kit-cells-drc passing on it and failing on the
       power stage of release 3.3's scripts (TV2.a, TV2.b); make
       utilization (58.690%) and make insertion-delay (3.830 ns) failing
     - +0.175 (all modes and corners)
     - 0
     - +0.089
     - not read
     - 0, and none beyond the kit's own where its pads and SRAMs meet
       our shapes
     - 1,297,601, spare cells included
   * - Release 3.4: a window behind other ports' short windows, and the
       core clock tree
     - 8235d76 (scan), 9c7f2e0 (reset bypass), 37fabde (tree cells);
       tree trials on the placed database of 2704bbb
     - RTL and cases bench (others_between failing on release 3.3,
       passing on 3.4); the layout of 9c7f2e0 and the tree trials routed
       to their figures
     - +0.27 (layout of 9c7f2e0, flow's view)
     -
     - +0.11
     - not read
     - 0 after detailed routing
     - 1,296,153 standard cells (layout of 9c7f2e0)
   * - Release 3.4
     - 20e8d6f (record run on the layout of b3493f5, and release run)
     - synthesis to GDS and hand-off views from a clean checkout;
       SIGNOFF FAIL on mutants alone (20 of 30 by the chip bench), every
       other check passing; make utilization (58.801%) and make core-slew
       (1.296 ns) failing, make insertion-delay (3.096 ns) passing
     - +0.108 (all modes and corners)
     - 0
     - +0.106
     - not read
     - 0
     - 1,301,983, spare cells included
