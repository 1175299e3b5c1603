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
