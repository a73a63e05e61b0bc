// ============================================================================
// pilot_estimator.sv : pilot estimates, noise variance and window closes
// ============================================================================

module pilot_estimator (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pil_valid,
  input  logic [1:0]       pil_carrier,
  input  logic [1:0]       pil_index,
  input  logic [7:0]       pil_slot,
  input  logic [11:0]      pil_i,
  input  logic [11:0]      pil_q,
  input  logic             bend_valid,
  input  logic [1:0]       bend_carrier,
  input  logic [8:0]       bend_blocks,
  input  logic [3:0][15:0] drop_map,
  input  logic [3:0][2:0]  sh_class,
  input  logic [3:0]       hold_any,
  input  logic [3:0][6:0]  hold_low,
  input  logic [3:0][6:0]  hold_span,
  output logic [3:0]       store_room,
  output logic [3:0][3:0]  store_clean,

  output logic             pw_valid,
  output logic [1:0]       pw_carrier,
  output logic [6:0]       pw_block,
  output logic [31:0]      pw_data,

  output logic             cl_valid,
  output logic [1:0]       cl_carrier,
  output logic [7:0]       cl_slot,
  output logic [7:0]       cl_last,
  output logic [6:0]       cl_last_ptr,
  output logic [6:0]       cl_next_ptr,
  output logic [31:0]      cl_est,
  output logic             cl_dropped,
  output logic [2:0]       cl_class,

  output logic             rc_valid,
  output logic [1:0]       rc_carrier,
  output logic [13:0]      rc_inv,
  output logic [4:0]       rc_msb,

  output logic             sb_valid,
  output logic [1:0]       sb_carrier,
  output logic             sb_first,
  output logic [23:0]      sb_e2,
  output logic [27:0]      sb_nblk,
  output logic             se_valid,
  output logic [1:0]       se_carrier,

  output logic [3:0]       est_busy,
  output logic [3:0][27:0] noise_var,
  output logic [3:0][6:0]  pilot_ptr
);

  // floor(2^19 / (64 + idx)) for the mantissa of 1/V
  function automatic logic [63:0][13:0] inverse_table();
    for (int index = 0; index < 64; index++) begin
      inverse_table[index] = 14'((32'd1 << 19) / (32'd64 + 32'(index)));
    end
  endfunction

  localparam logic [63:0][13:0] INVERSE = inverse_table();

  // ==========================================================================
  // Block accumulation
  // ==========================================================================

  // A and B are the sums of the derotated pilots in rotated axes, so that
  // Ei = A + B and Eq = A - B. Pilot 0 restarts them, which also forgets a
  // block cut short by a burst end. The section titles below count cycles
  // from t, the cycle of pilot 3 on pil_*.
  logic [3:0][13:0]      acc_a;
  logic [3:0][13:0]      acc_b;
  logic [3:0][2:0][23:0] held;

  logic signed [13:0] pil_i_wide;
  logic signed [13:0] pil_q_wide;
  logic signed [13:0] term_a;
  logic signed [13:0] term_b;
  logic signed [13:0] base_a;
  logic signed [13:0] base_b;
  logic signed [13:0] next_a;
  logic signed [13:0] next_b;

  assign pil_i_wide = 14'($signed(pil_i));
  assign pil_q_wide = 14'($signed(pil_q));

  always_comb begin
    case (pil_index)
      2'd0: begin
        term_a = pil_q_wide;
        term_b = pil_i_wide;
      end
      2'd1: begin
        term_a = -pil_i_wide;
        term_b = pil_q_wide;
      end
      2'd2: begin
        term_a = -pil_q_wide;
        term_b = -pil_i_wide;
      end
      default: begin
        term_a = pil_i_wide;
        term_b = -pil_q_wide;
      end
    endcase
  end

  assign base_a = (pil_index == 2'd0) ? 14'sd0 : $signed(acc_a[pil_carrier]);
  assign base_b = (pil_index == 2'd0) ? 14'sd0 : $signed(acc_b[pil_carrier]);
  assign next_a = base_a + term_a;
  assign next_b = base_b + term_b;

  always_ff @(posedge clk) begin
    if (pil_valid) begin
      acc_a[pil_carrier] <= next_a;
      acc_b[pil_carrier] <= next_b;
      if (pil_index != 2'd3) begin
        held[pil_carrier][pil_index] <= {pil_q, pil_i};
      end
    end
  end

  // ==========================================================================
  // Block sums (t+1)
  // ==========================================================================

  logic               r1_valid;
  logic [1:0]         r1_carrier;
  logic [7:0]         r1_block;
  logic signed [13:0] r1_a;
  logic signed [13:0] r1_b;
  logic [3:0][23:0]   r1_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= pil_valid & (pil_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    r1_carrier <= pil_carrier;
    r1_block   <= pil_slot;
    r1_a       <= next_a;
    r1_b       <= next_b;
    r1_pilot   <= {pil_q, pil_i, held[pil_carrier]};
  end

  logic [15:0] est_i;
  logic [15:0] est_q;
  logic [31:0] estimate;
  logic        normal_close;
  logic        normal_dropped;

  assign est_i    = 16'(r1_a + r1_b);
  assign est_q    = 16'(r1_a - r1_b);
  assign estimate = {est_q, est_i};

  // Block m closes the window of slot m - 8, whose drop flag sits at
  // bit (m - 8) mod 16
  assign normal_close   = r1_valid & (r1_block[7:3] != 5'd0);
  assign normal_dropped = drop_map[r1_carrier][{~r1_block[3], r1_block[2:0]}];

  // ==========================================================================
  // Block powers (t+2 to t+5)
  // ==========================================================================

  pilot_estimator_power u_power (
    .clk          (clk),
    .sum_a        (r1_a),
    .sum_b        (r1_b),
    .pilot        (r1_pilot),
    .block_noise  (sb_nblk),
    .block_signal (sb_e2)
  );

  logic [4:2]      stage_valid;
  logic [4:2][1:0] stage_carrier;
  logic [4:2]      stage_first;
  logic [7:2]      stage_recip;
  logic            r1_recip;

  // A reciprocal goes out for admitted normal closes only, since the
  // interpolator attaches it to the carrier's latest admitted slot
  assign r1_recip = normal_close & ~normal_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      sb_valid    <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], r1_valid};
      sb_valid    <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_carrier <= {stage_carrier[3:2], r1_carrier};
    stage_first   <= {stage_first[3:2], (r1_block == 8'd0)};
    sb_carrier    <= stage_carrier[4];
    sb_first      <= stage_first[4];
  end

  // ==========================================================================
  // Noise variance (t+5 to t+6)
  // ==========================================================================

  // V - (V >> 3) is formed a cycle early. A carrier's previous block is
  // at least four cycles ahead, so its V is already written.
  logic [27:0] decay_source;
  logic [27:0] decay;
  logic [27:0] variance_next;

  assign decay_source = noise_var[stage_carrier[4]];

  always_ff @(posedge clk) begin
    decay <= decay_source - (decay_source >> 3);
  end

  assign variance_next = sb_first ? sb_nblk : decay + (sb_nblk >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_var <= '0;
    end else if (sb_valid) begin
      noise_var[sb_carrier] <= variance_next;
    end
  end

  // ==========================================================================
  // Reciprocal (t+6 to t+8)
  // ==========================================================================

  logic       r6_valid;
  logic [1:0] r6_carrier;
  logic       r7_valid;
  logic [1:0] r7_carrier;
  logic [4:0] r7_msb;
  logic [5:0] r7_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r6_valid <= sb_valid;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_recip <= {stage_recip[6:2], r1_recip};
    r6_carrier  <= sb_carrier;
    r7_carrier  <= r6_carrier;
  end

  // Leading one of V as a one-hot vector, so that msb and the six bits
  // below it come from AND-OR trees rather than a shifter. V = 0 gives
  // msb 0 and idx 0, the same as V = 1.
  logic [27:0] variance;
  logic [27:0] lead;
  logic [27:0] above;
  logic [4:0]  lead_msb;
  logic [5:0]  lead_idx;

  assign variance  = noise_var[r6_carrier];
  assign above[27] = 1'b0;

  for (genvar i = 0; i < 27; i++) begin : gen_above
    assign above[i] = |variance[27:i + 1];
  end

  assign lead = variance & ~above;

  always_comb begin
    lead_msb = '0;
    for (int i = 0; i < 28; i++) begin
      if (lead[i]) begin
        lead_msb = lead_msb | 5'(i);
      end
    end

    lead_idx = '0;
    for (int i = 1; i < 28; i++) begin
      for (int d = 0; d < 6; d++) begin
        if (i - 1 - d >= 0) begin
          lead_idx[5 - d] = lead_idx[5 - d] | (lead[i] & variance[i - 1 - d]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    r7_msb <= lead_msb;
    r7_idx <= lead_idx;
  end

  logic [13:0] r7_inv;
  logic        normal_recip;

  assign r7_inv       = INVERSE[r7_idx];
  assign normal_recip = r7_valid & stage_recip[7];

  // Newest reciprocal per carrier, for the closes at a burst end
  logic [3:0][13:0] last_inv;
  logic [3:0][4:0]  last_msb;

  always_ff @(posedge clk) begin
    if (r7_valid) begin
      last_inv[r7_carrier] <= r7_inv;
      last_msb[r7_carrier] <= r7_msb;
    end
  end

  // ==========================================================================
  // Burst ends
  // ==========================================================================

  // A burst end is held per carrier until its closes are out. It takes the
  // carrier's newest estimate and reciprocal, and blocks of the ended burst
  // still in the pipeline are marked so that they update both as they pass.
  // The closes start once no marked block is left, which after a normal end
  // is the cycle after bend_valid. The next burst's blocks are not marked.
  logic [3:0][31:0] last_est;
  logic [3:0][6:0]  store_ptr;
  logic [3:0][6:0]  next_row;
  logic [6:0]       block_row;
  logic [3:0][6:0]  store_next;
  logic [3:0][6:0]  keep_next;
  logic [3:0][6:0]  rec_base;
  logic [3:0][6:0]  rec_tail_base;
  logic             end_admitted;
  logic [3:0][6:0]  rec_ptr;

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      last_est[r1_carrier] <= estimate;
    end
  end

  logic             bend_live;
  logic [3:0]       rec_active;
  logic [3:0]       rec_ready;
  logic [3:0]       rec_free;
  logic [3:0][1:0]  rec_tails;
  logic [3:0][6:0]  rec_tail_ptr;
  logic [3:0][7:0]  rec_next;
  logic [3:0][7:0]  rec_last;
  logic [3:0][15:0] rec_drop;
  logic [3:0]       rec_tail_drop;
  logic [3:0][31:0] rec_est;
  logic [3:0][13:0] rec_inv;
  logic [3:0][4:0]  rec_msb;
  logic             rec_start;

  assign bend_live = bend_valid & (bend_blocks != 9'd0);
  assign rec_start = bend_live & rec_free[bend_carrier];

  // Marks of the pipeline stages t+1 to t+7
  logic [7:1]      mark;
  logic [7:1]      mark_valid;
  logic [7:1][1:0] mark_carrier;
  logic [7:0]      hit;

  assign mark_valid   = {r7_valid, r6_valid, sb_valid, stage_valid, r1_valid};
  assign mark_carrier = {r7_carrier, r6_carrier, sb_carrier, stage_carrier, r1_carrier};

  always_comb begin
    hit[0] = rec_start & pil_valid & (pil_index == 2'd3) & (pil_carrier == bend_carrier);
    for (int k = 1; k < 8; k++) begin
      hit[k] = rec_start & mark_valid[k] & (mark_carrier[k] == bend_carrier);
    end

    for (int c = 0; c < 4; c++) begin
      rec_ready[c] = rec_active[c];
      for (int k = 1; k < 8; k++) begin
        if (mark[k] && mark_carrier[k] == 2'(c)) begin
          rec_ready[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      mark <= {mark[6:1] | hit[6:1], hit[0]};
    end
  end

  // One burst-end close a cycle, the carriers taken in turn, so that every
  // ended burst gets its first close out early. A normal close takes the
  // cycle, and an admitted burst-end close, which carries its reciprocal in
  // the same cycle, also yields to a normal reciprocal.
  logic [1:0] end_turn;
  logic       end_any;
  logic [1:0] end_carrier;
  logic       end_dropped;
  logic       end_go;
  logic [3:0] end_pick;

  always_comb begin
    end_any     = 1'b0;
    end_carrier = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (rec_ready[2'(end_turn + 2'(step))]) begin
        end_any     = 1'b1;
        end_carrier = 2'(end_turn + 2'(step));
      end
    end
  end

  assign end_dropped = rec_drop[end_carrier][rec_next[end_carrier][3:0]];
  assign end_go      = end_any & ~normal_close & (end_dropped | ~normal_recip);
  assign end_pick    = end_go ? (4'b0001 << end_carrier) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_turn <= '0;
    end else if (end_go) begin
      end_turn <= end_carrier;
    end
  end

  // The drop flags are copied at bend_valid, when the framer has written
  // them, because a burst that follows at once can reuse the same bits.
  // A second burst end of a carrier while its closes are still out can
  // only follow a burst cut short after its first pilot block, so it
  // closes slot 0 alone (the slot in progress, which the framer dropped).
  for (genvar c = 0; c < 4; c++) begin : gen_record
    logic start;
    logic last_close;
    logic finish;

    assign start       = bend_live & (bend_carrier == 2'(c));
    assign last_close  = (rec_next[c] == rec_last[c]);
    assign finish      = end_pick[c] & last_close & (rec_tails[c] == 2'd0);
    assign rec_free[c] = ~rec_active[c] | finish;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_active[c] <= 1'b0;
        rec_tails[c]  <= '0;
        rec_next[c]   <= '0;
        rec_last[c]   <= '0;
      end else if (start && rec_free[c]) begin
        rec_active[c] <= 1'b1;
        rec_tails[c]  <= '0;
        rec_last[c]   <= 8'(bend_blocks - 9'd1);
        rec_next[c]   <= (bend_blocks > 9'd8) ? 8'(bend_blocks - 9'd8) : 8'd0;
      end else begin
        // Every cut burst behind the record adds one close of its slot 0
        if (start && !(end_pick[c] && last_close && rec_tails[c] != 2'd0)) begin
          rec_tails[c] <= (rec_tails[c] == 2'd3) ? 2'd3 : rec_tails[c] + 2'd1;
        end else if (!start && end_pick[c] && last_close && rec_tails[c] != 2'd0) begin
          rec_tails[c] <= rec_tails[c] - 2'd1;
        end

        if (end_pick[c]) begin
          if (!last_close) begin
            rec_next[c] <= rec_next[c] + 8'd1;
          end else if (rec_tails[c] != 2'd0) begin
            rec_next[c] <= 8'd0;
            rec_last[c] <= 8'd0;
          end else begin
            rec_active[c] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start && rec_free[c]) begin
        rec_drop[c] <= drop_map[c];
      end else if (end_pick[c] && last_close) begin
        rec_drop[c][0] <= rec_tail_drop[c];
      end

      // The row where the burst after the record's begins, which the
      // interpolator polls once the record's last close is out
      if (start && rec_free[c]) begin
        rec_base[c] <= end_admitted ? store_next[c] : keep_next[c];
      end else if (end_pick[c] && last_close && rec_tails[c] != 2'd0) begin
        rec_base[c] <= rec_tail_base[c];
      end
      if (start && !rec_free[c]) begin
        rec_tail_base[c] <= end_admitted ? store_next[c] : keep_next[c];
      end

      // A cut burst's only block is written, or leaves the block sums now
      if (start && !rec_free[c]) begin
        rec_tail_ptr[c]  <= (r1_valid && r1_carrier == 2'(c)) ? block_row : store_ptr[c] - 7'd1;
        rec_tail_drop[c] <= drop_map[c][0];
      end

      if (r1_valid && (mark[1] || hit[1]) && r1_carrier == 2'(c)) begin
        rec_est[c] <= estimate;
        rec_ptr[c] <= block_row;
      end else if (start && rec_free[c]) begin
        rec_est[c] <= last_est[c];
        rec_ptr[c] <= store_ptr[c] - 7'd1;
      end else if (end_pick[c] && last_close && rec_tails[c] != 2'd0) begin
        rec_ptr[c] <= rec_tail_ptr[c];
      end

      if (r7_valid && (mark[7] || hit[7]) && r7_carrier == 2'(c)) begin
        rec_inv[c] <= r7_inv;
        rec_msb[c] <= r7_msb;
      end else if (start && rec_free[c]) begin
        rec_inv[c] <= last_inv[c];
        rec_msb[c] <= last_msb[c];
      end
    end
  end

  // ==========================================================================
  // Pilot store pointers
  // ==========================================================================

  // Each carrier writes its blocks in arrival order across bursts, so the
  // words of an ended burst outlive every window that still needs them.
  // Rows that no admitted slot needs are taken back at the burst end: keep
  // is the row after the last block of the newest admitted window, or the
  // burst's first row while it has none, and a burst that ends without an
  // admitted slot among its closes at the end sends the next burst's first
  // block to keep rather than to the pointer.
  logic [3:0][6:0] keep;
  logic [3:0]      reuse;
  logic [15:0]     end_slots;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_row[c] = reuse[c] ? keep[c] : store_ptr[c];
    end
  end

  // Only a burst's first block takes next_row: reuse is set at bend_valid,
  // when the ended burst's last block is at t+1 at the latest
  assign block_row = (r1_block == 8'd0) ? next_row[r1_carrier] : store_ptr[r1_carrier];

  // Slots max(0, L - 8) to L - 1 close at the end of a burst of L blocks.
  // Drop flag i belongs to one of them when its distance back from slot
  // L - 1, (L - 1 - i) mod 16, is below min(L, 8).
  logic [15:0][3:0] end_back;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      end_back[i]  = 4'(bend_blocks[3:0] - 4'd1 - 4'(i));
      end_slots[i] = ~end_back[i][3] & ({5'd0, end_back[i]} < bend_blocks);
    end
  end

  assign end_admitted = |(end_slots & ~drop_map[bend_carrier]);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      store_next[c] = store_ptr[c];
      keep_next[c]  = keep[c];
      if (r1_valid && r1_carrier == 2'(c)) begin
        store_next[c] = block_row + 7'd1;
        if (r1_block == 8'd0) begin
          keep_next[c] = block_row;
        end else if (normal_close && !normal_dropped) begin
          keep_next[c] = block_row + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ptr <= '0;
      keep      <= '0;
      reuse     <= '0;
    end else begin
      store_ptr <= store_next;
      keep      <= keep_next;
      for (int c = 0; c < 4; c++) begin
        if (bend_live && bend_carrier == 2'(c)) begin
          reuse[c] <= ~end_admitted;
        end else if (r1_valid && r1_carrier == 2'(c) && r1_block == 8'd0) begin
          reuse[c] <= 1'b0;
        end
      end
    end
  end

  assign pilot_ptr = next_row;

  // ==========================================================================
  // Rows held for queued windows
  // ==========================================================================

  // A block whose row is held keeps its pointer but is not written. The
  // framer admits a slot only when its window has no such block: the last
  // blocks before the admission were written (store_clean counts them, up
  // to 8), and ten rows ahead of the pointer are free for the rest.
  logic [3:0][6:0] hold_offset;
  logic [3:0]      row_held;
  logic            write_held;
  logic [3:0][3:0] clean;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hold_offset[c] = next_row[c] - hold_low[c];
      row_held[c]    = hold_any[c] & (hold_offset[c] <= hold_span[c]);
      store_room[c]  = ~hold_any[c] | (~row_held[c] & (hold_offset[c] <= 7'd118));
    end
  end

  logic [6:0] write_offset;

  assign write_offset = block_row - hold_low[r1_carrier];
  assign write_held   = hold_any[r1_carrier] & (write_offset <= hold_span[r1_carrier]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= {4{4'd8}};
    end else if (r1_valid) begin
      if (write_held) begin
        clean[r1_carrier] <= 4'd0;
      end else if (clean[r1_carrier] != 4'd8) begin
        clean[r1_carrier] <= clean[r1_carrier] + 4'd1;
      end
    end
  end

  assign store_clean = clean;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      cl_valid <= 1'b0;
      rc_valid <= 1'b0;
    end else begin
      pw_valid <= r1_valid & ~write_held;
      cl_valid <= normal_close | end_go;
      rc_valid <= normal_recip | (end_go & ~end_dropped);
    end
  end

  always_ff @(posedge clk) begin
    pw_carrier <= r1_carrier;
    pw_block   <= block_row;
    pw_data    <= estimate;
  end

  always_ff @(posedge clk) begin
    if (normal_close) begin
      cl_carrier  <= r1_carrier;
      cl_slot     <= r1_block - 8'd8;
      cl_last     <= r1_block;
      cl_last_ptr <= block_row;
      cl_next_ptr <= block_row + 7'd1;
      cl_est      <= estimate;
      cl_dropped  <= normal_dropped;
      cl_class    <= sh_class[r1_carrier];
    end else begin
      cl_carrier  <= end_carrier;
      cl_slot     <= rec_next[end_carrier];
      cl_last     <= rec_last[end_carrier];
      cl_last_ptr <= rec_ptr[end_carrier];
      cl_next_ptr <= rec_base[end_carrier];
      cl_est      <= rec_est[end_carrier];
      cl_dropped  <= end_dropped;
      cl_class    <= sh_class[end_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (normal_recip) begin
      rc_carrier <= r7_carrier;
      rc_inv     <= r7_inv;
      rc_msb     <= r7_msb;
    end else begin
      rc_carrier <= end_carrier;
      rc_inv     <= rec_inv[end_carrier];
      rc_msb     <= rec_msb[end_carrier];
    end
  end

  // A burst's last block reaches sb_* no later than 5 cycles after
  // bend_valid and the next burst's first block no earlier than 6, so the
  // end report follows bend_valid by a fixed 6 cycles. The reporter takes
  // an end before a block report of the same cycle.
  logic [5:1]      report_valid;
  logic [5:1][1:0] report_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= '0;
      se_valid     <= 1'b0;
    end else begin
      report_valid <= {report_valid[4:1], bend_live};
      se_valid     <= report_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    report_carrier <= {report_carrier[4:1], bend_carrier};
    se_carrier     <= report_carrier[5];
  end

  // A carrier stays busy from its burst end until its last close has been
  // presented, after which the interpolator holds the slot
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      est_busy[c] = rec_active[c] |
                    (bend_live & (bend_carrier == 2'(c))) |
                    (cl_valid & (cl_carrier == 2'(c)));
    end
  end

endmodule
