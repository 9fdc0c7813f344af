`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam realtime SETUP = 0.05ns;
  localparam int WAIT_LIMIT = 3000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ELEMENTS = 12'h00c;
  localparam logic [11:0] ADDR_BASIS = 12'h400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  kauai_feo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // clocks, the fabric clock starting later so that the edges drift
  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37ns;
    forever begin
      #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
  end

  // unknown control outputs
  bit           core_checked = 1'b0;
  bit           fabric_checked = 1'b0;
  int           core_samples = 0;
  int           fabric_samples = 0;
  int           unknowns = 0;
  int           beats = 0;
  int           transfers = 0;

  int           unknown_samples [string];
  realtime      first_unknown [string];

  function automatic void check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
        $error("%0s is unknown at %0t: %b", name, $realtime, value);
      end
      unknown_samples[name]++;
    end
  endfunction

  // the lanes' outputs are checked on the top's nets, one bit a lane
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      check("s_axis_tready", 8'(s_axis_tready));
      check("m_axis_tvalid", 8'(m_axis_tvalid));
      check("m_axis_tlast", 8'(m_axis_tlast));
      check("lane xreq_valid", dut.xreq_valid);
      check("lane xrsp_ready", dut.xrsp_ready);
      check("lane breq_ready", dut.breq_ready);
      check("lane brsp_valid", dut.brsp_valid);
      check("lane ing_ready", dut.ing_ready);
      check("lane drn_valid", dut.drn_valid);
      // A lane's drn_last is read only with its drn_valid, and the queue's output slots hold no
      // value before their first load, so only the lanes with a beat on offer are checked.
      check("lane drn_last", dut.drn_last & dut.drn_valid);
      check("lane sts_busy", dut.sts_busy);
      check("lane sts_clearing", dut.sts_clearing);
      check("lane sts_element_done", dut.sts_element_done);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      check("ahb_hreadyout", 8'(ahb_hreadyout));
      check("ahb_hresp", 8'(ahb_hresp));
    end
  end

  // The lanes take their reset from a register, so the checks start once the first reset is released.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    if (cycles > 0) begin
      core_rst_n = 1'b0;
    end
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge fabric_clk);
    if (cycles > 0) begin
      fabric_rst_n = 1'b0;
    end
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_checked = 1'b1;
  endtask

  // record stream: a beat waits for ready, and a core reset abandons the record
  task automatic send_beat(input logic [127:0] data, input logic last, output bit abandoned);
    int waited = 0;
    bit taken = 1'b0;
    abandoned = 1'b0;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!taken && !abandoned) begin
      #(CORE_PERIOD / 2 - SETUP);
      taken = s_axis_tready === 1'b1 && core_rst_n;
      @(negedge core_clk);
      beats += int'(taken);
      abandoned = !core_rst_n || waited++ > WAIT_LIMIT;
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_vector_load(input logic [11:0] start, input int count);
    bit abandoned;
    send_beat({85'd0, 11'(count), 4'd0, start, 12'd0, 4'd2}, 1'b0, abandoned);
    for (int beat = 0; beat < count && !abandoned; beat++) begin
      send_beat({$urandom, $urandom, $urandom, $urandom}, beat == count - 1, abandoned);
    end
  endtask

  task automatic send_element();
    bit abandoned;
    logic [127:0] beat_data;
    send_beat({124'd0, 4'd1}, 1'b0, abandoned);
    for (int beat = 1; beat < 45 && !abandoned; beat++) begin
      beat_data = {$urandom, $urandom, $urandom, $urandom};
      // factors between 1/8 and 1/4, so that no sum overflows
      for (int value = 0; value < 4 && beat > 3; value++) begin
        beat_data[32 * value +: 32] = {1'b0, 8'd124, beat_data[32 * value +: 23]};
      end
      send_beat(beat_data, beat == 44, abandoned);
    end
  endtask

  // AHB-Lite master: one transfer, abandoned by a fabric reset
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    int waited = 0;
    logic ready;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    for (int phase = 0; phase < 2; phase++) begin
      do begin
        #(FABRIC_PERIOD / 2 - SETUP);
        ready = ahb_hreadyout;
        @(negedge fabric_clk);
      end while (ready !== 1'b1 && fabric_rst_n && waited++ < WAIT_LIMIT);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
    end
    transfers++;
  endtask

  task automatic register_traffic();
    ahb_transfer(ADDR_ID, 1'b0, '0);
    ahb_transfer(ADDR_CTRL, 1'b1, 32'd1);
    ahb_transfer(ADDR_BASIS, 1'b1, 32'h3f80_0000);
    ahb_transfer(ADDR_BASIS + 12'd4, 1'b1, 32'h3f00_0000);
    ahb_transfer(ADDR_STATUS, 1'b0, '0);
    ahb_transfer(ADDR_ELEMENTS, 1'b0, '0);
    ahb_transfer(12'h014, 1'b0, '0);
  endtask

  task automatic stream_traffic();
    send_vector_load(12'd0, 8);
    send_element();
    send_element();
  endtask

  // a bad case can shorten the resets to see the check fail
  int core_reset_cycles = 8;
  int fabric_reset_cycles = 4;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));

    // both resets at power-up, then traffic
    fork
      core_reset(core_reset_cycles);
      fabric_reset(fabric_reset_cycles);
    join
    repeat (160) @(negedge core_clk);
    fork
      stream_traffic();
      register_traffic();
    join

    // core reset alone, in the middle of an element record
    fork
      stream_traffic();
      begin
        repeat (30) @(negedge core_clk);
        core_reset(core_reset_cycles);
      end
    join
    repeat (160) @(negedge core_clk);
    fork
      stream_traffic();
      register_traffic();
    join

    // fabric reset alone, in the middle of register accesses
    fork
      register_traffic();
      begin
        repeat (12) @(negedge fabric_clk);
        fabric_reset(fabric_reset_cycles);
      end
    join
    fork
      stream_traffic();
      register_traffic();
    join
    repeat (20) @(negedge core_clk);

    $display("xcheck: %0d stream beats and %0d register accesses", beats, transfers);
    foreach (unknown_samples[name]) begin
      $display("xcheck: %0s unknown in %0d samples from %0t", name, unknown_samples[name], first_unknown[name]);
    end
    $display("xcheck: %0d core and %0d fabric samples, %0d unknown control outputs", core_samples,
             fabric_samples, unknowns);
    if (unknowns == 0 && core_samples > 0 && fabric_samples > 0 && beats > 0 && transfers > 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

endmodule
