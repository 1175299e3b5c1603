`timescale 1ns/1ps
// Scan shift, capture and unload of the eight chains on the placed or routed netlist
//
// The chains file decides each chain's group, ports and pads. The bench keeps its own copy of
// every chain's contents and checks scan_out at every falling edge of clk_core, for all eight
// chains, so a chain that shifts in another group's slot fails as surely as one that loses a bit.
// Contents that a capture makes unknown are marked X and not compared, except for the flops that
// the constants file names.
module scan_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;

  // tester timing, each edge of clk_core clocking one group
  localparam real SHIFT_NS = 10.0;
  localparam real SHIFT_HIGH_NS = 5.0;
  localparam real CAPTURE_NS = 40.0;
  localparam real CAPTURE_HIGH_NS = 20.0;
  localparam real RESET_NS = 30.0;
  localparam real SETTLE_NS = 20.0;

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

  // Scan pads by instance, each with its pad pin and its core pin
  string in_pad_name [CHAINS] = '{"u_pad_scan_in0", "u_pad_scan_in1", "u_pad_scan_in2", "u_pad_scan_in3",
                                  "u_pad_scan_in4", "u_pad_scan_in5", "u_pad_scan_in6", "u_pad_scan_in7"};
  string out_pad_name [CHAINS] = '{"u_pad_scan_out0", "u_pad_scan_out1", "u_pad_scan_out2", "u_pad_scan_out3",
                                   "u_pad_scan_out4", "u_pad_scan_out5", "u_pad_scan_out6", "u_pad_scan_out7"};
  wire [7:0] in_pad_pin = {dut.u_pad_scan_in7.pad, dut.u_pad_scan_in6.pad, dut.u_pad_scan_in5.pad,
                           dut.u_pad_scan_in4.pad, dut.u_pad_scan_in3.pad, dut.u_pad_scan_in2.pad,
                           dut.u_pad_scan_in1.pad, dut.u_pad_scan_in0.pad};
  wire [7:0] in_pad_core = {dut.u_pad_scan_in7.p2c, dut.u_pad_scan_in6.p2c, dut.u_pad_scan_in5.p2c,
                            dut.u_pad_scan_in4.p2c, dut.u_pad_scan_in3.p2c, dut.u_pad_scan_in2.p2c,
                            dut.u_pad_scan_in1.p2c, dut.u_pad_scan_in0.p2c};
  wire [7:0] out_pad_pin = {dut.u_pad_scan_out7.pad, dut.u_pad_scan_out6.pad, dut.u_pad_scan_out5.pad,
                            dut.u_pad_scan_out4.pad, dut.u_pad_scan_out3.pad, dut.u_pad_scan_out2.pad,
                            dut.u_pad_scan_out1.pad, dut.u_pad_scan_out0.pad};
  wire [7:0] out_pad_core = {dut.u_pad_scan_out7.c2p, dut.u_pad_scan_out6.c2p, dut.u_pad_scan_out5.c2p,
                             dut.u_pad_scan_out4.c2p, dut.u_pad_scan_out3.c2p, dut.u_pad_scan_out2.c2p,
                             dut.u_pad_scan_out1.c2p, dut.u_pad_scan_out0.c2p};

  function automatic int port_bit(string port, string prefix);
    byte digit;
    if (port.len() != prefix.len() + 3 || port.substr(0, prefix.len()) != {prefix, "["} || port.getc(port.len() - 1) != "]")
      return -1;
    digit = port.getc(prefix.len() + 1);
    return digit >= "0" && digit <= "7" ? digit - "0" : -1;
  endfunction

  function automatic int pad_index(string pad, string names [CHAINS]);
    for (int k = 0; k < CHAINS; k++)
      if (pad == {names[k], "/pad"})
        return k;
    return -1;
  endfunction

  // Chain description
  int    length [CHAINS];
  int    group_of [CHAINS];
  int    in_port [CHAINS];
  int    out_port [CHAINS];
  int    in_pad [CHAINS];
  int    out_pad [CHAINS];
  string out_cell [CHAINS];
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
    string ports [4];
    int    chain;
    int    group;
    int    flops;
    int    fields;
    bit    listed [CHAINS];
    bit    in_used [CHAINS];
    bit    out_used [CHAINS];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chains file %s", path);
    chain = -1;
    while ($fgets(line, file)) begin
      mark = "";
      if (line.substr(0, 0) == "#")
        continue;
      if (line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %d %d %s %s %s %s", chain, group, flops, ports[0], ports[1], ports[2], ports[3]) != 7
            || chain < 0 || chain >= CHAINS || listed[chain])
          $fatal(1, "cannot read the chain line '%s'", line);
        listed[chain] = 1'b1;
        group_of[chain] = group;
        length[chain] = flops;
        in_port[chain] = port_bit(ports[0], "scan_in");
        out_port[chain] = port_bit(ports[1], "scan_out");
        in_pad[chain] = pad_index(ports[2], in_pad_name);
        out_pad[chain] = pad_index(ports[3], out_pad_name);
        if (group < 0 || group >= GROUPS || in_port[chain] < 0 || out_port[chain] < 0 || in_pad[chain] < 0
            || out_pad[chain] < 0 || in_used[in_port[chain]] || out_used[out_port[chain]])
          $fatal(1, "chain %0d: group %0d, ports %s and %s, pads %s and %s are not a free group, port and pad",
                 chain, group, ports[0], ports[1], ports[2], ports[3]);
        in_used[in_port[chain]] = 1'b1;
        out_used[out_port[chain]] = 1'b1;
        continue;
      end
      fields = $sscanf(line, "%s %s %s", word, name, mark);
      if (fields < 2 || chain < 0)
        continue;
      if (word == "out") begin
        out_parity[chain] = mark == "inverted";
        out_cell[chain] = name;
      end else if (word != "lockup") begin
        parity[chain].push_back(mark == "inverted");
        flop_name[chain].push_back(name);
      end
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c])
        $fatal(1, "chain %0d is not in %s", c, path);
      if (flop_name[c].size() != length[c] || length[c] == 0)
        $fatal(1, "chain %0d: %0d flops listed, length %0d", c, flop_name[c].size(), length[c]);
      if (out_cell[c] != out_pad_name[out_pad[c]])
        $fatal(1, "chain %0d ends on %s, not on its scan-out pad %s", c, out_cell[c], out_pad_name[out_pad[c]]);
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

  // Each chain's pads must carry its ports, and its scan-out must follow the model.
  int pad_errors;
  int chain_pad_errors [CHAINS];

  function automatic void compare(string phase);
    logic value;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      value = scan_out[out_port[c]];
      if (in_pad_pin[in_pad[c]] !== scan_in[in_port[c]] || in_pad_core[in_pad[c]] !== scan_in[in_port[c]]
          || out_pad_pin[out_pad[c]] !== value || out_pad_core[out_pad[c]] !== value) begin
        pad_errors++;
        chain_pad_errors[c]++;
        if (pad_errors <= 10)
          $error("%s: chain %0d: pads %s and %s do not carry scan_in[%0d] and scan_out[%0d] at %0t", phase, c,
                 in_pad_name[in_pad[c]], out_pad_name[out_pad[c]], in_port[c], out_port[c], $time);
      end
      expected = out_bit(state[c], c);
      if (value !== 1'b0 && value !== 1'b1) begin
        errors++;
        chain_errors[c]++;
        if (errors <= 20)
          $error("%s: chain %0d: scan_out[%0d] is %b at %0t", phase, c, out_port[c], value, $time);
      end else if (expected !== 1'bx) begin
        checked++;
        if (value !== expected) begin
          errors++;
          chain_errors[c]++;
          if (errors <= 20)
            $error("%s: chain %0d: scan_out[%0d] is %b, expected %b, at %0t", phase, c, out_port[c], value, expected,
                   $time);
        end
      end else if (out_bit(loaded[c], c) !== 1'bx) begin
        captured++;
        changed += value !== out_bit(loaded[c], c);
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

  // One edge of clk_core, which clocks one group. At the falling edge the bench checks the slot
  // and scan_out, then drives scan_in as the tester does: the chains just clocked get a random
  // value for one slot, and the chains of the group before get the bit of their next edge, 25 ns
  // ahead of it in shift. A chain that shifts in another group's slot takes the random value.
  int   edges;
  int   slot_errors;
  int   sram_errors;
  logic next_bit [CHAINS];

  task automatic clock_edge(input bit shift, input real high_ns, input real period_ns, input string phase);
    int group;
    group = edges % GROUPS;
    foreach (pulses[d, g])
      pulses[d][g] = 0;
    clk_core = 1'b1;
    #(high_ns);
    clk_core = 1'b0;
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
          shift_model(state[c], c, next_bit[c]);
          shift_model(loaded[c], c, next_bit[c]);
        end else
          for (int k = 0; k < length[c]; k++)
            state[c][k] = constant_value[c][k];
      end
    edges++;
    compare(phase);
    for (int c = 0; c < CHAINS; c++)
      if (group_of[c] == group)
        scan_in[in_port[c]] = $urandom_range(1);
      else if (group_of[c] == (group + GROUPS - 1) % GROUPS) begin
        next_bit[c] = $urandom_range(1);
        scan_in[in_port[c]] = next_bit[c];
      end
    #(period_ns - high_ns);
  endtask

  // Shifts every chain by the longest length, so each chain takes a whole new pattern.
  // After a capture it also counts the unloaded bits that differ from the pattern loaded before.
  task automatic load(input string phase);
    int first_errors;
    int first_checked;
    first_errors = errors;
    first_checked = checked;
    captured = 0;
    changed = 0;
    for (int pulse = 0; pulse < longest * GROUPS; pulse++)
      clock_edge(1'b1, SHIFT_HIGH_NS, SHIFT_NS, phase);
    $display("%s: %0d edges, %0d bits compared, %0d mismatches", phase, longest * GROUPS, checked - first_checked,
             errors - first_errors);
    if (captured > 0) begin
      $display("%s: %0d of %0d other captured bits differ from the loaded pattern", phase, changed, captured);
      if (changed == 0)
        $error("%s: the capture changed no flop", phase);
    end
  endtask

  // Four capture pulses at the capture period, one per group. scan_en falls 10 ns after the last
  // shift edge, 30 ns ahead of the first pulse, and rises with the fall of the fourth, 20 ns ahead
  // of the next shift edge. The slot check of every edge after it shows that the phase counter
  // came back to group 0.
  task automatic capture(input string phase);
    int first_slot_errors;
    first_slot_errors = slot_errors;
    scan_en = 1'b0;
    #(CAPTURE_NS - SHIFT_NS);
    for (int group = 0; group < GROUPS - 1; group++)
      clock_edge(1'b0, CAPTURE_HIGH_NS, CAPTURE_NS, phase);
    clock_edge(1'b0, CAPTURE_HIGH_NS, CAPTURE_HIGH_NS, phase);
    scan_en = 1'b1;
    #(CAPTURE_NS - CAPTURE_HIGH_NS);
    $display("%s: four pulses, %0d slot errors", phase, slot_errors - first_slot_errors);
  endtask

  string chains_path;
  string constants_path;
  int    failing;
  string failing_chains;
  int    wrong_pads;
  string wrong_pad_chains;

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
    $display("shift: clk_core %.0f ns, high %.0f ns; capture: %.0f ns, high %.0f ns", SHIFT_NS, SHIFT_HIGH_NS, CAPTURE_NS,
             CAPTURE_HIGH_NS);

    // Test mode and scan_en are set with clk_core low and rst_n asserted. Every flop resets
    // to 0 in test mode, so the first unload is known too, and the first edge after the
    // release clocks group 0.
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < length[c]; k++) begin
        state[c].push_back(1'b0);
        loaded[c].push_back(1'b0);
      end
    #(RESET_NS);
    rst_n = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      if (group_of[c] != GROUPS - 1) begin
        next_bit[c] = $urandom_range(1);
        scan_in[in_port[c]] = next_bit[c];
      end
    #(SETTLE_NS);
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

    $display("%0d scan_out bits compared, %0d mismatches, %0d slot errors, %0d edges with an SRAM enabled, %0d pad errors",
             checked, errors, slot_errors, sram_errors, pad_errors);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: group %0d, %0d flops, scan_in[%0d] to scan_out[%0d], %0d mismatches", c, group_of[c], length[c],
               in_port[c], out_port[c], chain_errors[c]);
      if (chain_errors[c] > 0) begin
        failing++;
        failing_chains = $sformatf("%s %0d", failing_chains, c);
      end
      if (chain_pad_errors[c] > 0) begin
        wrong_pads++;
        wrong_pad_chains = $sformatf("%s %0d", wrong_pad_chains, c);
      end
    end
    if (failing > 0)
      $display("mismatches on %0d of %0d chains:%s", failing, CHAINS, failing_chains);
    if (wrong_pads > 0)
      $display("pad errors on %0d of %0d chains:%s", wrong_pads, CHAINS, wrong_pad_chains);
    if (errors == 0 && slot_errors == 0 && sram_errors == 0 && pad_errors == 0 && checked > 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
