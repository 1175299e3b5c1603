`timescale 1ns/1ps

// Chip-level testbench of Morioka-IRT. It drives only the pins, predicts every frame with the
// reference model, and checks each frame on each transmit pin and the statistics read through the ring.
module morioka_irt_tb;
  import irt_model::*;

  // Expectation state of a frame on one egress port
  localparam int EXPECT_NONE    = 0;
  localparam int EXPECT_PENDING = 1;
  localparam int EXPECT_SEEN    = 2;
  localparam int EXPECT_GONE    = 3;

  localparam int FCS_GOOD = 0;
  localparam int FCS_BAD  = 1;
  localparam int FCS_ANY  = 2;

  localparam int TAKEN_NO    = 0;
  localparam int TAKEN_YES   = 1;
  localparam int TAKEN_MAYBE = 2;

  localparam int PORT_READY     = 0;
  localparam int PORT_NOT_READY = 1;
  localparam int PORT_UNSURE    = 2;

  localparam real RMII_NS = 20.0;
  localparam real RING_NS = 100.0;

  // The interface fixes no delay from the transmit FIFO to tx_en; we allow five RMII clocks
  // for the FIFO crossing and the start of the preamble.
  localparam real FIFO_ALLOWANCE_NS = 100.0;

  // A port counts as idle at a window start when its last frame and gap ended this long before
  localparam real IDLE_MARGIN_NS = 1160.0;

  // Frames whose arrivals are closer than this are not ordered by the bench
  localparam real ORDER_MARGIN_NS = 300.0;

  // The interface gives no delay from an SFD at the pin to the core's cycle number for it. A sync
  // frame's residence puts it near 130 ns; a redundant copy is kept 600 ns clear of a cycle start.
  localparam real SFD_LATENCY_NS = 600.0;

  // Time for a ring write to take effect in the core after its last edge
  localparam real EVENT_MARGIN_NS = 400.0;

  // BIST takes 5,130 cycles and the clear after it about 260; we allow 250 more before the
  // ring must answer again
  localparam int BIST_CYCLES = 5130;
  localparam int BIST_CLEAR_CYCLES = 260;
  localparam int BIST_READY_MARGIN = 250;

  // The interface leaves the cut point of a giant frame open below byte 1,536; we accept
  // a cut up to one word and the FCS earlier.
  localparam int GIANT_CUT_MIN = MAX_FRAME - 4 - 8;

  // Pins
  logic       clk_core = 0;
  logic       clk_rmii = 0;
  logic       clk_ring = 0;
  logic       rst_n = 0;
  logic [1:0] rxd [4];
  logic       crs_dv [4];
  logic       rx_er [4];
  wire  [1:0] txd [4];
  wire        tx_en [4];
  logic       ring_in = 0;
  logic       ring_frame = 0;
  wire        ring_out;
  logic       cycle_start_in = 0;
  wire        sync_out;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  morioka_irt dut (
    .clk_core       (clk_core),
    .clk_rmii       (clk_rmii),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .port1_rxd      (rxd[0]),
    .port1_crs_dv   (crs_dv[0]),
    .port1_rx_er    (rx_er[0]),
    .port1_txd      (txd[0]),
    .port1_tx_en    (tx_en[0]),
    .port2_rxd      (rxd[1]),
    .port2_crs_dv   (crs_dv[1]),
    .port2_rx_er    (rx_er[1]),
    .port2_txd      (txd[1]),
    .port2_tx_en    (tx_en[1]),
    .port3_rxd      (rxd[2]),
    .port3_crs_dv   (crs_dv[2]),
    .port3_rx_er    (rx_er[2]),
    .port3_txd      (txd[2]),
    .port3_tx_en    (tx_en[2]),
    .port4_rxd      (rxd[3]),
    .port4_crs_dv   (crs_dv[3]),
    .port4_rx_er    (rx_er[3]),
    .port4_txd      (txd[3]),
    .port4_tx_en    (tx_en[3]),
    .ring_in        (ring_in),
    .ring_frame     (ring_frame),
    .ring_out       (ring_out),
    .cycle_start_in (cycle_start_in),
    .sync_out       (sync_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A frame offered on a receive port, with what the bench expects of it on each egress port
  class sent_frame;
    int          serial;
    int          rx_port;
    byte_queue_t data;
    byte_queue_t wire_bytes;
    int          rx_er_dibit;
    bit          bad;
    bit [3:0]    cut_through;
    int          taken;
    bit          aborted;
    bit          abort_unsure;
    realtime     abort_time;
    realtime     t_earliest;
    realtime     t_start;
    realtime     t_sfd;
    realtime     t_header;
    realtime     t_end;
    bit          header_seen;
    bit          ended;
    decision_t   decision;
    bit          decided;
    bit          held;
    bit          duplicate;
    bit [3:0]    appeared;
    int          admitted;
    int          state [4];
    int          fcs_expect [4];
    bit          required [4];
    bit          tx_seen_bad [4];
    realtime     deadline [4];
    realtime     t_tx [4];
    realtime     t_gap_end [4];
    int          byte_time;
    bit [31:0]   added [4];
    bit          timeout_expected [4];

    function new();
      serial = 0;
      rx_port = 0;
      rx_er_dibit = -1;
      byte_time = 0;
      bad = 0;
      cut_through = 0;
      taken = TAKEN_NO;
      aborted = 0;
      abort_unsure = 0;
      abort_time = 0;
      t_earliest = 0;
      t_start = 0;
      t_sfd = 0;
      t_header = 0;
      t_end = 0;
      header_seen = 0;
      ended = 0;
      decided = 0;
      held = 0;
      duplicate = 0;
      appeared = 0;
      admitted = TAKEN_NO;
      for (int q = 0; q < 4; q++) begin
        state[q] = EXPECT_NONE;
        fcs_expect[q] = FCS_GOOD;
        required[q] = 0;
        tx_seen_bad[q] = 0;
        deadline[q] = 1.0e15;
        t_tx[q] = 0;
        t_gap_end[q] = 0;
        added[q] = 0;
        timeout_expected[q] = 0;
      end
    endfunction

    function bit [1:0] dibit(int index);
      byte unsigned value;
      if (index < 31)
        return 2'b01;
      if (index == 31)
        return 2'b11;
      value = wire_bytes[(index - 32) / 4];
      return value[2 * ((index - 32) % 4) +: 2];
    endfunction

    function int dibits();
      return 32 + 4 * wire_bytes.size();
    endfunction
  endclass

  // One IRT cycle as the bench predicts it
  class cycle_record;
    realtime    start;
    int         length;
    int         number;
    phase_table table_used;
  endclass

  // Run settings
  string   test_name;
  real     period_ns;
  int      failures;
  int      threads;
  int      share;
  int      serial_next;

  // Model and tables as loaded
  switch_model model;
  phase_table  active_table;
  phase_table  shadow_table;

  // Frames
  sent_frame all_frames [$];
  sent_frame by_serial [int];
  sent_frame pending [4][$];
  sent_frame rx_queue [4][$];
  sent_frame rx_current [4];
  sent_frame held_frames [$];
  sent_frame nonirt_held [$];
  int        rx_index [4];
  realtime   rx_last_end [4];
  int        rx_queued;
  int        rx_started;
  int        port_state [4];
  bit        port_reset_held [4];

  // Transmit monitors
  bit          tx_active [4];
  int          tx_serial [4];
  bit [1:0]    tx_dibits [4][$];
  realtime     tx_start_time [4];
  realtime     tx_last_end [4];
  bit          tx_gap_exempt [4];
  realtime     cut_from [4];
  realtime     cut_until [4];
  int          tx_frames [4];
  int          tx_cut_frames [4];

  // Bench counts since the last chip reset, as ranges where the outcome may go either way
  int rx_frames_min [4];
  int rx_frames_max [4];
  int rx_errors_min [4];
  int rx_errors_max [4];
  int duplicates_min;
  int duplicates_max;
  int nonirt_drops_min;
  int nonirt_drops_max;
  int timeout_drops_min;
  int timeout_drops_max;
  int decisions_min;
  int decisions_max;
  int pulses_ignored;

  // Window figures measured at the pins
  real pin_latency_max;
  int  pin_latency_frames;
  real decision_spread_max;

  // IRT cycle tracking
  cycle_record cycles [$];
  bit          tracking;
  realtime     next_start;
  int          cycle_length;
  int          cycle_tolerance;
  int          cycle_number;
  bit          swap_armed;
  realtime     swap_armed_at;
  int          sync_rises;
  real         sync_width_min;
  bit          sync_width_paused;
  int          sync_pauses;
  int          sync_matched;
  realtime     sync_delay;
  bit          sync_delay_known;
  bit          pulse_realigned;
  int          time_increment;
  realtime     sync_rise_times [$];
  real         nonirt_margin_min;
  int          nonirt_margin_frames;

  // Ring master
  bit          ring_expect_valid;
  int          ring_last_status;
  realtime     ring_last_read_end;
  bit [47:0]   ring_expect_command;
  int          ring_expect_status;
  realtime     ring_last_end;
  bit [31:0]   table_address_cache;
  bit [31:0]   table_low_cache;
  bit          table_cache_valid;

  bit          monitors_on;
  bit          x_check_on;
  bit          engine_reset_held;
  realtime     engine_reset_at;
  realtime     ring_edge_time;
  bit          traffic_on;

  typedef class bench;

  // Clocks. They are driven here rather than in a class, because Verilator does not wake
  // processes on gated clocks derived from a clock that a class method drives.
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #3.1;
    forever begin
      #(RMII_NS / 2.0);
      clk_rmii = ~clk_rmii;
    end
  end

  initial begin
    wait (clocks_on);
    #11.3;
    forever begin
      #(RING_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // Ring command queue
  bit [47:0] ring_queue_command [$];
  int        ring_queue_edges [$];
  int        ring_queue_status [$];
  int        ring_posted;
  bit        ring_trace;
  bit        tx_trace;
  int        ring_shifted;
  bit [47:0] ring_response [int];
  realtime   ring_end_time [int];

  // Pins are written only here, outside the bench class: Verilator does not re-evaluate
  // continuous assignments, the pads' among them, on a value that a class method writes.
  bit      reset_request = 0;
  realtime reset_width = 300.0;
  bit      pulse_request = 0;
  int      pulse_width = 6;
  bit      pulse_tracked = 1;

  initial begin
    forever begin
      wait (reset_request);
      rst_n = 0;
      #(reset_width);
      rst_n = 1;
      reset_request = 0;
    end
  end

  // cycle_start_in rises between two clock edges for six core cycles; the chip realigns 3 to
  // 4 cycles after the rising edge, which the bench takes as 3.5, at a clock edge
  initial begin
    forever begin
      wait (pulse_request);
      @(posedge clk_core);
      #(period_ns / 2.0);
      cycle_start_in = 1;
      bench::pulse_rose(pulse_tracked);
      #(3.5 * period_ns);
      bench::pulse_realigns(pulse_tracked);
      #((pulse_width - 3.5) * period_ns);
      cycle_start_in = 0;
      pulse_request = 0;
    end
  end

  // Ring inputs change 20 ns after the rising edge, and ring_out is sampled 10 ns before the
  // edge at which the chip samples the same command bit. The gap of eight edges with
  // ring_frame low comes before each command, so that a command completes at its last edge.
  task automatic ring_shift(input bit [47:0] command, input int edges, output bit [47:0] response);
    response = 0;
    if ($realtime < ring_last_end + 8.0 * RING_NS + 20.0)
      #(ring_last_end + 8.0 * RING_NS + 20.0 - $realtime);
    else if ($realtime != ring_edge_time + 20.0) begin
      @(posedge clk_ring);
      #20;
    end
    for (int k = 0; k < edges; k++) begin
      ring_frame = 1;
      ring_in = k < 48 ? command[47 - k] : 1'b0;
      #(RING_NS - 30.0);
      if (k < 48)
        response[47 - k] = ring_out;
      @(posedge clk_ring);
      ring_last_end = $realtime;
      #20;
    end
    ring_frame = 0;
    ring_in = 0;
  endtask

  // Ring shifter
  initial begin
    wait (clocks_on);
    forever begin
      bit [47:0] command;
      bit [47:0] response;
      int edges;
      wait (ring_posted != ring_shifted);
      command = ring_queue_command.pop_front();
      edges = ring_queue_edges.pop_front();
      ring_shift(command, edges, response);
      ring_end_time[ring_shifted] = ring_last_end;
      if (ring_trace)
        bench::note($sformatf("ring %0d: command %012h over %0d edges, previous answered %012h", ring_shifted, command,
                              edges, response));
      // a short command brings out only part of the previous response
      if (edges >= 48)
        bench::ring_check(response);
      if (ring_shifted > 0)
        ring_response[ring_shifted - 1] = response;
      ring_expect_valid = 1;
      ring_expect_command = command;
      ring_expect_status = ring_queue_status.pop_front();
      ring_shifted++;
    end
  end

  // RMII source for all four ports: inputs change 5 ns after each rising edge of clk_rmii
  initial begin
    wait (clocks_on);
    forever begin
      bit active;
      active = 0;
      for (int p = 0; p < 4; p++)
        if (rx_current[p] != null || crs_dv[p] !== 1'b0)
          active = 1;
      if (!active && rx_queued == rx_started) begin
        wait (rx_queued != rx_started);
        @(posedge clk_rmii);
      end else begin
        @(posedge clk_rmii);
      end
      #5;
      for (int p = 0; p < 4; p++) begin
        sent_frame frame;
        realtime sample;
        sample = $realtime + RMII_NS - 5.0;
        if (rx_current[p] == null) begin
          crs_dv[p] = 0;
          rxd[p] = 2'b00;
          rx_er[p] = 0;
          // at least 48 dibits with crs_dv low between frames
          if (rx_queue[p].size() == 0 || $realtime < rx_last_end[p] + 48.5 * RMII_NS ||
              $realtime < rx_queue[p][0].t_earliest)
            continue;
          rx_current[p] = rx_queue[p].pop_front();
          rx_started++;
          rx_index[p] = 0;
          bench::on_rx_start(rx_current[p], sample);
        end
        frame = rx_current[p];
        crs_dv[p] = 1;
        rxd[p] = frame.dibit(rx_index[p]);
        rx_er[p] = rx_index[p] == frame.rx_er_dibit;
        if (rx_index[p] == 31)
          frame.t_sfd = sample;
        if (frame.wire_bytes.size() >= 20 && rx_index[p] == 31 + 4 * bench::header_bytes_of(frame))
          bench::on_rx_header(frame, sample);
        rx_index[p]++;
        if (rx_index[p] == frame.dibits()) begin
          bench::on_rx_end(frame, sample);
          rx_current[p] = null;
          rx_last_end[p] = $realtime;
        end
      end
    end
  end

  // Everything the bench does lives in static methods, which the simulators keep out of line
  class bench;

  // Failures

  static function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  static function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  static function automatic int to_cycles(realtime duration);
    return int'(duration / period_ns);
  endfunction

  // Ring master. Commands are queued by functions and shifted by one module process, which
  // checks each response when the next command brings it out.


  static function automatic int ring_post(bit write, bit [14:0] address, bit [31:0] data, int expect_status = STATUS_DONE,
                                   int edges = 48);
    ring_queue_command.push_back({write, address, data});
    ring_queue_edges.push_back(edges);
    ring_queue_status.push_back(edges == 48 ? expect_status : STATUS_FRAMING);
    ring_posted++;
    return ring_posted - 1;
  endfunction


  static task automatic ring_edges();
    forever begin
      @(posedge clk_ring);
      ring_edge_time = $realtime;
    end
  endtask

  static function automatic void ring_check(bit [47:0] response);
    int status;
    bit [14:0] address;
    bit [31:0] data;
    if (!ring_expect_valid)
      return;
    status = response[47:46];
    address = ring_expect_command[46:32];
    data = ring_expect_command[31:0];
    if (ring_expect_status >= 0 && status != ring_expect_status) begin
      fail($sformatf("ring %s 0x%04h answered status %0d, expected %0d", ring_expect_command[47] ? "write" : "read",
                     address, status, ring_expect_status));
      return;
    end
    if (ring_expect_status == -2 && status != STATUS_DONE && status != STATUS_BUSY)
      fail($sformatf("ring access 0x%04h answered status %0d, expected done or busy", address, status));
    if (status != STATUS_FRAMING && response[45:32] != address[13:0])
      fail($sformatf("ring response carries address 0x%04h for command 0x%04h", response[45:32], address));
    if (status == STATUS_DONE && ring_expect_command[47] && response[31:0] != data &&
        response[31:0] != (data & register_mask(address)))
      fail($sformatf("ring write 0x%04h answered data 0x%08h, written 0x%08h", address, response[31:0], data));
    if (status == STATUS_DONE && !ring_expect_command[47] && address == REG_ID && response[31:0] != CHIP_ID)
      fail($sformatf("ID read 0x%08h", response[31:0]));
  endfunction


  // Waits until every queued command has been shifted
  static task automatic ring_wait();
    wait (ring_posted == ring_shifted);
  endtask

  static function automatic void ring_write(bit [14:0] address, bit [31:0] data, int expect_status = STATUS_DONE);
    void'(ring_post(1, address, data, expect_status));
  endfunction

  // Reads a register; a read of ID behind it brings out the response
  static task automatic ring_read(input bit [14:0] address, output bit [31:0] data, input int expect_status = STATUS_DONE);
    int sequence_number;
    sequence_number = ring_post(0, address, 0, expect_status);
    void'(ring_post(0, REG_ID, 0, -1));
    ring_wait();
    data = ring_response[sequence_number][31:0];
    ring_last_status = ring_response[sequence_number][47:46];
    ring_last_read_end = ring_end_time[sequence_number];
  endtask

  // Reads a list of registers back to back
  static task automatic ring_read_list(input bit [14:0] addresses [$], output bit [31:0] values [$]);
    int first;
    first = ring_posted;
    foreach (addresses[i])
      void'(ring_post(0, addresses[i], 0));
    void'(ring_post(0, REG_ID, 0, -1));
    ring_wait();
    values.delete();
    foreach (addresses[i])
      values.push_back(ring_response[first + i][31:0]);
  endtask

  static task automatic wait_ready();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(REG_STATUS, status, -2);
      tries++;
      if (tries > 20) begin
        fail("chip never became ready");
        return;
      end
    end while (ring_last_status != STATUS_DONE || status[STATUS_READY] !== 1'b1);
  endtask

  // Table access

  static function automatic void table_select(int table_id, int index);
    bit [31:0] address;
    address = {22'h0, 2'(table_id), 8'(index)};
    if (!table_cache_valid || table_address_cache != address)
      ring_write(REG_TABLE_ADDR, address);
    table_address_cache = address;
  endfunction

  static function automatic void table_write(int table_id, int index, bit [63:0] value, int expect_status = STATUS_DONE);
    table_select(table_id, index);
    if (!table_cache_valid || table_low_cache != value[31:0])
      ring_write(REG_TABLE_DATA_LO, value[31:0]);
    table_low_cache = value[31:0];
    table_cache_valid = 1;
    ring_write(REG_TABLE_DATA_HI, value[63:32]);
    ring_write(REG_TABLE_CMD, 1, expect_status);
  endfunction

  static task automatic table_read(input int table_id, input int index, output bit [63:0] value);
    int first;
    table_select(table_id, index);
    ring_write(REG_TABLE_CMD, 2);
    first = ring_post(0, REG_TABLE_DATA_LO, 0);
    void'(ring_post(0, REG_TABLE_DATA_HI, 0));
    void'(ring_post(0, REG_ID, 0, -1));
    ring_wait();
    value = {ring_response[first + 1][31:0], ring_response[first][31:0]};
    table_low_cache = value[31:0];
  endtask

  static function automatic void load_frame_entry(int index, bit [15:0] frame_id, bit [3:0] egress, bit [7:0] window,
                                           int frame_class = CLASS_IRT, bit redundant = 0);
    frame_entry_t entry;
    entry = '0;
    entry.valid = 1;
    entry.frame_id = frame_id;
    entry.egress = egress;
    entry.window = window;
    entry.frame_class = 2'(frame_class);
    entry.redundant = redundant;
    table_write(TABLE_FRAME_ID, index, 64'(entry));
    model.write_entry(index, entry);
  endfunction

  // Writes the shadow phase table; a refused write leaves the bench's copy alone
  static function automatic void load_phase_entry(int index, int port, bit [7:0] window, int start, int stop,
                                           int expect_status = STATUS_DONE);
    phase_entry_t entry;
    entry = '0;
    entry.valid = 1;
    entry.port = 2'(port);
    entry.window = window;
    entry.start = 18'(start);
    entry.stop = 18'(stop);
    table_write(TABLE_PHASE_SHADOW, index, 64'(entry), expect_status);
    if (expect_status == STATUS_DONE) begin
      shadow_table = shadow_table.copy();
      shadow_table.entry[index] = entry;
    end
  endfunction

  static function automatic void set_default_egress(bit [15:0] masks);
    ring_write(REG_DEFAULT_EGRESS, masks);
    model.default_egress = masks;
  endfunction

  // Arms the swap and waits until it has happened at the next cycle start
  static task automatic swap_tables();
    ring_write(REG_SWAP, 1);
    ring_wait();
    swap_armed = 1;
    swap_armed_at = ring_last_end + EVENT_MARGIN_NS;
    wait (!swap_armed);
    repeat (10) @(posedge clk_core);
  endtask

  // IRT cycle tracking. The bench predicts every cycle start from its own pulses on
  // cycle_start_in and the cycle length, and holds sync_out and the windows to that.

  static function automatic void start_cycle(realtime now);
    cycle_record record;
    if (cycles.size() > 0 && sync_matched < cycles[$].number && now - cycles[$].start > 4 * period_ns)
      fail($sformatf("no sync_out pulse for cycle %0d", cycles[$].number));
    if (swap_armed && swap_armed_at < now) begin
      phase_table old_table;
      old_table = active_table;
      active_table = shadow_table;
      shadow_table = old_table;
      swap_armed = 0;
    end
    cycle_number = (cycle_number + 1) & 16'hFFFF;
    record = new();
    record.start = now;
    record.length = cycle_length;
    record.number = cycle_number;
    record.table_used = active_table;
    cycles.push_back(record);
    if (cycles.size() > 64)
      void'(cycles.pop_front());
    next_start = now + cycle_length * period_ns;
  endfunction

  static function automatic void apply_pulse(realtime now);
    int timer;
    timer = int'((now - cycles[$].start) / period_ns);
    if (timer == 0)
      return;
    if (timer >= cycle_length - cycle_tolerance) begin
      cycles[$].length = timer;
      start_cycle(now);
      pulse_realigned = 1;
    end else if (timer <= cycle_tolerance) begin
      cycles[$].length = cycle_length + timer;
      next_start = next_start + timer * period_ns;
      pulse_realigned = 1;
    end else begin
      pulses_ignored++;
    end
  endfunction

  // Starts each predicted cycle on time, waking at least every microsecond, since a
  // pulse or a reset can move the next start
  static task automatic cycle_tracker();
    forever begin
      realtime delay;
      if (!tracking)
        wait (tracking);
      delay = next_start - $realtime;
      if (delay > 1000.0)
        delay = 1000.0;
      if (delay > 0.0)
        #(delay);
      if (tracking && $realtime >= next_start - period_ns / 4.0)
        start_cycle(next_start);
    end
  endtask

  // sync_out: one pulse of ten core cycles at each cycle start, at a fixed delay. The rise
  // can come at the very edge of the predicted start, so it is matched to the current or
  // the coming start.
  static function automatic void match_sync(realtime rise);
    realtime delay;
    realtime coming;
    realtime slack;
    slack = pulse_realigned ? 1.5 * period_ns : 0.5 * period_ns;
    coming = rise - next_start - (sync_delay_known ? sync_delay : 0.0);
    if (coming > -slack && coming < slack && (coming < -0.5 * period_ns || !sync_delay_known || coming > 0.5 * period_ns ||
        sync_matched == cycles[$].number)) begin
      if (coming < -0.5 * period_ns || coming > 0.5 * period_ns)
        realigned(coming);
      start_cycle(next_start + coming);
    end
    delay = rise - cycles[$].start;
    if (sync_matched == cycles[$].number) begin
      fail($sformatf("sync_out rose %0.1f ns after the start of cycle %0d, which had its pulse", delay, cycles[$].number));
      return;
    end
    if (!sync_delay_known) begin
      if (delay < -0.5 * period_ns || delay > 3.5 * period_ns)
        fail($sformatf("sync_out rose %0.1f ns after the predicted start of cycle %0d", delay, cycles[$].number));
      sync_delay = delay;
      sync_delay_known = 1;
    end else if (delay - sync_delay > -slack && delay - sync_delay < slack) begin
      if (delay - sync_delay < -0.5 * period_ns || delay - sync_delay > 0.5 * period_ns) begin
        realigned(delay - sync_delay);
        cycles[$].start = cycles[$].start + delay - sync_delay;
        next_start = next_start + delay - sync_delay;
      end
    end else begin
      fail($sformatf("sync_out rose %0.1f ns after the predicted start of cycle %0d, expected %0.1f", delay,
                     cycles[$].number, sync_delay));
    end
    pulse_realigned = 0;
    sync_matched = cycles[$].number;
  endfunction

  // The pulse's realignment point is known to a cycle only; we follow the chip's
  static function automatic void realigned(realtime offset);
    note($sformatf("realignment after the pulse lands %0.1f cycles from the bench's estimate", offset / period_ns));
  endfunction

  // A pulse is not judged if a pause began before its end or lasts to it
  static task automatic sync_monitor();
    forever begin
      realtime rise;
      real width;
      int pauses;
      @(posedge sync_out);
      rise = $realtime;
      pauses = sync_pauses;
      if (monitors_on && rst_n) begin
        sync_rises++;
        sync_rise_times.push_back(rise);
        if (sync_rise_times.size() > 16)
          void'(sync_rise_times.pop_front());
        if (tracking && cycles.size() == 0 && rise >= next_start - period_ns / 2.0)
          start_cycle(next_start);
        if (tracking && cycles.size() > 0)
          match_sync(rise);
        @(negedge sync_out);
        width = ($realtime - rise) / period_ns;
        if (!sync_width_paused && pauses == sync_pauses) begin
          if (width < sync_width_min)
            sync_width_min = width;
          if (width < 9.5 || width > 10.5)
            fail($sformatf("sync_out high for %0.1f core cycles", width));
        end
      end
    end
  endtask

  // Asks for a pulse on cycle_start_in and waits for its end
  static task automatic cycle_pulse(int width = 6, bit tracked = 1);
    pulse_width = width;
    pulse_tracked = tracked;
    pulse_request = 1;
    wait (!pulse_request);
  endtask

  // The alignment pulse fixes the first predicted cycle start
  static function automatic void pulse_rose(bit tracked);
    if (!tracked) begin
      next_start = $realtime + 3.5 * period_ns;
      tracking = 1;
    end
  endfunction

  // A cycle due at the same edge starts before the pulse acts
  static function automatic void pulse_realigns(bit tracked);
    if (tracked && tracking) begin
      if ($realtime >= next_start - period_ns / 4.0)
        start_cycle(next_start);
      apply_pulse($realtime);
    end
  endfunction

  // Time at which the chip's timer reaches a value in the current cycle or a later one
  static function automatic realtime timer_time(int cycles_ahead, int timer);
    if (cycles_ahead == 0)
      return cycles[$].start + timer * period_ns;
    return next_start + (real'(cycles_ahead - 1) * cycle_length + timer) * period_ns;
  endfunction

  static function automatic int timer_now();
    return int'(($realtime - cycles[$].start) / period_ns);
  endfunction

  static task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Pulses cycle_start_in so that the chip sees it at a timer value of the current or a later cycle
  static task automatic pulse_at_timer(int cycles_ahead, int timer, int width = 6);
    wait_until(timer_time(cycles_ahead, timer) - 4.5 * period_ns);
    cycle_pulse(width);
  endtask

  // Finds the timer's phase from sync_out, then aligns it with an early pulse
  static task automatic align_cycles(int length, int tolerance);
    int rises;
    realtime first_rise;
    cycle_length = length;
    rises = sync_rises;
    wait (sync_rises != rises);
    first_rise = $realtime;
    wait_until(first_rise + (length - 100 - 6) * period_ns);
    cycle_number = sync_rises & 16'hFFFF;
    tracking = 0;
    cycles.delete();
    sync_matched = cycle_number;
    sync_delay_known = 0;
    cycle_pulse(6, 0);
    wait (cycles.size() > 0);
    repeat (20) @(posedge clk_core);
    cycle_tolerance = tolerance;
    ring_write(REG_CYCLE_TOLERANCE, tolerance);
  endtask

  // CYCLE_NUMBER as read at the end of a command; close to a cycle start either number will do
  static function automatic void check_cycle_number(bit [31:0] value, realtime when, string context_name);
    int expected;
    expected = cycle_number_at(when);
    if (value[15:0] == 16'(expected))
      return;
    if (value[15:0] == 16'(expected - 1) && when - cycles[$].start < 400.0 && cycle_number_at(when - 400.0) != expected)
      return;
    fail($sformatf("CYCLE_NUMBER %0d %s, the bench counted %0d cycle starts", value[15:0], context_name, expected));
  endfunction

  // Cycle number the bench predicts at a time; a read executes at the end of its command
  static function automatic int cycle_number_at(realtime when);
    for (int c = cycles.size() - 1; c >= 0; c--)
      if (cycles[c].start <= when)
        return cycles[c].number;
    return -1;
  endfunction

  static function automatic int current_cycle_number();
    if (cycles.size() == 0)
      return 0;
    return cycles[$].number;
  endfunction

  // Window occurrence of a port and window ID whose open interval holds a FIFO write
  // that could have led to tx_en rising at t_tx
  static function automatic bit find_window(int port, bit [7:0] window, realtime t_tx, output realtime window_start,
                                     output realtime window_end);
    realtime tolerance;
    tolerance = 2.0 * period_ns;
    window_start = 0;
    window_end = 0;
    for (int c = cycles.size() - 1; c >= 0 && c >= cycles.size() - 6; c--) begin
      if (cycles[c].start > t_tx + tolerance)
        continue;
      for (int i = 0; i < 256; i++) begin
        phase_entry_t entry;
        int stop;
        entry = cycles[c].table_used.entry[i];
        if (!entry.valid)
          break;
        if (entry.port != port || entry.window != window || entry.start >= cycles[c].length)
          continue;
        stop = entry.stop < cycles[c].length ? int'(entry.stop) : cycles[c].length;
        window_start = cycles[c].start + entry.start * period_ns;
        window_end = cycles[c].start + stop * period_ns;
        if (t_tx >= window_start - tolerance && t_tx - FIFO_ALLOWANCE_NS <= window_end + tolerance)
          return 1;
      end
    end
    return 0;
  endfunction

  // Whether one window of a port is open over the whole of an interval
  static function automatic bit window_open_over(int port, realtime from, realtime to);
    for (int c = cycles.size() - 1; c >= 0 && c >= cycles.size() - 6; c--) begin
      for (int i = 0; i < 256; i++) begin
        phase_entry_t entry;
        int stop;
        entry = cycles[c].table_used.entry[i];
        if (!entry.valid)
          break;
        if (entry.port != port || entry.start >= cycles[c].length)
          continue;
        stop = entry.stop < cycles[c].length ? int'(entry.stop) : cycles[c].length;
        if (cycles[c].start + entry.start * period_ns < from && cycles[c].start + stop * period_ns > to)
          return 1;
      end
    end
    return 0;
  endfunction

  // Whether an interval on a port holds a window start or a cycle start
  static function automatic bit crosses_window(int port, realtime from, realtime to, output realtime where);
    realtime tolerance;
    tolerance = 2.0 * period_ns;
    where = 0;
    for (int c = cycles.size() - 1; c >= 0 && c >= cycles.size() - 6; c--) begin
      realtime start;
      start = cycles[c].start;
      if (start > from + tolerance && start < to - tolerance) begin
        where = start;
        return 1;
      end
      for (int i = 0; i < 256; i++) begin
        phase_entry_t entry;
        entry = cycles[c].table_used.entry[i];
        if (!entry.valid)
          break;
        if (entry.port != port || entry.start >= cycles[c].length)
          continue;
        start = cycles[c].start + entry.start * period_ns;
        if (start > from + tolerance && start < to - tolerance) begin
          where = start;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Frames

  static function automatic sent_frame make_frame(int port, int length, bit [15:0] ethertype, bit [15:0] frame_id = 0,
                                           bit vlan = 0, bit [31:0] delay = 0);
    sent_frame frame;
    frame = new();
    frame.serial = serial_next;
    serial_next++;
    frame.rx_port = port;
    build_frame(frame.data, frame.serial, length - 4, vlan, ethertype, frame_id, delay);
    frame.wire_bytes = frame.data;
    append_fcs(frame.wire_bytes);
    frame.bad = length < MIN_FRAME || length > MAX_FRAME;
    return frame;
  endfunction

  static function automatic void corrupt_fcs(sent_frame frame);
    frame.wire_bytes[frame.wire_bytes.size() - 1] = frame.wire_bytes[frame.wire_bytes.size() - 1] ^ 8'h40;
    frame.bad = 1;
  endfunction

  static function automatic void set_rx_error(sent_frame frame, int byte_index);
    frame.rx_er_dibit = 32 + 4 * byte_index + 1;
    frame.bad = 1;
  endfunction

  // Queues a frame whose SFD the chip should sample at about the given time
  static function automatic void send_at(sent_frame frame, realtime sfd_time);
    frame.t_earliest = sfd_time - 31.0 * RMII_NS - 15.0 - 19.0;
    rx_queue[frame.rx_port].push_back(frame);
    rx_queued++;
    all_frames.push_back(frame);
    by_serial[frame.serial] = frame;
  endfunction

  static task automatic wait_rx_idle(int port);
    while (rx_queue[port].size() > 0 || rx_current[port] != null)
      @(posedge clk_rmii);
  endtask

  // Expectations

  static function automatic void expect_on(sent_frame frame, int port, bit nonirt);
    frame.state[port] = EXPECT_PENDING;
    frame.fcs_expect[port] = FCS_GOOD;
    frame.required[port] = frame.taken == TAKEN_YES && frame.admitted != TAKEN_MAYBE;
    if (frame.bad || frame.aborted) begin
      frame.fcs_expect[port] = FCS_BAD;
      frame.required[port] = frame.cut_through[port] && frame.taken == TAKEN_YES;
    end
    if (!nonirt && !active_table.has_window(port, frame.decision.window) &&
        !(swap_armed && shadow_table.has_window(port, frame.decision.window))) begin
      frame.required[port] = 0;
      frame.timeout_expected[port] = 1;
    end
    if (nonirt)
      frame.byte_time = model.byte_time;
    if (nonirt && model.nonirt_need(frame.data.size()) > largest_gap(port)) begin
      frame.required[port] = 0;
      frame.timeout_expected[port] = 1;
    end
    pending[port].push_back(frame);
  endfunction

  // The longest time outside a port's windows, from a window end or the cycle start to the next
  // window start or the cycle end. A window that never opens ends at its start.
  static function automatic int largest_gap(int port);
    int previous;
    int largest;
    previous = 0;
    largest = 0;
    for (int i = 0; i < 256; i++) begin
      phase_entry_t entry;
      entry = active_table.entry[i];
      if (!entry.valid)
        break;
      if (entry.port != port || entry.start >= cycle_length)
        continue;
      if (int'(entry.start) - previous > largest)
        largest = int'(entry.start) - previous;
      if (int'(entry.start) > previous)
        previous = int'(entry.start);
      if (int'(entry.stop) > previous)
        previous = int'(entry.stop);
    end
    if (cycle_length - previous > largest)
      largest = cycle_length - previous;
    return largest;
  endfunction

  // IRT cycle number at a frame's SFD, which judges a redundant copy
  static function automatic int sfd_cycle(sent_frame frame);
    if (!tracking || cycles.size() == 0)
      return current_cycle_number();
    return cycle_number_at(frame.t_sfd);
  endfunction

  // The core sees an SFD up to SFD_LATENCY_NS after the pin, so the bench cannot tell the cycle
  // of a copy whose SFD comes that close before a cycle start
  static function automatic bit sfd_near_start(sent_frame frame);
    if (!tracking)
      return 0;
    if (frame.t_sfd > next_start - SFD_LATENCY_NS && frame.t_sfd < next_start + 2.0 * period_ns)
      return 1;
    foreach (cycles[c])
      if (frame.t_sfd > cycles[c].start - SFD_LATENCY_NS && frame.t_sfd < cycles[c].start + 2.0 * period_ns)
        return 1;
    return 0;
  endfunction

  static function automatic void take_decision(sent_frame frame);
    header_t header;
    frame_entry_t found;
    header = parse_header(frame.data);
    found = model.entry[header.frame_id[7:0]];
    if (header.complete && found.valid && found.redundant && sfd_near_start(frame))
      fail($sformatf("frame %0d: redundant copy with its SFD too close to a cycle start to judge its cycle",
                     frame.serial));
    frame.decision = model.decide(frame.data, frame.rx_port, 16'(sfd_cycle(frame)), frame.serial);
    frame.decided = 1;
    case (frame.decision.outcome)
      DECIDE_IRT: begin
        decisions_min++;
        decisions_max++;
        for (int q = 0; q < 4; q++)
          if (frame.decision.egress[q])
            expect_on(frame, q, 0);
      end
      DECIDE_DUPLICATE: begin
        decisions_min++;
        decisions_max++;
        frame.duplicate = 1;
        if (frame.taken == TAKEN_YES)
          duplicates_min++;
        duplicates_max++;
      end
      // the specification counts a discarded copy of the entry's own cycle, and leaves one of an older cycle open
      DECIDE_STALE: begin
        decisions_min++;
        decisions_max++;
        frame.duplicate = 1;
        duplicates_max++;
      end
      DECIDE_HOLD: begin
        decisions_min++;
        decisions_max += 2;
        frame.held = 1;
        held_frames.push_back(frame);
      end
      default: begin
        if (frame.decision.header.ethertype == ETHERTYPE_IRT)
          decisions_min++;
        decisions_max++;
        admit_nonirt(frame);
      end
    endcase
  endfunction

  // Non-IRT share: a frame is dropped at its EtherType when the non-IRT frames held make up
  // the share. A held frame is surely held until its last copy starts; while that copy is
  // on the wire, its thread may already be free.
  static function automatic void admit_nonirt(sent_frame frame);
    int sure;
    int unsure;
    sure = 0;
    unsure = 0;
    for (int i = nonirt_held.size() - 1; i >= 0; i--) begin
      sent_frame other;
      int waiting;
      int sending;
      other = nonirt_held[i];
      waiting = 0;
      sending = 0;
      for (int q = 0; q < 4; q++) begin
        if (other.state[q] != EXPECT_PENDING)
          continue;
        waiting++;
        if ((tx_active[q] && tx_serial[q] == other.serial) ||
            (other.timeout_expected[q] && $realtime > other.t_end + 2.0 * cycle_length * period_ns))
          sending++;
        if (other.timeout_expected[q] && $realtime > other.t_end + 3.5 * cycle_length * period_ns)
          waiting--;
      end
      if (!other.ended && !other.aborted && other.admitted == TAKEN_MAYBE)
        unsure++;
      else if (!other.ended && !other.aborted)
        sure++;
      else if (other.aborted || other.bad || waiting == 0)
        nonirt_held.delete(i);
      else if (sending == waiting || other.admitted == TAKEN_MAYBE)
        unsure++;
      else
        sure++;
    end
    if (frame.decision.egress == 0) begin
      frame.admitted = TAKEN_MAYBE;
      nonirt_drops_max++;
      return;
    end
    if (sure >= share) begin
      frame.admitted = TAKEN_NO;
      if (frame.taken == TAKEN_YES)
        nonirt_drops_min++;
      nonirt_drops_max++;
    end else if (sure + unsure >= share) begin
      frame.admitted = TAKEN_MAYBE;
      nonirt_drops_max++;
      nonirt_held.push_back(frame);
    end else begin
      frame.admitted = TAKEN_YES;
      nonirt_held.push_back(frame);
    end
  endfunction

  // The 64-chunk limit, counted over the non-IRT frames still held at a frame's end
  static function automatic void check_nonirt_chunks(sent_frame frame);
    int chunks;
    if (frame.admitted == TAKEN_NO)
      return;
    chunks = chunks_for(frame.data.size());
    foreach (nonirt_held[i])
      if (nonirt_held[i] != frame && nonirt_held[i].admitted != TAKEN_NO && !nonirt_held[i].bad)
        chunks += chunks_for(nonirt_held[i].data.size());
    if (chunks > NONIRT_CHUNKS) begin
      if (frame.admitted == TAKEN_YES)
        nonirt_drops_max++;
      frame.admitted = TAKEN_MAYBE;
    end
  endfunction

  // Receive events, called by the RMII source at the sampling edge of the named dibit

  static function automatic int port_taken(int port);
    case (port_state[port])
      PORT_READY:     return TAKEN_YES;
      PORT_NOT_READY: return TAKEN_NO;
      default:        return TAKEN_MAYBE;
    endcase
  endfunction

  static function automatic void on_rx_start(sent_frame frame, realtime now);
    frame.t_start = now;
    frame.taken = port_taken(frame.rx_port);
    if (frame.taken == TAKEN_YES)
      rx_frames_min[frame.rx_port]++;
    if (frame.taken != TAKEN_NO)
      rx_frames_max[frame.rx_port]++;
  endfunction

  static function automatic void on_rx_header(sent_frame frame, realtime now);
    frame.t_header = now;
    frame.header_seen = 1;
    if (frame.taken == TAKEN_NO || frame.aborted)
      return;
    take_decision(frame);
  endfunction

  static function automatic void on_rx_end(sent_frame frame, realtime now);
    frame.t_end = now;
    frame.ended = 1;
    if (frame.taken == TAKEN_NO)
      return;
    if (frame.aborted && now - frame.abort_time < EVENT_MARGIN_NS)
      frame.abort_unsure = 1;
    if (frame.bad) begin
      if (frame.taken == TAKEN_YES && !frame.aborted)
        rx_errors_min[frame.rx_port]++;
      rx_errors_max[frame.rx_port]++;
    end else if (frame.aborted) begin
      rx_errors_max[frame.rx_port]++;
    end
    if (!frame.header_seen)
      take_decision(frame);
    if (frame.decided)
      ended_and_decided(frame);
  endfunction

  // A frame that has ended and has its decision: a first copy sends its frame end
  static function automatic void ended_and_decided(sent_frame frame);
    if (frame.decision.outcome == DECIDE_NONIRT) begin
      if (frame.bad || frame.aborted)
        return;
      check_nonirt_chunks(frame);
      if (frame.admitted == TAKEN_NO)
        return;
      for (int q = 0; q < 4; q++)
        if (frame.decision.egress[q] && !model.port_reset[q])
          expect_on(frame, q, 1);
      return;
    end
    if (frame.decision.outcome == DECIDE_IRT) begin
      for (int q = 0; q < 4; q++) begin
        if (frame.state[q] != EXPECT_PENDING)
          continue;
        if (frame.bad || frame.aborted) begin
          frame.fcs_expect[q] = frame.abort_unsure && !frame.bad ? FCS_ANY : FCS_BAD;
          frame.required[q] = frame.cut_through[q] && frame.taken == TAKEN_YES && !frame.abort_unsure;
        end
      end
      if (frame.decision.redundant && !(frame.aborted && !frame.abort_unsure))
        first_copy_end(frame, frame.bad || frame.aborted);
    end
  endfunction

  // A first copy's frame end wakes every held copy, which asks again
  static function automatic void first_copy_end(sent_frame frame, bit bad);
    sent_frame copies [$];
    model.first_copy_end(frame.rx_port, frame.serial, frame.decision.index, bad);
    copies = held_frames;
    held_frames.delete();
    foreach (copies[i]) begin
      take_decision(copies[i]);
      if (copies[i].ended && copies[i].decision.outcome == DECIDE_IRT)
        ended_and_decided(copies[i]);
    end
  endfunction

  // Resets as the bench applies them

  // A frame being received loses its port or its thread. Its transmits stop with the inverted FCS,
  // unless its reception ends too close to the abort to tell.
  static function automatic void mark_aborted(sent_frame frame, realtime when);
    realtime planned_end;
    if (frame.aborted || frame.taken == TAKEN_NO)
      return;
    frame.aborted = 1;
    frame.abort_time = when;
    planned_end = frame.t_start + frame.dibits() * RMII_NS;
    if (planned_end - when < EVENT_MARGIN_NS)
      frame.abort_unsure = 1;
    for (int q = 0; q < 4; q++) begin
      if (frame.state[q] != EXPECT_PENDING)
        continue;
      frame.fcs_expect[q] = frame.abort_unsure ? FCS_ANY : FCS_BAD;
      frame.required[q] = frame.cut_through[q] && frame.taken == TAKEN_YES && !frame.abort_unsure;
    end
    if (frame.taken == TAKEN_YES)
      rx_frames_min[frame.rx_port]--;
    // a held copy asks again as soon as the first copy is aborted
    if (frame.decided && frame.decision.outcome == DECIDE_IRT && frame.decision.redundant && !frame.abort_unsure)
      first_copy_end(frame, 1);
  endfunction

  // A port goes out of service: frames being received on it are aborted, and it leaves
  // the egress set of every waiting frame
  static function automatic void port_down(int port, realtime when);
    port_state[port] = PORT_UNSURE;
    if (rx_current[port] != null)
      mark_aborted(rx_current[port], when);
    foreach (pending[port][i]) begin
      pending[port][i].required[port] = 0;
      pending[port][i].deadline[port] = when + EVENT_MARGIN_NS;
      pending[port][i].fcs_expect[port] = FCS_ANY;
    end
    cut_from[port] = when - 50.0;
    cut_until[port] = when + EVENT_MARGIN_NS;
    tx_gap_exempt[port] = 1;
  endfunction

  // The engine reset frees every thread: nothing waiting is sent, and frames being sent end bad
  static function automatic void engine_down(realtime when);
    // the lookup clears its in-flight registers, so the aborted first copies' frame ends are lost
    model.engine_reset();
    held_frames.delete();
    for (int p = 0; p < 4; p++) begin
      port_state[p] = PORT_UNSURE;
      if (rx_current[p] != null)
        mark_aborted(rx_current[p], when);
      foreach (pending[p][i]) begin
        pending[p][i].required[p] = 0;
        pending[p][i].deadline[p] = when + EVENT_MARGIN_NS;
        pending[p][i].fcs_expect[p] = FCS_ANY;
        pending[p][i].timeout_expected[p] = 0;
      end
    end
    nonirt_held.delete();
    engine_reset_at = when;
  endfunction

  static task automatic write_control(bit [4:0] value);
    ring_write(REG_CONTROL, value);
    ring_wait();
    for (int p = 0; p < 4; p++) begin
      if (value[p] && !port_reset_held[p]) begin
        port_down(p, ring_last_end);
        model.port_reset[p] = 1;
      end
    end
    if (value[4] && !engine_reset_held)
      engine_down(ring_last_end);
    for (int p = 0; p < 4; p++)
      port_reset_held[p] = value[p];
    engine_reset_held = value[4];
    fork
      settle_ports(ring_last_end, value);
    join_none
  endtask

  // After a ring write the ports settle; the relink after an engine reset takes about 260 cycles
  static task automatic settle_ports(realtime when, bit [4:0] value);
    wait_until(when + EVENT_MARGIN_NS);
    for (int p = 0; p < 4; p++)
      if (value[p] || value[4])
        port_state[p] = PORT_NOT_READY;
    if (value[4])
      return;
    for (int p = 0; p < 4; p++)
      if (!value[p]) begin
        model.port_reset[p] = 0;
        if (port_state[p] == PORT_NOT_READY)
          port_state[p] = PORT_UNSURE;
      end
    wait_until(when + EVENT_MARGIN_NS + 4000.0);
    for (int p = 0; p < 4; p++)
      if (!port_reset_held[p] && !engine_reset_held && port_state[p] == PORT_UNSURE)
        port_state[p] = PORT_READY;
  endtask

  // Releases a port reset with its ready point known closely, for frames in the first cycle after it
  static task automatic release_port(int port);
    bit [4:0] value;
    value = {engine_reset_held, port_reset_held[3], port_reset_held[2], port_reset_held[1], port_reset_held[0]};
    value[port] = 0;
    ring_write(REG_CONTROL, value);
    ring_wait();
    port_reset_held[port] = 0;
    model.port_reset[port] = 0;
    port_state[port] = PORT_UNSURE;
    fork
      begin
        realtime when;
        when = ring_last_end;
        wait_until(when + 250.0);
        if (!port_reset_held[port] && !engine_reset_held && port_state[port] == PORT_UNSURE)
          port_state[port] = PORT_READY;
      end
    join_none
  endtask

  // rst_n: everything is cleared; the bench forgets what it expected
  static task automatic chip_reset(realtime width = 300.0);
    bit [31:0] value;
    reset_width = width;
    reset_request = 1;
    wait (!rst_n);
    for (int p = 0; p < 4; p++) begin
      port_state[p] = PORT_NOT_READY;
      if (rx_current[p] != null) begin
        rx_current[p].aborted = 1;
        rx_current[p].abort_time = $realtime;
        rx_current[p].taken = TAKEN_NO;
      end
      foreach (pending[p][i]) begin
        pending[p][i].required[p] = 0;
        pending[p][i].state[p] = EXPECT_GONE;
      end
      pending[p].delete();
      cut_from[p] = $realtime - 50.0;
      cut_until[p] = $realtime + width + 100.0;
      tx_gap_exempt[p] = 1;
      rx_frames_min[p] = 0;
      rx_frames_max[p] = 0;
      rx_errors_min[p] = 0;
      rx_errors_max[p] = 0;
      tx_frames[p] = 0;
      tx_cut_frames[p] = 0;
      port_reset_held[p] = 0;
    end
    engine_reset_held = 0;
    for (int i = 0; i < all_frames.size(); i++)
      if (!all_frames[i].ended)
        all_frames[i].taken = TAKEN_NO;
    held_frames.delete();
    nonirt_held.delete();
    model.reset();
    active_table = new();
    shadow_table = new();
    tracking = 0;
    cycles.delete();
    swap_armed = 0;
    duplicates_min = 0;
    duplicates_max = 0;
    nonirt_drops_min = 0;
    nonirt_drops_max = 0;
    timeout_drops_min = 0;
    timeout_drops_max = 0;
    decisions_min = 0;
    decisions_max = 0;
    pulses_ignored = 0;
    sync_rises = 0;
    void'(register_reset(REG_TIME_INC, threads, value));
    time_increment = value;
    table_cache_valid = 0;
    ring_expect_valid = 0;
    wait (!reset_request);
    fork
      begin
        realtime released;
        released = $realtime;
        // the core clears its tables for about 260 cycles; frames that start before are not taken
        wait_until(released + 260.0 * period_ns * 0.5);
        for (int p = 0; p < 4; p++)
          if (port_state[p] == PORT_NOT_READY)
            port_state[p] = PORT_UNSURE;
        wait_until(released + 600.0 * period_ns);
        for (int p = 0; p < 4; p++)
          if (port_state[p] == PORT_UNSURE && !port_reset_held[p] && !engine_reset_held)
            port_state[p] = PORT_READY;
      end
    join_none
  endtask

  static function automatic int header_bytes_of(sent_frame frame);
    header_t header;
    header = parse_header(frame.data);
    return header.header_bytes;
  endfunction

  // Transmit monitors, sampling 10 ns after each rising edge of clk_rmii

  // Byte of the frame on a transmit pin, counted from the first preamble byte
  static function automatic byte unsigned tx_byte(int port, int index);
    return {tx_dibits[port][4 * index + 3], tx_dibits[port][4 * index + 2], tx_dibits[port][4 * index + 1],
            tx_dibits[port][4 * index]};
  endfunction

  static task automatic tx_monitor();
    forever begin
      bit active;
      active = 0;
      for (int q = 0; q < 4; q++)
        if (tx_active[q])
          active = 1;
      if (!active && tx_en[0] !== 1'b1 && tx_en[1] !== 1'b1 && tx_en[2] !== 1'b1 && tx_en[3] !== 1'b1)
        @(posedge tx_en[0] or posedge tx_en[1] or posedge tx_en[2] or posedge tx_en[3]);
      @(negedge clk_rmii);
      if (!monitors_on)
        continue;
      for (int q = 0; q < 4; q++) begin
        if (tx_en[q] === 1'b1) begin
          if (!tx_active[q]) begin
            int gap;
            tx_active[q] = 1;
            tx_start_time[q] = $realtime - RMII_NS / 2.0;
            tx_dibits[q].delete();
            gap = int'((tx_start_time[q] - tx_last_end[q]) / RMII_NS);
            if (gap < 48 && !tx_gap_exempt[q])
              fail($sformatf("port %0d: gap of %0d dibits before a frame", q + 1, gap));
            tx_gap_exempt[q] = 0;
            if (port_reset_held[q] && port_state[q] == PORT_NOT_READY)
              fail($sformatf("port %0d: tx_en rose while the port is held in reset", q + 1));
          end
          tx_dibits[q].push_back(txd[q]);
          if (tx_dibits[q].size() == 4 * 20)
            tx_serial[q] = {tx_byte(q, 16), tx_byte(q, 17), tx_byte(q, 18), tx_byte(q, 19)};
        end else if (tx_active[q]) begin
          tx_active[q] = 0;
          tx_end_frame(q, $realtime - RMII_NS / 2.0);
        end
      end
    end
  endtask

  static function automatic void tx_end_frame(int port, realtime t_end);
    byte_queue_t bytes;
    byte_queue_t payload;
    bit [31:0] fcs;
    bit [31:0] crc;
    int fcs_state;
    bit cut;
    bit cut_allowed;
    int count;
    realtime t_tx;

    t_tx = tx_start_time[port];
    count = tx_dibits[port].size();
    for (int i = 0; i + 3 < count; i += 4)
      bytes.push_back({tx_dibits[port][i + 3], tx_dibits[port][i + 2], tx_dibits[port][i + 1], tx_dibits[port][i]});
    cut = count % 4 != 0;
    cut_allowed = t_end >= cut_from[port] && t_end <= cut_until[port];
    tx_frames[port]++;
    if (cut_allowed)
      tx_cut_frames[port]++;

    for (int i = 0; i < 8 && i < bytes.size(); i++)
      if (bytes[i] != (i == 7 ? 8'hD5 : 8'h55)) begin
        fail($sformatf("port %0d: preamble byte %0d is 0x%02h", port + 1, i, bytes[i]));
        tx_last_end[port] = t_end;
        return;
      end
    if (bytes.size() < 8 + 12 + 4) begin
      if (!cut_allowed)
        fail($sformatf("port %0d: frame of %0d dibits", port + 1, count));
      tx_last_end[port] = t_end;
      return;
    end
    for (int i = 8; i < bytes.size() - 4; i++)
      payload.push_back(bytes[i]);
    fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
    crc = crc32(payload, 0, payload.size());
    if (cut)
      fcs_state = -1;
    else if (fcs == crc)
      fcs_state = FCS_GOOD;
    else if (fcs == ~crc)
      fcs_state = FCS_BAD;
    else
      fcs_state = -1;
    if (fcs_state < 0 && !cut_allowed)
      fail($sformatf("port %0d: frame of %0d bytes ends with neither its FCS nor the inverted FCS (%0.1f to %0.1f ns)",
                     port + 1, payload.size(), t_tx, t_end));
    if (fcs_state < 0) begin
      payload.delete();
      for (int i = 8; i < bytes.size(); i++)
        payload.push_back(bytes[i]);
    end
    match_frame(port, payload, fcs_state, t_tx, t_end);
    tx_last_end[port] = t_end;
  endfunction

  // Finds the frame by the serial number in its source address and checks it
  static function automatic void match_frame(int port, const ref byte_queue_t payload, input int fcs_state,
                                      input realtime t_tx, input realtime t_end);
    int serial;
    sent_frame frame;
    int limit;
    int offset;
    bit sync;

    serial = {payload[8], payload[9], payload[10], payload[11]};
    if (payload[6] != 8'h02 || payload[7] != 8'h00 || !by_serial.exists(serial)) begin
      string start;
      start = "";
      for (int i = 0; i < 20 && i < payload.size(); i++)
        start = {start, $sformatf(" %02h", payload[i])};
      fail($sformatf("port %0d: unknown frame of %0d bytes, starting%s", port + 1, payload.size(), start));
      return;
    end
    frame = by_serial[serial];
    frame.appeared[port] = 1;
    if (tx_trace)
      note($sformatf("port %0d: frame %0d from port %0d, received %0.1f to %0.1f ns, sent %0.1f to %0.1f ns (timer %0d)",
                     port + 1, serial, frame.rx_port + 1, frame.t_sfd, frame.t_end, t_tx, t_end,
                     cycles.size() > 0 ? int'((t_tx - cycles[$].start) / period_ns) : -1));
    if (frame.state[port] != EXPECT_PENDING && fcs_state < 0 && t_end >= cut_from[port] && t_end <= cut_until[port])
      return;
    if (frame.state[port] != EXPECT_PENDING) begin
      fail($sformatf("port %0d: frame %0d from port %0d was not expected here (state %0d)", port + 1, serial,
                     frame.rx_port + 1, frame.state[port]));
      return;
    end
    if (t_tx > frame.deadline[port])
      fail($sformatf("port %0d: frame %0d started %0.1f ns after it was taken out by a reset", port + 1, serial,
                     t_tx - frame.deadline[port] + EVENT_MARGIN_NS));

    // content
    sync = frame.decision.outcome == DECIDE_IRT && frame.decision.sync;
    offset = sync ? frame.decision.header.header_bytes : -100;
    limit = frame.data.size();
    if (fcs_state == FCS_GOOD && payload.size() != limit)
      fail($sformatf("port %0d: frame %0d has %0d bytes, sent %0d", port + 1, serial, payload.size(), limit));
    if (fcs_state != FCS_GOOD && payload.size() > (limit > MAX_FRAME ? MAX_FRAME : limit) + 4)
      fail($sformatf("port %0d: bad frame %0d has %0d bytes, sent %0d", port + 1, serial, payload.size(), limit));
    if (fcs_state == FCS_BAD && frame.bad && !frame.aborted && payload.size() < (limit > MAX_FRAME ? GIANT_CUT_MIN : limit))
      fail($sformatf("port %0d: bad frame %0d cut to %0d bytes of %0d", port + 1, serial, payload.size(), limit));
    for (int i = 0; i < payload.size() && i < limit; i++) begin
      if (i >= offset && i < offset + 4)
        continue;
      if (payload[i] != frame.data[i]) begin
        fail($sformatf("port %0d: frame %0d differs at byte %0d (0x%02h, sent 0x%02h) of %0d bytes seen, %0d sent, FCS %s",
                       port + 1, serial, i, payload[i], frame.data[i], payload.size(), limit,
                       fcs_state == FCS_GOOD ? "good" : fcs_state == FCS_BAD ? "inverted" : "neither"));
        break;
      end
    end
    if (sync && payload.size() >= offset + 4) begin
      frame.added[port] = read_delay(payload, offset) - read_delay(frame.data, offset);
      check_residence(frame, port, t_tx);
    end

    // FCS
    if (fcs_state == FCS_GOOD && engine_reset_at > t_tx + EVENT_MARGIN_NS && engine_reset_at < t_end - EVENT_MARGIN_NS)
      fail($sformatf("port %0d: frame %0d was being sent at the engine reset, but ends with a good FCS", port + 1,
                     serial));
    if (fcs_state == FCS_GOOD && frame.fcs_expect[port] == FCS_BAD)
      fail($sformatf("port %0d: frame %0d ends with a good FCS, expected the inverted FCS", port + 1, serial));
    if (fcs_state == FCS_BAD && frame.fcs_expect[port] == FCS_GOOD)
      fail($sformatf("port %0d: frame %0d ends with the inverted FCS", port + 1, serial));
    if (fcs_state == FCS_BAD)
      frame.tx_seen_bad[port] = 1;

    frame.state[port] = EXPECT_SEEN;
    frame.t_tx[port] = t_tx;
    for (int i = 0; i < pending[port].size(); i++)
      if (pending[port][i] == frame) begin
        pending[port].delete(i);
        break;
      end

    if (frame.decision.outcome == DECIDE_IRT)
      check_irt_timing(frame, port, t_tx);
    else
      check_nonirt_timing(frame, port, t_tx, t_end);
  endfunction

  // Window and order rules of an IRT frame
  static function automatic void check_irt_timing(sent_frame frame, int port, realtime t_tx);
    realtime window_start;
    realtime window_end;
    realtime reference;
    realtime offset;

    if (t_tx < frame.t_header)
      fail($sformatf("port %0d: frame %0d started before its frame ID was received", port + 1, frame.serial));
    if (frame.timeout_expected[port])
      fail($sformatf("port %0d: frame %0d sent, though its window does not exist", port + 1, frame.serial));

    // Frames for one window on one port leave in the order of their decisions. A frame is
    // held to those that left before it, so one that never leaves fails only once, in drain.
    foreach (all_frames[i]) begin
      sent_frame other;
      other = all_frames[i];
      if (other != frame && other.state[port] == EXPECT_SEEN && other.decision.outcome == DECIDE_IRT &&
          other.decision.window == frame.decision.window && other.required[port] &&
          other.t_header > frame.t_header + ORDER_MARGIN_NS)
        fail($sformatf("port %0d: frame %0d sent after frame %0d, which was decided later", port + 1, frame.serial,
                       other.serial));
    end

    if (!tracking || cycles.size() == 0)
      return;
    if (!find_window(port, frame.decision.window, t_tx, window_start, window_end)) begin
      fail($sformatf("port %0d: frame %0d (window 0x%02h) started outside its window", port + 1, frame.serial,
                     frame.decision.window));
      return;
    end

    // the 9-cycle bound, for a frame decided before its window opened on an idle port
    offset = shortest_offset_ns(frame.decision.header.vlan, period_ns);
    reference = window_start > frame.t_sfd + offset ? window_start : frame.t_sfd + offset;
    if (tx_last_end[port] + IDLE_MARGIN_NS <= reference && frame.taken == TAKEN_YES && !frame.held) begin
      real latency;
      latency = (t_tx - reference) / period_ns;
      if (t_tx > reference + (WINDOW_LATENCY_LIMIT + 2) * period_ns + FIFO_ALLOWANCE_NS)
        fail($sformatf("port %0d: frame %0d started %0.1f cycles after its window or decision point", port + 1,
                       frame.serial, latency));
      if (window_start >= frame.t_sfd + offset) begin
        if (latency > pin_latency_max)
          pin_latency_max = latency;
        pin_latency_frames++;
      end
    end
  endfunction

  // Rules of a non-IRT frame: stored whole, in arrival order, ending with its gap before the next window
  static function automatic void check_nonirt_timing(sent_frame frame, int port, realtime t_tx, realtime t_end);
    realtime where;
    if (t_tx < frame.t_end)
      fail($sformatf("port %0d: non-IRT frame %0d started before it was received whole", port + 1, frame.serial));
    foreach (pending[port][i]) begin
      sent_frame other;
      other = pending[port][i];
      if (other.decision.outcome != DECIDE_NONIRT || other.t_end >= frame.t_end - ORDER_MARGIN_NS)
        continue;
      if (other.required[port])
        fail($sformatf("port %0d: non-IRT frame %0d overtook frame %0d", port + 1, frame.serial, other.serial));
      other.state[port] = EXPECT_GONE;
    end
    for (int i = pending[port].size() - 1; i >= 0; i--)
      if (pending[port][i].state[port] == EXPECT_GONE)
        pending[port].delete(i);
    frame.t_gap_end[port] = t_end + 12.0 * WIRE_BYTE_NS;
    if (!tracking || cycles.size() == 0)
      return;
    check_gap_rule(frame, port, t_tx);
    if (window_open_over(port, t_tx - FIFO_ALLOWANCE_NS - 2.0 * period_ns, t_tx + 2.0 * period_ns))
      fail($sformatf("port %0d: non-IRT frame %0d started inside an open window of its port", port + 1, frame.serial));

    // A byte time below the wire's lets a frame run into the next window, as the interface allows
    if (frame.byte_time * period_ns < WIRE_BYTE_NS)
      return;
    if (crosses_window(port, t_tx, frame.t_gap_end[port], where))
      fail($sformatf("port %0d: non-IRT frame %0d (%0d bytes) runs into the window or cycle start at %0.1f ns",
                     port + 1, frame.serial, frame.data.size(), where));
    where = next_boundary(port, t_tx);
    if (where - frame.t_gap_end[port] < nonirt_margin_min)
      nonirt_margin_min = where - frame.t_gap_end[port];
    nonirt_margin_frames++;
  endfunction

  // A non-IRT frame starts only after a head test, outside its port's windows, that found
  // BYTE_TIME (B + 24) + 32 cycles to the next window or cycle start. The gap is largest at the
  // frame's end and at each window end after it, and the window's start bounds it from above,
  // so the frame's end or one of those starts must give the need.
  static function automatic void check_gap_rule(sent_frame frame, int port, realtime t_tx);
    int need;
    real largest;
    realtime test_time;
    need = nonirt_cycles(frame.data.size(), frame.byte_time);
    test_time = frame.t_end;
    largest = 0;
    while (test_time < t_tx) begin
      realtime boundary;
      boundary = next_boundary(port, test_time);
      if ((boundary - test_time) / period_ns > largest)
        largest = (boundary - test_time) / period_ns;
      test_time = boundary + period_ns / 4.0;
    end
    if (largest + 2.0 < need && t_tx >= frame.t_end)
      fail($sformatf("port %0d: non-IRT frame %0d (%0d bytes) started with at most %0.0f cycles to the next window, its rule needs %0d at byte time %0d",
                     port + 1, frame.serial, frame.data.size(), largest, need, frame.byte_time));
  endfunction

  // The first window start or cycle start on a port after a time
  static function automatic realtime next_boundary(int port, realtime after);
    realtime best;
    best = next_start > after ? next_start : after + 1.0e9;
    foreach (cycles[c]) begin
      realtime start;
      start = cycles[c].start;
      if (start > after && start < best)
        best = start;
      for (int i = 0; i < 256; i++) begin
        phase_entry_t entry;
        entry = cycles[c].table_used.entry[i];
        if (!entry.valid)
          break;
        if (entry.port != port || entry.start >= cycles[c].length)
          continue;
        if (start + entry.start * period_ns > after && start + entry.start * period_ns < best)
          best = start + entry.start * period_ns;
      end
    end
    return best;
  endfunction

  // The residence added to a sync frame must match the pin times it spent in the chip
  static function automatic void check_residence(sent_frame frame, int port, realtime t_tx);
    real scale;
    real low;
    real high;
    scale = time_increment / 256.0 / period_ns;
    low = (t_tx - FIFO_ALLOWANCE_NS - frame.t_sfd - 400.0) * scale - 20.0;
    high = (t_tx - frame.t_sfd) * scale + 20.0;
    if (real'(frame.added[port]) < low || real'(frame.added[port]) > high)
      fail($sformatf("port %0d: sync frame %0d gained %0d ns, pin times allow %0.0f to %0.0f", port + 1, frame.serial,
                     frame.added[port], low, high));
  endfunction

  // End-of-run accounting

  // Waits until no required frame is pending, then forgets the rest
  static task automatic drain(realtime limit);
    realtime deadline_time;
    realtime waits_from;
    int waiting;
    bit busy;
    deadline_time = $realtime + limit;
    do begin
      repeat (50) @(posedge clk_rmii);
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (rx_queue[p].size() > 0 || rx_current[p] != null || tx_active[p])
          busy = 1;
        // frames that must time out wait two whole cycles each, one after another at the head
        // of a queue, from the time they start to wait
        waiting = 0;
        waits_from = 0;
        foreach (pending[p][i]) begin
          sent_frame frame;
          frame = pending[p][i];
          if (frame.required[p])
            busy = 1;
          // a non-IRT frame that may have been dropped may also still wait in its queue
          if (!frame.timeout_expected[p] && frame.decision.outcome == DECIDE_NONIRT && frame.admitted == TAKEN_MAYBE &&
              $realtime < frame.t_end + 2.2 * cycle_length * period_ns)
            busy = 1;
          if (!frame.timeout_expected[p])
            continue;
          waiting++;
          if (frame.decision.outcome == DECIDE_NONIRT && frame.t_end > waits_from)
            waits_from = frame.t_end;
          if (frame.decision.outcome != DECIDE_NONIRT && frame.t_header > waits_from)
            waits_from = frame.t_header;
        end
        if (waiting > 0 && $realtime < waits_from + (2.0 * waiting + 1.2) * cycle_length * period_ns)
          busy = 1;
      end
    end while (busy && $realtime < deadline_time);
    repeat (50) @(posedge clk_rmii);
    for (int p = 0; p < 4; p++) begin
      foreach (pending[p][i]) begin
        sent_frame frame;
        frame = pending[p][i];
        if (frame.required[p])
          fail($sformatf("port %0d: frame %0d from port %0d (%0d bytes, %s) never sent", p + 1, frame.serial,
                         frame.rx_port + 1, frame.data.size(),
                         frame.decision.outcome == DECIDE_IRT ? "IRT" : "non-IRT"));
        frame.state[p] = EXPECT_GONE;
        if (frame.timeout_expected[p] && frame.taken == TAKEN_YES &&
            (frame.decision.outcome == DECIDE_IRT || frame.admitted == TAKEN_YES))
          timeout_drops_min++;
        timeout_drops_max++;
      end
      pending[p].delete();
    end
  endtask

  // Non-IRT frames missing on every egress port: dropped at their EtherType or at their 65th
  // chunk, or timed out on each port, so STAT_NONIRT_DROPS can be no larger
  static function automatic int missing_nonirt();
    int missing;
    missing = 0;
    foreach (all_frames[i]) begin
      sent_frame frame;
      bit seen;
      frame = all_frames[i];
      if (!frame.decided || frame.decision.outcome != DECIDE_NONIRT || frame.taken != TAKEN_YES)
        continue;
      seen = 0;
      for (int q = 0; q < 4; q++)
        if (frame.state[q] == EXPECT_SEEN)
          seen = 1;
      if (!seen)
        missing++;
    end
    return missing;
  endfunction

  // Reads the statistics and holds them to the bench's counts. Each run reads the free
  // counts and the drop and decision counters, and the groups it names.
  localparam int READ_FIGURES    = 1;
  localparam int READ_DUPLICATES = 2;
  localparam int READ_IGNORED    = 4;
  localparam int READ_RX         = 8;
  localparam int READ_TX         = 16;
  localparam int READ_ERRORS     = 32;
  localparam int READ_ALL        = 63;

  static task automatic check_statistics(int groups = READ_ALL);
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    bit [31:0] value [bit [14:0]];
    int missing_frames;

    addresses = '{REG_STAT_DECISIONS, REG_STAT_NONIRT_DROPS, REG_STAT_TIMEOUT_DROPS, REG_STAT_FREE_CHUNKS,
                  REG_STAT_FREE_THREADS};
    if (groups & READ_FIGURES) begin
      addresses.push_back(REG_STAT_DECISION_GAP);
      addresses.push_back(REG_STAT_WINDOW_LATENCY);
    end
    if (groups & READ_DUPLICATES)
      addresses.push_back(REG_STAT_DUPLICATES);
    if (groups & READ_IGNORED)
      addresses.push_back(REG_STAT_CYCLE_IGNORED);
    for (int p = 0; p < 4; p++) begin
      if (groups & READ_RX)
        addresses.push_back(REG_PORT_RX_FRAMES + 15'(p));
      if (groups & READ_TX)
        addresses.push_back(REG_PORT_TX_FRAMES + 15'(p));
      if (groups & READ_ERRORS)
        addresses.push_back(REG_PORT_RX_ERRORS + 15'(p));
    end
    ring_read_list(addresses, values);
    foreach (addresses[i])
      value[addresses[i]] = values[i];

    if (value.exists(REG_STAT_DECISION_GAP) && value[REG_STAT_DECISION_GAP] > DECISION_GAP_LIMIT)
      fail($sformatf("STAT_DECISION_GAP %0d over %0d", value[REG_STAT_DECISION_GAP], DECISION_GAP_LIMIT));
    if (value.exists(REG_STAT_WINDOW_LATENCY) && value[REG_STAT_WINDOW_LATENCY] > WINDOW_LATENCY_LIMIT)
      fail($sformatf("STAT_WINDOW_LATENCY %0d over %0d", value[REG_STAT_WINDOW_LATENCY], WINDOW_LATENCY_LIMIT));
    if (value[REG_STAT_DECISIONS] < decisions_min || value[REG_STAT_DECISIONS] > decisions_max)
      fail($sformatf("STAT_DECISIONS %0d, expected %0d to %0d", value[REG_STAT_DECISIONS], decisions_min, decisions_max));
    if (value.exists(REG_STAT_DUPLICATES) &&
        (value[REG_STAT_DUPLICATES] < duplicates_min || value[REG_STAT_DUPLICATES] > duplicates_max))
      fail($sformatf("STAT_DUPLICATES %0d, expected %0d to %0d", value[REG_STAT_DUPLICATES], duplicates_min,
                     duplicates_max));
    if (value[REG_STAT_NONIRT_DROPS] < nonirt_drops_min || value[REG_STAT_NONIRT_DROPS] > nonirt_drops_max)
      fail($sformatf("STAT_NONIRT_DROPS %0d, expected %0d to %0d", value[REG_STAT_NONIRT_DROPS], nonirt_drops_min,
                     nonirt_drops_max));
    if (value[REG_STAT_TIMEOUT_DROPS] < timeout_drops_min || value[REG_STAT_TIMEOUT_DROPS] > timeout_drops_max)
      fail($sformatf("STAT_TIMEOUT_DROPS %0d, expected %0d to %0d", value[REG_STAT_TIMEOUT_DROPS], timeout_drops_min,
                     timeout_drops_max));
    if (value.exists(REG_STAT_CYCLE_IGNORED) && value[REG_STAT_CYCLE_IGNORED] != pulses_ignored)
      fail($sformatf("STAT_CYCLE_START_IGNORED %0d, expected %0d", value[REG_STAT_CYCLE_IGNORED], pulses_ignored));
    if (value[REG_STAT_FREE_CHUNKS] != CHUNKS)
      fail($sformatf("STAT_FREE_CHUNKS %0d when idle", value[REG_STAT_FREE_CHUNKS]));
    if (value[REG_STAT_FREE_THREADS] != threads)
      fail($sformatf("STAT_FREE_THREADS %0d when idle, %0d after reset", value[REG_STAT_FREE_THREADS], threads));
    for (int p = 0; p < 4; p++) begin
      bit [31:0] count;
      if (value.exists(REG_PORT_RX_FRAMES + 15'(p))) begin
        count = value[REG_PORT_RX_FRAMES + 15'(p)];
        if (count < rx_frames_min[p] || count > rx_frames_max[p])
          fail($sformatf("PORT%0d_RX_FRAMES %0d, expected %0d to %0d", p + 1, count, rx_frames_min[p], rx_frames_max[p]));
      end
      if (value.exists(REG_PORT_RX_ERRORS + 15'(p))) begin
        count = value[REG_PORT_RX_ERRORS + 15'(p)];
        if (count < rx_errors_min[p] || count > rx_errors_max[p])
          fail($sformatf("PORT%0d_RX_ERRORS %0d, expected %0d to %0d", p + 1, count, rx_errors_min[p], rx_errors_max[p]));
      end
      if (value.exists(REG_PORT_TX_FRAMES + 15'(p))) begin
        count = value[REG_PORT_TX_FRAMES + 15'(p)];
        if (count > tx_frames[p] || count < tx_frames[p] - tx_cut_frames[p])
          fail($sformatf("PORT%0d_TX_FRAMES %0d, %0d seen on the pins (%0d cut)", p + 1, count, tx_frames[p],
                         tx_cut_frames[p]));
      end
    end

    missing_frames = missing_nonirt();
    if (value[REG_STAT_NONIRT_DROPS] > missing_frames)
      fail($sformatf("STAT_NONIRT_DROPS %0d, but only %0d non-IRT frames are missing at the pins",
                     value[REG_STAT_NONIRT_DROPS], missing_frames));
    note($sformatf("statistics: decisions %0d, non-IRT drops %0d, timeouts %0d", value[REG_STAT_DECISIONS],
                   value[REG_STAT_NONIRT_DROPS], value[REG_STAT_TIMEOUT_DROPS]));
  endtask

  static function automatic void set_byte_time(int value);
    ring_write(REG_BYTE_TIME, value);
    model.byte_time = value;
  endfunction

  // TIME_INC and BYTE_TIME for the bench's period, written only where the reset value does not fit
  static function automatic void configure_period();
    if (time_inc_for(period_ns) != time_increment) begin
      ring_write(REG_TIME_INC, time_inc_for(period_ns));
      time_increment = time_inc_for(period_ns);
    end
    if (byte_time_for(period_ns) != model.byte_time)
      set_byte_time(byte_time_for(period_ns));
  endfunction

  // Bring-up: reset, ready, cycle length, threads
  static task automatic bring_up(int length);
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    chip_reset();
    repeat (2) @(posedge clk_ring);
    #20;
    ring_write(REG_CYCLE_LENGTH, length);
    ring_write(REG_CYCLE_TOLERANCE, 200);
    cycle_tolerance = 200;
    configure_period();
    wait_ready();
    addresses = '{REG_STAT_FREE_THREADS, REG_STAT_FREE_CHUNKS};
    ring_read_list(addresses, values);
    threads = values[0];
    model.threads = threads;
    share = nonirt_thread_share(threads);
    if (threads < 6 || threads > 12)
      fail($sformatf("STAT_FREE_THREADS reads %0d after reset", threads));
    if (values[1] != CHUNKS)
      fail($sformatf("STAT_FREE_CHUNKS reads %0d after reset", values[1]));
    cycle_length = length;
  endtask

  // Unknown values on the control outputs, seen only in a four-state simulation
  static function automatic void x_check();
    for (int q = 0; q < 4; q++)
      if ($isunknown(tx_en[q]) || $isunknown(txd[q]))
        fail($sformatf("port %0d: tx_en or txd unknown", q + 1));
    if ($isunknown(ring_out) || $isunknown(sync_out) || $isunknown(scan_out))
      fail("ring_out, sync_out or scan_out unknown");
  endfunction

  static task automatic x_monitor();
    wait (x_check_on);
    x_check();
    forever begin
      @(tx_en[0] or tx_en[1] or tx_en[2] or tx_en[3] or txd[0] or txd[1] or txd[2] or txd[3] or ring_out or sync_out or
        scan_out);
      if (x_check_on)
        x_check();
    end
  endtask

  // Traffic helpers

  // A stream of frames on one port, one every spacing ns from a start time
  static function automatic void stream(int port, int count, realtime first_sfd, realtime spacing, int length,
                                 bit [15:0] ethertype, bit [15:0] frame_id = 0);
    for (int i = 0; i < count; i++)
      send_at(make_frame(port, length, ethertype, frame_id), first_sfd + i * spacing);
  endfunction

  `include "morioka_irt_tests.svh"

  endclass

  // Watchdog
  task automatic watchdog(realtime limit);
    #(limit);
    bench::fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit / 1000.0));
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    realtime limit;
    bit [31:0] reset_value;
    failures = 0;
    serial_next = 1;
    rx_queued = 0;
    rx_started = 0;
    threads = 8;
    share = 0;
    monitors_on = 0;
    x_check_on = 0;
    tracking = 0;
    ring_expect_valid = 0;
    ring_posted = 0;
    ring_shifted = 0;
    ring_last_status = 0;
    table_cache_valid = 0;
    engine_reset_held = 0;
    engine_reset_at = -1.0e9;
    ring_edge_time = -1.0;
    ring_last_end = -1.0e9;
    traffic_on = 0;
    pin_latency_max = 0;
    pin_latency_frames = 0;
    decision_spread_max = 0;
    pulse_realigned = 0;
    sync_matched = 0;
    sync_rises = 0;
    sync_width_min = 1.0e15;
    sync_width_paused = 0;
    sync_pauses = 0;
    void'(register_reset(REG_CYCLE_LENGTH, threads, reset_value));
    cycle_length = reset_value;
    void'(register_reset(REG_CYCLE_TOLERANCE, threads, reset_value));
    cycle_tolerance = reset_value;
    cycle_number = 0;
    void'(register_reset(REG_TIME_INC, threads, reset_value));
    time_increment = reset_value;
    nonirt_margin_min = 1.0e15;
    nonirt_margin_frames = 0;
    for (int p = 0; p < 4; p++) begin
      rxd[p] = 0;
      crs_dv[p] = 0;
      rx_er[p] = 0;
      rx_current[p] = null;
      rx_index[p] = 0;
      rx_last_end[p] = -1.0e9;
      port_state[p] = PORT_NOT_READY;
      port_reset_held[p] = 0;
      tx_active[p] = 0;
      tx_serial[p] = 0;
      tx_last_end[p] = -1.0e9;
      tx_gap_exempt[p] = 1;
      cut_from[p] = 0;
      cut_until[p] = 0;
      tx_frames[p] = 0;
      tx_cut_frames[p] = 0;
    end
    model = new();
    active_table = new();
    shadow_table = new();

    ring_trace = $test$plusargs("ring_trace");
    tx_trace = $test$plusargs("tx_trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // A period run takes its period from its name, ahead of +period_ns
    case (test_name)
      "period_6ns": period_ns = 6.0;
      "period_8ns": period_ns = 8.0;
      default: ;
    endcase

    if (model_self_test() != 0)
      bench::fail("reference model self-test");

    clocks_on = 1;
    fork
      bench::ring_edges();
      bench::tx_monitor();
      bench::cycle_tracker();
      bench::sync_monitor();
      bench::x_monitor();
    join_none

    limit = test_name == "resets" ? 8.0e6 : 4.0e6;
    fork
      watchdog(limit);
    join_none

    // judge no output before the reset has acted
    #(100.0);
    monitors_on = 1;
    x_check_on = 1;

    case (test_name)
      "workload":     bench::test_workload();
      "forwarding":   bench::test_forwarding();
      "windows":      bench::test_windows();
      "nonirt":       bench::test_nonirt();
      "redundancy":   bench::test_redundancy();
      "reset_chip":   bench::test_reset_chip();
      "reset_port":   bench::test_reset_port();
      "reset_engine": bench::test_reset_engine();
      "resets":       bench::test_resets();
      "period_6ns":   bench::test_period();
      "period_8ns":   bench::test_period();
      "cycle":        bench::test_cycle();
      "bist":         bench::test_bist();
      "ring":         bench::test_ring();
      "protocol":     bench::test_protocol();
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase

    if (sync_width_min < 1.0e15)
      $display("FIGURE sync_out_cycles %0d", int'(sync_width_min));
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
