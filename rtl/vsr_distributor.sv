// ============================================================================
// vsr_distributor.sv    West-edge inputs, plane coefficients, cull and dealing
// ============================================================================

module vsr_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dist_clk,
  input  logic         tri_tvalid,
  output logic         tri_tready,
  input  logic [127:0] tri_tdata,
  input  logic         tri_tlast,
  input  logic         win_valid,
  input  logic [8:0]   win_slice,
  input  logic         win_ready_next,
  output logic         win_ready,
  output logic         win_taken,
  output logic [8:0]   win_taken_slice,
  input  logic         win_start,
  input  logic [8:0]   win_s0,
  input  logic [7:0]   filter_weight,
  output logic         scene_done,
  output logic         coef_valid,
  output logic [3:0]   coef_index,
  output logic [15:0]  coef_data,
  output logic [3:0]   lane_tri_valid,
  input  logic [3:0]   lane_tri_ready,
  output logic [115:0] lane_tri_data,
  output logic         lane_tri_marker,
  output logic [15:0]  tri_count
);

  // ==========================================================================
  // Window start handshake (west edge, clk)
  // ==========================================================================

  // Both ready outputs are masked by the reset itself, so that no transfer
  // is taken in the cycle that the registers reset.
  logic win_ready_q;
  logic win_handshake;

  assign win_ready     = win_ready_q & rst_n;
  assign win_handshake = win_valid & win_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready_q <= 1'b0;
      win_taken   <= 1'b0;
    end else begin
      win_ready_q <= win_ready_next & ~win_handshake;
      win_taken   <= win_handshake;
    end
  end

  // FILTER is taken at the handshake edge itself, on the free clk, since
  // dist_clk only runs once the window has started
  logic [7:0] win_taken_weight;

  always_ff @(posedge clk) begin
    if (win_handshake) begin
      win_taken_slice  <= win_slice;
      win_taken_weight <= filter_weight;
    end
  end

  // ==========================================================================
  // Coefficient load (dist_clk)
  // ==========================================================================

  logic               load_busy;
  logic [3:0]         load_index;
  logic [7:0]         weight;
  logic               angle_valid;
  logic [3:0]         angle_index;
  logic [8:0]         angle;
  logic [15:0]        angle_sine;
  logic               load_done;
  logic signed [15:0] sin_first;
  logic signed [15:0] cos_first;
  logic signed [15:0] sin_last;
  logic signed [15:0] cos_last;

  always_ff @(posedge dist_clk) begin
    if (!rst_n) begin
      load_busy   <= 1'b0;
      load_index  <= 4'd0;
      angle_valid <= 1'b0;
      coef_valid  <= 1'b0;
    end else begin
      if (win_start) begin
        load_busy  <= 1'b1;
        load_index <= 4'd0;
      end else if (load_busy) begin
        load_busy  <= load_index != 4'd12;
        load_index <= load_index + 4'd1;
      end
      angle_valid <= load_busy;
      coef_valid  <= angle_valid;
    end
  end

  always_ff @(posedge dist_clk) begin
    if (win_start) begin
      weight <= win_taken_weight;
    end
  end

  // Word 2p is sin and word 2p+1 cos of plane p at slice s0-1+p. win_s0 is
  // read directly because the window controller holds it until the next
  // window start.
  always_ff @(posedge dist_clk) begin
    if (load_busy) begin
      angle       <= win_s0 - 9'd1 + 9'(load_index[3:1]) + {1'b0, load_index[0], 7'd0};
      angle_index <= load_index;
    end
  end

  vsr_sine_table u_sine (
    .slice (angle),
    .sine  (angle_sine)
  );

  always_ff @(posedge dist_clk) begin
    if (angle_valid) begin
      coef_index <= angle_index;
      coef_data  <= (angle_index == 4'd12) ? {8'd0, weight} : angle_sine;
    end
  end

  // Planes 0 and 5 are kept for the cull
  always_ff @(posedge dist_clk) begin
    if (angle_valid) begin
      case (angle_index)
        4'd0    : sin_first <= angle_sine;
        4'd1    : cos_first <= angle_sine;
        4'd10   : sin_last  <= angle_sine;
        4'd11   : cos_last  <= angle_sine;
        default : ;
      endcase
    end
  end

  assign load_done = coef_valid & (coef_index == 4'd12);

  // ==========================================================================
  // Triangle input skid (west edge, clk)
  // ==========================================================================

  // Two entries behind a registered tri_tready: the spare takes the beat
  // that arrives in the cycle after the head stalls. The skid runs on clk
  // but is emptied into the cull skid on dist_clk, which is safe because
  // beats are taken only between the coefficient load and the tlast beat,
  // while dist_clk runs.

  logic         open;
  logic         open_next;
  logic         tready_q;
  logic         push;
  logic         head_valid;
  logic [117:0] head_data;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [117:0] spare_data;
  logic         head_free;
  logic         send;
  logic [1:0]   credits;
  logic         credit_return;

  assign tri_tready = tready_q & rst_n;
  assign push       = tri_tvalid & tri_tready;
  assign open_next  = (open | load_done) & ~(push & tri_tlast);
  assign head_free  = ~head_valid | send;

  assign spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open        <= 1'b0;
      tready_q    <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      open        <= open_next;
      tready_q    <= open_next & ~spare_valid_next;
      spare_valid <= spare_valid_next;
      if (head_free) begin
        head_valid <= spare_valid | push;
      end
    end
  end

  // Stored beat: {tlast, empty, intensity and vertices}. An empty entry
  // takes the bus on every edge and its valid flag says whether a beat was
  // taken, so tri_tvalid, which arrives late, drives no data enable.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : {tri_tlast, tri_tdata[127], tri_tdata[115:0]};
    end
    if (head_free | ~spare_valid) begin
      spare_data <= {tri_tlast, tri_tdata[127], tri_tdata[115:0]};
    end
  end

  // ==========================================================================
  // Transport to the cull (clk to dist_clk)
  // ==========================================================================

  // The head beat crosses the west arm to the cull skid in a cycle of its
  // own. The cull skid has two entries, and the west edge holds a credit for
  // each free one, so the cull's stall never reaches back across the arm
  // within a cycle. A credit returns two edges after its entry is emptied,
  // and the cull takes two cycles a beat, so two entries keep it busy.
  // credit_return is a level on dist_clk, which keeps running for several
  // cycles after the last beat has left the cull skid, so it is cleared
  // before the gate closes.
  assign send = head_valid & (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(send) + 2'(credit_return);
    end
  end

  logic         cull_valid;
  logic [117:0] cull_data;
  logic         cull_spare_valid;
  logic [117:0] cull_spare_data;
  logic         cull_free;
  logic         advance;

  assign cull_free = ~cull_valid | advance;

  always_ff @(posedge dist_clk) begin
    if (!rst_n) begin
      cull_valid       <= 1'b0;
      cull_spare_valid <= 1'b0;
      credit_return    <= 1'b0;
    end else begin
      if (cull_free) begin
        cull_valid <= cull_spare_valid | send;
      end
      cull_spare_valid <= cull_free ? (cull_spare_valid & send) : (cull_spare_valid | send);
      credit_return    <= advance;
    end
  end

  always_ff @(posedge dist_clk) begin
    if (cull_free) begin
      if (cull_spare_valid) begin
        cull_data <= cull_spare_data;
      end else if (send) begin
        cull_data <= head_data;
      end
    end
    if (send & (cull_spare_valid | ~cull_free)) begin
      cull_spare_data <= head_data;
    end
  end

  // ==========================================================================
  // Cull (dist_clk)
  // ==========================================================================

  // The cull beat is measured against plane 0 in its first cycle and
  // against plane 5 in its second, with one set of three distance units.

  logic                     second;
  logic                     second_next;
  logic                     behind;
  logic signed [15:0]       cull_sin;
  logic signed [15:0]       cull_cos;
  logic [2:0][26:0]         distance;
  logic [2:0]               outside;
  logic                     s1_valid;
  logic                     s1_marker;
  logic                     s1_last;
  logic                     s1_empty;
  logic                     s1_culled;
  logic                     s1_accept;

  // Magnitude of one Booth digit times the coefficient
  function automatic logic [17:0] booth_row(
    input logic signed [15:0] coefficient,
    input logic        [2:0]  digit
  );
    case (digit)
      3'b000, 3'b111 : return 18'd0;
      3'b011, 3'b100 : return 18'($signed(coefficient)) << 1;
      default        : return 18'($signed(coefficient));
    endcase
  endfunction

  // d = C y - S x fits 27 bits because |(C, S)| and |(x, y)| stay below
  // 16385 and 2897. Plane 5 subtracts one more, so that the sign bit of
  // d - 1 answers d > 0 without a zero test.
  //
  // The products are written out as radix-4 Booth rows, because synthesis
  // maps a plain signed product as a full array of about 800 more cells
  // per vertex. The S x rows take the negated digit, so that all twelve
  // rows are added.
  function automatic logic [26:0] plane_distance(
    input logic signed [15:0] cosine,
    input logic signed [15:0] sine,
    input logic        [11:0] x,
    input logic        [11:0] y,
    input logic               bias
  );
    logic [12:0] y_bits;
    logic [12:0] x_bits;
    logic [2:0]  y_digit;
    logic [2:0]  x_digit;
    logic [17:0] y_row;
    logic [17:0] x_row;
    logic        y_negate;
    logic        x_negate;
    logic [26:0] sum;

    y_bits = {y, 1'b0};
    x_bits = {x, 1'b0};
    sum    = 27'(-$signed({1'b0, bias}));
    for (int i = 0; i < 6; i++) begin
      y_digit  = y_bits[2*i +: 3];
      x_digit  = x_bits[2*i +: 3];
      y_row    = booth_row(cosine, y_digit);
      x_row    = booth_row(sine, x_digit);
      y_negate = y_digit[2] & ~(&y_digit);
      x_negate = ~x_digit[2] & (|x_digit);
      sum = sum
          + (27'($signed(y_row ^ {18{y_negate}})) << (2*i)) + (27'(y_negate) << (2*i))
          + (27'($signed(x_row ^ {18{x_negate}})) << (2*i)) + (27'(x_negate) << (2*i));
    end
    return sum;
  endfunction

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign distance[v] = plane_distance(cull_cos, cull_sin, cull_data[36*v +: 12], cull_data[36*v+12 +: 12], second);
    assign outside[v]  = distance[v][26] ^ second;
  end

  assign advance     = cull_valid & second & s1_accept;
  assign second_next = second ? ~advance : cull_valid;

  always_ff @(posedge dist_clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= second_next;
    end
  end

  // The plane's coefficients are selected a cycle ahead to keep the select
  // out of the multiplier path.
  always_ff @(posedge dist_clk) begin
    cull_sin <= second_next ? sin_last : sin_first;
    cull_cos <= second_next ? cos_last : cos_first;
  end

  always_ff @(posedge dist_clk) begin
    if (cull_valid & ~second) begin
      behind <= &outside;
    end
  end

  // ==========================================================================
  // Dealing (dist_clk)
  // ==========================================================================

  // lane_tri_data is the stage register itself. A triangle stays in it until
  // its lane has taken it. At one beat every two cycles this costs no
  // throughput.

  logic       undecided;
  logic       out_free;
  logic [3:0] rotated;
  logic [1:0] pointer;
  logic [1:0] pick_offset;
  logic [1:0] pick;
  logic       s1_drop;
  logic       s1_deal;
  logic       s1_sent;
  logic       s1_broadcast;
  logic       s1_finished;
  logic       s1_to_marker;

  assign undecided = s1_valid & ~s1_marker & ~(|lane_tri_valid);
  assign out_free  = &(~lane_tri_valid | lane_tri_ready);
  assign rotated   = 4'((8'({lane_tri_ready, lane_tri_ready}) >> pointer));

  always_comb begin
    casez (rotated)
      4'b???1 : pick_offset = 2'd0;
      4'b??10 : pick_offset = 2'd1;
      4'b?100 : pick_offset = 2'd2;
      default : pick_offset = 2'd3;
    endcase
  end

  assign pick = pointer + pick_offset;

  assign s1_drop      = undecided & (s1_empty | s1_culled);
  assign s1_deal      = undecided & ~s1_empty & ~s1_culled & (|lane_tri_ready);
  assign s1_sent      = s1_valid & ~s1_marker & (|lane_tri_valid) & out_free;
  assign s1_broadcast = s1_marker & ~lane_tri_marker & out_free;
  assign s1_finished  = s1_marker & lane_tri_marker & out_free;
  assign s1_to_marker = (s1_drop | s1_deal) & s1_last;
  assign s1_accept    = ~s1_valid | s1_finished | ((s1_drop | s1_sent) & ~s1_last);

  always_ff @(posedge dist_clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_marker <= 1'b0;
    end else if (s1_to_marker) begin
      s1_marker <= 1'b1;
    end else if (s1_accept) begin
      s1_valid  <= advance;
      s1_marker <= 1'b0;
    end
  end

  always_ff @(posedge dist_clk) begin
    if (advance) begin
      s1_last       <= cull_data[117];
      s1_empty      <= cull_data[116];
      s1_culled     <= behind | (&outside);
      lane_tri_data <= cull_data[115:0];
    end
  end

  always_ff @(posedge dist_clk) begin
    if (!rst_n) begin
      lane_tri_valid  <= 4'd0;
      lane_tri_marker <= 1'b0;
      pointer         <= 2'd0;
      tri_count       <= 16'd0;
      scene_done      <= 1'b0;
    end else begin
      scene_done <= s1_finished;
      if (s1_deal) begin
        lane_tri_valid <= 4'd1 << pick;
        pointer        <= pick + 2'd1;
        tri_count      <= tri_count + 16'd1;
      end else begin
        if (s1_broadcast) begin
          lane_tri_valid  <= 4'hf;
          lane_tri_marker <= 1'b1;
        end else begin
          lane_tri_valid <= lane_tri_valid & ~lane_tri_ready;
          if (s1_finished) begin
            lane_tri_marker <= 1'b0;
          end
        end
        if (win_start) begin
          pointer   <= 2'd0;
          tri_count <= 16'd0;
        end
      end
    end
  end

endmodule
