// Crossings between pclk and clk, with the core-side commit controller.
module ldpc_cdc
  import ldpc_config_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,     // core reset, synchronized to clk
  input  logic                pclk,
  input  logic                apb_rst_n,      // APB reset, synchronized to pclk
  input  logic                rst_n,          // core reset pin

  // pclk side
  input  logic                enable_pclk,
  input  logic                commit_req_pclk,
  input  logic [11:0]         frame_len,
  input  logic [3:0]          llr_scale,
  input  logic [2:0]          offset,
  input  logic [SHIFTS*9-1:0] shift,
  output logic                core_reset_pclk,
  output logic                commit_ack_pclk,
  output logic                status_loaded_pclk,
  output logic [15:0]         frames_pclk,
  output logic [20:0]         last_unsat_pclk,
  output logic [15:0]         dropped_pclk,
  output logic [15:0]         overruns_pclk,
  output logic                ready_pclk,
  output logic                overrun_pclk,

  // clk side
  output logic                enable_core,
  output logic [23:0]         cfg_word,
  output logic                stage_load,
  output logic [3:0]          stage_llr_scale,
  output logic [11:0]         stage_frame_len,
  input  logic                entry_beat_waiting,
  input  logic                entry_frame_start,
  input  logic                exit_frame_start,
  input  logic [15:0]         frames,
  input  logic [20:0]         last_unsat,
  input  logic [15:0]         dropped,
  input  logic [15:0]         overruns,
  input  logic                ready,
  input  logic                overrun
);

  localparam int STATUS_BITS = 71;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // SYNCHRONIZERS INTO CLK
  logic enable_sync;
  logic apb_alive;
  logic commit_req;
  logic status_ack;
  logic status_seen;

  ldpc_sync u_enable_sync (
    .clk (clk),
    .d   (enable_pclk),
    .q   (enable_sync)
  );

  ldpc_sync u_presetn_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_alive)
  );

  ldpc_sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req_pclk),
    .q   (commit_req)
  );

  ldpc_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_seen),
    .q   (status_ack)
  );

  assign enable_core = enable_sync && apb_alive;

  // SYNCHRONIZERS INTO PCLK
  logic core_alive;
  logic commit_ack;
  logic status_toggle;
  logic status_req;

  ldpc_reset_sync u_core_reset_pclk_sync (
    .clk    (pclk),
    .arst_n (rst_n),
    .rst_n  (core_alive)
  );

  ldpc_sync u_commit_ack_sync (
    .clk (pclk),
    .d   (commit_ack),
    .q   (commit_ack_pclk)
  );

  ldpc_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_toggle),
    .q   (status_req)
  );

  assign core_reset_pclk = !core_alive;

  // COMMIT CONTROLLER
  // A frame start stays in flight from the entry's first beat until the
  // exit receives the frame's first unit. The broadcast starts only with
  // none in flight and no beat waiting at the entry outside a frame. The
  // entry takes its new values in that same cycle, so a frame that starts
  // during the broadcast uses the new values at every user. An APB reset
  // does not stop a broadcast, since the pclk side holds the configuration
  // until the acknowledge.
  logic       broadcasting;
  logic [5:0] cfg_addr;
  logic [4:0] inflight;
  logic       commit_start;
  logic [15:0] cfg_data;

  assign commit_start    = (commit_req != commit_ack) && !broadcasting && (inflight == 5'd0)
                           && !entry_beat_waiting;
  assign stage_load      = commit_start;
  assign stage_llr_scale = llr_scale;
  assign stage_frame_len = frame_len;

  always_comb begin
    if (cfg_addr < 6'(SHIFTS)) begin
      cfg_data = {7'd0, shift[9*cfg_addr +: 9]};
    end else if (cfg_addr == 6'(CFG_ADDR_OFFSET)) begin
      cfg_data = {13'd0, offset};
    end else if (cfg_addr == 6'(CFG_ADDR_LLR_SCALE)) begin
      cfg_data = {12'd0, llr_scale};
    end else begin
      cfg_data = {4'd0, frame_len};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_ack   <= 1'b0;
      broadcasting <= 1'b0;
      cfg_addr     <= 6'd0;
      cfg_word     <= 24'd0;
    end else begin
      cfg_word <= broadcasting ? {1'b1, 1'b0, cfg_addr, cfg_data} : 24'd0;
      if (commit_start) begin
        broadcasting <= 1'b1;
        cfg_addr     <= 6'd0;
      end else if (broadcasting) begin
        cfg_addr <= cfg_addr + 6'd1;
        if (cfg_addr == 6'(CFG_ADDR_FRAME_LEN)) begin
          broadcasting <= 1'b0;
          commit_ack   <= !commit_ack;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight <= 5'd0;
    end else if (entry_frame_start && !exit_frame_start) begin
      inflight <= inflight + 5'd1;
    end else if (exit_frame_start && !entry_frame_start) begin
      inflight <= inflight - 5'd1;
    end
  end

  // STATUS SNAPSHOT
  // The core reloads the held copy each time the pclk side has seen the
  // last toggle, so the copy is refreshed every few pclk cycles. Both ends
  // start again with either reset, since the pclk side resets its
  // acknowledge and would otherwise load a snapshot taken before its reset.
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_pclk;

  always_ff @(posedge clk) begin
    if (!reset_n || !apb_alive) begin
      status_toggle <= 1'b0;
      status_core   <= '0;
    end else if (status_ack == status_toggle) begin
      status_toggle <= !status_toggle;
      status_core   <= {frames, last_unsat, dropped, overruns, ready, overrun};
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_seen <= 1'b0;
      status_pclk <= '0;
    end else begin
      status_seen <= status_req;
      if (!core_alive) begin
        status_pclk <= '0;
      end else if (status_req != status_seen) begin
        status_pclk <= status_core;
      end
    end
  end

  assign status_loaded_pclk = core_alive && (status_req != status_seen);

  assign {frames_pclk, last_unsat_pclk, dropped_pclk, overruns_pclk, ready_pclk, overrun_pclk}
    = status_pclk;

endmodule
