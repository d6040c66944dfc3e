`timescale 1ns / 1ps

module tb_exit;

  import ldpc_config_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] hout_data = '0;
  logic [7:0]   hout_ctrl = '0;
  logic [23:0]  cfg_word = '0;
  logic         pay_valid;
  logic         pay_sof;
  logic [15:0]  pay_data;
  logic         frame_start;
  logic [15:0]  frames;
  logic [20:0]  last_unsat;

  always #0.5 clk = !clk;

  ldpc_exit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .hout_data   (hout_data),
    .hout_ctrl   (hout_ctrl),
    .cfg_word    (cfg_word),
    .pay_valid   (pay_valid),
    .pay_sof     (pay_sof),
    .pay_data    (pay_data),
    .frame_start (frame_start),
    .frames      (frames),
    .last_unsat  (last_unsat)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // CONFIGURATION
  int table_now [48];   // the table the next frame will use
  int frame_len_now;

  task automatic broadcast(input int shift_table [48], input int frame_len);
    for (int address = 0; address < 51; address++) begin
      int data;
      if (address < 48) data = shift_table[address];
      else if (address == 50) data = frame_len;
      else data = 0;
      cfg_word <= {1'b1, 7'(address), 16'(data)};
      @(posedge clk);
    end
    cfg_word <= '0;
    @(posedge clk);
  endtask

  // REFERENCE
  class Frame;
    int length;
    int shift_table [48];
    bit hard [$];        // index (2t + v) * 512 + i
    int unsat;
  endclass

  Frame sent [$];
  int   payload_expected [$];
  bit   payload_sof [$];

  function automatic bit hard_of(Frame frame, int unit, int kind, int index);
    if (unit < 0) return 1'b0;
    return frame.hard[(2 * unit + kind) * 512 + index];
  endfunction

  function automatic int count_unsat(Frame frame);
    int total = 0;
    for (int row = 0; row < frame.length; row++) begin
      for (int check = 0; check < 512; check++) begin
        bit syndrome = 1'b0;
        for (int kind = 0; kind < 2; kind++) begin
          for (int delay = 0; delay < 3; delay++) begin
            int shift;
            shift = frame.shift_table[24 * kind + 8 * delay + row % 8];
            syndrome ^= hard_of(frame, row - delay, kind, (check + shift) % 512);
          end
        end
        total += syndrome;
      end
    end
    return total;
  endfunction

  // Fills unit t of a codeword: random A bits (0 in the two termination
  // units), and B bits that satisfy every check of row t.
  task automatic encode_unit(Frame frame, int unit);
    for (int index = 0; index < 512; index++) begin
      frame.hard[(2 * unit) * 512 + index] = (unit < frame.length - 2) ? 1'($urandom) : 1'b0;
    end
    for (int check = 0; check < 512; check++) begin
      bit parity = 1'b0;
      int phase = unit % 8;
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < 3; delay++) begin
          if (kind == 1 && delay == 0) continue;
          parity ^= hard_of(frame, unit - delay, kind, (check + frame.shift_table[24 * kind + 8 * delay + phase]) % 512);
        end
      end
      frame.hard[(2 * unit + 1) * 512 + (check + frame.shift_table[24 + phase]) % 512] = parity;
    end
  endtask

  // one lane's {q2, q1, q0, ch} with q0 + q1 + q2 - ch < 0 exactly when bit is 1
  function automatic logic [15:0] lane_values(input bit bit_value);
    int ch, q0, q1, q2;
    do begin
      ch = $urandom_range(14, 0) - 7;
      q0 = $urandom_range(14, 0) - 7;
      q1 = $urandom_range(14, 0) - 7;
      q2 = $urandom_range(14, 0) - 7;
    end while (((q0 + q1 + q2 - ch) < 0) != bit_value);
    return {4'(q2), 4'(q1), 4'(q0), 4'(ch)};
  endfunction

  // DRIVER
  // Sends one unit of 64 groups in a random word order. With gaps the
  // groups are spread out, and the next unit still starts at least 64
  // cycles after this one.
  task automatic send_unit(Frame frame, int unit, bit sof, bit gaps);
    int order [64];
    time first;
    for (int group = 0; group < 64; group++) order[group] = group;
    order.shuffle();
    first = $time;
    for (int slot = 0; slot < 64; slot++) begin
      int kind = order[slot] % 2;
      int word = order[slot] / 2;
      logic [255:0] data;
      for (int lane = 0; lane < 16; lane++) begin
        logic [15:0] values;
        bit bit_value;
        bit_value = (frame == null) ? 1'($urandom) : hard_of(frame, unit, kind, 16 * word + lane);
        values = lane_values(bit_value);
        data[4*lane +: 4]       = values[3:0];
        data[64 + 4*lane +: 4]  = values[7:4];
        data[128 + 4*lane +: 4] = values[11:8];
        data[192 + 4*lane +: 4] = values[15:12];
      end
      hout_data <= data;
      hout_ctrl <= {sof, 5'(word), 1'(kind), 1'b1};
      @(posedge clk);
      hout_ctrl <= '0;
      hout_data <= '0;
      if (gaps && $urandom_range(3, 0) == 0) begin
        idle($urandom_range(3, 1));
      end
    end
    while ($time - first < 64) @(posedge clk);
  endtask

  // With units below length only the first units of the frame are sent.
  task automatic send_frame(int length, bit codeword, bit gaps, int inserted, int units = -1);
    Frame frame;
    frame = new();
    frame.length = length;
    frame.shift_table = table_now;
    if (units < 0) begin
      units = length;
    end
    for (int unit = 0; unit < length; unit++) begin
      for (int index = 0; index < 1024; index++) frame.hard.push_back(1'($urandom));
      if (codeword) begin
        encode_unit(frame, unit);
      end
      if (unit < units && unit < length - 2) begin
        for (int word = 0; word < 32; word++) begin
          int bits = 0;
          for (int lane = 0; lane < 16; lane++) bits |= int'(hard_of(frame, unit, 0, 16 * word + lane)) << lane;
          payload_expected.push_back(bits);
          payload_sof.push_back(unit == 0 && word == 0);
        end
      end
    end
    frame.unsat = count_unsat(frame);
    sent.push_back(frame);
    for (int unit = 0; unit < units; unit++) begin
      send_unit(frame, unit, unit == 0, gaps);
    end
    for (int unit = 0; unit < inserted; unit++) begin
      send_unit(null, 0, 1'b0, gaps);
    end
  endtask

  // PAYLOAD MONITOR
  int  words_seen = 0;
  time last_word = 0;
  int  word_in_unit = 0;

  always @(posedge clk) begin
    if (!pay_valid && (pay_sof || pay_data != 0)) begin
      fail("pay_sof or pay_data set without pay_valid");
    end
    if (pay_valid) begin
      if (payload_expected.size() == 0) begin
        fail("payload word without a frame unit");
      end else begin
        int want;
        bit want_sof;
        want = payload_expected.pop_front();
        want_sof = payload_sof.pop_front();
        if (pay_data != 16'(want) || pay_sof != want_sof) begin
          fail($sformatf("payload word %0d: %h sof %0d, expected %h sof %0d", words_seen, pay_data,
                         pay_sof, 16'(want), want_sof));
        end
      end
      if (word_in_unit != 0 && $time - last_word != 2) begin
        fail($sformatf("payload words %0t apart inside a unit", $time - last_word));
      end
      if (word_in_unit == 0 && words_seen != 0 && $time - last_word < 2) begin
        fail("payload words back to back across units");
      end
      word_in_unit = (word_in_unit + 1) % 32;
      last_word = $time;
      words_seen++;
    end
  end

  // FRAME COUNT MONITOR
  int frames_checked = 0;
  logic [15:0] frames_before = 0;
  bit monitor_on = 1'b1;

  always @(posedge clk) begin
    if (monitor_on && frames != frames_before) begin
      if (frames != frames_before + 1) begin
        fail("FRAMES jumped");
      end
      if (sent.size() == 0) begin
        fail("frame counted that was not sent");
      end else begin
        Frame frame;
        frame = sent.pop_front();
        if (last_unsat != 21'(frame.unsat)) begin
          fail($sformatf("frame %0d: LAST_UNSAT %0d, expected %0d", frames_checked, last_unsat, frame.unsat));
        end
        frames_checked++;
      end
    end
    frames_before <= frames;
  end

  // SIDE PROCESSES
  event midframe_broadcast;

  initial begin
    @(midframe_broadcast);
    idle(64 * 4);
    for (int index = 0; index < 48; index++) table_now[index] = $urandom_range(511, 0);
    broadcast(table_now, 3);
  end

  initial begin
    int shift_table [48];
    int zero_frames = 0;

    idle(5);
    rst_n <= 1'b1;
    idle(5);

    // units before the first frame start are ignored
    send_unit(null, 0, 1'b0, 1'b0);
    send_unit(null, 0, 1'b0, 1'b1);

    // the reset table, a codeword and random frames, back to back
    for (int index = 0; index < 48; index++) table_now[index] = int'(default_shift(index));
    frame_len_now = 3;
    broadcast(table_now, 3);
    send_frame(3, 1'b1, 1'b0, 3);
    send_frame(3, 1'b0, 1'b0, 3);

    // shifts that are and are not multiples of 16, 1 to 511
    shift_table = '{37, 1, 15, 511, 0, 16, 240, 496,
                    245, 0, 245, 0, 245, 0, 245, 0,
                    0, 0, 0, 0, 37, 37, 37, 37,
                    17, 33, 255, 256, 300, 400, 500, 64,
                    1, 2, 3, 4, 5, 6, 7, 8,
                    100, 200, 300, 400, 410, 420, 430, 440};
    table_now = shift_table;
    broadcast(table_now, 10);
    send_frame(10, 1'b1, 1'b1, 4);
    send_frame(10, 1'b0, 1'b1, 3);

    // a broadcast while a frame is in progress at the exit changes only the next frame
    -> midframe_broadcast;
    send_frame(10, 1'b1, 1'b0, 3);
    send_frame(3, 1'b1, 1'b0, 3);
    send_frame(3, 1'b0, 1'b0, 3);
    frame_len_now = 9;
    broadcast(table_now, 9);
    send_frame(9, 1'b1, 1'b1, 5);
    send_frame(9, 1'b0, 1'b0, 3);

    idle(400);
    if (sent.size() != 0 || payload_expected.size() != 0) begin
      fail($sformatf("%0d frames and %0d words missing", sent.size(), payload_expected.size()));
    end

    // reset clears the counters and drops a frame in flight; the units
    // that follow it without a frame start are ignored
    send_frame(9, 1'b0, 1'b0, 0, 3);
    idle(100);
    monitor_on = 1'b0;
    rst_n <= 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(4);
    send_unit(null, 0, 1'b0, 1'b0);
    send_unit(null, 0, 1'b0, 1'b1);
    idle(20);
    if (frames != 0 || last_unsat != 0) begin
      fail("counters not cleared by the reset");
    end
    sent.delete();
    payload_expected.delete();
    payload_sof.delete();
    monitor_on = 1'b1;
    for (int index = 0; index < 48; index++) table_now[index] = int'(default_shift(index));
    send_frame(64, 1'b1, 1'b0, 3);
    idle(400);
    if (sent.size() != 0 || payload_expected.size() != 0) begin
      fail("frame after the reset missing");
    end

    $display("tb_exit: %0d frames checked, %0d payload words", frames_checked, words_seen);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
