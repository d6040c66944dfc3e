// Syndromes of the three open check rows and the unsatisfied count per frame.
module ldpc_unsat (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        group_valid,
  input  logic [4:0]  group_word,
  input  logic [15:0] group_bits,
  input  logic [26:0] slot_shift,   // shift of the row held in slot k at [9k+8:9k]

  input  logic        row_done,     // last group of the unit that completes the row in row_slot
  input  logic [1:0]  row_slot,
  input  logic        row_first,
  input  logic        row_last,

  output logic [15:0] frames,
  output logic [20:0] last_unsat
);

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + 4'(bits[bit_index]);
    end
    return total;
  endfunction

  // ROTATION STAGE
  logic        x2_valid;
  logic [4:0]  x2_word;
  logic [15:0] x2_bits;
  logic [26:0] x2_shift;
  logic        x2_done;
  logic [1:0]  x2_slot;
  logic        x2_first;
  logic        x2_last;

  always_ff @(posedge clk) begin
    x2_word  <= group_word;
    x2_bits  <= group_bits;
    x2_shift <= slot_shift;
    x2_slot  <= row_slot;
    x2_first <= row_first;
    x2_last  <= row_last;
    if (!reset_n) begin
      x2_valid <= 1'b0;
      x2_done  <= 1'b0;
    end else begin
      x2_valid <= group_valid;
      x2_done  <= row_done;
    end
  end

  // Variable 16w + i joins check (16w + i - s) mod 512, so a group lands on
  // the 16 checks from offset 16w - s, split over words q and q + 1.
  logic [4:0]  rotate_word [3];
  logic [15:0] rotate_even [3];
  logic [15:0] rotate_odd [3];

  always_comb begin
    for (int target = 0; target < 3; target++) begin
      logic [8:0]  offset;
      logic [31:0] spread;
      offset = {x2_word, 4'd0} - x2_shift[9*target +: 9];
      spread = {16'd0, x2_bits} << offset[3:0];
      rotate_word[target] = offset[8:4];
      rotate_even[target] = offset[4] ? spread[31:16] : spread[15:0];
      rotate_odd[target]  = offset[4] ? spread[15:0] : spread[31:16];
    end
  end

  // ACCUMULATION STAGE
  logic        x3_valid;
  logic [4:0]  x3_word [3];
  logic [15:0] x3_even [3];
  logic [15:0] x3_odd [3];
  logic        x3_done;
  logic [1:0]  x3_slot;
  logic        x3_first;
  logic        x3_last;

  always_ff @(posedge clk) begin
    for (int target = 0; target < 3; target++) begin
      x3_word[target] <= rotate_word[target];
      x3_even[target] <= rotate_even[target];
      x3_odd[target]  <= rotate_odd[target];
    end
    x3_slot  <= x2_slot;
    x3_first <= x2_first;
    x3_last  <= x2_last;
    if (!reset_n) begin
      x3_valid <= 1'b0;
      x3_done  <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
      x3_done  <= x2_done;
    end
  end

  // COUNT STAGE TAGS
  logic       p1_valid;
  logic [1:0] p1_slot;
  logic       p1_first;
  logic       p1_last;

  always_ff @(posedge clk) begin
    p1_slot  <= x3_slot;
    p1_first <= x3_first;
    p1_last  <= x3_last;
    if (!reset_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= x3_done;
    end
  end

  // ROW STORAGE
  // A word marked fresh holds a retired row and counts as zero at its next
  // write. A row retires in the cycle its count is taken, which can be the
  // cycle in which the next unit first writes the same slot. After a
  // frame's last row all three slots retire.
  logic [15:0] row_word [3][32];

  for (genvar slot = 0; slot < 3; slot++) begin : g_row
    logic       retire;
    logic [4:0] next_word;

    assign retire    = p1_valid && (p1_last || (p1_slot == 2'(slot)));
    assign next_word = x3_word[slot] + 5'd1;

    for (genvar word = 0; word < 32; word++) begin : g_word
      logic        hit;
      logic        fresh;
      logic        stale;
      logic        word_clk;
      logic [15:0] value;
      logic [15:0] data;

      assign hit   = x3_valid && ((x3_word[slot] == 5'(word)) || (next_word == 5'(word)));
      assign stale = fresh || retire;
      assign data  = (word % 2 == 0) ? x3_even[slot] : x3_odd[slot];

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .reset_n     (1'b1),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= (value & ~{16{stale}}) ^ data;
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          fresh <= 1'b1;
        end else begin
          fresh <= stale && !hit;
        end
      end

      assign row_word[slot][word] = value;
    end
  end

  // POPCOUNT PIPELINE
  logic [3:0] p2_count [64];
  logic       p2_valid;
  logic       p2_first;
  logic       p2_last;

  always_ff @(posedge clk) begin
    for (int read_word = 0; read_word < 32; read_word++) begin
      p2_count[2*read_word]     <= count_ones(row_word[p1_slot][read_word][7:0]);
      p2_count[2*read_word + 1] <= count_ones(row_word[p1_slot][read_word][15:8]);
    end
    p2_first <= p1_first;
    p2_last  <= p1_last;
    if (!reset_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  logic [6:0] p3_count [8];
  logic       p3_valid;
  logic       p3_first;
  logic       p3_last;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      logic [6:0] sum;
      sum = 7'd0;
      for (int half = 0; half < 8; half++) begin
        sum = sum + 7'(p2_count[8*part + half]);
      end
      p3_count[part] <= sum;
    end
    p3_first <= p2_first;
    p3_last  <= p2_last;
    if (!reset_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  logic [9:0] p4_count;
  logic       p4_valid;
  logic       p4_first;
  logic       p4_last;

  always_ff @(posedge clk) begin
    logic [9:0] sum;
    sum = 10'd0;
    for (int part = 0; part < 8; part++) begin
      sum = sum + 10'(p3_count[part]);
    end
    p4_count <= sum;
    p4_first <= p3_first;
    p4_last  <= p3_last;
    if (!reset_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  // FRAME TOTAL
  logic [20:0] frame_total;
  logic [20:0] next_total;

  assign next_total = (p4_first ? 21'd0 : frame_total) + 21'(p4_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_total <= 21'd0;
      frames      <= 16'd0;
      last_unsat  <= 21'd0;
    end else if (p4_valid) begin
      frame_total <= next_total;
      if (p4_last) begin
        last_unsat <= next_total;
        frames     <= frames + 16'd1;
      end
    end
  end

endmodule
