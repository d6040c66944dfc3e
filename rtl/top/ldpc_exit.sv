// Exit: hard decisions, frame tracking, payload and unsatisfied-check count.
module ldpc_exit
  import ldpc_config_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] hout_data,
  input  logic [7:0]   hout_ctrl,
  input  logic [23:0]  cfg_word,

  output logic         pay_valid,
  output logic         pay_sof,
  output logic [15:0]  pay_data,

  output logic         frame_start,
  output logic [15:0]  frames,
  output logic [20:0]  last_unsat
);

  function automatic logic hard_bit(input logic [3:0] ch, input logic [3:0] q0,
                                    input logic [3:0] q1, input logic [3:0] q2);
    logic signed [6:0] total;
    total = 7'($signed(q0)) + 7'($signed(q1)) + 7'($signed(q2)) - 7'($signed(ch));
    return total < 7'sd0;
  endfunction

  // RESET AND INPUT REGISTERS
  logic         reset_n;
  logic         x0_valid;
  logic [7:1]   x0_ctrl;
  logic [255:0] x0_data;
  logic         cfg_valid;
  logic [6:0]   cfg_addr;
  logic [11:0]  cfg_data;

  always_ff @(posedge clk) begin
    reset_n  <= rst_n;
    x0_ctrl  <= hout_ctrl[7:1];
    x0_data  <= hout_data;
    cfg_addr <= cfg_word[22:16];
    cfg_data <= cfg_word[11:0];
    if (!reset_n) begin
      x0_valid  <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      x0_valid  <= hout_ctrl[0];
      cfg_valid <= cfg_word[23];
    end
  end

  // CONFIGURATION COPIES
  logic [SHIFTS*9-1:0] staged_shift;
  logic [11:0]         staged_len;
  logic [SHIFTS*9-1:0] work_shift;
  logic [11:0]         work_last;   // FRAME_LEN - 1

  for (genvar index = 0; index < SHIFTS; index++) begin : g_staged
    logic       write;
    logic       entry_clk;
    logic [8:0] entry;

    assign write = cfg_valid && (cfg_addr == 7'(index));

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= reset_n ? cfg_data[8:0] : default_shift(index);
    end

    assign staged_shift[9*index +: 9] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_len <= DEFAULT_FRAME_LEN;
    end else if (cfg_valid && (cfg_addr == 7'(CFG_ADDR_FRAME_LEN))) begin
      staged_len <= cfg_data;
    end
  end

  // The working copy has no reset term: its gate opens during reset and it
  // copies the staged copy, which holds the reset values by then.
  logic load_work;
  logic work_clk;

  ldpc_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (load_work),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_shift <= staged_shift;
    work_last  <= staged_len - 12'd1;
  end

  // UNIT TRACKING
  logic [5:0]  group_count;
  logic        first_group;
  logic        unit_active;    // the current unit is a frame unit
  logic [11:0] unit_index;
  logic [1:0]  unit_slot;      // unit_index mod 3
  logic        unit_final;
  logic        unit_payload;   // unit_index is at most FRAME_LEN - 3

  assign first_group = x0_valid && (group_count == 6'd0);
  assign frame_start = first_group && x0_ctrl[7];
  assign load_work   = frame_start;
  assign unit_final  = unit_index == work_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_count  <= 6'd0;
      unit_active  <= 1'b0;
      unit_index   <= 12'd0;
      unit_slot    <= 2'd0;
      unit_payload <= 1'b0;
    end else begin
      if (x0_valid) begin
        group_count <= group_count + 6'd1;
      end

      // FRAME_LEN is at least 3, so unit 0 always carries payload
      if (frame_start) begin
        unit_active  <= 1'b1;
        unit_index   <= 12'd0;
        unit_slot    <= 2'd0;
        unit_payload <= 1'b1;
      end else if (first_group) begin
        if (unit_active && !unit_final) begin
          unit_index   <= unit_index + 12'd1;
          unit_slot    <= (unit_slot == 2'd2) ? 2'd0 : unit_slot + 2'd1;
          unit_payload <= unit_payload && (unit_index + 12'd2 != work_last);
        end else begin
          unit_active <= 1'b0;
        end
      end
    end
  end

  // HARD DECISIONS
  logic        x1_valid;
  logic        x1_type;
  logic [4:0]  x1_word;
  logic        x1_last;
  logic [15:0] x1_bits;

  always_ff @(posedge clk) begin
    x1_type <= x0_ctrl[1];
    x1_word <= x0_ctrl[6:2];
    x1_last <= group_count == 6'd63;
    for (int lane = 0; lane < 16; lane++) begin
      x1_bits[lane] <= hard_bit(x0_data[4*lane +: 4], x0_data[64 + 4*lane +: 4],
                                x0_data[128 + 4*lane +: 4], x0_data[192 + 4*lane +: 4]);
    end
    if (!reset_n) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= x0_valid;
    end
  end

  // FRAME GROUPS
  // The unit state still describes the group in x1 here, because it changes
  // only at the first group of the next unit, one cycle behind. Every frame
  // unit counts towards the checks, but the two termination units carry no
  // payload.
  logic frame_group;
  logic payload_group;

  assign frame_group   = x1_valid && unit_active;
  assign payload_group = frame_group && unit_payload;

  ldpc_payload u_payload (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .write     (payload_group && !x1_type),
    .word      (x1_word),
    .bits      (x1_bits),
    .unit_done (payload_group && x1_last),
    .unit_sof  (unit_index == 12'd0),
    .pay_valid (pay_valid),
    .pay_sof   (pay_sof),
    .pay_data  (pay_data)
  );

  // SHIFTS OF THE THREE OPEN ROWS
  // Row unit_index + d has phase (unit_index + d) mod 8 and sits in slot
  // (unit_slot + d) mod 3.
  logic [8:0] row_shift [3];
  logic [8:0] slot_shift [3];

  always_comb begin
    for (int delay = 0; delay < 3; delay++) begin
      logic [2:0] phase;
      logic [5:0] table_index;
      phase = unit_index[2:0] + 3'(delay);
      table_index = 6'(24 * x1_type) + 6'(8 * delay) + 6'(phase);
      row_shift[delay] = work_shift[9*table_index +: 9];
    end
    case (unit_slot)
      2'd1: begin
        slot_shift[0] = row_shift[2];
        slot_shift[1] = row_shift[0];
        slot_shift[2] = row_shift[1];
      end
      2'd2: begin
        slot_shift[0] = row_shift[1];
        slot_shift[1] = row_shift[2];
        slot_shift[2] = row_shift[0];
      end
      default: begin
        slot_shift[0] = row_shift[0];
        slot_shift[1] = row_shift[1];
        slot_shift[2] = row_shift[2];
      end
    endcase
  end

  ldpc_unsat u_unsat (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .group_valid (frame_group),
    .group_word  (x1_word),
    .group_bits  (x1_bits),
    .slot_shift  ({slot_shift[2], slot_shift[1], slot_shift[0]}),
    .row_done    (frame_group && x1_last),
    .row_slot    (unit_slot),
    .row_first   (unit_index == 12'd0),
    .row_last    (unit_final),
    .frames      (frames),
    .last_unsat  (last_unsat)
  );

endmodule
