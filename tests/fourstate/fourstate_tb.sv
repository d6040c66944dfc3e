// Four-state check that ldpc_decoder's control outputs are known in and after reset.
`timescale 1ns / 1ps
module fourstate_tb;

  localparam realtime CLK_PERIOD  = 0.889;
  localparam realtime PCLK_PERIOD = 10.0;

  reg         clk = 0;
  reg         rst_n = 0;
  reg         pclk = 0;
  reg         presetn = 0;
  reg         llr_valid = 0;
  reg  [95:0] llr_data = 0;
  wire        pay_valid;
  wire        pay_sof;
  wire [15:0] pay_data;
  reg         apb_psel = 0;
  reg         apb_penable = 0;
  reg         apb_pwrite = 0;
  reg  [11:0] apb_paddr = 0;
  reg  [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         scan_en = 0;
  reg   [8:0] scan_in = 0;
  wire  [8:0] scan_out;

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

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // CHECKS
  integer errors = 0;
  reg     checking = 0;

  task report(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("FOURSTATE FAIL at %0.3f ns: %0s unknown", $realtime, what);
    end
  endtask

  always @(negedge clk) if (checking) begin
    if ($isunknown(pay_valid)) report("pay_valid");
    if ($isunknown(pay_sof)) report("pay_sof");
    if ($isunknown(pay_data)) report("pay_data");
  end

  // The core is in reset within 5 cycles of rst_n falling, and the payload
  // outputs must then read 0 rather than unknown. Sampling starts at the 16th
  // cycle, as in the testbench.
  integer reset_cycles = 0;
  integer reset_samples = 0;
  integer reset_errors = 0;

  always @(negedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 16) reset_samples = reset_samples + 1;
    if (reset_cycles >= 16 && {pay_valid, pay_sof, pay_data} !== 18'b0) begin
      reset_errors = reset_errors + 1;
      if (reset_errors <= 10)
        $display("FOURSTATE FAIL at %0.3f ns: pay_valid %b pay_sof %b pay_data %h in core reset", $realtime,
                 pay_valid, pay_sof, pay_data);
    end
  end

  always @(negedge pclk) if (checking) begin
    if ($isunknown(apb_pready)) report("apb_pready");
    if ($isunknown(apb_pslverr)) report("apb_pslverr");
    if (apb_psel && apb_penable && !apb_pwrite && $isunknown(apb_prdata)) report("apb_prdata in a read");
  end

  // APB
  task apb(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    begin
      @(negedge pclk);
      apb_psel = 1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      read_data = apb_prdata;
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
    end
  endtask

  // STIMULUS
  reg [31:0] value;
  integer    i;

  initial begin
    #100.0;
    presetn = 1;
    rst_n = 1;
    repeat (4) @(posedge pclk);
    checking = 1;

    apb(0, 12'h004, 0, value);
    apb(1, 12'h010, 3, value);
    apb(1, 12'h008, 1, value);
    apb(0, 12'h004, 0, value);
    apb(1, 12'h000, 1, value);
    apb(0, 12'h100, 0, value);
    apb(1, 12'h00C, 0, value);
    apb(0, 12'h004, 0, value);

    for (i = 0; i < 160; i = i + 1) begin
      @(negedge clk);
      llr_valid = (i % 5) != 3;
      llr_data = {$random, $random, $random};
    end
    @(negedge clk);
    llr_valid = 0;
    llr_data = 0;

    apb(0, 12'h028, 0, value);
    apb(0, 12'h004, 0, value);
    repeat (300) @(negedge clk);

    if (reset_samples == 0) $display("FOURSTATE FAIL no payload sample in core reset");
    else if (errors == 0 && reset_errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d unknown samples, %0d payload samples in reset not 0", errors, reset_errors);
    $finish;
  end

  initial begin
    #20000.0;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
