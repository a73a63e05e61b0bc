// ============================================================================
// snr_reporter.sv : per-burst SNR in dB and its report stream
// ============================================================================

module snr_reporter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sb_valid,
  input  logic [1:0]      sb_carrier,
  input  logic            sb_first,
  input  logic [23:0]     sb_e2,
  input  logic [27:0]     sb_nblk,
  input  logic            se_valid,
  input  logic [1:0]      se_carrier,

  output logic [15:0]     snr_data,
  output logic [1:0]      snr_tag,
  output logic            snr_valid,
  input  logic            snr_ready,
  output logic [3:0][7:0] snr_lost
);

  // T[i] = round(256 log2(1 + i / 64))
  function automatic logic [7:0] log_table(input logic [5:0] index);
    case (index)
      6'd0:    log_table = 8'd0;
      6'd1:    log_table = 8'd6;
      6'd2:    log_table = 8'd11;
      6'd3:    log_table = 8'd17;
      6'd4:    log_table = 8'd22;
      6'd5:    log_table = 8'd28;
      6'd6:    log_table = 8'd33;
      6'd7:    log_table = 8'd38;
      6'd8:    log_table = 8'd44;
      6'd9:    log_table = 8'd49;
      6'd10:   log_table = 8'd54;
      6'd11:   log_table = 8'd59;
      6'd12:   log_table = 8'd63;
      6'd13:   log_table = 8'd68;
      6'd14:   log_table = 8'd73;
      6'd15:   log_table = 8'd78;
      6'd16:   log_table = 8'd82;
      6'd17:   log_table = 8'd87;
      6'd18:   log_table = 8'd92;
      6'd19:   log_table = 8'd96;
      6'd20:   log_table = 8'd100;
      6'd21:   log_table = 8'd105;
      6'd22:   log_table = 8'd109;
      6'd23:   log_table = 8'd113;
      6'd24:   log_table = 8'd118;
      6'd25:   log_table = 8'd122;
      6'd26:   log_table = 8'd126;
      6'd27:   log_table = 8'd130;
      6'd28:   log_table = 8'd134;
      6'd29:   log_table = 8'd138;
      6'd30:   log_table = 8'd142;
      6'd31:   log_table = 8'd146;
      6'd32:   log_table = 8'd150;
      6'd33:   log_table = 8'd154;
      6'd34:   log_table = 8'd157;
      6'd35:   log_table = 8'd161;
      6'd36:   log_table = 8'd165;
      6'd37:   log_table = 8'd169;
      6'd38:   log_table = 8'd172;
      6'd39:   log_table = 8'd176;
      6'd40:   log_table = 8'd179;
      6'd41:   log_table = 8'd183;
      6'd42:   log_table = 8'd186;
      6'd43:   log_table = 8'd190;
      6'd44:   log_table = 8'd193;
      6'd45:   log_table = 8'd197;
      6'd46:   log_table = 8'd200;
      6'd47:   log_table = 8'd203;
      6'd48:   log_table = 8'd207;
      6'd49:   log_table = 8'd210;
      6'd50:   log_table = 8'd213;
      6'd51:   log_table = 8'd216;
      6'd52:   log_table = 8'd220;
      6'd53:   log_table = 8'd223;
      6'd54:   log_table = 8'd226;
      6'd55:   log_table = 8'd229;
      6'd56:   log_table = 8'd232;
      6'd57:   log_table = 8'd235;
      6'd58:   log_table = 8'd238;
      6'd59:   log_table = 8'd241;
      6'd60:   log_table = 8'd244;
      6'd61:   log_table = 8'd247;
      6'd62:   log_table = 8'd250;
      default: log_table = 8'd253;
    endcase
  endfunction

  // ==========================================================================
  // Burst sums
  // ==========================================================================

  // S takes at most 256 blocks of 24 bits, N 256 blocks of 28 bits
  logic [3:0][31:0] signal_sum;
  logic [3:0][35:0] noise_sum;
  logic [31:0]      signal_base;
  logic [35:0]      noise_base;

  assign signal_base = sb_first ? 32'd0 : signal_sum[sb_carrier];
  assign noise_base  = sb_first ? 36'd0 : noise_sum[sb_carrier];

  always_ff @(posedge clk) begin
    if (sb_valid) begin
      signal_sum[sb_carrier] <= signal_base + 32'(sb_e2);
      noise_sum[sb_carrier]  <= noise_base + 36'(sb_nblk);
    end
  end

  // ==========================================================================
  // Report pipeline
  // ==========================================================================

  // se_valid takes the sums as they stand before any sb_valid of the same
  // cycle, which belongs to the next burst
  logic        r1_valid;
  logic [1:0]  r1_carrier;
  logic [31:0] r1_signal;
  logic [35:0] r1_noise;

  always_ff @(posedge clk) begin
    r1_carrier <= se_carrier;
    r1_signal  <= signal_sum[se_carrier];
    r1_noise   <= noise_sum[se_carrier];
  end

  // Leading one and the six bits below it, as in the reciprocal of V
  logic [31:0] signal_above;
  logic [31:0] signal_lead;
  logic [35:0] noise_above;
  logic [35:0] noise_lead;

  assign signal_above[31] = 1'b0;
  assign noise_above[35]  = 1'b0;

  for (genvar i = 0; i < 31; i++) begin : gen_signal_above
    assign signal_above[i] = |r1_signal[31:i + 1];
  end

  for (genvar i = 0; i < 35; i++) begin : gen_noise_above
    assign noise_above[i] = |r1_noise[35:i + 1];
  end

  assign signal_lead = r1_signal & ~signal_above;
  assign noise_lead  = r1_noise & ~noise_above;

  logic [4:0] signal_msb;
  logic [5:0] signal_idx;
  logic [5:0] noise_msb;
  logic [5:0] noise_idx;

  always_comb begin
    signal_msb = '0;
    signal_idx = '0;
    for (int i = 0; i < 32; i++) begin
      if (signal_lead[i]) begin
        signal_msb = signal_msb | 5'(i);
      end
      for (int d = 0; d < 6; d++) begin
        if (i - 1 - d >= 0) begin
          signal_idx[5 - d] = signal_idx[5 - d] | (signal_lead[i] & r1_signal[i - 1 - d]);
        end
      end
    end

    noise_msb = '0;
    noise_idx = '0;
    for (int i = 0; i < 36; i++) begin
      if (noise_lead[i]) begin
        noise_msb = noise_msb | 6'(i);
      end
      for (int d = 0; d < 6; d++) begin
        if (i - 1 - d >= 0) begin
          noise_idx[5 - d] = noise_idx[5 - d] | (noise_lead[i] & r1_noise[i - 1 - d]);
        end
      end
    end
  end

  logic       r2_valid;
  logic [1:0] r2_carrier;
  logic [4:0] r2_signal_msb;
  logic [5:0] r2_signal_idx;
  logic [5:0] r2_noise_msb;
  logic [5:0] r2_noise_idx;

  always_ff @(posedge clk) begin
    r2_carrier    <= r1_carrier;
    r2_signal_msb <= signal_msb;
    r2_signal_idx <= signal_idx;
    r2_noise_msb  <= noise_msb;
    r2_noise_idx  <= noise_idx;
  end

  // log2q(x) = 256 msb + T[idx] is a concatenation, since T < 256, and
  // comes out 0 for x = 0 without a special case
  logic [12:0]        signal_log;
  logic [13:0]        noise_log;
  logic               r3_valid;
  logic [1:0]         r3_carrier;
  logic signed [14:0] r3_difference;

  assign signal_log = {r2_signal_msb, log_table(r2_signal_idx)};
  assign noise_log  = {r2_noise_msb, log_table(r2_noise_idx)};

  always_ff @(posedge clk) begin
    r3_carrier    <= r2_carrier;
    r3_difference <= $signed({2'b00, signal_log}) - $signed({1'b0, noise_log});
  end

  // x 771 + 128, as shifted copies: 771 = 512 + 256 + 2 + 1
  logic               r4_valid;
  logic [1:0]         r4_carrier;
  logic signed [24:0] r4_scaled;
  logic signed [24:0] difference_wide;

  assign difference_wide = 25'(r3_difference);

  always_ff @(posedge clk) begin
    r4_carrier <= r3_carrier;
    r4_scaled  <= (difference_wide <<< 9) + (difference_wide <<< 8) + (difference_wide <<< 1) + difference_wide + 25'sd128;
  end

  // The difference stays below 9,216 in magnitude, so the result stays
  // within 27,800 and sat16 never acts. No saturation is built.
  logic [15:0] report;

  assign report = 16'(r4_scaled >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r1_valid <= se_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  // ==========================================================================
  // Report slots and output
  // ==========================================================================

  // One slot per carrier behind the output register. A report that finds
  // its carrier's slot full replaces it and counts as lost. A report in
  // the output register has left its slot and is never replaced.
  logic [3:0]       slot_full;
  logic [3:0][15:0] slot_report;
  logic             out_free;
  logic             out_any;
  logic [1:0]       out_carrier;
  logic [3:0]       out_take;
  logic [3:0]       arrive;

  assign out_free = ~snr_valid | snr_ready;

  always_comb begin
    out_any     = 1'b0;
    out_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (slot_full[c]) begin
        out_any     = 1'b1;
        out_carrier = 2'(c);
      end
    end
  end

  assign out_take = (out_free & out_any) ? (4'b0001 << out_carrier) : 4'b0000;
  assign arrive   = r4_valid ? (4'b0001 << r4_carrier) : 4'b0000;

  // A loss is counted a cycle after it happens, so that snr_ready, which
  // comes late in the cycle, reaches only a flag and not the counters
  logic [3:0] lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      lost      <= '0;
      snr_lost  <= '0;
    end else begin
      slot_full <= (slot_full & ~out_take) | arrive;
      lost      <= arrive & slot_full & ~out_take;
      for (int c = 0; c < 4; c++) begin
        if (lost[c]) begin
          snr_lost[c] <= snr_lost[c] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r4_valid) begin
      slot_report[r4_carrier] <= report;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_valid <= 1'b0;
    end else if (out_free) begin
      snr_valid <= out_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_data <= '0;
      snr_tag  <= '0;
    end else if (out_free && out_any) begin
      snr_data <= slot_report[out_carrier];
      snr_tag  <= out_carrier;
    end
  end

endmodule
