Worst paths of every mode, and the clock insertion figure
==========================================================

The freeze run's sign-off records slacks (+0.607 ns setup, +0.074 ns
hold) but keeps only five paths a group. We timed the frozen layout again
for the paths themselves. Each timing run is set up like the sign-off
command's own timing script for that mode and corner: the same Liberty
views, the freeze run's ``final.odb`` and sign-off's extracted SPEF of the
corner, the mode's SDC of commit b5ac409 (byte for byte the constraints
that the freeze run signed off), propagated clocks, on-chip variation,
recovery, removal and gating checks. Only reports were added:

.. code-block:: tcl

   read_liberty ...                ;# the corner's views, as sign-off's script lists them
   read_db layout/final.odb
   read_spef parasitics/slow_1p08V_125C.spef
   set ::clock_tree_built 1
   source constraints/func.sdc
   foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
   sta::set_analysis_type_cmd on_chip_variation
   sta::set_recovery_removal_checks_enabled 1
   sta::set_gated_clk_checks_enabled 1
   read_spef parasitics/slow_1p08V_125C.spef
   report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full \
       -fields {input_pin slew cap fanout} -digits 4

Each run used ``openroad -no_init -exit`` with two threads and took
about 35 s. All eight runs gave sign-off's figures to the last digit
(setup and hold: func and bist +0.607119 / +0.074126 ns, capture
+9.517205 / +0.091877 ns, shift +3.325995 / +0.099175 ns), so the paths
below are the ones that sign-off judged. Nothing in the repository
changed for this record apart from the record itself.

Worst path of each mode, release 1.0
------------------------------------

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C). Levels are the cells between the launching register and
the endpoint, buffers and inverters included. Cell delay includes the
launching register's clock-to-output delay and any pad. Wire delay is the
RC delay from each driver to the next input pin. Skew is the capture
clock's network delay less the launch clock's, before the pessimism
removal (CRPR) that the slack then gives back.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Start and end
     - Levels
     - Cell / wire delay (ns)
     - Launch / capture clock (ns)
     - Skew (ns)
   * - func and bist, setup
     - +0.607
     - ``u_engine.g_thread[3].u_context.phase[1]`` to
       ``u_engine.u_pipeline.stage_allowed[27]``
     - 13
     - 6.184 / 0.046 (99.3% cell)
     - 2.759 / 2.526
     - -0.233 (CRPR +0.144)
   * - func and bist, hold
     - +0.074
     - ``u_lookup.table_write_data[18]`` to the lookup table SRAM,
       ``A_DIN[18]`` (hold time 0.389 ns)
     - 1
     - 0.266 / 0.006 (98%)
     - 1.121 / 0.965
     - -0.156, which helps hold
   * - capture, setup
     - +9.517
     - ``u_schedule.sync_out`` to the ``sync_out`` pin, against the
       tester's 20 ns output delay at 40 ns
     - 2 and the pad
     - 7.284 (4.846 of it the pad into 10 pF) / 0.145
     - 2.830 / 0 at the pin
     - (output)
   * - capture, hold
     - +0.092
     - ``ports[1].u_port.u_rx_fifo.read_gray[0]`` to its synchronizer
       ``u_read_sync.meta[0]``, direct
     - 0
     - 0.162 / 0.002
     - 1.111 / 1.292
     - +0.181
   * - shift, setup
     - +3.326
     - ``u_engine.g_thread[10].u_context.phase[0]`` (``clk_scan1``) to
       ``u_engine.u_pipeline.stage_allowed[27]`` (``clk_scan2``)
     - 14
     - 5.849 / 0.043 (99.3%)
     - 2.794 / 2.526
     - -0.268
   * - shift, hold
     - +0.099
     - ``u_ring_regs.port_ready[1]`` to ``ports[1].u_port.u_ready_sync.meta``
       (``clk_scan1``), direct
     - 0
     - 0.196 / 0.006
     - 1.092 / 1.288
     - +0.196

bist is timed as func and gives the same paths, so it shares func's
rows. The two test-mode hold paths are a register feeding the first
stage of a synchronizer directly. In func mode these are crossings with
no hold check, and in capture and shift they share one clock, whose
capture side arrives 0.18 to 0.20 ns later.

The wire's RC delay is at most 2% of any of these paths, but the wires
still cost time through the load they put on the gates. On the 14 nets of the func
setup path, wire capacitance is 237 fF of 379 fF (63%).

Release 1.1
-----------

