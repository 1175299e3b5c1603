Closing timing at 6.0 ns on the frozen outline
==============================================

Release 2.0 signs the chip off at a core period of 6.0 ns (166.67 MHz) on
release 1.2's die, pad ring, floorplan and RTL. This record covers the
layouts that got there, each run in the development build, from A to
the kept run H. The RTL did not change: every class of path closed in
the layout, and the cost went into area, which the flow then recovered
elsewhere.

Starting point
--------------

Run A is release 1.2 with ``clk_core`` at 6.0 ns in func and bist and the
crossing bounds at one core period, 6.0 ns (commit b003464 and
``constraints/crossings.sdc`` as at 0a503ae). Synthesis against 6.0 ns
gave 55,684 cells and 928,857 um2, against release 1.2's 55,346 and
927,920 um2 at 7.5 ns. The failing endpoints by class, in func at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the clock tree, before repair
   * - Bank and descriptor SRAM reads (``read_register``)
     - 1,024, worst -0.46 ns
     - 0
   * - Phase table reads (``u_schedule.table_entry``)
     - 192, worst -0.44 ns
     - 0
   * - Lookup and buffer, behind their SRAM reads
     - 192, worst -0.30 ns
     - 0
   * - Engine pipeline (``stage_allowed``, ``read_bits``)
     - 0
     - 22, worst -0.22 ns
   * - Scheduler (``event_flag``)
     - 0
     - 2, worst -0.02 ns
   * - Port receive and transmit, recovery of the core reset
     - 0
     - 28, worst -0.10 ns
   * - Schedule, lookup logic, time base, ring crossing, gap-rule product
     - 0
     - 0

The repair behind the tree closed all of them (+0.03 ns), and global
routing read -0.16 ns, which its repair took back to +0.12 ns. Run A was
not routed. The SRAM reads and the gap between the flow's timing and
sign-off's were the two causes to work on.

SRAM reads
----------

A bank read at the slow corner is 5.44 ns from ``A_CLK`` to ``A_DOUT``,
then the wrapper's ``test_mode`` gate and the scan flop's 0.39 ns of
setup. With 0.225 ns of uncertainty, 6.0 ns leaves nothing without the
early SRAM clock. The inputs do not bound the lead: at a lead of 0.6 ns
the worst SRAM input pin of any macro had +3.08 ns of setup slack at
6.0 ns (``A_BIST_DIN`` of bank 4, run A after repair). The lead was raised
from 0.6 to 1.0 ns (``sram_clock_lead``). The taps of the standing tree
then bound it instead: in run E the leads are 0.66 to 0.77 ns for the
banks and the descriptor SRAM, 1.09 ns for the lookup table and 0.52 and
0.55 ns for the phase tables. At sign-off the bank reads keep +0.67 ns
and the phase tables +0.37 ns, so no read moved into a second cycle and
no multicycle path was needed.

The flow's timing against sign-off's
------------------------------------

Release 1.2's ECO read +1.07 ns on its extracted wires, where sign-off
read +0.682 ns. Sign-off extracts with the same rules file and scales the
wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
the ``C_UNIT`` of its SPEF files states. The routed stages now read the
extraction scaled the same way (``read_corner_spefs`` in
``flow/setup.tcl``), and the ECO repairs setup on it by sizing and
buffering only, before hold, so that no other cell moves. Run B (commit
0a503ae) shows the effect:

.. list-table::
   :header-rows: 1

   * - Run B
     - Setup
     - Hold
   * - Routed and extracted, scaled
     - -0.09 ns (TNS -0.30 ns)
     - +0.01 ns
   * - After the ECO, the flow's reading
     - +0.05 ns
     - +0.15 ns
   * - Sign-off, ``--only timing``
     - +0.066 ns
     - +0.144 ns

The flow now foretells sign-off to about 0.1 ns, where it was 0.39 ns
optimistic. All eight timing checks passed at 6.0 ns, but utilization
was 56.21%.

Area
----

Runs C to E paid for the repair with area taken elsewhere:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed cell area and SRAMs
     - Utilization
   * - B
     - scaled parasitics, ECO setup repair, SRAM lead 1.0 ns, hold margin
       0.05 ns before routing
     - 2,223,714 um2
     - 56.21%
   * - C
     - clock tree leaves of 90 um, no hold margin before routing, ECO
       hold margin 0.1 ns, ECO transition limit 1.07 ns
     - 2,218,555 um2
     - 56.082%
   * - D
     - ECO transition limit 1.15 ns on sign-off's capacitance, and an
       area recovery pass (``repair_timing -recover_power`` at 0.4 ns),
       which changed no cell and was taken out
     - 2,216,984 um2
     - 56.04%
   * - E
     - synthesis at high effort, spare cells (counted apart)
     - 2,216,710 um2, of which 5,690 um2 are the 448 spare cells and
       their ties
     - 55.892%

