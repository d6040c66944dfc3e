// Cell-level clock gate used in place of the RTL latch model at synthesis.
module ldpc_clock_gate (
  input  clk,
  input  reset_n,
  input  enable,
  input  test_enable,
  output gated_clk
);
  wire open_request;

  assign open_request = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_request),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule
