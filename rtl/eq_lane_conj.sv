// ============================================================================
// eq_lane_conj.sv : conjugate multiply and channel gain
// ============================================================================

module eq_lane_conj (
  input  logic               clk,
  input  logic               take,
  input  logic [11:0]        iss_yi,
  input  logic [11:0]        iss_yq,
  input  logic [15:0]        iss_hi,
  input  logic [15:0]        iss_hq,
  output logic signed [16:0] zs_i,
  output logic signed [16:0] zs_q,
  output logic [15:0]        gain
);

  // ==========================================================================
  // Symbol and channel value
  // ==========================================================================

  // Held from the take until the next item, two cycles or more
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [15:0] h_i;
  logic [15:0] h_q;

  always_ff @(posedge clk) begin
    if (take) begin
      y_i <= iss_yi;
      y_q <= iss_yq;
      h_i <= iss_hi;
      h_q <= iss_hq;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The symbol is split into a signed upper and an unsigned lower six bits,
  // and the channel component into a signed upper and unsigned lower byte
  // for the squares
  logic signed [5:0]  yi_high;
  logic signed [6:0]  yi_low;
  logic signed [5:0]  yq_high;
  logic signed [6:0]  yq_low;
  logic signed [15:0] hi;
  logic signed [15:0] hq;
  logic signed [7:0]  hi_high;
  logic signed [8:0]  hi_low;
  logic signed [7:0]  hq_high;
  logic signed [8:0]  hq_low;

  assign yi_high = y_i[11:6];
  assign yi_low  = {1'b0, y_i[5:0]};
  assign yq_high = y_q[11:6];
  assign yq_low  = {1'b0, y_q[5:0]};
  assign hi      = h_i;
  assign hq      = h_q;
  assign hi_high = h_i[15:8];
  assign hi_low  = {1'b0, h_i[7:0]};
  assign hq_high = h_q[15:8];
  assign hq_low  = {1'b0, h_q[7:0]};

  // Products named by symbol component, then channel component
  logic signed [21:0] ii_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [21:0] qq_low;
  logic signed [21:0] qi_high;
  logic signed [21:0] qi_low;
  logic signed [21:0] iq_high;
  logic signed [21:0] iq_low;
  logic signed [23:0] hi_sq_high;
  logic [22:0]        hi_sq_low;
  logic signed [23:0] hq_sq_high;
  logic [22:0]        hq_sq_low;

  // Bit 1 of h (h mod 256) is 0 for any h, as in a square, so it is not kept
  logic signed [23:0] hi_square_low;
  logic signed [23:0] hq_square_low;

  assign hi_square_low = hi * hi_low;
  assign hq_square_low = hq * hq_low;

  always_ff @(posedge clk) begin
    ii_high    <= yi_high * hi;
    ii_low     <= yi_low * hi;
    qq_high    <= yq_high * hq;
    qq_low     <= yq_low * hq;
    qi_high    <= yq_high * hi;
    qi_low     <= yq_low * hi;
    iq_high    <= yi_high * hq;
    iq_low     <= yi_low * hq;
    hi_sq_high <= hi * hi_high;
    hi_sq_low  <= 23'({hi_square_low >>> 2, hi_square_low[0]});
    hq_sq_high <= hq * hq_high;
    hq_sq_low  <= 23'({hq_square_low >>> 2, hq_square_low[0]});
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // z = y conj(H) reaches 2^27, so 30 bits hold it with room
  logic signed [29:0] z_i;
  logic signed [29:0] z_q;
  logic signed [32:0] energy;

  assign z_i    = ((30'(ii_high) + 30'(qq_high)) <<< 6) + 30'(ii_low) + 30'(qq_low);
  assign z_q    = ((30'(qi_high) - 30'(iq_high)) <<< 6) + 30'(qi_low) - 30'(iq_low);
  assign energy = (33'(hi_sq_high) <<< 8) + 33'($signed({hi_sq_low[22:1], 1'b0, hi_sq_low[0]}))
                + (33'(hq_sq_high) <<< 8) + 33'($signed({hq_sq_low[22:1], 1'b0, hq_sq_low[0]}));

  always_ff @(posedge clk) begin
    zs_i <= 17'(z_i >>> 12);
    zs_q <= 17'(z_q >>> 12);
    gain <= 16'(energy >>> 16);
  end

endmodule
