// Cases of traffic at line rate, thread reserve and RMII receive

  // Least gap between consecutive frames of a list on one port, in ns
  function automatic real least_gap(int port, rx_frame frames [$]);
    real least;
    tx_record ahead;
    least = 1.0e9;
    ahead = null;
    foreach (frames[i]) begin
      tx_record record;
      record = sent_on(port, frames[i]);
      if (record != null && ahead != null && record.t_start - ahead.t_end < least)
        least = record.t_start - ahead.t_end;
      ahead = record;
    end
    return least;
  endfunction

  // A stream of minimum frames at line rate, 12 bytes apart, from a time on
  typedef rx_frame frame_list [$];

  function automatic frame_list stream(int port, int count, bit [15:0] ethertype, bit [15:0] frame_id, realtime first_sfd);
    rx_frame frame;
    rx_frame frames [$];
    for (int i = 0; i < count; i++) begin
      frame = make_frame(port, 64, ethertype, frame_id);
      if (i == 0)
        place(frame, SFD_DIBIT, first_sfd);
      else
        place_behind(frame, frames[$]);
      frames.push_back(frame);
    end
    return frames;
  endfunction

  task automatic send_all(rx_frame frames [$]);
    foreach (frames[i])
      send(frames[i]);
  endtask

  // Frames of a stream that left whole, and the largest lag of their first dibit behind a reference
  // of their own: the bound of the decision point for IRT frames, the end of reception otherwise
  function automatic void stream_figures(int port, rx_frame frames [$], bit irt, output int whole, output real worst,
                                         output real lag_first, output real lag_last);
    whole = 0;
    worst = -1.0e9;
    lag_first = -1.0;
    lag_last = -1.0;
    foreach (frames[i]) begin
      tx_record record;
      real over;
      real lag;
      record = sent_on(port, frames[i]);
      if (!sent_whole(record, frames[i]))
        continue;
      whole++;
      over = irt ? record.t_start - window_bound(decision_point(frames[i])) :
                   record.t_start - (frames[i].t_end + STORED_START_NS);
      lag = irt ? record.t_start - frames[i].t_sfd : record.t_start - frames[i].t_end;
      if (over > worst)
        worst = over;
      if (i == 0)
        lag_first = lag;
      lag_last = lag;
    end
  endfunction

  // Gap of 12 byte times between frames that wait, with one dibit for the sampling
  localparam real LINE_RATE_GAP_NS = 12.0 * BYTE_NS + RMII_NS;

  function automatic void check_stream(string item, string name, int port, rx_frame frames [$], bit irt);
    int whole;
    real worst;
    real lag_first;
    real lag_last;
    real gap;
    stream_figures(port, frames, irt, whole, worst, lag_first, lag_last);
    gap = least_gap(port, frames);
    note($sformatf("%s: lag of the first dibit behind the %s %0.0f ns for the first frame, %0.0f ns for the last",
                   name, choose(irt, "SFD", "end of reception"), lag_first, lag_last));
    check(item, whole == frames.size(), $sformatf("%s: %0d of %0d frames leave whole on port %0d", name, whole,
                                                  frames.size(), port));
    if (irt)
      check(item, whole == frames.size() && worst <= 0.0,
            $sformatf("%s: every frame leaves within the bound of its decision point (%0.0f ns after its SFD): the latest is %0.0f ns over it",
                      name, window_bound(decision_point(frames[0])) - frames[0].t_sfd, worst));
    else
      check(item, whole == frames.size() && worst <= 0.0,
            $sformatf("%s: every frame starts within %0.0f ns of its end: the latest is %0.0f ns over it", name,
                      STORED_START_NS, worst));
    check(item, gap <= LINE_RATE_GAP_NS,
          $sformatf("%s: frames leave port %0d 12 byte times apart (at most %0.0f ns): the least gap is %0.0f ns", name, port,
                    LINE_RATE_GAP_NS, gap));
  endfunction

  // Item 3. Cycles of 20,000 counts. First 20 minimum IRT frames at line rate from port 1 for
  // port 3, whose window is open over the whole cycle, and beside them 20 minimum non-IRT frames
  // from port 2 for port 4, which has no window. Then, with windows open over the whole cycle on
  // every port, 20 minimum IRT frames on each port, cut through to the next port.
  task automatic test_line_rate();
    realtime base;
    realtime start;
    rx_frame irt_frames [$];
    rx_frame stored_frames [$];
    rx_frame ring_frames [4][$];
    rx_frame last [$];
    int count;

    count = 20;
    bring_up(20000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_0080);
    load_window(0, 3, 8'h60, 0, cycle_length);
    load_frame_id(16'h9013, 4'b0100, 8'h60);
    for (int p = 1; p <= 4; p++)
      load_frame_id(16'h9000 + 16'(p * 16 + p % 4 + 1), 4'b0001 << (p % 4), 8'h60);
    swap_tables(base);

    irt_frames = stream(1, count, ETHERTYPE_IRT, 16'h9013, base + 2000.0);
    stored_frames = stream(2, count, ETHERTYPE_OTHER, 0, base + 2000.0);
    send_all(irt_frames);
    send_all(stored_frames);

    // the next table opens the window on every port
    for (int p = 1; p <= 4; p++)
      load_window(p - 1, p, 8'h60, 0, cycle_length);
    reg_write(REG_SWAP, 1);
    next_cycle_start(start);
    if (start < ring_end + 500.0)
      setup_fault("the second table was armed too late for the cycle");
    for (int p = 1; p <= 4; p++) begin
      ring_frames[p - 1] = stream(p, count, ETHERTYPE_IRT, 16'h9000 + 16'(p * 16 + p % 4 + 1), start + 2000.0);
      send_all(ring_frames[p - 1]);
    end
    last = ring_frames[0];
    wait_until(last[$].t_end + 10000.0);

    check_stream("3", "IRT frames from port 1 to port 3", 3, irt_frames, 1);
    check_stream("3", "non-IRT frames from port 2 to port 4", 4, stored_frames, 0);
    for (int p = 1; p <= 4; p++)
      check_stream("3", $sformatf("four ports, IRT frames from port %0d to port %0d", p, p % 4 + 1), p % 4 + 1,
                   ring_frames[p - 1], 1);
  endtask

  // Item 4. Cycles of 1,792 counts, two minimum frames at line rate. Ports 1, 3 and 4 each receive
  // six minimum IRT frames at line rate, for ports 3, 1 and 2, each frame for a window of 3 us
  // that opens 6.6 us after its end. Just before them four minimum non-IRT frames for port 1,
  // whose windows leave no gap that can hold one, take the non-IRT share of the threads.
  task automatic test_thread_reserve();
    realtime base;
    rx_frame frames [$];
    rx_frame stored [$];
    rx_frame frame;
    int sources [3];
    int egress [3];
    int line;
    int open;
    int whole;
    realtime window_open;

    sources = '{1, 3, 4};
    egress = '{3, 1, 2};
    line = int'(84.0 * BYTE_NS / period_ns);
    open = int'(3000.0 / period_ns);
    bring_up(2 * line);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_1110);
    for (int e = 1; e <= 3; e++)
      load_window(e - 1, e, 8'hA0 + 8'(e), 100, 100 + open);
    for (int e = 1; e <= 3; e++)
      load_window(2 + e, e, 8'hB0 + 8'(e), 100 + line, 100 + line + open);
    for (int r = 0; r < 3; r++) begin
      load_frame_id(16'h9A01 + 16'(2 * r), 4'b0001 << (egress[r] - 1), 8'hA0 + 8'(egress[r]));
      load_frame_id(16'h9A02 + 16'(2 * r), 4'b0001 << (egress[r] - 1), 8'hB0 + 8'(egress[r]));
    end
    swap_tables(base);

    // frame k of a port, at 6r + k in the list, has its window open at timer 100 + k line times,
    // from three cycles on
    window_open = at_timer(base, 3, 100);
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 6; k++) begin
        frame = make_frame(sources[r], 64, ETHERTYPE_IRT, 16'h9A01 + 16'(2 * r + k % 2));
        if (k == 0)
          place(frame, last_dibit(frame), window_open - 6600.0);
        else
          place_behind(frame, frames[$]);
        frames.push_back(frame);
        send(frame);
      end
    stored.push_back(make_frame(2, 64, ETHERTYPE_OTHER));
    stored.push_back(make_frame(2, 64, ETHERTYPE_OTHER));
    stored.push_back(make_frame(3, 64, ETHERTYPE_OTHER));
    stored.push_back(make_frame(4, 64, ETHERTYPE_OTHER));
    // The first to end heads port 1's queue and is dropped two to three cycles later, so port 2's
    // two frames end last, while the first IRT frames are received.
    place(stored[0], last_dibit(stored[0]), frames[0].t_sfd);
    place_behind(stored[1], stored[0]);
    place(stored[2], last_dibit(stored[2]), frames[6].first_sample - 49.0 * RMII_NS);
    place(stored[3], last_dibit(stored[3]), frames[12].first_sample - 49.0 * RMII_NS);
    foreach (stored[i])
      send(stored[i]);
    wait_until(window_open + (6.0 * line + open) * period_ns + 2000.0);

    for (int r = 0; r < 3; r++) begin
      whole = 0;
      for (int k = 0; k < 6; k++) begin
        tx_record record;
        realtime start;
        start = window_open + k * line * period_ns;
        record = sent_on(egress[r], frames[6 * r + k]);
        if (sent_whole(record, frames[6 * r + k]) && inside_window(record, start, start + open * period_ns))
          whole++;
        else
          note($sformatf("frame %0d of port %0d, for its window at %0.0f ns, was %s", k + 1, sources[r], start,
                         choose(record == null, "not sent", $sformatf("sent at %0.0f ns", record == null ? 0.0 : record.t_start))));
      end
      check("4", whole == 6, $sformatf("IRT frames from port %0d to port %0d: %0d of 6 leave in their windows", sources[r],
                                       egress[r], whole));
    end
  endtask

  // Item 6. A 100-byte non-IRT frame from port 1 to port 2 whose last 2, 4, 8 or 16 dibits carry
  // the RMII toggle of crs_dv: low on the first dibit of each nibble and high on the second.
  task automatic test_crs_toggle();
    rx_frame frames [$];
    int toggles [4];
    int errors;

    toggles = '{2, 4, 8, 16};
    bring_up(100000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_0002);
    foreach (toggles[i]) begin
      frames.push_back(make_frame(1, 100, ETHERTYPE_OTHER));
      frames[$].toggle_dibits = toggles[i];
      if (i == 0)
        place(frames[$], 0, ring_end + 2000.0);
      else
        place_behind(frames[$], frames[$ - 1], 200);
      send(frames[$]);
    end
    wait_until(frames[$].t_end + 12000.0);
    read_counter(REG_PORT_RX_ERRORS, errors);

    foreach (toggles[i])
      check("6", sent_whole(sent_on(2, frames[i]), frames[i]),
            $sformatf("the frame with crs_dv toggled over its last %0d dibits is received whole and forwarded to port 2: %s",
                      toggles[i], choose(sent_on(2, frames[i]) == null, "not sent", "sent")));
    check("6", errors == 0, $sformatf("PORT1_RX_ERRORS stays 0: it reads %0d", errors));
  endtask
