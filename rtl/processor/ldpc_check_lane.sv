// One lane of the offset min-sum check-node unit.
module ldpc_check_lane (
  input  logic        stage_clk,
  input  logic        message_clk,
  input  logic [2:0]  offset,
  input  logic [23:0] q,
  output logic [23:0] r
);

  // STAGE 1
  // Magnitudes are 3 bits, since -8 never occurs in a frame unit. A check
  // row that reads a bank word never written since reset also holds an
  // erased unit, whose zeros silence the row whatever the magnitude is.
  logic [5:0][2:0] magnitude;
  logic [6:0] reached;
  logic [6:0] reached_twice;
  logic [2:0] min1;
  logic [2:0] min2;
  logic [5:0] is_min;
  logic [5:0] negative_out;
  logic       parity;

  always_comb begin
    parity = 1'b0;
    for (int k = 0; k < 6; k++) begin
      magnitude[k] = q[4 * k + 3] ? 3'(-q[4 * k +: 3]) : q[4 * k +: 3];
      parity ^= q[4 * k + 3];
    end

    // reached[t]: some magnitude is at most t; reached_twice[t]: two are
    for (int t = 0; t < 7; t++) begin
      logic [2:0] count;
      count = '0;
      for (int k = 0; k < 6; k++) begin
        count += 3'(magnitude[k] <= 3'(t));
      end
      reached[t] = count != 3'd0;
      reached_twice[t] = count >= 3'd2;
    end

    min1 = 3'd7;
    min2 = 3'd7;
    for (int t = 6; t >= 0; t--) begin
      if (reached[t]) begin
        min1 = 3'(t);
      end
      if (reached_twice[t]) begin
        min2 = 3'(t);
      end
    end

    // An edge that holds the least magnitude gets min2. When several do,
    // min2 equals min1, so the first index needs no priority.
    for (int k = 0; k < 6; k++) begin
      is_min[k] = magnitude[k] == min1;
      negative_out[k] = parity ^ q[4 * k + 3];
    end
  end

  logic [2:0] min1_q;
  logic [2:0] min2_q;
  logic [5:0] is_min_q;
  logic [5:0] negative_q;

  always_ff @(posedge stage_clk) begin
    min1_q <= min1;
    min2_q <= min2;
    is_min_q <= is_min;
    negative_q <= negative_out;
  end

  // STAGE 2
  logic [2:0] out1;
  logic [2:0] out2;
  logic [23:0] r_next;

  assign out1 = min1_q > offset ? min1_q - offset : 3'd0;
  assign out2 = min2_q > offset ? min2_q - offset : 3'd0;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [3:0] value;
      value = {1'b0, is_min_q[k] ? out2 : out1};
      r_next[4 * k +: 4] = negative_q[k] ? -value : value;
    end
  end

  always_ff @(posedge message_clk) begin
    r <= r_next;
  end

endmodule
