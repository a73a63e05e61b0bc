// ============================================================================
// wiener_interp_drain.sv : symbol prefetch, drain arbitration and issue
// ============================================================================

module wiener_interp_drain #(
  parameter int NUM_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0][4:0]       tail,
  input  logic [3:0][15:0]      pending,
  output logic [3:0][3:0]       b_index,
  input  logic [3:0][15:0]      b_drops,
  input  logic [3:0]            b_rc_ok,
  output logic [1:0]            c_carrier,
  output logic [3:0]            c_index,
  input  logic [13:0]           c_inv,
  input  logic [4:0]            c_msb,

  input  logic [3:0][31:0]      head_anchor,
  input  logic [3:0][33:0]      head_delta,
  input  logic [3:0]            head_anchor_ready,
  input  logic [3:0]            head_delta_ready,
  output logic [3:0]            advance,

  input  logic [3:0]            sh_mod,
  input  logic [3:0][12:0]      ring_free,
  output logic [3:0][3:0]       precedence,

  output logic                  sb_rd_valid,
  output logic [1:0]            sb_rd_carrier,
  input  logic [23:0]           sb_rd_data,

  input  logic                  credit_return,
  output logic                  mark_valid,
  output logic [1:0]            mark_carrier,
  output logic                  mark_entry,
  output logic                  pop_valid,
  output logic [1:0]            pop_carrier,
  output logic [3:0]            form_busy,

  output logic                  iss_valid,
  output logic                  iss_lane,
  output logic                  iss_marker,
  output logic [1:0]            iss_carrier,
  output logic                  iss_mod,
  output logic [11:0]           iss_yi,
  output logic [11:0]           iss_yq,
  output logic [15:0]           iss_hi,
  output logic [15:0]           iss_hq,
  output logic [13:0]           iss_inv,
  output logic [4:0]            iss_msb,
  output logic                  slot_done_valid,
  output logic [1:0]            slot_done_carrier,
  output logic                  pipe_empty
);

  // Symbols read ahead per carrier. A read reaches the prefetch five cycles
  // after its request, and a carrier drains at most one symbol every
  // 2 / NUM_LANES cycles.
  localparam int          PREFETCH = 3 * NUM_LANES;
  localparam logic [6:0]  LAST_SYMBOL = 7'd123;
  localparam logic [5:0]  CREDITS = 6'd32;

  // ==========================================================================
  // Carrier precedence
  // ==========================================================================

  // precedence[i][j]: carrier i goes before carrier j, fewest free ring
  // entries first and the lower index on a tie. One cycle old.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precedence <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          precedence[i][j] <= (i != j)
                            && ((ring_free[i] < ring_free[j]) || (ring_free[i] == ring_free[j] && i < j));
        end
      end
    end
  end

  function automatic logic [3:0] first_of(input logic [3:0] request, input logic [3:0][3:0] order);
    for (int c = 0; c < 4; c++) begin
      first_of[c] = request[c];
      for (int other = 0; other < 4; other++) begin
        if (request[other] && order[other][c]) begin
          first_of[c] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [1:0] index_of(input logic [3:1] one_hot);
    index_of = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // ==========================================================================
  // Symbol prefetch
  // ==========================================================================

  logic [3:0][PREFETCH-1:0][23:0] prefetch;
  logic [3:0][2:0]                prefetch_head;
  logic [3:0][2:0]                prefetch_tail;
  logic [3:0][2:0]                prefetch_have;
  logic [3:0][2:0]                prefetch_count;
  logic [3:0][4:0]                read_entry;
  logic [3:0][6:0]                read_symbol;
  logic [3:0]                     read_request;
  logic [3:0]                     read_grant;
  logic [3:0]                     read_tag_valid;
  logic [3:0][1:0]                read_tag_carrier;

  // Queue pointers are a wrap bit over an entry index of 0 to 9
  function automatic logic [4:0] entry_next(input logic [4:0] pointer);
    entry_next = (pointer[3:0] == 4'd9) ? {~pointer[4], 4'd0} : pointer + 5'd1;
  endfunction

  function automatic logic [2:0] next_place(input logic [2:0] place);
    next_place = (place == 3'(PREFETCH - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  // Symbols are read only for slots already queued, so an aborted slot's
  // entries are never touched
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_request[c] = (read_entry[c] != tail[c]) && (prefetch_count[c] != 3'(PREFETCH));
    end
  end

  assign read_grant    = first_of(read_request, precedence);
  assign sb_rd_valid   = |read_request;
  assign sb_rd_carrier = index_of(read_grant[3:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_valid   <= '0;
      read_tag_carrier <= '0;
    end else begin
      read_tag_valid   <= {read_tag_valid[2:0], sb_rd_valid};
      read_tag_carrier <= {read_tag_carrier[2:0], sb_rd_carrier};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < PREFETCH; k++) begin
        if (read_tag_valid[3] && read_tag_carrier[3] == 2'(c) && prefetch_tail[c] == 3'(k)) begin
          prefetch[c][k] <= sb_rd_data;
        end
      end
    end
  end

  // Places from PREFETCH on never occur and read as 0
  logic [3:0][23:0] head_symbol;

  always_comb begin
    head_symbol = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < PREFETCH; k++) begin
        if (prefetch_head[c] == 3'(k)) begin
          head_symbol[c] = prefetch[c][k];
        end
      end
    end
  end

  // ==========================================================================
  // Drain arbitration
  // ==========================================================================

  logic [3:0][4:0] drain_entry;
  logic [3:0][6:0] drain_symbol;
  logic [3:0][15:0] marks;
  logic [5:0]      credit;
  logic            lane;
  logic            issued_last;

  logic [3:0]      entry_held;
  logic [3:0]      marker_ready;
  logic [3:0]      symbol_ready;
  logic [3:0][2:0] fraction;
  logic [3:0]      group_end;
  logic [3:0]      drain_request;
  logic [3:0]      drain_grant;
  logic            can_issue;
  logic            pick;
  logic [1:0]      pick_carrier;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      b_index[c]      = drain_entry[c][3:0];
      entry_held[c]   = (drain_entry[c] != tail[c]);
      fraction[c]     = (drain_symbol[c][6:3] == 4'd15) ? 3'd0 : drain_symbol[c][2:0];
      group_end[c]    = (drain_symbol[c][2:0] == 3'd7) || (drain_symbol[c] == LAST_SYMBOL);
      marker_ready[c] = entry_held[c] ? (b_drops[c] != marks[c]) : (pending[c] != 16'd0);
      symbol_ready[c] = entry_held[c] && (b_drops[c] == marks[c]) && b_rc_ok[c]
                     && (prefetch_have[c] != 3'd0) && head_anchor_ready[c]
                     && ((fraction[c] == 3'd0) || head_delta_ready[c]);
      drain_request[c] = marker_ready[c] | symbol_ready[c];
    end
  end

  // With one lane an item may go out only every second cycle
  assign can_issue    = (credit != 6'd0) && ((NUM_LANES == 2) || !issued_last);
  assign drain_grant  = first_of(drain_request, precedence) & {4{can_issue}};
  assign pick         = |drain_grant;
  assign pick_carrier = index_of(drain_grant[3:1]);

  assign mark_valid   = pick & marker_ready[pick_carrier];
  assign mark_carrier = pick_carrier;
  assign mark_entry   = entry_held[pick_carrier];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      advance[c] = drain_grant[c] & ~marker_ready[c] & group_end[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit         <= CREDITS;
      lane           <= 1'b0;
      issued_last    <= 1'b0;
      drain_entry    <= '0;
      drain_symbol   <= '0;
      marks          <= '0;
      read_entry     <= '0;
      read_symbol    <= '0;
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_have  <= '0;
      prefetch_count <= '0;
    end else begin
      credit      <= credit - {5'd0, pick} + {5'd0, credit_return};
      issued_last <= pick;
      if (pick && NUM_LANES == 2) begin
        lane <= ~lane;
      end

      for (int c = 0; c < 4; c++) begin
        if (read_grant[c]) begin
          if (read_symbol[c] == LAST_SYMBOL) begin
            read_symbol[c] <= 7'd0;
            read_entry[c]  <= entry_next(read_entry[c]);
          end else begin
            read_symbol[c] <= read_symbol[c] + 7'd1;
          end
        end

        if (read_tag_valid[3] && read_tag_carrier[3] == 2'(c)) begin
          prefetch_tail[c] <= next_place(prefetch_tail[c]);
        end

        // Markers ahead of the head slot are counted up to its drop count
        if (drain_grant[c] && marker_ready[c] && entry_held[c]) begin
          marks[c] <= marks[c] + 16'd1;
        end

        if (drain_grant[c] && !marker_ready[c]) begin
          prefetch_head[c] <= next_place(prefetch_head[c]);
          if (drain_symbol[c] == LAST_SYMBOL) begin
            drain_symbol[c] <= 7'd0;
            drain_entry[c]  <= entry_next(drain_entry[c]);
            marks[c]        <= 16'd0;
          end else begin
            drain_symbol[c] <= drain_symbol[c] + 7'd1;
          end
        end

        prefetch_have[c]  <= prefetch_have[c]
                           + {2'd0, read_tag_valid[3] && read_tag_carrier[3] == 2'(c)}
                           - {2'd0, drain_grant[c] && !marker_ready[c]};
        prefetch_count[c] <= prefetch_count[c]
                           + {2'd0, read_grant[c]}
                           - {2'd0, drain_grant[c] && !marker_ready[c]};
      end
    end
  end

  // ==========================================================================
  // Channel value
  // ==========================================================================

  logic        form_valid;
  logic        form_marker;
  logic [1:0]  form_carrier;
  logic        form_lane;
  logic        form_mod;
  logic [23:0] form_symbol;
  logic [31:0] form_anchor;
  logic [33:0] form_delta;
  logic [2:0]  form_fraction;
  logic        form_last;
  logic [3:0]  form_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= pick;
    end
  end

  // The datapath stage loads every cycle, qualified by form_valid
  always_ff @(posedge clk) begin
    if (pick) begin
      form_carrier <= pick_carrier;
    end
  end

  always_ff @(posedge clk) begin
    form_marker   <= marker_ready[pick_carrier];
    form_lane     <= lane;
    form_mod      <= sh_mod[pick_carrier];
    form_symbol   <= head_symbol[pick_carrier];
    form_anchor   <= head_anchor[pick_carrier];
    form_delta    <= head_delta[pick_carrier];
    form_fraction <= fraction[pick_carrier];
    form_last     <= ~marker_ready[pick_carrier] & (drain_symbol[pick_carrier] == LAST_SYMBOL);
    form_index    <= drain_entry[pick_carrier][3:0];
  end

  // H = Ha + (((Ha+1 - Ha) f) >>> 3) = (8 Ha + f (Ha+1 - Ha)) >>> 3
  logic [1:0][20:0] channel_sum;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      channel_sum[q] = {{2{form_anchor[16 * q + 15]}}, form_anchor[16 * q +: 16], 3'd0}
                     + (form_fraction[0] ? {{4{form_delta[17 * q + 16]}}, form_delta[17 * q +: 17]} : 21'd0)
                     + (form_fraction[1] ? {{3{form_delta[17 * q + 16]}}, form_delta[17 * q +: 17], 1'b0} : 21'd0)
                     + (form_fraction[2] ? {{2{form_delta[17 * q + 16]}}, form_delta[17 * q +: 17], 2'd0} : 21'd0);
    end
  end

  assign c_carrier   = form_carrier;
  assign c_index     = form_index;
  assign pop_valid   = form_valid & form_last;
  assign pop_carrier = form_carrier;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      form_busy[c] = form_valid & (form_carrier == 2'(c));
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid         <= 1'b0;
      iss_lane          <= 1'b0;
      iss_marker        <= 1'b0;
      iss_carrier       <= 2'd0;
      iss_mod           <= 1'b0;
      slot_done_valid   <= 1'b0;
      slot_done_carrier <= 2'd0;
    end else begin
      iss_valid         <= form_valid;
      slot_done_valid   <= form_valid & form_last;
      slot_done_carrier <= form_carrier;
      if (form_valid) begin
        iss_lane    <= form_lane;
        iss_marker  <= form_marker;
        iss_carrier <= form_carrier;
        iss_mod     <= form_mod;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form_valid) begin
      iss_yi      <= form_symbol[11:0];
      iss_yq      <= form_symbol[23:12];
      iss_hi      <= channel_sum[0][18:3];
      iss_hq      <= channel_sum[1][18:3];
      iss_inv     <= c_inv;
      iss_msb     <= c_msb;
    end
  end

  assign pipe_empty = (credit == CREDITS);

endmodule
