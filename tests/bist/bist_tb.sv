`timescale 1ns/1ps
// Memory BIST of the netlist, started and read through the register ring pins only
module bist_tb;

  localparam real CORE_NS = 7.5;
  localparam real RMII_NS = 20.0;
  localparam real RING_NS = 100.0;

  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_STATUS = 15'h0001;
  localparam logic [14:0] REG_CONTROL = 15'h0002;
  localparam logic [14:0] REG_BIST = 15'h0009;
  localparam logic [14:0] REG_BIST_RESULT = 15'h000A;

  localparam int DONE = 0;
  localparam int BUSY = 1;
  localparam int ERROR = 2;

  logic clk_core = 1'b0;
  logic clk_rmii = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_frame = 1'b0;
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
    .ring_in(ring_in),
    .ring_frame(ring_frame),
    .ring_out(ring_out),
    .cycle_start_in(1'b0),
    .sync_out(sync_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Clocks, with offsets so that no two edges meet
  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(RMII_NS / 2.0) clk_rmii = ~clk_rmii;
  end

  initial begin
    #11.3;
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Ring master. Inputs change 20 ns after a rising edge and ring_out is sampled 10 ns before
  // the edge at which the chip takes the same command bit. Eight edges of gap come first.
  bit [47:0] last_response;

  task automatic ring_command(input bit write, input bit [14:0] address, input bit [31:0] data);
    bit [47:0] command;
    command = {write, address, data};
    repeat (8) @(posedge clk_ring);
    #20;
    for (int k = 0; k < 48; k++) begin
      ring_frame = 1'b1;
      ring_in = command[47 - k];
      #(RING_NS - 30.0);
      last_response[47 - k] = ring_out;
      @(posedge clk_ring);
      #20;
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
  endtask

  // The answer to a command comes out during the next one, an ID read.
  task automatic ring_access(input bit write, input bit [14:0] address, input bit [31:0] data, output int status,
                             output bit [31:0] value);
    ring_command(write, address, data);
    ring_command(1'b0, REG_ID, 0);
    status = last_response[47:46];
    value = last_response[31:0];
    if ($isunknown(last_response))
      $error("ring answer %012h to address 0x%04h has unknown bits", last_response, address);
    else if (last_response[45:32] != address[13:0])
      $error("ring answer names address 0x%04h, expected 0x%04h", last_response[45:32], address[13:0]);
  endtask

  int        status;
  bit [31:0] value;
  int        polls;
  int        busy_answers;
  int        expected_result;

  initial begin
    if (!$value$plusargs("expect=%h", expected_result))
      expected_result = 0;

    // reset, then wait for the table clear
    #200;
    rst_n = 1'b1;
    do begin
      ring_access(1'b0, REG_STATUS, 0, status, value);
      polls++;
    end while ((status != DONE || !value[0]) && polls < 40);
    if (status != DONE || !value[0])
      $fatal(1, "the core is not ready after reset: status %0d, STATUS 0x%08h", status, value);
    ring_access(1'b0, REG_ID, 0, status, value);
    if (status != DONE || value != 32'h49525401)
      $fatal(1, "ID reads 0x%08h with status %0d", value, status);
    $display("ready after %0d status reads, ID 0x%08h", polls, value);

    // ports and engine into reset, then start
    ring_access(1'b1, REG_CONTROL, 32'h1F, status, value);
    if (status != DONE)
      $fatal(1, "CONTROL write answered %0d", status);
    ring_access(1'b1, REG_BIST, 1, status, value);
    if (status != DONE)
      $fatal(1, "BIST start answered %0d", status);
    $display("BIST started at %0t", $time);

    // poll until the ring answers again and BIST reads done
    polls = 0;
    do begin
      ring_access(1'b0, REG_BIST, 0, status, value);
      polls++;
      busy_answers += status == BUSY;
    end while ((status != DONE || !value[1]) && polls < 200);
    if (status != DONE || !value[1])
      $fatal(1, "BIST did not finish: status %0d, BIST 0x%08h", status, value);
    $display("BIST done at %0t after %0d polls, %0d answered busy: BIST 0x%08h", $time, polls, busy_answers, value);
    if (busy_answers == 0)
      $error("no command answered busy while BIST ran");
    if (value[2] != (expected_result != 0))
      $error("BIST reads failed = %0d", value[2]);

    ring_access(1'b0, REG_BIST_RESULT, 0, status, value);
    $display("BIST_RESULT 0x%03h, expected 0x%03h", value[11:0], expected_result[11:0]);
    if (status != DONE)
      $error("BIST_RESULT read answered %0d", status);
    else if (value[11:0] != expected_result[11:0])
      $error("BIST_RESULT 0x%03h, expected 0x%03h", value[11:0], expected_result[11:0]);
    else if (value[11:0] == 0)
      $display("BIST PASS");
    else
      $display("BIST PASS: the planted fault was found");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
