// Latch-based clock gate, replaced by the kit's integrated clock gate in layout.
module ldpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  logic open_latched;

  // The gate opens during reset, so the registers behind it reset too.
  always_latch begin
    if (!clk) begin
      open_latched = enable || test_enable || !reset_n;
    end
  end

  assign gated_clk = clk && open_latched;

endmodule
