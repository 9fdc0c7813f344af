// release 1.3 form of rtl/feo_regs.sv, kept as a failing case of make unit-regs-fails
module feo_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic [11:2] access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,
  input  logic [7:0]  lane_busy,
  input  logic [7:0]  lane_clearing,
  input  logic [7:0]  lane_element_done,
  input  logic        xbar_busy,
  input  logic        record_active,
  input  logic        draining,
  input  logic        record_error,
  output logic        ingress_enable,
  output logic        core_ready,
  output logic        cluster_busy,
  output logic        cfg_basis_valid,
  output logic [6:0]  cfg_basis_addr,
  output logic [63:0] cfg_basis_data
);

  localparam logic [31:0] ID_VALUE = 32'h4645_4f01;

  logic [7:0]  lane_busy_q;
  logic [7:0]  lane_clearing_q;
  logic [7:0]  lane_element_done_q;
  logic        xbar_busy_q;
  logic [7:0]  clear_seen;
  logic        busy;
  logic        record_error_flag;
  logic [31:0] elements;
  logic [31:0] cycles;
  logic [3:0]  elements_finished;
  logic [31:0] basis_low;
  logic        register_space;
  logic        basis_space;
  logic        write_accepted;
  logic        write_ctrl;
  logic        write_status;
  logic        write_basis_low;
  logic        write_basis_high;
  logic        basis_low_clk;
  logic        basis_word_clk;

  // lane and crossbar status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy_q <= 8'd0;
      lane_clearing_q <= 8'd0;
      lane_element_done_q <= 8'd0;
      xbar_busy_q <= 1'b0;
    end else begin
      lane_busy_q <= lane_busy;
      lane_clearing_q <= lane_clearing;
      lane_element_done_q <= lane_element_done;
      xbar_busy_q <= xbar_busy;
    end
  end

  // the lanes leave reset a cycle after this block, so the clear counts as
  // ended only once every lane has been seen clearing and none still is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      clear_seen <= clear_seen | lane_clearing_q;
      if ((&clear_seen) && !(|lane_clearing_q)) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign cluster_busy = (|lane_busy_q) | xbar_busy_q;
  assign busy = core_ready & (cluster_busy | record_active | draining);

  // counters
  always_comb begin
    elements_finished = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      elements_finished = elements_finished + 4'(lane_element_done_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elements <= 32'd0;
      cycles <= 32'd0;
    end else begin
      elements <= elements + 32'(elements_finished);
      if (busy) begin
        cycles <= cycles + 32'd1;
      end
    end
  end

  // access decode
  assign register_space = access_address[11:10] == 2'b00;
  assign basis_space = access_address[11:10] == 2'b01;
  assign access_error = ~core_ready | (basis_space & access_write & busy);
  assign write_accepted = access_valid & access_write & ~access_error;
  assign write_ctrl = write_accepted & register_space & (access_address[4:2] == 3'd1);
  assign write_status = write_accepted & register_space & (access_address[4:2] == 3'd2);
  assign write_basis_low = write_accepted & basis_space & ~access_address[2];
  assign write_basis_high = write_accepted & basis_space & access_address[2];

  always_comb begin
    case (access_address[4:2])
      3'd0: access_rdata = ID_VALUE;
      3'd1: access_rdata = {31'd0, ingress_enable};
      3'd2: access_rdata = {23'd0, record_error_flag, 5'd0, ~core_ready, draining, busy};
      3'd3: access_rdata = elements;
      3'd4: access_rdata = cycles;
      default: access_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
      record_error_flag <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ingress_enable <= access_wdata[0];
      end
      if (record_error) begin
        record_error_flag <= 1'b1;
      end else if (write_status && access_wdata[8]) begin
        record_error_flag <= 1'b0;
      end
    end
  end

  // basis table words, low half staged
  // no reset, and gates that follow the write alone: at any skew of a core
  // reset's assertion a pulse carries its own write and comes whenever the
  // bridge can acknowledge it. The lanes, reset two cycles later, still write
  // the table from it
  feo_clock_gate u_basis_low_gate (
    .clk         (clk),
    .enable      (write_basis_low),
    .test_enable (scan_en),
    .gclk        (basis_low_clk)
  );

  always_ff @(posedge basis_low_clk) begin
    basis_low <= access_wdata;
  end

  feo_clock_gate u_basis_word_gate (
    .clk         (clk),
    .enable      (write_basis_high),
    .test_enable (scan_en),
    .gclk        (basis_word_clk)
  );

  always_ff @(posedge basis_word_clk) begin
    cfg_basis_addr <= access_address[9:3];
    cfg_basis_data <= {access_wdata, basis_low};
  end

  always_ff @(posedge clk) begin
    cfg_basis_valid <= write_basis_high;
  end

endmodule
