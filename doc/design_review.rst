Morioka-IRT design review
=========================

The plan was reviewed for faults that could be shown with a concrete case:
in ordinary operation (O), at limits and mode changes (L) and in the
budgets (B). A second review of the plan found six more cases (R). Each
row gives the failing case, the fix now in the design, and what covers
it. A bench run is named by its ``+test`` name, and every run of the chip
bench also checks each transmitted frame against the reference model and
reads the statistics back at its end. The cases bench
(``tb/morioka_irt_cases_tb.sv``, ``make cases``) runs single cases, each
against its expected outcome at the pins and in the registers. The fixes
are described in "Morioka-IRT specification".

Release 3.0 adds functional clock gates to save power. A review of that
plan for faults in power, clock gating, scan, IR drop and timing across
the modes found the cases W1 to W5, each with its run below. Run record
"Release 3.0: functional clock gates" gives the design and the figures.

Release 1.2 serves every core period from 6.0 to 8.0 ns. A review of each
count of core cycles that stands for a time found the cases P1 to P6 below,
each worked at 6.0 or 8.0 ns. "Morioka-IRT specification", Core clock
period, lists the counts themselves with their values at each period.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 28 33

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A frame to two or more ports needs a second pass through the
       pipeline, so port 2 gets its first word at cycle 11 and a sync
       frame's third port at cycle 14, and a thread chosen again before
       its write-back sends a word twice.
     - high
     - The first word is staged at every egress port once the decision
       returns, and the open window moves it into the FIFO in cycle 1.
       Later words are read once for all ports. A thread is not chosen
       again before its write-back.
     - ``workload``: ``window_latency_cycles`` (1, limit 9) and the
       window-to-``tx_en`` time at the pins. ``windows``: frames to two
       and three ports at once, each port held to the 9-cycle bound by
       the bench's window check. Every run: the scheduler's
       ``no_rechoice`` assertion.
   * - O2
     - A 1,518-byte non-IRT frame started 1 us before port 3's window
       holds the wire for 122 us, and the IRT frame leaves outside its
       window.
     - high
     - Non-IRT frames are stored whole, never start while a window of
       their port is open, and start only if preamble, frame, FCS and
       gap end before the port's next window, which each port finds in
       its own walk of the phase table.
     - ``nonirt``: two 284-byte frames stored just before port 3's window
       while IRT frames wait for it. Every run: the bench fails a
       non-IRT frame that runs into a window or cycle start or starts
       inside an open window of its port, and an IRT frame that starts
       outside its window. Cases bench ``open_window`` and
       ``other_windows``: a frame held until an open window closes, and
       frames that another port's windows must not hold.
   * - O3
     - Two ports send long frames to port 1, after about 740 us six
       threads wait, and the next IRT frame finds no thread at its SFD.
     - high
     - Non-IRT frames hold at most ``THREADS`` - 8 threads (R2) and 64
       chunks. A frame that finds the share full is dropped and counted.
     - ``nonirt``: ports 1 to 3 send to port 4 at line rate while port 4
       sends IRT frames, which must all leave, with
       ``STAT_NONIRT_DROPS`` held to the bench's count of the share.
   * - O4
     - A window planned 1.5 us after the SFD opens before the decision
       returns, no flag is set, and the frame waits a whole cycle.
     - medium
     - The open window is a level that the staging and the port test.
       "Morioka-IRT interface" gives the shortest window offset.
     - ``windows``: a window that opens 1.5 us after the SFD, and a
       VLAN-tagged frame at the shortest offset. ``workload``: frame A's
       window opens while the four lookups run.
   * - O5
     - Frame A takes thread 6 and frame B thread 1, both wait for port
       1, and thread priority sends B first.
     - medium
     - One queue of threads per egress port, in the order in which the
       frames ended. Priority follows the frame class.
     - Every run: the bench's order check of non-IRT frames on each
       port. ``nonirt``: frames from three ports to port 3.
   * - L1
     - ``rst_n`` rises, port 3 is out of reset in 40 ns, and a frame at
       0.5 us takes a chunk from a half-linked free list and reads an
       uncleared table entry.
     - high
     - A ready level, synchronized into each RMII domain, enables SFD
       detection after the clear and outside BIST and engine or port
       reset. A port that becomes ready in a frame waits for ``crs_dv``
       low.
     - ``reset_chip``: traffic goes on through the reset and the clear,
       and no frame taken before the port was ready may appear.
       ``reset_port``: a frame right after each port's release, which must
       be received normally. ``reset_engine``, ``bist``: traffic after
       the relink.
   * - L2
     - A port reset at byte 700 holds a thread and 11 chunks for good, a
       port held in reset lets redundant frames take every thread, and
       an engine reset with eight long frames loses 192 chunks.
     - high
     - An abort frees the frame. A port in reset is masked out of
       decisions and waiting egress sets. An engine reset relinks the
       free list, keeps the tables, and ends every transmit with the
       inverted FCS.
     - ``reset_port``: each port's reset alone in mid-traffic, then
       traffic on every port. ``reset_engine``: transmits end with the
       inverted FCS and the table entries read back whole. Every run:
       ``STAT_FREE_CHUNKS`` = 256 and ``STAT_FREE_THREADS`` =
       ``THREADS`` at its end. ``make model``: aborts and the relink in
       both protocol models.
   * - L3
     - Port 4 sends a long frame while port 3 sends minimum non-IRT
       frames to port 4, and every thread is held within 54 us.
     - high
     - As O3.
     - As O3.
   * - L4
     - A missing ``cycle_start_in`` pulse keeps the cycle number, so both
       copies of the next cycle are discarded, and a 20 ns glitch
       forwards both copies and swaps the tables mid-cycle.
     - high
     - A free-running timer from ``CYCLE_LENGTH`` advances the cycle
       number at each wrap. A pulse only realigns it within the
       tolerance (R5), others are ignored and counted, and the tables
       swap only when armed.
     - ``cycle``: pulses on time, missing, early, late and outside the
       tolerance, with ``CYCLE_NUMBER``, ``CYCLE_TIMER`` and
       ``STAT_CYCLE_START_IGNORED`` held to the bench's prediction, and
       a shadow write without a swap, then an armed swap. Every run:
       ``sync_out`` against the predicted cycle starts.
   * - L5
     - BIST started with a bank write pending ends with zeros, so the
       free list hands out chunk 0 three times and the tables are lost.
       In shift, scanned collar flops drive the BIST ports at random.
     - high
     - BIST starts only with every port and the engine in reset, the
       enables are low a cycle around each ``A_BIST_EN`` edge, the
       tables are cleared and the free list relinked with the ring busy,
       and test mode forces the SRAM enables to 0.
     - ``bist``: starts refused during traffic until every port and the
       engine are held in reset, busy answers during the run,
       ``BIST_RESULT`` 0, empty tables, then reload and traffic.
       ``make scan``: no SRAM enable at any shift or capture edge.
       ``make bist``: BIST on the netlist.
   * - B1
     - Two 784.48 um macros and a 250 um passage need a 1,819 um core,
       while 0.74 mm2 of cells at 56% gives 1,778 um.
     - high
     - Utilization counts the routed cell area, the outline comes from
       the first full pass (2.0 mm core), and each passage is sized from
       its wires (100 um), so the strips fit a 1.70 mm core.
     - Floorplan check in CI: twelve SRAMs in R0 and MX strips inside the
       core, keep-outs, four passages, utilization at most 56%. The
       floorplan stops on a passage under 100 um, and ``make floorplan
       CORE_SIZE=1700`` leaves 130.4 um.
   * - B2
     - 556 crossbar wires and about 200 others cross a 263 um passage
       with about 770 usable vertical tracks.
     - high
     - The banks are multiplexed in the slice channel, one write bus and
       one read bus per half, about 160 wires per passage.
     - "First placement at twelve threads": the tightest gcell asks for
       99% of its tracks, none over 100%. Overflow per passage after
       global routing is in no run record yet.
   * - B3
     - Ring, time base and clock control don't fit the 263 x 119 um gap
       between banks 0 and 1, and the time unit alone has 26,000 to
       44,000 um2 of registers.
     - medium
     - They lie in the middle band, toward its north end, and the
       timestamps are in the port logic.
     - No run record yet. The flow leaves their place to the placer, and
       at the present placement their registers lie in the north half
       of the middle band.
   * - B4
     - The SRAM input hold was read backwards, and two delay cells per
       pin take 3.2% of cell area, 6.5% with the BIST pins.
     - medium
     - Each SRAM clock is 0.6 ns ahead of its slice registers, each
       collar drives ``A_BIST_DIN`` from two pattern bits, and the RMII
       input delay is in the budget.
     - ``make hold-buffers``: 1.1% of cell area on the first routed
       layout, limit 8%.
   * - B5
     - The window-open table is one cycle short, and any extra crossbar
       stage makes the first word 9 cycles late.
     - medium
     - As O1.
     - As O1.
   * - R1
     - A second frame waiting for a port overwrites the staged first word
       of the frame ahead, or a window that opens during the first-word
       read is missed.
     - high
     - The staging register holds the word with its thread and window and
       is loaded only while ``stage_free``, for the port's open, next or
       after-next window or its target, in that order and in decision
       order. The target, the earliest later window that a waiting frame
       wants, is found by a scan of the phase tables, which starts in
       each table behind the asking ports' last slots, and opens on its
       own compare. The word moves when valid, its window open and the wire
       idle. A word whose window is none of these any more, or that has a
       frame for an earlier one behind it, goes back to its thread.
     - ``windows``: two waiting frames decided against their window
       order, and two frames for one window, which must leave in
       decision order. Every run: the ``port_tx`` assertion that no word
       is staged while ``stage_free`` is low. Cases bench
       ``staged_closed``, ``staged_next``, ``early_window`` and
       ``short_window``: a window that closes, is cut off by an early
       cycle start or has no length, a frame for the open window decided
       after one staged for the next, and windows at timer 0 to 3 and
       behind short ones, each within the 9-cycle bound. Cases bench
       ``short_run``: windows behind runs of windows of 1 to 8 cycles on
       port 3 alone, and of 1 and 3 cycles on all four ports at once.
       Cases bench ``far_window``: windows at the end of a 128-entry
       table behind three short windows, decided 1.8 and 2.5 us ahead.
       Cases bench ``others_between``: a window behind short windows of
       its own port with 39 or 84 windows of other ports between them,
       decided 1.8 and 2.5 us ahead. Not covered: a target with many
       entries to scan after a decision at the shortest offset, which
       ``others_ahead`` shows missing its window.
       Cases bench ``ninth_thread``: on each egress port, a frame on the
       ninth thread for the port's third window, decided ahead of one
       for its next window, which leaves first and within the bound.
       Port unit bench: a give-back, and a move that wins over one.
   * - R2
     - IRT frames waiting for their windows use up the threads that
       reception needs.
     - high
     - At the longest window offset IRT frames can hold 12 threads and
       196 chunks, and ``THREADS`` = 12. Non-IRT frames hold at most
       ``THREADS`` - 8 threads and 64 chunks, and give them back when a
       start finds no thread or a receive no chunk. A frame that still
       finds none is dropped and counted.
     - ``nonirt``: the overload of O3 and four 17-chunk frames, of which
       one finds no 65th chunk, with the drop counts held to the
       bench's share of 4. Cases bench ``thread_reserve``: six IRT
       frames a port on three ports at an offset of 6.6 us, behind four
       stored frames that hold the non-IRT share, all in their windows.
       "First synthesis and the thread count": the choice of 12.
   * - R3
     - A damaged or aborted first copy makes the lookup discard the good
       redundant copy.
     - high
     - The first copy stays in its receive port's in-flight register and
       a copy of its cycle is held meanwhile. A bad or aborted first copy
       clears ``forwarded`` for its cycle, so the held copy is forwarded.
       Copies are judged by the cycle of their SFD, and one older than the
       entry's cycle is discarded.
     - ``redundancy``: first copies with an FCS error, with ``rx_er`` and
       aborted by a port reset, each followed by a good copy that must
       leave, and the entries read back. ``protocol``: the protocol
       models' counterexamples M1, M2, M5 to M9 at the pins (M4 and M10
       in the lookup's unit bench, which the pins cannot time). ``make
       model``: both protocol models.
   * - R4
     - A frame that can never start, because its window is gone or no
       gap can hold it, keeps its thread forever.
     - high
     - It is dropped on each port it waits for after two whole IRT
       cycles, and ``STAT_TIMEOUT_DROPS`` counts one for each such port.
       Its staged word is held from that cycle start, so a window that
       opens there does not start it.
     - ``cycle``: a frame whose window a swap removed. ``nonirt``: the
       17-chunk frames that no gap can hold. Both hold
       ``STAT_TIMEOUT_DROPS`` to the bench's count. Cases bench
       ``timeout_ports``: an IRT and a non-IRT frame timed out on two
       ports, each counting 2. ``timeout_window``: a frame whose window a
       swap brings back at timer 0 to 5 of its third cycle start, where
       it must be dropped without a dibit on the wire.
   * - R5
     - Realigning the cycle timer skips a cycle number or opens a window
       twice.
     - high
     - An early pulse acts as a wrap. A late pulse lengthens the cycle
       without moving the timer back. A pulse that is both is late, also
       at timer ``CYCLE_LENGTH`` - 1.
     - ``cycle``: an early and a late pulse with ``CYCLE_NUMBER`` and
       ``CYCLE_TIMER`` read after each, and a frame that waits for its
       window across the late pulse, which must leave once and inside its
       window. Cases bench ``late_pulse``: pulses both early and late at
       timer 998 and 999 of a 1,000-count cycle. The schedule unit bench:
       such a pulse at ``CYCLE_LENGTH`` - 1.
   * - R6
     - Scan capture clocks all four groups together, or leaves the phase
       counter off group 0 for the next load.
     - medium
     - The gates open by phase in capture as in shift, and a pattern has
       four capture pulses.
     - ``make scan``: load, capture and unload of two consecutive
       patterns on the netlist, with the pulses at all twelve group
       gates and every chain's ``scan_out`` checked on every edge.
   * - P1
     - At 6.0 ns the gap rule's fixed 11 cycles a byte give a stored
       1,500-byte frame 100.6 us for its 121.9 us on the wire, so it can
       run 21 us into the port's next window and that window's IRT frame
       leaves late. At 8.0 ns about a tenth of every gap stays idle.
     - high
     - ``BYTE_TIME`` (0x0014, reset 11) gives the byte time in core
       cycles, 14 at 6.0 ns and 10 at 8.0 ns. At 8.0 ns the rule's 32
       cycles cover the clocks' tolerance ("Morioka-IRT interface",
       Byte time).
     - ``period_6ns`` and ``period_8ns``: the bench's check that no
       non-IRT frame runs into a window, at each period. Every other run:
       the same check at 7.5 ns with the reset value.
   * - P2
     - A chip clocked at 6.0 ns and left at its reset values runs IRT
       cycles of 800 us (133,333 counts), its time base runs 25% fast, so
       a sync frame that stays 10 us gains 12.5 us of residence, and its
       gap rule is that of P1.
     - medium
     - None in the RTL, which keeps the reset values of 7.5 ns. The
       planning side writes ``TIME_INC``, ``CYCLE_LENGTH`` and
       ``BYTE_TIME`` for its clock before traffic ("Morioka-IRT
       integration notes", Core clock configuration).
     - ``period_6ns`` and ``period_8ns`` with the values of that table.
       None for the reset values at another period.
   * - P3
     - At 6.0 ns an IRT cycle of 1.6 ms needs 266,667 counts.
       ``CYCLE_LENGTH`` keeps 18 bits, so the write leaves 4,523 counts
       and the chip runs cycles of 27 us.
     - medium
     - None. The longest cycle is 262,143 - ``CYCLE_TOLERANCE`` counts,
       1.573 ms at 6.0 ns, 1.966 ms at 7.5 ns and 2.097 ms at 8.0 ns,
       as the configuration table gives.
     - none
   * - P4
     - A board made for 7.5 ns drives ``cycle_start_in`` pulses of 30 ns,
       four cycles, which are 3.75 cycles at 8.0 ns, and expects
       ``sync_out`` for 60 ns, which lasts 48 ns at 6.0 ns.
     - low
     - Release 2.1 stretches ``sync_out`` to ten core cycles (60 ns at
       6.0 ns, 75 ns at 7.5 ns) by a metal-only ECO on release 2.0's
       chip, with the ``sync_extend`` flop on a spare. The
       ``cycle_start_in`` width stays in core cycles, and a board that
       serves every clock drives pulses of at least 32 ns. Release 2.0
       and earlier keep the eight-cycle pulse (48 ns at 6.0 ns).
     - Release 2.1's patched chip bench: the ``sync_out`` check of ten
       cycles on every pulse of every run (``FIGURE sync_out_cycles``,
       a sign-off goal of at least 10), cycles of 11 and 10 counts in
       the ``cycle`` run, and ``period_6ns`` and ``period_8ns``, on the
       patched RTL and both netlists. Run record "sync_out stretched to
       ten core cycles".
   * - P5
     - At 8.0 ns a VLAN-tagged IRT frame whose window opens 2.1 us after
       its SFD, with four ports deciding together, has its first word
       read up to 12 ns (1.5 cycles) after the window opens.
     - low
     - None. The open window is a level, so the staged word moves at
       once, about 3 cycles after the window start and inside the
       9-cycle bound. The shortest offsets at each period are in
       "Morioka-IRT specification", Core clock period (2.2 us behind a
       VLAN tag at 8.0 ns).
     - none. ``windows`` places its VLAN frame 280 counts after the SFD,
       2.24 us at 8.0 ns.
   * - P6
     - A board clocks release 1.2 at 166.67 MHz. The worst func setup
       path, from the scheduler's choice to the pipeline's frame ID,
       misses by 0.652 ns, 589 endpoints miss, nine SRAM reads miss by
       up to 0.20 ns and the core's data transitions pass 1.2 ns.
     - high
     - Release 2.0 is signed off at 6.0 ns on the same die, with a
       larger SRAM clock lead and the ECO repairing on sign-off's corner
       parasitics ("Morioka-IRT specification", Closing 6.0 ns).
     - sign-off timing at 6.0 ns in the record and release runs of
       release 2.0
   * - W1
     - A context gate's clock arrives a subtree ahead of its registers'
       clock, 0.4 to 0.6 ns at the slow corner. An enable taken from the
       write-back select or the next choice loses that time on paths that
       had +0.18 and +0.19 ns, so setup fails at 6.0 ns.
     - high
     - Every enable comes from registered strobes with little logic
       behind them (the pipeline's ``allocate`` and ``write_back``
       registers, ``read_valid`` with the read's action bits, the lookup's
       decision, ring write strobes), never from the scheduler's choice
       or the write-back select. The worst enable slack is timed to the
       gate's own clock pin.
     - ``make gate-enables`` on the routed chip: worst enable slack and
       each gate's lead over its registers; sign-off ``slack`` with the
       gates in. Run record "Release 3.0: functional clock gates".
   * - W2
     - Insertion is 3.386 ns. A gate level in front of every gated flop,
       with the ungated flops balanced to match, goes over 3.5 ns.
     - high
     - A gate drives its leaves itself where its group is small, the
       tree builder balances the branches behind gates, and its sink
       clusters are 160 um across, so leaves hold more registers. The
       RMII side has no functional gate, since its short trees would
       take the gate as a whole level.
     - ``make insertion-delay`` at each layout (run record "Release 3.0:
       functional clock gates").
   * - W3
     - Moving ``clock_gate`` to the test-enable cell turns the twelve
       group gates into ``sg13g2_slgcp_1``. The shift clocks, the stitch
       and the tree stages find group gates as ``sg13g2_lgcp_1``, so they
       stop, and opening the group gates in shift would shift all four
       groups together at about four times the shift power.
     - high
     - A second wrapper, ``clock_gate_test``, on ``sg13g2_slgcp_1`` with
       the test enable on ``scan_en``, for the functional gates alone.
       The group gates stay on ``clock_gate`` and ``sg13g2_lgcp_1``.
     - ``make scan`` and ``make shift-power`` on the routed netlist.
   * - W4
     - Sign-off's ``power_mw`` includes the pads, while the target
       excludes them, and 81.4 mW is the shift-power script's core
       figure. A goal missed after three attempts cannot pass a release.
     - medium
     - A goal ``core_power_mw`` on ``power_mw - pad_power_mw``, at most
       0.85 of release 2.1's 99.443 mW from run record "Where release
       2.1's power goes" (84.526 mW).
     - sign-off ``goals``.
   * - W5
     - Shift power allowed above full load. With the gates, full-load
       core power falls to about a third, while shift, with every gate
       open, stays at release 2.1's 36 mW.
     - medium
     - Shift power must stay below full-load power at 25 MHz per group.
       In test mode the SRAM wrappers hold the macros' write data and
       strobes low, and while scan is enabled the bank write data, the
       transmit word and the banks' read data are held at zero, which
       took shift from 36.39 to 32.34 mW against 32.52 mW at full load.
     - ``make shift-power`` (run record "Release 3.0: functional clock
       gates").
