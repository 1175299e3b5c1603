Grid vias on the VDD pad cells, and the staging order's age pairs
=================================================================

A fault of release 3.3's layout and a gap in its benches passed every
check. The power grid put TopVia2 on the five VDD pad cells' supply
rails where the pad cells hold TopVia2 of their own, and the two arrays
overlap, which breaks the kit's rules TV2.a (width exactly 0.9 um) and
TV2.b (space 1.06 um). And an inverted condition in the engine's age
pairs, which order two frames for one window on one port, would change
the order at the pins, but no bench run reached it. The first is mended
in the power grid script and gets a check of its own, the second gets a
run of the cases bench. The RTL does not change.

Grid vias on the VDD pad cells
------------------------------

Each VDD pad is joined to the ring by TopMetal2 straps from its ``vdd``
pin, and a second grid pass then puts TopVia2 wherever a strap crosses
TopMetal1 of its net, to join the straps to the ring on the east and
west. That pass also saw the pad cell's own ``vdd`` pin on TopMetal1, the
rail from 140 to 158 um into the cell, and put a via array on it under
each strap. The pad cell joins that rail to its TopMetal2 with TopVia2 of
its own, which its LEF abstract does not show, so the arrays fell on top
of the cell's vias at another pitch.

We streamed the power stage of the same scripts to GDS and counted the
grid's TopVia2 against the pad cells' with KLayout: 980 of the grid's
vias overlap a pad cell's via and 1,155 lie within 1.06 um of one, 231 on
each VDD pad, and none elsewhere. Sign-off's drc passed on release 3.3
(3 of 3) because it takes the kit's pads and SRAMs as black boxes, as
its own note says::

   note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ...,
   sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)

The GDS that it checks (``checked.gds`` in its drc folder) holds the
standard cells' layouts but no pad, bond pad or SRAM cell, so the pad
cells' vias are not there to meet ours.

The mend takes the supply pad cells off VDD and VSS for the second pass,
as the bond pads already were, and puts them back after it
(``flow/power.tcl``). The straps keep their vias where they cross the
ring, and each pad cell reaches its straps through its own metal. The
power stage then holds 1,155 fewer TopVia2, and ``check_power_grid``
finds every shape of both nets connected.

The check that was missing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit-cells-drc`` (in ``make signoff``) cuts the pad ring, from the
die edge to the core rows, and each SRAM with 10 um around it out of the
final GDS, taking every instance and shape that reaches into these areas
whole, and runs the kit's own DRC with its main and extra rules on the
cut, with the cells' own layouts. It runs the same on a cut of the kit's
pads and SRAMs alone, in the same places, and fails on every marker that
the kit's cells alone do not show. The kit's own markers are listed
apart: the bond pads' metal exit length (Pad.fR), TopVia2 under the bond
pads' openings (Pad.kR), the bond pads' space to Activ (Pad.d1R) and the
pad cells' and SRAMs' Metal1 pins off the grid.

Sign-off's drc stays the sign-off check. Its blind spot is listed in
``signoff/pending`` under ``kit-cells-drc`` with a reason that starts
with 'tool:'.

The extra rules crashed KLayout 0.30.8 (signal 11) on the cut of the kit's
cells alone with 15 threads and again with 4, and ran through on one
thread, so the check runs them on one. A run whose log lacks the extra
rules' count or the closing run time fails.

.. list-table:: ``make kit-cells-drc`` before and after the mend
   :header-rows: 1

   * - Cut
     - Markers beyond the kit's own
     - The kit's own
     - Time
   * - Power stage of the release 3.3 scripts (no cells placed)
     - 3,320: TV2.a 1,820 and TV2.b 1,500, the first at (282.55, 1408.19) um
     - 12,905
     - 26 and 25 min
   * - Final GDS of the mended layout
     - none
     - 12,905
     - 48 and 25 min

On the final GDS the two cuts ran side by side beside a sign-off run, the
extra rules on one thread taking most of the 48 minutes. The kit's own
markers there include 11,408 Metal1 pins off the grid inside the SRAMs,
which the whole SRAMs bring into the cut. The 53 markers of the top cell
that lie 9.7 to 73 um from every kit cell were set aside: M1.b, M2.d,
M3.d, M4.d and pSD.k at the SRAM windows' edges and at the core's east
edge, where the cut leaves out a neighbour of a shape. Sign-off's drc
checks those places with all their shapes and found no marker.

The first row is the check failing on a bad input: ``make
kit-cells-drc`` with ``KIT_CELLS_GDS`` and ``KIT_CELLS_DEF`` set to a
GDS and DEF streamed from the power stage before the mend, beside a CI
trial. No marker was set aside there. Its TV2.a markers cover
(283.06, 1408.82), (662.36, 2488.98) and (2111.64, 2485.02) um, three of
the overlaps.

The rest of the layout
~~~~~~~~~~~~~~~~~~~~~~

As far as its figures show, the mended layout came out as release 3.3's:
shift power 35.63 mW against 35.98 mW at full load,
insertion delay 3.830 ns, hold buffers 0.994%, the committed hand-off
views rebuilt unchanged (sign-off ``rebuilt``, 12 of 12). The IR drop
script models the grid's own shapes and not the pad cells' vias, so its
VDD drop at 1.25 times the worse mode's current reads 0.256% against
0.254%. The development sign-off run on this layout is below.

