// One lane of the variable-node unit.
module ldpc_variable_lane (
  input  logic [3:0]  ch,
  input  logic [3:0]  r0,
  input  logic [3:0]  r1,
  input  logic [3:0]  r2,
  output logic [3:0]  q0,
  output logic [3:0]  q1,
  output logic [3:0]  q2
);

  // q_d = sat7(ch + r0 + r1 + r2 - r_d) is the three-input sum without r_d,
  // which saves the four-input total and its subtractions.
  function automatic logic [3:0] sat7_sum(logic [3:0] a, logic [3:0] b, logic [3:0] c);
    logic signed [5:0] sum;
    sum = 6'(signed'(a)) + 6'(signed'(b)) + 6'(signed'(c));
    if (sum > 6'sd7) begin
      return 4'd7;
    end
    if (sum < -6'sd7) begin
      return 4'b1001;
    end
    return sum[3:0];
  endfunction

  assign q0 = sat7_sum(ch, r1, r2);
  assign q1 = sat7_sum(ch, r0, r2);
  assign q2 = sat7_sum(ch, r0, r1);

endmodule
