// ============================================================================
// core_config.sv : core shadows, point energies and window accesses
// ============================================================================

module core_config (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   srst_n,
  input  logic                   cfg_rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             reg_carrier_en,
  input  logic [3:0]             reg_mod,
  input  logic [3:0][2:0]        reg_class,
  input  logic [3:0][7:0]        reg_burst_len,
  input  logic [1:0][31:0][15:0] reg_points,
  input  logic                   wr_global,
  input  logic                   wr_carrier,
  input  logic                   wr_class,
  input  logic                   host_req,
  input  logic                   host_we,
  input  logic [13:0]            host_addr,
  input  logic [31:0]            host_wdata,
  input  logic [3:0]             host_wstrb,

  output logic                   host_ack,
  output logic [31:0]            host_rdata,
  output logic                   host_err,
  output logic                   core_up,
  output logic [3:0]             st_busy,
  output logic [4:0]             st_class_busy,
  output logic                   st_rx_live,
  output logic [7:0]             st_rx_drops,
  output logic [3:0][15:0]       st_slot_drops,
  output logic [3:0][27:0]       st_noise_var,
  output logic [3:0][7:0]        st_snr_lost,
  output logic [3:0][6:0]        st_pilot_ptr,

  input  logic [3:0]             in_burst,
  input  logic [3:0]             est_busy,
  input  logic [3:0]             interp_busy,
  input  logic                   pipe_empty,
  input  logic [4:0]             class_busy,
  input  logic                   rx_live,
  input  logic [7:0]             rx_drops,
  input  logic [3:0][15:0]       slot_drops,
  input  logic [3:0][27:0]       noise_var,
  input  logic [3:0][7:0]        snr_lost,
  input  logic [3:0][6:0]        pilot_ptr,

  output logic [3:0]             sh_carrier_en,
  output logic [3:0]             sh_mod,
  output logic [3:0][7:0]        sh_burst_len,
  output logic [3:0][2:0]        sh_class,
  output logic [1:0][31:0][15:0] sh_point,
  output logic [1:0][31:0][15:0] sh_energy,
  output logic                   cfg_load,

  output logic                   coef_h_valid,
  output logic                   coef_h_we,
  output logic [9:0]             coef_h_word,
  output logic [31:0]            coef_h_wdata,
  output logic [3:0]             coef_h_wstrb,
  input  logic                   coef_h_done,
  input  logic [31:0]            coef_h_rdata,
  output logic                   pilot_h_valid,
  output logic [8:0]             pilot_h_word,
  input  logic                   pilot_h_done,
  input  logic [31:0]            pilot_h_rdata
);

  // ==========================================================================
  // cfg reset
  // ==========================================================================

  // Low while the register file is held in reset or about to be. The copy
  // falls no later than the cfg domain's own synchronous copy, because every
  // cfg_clk edge is also a core_clk edge.
  logic cfg_up;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_cfg_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_up)
  );

  // ==========================================================================
  // Write strobes
  // ==========================================================================

  // A strobe is high for one cfg_clk cycle, two core cycles, and is taken on
  // its rising edge
  logic wr_global_q;
  logic wr_carrier_q;
  logic wr_class_q;
  logic global_strobe;
  logic carrier_strobe;
  logic class_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_global_q  <= 1'b0;
      wr_carrier_q <= 1'b0;
      wr_class_q   <= 1'b0;
    end else begin
      wr_global_q  <= wr_global;
      wr_carrier_q <= wr_carrier;
      wr_class_q   <= wr_class;
    end
  end

  assign global_strobe  = wr_global & ~wr_global_q;
  assign carrier_strobe = wr_carrier & ~wr_carrier_q;
  assign class_strobe   = wr_class & ~wr_class_q;

  // ==========================================================================
  // Shadows
  // ==========================================================================

  logic [3:0] idle;
  logic       all_idle;

  assign idle     = ~(in_burst | est_busy | interp_busy);
  assign all_idle = (&idle) & pipe_empty;

  // Every group is pending after a core reset, as if it had been written.
  // A cfg reset drops every pending load and blocks new ones, since the
  // register file no longer holds what was written.
  logic       global_pending;
  logic [3:0] carrier_pending;
  logic       class_pending;
  logic       global_load;
  logic [3:0] carrier_load;
  logic       class_load;

  assign global_load  = cfg_up & global_pending & all_idle;
  assign carrier_load = {4{cfg_up}} & carrier_pending & idle;
  assign class_load   = cfg_up & (class_pending | class_strobe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_pending  <= 1'b1;
      carrier_pending <= 4'hF;
      class_pending   <= 1'b1;
    end else if (!cfg_up) begin
      global_pending  <= 1'b0;
      carrier_pending <= '0;
      class_pending   <= 1'b0;
    end else begin
      global_pending  <= (global_pending & ~global_load) | global_strobe;
      carrier_pending <= (carrier_pending & ~carrier_load) | {4{carrier_strobe}};
      class_pending   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_carrier_en <= '0;
      sh_mod        <= '0;
      sh_burst_len  <= '0;
      sh_class      <= '0;
      cfg_load      <= 1'b0;
    end else begin
      cfg_load <= global_load;

      if (global_load) begin
        sh_carrier_en <= reg_carrier_en;
      end

      for (int c = 0; c < 4; c++) begin
        if (carrier_load[c]) begin
          sh_mod[c]       <= reg_mod[c];
          sh_burst_len[c] <= reg_burst_len[c];
        end
      end

      if (class_load) begin
        sh_class <= reg_class;
      end
    end
  end

  // ==========================================================================
  // Point and energy shadows
  // ==========================================================================

  // The point and energy shadows load only after a host write, so each
  // runs on a clock gate of its own and holds still between loads
  logic point_clk;
  logic energy_clk;

  clock_gate u_point_gate (
    .clk     (clk),
    .enable  (global_load),
    .scan_en (scan_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_point <= '0;
    end else if (global_load) begin
      sh_point <= reg_points;
    end
  end

  // ==========================================================================
  // Point energies
  // ==========================================================================

  // One point a cycle from the cycle after a global load, in three steps:
  // select the point, square both coordinates, add. A new load restarts
  // the count, and points still in flight are written again later.
  logic       energy_run;
  logic [5:0] energy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_run   <= 1'b0;
      energy_count <= '0;
    end else if (cfg_load) begin
      energy_run   <= 1'b1;
      energy_count <= '0;
    end else if (energy_run) begin
      energy_count <= energy_count + 6'd1;
      if (energy_count == 6'd63) begin
        energy_run <= 1'b0;
      end
    end
  end

  logic        point_valid;
  logic [5:0]  point_index;
  logic [15:0] point;
  logic        square_valid;
  logic [5:0]  square_index;
  logic [14:0] square_i;
  logic [14:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid  <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      point_valid  <= energy_run;
      square_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    point_index  <= energy_count;
    point        <= sh_point[energy_count[5]][energy_count[4:0]];
    square_index <= point_index;
    square_i     <= 15'($signed(point[7:0]) * $signed(point[7:0]));
    square_q     <= 15'($signed(point[15:8]) * $signed(point[15:8]));
  end

  clock_gate u_energy_gate (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .gclk    (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_energy <= '0;
    end else if (square_valid) begin
      sh_energy[square_index[5]][square_index[4:0]] <= 16'(square_i) + 16'(square_q);
    end
  end

  // ==========================================================================
  // Class check
  // ==========================================================================

  // A class is busy while the register file or a core shadow selects it,
  // or while a slot that latched it is held
  logic [4:0] class_held;
  logic [4:0] class_held_q;
  logic [4:0] class_in_use;

  always_comb begin
    class_held   = class_busy;
    class_in_use = class_held_q;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 5; k++) begin
        if (sh_class[c] == 3'(k)) begin
          class_held[k] = 1'b1;
        end
        if (reg_class[c] == 3'(k)) begin
          class_in_use[k] = 1'b1;
        end
      end
    end
  end

  // The shadows and the held slots reset with the core input, so they are
  // registered once before they reach host_ack and the status copy. A class
  // turns busy through CLASS_SEL first, which is not delayed.
  always_ff @(posedge clk) begin
    class_held_q <= class_held;
  end

  // ==========================================================================
  // Window accesses
  // ==========================================================================

  // The cfg side holds host_req until it sees the acknowledge, and the
  // acknowledge drops once the request has gone. Coefficient word W sits
  // at byte 0x2000 + 4 W, pilot word P at 0x3000 + 4 P.
  logic       access_busy;
  logic       access_new;
  logic       access_pilot;
  logic [2:0] access_class;
  logic       access_refused;
  logic       access_done;
  logic [31:0] access_rdata;

  assign access_new     = cfg_up & host_req & ~host_ack & ~access_busy;
  assign access_pilot   = host_addr[12];
  assign access_class   = host_addr[11:9];
  assign access_refused = ~access_pilot & host_we & class_in_use[access_class];
  assign access_done    = access_busy & (coef_h_done | pilot_h_done);
  assign access_rdata   = coef_h_done ? coef_h_rdata : pilot_h_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_h_valid  <= 1'b0;
      pilot_h_valid <= 1'b0;
    end else begin
      coef_h_valid  <= access_new & ~access_pilot & ~access_refused;
      pilot_h_valid <= access_new & access_pilot;
    end
  end

  // access_busy steers host_ack, so it takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      access_busy <= 1'b0;
    end else if (access_new && !access_refused) begin
      access_busy <= 1'b1;
    end else if (access_done) begin
      access_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    coef_h_we    <= host_we;
    coef_h_word  <= host_addr[11:2];
    coef_h_wdata <= host_wdata;
    coef_h_wstrb <= host_wstrb;
    pilot_h_word <= host_addr[10:2];
  end

  // ==========================================================================
  // Status sources
  // ==========================================================================

  // The sources reset with the core input, at any time in the cycle, so
  // they pass through plain registers before the status copies
  logic [3:0]       busy_q;
  logic             rx_live_q;
  logic [7:0]       rx_drops_q;
  logic [3:0][15:0] slot_drops_q;
  logic [3:0][27:0] noise_var_q;
  logic [3:0][7:0]  snr_lost_q;
  logic [3:0][6:0]  pilot_ptr_q;

  always_ff @(posedge clk) begin
    busy_q       <= ~idle;
    rx_live_q    <= rx_live;
    rx_drops_q   <= rx_drops;
    slot_drops_q <= slot_drops;
    noise_var_q  <= noise_var;
    snr_lost_q   <= snr_lost;
    pilot_ptr_q  <= pilot_ptr;
  end

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      host_ack   <= 1'b0;
      host_rdata <= '0;
      host_err   <= 1'b0;
    end else if (access_done) begin
      host_ack   <= 1'b1;
      host_rdata <= access_rdata;
      host_err   <= 1'b0;
    end else if (access_new && access_refused) begin
      host_ack   <= 1'b1;
      host_rdata <= '0;
      host_err   <= 1'b1;
    end else if (!host_req) begin
      host_ack   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      core_up       <= 1'b0;
      st_busy       <= '0;
      st_class_busy <= '0;
      st_rx_live    <= 1'b0;
      st_rx_drops   <= '0;
      st_slot_drops <= '0;
      st_noise_var  <= '0;
      st_snr_lost   <= '0;
      st_pilot_ptr  <= '0;
    end else begin
      core_up       <= 1'b1;
      st_busy       <= busy_q;
      st_class_busy <= class_in_use;
      st_rx_live    <= rx_live_q;
      st_rx_drops   <= rx_drops_q;
      st_slot_drops <= slot_drops_q;
      st_noise_var  <= noise_var_q;
      st_snr_lost   <= snr_lost_q;
      st_pilot_ptr  <= pilot_ptr_q;
    end
  end

endmodule
