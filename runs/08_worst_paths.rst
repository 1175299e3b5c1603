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
repairs setup again at global route up to +1.2 ns (commit acede76). Its
timing-only sign-off run t1 of the development build at commit 5eeac14
gave +1.143 ns setup and +0.117 ns hold over all modes. We timed that
run's ``final.odb`` again as above, with the same script, Liberty views
and the run's own SPEF of each corner. The constraints are byte for byte
those that t1 read, and the reports were written with ``-format
full_clock_expanded`` to give the clock arrivals. Each of the eight runs
took 34 to 49 s with two threads, and all gave t1's figures to the last
digit:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - func and bist
     - +1.143248
     - +0.127085
   * - capture
     - +8.522774
     - +0.116674
   * - shift
     - +3.850475
     - +0.135324

The slow-corner hold and fast-corner setup slacks of each run matched t1
too. The same script on release 1.0's sign-off outputs gave +0.607119 /
+0.290683 ns (func, slow corner) and +9.517205 / +0.310322 ns (capture,
slow corner), as that sign-off did, and +3.325995 ns in shift mode
(the figure above read +3.325996 before, one digit off sign-off's). The
columns are those of release 1.0's table.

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
     - +1.143
     - ``u_ring_serial.slice[2].command_part[8]`` (``clk_ring``) to
       ``u_ring_regs.answer_data[9]`` (``clk_core``), against the 7.5 ns
       crossing bound
     - 12
     - 5.916 / 0.107 (98.2% cell)
     - not counted, since the bound starts at the clock pin
     - (crossing)
   * - func and bist, setup inside ``clk_core``
     - +1.260
     - ``u_engine.u_scheduler.choice[94]`` to
       ``u_engine.u_pipeline.r_word_bytes[3]``
     - 8
     - 5.231 / 0.132 (97.5%)
     - 3.086 / 2.806
     - -0.280 (CRPR +0.206)
   * - func and bist, hold
     - +0.127
     - ``u_buffer.u_bank6.sram_write_data[26]`` to bank 6's SRAM,
       ``A_DIN[26]`` (hold time 0.391 ns), through one delay cell
     - 1
     - 0.357 / 0.006 (98%)
     - 1.168 / 1.044
     - -0.124, which helps hold
   * - capture, setup
     - +8.523
     - ``u_ring_serial.slice[0].command_part[10]``, the last flop of
       chain 1, to the ``scan_out[1]`` pin, against the tester's 20 ns
       output delay at 40 ns
     - 4 and the pad
     - 8.016 (5.052 of it the pad into 10 pF) / 0.243
     - 2.994 / 0 at the pin
     - (output)
   * - capture, hold
     - +0.117
     - ``u_ring_serial.request_toggle`` to its synchronizer
       ``u_ring_regs.u_sync_request.meta``, through one hold buffer
     - 1
     - 0.214 / 0.001
     - 1.103 / 1.270
     - +0.167
   * - shift, setup
     - +3.850
     - ``u_engine.u_pipeline.bank_data[35]`` (``clk_scan2``) to the
       lockup latch ``scan_lockup_5``, which closes half a period later
     - 1
     - 1.693 / 0.096 (94.6%)
     - 3.095 / 3.764
     - +0.669 (CRPR +0.195)
   * - shift, hold
     - +0.135
     - ``ports[0].u_port.u_rx_fifo.read_gray[1]`` to its synchronizer
       ``u_read_sync.meta[1]`` (``clk_scan0``), direct
     - 0
     - 0.161 / 0.001
     - 1.144 / 1.270
     - +0.126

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
     - +1.143
     - +0.074
     - +0.127
     - engine arbiter, then the ring crossing
   * - capture
     - +9.517
     - +8.523
     - +0.092
     - +0.117
     - ``sync_out``, then ``scan_out[1]``
   * - shift
     - +3.326
     - +3.850
     - +0.099
     - +0.135
     - engine arbiter, then ``scan_lockup_5``

Release 1.0's worst path, from the context register
``g_thread[3].u_context.phase[1]`` through the arbiter to
``stage_allowed[27]``, still has 13 levels in 1.1 but a slack of
+1.984 ns. Its cell delay fell from 6.184 to 4.834 ns. The 260 um wire on
``remap14370`` (``nor3_1``, 68 fF) is gone: the cone now lies between
x = 1,304 and 1,621 um, and its NOR gates are of size 2. The clock
reaches both of its ends about 0.33 ns later than in 1.0 (launch
3.089 ns), and the skew hardly changed (-0.254 ns). Sign-off's mean
``clk_core`` arrival went from 2.666 to 2.855 ns. In func mode only one
endpoint is now under +1.2 ns, against 115 in release 1.0, and 140 are
under +1.5 ns, against 361, which is what the second setup repair at
global route aimed at.

The one endpoint under +1.2 ns is the ring crossing into
``u_ring_regs.answer_data[9]``. The same path had +2.260 ns in 1.0, with
10 levels all between x = 960 and 1,225 um. In 1.1 the serial ring sits
near the north edge of the core, east of the middle, and its command
decode (``_055087_``, an ``or3_2`` at (1,658, 1,746) um, 145 fF) runs
about 630 um west and 200 um south to the read mux gate
``_065012_`` at (1,007, 1,546) um. That gate picks ``rx_stamp[9]`` of
``ports[0]`` or ``ports[1]``, which now sit at the west end. From there a
``buf_1`` drives 119 fF 590 um back east to a ``nand4_1`` at
(1,690, 1,569) um. The two long nets take 1.27 ns of the path, and the
``nand4_1`` behind the second one 1.04 ns. The crossing bound ignores the
tree, so the clock can't help here. Because the ring registers' read mux
takes the ports' stamps, its paths now run from the ring to a port region
at one end of the band and back.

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
  162 fF, then a ``buf_2`` with 267 fF into the pad). The pin moves
  11.25 ns after the clock edge at the ``clk_core`` pin, against 9.28 ns
  in 1.0: 1.63 ns more in the data path and 0.35 ns later clock at the
  flop (2.994 against 2.649 ns).

