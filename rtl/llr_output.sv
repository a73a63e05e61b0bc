// ============================================================================
// llr_output.sv : LLR output queue and stream port
// ============================================================================

module llr_output #(
  parameter int NUM_LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_LANES-1:0]           res_valid,
  input  logic [NUM_LANES-1:0]           res_marker,
  input  logic [NUM_LANES-1:0][1:0]      res_carrier,
  input  logic [NUM_LANES-1:0][29:0]     res_llr,
  output logic [29:0]                    llr_data,
  output logic [2:0]                     llr_tag,
  output logic                           llr_valid,
  input  logic                           llr_ready,
  output logic                           credit_return
);

  // The port register is one of the 32 places, so the store holds 31 words
  localparam int STORE_DEPTH = 31;

  // ==========================================================================
  // Lane merge
  // ==========================================================================

  // Lanes have one latency, so at most one result arrives a cycle
  logic        in_valid;
  logic [32:0] in_word;

  always_comb begin
    in_valid = |res_valid;
    in_word  = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (res_valid[lane]) begin
        in_word = in_word | {res_marker[lane], res_carrier[lane], res_llr[lane]};
      end
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================

  // Every result is written to the store, also one that goes straight to an
  // empty port register, so the write enables do not wait for llr_ready. The
  // port register takes the oldest stored word, or the arriving one.
  logic [STORE_DEPTH-1:0][32:0] store;
  logic [4:0]                   write_index;
  logic [4:0]                   read_index;
  logic [4:0]                   store_count;
  logic                         store_empty;
  logic                         port_free;
  logic                         port_load;
  logic [32:0]                  head;

  assign store_empty = (store_count == 5'd0);
  assign port_free   = !llr_valid || llr_ready;
  assign port_load   = port_free && (!store_empty || in_valid);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_index] <= in_word;
    end
  end

  // Oldest stored word; the index never passes the last entry
  always_comb begin
    head = '0;
    for (int j = 0; j < STORE_DEPTH; j++) begin
      if (read_index == 5'(j)) begin
        head = store[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      store_count <= '0;
    end else begin
      if (in_valid) begin
        write_index <= (write_index == 5'(STORE_DEPTH - 1)) ? 5'd0 : write_index + 5'd1;
      end
      if (port_load) begin
        read_index <= (read_index == 5'(STORE_DEPTH - 1)) ? 5'd0 : read_index + 5'd1;
      end
      if (in_valid && !port_load) begin
        store_count <= store_count + 5'd1;
      end else if (port_load && !in_valid) begin
        store_count <= store_count - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Port register and credits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid     <= 1'b0;
      llr_tag       <= '0;
      llr_data      <= '0;
      credit_return <= 1'b0;
    end else begin
      if (port_load) begin
        {llr_tag, llr_data} <= store_empty ? in_word : head;
      end
      if (port_free) begin
        llr_valid <= port_load;
      end
      credit_return <= llr_valid && llr_ready;
    end
  end

endmodule
