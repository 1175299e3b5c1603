// Event scheduler of the frame engine. Each thread's event request is
// registered as its event flag, in the flag row of its class, and one flagged
// thread is chosen each cycle: lookup posts first, then sync frames, then IRT
// and undecided frames, then the rest, round robin within a class. The choice is registered
// one-hot in identical copies that drive slices of the context multiplexer
// directly, and a chosen thread's flag stays clear until its write-back.
module engine_scheduler #(
  parameter  int THREADS = 8,
  parameter  int COPIES = 8,
  localparam int TW = $clog2(THREADS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           engine_reset,
  input  logic [THREADS-1:0]             event_request,
  input  logic [THREADS-1:0][1:0]        priority_level,
  output logic [COPIES-1:0][THREADS-1:0] choice,
  output logic                           choice_valid,
  output logic [TW-1:0]                  choice_thread
);

  logic [3:0][THREADS-1:0] event_flag;
  logic [THREADS-1:0]      in_read;
  logic [THREADS-1:0]      in_execute;
  logic [THREADS-1:0]      in_write_back;
  logic [3:0][THREADS-1:0] above_last;
  logic [3:0][THREADS-1:0] upper;
  logic [3:0][THREADS-1:0] pick;
  logic [3:0][THREADS-1:0] above_pick;
  logic [3:0]              any_flag;
  logic [3:0]              granted_class;
  logic [THREADS-1:0]      grant;
  logic [TW-1:0]           grant_thread;

  // Event flags by class, held clear from the choice to the write-back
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
      for (int c = 0; c < 4; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          event_flag[c][t] <= event_request[t] && priority_level[t] == 2'(c)
              && !(grant[t] || in_read[t] || in_execute[t] || in_write_back[t]);
        end
      end
      in_read <= grant;
      in_execute <= in_read;
      in_write_back <= in_execute;
    end
  end

  // Round robin in each class: the first flag above the last grant, else the
  // lowest. Each bit looks at an OR of the bits below it, so the depth grows
  // with the log of THREADS.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      any_flag[c] = event_flag[c] != '0;
      upper[c] = event_flag[c] & above_last[c];
      for (int t = 0; t < THREADS; t++) begin
        logic [THREADS-1:0] below;
        below = (THREADS'(1) << t) - THREADS'(1);
        pick[c][t] = (upper[c] != '0) ? (upper[c][t] && (upper[c] & below) == '0)
                                      : (event_flag[c][t] && (event_flag[c] & below) == '0);
      end
      for (int t = 0; t < THREADS; t++) begin
        logic [THREADS-1:0] below;
        below = (THREADS'(1) << t) - THREADS'(1);
        above_pick[c][t] = (pick[c] & below) != '0;
      end
    end
    granted_class[3] = any_flag[3];
    granted_class[2] = any_flag[2] && !any_flag[3];
    granted_class[1] = any_flag[1] && !any_flag[3] && !any_flag[2];
    granted_class[0] = any_flag[0] && !any_flag[3] && !any_flag[2] && !any_flag[1];
    grant = granted_class[3] ? pick[3] : (granted_class[2] ? pick[2] : (granted_class[1] ? pick[1] : pick[0]));
  end

  // Round-robin pointers, each clocked only when its class is granted
  logic [3:0] clk_class;

  for (genvar c = 0; c < 4; c++) begin : g_class
    clock_gate_test u_gate_class (.clk(clk), .enable(!rst_n || granted_class[c]), .test_enable(test_enable),
                                  .clk_gated(clk_class[c]));

    logic [THREADS-1:0] above;

    always_ff @(posedge clk_class[c] or negedge rst_n) begin
      if (!rst_n) begin
        above <= '0;
      end else begin
        above <= above_pick[c];
      end
    end

    assign above_last[c] = above;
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
  logic [COPIES-1:0][THREADS-1:0] chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      choice_valid <= 1'b0;
      choice_thread <= '0;
    end else if (engine_reset) begin
      chosen <= '0;
      choice_valid <= 1'b0;
    end else begin
      chosen <= {COPIES{grant}};
      choice_valid <= granted_class != '0;
      choice_thread <= grant_thread;
    end
  end

  // The multiplexer selects nothing while scan is enabled, so that it does
  // not toggle with the shift data.
  assign choice = chosen & {COPIES{{THREADS{!test_enable}}}};

  // A thread is never chosen again before its write-back.
  no_rechoice: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (in_read | in_execute | in_write_back)) == '0);

endmodule
