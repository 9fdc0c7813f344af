`timescale 1ns/1ps

module kauai_feo_tb;

  localparam int NODES = 4096;
  localparam int DRAIN_BEATS = 1024;
  localparam int STREAM_DEPTH = 16384;
  localparam int BASIS_DEPTH = 1024;
  localparam int DRAIN_DEPTH = 8 * NODES;
  localparam int SEGMENT_DEPTH = 64;
  localparam int GROUP_DEPTH = 8;
  localparam int XFER_DEPTH = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam longint RUN_LIMIT_CYCLES = 400000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ELEMENTS = 12'h00C;
  localparam logic [11:0] REG_CYCLES = 12'h010;
  localparam logic [11:0] REG_BASIS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h46454F01;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam logic [2:0] WORD = 3'd2;

  // clocks

  logic core_clk = 1'b0;
  logic core_strobe = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_strobe = 1'b0;
  realtime core_half = 0.5555;
  realtime fabric_half = 1.25;
  longint core_cycle = 0;

  // The bench samples the ports at a strobe just before each rising edge and drives them on the falling edge,
  // so no bench process shares a time step with the design's flops in either simulator.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    forever begin
      #(core_half * 0.8);
      core_strobe = 1'b1;
      #(core_half * 0.2);
      core_clk = 1'b1;
      core_strobe = 1'b0;
      #(core_half);
      core_clk = 1'b0;
    end
  end

  // fabric edges start 0.37 ns late and drift against the core's
  initial begin
    #0.37;
    forever begin
      #(fabric_half * 0.8);
      fabric_strobe = 1'b1;
      #(fabric_half * 0.2);
      fabric_clk = 1'b1;
      fabric_strobe = 1'b0;
      #(fabric_half);
      fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // design

  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  kauai_feo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict

  string test_name = "workload";
  string cases_folder = "tests/cases";
  int failures = 0;
  int printed_failures = 40;
  longint progress_cycle = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= printed_failures) begin
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end else if (failures == printed_failures + 1) begin
      $display("BENCH FAIL: later failures are counted and not printed");
    end
  endfunction

  function automatic void note_progress();
    progress_cycle = core_cycle;
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // cases

  logic [131:0] stream_data [STREAM_DEPTH];
  logic [43:0] basis_data [BASIS_DEPTH];
  logic [63:0] drain_data [DRAIN_DEPTH];
  logic [31:0] count_data [10];
  int segment_first [SEGMENT_DEPTH];
  int segment_last [SEGMENT_DEPTH];
  int group_first [GROUP_DEPTH];
  int group_last [GROUP_DEPTH];
  int segment_total = 0;
  int drain_total = 0;
  int group_total = 0;

  // register timing from the model
  int busy_after_header = 1;
  int busy_after_drain = 1;
  int idle_before_header = 10;
  int basis_copy_cycles = 9;
  int element_min_cycles = 770;
  int table_values = 18;
  int load_tail_cycles = 7;
  int groups_loaded = 0;

  task automatic load_cases();
    string stem;
    int index;
    stem = {cases_folder, "/tb_", test_name};
    count_data[0] = '1;
    $readmemh({stem, "_counts.hex"}, count_data);
    $readmemh({stem, "_stream.hex"}, stream_data);
    $readmemh({stem, "_basis.hex"}, basis_data);
    $readmemh({stem, "_drain.hex"}, drain_data);
    segment_total = count_data[0];
    drain_total = count_data[1];
    group_total = count_data[2];
    busy_after_header = count_data[3];
    busy_after_drain = count_data[4];
    idle_before_header = count_data[5];
    basis_copy_cycles = count_data[6];
    element_min_cycles = count_data[7];
    table_values = count_data[8];
    load_tail_cycles = count_data[9];
    if ($isunknown(count_data[9])) begin
      fail($sformatf("the counts file of %s holds no register timing", test_name));
    end
    if (segment_total > SEGMENT_DEPTH || group_total > GROUP_DEPTH || drain_total * NODES > DRAIN_DEPTH) begin
      fail($sformatf("case files of %s are missing or too large (%0d segments, %0d drains, %0d groups)",
                     test_name, segment_total, drain_total, group_total));
      segment_total = 0;
      drain_total = 0;
      group_total = 0;
    end
    index = 0;
    for (int segment = 0; segment < segment_total; segment++) begin
      segment_first[segment] = index;
      while (index < STREAM_DEPTH - 1 && stream_data[index][129] !== 1'b1) begin
        index++;
      end
      segment_last[segment] = index;
      index++;
    end
    index = 0;
    for (int group = 0; group < group_total; group++) begin
      group_first[group] = index;
      while (index < BASIS_DEPTH - 1 && basis_data[index][40] !== 1'b1) begin
        index++;
      end
      group_last[group] = index;
      index++;
    end
  endtask

  // record stream source, reset with core_rst_n

  int source_next = 0;
  int source_queued = 0;
  int source_done = 0;
  int source_cut = 0;
  bit source_active = 1'b0;
  bit source_taken = 1'b0;
  int source_beat = 0;
  int source_last = 0;
  int source_gap = 0;
  int source_pause = 0;
  int segment_beats = 0;
  int unsigned source_seed = 32'h1234_5678;

  function automatic void source_offer();
    s_axis_tdata = stream_data[source_beat][127:0];
    s_axis_tlast = stream_data[source_beat][128];
  endfunction

  function automatic void source_load();
    source_beat = segment_first[source_next];
    source_last = segment_last[source_next];
    source_next++;
    source_active = 1'b1;
    segment_beats = 0;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (source_taken) begin
        source_taken = 1'b0;
        segment_beats++;
        s_axis_tvalid = 1'b0;
        if (source_beat == source_last) begin
          source_active = 1'b0;
          source_done++;
        end else begin
          source_beat++;
        end
      end
      if (!source_active && source_next < source_queued) begin
        source_load();
      end
      // a pause entry holds tvalid low for the cycles in its data
      if (source_active && !s_axis_tvalid && source_pause == 0 && stream_data[source_beat][130] === 1'b1) begin
        source_pause = int'(stream_data[source_beat][31:0]);
        source_beat++;
      end
      if (source_pause > 0) begin
        source_pause--;
      end else if (source_active && !s_axis_tvalid) begin
        source_seed = xorshift(source_seed);
        s_axis_tvalid = source_seed % 100 >= source_gap;
        source_offer();
      end
    end
  end

  // drain sink, reset with core_rst_n

  int sink_stall = 0;
  int sink_hold = 0;
  int hold_drain = -1;
  int hold_beat = 0;
  int hold_length = 0;
  int unsigned sink_seed = 32'h0bad_cafe;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      m_axis_tready = 1'b0;
    end else if (sink_hold > 0) begin
      sink_hold--;
      m_axis_tready = 1'b0;
    end else begin
      sink_seed = xorshift(sink_seed);
      m_axis_tready = sink_seed % 100 >= sink_stall;
    end
  end

  // core reset at both stream ends

  longint release_cycle = 0;
  bit clear_pending = 1'b0;
  bit core_known = 1'b0;
  bit core_low_before = 1'b0;

  always @(negedge core_rst_n) begin
    s_axis_tvalid = 1'b0;
    source_taken = 1'b0;
    source_pause = 0;
    if (source_active) begin
      source_active = 1'b0;
      source_done++;
      source_cut++;
    end
    m_axis_tready = 1'b0;
    sink_hold = 0;
    abandon_records();
    clear_pending = 1'b1;
    header_offered = -1;
    ledger_restart(0);
  end

  // the first record after a reset is offered as the reset ends
  always @(posedge core_rst_n) begin
    if (!source_active && source_next < source_queued) begin
      source_load();
      s_axis_tvalid = 1'b1;
      source_offer();
    end
  end

  // busy ledger
  // Expected CYCLES, from the handshakes alone. A stretch of busy cycles opens on the cycle after a header's handshake. A
  // drain closes it on the cycle after its last beat. Element and vector-load stretches end inside the cluster, so they stay
  // open until a vector-load or flush header that was held back at the port shows where they ended.

  longint ledger_base = 0;
  longint ledger_counted = 0;
  longint stretch_first = -1;
  bit stretch_drain = 1'b0;
  longint stretch_load_end = -1;
  longint stretch_element = -1;
  longint header_offered = -1;
  string ledger_lost = "";

  function automatic void ledger_restart(input longint base);
    ledger_base = base;
    ledger_counted = 0;
    stretch_first = -1;
    stretch_drain = 1'b0;
    stretch_element = -1;
    stretch_load_end = -1;
    ledger_lost = "";
  endfunction

  function automatic void ledger_lose(input string why);
    if (ledger_lost == "") begin
      ledger_lost = $sformatf("%s at core cycle %0d", why, core_cycle);
    end
  endfunction

  function automatic void ledger_close(input longint last);
    if (last < stretch_first - 1) begin
      fail($sformatf("a busy stretch from core cycle %0d closes at %0d, before it began", stretch_first, last));
    end
    ledger_counted += last - stretch_first + 1;
    stretch_first = -1;
  endfunction

  function automatic void ledger_header(input int kind, input bit known_kind, input bit waited);
    longint cycle;
    cycle = core_cycle;
    if (!known_kind) begin
      ledger_lose("a dropped header");
    end else if (stretch_first >= 0 && stretch_drain) begin
      ledger_lose("a header during a drain");
    end else if (stretch_first >= 0 && (kind == 2 || kind == 3)) begin
      if (waited) begin
        ledger_close(cycle - idle_before_header);
      end else begin
        ledger_lose($sformatf("a header of type %0d taken at once behind a busy stretch", kind));
      end
    end else if (stretch_first >= 0 && cycle > stretch_load_end + load_tail_cycles && cycle >= stretch_element + element_min_cycles) begin
      ledger_lose("an element header behind a stretch that may have ended");
    end
    if (stretch_first < 0) begin
      stretch_first = cycle + busy_after_header;
      stretch_drain = kind == 3;
    end
    if (kind == 1) begin
      stretch_element = cycle;
    end
  endfunction

  function automatic void ledger_drain_end();
    if (stretch_first < 0 || !stretch_drain) begin
      ledger_lose("a drain outside a flush stretch");
    end else begin
      ledger_close(core_cycle + busy_after_drain);
    end
  endfunction

  // CYCLES in a cycle of the open drain stretch, or once every stretch is closed
  function automatic longint ledger_at(input longint cycle);
    longint count;
    count = ledger_base + ledger_counted;
    if (stretch_first >= 0 && cycle > stretch_first) begin
      count += cycle - stretch_first;
    end
    return count;
  endfunction

  // stream monitor

  int record_left = 0;
  int record_type = 0;
  longint payload_cycle = 0;
  int record_count = 0;
  int fast_beats = 0;
  bit check_pace = 1'b0;
  int flushes_seen = 0;
  int drains_closed = 0;
  int drains_checked = 0;
  int drains_cut = 0;
  int drain_beat = 0;
  longint drain_end_cycle = 0;
  int elements_done = 0;
  int element_headers = 0;
  int stream_beats = 0;
  longint header_cycle [$];
  bit drain_stalled = 1'b0;
  logic [128:0] drain_held = '0;
  int value_failures = 0;
  longint clear_cycles = 0;

  function automatic void abandon_records();
    record_left = 0;
    elements_done = 0;
    if (drain_beat != 0 || flushes_seen != drains_closed) begin
      drains_cut += flushes_seen - drains_closed;
    end
    drains_closed = flushes_seen;
    drain_beat = 0;
    drain_stalled = 1'b0;
  endfunction

  function automatic void record_beat();
    if (flushes_seen > drains_closed) begin
      fail($sformatf("a record beat was accepted while drain %0d was running (beat %0d of 1024 sent)", drains_closed, drain_beat));
    end
    stream_beats++;
    if (record_left == 0) begin
      record_type = s_axis_tdata[3:0];
      ledger_header(record_type, record_type == 1 || record_type == 3 || (record_type == 2 && s_axis_tdata[42:32] != 0),
                    header_offered >= 0 && header_offered <= core_cycle - 2);
      header_offered = -1;
      case (record_type)
        1: begin
          record_left = 44;
          element_headers++;
          header_cycle.push_back(core_cycle);
        end
        2: begin
          record_left = s_axis_tdata[42:32];
          record_count = record_left;
          payload_cycle = 0;
          fast_beats = 0;
        end
        3: begin
          if (hold_drain == flushes_seen && hold_beat == 0) begin
            sink_hold = hold_length;
            hold_drain = -1;
          end
          flushes_seen++;
        end
        default: begin
        end
      endcase
    end else begin
      record_left--;
      if (record_type == 2 && record_left == 0) begin
        stretch_load_end = core_cycle;
      end
      if (record_type == 1 && record_left == 0) begin
        elements_done++;
      end
      if (record_type == 2) begin
        if (payload_cycle != 0 && core_cycle - payload_cycle < 2) begin
          fast_beats++;
        end
        payload_cycle = core_cycle;
        if (record_left == 0 && check_pace && fast_beats != 0) begin
          fail($sformatf("vector load of %0d beats: %0d payload beats were accepted one cycle after the previous one, expected at most one beat every two cycles",
                         record_count, fast_beats));
        end
      end
    end
  endfunction

  function automatic logic [31:0] ordered(input logic [31:0] word);
    return word[31] ? ~word : (word | 32'h8000_0000);
  endfunction

  function automatic void check_value(input int drain, input int node, input logic [31:0] seen);
    logic [63:0] bounds;
    logic [31:0] low;
    logic [31:0] high;
    string problem;
    bounds = drain_data[drain * NODES + node];
    low = bounds[63:32];
    high = bounds[31:0];
    problem = "";
    if ($isunknown(seen)) begin
      problem = "unknown bits";
    end else if (seen[30:23] == 8'd0 && seen[22:0] != 23'd0) begin
      problem = "a subnormal result";
    end else if (ordered(seen) < ordered(low) || ordered(seen) > ordered(high)) begin
      problem = "out of range";
    end
    if (problem != "") begin
      value_failures++;
      if (low == high) begin
        fail($sformatf("drain %0d node %0d: expected %08h, seen %08h (%s)", drain, node, low, seen, problem));
      end else begin
        fail($sformatf("drain %0d node %0d: expected %08h to %08h, seen %08h (%s)", drain, node, low, high, seen, problem));
      end
    end
  endfunction

  function automatic void drain_port(input bit beat);
    if (core_known && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
    end
    if (drain_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== drain_held)) begin
      fail($sformatf("drain beat %0d was withdrawn or changed before its handshake", drain_beat));
    end
    if (m_axis_tvalid === 1'b1 && flushes_seen == drains_closed) begin
      fail("m_axis_tvalid is high with no flush record outstanding");
    end
    drain_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    drain_held = {m_axis_tlast, m_axis_tdata};
    if (!beat || flushes_seen == drains_closed) begin
      return;
    end
    note_progress();
    if (drains_closed >= drain_total) begin
      fail($sformatf("drain %0d was not expected", drains_closed));
    end else begin
      for (int value = 0; value < 4; value++) begin
        check_value(drains_closed, 4 * drain_beat + value, m_axis_tdata[32 * value +: 32]);
      end
    end
    if (m_axis_tlast !== (drain_beat == DRAIN_BEATS - 1)) begin
      fail($sformatf("drain beat %0d: m_axis_tlast expected %0d, seen %b", drain_beat, drain_beat == DRAIN_BEATS - 1, m_axis_tlast));
    end
    drain_beat++;
    if (drain_beat == DRAIN_BEATS) begin
      drain_beat = 0;
      drain_end_cycle = core_cycle;
      ledger_drain_end();
      drains_closed++;
      drains_checked++;
    end
    if (drains_closed == hold_drain && drain_beat == hold_beat && hold_beat != 0) begin
      sink_hold = hold_length;
      hold_drain = -1;
    end
  endfunction

  always @(posedge core_strobe) begin
    bit stream_beat;
    bit drain_beat_now;
    if (core_rst_n !== 1'b1) begin
      // registered outputs may take one edge to see the reset
      if (core_low_before && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b during core reset", s_axis_tready));
      end
      if (core_low_before && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b during core reset", m_axis_tvalid));
      end
      core_low_before = 1'b1;
    end else begin
      core_low_before = 1'b0;
      if (core_known && $isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end
      if (clear_pending && s_axis_tready === 1'b1) begin
        clear_pending = 1'b0;
        clear_cycles = core_cycle - release_cycle;
        if (clear_cycles < CLEAR_CYCLES) begin
          fail($sformatf("s_axis_tready rose %0d cycles after the core reset ended, before the %0d-cycle clear", clear_cycles, CLEAR_CYCLES));
        end
      end
      if (s_axis_tvalid === 1'b1 && record_left == 0 && header_offered < 0) begin
        header_offered = core_cycle;
      end
      stream_beat = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      drain_beat_now = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
      if (stream_beat) begin
        source_taken = 1'b1;
        note_progress();
        record_beat();
      end
      drain_port(drain_beat_now);
    end
  end

  // AHB-Lite master, reset with fabric_rst_n

  logic xfer_write [XFER_DEPTH];
  logic [11:0] xfer_addr [XFER_DEPTH];
  logic [2:0] xfer_size [XFER_DEPTH];
  logic [1:0] xfer_trans [XFER_DEPTH];
  logic [31:0] xfer_wdata [XFER_DEPTH];
  logic [31:0] xfer_rdata [XFER_DEPTH];
  logic xfer_error [XFER_DEPTH];
  int xfer_waits [XFER_DEPTH];
  bit xfer_done [XFER_DEPTH];
  int xfer_count = 0;
  bit ahb_cut = 1'b0;
  bit ahb_running = 1'b0;
  bit ahb_taken = 1'b0;

  function automatic void xfer_set(input int index, input logic write, input logic [11:0] addr, input logic [31:0] data,
                                   input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ);
    xfer_write[index] = write;
    xfer_addr[index] = addr;
    xfer_wdata[index] = data;
    xfer_size[index] = size;
    xfer_trans[index] = trans;
    if (write && addr == REG_CTRL && !data[0] && trans[1]) begin
      ledger_lose("a write of 0 to ingress_enable");
    end
    if (index >= xfer_count) begin
      xfer_count = index + 1;
    end
  endfunction

  function automatic void ahb_drive(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
    end else begin
      ahb_hsel = 1'b1;
      ahb_haddr = xfer_addr[index];
      ahb_htrans = xfer_trans[index];
      ahb_hwrite = xfer_write[index];
      ahb_hsize = xfer_size[index];
    end
  endfunction

  // runs the listed transfers back to back; now = 1 drives the first address phase at once
  task automatic ahb_execute(input bit now = 1'b0);
    int on_bus;
    int in_data;
    bit ready;
    ahb_running = 1'b1;
    ahb_cut = 1'b0;
    ahb_taken = 1'b0;
    for (int index = 0; index < xfer_count; index++) begin
      xfer_done[index] = 1'b0;
      xfer_error[index] = 1'b0;
      xfer_waits[index] = 0;
      xfer_rdata[index] = 'x;
    end
    if (!now) begin
      @(negedge fabric_clk);
    end
    on_bus = 0;
    in_data = -1;
    ahb_drive(on_bus);
    while (!ahb_cut) begin
      @(posedge fabric_strobe);
      if (ahb_cut) begin
        break;
      end
      ready = ahb_hreadyout === 1'b1;
      if (ready) begin
        if (in_data >= 0) begin
          xfer_rdata[in_data] = ahb_hrdata;
          xfer_error[in_data] = ahb_hresp;
          xfer_done[in_data] = 1'b1;
        end
        in_data = on_bus;
        if (in_data >= 0) begin
          ahb_taken = 1'b1;
        end
        on_bus = (on_bus >= 0 && on_bus + 1 < xfer_count) ? on_bus + 1 : -1;
      end else if (in_data >= 0) begin
        xfer_waits[in_data]++;
      end
      @(negedge fabric_clk);
      if (ahb_cut) begin
        break;
      end
      if (ready) begin
        ahb_drive(on_bus);
        if (in_data < 0) begin
          break;
        end
        ahb_hwdata = xfer_wdata[in_data];
      end
    end
    ahb_running = 1'b0;
    note_progress();
  endtask

  bit fabric_known = 1'b0;
  bit fabric_low_at_edge = 1'b0;
  bit error_first = 1'b0;

  always @(negedge fabric_rst_n) begin
    ahb_cut = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    error_first = 1'b0;
  end

  always @(posedge fabric_clk) begin
    fabric_low_at_edge = fabric_rst_n !== 1'b1;
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1 && fabric_low_at_edge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("during fabric reset ahb_hreadyout is %b and ahb_hresp is %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge fabric_strobe) begin
    if (fabric_rst_n !== 1'b1 || !fabric_known) begin
      error_first = 1'b0;
    end else begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail($sformatf("ahb_hreadyout %b or ahb_hresp %b is unknown", ahb_hreadyout, ahb_hresp));
      end
      if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail("ERROR response without its second cycle (ahb_hresp and ahb_hreadyout high)");
      end
      if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle (ahb_hresp high, ahb_hreadyout low)");
      end
      error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end
  end

  // register access

  task automatic ahb_single(input logic write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = WORD,
                            input logic [1:0] trans = NONSEQ, input bit now = 1'b0);
    xfer_count = 0;
    xfer_set(0, write, addr, data, size, trans);
    ahb_execute(now);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    ahb_single(1'b0, addr, '0);
    data = xfer_rdata[0];
    if (xfer_error[0] !== 1'b0) begin
      fail($sformatf("read of 0x%03h: expected OKAY, seen ERROR", addr));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input string what, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_single(1'b0, addr, '0);
    data = xfer_rdata[0];
    if (xfer_error[0] !== 1'b0) begin
      fail($sformatf("%s: read of 0x%03h expected OKAY, seen ERROR", what, addr));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of 0x%03h expected %08h under mask %08h, seen %08h", what, addr, expected, mask, data));
    end
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input string what);
    ahb_single(1'b1, addr, data);
    if (xfer_error[0] !== 1'b0) begin
      fail($sformatf("%s: write of %08h to 0x%03h expected OKAY, seen ERROR", what, data, addr));
    end
  endtask

  task automatic error_check(input logic write, input logic [11:0] addr, input string what, input logic [2:0] size = WORD);
    ahb_single(write, addr, 32'h5a5a_0001, size);
    if (xfer_error[0] !== 1'b1) begin
      fail($sformatf("%s: %s of 0x%03h with size %0d expected ERROR, seen OKAY", what, write ? "write" : "read", addr, size));
    end
  endtask

  task automatic load_basis(input int group);
    if (group >= group_total) begin
      fail($sformatf("basis group %0d is not in the case files", group));
      return;
    end
    for (int index = group_first[group]; index <= group_last[group]; index++) begin
      write_check(REG_BASIS + {basis_data[index][39:32], 2'b00}, basis_data[index][31:0], "basis table load");
      if (basis_data[index][32] && basis_data[index][39:32] < table_values && xfer_error[0] === 1'b0) begin
        if (stretch_first >= 0) begin
          ledger_lose("a basis write in a busy stretch");
        end
        ledger_counted += basis_copy_cycles;
      end
    end
    groups_loaded++;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      read_value(REG_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail("STATUS.busy stayed set");
  endtask

  // CYCLES once every busy stretch is closed
  task automatic cycles_check(input string what);
    logic [31:0] count;
    if (ledger_lost != "") begin
      fail($sformatf("%s: no exact value, the bench lost count after %s", what, ledger_lost));
    end else if (stretch_first >= 0) begin
      fail($sformatf("%s: no exact value, the busy stretch from core cycle %0d is still open", what, stretch_first));
    end else begin
      read_value(REG_CYCLES, count);
      if (count !== 32'(ledger_at(core_cycle))) begin
        fail($sformatf("%s: expected %0d busy cycles, CYCLES reads %0d", what, 32'(ledger_at(core_cycle)), count));
      end else begin
        $display("%s: %0d busy cycles, as expected", what, count);
      end
    end
  endtask

  // CYCLES read while a drain runs, in whichever cycle the read samples it
  task automatic cycles_check_running(input string what);
    longint first;
    longint low;
    longint high;
    logic [31:0] count;
    if (ledger_lost != "" || !(stretch_first >= 0 && stretch_drain)) begin
      fail($sformatf("%s: no exact value outside a drain (%s)", what, ledger_lost));
      return;
    end
    first = core_cycle;
    low = ledger_at(first);
    read_value(REG_CYCLES, count);
    high = ledger_at(core_cycle);
    if (count < 32'(low) || count > 32'(high)) begin
      fail($sformatf("%s: expected %0d to %0d busy cycles for a read between core cycles %0d and %0d, CYCLES reads %0d", what,
                     low, high, first, core_cycle, count));
    end else begin
      $display("%s: %0d busy cycles, within %0d to %0d as expected", what, count, low, high);
    end
  endtask

  // restarts the count from a read once the cluster is idle, after stretches whose end the bench cannot see
  task automatic cycles_mark();
    logic [31:0] count;
    wait_idle();
    read_value(REG_CYCLES, count);
    ledger_restart(count);
  endtask

  task automatic poll_elements(input int target);
    logic [31:0] count;
    for (int tries = 0; tries < 2000; tries++) begin
      read_value(REG_ELEMENTS, count);
      if (count >= target) begin
        return;
      end
    end
    fail($sformatf("ELEMENTS did not reach %0d", target));
  endtask

  // after a core reset every access ends with ERROR until the clear is over
  task automatic poll_ready(input bit now);
    int errors;
    errors = 0;
    forever begin
      ahb_single(1'b0, REG_STATUS, '0, WORD, NONSEQ, now);
      now = 1'b0;
      if (xfer_error[0] === 1'b0) begin
        break;
      end
      errors++;
      if (errors > 400) begin
        fail("STATUS still answers ERROR long after the core reset");
        return;
      end
    end
    if (core_cycle - release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("STATUS answered OKAY %0d core cycles after the core reset ended, before the clear could end", core_cycle - release_cycle));
    end
    if (errors == 0) begin
      fail("an access in the first cycle after the core reset was answered OKAY, expected ERROR until the clear ends");
    end
    if (xfer_rdata[0][2] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h with clearing set in an OKAY response", xfer_rdata[0]));
    end
    $display("core reset released at cycle %0d: STATUS first read OKAY %0d cycles later, after %0d refused reads", release_cycle,
             core_cycle - release_cycle, errors);
  endtask

  // stream control

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
    note_progress();
  endtask

  task automatic send_start(input int count = 1);
    if (source_queued + count > segment_total) begin
      fail($sformatf("segment %0d is not in the case files", source_queued + count - 1));
      count = segment_total - source_queued;
    end
    source_queued += count;
  endtask

  task automatic send_wait();
    while (source_done < source_queued) begin
      @(negedge core_clk);
    end
  endtask

  // waits until the last segment queued has had count beats accepted
  task automatic wait_beats(input int count);
    while (source_next < source_queued || (source_active && segment_beats < count)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic send(input int count = 1);
    send_start(count);
    send_wait();
  endtask

  task automatic wait_drains(input int count);
    while (drains_closed < count) begin
      @(negedge core_clk);
    end
  endtask

  // resets are asserted and released between clock edges

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_half * 0.5);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(core_half * 0.5);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  task automatic start_up();
    // the lanes' banks see core_rst_n two core edges late, so assertions wait for it rather than judge power-up state
    $assertoff;
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (4) begin
          @(posedge core_clk);
        end
        $asserton;
      end
    join_none
    repeat (6) begin
      @(posedge fabric_clk);
    end
    #(fabric_half * 0.4);
    fabric_rst_n = 1'b1;
    core_reset_release(4);
    repeat (3) begin
      @(posedge fabric_clk);
    end
    fabric_known = 1'b1;
    core_known = 1'b1;
    poll_ready(1'b0);
    cycles_check("CYCLES after the clear");
  endtask

  task automatic check_elements();
    read_check(REG_ELEMENTS, elements_done, "ELEMENTS after the last drain");
  endtask

  // watchdog

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_cycle - progress_cycle > WATCHDOG_CYCLES || core_cycle > RUN_LIMIT_CYCLES) begin
        fail($sformatf("watchdog: no progress for %0d core cycles (%0d of %0d segments sent, %0d of %0d drains closed, %0d beats of drain %0d)",
                       core_cycle - progress_cycle, source_done, segment_total, drains_closed, drain_total, drain_beat, drains_closed));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    if (source_next != segment_total) begin
      fail($sformatf("%0d of %0d segments were sent", source_next, segment_total));
    end
    if (drains_closed != drain_total) begin
      fail($sformatf("%0d of %0d drains were closed", drains_closed, drain_total));
    end
    if (groups_loaded != group_total) begin
      fail($sformatf("%0d of %0d basis groups were loaded", groups_loaded, group_total));
    end
    $display("run %s: %0d core cycles, %0d record beats, %0d element records, %0d segments and %0d drains cut by reset, %0d drains checked, %0d value mismatches",
             test_name, core_cycle, stream_beats, element_headers, source_cut, drains_cut, drains_checked, value_failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  `include "kauai_feo_runs.svh"

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("failures=%d", printed_failures));
    if ($value$plusargs("seed=%d", seed)) begin
      source_seed = seed | 1;
      sink_seed = (seed ^ 32'h5bd1_e995) | 1;
    end
    load_cases();
    case (test_name)
      "workload": run_workload();
      "buffers": run_buffers();
      "shared": run_shared();
      "hotspot": run_hotspot();
      "vector": run_vector();
      "load_pace": run_load_pace();
      "flush": run_flush();
      "basis": run_basis();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "core_reset_stall": run_core_reset_stall();
      "fabric_reset": run_fabric_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
