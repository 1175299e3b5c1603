// Cases of the statistics registers and the cycle start pulse

  // Item 8. Cycles of 6,000 counts. An IRT frame from port 1 for ports 3 and 4, whose window
  // exists on neither, then a 524-byte non-IRT frame from port 2 for both ports, which needs
  // more than the whole cycle.
  task automatic test_timeout_ports();
    realtime base;
    rx_frame irt;
    rx_frame stored;
    int drops [3];

    bring_up(6000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_00C0);
    load_frame_id(16'h8E01, 4'b1100, 8'h7E);
    read_counter(REG_STAT_TIMEOUT_DROPS, drops[0]);
    next_cycle_start(base);

    // the IRT frame waits from cycle 0 and the non-IRT frame from cycle 1
    irt = make_frame(1, 64, ETHERTYPE_IRT, 16'h8E01);
    place(irt, ID_DIBIT, at_timer(base, 0, 1000));
    send(irt);
    stored = make_frame(2, 524, ETHERTYPE_OTHER);
    place(stored, last_dibit(stored), at_timer(base, 1, 3000));
    send(stored);

    // two whole cycles of waiting end at the starts of cycles 3 and 4; one more cycle is allowed
    wait_until(at_timer(base, 3, 2000));
    read_counter(REG_STAT_TIMEOUT_DROPS, drops[1]);
    wait_until(at_timer(base, 5, 2000));
    read_counter(REG_STAT_TIMEOUT_DROPS, drops[2]);

    check("8", sent_on(3, irt) == null && sent_on(4, irt) == null && sent_on(3, stored) == null && sent_on(4, stored) == null,
          "neither frame is sent on port 3 or 4");
    check("8", drops[1] - drops[0] == 2,
          $sformatf("the IRT frame timed out on ports 3 and 4 counts 2 in STAT_TIMEOUT_DROPS: it rose by %0d", drops[1] - drops[0]));
    check("8", drops[2] - drops[1] == 2,
          $sformatf("the non-IRT frame timed out on ports 3 and 4 counts 2 in STAT_TIMEOUT_DROPS: it rose by %0d",
                    drops[2] - drops[1]));
  endtask

  // Where a time lies, as a timer value and a cycle counted from the one that started at base
  function automatic string cycle_text(realtime base, realtime when);
    int cycles_ahead;
    cycles_ahead = int'($floor(timer_at(base, when) / cycle_length));
    return $sformatf("from timer %0.1f of cycle k + %0d", timer_at(base, when) - real'(cycles_ahead) * cycle_length,
                     cycles_ahead);
  endfunction

  // Item 10. Cycles of 6,000 counts. Port 4 has window 2 (3,000 to 3,500) and no port has window
  // 1, which the entry of frame ID 0x0613 names for port 3. A frame with that ID from port 1 has
  // its frame ID at 4,000 of cycle k. At 1,000 of cycle k + 2 the swap is armed for a table that
  // also holds port 3's window 1 (S to S + 400), so that window is back from the start of cycle
  // k + 3, the frame's third cycle start, at which it must be dropped. The swap back at cycle k + 4
  // leaves the window out again for the next S.
  task automatic test_timeout_window();
    realtime base;
    realtime cycle;
    realtime swapped;
    rx_frame frame;
    bit [63:0] without_window;
    bit [63:0] with_window;
    bit [63:0] active;
    int starts [$];
    int logged;
    int early;
    int late;
    bit quiet;
    string seen;

    starts = '{0, 1, 2, 3, 4, 5};
    without_window = phase_entry(4, 8'h02, 3000, 3500);
    bring_up(6000);
    load_window(0, 4, 8'h02, 3000, 3500);
    load_frame_id(16'h0613, 4'b0100, 8'h01);
    swap_tables(base);
    reg_write(REG_STAT_TIMEOUT_DROPS, 0);

    // The shadow is the empty table of reset, and each swap hands back the table that was active,
    // as the reads of entry 0 confirm.
    load_window(1, 4, 8'h02, 3000, 3500);
    cycle = at_timer(base, 1, 0);

    foreach (starts[n]) begin
      frame = make_frame(1, 64, ETHERTYPE_IRT, 16'h0613);
      place(frame, ID_DIBIT, at_timer(cycle, 0, 4000));
      send(frame);
      logged = tx_log[2].size();

      wait_until(at_timer(cycle, 0, 100));
      table_read(2, 0, active);
      if (active[47:1] != without_window[47:1])
        setup_fault($sformatf("S=%0d: the active table's entry 0 in cycle k is 0x%012h, not port 4's window 2",
                              starts[n], active[47:0]));
      with_window = phase_entry(3, 8'h01, starts[n], starts[n] + 400);
      table_write(TABLE_PHASE, 0, with_window);

      // SWAP's last bit is taken within a ring period of timer 1,000
      wait_until(at_timer(cycle, 2, 1000) - 48.5 * RING_NS);
      reg_write(REG_SWAP, 1);
      read_counter(REG_STAT_TIMEOUT_DROPS, early);
      next_cycle_start(swapped);
      if (swapped - at_timer(cycle, 3, 0) > 1.0 || at_timer(cycle, 3, 0) - swapped > 1.0)
        setup_fault($sformatf("S=%0d: cycle k + 3 started at %0.1f ns, planned for %0.1f ns", starts[n], swapped,
                              at_timer(cycle, 3, 0)));

      wait_until(at_timer(cycle, 3, 100));
      take_counter(REG_STAT_TIMEOUT_DROPS, late);
      reg_write(REG_SWAP, 1);
      table_read(2, 0, active);
      if (active[47:1] != with_window[47:1])
        setup_fault($sformatf("S=%0d: the active table's entry 0 in cycle k + 3 is 0x%012h, not port 3's window 1",
                              starts[n], active[47:0]));

      wait_until(at_timer(cycle, 4, 0));
      seen = "";
      for (int i = logged; i < tx_log[2].size(); i++)
        if (tx_log[2][i].t_start < at_timer(cycle, 4, 0))
          seen = {seen, $sformatf(", %0d bytes %s %s", tx_log[2][i].bytes.size(), cycle_text(cycle, tx_log[2][i].t_start),
                                  choose(tx_log[2][i].bytes.size() < 16, "(a fragment)",
                                         choose(tx_log[2][i].fcs_good, "with a good FCS", "with a bad FCS")))};
      if (tx_current[2] != null && tx_current[2].t_start < at_timer(cycle, 4, 0))
        seen = {seen, $sformatf(", a frame still going %s", cycle_text(cycle, tx_current[2].t_start))};
      quiet = seen == "";
      if (quiet)
        seen = "it stayed low";
      else
        seen = {"port 3 sent", seen.substr(1, seen.len() - 1)};
      check("10", quiet,
            $sformatf("S=%0d: nothing leaves port 3 from cycle k through cycle k + 3, and tx_en stays low: %s", starts[n],
                      seen));
      check("10", early == 0 && late == 1,
            $sformatf("S=%0d: the frame is dropped at its third cycle start and counted once: STAT_TIMEOUT_DROPS reads %0d once the swap is armed in cycle k + 2 and %0d early in cycle k + 3, for 0 and 1",
                      starts[n], early, late));
      cycle = at_timer(cycle, 4, 0);
    end
  endtask

  // Item 9. Cycles of 1,000 counts with a tolerance of 999, so every pulse is both early and late
  // and lengthens its cycle by the timer value at which it reaches the timer compare. A first pulse
  // in the middle of a cycle gives the delay from the pin to the compare, and a second pulse then
  // reaches the compare at timer 999.
  task automatic test_late_pulse();
    realtime base;
    realtime next;
    int lengthening;
    int delay;
    int length;
    int ignored;

    bring_up(1000);
    reg_write(REG_CYCLE_TOLERANCE, 999);
    next_cycle_start(base);
    next_cycle_start(base);

    // rises half a core period ahead of the clock edge at which the timer takes the value
    fork
      pulse_cycle_start(at_timer(base, 0, 500) - 0.5 * period_ns);
    join_none
    next_cycle_start(next);
    lengthening = int'((next - base) / period_ns) - cycle_length;
    delay = lengthening - 500;
    note($sformatf("a pulse that rose at timer 499.5 lengthened its cycle by %0d counts", lengthening));
    if (delay < 0 || delay > 10)
      setup_fault($sformatf("a pulse in the middle of a cycle lengthened it by %0d counts", lengthening));

    // 998 as the control, then 999
    for (int target = 998; target <= 999; target++) begin
      next_cycle_start(base);
      fork
        pulse_cycle_start(at_timer(base, 0, target - delay) - 0.5 * period_ns);
      join_none
      next_cycle_start(next);
      length = int'((next - base) / period_ns);
      check("9", length == cycle_length + target,
            $sformatf("a pulse that reaches the timer compare at %0d is taken as late and gives a cycle of %0d counts: it gave %0d",
                      target, cycle_length + target, length));
    end
    next_cycle_start(next);
    read_counter(REG_STAT_CYCLE_IGNORED, ignored);

    check("9", ignored == 0, $sformatf("STAT_CYCLE_START_IGNORED stays 0: it reads %0d", ignored));
  endtask

  // Item 7b. Windows open over the whole cycle on ports 1 and 4. Two IRT frames for port 4, from
  // ports 1 and 2, have their frame IDs in the same RMII cycle, so the second request waits while
  // the first is decided.
  // Item 7a. Then, in each of eight cycles of 6,001 counts, the frame IDs of such frames complete
  // one RMII period apart, a redundant first copy from port 4 for port 1 ends one RMII period
  // after the first frame ID, and a frame-ID table read ends on the ring about 50 ns after that.
  // The ring's edge moves from attempt to attempt against the frames and the core clock.
  // Item 7b again, last: port 2's frame ID one RMII period after port 1's, in eight phases of the
  // core clock against the RMII clock.
  task automatic test_decision_gap();
    realtime base;
    realtime ring_edge;
    realtime first_id;
    rx_frame frame;
    int gap;
    int worst;
    int offsets [8];
    int phase_gaps [8];
    bit every_phase;
    string readings;

    offsets = '{50, 30, 70, 10, 90, -10, 110, 130};
    bring_up(6001);
    load_window(0, 1, 8'h71, 0, cycle_length);
    load_window(1, 4, 8'h70, 0, cycle_length);
    load_frame_id(16'h8F01, 4'b1000, 8'h70);
    load_frame_id(16'h8F02, 4'b1000, 8'h70);
    load_frame_id(16'h8F03, 4'b0001, 8'h71, 1);
    swap_tables(base);
    reg_write(REG_STAT_DECISION_GAP, 0);

    first_id = at_timer(base, 1, 1000);
    for (int p = 1; p <= 2; p++) begin
      frame = make_frame(p, 64, ETHERTYPE_IRT, 16'h8F00 + 16'(p));
      place(frame, ID_DIBIT, first_id);
      send(frame);
    end
    wait_until(first_id + 1000.0);
    read_counter(REG_STAT_DECISION_GAP, gap);
    check("7b", gap >= 1 && gap <= DECISION_GAP_LIMIT,
          $sformatf("two frame IDs in one RMII cycle: STAT_DECISION_GAP counts the decision that waited, 1 to %0d: it reads %0d",
                    DECISION_GAP_LIMIT, gap));
    reg_write(REG_STAT_DECISION_GAP, 0);
    reg_write(REG_TABLE_ADDR, 32'h0000_0003);
    table_held_valid = 0;
    worst = 0;

    foreach (offsets[i]) begin
      realtime end_time;
      // the table read's last edge, early in cycle i + 2
      ring_edge = RING_PHASE_NS + RING_NS / 2.0 +
                  RING_NS * $ceil((at_timer(base, i + 2, 1000) - RING_PHASE_NS - RING_NS / 2.0) / RING_NS);
      end_time = ring_edge - offsets[i];
      frame = make_frame(4, 64, ETHERTYPE_IRT, 16'h8F03);
      place(frame, last_dibit(frame), end_time);
      send(frame);
      first_id = frame.t_end - RMII_NS;
      for (int p = 1; p <= 2; p++) begin
        frame = make_frame(p, 64, ETHERTYPE_IRT, 16'h8F00 + 16'(p));
        place(frame, ID_DIBIT, first_id + (p - 1) * RMII_NS);
        send(frame);
      end
      // the command's first bit goes out at the falling edge 47.5 ring periods ahead of its last edge
      wait_until(ring_edge - 48.0 * RING_NS);
      reg_write(REG_TABLE_CMD, 2);
      if (ring_end - RING_NS / 2.0 != ring_edge)
        setup_fault($sformatf("the table read ended at %0.1f ns, planned for %0.1f ns", ring_end - RING_NS / 2.0, ring_edge));
      wait_until(ring_edge + 8000.0);
      read_counter(REG_STAT_DECISION_GAP, gap);
      reg_write(REG_STAT_DECISION_GAP, 0);
      worst = gap > worst ? gap : worst;
      note($sformatf("table read ending %0d ns after the redundant copy: STAT_DECISION_GAP %0d", offsets[i], gap));
    end
    check("7a", worst <= DECISION_GAP_LIMIT,
          $sformatf("a ring access and a frame end ahead of a waiting decision: STAT_DECISION_GAP at most %0d in every attempt: the largest is %0d",
                    DECISION_GAP_LIMIT, worst));

    // Port 2 one RMII period behind port 1, the core clock an eighth of its period later each time.
    // Port 1's frame ID is placed on a 60 ns grid (eight core and three RMII periods), so the two
    // clocks meet in the moved phase alone.
    every_phase = 1;
    readings = "";
    foreach (phase_gaps[phase]) begin
      if (phase > 0)
        shift_core_clock(period_ns / 8.0);
      first_id = 60.0 * $ceil((ring_end + 3000.0) / 60.0);
      for (int p = 1; p <= 2; p++) begin
        frame = make_frame(p, 64, ETHERTYPE_IRT, 16'h8F00 + 16'(p));
        place(frame, ID_DIBIT, first_id + (p - 1) * RMII_NS);
        send(frame);
      end
      wait_until(first_id + 1000.0);
      take_counter(REG_STAT_DECISION_GAP, phase_gaps[phase]);
      if (phase_gaps[phase] < 1 || phase_gaps[phase] > DECISION_GAP_LIMIT)
        every_phase = 0;
      readings = {readings, $sformatf(" %0d", phase_gaps[phase])};
    end
    check("7b", every_phase,
          $sformatf("frame IDs one RMII period apart: STAT_DECISION_GAP counts the decision that waited, 1 to %0d, in each of eight core clock phases an eighth of a period apart: it reads%s",
                    DECISION_GAP_LIMIT, readings));
  endtask

  // Item 12. Cycles of 16,000 counts. DEFAULT_EGRESS sends the non-IRT frames of ports 2 and 3 to
  // port 1, which has no window while they arrive: a 1,536-byte frame from port 2, one from port 3
  // and two minimum frames from port 2 behind them. No gap of the cycle can hold a 1,536-byte frame,
  // so those that the non-IRT share holds wait, all four with THREADS 12. In the next cycle ports 1,
  // 3 and 4 each receive six minimum IRT frames at line rate, the first SFD at timer 1,000, for
  // ports 3, 1 and 2, and each frame has a window of its own of 3 us that opens a lead after its
  // end. The frame-ID entries are of the given class. Each lead runs in four phases of the RMII
  // clock against the core clock, a quarter of an RMII period apart, and each phase gives the
  // decision gap, the IRT frames sent whole in their windows and the other frames port 1 started.
  task automatic waiting_gap_phases(input real leads [$], input bit [1:0] frame_class, output int phase_gaps [$],
                                    output int phase_whole [$], output int phase_started [$]);
    realtime start;
    realtime swapped;
    rx_frame irt [3][6];
    rx_frame stored [4];
    int sources [3];
    int egress [3];
    int opens [6];
    int open;
    int logged;

    sources = '{1, 3, 4};
    egress = '{3, 1, 2};
    open = int'($ceil(3000.0 / period_ns));
    if (gap_need(1536) <= 16000)
      setup_fault($sformatf("a 1,536-byte frame needs %0d counts, which a cycle of 16,000 holds", gap_need(1536)));
    phase_gaps.delete();
    phase_whole.delete();
    phase_started.delete();

    for (int phase = 0; phase < 4 * leads.size(); phase++) begin
      real lead;
      int gap;
      int whole;
      int started;
      real short_least;
      real short_most;
      lead = leads[phase / 4];

      // a minimum frame ends 5,120 ns after its SFD, and the next one at line rate 6,720 ns later
      if (phase % 4 == 0) begin
        foreach (opens[k])
          opens[k] = 1000 + int'($ceil((5120.0 + lead + 6720.0 * k) / period_ns));
        bring_up(16000);
        reg_write(REG_DEFAULT_EGRESS, 32'h0000_0110);
        foreach (opens[k])
          for (int j = 0; j < 3; j++)
            load_window(3 * k + j, egress[j], 8'hD0 + 8'(k), opens[k], opens[k] + open);
        for (int r = 0; r < 3; r++)
          for (int k = 0; k < 6; k++)
            load_frame_id(16'hAC00 + 16'(16 * r + k), 4'b0001 << (egress[r] - 1), 8'hD0 + 8'(k), 0, frame_class);
      end

      // The window offset moves with the phase across one RMII period, between the lead less 20 ns
      // and the lead, and four phases a quarter period apart meet every 5 ns band of it once.
      if (phase % 4 > 0)
        shift_core_clock(RMII_NS / 4.0);
      next_cycle_start(start);
      start = at_timer(start, 2, 0);

      // port 2's long frame ends first and port 3's before port 2's minimum frames
      stored[0] = make_frame(2, 1536, ETHERTYPE_OTHER);
      place(stored[0], last_dibit(stored[0]), start - 15000.0 - 2.0 * 6720.0);
      stored[1] = make_frame(3, 1536, ETHERTYPE_OTHER);
      place(stored[1], last_dibit(stored[1]), start - 25000.0);
      stored[2] = make_frame(2, 64, ETHERTYPE_OTHER);
      place_behind(stored[2], stored[0]);
      stored[3] = make_frame(2, 64, ETHERTYPE_OTHER);
      place_behind(stored[3], stored[2]);
      foreach (stored[i])
        send(stored[i]);
      logged = tx_log[0].size();

      // each first frame ends at the first RMII edge the lead ahead of its window, as in the thread reserve case
      for (int r = 0; r < 3; r++)
        for (int k = 0; k < 6; k++) begin
          irt[r][k] = make_frame(sources[r], 64, ETHERTYPE_IRT, 16'hAC00 + 16'(16 * r + k));
          irt[r][k].sync = frame_class == CLASS_SYNC;
          if (k == 0)
            place(irt[r][k], last_dibit(irt[r][k]), at_timer(start, 0, opens[0]) - lead);
          else
            place_behind(irt[r][k], irt[r][k - 1]);
          send(irt[r][k]);
        end
      note($sformatf("phase %0d: first SFD at timer %0.1f, window %0.1f ns after the end", phase,
                     timer_at(start, irt[0][0].t_sfd), at_timer(start, 0, opens[0]) - irt[0][0].t_end));

      // the windows are swapped in for the IRT cycle alone
      wait_until(start - 40000.0);
      reg_write(REG_SWAP, 1);
      reg_write(REG_STAT_DECISION_GAP, 0);
      next_cycle_start(swapped);
      if (swapped - start > 1.0 || start - swapped > 1.0)
        setup_fault($sformatf("phase %0d: the IRT cycle started at %0.1f ns, planned for %0.1f ns", phase, swapped, start));

      wait_until(at_timer(start, 0, 8000));
      take_counter(REG_STAT_DECISION_GAP, gap);
      reg_write(REG_SWAP, 1);

      whole = 0;
      short_least = 1.0e9;
      short_most = -1.0e9;
      for (int r = 0; r < 3; r++)
        for (int k = 0; k < 6; k++) begin
          tx_record record;
          record = sent_on(egress[r], irt[r][k]);
          if (sent_whole(record, irt[r][k]) &&
              inside_window(record, at_timer(start, 0, opens[k]), at_timer(start, 0, opens[k] + open))) begin
            whole++;
            if (irt[r][k].sync) begin
              real short;
              short = residence_short(record, irt[r][k]);
              short_least = short < short_least ? short : short_least;
              short_most = short > short_most ? short : short_most;
            end
          end else begin
            note($sformatf("phase %0d: frame %0d from port %0d, for its window at timer %0d, was %s", phase, k + 1,
                           sources[r], opens[k], choose(record == null, "not sent", at_text(record, start))));
          end
        end
      if (frame_class == CLASS_SYNC && whole > 0)
        note($sformatf("phase %0d: the residence added is %0.1f to %0.1f ns short of the time between the SFDs at the pins",
                       phase, short_least, short_most));
      // The engine reset frees the stored frames, which would otherwise wait for their time-out. It
      // also ends a frame still on the wire, which then enters the transmit log.
      reg_write(REG_CONTROL, 32'h0000_0010);
      reg_write(REG_CONTROL, 32'h0000_0000);
      wait_until(ring_end + 3000.0);
      started = 0;
      for (int i = logged; i < tx_log[0].size(); i++) begin
        bit known;
        known = 0;
        foreach (irt[1][k])
          if (sent_whole(tx_log[0][i], irt[1][k]))
            known = 1;
        if (!known)
          started++;
      end
      phase_gaps.push_back(gap);
      phase_whole.push_back(whole);
      phase_started.push_back(started);
    end
  endtask

  // Item 12 with IRT frames, THREADS 12, at leads of 1.4 and 1.37 us, and then a last part on all
  // four ports.
  task automatic test_waiting_gap();
    real leads [$];
    int phase_gaps [$];
    int phase_whole [$];
    int phase_started [$];
    bit every_phase;
    string gap_readings;
    string whole_readings;
    string started_readings;

    // The windows open 1.4 us after the frames' ends, and then 1.37 us, where release 3.1's gap
    // reached 10 in every phase.
    leads = '{1400.0, 1370.0};
    waiting_gap_phases(leads, CLASS_IRT, phase_gaps, phase_whole, phase_started);

    every_phase = 1;
    gap_readings = "";
    whole_readings = "";
    started_readings = "";
    foreach (phase_gaps[phase]) begin
      if (phase_gaps[phase] < 1 || phase_gaps[phase] > DECISION_GAP_LIMIT)
        every_phase = 0;
      gap_readings = {gap_readings, $sformatf(" %0d", phase_gaps[phase])};
      whole_readings = {whole_readings, $sformatf(" %0d", phase_whole[phase])};
      started_readings = {started_readings, $sformatf(" %0d", phase_started[phase])};
    end
    check("12", every_phase,
          $sformatf("IRT frames at line rate on three ports behind four waiting non-IRT frames, windows 1.4 and 1.37 us after the frames' ends: STAT_DECISION_GAP counts the decisions that waited, 1 to %0d, in each of four RMII clock phases a quarter period apart: it reads%s",
                    DECISION_GAP_LIMIT, gap_readings));
    check("12", phase_whole.sum() == 8 * 18,
          $sformatf("the 18 IRT frames of each phase leave whole in their windows: it sent%s of 18", whole_readings));
    check("12", phase_started.sum() == 0,
          $sformatf("none of the four non-IRT frames for port 1 starts, since the 1,536-byte ones need %0d counts: port 1 sent%s frames besides the IRT frames",
                    gap_need(1536), started_readings));

    waiting_gap_four_ports();
  endtask

  // Item 12 with sync frames, at THREADS 12 or 9: the lead of 1.4 us alone, every frame-ID entry of
  // class sync. The sync frames' threads read words for the wire as a waiting request is posted,
  // and the request must not wait behind them.
  task automatic test_sync_gap();
    real leads [$];
    int phase_gaps [$];
    int phase_whole [$];
    int phase_started [$];
    int free_threads;
    bit every_phase;
    string gap_readings;
    string whole_readings;
    string started_readings;

    leads = '{1400.0};
    waiting_gap_phases(leads, CLASS_SYNC, phase_gaps, phase_whole, phase_started);

    // the engine reset of the last phase gave every thread back
    read_counter(REG_STAT_FREE_THREADS, free_threads);
    if (free_threads != THREADS)
      setup_fault($sformatf("STAT_FREE_THREADS reads %0d after the engine reset, for a chip of %0d threads", free_threads,
                            THREADS));

    every_phase = 1;
    gap_readings = "";
    whole_readings = "";
    started_readings = "";
    foreach (phase_gaps[phase]) begin
      if (phase_gaps[phase] < 1 || phase_gaps[phase] > DECISION_GAP_LIMIT)
        every_phase = 0;
      gap_readings = {gap_readings, $sformatf(" %0d", phase_gaps[phase])};
      whole_readings = {whole_readings, $sformatf(" %0d", phase_whole[phase])};
      started_readings = {started_readings, $sformatf(" %0d", phase_started[phase])};
    end
    check("12", every_phase,
          $sformatf("sync frames at line rate on three ports behind waiting non-IRT frames, THREADS %0d, windows 1.4 us after the frames' ends: STAT_DECISION_GAP counts the decisions that waited, 1 to %0d, in each of four RMII clock phases a quarter period apart: it reads%s",
                    THREADS, DECISION_GAP_LIMIT, gap_readings));
    check("12", phase_whole.sum() == 4 * 18,
          $sformatf("the 18 sync frames of each phase leave whole in their windows, each with its residence added: it sent%s of 18",
                    whole_readings));
    check("12", phase_started.sum() == 0,
          $sformatf("none of the non-IRT frames for port 1 starts, since the 1,536-byte ones need %0d counts: port 1 sent%s frames besides the sync frames",
                    gap_need(1536), started_readings));
  endtask

  // Item 12, last part. Cycles of 8,000 counts and no stored frames. Every port receives three
  // minimum IRT frames at line rate, the first SFD near timer 1,000, for ports 3, 4, 1 and 2, and
  // each egress port has one window that opens 1.5 us after the end of port 1's first frame and
  // holds all three. The frames of a round take threads 0 to 3 and those of the next round 4 to 7.
  // Ports 2 to 4 run one RMII period behind port 1, so their three requests wait together behind
  // port 1's. In some phases the last of them in the third round is posted just as the four frames
  // of the second round read words for the wire, and a request that does not go ahead of these
  // reads completes 9 or more cycles after the decision before it.
  task automatic waiting_gap_four_ports();
    realtime start;
    rx_frame irt [4][3];
    int sources [4];
    int egress [4];
    int open;
    int close;
    real lead;
    int phase_gaps [8];
    int phase_whole [8];
    bit every_phase;
    string gap_readings;
    string whole_readings;

    sources = '{1, 2, 3, 4};
    egress = '{3, 4, 1, 2};
    lead = 1500.0;
    open = 1000 + int'($ceil((5120.0 + lead) / period_ns));
    close = open + int'($ceil((2.0 * 6720.0 + 3000.0) / period_ns));

    // one window and one frame ID for each port
    bring_up(8000);
    for (int r = 0; r < 4; r++) begin
      load_window(r, egress[r], 8'hD8, open, close);
      load_frame_id(16'hAD00 + 16'(16 * r), 4'b0001 << (egress[r] - 1), 8'hD8);
    end
    swap_tables(start);
    reg_write(REG_STAT_DECISION_GAP, 0);

    // The core clock moves by 2.5 ns from phase to phase, the step of the 7.5 ns and 20 ns grids,
    // so the eight phases meet every alignment of the two clocks once.
    foreach (phase_gaps[phase]) begin
      if (phase > 0)
        shift_core_clock(RMII_NS / 8.0);
      next_cycle_start(start);

      // three frames on each port, ports 2 to 4 one RMII period late
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 3; k++) begin
          irt[r][k] = make_frame(sources[r], 64, ETHERTYPE_IRT, 16'hAD00 + 16'(16 * r));
          if (k == 0)
            place(irt[r][k], last_dibit(irt[r][k]), at_timer(start, 0, open) - lead + (r > 0 ? RMII_NS : 0.0));
          else
            place_behind(irt[r][k], irt[r][k - 1]);
          send(irt[r][k]);
        end

      wait_until(at_timer(start, 0, close) + 1000.0);
      take_counter(REG_STAT_DECISION_GAP, phase_gaps[phase]);

      phase_whole[phase] = 0;
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 3; k++) begin
          tx_record record;
          record = sent_on(egress[r], irt[r][k]);
          if (sent_whole(record, irt[r][k]) && inside_window(record, at_timer(start, 0, open), at_timer(start, 0, close)))
            phase_whole[phase]++;
          else
            note($sformatf("four ports, phase %0d: frame %0d from port %0d was %s", phase, k + 1, sources[r],
                           choose(record == null, "not sent", at_text(record, start))));
        end
    end

    every_phase = 1;
    gap_readings = "";
    whole_readings = "";
    foreach (phase_gaps[phase]) begin
      if (phase_gaps[phase] < 1 || phase_gaps[phase] > DECISION_GAP_LIMIT)
        every_phase = 0;
      gap_readings = {gap_readings, $sformatf(" %0d", phase_gaps[phase])};
      whole_readings = {whole_readings, $sformatf(" %0d", phase_whole[phase])};
    end
    check("12", every_phase,
          $sformatf("IRT frames at line rate on all four ports, ports 2 to 4 one RMII period behind port 1, one window on each egress port from 1.5 us after the end of port 1's first frame: STAT_DECISION_GAP counts the decisions that waited, 1 to %0d, in each of eight RMII clock phases an eighth of a period apart: it reads%s",
                    DECISION_GAP_LIMIT, gap_readings));
    check("12", phase_whole.sum() == 8 * 12,
          $sformatf("four ports: the 12 IRT frames of each phase leave whole in their windows: it sent%s of 12", whole_readings));
  endtask
