module feo_bridge_tb #(
  parameter int PHASES = 50,
  parameter int GAPS = 4,
  parameter real RESET_SKEW = 0.2
);

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real CORE_CUT_LEAD = 0.111;
  localparam real FABRIC_CUT_LEAD = 0.1;
  localparam real NO_EDGE_START = 0.089;
  localparam real NO_EDGE_LENGTH = 0.3;
  localparam real ONE_EDGE_START = 1.0;
  localparam real ONE_EDGE_LENGTH = 0.8;
  localparam int WAIT_LIMIT = 200;
  localparam int ARRIVALS = 4;
  localparam int SERVED_RUNS = 2 * 2 * ARRIVALS * PHASES;
  localparam int IDLE_CYCLES = 16;
  localparam int READS = 3;
  localparam int READ_WAITS_LOW[READS] = '{4, 14, 13};
  localparam int READ_WAITS_HIGH[READS] = '{5, 15, 14};
  localparam bit READ_PIPELINED[READS] = '{1'b0, 1'b1, 1'b0};
  localparam real RUN_LIMIT = 1000.0 * (2 * PHASES * GAPS + SERVED_RUNS + PHASES);

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4645_4f01;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0001;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0100;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0000;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [2:0] WORD = 3'd2;

  // clocks

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_strobe = 1'b0;
  bit fabric_running = 1'b0;
  bit fabric_stopped = 1'b1;

  // 0.555 ns low and 0.556 ns high keep the period at 1.111 ns on a 1 ps grid
  initial begin
    forever begin
      #0.555;
      core_clk = 1'b1;
      #0.556;
      core_clk = 1'b0;
    end
  end

  // the bench samples the AHB ports at the strobe, 0.25 ns ahead of each fabric edge
  initial begin
    forever begin
      wait (fabric_running);
      fabric_stopped = 1'b0;
      while (fabric_running) begin
        #(FABRIC_PERIOD * 0.4);
        fabric_strobe = 1'b1;
        #(FABRIC_PERIOD * 0.1);
        fabric_clk = 1'b1;
        fabric_strobe = 1'b0;
        #(FABRIC_PERIOD * 0.5);
        fabric_clk = 1'b0;
      end
      fabric_stopped = 1'b1;
    end
  end

  // restart the fabric clock phase / PHASES of its period after a core edge
  task automatic fabric_align(input int phase);
    fabric_running = 1'b0;
    wait (fabric_stopped);
    @(posedge core_clk);
    #(FABRIC_PERIOD * phase / PHASES);
    fabric_running = 1'b1;
  endtask

  // resets

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire core_sync_rst_n;
  wire fabric_sync_rst_n;
  logic core_delayed_rst_n;
  logic fabric_delayed_rst_n;
  wire core_late_rst_n;
  wire fabric_late_rst_n;

  feo_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  feo_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .rst_async_n (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_sync_rst_n)
  );

  // every flop reads the assertion of a synchronized reset RESET_SKEW after
  // the hold gates' enables do. The release is not delayed, as it comes just
  // after a clock edge and a cycle before any flop samples it
  always @(core_sync_rst_n) begin
    core_delayed_rst_n <= #(RESET_SKEW) core_sync_rst_n;
  end

  always @(fabric_sync_rst_n) begin
    fabric_delayed_rst_n <= #(RESET_SKEW) fabric_sync_rst_n;
  end

  assign core_late_rst_n = core_sync_rst_n | core_delayed_rst_n;
  assign fabric_late_rst_n = fabric_sync_rst_n | fabric_delayed_rst_n;

  // the served cases also give the bridge's core side and the register block
  // the assertion at once, each on its own
  logic bridge_late = 1'b1;
  logic regs_late = 1'b1;
  wire bridge_core_rst_n = bridge_late ? core_late_rst_n : core_sync_rst_n;
  wire regs_rst_n = regs_late ? core_late_rst_n : core_sync_rst_n;

  // design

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

  wire start;
  wire start_load;
  wire [11:2] start_address;
  wire start_write;
  wire start_allowed;
  wire done;
  wire done_error;
  wire [31:0] done_rdata;
  wire core_ready_fabric;
  wire access_valid;
  wire [11:2] access_address;
  wire access_write;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;
  wire access_error;
  wire core_ready;

  logic [7:0] lane_clearing = '0;
  logic record_error = 1'b0;
  wire ingress_enable;
  wire cluster_busy;
  wire cfg_basis_valid;
  wire [6:0] cfg_basis_addr;
  wire [63:0] cfg_basis_data;

  assign ahb_hready = ahb_hreadyout;

  feo_ahb u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_late_rst_n),
    .port_rst_n    (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .start         (start),
    .start_load    (start_load),
    .start_address (start_address),
    .start_write   (start_write),
    .start_allowed (start_allowed),
    .done          (done),
    .done_error    (done_error),
    .done_rdata    (done_rdata),
    .core_ready    (core_ready_fabric)
  );

  feo_ahb_bridge u_bridge (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_late_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (bridge_core_rst_n),
    .fabric_rst_n_early (fabric_sync_rst_n),
    .core_rst_n_early   (core_sync_rst_n),
    .scan_en            (scan_en),
    .start              (start),
    .start_load         (start_load),
    .start_address      (start_address),
    .start_write        (start_write),
    .start_wdata        (ahb_hwdata),
    .start_allowed      (start_allowed),
    .done               (done),
    .done_error         (done_error),
    .done_rdata         (done_rdata),
    .core_ready_fabric  (core_ready_fabric),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_ready         (core_ready)
  );

  feo_regs u_regs (
    .clk               (core_clk),
    .rst_n             (regs_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .lane_busy         (8'd0),
    .lane_clearing     (lane_clearing),
    .lane_element_done (8'd0),
    .xbar_busy         (1'b0),
    .record_active     (1'b0),
    .draining          (1'b0),
    .record_error      (record_error),
    .ingress_enable    (ingress_enable),
    .core_ready        (core_ready),
    .cluster_busy      (cluster_busy),
    .cfg_basis_valid   (cfg_basis_valid),
    .cfg_basis_addr    (cfg_basis_addr),
    .cfg_basis_data    (cfg_basis_data)
  );

  // verdicts

  int cases = 0;
  int failures = 0;

  function automatic string response(input logic error, input logic [31:0] data, input bit timed_out);
    if (timed_out) begin
      return "no response";
    end
    return error ? "ERROR" : $sformatf("OKAY %08h", data);
  endfunction

  task automatic report(input string label, input int phase, input int gap, input string outcome, input string fault);
    cases++;
    if (fault.len() > 0) begin
      failures++;
    end
    $display("feo_bridge_tb: %s phase %0d gap %0d at +%0.3f ns: %s: %s", label, phase, gap,
             FABRIC_PERIOD * phase / PHASES, outcome, fault.len() > 0 ? {"FAIL, ", fault} : "pass");
  endtask

  // AHB-Lite master, one transfer at a time

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic error, output logic [31:0] rdata, output bit timed_out);
    int waits;

    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = WORD;
    waits = 0;
    @(posedge fabric_strobe);
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_strobe);
    end

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(posedge fabric_strobe);
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_strobe);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    timed_out = waits >= WAIT_LIMIT;
  endtask

  // a setup access that must end OKAY, with the given data for a read
  task automatic setup(input string label, input int phase, input int gap, input string name, input logic write,
                       input logic [11:0] address, input logic [31:0] data, output bit fine);
    logic error;
    logic [31:0] rdata;
    bit timed_out;

    transfer(write, address, data, error, rdata, timed_out);
    fine = !timed_out && error === 1'b0 && (write || rdata === data);
    if (!fine) begin
      report(label, phase, gap, {name, " ", response(error, rdata, timed_out)}, "setup access");
    end
  endtask

  task automatic wait_core_ready_fabric(output bit fine);
    int waits;

    waits = 0;
    @(posedge fabric_strobe);
    while (core_ready_fabric !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_strobe);
    end
    fine = core_ready_fabric === 1'b1;
  endtask

  // the cut access waits for start_allowed and then gap idle fabric cycles.
  // Started at once it would follow the acknowledge of the access before by a
  // fixed count of cycles, and its start edge would keep one of the four
  // phases that fabric edges take against core edges
  task automatic wait_gap(input int gap);
    int waits;

    waits = 0;
    @(posedge fabric_strobe);
    while (start_allowed !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_strobe);
    end
    repeat (gap) begin
      @(posedge fabric_strobe);
    end
  endtask

  // lanes' clear once the synchronized core reset has ended
  task automatic lane_clear();
    repeat (3) begin
      @(negedge core_clk);
    end
    lane_clearing = 8'hff;
    repeat (2) begin
      @(negedge core_clk);
    end
    lane_clearing = 8'h00;
  endtask

  // both domains from reset, then the lanes' clear
  task automatic start_up(input int phase, output bit fine);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    lane_clearing = '0;
    record_error = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    fabric_align(phase);

    repeat (4) begin
      @(posedge fabric_clk);
    end
    #(FABRIC_PERIOD * 0.2);
    fabric_rst_n = 1'b1;
    repeat (4) begin
      @(posedge core_clk);
    end
    #(CORE_PERIOD * 0.25);
    core_rst_n = 1'b1;
    lane_clear();
    wait_core_ready_fabric(fine);
  endtask

  // core case: a CTRL read whose access cycle is cut by core_rst_n
  task automatic core_case(input int phase, input int gap);
    logic error;
    logic [31:0] rdata;
    bit timed_out;
    bit fine;
    bit cut_on_access;
    string outcome;
    string fault;

    start_up(phase, fine);
    if (!fine) begin
      report("core", phase, gap, "core_ready_fabric low", "no start-up");
      return;
    end
    setup("core", phase, gap, "ID read", 1'b0, REG_ID, ID_VALUE, fine);
    if (!fine) begin
      return;
    end

    wait_gap(gap);
    fork
      transfer(1'b0, REG_CTRL, 32'd0, error, rdata, timed_out);
      begin
        @(posedge access_valid);
        #(CORE_PERIOD - CORE_CUT_LEAD);
        cut_on_access = access_valid === 1'b1;
        core_rst_n = 1'b0;
      end
    join

    outcome = response(error, rdata, timed_out);
    if (!cut_on_access) begin
      fault = "the reset missed the access cycle";
    end else if (timed_out) begin
      fault = "the read never ended";
    end else if (error === 1'b1 || rdata === CTRL_VALUE) begin
      fault = "";
    end else if (rdata === ID_VALUE) begin
      fault = "the held read data of the ID read before";
    end else begin
      fault = "neither ERROR nor CTRL's value";
    end
    report("core", phase, gap, outcome, fault);
  endtask

  // fabric case: a CTRL write whose start edge is cut by fabric_rst_n, with record_error set
  task automatic fabric_case(input int phase, input int gap);
    logic error;
    logic [31:0] rdata;
    bit timed_out;
    logic status_error;
    logic [31:0] status;
    bit status_timed_out;
    logic ctrl_error;
    logic [31:0] ctrl;
    bit ctrl_timed_out;
    bit fine;
    bit cut_on_start;
    string outcome;
    string fault;

    start_up(phase, fine);
    if (!fine) begin
      report("fabric", phase, gap, "core_ready_fabric low", "no start-up");
      return;
    end
    setup("fabric", phase, gap, "STATUS write", 1'b1, REG_STATUS, STATUS_CLEAR, fine);
    if (!fine) begin
      return;
    end

    @(negedge core_clk);
    record_error = 1'b1;
    @(negedge core_clk);
    record_error = 1'b0;

    wait_gap(gap);
    fork
      transfer(1'b1, REG_CTRL, 32'd0, error, rdata, timed_out);
      begin
        @(posedge start_load);
        #(FABRIC_PERIOD - FABRIC_CUT_LEAD);
        cut_on_start = start_load === 1'b1;
        fabric_rst_n = 1'b0;
      end
    join

    repeat (4) begin
      @(posedge fabric_clk);
    end
    #(FABRIC_PERIOD * 0.2);
    fabric_rst_n = 1'b1;
    wait_core_ready_fabric(fine);
    transfer(1'b0, REG_STATUS, 32'd0, status_error, status, status_timed_out);
    transfer(1'b0, REG_CTRL, 32'd0, ctrl_error, ctrl, ctrl_timed_out);

    outcome = $sformatf("STATUS %s, CTRL %s", response(status_error, status, status_timed_out),
                        response(ctrl_error, ctrl, ctrl_timed_out));
    if (!cut_on_start) begin
      fault = "the reset missed the start edge";
    end else if (!fine) begin
      fault = "core_ready_fabric stayed low after the fabric reset";
    end else if (status_timed_out || status_error !== 1'b0) begin
      fault = "the STATUS read did not end OKAY";
    end else if (status[8] !== 1'b1) begin
      fault = "record_error reads 0";
    end else if (ctrl_timed_out || ctrl_error !== 1'b0 || (ctrl !== 32'd0 && ctrl !== CTRL_VALUE)) begin
      fault = "CTRL holds neither the cut write's value nor its own";
    end else begin
      fault = "";
    end
    report("fabric", phase, gap, outcome, fault);
  endtask

  // served cases: a STATUS read that the core side has served, then a core
  // reset pulse in the first or the second core cycle after the serve, with
  // no core edge in it or one. The one-edge pulse falls 111 ps ahead of its
  // edge, so a block with the late assertion sees it only at the next edge.
  // An arrival names the bridge's core side, then the register block, with e
  // for the assertion at once and l for late
  bit watching = 1'b0;
  int serves;
  logic [31:0] served_rdata;
  logic served_error;
  bit held_taken;
  logic [31:0] seen_rdata;
  logic seen_error;
  int rdata_changes;
  int error_changes;
  logic [31:0] changed_rdata;
  logic changed_error;
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (watching && access_valid !== 1'b0) begin
      serves++;
      if (serves == 1) begin
        served_rdata = access_rdata;
        served_error = access_error;
      end
    end
  end

  // the held response only changes at a core edge, so it is read between edges
  always @(negedge core_clk) begin
    if (watching && serves > 0) begin
      if (held_taken && u_bridge.held_rdata !== seen_rdata) begin
        if (rdata_changes == 0) begin
          changed_rdata = u_bridge.held_rdata;
        end
        rdata_changes++;
      end
      if (held_taken && u_bridge.held_error !== seen_error) begin
        if (error_changes == 0) begin
          changed_error = u_bridge.held_error;
        end
        error_changes++;
      end
      held_taken = 1'b1;
      seen_rdata = u_bridge.held_rdata;
      seen_error = u_bridge.held_error;
    end
  end

  function automatic string arrival_text(input int arrival);
    return {arrival[1] ? "e" : "l", arrival[0] ? "e" : "l"};
  endfunction

  task automatic report_served(input string label, input int phase, input int cycle, input int arrival,
                               input string outcome, input string fault);
    cases++;
    if (fault.len() > 0) begin
      failures++;
    end
    $display("feo_bridge_tb: %s phase %0d cycle %0d arrival %s at +%0.3f ns: %s: %s", label, phase, cycle,
             arrival_text(arrival), FABRIC_PERIOD * phase / PHASES, outcome,
             fault.len() > 0 ? {"FAIL, ", fault} : "pass");
  endtask

  // the clear has ended once core_ready is back in both domains and a start is allowed
  task automatic wait_clear(output bit fine);
    int waits;

    waits = 0;
    while (core_ready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge core_clk);
    end
    @(posedge fabric_strobe);
    while ((core_ready_fabric !== 1'b1 || start_allowed !== 1'b1) && waits < 2 * WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_strobe);
    end
    fine = core_ready === 1'b1 && core_ready_fabric === 1'b1 && start_allowed === 1'b1;
  endtask

  function automatic string add_fault(input string faults, input string fault);
    return faults.len() > 0 ? {faults, ", ", fault} : fault;
  endfunction

  task automatic served_case(input string kind, input int phase, input int cycle, input int arrival);
    string label;
    real pulse_start;
    real pulse_length;
    int edges;
    int waits;
    bit seen;
    bit request_high;
    logic error;
    logic [31:0] rdata;
    bit timed_out;
    logic next_error;
    logic [31:0] next_rdata;
    bit next_timed_out;
    bit fine;
    string outcome;
    string fault;

    label = {"served-", kind};
    pulse_start = kind == "no-edge" ? NO_EDGE_START : ONE_EDGE_START;
    pulse_length = kind == "no-edge" ? NO_EDGE_LENGTH : ONE_EDGE_LENGTH;
    bridge_late = !arrival[1];
    regs_late = !arrival[0];
    start_up(phase, fine);
    if (!fine) begin
      report_served(label, phase, cycle, arrival, "core_ready_fabric low", "no start-up");
      return;
    end
    transfer(1'b0, REG_ID, 32'd0, error, rdata, timed_out);
    if (timed_out || error !== 1'b0 || rdata !== ID_VALUE) begin
      report_served(label, phase, cycle, arrival, {"ID read ", response(error, rdata, timed_out)}, "setup access");
      return;
    end

    // the read and the pulse
    wait_gap(0);
    serves = 0;
    held_taken = 1'b0;
    rdata_changes = 0;
    error_changes = 0;
    seen = 1'b0;
    request_high = 1'b0;
    edges = -1;
    watching = 1'b1;
    fork
      transfer(1'b0, REG_STATUS, 32'd0, error, rdata, timed_out);
      begin
        waits = 0;
        while (access_valid !== 1'b1 && waits < WAIT_LIMIT) begin
          @(access_valid or posedge core_clk);
          if (access_valid !== 1'b1) begin
            waits++;
          end
        end
        if (access_valid === 1'b1) begin
          seen = 1'b1;
          repeat (cycle) begin
            @(posedge core_clk);
          end
          #(pulse_start);
          request_high = u_bridge.request === 1'b1;
          edges = core_edges;
          core_rst_n = 1'b0;
          #(pulse_length);
          core_rst_n = 1'b1;
          edges = core_edges - edges;
          lane_clear();
        end
      end
    join

    // the next access ends the watch at its start edge
    next_timed_out = 1'b0;
    fine = 1'b0;
    if (!timed_out) begin
      wait_clear(fine);
    end
    if (fine) begin
      fork
        transfer(1'b0, REG_ID, 32'd0, next_error, next_rdata, next_timed_out);
        begin
          waits = 0;
          @(posedge fabric_clk);
          while (start_load !== 1'b1 && waits < WAIT_LIMIT) begin
            waits++;
            @(posedge fabric_clk);
          end
          watching = 1'b0;
        end
      join
    end
    watching = 1'b0;

    outcome = $sformatf("%s, %0d serves", response(error, rdata, timed_out), serves);
    if (serves == 1) begin
      outcome = {response(error, rdata, timed_out), ", 1 serve"};
    end
    fault = "";
    if (!seen) begin
      fault = "access_valid never rose";
    end else if (edges != (kind == "no-edge" ? 0 : 1)) begin
      fault = $sformatf("the pulse held %0d core edges", edges);
    end else if (!request_high) begin
      fault = "request was low at the reset";
    end else if (served_error !== 1'b0 || served_rdata !== STATUS_IDLE) begin
      fault = {"STATUS at the serve read ", response(served_error, served_rdata, 1'b0)};
    end
    if (fault.len() > 0) begin
      report_served(label, phase, cycle, arrival, outcome, fault);
      return;
    end

    if (timed_out) begin
      fault = add_fault(fault, "the read never ended");
    end
    if (serves == 2) begin
      fault = add_fault(fault, "served twice");
    end else if (serves != 1) begin
      fault = add_fault(fault, $sformatf("served %0d times", serves));
    end
    if (rdata_changes > 0) begin
      fault = add_fault(fault, $sformatf("held_rdata changed to %08h", changed_rdata));
    end
    if (error_changes > 0) begin
      fault = add_fault(fault, $sformatf("held_error changed to %b", changed_error));
    end
    if (!timed_out && error !== 1'b1 && (error !== 1'b0 || rdata !== served_rdata)) begin
      fault = add_fault(fault, $sformatf("%s in place of OKAY %08h or ERROR", response(error, rdata, 1'b0), served_rdata));
    end
    if (!timed_out && !fine) begin
      fault = add_fault(fault, "no clear after the reset");
    end
    if (fine && (next_timed_out || next_error !== 1'b0 || next_rdata !== ID_VALUE)) begin
      fault = add_fault(fault, {"the next ID read ended ", response(next_error, next_rdata, next_timed_out)});
    end
    report_served(label, phase, cycle, arrival, outcome, fault);
  endtask

  // wait-state case
  // a wait state is a data-phase cycle with hreadyout low, so the cycle that
  // completes the transfer is not counted

  // bus monitor
  int fabric_edges = 0;
  bit data_open = 1'b0;
  int completed_edge = 0;
  int address_spacing = 0;

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (ahb_hready === 1'b1) begin
      if (data_open) begin
        completed_edge = fabric_edges;
      end
      data_open = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      if (data_open) begin
        address_spacing = fabric_edges - completed_edge;
      end
    end
  end

  // the master returns at the falling edge of the last data cycle, ahead of
  // the completing edge, so that a pipelined transfer after it drives its
  // address phase in that cycle. hwdata changes half a cycle after the
  // address phase is taken, which holds the data of the transfer before up
  // to its completing edge
  task automatic timed_transfer(input bit pipelined, input logic write, input logic [11:0] address,
                                input logic [31:0] wdata, output int waits, output int spacing, output bit taken,
                                output logic error, output logic [31:0] rdata, output bit timed_out);
    if (!pipelined) begin
      @(negedge fabric_clk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = WORD;
    @(posedge fabric_strobe);
    taken = ahb_hreadyout === 1'b1;

    @(negedge fabric_clk);
    spacing = address_spacing;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(negedge fabric_clk);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    timed_out = waits >= WAIT_LIMIT;
  endtask

  function automatic string check_read(input string name, input int waits, input int low, input int high,
                                       input bit taken, input logic error, input logic [31:0] rdata,
                                       input bit timed_out);
    string fault;

    fault = "";
    if (!taken) begin
      fault = add_fault(fault, {name, " address phase extended"});
    end
    if (timed_out || error !== 1'b0 || rdata !== ID_VALUE) begin
      fault = add_fault(fault, {name, " read not OKAY with ID"});
    end
    if (waits < low || waits > high) begin
      fault = add_fault(fault, $sformatf("%s read outside %0d to %0d wait states", name, low, high));
    end
    return fault;
  endfunction

  task automatic report_waits(input int phase, input string outcome, input string fault);
    cases++;
    if (fault.len() > 0) begin
      failures++;
    end
    $display("feo_bridge_tb: wait-states phase %0d at +%0.3f ns: %s: %s", phase, FABRIC_PERIOD * phase / PHASES,
             outcome, fault.len() > 0 ? {"FAIL, ", fault} : "pass");
  endtask

  // ID reads from idle, pipelined after the one before, and with one IDLE
  // transfer after the one before, whose address phase is then taken one
  // fabric edge after the completing edge
  task automatic wait_case(input int phase);
    string names[READS];
    int waits[READS];
    int spacing[READS];
    bit taken[READS];
    logic error[READS];
    logic [31:0] rdata[READS];
    bit timed_out[READS];
    bit fine;
    string outcome;
    string fault;

    names = '{"idle", "back-to-back", "one idle cycle apart"};
    start_up(phase, fine);
    if (!fine) begin
      report_waits(phase, "core_ready_fabric low", "no start-up");
      return;
    end
    wait_gap(IDLE_CYCLES);
    if (start_allowed !== 1'b1) begin
      report_waits(phase, "start_allowed low", "bridge not idle");
      return;
    end

    for (int read = 0; read < READS; read++) begin
      timed_transfer(READ_PIPELINED[read], 1'b0, REG_ID, 32'd0, waits[read], spacing[read],
                     taken[read], error[read], rdata[read], timed_out[read]);
    end
    @(posedge fabric_clk);

    outcome = "";
    fault = "";
    for (int read = 0; read < READS; read++) begin
      string read_fault;

      outcome = {outcome, read > 0 ? ", " : "", $sformatf("%s %0d %s", names[read], waits[read],
                                                          response(error[read], rdata[read], timed_out[read]))};
      read_fault = check_read(names[read], waits[read], READ_WAITS_LOW[read], READ_WAITS_HIGH[read], taken[read],
                              error[read], rdata[read], timed_out[read]);
      if (read_fault.len() > 0) begin
        fault = add_fault(fault, read_fault);
      end
      if (read > 0 && spacing[read] != (READ_PIPELINED[read] ? 0 : 1)) begin
        fault = add_fault(fault, $sformatf("%s address phase taken at the completing edge + %0d", names[read],
                                           spacing[read]));
      end
    end
    report_waits(phase, outcome, fault);
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("feo_bridge_tb: FAIL, the run reached its limit of %0.0f ns after %0d cases", RUN_LIMIT, cases);
    $fatal(1, "feo_bridge_tb: time limit");
  end

  initial begin
    for (int gap = 0; gap < GAPS; gap++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        core_case(phase, gap);
      end
    end
    for (int gap = 0; gap < GAPS; gap++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        fabric_case(phase, gap);
      end
    end
    for (int edges = 0; edges < 2; edges++) begin
      for (int cycle = 1; cycle <= 2; cycle++) begin
        for (int arrival = 0; arrival < ARRIVALS; arrival++) begin
          for (int phase = 0; phase < PHASES; phase++) begin
            served_case(edges == 0 ? "no-edge" : "one-edge", phase, cycle, arrival);
          end
        end
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      wait_case(phase);
    end
    if (failures > 0) begin
      $display("feo_bridge_tb: FAIL, %0d of %0d cases", failures, cases);
      $fatal(1, "feo_bridge_tb: %0d of %0d cases failed", failures, cases);
    end
    $display("feo_bridge_tb: PASS, %0d cases", cases);
    $finish;
  end

endmodule
