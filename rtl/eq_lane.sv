// ============================================================================
// eq_lane.sv : equalizer lane, metrics and LLRs
// ============================================================================

module eq_lane #(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   iss_valid,
  input  logic                   iss_lane,
  input  logic                   iss_marker,
  input  logic [1:0]             iss_carrier,
  input  logic                   iss_mod,
  input  logic [11:0]            iss_yi,
  input  logic [11:0]            iss_yq,
  input  logic [15:0]            iss_hi,
  input  logic [15:0]            iss_hq,
  input  logic [13:0]            iss_inv,
  input  logic [4:0]             iss_msb,
  input  logic [1:0][31:0][15:0] sh_point,
  input  logic [1:0][31:0][15:0] sh_energy,
  output logic                   res_valid,
  output logic                   res_marker,
  output logic [1:0]             res_carrier,
  output logic [29:0]            res_llr
);

  // Cycles from iss_valid to res_valid
  localparam int LATENCY = 11;

  // ==========================================================================
  // Control and clock gate
  // ==========================================================================

  // stage_valid[k] is set in the k-th cycle after the lane took an item. It
  // runs on the free clock, so the gate enable never depends on gated state.
  logic                   take;
  logic [LATENCY-1:1]     stage_valid;
  logic                   lane_busy;
  logic                   gclk;

  assign take      = iss_valid && (iss_lane == LANE[0]);
  assign lane_busy = take || (|stage_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      res_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], take};
      res_valid   <= stage_valid[LATENCY-1];
    end
  end

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Item fields
  // ==========================================================================

  // Items come at least two cycles apart, so each copy holds its item for
  // two cycles and the next copy loads at the end of them. The reciprocal
  // exponent is kept as the shift 7 + msb.
  typedef struct packed {
    logic        marker;
    logic [1:0]  carrier;
    logic        modulation;
    logic [5:0]  shift;
    logic [13:0] inv;
  } item_t;

  typedef struct packed {
    logic        marker;
    logic [1:0]  carrier;
    logic        modulation;
    logic [5:0]  shift;
  } tail_t;

  item_t            item_1;
  item_t            item_2;
  item_t            item_4;
  item_t            item_6;
  tail_t            item_8;
  logic [4:0][13:0] inv_8;
  logic             marker_10;
  logic [1:0]       carrier_10;
  logic             modulation_10;
  logic [5:0]       shift_10;

  always_ff @(posedge gclk) begin
    if (take) begin
      item_1 <= {iss_marker, iss_carrier, iss_mod, {1'b0, iss_msb} + 6'd7, iss_inv};
    end
    if (stage_valid[1]) begin
      item_2 <= item_1;
    end
    if (stage_valid[3]) begin
      item_4 <= item_2;
    end
    if (stage_valid[5]) begin
      item_6 <= item_4;
    end
    if (stage_valid[7]) begin
      item_8 <= '{marker: item_6.marker, carrier: item_6.carrier, modulation: item_6.modulation,
                  shift: item_6.shift};
    end
  end

  // Each scale unit multiplies by a copy of its own, so that no net of the
  // reciprocal fans out into all five multipliers
  always_ff @(posedge gclk) begin
    if (stage_valid[7]) begin
      inv_8 <= {5{item_6.inv}};
    end
  end

  // The last copy
  always_ff @(posedge gclk) begin
    if (stage_valid[9]) begin
      marker_10     <= item_8.marker;
      carrier_10    <= item_8.carrier;
      modulation_10 <= item_8.modulation;
      shift_10      <= item_8.shift;
    end
  end

  // ==========================================================================
  // Conjugate multiply and gain
  // ==========================================================================

  logic signed [16:0] zs_i;
  logic signed [16:0] zs_q;
  logic [15:0]        gain;

  eq_lane_conj u_conj (
    .clk      (gclk),
    .take     (take),
    .iss_yi   (iss_yi),
    .iss_yq   (iss_yq),
    .iss_hi   (iss_hi),
    .iss_hq   (iss_hq),
    .zs_i     (zs_i),
    .zs_q     (zs_q),
    .gain     (gain)
  );

  // ==========================================================================
  // Points of each half
  // ==========================================================================

  // Points 0 to 15 of the item's table are chosen in the second cycle after
  // the take, points 16 to 31 a cycle later
  logic              second_half;
  logic [15:0][15:0] point_next;
  logic [15:0][15:0] energy_next;

  assign second_half = stage_valid[3];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      point_next[j]  = sh_point[item_2.modulation][{second_half, 4'(j)}];
      energy_next[j] = sh_energy[item_2.modulation][{second_half, 4'(j)}];
    end
  end

  // ==========================================================================
  // Metrics and minima
  // ==========================================================================

  logic [15:0][31:0] metric;
  logic [4:0][31:0]  min_zero;
  logic [4:0][31:0]  min_one;

  for (genvar j = 0; j < 16; j++) begin : gen_metric
    eq_lane_metric u_metric (
      .clk         (gclk),
      .zs_i        (zs_i),
      .zs_q        (zs_q),
      .gain        (gain),
      .point_next  (point_next[j]),
      .energy_next (energy_next[j]),
      .metric      (metric[j])
    );
  end

  eq_lane_min u_min (
    .clk        (gclk),
    .metric     (metric),
    .hold_first (stage_valid[6]),
    .use_second (item_6.modulation),
    .min_zero   (min_zero),
    .min_one    (min_one)
  );

  // ==========================================================================
  // Scaling and result
  // ==========================================================================

  // Markers leave with zero LLRs, and 16QAM has no LLR 4
  for (genvar b = 0; b < 5; b++) begin : gen_scale
    eq_lane_scale u_scale (
      .clk       (gclk),
      .min_zero  (min_zero[b]),
      .min_one   (min_one[b]),
      .inv       (inv_8[b]),
      .shift     (shift_10),
      .clear     (marker_10 || (b == 4 && !modulation_10)),
      .llr       (res_llr[6*b +: 6])
    );
  end

  always_ff @(posedge gclk) begin
    res_marker  <= marker_10;
    res_carrier <= carrier_10;
  end

endmodule
