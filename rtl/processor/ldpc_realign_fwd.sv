// Forward realigner: storage words of one edge bank into check order.
module ldpc_realign_fwd (
  input  logic        first_clk,
  input  logic        previous_clk,
  input  logic        check_clk,
  input  logic        wrap,
  input  logic [3:0]  lane_offset,
  input  logic [63:0] read_data,
  output logic [63:0] check_word
);

  // The clock gates carry the load enables: first_clk ticks on the data of
  // read slot 0, previous_clk on every read slot, check_clk on every check
  // word.
  logic [59:0] first_word;
  logic [63:0] previous_word;
  logic [59:0] next_word;
  logic [63:0] aligned;

  always_ff @(posedge first_clk) begin
    first_word <= read_data[59:0];
  end

  always_ff @(posedge previous_clk) begin
    previous_word <= read_data;
  end

  // Check word k takes lanes o to 15 of storage word b + k and lanes 0 to
  // o - 1 of the word after it, so lane 15 of the next word is never used.
  // The last check word wraps to the first word.
  assign next_word = wrap ? first_word : read_data[59:0];

  ldpc_lane_shift u_shift (
    .lanes   ({next_word, previous_word}),
    .offset  (lane_offset),
    .shifted (aligned)
  );

  always_ff @(posedge check_clk) begin
    check_word <= aligned;
  end

endmodule
