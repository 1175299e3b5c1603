// Cases of windows, the staging register and the non-IRT gap rule

  function automatic int byte_time();
    return int'($ceil(BYTE_NS / period_ns));
  endfunction

  // Core cycles that the gap rule needs for a frame of length bytes on the wire, FCS included
  function automatic int gap_need(int length);
    return byte_time() * (length - 4 + 24) + 32;
  endfunction

  function automatic string at_text(tx_record record, realtime base);
    if (record == null)
      return "never";
    return $sformatf("at timer %0.1f", timer_at(base, record.t_start));
  endfunction

  // Item 1. Port 2's window 9 is open from 2,000 to 12,000 of a 20,000-count cycle. A 500-byte
  // non-IRT frame for port 2 ends at 3,000, and an IRT frame for window 9 has its frame ID at 3,500.
  task automatic test_open_window();
    realtime base;
    realtime cycle;
    rx_frame stored;
    rx_frame irt;
    tx_record stored_sent;
    tx_record irt_sent;
    int latest;

    bring_up(20000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_0002);
    load_window(0, 2, 8'h09, 2000, 12000);
    load_frame_id(16'h8109, 4'b0010, 8'h09);
    swap_tables(base);
    cycle = at_timer(base, 1, 0);

    stored = make_frame(1, 500, ETHERTYPE_OTHER);
    place(stored, last_dibit(stored), at_timer(cycle, 0, 3000));
    irt = make_frame(3, 64, ETHERTYPE_IRT, 16'h8109);
    place(irt, ID_DIBIT, at_timer(cycle, 0, 3500));
    send(stored);
    send(irt);
    wait_until(at_timer(cycle, 0, 19500));

    stored_sent = sent_on(2, stored);
    irt_sent = sent_on(2, irt);
    check("1", stored_sent != null && stored_sent.t_start >= at_timer(cycle, 0, 12000),
          $sformatf("the non-IRT frame waits while window 9 is open: it started on port 2 %s, the window is open from 2000 to 12000",
                    at_text(stored_sent, cycle)));

    // after the window the gap rule holds until the cycle's end is its need away
    latest = cycle_length - gap_need(500);
    check("1", sent_whole(stored_sent, stored) &&
          stored_sent.t_start <= window_bound(at_timer(cycle, 0, latest + 32)),
          $sformatf("the non-IRT frame is sent whole in the same cycle, by timer %0d and the bound after it: started %s",
                    latest, at_text(stored_sent, cycle)));

    check("1", sent_whole(irt_sent, irt) && irt_sent.t_start <= window_bound(decision_point(irt)),
          $sformatf("the IRT frame leaves as its decision returns: tx_en %0.0f ns after its SFD, bound %0.0f ns",
                    irt_sent == null ? -1.0 : irt_sent.t_start - irt.t_sfd, window_bound(decision_point(irt)) - irt.t_sfd));
  endtask

  // Whether a frame went out on a port inside a window occurrence: its first dibit no earlier than
  // the window start, and its first word written before the window's end
  function automatic bit inside_window(tx_record record, realtime start, realtime stop);
    return record != null && record.t_start >= start && record.t_start <= stop + CROSSING_CYCLES * period_ns + CROSSING_NS;
  endfunction

  // Item 2a. Cycles of 10,000 counts. Port 2 has windows 6 (100 to 1,000), 9 (2,000 to 2,500) and
  // 8 (5,000 to 6,000). In each of the first cycles, X for window 6 keeps port 2 busy until about
  // timer 2,495, gap included, Y for window 9 is decided at 1,300, and Z for window 8 at 3,600 on
  // an idle port; X grows by a byte from cycle to cycle, so that one of them ends as window 9
  // closes. Port 4 has a window 3 of no length at 2,000 and window 4 (3,000 to 3,500): A for
  // window 3 is decided at 1,000 and B for window 4 at 2,650. Port 3 has windows 1 (200 to 500)
  // and 9 (6,800 to 7,100): in the last cycle Y for window 9 is decided at 5,200 and Z for window 1
  // at 6,200, and cycle_start_in starts the next cycle early at 6,500.
  task automatic test_staged_closed();
    realtime base;
    realtime cycle;
    realtime restart;
    realtime pulse_rise;
    rx_frame x_frames [$];
    rx_frame y_frames [$];
    rx_frame z_frames [$];
    rx_frame frame;
    rx_frame a_frame;
    rx_frame b_frame;
    rx_frame y_port3;
    rx_frame z_port3;
    tx_record record;
    int x_lengths [$];
    int attempts;

    // X of 202 to 204 bytes leaves at timer 112 and ends, with its gap, at about 2,480 to 2,500
    x_lengths = '{202, 203, 204};
    attempts = x_lengths.size();

    bring_up(10000);
    reg_write(REG_CYCLE_TOLERANCE, 4000);
    load_window(0, 2, 8'h06, 100, 1000);
    load_window(1, 3, 8'h01, 200, 500);
    load_window(2, 2, 8'h09, 2000, 2500);
    load_window(3, 4, 8'h03, 2000, 2000);
    load_window(4, 4, 8'h04, 3000, 3500);
    load_window(5, 2, 8'h08, 5000, 6000);
    load_window(6, 3, 8'h09, 6800, 7100);
    load_frame_id(16'h8A21, 4'b0010, 8'h06);
    load_frame_id(16'h8A22, 4'b0010, 8'h09);
    load_frame_id(16'h8A23, 4'b0010, 8'h08);
    load_frame_id(16'h8A31, 4'b0100, 8'h09);
    load_frame_id(16'h8A32, 4'b0100, 8'h01);
    load_frame_id(16'h8A41, 4'b1000, 8'h03);
    load_frame_id(16'h8A42, 4'b1000, 8'h04);
    swap_tables(base);

    // way 1 in cycles 1 to attempts, way 3 in cycle 1
    for (int c = 1; c <= attempts; c++) begin
      frame = make_frame(3, x_lengths[c - 1], ETHERTYPE_IRT, 16'h8A21);
      place(frame, SFD_DIBIT, at_timer(base, c - 1, 9500));
      send(frame);
      x_frames.push_back(frame);
      frame = make_frame(1, 64, ETHERTYPE_IRT, 16'h8A22);
      place(frame, ID_DIBIT, at_timer(base, c, 1300));
      send(frame);
      y_frames.push_back(frame);
      frame = make_frame(4, 64, ETHERTYPE_IRT, 16'h8A23);
      place(frame, ID_DIBIT, at_timer(base, c, 3600));
      send(frame);
      z_frames.push_back(frame);
    end
    a_frame = make_frame(2, 64, ETHERTYPE_IRT, 16'h8A41);
    place(a_frame, ID_DIBIT, at_timer(base, 1, 1000));
    send(a_frame);
    b_frame = make_frame(2, 64, ETHERTYPE_IRT, 16'h8A42);
    place(b_frame, ID_DIBIT, at_timer(base, 1, 2650));
    send(b_frame);

    // way 2 in the cycle after them
    cycle = at_timer(base, attempts + 1, 0);
    y_port3 = make_frame(1, 64, ETHERTYPE_IRT, 16'h8A31);
    place(y_port3, ID_DIBIT, at_timer(cycle, 0, 5200));
    send(y_port3);
    z_port3 = make_frame(4, 64, ETHERTYPE_IRT, 16'h8A32);
    place(z_port3, ID_DIBIT, at_timer(cycle, 0, 6200));
    send(z_port3);
    pulse_rise = at_timer(cycle, 0, 6500) - 3.5 * period_ns;
    wait_until(pulse_rise - 1000.0);
    fork
      pulse_cycle_start(pulse_rise);
    join_none
    do
      next_cycle_start(restart);
    while (restart < pulse_rise);
    wait_until(at_timer(restart, 0, 8000));

    for (int c = 1; c <= attempts; c++) begin
      realtime start;
      start = at_timer(base, c, 0);
      record = sent_on(2, x_frames[c - 1]);
      note($sformatf("cycle %0d: X of %0d bytes sent on port 2 from timer %0.1f to %0.1f", c, x_lengths[c - 1],
                     record == null ? -1.0 : timer_at(start, record.t_start), record == null ? -1.0 : timer_at(start, record.t_end)));
      check("2a", sent_whole(record, x_frames[c - 1]) && inside_window(record, at_timer(start, 0, 100), at_timer(start, 0, 1000)),
            $sformatf("cycle %0d: X leaves in window 6 (100 to 1000): %s", c, at_text(record, start)));
      record = sent_on(2, y_frames[c - 1]);
      note($sformatf("cycle %0d: Y sent on port 2 %s of cycle %0d", c, at_text(record, start), c));
      record = sent_on(2, z_frames[c - 1]);
      check("2a", sent_whole(record, z_frames[c - 1]) && record.t_start >= at_timer(start, 0, 5000) &&
            record.t_start <= window_bound(at_timer(start, 0, 5000)),
            $sformatf("cycle %0d: Z, decided at 3600 on an idle port, leaves within the bound of window 8 at 5000 (%0.1f): %s",
                      c, timer_at(start, window_bound(at_timer(start, 0, 5000))), at_text(record, start)));
    end

    cycle = at_timer(base, 1, 0);
    record = sent_on(4, b_frame);
    check("2a", sent_whole(record, b_frame) && record.t_start >= at_timer(cycle, 0, 3000) &&
          record.t_start <= window_bound(at_timer(cycle, 0, 3000)),
          $sformatf("B behind a window of no length leaves within the bound of window 4 at 3000 (%0.1f): %s",
                    timer_at(cycle, window_bound(at_timer(cycle, 0, 3000))), at_text(record, cycle)));
    check("2a", sent_on(4, a_frame) == null, "A, for a window of no length, is never sent");

    cycle = at_timer(base, attempts + 1, 0);
    note($sformatf("cycle_start_in rose at timer %0.1f, and the next cycle started at timer %0.1f", timer_at(cycle, pulse_rise),
                   timer_at(cycle, restart)));
    record = sent_on(3, z_port3);
    check("2a", sent_whole(record, z_port3) && record.t_start >= at_timer(restart, 0, 200) &&
          record.t_start <= window_bound(at_timer(restart, 0, 200)),
          $sformatf("after the early start, Z leaves within the bound of window 1 at 200 (%0.1f): %s",
                    timer_at(restart, window_bound(at_timer(restart, 0, 200))), at_text(record, restart)));
    record = sent_on(3, y_port3);
    check("2a", sent_whole(record, y_port3) && inside_window(record, at_timer(restart, 0, 6800), at_timer(restart, 0, 7100)),
          $sformatf("after the early start, Y leaves in window 9 (6800 to 7100) of the new cycle: %s", at_text(record, restart)));
  endtask

  // Item 2b. Port 3 has windows 20 (1,000 to x) and 21 (x to x + 1,000) of a 20,000-count cycle,
  // where x is 6 us after the end of frame A. A for window 21 comes from port 1 with its frame ID
  // at 3,000, and B for window 20 from port 2 with its frame ID at 3,100, while window 20 is open
  // and port 3 is idle.
  task automatic test_staged_next();
    realtime base;
    rx_frame a_frame;
    rx_frame b_frame;
    tx_record record;
    int a_end;
    int x;

    // A's frame ID is 48 bytes ahead of its end
    a_end = 3000 + int'($ceil(48.0 * BYTE_NS / period_ns));
    x = a_end + int'($ceil(6000.0 / period_ns));
    bring_up(20000);
    load_window(0, 3, 8'h20, 1000, x);
    load_window(1, 3, 8'h21, x, x + 1000);
    load_frame_id(16'h8B21, 4'b0100, 8'h21);
    load_frame_id(16'h8B20, 4'b0100, 8'h20);
    swap_tables(base);

    a_frame = make_frame(1, 64, ETHERTYPE_IRT, 16'h8B21);
    place(a_frame, ID_DIBIT, at_timer(base, 0, 3000));
    send(a_frame);
    b_frame = make_frame(2, 64, ETHERTYPE_IRT, 16'h8B20);
    place(b_frame, ID_DIBIT, at_timer(base, 0, 3100));
    send(b_frame);
    wait_until(at_timer(base, 0, x + 1500));

    note($sformatf("A ends at timer %0.1f, and window 21 opens at %0d", timer_at(base, a_frame.t_end), x));
    record = sent_on(3, b_frame);
    check("2b", sent_whole(record, b_frame) && record.t_start <= window_bound(decision_point(b_frame)),
          $sformatf("B, for the open window 20, leaves as its decision returns, while A waits for window 21: tx_en %s ns after its SFD, bound %0.0f ns",
                    choose(record == null, "never", $sformatf("%0.0f", record == null ? 0.0 : record.t_start - b_frame.t_sfd)),
                    window_bound(decision_point(b_frame)) - b_frame.t_sfd));
    record = sent_on(3, a_frame);
    check("2b", sent_whole(record, a_frame) && record.t_start >= at_timer(base, 0, x) &&
          record.t_start <= window_bound(at_timer(base, 0, x)),
          $sformatf("A leaves within the bound of window 21 at %0d (%0.1f): %s", x,
                    timer_at(base, window_bound(at_timer(base, 0, x))), at_text(record, base)));
  endtask

  // Window-open latency since the last read: reads STAT_WINDOW_LATENCY and clears it
  task automatic take_window_latency(output int latency);
    read_counter(REG_STAT_WINDOW_LATENCY, latency);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);
  endtask

  // One frame that leaves at a window start on an idle port, with its decision in the cycle
  // before: tx_en within the bound, and STAT_WINDOW_LATENCY, cleared before, counts it
  function automatic void check_window_start(string item, string name, tx_record record, rx_frame frame, realtime start);
    check(item, sent_whole(record, frame) && record.t_start >= start && record.t_start <= window_bound(start),
          $sformatf("%s: tx_en %s ns after the window start, bound %0.1f ns (%0.1f cycles)", name,
                    choose(record == null, "never", $sformatf("%0.1f", record == null ? 0.0 : record.t_start - start)),
                    window_bound(start) - start,
                    (window_bound(start) - start) / period_ns));
  endfunction

  function automatic void check_latency_counted(string item, string name, int latency);
    check(item, latency >= 1 && latency <= WINDOW_LATENCY_LIMIT,
          $sformatf("%s: STAT_WINDOW_LATENCY counts the window, 1 to %0d: it reads %0d", name, WINDOW_LATENCY_LIMIT, latency));
  endfunction

  // Item 2c. Cycles of 12,000 counts, with windows 300 long: port 1 at timer 0, port 2 at 1,
  // port 3 at 2 and 500, port 4 at 3. Each frame is decided at timer 3,000 of the cycle before
  // its window, on an idle port: first one for port 1 alone (a window at 0), then one for port 3
  // at 2, then the reference at 500, then one for each of the four ports.
  task automatic test_early_window();
    realtime base;
    rx_frame frames [$];
    rx_frame frame;
    int latency;
    int sources [4];

    sources = '{2, 3, 4, 1};
    bring_up(12000);
    load_window(0, 1, 8'h40, 0, 300);
    load_window(1, 2, 8'h41, 1, 301);
    load_window(2, 3, 8'h42, 2, 302);
    load_window(3, 4, 8'h43, 3, 303);
    load_window(4, 3, 8'h45, 500, 800);
    for (int p = 1; p <= 4; p++)
      load_frame_id(16'h8C40 + 16'(p - 1), 4'b0001 << (p - 1), 8'h40 + 8'(p - 1));
    load_frame_id(16'h8C45, 4'b0100, 8'h45);
    swap_tables(base);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);

    // port 1 at 0 in cycle 1, port 3 at 2 in cycle 2, port 3 at 500 in cycle 3, four ports in cycle 4
    frames.push_back(make_frame(2, 64, ETHERTYPE_IRT, 16'h8C40));
    place(frames[$], ID_DIBIT, at_timer(base, 0, 3000));
    frames.push_back(make_frame(4, 64, ETHERTYPE_IRT, 16'h8C42));
    place(frames[$], ID_DIBIT, at_timer(base, 1, 3000));
    frames.push_back(make_frame(4, 64, ETHERTYPE_IRT, 16'h8C45));
    place(frames[$], ID_DIBIT, at_timer(base, 2, 3000));
    for (int p = 1; p <= 4; p++) begin
      frames.push_back(make_frame(sources[p - 1], 64, ETHERTYPE_IRT, 16'h8C40 + 16'(p - 1)));
      place(frames[$], ID_DIBIT, at_timer(base, 3, 3000));
    end
    foreach (frames[i])
      send(frames[i]);

    wait_until(at_timer(base, 1, 0) + 1000.0);
    take_window_latency(latency);
    check_window_start("2c", "window at timer 0 on port 1", sent_on(1, frames[0]), frames[0], at_timer(base, 1, 0));
    check_latency_counted("2c", "window at timer 0 on port 1", latency);

    wait_until(at_timer(base, 2, 0) + 1000.0);
    take_window_latency(latency);
    check_window_start("2c", "window at timer 2 on port 3", sent_on(3, frames[1]), frames[1], at_timer(base, 2, 2));
    check_latency_counted("2c", "window at timer 2 on port 3", latency);

    wait_until(at_timer(base, 3, 500) + 1000.0);
    take_window_latency(latency);
    check_window_start("2c", "window at timer 500 on port 3", sent_on(3, frames[2]), frames[2], at_timer(base, 3, 500));
    check_latency_counted("2c", "window at timer 500 on port 3", latency);

    wait_until(at_timer(base, 4, 0) + 1000.0);
    take_window_latency(latency);
    for (int p = 1; p <= 4; p++)
      check_window_start("2c", $sformatf("four ports, window at timer %0d on port %0d", p - 1, p), sent_on(p, frames[2 + p]),
                         frames[2 + p], at_timer(base, 4, p - 1));
    check_latency_counted("2c", "four ports at timers 0 to 3", latency);
  endtask

  // Item 2d. Cycles of 6,000 counts. On each port a window of P cycles ends at 4,000, where the
  // port's next window opens: window 12 (4,000 to 4,300) on ports 1, 2 and 3 behind P = 2, 8 and
  // 1, and on port 4 window 14, only 6 cycles long (4,000 to 4,006), behind P = 4. Ports 3 and 1
  // also have window 15 (5,000 to 5,300) behind P = 3 and 6. In cycles 1 to 6 one frame is
  // decided 2,000 cycles ahead of its window on an idle port.
  task automatic test_short_window();
    realtime base;
    rx_frame frames [6];
    tx_record record;
    int latency;
    int spans [6];
    int ports [6];
    int sources [6];
    int starts [6];
    bit [15:0] frame_ids [6];
    string name;

    spans = '{1, 4, 2, 8, 3, 6};
    ports = '{3, 4, 1, 2, 3, 1};
    sources = '{1, 1, 3, 1, 1, 3};
    starts = '{4000, 4000, 4000, 4000, 5000, 5000};
    frame_ids = '{16'h8D12, 16'h8D14, 16'h8D21, 16'h8D22, 16'h8D33, 16'h8D31};
    bring_up(6000);
    load_window(0, 2, 8'h11, 3992, 4000);
    load_window(1, 4, 8'h13, 3996, 4000);
    load_window(2, 1, 8'h11, 3998, 4000);
    load_window(3, 3, 8'h11, 3999, 4000);
    load_window(4, 1, 8'h12, 4000, 4300);
    load_window(5, 2, 8'h12, 4000, 4300);
    load_window(6, 3, 8'h12, 4000, 4300);
    load_window(7, 4, 8'h14, 4000, 4006);
    load_window(8, 1, 8'h11, 4994, 5000);
    load_window(9, 3, 8'h11, 4997, 5000);
    load_window(10, 1, 8'h15, 5000, 5300);
    load_window(11, 3, 8'h15, 5000, 5300);
    load_frame_id(16'h8D12, 4'b0100, 8'h12);
    load_frame_id(16'h8D14, 4'b1000, 8'h14);
    load_frame_id(16'h8D21, 4'b0001, 8'h12);
    load_frame_id(16'h8D22, 4'b0010, 8'h12);
    load_frame_id(16'h8D31, 4'b0001, 8'h15);
    load_frame_id(16'h8D33, 4'b0100, 8'h15);
    swap_tables(base);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);

    foreach (frames[c]) begin
      frames[c] = make_frame(sources[c], 64, ETHERTYPE_IRT, frame_ids[c]);
      place(frames[c], ID_DIBIT, at_timer(base, c + 1, starts[c] - 2000));
      send(frames[c]);
    end

    // the counter is read after each window, and the frame has ended on the wire by the time the read is done
    foreach (frames[c]) begin
      wait_until(at_timer(base, c + 1, starts[c] + 300));
      take_counter(REG_STAT_WINDOW_LATENCY, latency);
      if (ports[c] == 4)
        name = $sformatf("window 14 of 6 cycles on port 4 behind a window of %0d cycles", spans[c]);
      else
        name = $sformatf("window %0d at %0d on port %0d behind a window of %0d cycle%s", starts[c] == 4000 ? 12 : 15,
                         starts[c], ports[c], spans[c], choose(spans[c] > 1, "s", ""));
      record = sent_on(ports[c], frames[c]);
      check_window_start("2d", name, record, frames[c], at_timer(base, c + 1, starts[c]));
      check_latency_counted("2d", name, latency);
      if (ports[c] == 4)
        check("2d", sent_whole(record, frames[c]) &&
              inside_window(record, at_timer(base, c + 1, 4000), at_timer(base, c + 1, 4006)),
              $sformatf("a frame for window 14 (4000 to 4006) behind a window of 4 cycles leaves in it: %s",
                        at_text(record, at_timer(base, c + 1, 0))));
    end
  endtask

  // A non-IRT frame that its gap rule lets start at once starts within this time of its end. The
  // crossing from the wire, the staging read of 32 cycles and the crossing to the wire took 300 ns
  // in the open_window run, and a microsecond leaves room for either clock's phase.
  localparam real STORED_START_NS = 1000.0;

  // Item 5. Cycles of 8,000 counts with a byte time of 11. Port 2 has eight windows of 100 cycles,
  // one every 500 from timer 2,500, and port 1 has none. A 100-byte non-IRT frame from port 3 to
  // port 1 ends at 2,669, and a 400-byte one in the next cycle at 2,000. Then the cycle is made
  // 20,000 counts long and BIST empties the tables, so port 2 has no window left. In that same
  // cycle a 200-byte frame from port 3 to port 2 ends at 18,000.
  task automatic test_other_windows();
    realtime base;
    realtime cycle;
    rx_frame short_frame;
    rx_frame long_frame;
    rx_frame late_frame;
    tx_record record;

    bring_up(8000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_0100);
    for (int i = 0; i < 8; i++)
      load_window(i, 2, 8'h50 + 8'(i), 2500 + 500 * i, 2600 + 500 * i);
    swap_tables(base);

    short_frame = make_frame(3, 100, ETHERTYPE_OTHER);
    place(short_frame, last_dibit(short_frame), at_timer(base, 1, 2669));
    send(short_frame);
    long_frame = make_frame(3, 400, ETHERTYPE_OTHER);
    place(long_frame, last_dibit(long_frame), at_timer(base, 2, 2000));
    send(long_frame);
    wait_until(at_timer(base, 3, 0));

    record = sent_on(1, short_frame);
    check("5", sent_whole(record, short_frame) && record.t_start <= short_frame.t_end + STORED_START_NS,
          $sformatf("the 100-byte frame for port 1, which has no window, starts within %0.0f ns of its end at timer 2669: %s",
                    STORED_START_NS, at_text(record, at_timer(base, 1, 0))));
    record = sent_on(1, long_frame);
    check("5", sent_whole(record, long_frame) && record.t_start <= long_frame.t_end + STORED_START_NS,
          $sformatf("the 400-byte frame for port 1, with %0d cycles to the cycle's end against its need of %0d, starts within %0.0f ns of its end at timer 2000: %s",
                    cycle_length - 2000, gap_need(400), STORED_START_NS, at_text(record, at_timer(base, 2, 0))));

    // the new length holds for the cycle that has just started
    reg_write(REG_CYCLE_LENGTH, 20000);
    cycle_length = 20000;
    cycle = sync_rises[$];
    if (ring_end > at_timer(cycle, 0, 8000))
      setup_fault("the cycle length of 20,000 was written too late for its cycle");
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_0200);
    run_bist();
    reg_write(REG_CONTROL, 0);
    late_frame = make_frame(3, 200, ETHERTYPE_OTHER);
    place(late_frame, last_dibit(late_frame), at_timer(cycle, 0, 18000));
    if (late_frame.first_sample < ring_end + 2000.0)
      setup_fault("BIST ended too late for the 200-byte frame");
    send(late_frame);
    wait_until(at_timer(cycle, 1, 0) + STORED_START_NS + late_frame.dibits() * RMII_NS + 2000.0);

    record = sent_on(2, late_frame);
    check("5", sent_whole(record, late_frame) && record.t_start >= at_timer(cycle, 1, 0) &&
          record.t_start <= at_timer(cycle, 1, 0) + STORED_START_NS,
          $sformatf("after BIST, the 200-byte frame for port 2, with %0d cycles to the cycle's end against its need of %0d, waits for the next cycle at %0d and starts within %0.0f ns of it: %s",
                    cycle_length - 18000, gap_need(200), cycle_length, STORED_START_NS, at_text(record, cycle)));
  endtask

  // Item 11. Cycles of 16,000 counts. A run of windows of L cycles back to back from timer 4,000,
  // window 10 + i from 4,000 + iL to 4,000 + (i + 1)L, first on port 3 alone for L = 1, 2, 3, 5 and
  // 8, then on all four ports at the same timers for L = 1 and 3. In each cycle one frame for each
  // port with a run, for one of its windows, has its SFD at timer 1,000, so it is decided long
  // before its window on an idle port. Port 3's frames come from port 1, and on four ports each
  // port's frame comes from the port before it. Each stage's table is written while the stage
  // before it runs.
  localparam int RUN_START = 4000;

  // A table of 40 windows takes 0.9 ms of ring commands on one port and 2.9 ms on four, against
  // 120 us for each frame, so the runs are 12 windows long on port 3 alone and 8 on four ports.
  localparam int RUN_WINDOWS       = 12;
  localparam int RUN_WINDOWS_EVERY = 8;

  function automatic bit [15:0] run_frame_id(int port, int depth);
    return {8'h90 + 8'(port), 8'(64 * (port - 1) + 10 + depth)};
  endfunction

  task automatic test_short_run();
    realtime base;
    bit [63:0] entries [$];
    int spans [$];
    bit every_port [$];
    int depths [$];
    int shared [$];
    int latency;
    int cycles;
    int read_timer;
    int written;
    bit loaded [int];

    spans = '{1, 2, 3, 5, 8, 1, 3};
    every_port = '{0, 0, 0, 0, 0, 1, 1};
    depths = '{1, 2, 3, 7, 11};
    shared = '{2, 3, 5, 7};
    // the counter is read once a frame behind the longest run has ended on the wire
    read_timer = RUN_START + RUN_WINDOWS * 8 + 1000;
    bring_up(16000);

    foreach (depths[n])
      load_run_frame_id(3, depths[n], loaded);
    for (int p = 1; p <= 4; p++)
      foreach (shared[n])
        load_run_frame_id(p, shared[n], loaded);
    run_entries(every_port[0], spans[0], entries);
    written = 0;
    write_entries(entries, written, 0.0);
    swap_tables(base);

    foreach (spans[s]) begin
      rx_frame frames [$][4];
      int stage_depths [$][4];

      // on four ports each port meets every depth once
      cycles = every_port[s] ? shared.size() : depths.size();
      for (int c = 0; c < cycles; c++) begin
        rx_frame row [4];
        int row_depths [4];
        for (int p = 1; p <= 4; p++) begin
          row[p - 1] = null;
          row_depths[p - 1] = -1;
          if (!every_port[s] && p != 3)
            continue;
          row_depths[p - 1] = every_port[s] ? shared[(c + p) % shared.size()] : depths[c];
          row[p - 1] = make_frame(every_port[s] ? (p + 2) % 4 + 1 : 1, 64, ETHERTYPE_IRT,
                                  run_frame_id(p, row_depths[p - 1]));
          place(row[p - 1], SFD_DIBIT, at_timer(base, c, 1000));
          send(row[p - 1]);
        end
        frames.push_back(row);
        stage_depths.push_back(row_depths);
      end

      entries.delete();
      written = 0;
      if (s + 1 < spans.size())
        run_entries(every_port[s + 1], spans[s + 1], entries);

      for (int c = 0; c < cycles; c++) begin
        bit missed;
        wait_until(at_timer(base, c, read_timer));
        take_counter(REG_STAT_WINDOW_LATENCY, latency);
        missed = 0;
        for (int p = 1; p <= 4; p++) begin
          tx_record record;
          realtime start;
          realtime stop;
          bit in_window;
          int depth;
          string name;
          string seen;
          if (frames[c][p - 1] == null)
            continue;
          depth = stage_depths[c][p - 1];
          start = at_timer(base, c, RUN_START + depth * spans[s]);
          stop = at_timer(base, c, RUN_START + (depth + 1) * spans[s]);
          name = $sformatf("%swindow %0d (%0d to %0d) on port %0d behind %0d %s of %0d cycle%s",
                           choose(every_port[s], "four ports, ", ""), 10 + depth, RUN_START + depth * spans[s],
                           RUN_START + (depth + 1) * spans[s], p, depth, choose(depth == 1, "window", "windows"), spans[s],
                           choose(spans[s] > 1, "s", ""));
          record = sent_on(p, frames[c][p - 1]);
          in_window = sent_whole(record, frames[c][p - 1]) && inside_window(record, start, stop) &&
                      record.t_start <= window_bound(start);
          missed |= !in_window;
          if (record == null)
            seen = "it was not sent";
          else
            seen = $sformatf("tx_en %0.1f ns after it%s", record.t_start - start,
                             choose(sent_whole(record, frames[c][p - 1]), "", ", not whole"));
          check("11", in_window,
                $sformatf("%s: leaves whole inside the window and within the bound, by %0.1f and %0.1f ns after its start: %s",
                          name, stop + CROSSING_CYCLES * period_ns + CROSSING_NS - start, window_bound(start) - start,
                          seen));
          if (!every_port[s])
            check_latency_counted("11", name, latency);
        end
        if (every_port[s])
          check_latency_counted("11", $sformatf("four ports, windows of %0d cycle%s, cycle %0d", spans[s],
                                                choose(spans[s] > 1, "s", ""), c + 1), latency);

        // A frame that missed its window would wait for it in the next cycle and hold up the port
        // for that cycle's frame, so the engine reset clears it.
        if (missed) begin
          reg_write(REG_CONTROL, 32'h0000_0010);
          reg_write(REG_CONTROL, 32'h0000_0000);
        end
        write_entries(entries, written, c + 1 < cycles ? at_timer(base, c + 1, read_timer) : 0.0);
      end

      if (s + 1 < spans.size())
        swap_tables(base);
    end
  endtask

  // The phase table of a stage, ended by an invalid entry, since the shadow may hold a longer table
  function automatic void run_entries(bit every_port, int span, ref bit [63:0] entries [$]);
    entries.delete();
    for (int i = 0; i < (every_port ? RUN_WINDOWS_EVERY : RUN_WINDOWS); i++)
      for (int p = 1; p <= 4; p++)
        if (every_port || p == 3)
          entries.push_back(phase_entry(p, 8'd10 + 8'(i), RUN_START + i * span, RUN_START + (i + 1) * span));
    entries.push_back(64'd0);
  endfunction

  // Writes the shadow table's next entries, as many as end on the ring before a deadline, or all of
  // them with a deadline of 0
  task automatic write_entries(ref bit [63:0] entries [$], ref int written, input realtime deadline);
    while (entries.size() > 0) begin
      realtime first;
      first = ring_end + 8.0 * RING_NS > $realtime ? ring_end : $realtime;
      if (deadline > 0.0 &&
          first + table_write_commands(TABLE_PHASE, written, entries[0]) * RING_COMMAND_NS > deadline - RING_NS)
        break;
      table_write(TABLE_PHASE, written, entries[0]);
      void'(entries.pop_front());
      written++;
    end
  endtask

  task automatic load_run_frame_id(int port, int depth, ref bit loaded [int]);
    if (loaded.exists(run_frame_id(port, depth)))
      return;
    load_frame_id(run_frame_id(port, depth), 4'b0001 << (port - 1), 8'd10 + 8'(depth));
    loaded[run_frame_id(port, depth)] = 1;
  endtask

  // Item 13. Cycles of 9,000 counts and a table of 128 entries: first 120 windows of 30 cycles,
  // alternately on ports 1 and 2, window 20 + i from 100 + 60i, then port 4's windows 104 to 106
  // of 2 cycles and port 3's windows 100 to 102 of 1 cycle, all ending at 8,000, where port 3's
  // window 150 and port 4's window 151 open for 12 cycles. Frame 0x0D50 from port 1 for window 150
  // and 0x0D51 from port 2 for window 151 have their SFD 1.8 or 2.5 us before 8,000, one frame
  // every other cycle on idle ports. Each leaves in its window of its own cycle, its first word in
  // the FIFO within the bound. Then window 150 is made 400 cycles long behind three windows of 2
  // cycles on port 3. Last, both tables without the 120 windows, where the same frames are on time.
  localparam int FAR_START   = 8000;
  localparam int FAR_WINDOWS = 120;

  // the counter is read once a frame that left at the window start has ended on the wire
  localparam int FAR_READ_TIMER = 8900;

  function automatic void far_lead_entries(ref bit [63:0] entries [$]);
    for (int i = 0; i < FAR_WINDOWS; i++)
      entries.push_back(phase_entry(i % 2 + 1, 8'd20 + 8'(i), 100 + 60 * i, 130 + 60 * i));
  endfunction

  function automatic void far_tail_entries(bit long_window, ref bit [63:0] entries [$]);
    if (long_window) begin
      entries.push_back(phase_entry(4, 8'd104, 7994, 7996));
      entries.push_back(phase_entry(3, 8'd100, 7994, 7996));
      entries.push_back(phase_entry(4, 8'd105, 7996, 7998));
      entries.push_back(phase_entry(3, 8'd101, 7996, 7998));
      entries.push_back(phase_entry(4, 8'd106, 7998, 8000));
      entries.push_back(phase_entry(3, 8'd102, 7998, 8000));
      entries.push_back(phase_entry(3, 8'd150, FAR_START, 8400));
    end else begin
      entries.push_back(phase_entry(4, 8'd104, 7994, 7996));
      entries.push_back(phase_entry(4, 8'd105, 7996, 7998));
      entries.push_back(phase_entry(3, 8'd100, 7997, 7998));
      entries.push_back(phase_entry(4, 8'd106, 7998, 8000));
      entries.push_back(phase_entry(3, 8'd101, 7998, 7999));
      entries.push_back(phase_entry(3, 8'd102, 7999, 8000));
      entries.push_back(phase_entry(3, 8'd150, FAR_START, 8012));
    end
    entries.push_back(phase_entry(4, 8'd151, FAR_START, 8012));
  endfunction

  task automatic far_table(bit lead, bit long_window, output realtime base);
    bit [63:0] entries [$];
    int written;
    if (lead)
      far_lead_entries(entries);
    far_tail_entries(long_window, entries);
    entries.push_back(64'd0);
    written = 0;
    write_entries(entries, written, 0.0);
    swap_tables(base);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);
  endtask

  // One frame in cycle c from base, with its SFD at the last RMII edge at least offset_ns ahead of
  // the window start. The counter is read after that cycle and after the next one, in which a
  // frame that missed its window would leave.
  task automatic far_case(string item, string part, realtime base, int c, int source, bit [15:0] frame_id, int egress, int window,
                          int window_end, real offset_ns);
    realtime start;
    rx_frame frame;
    tx_record record;
    int latency;
    int latency_next;
    int cycle_left;
    string name;
    string seen;

    start = at_timer(base, c, FAR_START);
    frame = make_frame(source, 64, ETHERTYPE_IRT, frame_id);
    place(frame, SFD_DIBIT, start - offset_ns);
    if (frame.t_sfd > start - offset_ns + 0.01)
      place(frame, SFD_DIBIT, start - offset_ns - RMII_NS);
    if (decision_point(frame) > start + 0.01)
      setup_fault($sformatf("frame 0x%04h has its SFD less than the shortest window offset ahead of its window", frame_id));
    send(frame);
    name = $sformatf("%s, 0x%04h from port %0d for window %0d (%0d to %0d) on port %0d, SFD %0.1f us ahead", part, frame_id,
                     source, window, FAR_START, window_end, egress, offset_ns / 1000.0);
    note($sformatf("%s: SFD at timer %0.2f, %0.2f ns ahead of the window start, frame ID complete at %0.2f", name,
                   timer_at(at_timer(base, c, 0), frame.t_sfd), start - frame.t_sfd, timer_at(at_timer(base, c, 0), frame.t_id)));

    wait_until(at_timer(base, c, FAR_READ_TIMER));
    take_counter(REG_STAT_WINDOW_LATENCY, latency);
    wait_until(at_timer(base, c + 1, FAR_READ_TIMER));
    take_counter(REG_STAT_WINDOW_LATENCY, latency_next);

    record = sent_on(egress, frame);
    if (record == null) begin
      seen = "it was not sent";
    end else begin
      cycle_left = int'($floor(timer_at(at_timer(base, c, 0), record.t_start) / cycle_length));
      seen = $sformatf("it left in %s, tx_en %0.1f ns after that cycle's timer %0d%s",
                       choose(cycle_left == 0, "its own cycle", choose(cycle_left == 1, "the next cycle",
                                                                       $sformatf("cycle %0d from its own", cycle_left))),
                       record.t_start - at_timer(base, c + cycle_left, FAR_START), FAR_START,
                       choose(sent_whole(record, frame), "", ", not whole"));
    end
    note($sformatf("%s: %s; STAT_WINDOW_LATENCY read %0d after its own cycle and %0d after the next", name, seen, latency,
                   latency_next));

    check(item, sent_whole(record, frame) && inside_window(record, start, at_timer(base, c, window_end)),
          $sformatf("%s: leaves whole inside the window of its own cycle: %s", name, seen));
    check_window_start(item, name, record, frame, start);
    check_latency_counted(item, name, latency);

    // A frame still waiting would take the window of the next case, so the engine reset clears it.
    if (record == null) begin
      reg_write(REG_CONTROL, 32'h0000_0010);
      reg_write(REG_CONTROL, 32'h0000_0000);
    end
  endtask

  task automatic test_far_window();
    realtime base;
    real offsets [2];

    offsets = '{1800.0, 2500.0};
    bring_up(9000);
    load_frame_id(16'h0D50, 4'b0100, 8'd150);
    load_frame_id(16'h0D51, 4'b1000, 8'd151);

    // behind the 120 windows
    far_table(1, 0, base);
    foreach (offsets[k])
      far_case("13", "behind 120 windows", base, 2 * k, 1, 16'h0D50, 3, 150, 8012, offsets[k]);
    foreach (offsets[k])
      far_case("13", "behind 120 windows", base, 2 * k + 4, 2, 16'h0D51, 4, 151, 8012, offsets[k]);

    // window 150 of 400 cycles
    far_table(1, 1, base);
    foreach (offsets[k])
      far_case("13", "behind 120 windows and three of 2 cycles", base, 2 * k, 1, 16'h0D50, 3, 150, 8400, offsets[k]);

    // the 120 windows left out
    far_table(0, 0, base);
    foreach (offsets[k])
      far_case("13", "without the 120 windows", base, 2 * k, 1, 16'h0D50, 3, 150, 8012, offsets[k]);
    foreach (offsets[k])
      far_case("13", "without the 120 windows", base, 2 * k + 4, 2, 16'h0D51, 4, 151, 8012, offsets[k]);

    far_table(0, 1, base);
    foreach (offsets[k])
      far_case("13", "without the 120 windows, three of 2 cycles", base, 2 * k, 1, 16'h0D50, 3, 150, 8400, offsets[k]);
  endtask

  // Item 14. Cycles of 24,000 counts. Eight frames from two other ports wait for one long window
  // on a fourth port late in the cycle and hold threads 0 to 7. Then the fourth port receives two
  // frames for the egress port: the first for the port's third window (timer 13,000), the second
  // for its next window (timer 8,000). The frame for the third window, on the ninth thread, is
  // decided first but must not take the staging register from the frame for the next window,
  // which leaves within the bound. Each thread compares its window with each port's slots apart,
  // so the case runs once for each egress port, port 3 first.
  task automatic ninth_case(int egress, int wait_port, int fill_a, int fill_b, bit [15:0] id_base);
    realtime base;
    rx_frame fillers [8];
    rx_frame later;
    rx_frame next;
    tx_record record;
    int latency;
    int whole;
    string name;

    name = $sformatf("egress port %0d", egress);
    bring_up(24000);
    load_window(0, egress, 8'h31, 8000, 8100);
    load_window(1, egress, 8'h32, 10000, 10100);
    load_window(2, egress, 8'h33, 13000, 13100);
    load_window(3, wait_port, 8'h40, 14000, 23990);
    foreach (fillers[k])
      load_frame_id(id_base + 16'(k), 4'(1 << (wait_port - 1)), 8'h40);
    load_frame_id(id_base + 16'h10, 4'(1 << (egress - 1)), 8'h33);
    load_frame_id(id_base + 16'h11, 4'(1 << (egress - 1)), 8'h31);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);
    swap_tables(base);

    // four frames at line rate on each of the two filler ports
    foreach (fillers[k]) begin
      fillers[k] = make_frame(k % 2 == 0 ? fill_a : fill_b, 64, ETHERTYPE_IRT, id_base + 16'(k));
      if (k < 2)
        place(fillers[k], SFD_DIBIT, at_timer(base, 0, 1000) + k * RMII_NS);
      else
        place_behind(fillers[k], fillers[k - 2]);
      send(fillers[k]);
    end

    later = make_frame(wait_port, 64, ETHERTYPE_IRT, id_base + 16'h10);
    place(later, SFD_DIBIT, fillers[7].t_sfd + 200.0 * period_ns);
    send(later);
    next = make_frame(wait_port, 64, ETHERTYPE_IRT, id_base + 16'h11);
    place_behind(next, later);
    send(next);
    note($sformatf("%s: the last waiting frame's SFD at timer %0.1f, the frame for window 33 at %0.1f, for window 31 at %0.1f",
                   name, timer_at(base, fillers[7].t_sfd), timer_at(base, later.t_sfd), timer_at(base, next.t_sfd)));
    if (decision_point(next) > at_timer(base, 0, 7000))
      setup_fault("the frame for window 31 is decided less than 1,000 counts ahead of it");

    wait_until(at_timer(base, 0, 9000));
    take_counter(REG_STAT_WINDOW_LATENCY, latency);
    record = sent_on(egress, next);
    check_window_start("14", $sformatf("%s: frame for the next window 31 (8000 to 8100), decided after one for window 33 on the ninth thread", name),
                       record, next, at_timer(base, 0, 8000));
    check_latency_counted("14", $sformatf("%s: frame for the next window 31", name), latency);

    wait_until(at_timer(base, 0, 23995));
    record = sent_on(egress, later);
    check("14", sent_whole(record, later) && inside_window(record, at_timer(base, 0, 13000), at_timer(base, 0, 13100)),
          $sformatf("%s: the frame for window 33 (13000 to 13100) leaves whole inside it: %s", name, at_text(record, base)));
    whole = 0;
    foreach (fillers[k]) begin
      record = sent_on(wait_port, fillers[k]);
      if (sent_whole(record, fillers[k]) && inside_window(record, at_timer(base, 0, 14000), at_timer(base, 0, 23990)))
        whole++;
    end
    check("14", whole == 8, $sformatf("%s: the eight frames for window 40 on port %0d leave whole inside it: %0d of 8",
                                      name, wait_port, whole));
  endtask

  task automatic test_ninth_thread();
    ninth_case(3, 4, 1, 2, 16'h8E10);
    ninth_case(1, 4, 2, 3, 16'h8E30);
    ninth_case(2, 4, 1, 3, 16'h8E50);
    ninth_case(4, 3, 1, 2, 16'h8E70);
  endtask

  // Item 15. Cycles of 20,000 counts. Every port has windows 0x61 (6,000 to 6,100), 0x62 (7,000 to
  // 7,100) and 0x63 (9,000 to 12,000). In each cycle IRT frames A and B from two other ports wait
  // for window 0x63 of one egress port, A decided about 12 us before B. Both are decided while 0x63
  // is still the port's third window, which is not offered for staging, so the staging order
  // alone decides which of them leaves first: A at the window start and B behind it. Free threads
  // are taken lowest first, so non-IRT fillers, dropped for want of a default egress, hold the
  // threads below A while A starts, and those below B's thread outlast B's start while the others
  // end before it. B then takes a lower thread than A. The case runs once for each egress port,
  // with A and B on threads 1 and 0, 2 and 0, 2 and 1, and 3 and 0.
  localparam int AGE_WINDOW_START = 9000;
  localparam int AGE_WINDOW_END   = 12000;

  // Fillers of 150 bytes end before B starts, and those of 400 bytes outlast B's decision. B comes
  // from the port of the filler on its thread.
  task automatic first_decided_case(realtime base, int c, int egress, input int sources [$], int a_thread,
                                    int b_thread);
    realtime cycle;
    realtime start;
    realtime stop;
    realtime short_end;
    rx_frame fillers [$];
    rx_frame a_frame;
    rx_frame b_frame;
    tx_record a_sent;
    tx_record b_sent;
    int sent_count;
    bit [31:0] free_count;
    string name;
    string order;

    cycle = at_timer(base, c, 0);
    name = $sformatf("egress port %0d, A from port %0d on thread %0d, B from port %0d on thread %0d", egress,
                     sources[a_thread], a_thread, sources[b_thread], b_thread);

    // fillers and A, one microsecond apart
    short_end = cycle;
    for (int k = 0; k < a_thread; k++) begin
      fillers.push_back(make_frame(sources[k], k < b_thread ? 400 : 150, ETHERTYPE_OTHER));
      place(fillers[k], SFD_DIBIT, at_timer(cycle, 0, 1000) + k * 1000.0);
      send(fillers[k]);
      if (k >= b_thread && fillers[k].t_end > short_end)
        short_end = fillers[k].t_end;
    end
    a_frame = make_frame(sources[a_thread], 64, ETHERTYPE_IRT, {8'h8F, 4'(egress), 4'h1});
    place(a_frame, SFD_DIBIT, at_timer(cycle, 0, 1000) + a_thread * 1000.0);
    send(a_frame);

    // B behind the last short filler, with the usual gap
    b_frame = make_frame(sources[b_thread], 64, ETHERTYPE_IRT, {8'h8F, 4'(egress), 4'h2});
    place(b_frame, 0, short_end + 49.0 * RMII_NS);
    send(b_frame);
    for (int k = 0; k < b_thread; k++)
      if (fillers[k].t_end < decision_point(b_frame))
        setup_fault($sformatf("%s: the filler on thread %0d ends before B is decided", name, k));
    if (decision_point(b_frame) > at_timer(cycle, 0, 6000) - 1000.0)
      setup_fault($sformatf("%s: B is decided less than 1 us ahead of window 0x61", name));
    note($sformatf("%s: A's SFD at timer %0.1f, B's at %0.1f", name, timer_at(cycle, a_frame.t_sfd),
                   timer_at(cycle, b_frame.t_sfd)));

    wait_until(at_timer(cycle, 0, AGE_WINDOW_END + 1000));
    start = at_timer(cycle, 0, AGE_WINDOW_START);
    stop = at_timer(cycle, 0, AGE_WINDOW_END);
    a_sent = sent_on(egress, a_frame);
    b_sent = sent_on(egress, b_frame);
    if (a_sent == null || b_sent == null)
      order = "not both sent";
    else
      order = choose(a_sent.t_start < b_sent.t_start, "A first", "B first");
    note($sformatf("%s: A sent %s, B sent %s, %s", name, at_text(a_sent, cycle), at_text(b_sent, cycle), order));

    check_window_start("15", $sformatf("%s: A, decided first, leaves first in window 0x63", name), a_sent, a_frame, start);
    check("15", a_sent != null && sent_whole(b_sent, b_frame) && inside_window(b_sent, start, stop) &&
          b_sent.t_start > a_sent.t_end,
          $sformatf("%s: B leaves whole inside window 0x63 (%0d to %0d) behind A: A %s to %s, B %s, %s", name,
                    AGE_WINDOW_START, AGE_WINDOW_END, at_text(a_sent, cycle),
                    choose(a_sent == null, "never", $sformatf("%0.1f", a_sent == null ? 0.0 : timer_at(cycle, a_sent.t_end))),
                    at_text(b_sent, cycle), order));

    take_counter(REG_PORT_TX_FRAMES + 15'(egress - 1), sent_count);
    check("15", sent_count == 2, $sformatf("%s: PORT_TX_FRAMES of port %0d counts A and B alone: it reads %0d", name,
                                           egress, sent_count));
    reg_read(REG_STAT_FREE_THREADS, free_count);
    check("15", free_count == THREADS, $sformatf("%s: every thread is free again: STAT_FREE_THREADS reads %0d of %0d",
                                                 name, free_count, THREADS));
  endtask

  task automatic test_first_decided();
    realtime base;

    bring_up(20000);
    for (int p = 1; p <= 4; p++) begin
      load_window(3 * (p - 1), p, 8'h61, 6000, 6100);
      load_window(3 * (p - 1) + 1, p, 8'h62, 7000, 7100);
      load_window(3 * (p - 1) + 2, p, 8'h63, AGE_WINDOW_START, AGE_WINDOW_END);
      load_frame_id({8'h8F, 4'(p), 4'h1}, 4'(1 << (p - 1)), 8'h63);
      load_frame_id({8'h8F, 4'(p), 4'h2}, 4'(1 << (p - 1)), 8'h63);
      reg_write(REG_PORT_TX_FRAMES + 15'(p - 1), 0);
    end
    swap_tables(base);

    first_decided_case(base, 0, 3, '{1, 2}, 1, 0);
    first_decided_case(base, 1, 1, '{2, 3, 4}, 2, 0);
    first_decided_case(base, 2, 2, '{3, 4, 1}, 2, 1);
    first_decided_case(base, 3, 4, '{1, 4, 2, 3}, 3, 0);
  endtask

  // Item 16. Cycles of 9,000 counts. Port 3 has windows 100 to 102 of 1 cycle from 7,966, then
  // ports 1, 2 and 4 have windows of 2 cycles back to back from 7,970 to 7,996, one of each port at
  // each start and used by no frame, then port 3 has windows 103 to 105 of 1 cycle from 7,997 and
  // window 150 (8,000 to 8,012). Frame 0x0D52 from port 1 or 2 for window 150 has its SFD 1.8 us
  // before 8,000. In the second table port 3's first three windows lie at 7,936 and the other
  // ports' run starts at 7,940, with the SFD 2.5 us before 8,000. Each frame leaves in its window
  // of its own cycle, its first word in the FIFO within the bound.
  // The run others_ahead puts all six of port 3's short windows ahead of the other ports' run, so
  // that the scan has to read the whole run after the frame's decision. It misses the window and
  // stays out of sign-off's list as a known miss.
  function automatic void between_entries(int first, int ahead, ref bit [63:0] entries [$]);
    int others [3] = '{1, 2, 4};

    entries.delete();
    for (int k = 0; k < ahead; k++)
      entries.push_back(phase_entry(3, 8'd100 + 8'(k), first - 1 - ahead + k, first - ahead + k));
    for (int start = first; start < 7996; start += 2)
      foreach (others[i])
        entries.push_back(phase_entry(others[i], 8'd20 + 8'((start - first) / 2), start, start + 2));
    for (int k = ahead; k < 6; k++)
      entries.push_back(phase_entry(3, 8'd100 + 8'(k), 7994 + k, 7995 + k));
    entries.push_back(phase_entry(3, 8'd150, FAR_START, 8012));
    entries.push_back(64'd0);
  endfunction

  task automatic between_table(int first, int ahead, output realtime base);
    bit [63:0] entries [$];
    int written;

    between_entries(first, ahead, entries);
    written = 0;
    write_entries(entries, written, 0.0);
    swap_tables(base);
    reg_write(REG_STAT_WINDOW_LATENCY, 0);
  endtask

  task automatic test_others_between();
    realtime base;
    string part;

    bring_up(9000);
    load_frame_id(16'h0D52, 4'b0100, 8'd150);

    between_table(7970, 3, base);
    part = "behind 3 windows of port 3 and 39 of other ports";
    far_case("16", part, base, 0, 1, 16'h0D52, 3, 150, 8012, 1800.0);
    far_case("16", part, base, 2, 2, 16'h0D52, 3, 150, 8012, 1800.0);

    between_table(7940, 3, base);
    part = "behind 3 windows of port 3 and 84 of other ports";
    far_case("16", part, base, 0, 1, 16'h0D52, 3, 150, 8012, 2500.0);
    far_case("16", part, base, 2, 2, 16'h0D52, 3, 150, 8012, 2500.0);
  endtask

  task automatic test_others_ahead();
    realtime base;

    bring_up(9000);
    load_frame_id(16'h0D52, 4'b0100, 8'd150);
    between_table(7970, 6, base);
    far_case("16", "behind 39 windows of other ports with port 3's six ahead", base, 0, 1, 16'h0D52, 3, 150, 8012,
             1800.0);
  endtask
