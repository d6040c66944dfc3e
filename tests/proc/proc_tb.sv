// Unit test of ldpc_processor against the reference model's processor cases.
`timescale 1ns / 1ps
module proc_tb;

  localparam int MaxUnits = 64;
  localparam int TimeoutCycles = 20000;

  string case_name;
  string order;
  string gaps;
  int    seed;
  int    reset_after;
  int    commit;
  int    abort;
  int    first_start;
  int    second_start;

  logic [16:0]  cfg_raw [51];
  logic [256:0] hin_raw [MaxUnits * 64];
  logic [256:0] hout_raw [MaxUnits * 64];
  logic [1:0]   sof_raw [MaxUnits];
  logic [32:0]  meta_raw [2];
  logic [15:0]  cfg_file [51];
  logic [255:0] hin_file [MaxUnits * 64];
  logic [255:0] hout_file [MaxUnits * 64];
  logic [0:0]   sof_file [MaxUnits];
  int           input_units;
  int           output_units;

  // DEVICES
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] hin_data = '0;
  logic [7:0]   hin_ctrl = '0;
  logic [23:0]  cfg_word = '0;
  logic [255:0] hout_data;
  logic [7:0]   hout_ctrl;
  logic [255:0] next_data;
  logic [7:0]   next_ctrl;
  logic [7:0]   scan_first;
  logic [7:0]   scan_next;

  realtime half_period = 0.5;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      half_period = text.atoreal() / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  ldpc_processor dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hin_data  (hin_data),
    .hin_ctrl  (hin_ctrl),
    .hout_data (hout_data),
    .hout_ctrl (hout_ctrl),
    .cfg_word  (cfg_word),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_first)
  );

  // The second processor takes the first one's output, so that a real
  // processor-to-processor handoff runs under the hazard assertions.
  ldpc_processor next (
    .clk       (clk),
    .rst_n     (rst_n),
    .hin_data  (hout_data),
    .hin_ctrl  (hout_ctrl),
    .hout_data (next_data),
    .hout_ctrl (next_ctrl),
    .cfg_word  (cfg_word),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_next)
  );

  // DEFAULT TABLE
  // An upstream processor orders its output by its working copy, which is
  // the default table until its first frame start.
  localparam int DefaultShift [48] = '{
    394, 430, 41, 265, 497, 414, 310, 488,
    366, 223, 142, 288, 143, 97, 256, 150,
    317, 101, 75, 338, 483, 103, 362, 444,
    323, 209, 488, 453, 266, 63, 14, 95,
    408, 1, 505, 341, 249, 333, 64, 195,
    227, 244, 145, 458, 93, 82, 327, 501
  };

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("proc_tb: %s", text);
  endtask

  // ORDER OF THE BEATS OF INPUT UNIT k
  // An upstream processor hands on unit k in the period of its row k + 2 and
  // sends type v in the order b + 1, b + 2, ..., b, where b is the word part
  // of that row's s[v][2]. A and B alternate, starting with A.
  function automatic int row_phase(int row);
    int start;
    start = 0;
    for (int k = 0; k <= row && k < input_units; k++) begin
      if (sof_file[k] == 1'b1) begin
        start = k;
      end
    end
    return (row - start) % 8;
  endfunction

  function automatic int row_shift(int row, int v);
    for (int k = 0; k <= row && k < input_units; k++) begin
      if (sof_file[k] == 1'b1) begin
        return int'(cfg_file[24 * v + 16 + row_phase(row)]);
      end
    end
    return DefaultShift[24 * v + 16 + row_phase(row)];
  endfunction

  function automatic int beat_word(int k, int beat);
    int v;
    int first;
    v = beat % 2;
    if (order == "entry") begin
      return beat / 2;
    end
    first = row_shift(k + 2, v) / 16 + 1;
    return (first + beat / 2) % 32;
  endfunction

  // STIMULUS
  int unit_gap [MaxUnits];

  // Inputs change on the falling edge. A testbench write on the rising edge
  // would race the clock gates in Verilator, whose gated flops can see it.
  int units_sent = 0;
  bit last_run = 1'b0;

  task automatic drive_units(int count);
    units_sent = 0;
    for (int k = 0; k < count; k++) begin
      repeat (unit_gap[k]) @(negedge clk);
      for (int beat = 0; beat < 64; beat++) begin
        int v;
        int w;
        v = beat % 2;
        w = beat_word(k, beat);
        hin_data = hin_file[64 * k + 32 * v + w];
        hin_ctrl = {sof_file[k], 5'(w), 1'(v), 1'b1};
        @(negedge clk);
      end
      hin_ctrl = '0;
      hin_data = '0;
      units_sent = k + 1;
    end
  endtask

  // The broadcast sends addresses 0 to 50 on consecutive cycles. The scrambled
  // table changes every shift and the offset. An APB reset in the top cuts a
  // broadcast short, so fewer words may come.
  task automatic broadcast(bit scrambled, int words = 51);
    for (int address = 0; address < words; address++) begin
      logic [15:0] data;
      data = cfg_file[address];
      if (scrambled && address < 48) begin
        data = {7'd0, data[8:0] ^ 9'h0b5};
      end else if (scrambled && address == 48) begin
        data = {13'd0, ~data[2:0]};
      end
      cfg_word = {1'b1, 7'(address), data};
      @(negedge clk);
    end
    cfg_word = '0;
  endtask

  // CHECK OF THE OUTPUT
  // Output unit k is input unit k after one iteration. Its 64 beats come on
  // consecutive cycles, each word once, with the unit's frame-start flag.
  int   out_beats = 0;
  int   out_unit = 0;
  logic [63:0] out_seen;
  int   last_beat_cycle = 0;
  int   cycle = 0;

  // The processor registers its reset once more, so beats are ignored from
  // the reset until two cycles after it.
  logic [2:0] reset_history = '0;
  logic       checking;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[1:0], rst_n};
  end

  assign checking = rst_n && reset_history == 3'b111;

  always @(posedge clk) begin
    if (!checking) begin
      out_beats = 0;
      out_unit = 0;
    end else if (hout_ctrl[0]) begin
      int v;
      int w;
      v = int'(hout_ctrl[1]);
      w = int'(hout_ctrl[6:2]);
      if (out_unit >= output_units) begin
        fail($sformatf("unexpected output beat after %0d units", output_units));
      end else begin
        if (out_beats % 64 == 0) begin
          out_seen = '0;
        end else if (cycle != last_beat_cycle + 1) begin
          fail($sformatf("unit %0d: beat %0d is not on the cycle after the previous one", out_unit, out_beats % 64));
        end
        if (out_seen[32 * v + w]) begin
          fail($sformatf("unit %0d: type %0d word %0d sent twice", out_unit, v, w));
        end
        out_seen[32 * v + w] = 1'b1;
        if (hout_ctrl[7] != sof_file[out_unit]) begin
          fail($sformatf("unit %0d: frame-start flag %0d, expected %0d", out_unit, hout_ctrl[7], sof_file[out_unit]));
        end
        if (hout_data != hout_file[64 * out_unit + 32 * v + w]) begin
          fail($sformatf("unit %0d type %0d word %0d: got %h, expected %h", out_unit, v, w, hout_data,
                         hout_file[64 * out_unit + 32 * v + w]));
        end
        last_beat_cycle = cycle;
        out_beats++;
        if (out_beats % 64 == 0) begin
          out_unit++;
        end
      end
    end
  end

  // The second processor's output is checked for its form only.
  int   next_beats = 0;
  int   next_last_cycle = 0;

  always @(posedge clk) begin
    if (!checking) begin
      next_beats = 0;
    end else if (next_ctrl[0]) begin
      if (next_beats % 64 != 0 && cycle != next_last_cycle + 1) begin
        fail($sformatf("second processor: beat %0d of a unit is not on the cycle after the previous one",
                       next_beats % 64));
      end
      next_last_cycle = cycle;
      next_beats++;
    end
  end

  // RUN
  initial begin
    string folder;
    // +case=NAME under tests/cases, +order=entry|chain, +gaps=none|slip|random, +seed=N
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "proc_tb: no +case given");
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "entry";
    end
    if (!$value$plusargs("gaps=%s", gaps)) begin
      gaps = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (order != "entry" && order != "chain") begin
      $fatal(1, "proc_tb: unknown +order=%s", order);
    end
    if (gaps != "none" && gaps != "slip" && gaps != "random") begin
      $fatal(1, "proc_tb: unknown +gaps=%s", gaps);
    end

    // Every entry starts with a set top bit that a line of the file clears,
    // so a missing or short file is found in a two-state simulator too.
    folder = {"tests/cases/", case_name, "/"};
    meta_raw[0] = {1'b1, 32'd0};
    meta_raw[1] = {1'b1, 32'd0};
    $readmemh({folder, "meta.hex"}, meta_raw);
    if (meta_raw[0][32] || meta_raw[1][32]) begin
      $fatal(1, "proc_tb: cannot read %smeta.hex", folder);
    end
    input_units = int'(meta_raw[0][31:0]);
    output_units = int'(meta_raw[1][31:0]);
    if (input_units > MaxUnits || input_units < 4 || output_units != input_units - 3) begin
      $fatal(1, "proc_tb: %0d input and %0d output units not supported", input_units, output_units);
    end
    foreach (cfg_raw[i]) cfg_raw[i] = {1'b1, 16'd0};
    foreach (hin_raw[i]) hin_raw[i] = {1'b1, 256'd0};
    foreach (hout_raw[i]) hout_raw[i] = {1'b1, 256'd0};
    foreach (sof_raw[i]) sof_raw[i] = 2'b10;
    $readmemh({folder, "cfg.hex"}, cfg_raw);
    $readmemh({folder, "hin.hex"}, hin_raw, 0, 64 * input_units - 1);
    $readmemh({folder, "hout.hex"}, hout_raw, 0, 64 * output_units - 1);
    $readmemh({folder, "sof.hex"}, sof_raw, 0, input_units - 1);
    foreach (cfg_raw[i]) begin
      if (cfg_raw[i][16]) $fatal(1, "proc_tb: %scfg.hex is missing or has fewer than 51 lines", folder);
      cfg_file[i] = cfg_raw[i][15:0];
    end
    for (int i = 0; i < 64 * input_units; i++) begin
      if (hin_raw[i][256]) $fatal(1, "proc_tb: %shin.hex is missing or short", folder);
      hin_file[i] = hin_raw[i][255:0];
    end
    for (int i = 0; i < 64 * output_units; i++) begin
      if (hout_raw[i][256]) $fatal(1, "proc_tb: %shout.hex is missing or short", folder);
      hout_file[i] = hout_raw[i][255:0];
    end
    for (int i = 0; i < input_units; i++) begin
      if (sof_raw[i][1]) $fatal(1, "proc_tb: %ssof.hex is missing or short", folder);
      sof_file[i] = sof_raw[i][0];
    end

    void'($urandom(seed));
    for (int k = 0; k < input_units; k++) begin
      case (gaps)
        "slip":   unit_gap[k] = ($urandom % 3 == 0) ? 1 + $urandom % 12 : 0;
        "random": unit_gap[k] = ($urandom % 2 == 0) ? $urandom % 100 : 0;
        default:  unit_gap[k] = 0;
      endcase
    end
    unit_gap[0] = 5 + $urandom % 8;

    // +reset_after=N drives N units, resets both processors in the middle of
    // the stream and starts again; the banks keep their old contents.
    // +commit=1 broadcasts a scrambled table inside the first frame, once its
    // start has passed, and the case's table again before the second frame.
    // +abort=N follows the first broadcast with one cut after N words.
    if (!$value$plusargs("reset_after=%d", reset_after)) begin
      reset_after = 0;
    end
    if (!$value$plusargs("commit=%d", commit)) begin
      commit = 0;
    end
    if (!$value$plusargs("abort=%d", abort)) begin
      abort = 0;
    end
    if (abort < 0 || abort > 50) begin
      $fatal(1, "proc_tb: +abort=%0d is not a broadcast cut", abort);
    end
    first_start = -1;
    second_start = -1;
    for (int k = 0; k < input_units; k++) begin
      if (sof_file[k] == 1'b1 && first_start < 0) begin
        first_start = k;
      end else if (sof_file[k] == 1'b1 && second_start < 0) begin
        second_start = k;
      end
    end
    if (commit != 0 && (first_start < 0 || second_start < first_start + 8)) begin
      $fatal(1, "proc_tb: +commit needs two frames of at least 5 units in the case");
    end

    // From a random start the processors' assertions see unknown state until
    // their registered reset has acted, so they are held off until then.
    $assertoff;
    repeat (4) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    broadcast(1'b0);
    repeat (3) @(negedge clk);

    // +abort=N repeats the case's words 0 to N - 1 only. The staged copy must
    // hold the same values afterwards.
    if (abort != 0) begin
      broadcast(1'b0, abort);
      repeat (3) @(negedge clk);
    end

    // The branches are not joined, since Verilator cannot build a join_any
    // when its output is split into functions, as in the sign-off's builds.
    // The loop below waits for the output.
    fork
      begin
        if (reset_after != 0) begin
          drive_units(reset_after);
          repeat (20) @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
          repeat (4) @(negedge clk);
          broadcast(1'b0);
          repeat (3) @(negedge clk);
        end
        last_run = 1'b1;
        drive_units(input_units);
      end
      begin
        if (commit != 0) begin
          wait (last_run && units_sent == first_start + 3);
          broadcast(1'b1);
          wait (units_sent == second_start - 4);
          broadcast(1'b0);
        end
      end
      begin
        repeat (TimeoutCycles) @(posedge clk);
        $fatal(1, "proc_tb: time-out with %0d of %0d output units", out_unit, output_units);
      end
    join_none
    while (out_unit < output_units) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    if (next_beats != 64 * (output_units - 3)) begin
      fail($sformatf("second processor sent %0d beats, expected %0d", next_beats, 64 * (output_units - 3)));
    end
    if (errors != 0) begin
      $fatal(1, "proc_tb: FAIL %s order=%s gaps=%s seed=%0d reset_after=%0d commit=%0d abort=%0d: %0d errors",
             case_name, order, gaps, seed, reset_after, commit, abort, errors);
    end
    $display("proc_tb: PASS %s order=%s gaps=%s seed=%0d reset_after=%0d commit=%0d abort=%0d: %0d units compared",
             case_name, order, gaps, seed, reset_after, commit, abort, out_unit);
    $display("BENCH PASS");
    $finish;
  end

endmodule
