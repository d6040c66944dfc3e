// Period schedule, window bookkeeping and bank addresses of the processor.
module ldpc_proc_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // handoff input, registered at the pins
  input  logic        beat_valid,
  input  logic        beat_sof,

  // configuration copies
  input  logic [1:0][2:0][7:0][8:0]  staged_shift,
  input  logic [1:0][2:0][7:0][8:0]  working_shift,
  input  logic [2:0]  working_offset,
  output logic        load_working,

  // input staging
  output logic [1:0]  beat_slot,
  output logic [1:0][4:0]  beat_key_base,
  output logic [1:0]  arrive_slot,
  output logic        write_open,
  output logic [1:0][1:0]  pass_slot,
  output logic [1:0][1:0][4:0]  pass_base,
  output logic [1:0][5:0]  pass_done,

  // check pass
  output logic        check_read,
  output logic [1:0][2:0][6:0]  check_address,
  output logic        fwd_first,
  output logic        fwd_shift,
  output logic        fwd_wrap,
  output logic [1:0][2:0][3:0]  fwd_offset,
  output logic        check_load,
  output logic        check_stage_load,
  output logic        message_load,
  output logic [2:0]  min_sum_offset,

  // write-back and variable pass
  output logic        inv_first,
  output logic        update,
  output logic        update_wrap,
  output logic [1:0][2:0][3:0]  inv_offset,
  output logic [1:0][6:0]  var_address,
  output logic [1:0][1:0][6:0]  back_address,
  output logic        update_unit_valid,
  output logic        var_load,
  output logic        var_valid,
  output logic [1:0][4:0]  var_word,
  output logic [1:0]  var_slot,
  output logic        var_unit_valid,
  output logic        var_unit_sof,
  output logic        var_ignore_r0,
  output logic        var_ignore_r1,
  output logic        pop,
  output logic [2:0]  pop_slot,

  // window state for the hazard checks
  output logic [2:0]  check_unit_valid,
  output logic [4:0]  check_index
);

  // PASS CONTEXT
  // Two contexts alternate, because the tail of one pass overlaps the start
  // of the next.
  typedef struct packed {
    logic [2:0][1:0]      slot;
    logic [1:0][2:0][8:0] shift;
    logic [2:0]           offset;
    logic [2:0]           unit_valid;
    logic                 unit_sof;
    logic [1:0]           row_sof;    // frame starts at units u and u - 1
  } pass_context_t;

  pass_context_t context_q [2];
  pass_context_t next_context;
  logic          current;
  logic          tail_context;
  logic [1:0][5:0]    var_count;

  // WINDOW SLOTS
  logic [5:0] beat_count;
  logic       first_beat;
  logic [1:0] arrive_slot_q;
  logic [1:0] next_slot;
  logic [3:0] slot_valid_q;
  logic [3:0] slot_sof_q;
  logic [3:0][2:0] slot_phase_q;
  logic [1:0][4:0] key_base_q;

  assign first_beat = beat_valid && beat_count == 6'd0;
  assign next_slot = arrive_slot_q + 2'd1;
  assign beat_slot = first_beat ? next_slot : arrive_slot_q;
  assign arrive_slot = arrive_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      arrive_slot_q <= 2'd3;
      slot_valid_q <= '0;
      slot_sof_q <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        slot_phase_q[slot] <= 3'd7;
      end
    end else if (beat_valid) begin
      beat_count <= beat_count + 6'd1;
      if (first_beat) begin
        arrive_slot_q <= next_slot;
        slot_valid_q[next_slot] <= 1'b1;
        slot_sof_q[next_slot] <= beat_sof;
        slot_phase_q[next_slot] <= beat_sof ? 3'd0 : slot_phase_q[arrive_slot_q] + 3'd1;
      end
    end
  end

  // STAGING PRIORITY
  // The check pass of the arriving unit's own row reads its words in the
  // order of that row's (v, 0) shift. A row 0 and the row after it take the
  // staged copy, which the working copy loads at the frame start.
  logic [2:0] continue_phase;
  logic [1:0][8:0] continue_shift;
  logic [1:0][4:0] unit_key_base;

  assign continue_phase = slot_phase_q[arrive_slot_q] + 3'd1;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      continue_shift[v] = slot_sof_q[arrive_slot_q] ? staged_shift[v][0][continue_phase]
                                                     : working_shift[v][0][continue_phase];
      unit_key_base[v] = beat_sof ? staged_shift[v][0][0][8:4] : continue_shift[v][8:4];
      beat_key_base[v] = first_beat ? unit_key_base[v] : key_base_q[v];
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      key_base_q <= unit_key_base;
    end
  end

  // PERIOD START
  // The check pass starts six cycles after the first beat of a unit on the
  // pins, and never between cycles 65 and 69 of the previous pass, which
  // still owns those slots. A start at 64 continues the old phase grid.
  logic       start_pending;
  logic [1:0] start_wait;
  logic [6:0] pass_time;
  logic [2:0] grid_phase;
  logic       start;

  assign start = start_pending && start_wait == 2'd0 && (pass_time == 7'd63 || pass_time >= 7'd69);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_wait <= '0;
      pass_time <= 7'd70;
      grid_phase <= '0;
    end else begin
      if (first_beat) begin
        start_pending <= 1'b1;
        start_wait <= 2'd3;
      end else if (start) begin
        start_pending <= 1'b0;
      end else if (start_wait != 2'd0) begin
        start_wait <= start_wait - 2'd1;
      end
      if (start) begin
        pass_time <= '0;
        grid_phase <= '0;
      end else begin
        if (pass_time != 7'd70) begin
          pass_time <= pass_time + 7'd1;
        end
        grid_phase <= grid_phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_beat && start_pending)) else $error("ldpc_proc_control: unit started before the previous period");
    end
  end

  assign write_open = grid_phase < 3'd4;

  // NEW PASS
  // Row u is the unit before the arriving one; its units u - 1 and u - 2
  // sit in the two slots below.
  logic [1:0] row_slot;
  logic [2:0] row_phase;
  logic [1:0][2:0][8:0] row_shift;

  assign row_slot = arrive_slot_q - 2'd1;
  assign row_phase = slot_phase_q[row_slot];

  // The working copy loads from the staged copy at the first beat of the
  // unit after a frame's first unit, which starts the period of row 0. The
  // running pass keeps its own context.
  assign load_working = first_beat && slot_sof_q[arrive_slot_q];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int d = 0; d < 3; d++) begin
        row_shift[v][d] = working_shift[v][d][row_phase];
      end
    end
    next_context.slot[0] = row_slot;
    next_context.slot[1] = row_slot - 2'd1;
    next_context.slot[2] = row_slot - 2'd2;
    for (int v = 0; v < 2; v++) begin
      for (int d = 0; d < 3; d++) begin
        next_context.shift[v][d] = row_shift[v][d];
      end
    end
    next_context.offset = working_offset;
    next_context.unit_valid[0] = slot_valid_q[row_slot];
    next_context.unit_valid[1] = slot_valid_q[row_slot - 2'd1];
    next_context.unit_valid[2] = slot_valid_q[row_slot - 2'd2];
    next_context.unit_sof = slot_sof_q[row_slot - 2'd2];
    next_context.row_sof[0] = slot_sof_q[row_slot];
    next_context.row_sof[1] = slot_sof_q[row_slot - 2'd1];
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic          context_clk;
    pass_context_t stored;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start && current != 1'(c)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next_context;
      end
    end

    assign context_q[c] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      tail_context <= 1'b0;
    end else begin
      if (start) begin
        current <= !current;
      end
      if (pass_time == 7'd63) begin
        tail_context <= current;
      end
    end
  end

  // CHECK READS
  // Slot n reads storage word b + n of every edge bank at cycle
  // 8 * (n / 4) + n % 4 of the pass.
  logic [6:0] next_time;
  logic       next_check;

  assign next_time = pass_time + 7'd1;
  assign next_check = start || (next_time < 7'd64 && !next_time[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
    end else begin
      check_read <= next_check;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      for (int d = 0; d < 3; d++) begin
        if (start) begin
          check_address[v][d] <= {next_context.slot[d], next_context.shift[v][d][8:4]};
        end else if (check_read) begin
          check_address[v][d][4:0] <= check_address[v][d][4:0] + 5'd1;
        end
      end
    end
  end

  assign check_index = {pass_time[5:3], pass_time[1:0]};
  assign check_unit_valid = context_q[current].unit_valid;

  // FORWARD REALIGNERS AND CHECK UNIT
  // Data of slot n arrives one cycle after its read and completes check word
  // n - 1. Check word 31 follows from the held first word.
  logic       data_valid;
  logic [4:0] data_index;
  logic       fwd_valid;
  logic [4:0] fwd_index;
  logic       check_valid;
  logic [4:0] check_word_index;
  logic       message_valid;
  logic [4:0] message_index;

  assign fwd_first = data_valid && data_index == 5'd0;
  assign fwd_shift = data_valid && data_index != 5'd0;
  assign check_load = fwd_shift || fwd_wrap;

  // Lane offsets and the min-sum offset of the running pass, copied at its
  // start to keep the context select out of the datapath.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int v = 0; v < 2; v++) begin
        for (int d = 0; d < 3; d++) begin
          fwd_offset[v][d] <= next_context.shift[v][d][3:0];
        end
      end
      min_sum_offset <= next_context.offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      fwd_wrap <= 1'b0;
      fwd_valid <= 1'b0;
      check_valid <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      data_valid <= check_read;
      fwd_wrap <= data_valid && data_index == 5'd31;
      fwd_valid <= check_load;
      check_valid <= fwd_valid;
      message_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_index <= check_index;
    if (check_load) begin
      fwd_index <= fwd_wrap ? 5'd31 : data_index - 5'd1;
    end
    check_word_index <= fwd_index;
    message_index <= check_word_index;
  end

  assign check_stage_load = fwd_valid;
  assign message_load = check_valid;

  // WRITE-BACK AND VARIABLE PASS
  // Check word k completes storage word b + k (k = 1 to 30) in the cycle it
  // leaves the check unit. Words b + 31 and b wait for check word 31 and
  // go in cycles 68 and 69 of the pass, which the next pass leaves free.
  logic [2:0] tail_time;
  logic       next_update;
  logic       next_tail;
  logic [4:0] next_index;
  logic       next_context_select;
  logic       update_context;
  logic       var_stage;
  logic       var_stage_valid;
  logic       var_stage_sof;
  logic [1:0][4:0] var_stage_word;
  logic [1:0] var_stage_slot;
  logic [1:0] update_slot;
  logic       update_unit_sof;
  logic       update_ignore_r0;
  logic       update_ignore_r1;
  logic [1:0][4:0] update_word;

  assign inv_first = message_valid && message_index == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_time <= '0;
    end else if (pass_time == 7'd63) begin
      tail_time <= 3'd1;
    end else if (tail_time != 3'd0) begin
      tail_time <= tail_time == 3'd6 ? 3'd0 : tail_time + 3'd1;
    end
  end

  assign next_tail = tail_time == 3'd4 || tail_time == 3'd5;
  assign next_update = check_valid && check_word_index != 5'd0 && check_word_index != 5'd31 || next_tail;
  assign next_index = next_tail ? (tail_time == 3'd4 ? 5'd31 : 5'd0) : check_word_index;
  assign next_context_select = next_tail ? tail_context : current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      update_wrap <= 1'b0;
      var_stage <= 1'b0;
      var_valid <= 1'b0;
    end else begin
      update <= next_update;
      update_wrap <= tail_time == 3'd5;
      var_stage <= update;
      var_valid <= var_stage;
    end
  end

  assign var_load = var_stage;

  always_ff @(posedge clk) begin
    if (next_update) begin
      update_context <= next_context_select;
      update_unit_valid <= context_q[next_context_select].unit_valid[2];
      update_unit_sof <= context_q[next_context_select].unit_sof;
      // Rows before a frame's row 0 do not reach the two units ahead of it,
      // since more than two zero units can make them active. Unit u - 2
      // drops r0 if unit u or u - 1 starts a frame, and r1 if unit u does.
      update_ignore_r0 <= |context_q[next_context_select].row_sof;
      update_ignore_r1 <= context_q[next_context_select].row_sof[0];
      update_slot <= 2'(next_index + 5'd1);
      for (int v = 0; v < 2; v++) begin
        var_address[v] <= {context_q[next_context_select].slot[2],
                           context_q[next_context_select].shift[v][2][8:4] + next_index};
        update_word[v] <= context_q[next_context_select].shift[v][2][8:4] + next_index;
        for (int d = 0; d < 2; d++) begin
          back_address[v][d] <= {context_q[next_context_select].slot[d],
                                 context_q[next_context_select].shift[v][d][8:4] + next_index};
        end
        for (int d = 0; d < 3; d++) begin
          inv_offset[v][d] <= context_q[next_context_select].shift[v][d][3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    var_stage_valid <= update_unit_valid;
    var_stage_sof <= update_unit_sof;
    var_ignore_r0 <= update_ignore_r0;
    var_ignore_r1 <= update_ignore_r1;
    var_stage_word <= update_word;
    var_stage_slot <= update_slot;
    var_slot <= var_stage_slot;
    var_unit_valid <= var_stage_valid;
    var_unit_sof <= var_stage_sof;
    var_word <= var_stage_word;
  end

  // VARIABLE PROGRESS
  // The staging may overwrite a word once the variable pass over its slot
  // has read it. Words are read in the order b + 1, ..., b + 31, b.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        var_count[c] <= 6'd32;
      end else if (start && current != 1'(c)) begin
        var_count[c] <= '0;
      end else if (update && update_context == 1'(c)) begin
        var_count[c] <= var_count[c] + 6'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pass_slot[c] = context_q[c].slot[2];
      pass_base[c][0] = context_q[c].shift[0][2][8:4];
      pass_base[c][1] = context_q[c].shift[1][2][8:4];
      pass_done[c] = var_count[c] + 6'(update && update_context == 1'(c));
    end
  end

  // OUTPUT
  // Group j of a pass leaves in cycle 10 + j.
  logic [6:0] pop_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_left <= '0;
    end else if (pass_time == 7'd9) begin
      pop_left <= 7'd64;
    end else if (pop_left != 7'd0) begin
      pop_left <= pop_left - 7'd1;
    end
  end

  assign pop = pop_left != 7'd0;
  assign pop_slot = 3'd4 - pop_left[2:0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_time == 7'd9 && pop_left > 7'd1)) else $error("ldpc_proc_control: output of two passes overlaps");
      assert (!(update && check_read)) else $error("ldpc_proc_control: check read and variable read in one cycle");
    end
  end

endmodule
