// ============================================================================
// coef_store.sv : Wiener coefficient store in three SRAMs
// ============================================================================

module coef_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             srst_n,
  input  logic             scan_en,
  input  logic             cr_valid,
  input  logic [7:0]       cr_row,
  output logic [2:0][31:0] cr_data,
  input  logic             h_valid,
  input  logic             h_we,
  input  logic [9:0]       h_word,
  input  logic [31:0]      h_wdata,
  input  logic [3:0]       h_wstrb,
  output logic             h_done,
  output logic [31:0]      h_rdata
);

  // ==========================================================================
  // Anchor requests (port 1)
  // ==========================================================================

  logic       anchor_valid;
  logic [7:0] anchor_row;
  logic       anchor_third;
  logic [1:0] row_digit_sum;

  // Rows 48 c + 3 a + 2 hold no word in macro 2, so its port 1 stays idle
  // on the third read. Since 4 = 1 mod 3, the row mod 3 is the sum of its
  // base-4 digits mod 3.
  function automatic logic [1:0] mod3_add(input logic [1:0] x, input logic [1:0] y);
    logic [2:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum >= 3'd6) begin
      mod3_add = 2'(sum - 3'd6);
    end else if (sum >= 3'd3) begin
      mod3_add = 2'(sum - 3'd3);
    end else begin
      mod3_add = sum[1:0];
    end
  endfunction

  assign row_digit_sum = mod3_add(mod3_add(cr_row[1:0], cr_row[3:2]),
                                  mod3_add(cr_row[5:4], cr_row[7:6]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
    end else begin
      anchor_valid <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cr_valid) begin
      anchor_row   <= cr_row;
      anchor_third <= (row_digit_sum == 2'd2);
    end
  end

  // ==========================================================================
  // Host requests (port 0)
  // ==========================================================================

  logic [2:0] word_index;
  logic [2:0] word_class;
  logic [3:0] word_anchor;
  logic [1:0] word_macro;
  logic [1:0] word_beat;
  logic [7:0] word_row;

  assign word_index  = h_word[2:0];
  assign word_anchor = h_word[6:3];
  assign word_class  = h_word[9:7];

  // Word m of an anchor sits in macro m mod 3, beat m div 3
  always_comb begin
    case (word_index)
      3'd0:    {word_beat, word_macro} = {2'd0, 2'd0};
      3'd1:    {word_beat, word_macro} = {2'd0, 2'd1};
      3'd2:    {word_beat, word_macro} = {2'd0, 2'd2};
      3'd3:    {word_beat, word_macro} = {2'd1, 2'd0};
      3'd4:    {word_beat, word_macro} = {2'd1, 2'd1};
      3'd5:    {word_beat, word_macro} = {2'd1, 2'd2};
      3'd6:    {word_beat, word_macro} = {2'd2, 2'd0};
      default: {word_beat, word_macro} = {2'd2, 2'd1};
    endcase
  end

  // Row 48 c + 3 a + beat
  assign word_row = {word_class, 5'd0}
                  + {1'b0, word_class, 4'd0}
                  + {3'd0, word_anchor, 1'b0}
                  + {4'd0, word_anchor}
                  + {6'd0, word_beat};

  logic        host_valid;
  logic        host_we;
  logic [2:0]  host_select;
  logic [7:0]  host_row;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        read_valid;
  logic [2:0]  read_select;
  logic [2:0]  done_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      host_valid <= h_valid;
      read_valid <= host_valid;
    end
  end

  // h_done reaches host_ack in the same cycle, so it takes the synchronous
  // reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      h_done <= 1'b0;
    end else begin
      h_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid) begin
      host_we     <= h_we;
      host_select <= 3'b001 << word_macro;
      host_row    <= word_row;
      host_wdata  <= h_wdata;
      host_wstrb  <= h_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      read_select <= host_select;
    end
    if (read_valid) begin
      done_select <= read_select;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [2:0]       port0_enable;
  logic [2:0]       port1_enable;
  logic [2:0]       port0_clk;
  logic [2:0]       port1_clk;
  logic [2:0][31:0] port0_dout;
  logic [2:0][31:0] port1_dout;
  logic [2:0][31:0] host_data;

  assign port0_enable = {3{host_valid}} & host_select;
  assign port1_enable = {~anchor_third, 2'b11} & {3{anchor_valid}};

  clock_gate u_coef0_gate0 (.clk(clk), .enable(port0_enable[0]), .scan_en(scan_en), .gclk(port0_clk[0]));
  clock_gate u_coef0_gate1 (.clk(clk), .enable(port1_enable[0]), .scan_en(scan_en), .gclk(port1_clk[0]));
  clock_gate u_coef1_gate0 (.clk(clk), .enable(port0_enable[1]), .scan_en(scan_en), .gclk(port0_clk[1]));
  clock_gate u_coef1_gate1 (.clk(clk), .enable(port1_enable[1]), .scan_en(scan_en), .gclk(port1_clk[1]));
  clock_gate u_coef2_gate0 (.clk(clk), .enable(port0_enable[2]), .scan_en(scan_en), .gclk(port0_clk[2]));
  clock_gate u_coef2_gate1 (.clk(clk), .enable(port1_enable[2]), .scan_en(scan_en), .gclk(port1_clk[2]));

  sram_256x32 u_coef0 (
    .clk0   (port0_clk[0]),
    .csb0   (~port0_enable[0]),
    .web0   (~host_we),
    .wmask0 (host_wstrb),
    .addr0  (host_row),
    .din0   (host_wdata),
    .dout0  (port0_dout[0]),
    .clk1   (port1_clk[0]),
    .csb1   (~port1_enable[0]),
    .addr1  (anchor_row),
    .dout1  (port1_dout[0])
  );

  sram_256x32 u_coef1 (
    .clk0   (port0_clk[1]),
    .csb0   (~port0_enable[1]),
    .web0   (~host_we),
    .wmask0 (host_wstrb),
    .addr0  (host_row),
    .din0   (host_wdata),
    .dout0  (port0_dout[1]),
    .clk1   (port1_clk[1]),
    .csb1   (~port1_enable[1]),
    .addr1  (anchor_row),
    .dout1  (port1_dout[1])
  );

  sram_256x32 u_coef2 (
    .clk0   (port0_clk[2]),
    .csb0   (~port0_enable[2]),
    .web0   (~host_we),
    .wmask0 (host_wstrb),
    .addr0  (host_row),
    .din0   (host_wdata),
    .dout0  (port0_dout[2]),
    .clk1   (port1_clk[2]),
    .csb1   (~port1_enable[2]),
    .addr1  (anchor_row),
    .dout1  (port1_dout[2])
  );

  // ==========================================================================
  // Read data registers beside the macros
  // ==========================================================================

  always_ff @(posedge clk) begin
    host_data <= port0_dout;
    cr_data   <= port1_dout;
  end

  always_comb begin
    h_rdata = 32'd0;
    for (int m = 0; m < 3; m++) begin
      h_rdata = h_rdata | (host_data[m] & {32{done_select[m]}});
    end
  end

endmodule
