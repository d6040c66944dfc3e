// A top with one instance of a block, for the flat timing self-test that
// needs no layout. Inside the block a chain of eight buffers joins two
// registers, a path that crosses no pin of the block and no top port.
module two_level_block (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n0, n1, n2, n3, n4, n5, n6, n7, n8;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(din), .QN(n0));
  BUFx2_ASAP7_75t_R b1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R b3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R b4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R b5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R b6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R b7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R b8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(n8), .QN(dout));
endmodule

module two_level_top (clk, a, y);
  input clk;
  input a;
  output y;
  two_level_block u_blk0 (.clk(clk), .din(a), .dout(y));
endmodule
