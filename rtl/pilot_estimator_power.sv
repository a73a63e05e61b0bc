// ============================================================================
// pilot_estimator_power.sv : residual and signal power of a pilot block
// ============================================================================

module pilot_estimator_power (
  input  logic                     clk,
  input  logic signed [13:0]       sum_a,
  input  logic signed [13:0]       sum_b,
  input  logic        [3:0][23:0]  pilot,
  output logic        [27:0]       block_noise,
  output logic        [23:0]       block_signal
);

  // The block estimate is E = (A + B) + j (A - B), with
  // A = yq0 - yi1 - yq2 + yi3 and B = yi0 + yq1 - yi2 - yq3.
  // Each residual component (8 y - X) >>> 3 has X = +-2A or +-2B, so it
  // equals y + floor(-X / 8), which is y plus A or B divided by 4 and
  // rounded down. Ei^2 + Eq^2 equals 2 (A^2 + B^2).

  // ==========================================================================
  // Residuals
  // ==========================================================================

  logic signed [11:0] quarter_a;
  logic signed [11:0] quarter_b;
  logic signed [11:0] minus_a;
  logic signed [11:0] minus_b;
  logic               minus_a_carry;
  logic               minus_b_carry;

  // floor(-x / 4) = ~(x >>> 2) + (x[1:0] == 0)
  assign quarter_a     = 12'(sum_a >>> 2);
  assign quarter_b     = 12'(sum_b >>> 2);
  assign minus_a       = ~quarter_a;
  assign minus_b       = ~quarter_b;
  assign minus_a_carry = (sum_a[1:0] == 2'b00);
  assign minus_b_carry = (sum_b[1:0] == 2'b00);

  logic signed [11:0] component    [8];
  logic signed [11:0] offset       [8];
  logic               offset_carry [8];

  // Components in the order i0, q0, i1, q1, i2, q2, i3, q3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      component[2*k]     = pilot[k][11:0];
      component[2*k + 1] = pilot[k][23:12];
    end

    offset[0]       = minus_b;
    offset_carry[0] = minus_b_carry;
    offset[1]       = minus_a;
    offset_carry[1] = minus_a_carry;
    offset[2]       = quarter_a;
    offset_carry[2] = 1'b0;
    offset[3]       = minus_b;
    offset_carry[3] = minus_b_carry;
    offset[4]       = quarter_b;
    offset_carry[4] = 1'b0;
    offset[5]       = quarter_a;
    offset_carry[5] = 1'b0;
    offset[6]       = minus_a;
    offset_carry[6] = minus_a_carry;
    offset[7]       = quarter_b;
    offset_carry[7] = 1'b0;
  end

  logic signed [12:0] residual [8];
  logic signed [13:0] a_q;
  logic signed [13:0] b_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      residual[k] <= 13'(component[k]) + 13'(offset[k]) + {12'd0, offset_carry[k]};
    end
    a_q <= sum_a;
    b_q <= sum_b;
  end

  // ==========================================================================
  // Split squares
  // ==========================================================================

  // A residual is x = 64 h + l (h signed, l unsigned), so
  // x^2 = {h^2, l^2} + 128 h l, and the two squares never overlap.
  // A and B split as 128 h + l in the same way, x^2 = {h^2, l^2} + 256 h l.
  logic        [12:0] high_square     [8];
  logic        [11:0] low_square      [8];
  logic signed [13:0] product         [8];
  logic        [12:0] sum_high_square [2];
  logic        [13:0] sum_low_square  [2];
  logic signed [14:0] sum_cross       [2];
  logic signed [6:0]  sum_high        [2];
  logic        [6:0]  sum_low         [2];

  assign sum_high[0] = a_q[13:7];
  assign sum_low[0]  = a_q[6:0];
  assign sum_high[1] = b_q[13:7];
  assign sum_low[1]  = b_q[6:0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      high_square[k] <= 13'($signed(residual[k][12:6]) * $signed(residual[k][12:6]));
      low_square[k]  <= residual[k][5:0] * residual[k][5:0];
      product[k]     <= $signed(residual[k][12:6]) * $signed({1'b0, residual[k][5:0]});
    end

    for (int k = 0; k < 2; k++) begin
      sum_high_square[k] <= 13'(sum_high[k] * sum_high[k]);
      sum_low_square[k]  <= sum_low[k] * sum_low[k];
      sum_cross[k]       <= sum_high[k] * $signed({1'b0, sum_low[k]});
    end
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================

  logic signed [26:0] square_term     [8];
  logic signed [26:0] cross_term      [8];
  logic signed [27:0] sum_square_term [2];
  logic signed [27:0] sum_cross_term  [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      square_term[k] = {2'b00, high_square[k], low_square[k]};
      cross_term[k]  = 27'(product[k]) <<< 7;
    end
    for (int k = 0; k < 2; k++) begin
      sum_square_term[k] = {1'b0, sum_high_square[k], sum_low_square[k]};
      sum_cross_term[k]  = 28'(sum_cross[k]) <<< 8;
    end
  end

  logic [25:0] pair       [4];
  logic [26:0] sum_square [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair[j] <= 26'(square_term[2*j] + cross_term[2*j] + square_term[2*j + 1] + cross_term[2*j + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      sum_square[k] <= 27'(sum_square_term[k] + sum_cross_term[k]);
    end
  end

  // ==========================================================================
  // Block totals
  // ==========================================================================

  logic [27:0] noise_total;
  logic [27:0] signal_total;

  assign noise_total  = 28'(pair[0]) + 28'(pair[1]) + 28'(pair[2]) + 28'(pair[3]);
  assign signal_total = 28'(sum_square[0]) + 28'(sum_square[1]);

  always_ff @(posedge clk) begin
    block_noise  <= noise_total >> 2;
    block_signal <= 24'(signal_total >> 5);
  end

endmodule
