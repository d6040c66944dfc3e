// Inverse realigner: check-order messages of one edge bank into storage words.
module ldpc_realign_inv (
  input  logic        first_clk,
  input  logic        previous_clk,
  input  logic        wrap,
  input  logic [3:0]  lane_offset,
  input  logic [63:0] message,
  output logic [63:0] storage_word
);

  // The clock gates carry the load enables: first_clk ticks on check word 0,
  // previous_clk on check words 0 to 30 and in cycle 68, which moves check
  // word 31 over for the wrap word.
  logic [63:0] first_message;
  logic [63:4] previous_message;
  logic [63:0] current;

  always_ff @(posedge first_clk) begin
    first_message <= message;
  end

  always_ff @(posedge previous_clk) begin
    previous_message <= message[63:4];
  end

  // Storage word b + k takes lanes 0 to o - 1 from the upper part of check
  // word k - 1 and lanes o to 15 from check word k. Check word 31 stays in
  // the check unit's output register until cycle 68, where it completes word
  // b + 31 and moves to the previous register; word b follows in cycle 69
  // from there and from the held first check word.
  assign current = wrap ? first_message : message;

  // Lane i of the storage word is lane i + 16 - o of {current, previous};
  // lane 0 of the previous word is never used.
  ldpc_lane_shift u_shift (
    .lanes   ({current, previous_message}),
    .offset  (~lane_offset),
    .shifted (storage_word)
  );

endmodule