Release 1.1 places each port in a region at its pads, at the west
(``ports[0]`` and ``ports[1]``, x = 484 to 932 um) and east (``ports[2]``
and ``ports[3]``, x = 1,740 to 2,314 um) ends of the middle band, and
repairs setup again at global route up to +1.2 ns (commit acede76). Since
commit d4dc4b0 that repair changes only the cells of the paths under its
margin. The ECO of commit bd1fbc4 then holds the core's data nets to
1.25 ns of transition, with 8 buffers and 4 resized cells, and that is the
layout being released. Its figures come from ``signoff run --only
slack,placement --record`` on the release 1.1 development build at commit
bd1fbc4, which gave +0.848 ns setup and +0.121 ns hold over all modes. The
whole record run at commit d3e7adb, before the transition repair, gave
+0.800 ns and +0.121 ns. We timed the bd1fbc4 run's sign-off outputs
again as above, with the same script, its ``final.odb``, Liberty views
and its own SPEF of each corner. The constraints are byte for byte those
that the run read (the digests in its report match), and the reports were
written with ``-format full_clock_expanded`` to give the clock arrivals.
Each of the eight runs took 49 to 93 s with two threads, and all gave the
run's figures to the last digit:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - func and bist
     - +0.847595
     - +0.130871
   * - capture
     - +8.710843
     - +0.121119
   * - shift
     - +3.521379
     - +0.141195

The slow-corner hold and fast-corner setup slacks of each run matched the
bd1fbc4 run too. The same script on release 1.0's sign-off outputs gave
+0.607119 / +0.290683 ns (func, slow corner) and +9.517205 / +0.310322 ns
(capture, slow corner), as that sign-off did, and +3.325995 ns in shift
mode (the figure above read +3.325996 before, one digit off sign-off's).
The columns are those of release 1.0's table.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Start and end
     - Levels
     - Cell / wire delay (ns)
     - Launch / capture clock (ns)
     - Skew (ns)
   * - func and bist, setup
     - +0.848
     - ``u_engine.u_scheduler.choice[88]`` to
       ``u_engine.u_pipeline.r_rx_frame_id[6]``
     - 13
     - 5.690 / 0.148 (97.5% cell)
     - 3.082 / 2.803
     - -0.279 (CRPR +0.179)
   * - func and bist, ring crossing
     - +1.029
     - ``u_ring_serial.slice[2].command_part[9]`` (``clk_ring``) to
       ``u_ring_regs.buffer_ring_request`` (``clk_core``), against the
       7.5 ns crossing bound
     - 15
     - 5.926 / 0.031 (99.5%)
     - not counted, since the bound starts at the clock pin
     - (crossing)
   * - func and bist, hold
     - +0.131
     - ``u_buffer.u_bank6.sram_write_data[43]`` to bank 6's SRAM,
       ``A_DIN[43]`` (hold time 0.392 ns), through a ``buf_2`` and one
       delay cell
     - 2
     - 0.350 / 0.005 (98.5%)
     - 1.177 / 1.039
     - -0.138, which helps hold
   * - capture, setup
     - +8.711
     - ``u_ring_serial.slice[0].command_part[10]``, the last flop of
       chain 1, to the ``scan_out[1]`` pin, against the tester's 20 ns
       output delay at 40 ns
     - 4 and the pad
     - 7.822 (5.011 of it the pad into 10 pF) / 0.227
     - 3.014 / 0 at the pin
     - (output)
   * - capture, hold
     - +0.121
     - ``ports[1].u_port.u_tx_fifo.write_gray[0]`` to its synchronizer
       ``u_write_sync.meta[0]``, direct
     - 0
     - 0.171 / 0.002
     - 1.180 / 1.333
     - +0.153
   * - shift, setup
     - +3.521
     - ``u_engine.g_thread[6].u_context.phase[0]`` (``clk_scan1``) to
       ``u_engine.u_scheduler.event_flag[17]`` (``clk_scan2``)
     - 15
     - 5.748 / 0.041 (99.3%)
     - 2.952 / 2.783
     - -0.168 (CRPR +0.098)
   * - shift, hold
     - +0.141
     - ``u_schedule.next_window[21]`` to ``u_schedule.a_window[21]``
       (``clk_scan1``), direct
     - 0
     - 0.148 / 0.001
     - 1.150 / 1.286
     - +0.137

Before and after, release 1.0 against 1.1:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
     - Worst setup path, 1.0 and 1.1
   * - func and bist
     - +0.607
     - +0.848
     - +0.074
     - +0.131
     - engine arbiter, then the scheduler's choice into the pipeline
   * - capture
     - +9.517
     - +8.711
     - +0.092
     - +0.121
     - ``sync_out``, then ``scan_out[1]``
   * - shift
     - +3.326
     - +3.521
     - +0.099
     - +0.141
     - engine arbiter, then a context's phase into the scheduler's event
       flags

Before commit d4dc4b0 the repair at global route resized 2,395 cells for
slack and area, against 91 now. The timing-only sign-off run t1 of that
layout (development build at commit 5eeac14) gave +1.143 ns setup, set by
the ring crossing, and +0.117 ns hold. This section first gave that
run's paths, timed the same way. Of the cells that both layouts share,
2,131 are of a smaller size in the released layout than in t1's and 46 of
a larger one (2,132 and 43 at d3e7adb, before the ECO resized four
cells).

Release 1.0's worst path, from the context register
``g_thread[3].u_context.phase[1]`` through the arbiter to
``stage_allowed[27]``, still has 13 levels in 1.1 but a slack of
+1.583 ns. Its cell delay fell from 6.184 to 5.210 ns. The 260 um wire
on ``remap14370`` (``nor3_1``, 68 fF) is gone, and the cone now lies
between x = 1,304 and 1,621 um. The clock reaches both of its ends about
0.3 ns later than in 1.0 (launch 3.084 ns), and the skew hardly changed
(-0.271 ns). Sign-off's mean ``clk_core`` arrival went from 2.666 to
2.848 ns in the record run at d3e7adb. The transition repair left the
tree alone, and every clock arrival in these reports is as it was there.
In func mode, sign-off's endpoint list of the bd1fbc4 run has 19
endpoints under +1.2 ns and 589 under +1.5 ns, each endpoint counted once
(20 and 605 when an endpoint reached from two clocks counts twice). This
section gave 25 and 609 for d3e7adb, against 115 and 361 in release 1.0
and 1 and 140 on t1's layout. Of the 19, 16 are in the engine (10 in the
pipeline, 6 in the scheduler) and 3 are ring crossings.

