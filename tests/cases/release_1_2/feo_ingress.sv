// release 1.2 form of rtl/feo_ingress.sv, kept as the failing case of make unit-spine-reset-fails
module feo_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [7:0]   ing_valid,
  input  logic [7:0]   ing_ready,
  output logic [127:0] ing_data,
  output logic         ing_last,
  output logic         drain_start,
  input  logic         drain_done,
  input  logic         core_ready,
  input  logic         ingress_enable,
  input  logic         cluster_busy,
  output logic         record_active,
  output logic         draining,
  output logic         record_error
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_ELEMENT = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  logic         ready_q;
  logic         accept;
  logic [10:0]  beats_left;
  logic [1:0]   record_kind;
  logic         at_header;
  logic [3:0]   header_type;
  logic [10:0]  header_count;
  logic [1:0]   header_kind;
  logic [10:0]  header_payload;
  logic         header_waits_idle;
  logic [1:0]   beat_kind;
  logic         beat_last;
  logic         beat_error;
  logic [10:0]  beats_left_next;
  logic         header_next;
  logic         header_allowed;
  logic         draining_next;
  logic [3:0]   idle_count;
  logic         idle;

  logic [1:0]   fifo_count;
  logic [1:0]   fifo_count_next;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   slot_load;

  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_kind;
  logic         head_first;
  logic         head_last;
  logic         bus_free;
  logic         pop;
  logic         forward;
  logic [2:0]   next_lane;
  logic [2:0]   target_lane;
  logic [2:0]   pick;
  logic         pick_found;
  logic [7:0]   pick_onehot;
  logic [7:0]   target_onehot;
  logic         bus_clk;
  logic         load_paced;

  // record framing at the port
  assign accept = s_axis_tvalid & ready_q;
  assign at_header = beats_left == 11'd0;
  assign header_type = s_axis_tdata[3:0];
  assign header_count = s_axis_tdata[42:32];
  assign header_waits_idle = (header_type == 4'd2) | (header_type == 4'd3);

  always_comb begin
    header_kind = KIND_DROP;
    header_payload = 11'd0;
    case (header_type)
      4'd1: begin
        header_kind = KIND_ELEMENT;
        header_payload = 11'd44;
      end
      4'd2: begin
        if (header_count != 11'd0) begin
          header_kind = KIND_LOAD;
          header_payload = header_count;
        end
      end
      4'd3: begin
        header_kind = KIND_FLUSH;
      end
      default: begin
        header_kind = KIND_DROP;
      end
    endcase
  end

  assign beat_kind = at_header ? header_kind : record_kind;
  assign beat_last = at_header ? (header_payload == 11'd0) : (beats_left == 11'd1);
  assign beat_error = (at_header & (header_kind == KIND_DROP)) | (s_axis_tlast != beat_last);

  always_comb begin
    beats_left_next = beats_left;
    if (accept) begin
      beats_left_next = at_header ? header_payload : beats_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 11'd0;
      record_kind <= KIND_DROP;
      record_error <= 1'b0;
    end else begin
      beats_left <= beats_left_next;
      if (accept && at_header) begin
        record_kind <= header_kind;
      end
      record_error <= accept & beat_error;
    end
  end

  // flush holds the stream until the drain's last beat
  assign draining_next = (draining & ~drain_done) | (accept & at_header & (header_kind == KIND_FLUSH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= draining_next;
    end
  end

  // idle window for vector-load and flush headers
  assign idle = idle_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 4'd0;
    end else if (record_active || cluster_busy) begin
      idle_count <= 4'd0;
    end else if (!idle) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // a header is taken only after it has been seen waiting at the port, so
  // that a vector-load or flush header waits there with tready low. The cycle
  // after a record's last beat is therefore always a bubble
  assign header_next = beats_left_next == 11'd0;
  assign header_allowed = ~accept & s_axis_tvalid & ingress_enable & (~header_waits_idle | idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (fifo_count_next != 2'd2) & core_ready & ~draining_next & (~header_next | header_allowed) & ~load_paced;
    end
  end

  assign s_axis_tready = ready_q & rst_n;

  // a lane writes a vector-load beat as two words, so the port takes one
  // payload beat in every two cycles
  assign load_paced = accept & ~at_header & (record_kind == KIND_LOAD);

  // two-slot buffer behind the port
  always_comb begin
    fifo_count_next = fifo_count;
    if (accept && !pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end else if (!accept && pop) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (accept) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;
    logic [1:0]   kind;
    logic         first;
    logic         last;

    assign slot_load[slot] = accept & (write_slot == 1'(slot));

    feo_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= s_axis_tdata;
      kind <= beat_kind;
      first <= at_header;
      last <= beat_last;
    end
  end

  assign head_valid = fifo_count != 2'd0;
  assign head_data = read_slot ? g_slot[1].data : g_slot[0].data;
  assign head_kind = read_slot ? g_slot[1].kind : g_slot[0].kind;
  assign head_first = read_slot ? g_slot[1].first : g_slot[0].first;
  assign head_last = read_slot ? g_slot[1].last : g_slot[0].last;

  // lane choice for an element header
  always_comb begin
    pick = next_lane;
    pick_found = 1'b0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (ing_ready[3'(next_lane + 3'(offset))]) begin
        pick = 3'(next_lane + 3'(offset));
        pick_found = 1'b1;
      end
    end
  end

  assign pick_onehot = 8'd1 << pick;
  assign target_onehot = 8'd1 << target_lane;

  // broadcast bus
  assign bus_free = &(~ing_valid | ing_ready);
  assign pop = head_valid & bus_free & (~head_first | (head_kind != KIND_ELEMENT) | pick_found);
  assign forward = pop & ((head_kind == KIND_ELEMENT) | (head_kind == KIND_LOAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 8'd0;
      next_lane <= 3'd0;
      target_lane <= 3'd0;
      drain_start <= 1'b0;
    end else begin
      if (pop) begin
        case (head_kind)
          KIND_ELEMENT: begin
            ing_valid <= head_first ? pick_onehot : target_onehot;
          end
          KIND_LOAD: begin
            ing_valid <= 8'hff;
          end
          default: begin
            ing_valid <= 8'd0;
          end
        endcase
      end else begin
        ing_valid <= ing_valid & ~ing_ready;
      end
      if (pop && head_first && head_kind == KIND_ELEMENT) begin
        target_lane <= pick;
        next_lane <= pick + 3'd1;
      end
      drain_start <= pop & (head_kind == KIND_FLUSH);
    end
  end

  feo_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (forward | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    ing_data <= head_data;
    ing_last <= head_last;
  end

  assign record_active = ~at_header | head_valid | (|ing_valid) | drain_start;

endmodule
