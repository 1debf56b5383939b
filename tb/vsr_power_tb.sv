// ============================================================================
// vsr_power_tb.sv  Activity windows for the gate-level power check
// ============================================================================

module vsr_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int          WORDS          = 4096;
  localparam int          MAX_BEATS      = 8192;
  localparam int          CORE_RESET_MIN = 8;
  localparam int          LITE_RESET_MIN = 4;
  localparam int          CLEAR_CYCLES   = 512;
  localparam int          SETTLE_CYCLES  = 64;
  localparam int          LITE_LIMIT     = 64;
  localparam int          WATCHDOG       = 200000;
  localparam real         PERIOD_NS      = 8.333;
  localparam real         SKEW_NS        = 0.8;
  localparam logic [11:0] REG_FILTER     = 12'h004;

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

  sterna_vsr dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       window_name;
  string       dump_path;
  string       case_name;
  int          idle_cycles;
  int unsigned cycle;
  bit          run_over;

  function automatic void fail(input string reason);
    if (!run_over) begin
      run_over = 1'b1;
      $display("POWER BENCH FAIL: %s (window %s, cycle %0d)", reason, window_name, cycle);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every lite_clk rising edge falls in the same time step as a clk rising
  // edge, as at the pins.
  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // Outputs are sampled at the clk falling edge, where they hold the values
  // that the next rising edge sees.
  bit          tri_take;
  bit          win_take;
  bit          pix_take;
  bit          ready_seen;
  logic [63:0] pix_data_seen;
  logic        pix_last_seen;
  bit          aw_take;
  bit          b_take;
  logic [1:0]  bresp_seen;

  always @(negedge clk) begin
    tri_take      <= tri_tvalid && tri_tready;
    win_take      <= win_valid && win_ready;
    pix_take      <= pix_tvalid && pix_tready;
    ready_seen    <= win_ready;
    pix_data_seen <= pix_tdata;
    pix_last_seen <= pix_tlast;
    if (!lite_clk) begin
      aw_take <= axil_awvalid && axil_awready && axil_wvalid && axil_wready;
      b_take     <= axil_bvalid && axil_bready;
      bresp_seen <= axil_bresp;
    end
  end

  // The background acts at one skew after each edge and the main sequence
  // at two, so neither reads what the other writes in the same step.
  task automatic step();
    @(posedge clk);
    #(2.0 * SKEW_NS);
  endtask

  task automatic lite_step();
    @(posedge lite_clk);
    #(2.0 * SKEW_NS);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [31:0]  meta      [8];
  logic [131:0] beat_mem  [MAX_BEATS];
  logic [11:0]  s0_mem    [1];
  logic [63:0]  image_mem [WORDS];
  int           case_beats;
  int           first_last;

  task automatic load_case();
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 8; index++)
      meta[index] = 'x;
    $readmemh({dir, "meta.hex"}, meta);
    if ($isunknown(meta[1]))
      fail($sformatf("%smeta.hex missing or short", dir));
    $readmemh({dir, "windows.hex"}, s0_mem);
    $readmemh({dir, "beats.hex"}, beat_mem);
    $readmemh({dir, "image.hex"}, image_mem, 0, WORDS - 1);
    case_beats = int'(meta[1]);

    // Window 0 ends at its first tlast beat
    first_last = -1;
    for (int beat = 0; beat < case_beats && first_last < 0; beat++)
      if (beat_mem[beat][128])
        first_last = beat;
    if (first_last < 0)
      fail($sformatf("case %s has no tlast beat", case_name));
    $display("case %s: window 0 has %0d beats at slice %0d, filter 0x%02h",
             case_name, first_last + 1, s0_mem[0][8:0], meta[2][7:0]);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  int tri_beat;
  int tri_taken;
  int win_starts;
  int start_cycle [2];
  int pix_word;
  int pix_taken;
  int pix_errors;
  int windows_streamed;

  initial begin
    tri_beat         = -1;
    tri_taken        = 0;
    win_starts       = 0;
    pix_word         = 0;
    pix_taken        = 0;
    pix_errors       = 0;
    windows_streamed = 0;
  end

  always @(posedge clk) begin
    #(SKEW_NS);
    cycle++;

    // triangle source
    if (tri_take) begin
      tri_taken++;
      tri_beat = (tri_beat == first_last) ? -1 : tri_beat + 1;
    end
    tri_tvalid = (tri_beat >= 0);
    if (tri_beat >= 0) begin
      tri_tdata = beat_mem[tri_beat][127:0];
      tri_tlast = beat_mem[tri_beat][128];
    end

    // window start
    if (win_take) begin
      if (win_starts < 2)
        start_cycle[win_starts] = int'(cycle);
      win_starts++;
      win_valid = 1'b0;
    end

    // pixel sink, compared with the first window's image
    if (pix_take) begin
      pix_taken++;
      if (windows_streamed == 0 && pix_data_seen != image_mem[pix_word]) begin
        pix_errors++;
        if (pix_errors <= 4)
          $display("  word %0d: pix_tdata %016h, expected %016h", pix_word, pix_data_seen,
                   image_mem[pix_word]);
      end
      if (pix_last_seen != (pix_word == WORDS - 1))
        fail($sformatf("pix_tlast %0d on word %0d", pix_last_seen, pix_word));
      if (pix_word == WORDS - 1) begin
        pix_word = 0;
        windows_streamed++;
      end else begin
        pix_word++;
      end
    end

    if (cycle > WATCHDOG)
      fail($sformatf("watchdog after %0d cycles", WATCHDOG));
  end

  // ==========================================================================
  // Sequence steps
  // ==========================================================================
  task automatic filter_write(input logic [31:0] value);
    lite_step();
    axil_awaddr  = REG_FILTER;
    axil_wdata   = value;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    for (int waited = 0; !aw_take; waited++) begin
      if (waited > LITE_LIMIT)
        fail("filter write not accepted");
      lite_step();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    for (int waited = 0; !b_take; waited++) begin
      if (waited > LITE_LIMIT)
        fail("no write response to the filter write");
      lite_step();
    end
    axil_bready = 1'b0;
    if (bresp_seen != 2'b00)
      fail($sformatf("filter write answered with bresp %0d", bresp_seen));
  endtask

  // Offers window 0 of the case and feeds its beats
  task automatic offer();
    win_slice = s0_mem[0][8:0];
    win_valid = 1'b1;
    tri_beat  = 0;
  endtask

  task automatic dump_start();
    $display("window %s: dump from cycle %0d", window_name, cycle);
    $dumpfile(dump_path);
    $dumpvars(0, dut);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    int   from_cycle;
    int   from_tri;
    int   from_pix;

    rst_n        = 1'b0;
    lite_rst_n   = 1'b0;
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
    cycle        = 0;
    run_over     = 1'b0;

    if (!$value$plusargs("window=%s", window_name))
      window_name = "none";
    if (window_name != "idle" && window_name != "full" && window_name != "gates_on")
      fail("give +window=idle, +window=full or +window=gates_on");
    if ((window_name == "gates_on") != $test$plusargs("gates_on"))
      fail("+window=gates_on and +gates_on go together");
    if (!$value$plusargs("dump=%s", dump_path))
      fail("give +dump=<file>");
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 4096;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    load_case();

    // both resets at minimum length, then the buffer clear
    repeat (CORE_RESET_MIN) step();
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    repeat (CLEAR_CYCLES) step();
    for (int waited = 0; !ready_seen; waited++) begin
      if (waited > CLEAR_CYCLES)
        fail("win_ready still low after the buffer clear");
      step();
    end
    filter_write({24'd0, meta[2][7:0]});
    repeat (SETTLE_CYCLES) step();

    if (window_name != "full") begin
      // clocks running, no window start, no triangles, no stream
      dump_start();
      from_cycle = int'(cycle);
      repeat (idle_cycles) begin
        step();
        if (!ready_seen)
          fail("win_ready fell in the idle window");
      end
      if (tri_taken != 0 || pix_taken != 0 || win_starts != 0)
        fail($sformatf("traffic in the idle window: %0d triangle beats, %0d pixel beats, %0d starts",
                       tri_taken, pix_taken, win_starts));
      $display("window %s: %0d cycles, 0 triangle beats, 0 pixel beats", window_name,
               int'(cycle) - from_cycle);
    end else begin
      // first window renders alone
      offer();
      while (win_starts < 1 || tri_beat >= 0 || !ready_seen)
        step();
      $display("window 0 rendered in %0d cycles", int'(cycle) - start_cycle[0]);

      // second window renders while the first streams
      offer();
      while (win_starts < 2)
        step();
      dump_start();
      from_cycle = int'(cycle);
      from_tri   = tri_taken;
      from_pix   = pix_taken;
      while (windows_streamed < 1)
        step();
      if (pix_errors != 0)
        fail($sformatf("%0d of %0d words of window 0 differ from the image", pix_errors, WORDS));
      $display("window full: %0d cycles, %0d triangle beats, %0d pixel beats, image of window 0 matches",
               int'(cycle) - from_cycle, tri_taken - from_tri, pix_taken - from_pix);
    end

    run_over = 1'b1;
    $display("POWER BENCH PASS");
    $finish;
  end

endmodule
