// ============================================================================
// wiener_interp_queue.sv : per-carrier queues of closed admitted slots
// ============================================================================

module wiener_interp_queue (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cl_valid,
  input  logic [1:0]            cl_carrier,
  input  logic [7:0]            cl_slot,
  input  logic [3:0]            cl_span,
  input  logic [6:0]            cl_last_ptr,
  input  logic                  cl_dropped,
  input  logic [2:0]            cl_class,
  input  logic                  rc_valid,
  input  logic [1:0]            rc_carrier,
  input  logic [13:0]           rc_inv,
  input  logic [4:0]            rc_msb,
  output logic                  close_follows,

  input  logic                  mark_valid,
  input  logic [1:0]            mark_carrier,
  input  logic                  mark_entry,
  input  logic                  pop_valid,
  input  logic [1:0]            pop_carrier,

  input  logic [3:0][3:0]       a_index,
  output logic [3:0][2:0]       a_class,
  input  logic [1:0]            w_carrier,
  output logic [2:0]            w_low,
  output logic [3:0]            w_span,
  output logic [6:0]            w_ptr,
  output logic                  w_follows,
  input  logic [3:0][3:0]       b_index,
  output logic [3:0][15:0]      b_drops,
  output logic [3:0]            b_rc_ok,
  input  logic [3:0][3:0]       h_index,
  output logic [3:0][6:0]       h_start,
  input  logic [1:0]            c_carrier,
  input  logic [3:0]            c_index,
  output logic [13:0]           c_inv,
  output logic [4:0]            c_msb,

  output logic [3:0][4:0]       tail,
  output logic [3:0][4:0]       head,
  output logic [3:0][15:0]      pending,
  output logic [4:0]            class_busy
);

  localparam int DEPTH = 10;

  // Queue pointers are a wrap bit over an entry index of 0 to 9
  function automatic logic [4:0] entry_next(input logic [4:0] pointer);
    entry_next = (pointer[3:0] == 4'd9) ? {~pointer[4], 4'd0} : pointer + 5'd1;
  endfunction

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // The entry keeps min(n, 7) as low, since only slots 0 to 6 clamp their
  // oldest window positions
  logic [3:0][DEPTH-1:0][2:0]  entry_low;
  logic [3:0][DEPTH-1:0][3:0]  entry_span;
  logic [3:0][DEPTH-1:0][6:0]  entry_ptr;
  logic [3:0][DEPTH-1:0]       entry_follows;
  logic [3:0][DEPTH-1:0][2:0]  entry_class;
  logic [3:0][DEPTH-1:0][13:0] entry_inv;
  logic [3:0][DEPTH-1:0][4:0]  entry_msb;
  logic [3:0][DEPTH-1:0]       entry_rc_ok;
  logic [3:0][DEPTH-1:0][15:0] entry_drops;

  logic [3:0]      gap;
  logic [3:0][3:0] rc_index;
  logic [2:0]      pop_class;

  // ==========================================================================
  // Close decode
  // ==========================================================================

  logic       admit;
  logic       rc_with_close;
  logic [15:0] close_drops;
  logic       take_pending;
  logic [2:0] close_low;

  assign admit         = cl_valid & ~cl_dropped;
  assign rc_with_close = rc_valid & admit & (rc_carrier == cl_carrier);
  assign take_pending  = mark_valid & ~mark_entry & (mark_carrier == cl_carrier);
  assign close_drops   = pending[cl_carrier] - {15'd0, take_pending};
  assign close_low     = (cl_slot < 8'd7) ? cl_slot[2:0] : 3'd7;

  // Every slot of a burst closes in order, so the slot follows the previous
  // admitted close unless it opens the burst or a drop came between
  assign close_follows = (cl_slot != 8'd0) & ~gap[cl_carrier];

  // ==========================================================================
  // Pointers and drop counts
  // ==========================================================================

  logic [3:0] count_drop;
  logic [3:0] take_drop;

  // The count of drops still owed a marker saturates at 65,535, the range of
  // SLOT_DROPS; a drop that finds it there gives no marker
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_drop[c] = cl_valid & cl_dropped & (cl_carrier == 2'(c)) & (pending[c] != 16'hffff);
      take_drop[c]  = mark_valid & ~mark_entry & (mark_carrier == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail     <= '0;
      head     <= '0;
      pending  <= '0;
      gap      <= '0;
      rc_index <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cl_valid && cl_carrier == 2'(c)) begin
          gap[c] <= cl_dropped;
        end

        if (admit && cl_carrier == 2'(c)) begin
          tail[c]     <= entry_next(tail[c]);
          rc_index[c] <= tail[c][3:0];
          pending[c]  <= 16'd0;
        end else begin
          pending[c] <= pending[c] + {15'd0, count_drop[c]} - {15'd0, take_drop[c]};
        end

        if (pop_valid && pop_carrier == 2'(c)) begin
          head[c] <= entry_next(head[c]);
        end
      end
    end
  end

  // The framer's admission cap must keep every queue within its depth
  queue_room: assert property (@(posedge clk)
    admit |-> (tail[cl_carrier] != {~head[cl_carrier][4], head[cl_carrier][3:0]}));

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (admit && cl_carrier == 2'(c) && tail[c][3:0] == 4'(i)) begin
          entry_low[c][i]     <= close_low;
          entry_span[c][i]    <= cl_span;
          entry_ptr[c][i]     <= cl_last_ptr;
          entry_follows[c][i] <= close_follows;
          entry_class[c][i]   <= cl_class;
          entry_drops[c][i]   <= close_drops;
        end

        if ((admit && cl_carrier == 2'(c) && tail[c][3:0] == 4'(i))
            || (rc_valid && !rc_with_close && rc_carrier == 2'(c) && rc_index[c] == 4'(i))) begin
          entry_inv[c][i]   <= rc_inv;
          entry_msb[c][i]   <= rc_msb;
          entry_rc_ok[c][i] <= rc_valid & (rc_carrier == 2'(c));
        end
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Indices 10 to 15 never occur and read as 0
  always_comb begin
    a_class   = '0;
    w_low     = '0;
    w_span    = '0;
    w_ptr     = '0;
    w_follows = '0;
    b_drops   = '0;
    b_rc_ok   = '0;
    c_inv     = '0;
    c_msb     = '0;
    pop_class = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (a_index[c] == 4'(i)) begin
          a_class[c] = entry_class[c][i];
        end
        if (w_carrier == 2'(c) && a_index[c] == 4'(i)) begin
          w_low     = entry_low[c][i];
          w_span    = entry_span[c][i];
          w_ptr     = entry_ptr[c][i];
          w_follows = entry_follows[c][i];
        end
        if (b_index[c] == 4'(i)) begin
          b_drops[c] = entry_drops[c][i];
          b_rc_ok[c] = entry_rc_ok[c][i];
        end
        if (c_carrier == 2'(c) && c_index == 4'(i)) begin
          c_inv = entry_inv[c][i];
          c_msb = entry_msb[c][i];
        end
        if (pop_carrier == 2'(c) && head[c][3:0] == 4'(i)) begin
          pop_class = entry_class[c][i];
        end
      end
    end
  end

  // First pilot store row of the window of each carrier's entry h_index
  always_comb begin
    h_start = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (h_index[c] == 4'(i)) begin
          h_start[c] = entry_ptr[c][i] - {3'd0, entry_span[c][i]} - {4'd0, entry_low[c][i]};
        end
      end
    end
  end

  // ==========================================================================
  // Classes held
  // ==========================================================================

  // Held slots per class, up to ten per carrier. The class of a close in
  // flight counts too, so a class never looks free between the estimator's
  // latch and the entry write.
  logic [4:0][5:0] class_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_count <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        class_count[k] <= class_count[k]
                        + {5'd0, admit && cl_class == 3'(k)}
                        - {5'd0, pop_valid && pop_class == 3'(k)};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      class_busy[k] = (class_count[k] != 6'd0) | (admit & (cl_class == 3'(k)));
    end
  end

endmodule
