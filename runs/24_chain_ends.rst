Scan chains that end at their scan-out pads
===========================================

The eight scan chains are stitched after the first global placement
(``flow/scan_stitch.tcl``). Each group's flops are split at their median x
into the group's two chains, and a lockup latch sits wherever a chain
passes from one domain's tree to another. Release 1.1 left chain 1 ending
1.9 mm from its ``scan_out[1]`` pad, and release 1.2 did no better. This
record moves every chain's last flop next to its pad and keeps the
chains, their groups, lengths and lockup latches as they were.

Cause
-----

Each chain took its domains nearest first from its scan-in pad, and each
domain as a nearest-neighbour walk from where the last one ended. Nothing
drew the walk back to the south side, so a chain ended wherever its last
walk ran out of flops. In seven of the eight chains that was a small
domain, the flops of a ring slice (24 or 36) or of a port's RMII side (19
to 184), which lie away from the south side and so came last. Chain 3,
which has one domain, ended where its walk ran out, 2,076 um from its pad.
In the unmodified flow chain 1 takes its core flops first, nearly all of
``ports[2]`` and ``ports[3]``, then the 24 flops of
``u_ring_serial.slice[0]``, then 19 RMII-side flops of ``ports[0]``, and
ends on ``ports[0].u_port.u_tx_fifo.u_write_sync.q[0]`` at (761, 1,756)
um, 2,515 um from its pad, while the chain's nearest flop lies 1,098 um
from it.

Fix
---

The domain with the flop nearest the scan-out pad now comes last, and its
walk is run back from the pad and reversed, so the chain ends on the
nearest flop of that domain. The other domains come first, nearest first
from the scan-in pad as before. A 2-opt pass over the whole path from pad
to pad, with eight neighbours for each flop, then takes out the long
links that the walks leave. A move may only reverse a stretch within one
domain's run, so every domain keeps one run and the chain keeps its
lockup latches. The rule that a run must not end on a synchronizer's
first stage is applied after this pass, as before. The stitch takes
0.6 s, and the placement log now gives each chain's last flop and its
distance to the pad (commit 644f2b4).

The price is at the scan-in end. A chain whose small domains lie far from
the pads now starts there, so chains 0, 4, 5 and 6 start 1.3 to 1.7 mm
from their scan-in pads. That wire carries only the pad's data to the
first flop's scan input, which keeps more than 17 ns of setup slack in
shift mode (table below).

Results
-------

``python3 flow/chain_ends.py`` measures Manhattan distances between cell
centres in the placed DEF, for the flops that the chain description
names. A pad's centre lies 90 um inside its row, so no flop can come
nearer than about 160 um. Release 1.2 is its handed-off chain description
with its placed DEF (7.5 ns). Before is the unmodified flow at b003464
with a 6.0 ns synthesis, and after is commit 644f2b4 on the same
synthesis and floorplan.

.. list-table:: Distance to the pads on the placed chip (um)
   :header-rows: 1

   * - Chain
     - Group
     - Flops
     - Lockup latches
     - Scan-in pad to first flop, 1.2, before, after
     - Last flop to scan-out pad, 1.2, before, after
   * - 0
     - 0
     - 1,390
     - 1
     - 1,196, 1,202, 1,448
     - 1,716, 1,622, 1,108
   * - 1
     - 0
     - 1,390
     - 2
     - 1,187, 1,203, 316
     - 1,942, 2,515, 1,077
   * - 2
     - 1
     - 1,407
     - 2
     - 765, 754, 812
     - 2,273, 1,653, 840
   * - 3
     - 1
     - 1,407
     - 0
     - 703, 873, 837
     - 1,657, 2,076, 835
   * - 4
     - 2
     - 1,460
     - 1
     - 799, 861, 1,669
     - 2,054, 1,744, 828
   * - 5
     - 2
     - 1,460
     - 1
     - 779, 765, 1,279
     - 1,499, 1,712, 866
   * - 6
     - 3
     - 1,127
     - 1
     - 757, 328, 1,388
     - 1,921, 1,467, 344
   * - 7
     - 3
     - 1,128
     - 1
     - 437, 432, 678
     - 1,110, 817, 574

The lengths and lockup latches are the same in all three. At the stitch
itself, on the first global placement, the old order ended 856 to 2,443 um
from the pads and the new one 307 to 949 um, each chain on the flop of its
last domain nearest the pad. The timing-driven placement then moves those
flops, so that the placed distances are 72 um shorter to 392 um longer
(chain 2, from 448 to 840 um). The longest link between two flops of a
chain is up to 1.7 mm, against 1.5 mm before. The chains' wire, summed
from pad to pad over all eight, went from 519 to 502 mm on the placed
chip, and from 214 to 188 mm at the stitch. Against the unmodified flow
every flop keeps its chain and 4 of 10,769 keep their bit.

