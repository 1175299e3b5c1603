// Frame-ID table and forwarding decisions. One operation runs at a time, ring
// accesses first, then frame ends, then decisions, except that a decision
// whose request waited when the one before it finished lets at most one other
// operation go ahead of it. The entry at frame_id[7:0] is read, compared in the
// fourth cycle and written back there if it changes, so the next operation
// reads the written entry. A redundant copy is judged by the IRT cycle of its
// own SFD against the entry and the in-flight registers, one per receive port,
// and every entry is cleared after reset and after BIST.
module lookup #(
  parameter int THREADS = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          test_mode,
  input  logic          engine_reset,

  input  logic          lookup_request,
  input  logic [TW-1:0] lookup_thread,
  input  logic [15:0]   lookup_frame_id,
  input  logic [1:0]    lookup_port,
  input  logic [15:0]   lookup_cycle,
  output logic          lookup_accept,
  input  logic          lookup_waiting,

  output logic          decision_valid,
  output logic [TW-1:0] decision_thread,
  output logic          decision_match,
  output logic          decision_discard,
  output logic          decision_hold,
  output logic          decision_first,
  output logic [3:0]    decision_egress,
  output logic [7:0]    decision_window,
  output logic [1:0]    decision_class,

  input  logic          frame_end_valid,
  input  logic [TW-1:0] frame_end_thread,
  input  logic [15:0]   frame_end_id,
  input  logic          frame_end_bad,
  output logic          frame_end_accept,
  output logic          first_copy_done,

  input  logic          ring_request,
  input  logic          ring_write,
  input  logic [7:0]    ring_index,
  input  logic [63:0]   ring_write_data,
  output logic [63:0]   ring_read_data,
  output logic          ring_done,

  input  logic          stat_gap_clear,
  output logic [15:0]   stat_decision_gap,
  output logic          stat_duplicate,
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

  // Operation in progress. A decision's cycle comes from its thread, a frame
  // end's from the in-flight register it took.
  logic [1:0]    stage;
  operation_t    operation;
  logic [15:0]   operation_id;
  logic [15:0]   operation_cycle;
  logic [1:0]    operation_port;
  logic          operation_bad;
  logic          operation_flight;
  logic [TW-1:0] operation_thread;
  logic          decision_cancelled;
  logic          ring_pending;
  logic          clearing;
  logic [7:0]    clear_index;

  // In-flight registers, one per receive port
  logic [3:0]           flight_valid;
  logic [3:0][TW-1:0]   flight_thread;
  logic [3:0][15:0]     flight_cycle;
  logic [3:0]           flight_ended;
  logic [15:0]          ended_cycle;

  // Decision gap
  logic [15:0] gap_count;
  logic        request_waited;
  logic [2:0]  due_count;
  logic        decision_due;

  logic        idle;
  logic        start_ring;
  logic        start_frame_end;
  logic        start_decision;
  logic        compare;
  logic        entry_match;
  logic        entry_redundant;
  logic        entry_last_valid;
  logic [15:0] entry_last_cycle;
  logic        entry_forwarded;
  logic [15:0] cycle_distance;
  logic        entry_newer;
  logic        entry_same_cycle;
  logic        cycle_in_flight;
  logic        repeated;
  logic        claim;
  logic        unforward;
  logic        write_back;
  logic [63:0] write_back_entry;
  logic        finish_decision;
  logic        deliver;
  logic        frame_end_read;

  // Gated clocks
  logic        read_landing;
  logic        clk_entry;
  logic        write_back_possible;
  logic        clk_write_data;
  logic        clk_operation;
  logic        clk_decision;
  logic        clk_gap;
  logic        clk_clear;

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
  // Every gate is open in reset, so that its registers see a clock edge while
  // rst_n is low. Simulation needs that edge when rst_n starts low.
  // The macro's output changes only on a read, so the register is clocked in the
  // cycle after a functional or BIST read. In test mode the wrapper forces the
  // output to zero, and the gate stays open to capture it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= (table_enable && !table_write) || (sram_bist_memory_enable && !sram_bist_write);
    end
  end

  clock_gate_test u_gate_entry (.clk(clk), .enable(!rst_n || read_landing || test_mode), .test_enable(test_enable), .clk_gated(clk_entry));

  always_ff @(posedge clk_entry or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else begin
      table_entry <= table_read_data;
    end
  end

  // Choice of the next operation. While the engine is in reset only the ring
  // is served.
  assign idle = (stage == 2'd0) && !clearing && !bist_hold;
  assign start_ring = idle && ring_pending && !decision_due;
  assign start_frame_end = idle && !ring_pending && !decision_due && !engine_reset && frame_end_valid;
  assign start_decision = idle && !engine_reset && lookup_request && (decision_due || !ring_pending && !frame_end_valid);
  assign lookup_accept = start_decision;
  assign frame_end_accept = start_frame_end;

  // Entry fields
  assign entry_match = table_entry[63] && (table_entry[62:47] == operation_id);
  assign entry_redundant = table_entry[32];
  assign entry_last_cycle = table_entry[31:16];
  assign entry_last_valid = table_entry[15];
  assign entry_forwarded = table_entry[14];

  // last_cycle is newer than the copy's cycle when their distance modulo 2^16
  // lies between 1 and 32,767
  assign cycle_distance = entry_last_cycle - operation_cycle;
  assign entry_newer = entry_last_valid && cycle_distance != 16'd0 && !cycle_distance[15];
  assign entry_same_cycle = entry_last_valid && entry_last_cycle == operation_cycle;

  always_comb begin
    cycle_in_flight = 1'b0;
    for (int p = 0; p < 4; p++) begin
      cycle_in_flight = cycle_in_flight | (flight_valid[p] && flight_cycle[p] == operation_cycle);
    end
  end

  // Compare and write-back
  assign compare = (stage == 2'd3);
  assign repeated = entry_match && entry_redundant && entry_same_cycle && entry_forwarded;
  assign claim = entry_match && entry_redundant && !entry_newer && !repeated;
  assign unforward = operation_flight && operation_bad && entry_match && entry_redundant && entry_same_cycle;
  assign write_back = compare && ((operation == DECISION && claim) || (operation == FRAME_END && unforward));
  assign finish_decision = compare && (operation == DECISION);
  assign deliver = finish_decision && !decision_cancelled && !engine_reset;

  always_comb begin
    write_back_entry = table_entry;
    if (operation == DECISION) begin
      write_back_entry[31:16] = operation_cycle;
      write_back_entry[15] = 1'b1;
      write_back_entry[14] = 1'b1;
    end else begin
      write_back_entry[14] = 1'b0;
    end
  end

  // Slice register
  // A frame end reads its entry only when the entry can be written back, that
  // is for a bad frame that holds an in-flight register. Otherwise it still
  // takes its three stages, without the macro.
  assign frame_end_read = frame_end_bad && flight_ended != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
    end else if (bist_hold) begin
      table_enable <= 1'b0;
    end else if (clearing) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_address <= clear_index;
    end else if (write_back) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_address <= operation_id[7:0];
    end else if (start_ring) begin
      table_enable <= 1'b1;
      table_write <= ring_write;
      table_address <= ring_index;
    end else if (start_frame_end) begin
      table_enable <= frame_end_read;
      table_write <= 1'b0;
      table_address <= frame_end_id[7:0];
    end else if (start_decision) begin
      table_enable <= 1'b1;
      table_write <= 1'b0;
      table_address <= lookup_frame_id[7:0];
    end else begin
      table_enable <= 1'b0;
    end
  end

  // Write data. A write-back needs a decision on a redundant entry or a frame
  // end that read its entry, so the gate opens on those registered terms.
  assign write_back_possible = compare && ((operation == DECISION && table_entry[63] && table_entry[32]) || (operation == FRAME_END && operation_flight && operation_bad));

  clock_gate_test u_gate_write_data (.clk(clk), .enable(!rst_n || clearing || ring_pending || write_back_possible), .test_enable(test_enable), .clk_gated(clk_write_data));

  always_ff @(posedge clk_write_data or negedge rst_n) begin
    if (!rst_n) begin
      table_write_data <= '0;
    end else if (!bist_hold) begin
      if (clearing) begin
        table_write_data <= '0;
      end else if (write_back) begin
        table_write_data <= write_back_entry;
      end else if (start_ring) begin
        table_write_data <= ring_write_data;
      end
    end
  end

  // In-flight register of the ending thread, found at the frame end's accept
  always_comb begin
    ended_cycle = '0;
    for (int p = 0; p < 4; p++) begin
      flight_ended[p] = flight_valid[p] && flight_thread[p] == frame_end_thread;
      ended_cycle = ended_cycle | (flight_ended[p] ? flight_cycle[p] : 16'd0);
    end
  end

  // Operation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      operation <= DECISION;
    end else if (start_ring) begin
      stage <= ring_write ? 2'd0 : 2'd1;
      operation <= RING_READ;
    end else if (start_frame_end) begin
      stage <= 2'd1;
      operation <= FRAME_END;
    end else if (start_decision) begin
      stage <= 2'd1;
      operation <= DECISION;
    end else if (stage != 2'd0) begin
      stage <= stage + 2'd1;
    end
  end

  // The operation fields load only as a frame end or a decision starts. The gate
  // opens on a waiting request at stage 0 and leaves the rest of the choice inside.
  clock_gate_test u_gate_operation (.clk(clk), .enable(!rst_n || stage == 2'd0 && (frame_end_valid || lookup_request)), .test_enable(test_enable), .clk_gated(clk_operation));

  always_ff @(posedge clk_operation or negedge rst_n) begin
    if (!rst_n) begin
      operation_id <= '0;
      operation_cycle <= '0;
      operation_port <= '0;
      operation_bad <= 1'b0;
      operation_flight <= 1'b0;
      operation_thread <= '0;
    end else if (start_frame_end) begin
      operation_id <= frame_end_id;
      operation_cycle <= ended_cycle;
      operation_bad <= frame_end_bad;
      operation_flight <= flight_ended != '0;
    end else if (start_decision) begin
      operation_id <= lookup_frame_id;
      operation_cycle <= lookup_cycle;
      operation_port <= lookup_port;
      operation_thread <= lookup_thread;
    end
  end

  // A decision that meets an engine reset goes nowhere
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_cancelled <= 1'b0;
    end else if (start_decision) begin
      decision_cancelled <= 1'b0;
    end else if (engine_reset) begin
      decision_cancelled <= 1'b1;
    end
  end

  // In-flight registers: loaded by a first copy's write-back, given up when
  // its frame end is accepted, and cleared by an engine reset or a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (engine_reset || clearing) begin
      flight_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (deliver && claim && operation_port == 2'(p)) begin
          flight_valid[p] <= 1'b1;
        end else if (start_frame_end && flight_ended[p]) begin
          flight_valid[p] <= 1'b0;
        end
      end
    end
  end

  // A claim comes from the entry compare, which is late, so each port's gate
  // opens on every decision of that port and the claim stays inside.
  for (genvar p = 0; p < 4; p++) begin : g_flight
    logic              clk_flight;
    logic [TW-1:0]     thread;
    logic [15:0]       cycle;

    clock_gate_test u_gate_flight (.clk(clk), .enable(!rst_n || finish_decision && operation_port == 2'(p)), .test_enable(test_enable), .clk_gated(clk_flight));

    always_ff @(posedge clk_flight or negedge rst_n) begin
      if (!rst_n) begin
        thread <= '0;
        cycle <= '0;
      end else if (!(engine_reset || clearing) && deliver && claim) begin
        thread <= operation_thread;
        cycle <= operation_cycle;
      end
    end

    assign flight_thread[p] = thread;
    assign flight_cycle[p] = cycle;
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
  clock_gate_test u_gate_clear (.clk(clk), .enable(!rst_n || bist_hold || clearing), .test_enable(test_enable), .clk_gated(clk_clear));

  always_ff @(posedge clk_clear or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (bist_hold) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  // Decision results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      stat_duplicate <= 1'b0;
      first_copy_done <= 1'b0;
    end else begin
      decision_valid <= deliver;
      stat_duplicate <= deliver && repeated && !cycle_in_flight;
      first_copy_done <= compare && (operation == FRAME_END);
    end
  end

  clock_gate_test u_gate_decision (.clk(clk), .enable(!rst_n || finish_decision), .test_enable(test_enable), .clk_gated(clk_decision));

  always_ff @(posedge clk_decision or negedge rst_n) begin
    if (!rst_n) begin
      decision_thread <= '0;
      decision_match <= 1'b0;
      decision_discard <= 1'b0;
      decision_hold <= 1'b0;
      decision_first <= 1'b0;
      decision_egress <= '0;
      decision_window <= '0;
      decision_class <= '0;
    end else begin
      decision_thread <= operation_thread;
      decision_match <= entry_match;
      decision_discard <= (entry_match && entry_redundant && entry_newer) || (repeated && !cycle_in_flight);
      decision_hold <= repeated && cycle_in_flight;
      decision_first <= claim;
      decision_egress <= table_entry[46:43];
      decision_window <= table_entry[42:35];
      decision_class <= table_entry[34:33];
    end
  end

  // Longest gap between decisions while another request waited. A request
  // waits in the engine's slots or in a thread that has yet to post it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      request_waited <= 1'b0;
    end else begin
      if (finish_decision) begin
        gap_count <= 16'd1;
        request_waited <= lookup_request || lookup_waiting;
      end else if (gap_count != 16'hffff) begin
        gap_count <= gap_count + 16'd1;
      end
    end
  end

  // Turn of a waiting decision. The first free cycle after a decision still
  // goes to a ring access or a frame end, and in the four after it only the
  // waiting decision may start, so that it finishes at most 8 cycles after
  // the one before. The turn is a flop of its own, since it steers the
  // choice of the next operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count <= '0;
      decision_due <= 1'b0;
    end else if (finish_decision) begin
      due_count <= (lookup_request || lookup_waiting) ? 3'd4 : 3'd0;
      decision_due <= 1'b0;
    end else begin
      if (due_count != 3'd0) begin
        due_count <= due_count - 3'd1;
      end
      decision_due <= due_count != 3'd0;
    end
  end

  clock_gate_test u_gate_gap (.clk(clk), .enable(!rst_n || stat_gap_clear || (finish_decision && request_waited)), .test_enable(test_enable), .clk_gated(clk_gap));

  always_ff @(posedge clk_gap or negedge rst_n) begin
    if (!rst_n) begin
      stat_decision_gap <= '0;
    end else if (stat_gap_clear) begin
      stat_decision_gap <= '0;
    end else if (gap_count > stat_decision_gap) begin
      stat_decision_gap <= gap_count;
    end
  end

  // Checks
  one_flight: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(flight_ended));

endmodule
