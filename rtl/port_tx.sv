// Core side of the transmit path: staging register, word queue and byte writer.
// The engine loads a frame's first word into the staging register and later
// words into a four-word queue. The staged word enters the transmit FIFO when
// the transmitter is idle and its window is open on the port, or at once for
// a non-IRT word, and the byte writer then drains the queue one byte a cycle.
// An abort drops the staged word and the queue, and a frame in progress is
// closed with one more entry flagged end and bad, so the wire sees a bad FCS.
module port_tx #(
  parameter THREADS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       engine_reset,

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

  output logic                       stage_free,
  output logic                       tx_started,
  output logic [$clog2(THREADS)-1:0] tx_start_thread,
  output logic                       tx_space,
  output logic                       tx_done,

  input  logic                       window_open,
  input  logic [7:0]                 open_window,
  input  logic                       window_strobe,

  input  logic                       write_full,
  input  logic                       write_empty,
  input  logic                       busy,
  output logic                       write_enable,
  output logic [7:0]                 write_byte,
  output logic                       write_start,
  output logic                       write_end,
  output logic                       write_bad,

  output logic                       start,
  output logic                       staged_sync,
  output logic [31:0]                staged_rx_stamp,
  output logic                       word_load,
  output logic [1:0]                 word_index,
  output logic [63:0]                queue_word,
  input  logic [63:0]                residence_word,

  output logic                       latency_valid,
  output logic [3:0]                 latency_cycles
);

  localparam TW = $clog2(THREADS);

  // staging register
  logic             staged_valid;
  logic [63:0]      staged_word;
  logic [3:0]       staged_bytes;
  logic             staged_last;
  logic             staged_bad;
  logic [TW-1:0]    staged_thread;
  logic [7:0]       staged_window;
  logic             staged_anytime;

  // word queue
  logic [63:0]      queue_words [4];
  logic [3:0]       queue_bytes [4];
  logic             queue_last [4];
  logic             queue_bad [4];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;

  // byte writer
  logic [63:0]      shift_word;
  logic [3:0]       shift_count;
  logic             shift_last;
  logic             shift_bad;
  logic             sending;
  logic             abort_pending;

  logic             abort;
  logic             idle;
  logic             move;
  logic             move_end;
  logic             shift_write;
  logic             shift_end;
  logic             abort_write;
  logic             measure;
  logic             measuring;
  logic [3:0]       latency_count;

  assign abort = tx_abort || engine_reset;
  assign idle = !sending && !abort_pending && write_empty && !busy;
  assign move = staged_valid && idle && (staged_anytime || (window_open && open_window == staged_window)) && !abort && !clear;
  assign move_end = staged_last && staged_bytes == 4'd1;
  assign shift_write = shift_count != 4'd0 && !write_full && !abort;
  assign shift_end = shift_last && shift_count == 4'd1;
  assign abort_write = abort_pending && !write_full;
  assign word_load = sending && shift_count == 4'd0 && queue_count != 3'd0 && !abort;

  assign start = move;
  assign stage_free = !staged_valid && !sending && !abort_pending;
  assign tx_space = queue_count <= 3'd2;
  assign queue_word = queue_words[queue_head];

  // FIFO entry
  always_comb begin
    write_enable = move || shift_write || abort_write;
    write_byte = shift_word[63:56];
    write_start = 1'b0;
    write_end = shift_end;
    write_bad = shift_end && shift_bad;
    if (move) begin
      write_byte = staged_word[63:56];
      write_start = 1'b1;
      write_end = move_end;
      write_bad = move_end && staged_bad;
    end else if (abort_write) begin
      write_byte = '0;
      write_end = 1'b1;
      write_bad = 1'b1;
    end
  end

  // staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_word <= '0;
      staged_bytes <= '0;
      staged_last <= 1'b0;
      staged_bad <= 1'b0;
      staged_thread <= '0;
      staged_window <= '0;
      staged_anytime <= 1'b0;
      staged_sync <= 1'b0;
      staged_rx_stamp <= '0;
    end else if (clear || abort || move) begin
      staged_valid <= 1'b0;
    end else if (tx_stage) begin
      staged_valid <= 1'b1;
      staged_word <= tx_word;
      staged_bytes <= tx_bytes;
      staged_last <= tx_last;
      staged_bad <= tx_bad;
      staged_thread <= tx_thread;
      staged_window <= tx_window;
      staged_anytime <= tx_anytime;
      staged_sync <= tx_sync;
      staged_rx_stamp <= tx_rx_stamp;
    end
  end

  // word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_words[i] <= '0;
        queue_bytes[i] <= '0;
        queue_last[i] <= 1'b0;
        queue_bad[i] <= 1'b0;
      end
    end else if (tx_write) begin
      queue_words[queue_tail] <= tx_word;
      queue_bytes[queue_tail] <= tx_bytes;
      queue_last[queue_tail] <= tx_last;
      queue_bad[queue_tail] <= tx_bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (clear || abort) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (tx_write) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (word_load) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + {2'b00, tx_write} - {2'b00, word_load};
    end
  end

  // byte writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_word <= '0;
      shift_count <= '0;
      shift_last <= 1'b0;
      shift_bad <= 1'b0;
      sending <= 1'b0;
      abort_pending <= 1'b0;
      word_index <= '0;
    end else if (clear) begin
      shift_count <= '0;
      sending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (abort) begin
        shift_count <= '0;
      end else if (move) begin
        shift_word <= {staged_word[55:0], 8'd0};
        shift_count <= staged_bytes - 1'b1;
        shift_last <= staged_last;
        shift_bad <= staged_bad;
      end else if (word_load) begin
        shift_word <= residence_word;
        shift_count <= queue_bytes[queue_head];
        shift_last <= queue_last[queue_head];
        shift_bad <= queue_bad[queue_head];
      end else if (shift_write) begin
        shift_word <= {shift_word[55:0], 8'd0};
        shift_count <= shift_count - 1'b1;
      end

      if (abort) begin
        sending <= 1'b0;
      end else if (move) begin
        sending <= !move_end;
      end else if (shift_write && shift_end) begin
        sending <= 1'b0;
      end

      if (abort && sending) begin
        abort_pending <= 1'b1;
      end else if (abort_write) begin
        abort_pending <= 1'b0;
      end

      if (move) begin
        word_index <= 2'd1;
      end else if (word_load && word_index != 2'd3) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  // frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_started <= 1'b0;
      tx_start_thread <= '0;
      tx_done <= 1'b0;
    end else begin
      tx_started <= move;
      tx_done <= (move && move_end) || (shift_write && shift_end && !clear);
      if (move) begin
        tx_start_thread <= staged_thread;
      end
    end
  end

  // window latency, counted only for a word staged and idle at the strobe
  assign measure = window_strobe && staged_valid && !staged_anytime && idle && open_window == staged_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      latency_count <= '0;
      latency_valid <= 1'b0;
      latency_cycles <= '0;
    end else begin
      latency_valid <= move && (measure || measuring);
      if (move) begin
        latency_cycles <= measuring ? latency_count : 4'd1;
      end
      if (clear || abort || move) begin
        measuring <= 1'b0;
      end else if (measure) begin
        measuring <= 1'b1;
        latency_count <= 4'd2;
      end else if (measuring && !(&latency_count)) begin
        latency_count <= latency_count + 1'b1;
      end
    end
  end

  // the engine stages only into a free register and never overfills the queue
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(tx_stage && !stage_free));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(tx_write && queue_count == 3'd4));

endmodule
