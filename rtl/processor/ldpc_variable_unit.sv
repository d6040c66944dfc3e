// Thirty-two-lane variable-node unit: sixteen lanes of each type.
module ldpc_variable_unit (
  input  logic         update_clk,
  input  logic         load_clk,
  input  logic [1:0][63:0]  read_ch,
  input  logic [1:0][63:0]  read_r0,
  input  logic [1:0][63:0]  read_r1,
  input  logic [1:0][63:0]  forwarded_r2,
  input  logic         ignore_r0,
  input  logic         ignore_r1,
  output logic [1:0][255:0] group
);

  // The d = 2 message comes straight from the inverse realigner in the
  // cycle of the bank reads, so it waits one cycle for the read data.
  logic [1:0][63:0] r2_held;
  logic [1:0][63:0] ch_q;
  logic [1:0][63:0] r0_q;
  logic [1:0][63:0] r1_q;
  logic [1:0][63:0] r2_q;

  always_ff @(posedge update_clk) begin
    r2_held <= forwarded_r2;
  end

  // The messages of rows before a frame are cleared on the way in from the
  // banks, which keeps the adders' path as it was.
  always_ff @(posedge load_clk) begin
    ch_q <= read_ch;
    r0_q <= ignore_r0 ? '0 : read_r0;
    r1_q <= ignore_r1 ? '0 : read_r1;
    r2_q <= r2_held;
  end

  // A group holds ch in bits 63:0, then q0, q1 and q2.
  for (genvar v = 0; v < 2; v++) begin : g_type
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      ldpc_variable_lane u_lane (
        .ch (ch_q[v][4 * lane +: 4]),
        .r0 (r0_q[v][4 * lane +: 4]),
        .r1 (r1_q[v][4 * lane +: 4]),
        .r2 (r2_q[v][4 * lane +: 4]),
        .q0 (group[v][64 + 4 * lane +: 4]),
        .q1 (group[v][128 + 4 * lane +: 4]),
        .q2 (group[v][192 + 4 * lane +: 4])
      );
      assign group[v][4 * lane +: 4] = ch_q[v][4 * lane +: 4];
    end
  end

endmodule
