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

  // Item 4, both inputs in one run: the chunks first, on cycles of 150 us, then the threads on
  // cycles of two minimum frames at line rate. The thread case's tables and DEFAULT_EGRESS are
  // loaded while the chunk case's frames are on the wire, and an engine reset between them clears
  // what the chunk case leaves stored.
  task automatic test_thread_reserve();
    int line;
    int open;

    line = int'(84.0 * BYTE_NS / period_ns);
    open = int'(3000.0 / period_ns);
    bring_up(2 * line);
    reserve_chunks(line, open);
    reserve_threads(line, open);
  endtask

  // Ports 1, 3 and 4 send IRT frames to ports 3, 1 and 2
  task automatic load_thread_frame_ids();
    int egress [3];
    egress = '{3, 1, 2};
    for (int r = 0; r < 3; r++) begin
      load_frame_id(16'h9A01 + 16'(2 * r), 4'b0001 << (egress[r] - 1), 8'hA0 + 8'(egress[r]));
      load_frame_id(16'h9A02 + 16'(2 * r), 4'b0001 << (egress[r] - 1), 8'hB0 + 8'(egress[r]));
    end
  endtask

  task automatic load_thread_schedule(int line, int open);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_1110);
    for (int e = 1; e <= 3; e++)
      load_window(e - 1, e, 8'hA0 + 8'(e), 100, 100 + open);
    for (int e = 1; e <= 3; e++)
      load_window(2 + e, e, 8'hB0 + 8'(e), 100 + line, 100 + line + open);
  endtask

  // Item 4, chunks, with THREADS 12. Three non-IRT frames for port 2 (1,536, 1,536 and 1,024
  // bytes, 64 chunks) end on ports 1, 3 and 4 just after a cycle start and wait, since port 2's
  // windows leave no gap that fits any of them. Right behind them every port receives IRT frame
  // A of 1,536 bytes and then B of 1,536 bytes, each for a window that opens 6.6 us after its
  // end on the paired port (1 with 2, 3 with 4). Port 1 then receives C of 200 bytes for port 2,
  // for a window 6.6 us after its end. A and B take 24 chunks each, so all 256 are taken when C
  // comes, while every A is still being sent.
  task automatic reserve_chunks(int line, int open);
    realtime grid;
    realtime start;
    realtime cycle;
    realtime c_windows [2];
    rx_frame a_frames [4];
    rx_frame b_frames [4];
    rx_frame c_frame;
    rx_frame stored [3];
    rx_frame frames [$];
    tx_record record;
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    int sources [3];
    int lengths [3];
    int logged [4];
    int short_cycle;
    int length;
    int a_end;
    int a_window;
    int b_window;
    int c_window;
    int a_at;
    int b_at;
    int c_at;
    int filler;
    int port2_starts [5];
    int port2_ends [5];
    int whole;
    int copies;
    int faulty;
    int sent;
    int held;

    sources = '{1, 3, 4};
    lengths = '{1536, 1536, 1024};
    short_cycle = 2 * line;
    length = int'($ceil(150000.0 / period_ns));
    a_end = int'($ceil(127500.0 / period_ns));

    // Ahead of the swap go DEFAULT_EGRESS, ten phase entries and two frame-ID entries, 42 ring
    // commands. The swap is planned for a cycle start after them, so the frames can be placed now.
    next_cycle_start(grid);
    start = grid + short_cycle * period_ns * $ceil((42.0 * 57.0 * RING_NS + 9000.0) / (short_cycle * period_ns));

    for (int p = 1; p <= 4; p++) begin
      a_frames[p - 1] = make_frame(p, 1536, ETHERTYPE_IRT, p <= 2 ? 16'h9C41 : 16'h9C42);
      place(a_frames[p - 1], last_dibit(a_frames[p - 1]), at_timer(start, 0, a_end));
      b_frames[p - 1] = make_frame(p, 1536, ETHERTYPE_IRT, p <= 2 ? 16'h9C51 : 16'h9C52);
      place_behind(b_frames[p - 1], a_frames[p - 1]);
      frames.push_back(a_frames[p - 1]);
      frames.push_back(b_frames[p - 1]);
    end
    c_frame = make_frame(1, 200, ETHERTYPE_IRT, 16'h9C61);
    place_behind(c_frame, b_frames[0]);
    frames.push_back(c_frame);
    // port 1's frame ends first and port 4's shorter one last, so a long frame heads port 2's queue
    foreach (stored[i]) begin
      stored[i] = make_frame(sources[i], lengths[i], ETHERTYPE_OTHER);
      place(stored[i], last_dibit(stored[i]), a_frames[0].first_sample - (49 + 4 * (2 - i)) * RMII_NS);
      frames.push_back(stored[i]);
    end
    foreach (logged[q])
      logged[q] = tx_log[q].size();
    foreach (frames[i])
      send(frames[i]);

    // Windows as timer values from the planned start: A's in cycle 0, B's and C's in cycle 1. In
    // the table they are ordered B, C, A, with a short window of port 2 halfway to B's, which
    // keeps every gap of port 2 shorter than even the 1,024-byte frame needs.
    a_window = a_end + int'($ceil(6600.0 / period_ns));
    b_window = a_end + int'($ceil((b_frames[0].t_end - a_frames[0].t_end + 6600.0) / period_ns));
    c_window = a_end + int'($ceil((c_frame.t_end - a_frames[0].t_end + 6600.0) / period_ns));
    a_at = a_window;
    b_at = b_window - length;
    c_at = c_window - length;
    filler = b_at / 2;
    port2_starts = '{filler, b_at, c_at, a_at, length};
    port2_ends = '{0, filler + 100, b_at + open, c_at + open, a_at + open};
    foreach (port2_starts[i])
      if (port2_starts[i] < port2_ends[i] || port2_starts[i] - port2_ends[i] >= gap_need(1024))
        setup_fault($sformatf("the chunk case's windows at %0d, %0d and %0d do not fall as planned in a cycle of %0d",
                              a_window, b_window, c_window, length));

    reg_write(REG_DEFAULT_EGRESS, 32'h0000_2202);
    load_window(0, 2, 8'hCF, filler, filler + 100);
    for (int p = 1; p <= 4; p++)
      load_window(p, p, 8'hC2, b_at, b_at + open);
    load_window(5, 2, 8'hC3, c_at, c_at + open);
    for (int p = 1; p <= 4; p++)
      load_window(5 + p, p, 8'hC1, a_at, a_at + open);
    load_frame_id(16'h9C41, 4'b0011, 8'hC1);
    load_frame_id(16'h9C42, 4'b1100, 8'hC1);
    if (ring_end + 8.0 * RING_NS > start - 8000.0)
      setup_fault("the chunk case's tables took longer than planned");

    wait_until(start - 8000.0);
    swap_tables(cycle);
    if (cycle - start > 1.0 || start - cycle > 1.0)
      setup_fault($sformatf("the chunk case's tables swapped at %0.1f ns, planned for %0.1f ns", cycle, start));
    reg_write(REG_CYCLE_LENGTH, length);
    cycle_length = length;
    if (ring_end > at_timer(start, 0, short_cycle - 100))
      setup_fault("the chunk case's cycle length was written too late");

    load_frame_id(16'h9C51, 4'b0011, 8'hC2);
    load_frame_id(16'h9C52, 4'b1100, 8'hC2);
    load_frame_id(16'h9C61, 4'b0010, 8'hC3);
    load_thread_frame_ids();

    // free chunks between B's end and C's SFD; the read is taken as its command ends
    if (ring_end + 8.0 * RING_NS > c_frame.t_sfd - 500.0 - 48.5 * RING_NS)
      setup_fault("the ring is still busy when the chunks before C are to be read");
    wait_until(c_frame.t_sfd - 500.0 - 48.5 * RING_NS);
    addresses.push_back(REG_STAT_FREE_CHUNKS);
    reg_read_list(addresses, values);
    note($sformatf("STAT_FREE_CHUNKS just before C's SFD: %0d", values[0]));
    load_thread_schedule(line, open);

    // C's last window ends before cycle 3. The counters are read early in cycle 3, so a head that
    // times out at that cycle start is counted as dropped, and none can time out between the reads.
    c_windows[0] = at_timer(start, 0, c_window);
    c_windows[1] = at_timer(start, 1, c_window);
    if (window_bound(c_windows[1] + open * period_ns) + c_frame.dibits() * RMII_NS > at_timer(start, 3, 0))
      setup_fault("C's last window ends after cycle 3 has started");
    wait_until(at_timer(start, 3, 100));
    addresses = '{REG_STAT_TIMEOUT_DROPS, REG_STAT_NONIRT_DROPS, REG_STAT_FREE_THREADS};
    reg_read_list(addresses, values);
    held = THREADS - int'(values[2]);

    whole = 0;
    foreach (a_frames[i]) begin
      realtime opens [2];
      rx_frame pair [2];
      opens[0] = at_timer(start, 0, a_window);
      opens[1] = at_timer(start, 0, b_window);
      pair[0] = a_frames[i];
      pair[1] = b_frames[i];
      foreach (pair[k]) begin
        record = sent_on(i % 2 == 0 ? i + 2 : i, pair[k]);
        if (sent_whole(record, pair[k]) && inside_window(record, opens[k], opens[k] + open * period_ns))
          whole++;
        else
          note($sformatf("%s of port %0d, for its window at %0.0f ns, was %s", choose(k == 0, "A", "B"), i + 1, opens[k],
                         choose(record == null, "not sent whole", $sformatf("sent at %0.0f ns", record == null ? 0.0 : record.t_start))));
      end
    end
    check("4", whole == 8, $sformatf("chunks: A and B of every port leave whole in their windows, 6.6 us after their ends: %0d of 8",
                                     whole));

    record = sent_on(2, c_frame);
    check("4", sent_whole(record, c_frame) && (inside_window(record, c_windows[0], c_windows[0] + open * period_ns) ||
                                               inside_window(record, c_windows[1], c_windows[1] + open * period_ns)),
          $sformatf("chunks: C leaves whole on port 2 in its window at %0.0f ns or in the next cycle's at %0.0f ns. Every port is still sending B when the first opens, so no chip can send C there: %s",
                    c_windows[0], c_windows[1],
                    choose(record == null, "not sent", $sformatf("sent at %0.0f ns%s", record == null ? 0.0 : record.t_start,
                                                                 choose(sent_whole(record, c_frame), "", ", not whole")))));

    copies = 0;
    faulty = 0;
    foreach (logged[q])
      for (int i = logged[q]; i < tx_log[q].size(); i++) begin
        bit known;
        known = 0;
        foreach (frames[k])
          if (tx_log[q][i].tag == frames[k].tag && sent_whole(tx_log[q][i], frames[k]))
            known = 1;
        copies++;
        if (!known) begin
          faulty++;
          note($sformatf("port %0d sent %0d bytes at %0.0f ns with tag %0d%s", q + 1, tx_log[q][i].bytes.size(),
                         tx_log[q][i].t_start, tx_log[q][i].tag, choose(tx_log[q][i].fcs_good, "", " and a bad FCS")));
        end
      end
    check("4", copies > 0 && faulty == 0,
          $sformatf("chunks: every frame sent on the four ports is a whole copy of a received frame: %0d of %0d are not",
                    faulty, copies));

    sent = 0;
    foreach (stored[i])
      if (sent_whole(sent_on(2, stored[i]), stored[i]))
        sent++;
    check("4", sent + int'(values[0]) + int'(values[1]) + held == 3,
          $sformatf("chunks: each non-IRT frame for port 2 is sent, counted as dropped or still held: %0d sent, STAT_TIMEOUT_DROPS %0d, STAT_NONIRT_DROPS %0d, %0d held (threads in use of %0d), for 3 frames",
                    sent, values[0], values[1], held, THREADS));
  endtask

  // Item 4, threads. Cycles of 1,792 counts, two minimum frames at line rate. Ports 1, 3 and 4
  // each receive six minimum IRT frames at line rate, for ports 3, 1 and 2, each frame for a
  // window of 3 us that opens 6.6 us after its end. Just before them four minimum non-IRT frames
  // for port 1, whose windows leave no gap that can hold one, take the non-IRT share of the
  // threads.
  task automatic reserve_threads(int line, int open);
    realtime base;
    realtime armed;
    rx_frame frames [$];
    rx_frame stored [$];
    rx_frame frame;
    int sources [3];
    int egress [3];
    int whole;
    realtime window_open;

    sources = '{1, 3, 4};
    egress = '{3, 1, 2};
    reg_write(REG_CONTROL, 32'h0000_0010);
    reg_write(REG_CONTROL, 32'h0000_0000);
    reg_write(REG_SWAP, 1);
    armed = ring_end;
    // the timer is past the new length, so the cycle ends at once and the tables swap
    reg_write(REG_CYCLE_LENGTH, 2 * line);
    cycle_length = 2 * line;
    if (sync_rises[$] > armed + 500.0)
      base = sync_rises[$];
    else
      next_cycle_start(base);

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

  // Item 6. On every port in turn, 100-byte non-IRT frames for the next port (port 4's for port 1)
  // whose last 2, 4, 8 or 16 dibits carry the RMII toggle of crs_dv: low on the first dibit of
  // each nibble and high on the second.
  task automatic test_crs_toggle();
    rx_frame frames [4][$];
    rx_frame last;
    int toggles [4];
    int errors [4];
    int egress;

    toggles = '{2, 4, 8, 16};
    bring_up(100000);
    reg_write(REG_DEFAULT_EGRESS, 32'h0000_1842);
    for (int p = 1; p <= 4; p++)
      foreach (toggles[i]) begin
        frames[p - 1].push_back(make_frame(p, 100, ETHERTYPE_OTHER));
        frames[p - 1][$].toggle_dibits = toggles[i];
        if (last == null)
          place(frames[p - 1][$], 0, ring_end + 2000.0);
        else
          place_behind(frames[p - 1][$], last, 200);
        last = frames[p - 1][$];
        send(last);
      end
    wait_until(last.t_end + 12000.0);
    for (int p = 1; p <= 4; p++)
      read_counter(REG_PORT_RX_ERRORS + 15'(p - 1), errors[p - 1]);

    for (int p = 1; p <= 4; p++) begin
      egress = p % 4 + 1;
      foreach (toggles[i])
        check("6", sent_whole(sent_on(egress, frames[p - 1][i]), frames[p - 1][i]),
              $sformatf("the frame from port %0d with crs_dv toggled over its last %0d dibits is received whole and forwarded to port %0d: %s",
                        p, toggles[i], egress, choose(sent_on(egress, frames[p - 1][i]) == null, "not sent", "sent")));
      check("6", errors[p - 1] == 0, $sformatf("PORT%0d_RX_ERRORS stays 0: it reads %0d", p, errors[p - 1]));
    end
  endtask
