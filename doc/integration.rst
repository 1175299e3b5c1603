Morioka-IRT integration notes
=============================

Morioka-IRT is handed off as a finished, flat chip: one routed level,
``morioka_irt``, with its pad ring, seal ring and fill, 2,776 um on a
side. These notes are for whoever places it on a board or in a package,
times it against its neighbours, or runs it on the tester. The pins, the
register ring and the BIST sequence themselves are specified in
"Morioka-IRT interface".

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
       corner each, functional mode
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

Every file must exist and be non-empty, or ``make handoff`` fails. The
scan and BIST simulations (``make scan``, ``make bist``) read the chain
description and the BIST sequence from ``build/handoff/``, so the files
handed off are the ones that they prove.

The pinout ``morioka_irt_pinout.csv`` (pad numbers, bond-pad centres, pad
cells and supply domains) is written by ``make pinout`` from the routed DEF,
and ``make check-pinout`` holds it to the pad order and the pins of
"Morioka-IRT interface".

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
chip's flat timing back. On the ports that we compared, the input checks
agreed within 5 ps, and the outputs came out up to 0.09 ns late, on the
early side too, so a hold check on a chip output needs that much margin.
Note that the views give ``IOVDD`` the core voltage in their voltage map,
which only matters to a tool that checks supplies by voltage.

The views keep every arc of functional mode, but the timing-model writer
leaves out path exceptions with ``-to`` or ``-through``, such as the 15 ns
bound on ``sync_out`` and the scan outputs. ``test_mode`` and ``scan_en`` are
held at 0 in this mode, so they have no arcs. The per-mode SDC files keep
all of it, and a run with the netlist and SPEF is the full check.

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
chain, which is 5,828 pulses (58.3 us) for the 1,457 flops of chains 4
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

Bit 0 of a chain is the flop next to its scan-in pad, so the first bit
shifted in ends in the last flop, and the first bit strobed after a
capture comes from the last flop. A shorter chain takes as many padding
bits first as it is short of 1,457. These windows are the tester's budget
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
On the routed netlist, ``make scan SCAN_NETLIST=build/pnr/morioka_irt.routed.v``
printed:

.. code-block:: text

   shift: clk_core 10 ns, high 5 ns; capture: 40 ns, high 20 ns
   capture 1: four pulses, 0 slot errors
   capture 2: four pulses, 0 slot errors
   199448 scan_out bits compared, 0 mismatches, 0 slot errors, 0 edges with an SRAM enabled, 0 pad errors
   SCAN PASS

The same simulation fails when the chain description puts chain 5 in
group 3 or gives it the scan-in pad of chain 4, and when one flop of
chain 5 loses its scan input (run record "Tester files and our own
checks as sign-off faults").
