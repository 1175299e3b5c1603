Morioka-IRT integration notes
=============================

Morioka-IRT is handed off as a finished, flat chip: one routed level,
``morioka_irt``, with its pad ring, seal ring and fill, 2,776 um on a
side. These notes are for whoever places it on a board or in a package,
times it against its neighbours, or runs it on the tester. The pins, the
register ring and the BIST sequence themselves are specified in
"Morioka-IRT interface".

Power-up and reset
------------------

The chip has a core supply (``VDD``, ``VSS``) and an I/O supply (``IOVDD``,
``IOVSS``), with the pads that "Morioka-IRT specification", Pads, lists and
the voltages of Timing views, below. There is no power-on reset. Every
register is cleared by ``rst_n`` alone, asynchronously, and each clock
domain leaves reset through a two-flop synchronizer of its own, on the
second rising edge of its clock after ``rst_n`` rises. The board brings the
chip up as follows:

#. Ramp both supplies with ``rst_n`` held low. The pad library gives no
   order between the two supplies, and we have checked none. The outputs
   are undefined until both supplies are up and ``rst_n`` has acted.
#. Start the three clocks, and keep ``rst_n`` low while they run for at
   least 300 ns (three ``clk_ring`` periods). That is the width that the
   bench and the four-state reset check use, and a shorter one was not
   simulated.
#. Release ``rst_n``. Its rising edge needs no timing against any clock,
   but every clock must be clean by then, because its first two edges after
   the release take its domain out of reset.
#. Wait for ``STATUS.ready`` before the first table write. The core clears
   the tables and links the free list first, and the ring answers busy
   until then ("Morioka-IRT interface", Resets).

No pin resets one clock domain alone. Two ring registers reset part of the
chip while the rest runs, and their outcomes are in "Morioka-IRT
interface", Resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers reset
     - Released
   * - ``CONTROL.port_reset[N-1]``
     - the RMII side of port N, through that port's own reset synchronizer,
       and the core side of port N as a synchronous clear
     - on the second ``clk_rmii`` edge after the bit is written 0
   * - ``CONTROL.engine_reset``
     - the engine and the buffer free list (``clk_core``)
     - when the bit is written 0 and the free list is linked again

Clocks
------

