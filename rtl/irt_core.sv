// Morioka-IRT core: clocks, resets and every unit, wired as the unit boundaries give.
// The ports are the chip's pins. The scan chains are stitched in the layout flow, so
// scan_in is not used here and scan_out is tied low until then. scan_en opens the
// units' functional clock gates in shift.
module irt_core #(
  parameter int THREADS = 12,
  localparam int TW = $clog2(THREADS)
) (
  input  logic       clk_core,
  input  logic       clk_rmii,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic [1:0] port1_rxd,
  input  logic       port1_crs_dv,
  input  logic       port1_rx_er,
  output logic [1:0] port1_txd,
  output logic       port1_tx_en,
  input  logic [1:0] port2_rxd,
  input  logic       port2_crs_dv,
  input  logic       port2_rx_er,
  output logic [1:0] port2_txd,
  output logic       port2_tx_en,
  input  logic [1:0] port3_rxd,
  input  logic       port3_crs_dv,
  input  logic       port3_rx_er,
  output logic [1:0] port3_txd,
  output logic       port3_tx_en,
  input  logic [1:0] port4_rxd,
  input  logic       port4_crs_dv,
  input  logic       port4_rx_er,
  output logic [1:0] port4_txd,
  output logic       port4_tx_en,
  input  logic       ring_in,
  input  logic       ring_frame,
  output logic       ring_out,
  input  logic       cycle_start_in,
  output logic       sync_out,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic              clk_rmii_muxed;
  logic              clk_ring_muxed;
  logic [3:0]        clk_core_group;
  logic [3:0]        clk_rmii_group;
  logic [3:0]        clk_ring_group;
  logic              rst_core_n;
  logic              rst_ring_n;
  logic [3:0]        rst_rmii_n;
  logic [3:0]        port_reset;
  logic              engine_reset;
  logic              core_ready;
  logic [3:0]        port_ready;

  // RMII pins by port
  logic [3:0][1:0]   rxd;
  logic [3:0]        crs_dv;
  logic [3:0]        rx_er;
  logic [3:0][1:0]   txd;
  logic [3:0]        tx_en;

  // ports to the engine
  logic [3:0]        rx_start;
  logic [3:0][63:0]  rx_stamp;
  logic [3:0]        rx_header_valid;
  logic [3:0][15:0]  rx_ethertype;
  logic [3:0][15:0]  rx_frame_id;
  logic [3:0]        rx_word_valid;
  logic [3:0][63:0]  rx_word;
  logic [3:0][3:0]   rx_word_bytes;
  logic [3:0]        rx_word_last;
  logic [3:0]        rx_word_bad;

  // engine to the ports
  logic [63:0]       tx_word;
  logic [3:0]        tx_bytes;
  logic              tx_last;
  logic              tx_bad;
  logic [TW-1:0]     tx_thread;
  logic [7:0]        tx_window;
  logic              tx_anytime;
  logic              tx_sync;
  logic [31:0]       tx_rx_stamp;
  logic [3:0]        tx_stage;
  logic [3:0]        tx_write;
  logic [3:0]        tx_abort;
  logic [3:0]        tx_return;
  logic [3:0]        tx_hold;
  logic [3:0]        stage_coming;
  logic [3:0]        stage_free;
  logic [3:0]        wire_idle;
  logic [3:0]        tx_returned;
  logic [3:0]        tx_started;
  logic [3:0][TW-1:0] tx_start_thread;
  logic [3:0]        tx_space;
  logic [3:0]        tx_done;

  // engine and lookup
  logic              lookup_request;
  logic [TW-1:0]     lookup_thread;
  logic [15:0]       lookup_frame_id;
  logic [1:0]        lookup_port;
  logic [15:0]       lookup_cycle;
  logic              lookup_accept;
  logic              lookup_waiting;
  logic              decision_valid;
  logic [TW-1:0]     decision_thread;
  logic              decision_match;
  logic              decision_discard;
  logic              decision_hold;
  logic              decision_first;
  logic [3:0]        decision_egress;
  logic [7:0]        decision_window;
  logic [1:0]        decision_class;
  logic              frame_end_valid;
  logic [TW-1:0]     frame_end_thread;
  logic [15:0]       frame_end_id;
  logic              frame_end_bad;
  logic              frame_end_accept;
  logic              first_copy_done;

  // schedule
  logic [3:0]        window_open;
  logic [3:0][7:0]   open_window;
  logic [3:0]        window_strobe;
  logic [3:0][7:0]   next_window;
  logic [3:0]        next_valid;
  logic [3:0][7:0]   next2_window;
  logic [3:0]        next2_valid;
  logic [3:0]        target_valid;
  logic [3:0][7:0]   target_window;
  logic [3:0]        target_soon;
  logic [3:0]        scan_request;
  logic              scan_renew;
  logic [7:0]        scan_window;
  logic [1:0]        scan_port;
  logic              scan_wanted;
  logic [3:0][17:0]  gap_cycles;
  logic              cycle_start;
  logic [15:0]       cycle_number;
  logic [17:0]       cycle_timer;
  logic [17:0]       cycle_length;
  logic [15:0]       cycle_tolerance;
  logic              cycle_start_ignored;
  logic              swap_arm;
  logic              swap_armed;

  // time base
  logic [15:0]       time_inc;
  logic              time_load;
  logic [63:0]       time_set;
  logic [63:0]       time_ns;

  // register ring
  logic [47:0]       ring_command;
  logic              ring_request_toggle;
  logic              ring_answer_toggle;
  logic [1:0]        ring_answer_status;
  logic [31:0]       ring_answer_data;
  logic [7:0]        table_index;
  logic              table_write;
  logic [63:0]       table_wdata;
  logic              lookup_ring_request;
  logic              lookup_ring_done;
  logic [63:0]       lookup_ring_rdata;
  logic              schedule_ring_request;
  logic              schedule_ring_active;
  logic              schedule_ring_done;
  logic              schedule_ring_refused;
  logic [47:0]       schedule_ring_rdata;
  logic              buffer_ring_request;
  logic              buffer_ring_done;
  logic [31:0]       buffer_ring_rdata;
  logic              lookup_clearing;
  logic              schedule_clearing;
  logic              relink_busy;
  logic [15:0]       decision_gap;
  logic              decision_gap_clear;
  logic [15:0]       default_egress;
  logic [3:0]        byte_time;
  logic [2:0]        nonirt_drop;
  logic [2:0]        timeout_drop;
  logic              duplicate;
  logic [4:0]        free_threads;
  logic [8:0]        free_count;

  // port statistics
  logic [3:0]        stat_rx_frame;
  logic [3:0]        stat_tx_frame;
  logic [3:0]        stat_rx_error;
  logic [3:0][31:0]  stat_rx_stamp;
  logic [3:0][31:0]  stat_tx_stamp;
  logic [3:0]        latency_valid;
  logic [3:0][3:0]   latency_cycles;

  // BIST
  logic              bist_start;
  logic              bist_active;
  logic              bist_read;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [1:0]        bist_pattern;
  logic [1:0]        bist_expect;
  logic              bist_running;
  logic              bist_done;
  logic              bist_failed;
  logic [11:0]       bist_fail;
  logic [11:0]       bist_result;

  // engine and buffer
  logic [1:0]        bank_request;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_chunk;
  logic [1:0][2:0]   bank_word;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][TW+3:0] bank_tag;
  logic [1:0]        bank_rvalid;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0][TW+3:0] bank_rtag;
  logic              chunk_alloc;
  logic [7:0]        chunk_free_id;
  logic              chunk_available;
  logic              chunk_link;
  logic [7:0]        link_chunk;
  logic [7:0]        link_next;
  logic [6:0]        link_bytes;
  logic              link_last;
  logic              chain_free;
  logic [7:0]        free_first;
  logic [7:0]        free_last;
  logic [8:0]        free_length;
  logic              descriptor_read;
  logic [7:0]        descriptor_chunk;
  logic [TW+3:0]     descriptor_tag;
  logic              descriptor_rvalid;
  logic [31:0]       descriptor_data;
  logic [TW+3:0]     descriptor_rtag;

  assign scan_out = '0;

  // clock control and reset synchronizers
  clock_control u_clock_control (
    .clk_core(clk_core),
    .clk_rmii(clk_rmii),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_rmii_muxed(clk_rmii_muxed),
    .clk_ring_muxed(clk_ring_muxed),
    .clk_core_group(clk_core_group),
    .clk_rmii_group(clk_rmii_group),
    .clk_ring_group(clk_ring_group)
  );

  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_core_n)
  );

  reset_sync u_reset_ring (
    .clk(clk_ring_muxed),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_ring_n)
  );

  reset_sync u_reset_rmii1 (
    .clk(clk_rmii_muxed),
    .rst_n(rst_n && !port_reset[0]),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_rmii_n[0])
  );

  reset_sync u_reset_rmii2 (
    .clk(clk_rmii_muxed),
    .rst_n(rst_n && !port_reset[1]),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_rmii_n[1])
  );

  reset_sync u_reset_rmii3 (
    .clk(clk_rmii_muxed),
    .rst_n(rst_n && !port_reset[2]),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_rmii_n[2])
  );

  reset_sync u_reset_rmii4 (
    .clk(clk_rmii_muxed),
    .rst_n(rst_n && !port_reset[3]),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_rmii_n[3])
  );

  // RMII pins
  assign rxd = {port4_rxd, port3_rxd, port2_rxd, port1_rxd};
  assign crs_dv = {port4_crs_dv, port3_crs_dv, port2_crs_dv, port1_crs_dv};
  assign rx_er = {port4_rx_er, port3_rx_er, port2_rx_er, port1_rx_er};
  assign {port4_txd, port3_txd, port2_txd, port1_txd} = txd;
  assign {port4_tx_en, port3_tx_en, port2_tx_en, port1_tx_en} = tx_en;

  // ports
  for (genvar n = 0; n < 4; n++) begin : ports
    port #(
      .THREADS(THREADS)
    ) u_port (
      .clk_core(clk_core_group[0]),
      .rst_core_n(rst_core_n),
      .test_enable(scan_en),
      .port_core_reset(port_reset[n]),
      .engine_reset(engine_reset),
      .port_ready(port_ready[n]),
      .clk_rmii(clk_rmii_group[n]),
      .rst_rmii_n(rst_rmii_n[n]),
      .rxd(rxd[n]),
      .crs_dv(crs_dv[n]),
      .rx_er(rx_er[n]),
      .txd(txd[n]),
      .tx_en(tx_en[n]),
      .time_ns(time_ns),
      .rx_start(rx_start[n]),
      .rx_stamp(rx_stamp[n]),
      .rx_header_valid(rx_header_valid[n]),
      .rx_ethertype(rx_ethertype[n]),
      .rx_frame_id(rx_frame_id[n]),
      .rx_vlan(),
      .rx_word_valid(rx_word_valid[n]),
      .rx_word(rx_word[n]),
      .rx_word_bytes(rx_word_bytes[n]),
      .rx_word_last(rx_word_last[n]),
      .rx_word_bad(rx_word_bad[n]),
      .tx_word(tx_word),
      .tx_bytes(tx_bytes),
      .tx_last(tx_last),
      .tx_bad(tx_bad),
      .tx_thread(tx_thread),
      .tx_window(tx_window),
      .tx_anytime(tx_anytime),
      .tx_sync(tx_sync),
      .tx_rx_stamp(tx_rx_stamp),
      .tx_stage(tx_stage[n]),
      .tx_write(tx_write[n]),
      .tx_abort(tx_abort[n]),
      .tx_return(tx_return[n]),
      .tx_hold(tx_hold[n]),
      .stage_coming(stage_coming[n]),
      .stage_free(stage_free[n]),
      .wire_idle(wire_idle[n]),
      .tx_returned(tx_returned[n]),
      .tx_started(tx_started[n]),
      .tx_start_thread(tx_start_thread[n]),
      .tx_space(tx_space[n]),
      .tx_done(tx_done[n]),
      .window_open(window_open[n]),
      .open_window(open_window[n]),
      .window_strobe(window_strobe[n]),
      .stat_rx_frame(stat_rx_frame[n]),
      .stat_tx_frame(stat_tx_frame[n]),
      .stat_rx_error(stat_rx_error[n]),
      .stat_rx_stamp(stat_rx_stamp[n]),
      .stat_tx_stamp(stat_tx_stamp[n]),
      .latency_valid(latency_valid[n]),
      .latency_cycles(latency_cycles[n])
    );
  end

  // frame engine
  engine #(
    .THREADS(THREADS)
  ) u_engine (
    .clk_even(clk_core_group[1]),
    .clk_odd(clk_core_group[2]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .engine_reset(engine_reset),
    .port_core_reset(port_reset),
    .default_egress(default_egress),
    .byte_time(byte_time),
    .rx_start(rx_start),
    .rx_stamp(rx_stamp),
    .rx_header_valid(rx_header_valid),
    .rx_ethertype(rx_ethertype),
    .rx_frame_id(rx_frame_id),
    .rx_word_valid(rx_word_valid),
    .rx_word(rx_word),
    .rx_word_bytes(rx_word_bytes),
    .rx_word_last(rx_word_last),
    .rx_word_bad(rx_word_bad),
    .tx_word(tx_word),
    .tx_bytes(tx_bytes),
    .tx_last(tx_last),
    .tx_bad(tx_bad),
    .tx_thread(tx_thread),
    .tx_window(tx_window),
    .tx_anytime(tx_anytime),
    .tx_frame_bytes(),
    .tx_sync(tx_sync),
    .tx_rx_stamp(tx_rx_stamp),
    .tx_stage(tx_stage),
    .tx_write(tx_write),
    .tx_abort(tx_abort),
    .tx_return(tx_return),
    .tx_hold(tx_hold),
    .stage_coming(stage_coming),
    .stage_free(stage_free),
    .wire_idle(wire_idle),
    .tx_returned(tx_returned),
    .tx_started(tx_started),
    .tx_start_thread(tx_start_thread),
    .tx_space(tx_space),
    .tx_done(tx_done),
    .lookup_request(lookup_request),
    .lookup_thread(lookup_thread),
    .lookup_frame_id(lookup_frame_id),
    .lookup_port(lookup_port),
    .lookup_cycle(lookup_cycle),
    .lookup_accept(lookup_accept),
    .lookup_waiting(lookup_waiting),
    .decision_valid(decision_valid),
    .decision_thread(decision_thread),
    .decision_match(decision_match),
    .decision_discard(decision_discard),
    .decision_hold(decision_hold),
    .decision_first(decision_first),
    .decision_egress(decision_egress),
    .decision_window(decision_window),
    .decision_class(decision_class),
    .frame_end_valid(frame_end_valid),
    .frame_end_thread(frame_end_thread),
    .frame_end_id(frame_end_id),
    .frame_end_bad(frame_end_bad),
    .frame_end_accept(frame_end_accept),
    .first_copy_done(first_copy_done),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_chunk(bank_chunk),
    .bank_word(bank_word),
    .bank_wdata(bank_wdata),
    .bank_tag(bank_tag),
    .bank_rvalid(bank_rvalid),
    .bank_rdata(bank_rdata),
    .bank_rtag(bank_rtag),
    .chunk_alloc(chunk_alloc),
    .chunk_free_id(chunk_free_id),
    .chunk_available(chunk_available),
    .chunk_link(chunk_link),
    .link_chunk(link_chunk),
    .link_next(link_next),
    .link_bytes(link_bytes),
    .link_last(link_last),
    .chain_free(chain_free),
    .free_first(free_first),
    .free_last(free_last),
    .free_length(free_length),
    .descriptor_read(descriptor_read),
    .descriptor_chunk(descriptor_chunk),
    .descriptor_tag(descriptor_tag),
    .descriptor_rvalid(descriptor_rvalid),
    .descriptor_data(descriptor_data),
    .descriptor_rtag(descriptor_rtag),
    .window_open(window_open),
    .open_window(open_window),
    .next_window(next_window),
    .next_valid(next_valid),
    .next2_window(next2_window),
    .next2_valid(next2_valid),
    .target_valid(target_valid),
    .target_window(target_window),
    .target_soon(target_soon),
    .scan_request(scan_request),
    .scan_renew(scan_renew),
    .scan_window(scan_window),
    .scan_port(scan_port),
    .scan_wanted(scan_wanted),
    .gap_cycles(gap_cycles),
    .cycle_start(cycle_start),
    .cycle_number(cycle_number),
    .nonirt_drop(nonirt_drop),
    .timeout_drop(timeout_drop),
    .free_threads(free_threads)
  );

  // frame-ID table
  lookup #(
    .THREADS(THREADS)
  ) u_lookup (
    .clk(clk_core_group[3]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .engine_reset(engine_reset),
    .lookup_request(lookup_request),
    .lookup_thread(lookup_thread),
    .lookup_frame_id(lookup_frame_id),
    .lookup_port(lookup_port),
    .lookup_cycle(lookup_cycle),
    .lookup_accept(lookup_accept),
    .lookup_waiting(lookup_waiting),
    .decision_valid(decision_valid),
    .decision_thread(decision_thread),
    .decision_match(decision_match),
    .decision_discard(decision_discard),
    .decision_hold(decision_hold),
    .decision_first(decision_first),
    .decision_egress(decision_egress),
    .decision_window(decision_window),
    .decision_class(decision_class),
    .frame_end_valid(frame_end_valid),
    .frame_end_thread(frame_end_thread),
    .frame_end_id(frame_end_id),
    .frame_end_bad(frame_end_bad),
    .frame_end_accept(frame_end_accept),
    .first_copy_done(first_copy_done),
    .ring_request(lookup_ring_request),
    .ring_write(table_write),
    .ring_index(table_index),
    .ring_write_data(table_wdata),
    .ring_read_data(lookup_ring_rdata),
    .ring_done(lookup_ring_done),
    .stat_gap_clear(decision_gap_clear),
    .stat_decision_gap(decision_gap),
    .stat_duplicate(duplicate),
    .clear_busy(lookup_clearing),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[0])
  );

  // cycle timer and phase tables
  schedule u_schedule (
    .clk(clk_core_group[1]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .cycle_start_in(cycle_start_in),
    .cycle_length(cycle_length),
    .cycle_tolerance(cycle_tolerance),
    .cycle_start(cycle_start),
    .cycle_number(cycle_number),
    .cycle_timer(cycle_timer),
    .sync_out(sync_out),
    .start_ignored(cycle_start_ignored),
    .swap_arm(swap_arm),
    .swap_armed(swap_armed),
    .window_open(window_open),
    .open_window(open_window),
    .window_strobe(window_strobe),
    .next_window(next_window),
    .next_valid(next_valid),
    .next2_window(next2_window),
    .next2_valid(next2_valid),
    .target_valid(target_valid),
    .target_window(target_window),
    .target_soon(target_soon),
    .scan_request(scan_request),
    .scan_renew(scan_renew),
    .scan_window(scan_window),
    .scan_port(scan_port),
    .scan_wanted(scan_wanted),
    .gap_cycles(gap_cycles),
    .ring_request(schedule_ring_request),
    .ring_write(table_write),
    .ring_table(schedule_ring_active),
    .ring_index(table_index),
    .ring_write_data(table_wdata[47:0]),
    .ring_read_data(schedule_ring_rdata),
    .ring_done(schedule_ring_done),
    .ring_refused(schedule_ring_refused),
    .clear_busy(schedule_clearing),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[2:1])
  );

  // frame buffer
  buffer #(
    .THREADS(THREADS)
  ) u_buffer (
    .clk(clk_core_group[3]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .engine_reset(engine_reset),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_chunk(bank_chunk),
    .bank_word(bank_word),
    .bank_wdata(bank_wdata),
    .bank_tag(bank_tag),
    .bank_rvalid(bank_rvalid),
    .bank_rdata(bank_rdata),
    .bank_rtag(bank_rtag),
    .chunk_alloc(chunk_alloc),
    .chunk_free_id(chunk_free_id),
    .chunk_available(chunk_available),
    .chunk_link(chunk_link),
    .link_chunk(link_chunk),
    .link_next(link_next),
    .link_bytes(link_bytes),
    .link_last(link_last),
    .chain_free(chain_free),
    .free_first(free_first),
    .free_last(free_last),
    .free_length(free_length),
    .descriptor_read(descriptor_read),
    .descriptor_chunk(descriptor_chunk),
    .descriptor_tag(descriptor_tag),
    .descriptor_rvalid(descriptor_rvalid),
    .descriptor_data(descriptor_data),
    .descriptor_rtag(descriptor_rtag),
    .free_count(free_count),
    .relink_busy(relink_busy),
    .ring_request(buffer_ring_request),
    .ring_index(table_index),
    .ring_read_data(buffer_ring_rdata),
    .ring_done(buffer_ring_done),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[11:3])
  );

  // time base
  time_base u_time (
    .clk(clk_core_group[1]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .time_inc(time_inc),
    .load(time_load),
    .load_time(time_set),
    .time_ns(time_ns)
  );

  // register ring
  ring_serial u_ring_serial (
    .clk_group(clk_ring_group),
    .rst_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_frame(ring_frame),
    .ring_out(ring_out),
    .core_ready(core_ready),
    .command(ring_command),
    .request_toggle(ring_request_toggle),
    .answer_toggle(ring_answer_toggle),
    .answer_status(ring_answer_status),
    .answer_data(ring_answer_data)
  );

  ring_regs u_ring_regs (
    .clk(clk_core_group[1]),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .command(ring_command),
    .request_toggle(ring_request_toggle),
    .answer_toggle(ring_answer_toggle),
    .answer_status(ring_answer_status),
    .answer_data(ring_answer_data),
    .port_reset(port_reset),
    .engine_reset(engine_reset),
    .core_ready(core_ready),
    .port_ready(port_ready),
    .lookup_clearing(lookup_clearing),
    .schedule_clearing(schedule_clearing),
    .relink_busy(relink_busy),
    .cycle_length(cycle_length),
    .cycle_tolerance(cycle_tolerance),
    .swap_arm(swap_arm),
    .swap_armed(swap_armed),
    .cycle_number(cycle_number),
    .cycle_timer(cycle_timer),
    .cycle_start_ignored(cycle_start_ignored),
    .default_egress(default_egress),
    .byte_time(byte_time),
    .nonirt_drop(nonirt_drop),
    .timeout_drop(timeout_drop),
    .duplicate(duplicate),
    .free_threads(free_threads),
    .decision_valid(decision_valid),
    .decision_gap(decision_gap),
    .decision_gap_clear(decision_gap_clear),
    .free_count(free_count),
    .time_inc(time_inc),
    .time_load(time_load),
    .time_set(time_set),
    .time_now(time_ns),
    .rx_frame(stat_rx_frame),
    .rx_error(stat_rx_error),
    .tx_frame(stat_tx_frame),
    .rx_stamp(stat_rx_stamp),
    .tx_stamp(stat_tx_stamp),
    .latency_valid(latency_valid),
    .latency(latency_cycles),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_result(bist_result),
    .table_index(table_index),
    .table_write(table_write),
    .table_wdata(table_wdata),
    .lookup_ring_request(lookup_ring_request),
    .lookup_ring_done(lookup_ring_done),
    .lookup_ring_rdata(lookup_ring_rdata),
    .schedule_ring_request(schedule_ring_request),
    .schedule_ring_active(schedule_ring_active),
    .schedule_ring_done(schedule_ring_done),
    .schedule_ring_refused(schedule_ring_refused),
    .schedule_ring_rdata(schedule_ring_rdata),
    .buffer_ring_request(buffer_ring_request),
    .buffer_ring_done(buffer_ring_done),
    .buffer_ring_rdata(buffer_ring_rdata)
  );

  // memory BIST
  bist_sequencer u_bist (
    .clk(clk_core_group[3]),
    .rst_n(rst_core_n),
    .bist_start(bist_start),
    .bist_fail(bist_fail),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_pattern(bist_pattern),
    .bist_expect(bist_expect),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_result(bist_result)
  );

endmodule
