// ============================================================================
// vsr_tb.sv  Self-checking top-level testbench of sterna_vsr
// ============================================================================

module vsr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int          WORDS          = 4096;
  localparam int          MAX_WINDOWS    = 8;
  localparam int          MAX_BEATS      = 16384;
  localparam int          EMPTY_BEAT     = MAX_BEATS - 1;
  localparam int          EMPTY_SCENE    = -1;
  localparam int          MAX_PLAN       = 128;
  localparam int          MAX_JOBS       = 64;
  localparam int          CLEAR_CYCLES   = 512;
  localparam int          CORE_RESET_MIN = 8;
  localparam int          LITE_RESET_MIN = 4;
  localparam int          SYNC_STAGES    = 2;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_FILTER     = 12'h004;
  localparam logic [11:0] REG_STREAM_AGE = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_WINDOWS    = 12'h010;
  localparam logic [11:0] REG_STREAMS    = 12'h014;
  localparam logic [11:0] REG_EVENTS     = 12'h018;
  localparam logic [11:0] REG_TRIANGLES  = 12'h01C;

  localparam logic [31:0] ID_VALUE       = 32'h5653_5201;
  localparam logic [31:0] FILTER_RESET   = 32'h0000_0040;
  localparam logic [31:0] AGE_RESET      = 32'h0000_0020;
  localparam logic [31:0] BYTE_FIELD     = 32'h0000_00FF;
  localparam logic [31:0] COUNT_FIELD    = 32'h0000_FFFF;
  localparam logic [31:0] EVENT_FIELD    = 32'h0000_0003;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  localparam int          ST_HALF        = 3;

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
  string       test_name;
  string       stage;
  bit          run_over;
  int unsigned watchdog_limit;
  int unsigned cycle;
  int unsigned lite_cycle;

  function automatic void fail(input string reason);
    if (!run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL: %s (test %s, cycle %0d, %s)", reason, test_name, cycle, stage);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    if (!run_over)
      $display("%s", text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks come from one process, so every lite_clk rising edge falls
  // in the same time step as a clk rising edge.
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         skew_ns;
  bit          clock_run;

  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    wait (clock_run);
    forever begin
      #(low_ns);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(high_ns);
      clk      = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  // Background processes act at skew after an edge and the test sequence at
  // twice the skew, so neither reads what the other writes in the same step.
  task automatic bg_step();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic step();
    @(posedge clk);
    #(2.0 * skew_ns);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  task automatic lite_step();
    step();
    while (!lite_clk) step();
  endtask

  task automatic lite_align();
    while (!lite_clk) step();
  endtask

  // ==========================================================================
  // Port samples
  // ==========================================================================
  // Nothing changes at a clk falling edge, so values taken there are the ones
  // the next rising edge sees. Sampling at the rising edge itself would race
  // with the design's own updates.
  logic         s_tri_tvalid, s_tri_tready, s_tri_tlast;
  logic         s_win_valid, s_win_ready;
  logic         s_pix_tvalid, s_pix_tready, s_pix_tlast;
  logic [63:0]  s_pix_tdata;
  logic         s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid, s_bready;
  logic         s_arvalid, s_arready, s_rvalid, s_rready;
  logic [1:0]   s_bresp, s_rresp;
  logic [31:0]  s_rdata;

  always @(negedge clk) begin
    s_tri_tvalid <= tri_tvalid;
    s_tri_tready <= tri_tready;
    s_tri_tlast  <= tri_tlast;
    s_win_valid  <= win_valid;
    s_win_ready  <= win_ready;
    s_pix_tvalid <= pix_tvalid;
    s_pix_tready <= pix_tready;
    s_pix_tlast  <= pix_tlast;
    s_pix_tdata  <= pix_tdata;
    s_awvalid    <= axil_awvalid;
    s_awready    <= axil_awready;
    s_wvalid     <= axil_wvalid;
    s_wready     <= axil_wready;
    s_bvalid     <= axil_bvalid;
    s_bready     <= axil_bready;
    s_bresp      <= axil_bresp;
    s_arvalid    <= axil_arvalid;
    s_arready    <= axil_arready;
    s_rvalid     <= axil_rvalid;
    s_rready     <= axil_rready;
    s_rresp      <= axil_rresp;
    s_rdata      <= axil_rdata;
  end

  // ==========================================================================
  // Test case files
  // ==========================================================================
  string        case_name;
  logic [31:0]  meta        [8];
  logic [131:0] beat_mem    [MAX_BEATS];
  logic [11:0]  s0_mem      [MAX_WINDOWS];
  logic [63:0]  image_mem   [MAX_WINDOWS * WORDS];
  int           case_windows;
  int           case_beats;
  logic [7:0]   case_filter;
  int           win_first   [MAX_WINDOWS];
  int           win_last    [MAX_WINDOWS];
  longint       win_steps   [MAX_WINDOWS];
  int           win_dealt   [MAX_WINDOWS];

  function automatic int count_lines(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    lines;
    int    window;
    dir       = {"tests/cases/", name, "/"};
    case_name = name;

    lines = count_lines({dir, "meta.hex"});
    if (lines != 8)
      fail($sformatf("%smeta.hex missing or not 8 lines (%0d)", dir, lines));
    $readmemh({dir, "meta.hex"}, meta);
    case_windows = int'(meta[0]);
    case_beats   = int'(meta[1]);
    case_filter  = meta[2][7:0];
    if (case_windows < 1 || case_windows > MAX_WINDOWS)
      fail($sformatf("case %s has %0d windows, the bench holds 1 to %0d", name, case_windows, MAX_WINDOWS));
    if (case_beats < 1 || case_beats >= EMPTY_BEAT)
      fail($sformatf("case %s has %0d beats, the bench holds at most %0d", name, case_beats, EMPTY_BEAT - 1));

    lines = count_lines({dir, "windows.hex"});
    if (lines != case_windows)
      fail($sformatf("%swindows.hex has %0d lines, meta says %0d windows", dir, lines, case_windows));
    lines = count_lines({dir, "beats.hex"});
    if (lines != case_beats)
      fail($sformatf("%sbeats.hex has %0d lines, meta says %0d beats", dir, lines, case_beats));
    lines = count_lines({dir, "image.hex"});
    if (lines != case_windows * WORDS)
      fail($sformatf("%simage.hex has %0d lines, expected %0d", dir, lines, case_windows * WORDS));

    $readmemh({dir, "windows.hex"}, s0_mem);
    $readmemh({dir, "beats.hex"}, beat_mem);
    $readmemh({dir, "image.hex"}, image_mem);

    // empty scene beat, tlast with no triangle
    beat_mem[EMPTY_BEAT] = {4'b0001, 1'b1, 127'd0};

    // split at tlast
    window = 0;
    win_first[0] = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (beat_mem[beat][128]) begin
        if (window >= case_windows)
          fail($sformatf("case %s has more tlast beats than windows", name));
        win_last[window] = beat;
        window++;
        if (window < MAX_WINDOWS)
          win_first[window] = beat + 1;
      end
    end
    if (window != case_windows || !beat_mem[case_beats - 1][128])
      fail($sformatf("case %s: %0d tlast beats for %0d windows", name, window, case_windows));

    // dealt triangles and pixel steps, held against meta
    for (int w = 0; w < case_windows; w++)
      window_load(w, win_dealt[w], win_steps[w]);
    if (longint'(meta[3]) != win_steps[0] || int'(meta[4]) != win_dealt[0])
      fail($sformatf("case %s window 0: meta gives %0d pixel steps and %0d triangles, the bench computes %0d and %0d",
                     name, meta[3], meta[4], win_steps[0], win_dealt[0]));
    note($sformatf("case %s: %0d windows, %0d beats, filter 0x%02h, window 0 has %0d triangles and %0d pixel steps",
                   name, case_windows, case_beats, case_filter, win_dealt[0], win_steps[0]));
  endtask

  // ==========================================================================
  // Cull and pixel steps
  // ==========================================================================
  int sine_table [129];

  function automatic void build_sine_table();
    for (int k = 0; k <= 128; k++)
      sine_table[k] = $rtoi($floor(16384.0 * $sin(3.141592653589793 * real'(k) / 256.0) + 0.5));
  endfunction

  function automatic longint sine_of(input int slice);
    int k;
    k = slice % 128;
    case ((slice / 128) % 4)
      0:       return  longint'(sine_table[k]);
      1:       return  longint'(sine_table[128 - k]);
      2:       return -longint'(sine_table[k]);
      default: return -longint'(sine_table[128 - k]);
    endcase
  endfunction

  function automatic longint cosine_of(input int slice);
    return sine_of((slice + 128) % 512);
  endfunction

  function automatic int floor_log2(input longint value);
    int result;
    result = 0;
    while ((value >> (result + 1)) != 0)
      result++;
    return result;
  endfunction

  // crossing of edge (i, j), pixel q and row w
  function automatic void crossing(input longint d_i, input longint d_j,
                                   input longint rho_i, input longint rho_j,
                                   input longint z_i, input longint z_j,
                                   output longint q, output longint w);
    longint big_d_i, big_d_j, num, den, den_n, recip, t, r_i, r_j, r, z;
    int     shift;
    big_d_i = d_i >>> 10;
    big_d_j = d_j >>> 10;
    num     = (big_d_i < 0) ? -big_d_i : big_d_i;
    den     = (big_d_i - big_d_j < 0) ? big_d_j - big_d_i : big_d_i - big_d_j;
    shift   = 16 - floor_log2(den);
    den_n   = den << shift;
    recip   = ((64'sd1 <<< 34) - 1) / den_n;
    t       = (num * recip) >> (18 - shift);
    if (t > 65535)
      t = 65535;
    r_i     = rho_i >>> 14;
    r_j     = rho_j >>> 14;
    r       = r_i + ((t * (r_j - r_i)) >>> 16);
    z       = z_i + ((t * (z_j - z_i)) >>> 16);
    q       = r >>> 4;
    w       = (z >>> 4) + 64;
  endfunction

  function automatic void triangle_load(input logic [127:0] data, input int s0,
                                        output bit dealt, output longint pixel_steps);
    longint x [3];
    longint y [3];
    longint z [3];
    longint d [3];
    longint rho [3];
    bit     negative [3];
    longint sine, cosine;
    longint q_a, w_a, q_b, w_b, dx, dy;
    int     found, i, j, slice;
    bit     cull_low, cull_high;

    dealt       = 1'b0;
    pixel_steps = 0;
    if (data[127])
      return;
    for (int v = 0; v < 3; v++) begin
      x[v] = longint'($signed(data[36*v +: 12]));
      y[v] = longint'($signed(data[36*v + 12 +: 12]));
      z[v] = longint'($signed(data[36*v + 24 +: 12]));
    end

    // wedge cull on planes 0 and 5
    cull_low  = 1'b1;
    cull_high = 1'b1;
    slice  = (s0 + 511) % 512;
    sine   = sine_of(slice);
    cosine = cosine_of(slice);
    for (int v = 0; v < 3; v++)
      if (cosine * y[v] - sine * x[v] >= 0)
        cull_low = 1'b0;
    slice  = (s0 + 4) % 512;
    sine   = sine_of(slice);
    cosine = cosine_of(slice);
    for (int v = 0; v < 3; v++)
      if (cosine * y[v] - sine * x[v] <= 0)
        cull_high = 1'b0;
    if (cull_low || cull_high)
      return;
    dealt = 1'b1;

    // one segment per crossed plane
    for (int p = 0; p < 6; p++) begin
      slice  = (s0 + 511 + p) % 512;
      sine   = sine_of(slice);
      cosine = cosine_of(slice);
      for (int v = 0; v < 3; v++) begin
        d[v]        = cosine * y[v] - sine * x[v];
        rho[v]      = cosine * x[v] + sine * y[v];
        negative[v] = d[v] < 0;
      end
      if (negative[0] == negative[1] && negative[1] == negative[2])
        continue;
      found = 0;
      for (int e = 0; e < 3; e++) begin
        i = e;
        j = (e + 1) % 3;
        if (negative[i] != negative[j]) begin
          if (found == 0)
            crossing(d[i], d[j], rho[i], rho[j], z[i], z[j], q_a, w_a);
          else
            crossing(d[i], d[j], rho[i], rho[j], z[i], z[j], q_b, w_b);
          found++;
        end
      end
      dx = (q_b > q_a) ? q_b - q_a : q_a - q_b;
      dy = (w_b > w_a) ? w_b - w_a : w_a - w_b;
      pixel_steps += ((dx > dy) ? dx : dy) + 1;
    end
  endfunction

  function automatic void window_load(input int window, output int dealt_count, output longint pixel_steps);
    bit     dealt;
    longint steps_one;
    dealt_count = 0;
    pixel_steps = 0;
    for (int beat = win_first[window]; beat <= win_last[window]; beat++) begin
      triangle_load(beat_mem[beat][127:0], int'(s0_mem[window][8:0]), dealt, steps_one);
      dealt_count += int'(dealt);
      pixel_steps += steps_one;
    end
  endfunction

  // ==========================================================================
  // Stream traffic and checks on the clk side
  // ==========================================================================
  // window plan, one entry per accepted window start
  int  plan_window [MAX_PLAN];
  int  plan_start  [MAX_PLAN];
  int  plan_first  [MAX_PLAN];
  int  plan_last   [MAX_PLAN];
  int  plan_count;
  int  plan_done;
  int  pix_word;
  int  pix_errors;
  int  pix_ready_pct;
  int  pix_last_phase;

  // window offer
  bit  offer_pending;
  int  offer_window;

  // triangle source jobs
  int  job_first [MAX_JOBS];
  int  job_last  [MAX_JOBS];
  int  job_head;
  int  job_tail;
  int  tri_beat;
  int  tri_gap_pct;
  int  tri_taken;
  int  tri_take_first;
  int  tri_take_last;

  // core-side monitor
  bit  core_mon_on;
  int  quiet_from;
  int  quiet_to;
  int  ready_block_until;
  bit  window_open;
  int  mon_started;
  int  mon_streamed;
  bit  pix_hold;
  logic [63:0] pix_hold_data;
  logic        pix_hold_last;

  initial begin : clk_side
    bit take;
    wait (clock_run);
    forever begin
      bg_step();

      // reset quiet window
      if (int'(cycle) >= quiet_from && int'(cycle) <= quiet_to) begin
        if (s_tri_tready)
          fail("tri_tready high while rst_n holds the core in reset");
        if (s_win_ready)
          fail("win_ready high while rst_n holds the core in reset");
        if (s_pix_tvalid)
          fail("pix_tvalid high while rst_n holds the core in reset");
      end
      if (int'(cycle) <= ready_block_until && s_win_ready)
        fail($sformatf("win_ready high %0d cycles after rst_n release, before the %0d-cycle buffer clear can end",
                       CLEAR_CYCLES - (ready_block_until - int'(cycle)), CLEAR_CYCLES));

      if (core_mon_on) begin
        // window start and triangle rules
        if (s_tri_tready && !window_open)
          fail("tri_tready high with no window open for triangles");
        if (s_win_ready && window_open)
          fail("win_ready high while a window still takes triangles");
        if (s_win_valid && s_win_ready) begin
          if (mon_started >= 2 && mon_streamed < mon_started - 1)
            fail($sformatf("window %0d started before window %0d had streamed", mon_started, mon_started - 2));
          mon_started++;
          window_open = 1'b1;
        end
        if (s_tri_tvalid && s_tri_tready && s_tri_tlast)
          window_open = 1'b0;

        // pixel stream rules
        if (pix_hold && (!s_pix_tvalid || s_pix_tdata != pix_hold_data || s_pix_tlast != pix_hold_last))
          fail("pix_tvalid, pix_tdata or pix_tlast changed before the beat was taken");
        pix_hold      = s_pix_tvalid && !s_pix_tready;
        pix_hold_data = s_pix_tdata;
        pix_hold_last = s_pix_tlast;
        if (s_pix_tvalid && s_pix_tready && s_pix_tlast)
          mon_streamed++;

        // accepted window start
        if (s_win_valid && s_win_ready) begin
          if (!offer_pending)
            fail("window start accepted with none offered");
          if (plan_count >= MAX_PLAN)
            fail("window plan full");
          plan_window[plan_count] = offer_window;
          plan_start[plan_count]  = int'(cycle);
          plan_first[plan_count]  = -1;
          plan_last[plan_count]   = -1;
          plan_count++;
          offer_pending = 1'b0;
          win_valid     = 1'b0;
        end

        // pixel sink and image compare
        if (s_pix_tvalid && s_pix_tready)
          take_pixel();
      end

      // triangle source
      take = s_tri_tvalid && s_tri_tready && job_head != job_tail;
      if (take) begin
        tri_taken++;
        if (tri_take_first < 0)
          tri_take_first = int'(cycle);
        tri_take_last = int'(cycle);
        if (tri_beat == job_last[job_head % MAX_JOBS]) begin
          job_head++;
          tri_beat = (job_head != job_tail) ? job_first[job_head % MAX_JOBS] : -1;
        end else begin
          tri_beat++;
        end
      end
      if (!tri_tvalid || take) begin
        if (job_head == job_tail || (tri_gap_pct > 0 && $urandom_range(99) < tri_gap_pct)) begin
          tri_tvalid = 1'b0;
        end else begin
          tri_tvalid = 1'b1;
          tri_tdata  = beat_mem[tri_beat][127:0];
          tri_tlast  = beat_mem[tri_beat][128];
        end
      end

      // pixel ready for the next edge
      if (!core_mon_on)
        pix_tready = 1'b1;
      else if (pix_last_phase >= 0 && pix_word == WORDS - 1 && plan_done < plan_count)
        pix_tready = ((lite_clk == 1'b0) == (pix_last_phase == 1));
      else if (pix_ready_pct >= 100)
        pix_tready = 1'b1;
      else
        pix_tready = ($urandom_range(99) < pix_ready_pct);

      if (cycle > watchdog_limit)
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    end
  end

  function automatic void take_pixel();
    int          window;
    logic [63:0] expected;
    if (plan_done >= plan_count)
      fail("pixel beat with no window started");
    window   = plan_window[plan_done];
    expected = (window == EMPTY_SCENE) ? 64'd0 : image_mem[window * WORDS + pix_word];
    if (pix_word == 0)
      plan_first[plan_done] = int'(cycle);
    if (s_pix_tdata != expected) begin
      pix_errors++;
      if (pix_errors <= 8)
        note($sformatf("  window %0d word %0d (z %0d, c %0d): pix_tdata %016h, expected %016h",
                       window, pix_word, pix_word / 32, pix_word % 32, s_pix_tdata, expected));
    end
    if (s_pix_tlast != (pix_word == WORDS - 1))
      fail($sformatf("pix_tlast %0d on word %0d of window %0d", s_pix_tlast, pix_word, window));
    if (pix_word == WORDS - 1) begin
      plan_last[plan_done] = int'(cycle);
      if (pix_errors != 0)
        fail($sformatf("window %0d of case %s: %0d of %0d words differ from the image", window, case_name,
                       pix_errors, WORDS));
      pix_word   = 0;
      pix_errors = 0;
      plan_done++;
    end else begin
      pix_word++;
    end
  endfunction

  // Post a window: its beats go to the triangle source and the start is
  // offered until the design takes it.
  task automatic offer(input int window);
    if (offer_pending)
      fail("bench offered a window start while one was pending");
    if (job_tail - job_head >= MAX_JOBS)
      fail("triangle job list full");
    if (window == EMPTY_SCENE) begin
      job_first[job_tail % MAX_JOBS] = EMPTY_BEAT;
      job_last[job_tail % MAX_JOBS]  = EMPTY_BEAT;
      win_slice                      = 9'd0;
    end else begin
      job_first[job_tail % MAX_JOBS] = win_first[window];
      job_last[job_tail % MAX_JOBS]  = win_last[window];
      win_slice                      = s0_mem[window][8:0];
    end
    if (job_head == job_tail)
      tri_beat = job_first[job_tail % MAX_JOBS];
    job_tail++;
    offer_window  = window;
    offer_pending = 1'b1;
    win_valid     = 1'b1;
  endtask

  task automatic wait_started(input int entry, input int limit);
    int waited;
    waited = 0;
    while (plan_count <= entry) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("window start not taken within %0d cycles", limit));
    end
  endtask

  task automatic wait_streamed(input int entry, input int limit);
    int waited;
    waited = 0;
    while (plan_done <= entry) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("window %0d not streamed within %0d cycles (%0d words so far)",
                       plan_window[entry], limit, pix_word));
    end
  endtask

  task automatic wait_first_beat(input int entry, input int limit);
    int waited;
    waited = 0;
    while (plan_count <= entry || plan_first[entry] < 0) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("no pixel beat of window %0d within %0d cycles", plan_window[entry], limit));
    end
  endtask

  task automatic wait_taken(input int count, input int limit);
    int waited;
    waited = 0;
    while (tri_taken < count) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("only %0d of %0d triangle beats taken within %0d cycles", tri_taken, count, limit));
    end
  endtask

  task automatic wait_win_ready(input int limit);
    int waited;
    waited = 0;
    while (!s_win_ready) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("win_ready still low after %0d cycles", limit));
    end
  endtask

  // Drop traffic that a core reset abandons.
  task automatic abandon_core();
    tri_tvalid    = 1'b0;
    job_head      = job_tail;
    tri_beat      = -1;
    offer_pending = 1'b0;
    win_valid     = 1'b0;
    plan_count    = plan_done;
    pix_word      = 0;
    pix_errors    = 0;
    window_open   = 1'b0;
    mon_started   = 0;
    mon_streamed  = 0;
    pix_hold      = 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite side
  // ==========================================================================
  bit  lite_mon_on;
  int  lite_mon_resume;
  int  lite_quiet_from;
  int  lite_quiet_to;
  int  writes_open;
  int  reads_open;
  bit  b_hold;
  bit  r_hold;
  logic [1:0]  b_hold_resp;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;

  initial begin : lite_side
    bit aw_take, w_take, ar_take, b_take, r_take;
    int reset_edge;
    wait (clock_run);
    forever begin
      @(posedge lite_clk);
      #(skew_ns);

      if (int'(lite_cycle) >= lite_quiet_from && int'(lite_cycle) <= lite_quiet_to) begin
        reset_edge = int'(lite_cycle) - lite_quiet_from + SYNC_STAGES;
        if (s_awready || s_wready || s_arready)
          fail($sformatf("AXI4-Lite ready high after lite_clk edge %0d of the lite reset", reset_edge));
        if (s_bvalid || s_rvalid)
          fail($sformatf("AXI4-Lite response valid after lite_clk edge %0d of the lite reset", reset_edge));
      end

      if (!lite_mon_on && lite_mon_resume > 0 && int'(lite_cycle) >= lite_mon_resume) begin
        writes_open     = 0;
        reads_open      = 0;
        b_hold          = 1'b0;
        r_hold          = 1'b0;
        lite_mon_on     = 1'b1;
        lite_mon_resume = 0;
      end

      if (lite_mon_on) begin
        aw_take = s_awvalid && s_awready;
        w_take  = s_wvalid && s_wready;
        ar_take = s_arvalid && s_arready;
        b_take  = s_bvalid && s_bready;
        r_take  = s_rvalid && s_rready;
        if (aw_take != w_take)
          fail("AXI4-Lite AW and W accepted in different cycles");
        if ((aw_take || ar_take) && writes_open + reads_open != 0)
          fail("AXI4-Lite request accepted while a response is pending");
        if (aw_take && ar_take)
          fail("AXI4-Lite read accepted in the same cycle as a write");
        if (s_bvalid && writes_open == 0)
          fail("AXI4-Lite bvalid with no write accepted");
        if (s_rvalid && reads_open == 0)
          fail("AXI4-Lite rvalid with no read accepted");
        if (b_hold && (!s_bvalid || s_bresp != b_hold_resp))
          fail("AXI4-Lite bvalid or bresp changed before the response was taken");
        if (r_hold && (!s_rvalid || s_rresp != r_hold_resp || s_rdata != r_hold_data))
          fail("AXI4-Lite rvalid, rresp or rdata changed before the response was taken");
        b_hold      = s_bvalid && !s_bready;
        b_hold_resp = s_bresp;
        r_hold      = s_rvalid && !s_rready;
        r_hold_resp = s_rresp;
        r_hold_data = s_rdata;
        writes_open += int'(aw_take) - int'(b_take);
        reads_open  += int'(ar_take) - int'(r_take);
      end
    end
  end

  // A transfer can be cut short at abort_at (a clk cycle) to put a reset
  // edge into it; the bus is then left as it was.
  int  abort_at;
  bit  lite_aborted;
  bit  lite_write_taken;

  task automatic lite_access(input bit do_write, input bit do_read,
                             input logic [11:0] write_addr, input logic [31:0] write_data,
                             input logic [3:0] write_strb, input logic [11:0] read_addr,
                             input int resp_delay,
                             output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp);
    bit pend_aw, pend_w, pend_ar, pend_b, pend_r;
    int b_wait, r_wait, waited;
    lite_aborted     = 1'b0;
    lite_write_taken = 1'b0;
    axil_awvalid = do_write;
    axil_awaddr  = write_addr;
    axil_wvalid  = do_write;
    axil_wdata   = write_data;
    axil_wstrb   = write_strb;
    axil_arvalid = do_read;
    axil_araddr  = read_addr;
    axil_bready  = (resp_delay == 0);
    axil_rready  = (resp_delay == 0);
    pend_aw = do_write;
    pend_w  = do_write;
    pend_b  = do_write;
    pend_ar = do_read;
    pend_r  = do_read;
    b_wait  = 0;
    r_wait  = 0;
    waited  = 0;
    bresp   = 2'bxx;
    rresp   = 2'bxx;
    rdata   = 32'hxxxx_xxxx;
    while (pend_b || pend_r) begin
      step();
      if (abort_at > 0 && int'(cycle) >= abort_at) begin
        abort_at     = 0;
        lite_aborted = 1'b1;
        return;
      end
      if (!lite_clk)
        continue;
      waited++;
      if (waited > 64)
        fail($sformatf("AXI4-Lite transfer (write 0x%03h %0d, read 0x%03h %0d) unfinished after 64 lite_clk cycles",
                       write_addr, do_write, read_addr, do_read));
      if (pend_aw && s_awvalid && s_awready) begin
        pend_aw      = 1'b0;
        axil_awvalid = 1'b0;
      end
      if (pend_w && s_wvalid && s_wready) begin
        pend_w      = 1'b0;
        axil_wvalid = 1'b0;
      end
      lite_write_taken = do_write && !pend_aw && !pend_w;
      if (pend_ar && s_arvalid && s_arready) begin
        pend_ar      = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (pend_b && s_bvalid && s_bready) begin
        pend_b      = 1'b0;
        bresp       = s_bresp;
        axil_bready = 1'b0;
      end else if (pend_b && s_bvalid) begin
        b_wait++;
        if (b_wait >= resp_delay)
          axil_bready = 1'b1;
      end
      if (pend_r && s_rvalid && s_rready) begin
        pend_r      = 1'b0;
        rresp       = s_rresp;
        rdata       = s_rdata;
        axil_rready = 1'b0;
      end else if (pend_r && s_rvalid) begin
        r_wait++;
        if (r_wait >= resp_delay)
          axil_rready = 1'b1;
      end
    end
  endtask

  task automatic lite_idle();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    lite_access(1'b0, 1'b1, 12'h000, 32'h0, 4'h0, addr, 0, bresp, data, resp);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    logic [31:0] rdata;
    logic [1:0]  rresp;
    lite_access(1'b1, 1'b0, addr, data, strb, 12'h000, 0, resp, rdata, rresp);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] field,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    reg_read(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %s (0x%03h) answered rresp %b", what, addr, resp));
    if ((data & field) != (value & field))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h in bits 0x%08h",
                     what, addr, data & field, value & field, field));
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input string what);
    logic [1:0] resp;
    reg_write(addr, data, strb, resp);
    if (resp != OKAY)
      fail($sformatf("write of %s (0x%03h) answered bresp %b", what, addr, resp));
  endtask

  task automatic reg_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of 0x%03h answered rresp %b", addr, resp));
  endtask

  // STATUS crosses into lite_clk through registers, so it is read a few
  // cycles after the state it should show has begun.
  task automatic status_expect(input logic [4:0] field, input logic [4:0] value, input string when);
    logic [31:0] data;
    steps(8);
    reg_value(REG_STATUS, data);
    if ((data[4:0] & field) != (value & field))
      fail($sformatf("STATUS %05b %s, expected %05b in bits %05b", data[4:0], when, value & field, field));
  endtask

  task automatic counts_expect(input int windows_done, input int streams_done, input logic [1:0] events);
    reg_expect(REG_WINDOWS, COUNT_FIELD, windows_done, "WINDOWS");
    reg_expect(REG_STREAMS, COUNT_FIELD, streams_done, "STREAMS");
    reg_expect(REG_EVENTS, EVENT_FIELD, {30'd0, events}, "EVENTS");
  endtask

  // A write of 0 to EVENTS, which changes nothing, offered with a read, so
  // every request channel is driven while the registers are still in reset.
  task automatic first_access(input logic [11:0] addr, input logic [31:0] field,
                              input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    lite_access(1'b1, 1'b1, REG_EVENTS, 32'h0, 4'hF, addr, 0, bresp, data, rresp);
    if (bresp != OKAY || rresp != OKAY)
      fail($sformatf("first access after reset: bresp %b rresp %b", bresp, rresp));
    if ((data & field) != (value & field))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h in bits 0x%08h", what, data & field, value & field, field));
  endtask

  task automatic reset_values_expect();
    reg_expect(REG_ID,         32'hFFFF_FFFF, ID_VALUE,     "ID");
    reg_expect(REG_FILTER,     BYTE_FIELD,    FILTER_RESET, "FILTER");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD,    AGE_RESET,    "STREAM_AGE");
    counts_expect(0, 0, 2'b00);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int core_release;

  // Asserts the chosen resets together at the present clk cycle and releases
  // each after its own count of its own clock's edges.
  task automatic apply_reset(input bit core, input bit lite, input int core_cycles, input int lite_cycles);
    int core_edges;
    int lite_edges;
    bit core_low;
    bit lite_low;
    core_edges = 0;
    lite_edges = 0;
    core_low   = core;
    lite_low   = lite;
    if (core) begin
      rst_n       = 1'b0;
      core_mon_on = 1'b0;
      abandon_core();
      quiet_from  = int'(cycle) + 6;
      quiet_to    = int'(cycle) + core_cycles;
    end
    // The synchronized lite reset falls at the second lite_clk edge, so the
    // ports are held quiet from the cycle after it, even with a response
    // still pending.
    if (lite) begin
      lite_rst_n      = 1'b0;
      lite_mon_on     = 1'b0;
      lite_quiet_from = int'(lite_cycle) + SYNC_STAGES + 1;
      lite_quiet_to   = int'(lite_cycle) + lite_cycles + 2;
      lite_idle();
    end
    while (core_low || lite_low) begin
      step();
      if (core_low) begin
        core_edges++;
        if (core_edges == core_cycles) begin
          rst_n             = 1'b1;
          core_low          = 1'b0;
          ready_block_until = int'(cycle) + CLEAR_CYCLES;
          core_release      = int'(cycle);
          core_mon_on       = 1'b1;
        end
      end
      if (lite_low && lite_clk) begin
        lite_edges++;
        if (lite_edges == lite_cycles) begin
          lite_rst_n      = 1'b1;
          lite_low        = 1'b0;
          lite_mon_resume = int'(lite_cycle) + 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Window sequences
  // ==========================================================================
  // Offers windows of the loaded case back to back, each start as soon as
  // the previous one is taken, and waits for every image.
  task automatic render_back_to_back(input int first, input int count, input int limit);
    int base;
    base = plan_count;
    for (int w = first; w < first + count; w++) begin
      offer(w);
      wait_started(base + w - first, limit);
    end
    wait_streamed(base + count - 1, limit);
  endtask

  task automatic render_one(input int window, input int limit, output int entry);
    entry = plan_count;
    offer(window);
    wait_started(entry, limit);
    wait_streamed(entry, limit);
  endtask

  task automatic final_counts(input int windows_done, input int last_window);
    steps(16);
    counts_expect(windows_done, windows_done, 2'b11);
    reg_expect(REG_TRIANGLES, COUNT_FIELD, win_dealt[last_window], "TRIANGLES");
  endtask

  task automatic setup_filter();
    wait_win_ready(2 * CLEAR_CYCLES);
    reg_set(REG_FILTER, {24'd0, case_filter}, 4'hF, "FILTER");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload(input string name = "workload");
    int entry;
    int window_cycles;
    int accept_cycles;
    watchdog_limit = 120000;
    load_case(name);
    setup_filter();
    stage = $sformatf("%s window", name);
    tri_taken      = 0;
    tri_take_first = -1;
    render_one(0, 100000, entry);
    window_cycles = plan_first[entry] - plan_start[entry];
    if (name == "workload") begin
      note($sformatf("FIGURE window_cycles %0d", window_cycles));
      note($sformatf("FIGURE pixel_steps %0d", meta[3]));
    end else begin
      note($sformatf("FIGURE %s_window_cycles %0d", name, window_cycles));
    end

    // triangle acceptance over the sustained scene
    accept_cycles = tri_take_last - tri_take_first + 1;
    note($sformatf("FIGURE tri_accept_cycles %0d", accept_cycles));
    note($sformatf("triangle stream: %0d beats taken in %0d cycles from the first to the last, %.4f a cycle, last beat %0d cycles after the window start",
                   tri_taken, accept_cycles, real'(tri_taken) / real'(accept_cycles), tri_take_last - plan_start[entry]));
    if (window_cycles > 60000)
      fail($sformatf("window_cycles %0d above the limit of 60000", window_cycles));
    final_counts(1, 0);
  endtask

  // FILTER written at the lite_clk edge after the window-start handshake.
  // The request is presented ahead of lite_clk edge E, so that it is taken
  // at E+4, and the start is offered for edge E+3, which is a clk edge alone.
  task automatic run_filter_edge();
    int          entry;
    int          start_edge;
    logic [31:0] data;
    watchdog_limit = int'(cycle) + 20000;
    load_case("filter_edge");
    setup_filter();
    stage = "FILTER write after the window start";
    steps(4);
    lite_align();
    start_edge   = int'(cycle) + 3;
    axil_awaddr  = REG_FILTER;
    axil_wdata   = 32'h0000_00FF;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    steps(2);
    entry = plan_count;
    offer(0);
    step();
    if (plan_count != entry + 1 || plan_start[entry] != start_edge || lite_clk)
      fail($sformatf("window start not taken at clk edge %0d alone", start_edge));
    step();
    if (!(lite_clk && s_awvalid && s_awready && s_wvalid && s_wready))
      fail($sformatf("FILTER write not taken at the lite_clk edge %0d after the window start", start_edge + 1));
    note($sformatf("window start at clk edge %0d, FILTER write of 0xFF taken at edge %0d", start_edge, cycle));
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    while (!(lite_clk && s_bvalid)) begin
      step();
      if (int'(cycle) > start_edge + 64)
        fail("no write response");
    end
    if (s_bresp != OKAY)
      fail($sformatf("FILTER write answered bresp %b", s_bresp));
    axil_bready = 1'b0;
    wait_streamed(entry, 20000);
    reg_expect(REG_FILTER, BYTE_FIELD, 32'h0000_00FF, "FILTER");
  endtask

  // The supported load with the four lanes in step: window 0 deals one
  // triangle 4,096 times, window 1 four copies 16 rows apart in turn. The
  // windows run one after another, so each closes on its own render.
  // Every window runs to its first pixel beat before the limit is judged,
  // so that a miss prints the cycles of each window
  task automatic run_lockstep(input string name);
    int    entry;
    int    window_cycles;
    string missed;
    string names[3];
    if (name == "lockstep") begin
      names          = '{"lockstep", "lockstep_rows", ""};
      watchdog_limit = 250000;
    end else begin
      names          = '{"shape_load", "shape_mask", "shape_words"};
      watchdog_limit = 450000;
    end
    load_case(name);
    setup_filter();
    missed = "";
    for (int w = 0; w < case_windows; w++) begin
      stage = $sformatf("%s window", names[w]);
      render_one(w, 150000, entry);
      window_cycles = plan_first[entry] - plan_start[entry];
      note($sformatf("FIGURE %s_window_cycles %0d", names[w], window_cycles));
      if (window_cycles > 60000)
        missed = {missed, $sformatf(" %s %0d", names[w], window_cycles)};
    end
    if (missed != "")
      fail($sformatf("window_cycles above the limit of 60000:%s", missed));
    final_counts(case_windows, case_windows - 1);
  endtask

  task automatic run_render(input string name, input int gap_pct, input int ready_pct, input int limit,
                            input bit timeline = 1'b0);
    int base;
    watchdog_limit = limit;
    load_case(name);
    setup_filter();
    tri_gap_pct   = gap_pct;
    pix_ready_pct = ready_pct;
    stage = $sformatf("%s windows", name);
    base  = plan_count;
    render_back_to_back(0, case_windows, limit);
    pix_ready_pct = 100;
    if (timeline)
      stream_timeline(base, case_windows);
    final_counts(case_windows, case_windows - 1);
  endtask

  // Start, first and last pixel beat of each window, and the cycles of its
  // stream that follow the start of the next window
  task automatic stream_timeline(input int base, input int count);
    int entry;
    int overlap;
    for (int w = 0; w < count; w++) begin
      entry = base + w;
      note($sformatf("stream window %0d: start %0d, first beat %0d, last beat %0d, window_cycles %0d, stream %0d cycles",
                     w, plan_start[entry], plan_first[entry], plan_last[entry],
                     plan_first[entry] - plan_start[entry], plan_last[entry] - plan_first[entry] + 1));
      if (w + 1 < count) begin
        overlap = plan_last[entry] - plan_start[entry + 1] + 1;
        note($sformatf("stream window %0d: %0d cycles of the stream after window %0d started",
                       w, (overlap > 0) ? overlap : 0, w + 1));
      end
    end
    note($sformatf("FIGURE stream_cycles %0d", plan_last[base] - plan_first[base] + 1));
    if (count >= 3)
      note($sformatf("FIGURE stream_overlap_cycles %0d", plan_last[base + 1] - plan_start[base + 2] + 1));
  endtask

  // Windows run one after another here, so the first pixel beat of a window
  // waits for its own render and not for the previous window's stream.
  task automatic run_spread();
    int    entry;
    int    window_cycles;
    real   bound;
    real   rate;
    watchdog_limit = 60000;
    load_case("spread");
    setup_filter();
    for (int w = 0; w < case_windows; w++) begin
      stage = $sformatf("spread window %0d", w);
      render_one(w, 20000, entry);
      window_cycles = plan_first[entry] - plan_start[entry];
      bound = 1.3 * real'(win_steps[w]) / 4.0 + 2000.0;
      rate  = real'(win_steps[w]) / 4.0 / real'(window_cycles);
      note($sformatf("spread window %0d: %0d pixel steps, window_cycles %0d, %.3f steps per lane per cycle, bound %0d",
                     w, win_steps[w], window_cycles, rate, $rtoi(bound)));
      if (real'(window_cycles) > bound)
        fail($sformatf("spread window %0d took %0d cycles, above 1.3 x steps / 4 + 2000 = %0d",
                       w, window_cycles, $rtoi(bound)));
    end
    final_counts(case_windows, case_windows - 1);
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic        half;
    logic [11:0] addr;
    logic [11:0] unmapped [4];
    int          entry;
    int          first_phase [2];
    watchdog_limit = 60000;
    unmapped = '{12'h020, 12'hFFC, 12'h404, 12'h81C};
    load_case("small");

    // reset values, read while the buffer clear runs
    stage = "registers after reset";
    status_expect(5'b10111, 5'b00001, "during the post-reset clear");
    reset_values_expect();
    wait_win_ready(2 * CLEAR_CYCLES);
    steps(4);
    status_expect(5'b10111, 5'b10000, "when idle");
    reg_value(REG_STATUS, data);
    half = data[ST_HALF];

    // byte strobes
    stage = "byte strobes";
    reg_set(REG_FILTER, 32'hFFFF_FF12, 4'b1110, "FILTER");
    reg_expect(REG_FILTER, BYTE_FIELD, FILTER_RESET, "FILTER after a write without byte 0");
    reg_set(REG_FILTER, 32'h0000_0077, 4'b0001, "FILTER");
    reg_expect(REG_FILTER, BYTE_FIELD, 32'h77, "FILTER after a byte-0 write");
    reg_set(REG_FILTER, 32'h0000_00AA, 4'b0000, "FILTER");
    reg_expect(REG_FILTER, BYTE_FIELD, 32'h77, "FILTER after a write with no strobe");
    reg_set(REG_STREAM_AGE, 32'h1234_5609, 4'b1111, "STREAM_AGE");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD, 32'h09, "STREAM_AGE after a full write");
    reg_set(REG_STREAM_AGE, 32'h0000_1100, 4'b0010, "STREAM_AGE");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD, 32'h09, "STREAM_AGE after a byte-1 write");
    reg_write(REG_ID, 32'h0, 4'hF, bresp);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // unmapped addresses
    stage = "unmapped addresses";
    for (int i = 0; i < 4; i++) begin
      addr = unmapped[i];
      reg_read(addr, data, rresp);
      if (rresp != SLVERR || data != 32'd0)
        fail($sformatf("read of unmapped 0x%03h gave rresp %b data 0x%08h, expected SLVERR and 0", addr, rresp, data));
      reg_write(addr, 32'h0000_005A, 4'hF, bresp);
      if (bresp != SLVERR)
        fail($sformatf("write to unmapped 0x%03h gave bresp %b, expected SLVERR", addr, bresp));
    end
    reg_expect(REG_FILTER, BYTE_FIELD, 32'h77, "FILTER after unmapped writes");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD, 32'h09, "STREAM_AGE after unmapped writes");

    // write and read offered together
    stage = "write and read in one cycle";
    lite_access(1'b1, 1'b1, REG_FILTER, 32'h0000_005C, 4'hF, REG_FILTER, 0, bresp, data, rresp);
    if (bresp != OKAY || rresp != OKAY || data[7:0] != 8'h5C)
      fail($sformatf("FILTER write and read in one cycle: bresp %b rresp %b read 0x%02h, expected 0x5c",
                     bresp, rresp, data[7:0]));
    lite_access(1'b1, 1'b1, REG_STREAM_AGE, 32'h0000_0008, 4'hF, REG_STREAM_AGE, 0, bresp, data, rresp);
    if (bresp != OKAY || rresp != OKAY || data[7:0] != 8'h08)
      fail($sformatf("STREAM_AGE write and read in one cycle: bresp %b rresp %b read 0x%02h, expected 0x08",
                     bresp, rresp, data[7:0]));

    // one window, registers watched through it
    stage = "small window";
    reg_set(REG_FILTER, {24'd0, case_filter}, 4'hF, "FILTER");
    pix_ready_pct = 50;
    entry = plan_count;
    offer(0);
    wait_started(entry, 2000);
    status_expect(5'b10111, 5'b00010, "while rendering");
    wait_first_beat(entry, 30000);
    status_expect(5'b00111, 5'b00100, "while streaming");
    reg_value(REG_STATUS, data);
    if (data[ST_HALF] == half)
      fail("STATUS render half did not change when the window went to the streamer");
    half = data[ST_HALF];
    counts_expect(1, 0, 2'b01);
    reg_expect(REG_TRIANGLES, COUNT_FIELD, win_dealt[0], "TRIANGLES");
    if (plan_done > entry)
      fail("stream ended before the mid-stream register checks");
    wait_streamed(entry, 30000);
    steps(8);
    counts_expect(1, 1, 2'b11);
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h3, "EVENTS read again");
    status_expect(5'b10111, 5'b10000, "when idle after the window");

    // sticky events, write 1 to clear
    stage = "event clear";
    reg_set(REG_EVENTS, 32'h0000_0000, 4'hF, "EVENTS");
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h3, "EVENTS after writing 0");
    reg_set(REG_EVENTS, 32'h0000_0001, 4'hF, "EVENTS");
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h2, "EVENTS after clearing bit 0");
    reg_set(REG_EVENTS, 32'h0000_0002, 4'hF, "EVENTS");
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h0, "EVENTS after clearing bit 1");

    // Two empty scenes whose starts, and so their done events, fall one clk
    // cycle apart against lite_clk. The last pixel beat is placed the same way.
    pix_ready_pct = 100;
    for (int phase = 0; phase < 2; phase++) begin
      stage = $sformatf("empty window on lite_clk phase %0d", phase);
      wait_win_ready(2000);
      while ((lite_clk == 1'b0) != (phase == 1))
        step();
      pix_last_phase = phase;
      entry = plan_count;
      offer(EMPTY_SCENE);
      wait_started(entry, 100);
      if (lite_edge_at(plan_start[entry]) != phase)
        fail("bench placed the empty window start on the wrong lite_clk phase");
      wait_streamed(entry, 20000);
      first_phase[phase] = lite_edge_at(plan_first[entry]);
      note($sformatf("empty window on lite_clk phase %0d: window_cycles %0d, stream %0d cycles", phase,
                     plan_first[entry] - plan_start[entry], plan_last[entry] - plan_first[entry] + 1));
      if (phase == 0)
        note($sformatf("FIGURE empty_window_cycles %0d", plan_first[entry] - plan_start[entry]));
      if (lite_edge_at(plan_last[entry]) != phase)
        fail("bench placed the last pixel beat on the wrong lite_clk phase");
      steps(8);
      counts_expect(2 + phase, 2 + phase, 2'b11);
      reg_value(REG_STATUS, data);
      if (data[ST_HALF] == half)
        fail("STATUS render half did not change after an empty window");
      half = data[ST_HALF];
      reg_set(REG_EVENTS, 32'h0000_0003, 4'hF, "EVENTS");
      reg_expect(REG_EVENTS, EVENT_FIELD, 32'h0, "EVENTS after clearing both bits");
    end
    pix_last_phase = -1;
    if (first_phase[0] == first_phase[1])
      fail("both empty windows began streaming on the same lite_clk phase");
    note("window start, first pixel beat and last pixel beat fell on both lite_clk phases");
    run_filter_edge();
  endtask

  // lite_clk rises on odd clk edges
  function automatic int lite_edge_at(input int edge_number);
    return edge_number % 2;
  endfunction

  task automatic run_reset_core();
    int entry;
    int restart;
    int ready_cycle;
    watchdog_limit = 60000;
    load_case("small");
    setup_filter();
    reg_set(REG_STREAM_AGE, 32'h0000_0013, 4'hF, "STREAM_AGE");

    // first window renders, second starts while the first streams
    stage = "windows before the core reset";
    pix_ready_pct = 50;
    entry = plan_count;
    offer(0);
    wait_started(entry, 2000);
    offer(0);
    wait_started(entry + 1, 20000);
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h1, "EVENTS after the first window");
    reg_set(REG_EVENTS, 32'h0000_0001, 4'hF, "EVENTS");
    reg_expect(REG_EVENTS, EVENT_FIELD, 32'h0, "EVENTS after clearing");
    reg_expect(REG_WINDOWS, COUNT_FIELD, 32'd1, "WINDOWS");
    wait_taken(win_last[0] - win_first[0] + 1 + (win_last[0] - win_first[0] + 1) / 2, 20000);
    if (plan_done != entry || pix_word == 0)
      fail("bench could not reach the core reset with the first window in mid-stream");
    note($sformatf("core reset at word %0d of the first window's stream, %0d beats of the second window taken",
                   pix_word, tri_taken - (win_last[0] - win_first[0] + 1)));

    // reset alone, then a window start and a register read in the first cycle
    stage = "core reset";
    apply_reset(1'b1, 1'b0, CORE_RESET_MIN, 0);
    restart = plan_count;
    offer(0);
    reg_expect(REG_FILTER, BYTE_FIELD, {24'd0, case_filter}, "FILTER after the core reset");
    status_expect(5'b10111, 5'b00001, "during the clear after the core reset");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD, 32'h13, "STREAM_AGE after the core reset");
    counts_expect(1, 0, 2'b00);

    stage = "window after the core reset";
    wait_started(restart, 2000);
    ready_cycle = plan_start[restart] - core_release;
    note($sformatf("window start taken %0d cycles after rst_n release", ready_cycle));
    wait_streamed(restart, 30000);
    pix_ready_pct = 100;
    steps(16);
    counts_expect(2, 1, 2'b11);
    reg_expect(REG_TRIANGLES, COUNT_FIELD, win_dealt[0], "TRIANGLES");
  endtask

  task automatic run_reset_lite();
    int          entry;
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    watchdog_limit = 40000;
    load_case("small");
    setup_filter();
    reg_set(REG_STREAM_AGE, 32'h0000_0011, 4'hF, "STREAM_AGE");

    stage = "window before the lite reset";
    tri_gap_pct = 50;
    entry = plan_count;
    offer(0);
    wait_started(entry, 2000);
    wait_taken(32, 2000);

    // write whose response is held back when the reset comes
    stage = "lite reset";
    abort_at = int'(cycle) + 8;
    lite_access(1'b1, 1'b0, REG_FILTER, {24'd0, ~case_filter}, 4'hF, 12'h000, 1000, bresp, data, rresp);
    if (!lite_aborted)
      fail("write finished before the lite reset");
    if (!lite_write_taken || !s_bvalid)
      fail("FILTER write not taken or its response not pending when the lite reset came");
    note("lite reset with a FILTER write taken and its response pending");
    apply_reset(1'b0, 1'b1, 0, LITE_RESET_MIN);

    // first lite_clk cycle after the reset
    first_access(REG_FILTER, BYTE_FIELD, FILTER_RESET, "FILTER in the first cycle after the lite reset");
    reg_expect(REG_STREAM_AGE, BYTE_FIELD, AGE_RESET, "STREAM_AGE after the lite reset");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the lite reset");
    counts_expect(0, 0, 2'b00);
    if (plan_first[entry] >= 0)
      fail("window finished before the register checks after the lite reset");

    stage = "window after the lite reset";
    wait_streamed(entry, 30000);
    tri_gap_pct = 0;
    steps(16);
    counts_expect(1, 1, 2'b11);
    reg_expect(REG_TRIANGLES, COUNT_FIELD, win_dealt[0], "TRIANGLES");
    reg_expect(REG_FILTER, BYTE_FIELD, FILTER_RESET, "FILTER at the end");
  endtask

  // Random traffic, then both resets at minimum length with the assertion
  // moved through a lite_clk period and through the cycles of a transfer.
  task automatic run_reset_both();
    int          entry;
    int          traffic;
    int          offset;
    int          check_window;
    bit          use_read;
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    watchdog_limit = 200000;
    load_case("sweep");
    setup_filter();
    for (int rep = 0; rep < 14; rep++) begin
      use_read     = rep >= 8;
      offset       = use_read ? rep - 7 : rep + 1;
      check_window = rep % case_windows;

      // random start state
      stage = $sformatf("random traffic %0d", rep);
      traffic       = $urandom_range(2500, 50);
      tri_gap_pct   = $urandom_range(60);
      pix_ready_pct = $urandom_range(100, 20);
      offer($urandom_range(case_windows - 1));
      for (int t = 0; t < traffic; t += 8) begin
        if ($urandom_range(1) == 1)
          reg_set(REG_STREAM_AGE, $urandom, 4'hF, "STREAM_AGE");
        else
          reg_value({7'd0, 3'($urandom_range(7)), 2'b00}, data);
        steps($urandom_range(6));
      end

      // both resets during one transfer
      stage = $sformatf("both resets, %s, reset %0d clk cycles into it", use_read ? "read" : "write", offset);
      lite_align();
      abort_at = int'(cycle) + offset;
      lite_access(!use_read, use_read, REG_FILTER, 32'h0000_0033, 4'hF, REG_EVENTS, 3, bresp, data, rresp);
      if (!lite_aborted)
        fail("transfer finished before the reset edge");
      tri_gap_pct   = 0;
      pix_ready_pct = 100;
      apply_reset(1'b1, 1'b1, CORE_RESET_MIN, LITE_RESET_MIN);

      // reset values, first access in the first cycle after the lite reset
      stage = $sformatf("after both resets %0d", rep);
      first_access(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after the resets");
      status_expect(5'b10111, 5'b00001, "during the clear after both resets");
      reset_values_expect();
      setup_filter();
      render_one(check_window, 20000, entry);
      steps(16);
      counts_expect(1, 1, 2'b11);
      reg_expect(REG_TRIANGLES, COUNT_FIELD, win_dealt[check_window], "TRIANGLES");
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    int seed;
    string case_override;

    rst_n          = 1'b0;
    lite_rst_n     = 1'b0;
    tri_tvalid     = 1'b0;
    tri_tdata      = '0;
    tri_tlast      = 1'b0;
    win_valid      = 1'b0;
    win_slice      = '0;
    pix_tready     = 1'b1;
    axil_awaddr    = '0;
    axil_wdata     = '0;
    axil_wstrb     = '0;
    axil_araddr    = '0;
    lite_idle();
    scan_en        = 1'b0;
    scan_in        = '0;

    {s_tri_tvalid, s_tri_tready, s_tri_tlast, s_win_valid, s_win_ready} = '0;
    {s_pix_tvalid, s_pix_tready, s_pix_tlast, s_pix_tdata}               = '0;
    {s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid, s_bready}       = '0;
    {s_arvalid, s_arready, s_rvalid, s_rready, s_bresp, s_rresp}         = '0;
    s_rdata           = '0;
    run_over          = 1'b0;
    stage             = "reset";
    cycle             = 0;
    lite_cycle        = 0;
    watchdog_limit    = 100000;
    plan_count        = 0;
    plan_done         = 0;
    pix_word          = 0;
    pix_errors        = 0;
    pix_ready_pct     = 100;
    pix_last_phase    = -1;
    offer_pending     = 1'b0;
    offer_window      = 0;
    job_head          = 0;
    job_tail          = 0;
    tri_beat          = -1;
    tri_gap_pct       = 0;
    tri_taken         = 0;
    tri_take_first    = -1;
    tri_take_last     = -1;
    core_mon_on       = 1'b0;
    quiet_from        = 32'h7FFF_FFFF;
    quiet_to          = 0;
    ready_block_until = -1;
    window_open       = 1'b0;
    mon_started       = 0;
    mon_streamed      = 0;
    pix_hold          = 1'b0;
    lite_mon_on       = 1'b0;
    lite_mon_resume   = 0;
    lite_quiet_from   = 32'h7FFF_FFFF;
    lite_quiet_to     = 0;
    writes_open       = 0;
    reads_open        = 0;
    b_hold            = 1'b0;
    r_hold            = 1'b0;
    abort_at          = 0;
    lite_aborted      = 1'b0;
    core_release      = 0;
    case_name         = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=<name> given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns=<real> given");
    if (period_ns < 1.0 || period_ns > 1000.0)
      fail($sformatf("+period_ns=%f out of range", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";

    high_ns   = period_ns / 2.0;
    low_ns    = period_ns - high_ns;
    skew_ns   = period_ns / 10.0;
    build_sine_table();
    clock_run = 1'b1;

    // both resets at minimum length
    apply_reset(1'b1, 1'b1, CORE_RESET_MIN, LITE_RESET_MIN);
    stage = "after reset";

    if (test_name == "workload")
      run_workload();
    else if (test_name == "lockstep" || test_name == "lockstep_shapes")
      run_lockstep(test_name);
    else if (test_name == "random55")
      run_workload("random55");
    else if (test_name == "backpressure")
      run_render((case_override != "") ? case_override : "small", 35, 55, 60000);
    else if (test_name == "hotword")
      run_render((case_override != "") ? case_override : "hotword", 0, 100, 40000);
    else if (test_name == "spread")
      run_spread();
    else if (test_name == "windows")
      run_render((case_override != "") ? case_override : "windows", 0, 100, 60000, 1'b1);
    else if (test_name == "culled_tail")
      run_render((case_override != "") ? case_override : "culled_tail", 0, 100, 40000);
    else if (test_name == "sweep")
      run_render((case_override != "") ? case_override : "sweep", 0, 100, 60000);
    else if (test_name == "axil")
      run_axil();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_lite")
      run_reset_lite();
    else if (test_name == "reset_both")
      run_reset_both();
    else
      fail($sformatf("unknown test %s", test_name));

    if (!run_over) begin
      run_over = 1'b1;
      $display("test %s: %0d windows compared in %0d cycles", test_name, plan_done, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
