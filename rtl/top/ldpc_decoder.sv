// Tenino-LDPC decoder top: entry, processor chain, exit and APB registers.
module ldpc_decoder
  import ldpc_config_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        llr_valid,
  input  logic [95:0] llr_data,

  output logic        pay_valid,
  output logic        pay_sof,
  output logic [15:0] pay_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Only sixteen lanes are built. Any other value instantiates a module that
  // does not exist, which stops elaboration.
  if (LANES != 16) begin : g_lanes_not_built
    ldpc_decoder_lanes_must_be_16 u_reject ();
  end

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  ldpc_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  ldpc_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  // APB REGISTER FILE
  logic                enable_pclk;
  logic                commit_req_pclk;
  logic                commit_ack_pclk;
  logic                status_loaded_pclk;
  logic                core_reset_pclk;
  logic [11:0]         frame_len;
  logic [3:0]          llr_scale;
  logic [2:0]          offset;
  logic [SHIFTS*9-1:0] shift;
  logic [15:0]         frames_pclk;
  logic [20:0]         last_unsat_pclk;
  logic [15:0]         dropped_pclk;
  logic [15:0]         overruns_pclk;
  logic                ready_pclk;
  logic                overrun_pclk;

  ldpc_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_reset        (core_reset_pclk),
    .commit_ack        (commit_ack_pclk),
    .status_loaded     (status_loaded_pclk),
    .status_frames     (frames_pclk),
    .status_last_unsat (last_unsat_pclk),
    .status_dropped    (dropped_pclk),
    .status_overruns   (overruns_pclk),
    .status_ready      (ready_pclk),
    .status_overrun    (overrun_pclk),
    .enable            (enable_pclk),
    .commit_req        (commit_req_pclk),
    .frame_len         (frame_len),
    .llr_scale         (llr_scale),
    .offset            (offset),
    .shift             (shift)
  );

  // CROSSINGS AND COMMIT CONTROLLER
  logic        enable_core;
  logic [23:0] cfg_word;
  logic        stage_load;
  logic [3:0]  stage_llr_scale;
  logic [11:0] stage_frame_len;
  logic        entry_beat_waiting;
  logic        entry_frame_start;
  logic        exit_frame_start;
  logic [15:0] frames;
  logic [20:0] last_unsat;
  logic [15:0] dropped;
  logic [15:0] overruns;
  logic        ready;
  logic        overrun;

  ldpc_cdc u_cdc (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .rst_n              (rst_n),
    .enable_pclk        (enable_pclk),
    .commit_req_pclk    (commit_req_pclk),
    .frame_len          (frame_len),
    .llr_scale          (llr_scale),
    .offset             (offset),
    .shift              (shift),
    .core_reset_pclk    (core_reset_pclk),
    .commit_ack_pclk    (commit_ack_pclk),
    .status_loaded_pclk (status_loaded_pclk),
    .frames_pclk        (frames_pclk),
    .last_unsat_pclk    (last_unsat_pclk),
    .dropped_pclk       (dropped_pclk),
    .overruns_pclk      (overruns_pclk),
    .ready_pclk         (ready_pclk),
    .overrun_pclk       (overrun_pclk),
    .enable_core        (enable_core),
    .cfg_word           (cfg_word),
    .stage_load         (stage_load),
    .stage_llr_scale    (stage_llr_scale),
    .stage_frame_len    (stage_frame_len),
    .entry_beat_waiting (entry_beat_waiting),
    .entry_frame_start  (entry_frame_start),
    .exit_frame_start   (exit_frame_start),
    .frames             (frames),
    .last_unsat         (last_unsat),
    .dropped            (dropped),
    .overruns           (overruns),
    .ready              (ready),
    .overrun            (overrun)
  );

  // ENTRY
  logic [255:0] hin_data [8];
  logic [7:0]   hin_ctrl [8];
  logic [255:0] hout_data [8];
  logic [7:0]   hout_ctrl [8];

  ldpc_entry u_entry (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .enable          (enable_core),
    .stage_load      (stage_load),
    .stage_llr_scale (stage_llr_scale),
    .stage_frame_len (stage_frame_len),
    .hin_data        (hin_data[0]),
    .hin_ctrl        (hin_ctrl[0]),
    .beat_waiting    (entry_beat_waiting),
    .frame_start     (entry_frame_start),
    .ready           (ready),
    .overrun         (overrun),
    .dropped         (dropped),
    .overruns        (overruns)
  );

  // COLUMN STATIONS
  // Column c holds u_proc<c> and u_proc<7-c>. The broadcast and the reset
  // run east through one station per column.
  logic [23:0] column_cfg [4];
  logic        column_rst_n [4];

  ldpc_cfg_station u_cfg_station0 (.clk(clk), .cfg_in(cfg_word),      .cfg_out(column_cfg[0]));
  ldpc_cfg_station u_cfg_station1 (.clk(clk), .cfg_in(column_cfg[0]), .cfg_out(column_cfg[1]));
  ldpc_cfg_station u_cfg_station2 (.clk(clk), .cfg_in(column_cfg[1]), .cfg_out(column_cfg[2]));
  ldpc_cfg_station u_cfg_station3 (.clk(clk), .cfg_in(column_cfg[2]), .cfg_out(column_cfg[3]));

  ldpc_reset_station u_rst_station0 (.clk(clk), .rst_n_in(core_rst_n),      .rst_n_out(column_rst_n[0]));
  ldpc_reset_station u_rst_station1 (.clk(clk), .rst_n_in(column_rst_n[0]), .rst_n_out(column_rst_n[1]));
  ldpc_reset_station u_rst_station2 (.clk(clk), .rst_n_in(column_rst_n[1]), .rst_n_out(column_rst_n[2]));
  ldpc_reset_station u_rst_station3 (.clk(clk), .rst_n_in(column_rst_n[2]), .rst_n_out(column_rst_n[3]));

  // PROCESSOR CHAIN
  logic [7:0] chain_scan [9];

  assign chain_scan[0] = scan_in[7:0];

  for (genvar index = 1; index < 8; index++) begin : g_handoff
    assign hin_data[index] = hout_data[index-1];
    assign hin_ctrl[index] = hout_ctrl[index-1];
  end

  ldpc_processor u_proc0 (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .hin_data  (hin_data[0]),
    .hin_ctrl  (hin_ctrl[0]),
    .hout_data (hout_data[0]),
    .hout_ctrl (hout_ctrl[0]),
    .cfg_word  (column_cfg[0]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[0]),
    .scan_out  (chain_scan[1])
  );

  ldpc_processor u_proc1 (
    .clk       (clk),
    .rst_n     (column_rst_n[1]),
    .hin_data  (hin_data[1]),
    .hin_ctrl  (hin_ctrl[1]),
    .hout_data (hout_data[1]),
    .hout_ctrl (hout_ctrl[1]),
    .cfg_word  (column_cfg[1]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[1]),
    .scan_out  (chain_scan[2])
  );

  ldpc_processor u_proc2 (
    .clk       (clk),
    .rst_n     (column_rst_n[2]),
    .hin_data  (hin_data[2]),
    .hin_ctrl  (hin_ctrl[2]),
    .hout_data (hout_data[2]),
    .hout_ctrl (hout_ctrl[2]),
    .cfg_word  (column_cfg[2]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[2]),
    .scan_out  (chain_scan[3])
  );

  ldpc_processor u_proc3 (
    .clk       (clk),
    .rst_n     (column_rst_n[3]),
    .hin_data  (hin_data[3]),
    .hin_ctrl  (hin_ctrl[3]),
    .hout_data (hout_data[3]),
    .hout_ctrl (hout_ctrl[3]),
    .cfg_word  (column_cfg[3]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[3]),
    .scan_out  (chain_scan[4])
  );

  ldpc_processor u_proc4 (
    .clk       (clk),
    .rst_n     (column_rst_n[3]),
    .hin_data  (hin_data[4]),
    .hin_ctrl  (hin_ctrl[4]),
    .hout_data (hout_data[4]),
    .hout_ctrl (hout_ctrl[4]),
    .cfg_word  (column_cfg[3]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[4]),
    .scan_out  (chain_scan[5])
  );

  ldpc_processor u_proc5 (
    .clk       (clk),
    .rst_n     (column_rst_n[2]),
    .hin_data  (hin_data[5]),
    .hin_ctrl  (hin_ctrl[5]),
    .hout_data (hout_data[5]),
    .hout_ctrl (hout_ctrl[5]),
    .cfg_word  (column_cfg[2]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[5]),
    .scan_out  (chain_scan[6])
  );

  ldpc_processor u_proc6 (
    .clk       (clk),
    .rst_n     (column_rst_n[1]),
    .hin_data  (hin_data[6]),
    .hin_ctrl  (hin_ctrl[6]),
    .hout_data (hout_data[6]),
    .hout_ctrl (hout_ctrl[6]),
    .cfg_word  (column_cfg[1]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[6]),
    .scan_out  (chain_scan[7])
  );

  ldpc_processor u_proc7 (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .hin_data  (hin_data[7]),
    .hin_ctrl  (hin_ctrl[7]),
    .hout_data (hout_data[7]),
    .hout_ctrl (hout_ctrl[7]),
    .cfg_word  (column_cfg[0]),
    .scan_en   (scan_en),
    .scan_in   (chain_scan[7]),
    .scan_out  (chain_scan[8])
  );

  // The pclk chain is stitched in layout.
  assign scan_out = {1'b0, chain_scan[8]};

  // EXIT
  ldpc_exit u_exit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hout_data   (hout_data[7]),
    .hout_ctrl   (hout_ctrl[7]),
    .cfg_word    (cfg_word),
    .pay_valid   (pay_valid),
    .pay_sof     (pay_sof),
    .pay_data    (pay_data),
    .frame_start (exit_frame_start),
    .frames      (frames),
    .last_unsat  (last_unsat)
  );

endmodule
