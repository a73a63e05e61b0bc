// ============================================================================
// wiener_interp_anchor.sv : shared anchor engine and anchor rings
// ============================================================================

module wiener_interp_anchor #(
  parameter int NUM_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start_valid,
  input  logic [1:0]            start_carrier,
  input  logic [2:0]            start_class,
  input  logic [3:0]            start_anchor,
  output logic                  engine_free,
  output logic [3:0]            ring_space,
  output logic [3:0]            window_busy,

  output logic                  cr_valid,
  output logic [7:0]            cr_row,
  input  logic [2:0][31:0]      cr_data,
  output logic [1:0]            read_carrier,
  output logic [1:0]            read_beat,
  input  logic [5:0][31:0]      operand,

  input  logic [3:0]            advance,
  output logic [3:0][31:0]      head_anchor,
  output logic [3:0][33:0]      head_delta,
  output logic [3:0]            head_anchor_ready,
  output logic [3:0]            head_delta_ready
);

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  logic [1:0] job_beat;
  logic [1:0] job_carrier;
  logic [7:0] job_base;
  logic [1:0] job_slot;
  logic [7:0] start_base;
  // Anchors held per carrier. With two lanes a carrier may drain a group of
  // eight symbols in eight cycles, about the latency of one anchor, and
  // needs one more place than with one lane.
  localparam int          RING = NUM_LANES + 2;
  localparam logic [1:0]  RING_LAST = 2'(RING - 1);

  function automatic logic [1:0] ring_step(input logic [1:0] place);
    ring_step = (place == RING_LAST) ? 2'd0 : place + 2'd1;
  endfunction

  logic [3:0][1:0] ring_write;
  logic [3:0][1:0] ring_read;
  logic [3:0][2:0] ring_count;

  logic       issue_valid;
  logic [1:0] issue_beat;
  logic [1:0] issue_carrier;
  logic [1:0] issue_slot;

  // Row 48 c + 3 a
  assign start_base = {start_class, 5'd0}
                    + {1'b0, start_class, 4'd0}
                    + {3'd0, start_anchor, 1'b0}
                    + {4'd0, start_anchor};

  assign engine_free   = (job_beat == 2'd0);
  assign issue_valid   = (job_beat != 2'd0) | start_valid;
  assign issue_beat    = job_beat;
  assign issue_carrier = (job_beat != 2'd0) ? job_carrier : start_carrier;
  assign issue_slot    = (job_beat != 2'd0) ? job_slot : ring_write[start_carrier];

  assign cr_valid = issue_valid;
  assign cr_row   = (job_beat != 2'd0) ? job_base + {6'd0, job_beat} : start_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_beat <= 2'd0;
    end else if (job_beat == 2'd2) begin
      job_beat <= 2'd0;
    end else if (job_beat != 2'd0 || start_valid) begin
      job_beat <= job_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && job_beat == 2'd0) begin
      job_carrier <= start_carrier;
      job_base    <= start_base;
      job_slot    <= ring_write[start_carrier];
    end
  end

  // ==========================================================================
  // Request, read and window stages
  // ==========================================================================

  // The coefficient words of a beat arrive three cycles after its request,
  // so the window operands are read in the cycle before
  typedef struct packed {
    logic       valid;
    logic [1:0] carrier;
    logic [1:0] beat;
    logic [1:0] slot;
  } beat_tag_t;

  beat_tag_t tag_request;
  beat_tag_t tag_read;
  beat_tag_t tag_multiply;
  beat_tag_t tag_sum;
  beat_tag_t tag_accumulate;
  beat_tag_t tag_saturate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_request    <= '0;
      tag_read       <= '0;
      tag_multiply   <= '0;
      tag_sum        <= '0;
      tag_accumulate <= '0;
      tag_saturate   <= '0;
    end else begin
      tag_request    <= '{issue_valid, issue_carrier, issue_beat, issue_slot};
      tag_read       <= tag_request;
      tag_multiply   <= tag_read;
      tag_sum        <= tag_multiply;
      tag_accumulate <= tag_sum;
      tag_saturate   <= tag_accumulate;
    end
  end

  assign read_carrier = tag_read.carrier;
  assign read_beat    = tag_read.beat;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_busy[c] = ((job_beat != 2'd0) && job_carrier == 2'(c))
                     | (tag_request.valid && tag_request.carrier == 2'(c))
                     | (tag_read.valid && tag_read.carrier == 2'(c));
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each 16x16 product is split on the estimate: high byte signed, low byte
  // unsigned, added in the next stage
  logic [5:0][1:0][23:0] product_high;
  logic [5:0][1:0][24:0] product_low;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      for (int q = 0; q < 2; q++) begin
        product_high[i][q] <= 24'($signed(cr_data[i / 2][16 * (i % 2) +: 16])
                                * $signed(operand[i][16 * q + 8 +: 8]));
        product_low[i][q]  <= 25'($signed(cr_data[i / 2][16 * (i % 2) +: 16])
                                * $signed({1'b0, operand[i][16 * q +: 8]}));
      end
    end
  end

  // ==========================================================================
  // Pair sums and accumulation
  // ==========================================================================

  logic [2:0][1:0][32:0] pair_sum;
  logic [1:0][35:0]      accumulator;

  function automatic logic [32:0] full_product(input logic [23:0] high, input logic [24:0] low);
    full_product = {{1{high[23]}}, high, 8'd0} + {{8{low[24]}}, low};
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 2; q++) begin
        pair_sum[p][q] <= full_product(product_high[2 * p][q], product_low[2 * p][q])
                        + full_product(product_high[2 * p + 1][q], product_low[2 * p + 1][q]);
      end
    end
  end

  // The first beat starts from 2^14, the rounding term of the anchor
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      accumulator[q] <= ((tag_accumulate.beat == 2'd0) ? 36'd16384 : accumulator[q])
                      + {{3{pair_sum[0][q][32]}}, pair_sum[0][q]}
                      + {{3{pair_sum[1][q][32]}}, pair_sum[1][q]}
                      + {{3{pair_sum[2][q][32]}}, pair_sum[2][q]};
    end
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  logic        anchor_valid;
  logic [31:0] anchor_value;

  assign anchor_valid = tag_saturate.valid & (tag_saturate.beat == 2'd2);

  // Saturate the sum >>> 15 to 16 bits
  function automatic logic [15:0] saturate(input logic [20:0] scaled);
    if (scaled[20:15] == 6'b000000 || scaled[20:15] == 6'b111111) begin
      saturate = scaled[15:0];
    end else begin
      saturate = scaled[20] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  assign anchor_value = {saturate(accumulator[1][35:15]), saturate(accumulator[0][35:15])};

  // ==========================================================================
  // Anchor rings
  // ==========================================================================

  logic [3:0][RING-1:0][31:0] ring_anchor;
  logic [3:0][RING-1:0]       ring_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read  <= '0;
      ring_count <= '0;
      ring_ok    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (start_valid && job_beat == 2'd0 && start_carrier == 2'(c)) begin
          ring_write[c] <= ring_step(ring_write[c]);
        end

        if (advance[c]) begin
          ring_read[c] <= ring_step(ring_read[c]);
        end

        ring_count[c] <= ring_count[c]
                       + {2'd0, start_valid && job_beat == 2'd0 && start_carrier == 2'(c)}
                       - {2'd0, advance[c]};

        for (int k = 0; k < RING; k++) begin
          if (advance[c] && ring_read[c] == 2'(k)) begin
            ring_ok[c][k] <= 1'b0;
          end else if (anchor_valid && tag_saturate.carrier == 2'(c) && tag_saturate.slot == 2'(k)) begin
            ring_ok[c][k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < RING; k++) begin
        if (anchor_valid && tag_saturate.carrier == 2'(c) && tag_saturate.slot == 2'(k)) begin
          ring_anchor[c][k] <= anchor_value;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ring_space[c] = (ring_count[c] != 3'(RING));
    end
  end

  // ==========================================================================
  // Head of each ring
  // ==========================================================================

  // The head anchor may be the one written this cycle. The difference to
  // the next anchor is formed from ring words only, so it is ready in the
  // cycle after that anchor is written.
  logic [3:0]       anchor_bypass;
  logic [3:0][1:0]  ring_next;
  logic [3:0][31:0] read_anchor;
  logic [3:0][31:0] next_anchor;
  logic [3:0]       read_ok;
  logic [3:0]       next_ok;

  always_comb begin
    read_anchor = '0;
    next_anchor = '0;
    read_ok     = '0;
    next_ok     = '0;
    for (int c = 0; c < 4; c++) begin
      ring_next[c] = ring_step(ring_read[c]);
      for (int k = 0; k < RING; k++) begin
        if (ring_read[c] == 2'(k)) begin
          read_anchor[c] = ring_anchor[c][k];
          read_ok[c]     = ring_ok[c][k];
        end
        if (ring_next[c] == 2'(k)) begin
          next_anchor[c] = ring_anchor[c][k];
          next_ok[c]     = ring_ok[c][k];
        end
      end

      anchor_bypass[c]     = anchor_valid & (tag_saturate.carrier == 2'(c))
                           & (tag_saturate.slot == ring_read[c]);
      head_anchor_ready[c] = read_ok[c] | anchor_bypass[c];
      head_delta_ready[c]  = read_ok[c] & next_ok[c];
      head_anchor[c]       = anchor_bypass[c] ? anchor_value : read_anchor[c];
      for (int q = 0; q < 2; q++) begin
        head_delta[c][17 * q +: 17] = {next_anchor[c][16 * q + 15], next_anchor[c][16 * q +: 16]}
                                    - {read_anchor[c][16 * q + 15], read_anchor[c][16 * q +: 16]};
      end
    end
  end

endmodule
