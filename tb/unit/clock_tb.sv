// Unit testbench for clock_control and reset_sync
`timescale 1ns/1ps

module clock_tb;

  logic       clk_core = 1'b0;
  logic       clk_rmii = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       port_reset = 1'b0;
  logic       clk_rmii_muxed;
  logic       clk_ring_muxed;
  logic [3:0] clk_core_group;
  logic [3:0] clk_rmii_group;
  logic [3:0] clk_ring_group;
  logic       rst_ring_n;
  logic       rst_rmii_n;
  int         errors = 0;
  int         checks = 0;
  int         rises [12];

  clock_control dut (
    .clk_core(clk_core),
    .clk_rmii(clk_rmii),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_rmii_muxed(clk_rmii_muxed),
    .clk_ring_muxed(clk_ring_muxed),
    .clk_core_group(clk_core_group),
    .clk_rmii_group(clk_rmii_group),
    .clk_ring_group(clk_ring_group)
  );

  reset_sync u_reset_ring (
    .clk(clk_ring_muxed),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_ring_n)
  );

  reset_sync u_reset_rmii (
    .clk(clk_rmii_muxed),
    .rst_n(rst_n && !port_reset),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_sync_n(rst_rmii_n)
  );

  always #3.75 clk_core = !clk_core;
  always #10 clk_rmii = !clk_rmii;
  always #50 clk_ring = !clk_ring;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // rising edges of every group clock, to catch extra or missing pulses
  for (genvar g = 0; g < 4; g++) begin : count
    always @(posedge clk_core_group[g]) rises[g]++;
    always @(posedge clk_rmii_group[g]) rises[4 + g]++;
    always @(posedge clk_ring_group[g]) rises[8 + g]++;
  end

  task automatic clear_rises();
    foreach (rises[i]) rises[i] = 0;
  endtask

  initial begin
    // functional mode: every group follows its own clock
    #0.3;
    repeat (400) begin
      check(clk_core_group == {4{clk_core}}, "core groups follow clk_core");
      check(clk_rmii_group == {4{clk_rmii}}, "rmii groups follow clk_rmii");
      check(clk_ring_group == {4{clk_ring}}, "ring groups follow clk_ring");
      #1;
    end

    // reset release takes two edges of the domain clock
    @(negedge clk_ring);
    rst_n = 1'b1;
    #0.3;
    check(!rst_ring_n, "ring reset held before the first edge");
    @(posedge clk_ring);
    #0.3;
    check(!rst_ring_n, "ring reset held after one edge");
    @(posedge clk_ring);
    #0.3;
    check(rst_ring_n, "ring reset released after two edges");

    // assertion is asynchronous
    @(posedge clk_ring);
    #20;
    rst_n = 1'b0;
    #0.3;
    check(!rst_ring_n && !rst_rmii_n, "reset asserted at once");
    rst_n = 1'b1;

    // port reset reaches the rmii side only
    repeat (3) @(posedge clk_ring);
    check(rst_rmii_n && rst_ring_n, "both released");
    #3;
    port_reset = 1'b1;
    #0.3;
    check(!rst_rmii_n && rst_ring_n, "port reset asserts the rmii reset alone");
    port_reset = 1'b0;
    repeat (3) @(posedge clk_rmii);
    #0.3;
    check(rst_rmii_n, "port reset released");

    // test mode: one group in every pulse, in the order 0 to 3
    rst_n = 1'b0;
    test_mode = 1'b1;
    #0.3;
    check(clk_rmii_muxed == clk_core && clk_ring_muxed == clk_core, "muxes select clk_core");
    #0.3;
    port_reset = 1'b1;
    #0.3;
    check(rst_rmii_n == rst_n && rst_ring_n == rst_n, "pad reset in test mode");
    port_reset = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
    #0.3;
    check(rst_rmii_n && rst_ring_n, "pad reset released at once in test mode");
    clear_rises();
    for (int pulse = 0; pulse < 40; pulse++) begin
      @(posedge clk_core);
      #1;
      for (int g = 0; g < 4; g++) begin
        check(clk_core_group[g] == (g == pulse % 4), $sformatf("core group %0d at pulse %0d", g, pulse));
        check(clk_rmii_group[g] == (g == pulse % 4), $sformatf("rmii group %0d at pulse %0d", g, pulse));
        check(clk_ring_group[g] == (g == pulse % 4), $sformatf("ring group %0d at pulse %0d", g, pulse));
      end
    end
    @(negedge clk_core);
    foreach (rises[i]) begin
      check(rises[i] == 10, $sformatf("group clock %0d rose %0d times in 40 pulses", i, rises[i]));
    end

    // reset puts the counter back to phase 0 in the middle of a sequence
    @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    @(posedge clk_core);
    #1;
    check(clk_core_group == 4'b0001, "phase 0 after reset");

    // back to functional mode
    @(negedge clk_core);
    test_mode = 1'b0;
    #100.3;
    repeat (200) begin
      check(clk_core_group == {4{clk_core}}, "core groups follow clk_core again");
      check(clk_ring_group == {4{clk_ring}}, "ring groups follow clk_ring again");
      #1;
    end

    $display("clock_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("clock_tb failed");
    end
    $finish;
  end

endmodule
