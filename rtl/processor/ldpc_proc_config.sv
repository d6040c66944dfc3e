// Staged and working copies of the shift table and the offset.
module ldpc_proc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] cfg_word,
  input  logic        load_working,
  output logic [1:0][2:0][7:0][8:0]  staged_shift,
  output logic [1:0][2:0][7:0][8:0]  working_shift,
  output logic [2:0]  working_offset
);

  import ldpc_config_pkg::*;

  // BROADCAST DECODE
  logic       cfg_valid;
  logic [6:0] cfg_address;
  logic [8:0] cfg_data;
  logic       staged_write;
  logic [2:0] staged_offset;
  logic       staged_clk;
  logic       working_clk;

  assign cfg_valid = cfg_word[23];
  assign cfg_address = cfg_word[22:16];
  assign cfg_data = cfg_word[8:0];
  assign staged_write = cfg_valid && cfg_address <= 7'd48;

  ldpc_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_write),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (staged_clk)
  );

  ldpc_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (load_working),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (working_clk)
  );

  // STAGED COPY
  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        for (int d = 0; d < 3; d++) begin
          for (int p = 0; p < 8; p++) begin
            staged_shift[v][d][p] <= default_shift(24 * v + 8 * d + p);
          end
        end
      end
      staged_offset <= DEFAULT_OFFSET;
    end else if (staged_write) begin
      for (int v = 0; v < 2; v++) begin
        for (int d = 0; d < 3; d++) begin
          for (int p = 0; p < 8; p++) begin
            if (cfg_address == 7'(24 * v + 8 * d + p)) begin
              staged_shift[v][d][p] <= cfg_data;
            end
          end
        end
      end
      if (cfg_address == 7'd48) begin
        staged_offset <= cfg_data[2:0];
      end
    end
  end

  // WORKING COPY
  // The clock gate carries the load enable.
  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        for (int d = 0; d < 3; d++) begin
          for (int p = 0; p < 8; p++) begin
            working_shift[v][d][p] <= default_shift(24 * v + 8 * d + p);
          end
        end
      end
      working_offset <= DEFAULT_OFFSET;
    end else begin
      working_shift <= staged_shift;
      working_offset <= staged_offset;
    end
  end

endmodule
