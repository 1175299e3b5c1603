// One Ethernet port: RMII receive and transmit, the clock-crossing FIFOs, the
// core-side word paths, its stamps and the residence time of sync frames.
// The RMII side runs on the port's rmii group clock and the rest on core
// group 0. Only the FIFO pointers, the ready level and the transmitter's busy
// flag cross between them.
module port #(
  parameter THREADS = 8
) (
  // clocks and resets
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       test_enable,
  input  logic                       port_core_reset,
  input  logic                       engine_reset,
  input  logic                       port_ready,
  input  logic                       clk_rmii,
  input  logic                       rst_rmii_n,

  // RMII pins
  input  logic [1:0]                 rxd,
  input  logic                       crs_dv,
  input  logic                       rx_er,
  output logic [1:0]                 txd,
  output logic                       tx_en,

  // time base
  input  logic [63:0]                time_ns,

  // receive to the engine
  output logic                       rx_start,
  output logic [63:0]                rx_stamp,
  output logic                       rx_header_valid,
  output logic [15:0]                rx_ethertype,
  output logic [15:0]                rx_frame_id,
  output logic                       rx_vlan,
  output logic                       rx_word_valid,
  output logic [63:0]                rx_word,
  output logic [3:0]                 rx_word_bytes,
  output logic                       rx_word_last,
  output logic                       rx_word_bad,

  // transmit from the engine
  input  logic [63:0]                tx_word,
  input  logic [3:0]                 tx_bytes,
  input  logic                       tx_last,
  input  logic                       tx_bad,
  input  logic [$clog2(THREADS)-1:0] tx_thread,
  input  logic [7:0]                 tx_window,
  input  logic                       tx_anytime,
  input  logic                       tx_sync,
  input  logic [31:0]                tx_rx_stamp,
  input  logic                       tx_stage,
  input  logic                       tx_write,
  input  logic                       tx_abort,
  input  logic                       tx_return,
  input  logic                       tx_hold,
  input  logic                       stage_coming,
  output logic                       stage_free,
  output logic                       wire_idle,
  output logic                       tx_returned,
  output logic                       tx_started,
  output logic [$clog2(THREADS)-1:0] tx_start_thread,
  output logic                       tx_space,
  output logic                       tx_done,

  // schedule
  input  logic                       window_open,
  input  logic [7:0]                 open_window,
  input  logic                       window_strobe,

  // statistics
  output logic                       stat_rx_frame,
  output logic                       stat_tx_frame,
  output logic                       stat_rx_error,
  output logic [31:0]                stat_rx_stamp,
  output logic [31:0]                stat_tx_stamp,
  output logic                       latency_valid,
  output logic [3:0]                 latency_cycles
);

  logic        ready_rmii;
  logic        busy_rmii;
  logic        busy;

  logic        rx_crc_clear;
  logic        rx_crc_enable;
  logic [1:0]  rx_crc_data;
  logic [31:0] rx_crc;
  logic        tx_crc_clear;
  logic        tx_crc_enable;
  logic [1:0]  tx_crc_data;
  logic [31:0] tx_crc;

  logic        rx_write;
  logic [7:0]  rx_write_byte;
  logic        rx_write_start;
  logic        rx_write_end;
  logic        rx_write_bad;
  logic        rx_read;
  logic [10:0] rx_entry;
  logic        rx_empty;

  logic        tx_write_entry;
  logic [7:0]  tx_write_byte;
  logic        tx_write_start;
  logic        tx_write_end;
  logic        tx_write_bad;
  logic        tx_full;
  logic        tx_empty_core;
  logic        tx_read;
  logic [10:0] tx_entry;
  logic        tx_empty;

  logic        rx_capture;
  logic        tx_capture;
  logic [31:0] tx_stamp;
  logic        staged_sync;
  logic [31:0] staged_rx_stamp;
  logic        queue_valid;
  logic [1:0]  word_index;
  logic [63:0] queue_word;
  logic [63:0] residence_word;

  // crossings of single levels
  sync_2ff u_ready_sync (
    .clk   (clk_rmii),
    .rst_n (rst_rmii_n),
    .d     (port_ready),
    .q     (ready_rmii)
  );

  sync_2ff u_busy_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (busy_rmii),
    .q     (busy)
  );

  // receive path
  port_rmii_rx u_rmii_rx (
    .clk          (clk_rmii),
    .rst_n        (rst_rmii_n),
    .ready        (ready_rmii),
    .rxd          (rxd),
    .crs_dv       (crs_dv),
    .rx_er        (rx_er),
    .crc_clear    (rx_crc_clear),
    .crc_enable   (rx_crc_enable),
    .crc_data     (rx_crc_data),
    .crc          (rx_crc),
    .write_enable (rx_write),
    .write_byte   (rx_write_byte),
    .write_start  (rx_write_start),
    .write_end    (rx_write_end),
    .write_bad    (rx_write_bad)
  );

  port_crc32 u_rx_crc (
    .clk         (clk_rmii),
    .rst_n       (rst_rmii_n),
    .clear       (rx_crc_clear),
    .enable      (rx_crc_enable),
    .data        (rx_crc_data),
    .crc         (rx_crc)
  );

  // Bytes arrive every 80 ns and the core takes each one about four core
  // cycles (30 ns) after its write, so at most one entry is in use and a
  // second can be in the crossing. Four entries keep the full flag from ever
  // rising, because the core side never waits.
  port_fifo #(.WIDTH(11), .DEPTH(4), .WRITE_GATED(0)) u_rx_fifo (
    .write_clk    (clk_rmii),
    .write_rst_n  (rst_rmii_n),
    .test_enable  (test_enable),
    .write_clear  (1'b0),
    .write_enable (rx_write),
    .write_data   ({rx_write_start, rx_write_end, rx_write_bad, rx_write_byte}),
    .write_full   (),
    .write_empty  (),
    .read_clk     (clk_core),
    .read_rst_n   (rst_core_n),
    .read_clear   (port_core_reset),
    .read_enable  (rx_read),
    .read_data    (rx_entry),
    .read_empty   (rx_empty)
  );

  port_rx u_rx (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_enable     (test_enable),
    .clear           (port_core_reset),
    .port_ready      (port_ready),
    .read_empty      (rx_empty),
    .read_byte       (rx_entry[7:0]),
    .read_start      (rx_entry[10]),
    .read_end        (rx_entry[9]),
    .read_bad        (rx_entry[8]),
    .read_enable     (rx_read),
    .stamp_capture   (rx_capture),
    .rx_start        (rx_start),
    .rx_header_valid (rx_header_valid),
    .rx_ethertype    (rx_ethertype),
    .rx_frame_id     (rx_frame_id),
    .rx_vlan         (rx_vlan),
    .rx_word_valid   (rx_word_valid),
    .rx_word         (rx_word),
    .rx_word_bytes   (rx_word_bytes),
    .rx_word_last    (rx_word_last),
    .rx_word_bad     (rx_word_bad),
    .stat_rx_frame   (stat_rx_frame),
    .stat_rx_error   (stat_rx_error)
  );

  // stamps
  time_stamp u_stamp (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_enable (test_enable),
    .clear       (port_core_reset),
    .time_ns     (time_ns),
    .rx_capture  (rx_capture),
    .tx_capture  (tx_capture),
    .rx_stamp    (rx_stamp),
    .tx_stamp    (tx_stamp)
  );

  assign stat_rx_stamp = rx_stamp[31:0];
  assign stat_tx_stamp = tx_stamp;
  assign stat_tx_frame = tx_started;

  // transmit path
  port_tx #(.THREADS(THREADS)) u_tx (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_enable     (test_enable),
    .clear           (port_core_reset),
    .engine_reset    (engine_reset),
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
    .tx_hold         (tx_hold),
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
    .write_full      (tx_full),
    .write_empty     (tx_empty_core),
    .busy            (busy),
    .write_enable    (tx_write_entry),
    .write_byte      (tx_write_byte),
    .write_start     (tx_write_start),
    .write_end       (tx_write_end),
    .write_bad       (tx_write_bad),
    .start           (tx_capture),
    .staged_sync     (staged_sync),
    .staged_rx_stamp (staged_rx_stamp),
    .queue_valid     (queue_valid),
    .word_index      (word_index),
    .queue_word      (queue_word),
    .residence_word  (residence_word),
    .latency_valid   (latency_valid),
    .latency_cycles  (latency_cycles)
  );

  time_residence u_residence (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .clear      (port_core_reset),
    .start      (tx_capture),
    .sync       (staged_sync),
    .tx_stamp   (tx_stamp),
    .rx_stamp   (staged_rx_stamp),
    .word_valid (queue_valid),
    .word_index (word_index),
    .word_in    (queue_word),
    .word_out   (residence_word)
  );

  // The wire takes a byte every 80 ns, and the core refills a freed entry
  // about four core cycles (30 ns) after the read, through the pointer
  // crossing, so two entries would keep the wire fed. Four give the crossing a
  // spare. At the window start only the first byte must go in at once, and
  // the rest have the 640 ns of preamble, so the depth doesn't hold the start
  // back. The reserve against the engine is the word queue.
  port_fifo #(.WIDTH(11), .DEPTH(4)) u_tx_fifo (
    .write_clk    (clk_core),
    .write_rst_n  (rst_core_n),
    .test_enable  (test_enable),
    .write_clear  (port_core_reset),
    .write_enable (tx_write_entry),
    .write_data   ({tx_write_start, tx_write_end, tx_write_bad, tx_write_byte}),
    .write_full   (tx_full),
    .write_empty  (tx_empty_core),
    .read_clk     (clk_rmii),
    .read_rst_n   (rst_rmii_n),
    .read_clear   (1'b0),
    .read_enable  (tx_read),
    .read_data    (tx_entry),
    .read_empty   (tx_empty)
  );

  port_rmii_tx u_rmii_tx (
    .clk          (clk_rmii),
    .rst_n        (rst_rmii_n),
    .read_empty   (tx_empty),
    .read_byte    (tx_entry[7:0]),
    .read_start   (tx_entry[10]),
    .read_end     (tx_entry[9]),
    .read_bad     (tx_entry[8]),
    .read_enable  (tx_read),
    .crc_clear    (tx_crc_clear),
    .crc_enable   (tx_crc_enable),
    .crc_data     (tx_crc_data),
    .crc          (tx_crc),
    .txd          (txd),
    .tx_en        (tx_en),
    .busy         (busy_rmii)
  );

  port_crc32 u_tx_crc (
    .clk         (clk_rmii),
    .rst_n       (rst_rmii_n),
    .clear       (tx_crc_clear),
    .enable      (tx_crc_enable),
    .data        (tx_crc_data),
    .crc         (tx_crc)
  );

endmodule
