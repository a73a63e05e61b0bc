// ============================================================================
// eq_lane_metric.sv : distance metric of one constellation point
// ============================================================================

module eq_lane_metric (
  input  logic               clk,
  input  logic signed [16:0] zs_i,
  input  logic signed [16:0] zs_q,
  input  logic [15:0]        gain,
  input  logic [15:0]        point_next,
  input  logic [15:0]        energy_next,
  output logic [31:0]        metric
);

  // ==========================================================================
  // Point of this half
  // ==========================================================================

  logic [15:0]       point;
  logic [15:0]       energy;
  logic signed [7:0] s_i;
  logic signed [7:0] s_q;

  always_ff @(posedge clk) begin
    point  <= point_next;
    energy <= energy_next;
  end

  assign s_i = point[7:0];
  assign s_q = point[15:8];

  // ==========================================================================
  // Products
  // ==========================================================================

  // The 16 by 16 gain product is split on the energy byte
  logic [23:0]        gain_low;
  logic [23:0]        gain_high;
  logic signed [23:0] cross_i;
  logic signed [23:0] cross_q;

  always_ff @(posedge clk) begin
    gain_low  <= gain * energy[7:0];
    gain_high <= gain * energy[15:8];
    cross_i   <= zs_i * s_i;
    cross_q   <= zs_q * s_q;
  end

  // ==========================================================================
  // Metric
  // ==========================================================================

  // The metric G Ek - 128 (zs_i Si + zs_q Sq) lies between -2^27 - 2^16 and
  // 1.84 x 10^9 for any input, so it is formed modulo 2^32 without loss
  always_ff @(posedge clk) begin
    metric <= (32'(gain_high) << 8) + 32'(gain_low) - ((32'(cross_i) + 32'(cross_q)) << 7);
  end

endmodule
