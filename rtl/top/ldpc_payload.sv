// Two-unit payload buffer that reorders type A decisions into output words.
module ldpc_payload (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [4:0]  word,
  input  logic [15:0] bits,
  input  logic        unit_done,
  input  logic        unit_sof,

  output logic        pay_valid,
  output logic        pay_sof,
  output logic [15:0] pay_data
);

  logic write_bank;

  // BUFFER
  logic [15:0] stored [2][32];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < 32; index++) begin : g_word
      logic        write_word;
      logic        word_clk;
      logic [15:0] value;

      assign write_word = write && (write_bank == 1'(bank)) && (word == 5'(index));

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_word),
        .test_enable (scan_en),
        .reset_n     (1'b1),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= bits;
      end

      assign stored[bank][index] = value;
    end
  end

  // OUTPUT SEQUENCER
  // A unit is read out from the cycle after its last write. The next unit
  // for the same bank starts at least 64 cycles after that, when the last
  // word has been read.
  logic       out_active;
  logic [5:0] out_count;
  logic       out_bank;
  logic       out_sof;
  logic       out_word;

  assign out_word = out_active && !out_count[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
      out_active <= 1'b0;
      out_count  <= 6'd0;
      out_bank   <= 1'b0;
      out_sof    <= 1'b0;
    end else if (unit_done) begin
      write_bank <= !write_bank;
      out_active <= 1'b1;
      out_count  <= 6'd0;
      out_bank   <= write_bank;
      out_sof    <= unit_sof;
    end else if (out_active) begin
      out_count <= out_count + 6'd1;
      if (out_count == 6'd63) begin
        out_active <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [15:0] read_word;

  always_comb begin
    read_word = 16'd0;
    for (int read_bank = 0; read_bank < 2; read_bank++) begin
      for (int read_index = 0; read_index < 32; read_index++) begin
        read_word = read_word
                    | (stored[read_bank][read_index]
                       & {16{(out_bank == 1'(read_bank)) && (out_count[5:1] == 5'(read_index))}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pay_valid <= 1'b0;
      pay_sof   <= 1'b0;
      pay_data  <= 16'd0;
    end else begin
      pay_valid <= out_word;
      pay_sof   <= out_word && out_sof && (out_count == 6'd0);
      pay_data  <= out_word ? read_word : 16'd0;
    end
  end

endmodule
