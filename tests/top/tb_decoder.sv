`timescale 1ns / 1ps

module tb_decoder;

  import ldpc_config_pkg::*;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        llr_valid = 1'b0;
  logic [95:0] llr_data = '0;
  logic        pay_valid;
  logic        pay_sof;
  logic [15:0] pay_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  always #0.4445 clk = !clk;
  always #5 pclk = !pclk;

  ldpc_decoder dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] FRAME_LEN = 12'h010;
  localparam logic [11:0] LLR_SCALE = 12'h014;
  localparam logic [11:0] OFFSET = 12'h018;
  localparam logic [11:0] FRAMES = 12'h020;
  localparam logic [11:0] LAST_UNSAT = 12'h024;
  localparam logic [11:0] DROPPED = 12'h028;
  localparam logic [11:0] OVERRUNS = 12'h02c;
  localparam logic [11:0] SHIFT = 12'h100;

  // APB MASTER
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    // inputs change on the falling edge, outputs are sampled just before
    // the rising edge that completes the transfer
    #4;
    while (!apb_pready) begin
      @(negedge pclk);
      #4;
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit want_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb(1'b1, address, data, unused, error);
    if (error != want_error) begin
      fail($sformatf("write %h: pslverr %0d, expected %0d", address, error, want_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input bit want_error = 1'b0);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    if (error != want_error) begin
      fail($sformatf("read %h: pslverr %0d, expected %0d", address, error, want_error));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want) begin
      fail($sformatf("read %h: %h, expected %h", address, data, want));
    end
  endtask

  task automatic wait_status(input int field, input bit value, input int limit_ns);
    logic [31:0] data;
    time start = $time;
    do read_reg(STATUS, data); while (data[field] != value && $time - start < limit_ns);
    if (data[field] != value) begin
      fail($sformatf("STATUS bit %0d stayed %0d", field, !value));
    end
  endtask

  // prdata and pslverr outside the access phase of a transfer
  always @(negedge pclk) begin
    if (!(apb_psel && apb_penable) && apb_pslverr) begin
      fail("pslverr outside an access phase");
    end
    if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != 0) begin
      fail("prdata set outside a read access phase");
    end
  end

  // REGISTER MODEL
  int model_frame_len;
  int model_scale;
  int model_offset;
  int model_shift [48];

  task automatic model_defaults();
    model_frame_len = int'(DEFAULT_FRAME_LEN);
    model_scale = int'(DEFAULT_LLR_SCALE);
    model_offset = int'(DEFAULT_OFFSET);
    for (int index = 0; index < 48; index++) model_shift[index] = int'(default_shift(index));
  endtask

  function automatic int model_word(input int address);
    if (address < 48) return model_shift[address];
    if (address == 48) return model_offset;
    if (address == 49) return model_scale;
    return model_frame_len;
  endfunction

  // BROADCAST MONITOR
  // Every broadcast must be 51 words on consecutive cycles carrying the
  // registers as they were at the commit, and must reach column 3 four
  // cycles later. None may start while a frame start is in flight.
  int  broadcasts = 0;
  int  burst_address = -1;
  int  burst_data [51];
  int  inflight = 0;

  always @(posedge clk) begin
    logic [23:0] word;
    word = dut.cfg_word;
    inflight += int'(dut.u_entry.frame_start) - int'(dut.u_exit.frame_start);
    if (word[23]) begin
      if (word[22:16] == 0) begin
        if (burst_address != -1) fail("broadcast restarted");
        if (inflight != 0) fail("broadcast started with a frame start in flight");
        burst_address = 0;
      end
      if (burst_address != int'(word[22:16])) begin
        fail($sformatf("broadcast address %0d, expected %0d", word[22:16], burst_address));
      end
      if (burst_address >= 0 && burst_address < 51) begin
        burst_data[burst_address] = int'(word[15:0]);
      end
      burst_address++;
      if (burst_address == 51) begin
        broadcasts++;
        burst_address = -1;
      end
    end else if (burst_address != -1) begin
      fail("broadcast cut short");
      burst_address = -1;
    end
  end

  logic [23:0] cfg_delay [4];

  always @(posedge clk) begin
    if (rst_n && dut.column_cfg[3] !== cfg_delay[3]) begin
      fail("column 3 does not see the broadcast four cycles later");
    end
    cfg_delay[0] <= dut.cfg_word;
    for (int stage = 1; stage < 4; stage++) cfg_delay[stage] <= cfg_delay[stage-1];
  end

  int broadcasts_expected = 0;

  task automatic expect_broadcast(input string what);
    int count;
    time start = $time;
    broadcasts_expected++;
    count = broadcasts_expected;
    while (broadcasts < count && $time - start < 20_000) @(posedge clk);
    if (broadcasts != count) begin
      fail($sformatf("%s: %0d broadcasts, expected %0d", what, broadcasts, count));
      return;
    end
    for (int address = 0; address < 51; address++) begin
      if (burst_data[address] != model_word(address)) begin
        fail($sformatf("%s: broadcast word %0d is %0d, expected %0d", what, address,
                       burst_data[address], model_word(address)));
      end
    end
  endtask

  // LLR SOURCE AND PAYLOAD CHECK
  // The stand-in processors hand each group on unchanged, so each payload
  // bit is the sign of the scaled LLR.
  int payload_expected [$];
  bit payload_sof [$];
  int frames_sent = 0;

  always @(posedge clk) begin
    if (pay_valid) begin
      if (payload_expected.size() == 0) begin
        fail("payload word without a frame");
      end else begin
        int want;
        bit want_sof;
        want = payload_expected.pop_front();
        want_sof = payload_sof.pop_front();
        if (pay_data != 16'(want) || pay_sof != want_sof) begin
          fail($sformatf("payload %h sof %0d, expected %h sof %0d", pay_data, pay_sof, 16'(want), want_sof));
        end
      end
    end
  end

  function automatic int scaled(input logic [5:0] llr, input int scale);
    int value;
    value = ($signed(llr) * scale + 4) >>> 3;
    if (value > 7) value = 7;
    if (value < -7) value = -7;
    return value;
  endfunction

  // Sends a frame; with cut_beats >= 0 only that many beats are sent and the
  // rest of the frame is expected as erasure units. The last two units give
  // no payload.
  task automatic send_frame(input int length, input int scale, input int cut_beats = -1,
                            input int beat_gap = 0);
    int beats;
    beats = (cut_beats < 0) ? 64 * length : cut_beats;
    for (int unit = 0; unit < length - 2; unit++) begin
      for (int word = 0; word < 32; word++) begin
        payload_sof.push_back(unit == 0 && word == 0);
      end
    end
    for (int beat = 0; beat < 64 * length; beat++) begin
      logic [95:0] data;
      int bits;
      for (int part = 0; part < 3; part++) data[32*part +: 32] = $urandom;
      if (beat % 2 == 0 && beat < 64 * (length - 2)) begin
        bits = 0;
        if (beat < 64 * (beats / 64)) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (scaled(data[6*lane +: 6], scale) < 0) bits |= 1 << lane;
          end
        end
        payload_expected.push_back(bits);
      end
      if (beat < beats) begin
        @(negedge clk);
        llr_valid <= 1'b1;
        llr_data  <= data;
        if (beat_gap > 0) begin
          @(negedge clk);
          llr_valid <= 1'b0;
          repeat (beat_gap - 1) @(negedge clk);
        end
      end
    end
    @(negedge clk);
    llr_valid <= 1'b0;
    frames_sent++;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // A frame's payload can be out by the time of its last beat, so the pause
  // before the next frame is kept here.
  task automatic drain();
    time start = $time;
    while (payload_expected.size() != 0 && $time - start < 50_000) @(posedge clk);
    if (payload_expected.size() != 0) begin
      fail($sformatf("%0d payload words missing", payload_expected.size()));
      payload_expected.delete();
      payload_sof.delete();
    end
    pause(200);
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] data;
    int pready_edges;
    int frames_before;

    model_defaults();

    // APB reset release: pready rises on the second pclk edge
    repeat (3) @(posedge pclk);
    rst_n <= 1'b1;
    #3 presetn = 1'b1;
    pready_edges = 0;
    while (!apb_pready && pready_edges < 5) begin
      @(posedge pclk);
      pready_edges++;
      #1;
    end
    if (pready_edges != 2) begin
      fail($sformatf("pready rose after %0d pclk edges", pready_edges));
    end

    // reset values and the automatic commit
    expect_broadcast("automatic commit after reset");
    wait_status(1, 1'b0, 1000);
    expect_reg(CTRL, 0);
    expect_reg(STATUS, 0);
    expect_reg(COMMIT, 0);
    expect_reg(FRAME_LEN, 64);
    expect_reg(LLR_SCALE, 4);
    expect_reg(OFFSET, 1);
    expect_reg(FRAMES, 0);
    expect_reg(LAST_UNSAT, 0);
    expect_reg(DROPPED, 0);
    expect_reg(OVERRUNS, 0);
    for (int index = 0; index < 48; index++) begin
      expect_reg(SHIFT + 12'(4 * index), 32'(default_shift(index)));
    end

    // every writable register, with the unlisted bits ignored
    write_reg(FRAME_LEN, 32'hffff_f003);
    model_frame_len = 3;
    write_reg(LLR_SCALE, 32'hffff_fff5);
    model_scale = 5;
    write_reg(OFFSET, 32'hffff_fffa);
    model_offset = 2;
    for (int index = 0; index < 48; index++) begin
      model_shift[index] = $urandom_range(511, 0);
      write_reg(SHIFT + 12'(4 * index), 32'hffff_fe00 | 32'(model_shift[index]));
    end
    write_reg(CTRL, 32'hffff_fffe);
    expect_reg(CTRL, 0);
    expect_reg(FRAME_LEN, 3);
    expect_reg(LLR_SCALE, 5);
    expect_reg(OFFSET, 2);
    for (int index = 0; index < 48; index++) begin
      expect_reg(SHIFT + 12'(4 * index), 32'(model_shift[index]));
    end

    // error cases: unmapped, unaligned, read-only, lengths below 3
    read_reg(12'h00c, data, 1'b1);
    read_reg(12'h01c, data, 1'b1);
    read_reg(12'h030, data, 1'b1);
    read_reg(12'h0fc, data, 1'b1);
    read_reg(12'h1c0, data, 1'b1);
    read_reg(12'hffc, data, 1'b1);
    read_reg(12'h001, data, 1'b1);
    read_reg(12'h102, data, 1'b1);
    write_reg(12'h00c, 32'h1, 1'b1);
    write_reg(12'h1c0, 32'h1, 1'b1);
    write_reg(12'h013, 32'h5, 1'b1);
    write_reg(STATUS, 32'hf, 1'b1);
    write_reg(FRAMES, 32'h1, 1'b1);
    write_reg(LAST_UNSAT, 32'h1, 1'b1);
    write_reg(DROPPED, 32'h1, 1'b1);
    write_reg(OVERRUNS, 32'h1, 1'b1);
    write_reg(FRAME_LEN, 32'h0000_1000, 1'b1);
    write_reg(FRAME_LEN, 32'h0000_0001, 1'b1);
    write_reg(FRAME_LEN, 32'h0000_0002, 1'b1);
    write_reg(FRAME_LEN, 32'hffff_f002, 1'b1);
    expect_reg(FRAME_LEN, 3);
    expect_reg(STATUS, 0);

    // commit: BUSY until the broadcast has gone out
    write_reg(COMMIT, 32'h0);
    read_reg(STATUS, data);
    if (!data[1]) fail("BUSY not set by COMMIT");
    expect_broadcast("commit");
    wait_status(1, 1'b0, 1000);

    // frames through the chain; beats while disabled are dropped
    for (int beat = 0; beat < 5; beat++) begin
      @(negedge clk);
      llr_valid <= 1'b1;
    end
    @(negedge clk);
    llr_valid <= 1'b0;
    write_reg(CTRL, 32'h1);
    wait_status(2, 1'b1, 2000);
    expect_reg(DROPPED, 5);
    send_frame(3, 5);
    pause(200);
    send_frame(3, 5);
    drain();
    pause(300);
    expect_reg(FRAMES, 2);

    // a commit issued just after a frame start waits until the start has
    // reached the exit; the frame keeps its values and the next frame takes
    // the new ones. Meanwhile BUSY refuses configuration writes but not CTRL.
    write_reg(FRAME_LEN, 32'd4);
    model_frame_len = 4;
    write_reg(LLR_SCALE, 32'd0);
    model_scale = 0;
    fork
      send_frame(3, 5, -1, 10);
      begin
        pause(2);
        write_reg(COMMIT, 32'h0);
        read_reg(STATUS, data);
        if (!data[1]) fail("BUSY not set by COMMIT");
        write_reg(OFFSET, 32'h7, 1'b1);
        write_reg(FRAME_LEN, 32'h9, 1'b1);
        write_reg(LLR_SCALE, 32'h9, 1'b1);
        write_reg(SHIFT + 12'h0bc, 32'h7, 1'b1);
        write_reg(COMMIT, 32'h0, 1'b1);
        write_reg(CTRL, 32'h1);
        read_reg(STATUS, data);
        if (!data[1]) fail("BUSY ended before the frame start reached the exit");
        if (broadcasts != 2) fail("broadcast did not wait for the frame start");
      end
    join
    expect_reg(OFFSET, 2);
    expect_broadcast("commit during a frame");
    pause(200);
    send_frame(4, 0);
    drain();

    // a frame whose first beat arrives during the broadcast uses the new
    // values at the entry and at the exit
    write_reg(FRAME_LEN, 32'd3);
    model_frame_len = 3;
    write_reg(LLR_SCALE, 32'd3);
    model_scale = 3;
    write_reg(COMMIT, 32'h0);
    while (!(dut.cfg_word[23] && dut.cfg_word[22:16] == 7'd5)) @(posedge clk);
    send_frame(3, 3);
    expect_broadcast("commit with a frame starting during the broadcast");
    drain();
    pause(200);

    // clearing ENABLE in unit 1 completes the frame with erasure units
    write_reg(FRAME_LEN, 32'd4);
    model_frame_len = 4;
    write_reg(LLR_SCALE, 32'd7);
    model_scale = 7;
    write_reg(COMMIT, 32'h0);
    expect_broadcast("commit before the cut");
    pause(200);
    fork
      send_frame(4, 7, 100);
      begin
        pause(80);
        write_reg(CTRL, 32'h0);
      end
    join
    drain();
    wait_status(2, 1'b0, 1000);
    pause(64 * 30);
    read_reg(FRAMES, data);
    frames_before = int'(data);
    if (frames_before != 6) fail($sformatf("FRAMES %0d, expected 6", frames_before));
    expect_reg(OVERRUNS, 0);

    // rst_n alone: CORE_RESET, ENABLE cleared, writes refused, status reads 0,
    // then the automatic commit of the registers as they stand
    write_reg(CTRL, 32'h1);
    wait_status(2, 1'b1, 2000);
    rst_n <= 1'b0;
    wait_status(0, 1'b1, 200);
    expect_reg(STATUS, 32'h1);
    expect_reg(CTRL, 0);
    expect_reg(FRAMES, 0);
    write_reg(CTRL, 32'h1, 1'b1);
    write_reg(OFFSET, 32'h3, 1'b1);
    write_reg(COMMIT, 32'h0, 1'b1);
    expect_reg(OFFSET, 2);
    rst_n <= 1'b1;
    wait_status(0, 1'b0, 200);
    expect_broadcast("automatic commit after rst_n");
    wait_status(1, 1'b0, 1000);
    expect_reg(CTRL, 0);
    expect_reg(DROPPED, 0);

    // presetn alone: registers to their reset values, the core's enable
    // clears, the counters stay, and the defaults are committed
    write_reg(CTRL, 32'h1);
    wait_status(2, 1'b1, 2000);
    send_frame(4, 7);
    drain();
    pause(300);
    send_frame(4, 7, 3);
    presetn = 1'b0;
    #30 presetn = 1'b1;
    model_defaults();
    expect_broadcast("automatic commit after presetn");
    wait_status(1, 1'b0, 1000);
    drain();
    pause(300);
    expect_reg(CTRL, 0);
    expect_reg(FRAME_LEN, 64);
    expect_reg(FRAMES, 2);
    expect_reg(DROPPED, 0);
    expect_reg(OVERRUNS, 0);
    wait_status(2, 1'b0, 200);

    // both resets together
    rst_n <= 1'b0;
    presetn = 1'b0;
    #40;
    rst_n <= 1'b1;
    presetn = 1'b1;
    expect_broadcast("automatic commit after both resets");
    wait_status(1, 1'b0, 1000);
    expect_reg(FRAMES, 0);

    // status copy at most 200 ns old: beats dropped now show up in DROPPED
    begin
      time dropped_at;
      @(negedge clk);
      llr_valid <= 1'b1;
      @(negedge clk);
      llr_valid <= 1'b0;
      dropped_at = $time;
      do read_reg(DROPPED, data); while (data != 1 && $time - dropped_at < 1000);
      if (data != 1 || $time - dropped_at > 200 + 20) begin
        fail($sformatf("DROPPED took %0t to update", $time - dropped_at));
      end
    end

    // scan chains 0 to 7 run through the processors, chain 8 is tied off
    scan_en = 1'b1;
    scan_in = 9'h1a5;
    #1;
    if (scan_out != 9'h0a5) fail($sformatf("scan_out %h", scan_out));
    scan_en = 1'b0;

    $display("tb_decoder: %0d broadcasts, %0d frames sent", broadcasts, frames_sent);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
