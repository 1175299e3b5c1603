// Core side of the transmit path: staging register, word queue and byte writer.
// The register takes the next first word as soon as the writer has written
// the frame before, while that frame still drains to the wire. The staged word
// enters the transmit FIFO when the transmitter is idle and its window is open
// on the port, or at once for a non-IRT word, and an IRT word that the engine
// asks back is returned to its thread instead. The byte writer reads the
// staged word and the queue head in place, one byte a cycle while the FIFO has
// room. An abort drops the staged word and the queue and stops the writer, so
// the transmitter runs dry after the bytes already in the FIFO and ends the
// frame there with the inverted FCS.
module port_tx #(
  parameter THREADS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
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
  output logic                       queue_valid,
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
  logic             stage_load;
  logic             clk_stage;

  // word queue
  logic [63:0]      queue_words [3];
  logic [3:0]       queue_bytes [3];
  logic             queue_last [3];
  logic             queue_bad [3];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic [3:0]       head_bytes;
  logic             head_last;
  logic             head_bad;

  // byte writer
  logic             sending;
  logic             from_stage;
  logic [2:0]       byte_index;
  logic [63:0]      word;
  logic [3:0]       word_bytes;
  logic             word_last;
  logic             word_bad;
  logic             word_ready;
  logic             byte_last;
  logic             byte_write;

  logic             abort;
  logic             idle;
  logic             window_match;
  logic             move;
  logic             give_back;
  logic             measure;
  logic             measuring;
  logic [3:0]       latency_count;

  assign abort = tx_abort || engine_reset;
  assign idle = !sending && write_empty && !busy;
  assign window_match = window_open && open_window == staged_window;
  assign move = staged_valid && idle && (staged_anytime || window_match) && !tx_hold && !abort && !clear;

  // The move wins over a give-back asked for in the same cycle.
  assign give_back = staged_valid && !staged_anytime && tx_return && !move && !abort && !clear;

  assign start = move;

  // The sync flag and receive stamp are read until the frame's last byte is
  // written, so the register is free only once the writer is done. The engine
  // allows for the wire still busy when it applies a non-IRT gap rule.
  assign stage_free = !staged_valid && !sending;
  assign wire_idle = idle;
  assign tx_space = queue_count <= 2'd1;
  assign queue_valid = queue_count != 2'd0;

  // queue head, entry 2 also for the pointer value 3 that never occurs
  always_comb begin
    case (queue_head)
      2'd0: begin
        queue_word = queue_words[0];
        head_bytes = queue_bytes[0];
        head_last = queue_last[0];
        head_bad = queue_bad[0];
      end
      2'd1: begin
        queue_word = queue_words[1];
        head_bytes = queue_bytes[1];
        head_last = queue_last[1];
        head_bad = queue_bad[1];
      end
      default: begin
        queue_word = queue_words[2];
        head_bytes = queue_bytes[2];
        head_last = queue_last[2];
        head_bad = queue_bad[2];
      end
    endcase
  end

  // current word: the staged one, then the queue head with the residence added
  always_comb begin
    if (from_stage) begin
      word = staged_word;
      word_bytes = staged_bytes;
      word_last = staged_last;
      word_bad = staged_bad;
      word_ready = 1'b1;
    end else begin
      word = residence_word;
      word_bytes = head_bytes;
      word_last = head_last;
      word_bad = head_bad;
      word_ready = queue_valid;
    end
  end

  // The move writes byte 0 of the staged word in the window's first cycle.
  assign byte_write = (move || (sending && word_ready && !write_full)) && !abort;
  assign byte_last = {1'b0, byte_index} == word_bytes - 1'b1;
  assign queue_pop = byte_write && byte_last && !from_stage;

  // FIFO entry
  assign write_enable = byte_write;
  assign write_byte = word[8 * (7 - byte_index) +: 8];
  assign write_start = move;
  assign write_end = byte_last && word_last;
  assign write_bad = byte_last && word_last && word_bad;

  // staging register, read in place until the frame's last byte is written
  assign stage_load = tx_stage && !(clear || abort || move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (clear || abort || move || give_back) begin
      staged_valid <= 1'b0;
    end else if (tx_stage) begin
      staged_valid <= 1'b1;
    end
  end

  clock_gate_test u_gate_stage (
    .clk         (clk),
    .enable      (!rst_n || stage_load),
    .test_enable (test_enable),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      staged_word <= '0;
      staged_bytes <= '0;
      staged_last <= 1'b0;
      staged_bad <= 1'b0;
      staged_thread <= '0;
      staged_window <= '0;
      staged_anytime <= 1'b0;
      staged_sync <= 1'b0;
      staged_rx_stamp <= '0;
    end else begin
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

  // word queue, one gated clock per entry
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_load;
    logic clk_entry;

    assign entry_load = tx_write && queue_tail == i;

    clock_gate_test u_gate_entry (
      .clk         (clk),
      .enable      (!rst_n || entry_load),
      .test_enable (test_enable),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        queue_words[i] <= '0;
        queue_bytes[i] <= '0;
        queue_last[i] <= 1'b0;
        queue_bad[i] <= 1'b0;
      end else begin
        queue_words[i] <= tx_word;
        queue_bytes[i] <= tx_bytes;
        queue_last[i] <= tx_last;
        queue_bad[i] <= tx_bad;
      end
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
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + {1'b0, tx_write} - {1'b0, queue_pop};
    end
  end

  // byte writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      from_stage <= 1'b1;
      byte_index <= '0;
      word_index <= '0;
    end else if (clear || abort) begin
      sending <= 1'b0;
      from_stage <= 1'b1;
      byte_index <= '0;
    end else begin
      if (move) begin
        sending <= 1'b1;
        word_index <= '0;
      end
      if (byte_write) begin
        byte_index <= byte_last ? 3'd0 : byte_index + 1'b1;
        if (byte_last && word_last) begin
          sending <= 1'b0;
          from_stage <= 1'b1;
        end else if (byte_last) begin
          from_stage <= 1'b0;
          if (move) begin
            word_index <= 2'd1;
          end else if (word_index != 2'd3) begin
            word_index <= word_index + 1'b1;
          end
        end
      end
    end
  end

  // frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_started <= 1'b0;
      tx_start_thread <= '0;
      tx_done <= 1'b0;
      tx_returned <= 1'b0;
    end else begin
      tx_started <= move;
      tx_returned <= give_back;
      tx_done <= byte_write && byte_last && word_last && !clear;
      if (move) begin
        tx_start_thread <= staged_thread;
      end
    end
  end

  // Window latency, counted from the strobe when the wire is idle and the
  // word for the window is staged or already on its way from the engine. A
  // word on its way that turns out to be for another window, or a new window,
  // ends the count without a figure.
  logic stage_other;

  assign measure = window_strobe && idle && ((staged_valid && !staged_anytime && open_window == staged_window) || stage_coming);
  assign stage_other = tx_stage && (tx_anytime || tx_window != open_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      latency_count <= '0;
      latency_valid <= 1'b0;
      latency_cycles <= '0;
    end else begin
      latency_valid <= move && !staged_anytime && (measure || measuring);
      if (move) begin
        latency_cycles <= measuring ? latency_count : 4'd1;
      end
      if (clear || abort || move || give_back || stage_other) begin
        measuring <= 1'b0;
      end else if (measure) begin
        measuring <= 1'b1;
      end else if (window_strobe || !window_open) begin
        measuring <= 1'b0;
      end
      // The count runs on outside a measurement, where it is not read, so
      // that its load does not wait for the window compares above.
      if (measure) begin
        latency_count <= 4'd2;
      end else if (!(&latency_count)) begin
        latency_count <= latency_count + 1'b1;
      end
    end
  end

  // the engine stages only into a free register and never overfills the queue
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(tx_stage && !stage_free));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(tx_write && queue_count == 2'd3));

endmodule
