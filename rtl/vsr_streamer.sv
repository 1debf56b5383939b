// ============================================================================
// vsr_streamer.sv    Read-and-clear requests, gather and pixel FIFO
// ============================================================================

module vsr_streamer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              half,
  output logic              busy,
  output logic              done,
  input  logic [7:0]        age_limit,
  output logic              str_valid,
  output logic [3:0]        str_bank,
  output logic [8:0]        str_addr,
  output logic              str_urgent,
  input  logic              str_grant,
  input  logic [7:0]        channel_valid,
  input  logic [7:0][63:0]  channel_data,
  output logic              pix_tvalid,
  input  logic              pix_tready,
  output logic [63:0]       pix_tdata,
  output logic              pix_tlast
);

  // A place is held from the grant (edge g) until the pop, and is granted
  // again at edge g+10 at the earliest: the beat enters the output stage at
  // g+7, is popped at g+8, the credit returns at g+9 and str_valid rises at
  // g+10. Ten places therefore sustain one beat a cycle.
  localparam int PLACES = 10;
  localparam int DEPTH  = PLACES - 1;

  // ==========================================================================
  // Stream control
  // ==========================================================================

  logic start_accept;
  logic stream_half;
  logic pop;
  logic pop_last;

  assign start_accept = start & ~busy;
  assign pop          = pix_tvalid & pix_tready;
  assign pop_last     = pop & pix_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start_accept | (busy & ~pop_last);
      done <= pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      stream_half <= half;
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [3:0]  credits;
  logic [3:0]  credits_next;
  logic        credit_return;
  logic        request_active;
  logic        request_active_next;
  logic        request_last;
  logic [11:0] request_word;
  logic [11:0] request_word_next;
  logic        request_next;
  logic [7:0]  wait_cycles;
  logic [7:0]  wait_cycles_next;

  // Every read holds an output place from its grant until its beat is taken.
  // The return is counted one cycle after the pop to keep pix_tready off
  // the request logic.
  assign credits_next = credits - 4'(str_grant) + 4'(credit_return);

  assign request_last        = str_grant & (request_word == 12'hfff);
  assign request_word_next   = start_accept ? 12'd0 : request_word + 12'(str_grant);
  assign request_active_next = start_accept | (request_active & ~request_last);
  assign request_next        = request_active_next & (credits_next != 4'd0);

  always_comb begin
    if (str_valid && !str_grant) begin
      wait_cycles_next = wait_cycles + 8'(wait_cycles != 8'hff);
    end else begin
      wait_cycles_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits       <= 4'(PLACES);
      credit_return <= 1'b0;
      request_active  <= 1'b0;
      request_word    <= 12'd0;
      str_valid     <= 1'b0;
      str_urgent    <= 1'b0;
      wait_cycles   <= 8'd0;
    end else begin
      credits       <= credits_next;
      credit_return <= pop;
      request_active  <= request_active_next;
      request_word    <= request_word_next;
      str_valid     <= request_next;
      str_urgent    <= request_next & (wait_cycles_next >= age_limit);
      wait_cycles   <= wait_cycles_next;
    end
  end

  // Word k is row k[11:5], column k[4:0]
  logic [6:0] request_z;
  logic [4:0] request_c;
  logic       request_half;

  assign request_z    = request_word_next[11:5];
  assign request_c    = request_word_next[4:0];
  assign request_half = start_accept ? half : stream_half;

  always_ff @(posedge clk) begin
    str_bank <= {request_z[1:0], request_c[1:0] ^ {request_z[3] ^ request_z[2], request_z[3]}};
    str_addr <= {request_half, request_z[6:2], request_c[4:2]};
  end

  // ==========================================================================
  // Channel mouth registers
  // ==========================================================================

  // One register at the mouth of each bank channel
  logic [7:0]       mouth_valid;
  logic [7:0][63:0] mouth_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mouth_valid <= 8'd0;
    end else begin
      mouth_valid <= channel_valid;
    end
  end

  // Loaded on every edge, since the gather qualifies each mouth with its valid
  always_ff @(posedge clk) begin
    mouth_data <= channel_data;
  end

  // ==========================================================================
  // Gather register
  // ==========================================================================

  logic        gather_valid;
  logic [63:0] gather_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= |mouth_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] gathered;
    gathered = 64'd0;
    for (int channel = 0; channel < 8; channel++) begin
      gathered = gathered | (mouth_data[channel] & {64{mouth_valid[channel]}});
    end
    gather_data <= gathered;
  end

  // ==========================================================================
  // Output FIFO and pixel register
  // ==========================================================================

  // The pixel register holds the head beat. A beat goes straight into it
  // when the FIFO behind it is empty and it is empty or being popped.
  logic [DEPTH-1:0][63:0] fifo_data;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             fifo_count;
  logic                   head_free;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic [11:0]            beat_count;
  logic [11:0]            beat_count_next;

  assign head_free = ~pix_tvalid | pop;
  assign fifo_pop  = head_free & (fifo_count != 4'd0);
  assign fifo_push = gather_valid & ~(head_free & (fifo_count == 4'd0));

  assign beat_count_next = start_accept ? 12'd0 : beat_count + 12'(pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[write_pointer] <= gather_data;
    end
  end

  // The next beat is chosen without pix_tready, which then only enables the
  // pixel register. pix_tready has 3.3 ns of its cycle left at the pin.
  logic        fifo_empty;
  logic        head_load;
  logic [63:0] next_beat;

  assign fifo_empty = fifo_count == 4'd0;
  assign next_beat  = fifo_empty ? gather_data : fifo_data[read_pointer];
  assign head_load  = head_free & (~fifo_empty | gather_valid);

  always_ff @(posedge clk) begin
    if (head_load) begin
      pix_tdata <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fifo_count    <= 4'd0;
      beat_count    <= 12'd0;
      pix_tvalid    <= 1'b0;
      pix_tlast     <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      beat_count <= beat_count_next;
      pix_tvalid <= ~head_free | gather_valid | (fifo_count != 4'd0);
      pix_tlast  <= beat_count_next == 12'hfff;
    end
  end

endmodule
