// Residence time of a sync frame, added into the delay field behind the frame ID.
// The transmit stamp and the frame's receive stamp both stay in their registers
// until the frame's last byte is written, so the difference is formed along
// with the sum. Word 1 shows whether a VLAN tag is present, and the field is
// then bytes 16 to 19 of word 2, or 20 to 23 behind a tag.
module time_residence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        sync,
  input  logic [31:0] tx_stamp,
  input  logic [31:0] rx_stamp,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [63:0] word_in,
  output logic [63:0] word_out
);

  localparam logic [15:0] VLAN_TYPE = 16'h8100;

  logic vlan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan <= 1'b0;
    end else if (clear || start) begin
      vlan <= 1'b0;
    end else if (word_valid && word_index == 2'd1) begin
      vlan <= word_in[31:16] == VLAN_TYPE;
    end
  end

  // big-endian add, modulo 2^32
  always_comb begin
    word_out = word_in;
    if (sync && word_index == 2'd2) begin
      if (vlan) begin
        word_out[31:0] = word_in[31:0] + tx_stamp - rx_stamp;
      end else begin
        word_out[63:32] = word_in[63:32] + tx_stamp - rx_stamp;
      end
    end
  end

endmodule
