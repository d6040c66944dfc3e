// Sixteen lanes of four bits taken from 31 lanes at a lane offset of 0 to 15.
module ldpc_lane_shift (
  input  logic [123:0] lanes,
  input  logic [3:0]   offset,
  output logic [63:0]  shifted
);

  // Logarithmic steps of 8, 4, 2 and 1 lanes, each as wide as the later
  // steps still need.
  logic [91:0] by8;
  logic [75:0] by4;
  logic [67:0] by2;

  assign by8 = offset[3] ? lanes[123:32] : lanes[91:0];
  assign by4 = offset[2] ? by8[91:16] : by8[75:0];
  assign by2 = offset[1] ? by4[75:8] : by4[67:0];
  assign shifted = offset[0] ? by2[67:4] : by2[63:0];

endmodule
