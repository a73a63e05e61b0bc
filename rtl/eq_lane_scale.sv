// ============================================================================
// eq_lane_scale.sv : noise scaling, rounding and saturation of one LLR
// ============================================================================

module eq_lane_scale (
  input  logic              clk,
  input  logic [31:0]       min_zero,
  input  logic [31:0]       min_one,
  input  logic [13:0]       inv,
  input  logic [5:0]        shift,
  input  logic              clear,
  output logic [5:0]        llr
);

  // ==========================================================================
  // Metric difference
  // ==========================================================================

  logic signed [32:0] difference;
  logic signed [24:0] dt;

  assign difference = $signed(min_one) - $signed(min_zero);

  always_ff @(posedge clk) begin
    dt <= 25'(difference >>> 8);
  end

  // ==========================================================================
  // Product with the reciprocal
  // ==========================================================================

  logic signed [14:0] inv_signed;
  logic signed [38:0] product;

  assign inv_signed = {1'b0, inv};

  always_ff @(posedge clk) begin
    product <= dt * inv_signed;
  end

  // ==========================================================================
  // Rounding shift and saturation
  // ==========================================================================

  // (P + 2^(7 + msb)) >>> (8 + msb) equals (T + 1) >>> 1 with T = P >>> shift
  // and shift = 7 + msb. T is clamped to -64 .. 63 first, which leaves the
  // result unchanged once saturated to -32 .. 31. T is in range when the
  // bits of P from shift + 6 up are all sign bits.
  logic signed [38:0] above;
  logic [6:0]         window;
  logic [6:0]         clamped;
  logic [6:0]         half;
  logic [5:0]         rounded;

  assign above   = product >>> (shift + 6'd6);
  assign window  = 7'(product >>> shift);
  assign clamped = (above == '0 || above == '1) ? window : {product[38], {6{~product[38]}}};
  assign half    = {clamped[6], clamped[6:1]};
  assign rounded = (half == 7'd31 && clamped[0]) ? 6'd31 : 6'(half) + {5'd0, clamped[0]};

  always_ff @(posedge clk) begin
    llr <= clear ? 6'd0 : rounded;
  end

endmodule
