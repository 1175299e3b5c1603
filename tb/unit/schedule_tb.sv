`timescale 1ns / 1ps

// Schedule unit: cycle timer and cycle_start_in, table swap, and every
// port's window outputs against a model of the active phase table
module schedule_tb;

  localparam int LENGTH = 1200;
  localparam int TOLERANCE = 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cycle_start_in = 1'b0;
  logic [17:0]      cycle_length = 18'(LENGTH);
  logic [15:0]      cycle_tolerance = 16'(TOLERANCE);
  logic             cycle_start;
  logic [15:0]      cycle_number;
  logic [17:0]      cycle_timer;
  logic             sync_out;
  logic             start_ignored;
  logic             swap_arm = 1'b0;
  logic             swap_armed;
  logic [3:0]       window_open;
  logic [3:0][7:0]  open_window;
  logic [3:0]       window_strobe;
  logic [3:0][7:0]  next_window;
  logic [3:0]       next_valid;
  logic [3:0][7:0]  next2_window;
  logic [3:0]       next2_valid;
  logic [3:0][17:0] gap_cycles;
  logic             ring_request = 1'b0;
  logic             ring_write = 1'b0;
  logic             ring_table = 1'b0;
  logic [7:0]       ring_index = '0;
  logic [47:0]      ring_write_data = '0;
  logic [47:0]      ring_read_data;
  logic             ring_done;
  logic             ring_refused;
  logic             clear_busy;
  logic [1:0]       bist_fail;

  int errors = 0;
  int strobes = 0;
  int opens = 0;
  int offers_late [2] = '{0, 0};
  int offers_ahead = 0;
  logic offer_early = 1'b0;
  int gap_exact = 0;
  int gap_checked = 0;

  always #3.75 clk = ~clk;

  schedule dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .test_mode       (1'b0),
    .cycle_start_in  (cycle_start_in),
    .cycle_length    (cycle_length),
    .cycle_tolerance (cycle_tolerance),
    .cycle_start     (cycle_start),
    .cycle_number    (cycle_number),
    .cycle_timer     (cycle_timer),
    .sync_out        (sync_out),
    .start_ignored   (start_ignored),
    .swap_arm        (swap_arm),
    .swap_armed      (swap_armed),
    .window_open     (window_open),
    .open_window     (open_window),
    .window_strobe   (window_strobe),
    .next_window     (next_window),
    .next_valid      (next_valid),
    .next2_window    (next2_window),
    .next2_valid     (next2_valid),
    .gap_cycles      (gap_cycles),
    .target_valid    (),
    .target_window   (),
    .target_soon     (),
    .scan_request    (1'b0),
    .scan_window     (),
    .scan_port       (),
    .scan_wanted     (1'b0),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_table      (ring_table),
    .ring_index      (ring_index),
    .ring_write_data (ring_write_data),
    .ring_read_data  (ring_read_data),
    .ring_done       (ring_done),
    .ring_refused    (ring_refused),
    .clear_busy      (clear_busy),
    .bist_active     (1'b0),
    .bist_read       (1'b0),
    .bist_write      (1'b0),
    .bist_address    (8'd0),
    .bist_pattern    (2'd0),
    .bist_expect     (2'd0),
    .bist_fail       (bist_fail)
  );

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Model of both tables; writes go to the shadow, a swap flips them
  logic [47:0] tables [2][256];
  int          active = 0;
  logic        check_windows = 1'b0;

  function automatic logic [47:0] phase(input int port, input int window, input int start, input int stop);
    return {1'b1, 2'(port), 8'(window), 18'(start), 18'(stop), 1'b0};
  endfunction

  // The port's windows after a timer value, the next cycle's included: the
  // first two, with their distance from the timer in cycles
  function automatic void offers(input int table_now, input int table_next, input int port, input int timer,
                                 output int count, output logic [7:0] id [2], output int distance [2],
                                 output logic later [2]);
    count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 256 && count < 2; i++) begin
        logic [47:0] e;
        e = tables[pass == 0 ? table_now : table_next][i];
        if (!e[47]) begin
          break;
        end
        if (int'(e[46:45]) == port && (pass == 1 || int'(e[36:19]) > timer)) begin
          id[count] = e[44:37];
          distance[count] = int'(e[36:19]) - timer + (pass == 1 ? LENGTH : 0);
          later[count] = pass == 1;
          count++;
        end
      end
    end
  endfunction

  // Window outputs one cycle after the timer value they follow
  logic armed_last = 1'b0;
  always @(posedge clk) begin
    int          timer;
    int          table_now;
    logic [3:0]  open_model;
    logic [3:0]  strobe_model;
    logic [7:0]  open_id [4];
    int          next_start [4];
    logic        armed_before;
    logic        armed_changed;
    timer = int'(cycle_timer);
    table_now = active;
    armed_before = swap_armed;
    armed_changed = armed_before != armed_last;
    armed_last = armed_before;
    open_model = '0;
    strobe_model = '0;
    for (int p = 0; p < 4; p++) begin
      open_id[p] = '0;
      next_start[p] = LENGTH;
    end
    for (int i = 0; i < 256; i++) begin
      logic [47:0] e;
      int p;
      e = tables[table_now][i];
      if (!e[47]) begin
        break;
      end
      p = int'(e[46:45]);
      if (int'(e[36:19]) <= timer && timer < int'(e[18:1])) begin
        open_model[p] = 1'b1;
        open_id[p] = e[44:37];
      end
      if (int'(e[36:19]) == timer) begin
        strobe_model[p] = 1'b1;
      end
      if (next_start[p] == LENGTH && int'(e[36:19]) > timer) begin
        next_start[p] = int'(e[36:19]);
      end
    end
    #0.1;
    if (rst_n && cycle_start && armed_before) begin
      active = 1 - active;
    end
    if (rst_n && check_windows) begin
      for (int p = 0; p < 4; p++) begin
        int          gap_model;
        int          count [2];
        logic [7:0]  id [2][2];
        int          distance [2][2];
        logic        later [2][2];
        logic        shown [2];
        logic [7:0]  shown_id [2];
        // The next cycle's table, and while a swap has just been armed also the
        // one the walk read before
        offers(table_now, armed_before ? 1 - table_now : table_now, p, timer, count[0], id[0], distance[0], later[0]);
        offers(table_now, armed_changed ? (armed_before ? table_now : 1 - table_now) : (armed_before ? 1 - table_now : table_now),
               p, timer, count[1], id[1], distance[1], later[1]);
        gap_model = next_start[p] - timer - 1;
        if (gap_model < 0 || open_model[p]) begin
          gap_model = 0;
        end
        opens += window_open[p];
        strobes += window_strobe[p];
        if (window_open[p] !== open_model[p] || (open_model[p] && open_window[p] !== open_id[p])) begin
          fail($sformatf("port %0d at timer %0d: open %b window %0d, expected %b window %0d",
                         p, timer, window_open[p], open_window[p], open_model[p], open_id[p]));
        end
        if (window_strobe[p] !== strobe_model[p]) begin
          fail($sformatf("port %0d at timer %0d: strobe %b", p, timer, window_strobe[p]));
        end

        // The next window and the one after it, where the walk has them
        shown[0] = next_valid[p];
        shown[1] = next2_valid[p];
        shown_id[0] = next_window[p];
        shown_id[1] = next2_window[p];
        for (int k = 0; k < 2; k++) begin
          if (shown[k] && !(count[0] > k && shown_id[k] == id[0][k]) && !(count[1] > k && shown_id[k] == id[1][k])) begin
            fail($sformatf("port %0d at timer %0d: offer %0d is window %0d, expected %0d", p, timer, k + 1,
                           shown_id[k], count[0] > k ? int'(id[0][k]) : -1));
          end
          if (!shown[k] && count[0] > k) begin
            offers_late[k]++;
            if (distance[0][k] < 8) begin
              fail($sformatf("port %0d at timer %0d: offer %0d, window %0d in %0d cycles, still unknown", p, timer,
                             k + 1, id[0][k], distance[0][k]));
            end
            if (offer_early && distance[0][k] < 100) begin
              fail($sformatf("port %0d at timer %0d: offer %0d, window %0d in %0d cycles, not offered 100 ahead", p,
                             timer, k + 1, id[0][k], distance[0][k]));
            end
          end
          if (shown[k] && later[0][k]) begin
            offers_ahead++;
          end
        end

        // Each port's gap follows its own windows alone, and a walk that keeps
        // ahead of the timer leaves no cycle in which it is short
        gap_checked++;
        if (int'(gap_cycles[p]) != gap_model) begin
          fail($sformatf("port %0d at timer %0d: gap %0d, expected %0d", p, timer, gap_cycles[p], gap_model));
        end else begin
          gap_exact++;
        end
      end
    end
  end

  // The timer counts up by one, or wraps to 0 with a cycle start
  int last_timer = -1;
  int last_number = 0;
  int sync_high = 0;
  always @(posedge clk) begin
    #0.2;
    if (rst_n) begin
      if (cycle_start) begin
        if (cycle_timer != 0 || cycle_number != 16'(last_number + 1)) begin
          fail("cycle start without wrap or number step");
        end
        if (sync_high != 0 && sync_high != 10) begin
          fail($sformatf("sync_out high for %0d cycles", sync_high));
        end
        if (!sync_out) begin
          fail("sync_out low at cycle start");
        end
        sync_high = 0;
      end else if (last_timer >= 0 && cycle_timer != 18'(last_timer + 1)) begin
        fail($sformatf("timer moved from %0d to %0d", last_timer, cycle_timer));
      end
      sync_high += sync_out;
      if (sync_out && sync_high > 10) begin
        fail("sync_out longer than ten cycles");
      end
      last_timer = int'(cycle_timer);
      last_number = int'(cycle_number);
    end
  end

  task automatic ring_access(input logic write, input logic active_table, input logic [7:0] index,
                             input logic [47:0] data, output logic refused, output logic [47:0] read_data);
    @(posedge clk);
    #1;
    ring_request = 1'b1;
    ring_write = write;
    ring_table = active_table;
    ring_index = index;
    ring_write_data = data;
    @(posedge clk);
    #1;
    ring_request = 1'b0;
    fork
      begin
        repeat (20) @(posedge clk);
        fail("ring access did not finish");
      end
      do begin
        @(posedge clk);
        #0.3;
      end while (!ring_done);
    join_any
    disable fork;
    refused = ring_refused;
    read_data = ring_read_data;
    if (write && !refused) begin
      tables[1 - active][index] = data;
    end
    if (!write && read_data !== tables[active_table ? active : 1 - active][index]) begin
      fail($sformatf("ring read %h at %0d, expected %h", read_data, index,
                     tables[active_table ? active : 1 - active][index]));
    end
  endtask

  task automatic load_shadow(input logic [47:0] entries [$]);
    logic        refused;
    logic [47:0] read_data;
    foreach (entries[i]) begin
      ring_access(1'b1, 1'b0, 8'(i), entries[i], refused, read_data);
    end
    ring_access(1'b1, 1'b0, 8'(entries.size()), 48'h0, refused, read_data);
  endtask

  task automatic swap_tables();
    logic        refused;
    logic [47:0] read_data;
    @(posedge clk);
    #1;
    swap_arm = 1'b1;
    @(posedge clk);
    #1;
    swap_arm = 1'b0;
    ring_access(1'b1, 1'b0, 8'd3, 48'h123, refused, read_data);
    if (!refused) begin
      fail("write while armed was not refused");
    end
    wait (!swap_armed);
  endtask

  // Random table: per port, windows in order without overlap, at least 20
  // cycles long, then all sorted by start
  task automatic random_table(output logic [47:0] entries [$]);
    entries.delete();
    for (int p = 0; p < 4; p++) begin
      int t;
      t = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 100);
      while (1) begin
        int start;
        int stop;
        start = t + (($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 150));
        stop = start + $urandom_range(20, 200);
        if (stop > LENGTH) begin
          break;
        end
        entries.push_back(phase(p, $urandom_range(1, 255), start, stop));
        t = stop;
      end
    end
    entries.sort() with (item[36:19]);
  endtask

  // Raise cycle_start_in for six cycles once the timer reaches a value
  task automatic pulse_at(input int timer);
    wait (cycle_timer == 18'(timer));
    #1;
    cycle_start_in = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    cycle_start_in = 1'b0;
  endtask

  // Cycle length from the cycle start just seen, counted in edges
  task automatic count_cycle(output int length);
    length = int'(cycle_timer);
    do begin
      @(posedge clk);
      #0.3;
      length++;
    end while (!cycle_start);
  endtask

  task automatic measure_cycle(output int length);
    do begin
      @(posedge clk);
      #0.3;
    end while (!cycle_start);
    count_cycle(length);
  endtask

  initial begin
    logic [47:0] entries [$];
    logic        refused;
    logic [47:0] read_data;
    int          length;
    int          ignored_before;
    int          number_before;

    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        tables[t][i] = '0;
      end
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clear after reset
    repeat (2) @(posedge clk);
    if (!clear_busy) begin
      fail("no clear after reset");
    end
    wait (!clear_busy);
    ring_access(1'b0, 1'b1, 8'd5, '0, refused, read_data);
    ring_access(1'b0, 1'b0, 8'd200, '0, refused, read_data);
    check_windows = 1'b1;

    // Windows at the cycle start on every port, back to back on port 1,
    // up to the cycle end on port 4
    entries = '{phase(0, 11, 0, 40), phase(1, 21, 0, 30), phase(2, 31, 0, 25), phase(3, 41, 0, 100),
                phase(1, 22, 30, 60), phase(2, 32, 50, 90), phase(0, 12, 100, 400), phase(1, 23, 100, 110),
                phase(3, 42, 300, 1200), phase(2, 33, 600, 700), phase(1, 24, 1000, 1199)};
    load_shadow(entries);
    swap_tables();
    repeat (3 * LENGTH) @(posedge clk);

    // One port with a window every 48 cycles beside ports with none or few:
    // the busy port's full slots must not hold back the others' gaps
    entries.delete();
    for (int i = 0; i < 24; i++) begin
      entries.push_back(phase(1, 100 + i, 24 + 48 * i, 44 + 48 * i));
    end
    entries.push_back(phase(3, 61, 0, 30));
    entries.push_back(phase(2, 51, 700, 800));
    entries.push_back(phase(3, 62, 1150, 1190));
    entries.sort() with (item[36:19]);
    load_shadow(entries);
    swap_tables();
    repeat (3 * LENGTH) @(posedge clk);

    // Windows at timer 0 to 3 on the four ports, and on each port a short
    // window right before another: both windows that follow must be offered
    // 100 cycles ahead, the first before the wrap and the second before the
    // short window opens
    entries = '{phase(0, 71, 0, 300), phase(1, 72, 1, 301), phase(2, 73, 2, 302), phase(3, 74, 3, 303),
                phase(0, 75, 399, 400), phase(0, 76, 400, 406), phase(1, 77, 498, 500), phase(1, 78, 500, 510),
                phase(2, 79, 596, 600), phase(2, 80, 600, 700), phase(3, 81, 792, 800), phase(3, 82, 800, 806),
                phase(0, 83, 1100, 1190), phase(1, 84, 1150, 1200), phase(2, 85, 1190, 1200)};
    load_shadow(entries);
    swap_tables();
    wait (cycle_start);
    offer_early = 1'b1;
    repeat (3 * LENGTH) @(posedge clk);
    offer_early = 1'b0;

    // Random tables
    for (int n = 0; n < 6; n++) begin
      random_table(entries);
      load_shadow(entries);
      ring_access(1'b0, 1'b1, 8'($urandom_range(0, 20)), '0, refused, read_data);
      swap_tables();
      for (int k = 0; k < 2 * LENGTH / 100; k++) begin
        repeat ($urandom_range(50, 150)) @(posedge clk);
        ring_access(1'b0, 1'($urandom), 8'($urandom_range(0, 40)), '0, refused, read_data);
      end
    end
    check_windows = 1'b0;

    // Early pulse: a new cycle at once
    measure_cycle(length);
    number_before = int'(cycle_number);
    fork
      pulse_at(LENGTH - 12);
      count_cycle(length);
    join
    if (length < LENGTH - 10 || length > LENGTH - 6 || cycle_number != 16'(number_before + 1)) begin
      fail($sformatf("early pulse: cycle of %0d", length));
    end

    // Late pulse: the cycle is longer by the timer value, timer not moved back
    count_cycle(length);
    fork
      pulse_at(2);
      count_cycle(length);
    join
    if (length < LENGTH + 5 || length > LENGTH + 6) begin
      fail($sformatf("late pulse: cycle of %0d", length));
    end

    // Early and late at once, at timer LENGTH - 1: taken as late, so the
    // cycle that has just begun lasts LENGTH + LENGTH - 1 counts
    cycle_tolerance = 16'(LENGTH - 1);
    measure_cycle(length);
    number_before = int'(cycle_number);
    ignored_before = 0;
    fork
      pulse_at(LENGTH - 4);
      count_cycle(length);
      begin
        repeat (LENGTH + 4) begin
          @(posedge clk);
          #0.3;
          ignored_before += start_ignored;
        end
      end
    join
    if (length != 2 * LENGTH - 1 || cycle_number != 16'(number_before + 1) || ignored_before != 0) begin
      fail($sformatf("pulse early and late at timer %0d: cycle of %0d, %0d ignored", LENGTH - 1, length,
                     ignored_before));
    end
    cycle_tolerance = 16'(TOLERANCE);

    // A pulse acting at timer 0 changes nothing
    wait (cycle_timer == 18'(LENGTH - 4));
    #1;
    cycle_start_in = 1'b1;
    count_cycle(length);
    fork
      count_cycle(length);
      begin
        repeat (6) @(posedge clk);
        #1;
        cycle_start_in = 1'b0;
      end
    join
    if (length != LENGTH) begin
      fail($sformatf("pulse at the wrap: cycle of %0d", length));
    end

    // A pulse outside the tolerance is ignored and counted
    ignored_before = 0;
    fork
      pulse_at(LENGTH / 2);
      begin
        do begin
          @(posedge clk);
          #0.3;
        end while (!start_ignored);
        ignored_before = 1;
      end
      count_cycle(length);
    join
    if (length != LENGTH || ignored_before != 1) begin
      fail($sformatf("ignored pulse: cycle of %0d", length));
    end

    $display("opens %0d, strobes %0d, offers late %0d and %0d, next cycle's offered %0d, gaps exact %0d of %0d",
             opens, strobes, offers_late[0], offers_late[1], offers_ahead, gap_exact, gap_checked);
    if (strobes < 50 || offers_ahead < 1000 || gap_checked < 50000) begin
      fail("window checks too thin");
    end
    if (bist_fail !== '0) begin
      fail("bist_fail set without BIST");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
