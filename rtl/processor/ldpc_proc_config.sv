// Staged and working copies of the shift table and the offset.
module ldpc_proc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] cfg_word,
  input  logic        load_working,
  output logic [8:0]  staged_shift  [2][3][8],
  output logic [8:0]  working_shift [2][3][8],
  output logic [2:0]  working_offset
);

  // DEFAULT TABLE
  localparam logic [8:0] DefaultShift [2][3][8] = '{
    '{'{9'd394, 9'd430, 9'd41,  9'd265, 9'd497, 9'd414, 9'd310, 9'd488},
      '{9'd366, 9'd223, 9'd142, 9'd288, 9'd143, 9'd97,  9'd256, 9'd150},
      '{9'd317, 9'd101, 9'd75,  9'd338, 9'd483, 9'd103, 9'd362, 9'd444}},
    '{'{9'd323, 9'd209, 9'd488, 9'd453, 9'd266, 9'd63,  9'd14,  9'd95},
      '{9'd408, 9'd1,   9'd505, 9'd341, 9'd249, 9'd333, 9'd64,  9'd195},
      '{9'd227, 9'd244, 9'd145, 9'd458, 9'd93,  9'd82,  9'd327, 9'd501}}
  };
  localparam logic [2:0] DefaultOffset = 3'd1;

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
      staged_shift <= DefaultShift;
      staged_offset <= DefaultOffset;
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
      working_shift <= DefaultShift;
      working_offset <= DefaultOffset;
    end else begin
      working_shift <= staged_shift;
      working_offset <= staged_offset;
    end
  end

endmodule
