// LLR entry: scaling, one-unit buffer and the unit sender to processor 0.
module ldpc_entry
  import ldpc_config_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         llr_valid,
  input  logic [95:0]  llr_data,

  input  logic         enable,
  input  logic         stage_load,
  input  logic [3:0]   stage_llr_scale,
  input  logic [11:0]  stage_frame_len,

  output logic [255:0] hin_data,
  output logic [7:0]   hin_ctrl,

  output logic         beat_waiting,  // beat under decision outside a frame
  output logic         frame_start,
  output logic         ready,
  output logic         overrun,
  output logic [15:0]  dropped,
  output logic [15:0]  overruns
);

  localparam logic [1:0] KIND_FRAME   = 2'd0;
  localparam logic [1:0] KIND_ERASURE = 2'd1;
  localparam logic [1:0] KIND_CLOSE   = 2'd2;
  localparam logic [1:0] KIND_ZERO    = 2'd3;

  localparam logic [4:0] TAIL_MANDATORY = 5'd3;
  localparam logic [4:0] TAIL_FLUSH     = 5'd24;

  localparam logic [63:0] ZERO_WORD = {16{4'h7}};  // every lane +7, a certain 0

  // (llr * scale + 4) >>> 3 lies in -60 to 58
  function automatic logic [6:0] scale_llr(input logic [5:0] llr, input logic [3:0] scale);
    logic signed [10:0] product;
    product = 11'($signed(llr) * $signed({1'b0, scale}));
    return 7'((product + 11'sd4) >>> 3);
  endfunction

  function automatic logic [3:0] saturate(input logic [6:0] value);
    if ($signed(value) > 7'sd7) begin
      return 4'd7;
    end else if ($signed(value) < -7'sd7) begin
      return 4'b1001;
    end else begin
      return value[3:0];
    end
  endfunction

  // RESET AND INPUT REGISTERS
  logic        reset_n;
  logic        in_valid;
  logic [95:0] in_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    in_data <= llr_data;
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= llr_valid;
    end
  end

  // STATE
  logic        in_frame;       // a frame has started and its last beat has not arrived
  logic [11:0] in_unit;        // unit being filled, or next erasure unit while padding
  logic        final_unit;     // in_unit is the frame's last unit
  logic        term_unit;      // in_unit is one of the frame's two termination units
  logic [5:0]  beat_count;
  logic        padding;
  logic        pending;        // complete unit waiting for the sender
  logic        pending_sof;
  logic        pending_last;
  logic        pending_term;
  logic        pending_erasure;

  logic        send_active;
  logic        send_free;      // no unit, or the last beat of one, is being sent
  logic [5:0]  send_count;
  logic [1:0]  send_kind;
  logic        send_sof;
  logic        send_term;
  logic [4:0]  tail;           // units sent since the last frame unit or the prep start

  logic        prep_armed;
  logic        prep_running;

  logic [3:0]  staged_scale;
  logic [11:0] staged_last;    // FRAME_LEN - 1
  logic [3:0]  work_scale;
  logic [11:0] work_last;

  // SENDER DECISION
  logic tail_due;
  logic take_pending;
  logic start_prep;
  logic start_flush;

  assign tail_due     = tail < TAIL_MANDATORY;
  assign take_pending = send_free && !tail_due && pending;
  assign start_prep   = send_free && !tail_due && !pending && prep_armed && !padding && !in_frame;
  assign start_flush  = send_free && !tail_due && !pending && !prep_armed && !padding && !in_frame
                        && (tail < TAIL_FLUSH);

  // BEAT DECISION
  logic        overrun_beat;
  logic        accept;
  logic        drop;
  logic        unit_done;
  logic        pad_fill;
  logic        cut;

  assign overrun_beat = in_valid && ready && pending && !take_pending;
  assign accept       = in_valid && ready && !overrun_beat;
  assign drop         = in_valid && !ready;
  assign frame_start  = accept && !in_frame;
  assign beat_waiting = in_valid && !in_frame;

  assign unit_done = accept && (beat_count == 6'd63);

  assign cut      = !ready && in_frame;
  assign pad_fill = padding && (!pending || take_pending);

  // CONFIGURATION COPIES
  // Outside a frame, and while no beat waits, the working copy follows the
  // staged copy. It then already holds the staged values when a frame's
  // first beat arrives, and that beat is scaled straight from registers.
  logic follow;

  assign follow = !in_frame && !padding && !in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_scale <= DEFAULT_LLR_SCALE;
      staged_last  <= DEFAULT_FRAME_LEN - 12'd1;
      work_scale   <= DEFAULT_LLR_SCALE;
      work_last    <= DEFAULT_FRAME_LEN - 12'd1;
    end else begin
      if (stage_load) begin
        staged_scale <= stage_llr_scale;
        staged_last  <= stage_frame_len - 12'd1;
      end
      if (follow) begin
        work_scale <= stage_load ? stage_llr_scale : staged_scale;
        work_last  <= stage_load ? stage_frame_len - 12'd1 : staged_last;
      end
    end
  end

  // FRAMES AND PADDING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame        <= 1'b0;
      in_unit         <= 12'd0;
      final_unit      <= 1'b0;
      term_unit       <= 1'b0;
      beat_count      <= 6'd0;
      padding         <= 1'b0;
      pending         <= 1'b0;
      pending_sof     <= 1'b0;
      pending_last    <= 1'b0;
      pending_term    <= 1'b0;
      pending_erasure <= 1'b0;
    end else begin
      if (take_pending) begin
        pending <= 1'b0;
      end

      if (accept) begin
        beat_count <= beat_count + 6'd1;
      end

      // FRAME_LEN is at least 3, so unit 0 is never a termination unit
      if (frame_start) begin
        in_frame   <= 1'b1;
        in_unit    <= 12'd0;
        final_unit <= 1'b0;
        term_unit  <= 1'b0;
      end

      if (unit_done) begin
        pending         <= 1'b1;
        pending_sof     <= in_unit == 12'd0;
        pending_last    <= final_unit;
        pending_term    <= term_unit;
        pending_erasure <= 1'b0;
        if (final_unit) begin
          in_frame <= 1'b0;
        end else begin
          in_unit    <= in_unit + 12'd1;
          final_unit <= in_unit + 12'd1 == work_last;
          term_unit  <= term_unit || (in_unit + 12'd2 == work_last);
        end
      end

      // The partial unit is dropped and the frame is completed with erasure units.
      if (cut) begin
        padding    <= 1'b1;
        in_frame   <= 1'b0;
        beat_count <= 6'd0;
      end

      if (pad_fill) begin
        pending         <= 1'b1;
        pending_sof     <= in_unit == 12'd0;
        pending_last    <= final_unit;
        pending_term    <= term_unit;
        pending_erasure <= 1'b1;
        in_unit         <= in_unit + 12'd1;
        final_unit      <= in_unit + 12'd1 == work_last;
        term_unit       <= term_unit || (in_unit + 12'd2 == work_last);
        if (final_unit) begin
          padding <= 1'b0;
        end
      end
    end
  end

  // ENABLE, PREP AND READY
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      ready        <= 1'b0;
      prep_armed   <= 1'b0;
      prep_running <= 1'b0;
    end else begin
      if (!ready && !prep_armed && !prep_running) begin
        prep_armed <= 1'b1;
      end
      if (start_prep) begin
        prep_armed   <= 1'b0;
        prep_running <= 1'b1;
      end
      if (send_free && prep_running && (tail == TAIL_MANDATORY)) begin
        ready        <= 1'b1;
        prep_running <= 1'b0;
      end
    end
  end

  // SENDER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_active <= 1'b0;
      send_free   <= 1'b1;
      send_count  <= 6'd0;
      send_kind   <= KIND_ZERO;
      send_sof    <= 1'b0;
      send_term   <= 1'b0;
      tail        <= TAIL_FLUSH;
    end else if (send_free) begin
      send_count <= 6'd0;
      send_sof   <= 1'b0;
      send_term  <= 1'b0;
      send_free  <= 1'b0;
      if (tail_due) begin
        send_active <= 1'b1;
        send_kind   <= (tail == 5'd0) ? KIND_CLOSE : KIND_ZERO;
        tail        <= tail + 5'd1;
      end else if (pending) begin
        send_active <= 1'b1;
        send_kind   <= pending_erasure ? KIND_ERASURE : KIND_FRAME;
        send_sof    <= pending_sof;
        send_term   <= pending_term;
        if (pending_last) begin
          tail <= 5'd0;
        end
      end else if (start_prep) begin
        send_active <= 1'b1;
        send_kind   <= KIND_CLOSE;
        tail        <= 5'd1;
      end else if (start_flush) begin
        send_active <= 1'b1;
        send_kind   <= KIND_ZERO;
        tail        <= tail + 5'd1;
      end else begin
        send_active <= 1'b0;
        send_free   <= 1'b1;
      end
    end else begin
      send_count <= send_count + 6'd1;
      send_free  <= send_count == 6'd62;
    end
  end

  // SCALING AND WRITE STAGE
  // The product is taken before the write register and saturated after it.
  logic         wr_valid;
  logic [5:0]   wr_index;
  logic [111:0] wr_rounded;
  logic [63:0]  wr_data;
  logic [111:0] rounded;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      rounded[7*lane +: 7] = scale_llr(in_data[6*lane +: 6], work_scale);
      wr_data[4*lane +: 4] = saturate(wr_rounded[7*lane +: 7]);
    end
  end

  always_ff @(posedge clk) begin
    wr_index   <= beat_count;
    wr_rounded <= rounded;
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept;
    end
  end

  // UNIT BUFFER
  logic [63:0] slot_word [64];

  for (genvar beat = 0; beat < 64; beat++) begin : g_slot
    logic        write;
    logic        slot_clk;
    logic [63:0] word;

    assign write = wr_valid && (wr_index == 6'(beat));

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .reset_n     (1'b1),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= wr_data;
    end

    assign slot_word[beat] = word;
  end

  // HANDOFF REGISTERS
  logic [63:0] send_word;
  logic [63:0] hin_word;

  logic [63:0] slot_read;

  // Read as an AND-OR over a decoded slot select, which maps to fewer cells
  // than a binary mux tree.
  always_comb begin
    slot_read = 64'd0;
    for (int slot = 0; slot < 64; slot++) begin
      slot_read = slot_read | (slot_word[slot] & {64{send_count == 6'(slot)}});
    end
    case (send_kind)
      KIND_FRAME: send_word = slot_read;
      KIND_ZERO:  send_word = ZERO_WORD;
      default:    send_word = 64'd0;
    endcase
    // type A beats of a termination unit, also when it is an erasure unit
    if (send_term && !send_count[0]) begin
      send_word = ZERO_WORD;
    end
  end

  always_ff @(posedge clk) begin
    hin_word <= send_active ? send_word : 64'd0;
    if (!reset_n) begin
      hin_ctrl <= 8'd0;
    end else if (send_active) begin
      hin_ctrl <= {send_sof, send_count[5:1], send_count[0], 1'b1};
    end else begin
      hin_ctrl <= 8'd0;
    end
  end

  assign hin_data = {4{hin_word}};

  // COUNTERS
  logic dropped_beat;
  logic overrun_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_beat <= 1'b0;
      overrun_seen <= 1'b0;
      dropped      <= 16'd0;
      overruns     <= 16'd0;
      overrun      <= 1'b0;
    end else begin
      dropped_beat <= drop;
      overrun_seen <= overrun_beat;
      if (dropped_beat) begin
        dropped <= dropped + 16'd1;
      end
      if (overrun_seen) begin
        overruns <= overruns + 16'd1;
        overrun  <= 1'b1;
      end
    end
  end

endmodule
