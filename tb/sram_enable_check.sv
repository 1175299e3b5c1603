// SRAM enables held low while the core is in reset, checked at the macro pins

package sram_reset;
  localparam int MACROS = 12;
  bit held = 0;
  int judged = 0;
endpackage

module core_reset_monitor (
  input logic clk_core,
  input logic rst_n,
  input logic test_mode
);

  logic [1:0] stage;
  bit         acted = 0;

  // The core reset synchronizer. The netlist starts from random states, so nothing is judged
  // before rst_n has been seen low at a rising edge or has fallen.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage = '0;
      acted = 1;
    end else begin
      stage = {stage[0], 1'b1};
    end
    sram_reset::held = acted && !test_mode && !stage[1];
  end

  // a macro that no checker watches would pass unseen
  final begin
    if (acted && sram_reset::judged != sram_reset::MACROS)
      $error("SRAM enables judged at %0d macros, expected %0d", sram_reset::judged, sram_reset::MACROS);
  end

endmodule

module sram_enable_check (
  input logic memory_enable,
  input logic bist_enable,
  input logic bist_memory_enable
);

  bit counted = 0;

  // A level is judged once its time step has settled, so a pin that a reset leaves high until
  // the next clock edge is caught as well as one that a clock edge raises.
  always @(sram_reset::held or memory_enable or bist_enable or bist_memory_enable) begin
    if (sram_reset::held) begin
      #1ps;
      if (sram_reset::held) begin
        if (!counted)
          sram_reset::judged++;
        counted = 1;
        if (memory_enable || bist_enable || bist_memory_enable)
          $error("SRAM enabled in reset at %m: A_MEN %b, A_BIST_EN %b, A_BIST_MEN %b", memory_enable, bist_enable,
                 bist_memory_enable);
      end
    end
  end

endmodule

bind morioka_irt core_reset_monitor u_core_reset_monitor (
  .clk_core  (clk_core),
  .rst_n     (rst_n),
  .test_mode (test_mode)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_enable_check u_sram_enable_check (
  .memory_enable      (A_MEN),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_enable_check u_sram_enable_check (
  .memory_enable      (A_MEN),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_check u_sram_enable_check (
  .memory_enable      (A_MEN),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);
