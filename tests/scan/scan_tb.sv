`timescale 1ns/1ps
// Scan shift, capture and unload of the eight chains on the placed or routed netlist
//
// The bench keeps its own copy of every chain's contents and checks scan_out at every clk_core
// edge, for all eight chains, so a chain that shifts in another group's slot fails as surely as
// one that loses a bit. Contents that a capture makes unknown are marked X and not compared,
// except for the flops that the constants file names.
module scan_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam real PERIOD_NS = 10.0;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [1:0] port1_txd;
  wire  [1:0] port2_txd;
  wire  [1:0] port3_txd;
  wire  [1:0] port4_txd;
  wire  [3:0] tx_en;
  wire        ring_out;
  wire        sync_out;

  morioka_irt dut (
    .clk_core(clk_core),
    .clk_rmii(1'b0),
    .clk_ring(1'b0),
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
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Chain description
  int    length [CHAINS];
  int    group_of [CHAINS];
  bit    out_parity [CHAINS];
  bit    parity [CHAINS][$];
  string flop_name [CHAINS][$];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    string line;
    string word;
    string name;
    string mark;
    int    chain;
    int    fields;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chains file %s", path);
    chain = -1;
    while ($fgets(line, file)) begin
      mark = "";
      if (line.substr(0, 0) == "#")
        continue;
      if (line.substr(0, 5) == "chain ") begin
        // the index first, since the second read stores by it
        void'($sscanf(line, "chain %d", chain));
        void'($sscanf(line, "chain %d %d %d", chain, group_of[chain], length[chain]));
        continue;
      end
      fields = $sscanf(line, "%s %s %s", word, name, mark);
      if (fields < 2 || chain < 0)
        continue;
      if (word == "out")
        out_parity[chain] = mark == "inverted";
      else if (word != "lockup") begin
        parity[chain].push_back(mark == "inverted");
        flop_name[chain].push_back(name);
      end
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (flop_name[c].size() != length[c] || length[c] == 0)
        $fatal(1, "chain %0d: %0d flops listed, length %0d", c, flop_name[c].size(), length[c]);
      if (group_of[c] != c / 2)
        $fatal(1, "chain %0d is in group %0d, expected %0d", c, group_of[c], c / 2);
      if (length[c] > longest)
        longest = length[c];
    end
  endtask

  // Flops whose value a capture cannot change, as "name value" lines
  int constant_flops;
  logic constant_value [CHAINS][$];

  task automatic read_constants(input string path);
    int    file;
    string line;
    string name;
    int    value;
    int    chain_of [string];
    int    bit_of [string];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the constants file %s", path);
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < length[c]; k++) begin
        chain_of[flop_name[c][k]] = c;
        bit_of[flop_name[c][k]] = k;
      end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d", name, value) != 2)
        continue;
      if (!chain_of.exists(name))
        $fatal(1, "%s of the constants file is on no chain", name);
      constant_value[chain_of[name]][bit_of[name]] = value[0];
      constant_flops++;
    end
    $fclose(file);
  endtask

  // Chain contents as the flops hold them, X where unknown, and as they were loaded
  logic state [CHAINS][$];
  logic loaded [CHAINS][$];
  int   checked;
  int   errors;
  int   chain_errors [CHAINS];
  int   captured;
  int   changed;

  function automatic logic out_bit(logic contents [$], int c);
    return contents[length[c] - 1] ^ out_parity[c] ^ parity[c][length[c] - 1];
  endfunction

  function automatic void shift_model(ref logic contents [$], input int c, input logic bit_in);
    for (int k = length[c] - 1; k > 0; k--)
      contents[k] = contents[k - 1] ^ parity[c][k] ^ parity[c][k - 1];
    contents[0] = bit_in ^ parity[c][0];
  endfunction

  function automatic void compare(string phase);
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
        errors++;
        chain_errors[c]++;
        if (errors <= 20)
          $error("%s: scan_out[%0d] is %b at %0t", phase, c, scan_out[c], $time);
      end else if (out_bit(state[c], c) !== 1'bx) begin
        checked++;
        if (scan_out[c] !== out_bit(state[c], c)) begin
          errors++;
          chain_errors[c]++;
          if (errors <= 20)
            $error("%s: scan_out[%0d] is %b, expected %b, at %0t", phase, c, scan_out[c], out_bit(state[c], c), $time);
        end
      end else if (out_bit(loaded[c], c) !== 1'bx) begin
        captured++;
        changed += scan_out[c] !== out_bit(loaded[c], c);
      end
    end
  endfunction

  // Group clock pulses, counted at the twelve group gates
  wire [3:0] core_group = {dut.\u_core.u_clock_control.u_gate_core3.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_core2.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_core1.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_core0.u_cell .GCLK};
  wire [3:0] rmii_group = {dut.\u_core.u_clock_control.u_gate_rmii3.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_rmii2.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_rmii1.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_rmii0.u_cell .GCLK};
  wire [3:0] ring_group = {dut.\u_core.u_clock_control.u_gate_ring3.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_ring2.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_ring1.u_cell .GCLK,
                           dut.\u_core.u_clock_control.u_gate_ring0.u_cell .GCLK};
  int pulses [3][GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : count
    always @(posedge core_group[g]) pulses[0][g]++;
    always @(posedge rmii_group[g]) pulses[1][g]++;
    always @(posedge ring_group[g]) pulses[2][g]++;
  end

  // Memory enables of the twelve SRAMs, which test mode must hold low so that no scanned
  // collar flop reaches an array
  wire [11:0] sram_enables;

  assign sram_enables[0] = dut.\u_core.u_buffer.u_bank0.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank0.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank0.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[1] = dut.\u_core.u_buffer.u_bank1.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank1.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank1.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[2] = dut.\u_core.u_buffer.u_bank2.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank2.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank2.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[3] = dut.\u_core.u_buffer.u_bank3.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank3.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank3.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[4] = dut.\u_core.u_buffer.u_bank4.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank4.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank4.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[5] = dut.\u_core.u_buffer.u_bank5.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank5.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank5.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[6] = dut.\u_core.u_buffer.u_bank6.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank6.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank6.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[7] = dut.\u_core.u_buffer.u_bank7.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_bank7.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_bank7.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[8] = dut.\u_core.u_buffer.u_descriptors.u_sram.u_macro .A_MEN
                         | dut.\u_core.u_buffer.u_descriptors.u_sram.u_macro .A_BIST_EN
                         | dut.\u_core.u_buffer.u_descriptors.u_sram.u_macro .A_BIST_MEN;
  assign sram_enables[9] = dut.\u_core.u_lookup.u_lookup_table.u_macro .A_MEN
                         | dut.\u_core.u_lookup.u_lookup_table.u_macro .A_BIST_EN
                         | dut.\u_core.u_lookup.u_lookup_table.u_macro .A_BIST_MEN;
  assign sram_enables[10] = dut.\u_core.u_schedule.u_phase_table0.u_macro .A_MEN
                          | dut.\u_core.u_schedule.u_phase_table0.u_macro .A_BIST_EN
                          | dut.\u_core.u_schedule.u_phase_table0.u_macro .A_BIST_MEN;
  assign sram_enables[11] = dut.\u_core.u_schedule.u_phase_table1.u_macro .A_MEN
                          | dut.\u_core.u_schedule.u_phase_table1.u_macro .A_BIST_EN
                          | dut.\u_core.u_schedule.u_phase_table1.u_macro .A_BIST_MEN;

  // One clk_core edge: drive scan_in on the falling edge, check the slot and scan_out on the next.
  int edges;
  int slot_errors;
  int sram_errors;

  task automatic clock_edge(input bit [7:0] bits, input bit shift, input string phase);
    int group;
    group = edges % GROUPS;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = group_of[c] == group ? bits[c] : $urandom_range(1);
    foreach (pulses[d, g])
      pulses[d][g] = 0;
    @(negedge clk_core);
    for (int d = 0; d < 3; d++)
      for (int g = 0; g < GROUPS; g++)
        if (pulses[d][g] != (g == group)) begin
          slot_errors++;
          if (slot_errors <= 10)
            $error("%s: edge %0d (slot %0d) gave %0d pulses to %s group %0d", phase, edges, group, pulses[d][g],
                   d == 0 ? "core" : d == 1 ? "rmii" : "ring", g);
        end
    if (sram_enables !== '0) begin
      sram_errors++;
      if (sram_errors <= 10)
        $error("%s: edge %0d found SRAM enables %b", phase, edges, sram_enables);
    end
    for (int c = 0; c < CHAINS; c++)
      if (group_of[c] == group) begin
        if (shift) begin
          shift_model(state[c], c, bits[c]);
          shift_model(loaded[c], c, bits[c]);
        end else
          for (int k = 0; k < length[c]; k++)
            state[c][k] = constant_value[c][k];
      end
    edges++;
    compare(phase);
  endtask

  // Shifts every chain by the longest length, so each chain takes a whole new pattern.
  // After a capture it also counts the unloaded bits that differ from the pattern loaded before.
  task automatic load(input string phase);
    bit [7:0] bits;
    int       first_errors;
    int       first_checked;
    first_errors = errors;
    first_checked = checked;
    captured = 0;
    changed = 0;
    for (int pulse = 0; pulse < longest * GROUPS; pulse++) begin
      bits = $urandom;
      clock_edge(bits, 1'b1, phase);
    end
    $display("%s: %0d edges, %0d bits compared, %0d mismatches", phase, longest * GROUPS, checked - first_checked,
             errors - first_errors);
    if (captured > 0) begin
      $display("%s: %0d of %0d other captured bits differ from the loaded pattern", phase, changed, captured);
      if (changed == 0)
        $error("%s: the capture changed no flop", phase);
    end
  endtask

  // Four capture pulses, one per group, with scan_en low for the whole slot. The slot check of
  // every edge after it shows that the phase counter came back to group 0.
  task automatic capture(input string phase);
    int first_slot_errors;
    first_slot_errors = slot_errors;
    scan_en = 1'b0;
    for (int group = 0; group < GROUPS; group++)
      clock_edge('0, 1'b0, phase);
    scan_en = 1'b1;
    $display("%s: four pulses, %0d slot errors", phase, slot_errors - first_slot_errors);
  endtask

  string chains_path;
  string constants_path;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "give +chains=FILE");
    read_chains(chains_path);
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < length[c]; k++)
        constant_value[c].push_back(1'bx);
    if ($value$plusargs("constants=%s", constants_path))
      read_constants(constants_path);
    $display("%0d chains, longest %0d flops, %0d flops with a constant capture", CHAINS, longest, constant_flops);

    // Every flop resets to 0 in test mode, so the first unload is known too.
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < length[c]; k++) begin
        state[c].push_back(1'b0);
        loaded[c].push_back(1'b0);
      end
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    compare("reset");

    // +shift_only stops after the random shift, whose activity gives the shift power.
    load("shift");
    load("load 1");
    if (!$test$plusargs("shift_only")) begin
      capture("capture 1");
      load("unload 1, load 2");
      load("unload 2, load 3");
      capture("capture 2");
      load("unload 3, load 4");
      load("unload 4");
    end

    $display("%0d scan_out bits compared, %0d mismatches, %0d slot errors, %0d edges with an SRAM enabled", checked, errors,
             slot_errors, sram_errors);
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: group %0d, %0d flops, %0d mismatches", c, group_of[c], length[c], chain_errors[c]);
    if (errors == 0 && slot_errors == 0 && sram_errors == 0 && checked > 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 1e6);
    $fatal(1, "watchdog");
  end

endmodule
