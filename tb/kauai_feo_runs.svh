// workload: mesh elements back to back, figure in steady state

task automatic run_workload();
  int first;
  int last;
  longint cycles;
  int records;
  longint figure;
  start_up();
  load_basis(0);
  send(1);
  first = header_cycle.size() + 32;
  send(1);
  wait_drains(1);
  last = header_cycle.size() - 1;
  if (last - first < 64) begin
    fail($sformatf("only %0d element records after the first 32, too few for the figure", last - first));
  end else begin
    cycles = header_cycle[last] - header_cycle[first];
    records = last - first;
    figure = (8 * cycles + records - 1) / records;
    $display("element headers %0d to %0d accepted %0d cycles apart", first, last, cycles);
    $display("FIGURE element_cycles %0d", figure);
  end
  check_elements();
  cycles_check("CYCLES after the workload's drain");
endtask

// disjoint nodes, fast then slow stream, five records a lane

task automatic run_buffers();
  start_up();
  load_basis(0);
  send(1);
  source_gap = 0;
  send(1);
  wait_drains(1);
  source_gap = 50;
  sink_stall = 20;
  send(1);
  wait_drains(2);
  source_gap = 0;
  sink_stall = 0;
  send(1);
  wait_drains(3);
  check_elements();
  cycles_check("CYCLES after the third drain");
endtask

// nodes shared across lanes

task automatic run_shared();
  start_up();
  load_basis(0);
  send(1);
  source_gap = 10;
  sink_stall = 10;
  send(1);
  wait_drains(1);
  check_elements();
  cycles_check("CYCLES after the drain");
endtask

// every lane adding to one node

task automatic run_hotspot();
  start_up();
  load_basis(0);
  send(1);
  send(1);
  wait_drains(1);
  cycles_check("CYCLES after the first drain");

  // gathers queued at bank 7 behind a lane that waits at bank 3
  send(1);
  wait_drains(2);
  cycles_check("CYCLES after the second drain");

  // the same at bank 0
  send(1);
  wait_drains(3);
  cycles_check("CYCLES after the third drain");

  // lone elements, the last scatter-add crossing into a bank with the rest idle
  send(1);
  wait_drains(4);
  check_elements();
  cycles_check("CYCLES after the lone elements' drain");
endtask

// vector loads across banks and around the top, read back by gathers

task automatic run_vector();
  start_up();
  load_basis(0);
  send(1);
  source_gap = 30;
  send(1);
  wait_drains(1);
  source_gap = 0;
  send(1);
  wait_drains(2);
  check_elements();
  cycles_check("CYCLES after the second drain");
endtask

// vector-load payload taken at most one beat every two cycles

task automatic run_load_pace();
  check_pace = 1'b1;
  start_up();
  send(1);
  wait_idle();
endtask

// STATUS and CYCLES while a flush drains and clears the output vector, and right after

