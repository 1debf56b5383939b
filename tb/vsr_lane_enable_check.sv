// ============================================================================
// vsr_lane_enable_check.sv  Lane clock enable against its window and reset
// ============================================================================

module vsr_lane_enable_check #(
  parameter int HOLD = 3
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic       win_taken,
  input logic [3:0] marker_done,
  input logic       lane_clk_en,
  input logic [3:0] lane_en
);

  // ==========================================================================
  // Expected state after each clk edge
  // ==========================================================================
  // The values read here are those of the previous edge, since every
  // register of the design loads at this edge with nonblocking assignments.
  bit          armed;
  bit          in_reset;
  bit          window;
  logic [3:0]  markers;
  bit [HOLD:0] need_history;
  bit          expect_enable;
  bit          expect_port;
  int unsigned edges;
  int unsigned windows_closed;

  initial begin
    armed          = 1'b0;
    window         = 1'b0;
    markers        = 4'd0;
    need_history   = '0;
    expect_enable  = 1'b0;
    expect_port    = 1'b0;
    edges          = 0;
    windows_closed = 0;
  end

  always @(posedge clk) begin
    edges++;

    // compare with the expectation of the previous edge
    if (armed) begin
      if (lane_clk_en !== expect_enable)
        report($sformatf("lane_clk_en %b after edge %0d, expected %b (%s)", lane_clk_en, edges - 1,
                         expect_enable, explain()));
      if (lane_en !== {4{expect_port}})
        report($sformatf("lane clk_en ports %b after edge %0d, expected %b", lane_en, edges - 1,
                         {4{expect_port}}));
    end

    // window and reset state set by this edge
    in_reset = (core_rst_n !== 1'b1);
    if (in_reset) begin
      window  = 1'b0;
      markers = 4'd0;
    end else if (win_taken) begin
      window  = 1'b1;
      markers = 4'd0;
    end else if (window) begin
      markers = markers | marker_done;
      if (&markers) begin
        window = 1'b0;
        windows_closed++;
      end
    end

    // on while needed and for HOLD edges after
    expect_port   = in_reset ? 1'b1 : expect_enable;
    need_history  = {need_history[HOLD-1:0], in_reset || window};
    expect_enable = |need_history;

    if (!armed && in_reset) begin
      armed = 1'b1;
      $display("lane enable check on from edge %0d", edges);
    end
  end

  function automatic string explain();
    if (need_history[0])
      return "window open or core in reset";
    for (int k = 1; k <= HOLD; k++)
      if (need_history[k])
        return $sformatf("%0d edges after the window or reset ended, hold of %0d", k, HOLD);
    return "no window, no reset, hold over";
  endfunction

  function automatic void report(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

endmodule

bind sterna_vsr vsr_lane_enable_check u_lane_enable_check (
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .win_taken   (win_taken),
  .marker_done (marker_done),
  .lane_clk_en (lane_clk_en),
  .lane_en     (lane_en)
);
