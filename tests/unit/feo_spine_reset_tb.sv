module feo_spine_reset_tb #(
  parameter int SEED = 32'h2545_f491,
  parameter real RESET_SKEW = 0.2
);

  `include "spine_reset_sites.svh"

  localparam real CORE_PERIOD = 1.111;
  localparam real DRIVE_DELAY = 0.1;
  localparam real STROBE_AHEAD = 0.02;
  localparam int OFFSETS = 4;
  localparam int RANDOM_MASKS = 16;
  localparam int MASK_BITS = 64;
  localparam int WAIT_LIMIT = 100;
  localparam real RUN_LIMIT = 100000.0;

  localparam int LOAD_BEATS = 6;
  localparam int HELD_LANE = 5;
  localparam int HELD_BEAT = 2;
  localparam int HELD_REQUESTER = 2;
  localparam int HELD_BANK = 3;
  localparam int PLAN_DEPTH = 4;

  typedef logic [MASK_BITS-1:0] mask_t;
  typedef struct packed {
    logic        op;
    logic [31:0] addend;
    logic [11:0] node;
  } request_t;

  // assertion time before the core edge, in ps
  function automatic int offset_ps(input int index);
    case (index)
      0: return 111;
      1: return 40;
      2: return 180;
      default: return 500;
    endcase
  endfunction

  // clock, with a strobe ahead of every rising edge

  logic core_clk = 1'b0;
  logic sample = 1'b0;

  // 0.555 ns low and 0.556 ns high keep the period at 1.111 ns on a 1 ps grid
  initial begin
    forever begin
      #(0.555 - STROBE_AHEAD);
      sample = 1'b1;
      #(STROBE_AHEAD);
      core_clk = 1'b1;
      sample = 1'b0;
      #0.556;
      core_clk = 1'b0;
    end
  end

  // resets

  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  wire core_sync_rst_n;
  logic core_delayed_rst_n;
  wire core_late_rst_n;

  feo_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  // a late site reads the assertion RESET_SKEW after an early one. The
  // release is not delayed, as it comes just after an edge
  always @(core_sync_rst_n) begin
    core_delayed_rst_n <= #(RESET_SKEW) core_sync_rst_n;
  end

  assign core_late_rst_n = core_sync_rst_n | core_delayed_rst_n;

  logic [INGRESS_SITES-1:0] ingress_late = '0;
  logic [XBAR_SITES-1:0] xbar_late = '0;
  wire [INGRESS_SITES-1:0] ingress_rst_n;
  wire [XBAR_SITES-1:0] xbar_rst_n;

  assign ingress_rst_n = (ingress_late & {INGRESS_SITES{core_late_rst_n}})
    | (~ingress_late & {INGRESS_SITES{core_sync_rst_n}});
  assign xbar_rst_n = (xbar_late & {XBAR_SITES{core_late_rst_n}}) | (~xbar_late & {XBAR_SITES{core_sync_rst_n}});

  // ingress

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [7:0] ing_valid;
  logic [7:0] ing_ready = 8'hff;
  wire [127:0] ing_data;
  wire ing_last;
  wire drain_start;
  wire record_active;
  wire draining;
  wire record_error;

  feo_ingress_spine u_ingress (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .rst_n_site     (ingress_rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .drain_start    (drain_start),
    .drain_done     (1'b0),
    .core_ready     (1'b1),
    .ingress_enable (1'b1),
    .cluster_busy   (1'b0),
    .record_active  (record_active),
    .draining       (draining),
    .record_error   (record_error)
  );

  // crossbar

  logic [7:0] req_valid = '0;
  wire [7:0] req_ready;
  logic [7:0][11:0] req_node = '0;
  logic [7:0][31:0] req_addend = '0;
  logic [7:0] req_op = '0;
  wire [7:0] rsp_valid;
  logic [7:0] rsp_ready = '1;
  wire [7:0][31:0] rsp_data;
  wire [7:0] bank_req_valid;
  logic [7:0] bank_req_ready = '1;
  wire [7:0][8:0] bank_req_node;
  wire [7:0][31:0] bank_req_addend;
  wire [7:0] bank_req_op;
  logic [7:0] bank_rsp_valid = '0;
  wire [7:0] bank_rsp_ready;
  logic [7:0][31:0] bank_rsp_data = '0;
  wire xbar_busy;

  feo_xbar_spine u_xbar (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .rst_n_site      (xbar_rst_n),
    .scan_en         (1'b0),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_node        (req_node),
    .req_addend      (req_addend),
    .req_op          (req_op),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req_node   (bank_req_node),
    .bank_req_addend (bank_req_addend),
    .bank_req_op     (bank_req_op),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_ready  (bank_rsp_ready),
    .bank_rsp_data   (bank_rsp_data),
    .busy            (xbar_busy)
  );

  // faults of the current run, one string a group

  int run_index = 0;
  string bus_fault;
  string response_fault;
  string request_fault;
  string setup_fault;

  function automatic void note(inout string fault, input string text);
    if (fault.len() == 0) begin
      fault = text;
    end
  endfunction

  // vector-load record: a header and LOAD_BEATS payload beats, every value
  // naming its run, beat and position
  function automatic logic [127:0] load_beat(input int run, input int beat);
    logic [127:0] data;

    if (beat == 0) begin
      data = '0;
      data[3:0] = 4'd2;
      data[27:16] = 12'h100;
      data[42:32] = 11'(LOAD_BEATS);
      data[127:96] = 32'(run);
      return data;
    end
    for (int v = 0; v < 4; v++) begin
      data[32*v +: 32] = {8'(8'h40 + v), 12'(run), 12'(beat)};
    end
    return data;
  endfunction

  // words of a fault, as strings so that both simulators print them unpadded
  function automatic string verb(input logic ready);
    string text;

    text = ready ? "takes" : "is offered";
    return text;
  endfunction

  function automatic string owner(input logic held);
    string text;

    text = held ? "its held" : "the";
    return text;
  endfunction

  function automatic string beat_name(input int run, input logic [127:0] data);
    if ($isunknown(data)) begin
      return "unknown data";
    end
    for (int beat = 0; beat <= LOAD_BEATS; beat++) begin
      if (data === load_beat(run, beat)) begin
        return $sformatf("beat %0d", beat);
      end
    end
    return $sformatf("data %032h", data);
  endfunction

  // ingress source and lanes

  bit ingress_active = 1'b0;
  bit ingress_hold = 1'b0;
  int sent = 0;
  int taken [8];
  logic [7:0] bus_held = '0;

  always begin
    @(posedge sample);
    if (ingress_active) begin
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        sent++;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (ing_valid[lane] === 1'b1) begin
          if (taken[lane] > LOAD_BEATS || ing_data !== load_beat(run_index, taken[lane])
              || ing_last !== (taken[lane] == LOAD_BEATS)) begin
            note(bus_fault, $sformatf("lane %0d %s %s with ing_last %b in place of %s beat %0d", lane,
                                      verb(ing_ready[lane]), beat_name(run_index, ing_data), ing_last,
                                      owner(bus_held[lane]), taken[lane]));
          end
          bus_held[lane] = !ing_ready[lane];
          if (ing_ready[lane]) begin
            taken[lane]++;
          end
        end else begin
          if (ing_valid[lane] !== 1'b0) begin
            note(bus_fault, $sformatf("ing_valid[%0d] is unknown", lane));
          end
          bus_held[lane] = 1'b0;
        end
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    if (ingress_active) begin
      s_axis_tvalid = sent <= LOAD_BEATS;
      s_axis_tdata = load_beat(run_index, sent);
      s_axis_tlast = sent == LOAD_BEATS;
      for (int lane = 0; lane < 8; lane++) begin
        ing_ready[lane] = !(ingress_hold && lane == HELD_LANE && taken[lane] >= HELD_BEAT);
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      ing_ready = 8'hff;
    end
  end

  // crossbar requesters and banks

  request_t plan [8][PLAN_DEPTH];
  int planned [8];
  int issued [8];
  logic [11:0] gathers [8][PLAN_DEPTH];
  int gathered [8];
  int answered [8];
  request_t sent_to [8][8 * PLAN_DEPTH];
  bit served [8][8 * PLAN_DEPTH];
  int sent_count [8];
  logic [31:0] answers [8][8 * PLAN_DEPTH];
  int answer_head [8];
  int answer_tail [8];
  logic [7:0] response_held = '0;
  logic [7:0] request_held = '0;
  logic [7:0][41:0] request_before;
  bit xbar_active = 1'b0;
  bit xbar_hold = 1'b0;

  // a gather is answered with a value made of its run and node index
  function automatic logic [31:0] gather_value(input int run, input logic [11:0] node);
    return {8'(run), 8'ha5, 4'h0, node};
  endfunction

  function automatic logic [41:0] bank_word(input request_t request);
    return {request.op, request.addend, request.node[8:0]};
  endfunction

  function automatic string request_name(input int bank, input logic [41:0] word);
    if ($isunknown(word)) begin
      return "an unknown request";
    end
    if (word[41]) begin
      return $sformatf("add %03h", {3'(bank), word[8:0]});
    end
    return $sformatf("gather %03h", {3'(bank), word[8:0]});
  endfunction

  function automatic string answer_name(input int run, input int requester, input logic [31:0] data);
    if ($isunknown(data)) begin
      return "unknown data";
    end
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < gathered[r]; k++) begin
        if (data === gather_value(run, gathers[r][k])) begin
          return $sformatf("the answer to node %03h", gathers[r][k]);
        end
      end
    end
    return $sformatf("data %08h", data);
  endfunction

  always begin
    @(posedge sample);
    if (xbar_active) begin
      // requests taken at the input ports
      for (int r = 0; r < 8; r++) begin
        if (req_valid[r] && req_ready[r] === 1'b1) begin
          automatic request_t request = plan[r][issued[r]];
          automatic int bank = request.node[11:9];
          sent_to[bank][sent_count[bank]] = request;
          served[bank][sent_count[bank]] = 1'b0;
          sent_count[bank]++;
          if (!request.op) begin
            gathers[r][gathered[r]] = request.node;
            gathered[r]++;
          end
          issued[r]++;
        end
      end

      // responses at the requesters
      for (int r = 0; r < 8; r++) begin
        if (rsp_valid[r] === 1'b1) begin
          if (answered[r] >= gathered[r]) begin
            note(response_fault, $sformatf("requester %0d is offered %s with no gather outstanding", r,
                                           answer_name(run_index, r, rsp_data[r])));
          end else if (rsp_data[r] !== gather_value(run_index, gathers[r][answered[r]])) begin
            note(response_fault, $sformatf("requester %0d %s %s in place of %s answer to node %03h", r,
                                           verb(rsp_ready[r]), answer_name(run_index, r, rsp_data[r]),
                                           owner(response_held[r]), gathers[r][answered[r]]));
          end
          response_held[r] = !rsp_ready[r];
          if (rsp_ready[r]) begin
            answered[r]++;
          end
        end else begin
          if (rsp_valid[r] !== 1'b0) begin
            note(response_fault, $sformatf("rsp_valid[%0d] is unknown", r));
          end
          response_held[r] = 1'b0;
        end
      end

      // requests at the banks
      for (int b = 0; b < 8; b++) begin
        automatic logic [41:0] word = {bank_req_op[b], bank_req_addend[b], bank_req_node[b]};
        if (bank_req_valid[b] === 1'b1) begin
          automatic int found = -1;
          for (int k = 0; k < sent_count[b]; k++) begin
            if (found < 0 && !served[b][k] && word === bank_word(sent_to[b][k])) begin
              found = k;
            end
          end
          if (request_held[b] && word !== request_before[b]) begin
            note(request_fault, $sformatf("bank %0d %s %s in place of its held %s", b, verb(bank_req_ready[b]),
                                          request_name(b, word), request_name(b, request_before[b])));
          end else if (found < 0) begin
            note(request_fault, $sformatf("bank %0d is offered %s, which no requester sent", b,
                                          request_name(b, word)));
          end
          request_held[b] = !bank_req_ready[b];
          request_before[b] = word;
          if (bank_req_ready[b] && found >= 0) begin
            served[b][found] = 1'b1;
            if (!word[41]) begin
              answers[b][answer_tail[b]] = gather_value(run_index, {3'(b), word[8:0]});
              answer_tail[b]++;
            end
          end
        end else begin
          if (bank_req_valid[b] !== 1'b0) begin
            note(request_fault, $sformatf("bank_req_valid[%0d] is unknown", b));
          end
          request_held[b] = 1'b0;
        end

        // answers taken by the crossbar
        if (bank_rsp_valid[b] && bank_rsp_ready[b] === 1'b1) begin
          answer_head[b]++;
        end
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int r = 0; r < 8; r++) begin
      req_valid[r] = xbar_active && issued[r] < planned[r];
      {req_op[r], req_addend[r], req_node[r]} = plan[r][issued[r] < PLAN_DEPTH ? issued[r] : 0];
      rsp_ready[r] = !(xbar_active && xbar_hold && r == HELD_REQUESTER);
    end
    for (int b = 0; b < 8; b++) begin
      bank_req_ready[b] = !(xbar_active && xbar_hold && b == HELD_BANK);
      bank_rsp_valid[b] = xbar_active && answer_head[b] < answer_tail[b];
      bank_rsp_data[b] = bank_rsp_valid[b] ? answers[b][answer_head[b]] : {16'hdead, 8'(b), 8'(run_index)};
    end
  end

  // start of a run: reset with the masks in place, then the release

  task automatic start_up(input mask_t ingress_mask, input mask_t xbar_mask);
    core_rst_n = 1'b0;
    repeat (3) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY / 2);
    ingress_late = ingress_mask[INGRESS_SITES-1:0];
    xbar_late = xbar_mask[XBAR_SITES-1:0];
    run_index++;
    bus_fault = "";
    response_fault = "";
    request_fault = "";
    setup_fault = "";
    sent = 0;
    bus_held = '0;
    response_held = '0;
    request_held = '0;
    for (int k = 0; k < 8; k++) begin
      taken[k] = 0;
      planned[k] = 0;
      issued[k] = 0;
      gathered[k] = 0;
      answered[k] = 0;
      sent_count[k] = 0;
      answer_head[k] = 0;
      answer_tail[k] = 0;
      for (int j = 0; j < PLAN_DEPTH; j++) begin
        plan[k][j] = '0;
      end
    end
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY / 2);
  endtask

  // the assertion offset ps before an edge, and the release of the held
  // readies in the cycle after it
  task automatic cut(input int unit, input int offset);
    @(posedge core_clk);
    #(CORE_PERIOD - offset / 1000.0);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY / 2);
    if (unit == 0) begin
      ingress_hold = 1'b0;
    end else begin
      xbar_hold = 1'b0;
    end
    @(posedge core_clk);
    #(CORE_PERIOD / 2);
  endtask

  task automatic ingress_run(input mask_t mask, input int offset);
    int waits;
    bit held;

    start_up(mask, '0);
    ingress_hold = 1'b1;
    ingress_active = 1'b1;

    // the held beat waits on the bus with the buffer full behind it
    waits = 0;
    held = 1'b0;
    while (!held && waits < WAIT_LIMIT) begin
      @(posedge core_clk);
      held = taken[HELD_LANE] == HELD_BEAT && bus_held[HELD_LANE] && sent == HELD_BEAT + 3;
      waits++;
    end
    if (!held) begin
      note(setup_fault, $sformatf("lane %0d never held beat %0d with the buffer full", HELD_LANE, HELD_BEAT));
    end
    repeat (2) begin
      @(posedge core_clk);
    end

    cut(0, offset);
    if (ing_valid !== 8'h00) begin
      note(bus_fault, $sformatf("ing_valid is %b a cycle after the reset", ing_valid));
    end
    @(posedge core_clk);
    #(DRIVE_DELAY / 2);
    ingress_active = 1'b0;
  endtask

  task automatic xbar_run(input mask_t mask, input int offset);
    int waits;
    bit held;

    start_up('0, mask);
    // a control gather, two gathers for the held requester, a gather and an
    // add that queue at the held bank, and a control add
    plan[0][0] = '{op: 1'b0, addend: 32'h0, node: 12'h212};
    plan[HELD_REQUESTER][0] = '{op: 1'b0, addend: 32'h0, node: 12'ha13};
    plan[HELD_REQUESTER][1] = '{op: 1'b0, addend: 32'h0, node: 12'hc27};
    plan[4][0] = '{op: 1'b0, addend: 32'h0, node: 12'h645};
    plan[5][0] = '{op: 1'b1, addend: 32'h3f80_0000 ^ 32'(run_index), node: 12'h7f1};
    plan[6][0] = '{op: 1'b1, addend: 32'h4000_0000 ^ 32'(run_index), node: 12'he0f};
    planned[0] = 1;
    planned[HELD_REQUESTER] = 2;
    planned[4] = 1;
    planned[5] = 1;
    planned[6] = 1;
    xbar_hold = 1'b1;
    xbar_active = 1'b1;

    // the first answer held at the requester with the second one behind it,
    // and two requests queued for the held bank
    waits = 0;
    held = 1'b0;
    while (!held && waits < WAIT_LIMIT) begin
      @(posedge core_clk);
      held = response_held[HELD_REQUESTER] && answer_head[6] == 1 && request_held[HELD_BANK]
        && issued[4] == 1 && issued[5] == 1 && answered[0] == 1;
      waits++;
    end
    if (!held) begin
      note(setup_fault, $sformatf("requester %0d and bank %0d never held their beats", HELD_REQUESTER, HELD_BANK));
    end
    repeat (4) begin
      @(posedge core_clk);
    end

    cut(1, offset);
    if (rsp_valid !== 8'h00) begin
      note(response_fault, $sformatf("rsp_valid is %b a cycle after the reset", rsp_valid));
    end
    if (bank_req_valid !== 8'h00) begin
      note(request_fault, $sformatf("bank_req_valid is %b a cycle after the reset", bank_req_valid));
    end
    @(posedge core_clk);
    #(DRIVE_DELAY / 2);
    xbar_active = 1'b0;
  endtask

  // masks

  logic [31:0] xorshift_state;

  function automatic mask_t random_mask(input int sites);
    mask_t mask = '0;
    for (int k = 0; k < sites; k++) begin
      xorshift_state ^= xorshift_state << 13;
      xorshift_state ^= xorshift_state >> 17;
      xorshift_state ^= xorshift_state << 5;
      mask[k] = xorshift_state[7];
    end
    return mask;
  endfunction

  function automatic string mask_text(input mask_t mask, input int sites);
    string text = "";
    for (int k = sites - 1; k >= 0; k--) begin
      text = {text, mask[k] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string unit_name(input int unit);
    string text;

    text = unit == 0 ? "ingress" : "xbar";
    return text;
  endfunction

  function automatic string site_name(input int unit, input int site);
    return unit == 0 ? ingress_site(site) : xbar_site(site);
  endfunction

  // runs and verdicts

  int runs [2];
  int failed [2];
  int group_failed [3];
  int setups_failed = 0;

  task automatic run(input int unit, input mask_t mask, input int offset, input string label);
    string result;
    string faults;

    if (unit == 0) begin
      ingress_run(mask, offset);
    end else begin
      xbar_run(mask, offset);
    end

    faults = setup_fault;
    if (unit == 0 && bus_fault.len() > 0) begin
      faults = faults.len() > 0 ? {faults, "; ", bus_fault} : bus_fault;
      group_failed[0]++;
    end
    if (unit == 1 && response_fault.len() > 0) begin
      faults = faults.len() > 0 ? {faults, "; ", response_fault} : response_fault;
      group_failed[1]++;
    end
    if (unit == 1 && request_fault.len() > 0) begin
      faults = faults.len() > 0 ? {faults, "; ", request_fault} : request_fault;
      group_failed[2]++;
    end
    if (setup_fault.len() > 0) begin
      setups_failed++;
    end
    runs[unit]++;
    if (faults.len() > 0) begin
      failed[unit]++;
      result = {"FAIL, ", faults};
    end else begin
      result = "pass";
    end
    $display("feo_spine_reset_tb: %s at %0d ps, mask %s, %s: %s", unit_name(unit), offset,
             mask_text(mask, unit == 0 ? INGRESS_SITES : XBAR_SITES), label, result);
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("feo_spine_reset_tb: the runs did not end within %0.0f ns", RUN_LIMIT);
    $display("feo_spine_reset_tb: FAIL");
    $finish;
  end

  initial begin
    mask_t randoms [RANDOM_MASKS];
    mask_t all;
    int sites;

    if (INGRESS_SITES > MASK_BITS || XBAR_SITES > MASK_BITS) begin
      $display("feo_spine_reset_tb: more than %0d sites in a unit", MASK_BITS);
      $display("feo_spine_reset_tb: FAIL");
      $finish;
    end

    for (int unit = 0; unit < 2; unit++) begin
      sites = unit == 0 ? INGRESS_SITES : XBAR_SITES;
      all = '0;
      for (int k = 0; k < sites; k++) begin
        all[k] = 1'b1;
      end
      xorshift_state = SEED + unit;
      for (int k = 0; k < RANDOM_MASKS; k++) begin
        randoms[k] = random_mask(sites);
      end
      for (int index = 0; index < OFFSETS; index++) begin
        run(unit, '0, offset_ps(index), "all early");
        for (int k = 0; k < sites; k++) begin
          run(unit, mask_t'(1) << k, offset_ps(index), {"late ", site_name(unit, k)});
        end
        for (int k = 0; k < sites; k++) begin
          run(unit, all & ~(mask_t'(1) << k), offset_ps(index), {"early ", site_name(unit, k)});
        end
        for (int k = 0; k < RANDOM_MASKS; k++) begin
          run(unit, randoms[k], offset_ps(index), $sformatf("random %0d", k));
        end
      end
    end

    $display("feo_spine_reset_tb: ingress bus: %0d of %0d runs fail", group_failed[0], runs[0]);
    $display("feo_spine_reset_tb: xbar responses: %0d of %0d runs fail", group_failed[1], runs[1]);
    $display("feo_spine_reset_tb: xbar bank requests: %0d of %0d runs fail", group_failed[2], runs[1]);
    $display("feo_spine_reset_tb: %0d runs could not set up their held beats", setups_failed);
    if (runs[0] > 0 && runs[1] > 0 && failed[0] == 0 && failed[1] == 0) begin
      $display("feo_spine_reset_tb: PASS");
    end else begin
      $display("feo_spine_reset_tb: FAIL");
    end
    $finish;
  end

endmodule
