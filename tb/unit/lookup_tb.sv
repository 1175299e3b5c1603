`timescale 1ns / 1ps

// Lookup unit: clear, ring access, decisions and redundant copies against a model
module lookup_tb;

  localparam int THREADS = 8;
  localparam int TW = 3;
  localparam int RANDOM_CYCLES = 20000;
  localparam int DECISION_CYCLES = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          engine_reset = 1'b0;
  logic          lookup_request = 1'b0;
  logic [TW-1:0] lookup_thread = '0;
  logic [15:0]   lookup_frame_id = '0;
  logic [1:0]    lookup_port = '0;
  logic [15:0]   lookup_cycle = '0;
  logic          lookup_accept;
  logic          decision_valid;
  logic [TW-1:0] decision_thread;
  logic          decision_match;
  logic          decision_discard;
  logic          decision_hold;
  logic          decision_first;
  logic [3:0]    decision_egress;
  logic [7:0]    decision_window;
  logic [1:0]    decision_class;
  logic          frame_end_valid = 1'b0;
  logic [TW-1:0] frame_end_thread = '0;
  logic [15:0]   frame_end_id = '0;
  logic          frame_end_bad = 1'b0;
  logic          frame_end_accept;
  logic          first_copy_done;
  logic          ring_request = 1'b0;
  logic          ring_write = 1'b0;
  logic [7:0]    ring_index = '0;
  logic [63:0]   ring_write_data = '0;
  logic [63:0]   ring_read_data;
  logic          ring_done;
  logic          stat_gap_clear = 1'b0;
  logic [15:0]   stat_decision_gap;
  logic          stat_duplicate;
  logic          clear_busy;
  logic          bist_fail;

  // IRT cycle now; each copy carries the cycle of its own SFD in lookup_cycle
  logic [15:0]   cycle_now = 16'd100;

  int errors = 0;

  always #3.75 clk = ~clk;

  lookup #(
    .THREADS (THREADS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .test_mode        (1'b0),
    .engine_reset     (engine_reset),
    .lookup_request   (lookup_request),
    .lookup_thread    (lookup_thread),
    .lookup_frame_id  (lookup_frame_id),
    .lookup_port      (lookup_port),
    .lookup_cycle     (lookup_cycle),
    .lookup_accept    (lookup_accept),
    .lookup_waiting   (1'b0),
    .decision_valid   (decision_valid),
    .decision_thread  (decision_thread),
    .decision_match   (decision_match),
    .decision_discard (decision_discard),
    .decision_hold    (decision_hold),
    .decision_first   (decision_first),
    .decision_egress  (decision_egress),
    .decision_window  (decision_window),
    .decision_class   (decision_class),
    .frame_end_valid  (frame_end_valid),
    .frame_end_thread (frame_end_thread),
    .frame_end_id     (frame_end_id),
    .frame_end_bad    (frame_end_bad),
    .frame_end_accept (frame_end_accept),
    .first_copy_done  (first_copy_done),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_index       (ring_index),
    .ring_write_data  (ring_write_data),
    .ring_read_data   (ring_read_data),
    .ring_done        (ring_done),
    .stat_gap_clear   (stat_gap_clear),
    .stat_decision_gap(stat_decision_gap),
    .stat_duplicate   (stat_duplicate),
    .clear_busy       (clear_busy),
    .bist_active      (1'b0),
    .bist_read        (1'b0),
    .bist_write       (1'b0),
    .bist_address     (8'd0),
    .bist_pattern     (2'd0),
    .bist_expect      (2'd0),
    .bist_fail        (bist_fail)
  );

  // Decision outcomes as the engine reads them
  typedef enum int {NON_IRT, FORWARD, FIRST, HOLD, NEWER, DUPLICATE} outcome_t;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  function automatic logic [63:0] entry(input logic [15:0] id, input logic [3:0] egress,
                                        input logic [7:0] window, input logic [1:0] class_bits,
                                        input logic redundant);
    return {1'b1, id, egress, window, class_bits, redundant, 32'h0};
  endfunction

  // ---------------------------------------------------------------------------
  // Reference: the table and in-flight registers, changed atomically in the
  // order in which the lookup accepts its operations
  // ---------------------------------------------------------------------------

  logic [63:0]   model [256];
  logic          flight_valid [4];
  logic [TW-1:0] flight_thread [4];
  logic [15:0]   flight_cycle [4];

  // the decision in progress and the frame end in progress
  bit            decision_open = 1'b0;
  int            decision_age;
  bit            decision_lost;
  logic [TW-1:0] expect_thread;
  outcome_t      expect_outcome;
  logic [13:0]   expect_fields;
  bit            end_open = 1'b0;
  int            end_age;

  bit            ring_busy = 1'b0;
  logic          ring_was_write;
  logic [7:0]    ring_was_index;
  logic [63:0]   ring_was_data;

  int            now = 0;
  int            last_decision = 0;
  bit            waited = 1'b0;
  bit            request_before = 1'b0;
  int            longest_gap = 0;
  int            outcomes [6];
  int            frame_ends = 0;
  int            unforwarded = 0;
  int            lost_decisions = 0;

  function automatic outcome_t reference_decision(input logic [15:0] id, input logic [15:0] cycle);
    logic [63:0] e;
    logic [15:0] distance;
    bit          in_flight;
    e = model[id[7:0]];
    distance = e[31:16] - cycle;
    in_flight = 1'b0;
    for (int p = 0; p < 4; p++) begin
      in_flight |= flight_valid[p] && flight_cycle[p] == cycle;
    end
    if (!(e[63] && e[62:47] == id)) begin
      return NON_IRT;
    end else if (!e[32]) begin
      return FORWARD;
    end else if (e[15] && distance >= 16'd1 && distance <= 16'd32767) begin
      return NEWER;
    end else if (e[15] && e[31:16] == cycle && e[14]) begin
      return in_flight ? HOLD : DUPLICATE;
    end
    return FIRST;
  endfunction

  function automatic outcome_t seen_outcome();
    if (!decision_match) begin
      return NON_IRT;
    end else if (decision_hold) begin
      return HOLD;
    end else if (decision_discard) begin
      return stat_duplicate ? DUPLICATE : NEWER;
    end else if (decision_first) begin
      return FIRST;
    end
    return FORWARD;
  endfunction

  // Sampled at each rising edge, before the edge's updates: first what
  // completed, then the engine reset, then what was accepted
  always @(posedge clk) begin
    if (rst_n) begin
      now++;

      // decisions, exactly DECISION_CYCLES after their accept
      if (decision_open) begin
        decision_age++;
        if (engine_reset && decision_age < DECISION_CYCLES) begin
          decision_lost = 1'b1;
        end
      end
      if (decision_valid) begin
        if (!decision_open || decision_age != DECISION_CYCLES || decision_lost) begin
          fail($sformatf("decision for thread %0d without a decision due", decision_thread));
        end else begin
          outcome_t seen;
          seen = seen_outcome();
          if (decision_thread !== expect_thread) begin
            fail($sformatf("decision for thread %0d, expected %0d", decision_thread, expect_thread));
          end
          if (seen != expect_outcome) begin
            fail($sformatf("thread %0d decided %s, expected %s", decision_thread, seen.name(), expect_outcome.name()));
          end
          if (decision_match && ({decision_egress, decision_window, decision_class} !== expect_fields)) begin
            fail($sformatf("decision fields for thread %0d", decision_thread));
          end
          if (decision_discard && decision_hold) begin
            fail("discard and hold together");
          end
          outcomes[seen]++;
        end
        if (waited && (now - last_decision > longest_gap)) begin
          longest_gap = now - last_decision;
        end
        last_decision = now;
        waited = request_before;
      end else if (stat_duplicate) begin
        fail("stat_duplicate without a decision");
      end
      if (decision_open && decision_age >= DECISION_CYCLES) begin
        if (decision_lost) begin
          lost_decisions++;
        end else if (!decision_valid) begin
          fail($sformatf("no decision for thread %0d after %0d cycles", expect_thread, DECISION_CYCLES));
        end
        decision_open = 1'b0;
      end

      // frame ends, likewise
      if (end_open) begin
        end_age++;
      end
      if (first_copy_done && !(end_open && end_age == DECISION_CYCLES)) begin
        fail("first_copy_done without a frame end");
      end
      if (end_open && end_age >= DECISION_CYCLES) begin
        if (!first_copy_done) begin
          fail("no first_copy_done after a frame end");
        end
        end_open = 1'b0;
      end

      if (ring_done) begin
        if (!ring_busy) begin
          fail("ring_done without a request");
        end else if (ring_was_write) begin
          model[ring_was_index] = ring_was_data;
        end else if (ring_read_data !== model[ring_was_index]) begin
          fail($sformatf("ring read %h at %h, expected %h", ring_read_data, ring_was_index, model[ring_was_index]));
        end
        ring_busy = 1'b0;
      end

      if (engine_reset) begin
        for (int p = 0; p < 4; p++) begin
          flight_valid[p] = 1'b0;
        end
        if (lookup_accept || frame_end_accept) begin
          fail("operation accepted during the engine reset");
        end
      end

      if (lookup_accept && frame_end_accept) begin
        fail("decision and frame end accepted together");
      end
      if ((lookup_accept || frame_end_accept) && (decision_open || end_open)) begin
        fail("operation accepted while another is in progress");
      end
      // A decision goes ahead of a waiting frame end only in its turn, the four
      // cycles after the first free cycle behind a decision whose successor waited.
      if (lookup_accept && frame_end_valid && !(waited && now - last_decision >= 1 && now - last_decision <= 4)) begin
        fail("decision accepted ahead of a waiting frame end");
      end

      if (frame_end_accept) begin
        logic [63:0] e;
        e = model[frame_end_id[7:0]];
        end_open = 1'b1;
        end_age = 0;
        frame_ends++;
        for (int p = 0; p < 4; p++) begin
          if (flight_valid[p] && flight_thread[p] == frame_end_thread) begin
            flight_valid[p] = 1'b0;
            if (frame_end_bad && e[63] && e[62:47] == frame_end_id && e[32] && e[15] && e[31:16] == flight_cycle[p]) begin
              model[frame_end_id[7:0]][14] = 1'b0;
              unforwarded++;
            end
          end
        end
      end

      if (lookup_accept) begin
        logic [63:0] e;
        e = model[lookup_frame_id[7:0]];
        decision_open = 1'b1;
        decision_age = 0;
        decision_lost = 1'b0;
        expect_thread = lookup_thread;
        expect_outcome = reference_decision(lookup_frame_id, lookup_cycle);
        expect_fields = e[46:33];
        if (expect_outcome == FIRST) begin
          model[lookup_frame_id[7:0]][31:14] = {lookup_cycle, 2'b11};
          flight_valid[lookup_port] = 1'b1;
          flight_thread[lookup_port] = lookup_thread;
          flight_cycle[lookup_port] = lookup_cycle;
        end
      end
    end
    request_before = lookup_request;
  end

  // ---------------------------------------------------------------------------
  // Engine and ring side
  // ---------------------------------------------------------------------------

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

  // Request a decision and hold it until it is accepted
  task automatic ask(input logic [TW-1:0] thread, input logic [15:0] id, input logic [1:0] port,
                     input logic [15:0] cycle);
    #1;
    lookup_request = 1'b1;
    lookup_thread = thread;
    lookup_frame_id = id;
    lookup_port = port;
    lookup_cycle = cycle;
    do begin
      @(posedge clk);
    end while (!lookup_accept);
    #1;
    lookup_request = 1'b0;
  endtask

  outcome_t got;

  task automatic await_decision(input logic [TW-1:0] thread);
    int waited_cycles;
    waited_cycles = 0;
    do begin
      @(posedge clk);
      waited_cycles++;
    end while (!(decision_valid && decision_thread == thread) && waited_cycles < 100);
    if (waited_cycles >= 100) begin
      fail($sformatf("no decision for thread %0d", thread));
    end
    got = seen_outcome();
  endtask

  task automatic decide(input logic [TW-1:0] thread, input logic [15:0] id, input logic [1:0] port,
                        input logic [15:0] cycle);
    ask(thread, id, port, cycle);
    await_decision(thread);
  endtask

  // A first copy's frame end, held until the lookup accepts it
  task automatic end_copy(input logic [TW-1:0] thread, input logic [15:0] id, input logic bad);
    #1;
    frame_end_valid = 1'b1;
    frame_end_thread = thread;
    frame_end_id = id;
    frame_end_bad = bad;
    do begin
      @(posedge clk);
    end while (!frame_end_accept);
    #1;
    frame_end_valid = 1'b0;
    while (!first_copy_done) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_got(input string what, input outcome_t outcome);
    if (got != outcome) begin
      fail($sformatf("%s: %s, expected %s", what, got.name(), outcome.name()));
    end
  endtask

  task automatic hold_reset(input int cycles);
    #1;
    engine_reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    engine_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  localparam logic [15:0] PLAIN = 16'h8001;
  localparam logic [15:0] REDUNDANT = 16'hc012;

  // an empty history for the redundant entry
  task automatic fresh_entry();
    ring_access(1'b1, REDUNDANT[7:0], entry(REDUNDANT, 4'b0011, 8'd9, 2'd0, 1'b1));
  endtask

  task automatic test_basic();
    ring_access(1'b1, PLAIN[7:0], entry(PLAIN, 4'b0110, 8'd5, 2'd1, 1'b0));
    fresh_entry();
    decide(3'd1, PLAIN, 2'd0, cycle_now);
    expect_got("plain entry", FORWARD);
    decide(3'd2, 16'h7001, 2'd0, cycle_now);
    expect_got("tag mismatch", NON_IRT);
    decide(3'd3, 16'h0033, 2'd0, cycle_now);
    expect_got("empty entry", NON_IRT);

    decide(3'd4, REDUNDANT, 2'd0, cycle_now);
    expect_got("first copy", FIRST);
    decide(3'd5, REDUNDANT, 2'd1, cycle_now);
    expect_got("second copy while the first is received", HOLD);
    end_copy(3'd4, REDUNDANT, 1'b0);
    decide(3'd5, REDUNDANT, 2'd1, cycle_now);
    expect_got("second copy after a good first", DUPLICATE);
    cycle_now++;
    decide(3'd6, REDUNDANT, 2'd0, cycle_now);
    expect_got("first copy of the next cycle", FIRST);
    end_copy(3'd6, REDUNDANT, 1'b1);
    decide(3'd7, REDUNDANT, 2'd1, cycle_now);
    expect_got("second copy after a bad first", FIRST);
    end_copy(3'd7, REDUNDANT, 1'b0);
    ring_access(1'b0, REDUNDANT[7:0], '0);
  endtask

  // A ring write waits for the decision in progress, and the next decision reads it
  task automatic test_ring_order();
    #1;
    lookup_request = 1'b1;
    lookup_thread = 3'd0;
    lookup_frame_id = PLAIN;
    @(posedge clk);
    #1;
    lookup_request = 1'b0;
    ring_access(1'b1, PLAIN[7:0], entry(PLAIN, 4'b1000, 8'd77, 2'd2, 1'b0));
    if (decision_egress !== 4'b0110) begin
      fail("decision before the ring write saw the new entry");
    end
    decide(3'd1, PLAIN, 2'd0, cycle_now);
    if (decision_egress !== 4'b1000 || decision_window !== 8'd77) begin
      fail("decision after the ring write saw the old entry");
    end
  endtask

  // M1: the second copy is decided after the cycle start but belongs to the
  // cycle of its SFD
  task automatic test_m1();
    $display("case M1: copies on both sides of a cycle start");
    fresh_entry();
    cycle_now = 16'd40;
    decide(3'd1, REDUNDANT, 2'd0, 16'd40);
    expect_got("M1 first copy before the cycle start", FIRST);
    cycle_now = 16'd41;
    decide(3'd2, REDUNDANT, 2'd1, 16'd40);
    expect_got("M1 second copy decided after the cycle start", HOLD);
    end_copy(3'd1, REDUNDANT, 1'b0);
    decide(3'd2, REDUNDANT, 2'd1, 16'd40);
    expect_got("M1 second copy after a good first", DUPLICATE);
    decide(3'd3, REDUNDANT, 2'd0, 16'd41);
    expect_got("M1 first copy of the next cycle", FIRST);
    end_copy(3'd3, REDUNDANT, 1'b0);
  endtask

  // M2: a late frame end of cycle k leaves the first copy of cycle k+1 in flight
  task automatic test_m2();
    $display("case M2: a late frame end and the next cycle's first copy");
    fresh_entry();
    cycle_now = 16'd50;
    decide(3'd1, REDUNDANT, 2'd0, 16'd50);
    expect_got("M2 first copy of cycle 50", FIRST);
    cycle_now = 16'd51;
    decide(3'd2, REDUNDANT, 2'd1, 16'd51);
    expect_got("M2 first copy of cycle 51", FIRST);
    end_copy(3'd1, REDUNDANT, 1'b0);
    decide(3'd3, REDUNDANT, 2'd0, 16'd51);
    expect_got("M2 second copy of cycle 51 after cycle 50's late end", HOLD);
    end_copy(3'd2, REDUNDANT, 1'b1);
    decide(3'd3, REDUNDANT, 2'd0, 16'd51);
    expect_got("M2 second copy after a bad first of cycle 51", FIRST);
    end_copy(3'd3, REDUNDANT, 1'b0);
  endtask

  // M4: a frame end waits while the lookup is busy, is accepted once and ahead
  // of a waiting decision, and its thread then carries a new first copy
  task automatic test_m4();
    int      accepts;
    realtime accept_time;
    realtime decided_time;
    realtime waiting_time;
    $display("case M4: a frame end held until accepted, and its thread taken again");
    fresh_entry();
    cycle_now = 16'd60;
    decide(3'd1, REDUNDANT, 2'd0, 16'd60);
    expect_got("M4 first copy", FIRST);
    accepts = 0;
    accept_time = 0;
    decided_time = 0;
    waiting_time = 0;
    fork
      begin
        decide(3'd2, REDUNDANT, 2'd1, 16'd60);
        decided_time = $realtime;
        expect_got("M4 second copy decided while the frame end waits", HOLD);
      end
      begin
        @(posedge clk);
        #1;
        frame_end_valid = 1'b1;
        frame_end_thread = 3'd1;
        frame_end_id = REDUNDANT;
        frame_end_bad = 1'b1;
        repeat (12) begin
          @(posedge clk);
          if (frame_end_accept) begin
            accepts++;
            accept_time = $realtime;
            #1;
            frame_end_valid = 1'b0;
          end
        end
        #1;
        frame_end_valid = 1'b0;
      end
      begin
        repeat (2) @(posedge clk);
        ask(3'd3, PLAIN, 2'd2, 16'd60);
        waiting_time = $realtime;
        await_decision(3'd3);
      end
    join
    if (accepts != 1) begin
      fail($sformatf("M4 frame end accepted %0d times", accepts));
    end
    if (accept_time < decided_time) begin
      fail("M4 frame end accepted while a decision was in progress");
    end
    if (waiting_time <= accept_time) begin
      fail("M4 waiting decision accepted ahead of the frame end");
    end
    decide(3'd2, REDUNDANT, 2'd1, 16'd60);
    expect_got("M4 held copy after a bad first", FIRST);
    end_copy(3'd2, REDUNDANT, 1'b0);
    cycle_now = 16'd61;
    decide(3'd1, REDUNDANT, 2'd0, 16'd61);
    expect_got("M4 thread taken again for the next cycle's first copy", FIRST);
    decide(3'd4, REDUNDANT, 2'd1, 16'd61);
    expect_got("M4 second copy while the new first copy is received", HOLD);
    end_copy(3'd1, REDUNDANT, 1'b0);
    decide(3'd4, REDUNDANT, 2'd1, 16'd61);
    expect_got("M4 second copy after the new first copy", DUPLICATE);
  endtask

  // M8: a bad first copy of cycle k+1 leaves a late copy of cycle k discarded
  task automatic test_m8();
    $display("case M8: a bad first copy and a late copy of the cycle before");
    fresh_entry();
    cycle_now = 16'd90;
    decide(3'd1, REDUNDANT, 2'd0, 16'd90);
    expect_got("M8 first copy of cycle 90", FIRST);
    end_copy(3'd1, REDUNDANT, 1'b0);
    decide(3'd2, REDUNDANT, 2'd1, 16'd90);
    expect_got("M8 second copy of cycle 90", DUPLICATE);
    cycle_now = 16'd91;
    decide(3'd3, REDUNDANT, 2'd0, 16'd91);
    expect_got("M8 first copy of cycle 91", FIRST);
    end_copy(3'd3, REDUNDANT, 1'b1);
    decide(3'd4, REDUNDANT, 2'd1, 16'd90);
    expect_got("M8 late copy of cycle 90 after a bad first of 91", NEWER);
    decide(3'd5, REDUNDANT, 2'd1, 16'd91);
    expect_got("M8 second copy of cycle 91", FIRST);
    end_copy(3'd5, REDUNDANT, 1'b0);
  endtask

  // M10: a bad frame end accepted just before an engine reset still clears
  // forwarded; during the reset nothing is accepted and a decision in
  // progress goes nowhere; the reset empties the in-flight registers
  task automatic test_m10();
    int accepts;
    $display("case M10: engine reset behind a bad frame end");
    fresh_entry();
    cycle_now = 16'd100;
    decide(3'd1, REDUNDANT, 2'd0, 16'd100);
    expect_got("M10 first copy", FIRST);

    // the frame end is accepted, then the reset comes during its write-back
    #1;
    frame_end_valid = 1'b1;
    frame_end_thread = 3'd1;
    frame_end_id = REDUNDANT;
    frame_end_bad = 1'b1;
    do begin
      @(posedge clk);
    end while (!frame_end_accept);
    #1;
    frame_end_valid = 1'b0;
    lookup_request = 1'b1;
    lookup_thread = 3'd2;
    lookup_frame_id = REDUNDANT;
    lookup_port = 2'd1;
    lookup_cycle = 16'd100;
    engine_reset = 1'b1;
    accepts = 0;
    repeat (10) begin
      @(posedge clk);
      accepts += int'(lookup_accept);
    end
    #1;
    engine_reset = 1'b0;
    if (accepts != 0) begin
      fail("M10 decision accepted during the engine reset");
    end
    do begin
      @(posedge clk);
    end while (!lookup_accept);
    #1;
    lookup_request = 1'b0;
    await_decision(3'd2);
    expect_got("M10 second copy after a bad first and an engine reset", FIRST);

    // a decision in progress at the reset goes nowhere
    ask(3'd3, PLAIN, 2'd2, 16'd100);
    @(posedge clk);
    hold_reset(6);
    repeat (10) begin
      @(posedge clk);
      if (decision_valid) begin
        fail("M10 decision delivered across an engine reset");
      end
    end

    // thread 2's in-flight register went with the reset
    decide(3'd4, REDUNDANT, 2'd0, 16'd100);
    expect_got("M10 copy after the reset emptied the in-flight registers", DUPLICATE);
  endtask

  // Serial-number compare across the 16-bit wrap
  task automatic test_wrap();
    $display("case: cycle numbers across the 16-bit wrap");
    fresh_entry();
    cycle_now = 16'hffff;
    decide(3'd1, REDUNDANT, 2'd0, 16'hffff);
    expect_got("cycle ffff", FIRST);
    end_copy(3'd1, REDUNDANT, 1'b0);
    cycle_now = 16'h0000;
    decide(3'd2, REDUNDANT, 2'd0, 16'h0000);
    expect_got("cycle 0000 after ffff", FIRST);
    end_copy(3'd2, REDUNDANT, 1'b0);
    decide(3'd3, REDUNDANT, 2'd1, 16'hffff);
    expect_got("late copy of cycle ffff after 0000", NEWER);
    cycle_now = 16'h8000;
    decide(3'd4, REDUNDANT, 2'd0, 16'h8000);
    expect_got("cycle 8000, 32,768 after 0000", FIRST);
    end_copy(3'd4, REDUNDANT, 1'b0);
    decide(3'd5, REDUNDANT, 2'd1, 16'h0001);
    expect_got("cycle 0001, 32,767 before 8000", NEWER);
  endtask

  // ---------------------------------------------------------------------------
  // Random engine: threads that receive copies, ask, are held and woken, and
  // send their frame ends, with ring accesses and engine resets between
  // ---------------------------------------------------------------------------

  typedef enum int {T_FREE, T_ASK, T_DECIDING, T_HELD, T_ENDING} thread_state_t;

  thread_state_t state [THREADS];
  logic [15:0]   thread_id [THREADS];
  logic [1:0]    thread_port [THREADS];
  logic [15:0]   thread_cycle [THREADS];
  bit            thread_wake [THREADS];
  int            end_delay [THREADS];
  bit            asking = 1'b0;
  bit            ending = 1'b0;
  bit            random_resets = 1'b0;
  int            reset_left = 0;
  int            resets = 0;

  logic [15:0] ids [8] = '{16'h8001, 16'h7001, 16'hc012, 16'h4012, 16'h00ff, 16'h1234, 16'hc0a5, 16'h0033};

  function automatic int pick_thread(input thread_state_t wanted);
    int start;
    start = $urandom_range(0, THREADS - 1);
    for (int i = 0; i < THREADS; i++) begin
      int t;
      t = (start + i) % THREADS;
      if (state[t] == wanted && (wanted != T_ENDING || end_delay[t] == 0)) begin
        return t;
      end
    end
    return -1;
  endfunction

  task automatic random_engine(input int cycles);
    for (int t = 0; t < THREADS; t++) begin
      state[t] = T_FREE;
    end
    asking = 1'b0;
    ending = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      bit          reset_seen;
      bit          accepted;
      bit          end_accepted;
      bit          decided;
      bit          done;
      logic [TW-1:0] thread;
      outcome_t    outcome;
      @(posedge clk);
      reset_seen = engine_reset;
      accepted = lookup_accept;
      end_accepted = frame_end_accept;
      decided = decision_valid;
      thread = decision_thread;
      outcome = seen_outcome();
      done = first_copy_done;
      #1;

      if (accepted) begin
        asking = 1'b0;
        lookup_request = 1'b0;
        state[lookup_thread] = T_DECIDING;
        thread_wake[lookup_thread] = 1'b0;
      end
      if (end_accepted) begin
        ending = 1'b0;
        frame_end_valid = 1'b0;
        state[frame_end_thread] = T_FREE;
      end
      if (decided && state[thread] == T_DECIDING) begin
        case (outcome)
          FIRST: begin
            state[thread] = T_ENDING;
            end_delay[thread] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 400) : $urandom_range(0, 20);
          end
          HOLD: state[thread] = thread_wake[thread] ? T_ASK : T_HELD;
          default: state[thread] = T_FREE;
        endcase
      end
      if (done) begin
        for (int t = 0; t < THREADS; t++) begin
          if (state[t] == T_HELD) begin
            state[t] = T_ASK;
          end else if (state[t] == T_ASK || state[t] == T_DECIDING) begin
            thread_wake[t] = 1'b1;
          end
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (end_delay[t] > 0) begin
          end_delay[t]--;
        end
      end

      // An engine reset frees every thread. The request and frame end are
      // still up in the reset's first cycle, as the engine's are.
      if (reset_seen) begin
        for (int t = 0; t < THREADS; t++) begin
          state[t] = T_FREE;
        end
        asking = 1'b0;
        ending = 1'b0;
        lookup_request = 1'b0;
        frame_end_valid = 1'b0;
      end
      if (random_resets && reset_left == 0 && $urandom_range(0, 2999) == 0) begin
        reset_left = $urandom_range(1, 8);
        resets++;
      end
      if (reset_left > 0) begin
        engine_reset = 1'b1;
        reset_left--;
      end else begin
        engine_reset = 1'b0;
      end
      if (engine_reset || reset_seen) begin
        continue;
      end

      // a new frame end, once its thread's delay is over
      if (!ending) begin
        int t;
        t = pick_thread(T_ENDING);
        if (t >= 0) begin
          ending = 1'b1;
          frame_end_valid = 1'b1;
          frame_end_thread = TW'(t);
          frame_end_id = thread_id[t];
          frame_end_bad = $urandom_range(0, 2) == 0;
        end
      end

      // a held copy asks again, or a free thread takes a new copy
      if (!asking) begin
        int t;
        t = pick_thread(T_ASK);
        if (t < 0 && $urandom_range(0, 2) != 0) begin
          t = pick_thread(T_FREE);
          if (t >= 0) begin
            thread_id[t] = ids[$urandom_range(0, 7)];
            thread_port[t] = 2'($urandom_range(0, 3));
            case ($urandom_range(0, 9))
              0: thread_cycle[t] = cycle_now - 16'($urandom_range(2, 40000));
              1, 2: thread_cycle[t] = cycle_now - 16'd1;
              default: thread_cycle[t] = cycle_now;
            endcase
          end
        end
        if (t >= 0) begin
          asking = 1'b1;
          state[t] = T_ASK;
          lookup_request = 1'b1;
          lookup_thread = TW'(t);
          lookup_frame_id = thread_id[t];
          lookup_port = thread_port[t];
          lookup_cycle = thread_cycle[t];
        end
      end

      if ($urandom_range(0, 399) == 0) begin
        cycle_now = cycle_now + 16'd1;
      end
    end
    @(posedge clk);
    #1;
    lookup_request = 1'b0;
    frame_end_valid = 1'b0;
    engine_reset = 1'b0;
  endtask

  // Ring writes give the hardware fields random values near the current cycle
  task automatic random_ring(input int cycles);
    int spent;
    spent = 0;
    while (spent < cycles) begin
      logic [15:0] id;
      int gap;
      gap = $urandom_range(20, 300);
      repeat (gap) @(posedge clk);
      spent += gap;
      id = ids[$urandom_range(0, 7)];
      if ($urandom_range(0, 1) == 0) begin
        logic [63:0] value;
        value = entry(id, 4'($urandom), 8'($urandom), 2'($urandom), 1'($urandom));
        if ($urandom_range(0, 1) == 0) begin
          value[31:14] = {cycle_now - 16'($urandom_range(0, 2)), 2'($urandom)};
        end
        ring_access(1'b1, id[7:0], value);
      end else begin
        ring_access(1'b0, id[7:0], '0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    for (int i = 0; i < 256; i++) begin
      model[i] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      flight_valid[p] = 1'b0;
    end
    for (int i = 0; i < 6; i++) begin
      outcomes[i] = 0;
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

    test_basic();
    test_ring_order();
    test_m1();
    test_m2();
    test_m4();
    test_m8();
    test_m10();
    test_wrap();
    $display("directed cases: %0d errors", errors);

    // Random mix without resets, for the decision gap too
    stat_gap_clear = 1'b1;
    @(posedge clk);
    #1;
    stat_gap_clear = 1'b0;
    waited = 1'b0;
    longest_gap = 0;
    cycle_now = 16'hfff0;
    fork
      random_engine(RANDOM_CYCLES);
      random_ring(RANDOM_CYCLES);
    join
    repeat (20) @(posedge clk);
    if (stat_decision_gap != 16'(longest_gap)) begin
      fail($sformatf("decision gap %0d, expected %0d", stat_decision_gap, longest_gap));
    end
    $display("random mix without resets: longest decision gap %0d", stat_decision_gap);
    if (longest_gap > 8) begin
      fail($sformatf("decision gap %0d over 8", longest_gap));
    end

    // Random mix with engine resets
    random_resets = 1'b1;
    fork
      random_engine(RANDOM_CYCLES);
      random_ring(RANDOM_CYCLES);
    join
    repeat (20) @(posedge clk);
    if (decision_open || end_open) begin
      fail("operations left unfinished");
    end

    $display("decisions: non-IRT %0d, forward %0d, first %0d, hold %0d, newer %0d, duplicate %0d",
             outcomes[NON_IRT], outcomes[FORWARD], outcomes[FIRST], outcomes[HOLD], outcomes[NEWER],
             outcomes[DUPLICATE]);
    $display("frame ends %0d, forwarded cleared %0d, engine resets %0d, decisions lost to a reset %0d",
             frame_ends, unforwarded, resets, lost_decisions);
    for (int i = 0; i < 6; i++) begin
      if (outcomes[i] == 0) begin
        fail("random mix missed a decision outcome");
      end
    end
    if (unforwarded == 0 || resets == 0 || lost_decisions == 0 || longest_gap < 4) begin
      fail("random mix missed a case");
    end
    if (bist_fail !== 1'b0) begin
      fail("bist_fail set without BIST");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
