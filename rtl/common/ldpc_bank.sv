// One storage bank of 128 words of 64 bits on the register file macro.
module ldpc_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro returns the old word when one address is read and written on
  // the same edge. The schedule never does it.
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_address == write_address))
      else $error("ldpc_bank: address %0d read and written in one cycle", read_address);
  end

endmodule
