// release 1.2 form of rtl/feo_xbar.sv, kept as the failing case of make unit-spine-reset-fails
module feo_xbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      req_valid,
  output logic [7:0]      req_ready,
  input  logic [7:0][11:0] req_node,
  input  logic [7:0][31:0] req_addend,
  input  logic [7:0]      req_op,
  output logic [7:0]      rsp_valid,
  input  logic [7:0]      rsp_ready,
  output logic [7:0][31:0] rsp_data,
  output logic [7:0]      bank_req_valid,
  input  logic [7:0]      bank_req_ready,
  output logic [7:0][8:0] bank_req_node,
  output logic [7:0][31:0] bank_req_addend,
  output logic [7:0]      bank_req_op,
  input  logic [7:0]      bank_rsp_valid,
  output logic [7:0]      bank_rsp_ready,
  input  logic [7:0][31:0] bank_rsp_data,
  output logic            busy
);

  localparam int PORTS = 8;
  localparam int ORDER_DEPTH = 8;

  // requester side: input skid buffers
  logic [PORTS-1:0]       head_valid;
  logic [PORTS-1:0][44:0] head;
  logic [PORTS-1:0]       head_op;
  logic [PORTS-1:0][2:0]  head_bank;
  logic [PORTS-1:0]       granted;

  for (genvar r = 0; r < PORTS; r++) begin : g_input
    feo_skid #(
      .WIDTH (45),
      .DEPTH (2)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (req_valid[r]),
      .in_ready  (req_ready[r]),
      .in_data   ({req_op[r], req_addend[r], req_node[r]}),
      .out_valid (head_valid[r]),
      .out_ready (granted[r]),
      .out_data  (head[r]),
      .level     ()
    );

    assign head_op[r] = head[r][44];
    assign head_bank[r] = head[r][11:9];
  end

  // order of each requester's outstanding gathers, by bank
  logic [PORTS-1:0]      outstanding_room;
  logic [PORTS-1:0]      outstanding_valid;
  logic [PORTS-1:0][2:0] oldest_bank;
  logic [PORTS-1:0]      delivered;

  for (genvar r = 0; r < PORTS; r++) begin : g_outstanding
    feo_skid #(
      .WIDTH (3),
      .DEPTH (ORDER_DEPTH)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (granted[r] && !head_op[r]),
      .in_ready  (outstanding_room[r]),
      .in_data   (head_bank[r]),
      .out_valid (outstanding_valid[r]),
      .out_ready (delivered[r]),
      .out_data  (oldest_bank[r]),
      .level     ()
    );
  end

  // bank side: allocation into the output skid buffers
  logic [PORTS-1:0]            output_room;
  logic [PORTS-1:0]            grant_room;
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0][PORTS-1:0] above_last;
  logic [PORTS-1:0]            grant_any;
  logic [PORTS-1:0][41:0]      selected;
  logic [PORTS-1:0][2:0]       granted_requester;

  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      for (int r = 0; r < PORTS; r++) begin
        request[b][r] = head_valid[r] && head_bank[r] == 3'(b) && output_room[b]
          && (head_op[r] || (grant_room[b] && outstanding_room[r]));
      end
    end
  end

  for (genvar b = 0; b < PORTS; b++) begin : g_allocate
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] candidates;

    // round robin from the requester after the last grant
    assign masked = request[b] & above_last[b];
    assign candidates = |masked ? masked : request[b];
    assign grant[b] = candidates & (~candidates + 1'b1);
    assign grant_any[b] = |request[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last[b] <= '0;
      end else if (grant_any[b]) begin
        above_last[b] <= ~(grant[b] | (grant[b] - 1'b1));
      end
    end

    // switch
    always_comb begin
      selected[b] = '0;
      granted_requester[b] = '0;
      for (int r = 0; r < PORTS; r++) begin
        selected[b] = selected[b] | ({42{grant[b][r]}} & {head[r][44:12], head[r][8:0]});
        granted_requester[b] = granted_requester[b] | ({3{grant[b][r]}} & 3'(r));
      end
    end

    feo_skid #(
      .WIDTH (42),
      .DEPTH (2)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (grant_any[b]),
      .in_ready  (output_room[b]),
      .in_data   (selected[b]),
      .out_valid (bank_req_valid[b]),
      .out_ready (bank_req_ready[b]),
      .out_data  ({bank_req_op[b], bank_req_addend[b], bank_req_node[b]}),
      .level     ()
    );
  end

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      granted[r] = 1'b0;
      for (int b = 0; b < PORTS; b++) begin
        granted[r] = granted[r] | grant[b][r];
      end
    end
  end

  // order of each bank's granted gathers, by requester
  logic [PORTS-1:0]      first_valid;
  logic [PORTS-1:0][2:0] first_requester;
  logic [PORTS-1:0]      bank_delivered;

  for (genvar b = 0; b < PORTS; b++) begin : g_grant_order
    feo_skid #(
      .WIDTH (3),
      .DEPTH (ORDER_DEPTH)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (grant_any[b] && !selected[b][41]),
      .in_ready  (grant_room[b]),
      .in_data   (granted_requester[b]),
      .out_valid (first_valid[b]),
      .out_ready (bank_delivered[b]),
      .out_data  (first_requester[b]),
      .level     ()
    );
  end

  // per-bank response registers, with bank_rsp_ready low while one is held
  logic [PORTS-1:0]       held_valid;
  logic [PORTS-1:0][31:0] held_data;
  logic [PORTS-1:0]       held_load;

  assign bank_rsp_ready = ~held_valid;
  assign held_load = bank_rsp_valid & ~held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= held_load | (held_valid & ~bank_delivered);
    end
  end

  for (genvar b = 0; b < PORTS; b++) begin : g_held
    logic held_clk;
    logic [31:0] data;

    assign held_data[b] = data;

    feo_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_load[b] || !rst_n),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      data <= bank_rsp_data[b];
    end
  end

  // order check
  logic [PORTS-1:0] eligible;

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      eligible[r] = outstanding_valid[r] && held_valid[oldest_bank[r]]
        && first_requester[oldest_bank[r]] == 3'(r);
      delivered[r] = eligible[r] && (!rsp_valid[r] || rsp_ready[r]);
    end
  end

  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      bank_delivered[b] = 1'b0;
      for (int r = 0; r < PORTS; r++) begin
        bank_delivered[b] = bank_delivered[b] | (delivered[r] && oldest_bank[r] == 3'(b));
      end
    end
  end

  // response switch into the xrsp registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= delivered | (rsp_valid & ~rsp_ready);
    end
  end

  for (genvar r = 0; r < PORTS; r++) begin : g_response
    logic response_clk;
    logic [31:0] data;

    assign rsp_data[r] = data;

    feo_clock_gate u_gate (
      .clk         (clk),
      .enable      (delivered[r] || !rst_n),
      .test_enable (scan_en),
      .gclk        (response_clk)
    );

    always_ff @(posedge response_clk) begin
      data <= held_data[oldest_bank[r]];
    end
  end

  assign busy = |head_valid || |bank_req_valid || |outstanding_valid || |rsp_valid;

  // a bank answers only gathers granted to it
  for (genvar b = 0; b < PORTS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) held_load[b] |-> first_valid[b]);
  end

endmodule
