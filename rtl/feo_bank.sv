module feo_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         breq_valid,
  output logic         breq_ready,
  input  logic [8:0]   breq_node,
  input  logic [31:0]  breq_addend,
  input  logic         breq_op,
  output logic         brsp_valid,
  input  logic         brsp_ready,
  output logic [31:0]  brsp_data,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [7:0]   load_word,
  input  logic [63:0]  load_data,
  input  logic         drain_start,
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [127:0] drn_data,
  output logic         drn_last,
  output logic         busy,
  output logic         clearing
);

  localparam logic OP_ADD = 1'b1;

  // request skid buffer
  logic        head_valid;
  logic [41:0] head;
  logic        head_op;
  logic [31:0] head_addend;
  logic [8:0]  head_node;
  logic [1:0]  request_level;
  logic        ready_idle;
  logic        ready_taken;
  logic        issue;

  feo_skid #(
    .WIDTH (42),
    .DEPTH (2),
    .RING  (1'b1)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (breq_valid && breq_ready),
    .in_ready  (),
    .in_data   ({breq_op, breq_addend, breq_node}),
    .out_valid (head_valid),
    .out_ready (issue),
    .out_data  (head),
    .level     (request_level)
  );

  assign head_op = head[41];
  assign head_addend = head[40:9];
  assign head_node = head[8:0];

  // issue in arrival order
  logic       hazard;
  logic       wait_add;
  logic       issue_add;
  logic       issue_gather;
  logic       gather_read;
  logic       gather_half;
  logic       gather_room;
  logic [1:0] response_level;

  assign wait_add = head_valid && head_op == OP_ADD && hazard;
  assign issue_add = head_valid && head_op == OP_ADD && !hazard;

  // a gather is read only if its response will find a free entry
  assign gather_room = gather_read ? !response_level[0] : !response_level[1];
  assign issue_gather = head_valid && head_op != OP_ADD && gather_room;
  assign issue = issue_add || issue_gather;

  // clear after reset
  logic [6:0] clear_address;
  logic       clear_last;

  assign clear_last = clearing && clear_address == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clear_last) begin
        clearing <= 1'b0;
      end
    end
  end

  // breq_ready register, also low during the clear and after a wait
  // Its next value without and with a request taken now comes from registered state alone, so that
  // breq_valid passes one multiplexer before the register.
  assign ready_idle = !(!issue && request_level[1]) && (!clearing || clear_last) && !wait_add;
  assign ready_taken = ready_idle && !(!issue && request_level[0] && breq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      breq_ready <= 1'b0;
    end else begin
      breq_ready <= breq_valid ? ready_taken : ready_idle;
    end
  end

  // input vector and the gather response
  logic        load_write;
  logic [63:0] vector_rdata;

  assign load_ready = !(head_valid && head_op != OP_ADD);
  assign load_write = load_valid && load_ready;

  feo_sram_256x64 u_vector (
    .clk   (clk),
    .ce    (issue_gather || load_write),
    .we    (load_write),
    .addr  (load_write ? load_word : head_node[8:1]),
    .wdata (load_data),
    .rdata (vector_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_read <= 1'b0;
    end else begin
      gather_read <= issue_gather;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_gather) begin
      gather_half <= head_node[0];
    end
  end

  logic response_ready;

  feo_skid #(
    .WIDTH (32),
    .DEPTH (2),
    .RING  (1'b1),
    .HEAD  (1'b1)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (gather_read),
    .in_ready  (response_ready),
    .in_data   (gather_half ? vector_rdata[63:32] : vector_rdata[31:0]),
    .out_valid (brsp_valid),
    .out_ready (brsp_ready),
    .out_data  (brsp_data),
    .level     (response_level)
  );

  // read-modify-write
  logic [63:0] acc0_rdata;
  logic [63:0] acc1_rdata;
  logic        write_valid;
  logic [8:0]  write_node;
  logic [31:0] write_sum;
  logic        rmw_busy;

  feo_rmw u_rmw (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_node    (head_node),
    .hazard       (hazard),
    .issue        (issue_add),
    .issue_addend (head_addend),
    .acc0_rdata   (acc0_rdata),
    .acc1_rdata   (acc1_rdata),
    .write_valid  (write_valid),
    .write_node   (write_node),
    .write_sum    (write_sum),
    .busy         (rmw_busy)
  );

  // drain: read four values a beat and zero them behind the read
  logic       drain_reading;
  logic [6:0] drain_address;
  logic       drain_read;
  logic       drain_arriving;
  logic       drain_arriving_last;
  logic [2:0] drain_level;
  logic       drain_room;
  logic       drain_queue_ready;

  // a beat is read only if it will find a free entry
  assign drain_room = drain_arriving ? !drain_level[1] : !drain_level[2];
  assign drain_read = drain_reading && drain_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_reading <= 1'b0;
      drain_address <= '0;
      drain_arriving <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_reading <= 1'b1;
      end else if (drain_read && drain_address == 7'd127) begin
        drain_reading <= 1'b0;
      end
      if (drain_read) begin
        drain_address <= drain_address + 1'b1;
      end
      drain_arriving <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_arriving_last <= drain_address == 7'd127;
    end
  end

  feo_skid #(
    .WIDTH (129),
    .DEPTH (3),
    .RING  (1'b1),
    .HEAD  (1'b1)
  ) u_drain (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (drain_arriving),
    .in_ready  (drain_queue_ready),
    .in_data   ({drain_arriving_last, acc1_rdata, acc0_rdata}),
    .out_valid (drn_valid),
    .out_ready (drn_ready),
    .out_data  ({drn_last, drn_data}),
    .level     (drain_level)
  );

  // accumulators: node p is in accumulator p[1], word p[8:2], half p[0]
  logic       zeroing;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [1:0] write_mask;

  assign zeroing = clearing || drain_read;
  assign read_address = drain_reading ? drain_address : head_node[8:2];
  assign write_address = clearing ? clear_address : drain_reading ? drain_address : write_node[8:2];
  assign write_mask = zeroing ? 2'b11 : {write_node[0], !write_node[0]};

  feo_rf_128x64 u_acc0 (
    .clk   (clk),
    .wen   (zeroing || (write_valid && !write_node[1])),
    .waddr (write_address),
    .wdata (zeroing ? 64'd0 : {write_sum, write_sum}),
    .wmask (write_mask),
    .ren   (drain_read || (issue_add && !head_node[1])),
    .raddr (read_address),
    .rdata (acc0_rdata)
  );

  feo_rf_128x64 u_acc1 (
    .clk   (clk),
    .wen   (zeroing || (write_valid && write_node[1])),
    .waddr (write_address),
    .wdata (zeroing ? 64'd0 : {write_sum, write_sum}),
    .wmask (write_mask),
    .ren   (drain_read || (issue_add && head_node[1])),
    .raddr (read_address),
    .rdata (acc1_rdata)
  );

  assign busy = head_valid || gather_read || brsp_valid || rmw_busy || drain_reading || drain_arriving
    || drn_valid || clearing;

  // the queues are never offered more than they hold
  assert property (@(posedge clk) disable iff (!rst_n) gather_read |-> response_ready);
  assert property (@(posedge clk) disable iff (!rst_n) drain_arriving |-> drain_queue_ready);

  // a drain starts on an idle bank, so its port use never meets an add
  assert property (@(posedge clk) disable iff (!rst_n) drain_start |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n) drain_reading |-> !(breq_valid && breq_ready && breq_op == OP_ADD));

endmodule
