// Unit testbench of the frame engine, with models of the ports, lookup, buffer and schedule
`timescale 1ns/1ps

module engine_tb;

  parameter int THREADS = 10;
  localparam int TW = $clog2(THREADS);

  localparam int CYCLE_LENGTH = 6000;
  localparam int RX_GAP = 10;
  localparam int FIRST_WORD = 85;
  localparam int TX_GAP = 10;
  localparam int LOOKUP_DELAY = 4;
  localparam int MAX_FRAMES = 48;
  localparam int MAX_BYTES = 1600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic engine_reset = 1'b0;
  logic [3:0] port_core_reset = '0;
  logic [15:0] default_egress = '0;

  always #3.75 clk = ~clk;

  int cycle_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // ---------------------------------------------------------------------------
  // Engine boundary
  // ---------------------------------------------------------------------------

  logic [3:0]           rx_start;
  logic [3:0][63:0]     rx_stamp;
  logic [3:0]           rx_header_valid;
  logic [3:0][15:0]     rx_ethertype;
  logic [3:0][15:0]     rx_frame_id;
  logic [3:0]           rx_word_valid;
  logic [3:0][63:0]     rx_word;
  logic [3:0][3:0]      rx_word_bytes;
  logic [3:0]           rx_word_last;
  logic [3:0]           rx_word_bad;

  logic [63:0]          tx_word;
  logic [3:0]           tx_bytes;
  logic                 tx_last;
  logic                 tx_bad;
  logic [TW-1:0]        tx_thread;
  logic [7:0]           tx_window;
  logic                 tx_anytime;
  logic [10:0]          tx_frame_bytes;
  logic                 tx_sync;
  logic [31:0]          tx_rx_stamp;
  logic [3:0]           tx_stage;
  logic [3:0]           tx_write;
  logic [3:0]           tx_abort;
  logic [3:0]           stage_free;
  logic [3:0]           wire_idle;
  logic [3:0]           tx_started;
  logic [3:0][TW-1:0]   tx_start_thread;
  logic [3:0]           tx_space;
  logic [3:0]           tx_done;

  logic                 lookup_request;
  logic [TW-1:0]        lookup_thread;
  logic [15:0]          lookup_frame_id;
  logic [1:0]           lookup_port;
  logic [15:0]          lookup_cycle;
  logic                 lookup_accept;
  logic                 decision_valid = 1'b0;
  logic [TW-1:0]        decision_thread = '0;
  logic                 decision_match = 1'b0;
  logic                 decision_discard = 1'b0;
  logic                 decision_hold = 1'b0;
  logic                 decision_first = 1'b0;
  logic [3:0]           decision_egress = '0;
  logic [7:0]           decision_window = '0;
  logic [1:0]           decision_class = '0;
  logic                 frame_end_valid;
  logic [TW-1:0]        frame_end_thread;
  logic [15:0]          frame_end_id;
  logic                 frame_end_bad;
  logic                 frame_end_accept;
  logic                 first_copy_done = 1'b0;

  logic [1:0]           bank_request;
  logic [1:0]           bank_write;
  logic [1:0][7:0]      bank_chunk;
  logic [1:0][2:0]      bank_word;
  logic [1:0][63:0]     bank_wdata;
  logic [1:0][TW+3:0]   bank_tag;
  logic [1:0]           bank_rvalid;
  logic [1:0][63:0]     bank_rdata;
  logic [1:0][TW+3:0]   bank_rtag;
  logic                 chunk_alloc;
  logic [7:0]           chunk_free_id;
  logic                 chunk_available;
  logic                 chunk_link;
  logic [7:0]           link_chunk;
  logic [7:0]           link_next;
  logic [6:0]           link_bytes;
  logic                 link_last;
  logic                 chain_free;
  logic [7:0]           free_first;
  logic [7:0]           free_last;
  logic [8:0]           free_length;
  logic                 descriptor_read;
  logic [7:0]           descriptor_chunk;
  logic [TW+3:0]        descriptor_tag;
  logic                 descriptor_rvalid;
  logic [31:0]          descriptor_data;
  logic [TW+3:0]        descriptor_rtag;

  logic [3:0]           window_open;
  logic [3:0][7:0]      open_window;
  logic [3:0][7:0]      next_window;
  logic [3:0]           next_valid;
  logic [3:0][17:0]     gap_cycles;
  logic                 cycle_start;

  logic [2:0]           nonirt_drop;
  logic [2:0]           timeout_drop;
  logic [4:0]           free_threads;

  engine #(
    .THREADS (THREADS)
  ) u_engine (
    .clk_even          (clk),
    .clk_odd           (clk),
    .rst_n             (rst_n),
    .engine_reset      (engine_reset),
    .port_core_reset   (port_core_reset),
    .default_egress    (default_egress),
    .rx_start          (rx_start),
    .rx_stamp          (rx_stamp),
    .rx_header_valid   (rx_header_valid),
    .rx_ethertype      (rx_ethertype),
    .rx_frame_id       (rx_frame_id),
    .rx_word_valid     (rx_word_valid),
    .rx_word           (rx_word),
    .rx_word_bytes     (rx_word_bytes),
    .rx_word_last      (rx_word_last),
    .rx_word_bad       (rx_word_bad),
    .tx_word           (tx_word),
    .tx_bytes          (tx_bytes),
    .tx_last           (tx_last),
    .tx_bad            (tx_bad),
    .tx_thread         (tx_thread),
    .tx_window         (tx_window),
    .tx_anytime        (tx_anytime),
    .tx_frame_bytes    (tx_frame_bytes),
    .tx_sync           (tx_sync),
    .tx_rx_stamp       (tx_rx_stamp),
    .tx_stage          (tx_stage),
    .tx_write          (tx_write),
    .tx_abort          (tx_abort),
    .stage_free        (stage_free),
    .wire_idle         (wire_idle),
    .tx_returned       (4'd0),
    .tx_return         (),
    .tx_hold           (),
    .stage_coming      (),
    .tx_started        (tx_started),
    .tx_start_thread   (tx_start_thread),
    .tx_space          (tx_space),
    .tx_done           (tx_done),
    .lookup_request    (lookup_request),
    .lookup_thread     (lookup_thread),
    .lookup_frame_id   (lookup_frame_id),
    .lookup_port       (lookup_port),
    .lookup_cycle      (lookup_cycle),
    .lookup_accept     (lookup_accept),
    .decision_valid    (decision_valid),
    .decision_thread   (decision_thread),
    .decision_match    (decision_match),
    .decision_discard  (decision_discard),
    .decision_hold     (decision_hold),
    .decision_first    (decision_first),
    .decision_egress   (decision_egress),
    .decision_window   (decision_window),
    .decision_class    (decision_class),
    .frame_end_valid   (frame_end_valid),
    .frame_end_thread  (frame_end_thread),
    .frame_end_id      (frame_end_id),
    .frame_end_bad     (frame_end_bad),
    .frame_end_accept  (frame_end_accept),
    .first_copy_done   (first_copy_done),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_chunk        (bank_chunk),
    .bank_word         (bank_word),
    .bank_wdata        (bank_wdata),
    .bank_tag          (bank_tag),
    .bank_rvalid       (bank_rvalid),
    .bank_rdata        (bank_rdata),
    .bank_rtag         (bank_rtag),
    .chunk_alloc       (chunk_alloc),
    .chunk_free_id     (chunk_free_id),
    .chunk_available   (chunk_available),
    .chunk_link        (chunk_link),
    .link_chunk        (link_chunk),
    .link_next         (link_next),
    .link_bytes        (link_bytes),
    .link_last         (link_last),
    .chain_free        (chain_free),
    .free_first        (free_first),
    .free_last         (free_last),
    .free_length       (free_length),
    .descriptor_read   (descriptor_read),
    .descriptor_chunk  (descriptor_chunk),
    .descriptor_tag    (descriptor_tag),
    .descriptor_rvalid (descriptor_rvalid),
    .descriptor_data   (descriptor_data),
    .descriptor_rtag   (descriptor_rtag),
    .window_open       (window_open),
    .open_window       (open_window),
    .next_window       (next_window),
    .next_valid        (next_valid),
    .next2_window      ('0),
    .next2_valid       (4'd0),
    .target_valid      (4'd0),
    .target_window     ('0),
    .target_soon       (4'd0),
    .scan_request      (),
    .scan_window       ('0),
    .scan_port         (2'd0),
    .scan_wanted       (),
    .gap_cycles        (gap_cycles),
    .cycle_start       (cycle_start),
    .cycle_number      (16'(cycle_number)),
    .nonirt_drop       (nonirt_drop),
    .timeout_drop      (timeout_drop),
    .free_threads      (free_threads)
  );

  // ---------------------------------------------------------------------------
  // Frames: bytes in network order, made from a seed so a copy can be checked
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] frame_byte(input int seed, input logic [15:0] ethertype,
                                            input logic [15:0] frame_id, input int index);
    if (index < 6) begin
      return 8'(8'h02 + index);
    end else if (index < 12) begin
      return 8'(seed + index);
    end else if (index == 12) begin
      return ethertype[15:8];
    end else if (index == 13) begin
      return ethertype[7:0];
    end else if (index == 14) begin
      return frame_id[15:8];
    end else if (index == 15) begin
      return frame_id[7:0];
    end
    return 8'(seed * 31 + index * 7);
  endfunction

  // ---------------------------------------------------------------------------
  // Receive side of the ports
  // ---------------------------------------------------------------------------

  // Every model drives and samples on the falling edge, so the engine sees settled inputs.

  logic             rx_start_d [4];
  logic [63:0]      rx_stamp_d [4];
  logic             rx_header_d [4];
  logic [15:0]      rx_ethertype_d [4];
  logic [15:0]      rx_frame_id_d [4];
  logic             rx_valid_d [4];
  logic [63:0]      rx_word_d [4];
  logic [3:0]       rx_bytes_d [4];
  logic             rx_last_d [4];
  logic             rx_bad_d [4];
  logic [63:0]      last_stamp [4];

  // IRT cycle and timer at each frame's SFD, by port and frame ID
  int               sfd_cycle [bit [17:0]];
  int               sfd_timer [bit [17:0]];

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_start_d[p] = 1'b0;
      rx_stamp_d[p] = '0;
      rx_header_d[p] = 1'b0;
      rx_ethertype_d[p] = '0;
      rx_frame_id_d[p] = '0;
      rx_valid_d[p] = 1'b0;
      rx_word_d[p] = '0;
      rx_bytes_d[p] = '0;
      rx_last_d[p] = 1'b0;
      rx_bad_d[p] = 1'b0;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rx_start[p] = rx_start_d[p];
      rx_stamp[p] = rx_stamp_d[p];
      rx_header_valid[p] = rx_header_d[p];
      rx_ethertype[p] = rx_ethertype_d[p];
      rx_frame_id[p] = rx_frame_id_d[p];
      rx_word_valid[p] = rx_valid_d[p];
      rx_word[p] = rx_word_d[p];
      rx_word_bytes[p] = rx_bytes_d[p];
      rx_word_last[p] = rx_last_d[p];
      rx_word_bad[p] = rx_bad_d[p];
    end
  end

  // Receive one frame on a port; a stop below the length cuts it there and leaves the port hanging
  task automatic receive_frame(input int port, input int seed, input logic [15:0] ethertype,
                               input logic [15:0] frame_id, input int length, input bit bad,
                               input int stop = -1, input int header_word = 1);
    int words;
    words = (length + 7) / 8;
    @(negedge clk);
    rx_start_d[port] <= 1'b1;
    sfd_cycle[{2'(port), frame_id}] = engine_tb.cycle_number;
    sfd_timer[{2'(port), frame_id}] = engine_tb.timer;
    rx_stamp_d[port] <= 64'(cycle_count) * 64'd8 + 64'h1_0000_0000;
    last_stamp[port] = 64'(cycle_count) * 64'd8 + 64'h1_0000_0000;
    @(negedge clk);
    rx_start_d[port] <= 1'b0;
    repeat (FIRST_WORD) @(negedge clk);
    for (int w = 0; w < words; w++) begin
      logic [63:0] data;
      int count;
      if ((stop >= 0 && w >= stop) || port_core_reset[port]) begin
        return;
      end
      data = '0;
      count = (w == words - 1) ? length - 8 * w : 8;
      for (int k = 0; k < count; k++) begin
        data[63 - 8 * k -: 8] = frame_byte(seed, ethertype, frame_id, 8 * w + k);
      end
      rx_valid_d[port] <= 1'b1;
      rx_word_d[port] <= data;
      rx_bytes_d[port] <= 4'(count);
      rx_last_d[port] <= w == words - 1;
      rx_bad_d[port] <= (w == words - 1) && bad;
      if (w == header_word || (words <= header_word && w == words - 1)) begin
        rx_header_d[port] <= 1'b1;
        rx_ethertype_d[port] <= ethertype;
        rx_frame_id_d[port] <= frame_id;
      end
      @(negedge clk);
      rx_valid_d[port] <= 1'b0;
      rx_header_d[port] <= 1'b0;
      repeat (RX_GAP - 1) @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transmit side of the ports: staging register, word queue, wire
  // ---------------------------------------------------------------------------

  logic [7:0] sent_data [4][MAX_FRAMES][MAX_BYTES];
  int         sent_length [4][MAX_FRAMES];
  bit         sent_bad [4][MAX_FRAMES];
  bit         sent_aborted [4][MAX_FRAMES];
  bit         sent_sync [4][MAX_FRAMES];
  int         sent_start [4][MAX_FRAMES];
  int         sent_count [4];
  int         stage_count [4];
  int         stage_events;
  int         multi_stage_events;

  bit          staged [4];
  logic [63:0] staged_word [4];
  logic [3:0]  staged_bytes [4];
  logic [7:0]  staged_window [4];
  bit          staged_anytime [4];
  bit          staged_sync [4];
  logic [31:0] staged_stamp [4];
  logic [TW-1:0] staged_thread [4];
  bit          sending [4];
  logic [63:0] queue_word [4][4];
  logic [3:0]  queue_bytes [4][4];
  bit          queue_last [4][4];
  bit          queue_bad [4][4];
  int          queue_count [4];
  int          wire_wait [4];
  logic        started_d [4];
  logic [TW-1:0] start_thread_d [4];
  logic        done_d [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      staged[p] = 1'b0;
      sending[p] = 1'b0;
      queue_count[p] = 0;
      sent_count[p] = 0;
      stage_count[p] = 0;
      wire_wait[p] = 0;
      started_d[p] = 1'b0;
      start_thread_d[p] = '0;
      done_d[p] = 1'b0;
    end
    stage_events = 0;
    multi_stage_events = 0;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stage_free[p] = !staged[p] && !sending[p];
      wire_idle[p] = !sending[p];
      tx_space[p] = queue_count[p] <= 2;
      tx_started[p] = started_d[p];
      tx_start_thread[p] = start_thread_d[p];
      tx_done[p] = done_d[p];
    end
  end

  task automatic append_bytes(input int p, input logic [63:0] word, input logic [3:0] count);
    int f;
    f = sent_count[p];
    for (int k = 0; k < int'(count); k++) begin
      if (sent_length[p][f] < MAX_BYTES) begin
        sent_data[p][f][sent_length[p][f]] = word[63 - 8 * k -: 8];
        sent_length[p][f] = sent_length[p][f] + 1;
      end
    end
  endtask

  task automatic end_frame(input int p, input bit bad, input bit aborted);
    sent_bad[p][sent_count[p]] = bad;
    sent_aborted[p][sent_count[p]] = aborted;
    if (sent_count[p] < MAX_FRAMES - 1) begin
      sent_count[p] = sent_count[p] + 1;
    end
    sending[p] = 1'b0;
    queue_count[p] = 0;
  endtask

  always @(negedge clk) begin
    if (tx_stage != '0) begin
      stage_events = stage_events + 1;
      if (tx_stage[0] + tx_stage[1] + tx_stage[2] + tx_stage[3] > 1) begin
        multi_stage_events = multi_stage_events + 1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      started_d[p] <= 1'b0;
      done_d[p] <= 1'b0;
      if (port_core_reset[p] || engine_reset) begin
        staged[p] = 1'b0;
        if (sending[p]) begin
          end_frame(p, 1'b1, 1'b1);
        end
        queue_count[p] = 0;
      end else begin
        // an abort wins over a word written in the same cycle
        if (tx_abort[p]) begin
          staged[p] = 1'b0;
          if (sending[p]) begin
            end_frame(p, 1'b1, 1'b1);
          end
        end
        if (tx_stage[p] && !tx_abort[p]) begin
          if (!stage_free[p]) begin
            $display("ERROR %0d: port %0d staged while not free", cycle_count, p);
            errors++;
          end
          staged[p] = 1'b1;
          staged_word[p] = tx_word;
          staged_bytes[p] = tx_bytes;
          staged_window[p] = tx_window;
          staged_anytime[p] = tx_anytime;
          staged_sync[p] = tx_sync;
          staged_stamp[p] = tx_rx_stamp;
          staged_thread[p] = tx_thread;
          stage_count[p] = stage_count[p] + 1;
        end
        if (tx_write[p] && !tx_abort[p]) begin
          if (queue_count[p] >= 4) begin
            $display("ERROR %0d: port %0d word queue overfilled", cycle_count, p);
            errors++;
          end else begin
            queue_word[p][queue_count[p]] = tx_word;
            queue_bytes[p][queue_count[p]] = tx_bytes;
            queue_last[p][queue_count[p]] = tx_last;
            queue_bad[p][queue_count[p]] = tx_bad;
            queue_count[p] = queue_count[p] + 1;
          end
        end
        // first word moves at the window, or at once for a non-IRT frame
        if (staged[p] && !sending[p] && (staged_anytime[p] || (window_open[p] && open_window[p] == staged_window[p]))) begin
          staged[p] = 1'b0;
          sending[p] = 1'b1;
          sent_length[p][sent_count[p]] = 0;
          sent_start[p][sent_count[p]] = cycle_count;
          sent_sync[p][sent_count[p]] = staged_sync[p];
          append_bytes(p, staged_word[p], staged_bytes[p]);
          started_d[p] <= 1'b1;
          start_thread_d[p] <= staged_thread[p];
          wire_wait[p] = TX_GAP;
        end else if (sending[p]) begin
          if (wire_wait[p] > 0) begin
            wire_wait[p] = wire_wait[p] - 1;
          end else if (queue_count[p] > 0) begin
            logic last;
            logic bad;
            last = queue_last[p][0];
            bad = queue_bad[p][0];
            append_bytes(p, queue_word[p][0], queue_bytes[p][0]);
            for (int i = 0; i < 3; i++) begin
              queue_word[p][i] = queue_word[p][i+1];
              queue_bytes[p][i] = queue_bytes[p][i+1];
              queue_last[p][i] = queue_last[p][i+1];
              queue_bad[p][i] = queue_bad[p][i+1];
            end
            queue_count[p] = queue_count[p] - 1;
            wire_wait[p] = TX_GAP;
            if (last) begin
              end_frame(p, bad, 1'b0);
              done_d[p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule: cycle timer and per-port windows
  // ---------------------------------------------------------------------------

  int        timer = 0;
  int        cycle_number = 0;
  int        window_count [4];
  int        window_start [4][4];
  int        window_end [4][4];
  logic [7:0] window_id [4][4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      window_count[p] = 0;
    end
  end

  always @(posedge clk) begin
    if (timer == CYCLE_LENGTH - 1) begin
      timer <= 0;
      cycle_number <= cycle_number + 1;
    end else begin
      timer <= timer + 1;
    end
  end

  always_comb begin
    cycle_start = timer == 0;
    for (int p = 0; p < 4; p++) begin
      window_open[p] = 1'b0;
      open_window[p] = '0;
      next_valid[p] = 1'b0;
      next_window[p] = '0;
      gap_cycles[p] = 18'(CYCLE_LENGTH - timer);
      for (int i = window_count[p] - 1; i >= 0; i--) begin
        if (window_start[p][i] <= timer && timer < window_end[p][i]) begin
          window_open[p] = 1'b1;
          open_window[p] = window_id[p][i];
        end
        if (window_start[p][i] > timer) begin
          next_valid[p] = 1'b1;
          next_window[p] = window_id[p][i];
          gap_cycles[p] = 18'(window_start[p][i] - timer);
        end
      end
    end
  end

  task automatic add_window(input int port, input logic [7:0] id, input int start, input int length);
    window_id[port][window_count[port]] = id;
    window_start[port][window_count[port]] = start;
    window_end[port][window_count[port]] = start + length;
    window_count[port] = window_count[port] + 1;
  endtask

  task automatic wait_timer(input int value);
    while (timer != value) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lookup: frame-ID table, in-flight registers, one operation at a time and
  // four cycles each, frame ends ahead of decisions
  // ---------------------------------------------------------------------------

  bit          entry_valid [256];
  logic [15:0] entry_id [256];
  logic [3:0]  entry_egress [256];
  logic [7:0]  entry_window [256];
  logic [1:0]  entry_class [256];
  bit          entry_redundant [256];
  logic [15:0] entry_last_cycle [256];
  bit          entry_last_valid [256];
  bit          entry_forwarded [256];
  bit          flight_valid [4];
  logic [TW-1:0] flight_thread [4];
  logic [15:0] flight_cycle [4];
  int          lookup_busy = 0;
  bit          pending_end;
  bit          pending_lost;
  logic [TW-1:0] pending_thread;
  logic [15:0] pending_id;
  bit          pending_discard;
  bit          pending_hold;
  bit          pending_first;
  bit          pending_duplicate;
  bit          hold_frame_ends = 1'b0;
  int          decisions = 0;
  int          frame_ends = 0;
  int          frame_ends_bad = 0;
  int          duplicates = 0;
  int          earlier_cycle_requests = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      entry_valid[i] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      flight_valid[p] = 1'b0;
    end
  end

  task automatic set_entry(input logic [15:0] id, input logic [3:0] egress, input logic [7:0] window,
                           input logic [1:0] class_code, input bit redundant);
    entry_valid[id[7:0]] = 1'b1;
    entry_id[id[7:0]] = id;
    entry_egress[id[7:0]] = egress;
    entry_window[id[7:0]] = window;
    entry_class[id[7:0]] = class_code;
    entry_redundant[id[7:0]] = redundant;
    entry_last_valid[id[7:0]] = 1'b0;
    entry_forwarded[id[7:0]] = 1'b0;
  endtask

  assign frame_end_accept = frame_end_valid && lookup_busy == 0 && !engine_reset && !hold_frame_ends;
  assign lookup_accept = lookup_request && lookup_busy == 0 && !frame_end_valid && !engine_reset;

  // Runs on the rising edge, with every output through nonblocking
  // assignments, so the engine sees it as it would see the lookup.
  always @(posedge clk) begin
    decision_valid <= 1'b0;
    first_copy_done <= 1'b0;
    if (engine_reset) begin
      for (int p = 0; p < 4; p++) begin
        flight_valid[p] = 1'b0;
      end
      pending_lost = 1'b1;
    end
    if (lookup_busy > 0) begin
      lookup_busy <= lookup_busy - 1;
      if (lookup_busy == 1) begin
        if (pending_end) begin
          first_copy_done <= 1'b1;
        end else if (!pending_lost) begin
          int i;
          i = pending_id[7:0];
          decision_valid <= 1'b1;
          decision_thread <= pending_thread;
          decision_match <= entry_valid[i] && entry_id[i] == pending_id;
          decision_discard <= pending_discard;
          decision_hold <= pending_hold;
          decision_first <= pending_first;
          decision_egress <= entry_egress[i];
          decision_window <= entry_window[i];
          decision_class <= entry_class[i];
          decisions = decisions + 1;
          duplicates = duplicates + int'(pending_duplicate);
        end
      end
    end else if (frame_end_accept) begin
      int i;
      i = frame_end_id[7:0];
      lookup_busy <= 3;
      pending_end = 1'b1;
      frame_ends = frame_ends + 1;
      frame_ends_bad = frame_ends_bad + int'(frame_end_bad);
      for (int p = 0; p < 4; p++) begin
        if (flight_valid[p] && flight_thread[p] == frame_end_thread) begin
          flight_valid[p] = 1'b0;
          if (frame_end_bad && entry_valid[i] && entry_id[i] == frame_end_id && entry_redundant[i]
              && entry_last_valid[i] && entry_last_cycle[i] == flight_cycle[p]) begin
            entry_forwarded[i] = 1'b0;
          end
        end
      end
    end else if (lookup_accept) begin
      int i;
      bit match;
      bit same;
      bit newer;
      bit in_flight;
      logic [15:0] distance;
      i = lookup_frame_id[7:0];
      lookup_busy <= 3;
      pending_end = 1'b0;
      pending_lost = 1'b0;
      pending_thread = lookup_thread;
      pending_id = lookup_frame_id;
      match = entry_valid[i] && entry_id[i] == lookup_frame_id;
      distance = entry_last_cycle[i] - lookup_cycle;
      newer = entry_last_valid[i] && distance != 16'd0 && !distance[15];
      same = entry_last_valid[i] && entry_last_cycle[i] == lookup_cycle;
      in_flight = 1'b0;
      for (int p = 0; p < 4; p++) begin
        in_flight |= flight_valid[p] && flight_cycle[p] == lookup_cycle;
      end
      pending_hold = match && entry_redundant[i] && same && entry_forwarded[i] && in_flight;
      pending_duplicate = match && entry_redundant[i] && same && entry_forwarded[i] && !in_flight;
      pending_discard = pending_duplicate || (match && entry_redundant[i] && newer);
      pending_first = match && entry_redundant[i] && !newer && !(same && entry_forwarded[i]);
      if (pending_first) begin
        entry_last_cycle[i] = lookup_cycle;
        entry_last_valid[i] = 1'b1;
        entry_forwarded[i] = 1'b1;
        flight_valid[lookup_port] = 1'b1;
        flight_thread[lookup_port] = lookup_thread;
        flight_cycle[lookup_port] = lookup_cycle;
      end
      // the request carries the cycle of its frame's SFD
      earlier_cycle_requests += int'(lookup_cycle != 16'(cycle_number));
      if (sfd_cycle.exists({lookup_port, lookup_frame_id})) begin
        int expected;
        expected = sfd_cycle[{lookup_port, lookup_frame_id}];
        if (lookup_cycle != 16'(expected)
            && !(sfd_timer[{lookup_port, lookup_frame_id}] >= CYCLE_LENGTH - 4 && lookup_cycle == 16'(expected + 1))) begin
          $display("ERROR %0d: request for %h on port %0d carries cycle %0d, its SFD came in cycle %0d",
                   cycle_count, lookup_frame_id, lookup_port + 1, lookup_cycle, expected);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer: banks, descriptors and the free list
  // ---------------------------------------------------------------------------

  logic [63:0] memory [256][8];
  logic [7:0]  descriptor_next [256];
  logic [6:0]  descriptor_bytes [256];
  bit          descriptor_last [256];
  bit          in_use [256];
  int          free_list [$];
  bit          read_valid_line [2][5];
  logic [63:0] read_data_line [2][5];
  logic [TW+3:0] read_tag_line [2][5];
  bit          desc_valid_line [5];
  logic [7:0]  desc_chunk_line [5];
  logic [TW+3:0] desc_tag_line [5];
  int          allocations = 0;

  task automatic relink();
    free_list.delete();
    for (int i = 0; i < 256; i++) begin
      free_list.push_back(i);
      in_use[i] = 1'b0;
    end
  endtask

  initial begin
    relink();
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 5; i++) begin
        read_valid_line[h][i] = 1'b0;
      end
    end
    for (int i = 0; i < 5; i++) begin
      desc_valid_line[i] = 1'b0;
    end
  end

  always_comb begin
    chunk_available = free_list.size() > 0;
    chunk_free_id = (free_list.size() > 0) ? 8'(free_list[0]) : 8'd0;
    for (int h = 0; h < 2; h++) begin
      bank_rvalid[h] = read_valid_line[h][4];
      bank_rdata[h] = read_data_line[h][4];
      bank_rtag[h] = read_tag_line[h][4];
    end
    descriptor_rvalid = desc_valid_line[4];
    descriptor_rtag = desc_tag_line[4];
    descriptor_data = {descriptor_next[desc_chunk_line[4]], descriptor_bytes[desc_chunk_line[4]],
                       descriptor_last[desc_chunk_line[4]], 16'h0000};
  end

  always @(negedge clk) begin
    // the chunk of an alloc pulse can be written in the same cycle
    if (!engine_reset) begin
        if (chunk_alloc) begin
          if (free_list.size() == 0) begin
            $display("ERROR %0d: alloc from an empty free list", cycle_count);
            errors++;
          end else begin
            in_use[free_list[0]] = 1'b1;
            void'(free_list.pop_front());
            allocations++;
          end
        end
    end
    // read data and descriptors come back four cycles after the request
    for (int h = 0; h < 2; h++) begin
      for (int i = 4; i > 0; i--) begin
        read_valid_line[h][i] = read_valid_line[h][i-1];
        read_data_line[h][i] = read_data_line[h][i-1];
        read_tag_line[h][i] = read_tag_line[h][i-1];
      end
      read_valid_line[h][0] = 1'b0;
      if (bank_request[h]) begin
        if (bank_chunk[h][7] != 1'(h)) begin
          $display("ERROR %0d: chunk %0d requested on half %0d", cycle_count, bank_chunk[h], h);
          errors++;
        end
        if (!in_use[bank_chunk[h]]) begin
          $display("ERROR %0d: access to free chunk %0d", cycle_count, bank_chunk[h]);
          errors++;
        end
        if (bank_write[h]) begin
          memory[bank_chunk[h]][bank_word[h]] = bank_wdata[h];
        end else begin
          read_valid_line[h][0] = 1'b1;
          read_data_line[h][0] = memory[bank_chunk[h]][bank_word[h]];
          read_tag_line[h][0] = bank_tag[h];
        end
      end
    end
    for (int i = 4; i > 0; i--) begin
      desc_valid_line[i] = desc_valid_line[i-1];
      desc_chunk_line[i] = desc_chunk_line[i-1];
      desc_tag_line[i] = desc_tag_line[i-1];
    end
    desc_valid_line[0] = descriptor_read;
    desc_chunk_line[0] = descriptor_chunk;
    desc_tag_line[0] = descriptor_tag;
    if (chunk_link + descriptor_read + chain_free > 1) begin
      $display("ERROR %0d: two descriptor accesses in one cycle", cycle_count);
      errors++;
    end
    if (engine_reset) begin
      relink();
    end else begin
      if (chunk_link) begin
        if (!in_use[link_chunk]) begin
          $display("ERROR %0d: link of free chunk %0d", cycle_count, link_chunk);
          errors++;
        end
        descriptor_next[link_chunk] = link_next;
        descriptor_bytes[link_chunk] = link_bytes;
        descriptor_last[link_chunk] = link_last;
      end
      if (chain_free) begin
        int c;
        int steps;
        c = free_first;
        steps = 1;
        forever begin
          if (!in_use[c]) begin
            $display("ERROR %0d: chunk %0d freed twice", cycle_count, c);
            errors++;
          end
          in_use[c] = 1'b0;
          free_list.push_back(c);
          if (c == free_last || steps > 30) begin
            break;
          end
          c = descriptor_next[c];
          steps++;
        end
        if (steps != free_length) begin
          $display("ERROR %0d: chain of %0d chunks freed with length %0d", cycle_count, steps, free_length);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------

  int nonirt_drops = 0;
  int timeout_drops = 0;

  always @(negedge clk) begin
    nonirt_drops <= nonirt_drops + int'(nonirt_drop);
    timeout_drops <= timeout_drops + int'(timeout_drop);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %0d: %s", cycle_count, what);
      errors++;
    end
  endtask

  task automatic check_frame(input int port, input int index, input int seed, input logic [15:0] ethertype,
                             input logic [15:0] frame_id, input int length, input string what);
    int wrong;
    wrong = 0;
    if (sent_count[port] <= index) begin
      $display("ERROR %0d: %s: port %0d sent %0d frames", cycle_count, what, port, sent_count[port]);
      errors++;
      return;
    end
    if (sent_length[port][index] != length) begin
      $display("ERROR %0d: %s: port %0d frame %0d has %0d bytes, expected %0d", cycle_count, what, port,
               index, sent_length[port][index], length);
      errors++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (sent_data[port][index][i] != frame_byte(seed, ethertype, frame_id, i)) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("ERROR %0d: %s: port %0d frame %0d has %0d wrong bytes", cycle_count, what, port, index, wrong);
      errors++;
    end
  endtask

  task automatic clear_sent();
    for (int p = 0; p < 4; p++) begin
      sent_count[p] = 0;
      stage_count[p] = 0;
      window_count[p] = 0;
    end
    stage_events = 0;
    multi_stage_events = 0;
  endtask

  // every thread and chunk back, no port busy
  task automatic check_idle(input string what);
    repeat (20) @(posedge clk);
    check(free_threads == 5'(THREADS), $sformatf("%s: %0d threads free", what, free_threads));
    check(free_list.size() == 256, $sformatf("%s: %0d chunks free", what, free_list.size()));
    for (int p = 0; p < 4; p++) begin
      check(!staged[p] && !sending[p], $sformatf("%s: port %0d still busy", what, p));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask


  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  localparam logic [15:0] PROFINET = 16'h8892;
  localparam logic [15:0] IPV4 = 16'h0800;

  // One IRT frame from port 1 to port 2, decided well before its window
  task automatic test_next_window();
    $display("test: allocation, receive, decision, staging for the next window");
    clear_sent();
    set_entry(16'h1001, 4'b0010, 8'd5, 2'd0, 1'b0);
    add_window(1, 8'd5, 2000, 400);
    wait_timer(100);
    receive_frame(0, 11, PROFINET, 16'h1001, 100, 1'b0);
    check(free_threads == 5'(THREADS - 1), "one thread busy while waiting");
    check(staged[1], "first word staged before the window opens");
    check(sent_count[1] == 0, "nothing sent before the window");
    wait_timer(2100);
    wait_cycles(400);
    check_frame(1, 0, 11, PROFINET, 16'h1001, 100, "next window");
    check(sent_start[1][0] - (cycle_number * CYCLE_LENGTH) <= 2000 + 3 || sent_start[1][0] % CYCLE_LENGTH <= 2003,
          "first word moved within three cycles of the window start");
    check(sent_count[0] == 0 && sent_count[2] == 0 && sent_count[3] == 0, "no other port sent");
    check_idle("next window");
  endtask

  // One IRT frame to three ports with one window ID; one read stages all three
  task automatic test_multi_port();
    $display("test: multi-port staging and a sync frame");
    clear_sent();
    set_entry(16'h2002, 4'b1110, 8'd9, 2'd1, 1'b0);
    add_window(1, 8'd9, 2200, 400);
    add_window(2, 8'd9, 2200, 400);
    add_window(3, 8'd9, 2200, 400);
    wait_timer(100);
    receive_frame(0, 22, PROFINET, 16'h2002, 200, 1'b0);
    wait_cycles(40);
    check(staged[1] && staged[2] && staged[3], "staged on all three ports");
    check(stage_events == 1 && multi_stage_events == 1, "one read staged all three ports");
    check(staged_sync[1] && staged_sync[3], "sync flag with the first word");
    check(staged_stamp[2] == last_stamp[0][31:0], "receive stamp with the first word");
    wait_timer(2300);
    wait_cycles(600);
    for (int p = 1; p < 4; p++) begin
      check_frame(p, 0, 22, PROFINET, 16'h2002, 200, "multi-port");
    end
    check_idle("multi-port");
  endtask

  // The window is open as the decision returns: the frame leaves while it is still received
  task automatic test_cut_through();
    $display("test: cut-through into an open window, on two ports at once");
    clear_sent();
    set_entry(16'h3003, 4'b1001, 8'd12, 2'd0, 1'b0);
    add_window(0, 8'd12, 50, 2500);
    add_window(3, 8'd12, 50, 2500);
    wait_timer(100);
    fork
      receive_frame(1, 33, PROFINET, 16'h3003, 600, 1'b0);
      begin
        wait_cycles(200);
        check(sending[0] && sending[3], "sending before the frame is received");
      end
    join
    wait_cycles(300);
    check_frame(0, 0, 33, PROFINET, 16'h3003, 600, "cut-through port 1");
    check_frame(3, 0, 33, PROFINET, 16'h3003, 600, "cut-through port 4");
    check_idle("cut-through");
  endtask

  // Non-IRT frames from three ports to port 4 leave in the order of their ends;
  // those that find the share full at their EtherType are dropped
  task automatic test_nonirt_order();
    int share;
    int count_before;
    $display("test: non-IRT queue order");
    clear_sent();
    share = (THREADS > 11) ? 3 : ((THREADS > 8) ? THREADS - 8 : 0);
    count_before = nonirt_drops;
    default_egress <= 16'h8888;
    wait_timer(10);
    fork
      receive_frame(0, 41, IPV4, 16'h0000, 200, 1'b0);
      begin
        wait_cycles(50);
        receive_frame(1, 42, IPV4, 16'h0000, 120, 1'b0);
      end
      begin
        wait_cycles(60);
        receive_frame(2, 43, 16'h88cc, 16'h0000, 64, 1'b0);
      end
    join
    wait_cycles(1500);
    check(sent_count[3] == share, $sformatf("port 4 sent %0d non-IRT frames", sent_count[3]));
    check(nonirt_drops == count_before + 3 - share, $sformatf("%0d non-IRT drops", nonirt_drops - count_before));
    if (share == 3) begin
      check_frame(3, 0, 43, 16'h88cc, 16'h0000, 64, "non-IRT first end");
      check_frame(3, 1, 42, IPV4, 16'h0000, 120, "non-IRT second end");
      check_frame(3, 2, 41, IPV4, 16'h0000, 200, "non-IRT third end");
    end else if (share == 2) begin
      check_frame(3, 0, 42, IPV4, 16'h0000, 120, "non-IRT first end");
      check_frame(3, 1, 41, IPV4, 16'h0000, 200, "non-IRT second end");
    end else if (share == 1) begin
      check_frame(3, 0, 41, IPV4, 16'h0000, 200, "non-IRT only frame");
    end
    default_egress <= 16'h0000;
    check_idle("non-IRT order");
  endtask

  // A non-IRT frame waits for the gap before a window, an IRT frame for the window goes first
  task automatic test_nonirt_gap();
    int share;
    $display("test: non-IRT gap rule");
    share = (THREADS > 8) ? 1 : 0;
    clear_sent();
    default_egress <= 16'h0040;
    set_entry(16'h4004, 4'b0100, 8'd3, 2'd0, 1'b0);
    add_window(2, 8'd3, 1500, 300);
    wait_timer(200);
    fork
      receive_frame(1, 51, IPV4, 16'h0000, 120, 1'b0);
      begin
        wait_cycles(30);
        receive_frame(0, 52, PROFINET, 16'h4004, 80, 1'b0);
      end
    join
    wait_timer(1900);
    wait_cycles(600);
    if (share > 0) begin
      check(sent_count[2] == 2, $sformatf("port 3 sent %0d frames", sent_count[2]));
      check_frame(2, 0, 52, PROFINET, 16'h4004, 80, "IRT frame in its window");
      check_frame(2, 1, 51, IPV4, 16'h0000, 120, "non-IRT frame after the window");
      check(sent_start[2][1] % CYCLE_LENGTH >= 1500, "non-IRT frame held back before the window");
    end
    default_egress <= 16'h0000;
    check_idle("non-IRT gap");
  endtask

  // Redundant copies: the second waits while the first is received, then is discarded,
  // or forwarded when the first ends bad
  task automatic test_hold(input bit first_bad);
    int count_before;
    int ends;
    $display("test: hold and first_copy_done, first copy %s", first_bad ? "bad" : "good");
    clear_sent();
    count_before = duplicates;
    ends = frame_ends;
    set_entry(16'h5005, 4'b1000, 8'd7, 2'd0, 1'b1);
    add_window(3, 8'd7, 2400, 500);
    wait_timer(100);
    fork
      receive_frame(0, 61, PROFINET, 16'h5005, 400, first_bad);
      begin
        wait_cycles(60);
        receive_frame(1, 62, PROFINET, 16'h5005, 120, 1'b0);
      end
    join
    wait_timer(2500);
    wait_cycles(700);
    check(frame_ends == ends + (first_bad ? 2 : 1), $sformatf("%0d frame ends reported", frame_ends - ends));
    if (first_bad) begin
      check(duplicates == count_before, "no duplicate when the first copy is bad");
      check(sent_count[3] == 1, "one copy sent");
      check_frame(3, 0, 62, PROFINET, 16'h5005, 120, "held copy forwarded");
    end else begin
      check(duplicates == count_before + 1, "held copy discarded as duplicate");
      check(sent_count[3] == 1, "one copy sent");
      check_frame(3, 0, 61, PROFINET, 16'h5005, 400, "first copy forwarded");
    end
    check_idle("hold");
  endtask

  // Two copies whose SFDs come before a cycle start, the first decided before
  // it and the second after it, both belong to the cycle of their SFDs: the
  // second is held, then discarded
  task automatic test_sfd_cycle();
    int count_before;
    int ends;
    int earlier_before;
    $display("test: copies decided after the cycle start of their SFDs");
    clear_sent();
    count_before = duplicates;
    ends = frame_ends;
    earlier_before = earlier_cycle_requests;
    set_entry(16'h5105, 4'b0100, 8'd40, 2'd0, 1'b1);
    add_window(2, 8'd40, 0, CYCLE_LENGTH);
    wait_timer(CYCLE_LENGTH - 160);
    fork
      receive_frame(0, 63, PROFINET, 16'h5105, 300, 1'b0);
      begin
        wait_cycles(130);
        receive_frame(1, 64, PROFINET, 16'h5105, 120, 1'b0);
      end
    join
    wait_cycles(400);
    check(earlier_cycle_requests >= earlier_before + 2, "second copy decided after the cycle start");
    check(frame_ends == ends + 1, $sformatf("%0d frame ends reported", frame_ends - ends));
    check(duplicates == count_before + 1, "second copy discarded as a duplicate");
    check(sent_count[2] == 1, $sformatf("%0d copies sent", sent_count[2]));
    check_frame(2, 0, 63, PROFINET, 16'h5105, 300, "first copy sent");
    check_idle("SFD cycle");
  endtask

  // A first copy's frame end waits for the lookup, and its thread stays busy
  // until the lookup has accepted it
  task automatic test_frame_end_held();
    int ends;
    $display("test: a frame end held until the lookup accepts it");
    clear_sent();
    ends = frame_ends;
    set_entry(16'h5205, 4'b0010, 8'd41, 2'd0, 1'b1);
    add_window(1, 8'd41, 0, CYCLE_LENGTH);
    hold_frame_ends = 1'b1;
    wait_timer(100);
    receive_frame(0, 65, PROFINET, 16'h5205, 100, 1'b1);
    wait_cycles(300);
    check(sent_count[1] == 1 && sent_bad[1][0], "bad first copy sent and ended bad");
    check(frame_end_valid && frame_end_id == 16'h5205 && frame_end_bad, "frame end waiting, bad");
    check(free_threads == 5'(THREADS - 1), "thread kept while its frame end waits");
    wait_cycles(200);
    check(frame_end_valid && free_threads == 5'(THREADS - 1), "frame end still waiting");
    hold_frame_ends = 1'b0;
    wait_cycles(5);
    check(!frame_end_valid && frame_ends == ends + 1, "frame end accepted once");
    check_idle("frame end held");
  endtask

  // The receive port is reset mid-frame while the frame is already sent on another port
  task automatic test_port_reset();
    $display("test: port reset aborts a frame in flight");
    clear_sent();
    set_entry(16'h6006, 4'b0100, 8'd14, 2'd0, 1'b0);
    add_window(2, 8'd14, 50, 2800);
    wait_timer(100);
    fork
      receive_frame(0, 71, PROFINET, 16'h6006, 800, 1'b0, 40);
      begin
        wait_cycles(330);
        check(sending[2], "frame started on port 3");
        port_core_reset[0] <= 1'b1;
        wait_cycles(10);
        port_core_reset[0] <= 1'b0;
      end
    join
    wait_cycles(200);
    check(sent_count[2] == 1 && sent_aborted[2][0], "frame aborted on port 3");
    check_idle("port reset");
  endtask

  // A port in reset leaves the egress set of a waiting frame
  task automatic test_egress_reset();
    $display("test: port reset removes a port from a waiting frame");
    clear_sent();
    set_entry(16'h6106, 4'b0110, 8'd15, 2'd0, 1'b0);
    add_window(1, 8'd15, 2000, 400);
    add_window(2, 8'd15, 2000, 400);
    wait_timer(100);
    receive_frame(0, 72, PROFINET, 16'h6106, 90, 1'b0);
    wait_cycles(50);
    port_core_reset[2] <= 1'b1;
    wait_timer(2100);
    wait_cycles(300);
    port_core_reset[2] <= 1'b0;
    check(sent_count[2] == 0, "nothing sent on the port in reset");
    check_frame(1, 0, 72, PROFINET, 16'h6106, 90, "other port still served");
    check_idle("egress reset");
  endtask

  // Three frames for one window on one port leave in the order of their
  // decisions. C takes the lower thread but shows its header a word later
  // than B, so it is decided after B.
  task automatic test_window_order();
    $display("test: frames for one window leave in decision order");
    clear_sent();
    set_entry(16'h0b01, 4'b1000, 8'd50, 2'd0, 1'b0);
    set_entry(16'h0b02, 4'b1000, 8'd50, 2'd0, 1'b0);
    set_entry(16'h0b03, 4'b1000, 8'd50, 2'd0, 1'b0);
    add_window(3, 8'd50, 2000, 2500);
    wait_timer(100);
    fork
      receive_frame(0, 121, PROFINET, 16'h0b01, 100, 1'b0);
      begin
        wait_cycles(300);
        receive_frame(2, 123, PROFINET, 16'h0b03, 80, 1'b0, -1, 2);
      end
      begin
        wait_cycles(305);
        receive_frame(1, 122, PROFINET, 16'h0b02, 80, 1'b0);
      end
    join
    wait_timer(2000);
    wait_cycles(800);
    check(sent_count[3] == 3, $sformatf("port 4 sent %0d frames", sent_count[3]));
    check_frame(3, 0, 121, PROFINET, 16'h0b01, 100, "first decided");
    check_frame(3, 1, 122, PROFINET, 16'h0b02, 80, "second decided");
    check_frame(3, 2, 123, PROFINET, 16'h0b03, 80, "third decided");
    check_idle("window order");
  endtask

  // Engine reset with several frames in flight frees every thread
  task automatic test_engine_reset();
    $display("test: engine reset");
    clear_sent();
    set_entry(16'h7007, 4'b1000, 8'd20, 2'd0, 1'b0);
    add_window(3, 8'd20, 2900, 50);
    wait_timer(100);
    fork
      receive_frame(0, 81, PROFINET, 16'h7007, 200, 1'b0);
      receive_frame(1, 82, PROFINET, 16'h7007, 300, 1'b0, 20);
      receive_frame(2, 83, IPV4, 16'h0000, 300, 1'b0, 20);
    join
    check(free_threads < 5'(THREADS), "threads busy before the engine reset");
    engine_reset <= 1'b1;
    wait_cycles(5);
    engine_reset <= 1'b0;
    wait_cycles(5);
    check(free_threads == 5'(THREADS), "every thread free after the engine reset");
    // traffic right after the reset
    clear_sent();
    set_entry(16'h7107, 4'b0001, 8'd21, 2'd0, 1'b0);
    add_window(0, 8'd21, 10, 2900);
    receive_frame(3, 84, PROFINET, 16'h7107, 100, 1'b0);
    wait_cycles(300);
    check_frame(0, 0, 84, PROFINET, 16'h7107, 100, "frame after engine reset");
    check_idle("engine reset");
  endtask

  // A frame whose window never opens is dropped after two whole IRT cycles
  task automatic test_timeout();
    int count_before;
    int start;
    $display("test: timeout after two IRT cycles");
    clear_sent();
    count_before = timeout_drops;
    set_entry(16'h8008, 4'b0010, 8'd99, 2'd0, 1'b0);
    wait_timer(100);
    start = cycle_number;
    receive_frame(0, 91, PROFINET, 16'h8008, 100, 1'b0);
    while (cycle_number < start + 2) begin
      @(posedge clk);
    end
    wait_cycles(CYCLE_LENGTH - 200);
    check(timeout_drops == count_before && free_threads == 5'(THREADS - 1), "still waiting after one whole cycle");
    while (cycle_number < start + 3) begin
      @(posedge clk);
    end
    wait_cycles(20);
    check(timeout_drops == count_before + 1, "dropped at the third cycle start");
    check(sent_count[1] == 0, "nothing sent");
    check_idle("timeout");
  endtask

  // A bad frame: dropped before it starts, ended with tx_bad when it has started
  task automatic test_bad_frames();
    $display("test: bad frames");
    clear_sent();
    set_entry(16'h9009, 4'b0010, 8'd30, 2'd0, 1'b0);
    set_entry(16'h900a, 4'b0100, 8'd31, 2'd0, 1'b0);
    add_window(1, 8'd30, 2500, 300);
    add_window(2, 8'd31, 20, 2900);
    wait_timer(100);
    fork
      receive_frame(0, 101, PROFINET, 16'h9009, 150, 1'b1);
      receive_frame(1, 102, PROFINET, 16'h900a, 300, 1'b1);
    join
    wait_timer(2700);
    wait_cycles(100);
    check(sent_count[1] == 0, "bad frame not started is dropped");
    check(sent_count[2] == 1 && sent_bad[2][0] && sent_length[2][0] == 300, "started bad frame ends with tx_bad");
    check_idle("bad frames");
  endtask

  // Non-IRT overload: frames beyond the share are dropped and counted, and a
  // frame too long for any gap times out at the head of its queue
  task automatic test_nonirt_share();
    int share;
    int count_before;
    int timeouts_before;
    $display("test: non-IRT share and queue timeout");
    clear_sent();
    share = (THREADS > 11) ? 3 : ((THREADS > 8) ? THREADS - 8 : 0);
    count_before = nonirt_drops;
    timeouts_before = timeout_drops;
    default_egress <= 16'h2202;
    wait_timer(10);
    fork
      receive_frame(2, 111, IPV4, 16'h0000, 100, 1'b0);
      receive_frame(3, 112, IPV4, 16'h0000, 100, 1'b0);
      receive_frame(0, 113, IPV4, 16'h0000, 100, 1'b0);
    join
    wait_cycles(50);
    check(nonirt_drops == count_before + 3 - share, $sformatf("%0d non-IRT frames dropped", nonirt_drops - count_before));
    wait_cycles(500);
    check(sent_count[1] == share, $sformatf("%0d non-IRT frames sent", sent_count[1]));
    if (share > 0) begin
      receive_frame(0, 114, IPV4, 16'h0000, 700, 1'b0);
      wait_cycles(3 * CYCLE_LENGTH);
      check(timeout_drops == timeouts_before + 1, "a frame that never fits times out at the queue head");
      check(sent_count[1] == share, "the long frame is not sent");
    end
    default_egress <= 16'h0000;
    check_idle("non-IRT share");
  endtask

  // A held copy whose first copy never ends is dropped after two whole IRT cycles
  task automatic test_hold_timeout();
    int count_before;
    int start;
    $display("test: held copy times out");
    clear_sent();
    count_before = timeout_drops;
    set_entry(16'h0c0c, 4'b0100, 8'd60, 2'd0, 1'b1);
    entry_last_cycle[8'h0c] = 16'(cycle_number);
    entry_last_valid[8'h0c] = 1'b1;
    entry_forwarded[8'h0c] = 1'b1;
    flight_valid[2] = 1'b1;
    flight_thread[2] = TW'(THREADS - 1);
    flight_cycle[2] = 16'(cycle_number);
    wait_timer(100);
    start = cycle_number;
    receive_frame(1, 131, PROFINET, 16'h0c0c, 100, 1'b0);
    while (cycle_number < start + 3) begin
      @(posedge clk);
    end
    wait_cycles(20);
    check(timeout_drops == count_before + 1, "held copy dropped at the third cycle start");
    check(sent_count[2] == 0, "held copy not sent");
    entry_valid[8'h0c] = 1'b0;
    flight_valid[2] = 1'b0;
    check_idle("hold timeout");
  endtask

  // A giant frame is cut at 1,536 bytes and, once started, ends with tx_bad
  task automatic test_giant();
    $display("test: giant frame");
    clear_sent();
    set_entry(16'h0d0d, 4'b0001, 8'd70, 2'd0, 1'b0);
    add_window(0, 8'd70, 10, CYCLE_LENGTH - 20);
    wait_timer(100);
    receive_frame(1, 141, PROFINET, 16'h0d0d, 1600, 1'b1);
    wait_cycles(400);
    check(sent_count[0] == 1 && sent_length[0][0] == 1536 && sent_bad[0][0],
          $sformatf("giant frame sent as %0d bytes, bad %0d", sent_length[0][0], sent_bad[0][0]));
    check_idle("giant");
  endtask

  // Non-IRT frames hold 64 chunks at most; the one that needs the 65th is
  // dropped. With fewer than three non-IRT threads the share drops it first.
  task automatic test_nonirt_chunks();
    int stored;
    int count_before;
    int timeouts_before;
    $display("test: non-IRT chunk limit");
    clear_sent();
    stored = (THREADS > 9) ? 2 : ((THREADS > 8) ? 1 : 0);
    count_before = nonirt_drops;
    timeouts_before = timeout_drops;
    default_egress <= 16'h0888;
    wait_timer(10);
    fork
      receive_frame(0, 151, IPV4, 16'h0000, 1500, 1'b0);
      receive_frame(1, 152, IPV4, 16'h0000, 1500, 1'b0);
      receive_frame(2, 153, IPV4, 16'h0000, 1500, 1'b0);
    join
    wait_cycles(50);
    check(nonirt_drops == count_before + 3 - stored, $sformatf("%0d frames dropped", nonirt_drops - count_before));
    // the two stored frames never fit a gap; each times out after two whole
    // cycles at the head of the queue
    wait_cycles(6 * CYCLE_LENGTH);
    check(timeout_drops == timeouts_before + stored, "stored frames time out");
    default_egress <= 16'h0000;
    check_idle("non-IRT chunks");
  endtask

  // A port reset empties that port's non-IRT queue
  task automatic test_queue_reset();
    int stored;
    $display("test: port reset empties a non-IRT queue");
    clear_sent();
    stored = (THREADS > 9) ? 2 : ((THREADS > 8) ? 1 : 0);
    default_egress <= 16'h0044;
    wait_timer(10);
    fork
      receive_frame(0, 161, IPV4, 16'h0000, 700, 1'b0);
      receive_frame(1, 162, IPV4, 16'h0000, 700, 1'b0);
    join
    wait_cycles(20);
    check(free_threads == 5'(THREADS - stored), "frames queued");
    port_core_reset[2] <= 1'b1;
    wait_cycles(20);
    port_core_reset[2] <= 1'b0;
    default_egress <= 16'h0000;
    check(sent_count[2] == 0, "nothing sent");
    check_idle("queue reset");
  endtask

  task automatic send_random(input int port, input int count, input int length [256]);
    wait_cycles(port * 37);
    for (int k = 0; k < count; k++) begin
      int seed;
      seed = 16 * port + k;
      receive_frame(port, seed, PROFINET, 16'h0e00 + 16'(seed), length[seed], 1'b0);
      wait_cycles($urandom_range(600, 1200));
    end
  endtask

  // Random IRT traffic on all four ports, windows always open: every frame
  // leaves whole on each of its egress ports, once
  task automatic test_random(input int frames_per_port);
    int expected [4][256];
    int seen [4][256];
    int length [256];
    int wrong;
    $display("test: random IRT traffic, %0d frames a port", frames_per_port);
    clear_sent();
    for (int p = 0; p < 4; p++) begin
      add_window(p, 8'd80, 0, CYCLE_LENGTH);
      for (int f = 0; f < 256; f++) begin
        expected[p][f] = 0;
        seen[p][f] = 0;
      end
    end
    for (int f = 0; f < 64; f++) begin
      set_entry(16'h0e00 + 16'(f), 4'($urandom_range(1, 15)), 8'd80, 2'($urandom_range(0, 1)), 1'b0);
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < frames_per_port; k++) begin
        int seed;
        seed = 16 * p + k;
        length[seed] = $urandom_range(64, 400);
        for (int q = 0; q < 4; q++) begin
          if (q != p && entry_egress[8'(seed)][q]) begin
            expected[q][seed] = 1;
          end
        end
      end
    end
    fork
      send_random(0, frames_per_port, length);
      send_random(1, frames_per_port, length);
      send_random(2, frames_per_port, length);
      send_random(3, frames_per_port, length);
    join
    wait_cycles(8000);
    wrong = 0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < sent_count[q]; i++) begin
        int seed;
        seed = int'(sent_data[q][i][6]) - 6;
        if (seed < 0 || seed > 63 || expected[q][seed] == 0) begin
          wrong++;
        end else begin
          seen[q][seed]++;
          check_frame(q, i, seed, PROFINET, 16'h0e00 + 16'(seed), length[seed], "random");
        end
      end
      for (int f = 0; f < 64; f++) begin
        if (expected[q][f] != seen[q][f]) begin
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("random traffic: %0d frames missing, repeated or unexpected", wrong));
    for (int f = 0; f < 64; f++) begin
      entry_valid[8'(16'h0e00 + 16'(f))] = 1'b0;
    end
    check_idle("random");
  endtask

  // The tests run in a few initial blocks, one after the other, which keeps
  // each block small enough for Verilator's C++.
  int part = 0;

  initial begin
    $display("engine_tb: THREADS=%0d", THREADS);
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);
    check(free_threads == 5'(THREADS), "all threads free after reset");
    test_next_window();
    test_multi_port();
    test_cut_through();
    test_nonirt_order();
    part = 1;
  end

  initial begin
    wait (part == 1);
    test_nonirt_gap();
    test_hold(1'b0);
    test_hold(1'b1);
    test_window_order();
    part = 2;
  end

  initial begin
    wait (part == 2);
    test_port_reset();
    test_egress_reset();
    test_engine_reset();
    test_timeout();
    part = 3;
  end

  initial begin
    wait (part == 3);
    test_hold_timeout();
    test_bad_frames();
    test_giant();
    test_nonirt_share();
    part = 4;
  end

  initial begin
    wait (part == 4);
    test_nonirt_chunks();
    test_queue_reset();
    test_sfd_cycle();
    test_frame_end_held();
    part = 5;
  end

  initial begin
    wait (part == 5);
    test_random(12);
    if (errors != 0) begin
      $fatal(1, "FAIL engine_tb THREADS=%0d errors=%0d", THREADS, errors);
    end
    $display("PASS engine_tb THREADS=%0d decisions=%0d frame_ends=%0d", THREADS, decisions, frame_ends);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL engine_tb timeout");
  end

endmodule
