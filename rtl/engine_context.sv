// One thread of the frame engine: the frame's state in flops, the events that
// the hardware posts to it directly, and the actions it asks the scheduler
// for. The shared pipeline reads the state through its multiplexer and writes
// it back whole in its write-back stage. Only allocation, the decision,
// first_copy_done and cycle_start write fields here without the pipeline.
module engine_context #(
  parameter  int THREADS = 8,
  parameter  int THREAD = 0,
  localparam int TW = $clog2(THREADS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            engine_reset,

  // allocation at rx_start
  input  logic            allocate,
  input  logic [1:0]      allocate_port,
  input  logic [31:0]     allocate_stamp,
  input  logic [15:0]     allocate_cycle,

  // write-back from the pipeline
  input  logic            write_back,
  input  logic            wb_busy,
  input  logic            wb_receiving,
  input  logic [2:0]      wb_phase,
  input  logic            wb_sync,
  input  logic            wb_chain_valid,
  input  logic            wb_need_chunk,
  input  logic            wb_report_end,
  input  logic [7:0]      wb_first_chunk,
  input  logic [7:0]      wb_current_chunk,
  input  logic [10:0]     wb_rx_bytes,
  input  logic            wb_rx_bad,
  input  logic [15:0]     wb_frame_id,
  input  logic [3:0]      wb_egress,
  input  logic            wb_start_done,
  input  logic            wb_decision_done,
  input  logic            wb_timer_clear,

  // events posted by other units
  input  logic            decision_valid,
  input  logic [TW-1:0]   decision_thread,
  input  logic            decision_match,
  input  logic            decision_discard,
  input  logic            decision_hold,
  input  logic            decision_first,
  input  logic [3:0]      decision_egress,
  input  logic [7:0]      decision_window,
  input  logic [1:0]      decision_class,
  input  logic            first_copy_done,
  input  logic            cycle_start,
  input  logic [3:0]      port_core_reset,
  input  logic [3:0]      window_open,
  input  logic [3:0][7:0] open_window,
  input  logic [3:0]      next_valid,
  input  logic [3:0][7:0] next_window,
  input  logic [3:0]      next2_valid,
  input  logic [3:0][7:0] next2_window,
  input  logic [3:0]      target_valid,
  input  logic [3:0][7:0] target_window,
  input  logic [3:0]      target_soon,
  input  logic [7:0]      scan_window,
  input  logic [1:0]      scan_port,

  // pipeline status seen by this thread
  input  logic [3:0]      word_waiting,
  input  logic [3:0]      header_waiting,
  input  logic            chunk_ready,
  input  logic            lookup_idle,
  input  logic            frame_end_ready,
  input  logic            frame_end_held,
  input  logic            stage_lock,
  input  logic [3:0]      owned,
  input  logic [3:0]      started,
  input  logic [3:0]      port_ready,
  input  logic [3:0]      port_needs_descriptor,
  input  logic [3:0]      port_done,
  input  logic [3:0]      stage_ok,
  input  logic [3:0]      stage_allowed,
  input  logic [3:0]      open_waiting,
  input  logic [3:0]      next_waiting,
  input  logic [3:0]      later_waiting,
  input  logic [3:0]      queue_head,
  input  logic [3:0]      queue_stage_ok,
  input  logic [3:0]      queue_expired,
  input  logic            evict,
  input  logic [3:0]      receive_drop,

  // state for the pipeline
  output logic            busy,
  output logic            receiving,
  output logic [1:0]      rx_port,
  output logic [2:0]      phase,
  output logic            sync,
  output logic            chain_valid,
  output logic            need_chunk,
  output logic            report_end,
  output logic [7:0]      first_chunk,
  output logic [7:0]      current_chunk,
  output logic [10:0]     rx_bytes,
  output logic            rx_bad,
  output logic [31:0]     stamp,
  output logic [15:0]     cycle,
  output logic [15:0]     frame_id,
  output logic [3:0]      egress,
  output logic [1:0]      decision_kind,
  output logic [3:0]      decision_ports,
  output logic            decision_sync,
  output logic            first_copy,
  output logic [7:0]      window,
  output logic            copy_done,

  // to the scheduler and the staging choice
  output logic [16:0]     actions,
  output logic            event_request,
  output logic [1:0]      priority_level,
  output logic [3:0]      want_open,
  output logic [3:0]      want_next,
  output logic [3:0]      want_later,
  output logic [3:0]      want_target,
  output logic [3:0]      uncovered,
  output logic            scan_match,
  output logic [3:0]      stage_stale,
  output logic            timed_out
);

  // Phase codes, shared with engine_pipeline
  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] DECIDE = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;
  localparam logic [2:0] IRT = 3'd4;
  localparam logic [2:0] STORE = 3'd5;
  localparam logic [2:0] QUEUED = 3'd6;
  localparam logic [2:0] DROP = 3'd7;

  // Decision kinds
  localparam logic [1:0] NO_MATCH = 2'd0;
  localparam logic [1:0] MATCH = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  logic       decision_mine;
  logic       start_pending;
  logic       decision_pending;
  logic       expired;
  logic [1:0] timer;
  logic [3:0] rx_port_bit;
  logic       irt;
  logic       can_free;
  logic       waiting_ports;
  logic       can_stage;
  logic       writes_chunk;
  logic [3:0] is_open;
  logic [3:0] is_next;
  logic [3:0] is_later;
  logic [7:0] compared;
  logic [3:0] is_target;
  logic [3:0] is_target_any;
  logic [3:0] waiting;
  logic [3:0] unoffered;
  logic [3:0] held;

  assign decision_mine = decision_valid && busy && decision_thread == TW'(THREAD);

  // Clock gates, on the pipeline's registered strobes and the lookup's decision
  logic state_load;
  logic chunk_load;
  logic clk_start;
  logic clk_state;
  logic clk_chunks;
  logic clk_decision;

  assign state_load = (allocate || write_back) && !engine_reset;
  assign chunk_load = write_back && !allocate;

  clock_gate_test u_gate_start (.clk(clk), .enable(!rst_n || allocate), .test_enable(test_enable), .clk_gated(clk_start));
  clock_gate_test u_gate_state (.clk(clk), .enable(!rst_n || state_load), .test_enable(test_enable), .clk_gated(clk_state));
  clock_gate_test u_gate_chunks (.clk(clk), .enable(!rst_n || chunk_load), .test_enable(test_enable), .clk_gated(clk_chunks));
  clock_gate_test u_gate_decision (.clk(clk), .enable(!rst_n || decision_mine), .test_enable(test_enable),
                                   .clk_gated(clk_decision));

  // Busy, also cleared by the engine reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (engine_reset) begin
      busy <= 1'b0;
    end else if (allocate) begin
      busy <= 1'b1;
    end else if (write_back) begin
      busy <= wb_busy;
    end
  end

  // Frame state
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      phase <= HEADER;
      sync <= 1'b0;
      chain_valid <= 1'b0;
      need_chunk <= 1'b0;
      report_end <= 1'b0;
      rx_bytes <= '0;
      rx_bad <= 1'b0;
      egress <= '0;
    end else if (allocate) begin
      receiving <= 1'b1;
      phase <= HEADER;
      sync <= 1'b0;
      chain_valid <= 1'b0;
      need_chunk <= 1'b0;
      report_end <= 1'b0;
      rx_bytes <= '0;
      rx_bad <= 1'b0;
      egress <= '0;
    end else begin
      receiving <= wb_receiving;
      phase <= wb_phase;
      sync <= wb_sync;
      chain_valid <= wb_chain_valid;
      need_chunk <= wb_need_chunk;
      report_end <= wb_report_end;
      rx_bytes <= wb_rx_bytes;
      rx_bad <= wb_rx_bad;
      egress <= wb_egress;
    end
  end

  // Chunks and frame ID, which need no reset value: each is written before it is read
  always_ff @(posedge clk_chunks or negedge rst_n) begin
    if (!rst_n) begin
      first_chunk <= '0;
      current_chunk <= '0;
      frame_id <= '0;
    end else begin
      first_chunk <= wb_first_chunk;
      current_chunk <= wb_current_chunk;
      frame_id <= wb_frame_id;
    end
  end

  // Fields written once at allocation
  always_ff @(posedge clk_start or negedge rst_n) begin
    if (!rst_n) begin
      rx_port <= '0;
      stamp <= '0;
      cycle <= '0;
    end else begin
      rx_port <= allocate_port;
      stamp <= allocate_stamp;
      cycle <= allocate_cycle;
    end
  end

  // Start and decision events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      decision_pending <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      if (allocate) begin
        start_pending <= 1'b1;
      end else if (write_back && wb_start_done) begin
        start_pending <= 1'b0;
      end

      if (allocate) begin
        decision_pending <= 1'b0;
      end else if (decision_mine) begin
        decision_pending <= 1'b1;
      end else if (write_back && wb_decision_done) begin
        decision_pending <= 1'b0;
      end

      // A first copy that ends after this thread's decision lets a held copy ask again.
      if (allocate || decision_mine) begin
        copy_done <= 1'b0;
      end else if (first_copy_done) begin
        copy_done <= 1'b1;
      end
    end
  end

  // Decision fields
  always_ff @(posedge clk_decision or negedge rst_n) begin
    if (!rst_n) begin
      decision_kind <= NO_MATCH;
      decision_ports <= '0;
      decision_sync <= 1'b0;
      first_copy <= 1'b0;
      window <= '0;
    end else begin
      if (decision_match && decision_discard) begin
        decision_kind <= DISCARD;
      end else if (decision_match && decision_hold) begin
        decision_kind <= HELD;
      end else if (decision_match) begin
        decision_kind <= MATCH;
      end else begin
        decision_kind <= NO_MATCH;
      end
      decision_ports <= decision_egress;
      decision_sync <= decision_class == 2'd1;
      first_copy <= decision_first;
      window <= decision_window;
    end
  end

  // Wait timer, counting IRT cycle starts while the frame waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (allocate || (write_back && wb_timer_clear)) begin
      timer <= '0;
    end else if (cycle_start && (phase == IRT || phase == HOLD) && timer != 2'd3) begin
      timer <= timer + 2'd1;
    end
  end

  assign expired = timer == 2'd3;
  assign timed_out = expired;

  // Staging wishes for the open window, the next one, the one after it and
  // the port's target
  assign irt = busy && phase == IRT && rx_bytes != '0;

  // The compares see zero while scan is enabled, as do the schedule's
  // window numbers, so that they do not toggle with the shift data.
  assign compared = window & {8{!test_enable}};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = irt && egress[p] && !owned[p];
      is_open[p] = window_open[p] && compared == open_window[p];
      is_next[p] = next_valid[p] && compared == next_window[p];
      is_later[p] = next2_valid[p] && compared == next2_window[p];
      is_target_any[p] = target_valid[p] && compared == target_window[p];
      is_target[p] = is_target_any[p] && target_soon[p];
      want_open[p] = waiting[p] && is_open[p];
      want_next[p] = waiting[p] && is_next[p];
      want_later[p] = waiting[p] && is_later[p];
      want_target[p] = waiting[p] && is_target[p];
      unoffered[p] = waiting[p] && !is_open[p] && !is_next[p] && !is_later[p] && !is_target_any[p];
    end
  end

  // A frame whose window is in no slot and is not its port's target asks for
  // the scan on that port, and answers for the entry that the scan has found.
  assign uncovered = unoffered;
  assign scan_match = unoffered[scan_port] && compared == scan_window;

  // A staged frame that has not started gives the register back when its
  // window is no longer open, next, after next or the target, or when a
  // frame for an earlier one of these waits.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held[p] = irt && owned[p] && !started[p];
      stage_stale[p] = held[p] && !is_open[p]
          && !(is_next[p] && !open_waiting[p])
          && !(is_later[p] && !open_waiting[p] && !next_waiting[p])
          && !(is_target[p] && !open_waiting[p] && !next_waiting[p] && !later_waiting[p]);
    end
  end

  // Actions the thread asks for, highest priority first and in the order of
  // the action fields of context_read_t in engine_pipeline. Their OR is the
  // event request.
  assign rx_port_bit = 4'b0001 << rx_port;
  assign waiting_ports = (egress & ~started) != '0;
  assign can_stage = !stage_lock && (stage_ok & stage_allowed) != '0;
  assign writes_chunk = need_chunk && chain_valid && rx_bytes < 11'd1536;
  // A first copy's thread stays until the lookup has taken its frame end.
  assign can_free = !receiving && egress == '0 && owned == '0 && !report_end && !frame_end_held && !start_pending
      && !decision_pending && (phase == IRT || phase == QUEUED || phase == DROP);

  always_comb begin
    actions = '0;
    if (busy) begin
      actions[16] = start_pending && chunk_ready;
      actions[15] = receiving && ((port_core_reset | receive_drop) & rx_port_bit) != '0;
      actions[14] = receiving && !start_pending && (word_waiting & rx_port_bit) != '0 && (!writes_chunk || chunk_ready);
      actions[13] = writes_chunk && receiving && chunk_ready;
      actions[12] = (egress & port_core_reset) != '0;
      actions[11] = (owned & port_done) != '0;
      actions[10] = phase == HEADER && (header_waiting & rx_port_bit) != '0;
      actions[9] = decision_pending;
      actions[8] = (phase == IRT && expired && waiting_ports) || (phase == HOLD && expired)
          || (queue_head & queue_expired) != '0 || (phase == QUEUED && evict);
      actions[7] = (phase == IRT && can_stage) || (!stage_lock && (queue_head & queue_stage_ok) != '0);
      actions[6] = (owned & port_needs_descriptor) != '0;
      actions[5] = (owned & port_ready) != '0;
      actions[4] = phase == LOOKUP && lookup_idle;
      actions[3] = phase == STORE && !receiving;
      actions[2] = phase == HOLD && copy_done;
      actions[1] = can_free;
      actions[0] = report_end && !receiving && frame_end_ready;
    end
  end

  assign event_request = actions != '0;

  // Lookup requests first, then sync frames, then IRT and undecided frames,
  // then the rest. A request can only be posted once the one before has been
  // accepted, and the lookup keeps its turn for it only briefly, so the post
  // must not wait behind the word and staging work of any other thread.
  always_comb begin
    if (phase == LOOKUP && lookup_idle) begin
      priority_level = 2'd3;
    end else if (sync) begin
      priority_level = 2'd2;
    end else if (phase == STORE || phase == QUEUED || phase == DROP) begin
      priority_level = 2'd0;
    end else begin
      priority_level = 2'd1;
    end
  end

  // A decision only answers this thread's own request.
  decision_expected: assert property (@(posedge clk) disable iff (!rst_n || engine_reset)
    !(decision_mine && phase != DECIDE && !(write_back && wb_phase == DECIDE)));

endmodule
