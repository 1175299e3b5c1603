The byte-time register in the layout, and the room left in the outline
======================================================================

Release 1.2 adds the ring register ``BYTE_TIME`` and takes the non-IRT gap
rule as ``BYTE_TIME`` (B + 24) + 32 core cycles ("Morioka-IRT interface",
Byte time). This record covers the layouts of that change, each run from
synthesis in the development build with release 1.1's floorplan, port
regions and flow, and the three forms of the product that we tried. The
layout that we kept is that of commit a787bc1, whose RTL is release 1.2's.

Cost in cells
-------------

The kept form registers the byte time once at the engine pipeline and
forms ``head_byte_time`` x (B + 24) + 32 for each of the four queue
heads. Against release 1.1 (the development build of bd1fbc4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Release 1.2
     - Change
   * - Synthesis, standard cells
     - 54,902, 923,205 um2
     - 55,346, 927,920 um2
     - +444 cells, +4,715 um2
   * - Synthesis, registers
     - 10,773
     - 10,783
     - +10: the eight of ``byte_time`` and ``head_byte_time``, and two
       bits of ``r_same_place`` that synthesis merged with equal
       registers in release 1.1
   * - Placed (``4_place.odb``), functional cells
     - 63,138, 1,132,621 um2
     - 64,084, 1,141,528 um2
     - +946 cells, +8,907 um2
   * - Routed (``9_eco.odb``), functional cells
     - 66,786, 1,182,114 um2
     - 67,182, 1,183,038 um2
     - +396 cells, +924 um2
   * - Utilization, routed
     - 55.915%
     - 55.938%
     - +0.023 points

The combinational cells behind the four ``head_need`` registers grew from
435 cells and 4,254 um2 (the fixed 11 (B + 24) + 32) to 869 cells and
8,062 um2. The repair's share moves from run to run by a few
thousand um2, which is why the routed change is smaller than the
synthesized one here and larger in the runs below.

Three forms of the product
--------------------------

In the first layout the product's path had +1.26 ns of setup slack at
sign-off, with 5.43 ns of logic after synthesis: the one ``head_byte_time``
register feeds the partial products of all four ports, through a chain
of buffers that took 1.46 ns in the layout, ahead of an array
multiplier. At 6.0 ns that path would miss by about 0.24 ns, so we
tried two faster forms (logic depth from ``head_byte_time`` or
``queue_bytes`` to ``head_need`` at the slow corner without wires, from
the synthesized netlist):

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesized cells
     - Logic depth
     - Routed utilization
   * - A (kept): one byte-time register, ``*`` on (B + 24)
     - 927,920 um2
     - 5.43 ns
     - 55.938%
   * - B: byte time registered for each port, 24 x byte time + 32 taken
       a cycle ahead, five rows added
     - 930,735 um2
     - 4.01 ns
     - 56.086%
   * - C: byte time registered for each port, ``*`` on (B + 24)
     - 927,201 um2
     - 4.34 ns
     - 56.153%

Form B had +1.83 ns at sign-off on the product's path and +0.825 ns of
setup overall (run t2 below), but both faster forms came out over the
56% of the frozen outline. Release 1.1 left 3,367 um2 of cells under 56%,
and the run-to-run spread of the repairs is of the same size, so we tried
flow changes that would give area back before giving up on them. Each was
run from synthesis, to the ECO, in a build of its own:

.. list-table::
   :header-rows: 1

   * - Form and flow change
     - Placed
     - Routed
     - The flow's setup slack after the ECO
   * - B, release 1.1's flow
     - 54.873%
     - 56.086%
     - +1.19 ns
   * - B, synthesis buffers removed before placement
     - 54.979%
     - 56.228%
     - +1.21 ns
   * - B, the timing-driven placement keeps none of its repairs
     - 55.544%
     - 56.385%
     - +1.20 ns
   * - C, release 1.1's flow
     - 54.845%
     - 56.153%
     - +1.28 ns
   * - C, setup repair behind the trees on failing paths only
     - 
     - 56.281%
     - +0.98 ns
   * - B, the same
     - 
     - 56.183%
     - +0.73 ns
   * - C, SRAM clock lead 0.9 ns in place of 0.6 ns
     - 
     - 56.158% at global route
     - 
   * - C, slack above the target given back for area
     - 54.817%
     - 55.968%
     - +0.57 ns
   * - B, the same
     - 54.879%
     - 56.045%
     - +0.52 ns
   * - C, the same, with the repair behind the trees aiming at 1.2 ns
     - 54.817%
     - 56.015%
     - +1.12 ns
   * - B, the same
     - 54.879%
     - 56.167%
     - +1.10 ns

Removing the synthesis buffers, or the placement's own repairs, left the
repair after placement to buffer the same nets from scratch, and it used
more cells (7,196 buffers in 2,561 nets in the second case). Repairing
only failing paths behind the trees gave up the area-recovering part of
the global sizing. The SRAM inputs hold 85% of the hold cells (952 of
1,181 cells and 12,871 of 15,172 um2 in release 1.1), but the taps of the
clock tree gave leads of 0.65 to 0.92 ns for a target of 0.9 ns, and the
hold repair placed as many cells as before (866 against 828). Giving slack
back for area saved about 0.19 points at the repair behind the trees,
but with its target at the flow's 0.05 ns it also gave back the setup
slack (+0.57 ns in the flow's own figure, about +0.2 to +0.4 ns at
sign-off), and with the target at 1.2 ns the area came back too.

None of these changes is in the flow, and the kept layout uses release
1.1's flow unchanged. The product's path is not on the engine's critical
paths at 7.5 ns (the worst of those has +0.68 ns, the product +1.26 ns),
and "Morioka-IRT specification", For the 6.0 ns grade, lists it.

Timing at sign-off
------------------

``signoff run ... --only slack,clocks,electrical`` on the development
build, run t1 for the kept layout and t2 for form B. Release 1.1 is its
record run at bd1fbc4.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Form A (kept), t1
     - Form B, t2
   * - Setup, func and bist, slow
     - +0.848 ns
     - +0.682 ns
     - +0.825 ns
   * - Hold, worst of every mode, fast
     - +0.121 ns (capture)
     - +0.108 ns (capture)
     - +0.126 ns (capture)
   * - Setup, capture, slow
     - +8.711 ns
     - +13.976 ns
     - +15.851 ns
   * - Setup, shift, slow
     - +3.521 ns
     - +3.328 ns
     - +3.425 ns
   * - Product's path (``head_need``)
     - 
     - +1.26 ns
     - +1.83 ns

The worst setup path is the one of release 1.1's kind, from the
scheduler's one-hot choice through the context multiplexer to the
pipeline's decision registers, and ends at ``r_profinet``:

::

   choice[88]/Q            0.338   3.049
   rebuffer3013/Y inv_1    0.424   3.697   6 loads, 62 fF
   _074739_/X or2_2        0.620   5.361   103 fF
   _074741_/X buf_1        0.720   6.413   4 loads, 125 fF
   _080002_/Y a22oi_1      1.149   7.562   97 fF, 0.98 ns edge
   r_profinet/D                    8.911   slack +0.682

In release 1.1 this endpoint had +1.07 ns. The loss is in two long nets
that the same kind of small driver now feeds, 125 fF behind a ``buf_1``
and 97 fF behind an ``a22oi_1``. The flow's own extraction reads this
path 0.39 ns better than sign-off, so its repairs at global route (to
1.2 ns) and in the ECO left it alone. The placement moved because the
engine pipeline gained the product's cells: the same path in form B,
with other cells nearby, ended at +0.825 ns. The loss of 0.013 ns of hold
is on ``port_ready[2]`` into its synchronizer in capture mode, where every
domain runs on one clock.

What was not run here: the whole sign-off, the project's scripts and the
extra DRC rules on the abandoned layouts; the first two on the kept
layout are in the record run of release 1.2.

The ECO's transition repair and test_mode's nets
------------------------------------------------

``make figures`` on the kept layout failed the core transition limit:

::

   func: 229464 data pins, worst 1.747 ns at _061401_/B1
   FAIL: core data slew in func 1.747 ns, limit 1.5

The pin sits on a net of ``test_mode``'s fan-out, which a setup repair
had rebuffered with an ``inv_1`` driving the select of the ring clock's
test multiplexer and four ``a21oi_2`` gates. The net is constant in every
mode, so the flow's timer gave it no edge (0.05 ns at the pin) and the
ECO's transition repair passed it by, while the figure script, which
reads one mode at a time, gives it the driver's edge. Such a net switches
when the tester changes the mode, and the specification's limit holds
every core net. The ECO now lifts each mode's case analysis on
``test_mode``, ``scan_en`` and ``rst_n`` for its transition repair, and
reads it back from the mode's constraints afterwards (28eca29). The
repair then found 28 violations instead of 31 and inserted 31 buffers
instead of 29, and the worst core data transition fell to 1.234 ns in
every mode. Utilization went from 55.938% to 55.940%. Release 1.1's
layout had no net of that kind over the limit (its worst core data
transition was 1.392 ns).
