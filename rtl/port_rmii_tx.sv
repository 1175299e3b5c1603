// RMII transmitter: preamble, SFD, the bytes of the transmit FIFO and a new FCS.
// A frame starts when the FIFO head carries the start flag; entries without
// it are left from a cut frame and are dropped while idle. The FCS is sent
// inverted when the last entry is flagged bad or the FIFO runs empty before
// the last entry, and tx_en then stays low for 12 byte times. A frame whose
// start is at the head when the gap ends follows it at once.
module port_rmii_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_empty,
  input  logic [7:0]  read_byte,
  input  logic        read_start,
  input  logic        read_end,
  input  logic        read_bad,
  output logic        read_enable,

  output logic        crc_clear,
  output logic        crc_enable,
  output logic [1:0]  crc_data,
  input  logic [31:0] crc,

  output logic [1:0]  txd,
  output logic        tx_en,
  output logic        busy
);

  // preamble and SFD take 32 dibits, the gap 48
  localparam logic [5:0] PREAMBLE_LAST = 6'd31;
  localparam logic [5:0] FCS_LAST = 6'd15;
  localparam logic [5:0] GAP_LAST = 6'd47;

  // Busy falls four dibits before the gap ends. The core sees it through two
  // flops, writes the next start, and the FIFO's pointer crossing shows it
  // here within 80 ns, so the next frame leaves exactly 48 dibits behind.
  localparam logic [5:0] GAP_FREE = 6'd43;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [7:0]  shift;
  logic        shift_end;
  logic        shift_bad;
  logic        fcs_bad;
  logic [31:0] fcs;
  logic        take;
  logic        byte_last;

  assign byte_last = count[1:0] == 2'd3;
  assign fcs = fcs_bad ? crc : ~crc;

  // the head is taken at the end of the preamble and of each byte
  always_comb begin
    take = 1'b0;
    if (state == IDLE) begin
      take = !read_empty && !read_start;
    end else if (state == PREAMBLE) begin
      take = count == PREAMBLE_LAST;
    end else if (state == DATA) begin
      take = byte_last && !shift_end && !read_empty;
    end
  end

  assign read_enable = take;
  // The CRC is cleared once, in the last preamble cycle, rather than all
  // through idle, so that its gated clock stays off between frames.
  assign crc_clear = state == PREAMBLE && count == PREAMBLE_LAST;
  assign crc_enable = state == DATA;
  assign crc_data = shift[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      shift <= '0;
      shift_end <= 1'b0;
      shift_bad <= 1'b0;
      fcs_bad <= 1'b0;
      txd <= '0;
      tx_en <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          txd <= '0;
          tx_en <= 1'b0;
          count <= '0;
          if (!read_empty && read_start) begin
            state <= PREAMBLE;
            busy <= 1'b1;
          end else begin
            busy <= 1'b0;
          end
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          txd <= count == PREAMBLE_LAST ? 2'b11 : 2'b01;
          count <= count + 1'b1;
          if (count == PREAMBLE_LAST) begin
            state <= DATA;
            count <= '0;
            shift <= read_byte;
            shift_end <= read_end;
            shift_bad <= read_bad;
          end
        end

        DATA: begin
          tx_en <= 1'b1;
          txd <= shift[1:0];
          shift <= {2'b00, shift[7:2]};
          count <= count + 1'b1;
          if (byte_last) begin
            if (shift_end || read_empty) begin
              // an empty FIFO before the last entry is an underrun
              state <= FCS;
              count <= '0;
              fcs_bad <= shift_bad || !shift_end;
            end else begin
              shift <= read_byte;
              shift_end <= read_end;
              shift_bad <= read_bad;
            end
          end
        end

        FCS: begin
          tx_en <= 1'b1;
          txd <= fcs[2 * count[3:0] +: 2];
          count <= count + 1'b1;
          if (count == FCS_LAST) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          txd <= '0;
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == GAP_FREE) begin
            busy <= 1'b0;
          end
          if (count == GAP_LAST) begin
            count <= '0;
            if (!read_empty && read_start) begin
              state <= PREAMBLE;
              busy <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
