// Sixteen-lane offset min-sum check-node unit, two pipeline stages.
module ldpc_check_unit (
  input  logic        stage_clk,
  input  logic        message_clk,
  input  logic [2:0]  offset,
  input  logic [1:0][2:0][63:0] q,
  output logic [1:0][2:0][63:0] r
);

  // Edge order inside a lane: (A,0) (A,1) (A,2) (B,0) (B,1) (B,2).
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [23:0] lane_q;
    logic [23:0] lane_r;

    for (genvar k = 0; k < 6; k++) begin : g_edge
      assign lane_q[4 * k +: 4] = q[k / 3][k % 3][4 * lane +: 4];
      assign r[k / 3][k % 3][4 * lane +: 4] = lane_r[4 * k +: 4];
    end

    ldpc_check_lane u_lane (
      .stage_clk   (stage_clk),
      .message_clk (message_clk),
      .offset      (offset),
      .q           (lane_q),
      .r           (lane_r)
    );
  end

endmodule
