// Register ring, serial side. Command bits shift in from ring_in while ring_frame is
// high, and the pending response shifts out on ring_out at the same edges. When the
// frame ends after exactly 48 edges the command is handed to ring_regs by a request
// toggle, and the answer toggle that comes back loads the new response. Each 12-bit
// slice of both shift registers is on its own ring group clock and the control flops
// are on group 3.
module ring_serial (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_frame,
  output logic        ring_out,
  input  logic        core_ready,
  output logic [47:0] command,
  output logic        request_toggle,
  input  logic        answer_toggle,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_FRAMING = 2'd3;

  logic [47:0] response;
  logic [47:0] response_next;
  logic [3:0]  shift_in;
  logic [5:0]  edge_count;
  logic        owed;
  logic        answer_sync;
  logic        ready_sync;
  logic        command_end;
  logic        length_ok;
  logic        executing;
  logic        issue;
  logic        answered;
  logic [31:0] answer_field;

  // crossings from the core
  sync_2ff #(.WIDTH(1)) u_sync_answer (
    .clk(clk_group[3]),
    .rst_n(rst_n),
    .d(answer_toggle),
    .q(answer_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_ready (
    .clk(clk_group[3]),
    .rst_n(rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // command decisions
  assign command_end = !ring_frame && edge_count != '0;
  assign length_ok = edge_count == 6'd48;
  assign executing = request_toggle != answer_sync;
  assign issue = command_end && length_ok && !executing && ready_sync;

  // An answer that returns while the next frame is shifting is dropped, because
  // loading it would tear the response already on ring_out.
  assign answered = owed && !executing && !ring_frame && edge_count == '0;

  // Read data only for a read that was done, else the command's own data field.
  assign answer_field = answer_status == STATUS_DONE && !command[47] ? answer_data : command[31:0];

  always_comb begin
    if (ring_frame) begin
      response_next = {response[46:0], 1'b0};
    end else if (command_end && !issue) begin
      response_next = {length_ok ? STATUS_BUSY : STATUS_FRAMING, command[45:0]};
    end else if (answered) begin
      response_next = {answer_status, command[45:32], answer_field};
    end else begin
      response_next = response;
    end
  end

  // shift register slices
  assign shift_in = {command[35], command[23], command[11], ring_in};

  for (genvar g = 0; g < 4; g++) begin : slice
    logic [11:0] command_part;
    logic [11:0] response_part;

    always_ff @(posedge clk_group[g] or negedge rst_n) begin
      if (!rst_n) begin
        command_part <= '0;
        response_part <= '0;
      end else begin
        if (ring_frame) begin
          command_part <= {command_part[10:0], shift_in[g]};
        end
        response_part <= response_next[12*g +: 12];
      end
    end

    assign command[12*g +: 12] = command_part;
    assign response[12*g +: 12] = response_part;
  end

  assign ring_out = response[47];

  // frame length, handshake and owed answer
  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
      request_toggle <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (!ring_frame) begin
        edge_count <= '0;
      end else if (edge_count != '1) begin
        edge_count <= edge_count + 6'd1;
      end
      if (issue) begin
        request_toggle <= !request_toggle;
      end
      if (command_end) begin
        owed <= issue;
      end else if (answered) begin
        owed <= 1'b0;
      end
    end
  end

endmodule
