module ldpc_decoder (clk, rst_n, llr_data, apb_psel, pay_valid, apb_prdata);
  input clk;
  input rst_n;
  input [3:0] llr_data;
  input apb_psel;
  output pay_valid;
  output [2:0] apb_prdata;

  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(apb_psel), .QN(pay_valid));
  ASYNC_DFFHx1_ASAP7_75t_R reset_reg (.CLK(clk), .D(llr_data[0]), .RESET(rst_n), .SET(1'b1), .QN(apb_prdata[0]));
  AND3x1_ASAP7_75t_R data_gate (.A(llr_data[1]), .B(llr_data[2]), .C(llr_data[3]), .Y(apb_prdata[1]));
  BUFx2_ASAP7_75t_R data_buffer (.A(llr_data[3]), .Y(apb_prdata[2]));
endmodule
