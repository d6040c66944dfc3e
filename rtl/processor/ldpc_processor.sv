// One decoding iteration on a sliding window of four time units.
module ldpc_processor #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] hin_data,
  input  logic [7:0]   hin_ctrl,
  output logic [255:0] hout_data,
  output logic [7:0]   hout_ctrl,
  input  logic [23:0]  cfg_word,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Only sixteen lanes are built. Any other value instantiates a module that
  // does not exist, which stops elaboration in every tool.
  if (LANES != 16) begin : g_lanes_not_built
    ldpc_processor_lanes_must_be_16 u_reject ();
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // PINS
  // The reset is registered once more here, so that its fanout gets a full
  // cycle. Every handoff and broadcast input is registered at the pin.
  logic         reset_n;
  logic [255:0] hin_data_q;
  logic [7:0]   hin_ctrl_q;
  logic [23:0]  cfg_word_q;
  logic         hin_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  ldpc_clock_gate u_hin_gate (
    .clk         (clk),
    .enable      (hin_ctrl[0]),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (hin_clk)
  );

  always_ff @(posedge hin_clk) begin
    hin_data_q <= hin_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hin_ctrl_q <= '0;
      cfg_word_q <= '0;
    end else begin
      hin_ctrl_q <= hin_ctrl;
      cfg_word_q <= cfg_word;
    end
  end

  logic       beat_valid;
  logic       beat_type;
  logic [4:0] beat_word;
  logic       beat_sof;

  assign beat_valid = hin_ctrl_q[0];
  assign beat_type = hin_ctrl_q[1];
  assign beat_word = hin_ctrl_q[6:2];
  assign beat_sof = hin_ctrl_q[7];

  // CONFIGURATION
  logic [1:0][2:0][7:0][8:0] staged_shift;
  logic [1:0][2:0][7:0][8:0] working_shift;
  logic [2:0] working_offset;
  logic       load_working;

  ldpc_proc_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_word       (cfg_word_q),
    .load_working   (load_working),
    .staged_shift   (staged_shift),
    .working_shift  (working_shift),
    .working_offset (working_offset)
  );

  // CONTROL
  logic [1:0] beat_slot;
  logic [1:0][4:0] beat_key_base;
  logic [1:0] arrive_slot;
  logic       write_open;
  logic [1:0][1:0] pass_slot;
  logic [1:0][1:0][4:0] pass_base;
  logic [1:0][5:0] pass_done;
  logic       check_read;
  logic [1:0][2:0][6:0] check_address;
  logic       fwd_first;
  logic       fwd_shift;
  logic       fwd_wrap;
  logic [1:0][2:0][3:0] fwd_offset;
  logic       check_load;
  logic       check_stage_load;
  logic       message_load;
  logic [2:0] min_sum_offset;
  logic       inv_first;
  logic       update;
  logic       update_wrap;
  logic [1:0][2:0][3:0] inv_offset;
  logic [1:0][6:0] var_address;
  logic [1:0][1:0][6:0] back_address;
  logic       update_unit_valid;
  logic       var_load;
  logic       var_valid;
  logic [1:0][4:0] var_word;
  logic [1:0] var_slot;
  logic       var_unit_valid;
  logic       var_unit_sof;
  logic       var_ignore_r0;
  logic       var_ignore_r1;
  logic       pop;
  logic [2:0] pop_slot;
  logic [2:0] check_unit_valid;
  logic [4:0] check_index;

  ldpc_proc_control u_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .staged_shift     (staged_shift),
    .working_shift    (working_shift),
    .working_offset   (working_offset),
    .load_working     (load_working),
    .beat_slot        (beat_slot),
    .beat_key_base    (beat_key_base),
    .arrive_slot      (arrive_slot),
    .write_open       (write_open),
    .pass_slot        (pass_slot),
    .pass_base        (pass_base),
    .pass_done        (pass_done),
    .check_read       (check_read),
    .check_address    (check_address),
    .fwd_first        (fwd_first),
    .fwd_shift        (fwd_shift),
    .fwd_wrap         (fwd_wrap),
    .fwd_offset       (fwd_offset),
    .check_load       (check_load),
    .check_stage_load (check_stage_load),
    .message_load     (message_load),
    .min_sum_offset   (min_sum_offset),
    .inv_first        (inv_first),
    .update           (update),
    .update_wrap      (update_wrap),
    .inv_offset       (inv_offset),
    .var_address      (var_address),
    .back_address     (back_address),
    .update_unit_valid (update_unit_valid),
    .var_load         (var_load),
    .var_valid        (var_valid),
    .var_word         (var_word),
    .var_slot         (var_slot),
    .var_unit_valid   (var_unit_valid),
    .var_unit_sof     (var_unit_sof),
    .var_ignore_r0    (var_ignore_r0),
    .var_ignore_r1    (var_ignore_r1),
    .pop              (pop),
    .pop_slot         (pop_slot),
    .check_unit_valid (check_unit_valid),
    .check_index      (check_index)
  );

  // INPUT STAGING
  logic         stage_write [2];
  logic [1:0][6:0]   stage_address;
  logic [1:0][255:0] stage_data;

  for (genvar v = 0; v < 2; v++) begin : g_staging
    logic [1:0][4:0] base;

    assign base[0] = pass_base[0][v];
    assign base[1] = pass_base[1][v];

    ldpc_input_staging u_staging (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid && beat_type == 1'(v)),
      .beat_data     (hin_data_q),
      .beat_word     (beat_word),
      .beat_slot     (beat_slot),
      .beat_key_base (beat_key_base[v]),
      .arrive_slot   (arrive_slot),
      .write_open    (write_open),
      .pass_slot     (pass_slot),
      .pass_base     (base),
      .pass_done     (pass_done),
      .write_valid   (stage_write[v]),
      .write_address (stage_address[v]),
      .write_data    (stage_data[v])
    );
  end

  // BANKS
  // Bank 0 is ch_a, 1 ch_b, 2 to 4 e_a0 to e_a2, 5 to 7 e_b0 to e_b2. The
  // check pass reads the edge banks in phases 0 to 3 and the variable pass
  // reads ch, e_v0 and e_v1 in phases 4 to 7. The d = 0 and d = 1 banks take
  // the check write-back in phases 4 to 7; the staging writes in phases 0
  // to 3. The d = 2 messages go straight to the variable unit.
  logic        bank_read_enable [8];
  logic [7:0][6:0]  bank_read_address;
  logic [7:0][63:0] bank_read_data;
  logic        bank_write_enable [8];
  logic [7:0][6:0]  bank_write_address;
  logic [7:0][63:0] bank_write_data;
  logic [1:0][2:0][63:0] storage_word;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      bank_read_enable[v] = update;
      bank_read_address[v] = var_address[v];
      bank_write_enable[v] = stage_write[v];
      bank_write_address[v] = stage_address[v];
      bank_write_data[v] = stage_data[v][63:0];
      for (int d = 0; d < 3; d++) begin
        if (d < 2) begin
          bank_read_enable[2 + 3 * v + d] = check_read || update;
          bank_read_address[2 + 3 * v + d] = check_read ? check_address[v][d] : var_address[v];
          bank_write_enable[2 + 3 * v + d] = update || stage_write[v];
          bank_write_address[2 + 3 * v + d] = update ? back_address[v][d] : stage_address[v];
          bank_write_data[2 + 3 * v + d] = update ? storage_word[v][d] : stage_data[v][64 * (d + 1) +: 64];
        end else begin
          bank_read_enable[2 + 3 * v + d] = check_read;
          bank_read_address[2 + 3 * v + d] = check_address[v][d];
          bank_write_enable[2 + 3 * v + d] = stage_write[v];
          bank_write_address[2 + 3 * v + d] = stage_address[v];
          bank_write_data[2 + 3 * v + d] = stage_data[v][255:192];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    ldpc_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // DATAPATH CLOCK GATES
  logic fwd_first_clk;
  logic fwd_previous_clk;
  logic fwd_check_clk;
  logic check_stage_clk;
  logic message_clk;
  logic inv_first_clk;
  logic inv_previous_clk;
  logic update_clk;
  logic var_clk;

  ldpc_clock_gate u_fwd_first_gate (
    .clk (clk), .enable (fwd_first), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (fwd_first_clk)
  );
  ldpc_clock_gate u_fwd_previous_gate (
    .clk (clk), .enable (fwd_first || fwd_shift), .test_enable (scan_en), .reset_n (reset_n),
    .gated_clk (fwd_previous_clk)
  );
  ldpc_clock_gate u_fwd_check_gate (
    .clk (clk), .enable (check_load), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (fwd_check_clk)
  );
  ldpc_clock_gate u_check_stage_gate (
    .clk (clk), .enable (check_stage_load), .test_enable (scan_en), .reset_n (reset_n),
    .gated_clk (check_stage_clk)
  );
  ldpc_clock_gate u_message_gate (
    .clk (clk), .enable (message_load), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (message_clk)
  );
  ldpc_clock_gate u_inv_first_gate (
    .clk (clk), .enable (inv_first), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (inv_first_clk)
  );
  ldpc_clock_gate u_inv_previous_gate (
    .clk (clk), .enable (inv_first || (update && !update_wrap)), .test_enable (scan_en),
    .reset_n (reset_n), .gated_clk (inv_previous_clk)
  );
  ldpc_clock_gate u_update_gate (
    .clk (clk), .enable (update), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (update_clk)
  );
  ldpc_clock_gate u_var_gate (
    .clk (clk), .enable (var_load), .test_enable (scan_en), .reset_n (reset_n), .gated_clk (var_clk)
  );

  // CHECK PASS
  logic [1:0][2:0][63:0] check_word;
  logic [1:0][2:0][63:0] message;

  for (genvar v = 0; v < 2; v++) begin : g_type
    for (genvar d = 0; d < 3; d++) begin : g_delay
      ldpc_realign_fwd u_fwd (
        .first_clk    (fwd_first_clk),
        .previous_clk (fwd_previous_clk),
        .check_clk    (fwd_check_clk),
        .wrap         (fwd_wrap),
        .lane_offset  (fwd_offset[v][d]),
        .read_data    (bank_read_data[2 + 3 * v + d]),
        .check_word   (check_word[v][d])
      );

      ldpc_realign_inv u_inv (
        .first_clk    (inv_first_clk),
        .previous_clk (inv_previous_clk),
        .wrap         (update_wrap),
        .lane_offset  (inv_offset[v][d]),
        .message      (message[v][d]),
        .storage_word (storage_word[v][d])
      );
    end
  end

  ldpc_check_unit u_check (
    .stage_clk   (check_stage_clk),
    .message_clk (message_clk),
    .offset      (min_sum_offset),
    .q           (check_word),
    .r           (message)
  );

  // VARIABLE PASS
  logic [1:0][63:0]  read_ch;
  logic [1:0][63:0]  read_r0;
  logic [1:0][63:0]  read_r1;
  logic [1:0][63:0]  forwarded_r2;
  logic [1:0][255:0] group;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      read_ch[v] = bank_read_data[v];
      read_r0[v] = bank_read_data[2 + 3 * v];
      read_r1[v] = bank_read_data[3 + 3 * v];
      forwarded_r2[v] = storage_word[v][2];
    end
  end

  ldpc_variable_unit u_variable (
    .update_clk   (update_clk),
    .load_clk     (var_clk),
    .read_ch      (read_ch),
    .read_r0      (read_r0),
    .read_r1      (read_r1),
    .forwarded_r2 (forwarded_r2),
    .ignore_r0    (var_ignore_r0),
    .ignore_r1    (var_ignore_r1),
    .group        (group)
  );

  // OUTPUT STAGING
  ldpc_output_staging u_output (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (var_valid),
    .push_slot  (var_slot),
    .group      (group),
    .word       (var_word),
    .unit_valid (var_unit_valid),
    .unit_sof   (var_unit_sof),
    .pop        (pop),
    .pop_slot   (pop_slot),
    .hout_data  (hout_data),
    .hout_ctrl  (hout_ctrl)
  );

  // HAZARD CHECKS
  // Shadow state for the assertions only; synthesis drops it with them.
  logic [1:0][127:0] unread;
  logic [1:0][2:0][127:0] completed;
  logic [1:0][2:0][127:0][7:0]   completed_time;
  logic [1:0][1:0][127:0] message_written;
  logic [7:0]   cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int v = 0; v < 2; v++) begin
        unread[v] <= '0;
        message_written[v][0] <= '0;
        message_written[v][1] <= '0;
        for (int d = 0; d < 3; d++) begin
          completed[v][d] <= '0;
        end
      end
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      for (int v = 0; v < 2; v++) begin
        if (update) begin
          unread[v][var_address[v]] <= 1'b0;
          message_written[v][0][var_address[v]] <= 1'b0;
          message_written[v][1][var_address[v]] <= 1'b0;
          for (int d = 0; d < 2; d++) begin
            if (bank_write_enable[2 + 3 * v + d]) begin
              message_written[v][d][bank_write_address[2 + 3 * v + d]] <= 1'b1;
            end
            completed[v][d][back_address[v][d]] <= 1'b0;
          end
          completed[v][2][var_address[v]] <= 1'b0;
        end
        if (stage_write[v]) begin
          unread[v][stage_address[v]] <= 1'b1;
        end
        // Read slot n completes storage word b + n - 1; slot 31 also
        // completes b + 31 and the wrap word b.
        if (check_read) begin
          for (int d = 0; d < 3; d++) begin
            if (check_index >= 5'd2) begin
              completed[v][d][{check_address[v][d][6:5], check_address[v][d][4:0] - 5'd1}] <= 1'b1;
              completed_time[v][d][{check_address[v][d][6:5], check_address[v][d][4:0] - 5'd1}] <= cycle;
            end
            if (check_index == 5'd31) begin
              completed[v][d][check_address[v][d]] <= 1'b1;
              completed_time[v][d][check_address[v][d]] <= cycle;
              completed[v][d][{check_address[v][d][6:5], check_address[v][d][4:0] + 5'd1}] <= 1'b1;
              completed_time[v][d][{check_address[v][d][6:5], check_address[v][d][4:0] + 5'd1}] <= cycle;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int v = 0; v < 2; v++) begin
        if (stage_write[v]) begin
          assert (!unread[v][stage_address[v]])
            else $error("ldpc_processor: type %0d word %0d overwritten before its variable read", v, stage_address[v]);
          assert (write_open && !update)
            else $error("ldpc_processor: staging write outside its phases");
        end
        if (check_read) begin
          for (int d = 0; d < 3; d++) begin
            if (check_unit_valid[d]) begin
              assert (unread[v][check_address[v][d]])
                else $error("ldpc_processor: class (%0d,%0d) word %0d read before its handoff write",
                            v, d, check_address[v][d]);
            end
          end
        end
        if (update) begin
          for (int d = 0; d < 2; d++) begin
            assert (completed[v][d][back_address[v][d]] && cycle - completed_time[v][d][back_address[v][d]] <= 8'd10)
              else $error("ldpc_processor: class (%0d,%0d) write-back not within 10 cycles of its completing read",
                          v, d);
          end
          assert (completed[v][2][var_address[v]] && cycle - completed_time[v][2][var_address[v]] <= 8'd10)
            else $error("ldpc_processor: class (%0d,2) message not within 10 cycles of its completing read", v);
          if (update_unit_valid) begin
            assert (message_written[v][0][var_address[v]] && message_written[v][1][var_address[v]])
              else $error("ldpc_processor: type %0d word %0d read by the variable pass before its messages",
                          v, var_address[v]);
          end
        end
      end
    end
  end

endmodule
