// ============================================================================
// wiener_interp.sv : Wiener interpolation of channel estimates and drain
// ============================================================================

module wiener_interp #(
  parameter int NUM_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cl_valid,
  input  logic [1:0]            cl_carrier,
  input  logic [7:0]            cl_slot,
  input  logic [7:0]            cl_last,
  input  logic [6:0]            cl_last_ptr,
  input  logic [6:0]            cl_next_ptr,
  input  logic [31:0]           cl_est,
  input  logic                  cl_dropped,
  input  logic [2:0]            cl_class,
  input  logic                  rc_valid,
  input  logic [1:0]            rc_carrier,
  input  logic [13:0]           rc_inv,
  input  logic [4:0]            rc_msb,

  input  logic [3:0]            sh_mod,
  input  logic [3:0][12:0]      ring_free,

  output logic                  pr_valid,
  output logic [1:0]            pr_carrier,
  output logic [6:0]            pr_block,
  input  logic [31:0]           pr_data,
  output logic                  cr_valid,
  output logic [7:0]            cr_row,
  input  logic [2:0][31:0]      cr_data,
  output logic                  sb_rd_valid,
  output logic [1:0]            sb_rd_carrier,
  input  logic [23:0]           sb_rd_data,

  input  logic                  credit_return,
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
  output logic [3:0]            hold_any,
  output logic [3:0][6:0]       hold_low,
  output logic [3:0][6:0]       hold_span,
  output logic [3:0]            busy,
  output logic [4:0]            class_busy,
  output logic                  pipe_empty
);

  // ==========================================================================
  // Close decode
  // ==========================================================================

  // Distance from the slot to its last usable block: 8 at a normal close,
  // 0 to 7 at a burst end
  logic [3:0] close_span;
  logic       admit;
  logic       close_follows;

  assign close_span = 4'(cl_last - cl_slot);
  assign admit      = cl_valid & ~cl_dropped;

  // ==========================================================================
  // Slot queues
  // ==========================================================================

  logic [3:0][4:0]  tail;
  logic [3:0][4:0]  head;
  logic [3:0][15:0] pending;
  logic [3:0][4:0]  anchor_entry;
  logic [3:0][3:0]  a_index;
  logic [3:0][2:0]  a_class;
  logic [1:0]       build_carrier;
  logic [2:0]       build_low;
  logic [3:0]       build_span;
  logic [6:0]       build_ptr;
  logic             build_follows;
  logic [3:0][3:0]  b_index;
  logic [3:0][15:0] b_drops;
  logic [3:0]       b_rc_ok;
  logic [3:0][3:0]  hold_entry;
  logic [3:0][6:0]  hold_start;
  logic [1:0]       c_carrier;
  logic [3:0]       c_index;
  logic [13:0]      c_inv;
  logic [4:0]       c_msb;
  logic             mark_valid;
  logic [1:0]       mark_carrier;
  logic             mark_entry;
  logic             pop_valid;
  logic [1:0]       pop_carrier;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      a_index[c] = anchor_entry[c][3:0];
    end
  end

  wiener_interp_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .cl_valid      (cl_valid),
    .cl_carrier    (cl_carrier),
    .cl_slot       (cl_slot),
    .cl_span       (close_span),
    .cl_last_ptr   (cl_last_ptr),
    .cl_dropped    (cl_dropped),
    .cl_class      (cl_class),
    .rc_valid      (rc_valid),
    .rc_carrier    (rc_carrier),
    .rc_inv        (rc_inv),
    .rc_msb        (rc_msb),
    .close_follows (close_follows),
    .mark_valid    (mark_valid),
    .mark_carrier  (mark_carrier),
    .mark_entry    (mark_entry),
    .pop_valid     (pop_valid),
    .pop_carrier   (pop_carrier),
    .a_index       (a_index),
    .a_class       (a_class),
    .w_carrier     (build_carrier),
    .w_low         (build_low),
    .w_span        (build_span),
    .w_ptr         (build_ptr),
    .w_follows     (build_follows),
    .b_index       (b_index),
    .b_drops       (b_drops),
    .b_rc_ok       (b_rc_ok),
    .h_index       (hold_entry),
    .h_start       (hold_start),
    .c_carrier     (c_carrier),
    .c_index       (c_index),
    .c_inv         (c_inv),
    .c_msb         (c_msb),
    .tail          (tail),
    .head          (head),
    .pending       (pending),
    .class_busy    (class_busy)
  );

  // ==========================================================================
  // Window of the slot under anchor computation
  // ==========================================================================

  logic [3:0][4:0] anchor_next;
  logic [3:0]      window_ok;
  logic [3:0]      building;
  logic [3:0]      burst_done;
  logic [3:0][6:0] next_ptr;

  logic [3:0]      window_busy;
  logic [3:0]      ring_space;
  logic [3:0]      build_done;
  logic [3:0]      poll_enable;
  logic [3:0]      poll_fresh;

  // Queue pointers are a wrap bit over an entry index of 0 to 9
  function automatic logic [4:0] entry_next(input logic [4:0] pointer);
    entry_next = (pointer[3:0] == 4'd9) ? {~pointer[4], 4'd0} : pointer + 5'd1;
  endfunction

  logic [3:0]      anchor_held;
  logic [3:0]      own_close;
  logic [3:0]      new_head;
  logic [3:0]      fast_follow;
  logic [3:0]      fast_poll;
  logic [3:0]      fast_build;
  logic [3:0]      setup;
  logic [3:0]      complete;

  // A close whose carrier has no slot waiting for anchors becomes the slot
  // under computation at once: a following slot shifts the window and takes
  // its newest estimate, a slot 0 finds blocks 0 to 7 polled, and any other
  // slot is built from the pilot store. A queued slot reaches the window
  // after the slot before it and reads what it needs from the pilot store.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      anchor_held[c] = (anchor_entry[c] != tail[c]);
      own_close[c]   = cl_valid & (cl_carrier == 2'(c));
      new_head[c]    = admit & own_close[c] & ~anchor_held[c] & ~window_busy[c];
      fast_follow[c] = new_head[c] & close_follows;
      fast_poll[c]   = new_head[c] & ~close_follows & (cl_slot == 8'd0) & poll_fresh[c];
      fast_build[c]  = new_head[c] & ~fast_follow[c] & ~fast_poll[c];
      setup[c]       = anchor_held[c] & ~window_ok[c] & ~building[c] & ~window_busy[c];
      complete[c]    = anchor_held[c] & (anchor_next[c] == 5'd16) & ~window_busy[c];

      // Between bursts an idle window polls blocks 0 to 7 of the next
      // burst, from the row that the last close names (cl_next_ptr). A
      // close of the carrier ends the polling at once.
      poll_enable[c] = burst_done[c] & ~anchor_held[c] & ~window_busy[c] & ~own_close[c];
    end
  end

  // The newest estimate goes to position 15, and for a polled slot 0 also
  // to the positions clamped to it (all of them when it is block 0)
  logic       close_write;
  logic [3:0] close_first;

  assign close_write = |(fast_follow | fast_poll);
  assign close_first = close_follows ? 4'd15 : (close_span == 4'd0) ? 4'd0 : close_span + 4'd7;

  logic             fill_valid;
  logic [1:0]       fill_carrier;
  logic [3:0]       fill_first;
  logic [3:0]       fill_last;
  logic             fill_shift;
  logic [31:0]      fill_data;
  logic [1:0]       read_carrier;
  logic [1:0]       read_beat;
  logic [5:0][31:0] operand;

  wiener_interp_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_carrier  (fill_carrier),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_shift    (fill_shift),
    .fill_data     (fill_data),
    .close_valid   (close_write),
    .close_carrier (cl_carrier),
    .close_first   (close_first),
    .close_shift   (close_follows),
    .close_data    (cl_est),
    .read_carrier  (read_carrier),
    .read_beat     (read_beat),
    .operand       (operand)
  );

  wiener_interp_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .build_request (building),
    .build_carrier (build_carrier),
    .build_low     (build_low),
    .build_span    (build_span),
    .build_ptr     (build_ptr),
    .build_follows (build_follows),
    .build_done    (build_done),
    .poll_enable   (poll_enable),
    .poll_base     (next_ptr),
    .poll_fresh    (poll_fresh),
    .pr_valid      (pr_valid),
    .pr_carrier    (pr_carrier),
    .pr_block      (pr_block),
    .pr_data       (pr_data),
    .fill_valid    (fill_valid),
    .fill_carrier  (fill_carrier),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_shift    (fill_shift),
    .fill_data     (fill_data)
  );

  // ==========================================================================
  // Anchor engine
  // ==========================================================================

  logic [3:0][3:0] precedence;
  logic            engine_free;
  logic [3:0]      fast_start;
  logic [3:0]      ready_start;
  logic [3:0]      start;
  logic            start_valid;
  logic [1:0]      start_carrier;
  logic [2:0]      start_class;
  logic [3:0]      start_anchor;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fast_start[c]  = (fast_follow[c] | fast_poll[c]) & ring_space[c];
      ready_start[c] = anchor_held[c] & window_ok[c] & (anchor_next[c] != 5'd16) & ring_space[c];
    end
  end

  // A fresh close goes first, then the carriers in drain order
  always_comb begin
    start = '0;
    if (engine_free) begin
      if (|fast_start) begin
        start = fast_start;
      end else begin
        for (int c = 0; c < 4; c++) begin
          start[c] = ready_start[c];
          for (int other = 0; other < 4; other++) begin
            if (ready_start[other] && precedence[other][c]) begin
              start[c] = 1'b0;
            end
          end
        end
      end
    end
  end

  assign start_valid   = |start;
  assign start_carrier = {start[3] | start[2], start[3] | start[1]};
  assign start_class   = (|fast_start) ? cl_class : a_class[start_carrier];
  assign start_anchor  = (|fast_start) ? 4'd0 : anchor_next[start_carrier][3:0];

  logic [3:0][31:0] head_anchor;
  logic [3:0][33:0] head_delta;
  logic [3:0]       head_anchor_ready;
  logic [3:0]       head_delta_ready;
  logic [3:0]       advance;

  wiener_interp_anchor #(
    .NUM_LANES (NUM_LANES)
  ) u_anchor (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_valid       (start_valid),
    .start_carrier     (start_carrier),
    .start_class       (start_class),
    .start_anchor      (start_anchor),
    .engine_free       (engine_free),
    .ring_space        (ring_space),
    .window_busy       (window_busy),
    .cr_valid          (cr_valid),
    .cr_row            (cr_row),
    .cr_data           (cr_data),
    .read_carrier      (read_carrier),
    .read_beat         (read_beat),
    .operand           (operand),
    .advance           (advance),
    .head_anchor       (head_anchor),
    .head_delta        (head_delta),
    .head_anchor_ready (head_anchor_ready),
    .head_delta_ready  (head_delta_ready)
  );

  // ==========================================================================
  // Anchor progress per carrier
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_entry <= '0;
      anchor_next  <= '0;
      window_ok    <= '0;
      building     <= '0;
      burst_done   <= '1;
      next_ptr     <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (own_close[c]) begin
          burst_done[c] <= (cl_slot == cl_last);
          next_ptr[c]   <= cl_next_ptr;
        end

        if (complete[c]) begin
          anchor_entry[c] <= entry_next(anchor_entry[c]);
          anchor_next[c]  <= 5'd0;
          window_ok[c]    <= 1'b0;
        end else begin
          if (fast_follow[c] || fast_poll[c] || build_done[c]) begin
            window_ok[c] <= 1'b1;
          end
          if (start[c]) begin
            anchor_next[c] <= anchor_next[c] + 5'd1;
          end
        end

        if (fast_build[c] || setup[c]) begin
          building[c] <= 1'b1;
        end else if (build_done[c]) begin
          building[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pilot store rows held
  // ==========================================================================

  // Queued slots whose windows are not yet in the window registers read
  // them from the pilot store later, however long the drain waits. Their
  // rows, from the first row of the oldest such window to the last block
  // of the newest queued slot, are held against the estimator's writes.
  logic [3:0][4:0] hold_pointer;
  logic [3:0]      hold_live;
  logic [3:0][6:0] newest_ptr;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hold_pointer[c] = window_ok[c] ? entry_next(anchor_entry[c]) : anchor_entry[c];
      hold_entry[c]   = hold_pointer[c][3:0];
      hold_live[c]    = anchor_held[c] & (hold_pointer[c] != tail[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (admit && cl_carrier == 2'(c)) begin
        newest_ptr[c] <= cl_last_ptr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_any  <= '0;
      hold_low  <= '0;
      hold_span <= '0;
    end else begin
      hold_any  <= hold_live;
      hold_low  <= hold_start;
      for (int c = 0; c < 4; c++) begin
        hold_span[c] <= newest_ptr[c] - hold_start[c];
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [3:0] form_busy;

  wiener_interp_drain #(
    .NUM_LANES (NUM_LANES)
  ) u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .tail              (tail),
    .pending           (pending),
    .b_index           (b_index),
    .b_drops           (b_drops),
    .b_rc_ok           (b_rc_ok),
    .c_carrier         (c_carrier),
    .c_index           (c_index),
    .c_inv             (c_inv),
    .c_msb             (c_msb),
    .head_anchor       (head_anchor),
    .head_delta        (head_delta),
    .head_anchor_ready (head_anchor_ready),
    .head_delta_ready  (head_delta_ready),
    .advance           (advance),
    .sh_mod            (sh_mod),
    .ring_free         (ring_free),
    .precedence        (precedence),
    .sb_rd_valid       (sb_rd_valid),
    .sb_rd_carrier     (sb_rd_carrier),
    .sb_rd_data        (sb_rd_data),
    .credit_return     (credit_return),
    .mark_valid        (mark_valid),
    .mark_carrier      (mark_carrier),
    .mark_entry        (mark_entry),
    .pop_valid         (pop_valid),
    .pop_carrier       (pop_carrier),
    .form_busy         (form_busy),
    .iss_valid         (iss_valid),
    .iss_lane          (iss_lane),
    .iss_marker        (iss_marker),
    .iss_carrier       (iss_carrier),
    .iss_mod           (iss_mod),
    .iss_yi            (iss_yi),
    .iss_yq            (iss_yq),
    .iss_hi            (iss_hi),
    .iss_hq            (iss_hq),
    .iss_inv           (iss_inv),
    .iss_msb           (iss_msb),
    .slot_done_valid   (slot_done_valid),
    .slot_done_carrier (slot_done_carrier),
    .pipe_empty        (pipe_empty)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      busy[c] = (head[c] != tail[c]) | (pending[c] != 16'd0) | form_busy[c];
    end
  end

endmodule
