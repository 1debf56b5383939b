// ============================================================================
// vsr_latency_tb.sv    Update latency from lane port to macro
// ============================================================================

module vsr_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int BANKS          = 16;
  localparam int LANES          = 4;
  localparam int WORDS          = 512;
  localparam int CORE_RESET_MIN = 8;
  localparam int WATCH_EDGES    = 16;
  localparam int CLEAR_LIMIT    = 2000;
  localparam int OPEN_LIMIT     = 200;
  localparam int WATCHDOG       = 6000;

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
  // Clocks
  // ==========================================================================
  real         period_ns;
  real         skew_ns;
  bit          clock_run;
  int unsigned cycle;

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

  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("watchdog: still running after %0d cycles", WATCHDOG);
      $display("LATENCY FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // SRAM write taps
  // ==========================================================================
  logic [BANKS-1:0]       tap_write;
  logic [BANKS-1:0][8:0]  tap_addr;
  logic [BANKS-1:0][63:0] tap_din;

  for (genvar b = 0; b < BANKS; b++) begin : g_tap
    assign tap_write[b] = dut.u_bank[b].bank.u_sram.men & dut.u_bank[b].bank.u_sram.wen;
    assign tap_addr[b]  = dut.u_bank[b].bank.u_sram.addr;
    assign tap_din[b]   = dut.u_bank[b].bank.u_sram.din;
  end

  // ==========================================================================
  // Write monitor
  // ==========================================================================
  // The wrapper's inputs change only at rising edges, so a write seen at a
  // falling edge is the one that the macro captures at the next rising
  // edge. Edge k counts from the edge that launched the update.
  bit          armed;
  bit          watching;
  int unsigned launch_cycle;
  int          writes_seen;
  int          write_edge;
  int          write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  int          stray_writes;
  int          clear_writes;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (tap_write[b]) begin
        if (watching) begin
          if (writes_seen == 0) begin
            write_edge = int'(cycle - launch_cycle) + 1;
            write_bank = b;
            write_addr = tap_addr[b];
            write_data = tap_din[b];
          end
          writes_seen++;
        end else if (armed) begin
          stray_writes++;
        end else begin
          clear_writes++;
        end
      end
    end
  end

  // ==========================================================================
  // Update injection
  // ==========================================================================
  // The lane outputs are overridden on the nets between each lane and the
  // crossbar. The lanes hold no triangles, so their own port registers stay
  // empty while the override is on.
  task automatic drive_lane(input int lane, input logic valid, input logic [31:0] data);
    case (lane)
      0: begin
        force dut.upd_valid[0]  = valid;
        force dut.upd_data[0]   = data;
        force dut.upd_marker[0] = 1'b0;
      end
      1: begin
        force dut.upd_valid[1]  = valid;
        force dut.upd_data[1]   = data;
        force dut.upd_marker[1] = 1'b0;
      end
      2: begin
        force dut.upd_valid[2]  = valid;
        force dut.upd_data[2]   = data;
        force dut.upd_marker[2] = 1'b0;
      end
      default: begin
        force dut.upd_valid[3]  = valid;
        force dut.upd_data[3]   = data;
        force dut.upd_marker[3] = 1'b0;
      end
    endcase
  endtask

  task automatic free_lane(input int lane);
    case (lane)
      0: begin
        release dut.upd_valid[0];
        release dut.upd_data[0];
        release dut.upd_marker[0];
      end
      1: begin
        release dut.upd_valid[1];
        release dut.upd_data[1];
        release dut.upd_marker[1];
      end
      2: begin
        release dut.upd_valid[2];
        release dut.upd_data[2];
        release dut.upd_marker[2];
      end
      default: begin
        release dut.upd_valid[3];
        release dut.upd_data[3];
        release dut.upd_marker[3];
      end
    endcase
  endtask

  // ==========================================================================
  // Word placement
  // ==========================================================================
  // Row bits 3:2 follow the lane, so that every test writes a word of its
  // own and every word starts from the clear.
  function automatic logic [6:0] row_of(input int bank, input int lane);
    logic [6:0] z;
    z[1:0] = 2'(bank >> 2);
    z[3:2] = 2'(lane);
    z[6:4] = 3'(bank + lane);
    return z;
  endfunction

  function automatic logic [4:0] column_of(input int bank, input int lane);
    logic [6:0] z;
    logic [4:0] c;
    z      = row_of(bank, lane);
    c[1:0] = 2'(bank) ^ {z[3] ^ z[2], z[3]};
    c[4:2] = 3'(bank * 3 + lane);
    return c;
  endfunction

  function automatic int bank_of(input logic [6:0] z, input logic [4:0] c);
    return int'({z[1:0], c[1:0] ^ {z[3] ^ z[2], z[3]}});
  endfunction

  function automatic logic [31:0] update_of(input int bank, input int lane);
    logic [7:0]  pattern;
    logic [3:0]  mask;
    logic [15:0] inc;
    pattern = 8'b1011_1011;
    mask    = pattern[(bank + lane) % 4 +: 4];
    for (int s = 0; s < 4; s++)
      inc[4*s +: 4] = 4'((bank + 3 * lane + 5 * s) % 15 + 1);
    return {inc, mask, column_of(bank, lane), row_of(bank, lane)};
  endfunction

  // The word was zero after the clear, so the merge gives the increment
  // wherever the mask is set
  function automatic logic [63:0] merged_of(input logic [31:0] update);
    logic [63:0] word;
    for (int pixel = 0; pixel < 4; pixel++)
      for (int slice = 0; slice < 4; slice++)
        word[16*pixel+4*slice +: 4] = update[12+pixel] ? update[16+4*slice +: 4] : 4'd0;
    return word;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int          expect_edges;
  int          passed;
  int          failed;
  int          waited;
  logic [31:0] update;
  logic [6:0]  row;
  logic [4:0]  column;
  logic [8:0]  address;
  logic [63:0] expected;
  int          target;
  string       why;

  function automatic void fault(input string reason);
    why = (why == "") ? reason : {why, ", ", reason};
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("expect=%d", expect_edges))
      expect_edges = 7;
    skew_ns      = period_ns / 10.0;
    armed        = 1'b0;
    watching     = 1'b0;
    writes_seen  = 0;
    stray_writes = 0;
    clear_writes = 0;
    passed       = 0;
    failed       = 0;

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
    clock_run    = 1'b1;
    $display("expected latency %0d clk edges, period %0.3f ns", expect_edges, period_ns);

    // Both resets for 8 clk cycles, the minimum of each
    repeat (CORE_RESET_MIN) step();
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    waited = 0;
    while (!win_ready && waited < CLEAR_LIMIT) begin
      step();
      waited++;
    end
    if (!win_ready) begin
      $display("win_ready still low %0d cycles after reset", CLEAR_LIMIT);
      $display("LATENCY FAIL");
      $fatal(1, "no clear");
    end
    $display("clear done, win_ready at cycle %0d", cycle);

    // An open window keeps the lane, crossbar and bank clocks running. It
    // gets no triangles, so the lanes stay idle.
    win_valid = 1'b1;
    win_slice = 9'd0;
    step();
    win_valid = 1'b0;
    waited    = 0;
    while (!tri_tready && waited < OPEN_LIMIT) begin
      step();
      waited++;
    end
    if (!tri_tready) begin
      $display("window did not open within %0d cycles", OPEN_LIMIT);
      $display("LATENCY FAIL");
      $fatal(1, "no window");
    end
    armed = 1'b1;
    $display("window open at cycle %0d, render half %0d, %0d words cleared", cycle, dut.render_half, clear_writes);
    if (clear_writes != BANKS * WORDS) begin
      $display("the clear wrote %0d words, not %0d", clear_writes, BANKS * WORDS);
      failed++;
    end

    // One update at a time, every lane to every bank
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        update   = update_of(bank, lane);
        row      = update[6:0];
        column   = update[11:7];
        target   = bank_of(row, column);
        address  = {dut.render_half, row[6:2], column[4:2]};
        expected = merged_of(update);

        // Launch on one edge, drop valid after the next
        writes_seen = 0;
        write_edge  = -1;
        @(posedge clk);
        launch_cycle = cycle;
        #(skew_ns);
        drive_lane(lane, 1'b1, update);
        watching = 1'b1;
        step();
        drive_lane(lane, 1'b0, update);
        repeat (WATCH_EDGES - 1) step();
        watching = 1'b0;
        free_lane(lane);

        why = "";
        if (target != bank)
          fault($sformatf("placed in bank %0d", target));
        if (writes_seen == 0) begin
          fault($sformatf("no write within %0d edges", WATCH_EDGES));
        end else begin
          if (writes_seen != 1)
            fault($sformatf("%0d writes", writes_seen));
          if (write_edge != expect_edges)
            fault($sformatf("write at edge %0d, expected %0d", write_edge, expect_edges));
          if (write_bank != bank)
            fault($sformatf("written in bank %0d", write_bank));
          if (write_addr != address)
            fault($sformatf("address 0x%03h, expected 0x%03h", write_addr, address));
          if (write_data != expected)
            fault($sformatf("data %016h, expected %016h", write_data, expected));
        end

        if (why == "") begin
          passed++;
          $display("lane %0d bank %2d  z %3d c %2d addr 0x%03h  latency %2d  pass",
                   lane, bank, row, column, address, write_edge);
        end else begin
          failed++;
          $display("lane %0d bank %2d  z %3d c %2d addr 0x%03h  latency %2d  FAIL (%s)",
                   lane, bank, row, column, address, write_edge, why);
        end
      end
    end

    if (stray_writes != 0) begin
      $display("%0d writes outside the watched edges", stray_writes);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL");
      $fatal(1, "latency check failed");
    end
  end

endmodule
