`timescale 1ns / 1ps

// Lookup unit: clear, ring access, decisions and redundancy against a model
module lookup_tb;

  localparam int THREADS = 8;
  localparam int TW = 3;
  localparam int RANDOM_CYCLES = 20000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          lookup_request = 1'b0;
  logic [TW-1:0] lookup_thread = '0;
  logic [15:0]   lookup_frame_id = '0;
  logic          lookup_accept;
  logic          decision_valid;
  logic [TW-1:0] decision_thread;
  logic          decision_match;
  logic          decision_discard;
  logic          decision_hold;
  logic [3:0]    decision_egress;
  logic [7:0]    decision_window;
  logic [1:0]    decision_class;
  logic          frame_end_valid = 1'b0;
  logic [15:0]   frame_end_id = '0;
  logic          frame_end_bad = 1'b0;
  logic          first_copy_done;
  logic [15:0]   cycle_number = 16'd100;
  logic          ring_request = 1'b0;
  logic          ring_write = 1'b0;
  logic [7:0]    ring_index = '0;
  logic [63:0]   ring_write_data = '0;
  logic [63:0]   ring_read_data;
  logic          ring_done;
  logic          stat_gap_clear = 1'b0;
  logic [15:0]   stat_decision_gap;
  logic          clear_busy;
  logic          bist_fail;

  int errors = 0;
  int decisions = 0;
  int discards = 0;
  int holds = 0;
  int claims = 0;

  always #3.75 clk = ~clk;

  lookup #(
    .THREADS (THREADS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .lookup_request   (lookup_request),
    .lookup_thread    (lookup_thread),
    .lookup_frame_id  (lookup_frame_id),
    .lookup_port      (2'd0),
    .lookup_accept    (lookup_accept),
    .decision_valid   (decision_valid),
    .decision_thread  (decision_thread),
    .decision_match   (decision_match),
    .decision_discard (decision_discard),
    .decision_hold    (decision_hold),
    .decision_egress  (decision_egress),
    .decision_window  (decision_window),
    .decision_class   (decision_class),
    .frame_end_valid  (frame_end_valid),
    .frame_end_id     (frame_end_id),
    .frame_end_bad    (frame_end_bad),
    .first_copy_done  (first_copy_done),
    .cycle_number     (cycle_number),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_index       (ring_index),
    .ring_write_data  (ring_write_data),
    .ring_read_data   (ring_read_data),
    .ring_done        (ring_done),
    .stat_gap_clear   (stat_gap_clear),
    .stat_decision_gap(stat_decision_gap),
    .clear_busy       (clear_busy),
    .bist_active      (1'b0),
    .bist_read        (1'b0),
    .bist_write       (1'b0),
    .bist_address     (8'd0),
    .bist_pattern     (2'd0),
    .bist_expect      (2'd0),
    .bist_fail        (bist_fail)
  );

  // Reference table and the operations in flight
  logic [63:0] model [256];
  logic [15:0] thread_id [THREADS];
  logic [15:0] accepted_id [$];
  logic [15:0] end_queue_id [$];
  logic        end_queue_bad [$];
  logic [15:0] cycle_before;
  logic        request_before;
  logic        ring_busy = 1'b0;
  logic        ring_was_write;
  logic [7:0]  ring_was_index;
  logic [63:0] ring_was_data;
  logic        lookup_accept_seen;
  int          now = 0;
  int          last_decision = 0;
  logic        waited = 1'b0;
  int          longest_gap = 0;

  function automatic logic [63:0] entry(input logic [15:0] id, input logic [3:0] egress,
                                        input logic [7:0] window, input logic [1:0] class_bits,
                                        input logic redundant);
    return {1'b1, id, egress, window, class_bits, redundant, 32'h0};
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Check every completed operation against the model, in completion order
  always @(posedge clk) begin
    logic [63:0] e;
    logic [15:0] id;
    logic        match;
    logic        same_cycle;
    logic        bad;
    if (lookup_accept) begin
      accepted_id.push_back(lookup_frame_id);
    end
    cycle_before = cycle_number;
    request_before = lookup_request;
    #0.1;
    now++;
    if (rst_n && decision_valid) begin
      id = accepted_id.pop_front();
      if (id !== thread_id[decision_thread]) begin
        fail($sformatf("decision for thread %0d out of order", decision_thread));
      end
      e = model[id[7:0]];
      match = e[63] && (e[62:47] == id);
      same_cycle = e[15] && (e[31:16] == cycle_before);
      decisions++;
      if (decision_match !== match) begin
        fail($sformatf("decision match %b for id %h, expected %b", decision_match, id, match));
      end
      if (match && ({decision_egress, decision_window, decision_class} !== e[46:33])) begin
        fail($sformatf("decision fields for id %h", id));
      end
      if (decision_discard !== (match && e[32] && same_cycle && !e[14])) begin
        fail($sformatf("discard %b for id %h entry %h cycle %h", decision_discard, id, e, cycle_before));
      end
      if (decision_hold !== (match && e[32] && same_cycle && e[14])) begin
        fail($sformatf("hold %b for id %h", decision_hold, id));
      end
      if (match && e[32] && !same_cycle) begin
        model[id[7:0]] = {e[63:32], cycle_before, 2'b11, e[13:0]};
        claims++;
      end
      discards += decision_discard;
      holds += decision_hold;
      if (waited && (now - last_decision > longest_gap)) begin
        longest_gap = now - last_decision;
      end
      last_decision = now;
      waited = request_before;
    end
    if (rst_n && first_copy_done) begin
      if (end_queue_id.size() == 0) begin
        fail("first_copy_done without a frame end");
      end else begin
        id = end_queue_id.pop_front();
        bad = end_queue_bad.pop_front();
        e = model[id[7:0]];
        if (e[63] && e[62:47] == id && e[32]) begin
          e[15] = e[15] && !bad;
          e[14] = 1'b0;
          model[id[7:0]] = e;
        end
      end
    end
    if (rst_n && ring_done) begin
      if (!ring_busy) begin
        fail("ring_done without a request");
      end else if (ring_was_write) begin
        model[ring_was_index] = ring_was_data;
      end else if (ring_read_data !== model[ring_was_index]) begin
        fail($sformatf("ring read %h at %h, expected %h", ring_read_data, ring_was_index, model[ring_was_index]));
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] index, input logic [63:0] data);
    @(posedge clk);
    #1;
    ring_request = 1'b1;
    ring_write = write;
    ring_index = index;
    ring_write_data = data;
    ring_was_write = write;
    ring_was_index = index;
    ring_was_data = data;
    ring_busy = 1'b1;
    @(posedge clk);
    #1;
    ring_request = 1'b0;
    while (ring_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic decide(input logic [TW-1:0] thread, input logic [15:0] id);
    @(posedge clk);
    #1;
    lookup_request = 1'b1;
    lookup_thread = thread;
    lookup_frame_id = id;
    thread_id[thread] = id;
    do begin
      @(posedge clk);
    end while (!lookup_accept);
    #1;
    lookup_request = 1'b0;
    repeat (5) @(posedge clk);
  endtask

  task automatic frame_end(input logic [15:0] id, input logic bad);
    @(posedge clk);
    #1;
    frame_end_valid = 1'b1;
    frame_end_id = id;
    frame_end_bad = bad;
    end_queue_id.push_back(id);
    end_queue_bad.push_back(bad);
    @(posedge clk);
    #1;
    frame_end_valid = 1'b0;
  endtask

  task automatic expect_last(input string what, input logic match, input logic discard, input logic hold);
    if (!(decision_match === match && decision_discard === discard && decision_hold === hold)) begin
      fail($sformatf("%s: match %b discard %b hold %b", what, decision_match, decision_discard, decision_hold));
    end
  endtask

  // Random traffic from the engine, frame ends and the ring
  logic [15:0] ids [8] = '{16'h8001, 16'h7001, 16'hc012, 16'h4012, 16'h00ff, 16'h1234, 16'hc0a5, 16'h0033};

  task automatic random_engine();
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      @(posedge clk);
      #1;
      if (lookup_request && lookup_accept_seen) begin
        lookup_request = 1'b0;
      end
      if (!lookup_request && ($urandom_range(0, 3) != 0)) begin
        lookup_request = 1'b1;
        lookup_thread = lookup_thread + 1'b1;
        lookup_frame_id = ids[$urandom_range(0, 7)];
        thread_id[lookup_thread] = lookup_frame_id;
      end
      frame_end_valid = 1'b0;
      if ((end_queue_id.size() < 3) && ($urandom_range(0, 15) == 0)) begin
        frame_end_valid = 1'b1;
        frame_end_id = ids[$urandom_range(0, 7)];
        frame_end_bad = ($urandom_range(0, 2) == 0);
        end_queue_id.push_back(frame_end_id);
        end_queue_bad.push_back(frame_end_bad);
      end
      if ($urandom_range(0, 499) == 0) begin
        cycle_number = cycle_number + 16'd1;
      end
    end
    @(posedge clk);
    #1;
    lookup_request = 1'b0;
    frame_end_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    lookup_accept_seen <= lookup_accept;
  end

  task automatic random_ring();
    for (int c = 0; c < RANDOM_CYCLES / 100; c++) begin
      logic [15:0] id;
      repeat ($urandom_range(20, 150)) @(posedge clk);
      id = ids[$urandom_range(0, 7)];
      if ($urandom_range(0, 1) == 0) begin
        ring_access(1'b1, id[7:0], entry(id, 4'($urandom), 8'($urandom), 2'($urandom), 1'($urandom)));
      end else begin
        ring_access(1'b0, id[7:0], '0);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      model[i] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clear after reset
    repeat (2) @(posedge clk);
    if (!clear_busy) begin
      fail("no clear after reset");
    end
    fork
      begin
        repeat (300) @(posedge clk);
        fail("clear did not end");
      end
      wait (!clear_busy);
    join_any
    disable fork;
    for (int i = 0; i < 256; i += 37) begin
      ring_access(1'b0, 8'(i), '0);
    end

    // Plain entry, tag mismatch, empty entry
    ring_access(1'b1, 8'h01, entry(16'h8001, 4'b0110, 8'd5, 2'd1, 1'b0));
    ring_access(1'b1, 8'h12, entry(16'hc012, 4'b0011, 8'd9, 2'd0, 1'b1));
    decide(3'd1, 16'h8001);
    expect_last("plain entry", 1'b1, 1'b0, 1'b0);
    decide(3'd2, 16'h7001);
    expect_last("tag mismatch", 1'b0, 1'b0, 1'b0);
    decide(3'd3, 16'h0033);
    expect_last("empty entry", 1'b0, 1'b0, 1'b0);

    // Redundancy
    decide(3'd4, 16'hc012);
    expect_last("first copy", 1'b1, 1'b0, 1'b0);
    decide(3'd5, 16'hc012);
    expect_last("second copy in flight", 1'b1, 1'b0, 1'b1);
    frame_end(16'hc012, 1'b0);
    wait (first_copy_done);
    decide(3'd5, 16'hc012);
    expect_last("second copy after a good first", 1'b1, 1'b1, 1'b0);
    cycle_number = cycle_number + 16'd1;
    decide(3'd6, 16'hc012);
    expect_last("first copy of the next cycle", 1'b1, 1'b0, 1'b0);
    frame_end(16'hc012, 1'b1);
    wait (first_copy_done);
    decide(3'd7, 16'hc012);
    expect_last("second copy after a bad first", 1'b1, 1'b0, 1'b0);
    ring_access(1'b0, 8'h12, '0);

    // A ring write waits for the decision in progress, the next reads it
    @(posedge clk);
    #1;
    lookup_request = 1'b1;
    lookup_thread = 3'd0;
    lookup_frame_id = 16'h8001;
    thread_id[0] = 16'h8001;
    @(posedge clk);
    #1;
    lookup_request = 1'b0;
    ring_access(1'b1, 8'h01, entry(16'h8001, 4'b1000, 8'd77, 2'd2, 1'b0));
    if (decision_egress !== 4'b0110) begin
      fail("decision before the ring write saw the new entry");
    end
    decide(3'd1, 16'h8001);
    if (decision_egress !== 4'b1000 || decision_window !== 8'd77) begin
      fail("decision after the ring write saw the old entry");
    end

    // Random mix
    stat_gap_clear = 1'b1;
    @(posedge clk);
    #1;
    stat_gap_clear = 1'b0;
    waited = 1'b0;
    fork
      random_engine();
      random_ring();
    join
    repeat (40) @(posedge clk);
    if (end_queue_id.size() != 0) begin
      fail("frame ends left unprocessed");
    end
    if (stat_decision_gap != 16'(longest_gap)) begin
      fail($sformatf("decision gap %0d, expected %0d", stat_decision_gap, longest_gap));
    end
    $display("decisions %0d, first copies %0d, discards %0d, holds %0d, longest gap %0d",
             decisions, claims, discards, holds, stat_decision_gap);
    if (discards == 0 || holds == 0 || stat_decision_gap < 4) begin
      fail("random mix missed a case");
    end
    if (bist_fail !== 1'b0) begin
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
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