Both layouts were taken to the routed chip. After is ``make eco``, and
before is stages 4 to 9 run with b003464's scripts on the same floorplan
databases, whose placed DEF came out byte for byte that of ``make place``.
Both routed with 0 DRC violations. Shift mode at the slow corner, from the
flow's extraction after the ECO (``make layout-figures``):

.. list-table:: Shift mode, worst slack by group (ns)
   :header-rows: 1

   * - Group
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - ``clk_scan0``
     - +4.08
     - +5.39
     - +0.44
     - +0.42
   * - ``clk_scan1``
     - +3.79
     - +3.81
     - +0.44
     - +0.43
   * - ``clk_scan2``
     - +4.26
     - +4.14
     - +0.44
     - +0.43
   * - ``clk_scan3``
     - +3.94
     - +3.39
     - +0.44
     - +0.44
   * - ``clk_core``
     - +6.10
     - +6.63
     - +0.43
     - +0.44

Hold at the fast corner is +0.15 ns in every shift group in both. The
worst shift setup fell by 0.40 ns, to +3.39 ns, and it is not a scan
path. It runs in ``clk_scan3`` from ``u_ring_serial.slice[2].command_part[9]``
(group 2) through 21 cells to ``u_lookup.stat_decision_gap[1]`` (group 3),
a functional path that shift mode times over the 10 ns between the two
groups' edges. Its ends moved by less than 50 um. The same path had
+4.14 ns before. Its data path is now 0.73 ns longer, through other cells
and sizes from the repair, and both clocks arrive about 0.15 ns earlier.

The paths at the scan pins, from a timing session of our own on both
routed databases (``report_checks`` to the ``scan_out`` ports and from the
``scan_in`` ports, slow corner unless noted):

.. list-table:: Worst slack at the scan pins (ns)
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - ``scan_out``, shift setup
     - +11.26
     - +11.96
   * - ``scan_out``, capture setup
     - +9.98
     - +10.66
   * - ``scan_out``, shift hold, fast corner
     - +2.02
     - +1.91
   * - ``scan_in``, shift setup
     - +18.01
     - +17.67
   * - ``scan_in``, shift hold
     - +3.56
     - +3.80

The timing-driven placement draws a flop at the far end of a long pad
link toward the pad. Chain 1 now starts on
``u_ring_serial.slice[0].command_part[11]``, which moved 1,444 um from its
place at the stitch to 316 um from ``scan_in[1]``. Its worst func path,
the held ring command into ``u_ring_regs.table_data[29]`` under the
crossing's maximum delay, has +1.87 ns against +2.57 ns before. In the
unmodified flow the same happened at the other end, where chain 3's last
flop moved 1,085 um toward ``scan_out[3]``.

Elsewhere, the worst setup after the ECO went from +0.13 to +0.14 ns and
hold stayed at +0.15 ns. On the RMII pads (``make rmii-paths``) the input
setup went from +9.54 to +9.72 ns to +9.77 to +9.87 ns and the output
setup from +3.21 to +3.41 ns to +3.08 to +3.22 ns. Input hold at the slow
corner went from +0.50 to +0.68 ns to +0.33 to +0.42 ns, with a hold
buffer now on 9 of the 16 input links. The routed chip has 67,729 standard
cells of 1,185,801 um2 against 68,512 of 1,197,914 um2, with 1,045 hold
buffers against 1,329, and 56.0% utilization against 56.3%.

Checks
------

On commit 644f2b4, whose placed database is byte for byte the one the
checks below read:

- ``make check-floorplan``: 0 misses, eight chains of 1,390, 1,390,
  1,407, 1,407, 1,460, 1,460, 1,127 and 1,128 flops, 10,769 of 10,769
  scan flops on chains.
- ``make equivalence EQ_NETLIST=build/pnr/morioka_irt.placed.v``:
  ``Verdict: EQUIVALENT (exit 0)``.
- ``make scan SCAN_NETLIST=build/pnr/morioka_irt.placed.v``, and the same
  on ``morioka_irt.routed.v``: ``199944 scan_out bits compared, 0
  mismatches, 0 slot errors, 0 edges with an SRAM enabled, 0 pad errors``
  and ``SCAN PASS`` in both.
- ``signoff run signoff/morioka_irt.toml --only crossings`` on the routed
  chip: ``PASS crossings 14 of 14 items passed``. No chain ends on a
  synchronizer's first stage.

``flow/chain_ends.py`` exits 1 on a chain description with a bit left
out, on a flop that the DEF does not hold, on an empty description, on a
DEF without a scan pad, and with ``--limit 1200`` on the unmodified
flow's placement.

Not run: the whole sign-off, ``make early``, the BIST and reset
simulations, and the hand-off views. The chain description in
``handoff/`` is still that of release 1.2.
