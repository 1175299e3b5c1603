// Register ring, core side. A request toggle from ring_serial, seen through sync_2ff,
// starts one command, which is decoded and executed from the held command word in the
// cycle it arrives. Register accesses answer at once, and table commands answer when
// the unit's ring port reports done. The module also keeps the statistics, the ready
// levels of the core and ports, and the tracking of table clears and BIST.
module ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // ring_serial
  input  logic [47:0] command,
  input  logic        request_toggle,
  output logic        answer_toggle,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_data,

  // resets and ready levels
  output logic [3:0]  port_reset,
  output logic        engine_reset,
  output logic        core_ready,
  output logic [3:0]  port_ready,
  input  logic        lookup_clearing,
  input  logic        schedule_clearing,
  input  logic        relink_busy,

  // schedule
  output logic [17:0] cycle_length,
  output logic [15:0] cycle_tolerance,
  output logic        swap_arm,
  input  logic        swap_armed,
  input  logic [15:0] cycle_number,
  input  logic [17:0] cycle_timer,
  input  logic        cycle_start_ignored,

  // engine
  output logic [15:0] default_egress,
  output logic [3:0]  byte_time,
  input  logic [2:0]  nonirt_drop,
  input  logic [2:0]  timeout_drop,
  input  logic        duplicate,
  input  logic [4:0]  free_threads,

  // lookup
  input  logic        decision_valid,
  input  logic [15:0] decision_gap,
  output logic        decision_gap_clear,

  // buffer
  input  logic [8:0]  free_count,

  // time base
  output logic [15:0] time_inc,
  output logic        time_load,
  output logic [63:0] time_set,
  input  logic [63:0] time_now,

  // ports
  input  logic [3:0]  rx_frame,
  input  logic [3:0]  rx_error,
  input  logic [3:0]  tx_frame,
  input  logic [3:0][31:0] rx_stamp,
  input  logic [3:0][31:0] tx_stamp,
  input  logic [3:0]  latency_valid,
  input  logic [3:0][3:0] latency,

  // BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [11:0] bist_result,

  // table ring ports
  output logic [7:0]  table_index,
  output logic        table_write,
  output logic [63:0] table_wdata,
  output logic        lookup_ring_request,
  input  logic        lookup_ring_done,
  input  logic [63:0] lookup_ring_rdata,
  output logic        schedule_ring_request,
  output logic        schedule_ring_active,
  input  logic        schedule_ring_done,
  input  logic        schedule_ring_refused,
  input  logic [47:0] schedule_ring_rdata,
  output logic        buffer_ring_request,
  input  logic        buffer_ring_done,
  input  logic [31:0] buffer_ring_rdata
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_STATUS = 15'h0001;
  localparam logic [14:0] ADDR_CONTROL = 15'h0002;
  localparam logic [14:0] ADDR_CYCLE_LENGTH = 15'h0003;
  localparam logic [14:0] ADDR_CYCLE_TOLERANCE = 15'h0004;
  localparam logic [14:0] ADDR_SWAP = 15'h0005;
  localparam logic [14:0] ADDR_DEFAULT_EGRESS = 15'h0006;
  localparam logic [14:0] ADDR_CYCLE_NUMBER = 15'h0007;
  localparam logic [14:0] ADDR_CYCLE_TIMER = 15'h0008;
  localparam logic [14:0] ADDR_BIST = 15'h0009;
  localparam logic [14:0] ADDR_BIST_RESULT = 15'h000A;
  localparam logic [14:0] ADDR_TIME_INC = 15'h000B;
  localparam logic [14:0] ADDR_TIME_LO = 15'h000C;
  localparam logic [14:0] ADDR_TIME_HI = 15'h000D;
  localparam logic [14:0] ADDR_TIME_SET_LO = 15'h000E;
  localparam logic [14:0] ADDR_TIME_SET_HI = 15'h000F;
  localparam logic [14:0] ADDR_TABLE_ADDR = 15'h0010;
  localparam logic [14:0] ADDR_TABLE_DATA_LO = 15'h0011;
  localparam logic [14:0] ADDR_TABLE_DATA_HI = 15'h0012;
  localparam logic [14:0] ADDR_TABLE_CMD = 15'h0013;
  localparam logic [14:0] ADDR_BYTE_TIME = 15'h0014;
  localparam logic [14:0] ADDR_STAT_DECISION_GAP = 15'h0020;
  localparam logic [14:0] ADDR_STAT_WINDOW_LATENCY = 15'h0021;
  localparam logic [14:0] ADDR_STAT_FREE_CHUNKS = 15'h0027;
  localparam logic [14:0] ADDR_STAT_FREE_THREADS = 15'h0028;

  // event counters, in the order of their addresses
  localparam int COUNTERS = 17;
  localparam int COUNT_DECISIONS = 0;
  localparam int COUNT_PORT_RX_FRAMES = 5;
  localparam int COUNT_PORT_TX_FRAMES = 9;
  localparam int COUNT_PORT_RX_ERRORS = 13;

  logic        request_sync;
  logic        request_seen;
  logic        request;
  logic        write;
  logic [14:0] address;
  logic [31:0] data;

  logic [4:0]  control;
  logic [31:0] time_hi;
  logic [9:0]  table_address;
  logic [63:0] table_data;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;
  logic [31:0] time_set_low;
  logic [31:0] time_set_high;
  logic        clearing;
  logic        core_idle;
  logic        table_pending;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0][2:0] counter_step;
  logic [3:0]  latency_max;
  logic [3:0]  latency_report [4];
  logic [3:0]  latency_pair [2];
  logic [3:0]  latency_new;

  logic [1:0]  status;
  logic [31:0] read_data;
  logic        known;
  logic        writable;
  logic        executed;
  logic        table_command;
  logic        table_read;
  logic        table_refused;
  logic        bist_refused;
  logic [1:0]  table_kind;

  logic        register_write;
  logic        clk_answer;
  logic        clk_control;
  logic        clk_cycle_length;
  logic        clk_cycle_tolerance;
  logic        clk_default_egress;
  logic        clk_time_inc;
  logic        clk_time_set_low;
  logic        clk_time_set_high;
  logic        clk_table_address;
  logic        clk_time_hi;
  logic        table_read_done;
  logic        clk_table_data_low;
  logic        clk_table_data_high;

  // request from the ring
  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign request = request_sync != request_seen;
  assign write = command[47];
  assign address = command[46:32];
  assign data = command[31:0];

  // read mux and address map
  always_comb begin
    read_data = '0;
    known = 1'b1;
    writable = 1'b1;
    case (address)
      ADDR_ID: begin
        read_data = 32'h49525401;
        writable = 1'b0;
      end
      ADDR_STATUS: begin
        read_data[0] = core_ready;
        read_data[1] = clearing;
        read_data[2] = bist_running;
        read_data[3] = bist_done;
        read_data[4] = bist_failed;
        read_data[5] = swap_armed;
        read_data[6] = engine_reset || relink_busy;
        read_data[11:8] = port_reset;
        writable = 1'b0;
      end
      ADDR_CONTROL: read_data[4:0] = control;
      ADDR_CYCLE_LENGTH: read_data[17:0] = cycle_length;
      ADDR_CYCLE_TOLERANCE: read_data[15:0] = cycle_tolerance;
      ADDR_SWAP: read_data[0] = swap_armed;
      ADDR_DEFAULT_EGRESS: read_data[15:0] = default_egress;
      ADDR_CYCLE_NUMBER: begin
        read_data[15:0] = cycle_number;
        writable = 1'b0;
      end
      ADDR_CYCLE_TIMER: begin
        read_data[17:0] = cycle_timer;
        writable = 1'b0;
      end
      ADDR_BIST: begin
        read_data[0] = bist_running;
        read_data[1] = bist_done;
        read_data[2] = bist_failed;
      end
      ADDR_BIST_RESULT: begin
        read_data[11:0] = bist_result;
        writable = 1'b0;
      end
      ADDR_TIME_INC: read_data[15:0] = time_inc;
      ADDR_TIME_LO: begin
        read_data = time_now[31:0];
        writable = 1'b0;
      end
      ADDR_TIME_HI: begin
        read_data = time_hi;
        writable = 1'b0;
      end
      ADDR_TIME_SET_LO: read_data = time_set[31:0];
      ADDR_TIME_SET_HI: read_data = time_set[63:32];
      ADDR_TABLE_ADDR: read_data[9:0] = table_address;
      ADDR_TABLE_DATA_LO: read_data = table_data[31:0];
      ADDR_TABLE_DATA_HI: read_data = table_data[63:32];
      ADDR_TABLE_CMD: read_data = '0;
      ADDR_BYTE_TIME: read_data[3:0] = byte_time;
      ADDR_STAT_DECISION_GAP: read_data[15:0] = decision_gap;
      ADDR_STAT_WINDOW_LATENCY: read_data[3:0] = latency_max;
      ADDR_STAT_FREE_CHUNKS: begin
        read_data[8:0] = free_count;
        writable = 1'b0;
      end
      ADDR_STAT_FREE_THREADS: begin
        read_data[4:0] = free_threads;
        writable = 1'b0;
      end
      default: begin
        known = 1'b0;
        writable = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (address == counter_address(i)) begin
            read_data = counter[i];
            known = 1'b1;
            writable = 1'b1;
          end
        end
        for (int n = 0; n < 4; n++) begin
          if (address == 15'(32'h40 + 2 * n)) begin
            read_data = rx_stamp[n];
            known = 1'b1;
          end
          if (address == 15'(32'h41 + 2 * n)) begin
            read_data = tx_stamp[n];
            known = 1'b1;
          end
        end
      end
    endcase
  end

  // command outcome
  assign table_kind = table_address[9:8];
  assign table_command = write && address == ADDR_TABLE_CMD && (data == 32'd1 || data == 32'd2);
  assign table_read = data[1];
  assign table_refused = !table_read && table_kind[1];
  assign bist_refused = write && address == ADDR_BIST && data[0] && control != 5'h1F;

  always_comb begin
    if (!core_ready) begin
      status = STATUS_BUSY;
    end else if (!known || (write && !writable) || bist_refused) begin
      status = STATUS_ERROR;
    end else if (write && address == ADDR_TABLE_CMD && !table_command) begin
      status = STATUS_ERROR;
    end else if (table_command && table_refused) begin
      status = STATUS_ERROR;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign executed = request && status == STATUS_DONE;

  // handshake and answer
  // Every gate is open in reset, so that its registers see a clock edge while
  // rst_n is low. Simulation needs that edge when rst_n starts low.
  clock_gate_test u_gate_answer (.clk(clk), .enable(!rst_n || request), .test_enable(test_enable), .clk_gated(clk_answer));

  always_ff @(posedge clk_answer or negedge rst_n) begin
    if (!rst_n) begin
      answer_data <= '0;
    end else begin
      answer_data <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      answer_toggle <= 1'b0;
      answer_status <= STATUS_DONE;
      table_pending <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request) begin
        answer_status <= status;
      end else if (schedule_ring_refused) begin
        answer_status <= STATUS_BUSY;
      end
      if (request && !(executed && table_command)) begin
        answer_toggle <= !answer_toggle;
      end else if (table_pending && (lookup_ring_done || schedule_ring_done || buffer_ring_done)) begin
        answer_toggle <= !answer_toggle;
      end
      if (executed && table_command) begin
        table_pending <= 1'b1;
      end else if (lookup_ring_done || schedule_ring_done || buffer_ring_done) begin
        table_pending <= 1'b0;
      end
    end
  end

  // configuration registers
  // A write to a known writable address is done exactly when the core is ready,
  // so the gates take this short form of executed and the registers need no
  // enable of their own.
  assign register_write = request && core_ready && write;

  clock_gate_test u_gate_control (.clk(clk), .enable(!rst_n || register_write && (address == ADDR_CONTROL || address == ADDR_BYTE_TIME)), .test_enable(test_enable), .clk_gated(clk_control));
  clock_gate_test u_gate_cycle_length (.clk(clk), .enable(!rst_n || register_write && address == ADDR_CYCLE_LENGTH), .test_enable(test_enable), .clk_gated(clk_cycle_length));
  clock_gate_test u_gate_cycle_tolerance (.clk(clk), .enable(!rst_n || register_write && address == ADDR_CYCLE_TOLERANCE), .test_enable(test_enable), .clk_gated(clk_cycle_tolerance));
  clock_gate_test u_gate_default_egress (.clk(clk), .enable(!rst_n || register_write && address == ADDR_DEFAULT_EGRESS), .test_enable(test_enable), .clk_gated(clk_default_egress));
  clock_gate_test u_gate_time_inc (.clk(clk), .enable(!rst_n || register_write && address == ADDR_TIME_INC), .test_enable(test_enable), .clk_gated(clk_time_inc));
  clock_gate_test u_gate_time_set_low (.clk(clk), .enable(!rst_n || register_write && address == ADDR_TIME_SET_LO), .test_enable(test_enable), .clk_gated(clk_time_set_low));
  clock_gate_test u_gate_time_set_high (.clk(clk), .enable(!rst_n || register_write && address == ADDR_TIME_SET_HI), .test_enable(test_enable), .clk_gated(clk_time_set_high));
  clock_gate_test u_gate_table_address (.clk(clk), .enable(!rst_n || register_write && address == ADDR_TABLE_ADDR), .test_enable(test_enable), .clk_gated(clk_table_address));
  clock_gate_test u_gate_time_hi (.clk(clk), .enable(!rst_n || request && core_ready && !write && address == ADDR_TIME_LO), .test_enable(test_enable), .clk_gated(clk_time_hi));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      byte_time <= 4'd11;
    end else if (address == ADDR_CONTROL) begin
      control <= data[4:0];
    end else begin
      byte_time <= data[3:0];
    end
  end

  always_ff @(posedge clk_cycle_length or negedge rst_n) begin
    if (!rst_n) begin
      cycle_length <= 18'd133333;
    end else begin
      cycle_length <= data[17:0];
    end
  end

  always_ff @(posedge clk_cycle_tolerance or negedge rst_n) begin
    if (!rst_n) begin
      cycle_tolerance <= 16'd16;
    end else begin
      cycle_tolerance <= data[15:0];
    end
  end

  always_ff @(posedge clk_default_egress or negedge rst_n) begin
    if (!rst_n) begin
      default_egress <= '0;
    end else begin
      default_egress <= data[15:0];
    end
  end

  always_ff @(posedge clk_time_inc or negedge rst_n) begin
    if (!rst_n) begin
      time_inc <= 16'd1920;
    end else begin
      time_inc <= data[15:0];
    end
  end

  always_ff @(posedge clk_time_set_low or negedge rst_n) begin
    if (!rst_n) begin
      time_set_low <= '0;
    end else begin
      time_set_low <= data;
    end
  end

  always_ff @(posedge clk_time_set_high or negedge rst_n) begin
    if (!rst_n) begin
      time_set_high <= '0;
    end else begin
      time_set_high <= data;
    end
  end

  always_ff @(posedge clk_table_address or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
    end else begin
      table_address <= data[9:0];
    end
  end

  // the high word of the time is held as the low word is read
  always_ff @(posedge clk_time_hi or negedge rst_n) begin
    if (!rst_n) begin
      time_hi <= '0;
    end else begin
      time_hi <= time_now[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load <= 1'b0;
    end else begin
      time_load <= executed && write && address == ADDR_TIME_SET_HI;
    end
  end

  assign time_set = {time_set_high, time_set_low};

  assign port_reset = control[3:0];
  assign engine_reset = control[4];
  assign swap_arm = executed && write && address == ADDR_SWAP && data[0];
  assign bist_start = executed && write && address == ADDR_BIST && data[0];

  // table access
  assign table_index = table_address[7:0];
  assign table_data = {table_data_high, table_data_low};
  assign table_wdata = table_data;

  assign table_read_done = (lookup_ring_done || schedule_ring_done || buffer_ring_done) && !table_write;

  clock_gate_test u_gate_table_data_low (.clk(clk), .enable(!rst_n || (register_write && address == ADDR_TABLE_DATA_LO) || table_read_done), .test_enable(test_enable), .clk_gated(clk_table_data_low));
  clock_gate_test u_gate_table_data_high (.clk(clk), .enable(!rst_n || (register_write && address == ADDR_TABLE_DATA_HI) || table_read_done), .test_enable(test_enable), .clk_gated(clk_table_data_high));

  always_ff @(posedge clk_table_data_low or negedge rst_n) begin
    if (!rst_n) begin
      table_data_low <= '0;
    end else if (register_write && address == ADDR_TABLE_DATA_LO) begin
      table_data_low <= data;
    end else if (lookup_ring_done) begin
      table_data_low <= lookup_ring_rdata[31:0];
    end else if (schedule_ring_done) begin
      table_data_low <= schedule_ring_rdata[31:0];
    end else begin
      table_data_low <= buffer_ring_rdata;
    end
  end

  always_ff @(posedge clk_table_data_high or negedge rst_n) begin
    if (!rst_n) begin
      table_data_high <= '0;
    end else if (register_write && address == ADDR_TABLE_DATA_HI) begin
      table_data_high <= data;
    end else if (lookup_ring_done) begin
      table_data_high <= lookup_ring_rdata[63:32];
    end else if (schedule_ring_done) begin
      table_data_high <= {16'd0, schedule_ring_rdata[47:32]};
    end else begin
      table_data_high <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      lookup_ring_request <= 1'b0;
      schedule_ring_request <= 1'b0;
      schedule_ring_active <= 1'b0;
      buffer_ring_request <= 1'b0;
    end else begin
      if (executed && table_command) begin
        table_write <= !table_read;
        lookup_ring_request <= table_kind == 2'd0;
        schedule_ring_request <= table_kind == 2'd1 || table_kind == 2'd2;
        schedule_ring_active <= table_kind == 2'd2;
        buffer_ring_request <= table_kind == 2'd3;
      end else begin
        lookup_ring_request <= 1'b0;
        schedule_ring_request <= 1'b0;
        buffer_ring_request <= 1'b0;
      end
    end
  end

  // Event counters, saturating and cleared by a write. The two drop counters
  // can step by more than one in a cycle, one count for each frame or port.
  assign counter_event[COUNT_DECISIONS] = decision_valid;
  assign counter_event[1] = duplicate;
  assign counter_event[2] = nonirt_drop != '0;
  assign counter_event[3] = timeout_drop != '0;
  assign counter_event[4] = cycle_start_ignored;
  assign counter_event[COUNT_PORT_RX_FRAMES +: 4] = rx_frame;
  assign counter_event[COUNT_PORT_TX_FRAMES +: 4] = tx_frame;
  assign counter_event[COUNT_PORT_RX_ERRORS +: 4] = rx_error;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_step[i] = 3'd1;
    end
    counter_step[2] = nonirt_drop;
    counter_step[3] = timeout_drop;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        clk_counter;
    logic [31:0] count;

    assign clear = register_write && address == counter_address(i);

    clock_gate_test u_gate_counter (.clk(clk), .enable(!rst_n || clear || counter_event[i]), .test_enable(test_enable), .clk_gated(clk_counter));

    if (i == 2 || i == 3) begin : g_step
      logic [32:0] sum;

      assign sum = {1'b0, count} + {30'd0, counter_step[i]};

      always_ff @(posedge clk_counter or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= '0;
        end else begin
          count <= sum[32] ? '1 : sum[31:0];
        end
      end
    end else begin : g_one
      always_ff @(posedge clk_counter or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= '0;
        end else if (count != '1) begin
          count <= count + 32'd1;
        end
      end
    end

    assign counter[i] = count;
  end

  function automatic logic [14:0] counter_address(input int i);
    if (i < COUNT_PORT_RX_FRAMES) begin
      return 15'(32'h22 + i);
    end
    return 15'(32'h30 + i - COUNT_PORT_RX_FRAMES);
  endfunction

  // longest window latency over the four ports
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      latency_report[n] = latency_valid[n] ? latency[n] : '0;
    end
    for (int pair = 0; pair < 2; pair++) begin
      latency_pair[pair] = latency_report[2*pair] > latency_report[2*pair+1] ? latency_report[2*pair] : latency_report[2*pair+1];
    end
    latency_new = latency_pair[0] > latency_pair[1] ? latency_pair[0] : latency_pair[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (executed && write && address == ADDR_STAT_WINDOW_LATENCY) begin
      latency_max <= '0;
    end else if (latency_new > latency_max) begin
      latency_max <= latency_new;
    end
  end

  // the lookup keeps the longest decision gap itself
  assign decision_gap_clear = register_write && address == ADDR_STAT_DECISION_GAP;

  // The units clear their tables and link the free list after reset and after every
  // BIST, and their busy levels are high from reset and from the start of BIST on.
  // A relink after an engine reset alone keeps only the ports waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (bist_running) begin
      clearing <= 1'b1;
    end else if (!lookup_clearing && !schedule_clearing && !relink_busy) begin
      clearing <= 1'b0;
    end
  end

  // Ready levels are registered because they cross into the ring and rmii domains.
  // The sequencer raises bist_running a cycle after the start, so the start itself
  // is covered here.
  assign core_idle = !clearing && !bist_start && !bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      port_ready <= '0;
    end else begin
      core_ready <= core_idle;
      for (int n = 0; n < 4; n++) begin
        port_ready[n] <= core_idle && !engine_reset && !relink_busy && !port_reset[n];
      end
    end
  end

endmodule
