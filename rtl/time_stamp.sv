// Receive and transmit stamps of one port
module time_stamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [63:0] time_ns,
  input  logic        rx_capture,
  input  logic        tx_capture,
  output logic [63:0] rx_stamp,
  output logic [31:0] tx_stamp
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stamp <= '0;
      tx_stamp <= '0;
    end else if (clear) begin
      rx_stamp <= '0;
      tx_stamp <= '0;
    end else begin
      if (rx_capture) begin
        rx_stamp <= time_ns;
      end
      if (tx_capture) begin
        tx_stamp <= time_ns[31:0];
      end
    end
  end

endmodule
