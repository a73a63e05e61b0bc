// ============================================================================
// pilot_store.sv : pilot estimate memory, two 256x32 macros
// ============================================================================

module pilot_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        scan_en,

  input  logic        pw_valid,
  input  logic [1:0]  pw_carrier,
  input  logic [6:0]  pw_block,
  input  logic [31:0] pw_data,

  input  logic        pr_valid,
  input  logic [1:0]  pr_carrier,
  input  logic [6:0]  pr_block,
  output logic [31:0] pr_data,

  input  logic        h_valid,
  input  logic [8:0]  h_word,
  output logic        h_done,
  output logic [31:0] h_rdata
);

  // Carrier c, block m is macro c[1], row {c[0], m}. Host word 128 c + m
  // maps the same way: macro h_word[8], row h_word[7:0].

  // ==========================================================================
  // Port 0: estimator writes and host reads
  // ==========================================================================

  // The estimator's write goes first. A host read waits while a write is
  // presented, so a read of the word being written returns the new value.
  logic       host_wait;
  logic [8:0] host_word;
  logic       host_go;
  logic [8:0] host_pick;

  assign host_go   = h_valid | host_wait;
  assign host_pick = h_valid ? h_word : host_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
    end else begin
      host_wait <= host_go & pw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid) begin
      host_word <= h_word;
    end
  end

  // Request registers beside the macros
  logic [1:0]  port0_select;
  logic        port0_write;
  logic [7:0]  port0_row;
  logic [31:0] port0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select <= '0;
    end else if (pw_valid) begin
      port0_select <= pw_carrier[1] ? 2'b10 : 2'b01;
    end else if (host_go) begin
      port0_select <= host_pick[8] ? 2'b10 : 2'b01;
    end else begin
      port0_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    port0_write <= pw_valid;
    port0_row   <= pw_valid ? {pw_carrier[0], pw_block} : host_pick[7:0];
    port0_data  <= pw_data;
  end

  // ==========================================================================
  // Port 1: window reads
  // ==========================================================================

  logic [1:0] port1_select;
  logic [7:0] port1_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_select <= '0;
    end else if (pr_valid) begin
      port1_select <= pr_carrier[1] ? 2'b10 : 2'b01;
    end else begin
      port1_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    port1_row <= {pr_carrier[0], pr_block};
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0]       gclk0;
  logic [1:0]       gclk1;
  logic [1:0][31:0] dout0;
  logic [1:0][31:0] dout1;
  logic [1:0][31:0] read0;
  logic [1:0][31:0] read1;

  for (genvar m = 0; m < 2; m++) begin : gen_port
    clock_gate u_gate0 (
      .clk     (clk),
      .enable  (port0_select[m]),
      .scan_en (scan_en),
      .gclk    (gclk0[m])
    );

    clock_gate u_gate1 (
      .clk     (clk),
      .enable  (port1_select[m]),
      .scan_en (scan_en),
      .gclk    (gclk1[m])
    );

    // Read data is registered at the next rising edge, with nothing between
    // the macro pins and the flops
    always_ff @(posedge clk) begin
      read0[m] <= dout0[m];
      read1[m] <= dout1[m];
    end
  end

  sram_256x32 u_pilot0 (
    .clk0   (gclk0[0]),
    .csb0   (~port0_select[0]),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_row),
    .din0   (port0_data),
    .dout0  (dout0[0]),
    .clk1   (gclk1[0]),
    .csb1   (~port1_select[0]),
    .addr1  (port1_row),
    .dout1  (dout1[0])
  );

  sram_256x32 u_pilot1 (
    .clk0   (gclk0[1]),
    .csb0   (~port0_select[1]),
    .web0   (~port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_row),
    .din0   (port0_data),
    .dout0  (dout0[1]),
    .clk1   (gclk1[1]),
    .csb1   (~port1_select[1]),
    .addr1  (port1_row),
    .dout1  (dout1[1])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [1:0] pr_macro;
  logic       host_read;
  logic [1:0] host_macro;
  logic       host_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
    end else begin
      host_read <= (|port0_select) & ~port0_write;
    end
  end

  // host_read_q is h_done, which reaches host_ack in the same cycle, so it
  // takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      host_read_q <= 1'b0;
    end else begin
      host_read_q <= host_read;
    end
  end

  always_ff @(posedge clk) begin
    pr_macro   <= {pr_macro[0], port1_select[1]};
    host_macro <= {host_macro[0], port0_select[1]};
  end

  assign pr_data = pr_macro[1] ? read1[1] : read1[0];
  assign h_done  = host_read_q;
  assign h_rdata = host_macro[1] ? read0[1] : read0[0];

endmodule
