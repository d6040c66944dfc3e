// APB register file on pclk.
module ldpc_apb
  import ldpc_config_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  input  logic                core_reset,
  input  logic                commit_ack,
  input  logic                status_loaded,
  input  logic [15:0]         status_frames,
  input  logic [20:0]         status_last_unsat,
  input  logic [15:0]         status_dropped,
  input  logic [15:0]         status_overruns,
  input  logic                status_ready,
  input  logic                status_overrun,

  output logic                enable,
  output logic                commit_req,
  output logic [11:0]         frame_len,
  output logic [3:0]          llr_scale,
  output logic [2:0]          offset,
  output logic [SHIFTS*9-1:0] shift
);

  // ADDRESS DECODE
  logic [9:0] word_addr;
  logic       aligned;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_commit;
  logic       sel_frame_len;
  logic       sel_llr_scale;
  logic       sel_offset;
  logic       sel_frames;
  logic       sel_last_unsat;
  logic       sel_dropped;
  logic       sel_overruns;
  logic       sel_shift;
  logic [5:0] shift_index;

  assign word_addr      = apb_paddr[11:2];
  assign aligned        = apb_paddr[1:0] == 2'd0;
  assign sel_ctrl       = word_addr == 10'h000;
  assign sel_status     = word_addr == 10'h001;
  assign sel_commit     = word_addr == 10'h002;
  assign sel_frame_len  = word_addr == 10'h004;
  assign sel_llr_scale  = word_addr == 10'h005;
  assign sel_offset     = word_addr == 10'h006;
  assign sel_frames     = word_addr == 10'h008;
  assign sel_last_unsat = word_addr == 10'h009;
  assign sel_dropped    = word_addr == 10'h00a;
  assign sel_overruns   = word_addr == 10'h00b;
  assign shift_index    = word_addr[5:0];
  assign sel_shift      = (word_addr[9:6] == 4'h1) && (shift_index < 6'(SHIFTS));

  logic commit_due;   // automatic commit owed after a reset
  logic pending;      // commit not yet acknowledged by the core
  logic mapped;
  logic read_only;
  logic config_reg;
  logic busy;
  logic error;

  assign mapped     = aligned && (sel_ctrl || sel_status || sel_commit || sel_frame_len
                      || sel_llr_scale || sel_offset || sel_frames || sel_last_unsat
                      || sel_dropped || sel_overruns || sel_shift);
  assign read_only  = sel_status || sel_frames || sel_last_unsat || sel_dropped || sel_overruns;
  assign config_reg = sel_commit || sel_frame_len || sel_llr_scale || sel_offset || sel_shift;
  assign pending    = commit_req != commit_ack;
  assign busy       = !core_reset && (commit_due || pending);
  assign error      = !mapped
                      || (apb_pwrite && (read_only
                                         || (sel_ctrl && core_reset)
                                         || (config_reg && (core_reset || busy))
                                         || (sel_frame_len && (apb_pwdata[11:0] < 12'd3))));

  // READ DATA
  // While a clear is owed, the configuration registers still hold what the
  // core is broadcasting, and a read returns the reset values instead.
  logic [31:0] read_data;
  logic [1:0]  ready_wait;
  logic        clear_owed;   // APB reset seen, configuration not yet cleared

  always_comb begin
    read_data = 32'd0;
    if (sel_ctrl) begin
      read_data[0] = enable;
    end
    if (sel_status) begin
      read_data[3:0] = {status_overrun, status_ready && (ready_wait == 2'd0), busy, core_reset};
    end
    if (sel_frame_len) begin
      read_data[11:0] = clear_owed ? DEFAULT_FRAME_LEN : frame_len;
    end
    if (sel_llr_scale) begin
      read_data[3:0] = clear_owed ? DEFAULT_LLR_SCALE : llr_scale;
    end
    if (sel_offset) begin
      read_data[2:0] = clear_owed ? DEFAULT_OFFSET : offset;
    end
    if (sel_frames) begin
      read_data[15:0] = status_frames;
    end
    if (sel_last_unsat) begin
      read_data[20:0] = status_last_unsat;
    end
    if (sel_dropped) begin
      read_data[15:0] = status_dropped;
    end
    if (sel_overruns) begin
      read_data[15:0] = status_overruns;
    end
    if (sel_shift) begin
      read_data[8:0] = clear_owed ? default_shift(int'(shift_index)) : shift[9*shift_index +: 9];
    end
  end

  // TRANSFER
  // Response and write permission are taken in the setup phase (or in a
  // waited access phase) and registered, so no port path is combinational
  // and the write acts exactly when pslverr says it may. These registers
  // have no reset: a transfer that waits out the reset must see the reset
  // values in the cycle after release.
  logic evaluate;
  logic complete;
  logic write_ok;
  logic do_write;

  assign apb_pready = rst_n;
  assign evaluate   = apb_psel && !(apb_penable && apb_pready);
  assign complete   = apb_psel && apb_penable && apb_pready;
  assign do_write   = complete && write_ok;

  always_ff @(posedge pclk) begin
    apb_prdata  <= (evaluate && !apb_pwrite && !error) ? read_data : 32'd0;
    apb_pslverr <= evaluate && error;
    write_ok    <= evaluate && apb_pwrite && !error;
  end

  // CONTROL AND COMMIT
  // An APB reset keeps the commit request, so that a broadcast under way
  // ends with the values it started with, and the automatic commit follows
  // once the configuration has been cleared.
  always_ff @(posedge pclk) begin
    if (core_reset) begin
      enable     <= 1'b0;
      commit_req <= 1'b0;
      commit_due <= 1'b1;
    end else if (!rst_n) begin
      enable     <= 1'b0;
      commit_due <= 1'b1;
    end else begin
      if (do_write && sel_ctrl) begin
        enable <= apb_pwdata[0];
      end
      if ((commit_due && !pending && !clear_owed) || (do_write && sel_commit)) begin
        commit_req <= !commit_req;
        commit_due <= 1'b0;
      end
    end
  end

  // READY AFTER AN ENABLE CHANGE
  // The status copy can be older than a write that changes ENABLE. READY
  // reads 0 from such a write until the second copy after it, which the core
  // takes after an acknowledge sent at least one pclk cycle after the write,
  // so after the new enable has reached the entry.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_wait <= 2'd0;
    end else if (do_write && sel_ctrl && (apb_pwdata[0] != enable)) begin
      ready_wait <= 2'd2;
    end else if (status_loaded && (ready_wait != 2'd0)) begin
      ready_wait <= ready_wait - 2'd1;
    end
  end

  // CONFIGURATION RESET
  // The core reads the configuration until it acknowledges a commit. An APB
  // reset during that time clears the configuration only after the
  // acknowledge. No write can reach it meanwhile, since BUSY stays 1 until
  // the automatic commit has been broadcast.
  logic clear_config;

  assign clear_config = (!rst_n || clear_owed) && !pending;

  always_ff @(posedge pclk) begin
    clear_owed <= (!rst_n || clear_owed) && pending;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (clear_config) begin
      frame_len <= DEFAULT_FRAME_LEN;
      llr_scale <= DEFAULT_LLR_SCALE;
      offset    <= DEFAULT_OFFSET;
    end else if (do_write) begin
      if (sel_frame_len) begin
        frame_len <= apb_pwdata[11:0];
      end
      if (sel_llr_scale) begin
        llr_scale <= apb_pwdata[3:0];
      end
      if (sel_offset) begin
        offset <= apb_pwdata[2:0];
      end
    end
  end

  for (genvar index = 0; index < SHIFTS; index++) begin : g_shift
    logic       write;
    logic       entry_clk;
    logic [8:0] entry;

    assign write = do_write && sel_shift && (shift_index == 6'(index));

    ldpc_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write),
      .test_enable (scan_en),
      .reset_n     (!clear_config),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= clear_config ? default_shift(index) : apb_pwdata[8:0];
    end

    assign shift[9*index +: 9] = entry;
  end

endmodule
