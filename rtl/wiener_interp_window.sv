// ============================================================================
// wiener_interp_window.sv : per-carrier windows of 16 estimates
// ============================================================================

module wiener_interp_window (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fill_valid,
  input  logic [1:0]            fill_carrier,
  input  logic [3:0]            fill_first,
  input  logic [3:0]            fill_last,
  input  logic                  fill_shift,
  input  logic [31:0]           fill_data,
  input  logic                  close_valid,
  input  logic [1:0]            close_carrier,
  input  logic [3:0]            close_first,
  input  logic                  close_shift,
  input  logic [31:0]           close_data,

  input  logic [1:0]            read_carrier,
  input  logic [1:0]            read_beat,
  output logic [5:0][31:0]      operand
);

  // Each window is a ring of 16 words. Position j of the window is word
  // base + j, so a shift by one estimate only moves the base.
  logic [3:0][15:0][31:0] estimate;
  logic [3:0][3:0]        base;

  // ==========================================================================
  // Range writes
  // ==========================================================================

  // A write covers positions first to last of one carrier, counted after
  // the shift that comes with it. A returning read and a close never meet
  // on one carrier.
  logic [3:0]       write_valid;
  logic [3:0][3:0]  write_first;
  logic [3:0][3:0]  write_last;
  logic [3:0]       write_shift;
  logic [3:0][31:0] write_data;
  logic [3:0][3:0]  write_base;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (fill_valid && fill_carrier == 2'(c)) begin
        write_valid[c] = 1'b1;
        write_first[c] = fill_first;
        write_last[c]  = fill_last;
        write_shift[c] = fill_shift;
        write_data[c]  = fill_data;
      end else begin
        write_valid[c] = close_valid & (close_carrier == 2'(c));
        write_first[c] = close_first;
        write_last[c]  = 4'd15;
        write_shift[c] = close_shift;
        write_data[c]  = close_data;
      end
      write_base[c] = base[c] + {3'd0, write_shift[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write_valid[c]) begin
          base[c] <= write_base[c];
        end
      end
    end
  end

  logic [3:0][15:0] hit;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 16; w++) begin
        hit[c][w] = write_valid[c]
                  & (write_first[c] <= 4'(4'(w) - write_base[c]))
                  & (4'(4'(w) - write_base[c]) <= write_last[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 16; w++) begin
        if (hit[c][w]) begin
          estimate[c][w] <= write_data[c];
        end
      end
    end
  end

  // ==========================================================================
  // Operands of one read beat
  // ==========================================================================

  // Beat k multiplies taps 6k to 6k + 5, and the third beat four taps only.
  // The six words start at word base + 6k of the carrier's ring, taken by a
  // rotation in steps of four words and then of one word.
  logic [15:0][31:0] selected;
  logic [3:0]        start;
  logic [8:0][31:0]  coarse;

  assign selected = estimate[read_carrier];
  assign start    = base[read_carrier] + ((read_beat == 2'd0) ? 4'd0 : (read_beat == 2'd1) ? 4'd6 : 4'd12);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      coarse[i] = selected[4'({start[3:2], 2'b00} + 4'(i))];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      operand[i] <= (read_beat == 2'd2 && i >= 4) ? 32'd0 : coarse[{2'b00, start[1:0]} + 4'(i)];
    end
  end

endmodule
