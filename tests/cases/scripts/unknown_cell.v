module selftest_top (a, y);
  input a;
  output y;
  NOSUCHCELL_ASAP7_75t_R u_cell (.A(a), .Y(y));
endmodule
