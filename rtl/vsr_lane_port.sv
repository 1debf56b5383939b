// ---------------------------------------------------------------------------
// vsr_lane_port.sv : update port register with two-entry buffer
// ---------------------------------------------------------------------------

module vsr_lane_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_marker,
  output logic        in_ready,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [31:0] upd_data,
  output logic        upd_marker
);

  logic [32:0] buffer [2];
  logic [1:0]  count;
  logic        push;
  logic        take;
  logic        valid_next;
  logic [1:0]  count_next;

  assign push = in_valid && in_ready;
  assign take = !upd_valid || upd_ready;

  always_comb begin
    if (take) begin
      valid_next = (count != 2'd0) || push;
      count_next = (count == 2'd0) ? 2'd0 : count - 2'd1 + 2'(push);
    end else begin
      valid_next = 1'b1;
      count_next = count + 2'(push);
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      count     <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      upd_valid <= valid_next;
      count     <= count_next;
      in_ready  <= (2'(valid_next) + count_next) != 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take) begin
      if (count != 2'd0)
        {upd_marker, upd_data} <= buffer[0];
      else
        {upd_marker, upd_data} <= {in_marker, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (count == 2'd2)
        buffer[0] <= buffer[1];
      else
        buffer[0] <= {in_marker, in_data};
      buffer[1] <= {in_marker, in_data};
    end else if (push) begin
      if (count == 2'd0)
        buffer[0] <= {in_marker, in_data};
      else
        buffer[1] <= {in_marker, in_data};
    end
  end

endmodule
