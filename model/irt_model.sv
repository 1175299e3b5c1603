// Frame-level reference model of Morioka-IRT, as the testbench sees the chip from its pins
package irt_model;

  // Register map
  localparam bit [14:0] REG_ID                   = 15'h0000;
  localparam bit [14:0] REG_STATUS               = 15'h0001;
  localparam bit [14:0] REG_CONTROL              = 15'h0002;
  localparam bit [14:0] REG_CYCLE_LENGTH         = 15'h0003;
  localparam bit [14:0] REG_CYCLE_TOLERANCE      = 15'h0004;
  localparam bit [14:0] REG_SWAP                 = 15'h0005;
  localparam bit [14:0] REG_DEFAULT_EGRESS       = 15'h0006;
  localparam bit [14:0] REG_CYCLE_NUMBER         = 15'h0007;
  localparam bit [14:0] REG_CYCLE_TIMER          = 15'h0008;
  localparam bit [14:0] REG_BIST                 = 15'h0009;
  localparam bit [14:0] REG_BIST_RESULT          = 15'h000A;
  localparam bit [14:0] REG_TIME_INC             = 15'h000B;
  localparam bit [14:0] REG_TIME_LO              = 15'h000C;
  localparam bit [14:0] REG_TIME_HI              = 15'h000D;
  localparam bit [14:0] REG_TIME_SET_LO          = 15'h000E;
  localparam bit [14:0] REG_TIME_SET_HI          = 15'h000F;
  localparam bit [14:0] REG_TABLE_ADDR           = 15'h0010;
  localparam bit [14:0] REG_TABLE_DATA_LO        = 15'h0011;
  localparam bit [14:0] REG_TABLE_DATA_HI        = 15'h0012;
  localparam bit [14:0] REG_TABLE_CMD            = 15'h0013;
  localparam bit [14:0] REG_BYTE_TIME            = 15'h0014;
  localparam bit [14:0] REG_STAT_DECISION_GAP    = 15'h0020;
  localparam bit [14:0] REG_STAT_WINDOW_LATENCY  = 15'h0021;
  localparam bit [14:0] REG_STAT_DECISIONS       = 15'h0022;
  localparam bit [14:0] REG_STAT_DUPLICATES      = 15'h0023;
  localparam bit [14:0] REG_STAT_NONIRT_DROPS    = 15'h0024;
  localparam bit [14:0] REG_STAT_TIMEOUT_DROPS   = 15'h0025;
  localparam bit [14:0] REG_STAT_CYCLE_IGNORED   = 15'h0026;
  localparam bit [14:0] REG_STAT_FREE_CHUNKS     = 15'h0027;
  localparam bit [14:0] REG_STAT_FREE_THREADS    = 15'h0028;
  localparam bit [14:0] REG_PORT_RX_FRAMES       = 15'h0030;
  localparam bit [14:0] REG_PORT_TX_FRAMES       = 15'h0034;
  localparam bit [14:0] REG_PORT_RX_ERRORS       = 15'h0038;
  localparam bit [14:0] REG_PORT_RX_STAMP        = 15'h0040;
  localparam bit [14:0] REG_PORT_TX_STAMP        = 15'h0041;

  localparam bit [31:0] CHIP_ID = 32'h4952_5401;

  // Ring response status
  localparam int STATUS_DONE    = 0;
  localparam int STATUS_BUSY    = 1;
  localparam int STATUS_ERROR   = 2;
  localparam int STATUS_FRAMING = 3;

  // Register kinds
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_RO   = 1;
  localparam int ACCESS_RW   = 2;
  localparam int ACCESS_WO   = 3;
  localparam int ACCESS_STAT = 4;

  // STATUS bits
  localparam int STATUS_READY        = 0;
  localparam int STATUS_CLEARING     = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_FAILED  = 4;
  localparam int STATUS_SWAP_ARMED   = 5;
  localparam int STATUS_ENGINE_RESET = 6;

  // Tables
  localparam int TABLE_FRAME_ID     = 0;
  localparam int TABLE_PHASE_SHADOW = 1;
  localparam int TABLE_PHASE_ACTIVE = 2;
  localparam int TABLE_DESCRIPTORS  = 3;

  localparam int CHUNKS            = 256;
  localparam int CHUNK_BYTES       = 64;
  localparam int NONIRT_CHUNKS     = 64;
  localparam int RESERVED_THREADS  = 8;
  localparam int MIN_FRAME         = 64;
  localparam int MAX_FRAME         = 1536;
  localparam int NONIRT_EXTRA_BYTES     = 24;
  localparam int NONIRT_STAGING_CYCLES  = 32;
  localparam int BYTE_TIME_RESET        = 11;
  localparam real WIRE_BYTE_NS          = 80.0;
  localparam int WINDOW_LATENCY_LIMIT   = 9;
  localparam int DECISION_GAP_LIMIT     = 8;
  localparam int TIMEOUT_CYCLES         = 2;

  localparam bit [15:0] ETHERTYPE_IRT  = 16'h8892;
  localparam bit [15:0] ETHERTYPE_VLAN = 16'h8100;

  localparam int CLASS_IRT  = 0;
  localparam int CLASS_SYNC = 1;

  // Shortest window offset after the SFD for which the window bound holds: the frame ID
  // complete 16 byte times after the SFD (20 behind a VLAN tag), then 64 core cycles of lookup
  // and first-word read, rounded up to 100 ns (1.8 us and 2.1 us at 7.5 ns)
  localparam int LOOKUP_READ_CYCLES = 64;

  function automatic real shortest_offset_ns(bit vlan, real period_ns);
    real bound;
    bound = (vlan ? 20.0 : 16.0) * WIRE_BYTE_NS + LOOKUP_READ_CYCLES * period_ns;
    return 100.0 * $ceil(bound / 100.0 - 1.0e-9);
  endfunction

  // Planning values for a core period: TIME_INC in 1/256 ns, a 1 ms CYCLE_LENGTH and the
  // smallest valid BYTE_TIME
  function automatic int time_inc_for(real period_ns);
    return int'($floor(256.0 * period_ns + 0.5));
  endfunction

  function automatic int cycle_length_for(real period_ns);
    return int'($floor(1.0e6 / period_ns + 0.5));
  endfunction

  function automatic int byte_time_for(real period_ns);
    return int'($ceil(WIRE_BYTE_NS / period_ns - 1.0e-9));
  endfunction

  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    bit        valid;
    bit [15:0] frame_id;
    bit [3:0]  egress;
    bit [7:0]  window;
    bit [1:0]  frame_class;
    bit        redundant;
    bit [15:0] last_cycle;
    bit        last_valid;
    bit        forwarded;
    bit [13:0] reserved;
  } frame_entry_t;

  typedef struct packed {
    bit        valid;
    bit [1:0]  port;
    bit [7:0]  window;
    bit [17:0] start;
    bit [17:0] stop;
    bit        reserved;
  } phase_entry_t;

  // Register map rules

  function automatic int register_access(bit [14:0] address);
    if (address <= REG_TABLE_DATA_HI) begin
      case (address)
        REG_ID, REG_STATUS, REG_CYCLE_NUMBER, REG_CYCLE_TIMER, REG_BIST_RESULT, REG_TIME_LO, REG_TIME_HI:
          return ACCESS_RO;
        default:
          return ACCESS_RW;
      endcase
    end
    if (address == REG_TABLE_CMD)
      return ACCESS_WO;
    if (address == REG_BYTE_TIME)
      return ACCESS_RW;
    if (address >= REG_STAT_DECISION_GAP && address <= REG_STAT_CYCLE_IGNORED)
      return ACCESS_STAT;
    if (address == REG_STAT_FREE_CHUNKS || address == REG_STAT_FREE_THREADS)
      return ACCESS_RO;
    if (address >= REG_PORT_RX_FRAMES && address <= REG_PORT_RX_ERRORS + 3)
      return ACCESS_STAT;
    if (address >= REG_PORT_RX_STAMP && address <= REG_PORT_TX_STAMP + 6)
      return ACCESS_RO;
    return ACCESS_NONE;
  endfunction

  function automatic bit [31:0] register_mask(bit [14:0] address);
    case (address)
      REG_CONTROL:         return 32'h0000_001F;
      REG_CYCLE_LENGTH:    return 32'h0003_FFFF;
      REG_CYCLE_TOLERANCE: return 32'h0000_FFFF;
      REG_SWAP:            return 32'h0000_0001;
      REG_DEFAULT_EGRESS:  return 32'h0000_FFFF;
      REG_CYCLE_NUMBER:    return 32'h0000_FFFF;
      REG_CYCLE_TIMER:     return 32'h0003_FFFF;
      REG_BIST:            return 32'h0000_0007;
      REG_BIST_RESULT:     return 32'h0000_0FFF;
      REG_TIME_INC:        return 32'h0000_FFFF;
      REG_TABLE_ADDR:      return 32'h0000_03FF;
      REG_BYTE_TIME:       return 32'h0000_000F;
      default:             return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Reset value, for registers that have one
  function automatic bit register_reset(bit [14:0] address, int threads, output bit [31:0] value);
    value = 0;
    case (address)
      REG_ID:                value = CHIP_ID;
      REG_STATUS:            value = 32'h1;
      REG_CYCLE_LENGTH:      value = 133333;
      REG_CYCLE_TOLERANCE:   value = 16;
      REG_TIME_INC:          value = 1920;
      REG_BYTE_TIME:         value = BYTE_TIME_RESET;
      REG_STAT_FREE_CHUNKS:  value = CHUNKS;
      REG_STAT_FREE_THREADS: value = threads;
      REG_CYCLE_TIMER, REG_TIME_LO, REG_TIME_HI:
        return 0;
      default:               value = 0;
    endcase
    return register_access(address) != ACCESS_NONE && register_access(address) != ACCESS_WO;
  endfunction

  // Ethernet CRC-32, reflected, as sent on the wire
  function automatic bit [31:0] crc32(const ref byte_queue_t data, input int first, input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref byte_queue_t data);
    bit [31:0] fcs;
    fcs = crc32(data, 0, data.size());
    for (int i = 0; i < 4; i++)
      data.push_back(fcs[8*i +: 8]);
  endfunction

  // Frame construction. Every frame carries a serial number, so that two frames never look alike.
  function automatic void build_frame(ref byte_queue_t frame, input int serial, input int length,
                                      input bit vlan, input bit [15:0] ethertype, input bit [15:0] frame_id,
                                      input bit [31:0] delay = 0, input bit [47:0] destination = 48'h010E_CF00_0000);
    int header;
    bit [47:0] source;
    frame.delete();
    source = {16'h0200, serial[31:0]};
    for (int i = 5; i >= 0; i--)
      frame.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--)
      frame.push_back(source[8*i +: 8]);
    if (vlan) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'hA0);
      frame.push_back(serial[7:0]);
    end
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    header = frame.size();
    if (ethertype == ETHERTYPE_IRT) begin
      frame.push_back(frame_id[15:8]);
      frame.push_back(frame_id[7:0]);
      for (int i = 3; i >= 0; i--)
        frame.push_back(delay[8*i +: 8]);
    end
    while (frame.size() < length)
      frame.push_back(8'(serial * 7 + frame.size() * 13 + header));
    while (frame.size() > length)
      void'(frame.pop_back());
  endfunction

  // Header fields as the chip parses them
  typedef struct {
    bit        vlan;
    bit [15:0] ethertype;
    bit [15:0] frame_id;
    int        header_bytes;
    bit        complete;
  } header_t;

  function automatic header_t parse_header(const ref byte_queue_t frame);
    header_t header;
    header.vlan = 0;
    header.ethertype = 0;
    header.frame_id = 0;
    header.header_bytes = 16;
    header.complete = 0;
    if (frame.size() < 14)
      return header;
    header.ethertype = {frame[12], frame[13]};
    if (header.ethertype == ETHERTYPE_VLAN) begin
      header.vlan = 1;
      header.header_bytes = 20;
      if (frame.size() < 18)
        return header;
      header.ethertype = {frame[16], frame[17]};
    end
    if (frame.size() < header.header_bytes)
      return header;
    header.frame_id = {frame[header.header_bytes - 2], frame[header.header_bytes - 1]};
    header.complete = 1;
    return header;
  endfunction

  // Sync frames: the delay field follows the frame ID, big-endian
  function automatic int delay_offset(const ref byte_queue_t frame);
    header_t header;
    header = parse_header(frame);
    return header.header_bytes;
  endfunction

  function automatic bit [31:0] read_delay(const ref byte_queue_t frame, input int offset);
    return {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
  endfunction

  function automatic void add_residence(ref byte_queue_t frame, input int offset, input bit [31:0] residence);
    bit [31:0] delay;
    delay = read_delay(frame, offset) + residence;
    for (int i = 0; i < 4; i++)
      frame[offset + i] = delay[31 - 8*i -: 8];
  endfunction

  function automatic bit [31:0] residence_time(bit [31:0] rx_stamp, bit [31:0] tx_stamp);
    return tx_stamp - rx_stamp;
  endfunction

  // Non-IRT transmit rule: BYTE_TIME cycles a byte over the stored frame and 24 more bytes,
  // and the staging read
  function automatic int nonirt_cycles(int stored_bytes, int byte_time);
    return byte_time * (stored_bytes + NONIRT_EXTRA_BYTES) + NONIRT_STAGING_CYCLES;
  endfunction

  function automatic bit nonirt_fits(int stored_bytes, int gap_cycles, int byte_time);
    return nonirt_cycles(stored_bytes, byte_time) <= gap_cycles;
  endfunction

  function automatic int nonirt_thread_share(int threads);
    return threads > RESERVED_THREADS ? threads - RESERVED_THREADS : 0;
  endfunction

  function automatic int chunks_for(int stored_bytes);
    return (stored_bytes + CHUNK_BYTES - 1) / CHUNK_BYTES;
  endfunction

  // A phase table as loaded through the ring; copies are made before each change,
  // so that a cycle keeps the table it ran with.
  class phase_table;
    phase_entry_t entry[256];

    function new();
      for (int i = 0; i < 256; i++)
        entry[i] = '0;
    endfunction

    function phase_table copy();
      phase_table other;
      other = new();
      other.entry = entry;
      return other;
    endfunction

    // Window open on a port at a timer value: returns its entry index, or -1
    function int open_at(int port, int timer);
      for (int i = 0; i < 256; i++) begin
        if (!entry[i].valid)
          return -1;
        if (entry[i].port == port && entry[i].start <= timer && timer < entry[i].stop)
          return i;
      end
      return -1;
    endfunction

    // Start of the next window of a port after a timer value, or the cycle length
    function int next_start(int port, int timer, int cycle_length);
      for (int i = 0; i < 256; i++) begin
        if (!entry[i].valid)
          break;
        if (entry[i].port == port && entry[i].start > timer && entry[i].start < cycle_length)
          return entry[i].start;
      end
      return cycle_length;
    endfunction

    function bit has_window(int port, bit [7:0] window);
      for (int i = 0; i < 256; i++) begin
        if (!entry[i].valid)
          return 0;
        if (entry[i].port == port && entry[i].window == window)
          return 1;
      end
      return 0;
    endfunction
  endclass

  // Outcome of a decision
  localparam int DECIDE_NONIRT    = 0;
  localparam int DECIDE_IRT       = 1;
  localparam int DECIDE_DUPLICATE = 2;
  localparam int DECIDE_HOLD      = 3;
  localparam int DECIDE_STALE     = 4;

  typedef struct {
    int        outcome;
    header_t   header;
    int        index;
    bit [3:0]  egress;
    bit [7:0]  window;
    bit        sync;
    bit        redundant;
  } decision_t;

  // Cycle numbers compare as 16-bit serial numbers
  function automatic bit cycle_newer(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = a - b;
    return difference >= 1 && difference <= 16'd32767;
  endfunction

  // Forwarding state of the chip: frame-ID table, default egress, byte time, resets and thread share. The
  // lookup also keeps forwarded for each entry and an in-flight register for each receive port,
  // which have no place in the interface's entry format, so they are kept beside the entries.
  class switch_model;
    frame_entry_t entry[256];
    bit           forwarded[256];
    bit           flight_valid[4];
    int           flight_owner[4];
    bit [15:0]    flight_cycle[4];
    bit [15:0]    default_egress;
    bit [3:0]     byte_time;
    bit [3:0]     port_reset;
    int           threads;

    function new();
      reset();
      threads = 8;
    endfunction

    // rst_n and BIST clear the tables
    function void reset();
      for (int i = 0; i < 256; i++) begin
        entry[i] = '0;
        forwarded[i] = 0;
      end
      engine_reset();
      default_egress = 0;
      byte_time = BYTE_TIME_RESET;
      port_reset = 0;
    endfunction

    // An engine reset clears the in-flight registers and keeps the entries
    function void engine_reset();
      for (int p = 0; p < 4; p++) begin
        flight_valid[p] = 0;
        flight_owner[p] = 0;
        flight_cycle[p] = 0;
      end
    endfunction

    // The bench writes the hardware fields as 0
    function void write_entry(int index, frame_entry_t value);
      entry[index] = value;
      forwarded[index] = 0;
    endfunction

    function int nonirt_need(int stored_bytes);
      return nonirt_cycles(stored_bytes, byte_time);
    endfunction

    function bit [3:0] usable_ports(int rx_port);
      return ~port_reset & ~(4'b1 << rx_port);
    endfunction

    function bit cycle_in_flight(bit [15:0] cycle_number);
      for (int p = 0; p < 4; p++)
        if (flight_valid[p] && flight_cycle[p] == cycle_number)
          return 1;
      return 0;
    endfunction

    // Forwarding decision for a frame whose header is complete. A redundant copy is judged by
    // the IRT cycle at its SFD; owner names its thread for the in-flight register.
    function decision_t decide(const ref byte_queue_t frame, input int rx_port, input bit [15:0] sfd_cycle,
                               input int owner = 0);
      decision_t decision;
      frame_entry_t found;
      decision.header = parse_header(frame);
      decision.index = decision.header.frame_id[7:0];
      decision.window = 0;
      decision.sync = 0;
      decision.redundant = 0;
      found = entry[decision.index];
      if (decision.header.complete && decision.header.ethertype == ETHERTYPE_IRT && found.valid &&
          found.frame_id == decision.header.frame_id) begin
        decision.outcome = DECIDE_IRT;
        decision.egress = found.egress & usable_ports(rx_port);
        decision.window = found.window;
        decision.sync = found.frame_class == CLASS_SYNC;
        decision.redundant = found.redundant;
        if (found.redundant) begin
          if (found.last_valid && cycle_newer(found.last_cycle, sfd_cycle)) begin
            decision.outcome = DECIDE_STALE;
          end else if (found.last_valid && found.last_cycle == sfd_cycle && forwarded[decision.index]) begin
            decision.outcome = cycle_in_flight(sfd_cycle) ? DECIDE_HOLD : DECIDE_DUPLICATE;
          end else begin
            entry[decision.index].last_cycle = sfd_cycle;
            entry[decision.index].last_valid = 1;
            forwarded[decision.index] = 1;
            flight_valid[rx_port] = 1;
            flight_owner[rx_port] = owner;
            flight_cycle[rx_port] = sfd_cycle;
          end
        end
      end else begin
        decision.outcome = DECIDE_NONIRT;
        decision.egress = default_egress[4*rx_port +: 4] & usable_ports(rx_port);
      end
      return decision;
    endfunction

    // A first copy's frame end takes its in-flight register. A bad or aborted copy clears
    // forwarded while the entry still holds its cycle. Held copies then ask again.
    function void first_copy_end(int rx_port, int owner, int index, bit bad);
      bit [15:0] cycle_number;
      if (!flight_valid[rx_port] || flight_owner[rx_port] != owner)
        return;
      cycle_number = flight_cycle[rx_port];
      flight_valid[rx_port] = 0;
      if (bad && entry[index].last_valid && entry[index].last_cycle == cycle_number)
        forwarded[index] = 0;
    endfunction
  endclass

  // Checks of the model against known values; returns the number of failures
  function automatic int model_self_test();
    int failures;
    byte_queue_t frame;
    byte_queue_t text;
    bit [31:0] crc;
    frame_entry_t fid;
    phase_entry_t phase;
    phase_table table_a;
    switch_model model;
    decision_t decision;
    bit [31:0] value;

    failures = 0;

    // CRC check value of the ASCII digits 1 to 9
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(text, 0, text.size()) != 32'hCBF4_3926)
      failures++;

    // A 60-byte frame of bytes 0 to 59 ends with FCS ee 7f ec b0, and the CRC over
    // the frame and its FCS leaves the Ethernet residue
    frame.delete();
    for (int i = 0; i < 60; i++)
      frame.push_back(8'(i));
    append_fcs(frame);
    if (frame[60] != 8'hEE || frame[61] != 8'h7F || frame[62] != 8'hEC || frame[63] != 8'hB0)
      failures++;
    if (crc32(frame, 0, 64) != 32'h2144_DF1C)
      failures++;

    // Residence time wraps modulo 2^32, in the stamps and in the field
    build_frame(frame, 5, 60, 0, ETHERTYPE_IRT, 16'h8001, 32'hFFFF_FFF0);
    if (delay_offset(frame) != 16 || read_delay(frame, 16) != 32'hFFFF_FFF0)
      failures++;
    add_residence(frame, 16, residence_time(32'hFFFF_FFF8, 32'h0000_0010));
    if (read_delay(frame, 16) != 32'h0000_0008)
      failures++;
    build_frame(frame, 6, 60, 1, ETHERTYPE_IRT, 16'h8002, 32'h0000_0100);
    if (delay_offset(frame) != 20 || read_delay(frame, 20) != 32'h0000_0100 || frame[18] != 8'h80 || frame[19] != 8'h02)
      failures++;

    // Entry layouts
    fid = '0;
    fid.valid = 1;
    fid.frame_id = 16'h8001;
    fid.egress = 4'b1010;
    fid.window = 8'h5A;
    fid.frame_class = 2'd1;
    fid.redundant = 1;
    if (64'(fid) != {1'b1, 16'h8001, 4'b1010, 8'h5A, 2'd1, 1'b1, 32'h0})
      failures++;
    phase = '0;
    phase.valid = 1;
    phase.port = 2;
    phase.window = 8'h33;
    phase.start = 18'd1000;
    phase.stop = 18'd1400;
    if (48'(phase) != {1'b1, 2'd2, 8'h33, 18'd1000, 18'd1400, 1'b0})
      failures++;

    // Windows, and the non-IRT gap rule for a stored frame of 60 bytes at 10, 11 and 14 cycles a byte
    table_a = new();
    table_a.entry[0] = phase;
    phase.start = 18'd3000;
    phase.stop = 18'd3100;
    table_a.entry[1] = phase;
    if (table_a.open_at(2, 999) != -1 || table_a.open_at(2, 1000) != 0 || table_a.open_at(2, 1400) != -1)
      failures++;
    if (table_a.next_start(2, 1000, 4000) != 3000 || table_a.next_start(2, 3000, 4000) != 4000 ||
        table_a.next_start(1, 0, 4000) != 4000)
      failures++;
    if (!nonirt_fits(60, 956, 11) || nonirt_fits(60, 955, 11) || !nonirt_fits(60, 872, 10) || nonirt_fits(60, 871, 10) ||
        !nonirt_fits(60, 1208, 14) || nonirt_fits(60, 1207, 14) || chunks_for(1396) != 22 || nonirt_thread_share(12) != 4 ||
        nonirt_thread_share(8) != 0)
      failures++;
    if (nonirt_cycles(MAX_FRAME, 15) != 23432 || nonirt_cycles(0, 0) != 32)
      failures++;

    // Planning values at 8.0, 7.5 and 6.0 ns, and the shortest window offsets
    if (byte_time_for(8.0) != 10 || byte_time_for(7.5) != 11 || byte_time_for(6.0) != 14 ||
        time_inc_for(8.0) != 2048 || time_inc_for(7.5) != 1920 || time_inc_for(6.0) != 1536 ||
        cycle_length_for(8.0) != 125000 || cycle_length_for(7.5) != 133333 || cycle_length_for(6.0) != 166667)
      failures++;
    if (shortest_offset_ns(0, 7.5) != 1800.0 || shortest_offset_ns(1, 7.5) != 2100.0 ||
        shortest_offset_ns(1, 8.0) != 2200.0 || shortest_offset_ns(0, 6.0) != 1700.0)
      failures++;

    // Redundancy: a copy of a cycle with its first copy in flight is held, a bad end releases
    // it, a good one leaves only discards, and an older cycle is discarded
    model = new();
    fid.egress = 4'b0100;
    fid.frame_class = 0;
    model.write_entry(8'h01, fid);
    build_frame(frame, 7, 60, 0, ETHERTYPE_IRT, 16'h8001);
    decision = model.decide(frame, 0, 16'd3, 10);
    if (decision.outcome != DECIDE_IRT || decision.egress != 4'b0100)
      failures++;
    decision = model.decide(frame, 1, 16'd3, 11);
    if (decision.outcome != DECIDE_HOLD)
      failures++;
    model.first_copy_end(0, 10, 8'h01, 1);
    decision = model.decide(frame, 1, 16'd3, 11);
    if (decision.outcome != DECIDE_IRT)
      failures++;
    model.first_copy_end(1, 11, 8'h01, 0);
    decision = model.decide(frame, 0, 16'd3, 12);
    if (decision.outcome != DECIDE_DUPLICATE)
      failures++;
    decision = model.decide(frame, 0, 16'd4, 13);
    if (decision.outcome != DECIDE_IRT)
      failures++;
    decision = model.decide(frame, 1, 16'd3, 14);
    if (decision.outcome != DECIDE_STALE)
      failures++;

    // a bad first copy clears only forwarded, and a frame end acts only on its own copy
    model.first_copy_end(0, 13, 8'h01, 1);
    decision = model.decide(frame, 1, 16'd3, 15);
    if (decision.outcome != DECIDE_STALE || model.entry[8'h01].last_cycle != 16'd4 || !model.entry[8'h01].last_valid)
      failures++;
    decision = model.decide(frame, 1, 16'd5, 16);
    model.first_copy_end(1, 15, 8'h01, 1);
    decision = model.decide(frame, 0, 16'd5, 17);
    if (decision.outcome != DECIDE_HOLD)
      failures++;

    // the serial compare across the wrap of the cycle number
    if (!cycle_newer(16'h0001, 16'hFFFF) || cycle_newer(16'hFFFF, 16'h0001) || cycle_newer(16'd5, 16'd5) ||
        cycle_newer(16'h8005, 16'h0005))
      failures++;

    // The model's byte time starts at its reset value and sets the need of a queue head
    if (model.byte_time != 11 || model.nonirt_need(60) != 956)
      failures++;
    model.byte_time = 14;
    if (model.nonirt_need(60) != 1208)
      failures++;

    // Default egress leaves out the receive port and ports in reset
    model.default_egress = 16'hFFFF;
    model.port_reset = 4'b1000;
    build_frame(frame, 8, 60, 1, 16'h0800, 0);
    decision = model.decide(frame, 1, 16'd4);
    if (decision.outcome != DECIDE_NONIRT || decision.egress != 4'b0101 || !decision.header.vlan)
      failures++;

    // Register rules
    if (register_access(REG_TABLE_CMD) != ACCESS_WO || register_access(REG_BYTE_TIME) != ACCESS_RW ||
        register_access(15'h0015) != ACCESS_NONE || register_mask(REG_BYTE_TIME) != 32'hF ||
        !register_reset(REG_BYTE_TIME, 12, value) || value != 11 ||
        register_access(REG_STAT_FREE_CHUNKS) != ACCESS_RO || register_access(15'h003B) != ACCESS_STAT ||
        register_access(15'h0047) != ACCESS_RO || register_access(15'h0048) != ACCESS_NONE)
      failures++;

    return failures;
  endfunction

endpackage
