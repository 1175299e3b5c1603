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
