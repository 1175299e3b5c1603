// IRT cycle timer and the transmit windows of the four ports. The timer
// wraps at CYCLE_LENGTH (realigned by cycle_start_in within the tolerance),
// and a walk reads the active phase table in start order into two slots per
// port: the port's current or coming window and the one after it. Once the
// walk of a cycle is done it reads the table of the next cycle ahead, tagged
// as next, so windows that start at timer 0 are in place at the wrap.
module schedule (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             test_mode,

  input  logic             cycle_start_in,
  input  logic [17:0]      cycle_length,
  input  logic [15:0]      cycle_tolerance,
  output logic             cycle_start,
  output logic [15:0]      cycle_number,
  output logic [17:0]      cycle_timer,
  output logic             sync_out,
  output logic             start_ignored,

  input  logic             swap_arm,
  output logic             swap_armed,

  output logic [3:0]       window_open,
  output logic [3:0][7:0]  open_window,
  output logic [3:0]       window_strobe,
  output logic [3:0][7:0]  next_window,
  output logic [3:0]       next_valid,
  output logic [3:0][17:0] gap_cycles,

  input  logic             ring_request,
  input  logic             ring_write,
  input  logic             ring_table,
  input  logic [7:0]       ring_index,
  input  logic [47:0]      ring_write_data,
  output logic [47:0]      ring_read_data,
  output logic             ring_done,
  output logic             ring_refused,

  output logic             clear_busy,

  input  logic             bist_active,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [1:0]       bist_pattern,
  input  logic [1:0]       bist_expect,
  output logic [1:0]       bist_fail
);

  // Phase tables
  logic [1:0]        table_enable;
  logic [1:0]        table_write;
  logic [1:0][7:0]   table_address;
  logic [1:0][47:0]  table_write_data;
  logic [1:0][47:0]  table_read_data;
  logic [1:0][47:0]  table_entry;
  logic [1:0]        sram_bist_enable;
  logic [1:0]        sram_bist_memory_enable;
  logic [1:0]        sram_bist_write;
  logic [1:0][7:0]   sram_bist_address;
  logic [1:0][47:0]  sram_bist_data;
  logic [1:0]        collar_hold;
  logic              bist_hold;

  // Cycle timer
  logic        start_synced;
  logic        start_synced_last;
  logic        start_pulse;
  logic [17:0] timer;
  logic [15:0] extension;
  logic [2:0]  sync_remaining;
  logic        sync_extend;
  logic        active_table;
  logic [18:0] timer_next;
  logic [18:0] cycle_end;
  logic        timer_wrap;
  logic        start_late;
  logic        start_early;
  logic        wrap;

  // Ring access
  logic        ring_pending;
  logic [1:0]  ring_stage;
  logic        ring_source;
  logic        ring_start;
  logic        ring_refuse;
  logic        ring_write_go;
  logic        ring_read_go;
  logic        ring_read_table;

  // Clear
  logic        clearing;
  logic [7:0]  clear_index;

  // Walk
  logic        walk_next_cycle;
  logic        walk_complete;
  logic [7:0]  walk_index;
  logic [1:0]  walk_stage;
  logic        walk_table;
  logic [17:0] walk_floor;
  logic        walk_stop;
  logic        walk_restart;
  logic        walk_stale;
  logic        walk_pass_start;
  logic        next_table;
  logic [47:0] entry;
  logic        entry_valid;
  logic [1:0]  entry_port;
  logic        pending;
  logic        place;
  logic        pass_end;
  logic        ring_on_walk_table;
  logic        walk_issue;
  logic [7:0]  issue_index;

  // Port slots: A is the current or coming window, B the one after it
  logic [3:0]       a_valid;
  logic [3:0]       a_next;
  logic [3:0][7:0]  a_window;
  logic [3:0][17:0] a_start;
  logic [3:0][17:0] a_end;
  logic [3:0]       b_valid;
  logic [3:0]       b_next;
  logic [3:0][7:0]  b_window;
  logic [3:0][17:0] b_start;
  logic [3:0][17:0] b_end;
  logic [3:0]       retire;
  logic [3:0]       a_taken;
  logic [3:0]       b_taken;
  logic [3:0]       a_current;
  logic [3:0]       b_current;
  logic [3:0]       a_coming;
  logic [3:0]       window_held;
  logic [3:0][18:0] gap_target;
  logic [3:0][18:0] gap_next;
  logic [3:0]       port_pending;

  // Gated clocks
  logic [1:0]  read_landing;
  logic [1:0]  clk_entry;
  logic [1:0]  clk_slice;
  logic [1:0]  clk_write_data;
  logic        wrap_possible;
  logic        clk_cycle;
  logic        clk_clear;
  logic        clk_walk;

  // Phase tables and collars
  sram_256x48 u_phase_table0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (table_enable[0]),
    .write              (table_write[0]),
    .address            (table_address[0]),
    .write_data         (table_write_data[0]),
    .read_data          (table_read_data[0]),
    .bist_enable        (sram_bist_enable[0]),
    .bist_memory_enable (sram_bist_memory_enable[0]),
    .bist_write         (sram_bist_write[0]),
    .bist_address       (sram_bist_address[0]),
    .bist_data          (sram_bist_data[0])
  );

  sram_256x48 u_phase_table1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (table_enable[1]),
    .write              (table_write[1]),
    .address            (table_address[1]),
    .write_data         (table_write_data[1]),
    .read_data          (table_read_data[1]),
    .bist_enable        (sram_bist_enable[1]),
    .bist_memory_enable (sram_bist_memory_enable[1]),
    .bist_write         (sram_bist_write[1]),
    .bist_address       (sram_bist_address[1]),
    .bist_data          (sram_bist_data[1])
  );

  bist_collar #(
    .WIDTH (48)
  ) u_phase_collar0 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bist_active             (bist_active),
    .bist_read               (bist_read),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_pattern            (bist_pattern),
    .bist_expect             (bist_expect),
    .read_data               (table_entry[0]),
    .sram_bist_enable        (sram_bist_enable[0]),
    .sram_bist_memory_enable (sram_bist_memory_enable[0]),
    .sram_bist_write         (sram_bist_write[0]),
    .sram_bist_address       (sram_bist_address[0]),
    .sram_bist_data          (sram_bist_data[0]),
    .bist_hold               (collar_hold[0]),
    .bist_fail               (bist_fail[0])
  );

  bist_collar #(
    .WIDTH (48)
  ) u_phase_collar1 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bist_active             (bist_active),
    .bist_read               (bist_read),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_pattern            (bist_pattern),
    .bist_expect             (bist_expect),
    .read_data               (table_entry[1]),
    .sram_bist_enable        (sram_bist_enable[1]),
    .sram_bist_memory_enable (sram_bist_memory_enable[1]),
    .sram_bist_write         (sram_bist_write[1]),
    .sram_bist_address       (sram_bist_address[1]),
    .sram_bist_data          (sram_bist_data[1]),
    .bist_hold               (collar_hold[1]),
    .bist_fail               (bist_fail[1])
  );

  assign bist_hold = |collar_hold;

  // Read registers at the macros
  // Every gate is open in reset, so that its registers see a clock edge while
  // rst_n is low. Simulation needs that edge when rst_n starts low.
  // A macro's output changes only on a read, so its register is clocked in the
  // cycle after a functional or BIST read. In test mode the wrapper forces the
  // output to zero, and the gate stays open to capture it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        read_landing[i] <= (table_enable[i] && !table_write[i]) || (sram_bist_memory_enable[i] && !sram_bist_write[i]);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [47:0] entry_register;

    clock_gate_test u_gate_entry (.clk(clk), .enable(!rst_n || read_landing[i] || test_mode), .test_enable(test_enable), .clk_gated(clk_entry[i]));

    always_ff @(posedge clk_entry[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_register <= '0;
      end else begin
        entry_register <= table_read_data[i];
      end
    end

    assign table_entry[i] = entry_register;
  end

  // Cycle start input
  sync_2ff #(
    .WIDTH (1)
  ) u_cycle_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cycle_start_in),
    .q     (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_synced_last <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_synced_last <= start_synced;
      start_pulse <= start_synced && !start_synced_last;
    end
  end

  // Cycle timer
  // A late pulse adds its timer value to the cycle end. The cycle is cut at
  // 2^18 counts, so CYCLE_LENGTH plus the lateness should stay below that.
  // A late pulse at CYCLE_LENGTH - 1 holds back the timer's own wrap, so that
  // the cycle it lengthens is the one that has just begun.
  assign timer_next = {1'b0, timer} + 19'd1;
  assign cycle_end = {1'b0, cycle_length} + {3'b000, extension};
  assign timer_wrap = (timer_next >= cycle_end) || timer_next[18];
  assign start_late = start_pulse && (timer != '0) && (timer <= {2'b00, cycle_tolerance});
  assign start_early = start_pulse && !start_late && (({1'b0, timer} + {3'b000, cycle_tolerance}) >= {1'b0, cycle_length});
  assign wrap = (timer_wrap && !start_late) || start_early;

  // A pulse's own tolerance compares are late, so gates that must see a wrap
  // open on any pulse and on the timer's own wrap.
  assign wrap_possible = timer_wrap || start_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      cycle_start <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      cycle_start <= wrap;
      start_ignored <= start_pulse && (timer != '0) && !start_late && !start_early;
      if (wrap) begin
        timer <= '0;
      end else begin
        timer <= timer_next[17:0];
      end
    end
  end

  clock_gate_test u_gate_cycle (.clk(clk), .enable(!rst_n || wrap_possible), .test_enable(test_enable), .clk_gated(clk_cycle));

  always_ff @(posedge clk_cycle or negedge rst_n) begin
    if (!rst_n) begin
      extension <= '0;
      cycle_number <= '0;
    end else if (wrap) begin
      extension <= '0;
      cycle_number <= cycle_number + 16'd1;
    end else if (start_late) begin
      extension <= timer[15:0];
    end
  end

  assign cycle_timer = timer;

  // Sync output, ten cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_out <= 1'b0;
      sync_remaining <= '0;
      sync_extend <= 1'b0;
    end else if (wrap) begin
      sync_out <= 1'b1;
      sync_remaining <= 3'd7;
      sync_extend <= 1'b1;
    end else if (sync_remaining != 3'd0) begin
      sync_remaining <= sync_remaining - 3'd1;
    end else if (sync_extend) begin
      sync_remaining <= 3'd1;
      sync_extend <= 1'b0;
    end else begin
      sync_out <= 1'b0;
    end
  end

  // Table swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      swap_armed <= 1'b0;
    end else if (wrap && swap_armed) begin
      active_table <= !active_table;
      swap_armed <= swap_arm;
    end else if (swap_arm) begin
      swap_armed <= 1'b1;
    end
  end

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

  // Ring access
  // Writes always go to the shadow table and are refused while a swap is
  // armed, so a table never changes as it becomes active.
  assign ring_start = ring_pending && (ring_stage == 2'd0) && !clearing && !bist_hold;
  assign ring_refuse = ring_start && ring_write && swap_armed;
  assign ring_write_go = ring_start && ring_write && !swap_armed;
  assign ring_read_go = ring_start && !ring_write;
  assign ring_read_table = ring_table ? active_table : !active_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_stage <= '0;
      ring_source <= 1'b0;
      ring_done <= 1'b0;
      ring_refused <= 1'b0;
    end else begin
      if (ring_request) begin
        ring_pending <= 1'b1;
      end else if (ring_start) begin
        ring_pending <= 1'b0;
      end
      if (ring_read_go) begin
        ring_stage <= 2'd1;
        ring_source <= ring_read_table;
      end else if (ring_stage != 2'd0) begin
        ring_stage <= ring_stage + 2'd1;
      end
      ring_done <= ring_refuse || ring_write_go || (ring_stage == 2'd2);
      ring_refused <= ring_refuse;
    end
  end

  // ring_done rises as the read register takes the entry, because the walk
  // may read the same table again right behind the ring.
  assign ring_read_data = table_entry[ring_source];

  // Walk control
  // walk_stage counts a read from the slice register (1) to the entry in
  // the read register (3). A pass ends at an invalid entry or after entry
  // 255, and the pass for the current cycle is followed by one for the next.
  assign walk_stop = bist_hold || clearing;
  assign next_table = active_table ^ swap_armed;
  assign walk_stale = walk_next_cycle && (walk_table != next_table);
  assign walk_restart = walk_stop || (wrap && (!walk_next_cycle || walk_stale));
  assign entry = table_entry[walk_table];
  assign entry_valid = entry[47];
  assign entry_port = entry[46:45];
  assign pending = (walk_stage == 2'd3) && !walk_complete;
  assign place = pending && entry_valid && (!a_taken[entry_port] || !b_taken[entry_port]) && !wrap && !walk_stale;
  assign pass_end = pending && !wrap && !walk_stale && (!entry_valid || (place && walk_index == 8'd255));
  assign ring_on_walk_table = (ring_read_go && ring_read_table == walk_table) || (ring_write_go && !active_table == walk_table);
  assign issue_index = place ? walk_index + 8'd1 : walk_index;
  assign walk_issue = !walk_stop && !wrap && !walk_stale && !walk_complete && !pass_end && !ring_on_walk_table && (walk_stage == 2'd0 || place);
  assign walk_pass_start = wrap ? (walk_next_cycle && walk_complete) : (walk_stale || (pass_end && !walk_next_cycle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_next_cycle <= 1'b0;
      walk_complete <= 1'b0;
      walk_stage <= '0;
      walk_table <= 1'b0;
    end else if (walk_restart) begin
      walk_next_cycle <= 1'b0;
      walk_complete <= 1'b0;
      walk_stage <= '0;
      walk_table <= next_table;
    end else if (walk_pass_start) begin
      walk_next_cycle <= 1'b1;
      walk_complete <= 1'b0;
      walk_stage <= '0;
      walk_table <= next_table;
    end else if (pass_end) begin
      walk_complete <= 1'b1;
      walk_stage <= '0;
    end else begin
      if (wrap) begin
        walk_next_cycle <= 1'b0;
      end
      if (walk_issue) begin
        walk_stage <= 2'd1;
      end else if (place || ring_on_walk_table) begin
        walk_stage <= 2'd0;
      end else if (walk_stage == 2'd1 || walk_stage == 2'd2) begin
        walk_stage <= walk_stage + 2'd1;
      end
    end
  end

  // Walk position
  // A pass starts or restarts on this cycle's wrap and a place needs an entry in
  // the read register, so the gate opens on those registered terms.
  clock_gate_test u_gate_walk (.clk(clk), .enable(!rst_n || walk_stop || wrap_possible || walk_stale || pending), .test_enable(test_enable), .clk_gated(clk_walk));

  always_ff @(posedge clk_walk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= '0;
      walk_floor <= '0;
    end else if (walk_restart || walk_pass_start) begin
      walk_index <= '0;
      walk_floor <= '0;
    end else if (place && !pass_end) begin
      walk_index <= walk_index + 8'd1;
      walk_floor <= entry[36:19];
    end
  end

  // Table slice registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (bist_hold) begin
          table_enable[i] <= 1'b0;
        end else begin
          table_enable[i] <= clearing || (ring_write_go && (!active_table == 1'(i))) || (ring_read_go && (ring_read_table == 1'(i))) || (walk_issue && (walk_table == 1'(i)));
        end
      end
    end
  end

  // The walk's issue is late, so a table's address gate opens for the whole of a
  // pass on that table, and for any waiting ring access.
  for (genvar i = 0; i < 2; i++) begin : g_slice
    clock_gate_test u_gate_slice (.clk(clk), .enable(!rst_n || clearing || ring_pending || (walk_table == 1'(i) && !walk_complete)), .test_enable(test_enable), .clk_gated(clk_slice[i]));
    clock_gate_test u_gate_write_data (.clk(clk), .enable(!rst_n || !bist_hold && (clearing || (ring_write_go && (!active_table == 1'(i))))), .test_enable(test_enable), .clk_gated(clk_write_data[i]));

    logic        write;
    logic [7:0]  address;
    logic [47:0] write_data;

    always_ff @(posedge clk_slice[i] or negedge rst_n) begin
      if (!rst_n) begin
        write <= 1'b0;
        address <= '0;
      end else if (!bist_hold) begin
        if (clearing) begin
          write <= 1'b1;
          address <= clear_index;
        end else if (ring_write_go && (!active_table == 1'(i))) begin
          write <= 1'b1;
          address <= ring_index;
        end else if (ring_read_go && (ring_read_table == 1'(i))) begin
          write <= 1'b0;
          address <= ring_index;
        end else if (walk_issue && (walk_table == 1'(i))) begin
          write <= 1'b0;
          address <= issue_index;
        end
      end
    end

    always_ff @(posedge clk_write_data[i] or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
      end else begin
        write_data <= clearing ? '0 : ring_write_data;
      end
    end

    assign table_write[i] = write;
    assign table_address[i] = address;
    assign table_write_data[i] = write_data;
  end

  // Port slots
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      retire[p] = a_valid[p] && !a_next[p] && ({1'b0, a_end[p]} <= timer_next);
      a_taken[p] = retire[p] ? b_valid[p] : a_valid[p];
      b_taken[p] = b_valid[p] && !retire[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= '0;
      a_next <= '0;
      b_valid <= '0;
      b_next <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (walk_restart) begin
          a_valid[p] <= 1'b0;
          b_valid[p] <= 1'b0;
        end else if (wrap) begin
          // The next cycle's windows become current, the rest are dropped
          a_next[p] <= 1'b0;
          b_next[p] <= 1'b0;
          if (!(a_valid[p] && a_next[p])) begin
            a_valid[p] <= b_valid[p] && b_next[p];
            b_valid[p] <= 1'b0;
          end
        end else if (walk_stale) begin
          if (a_next[p]) begin
            a_valid[p] <= 1'b0;
            b_valid[p] <= 1'b0;
          end else if (b_next[p]) begin
            b_valid[p] <= 1'b0;
          end
        end else begin
          if (retire[p]) begin
            a_valid[p] <= b_valid[p];
            a_next[p] <= b_next[p];
            b_valid[p] <= 1'b0;
          end
          if (place && (entry_port == 2'(p))) begin
            if (!a_taken[p]) begin
              a_valid[p] <= 1'b1;
              a_next[p] <= walk_next_cycle;
            end else begin
              b_valid[p] <= 1'b1;
              b_next[p] <= walk_next_cycle;
            end
          end
        end
      end
    end
  end

  // Slot contents. Slot A takes slot B's window on a wrap or a retire and an entry
  // on a place, slot B only an entry. The wrap, the retire compare and the place
  // are late, so the gates open on a possible wrap, on a current window in A and
  // on an entry for the port in the read register.
  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic        clk_a_slot;
    logic        clk_b_slot;
    logic [7:0]  window_a;
    logic [17:0] start_a;
    logic [17:0] end_a;
    logic [7:0]  window_b;
    logic [17:0] start_b;
    logic [17:0] end_b;

    assign port_pending[p] = pending && entry_port == 2'(p);

    clock_gate_test u_gate_a_slot (.clk(clk), .enable(!rst_n || wrap_possible || a_current[p] || port_pending[p]), .test_enable(test_enable), .clk_gated(clk_a_slot));
    clock_gate_test u_gate_b_slot (.clk(clk), .enable(!rst_n || port_pending[p]), .test_enable(test_enable), .clk_gated(clk_b_slot));

    always_ff @(posedge clk_a_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_a <= '0;
        start_a <= '0;
        end_a <= '0;
      end else if (!walk_restart) begin
        if (wrap) begin
          if (!(a_valid[p] && a_next[p])) begin
            window_a <= window_b;
            start_a <= start_b;
            end_a <= end_b;
          end
        end else if (!walk_stale) begin
          if (place && entry_port == 2'(p) && !a_taken[p]) begin
            window_a <= entry[44:37];
            start_a <= entry[36:19];
            end_a <= entry[18:1];
          end else if (retire[p]) begin
            window_a <= window_b;
            start_a <= start_b;
            end_a <= end_b;
          end
        end
      end
    end

    always_ff @(posedge clk_b_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_b <= '0;
        start_b <= '0;
        end_b <= '0;
      end else if (!walk_restart && !wrap && !walk_stale && place && entry_port == 2'(p) && a_taken[p]) begin
        window_b <= entry[44:37];
        start_b <= entry[36:19];
        end_b <= entry[18:1];
      end
    end

    assign a_window[p] = window_a;
    assign a_start[p] = start_a;
    assign a_end[p] = end_a;
    assign b_window[p] = window_b;
    assign b_start[p] = start_b;
    assign b_end[p] = end_b;
  end

  // Window outputs
  // They are registered from the timer value of the cycle before, so a
  // window opens and strobes one cycle after the timer reaches its start.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      a_current[p] = a_valid[p] && !a_next[p];
      b_current[p] = b_valid[p] && !b_next[p];
      a_coming[p] = a_current[p] && (timer < a_start[p]);
      // A non-IRT frame never starts in an open window, so the gap is held at
      // zero until the window's end and counts from there.
      window_held[p] = a_current[p] && !a_coming[p];
      if (a_coming[p]) begin
        gap_target[p] = {1'b0, a_start[p]};
      end else if (walk_next_cycle) begin
        gap_target[p] = cycle_end;
      end else begin
        // Entries not yet read start at or after the last one placed
        gap_target[p] = {1'b0, walk_floor};
      end
      gap_next[p] = gap_target[p] - timer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= '0;
      open_window <= '0;
      window_strobe <= '0;
      next_window <= '0;
      next_valid <= '0;
      gap_cycles <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        window_open[p] <= a_current[p] && (timer >= a_start[p]) && (timer < a_end[p]);
        open_window[p] <= a_window[p];
        window_strobe[p] <= a_current[p] && (timer == a_start[p]);
        next_valid[p] <= a_coming[p] || b_current[p];
        next_window[p] <= a_coming[p] ? a_window[p] : b_window[p];
        if (window_held[p] || gap_target[p] <= timer_next) begin
          gap_cycles[p] <= '0;
        end else if (gap_next[p][18]) begin
          gap_cycles[p] <= '1;
        end else begin
          gap_cycles[p] <= gap_next[p][17:0];
        end
      end
    end
  end

endmodule
