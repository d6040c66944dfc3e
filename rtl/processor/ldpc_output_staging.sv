// Output staging: two groups a cycle in, one group a cycle onto the link.
module ldpc_output_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [1:0]   push_slot,
  input  logic [1:0][255:0] group,
  input  logic [1:0][4:0]   word,
  input  logic         unit_valid,
  input  logic         unit_sof,
  input  logic         pop,
  input  logic [2:0]   pop_slot,
  output logic [255:0] hout_data,
  output logic [7:0]   hout_ctrl
);

  // The variable reads of a frame come in slots r = 0 to 3 and make groups
  // 2r (type A) and 2r + 1 (type B); group i of the frame leaves in its
  // cycle i. Group 0 leaves in the cycle it is made, and four registers hold
  // the others, each for one type:
  //
  //   register   holds groups   written in slot   read in cycle
  //   0          1 and 5        0 and 2            1 and 5
  //   1          2 and 6        1 and 3            2 and 6
  //   2          3 and 7        1 and 3            3 and 7
  //   3          4              2                  4
  logic [3:0][255:0] data_q;
  logic [3:0][6:0]   tag_q;
  logic [3:0]   load;
  logic [1:0][6:0]   new_tag;

  // tag: {frame start, word, unit received since reset}
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      new_tag[v] = {unit_sof, word[v], unit_valid};
    end
  end

  assign load[0] = push && !push_slot[0];
  assign load[1] = push && push_slot[0];
  assign load[2] = push && push_slot[0];
  assign load[3] = push && push_slot == 2'd2;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    localparam int Type = (i == 1 || i == 3) ? 0 : 1;
    logic         entry_clk;
    logic [255:0] entry_data;
    logic [6:0]   entry_tag;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= group[Type];
      entry_tag <= new_tag[Type];
    end

    assign data_q[i] = entry_data;
    assign tag_q[i] = entry_tag;
  end

  // LINK REGISTER
  logic [255:0] pop_data;
  logic [6:0]   pop_tag;
  logic         pop_type;
  logic         send;
  logic         hout_clk;

  always_comb begin
    case (pop_slot)
      3'd0:          begin pop_data = group[0];  pop_tag = new_tag[0]; end
      3'd1, 3'd5:    begin pop_data = data_q[0]; pop_tag = tag_q[0];   end
      3'd2, 3'd6:    begin pop_data = data_q[1]; pop_tag = tag_q[1];   end
      3'd3, 3'd7:    begin pop_data = data_q[2]; pop_tag = tag_q[2];   end
      default:       begin pop_data = data_q[3]; pop_tag = tag_q[3];   end
    endcase
  end

  assign pop_type = pop_slot[0];
  assign send = pop && pop_tag[0];

  ldpc_clock_gate u_hout_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (hout_clk)
  );

  always_ff @(posedge hout_clk) begin
    hout_data <= pop_data;
  end

  // hout_ctrl: [0] valid, [1] type, [6:2] word, [7] first unit of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hout_ctrl <= '0;
    end else if (send) begin
      hout_ctrl <= {pop_tag[6], pop_tag[5:1], pop_type, 1'b1};
    end else begin
      hout_ctrl <= '0;
    end
  end

  // ENTRY CHECK
  // Shadow flags for the assertions only: every group is read once, after it
  // is written and before it is overwritten.
  logic [3:0] full;
  logic [3:0] read;

  always_comb begin
    read = '0;
    if (pop) begin
      case (pop_slot)
        3'd0:       read = '0;
        3'd1, 3'd5: read = 4'b0001;
        3'd2, 3'd6: read = 4'b0010;
        3'd3, 3'd7: read = 4'b0100;
        default:    read = 4'b1000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~read) | load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read & ~full) == '0) else $error("ldpc_output_staging: group due before it is made");
      assert ((load & full & ~read) == '0) else $error("ldpc_output_staging: group overwritten before it leaves");
      assert (!(pop && pop_slot == 3'd0) || (push && push_slot == 2'd0))
        else $error("ldpc_output_staging: group 0 of a frame not made in its cycle");
    end
  end

endmodule