The worst path starts at the scheduler's one-hot choice
``u_scheduler.choice[88]`` at (1,213, 873) um and ends at the pipeline's
``r_rx_frame_id[6]`` at (1,087, 1,153) um. It climbs through
``rebuffer9682`` (``inv_1``, 123 fF) to the ``a22oi_1`` at
(1,275, 1,179) um, and the ``or2_2`` ``_079070_`` at (1,324, 1,300) um
drives 102 fF about 430 um east to x = 1,758 um. After three buffers and
the ``a22oi_1`` ``_082801_`` at (1,817, 1,319) um, ``rebuffer5437``
(``buf_1``) drives 160 fF about 660 um back west to the ``nand2_1``
``_083103_`` at (1,090, 1,315) um, in 0.90 ns and with a 1.02 ns edge at
its input. That ``nand2_1`` takes another 0.69 ns into the register, so
the two take 1.59 ns of the 5.69 ns of cell delay. The transition repair
left the 14 cells of this path at the sizes and places they had at
d3e7adb, since its worst edge is inside the repair's 1.25 ns limit.

At d3e7adb the worst path ran from the same register to
``r_word_bytes[2]`` at +0.800 ns, with the core's worst data transition
(1.80 ns at ``_081812_/A``, from the ``a22oi_1`` ``_081810_`` into
139 fF), and the core slew figure failed on that pin. The transition
repair put a ``buf_2`` (``load_slew16384``) beside ``_081810_`` to drive
that net, so the edge at ``_081812_/A`` is now 0.46 ns and the path from
``choice[88]`` to ``r_word_bytes[2]`` has +1.905 ns. On the released
layout the core's worst data transition at the slow corner, timed in
func mode with sign-off's SPEF, is 1.39 ns (``_053311_/A2``), inside the
1.5 ns limit. Another 226 core pins lie between the repair's 1.25 ns and
that, because the repair measured with the flow's own extraction, which
reads less wire capacitance than sign-off's.

The ring crossing that set t1's slack is still second, now at +1.029 ns
from ``command_part[9]`` to ``u_ring_regs.buffer_ring_request``. This
path has 15 levels on short wires (0.031 ns), and its slowest gate is the
``nor3_1`` ``_075607_`` at (1,606, 1,780) um into 64 fF (1.03 ns). t1's
worst path, from ``command_part[8]`` to ``answer_data[9]``, has +1.055 ns.
At d3e7adb the crossing from ``command_part[9]`` to ``answer_data[1]``
was second at +0.853 ns, and it now has +1.573 ns. Its command decode
(``_055080_``, an ``or3_2`` at (1,656, 1,754) um, 200 fF) runs about
780 um west and 220 um south to an ``a22oi_1`` (``_067834_``) at
(863, 1,527) um, in port 1's region, and from there a buffer drives
227 fF 900 um back east to a ``nand3_1`` at (1,780, 1,535) um. The
transition repair made that buffer (``rebuffer5486``) a ``buf_2``, which
takes 0.62 ns where the ``buf_1`` took 1.11 ns.

Capture mode's worst path is a scan chain's last flop driving its
scan-out pad. Chains are stitched after the first global placement.
Each group's flops are split at their median x into the group's two
chains, and each chain takes its domains in turn, nearest first, from
its scan-in pad on the south side. A chain therefore ends wherever the
last domain's nearest-neighbour walk ends. Group 0 holds the ports'
registers and the 24 flops of ``u_ring_serial.slice[0]``, which are on
``clk_ring``.

