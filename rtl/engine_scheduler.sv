// Event scheduler of the frame engine. Each thread's event request is
// registered as its event flag, and one flagged thread is chosen each cycle:
// sync frames first, then IRT and undecided frames, then the rest, round robin
// within a class. The choice is registered one-hot in identical copies that
// drive slices of the context multiplexer directly, and a chosen thread's flag
// stays clear until its write-back is done.
module engine_scheduler #(
  parameter  int THREADS = 8,
  parameter  int COPIES = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           engine_reset,
  input  logic [THREADS-1:0]             event_request,
  input  logic [THREADS-1:0][1:0]        priority_level,
  output logic [COPIES-1:0][THREADS-1:0] choice,
  output logic                           choice_valid,
  output logic [TW-1:0]                  choice_thread
);

  logic [THREADS-1:0]      event_flag;
  logic [THREADS-1:0]      in_read;
  logic [THREADS-1:0]      in_execute;
  logic [THREADS-1:0]      in_write_back;
  logic [2:0][THREADS-1:0] class_flags;
  logic [2:0][THREADS-1:0] above_last;
  logic [1:0]              top_class;
  logic [THREADS-1:0]      candidates;
  logic [THREADS-1:0]      upper;
  logic [THREADS-1:0]      grant;
  logic [TW-1:0]           grant_thread;

  // Event flags, held clear from the choice to the write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flag <= '0;
      in_read <= '0;
      in_execute <= '0;
      in_write_back <= '0;
    end else if (engine_reset) begin
      event_flag <= '0;
      in_read <= '0;
      in_execute <= '0;
      in_write_back <= '0;
    end else begin
      event_flag <= event_request & ~(grant | in_read | in_execute | in_write_back);
      in_read <= grant;
      in_execute <= in_read;
      in_write_back <= in_execute;
    end
  end

  // Highest class with a flag
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int t = 0; t < THREADS; t++) begin
        class_flags[c][t] = event_flag[t] && priority_level[t] == 2'(c);
      end
    end
    if (class_flags[2] != '0) begin
      top_class = 2'd2;
    end else if (class_flags[1] != '0) begin
      top_class = 2'd1;
    end else begin
      top_class = 2'd0;
    end
  end

  // Round robin: the first flag above the class's last grant, else the lowest
  assign candidates = class_flags[top_class];
  assign upper = candidates & above_last[top_class];
  assign grant = (upper != '0) ? (upper & (~upper + 1'b1)) : (candidates & (~candidates + 1'b1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last[top_class] <= ~(grant | (grant - 1'b1));
    end
  end

  always_comb begin
    grant_thread = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (grant[t]) begin
        grant_thread = grant_thread | TW'(t);
      end
    end
  end

  // Choice register, one copy for each slice of the context multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice <= '0;
      choice_valid <= 1'b0;
      choice_thread <= '0;
    end else if (engine_reset) begin
      choice <= '0;
      choice_valid <= 1'b0;
    end else begin
      choice <= {COPIES{grant}};
      choice_valid <= grant != '0;
      choice_thread <= grant_thread;
    end
  end

  // A thread is never chosen again before its write-back.
  no_rechoice: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (in_read | in_execute | in_write_back)) == '0);

endmodule
