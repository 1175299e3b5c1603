`timescale 1ns/1ps
// Four-state reset check: no control output is X or Z once rst_n has acted
module xcheck_tb;

  localparam real CORE_NS = 7.5;
  localparam real RMII_NS = 20.0;
  localparam real RING_NS = 100.0;
  localparam int  RUN_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_rmii = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n;
  wire  ring_out;
  wire  sync_out;
  wire  [7:0] scan_out;
  wire  [1:0] port1_txd;
  wire  [1:0] port2_txd;
  wire  [1:0] port3_txd;
  wire  [1:0] port4_txd;
  wire  [3:0] tx_en;

  morioka_irt dut (
    .clk_core(clk_core),
    .clk_rmii(clk_rmii),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .port1_rxd(2'b00),
    .port1_crs_dv(1'b0),
    .port1_rx_er(1'b0),
    .port1_txd(port1_txd),
    .port1_tx_en(tx_en[0]),
    .port2_rxd(2'b00),
    .port2_crs_dv(1'b0),
    .port2_rx_er(1'b0),
    .port2_txd(port2_txd),
    .port2_tx_en(tx_en[1]),
    .port3_rxd(2'b00),
    .port3_crs_dv(1'b0),
    .port3_rx_er(1'b0),
    .port3_txd(port3_txd),
    .port3_tx_en(tx_en[2]),
    .port4_rxd(2'b00),
    .port4_crs_dv(1'b0),
    .port4_rx_er(1'b0),
    .port4_txd(port4_txd),
    .port4_tx_en(tx_en[3]),
    .ring_in(1'b0),
    .ring_frame(1'b0),
    .ring_out(ring_out),
    .cycle_start_in(1'b0),
    .sync_out(sync_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(RMII_NS / 2.0) clk_rmii = ~clk_rmii;
  end

  initial begin
    #11.3;
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  wire [21:0] outputs = {port4_txd, port3_txd, port2_txd, port1_txd, tx_en, ring_out, sync_out, scan_out};
  string names [22] = '{"port4_txd[1]", "port4_txd[0]", "port3_txd[1]", "port3_txd[0]", "port2_txd[1]",
                        "port2_txd[0]", "port1_txd[1]", "port1_txd[0]", "port4_tx_en", "port3_tx_en",
                        "port2_tx_en", "port1_tx_en", "ring_out", "sync_out", "scan_out[7]", "scan_out[6]",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  int samples;
  int unknown;

  // The asynchronous reset acts at once, so outputs are checked from 50 ns into it.
  initial begin
    #50;
    repeat (RUN_CYCLES) begin
      @(negedge clk_core);
      samples++;
      for (int k = 0; k < 22; k++)
        if (outputs[k] !== 1'b0 && outputs[k] !== 1'b1) begin
          unknown++;
          if (unknown <= 10)
            $error("%s is %b at %0t, rst_n %b", names[21 - k], outputs[k], $time, rst_n);
        end
    end
    $display("%0d samples of 22 outputs, %0d unknown", samples, unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  // +reset_ns=0 leaves rst_n high from the start, which must fail.
  real reset_ns;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 300.0;
    rst_n = reset_ns == 0.0;
    #(reset_ns);
    rst_n = 1'b1;
  end

endmodule
