// ============================================================================
// vsr_crossbar.sv    Lane skids, per-bank arbitration and transport
// ============================================================================

module vsr_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              half,
  input  logic [3:0]        lane_valid,
  output logic [3:0]        lane_ready,
  input  logic [3:0][31:0]  lane_data,
  input  logic [3:0]        lane_marker,
  input  logic              str_valid,
  input  logic [3:0]        str_bank,
  input  logic [8:0]        str_addr,
  input  logic              str_urgent,
  output logic              str_grant,
  output logic [15:0]       bank_valid,
  output logic [15:0]       bank_stream,
  output logic [15:0][8:0]  bank_addr,
  output logic [15:0][3:0]  bank_mask,
  output logic [15:0][15:0] bank_inc,
  output logic [3:0]        marker_done
);

  // Skid entry e belongs to lane e / 4
  logic [15:0]       entry_valid;
  logic [15:0]       entry_marker;
  logic [15:0][15:0] entry_bank;
  logic [15:0][8:0]  entry_addr;
  logic [15:0][3:0]  entry_mask;
  logic [15:0][15:0] entry_inc;
  logic [15:0]       entry_slot_blocked;

  // Bit j of entry_older[e] is set when entry j of the same lane arrived
  // earlier. Bit j of entry_blocker[e] is set when that older entry must also
  // leave first: an update to the same bank, or either of the two a marker.
  logic [15:0][3:0]  entry_older;
  logic [15:0][3:0]  entry_blocker;

  logic [15:0]       entry_ready;
  logic [15:0]       entry_first;
  logic [15:0]       entry_second;
  logic [15:0]       entry_grant;
  logic [15:0]       entry_alloc;
  logic [15:0]       entry_valid_next;
  logic [3:0]        marker_take;

  logic [15:0]       bank_taken;
  logic [3:0][15:0]  lane_target;
  logic [3:0][15:0]  lane_retry;
  logic [3:0][8:0]   lane_addr;
  logic [3:0][3:0]   lane_mask;
  logic [3:0][15:0]  lane_inc;
  logic [15:0][3:0]  lane_grant;
  logic [15:0][3:0]  lane_first_grant;
  logic [15:0]       grant_valid;

  // ==========================================================================
  // Skid entries (edge 1)
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [6:0]  in_z;
    logic [4:0]  in_c;
    logic [3:0]  in_index;
    logic [15:0] in_bank;
    logic [8:0]  in_addr;
    logic [3:0]  valid;
    logic [3:0]  free_first;
    logic [3:0]  same_bank;
    logic [3:0]  blocker_row;
    logic [3:0]  eligible;
    logic [3:0]  payload_select;
    logic [8:0]  payload_addr;
    logic [3:0]  payload_mask;
    logic [15:0] payload_inc;
    logic [3:0]  marker_leave;
    logic [15:0] first_target;
    logic [15:0] second_target;
    logic [15:0] first_banks;
    logic [15:0] granted_banks;
    logic        first_won;
    logic        lane_granted;

    // Bank and address of the incoming update
    assign in_z     = lane_data[lane][6:0];
    assign in_c     = lane_data[lane][11:7];
    assign in_index = {in_z[1:0], in_c[1:0] ^ {in_z[3] ^ in_z[2], in_z[3]}};
    assign in_bank  = lane_marker[lane] ? 16'd0 : (16'd1 << in_index);
    assign in_addr  = {half, in_z[6:2], in_c[4:2]};

    // Lowest free entry takes the beat
    assign valid      = entry_valid[4*lane +: 4];
    assign free_first = ~valid & (valid + 4'd1);

    assign entry_alloc[4*lane +: 4] = free_first & {4{lane_valid[lane] & lane_ready[lane]}};

    for (genvar j = 0; j < 4; j++) begin : g_older
      assign same_bank[j] = |(entry_bank[4*lane+j] & in_bank);
    end

    assign blocker_row = valid & (entry_marker[4*lane +: 4] | same_bank | {4{lane_marker[lane]}});

    // Candidates: the oldest and second oldest updates that may leave and
    // whose bank is not slot-blocked
    for (genvar i = 0; i < 4; i++) begin : g_eligible
      localparam int E = 4 * lane + i;

      assign entry_ready[E] = entry_valid[E] & ~|(entry_blocker[E] & valid);
      assign eligible[i]    = entry_ready[E] & ~entry_marker[E] & ~entry_slot_blocked[E];
    end

    for (genvar i = 0; i < 4; i++) begin : g_rank
      localparam int E = 4 * lane + i;
      logic [3:0] ahead;

      assign ahead           = entry_older[E] & eligible;
      assign entry_first[E]  = eligible[i] & (ahead == 4'd0);
      assign entry_second[E] = eligible[i] & (ahead != 4'd0) & ((ahead & (ahead - 4'd1)) == 4'd0);
    end

    always_comb begin
      first_target  = 16'd0;
      second_target = 16'd0;
      for (int i = 0; i < 4; i++) begin
        first_target  = first_target | (entry_bank[4*lane+i] & {16{entry_first[4*lane+i]}});
        second_target = second_target | (entry_bank[4*lane+i] & {16{entry_second[4*lane+i]}});
      end
    end

    assign lane_target[lane] = first_target;

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign first_banks[bank]   = lane_first_grant[bank][lane];
      assign granted_banks[bank] = lane_grant[bank][lane];
    end

    assign first_won = |(lane_target[lane] & first_banks);

    // A lane that lost its first candidate retries with the second, unless a
    // first candidate or the streamer asked for that bank. This recovers most
    // of the throughput of granting several entries of a lane in one cycle.
    // Leaving the streamer's bank out keeps the retries off str_grant.
    assign lane_retry[lane] = second_target & ~bank_taken & {16{~first_won}};

    for (genvar i = 0; i < 4; i++) begin : g_grant
      assign entry_grant[4*lane+i] = (entry_first[4*lane+i] | entry_second[4*lane+i]) & |(entry_bank[4*lane+i] & granted_banks);
    end

    assign lane_granted = |granted_banks;

    // A retry that wins no bank leaves a payload that no bank selects
    assign payload_select = first_won ? entry_first[4*lane +: 4] : entry_second[4*lane +: 4];

    always_comb begin
      payload_addr = 9'd0;
      payload_mask = 4'd0;
      payload_inc  = 16'd0;
      for (int i = 0; i < 4; i++) begin
        payload_addr = payload_addr | (entry_addr[4*lane+i] & {9{payload_select[i]}});
        payload_mask = payload_mask | (entry_mask[4*lane+i] & {4{payload_select[i]}});
        payload_inc  = payload_inc | (entry_inc[4*lane+i] & {16{payload_select[i]}});
      end
    end

    assign lane_addr[lane] = payload_addr;
    assign lane_mask[lane] = payload_mask;
    assign lane_inc[lane]  = payload_inc;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      localparam int E = 4 * lane + i;

      always_ff @(posedge clk) begin
        if (entry_alloc[E]) begin
          entry_marker[E] <= lane_marker[lane];
          entry_bank[E]   <= in_bank;
          entry_addr[E]   <= in_addr;
          entry_mask[E]   <= lane_data[lane][15:12];
          entry_inc[E]    <= lane_data[lane][31:16];
        end
      end

      // The banks granted now sit in the transport register at the next edge
      // and are slot-blocked for the grant decided after it. The flag is
      // computed a cycle early to keep it off the arbitration path.
      always_ff @(posedge clk) begin
        if (entry_alloc[E]) begin
          entry_slot_blocked[E] <= |(in_bank & grant_valid);
        end else begin
          entry_slot_blocked[E] <= |(entry_bank[E] & grant_valid);
        end
      end

      // The new entry is younger than every valid entry, and no entry
      // allocated later is older than it, so its column is cleared then.
      for (genvar j = 0; j < 4; j++) begin : g_age
        if (j == i) begin : g_self
          assign entry_older[E][j]   = 1'b0;
          assign entry_blocker[E][j] = 1'b0;
        end else begin : g_other
          always_ff @(posedge clk) begin
            if (entry_alloc[E]) begin
              entry_older[E][j]   <= valid[j];
              entry_blocker[E][j] <= blocker_row[j];
            end else if (entry_alloc[4*lane+j]) begin
              entry_older[E][j]   <= 1'b0;
              entry_blocker[E][j] <= 1'b0;
            end
          end
        end
      end
    end

    // A marker leaves as soon as nothing older remains
    assign marker_leave      = entry_ready[4*lane +: 4] & entry_marker[4*lane +: 4];
    assign marker_take[lane] = |marker_leave;

    assign entry_valid_next[4*lane +: 4] = (valid & ~entry_grant[4*lane +: 4] & ~marker_leave) | entry_alloc[4*lane +: 4];

    // Same as not all of entry_valid_next, without waiting for entry_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ready[lane] <= 1'b0;
      end else begin
        lane_ready[lane] <= lane_granted | marker_take[lane] | ~&(valid | entry_alloc[4*lane +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // ==========================================================================
  // Arbitration and grant registers (edge 2)
  // ==========================================================================

  // A lane wins at most one bank a cycle and the streamer at most one, so the
  // granted payload is held once per lane and once for the streamer. Each
  // bank holds only which source it granted, and the transport stage selects
  // the payload. The bank ignores mask and increment of a stream read and
  // every field of an idle slot, so these follow the lane index alone.
  logic [15:0]       stream_win;
  logic [15:0]       grant_stream;
  logic [15:0][1:0]  grant_lane;
  logic [3:0][8:0]   grant_addr;
  logic [3:0][3:0]   grant_mask;
  logic [3:0][15:0]  grant_inc;
  logic [8:0]        grant_stream_addr;

  function automatic logic [3:0] lowest(input logic [3:0] requests);
    return requests & ~(requests - 4'd1);
  endfunction

  // Lanes at or above the pointer first, then the rest
  function automatic logic [3:0] rotate_pick(input logic [3:0] requests, input logic [1:0] first);
    logic [3:0] upper;
    upper = requests & (4'b1111 << first);
    return (upper != 4'd0) ? lowest(upper) : lowest(requests);
  endfunction

  for (genvar bank = 0; bank < 16; bank++) begin : g_arbiter
    logic [1:0]  round_robin;
    logic [3:0]  requests;
    logic [3:0]  retries;
    logic [3:0]  pick;
    logic        stream_hit;
    logic        stream_first;

    assign stream_hit   = str_valid & (str_bank == 4'(bank));
    assign stream_first = stream_hit & str_urgent;

    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign requests[lane] = lane_target[lane][bank];
      assign retries[lane]  = lane_retry[lane][bank];
    end

    // Round robin over lanes, first candidates then retries. An urgent
    // stream read takes the bank from the first candidates, and retries
    // never ask for a bank that the streamer or a first candidate wants.
    assign lane_first_grant[bank] = rotate_pick(requests, round_robin) & {4{~stream_first}};
    assign bank_taken[bank]       = (|requests) | stream_hit;
    assign pick                   = lane_first_grant[bank] | rotate_pick(retries, round_robin);

    assign stream_win[bank] = stream_hit & ~bank_valid[bank] & (str_urgent | ~|requests);
    assign lane_grant[bank] = pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        round_robin <= 2'd0;
      end else if (pick[0]) begin
        round_robin <= 2'd1;
      end else if (pick[1]) begin
        round_robin <= 2'd2;
      end else if (pick[2]) begin
        round_robin <= 2'd3;
      end else if (pick[3]) begin
        round_robin <= 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid[bank]  <= 1'b0;
        grant_stream[bank] <= 1'b0;
        grant_lane[bank]   <= 2'd0;
      end else begin
        grant_valid[bank]  <= (|pick) | stream_win[bank];
        grant_stream[bank] <= stream_win[bank];
        grant_lane[bank]   <= {pick[3] | pick[2], pick[3] | pick[1]};
      end
    end
  end

  assign str_grant = |stream_win;

  // Loaded on every edge, since a bank uses them only with its grant flags
  always_ff @(posedge clk) begin
    grant_addr        <= lane_addr;
    grant_mask        <= lane_mask;
    grant_inc         <= lane_inc;
    grant_stream_addr <= str_addr;
  end

  // ==========================================================================
  // Transport register (edge 3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= grant_valid;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_transport
    always_ff @(posedge clk) begin
      bank_stream[bank] <= grant_stream[bank];
      bank_addr[bank]   <= grant_stream[bank] ? grant_stream_addr : grant_addr[grant_lane[bank]];
      bank_mask[bank]   <= grant_mask[grant_lane[bank]];
      bank_inc[bank]    <= grant_inc[grant_lane[bank]];
    end
  end

  // ==========================================================================
  // Marker delay
  // ==========================================================================

  // A marker leaves the skid at least one edge after the last grant of its
  // lane, so four stages put marker_done at or after that grant's write.
  for (genvar lane = 0; lane < 4; lane++) begin : g_marker
    logic [3:0] marker_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marker_stage      <= 4'd0;
        marker_done[lane] <= 1'b0;
      end else begin
        marker_stage      <= {marker_stage[2:0], marker_take[lane]};
        marker_done[lane] <= marker_stage[3];
      end
    end
  end

endmodule
