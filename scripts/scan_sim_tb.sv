// ------------------------------------------------------------------------------
// scan_sim_tb.sv : shift a pattern through every scan chain
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_sim_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int  MARGIN = 64;

  // ============================================================================
  // Ports
  // ============================================================================

  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic        rx_fclk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 1;
  logic        cfg_rst_n = 1;
  logic        rx_rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 1;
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
  logic        llr_ready = 0;
  wire  [15:0] snr_data;
  wire  [1:0]  snr_tag;
  wire         snr_valid;
  logic        snr_ready = 0;

  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;

  touba_demod dut (.*);

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ============================================================================
  // Expected chains
  // ============================================================================

  // A chain that opens with falling-edge flops takes its first bit half a
  // cycle early, so its output lags the input by one cycle less than it has
  // flops
  int lengths [CHAINS];
  int latency [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int falling_head;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("falling%0d=%%d", chain), falling_head)) begin
        $fatal(1, "scan_sim: no length%0d or falling%0d given", chain, chain);
      end
      latency[chain] = lengths[chain] - falling_head;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // ============================================================================
  // Shift
  // ============================================================================

  // Each chain gets its own sequence, so that crossed chains show
  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][$];
  logic      received [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  int errors;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Inputs change a quarter period after the rising edge, clear of both edges
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][$];
      end
    end

    // ==========================================================================
    // Compare
    // ==========================================================================

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int sample = latency[chain]; sample < received[chain].size(); sample++) begin
        if (received[chain][sample] !== sent[chain][sample - latency[chain]]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = sample;
          end
        end
      end
      if (wrong) begin
        errors++;
        $error("scan_sim: chain %0d of %0d flops: %0d of %0d bits wrong, the first at cycle %0d",
               chain, lengths[chain], wrong, received[chain].size() - latency[chain], first_wrong);
      end else begin
        $display("scan_sim: chain %0d shifts %0d flops", chain, lengths[chain]);
      end
    end

    if (errors) begin
      $display("SCAN SIM FAIL: %0d of %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