- In release 1.0 the ring flops (x = 1,000 um) fell into the west half,
  chain 0. Chain 1 ended on ``ports[0].u_port.u_rmii_rx.shift[0]`` at
  (2,035, 1,395) um, 1,580 um (Manhattan) from the ``scan_out[1]`` pad at
  (1,710, 140) um. One ``buf_2`` drove the pad: +10.496 ns.
- In release 1.1 the west half holds only ports 0 and 1 (x = 502 to
  932 um), so the ring flops at x = 1,516 to 1,554 um joined chain 1.
  Chain 1 walks the ports' ``clk_core`` flops from port 3 to port 0,
  then 14 of port 0's ``clk_rmii`` flops, and last the ring flops near
  the north edge. It ends on ``command_part[10]`` at (1,552, 1,909) um,
  1,927 um from the same pad.
  The pad is reached through four repeaters, the first three shared
  with the flop's functional loads (``inv_1``, ``inv_1``, ``buf_1`` with
  154 fF, then a ``buf_2`` with 250 fF into the pad). The pin moves
  11.06 ns after the clock edge at the ``clk_core`` pin, against 9.28 ns
  in 1.0: 1.42 ns more in the data path and 0.37 ns later clock at the
  flop (3.014 against 2.649 ns). Against d3e7adb the slack fell by 6 ps,
  all of it on the last net into the pad.

So release 1.0's chain 1 did end nearer its pad, by about 350 um, and
with one repeater instead of four. ``sync_out`` itself improved from
+9.517 to +10.432 ns, and the other scan-out pins moved by -1.30 to
+1.10 ns. ``scan_out[3]`` (+10.507 to +9.539 ns) now ends in a ring flop
too, and ``scan_out[6]`` (+10.495 to +9.196 ns) ends in one as before,
but about 800 um farther from its pad. Against the tester's budget the
margin is still above 8 ns, so nothing needs mending. To end each chain
closer to its pad, the walk would have to take last a domain that lies
near the pad.

In shift mode the worst path runs from the context register
``g_thread[6].u_context.phase[0]`` at (1,323, 975) um to the scheduler's
``event_flag[17]`` at (1,152, 998) um, +3.521 ns over 15 levels. At
d3e7adb the arbiter path from ``g_thread[4].u_context.rx_bytes[7]`` to
``stage_allowed[29]`` was the worst at +3.501 ns. It now has +3.622 ns,
because the transition repair put a ``buf_1`` (``load_slew16387``) on
the 92 fF net of the ``o21ai_1`` ``_082684_`` on it. The half-period step
into the lockup latch ``scan_lockup_5``, which set t1's shift slack at
+3.850 ns, has +3.949 ns as at d3e7adb, against +3.771 ns in release 1.0.

Ports and the core
~~~~~~~~~~~~~~~~~~

Worst func setup path at the slow corner from each port's registers
(``u_core.ports[n].*``) to the engine's and back, and from the schedule's
to the port. These come from ``report_checks -from`` and ``-to`` with the
registers of the two units, in the same runs. On the released layout
every figure of the 1.1 column came out as at d3e7adb, to the four
decimals of the reports. No path joins a port's 827 registers to the
1,637 registers and SRAMs of ``u_buffer`` (the crossbar ``u_xbar`` and
the banks) in either direction, in either release: every
frame word passes the engine's pipeline, so the port-to-crossbar path is
a port-to-engine path and then an engine-to-buffer one. Nor does a port
register reach the schedule's.

.. list-table::
   :header-rows: 1

   * - Port
     - Port to engine, 1.0 / 1.1 (ns)
     - Engine to port, 1.0 / 1.1 (ns)
     - Schedule to port, 1.0 / 1.1 (ns)
   * - ``ports[0]`` (``port1_*`` pins)
     - +1.706 / +1.351
     - +2.415 / +2.281
     - +1.801 / +1.886
   * - ``ports[1]`` (``port2_*``)
     - +1.755 / +1.390
     - +2.077 / +2.691
     - +2.099 / +1.526
   * - ``ports[2]`` (``port3_*``)
     - +1.962 / +1.595
     - +2.174 / +2.000
     - +1.301 / +1.891
   * - ``ports[3]`` (``port4_*``)
     - +1.852 / +1.832
     - +2.351 / +2.422
     - +1.848 / +1.571
   * - engine and buffer
     - +1.980 / +1.328 (engine to buffer)
     - +2.624 / +3.169 (buffer to engine)
     -

