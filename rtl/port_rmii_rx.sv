// RMII receiver: finds the SFD, assembles bytes and checks the FCS.
// A frame is taken only if the synchronized ready level is high when its
// first byte is complete, which still admits an SFD that came just after the
// core became ready; otherwise the receiver waits for crs_dv low. Each byte is
// pushed with its flags at the next byte boundary, and the FCS bytes go along
// for the core side to remove. A PHY that has lost carrier but still holds
// data drops crs_dv on the first dibit of each nibble and raises it on the
// second, so crs_dv low on a boundary holds the push for one dibit: low again
// ends the frame there, and high lets it go on.
module port_rmii_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,

  output logic        crc_clear,
  output logic        crc_enable,
  output logic [1:0]  crc_data,
  input  logic [31:0] crc,

  output logic        write_enable,
  output logic [7:0]  write_byte,
  output logic        write_start,
  output logic        write_end,
  output logic        write_bad
);

  // register of the CRC after a good frame and its FCS
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    HUNT,
    PREAMBLE,
    FRAME
  } state_t;

  state_t      state;
  logic [1:0]  rxd_q;
  logic        crs_dv_q;
  logic        rx_er_q;
  logic        crs_dv_last;
  logic [1:0]  dibit;
  logic [5:0]  shift;
  logic        first;
  logic        error;
  logic [7:0]  held_byte;
  logic        held_valid;
  logic        held_start;
  logic        sfd;
  logic        boundary;
  logic        frame_end;
  logic        half_byte;
  logic        push;
  logic        end_bad;
  logic        byte_done;
  logic [7:0]  byte_value;

  // Input flops, with no logic in front of them. crs_dv_q resets high, so a
  // receiver that leaves reset in mid-frame waits for a real low sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      crs_dv_q <= 1'b1;
      rx_er_q <= 1'b0;
      crs_dv_last <= 1'b1;
    end else begin
      rxd_q <= rxd;
      crs_dv_q <= crs_dv;
      rx_er_q <= rx_er;
      crs_dv_last <= crs_dv_q;
    end
  end

  assign sfd = state == PREAMBLE && crs_dv_q && rxd_q == 2'b11;
  assign boundary = state == FRAME && dibit == 2'd0;
  assign frame_end = state == FRAME && dibit == 2'd1 && !crs_dv_q && !crs_dv_last;
  assign half_byte = state == FRAME && dibit == 2'd3 && !crs_dv_q && !crs_dv_last;
  assign byte_done = state == FRAME && dibit == 2'd3;
  assign byte_value = {rxd_q, shift};

  // CRC over every frame byte, the FCS included
  assign crc_clear = sfd;
  assign crc_enable = state == FRAME && !frame_end;
  assign crc_data = rxd_q;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      dibit <= '0;
      shift <= '0;
      first <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!crs_dv_q) begin
            state <= HUNT;
          end
        end

        HUNT: begin
          if (crs_dv_q && rxd_q == 2'b01) begin
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (sfd) begin
            state <= FRAME;
            dibit <= '0;
            first <= 1'b1;
            error <= rx_er_q;
          end else if (!crs_dv_q || rxd_q != 2'b01) begin
            state <= HUNT;
          end
        end

        FRAME: begin
          if (frame_end) begin
            state <= HUNT;
          end else begin
            dibit <= dibit + 1'b1;
            shift <= {rxd_q, shift[5:2]};
            error <= error | rx_er_q | half_byte;
            if (byte_done) begin
              first <= 1'b0;
            end
            // a frame whose first byte finds the port not ready is skipped
            if (byte_done && first && !ready) begin
              state <= WAIT_IDLE;
            end
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // hold each byte until the next boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_byte <= '0;
      held_valid <= 1'b0;
      held_start <= 1'b0;
    end else if (byte_done && !(first && !ready)) begin
      held_byte <= byte_value;
      held_valid <= 1'b1;
      held_start <= first;
    end else if (push || state != FRAME) begin
      held_valid <= 1'b0;
    end
  end

  // The FCS check is taken at the boundary, before the dibit that may
  // already lie past the frame's end enters the CRC.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_bad <= 1'b0;
    end else if (boundary) begin
      end_bad <= error || crc != RESIDUE;
    end
  end

  // push to the receive FIFO at the boundary after each byte, or a dibit later
  assign push = held_valid && state == FRAME && ((dibit == 2'd0 && crs_dv_q) || dibit == 2'd1);
  assign write_enable = push;
  assign write_byte = held_byte;
  assign write_start = held_start;
  assign write_end = frame_end;
  assign write_bad = frame_end && end_bad;

endmodule