The clock tree builder filled its leaves with 3 or 4 registers at 60 um
at 6.0 ns, where most held 6 or 7 at 7.5 ns, for 3,411 buffers against
2,824. At 90 um it built 2,604, and insertion stays at 3.263 ns against
3.5 ns. Hold had been padded to 0.1 ns ahead of routing and to 0.15 ns in
the ECO. With the fast corner's capacitance now sign-off's, the ECO's
reading and sign-off's hold agree (run B), so the padding ahead of routing
was dropped and the ECO pads to 0.1 ns. The transition limit is described
in "Morioka-IRT specification", Transition limits. Synthesis at high
effort builds at medium too and keeps the better, and gave 54,049 cells
and 918,601 um2 against 55,684 and 928,857 um2, with its own estimate of
the clock miss at 0.11 ns against 0.15 ns.

Run E and the record run
------------------------

Sign-off timing of run E at commit b203bcb (``signoff run
signoff/morioka_irt.toml --only timing``) gave setup +0.164 ns and hold
+0.108 ns over every mode and corner. The first record run on it (``make
signoff SIGNOFF_FLAGS=--record`` at commit 550d2f5) failed three items,
each with a cause of its own:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 530 s
           fail period/clk_core: the workload test=workload runs clk_core at 7.5 ns, and the mode func signs it off at 6 ns; pass the bench that period in power.workload
   FAIL  drc          3 of 4 items passed, 2048 s
           fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   FAIL: core data slew in func 1.224 ns, limit 1.2

* Power. The chip bench runs at ``design.json``'s 7.5 ns, and sign-off
  wants the workload at the signed-off period. The sign-off configuration
  now names ``test=workload +period_ns=6.0`` as the workload, and the IR
  check, which reads that power, followed.
* Metal2 density. Two 800 um windows over the middle band, from (800,
  800) and (800, 1200) um, held 24.66% and 24.84% of Metal2 against 25%.
  Metal2 fill keeps 1 um from every transistor, so over the logic it fits
  only between the router's wires and over filler cells, and the 6.0 ns
  routing left less room there. The fill's Metal2 squares went from 4.0
  to 4.1 um and its leftover pieces from at most 4.58 um to at most
  9.58 um (``flow/fill.py``). Measured on the windows that the deck steps
  (400 um apart), the lowest are now 25.21% and 25.32%.
* Core data transition. ``rebuffer2691/A``, at the end of 1 mm of wire
  from an ``inv_2``, read 1.12 ns in the ECO's timing with sign-off's
  capacitance, under its limit of 1.15 ns, and 1.224 ns in sign-off's
  timing. The ECO's limit went back to 1.07 ns. Run it last, though, and
  its buffers left the flow's hold at +0.05 ns, so the ECO now repairs
  transitions first, then setup, then hold (``flow/eco.tcl``).

A trial that also gave the ``clk_rmii`` trees leaves of 60 um, for their
spread below, made it larger (1.82 to 2.49 ns against 1.84 to 2.48 ns)
and left the flow's hold at +0.06 ns, and was dropped.

The kept layout
---------------

Run H, at commit 9cf19d3, is run E with the ECO in its new order and the
new fill. Sign-off timing (``--only timing``): setup +0.181 ns and hold
+0.108 ns over every mode and corner. Its record run and the release run
are in the run record "Release 2.0". Worst setup by class in func at the
slow corner, on sign-off's slow parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup
   * - Scheduler
     - +0.18 ns
   * - Engine pipeline
     - +0.19 ns
   * - Phase table reads
     - +0.37 ns
   * - Port transmit
     - +0.38 ns
   * - Ring crossing into the core, bound of 6.0 ns
     - +0.39 ns
   * - Schedule
     - +0.39 ns
   * - Lookup
     - +0.52 ns
   * - Port receive
     - +0.61 ns
   * - Gap-rule product (``head_need``)
     - +0.67 ns
   * - Bank and descriptor SRAM reads
     - +0.67 ns
   * - Time base
     - +0.84 ns

Against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 7.5 ns
     - Run H at 6.0 ns
   * - Cells and area after synthesis
     - 55,346, 927,920 um2
     - 54,049, 918,601 um2
   * - Placed design area (``4_place.odb``), SRAMs included
     - 2,171,341 um2
     - 2,171,372 um2, spares included
   * - Utilization, routed
     - 55.940%
     - 55.944%
   * - Setup, sign-off
     - +0.682 ns
     - +0.181 ns
   * - Hold, sign-off
     - +0.108 ns
     - +0.108 ns
   * - Hold buffers
     - 1.263%
     - 1.288%
   * - Core data transition, sign-off's extraction
     - 1.404 ns (limit 1.5 ns)
     - 1.122 ns (limit 1.2 ns)

What was not done
-----------------

No RTL changed, so no unit bench changed. The floorplan items that the
job allowed for (one compact region for the scheduler, contexts and
pipeline, read registers at their macros, port transmit between its port
and the buffers) were not needed, since each class closed with the
floorplan of release 1.1, and they were not tried. The SRAM lead stops
where the standing tree has taps. A lead that reached 1.0 ns everywhere
would need taps of its own, and the reads already keep +0.37 ns. The
band's outer 100 um of rows still hold only fill, as the specification
explains ("Where the units landed").
