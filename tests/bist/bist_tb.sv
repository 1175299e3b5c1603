`timescale 1ns/1ps
// Memory BIST of the netlist, played from the tester's BIST file through the register ring pins
module bist_tb;

  real core_ns;
  localparam real RMII_NS = 20.0;
  localparam real RING_NS = 100.0;

  localparam logic [14:0] REG_BIST = 15'h0009;
  localparam logic [14:0] REG_BIST_RESULT = 15'h000A;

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

  // Clocks, with offsets so that no two edges meet. The core clock is the grade's, from
  // +core_ns (6.0 for the 166.67 MHz part, 7.5 for the 133.33 MHz one).
  initial begin
    if (!$value$plusargs("core_ns=%f", core_ns))
      $fatal(1, "no +core_ns given");
    forever #(core_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(RMII_NS / 2.0) clk_rmii = ~clk_rmii;
  end

  initial begin
    #11.3;
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Tester's sequence: per step the gap in clk_ring edges, the word on ring_in, and the answer
  // expected on ring_out during it ("-" for none)
  int        steps;
  int        gap [$];
  bit [47:0] command [$];
  bit [47:0] answer [$];
  bit        answered [$];

  task automatic read_sequence(input string path);
    int        file;
    string     line;
    string     answer_text;
    int        step;
    int        edges;
    bit [47:0] word;
    bit [47:0] expected;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the BIST file %s", path);
    while ($fgets(line, file)) begin
      if (line.substr(0, 0) == "#" || $sscanf(line, "%d %d %h %s", step, edges, word, answer_text) != 4)
        continue;
      if (step != steps + 1)
        $fatal(1, "step %0d follows step %0d in %s", step, steps, path);
      if (answer_text != "-" && $sscanf(answer_text, "%h", expected) != 1)
        $fatal(1, "step %0d: cannot read the answer %s", step, answer_text);
      gap.push_back(edges);
      command.push_back(word);
      answer.push_back(answer_text == "-" ? '0 : expected);
      answered.push_back(answer_text != "-");
      steps++;
    end
    $fclose(file);
    if (steps < 2)
      $fatal(1, "%s holds %0d steps", path, steps);
  endtask

  // +failing_srams=MASK expects a failed run, as the interface gives it: the read of BIST has
  // its failed bit (2) set, and the read of BIST_RESULT gives the mask of the failing SRAMs.
  bit [31:0] failing_srams;

  function automatic bit [47:0] expected_answer(int step);
    bit [47:0] previous;
    bit [47:0] expected;
    previous = command[step - 1];
    expected = answer[step];
    if (failing_srams != 0 && !previous[47]) begin
      if (previous[46:32] == REG_BIST)
        expected[2] = 1'b1;
      else if (previous[46:32] == REG_BIST_RESULT)
        expected[31:0] = failing_srams;
    end
    return expected;
  endfunction

  // Ring master. Inputs change 20 ns after a rising edge and ring_out is sampled 10 ns before
  // the edge at which the chip takes the same command bit.
  bit [47:0] response;

  task automatic ring_command(input int gap_edges, input bit [47:0] word);
    repeat (gap_edges) @(posedge clk_ring);
    #20;
    for (int k = 0; k < 48; k++) begin
      ring_frame = 1'b1;
      ring_in = word[47 - k];
      #(RING_NS - 30.0);
      response[47 - k] = ring_out;
      @(posedge clk_ring);
      #20;
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
  endtask

  string     sequence_path;
  int        errors;
  bit [47:0] expected;

  initial begin
    if (!$value$plusargs("bist=%s", sequence_path))
      $fatal(1, "give +bist=FILE");
    read_sequence(sequence_path);
    if (!$value$plusargs("failing_srams=%h", failing_srams))
      failing_srams = 0;

    // The first gap counts from the release of rst_n.
    #200;
    rst_n = 1'b1;
    for (int step = 0; step < steps; step++) begin
      ring_command(gap[step], command[step]);
      if (!answered[step]) begin
        $display("step %0d: ring_in %012h, ring_out %012h at %0t", step + 1, command[step], response, $time);
        continue;
      end
      expected = expected_answer(step);
      $display("step %0d: ring_in %012h, ring_out %012h, expected %012h at %0t", step + 1, command[step], response,
               expected, $time);
      if (response !== expected) begin
        errors++;
        $error("step %0d: ring_out %012h, expected %012h", step + 1, response, expected);
      end
    end

    if (errors > 0)
      $error("BIST FAIL: %0d of %0d answers differ", errors, steps - 1);
    else if (failing_srams == 0)
      $display("BIST PASS at a %.1f ns core clock", core_ns);
    else
      $display("BIST PASS: the planted fault was found, BIST_RESULT 0x%03h, at a %.1f ns core clock", failing_srams,
               core_ns);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
