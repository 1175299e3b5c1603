// Shared pipeline of the frame engine. The registered one-hot choice reads the
// chosen context through an AND-OR multiplexer, execute performs the highest
// action that the thread's state asks for (start, abort, receive word, header,
// decision, transmit, staging, lookup request, queueing or free) and registers
// every request that leaves the engine, and write-back returns the new state
// to the context a cycle later. The per-port transmit pointers, the non-IRT
// queues, thread allocation and the receive holding registers live here too.
module engine_pipeline #(
  parameter  int THREADS = 8,
  parameter  int COPIES = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           engine_reset,
  input  logic                           engine_clear,
  input  logic [3:0]                     port_core_reset,
  input  logic [15:0]                    default_egress,
  input  logic [3:0]                     byte_time,

  // scheduler
  input  logic [COPIES-1:0][THREADS-1:0] choice,
  input  logic                           choice_valid,
  input  logic [TW-1:0]                  choice_thread,

  // contexts
  input  logic [THREADS-1:0]             busy,
  input  logic [THREADS-1:0]             receiving,
  input  logic [THREADS-1:0][1:0]        rx_port,
  input  logic [THREADS-1:0][2:0]        phase,
  input  logic [THREADS-1:0]             sync,
  input  logic [THREADS-1:0]             chain_valid,
  input  logic [THREADS-1:0]             need_chunk,
  input  logic [THREADS-1:0]             report_end,
  input  logic [THREADS-1:0][7:0]        first_chunk,
  input  logic [THREADS-1:0][7:0]        current_chunk,
  input  logic [THREADS-1:0][10:0]       rx_bytes,
  input  logic [THREADS-1:0]             rx_bad,
  input  logic [THREADS-1:0][31:0]       stamp,
  input  logic [THREADS-1:0][15:0]       cycle,
  input  logic [THREADS-1:0][15:0]       frame_id,
  input  logic [THREADS-1:0][3:0]        egress,
  input  logic [THREADS-1:0][1:0]        decision_kind,
  input  logic [THREADS-1:0][3:0]        decision_ports,
  input  logic [THREADS-1:0]             decision_sync,
  input  logic [THREADS-1:0]             first_copy,
  input  logic [THREADS-1:0][7:0]        window,
  input  logic [THREADS-1:0]             copy_done,
  input  logic [THREADS-1:0][3:0]        want_open,
  input  logic [THREADS-1:0][3:0]        want_next,
  input  logic [THREADS-1:0][3:0]        want_later,
  input  logic [THREADS-1:0][3:0]        want_target,
  input  logic [THREADS-1:0][3:0]        stage_stale,
  input  logic [THREADS-1:0]             timed_out,
  input  logic [THREADS-1:0][16:0]       actions,

  // allocation and write-back to the contexts
  output logic [THREADS-1:0]             allocate,
  output logic [1:0]                     allocate_port,
  output logic [31:0]                    allocate_stamp,
  output logic [15:0]                    allocate_cycle,
  output logic [THREADS-1:0]             write_back,
  output logic                           wb_busy,
  output logic                           wb_receiving,
  output logic [2:0]                     wb_phase,
  output logic                           wb_sync,
  output logic                           wb_chain_valid,
  output logic                           wb_need_chunk,
  output logic                           wb_report_end,
  output logic [7:0]                     wb_first_chunk,
  output logic [7:0]                     wb_current_chunk,
  output logic [10:0]                    wb_rx_bytes,
  output logic                           wb_rx_bad,
  output logic [15:0]                    wb_frame_id,
  output logic [3:0]                     wb_egress,
  output logic                           wb_start_done,
  output logic                           wb_decision_done,
  output logic                           wb_timer_clear,

  // status for the contexts' event requests
  output logic [3:0]                     word_waiting,
  output logic [3:0]                     header_waiting,
  output logic                           chunk_ready,
  output logic                           lookup_idle,
  output logic                           frame_end_ready,
  output logic [THREADS-1:0]             frame_end_held,
  output logic                           stage_lock,
  output logic [THREADS-1:0][3:0]        owned,
  output logic [THREADS-1:0][3:0]        started,
  output logic [3:0]                     port_ready,
  output logic [3:0]                     port_needs_descriptor,
  output logic [3:0]                     port_done,
  output logic [3:0]                     stage_ok,
  output logic [THREADS-1:0][3:0]        stage_allowed,
  output logic [3:0]                     open_waiting,
  output logic [3:0]                     next_waiting,
  output logic [3:0]                     later_waiting,
  output logic [THREADS-1:0][3:0]        queue_head,
  output logic [3:0]                     queue_stage_ok,
  output logic [3:0]                     queue_expired,
  output logic [THREADS-1:0]             evict,
  output logic [3:0]                     receive_drop,

  // ports, receive
  input  logic [3:0]                     rx_start,
  input  logic [3:0][63:0]               rx_stamp,
  input  logic [3:0]                     rx_header_valid,
  input  logic [3:0][15:0]               rx_ethertype,
  input  logic [3:0][15:0]               rx_frame_id,
  input  logic [3:0]                     rx_word_valid,
  input  logic [3:0][63:0]               rx_word,
  input  logic [3:0][3:0]                rx_word_bytes,
  input  logic [3:0]                     rx_word_last,
  input  logic [3:0]                     rx_word_bad,

  // ports, transmit
  output logic [63:0]                    tx_word,
  output logic [3:0]                     tx_bytes,
  output logic                           tx_last,
  output logic                           tx_bad,
  output logic [TW-1:0]                  tx_thread,
  output logic [7:0]                     tx_window,
  output logic                           tx_anytime,
  output logic [10:0]                    tx_frame_bytes,
  output logic                           tx_sync,
  output logic [31:0]                    tx_rx_stamp,
  output logic [3:0]                     tx_stage,
  output logic [3:0]                     tx_write,
  output logic [3:0]                     tx_abort,
  output logic [3:0]                     tx_return,
  output logic [3:0]                     tx_hold,
  output logic [3:0]                     stage_coming,
  input  logic [3:0]                     stage_free,
  input  logic [3:0]                     wire_idle,
  input  logic [3:0]                     tx_returned,
  input  logic [3:0]                     tx_started,
  input  logic [3:0][TW-1:0]             tx_start_thread,
  input  logic [3:0]                     tx_space,
  input  logic [3:0]                     tx_done,

  // lookup
  output logic                           lookup_request,
  output logic [TW-1:0]                  lookup_thread,
  output logic [15:0]                    lookup_frame_id,
  output logic [1:0]                     lookup_port,
  output logic [15:0]                    lookup_cycle,
  input  logic                           lookup_accept,
  output logic                           lookup_waiting,
  output logic                           frame_end_valid,
  output logic [TW-1:0]                  frame_end_thread,
  output logic [15:0]                    frame_end_id,
  output logic                           frame_end_bad,
  input  logic                           frame_end_accept,

  // buffer
  output logic [1:0]                     bank_request,
  output logic [1:0]                     bank_write,
  output logic [1:0][7:0]                bank_chunk,
  output logic [1:0][2:0]                bank_word,
  output logic [1:0][63:0]               bank_wdata,
  output logic [1:0][TW+3:0]             bank_tag,
  input  logic [1:0]                     bank_rvalid,
  input  logic [1:0][63:0]               bank_rdata,
  input  logic [1:0][TW+3:0]             bank_rtag,
  output logic                           chunk_alloc,
  input  logic [7:0]                     chunk_free_id,
  input  logic                           chunk_available,
  output logic                           chunk_link,
  output logic [7:0]                     link_chunk,
  output logic [7:0]                     link_next,
  output logic [6:0]                     link_bytes,
  output logic                           link_last,
  output logic                           chain_free,
  output logic [7:0]                     free_first,
  output logic [7:0]                     free_last,
  output logic [8:0]                     free_length,
  output logic                           descriptor_read,
  output logic [7:0]                     descriptor_chunk,
  output logic [TW+3:0]                  descriptor_tag,
  input  logic                           descriptor_rvalid,
  input  logic [31:0]                    descriptor_data,
  input  logic [TW+3:0]                  descriptor_rtag,

  // schedule
  input  logic [3:0][17:0]               gap_cycles,
  input  logic                           cycle_start,
  input  logic [15:0]                    cycle_number,

  // statistics
  output logic [2:0]                     nonirt_drop,
  output logic [2:0]                     timeout_drop,
  output logic [4:0]                     free_threads
);

  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] DECIDE = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;
  localparam logic [2:0] IRT = 3'd4;
  localparam logic [2:0] STORE = 3'd5;
  localparam logic [2:0] QUEUED = 3'd6;
  localparam logic [2:0] DROP = 3'd7;

  localparam logic [1:0] NO_MATCH = 2'd0;
  localparam logic [1:0] MATCH = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  localparam int NONIRT_THREADS = (THREADS > 8) ? THREADS - 8 : 0;
  localparam int QUEUE_DEPTH = (NONIRT_THREADS > 0) ? NONIRT_THREADS : 1;
  localparam int QW = $clog2(QUEUE_DEPTH + 1);
  localparam int NONIRT_CHUNKS = 64;
  localparam int MAX_BYTES = 1536;
  localparam int LINE = 5;

  // Context fields as the pipeline reads them, in the order of context_bits
  typedef struct packed {
    logic receiving;
    logic [1:0] rx_port;
    logic [2:0] phase;
    logic sync;
    logic chain_valid;
    logic need_chunk;
    logic report_end;
    logic [7:0] first_chunk;
    logic [7:0] current_chunk;
    logic [10:0] rx_bytes;
    logic rx_bad;
    logic [31:0] stamp;
    logic [15:0] frame_id;
    logic [3:0] egress;
    logic [1:0] decision_kind;
    logic [3:0] decision_ports;
    logic decision_sync;
    logic first_copy;
    logic [7:0] window;
    logic copy_done;
    logic [3:0] stage_allowed;
    logic start;
    logic rx_abort;
    logic word;
    logic alloc;
    logic reset_ports;
    logic done;
    logic header;
    logic decision;
    logic timeout;
    logic stage;
    logic descriptor;
    logic read;
    logic lookup;
    logic enqueue;
    logic retry;
    logic free;
    logic report;
  } context_read_t;

  localparam int READ_BITS = $bits(context_read_t);
  localparam int SLICE = (READ_BITS + COPIES - 1) / COPIES;

  // ---------------------------------------------------------------------------
  // Context read
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0][READ_BITS-1:0] context_bits;
  context_read_t                     read_next;
  context_read_t                     read_bits;
  logic                              read_valid;
  logic [TW-1:0]                     read_thread;
  logic [THREADS-1:0]                read_onehot;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      context_bits[t] = {receiving[t], rx_port[t], phase[t], sync[t], chain_valid[t], need_chunk[t],
                         report_end[t], first_chunk[t], current_chunk[t], rx_bytes[t], rx_bad[t],
                         stamp[t], frame_id[t], egress[t], decision_kind[t], decision_ports[t], decision_sync[t],
                         first_copy[t], window[t], copy_done[t], stage_allowed[t], actions[t]};
    end
  end

  // AND-OR multiplexer, each slice selected by its own copy of the choice
  always_comb begin
    for (int b = 0; b < READ_BITS; b++) begin
      read_next[b] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        read_next[b] = read_next[b] | (choice[b / SLICE][t] & context_bits[t][b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_thread <= '0;
      read_onehot <= '0;
    end else if (engine_clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= choice_valid;
      read_thread <= choice_thread;
      read_onehot <= choice[COPIES-1];
    end
  end

  // The context read is clocked only behind a valid choice. Without one,
  // read_valid is low next cycle, no action is taken, and every register that
  // copies the read then is ignored until it is loaded again.
  logic read_load;
  logic clk_read;

  assign read_load = choice_valid && !engine_clear;

  clock_gate_test u_gate_read (.clk(clk), .enable(!rst_n || read_load), .test_enable(test_enable), .clk_gated(clk_read));

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_bits <= '0;
    end else begin
      read_bits <= read_next;
    end
  end

  logic        r_receiving;
  logic [1:0]  r_rx_port;
  logic [2:0]  r_phase;
  logic        r_sync;
  logic        r_chain_valid;
  logic        r_need_chunk;
  logic        r_report_end;
  logic [7:0]  r_first_chunk;
  logic [7:0]  r_current_chunk;
  logic [10:0] r_rx_bytes;
  logic        r_rx_bad;
  logic [31:0] r_stamp;
  logic [15:0] r_frame_id;
  logic [3:0]  r_egress;
  logic [1:0]  r_decision_kind;
  logic [3:0]  r_decision_ports;
  logic        r_decision_sync;
  logic        r_first_copy;
  logic [7:0]  r_window;
  logic        r_copy_done;
  logic [3:0]  r_stage_allowed;

  assign r_receiving = read_bits.receiving;
  assign r_rx_port = read_bits.rx_port;
  assign r_phase = read_bits.phase;
  assign r_sync = read_bits.sync;
  assign r_chain_valid = read_bits.chain_valid;
  assign r_need_chunk = read_bits.need_chunk;
  assign r_report_end = read_bits.report_end;
  assign r_first_chunk = read_bits.first_chunk;
  assign r_current_chunk = read_bits.current_chunk;
  assign r_rx_bytes = read_bits.rx_bytes;
  assign r_rx_bad = read_bits.rx_bad;
  assign r_stamp = read_bits.stamp;
  assign r_frame_id = read_bits.frame_id;
  assign r_egress = read_bits.egress;
  assign r_decision_kind = read_bits.decision_kind;
  assign r_decision_ports = read_bits.decision_ports;
  assign r_decision_sync = read_bits.decision_sync;
  assign r_first_copy = read_bits.first_copy;
  assign r_window = read_bits.window;
  assign r_copy_done = read_bits.copy_done;
  assign r_stage_allowed = read_bits.stage_allowed;

  // ---------------------------------------------------------------------------
  // Engine state outside the contexts
  // ---------------------------------------------------------------------------

  // receive holding registers
  logic [3:0][63:0] hold_word;
  logic [3:0][3:0]  hold_bytes;
  logic [3:0]       hold_last;
  logic [3:0]       hold_bad;
  logic [3:0]       word_full;
  logic [3:0]       header_full;
  logic [3:0]       start_waiting;

  // transmit side of each port
  logic [3:0]          port_busy;
  logic [3:0][TW-1:0]  port_owner;
  logic [3:0]          port_delivered;
  logic [3:0]          port_started;
  logic [3:0][7:0]     port_chunk;
  logic [3:0][2:0]     port_word;
  logic [3:0]          port_chunk_ok;
  logic [3:0]          port_desc_wait;
  logic [3:0][7:0]     port_lag;
  logic [3:0]          port_outstanding;

  // bank read line, entry 0 is the request itself
  logic [LINE-1:0]               line_valid;
  logic [LINE-1:0][TW-1:0]       line_thread;
  logic [LINE-1:0][3:0]          line_ports;
  logic [LINE-1:0]               line_first;
  logic [LINE-1:0][3:0]          line_bytes;
  logic [LINE-1:0]               line_last;
  logic [LINE-1:0]               line_bad;

  // non-IRT queues
  logic [3:0][QUEUE_DEPTH-1:0][TW-1:0] queue_thread;
  logic [3:0][QUEUE_DEPTH-1:0][10:0]   queue_bytes;
  logic [3:0][14:0]                    head_need;
  logic [3:0]                          head_byte_time;
  logic [3:0][1:0]                     head_settle;
  logic [3:0][QW-1:0]                  queue_count;
  logic [3:0][1:0]                     head_timer;
  logic [3:0]                          gap_ok;
  logic [3:0]                          want_any;

  logic [3:0] nonirt_threads;
  logic [6:0] nonirt_chunks;

  // frames that wait for a thread or a chunk
  logic [3:0] receive_owned;
  logic [3:0] receive_starved;
  logic       chunk_wanted;
  logic [3:0] start_counted;

  // port and queue operations of the last execute, applied in write-back
  logic [3:0]    op_release;
  logic [3:0]    op_stage;
  logic [3:0]    op_read;
  logic [3:0]    op_descriptor;
  logic [3:0]    op_grow;
  logic [3:0]    op_push;
  logic [3:0]    op_pop;
  logic [3:0]    op_remove;
  logic          op_read_last;
  logic [TW-1:0] op_thread;
  logic [7:0]    op_first_chunk;
  logic [7:0]    op_lag;
  logic [10:0]   op_bytes;
  logic       free_valid;
  logic [7:0] free_id;
  logic       chunk_alloc_late;

  logic [THREADS-1:0] lookup_phase;

  // ---------------------------------------------------------------------------
  // Status for the contexts
  // ---------------------------------------------------------------------------

  assign word_waiting = word_full;
  assign header_waiting = header_full;
  assign lookup_idle = !lookup_request;
  assign frame_end_ready = !frame_end_valid;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      frame_end_held[t] = frame_end_valid && frame_end_thread == TW'(t);
    end
  end

  // The free list's head is registered here, so it shows the next chunk two
  // cycles after an alloc pulse and no alloc goes out in between.
  assign chunk_ready = free_valid && !chunk_alloc && !chunk_alloc_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_valid <= chunk_available;
      free_id <= chunk_free_id;
    end
  end

  always_comb begin
    stage_lock = 1'b0;
    for (int i = 0; i < LINE; i++) begin
      stage_lock = stage_lock | (line_valid[i] & line_first[i]);
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int p = 0; p < 4; p++) begin
        owned[t][p] = port_busy[p] && port_owner[p] == TW'(t);
        started[t][p] = owned[t][p] && port_started[p];
        queue_head[t][p] = queue_count[p] != '0 && queue_thread[p][0] == TW'(t);
      end
    end
  end

  // Staging order. A port stages the open window's frames before the next
  // window's, those before the frames for the window after it, and those
  // before the frames for the port's target. Among frames for one window the
  // first decided goes first, which the age pairs below keep: first_decided
  // bit of pair (i, j), i < j, is set when thread i's IRT decision came before
  // thread j's.
  localparam int PAIRS = THREADS * (THREADS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * THREADS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0]               first_decided;
  logic [THREADS-1:0]             op_decided;
  logic [3:0]                     open_wanted;
  logic [3:0]                     next_wanted;
  logic [3:0]                     later_wanted;
  logic [THREADS-1:0][3:0]        allowed;

  logic decided_load;
  logic clk_decided;

  assign decided_load = op_decided != '0;

  clock_gate_test u_gate_decided (.clk(clk), .enable(!rst_n || decided_load), .test_enable(test_enable), .clk_gated(clk_decided));

  always_ff @(posedge clk_decided or negedge rst_n) begin
    if (!rst_n) begin
      first_decided <= '0;
    end else begin
      for (int i = 0; i < THREADS; i++) begin
        for (int j = i + 1; j < THREADS; j++) begin
          if (op_decided[j]) begin
            first_decided[pair_index(i, j)] <= 1'b1;
          end else if (op_decided[i]) begin
            first_decided[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // The rank is taken from last cycle's wishes (open_waiting, next_waiting),
  // so that the wishes' OR stays off the age pairs on this long path. While
  // the rank has changed since then nothing is allowed, and a frame is
  // staged a cycle later.
  logic [3:0][THREADS-1:0] candidates;
  logic [3:0]              rank_kept;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      open_wanted[p] = 1'b0;
      next_wanted[p] = 1'b0;
      later_wanted[p] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        open_wanted[p] = open_wanted[p] | want_open[t][p];
        next_wanted[p] = next_wanted[p] | want_next[t][p];
        later_wanted[p] = later_wanted[p] | want_later[t][p];
        if (open_waiting[p]) begin
          candidates[p][t] = want_open[t][p];
        end else if (next_waiting[p]) begin
          candidates[p][t] = want_next[t][p];
        end else if (later_waiting[p]) begin
          candidates[p][t] = want_later[t][p];
        end else begin
          candidates[p][t] = want_target[t][p];
        end
      end
      want_any[p] = open_wanted[p] | next_wanted[p];
      rank_kept[p] = open_wanted[p] == open_waiting[p]
          && (open_wanted[p] || (next_wanted[p] == next_waiting[p] && (next_wanted[p] || later_wanted[p] == later_waiting[p])));
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int p = 0; p < 4; p++) begin
        allowed[t][p] = candidates[p][t] && rank_kept[p];
        for (int j = 0; j < THREADS; j++) begin
          if (j < t && candidates[p][j] && first_decided[pair_index(j, t)]) begin
            allowed[t][p] = 1'b0;
          end
          if (j > t && candidates[p][j] && !first_decided[pair_index(t, j)]) begin
            allowed[t][p] = 1'b0;
          end
        end
      end
    end
  end

  // The permission is a cycle old when it is used, so execute checks the
  // port itself again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_allowed <= '0;
      open_waiting <= '0;
      next_waiting <= '0;
      later_waiting <= '0;
    end else begin
      stage_allowed <= allowed;
      open_waiting <= open_wanted;
      next_waiting <= next_wanted;
      later_waiting <= later_wanted;
    end
  end

  // Give-back of a staged IRT word that can no longer use the register. The
  // port answers with tx_returned unless it moves the word in that cycle, and
  // only then is the port released, so the frame's thread, chunks and egress
  // bit stay as they were and it is staged again later.
  logic [3:0] stale_ports;

  always_comb begin
    stale_ports = '0;
    for (int t = 0; t < THREADS; t++) begin
      stale_ports = stale_ports | stage_stale[t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_return <= '0;
    end else begin
      tx_return <= stale_ports & port_busy & port_delivered & ~port_started & ~port_core_reset & {4{!engine_clear}};
    end
  end

  // A staged word whose frame has timed out must not move, since the time-out
  // may reach execute only after the window opens. The time-out then drops
  // the word before it has reached the FIFO.
  always_comb begin
    tx_hold = '0;
    for (int t = 0; t < THREADS; t++) begin
      tx_hold = tx_hold | (owned[t] & {4{timed_out[t]}});
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stage_ok[p] = !port_busy[p] && stage_free[p] && !port_core_reset[p];
      queue_stage_ok[p] = stage_ok[p] && queue_count[p] != '0 && !want_any[p] && gap_ok[p] && head_settle[p] == 2'd0;
      queue_expired[p] = queue_count[p] != '0 && head_timer[p] == 2'd3;
      port_ready[p] = port_busy[p] && port_started[p] && !port_done[p] && port_lag[p] != '0 && port_chunk_ok[p]
          && !port_outstanding[p] && tx_space[p] && !port_core_reset[p];
      port_needs_descriptor[p] = port_busy[p] && !port_chunk_ok[p] && !port_desc_wait[p] && port_lag[p] != '0
          && !port_core_reset[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Port view of the chosen thread, decoded beside the context read
  // ---------------------------------------------------------------------------

  // The chosen thread's ports are decoded from the binary choice while the
  // context multiplexer runs, so execute starts from registered port bits.
  // Only port_busy, port_delivered and port_core_reset are taken fresh there:
  // another thread may stage a port in between, a staged word may arrive, and
  // a reset may come at any cycle.
  logic [3:0]      mine_next;
  logic [3:0]      head_next;
  logic            evict_next;
  logic [3:0]      r_owned;
  logic [3:0]      r_started;
  logic [3:0]      r_ready;
  logic [3:0]      r_needs_descriptor;
  logic [3:0]      r_done;
  logic [3:0]      r_head_expired;
  logic            r_evict;
  logic [3:0]      r_queue_stage;
  logic [3:0]      r_stage_ok;
  logic [3:0]      r_lag_one;
  logic [3:0][3:0] r_same_place;
  logic [4:0]      r_chunks_held;
  logic            r_chunk_ready;
  logic            r_write_ok;
  logic            chunk_ready_now;
  logic [3:0]      r_rx_bit;
  logic [3:0]      r_word_bytes;
  logic            r_word_last;
  logic            r_word_bad;
  logic            r_profinet;
  logic [15:0]     r_rx_frame_id;
  logic [3:0]      r_default_ports;
  logic [10:0]     next_rx_bytes;
  logic            next_need_chunk;
  logic [1:0]      next_rx_port;

  // chunks held so far: one per 64 bytes received and the chunk ahead
  assign next_rx_bytes = read_next.rx_bytes;
  assign next_need_chunk = read_next.need_chunk;
  assign next_rx_port = read_next.rx_port;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mine_next[p] = port_busy[p] && port_owner[p] == choice_thread;
      head_next[p] = queue_count[p] != '0 && queue_thread[p][0] == choice_thread;
    end
    evict_next = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      evict_next = evict_next | (evict[t] && choice_thread == TW'(t));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_owned <= '0;
      r_started <= '0;
      r_ready <= '0;
      r_needs_descriptor <= '0;
      r_done <= '0;
      r_head_expired <= '0;
      r_evict <= 1'b0;
      r_queue_stage <= '0;
      r_stage_ok <= '0;
      r_lag_one <= '0;
      r_same_place <= '0;
      r_chunks_held <= '0;
      r_chunk_ready <= 1'b0;
      r_write_ok <= 1'b0;
      r_rx_bit <= '0;
      r_word_bytes <= '0;
      r_word_last <= 1'b0;
      r_word_bad <= 1'b0;
      r_profinet <= 1'b0;
      r_rx_frame_id <= '0;
      r_default_ports <= '0;
    end else begin
      r_owned <= mine_next;
      r_started <= mine_next & port_started;
      r_ready <= mine_next & port_ready;
      r_needs_descriptor <= mine_next & port_needs_descriptor;
      r_done <= mine_next & port_done;
      r_head_expired <= head_next & queue_expired;
      r_evict <= evict_next;
      r_queue_stage <= head_next & queue_stage_ok;
      r_stage_ok <= stage_ok;
      r_chunks_held <= next_rx_bytes[10:6] + 5'd1 - {4'd0, next_need_chunk};
      r_chunk_ready <= free_valid && !chunk_alloc;
      r_write_ok <= read_next.chain_valid && read_next.rx_bytes < 11'(MAX_BYTES);

      // the receive port's holding register stays put while its word waits
      r_rx_bit <= 4'b0001 << next_rx_port;
      r_word_bytes <= hold_bytes[next_rx_port];
      r_word_last <= hold_last[next_rx_port];
      r_word_bad <= hold_bad[next_rx_port];
      r_profinet <= rx_ethertype[next_rx_port] == 16'h8892;
      r_rx_frame_id <= rx_frame_id[next_rx_port];
      r_default_ports <= default_egress[4 * next_rx_port +: 4] & ~(4'b0001 << next_rx_port);
      for (int p = 0; p < 4; p++) begin
        r_lag_one[p] <= port_lag[p] == 8'd1;
        for (int q = 0; q < 4; q++) begin
          r_same_place[p][q] <= port_chunk[p] == port_chunk[q] && port_word[p] == port_word[q];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Execute
  // ---------------------------------------------------------------------------

  logic [3:0]  rx_bit;
  logic [3:0]  owned_mine;
  logic [3:0]  started_mine;
  logic [3:0]  delivered_mine;
  logic [3:0]  arriving_first;
  logic [3:0]  unstarted_mine;
  logic [7:0]  words_received;
  logic [4:0]  chunks_held;
  logic [3:0]  default_ports;
  logic [3:0]  match_ports;
  logic        share_ok;
  logic [3:0]  hold_word_bytes;
  logic [10:0] bytes_after_word;
  logic [5:0]  final_bytes;
  logic        write_ok;
  logic        nonirt_full;
  logic        share_pending;
  logic        share_hold;

  assign rx_bit = r_rx_bit;
  assign arriving_first = (line_valid[LINE-1] && line_first[LINE-1]) ? line_ports[LINE-1] : 4'd0;
  assign owned_mine = r_owned & port_busy;
  assign started_mine = r_started & port_busy;
  assign delivered_mine = owned_mine & (port_delivered | arriving_first);
  assign unstarted_mine = owned_mine & ~r_started;
  assign words_received = 8'((r_rx_bytes + 11'd7) >> 3);
  assign chunks_held = r_chunks_held;
  assign default_ports = r_default_ports & ~port_core_reset;
  assign match_ports = (!r_receiving && r_rx_bad) ? 4'd0 : (r_decision_ports & ~rx_bit & ~port_core_reset);
  assign share_ok = nonirt_threads != 4'(NONIRT_THREADS)
      && ({1'b0, nonirt_chunks} + {3'd0, chunks_held}) <= 8'(NONIRT_CHUNKS);
  assign hold_word_bytes = r_word_bytes;
  assign bytes_after_word = r_rx_bytes + {7'd0, hold_word_bytes};
  assign write_ok = r_write_ok;
  assign nonirt_full = r_phase == STORE && nonirt_chunks >= 7'(NONIRT_CHUNKS);
  assign share_hold = share_pending && r_phase == STORE;
  assign final_bytes = write_ok ? bytes_after_word[5:0] : r_rx_bytes[5:0];

  // Ports to stage: an IRT frame for the open or next window, or a queue head
  logic [3:0] stage_ports;
  logic       stage_irt;

  // op_stage holds the ports that the thread just ahead has staged.
  assign stage_ports = (r_stage_allowed | r_queue_stage) & r_stage_ok
      & ~port_busy & ~op_stage & ~port_core_reset;

  assign stage_irt = r_phase == IRT;

  // Transmit reads: the lowest ready port, and every port at the same place
  logic [3:0] ready_mine;
  logic [3:0] descriptor_mine;
  logic [1:0] read_first;
  logic [1:0] descriptor_first;
  logic [3:0] read_ports;
  logic [3:0] descriptor_read_ports;
  logic       read_last;

  assign ready_mine = r_ready & ~port_core_reset;
  assign descriptor_mine = r_needs_descriptor & ~port_core_reset;

  always_comb begin
    read_first = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (ready_mine[p]) begin
        read_first = 2'(p);
      end
    end
    descriptor_first = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (descriptor_mine[p]) begin
        descriptor_first = 2'(p);
      end
    end
    read_ports = ready_mine & r_same_place[read_first];
    descriptor_read_ports = descriptor_mine & r_same_place[descriptor_first];
  end

  assign read_last = !r_receiving && r_lag_one[read_first];

  // An alloc by the thread just ahead still shows in chunk_alloc.
  assign chunk_ready_now = r_chunk_ready && !chunk_alloc;

  // Actions: the context's requests, checked against the resources as they
  // are now, and the highest of them taken
  logic do_start;
  logic do_abort;
  logic do_word;
  logic do_alloc;
  logic do_reset_ports;
  logic do_done;
  logic do_header;
  logic do_decision;
  logic do_timeout;
  logic do_stage;
  logic do_descriptor;
  logic do_read;
  logic do_lookup;
  logic do_queue;
  logic do_retry;
  logic do_free;
  logic do_report;
  logic [15:0] possible;
  logic [15:0] taken;

  always_comb begin
    possible = '0;
    if (read_valid) begin
      possible = {read_bits.start && chunk_ready_now,
                  read_bits.rx_abort,
                  read_bits.word && (!(r_need_chunk && write_ok) || (chunk_ready_now && !share_hold)),
                  read_bits.alloc && chunk_ready_now && !share_hold,
                  read_bits.reset_ports,
                  read_bits.done && (r_done & port_busy) != '0,
                  read_bits.header && !share_pending,
                  read_bits.decision && !share_pending,
                  read_bits.timeout,
                  read_bits.stage && stage_ports != '0 && !stage_lock,
                  read_bits.descriptor && descriptor_mine != '0,
                  read_bits.read && ready_mine != '0,
                  read_bits.lookup && lookup_idle,
                  read_bits.enqueue,
                  read_bits.retry,
                  read_bits.free};
    end
    for (int i = 0; i < 16; i++) begin
      taken[i] = possible[i] && (possible >> (i + 1)) == '0;
    end
  end

  assign {do_start, do_abort, do_word, do_alloc, do_reset_ports, do_done, do_header, do_decision, do_timeout,
          do_stage, do_descriptor, do_read, do_lookup, do_queue, do_retry, do_free} = taken;

  // one frame end at a time, held until the lookup accepts it
  assign do_report = read_valid && read_bits.report && !frame_end_valid;

  // Execute results
  logic              wb_busy_next;
  logic              wb_receiving_next;
  logic [2:0]        wb_phase_next;
  logic              wb_sync_next;
  logic              wb_chain_valid_next;
  logic              wb_need_chunk_next;
  logic              wb_report_end_next;
  logic [7:0]        wb_first_chunk_next;
  logic [7:0]        wb_current_chunk_next;
  logic [10:0]       wb_rx_bytes_next;
  logic              wb_rx_bad_next;
  logic [15:0]       wb_frame_id_next;
  logic [3:0]        wb_egress_next;
  logic              wb_timer_clear_next;

  logic              bank_next;
  logic              bank_write_next;
  logic [7:0]        bank_chunk_next;
  logic [2:0]        bank_word_next;
  logic [3:0]        bank_ports_next;
  logic              bank_first_next;
  logic [3:0]        bank_bytes_next;
  logic              bank_last_next;
  logic              bank_bad_next;
  logic              alloc_next;
  logic              link_next_valid;
  logic [7:0]        link_chunk_next;
  logic [7:0]        link_next_chunk;
  logic [6:0]        link_bytes_next;
  logic              link_last_next;
  logic              free_next;
  logic              lookup_next;
  logic              nonirt_drop_next;
  logic [3:0]        timeout_ports;
  logic              nonirt_enter;
  logic              nonirt_leave;
  logic              nonirt_grow;
  logic              consume_word;
  logic              consume_header;

  logic [3:0]        release_ports;
  logic [3:0]        abort_ports;
  logic [3:0]        grow_ports;
  logic [3:0]        push_ports;
  logic [3:0]        pop_ports;
  logic [3:0]        remove_ports;
  logic              decided_now;

  always_comb begin
    wb_busy_next = 1'b1;
    wb_receiving_next = r_receiving;
    wb_phase_next = r_phase;
    wb_sync_next = r_sync;
    wb_chain_valid_next = r_chain_valid;
    wb_need_chunk_next = r_need_chunk;
    wb_report_end_next = r_report_end && !do_report;
    wb_first_chunk_next = r_first_chunk;
    wb_current_chunk_next = r_current_chunk;
    wb_rx_bytes_next = r_rx_bytes;
    wb_rx_bad_next = r_rx_bad;
    wb_frame_id_next = r_frame_id;
    wb_egress_next = r_egress;
    wb_timer_clear_next = 1'b0;

    bank_next = 1'b0;
    bank_write_next = 1'b0;
    bank_chunk_next = r_first_chunk;
    bank_word_next = 3'd0;
    bank_ports_next = 4'd0;
    bank_first_next = 1'b0;
    bank_bytes_next = 4'd8;
    bank_last_next = 1'b0;
    bank_bad_next = 1'b0;
    alloc_next = 1'b0;
    link_next_valid = 1'b0;
    link_chunk_next = r_current_chunk;
    link_next_chunk = free_id;
    link_bytes_next = 7'd64;
    link_last_next = 1'b0;
    free_next = 1'b0;
    lookup_next = 1'b0;
    nonirt_drop_next = 1'b0;
    timeout_ports = 4'd0;
    nonirt_enter = 1'b0;
    nonirt_leave = 1'b0;
    nonirt_grow = 1'b0;
    consume_word = 1'b0;
    consume_header = 1'b0;

    release_ports = 4'd0;
    abort_ports = 4'd0;
    grow_ports = 4'd0;
    push_ports = 4'd0;
    pop_ports = 4'd0;
    remove_ports = 4'd0;
    decided_now = 1'b0;

    // first chunk ahead of the first word
    if (do_start) begin
      alloc_next = 1'b1;
      wb_first_chunk_next = free_id;
      wb_current_chunk_next = free_id;
      wb_chain_valid_next = 1'b1;
    end

    // Receive port reset, or a receive dropped for want of a chunk: the frame
    // ends on every port it reached.
    if (do_abort) begin
      nonirt_drop_next = (port_core_reset & rx_bit) == '0;
      wb_receiving_next = 1'b0;
      wb_rx_bad_next = 1'b1;
      wb_egress_next = 4'd0;
      release_ports = owned_mine;
      abort_ports = delivered_mine;
      free_next = r_chain_valid;
      wb_chain_valid_next = 1'b0;
      if (r_phase == STORE) begin
        nonirt_leave = 1'b1;
      end
      if (r_phase != DECIDE && r_phase != IRT) begin
        wb_phase_next = DROP;
      end
    end

    // next chunk when the word before it found none ready, or a non-IRT frame
    // that would need a 65th
    if (do_alloc) begin
      if (nonirt_full) begin
        wb_phase_next = DROP;
        wb_egress_next = 4'd0;
        free_next = 1'b1;
        wb_chain_valid_next = 1'b0;
        nonirt_leave = 1'b1;
        nonirt_drop_next = 1'b1;
      end else begin
        alloc_next = 1'b1;
        link_next_valid = 1'b1;
        wb_current_chunk_next = free_id;
        wb_need_chunk_next = 1'b0;
        if (r_phase == STORE) begin
          nonirt_grow = 1'b1;
        end
      end
    end

    // Receive word. The next chunk is taken in the turn that fills the current
    // one, so a word seldom waits for a chunk. A word that still finds none
    // takes it in its own turn, and a last word there leaves its chunk's byte
    // count unwritten, because its descriptor port is busy with the link.
    if (do_word) begin
      consume_word = 1'b1;
      if (write_ok && r_need_chunk && nonirt_full) begin
        wb_phase_next = DROP;
        wb_egress_next = 4'd0;
        free_next = 1'b1;
        wb_chain_valid_next = 1'b0;
        nonirt_leave = 1'b1;
        nonirt_drop_next = 1'b1;
      end else if (write_ok) begin
        bank_next = 1'b1;
        bank_write_next = 1'b1;
        bank_chunk_next = r_current_chunk;
        bank_word_next = r_rx_bytes[5:3];
        wb_rx_bytes_next = bytes_after_word;
        grow_ports = owned_mine;
        if (r_need_chunk) begin
          alloc_next = 1'b1;
          link_next_valid = 1'b1;
          bank_chunk_next = free_id;
          wb_current_chunk_next = free_id;
          wb_need_chunk_next = 1'b0;
          if (r_phase == STORE) begin
            nonirt_grow = 1'b1;
          end
        end else if (bytes_after_word[5:0] == 6'd0) begin
          if (!r_word_last && chunk_ready_now && !share_hold && !nonirt_full && bytes_after_word < 11'(MAX_BYTES)) begin
            alloc_next = 1'b1;
            link_next_valid = 1'b1;
            wb_current_chunk_next = free_id;
            if (r_phase == STORE) begin
              nonirt_grow = 1'b1;
            end
          end else begin
            wb_need_chunk_next = 1'b1;
          end
        end
      end
      if (r_word_last) begin
        wb_receiving_next = 1'b0;
        wb_rx_bad_next = r_word_bad;
        if (!link_next_valid) begin
          link_next_valid = wb_chain_valid_next;
          link_chunk_next = wb_current_chunk_next;
          link_next_chunk = 8'd0;
          link_bytes_next = (final_bytes == 6'd0) ? 7'd64 : {1'b0, final_bytes};
          link_last_next = 1'b1;
        end
        if (r_word_bad) begin
          if (r_phase == HEADER || r_phase == LOOKUP || r_phase == HOLD) begin
            wb_phase_next = DROP;
          end else if (r_phase == IRT) begin
            release_ports = unstarted_mine;
            abort_ports = unstarted_mine & (port_delivered | arriving_first);
            wb_egress_next = r_egress & started_mine;
          end
        end
      end
    end

    // port reset on an egress port
    if (do_reset_ports) begin
      wb_egress_next = r_egress & ~port_core_reset;
    end

    // last word sent on a port
    if (do_done) begin
      wb_egress_next = r_egress & ~(r_done & port_busy);
      release_ports = r_done & port_busy;
    end

    // EtherType and frame ID
    if (do_header) begin
      consume_header = 1'b1;
      if (r_profinet) begin
        wb_frame_id_next = r_rx_frame_id;
        wb_phase_next = LOOKUP;
      end else if (default_ports != '0 && share_ok) begin
        wb_phase_next = STORE;
        wb_egress_next = default_ports;
        nonirt_enter = 1'b1;
      end else begin
        wb_phase_next = DROP;
        free_next = r_chain_valid;
        wb_chain_valid_next = 1'b0;
        nonirt_drop_next = default_ports != '0;
      end
    end

    // decision
    if (do_decision) begin
      if (r_phase == DECIDE) begin
        case (r_decision_kind)
          DISCARD: begin
            wb_phase_next = DROP;
            free_next = r_chain_valid;
            wb_chain_valid_next = 1'b0;
          end
          HELD: begin
            if (!r_receiving && r_rx_bad) begin
              wb_phase_next = DROP;
              free_next = r_chain_valid;
              wb_chain_valid_next = 1'b0;
            end else begin
              wb_phase_next = r_copy_done ? LOOKUP : HOLD;
            end
          end
          MATCH: begin
            wb_report_end_next = r_first_copy;
            wb_sync_next = r_decision_sync;
            wb_timer_clear_next = 1'b1;
            if (match_ports == '0) begin
              wb_phase_next = DROP;
              free_next = r_chain_valid;
              wb_chain_valid_next = 1'b0;
            end else begin
              wb_phase_next = IRT;
              wb_egress_next = match_ports;
              decided_now = 1'b1;
            end
          end
          NO_MATCH: begin
            if (!r_receiving && r_rx_bad) begin
              wb_phase_next = DROP;
              free_next = r_chain_valid;
              wb_chain_valid_next = 1'b0;
            end else if (default_ports != '0 && share_ok) begin
              wb_phase_next = STORE;
              wb_egress_next = default_ports;
              nonirt_enter = 1'b1;
            end else begin
              wb_phase_next = DROP;
              free_next = r_chain_valid;
              wb_chain_valid_next = 1'b0;
              nonirt_drop_next = default_ports != '0;
            end
          end
        endcase
      end
    end

    // two whole IRT cycles of waiting, counted once for each port dropped
    if (do_timeout) begin
      if (r_phase == IRT) begin
        release_ports = unstarted_mine;
        abort_ports = unstarted_mine & (port_delivered | arriving_first);
        wb_egress_next = r_egress & started_mine;
        timeout_ports = r_egress & ~started_mine & ~port_core_reset;
      end else if (r_phase == HOLD) begin
        wb_phase_next = DROP;
        free_next = r_chain_valid;
        wb_chain_valid_next = 1'b0;
        timeout_ports = match_ports;
      end else if (r_evict && owned_mine == '0) begin
        wb_busy_next = 1'b0;
        wb_egress_next = 4'd0;
        free_next = r_chain_valid;
        wb_chain_valid_next = 1'b0;
        nonirt_leave = 1'b1;
        nonirt_drop_next = 1'b1;
        remove_ports = r_egress & ~port_core_reset;
      end else begin
        pop_ports = r_head_expired & ~port_core_reset;
        wb_egress_next = r_egress & ~(r_head_expired & ~port_core_reset);
        timeout_ports = r_head_expired & ~port_core_reset;
      end
    end

    // first word into the staging registers
    if (do_stage) begin
      bank_next = 1'b1;
      bank_chunk_next = r_first_chunk;
      bank_ports_next = stage_ports;
      bank_first_next = 1'b1;
      if (!stage_irt) begin
        pop_ports = stage_ports;
      end
    end


    // later word for the started ports
    if (do_read) begin
      bank_next = 1'b1;
      bank_chunk_next = port_chunk[read_first];
      bank_word_next = port_word[read_first];
      bank_ports_next = read_ports;
      bank_last_next = read_last;
      bank_bad_next = read_last && r_rx_bad;
      if (read_last && r_rx_bytes[2:0] != 3'd0) begin
        bank_bytes_next = {1'b0, r_rx_bytes[2:0]};
      end
    end

    if (do_lookup) begin
      lookup_next = 1'b1;
      wb_phase_next = DECIDE;
    end

    // stored whole: join the queues, or go if bad or left with no port
    if (do_queue) begin
      if (r_rx_bad || (r_egress & ~port_core_reset) == '0) begin
        wb_busy_next = 1'b0;
        free_next = r_chain_valid;
        wb_chain_valid_next = 1'b0;
        nonirt_leave = 1'b1;
      end else begin
        wb_phase_next = QUEUED;
        wb_egress_next = r_egress & ~port_core_reset;
        push_ports = r_egress & ~port_core_reset;
      end
    end

    if (do_retry) begin
      wb_phase_next = LOOKUP;
    end

    if (do_free) begin
      wb_busy_next = 1'b0;
      free_next = r_chain_valid;
      wb_chain_valid_next = 1'b0;
      if (r_phase == QUEUED) begin
        nonirt_leave = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Execute registers: write-back and every request leaving the engine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back <= '0;
      wb_busy <= 1'b0;
      wb_receiving <= 1'b0;
      wb_phase <= HEADER;
      wb_sync <= 1'b0;
      wb_chain_valid <= 1'b0;
      wb_need_chunk <= 1'b0;
      wb_report_end <= 1'b0;
      wb_first_chunk <= '0;
      wb_current_chunk <= '0;
      wb_rx_bytes <= '0;
      wb_rx_bad <= 1'b0;
      wb_frame_id <= '0;
      wb_egress <= '0;
      wb_start_done <= 1'b0;
      wb_decision_done <= 1'b0;
      wb_timer_clear <= 1'b0;
    end else begin
      write_back <= (read_valid && !engine_clear) ? read_onehot : '0;
      wb_busy <= wb_busy_next;
      wb_receiving <= wb_receiving_next;
      wb_phase <= wb_phase_next;
      wb_sync <= wb_sync_next;
      wb_chain_valid <= wb_chain_valid_next;
      wb_need_chunk <= wb_need_chunk_next;
      wb_report_end <= wb_report_end_next;
      wb_first_chunk <= wb_first_chunk_next;
      wb_current_chunk <= wb_current_chunk_next;
      wb_rx_bytes <= wb_rx_bytes_next;
      wb_rx_bad <= wb_rx_bad_next;
      wb_frame_id <= wb_frame_id_next;
      wb_egress <= wb_egress_next;
      wb_start_done <= do_start;
      wb_decision_done <= do_decision;
      wb_timer_clear <= wb_timer_clear_next;
    end
  end

  // Port and queue operations, applied in the write-back cycle like the
  // context itself

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_release <= '0;
      op_stage <= '0;
      op_read <= '0;
      op_descriptor <= '0;
      op_grow <= '0;
      op_push <= '0;
      op_pop <= '0;
      op_remove <= '0;
      op_read_last <= 1'b0;
      op_thread <= '0;
      op_decided <= '0;
    end else if (engine_clear) begin
      op_release <= '0;
      op_stage <= '0;
      op_read <= '0;
      op_descriptor <= '0;
      op_grow <= '0;
      op_push <= '0;
      op_pop <= '0;
      op_remove <= '0;
      op_decided <= '0;
    end else begin
      op_release <= release_ports;
      op_decided <= decided_now ? read_onehot : '0;
      op_stage <= do_stage ? stage_ports : 4'd0;
      op_read <= do_read ? read_ports : 4'd0;
      op_descriptor <= do_descriptor ? descriptor_read_ports : 4'd0;
      op_grow <= (do_word && write_ok) ? grow_ports : 4'd0;
      op_push <= push_ports;
      op_pop <= pop_ports;
      op_remove <= remove_ports;
      op_read_last <= read_last;
      op_thread <= read_thread;
    end
  end

  // The staging figures are read only with op_stage and the byte count only
  // with op_push, so each is clocked only in a turn that may stage or queue.
  logic stage_possible;
  logic queue_possible;
  logic clk_op_stage;
  logic clk_op_queue;

  assign stage_possible = read_valid && read_bits.stage;
  assign queue_possible = read_valid && read_bits.enqueue;

  clock_gate_test u_gate_op_stage (.clk(clk), .enable(!rst_n || stage_possible), .test_enable(test_enable),
                                   .clk_gated(clk_op_stage));
  clock_gate_test u_gate_op_queue (.clk(clk), .enable(!rst_n || queue_possible), .test_enable(test_enable),
                                   .clk_gated(clk_op_queue));

  always_ff @(posedge clk_op_stage or negedge rst_n) begin
    if (!rst_n) begin
      op_first_chunk <= '0;
      op_lag <= '0;
    end else begin
      op_first_chunk <= r_first_chunk;
      op_lag <= words_received - 8'd1;
    end
  end

  always_ff @(posedge clk_op_queue or negedge rst_n) begin
    if (!rst_n) begin
      op_bytes <= '0;
    end else begin
      op_bytes <= r_rx_bytes + 11'd24;
    end
  end

  // bank request, shared by both halves; the chunk's top bit picks the half
  logic                bank_valid;
  logic                bank_is_write;
  logic [7:0]          bank_address_chunk;
  logic [2:0]          bank_address_word;
  logic [63:0]         bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_is_write <= 1'b0;
      bank_address_chunk <= '0;
      bank_address_word <= '0;
    end else begin
      bank_valid <= bank_next && !engine_reset;
      bank_is_write <= bank_write_next;
      bank_address_chunk <= bank_chunk_next;
      bank_address_word <= bank_word_next;
    end
  end

  // Write data, clocked in every turn that may receive a word. A bank write
  // comes only from a receive word, so the data of a turn that took another
  // action is never written.
  logic word_possible;
  logic clk_bank_data;

  assign word_possible = read_valid && read_bits.word;

  clock_gate_test u_gate_bank_data (.clk(clk), .enable(!rst_n || word_possible), .test_enable(test_enable),
                                    .clk_gated(clk_bank_data));

  always_ff @(posedge clk_bank_data or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= hold_word[r_rx_port];
    end
  end

  // The write data and the transmit word are held at zero while scan is
  // enabled. Each drives long buffered wires, to the eight banks and to the
  // four ports, which would otherwise toggle with the random shift data.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bank_request[h] = bank_valid && bank_address_chunk[7] == 1'(h);
      bank_write[h] = bank_is_write;
      bank_chunk[h] = bank_address_chunk;
      bank_word[h] = bank_address_word;
      bank_wdata[h] = bank_data & {64{!test_enable}};
      bank_tag[h] = {line_thread[0], line_ports[0]};
    end
  end

  // descriptors and chunks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_alloc <= 1'b0;
      chunk_alloc_late <= 1'b0;
      chunk_link <= 1'b0;
      link_chunk <= '0;
      link_next <= '0;
      link_bytes <= '0;
      link_last <= 1'b0;
      chain_free <= 1'b0;
      free_first <= '0;
      free_last <= '0;
      free_length <= '0;
      descriptor_read <= 1'b0;
      descriptor_chunk <= '0;
      descriptor_tag <= '0;
    end else begin
      chunk_alloc <= alloc_next && !engine_reset;
      chunk_alloc_late <= chunk_alloc;
      chunk_link <= link_next_valid && !engine_reset;
      link_chunk <= link_chunk_next;
      link_next <= link_next_chunk;
      link_bytes <= link_bytes_next;
      link_last <= link_last_next;
      chain_free <= free_next && !engine_reset;
      free_first <= r_first_chunk;
      free_last <= r_current_chunk;
      free_length <= {4'd0, chunks_held};
      descriptor_read <= do_descriptor && !engine_reset;
      descriptor_chunk <= port_chunk[descriptor_first];
      descriptor_tag <= {read_thread, descriptor_read_ports};
    end
  end

  // Lookup request, held until accepted. The thread's cycle never changes
  // while it holds its frame, and a thread that has asked keeps its frame
  // until its decision, so the request's cycle is read from its context.
  logic          lookup_possible;
  logic          clk_request;
  logic [TW-1:0] request_thread;
  logic [15:0]   request_frame_id;
  logic [1:0]    request_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_request <= 1'b0;
    end else if (engine_reset) begin
      lookup_request <= 1'b0;
    end else if (lookup_next) begin
      lookup_request <= 1'b1;
    end else if (lookup_accept) begin
      lookup_request <= 1'b0;
    end
  end

  assign lookup_thread = request_thread;
  assign lookup_frame_id = request_frame_id;
  assign lookup_port = request_port;

  always_comb begin
    lookup_cycle = '0;
    for (int t = 0; t < THREADS; t++) begin
      lookup_cycle = lookup_cycle | (request_thread == TW'(t) ? cycle[t] : 16'd0);
    end
  end

  // The request's fields are clocked in every turn that may ask for a lookup,
  // so the late choice of execute reaches only lookup_request. Fields taken
  // in a turn that does not ask in the end are never read.
  assign lookup_possible = read_valid && read_bits.lookup && lookup_idle;

  clock_gate_test u_gate_request (.clk(clk), .enable(!rst_n || lookup_possible), .test_enable(test_enable),
                                  .clk_gated(clk_request));

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_thread <= '0;
      request_frame_id <= '0;
      request_port <= '0;
    end else begin
      request_thread <= read_thread;
      request_frame_id <= r_frame_id;
      request_port <= r_rx_port;
    end
  end

  // threads that wait for their turn to ask, for the decision gap
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      lookup_phase[t] = phase[t] == LOOKUP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_waiting <= 1'b0;
    end else begin
      lookup_waiting <= (busy & lookup_phase) != '0;
    end
  end

  logic [4:0] busy_count;

  // Drops are counted a cycle after they happen, to keep the sums off the
  // execute and allocation paths.
  logic       drop_taken;
  logic [3:0] drop_starts;
  logic [3:0] drop_ports;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_taken <= 1'b0;
      drop_starts <= '0;
      drop_ports <= '0;
    end else begin
      drop_taken <= nonirt_drop_next && !engine_reset;
      drop_starts <= engine_reset ? 4'd0 : start_counted;
      drop_ports <= engine_reset ? 4'd0 : timeout_ports;
    end
  end

  always_comb begin
    busy_count = '0;
    for (int t = 0; t < THREADS; t++) begin
      busy_count = busy_count + {4'd0, busy[t]};
    end
  end

  // frame ends and statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_valid <= 1'b0;
      nonirt_drop <= '0;
      timeout_drop <= '0;
      free_threads <= '0;
    end else if (engine_reset) begin
      frame_end_valid <= 1'b0;
      nonirt_drop <= '0;
      timeout_drop <= '0;
      free_threads <= 5'(THREADS);
    end else begin
      if (do_report) begin
        frame_end_valid <= 1'b1;
      end else if (frame_end_accept) begin
        frame_end_valid <= 1'b0;
      end
      nonirt_drop <= 3'(drop_taken) + 3'(drop_starts[0]) + 3'(drop_starts[1]) + 3'(drop_starts[2])
          + 3'(drop_starts[3]);
      timeout_drop <= 3'(drop_ports[0]) + 3'(drop_ports[1]) + 3'(drop_ports[2]) + 3'(drop_ports[3]);
      free_threads <= 5'(THREADS) - busy_count;
    end
  end

  // The engine reset stays out of this gate's enable, because its wire from
  // the ring registers is long.
  logic clk_frame_end;

  clock_gate_test u_gate_frame_end (.clk(clk), .enable(!rst_n || do_report), .test_enable(test_enable),
                                    .clk_gated(clk_frame_end));

  always_ff @(posedge clk_frame_end or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_thread <= '0;
      frame_end_id <= '0;
      frame_end_bad <= 1'b0;
    end else if (!engine_reset) begin
      frame_end_thread <= read_thread;
      frame_end_id <= r_frame_id;
      frame_end_bad <= r_rx_bad;
    end
  end

  // Non-IRT share, counted in the write-back cycle. While a change is on its
  // way, share_pending holds back the actions that read the counts.
  logic       share_enter;
  logic       share_leave;
  logic       share_grow;
  logic [4:0] share_chunks;

  assign share_pending = share_enter || share_leave || share_grow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_enter <= 1'b0;
      share_leave <= 1'b0;
      share_grow <= 1'b0;
      share_chunks <= '0;
      nonirt_threads <= '0;
      nonirt_chunks <= '0;
    end else if (engine_clear) begin
      share_enter <= 1'b0;
      share_leave <= 1'b0;
      share_grow <= 1'b0;
      nonirt_threads <= '0;
      nonirt_chunks <= '0;
    end else begin
      share_enter <= nonirt_enter;
      share_leave <= nonirt_leave;
      share_grow <= nonirt_grow;
      share_chunks <= chunks_held;
      if (share_enter) begin
        nonirt_threads <= nonirt_threads + 4'd1;
        nonirt_chunks <= nonirt_chunks + {2'd0, share_chunks};
      end else if (share_leave) begin
        nonirt_threads <= nonirt_threads - 4'd1;
        nonirt_chunks <= nonirt_chunks - {2'd0, share_chunks};
      end else if (share_grow) begin
        nonirt_chunks <= nonirt_chunks + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read lines and the transmit bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (engine_clear) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], bank_next && !bank_write_next};
    end
  end

  // Every use of a line entry is qualified by its valid bit, so each entry is
  // clocked only when the entry ahead of it is valid, and entry 0 in every
  // turn, which is the only time a read can be requested.
  logic [LINE-1:0] line_load;
  logic [LINE-1:0] clk_line;

  assign line_load = {line_valid[LINE-2:0], read_valid};

  for (genvar i = 0; i < LINE; i++) begin : g_line
    logic [TW-1:0] thread;
    logic [3:0]    ports;
    logic          first;
    logic [3:0]    bytes;
    logic          last;
    logic          bad;

    clock_gate_test u_gate_line (.clk(clk), .enable(!rst_n || line_load[i]), .test_enable(test_enable),
                                 .clk_gated(clk_line[i]));

    if (i == 0) begin : g_request
      always_ff @(posedge clk_line[i] or negedge rst_n) begin
        if (!rst_n) begin
          thread <= '0;
          ports <= '0;
          first <= 1'b0;
          bytes <= '0;
          last <= 1'b0;
          bad <= 1'b0;
        end else begin
          thread <= read_thread;
          ports <= bank_ports_next;
          first <= bank_first_next;
          bytes <= bank_bytes_next;
          last <= bank_last_next;
          bad <= bank_bad_next;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk_line[i] or negedge rst_n) begin
        if (!rst_n) begin
          thread <= '0;
          ports <= '0;
          first <= 1'b0;
          bytes <= '0;
          last <= 1'b0;
          bad <= 1'b0;
        end else begin
          thread <= line_thread[i-1];
          ports <= line_ports[i-1] & ~release_ports & ~port_core_reset;
          first <= line_first[i-1];
          bytes <= line_bytes[i-1];
          last <= line_last[i-1];
          bad <= line_bad[i-1];
        end
      end
    end

    assign line_thread[i] = thread;
    assign line_ports[i] = ports;
    assign line_first[i] = first;
    assign line_bytes[i] = bytes;
    assign line_last[i] = last;
    assign line_bad[i] = bad;
  end

  logic [3:0] deliver_ports;
  logic [3:0] descriptor_return;

  // A word that arrives as its port is released still goes out, together with
  // tx_abort, which the port obeys first.
  assign deliver_ports = line_valid[LINE-1] ? (line_ports[LINE-1] & ~port_core_reset) : 4'd0;

  // A descriptor answer counts only for ports that still wait for it under the same thread.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      descriptor_return[p] = descriptor_rvalid && descriptor_rtag[p] && port_busy[p] && port_desc_wait[p]
          && port_owner[p] == descriptor_rtag[TW+3:4];
    end
  end

  // stage_coming tells a port that a first word is on its way, for the
  // window latency count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_stage <= '0;
      tx_write <= '0;
      tx_abort <= '0;
      stage_coming <= '0;
    end else begin
      tx_stage <= (line_first[LINE-1] && !engine_reset) ? deliver_ports : 4'd0;
      tx_write <= (!line_first[LINE-1] && !engine_reset) ? deliver_ports : 4'd0;
      tx_abort <= engine_reset ? 4'd0 : abort_ports;
      stage_coming <= (op_stage | (port_busy & ~port_delivered)) & ~op_release & ~port_core_reset;
    end
  end

  // Transmit word
  logic [63:0] tx_word_register;
  logic        clk_tx_word;

  clock_gate_test u_gate_tx_word (.clk(clk), .enable(!rst_n || line_valid[LINE-1]), .test_enable(test_enable),
                                  .clk_gated(clk_tx_word));

  always_ff @(posedge clk_tx_word or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_register <= '0;
      tx_bytes <= '0;
      tx_last <= 1'b0;
      tx_bad <= 1'b0;
      tx_thread <= '0;
    end else begin
      tx_word_register <= bank_rvalid[1] ? bank_rdata[1] : bank_rdata[0];
      tx_bytes <= line_bytes[LINE-1];
      tx_last <= line_last[LINE-1];
      tx_bad <= line_bad[LINE-1];
      tx_thread <= line_thread[LINE-1];
    end
  end

  assign tx_word = tx_word_register & {64{!test_enable}};

  // First-word fields stay put until the word is staged, since staging reads
  // never overlap. They are clocked in every turn that may stage.
  logic clk_tx_first;

  clock_gate_test u_gate_tx_first (.clk(clk), .enable(!rst_n || stage_possible), .test_enable(test_enable),
                                   .clk_gated(clk_tx_first));

  always_ff @(posedge clk_tx_first or negedge rst_n) begin
    if (!rst_n) begin
      tx_window <= '0;
      tx_anytime <= 1'b0;
      tx_frame_bytes <= '0;
      tx_sync <= 1'b0;
      tx_rx_stamp <= '0;
    end else if (do_stage) begin
      tx_window <= stage_irt ? r_window : 8'd0;
      tx_anytime <= !stage_irt;
      tx_frame_bytes <= r_rx_bytes;
      tx_sync <= stage_irt && r_sync;
      tx_rx_stamp <= r_stamp;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit pointers of the ports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_busy <= '0;
      port_delivered <= '0;
      port_started <= '0;
      port_done <= '0;
      port_chunk_ok <= '0;
      port_desc_wait <= '0;
      port_outstanding <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (engine_clear || port_core_reset[p] || op_release[p] || (tx_returned[p] && !port_started[p])) begin
          port_busy[p] <= 1'b0;
        end else if (op_stage[p]) begin
          port_busy[p] <= 1'b1;
          port_delivered[p] <= 1'b0;
          port_started[p] <= 1'b0;
          port_done[p] <= 1'b0;
          port_chunk_ok[p] <= 1'b1;
          port_desc_wait[p] <= 1'b0;
          port_outstanding[p] <= 1'b0;
        end else begin
          if (deliver_ports[p] && line_first[LINE-1]) begin
            port_delivered[p] <= 1'b1;
          end
          if (tx_started[p] && port_delivered[p]) begin
            port_started[p] <= 1'b1;
          end
          if (tx_done[p]) begin
            port_done[p] <= 1'b1;
          end
          if (op_read[p]) begin
            port_outstanding[p] <= 1'b1;
            if (port_word[p] == 3'd7 && !op_read_last) begin
              port_chunk_ok[p] <= 1'b0;
            end
          end else if (deliver_ports[p] && !line_first[LINE-1]) begin
            port_outstanding[p] <= 1'b0;
          end
          if (op_descriptor[p]) begin
            port_desc_wait[p] <= 1'b1;
          end else if (descriptor_return[p]) begin
            port_chunk_ok[p] <= 1'b1;
            port_desc_wait[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Read position of each port. Its gate opens on every operation that can
  // move it and on any descriptor answer for the port, and the conditions
  // above are checked again behind it.
  logic [3:0] pointer_load;
  logic [3:0] clk_pointer;

  for (genvar p = 0; p < 4; p++) begin : g_pointer
    assign pointer_load[p] = op_stage[p] || op_read[p] || op_grow[p] || (descriptor_rvalid && descriptor_rtag[p]);

    clock_gate_test u_gate_pointer (.clk(clk), .enable(!rst_n || pointer_load[p]), .test_enable(test_enable),
                                    .clk_gated(clk_pointer[p]));

    logic [TW-1:0] owner;
    logic [7:0]    chunk;
    logic [2:0]    word;
    logic [7:0]    lag;

    always_ff @(posedge clk_pointer[p] or negedge rst_n) begin
      if (!rst_n) begin
        owner <= '0;
        chunk <= '0;
        word <= '0;
        lag <= '0;
      end else if (!engine_clear && !port_core_reset[p] && !op_release[p]) begin
        if (op_stage[p]) begin
          owner <= op_thread;
          chunk <= op_first_chunk;
          word <= 3'd1;
          lag <= op_lag;
        end else begin
          if (op_read[p]) begin
            word <= word + 3'd1;
            lag <= lag - 8'd1;
          end else if (op_grow[p]) begin
            lag <= lag + 8'd1;
          end
          if (!op_descriptor[p] && descriptor_return[p]) begin
            chunk <= descriptor_data[31:24];
          end
        end
      end
    end

    assign port_owner[p] = owner;
    assign port_chunk[p] = chunk;
    assign port_word[p] = word;
    assign port_lag[p] = lag;
  end

  // ---------------------------------------------------------------------------
  // Non-IRT queues, one per egress port in order of the frames' ends
  // ---------------------------------------------------------------------------

  // Queue entries, clocked on a push, a pop or a removal at their own port.
  // An evicted frame is removed from wherever it stands, and the entries
  // behind it move up.
  logic [3:0]                  queue_load;
  logic [3:0]                  clk_queue;
  logic [3:0][QUEUE_DEPTH-1:0] remove_match;
  logic [3:0][QUEUE_DEPTH-1:0] remove_shift;
  logic [3:0]                  remove_found;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        remove_match[p][i] = op_remove[p] && QW'(i) < queue_count[p] && queue_thread[p][i] == op_thread;
      end
      remove_shift[p][0] = op_pop[p] || remove_match[p][0];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        remove_shift[p][i] = remove_shift[p][i-1] || remove_match[p][i];
      end
      remove_found[p] = remove_match[p] != '0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign queue_load[p] = op_pop[p] || op_push[p] || op_remove[p];

    clock_gate_test u_gate_queue (.clk(clk), .enable(!rst_n || queue_load[p]), .test_enable(test_enable),
                                  .clk_gated(clk_queue[p]));

    logic [QUEUE_DEPTH-1:0][TW-1:0] thread;
    logic [QUEUE_DEPTH-1:0][10:0]   bytes;

    always_ff @(posedge clk_queue[p] or negedge rst_n) begin
      if (!rst_n) begin
        thread <= '0;
        bytes <= '0;
      end else if (!engine_clear && !port_core_reset[p]) begin
        if (op_pop[p] || op_remove[p]) begin
          for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
            if (remove_shift[p][i]) begin
              thread[i] <= thread[i+1];
              bytes[i] <= bytes[i+1];
            end
          end
        end else begin
          thread[queue_count[p]] <= op_thread;
          bytes[queue_count[p]] <= op_bytes;
        end
      end
    end

    assign queue_thread[p] = thread;
    assign queue_bytes[p] = bytes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      head_timer <= '0;
      head_settle <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (engine_clear || port_core_reset[p]) begin
          queue_count[p] <= '0;
          head_timer[p] <= '0;
        end else if (op_pop[p] || remove_match[p][0]) begin
          queue_count[p] <= queue_count[p] - 1'b1;
          head_timer[p] <= '0;
        end else if (remove_found[p]) begin
          queue_count[p] <= queue_count[p] - 1'b1;
        end else if (op_push[p]) begin
          queue_count[p] <= queue_count[p] + 1'b1;
        end else if (cycle_start && queue_count[p] != '0 && head_timer[p] != 2'd3) begin
          head_timer[p] <= head_timer[p] + 2'd1;
        end

        if (engine_clear || port_core_reset[p] || op_pop[p] || remove_match[p][0]
            || (op_push[p] && queue_count[p] == '0)) begin
          head_settle[p] <= 2'b11;
        end else begin
          head_settle[p] <= {1'b0, head_settle[p][1]};
        end
      end
    end
  end

  // Gap rule for each queue head: the wire time of the frame, its preamble,
  // FCS and gap at byte_time cycles a byte, and 32 cycles for the staging read.
  // A new head waits two cycles for its figure. The byte time is registered
  // here first so that the ring registers' wire and the product each get a
  // cycle of their own.
  // A head may be staged while the frame before it still drains to the wire:
  // at most 4 bytes in the FIFO, 1 in the shift register, the FCS and the gap
  // up to the early busy fall, 20 bytes. The rule then adds 21 byte times.
  // A queue entry holds the frame's bytes plus 24 for its preamble, FCS and
  // gap, so that no adder stands ahead of the product. The frame has at most
  // 1,543 bytes, so the entry and the figure cannot overflow. The drain time
  // and the 32 cycles are registered beside the byte time, and the port's
  // wire_idle of the same cycle picks them.
  logic [9:0] drain_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_byte_time <= 4'd11;
      drain_need <= 10'd263;
      head_need <= '0;
      gap_ok <= '0;
    end else begin
      head_byte_time <= byte_time;
      drain_need <= {6'd0, byte_time} * 10'd21 + 10'd32;
      for (int p = 0; p < 4; p++) begin
        head_need[p] <= {11'd0, head_byte_time} * {4'd0, queue_bytes[p][0]} + (wire_idle[p] ? 15'd32 : {5'd0, drain_need});
        gap_ok[p] <= gap_cycles[p] >= {3'd0, head_need[p]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Receive holding registers and thread allocation
  // ---------------------------------------------------------------------------

  logic [3:0] clk_hold;

  for (genvar p = 0; p < 4; p++) begin : g_hold
    clock_gate_test u_gate_hold (.clk(clk), .enable(!rst_n || rx_word_valid[p]), .test_enable(test_enable),
                                 .clk_gated(clk_hold[p]));

    logic [63:0] word;
    logic [3:0]  bytes;
    logic        last;
    logic        bad;

    always_ff @(posedge clk_hold[p] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        bytes <= '0;
        last <= 1'b0;
        bad <= 1'b0;
      end else begin
        word <= rx_word[p];
        bytes <= rx_word_bytes[p];
        last <= rx_word_last[p];
        bad <= rx_word_bad[p];
      end
    end

    assign hold_word[p] = word;
    assign hold_bytes[p] = bytes;
    assign hold_last[p] = last;
    assign hold_bad[p] = bad;
  end

  // A start waits for a thread until its first word arrives. A start that
  // still finds none is dropped there and counted, unless its frame was
  // already bad.
  logic [3:0]         start_take;
  logic [3:0]         start_lost;
  logic [1:0]         start_port;
  logic [THREADS-1:0] free_pick;

  always_comb begin
    start_port = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (start_waiting[p]) begin
        start_port = 2'(p);
      end
    end
    free_pick = ~(busy | allocate) & ((busy | allocate) + 1'b1);
    start_take = (start_waiting != '0 && free_pick != '0) ? (4'b0001 << start_port) : 4'd0;
    start_lost = start_waiting & rx_word_valid & ~start_take;
    start_counted = start_lost & ~(rx_word_last & rx_word_bad);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_full <= '0;
      header_full <= '0;
      start_waiting <= '0;
      allocate <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (engine_clear || port_core_reset[p] || rx_start[p]) begin
          word_full[p] <= 1'b0;
        end else if (rx_word_valid[p]) begin
          word_full[p] <= 1'b1;
        end else if (consume_word && r_rx_port == 2'(p)) begin
          word_full[p] <= 1'b0;
        end
        if (engine_clear || port_core_reset[p] || rx_start[p]) begin
          header_full[p] <= 1'b0;
        end else if (rx_header_valid[p]) begin
          header_full[p] <= 1'b1;
        end else if (consume_header && r_rx_port == 2'(p)) begin
          header_full[p] <= 1'b0;
        end
        if (engine_clear || port_core_reset[p]) begin
          start_waiting[p] <= 1'b0;
        end else if (rx_start[p]) begin
          start_waiting[p] <= 1'b1;
        end else if (start_take[p] || start_lost[p]) begin
          start_waiting[p] <= 1'b0;
        end
      end
      allocate <= (start_waiting != '0 && !engine_clear) ? free_pick : '0;
    end
  end

  // The cycle of each start is kept from its SFD, since a start may wait.
  logic [3:0][15:0] start_cycle;

  for (genvar p = 0; p < 4; p++) begin : g_start_cycle
    logic clk_start_cycle;

    clock_gate_test u_gate_start_cycle (.clk(clk), .enable(!rst_n || rx_start[p]), .test_enable(test_enable),
                                        .clk_gated(clk_start_cycle));

    always_ff @(posedge clk_start_cycle or negedge rst_n) begin
      if (!rst_n) begin
        start_cycle[p] <= '0;
      end else begin
        start_cycle[p] <= cycle_number;
      end
    end
  end

  // The allocation fields are read by a context only with its allocate bit,
  // which can be set only in the cycle after a start waited, so they are
  // clocked only then.
  logic start_load;
  logic clk_allocate;

  assign start_load = start_waiting != '0;

  clock_gate_test u_gate_allocate (.clk(clk), .enable(!rst_n || start_load), .test_enable(test_enable),
                                   .clk_gated(clk_allocate));

  always_ff @(posedge clk_allocate or negedge rst_n) begin
    if (!rst_n) begin
      allocate_port <= '0;
      allocate_stamp <= '0;
      allocate_cycle <= '0;
    end else begin
      allocate_port <= start_port;
      allocate_stamp <= rx_stamp[start_port][31:0];
      allocate_cycle <= start_cycle[start_port];
    end
  end

  // ---------------------------------------------------------------------------
  // Threads and chunks taken back from stored non-IRT frames
  // ---------------------------------------------------------------------------

  // A start with no free thread, or a receive that waits for a chunk while
  // the free list is empty, is a shortage. After SHORTAGE_CYCLES of it, so
  // that a chain on its way back to the free list is not mistaken for one,
  // a stored non-IRT frame that no port is sending is evicted: its thread
  // drops it from every queue, frees its chunks and counts it in
  // STAT_NONIRT_DROPS. One eviction is carried out at a time. With no such
  // frame, each receive that waits for a chunk is dropped and counted
  // instead, before its next word can arrive.
  localparam logic [4:0] SHORTAGE_CYCLES = 5'd16;

  logic [THREADS-1:0] evict_candidates;
  logic [THREADS-1:0] evict_ready;
  logic [THREADS-1:0] evict_pick;
  logic [THREADS-1:0] chunk_wait;
  logic               shortage_now;
  logic               shortage;
  logic [4:0]         shortage_count;
  logic [4:0]         chunk_short_count;
  logic [3:0]         word_lost;
  logic [3:0]         word_arrived_full;
  logic [3:0]         word_consumed;

  always_comb begin
    receive_owned = '0;
    receive_starved = '0;
    for (int t = 0; t < THREADS; t++) begin
      chunk_wait[t] = busy[t] && receiving[t] && (chain_valid[t] ? need_chunk[t] && rx_bytes[t] < 11'(MAX_BYTES)
                                                                 : phase[t] == HEADER);
      evict_candidates[t] = busy[t] && phase[t] == QUEUED && owned[t] == '0;
      receive_owned[rx_port[t]] = receive_owned[rx_port[t]] | (busy[t] & receiving[t]);
      receive_starved[rx_port[t]] = receive_starved[rx_port[t]] | chunk_wait[t];
    end
    chunk_wanted = chunk_wait != '0;
    evict_pick = evict_ready & (~evict_ready + 1'b1);
    shortage_now = (start_waiting != '0 && free_pick == '0) || (chunk_wanted && !free_valid);
    word_lost = rx_word_valid & word_full & receive_owned & ~(consume_word ? rx_bit : 4'd0) & ~port_core_reset;
  end

  // The shortage, the candidates and a lost word are registered, to keep
  // them off the allocation, port and execute paths. A victim that has
  // changed since is let go.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shortage <= 1'b0;
      evict_ready <= '0;
      word_arrived_full <= '0;
      word_consumed <= '0;
    end else begin
      shortage <= shortage_now && !engine_clear;
      evict_ready <= evict_candidates;
      word_arrived_full <= engine_clear ? 4'd0 : rx_word_valid & word_full & receive_owned & ~port_core_reset;
      word_consumed <= consume_word ? rx_bit : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_short_count <= '0;
    end else if (engine_clear || !chunk_wanted || free_valid) begin
      chunk_short_count <= '0;
    end else if (chunk_short_count != SHORTAGE_CYCLES) begin
      chunk_short_count <= chunk_short_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict <= '0;
      shortage_count <= '0;
    end else if (engine_clear) begin
      evict <= '0;
      shortage_count <= '0;
    end else if (evict != '0) begin
      shortage_count <= '0;
      if ((evict & evict_candidates) == '0) begin
        evict <= '0;
      end
    end else if (!shortage) begin
      shortage_count <= '0;
    end else if (shortage_count != SHORTAGE_CYCLES) begin
      shortage_count <= shortage_count + 5'd1;
    end else begin
      evict <= evict_pick;
      shortage_count <= '0;
    end
  end

  // A word that arrives while the one before it still waits would be lost,
  // so that receive is dropped too. The word_overrun check below holds that
  // this never happens in a plan within the longest window offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_drop <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (engine_clear || port_core_reset[p] || !receive_owned[p] || (do_abort && r_rx_port == 2'(p))) begin
          receive_drop[p] <= 1'b0;
        end else if ((word_arrived_full[p] && !word_consumed[p])
                     || (receive_starved[p] && evict == '0 && evict_ready == '0
                         && chunk_short_count == SHORTAGE_CYCLES)) begin
          receive_drop[p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  word_overrun: assert property (@(posedge clk) disable iff (!rst_n || engine_clear)
    word_lost == '0);

  read_return: assert property (@(posedge clk) disable iff (!rst_n || engine_clear)
    (bank_rvalid != '0) == line_valid[LINE-1]);

  read_tag: assert property (@(posedge clk) disable iff (!rst_n || engine_clear)
    !line_valid[LINE-1] || bank_rtag[bank_rvalid[1]][TW+3:4] == line_thread[LINE-1]);

  for (genvar p = 0; p < 4; p++) begin : g_check
    start_thread: assert property (@(posedge clk) disable iff (!rst_n || engine_clear || port_core_reset[p])
      !(tx_started[p] && port_busy[p]) || (port_delivered[p] && tx_start_thread[p] == port_owner[p]));
  end

  queue_room: assert property (@(posedge clk) disable iff (!rst_n || engine_clear)
    (op_push & {queue_count[3] == QW'(QUEUE_DEPTH), queue_count[2] == QW'(QUEUE_DEPTH),
                   queue_count[1] == QW'(QUEUE_DEPTH), queue_count[0] == QW'(QUEUE_DEPTH)}) == '0);

endmodule
