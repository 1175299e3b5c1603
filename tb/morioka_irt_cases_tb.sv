`timescale 1ns/1ps

// Chip testbench of single cases with their expected outcomes, driven through the pins and the register ring
module morioka_irt_cases_tb;

  // Registers
  localparam bit [14:0] REG_ID                  = 15'h0000;
  localparam bit [14:0] REG_STATUS              = 15'h0001;
  localparam bit [14:0] REG_CONTROL             = 15'h0002;
  localparam bit [14:0] REG_CYCLE_LENGTH        = 15'h0003;
  localparam bit [14:0] REG_CYCLE_TOLERANCE     = 15'h0004;
  localparam bit [14:0] REG_SWAP                = 15'h0005;
  localparam bit [14:0] REG_DEFAULT_EGRESS      = 15'h0006;
  localparam bit [14:0] REG_BIST                = 15'h0009;
  localparam bit [14:0] REG_TABLE_ADDR          = 15'h0010;
  localparam bit [14:0] REG_TABLE_DATA_LO       = 15'h0011;
  localparam bit [14:0] REG_TABLE_DATA_HI       = 15'h0012;
  localparam bit [14:0] REG_TABLE_CMD           = 15'h0013;
  localparam bit [14:0] REG_BYTE_TIME           = 15'h0014;
  localparam bit [14:0] REG_STAT_DECISION_GAP   = 15'h0020;
  localparam bit [14:0] REG_STAT_WINDOW_LATENCY = 15'h0021;
  localparam bit [14:0] REG_STAT_DECISIONS      = 15'h0022;
  localparam bit [14:0] REG_STAT_NONIRT_DROPS   = 15'h0024;
  localparam bit [14:0] REG_STAT_TIMEOUT_DROPS  = 15'h0025;
  localparam bit [14:0] REG_STAT_CYCLE_IGNORED  = 15'h0026;
  localparam bit [14:0] REG_STAT_FREE_CHUNKS    = 15'h0027;
  localparam bit [14:0] REG_STAT_FREE_THREADS   = 15'h0028;
  localparam bit [14:0] REG_PORT_RX_FRAMES      = 15'h0030;
  localparam bit [14:0] REG_PORT_TX_FRAMES      = 15'h0034;
  localparam bit [14:0] REG_PORT_RX_ERRORS      = 15'h0038;

  localparam int TABLE_FRAME_ID = 0;
  localparam int TABLE_PHASE    = 1;

  localparam bit [15:0] ETHERTYPE_IRT   = 16'h8892;
  localparam bit [15:0] ETHERTYPE_OTHER = 16'h0800;

  // Frame-ID entry classes
  localparam bit [1:0] CLASS_IRT  = 2'd0;
  localparam bit [1:0] CLASS_SYNC = 2'd1;

  // A sync frame's delay field follows the frame ID of an untagged frame. TIME_INC keeps its reset
  // value, so the time base counts 7.5 ns a core cycle at any other period.
  localparam int DELAY_BYTE     = 16;
  localparam int TIME_INC_RESET = 1920;

  // From the SFD at the receive pins to the SFD at the transmit pins, a sync frame spends 835 to
  // 860 ns more than the residence that it gains. The margin is one RMII period each side.
  localparam real RESIDENCE_SHORT_MIN_NS = 835.0 - 20.0;
  localparam real RESIDENCE_SHORT_MAX_NS = 860.0 + 20.0;

  localparam real RMII_NS = 20.0;
  localparam real RING_NS = 100.0;
  localparam real BYTE_NS = 80.0;

  // Dibits of a received frame, counted from the first preamble dibit
  localparam int SFD_DIBIT = 31;
  localparam int ID_DIBIT  = 95;

  localparam int WINDOW_LATENCY_LIMIT = 9;
  localparam int DECISION_GAP_LIMIT   = 8;

  // The chip's thread count, 12 unless a run builds another
`ifdef CASES_THREADS
  localparam int THREADS = `CASES_THREADS;
`else
  localparam int THREADS = 12;