``make signoff`` on the mended layout (commit c733fc7, before the cases
bench's new run was added) ended the sign-off command in ``SIGNOFF PASS
morioka_irt: 32 passed; not applicable: frozen, levels``, a development
run in which the cases bench counts for the mutants. The main process of
a first try was killed for memory beside other runs, and the command
was run again.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  slack        84 of 84 items passed, 761 s
   PASS  drc          3 of 3 items passed, 2732 s
   PASS  lvs          26 of 26 items passed, 3534 s
   PASS  mutants      2 of 2 items passed, 3553 s
   PASS  record       25 of 25 items passed, 0 s

.. list-table:: Release 3.3 against the mended layout
   :header-rows: 1

   * - Figure
     - Release 3.3 (release run at b8a25f9)
     - Mended (c733fc7)
   * - Setup and hold slack, every mode and corner
     - +0.175 ns, +0.089 ns
     - +0.175 ns, +0.089 ns
   * - Core power at the workload (with the pads)
     - 32.54 mW (35.43 mW)
     - 32.54 mW (35.43 mW)
   * - Shift power against full load
     - 35.63 against 35.98 mW, 0.99
     - 35.63 against 35.98 mW, 0.99
   * - IR drop at 1.25 times the worse mode, VDD and VSS
     - 0.254%, 0.243%
     - 0.256%, 0.243%
   * - Insertion delay, utilization (``make figures``)
     - 3.830 ns, 58.690%, both over
     - 3.830 ns, 58.690%, both over
   * - Mutants with the cases bench, all and control
     - 26 of 30, 18 of 20 (CI trial at 3eef276)
     - 26 of 30, 18 of 20

Every other project script of ``make signoff`` passed (scan 237,328
bits with no mismatch, BIST at 6.0 and 7.5 ns and its planted fault,
the reset check, the pinout and its swapped-pad case, core transitions,
hold buffers 0.994%, gate enables +0.500 ns). ``make kit-cells-drc`` was
not yet part of that run, and ran on its own as above.

The staging order's age pairs
-----------------------------

For every pair of threads (i, j), i < j, the engine keeps one bit that
says whether i's decision came before j's, and among frames for one
window on one port the first decided is staged first ("Morioka-IRT
interface", two frames for one window on one port). The bit is set when
j decides and cleared when i decides. With the condition inverted
(``if (!(op_decided[j]))`` in ``engine_pipeline``), any decision sets
every pair whose higher thread did not decide, so the lower thread goes
first. Threads are taken lowest first, and in every bench run the frame
decided first also held the lower thread, so the order came out right.

The cases bench's ``first_decided`` run builds the missing order. Every
port gets windows 0x61, 0x62 and 0x63 (timer 9,000 to 12,000 of a
20,000-count cycle), and in each cycle frames A and B from two other
ports wait for 0x63 on one egress port. Both are decided while 0x63 is
still the port's third window, which is not offered for staging, so the
staging order alone decides which leaves first. Non-IRT frames, dropped
for want of a default egress, hold the threads below A while A starts.
Those on B's thread and above end before B starts and those below it
outlast B's decision, so B, decided about 12 us after A, takes a lower
thread than A. The run covers each egress port,
with A and B on threads 1 and 0, 2 and 0, 2 and 1, and 3 and 0, and
fails its set-up when a filler ends too early. It checks at the pins
that A leaves within the window-start bound and B whole inside the
window behind A, and reads ``PORT_TX_FRAMES`` and ``STAT_FREE_THREADS``.
The thread numbers were confirmed once with a probe inside the chip,
which is not kept: they cannot be seen at the pins, so a change to the
order in which threads are taken would leave the run passing on good
RTL and blind to this fault.

.. list-table:: ``first_decided``, the RTL of release 3.3 against it with the inverted condition
   :header-rows: 1

   * - Check (egress port 3, A on thread 1, B on thread 0)
     - Release 3.3
     - Inverted condition
   * - A leaves first, at the window start
     - pass, ``tx_en`` 80.1 ns after the start (bound 182.5 ns)
     - fail, 6,800.1 ns after the start
   * - B whole inside the window, behind A
     - pass, A at timer 9,010.7 to 9,778.7, B at 9,906.7
     - fail, B at 9,010.7 and A at 9,906.7
   * - ``PORT_TX_FRAMES`` 2, ``STAT_FREE_THREADS`` 12
     - pass
     - pass

With the inverted condition both order checks fail in each of the four
passes (8 failing checks), in the simulator and in a Verilator build of
the bench, and all 18 earlier runs of the cases bench still pass. On
the RTL ``make cases`` passes all 20 runs (277 checks) in 3 minutes 35
seconds beside other runs, and sign-off's coverage check, which runs
the cases bench in Verilator, passed with ``first_decided`` in it. The
sign-off mutant check draws its own mutants, and this change is not
among them: a CI trial on a clean clone of commit 9ad6ef9, with the new
run, caught 26 of 30 and 18 of 20 in control logic with the cases bench,
the same survivors as before, and passed 7 of 7 checks in 45 minutes 48
seconds beside a DRC run.
