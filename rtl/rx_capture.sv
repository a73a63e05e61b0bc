// ============================================================================
// rx_capture.sv : double-edge capture of the receive lanes
// ============================================================================

module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [1:0]  rx_tag,
  output logic        word_valid,
  output logic [55:0] word_data
);

  logic [27:0] pins;
  logic [27:0] rise_q;
  logic [27:0] fall_q;

  assign pins = {rx_tag, rx_start, rx_valid, rx_q, rx_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= pins;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= pins;
    end
  end

  // Earlier symbol in the low half
  assign word_data  = {fall_q, rise_q};
  assign word_valid = rise_q[24] | fall_q[24];

endmodule
