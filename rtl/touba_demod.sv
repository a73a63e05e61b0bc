// ============================================================================
// touba_demod.sv : burst demodulator top level
// ============================================================================

module touba_demod #(
  parameter int NUM_LANES = 1
) (
  // West: receive interface
  input  logic                 rx_fclk,
  input  logic [11:0]          rx_i,
  input  logic [11:0]          rx_q,
  input  logic                 rx_valid,
  input  logic                 rx_start,
  input  logic [1:0]           rx_tag,

  // East: LLR stream
  output logic [29:0]          llr_data,
  output logic [2:0]           llr_tag,
  output logic                 llr_valid,
  input  logic                 llr_ready,

  // North: SNR report
  output logic [15:0]          snr_data,
  output logic [1:0]           snr_tag,
  output logic                 snr_valid,
  input  logic                 snr_ready,

  // North: AXI4-Lite
  input  logic [13:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [13:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  // South: clocks, resets, test
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 rx_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk_int;
  logic cfg_clk_int;
  logic rx_clk_int;
  logic core_arst_n;
  logic cfg_arst_n;
  logic rx_arst_n;
  logic core_srst_n;
  logic cfg_srst_n;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_int)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_int)
  );

  clock_mux u_rx_clk_mux (
    .clk_func  (rx_fclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_int)
  );

  reset_sync u_core_rst (
    .clk       (core_clk_int),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_arst_n)
  );

  reset_sync u_cfg_rst (
    .clk       (cfg_clk_int),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_arst_n)
  );

  reset_sync u_rx_rst (
    .clk       (rx_clk_int),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_arst_n)
  );

  // Boundary registers take a reset that asserts on a clock edge only
  sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_core_srst (
    .clk   (core_clk_int),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_srst_n)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_cfg_srst (
    .clk   (cfg_clk_int),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_srst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic        word_valid;
  logic [55:0] word_data;
  logic        fifo_valid;
  logic [55:0] fifo_data;
  logic        fifo_ready;
  logic        rx_restart;
  logic        rx_live;
  logic [7:0]  rx_drops;

  rx_capture u_rx_capture (
    .clk        (rx_clk_int),
    .rst_n      (rx_arst_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .rx_tag     (rx_tag),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  rx_fifo u_rx_fifo (
    .wr_clk     (rx_clk_int),
    .wr_rst_n   (rx_arst_n),
    .wr_valid   (word_valid),
    .wr_data    (word_data),
    .rd_clk     (core_clk_int),
    .rd_rst_n   (core_arst_n),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_ready   (fifo_ready),
    .rx_restart (rx_restart),
    .rx_live    (rx_live),
    .drops      (rx_drops)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0]              reg_carrier_en;
  logic [3:0]              reg_mod;
  logic [3:0][2:0]         reg_class;
  logic [3:0][7:0]         reg_burst_len;
  logic [1:0][31:0][15:0]  reg_points;
  logic                    wr_global;
  logic                    wr_carrier;
  logic                    wr_class;
  logic                    host_req;
  logic                    host_we;
  logic [13:0]             host_addr;
  logic [31:0]             host_wdata;
  logic [3:0]              host_wstrb;
  logic                    host_ack;
  logic [31:0]             host_rdata;
  logic                    host_err;
  logic                    core_up;
  logic [3:0]              st_busy;
  logic [4:0]              st_class_busy;
  logic                    st_rx_live;
  logic [7:0]              st_rx_drops;
  logic [3:0][15:0]        st_slot_drops;
  logic [3:0][27:0]        st_noise_var;
  logic [3:0][7:0]         st_snr_lost;
  logic [3:0][6:0]         st_pilot_ptr;

  logic [3:0]              sh_carrier_en;
  logic [3:0]              sh_mod;
  logic [3:0][7:0]         sh_burst_len;
  logic [3:0][2:0]         sh_class;
  logic [1:0][31:0][15:0]  sh_point;
  logic [1:0][31:0][15:0]  sh_energy;
  logic                    cfg_load;

  logic                    coef_h_valid;
  logic                    coef_h_we;
  logic [9:0]              coef_h_word;
  logic [31:0]             coef_h_wdata;
  logic [3:0]              coef_h_wstrb;
  logic                    coef_h_done;
  logic [31:0]             coef_h_rdata;
  logic                    pilot_h_valid;
  logic [8:0]              pilot_h_word;
  logic                    pilot_h_done;
  logic [31:0]             pilot_h_rdata;

  logic [3:0]              in_burst;
  logic [3:0]              est_busy;
  logic [3:0]              interp_busy;
  logic                    pipe_empty;
  logic [4:0]              class_busy;
  logic [3:0][15:0]        slot_drops;
  logic [3:0][27:0]        noise_var;
  logic [3:0][7:0]         snr_lost;
  logic [3:0][6:0]         pilot_ptr;

  axi_regs #(.NUM_LANES(NUM_LANES)) u_axi_regs (
    .clk            (cfg_clk_int),
    .rst_n          (cfg_arst_n),
    .srst_n         (cfg_srst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .reg_carrier_en (reg_carrier_en),
    .reg_mod        (reg_mod),
    .reg_class      (reg_class),
    .reg_burst_len  (reg_burst_len),
    .reg_points     (reg_points),
    .wr_global      (wr_global),
    .wr_carrier     (wr_carrier),
    .wr_class       (wr_class),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wstrb     (host_wstrb),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .host_err       (host_err),
    .core_up        (core_up),
    .st_busy        (st_busy),
    .st_class_busy  (st_class_busy),
    .st_rx_live     (st_rx_live),
    .st_rx_drops    (st_rx_drops),
    .st_slot_drops  (st_slot_drops),
    .st_noise_var   (st_noise_var),
    .st_snr_lost    (st_snr_lost),
    .st_pilot_ptr   (st_pilot_ptr)
  );

  core_config u_core_config (
    .clk            (core_clk_int),
    .rst_n          (core_arst_n),
    .srst_n         (core_srst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .reg_carrier_en (reg_carrier_en),
    .reg_mod        (reg_mod),
    .reg_class      (reg_class),
    .reg_burst_len  (reg_burst_len),
    .reg_points     (reg_points),
    .wr_global      (wr_global),
    .wr_carrier     (wr_carrier),
    .wr_class       (wr_class),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wstrb     (host_wstrb),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .host_err       (host_err),
    .core_up        (core_up),
    .st_busy        (st_busy),
    .st_class_busy  (st_class_busy),
    .st_rx_live     (st_rx_live),
    .st_rx_drops    (st_rx_drops),
    .st_slot_drops  (st_slot_drops),
    .st_noise_var   (st_noise_var),
    .st_snr_lost    (st_snr_lost),
    .st_pilot_ptr   (st_pilot_ptr),
    .in_burst       (in_burst),
    .est_busy       (est_busy),
    .interp_busy    (interp_busy),
    .pipe_empty     (pipe_empty),
    .class_busy     (class_busy),
    .rx_live        (rx_live),
    .rx_drops       (rx_drops),
    .slot_drops     (slot_drops),
    .noise_var      (noise_var),
    .snr_lost       (snr_lost),
    .pilot_ptr      (pilot_ptr),
    .sh_carrier_en  (sh_carrier_en),
    .sh_mod         (sh_mod),
    .sh_burst_len   (sh_burst_len),
    .sh_class       (sh_class),
    .sh_point       (sh_point),
    .sh_energy      (sh_energy),
    .cfg_load       (cfg_load),
    .coef_h_valid   (coef_h_valid),
    .coef_h_we      (coef_h_we),
    .coef_h_word    (coef_h_word),
    .coef_h_wdata   (coef_h_wdata),
    .coef_h_wstrb   (coef_h_wstrb),
    .coef_h_done    (coef_h_done),
    .coef_h_rdata   (coef_h_rdata),
    .pilot_h_valid  (pilot_h_valid),
    .pilot_h_word   (pilot_h_word),
    .pilot_h_done   (pilot_h_done),
    .pilot_h_rdata  (pilot_h_rdata)
  );

  // ==========================================================================
  // Framing, rings and pilot estimation
  // ==========================================================================

  logic              pil_valid;
  logic [1:0]        pil_carrier;
  logic [1:0]        pil_index;
  logic [7:0]        pil_slot;
  logic [11:0]       pil_i;
  logic [11:0]       pil_q;
  logic              bend_valid;
  logic [1:0]        bend_carrier;
  logic [8:0]        bend_blocks;
  logic [3:0][15:0]  drop_map;
  logic              sb_wr_valid;
  logic              sb_wr_begin;
  logic              sb_wr_abort;
  logic [1:0]        sb_wr_carrier;
  logic [23:0]       sb_wr_data;
  logic              slot_done_valid;
  logic [1:0]        slot_done_carrier;
  logic [3:0][12:0]  ring_free;
  logic [3:0]        ring_empty;
  logic              sb_rd_valid;
  logic [1:0]        sb_rd_carrier;
  logic [23:0]       sb_rd_data;
  logic [3:0]        store_room;
  logic [3:0][3:0]   store_clean;
  logic [3:0]        hold_any;
  logic [3:0][6:0]   hold_low;
  logic [3:0][6:0]   hold_span;

  slot_framer u_slot_framer (
    .clk               (core_clk_int),
    .rst_n             (core_arst_n),
    .in_valid          (fifo_valid),
    .in_data           (fifo_data),
    .in_ready          (fifo_ready),
    .rx_restart        (rx_restart),
    .sh_carrier_en     (sh_carrier_en),
    .sh_burst_len      (sh_burst_len),
    .ring_free         (ring_free),
    .store_room        (store_room),
    .store_clean       (store_clean),
    .slot_done_valid   (slot_done_valid),
    .slot_done_carrier (slot_done_carrier),
    .pil_valid         (pil_valid),
    .pil_carrier       (pil_carrier),
    .pil_index         (pil_index),
    .pil_slot          (pil_slot),
    .pil_i             (pil_i),
    .pil_q             (pil_q),
    .bend_valid        (bend_valid),
    .bend_carrier      (bend_carrier),
    .bend_blocks       (bend_blocks),
    .drop_map          (drop_map),
    .wr_valid          (sb_wr_valid),
    .wr_begin          (sb_wr_begin),
    .wr_abort          (sb_wr_abort),
    .wr_carrier        (sb_wr_carrier),
    .wr_data           (sb_wr_data),
    .in_burst          (in_burst),
    .slot_drops        (slot_drops)
  );

  symbol_buffer u_symbol_buffer (
    .clk           (core_clk_int),
    .rst_n         (core_arst_n),
    .scan_en       (scan_en),
    .sh_carrier_en (sh_carrier_en),
    .cfg_load      (cfg_load),
    .wr_valid      (sb_wr_valid),
    .wr_begin      (sb_wr_begin),
    .wr_abort      (sb_wr_abort),
    .wr_carrier    (sb_wr_carrier),
    .wr_data       (sb_wr_data),
    .rd_valid      (sb_rd_valid),
    .rd_carrier    (sb_rd_carrier),
    .rd_data       (sb_rd_data),
    .ring_free     (ring_free),
    .ring_empty    (ring_empty)
  );

  logic              pw_valid;
  logic [1:0]        pw_carrier;
  logic [6:0]        pw_block;
  logic [31:0]       pw_data;
  logic              cl_valid;
  logic [1:0]        cl_carrier;
  logic [7:0]        cl_slot;
  logic [7:0]        cl_last;
  logic [6:0]        cl_last_ptr;
  logic [6:0]        cl_next_ptr;
  logic [31:0]       cl_est;
  logic              cl_dropped;
  logic [2:0]        cl_class;
  logic              rc_valid;
  logic [1:0]        rc_carrier;
  logic [13:0]       rc_inv;
  logic [4:0]        rc_msb;
  logic              snr_blk_valid;
  logic [1:0]        snr_blk_carrier;
  logic              snr_blk_first;
  logic [23:0]       snr_blk_e2;
  logic [27:0]       snr_blk_nblk;
  logic              snr_end_valid;
  logic [1:0]        snr_end_carrier;

  pilot_estimator u_pilot_estimator (
    .clk          (core_clk_int),
    .rst_n        (core_arst_n),
    .pil_valid    (pil_valid),
    .pil_carrier  (pil_carrier),
    .pil_index    (pil_index),
    .pil_slot     (pil_slot),
    .pil_i        (pil_i),
    .pil_q        (pil_q),
    .bend_valid   (bend_valid),
    .bend_carrier (bend_carrier),
    .bend_blocks  (bend_blocks),
    .drop_map     (drop_map),
    .sh_class     (sh_class),
    .hold_any     (hold_any),
    .hold_low     (hold_low),
    .hold_span    (hold_span),
    .store_room   (store_room),
    .store_clean  (store_clean),
    .pw_valid     (pw_valid),
    .pw_carrier   (pw_carrier),
    .pw_block     (pw_block),
    .pw_data      (pw_data),
    .cl_valid     (cl_valid),
    .cl_carrier   (cl_carrier),
    .cl_slot      (cl_slot),
    .cl_last      (cl_last),
    .cl_last_ptr  (cl_last_ptr),
    .cl_next_ptr  (cl_next_ptr),
    .cl_est       (cl_est),
    .cl_dropped   (cl_dropped),
    .cl_class     (cl_class),
    .rc_valid     (rc_valid),
    .rc_carrier   (rc_carrier),
    .rc_inv       (rc_inv),
    .rc_msb       (rc_msb),
    .sb_valid     (snr_blk_valid),
    .sb_carrier   (snr_blk_carrier),
    .sb_first     (snr_blk_first),
    .sb_e2        (snr_blk_e2),
    .sb_nblk      (snr_blk_nblk),
    .se_valid     (snr_end_valid),
    .se_carrier   (snr_end_carrier),
    .est_busy     (est_busy),
    .noise_var    (noise_var),
    .pilot_ptr    (pilot_ptr)
  );

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic              pr_valid;
  logic [1:0]        pr_carrier;
  logic [6:0]        pr_block;
  logic [31:0]       pr_data;
  logic              cr_valid;
  logic [7:0]        cr_row;
  logic [2:0][31:0]  cr_data;

  pilot_store u_pilot_store (
    .clk        (core_clk_int),
    .rst_n      (core_arst_n),
    .srst_n     (core_srst_n),
    .scan_en    (scan_en),
    .pw_valid   (pw_valid),
    .pw_carrier (pw_carrier),
    .pw_block   (pw_block),
    .pw_data    (pw_data),
    .pr_valid   (pr_valid),
    .pr_carrier (pr_carrier),
    .pr_block   (pr_block),
    .pr_data    (pr_data),
    .h_valid    (pilot_h_valid),
    .h_word     (pilot_h_word),
    .h_done     (pilot_h_done),
    .h_rdata    (pilot_h_rdata)
  );

  coef_store u_coef_store (
    .clk      (core_clk_int),
    .rst_n    (core_arst_n),
    .srst_n   (core_srst_n),
    .scan_en  (scan_en),
    .cr_valid (cr_valid),
    .cr_row   (cr_row),
    .cr_data  (cr_data),
    .h_valid  (coef_h_valid),
    .h_we     (coef_h_we),
    .h_word   (coef_h_word),
    .h_wdata  (coef_h_wdata),
    .h_wstrb  (coef_h_wstrb),
    .h_done   (coef_h_done),
    .h_rdata  (coef_h_rdata)
  );

  // ==========================================================================
  // Interpolation and drain
  // ==========================================================================

  logic              iss_valid;
  logic              iss_lane;
  logic              iss_marker;
  logic [1:0]        iss_carrier;
  logic              iss_mod;
  logic [11:0]       iss_yi;
  logic [11:0]       iss_yq;
  logic [15:0]       iss_hi;
  logic [15:0]       iss_hq;
  logic [13:0]       iss_inv;
  logic [4:0]        iss_msb;
  logic              credit_return;

  wiener_interp #(.NUM_LANES(NUM_LANES)) u_wiener_interp (
    .clk               (core_clk_int),
    .rst_n             (core_arst_n),
    .cl_valid          (cl_valid),
    .cl_carrier        (cl_carrier),
    .cl_slot           (cl_slot),
    .cl_last           (cl_last),
    .cl_last_ptr       (cl_last_ptr),
    .cl_next_ptr       (cl_next_ptr),
    .cl_est            (cl_est),
    .cl_dropped        (cl_dropped),
    .cl_class          (cl_class),
    .rc_valid          (rc_valid),
    .rc_carrier        (rc_carrier),
    .rc_inv            (rc_inv),
    .rc_msb            (rc_msb),
    .sh_mod            (sh_mod),
    .ring_free         (ring_free),
    .pr_valid          (pr_valid),
    .pr_carrier        (pr_carrier),
    .pr_block          (pr_block),
    .pr_data           (pr_data),
    .cr_valid          (cr_valid),
    .cr_row            (cr_row),
    .cr_data           (cr_data),
    .sb_rd_valid       (sb_rd_valid),
    .sb_rd_carrier     (sb_rd_carrier),
    .sb_rd_data        (sb_rd_data),
    .credit_return     (credit_return),
    .iss_valid         (iss_valid),
    .iss_lane          (iss_lane),
    .iss_marker        (iss_marker),
    .iss_carrier       (iss_carrier),
    .iss_mod           (iss_mod),
    .iss_yi            (iss_yi),
    .iss_yq            (iss_yq),
    .iss_hi            (iss_hi),
    .iss_hq            (iss_hq),
    .iss_inv           (iss_inv),
    .iss_msb           (iss_msb),
    .slot_done_valid   (slot_done_valid),
    .slot_done_carrier (slot_done_carrier),
    .hold_any          (hold_any),
    .hold_low          (hold_low),
    .hold_span         (hold_span),
    .busy              (interp_busy),
    .class_busy        (class_busy),
    .pipe_empty        (pipe_empty)
  );

  // ==========================================================================
  // Equalizer lanes and outputs
  // ==========================================================================

  logic [NUM_LANES-1:0]        res_valid;
  logic [NUM_LANES-1:0]        res_marker;
  logic [NUM_LANES-1:0][1:0]   res_carrier;
  logic [NUM_LANES-1:0][29:0]  res_llr;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    eq_lane #(.LANE(lane)) u_eq_lane (
      .clk         (core_clk_int),
      .rst_n       (core_arst_n),
      .scan_en     (scan_en),
      .iss_valid   (iss_valid),
      .iss_lane    (iss_lane),
      .iss_marker  (iss_marker),
      .iss_carrier (iss_carrier),
      .iss_mod     (iss_mod),
      .iss_yi      (iss_yi),
      .iss_yq      (iss_yq),
      .iss_hi      (iss_hi),
      .iss_hq      (iss_hq),
      .iss_inv     (iss_inv),
      .iss_msb     (iss_msb),
      .sh_point    (sh_point),
      .sh_energy   (sh_energy),
      .res_valid   (res_valid[lane]),
      .res_marker  (res_marker[lane]),
      .res_carrier (res_carrier[lane]),
      .res_llr     (res_llr[lane])
    );
  end

  llr_output #(.NUM_LANES(NUM_LANES)) u_llr_output (
    .clk           (core_clk_int),
    .rst_n         (core_arst_n),
    .res_valid     (res_valid),
    .res_marker    (res_marker),
    .res_carrier   (res_carrier),
    .res_llr       (res_llr),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .credit_return (credit_return)
  );

  snr_reporter u_snr_reporter (
    .clk        (core_clk_int),
    .rst_n      (core_arst_n),
    .sb_valid   (snr_blk_valid),
    .sb_carrier (snr_blk_carrier),
    .sb_first   (snr_blk_first),
    .sb_e2      (snr_blk_e2),
    .sb_nblk    (snr_blk_nblk),
    .se_valid   (snr_end_valid),
    .se_carrier (snr_end_carrier),
    .snr_data   (snr_data),
    .snr_tag    (snr_tag),
    .snr_valid  (snr_valid),
    .snr_ready  (snr_ready),
    .snr_lost   (snr_lost)
  );

endmodule
