// ============================================================================
// eq_lane_min.sv : per-bit metric minima over both halves
// ============================================================================

module eq_lane_min (
  input  logic              clk,
  input  logic [15:0][31:0] metric,
  input  logic              hold_first,
  input  logic              use_second,
  output logic [4:0][31:0]  min_zero,
  output logic [4:0][31:0]  min_one
);

  function automatic logic [31:0] lower(input logic [31:0] a, input logic [31:0] b);
    return ($signed(b) < $signed(a)) ? b : a;
  endfunction

  // ==========================================================================
  // Levels 1 and 2
  // ==========================================================================

  // Index j of a metric is bits 3:0 of its point. Pairs share bits 3:1 and
  // feed bits 1 to 3, while bit 0 takes the even and odd points apart.
  logic [7:0][31:0] pair;
  logic [3:0][31:0] even_1;
  logic [3:0][31:0] odd_1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair[i] = lower(metric[2*i], metric[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      even_1[i] = lower(metric[4*i], metric[4*i+2]);
      odd_1[i]  = lower(metric[4*i+1], metric[4*i+3]);
    end
  end

  logic [1:0][31:0] even_2;
  logic [1:0][31:0] odd_2;
  logic [1:0][31:0] bit1_zero_2;
  logic [1:0][31:0] bit1_one_2;
  logic [3:0][31:0] quad;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      even_2[i]      <= lower(even_1[2*i], even_1[2*i+1]);
      odd_2[i]       <= lower(odd_1[2*i], odd_1[2*i+1]);
      bit1_zero_2[i] <= lower(pair[4*i], pair[4*i+2]);
      bit1_one_2[i]  <= lower(pair[4*i+1], pair[4*i+3]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] <= lower(pair[2*i], pair[2*i+1]);
    end
  end

  // ==========================================================================
  // Level 3, minima of one half
  // ==========================================================================

  logic [3:0][31:0] half_zero;
  logic [3:0][31:0] half_one;
  logic [31:0]      half_all;

  assign half_zero[0] = lower(even_2[0], even_2[1]);
  assign half_one[0]  = lower(odd_2[0], odd_2[1]);
  assign half_zero[1] = lower(bit1_zero_2[0], bit1_zero_2[1]);
  assign half_one[1]  = lower(bit1_one_2[0], bit1_one_2[1]);
  assign half_zero[2] = lower(quad[0], quad[2]);
  assign half_one[2]  = lower(quad[1], quad[3]);
  assign half_zero[3] = lower(quad[0], quad[1]);
  assign half_one[3]  = lower(quad[2], quad[3]);
  assign half_all     = lower(half_zero[3], half_one[3]);

  // ==========================================================================
  // Level 4, both halves
  // ==========================================================================

  logic [3:0][31:0] first_zero;
  logic [3:0][31:0] first_one;
  logic [31:0]      first_all;

  always_ff @(posedge clk) begin
    if (hold_first) begin
      first_zero <= half_zero;
      first_one  <= half_one;
      first_all  <= half_all;
    end
  end

  // The second half holds points 16 to 31, which only 32APSK uses. Its
  // minimum over all 16 points is the bit 4 = 1 hypothesis.
  logic [3:0] second_zero_lower;
  logic [3:0] second_one_lower;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      second_zero_lower[b] = use_second && ($signed(half_zero[b]) < $signed(first_zero[b]));
      second_one_lower[b]  = use_second && ($signed(half_one[b]) < $signed(first_one[b]));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      min_zero[b] <= second_zero_lower[b] ? half_zero[b] : first_zero[b];
      min_one[b]  <= second_one_lower[b] ? half_one[b] : first_one[b];
    end
    min_zero[4] <= first_all;
    min_one[4]  <= half_all;
  end

endmodule
