// Scan-shift testbench: a known pattern through every chain of a gate netlist.
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 128;           // bits compared after each chain's fill
  localparam real HALF_PERIOD = 5.0;    // 100 MHz on both clocks

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // CLOCKS
  // Both start high so that the first event is a falling edge, where the
  // inputs change. pclk runs a quarter period behind clk.
  logic clk = 1'b1;
  logic pclk = 1'b1;
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // PATTERNS
  // One xorshift sequence per chain, seeded by the chain index.
  bit pattern [CHAINS][CYCLES];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // At each falling edge of its clock, a chain that has seen n rising edges
  // must show pattern bit n - LENGTH on scan_out, inverted by its parity.
  int edges [2] = '{0, 0};
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  task automatic step(input bit on_pclk);
    int count = edges[on_pclk];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] != on_pclk) continue;
      if (count >= LENGTH[chain] && count < LENGTH[chain] + EXTRA) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][count - LENGTH[chain]] ^ PARITY[chain])) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = count - LENGTH[chain];
        end
      end
      if (count < CYCLES) scan_in[chain] = pattern[chain][count];
    end
  endtask

  always @(negedge clk) step(1'b0);
  always @(negedge pclk) step(1'b1);
  always @(posedge clk) edges[0]++;
  always @(posedge pclk) edges[1]++;

  // RESULT
  function automatic string clock_name(bit on_pclk);
    return on_pclk ? "pclk" : "clk";
  endfunction

  initial begin
    int failed = 0;
    #((CYCLES + 4) * 2 * HALF_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("SHIFT chain %0d: length %0d, parity %0d, on %s, %0d bits compared, all right",
                 chain, LENGTH[chain], PARITY[chain], clock_name(ON_PCLK[chain]), compared[chain]);
      else
        $display("SHIFT chain %0d: length %0d, parity %0d, on %s, %0d bits compared, %0d wrong, first at bit %0d",
                 chain, LENGTH[chain], PARITY[chain], clock_name(ON_PCLK[chain]), compared[chain],
                 errors[chain], first_error[chain]);
      if (errors[chain] != 0 || compared[chain] != EXTRA) failed++;
    end
    if (failed == 0) $display("SHIFT PASS: %0d chains return their pattern after their length", CHAINS);
    else $display("SHIFT FAIL: %0d of %0d chains do not return their pattern", failed, CHAINS);
    $finish;
  end

endmodule
