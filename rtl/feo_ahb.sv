module feo_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        start,
  output logic        start_load,
  output logic [11:2] start_address,
  output logic        start_write,
  input  logic        start_allowed,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    STATE_DECIDE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        pending;
  logic        register_space;
  logic        basis_space;
  logic        legal;
  logic        refuse;
  logic        error_begin;
  logic        finish;
  logic        finish_read;
  logic        rdata_clk;

  // the address phase is captured on every cycle with hready high, in reset
  // too, and hreadyout_q has no reset. An access that the master starts while
  // this slave's own reset is still held is then kept, with hreadyout low,
  // and served once the reset ends
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      hreadyout_q <= ~(ahb_hsel & ahb_htrans[1]);
    end else if (finish) begin
      hreadyout_q <= 1'b1;
    end
  end

  // address decode
  assign register_space = (address[11:5] == 7'd0) & (address[4:2] <= 3'd4);
  assign basis_space = address[11:10] == 2'b01;

  always_comb begin
    legal = 1'b0;
    if (address[1:0] == 2'b00 && size == 3'd2) begin
      if (register_space) begin
        legal = ~write | (address[4:2] == 3'd1) | (address[4:2] == 3'd2);
      end else if (basis_space) begin
        legal = write;
      end
    end
  end

  // the synchronized core_ready is valid again only some cycles after a
  // fabric reset, so every decision waits for the bridge to allow a start,
  // which comes later
  assign pending = (state == STATE_DECIDE) & ~hreadyout_q & ~hresp_q & start_allowed;
  assign refuse = ~legal | ~core_ready;
  // start_load enables the bridge's hold gate and has no reset term, so the
  // held request data loads at every edge at which request may rise, whatever
  // the skew of a fabric reset's assertion between the gate and request
  assign start_load = pending & ~refuse;
  assign start = rst_n & start_load;
  assign start_address = address[11:2];
  assign start_write = write;
  assign error_begin = rst_n & ((pending & refuse) | ((state == STATE_WAIT) & done & done_error));
  assign finish = rst_n & ((state == STATE_ERROR) | ((state == STATE_WAIT) & done & ~done_error));
  assign finish_read = finish & (state == STATE_WAIT) & ~write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_DECIDE;
    end else begin
      case (state)
        STATE_DECIDE: begin
          if (error_begin) begin
            state <= STATE_ERROR;
          end else if (start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (error_begin) begin
            state <= STATE_ERROR;
          end else if (done) begin
            state <= STATE_DECIDE;
          end
        end
        default: begin
          state <= STATE_DECIDE;
        end
      endcase
    end
  end

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hresp_q <= 1'b0;
    end else if (ahb_hready) begin
      hresp_q <= 1'b0;
    end else if (error_begin) begin
      hresp_q <= 1'b1;
    end
  end

  feo_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish_read | ~rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= done_rdata;
    end
  end

  // the port reset forces OKAY with hreadyout high
  assign ahb_hreadyout = hreadyout_q | ~port_rst_n;
  assign ahb_hresp = hresp_q & port_rst_n;

endmodule
