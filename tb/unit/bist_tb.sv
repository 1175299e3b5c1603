`timescale 1ns / 1ps

// Memory BIST over all twelve SRAMs: March C- with both backgrounds, the
// enable rules at the macro pins, the result, and the clear and relink that
// follow. +expect_result=HEX names the SRAMs that must fail.
module bist_tb;

  localparam int THREADS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_active;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [1:0]  bist_pattern;
  logic [1:0]  bist_expect;
  logic        bist_running;
  logic        bist_done;
  logic        bist_failed;
  logic [11:0] bist_result;
  logic [11:0] bist_fail;

  logic        lookup_clear_busy;
  logic        schedule_clear_busy;
  logic        relink_busy;
  logic [8:0]  free_count;
  logic        chunk_available;
  logic [7:0]  chunk_free_id;
  logic        lookup_ring_request = 1'b0;
  logic [63:0] lookup_ring_read_data;
  logic        lookup_ring_done;
  logic        schedule_ring_request = 1'b0;
  logic [47:0] schedule_ring_read_data;
  logic        schedule_ring_done;
  logic [7:0]  ring_index = '0;

  int          violations [12];
  int          accesses [12];
  int          errors = 0;
  logic [11:0] expect_result;

  always #3.75 clk = ~clk;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  bist_sequencer u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .bist_fail    (bist_fail),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_expect  (bist_expect),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed),
    .bist_result  (bist_result)
  );

  lookup #(
    .THREADS (THREADS)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .lookup_request    (1'b0),
    .lookup_thread     (3'd0),
    .lookup_frame_id   (16'd0),
    .lookup_port       (2'd0),
    .lookup_accept     (),
    .decision_valid    (),
    .decision_thread   (),
    .decision_match    (),
    .decision_discard  (),
    .decision_hold     (),
    .decision_egress   (),
    .decision_window   (),
    .decision_class    (),
    .frame_end_valid   (1'b0),
    .frame_end_id      (16'd0),
    .frame_end_bad     (1'b0),
    .first_copy_done   (),
    .cycle_number      (16'd0),
    .ring_request      (lookup_ring_request),
    .ring_write        (1'b0),
    .ring_index        (ring_index),
    .ring_write_data   (64'd0),
    .ring_read_data    (lookup_ring_read_data),
    .ring_done         (lookup_ring_done),
    .stat_gap_clear    (1'b0),
    .stat_decision_gap (),
    .clear_busy        (lookup_clear_busy),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_expect       (bist_expect),
    .bist_fail         (bist_fail[0])
  );

  schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cycle_start_in  (1'b0),
    .cycle_length    (18'd1000),
    .cycle_tolerance (16'd16),
    .cycle_start     (),
    .cycle_number    (),
    .cycle_timer     (),
    .sync_out        (),
    .start_ignored   (),
    .swap_arm        (1'b0),
    .swap_armed      (),
    .window_open     (),
    .open_window     (),
    .window_strobe   (),
    .next_window     (),
    .next_valid      (),
    .gap_cycles      (),
    .ring_request    (schedule_ring_request),
    .ring_write      (1'b0),
    .ring_table      (1'b1),
    .ring_index      (ring_index),
    .ring_write_data (48'd0),
    .ring_read_data  (schedule_ring_read_data),
    .ring_done       (schedule_ring_done),
    .ring_refused    (),
    .clear_busy      (schedule_clear_busy),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[2:1])
  );

  buffer #(
    .THREADS (THREADS)
  ) u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .engine_reset      (1'b1),
    .bank_request      (2'b00),
    .bank_write        (2'b00),
    .bank_chunk        (16'd0),
    .bank_word         (6'd0),
    .bank_wdata        (128'd0),
    .bank_tag          (14'd0),
    .bank_rvalid       (),
    .bank_rdata        (),
    .bank_rtag         (),
    .chunk_alloc       (1'b0),
    .chunk_available   (chunk_available),
    .chunk_free_id     (chunk_free_id),
    .chunk_link        (1'b0),
    .link_chunk        (8'd0),
    .link_next         (8'd0),
    .link_bytes        (7'd0),
    .link_last         (1'b0),
    .chain_free        (1'b0),
    .free_first        (8'd0),
    .free_last         (8'd0),
    .free_length       (9'd0),
    .descriptor_read   (1'b0),
    .descriptor_chunk  (8'd0),
    .descriptor_tag    (7'd0),
    .descriptor_rvalid (),
    .descriptor_data   (),
    .descriptor_rtag   (),
    .free_count        (free_count),
    .relink_busy       (relink_busy),
    .ring_request      (1'b0),
    .ring_index        (8'd0),
    .ring_read_data    (),
    .ring_done         (),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_expect       (bist_expect),
    .bist_fail         (bist_fail[11:3])
  );

  // Pins of every macro, in BIST_RESULT order
  bist_enable_check u_check_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_lookup.u_lookup_table.u_macro.A_MEN),
    .bist_enable        (u_lookup.u_lookup_table.u_macro.A_BIST_EN),
    .bist_memory_enable (u_lookup.u_lookup_table.u_macro.A_BIST_MEN),
    .violations         (violations[0]),
    .accesses           (accesses[0])
  );

  bist_enable_check u_check_phase0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_schedule.u_phase_table0.u_macro.A_MEN),
    .bist_enable        (u_schedule.u_phase_table0.u_macro.A_BIST_EN),
    .bist_memory_enable (u_schedule.u_phase_table0.u_macro.A_BIST_MEN),
    .violations         (violations[1]),
    .accesses           (accesses[1])
  );

  bist_enable_check u_check_phase1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_schedule.u_phase_table1.u_macro.A_MEN),
    .bist_enable        (u_schedule.u_phase_table1.u_macro.A_BIST_EN),
    .bist_memory_enable (u_schedule.u_phase_table1.u_macro.A_BIST_MEN),
    .violations         (violations[2]),
    .accesses           (accesses[2])
  );

  bist_enable_check u_check_descriptors (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_descriptors.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_descriptors.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_descriptors.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[3]),
    .accesses           (accesses[3])
  );

  bist_enable_check u_check_bank0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank0.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank0.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank0.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[4]),
    .accesses           (accesses[4])
  );

  bist_enable_check u_check_bank1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank1.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank1.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank1.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[5]),
    .accesses           (accesses[5])
  );

  bist_enable_check u_check_bank2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank2.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank2.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank2.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[6]),
    .accesses           (accesses[6])
  );

  bist_enable_check u_check_bank3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank3.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank3.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank3.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[7]),
    .accesses           (accesses[7])
  );

  bist_enable_check u_check_bank4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank4.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank4.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank4.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[8]),
    .accesses           (accesses[8])
  );

  bist_enable_check u_check_bank5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank5.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank5.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank5.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[9]),
    .accesses           (accesses[9])
  );

  bist_enable_check u_check_bank6 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank6.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank6.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank6.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[10]),
    .accesses           (accesses[10])
  );

  bist_enable_check u_check_bank7 (
    .clk                (clk),
    .rst_n              (rst_n),
    .memory_enable      (u_buffer.u_bank7.u_sram.u_macro.A_MEN),
    .bist_enable        (u_buffer.u_bank7.u_sram.u_macro.A_BIST_EN),
    .bist_memory_enable (u_buffer.u_bank7.u_sram.u_macro.A_BIST_MEN),
    .violations         (violations[11]),
    .accesses           (accesses[11])
  );

  task automatic run_bist(output int cycles);
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    if (!bist_running || bist_done) begin
      fail("BIST did not start");
    end
    cycles = 1;
    while (bist_running && cycles < 10000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!bist_done) begin
      fail("BIST did not finish");
    end
  endtask

  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    while ((lookup_clear_busy || schedule_clear_busy || relink_busy) && cycles < 400) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (cycles == 0 || cycles >= 400) begin
      fail($sformatf("%s: clear took %0d cycles", what, cycles));
    end
  endtask

  initial begin
    int cycles;
    int pass;
    if (!$value$plusargs("expect_result=%h", expect_result)) begin
      expect_result = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    wait_ready("reset");

    for (pass = 0; pass < 2; pass++) begin
      run_bist(cycles);
      $display("BIST run %0d: %0d cycles, result %03h, failed %b", pass, cycles, bist_result, bist_failed);
      if (bist_result !== expect_result || bist_failed !== (expect_result != '0)) begin
        fail($sformatf("result %03h, expected %03h", bist_result, expect_result));
      end
      if (!lookup_clear_busy || !schedule_clear_busy || !relink_busy) begin
        fail("no clear or relink as BIST ended");
      end
      wait_ready("BIST");
      for (int m = 0; m < 12; m++) begin
        if (accesses[m] != 20 * 256 * (pass + 1)) begin
          fail($sformatf("SRAM %0d: %0d BIST accesses", m, accesses[m]));
        end
      end
    end

    // The tables read back cleared, and the free list is whole
    @(posedge clk);
    #1;
    ring_index = 8'd37;
    lookup_ring_request = 1'b1;
    schedule_ring_request = 1'b1;
    @(posedge clk);
    #1;
    lookup_ring_request = 1'b0;
    schedule_ring_request = 1'b0;
    repeat (8) @(posedge clk);
    if (expect_result == '0 && (lookup_ring_read_data !== '0 || schedule_ring_read_data !== '0)) begin
      fail("tables not cleared after BIST");
    end
    if (free_count !== 9'd256) begin
      fail($sformatf("free count %0d after BIST", free_count));
    end

    // Test mode shuts every port
    test_mode = 1'b1;
    @(posedge clk);
    #1;
    if (u_lookup.u_lookup_table.u_macro.A_MEN !== 1'b0 || u_lookup.u_lookup_table.read_data !== '0 ||
        u_buffer.u_bank5.u_sram.u_macro.A_BIST_EN !== 1'b0 || u_schedule.u_phase_table1.u_macro.A_BIST_MEN !== 1'b0) begin
      fail("test mode left a port open");
    end
    test_mode = 1'b0;

    foreach (violations[m]) begin
      if (violations[m] != 0) begin
        fail($sformatf("SRAM %0d: %0d accesses beside an A_BIST_EN edge", m, violations[m]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
