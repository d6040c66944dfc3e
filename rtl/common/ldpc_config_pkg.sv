// Reset values of the configuration registers and copies at both levels.
package ldpc_config_pkg;

  localparam int SHIFTS = 48;
  localparam int CFG_ADDR_OFFSET = 48;
  localparam int CFG_ADDR_LLR_SCALE = 49;
  localparam int CFG_ADDR_FRAME_LEN = 50;

  localparam logic [11:0] DEFAULT_FRAME_LEN = 12'd64;
  localparam logic [3:0]  DEFAULT_LLR_SCALE = 4'd4;
  localparam logic [2:0]  DEFAULT_OFFSET    = 3'd1;

  // shift s[v][d][p] at index 24v + 8d + p
  function automatic logic [8:0] default_shift(input int index);
    case (index)
      0:  return 9'd394;
      1:  return 9'd430;
      2:  return 9'd41;
      3:  return 9'd265;
      4:  return 9'd497;
      5:  return 9'd414;
      6:  return 9'd310;
      7:  return 9'd488;
      8:  return 9'd366;
      9:  return 9'd223;
      10: return 9'd142;
      11: return 9'd288;
      12: return 9'd143;
      13: return 9'd97;
      14: return 9'd256;
      15: return 9'd150;
      16: return 9'd317;
      17: return 9'd101;
      18: return 9'd75;
      19: return 9'd338;
      20: return 9'd483;
      21: return 9'd103;
      22: return 9'd362;
      23: return 9'd444;
      24: return 9'd323;
      25: return 9'd209;
      26: return 9'd488;
      27: return 9'd453;
      28: return 9'd266;
      29: return 9'd63;
      30: return 9'd14;
      31: return 9'd95;
      32: return 9'd408;
      33: return 9'd1;
      34: return 9'd505;
      35: return 9'd341;
      36: return 9'd249;
      37: return 9'd333;
      38: return 9'd64;
      39: return 9'd195;
      40: return 9'd227;
      41: return 9'd244;
      42: return 9'd145;
      43: return 9'd458;
      44: return 9'd93;
      45: return 9'd82;
      46: return 9'd327;
      47: return 9'd501;
      default: return 9'd0;
    endcase
  endfunction

endpackage
