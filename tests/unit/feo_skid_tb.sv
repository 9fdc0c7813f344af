module feo_skid_tb #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 3,
  parameter bit RING = 1'b1,
  parameter bit HEAD = 1'b1,
  parameter int CYCLES = 60000,
  parameter int SEED = 1
);

  localparam int PHASE_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic [DEPTH-1:0] level;

  feo_skid #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .RING  (RING),
    .HEAD  (HEAD)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .level     (level)
  );

  always #5 clk = ~clk;

  // queue model: the entries, the cycle each was pushed and the cycle it was first offered
  logic [WIDTH-1:0] queue [$];
  int pushed_at [$];
  int offered_at [$];
  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  // what the run has seen
  int pushes = 0;
  int pops = 0;
  int resets = 0;
  int resets_busy = 0;
  int next_cycle_offers = 0;
  int at_level [DEPTH+1];
  int push_pop_at [DEPTH+1];
  int blocked_push_at_full = 0;

  function automatic logic [DEPTH-1:0] thermometer(input int count);
    logic [DEPTH-1:0] code;

    for (int i = 0; i < DEPTH; i++) begin
      code[i] = i < count;
    end
    return code;
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    logic [WIDTH-1:0] value;

    value = '0;
    for (int i = 0; i < WIDTH; i += 32) begin
      value = (value << 32) | WIDTH'($urandom());
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("feo_skid_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // checks on the values ahead of each edge, then the model takes the same handshakes
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1) begin
      int count;
      bit push;
      bit pop;

      count = queue.size();
      if (in_ready !== (count < DEPTH)) begin
        fail($sformatf("in_ready %b with %0d entries held", in_ready, count));
      end
      if (out_valid !== (count > 0)) begin
        fail($sformatf("out_valid %b with %0d entries held", out_valid, count));
      end
      if (level !== thermometer(count)) begin
        fail($sformatf("level %b with %0d entries held", level, count));
      end
      if (count > 0) begin
        if (out_data !== queue[0]) begin
          fail($sformatf("out_data differs from the oldest entry: %h, expected %h", out_data, queue[0]));
        end
        if (offered_at[0] < 0) begin
          offered_at[0] = cycle;
        end
      end

      push = in_valid && count < DEPTH;
      pop = count > 0 && out_ready;
      at_level[count]++;
      if (push && pop) begin
        push_pop_at[count]++;
      end
      if (in_valid && count == DEPTH && out_ready) begin
        blocked_push_at_full++;
      end

      if (pop) begin
        void'(queue.pop_front());
        void'(pushed_at.pop_front());
        void'(offered_at.pop_front());
        pops++;
      end
      if (push) begin
        queue.push_back(in_data);
        pushed_at.push_back(cycle);
        offered_at.push_back(-1);
        pushes++;
      end
      // the latency: an entry that is the oldest after the edge is offered in the next cycle
      if (queue.size() > 0 && offered_at[0] < 0 && pushed_at[0] == cycle) begin
        next_cycle_offers++;
      end
    end
    cycle++;
  end

  // no unknown on the control outputs out of reset
  always @(negedge clk) begin
    if (checking && rst_n === 1'b1) begin
      if ($isunknown({in_ready, out_valid, level})) begin
        fail($sformatf("unknown control output: in_ready %b out_valid %b level %b", in_ready, out_valid, level));
      end
    end
  end

  // A phase holds a chance of in_valid and of out_ready, from always to never.
  int valid_percent;
  int ready_percent;

  function automatic int pick_percent();
    case ($urandom_range(5))
      0: return 100;
      1: return 0;
      2: return 10;
      3: return 90;
      default: return $urandom_range(100);
    endcase
  endfunction

  initial begin
    void'($urandom(SEED));
    in_data = random_data();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int i = 0; i < CYCLES; i++) begin
      if (i % PHASE_CYCLES == 0) begin
        valid_percent = pick_percent();
        ready_percent = pick_percent();
      end
      @(negedge clk);
      // reset in mid-traffic, for one to three cycles
      if ($urandom_range(999) < 2) begin
        resets++;
        if (queue.size() > 0) begin
          resets_busy++;
        end
        rst_n = 1'b0;
        in_valid = $urandom_range(1);
        out_ready = $urandom_range(1);
        in_data = random_data();
        repeat ($urandom_range(1, 3)) @(negedge clk);
        queue.delete();
        pushed_at.delete();
        offered_at.delete();
        rst_n = 1'b1;
      end
      in_valid = $urandom_range(99) < valid_percent;
      out_ready = $urandom_range(99) < ready_percent;
      in_data = random_data();
    end

    // empty the queue
    @(negedge clk);
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (DEPTH + 2) @(negedge clk);
    if (queue.size() != 0 || out_valid !== 1'b0 || level !== '0) begin
      fail($sformatf("%0d entries left in the model, out_valid %b level %b after the queue was emptied",
                     queue.size(), out_valid, level));
    end

    // the run must have reached every fill, pushed and popped together below full, met a push at full and
    // a reset with entries held
    for (int count = 0; count <= DEPTH; count++) begin
      if (at_level[count] == 0) begin
        fail($sformatf("never held %0d entries", count));
      end
      if (count > 0 && count < DEPTH && push_pop_at[count] == 0) begin
        fail($sformatf("never pushed and popped together with %0d entries", count));
      end
    end
    if (blocked_push_at_full == 0 || resets_busy == 0 || next_cycle_offers == 0) begin
      fail($sformatf("pushes refused at full %0d, resets with entries %0d, next-cycle offers %0d",
                     blocked_push_at_full, resets_busy, next_cycle_offers));
    end

    $display("feo_skid_tb: WIDTH %0d DEPTH %0d RING %0d HEAD %0d: %0d cycles, %0d pushes, %0d pops, %0d resets (%0d with entries), %0d entries offered the cycle after their push",
             WIDTH, DEPTH, RING, HEAD, cycle, pushes, pops, resets, resets_busy, next_cycle_offers);
    if (errors != 0) begin
      $display("feo_skid_tb: FAIL, %0d errors", errors);
      $fatal(1, "feo_skid_tb: %0d errors", errors);
    end
    $display("feo_skid_tb: PASS");
    $finish;
  end

endmodule