The port-to-engine paths start at the transmit FIFO's ``write_gray`` or
``u_tx.queue_count`` and end at ``u_pipeline.read_bits[7]`` or
``u_scheduler.event_flag``, with 10 to 18 levels. The engine-to-port
paths start at ``u_pipeline.tx_abort`` or ``tx_write``, and the
schedule-to-port ones at ``open_window``, and end in the port's ``u_tx``
or ``u_tx_fifo``. The worst of all of them went from +1.301 ns (release
1.0, ``u_schedule.open_window[22]`` to ``ports[2]``) to +1.351 ns
(release 1.1, ``ports[0].u_port.u_tx_fifo.write_gray[2]`` to
``u_pipeline.read_bits[7]``, 16 levels), so no port path sets the slack.
The engine-to-buffer path (``bank_address_chunk[5]`` to bank 1's
``sram_write_data[51]``) is a little lower still, at +1.328 ns. What the move costs
shows in the skew: the ports' registers now see the clock 0.45 to
0.50 ns before the engine's (launch 3.05 to 3.11 ns, capture 2.60 to
2.65 ns) on the engine-to-port paths, against 0.24 to 0.27 ns in 1.0,
which takes about 0.2 ns from each of them. The paths towards the engine
gain the other way (skew -0.12 to -0.19 ns against -0.19 to -0.28 ns).

The next three sections are on release 1.0's layout.

What sets the setup slack
-------------------------

