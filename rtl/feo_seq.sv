module feo_seq #(
  parameter int FMA_PIPES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_written,
  input  logic [1:0]  gathered_count,
  output logic [1:0]  computed_count,
  output logic        basis_read,
  output logic [6:0]  basis_address,
  input  logic        basis_grant,
  input  logic [63:0] basis_rdata,
  output logic        factor_enable,
  output logic        factor_write,
  output logic [7:0]  factor_address,
  output logic [63:0] factor_wdata,
  input  logic [63:0] factor_rdata,
  output logic        busy
);

  localparam int SLOTS = (FMA_PIPES == 2) ? 2 : 1;
  localparam int ROLE1_OFFSET = (FMA_PIPES == 2) ? 1 : 3;
  localparam logic [3:0] WRITE_START = (FMA_PIPES == 2) ? 4'd8 : 4'd10;
  localparam logic [6:0] LAST_ENTRY = 7'd76;

  localparam logic [2:0] PASS_PT = 3'd3;
  localparam logic [2:0] PASS_YT = 3'd5;
  localparam logic [2:0] PASS_XT = 3'd6;

  localparam logic [1:0] MEMORY_RF0 = 2'd1;
  localparam logic [1:0] MEMORY_RF1 = 2'd2;
  localparam logic [1:0] MEMORY_BASIS = 2'd3;

  localparam logic [1:0] TARGET_RF0 = 2'd1;
  localparam logic [1:0] TARGET_RF1 = 2'd2;
  localparam logic [1:0] TARGET_FACTOR = 2'd3;

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  // factor word of a point item, base + 3n + word with n = i + 3j + 9k
  function automatic logic [7:0] factor_location(input logic [1:0] buffer, input logic [1:0] order_low, input logic [1:0] order_middle,
                                                 input logic [1:0] order_high, input logic [1:0] word);
    logic [4:0] node;

    node = 5'(order_high) + 5'd3 * 5'(order_middle) + 5'd9 * 5'(order_low);
    return 8'd82 * 8'(buffer) + 8'd3 * 8'(node) + 8'(word);
  endfunction

  function automatic logic [31:0] factor_select(input logic [2:0][63:0] words, input logic [1:0] output_index, input logic [1:0] term);
    logic [1:0] low;
    logic [1:0] high;
    logic [2:0] index;

    low = (output_index < term) ? output_index : term;
    high = (output_index < term) ? term : output_index;
    index = (low == 2'd0) ? 3'(high) : (low == 2'd1) ? 3'(high) + 3'd2 : 3'd5;
    return index[0] ? words[index[2:1]][63:32] : words[index[2:1]][31:0];
  endfunction

  // rotation phase
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    end
  end

  // slot pair state
  logic [SLOTS-1:0] current_valid;
  logic [SLOTS-1:0] current_final;
  logic [1:0]       current_buffer [SLOTS];
  logic [2:0]       current_term [SLOTS];
  logic [2:0]       current_last [SLOTS];
  logic [SLOTS-1:0] pending_valid;
  logic [SLOTS-1:0] pending_final;
  logic [1:0]       pending_buffer [SLOTS];
  logic [2:0]       pending_last [SLOTS];

  logic [1:0] current_item_valid [SLOTS];
  logic [2:0] current_pass [SLOTS][2];
  logic [1:0] current_array [SLOTS][2];
  logic [4:0] current_line [SLOTS][2];
  logic [1:0] current_low [SLOTS][2];
  logic [1:0] current_middle [SLOTS][2];
  logic [1:0] current_high [SLOTS][2];
  logic [1:0] pending_item_valid [SLOTS];
  logic [2:0] pending_pass [SLOTS][2];
  logic [1:0] pending_array [SLOTS][2];
  logic [4:0] pending_line [SLOTS][2];
  logic [1:0] pending_low [SLOTS][2];
  logic [1:0] pending_middle [SLOTS][2];
  logic [1:0] pending_high [SLOTS][2];

  logic       issue_active;
  logic [6:0] issue_entry;
  logic [1:0] issue_buffer;
  logic [1:0] start_buffer;
  logic [1:0] started_count;

  logic dirty;
  logic copying;
  logic [3:0] copy_word;
  logic copy_capture;
  logic [3:0] copy_capture_word;
  logic [31:0] table_value [18];

  logic start_ready;
  logic idle;

  assign idle = !(|current_valid) && !(|pending_valid) && !issue_active;
  assign start_ready = (gathered_count != started_count) && !dirty && !copying;

  logic [SLOTS-1:0] decide;
  logic [SLOTS-1:0] advance;
  logic [SLOTS-1:0] slot_free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_control
    assign decide[s] = (phase == 3'((3 * s + 3) % 6));
    assign advance[s] = (phase == 3'((3 * s + 2) % 6));
    assign slot_free[s] = !pending_valid[s] && (!current_valid[s] || current_term[s] == current_last[s]);
  end

  logic [SLOTS-1:0] take;
  logic [6:0]       take_entry;

  always_comb begin
    take = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (decide[s] && slot_free[s] && (issue_active || start_ready)) begin
        take[s] = 1'b1;
      end
    end
  end

  assign take_entry = issue_active ? issue_entry : 7'd0;

  // The items of the next entry are decoded over two registered stages. Decisions are at least three
  // cycles apart, so the second stage always holds the entry that the next decision takes.
  logic       decoded_valid [2];
  logic [2:0] decoded_pass [2];
  logic [1:0] decoded_array [2];
  logic [4:0] decoded_line [2];
  logic       first_valid [2];
  logic [2:0] first_pass [2];
  logic [1:0] first_array [2];
  logic [4:0] first_line [2];
  logic       item_valid [2];
  logic [2:0] item_pass [2];
  logic [1:0] item_array [2];
  logic [4:0] item_line [2];
  logic [1:0] item_low [2];
  logic [1:0] item_middle [2];
  logic [1:0] item_high [2];

  for (genvar r = 0; r < 2; r++) begin : g_item
    feo_seq_item u_item (
      .entry (take_entry),
      .role  (1'(r)),
      .valid (decoded_valid[r]),
      .pass  (decoded_pass[r]),
      .array (decoded_array[r]),
      .line  (decoded_line[r])
    );

    always_ff @(posedge clk) begin
      first_valid[r] <= decoded_valid[r];
      first_pass[r] <= decoded_pass[r];
      first_array[r] <= decoded_array[r];
      first_line[r] <= decoded_line[r];
      item_valid[r] <= first_valid[r];
      item_pass[r] <= first_pass[r];
      item_array[r] <= first_array[r];
      item_line[r] <= first_line[r];
      item_low[r] <= 2'(first_line[r] % 5'd3);
      item_middle[r] <= 2'((first_line[r] / 5'd3) % 5'd3);
      item_high[r] <= 2'(first_line[r] / 5'd9);
    end
  end

  // six-term chains, of Q1 in the transposed pass along y and of the last pass
  logic [2:0] take_last;

  assign take_last = (item_pass[0] == PASS_XT || (item_pass[0] == PASS_YT && item_array[0] == 2'd1)) ? 3'd5 : 3'd2;

  // entry issue, in program order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_entry <= 7'd0;
      issue_buffer <= 2'd0;
      start_buffer <= 2'd0;
      started_count <= 2'd0;
    end else if (|take) begin
      if (!issue_active) begin
        issue_active <= 1'b1;
        issue_entry <= 7'd1;
        issue_buffer <= start_buffer;
        start_buffer <= next_buffer(start_buffer);
        started_count <= started_count + 2'd1;
      end else if (issue_entry == LAST_ENTRY) begin
        issue_active <= 1'b0;
      end else begin
        issue_entry <= issue_entry + 7'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid[s] <= 1'b0;
        pending_valid[s] <= 1'b0;
        current_term[s] <= 3'd0;
      end else begin
        if (take[s]) begin
          pending_valid[s] <= 1'b1;
        end
        if (advance[s]) begin
          if (current_valid[s] && current_term[s] != current_last[s]) begin
            current_term[s] <= current_term[s] + 3'd1;
          end else if (pending_valid[s]) begin
            current_valid[s] <= 1'b1;
            current_term[s] <= 3'd0;
            pending_valid[s] <= 1'b0;
          end else begin
            current_valid[s] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[s]) begin
        pending_final[s] <= issue_active && issue_entry == LAST_ENTRY;
        pending_buffer[s] <= issue_active ? issue_buffer : start_buffer;
        pending_last[s] <= take_last;
        for (int r = 0; r < 2; r++) begin
          pending_item_valid[s][r] <= item_valid[r];
          pending_pass[s][r] <= item_pass[r];
          pending_array[s][r] <= item_array[r];
          pending_line[s][r] <= item_line[r];
          pending_low[s][r] <= item_low[r];
          pending_middle[s][r] <= item_middle[r];
          pending_high[s][r] <= item_high[r];
        end
      end
      if (advance[s] && !(current_valid[s] && current_term[s] != current_last[s]) && pending_valid[s]) begin
        current_final[s] <= pending_final[s];
        current_buffer[s] <= pending_buffer[s];
        current_last[s] <= pending_last[s];
        for (int r = 0; r < 2; r++) begin
          current_item_valid[s][r] <= pending_item_valid[s][r];
          current_pass[s][r] <= pending_pass[s][r];
          current_array[s][r] <= pending_array[s][r];
          current_line[s][r] <= pending_line[s][r];
          current_low[s][r] <= pending_low[s][r];
          current_middle[s][r] <= pending_middle[s][r];
          current_high[s][r] <= pending_high[s][r];
        end
      end
    end
  end

  // Term setup runs one role a cycle through a shared decoder. The item and term are picked a cycle
  // ahead, which for role 0 is the cycle of the advance, so the pick takes the state the advance leaves.
  logic       select_any;
  logic       select_slot;
  logic       select_role;
  logic       select_continue;
  logic       setup_any;
  logic       setup_slot;
  logic       setup_role;
  logic       setup_valid;
  logic       setup_final;
  logic [2:0] setup_pass;
  logic [1:0] setup_array;
  logic [4:0] setup_line;
  logic [1:0] setup_low;
  logic [1:0] setup_middle;
  logic [2:0] setup_term;
  logic [1:0] setup_buffer;
  logic [1:0] setup_point_j;
  logic [1:0] setup_point_k;
  logic [4:0] setup_node;
  logic [4:0] setup_line_y;
  logic [4:0] setup_line_z;
  logic [4:0] setup_line_yt;
  logic [4:0] setup_point_order;
  logic       decode_valid;
  logic       decode_last;
  logic [1:0] decode_read_memory;
  logic [6:0] decode_read_address;
  logic       decode_read_half;
  logic       decode_coef_factor;
  logic [4:0] decode_coef_base;
  logic       decode_coef_stride3;
  logic [1:0] decode_coef_term;
  logic [1:0] decode_write_target;
  logic [7:0] decode_write_base;
  logic [1:0] decode_write_stride;

  // The select controls are registered a cycle early. The state they read is the same then, because a
  // slot's term and pending entry change only at its advance.
  logic [2:0] next_phase;
  logic       early_any;
  logic       early_slot;
  logic       early_role;

  assign next_phase = (phase == 3'd5) ? 3'd0 : phase + 3'd1;

  always_comb begin
    early_any = 1'b0;
    early_slot = 1'b0;
    early_role = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (next_phase == 3'((3 * s + 2) % 6)) begin
        early_any = 1'b1;
        early_slot = 1'(s);
        early_role = 1'b0;
      end
      if (next_phase == 3'((3 * s + 2 + ROLE1_OFFSET) % 6)) begin
        early_any = 1'b1;
        early_slot = 1'(s);
        early_role = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_any <= 1'b0;
    end else begin
      select_any <= early_any;
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= early_slot;
    select_role <= early_role;
    select_continue <= current_valid[early_slot] && current_term[early_slot] != current_last[early_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_any <= 1'b0;
      setup_valid <= 1'b0;
    end else begin
      setup_any <= select_any;
      if (select_role || select_continue) begin
        setup_valid <= current_valid[select_slot] && current_item_valid[select_slot][select_role];
      end else begin
        setup_valid <= pending_valid[select_slot] && pending_item_valid[select_slot][0];
      end
    end
  end

  logic       select_final;
  logic [2:0] select_pass;
  logic [1:0] select_array;
  logic [4:0] select_line;
  logic [1:0] select_low;
  logic [1:0] select_middle;
  logic [1:0] select_high;
  logic [2:0] select_term;
  logic [1:0] select_buffer;
  logic [1:0] select_point_j;
  logic [1:0] select_point_k;
  logic [4:0] select_node;
  logic [4:0] select_line_y;
  logic [4:0] select_line_z;
  logic [4:0] select_line_yt;
  logic [4:0] select_point_order;

  always_comb begin
    if (select_role || select_continue) begin
      select_final = current_final[select_slot];
      select_pass = current_pass[select_slot][select_role];
      select_array = current_array[select_slot][select_role];
      select_line = current_line[select_slot][select_role];
      select_low = current_low[select_slot][select_role];
      select_middle = current_middle[select_slot][select_role];
      select_high = current_high[select_slot][select_role];
      select_term = current_term[select_slot] + (select_role ? 3'd0 : 3'd1);
      select_buffer = current_buffer[select_slot];
    end else begin
      select_final = pending_final[select_slot];
      select_pass = pending_pass[select_slot][0];
      select_array = pending_array[select_slot][0];
      select_line = pending_line[select_slot][0];
      select_low = pending_low[select_slot][0];
      select_middle = pending_middle[select_slot][0];
      select_high = pending_high[select_slot][0];
      select_term = 3'd0;
      select_buffer = pending_buffer[select_slot];
    end
  end

  feo_seq_point u_point (
    .pass        (select_pass),
    .line_low    (select_low),
    .line_middle (select_middle),
    .line_high   (select_high),
    .term        (select_term),
    .point_j     (select_point_j),
    .point_k     (select_point_k),
    .node        (select_node),
    .line_y      (select_line_y),
    .line_z      (select_line_z),
    .line_yt     (select_line_yt),
    .point_order (select_point_order)
  );

  always_ff @(posedge clk) begin
    setup_slot <= select_slot;
    setup_role <= select_role;
    setup_final <= select_final;
    setup_pass <= select_pass;
    setup_array <= select_array;
    setup_line <= select_line;
    setup_low <= select_low;
    setup_middle <= select_middle;
    setup_term <= select_term;
    setup_buffer <= select_buffer;
    setup_point_j <= select_point_j;
    setup_point_k <= select_point_k;
    setup_node <= select_node;
    setup_line_y <= select_line_y;
    setup_line_z <= select_line_z;
    setup_line_yt <= select_line_yt;
    setup_point_order <= select_point_order;
  end

  feo_seq_decode u_decode (
    .item_valid   (setup_valid),
    .pass         (setup_pass),
    .array        (setup_array),
    .line         (setup_line),
    .line_low     (setup_low),
    .line_middle  (setup_middle),
    .term         (setup_term),
    .point_j      (setup_point_j),
    .point_k      (setup_point_k),
    .node         (setup_node),
    .line_y       (setup_line_y),
    .line_z       (setup_line_z),
    .line_yt      (setup_line_yt),
    .point_order  (setup_point_order),
    .buffer       (setup_buffer),
    .valid        (decode_valid),
    .last         (decode_last),
    .read_memory  (decode_read_memory),
    .read_address (decode_read_address),
    .read_half    (decode_read_half),
    .coef_factor  (decode_coef_factor),
    .coef_base    (decode_coef_base),
    .coef_stride3 (decode_coef_stride3),
    .coef_term    (decode_coef_term),
    .write_target (decode_write_target),
    .write_base   (decode_write_base),
    .write_stride (decode_write_stride)
  );

  logic [1:0] term_valid [SLOTS];
  logic [1:0] term_first [SLOTS];
  logic [1:0] term_coef_factor [SLOTS];
  logic [4:0] term_coef_base [SLOTS][2];
  logic       term_coef_stride3 [SLOTS][2];
  logic [1:0] term_coef_term [SLOTS][2];

  logic [SLOTS-1:0] retire_active;
  logic [3:0]       retire_timer [SLOTS];
  logic             retire_done [SLOTS];
  logic [1:0]       retire_target [SLOTS][2];
  logic [7:0]       retire_base [SLOTS][2];
  logic [1:0]       retire_stride [SLOTS][2];

  logic setup_live;

  assign setup_live = setup_any && decode_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < 2; r++) begin
          term_valid[s][r] <= 1'b0;
        end
      end
    end else if (setup_any) begin
      term_valid[setup_slot][setup_role] <= setup_live;
      term_first[setup_slot][setup_role] <= (setup_term == 3'd0);
      term_coef_factor[setup_slot][setup_role] <= decode_coef_factor;
      term_coef_base[setup_slot][setup_role] <= decode_coef_base;
      term_coef_stride3[setup_slot][setup_role] <= decode_coef_stride3;
      term_coef_term[setup_slot][setup_role] <= decode_coef_term;
    end
  end

  // result write-back, six or eight cycles after the last term
  logic [SLOTS-1:0] retire_final;

  for (genvar s = 0; s < SLOTS; s++) begin : g_retire
    assign retire_final[s] = retire_active[s] && retire_timer[s] == WRITE_START + 4'd2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retire_active[s] <= 1'b0;
        retire_timer[s] <= 4'd0;
        retire_done[s] <= 1'b0;
      end else begin
        if (setup_any && setup_slot == 1'(s) && !setup_role && setup_live && decode_last) begin
          retire_active[s] <= 1'b1;
          retire_timer[s] <= 4'd0;
          retire_done[s] <= setup_final;
          retire_target[s][1] <= 2'd0;
        end else if (retire_final[s]) begin
          retire_active[s] <= 1'b0;
        end else if (retire_active[s]) begin
          retire_timer[s] <= retire_timer[s] + 4'd1;
        end
        if (setup_any && setup_slot == 1'(s) && setup_live && decode_last) begin
          retire_target[s][setup_role] <= decode_write_target;
          retire_base[s][setup_role] <= decode_write_base;
          retire_stride[s][setup_role] <= decode_write_stride;
        end
      end
    end
  end

  // write command, registered a cycle ahead so the memories see register outputs
  logic       command_any;
  logic       command_slot;
  logic [1:0] command_index;
  logic       command_element_done;
  logic [1:0] command_target [2];
  logic [7:0] command_address [2];

  always_comb begin
    command_any = 1'b0;
    command_slot = 1'b0;
    command_index = 2'd0;
    command_element_done = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (retire_active[s] && retire_timer[s] >= WRITE_START - 4'd1 && retire_timer[s] <= WRITE_START + 4'd1) begin
        command_any = 1'b1;
        command_slot = 1'(s);
        command_index = 2'(retire_timer[s] - (WRITE_START - 4'd1));
        command_element_done = retire_done[s] && retire_timer[s] == WRITE_START + 4'd1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      command_target[r] = command_any ? retire_target[command_slot][r] : 2'd0;
      case (retire_stride[command_slot][r])
        2'd1: command_address[r] = retire_base[command_slot][r] + 8'd3 * 8'(command_index);
        2'd2: command_address[r] = retire_base[command_slot][r] + 8'd9 * 8'(command_index);
        default: command_address[r] = retire_base[command_slot][r] + 8'(command_index);
      endcase
    end
  end

  logic       rf0_write;
  logic [5:0] rf0_write_address;
  logic [1:0] rf0_mask;
  logic       rf1_write;
  logic [5:0] rf1_write_address;
  logic [1:0] rf1_mask;
  logic       result_write;
  logic [7:0] result_address;
  logic       write_element_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf0_mask <= 2'd0;
      rf1_mask <= 2'd0;
      result_write <= 1'b0;
      write_element_done <= 1'b0;
    end else begin
      rf0_mask <= {command_target[1] == TARGET_RF0, command_target[0] == TARGET_RF0};
      rf1_mask <= {command_target[1] == TARGET_RF1, command_target[0] == TARGET_RF1};
      result_write <= (command_target[0] == TARGET_FACTOR) || (command_target[1] == TARGET_FACTOR);
      write_element_done <= command_element_done;
    end
  end

  always_ff @(posedge clk) begin
    rf0_write_address <= (command_target[0] == TARGET_RF0) ? command_address[0][5:0] : command_address[1][5:0];
    rf1_write_address <= (command_target[0] == TARGET_RF1) ? command_address[0][5:0] : command_address[1][5:0];
    result_address <= (command_target[0] == TARGET_FACTOR) ? command_address[0] : command_address[1];
  end

  assign rf0_write = |rf0_mask;
  assign rf1_write = |rf1_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computed_count <= 2'd0;
    end else if (write_element_done) begin
      computed_count <= computed_count + 2'd1;
    end
  end

  // operand read, one cycle after the setup of its role
  logic       read_valid;
  logic [1:0] read_memory;
  logic [6:0] read_address;
  logic       read_half;
  logic       read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= setup_live && decode_read_memory != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_memory <= decode_read_memory;
    read_address <= decode_read_address;
    read_half <= decode_read_half;
    read_pipe <= (FMA_PIPES == 2) ? setup_role : 1'b0;
  end

  logic        operand_load;
  logic        operand_pipe;
  logic [1:0]  operand_memory;
  logic        operand_half;
  logic [63:0] rf0_rdata;
  logic [63:0] rf1_rdata;
  logic [63:0] operand_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_load <= 1'b0;
    end else begin
      operand_load <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_pipe <= read_pipe;
    operand_memory <= read_memory;
    operand_half <= read_half;
  end

  always_comb begin
    case (operand_memory)
      MEMORY_RF0: operand_word = rf0_rdata;
      MEMORY_RF1: operand_word = rf1_rdata;
      default: operand_word = basis_rdata;
    endcase
  end

  // copy of the basis table into registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
      copying <= 1'b0;
      copy_word <= 4'd0;
      copy_capture <= 1'b0;
      copy_capture_word <= 4'd0;
    end else begin
      copy_capture <= copying && basis_grant;
      copy_capture_word <= copy_word;
      if (!copying && dirty && idle) begin
        copying <= 1'b1;
        copy_word <= 4'd0;
        dirty <= table_written;
      end else begin
        if (table_written) begin
          dirty <= 1'b1;
        end
        if (copying && basis_grant) begin
          if (copy_word == 4'd8) begin
            copying <= 1'b0;
          end else begin
            copy_word <= copy_word + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture) begin
      table_value[2 * copy_capture_word] <= basis_rdata[31:0];
      table_value[2 * copy_capture_word + 1] <= basis_rdata[63:32];
    end
  end

  assign basis_read = copying || (read_valid && read_memory == MEMORY_BASIS);
  assign basis_address = copying ? 7'(copy_word) : read_address;

  // geometric factors, three words a point item per role
  logic       factor_read;
  logic       factor_read_slot;
  logic       factor_read_role;
  logic [1:0] factor_read_word;
  logic [7:0] factor_read_location;

  always_comb begin
    factor_read = 1'b0;
    factor_read_slot = 1'b0;
    factor_read_role = 1'b0;
    factor_read_word = 2'd0;
    factor_read_location = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 3; w++) begin
        if (phase == 3'(3 * s + w)) begin
          factor_read_slot = 1'(s);
          if (pending_valid[s]) begin
            factor_read_role = (w == 1);
            factor_read_word = (w == 2) ? 2'd1 : 2'd0;
            factor_read = pending_item_valid[s][factor_read_role] && pending_pass[s][factor_read_role] == PASS_PT;
            factor_read_location = factor_location(pending_buffer[s], pending_low[s][factor_read_role],
                                                   pending_middle[s][factor_read_role], pending_high[s][factor_read_role], factor_read_word);
          end else if (current_valid[s] && current_term[s] == 3'd0) begin
            factor_read_role = (w != 1);
            factor_read_word = (w == 0) ? 2'd1 : 2'd2;
            factor_read = current_item_valid[s][factor_read_role] && current_pass[s][factor_read_role] == PASS_PT;
            factor_read_location = factor_location(current_buffer[s], current_low[s][factor_read_role],
                                                   current_middle[s][factor_read_role], current_high[s][factor_read_role], factor_read_word);
          end
        end
      end
    end
  end

  logic [2:0][63:0] factor_words [SLOTS][2];
  logic       factor_capture;
  logic       factor_capture_slot;
  logic       factor_capture_role;
  logic [1:0] factor_capture_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_capture <= 1'b0;
    end else begin
      factor_capture <= factor_read;
    end
  end

  always_ff @(posedge clk) begin
    factor_capture_slot <= factor_read_slot;
    factor_capture_role <= factor_read_role;
    factor_capture_word <= factor_read_word;
    if (factor_capture) begin
      factor_words[factor_capture_slot][factor_capture_role][factor_capture_word] <= factor_rdata;
    end
  end

  // pipes
  logic [31:0] result [FMA_PIPES];
  logic [31:0] feedback [FMA_PIPES];

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    logic        next_slot;
    logic        next_role;
    logic [1:0]  next_index;
    logic [4:0]  table_index;
    logic [31:0] next_coef;
    logic        issue_valid;
    logic        issue_first;
    logic [31:0] coef;
    logic [31:0] operand;

    // the pre-issue cycle picks the coefficient of the next issue
    always_comb begin
      if (FMA_PIPES == 2 && p == 1) begin
        next_slot = (phase >= 3'd3);
        next_role = 1'b1;
        next_index = 2'((phase >= 3'd3) ? phase - 3'd3 : phase);
      end else if (FMA_PIPES == 2) begin
        next_slot = (next_phase >= 3'd3);
        next_role = 1'b0;
        next_index = 2'((next_phase >= 3'd3) ? next_phase - 3'd3 : next_phase);
      end else begin
        next_slot = 1'b0;
        next_role = (next_phase >= 3'd3);
        next_index = 2'((next_phase >= 3'd3) ? next_phase - 3'd3 : next_phase);
      end
      table_index = term_coef_base[next_slot][next_role] + (term_coef_stride3[next_slot][next_role] ? 5'd3 * 5'(next_index) : 5'(next_index));
      if (term_coef_factor[next_slot][next_role]) begin
        next_coef = factor_select(factor_words[next_slot][next_role], next_index, term_coef_term[next_slot][next_role]);
      end else begin
        next_coef = table_value[table_index];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= term_valid[next_slot][next_role];
      end
    end

    always_ff @(posedge clk) begin
      issue_first <= term_first[next_slot][next_role];
      coef <= next_coef;
      feedback[p] <= result[p];
      if (operand_load && operand_pipe == 1'(p)) begin
        operand <= operand_half ? operand_word[63:32] : operand_word[31:0];
      end
    end

    feo_fma u_fma (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (issue_valid),
      .in_a       (coef),
      .in_b       (operand),
      .in_c       (issue_first ? 32'd0 : feedback[p]),
      .out_valid  (),
      .out_result (result[p])
    );
  end

  logic [31:0] write_low;
  logic [31:0] write_high;

  // a single pipe serves role 1 three cycles after role 0, so role 0 results wait
  if (FMA_PIPES == 1) begin : g_hold
    logic [31:0] hold [2];

    always_ff @(posedge clk) begin
      hold[0] <= feedback[0];
      hold[1] <= hold[0];
    end

    assign write_low = hold[1];
  end else begin : g_no_hold
    assign write_low = feedback[0];
  end

  assign write_high = result[FMA_PIPES - 1];

  // intermediate register files
  feo_rf_64x64 u_rf0 (
    .clk   (clk),
    .wen   (rf0_write),
    .waddr (rf0_write_address),
    .wdata ({write_high, write_low}),
    .wmask (rf0_mask),
    .ren   (read_valid && read_memory == MEMORY_RF0),
    .raddr (read_address[5:0]),
    .rdata (rf0_rdata)
  );

  feo_rf_64x64 u_rf1 (
    .clk   (clk),
    .wen   (rf1_write),
    .waddr (rf1_write_address),
    .wdata ({write_high, write_low}),
    .wmask (rf1_mask),
    .ren   (read_valid && read_memory == MEMORY_RF1),
    .raddr (read_address[5:0]),
    .rdata (rf1_rdata)
  );

  // factor memory port, result words in the last pass and factor reads in the point step
  assign factor_enable = result_write || factor_read;
  assign factor_write = result_write;
  assign factor_address = result_write ? result_address : factor_read_location;
  assign factor_wdata = {write_high, write_low};

  assign busy = (|current_valid) || (|pending_valid) || issue_active || (|retire_active) || copying;

endmodule
