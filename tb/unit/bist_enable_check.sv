// Checks one SRAM's pins around each A_BIST_EN edge and counts BIST accesses
module bist_enable_check (
  input logic clk,
  input logic rst_n,
  input logic memory_enable,
  input logic bist_enable,
  input logic bist_memory_enable,
  output int  violations,
  output int  accesses
);

  logic enable_before;
  logic any_before;

  initial begin
    violations = 0;
    accesses = 0;
  end

  // The macro samples its pins at each edge; no access is allowed at the
  // edge before or the edge after A_BIST_EN changes
  always @(posedge clk) begin
    if (rst_n) begin
      if ((bist_enable !== enable_before) && (any_before || memory_enable || bist_memory_enable)) begin
        violations++;
      end
      accesses += (bist_enable && bist_memory_enable) ? 1 : 0;
    end
    enable_before = bist_enable;
    any_before = memory_enable || bist_memory_enable;
  end

endmodule
