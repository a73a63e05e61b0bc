// ------------------------------------------------------------------------------
// reset_sim_tb.sv : control outputs known after reset, from X
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_sim_tb;

  // cfg_clk is exactly twice core_clk here, so the rising edges stay aligned
  localparam real CORE_HALF = 4.808;
  localparam real CFG_HALF  = 9.616;
  localparam real RX_HALF   = 10.0;

  // ============================================================================
  // Ports
  // ============================================================================

  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic        rx_fclk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        rx_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_valid = 0;
  logic        rx_start = 0;
  logic [1:0]  rx_tag = '0;
  wire  [29:0] llr_data;
  wire  [2:0]  llr_tag;
  wire         llr_valid;
  logic        llr_ready = 1;
  wire  [15:0] snr_data;
  wire  [1:0]  snr_tag;
  wire         snr_valid;
  logic        snr_ready = 1;

  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1;

  // The RTL takes the build's lane count, a netlist has it built in
`ifdef RTL_NUM_LANES
  touba_demod #(.NUM_LANES(`RTL_NUM_LANES)) dut (.*);
`else
  touba_demod dut (.*);
`endif

  always #CORE_HALF core_clk = ~core_clk;
  always #CFG_HALF  cfg_clk  = ~cfg_clk;
  always #RX_HALF   rx_fclk  = ~rx_fclk;

  // ============================================================================
  // Control outputs
  // ============================================================================

  wire [22:0] controls = {llr_valid, snr_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                          s_axi_arready, s_axi_rvalid, scan_out};

  string control_names [23] = '{
    "llr_valid", "snr_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid",
    "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]",
    "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 0;
  int checks = 0;
  int unknown = 0;

  // Sampled mid-cycle, clear of every clock edge that changes them
  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      for (int index = 0; index < 23; index++) begin
        if ($isunknown(controls[22 - index])) begin
          unknown++;
          if (unknown <= 10) begin
            $error("reset_sim: %s is %b at %0.1f ns", control_names[index], controls[22 - index], $realtime);
          end
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    // Every reset is held from power-up, and outputs are judged once the
    // synchronous reset copies have taken it
    core_cycles(4);
    checking = 1;
    core_cycles(16);

    // Release in an order that differs from the assertion, each apart
    #3.1 rx_rst_n = 1;
    core_cycles(5);
    #2.3 cfg_rst_n = 1;
    core_cycles(5);
    #1.7 core_rst_n = 1;
    core_cycles(200);

    // Each domain reset alone while the others run
    #2.9 core_rst_n = 0;
    core_cycles(12);
    core_rst_n = 1;
    core_cycles(60);
    #4.1 cfg_rst_n = 0;
    core_cycles(12);
    cfg_rst_n = 1;
    core_cycles(60);
    #3.3 rx_rst_n = 0;
    core_cycles(12);
    rx_rst_n = 1;
    core_cycles(60);

    if (unknown) begin
      $display("RESET SIM FAIL: %0d unknown control outputs in %0d samples", unknown, checks);
    end else begin
      $display("reset_sim: %0d samples of %0d control outputs, none unknown", checks, 23);
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
