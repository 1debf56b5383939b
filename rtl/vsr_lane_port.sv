// ---------------------------------------------------------------------------
// vsr_lane_port.sv : update port register with a merging queue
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

  // Sixteen updates cover a plane's segment, so that the next planes'
  // updates of a word find it still waiting while the crossbar is busy
  localparam int DEPTH = 16;

  logic [31:0] queue_data   [DEPTH];
  logic [DEPTH-1:0] queue_marker;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic [3:0]  fresh_slot;
  logic        fresh;
  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] target;
  logic [15:0] target_inc;
  logic [15:0] merged_inc;
  logic        marker_waiting;
  logic        merge;
  logic [3:0]  write_slot;
  logic        push;
  logic        take;
  logic        pop;
  logic        bypass;
  logic        enqueue;

  assign push = in_valid && in_ready;
  assign take = !upd_valid || upd_ready;

  // ---------------------------------------------------------------------------
  // Merging
  // ---------------------------------------------------------------------------
  // The update queued at the last edge is the youngest. When an older
  // update for the same word and mask waits and no marker is queued, its
  // increments are added into that update, saturating each slice, and it
  // leaves the queue. It stays while it is the head. A target that moves
  // into the port register at this edge carries the sum with it.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_match
    assign used[slot]  = 5'(4'(slot - head)) < count;
    assign match[slot] = used[slot] && !queue_marker[slot] && 4'(slot) != fresh_slot &&
                         queue_data[slot][15:0] == queue_data[fresh_slot][15:0];
  end

  assign marker_waiting = |(used & queue_marker);
  assign merge          = fresh && fresh_slot != head && !marker_waiting && match != '0;
  assign target         = merge ? (match & ~(match - DEPTH'(1))) : '0;

  always_comb begin
    target_inc = 16'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      target_inc = target_inc | (queue_data[slot][31:16] & {16{target[slot]}});
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_sum
    logic [4:0] sum;

    assign sum = {1'b0, target_inc[4*slice +: 4]} + {1'b0, queue_data[fresh_slot][16+4*slice +: 4]};
    assign merged_inc[4*slice +: 4] = sum[4] ? 4'hf : sum[3:0];
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  // An update goes straight into the port register when the queue is empty
  // and the register is free. The update is written into the queue in any
  // case, and only the pointers follow the port, so that upd_ready reaches
  // no more than the pointers. A merged update is the queue's tail, and the
  // next update takes its slot.
  assign pop        = take && count != 5'd0;
  assign bypass     = push && take && count == 5'd0;
  assign enqueue    = push && !bypass;
  assign write_slot = merge ? tail - 4'd1 : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= 4'd0;
      tail      <= 4'd0;
      count     <= 5'd0;
      fresh     <= 1'b0;
      upd_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (pop) begin
        head <= head + 4'd1;
      end
      tail      <= write_slot + 4'(enqueue);
      count     <= count + 5'(enqueue) - 5'(pop) - 5'(merge);
      fresh     <= enqueue;
      upd_valid <= take ? (count != 5'd0 || push) : 1'b1;
      in_ready  <= (count + 5'(enqueue) - 5'(pop) - 5'(merge)) < 5'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fresh_slot <= write_slot;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_slot == 4'(slot)) begin
        queue_data[slot]   <= in_data;
        queue_marker[slot] <= in_marker;
      end else if (target[slot]) begin
        queue_data[slot][31:16] <= merged_inc;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take) begin
      if (count != 5'd0) begin
        upd_marker <= queue_marker[head];
        upd_data   <= {target[head] ? merged_inc : queue_data[head][31:16], queue_data[head][15:0]};
      end else begin
        upd_marker <= in_marker;
        upd_data   <= in_data;
      end
    end
  end

endmodule