`endif

  // The interface gives no delay from the transmit FIFO to tx_en. As in the chip bench's window
  // check, 2 core cycles and 100 ns are allowed for the crossing to the wire and the first dibit.
  localparam int  CROSSING_CYCLES = 2;
  localparam real CROSSING_NS     = 100.0;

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

  // The chip keeps its own THREADS unless the build names another; sign-off builds the bench
  // without it.
`ifdef CASES_THREADS
  morioka_irt #(.THREADS(THREADS)) dut (
`else
  morioka_irt dut (
`endif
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

  // Run settings and results
  string test_name;
  real   period_ns;
  int    cycle_length;
  int    checks_passed;
  int    checks_failed;

  // Clocks
  localparam real RMII_PHASE_NS = 1.3;
  localparam real RING_PHASE_NS = 7.1;

  bit clocks_on = 0;

  // A stretch of one high phase moves every later core clock edge against the other clocks
  real core_stretch_ns = 0.0;

  initial begin
    real stretch;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      stretch = core_stretch_ns;
      core_stretch_ns = 0.0;
      #(period_ns / 2.0 + stretch);
      clk_core = 0;
    end
  end

  task automatic shift_core_clock(real delay);
    core_stretch_ns = delay;
    wait (core_stretch_ns == 0.0);
  endtask

  initial begin
    wait (clocks_on);
    #(RMII_PHASE_NS);
    forever begin
      #(RMII_NS / 2.0);
      clk_rmii = ~clk_rmii;
    end
  end

  initial begin
    wait (clocks_on);
    #(RING_PHASE_NS);
    forever begin
      #(RING_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // Results

  function automatic void check(string item, bit passed, string text);
    if (passed) begin
      checks_passed++;
      $display("CHECK PASS item %s: %s", item, text);
    end else begin
      checks_failed++;
      $display("CHECK FAIL item %s: %s", item, text);
    end
  endfunction

  // A bench fault fails the run as a check of its own
  function automatic void setup_fault(string text);
    check("setup", 0, text);
  endfunction

  // A string literal in ?: is padded to the other operand's width in Verilator, so texts are chosen here
  function automatic string choose(bit condition, string if_true, string if_false);
    if (condition)
      return if_true;
    return if_false;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Frames

  class rx_frame;
    int           port;
    int           tag;
    bit           sync;
    byte unsigned bytes [$];
    int           toggle_dibits;
    realtime      first_sample;
    realtime      t_sfd;
    realtime      t_id;
    realtime      t_end;

    function int dibits();
      return 32 + 4 * bytes.size();
    endfunction

    function bit [1:0] dibit(int index);
      byte unsigned value;
      if (index < SFD_DIBIT)
        return 2'b01;
      if (index == SFD_DIBIT)
        return 2'b11;
      value = bytes[(index - 32) / 4];
      return value[2 * ((index - 32) % 4) +: 2];
    endfunction
  endclass

  class tx_record;
    int           port;
    int           tag;
    realtime      t_start;
    realtime      t_end;
    int           dibits;
    bit           preamble_good;
    bit           fcs_good;
    byte unsigned bytes [$];
  endclass

  int tag_next = 1;

  function automatic bit [31:0] crc32(const ref byte unsigned data [$], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // A frame of length bytes with its FCS; the tag stands in the source address
  function automatic rx_frame make_frame(int port, int length, bit [15:0] ethertype, bit [15:0] frame_id = 0);
    rx_frame frame;
    bit [31:0] fcs;
    frame = new();
    frame.port = port;
    frame.tag = tag_next;
    tag_next++;
    frame.sync = 0;
    frame.toggle_dibits = 0;
    for (int i = 0; i < 5; i++)
      frame.bytes.push_back(8'h00);
    frame.bytes[0] = 8'h02;
    frame.bytes.push_back(8'(port));
    frame.bytes.push_back(8'h02);
    frame.bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--)
      frame.bytes.push_back(8'(frame.tag >> (8 * i)));
    frame.bytes.push_back(ethertype[15:8]);
    frame.bytes.push_back(ethertype[7:0]);
    if (ethertype == ETHERTYPE_IRT) begin
      frame.bytes.push_back(frame_id[15:8]);
      frame.bytes.push_back(frame_id[7:0]);
    end
    while (frame.bytes.size() < length - 4)
      frame.bytes.push_back(8'(frame.tag * 7 + frame.bytes.size()));
    fcs = crc32(frame.bytes, frame.bytes.size());
    for (int i = 0; i < 4; i++)
      frame.bytes.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic int last_dibit(rx_frame frame);
    return frame.dibits() - 1;
  endfunction

  // Places a frame so that the chip samples its given dibit at the first RMII edge from a time on
  function automatic void place(rx_frame frame, int dibit, realtime when);
    realtime first_edge;
    real steps;
    first_edge = RMII_PHASE_NS + RMII_NS / 2.0;
    steps = $ceil((when - dibit * RMII_NS - first_edge) / RMII_NS - 1.0e-6);
    frame.first_sample = first_edge + steps * RMII_NS;
    frame.t_sfd = frame.first_sample + SFD_DIBIT * RMII_NS;
    frame.t_id = frame.first_sample + ID_DIBIT * RMII_NS;
    frame.t_end = frame.first_sample + last_dibit(frame) * RMII_NS;
  endfunction

  // Places a frame behind another on its port, with a gap of the given dibits
  function automatic void place_behind(rx_frame frame, rx_frame ahead, int gap_dibits = 48);
    place(frame, 0, ahead.t_end + (gap_dibits + 1) * RMII_NS);
  endfunction

  // RMII receive: inputs change half an RMII period ahead of the chip's sampling edge
  bit rx_busy [4];

  task automatic rx_drive(rx_frame frame);
    int p;
    p = frame.port - 1;
    if (frame.first_sample - RMII_NS / 2.0 < $realtime) begin
      setup_fault($sformatf("frame %0d on port %0d was placed in the past", frame.tag, frame.port));
      return;
    end
    wait_until(frame.first_sample - RMII_NS / 2.0);
    if (rx_busy[p]) begin
      setup_fault($sformatf("frame %0d overlaps the frame before it on port %0d", frame.tag, frame.port));
      return;
    end
    rx_busy[p] = 1;
    for (int i = 0; i < frame.dibits(); i++) begin
      rxd[p] = frame.dibit(i);
      crs_dv[p] = i < frame.dibits() - frame.toggle_dibits ? 1'b1 : i % 2 == 1;
      #(RMII_NS);
    end
    crs_dv[p] = 0;
    rxd[p] = 2'b00;
    rx_busy[p] = 0;
  endtask

  task automatic send(rx_frame frame);
    fork
      rx_drive(frame);
    join_none
  endtask

  // RMII transmit monitors, sampling at the falling edge of clk_rmii
  tx_record tx_log [4][$];
  tx_record tx_current [4];
  bit [1:0] tx_dibits [4][$];

  function automatic void tx_finish(int q, realtime t_end);
    tx_record record;
    byte unsigned frame_bytes [$];
    bit [31:0] fcs;
    record = tx_current[q];
    record.t_end = t_end;
    record.dibits = tx_dibits[q].size();
    for (int i = 0; i + 3 < tx_dibits[q].size(); i += 4)
      record.bytes.push_back({tx_dibits[q][i + 3], tx_dibits[q][i + 2], tx_dibits[q][i + 1], tx_dibits[q][i]});
    record.preamble_good = record.bytes.size() >= 8;
    for (int i = 0; i < 8 && i < record.bytes.size(); i++)
      if (record.bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
        record.preamble_good = 0;
    for (int i = 8; i < record.bytes.size(); i++)
      frame_bytes.push_back(record.bytes[i]);
    record.bytes = frame_bytes;
    record.tag = -1;
    record.fcs_good = 0;
    if (record.bytes.size() >= 16 && record.dibits % 4 == 0) begin
      record.tag = {record.bytes[8], record.bytes[9], record.bytes[10], record.bytes[11]};
      fcs = crc32(record.bytes, record.bytes.size() - 4);
      record.fcs_good = fcs == {record.bytes[$], record.bytes[$ - 1], record.bytes[$ - 2], record.bytes[$ - 3]};
    end
    tx_log[q].push_back(record);
    tx_current[q] = null;
  endfunction

  always @(negedge clk_rmii) begin
    for (int q = 0; q < 4; q++) begin
      if (tx_en[q] === 1'b1) begin
        if (tx_current[q] == null) begin
          tx_current[q] = new();
          tx_current[q].port = q + 1;
          tx_current[q].t_start = $realtime - RMII_NS / 2.0;
          tx_dibits[q].delete();
        end
        tx_dibits[q].push_back(txd[q]);
      end else if (tx_current[q] != null) begin
        tx_finish(q, $realtime - RMII_NS / 2.0);
      end
    end
  end

  // The transmission of a frame on a port, or null
  function automatic tx_record sent_on(int port, rx_frame frame);
    foreach (tx_log[port - 1][i])
      if (tx_log[port - 1][i].tag == frame.tag)
        return tx_log[port - 1][i];
    return null;
  endfunction

  // How much less than the time between the SFDs at the pins a sync frame's delay field gained, in
  // ns of the wire. The PHY samples each dibit at the rising edge after the one that drives it.
  function automatic real residence_short(tx_record record, rx_frame frame);
    bit [31:0] sent;
    bit [31:0] received;
    int added;
    realtime tx_sfd;
    sent = 0;
    received = 0;
    for (int i = 0; i < 4; i++) begin
      sent = {sent[23:0], record.bytes[DELAY_BYTE + i]};
      received = {received[23:0], frame.bytes[DELAY_BYTE + i]};
    end
    added = int'(sent - received);
    tx_sfd = record.t_start + (SFD_DIBIT + 1) * RMII_NS;
    return (tx_sfd - frame.t_sfd) - real'(added) * 256.0 * period_ns / TIME_INC_RESET;
  endfunction

  // Whether a frame went out whole, with its own bytes and a good FCS. A sync frame's delay field
  // must have gained its residence, and its FCS is then a new one.
  function automatic bit sent_whole(tx_record record, rx_frame frame);
    real short;
    if (record == null || !record.preamble_good || !record.fcs_good || record.bytes.size() != frame.bytes.size())
      return 0;
    if (frame.sync) begin
      short = residence_short(record, frame);
      if (short < RESIDENCE_SHORT_MIN_NS || short > RESIDENCE_SHORT_MAX_NS)
        return 0;
    end
    foreach (frame.bytes[i])
      if (record.bytes[i] != frame.bytes[i] &&
          !(frame.sync && ((i >= DELAY_BYTE && i < DELAY_BYTE + 4) || i >= frame.bytes.size() - 4)))
        return 0;
    return 1;
  endfunction

  // IRT cycle starts, seen as the rising edges of sync_out
  realtime sync_rises [$];
  int      sync_count = 0;

  always @(posedge sync_out) begin
    sync_rises.push_back($realtime);
    sync_count++;
  end

  task automatic next_cycle_start(output realtime start);
    int seen;
    seen = sync_count;
    wait (sync_count != seen);
    start = sync_rises[$];
  endtask

  // cycle_start_in is asynchronous and must be high for at least four core cycles; it is held
  // for six, and the chip realigns 3 to 4 cycles after its rising edge
  task automatic pulse_cycle_start(realtime rise);
    wait_until(rise);
    cycle_start_in = 1;
    #(6.0 * period_ns);
    cycle_start_in = 0;
  endtask

  // Time at which the cycle timer reaches a value, cycles_ahead cycles after the one that started at base
  function automatic realtime at_timer(realtime base, int cycles_ahead, int timer);
    return base + (real'(cycles_ahead) * cycle_length + timer) * period_ns;
  endfunction

  function automatic real timer_at(realtime base, realtime when);
    return (when - base) / period_ns;
  endfunction

  // Ring master. Inputs change at the falling edge of clk_ring, and ring_out is sampled there,
  // half a period ahead of the rising edge at which the chip takes the same bit.
  realtime   ring_end = -1.0e9;
  bit [47:0] ring_pending;
  bit        ring_pending_valid = 0;
  bit        ring_busy_allowed = 0;

  // From one command's end to the next's: the least gap, the falling edge and 48 bits
  localparam real RING_COMMAND_NS = 57.0 * RING_NS;

  task automatic ring_shift(input bit [47:0] command, output bit [47:0] answer);
    wait_until(ring_end + 8.0 * RING_NS);
    @(negedge clk_ring);
    for (int k = 0; k < 48; k++) begin
      answer[47 - k] = ring_out;
      ring_in = command[47 - k];
      ring_frame = 1;
      @(negedge clk_ring);
    end
    ring_frame = 0;
    ring_in = 0;
    ring_end = $realtime;
  endtask

  // Shifts one command and returns the answer to the command before it
  task automatic ring_command(input bit write, input bit [14:0] address, input bit [31:0] data,
                              output bit [47:0] answer);
    ring_shift({write, address, data}, answer);
    if (ring_pending_valid) begin
      if (answer[47:46] != 2'd0 && !(ring_busy_allowed && answer[47:46] == 2'd1))
        setup_fault($sformatf("ring %s of 0x%04h answered status %0d", choose(ring_pending[47], "write", "read"),
                              ring_pending[46:32], answer[47:46]));
      else if (answer[45:32] != ring_pending[45:32])
        setup_fault($sformatf("ring answer names 0x%04h for 0x%04h", answer[45:32], ring_pending[46:32]));
    end
    ring_pending = {write, address, data};
    ring_pending_valid = 1;
  endtask

  task automatic reg_write(bit [14:0] address, bit [31:0] data);
    bit [47:0] answer;
    ring_command(1, address, data, answer);
  endtask

  // Reads registers back to back; a read of ID behind them brings out the last answer
  task automatic reg_read_list(input bit [14:0] addresses [$], output bit [31:0] values [$]);
    bit [47:0] answer;
    values.delete();
    foreach (addresses[i]) begin
      ring_command(0, addresses[i], 0, answer);
      if (i > 0)
        values.push_back(answer[31:0]);
    end
    ring_command(0, REG_ID, 0, answer);
    values.push_back(answer[31:0]);
  endtask

  task automatic reg_read(input bit [14:0] address, output bit [31:0] value);
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    addresses.push_back(address);
    reg_read_list(addresses, values);
    value = values[0];
  endtask

  task automatic wait_ready();
    bit [47:0] answer;
    for (int tries = 0; tries < 20; tries++) begin
      ring_busy_allowed = 1;
      ring_command(0, REG_STATUS, 0, answer);
      ring_command(0, REG_ID, 0, answer);
      ring_busy_allowed = 0;
      if (answer[47:46] == 2'd0 && answer[0])
        return;
    end
    setup_fault("the chip never became ready");
  endtask

  // BIST with every port and the engine held in reset, which they stay in after it. The ring
  // answers busy through BIST and the table clear, about 5,400 core cycles, so the BIST register
  // is first read after that time.
  task automatic run_bist();
    bit [47:0] answer;
    reg_write(REG_CONTROL, 32'h0000_001F);
    reg_write(REG_BIST, 1);
    wait_until(ring_end + 5400.0 * period_ns);
    for (int tries = 0; tries < 20; tries++) begin
      ring_busy_allowed = 1;
      ring_command(0, REG_BIST, 0, answer);
      ring_command(0, REG_ID, 0, answer);
      ring_busy_allowed = 0;
      if (answer[47:46] == 2'd0 && answer[1]) begin
        if (answer[2])
          setup_fault("BIST failed");
        return;
      end
    end
    setup_fault("BIST never ended");
  endtask

  // Tables. The address and data registers keep their values, so only changed ones are written.
  bit [31:0] table_address_held;
  bit [31:0] table_low_held;
  bit [31:0] table_high_held;
  bit        table_held_valid = 0;

  task automatic table_write(int table_id, int index, bit [63:0] value);
    bit [31:0] address;
    address = {22'd0, 2'(table_id), 8'(index)};
    if (!table_held_valid || table_address_held != address)
      reg_write(REG_TABLE_ADDR, address);
    if (!table_held_valid || table_low_held != value[31:0])
      reg_write(REG_TABLE_DATA_LO, value[31:0]);
    if (!table_held_valid || table_high_held != value[63:32])
      reg_write(REG_TABLE_DATA_HI, value[63:32]);
    reg_write(REG_TABLE_CMD, 1);
    table_address_held = address;
    table_low_held = value[31:0];
    table_high_held = value[63:32];
    table_held_valid = 1;
  endtask

  // Ring commands that a table write needs with the registers as they are held
  function automatic int table_write_commands(int table_id, int index, bit [63:0] value);
    bit [31:0] address;
    int commands;
    address = {22'd0, 2'(table_id), 8'(index)};
    commands = 1;
    if (!table_held_valid || table_address_held != address)
      commands++;
    if (!table_held_valid || table_low_held != value[31:0])
      commands++;
    if (!table_held_valid || table_high_held != value[63:32])
      commands++;
    return commands;
  endfunction

  // Reads an entry through the data registers, which then no longer hold the last write
  task automatic table_read(input int table_id, input int index, output bit [63:0] value);
    bit [14:0] addresses [$];
    bit [31:0] values [$];
    reg_write(REG_TABLE_ADDR, {22'd0, 2'(table_id), 8'(index)});
    reg_write(REG_TABLE_CMD, 2);
    table_held_valid = 0;
    addresses = '{REG_TABLE_DATA_LO, REG_TABLE_DATA_HI};
    reg_read_list(addresses, values);
    value = {values[1], values[0]};
  endtask

  // A frame-ID entry at index frame_id[7:0]; egress has bit N-1 for port N
  task automatic load_frame_id(bit [15:0] frame_id, bit [3:0] egress, bit [7:0] window, bit redundant = 0,
                               bit [1:0] frame_class = CLASS_IRT);
    bit [63:0] entry;
    entry = '0;
    entry[63] = 1'b1;
    entry[62:47] = frame_id;
    entry[46:43] = egress;
    entry[42:35] = window;
    entry[34:33] = frame_class;
    entry[32] = redundant;
    table_write(TABLE_FRAME_ID, frame_id[7:0], entry);
  endtask

  // A phase entry for port 1 to 4
  function automatic bit [63:0] phase_entry(int port, bit [7:0] window, int start, int stop);
    bit [63:0] entry;
    entry = '0;
    entry[47] = 1'b1;
    entry[46:45] = 2'(port - 1);
    entry[44:37] = window;
    entry[36:19] = 18'(start);
    entry[18:1] = 18'(stop);
    return entry;
  endfunction

  // Writes a phase entry into the shadow table
  task automatic load_window(int index, int port, bit [7:0] window, int start, int stop);
    table_write(TABLE_PHASE, index, phase_entry(port, window, start, stop));
  endtask

  // Bring-up: chip reset, ready, cycle length and the byte time of the clock
  task automatic bring_up(int length);
    rst_n = 0;
    #(300.0);
    rst_n = 1;
    table_held_valid = 0;
    ring_pending_valid = 0;
    #(2500.0);
    wait_ready();
    reg_write(REG_CYCLE_LENGTH, length);
    cycle_length = length;
    if ($ceil(BYTE_NS / period_ns) != 11.0)
      reg_write(REG_BYTE_TIME, int'($ceil(BYTE_NS / period_ns)));
  endtask

  // Arms the swap of the phase tables and returns the cycle start at which it happened
  task automatic swap_tables(output realtime start);
    realtime armed;
    reg_write(REG_SWAP, 1);
    armed = ring_end;
    do
      next_cycle_start(start);
    while (start < armed + 500.0);
  endtask

  // Latest time by which the first dibit of a frame is on the wire, when its first word
  // enters the transmit FIFO within the window-latency bound of a reference time
  function automatic realtime window_bound(realtime reference);
    return reference + (WINDOW_LATENCY_LIMIT + CROSSING_CYCLES) * period_ns + CROSSING_NS;
  endfunction

  // Shortest window offset after the SFD for which the bound holds: the frame ID after 16 byte
  // times, then at most 64 cycles of lookup and first-word read, rounded up to 100 ns
  function automatic realtime decision_point(rx_frame frame);
    return frame.t_sfd + 100.0 * $ceil((16.0 * BYTE_NS + 64.0 * period_ns) / 100.0);
  endfunction

  task automatic read_counter(input bit [14:0] address, output int value);
    bit [31:0] data;
    reg_read(address, data);
    value = data;
  endtask

  // Reads a WC register and clears it, the write bringing out the read's answer
  task automatic take_counter(input bit [14:0] address, output int value);
    bit [47:0] answer;
    ring_command(0, address, 0, answer);
    ring_command(1, address, 0, answer);
    value = answer[31:0];
  endtask

  `include "cases_windows.svh"
  `include "cases_traffic.svh"
  `include "cases_registers.svh"

  // Watchdog, set for each run before the clocks start
  realtime watchdog_ns = 3.0e6;

  initial begin
    realtime limit;
    wait (clocks_on);
    limit = watchdog_ns;
    #(limit);
    check("watchdog", 0, $sformatf("run %s still going after %0.0f us", test_name, limit / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      rxd[p] = 2'b00;
      crs_dv[p] = 0;
      rx_er[p] = 0;
      rx_busy[p] = 0;
      tx_current[p] = null;
    end
    checks_passed = 0;
    checks_failed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "open_window";
    cycle_length = 133333;
    if (test_name == "short_run" || test_name == "waiting_gap")
      watchdog_ns = 8.0e6;
    if (test_name == "far_window" || test_name == "others_between" || test_name == "others_ahead")
      watchdog_ns = 10.0e6;
    clocks_on = 1;

    case (test_name)
      "open_window":    test_open_window();
      "staged_closed":  test_staged_closed();
      "staged_next":    test_staged_next();
      "early_window":   test_early_window();
      "short_window":   test_short_window();
      "other_windows":  test_other_windows();
      "line_rate":      test_line_rate();
      "thread_reserve": test_thread_reserve();
      "crs_toggle":     test_crs_toggle();
      "timeout_ports":  test_timeout_ports();
      "late_pulse":     test_late_pulse();
      "decision_gap":   test_decision_gap();
      "timeout_window": test_timeout_window();
      "short_run":      test_short_run();
      "waiting_gap":    test_waiting_gap();
      "far_window":     test_far_window();
      "ninth_thread":   test_ninth_thread();
      "first_decided":  test_first_decided();
      "others_between": test_others_between();
      "others_ahead":   test_others_ahead();
      "sync_gap":       test_sync_gap();
      default: setup_fault($sformatf("unknown test %s", test_name));
    endcase

    if (checks_passed + checks_failed == 0)
      setup_fault($sformatf("run %s made no check", test_name));
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed", checks_failed, checks_passed + checks_failed);
      $display("BENCH FAIL");
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
