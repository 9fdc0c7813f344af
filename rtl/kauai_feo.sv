module kauai_feo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic               core_sync_rst_n;
  logic               fabric_sync_rst_n;
  logic [7:0]         lane_rst_n;

  logic [7:0]         xreq_valid;
  logic [7:0]         xreq_ready;
  logic [7:0][11:0]   xreq_node;
  logic [7:0][31:0]   xreq_addend;
  logic [7:0]         xreq_op;
  logic [7:0]         xrsp_valid;
  logic [7:0]         xrsp_ready;
  logic [7:0][31:0]   xrsp_data;
  logic [7:0]         breq_valid;
  logic [7:0]         breq_ready;
  logic [7:0][8:0]    breq_node;
  logic [7:0][31:0]   breq_addend;
  logic [7:0]         breq_op;
  logic [7:0]         brsp_valid;
  logic [7:0]         brsp_ready;
  logic [7:0][31:0]   brsp_data;
  logic               xbar_busy;

  logic [7:0]         ing_valid;
  logic [7:0]         ing_ready;
  logic [127:0]       ing_data;
  logic               ing_last;
  logic [7:0]         drn_valid;
  logic [7:0]         drn_ready;
  logic [7:0][127:0]  drn_data;
  logic [7:0]         drn_last;
  logic               cfg_basis_valid;
  logic [6:0]         cfg_basis_addr;
  logic [63:0]        cfg_basis_data;
  logic               cfg_drain;
  logic [7:0]         sts_busy;
  logic [7:0]         sts_clearing;
  logic [7:0]         sts_element_done;
  logic [7:0][3:0]    lane_scan_out;

  logic               drain_done;
  logic               core_ready;
  logic               ingress_enable;
  logic               cluster_busy;
  logic               record_active;
  logic               draining;
  logic               record_error;

  logic               bridge_start;
  logic               bridge_start_load;
  logic [11:2]        bridge_start_address;
  logic               bridge_start_write;
  logic               bridge_start_allowed;
  logic               bridge_done;
  logic               bridge_done_error;
  logic [31:0]        bridge_done_rdata;
  logic               core_ready_fabric;
  logic               access_valid;
  logic [11:2]        access_address;
  logic               access_write;
  logic [31:0]        access_wdata;
  logic [31:0]        access_rdata;
  logic               access_error;

  // resets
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

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_sync_rst_n}};
  end

  // lanes
  feo_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[0]),
    .lane_id          (3'd0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[0]),
    .xreq_valid       (xreq_valid[0]),
    .xreq_ready       (xreq_ready[0]),
    .xreq_node        (xreq_node[0]),
    .xreq_addend      (xreq_addend[0]),
    .xreq_op          (xreq_op[0]),
    .xrsp_valid       (xrsp_valid[0]),
    .xrsp_ready       (xrsp_ready[0]),
    .xrsp_data        (xrsp_data[0]),
    .breq_valid       (breq_valid[0]),
    .breq_ready       (breq_ready[0]),
    .breq_node        (breq_node[0]),
    .breq_addend      (breq_addend[0]),
    .breq_op          (breq_op[0]),
    .brsp_valid       (brsp_valid[0]),
    .brsp_ready       (brsp_ready[0]),
    .brsp_data        (brsp_data[0]),
    .ing_valid        (ing_valid[0]),
    .ing_ready        (ing_ready[0]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[0]),
    .drn_ready        (drn_ready[0]),
    .drn_data         (drn_data[0]),
    .drn_last         (drn_last[0]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[0]),
    .sts_clearing     (sts_clearing[0]),
    .sts_element_done (sts_element_done[0])
  );

  feo_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[1]),
    .lane_id          (3'd1),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[1]),
    .xreq_valid       (xreq_valid[1]),
    .xreq_ready       (xreq_ready[1]),
    .xreq_node        (xreq_node[1]),
    .xreq_addend      (xreq_addend[1]),
    .xreq_op          (xreq_op[1]),
    .xrsp_valid       (xrsp_valid[1]),
    .xrsp_ready       (xrsp_ready[1]),
    .xrsp_data        (xrsp_data[1]),
    .breq_valid       (breq_valid[1]),
    .breq_ready       (breq_ready[1]),
    .breq_node        (breq_node[1]),
    .breq_addend      (breq_addend[1]),
    .breq_op          (breq_op[1]),
    .brsp_valid       (brsp_valid[1]),
    .brsp_ready       (brsp_ready[1]),
    .brsp_data        (brsp_data[1]),
    .ing_valid        (ing_valid[1]),
    .ing_ready        (ing_ready[1]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[1]),
    .drn_ready        (drn_ready[1]),
    .drn_data         (drn_data[1]),
    .drn_last         (drn_last[1]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[1]),
    .sts_clearing     (sts_clearing[1]),
    .sts_element_done (sts_element_done[1])
  );

  feo_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[2]),
    .lane_id          (3'd2),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[2]),
    .xreq_valid       (xreq_valid[2]),
    .xreq_ready       (xreq_ready[2]),
    .xreq_node        (xreq_node[2]),
    .xreq_addend      (xreq_addend[2]),
    .xreq_op          (xreq_op[2]),
    .xrsp_valid       (xrsp_valid[2]),
    .xrsp_ready       (xrsp_ready[2]),
    .xrsp_data        (xrsp_data[2]),
    .breq_valid       (breq_valid[2]),
    .breq_ready       (breq_ready[2]),
    .breq_node        (breq_node[2]),
    .breq_addend      (breq_addend[2]),
    .breq_op          (breq_op[2]),
    .brsp_valid       (brsp_valid[2]),
    .brsp_ready       (brsp_ready[2]),
    .brsp_data        (brsp_data[2]),
    .ing_valid        (ing_valid[2]),
    .ing_ready        (ing_ready[2]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[2]),
    .drn_ready        (drn_ready[2]),
    .drn_data         (drn_data[2]),
    .drn_last         (drn_last[2]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[2]),
    .sts_clearing     (sts_clearing[2]),
    .sts_element_done (sts_element_done[2])
  );

  feo_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[3]),
    .lane_id          (3'd3),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[3]),
    .xreq_valid       (xreq_valid[3]),
    .xreq_ready       (xreq_ready[3]),
    .xreq_node        (xreq_node[3]),
    .xreq_addend      (xreq_addend[3]),
    .xreq_op          (xreq_op[3]),
    .xrsp_valid       (xrsp_valid[3]),
    .xrsp_ready       (xrsp_ready[3]),
    .xrsp_data        (xrsp_data[3]),
    .breq_valid       (breq_valid[3]),
    .breq_ready       (breq_ready[3]),
    .breq_node        (breq_node[3]),
    .breq_addend      (breq_addend[3]),
    .breq_op          (breq_op[3]),
    .brsp_valid       (brsp_valid[3]),
    .brsp_ready       (brsp_ready[3]),
    .brsp_data        (brsp_data[3]),
    .ing_valid        (ing_valid[3]),
    .ing_ready        (ing_ready[3]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[3]),
    .drn_ready        (drn_ready[3]),
    .drn_data         (drn_data[3]),
    .drn_last         (drn_last[3]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[3]),
    .sts_clearing     (sts_clearing[3]),
    .sts_element_done (sts_element_done[3])
  );

  feo_lane u_lane4 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[4]),
    .lane_id          (3'd4),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[4]),
    .xreq_valid       (xreq_valid[4]),
    .xreq_ready       (xreq_ready[4]),
    .xreq_node        (xreq_node[4]),
    .xreq_addend      (xreq_addend[4]),
    .xreq_op          (xreq_op[4]),
    .xrsp_valid       (xrsp_valid[4]),
    .xrsp_ready       (xrsp_ready[4]),
    .xrsp_data        (xrsp_data[4]),
    .breq_valid       (breq_valid[4]),
    .breq_ready       (breq_ready[4]),
    .breq_node        (breq_node[4]),
    .breq_addend      (breq_addend[4]),
    .breq_op          (breq_op[4]),
    .brsp_valid       (brsp_valid[4]),
    .brsp_ready       (brsp_ready[4]),
    .brsp_data        (brsp_data[4]),
    .ing_valid        (ing_valid[4]),
    .ing_ready        (ing_ready[4]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[4]),
    .drn_ready        (drn_ready[4]),
    .drn_data         (drn_data[4]),
    .drn_last         (drn_last[4]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[4]),
    .sts_clearing     (sts_clearing[4]),
    .sts_element_done (sts_element_done[4])
  );

  feo_lane u_lane5 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[5]),
    .lane_id          (3'd5),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[5]),
    .xreq_valid       (xreq_valid[5]),
    .xreq_ready       (xreq_ready[5]),
    .xreq_node        (xreq_node[5]),
    .xreq_addend      (xreq_addend[5]),
    .xreq_op          (xreq_op[5]),
    .xrsp_valid       (xrsp_valid[5]),
    .xrsp_ready       (xrsp_ready[5]),
    .xrsp_data        (xrsp_data[5]),
    .breq_valid       (breq_valid[5]),
    .breq_ready       (breq_ready[5]),
    .breq_node        (breq_node[5]),
    .breq_addend      (breq_addend[5]),
    .breq_op          (breq_op[5]),
    .brsp_valid       (brsp_valid[5]),
    .brsp_ready       (brsp_ready[5]),
    .brsp_data        (brsp_data[5]),
    .ing_valid        (ing_valid[5]),
    .ing_ready        (ing_ready[5]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[5]),
    .drn_ready        (drn_ready[5]),
    .drn_data         (drn_data[5]),
    .drn_last         (drn_last[5]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[5]),
    .sts_clearing     (sts_clearing[5]),
    .sts_element_done (sts_element_done[5])
  );

  feo_lane u_lane6 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[6]),
    .lane_id          (3'd6),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[6]),
    .xreq_valid       (xreq_valid[6]),
    .xreq_ready       (xreq_ready[6]),
    .xreq_node        (xreq_node[6]),
    .xreq_addend      (xreq_addend[6]),
    .xreq_op          (xreq_op[6]),
    .xrsp_valid       (xrsp_valid[6]),
    .xrsp_ready       (xrsp_ready[6]),
    .xrsp_data        (xrsp_data[6]),
    .breq_valid       (breq_valid[6]),
    .breq_ready       (breq_ready[6]),
    .breq_node        (breq_node[6]),
    .breq_addend      (breq_addend[6]),
    .breq_op          (breq_op[6]),
    .brsp_valid       (brsp_valid[6]),
    .brsp_ready       (brsp_ready[6]),
    .brsp_data        (brsp_data[6]),
    .ing_valid        (ing_valid[6]),
    .ing_ready        (ing_ready[6]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[6]),
    .drn_ready        (drn_ready[6]),
    .drn_data         (drn_data[6]),
    .drn_last         (drn_last[6]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[6]),
    .sts_clearing     (sts_clearing[6]),
    .sts_element_done (sts_element_done[6])
  );

  feo_lane u_lane7 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[7]),
    .lane_id          (3'd7),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (lane_scan_out[7]),
    .xreq_valid       (xreq_valid[7]),
    .xreq_ready       (xreq_ready[7]),
    .xreq_node        (xreq_node[7]),
    .xreq_addend      (xreq_addend[7]),
    .xreq_op          (xreq_op[7]),
    .xrsp_valid       (xrsp_valid[7]),
    .xrsp_ready       (xrsp_ready[7]),
    .xrsp_data        (xrsp_data[7]),
    .breq_valid       (breq_valid[7]),
    .breq_ready       (breq_ready[7]),
    .breq_node        (breq_node[7]),
    .breq_addend      (breq_addend[7]),
    .breq_op          (breq_op[7]),
    .brsp_valid       (brsp_valid[7]),
    .brsp_ready       (brsp_ready[7]),
    .brsp_data        (brsp_data[7]),
    .ing_valid        (ing_valid[7]),
    .ing_ready        (ing_ready[7]),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .drn_valid        (drn_valid[7]),
    .drn_ready        (drn_ready[7]),
    .drn_data         (drn_data[7]),
    .drn_last         (drn_last[7]),
    .cfg_basis_valid  (cfg_basis_valid),
    .cfg_basis_addr   (cfg_basis_addr),
    .cfg_basis_data   (cfg_basis_data),
    .cfg_drain        (cfg_drain),
    .sts_busy         (sts_busy[7]),
    .sts_clearing     (sts_clearing[7]),
    .sts_element_done (sts_element_done[7])
  );

  // crossbar
  feo_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .scan_en         (scan_en),
    .req_valid       (xreq_valid),
    .req_ready       (xreq_ready),
    .req_node        (xreq_node),
    .req_addend      (xreq_addend),
    .req_op          (xreq_op),
    .rsp_valid       (xrsp_valid),
    .rsp_ready       (xrsp_ready),
    .rsp_data        (xrsp_data),
    .bank_req_valid  (breq_valid),
    .bank_req_ready  (breq_ready),
    .bank_req_node   (breq_node),
    .bank_req_addend (breq_addend),
    .bank_req_op     (breq_op),
    .bank_rsp_valid  (brsp_valid),
    .bank_rsp_ready  (brsp_ready),
    .bank_rsp_data   (brsp_data),
    .busy            (xbar_busy)
  );

  // record stream in, drain stream out
  feo_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .drain_start    (cfg_drain),
    .drain_done     (drain_done),
    .core_ready     (core_ready),
    .ingress_enable (ingress_enable),
    .cluster_busy   (cluster_busy),
    .record_active  (record_active),
    .draining       (draining),
    .record_error   (record_error)
  );

  feo_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .scan_en       (scan_en),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .drain_done    (drain_done)
  );

  // register access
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
    .start         (bridge_start),
    .start_load    (bridge_start_load),
    .start_address (bridge_start_address),
    .start_write   (bridge_start_write),
    .start_allowed (bridge_start_allowed),
    .done          (bridge_done),
    .done_error    (bridge_done_error),
    .done_rdata    (bridge_done_rdata),
    .core_ready    (core_ready_fabric)
  );

  feo_ahb_bridge u_bridge (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_sync_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_sync_rst_n),
    .scan_en           (scan_en),
    .start             (bridge_start),
    .start_load        (bridge_start_load),
    .start_address     (bridge_start_address),
    .start_write       (bridge_start_write),
    .start_wdata       (ahb_hwdata),
    .start_allowed     (bridge_start_allowed),
    .done              (bridge_done),
    .done_error        (bridge_done_error),
    .done_rdata        (bridge_done_rdata),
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
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .lane_busy         (sts_busy),
    .lane_clearing     (sts_clearing),
    .lane_element_done (sts_element_done),
    .xbar_busy         (xbar_busy),
    .record_active     (record_active),
    .draining          (draining),
    .record_error      (record_error),
    .ingress_enable    (ingress_enable),
    .core_ready        (core_ready),
    .cluster_busy      (cluster_busy),
    .cfg_basis_valid   (cfg_basis_valid),
    .cfg_basis_addr    (cfg_basis_addr),
    .cfg_basis_data    (cfg_basis_data)
  );

  // chains are stitched in the layout
  assign scan_out = 17'd0;

endmodule
