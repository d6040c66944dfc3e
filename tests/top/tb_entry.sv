`timescale 1ns / 1ps

module tb_entry;

  import ldpc_config_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         llr_valid = 1'b0;
  logic [95:0]  llr_data = '0;
  logic         enable = 1'b0;
  logic         stage_load = 1'b0;
  logic [3:0]   stage_llr_scale = 4'd4;
  logic [11:0]  stage_frame_len = 12'd64;
  logic [255:0] hin_data;
  logic [7:0]   hin_ctrl;
  logic         beat_waiting;
  logic         frame_start;
  logic         ready;
  logic         overrun;
  logic [15:0]  dropped;
  logic [15:0]  overruns;

  always #0.5 clk = !clk;

  ldpc_entry dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .enable          (enable),
    .stage_load      (stage_load),
    .stage_llr_scale (stage_llr_scale),
    .stage_frame_len (stage_frame_len),
    .hin_data        (hin_data),
    .hin_ctrl        (hin_ctrl),
    .beat_waiting    (beat_waiting),
    .frame_start     (frame_start),
    .ready           (ready),
    .overrun         (overrun),
    .dropped         (dropped),
    .overruns        (overruns)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // REFERENCE
  function automatic logic [3:0] scale_ref(input logic [5:0] llr, input int scale);
    int value;
    value = ($signed(llr) * scale + 4) >>> 3;
    if (value > 7) value = 7;
    if (value < -7) value = -7;
    return 4'(value);
  endfunction

  class Frame;
    int          length;
    int          complete_units;   // units sent in full, the rest are erasures
    bit          checked = 1'b1;
    logic [63:0] beat [$];
  endclass

  Frame expected [$];

  // MONITOR
  // Collects each 64-beat unit from the handoff and checks it against the
  // frame grammar: ... X Z Z [frame units] X Z ... with at most 24 inserted
  // units after a frame's last unit unless a prep sequence restarts them.
  typedef enum {KIND_CLOSE, KIND_ZERO, KIND_DATA} kind_t;

  int    beat_index = 0;
  int    unit_sof = 0;
  logic [63:0] unit_beat [64];
  int    units_seen = 0;
  int    frames_seen = 0;
  int    tail = 24;
  kind_t history [$];
  Frame  current;
  int    current_unit = 0;
  bit    in_frame = 1'b0;
  time   last_unit_end = 0;

  function automatic kind_t classify();
    bit all_zero = 1'b1;
    bit all_seven = 1'b1;
    for (int beat = 0; beat < 64; beat++) begin
      if (unit_beat[beat] != '0) all_zero = 1'b0;
      if (unit_beat[beat] != {16{4'h7}}) all_seven = 1'b0;
    end
    if (all_zero) return KIND_CLOSE;
    if (all_seven) return KIND_ZERO;
    return KIND_DATA;
  endfunction

  task automatic unit_complete();
    kind_t kind;
    kind = classify();
    units_seen++;
    last_unit_end = $time;
    if (unit_sof != 0 && unit_sof != 64) begin
      fail($sformatf("sof on %0d of 64 beats", unit_sof));
    end
    if (unit_sof == 64) begin
      if (in_frame) begin
        fail("frame start inside a frame");
      end
      if (history.size() < 2 || history[$] != KIND_ZERO || history[$-1] != KIND_ZERO) begin
        fail("frame start not preceded by two zero units");
      end
      if (expected.size() == 0) begin
        fail("unexpected frame");
        return;
      end
      current = expected.pop_front();
      current_unit = 0;
      in_frame = 1'b1;
    end
    if (in_frame) begin
      if (current.checked) begin
        for (int beat = 0; beat < 64; beat++) begin
          logic [63:0] want;
          want = (current_unit < current.complete_units) ? current.beat[64*current_unit + beat] : '0;
          if (current_unit >= current.length - 2 && beat % 2 == 0) begin
            want = {16{4'h7}};
          end
          if (unit_beat[beat] !== want) begin
            fail($sformatf("frame %0d unit %0d beat %0d: %h, expected %h", frames_seen,
                           current_unit, beat, unit_beat[beat], want));
            break;
          end
        end
      end
      current_unit++;
      if (current_unit == current.length) begin
        in_frame = 1'b0;
        frames_seen++;
        tail = 0;
      end
      history.push_back(KIND_DATA);
    end else begin
      if (kind == KIND_DATA) begin
        fail("data unit outside a frame");
      end
      if (tail == 0 && kind != KIND_CLOSE) begin
        fail("frame not followed by a closing unit");
      end
      if (kind == KIND_CLOSE) begin
        tail = 1;
      end else begin
        if (tail < 3 && (history.size() == 0 || history[$] == KIND_DATA)) begin
          fail("zero unit without a closing unit before it");
        end
        tail++;
      end
      if (tail > 24) begin
        fail("more than 24 units after a frame");
      end
      history.push_back(kind);
    end
    if (history.size() > 4) begin
      void'(history.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (hin_ctrl[0]) begin
      if (hin_ctrl[1] != 1'(beat_index % 2) || hin_ctrl[6:2] != 5'(beat_index / 2)) begin
        fail($sformatf("beat %0d carries type %0d word %0d", beat_index, hin_ctrl[1], hin_ctrl[6:2]));
      end
      if (hin_data != {4{hin_data[63:0]}}) begin
        fail("q0, q1, q2 differ from ch");
      end
      unit_beat[beat_index] = hin_data[63:0];
      unit_sof += hin_ctrl[7];
      beat_index++;
      if (beat_index == 64) begin
        unit_complete();
        beat_index = 0;
        unit_sof = 0;
      end
    end else if (beat_index != 0) begin
      fail($sformatf("gap after beat %0d of a unit", beat_index));
      beat_index = 0;
      unit_sof = 0;
    end
  end

  // DRIVER
  int sent_dropped = 0;

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_beat(input logic [95:0] data);
    llr_valid <= 1'b1;
    llr_data  <= data;
    @(posedge clk);
    llr_valid <= 1'b0;
    llr_data  <= '0;
  endtask

  function automatic logic [95:0] random_beat();
    logic [95:0] data;
    for (int word = 0; word < 3; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  // Sends a frame of the given length, with random gaps of up to max_gap
  // cycles between beats. A cut after cut_beats beats stops the stream and
  // clears the enable, so the frame is completed with erasure units.
  task automatic send_frame(input int length, input int scale, input int max_gap,
                            input int cut_beats = -1, input bit checked = 1'b1);
    Frame frame;
    int   beats;
    frame = new();
    frame.length = length;
    frame.checked = checked;
    beats = (cut_beats < 0) ? 64 * length : cut_beats;
    frame.complete_units = beats / 64;
    expected.push_back(frame);
    for (int beat = 0; beat < beats; beat++) begin
      logic [95:0] data;
      logic [63:0] scaled;
      data = random_beat();
      for (int lane = 0; lane < 16; lane++) begin
        scaled[4*lane +: 4] = scale_ref(data[6*lane +: 6], scale);
      end
      frame.beat.push_back(scaled);
      send_beat(data);
      if (max_gap > 0) begin
        idle($urandom_range(max_gap, 0));
      end
    end
    if (cut_beats >= 0) begin
      idle(5);
      enable <= 1'b0;
      @(posedge clk);
    end
  endtask

  task automatic stage(input int scale, input int length);
    stage_llr_scale <= 4'(scale);
    stage_frame_len <= 12'(length);
    stage_load      <= 1'b1;
    @(posedge clk);
    stage_load <= 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    int cycles = 0;
    while (!ready && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!ready) begin
      fail("READY did not rise");
    end
  endtask

  task automatic drain();
    idle(64 * 30);
    if (in_frame || expected.size() != 0) begin
      fail($sformatf("%0d frames not sent", expected.size()));
    end
  endtask

  // READY RISE CHECK
  // READY must rise right after the closing unit and the two zero units
  // that follow the enable.
  logic ready_before = 1'b0;
  logic ready_rose = 1'b0;

  // checked one cycle after the rise, once the monitor has taken the unit
  always @(posedge clk) begin
    ready_rose <= rst_n && ready && !ready_before;
    if (ready_rose) begin
      if (history.size() < 3 || history[$] != KIND_ZERO || history[$-1] != KIND_ZERO
          || history[$-2] != KIND_CLOSE) begin
        fail("READY rose without X Z Z before it");
      end
      if ($time - last_unit_end > 3) begin
        fail("READY rose late after the prep units");
      end
    end
    ready_before <= ready;
  end

  initial begin
    int scale;

    idle(5);
    rst_n <= 1'b1;
    idle(10);

    // frames at the minimum pause and at full rate, then a 24-unit flush
    stage(4, 6);
    enable <= 1'b1;
    wait_ready(300);
    send_frame(6, 4, 0);
    stage(4, 3);
    idle(192);
    send_frame(3, 4, 0);
    stage(4, 4);
    idle(192);
    send_frame(4, 4, 3);
    drain();
    if (tail != 24) begin
      fail($sformatf("flush ended after %0d units", tail));
    end

    // gaps inside frames, pauses of any length, and a new configuration
    // staged during a frame that only the next frame uses
    stage(4, 4);
    for (int frame = 0; frame < 6; frame++) begin
      scale = (frame < 3) ? 4 : 11;
      if (frame == 2) begin
        fork
          send_frame(4, scale, 2);
          begin
            idle(100);
            stage(11, 3);
          end
        join
      end else begin
        send_frame((frame < 3) ? 4 : 3, scale, 2);
      end
      idle(192 + $urandom_range(900, 0));
    end
    drain();

    // a frame cut inside unit 2, beats while disabled, then a new frame
    stage(11, 5);
    send_frame(5, 11, 1, 150);
    idle(20);
    for (int beat = 0; beat < 7; beat++) begin
      send_beat(random_beat());
      sent_dropped++;
    end
    idle(64 * 8);
    enable <= 1'b1;
    wait_ready(400);
    send_frame(5, 11, 0);
    drain();

    // cuts inside the first and the second termination unit
    send_frame(5, 11, 0, 64 * 3 + 40);
    idle(30);
    enable <= 1'b1;
    wait_ready(1000);
    send_frame(5, 11, 1, 64 * 4 + 9);
    idle(30);
    enable <= 1'b1;
    wait_ready(1000);
    send_frame(5, 11, 0);
    drain();

    // a cut inside unit 0 pads the whole frame, and the enable returns
    // while the padding is still going on
    send_frame(5, 11, 0, 20);
    idle(30);
    enable <= 1'b1;
    wait_ready(1000);
    send_frame(5, 11, 0);
    drain();
    if (dropped != 16'(sent_dropped)) begin
      fail($sformatf("DROPPED %0d, expected %0d", dropped, sent_dropped));
    end
    if (overruns != 0 || overrun) begin
      fail("overrun without a broken pause");
    end

    // pause rule broken: the next frame follows right after the last beat,
    // and the entry is disabled to close the damaged frame
    stage(11, 3);
    send_frame(3, 11, 0);
    send_frame(3, 11, 0, -1, 1'b0);
    idle(20);
    enable <= 1'b0;
    drain();
    if (overruns == 0 || !overrun) begin
      fail("broken pause not counted as overrun");
    end

    if (frames_seen < 18) begin
      fail($sformatf("only %0d frames seen", frames_seen));
    end
    $display("tb_entry: %0d units, %0d frames, dropped %0d, overruns %0d", units_seen, frames_seen,
             dropped, overruns);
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