Sign-off's own list of every endpoint (func, slow corner, 35,780
endpoints with their worst slack) was sorted by unit. The top 48
endpoints, down to +1.025 ns, are all in the frame engine: the
scheduler's event flags (``u_scheduler.event_flag``, 25 endpoints), the
pipeline's stage permissions (``u_pipeline.stage_allowed``, 22) and one
``u_pipeline.read_bits``. The worst path to 46 of them starts at one
register, ``g_thread[3].u_context.phase[1]``.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ns)
     - Below +1.0 ns
     - Below +1.5 ns
     - Below +2.0 ns
   * - engine (context phase to pipeline and scheduler)
     - +0.607
     - 39
     - 86
     - 199
   * - port transmit (``u_tx.queue_head`` to ``u_tx_fifo``)
     - +1.077
     - 0
     - 112
     - 156
   * - schedule (``timer`` to the window registers)
     - +1.116
     - 0
     - 88
     - 519
   * - SRAM read (``A_DOUT`` to the bank's read register)
     - +1.238
     - 0
     - 36
     - 574
   * - lookup (``table_entry`` to the flight registers)
     - +1.305
     - 0
     - 33
     - 150
   * - ring crossing (7.5 ns bound, ``u_ring_serial`` to ``u_ring_regs``)
     - +1.312
     - 0
     - 4
     - 209
   * - crossbar (``u_xbar``)
     - +1.864
     - 0
     - 0
     - 3
   * - reset recovery (``u_reset_core`` to every clear pin)
     - +1.980
     - 0
     - 0
     - 2

So the +0.607 ns comes from the engine's stage arbiter, not from the SRAM
read paths, the crossbar, a transmit side or the resets. In
``engine_pipeline.sv`` each port's ``allowed`` bit for a thread is
decided against the wants of all twelve contexts and the pairwise
``first_decided`` order, and each context's wants are decoded from its
``phase``. The worst path is 13 gates of size 1 and 2. One of them,
``remap14370`` (``sg13g2_nor3_1`` at x = 1,107 um), drives a 260 um wire
west to two ``nand4_1`` at x = 849 um: 68 fF, of which 62 fF is wire, a
1.35 ns edge and 1.35 ns of delay, 22% of the path. Repair behind the
tree never worked on it, because ``setup_margin`` is 0.05 ns and the
path had +0.6 ns.

We swapped that one gate for ``sg13g2_nor3_2`` in the timer's memory
(``replace_cell``, same parasitics, nothing written). The path went from
+0.607 to +0.826 ns at the same endpoint, but the worst slack only to
+0.730 ns (``stage_allowed[13]``), and the new path to ``stage_allowed[27]``
runs through a sibling ``nor3_1`` (``_072791_``) with 53.5 fF and
1.06 ns. The arbiter has many such paths, so one gate at a time gains
little.

If the period were cut, the same layout would give, to first order:

.. list-table::
   :header-rows: 1

   * - Period
     - Setup endpoints below the cut
   * - 7.0 ns (143 MHz)
     - none (worst +0.107 ns)
   * - 6.5 ns (154 MHz)
     - 39, all in the engine, the worst 0.39 ns short
   * - 6.0 ns (167 MHz)
     - 361: engine 86, port transmit 112, schedule 88, SRAM read 36,
       lookup 33, ring crossing 4, time base 2

The crossing bounds (``set_max_delay 7.5`` in the crossings constraints)
are written as numbers and would have to follow the period. The next run
at a shorter period would try, in this order:

- Flow setting: ``setup_margin`` from 0.05 to 0.3 ns, so that repair sizes
  the size-1 NOR and NAND gates that drive 50 to 70 fF in the arbiter
  cone. The single swap above shows about 0.2 ns for each such gate on its
  path.
- Clock: the capture side of the worst path arrives 0.233 ns before the
  launch side (2.526 against 2.759 ns). A tree that let the
  ``stage_allowed`` and ``event_flag`` registers arrive with their context
  registers, within ``cts_max_skew`` of 0.25 ns, would give back most of it.
- Floorplan: the worst path starts at the context register at
  (1,281, 896) um, goes 140 um west to the gates at x = 1,107 to
  1,139 um, then 260 um further west to x = 849 um, and ends at
  (924, 911) um. Keeping the contexts'
  phase registers, the pipeline's arbiter and the scheduler in one region
  would shorten the 50 to 70 fF wires.
- Structure, as an RTL change after freeze that needs this record as its
  reason: a registered copy of each context's decoded wants, so that the
  arbiter starts from flip-flops and not from the ``phase`` decode.

The port transmit FIFO writes (+1.077 ns) and the schedule timer paths
(+1.116 ns) come next, and would need the same treatment below about
6.4 ns.

RMII pins against the board budgets
-----------------------------------

Func mode was timed at all three corners with the board budgets of the
RMII constraints (inputs 10 ns max and 2 ns min, outputs 8 ns, against
``clk_rmii`` at its pin) and the 1 ns input edges and 25 pF loads of the
board constraints. Each row gives the worst corner for that pin and its
path split into pad, wire and the cells between pad and register (for an
output, clock-to-output and cells). The clock is ``clk_rmii``'s arrival
at the register, from its pin through its own pad (0.175 ns at the slow
corner), the test mux, the group gate and the tree.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup slack (ns)
     - Setup path: pad, wire, cells; clock (ns)
     - Hold slack (ns)
     - Hold path: pad, wire, cells; clock (ns)
   * - ``port1_rxd[0]``
     - +8.472 slow
     - 1.456, 0.081, 0.721; 1.492
     - +1.748 fast
     - 0.076, 0.057, 0.236; 0.727
   * - ``port1_rxd[1]``
     - +8.829 slow
     - 1.504, 0.103, 0.417; 1.492
     - +1.402 slow
     - 0.269, 0.093, 0.406; 1.653
   * - ``port1_crs_dv``
     - +8.601 slow
     - 1.409, 0.126, 0.614; 1.492
     - +1.477 slow
     - 0.188, 0.113, 0.472; 1.653
   * - ``port1_rx_er``
     - +8.730 slow
     - 1.404, 0.099, 0.536; 1.492
     - +1.516 slow
     - 0.184, 0.090, 0.523; 1.653
   * - ``port2_rxd[0]``
     - +9.200 fast
     - 1.023, 0.053, 0.097; 0.731
     - +0.932 slow
     - 0.261, 0.064, 0.264; 1.856
   * - ``port2_rxd[1]``
     - +9.135 typical
     - 1.170, 0.024, 0.280; 1.048
     - +0.935 slow
     - 0.191, 0.024, 0.348; 1.825
   * - ``port2_crs_dv``
     - +8.970 slow
     - 1.442, 0.063, 0.512; 1.676
     - +1.132 slow
     - 0.213, 0.056, 0.419; 1.856
   * - ``port2_rx_er``
     - +9.108 typical
     - 1.186, 0.032, 0.284; 1.048
     - +0.972 slow
     - 0.213, 0.033, 0.356; 1.825
   * - ``port3_rxd[0]``
     - +8.968 slow
     - 1.346, 0.006, 0.780; 1.675
     - +1.149 slow
     - 0.143, 0.005, 0.656; 1.855
   * - ``port3_rxd[1]``
     - +9.164 typical
     - 1.141, 0.008, 0.319; 1.069
     - +0.897 slow
     - 0.153, 0.008, 0.398; 1.855
   * - ``port3_crs_dv``
     - +9.017 slow
     - 1.290, 0.001, 0.796; 1.658
     - +1.181 slow
     - 0.108, 0.001, 0.717; 1.836
   * - ``port3_rx_er``
     - +9.134 typical
     - 1.160, 0.017, 0.319; 1.069
     - +0.957 slow
     - 0.177, 0.017, 0.421; 1.855
   * - ``port4_rxd[0]``
     - +9.001 slow
     - 1.340, 0.004, 0.703; 1.623
     - +1.123 slow
     - 0.140, 0.004, 0.577; 1.797
   * - ``port4_rxd[1]``
     - +9.180 typical
     - 1.127, 0.004, 0.303; 1.052
     - +0.925 slow
     - 0.138, 0.004, 0.385; 1.797
   * - ``port4_crs_dv``
     - +9.229 fast
     - 0.973, 0.004, 0.162; 0.723
     - +0.902 slow
     - 0.131, 0.004, 0.375; 1.793
   * - ``port4_rx_er``
     - +8.979 slow
     - 1.348, 0.008, 0.708; 1.617
     - +1.142 slow
     - 0.144, 0.007, 0.582; 1.791
   * - ``port1_txd[0]``
     - +3.167 slow
     - 6.138, 0.068, 0.757; 1.645
     - +2.845 fast
     - 1.958, 0.050, 0.235; 0.651
   * - ``port1_txd[1]``
     - +3.309 slow
     - 5.972, 0.068, 0.776; 1.650
     - +2.847 fast
     - 1.952, 0.051, 0.240; 0.653
   * - ``port1_tx_en``
     - +3.434 slow
     - 5.931, 0.050, 0.715; 1.645
     - +2.815 fast
     - 1.948, 0.037, 0.228; 0.651
   * - ``port2_txd[0]``
     - +2.941 slow
     - 6.065, 0.051, 0.891; 1.828
     - +2.922 fast
     - 1.954, 0.038, 0.273; 0.706
   * - ``port2_txd[1]``
     - +3.161 slow
     - 5.866, 0.096, 0.803; 1.849
     - +2.957 fast
     - 1.943, 0.076, 0.270; 0.718
   * - ``port2_tx_en``
     - +2.921 slow
     - 6.169, 0.069, 0.788; 1.827
     - +2.906 fast
     - 1.959, 0.051, 0.240; 0.706
   * - ``port3_txd[0]``
     - +3.121 slow
     - 6.061, 0.046, 0.694; 1.853
     - +2.882 fast
     - 1.954, 0.035, 0.225; 0.717
   * - ``port3_txd[1]``
     - +3.180 slow
     - 6.073, 0.010, 0.680; 1.831
     - +2.848 fast
     - 1.954, 0.009, 0.227; 0.709
   * - ``port3_tx_en``
     - +3.392 slow
     - 5.966, 0.018, 0.564; 1.836
     - +2.818 fast
     - 1.948, 0.015, 0.196; 0.708
   * - ``port4_txd[0]``
     - +3.067 slow
     - 6.138, 0.051, 0.726; 1.793
     - +2.895 fast
     - 1.957, 0.038, 0.227; 0.723
   * - ``port4_txd[1]``
     - +3.527 slow
     - 5.931, 0.010, 0.521; 1.787
     - +2.812 fast
     - 1.946, 0.009, 0.188; 0.720
   * - ``port4_tx_en``
     - +3.318 slow
     - 5.964, 0.022, 0.679; 1.793
     - +2.869 fast
     - 1.948, 0.017, 0.231; 0.723

Every input lands in its port's receive register (``u_rmii_rx.rxd_q``,
``crs_dv_q`` or ``rx_er_q``) through at most three cells, and every
output leaves its transmit register (``u_rmii_tx.txd`` or ``tx_en``)
through at most four. Port 1's inputs pass one buffer or inverter. The
twelve inputs of ports 2 to 4 pass 16 hold cells between them (``hold*``
buffers and ``sg13g2_dlygate4sd2_1`` or ``sd3_1`` delay cells, one or two
a pin), since their registers see the clock 0.14 to 0.20 ns later than
port 1's. The specification's clocking section still says that the
inputs meet hold with no delay cells. The worst pins per direction are:

- Input setup: ``port1_rxd[0]``, +8.472 ns. The data arrive 10 ns after
  the edge, the pad takes 1.456 ns on the falling edge with the board's
  1 ns input edge, and the clock reaches the register 1.492 ns after the
  pin, which helps setup.
- Input hold: ``port3_rxd[1]``, +0.897 ns at the slow corner. The 2 ns
  minimum delay plus a 0.153 ns pad and 0.398 ns of buffers must stay
  ahead of the 1.855 ns clock arrival and the register's hold. The slow
  corner is the worst one for every input but ``port1_rxd[0]``, since the
  tree grows more than the pad's short edge does.
- Output setup: ``port2_tx_en``, +2.921 ns. The clock arrives at 1.827 ns,
  the register and wire take 0.857 ns and the 30 mA pad 6.169 ns into
  25 pF, so the pin moves 8.853 ns after the clock's pin against the 12 ns
  budget (11.775 ns with the 0.225 ns uncertainty). The pad is 70% of it
  and the tree 21%.
- Output hold: ``port4_txd[1]``, +2.812 ns at the fast corner, with the
  pad alone 1.946 ns.

Clock insertion
---------------

The README gives two insertion figures, 2.26 ns from ``make
insertion-delay`` and 2.67 ns from sign-off. They measure different
things, and the first is not extracted.