task automatic check_clear();
  read_check(REG_STATUS, 32'h0000_0003, "STATUS while a drain clears the output vector");
  cycles_check_running("CYCLES early in drain 2");
  wait_core(100);
  cycles_check_running("CYCLES 100 cycles later in drain 2");
  wait_drains(3);
  read_check(REG_STATUS, 32'h0000_0000, "STATUS right after the drain");
  cycles_check("CYCLES right after the drain");
  wait_core(200);
  cycles_check("CYCLES 200 cycles after the drain");
endtask

// flush under backpressure, element records right behind it

task automatic run_flush();
  start_up();
  load_basis(0);
  send(1);
  sink_stall = 50;
  hold_drain = 0;
  hold_beat = 900;
  hold_length = 400;
  send_start(1);
  while (!(drains_closed == 0 && drain_beat >= 900)) begin
    @(negedge core_clk);
  end
  hold_drain = 1;
  hold_beat = 0;
  hold_length = 300;
  wait_core(20);
  read_check(REG_STATUS, 32'h0000_0003, "STATUS while a drain is stalled");
  send_wait();
  wait_drains(2);
  sink_stall = 80;
  send(1);
  check_clear();
  check_elements();
endtask

// basis table: full window, then low and high halves out of order

task automatic run_basis();
  start_up();
  load_basis(0);
  send(1);
  send(1);
  wait_drains(1);
  wait_idle();
  load_basis(1);
  send(1);
  wait_drains(2);
  check_elements();
  cycles_check("CYCLES after the second drain");
endtask

// register map, error responses and record errors

task automatic run_registers();
  logic [31:0] status;
  longint since;
  int beats;
  int headers;
  start_up();

  read_check(REG_ID, ID_VALUE, "ID");
  read_check(REG_CTRL, 32'h0000_0001, "CTRL after reset");
  read_check(REG_STATUS, 32'h0000_0000, "STATUS after reset");
  read_check(REG_ELEMENTS, 32'h0000_0000, "ELEMENTS after reset");
  cycles_check("CYCLES after reset");

  error_check(1'b0, 12'h014, "unmapped address");
  error_check(1'b1, 12'h014, "unmapped address");
  error_check(1'b0, 12'h3FC, "unmapped address");
  error_check(1'b0, 12'h800, "unmapped address");
  error_check(1'b1, 12'hFFC, "unmapped address");
  error_check(1'b0, 12'h001, "misaligned address");
  error_check(1'b1, 12'h006, "misaligned address");
  error_check(1'b1, 12'h403, "misaligned address");
  error_check(1'b0, REG_ID, "byte read", 3'd0);
  error_check(1'b0, REG_STATUS, "halfword read", 3'd1);
  error_check(1'b0, REG_CYCLES, "doubleword read", 3'd3);
  error_check(1'b1, REG_CTRL, "halfword write", 3'd1);
  error_check(1'b1, REG_ID, "write to a read-only register");
  error_check(1'b1, REG_ELEMENTS, "write to a read-only register");
  error_check(1'b1, REG_CYCLES, "write to a read-only register");
  error_check(1'b0, REG_BASIS, "read of the basis window");
  error_check(1'b0, 12'h5A0, "read of the basis window");
  error_check(1'b0, 12'h7FC, "read of the basis window");

  // IDLE and BUSY get a zero-wait OKAY
  ahb_single(1'b0, 12'h014, '0, WORD, IDLE);
  if (xfer_error[0] !== 1'b0 || xfer_waits[0] != 0) begin
    fail($sformatf("IDLE transfer: expected zero-wait OKAY, seen response %b after %0d wait states", xfer_error[0], xfer_waits[0]));
  end
  ahb_single(1'b1, 12'h001, '0, 3'd0, BUSY);
  if (xfer_error[0] !== 1'b0 || xfer_waits[0] != 0) begin
    fail($sformatf("BUSY transfer: expected zero-wait OKAY, seen response %b after %0d wait states", xfer_error[0], xfer_waits[0]));
  end

  // pipelined NONSEQ and SEQ reads
  xfer_count = 0;
  xfer_set(0, 1'b0, REG_ID, '0, WORD, NONSEQ);
  xfer_set(1, 1'b0, REG_CTRL, '0, WORD, SEQ);
  xfer_set(2, 1'b0, REG_STATUS, '0, WORD, NONSEQ);
  xfer_set(3, 1'b0, REG_ID, '0, WORD, SEQ);
  ahb_execute();
  if (xfer_error[0] !== 1'b0 || xfer_rdata[0] !== ID_VALUE || xfer_error[1] !== 1'b0 || xfer_rdata[1] !== 32'h1
      || xfer_error[2] !== 1'b0 || xfer_rdata[2] !== 32'h0 || xfer_error[3] !== 1'b0 || xfer_rdata[3] !== ID_VALUE) begin
    fail($sformatf("pipelined reads: expected %08h 1 0 %08h, seen %08h/%b %08h/%b %08h/%b %08h/%b", ID_VALUE, ID_VALUE,
                   xfer_rdata[0], xfer_error[0], xfer_rdata[1], xfer_error[1], xfer_rdata[2], xfer_error[2], xfer_rdata[3], xfer_error[3]));
  end

  write_check(REG_CTRL, 32'hFFFF_FFFF, "CTRL");
  read_check(REG_CTRL, 32'h0000_0001, "CTRL upper bits");
  load_basis(0);
  send(1);

  // ingress_enable low holds records back
  write_check(REG_CTRL, 32'h0000_0000, "CTRL");
  read_check(REG_CTRL, 32'h0000_0000, "CTRL");
  beats = stream_beats;
  send_start(1);
  wait_core(300);
  if (stream_beats != beats) begin
    fail($sformatf("%0d record beats accepted with ingress_enable 0", stream_beats - beats));
  end
  write_check(REG_CTRL, 32'h0000_0001, "CTRL");
  send_wait();

  // record errors, sticky and cleared by a write of 1
  for (int segment = 0; segment < 5; segment++) begin
    send(1);
    wait_core(20);
    read_check(REG_STATUS, 32'h0000_0100, $sformatf("record_error after faulty segment %0d", segment), 32'h0000_0100);
    if (segment == 0) begin
      write_check(REG_STATUS, 32'hFFFF_FEFF, "STATUS write of 0 to record_error");
      read_check(REG_STATUS, 32'h0000_0100, "record_error after a write of 0", 32'h0000_0100);
      ahb_single(1'b1, REG_STATUS, 32'h0000_0100, WORD, IDLE);
      read_check(REG_STATUS, 32'h0000_0100, "record_error after an IDLE transfer", 32'h0000_0100);
    end
    write_check(REG_STATUS, 32'h0000_0100, "STATUS write of 1 to record_error");
    read_check(REG_STATUS, 32'h0000_0000, "record_error after a write of 1", 32'h0000_0100);
  end

  // a record already begun is finished
  source_gap = 60;
  send_start(1);
  wait_beats(11);
  write_check(REG_CTRL, 32'h0000_0000, "CTRL");
  since = core_cycle;
  while (segment_beats < 45 && core_cycle - since < 3000) begin
    @(negedge core_clk);
  end
  if (segment_beats != 45) begin
    fail($sformatf("the record in progress stopped after %0d beats when ingress_enable fell", segment_beats));
  end
  wait_core(300);
  if (segment_beats != 45) begin
    fail($sformatf("%0d beats of a new record accepted with ingress_enable 0", segment_beats - 45));
  end
  write_check(REG_CTRL, 32'h0000_0001, "CTRL");
  send_wait();
  source_gap = 0;

  // CYCLES holds still while idle
  cycles_mark();
  wait_core(200);
  cycles_check("CYCLES 200 cycles into an idle stretch");

  // basis writes while busy end with ERROR and leave the table alone
  headers = element_headers;
  send_start(1);
  while (element_headers < headers + 3) begin
    @(negedge core_clk);
  end
  read_check(REG_STATUS, 32'h0000_0001, "STATUS while elements run");
  error_check(1'b1, REG_BASIS + 12'h004, "basis write while busy");
  error_check(1'b1, REG_BASIS + 12'h000, "basis write while busy");
  error_check(1'b1, REG_BASIS + 12'h044, "basis write while busy");
  send_wait();
  wait_drains(1);
  read_check(REG_STATUS, 32'h0000_0000, "STATUS at the end");
  cycles_check("CYCLES after 8 elements and a drain");
  check_elements();
endtask

// core reset in mid-record and in mid-drain

task automatic run_core_reset();
  start_up();
  load_basis(0);
  send(1);
  send(1);
  poll_elements(8);
  read_check(REG_STATUS, 32'h0000_0100, "record_error before the core reset", 32'h0000_0100);

  // reset at beat 20 of the second element record, with a read in flight
  send_start(1);
  wait_beats(64);
  ahb_taken = 1'b0;
  fork
    ahb_single(1'b0, REG_CYCLES, '0);
  join_none
  while (!ahb_taken) begin
    @(negedge core_clk);
  end
  core_reset_assert();
  while (ahb_running) begin
    @(negedge core_clk);
  end
  if (xfer_done[0] !== 1'b1 || xfer_error[0] !== 1'b1) begin
    fail($sformatf("read cut by the core reset: expected ERROR, seen done %b response %b", xfer_done[0], xfer_error[0]));
  end
  send_start(1);
  core_reset_release(6);
  poll_ready(1'b1);
  read_check(REG_STATUS, 32'h0000_0000, "STATUS after the core reset", 32'h0000_0104);
  read_check(REG_CTRL, 32'h0000_0001, "CTRL after the core reset");
  read_check(REG_ELEMENTS, 32'h0000_0000, "ELEMENTS after the core reset");
  send_wait();
  wait_drains(1);

  // reset at beat 500 of a drain
  send_start(1);
  while (!(drains_closed == 1 && drain_beat >= 500)) begin
    @(negedge core_clk);
  end
  core_reset_assert();
  send_start(1);
  core_reset_release(6);
  poll_ready(1'b1);
  send_wait();
  wait_drains(3);
  check_elements();
  cycles_check("CYCLES after the drain behind the second core reset");
endtask

// core reset while lanes wait on the crossbar for one node

task automatic run_core_reset_stall();
  int target [4] = '{10, 16, 12, 14};
  int delay [4] = '{0, 25, 50, 75};
  start_up();
  load_basis(0);
  send(1);

  // the reset points are spread because the stalls cannot be seen from outside
  for (int round = 0; round < 4; round++) begin
    send_start(1);
    poll_elements(target[round]);
    wait_core(delay[round]);
    core_reset_assert();
    core_reset_release(4);
    poll_ready(1'b1);
    cycles_check("CYCLES after the clear");
    wait_core(300);
    send(1);
    wait_drains(round + 1);
    cycles_check("CYCLES after a drain from idle");
  end

  // lane 4 emptied ahead of the lanes adding into the hot node
  send(1);
  wait_drains(5);
  cycles_check("CYCLES after the drain behind lane 4's records");
  send(1);
  wait_drains(6);
  check_elements();
  cycles_check("CYCLES after the last drain");
endtask

// one-cycle fabric resets in mid-read while the core runs

task automatic fabric_trial(input int trial, input int delay, input int length, inout int cut);
  logic [11:0] addr;
  addr = trial % 3 == 0 ? REG_ELEMENTS : (trial % 3 == 1 ? REG_CYCLES : REG_STATUS);
  ahb_taken = 1'b0;
  fork
    ahb_single(1'b0, addr, '0);
  join_none
  while (!ahb_taken) begin
    @(negedge fabric_clk);
  end
  repeat (delay) begin
    @(posedge fabric_clk);
  end
  #(fabric_half * 0.3);
  if (!xfer_done[0]) begin
    cut++;
  end
  fabric_rst_n = 1'b0;
  repeat (length) begin
    @(posedge fabric_clk);
  end
  // released after the falling edge, so the access below is sampled on the next rising edge
  #(fabric_half * 1.2);
  while (ahb_running) begin
    @(negedge fabric_clk);
    #(fabric_half * 0.2);
  end
  fabric_rst_n = 1'b1;
  if (trial % 2 == 0) begin
    ahb_single(1'b0, REG_ID, '0, WORD, NONSEQ, 1'b1);
    if (xfer_error[0] !== 1'b0 || xfer_rdata[0] !== ID_VALUE) begin
      fail($sformatf("read of ID right after fabric reset %0d: expected %08h OKAY, seen %08h response %b", trial, ID_VALUE, xfer_rdata[0],
                     xfer_error[0]));
    end
  end else begin
    ahb_single(1'b1, REG_CTRL, 32'h0000_0000, WORD, NONSEQ, 1'b1);
    if (xfer_error[0] !== 1'b0) begin
      fail($sformatf("write of CTRL right after fabric reset %0d: expected OKAY, seen ERROR", trial));
    end
    read_check(REG_CTRL, 32'h0000_0000, $sformatf("CTRL written right after fabric reset %0d", trial));
    write_check(REG_CTRL, 32'h0000_0001, "CTRL");
    read_check(REG_CTRL, 32'h0000_0001, "CTRL");
  end
endtask

task automatic run_fabric_reset();
  int cut;
  int waits;
  start_up();
  load_basis(0);
  send(1);
  source_gap = 10;
  send_start(1);
  while (element_headers < 10) begin
    @(negedge core_clk);
  end

  // the resets fall at points spread over the wait states of a plain read
  ahb_single(1'b0, REG_ELEMENTS, '0);
  waits = xfer_waits[0];
  $display("a register read takes %0d wait states", waits);
  cut = 0;
  for (int trial = 0; trial < 8; trial++) begin
    fabric_trial(trial, trial * waits / 7, 1, cut);
  end
  fabric_trial(8, waits / 2, 10, cut);
  $display("%0d of 9 fabric resets fell in the middle of a read", cut);
  if (cut < 4) begin
    fail($sformatf("only %0d of 9 fabric resets fell in the middle of a read", cut));
  end
  send_wait();
  wait_drains(1);
  check_elements();
endtask
