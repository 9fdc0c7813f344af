// release 1.5 form of rtl/feo_ahb_bridge.sv, kept as a failing case of make unit-bridge-fails
module feo_ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_load,
  input  logic [11:2] start_address,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        start_allowed,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        core_ready_fabric,
  output logic        access_valid,
  output logic [11:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        core_ready
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic [3:0]  acknowledge_low_count;
  logic        request_core;
  logic        wait_request_low;
  logic        fabric_hold_clk;
  logic        core_hold_clk;
  logic [11:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  // fabric side
  feo_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

  feo_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ready),
    .q     (core_ready_fabric)
  );

  // an acknowledge left high by an access that a reset cut must not end a new
  // one. A new access therefore starts only after the acknowledge has read
  // low for eight fabric cycles, longer than the core side takes to drop it
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      acknowledge_low_count <= 4'd0;
    end else if (acknowledge_fabric) begin
      acknowledge_low_count <= 4'd0;
    end else if (!acknowledge_low_count[3]) begin
      acknowledge_low_count <= acknowledge_low_count + 4'd1;
    end
  end

  assign start_allowed = ~request & acknowledge_low_count[3];
  assign done = request & (acknowledge_fabric | ~core_ready_fabric);
  assign done_error = held_error | ~acknowledge_fabric | ~core_ready_fabric;
  assign done_rdata = held_rdata;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // held request data has no reset and its gate follows the load alone, so a
  // fabric reset cannot change it while the core side samples it. The load
  // (start_load) has no reset term: at any skew of a fabric reset's assertion
  // the data loads at every edge at which request rises
  feo_clock_gate u_fabric_hold_gate (
    .clk         (fabric_clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gclk        (fabric_hold_clk)
  );

  always_ff @(posedge fabric_hold_clk) begin
    held_address <= start_address;
    held_write <= start_write;
    held_wdata <= start_wdata;
  end

  // core side
  // the request synchronizer resets to 0 and wait_request_low to 1: each flop
  // that makes access_valid takes at its reset the value that holds it low,
  // so at any skew of a core reset's assertion access_valid can fall but
  // never rise, and a core reset alone starts no access
  feo_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // access_valid has no reset term, so at any skew of a core reset's
  // assertion the held response, wait_request_low and the register block's
  // writes all load at the edge at which acknowledge may rise, and
  // wait_request_low is set after it. A request still high after the reset
  // is served while the register block's core_ready is low, so it writes
  // nothing and ends with ERROR
  assign access_valid = request_core & ~wait_request_low;
  assign access_address = held_address;
  assign access_write = held_write;
  assign access_wdata = held_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_request_low <= 1'b1;
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      wait_request_low <= 1'b1;
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      wait_request_low <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

  feo_clock_gate u_core_hold_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (core_hold_clk)
  );

  always_ff @(posedge core_hold_clk) begin
    held_rdata <= access_rdata;
    held_error <= access_error;
  end

endmodule
