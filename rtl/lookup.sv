// Frame-ID table and forwarding decisions. One operation runs at a time:
// a read of the entry at frame_id[7:0], three cycles to the read register,
// then the compare and, where the entry changes, the write-back, so a
// decision takes four cycles and the next one reads the written entry.
// Ring accesses go first, then queued frame ends, then decisions. After
// reset and after BIST every entry is written with zeros.
module lookup #(
  parameter int THREADS = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          lookup_request,
  input  logic [TW-1:0] lookup_thread,
  input  logic [15:0]   lookup_frame_id,
  input  logic [1:0]    lookup_port,
  output logic          lookup_accept,

  output logic          decision_valid,
  output logic [TW-1:0] decision_thread,
  output logic          decision_match,
  output logic          decision_discard,
  output logic          decision_hold,
  output logic [3:0]    decision_egress,
  output logic [7:0]    decision_window,
  output logic [1:0]    decision_class,

  input  logic          frame_end_valid,
  input  logic [15:0]   frame_end_id,
  input  logic          frame_end_bad,
  output logic          first_copy_done,

  input  logic [15:0]   cycle_number,

  input  logic          ring_request,
  input  logic          ring_write,
  input  logic [7:0]    ring_index,
  input  logic [63:0]   ring_write_data,
  output logic [63:0]   ring_read_data,
  output logic          ring_done,

  input  logic          stat_gap_clear,
  output logic [15:0]   stat_decision_gap,
  output logic          clear_busy,

  input  logic          bist_active,
  input  logic          bist_read,
  input  logic          bist_write,
  input  logic [7:0]    bist_address,
  input  logic [1:0]    bist_pattern,
  input  logic [1:0]    bist_expect,
  output logic          bist_fail
);

  typedef enum logic [1:0] {
    DECISION,
    FRAME_END,
    RING_READ
  } operation_t;

  localparam int QUEUE_DEPTH = 4;

  // Table port
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic [63:0] table_entry;

  logic        sram_bist_enable;
  logic        sram_bist_memory_enable;
  logic        sram_bist_write;
  logic [7:0]  sram_bist_address;
  logic [63:0] sram_bist_data;
  logic        bist_hold;

  // Operation in progress
  logic [1:0]    stage;
  operation_t    operation;
  logic [15:0]   operation_id;
  logic          operation_bad;
  logic [TW-1:0] operation_thread;
  logic          ring_pending;
  logic          clearing;
  logic [7:0]    clear_index;

  // Frame-end queue
  logic [QUEUE_DEPTH-1:0][15:0] queue_id;
  logic [QUEUE_DEPTH-1:0]       queue_bad;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;

  // Decision gap
  logic [15:0] gap_count;
  logic        request_waited;

  logic        idle;
  logic        start_ring;
  logic        start_frame_end;
  logic        start_decision;
  logic        compare;
  logic        entry_match;
  logic        entry_redundant;
  logic        entry_same_cycle;
  logic        entry_in_flight;
  logic        claim;
  logic        frame_end_write;
  logic        write_back;
  logic [63:0] write_back_entry;
  logic        finish_decision;

  sram_256x64 u_lookup_table (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (table_enable),
    .write              (table_write),
    .address            (table_address),
    .write_data         (table_write_data),
    .read_data          (table_read_data),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable),
    .bist_write         (sram_bist_write),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data)
  );

  bist_collar #(
    .WIDTH (64)
  ) u_lookup_collar (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bist_active             (bist_active),
    .bist_read               (bist_read),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_pattern            (bist_pattern),
    .bist_expect             (bist_expect),
    .read_data               (table_entry),
    .sram_bist_enable        (sram_bist_enable),
    .sram_bist_memory_enable (sram_bist_memory_enable),
    .sram_bist_write         (sram_bist_write),
    .sram_bist_address       (sram_bist_address),
    .sram_bist_data          (sram_bist_data),
    .bist_hold               (bist_hold),
    .bist_fail               (bist_fail)
  );

  // Read register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else begin
      table_entry <= table_read_data;
    end
  end

  // Choice of the next operation
  assign idle = (stage == 2'd0) && !clearing && !bist_hold;
  assign start_ring = idle && ring_pending;
  assign start_frame_end = idle && !ring_pending && (queue_count != 3'd0);
  assign start_decision = idle && !ring_pending && (queue_count == 3'd0) && lookup_request;
  assign lookup_accept = start_decision;

  // Compare and write-back
  assign compare = (stage == 2'd3);
  assign entry_match = table_entry[63] && (table_entry[62:47] == operation_id);
  assign entry_redundant = table_entry[32];
  assign entry_same_cycle = table_entry[15] && (table_entry[31:16] == cycle_number);
  assign entry_in_flight = table_entry[14];
  assign claim = entry_match && entry_redundant && !entry_same_cycle;
  assign frame_end_write = entry_match && entry_redundant;
  assign write_back = compare && ((operation == DECISION && claim) || (operation == FRAME_END && frame_end_write));
  assign finish_decision = compare && (operation == DECISION);

  always_comb begin
    write_back_entry = table_entry;
    if (operation == DECISION) begin
      write_back_entry[31:16] = cycle_number;
      write_back_entry[15] = 1'b1;
      write_back_entry[14] = 1'b1;
    end else begin
      write_back_entry[15] = table_entry[15] && !operation_bad;
      write_back_entry[14] = 1'b0;
    end
  end

  // Slice register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
    end else if (bist_hold) begin
      table_enable <= 1'b0;
    end else if (clearing) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_address <= clear_index;
      table_write_data <= '0;
    end else if (write_back) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_address <= operation_id[7:0];
      table_write_data <= write_back_entry;
    end else if (start_ring) begin
      table_enable <= 1'b1;
      table_write <= ring_write;
      table_address <= ring_index;
      table_write_data <= ring_write_data;
    end else if (start_frame_end) begin
      table_enable <= 1'b1;
      table_write <= 1'b0;
      table_address <= queue_id[queue_head][7:0];
    end else if (start_decision) begin
      table_enable <= 1'b1;
      table_write <= 1'b0;
      table_address <= lookup_frame_id[7:0];
    end else begin
      table_enable <= 1'b0;
    end
  end

  // Operation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      operation <= DECISION;
      operation_id <= '0;
      operation_bad <= 1'b0;
      operation_thread <= '0;
    end else if (start_ring) begin
      stage <= ring_write ? 2'd0 : 2'd1;
      operation <= RING_READ;
    end else if (start_frame_end) begin
      stage <= 2'd1;
      operation <= FRAME_END;
      operation_id <= queue_id[queue_head];
      operation_bad <= queue_bad[queue_head];
    end else if (start_decision) begin
      stage <= 2'd1;
      operation <= DECISION;
      operation_id <= lookup_frame_id;
      operation_thread <= lookup_thread;
    end else if (stage != 2'd0) begin
      stage <= stage + 2'd1;
    end
  end

  // Ring access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      if (ring_request) begin
        ring_pending <= 1'b1;
      end else if (start_ring) begin
        ring_pending <= 1'b0;
      end
      ring_done <= (start_ring && ring_write) || (compare && operation == RING_READ);
    end
  end

  // The read register keeps the entry until the next read, which starts at
  // the earliest one cycle after ring_done.
  assign ring_read_data = table_entry;

  // Clear after reset and after BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (bist_hold) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  // Frame ends wait here, one for each receive port at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_id <= '0;
      queue_bad <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (frame_end_valid) begin
        queue_id[queue_tail] <= frame_end_id;
        queue_bad[queue_tail] <= frame_end_bad;
        queue_tail <= queue_tail + 2'd1;
      end
      if (start_frame_end) begin
        queue_head <= queue_head + 2'd1;
      end
      if (frame_end_valid && !start_frame_end) begin
        queue_count <= queue_count + 3'd1;
      end else if (!frame_end_valid && start_frame_end) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Decision results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_thread <= '0;
      decision_match <= 1'b0;
      decision_discard <= 1'b0;
      decision_hold <= 1'b0;
      decision_egress <= '0;
      decision_window <= '0;
      decision_class <= '0;
      first_copy_done <= 1'b0;
    end else begin
      decision_valid <= finish_decision;
      first_copy_done <= compare && (operation == FRAME_END);
      if (finish_decision) begin
        decision_thread <= operation_thread;
        decision_match <= entry_match;
        decision_discard <= entry_match && entry_redundant && entry_same_cycle && !entry_in_flight;
        decision_hold <= entry_match && entry_redundant && entry_same_cycle && entry_in_flight;
        decision_egress <= table_entry[46:43];
        decision_window <= table_entry[42:35];
        decision_class <= table_entry[34:33];
      end
    end
  end

  // Longest gap between decisions while another request waited
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      request_waited <= 1'b0;
      stat_decision_gap <= '0;
    end else begin
      if (finish_decision) begin
        gap_count <= 16'd1;
        request_waited <= lookup_request;
      end else if (gap_count != 16'hffff) begin
        gap_count <= gap_count + 16'd1;
      end
      if (stat_gap_clear) begin
        stat_decision_gap <= '0;
      end else if (finish_decision && request_waited && (gap_count > stat_decision_gap)) begin
        stat_decision_gap <= gap_count;
      end
    end
  end

  // Checks
  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    frame_end_valid |-> (queue_count != 3'(QUEUE_DEPTH)) || start_frame_end);

endmodule
