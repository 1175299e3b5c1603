// Unit testbench of one port and the time base
`timescale 1ns/1ps

module port_tb;

  localparam THREADS = 8;
  localparam TW = $clog2(THREADS);
  localparam logic [15:0] TIME_INC_RESET = 16'd1920;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        clk_rmii = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_rmii_n = 1'b0;
  logic        port_core_reset = 1'b0;
  logic        engine_reset = 1'b0;
  logic        port_ready = 1'b0;

  always #3.75 clk_core = ~clk_core;
  always #10 clk_rmii = ~clk_rmii;

  // pins
  logic [1:0]  rxd = '0;
  logic        crs_dv = 1'b0;
  logic        rx_er = 1'b0;
  logic [1:0]  txd;
  logic        tx_en;

  // time base
  logic [15:0] time_inc = TIME_INC_RESET;
  logic        time_load = 1'b0;
  logic [63:0] time_load_value = '0;
  logic [63:0] time_ns;

  // receive side
  logic        rx_start;
  logic [63:0] rx_stamp;
  logic        rx_header_valid;
  logic [15:0] rx_ethertype;
  logic [15:0] rx_frame_id;
  logic        rx_vlan;
  logic        rx_word_valid;
  logic [63:0] rx_word;
  logic [3:0]  rx_word_bytes;
  logic        rx_word_last;
  logic        rx_word_bad;

  // transmit side
  logic [63:0] tx_word = '0;
  logic [3:0]  tx_bytes = '0;
  logic        tx_last = 1'b0;
  logic        tx_bad = 1'b0;
  logic [TW-1:0] tx_thread = '0;
  logic [7:0]  tx_window = '0;
  logic        tx_anytime = 1'b0;
  logic        tx_sync = 1'b0;
  logic [31:0] tx_rx_stamp = '0;
  logic        tx_stage = 1'b0;
  logic        tx_write = 1'b0;
  logic        tx_abort = 1'b0;
  logic        tx_return = 1'b0;
  logic        stage_coming = 1'b0;
  logic        stage_free;
  logic        wire_idle;
  logic        tx_returned;
  logic        tx_started;
  logic [TW-1:0] tx_start_thread;
  logic        tx_space;
  logic        tx_done;
  logic        window_open = 1'b0;
  logic [7:0]  open_window = '0;
  logic        window_strobe = 1'b0;

  // statistics
  logic        stat_rx_frame;
  logic        stat_tx_frame;
  logic        stat_rx_error;
  logic [31:0] stat_rx_stamp;
  logic [31:0] stat_tx_stamp;
  logic        latency_valid;
  logic [3:0]  latency_cycles;

  time_base u_time (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .time_inc  (time_inc),
    .load      (time_load),
    .load_time (time_load_value),
    .time_ns   (time_ns)
  );

  port #(.THREADS(THREADS)) u_dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_enable     (1'b0),
    .port_core_reset (port_core_reset),
    .engine_reset    (engine_reset),
    .port_ready      (port_ready),
    .clk_rmii        (clk_rmii),
    .rst_rmii_n      (rst_rmii_n),
    .rxd             (rxd),
    .crs_dv          (crs_dv),
    .rx_er           (rx_er),
    .txd             (txd),
    .tx_en           (tx_en),
    .time_ns         (time_ns),
    .rx_start        (rx_start),
    .rx_stamp        (rx_stamp),
    .rx_header_valid (rx_header_valid),
    .rx_ethertype    (rx_ethertype),
    .rx_frame_id     (rx_frame_id),
    .rx_vlan         (rx_vlan),
    .rx_word_valid   (rx_word_valid),
    .rx_word         (rx_word),
    .rx_word_bytes   (rx_word_bytes),
    .rx_word_last    (rx_word_last),
    .rx_word_bad     (rx_word_bad),
    .tx_word         (tx_word),
    .tx_bytes        (tx_bytes),
    .tx_last         (tx_last),
    .tx_bad          (tx_bad),
    .tx_thread       (tx_thread),
    .tx_window       (tx_window),
    .tx_anytime      (tx_anytime),
    .tx_sync         (tx_sync),
    .tx_rx_stamp     (tx_rx_stamp),
    .tx_stage        (tx_stage),
    .tx_write        (tx_write),
    .tx_abort        (tx_abort),
    .tx_return       (tx_return),
    .tx_hold         (1'b0),
    .stage_coming    (stage_coming),
    .stage_free      (stage_free),
    .wire_idle       (wire_idle),
    .tx_returned     (tx_returned),
    .tx_started      (tx_started),
    .tx_start_thread (tx_start_thread),
    .tx_space        (tx_space),
    .tx_done         (tx_done),
    .window_open     (window_open),
    .open_window     (open_window),
    .window_strobe   (window_strobe),
    .stat_rx_frame   (stat_rx_frame),
    .stat_tx_frame   (stat_tx_frame),
    .stat_rx_error   (stat_rx_error),
    .stat_rx_stamp   (stat_rx_stamp),
    .stat_tx_stamp   (stat_tx_stamp),
    .latency_valid   (latency_valid),
    .latency_cycles  (latency_cycles)
  );

  // checks
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // CRC-32 as IEEE 802.3 defines it: reflected 0xEDB88320, start all ones, final inversion
  function automatic logic [31:0] fcs_of(input logic [7:0] data[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ data[i][b]) begin
          crc = (crc >> 1) ^ 32'hEDB88320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // Stimulus is applied 1 ns after the core edge and 4 ns after the RMII edge
  // (inside the 2 to 10 ns input window); monitors sample on falling edges.
  task automatic core_tick();
    @(posedge clk_core);
    #1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      core_tick();
    end
  endtask

  // time base reference, checked every cycle
  logic [71:0] time_model = '0;
  logic [63:0] time_previous = '0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_model <= '0;
    end else if (time_load) begin
      time_model <= {time_load_value, 8'd0};
    end else begin
      time_model <= time_model + {56'd0, time_inc};
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (time_ns != time_model[71:8]) begin
        check(1'b0, $sformatf("time base %h, expected %h", time_ns, time_model[71:8]));
      end
    end
  end

  // receive monitor
  logic [7:0]  rx_got[$];
  int          rx_starts = 0;
  int          rx_ends = 0;
  int          rx_headers = 0;
  int          rx_words = 0;
  int          rx_header_words = 0;
  bit          rx_got_bad = 1'b0;
  int          rx_last_word_cycle = -100;
  int          core_cycle = 0;
  logic [15:0] rx_got_ethertype;
  logic [15:0] rx_got_frame_id;
  bit          rx_got_vlan;
  logic [63:0] rx_got_stamp;
  logic [63:0] rx_expected_stamp;
  int          rx_frame_pulses = 0;
  int          rx_error_pulses = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    time_previous <= time_ns;
    if (rx_start) begin
      rx_starts++;
      rx_words = 0;
      rx_got.delete();
      rx_got_stamp = rx_stamp;
      rx_expected_stamp = time_previous;
    end
    if (rx_header_valid) begin
      rx_headers++;
      rx_header_words = rx_words;
      rx_got_ethertype = rx_ethertype;
      rx_got_frame_id = rx_frame_id;
      rx_got_vlan = rx_vlan;
    end
    if (rx_word_valid) begin
      check(core_cycle - rx_last_word_cycle >= 8, "words at least 8 cycles apart");
      rx_last_word_cycle = core_cycle;
      rx_words++;
      check(rx_word_bytes >= 1 && rx_word_bytes <= 8, "word bytes in 1 to 8");
      check(rx_word_last || rx_word_bytes == 8, "only the last word is short");
      for (int k = 0; k < 8; k++) begin
        if (k < int'(rx_word_bytes)) begin
          rx_got.push_back(rx_word[63 - 8 * k -: 8]);
        end else begin
          check(rx_word[63 - 8 * k -: 8] == 8'd0, "bytes past the count are zero");
        end
      end
      if (rx_word_last) begin
        rx_ends++;
        rx_got_bad = rx_word_bad;
      end else begin
        check(!rx_word_bad, "bad only with the last word");
      end
    end
    if (stat_rx_frame) begin
      rx_frame_pulses++;
    end
    if (stat_rx_error) begin
      rx_error_pulses++;
    end
  end

  // RMII receive model, one dibit per 20 ns, least significant dibit first
  task automatic rmii_dibit(input logic [1:0] dibit, input bit valid, input bit error);
    @(posedge clk_rmii);
    #4;
    rxd = dibit;
    crs_dv = valid;
    rx_er = error;
  endtask

  // Sends preamble, SFD and the given bytes (FCS included). error_dibit marks
  // one data dibit with rx_er, and toggle_tail drops crs_dv on the odd dibits
  // of the last two bytes as a PHY does when the carrier ends first. With
  // ready_at_sfd, port_ready rises at the first core edge ready_delay ns
  // after the SFD dibit is driven; it is sampled 16 ns after that.
  bit   ready_at_sfd = 1'b0;
  real  ready_delay = 8.5;
  event sfd_driven;

  initial begin
    forever begin
      @(sfd_driven);
      if (ready_at_sfd) begin
        ready_at_sfd = 1'b0;
        #(ready_delay);
        @(posedge clk_core);
        port_ready <= 1'b1;
      end
    end
  end

  task automatic rmii_frame(input logic [7:0] data[$], input int error_dibit, input bit toggle_tail);
    for (int i = 0; i < 31; i++) begin
      rmii_dibit(2'b01, 1'b1, 1'b0);
    end
    rmii_dibit(2'b11, 1'b1, 1'b0);
    -> sfd_driven;
    foreach (data[i]) begin
      for (int d = 0; d < 4; d++) begin
        rmii_dibit(data[i][2 * d +: 2], !(toggle_tail && i >= data.size() - 2 && d[0]), 4 * i + d == error_dibit);
      end
    end
    rmii_dibit(2'b00, 1'b0, 1'b0);
    repeat (47) begin
      rmii_dibit(2'b00, 1'b0, 1'b0);
    end
  endtask

  function automatic void append_fcs(ref logic [7:0] data[$], input bit corrupt);
    logic [31:0] fcs;
    fcs = fcs_of(data);
    if (corrupt) begin
      fcs = fcs ^ 32'h0000_0100;
    end
    for (int k = 0; k < 4; k++) begin
      data.push_back(fcs[8 * k +: 8]);
    end
  endfunction

  // frame builders
  function automatic void make_frame(ref logic [7:0] data[$], input int length, input logic [15:0] ethertype, input logic [15:0] frame_id, input bit vlan);
    data.delete();
    for (int i = 0; i < length; i++) begin
      data.push_back(8'($urandom));
    end
    if (length >= 20) begin
      if (vlan) begin
        data[12] = 8'h81;
        data[13] = 8'h00;
        data[16] = ethertype[15:8];
        data[17] = ethertype[7:0];
        data[18] = frame_id[15:8];
        data[19] = frame_id[7:0];
      end else begin
        data[12] = ethertype[15:8];
        data[13] = ethertype[7:0];
        data[14] = frame_id[15:8];
        data[15] = frame_id[7:0];
      end
    end
  endfunction

  // one receive case: the frame with its FCS goes in, the words come out
  task automatic receive_case(input string name, input int length, input bit vlan, input bit corrupt, input int error_dibit, input bit toggle_tail, input bit expect_bad);
    logic [7:0] data[$];
    logic [7:0] sent[$];
    int starts;
    int ends;
    int headers;
    int frame_pulses;
    int error_pulses;
    int forwarded;
    $display("%0t: %s", $time, name);
    starts = rx_starts;
    ends = rx_ends;
    headers = rx_headers;
    frame_pulses = rx_frame_pulses;
    error_pulses = rx_error_pulses;
    make_frame(data, length, 16'h8892, 16'($urandom), vlan);
    sent = data;
    append_fcs(sent, corrupt);
    rmii_frame(sent, error_dibit, toggle_tail);
    core_wait(20);
    forwarded = length < 1536 ? length : 1536;
    check(rx_starts == starts + 1, {name, ": one rx_start"});
    check(rx_ends == ends + 1, {name, ": one last word"});
    check(rx_headers == headers + 1, {name, ": one header pulse"});
    check(rx_header_words <= 2, {name, ": header before or with the third word"});
    check(rx_got.size() == (forwarded > 0 ? forwarded : 1), $sformatf("%s: %0d bytes forwarded, expected %0d", name, rx_got.size(), forwarded));
    if (rx_got.size() == forwarded) begin
      for (int i = 0; i < forwarded; i++) begin
        if (rx_got[i] != data[i]) begin
          check(1'b0, $sformatf("%s: byte %0d is %h, expected %h", name, i, rx_got[i], data[i]));
          break;
        end
      end
    end
    check(rx_got_bad == expect_bad, $sformatf("%s: bad flag %0d, expected %0d", name, rx_got_bad, expect_bad));
    check(rx_frame_pulses == frame_pulses + 1, {name, ": rx frame statistic"});
    check(rx_error_pulses == error_pulses + (expect_bad ? 1 : 0), {name, ": rx error statistic"});
    check(rx_got_stamp == rx_expected_stamp, {name, ": receive stamp is the time at the start"});
    check(stat_rx_stamp == rx_got_stamp[31:0], {name, ": last receive stamp"});
    if (length >= 20) begin
      check(rx_got_vlan == vlan, {name, ": VLAN flag"});
      check(rx_got_ethertype == 16'h8892, $sformatf("%s: EtherType %h", name, rx_got_ethertype));
      check(rx_got_frame_id == (vlan ? {data[18], data[19]} : {data[14], data[15]}), {name, ": frame ID"});
    end
  endtask

  // transmit monitor: decodes every frame on txd and tx_en
  logic [7:0]  wire_bytes[$];
  logic [1:0]  wire_dibits[$];
  int          wire_frames = 0;
  int          wire_fcs_state = 0;
  bit          wire_preamble_ok = 1'b0;
  int          wire_gap = 1000;
  int          wire_gap_last = 1000;
  realtime     wire_end_time = 0;
  realtime     wire_end_previous = 0;
  bit          wire_seen = 1'b0;
  bit          wire_cut_allowed = 1'b0;

  always @(negedge clk_rmii) begin
    if (tx_en) begin
      if (!wire_seen) begin
        check(wire_gap >= 48, $sformatf("gap of %0d dibits before a frame", wire_gap));
        wire_gap_last = wire_gap;
      end
      wire_seen = 1'b1;
      wire_dibits.push_back(txd);
      wire_gap = 0;
    end else begin
      if (wire_seen) begin
        logic [7:0] frame[$];
        logic [7:0] payload[$];
        logic [31:0] fcs;
        logic [31:0] expected;
        check(wire_cut_allowed || wire_dibits.size() % 4 == 0, "whole bytes on the wire");
        frame.delete();
        for (int i = 0; i + 3 < wire_dibits.size(); i += 4) begin
          frame.push_back({wire_dibits[i + 3], wire_dibits[i + 2], wire_dibits[i + 1], wire_dibits[i]});
        end
        wire_preamble_ok = frame.size() >= 12;
        for (int i = 0; i < 7 && i < frame.size(); i++) begin
          if (frame[i] != 8'h55) begin
            wire_preamble_ok = 1'b0;
          end
        end
        if (frame.size() >= 8 && frame[7] != 8'hD5) begin
          wire_preamble_ok = 1'b0;
        end
        payload.delete();
        wire_fcs_state = 2;
        if (frame.size() >= 12) begin
          for (int i = 8; i < frame.size() - 4; i++) begin
            payload.push_back(frame[i]);
          end
          fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
          expected = fcs_of(payload);
          wire_fcs_state = fcs == expected ? 0 : (fcs == ~expected ? 1 : 2);
        end
        wire_bytes = payload;
        wire_end_previous = wire_end_time;
        wire_end_time = $realtime;
        wire_frames++;
        wire_dibits.delete();
      end
      wire_seen = 1'b0;
      wire_gap++;
    end
  end

  // transmit event monitor
  int          started_events = 0;
  int          done_events = 0;
  int          latency_events = 0;
  int          latency_last = 0;
  int          returned_events = 0;
  bit          writing = 1'b0;
  realtime     stage_time = 0;
  int          since_strobe = 0;
  int          started_after_strobe = 0;
  realtime     started_time = 0;
  logic [31:0] started_stamp;
  logic [TW-1:0] started_thread;

  always @(negedge clk_core) begin
    since_strobe = window_strobe ? 0 : since_strobe + 1;
    if (tx_started) begin
      started_events++;
      started_after_strobe = since_strobe;
      started_time = $realtime;
      started_stamp = stat_tx_stamp;
      started_thread = tx_start_thread;
      check(stat_tx_frame, "tx frame statistic with tx_started");
    end
    if (tx_done || tx_abort || engine_reset || port_core_reset) begin
      writing = 1'b0;
    end
    if (tx_done) begin
      done_events++;
    end
    if (tx_returned) begin
      returned_events++;
      check(!tx_started, "no start with a give-back");
    end
    // the staging register is free only once the frame before it is written
    if (rst_core_n && stage_free && writing) begin
      check(1'b0, "stage free while a frame is written");
    end
    if (tx_started) begin
      writing = 1'b1;
    end
    if (tx_stage) begin
      stage_time = $realtime;
    end
    if (latency_valid) begin
      latency_events++;
      latency_last = int'(latency_cycles);
    end
  end

  // engine model: stages the first word and feeds later words while tx_space
  bit feeder_stop = 1'b0;
  int feeder_pause_word = -1;
  int feeder_pause_cycles = 0;

  function automatic logic [63:0] word_of(input logic [7:0] data[$], input int index);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < 8; k++) begin
      if (8 * index + k < data.size()) begin
        word[63 - 8 * k -: 8] = data[8 * index + k];
      end
    end
    return word;
  endfunction

  function automatic logic [3:0] bytes_of(input int length, input int index);
    int left;
    left = length - 8 * index;
    return left >= 8 ? 4'd8 : 4'(left);
  endfunction

  task automatic engine_frame(input logic [7:0] data[$], input logic [7:0] window, input bit anytime, input bit sync, input logic [31:0] receive_stamp, input bit end_bad, input logic [TW-1:0] thread);
    int words;
    words = (data.size() + 7) / 8;
    while (!stage_free) begin
      core_tick();
    end
    tx_word = word_of(data, 0);
    tx_bytes = bytes_of(data.size(), 0);
    tx_last = words == 1;
    tx_bad = words == 1 && end_bad;
    tx_thread = thread;
    tx_window = anytime ? 8'd0 : window;
    tx_anytime = anytime;
    tx_sync = sync;
    tx_rx_stamp = receive_stamp;
    tx_stage = 1'b1;
    core_tick();
    tx_stage = 1'b0;
    for (int k = 1; k < words && !feeder_stop; k++) begin
      tx_write = 1'b0;
      if (k == feeder_pause_word) begin
        core_wait(feeder_pause_cycles);
      end
      while (!tx_space && !feeder_stop) begin
        core_tick();
      end
      if (feeder_stop) begin
        break;
      end
      tx_word = word_of(data, k);
      tx_bytes = bytes_of(data.size(), k);
      tx_last = k == words - 1;
      tx_bad = k == words - 1 && end_bad;
      tx_write = 1'b1;
      core_tick();
    end
    tx_write = 1'b0;
  endtask

  task automatic wait_wire(input int frames, input int limit_cycles);
    int waited;
    waited = 0;
    while (wire_frames < frames && waited < limit_cycles) begin
      core_tick();
      waited++;
    end
    // let the gap pass so the next frame finds the port idle
    core_wait(140);
  endtask

  task automatic check_wire(input string name, input logic [7:0] data[$], input int fcs_state);
    $display("%0t: %s", $time, name);
    check(wire_preamble_ok, {name, ": preamble and SFD"});
    check(wire_fcs_state == fcs_state, $sformatf("%s: FCS state %0d, expected %0d", name, wire_fcs_state, fcs_state));
    check(wire_bytes.size() == data.size(), $sformatf("%s: %0d bytes on the wire, expected %0d", name, wire_bytes.size(), data.size()));
    if (wire_bytes.size() == data.size()) begin
      for (int i = 0; i < data.size(); i++) begin
        if (wire_bytes[i] != data[i]) begin
          check(1'b0, $sformatf("%s: wire byte %0d is %h, expected %h", name, i, wire_bytes[i], data[i]));
          break;
        end
      end
    end
  endtask

  // A cut frame must be a prefix of the frame followed by the inverted FCS of that prefix.
  task automatic check_cut(input string name, input logic [7:0] data[$]);
    $display("%0t: %s", $time, name);
    check(wire_preamble_ok, {name, ": preamble and SFD"});
    check(wire_fcs_state == 1, $sformatf("%s: FCS state %0d, expected inverted", name, wire_fcs_state));
    check(wire_bytes.size() >= 1 && wire_bytes.size() < data.size(), $sformatf("%s: cut at %0d of %0d bytes", name, wire_bytes.size(), data.size()));
    for (int i = 0; i < wire_bytes.size() && i < data.size(); i++) begin
      if (wire_bytes[i] != data[i]) begin
        check(1'b0, $sformatf("%s: wire byte %0d is %h, expected %h", name, i, wire_bytes[i], data[i]));
        break;
      end
    end
  endtask

  // no zero bytes, so that a zero byte the frame never had shows at the cut
  function automatic void avoid_zero_bytes(ref logic [7:0] data[$]);
    for (int i = 0; i < data.size(); i++) begin
      if (data[i] == 8'h00) begin
        data[i] = 8'h5A;
      end
    end
  endfunction

  // schedule model
  task automatic strobe_window(input logic [7:0] id, input bit open_late);
    open_window = id;
    window_strobe = 1'b1;
    window_open = !open_late;
    core_tick();
    window_strobe = 1'b0;
    window_open = 1'b1;
  endtask

  task automatic close_window();
    window_open = 1'b0;
    open_window = '0;
  endtask

  // time base alone
  task automatic time_base_test();
    time_load_value = 64'h0000_0001_FFFF_FF00;
    time_load = 1'b1;
    core_tick();
    time_load = 1'b0;
    core_wait(100);
    time_inc = 16'hFFFF;
    core_wait(1000);
    time_load_value = 64'hFFFF_FFFF_FFFF_FF80;
    time_load = 1'b1;
    core_tick();
    time_load = 1'b0;
    core_wait(40);
    check(time_ns < 64'h0000_0000_0001_0000, "time base wraps at 2^64");
    time_load_value = 64'h0000_0000_0000_FFFF;
    time_load = 1'b1;
    core_tick();
    time_load = 1'b0;
    core_wait(3);
    check(time_ns[63:16] == 48'd1, "carry right after a load");
    time_inc = TIME_INC_RESET;
    time_load_value = 64'h0000_0000_FFFF_0000;
    time_load = 1'b1;
    core_tick();
    time_load = 1'b0;
  endtask

  logic [7:0] frame_a[$];
  logic [7:0] frame_b[$];
  logic [7:0] expected[$];
  int         frames_before;
  int         starts_before;
  int         done_before;
  logic [31:0] field;
  bit         behind_tag;

  // frames while not ready are ignored
  task automatic receive_not_ready();
    starts_before = rx_starts;
    make_frame(frame_a, 64, 16'h8892, 16'h1234, 1'b0);
    append_fcs(frame_a, 1'b0);
    rmii_frame(frame_a, -1, 1'b0);
    core_wait(20);
    check(rx_starts == starts_before, "no frame taken while not ready");
  endtask

  // ready in the core cycle before the SFD is sampled
  task automatic receive_ready_at_sfd();
    ready_at_sfd = 1'b1;
    receive_case("ready at the SFD", 64, 1'b0, 1'b0, -1, 1'b0, 1'b0);
  endtask

  // ready 70 ns after the SFD is sampled is in mid-frame
  task automatic receive_ready_after_sfd();
    port_ready = 1'b0;
    core_wait(10);
    starts_before = rx_starts;
    ready_at_sfd = 1'b1;
    ready_delay = 86.0;
    make_frame(frame_a, 64, 16'h8892, 16'h1235, 1'b0);
    append_fcs(frame_a, 1'b0);
    rmii_frame(frame_a, -1, 1'b0);
    ready_delay = 8.5;
    core_wait(20);
    check(port_ready && rx_starts == starts_before, "frame whose SFD came before ready is skipped");
  endtask

  // good frames
  task automatic receive_good_frames();
    receive_case("minimum frame", 60, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    receive_case("odd length", 123, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    receive_case("VLAN frame", 77, 1'b1, 1'b0, -1, 1'b0, 1'b0);
    receive_case("crs_dv toggling at the end", 64, 1'b0, 1'b0, -1, 1'b1, 1'b0);
    receive_case("largest good frame", 1532, 1'b0, 1'b0, -1, 1'b0, 1'b0);
  endtask

  // bad frames
  task automatic receive_bad_frames();
    receive_case("FCS error", 80, 1'b0, 1'b1, -1, 1'b0, 1'b1);
    receive_case("rx_er", 80, 1'b0, 1'b0, 150, 1'b0, 1'b1);
    receive_case("runt", 59, 1'b0, 1'b0, -1, 1'b0, 1'b1);
    receive_case("short runt", 18, 1'b0, 1'b0, -1, 1'b0, 1'b1);
    receive_case("one byte over", 1533, 1'b0, 1'b0, -1, 1'b0, 1'b1);
    receive_case("giant", 1600, 1'b0, 1'b0, -1, 1'b0, 1'b1);
  endtask

  // a port that becomes ready in mid-frame waits for the next frame
  task automatic receive_ready_mid_frame();
    port_ready = 1'b0;
    core_wait(10);
    starts_before = rx_starts;
    make_frame(frame_a, 200, 16'h8892, 16'h0042, 1'b0);
    append_fcs(frame_a, 1'b0);
    fork
      rmii_frame(frame_a, -1, 1'b0);
      begin
        core_wait(300);
        port_ready = 1'b1;
      end
    join
    core_wait(20);
    check(rx_starts == starts_before, "frame in progress at ready is skipped");
    receive_case("first frame after ready in mid-frame", 64, 1'b0, 1'b0, -1, 1'b0, 1'b0);
  endtask

  // readiness lost in mid-frame drops the rest of the frame
  task automatic receive_ready_lost();
    starts_before = rx_starts;
    frames_before = rx_ends;
    make_frame(frame_a, 300, 16'h8892, 16'h0043, 1'b0);
    append_fcs(frame_a, 1'b0);
    fork
      rmii_frame(frame_a, -1, 1'b0);
      begin
        core_wait(600);
        port_ready = 1'b0;
        core_wait(100);
        port_ready = 1'b1;
      end
    join
    core_wait(20);
    check(rx_starts == starts_before + 1 && rx_ends == frames_before, "frame cut by readiness has no last word");
    receive_case("frame after readiness returns", 64, 1'b0, 1'b0, -1, 1'b0, 1'b0);
  endtask

  // non-IRT frame moves at once
  task automatic transmit_non_irt();
    make_frame(frame_a, 100, 16'h0800, 16'h0000, 1'b0);
    frames_before = wire_frames;
    starts_before = started_events;
    done_before = done_events;
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd5);
    wait_wire(frames_before + 1, 3000);
    check(started_events == starts_before + 1 && done_events == done_before + 1, "one tx_started and one tx_done");
    check_wire("non-IRT frame", frame_a, 0);
    check(started_thread == 3'd5, "tx_start_thread names the thread");
    check(stage_free, "stage free after the frame");
  endtask

  // IRT frame waits for its window
  task automatic transmit_window();
    make_frame(frame_a, 64, 16'h8892, 16'h0101, 1'b0);
    frames_before = wire_frames;
    starts_before = started_events;
    fork
      engine_frame(frame_a, 8'd9, 1'b0, 1'b0, 32'd0, 1'b0, 3'd2);
      begin
        core_wait(10);
        strobe_window(8'd3, 1'b0);
        core_wait(50);
        check(started_events == starts_before, "no start in another window");
        close_window();
        core_wait(5);
        strobe_window(8'd9, 1'b0);
        core_wait(5);
        check(started_events == starts_before + 1, "start in its own window");
        check(started_after_strobe == 1, "first word written in the strobe cycle");
        check(latency_last == 1, $sformatf("window latency %0d, expected 1", latency_last));
      end
    join
    wait_wire(frames_before + 1, 3000);
    close_window();
    check_wire("IRT frame in its window", frame_a, 0);
  endtask

  // window level one cycle after the strobe
  task automatic transmit_window_late();
    make_frame(frame_a, 70, 16'h8892, 16'h0102, 1'b0);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd12, 1'b0, 1'b0, 32'd0, 1'b0, 3'd1);
      begin
        core_wait(10);
        strobe_window(8'd12, 1'b1);
        core_wait(5);
        check(latency_last == 2, $sformatf("window latency %0d, expected 2", latency_last));
      end
    join
    wait_wire(frames_before + 1, 3000);
    close_window();
    check_wire("IRT frame with late level", frame_a, 0);
  endtask

  // residence time without and with a VLAN tag, across the 2^32 wrap
  task automatic transmit_residence();
    for (int pass = 0; pass < 2; pass++) begin
      behind_tag = pass[0];
      time_load_value = 64'h0000_0002_FFFF_FE00;
      time_load = 1'b1;
      core_tick();
      time_load = 1'b0;
      make_frame(frame_a, 90, 16'h8892, 16'h0200, behind_tag);
      frames_before = wire_frames;
      fork
        engine_frame(frame_a, 8'd4, 1'b0, 1'b1, 32'hFFFF_F000, 1'b0, 3'd6);
        begin
          core_wait(80);
          strobe_window(8'd4, 1'b0);
        end
      join
      wait_wire(frames_before + 1, 3000);
      close_window();
      expected = frame_a;
      field = behind_tag ? {frame_a[20], frame_a[21], frame_a[22], frame_a[23]} : {frame_a[16], frame_a[17], frame_a[18], frame_a[19]};
      field = field + (started_stamp - 32'hFFFF_F000);
      for (int k = 0; k < 4; k++) begin
        expected[(behind_tag ? 20 : 16) + k] = field[31 - 8 * k -: 8];
      end
      check(started_stamp < 32'h0000_1000, "transmit stamp after the wrap");
      check_wire(behind_tag ? "sync frame behind a tag" : "sync frame", expected, 0);
    end
  endtask

  // bad end from the engine
  task automatic transmit_bad_end();
    make_frame(frame_a, 66, 16'h0800, 16'h0, 1'b0);
    frames_before = wire_frames;
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b1, 3'd0);
    wait_wire(frames_before + 1, 3000);
    check_wire("frame ending bad", frame_a, 1);
  endtask

  // Back-to-back frames: the second is staged while the first is still on
  // the wire and follows it exactly 48 dibits behind, IRT or not.
  task automatic transmit_back_to_back();
    make_frame(frame_a, 64, 16'h0800, 16'h0, 1'b0);
    make_frame(frame_b, 64, 16'h0800, 16'h0, 1'b0);
    frames_before = wire_frames;
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
    engine_frame(frame_b, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd1);
    wait_wire(frames_before + 2, 6000);
    check_wire("second of two frames", frame_b, 0);
    check(stage_time < wire_end_previous, "second frame staged before the first frame ended");
    check(wire_gap_last == 48, $sformatf("gap of %0d dibits between back-to-back frames", wire_gap_last));
    check(started_time > wire_end_previous + 850.0 && started_time < wire_end_time, "second frame moves at the end of the first frame's gap");

    make_frame(frame_a, 64, 16'h8892, 16'h0110, 1'b0);
    make_frame(frame_b, 64, 16'h8892, 16'h0111, 1'b0);
    frames_before = wire_frames;
    strobe_window(8'd5, 1'b0);
    engine_frame(frame_a, 8'd5, 1'b0, 1'b0, 32'd0, 1'b0, 3'd2);
    engine_frame(frame_b, 8'd5, 1'b0, 1'b0, 32'd0, 1'b0, 3'd3);
    wait_wire(frames_before + 2, 6000);
    close_window();
    check_wire("second of two IRT frames", frame_b, 0);
    check(wire_gap_last == 48, $sformatf("gap of %0d dibits between back-to-back IRT frames", wire_gap_last));
  endtask

  // A staged IRT word asked back returns to the engine unsent, and a move in
  // the same cycle wins over the request.
  task automatic transmit_give_back();
    int returns_before;
    logic [7:0] word_a[$];
    make_frame(frame_a, 64, 16'h8892, 16'h0120, 1'b0);
    word_a = frame_a[0:7];
    frames_before = wire_frames;
    starts_before = started_events;
    returns_before = returned_events;
    engine_frame(word_a, 8'd6, 1'b0, 1'b0, 32'd0, 1'b0, 3'd4);
    core_wait(3);
    check(!stage_free, "word staged");
    tx_return = 1'b1;
    core_tick();
    tx_return = 1'b0;
    core_wait(3);
    check(returned_events == returns_before + 1, "one tx_returned");
    check(stage_free && tx_space, "register free after the give-back");
    strobe_window(8'd6, 1'b0);
    core_wait(1500);
    close_window();
    check(wire_frames == frames_before && started_events == starts_before, "given-back word never sent");

    frames_before = wire_frames;
    returns_before = returned_events;
    fork
      engine_frame(frame_a, 8'd6, 1'b0, 1'b0, 32'd0, 1'b0, 3'd4);
      begin
        core_wait(20);
        tx_return = 1'b1;
        strobe_window(8'd6, 1'b0);
        tx_return = 1'b0;
        core_wait(3);
        check(returned_events == returns_before && started_events == starts_before + 1, "move wins over a give-back");
      end
    join
    wait_wire(frames_before + 1, 3000);
    close_window();
    check_wire("IRT frame moved against a give-back", frame_a, 0);
  endtask

  // The window latency counts from the strobe for a word still on its way,
  // and not for one that turns out to be for another window.
  task automatic transmit_latency_coming();
    int events_before;
    make_frame(frame_a, 64, 16'h8892, 16'h0130, 1'b0);
    frames_before = wire_frames;
    stage_coming = 1'b1;
    strobe_window(8'd10, 1'b0);
    core_wait(3);
    engine_frame(frame_a, 8'd10, 1'b0, 1'b0, 32'd0, 1'b0, 3'd1);
    stage_coming = 1'b0;
    core_wait(3);
    check(latency_last == 6, $sformatf("window latency %0d for a word on its way, expected 6", latency_last));
    wait_wire(frames_before + 1, 3000);
    close_window();

    make_frame(frame_b, 64, 16'h8892, 16'h0131, 1'b0);
    frame_b = frame_b[0:7];
    events_before = latency_events;
    stage_coming = 1'b1;
    strobe_window(8'd10, 1'b0);
    core_wait(3);
    engine_frame(frame_b, 8'd11, 1'b0, 1'b0, 32'd0, 1'b0, 3'd1);
    stage_coming = 1'b0;
    core_wait(5);
    close_window();
    tx_return = 1'b1;
    core_tick();
    tx_return = 1'b0;
    core_wait(3);
    make_frame(frame_a, 64, 16'h8892, 16'h0132, 1'b0);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd11, 1'b0, 1'b0, 32'd0, 1'b0, 3'd2);
      begin
        core_wait(20);
        strobe_window(8'd11, 1'b0);
      end
    join
    wait_wire(frames_before + 1, 3000);
    close_window();
    check(latency_events == events_before + 1 && latency_last == 1, "no figure for a word of another window");
  endtask

  // underrun: the FIFO runs empty, the rest of the frame is dropped
  task automatic transmit_underrun();
    make_frame(frame_a, 64, 16'h0800, 16'h0, 1'b0);
    frames_before = wire_frames;
    feeder_pause_word = 1;
    feeder_pause_cycles = 400;
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
    feeder_pause_word = -1;
    wait_wire(frames_before + 1, 3000);
    expected = frame_a[0:7];
    check_wire("underrun", expected, 1);
    core_wait(400);
    check(wire_frames == frames_before + 1, "rest of an underrun frame not sent");
    make_frame(frame_a, 64, 16'h0800, 16'h0, 1'b0);
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
    wait_wire(frames_before + 2, 3000);
    check_wire("frame after an underrun", frame_a, 0);
  endtask

  // abort in mid-frame
  task automatic transmit_abort();
    make_frame(frame_a, 400, 16'h0800, 16'h0, 1'b0);
    avoid_zero_bytes(frame_a);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
      begin
        core_wait(1200);
        tx_abort = 1'b1;
        feeder_stop = 1'b1;
        core_tick();
        tx_abort = 1'b0;
      end
    join
    feeder_stop = 1'b0;
    wait_wire(frames_before + 1, 3000);
    check_cut("aborted frame", frame_a);
    check(wire_bytes.size() > 64 && wire_bytes.size() < 200, $sformatf("aborted frame cut at %0d bytes", wire_bytes.size()));
    check(stage_free && tx_space, "staging and queue empty after the abort");

    // abort before the preamble ends, with only the first bytes in the FIFO
    make_frame(frame_a, 200, 16'h0800, 16'h0, 1'b0);
    avoid_zero_bytes(frame_a);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
      begin
        core_wait(10);
        tx_abort = 1'b1;
        feeder_stop = 1'b1;
        core_tick();
        tx_abort = 1'b0;
      end
    join
    feeder_stop = 1'b0;
    wait_wire(frames_before + 1, 3000);
    check_cut("frame aborted in its preamble", frame_a);
    check(wire_bytes.size() <= 8, $sformatf("frame aborted in its preamble cut at %0d bytes", wire_bytes.size()));
  endtask

  // engine reset drops a staged frame and ends the frame being sent
  task automatic transmit_engine_reset();
    make_frame(frame_a, 400, 16'h0800, 16'h0, 1'b0);
    avoid_zero_bytes(frame_a);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
      begin
        core_wait(1000);
        engine_reset = 1'b1;
        feeder_stop = 1'b1;
        core_wait(20);
        engine_reset = 1'b0;
      end
    join
    feeder_stop = 1'b0;
    wait_wire(frames_before + 1, 3000);
    check_cut("frame cut by engine reset", frame_a);
    make_frame(frame_a, 64, 16'h8892, 16'h0300, 1'b0);
    frames_before = wire_frames;
    fork
      engine_frame(frame_a, 8'd7, 1'b0, 1'b0, 32'd0, 1'b0, 3'd0);
      begin
        core_wait(20);
        engine_reset = 1'b1;
        feeder_stop = 1'b1;
        core_tick();
        engine_reset = 1'b0;
      end
    join
    feeder_stop = 1'b0;
    check(stage_free, "staged word dropped by engine reset");
    strobe_window(8'd7, 1'b0);
    core_wait(1500);
    close_window();
    check(wire_frames == frames_before, "dropped staged word never sent");
  endtask

  // staged frame dropped by tx_abort
  task automatic transmit_abort_staged();
    make_frame(frame_a, 64, 16'h8892, 16'h0301, 1'b0);
    fork
      engine_frame(frame_a, 8'd8, 1'b0, 1'b0, 32'd0, 1'b0, 3'd0);
      begin
        core_wait(20);
        tx_abort = 1'b1;
        feeder_stop = 1'b1;
        core_tick();
        tx_abort = 1'b0;
      end
    join
    feeder_stop = 1'b0;
    check(stage_free && tx_space, "staged word and queue dropped by tx_abort");
    strobe_window(8'd8, 1'b0);
    core_wait(1500);
    close_window();
    check(wire_frames == frames_before, "aborted staged word never sent");
  endtask

  // receive and transmit together
  task automatic full_duplex();
    make_frame(frame_b, 500, 16'h0800, 16'h0, 1'b0);
    frames_before = wire_frames;
    fork
      receive_case("receive while sending", 700, 1'b0, 1'b0, -1, 1'b0, 1'b0);
      engine_frame(frame_b, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd4);
    join
    wait_wire(frames_before + 1, 8000);
    check_wire("send while receiving", frame_b, 0);
  endtask

  // port reset in mid-traffic on both sides
  task automatic port_reset_in_traffic();
    make_frame(frame_a, 600, 16'h0800, 16'h0, 1'b0);
    make_frame(frame_b, 300, 16'h8892, 16'h0400, 1'b0);
    append_fcs(frame_b, 1'b0);
    starts_before = rx_starts;
    frames_before = rx_ends;
    fork
      engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
      rmii_frame(frame_b, -1, 1'b0);
      begin
        core_wait(1500);
        wire_cut_allowed = 1'b1;
        port_ready = 1'b0;
        port_core_reset = 1'b1;
        rst_rmii_n = 1'b0;
        feeder_stop = 1'b1;
        core_wait(2);
        check(!tx_en, "tx_en low in port reset");
        core_wait(100);
        port_core_reset = 1'b0;
        port_ready = 1'b1;
        @(posedge clk_rmii);
        @(posedge clk_rmii);
        rst_rmii_n = 1'b1;
      end
    join
    feeder_stop = 1'b0;
    wire_cut_allowed = 1'b0;
    core_wait(20);
    check(rx_starts == starts_before + 1 && rx_ends == frames_before, $sformatf("receive cut by port reset: %0d starts, %0d ends", rx_starts - starts_before, rx_ends - frames_before));
    check(stage_free && tx_space, "transmit side empty after port reset");
    check(stat_rx_stamp == 32'd0 && stat_tx_stamp == 32'd0, $sformatf("stamps cleared by port reset: %h %h", stat_rx_stamp, stat_tx_stamp));
    receive_case("frame after port reset", 64, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    make_frame(frame_a, 64, 16'h0800, 16'h0, 1'b0);
    frames_before = wire_frames;
    engine_frame(frame_a, 8'd0, 1'b1, 1'b0, 32'd0, 1'b0, 3'd0);
    wait_wire(frames_before + 1, 3000);
    check_wire("frame sent after port reset", frame_a, 0);
  endtask

  // The tests run in four processes, one after the other, because one
  // process holding them all is split by Verilator's output stage in a way
  // that its C++ compiler refuses.
  int phase = 0;

  initial begin
    wait (phase == 1);
    receive_not_ready();
    receive_ready_at_sfd();
    receive_ready_after_sfd();
    receive_good_frames();
    receive_bad_frames();
    receive_ready_mid_frame();
    receive_ready_lost();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    transmit_non_irt();
    transmit_window();
    transmit_window_late();
    transmit_residence();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    transmit_bad_end();
    transmit_back_to_back();
    transmit_give_back();
    transmit_latency_coming();
    transmit_underrun();
    transmit_abort();
    transmit_engine_reset();
    transmit_abort_staged();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    full_duplex();
    port_reset_in_traffic();
    phase = 5;
  end

  initial begin
    // reset
    #30;
    @(posedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_rmii);
    rst_rmii_n = 1'b1;
    core_wait(10);

    time_base_test();
    check(stage_free && tx_space && !tx_en, "idle after reset");

    phase = 1;
    wait (phase == 5);

    $display("port_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("port_tb failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $error("port_tb timed out");
    $finish;
  end

endmodule
