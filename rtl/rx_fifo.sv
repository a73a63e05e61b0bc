// ============================================================================
// rx_fifo.sv : receive crossing FIFO with Gray pointers
// ============================================================================

module rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [55:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [55:0] rd_data,
  input  logic        rd_ready,
  output logic        rx_restart,
  output logic        rx_live,
  output logic [7:0]  drops
);

  // Flags and pointers that cross
  logic             rx_live_wr;
  logic             core_live;
  logic [3:0]       wptr_gray;
  logic [3:0]       rptr_gray;
  logic [7:0]       drop_gray;

  // ==========================================================================
  // Write side (rx_fclk)
  // ==========================================================================

  logic [7:0][55:0] mem;
  logic [3:0]       wptr_bin;
  logic [3:0]       wptr_bin_next;
  logic [7:0]       drop_bin;
  logic [7:0]       drop_bin_next;
  logic [1:0]       live_count;
  logic             core_live_rx;
  logic [3:0]       rptr_sync_gray;
  logic [3:0]       rptr_rx_gray;
  logic             fifo_full;
  logic             wr_accept;

  // Receive live flag
  // The flag rises four cycles after the domain leaves reset, once the reset
  // value of the write pointer has settled in the core-side synchronizer.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      live_count <= '0;
      rx_live_wr <= 1'b0;
    end else if (!rx_live_wr) begin
      live_count <= live_count + 2'd1;
      rx_live_wr <= (live_count == 2'd3);
    end
  end

  // Core live flag and read pointer from the core side
  sync_2ff u_core_live_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (core_live),
    .q     (core_live_rx)
  );

  sync_2ff #(.WIDTH(4)) u_rptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rptr_gray),
    .q     (rptr_sync_gray)
  );

  // Extra stage so that the pointer lags the live flag
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rptr_rx_gray <= '0;
    end else begin
      rptr_rx_gray <= rptr_sync_gray;
    end
  end

  // Full when the pointers differ by eight
  assign fifo_full = (wptr_gray == {~rptr_rx_gray[3:2], rptr_rx_gray[1:0]});

  // Words are discarded uncounted while either side is not live
  assign wr_accept     = wr_valid & rx_live_wr & core_live_rx;
  assign wptr_bin_next = wptr_bin + 4'd1;
  assign drop_bin_next = drop_bin + 8'd1;

  // Pointers and drop counter
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wptr_bin  <= '0;
      wptr_gray <= '0;
      drop_bin  <= '0;
      drop_gray <= '0;
    end else if (wr_accept) begin
      if (!fifo_full) begin
        wptr_bin  <= wptr_bin_next;
        wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
      end else begin
        drop_bin  <= drop_bin_next;
        drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
      end
    end
  end

  // Storage
  always_ff @(posedge wr_clk) begin
    if (wr_accept && !fifo_full) begin
      mem[wptr_bin[2:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  logic [3:0]  align_count;
  logic [3:0]  wptr_sync_gray;
  logic [3:0]  wptr_core_gray;
  logic [3:0]  wptr_core_bin;
  logic [3:0]  rptr_bin;
  logic [3:0]  rptr_bin_next;
  logic [55:0] rdata;
  logic        fifo_empty;
  logic        rd_load;
  logic [7:0]  drop_sync_gray;

  sync_2ff u_rx_live_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (rx_live_wr),
    .q     (rx_live)
  );

  sync_2ff #(.WIDTH(4)) u_wptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wptr_gray),
    .q     (wptr_sync_gray)
  );

  // Extra stage so that the pointer lags the live flag
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wptr_core_gray <= '0;
    end else begin
      wptr_core_gray <= wptr_sync_gray;
    end
  end

  // Gray to binary
  for (genvar b = 0; b < 4; b++) begin : gen_wptr_bin
    assign wptr_core_bin[b] = ^(wptr_core_gray >> b);
  end

  // Read state: core_live low is ALIGN, high is ACTIVE
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      core_live   <= 1'b0;
      align_count <= '0;
      rx_restart  <= 1'b0;
    end else begin
      rx_restart <= core_live & ~rx_live;
      if (!core_live) begin
        core_live <= rx_live & (align_count == 4'd11);
        if (align_count != 4'd11) begin
          align_count <= align_count + 4'd1;
        end
      end else if (!rx_live) begin
        core_live   <= 1'b0;
        align_count <= '0;
      end
    end
  end

  assign fifo_empty    = (rptr_gray == wptr_core_gray);
  assign rd_load       = core_live & rx_live & ~fifo_empty & (~rd_valid | rd_ready);
  assign rptr_bin_next = rptr_bin + 4'd1;

  // Read pointer follows the write pointer while aligning
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rptr_bin  <= '0;
      rptr_gray <= '0;
    end else if (!core_live) begin
      rptr_bin  <= wptr_core_bin;
      rptr_gray <= wptr_core_gray;
    end else if (rd_load) begin
      rptr_bin  <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  // Output register
  // It empties as soon as the receive side is seen in reset, so that no word
  // from before that reset reaches the framer.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (!core_live || !rx_live) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rdata <= mem[rptr_bin[2:0]];
    end
  end

  assign rd_data = rdata;

  // Drop counter for the host
  sync_2ff #(.WIDTH(8)) u_drop_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (drop_gray),
    .q     (drop_sync_gray)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_drops
    assign drops[b] = ^(drop_sync_gray >> b);
  end

endmodule
