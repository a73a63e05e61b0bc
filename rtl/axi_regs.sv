// ============================================================================
// axi_regs.sv : AXI4-Lite slave, register file and window requests
// ============================================================================

module axi_regs #(
  parameter int NUM_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   srst_n,

  input  logic [13:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [13:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  output logic [3:0]             reg_carrier_en,
  output logic [3:0]             reg_mod,
  output logic [3:0][2:0]        reg_class,
  output logic [3:0][7:0]        reg_burst_len,
  output logic [1:0][31:0][15:0] reg_points,
  output logic                   wr_global,
  output logic                   wr_carrier,
  output logic                   wr_class,

  output logic                   host_req,
  output logic                   host_we,
  output logic [13:0]            host_addr,
  output logic [31:0]            host_wdata,
  output logic [3:0]             host_wstrb,
  input  logic                   host_ack,
  input  logic [31:0]            host_rdata,
  input  logic                   host_err,
  input  logic                   core_up,

  input  logic [3:0]             st_busy,
  input  logic [4:0]             st_class_busy,
  input  logic                   st_rx_live,
  input  logic [7:0]             st_rx_drops,
  input  logic [3:0][15:0]       st_slot_drops,
  input  logic [3:0][27:0]       st_noise_var,
  input  logic [3:0][7:0]        st_snr_lost,
  input  logic [3:0][6:0]        st_pilot_ptr
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] REGION_REGS   = 2'd0;
  localparam logic [1:0] REGION_TABLES = 2'd1;
  localparam logic [1:0] REGION_COEF   = 2'd2;

  // Word offsets in the register region
  localparam logic [9:0] CAPABILITY = 10'h000;
  localparam logic [9:0] CARRIER_EN = 10'h001;
  localparam logic [9:0] MODULATION = 10'h002;
  localparam logic [9:0] CLASS_SEL  = 10'h003;
  localparam logic [9:0] BURST_LEN  = 10'h004;
  localparam logic [9:0] STATUS     = 10'h005;
  localparam logic [9:0] RX_DROPS   = 10'h006;
  localparam logic [9:0] SLOT_DROPS = 10'h008;
  localparam logic [9:0] NOISE_VAR  = 10'h00C;
  localparam logic [9:0] SNR_LOST   = 10'h010;
  localparam logic [9:0] PILOT_PTR  = 10'h011;

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [13:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [13:0] ar_addr;
  logic        b_done;
  logic        r_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  assign b_done = s_axi_bvalid & s_axi_bready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  assign aw_held_next = (aw_held | (s_axi_awvalid & s_axi_awready)) & ~b_done;
  assign w_held_next  = (w_held | (s_axi_wvalid & s_axi_wready)) & ~b_done;
  assign ar_held_next = (ar_held | (s_axi_arvalid & s_axi_arready)) & ~r_done;

  // Each channel takes one transfer and holds it until its response has
  // gone. The held flags steer the boundary registers, so they take the
  // synchronous reset.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // The readies drop as the reset input falls, and rise only after the
  // synchronous copy has released the held flags as well, since either
  // copy can leave reset one cycle before the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= srst_n & ~aw_held_next;
      s_axi_wready  <= srst_n & ~w_held_next;
      s_axi_arready <= srst_n & ~ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    RESPOND
  } state_t;

  state_t state;
  logic   serve_write;
  logic   serve_read;
  logic   write_is_window;
  logic   read_is_window;
  logic   write_refused;
  logic   read_refused;
  logic   window_start;
  logic   window_end;
  logic   class_bad;

  // A write with address and data goes before a read waiting in the same
  // cycle, so a read of the same register returns the new value
  assign serve_write = (state == IDLE) & aw_held & w_held;
  assign serve_read  = (state == IDLE) & ~(aw_held & w_held) & ar_held;

  // Coefficient window words 0 to 639 and pilot window words 0 to 511 reach
  // the core. The pilot window is read-only.
  assign write_is_window = (aw_addr[13:12] == REGION_COEF);
  assign read_is_window  = ar_addr[13];

  assign write_refused = ~core_up | (aw_addr[11:2] >= 10'd640);

  assign read_refused = ~core_up |
                        (ar_addr[12] ? ar_addr[11] : (ar_addr[11:2] >= 10'd640));

  // A new request waits until the core has dropped the previous acknowledge
  assign window_start = ~host_ack &
                        ((serve_write & write_is_window & ~write_refused) |
                         (serve_read & read_is_window & ~read_refused));

  // The core ends a request with its acknowledge. A core reset ends it too,
  // with SLVERR.
  assign window_end = (state == WINDOW) & (host_ack | ~core_up);

  logic write_now;
  logic read_now;
  logic write_error;

  // Registers and tables are written at once. A pilot window write and a
  // CLASS_SEL value above 4 end with SLVERR.
  assign write_now   = serve_write & ~aw_addr[13];
  assign read_now    = serve_read & ~read_is_window;
  assign write_error = (aw_addr[13:12] == 2'd3) |
                       ((aw_addr[13:12] == REGION_REGS) & (aw_addr[11:2] == CLASS_SEL) & class_bad);

  logic       window_write;
  state_t     state_next;
  logic       write_respond;
  logic       read_respond;
  logic [1:0] response;

  always_comb begin
    state_next    = state;
    write_respond = 1'b0;
    read_respond  = 1'b0;
    response      = OKAY;

    case (state)
      IDLE: begin
        if (window_start) begin
          state_next = WINDOW;
        end else if (serve_write && (!write_is_window || write_refused)) begin
          state_next    = RESPOND;
          write_respond = 1'b1;
          response      = (write_is_window ? write_refused : write_error) ? SLVERR : OKAY;
        end else if (serve_read && (!read_is_window || read_refused)) begin
          state_next   = RESPOND;
          read_respond = 1'b1;
          response     = (read_is_window && read_refused) ? SLVERR : OKAY;
        end
      end

      WINDOW: begin
        if (window_end) begin
          state_next    = RESPOND;
          write_respond = window_write;
          read_respond  = ~window_write;
          response      = (host_err || !core_up) ? SLVERR : OKAY;
        end
      end

      default: begin
        if (b_done || r_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The state steers the boundary registers and takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state        <= IDLE;
      window_write <= 1'b0;
    end else begin
      state <= state_next;
      if (state == IDLE && window_start) begin
        window_write <= serve_write;
      end
    end
  end

  // Responses drop as the reset input falls, and a transfer in progress is
  // lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
      if (write_respond) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= response;
      end
      if (read_respond) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= response;
      end
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [9:0]      write_word;
  logic            write_table;
  logic [3:0][2:0] class_merged;

  assign write_word  = aw_addr[11:2];
  assign write_table = write_now & (aw_addr[13:12] == REGION_TABLES) & (aw_addr[11:8] == 4'd0);

  // Fields that the strobes leave alone keep their value, so only the
  // written fields can make CLASS_SEL refuse the write
  always_comb begin
    class_merged = reg_class;
    if (w_strb[0]) begin
      class_merged[0] = w_data[2:0];
      class_merged[1] = w_data[6:4];
    end
    if (w_strb[1]) begin
      class_merged[2] = w_data[10:8];
      class_merged[3] = w_data[14:12];
    end

    class_bad = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (class_merged[c] > 3'd4) begin
        class_bad = 1'b1;
      end
    end
  end

  logic write_regs;

  assign write_regs = write_now & (aw_addr[13:12] == REGION_REGS);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reg_carrier_en <= '0;
      reg_mod        <= '0;
      reg_class      <= '0;
      reg_burst_len  <= '0;
      reg_points     <= '0;
      wr_global      <= 1'b0;
      wr_carrier     <= 1'b0;
      wr_class       <= 1'b0;
    end else begin
      wr_global  <= 1'b0;
      wr_carrier <= 1'b0;
      wr_class   <= 1'b0;

      if (write_regs && write_word == CARRIER_EN) begin
        wr_global <= 1'b1;
        if (w_strb[0]) begin
          reg_carrier_en <= w_data[3:0];
        end
      end

      if (write_regs && write_word == MODULATION) begin
        wr_carrier <= 1'b1;
        if (w_strb[0]) begin
          reg_mod <= w_data[3:0];
        end
      end

      if (write_regs && write_word == CLASS_SEL && !class_bad) begin
        wr_class  <= 1'b1;
        reg_class <= class_merged;
      end

      if (write_regs && write_word == BURST_LEN) begin
        wr_carrier <= 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (w_strb[c]) begin
            reg_burst_len[c] <= w_data[8*c +: 8];
          end
        end
      end

      if (write_table) begin
        wr_global <= 1'b1;
        if (w_strb[0]) begin
          reg_points[aw_addr[7]][aw_addr[6:2]][7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          reg_points[aw_addr[7]][aw_addr[6:2]][15:8] <= w_data[15:8];
        end
      end
    end
  end

  // ==========================================================================
  // Window request
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      host_req   <= 1'b0;
      host_we    <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
      host_wstrb <= '0;
    end else if (window_start) begin
      host_req   <= 1'b1;
      host_we    <= serve_write;
      host_addr  <= serve_write ? aw_addr : ar_addr;
      host_wdata <= w_data;
      host_wstrb <= w_strb;
    end else if (window_end || state != WINDOW) begin
      host_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [9:0]  read_word;
  logic [31:0] register_value;

  assign read_word = ar_addr[11:2];

  always_comb begin
    register_value = '0;
    if (ar_addr[13:12] == REGION_REGS) begin
      case (read_word)
        CAPABILITY:     register_value = {20'd0, 4'd5, 4'd4, 4'(NUM_LANES)};
        CARRIER_EN:     register_value = {28'd0, reg_carrier_en};
        MODULATION:     register_value = {28'd0, reg_mod};
        CLASS_SEL:      begin
          for (int c = 0; c < 4; c++) begin
            register_value[4*c +: 3] = reg_class[c];
          end
        end
        BURST_LEN:      register_value = reg_burst_len;
        STATUS:         register_value = {19'd0, st_class_busy, 2'd0, core_up, st_rx_live, st_busy};
        RX_DROPS:       register_value = {24'd0, st_rx_drops};
        SLOT_DROPS:     register_value = {16'd0, st_slot_drops[0]};
        SLOT_DROPS + 1: register_value = {16'd0, st_slot_drops[1]};
        SLOT_DROPS + 2: register_value = {16'd0, st_slot_drops[2]};
        SLOT_DROPS + 3: register_value = {16'd0, st_slot_drops[3]};
        NOISE_VAR:      register_value = {4'd0, st_noise_var[0]};
        NOISE_VAR + 1:  register_value = {4'd0, st_noise_var[1]};
        NOISE_VAR + 2:  register_value = {4'd0, st_noise_var[2]};
        NOISE_VAR + 3:  register_value = {4'd0, st_noise_var[3]};
        SNR_LOST:       register_value = st_snr_lost;
        PILOT_PTR:      begin
          for (int c = 0; c < 4; c++) begin
            register_value[8*c +: 7] = st_pilot_ptr[c];
          end
        end
        default:        register_value = '0;
      endcase
    end else if (ar_addr[11:8] == 4'd0) begin
      register_value = {16'd0, reg_points[ar_addr[7]][ar_addr[6:2]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_now) begin
      s_axi_rdata <= register_value;
    end else if (window_end && !window_write) begin
      s_axi_rdata <= core_up ? host_rdata : 32'd0;
    end else if (serve_read && read_refused) begin
      s_axi_rdata <= '0;
    end
  end

endmodule
