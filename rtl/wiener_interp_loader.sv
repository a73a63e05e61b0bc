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

  // A poll round reads blocks 0 to 7 of every carrier in 64 cycles. A window
  // whose carrier polled through a whole round and the read latency holds
  // no word read more than 67 cycles ago. Block 7 of a burst is written at
  // least 128 cycles before the close of its slot 0, so such a window is
  // that burst's.
  localparam logic [6:0] POLL_FRESH = 7'd68;

  // ==========================================================================
  // Polling of blocks 0 to 7
  // ==========================================================================

  // Between bursts the idle window of a carrier takes blocks 0 to 7 of the
  // next burst, read again and again, so that the close of slot 0 finds
  // them in place. Polls use every second cycle of the port, in a fixed
  // order, and go before the builder.
  logic [5:0]      poll_count;
  logic [1:0]      poll_carrier;
  logic [2:0]      poll_block;
  logic            poll_read;
  logic [3:0][6:0] poll_time;

  assign poll_carrier = poll_count[2:1];
  assign poll_block   = poll_count[5:3];
  assign poll_read    = ~poll_count[0] & poll_enable[poll_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_count <= '0;
      poll_time  <= '0;
    end else begin
      poll_count <= poll_count + 6'd1;
      for (int c = 0; c < 4; c++) begin
        if (!poll_enable[c]) begin
          poll_time[c] <= 7'd0;
        end else if (poll_time[c] != 7'h7f) begin
          poll_time[c] <= poll_time[c] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      poll_fresh[c] = (poll_time[c] >= POLL_FRESH);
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
  logic       return_final;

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

  // Poll of block 0 fills positions 0 to 7, block k position 7 + k
  always_comb begin
    if (poll_read) begin
      request_tag = '{1'b1, 1'b1, poll_carrier,
                      (poll_block == 3'd0) ? 4'd0 : {1'b1, poll_block - 3'd1},
                      {1'b0, poll_block} + 4'd7, 1'b0, 1'b0};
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
  assign build_done   = {3'd0, return_final} << tag_stage3.carrier;

  assign fill_valid   = tag_stage3.valid & (~tag_stage3.poll | poll_enable[tag_stage3.carrier]);
  assign fill_carrier = tag_stage3.carrier;
  assign fill_first   = tag_stage3.first;
  assign fill_last    = tag_stage3.last;
  assign fill_shift   = tag_stage3.shift;
  assign fill_data    = pr_data;

endmodule
