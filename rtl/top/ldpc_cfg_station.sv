// Column register for the configuration broadcast.
module ldpc_cfg_station (
  input  logic        clk,
  input  logic [23:0] cfg_in,
  output logic [23:0] cfg_out
);

  // No reset: the station runs in step with the reset station of its column,
  // so words in flight at a reset reach processors that are still in reset.
  always_ff @(posedge clk) begin
    cfg_out <= cfg_in;
  end

endmodule
