// ============================================================================
// wiener_interp_loader.sv : pilot store reads for the windows
// ============================================================================

module wiener_interp_loader (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            build_request,
  output logic [1:0]            build_carrier,
  input  logic [2:0]            build_low,
  input  logic [3:0]            build_span,
  input  logic [6:0]            build_ptr,
  input  logic                  build_follows,
  output logic [3:0]            build_done,

  input  logic [3:0]            poll_enable,
  input  logic [3:0][6:0]       poll_base,
  output logic [3:0]            poll_fresh,

  output logic                  pr_valid,
  output logic [1:0]            pr_carrier,
  output logic [6:0]            pr_block,
  input  logic [31:0]           pr_data,

  output logic                  fill_valid,
  output logic [1:0]            fill_carrier,
  output logic [3:0]            fill_first,
  output logic [3:0]            fill_last,
  output logic                  fill_shift,
  output logic [31:0]           fill_data
);

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Each read carries its destination through the three cycles of the port
  typedef struct packed {
    logic       valid;
    logic       poll;
    logic [1:0] carrier;
    logic [3:0] first;
    logic [3:0] last;
    logic       shift;
    logic       final_read;
  } read_tag_t;

  read_tag_t request_tag;
  read_tag_t tag_stage1;
  read_tag_t tag_stage2;
  read_tag_t tag_stage3;
  logic      return_final;
  logic      return_pass;

  // ==========================================================================
  // Polling of blocks 0 to 7
  // ==========================================================================

  // Between bursts the idle window of a carrier takes blocks 0 to 7 of the
  // next burst, read again and again, so that the close of slot 0 finds
  // them in place. A carrier that starts polling reads one pass at once,
  // then one block in its turn, every fourth cycle. Polls go before the
  // builder.
  //
  // Block 7 of a burst is written at least 128 cycles before the close of
  // its slot 0, so a window is that burst's when the last pass that
  // returned began less than 127 cycles before. Its age is counted rather
  // than bounded, because passes of other carriers can take the turns.
  localparam logic [6:0] POLL_AGE_LIMIT = 7'd120;

  logic [1:0]      poll_turn;
  logic [3:0]      poll_first;
  logic [3:0][2:0] poll_next;
  logic [3:0][6:0] pass_age;
  logic [3:0][6:0] ending_age;
  logic [3:0][6:0] window_age;
  logic            poll_urgent;
  logic [1:0]      poll_carrier;
  logic [2:0]      poll_block;
  logic            poll_read;

  always_comb begin
    poll_urgent  = 1'b0;
    poll_carrier = poll_turn;
    for (int c = 3; c >= 0; c--) begin
      if (poll_enable[c] && poll_first[c]) begin
        poll_urgent  = 1'b1;
        poll_carrier = 2'(c);
      end
    end
  end

  assign poll_block = poll_next[poll_carrier];
  assign poll_read  = poll_urgent | poll_enable[poll_turn];

  // Ages count from the first read of a pass, and the age of a pass moves
  // to the window when its last read returns. The next pass may have begun
  // by then. A window age of 127 marks a window without a whole pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_turn  <= 2'd0;
      poll_first <= '1;
      poll_next  <= '0;
      pass_age   <= '1;
      ending_age <= '1;
      window_age <= '1;
    end else begin
      poll_turn <= poll_turn + 2'd1;
      for (int c = 0; c < 4; c++) begin
        if (pass_age[c] != 7'h7f) begin
          pass_age[c] <= pass_age[c] + 7'd1;
        end
        if (ending_age[c] != 7'h7f) begin
          ending_age[c] <= ending_age[c] + 7'd1;
        end
        if (window_age[c] != 7'h7f) begin
          window_age[c] <= window_age[c] + 7'd1;
        end

        if (!poll_enable[c]) begin
          poll_first[c] <= 1'b1;
          poll_next[c]  <= 3'd0;
          window_age[c] <= 7'h7f;
        end else begin
          if (poll_read && poll_carrier == 2'(c)) begin
            poll_next[c] <= poll_block + 3'd1;
            if (poll_block == 3'd0) begin
              pass_age[c] <= 7'd0;
            end
            if (poll_block == 3'd7) begin
              poll_first[c] <= 1'b0;
              ending_age[c] <= pass_age[c] + 7'd1;
            end
          end
          if (return_pass && tag_stage3.carrier == 2'(c)) begin
            window_age[c] <= ending_age[c] + 7'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      poll_fresh[c] = (window_age[c] < POLL_AGE_LIMIT);
    end
  end

  // ==========================================================================
  // Window builder
  // ==========================================================================

  // Walks the window positions of one queued slot from the oldest block to
  // the newest, one read each. The first read also fills the positions
  // clamped to block 0, the last those clamped to the last usable block. A
  // following slot reads only its newest block, into position 15 after a
  // shift.
  logic       build_busy;
  logic       build_walk;
  logic       build_start;
  logic [3:0] build_position;
  logic [1:0] build_choice;
  logic       build_any;

  logic [3:0] start_position;
  logic [3:0] end_position;
  logic [3:0] position;
  logic       build_final;
  logic       build_read;
  logic [3:0] range_first;
  logic [3:0] range_last;
  logic [6:0] build_block;

  always_comb begin
    build_any    = 1'b0;
    build_choice = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (build_request[c]) begin
        build_any    = 1'b1;
        build_choice = 2'(c);
      end
    end
  end

  assign start_position = build_follows ? 4'd15 : 4'(4'd7 - {1'b0, build_low});
  assign end_position   = build_follows ? 4'd15 : 4'(4'd7 + build_span);
  assign position       = build_start ? start_position : build_position;
  assign build_final    = (position == end_position);
  assign build_read     = build_walk & ~poll_read;
  assign range_first    = (build_start && !build_follows) ? 4'd0 : position;
  assign range_last     = build_final ? 4'd15 : position;
  assign build_block    = build_ptr - {3'd0, 4'(end_position - position)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_busy     <= 1'b0;
      build_walk     <= 1'b0;
      build_start    <= 1'b0;
      build_carrier  <= 2'd0;
      build_position <= 4'd0;
    end else begin
      if (!build_busy) begin
        if (build_any) begin
          build_busy    <= 1'b1;
          build_walk    <= 1'b1;
          build_start   <= 1'b1;
          build_carrier <= build_choice;
        end
      end else begin
        if (build_read) begin
          build_start    <= 1'b0;
          build_position <= position + 4'd1;
          if (build_final) begin
            build_walk <= 1'b0;
          end
        end
        if (return_final) begin
          build_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pilot store port
  // ==========================================================================

  assign pr_valid   = poll_read | build_walk;
  assign pr_carrier = poll_read ? poll_carrier : build_carrier;
  assign pr_block   = poll_read ? poll_base[poll_carrier] + {4'd0, poll_block} : build_block;

  // Poll of block 0 fills positions 0 to 7, block k position 7 + k. Block 7
  // ends a pass.
  always_comb begin
    if (poll_read) begin
      request_tag = '{1'b1, 1'b1, poll_carrier,
                      (poll_block == 3'd0) ? 4'd0 : {1'b1, poll_block - 3'd1},
                      {1'b0, poll_block} + 4'd7, 1'b0,
                      (poll_block == 3'd7)};
    end else begin
      request_tag = '{build_walk, 1'b0, build_carrier, range_first, range_last, build_follows, build_final};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage1 <= '0;
      tag_stage2 <= '0;
      tag_stage3 <= '0;
    end else begin
      tag_stage1 <= request_tag;
      tag_stage2 <= tag_stage1;
      tag_stage3 <= tag_stage2;
    end
  end

  // A poll read that returns after its carrier stopped polling lands nowhere
  assign return_final = tag_stage3.valid & ~tag_stage3.poll & tag_stage3.final_read;
  assign return_pass  = tag_stage3.valid & tag_stage3.poll & tag_stage3.final_read;
  assign build_done   = {3'd0, return_final} << tag_stage3.carrier;

  assign fill_valid   = tag_stage3.valid & (~tag_stage3.poll | poll_enable[tag_stage3.carrier]);
  assign fill_carrier = tag_stage3.carrier;
  assign fill_first   = tag_stage3.first;
  assign fill_last    = tag_stage3.last;
  assign fill_shift   = tag_stage3.shift;
  assign fill_data    = pr_data;

endmodule
