// Column register for the processors' synchronous reset.
module ldpc_reset_station (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