``make insertion-delay`` reads the routed DEF, the slow Liberty views and
the func constraints, extracts the wires and takes the latest late
(derated +5%) rising arrival at the clock pins that ``all_registers
-clock clk_core -edge_triggered -clock_pins`` returns. In that run
``report_parasitic_annotation`` finds 67,828 unannotated drivers and
none annotated: ``extract_parasitics`` fills the database, but the timer
only sees parasitics that are read as SPEF. So 2.261 ns is the tree with
pin loads alone and no wire. The same pin set holds 10,773 flops (9,919
of ``clk_core``, plus the 744 ``clk_rmii`` and 110 ``clk_ring`` registers
that the test muxes also connect to ``clk_core``) and the 12 SRAM clock
pins. The group gates and the lockup latches are not in it.

Sign-off's figure ``clock_arrival_clk_core_func_slow_1p08V_125C_ns``
(2.666 ns) is the mean, over the sinks of ``clk_core``, of each sink's
latency midway between its early and late arrival, so the 5% derates
cancel. The sinks are the 9,919 core flops and the 8 core lockup latches
(at their falling edge), with the SRAMs and group gates left out. It uses
sign-off's slow-corner SPEF. ``clock_latency_ns`` (2.707 ns) is the
largest such mean over every clock, mode and corner, here ``clk_scan3``
in shift mode, not ``clk_core``. Both figures count from the clock's pin,
so the pad (0.141 ns late at the slow corner) is in.

.. list-table::
   :header-rows: 1

   * - Measurement, slow corner, from the ``clk_core`` pin
     - Value (ns)
   * - ``make insertion-delay`` as run, latest flop, no wire parasitics
     - 2.261
   * - the same script reading the figure's own extraction (written as SPEF)
     - 3.066
   * - the same script reading sign-off's slow-corner SPEF, latest flop
     - 3.179 (``u_schedule.table_entry[22]``)
   * - the same flop, without the 5% derates
     - 3.028
   * - core flops and lockup latches, mean, midway between early and late
       (sign-off)
     - 2.666 (earliest flop 2.559)
   * - SRAM clock pins, latest late arrival
     - 2.336
   * - group gate outputs, latest late arrival
     - 1.658
   * - core lockup latches, falling edge, latest late arrival
     - 3.881 (``scan_lockup_5``; sign-off's midway figure 3.696)

The specification's budget is "at most 3.5 ns from the pad, through the
pad, test mux, group gate and tree", and it is spent at the RMII outputs,
so it bounds the latest flop, not the mean. The figure that matches best
is the latest late arrival at a flop clock pin with extracted wires at
the slow corner: 3.18 ns, 0.32 ns inside the limit. Sign-off's mean of
2.67 ns is the cross-check, and the flops spread from 2.56 to 3.03 ns
around it (midway values). The lockup latches open on the falling edge,
which comes through the tree 1.1 ns later than the rising one
(4.294 ns against 3.179 ns at ``table_entry[22]``). They are outside the
budget's definition but would exceed 3.5 ns if every sink were counted at
its own active edge.

The 3.18 ns comes from ``tests/figures/insertion_delay.tcl`` itself, run
as the make target runs it, with ``SPEF`` naming the freeze run's
sign-off slow-corner SPEF (``make insertion-delay FIGURE_SPEF=...`` passes
the same variable). Without ``FIGURE_SPEF`` the target stayed at 2.26 ns,
since the figure script never read its extraction back as SPEF.

After this record the figure script was fixed (commit f6b2a1d). It now
writes its extraction out and reads it back, fails when a core driver has
no parasitics, and takes the flow's own SPEF by default, which gives
3.042 ns on the frozen layout. ``make signoff`` passes sign-off's
slow-corner SPEF, which gives 3.179 ns, and that is the figure that the
README quotes against the 3.5 ns budget. A SPEF holding a single net made
the script stop with "67772 drivers inside the core have no parasitics".

Not done here
-------------

We changed no constraint, flow file, script or RTL, and did not rerun the
flow or sign-off. The upsized gate was a what-if in the timer's memory
only. The per-period endpoint counts assume the same layout and tree.
The RMII split was taken from the worst path of each pin, while a pin's
other edge can have a different pad delay. The hold-buffer and
utilization figures were not looked at.

For release 1.1 we again changed nothing but this record and ran no flow
stage or sign-off. We did not redo the endpoint sort, the period what-ifs,
the RMII pins or the insertion figures on its layout. The port paths are
the worst of each unit pair at the slow corner in func mode only. At
d3e7adb the flow's own timing after the ECO, with its own extraction,
reported +1.26 ns of setup slack where sign-off gave +0.800 ns. We did
not look into that difference, nor at the flow's figure after the
transition repair. The bd1fbc4 run checked slack and placement only, so
the core slew figure was not run on the released layout. The 1.39 ns
above comes from our own timing run, which lowered the limit in memory
to list every pin over 1.0 ns.