So release 1.0's chain 1 did end nearer its pad, by about 350 um, and
with one repeater instead of four. ``sync_out`` itself improved from
+9.517 to +10.459 ns, and the other scan-out pins moved by -1.37 to
+1.06 ns. ``scan_out[3]`` (+10.507 to +9.618 ns) now ends in a ring flop
too, and ``scan_out[6]`` (+10.495 to +9.125 ns) ends in one as before,
but about 800 um farther from its pad. Against the tester's budget the
margin is still above 8 ns, so nothing needs mending. To end each chain
closer to its pad, the walk would have to take last a domain that lies
near the pad.

In shift mode the engine's context-to-pipeline paths are now at +3.864
ns and over, and the worst path is the half-period step into the lockup
latch ``scan_lockup_5`` of chain 5, between the engine's run and the
ring's. The latch sits at (1,682, 1,875) um next to the ring flops, 725
um north of ``bank_data[35]``, which reaches it through one ``buf_1``
driving 175 fF. The same latch had +3.771 ns in release 1.0, from
another flop.

Ports and the core
~~~~~~~~~~~~~~~~~~

Worst func setup path at the slow corner from each port's registers
(``u_core.ports[n].*``) to the engine's and back, and from the schedule's
to the port. These come from ``report_checks -from`` and ``-to`` with the
registers of the two units, in the same runs. No path joins a port's 827
registers to the 1,637 registers and SRAMs of ``u_buffer`` (the crossbar
``u_xbar`` and the banks) in either direction, in either release: every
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
     - +1.706 / +1.777
     - +2.415 / +1.634
     - +1.801 / +1.885
   * - ``ports[1]`` (``port2_*``)
     - +1.755 / +1.454
     - +2.077 / +2.730
     - +2.099 / +1.921
   * - ``ports[2]`` (``port3_*``)
     - +1.962 / +1.637
     - +2.174 / +1.835
     - +1.301 / +1.942
   * - ``ports[3]`` (``port4_*``)
     - +1.852 / +2.329
     - +2.351 / +2.784
     - +1.848 / +2.161
   * - engine and buffer
     - +1.980 / +1.799 (engine to buffer)
     - +2.624 / +3.119 (buffer to engine)
     -

The port-to-engine paths start at the transmit FIFO's ``write_gray`` or
``u_tx.queue_count`` and end at ``u_pipeline.read_bits[7]`` or
``u_scheduler.event_flag``, with 10 to 18 levels. The engine-to-port
paths start at ``u_pipeline.tx_abort`` or ``tx_write``, and the
schedule-to-port ones at ``open_window``, and end in the port's ``u_tx``
or ``u_tx_fifo``. The worst of all of them went from +1.301 ns (release
1.0, ``u_schedule.open_window[22]`` to ``ports[2]``) to +1.454 ns
(release 1.1, ``ports[1].u_port.u_tx_fifo.write_gray[0]`` to
``u_pipeline.read_bits[7]``, 17 levels), so no port path sets the slack.
What the move costs shows in the skew: the ports' registers now see the
clock 0.44 to 0.52 ns before the engine's (launch 3.07 to 3.15 ns,
capture 2.61 to 2.64 ns) on these paths, against 0.24 to 0.27 ns in 1.0,
which takes 0.2 to 0.3 ns from each engine-to-port path. The paths
towards the engine gain the other way (skew -0.10 to -0.17 ns against
-0.19 to -0.28 ns).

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
the worst of each unit pair at the slow corner in func mode only.
