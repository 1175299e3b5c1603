// IRT cycle timer and the transmit windows of the four ports. The timer
// wraps at CYCLE_LENGTH (realigned by cycle_start_in within the tolerance).
// Each port walks the active phase table in start order on its own, filling
// three slots with its current or coming window and the two after it, and then
// walks the next cycle's table ahead, tagged as next, so that windows at timer
// 0 are in place at the wrap. The walks share the table's read port, one read
// a cycle, and a port waits only for its own slots, so its gap follows its own
// windows. In the read cycles that the walks leave free, a scan runs through
// both cycles' tables over the entries that the asking ports' slots and walks
// leave open while a frame waits for a window that is offered by no slot, and
// keeps for each port the earliest
// such window as its target, which is offered for staging shortly before it
// starts and opens by its own compare.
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
  output logic [3:0][7:0]  next2_window,
  output logic [3:0]       next2_valid,
  output logic [3:0][17:0] gap_cycles,
  output logic [3:0]       target_valid,
  output logic [3:0][7:0]  target_window,
  output logic [3:0]       target_soon,

  input  logic [3:0]       scan_request,
  input  logic             scan_renew,
  output logic [7:0]       scan_window,
  output logic [1:0]       scan_port,
  input  logic             scan_wanted,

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
  logic [47:0]       write_data;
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
  logic             walk_stop;
  logic             next_table;
  logic [2:0]       flight_valid;
  logic [2:0]       flight_table;
  logic [2:0][7:0]  flight_index;
  logic [2:0]       clk_flight;
  logic             landing;
  logic             read_table;
  logic [7:0]       read_index;
  logic [7:0]       read_following;
  logic             read_last;
  logic             following_in_flight;
  logic [47:0]      entry;
  logic             entry_valid;
  logic [1:0]       entry_port;
  logic [1:0]       ring_on_table;
  logic [1:0]       table_walked;
  logic             walk_waiting;
  logic [1:0]       issue_turn;
  logic             walk_issue;
  logic [1:0]       issue_port;
  logic             issue_table;
  logic [7:0]       issue_index;

  // Port walks
  logic [3:0]       walk_next_cycle;
  logic [3:0]       walk_complete;
  logic [3:0]       walk_table;
  logic [3:0]       walk_full;
  logic [3:0][7:0]  walk_index;
  logic [3:0][17:0] walk_floor;
  logic [3:0]       walk_stale;
  logic [3:0]       walk_restart;
  logic [3:0]       walk_pass_start;
  logic [3:0]       walk_blocked;
  logic [3:0]       walk_match;
  logic [3:0]       own_entry;
  logic [3:0]       take;
  logic [3:0]       place;
  logic [3:0]       walk_advance;
  logic [3:0]       pass_end;
  logic [3:0]       advance_guess;
  logic [3:0]       covered_now;
  logic [3:0]       issue_ready;

  // Scan
  logic [3:0]       scan_asked;
  logic [3:0]       current_asked;
  logic [3:0][7:0]  current_from;
  logic [3:0][7:0]  next_from;
  logic             current_wanted;
  logic [7:0]       current_start;
  logic [7:0]       next_start;
  logic             swap_changed;
  logic             wrap_last;
  logic             scan_reset;
  logic             scan_behind;
  logic             scan_ahead;
  logic [7:0]       scan_target;
  logic [3:0]       cur_point;
  logic [3:0]       cur_range;
  logic [3:0]       next_point;
  logic [3:0][7:0]  next_range_from;
  logic [3:0]       accepts;
  logic [3:0]       ahead;
  logic [3:0][7:0]  ahead_index;
  logic             scan_again;
  logic             jump_phase;
  logic [7:0]       jump_index;
  logic             scan_on;
  logic             scan_phase;
  logic [7:0]       scan_index;
  logic             scan_table;
  logic             scan_issue;
  logic [2:0]       scan_flight;
  logic [2:0]       flight_phase;
  logic             scan_landing;
  logic             scan_end;
  logic             scan_restart;
  logic             next_table_last;
  logic             found_valid;
  logic             found_check;
  logic             found_wanted;
  logic             found_phase;
  logic             found_table;
  logic [1:0]       found_port;
  logic [7:0]       found_window;
  logic [17:0]      found_start;
  logic [17:0]      found_end;
  logic             found_past;

  // Targets
  logic [3:0]       t_valid;
  logic [3:0]       t_next;
  logic [3:0]       t_table;
  logic [3:0][7:0]  t_window;
  logic [3:0][17:0] t_start;
  logic [3:0][17:0] t_end;
  logic [3:0]       t_retire;
  logic [3:0]       t_stale;
  logic [3:0]       t_load;
  logic [3:0]       t_current;
  logic [3:0][19:0] t_difference;
  logic [3:0][19:0] t_lead;
  logic [3:0]       t_started;
  logic [3:0]       t_starting;
  logic [3:0]       t_open;

  // Port slots: A is the current or coming window, B and C the two after it
  logic [3:0]       a_valid;
  logic [3:0]       a_next;
  logic [3:0][7:0]  a_window;
  logic [3:0][17:0] a_start;
  logic [3:0][17:0] a_end;
  logic [3:0]       b_valid;
  logic [3:0]       b_next;
  logic [3:0][7:0]  b_window;
  logic [3:0]       c_valid;
  logic [3:0]       c_next;
  logic [3:0][7:0]  c_window;
  logic [3:0][7:0]  c_index;
  logic [3:0]       retire;
  logic [3:0]       a_taken;
  logic [3:0]       b_taken;
  logic [3:0]       c_taken;
  logic [3:0]       a_current;
  logic [3:0]       a_coming;
  logic [3:0]       a_offered;
  logic [3:0]       a_started;
  logic [3:0]       a_starting;
  logic [19:0]      cycle_gap;
  logic [3:0][17:0] gap_target;
  logic [3:0][19:0] gap_next;
  logic [3:0][19:0] gap_difference;
  logic [3:0][7:0]  open_number;
  logic [3:0][7:0]  next_number;
  logic [3:0][7:0]  next2_number;
  logic [3:0]       port_landing;

  // Gated clocks
  logic [1:0]  read_landing;
  logic [1:0]  clk_entry;
  logic [1:0]  clk_slice;
  logic        clk_write_data;
  logic        wrap_possible;
  logic        clk_cycle;
  logic        clk_clear;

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
  // A read takes three cycles from the slice register to the entry in the read
  // register, and one can start in every cycle. An entry is taken by every
  // port walk that waits at its table and index, so walks that keep step share
  // their reads.
  assign walk_stop = bist_hold || clearing;
  assign next_table = active_table ^ swap_armed;
  assign landing = flight_valid[2];
  assign read_table = flight_table[2];
  assign read_index = flight_index[2];
  assign read_last = read_index == 8'd255;
  assign entry = table_entry[read_table];
  assign entry_valid = entry[47];
  assign entry_port = entry[46:45];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      walk_stale[p] = walk_next_cycle[p] && (walk_table[p] != next_table);
      walk_restart[p] = walk_stop || (wrap && (!walk_next_cycle[p] || walk_stale[p]));
      walk_blocked[p] = walk_full[p] && c_valid[p];
      walk_match[p] = landing && !walk_complete[p] && (walk_table[p] == read_table) && (walk_index[p] == read_index);
      own_entry[p] = entry_port == 2'(p);
      take[p] = walk_match[p] && !wrap && !walk_stale[p];
      place[p] = take[p] && entry_valid && own_entry[p] && !c_taken[p];
      walk_advance[p] = take[p] && entry_valid && (!own_entry[p] || !c_taken[p]);
      pass_end[p] = take[p] && (!entry_valid || (walk_advance[p] && read_last));
      walk_pass_start[p] = wrap ? (walk_next_cycle[p] && walk_complete[p]) : (walk_stale[p] || (pass_end[p] && !walk_next_cycle[p]));
    end
  end

  // Read issue
  // A walk's next read is chosen while an entry lands, before its places are
  // known, so that the timer stays off the slice address. The walk is taken
  // one entry on when its own entry finds slot C free before any retire, and
  // a read that the landing leaves behind lands where no walk waits. A walk
  // whose index is already on its way is not read again.
  // Every walk that takes the landing entry stands at its index, so the index
  // after it is the landing's own index + 1. The last stage carries that in a
  // register, and the walks share it with no adder of their own.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ring_on_table[i] = (ring_read_go && ring_read_table == 1'(i)) || (ring_write_go && !active_table == 1'(i));
    end
    following_in_flight = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (flight_valid[k] && flight_table[k] == read_table && flight_index[k] == read_following) begin
        following_in_flight = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      advance_guess[p] = walk_match[p] && entry_valid && (!own_entry[p] || !c_valid[p]) && !read_last;
      covered_now[p] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (flight_valid[k] && flight_table[k] == walk_table[p] && flight_index[k] == walk_index[p]) begin
          covered_now[p] = 1'b1;
        end
      end
      issue_ready[p] = !walk_stop && !walk_complete[p] && !walk_stale[p] && !walk_blocked[p] && (!walk_match[p] || advance_guess[p])
          && !(advance_guess[p] ? following_in_flight : covered_now[p]) && !ring_on_table[walk_table[p]];
    end
    walk_issue = 1'b0;
    issue_port = issue_turn;
    for (int k = 3; k >= 0; k--) begin
      if (issue_ready[issue_turn + 2'(k)]) begin
        walk_issue = 1'b1;
        issue_port = issue_turn + 2'(k);
      end
    end
    scan_issue = scan_on && !scan_flight[0] && !scan_behind && !walk_issue && !walk_stop && !ring_on_table[scan_table];
    issue_table = walk_issue ? walk_table[issue_port] : scan_table;
    if (!walk_issue) begin
      issue_index = scan_index;
    end else if (advance_guess[issue_port]) begin
      issue_index = read_following;
    end else begin
      issue_index = walk_index[issue_port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      issue_turn <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], walk_issue || scan_issue};
      if (walk_issue) begin
        issue_turn <= issue_port + 2'd1;
      end
    end
  end

  function automatic logic [7:0] lowest(logic [7:0] first, logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  // Scan start
  // A port's walk places every entry of the port that it passes, and while
  // the port's first window is still to come its slot C is not offered. Its
  // target can therefore only lie at the entry in its slot C or at or behind
  // the entry where its walk stands. In each table the scan starts at the
  // lowest such index among the ports that ask. A port whose walk has passed
  // the current table has only its slot C left there, and a walk that has
  // not reached the next table leaves all of that table.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cur_point[p] = scan_asked[p] && c_valid[p] && !c_next[p];
      cur_range[p] = scan_asked[p] && !walk_next_cycle[p];
      next_point[p] = scan_asked[p] && c_valid[p] && c_next[p];
      next_range_from[p] = walk_next_cycle[p] ? walk_index[p] : '0;
      current_asked[p] = cur_point[p] || cur_range[p];
      current_from[p] = cur_point[p] ? c_index[p] : (cur_range[p] ? walk_index[p] : '1);
      if (!scan_asked[p]) begin
        next_from[p] = '1;
      end else if (next_point[p]) begin
        next_from[p] = c_index[p];
      end else begin
        next_from[p] = next_range_from[p];
      end
    end
    current_wanted = current_asked != '0;
    current_start = lowest(lowest(current_from[0], current_from[1]), lowest(current_from[2], current_from[3]));
    next_start = lowest(lowest(next_from[0], next_from[1]), lowest(next_from[2], next_from[3]));
  end

  // Between restarts the scan skips the entries that no asking port can
  // want: those between a port's slot C and its walk, which are other
  // ports', and those that its walk passes meanwhile. An index that no port
  // accepts moves the scan on to the nearest one that a port does, or out of
  // the current table when none is left there. The reads in flight still
  // land.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic       point;
      logic       range;
      logic [7:0] from;
      logic [7:0] point_ahead;
      logic [7:0] range_ahead;
      point = scan_phase ? next_point[p] : cur_point[p];
      range = scan_phase ? scan_asked[p] : cur_range[p];
      from = scan_phase ? next_range_from[p] : walk_index[p];
      accepts[p] = (point && c_index[p] == scan_index) || (range && from <= scan_index);
      point_ahead = (point && c_index[p] > scan_index) ? c_index[p] : '1;
      range_ahead = (range && from > scan_index) ? from : '1;
      ahead[p] = (point && c_index[p] > scan_index) || (range && from > scan_index);
      ahead_index[p] = lowest(point_ahead, range_ahead);
    end
    scan_behind = scan_on && accepts == '0;
    scan_ahead = ahead != '0;
    scan_target = lowest(lowest(ahead_index[0], ahead_index[1]), lowest(ahead_index[2], ahead_index[3]));
  end

  // Scan
  // The scan reads the current cycle's table and then the next cycle's, over
  // and over while a frame waits for a window that is in no slot. Its reads
  // land like the walks' and a walk waiting at the same index takes them too.
  // The reads issued behind a table's last entry are dropped as it lands. A
  // wrap, a swap or a thread that newly asks starts the scan again, and an
  // entry that lands in the cycle of a wrap or the one after is not used. A
  // read goes out at most every other
  // cycle, so that each entry found stays for the two cycles in which the
  // engine's answer is registered and used.
  assign scan_table = scan_phase ? next_table : active_table;
  assign scan_restart = walk_stop || wrap || wrap_last || swap_changed || scan_renew;
  assign scan_landing = landing && scan_flight[2] && (read_table == (flight_phase[2] ? next_table : active_table));
  assign scan_end = scan_landing && (!entry_valid || read_last);

  // Where the scan goes on after a restart or a table's end. The wrap is
  // late, so the scan starts again in the cycle after it, from the slots and
  // walks as the wrap has left them. After a swap the walks of the next cycle
  // start again, so the next cycle's table is read from its first entry.
  assign swap_changed = next_table != next_table_last;
  assign scan_again = scan_renew || swap_changed || wrap_last || flight_phase[2];
  assign scan_reset = walk_stop || wrap_last || swap_changed || scan_renew || scan_end;
  assign jump_phase = !walk_stop && !(scan_again && current_wanted);
  assign jump_index = (walk_stop || swap_changed && !current_wanted) ? '0
      : ((scan_again && current_wanted) ? current_start : next_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_asked <= '0;
      scan_on <= 1'b0;
      scan_phase <= 1'b0;
      scan_index <= '0;
      scan_flight <= '0;
      flight_phase <= '0;
      next_table_last <= 1'b0;
      wrap_last <= 1'b0;
      found_valid <= 1'b0;
      found_check <= 1'b0;
      found_wanted <= 1'b0;
    end else begin
      scan_asked <= walk_stop ? '0 : scan_request;
      scan_on <= scan_request != '0 && !walk_stop;
      next_table_last <= next_table;
      wrap_last <= wrap;
      flight_phase <= {flight_phase[1:0], scan_phase};
      found_valid <= scan_landing && entry_valid && !scan_restart;
      found_check <= found_valid && !scan_restart;
      found_wanted <= scan_wanted;
      if (scan_reset) begin
        scan_phase <= jump_phase;
        scan_index <= jump_index;
        scan_flight <= '0;
      end else begin
        scan_flight <= {scan_flight[1:0], scan_issue};
        if (scan_behind) begin
          scan_phase <= scan_phase || !scan_ahead;
          scan_index <= scan_ahead ? scan_target : next_start;
        end else if (scan_issue) begin
          scan_index <= scan_index + 8'd1;
        end
      end
    end
  end

  // The entry found is held while the engine answers whether a waiting frame
  // wants it on its port, and while the answer is used.
  logic clk_found;

  clock_gate_test u_gate_found (.clk(clk), .enable(!rst_n || scan_landing), .test_enable(test_enable), .clk_gated(clk_found));

  always_ff @(posedge clk_found or negedge rst_n) begin
    if (!rst_n) begin
      found_phase <= 1'b0;
      found_table <= 1'b0;
      found_port <= '0;
      found_window <= '0;
      found_start <= '0;
      found_end <= '0;
    end else begin
      found_phase <= flight_phase[2];
      found_table <= read_table;
      found_port <= entry_port;
      found_window <= entry[44:37];
      found_start <= entry[36:19];
      found_end <= entry[18:1];
    end
  end

  // The numbers that the contexts compare are zero while scan is enabled, so
  // that the compares do not toggle with the shift data.
  assign target_window = t_window & {4{{8{!test_enable}}}};
  assign scan_window = found_window & {8{!test_enable}};
  assign scan_port = found_port & {2{!test_enable}};
  assign found_past = !found_phase && ({1'b0, found_end} <= timer_next);

  // Targets
  // A wanted entry replaces the port's target when it starts earlier, and a
  // target ends with its window or when the next cycle's table is swapped.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      t_retire[p] = t_valid[p] && !t_next[p] && ({1'b0, t_end[p]} <= timer_next);
      t_stale[p] = t_valid[p] && t_next[p] && (t_table[p] != next_table);
      t_load[p] = found_check && !scan_restart && found_port == 2'(p) && found_wanted && !found_past
          && (!t_valid[p] || t_retire[p] || t_stale[p] || (t_next[p] && !found_phase)
              || (t_next[p] == found_phase && found_start < t_start[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= '0;
      t_next <= '0;
      t_table <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (walk_stop) begin
          t_valid[p] <= 1'b0;
        end else if (wrap) begin
          t_next[p] <= 1'b0;
          if (!t_next[p] || t_stale[p]) begin
            t_valid[p] <= 1'b0;
          end
        end else if (t_load[p]) begin
          t_valid[p] <= 1'b1;
          t_next[p] <= found_phase;
          t_table[p] <= found_table;
        end else if (t_retire[p] || t_stale[p]) begin
          t_valid[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_target
    logic       clk_target;
    logic [7:0] window;
    logic [17:0] start;
    logic [17:0] stop;

    clock_gate_test u_gate_target (.clk(clk), .enable(!rst_n || (found_check && found_port == 2'(p))), .test_enable(test_enable), .clk_gated(clk_target));

    always_ff @(posedge clk_target or negedge rst_n) begin
      if (!rst_n) begin
        window <= '0;
        start <= '0;
        stop <= '0;
      end else if (t_load[p]) begin
        window <= found_window;
        start <= found_start;
        stop <= found_end;
      end
    end

    assign t_window[p] = window;
    assign t_start[p] = start;
    assign t_end[p] = stop;
  end

  // Reads in flight
  always_comb begin
    walk_waiting = 1'b0;
    table_walked = '0;
    for (int p = 0; p < 4; p++) begin
      if (!walk_complete[p] && !walk_blocked[p]) begin
        walk_waiting = 1'b1;
        table_walked[walk_table[p]] = 1'b1;
      end
    end
  end

  // The first stage loads whenever a walk may issue, and a stage without a
  // read in flight holds a value that nothing uses.
  for (genvar k = 0; k < 3; k++) begin : g_flight
    logic       flight_load;
    logic       table_in;
    logic [7:0] index_in;
    logic       loaded_table;
    logic [7:0] loaded_index;

    if (k == 0) begin : g_issue
      assign flight_load = walk_waiting || scan_on;
      assign table_in = issue_table;
      assign index_in = issue_index;
    end else begin : g_move
      assign flight_load = flight_valid[k - 1];
      assign table_in = flight_table[k - 1];
      assign index_in = flight_index[k - 1];
    end

    clock_gate_test u_gate_flight (.clk(clk), .enable(!rst_n || flight_load), .test_enable(test_enable), .clk_gated(clk_flight[k]));

    always_ff @(posedge clk_flight[k] or negedge rst_n) begin
      if (!rst_n) begin
        loaded_table <= 1'b0;
        loaded_index <= '0;
      end else begin
        loaded_table <= table_in;
        loaded_index <= index_in;
      end
    end

    assign flight_table[k] = loaded_table;
    assign flight_index[k] = loaded_index;
  end

  // Index after the landing entry
  always_ff @(posedge clk_flight[2] or negedge rst_n) begin
    if (!rst_n) begin
      read_following <= 8'd1;
    end else begin
      read_following <= flight_index[1] + 8'd1;
    end
  end

  // Port walks
  // A pass ends at an invalid entry or after entry 255, and a current pass
  // that ends starts the port's pass of the next cycle, which becomes the
  // current one at the wrap. The floor is the start of the last entry the walk
  // has passed, so the port's unread windows start at or after it.
  for (genvar p = 0; p < 4; p++) begin : g_walk
    logic        clk_walk;
    logic        next_cycle;
    logic        complete;
    logic        walked_table;
    logic        full;
    logic [7:0]  index;
    logic [17:0] floor;

    clock_gate_test u_gate_walk (.clk(clk), .enable(!rst_n || walk_stop || wrap_possible || walk_stale[p] || landing), .test_enable(test_enable), .clk_gated(clk_walk));

    always_ff @(posedge clk_walk or negedge rst_n) begin
      if (!rst_n) begin
        next_cycle <= 1'b0;
        complete <= 1'b0;
        walked_table <= 1'b0;
        full <= 1'b0;
        index <= '0;
        floor <= '0;
      end else if (walk_restart[p]) begin
        next_cycle <= 1'b0;
        complete <= 1'b0;
        walked_table <= next_table;
        full <= 1'b0;
        index <= '0;
        floor <= '0;
      end else if (walk_pass_start[p]) begin
        next_cycle <= 1'b1;
        complete <= 1'b0;
        walked_table <= next_table;
        full <= 1'b0;
        index <= '0;
        floor <= '0;
      end else if (pass_end[p]) begin
        complete <= 1'b1;
        full <= 1'b0;
      end else begin
        if (wrap) begin
          next_cycle <= 1'b0;
        end
        if (walk_advance[p]) begin
          full <= 1'b0;
          index <= read_following;
          floor <= entry[36:19];
        end else if (take[p] && entry_valid) begin
          full <= 1'b1;
        end
      end
    end

    assign walk_next_cycle[p] = next_cycle;
    assign walk_complete[p] = complete;
    assign walk_table[p] = walked_table;
    assign walk_full[p] = full;
    assign walk_index[p] = index;
    assign walk_floor[p] = floor;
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
          table_enable[i] <= clearing || (ring_write_go && (!active_table == 1'(i))) || (ring_read_go && (ring_read_table == 1'(i))) || ((walk_issue || scan_issue) && (issue_table == 1'(i)));
        end
      end
    end
  end

  // Write data
  // One register serves both tables, because a ring write goes to the shadow
  // table alone and a clear writes zero to both.
  clock_gate_test u_gate_write_data (.clk(clk), .enable(!rst_n || !bist_hold && (clearing || ring_write_go)), .test_enable(test_enable), .clk_gated(clk_write_data));

  always_ff @(posedge clk_write_data or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= clearing ? '0 : ring_write_data;
    end
  end

  // The walk's issue is late, so a table's address gate opens while any walk
  // on that table can read, and for any waiting ring access.
  for (genvar i = 0; i < 2; i++) begin : g_slice
    clock_gate_test u_gate_slice (.clk(clk), .enable(!rst_n || clearing || ring_pending || table_walked[i] || scan_on), .test_enable(test_enable), .clk_gated(clk_slice[i]));

    logic        write;
    logic [7:0]  address;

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
        end else if ((walk_issue || scan_issue) && (issue_table == 1'(i))) begin
          write <= 1'b0;
          address <= issue_index;
        end
      end
    end

    assign table_write[i] = write;
    assign table_address[i] = address;
    assign table_write_data[i] = write_data;
  end

  // Port slots
  // The slots fill in order and the next cycle's windows follow the current
  // ones, so a retire moves every slot up by one.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      retire[p] = a_valid[p] && !a_next[p] && ({1'b0, a_end[p]} <= timer_next);
      a_taken[p] = retire[p] ? b_valid[p] : a_valid[p];
      b_taken[p] = retire[p] ? c_valid[p] : b_valid[p];
      c_taken[p] = c_valid[p] && !retire[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= '0;
      a_next <= '0;
      b_valid <= '0;
      b_next <= '0;
      c_valid <= '0;
      c_next <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (walk_restart[p]) begin
          a_valid[p] <= 1'b0;
          b_valid[p] <= 1'b0;
          c_valid[p] <= 1'b0;
        end else if (wrap) begin
          // The next cycle's windows move to the front, the rest are dropped
          a_next[p] <= 1'b0;
          b_next[p] <= 1'b0;
          c_next[p] <= 1'b0;
          if (!(a_valid[p] && a_next[p])) begin
            a_valid[p] <= (b_valid[p] && b_next[p]) || (c_valid[p] && c_next[p]);
            b_valid[p] <= b_valid[p] && b_next[p] && c_valid[p];
            c_valid[p] <= 1'b0;
          end
        end else if (walk_stale[p]) begin
          if (a_next[p]) begin
            a_valid[p] <= 1'b0;
            b_valid[p] <= 1'b0;
            c_valid[p] <= 1'b0;
          end else if (b_next[p]) begin
            b_valid[p] <= 1'b0;
            c_valid[p] <= 1'b0;
          end else if (c_next[p]) begin
            c_valid[p] <= 1'b0;
          end
        end else begin
          if (retire[p]) begin
            a_valid[p] <= b_valid[p];
            a_next[p] <= b_next[p];
            b_valid[p] <= c_valid[p];
            b_next[p] <= c_next[p];
            c_valid[p] <= 1'b0;
          end
          if (place[p]) begin
            if (!a_taken[p]) begin
              a_valid[p] <= 1'b1;
              a_next[p] <= walk_next_cycle[p];
            end else if (!b_taken[p]) begin
              b_valid[p] <= 1'b1;
              b_next[p] <= walk_next_cycle[p];
            end else begin
              c_valid[p] <= 1'b1;
              c_next[p] <= walk_next_cycle[p];
            end
          end
        end
      end
    end
  end

  // Slot contents. Slots A and B move up on a wrap or a retire, and every slot
  // takes an entry on a place. The wrap, the retire compare and the place are
  // late, so the gates open on a possible wrap, on a current window in A with
  // a window behind the slot, and on an entry for the port in the read
  // register. A slot with no window behind it empties on a retire, so its
  // contents need no clock then. A restart clears the valid bits alone and
  // leaves the contents to be written again.
  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic        clk_a_slot;
    logic        clk_b_slot;
    logic        clk_c_slot;
    logic [7:0]  window_a;
    logic [17:0] start_a;
    logic [17:0] end_a;
    logic [7:0]  window_b;
    logic [17:0] start_b;
    logic [17:0] end_b;
    logic [7:0]  window_c;
    logic [17:0] start_c;
    logic [17:0] end_c;
    logic [7:0]  index_c;

    assign port_landing[p] = landing && entry_port == 2'(p);

    clock_gate_test u_gate_a_slot (.clk(clk), .enable(!rst_n || wrap_possible || (a_current[p] && b_valid[p]) || port_landing[p]), .test_enable(test_enable), .clk_gated(clk_a_slot));
    clock_gate_test u_gate_b_slot (.clk(clk), .enable(!rst_n || wrap_possible || (a_current[p] && c_valid[p]) || port_landing[p]), .test_enable(test_enable), .clk_gated(clk_b_slot));
    clock_gate_test u_gate_c_slot (.clk(clk), .enable(!rst_n || port_landing[p]), .test_enable(test_enable), .clk_gated(clk_c_slot));

    always_ff @(posedge clk_a_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_a <= '0;
        start_a <= '0;
        end_a <= '0;
      end else if (wrap) begin
        if (!(a_valid[p] && a_next[p])) begin
          if (b_valid[p] && b_next[p]) begin
            window_a <= window_b;
            start_a <= start_b;
            end_a <= end_b;
          end else begin
            window_a <= window_c;
            start_a <= start_c;
            end_a <= end_c;
          end
        end
      end else if (place[p] && !a_taken[p]) begin
        window_a <= entry[44:37];
        start_a <= entry[36:19];
        end_a <= entry[18:1];
      end else if (retire[p] && !walk_stale[p]) begin
        window_a <= window_b;
        start_a <= start_b;
        end_a <= end_b;
      end
    end

    always_ff @(posedge clk_b_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_b <= '0;
        start_b <= '0;
        end_b <= '0;
      end else if (wrap) begin
        if (!(a_valid[p] && a_next[p])) begin
          window_b <= window_c;
          start_b <= start_c;
          end_b <= end_c;
        end
      end else if (place[p] && a_taken[p] && !b_taken[p]) begin
        window_b <= entry[44:37];
        start_b <= entry[36:19];
        end_b <= entry[18:1];
      end else if (retire[p] && !walk_stale[p]) begin
        window_b <= window_c;
        start_b <= start_c;
        end_b <= end_c;
      end
    end

    always_ff @(posedge clk_c_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_c <= '0;
        start_c <= '0;
        end_c <= '0;
        index_c <= '0;
      end else if (place[p] && b_taken[p]) begin
        window_c <= entry[44:37];
        start_c <= entry[36:19];
        end_c <= entry[18:1];
        index_c <= read_index;
      end
    end

    assign a_window[p] = window_a;
    assign a_start[p] = start_a;
    assign a_end[p] = end_a;
    assign b_window[p] = window_b;
    assign c_window[p] = window_c;
    assign c_index[p] = index_c;
  end

  // Window outputs
  // They are registered from the timer value of the cycle before, so a
  // window opens and strobes one cycle after the timer reaches its start.
  // The windows offered as next and the one after it are the first two slots
  // after an open window, the next cycle's included, so that a frame for a
  // window early in the cycle or right behind a short one can be staged in
  // time. A target is offered once it starts within 64 cycles, and it opens
  // on its own compare, since the walks fall behind a run of short windows on
  // several ports. The windows of one port never overlap, so an open target is
  // the port's only open window.
  // A non-IRT frame never starts in an open window, so the gap is held at
  // zero until the window's end and counts from there. A current window in A
  // takes the gap to its start, which holds it at zero from the start to the
  // retire, and the same difference places the timer against that start:
  // start - timer - 1 is negative from the start on and all ones exactly at
  // the start. Each difference adds the inverted timer, which subtracts
  // timer + 1 without the timer's own adder, and has its sign in bit 19. The
  // ports share the cycle end's difference, so that no window compare waits
  // for the cycle end's adder.
  assign cycle_gap = {1'b0, cycle_end} + {2'b11, ~timer};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      a_current[p] = a_valid[p] && !a_next[p];
      gap_target[p] = a_current[p] ? a_start[p] : walk_floor[p];
      gap_next[p] = {2'b00, gap_target[p]} + {2'b11, ~timer};
      a_coming[p] = a_current[p] && !gap_next[p][19];
      a_started[p] = a_current[p] && gap_next[p][19];
      a_starting[p] = a_current[p] && (&gap_next[p]);
      a_offered[p] = a_coming[p] || (a_valid[p] && a_next[p]);
      gap_difference[p] = (!a_current[p] && walk_next_cycle[p]) ? cycle_gap : gap_next[p];
      t_current[p] = t_valid[p] && !t_next[p];
      t_difference[p] = {2'b00, t_start[p]} + {2'b11, ~timer};
      t_lead[p] = t_next[p] ? (cycle_gap + {2'b00, t_start[p]}) : t_difference[p];
      t_started[p] = t_current[p] && t_difference[p][19];
      t_starting[p] = t_current[p] && (&t_difference[p]);
      t_open[p] = t_started[p] && (timer < t_end[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= '0;
      open_number <= '0;
      window_strobe <= '0;
      next_number <= '0;
      next_valid <= '0;
      next2_number <= '0;
      next2_valid <= '0;
      gap_cycles <= '0;
      target_valid <= '0;
      target_soon <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        window_open[p] <= (a_started[p] && (timer < a_end[p])) || t_open[p];
        open_number[p] <= t_open[p] ? t_window[p] : a_window[p];
        window_strobe[p] <= a_starting[p] || t_starting[p];
        target_valid[p] <= t_valid[p] && !t_stale[p];
        target_soon[p] <= t_valid[p] && !t_stale[p] && (t_lead[p][19] || t_lead[p][18:6] == '0);
        next_valid[p] <= a_offered[p] || b_valid[p];
        next_number[p] <= a_offered[p] ? a_window[p] : b_window[p];
        next2_valid[p] <= a_offered[p] ? b_valid[p] : c_valid[p];
        next2_number[p] <= a_offered[p] ? b_window[p] : c_window[p];
        if (gap_difference[p][19] || t_open[p]) begin
          gap_cycles[p] <= '0;
        end else if (gap_difference[p][18]) begin
          gap_cycles[p] <= '1;
        end else begin
          gap_cycles[p] <= gap_difference[p][17:0];
        end
      end
    end
  end

  assign open_window = open_number & {4{{8{!test_enable}}}};
  assign next_window = next_number & {4{{8{!test_enable}}}};
  assign next2_window = next2_number & {4{{8{!test_enable}}}};

endmodule
