module ldpc_processor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] hin_data,
  input  logic [7:0]   hin_ctrl,
  output logic [255:0] hout_data,
  output logic [7:0]   hout_ctrl,
  input  logic [23:0]  cfg_word,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // each group is handed on one cycle later, unchanged
  always_ff @(posedge clk) begin
    hout_data <= hin_data;
    if (!rst_n) begin
      hout_ctrl <= 8'd0;
    end else begin
      hout_ctrl <= hin_ctrl;
    end
  end

  assign scan_out = scan_en ? scan_in : 8'd0;

endmodule
