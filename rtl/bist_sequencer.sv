// March C- sequencer for the twelve SRAM collars. A run makes one pass with
// the solid background and one with the checkerboard (even and odd columns
// opposite), one operation per cycle over all 256 addresses, and the collars
// check every read. The bus is idle for a few cycles after bist_active rises
// and before it falls, so no access meets an A_BIST_EN edge.
module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic [11:0] bist_fail,
  output logic        bist_active,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic [1:0]  bist_pattern,
  output logic [1:0]  bist_expect,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_failed,
  output logic [11:0] bist_result
);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    DRAIN
  } state_t;

  // Lead covers the two-cycle enable delay in the collars; drain covers the
  // read pipeline, so the last compare has reached bist_fail.
  localparam logic [2:0] LEAD_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  state_t     state;
  logic [2:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second_op;
  logic [1:0] expect_early;
  logic [1:0] expect_late;

  logic       single_op;
  logic       element_last;
  logic       march_last;
  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       descending;

  // March C- elements
  // 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 any(r0)
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign element_last = (count == 8'd255) && (single_op || second_op);
  assign march_last = element_last && (element == 3'd5) && background;
  assign op_read = (element != 3'd0) && !second_op;
  assign op_write = (element == 3'd0) || (second_op && (element != 3'd5));
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      count <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= LEAD;
            wait_count <= LEAD_CYCLES;
            background <= 1'b0;
            element <= '0;
            count <= '0;
            second_op <= 1'b0;
          end
        end
        LEAD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'd255) begin
              if (element != 3'd5) begin
                element <= element + 3'd1;
              end else begin
                element <= '0;
                background <= 1'b1;
              end
            end
          end
          if (march_last) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_pattern <= '0;
      expect_early <= '0;
      expect_late <= '0;
      bist_expect <= '0;
    end else begin
      bist_active <= (state == IDLE) ? bist_start : !(state == DRAIN && wait_count == 3'd1);
      bist_read <= (state == MARCH) && op_read;
      bist_write <= (state == MARCH) && op_write;
      bist_address <= descending ? ~count : count;
      bist_pattern <= {write_value ^ background, write_value};
      expect_early <= {read_value ^ background, read_value};
      expect_late <= expect_early;
      bist_expect <= expect_late;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_failed <= 1'b0;
      bist_result <= '0;
    end else if (state == IDLE && bist_start) begin
      bist_running <= 1'b1;
      bist_done <= 1'b0;
      bist_failed <= 1'b0;
      bist_result <= '0;
    end else if (state == DRAIN && wait_count == 3'd1) begin
      bist_running <= 1'b0;
      bist_done <= 1'b1;
      bist_failed <= |bist_fail;
      bist_result <= bist_fail;
    end
  end

endmodule
