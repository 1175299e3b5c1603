`timescale 1ns/1ps
// Second top beside the chip bench: prints when the workload's traffic starts and ends on the pins
module traffic_window;

  wire [3:0] crs_dv = {morioka_irt_tb.dut.port4_crs_dv, morioka_irt_tb.dut.port3_crs_dv,
                       morioka_irt_tb.dut.port2_crs_dv, morioka_irt_tb.dut.port1_crs_dv};
  wire [3:0] tx_en = {morioka_irt_tb.dut.port4_tx_en, morioka_irt_tb.dut.port3_tx_en,
                      morioka_irt_tb.dut.port2_tx_en, morioka_irt_tb.dut.port1_tx_en};

  realtime first_receive = 0.0;
  realtime last_transmit = 0.0;

  always @(posedge (crs_dv != 4'b0000))
    if (first_receive == 0.0)
      first_receive = $realtime;

  always @(negedge (tx_en != 4'b0000))
    last_transmit = $realtime;

  final begin
    $display("FIGURE traffic_start_ns %0d", longint'(first_receive));
    $display("FIGURE traffic_end_ns %0d", longint'(last_transmit));
  end

endmodule
