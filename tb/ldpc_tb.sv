// Self-checking testbench of ldpc_decoder, driven by the reference model's case files.
module ldpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] COMMIT     = 12'h008;
  localparam logic [11:0] FRAME_LEN  = 12'h010;
  localparam logic [11:0] LLR_SCALE  = 12'h014;
  localparam logic [11:0] OFFSET     = 12'h018;
  localparam logic [11:0] FRAMES     = 12'h020;
  localparam logic [11:0] LAST_UNSAT = 12'h024;
  localparam logic [11:0] DROPPED    = 12'h028;
  localparam logic [11:0] OVERRUNS   = 12'h02C;
  localparam logic [11:0] SHIFT      = 12'h100;

  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] BUSY       = 32'h2;
  localparam logic [31:0] READY      = 32'h4;
  localparam logic [31:0] OVERRUN    = 32'h8;
  localparam logic [31:0] ALL_STATUS = 32'hF;

  localparam int DEFAULT_SHIFT [48] = '{
    394, 430,  41, 265, 497, 414, 310, 488,
    366, 223, 142, 288, 143,  97, 256, 150,
    317, 101,  75, 338, 483, 103, 362, 444,
    323, 209, 488, 453, 266,  63,  14,  95,
    408,   1, 505, 341, 249, 333,  64, 195,
    227, 244, 145, 458,  93,  82, 327, 501};

  // SIZES AND TIMES
  localparam int BEATS_PER_UNIT = 64;
  localparam int WORDS_PER_UNIT = 32;
  localparam int TERMINATION    = 2;         // units at a frame's end that carry no payload
  localparam int CONFIG_WORDS   = 51;
  localparam int MIN_PAUSE      = 192;
  localparam int MAX_BEATS      = 16384;
  localparam int MAX_WORDS      = 8192;
  localparam int MAX_FRAMES     = 8;
  localparam int MAX_CONFIGS    = 2;
  localparam int MAX_ERRORS     = 20;
  localparam int RATE_UNITS     = 32;        // throughput window
  localparam int RATE_FIRST     = 4;

  localparam realtime PCLK_PERIOD    = 10.0;
  localparam realtime PCLK_OFFSET    = 3.3;
  localparam realtime COPY_AGE       = 250.0;  // the counter copies on pclk are at most 200 ns old
  localparam realtime COUNTER_WAIT   = 10000.0; // from a frame's last payload word until FRAMES must count it
  localparam realtime RESET_LENGTH   = 100.0;
  localparam realtime WATCHDOG       = 150000.0;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        llr_valid = 0;
  logic [95:0] llr_data = '0;
  wire         pay_valid;
  wire         pay_sof;
  wire  [15:0] pay_data;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 0;
  logic  [8:0] scan_in = '0;
  wire   [8:0] scan_out;

  ldpc_decoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .pay_valid   (pay_valid),
    .pay_sof     (pay_sof),
    .pay_data    (pay_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // The watchdog counts from the start of each test of a run.
  realtime test_start = 0.0;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime >= test_start + WATCHDOG) begin
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
      end
    end
  end

  // CLOCKS
  realtime clk_period = 0.889;
  realtime clk_high = 0.444;
  longint  cycle = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    if (clk_period < 0.1 || clk_period > 100.0) begin
      $display("BENCH FAIL clock period %0.3f ns out of range", clk_period);
      $finish;
    end
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // pclk is asynchronous to clk, so its edges start at an odd offset. A test
  // may stop it low by setting pclk_stop; it restarts with a rising edge.
  logic    pclk_stop = 0;
  realtime pclk_restart_time = 0.0;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
      if (pclk_stop) begin
        wait (!pclk_stop);
        pclk_restart_time = $realtime;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CASE DATA
  logic [96:0] llr_memory    [MAX_BEATS];
  logic [16:0] pay_memory    [MAX_WORDS];
  logic [24:0] unsat_memory  [MAX_FRAMES];
  logic [32:0] meta_memory   [1 + 3 * MAX_FRAMES];
  logic [16:0] config_memory [CONFIG_WORDS * MAX_CONFIGS];

  int frame_count = 0;
  int frame_length    [MAX_FRAMES];
  int frame_streamed  [MAX_FRAMES];
  int frame_config    [MAX_FRAMES];
  int frame_beat_base [MAX_FRAMES];
  int frame_beats     [MAX_FRAMES];
  int frame_word_base [MAX_FRAMES];
  int frame_unsat     [MAX_FRAMES];
  int config_count = 0;

  function automatic int loaded_lines97(ref logic [96:0] memory [MAX_BEATS]);
    for (int i = 0; i < MAX_BEATS; i++) if (memory[i][96]) return i;
    return MAX_BEATS;
  endfunction

  function automatic int loaded_lines17(ref logic [16:0] memory [MAX_WORDS]);
    for (int i = 0; i < MAX_WORDS; i++) if (memory[i][16]) return i;
    return MAX_WORDS;
  endfunction

  function automatic void expect_lines(string file, int loaded, int expected);
    if (loaded != expected)
      fail($sformatf("%s has %0d data lines, the case needs %0d", file, loaded, expected));
  endfunction

  function automatic int config_word(int setting, int n);
    return int'(config_memory[setting * CONFIG_WORDS + n][15:0]);
  endfunction

  // Entries carry a flag bit above the data that $readmemh clears, so a missing or short file is caught.
  task automatic load_case(string name);
    string directory = {"tests/cases/", name, "/"};
    int errors_before = errors;
    int loaded;
    int total_beats = 0;
    int total_words = 0;

    for (int i = 0; i < MAX_BEATS; i++) llr_memory[i] = {1'b1, 96'b0};
    for (int i = 0; i < MAX_WORDS; i++) pay_memory[i] = {1'b1, 16'b0};
    for (int i = 0; i < MAX_FRAMES; i++) unsat_memory[i] = {1'b1, 24'b0};
    for (int i = 0; i < 1 + 3 * MAX_FRAMES; i++) meta_memory[i] = {1'b1, 32'b0};
    for (int i = 0; i < CONFIG_WORDS * MAX_CONFIGS; i++) config_memory[i] = {1'b1, 16'b0};

    $readmemh({directory, "meta.hex"}, meta_memory);
    $readmemh({directory, "cfg.hex"}, config_memory);
    $readmemh({directory, "llr.hex"}, llr_memory);
    $readmemh({directory, "pay.hex"}, pay_memory);
    $readmemh({directory, "unsat.hex"}, unsat_memory);

    if (meta_memory[0][32] || meta_memory[0] == 0 || meta_memory[0][31:0] > MAX_FRAMES) begin
      fail($sformatf("%smeta.hex is missing or gives no usable frame count", directory));
      $display("BENCH FAIL case %s cannot be used", name);
      $finish;
    end
    frame_count = int'(meta_memory[0][31:0]);
    loaded = 0;
    while (loaded < 1 + 3 * MAX_FRAMES && !meta_memory[loaded][32]) loaded++;
    expect_lines({directory, "meta.hex"}, loaded, 1 + 3 * frame_count);

    config_count = 1;
    for (int f = 0; f < frame_count; f++) begin
      frame_length[f]    = int'(meta_memory[1 + 3 * f][31:0]);
      frame_streamed[f]  = int'(meta_memory[2 + 3 * f][31:0]);
      frame_config[f]    = int'(meta_memory[3 + 3 * f][31:0]);
      frame_beat_base[f] = total_beats;
      frame_word_base[f] = total_words;
      frame_beats[f]     = frame_streamed[f] * BEATS_PER_UNIT
                         + (frame_streamed[f] < frame_length[f] ? BEATS_PER_UNIT / 2 : 0);
      frame_unsat[f]     = int'(unsat_memory[f][23:0]);
      total_beats += frame_beats[f];
      total_words += (frame_length[f] - TERMINATION) * WORDS_PER_UNIT;
      if (frame_config[f] >= MAX_CONFIGS) fail($sformatf("frame %0d names configuration %0d", f, frame_config[f]));
      else if (frame_config[f] + 1 > config_count) config_count = frame_config[f] + 1;
      if (frame_length[f] < TERMINATION + 1)
        fail($sformatf("frame %0d has %0d units, FRAME_LEN is at least %0d", f, frame_length[f], TERMINATION + 1));
      if (frame_streamed[f] > frame_length[f])
        fail($sformatf("frame %0d: %0d units streamed of %0d", f, frame_streamed[f], frame_length[f]));
    end

    loaded = 0;
    while (loaded < CONFIG_WORDS * MAX_CONFIGS && !config_memory[loaded][16]) loaded++;
    expect_lines({directory, "cfg.hex"}, loaded, CONFIG_WORDS * config_count);
    expect_lines({directory, "llr.hex"}, loaded_lines97(llr_memory), total_beats);
    expect_lines({directory, "pay.hex"}, loaded_lines17(pay_memory), total_words);
    loaded = 0;
    while (loaded < MAX_FRAMES && !unsat_memory[loaded][24]) loaded++;
    expect_lines({directory, "unsat.hex"}, loaded, frame_count);

    for (int f = 0; f < frame_count; f++)
      if (frame_config[f] < MAX_CONFIGS && config_word(frame_config[f], 50) != frame_length[f])
        fail($sformatf("frame %0d has %0d units, its configuration's FRAME_LEN is %0d",
                       f, frame_length[f], config_word(frame_config[f], 50)));
    if (errors != errors_before) begin
      $display("BENCH FAIL case %s cannot be used", name);
      $finish;
    end
  endtask

  // CONFIGURATION REGISTERS
  int register_value [CONFIG_WORDS];   // what the registers hold, in broadcast order

  function automatic int default_config(int n);
    if (n < 48) return DEFAULT_SHIFT[n];
    if (n == 48) return 1;
    if (n == 49) return 4;
    return 64;
  endfunction

  function automatic logic [11:0] config_address(int n);
    if (n < 48) return SHIFT + 12'(4 * n);
    if (n == 48) return OFFSET;
    if (n == 49) return LLR_SCALE;
    return FRAME_LEN;
  endfunction

  function automatic logic [31:0] config_mask(int n);
    if (n < 48) return 32'h1FF;
    if (n == 48) return 32'h7;
    if (n == 49) return 32'hF;
    return 32'hFFF;
  endfunction

  function automatic void registers_to_default();
    for (int n = 0; n < CONFIG_WORDS; n++) register_value[n] = default_config(n);
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL:       return "CTRL";
      STATUS:     return "STATUS";
      COMMIT:     return "COMMIT";
      FRAME_LEN:  return "FRAME_LEN";
      LLR_SCALE:  return "LLR_SCALE";
      OFFSET:     return "OFFSET";
      FRAMES:     return "FRAMES";
      LAST_UNSAT: return "LAST_UNSAT";
      DROPPED:    return "DROPPED";
      OVERRUNS:   return "OVERRUNS";
      default:
        if (address >= SHIFT && address < SHIFT + 12'd192 && address[1:0] == 0)
          return $sformatf("SHIFT[%0d]", (address - SHIFT) / 4);
        else
          return $sformatf("0x%03h", address);
    endcase
  endfunction

  // APB
  logic apb_lock = 0;
  logic apb_in_reset = 1;     // pclk logic in reset, from presetn low to the second pclk edge after it rises
  logic apb_checks = 0;

  always @(negedge presetn) apb_in_reset = 1;

  always @(posedge presetn) begin
    @(posedge pclk);
    @(posedge pclk);
    if (presetn) apb_in_reset = 0;
  end

  // APB outputs are sampled 1 ns before the rising edge of pclk. A wait is
  // reported once for each transfer.
  logic wait_reported = 0;

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2.0 - 1.0);
    if (!(apb_psel && apb_penable)) wait_reported = 0;
    if (apb_checks) begin
      if (apb_psel && apb_penable) begin
        if (apb_in_reset && apb_pready !== 1'b0)
          fail($sformatf("apb_pready is %b in an access phase while the pclk logic is in reset", apb_pready));
        if (!apb_in_reset && apb_pready !== 1'b1 && !wait_reported) begin
          fail($sformatf("apb_pready is %b in an access phase of %s (no wait states allowed)",
                         apb_pready, register_name(apb_paddr)));
          wait_reported = 1;
        end
        if (!apb_in_reset && $isunknown(apb_pslverr))
          fail("apb_pslverr is unknown in an access phase");
        if (!apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
          fail($sformatf("apb_prdata is %h in a read of %s", apb_prdata, register_name(apb_paddr)));
      end
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %h outside the access phase of a read", apb_prdata));
      if (!apb_in_reset && $isunknown(apb_pready))
        fail("apb_pready is unknown");
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(negedge pclk);
    while (apb_lock) @(negedge pclk);
    apb_lock = 1;

    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1;

    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %s never completed", register_name(address)));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_lock = 0;
  endtask

  // the bus goes idle at the falling edge after a transfer unless the next one starts there
  always @(negedge pclk) begin
    if (!apb_lock) begin
      apb_psel    = 0;
      apb_penable = 0;
      apb_pwrite  = 0;
      apb_paddr   = '0;
      apb_pwdata  = '0;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error = 0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %s ended with pslverr %b, expected %b",
                     data, register_name(address), error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input logic expect_error = 0);
    logic error;
    apb_transfer(0, address, 32'h0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %s ended with pslverr %b, expected %b", register_name(address), error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string when = "");
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h%s", register_name(address), value, expected, when));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, realtime timeout, string what);
    logic [31:0] status;
    realtime deadline = $realtime + timeout;
    forever begin
      apb_read(STATUS, status);
      if ((status & mask) === value) return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS still %h after %0.0f ns", what, status, timeout));
        return;
      end
    end
  endtask

  task automatic check_registers_hold(string when);
    apb_expect(CTRL, {31'h0, control_value}, when);
    for (int n = 0; n < CONFIG_WORDS; n++) apb_expect(config_address(n), register_value[n], when);
  endtask

  task automatic program_config(int setting, output logic changed);
    changed = 0;
    for (int n = 0; n < CONFIG_WORDS; n++) begin
      if (register_value[n] != config_word(setting, n)) begin
        apb_write(config_address(n), config_word(setting, n));
        register_value[n] = config_word(setting, n);
        changed = 1;
      end
    end
  endtask

  task automatic commit(realtime timeout = 20000.0);
    apb_write(COMMIT, 32'h1);
    wait_status(BUSY, 0, timeout, "commit");
  endtask

  logic control_value = 0;     // CTRL.ENABLE as written

  task automatic enable();
    apb_write(CTRL, 32'h1);
    control_value = 1;
    wait_status(READY, READY, 3000.0, "READY after enable");
  endtask

  // LLR STREAM
  int  beats_sent = 0;
  logic idle_noise = 0;        // drive random data while llr_valid is low

  task automatic beat(logic [95:0] data);
    @(negedge clk);
    llr_valid = 1;
    llr_data  = data;
    beats_sent++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      llr_valid = 0;
      llr_data  = idle_noise ? {$urandom, $urandom, $urandom} : 96'h0;
    end
  endtask

  function automatic int random_gap();
    int draw = $urandom_range(99, 0);
    if (draw < 70) return 0;
    if (draw < 97) return $urandom_range(6, 1);
    return $urandom_range(130, 40);
  endfunction

  task automatic stream(int first, int count, logic gaps = 0);
    for (int i = first; i < first + count; i++) begin
      if (gaps) idle(random_gap());
      beat(llr_memory[i][95:0]);
    end
  endtask

  task automatic stream_frame(int f, logic gaps = 0);
    stream(frame_beat_base[f], frame_beats[f], gaps);
  endtask

  // PAYLOAD MONITOR
  int      expected_frame    [MAX_FRAMES];   // frame descriptor of each frame due at the payload port
  logic    expected_checked  [MAX_FRAMES];   // payload and LAST_UNSAT compared
  realtime frame_done_time   [MAX_FRAMES];
  int      frame_done_number [MAX_FRAMES];
  int      expected_count = 0;

  int      out_frame = 0;
  int      out_unit = 0;
  int      out_word = 0;
  int      core_frames = 0;     // frames completed since the last core reset
  int      mismatches = 0;
  int      stray_words = 0;     // payload words with no frame due
  int      words_compared = 0;
  longint  last_word_cycle = 0;
  logic    previous_valid = 0;
  logic    core_checks = 0;
  int      reset_cycles = 0;
  logic    measure_rate = 0;
  longint  rate_start = -1;
  longint  rate_end = -1;

  // While capture is set, payload words are only recorded, for a test that
  // learns a frame's length from the port (see run_commit_presetn).
  logic        capture = 0;
  int          capture_words = 0;
  int          capture_sofs = 0;
  int          capture_first_sof = -1;
  logic [15:0] capture_data [MAX_WORDS];

  function automatic void start_capture();
    capture_words = 0;
    capture_sofs = 0;
    capture_first_sof = -1;
    capture = 1;
  endfunction

  function automatic void expect_frame(int f, logic checked = 1);
    if (expected_count >= MAX_FRAMES) begin
      fail($sformatf("more than %0d frames expected at the payload port", MAX_FRAMES));
      return;
    end
    expected_frame[expected_count]   = f;
    expected_checked[expected_count] = checked;
    expected_count++;
  endfunction

  always @(negedge clk) reset_cycles <= rst_n ? 0 : reset_cycles + 1;

  always @(negedge clk) begin
    int f;
    int index;
    if (core_checks) begin
      if ($isunknown({pay_valid, pay_sof}) || (pay_valid === 1'b1 && $isunknown(pay_data)))
        fail($sformatf("payload outputs unknown: valid %b sof %b data %h", pay_valid, pay_sof, pay_data));
      if (reset_cycles >= 16 && pay_valid !== 1'b0)
        fail("pay_valid is high during core reset");
      if (pay_valid !== 1'b1) begin
        if (pay_sof !== 1'b0 || pay_data !== 16'h0)
          fail($sformatf("pay_sof %b and pay_data %h while pay_valid is low", pay_sof, pay_data));
      end else begin
        if (previous_valid)
          fail("pay_valid is high in two consecutive cycles");
        if (capture) begin
          if (capture_words < MAX_WORDS) capture_data[capture_words] = pay_data;
          if (pay_sof === 1'b1) begin
            if (capture_sofs == 0) capture_first_sof = capture_words;
            capture_sofs++;
          end
          capture_words++;
        end else if (out_frame >= expected_count) begin
          stray_words++;
          if (stray_words <= 3) fail($sformatf("payload word %h with no frame due", pay_data));
        end else if (out_unit == 0 && out_word == 0 && pay_sof !== 1'b1) begin
          // a frame starts with pay_sof; a word before it belongs to no frame
          stray_words++;
          if (stray_words <= 3)
            fail($sformatf("payload word %h without pay_sof ahead of frame %0d", pay_data, expected_frame[out_frame]));
        end else begin
          f = expected_frame[out_frame];
          index = frame_word_base[f] + out_unit * WORDS_PER_UNIT + out_word;
          if (out_word > 0 && cycle - last_word_cycle != 2)
            fail($sformatf("word %0d of unit %0d of frame %0d came %0d cycles after the previous word",
                           out_word, out_unit, f, cycle - last_word_cycle));
          if (pay_sof !== (out_unit == 0 && out_word == 0))
            fail($sformatf("pay_sof is %b at word %0d of unit %0d of frame %0d", pay_sof, out_word, out_unit, f));
          if (expected_checked[out_frame]) words_compared++;
          if (expected_checked[out_frame] && pay_data !== pay_memory[index][15:0]) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("frame %0d unit %0d word %0d: pay_data %h, expected %h",
                             f, out_unit, out_word, pay_data, pay_memory[index][15:0]));
          end
          if (measure_rate && out_frame == 0 && out_word == 0) begin
            if (out_unit == RATE_FIRST) rate_start = cycle;
            if (out_unit == RATE_FIRST + RATE_UNITS) rate_end = cycle;
          end

          out_word++;
          if (out_word == WORDS_PER_UNIT) begin
            out_word = 0;
            out_unit++;
            if (out_unit == frame_length[f] - TERMINATION) begin
              out_unit = 0;
              core_frames++;
              frame_done_time[out_frame] = $realtime;
              frame_done_number[out_frame] = core_frames;
              out_frame++;
            end
          end
        end
        last_word_cycle = cycle;
      end
      previous_valid = pay_valid;
    end
  end

  // FRAME COUNTERS
  // A frame is complete at the exit only after its two termination units,
  // about one unit time or more after its last payload word, depending on
  // the stream. FRAMES is therefore read until it counts the frame, and may
  // show the previous count meanwhile.
  int counters_checked = 0;
  int counter_reads = 0;
  logic counter_hold = 0;      // a test reading the counters itself holds the checker off the bus

  initial begin
    int f;
    logic [31:0] counted;
    logic [31:0] expected;
    forever begin
      wait (counters_checked < out_frame && !counter_hold);
      f = expected_frame[counters_checked];
      expected = frame_done_number[counters_checked] & 32'hFFFF;
      forever begin
        apb_read(FRAMES, counted);
        counter_reads++;
        if (counted === expected) break;
        if (counted !== ((expected - 1) & 32'hFFFF)
            || $realtime > frame_done_time[counters_checked] + COUNTER_WAIT) begin
          fail($sformatf("FRAMES reads %h, expected %h after frame %0d", counted, expected, f));
          break;
        end
      end
      if (expected_checked[counters_checked]) begin
        apb_expect(LAST_UNSAT, frame_unsat[f], $sformatf(" after frame %0d", f));
        counter_reads++;
      end
      counters_checked++;
    end
  end

  task automatic wait_frames(int count, realtime timeout);
    realtime deadline = $realtime + timeout;
    while (counters_checked < count && $realtime < deadline) #(50.0);
    if (counters_checked < count)
      fail($sformatf("%0d of %0d frames complete at the payload port after %0.0f ns (unit %0d word %0d of the next)",
                     out_frame, count, timeout, out_unit, out_word));
  endtask

  // RESETS
  task automatic reset_both();
    @(negedge pclk);
    presetn = 0;
    rst_n = 0;
    core_frames = 0;
    #(RESET_LENGTH);
    @(negedge pclk);
    #(2.0);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    control_value = 0;
    registers_to_default();
    wait_status(ALL_STATUS, 0, 5000.0, "automatic commit after reset");
  endtask

  // TESTS
  task automatic setup_case(int setting);
    logic changed;
    program_config(setting, changed);
    commit();
    enable();
  endtask

  task automatic finish_stream();
    idle(1);
    wait_frames(expected_count, 40000.0);
    idle(200);
  endtask

  task automatic check_quiet_status(int dropped);
    logic [31:0] status;
    #(COPY_AGE);
    apb_read(STATUS, status);
    if ((status & (OVERRUN | BUSY | CORE_RESET)) != 0)
      fail($sformatf("STATUS reads %h at the end", status));
    apb_expect(DROPPED, dropped);
    apb_expect(OVERRUNS, 0);
  endtask

  // workload, shifts, adversarial, noisy, settings
  task automatic run_stream_case(string name);
    load_case(name);
    reset_both();
    setup_case(0);
    if (name == "noisy" || name == "settings")
      for (int f = 0; f < frame_count; f++)
        if (frame_unsat[f] == 0) fail($sformatf("%s case frame %0d expects no unsatisfied check", name, f));
    if (name == "workload") begin
      measure_rate = 1;
      if (frame_length[0] - TERMINATION < RATE_FIRST + RATE_UNITS + 1)
        fail($sformatf("workload frame 0 has %0d payload units, the throughput window needs %0d",
                       frame_length[0] - TERMINATION, RATE_FIRST + RATE_UNITS + 1));
    end

    for (int f = 0; f < frame_count; f++) begin
      expect_frame(f);
      stream_frame(f);
      if (f < frame_count - 1) idle(MIN_PAUSE);
    end
    finish_stream();
    check_quiet_status(0);

    if (name == "workload") begin
      if (rate_start < 0 || rate_end <= rate_start) begin
        fail("throughput window was not seen");
      end else begin
        $display("FIGURE lanes %0d", $bits(llr_data) / 6);
        $display("FIGURE payload_bits_per_cycle %0.3f",
                 real'(RATE_UNITS * WORDS_PER_UNIT * 16) / real'(rate_end - rate_start));
      end
    end
  endtask

  task automatic run_commit();
    logic [31:0] status;
    logic changed;
    logic commit_done = 0;
    logic frame0_done = 0;
    load_case("commit");
    if (config_count != 2 || frame_count != 3) fail("commit case needs two configurations and three frames");
    reset_both();
    setup_case(frame_config[0]);

    // configuration 1 is written during frame 0 and committed at about its unit 32
    expect_frame(0);
    fork
      begin
        stream_frame(0);
        frame0_done = 1;
      end
      begin
        program_config(frame_config[1], changed);
        wait (beats_sent >= frame_beat_base[0] + 32 * BEATS_PER_UNIT);
        if (frame0_done) fail("configuration 1 was written after frame 0 ended");
        apb_write(COMMIT, 32'h1);
        apb_read(STATUS, status);
        if (!status[1]) fail($sformatf("STATUS reads %h right after COMMIT, BUSY expected", status));
        wait_status(BUSY, 0, 3000.0, "commit during frame 0");
        if (frame0_done) fail("the commit made during frame 0 ended after the frame");
        commit_done = 1;
      end
    join
    idle(MIN_PAUSE);
    if (!commit_done) fail("commit did not end");

    // a second commit waits for the frame start of frame 1, and configuration writes fail meanwhile
    expect_frame(1);
    fork
      stream_frame(1);
      begin
        wait (beats_sent >= frame_beat_base[1] + 2 * BEATS_PER_UNIT);
        apb_write(COMMIT, 32'h1);
        apb_read(STATUS, status);
        if (!status[1]) fail($sformatf("STATUS reads %h with a frame start in the chain, BUSY expected", status));
        apb_write(OFFSET, register_value[48] ^ 32'h3, 1);
        apb_write(LLR_SCALE, register_value[49] ^ 32'h5, 1);
        apb_write(FRAME_LEN, register_value[50] + 1, 1);
        apb_write(SHIFT + 12'd4 * 12'd7, register_value[7] ^ 32'h100, 1);
        apb_write(COMMIT, 32'h1, 1);
        apb_write(CTRL, 32'h1, 0);
        apb_read(STATUS, status);
        if (status[2:1] != 2'b11) fail($sformatf("STATUS reads %h after the refused writes, BUSY and READY expected", status));
        apb_expect(OFFSET, register_value[48], " after a write while BUSY");
        apb_expect(LLR_SCALE, register_value[49], " after a write while BUSY");
        apb_expect(FRAME_LEN, register_value[50], " after a write while BUSY");
        apb_expect(SHIFT + 12'd4 * 12'd7, register_value[7], " after a write while BUSY");
      end
    join
    idle(MIN_PAUSE);
    expect_frame(2);
    stream_frame(2);
    finish_stream();
    wait_status(BUSY, 0, 5000.0, "commit after the stream stopped");
    check_quiet_status(0);
  endtask

  task automatic run_reset();
    logic [31:0] status;
    logic stop = 0;
    logic busy_seen = 0;
    realtime deadline;
    int next;
    int last;
    int dropped;
    load_case("reset");
    if (frame_count != 3) fail("reset case needs three frames");
    reset_both();
    setup_case(0);

    expect_frame(0);
    stream_frame(0);
    idle(1);
    wait_frames(1, 20000.0);

    // core reset in the middle of frame 1, with the stream and pclk running
    next = frame_beat_base[1];
    last = frame_beat_base[1] + frame_beats[1] - 100;
    stream(next, frame_beats[1] / 2);
    next += frame_beats[1] / 2;
    fork
      begin
        while (!stop && next < last) begin
          beat(llr_memory[next][95:0]);
          next++;
        end
        idle(1);
      end
      begin
        @(negedge clk);
        rst_n = 0;
        core_frames = 0;
        control_value = 0;
        wait_status(CORE_RESET, CORE_RESET, 1000.0, "CORE_RESET after rst_n");
        apb_expect(CTRL, 0, " during core reset");
        apb_write(CTRL, 32'h1, 1);
        apb_write(COMMIT, 32'h1, 1);
        apb_write(FRAME_LEN, 32'h5, 1);
        apb_write(LLR_SCALE, 32'h9, 1);
        apb_write(OFFSET, 32'h6, 1);
        apb_write(SHIFT + 12'd12, 32'h55, 1);
        #(COPY_AGE);
        apb_read(STATUS, status);
        if (status != (CORE_RESET | (status & BUSY)))
          fail($sformatf("STATUS reads %h during core reset", status));
        apb_expect(FRAMES, 0, " during core reset");
        apb_expect(LAST_UNSAT, 0, " during core reset");
        apb_expect(DROPPED, 0, " during core reset");
        check_registers_hold(" after writes during core reset");
        stop = 1;
      end
    join

    // a beat and an APB access in the first cycle after the reset ends
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    fork
      begin
        beat(llr_memory[next][95:0]);
        next++;
        idle(16);
        dropped = frame_beat_base[1] + frame_beats[1] - next;
        stream(next, dropped);
        idle(1);
      end
      begin
        apb_read(STATUS, status);
        if (status[1]) busy_seen = 1;
        if (status[2]) fail($sformatf("STATUS reads %h right after core reset", status));
        deadline = $realtime + 3000.0;
        forever begin
          apb_read(STATUS, status);
          if (status[1]) busy_seen = 1;
          if ((status & (CORE_RESET | BUSY)) == 0) break;
          if (status[2]) fail($sformatf("STATUS reads %h after core reset, READY unexpected", status));
          if ($realtime > deadline) begin
            fail($sformatf("STATUS still %h 3000 ns after core reset", status));
            break;
          end
        end
        if (!busy_seen) fail("BUSY was never seen for the automatic commit after core reset");
      end
    join
    apb_expect(CTRL, 0, " after core reset");
    #(COPY_AGE);
    begin
      logic [31:0] counted;
      apb_read(DROPPED, counted);
      if (counted != dropped && counted != dropped + 1)
        fail($sformatf("DROPPED reads %0d after core reset, %0d beats sent while not ready (one more may count)",
                       counted, dropped));
      dropped = counted;
    end

    enable();
    expect_frame(2);
    stream_frame(2);
    finish_stream();
    check_quiet_status(dropped);
  endtask

  // presetn and disable: frame 0 is cut in the middle of a unit and completed with erasures
  task automatic run_cut(logic by_presetn);
    logic [31:0] status;
    logic [31:0] value;
    logic changed;
    load_case(by_presetn ? "presetn" : "disable");
    if (frame_count != 2 || frame_streamed[0] >= frame_length[0])
      fail("the case needs a cut frame 0 and a whole frame 1");
    reset_both();
    setup_case(frame_config[0]);

    expect_frame(0);
    stream_frame(0);
    idle(1);
    if (by_presetn) begin
      presetn = 0;
      fork
        apb_read(CTRL, value);
        begin
          #(RESET_LENGTH);
          @(negedge pclk);
          #(2.0);
          presetn = 1;
        end
      join
      if (value != 0) fail($sformatf("CTRL reads %h across the APB reset", value));
      control_value = 0;
      registers_to_default();
      apb_read(STATUS, status);
      if (status[1] !== 1'b1) fail($sformatf("STATUS reads %h after the APB reset, BUSY expected", status));
      #(COPY_AGE);
      apb_read(STATUS, status);
      if (status[2] !== 1'b0) fail($sformatf("STATUS reads %h after the APB reset, READY unexpected", status));
      check_registers_hold(" after the APB reset");
      apb_expect(COMMIT, 0);
      apb_expect(DROPPED, 0);
      apb_expect(OVERRUNS, 0);
    end else begin
      apb_write(CTRL, 32'h0);
      control_value = 0;
      #(COPY_AGE);
      apb_read(STATUS, status);
      if (status[2] !== 1'b0) fail($sformatf("STATUS reads %h after ENABLE was cleared", status));
      for (int i = 0; i < 7; i++) begin
        beat({$urandom, $urandom, $urandom});
        idle(i);
      end
      idle(1);
      #(COPY_AGE);
      apb_expect(DROPPED, 7, " after 7 beats while not ready");
    end

    wait_frames(1, 20000.0);
    wait_status(BUSY, 0, 5000.0, "automatic commit");
    program_config(frame_config[1], changed);
    if (changed) commit();
    enable();
    expect_frame(1);
    stream_frame(1);
    finish_stream();
    check_quiet_status(by_presetn ? 0 : 7);
  endtask

  task automatic run_gaps();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("ldpc_tb: seed %0d", seed);
    load_case("gaps");
    if (frame_count != 3) fail("gaps case needs three frames");
    reset_both();
    setup_case(0);
    idle_noise = 1;

    // frame 1 starts while the flush after frame 0 runs
    expect_frame(0);
    stream_frame(0, 1);
    idle(MIN_PAUSE + 5 * BEATS_PER_UNIT + 17);

    // a gap of several unit times inside unit 3 of frame 1
    expect_frame(1);
    stream(frame_beat_base[1], 3 * BEATS_PER_UNIT + 20, 1);
    idle(400);
    stream(frame_beat_base[1] + 3 * BEATS_PER_UNIT + 20, frame_beats[1] - 3 * BEATS_PER_UNIT - 20, 1);
    idle(MIN_PAUSE);

    expect_frame(2);
    stream_frame(2, 1);
    finish_stream();
    check_quiet_status(0);
  endtask

  // commit_presetn: presetn falls during the broadcast of a commit of FRAME_LEN
  // 3, or around it, while a frame that started 5 cycles after the COMMIT
  // write is in its unit 0. Cycle 0 is the clk cycle of the pclk edge that
  // completes the COMMIT write, and the inputs of cycle k are driven at the
  // k-th falling edge of clk after that edge. The stream stops when presetn
  // falls. The cut frame is all erasure units. Its first beat comes after the
  // broadcast has started, so entry and exit must frame it with the committed
  // length 3 (frame 0 of the case). It is counted in FRAMES, and no inserted
  // unit gives payload. The last point goes on with frames 2 and 3 (64 units).
  localparam int      CUT_FIRST_BEAT = 5;
  localparam int      CUT_POINTS [8] = '{3, 6, 20, 35, 50, 56, 66, 11};
  localparam realtime CUT_FRAME_WAIT = 7000.0;   // a cut frame of 64 units is out in about 5.5 us
  localparam realtime NO_FRAME_WAIT  = 3000.0;
  localparam int      FLUSH_PASS     = 2800;     // cycles, about 44 units

  // Closes the capture that holds the cut frame's payload and checks it.
  task automatic check_cut_frame(int point, int beats);
    logic [31:0] counted;
    int f = -1;
    int differ = 0;
    realtime deadline = $realtime + CUT_FRAME_WAIT;
    if (beats == 0) begin
      #(NO_FRAME_WAIT);
      apb_read(FRAMES, counted);
    end else begin
      do apb_read(FRAMES, counted); while (counted == 0 && $realtime < deadline);
    end
    capture = 0;

    if (capture_words == (frame_length[0] - TERMINATION) * WORDS_PER_UNIT) f = 0;
    if (beats == 0) begin
      if (capture_words != 0 || counted != 0)
        fail($sformatf("presetn at cycle %0d before any beat: %0d payload words and FRAMES %0d, expected none and 0",
                       point, capture_words, counted));
      return;
    end
    if (f < 0 || capture_sofs != 1 || capture_first_sof != 0 || counted != 1) begin
      fail({$sformatf("presetn at cycle %0d after %0d beats: the cut frame gave %0d payload words with %0d pay_sof (first at word %0d) and FRAMES reads %0d",
                      point, beats, capture_words, capture_sofs, capture_first_sof, counted),
            "; expected one frame of 3 units (32 words), pay_sof with its first word only, and FRAMES 1"});
      return;
    end
    for (int i = 0; i < capture_words; i++)
      if (capture_data[i] !== pay_memory[frame_word_base[f] + i][15:0]) differ++;
    if (differ > 0)
      fail($sformatf("presetn at cycle %0d: %0d of %0d words of the cut frame (%0d units) differ from the model",
                     point, differ, capture_words, frame_length[f]));
    words_compared += capture_words;
    apb_expect(LAST_UNSAT, frame_unsat[f], $sformatf(" after the frame cut at cycle %0d", point));
    core_frames++;
    $display("ldpc_tb: presetn at cycle %0d after %0d beats: the cut frame came out as %0d units",
             point, beats, frame_length[f]);
  endtask

  task automatic run_commit_presetn();
    load_case("commit_presetn");
    if (frame_count != 4 || frame_length[0] != 3 || frame_length[1] != 64 || frame_streamed[0] != 0
        || frame_streamed[1] != 0 || frame_config[2] != 0 || frame_config[3] != 0)
      fail("commit_presetn case needs cut frames of 3 and 64 units and two frames under the reset values");

    foreach (CUT_POINTS[n]) begin
      int point;
      int beats;
      point = CUT_POINTS[n];
      beats = point > CUT_FIRST_BEAT ? point - CUT_FIRST_BEAT : 0;
      reset_both();
      enable();
      apb_write(FRAME_LEN, 3);
      register_value[50] = 3;
      start_capture();
      apb_write(COMMIT, 32'h1);
      for (int k = 1; k < point; k++) begin
        if (k < CUT_FIRST_BEAT) idle(1);
        else beat(llr_memory[frame_beat_base[0] + (k - CUT_FIRST_BEAT) % frame_beats[0]][95:0]);
      end
      idle(1);
      presetn = 0;
      repeat (3) @(posedge pclk);
      @(negedge pclk);
      presetn = 1;
      control_value = 0;
      registers_to_default();
      wait_status(BUSY, 0, 5000.0, $sformatf("automatic commit after presetn at cycle %0d", point));
      check_cut_frame(point, beats);
    end

    // The last point goes on with two frames under the reset values. The
    // entry's prep and flush units pass the chain first, so that payload from
    // them cannot be taken for frame 2's.
    enable();
    idle(FLUSH_PASS);
    expect_frame(2);
    stream_frame(2);
    idle(MIN_PAUSE);
    expect_frame(3);
    stream_frame(3);
    finish_stream();
    apb_expect(FRAMES, 3, " at the end (the cut frame and two more)");
    check_quiet_status(0);
  endtask

  // status_presetn: the status copies read right after pclk restarts and right
  // after presetn. Frames of the noisy case alternate, so FRAMES and
  // LAST_UNSAT change with every frame, and each frame is completed at the
  // exit while pclk is stopped or presetn is low.
  localparam realtime STOP_TIME      = 2000.0;
  localparam realtime STOP_READS     = 400.0;
  localparam int      FRESH_BOUND    = 8;        // pclk cycles after a restart with copies as old as the stop
  localparam realtime PRESETN_LOW    = 765.0;
  localparam realtime READ_WINDOW    = 1000.0;
  localparam realtime COPY_LIMIT     = 200.0;    // the specification's age of a copy
  localparam int      PRESETN_BEATS  = 5;
  localparam int      STATUS_PULSES  = 4;

  // Streams frame f and returns when its last payload unit starts at the port.
  task automatic stream_to_last_unit(int f);
    expect_frame(f);
    stream_frame(f);
    idle(1);
    wait (out_frame == expected_count - 1 && out_unit == frame_length[f] - TERMINATION - 1);
  endtask

  // pclk stops with the bus idle, or in the setup phase of the first read
  // (straddle). FRAMES is read back to back from the restart on. A read whose
  // setup phase is at pclk edge e after the restart (edge 1 restarts it)
  // returns the copy of that edge. Returns the first edge from which every
  // read gave the count of the frame completed during the stop.
  task automatic pclk_stop_pass(int f, logic straddle, inout int fresh_from);
    logic [31:0] counted;
    int stale;
    int fresh;
    int edge_number;
    stream_to_last_unit(f);
    counter_hold = 1;
    stale = core_frames & 32'hFFFF;
    fresh = (core_frames + 1) & 32'hFFFF;
    fork
      begin
        if (straddle) @(posedge apb_psel);
        else @(negedge pclk);
        #(1.0);
        pclk_stop = 1;
        #(STOP_TIME);
        pclk_stop = 0;
      end
      begin
        if (!straddle) begin
          wait (pclk_stop);
          #(PCLK_PERIOD);
        end
        forever begin
          apb_read(FRAMES, counted);
          edge_number = $rtoi(($realtime - pclk_restart_time) / PCLK_PERIOD + 0.5);
          if (counted == stale) begin
            if (edge_number + 1 > fresh_from) fresh_from = edge_number + 1;
          end else if (counted != fresh) begin
            fail($sformatf("FRAMES reads %0d at pclk edge %0d after a restart, expected %0d (or %0d from before the stop)",
                           counted, edge_number, fresh, stale));
          end
          if ($realtime > pclk_restart_time + STOP_READS) break;
        end
      end
    join
    counter_hold = 0;
    wait_frames(expected_count, 20000.0);
  endtask

  function automatic void check_copy(logic [11:0] address, logic [31:0] value, int frames_now, int unsat_now,
                                     int dropped_now, realtime since_release);
    logic [31:0] fresh;
    logic reset_allowed;
    reset_allowed = since_release <= COPY_LIMIT;
    case (address)
      STATUS: begin
        if ((value & (READY | OVERRUN | CORE_RESET)) != 0)
          fail($sformatf("STATUS reads %h %0.1f ns after presetn rose, READY, OVERRUN and CORE_RESET 0 expected",
                         value, since_release));
        return;
      end
      FRAMES:     fresh = frames_now & 32'hFFFF;
      LAST_UNSAT: fresh = unsat_now;
      DROPPED:    fresh = dropped_now & 32'hFFFF;
      default:    fresh = 0;
    endcase
    if (value !== fresh && !(value === 0 && reset_allowed))
      fail($sformatf("%s reads %0d %0.1f ns after presetn rose, expected %0d%s", register_name(address), value,
                     since_release, fresh, reset_allowed ? " or its reset value 0" : ""));
  endfunction

  // presetn is low for PRESETN_LOW, from 2.6 ns after a rising pclk edge on,
  // and PRESETN_BEATS beats are dropped meanwhile. With f at 0 or more, frame
  // f is streamed first and presetn falls at its last payload unit, so that
  // the exit completes it during the reset; otherwise the entry is idle and
  // presetn falls after delay pclk cycles. A read of the given register waits
  // through the reset, and the register is then read back to back for
  // READ_WINDOW. Afterwards the case's configuration is committed again and
  // ENABLE set.
  task automatic presetn_episode(int f, int delay, logic [11:0] address, inout int dropped);
    logic [31:0] value;
    logic changed;
    int frames_now;
    int unsat_now;
    realtime rise = 0.0;
    if (f >= 0) begin
      stream_to_last_unit(f);
      counter_hold = 1;
      frames_now = core_frames + 1;
      unsat_now = frame_unsat[f];
    end else begin
      repeat (delay) @(posedge pclk);
      frames_now = core_frames;
      unsat_now = frame_unsat[expected_frame[expected_count - 1]];
    end
    dropped += PRESETN_BEATS;
    @(posedge pclk);
    #(2.6);
    presetn = 0;
    fork
      begin
        #(PRESETN_LOW / 2.0);
        for (int i = 0; i < PRESETN_BEATS; i++) begin
          beat({$urandom, $urandom, $urandom});
          idle(2);
        end
      end
      begin
        #(PRESETN_LOW);
        presetn = 1;
        rise = $realtime;
      end
      begin
        #(RESET_LENGTH);
        do begin
          apb_read(address, value);
          check_copy(address, value, frames_now, unsat_now, dropped, $realtime - PCLK_PERIOD - rise);
        end while ($realtime < rise + READ_WINDOW);
      end
    join
    control_value = 0;
    registers_to_default();
    counter_hold = 0;
    wait_frames(expected_count, 20000.0);
    program_config(0, changed);
    commit();
    enable();
  endtask

  task automatic run_status_presetn();
    logic [11:0] counters [4] = '{FRAMES, LAST_UNSAT, DROPPED, OVERRUNS};
    int fresh_from = 1;
    int dropped = 0;
    int f = 0;
    load_case("noisy");
    if (frame_count != 2 || frame_unsat[0] == frame_unsat[1] || frame_unsat[0] == 0 || frame_unsat[1] == 0)
      fail("status_presetn needs two frames with different LAST_UNSAT above 0");
    reset_both();
    setup_case(0);
    expect_frame(f);
    stream_frame(f);
    idle(MIN_PAUSE);

    // pclk stopped while a frame is completed
    for (int pass = 0; pass < 2; pass++) begin
      f = 1 - f;
      pclk_stop_pass(f, pass == 0, fresh_from);
    end
    $display("ldpc_tb: FRAMES fresh from pclk edge %0d after a restart", fresh_from);
    if (fresh_from > FRESH_BOUND)
      fail($sformatf("FRAMES read as before a pclk stop up to pclk cycle %0d after the restart, the bound is %0d",
                     fresh_from - 1, FRESH_BOUND));

    // presetn with the entry idle and READY 1, at several phases of the copy's refresh
    wait_frames(expected_count, 20000.0);
    for (int n = 0; n < STATUS_PULSES; n++) presetn_episode(-1, 20 + n, STATUS, dropped);

    // presetn while a frame is completed and beats are dropped
    foreach (counters[n]) begin
      f = 1 - f;
      presetn_episode(f, 0, counters[n], dropped);
    end
    finish_stream();
    check_quiet_status(dropped);
  endtask

  // ready_enable: READY after a single write of 0 to CTRL, and after 0 and 1
  // written back to back, when a frame starts at the first READY read as 1.
  task automatic run_ready_enable();
    logic [31:0] status;
    logic [31:0] dropped;
    realtime written;
    realtime sampled;
    load_case("gaps");
    if (frame_count != 3) fail("ready_enable needs the three frames of the gaps case");
    reset_both();
    setup_case(0);

    // READY falls at once when ENABLE is cleared
    idle(300);
    apb_expect(STATUS, READY, " with ENABLE set for 300 cycles");
    apb_write(CTRL, 32'h0);
    control_value = 0;
    written = $realtime;
    while ($realtime < written + 400.0) begin
      apb_read(STATUS, status);
      if (status[2]) fail($sformatf("STATUS reads %h %0.1f ns after the write that cleared ENABLE",
                                    status, $realtime - PCLK_PERIOD - written));
    end
    enable();

    for (int f = 0; f < frame_count; f++) begin
      idle(300 + 111 * f);
      apb_expect(STATUS, READY, " with ENABLE set for some hundreds of cycles");
      apb_read(DROPPED, dropped);
      apb_write(CTRL, 32'h0);
      apb_write(CTRL, 32'h1);
      written = $realtime;
      forever begin
        apb_read(STATUS, status);
        sampled = $realtime - PCLK_PERIOD;
        if (status[2]) break;
        if ($realtime > written + 3000.0) begin
          fail($sformatf("STATUS still %h 3000 ns after ENABLE was cleared and set again", status));
          return;
        end
      end
      if (sampled < written + MIN_PAUSE * clk_period)
        fail($sformatf("STATUS reads %h %0.1f ns after ENABLE was cleared and set again, the prep takes %0d cycles (%0.1f ns)",
                       status, sampled - written, MIN_PAUSE, MIN_PAUSE * clk_period));
      expect_frame(f);
      stream_frame(f);
      idle(1);
      #(COPY_AGE);
      apb_expect(DROPPED, dropped, $sformatf(" after frame %0d started at the first READY", f));
      wait_frames(expected_count, 10000.0);
      if (counters_checked < expected_count) return;
    end
    finish_stream();
    check_quiet_status(0);
  endtask

  // presetn_busy: presetn falls while a commit waits for the frame start of
  // frame 2, about 270 beats into the frame. A STATUS read is started while
  // presetn is low and must complete in the first access phase after the
  // release (the third pclk edge after presetn rises). In the first episode
  // the source goes on sending beats, which are dropped and hold the
  // broadcast back, and every configuration register must read its reset
  // value while the commit is still pending. The second episode stops the
  // source just before presetn falls, and BUSY must fall within 2 us of
  // presetn falling. Each cut frame keeps the 64 units it started with, and
  // frame 3 is then decoded under the reset values.
  localparam int      PENDING_BEAT    = 270;
  localparam realtime PENDING_PRESETN = 36.1;
  localparam int      RELEASE_EDGE    = 3;       // pclk edge after presetn rises at which a waiting transfer completes
  localparam realtime CUT_FRAME_LIMIT = 10000.0;
  localparam realtime PRESETN_BUSY    = 2000.0;  // BUSY after presetn with llr_valid low

  // Drives presetn low for low_time from 1.7 ns after a rising pclk edge, with
  // a STATUS read started while it is low, and returns the read's value and
  // the pclk edge after the rise at which it completed.
  task automatic read_through_presetn(realtime low_time, output logic [31:0] status, output int edge_number,
                                      output realtime rise);
    realtime first_edge = 0.0;
    @(posedge pclk);
    #(1.7);
    presetn = 0;
    fork
      apb_read(STATUS, status);
      begin
        #(low_time);
        presetn = 1;
        rise = $realtime;
        @(posedge pclk);
        first_edge = $realtime;
      end
    join
    edge_number = $rtoi(($realtime - first_edge) / PCLK_PERIOD + 0.5) + 1;
    control_value = 0;
    registers_to_default();
  endtask

  task automatic presetn_busy_episode(int f, logic hold);
    logic [31:0] status;
    logic [31:0] counted;
    logic [31:0] dropped_before;
    logic        stop = 0;
    int          edge_number;
    int          sent = 0;
    int          sent_at_fall = 0;
    int          sent_at_rise = 0;
    realtime     rise;
    realtime     committed;
    realtime     deadline;

    // values unlike the reset values in every configuration register
    for (int n = 0; n < CONFIG_WORDS; n++) begin
      register_value[n] = (default_config(n) ^ 32'h5) & config_mask(n);
      apb_write(config_address(n), register_value[n]);
    end
    apb_read(DROPPED, dropped_before);

    start_capture();
    fork
      begin
        while (!stop) begin
          if (sent < frame_beats[f]) beat(llr_memory[frame_beat_base[f] + sent][95:0]);
          else beat({$urandom, $urandom, $urandom});
          sent++;
        end
        idle(1);
      end
      begin
        wait (sent >= PENDING_BEAT);
        apb_write(COMMIT, 32'h1);
        committed = $realtime;
        apb_expect(STATUS, BUSY | READY, $sformatf(" after COMMIT during frame %0d", f));
        if (!hold) stop = 1;
        fork
          read_through_presetn(PENDING_PRESETN, status, edge_number, rise);
          begin
            wait (!presetn);
            sent_at_fall = sent;
            wait (presetn);
            sent_at_rise = sent;
          end
        join
        if (edge_number != RELEASE_EDGE)
          fail($sformatf("a read started during presetn completed at pclk edge %0d after presetn rose, expected %0d",
                         edge_number, RELEASE_EDGE));
        if (status !== BUSY)
          fail($sformatf("STATUS reads %h in the first access after presetn, BUSY expected", status));
        if (hold) begin
          check_registers_hold(" while a commit pending at presetn waits");
          apb_write(FRAME_LEN, 32'h7, 1);
          apb_write(COMMIT, 32'h1, 1);
          apb_expect(FRAME_LEN, 64, " after a write refused while BUSY");
          apb_expect(STATUS, BUSY, " after the reads while the commit waits");
        end
        stop = 1;
      end
    join
    $display("ldpc_tb: presetn %0.1f ns after the COMMIT write, %0s the source, read through it completed at pclk edge %0d after the release",
             rise - PENDING_PRESETN - committed, hold ? "with" : "without", edge_number);

    wait_status(BUSY, 0, 5000.0, "the pending and the automatic commit after presetn");
    if (!hold) begin
      $display("ldpc_tb: BUSY read 0 %0.1f ns after presetn fell", $realtime - PCLK_PERIOD - (rise - PENDING_PRESETN));
      if ($realtime - PCLK_PERIOD > rise - PENDING_PRESETN + PRESETN_BUSY)
        fail($sformatf("BUSY read 1 until %0.1f ns after presetn fell with llr_valid low, the bound is %0.1f ns",
                       $realtime - PCLK_PERIOD - (rise - PENDING_PRESETN), PRESETN_BUSY));
    end
    check_registers_hold(" after the automatic commit");
    deadline = $realtime + CUT_FRAME_LIMIT;
    do apb_read(FRAMES, counted); while (counted != core_frames + 1 && $realtime < deadline);
    capture = 0;
    if (counted != core_frames + 1 || capture_words != (frame_length[f] - TERMINATION) * WORDS_PER_UNIT
        || capture_sofs != 1 || capture_first_sof != 0)
      fail($sformatf("the frame cut by presetn gave %0d payload words with %0d pay_sof (first at word %0d) and FRAMES %0d, expected %0d words with one pay_sof and FRAMES %0d",
                     capture_words, capture_sofs, capture_first_sof, counted,
                     (frame_length[f] - TERMINATION) * WORDS_PER_UNIT, core_frames + 1));
    core_frames++;
    #(COPY_AGE);
    apb_read(DROPPED, counted);
    counted -= dropped_before;
    if (counted < sent - sent_at_rise || counted > sent - sent_at_fall)
      fail($sformatf("DROPPED grew by %0d, expected %0d to %0d (the beats sent after presetn rose, or fell)",
                     counted, sent - sent_at_rise, sent - sent_at_fall));
  endtask

  task automatic run_presetn_busy();
    logic [31:0] dropped;
    load_case("commit_presetn");
    if (frame_count != 4 || frame_length[2] != 64 || frame_config[2] != 0 || frame_config[3] != 0
        || frame_streamed[2] != 64 || frame_streamed[3] != 64)
      fail("presetn_busy needs two whole frames of 64 units under the reset values");
    reset_both();
    enable();
    presetn_busy_episode(2, 1);
    enable();
    presetn_busy_episode(2, 0);

    enable();
    idle(FLUSH_PASS);
    apb_read(DROPPED, dropped);
    expect_frame(3);
    stream_frame(3);
    finish_stream();
    apb_expect(FRAMES, 3, " at the end (two cut frames and frame 3)");
    check_quiet_status(dropped);
  endtask

  // presetn_core_reset: rst_n falls shortly after presetn rises, with no commit
  // pending and an odd number of commits since the last core reset, so that
  // the core's commit acknowledge is 1 when it enters reset. A STATUS read
  // started during presetn must complete at the third pclk edge after presetn
  // rises. presetn rises 5.7 ns before a rising pclk edge, and rst_n falls
  // before or after that edge and is low for 18 to 70 ns.
  localparam realtime RST_N_AFTER [6] = '{0.3, 1.5, 2.8, 4.2, 5.5, 9.0};
  localparam realtime RST_N_LOW   [3] = '{18.0, 40.0, 70.0};

  task automatic run_presetn_core_reset();
    logic [31:0] status;
    int          edge_number;
    int          latest = 0;
    realtime     rise;
    load_case("commit_presetn");
    if (frame_count != 4 || frame_config[2] != 0 || frame_streamed[2] != 64)
      fail("presetn_core_reset needs a whole frame 2 under the reset values");
    reset_both();

    foreach (RST_N_AFTER[n]) begin
      enable();
      fork
        read_through_presetn(32.6, status, edge_number, rise);
        begin
          wait (!presetn);
          wait (presetn);
          #(RST_N_AFTER[n]);
          rst_n = 0;
          core_frames = 0;
          #(RST_N_LOW[n % 3]);
          @(negedge clk);
          rst_n = 1;
        end
      join
      if (edge_number > latest) latest = edge_number;
      if (edge_number != RELEASE_EDGE)
        fail($sformatf("rst_n %0.1f ns after presetn rose: a read started during presetn completed at pclk edge %0d after the release, expected %0d",
                       RST_N_AFTER[n], edge_number, RELEASE_EDGE));
      if (status !== CORE_RESET)
        fail($sformatf("rst_n %0.1f ns after presetn rose: STATUS reads %h, CORE_RESET expected", RST_N_AFTER[n], status));
      wait_status(ALL_STATUS, 0, 5000.0, "automatic commit after presetn and rst_n");
      apb_expect(FRAME_LEN, 64, " after presetn and rst_n");
      apb_expect(CTRL, 0, " after presetn and rst_n");
    end
    $display("ldpc_tb: %0d reads through presetn with rst_n after it, the latest completed at pclk edge %0d",
             $size(RST_N_AFTER), latest);

    enable();
    idle(FLUSH_PASS);
    expect_frame(2);
    stream_frame(2);
    finish_stream();
    apb_expect(FRAMES, 1, " at the end");
    check_quiet_status(0);
  endtask

  // apb: register file, error responses, counters and reset behaviour
  task automatic check_defaults(string when);
    apb_expect(CTRL, 0, when);
    apb_expect(STATUS, 0, when);
    apb_expect(COMMIT, 0, when);
    apb_expect(FRAMES, 0, when);
    apb_expect(LAST_UNSAT, 0, when);
    apb_expect(DROPPED, 0, when);
    apb_expect(OVERRUNS, 0, when);
    for (int n = 0; n < CONFIG_WORDS; n++) apb_expect(config_address(n), default_config(n), when);
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] bad_address [] = '{
      12'h00C, 12'h01C, 12'h030, 12'h034, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h210,
      12'h300, 12'h500, 12'h900, 12'h910, 12'hFFC,
      12'h001, 12'h002, 12'h003, 12'h011, 12'h016, 12'h101, 12'h1BE, 12'h027};
    logic [11:0] read_only [] = '{STATUS, FRAMES, LAST_UNSAT, DROPPED, OVERRUNS};

    reset_both();
    check_defaults(" after reset");

    // error responses change nothing
    foreach (bad_address[i]) begin
      apb_read(bad_address[i], value, 1);
      apb_write(bad_address[i], 32'h0000_0A5A, 1);
    end
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    apb_write(FRAME_LEN, 32'h0, 1);
    apb_write(FRAME_LEN, 32'h1, 1);
    apb_write(FRAME_LEN, 32'h2, 1);
    apb_write(FRAME_LEN, 32'h0000_1000, 1);
    apb_write(FRAME_LEN, 32'h0000_1002, 1);
    check_defaults(" after refused writes");

    // read-write fields, both values of every bit
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 0);
    for (int n = 0; n < CONFIG_WORDS; n++) begin
      register_value[n] = (32'h5555_5555 >> (n % 2)) & config_mask(n);
      if (n == 50) register_value[n] = 32'hAAA;
      apb_write(config_address(n), register_value[n] | ~config_mask(n));
    end
    check_registers_hold(" after the first pattern");
    for (int n = 0; n < CONFIG_WORDS; n++) begin
      register_value[n] = ~register_value[n] & config_mask(n);
      apb_write(config_address(n), register_value[n]);
    end
    check_registers_hold(" after the second pattern");
    apb_write(COMMIT, 32'hFFFF_FFFF);
    apb_expect(COMMIT, 0);
    wait_status(BUSY, 0, 3000.0, "commit");

    // beats while not ready are dropped and counted
    for (int i = 0; i < 5; i++) beat({$urandom, $urandom, $urandom});
    idle(1);
    #(COPY_AGE);
    apb_expect(DROPPED, 5, " after 5 beats while not ready");

    // a commit waits while a frame start is in the chain; the frame of the
    // shortest length is cut after its first unit
    register_value[50] = 3;
    apb_write(FRAME_LEN, 3);
    register_value[49] = 4;
    apb_write(LLR_SCALE, 4);
    commit();
    enable();
    expect_frame(0);
    frame_length[0] = 3;
    frame_word_base[0] = 0;
    frame_unsat[0] = 0;
    stream(MAX_BEATS - BEATS_PER_UNIT, BEATS_PER_UNIT);
    idle(10);
    apb_write(COMMIT, 32'h1);
    apb_expect(STATUS, BUSY | READY, " with a frame start in the chain");
    apb_write(COMMIT, 32'h1, 1);
    apb_write(FRAME_LEN, 32'h5, 1);
    apb_write(LLR_SCALE, 32'h7, 1);
    apb_write(OFFSET, register_value[48] ^ 32'h7, 1);
    apb_write(SHIFT, register_value[0] ^ 32'h1FF, 1);
    apb_write(SHIFT + 12'd188, register_value[47] ^ 32'h1FF, 1);
    check_registers_hold(" after writes while BUSY");
    apb_write(CTRL, 32'h0);
    control_value = 0;
    #(COPY_AGE);
    apb_expect(STATUS, BUSY, " after ENABLE was cleared while BUSY");
    apb_expect(CTRL, 0);
    wait_frames(1, 20000.0);
    wait_status(BUSY, 0, 5000.0, "commit after frame 0");

    // overrun: unit 0 of the next frame waits behind the inserted units and
    // one more beat arrives; the frame resumes once that unit has been sent
    enable();
    for (int f = 1; f < 3; f++) begin
      frame_length[f] = 3;
      frame_word_base[f] = 0;
      expect_frame(f, 0);
    end
    stream(MAX_BEATS - 3 * BEATS_PER_UNIT, 3 * BEATS_PER_UNIT);
    idle(20);
    stream(MAX_BEATS - 3 * BEATS_PER_UNIT, BEATS_PER_UNIT);
    idle(22);
    beat(96'h0);
    idle(MIN_PAUSE);
    stream(MAX_BEATS - 2 * BEATS_PER_UNIT, 2 * BEATS_PER_UNIT);
    idle(1);
    #(COPY_AGE);
    apb_expect(OVERRUNS, 1, " after one beat behind a waiting unit");
    apb_expect(STATUS, READY | OVERRUN, " after an overrun");
    wait_frames(3, 20000.0);
    apb_expect(FRAMES, 3);
    apb_expect(STATUS, READY | OVERRUN, " well after the overrun");

    // core reset alone
    @(negedge clk);
    rst_n = 0;
    core_frames = 0;
    control_value = 0;
    wait_status(CORE_RESET, CORE_RESET, 1000.0, "CORE_RESET after rst_n");
    apb_write(CTRL, 32'h1, 1);
    apb_write(COMMIT, 32'h1, 1);
    apb_write(FRAME_LEN, 32'h9, 1);
    apb_write(LLR_SCALE, 32'h9, 1);
    apb_write(OFFSET, 32'h2, 1);
    apb_write(SHIFT + 12'd100, 32'h3, 1);
    for (int i = 0; i < 3; i++) beat({$urandom, $urandom, $urandom});
    idle(1);
    #(COPY_AGE);
    apb_read(STATUS, value);
    if ((value & ~BUSY) != CORE_RESET) fail($sformatf("STATUS reads %h during core reset", value));
    apb_expect(FRAMES, 0, " during core reset");
    apb_expect(DROPPED, 0, " during core reset");
    apb_expect(OVERRUNS, 0, " during core reset");
    check_registers_hold(" after writes during core reset");
    @(negedge clk);
    rst_n = 1;
    wait_status(ALL_STATUS, 0, 3000.0, "automatic commit after core reset");
    apb_expect(DROPPED, 0, " after core reset");
    apb_expect(OVERRUNS, 0, " after core reset");

    // both resets, with an APB read waiting through them
    @(negedge clk);
    rst_n = 0;
    presetn = 0;
    fork
      apb_read(STATUS, value);
      begin
        #(RESET_LENGTH);
        @(negedge pclk);
        #(2.0);
        presetn = 1;
        @(negedge clk);
        rst_n = 1;
      end
    join
    control_value = 0;
    registers_to_default();
    wait_status(ALL_STATUS, 0, 3000.0, "automatic commit after both resets");
    check_defaults(" after both resets");
  endtask

  // reset_payload: rst_n falls while payload words leave, once in a cycle with
  // pay_valid high and once in the cycle after, so that the core's reset
  // reaches the payload register in both phases of the word rhythm. The
  // monitor requires pay_valid low from the 16th cycle of reset on.
  task automatic run_reset_payload();
    logic [31:0] status;
    load_case("reset");
    if (frame_count != 3) fail("reset case needs three frames");
    reset_both();
    setup_case(0);

    for (int phase = 0; phase < 2; phase++) begin
      logic stop = 0;
      logic cut = 0;
      int next = frame_beat_base[0];
      int last = frame_beat_base[1] + frame_beats[1];
      int valid_cycles = 0;
      start_capture();
      fork
        begin
          while (!stop && next < last) begin
            beat(llr_memory[next][95:0]);
            next++;
            if (next == frame_beat_base[1]) idle(MIN_PAUSE);
          end
          idle(1);
        end
        begin
          wait (capture_words >= 8 || next >= last);
          if (capture_words < 8) begin
            fail($sformatf("phase %0d: %0d payload words before the stream ended, 8 needed", phase,
                           capture_words));
          end else begin
            @(negedge clk iff pay_valid === 1'b1);
            if (phase == 1) @(negedge clk);
            rst_n = 0;
            cut = 1;
            stop = 1;
          end
        end
      join
      if (cut) begin
        core_frames = 0;
        control_value = 0;
        repeat (16) @(negedge clk);
        repeat (32) begin
          @(negedge clk);
          if (pay_valid === 1'b1) valid_cycles++;
        end
        if (valid_cycles > 0)
          fail($sformatf("phase %0d: pay_valid high in %0d of 32 cycles of core reset", phase, valid_cycles));
        @(negedge clk);
        rst_n = 1;
        wait_status(CORE_RESET | BUSY, 0, 3000.0, "automatic commit after core reset");
      end
      capture = 0;
      restart_monitors();
      enable();
    end

    expect_frame(2);
    stream_frame(2);
    finish_stream();
    check_quiet_status(0);
  endtask

  task automatic run_test(string test);
    case (test)
      "workload", "shifts", "adversarial", "noisy", "settings": run_stream_case(test);
      "commit":   run_commit();
      "reset":    run_reset();
      "reset_payload": run_reset_payload();
      "presetn":  run_cut(1);
      "disable":  run_cut(0);
      "gaps":     run_gaps();
      "apb":      run_apb();
      "commit_presetn": run_commit_presetn();
      "status_presetn": run_status_presetn();
      "ready_enable":   run_ready_enable();
      "presetn_busy":   run_presetn_busy();
      "presetn_core_reset": run_presetn_core_reset();
      default:    fail($sformatf("unknown test '%s'", test));
    endcase
  endtask

  // Between the tests of one run. Every test starts with both resets, so only
  // the bench's own state starts again, once the counter checker is idle.
  task automatic restart_monitors();
    realtime deadline = $realtime + COUNTER_WAIT;
    while (counters_checked < out_frame && $realtime < deadline) #(50.0);
    wait (!apb_lock);
    expected_count = 0;
    out_frame = 0;
    out_unit = 0;
    out_word = 0;
    counters_checked = 0;
    core_frames = 0;
    capture = 0;
    counter_hold = 0;
    pclk_stop = 0;
    idle_noise = 0;
    measure_rate = 0;
    test_start = $realtime;
  endtask

  // MAIN
  initial begin
    string test;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      expected_frame[i] = 0;
      expected_checked[i] = 0;
      frame_done_time[i] = 0.0;
      frame_done_number[i] = 0;
      frame_length[i] = TERMINATION + 1;
      frame_word_base[i] = 0;
      frame_unsat[i] = 0;
    end
    for (int i = 0; i < MAX_BEATS; i++) llr_memory[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++) pay_memory[i] = '0;
    registers_to_default();

    // The design's own assertions are held off until the reset has passed the
    // synchronizer and stations into the processors. From a random start the
    // processors' shadow state is unknown before then.
    $assertoff;
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_checks = 1;
      end
      begin
        repeat (32) @(posedge clk);
        core_checks = 1;
        $asserton;
      end
    join_none

    // +test takes one test or several separated by commas, which then run one
    // after the other in this simulation
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("ldpc_tb: test %s, clk period %0.3f ns", test, clk_period);
    begin
      int first = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          if (first > 0) begin
            restart_monitors();
            $display("ldpc_tb: test %s at %0.1f ns", test.substr(first, i - 1), $realtime);
          end
          run_test(test.substr(first, i - 1));
          first = i + 1;
        end
      end
    end

    if (mismatches > 0) fail($sformatf("%0d payload words differ from the model", mismatches));
    if (stray_words > 0) fail($sformatf("%0d payload words came with no frame due", stray_words));
    $display("ldpc_tb: %0d frames out, %0d payload words compared, %0d counter reads, %0d beats sent, %0.1f ns",
             out_frame, words_compared, counter_reads, beats_sent, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
