// BIST collar of one SRAM: registers the shared bus, drives the BIST port,
// checks the read register and keeps a sticky fail. A_BIST_EN follows
// bist_active two cycles late, and bist_hold covers that whole span, so the
// unit can keep its own port idle for a cycle on each side of the enable edge.
module bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_active,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [1:0]       bist_pattern,
  input  logic [1:0]       bist_expect,
  input  logic [WIDTH-1:0] read_data,
  output logic             sram_bist_enable,
  output logic             sram_bist_memory_enable,
  output logic             sram_bist_write,
  output logic [7:0]       sram_bist_address,
  output logic [WIDTH-1:0] sram_bist_data,
  output logic             bist_hold,
  output logic             bist_fail
);

  logic       active;
  logic       read;
  logic [1:0] pattern;
  logic [1:0] expect_bits;
  logic       check_macro;
  logic       check_register;
  logic       mismatch;

  // Bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sram_bist_enable <= 1'b0;
      read <= 1'b0;
      sram_bist_write <= 1'b0;
      sram_bist_address <= '0;
      pattern <= '0;
      expect_bits <= '0;
    end else begin
      active <= bist_active;
      sram_bist_enable <= active;
      read <= bist_read;
      sram_bist_write <= bist_write;
      sram_bist_address <= bist_address;
      pattern <= bist_pattern;
      expect_bits <= bist_expect;
    end
  end

  assign sram_bist_memory_enable = read | sram_bist_write;
  assign sram_bist_data = {(WIDTH / 2){pattern}};
  assign bist_hold = bist_active | active | sram_bist_enable;

  // Compare
  // The read register at the macro holds the data two cycles after the
  // collar issued the read. The sequencer sends bist_expect two cycles
  // after bist_read, so expect_bits lines up without a pipeline here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro <= 1'b0;
      check_register <= 1'b0;
    end else begin
      check_macro <= read;
      check_register <= check_macro;
    end
  end

  assign mismatch = |(read_data ^ {(WIDTH / 2){expect_bits}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (!active) begin
      bist_fail <= 1'b0;
    end else if (check_register && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
