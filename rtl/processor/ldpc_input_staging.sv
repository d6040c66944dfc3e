// Indexed input staging of one word type, written to the banks by deadline.
module ldpc_input_staging #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_word,
  input  logic [1:0]   beat_slot,
  input  logic [4:0]   beat_key_base,
  input  logic [1:0]   arrive_slot,
  input  logic         write_open,
  input  logic [1:0][1:0]   pass_slot,
  input  logic [1:0][4:0]   pass_base,
  input  logic [1:0][5:0]   pass_done,
  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [255:0] write_data
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] released_q;
  logic [DEPTH-1:0][4:0]       word_q;
  logic [DEPTH-1:0][1:0]       slot_q;
  logic [DEPTH-1:0][4:0]       key_q;
  logic [DEPTH-1:0][255:0]     data_q;

  // RELEASE
  // A word may overwrite its bank location once the variable pass over that
  // slot has read the old word. The pass reads b + 1, ..., b + 31, b.
  function automatic logic released(logic [4:0] word, logic [1:0] slot);
    logic result;
    result = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (pass_slot[c] == slot && {1'b0, word - pass_base[c] - 5'd1} >= pass_done[c]) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // SELECTION
  // Earliest deadline first: words of the older unit, whose check pass has
  // begun, go ahead of the arriving unit's, and within a unit the key is the
  // word's read slot in the next check pass.
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0][5:0]       priority_key;
  logic [DEPTH-1:0] winner;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = write_open && valid_q[i] && released_q[i];
      priority_key[i] = {slot_q[i] == arrive_slot, key_q[i]};
    end
    for (int i = 0; i < DEPTH; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && candidate[j]) begin
          if (priority_key[j] < priority_key[i] || (priority_key[j] == priority_key[i] && j < i)) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    write_valid = |winner;
    write_address = '0;
    write_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (winner[i]) begin
        write_address = write_address | {slot_q[i], word_q[i]};
        write_data = write_data | data_q[i];
      end
    end
  end

  // ALLOCATION
  // An entry written to the banks in this cycle can take the arriving beat.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] allocate;
  logic             taken;

  always_comb begin
    free = ~valid_q | winner;
    allocate = '0;
    taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_valid && free[i] && !taken) begin
        allocate[i] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      released_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[i]) begin
          valid_q[i] <= 1'b1;
          released_q[i] <= released(beat_word, beat_slot);
        end else begin
          valid_q[i] <= valid_q[i] && !winner[i];
          released_q[i] <= released_q[i] || released(word_q[i], slot_q[i]);
        end
      end
    end
  end

  // ENTRIES
  logic [4:0] beat_key;

  assign beat_key = beat_word - beat_key_base;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (entry_clk)
    );

    logic [4:0]   entry_word;
    logic [1:0]   entry_slot;
    logic [4:0]   entry_key;
    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_word <= beat_word;
      entry_slot <= beat_slot;
      entry_key <= beat_key;
      entry_data <= beat_data;
    end

    assign word_q[i] = entry_word;
    assign slot_q[i] = entry_slot;
    assign key_q[i] = entry_key;
    assign data_q[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!beat_valid || taken) else $error("ldpc_input_staging: no free entry for an arriving word");
    end
  end

endmodule
