// Reset synchronizer: asserts at once, releases on the second clock edge, pad reset in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The scan chains shift with the pad reset held high, so the synchronized
  // reset is bypassed and the tester controls every register directly. The
  // bypass is the kit's mux, kept whole, so that the reset crossing check sees
  // the pad reset stop at its select in the functional modes.
  sg13g2_mux2_2 u_bypass (
    .A0(stage[1]),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule
