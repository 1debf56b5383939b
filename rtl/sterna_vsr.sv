// ============================================================================
// sterna_vsr.sv    Sterna-VSR top level
// ============================================================================

module sterna_vsr (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         tri_tvalid,
  output logic         tri_tready,
  input  logic [127:0] tri_tdata,
  input  logic         tri_tlast,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [8:0]   win_slice,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [63:0]  pix_tdata,
  output logic         pix_tlast,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic regs_rst_n;

  vsr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  vsr_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_n_in  (lite_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (regs_rst_n)
  );

  // ==========================================================================
  // Window controller
  // ==========================================================================

  logic       win_taken;
  logic [8:0] win_taken_slice;
  logic       win_ready_next;
  logic       win_start;
  logic [8:0] win_s0;
  logic       render_half;
  logic       scene_done;
  logic [3:0] marker_done;
  logic       stream_start;
  logic       stream_half;
  logic       stream_busy;
  logic       stream_done;
  logic       clr_valid;
  logic [8:0] clr_addr;
  logic       lane_clk_en;
  logic       bank_clk_en;
  logic       dist_clk_en;
  logic       stream_clk_en;
  logic       window_done_evt;
  logic       stream_done_evt;
  logic [4:0] status;

  vsr_window_ctrl u_winctl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .win_valid       (win_taken),
    .win_ready       (win_ready_next),
    .win_slice       (win_taken_slice),
    .win_start       (win_start),
    .win_s0          (win_s0),
    .render_half     (render_half),
    .scene_done      (scene_done),
    .marker_done     (marker_done),
    .stream_start    (stream_start),
    .stream_half     (stream_half),
    .stream_busy     (stream_busy),
    .stream_done     (stream_done),
    .clr_valid       (clr_valid),
    .clr_addr        (clr_addr),
    .lane_clk_en     (lane_clk_en),
    .bank_clk_en     (bank_clk_en),
    .dist_clk_en     (dist_clk_en),
    .stream_clk_en   (stream_clk_en),
    .window_done_evt (window_done_evt),
    .stream_done_evt (stream_done_evt),
    .status          (status)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [3:0] arm_clk;
  logic       xbar_clk;
  logic       stream_clk;
  logic       dist_clk;

  // One gate per arm of four banks
  for (genvar arm = 0; arm < 4; arm++) begin : g_arm_gate
    vsr_clock_gate u_gate (
      .clk     (clk),
      .en      (bank_clk_en),
      .test_en (scan_en),
      .gclk    (arm_clk[arm])
    );
  end

  vsr_clock_gate u_xbar_gate (
    .clk     (clk),
    .en      (bank_clk_en),
    .test_en (scan_en),
    .gclk    (xbar_clk)
  );

  vsr_clock_gate u_stream_gate (
    .clk     (clk),
    .en      (stream_clk_en),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  vsr_clock_gate u_dist_gate (
    .clk     (clk),
    .en      (dist_clk_en),
    .test_en (scan_en),
    .gclk    (dist_clk)
  );

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // Each gated unit takes the core reset through a register on its own
  // clock, placed near it, so that no reset net crosses the die in one cycle.
  // The window controller forces every enable on in reset, so these
  // registers see the reset one edge after the controller does. Separate
  // clocks also keep synthesis from merging the copies. The distributor's
  // copy shares its clock and input with the lanes' copies below, so it
  // carries the keep attribute, which stops synthesis from merging equal
  // registers; without it one flip-flop drove the distributor and all four
  // lanes.
  logic       dist_rst_n;
  logic       xbar_rst_n;
  logic       stream_rst_n;
  logic [3:0] arm_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    dist_rst_n <= core_rst_n;
  end

  always_ff @(posedge xbar_clk) begin
    xbar_rst_n <= core_rst_n;
  end

  always_ff @(posedge stream_clk) begin
    stream_rst_n <= core_rst_n;
  end

  for (genvar arm = 0; arm < 4; arm++) begin : g_arm_reset
    always_ff @(posedge arm_clk[arm]) begin
      arm_rst_n[arm] <= core_rst_n;
    end
  end

  // ==========================================================================
  // Distributor
  // ==========================================================================

  logic [7:0]   filter_weight;
  logic [7:0]   stream_age;
  logic         coef_valid;
  logic [3:0]   coef_index;
  logic [15:0]  coef_data;
  logic [3:0]   lane_tri_valid;
  logic [3:0]   lane_tri_ready;
  logic [115:0] lane_tri_data;
  logic         lane_tri_marker;
  logic [15:0]  tri_count;

  vsr_distributor u_dist (
    .clk             (clk),
    .rst_n           (dist_rst_n),
    .dist_clk        (dist_clk),
    .tri_tvalid      (tri_tvalid),
    .tri_tready      (tri_tready),
    .tri_tdata       (tri_tdata),
    .tri_tlast       (tri_tlast),
    .win_valid       (win_valid),
    .win_slice       (win_slice),
    .win_ready_next  (win_ready_next),
    .win_ready       (win_ready),
    .win_taken       (win_taken),
    .win_taken_slice (win_taken_slice),
    .win_start       (win_start),
    .win_s0          (win_s0),
    .filter_weight   (filter_weight),
    .scene_done      (scene_done),
    .coef_valid      (coef_valid),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .lane_tri_valid  (lane_tri_valid),
    .lane_tri_ready  (lane_tri_ready),
    .lane_tri_data   (lane_tri_data),
    .lane_tri_marker (lane_tri_marker),
    .tri_count       (tri_count)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each lane gets its own reset and enable registers, placed beside it.
  // The enable is forced on in reset so that the lane's gated registers
  // see the reset. The copies have the same clock and inputs, so each bit
  // is written in a block of its own with the keep attribute, which stops
  // synthesis from merging them into one flip-flop per signal.
  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_en;
  logic [3:0]       upd_valid;
  logic [3:0]       upd_ready;
  logic [3:0][31:0] upd_data;
  logic [3:0]       upd_marker;

  for (genvar i = 0; i < 4; i++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[i] <= core_rst_n;
      if (!core_rst_n) begin
        lane_en[i] <= 1'b1;
      end else begin
        lane_en[i] <= lane_clk_en;
      end
    end
  end

  vsr_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .clk_en     (lane_en[0]),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .tri_valid  (lane_tri_valid[0]),
    .tri_ready  (lane_tri_ready[0]),
    .tri_data   (lane_tri_data),
    .tri_marker (lane_tri_marker),
    .upd_valid  (upd_valid[0]),
    .upd_ready  (upd_ready[0]),
    .upd_data   (upd_data[0]),
    .upd_marker (upd_marker[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  vsr_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .clk_en     (lane_en[1]),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .tri_valid  (lane_tri_valid[1]),
    .tri_ready  (lane_tri_ready[1]),
    .tri_data   (lane_tri_data),
    .tri_marker (lane_tri_marker),
    .upd_valid  (upd_valid[1]),
    .upd_ready  (upd_ready[1]),
    .upd_data   (upd_data[1]),
    .upd_marker (upd_marker[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  vsr_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .clk_en     (lane_en[2]),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .tri_valid  (lane_tri_valid[2]),
    .tri_ready  (lane_tri_ready[2]),
    .tri_data   (lane_tri_data),
    .tri_marker (lane_tri_marker),
    .upd_valid  (upd_valid[2]),
    .upd_ready  (upd_ready[2]),
    .upd_data   (upd_data[2]),
    .upd_marker (upd_marker[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  vsr_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .clk_en     (lane_en[3]),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .tri_valid  (lane_tri_valid[3]),
    .tri_ready  (lane_tri_ready[3]),
    .tri_data   (lane_tri_data),
    .tri_marker (lane_tri_marker),
    .upd_valid  (upd_valid[3]),
    .upd_ready  (upd_ready[3]),
    .upd_data   (upd_data[3]),
    .upd_marker (upd_marker[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Chains 8 to 11 are stitched in the layout flow
  assign scan_out[11:8] = 4'd0;

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic                str_valid;
  logic [3:0]          str_bank;
  logic [8:0]          str_addr;
  logic                str_urgent;
  logic                str_grant;
  logic [15:0]         bank_valid;
  logic [15:0]         bank_stream;
  logic [15:0][8:0]    bank_addr;
  logic [15:0][3:0]    bank_mask;
  logic [15:0][15:0]   bank_inc;

  vsr_crossbar u_xbar (
    .clk         (xbar_clk),
    .rst_n       (xbar_rst_n),
    .half        (render_half),
    .lane_valid  (upd_valid),
    .lane_ready  (upd_ready),
    .lane_data   (upd_data),
    .lane_marker (upd_marker),
    .str_valid   (str_valid),
    .str_bank    (str_bank),
    .str_addr    (str_addr),
    .str_urgent  (str_urgent),
    .str_grant   (str_grant),
    .bank_valid  (bank_valid),
    .bank_stream (bank_stream),
    .bank_addr   (bank_addr),
    .bank_mask   (bank_mask),
    .bank_inc    (bank_inc),
    .marker_done (marker_done)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [15:0]       bank_rd_valid;
  logic [15:0][63:0] bank_rd_data;

  // Bank b sits in arm b >> 2 and runs on that arm's gated clock
  for (genvar b = 0; b < 16; b++) begin : u_bank
    vsr_bank bank (
      .clk        (arm_clk[b / 4]),
      .rst_n      (arm_rst_n[b / 4]),
      .req_valid  (bank_valid[b]),
      .req_stream (bank_stream[b]),
      .req_addr   (bank_addr[b]),
      .req_mask   (bank_mask[b]),
      .req_inc    (bank_inc[b]),
      .clr_valid  (clr_valid),
      .clr_addr   (clr_addr),
      .rd_valid   (bank_rd_valid[b]),
      .rd_data    (bank_rd_data[b]),
      .scan_en    (scan_en)
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Banks 2m and 2m+1 face each other across channel m and never return in
  // the same cycle, so their read data is selected beside the macros and one
  // 64-bit bus a channel runs to the channel mouth.
  logic [7:0]       channel_rd_valid;
  logic [7:0][63:0] channel_rd_data;

  for (genvar m = 0; m < 8; m++) begin : g_channel
    assign channel_rd_valid[m] = bank_rd_valid[2*m] | bank_rd_valid[2*m+1];
    assign channel_rd_data[m]  = bank_rd_valid[2*m+1] ? bank_rd_data[2*m+1] : bank_rd_data[2*m];
  end

  // ==========================================================================
  // Streamer
  // ==========================================================================

  vsr_streamer u_streamer (
    .clk           (stream_clk),
    .rst_n         (stream_rst_n),
    .start         (stream_start),
    .half          (stream_half),
    .busy          (stream_busy),
    .done          (stream_done),
    .age_limit     (stream_age),
    .str_valid     (str_valid),
    .str_bank      (str_bank),
    .str_addr      (str_addr),
    .str_urgent    (str_urgent),
    .str_grant     (str_grant),
    .channel_valid  (channel_rd_valid),
    .channel_data   (channel_rd_data),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tlast     (pix_tlast)
  );

  // ==========================================================================
  // AXI4-Lite registers (lite_clk)
  // ==========================================================================

  vsr_axil_regs u_regs (
    .clk             (lite_clk),
    .rst_n           (regs_rst_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .filter_weight   (filter_weight),
    .stream_age      (stream_age),
    .status          (status),
    .window_done_evt (window_done_evt),
    .stream_done_evt (stream_done_evt),
    .tri_count       (tri_count)
  );

endmodule
