module feo_regs_tb #(
  parameter int PHASES = 50,
  parameter int GAPS = 4,
  parameter int RANDOM_MASKS = 16,
  parameter int REFUSED_PHASES = 5,
  parameter int COMBINATION_SITES = 8,
  parameter real RESET_SKEW = 0.2
);

  `include "regs_sites.svh"
  `include "bridge_sites.svh"

  localparam int SITES = REGS_SITES + BRIDGE_SITES;
  localparam int MASKS = 1 + 2 * SITES + RANDOM_MASKS;
  localparam bit COMBINATIONS = SITES <= COMBINATION_SITES;
  localparam int REFUSED_MASKS = COMBINATIONS ? 2 ** SITES : MASKS;
  localparam int REFUSED_STEP = PHASES > REFUSED_PHASES ? PHASES / REFUSED_PHASES : 1;
  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real CORE_CUT_AHEAD = 0.111;
  localparam int RESET_CYCLES = 6;
  localparam int CLEAR_START = 2;
  localparam int CLEAR_END = 6;
  localparam int WAIT_LIMIT = 200;
  localparam int REFUSED_IDLE = 400;
  localparam real RUN_LIMIT = 3000.0 * (PHASES * GAPS * MASKS + 2 * REFUSED_PHASES * REFUSED_MASKS);
  localparam logic [31:0] MASK_SEED = 32'h2545_f491;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [2:0] WORD = 3'd2;

  // basis values: index 8 and 9 make table word 4
  localparam logic [11:0] BASIS_0 = 12'h400;
  localparam logic [11:0] BASIS_1 = 12'h404;
  localparam logic [11:0] BASIS_8 = 12'h420;
  localparam logic [11:0] BASIS_9 = 12'h424;
  localparam logic [6:0] CUT_WORD = 7'd4;
  localparam logic [31:0] STAGED = 32'haaaa_aaaa;
  localparam logic [31:0] CUT_HIGH = 32'hbbbb_bbbb;
  localparam logic [31:0] CUT_LOW = 32'hcccc_cccc;
  localparam logic [31:0] NEXT_HIGH = 32'hdddd_dddd;
  localparam logic [11:0] SETUP_ADDRESS [5] = '{BASIS_0, BASIS_1, BASIS_8, BASIS_9, BASIS_8};
  localparam logic [31:0] SETUP_DATA [5] = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444, STAGED};
  localparam logic [31:0] KEPT_LOW = 32'h3333_3333;
  localparam logic [31:0] KEPT_HIGH = 32'h4444_4444;
  localparam logic [31:0] REFUSED_HIGH = 32'hcccc_cccc;
  localparam logic [31:0] REFUSED_LOW = 32'hdddd_dddd;
  localparam logic [31:0] LATER_HIGH = 32'h5555_5555;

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
  wire core_late_rst_n;
  logic [SITES-1:0] late_mask = '0;
  wire [SITES-1:0] site_rst_n;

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

  // a late site reads the assertion RESET_SKEW after an early one. The release
  // is not delayed, as it comes just after a clock edge and a cycle before any
  // flop samples it
  always @(core_sync_rst_n) begin
    core_delayed_rst_n <= #(RESET_SKEW) core_sync_rst_n;
  end

  assign core_late_rst_n = core_sync_rst_n | core_delayed_rst_n;
  assign site_rst_n = (late_mask & {SITES{core_late_rst_n}}) | (~late_mask & {SITES{core_sync_rst_n}});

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

  logic [7:0] lane_busy = 8'h00;
  logic [7:0] lane_clearing;
  wire ingress_enable;
  wire cluster_busy;
  wire cfg_basis_valid;
  wire [6:0] cfg_basis_addr;
  wire [63:0] cfg_basis_data;

  assign ahb_hready = ahb_hreadyout;

  feo_ahb u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_sync_rst_n),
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
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_sync_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_sync_rst_n),
    .core_rst_n_site   (site_rst_n[SITES-1:REGS_SITES]),
    .scan_en           (scan_en),
    .start             (start),
    .start_load        (start_load),
    .start_address     (start_address),
    .start_write       (start_write),
    .start_wdata       (ahb_hwdata),
    .start_allowed     (start_allowed),
    .done              (done),
    .done_error        (done_error),
    .done_rdata        (done_rdata),
    .core_ready_fabric (core_ready_fabric),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .core_ready        (core_ready)
  );

  feo_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .rst_n_site        (site_rst_n[REGS_SITES-1:0]),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .lane_busy         (lane_busy),
    .lane_clearing     (lane_clearing),
    .lane_element_done (8'd0),
    .xbar_busy         (1'b0),
    .record_active     (1'b0),
    .draining          (1'b0),
    .record_error      (1'b0),
    .ingress_enable    (ingress_enable),
    .core_ready        (core_ready),
    .cluster_busy      (cluster_busy),
    .cfg_basis_valid   (cfg_basis_valid),
    .cfg_basis_addr    (cfg_basis_addr),
    .cfg_basis_data    (cfg_basis_data)
  );

  // lanes' clear after the core reset's release
  int release_age = 0;

  always @(posedge core_clk) begin
    if (core_sync_rst_n !== 1'b1) begin
      release_age <= 0;
    end else if (release_age < CLEAR_END) begin
      release_age <= release_age + 1;
    end
  end

  assign lane_clearing = (release_age >= CLEAR_START && release_age < CLEAR_END) ? 8'hff : 8'h00;

  // lanes' busy, cleared by a reset that reaches the lanes a cycle after the
  // register block, as lane_rst_n does in the cluster. It falls at the second
  // edge of a reset at the soonest, so its own site time cannot change what
  // lane_busy_q holds between the first two edges
  logic lane_rst_n = 1'b0;
  logic lanes_loaded = 1'b0;

  always @(posedge core_clk) begin
    lane_rst_n <= core_sync_rst_n;
    if (lane_rst_n !== 1'b1) begin
      lane_busy <= 8'h00;
    end else if (lanes_loaded) begin
      lane_busy <= 8'hff;
    end
  end

  // table word writes as the lanes take them, read ahead of each core edge's update
  bit watching = 1'b0;
  logic pulse_valid [$];
  logic [6:0] pulse_word [$];
  logic [63:0] pulse_data [$];

  always @(posedge core_clk) begin
    if (watching && cfg_basis_valid !== 1'b0) begin
      pulse_valid.push_back(cfg_basis_valid);
      pulse_word.push_back(cfg_basis_addr);
      pulse_data.push_back(cfg_basis_data);
    end
  end

  task automatic watch_start();
    pulse_valid.delete();
    pulse_word.delete();
    pulse_data.delete();
    watching = 1'b1;
  endtask

  // masks

  logic [31:0] mask_state = MASK_SEED;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // mask number: all early, each site alone late, each site alone early, then random
  task automatic pick_mask(input int number, output logic [SITES-1:0] mask, output string label);
    if (number == 0) begin
      mask = '0;
      label = "all early";
    end else if (number <= SITES) begin
      mask = '0;
      mask[number - 1] = 1'b1;
      label = $sformatf("late %0d", number - 1);
    end else if (number <= 2 * SITES) begin
      mask = '1;
      mask[number - 1 - SITES] = 1'b0;
      label = $sformatf("early %0d", number - 1 - SITES);
    end else begin
      for (int site = 0; site < SITES; site++) begin
        mask_state = xorshift(mask_state);
        mask[site] = mask_state[31];
      end
      label = $sformatf("random %0d", number - 1 - 2 * SITES);
    end
  endtask

  // sites from 0 on, regs then bridge
  function automatic string mask_text(input logic [SITES-1:0] mask);
    string text = "";
    for (int site = 0; site < SITES; site++) begin
      if (site == REGS_SITES) begin
        text = {text, "/"};
      end
      text = {text, mask[site] ? "l" : "e"};
    end
    return text;
  endfunction

  // verdicts

  int cases = 0;
  int failures = 0;

  function automatic string response(input logic error, input bit timed_out);
    if (timed_out) begin
      return "no response";
    end
    return error === 1'b0 ? "OKAY" : (error === 1'b1 ? "ERROR" : "unknown response");
  endfunction

  task automatic report(input string label, input int phase, input int gap, input string mask, input string outcome,
                        input string fault);
    cases++;
    if (fault.len() > 0) begin
      failures++;
    end
    $display("feo_regs_tb: %s phase %0d gap %0d at +%0.3f ns mask %s: %s: %s", label, phase, gap,
             FABRIC_PERIOD * phase / PHASES, mask, outcome, fault.len() > 0 ? {"FAIL, ", fault} : "pass");
  endtask

  // AHB-Lite master, one transfer at a time

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic error, output bit timed_out);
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
    timed_out = waits >= WAIT_LIMIT;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, output string fault);
    logic error;
    bit timed_out;

    transfer(1'b1, address, data, error, timed_out);
    fault = "";
    if (timed_out || error !== 1'b0) begin
      fault = $sformatf("the write of %08h to %03h ended %s", data, address, response(error, timed_out));
    end
  endtask

  // the clear has ended once core_ready is back in both domains and the slave may start an access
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

  task automatic start_up(input int phase, output bit fine);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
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
    wait_clear(fine);
  endtask

  // The cut write waits for start_allowed and then gap idle fabric cycles.
  // Nine core periods all but match four fabric periods, so a write started at
  // once keeps the same start edge against the core clock at every phase, and
  // the acknowledge never reaches the fabric side ahead of the reset.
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

  // a basis write whose access cycle is cut: core_rst_n falls CORE_CUT_AHEAD
  // ahead of the core edge that ends the cycle with access_valid high
  task automatic cut_write(input int gap, input logic [11:0] address, input logic [31:0] data, output logic error,
                           output bit timed_out, output bit cut_on_access, output bit cleared);
    int waits;

    cut_on_access = 1'b0;
    wait_gap(gap);
    fork
      transfer(1'b1, address, data, error, timed_out);
      begin
        waits = 0;
        while (access_valid !== 1'b1 && waits < WAIT_LIMIT) begin
          @(access_valid or posedge core_clk);
          if (access_valid !== 1'b1) begin
            waits++;
          end
        end
        if (access_valid === 1'b1) begin
          #(CORE_PERIOD - CORE_CUT_AHEAD);
          cut_on_access = access_valid === 1'b1;
          core_rst_n = 1'b0;
          repeat (RESET_CYCLES) begin
            @(posedge core_clk);
          end
          #(CORE_PERIOD * 0.25);
          core_rst_n = 1'b1;
        end
      end
    join
    wait_clear(cleared);
  endtask

  function automatic string pulse_count(input int count);
    if (count == 0) begin
      return "no pulse";
    end
    return count == 1 ? "1 pulse" : $sformatf("%0d pulses", count);
  endfunction

  function automatic string pulse_text(input int index);
    if (pulse_valid[index] !== 1'b1) begin
      return "cfg_basis_valid unknown";
    end
    return $sformatf("pulse to word %0d with %016h", pulse_word[index], pulse_data[index]);
  endfunction

  // odd case: the write of index 9 that completes word 4 is cut. The run goes on
  // to the even case when the bench itself could follow the cut
  task automatic odd_case(input int phase, input int gap, input string mask, output bit fine);
    logic error;
    bit timed_out;
    bit cut_on_access;
    bit cleared;
    string outcome;
    string fault;

    watch_start();
    cut_write(gap, BASIS_9, CUT_HIGH, error, timed_out, cut_on_access, cleared);
    watching = 1'b0;

    outcome = {response(error, timed_out), ", ", pulse_count(pulse_valid.size())};
    fault = "";
    if (!cut_on_access) begin
      fault = "the reset missed the access cycle";
    end else if (timed_out) begin
      fault = "the write never ended";
    end
    for (int index = 0; index < pulse_valid.size() && fault.len() == 0; index++) begin
      if (pulse_valid[index] !== 1'b1 || pulse_word[index] !== CUT_WORD || pulse_data[index] !== {CUT_HIGH, STAGED}) begin
        fault = pulse_text(index);
      end
    end
    if (fault.len() == 0) begin
      if (pulse_valid.size() > 1) begin
        fault = pulse_count(pulse_valid.size());
      end else if (error === 1'b0 && pulse_valid.size() == 0) begin
        fault = "OKAY without a pulse";
      end else if (error !== 1'b0 && error !== 1'b1) begin
        fault = "the response is unknown";
      end else if (!cleared) begin
        fault = "no clear after the reset";
      end
    end
    report("odd", phase, gap, mask, outcome, fault);
    fine = cut_on_access && !timed_out && cleared;
  endtask

  // even case: the write of index 8 is cut, and the write of index 9 after it completes word 4
  task automatic even_case(input int phase, input int gap, input string mask);
    logic error;
    bit timed_out;
    bit cut_on_access;
    bit cleared;
    int cut_pulses;
    logic [31:0] low;
    string outcome;
    string fault;

    watch_start();
    cut_write(gap, BASIS_8, CUT_LOW, error, timed_out, cut_on_access, cleared);
    cut_pulses = pulse_valid.size();

    fault = "";
    if (!cut_on_access) begin
      fault = "the reset missed the access cycle";
    end else if (timed_out) begin
      fault = "the write never ended";
    end else if (error !== 1'b0 && error !== 1'b1) begin
      fault = "the response is unknown";
    end else if (cut_pulses > 0) begin
      fault = {"the cut even write gave a ", pulse_text(0)};
    end else if (!cleared) begin
      fault = "no clear after the reset";
    end
    if (fault.len() > 0) begin
      watching = 1'b0;
      report("even", phase, gap, mask, {response(error, timed_out), ", ", pulse_count(cut_pulses)}, fault);
      return;
    end

    write_okay(BASIS_9, NEXT_HIGH, fault);
    repeat (2) begin
      @(posedge core_clk);
    end
    watching = 1'b0;

    low = pulse_valid.size() == 1 ? pulse_data[0][31:0] : 'x;
    outcome = $sformatf("%s, low half %08h", response(error, timed_out), low);
    if (fault.len() > 0) begin
      outcome = {outcome, ", write of index 9 refused"};
    end else if (pulse_valid.size() != 1) begin
      fault = {pulse_count(pulse_valid.size()), " from the write of index 9"};
    end else if (pulse_valid[0] !== 1'b1 || pulse_word[0] !== CUT_WORD || pulse_data[0][63:32] !== NEXT_HIGH) begin
      fault = pulse_text(0);
    end else if (low === 32'd0) begin
      fault = "cleared low half";
    end else if (low !== CUT_LOW && (error === 1'b0 || low !== STAGED)) begin
      fault = $sformatf("low half %08h after %s", low, response(error, timed_out));
    end
    report("even", phase, gap, mask, outcome, fault);
  endtask

  // refused cases: a basis write refused while busy stays the bridge's held
  // access, and a core reset with no access in flight cuts the busy cluster
  // long after. The reset must neither serve the held write again nor change
  // the staging register, which a later odd write alone shows
  task automatic refused_case(input string label, input int phase, input logic [SITES-1:0] mask, input string text);
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    bit timed_out;
    bit fine;
    bit quiet;
    bit cleared;
    int refused_pulses;
    logic [31:0] low;
    string outcome;
    string fault;
    string later_fault;

    address = label == "refused-odd" ? BASIS_9 : BASIS_8;
    data = label == "refused-odd" ? REFUSED_HIGH : REFUSED_LOW;
    late_mask = mask;
    start_up(phase, fine);
    if (!fine) begin
      report(label, phase, 0, text, "no start-up", "core_ready or start_allowed stayed low");
      return;
    end

    // table setup, then word 4 with the cluster idle
    fault = "";
    foreach (SETUP_ADDRESS[index]) begin
      if (fault.len() == 0) begin
        write_okay(SETUP_ADDRESS[index], SETUP_DATA[index], fault);
      end
    end
    if (fault.len() == 0) begin
      write_okay(BASIS_8, KEPT_LOW, fault);
    end
    if (fault.len() == 0) begin
      write_okay(BASIS_9, KEPT_HIGH, fault);
    end
    if (fault.len() > 0) begin
      report(label, phase, 0, text, "setup", fault);
      return;
    end

    // busy lanes
    @(negedge core_clk);
    lanes_loaded = 1'b1;
    @(negedge core_clk);
    lanes_loaded = 1'b0;
    repeat (2) begin
      @(posedge core_clk);
    end

    watch_start();
    transfer(1'b1, address, data, error, timed_out);
    repeat (REFUSED_IDLE) begin
      @(posedge core_clk);
    end

    // core_rst_n falls CORE_CUT_AHEAD ahead of a core edge
    #(CORE_PERIOD - CORE_CUT_AHEAD);
    quiet = core_ready === 1'b1 && cluster_busy === 1'b1 && access_valid === 1'b0 && start_allowed === 1'b1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(CORE_PERIOD * 0.25);
    core_rst_n = 1'b1;
    wait_clear(cleared);
    watching = 1'b0;
    refused_pulses = pulse_valid.size();

    fault = "";
    if (timed_out || error !== 1'b1) begin
      fault = $sformatf("the write of %08h to %03h while busy ended %s", data, address, response(error, timed_out));
    end else if (!quiet) begin
      fault = "busy was low or an access was in flight at the reset";
    end else if (refused_pulses > 0) begin
      fault = {pulse_text(0), " after the refused write"};
    end else if (!cleared) begin
      fault = "no clear after the reset";
    end
    outcome = {response(error, timed_out), ", ", pulse_count(refused_pulses)};
    if (!cleared) begin
      report(label, phase, 0, text, outcome, fault);
      return;
    end

    // the staging register through a later odd write alone
    watch_start();
    write_okay(BASIS_9, LATER_HIGH, later_fault);
    repeat (2) begin
      @(posedge core_clk);
    end
    watching = 1'b0;

    low = pulse_valid.size() == 1 ? pulse_data[0][31:0] : 'x;
    outcome = $sformatf("%s, low half %08h", outcome, low);
    if (fault.len() == 0) begin
      if (later_fault.len() > 0) begin
        fault = later_fault;
      end else if (pulse_valid.size() != 1) begin
        fault = {pulse_count(pulse_valid.size()), " from the later write of index 9"};
      end else if (pulse_valid[0] !== 1'b1 || pulse_word[0] !== CUT_WORD || pulse_data[0][63:32] !== LATER_HIGH) begin
        fault = pulse_text(0);
      end else if (low !== KEPT_LOW) begin
        fault = $sformatf("staging register changed to %08h", low);
      end
    end
    report(label, phase, 0, text, outcome, fault);
  endtask

  // one run: start-up, the table set up, then the odd case and the even case
  task automatic run(input int phase, input int gap, input logic [SITES-1:0] mask, input string label);
    string text;
    string fault;
    bit fine;

    text = $sformatf("%s %s", label, mask_text(mask));
    late_mask = mask;
    start_up(phase, fine);
    if (!fine) begin
      report("odd", phase, gap, text, "no start-up", "core_ready or start_allowed stayed low");
      report("even", phase, gap, text, "no start-up", "core_ready or start_allowed stayed low");
      return;
    end

    fault = "";
    foreach (SETUP_ADDRESS[index]) begin
      if (fault.len() == 0) begin
        write_okay(SETUP_ADDRESS[index], SETUP_DATA[index], fault);
      end
    end
    if (fault.len() > 0) begin
      report("odd", phase, gap, text, "setup", fault);
      report("even", phase, gap, text, "setup", fault);
      return;
    end

    odd_case(phase, gap, text, fine);
    if (!fine) begin
      report("even", phase, gap, text, "not run", "the odd case left no clear run");
      return;
    end
    even_case(phase, gap, text);
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("feo_regs_tb: FAIL, the run reached its limit of %0.0f ns after %0d cases", RUN_LIMIT, cases);
    $fatal(1, "feo_regs_tb: time limit");
  end

  initial begin
    logic [SITES-1:0] mask;
    string label;

    $display("feo_regs_tb: %0d sites in the register block, %0d in the bridge, %0d masks a phase, %0d for the refused cases",
             REGS_SITES, BRIDGE_SITES, MASKS, REFUSED_MASKS);
    for (int gap = 0; gap < GAPS; gap++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int number = 0; number < MASKS; number++) begin
          pick_mask(number, mask, label);
          run(phase, gap, mask, label);
        end
      end
    end

    // refused cases, over every combination of sites when there are few
    for (int phase = 0; phase < PHASES; phase += REFUSED_STEP) begin
      for (int number = 0; number < REFUSED_MASKS; number++) begin
        if (COMBINATIONS) begin
          mask = number[SITES-1:0];
          label = "sites";
        end else begin
          pick_mask(number, mask, label);
        end
        label = $sformatf("%s %s", label, mask_text(mask));
        refused_case("refused-odd", phase, mask, label);
        refused_case("refused-even", phase, mask, label);
      end
    end
    if (failures > 0 || cases == 0) begin
      $display("feo_regs_tb: FAIL, %0d of %0d cases", failures, cases);
      $fatal(1, "feo_regs_tb: %0d of %0d cases failed", failures, cases);
    end
    $display("feo_regs_tb: PASS, %0d cases", cases);
    $finish;
  end

endmodule
