// release 1.2 form of rtl/feo_skid.sv, kept as the failing case of make unit-spine-reset-fails
module feo_skid #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2,
  parameter bit RING  = 1'b0,
  parameter bit HEAD  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [DEPTH-1:0] level
);

  // A queue that drives a lane output port offers its head from an output
  // buffer of two slots, so that the port comes from a flop through one 2:1
  // multiplexer whose select is registered: the read slot. out_ready moves only
  // the read slot and the count. A slot loads on the queue's own state: a free
  // slot captures the ring's oldest entry, or the input while the ring is
  // empty, in every cycle. The entries that wait behind the buffer form a ring
  // as below.
  if (RING && HEAD) begin : g_head
    localparam int RING_DEPTH = DEPTH - 2;
    // a slice of at most 20 bits for each copy of the read slot, which its
    // register drives without a buffer
    localparam int SELECTS = (WIDTH + 19) / 20;
    localparam int SLICE = (WIDTH + SELECTS - 1) / SELECTS;

    logic [DEPTH-1:0]   occupied;
    logic [SELECTS-1:0] read_slot_0;
    logic [SELECTS-1:0] read_slot_1;
    logic [1:0][WIDTH-1:0] slot;
    logic [WIDTH-1:0]   candidate;
    logic [WIDTH-1:0]   ring_data;
    logic [DEPTH-1:0]   occupied_kept;
    logic [DEPTH-1:0]   occupied_popped;
    logic ring_empty;
    logic buffer_full;
    logic slot_free;
    logic push;

    assign in_ready = !occupied[DEPTH-1];
    assign out_valid = occupied[0];
    assign level = occupied;

    assign push = in_valid && in_ready;

    // The buffer holds the oldest entries, one or two of them whenever the
    // queue holds any, and the ring the rest.
    assign slot_free = !buffer_full;
    assign candidate = ring_empty ? in_data : ring_data;

    // Occupancy as a thermometer code, next without a pop and with one. A pop
    // only clears bits, so out_ready meets each register through a short cone
    // of two or three gates.
    assign occupied_kept = push ? {occupied[DEPTH-2:0], 1'b1} : occupied;
    assign occupied_popped = !out_valid ? occupied_kept : push ? occupied : {1'b0, occupied[DEPTH-1:1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= '0;
      end else begin
        occupied <= occupied_kept & (occupied_popped | {DEPTH{!out_ready}});
      end
    end

    // The read slot in one-hot form, a pair of registers for each slice:
    // read_slot_0 is high while slot 0 holds the head, read_slot_1 while slot 1
    // does. Each port bit is then one AND-OR of four flops, with no inverter or
    // buffer tree on the select. The pair turns on out_ready alone, so that
    // out_ready meets each of these registers through two or three gates; while
    // the buffer is empty its turns do not matter, as both slots load. The equal
    // copies must not be merged by synthesis.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot_0 <= '1;
        read_slot_1 <= '0;
      end else if (out_ready) begin
        read_slot_0 <= ~read_slot_0;
        read_slot_1 <= ~read_slot_1;
      end
    end

    // An empty buffer loads both slots; one with an entry loads the other slot.
    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic slot_clk;
      logic other_holds_head;
      logic [WIDTH-1:0] value;

      assign slot[i] = value;
      assign other_holds_head = (i == 0) ? read_slot_1[SELECTS-1] : read_slot_0[SELECTS-1];

      feo_clock_gate u_gate (
        .clk         (clk),
        .enable      ((slot_free && (!occupied[0] || other_holds_head)) || !rst_n),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= candidate;
      end
    end

    for (genvar k = 0; k < SELECTS; k++) begin : g_select
      localparam int LOW = k * SLICE;
      localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE - 1 : WIDTH - 1;

      assign out_data[HIGH:LOW] = ({(HIGH - LOW + 1){read_slot_0[k]}} & slot[0][HIGH:LOW])
        | ({(HIGH - LOW + 1){read_slot_1[k]}} & slot[1][HIGH:LOW]);
    end

    if (RING_DEPTH > 0) begin : g_back
      localparam int INDEX_BITS = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;

      logic [INDEX_BITS-1:0] write_index;
      logic [INDEX_BITS-1:0] read_index;
      logic [RING_DEPTH-1:0] waiting;
      logic [RING_DEPTH-1:0][WIDTH-1:0] entry;
      logic ring_push;
      logic ring_pop;
      logic ring_room;

      assign ring_empty = !waiting[0];
      assign ring_data = entry[read_index];

      // the buffer is full when the queue holds two entries more than the ring
      always_comb begin
        buffer_full = occupied[1];
        for (int w = 1; w <= RING_DEPTH; w++) begin
          if (waiting[w-1]) begin
            buffer_full = occupied[w+1];
          end
        end
      end

      // the input waits unless it goes straight to a free slot of the buffer
      assign ring_push = push && !(slot_free && ring_empty);
      assign ring_pop = slot_free && !ring_empty;
      // a full ring frees its oldest entry whenever the buffer has a free slot
      assign ring_room = !waiting[RING_DEPTH-1] || slot_free;

      // ring occupancy as a thermometer code
      if (RING_DEPTH > 1) begin : g_count
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            waiting <= '0;
          end else if (ring_push && !ring_pop) begin
            waiting <= {waiting[RING_DEPTH-2:0], 1'b1};
          end else if (ring_pop && !ring_push) begin
            waiting <= {1'b0, waiting[RING_DEPTH-1:1]};
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            write_index <= '0;
            read_index <= '0;
          end else begin
            if (ring_push) begin
              write_index <= (write_index == INDEX_BITS'(RING_DEPTH - 1)) ? '0 : write_index + 1'b1;
            end
            if (ring_pop) begin
              read_index <= (read_index == INDEX_BITS'(RING_DEPTH - 1)) ? '0 : read_index + 1'b1;
            end
          end
        end
      end else begin : g_flag
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            waiting <= '0;
          end else if (ring_push != ring_pop) begin
            waiting <= ring_push;
          end
        end

        assign write_index = '0;
        assign read_index = '0;
      end

      // the free entry at the write index captures the input in every cycle
      for (genvar i = 0; i < RING_DEPTH; i++) begin : g_entry
        logic entry_clk;
        logic [WIDTH-1:0] value;

        assign entry[i] = value;

        feo_clock_gate u_gate (
          .clk         (clk),
          .enable      ((ring_room && write_index == INDEX_BITS'(i)) || !rst_n),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= in_data;
        end
      end
    end else begin : g_no_back
      assign ring_empty = 1'b1;
      assign ring_data = in_data;
      assign buffer_full = occupied[1];
    end
  // A queue that faces a lane port keeps its entries in place: the free entry
  // at the write index captures the input in every cycle, so that neither
  // in_valid nor out_ready reaches a clock gate or a wide select, only the
  // indices and the count.
  end else if (RING) begin : g_ring
    localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [DEPTH-1:0] occupied;
    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic push;
    logic pop;

    assign in_ready = !occupied[DEPTH-1];
    assign out_valid = occupied[0];
    assign out_data = entry[read_index];
    assign level = occupied;

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;

    // occupancy as a thermometer code
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= '0;
      end else if (push && !pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
      end else begin
        if (push) begin
          write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        if (pop) begin
          read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
      end
    end

    // The entries take the input ports directly. Behind a clock gate their
    // clock would come late, and the hold buffers that the zero minimum port
    // delay then asks for would break setup within the port budget.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [WIDTH-1:0] value;

      assign entry[i] = value;

      always_ff @(posedge clk) begin
        if (in_ready && write_index == INDEX_BITS'(i)) begin
          value <= in_data;
        end
      end
    end
  end else begin : g_shift
    logic [DEPTH-1:0] occupied;
    logic [DEPTH-1:0] occupied_next;
    logic [DEPTH-1:0] occupied_above;
    logic [DEPTH-1:0] occupied_below;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] from_input;
    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic push;
    logic pop;

    // entry 0 is the head, and entries shift towards it on a pop
    assign in_ready = !occupied[DEPTH-1];
    assign out_valid = occupied[0];
    assign out_data = entry[0];
    assign level = occupied;

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;

    // neighbours' occupancy, with a free slot past the ends
    assign occupied_above = {1'b0, occupied[DEPTH-1:1]};
    assign occupied_below = {occupied[DEPTH-2:0], 1'b1};

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          // after the shift the last occupied entry is free for the input
          from_input[i] = push && occupied[i] && !occupied_above[i];
          load[i] = from_input[i] || occupied_above[i];
          occupied_next[i] = from_input[i] || occupied_above[i];
        end else begin
          from_input[i] = push && !occupied[i] && occupied_below[i];
          load[i] = from_input[i];
          occupied_next[i] = occupied[i] || from_input[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= '0;
      end else begin
        occupied <= occupied_next;
      end
    end

    // narrow entries keep an enable, wide ones sit behind a clock gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [WIDTH-1:0] entry_next;
      logic [WIDTH-1:0] value;

      assign entry[i] = value;

      if (i == DEPTH - 1) begin : g_last
        assign entry_next = in_data;
      end else begin : g_inner
        assign entry_next = from_input[i] ? in_data : entry[i+1];
      end

      if (WIDTH >= 8) begin : g_gated
        logic entry_clk;

        feo_clock_gate u_gate (
          .clk         (clk),
          .enable      (load[i] || !rst_n),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= entry_next;
        end
      end else begin : g_enabled
        always_ff @(posedge clk) begin
          if (load[i]) begin
            value <= entry_next;
          end
        end
      end
    end
  end

endmodule
