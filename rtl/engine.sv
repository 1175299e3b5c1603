// Frame engine: THREADS thread contexts, the event scheduler and the shared
// four-stage pipeline (thread choice, context read, execute, write-back). A
// frame holds one thread from its SFD until its last copy is sent, and every
// event of the frame runs as one turn of its thread through the pipeline.
module engine #(
  parameter  int THREADS = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic                 clk_even,
  input  logic                 clk_odd,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 engine_reset,
  input  logic [3:0]           port_core_reset,
  input  logic [15:0]          default_egress,
  input  logic [3:0]           byte_time,

  // ports, receive
  input  logic [3:0]           rx_start,
  input  logic [3:0][63:0]     rx_stamp,
  input  logic [3:0]           rx_header_valid,
  input  logic [3:0][15:0]     rx_ethertype,
  input  logic [3:0][15:0]     rx_frame_id,
  input  logic [3:0]           rx_word_valid,
  input  logic [3:0][63:0]     rx_word,
  input  logic [3:0][3:0]      rx_word_bytes,
  input  logic [3:0]           rx_word_last,
  input  logic [3:0]           rx_word_bad,

  // ports, transmit
  output logic [63:0]          tx_word,
  output logic [3:0]           tx_bytes,
  output logic                 tx_last,
  output logic                 tx_bad,
  output logic [TW-1:0]        tx_thread,
  output logic [7:0]           tx_window,
  output logic                 tx_anytime,
  output logic [10:0]          tx_frame_bytes,
  output logic                 tx_sync,
  output logic [31:0]          tx_rx_stamp,
  output logic [3:0]           tx_stage,
  output logic [3:0]           tx_write,
  output logic [3:0]           tx_abort,
  output logic [3:0]           tx_return,
  output logic [3:0]           tx_hold,
  output logic [3:0]           stage_coming,
  input  logic [3:0]           stage_free,
  input  logic [3:0]           wire_idle,
  input  logic [3:0]           tx_returned,
  input  logic [3:0]           tx_started,
  input  logic [3:0][TW-1:0]   tx_start_thread,
  input  logic [3:0]           tx_space,
  input  logic [3:0]           tx_done,

  // lookup
  output logic                 lookup_request,
  output logic [TW-1:0]        lookup_thread,
  output logic [15:0]          lookup_frame_id,
  output logic [1:0]           lookup_port,
  output logic [15:0]          lookup_cycle,
  input  logic                 lookup_accept,
  output logic                 lookup_waiting,
  input  logic                 decision_valid,
  input  logic [TW-1:0]        decision_thread,
  input  logic                 decision_match,
  input  logic                 decision_discard,
  input  logic                 decision_hold,
  input  logic                 decision_first,
  input  logic [3:0]           decision_egress,
  input  logic [7:0]           decision_window,
  input  logic [1:0]           decision_class,
  output logic                 frame_end_valid,
  output logic [TW-1:0]        frame_end_thread,
  output logic [15:0]          frame_end_id,
  output logic                 frame_end_bad,
  input  logic                 frame_end_accept,
  input  logic                 first_copy_done,

  // buffer
  output logic [1:0]           bank_request,
  output logic [1:0]           bank_write,
  output logic [1:0][7:0]      bank_chunk,
  output logic [1:0][2:0]      bank_word,
  output logic [1:0][63:0]     bank_wdata,
  output logic [1:0][TW+3:0]   bank_tag,
  input  logic [1:0]           bank_rvalid,
  input  logic [1:0][63:0]     bank_rdata,
  input  logic [1:0][TW+3:0]   bank_rtag,
  output logic                 chunk_alloc,
  input  logic [7:0]           chunk_free_id,
  input  logic                 chunk_available,
  output logic                 chunk_link,
  output logic [7:0]           link_chunk,
  output logic [7:0]           link_next,
  output logic [6:0]           link_bytes,
  output logic                 link_last,
  output logic                 chain_free,
  output logic [7:0]           free_first,
  output logic [7:0]           free_last,
  output logic [8:0]           free_length,
  output logic                 descriptor_read,
  output logic [7:0]           descriptor_chunk,
  output logic [TW+3:0]        descriptor_tag,
  input  logic                 descriptor_rvalid,
  input  logic [31:0]          descriptor_data,
  input  logic [TW+3:0]        descriptor_rtag,

  // schedule
  input  logic [3:0]           window_open,
  input  logic [3:0][7:0]      open_window,
  input  logic [3:0][7:0]      next_window,
  input  logic [3:0]           next_valid,
  input  logic [3:0][7:0]      next2_window,
  input  logic [3:0]           next2_valid,
  input  logic [3:0]           target_valid,
  input  logic [3:0][7:0]      target_window,
  input  logic [3:0]           target_soon,
  output logic [3:0]           scan_request,
  output logic                 scan_renew,
  input  logic [7:0]           scan_window,
  input  logic [1:0]           scan_port,
  output logic                 scan_wanted,
  input  logic [3:0][17:0]     gap_cycles,
  input  logic                 cycle_start,
  input  logic [15:0]          cycle_number,

  // statistics
  output logic [2:0]           nonirt_drop,
  output logic [2:0]           timeout_drop,
  output logic [4:0]           free_threads
);

  // Each copy of the choice selects 16 bits of the 128-bit context read.
  localparam int COPIES = 8;

  logic [COPIES-1:0][THREADS-1:0] choice;
  logic                           choice_valid;
  logic [TW-1:0]                  choice_thread;

  logic [THREADS-1:0]             busy;
  logic [THREADS-1:0]             receiving;
  logic [THREADS-1:0][1:0]        rx_port;
  logic [THREADS-1:0][2:0]        phase;
  logic [THREADS-1:0]             sync;
  logic [THREADS-1:0]             chain_valid;
  logic [THREADS-1:0]             need_chunk;
  logic [THREADS-1:0]             report_end;
  logic [THREADS-1:0][7:0]        first_chunk;
  logic [THREADS-1:0][7:0]        current_chunk;
  logic [THREADS-1:0][10:0]       rx_bytes;
  logic [THREADS-1:0]             rx_bad;
  logic [THREADS-1:0][31:0]       stamp;
  logic [THREADS-1:0][15:0]       cycle;
  logic [THREADS-1:0][15:0]       frame_id;
  logic [THREADS-1:0][3:0]        egress;
  logic [THREADS-1:0][1:0]        decision_kind;
  logic [THREADS-1:0][3:0]        decision_ports;
  logic [THREADS-1:0]             decision_sync;
  logic [THREADS-1:0]             first_copy;
  logic [THREADS-1:0][7:0]        window;
  logic [THREADS-1:0]             copy_done;
  logic [THREADS-1:0]             event_request;
  logic [THREADS-1:0][1:0]        priority_level;
  logic [THREADS-1:0][3:0]        want_open;
  logic [THREADS-1:0][3:0]        want_next;
  logic [THREADS-1:0][3:0]        want_target;
  logic [THREADS-1:0][3:0]        uncovered;
  logic [THREADS-1:0]             uncovered_any;
  logic [THREADS-1:0]             uncovered_last;
  logic [THREADS-1:0]             scan_match;
  logic [3:0]                     later_waiting;
  logic [THREADS-1:0][3:0]        want_later;
  logic [THREADS-1:0][3:0]        stage_stale;
  logic [THREADS-1:0]             timed_out;
  logic [3:0]                     open_waiting;
  logic [3:0]                     next_waiting;

  logic [THREADS-1:0]             allocate;
  logic [1:0]                     allocate_port;
  logic [31:0]                    allocate_stamp;
  logic [15:0]                    allocate_cycle;
  logic [THREADS-1:0]             write_back;
  logic                           wb_busy;
  logic                           wb_receiving;
  logic [2:0]                     wb_phase;
  logic                           wb_sync;
  logic                           wb_chain_valid;
  logic                           wb_need_chunk;
  logic                           wb_report_end;
  logic [7:0]                     wb_first_chunk;
  logic [7:0]                     wb_current_chunk;
  logic [10:0]                    wb_rx_bytes;
  logic                           wb_rx_bad;
  logic [15:0]                    wb_frame_id;
  logic [3:0]                     wb_egress;
  logic                           wb_start_done;
  logic                           wb_decision_done;
  logic                           wb_timer_clear;

  logic [3:0]                     word_waiting;
  logic [3:0]                     header_waiting;
  logic                           chunk_ready;
  logic                           lookup_idle;
  logic                           frame_end_ready;
  logic [THREADS-1:0]             frame_end_held;
  logic                           stage_lock;
  logic [THREADS-1:0][3:0]        owned;
  logic [THREADS-1:0][3:0]        started;
  logic [3:0]                     port_ready;
  logic [3:0]                     port_needs_descriptor;
  logic [3:0]                     port_done;
  logic [THREADS-1:0][16:0]       actions;
  logic [3:0]                     stage_ok;
  logic [THREADS-1:0][3:0]        stage_allowed;
  logic [THREADS-1:0][3:0]        queue_head;
  logic [3:0]                     queue_stage_ok;
  logic [3:0]                     queue_expired;
  logic [THREADS-1:0]             evict;
  logic [3:0]                     receive_drop;
  logic [3:0]                     port_reset;
  logic                           engine_clear;

  // Both resets are levels from the ring registers, so they are taken a cycle
  // late to keep their long wires out of execute. Requests that leave the
  // engine are still held back by engine_reset itself from its first cycle.
  always_ff @(posedge clk_odd or negedge rst_n) begin
    if (!rst_n) begin
      port_reset <= '0;
      engine_clear <= 1'b0;
    end else begin
      port_reset <= port_core_reset;
      engine_clear <= engine_reset;
    end
  end

  // Contexts, even threads on clk_even and odd threads on clk_odd
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    engine_context #(
      .THREADS (THREADS),
      .THREAD  (t)
    ) u_context (
      .clk              ((t % 2 == 0) ? clk_even : clk_odd),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .engine_reset     (engine_clear),
      .allocate         (allocate[t]),
      .allocate_port    (allocate_port),
      .allocate_stamp   (allocate_stamp),
      .allocate_cycle   (allocate_cycle),
      .write_back       (write_back[t]),
      .wb_busy          (wb_busy),
      .wb_receiving     (wb_receiving),
      .wb_phase         (wb_phase),
      .wb_sync          (wb_sync),
      .wb_chain_valid   (wb_chain_valid),
      .wb_need_chunk    (wb_need_chunk),
      .wb_report_end    (wb_report_end),
      .wb_first_chunk   (wb_first_chunk),
      .wb_current_chunk (wb_current_chunk),
      .wb_rx_bytes      (wb_rx_bytes),
      .wb_rx_bad        (wb_rx_bad),
      .wb_frame_id      (wb_frame_id),
      .wb_egress        (wb_egress),
      .wb_start_done    (wb_start_done),
      .wb_decision_done (wb_decision_done),
      .wb_timer_clear   (wb_timer_clear),
      .decision_valid   (decision_valid),
      .decision_thread  (decision_thread),
      .decision_match   (decision_match),
      .decision_discard (decision_discard),
      .decision_hold    (decision_hold),
      .decision_first   (decision_first),
      .decision_egress  (decision_egress),
      .decision_window  (decision_window),
      .decision_class   (decision_class),
      .first_copy_done  (first_copy_done),
      .cycle_start      (cycle_start),
      .port_core_reset  (port_reset),
      .window_open      (window_open),
      .open_window      (open_window),
      .next_valid       (next_valid),
      .next_window      (next_window),
      .next2_valid      (next2_valid),
      .next2_window     (next2_window),
      .target_valid     (target_valid),
      .target_window    (target_window),
      .target_soon      (target_soon),
      .scan_window      (scan_window),
      .scan_port        (scan_port),
      .word_waiting     (word_waiting),
      .header_waiting   (header_waiting),
      .chunk_ready      (chunk_ready),
      .lookup_idle      (lookup_idle),
      .frame_end_ready  (frame_end_ready),
      .frame_end_held   (frame_end_held[t]),
      .stage_lock       (stage_lock),
      .owned            (owned[t]),
      .started          (started[t]),
      .port_ready       (port_ready),
      .port_needs_descriptor (port_needs_descriptor),
      .port_done        (port_done),
      .stage_ok         (stage_ok),
      .stage_allowed    (stage_allowed[t]),
      .open_waiting     (open_waiting),
      .next_waiting     (next_waiting),
      .later_waiting    (later_waiting),
      .queue_head       (queue_head[t]),
      .queue_stage_ok   (queue_stage_ok),
      .queue_expired    (queue_expired),
      .evict            (evict[t]),
      .receive_drop     (receive_drop),
      .busy             (busy[t]),
      .receiving        (receiving[t]),
      .rx_port          (rx_port[t]),
      .phase            (phase[t]),
      .sync             (sync[t]),
      .chain_valid      (chain_valid[t]),
      .need_chunk       (need_chunk[t]),
      .report_end       (report_end[t]),
      .first_chunk      (first_chunk[t]),
      .current_chunk    (current_chunk[t]),
      .rx_bytes         (rx_bytes[t]),
      .rx_bad           (rx_bad[t]),
      .stamp            (stamp[t]),
      .cycle            (cycle[t]),
      .frame_id         (frame_id[t]),
      .egress           (egress[t]),
      .decision_kind    (decision_kind[t]),
      .decision_ports   (decision_ports[t]),
      .decision_sync    (decision_sync[t]),
      .first_copy       (first_copy[t]),
      .window           (window[t]),
      .copy_done        (copy_done[t]),
      .actions          (actions[t]),
      .event_request    (event_request[t]),
      .priority_level   (priority_level[t]),
      .want_open        (want_open[t]),
      .want_next        (want_next[t]),
      .want_target      (want_target[t]),
      .uncovered        (uncovered[t]),
      .scan_match       (scan_match[t]),
      .want_later       (want_later[t]),
      .stage_stale      (stage_stale[t]),
      .timed_out        (timed_out[t])
    );
  end

  engine_scheduler #(
    .THREADS (THREADS),
    .COPIES  (COPIES)
  ) u_scheduler (
    .clk            (clk_odd),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .engine_reset   (engine_clear),
    .event_request  (event_request),
    .priority_level (priority_level),
    .choice         (choice),
    .choice_valid   (choice_valid),
    .choice_thread  (choice_thread)
  );

  engine_pipeline #(
    .THREADS (THREADS),
    .COPIES  (COPIES)
  ) u_pipeline (
    .clk              (clk_odd),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .engine_reset     (engine_reset),
    .engine_clear     (engine_clear),
    .port_core_reset  (port_reset),
    .default_egress   (default_egress),
    .byte_time        (byte_time),
    .choice           (choice),
    .choice_valid     (choice_valid),
    .choice_thread    (choice_thread),
    .busy             (busy),
    .receiving        (receiving),
    .rx_port          (rx_port),
    .phase            (phase),
    .sync             (sync),
    .chain_valid      (chain_valid),
    .need_chunk       (need_chunk),
    .report_end       (report_end),
    .first_chunk      (first_chunk),
    .current_chunk    (current_chunk),
    .rx_bytes         (rx_bytes),
    .rx_bad           (rx_bad),
    .stamp            (stamp),
    .cycle            (cycle),
    .frame_id         (frame_id),
    .egress           (egress),
    .decision_kind    (decision_kind),
    .decision_ports   (decision_ports),
    .decision_sync    (decision_sync),
    .first_copy       (first_copy),
    .window           (window),
    .copy_done        (copy_done),
    .want_open        (want_open),
    .want_next        (want_next),
    .want_target      (want_target),
    .want_later       (want_later),
    .stage_stale      (stage_stale),
    .timed_out        (timed_out),
    .actions          (actions),
    .allocate         (allocate),
    .allocate_port    (allocate_port),
    .allocate_stamp   (allocate_stamp),
    .allocate_cycle   (allocate_cycle),
    .write_back       (write_back),
    .wb_busy          (wb_busy),
    .wb_receiving     (wb_receiving),
    .wb_phase         (wb_phase),
    .wb_sync          (wb_sync),
    .wb_chain_valid   (wb_chain_valid),
    .wb_need_chunk    (wb_need_chunk),
    .wb_report_end    (wb_report_end),
    .wb_first_chunk   (wb_first_chunk),
    .wb_current_chunk (wb_current_chunk),
    .wb_rx_bytes      (wb_rx_bytes),
    .wb_rx_bad        (wb_rx_bad),
    .wb_frame_id      (wb_frame_id),
    .wb_egress        (wb_egress),
    .wb_start_done    (wb_start_done),
    .wb_decision_done (wb_decision_done),
    .wb_timer_clear   (wb_timer_clear),
    .word_waiting     (word_waiting),
    .header_waiting   (header_waiting),
    .chunk_ready      (chunk_ready),
    .lookup_idle      (lookup_idle),
    .frame_end_ready  (frame_end_ready),
    .frame_end_held   (frame_end_held),
    .stage_lock       (stage_lock),
    .owned            (owned),
    .started          (started),
    .port_ready       (port_ready),
    .port_needs_descriptor (port_needs_descriptor),
    .port_done        (port_done),
    .stage_ok         (stage_ok),
    .stage_allowed    (stage_allowed),
    .open_waiting     (open_waiting),
    .next_waiting     (next_waiting),
    .later_waiting    (later_waiting),
    .queue_head       (queue_head),
    .queue_stage_ok   (queue_stage_ok),
    .queue_expired    (queue_expired),
    .evict            (evict),
    .receive_drop     (receive_drop),
    .rx_start         (rx_start),
    .rx_stamp         (rx_stamp),
    .rx_header_valid  (rx_header_valid),
    .rx_ethertype     (rx_ethertype),
    .rx_frame_id      (rx_frame_id),
    .rx_word_valid    (rx_word_valid),
    .rx_word          (rx_word),
    .rx_word_bytes    (rx_word_bytes),
    .rx_word_last     (rx_word_last),
    .rx_word_bad      (rx_word_bad),
    .tx_word          (tx_word),
    .tx_bytes         (tx_bytes),
    .tx_last          (tx_last),
    .tx_bad           (tx_bad),
    .tx_thread        (tx_thread),
    .tx_window        (tx_window),
    .tx_anytime       (tx_anytime),
    .tx_frame_bytes   (tx_frame_bytes),
    .tx_sync          (tx_sync),
    .tx_rx_stamp      (tx_rx_stamp),
    .tx_stage         (tx_stage),
    .tx_write         (tx_write),
    .tx_abort         (tx_abort),
    .tx_return        (tx_return),
    .tx_hold          (tx_hold),
    .stage_coming     (stage_coming),
    .stage_free       (stage_free),
    .wire_idle        (wire_idle),
    .tx_returned      (tx_returned),
    .tx_started       (tx_started),
    .tx_start_thread  (tx_start_thread),
    .tx_space         (tx_space),
    .tx_done          (tx_done),
    .lookup_request   (lookup_request),
    .lookup_thread    (lookup_thread),
    .lookup_frame_id  (lookup_frame_id),
    .lookup_port      (lookup_port),
    .lookup_cycle     (lookup_cycle),
    .lookup_accept    (lookup_accept),
    .lookup_waiting   (lookup_waiting),
    .frame_end_valid  (frame_end_valid),
    .frame_end_thread (frame_end_thread),
    .frame_end_id     (frame_end_id),
    .frame_end_bad    (frame_end_bad),
    .frame_end_accept (frame_end_accept),
    .bank_request     (bank_request),
    .bank_write       (bank_write),
    .bank_chunk       (bank_chunk),
    .bank_word        (bank_word),
    .bank_wdata       (bank_wdata),
    .bank_tag         (bank_tag),
    .bank_rvalid      (bank_rvalid),
    .bank_rdata       (bank_rdata),
    .bank_rtag        (bank_rtag),
    .chunk_alloc      (chunk_alloc),
    .chunk_free_id    (chunk_free_id),
    .chunk_available  (chunk_available),
    .chunk_link       (chunk_link),
    .link_chunk       (link_chunk),
    .link_next        (link_next),
    .link_bytes       (link_bytes),
    .link_last        (link_last),
    .chain_free       (chain_free),
    .free_first       (free_first),
    .free_last        (free_last),
    .free_length      (free_length),
    .descriptor_read  (descriptor_read),
    .descriptor_chunk (descriptor_chunk),
    .descriptor_tag   (descriptor_tag),
    .descriptor_rvalid(descriptor_rvalid),
    .descriptor_data  (descriptor_data),
    .descriptor_rtag  (descriptor_rtag),
    .gap_cycles       (gap_cycles),
    .cycle_start      (cycle_start),
    .cycle_number     (cycle_number),
    .nonirt_drop      (nonirt_drop),
    .timeout_drop     (timeout_drop),
    .free_threads     (free_threads)
  );

  // Scan for windows in no slot
  // A thread that newly asks starts the scan again, since its window may lie
  // behind the entry that the scan has reached.
  always_comb begin
    scan_request = '0;
    for (int t = 0; t < THREADS; t++) begin
      scan_request = scan_request | uncovered[t];
      uncovered_any[t] = uncovered[t] != '0;
    end
  end

  always_ff @(posedge clk_odd or negedge rst_n) begin
    if (!rst_n) begin
      uncovered_last <= '0;
      scan_renew <= 1'b0;
    end else begin
      uncovered_last <= uncovered_any;
      scan_renew <= (uncovered_any & ~uncovered_last) != '0;
    end
  end

  assign scan_wanted = scan_match != '0;

endmodule
