// Runs of the chip-level testbench, one task for each +test name

  static function automatic sent_frame irt_frame(int port, int length, bit [15:0] frame_id, bit vlan = 0,
                                          bit [31:0] delay = 0);
    return make_frame(port, length, ETHERTYPE_IRT, frame_id, vlan, delay);
  endfunction

  static function automatic sent_frame plain_frame(int port, int length, bit vlan = 0);
    return make_frame(port, length, 16'h0800, 0, vlan);
  endfunction

  // Keeps one port busy with frames until traffic_on falls
  static task automatic background(int port, int length, bit [15:0] ethertype, bit [15:0] frame_id, realtime gap);
    while (traffic_on) begin
      if (rx_queue[port].size() == 0)
        send_at(make_frame(port, length, ethertype, frame_id), $realtime + 700.0 + gap);
      @(posedge clk_rmii);
    end
  endtask

  static function automatic int counts(real ns);
    return int'(ns / period_ns);
  endfunction

  static task automatic test_workload();
    workload("");
  endtask

  // Workload: minimum frames at line rate (one every 6.72 us) on all four ports, three per IRT
  // cycle and port. Frame A's window opens 1.5 us after its SFD, while the four lookups run, so
  // the spread of the four A frames on the pins bounds the decision gaps; frame B's window
  // opens 2.28 us after its SFD, after its decision, which gives the window latency; frame C
  // has no entry and no default egress, so it is looked up and discarded. The figures carry
  // the suffix in their names.
  static task automatic workload(string suffix);
    int length;
    int offset;
    int rounds;
    int line;
    bit [31:0] values [$];
    bit [14:0] addresses [$];
    sent_frame group [$];

    line = counts(6720.0);
    length = 3 * line;
    offset = counts(750.0);
    rounds = 6;
    bring_up(length);
    for (int p = 0; p < 4; p++) begin
      bit [3:0] next_port;
      next_port = 4'b1 << ((p + 1) % 4);
      load_frame_entry(8'h10 + p, 16'h8010 + 16'(p), next_port, 8'h10 + 8'(p));
      load_frame_entry(8'h20 + p, 16'h8020 + 16'(p), next_port, 8'h20 + 8'(p));
    end
    for (int p = 0; p < 4; p++)
      load_phase_entry(p, (p + 1) % 4, 8'h10 + 8'(p), offset + counts(1500.0), offset + counts(3000.0));
    for (int p = 0; p < 4; p++)
      load_phase_entry(4 + p, (p + 1) % 4, 8'h20 + 8'(p), offset + counts(9750.0), offset + counts(11250.0));
    align_cycles(length, 16);
    swap_tables();

    for (int k = 1; k <= rounds; k++) begin
      realtime base;
      base = timer_time(k, offset);
      for (int p = 0; p < 4; p++) begin
        sent_frame frame;
        frame = irt_frame(p, 64, 16'h8010 + 16'(p));
        send_at(frame, base);
        group.push_back(frame);
        send_at(irt_frame(p, 64, 16'h8020 + 16'(p)), base + line * period_ns);
        send_at(irt_frame(p, 64, 16'h8030 + 16'(p)), base + 2 * line * period_ns);
      end
    end
    drain(timer_time(rounds + 3, 0) - $realtime);

    // spread of each group of four A frames on the pins
    for (int k = 0; k + 3 < group.size(); k += 4) begin
      realtime first;
      realtime last;
      first = 1.0e15;
      last = 0;
      for (int i = k; i < k + 4; i++) begin
        int port;
        port = (group[i].rx_port + 1) % 4;
        if (group[i].state[port] != EXPECT_SEEN)
          continue;
        if (group[i].t_tx[port] < first)
          first = group[i].t_tx[port];
        if (group[i].t_tx[port] > last)
          last = group[i].t_tx[port];
      end
      if (last > first && (last - first) / period_ns > decision_spread_max)
        decision_spread_max = (last - first) / period_ns;
    end

    addresses = '{REG_STAT_DECISION_GAP, REG_STAT_WINDOW_LATENCY};
    ring_read_list(addresses, values);
    $display("FIGURE decision_cycles%s %0d", suffix, values[0]);
    $display("FIGURE window_latency_cycles%s %0d", suffix, values[1]);
    note($sformatf("pins: four simultaneous decisions spread over %0.1f cycles; window to tx_en at most %0.1f cycles over %0d frames, of which up to %0.1f are the FIFO allowance",
                   decision_spread_max, pin_latency_max, pin_latency_frames, FIFO_ALLOWANCE_NS / period_ns));
    if (values[0] > DECISION_GAP_LIMIT)
      fail($sformatf("decision_cycles %0d over %0d", values[0], DECISION_GAP_LIMIT));
    if (values[1] > WINDOW_LATENCY_LIMIT)
      fail($sformatf("window_latency_cycles %0d over %0d", values[1], WINDOW_LATENCY_LIMIT));
    if (pin_latency_frames < 4 * rounds - 4)
      fail($sformatf("only %0d frames met a window on an idle port", pin_latency_frames));
    if (values[1] > pin_latency_max + 1.0)
      fail($sformatf("STAT_WINDOW_LATENCY %0d exceeds the %0.1f cycles seen from window start to tx_en", values[1],
                     pin_latency_max));
    if (values[0] > decision_spread_max + 3.0)
      fail($sformatf("STAT_DECISION_GAP %0d exceeds the spread of %0.1f cycles seen at the pins", values[0],
                     decision_spread_max));

    // In a period run both figures are then cleared by a write, as statistics are
    if (suffix != "") begin
      if (values[0] == 0 || values[1] == 0)
        fail("a figure reads 0 before its clear");
      ring_write(REG_STAT_DECISION_GAP, 0);
      ring_write(REG_STAT_WINDOW_LATENCY, 0);
      ring_read_list(addresses, values);
      if (values[0] != 0 || values[1] != 0)
        fail($sformatf("STAT_DECISION_GAP %0d and STAT_WINDOW_LATENCY %0d after a write", values[0], values[1]));
    end
    check_statistics(READ_RX | READ_TX);
  endtask

  // Forwarding: table hits and misses, VLAN tags, default egress, sync frames and bad frames
  static task automatic test_forwarding();
    int length;
    sent_frame frame;
    sent_frame sync_one;
    sent_frame sync_two;
    bit [31:0] values [$];
    bit [14:0] addresses [$];
    realtime sfd;
    realtime loaded;
    bit [31:0] set_low;

    length = 4000;
    bring_up(length);
    load_frame_entry(8'h01, 16'h8001, 4'b0100, 8'h01);
    load_frame_entry(8'h02, 16'h8002, 4'b1100, 8'h02);
    load_frame_entry(8'h03, 16'h8003, 4'b0110, 8'h03, CLASS_SYNC);
    load_frame_entry(8'h04, 16'h8004, 4'b1000, 8'h04, CLASS_SYNC);
    load_frame_entry(8'h05, 16'h8105, 4'b0001, 8'h01);
    load_frame_entry(8'h07, 16'h8007, 4'b0010, 8'h03, 2);
    load_frame_entry(8'h08, 16'h8008, 4'b1000, 8'h04, 3);
    load_phase_entry(0, 2, 8'h01, 200, 1300);
    load_phase_entry(1, 0, 8'h09, 200, 1300);
    load_phase_entry(2, 2, 8'h02, 1300, 2400);
    load_phase_entry(3, 3, 8'h02, 1300, 2400);
    load_phase_entry(4, 1, 8'h03, 2400, 3500);
    load_phase_entry(5, 2, 8'h03, 2400, 3500);
    load_phase_entry(6, 3, 8'h04, 2400, 3500);
    set_default_egress(16'h681F);
    align_cycles(length, 16);
    swap_tables();

    // hits, two frames for one window, a VLAN tag, misses and other EtherTypes
    send_at(irt_frame(0, 64, 16'h8001), timer_time(1, 100));
    send_at(irt_frame(3, 64, 16'h8001), timer_time(1, 300));
    send_at(irt_frame(1, 100, 16'h8002, 1), timer_time(1, 300));
    send_at(irt_frame(2, 80, 16'h8005), timer_time(1, 100));
    send_at(irt_frame(1, 64, 16'h8006), timer_time(1, 1400));
    send_at(plain_frame(0, 90), timer_time(1, 1200));
    send_at(plain_frame(3, 64, 1), timer_time(1, 1500));
    send_at(plain_frame(2, 200), timer_time(1, 2000));

    // classes 2 and 3 are forwarded as IRT, with their delay field untouched
    send_at(irt_frame(3, 64, 16'h8007, 0, 32'h0000_0100), timer_time(1, 2000));
    send_at(irt_frame(0, 64, 16'h8008, 0, 32'h0000_0200), timer_time(1, 2100));

    // a sync frame behind a VLAN tag to ports 2 and 3
    send_at(irt_frame(0, 64, 16'h8003, 1, 32'h0000_0300), timer_time(3, 1800));
    drain(timer_time(4, 0) - $realtime);

    // a sync frame to two ports, with the time base crossing 2^32 during its residence, and
    // one behind a VLAN tag whose delay field wraps; the stamp registers hold the last frames
    sfd = timer_time(1, 2000);
    loaded = $realtime + 2.0 * 5700.0;
    set_low = 32'hFFFF_FFFF - 32'(longint'((sfd - loaded) * time_increment / 256.0 / period_ns)) - 32'd1500;
    ring_write(REG_TIME_SET_LO, set_low);
    ring_write(REG_TIME_SET_HI, 0);
    sync_one = irt_frame(0, 64, 16'h8003, 0, 32'h0000_1000);
    send_at(sync_one, sfd);
    sync_two = irt_frame(1, 80, 16'h8004, 1, 32'hFFFF_FF00);
    send_at(sync_two, timer_time(1, 1900));
    drain(timer_time(2, 0) - $realtime);
    addresses = '{REG_PORT_RX_STAMP, REG_PORT_TX_STAMP + 2, REG_PORT_TX_STAMP + 4, REG_PORT_RX_STAMP + 2,
                  REG_PORT_TX_STAMP + 6};
    ring_read_list(addresses, values);
    for (int q = 1; q <= 2; q++)
      if (sync_one.state[q] != EXPECT_SEEN)
        fail($sformatf("sync frame not seen on port %0d", q + 1));
      else if (sync_one.added[q] != residence_time(values[0], values[q]))
        fail($sformatf("port %0d: sync frame gained %0d ns, stamps give %0d - %0d", q + 1, sync_one.added[q], values[q],
                       values[0]));
    if (values[0] < 32'hFFFF_F000 || values[1] > 32'h0000_1000)
      fail($sformatf("sync stamps 0x%08h and 0x%08h did not straddle the wrap of the time base", values[0], values[1]));
    if (sync_two.state[3] != EXPECT_SEEN)
      fail("VLAN sync frame not seen");
    else if (sync_two.added[3] != residence_time(values[3], values[4]))
      fail($sformatf("port 4: sync frame gained %0d ns, stamps give %0d - %0d", sync_two.added[3], values[4], values[3]));

    // bad frames: started ones end with the inverted FCS, others are dropped
    frame = irt_frame(1, 200, 16'h8001);
    corrupt_fcs(frame);
    frame.cut_through = 4'b0100;
    send_at(frame, timer_time(1, 250));
    frame = irt_frame(3, 300, 16'h8002);
    set_rx_error(frame, 150);
    frame.cut_through = 4'b0000;
    send_at(frame, timer_time(1, 1000));
    frame = irt_frame(0, 64, 16'h8003);
    corrupt_fcs(frame);
    send_at(frame, timer_time(1, 100));
    frame = irt_frame(0, 50, 16'h8003);
    frame.cut_through = 4'b0010;
    send_at(frame, timer_time(1, 2300));
    frame = plain_frame(2, 100);
    corrupt_fcs(frame);
    send_at(frame, timer_time(1, 500));
    frame = plain_frame(3, 40);
    send_at(frame, timer_time(1, 3000));

    // two non-IRT frames for port 1 that end too close to the cycle end and then to its
    // window start, so both wait in its queue until the window opens
    send_at(plain_frame(1, 64), timer_time(1, 2600));
    send_at(plain_frame(1, 64), timer_time(1, 2600));

    // a frame longer than 1,536 bytes is cut there and ends with the inverted FCS
    frame = irt_frame(2, 1600, 16'h8002);
    frame.cut_through = 4'b1000;
    send_at(frame, timer_time(1, 1800));
    drain(timer_time(7, 0) - $realtime);
    check_statistics();
  endtask

  // Windows: one, two and three egress ports at once, a window that opens during the lookup,
  // two waiting frames decided against their window order, and two frames for one window
  static task automatic test_windows();
    int length;
    sent_frame late_window;
    sent_frame early_window;

    length = 7000;
    bring_up(length);
    load_frame_entry(8'h12, 16'h8012, 4'b0110, 8'h23);
    load_frame_entry(8'h13, 16'h8013, 4'b1110, 8'h23);
    load_frame_entry(8'h14, 16'h8014, 4'b0100, 8'h24);
    load_frame_entry(8'h15, 16'h8015, 4'b1000, 8'h25);
    load_frame_entry(8'h16, 16'h8016, 4'b1000, 8'h26);
    load_frame_entry(8'h17, 16'h8017, 4'b0100, 8'h27);
    load_phase_entry(0, 1, 8'h23, 3000, 3100);
    load_phase_entry(1, 2, 8'h23, 3000, 3100);
    load_phase_entry(2, 3, 8'h23, 3000, 3100);
    load_phase_entry(3, 2, 8'h24, 4300, 4500);
    load_phase_entry(4, 3, 8'h25, 5000, 5100);
    load_phase_entry(5, 2, 8'h27, 5500, 6900);
    load_phase_entry(6, 3, 8'h26, 6400, 6500);
    align_cycles(length, 16);
    swap_tables();

    // three egress ports at once, a window opening 1.5 us after the SFD, two frames decided
    // against their window order, and two frames for one window
    send_at(irt_frame(0, 64, 16'h8013), timer_time(1, 2740));
    send_at(irt_frame(1, 64, 16'h8014), timer_time(1, 4100));
    late_window = irt_frame(0, 64, 16'h8016);
    early_window = irt_frame(2, 64, 16'h8015);
    send_at(late_window, timer_time(1, 4400));
    send_at(early_window, timer_time(1, 4700));
    send_at(irt_frame(3, 64, 16'h8017), timer_time(1, 5000));
    send_at(irt_frame(0, 64, 16'h8017), timer_time(1, 5400));

    // two egress ports at once, and one port at the shortest offset behind a VLAN tag
    send_at(irt_frame(3, 64, 16'h8012), timer_time(2, 2740));
    send_at(irt_frame(1, 64, 16'h8017, 1), timer_time(2, 5220));
    drain(timer_time(4, 0) - $realtime);

    if (late_window.state[3] == EXPECT_SEEN && early_window.state[3] == EXPECT_SEEN &&
        late_window.t_tx[3] < early_window.t_tx[3])
      fail("the frame for the later window left first");
    check_statistics(READ_RX | READ_TX);
  endtask

  // Non-IRT frames: arrival order, long frames before a window, overload beside IRT
  // traffic, frames that can never fit, and the 64-chunk share
  static task automatic test_nonirt();
    int length;
    int dropped;
    bit [14:0] addresses [$];
    bit [31:0] drops_before [$];
    bit [31:0] drops_after [$];

    length = 4500;
    bring_up(length);
    load_frame_entry(8'h31, 16'h8031, 4'b0100, 8'h31);
    load_frame_entry(8'h32, 16'h8032, 4'b0010, 8'h32);
    load_frame_entry(8'h33, 16'h8033, 4'b0001, 8'h33);
    load_phase_entry(0, 1, 8'h32, 0, 100);
    load_phase_entry(1, 1, 8'h32, 1500, 1600);
    load_phase_entry(2, 1, 8'h32, 3000, 3100);
    load_phase_entry(3, 2, 8'h31, 3700, 4000);
    load_phase_entry(4, 0, 8'h33, 4100, 4200);
    set_default_egress(16'h4844);
    align_cycles(length, 16);
    swap_tables();
    note($sformatf("%0d threads, non-IRT share %0d", threads, share));

    // arrival order at port 3
    send_at(plain_frame(0, 64), timer_time(1, 100));
    send_at(plain_frame(1, 80), timer_time(1, 150));
    send_at(plain_frame(3, 64), timer_time(1, 200));
    send_at(plain_frame(0, 100), timer_time(1, 1100));
    send_at(plain_frame(1, 64), timer_time(1, 1200));
    send_at(plain_frame(3, 90), timer_time(1, 1300));

    // long frames stored just before port 3's window; the IRT frame keeps its window
    send_at(plain_frame(0, 284), timer_time(2, 600));
    send_at(plain_frame(1, 284), timer_time(2, 650));
    for (int k = 2; k <= 4; k++)
      send_at(irt_frame(3, 64, 16'h8031), timer_time(k, 3300));
    drain(timer_time(6, 0) - $realtime);

    // overload: ports 1 to 3 send to port 4 at line rate, port 4 sends IRT frames
    set_default_egress(16'h4888);
    ring_wait();
    for (int p = 0; p < 3; p++)
      stream(p, 8, timer_time(1, 200 + 30 * p), 6720.0, 64, 16'h0800);
    for (int k = 1; k <= 2; k++) begin
      send_at(irt_frame(3, 64, 16'h8032), timer_time(k, 1200));
      send_at(irt_frame(3, 64, 16'h8031), timer_time(k, 2200));
      send_at(irt_frame(3, 64, 16'h8033), timer_time(k, 3100));
    end
    drain(timer_time(4, 0) - $realtime);

    // four long frames of 17 chunks that no gap of this cycle can hold, one for each port:
    // one finds no 65th chunk, the others time out, and IRT traffic still goes
    set_default_egress(16'h1842);
    addresses = '{REG_STAT_NONIRT_DROPS, REG_STAT_TIMEOUT_DROPS};
    ring_read_list(addresses, drops_before);
    for (int p = 0; p < 4; p++)
      send_at(plain_frame(p, 1092), timer_time(1, 100));
    send_at(irt_frame(1, 64, 16'h8031), timer_time(3, 3000));
    drain(timer_time(9, 0) - $realtime);
    ring_read_list(addresses, drops_after);
    dropped = share >= 4 ? 1 : 4 - share;
    if (drops_after[0] - drops_before[0] != dropped || drops_after[1] - drops_before[1] != 4 - dropped)
      fail($sformatf("four frames of 17 chunks: %0d dropped and %0d timed out, expected %0d and %0d",
                     drops_after[0] - drops_before[0], drops_after[1] - drops_before[1], dropped, 4 - dropped));
    check_statistics(READ_RX | READ_TX);
  endtask

  // Redundancy: a second good copy, a damaged first copy, a first copy aborted by a port
  // reset, and the controller's frame sent on both ring ports
  static task automatic test_redundancy();
    int length;
    sent_frame frame;
    bit [63:0] value;
    frame_entry_t entry;
    int cycle_of [4];

    length = 4000;
    bring_up(length);
    load_frame_entry(8'h41, 16'h8041, 4'b0100, 8'h41, CLASS_IRT, 1);
    load_frame_entry(8'h42, 16'h8042, 4'b1000, 8'h42, CLASS_IRT, 1);
    load_frame_entry(8'h43, 16'h8043, 4'b0011, 8'h43, CLASS_IRT, 1);
    load_frame_entry(8'h44, 16'h8044, 4'b0100, 8'h41, CLASS_IRT, 1);
    load_phase_entry(0, 0, 8'h43, 1000, 2000);
    load_phase_entry(1, 1, 8'h43, 1000, 2000);
    load_phase_entry(2, 2, 8'h41, 1000, 3500);
    load_phase_entry(3, 3, 8'h42, 1000, 3500);
    align_cycles(length, 16);
    swap_tables();

    // two good copies: the second is held while the first is in flight, then discarded;
    // a third in the same cycle is discarded at once
    send_at(irt_frame(0, 64, 16'h8041), timer_time(1, 200));
    send_at(irt_frame(1, 64, 16'h8041), timer_time(1, 400));
    send_at(irt_frame(1, 64, 16'h8041), timer_time(1, 1500));

    // a first copy with an FCS error is cut through and ends bad; the held copy goes
    frame = irt_frame(0, 200, 16'h8042);
    corrupt_fcs(frame);
    frame.cut_through = 4'b1000;
    send_at(frame, timer_time(2, 200));
    send_at(irt_frame(1, 64, 16'h8042), timer_time(2, 600));

    // a first copy with rx_er ends before its window; the later copy goes
    frame = irt_frame(0, 64, 16'h8042);
    set_rx_error(frame, 30);
    send_at(frame, timer_time(3, 200));
    send_at(irt_frame(1, 64, 16'h8042), timer_time(3, 1200));
    wait_until(timer_time(3, 0) + 100.0);
    cycle_of[0] = current_cycle_number() - 2;
    cycle_of[1] = current_cycle_number();

    // a first copy aborted by a reset of its port; the held copy goes
    frame = irt_frame(0, 300, 16'h8044);
    frame.cut_through = 4'b0100;
    send_at(frame, timer_time(1, 100));
    send_at(irt_frame(1, 64, 16'h8044), timer_time(1, 300));
    cycle_of[2] = current_cycle_number() + 1;
    wait_until(timer_time(1, 2000) - 48.0 * RING_NS - 200.0);
    write_control(5'b00001);
    wait_until(timer_time(0, 3600));
    release_port(0);

    // the controller's redundant frame, one frame on both ring ports, and a new cycle's copy
    send_at(irt_frame(3, 64, 16'h8043), timer_time(1, 200));
    send_at(irt_frame(1, 64, 16'h8041), timer_time(1, 300));
    cycle_of[3] = current_cycle_number() + 1;
    drain(timer_time(3, 0) - $realtime);

    // a good copy of each last cycle has left, so forwarded stays set
    table_read(TABLE_FRAME_ID, 8'h41, value);
    entry = value;
    if (entry.last_cycle != 16'(cycle_of[3]) || !entry.last_valid || !entry.forwarded)
      fail($sformatf("entry 0x41 holds cycle %0d valid %0d forwarded %0d, expected cycle %0d", entry.last_cycle,
                     entry.last_valid, entry.forwarded, cycle_of[3]));
    table_read(TABLE_FRAME_ID, 8'h42, value);
    entry = value;
    if (entry.last_cycle != 16'(cycle_of[1]) || !entry.last_valid || !entry.forwarded)
      fail($sformatf("entry 0x42 holds cycle %0d valid %0d forwarded %0d, expected cycle %0d", entry.last_cycle,
                     entry.last_valid, entry.forwarded, cycle_of[1]));
    table_read(TABLE_FRAME_ID, 8'h44, value);
    entry = value;
    if (entry.last_cycle != 16'(cycle_of[2]) || !entry.last_valid || !entry.forwarded || entry.frame_id != 16'h8044 ||
        entry.egress != 4'b0100 || !entry.redundant)
      fail($sformatf("entry 0x44 reads 0x%016h, expected cycle %0d", value, cycle_of[2]));
    check_statistics(READ_DUPLICATES | READ_TX | READ_ERRORS);
  endtask

  // Checks of the protocol run on port 3, where every redundant copy goes

  static function automatic void copy_left(string name, sent_frame frame, int cycle_number, int port = 2);
    if (frame.state[port] != EXPECT_SEEN)
      fail($sformatf("%s: frame %0d never left port %0d", name, frame.serial, port + 1));
    else if (cycle_number_at(frame.t_tx[port]) != cycle_number)
      fail($sformatf("%s: frame %0d left port %0d in IRT cycle %0d, expected %0d", name, frame.serial, port + 1,
                     cycle_number_at(frame.t_tx[port]), cycle_number));
  endfunction

  static function automatic void copy_discarded(string name, sent_frame frame);
    if (frame.appeared != 0)
      fail($sformatf("%s: frame %0d left on ports %04b, though its copy was to be discarded", name, frame.serial,
                     frame.appeared));
  endfunction

  static function automatic void left_in_order(string name, sent_frame first, sent_frame second, int port = 2);
    if (first.state[port] == EXPECT_SEEN && second.state[port] == EXPECT_SEEN && first.t_tx[port] >= second.t_tx[port])
      fail($sformatf("%s: frame %0d left port %0d after frame %0d", name, first.serial, port + 1, second.serial));
  endfunction

  // A scenario holds only if every frame reached the pins at its planned time
  static function automatic void on_time(sent_frame frame);
    if (frame.t_sfd > frame.t_earliest + 31.0 * RMII_NS + 35.0)
      fail($sformatf("frame %0d from port %0d: SFD %0.1f ns late, which breaks its scenario", frame.serial,
                     frame.rx_port + 1, frame.t_sfd - frame.t_earliest - 31.0 * RMII_NS - 34.0));
  endfunction

  // A 16-byte runt that ends with its frame ID, so it ends before its decision returns
  static function automatic sent_frame runt_frame(int port, bit [15:0] frame_id);
    sent_frame frame;
    frame = irt_frame(port, 20, frame_id);
    frame.wire_bytes = frame.data;
    frame.bad = 1;
    return frame;
  endfunction

  // Findings M1 to M10 of the protocol models. Each scenario has a wrap of the IRT cycle to
  // itself, and the copies of entries 0xA1 to 0xA3, from ports 1, 2 and 4, go to port 3, where
  // each must leave or be discarded as the specification's rules for redundant copies give.
  // M3 is covered by the aborts in the reset_port and redundancy runs. M4 and M10 cannot be
  // reached from the pins. M4 needs a frame end kept from the lookup for the 170 cycles from an
  // SFD to its decision, and M10 an engine reset inside a frame end's write-back, which a ring
  // write cannot place to the cycle, and after which either outcome is allowed.
  static task automatic test_protocol();
    int length;
    int first;
    realtime entry_read_at;
    realtime count_read_at;
    bit [31:0] value;
    bit [31:0] decisions_before;
    bit [31:0] decisions_after;
    int held_in_sweep;
    sent_frame all [$];
    sent_frame a1, b1, c1, d1, a2, b2, a3, b3, c3;
    sent_frame m2_first, m2_bad, m2_held, m2_late;
    sent_frame m7_first, m7_held, m7_next;
    sent_frame m8_first, m8_held, m8_bad, m8_next, m8_late;
    sent_frame runt_one, copy_one, runt_two, copy_two;
    sent_frame ordered [3];
    sent_frame sweep_first [9];
    sent_frame sweep_second [9];

    length = 4000;
    bring_up(length);
    load_frame_entry(8'hA1, 16'h80A1, 4'b0100, 8'hA0, CLASS_IRT, 1);
    load_frame_entry(8'hA2, 16'h80A2, 4'b0100, 8'hA0, CLASS_IRT, 1);
    load_frame_entry(8'hA3, 16'h80A3, 4'b0100, 8'hA0, CLASS_IRT, 1);
    load_frame_entry(8'h91, 16'h8091, 4'b1000, 8'h90);
    load_phase_entry(0, 2, 8'hA0, 100, length - 100);
    load_phase_entry(1, 3, 8'h90, 1900, length - 100);
    align_cycles(length, 16);
    swap_tables();
    first = current_cycle_number();

    // M1: the first copy is decided before the wrap, and the second, behind a VLAN tag, after
    // it while the first is in flight. Both have their SFD in the first cycle.
    a1 = irt_frame(0, 64, 16'h80A1);
    b1 = irt_frame(1, 64, 16'h80A1, 1);
    send_at(a1, timer_time(0, length - 400));
    send_at(b1, timer_time(0, length - 175));
    c1 = irt_frame(1, 64, 16'h80A1);
    d1 = irt_frame(0, 64, 16'h80A1);
    send_at(c1, timer_time(1, 1500));
    send_at(d1, timer_time(1, 1700));

    // M1: the first copy has ended when the second is decided after the wrap
    a2 = irt_frame(3, 64, 16'h80A2);
    b2 = irt_frame(1, 64, 16'h80A2, 1);
    send_at(a2, timer_time(1, length - 1300));
    send_at(b2, timer_time(1, length - 175));

    // M1: both copies are decided after the wrap, so the next cycle's copy must still go
    a3 = irt_frame(0, 64, 16'h80A3, 1);
    b3 = irt_frame(1, 64, 16'h80A3, 1);
    send_at(a3, timer_time(2, length - 190));
    send_at(b3, timer_time(2, length - 175));
    c3 = irt_frame(1, 64, 16'h80A3);
    send_at(c3, timer_time(3, 1500));
    entry_read_at = timer_time(3, 200) - 48.0 * RING_NS;
    count_read_at = timer_time(7, 3300);

    // M2: the first copy of one cycle ends after the next cycle's first copy is decided. That
    // copy ends bad after its second copy was held, which must then leave.
    m2_first = irt_frame(0, 160, 16'h80A1);
    send_at(m2_first, timer_time(3, 3000));
    m2_bad = irt_frame(1, 120, 16'h80A1);
    corrupt_fcs(m2_bad);
    m2_bad.cut_through = 4'b0100;
    send_at(m2_bad, timer_time(4, 300));
    m2_held = irt_frame(0, 64, 16'h80A1);
    send_at(m2_held, timer_time(4, 1000));
    m2_late = irt_frame(1, 64, 16'h80A1);
    send_at(m2_late, timer_time(4, 1900));

    // M7: a copy held behind its cycle's first copy wakes after the next cycle's first copy,
    // from the other ring port, was decided
    m7_first = irt_frame(3, 200, 16'h80A2);
    m7_held = irt_frame(0, 64, 16'h80A2);
    send_at(m7_first, timer_time(4, 3000));
    send_at(m7_held, timer_time(4, 3500));
    m7_next = irt_frame(1, 64, 16'h80A2);
    send_at(m7_next, timer_time(5, 300));

    // M8: the next cycle's first copy ends bad, which wakes the late copy of the cycle before
    m8_first = irt_frame(3, 200, 16'h80A3);
    m8_held = irt_frame(0, 64, 16'h80A3);
    send_at(m8_first, timer_time(5, 3000));
    send_at(m8_held, timer_time(5, 3500));
    m8_bad = irt_frame(1, 64, 16'h80A3);
    corrupt_fcs(m8_bad);
    send_at(m8_bad, timer_time(6, 300));
    m8_next = irt_frame(0, 64, 16'h80A3);
    m8_late = irt_frame(1, 64, 16'h80A3);
    send_at(m8_next, timer_time(6, 1500));
    send_at(m8_late, timer_time(6, 1700));

    // M5: a runt first copy ends with its frame ID. The pins cannot order the two decisions,
    // and either order must end with the good copy sent. The aborted form of M5 needs a port
    // reset inside a decision's few cycles, which a ring write cannot place.
    runt_one = runt_frame(0, 16'h80A1);
    copy_one = irt_frame(1, 64, 16'h80A1);
    send_at(runt_one, timer_time(7, 300));
    send_at(copy_one, timer_time(7, 300));

    // M9: three frames for one window on port 4, their frame IDs two dibits apart
    for (int p = 0; p < 3; p++) begin
      ordered[p] = irt_frame(p, 64, 16'h8091);
      send_at(ordered[p], timer_time(7, 1500) + 2.0 * p * RMII_NS);
    end

    runt_two = runt_frame(0, 16'h80A2);
    copy_two = irt_frame(1, 64, 16'h80A2);
    send_at(runt_two, timer_time(7, 2600));
    send_at(copy_two, timer_time(7, 2600) + 4.0 * RMII_NS);

    // M6: a bad first copy ends about when its second copy's hold is decided. The second
    // copy's frame ID moves from four dibits before the first copy's end to four after it, a
    // dibit per pair, to put first_copy_done between a hold and its thread taking it.
    for (int i = 0; i < 9; i++) begin
      bit [15:0] frame_id;
      realtime sfd;
      frame_id = i % 2 == 0 ? 16'h80A1 : 16'h80A2;
      sfd = timer_time(8 + i / 2, i % 2 == 0 ? 300 : 2100);
      sweep_first[i] = irt_frame(0, 64, frame_id);
      corrupt_fcs(sweep_first[i]);
      sweep_first[i].cut_through = 4'b0100;
      sweep_second[i] = irt_frame(1, 64, frame_id);
      send_at(sweep_first[i], sfd);
      send_at(sweep_second[i], sfd + (192 + i - 4) * RMII_NS);
    end

    // entry 0xA3 between the wrap and the next cycle's copy holds the cycle of the SFDs
    table_select(TABLE_FRAME_ID, 8'hA3);
    wait_until(entry_read_at);
    ring_write(REG_TABLE_CMD, 2);
    ring_read(REG_TABLE_DATA_LO, value);
    if (value[31:16] != 16'(first + 2) || !value[15])
      fail($sformatf("M1: entry 0xA3 holds cycle %0d valid %0d after both copies of cycle %0d", value[31:16], value[15],
                     first + 2));

    wait_until(count_read_at);
    ring_read(REG_STAT_DECISIONS, decisions_before);
    drain(timer_time(6, 0) - $realtime);
    ring_read(REG_STAT_DECISIONS, decisions_after);

    all = '{a1, b1, c1, d1, a2, b2, a3, b3, c3, m2_first, m2_bad, m2_held, m2_late, m7_first, m7_held, m7_next,
            m8_first, m8_held, m8_bad, m8_next, m8_late, runt_one, copy_one, runt_two, copy_two};
    for (int i = 0; i < 3; i++)
      all.push_back(ordered[i]);
    for (int i = 0; i < 9; i++) begin
      all.push_back(sweep_first[i]);
      all.push_back(sweep_second[i]);
    end
    foreach (all[i])
      on_time(all[i]);

    copy_left("M1", a1, first);
    copy_discarded("M1", b1);
    copy_left("M1", c1, first + 1);
    copy_discarded("M1", d1);
    copy_left("M1", a2, first + 1);
    copy_discarded("M1", b2);
    copy_left("M1", a3, first + 3);
    copy_discarded("M1", b3);
    copy_left("M1", c3, first + 3);
    left_in_order("M1", a3, c3);

    copy_left("M2", m2_first, first + 3);
    copy_left("M2", m2_bad, first + 4);
    copy_left("M2", m2_held, first + 4);
    left_in_order("M2", m2_bad, m2_held);
    copy_discarded("M2", m2_late);

    copy_left("M7", m7_first, first + 4);
    copy_discarded("M7", m7_held);
    copy_left("M7", m7_next, first + 5);

    copy_left("M8", m8_first, first + 5);
    copy_discarded("M8", m8_held);
    copy_left("M8", m8_next, first + 6);
    copy_discarded("M8", m8_late);
    left_in_order("M8", m8_first, m8_next);

    copy_discarded("M5", runt_one);
    copy_left("M5", copy_one, first + 7);
    copy_discarded("M5", runt_two);
    copy_left("M5", copy_two, first + 7);

    for (int p = 0; p < 3; p++)
      copy_left("M9", ordered[p], first + 7, 3);
    left_in_order("M9", ordered[0], ordered[1], 3);
    left_in_order("M9", ordered[1], ordered[2], 3);

    for (int i = 0; i < 9; i++) begin
      copy_left("M6", sweep_first[i], first + 8 + i / 2);
      copy_left("M6", sweep_second[i], first + 8 + i / 2);
    end

    // Decisions the pins leave open: a runt may go undecided, or be decided behind its good
    // copy and wait for it; in the sweep a second copy may or may not be held first.
    decisions_min -= 2;
    decisions_max += 2;
    duplicates_max++;
    held_in_sweep = 0;
    for (int i = 0; i < 9; i++)
      if (sweep_second[i].held) begin
        decisions_min--;
        held_in_sweep++;
      end else begin
        decisions_max += 2;
      end
    note($sformatf("sweep: %0d decisions for 9 pairs, %0d with the second copy held by the bench's order of events",
                   decisions_after - decisions_before, held_in_sweep));

    check_statistics(READ_DUPLICATES | READ_TX | READ_ERRORS);
  endtask

  // Chip reset in mid-traffic, frames during the clear, accesses right after it, and a window
  // read back just before it that must not open after it
  static task automatic test_reset_chip();
    int length;
    int stale_start;
    int stale_end;
    bit [31:0] value;
    bit [63:0] entry;
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    bit [31:0] expected;
    realtime released;
    realtime stale_opens;
    sent_frame stale;

    length = 4000;
    bring_up(length);
    load_frame_entry(8'h51, 16'h8051, 4'b0100, 8'h51);
    load_phase_entry(0, 2, 8'h51, 500, 3500);
    set_default_egress(16'h0008);
    align_cycles(length, 16);
    swap_tables();

    // The shadow table's read register is left holding a valid window for port 3. The macro
    // keeps its read data through rst_n, and the clear after the reset only writes.
    stale_start = counts(240000.0);
    stale_end = counts(247500.0);
    load_phase_entry(0, 2, 8'h52, stale_start, stale_end);
    table_read(TABLE_PHASE_SHADOW, 0, entry);
    if (entry[47:0] != shadow_table.entry[0])
      fail($sformatf("shadow phase entry 0 reads 0x%012h, written 0x%012h", entry[47:0], shadow_table.entry[0]));

    traffic_on = 1;
    fork
      background(0, 150, ETHERTYPE_IRT, 16'h8051, 2000.0);
      background(1, 120, ETHERTYPE_IRT, 16'h8051, 3000.0);
      background(3, 100, 16'h0800, 0, 1500.0);
    join_none
    wait_until(timer_time(2, 1700));

    // reset in mid-traffic; the streams go on through the reset and the clear
    chip_reset();
    released = $realtime;
    send_at(plain_frame(2, 64), released + 4500.0 + 635.0);
    repeat (2) @(posedge clk_ring);
    #20;
    ring_read(REG_ID, value);
    if (value != CHIP_ID)
      fail($sformatf("first access after the reset read 0x%08h", value));

    // every register is back at its reset value, and the tables are empty
    addresses = '{REG_CONTROL, REG_CYCLE_LENGTH, REG_CYCLE_TOLERANCE, REG_SWAP, REG_DEFAULT_EGRESS, REG_BIST,
                  REG_BIST_RESULT, REG_TIME_INC, REG_TABLE_ADDR, REG_STAT_DUPLICATES};
    ring_read_list(addresses, values);
    foreach (addresses[i]) begin
      void'(register_reset(addresses[i], threads, expected));
      if (values[i] != expected)
        fail($sformatf("register 0x%04h reads 0x%08h after the reset, expected 0x%08h", addresses[i], values[i], expected));
    end
    table_read(TABLE_FRAME_ID, 8'h51, entry);
    if (entry[63])
      fail("frame-ID entry still valid after the reset");
    table_read(TABLE_PHASE_ACTIVE, 0, entry);
    if (entry[47])
      fail("phase entry still valid after the reset");
    traffic_on = 0;
    for (int p = 0; p < 4; p++)
      wait_rx_idle(p);

    // normal forwarding again, without windows: a table hit whose only egress is its own
    // port is decided and discarded, and non-IRT frames go at once
    load_frame_entry(8'h51, 16'h8051, 4'b0001, 8'h51);
    load_frame_entry(8'h52, 16'h8052, 4'b0100, 8'h52);
    set_default_egress(16'h1842);
    ring_wait();
    send_at(irt_frame(0, 64, 16'h8051), $realtime + 2000.0);
    for (int p = 0; p < 4; p++)
      send_at(plain_frame(p, 64 + 8 * p), $realtime + 2000.0 + 200.0 * p);

    // The tables are empty after the reset, so a frame for the window loaded before it waits
    // through the first cycle, which still runs at the reset length, and times out once the
    // cycle is shortened. It must be decided well before the old window's start.
    stale = irt_frame(1, 64, 16'h8052);
    send_at(stale, $realtime + 4000.0);
    stale_opens = released + stale_start * period_ns;
    wait_until(stale_opens - 5000.0);
    if (!stale.decided)
      fail($sformatf("frame %0d was not decided 5 us before timer %0d, so it cannot test the old window", stale.serial,
                     stale_start));
    wait_until(released + (stale_end + 100) * period_ns);
    ring_write(REG_CYCLE_LENGTH, length);
    ring_wait();
    cycle_length = length;
    wait_until($realtime + 5.0 * length * period_ns);
    drain(60000.0);
    check_statistics(READ_RX | READ_TX | READ_ERRORS);
  endtask

  // Table and windows shared by the port and engine reset runs: port p sends to port p+1
  static task automatic load_ring_traffic_tables(int length);
    for (int p = 0; p < 4; p++)
      load_frame_entry(8'h61 + p, 16'h8061 + 16'(p), 4'b1 << ((p + 1) % 4), 8'h61 + 8'(p));
    for (int p = 0; p < 4; p++)
      load_phase_entry(p, (p + 1) % 4, 8'h61 + 8'(p), 100, length - 100);
    set_default_egress(16'h1842);
    align_cycles(length, 16);
    swap_tables();
  endtask

  // Each port's reset alone in mid-traffic, a frame right after each, then full traffic
  static task automatic test_reset_port();
    int length;
    sent_frame frame;

    length = 4000;
    bring_up(length);
    load_ring_traffic_tables(length);

    for (int port = 0; port < 4; port++) begin
      realtime start;
      bit [4:0] value;
      start = $realtime + 2000.0;
      for (int p = 0; p < 4; p++) begin
        frame = irt_frame(p, 300, 16'h8061 + 16'(p));
        frame.cut_through = 4'b1 << ((p + 1) % 4);
        send_at(frame, start);
      end
      wait_until(start + 10000.0 - 48.0 * RING_NS);
      value = 0;
      value[port] = 1;
      write_control(value);
      send_at(irt_frame(port, 64, 16'h8061 + 16'(port)), $realtime + 3000.0);
      wait_until($realtime + 8000.0);
      release_port(port);
      frame = irt_frame(port, 64, 16'h8061 + 16'(port));
      send_at(frame, ring_last_end + 250.0 + 31.0 * RMII_NS + 15.0);
      frame.t_earliest = ring_last_end + 250.0 - 19.0;
      drain(100000.0);
    end

    // full traffic of the longest frames, which takes the free list round all 256 chunks
    for (int p = 0; p < 4; p++) begin
      stream(p, 2, timer_time(1, 300 + 40 * p), 12000.0, MAX_FRAME, ETHERTYPE_IRT, 16'h8061 + 16'(p));
      send_at(plain_frame(p, 64), timer_time(1, 3000));
    end
    drain(timer_time(12, 0) - $realtime);
    check_statistics(READ_RX | READ_TX | READ_ERRORS);
  endtask

  // Every chunk and every thread in use at once. Each port receives a non-IRT frame of 16
  // chunks, then two IRT frames of 24 chunks back to back, the first of which waits for a
  // window 6 us after its end, as the planner allows. When the second ends, the non-IRT frames
  // hold their 64 chunks and the eight IRT frames the other 192, and all twelve threads are
  // busy. Short frames after them need chunks that came back to the free list.
  static task automatic fill_buffer();
    int window_start;
    int window_end;
    int long_cycle;
    int ahead;
    realtime cycle_start;
    realtime lead;
    realtime shift;
    sent_frame stored [4];
    bit [14:0] addresses [$];
    bit [31:0] values [$];

    if (threads != 12) begin
      note($sformatf("full buffer skipped: it needs 12 threads, the chip has %0d", threads));
      return;
    end

    // The non-IRT frames end five thirds of a short cycle before the long cycle starts (50 us at
    // 7.5 ns), so they see two cycle starts, the long cycle's own included, and leave before a
    // third would time them out. The IRT frames follow them on the wire 48 us before the long
    // cycle starts, so where the non-IRT frames end later than 50 us before it, every time
    // below moves by the difference.
    lead = 5.0 * cycle_length * period_ns / 3.0;
    shift = lead < 50000.0 ? 50000.0 - lead : 0.0;

    // The windows start beyond the 4,000-count cycle, so they open only once the long cycle
    // below is set. The first IRT frames end 75 us into it, so the windows open at 80.85 us and
    // close at 345 us, and the long cycle lasts 435 us. Until the windows open each port's gap
    // stays under the need of a stored frame of 1,024 bytes (11,560 counts at 11 cycles a byte,
    // 10,512 at 10), so the non-IRT frames wait.
    window_start = counts(80850.0 + shift);
    window_end = counts(345000.0 + shift);
    long_cycle = counts(435000.0 + shift);
    for (int p = 0; p < 4; p++)
      load_phase_entry(p, (p + 1) % 4, 8'h61 + 8'(p), window_start, window_end);
    swap_tables();

    // the non-IRT frames' SFD comes 82.4 us before their end
    ahead = 1;
    while (timer_time(ahead, 0) - lead - 82400.0 < $realtime + 5000.0)
      ahead++;
    cycle_start = timer_time(ahead, 0);
    for (int p = 0; p < 4; p++) begin
      stored[p] = plain_frame(p, 1028);
      send_at(stored[p], cycle_start - lead - 82400.0);
      send_at(irt_frame(p, MAX_FRAME, 16'h8061 + 16'(p)), cycle_start - 48000.0 + shift);
      send_at(irt_frame(p, 1480, 16'h8061 + 16'(p)), cycle_start - 46500.0 + shift);
      send_at(irt_frame(p, 128, 16'h8061 + 16'(p)), cycle_start + 206000.0 + shift);
    end

    // the cycle that starts at cycle_start is lengthened just after its start
    wait_until(cycle_start - 3400.0);
    ring_write(REG_CYCLE_LENGTH, long_cycle);
    ring_wait();
    if (ring_last_end < cycle_start + 200.0 || ring_last_end > cycle_start + 20000.0)
      fail($sformatf("CYCLE_LENGTH written %0.1f ns from the cycle start", ring_last_end - cycle_start));
    cycle_length = long_cycle;
    cycles[$].length = long_cycle;
    next_start = cycles[$].start + long_cycle * period_ns;

    // the long cycle leaves room for the non-IRT frames after the IRT frames
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (stored[p].state[q] == EXPECT_PENDING) begin
          stored[p].required[q] = stored[p].taken == TAKEN_YES && stored[p].admitted == TAKEN_YES;
          stored[p].timeout_expected[q] = 0;
        end

    // The second IRT frames end 195 us into the cycle and the first ones leave the buffer at
    // about 203 us, so the threads are read at 192 us and the chunks at 197.6 us.
    wait_until(cycle_start + 192000.0 + shift - 48.0 * RING_NS - 100.0);
    addresses = '{REG_STAT_FREE_THREADS, REG_STAT_FREE_CHUNKS};
    ring_read_list(addresses, values);
    if (values[0] != 0 || values[1] != 0)
      fail($sformatf("with the buffer full, STAT_FREE_THREADS reads %0d and STAT_FREE_CHUNKS %0d", values[0], values[1]));
    drain(long_cycle * period_ns);
  endtask

  // Engine reset in mid-traffic: transmits end bad, tables stay, the free list comes back whole
  // and can then be used up to its last chunk
  static task automatic test_reset_engine();
    int length;
    sent_frame frame;
    bit [63:0] value;
    frame_entry_t entry;
    realtime start;

    length = 4000;
    bring_up(length);
    load_ring_traffic_tables(length);

    start = timer_time(1, 200);
    for (int p = 0; p < 4; p++) begin
      send_at(irt_frame(p, 300, 16'h8061 + 16'(p)), start);
      send_at(plain_frame(p, 64), start + 26000.0);
    end
    wait_until(start + 10000.0 - 48.0 * RING_NS);
    write_control(5'b10000);
    for (int p = 0; p < 4; p++)
      send_at(irt_frame(p, 64, 16'h8061 + 16'(p)), $realtime + 2500.0);
    wait_until($realtime + 5000.0);
    write_control(5'b00000);
    drain(timer_time(3, 0) - $realtime);

    for (int p = 0; p < 4; p++) begin
      table_read(TABLE_FRAME_ID, 8'h61 + p, value);
      entry = value;
      if (!entry.valid || entry.frame_id != 16'h8061 + 16'(p) || entry.window != 8'h61 + 8'(p))
        fail($sformatf("frame-ID entry 0x%02h reads 0x%016h after the engine reset", 8'h61 + p, value));
    end
    for (int p = 0; p < 4; p++) begin
      stream(p, 2, timer_time(1, 300 + 40 * p), 12000.0, 128, ETHERTYPE_IRT, 16'h8061 + 16'(p));
      send_at(plain_frame(p, 64), timer_time(1, 3000));
    end
    drain(timer_time(4, 0) - $realtime);
    fill_buffer();
    check_statistics(READ_TX);
  endtask

  // CYCLE_NUMBER and CYCLE_TIMER against the bench's prediction; the timer is read a few
  // core cycles after the command's last edge, once the command has crossed into the core
  static task automatic read_cycle_number(string when);
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    int first;
    int expected;
    first = ring_posted;
    addresses = '{REG_CYCLE_NUMBER, REG_CYCLE_TIMER};
    ring_read_list(addresses, values);
    check_cycle_number(values[0], ring_end_time[first], when);
    expected = int'((ring_end_time[first + 1] - cycles[$].start) / period_ns);
    if (expected < 0 || expected >= cycles[$].length)
      expected = int'((ring_end_time[first + 1] - cycles[$ - 1].start) / period_ns);
    if (values[1] < expected || values[1] > expected + 40)
      fail($sformatf("CYCLE_TIMER %0d %s, the bench expected %0d to %0d", values[1], when, expected, expected + 40));
  endtask

  // Pulses on cycle_start_in: on time, missing, early, late with frames for the window of the
  // lengthened cycle, and outside the tolerance. Entry 0x71 sends to port 4 in a window from
  // 100 to 500.
  static task automatic cycle_pulses(int length, int tolerance);
    sent_frame waiting;

    // a pulse on time, then one missing
    pulse_at_timer(1, 0);
    wait_until(timer_time(1, 1000));
    read_cycle_number("after a missing pulse");

    // early pulse inside the tolerance starts the cycle at once
    pulse_at_timer(0, length - tolerance + 100);
    wait_until(timer_time(0, 1000));
    read_cycle_number("after an early pulse");

    // late pulse: the cycle is lengthened, no window opens twice and the number moves once
    send_at(irt_frame(0, 64, 16'h8071), timer_time(0, 3000));
    waiting = irt_frame(1, 64, 16'h8071);
    send_at(waiting, timer_time(1, 500));
    pulse_at_timer(1, tolerance - 100);
    wait_until(timer_time(0, 2000));
    read_cycle_number("after a late pulse");

    // pulse outside the tolerance is ignored and counted
    pulse_at_timer(1, length / 2);
    wait_until(timer_time(1, 1000));
    read_cycle_number("after an ignored pulse");
  endtask

  // IRT cycle: pulses on time, missing, early, late and outside the tolerance, the swap, and
  // cycles short enough to join the sync_out pulses
  static task automatic test_cycle();
    int length;
    int tolerance;
    bit [31:0] value;
    bit [63:0] entry;
    bit [14:0] addresses [$];
    bit [31:0] values [$];

    length = 4000;
    tolerance = 1500;
    bring_up(length);
    load_frame_entry(8'h71, 16'h8071, 4'b1000, 8'h71);
    load_frame_entry(8'h72, 16'h8072, 4'b1000, 8'h72);
    load_phase_entry(0, 3, 8'h71, 100, 500);
    align_cycles(length, tolerance);
    swap_tables();

    cycle_pulses(length, tolerance);

    // a write to the shadow table without a swap leaves the windows alone
    load_phase_entry(0, 3, 8'h72, 600, 900);
    send_at(irt_frame(2, 64, 16'h8071), timer_time(1, 100));
    wait_until(timer_time(2, 1000));
    table_read(TABLE_PHASE_ACTIVE, 0, entry);
    if (entry[44:37] != 8'h71)
      fail($sformatf("active phase entry 0 reads 0x%012h without a swap", entry[47:0]));
    table_read(TABLE_PHASE_SHADOW, 0, entry);
    if (entry[44:37] != 8'h72)
      fail($sformatf("shadow phase entry 0 reads 0x%012h after its write", entry[47:0]));

    // armed swap: the shadow refuses writes until the cycle start, then becomes active. The
    // data registers are loaded a cycle ahead, so that the refused command falls inside the cycle.
    table_select(TABLE_PHASE_SHADOW, 1);
    ring_write(REG_TABLE_DATA_LO, {13'(2000), 18'(2100), 1'b0});
    ring_write(REG_TABLE_DATA_HI, {16'h0, 1'b1, 2'd3, 8'h71, 5'(2000 >> 13)});
    table_cache_valid = 0;
    ring_wait();
    wait_until(timer_time(1, 100));
    ring_write(REG_SWAP, 1);
    ring_wait();
    swap_armed = 1;
    swap_armed_at = ring_last_end + EVENT_MARGIN_NS;
    ring_write(REG_TABLE_CMD, 1, STATUS_BUSY);
    addresses = '{REG_STATUS, REG_SWAP};
    ring_read_list(addresses, values);
    if (!values[0][STATUS_SWAP_ARMED])
      fail("STATUS does not show the swap armed");
    if (values[1][0] !== 1'b1)
      fail("SWAP reads 0 while armed");
    send_at(irt_frame(2, 64, 16'h8072), timer_time(0, 2500));
    while (swap_armed)
      @(posedge clk_core);
    wait_until(timer_time(0, 1200));
    table_read(TABLE_PHASE_ACTIVE, 0, entry);
    if (entry[44:37] != 8'h72)
      fail($sformatf("active phase entry 0 reads 0x%012h after the swap", entry[47:0]));
    table_read(TABLE_PHASE_SHADOW, 1, entry);
    if (entry[47])
      fail("a phase write refused while armed was executed");

    // a frame whose window the swap removed times out after two cycles
    send_at(irt_frame(0, 64, 16'h8071), timer_time(1, 100));
    drain(timer_time(4, 0) - $realtime);
    read_cycle_number("at the end");
    short_cycles(length, tolerance);
    check_statistics(READ_IGNORED | READ_TX);
  endtask

  // sync_out at each falling core edge, half a cycle from the edge that sets it
  static task automatic sample_sync(int samples, output bit levels [$]);
    levels.delete();
    repeat (samples) begin
      @(negedge clk_core);
      levels.push_back(sync_out);
    end
  endtask

  // Cycles far below the interface's minimum, for the pulse logic alone. At 11 counts the
  // pulses stay one cycle apart. At 10 each start comes while the last pulse is high, and the
  // pulse ends ten cycles after the last start, which the first rise after the length is
  // restored dates exactly. The bench meanwhile predicts no starts and judges no pulse width,
  // and numbers the starts hidden in the long pulse, so that CYCLE_NUMBER can be checked after.
  static task automatic short_cycles(int length, int tolerance);
    bit levels [$];
    int first;
    int hidden;
    real span;
    real after_start;
    realtime last_rise;
    realtime fall;
    realtime rise;

    tracking = 0;

    // 11 counts: from a rise on, ten cycles high and one low, four times
    ring_write(REG_CYCLE_LENGTH, 11);
    ring_wait();
    wait_until(ring_last_end + EVENT_MARGIN_NS);
    sample_sync(60, levels);
    first = -1;
    for (int i = 1; i < 12 && first < 0; i++)
      if (levels[i] && !levels[i - 1])
        first = i;
    if (first < 0)
      fail("sync_out did not rise within 12 cycles at CYCLE_LENGTH 11");
    else begin
      for (int i = 0; i < 44; i++)
        if (levels[first + i] != (i % 11 < 10)) begin
          fail($sformatf("sync_out %0d in cycle %0d of a pulse at CYCLE_LENGTH 11", levels[first + i], i % 11));
          break;
        end
    end

    // 10 counts: high through at least five starts
    sync_pauses++;
    sync_width_paused = 1;
    ring_write(REG_CYCLE_LENGTH, 10);
    ring_wait();
    wait_until(ring_last_end + EVENT_MARGIN_NS);
    last_rise = sync_rise_times[$];
    sample_sync(50, levels);
    foreach (levels[i])
      if (!levels[i]) begin
        fail($sformatf("sync_out low in cycle %0d of 50 at CYCLE_LENGTH 10", i));
        break;
      end

    // The restored cycle runs its full length from the last start, so the next rise dates it
    ring_write(REG_CYCLE_LENGTH, length);
    wait (!sync_out);
    fall = $realtime;
    @(posedge sync_out);
    rise = $realtime;
    span = (rise - last_rise) / period_ns - length;
    hidden = int'(span / 10.0);
    after_start = (fall - rise) / period_ns + length;
    note($sformatf("CYCLE_LENGTH 10: sync_out high from %0.1f ns through %0d more starts, fell %0.1f cycles after the last",
                   last_rise, hidden, after_start));
    if (hidden < 5 || span - 10.0 * hidden > 0.25 || span - 10.0 * hidden < -0.25)
      fail($sformatf("starts at CYCLE_LENGTH 10 span %0.1f cycles after the last rise", span));
    if (after_start < 9.75 || after_start > 10.25)
      fail($sformatf("sync_out fell %0.1f cycles after the last start at CYCLE_LENGTH 10", after_start));
    @(negedge clk_core);
    sync_width_paused = 0;

    // align_cycles numbers the cycles from the rises
    if (hidden > 0)
      sync_rises += hidden;
    align_cycles(length, tolerance);
    read_cycle_number("after the short cycles");
  endtask

  // BIST: refused while anything is out of reset, then run with the resets held, then reload
  static task automatic test_bist();
    int length;
    bit [31:0] value;
    bit [63:0] entry;
    int busy;
    int command;
    realtime ready_at;

    length = 4000;
    bring_up(length);
    load_frame_entry(8'h01, 16'h8001, 4'b0010, 8'h01);
    load_phase_entry(0, 1, 8'h01, 100, 3900);
    set_default_egress(16'h0002);
    align_cycles(length, 16);
    swap_tables();
    traffic_on = 1;
    fork
      background(0, 200, ETHERTYPE_IRT, 16'h8001, 2000.0);
      background(2, 100, 16'h0800, 0, 3000.0);
    join_none
    wait_until(timer_time(1, 1000));

    ring_write(REG_BIST, 1, STATUS_ERROR);
    write_control(5'b01111);
    ring_write(REG_BIST, 1, STATUS_ERROR);
    write_control(5'b10111);
    ring_write(REG_BIST, 1, STATUS_ERROR);
    write_control(5'b11111);
    ring_read(REG_BIST, value);
    if (value != 0)
      fail($sformatf("BIST reads 0x%08h after refused starts", value));

    // the run: the ring answers busy, and executes nothing, until BIST and the relink end,
    // and a read that ends just after them finds the chip ready
    command = ring_post(1, REG_BIST, 1);
    ring_write(REG_DEFAULT_EGRESS, 32'hFFFF, STATUS_BUSY);
    ring_wait();
    ready_at = ring_end_time[command] + (BIST_CYCLES + BIST_CLEAR_CYCLES + BIST_READY_MARGIN) * period_ns;
    busy = 0;
    while (ring_last_end + 3.0 * 56.0 * RING_NS < ready_at) begin
      ring_read(REG_STATUS, value, STATUS_BUSY);
      busy++;
    end
    wait_until(ready_at - 48.5 * RING_NS);
    ring_read(REG_STATUS, value);
    if (busy < 2)
      fail($sformatf("only %0d commands answered busy during BIST", busy));
    if (!value[STATUS_READY] || !value[STATUS_BIST_DONE] || value[STATUS_BIST_FAILED] || value[STATUS_BIST_RUNNING] ||
        !value[STATUS_ENGINE_RESET] || value[11:8] != 4'hF)
      fail($sformatf("STATUS 0x%08h after BIST", value));
    ring_read(REG_BIST, value);
    if (value[2:0] != 3'b010)
      fail($sformatf("BIST reads 0x%08h after the run", value));
    ring_read(REG_BIST_RESULT, value);
    if (value != 0)
      fail($sformatf("BIST_RESULT 0x%08h", value));
    ring_read(REG_DEFAULT_EGRESS, value);
    if (value != 32'h0002)
      fail($sformatf("DEFAULT_EGRESS 0x%08h: a write during BIST was executed", value));
    table_read(TABLE_FRAME_ID, 8'h01, entry);
    if (entry[63])
      fail("frame-ID entry still valid after BIST");
    table_read(TABLE_PHASE_ACTIVE, 0, entry);
    if (entry[47])
      fail("active phase entry still valid after BIST");
    model.reset();
    model.default_egress = 16'h0002;
    active_table = new();
    shadow_table = new();
    for (int i = 0; i < cycles.size(); i++)
      if (cycles[i].start > $realtime - 40000.0)
        cycles[i].table_used = active_table;
    traffic_on = 0;
    for (int p = 0; p < 4; p++)
      wait_rx_idle(p);

    // reload and traffic
    write_control(5'b00000);
    load_frame_entry(8'h01, 16'h8001, 4'b0010, 8'h01);
    load_phase_entry(0, 1, 8'h01, 100, 3900);
    swap_tables();
    send_at(irt_frame(0, 64, 16'h8001), timer_time(1, 200));
    send_at(irt_frame(3, 80, 16'h8001), timer_time(1, 300));
    send_at(plain_frame(2, 64), timer_time(1, 1000));
    drain(timer_time(3, 0) - $realtime);
    check_statistics(READ_RX);
  endtask

  // Register ring: reset values, read-back masks, refused accesses, framing errors, time base,
  // and the frame counters past 255
  static task automatic test_ring();
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] entry;
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    bit [14:0] read_write [$];
    bit [14:0] read_only [$];
    bit [14:0] missing [$];
    bit [47:0] carried [2];
    realtime loaded;

    chip_reset();
    repeat (2) @(posedge clk_ring);
    #20;
    wait_ready();
    ring_read(REG_STAT_FREE_THREADS, value);
    threads = value;
    share = nonirt_thread_share(threads);

    // reset values; the statistics are held to the bench's counts at the end of every run
    for (int a = 0; a < 16'h48; a++) begin
      if (register_access(15'(a)) != ACCESS_STAT && register_reset(15'(a), threads, expected))
        addresses.push_back(15'(a));
    end
    ring_read_list(addresses, values);
    foreach (addresses[i]) begin
      void'(register_reset(addresses[i], threads, expected));
      if (values[i] != expected)
        fail($sformatf("register 0x%04h reads 0x%08h after reset, expected 0x%08h", addresses[i], values[i], expected));
    end

    // read-back of every RW register, with unused bits ignored; the reset values above hold the zeros
    read_write = '{REG_CYCLE_TOLERANCE, REG_DEFAULT_EGRESS, REG_TIME_INC, REG_TIME_SET_LO, REG_TABLE_ADDR,
                   REG_TABLE_DATA_LO, REG_TABLE_DATA_HI, REG_CYCLE_LENGTH, REG_BYTE_TIME, REG_CONTROL};
    foreach (read_write[i])
      ring_write(read_write[i], 32'hA5A5_5A5A);
    ring_read_list(read_write, values);
    foreach (read_write[i])
      if (values[i] != (32'hA5A5_5A5A & register_mask(read_write[i])))
        fail($sformatf("register 0x%04h reads 0x%08h after writing 0xA5A55A5A", read_write[i], values[i]));
    ring_write(REG_CONTROL, 0);
    void'(register_reset(REG_CYCLE_LENGTH, threads, expected));
    ring_write(REG_CYCLE_LENGTH, expected);
    ring_write(REG_TIME_INC, time_increment);

    // BYTE_TIME keeps its four bits, whatever the upper bits hold
    ring_write(REG_BYTE_TIME, 32'hFFFF_FFF3);
    ring_read(REG_BYTE_TIME, value);
    if (value != 3)
      fail($sformatf("BYTE_TIME reads 0x%08h after writing 0xFFFFFFF3", value));
    set_byte_time(model.byte_time);

    // refused accesses: read-only registers and addresses without a register
    read_only = '{REG_ID, REG_STATUS, REG_CYCLE_NUMBER, REG_BIST_RESULT, REG_TIME_HI, REG_STAT_FREE_CHUNKS,
                  REG_PORT_TX_STAMP + 6};
    foreach (read_only[i])
      ring_write(read_only[i], 32'h1234_5678, STATUS_ERROR);
    missing = '{15'h0015, 15'h0029, 15'h003C, 15'h0048, 15'h4002, 15'h7FFF};
    foreach (missing[i]) begin
      ring_write(missing[i], 32'h0000_0001, STATUS_ERROR);
      void'(ring_post(0, missing[i], 0, STATUS_ERROR));
    end
    addresses = '{REG_ID, REG_CONTROL};
    ring_read_list(addresses, values);
    if (values[0] != CHIP_ID)
      fail($sformatf("ID reads 0x%08h", values[0]));
    if (values[1] != 0)
      fail($sformatf("CONTROL reads 0x%08h after refused writes", values[1]));

    // framing errors: 47 and 49 edges are not executed
    void'(ring_post(1, REG_DEFAULT_EGRESS, 32'h0000_1111, STATUS_FRAMING, 47));
    void'(ring_post(1, REG_DEFAULT_EGRESS, 32'h0000_2222, STATUS_FRAMING, 49));
    ring_read(REG_DEFAULT_EGRESS, value);
    if (value != (32'hA5A5_5A5A & 32'hFFFF))
      fail($sformatf("DEFAULT_EGRESS reads 0x%08h after framing errors", value));

    // statistics clear on a write
    set_default_egress(0);
    ring_wait();
    send_at(plain_frame(0, 64), $realtime + 2000.0);
    wait_rx_idle(0);
    #2000;
    ring_read(REG_PORT_RX_FRAMES, value);
    if (value != 1)
      fail($sformatf("PORT1_RX_FRAMES reads %0d after one frame", value));
    ring_write(REG_PORT_RX_FRAMES, 32'hFFFF_FFFF);
    ring_read(REG_PORT_RX_FRAMES, value);
    if (value != 0)
      fail($sformatf("PORT1_RX_FRAMES reads %0d after a write", value));
    rx_frames_min[0] = 0;
    rx_frames_max[0] = 0;

    // a table command followed at the shortest gap by the data read
    load_frame_entry(8'h22, 16'h8022, 4'b0100, 8'h22, CLASS_SYNC, 1);
    table_read(TABLE_FRAME_ID, 8'h22, entry);
    if (entry != 64'(model.entry[8'h22]))
      fail($sformatf("frame-ID entry 0x22 reads back 0x%016h, written 0x%016h", entry, 64'(model.entry[8'h22])));

    // time base: a load, the high word latched by the low read, and the increment
    ring_write(REG_TIME_SET_LO, 32'hFFFF_FF00);
    ring_write(REG_TIME_SET_HI, 32'h0000_0012);
    ring_wait();
    loaded = ring_last_end;
    ring_read(REG_TIME_LO, low);
    ring_read(REG_TIME_HI, high);
    expected = 32'hFFFF_FF00 + 32'(longint'(($realtime - 2.0 * 5700.0 - loaded) * time_increment / 256.0 / period_ns));
    if (high != 32'h13 || low > 32'h0001_0000)
      fail($sformatf("time base reads 0x%08h_%08h after loading 0x12_FFFFFF00", high, low));

    // loads just below a carry into ns bit 16, after which the upper 48 bits hold alternate
    // ones and zeros, and then the opposite
    carried = '{48'h5555_5555_5555, 48'hAAAA_AAAA_AAAA};
    addresses = '{REG_TIME_LO, REG_TIME_HI};
    foreach (carried[i]) begin
      ring_write(REG_TIME_SET_LO, {carried[i][15:0] - 16'd1, 16'hFF00});
      ring_write(REG_TIME_SET_HI, carried[i][47:16]);
      ring_read_list(addresses, values);
      if (values[1] != carried[i][47:16] || values[0][31:16] != carried[i][15:0])
        fail($sformatf("time base reads 0x%08h_%08h after the carry to 0x%012h_0000", values[1], values[0], carried[i]));
    end

    ring_write(REG_TIME_INC, 0);
    ring_read(REG_TIME_LO, low);
    ring_read(REG_TIME_LO, value);
    if (value != low)
      fail($sformatf("time base moved from 0x%08h to 0x%08h with TIME_INC 0", low, value));
    ring_write(REG_TIME_INC, time_increment);

    // busy while not ready: a BIST run with everything held in reset
    write_control(5'b11111);
    ring_write(REG_BIST, 1);
    ring_write(REG_DEFAULT_EGRESS, 32'h0000_0001, STATUS_BUSY);
    void'(ring_post(0, REG_ID, 0, STATUS_BUSY));
    do begin
      ring_read(REG_STATUS, value, -2);
    end while (ring_last_status == STATUS_BUSY);
    ring_read(REG_DEFAULT_EGRESS, value);
    if (value != 0)
      fail($sformatf("DEFAULT_EGRESS reads 0x%08h: a write answered busy was executed", value));
    write_control(5'b00000);
    wait_ready();
    drain(5000.0);

    // frame counters past 255: 260 frames from port 1 to the three other ports, a little below
    // line rate so that the queue empties again after a frame held back at the cycle end
    set_default_egress(16'h000E);
    ring_wait();
    stream(0, 260, $realtime + 10000.0, 7000.0, 64, 16'h0800);
    drain(260 * 7000.0 + 100000.0);
    check_statistics(READ_RX | READ_TX);
  endtask

  // The chip, port and engine resets one after another, each from its own bring-up
  static task automatic test_resets();
    test_reset_chip();
    test_reset_port();
    test_reset_engine();
  endtask

  // A run at a core period of its own: the workload, then the IRT cycle, sync frames and the
  // non-IRT gap rule at that period
  static task automatic test_period();
    string suffix;
    suffix = $sformatf("_%0dns", int'(period_ns));
    note($sformatf("core period %0.1f ns: TIME_INC %0d, 1 ms CYCLE_LENGTH %0d, BYTE_TIME %0d", period_ns,
                   time_inc_for(period_ns), cycle_length_for(period_ns), byte_time_for(period_ns)));
    workload(suffix);
    period_cycles(suffix);
  endtask

  // A directed non-IRT frame from port 1 to port 3: its start must come after one time, and its
  // gap must end before another
  static function automatic void left_between(string name, sent_frame frame, realtime after, realtime gap_before);
    if (frame.state[2] != EXPECT_SEEN) begin
      fail($sformatf("case %s: frame %0d never left port 3", name, frame.serial));
      return;
    end
    if (frame.t_tx[2] < after)
      fail($sformatf("case %s: frame %0d left port 3 at %0.1f ns, before %0.1f ns", name, frame.serial, frame.t_tx[2],
                     after));
    if (frame.t_gap_end[2] > gap_before)
      fail($sformatf("case %s: frame %0d ended its gap on port 3 at %0.1f ns, after %0.1f ns", name, frame.serial,
                     frame.t_gap_end[2], gap_before));
    note($sformatf("case %s: frame %0d (%0d bytes) received by %0.1f ns, left port 3 at %0.1f ns, gap ended at %0.1f ns",
                   name, frame.serial, frame.data.size(), frame.t_end, frame.t_tx[2], frame.t_gap_end[2]));
  endfunction

  // Queues a frame from port 1 whose last dibit the chip samples at about the given time
  static function automatic sent_frame plain_ending(int length, realtime end_time);
    sent_frame frame;
    frame = plain_frame(0, length);
    send_at(frame, end_time - frame.wire_bytes.size() * WIRE_BYTE_NS);
    return frame;
  endfunction

  // IRT cycle, sync frames and the gap rule at the run's period. The pulses of the cycle run come
  // first, on cycles of 4,000 counts, then sync frames to ports 2 and 4. The cycle after them is
  // lengthened to 1 ms, and non-IRT frames from port 1 meet windows on port 3 inside it:
  //   (a) a frame of 200 stored bytes that fits the gap at 11 cycles a byte but not at 14 waits
  //       for the window
  //   (b) a minimum frame held before a window has 4 cycles more than its need from that
  //       window's end to the next window, so it leaves at the end and its gap ends just before
  //       the next window; a second one with 4 cycles less waits for the end of the next window
  //   (c) with BYTE_TIME = 11 written, a frame like (a) leaves before its window, and with 14
  //       written back during that frame, the next one waits
  // Cases (a) and (c) need a byte time above 11, so they run at 6.0 ns alone; +case=a, b or c
  // keeps one case.
  static task automatic period_cycles(string suffix);
    int length;
    int tolerance;
    int long_cycle;
    int byte_time;
    int long_gap;
    int short_gap;
    int starts [7];
    string only;
    bit [31:0] value;
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    realtime cycle_start;
    realtime cycle_end;
    realtime first_rise;
    realtime second_rise;
    realtime at [7];
    sent_frame sync_one;
    sent_frame sync_two;
    sent_frame held_a;
    sent_frame fits_b;
    sent_frame short_b;
    sent_frame sent_c;
    sent_frame held_c;

    if (!$value$plusargs("case=%s", only))
      only = "";
    length = 4000;
    tolerance = 1500;
    long_cycle = cycle_length_for(period_ns);
    byte_time = byte_time_for(period_ns);
    long_gap = (nonirt_cycles(200, BYTE_TIME_RESET) + nonirt_cycles(200, byte_time)) / 2;
    short_gap = nonirt_cycles(60, byte_time) - 28;

    // window starts in the long cycle: (a), (b) twice as a pair, (c) twice
    starts[0] = counts(80000.0);
    starts[1] = counts(140000.0);
    starts[2] = starts[1] + 50 + nonirt_cycles(60, byte_time) + 4;
    starts[3] = counts(200000.0);
    starts[4] = starts[3] + 50 + nonirt_cycles(60, byte_time) - 4;
    starts[5] = counts(290000.0);
    starts[6] = counts(350000.0);

    bring_up(length);
    ring_read(REG_BYTE_TIME, value);
    if (value != byte_time)
      fail($sformatf("BYTE_TIME reads %0d, written %0d", value, byte_time));
    load_frame_entry(8'h71, 16'h8071, 4'b1000, 8'h71);
    load_frame_entry(8'h73, 16'h8073, 4'b1010, 8'h73, CLASS_SYNC);
    load_frame_entry(8'h74, 16'h8074, 4'b1000, 8'h73, CLASS_SYNC);
    load_phase_entry(0, 3, 8'h71, 100, 500);
    load_phase_entry(1, 1, 8'h73, 1000, 3000);
    load_phase_entry(2, 3, 8'h73, 1000, 3000);
    for (int i = 0; i < 7; i++)
      load_phase_entry(3 + i, 2, 8'h7A + 8'(i), starts[i], starts[i] + 50);
    set_default_egress(16'h0004);
    align_cycles(length, tolerance);
    swap_tables();
    cycle_pulses(length, tolerance);

    // sync frames: to two ports, then behind a VLAN tag with a delay field that wraps
    sync_one = irt_frame(0, 64, 16'h8073, 0, 32'h0000_1000);
    send_at(sync_one, timer_time(1, 200));
    drain(timer_time(2, 0) - $realtime);
    addresses = '{REG_PORT_RX_STAMP, REG_PORT_TX_STAMP + 2, REG_PORT_TX_STAMP + 6};
    ring_read_list(addresses, values);
    for (int i = 1; i <= 2; i++) begin
      int port;
      port = 2 * i - 1;
      if (sync_one.state[port] != EXPECT_SEEN)
        fail($sformatf("sync frame %0d not seen on port %0d", sync_one.serial, port + 1));
      else if (sync_one.added[port] != residence_time(values[0], values[i]))
        fail($sformatf("port %0d: sync frame gained %0d ns, stamps give %0d - %0d", port + 1, sync_one.added[port],
                       values[i], values[0]));
    end
    sync_two = irt_frame(2, 80, 16'h8074, 1, 32'hFFFF_FF00);
    send_at(sync_two, timer_time(1, 200));
    drain(timer_time(2, 0) - $realtime);
    addresses = '{REG_PORT_RX_STAMP + 4, REG_PORT_TX_STAMP + 6};
    ring_read_list(addresses, values);
    if (sync_two.state[3] != EXPECT_SEEN)
      fail($sformatf("sync frame %0d not seen on port 4", sync_two.serial));
    else if (sync_two.added[3] != residence_time(values[0], values[1]))
      fail($sformatf("port 4: sync frame gained %0d ns, stamps give %0d - %0d", sync_two.added[3], values[1], values[0]));

    // The cycle after next is lengthened to 1 ms just after its start
    cycle_start = timer_time(2, 0);
    wait_until(cycle_start - 3400.0);
    ring_write(REG_CYCLE_LENGTH, long_cycle);
    ring_wait();
    if (ring_last_end < cycle_start + 200.0 || ring_last_end > cycle_start + 20000.0 ||
        cycles[$].start < cycle_start - period_ns || cycles[$].start > cycle_start + period_ns)
      fail($sformatf("CYCLE_LENGTH written %0.1f ns from the cycle start", ring_last_end - cycle_start));
    cycle_length = long_cycle;
    cycles[$].length = long_cycle;
    cycle_start = cycles[$].start;
    next_start = cycle_start + long_cycle * period_ns;
    cycle_end = next_start;
    for (int i = 0; i < 7; i++)
      at[i] = cycle_start + starts[i] * period_ns;
    note($sformatf("window starts on port 3 at %0.1f, %0.1f and %0.1f, %0.1f and %0.1f, %0.1f, %0.1f ns", at[0], at[1],
                   at[2], at[3], at[4], at[5], at[6]));

    if (byte_time > BYTE_TIME_RESET && (only == "" || only == "a"))
      held_a = plain_ending(204, at[0] - long_gap * period_ns);
    if (only == "" || only == "b") begin
      fits_b = plain_ending(64, at[1] - short_gap * period_ns);
      short_b = plain_ending(64, at[3] - short_gap * period_ns);
    end
    if (byte_time > BYTE_TIME_RESET && (only == "" || only == "c")) begin
      wait_until(cycle_start + 240000.0);
      set_byte_time(BYTE_TIME_RESET);
      sent_c = plain_ending(204, at[5] - long_gap * period_ns);
      wait_until(at[5] - 10000.0);
      set_byte_time(byte_time);
      held_c = plain_ending(204, at[6] - long_gap * period_ns);
    end

    // the whole 1 ms cycle, with its closing sync_out pulse
    wait_until(cycle_end + 20.0 * period_ns);
    first_rise = 0;
    second_rise = 0;
    foreach (sync_rise_times[i]) begin
      if (sync_rise_times[i] > cycle_start - period_ns && sync_rise_times[i] < cycle_start + 10.0 * period_ns)
        first_rise = sync_rise_times[i];
      if (sync_rise_times[i] > cycle_end - period_ns && sync_rise_times[i] < cycle_end + 10.0 * period_ns)
        second_rise = sync_rise_times[i];
    end
    if (first_rise == 0 || second_rise == 0)
      fail("no sync_out pulse at one end of the 1 ms cycle");
    else if (second_rise - first_rise < 1.0e6 - period_ns || second_rise - first_rise > 1.0e6 + period_ns)
      fail($sformatf("sync_out pulses %0.1f ns apart over the 1 ms cycle", second_rise - first_rise));
    note($sformatf("1 ms cycle of %0d counts: sync_out pulses %0.1f ns apart", long_cycle, second_rise - first_rise));
    drain(20000.0);

    if (held_a != null)
      left_between("a", held_a, at[0], 1.0e15);
    if (fits_b != null) begin
      left_between("b", fits_b, at[1] + 50.0 * period_ns, at[2]);
      left_between("b", short_b, at[4] + 50.0 * period_ns, 1.0e15);
    end
    if (sent_c != null) begin
      if (sent_c.state[2] == EXPECT_SEEN && sent_c.t_tx[2] > at[5])
        fail($sformatf("case c: frame %0d left port 3 at %0.1f ns, after the window start at %0.1f ns with BYTE_TIME 11",
                       sent_c.serial, sent_c.t_tx[2], at[5]));
      left_between("c", sent_c, 0, 1.0e15);
      left_between("c", held_c, at[6], 1.0e15);
    end
    if (nonirt_margin_frames == 0)
      fail("no non-IRT frame was sent at a valid byte time");
    else
      $display("FIGURE nonirt_margin_ns%s %0d", suffix, int'(nonirt_margin_min));
    check_statistics();
  endtask
