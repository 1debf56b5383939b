// ============================================================================
// vsr_xcheck_tb.sv    Four-state check of the top's control outputs
// ============================================================================

module vsr_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int          CORE_RESET_MIN = 8;
  localparam int          LITE_RESET_MIN = 4;
  localparam int          IDLE_CYCLES    = 3000;
  localparam int          TAIL_CYCLES    = 200;
  localparam int          WORDS          = 4096;
  localparam int          WATCHDOG       = 20000;
  localparam int          REPORT_LIMIT   = 10;
  localparam int          AXIL_WAIT      = 16;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [31:0] ID_VALUE       = 32'h5653_5201;
  localparam logic [1:0]  OKAY           = 2'b00;

  // One triangle across slice 0, inside the wedge of the window at slice 0
  localparam logic [11:0] X_NEAR         = 12'd800;
  localparam logic [127:0] TRIANGLE      = {1'b0, 11'd0, 8'd200,
                                            12'd300, 12'd50,  X_NEAR,
                                            12'hF38, 12'd200, X_NEAR,
                                            12'hF38, 12'hF9C, X_NEAR};

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic         tri_tvalid;
  logic         tri_tready;
  logic [127:0] tri_tdata;
  logic         tri_tlast;
  logic         win_valid;
  logic         win_ready;
  logic [8:0]   win_slice;
  logic         pix_tvalid;
  logic         pix_tready;
  logic [63:0]  pix_tdata;
  logic         pix_tlast;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  sterna_vsr dut (
    .clk          (clk),
    .lite_clk     (lite_clk),
    .rst_n        (rst_n),
    .lite_rst_n   (lite_rst_n),
    .tri_tvalid   (tri_tvalid),
    .tri_tready   (tri_tready),
    .tri_tdata    (tri_tdata),
    .tri_tlast    (tri_tlast),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_slice    (win_slice),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tlast    (pix_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // lite_clk toggles on every clk rising edge, so its rising edges fall in
  // the same time step as every second clk rising edge.
  real period_ns;
  real skew_ns;
  bit  clock_run;
  int  cycle;

  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    cycle    = 0;
    wait (clock_run);
    forever begin
      #(period_ns / 2.0);
      cycle    = cycle + 1;
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  task automatic step();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic lite_step();
    @(posedge lite_clk);
    #(skew_ns);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Outputs change only at rising edges, so the falling edge of clk sees
  // the values that the next rising edge takes.
  bit    checking;
  int    checked;
  int    unknown;
  int    first_unknown;
  int    known_from;
  string reset_mode;
  logic  all_known;

  task automatic miss(input string name);
    if (unknown < REPORT_LIMIT)
      $display("unknown %-14s at clk cycle %0d", name, cycle);
    if (unknown == 0)
      first_unknown = cycle;
    unknown = unknown + 1;
  endtask

  assign all_known = ^{tri_tready, win_ready, pix_tvalid, pix_tlast, axil_awready, axil_wready,
                      axil_bvalid, axil_arready, axil_rvalid, scan_out} !== 1'bx;

  // First cycle of the reset from which every output stayed known, printed only
  always @(negedge clk) begin
    if (!checking) begin
      if (!all_known)
        known_from = -1;
      else if (known_from < 0)
        known_from = cycle;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^tri_tready   === 1'bx) miss("tri_tready");
      if (^win_ready    === 1'bx) miss("win_ready");
      if (^pix_tvalid   === 1'bx) miss("pix_tvalid");
      if (^pix_tlast    === 1'bx) miss("pix_tlast");
      if (^axil_awready === 1'bx) miss("axil_awready");
      if (^axil_wready  === 1'bx) miss("axil_wready");
      if (^axil_bvalid  === 1'bx) miss("axil_bvalid");
      if (^axil_arready === 1'bx) miss("axil_arready");
      if (^axil_rvalid  === 1'bx) miss("axil_rvalid");
      if (^scan_out     === 1'bx) miss("scan_out");
      if (axil_bvalid === 1'b1 && ^axil_bresp === 1'bx) miss("axil_bresp");
      if (axil_rvalid === 1'b1 && ^axil_rresp === 1'bx) miss("axil_rresp");
      if (axil_rvalid === 1'b1 && ^axil_rdata === 1'bx) miss("axil_rdata");
      if (pix_tvalid === 1'b1 && ^pix_tdata === 1'bx) miss("pix_tdata");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("watchdog: still running after %0d cycles", WATCHDOG);
      $display("XCHECK FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // AXI4-Lite read
  // ==========================================================================
  // Register outputs change at lite_clk rising edges only, so they are
  // sampled at its falling edges.
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    lite_step();
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    waited       = 0;
    @(negedge lite_clk);
    while (axil_arready !== 1'b1 && waited < AXIL_WAIT) begin
      @(negedge lite_clk);
      waited = waited + 1;
    end
    lite_step();
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    @(negedge lite_clk);
    while (axil_rvalid !== 1'b1 && waited < AXIL_WAIT) begin
      @(negedge lite_clk);
      waited = waited + 1;
    end
    data = axil_rdata;
    resp = axil_rresp;
    if (waited >= AXIL_WAIT) begin
      $display("read of 0x%03h got no handshake in %0d lite_clk cycles", address, AXIL_WAIT);
      resp = 2'bxx;
    end
    lite_step();
    axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          beats;
  int          lit_words;
  int          core_edges;
  int          lite_edges;
  bit          pass;

  initial begin
    checking      = 1'b0;
    checked       = 0;
    unknown       = 0;
    first_unknown = -1;
    known_from    = -1;
    pass          = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("reset=%s", reset_mode))
      reset_mode = "both";
    skew_ns = period_ns / 10.0;
    if (reset_mode != "both" && reset_mode != "core" && reset_mode != "lite") begin
      $display("+reset=%s is not both, core or lite", reset_mode);
      $display("XCHECK FAIL");
      $fatal(1, "bad plusarg");
    end

    // Inputs idle, resets asserted before the first edge
    rst_n        = (reset_mode == "lite");
    lite_rst_n   = (reset_mode == "core");
    tri_tvalid   = 1'b0;
    tri_tdata    = '0;
    tri_tlast    = 1'b0;
    win_valid    = 1'b0;
    win_slice    = '0;
    pix_tready   = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    if (rst_n)
      $display("rst_n held high");
    else
      $display("rst_n low for %0d clk cycles", CORE_RESET_MIN);
    if (lite_rst_n)
      $display("lite_rst_n held high");
    else
      $display("lite_rst_n low for %0d lite_clk cycles", LITE_RESET_MIN);
    clock_run = 1'b1;

    // Minimum-length resets
    core_edges = 0;
    lite_edges = 0;
    while (core_edges < CORE_RESET_MIN) begin
      step();
      core_edges = core_edges + 1;
      if (lite_clk)
        lite_edges = lite_edges + 1;
      if (lite_edges == LITE_RESET_MIN)
        lite_rst_n = 1'b1;
    end
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("resets released at clk cycle %0d, checks start", cycle);
    if (known_from >= 0)
      $display("outputs known from clk cycle %0d of the reset", known_from);

    // Idle and the post-reset clear
    repeat (IDLE_CYCLES) step();
    if (win_ready !== 1'b1) begin
      $display("win_ready is %b after %0d idle cycles", win_ready, IDLE_CYCLES);
      pass = 1'b0;
    end

    // Register reads
    axil_read(REG_ID, read_data, read_resp);
    $display("read ID     0x%08h resp %b", read_data, read_resp);
    if (read_data !== ID_VALUE || read_resp !== OKAY)
      pass = 1'b0;
    axil_read(REG_STATUS, read_data, read_resp);
    $display("read STATUS 0x%08h resp %b", read_data, read_resp);
    if (read_resp !== OKAY)
      pass = 1'b0;

    // One window with one triangle
    if (pass) begin
      step();
      win_valid = 1'b1;
      win_slice = 9'd0;
      @(negedge clk);
      while (win_ready !== 1'b1)
        @(negedge clk);
      step();
      win_valid  = 1'b0;
      tri_tvalid = 1'b1;
      tri_tdata  = TRIANGLE;
      tri_tlast  = 1'b1;
      @(negedge clk);
      while (tri_tready !== 1'b1)
        @(negedge clk);
      step();
      tri_tvalid = 1'b0;
      tri_tlast  = 1'b0;
      $display("window started, triangle taken at clk cycle %0d", cycle);

      beats     = 0;
      lit_words = 0;
      @(negedge clk);
      while (!(pix_tvalid === 1'b1 && pix_tlast === 1'b1)) begin
        if (pix_tvalid === 1'b1) begin
          beats = beats + 1;
          if (pix_tdata !== 64'd0)
            lit_words = lit_words + 1;
        end
        @(negedge clk);
      end
      beats = beats + 1;
      $display("window streamed, %0d beats, %0d of them lit, last at clk cycle %0d", beats, lit_words, cycle);
      if (beats != WORDS || lit_words == 0)
        pass = 1'b0;
      repeat (TAIL_CYCLES) step();
    end

    checking = 1'b0;
    $display("%0d cycles checked, %0d unknown samples", checked, unknown);
    if (unknown != 0)
      $display("first unknown at clk cycle %0d", first_unknown);
    if (pass && unknown == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "four-state check failed");
    end
  end

endmodule