Each clock comes from the board straight to its pad, with no PLL on the
chip, and the three are asynchronous to each other ("Morioka-IRT
specification", Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Pin
     - Source on the board
     - Rate
   * - ``clk_core``
     - the board's core clock, or the tester's clock in test mode
     - 166.67 MHz or 133.33 MHz by the part's grade, or 125 MHz
   * - ``clk_rmii``
     - the RMII reference clock, which also clocks the four PHYs
     - 50 MHz
   * - ``clk_ring``
     - the ring master, which also drives ``ring_in`` and ``ring_frame``
     - 10 MHz

The RMII and ring timing below is taken against each clock at the chip's
own pad. Any skew on the board between the PHYs' reference clock and
``clk_rmii`` at the chip, or between the ring master's clock and
``clk_ring``, must therefore come out of the board's share of the budget.

Core clock configuration
------------------------

The chip works at any core clock from 125 MHz (8.0 ns) to 166.67 MHz
(6.0 ns), provided that three ring registers match the clock:
``TIME_INC`` is the period in 1/256 ns, ``CYCLE_LENGTH`` the IRT cycle in
core cycles, and ``BYTE_TIME`` the wire's byte time of 80 ns in core
cycles, rounded up ("Morioka-IRT interface", Registers and Byte time).
Their reset values are those of 133.33 MHz. At another clock the
controller writes all three once ``STATUS.ready`` is set and before
traffic, and holds the ports in reset through ``CONTROL`` meanwhile if
frames may already arrive. Until then the time base, the IRT cycle and the
gap rule keep the values of 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Core clock
     - Period
     - ``TIME_INC``
     - ``CYCLE_LENGTH`` for 1 ms
     - Longest ``CYCLE_LENGTH``
     - ``BYTE_TIME``
     - ``cycle_start_in`` pulse, at least
     - ``sync_out`` pulse, release 2.1 (2.0)
   * - 125 MHz
     - 8.0 ns
     - 2048
     - 125,000
     - 262,127 (2.097 ms)
     - 10
     - 32 ns
     - 80 ns (64 ns)
   * - 133.33 MHz
     - 7.5 ns
     - 1920 (reset)
     - 133,333 (reset), 999.998 us
     - 262,127 (1.966 ms)
     - 11 (reset)
     - 30 ns
     - 75 ns (60 ns)
   * - 166.67 MHz
     - 6.0 ns
     - 1536
     - 166,667, 1,000.002 us
     - 262,127 (1.573 ms)
     - 14
     - 24 ns
     - 60 ns (48 ns)

The longest length follows from "Morioka-IRT interface", IRT cycle, which
keeps ``CYCLE_LENGTH`` plus ``CYCLE_TOLERANCE`` below 262,144 counts, so
that a late pulse cannot lengthen a cycle past what the timer counts. The
table takes the reset tolerance of 16 counts, which gives 262,143 - 16 =
262,127, and each count more of tolerance takes one off. The tolerance is
in core cycles as well: 16 counts are 128 ns at 125 MHz, 120 ns at
133.33 MHz and 96 ns at 166.67 MHz.

The pulse widths are those of "Morioka-IRT interface", Pins and IRT
cycle: ``cycle_start_in`` at least four core cycles wide, and ``sync_out``
high for ten (release 2.1) or eight (release 2.0 and earlier). A board
meant for every clock in the range therefore drives ``cycle_start_in``
pulses of at least 32 ns and accepts a ``sync_out`` pulse as short as
60 ns from release 2.1, and 48 ns from release 2.0. The BIST sequence of "BIST on the
tester" serves the whole range too: at 125 MHz BIST and the table clear
take about 43.2 us of the 49.8 us that its step 4 leaves them.

Release 2.0's timing is signed off at 6.0 ns (166.67 MHz), in every
mode and corner. The 133.33 MHz and 125 MHz parts are the same layout: a
longer period adds its difference to every setup and recovery check and
moves no hold or removal check, so those parts keep at least 1.5 ns and
2.0 ns more setup slack than the sign-off, but neither period is timed on
its own. The I/O timing and the views below are those of the 6.0 ns
sign-off.

Board loads and I/O timing
--------------------------

The constraints of every functional mode assume the board below
(``constraints/board.sdc``, ``rmii.sdc``, ``ring.sdc`` and
``crossings.sdc``). Every input has a 1 ns transition at its pad. An input
delay is the time from the clock edge at the chip's pad to the data at its
pad, and an output delay is the part of the period that the board keeps
for itself after the chip's output pad.

.. list-table::
   :header-rows: 1

   * - Pins
     - Load
     - Against
     - Board timing assumed
   * - ``portN_rxd[1:0]``, ``portN_crs_dv``, ``portN_rx_er``
     -
     - ``clk_rmii`` rising
     - input delay 2 ns min, 10 ns max
   * - ``portN_txd[1:0]``, ``portN_tx_en``
     - 25 pF
     - ``clk_rmii`` rising
     - output delay 8 ns max and 0 min, so at most 12 ns clock-to-out at
       the pad
   * - ``ring_in``, ``ring_frame``
     -
     - ``clk_ring`` rising
     - input delay 0 to 50 ns
   * - ``ring_out``
     - 10 pF
     - ``clk_ring`` rising
     - output delay 50 ns max and 0 min
   * - ``cycle_start_in``
     -
     - asynchronous
     - a pulse of the width that "Morioka-IRT interface", Pins, gives
   * - ``sync_out``
     - 10 pF
     - asynchronous to the board
     - the pulse of "Morioka-IRT interface", IRT cycle, whose edges leave
       the pad at most 12 ns after the ``clk_core`` edge reaches the
       register that launches them
   * - ``rst_n``
     -
     - asynchronous
     - see Power-up and reset
   * - ``scan_out[7:0]``
     - 10 pF
     - test mode only
     - see Test modes and BIST

Test modes and BIST
-------------------

``test_mode`` and ``scan_en`` select the mode, as the mode table of
"Morioka-IRT specification", Clocks, resets and modes, gives. Both are
static in a mode, and the board ties them low. With ``test_mode`` high the
RMII and ring domains run on ``clk_core``, and the reset synchronizers pass
``rst_n`` from the pad, so the tester drives the reset like any other
input. In capture and shift the tester drives its inputs 5 to 20 ns after
the test clock edge and strobes the outputs 20 ns before the next one
(``constraints/tester.sdc``, and ``scan.sdc`` for the scan pins in shift,
where each chain is timed against its group's clock).

Speed grades
~~~~~~~~~~~~

The 166.67 MHz and 133.33 MHz parts are one die, one netlist and one set
of tester files. Nothing on the chip tells them apart: the grade is what
the tester proves and marks. The only test that runs at the part's own
core clock is the memory BIST, which the tester runs at 6.0 ns for a
166.67 MHz part and at 7.5 ns for a 133.33 MHz part. A part that passes
at 6.0 ns may be sold in either grade. Scan capture runs at 25 MHz and
shift at 100 MHz at the pad, the same for both grades, so the logic gets
no test at speed, and its speed rests on sign-off timing alone (Known
limits).

.. list-table::
   :header-rows: 1

   * - Test
     - ``clk_core`` on the tester
     - Grade
   * - scan shift
     - 10 ns at the pad, four group clocks of 40 ns
     - both
   * - scan capture
     - 40 ns
     - both
   * - memory BIST, "Morioka-IRT interface", BIST on the tester
     - 6.0 ns
     - 166.67 MHz
   * - memory BIST, the same sequence
     - 7.5 ns
     - 133.33 MHz

BIST
~~~~

The memory BIST needs no test mode. The tester starts it and reads the
result through the ring pins alone, in functional mode, as "Morioka-IRT
interface", BIST on the tester, gives step by step, and ``make handoff``
writes that table as ``morioka_irt.bist``. The run passes when ``BIST``
reads done and not failed, and each set bit of ``BIST_RESULT`` names a
failing SRAM ("Morioka-IRT interface", Registers). The project's own BIST
simulation runs the sequence on the routed netlist at both grades' core
clocks, and once with a planted SRAM fault at 6.0 ns (``make bist`` and
``make bist-fault``).

Pinout
------

The pinout is the generated file ``handoff/morioka_irt_pinout.csv``, the
one source of it for the package and the board. The order of the pads on
each side is set in ``flow/settings.tcl``, and "Morioka-IRT
specification", Pads, gives what each side carries.

Hand-off
--------

``make handoff`` writes every view into ``build/handoff/`` from the routed
layout, after the flow has brought that layout up to date. The views of the
layout come from the router, each corner's timing view from a session of
its own, and the rest are copies of what the flow and sign-off already use.

.. list-table::
   :header-rows: 1

   * - File
     - Written from
     - For
   * - ``morioka_irt.gds``
     - copy of the final GDS (the kit's cells merged, seal ring, Activ,
       GatPoly and metal fill)
     - mask data, and DRC and LVS of the whole chip
   * - ``morioka_irt.lef``
     - abstract of the routed database
     - package and board planning with the chip as one block
   * - ``morioka_irt_slow.lib``, ``morioka_irt_typ.lib``,
       ``morioka_irt_fast.lib``
     - timing model of the routed chip with its extracted parasitics, one
       corner each, functional mode, the pad supplies at the corner's I/O
       voltage
     - timing of the RMII ports, the ring and the cycle pins against the
       parts around the chip
   * - ``morioka_irt.v``
     - netlist of the routed database, without bond pads, corner cells and
       filler cells
     - netlist simulation and static timing of the chip itself
   * - ``morioka_irt.spef``
     - copy of the extracted parasitics of the routed chip
     - static timing with ``morioka_irt.v``
   * - ``morioka_irt_func.sdc``, ``_bist.sdc``, ``_capture.sdc``,
       ``_shift.sdc``
     - the constraints of each mode as the router holds them, with the
       clocks propagated through the built trees
     - static timing with ``morioka_irt.v`` and the SPEF
   * - ``morioka_irt.chains``
     - copy of the chain description read back from the placed database
     - scan patterns and the tester
   * - ``morioka_irt.bist``
     - the table "BIST on the tester" in "Morioka-IRT interface", checked
       and turned into a plain file
     - the tester's BIST run
   * - ``morioka_irt.spares``
     - list of the spare cells and their tie cells, with cell, place,
       group and whether each is used, from the routed DEF
       (``flow/spares_list.py``)
     - metal-only changes

Every file must exist and be non-empty, or ``make handoff`` fails. The
scan and BIST simulations (``make scan``, ``make bist``) read the chain
description and the BIST sequence from ``build/handoff/``, so the files
handed off are the ones that they prove.

The pinout ``morioka_irt_pinout.csv`` (pad numbers, bond-pad centres, pad
cells and supply domains) is written by ``make pinout`` from the routed DEF,
and ``make check-pinout`` holds it to the pad order and the pins of
"Morioka-IRT interface".

The LEF, the three Liberty views, the four SDC files, the chain
description, the BIST sequence, the pinout and the spare list are also
committed in ``handoff/``, release 3.0's. An earlier release's views are
in its own commit. Each begins with a comment line that names the script and
the make target that wrote it, and none holds a date, a path or a tool
version, so two builds of one layout give the same files. ``make signoff``
runs ``make handoff`` first, and sign-off's ``rebuilt`` check then holds
every committed view equal to the built one (Liberty figures within 1% or
0.5 ps). A change that moves a view must therefore commit the new view,
copied from ``build/handoff/``, with it. The netlist, the SPEF and the GDS
stay build outputs.

Timing views
------------

The corners are the kit's own:

.. list-table::
   :header-rows: 1

   * - View
     - Core cells and SRAMs
     - Pads
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V I/O
   * - typ
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V I/O
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V core, 3.6 V I/O

Each view is written from ``constraints/func.sdc`` with the clocks
propagated, so its arcs carry the insertion delay of the chip's own trees
and its checks at the inputs hold the chip's 5% on-chip variation. The
clock-to-output arcs carry no derate. A top that applies the chip's own
derates (late 1.05, early 0.95, on cell and net delays) therefore gets the
chip's flat timing back. We compared the two on the RMII and ring ports
of release 1.1 at the slow and fast corners, with ``constraints/func.sdc``
applied both to the views in a top of their own and to the routed chip with
its SPEF. The views' setup slacks came out up to 4 ps larger than the flat
ones on the inputs and up to 7 ps smaller on the outputs, and every hold
slack agreed within 1 ps. The views of release 1.0 gave the same agreement
in the same comparison.

The timing-model writer gives every supply the core voltage and relates
no pin to a supply, so ``flow/handoff_timing.tcl`` corrects the view it has
written. ``IOVDD`` and ``IOVSS`` take the voltages of the corner's pad
library (the I/O column above), and each of the 55 signal pins gets
``related_power_pin`` ``IOVDD`` and ``related_ground_pin`` ``IOVSS``, the
supplies of the pad pin that it is bonded to. ``VDD`` and ``VSS`` keep the
core voltage. The script stops with an error, and writes no view, if a port
is bonded to no pad pin with supplies in that library or if a voltage or a
pin was not found in the written view.

The views keep every arc of functional mode, but some of the chip's
constraints have no place in them. The per-mode SDC files keep all of it,
and a run with the netlist and SPEF is the full check.

.. list-table::
   :header-rows: 1

   * - Left out of the views
     - What a top that uses them sees
     - What it must add
   * - path exceptions with ``-to`` or ``-through``, such as the 12 ns
       bound on ``sync_out`` and ``scan_out``
     - these outputs as ordinary outputs of the clock that launches them
     - the bound of ``constraints/crossings.sdc``
   * - the asynchronous nature of ``rst_n`` and ``cycle_start_in``
     - setup and hold checks against the clocks of their synchronizers
       (``rst_n`` against all three)
     - a false path, or the 6.0 ns bound from the pad of
       ``constraints/crossings.sdc``
   * - the relation between the clocks
     - three unrelated clock pins
     - the three clocks declared asynchronous
   * - the test modes
     - no arcs on ``test_mode`` and ``scan_en``, which are held at 0, and
       ``scan_in`` and ``scan_out`` timed as in functional mode
     - the capture and shift SDC files with the netlist and SPEF (the bist
       mode has the constraints of func, so its view is the func view)
   * - the board loads
     - the pad cells' own limits on the outputs (``max_capacitance`` of 2.1
       to 9.7 pF by corner and pad, ``max_transition`` 1.2 ns), which the
       25 pF and 10 pF loads exceed, while the delay tables reach 30 pF on
       the RMII pads and 15 pF on the others
     - a waiver of those limits, as sign-off has for the pads' board-side
       pins
   * - power
     - no internal or leakage power
     - power from the netlist and SPEF

Layout view
-----------

The LEF gives the die outline, obstructions on every metal from Metal1 to
TopMetal2, and the chip's 59 pins. The 55 signal pins lie on Metal5 inside
their 70 um bond pads, since the flow moves them down to the top routing
layer so that no signal pin sits above it. The four supplies (``VDD``,
``VSS``, ``IOVDD`` and ``IOVSS``) are on TopMetal2, one shape per supply
pad. The bond openings themselves are only in the GDS.

Netlist and parasitics
----------------------

The netlist is the routed netlist that our scan and BIST simulations run,
which leaves out the bond pads. The SPEF comes from the router's own
extraction and still names each bond pad on the net of its port. A timer
warns about those pins (165 warnings in OpenSTA) and drops their small
share of each port net, which lies on the board side of the pad cell.

Scan on the tester
------------------

The chip has eight scan chains in four groups, chains 2g and 2g+1 in
group g, and ``clk_core`` is the test clock. In test mode the RMII and ring
domains run on ``clk_core`` too, and a two-bit phase counter on the
ungated ``clk_core`` opens the group gates in turn, so every rising edge
of ``clk_core`` clocks exactly one group. ``clk_rmii`` and ``clk_ring`` are
not used and can be held low. The SRAMs stay disabled in test mode, so a
pattern never reads or writes an array. The chain description
``morioka_irt.chains`` gives each chain's group, length and cells from
scan-in to scan-out, its scan-in and scan-out ports, and the pad instance
and pin that carry each port (``u_pad_scan_in5/pad`` for ``scan_in[5]``).

Entering test mode
~~~~~~~~~~~~~~~~~~

With ``clk_core`` and ``rst_n`` low, the tester drives ``test_mode`` and
``scan_en`` high and the functional inputs low. ``rst_n`` stays low for at
least 30 ns and rises at least 20 ns before the first rising edge of
``clk_core``. In test mode every reset synchronizer passes ``rst_n`` from
the pad, so every scan flop resets to 0 and the first unload is known. The
phase counter is cleared from the pad as well, and the first edge after
the release clocks group 0. ``test_mode`` must be high before ``rst_n``
rises, because otherwise the counter has already been stepping in
functional mode and the group of the first edge is unknown. ``rst_n`` then
stays high for the whole test, since in test mode it reaches every
register without a synchronizer.

Group clocks
~~~~~~~~~~~~

The counter steps at every rising edge of ``clk_core``, and the latch in
each group gate takes its enable while ``clk_core`` is low. The gate of
group g therefore passes the pulse that follows the counter's step to g,
and pulse n after the reset (counting from 0) clocks group n mod 4. A
group's clock is high while ``clk_core`` is high in that pulse. The gating
is the same in shift and in capture.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk_core`` at the pad
     - Each group
   * - shift
     - 1
     - 10 ns period (100 MHz), high for 5 ns
     - one pulse in 40 ns (25 MHz), 10 ns after the group before
   * - capture
     - 0
     - four pulses of a 40 ns period, high for 20 ns
     - one pulse, in the order 0 to 3

Shift
~~~~~

Each group shifts at 25 MHz, so the chip takes one bit per chain, eight
in all, every 40 ns. A load takes four pulses per flop of the longest
chain, which is 5,840 pulses (58.4 us) for the 1,460 flops of chains 4
and 5, and it unloads the previous pattern at the same time. The tester
changes the ``scan_in`` pins of a group between 5 and 20 ns after that
group's edge, so each pin is stable from 20 ns before to 5 ns after every
edge of its group. It strobes the ``scan_out`` pins of a group 20 ns after
that group's edge, 20 ns before the next one. Within the 40 ns period,
counted from the edge of group 0, this gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - ``clk_core`` rises and falls
     - ``scan_in`` changes
     - ``scan_out`` strobed
   * - 0
     - 0, 1
     - 0 and 5 ns
     - 5 to 20 ns
     - 20 ns
   * - 1
     - 2, 3
     - 10 and 15 ns
     - 15 to 30 ns
     - 30 ns
   * - 2
     - 4, 5
     - 20 and 25 ns
     - 25 to 40 ns
     - 0 ns of the next period
   * - 3
     - 6, 7
     - 30 and 35 ns
     - 35 ns to 10 ns of the next period
     - 10 ns of the next period

Bit 0 of a chain is the flop that its scan-in pad drives, which from
release 2.0 can lie up to 1.7 mm from the pad, so the first bit shifted
in ends in the last flop, and the first bit strobed after a capture comes
from the last flop. A shorter chain takes as many padding
bits first as it is short of 1,460. These windows are the tester's budget
in the shift constraints (5 to 20 ns on the inputs, 20 ns on the
outputs), which sign-off times at every corner.

Capture
~~~~~~~

A pattern has four capture pulses, one per group in the order 0 to 3,
as "Clocks, resets and modes" in "Morioka-IRT specification" explains.
``scan_en`` falls 10 ns after the last shift edge, and the first capture
pulse rises 30 ns later, 40 ns after that shift edge. The pulses follow at
40 ns, and ``scan_en`` rises with the fall of the fourth, 20 ns before the
first shift edge of the next load. The counter is then back at group 0,
so every load starts with group 0 as the first one did. In capture the
tester changes the functional inputs between 5 and 20 ns after each
``clk_core`` edge and strobes the outputs 20 ns before the next, as the
capture constraints give.

How the simulation shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan simulation (``make scan``) drives the netlist with this protocol,
reading the groups, ports and pads of every chain from the chain
description in ``build/handoff/``. It loads, captures and unloads two
patterns, counts the pulses at each of the twelve group gates at every
edge, checks at every edge that each chain's pads carry its ports, and
compares ``scan_out`` of every chain at every falling edge of
``clk_core``, which is 5, 15, 25 and 35 ns after each edge of its group
and so on both sides of the strobe. Each ``scan_in`` pin is driven to a
random value 5 ns after its group's edge and to the next bit 15 ns after
it, so a chain that shifted at another group's edge would take the random
value. The simulation runs with zero delay, so it shows the order of the
edges and the windows against them, and the constraints give the times.
On the routed netlist of release 1.2, ``make scan
SCAN_NETLIST=build/pnr/morioka_irt.routed.v`` printed:

.. code-block:: text

   shift: clk_core 10 ns, high 5 ns; capture: 40 ns, high 20 ns
   capture 1: four pulses, 0 slot errors
   capture 2: four pulses, 0 slot errors
   199944 scan_out bits compared, 0 mismatches, 0 slot errors, 0 edges with an SRAM enabled, 0 pad errors
   SCAN PASS

The same simulation fails when the chain description puts chain 5 in
group 3 or gives it the scan-in pad of chain 4, and when one flop of
chain 5 loses its scan input (run record "Tester files and our own
checks as sign-off faults").

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Where it matters
   * - Timing is signed off at 6.0 ns (166.67 MHz). The 7.5 ns and
       8.0 ns parts rest on it, with at least 1.5 ns and 2.0 ns more setup
       slack, and are not timed on their own. The views' minimum period
       of ``clk_core`` (5.64 ns at the slow corner) does not make a
       faster clock safe.
     - the board's core clock, which must not be faster than 166.67 MHz,
       and a top that times the chip from the views
   * - The logic has no test at speed: scan capture runs at 25 MHz for
       both grades, and only the memory BIST runs at the part's core
       clock. A part's grade rests on BIST at that clock and on sign-off
       timing (Speed grades).
     - the tester, and the grade a part is sold as
   * - The Liberty views leave out what Timing views lists, and cover
       functional mode only.
     - timing of the chip in a larger design
   * - The kit's extra DRC rules are left out of a release run above
       10,000 cells. They ran in runs of their own on the GDS of releases
       2.0, 2.1 and 3.0 (run records "Release 2.0", "Release 2.1" and
       "Release 3.0").
     - mask data
   * - The kit's deck marks Pad.fR where the bond pads meet their pad
       cells. Those markers were noted and not counted.
     - mask data and assembly
   * - Release 3.0's chip bench catches 24 of the 30 mutants drawn over all
       modules and 17 of the 20 in control logic, short of sign-off's
       release bar of 26 over all modules. Two survivors leave a
       functional clock gate open in every cycle and change power alone,
       and four are gaps of the locked chip bench (run record "Release
       3.0: functional clock gates", Mutants).
     - none at the pins
   * - Shift power is 0.99 of full-load power at 6.0 ns (32.34 mW against
       32.52 mW by ``make shift-power``). A part run at 133.33 MHz draws
       27.0 mW at full load and the same 32.5 mW in shift, 1.20 times
       full load. The supply and the grid are sized for the larger of the
       two at 6.0 ns, which covers it.
     - the tester's supply, which must carry 27 mA in shift at either
       grade
   * - Sign-off's own electrical check holds the core only to the views'
       transition limits, since a limit in the constraints would also
       hold the bond pads of the board-side nets. The core's 1.2 ns and
       0.4 ns limits are checked by ``make core-slew``.
     - none outside the chip
   * - The protocol models' cases M4 and M10 are checked in the lookup's
       unit bench only, and the chip-level M6 sweep cannot show from the
       pins that one of its pairs hit the race (run record "Lookup
       redundancy rules").
     - none at the pins, because the pins cannot time those races

Changes since release 3.3
-------------------------

Release 3.4 mends one case that release 3.3's scan of the phase tables
left, builds the core clock tree from stronger cells, and takes the power
grid's TopVia2 off the supply pad cells' own. It keeps the registers,
their addresses and reset values, the pins and the BIST sequence.
"Morioka-IRT interface", Windows, gives the rules in full.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - the controller's software and the planner
     - A frame for a window behind short windows of its own port, with
       short windows of other ports between them, is staged before its
       window starts and leaves in it, from the shortest window offset,
       when the scan reaches the window in time. The interface now says
       that the bound from the shortest offset does not hold for every
       legal table, and gives a table that misses.
     - keep the entries of any port between a port's fourth coming
       window and a frame's target few where a frame comes at the
       shortest offset, or give it a longer offset
   * - tester
     - a new netlist and chain description (11,573 scan flops on the
       eight chains), since the RTL and the layout changed
     - generate the scan patterns again from the release 3.4 netlist and
       chain description
   * - package and board
     - the GDS leaves out the power grid's TopVia2 on the five VDD pad
       cells' supply rails, which overlapped the pad cells' own; the core
       clock reaches its latest flop 3.096 ns after the pad (release
       3.3: 3.830 ns), and full-load core power is 33.97 mW (32.54 mW)
     - nothing

Changes since release 3.2
-------------------------

Release 3.3 mends two cases that release 3.2's mends left, and keeps the
registers, their addresses and reset values, the pins and the BIST
sequence. "Morioka-IRT interface", Windows and Registers, gives the rules
in full.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - the controller's software and the planner
     - A frame for a window behind a run of short windows far down a
       full phase table is staged before its window starts and leaves in
       it, from the shortest window offset of 1.8 us, since the scan of
       the phase tables starts behind the port's own slots. A waiting
       decision completes at most 8 cycles after the one before it when
       the frames at line rate are sync frames too.
     - nothing
   * - tester
     - a new netlist and chain description, since the RTL adds registers
       (the index of each port's third window, the scan's start) and
       holds the window compares and the context multiplexer still while
       ``scan_en`` is high
     - generate the scan patterns again from the release 3.3 netlist and
       chain description

Holding the window compares and the context multiplexer still in shift
brings shift power back below full-load power, at 0.99 times it; the new
registers add a little to the core power:

.. list-table:: Core power and current, typical corner, 1.2 V
   :header-rows: 1

   * - Grade and load
     - Release 3.3
     - Release 3.2
     - Source
   * - 166.67 MHz, full load (the workload)
     - 32.5 mW, 27.1 mA by sign-off; 36.0 mW, 30.0 mA by ``make shift-power``
     - 32.4 mW, 27.0 mA; 35.9 mW, 29.9 mA
     - sign-off ``power`` less the pads; ``make shift-power``
   * - 166.67 MHz, idle
     - 31.8 mW, 26.5 mA
     - 31.7 mW, 26.4 mA
     - ``make idle-power``
   * - scan shift, 25 MHz a group
     - 35.6 mW, 29.7 mA
     - 36.2 mW, 30.1 mA
     - ``make shift-power``

Release 3.3's figures come from the record run on the layout of commit
6e3f3ae, whose netlist the release build reproduces. The 133.33 MHz grade
was not simulated for release 3.3.

Changes since release 3.1
-------------------------

Release 3.2 mends three rules that release 3.1 broke at the pins, and
keeps the registers, their addresses and reset values, the pins and the
BIST sequence. "Morioka-IRT interface", Windows, gives the rules in full.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - the controller's software and the planner
     - A frame for a window behind a run of short windows, on one port or
       on all four, is staged before its window starts and leaves in it,
       when it is decided early enough for the scan of the phase tables
       to find the window. A frame whose time-out falls at the
       cycle start at which its window opens is dropped there and counted
       once, and no byte of it leaves. A waiting decision completes at
       most 8 cycles after the one before it at line rate on three ports
       too.
     - nothing; windows of any length may stand back to back
   * - tester
     - a new netlist and chain description, since the RTL adds registers
       (the scan of the phase tables with a target window for each port)
     - generate the scan patterns again from the release 3.2 netlist and
       chain description

The scan adds about 3,200 cells, and the core power rises a little. Shift
power is now 1.01 times full-load power, against the specification's
"below full load", which the IR-drop case at 1.25 times the worse of the
two covers:

.. list-table:: Core power and current, typical corner, 1.2 V
   :header-rows: 1

   * - Grade and load
     - Release 3.2
     - Release 3.1
     - Source
   * - 166.67 MHz, full load (the workload)
     - 32.4 mW, 27.0 mA by sign-off; 35.9 mW, 29.9 mA by ``make shift-power``
     - 31.2 mW, 26.0 mA; 34.6 mW, 28.8 mA
     - sign-off ``power`` less the pads; ``make shift-power``
   * - 166.67 MHz, idle
     - 31.7 mW, 26.4 mA
     - 30.5 mW, 25.4 mA
     - ``make idle-power``
   * - scan shift, 25 MHz a group
     - 36.2 mW, 30.1 mA
     - 34.3 mW, 28.6 mA
     - ``make shift-power``

The 133.33 MHz grade was not simulated for releases 3.1 and 3.2.

Changes since release 3.0
-------------------------

Release 3.1 mends the forwarding of release 3.0 where frames were lost or
left late, and keeps its registers, their addresses and reset values, the
pins and the BIST sequence. What changes for the people around the chip
is when frames leave, what four counters count, and the netlist that the
tester's patterns come from. "Morioka-IRT interface" gives every rule
below in full.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - board designer
     - A port with frames waiting sends them exactly 12 byte times apart,
       so it keeps up with a port that receives at line rate. A PHY that
       toggles ``crs_dv`` at a frame's end, as the RMII specification
       allows once carrier is lost, has the frame received whole, and the
       end of every frame reaches the core one ``clk_rmii`` period (20 ns)
       later than before.
     - nothing
   * - the controller's software and the planner
     - A non-IRT frame never starts while a window of its egress port is
       open, and only that port's own windows limit it. An IRT frame must
       start on each egress port within 6.7 us of its own end, counting
       the frames ahead of it in its window. A frame-ID table write may
       wait for one more decision. A ``cycle_start_in`` pulse that is
       both early and late at timer ``CYCLE_LENGTH`` - 1 lengthens the
       cycle as a late pulse.
     - plan windows by that longest offset ("Morioka-IRT interface",
       Windows), and read the counters as the next table gives
   * - tester
     - a new netlist and chain description, since the RTL adds registers
       (a third window slot and a walk for each port, the start cycle of
       each port and others)
     - generate the scan patterns again from the release 3.1 netlist and
       chain description, with the functional gates modelled as for
       release 3.0

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts now
   * - ``STAT_TIMEOUT_DROPS``
     - one for each port on which a frame is dropped after waiting two
       IRT cycles, so a frame timed out on two ports adds 2
   * - ``STAT_NONIRT_DROPS``
     - also stored non-IRT frames given up to make room for arriving
       frames, and frames of any class dropped for want of a thread or a
       chunk
   * - ``STAT_WINDOW_LATENCY``
     - also frames whose first word was still on its way to the staging
       register when the window opened
   * - ``STAT_DECISION_GAP``
     - also decisions whose thread was still waiting to post its request.
       The chip bench's workload reads 7 at 6.0, 7.5 and 8.0 ns, where
       release 3.0 read 4, against the limit of 8
   * - ``PORTN_TX_FRAMES``
     - unchanged: a frame when its first word enters the transmit FIFO,
       so a first word that goes back from the staging register counts
       only when it is staged again and moves

The mends add about 4,000 cells, and the core power moves a little:

.. list-table:: Core power and current, typical corner, 1.2 V
   :header-rows: 1

   * - Grade and load
     - Release 3.1
     - Release 3.0
     - Source
   * - 166.67 MHz, full load (the workload)
     - 31.2 mW, 26.0 mA by sign-off; 34.6 mW, 28.8 mA by ``make shift-power``
     - 29.6 mW, 24.7 mA; 32.5 mW, 27.1 mA
     - sign-off ``power`` less the pads; ``make shift-power``
   * - 166.67 MHz, idle
     - 30.5 mW, 25.4 mA
     - 29.1 mW, 24.2 mA
     - ``make idle-power``
   * - scan shift, 25 MHz a group
     - 34.3 mW, 28.6 mA
     - 32.3 mW, 27.0 mA
     - ``make shift-power``

The 133.33 MHz grade was not simulated for release 3.1 (release 3.0:
27.0 mW at full load).

Changes since release 2.1
-------------------------

Release 3.0 is a full-layer release on release 2.1's die, pad ring,
pinout and outline. The function is release 2.1's: the registers, their
reset values and every pin behave as before, with ``sync_out`` high for
ten core cycles. What changes is the power. The RTL gates the clock of
every group of at least eight registers that loads on an enable (222
gates in front of 8,200 of the 10,789 registers), so a register that
holds its value draws no clock power.

.. list-table:: Core power and current, typical corner, 1.2 V
   :header-rows: 1

   * - Grade and load
     - Release 3.0
     - Release 2.1
     - Source
   * - 166.67 MHz, full load (the workload)
     - 29.6 mW, 24.7 mA by sign-off; 32.5 mW, 27.1 mA by ``make shift-power``
     - 99.4 mW, 82.9 mA; 100.8 mW, 84.0 mA
     - sign-off ``power`` less the pads; ``make shift-power``
   * - 166.67 MHz, idle (no frames, the cycle timer running, the ring quiet)
     - 29.1 mW, 24.2 mA
     - 103.6 mW, 86.4 mA
     - ``make idle-power``
   * - 133.33 MHz, full load
     - 27.0 mW, 22.5 mA by ``make shift-power``
     - 81.4 mW, 67.9 mA (release 2.0)
     - ``make shift-power`` at 7.5 ns
   * - 133.33 MHz, idle
     - about 23 mW, 19 mA, scaled from 166.67 MHz by the clock rate and not
       simulated
     - about 83 mW, 69 mA, scaled the same way
     - ``make idle-power`` at 6.0 ns
   * - scan shift, 25 MHz a group
     - 32.3 mW, 27.0 mA
     - 36.0 mW, 30.0 mA
     - ``make shift-power``

The pads' own supplies are unchanged. Note that idle power is now a
little below full-load power, where release 2.1 drew more at idle.

For the board, nothing changes beyond release 2.1's ten-cycle
``sync_out``.

For the tester, the patterns must be generated again from release 3.0's
netlist and chain description (``handoff/morioka_irt.chains``). Every
functional gate (``sg13g2_slgcp_1``) takes ``scan_en`` on its test
enable, so all of them are open in shift and the chains shift as before,
group by group at 25 MHz. In capture ``scan_en`` is low and each gate
passes the capture pulse only if its functional enable, computed from
the loaded state, is high, so the pattern generator must model the gates
(``GCLK`` is ``CLK`` and the latched ``GATE`` or ``SCE``). In test mode
the SRAM wrappers hold each macro's write data and strobes low, and while
``scan_en`` is high the bank write data, the transmit word and the banks'
read data are held at zero, which keeps shift power below full-load
power. ``sync_extend`` is now an ordinary scan flop on a chain. The BIST
file and its answers are unchanged.

Changes since release 2.0
-------------------------

Release 2.1 is release 2.0's chip with a change of five metal and via
masks: the same die, base layers, cells and places, pad ring, pinout,
scan chains and clock tree. Its one change of function is the length of
the ``sync_out`` pulse.

For the board, ``sync_out`` is high for ten core cycles in place of
eight: 60 ns at 166.67 MHz, 75 ns at 133.33 MHz and 80 ns at 125 MHz. It
rises on the same clock edge as before, at the same delay from the cycle
start, and falls two cycles later. A board made for release 1.x parts,
which expects 60 ns, can therefore take a 166.67 MHz part of release 2.1.
Two cycle starts closer than eleven core cycles give one merged pulse
that ends ten cycles after the later start ("Morioka-IRT interface", IRT
cycle). ``cycle_start_in`` is unchanged.

For the tester, the chain description and the BIST sequence are release
2.0's, and the new flop (``spare_12_21_dfrbp_1``, the RTL's
``sync_extend``) is on no chain. Scan can neither load nor unload it,
and its state after a shift follows the shifted data. It adds the last
two cycles of the pulse, and reaches the scanned registers
``sync_out`` and ``sync_remaining[0]`` only through ``sync_done``, when
the count is zero. Patterns must be generated again from release 2.1's
netlist (``handoff/2.1`` in commit 390b102) with the flop as a non-scan cell of unknown
state: a release 2.0 pattern that captures either register with a zero
count can disagree with the chip. The cost is the faults on the eight
spare cells that the ECO connected (24 pins), which scan does not
reach, against about 244,000 pin connections on the chip's nets. The
memory BIST and its answers are unchanged.

For the mask shop, Metal1, Via1, Metal2, Via2 and Metal3 change, and
every other mask, the front end included, is release 2.0's. The new
wiring lies between (1,405, 1,723) um and (1,650, 1,901) um.
``handoff/2.1/morioka_irt.masks`` in commit 390b102 lists each mask with
its state and changed area.

Changes since release 1.2
-------------------------

Release 2.0 is the same RTL, die, pad ring and pinout as release 1.2,
signed off at 6.0 ns (166.67 MHz) instead of 7.5 ns, with spare cells in
the base layers and the scan chains stitched again so that each ends next
to its scan-out pad. The function, the registers and their reset values,
``morioka_irt.bist`` and ``morioka_irt_pinout.csv`` are unchanged. The
LEF, the three Liberty views, the func and bist SDC files (``clk_core`` at
6.0 ns), the chain description and the new spare list changed with the
layout. The capture and shift SDC files are byte for byte release 1.2's.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - the controller's software
     - nothing
     - write ``TIME_INC``, ``CYCLE_LENGTH`` and ``BYTE_TIME`` for the
       part's clock, as before (Core clock configuration)
   * - tester
     - the order of the flops in every chain and the places of the
       lockup latches. The groups, the chain lengths, the pads, the
       number of lockup latches in each chain and the 5,840 pulses of a
       load are release 1.2's. The speed grade is new
     - load the release 2.0 chain description and generate the scan
       patterns again from it and the release 2.0 netlist. Run BIST at
       the grade's core clock (Speed grades)
   * - board designer
     - the I/O timing figures below, all still inside the board timing
       of Board loads and I/O timing, and the 166.67 MHz grade
     - at 166.67 MHz, drive ``cycle_start_in`` pulses of at least 24 ns
       and accept ``sync_out`` pulses of 48 ns
   * - package, and a top that uses the views
     - the LEF's obstructions and the Liberty figures
     - take the release 2.0 LEF and Liberty views
   * - whoever makes a metal-only change
     - 448 spare cells in 16 groups ("Morioka-IRT specification", Spare
       cells)
     - take their places from ``morioka_irt.spares``

Of the 10,769 scan flops, 9,127 keep their chain and 11 keep both chain
and bit. Each chain now takes its other domains first and ends on its
domain nearest the scan-out pad, so that its last flop lies 344 to
1,108 um from that pad on the placed chip, where release 1.2's chains
ended 1,110 to 2,273 um away. The first flop of chains 0, 4, 5 and 6 lies
1.3 to 1.7 mm from its scan-in pad, with at least 17.7 ns of shift setup
slack on that link (run record "Scan chains that end at their scan-out
pads").

The LEF keeps the 2,776 um outline and its 59 pins. In the slow Liberty
view the minimum period of ``clk_core`` went from 6.43 to 5.64 ns, which
is the model's own figure and no sign-off below 6.0 ns.

I/O timing, release 1.2 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the committed views by ``flow/io_timing.tcl``, as below. All
figures are in ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Slow, 1.2
     - Slow, 2.0
     - Fast, 1.2
     - Fast, 2.0
   * - ``portN_rxd[1:0]``, ``portN_crs_dv``, ``portN_rx_er``
     - setup
     - 0.042
     - 0.208
     - 0.408
     - 0.460
   * -
     - hold
     - 1.660
     - 1.559
     - 0.732
     - 0.695
   * - ``portN_txd[1:0]``, ``portN_tx_en``
     - clock-to-out, max
     - 8.364
     - 8.584
     - 3.703
     - 3.832
   * -
     - clock-to-out, min
     - 7.717
     - 7.665
     - 3.151
     - 3.141
   * - ``ring_in``
     - setup
     - 3.275
     - 2.470
     - 1.775
     - 1.459
   * -
     - hold
     - -0.664
     - -0.451
     - -0.299
     - -0.217
   * - ``ring_frame``
     - setup
     - 6.723
     - 5.822
     - 3.257
     - 2.840
   * -
     - hold
     - -0.524
     - -0.927
     - -0.243
     - -0.392
   * - ``ring_out``
     - clock-to-out, max
     - 7.025
     - 7.587
     - 2.987
     - 3.223
   * -
     - clock-to-out, min
     - 6.571
     - 6.960
     - 2.570
     - 2.747
   * - ``sync_out``
     - clock-to-out, max
     - 8.662
     - 8.586
     - 3.716
     - 3.668
   * -
     - clock-to-out, min
     - 8.115
     - 8.065
     - 3.261
     - 3.225
   * - ``cycle_start_in``
     - setup
     - -0.512
     - -0.713
     - 0.170
     - 0.105
   * -
     - hold
     - 2.118
     - 2.339
     - 0.935
     - 1.006

Against the input delays of the board timing (2 ns min, 10 ns max), the
RMII inputs keep 9.79 ns of setup margin and 0.44 ns of hold margin at the
slow corner (0.34 ns in release 1.2), and 1.31 ns of hold margin at the
fast corner. The RMII outputs' latest clock-to-out of 8.58 ns keeps
3.42 ns under the 12 ns of the board timing. The ring pins keep more than
40 ns of their 50 ns budgets either way.

Changes since release 1.1
-------------------------

Release 1.2 adds one ring register, ``BYTE_TIME`` at 0x0014 (bits [3:0],
reset value 11, read and write). It holds the wire's byte time in core
cycles for the non-IRT gap rule, so that the chip works at any core clock
from 125 MHz to 166.67 MHz once the registers of Core clock
configuration match the clock. With the reset value the chip behaves as
release 1.1. The layout was placed and routed again from the new RTL,
with the outline, floorplan, port regions and flow of release 1.1. The one change in the
flow is that the ECO's transition repair now also covers the nets behind
``test_mode``, ``scan_en`` and ``rst_n``. Timing is signed off at 7.5 ns
only. The LEF, the three Liberty views and the chain description changed
with the layout. The four SDC files, ``morioka_irt.bist`` and
``morioka_irt_pinout.csv`` are byte for byte those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - the controller's software
     - ``BYTE_TIME``, whose reset value is the one for 133.33 MHz
     - nothing at 133.33 MHz. At another clock, write ``BYTE_TIME``
       together with ``TIME_INC`` and ``CYCLE_LENGTH`` (table of Core
       clock configuration), after ``STATUS.ready`` and before traffic
   * - tester
     - ten more scan flops, chains 2 to 5 longer, a new order of the flops
       in every chain and nine lockup latches instead of ten
     - load the release 1.2 chain description, and generate the scan
       patterns again from it and the release 1.2 netlist. A load now
       takes 5,840 pulses
   * - board designer
     - the I/O timing figures below, all still inside the board timing of
       Board loads and I/O timing. The core clock can also be 125 MHz
     - nothing at 133.33 MHz. At 125 MHz, drive ``cycle_start_in`` pulses
       of at least 32 ns and accept ``sync_out`` pulses of 64 ns. Never
       clock this release faster than 133.33 MHz
   * - package, and a top that uses the views
     - the LEF's obstructions and the Liberty figures
     - take the release 1.2 LEF and Liberty views

The clock range of this release is 125 to 133.33 MHz. The 125 MHz end
rests on the 7.5 ns sign-off, as Core clock configuration explains, and
has not been timed on its own. A board meant for the 166.67 MHz grade as
well drives ``cycle_start_in`` pulses of at least 32 ns and accepts a
``sync_out`` pulse of 48 ns.

The LEF keeps the 2,776 um outline and its 59 pins, whose shapes and
antenna figures are unchanged. The obstructions on Metal1 to Metal5 follow
the new routing, and those on TopMetal1 and TopMetal2 are unchanged. In
the Liberty views the cell area grew by 670 um2, and the minimum period
of ``clk_core`` at the slow corner went from 6.24 to 6.43 ns. That figure
is the model's own and not a sign-off at a faster clock (see Known
limits).

Scan chains
~~~~~~~~~~~

The chains are stitched in the order of the new placement. Every chain
keeps its group, its scan-in and scan-out ports and their pads, no flop
changed group, and no cell is marked inverted in either release. Release
1.2 has 10,769 scan flops, which are release 1.1's 10,759 and ten more:
the four bits of ``BYTE_TIME`` (``u_ring_regs.byte_time``), the engine's
registered copy of them (``u_engine.u_pipeline.head_byte_time``), and bits
9 and 13 of ``u_engine.u_pipeline.r_same_place``, which release 1.1's
synthesis had not kept as flops of their own. Chains 2 and 3 grew from
1,405 to 1,407 flops and chains 4 and 5 from 1,457 to 1,460. The longest
chain therefore takes 5,840 pulses (58.4 us) a load, and a shorter chain
takes as many padding bits first as it is short of 1,460, as Scan on the
tester gives. The protocol is otherwise the same, and so are test-mode entry and the BIST
sequence.

Of the 10,759 flops in both releases, 8,081 kept their chain and 37 their
chain and bit. The figures below compare release 1.2's description with
release 1.1's.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Length, 1.1 and 1.2
     - Flops at their 1.1 bit
     - From the other chain of the group
     - New flops
     - Lockup latches, 1.1 and 1.2
   * - 0
     - 0
     - 1,390, 1,390
     - 6
     - 42
     - 0
     - 1, 1
   * - 1
     - 0
     - 1,390, 1,390
     - 1
     - 42
     - 0
     - 2, 2
   * - 2
     - 1
     - 1,405, 1,407
     - 4
     - 565
     - 4
     - 1, 2
   * - 3
     - 1
     - 1,405, 1,407
     - 0
     - 567
     - 0
     - 1, 0
   * - 4
     - 2
     - 1,457, 1,460
     - 0
     - 599
     - 5
     - 0, 1
   * - 5
     - 2
     - 1,457, 1,460
     - 6
     - 601
     - 1
     - 2, 1
   * - 6
     - 3
     - 1,127, 1,127
     - 11
     - 131
     - 0
     - 1, 1
   * - 7
     - 3
     - 1,128, 1,128
     - 9
     - 131
     - 0
     - 2, 1

The scan simulation of How the simulation shows it, on the routed netlist
of release 1.2, passed with the new description (199,944 ``scan_out`` bits
compared, 0 mismatches) in the record run at commit e948bb1.

I/O timing, release 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are read from the Liberty views in the same way as those of
I/O timing under Changes since release 1.0, by ``flow/io_timing.tcl``.
The router runs it as it runs the flow's scripts (``tools/pnr.mk`` gives
the command), with ``IO_TIMING_VIEW`` naming one view. It times the view
alone in a top with the board edges and loads of ``constraints/board.sdc``
and stops if a pin of the table, its setup or hold check, or its late or
early clock-to-out arc is missing. From the committed views of releases
1.0 and 1.1 it gives every figure of that table exactly. All figures are
in ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Slow, 1.1
     - Slow, 1.2
     - Fast, 1.1
     - Fast, 1.2
   * - ``portN_rxd[1:0]``, ``portN_crs_dv``, ``portN_rx_er``
     - setup
     - 0.247
     - 0.042
     - 0.483
     - 0.408
   * -
     - hold
     - 1.493
     - 1.660
     - 0.687
     - 0.732
   * - ``portN_txd[1:0]``, ``portN_tx_en``
     - clock-to-out, max
     - 8.110
     - 8.364
     - 3.627
     - 3.703
   * -
     - clock-to-out, min
     - 7.523
     - 7.717
     - 3.078
     - 3.151
   * - ``ring_in``
     - setup
     - 2.543
     - 3.275
     - 1.503
     - 1.775
   * -
     - hold
     - -0.624
     - -0.664
     - -0.299
     - -0.299
   * - ``ring_frame``
     - setup
     - 4.386
     - 6.723
     - 2.277
     - 3.257
   * -
     - hold
     - -0.677
     - -0.524
     - -0.304
     - -0.243
   * - ``ring_out``
     - clock-to-out, max
     - 6.812
     - 7.025
     - 2.903
     - 2.987
   * -
     - clock-to-out, min
     - 6.313
     - 6.571
     - 2.468
     - 2.570
   * - ``sync_out``
     - clock-to-out, max
     - 8.907
     - 8.662
     - 3.824
     - 3.716
   * -
     - clock-to-out, min
     - 8.350
     - 8.115
     - 3.363
     - 3.261
   * - ``cycle_start_in``
     - setup
     - -0.584
     - -0.512
     - 0.129
     - 0.170
   * -
     - hold
     - 2.199
     - 2.118
     - 0.981
     - 0.935

Every RMII figure moved later, by 0.17 to 0.25 ns at the slow corner. The
inputs' window moved about 0.2 ns later against the clock and kept its
width, so against the input delays that the board timing assumes (2 ns
min, 10 ns max) they keep 9.96 ns of setup margin and 0.34 ns of hold
margin at the slow corner (0.51 ns in release 1.1), and 1.27 ns of hold
margin at the fast corner. The worst hold is now on ``port4_rxd[1]``. The
outputs leave the pad at most 8.36 ns after the clock, against the 12 ns
allowed, and at least 3.15 ns after it. The views' agreement with the
flat timing (Timing views) was measured on releases 1.0 and 1.1 and not
again on 1.2.

``ring_frame`` needs 2.34 ns more setup at the slow corner and ``ring_in``
0.73 ns more. With up to 50 ns of input delay in the 100 ns ``clk_ring``
period, the ring inputs still keep more than 43 ns of setup margin.
``ring_out`` leaves 0.21 to 0.26 ns later and ``sync_out`` about 0.24 ns
earlier, and ``cycle_start_in`` moved by less than 0.1 ns. Among the scan pins, ``scan_out[2]``
to ``scan_out[4]`` are launched by other clocks than in release 1.1, which
does not reach the board because it ties ``test_mode`` low.

Changes since release 1.0
-------------------------

Release 1.1 keeps the RTL, the outline, the pad ring, the pinout and the
constraints of release 1.0 (commit 41ff836). Only the placement changed.
The logic of ports 1 and 2 now lies at the west end of the middle band and
that of ports 3 and 4 at the east end, each beside its pads. Three kinds of
hand-off file changed with it: the LEF, the three Liberty views and the
chain description. The LEF keeps the outline and the 59 pins, and only its
obstructions follow the new layout. The four SDC files, ``morioka_irt.bist``
and ``morioka_irt_pinout.csv`` are byte for byte those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Who
     - What changed for them
     - What they must do
   * - tester
     - the order of the flops in every chain
     - load the release 1.1 chain description, and generate the scan
       patterns again from it or map them to the new order
   * - board designer
     - the I/O timing figures below, all still inside the board timing of
       Board loads and I/O timing
     - nothing
   * - package, and a top that uses the views
     - the LEF's obstructions and the Liberty figures
     - take the release 1.1 LEF and Liberty views

Scan chains
~~~~~~~~~~~

The chains are stitched in placement order, so moving the ports reordered
them. Every chain keeps its group, its length, its scan-in and scan-out
ports and their pads, and no flop changed group. The shift and capture
protocol of Scan on the tester therefore stays as it was, with 5,828
pulses a load, and so do test-mode entry and the BIST sequence. Within a
group, flops moved between its two chains, and of the 10,759 flops only
27 kept their chain and bit. The ten lockup latches sit at other places in
the chains, and still take no shift cycle. No cell is marked inverted in
either release.

The names below are those of the flops in the release 1.0 and 1.1
netlists, some of which later RTL no longer has as registers, without the
``u_core.`` prefix and the cell suffix (``$_DFFE_PP0P_`` and the like)
that the chain description carries.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Length
     - Bit 0, release 1.0 and 1.1
     - Last bit, release 1.0 and 1.1
     - Flops at a new bit
     - From the other chain of the group
     - Lockup latches, 1.0 and 1.1
   * - 0
     - 0
     - 1,390
     - ``ports[0].u_port.u_tx.staged_window[5]``,
       ``ports[1].u_port.u_tx_fifo.memory[3][8]``
     - ``ports[0].u_port.u_rmii_tx.shift[7]``,
       ``ports[0].u_port.u_rmii_rx.dibit[0]``
     - 1,389
     - 518
     - 2, 1
   * - 1
     - 0
     - 1,390
     - ``ports[3].u_port.u_rx.delay[0][5]``,
       ``ports[3].u_port.u_busy_sync.meta``
     - ``ports[0].u_port.u_rmii_rx.shift[0]``,
       ``u_ring_serial.slice[0].command_part[10]``
     - 1,390
     - 518
     - 1, 2
   * - 2
     - 1
     - 1,405
     - ``u_schedule.u_phase_collar1.sram_bist_address[6]``,
       ``ports[1].u_port.u_rmii_tx.txd[1]``
     - ``ports[1].u_port.u_rmii_rx.error``,
       ``u_ring_regs.port_ready[0]``
     - 1,405
     - 799
     - 2, 1
   * - 3
     - 1
     - 1,405
     - ``u_engine.g_thread[2].u_context.first_chunk[1]``,
       ``u_engine.g_thread[10].u_context.first_chunk[1]``
     - ``ports[1].u_port.u_rx_fifo.write_binary[1]``,
       ``u_ring_serial.slice[1].command_part[0]``
     - 1,405
     - 799
     - 1, 1
   * - 4
     - 2
     - 1,457
     - ``u_engine.u_pipeline.first_decided[2]``,
       ``u_engine.g_thread[3].u_context.frame_id[14]``
     - ``u_ring_serial.slice[2].command_part[7]``,
       ``u_engine.u_pipeline.lookup_request``
     - 1,456
     - 596
     - 1, 0
   * - 5
     - 2
     - 1,457
     - ``u_engine.u_pipeline.link_bytes[3]`` in both
     - ``ports[2].u_port.u_rx_fifo.memory[3][6]``,
       ``ports[2].u_port.u_rx_crc.crc[0]``
     - 1,451
     - 596
     - 1, 2
   * - 6
     - 3
     - 1,127
     - ``u_buffer.u_bank4.sram_write_data[50]``,
       ``u_buffer.u_bank4.sram_write_data[49]``
     - ``u_ring_serial.slice[3].response_part[10]``,
       ``u_ring_serial.slice[3].response_part[11]``
     - 1,114
     - 136
     - 1, 1
   * - 7
     - 3
     - 1,128
     - ``u_buffer.u_bank5.sram_write_data[63]``,
       ``u_buffer.u_bank5.sram_write_data[57]``
     - ``ports[3].u_port.u_tx_fifo.u_write_sync.q[0]``,
       ``ports[3].u_port.u_rx_fifo.memory[0][6]``
     - 1,122
     - 136
     - 1, 2

The scan simulation of How the simulation shows it, on the routed netlist
of release 1.1, passed with the new description (199,448 ``scan_out`` bits
compared, 0 mismatches). With the description of release 1.0 it failed,
with 1,680 mismatches on chains 2 to 7.

I/O timing
~~~~~~~~~~

The figures below are read from the Liberty views, with a 1 ns transition
on every input and clock pin, the board loads of Board loads and I/O timing
on top of each output's own 1.62 pF, and the clocks propagated, so that
they count from the clock edge at its pad. A setup or hold figure is the
larger of the rising and falling data checks. A clock-to-out maximum is
the later edge of the late arcs, and a minimum the earlier edge of the
early arcs. The RMII rows give the worst of the four ports, and the views
give each pin. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Slow, 1.0
     - Slow, 1.1
     - Fast, 1.0
     - Fast, 1.1
   * - ``portN_rxd[1:0]``, ``portN_crs_dv``, ``portN_rx_er``
     - setup
     - 1.286
     - 0.247
     - 0.909
     - 0.483
   * -
     - hold
     - 0.961
     - 1.493
     - 0.439
     - 0.687
   * - ``portN_txd[1:0]``, ``portN_tx_en``
     - clock-to-out, max
     - 8.409
     - 8.110
     - 3.723
     - 3.627
   * -
     - clock-to-out, min
     - 7.404
     - 7.523
     - 3.034
     - 3.078
   * - ``ring_in``
     - setup
     - 2.771
     - 2.543
     - 1.588
     - 1.503
   * -
     - hold
     - -0.806
     - -0.624
     - -0.353
     - -0.299
   * - ``ring_frame``
     - setup
     - 4.933
     - 4.386
     - 2.483
     - 2.277
   * -
     - hold
     - -1.175
     - -0.677
     - -0.489
     - -0.304
   * - ``ring_out``
     - clock-to-out, max
     - 7.116
     - 6.812
     - 3.029
     - 2.903
   * -
     - clock-to-out, min
     - 6.529
     - 6.313
     - 2.565
     - 2.468
   * - ``sync_out``
     - clock-to-out, max
     - 9.671
     - 8.907
     - 4.126
     - 3.824
   * -
     - clock-to-out, min
     - 9.091
     - 8.350
     - 3.664
     - 3.363
   * - ``cycle_start_in``
     - setup
     - -0.474
     - -0.584
     - 0.184
     - 0.129
   * -
     - hold
     - 2.080
     - 2.199
     - 0.921
     - 0.981

The RMII inputs moved most. In release 1.0 the port logic lay away from
the pads, with delay cells behind the inputs of ports 2 to 4, and in
release 1.1 it lies beside them with no delay cell. The window in which
the data must be stable therefore moved 0.4 to 1.2 ns later against the
clock at the slow corner, and its width stayed at about 1.5 ns. Against
the input delays that the board timing assumes (2 ns min, 10 ns max), the
inputs now keep at least 9.75 ns of setup margin (8.71 ns before) and
0.51 ns of hold margin (1.04 ns before), both at the slow corner. The flat
timing of the routed chip, which adds the constraints' 0.05 ns hold
uncertainty, gives 0.46 ns. The outputs leave the pad at most 8.11 ns
after the clock, against the 12 ns allowed, and at least 3.08 ns after
it. The ring pins, ``sync_out`` and ``cycle_start_in`` moved by less than
0.8 ns, far inside their budgets.

The scan pins also moved in the views, which time them as in functional
mode through whichever flop now begins or ends each chain. ``scan_in[2]``
is now checked against ``clk_rmii`` instead of ``clk_core``, and
``scan_out[1]`` to ``scan_out[4]`` are launched by other clocks than
before. The board ties ``test_mode`` low, so none of this reaches it.
