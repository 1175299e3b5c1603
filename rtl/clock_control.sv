// Clock control: test clock muxes and the four group gates of each clock domain.
// In functional modes every gate is open. In test mode the rmii and ring domains
// run on clk_core, and a two-bit phase counter opens gate g only for the pulses
// that follow phase g, so group g is clocked on every fourth pulse, a quarter
// period after group g-1, in capture as in shift.
module clock_control (
  input  logic       clk_core,
  input  logic       clk_rmii,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_rmii_muxed,
  output logic       clk_ring_muxed,
  output logic [3:0] clk_core_group,
  output logic [3:0] clk_rmii_group,
  output logic [3:0] clk_ring_group
);

  logic [1:0] phase;
  logic [3:0] group_enable;

  // test clock muxes
  clock_mux u_mux_rmii (
    .clk0(clk_rmii),
    .clk1(clk_core),
    .select(test_mode),
    .clk(clk_rmii_muxed)
  );

  clock_mux u_mux_ring (
    .clk0(clk_ring),
    .clk1(clk_core),
    .select(test_mode),
    .clk(clk_ring_muxed)
  );

  // shift phase counter, on the ungated clock and not scanned
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The gate latches sample the enable while the clock is low, so the pulse
  // that follows the counter's step to g is the one passed to group g.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = !test_mode || phase == 2'(g);
    end
  end

  // group gates
  clock_gate u_gate_core0 (.clk(clk_core), .enable(group_enable[0]), .clk_gated(clk_core_group[0]));
  clock_gate u_gate_core1 (.clk(clk_core), .enable(group_enable[1]), .clk_gated(clk_core_group[1]));
  clock_gate u_gate_core2 (.clk(clk_core), .enable(group_enable[2]), .clk_gated(clk_core_group[2]));
  clock_gate u_gate_core3 (.clk(clk_core), .enable(group_enable[3]), .clk_gated(clk_core_group[3]));

  clock_gate u_gate_rmii0 (.clk(clk_rmii_muxed), .enable(group_enable[0]), .clk_gated(clk_rmii_group[0]));
  clock_gate u_gate_rmii1 (.clk(clk_rmii_muxed), .enable(group_enable[1]), .clk_gated(clk_rmii_group[1]));
  clock_gate u_gate_rmii2 (.clk(clk_rmii_muxed), .enable(group_enable[2]), .clk_gated(clk_rmii_group[2]));
  clock_gate u_gate_rmii3 (.clk(clk_rmii_muxed), .enable(group_enable[3]), .clk_gated(clk_rmii_group[3]));

  clock_gate u_gate_ring0 (.clk(clk_ring_muxed), .enable(group_enable[0]), .clk_gated(clk_ring_group[0]));
  clock_gate u_gate_ring1 (.clk(clk_ring_muxed), .enable(group_enable[1]), .clk_gated(clk_ring_group[1]));
  clock_gate u_gate_ring2 (.clk(clk_ring_muxed), .enable(group_enable[2]), .clk_gated(clk_ring_group[2]));
  clock_gate u_gate_ring3 (.clk(clk_ring_muxed), .enable(group_enable[3]), .clk_gated(clk_ring_group[3]));

endmodule
