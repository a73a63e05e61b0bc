// ============================================================================
// symbol_buffer.sv : per-carrier symbol rings in eight SRAM banks
// ============================================================================

module symbol_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       sh_carrier_en,
  input  logic             cfg_load,
  input  logic             wr_valid,
  input  logic             wr_begin,
  input  logic             wr_abort,
  input  logic [1:0]       wr_carrier,
  input  logic [23:0]      wr_data,
  input  logic             rd_valid,
  input  logic [1:0]       rd_carrier,
  output logic [23:0]      rd_data,
  output logic [3:0][12:0] ring_free,
  output logic [3:0]       ring_empty
);

  // ==========================================================================
  // Ring allocation
  // ==========================================================================

  logic [2:0]       enabled_count;
  logic [12:0]      ring_size;
  logic [11:0]      offset_mask;
  logic [3:0][1:0]  ring_rank;

  // Enabled carriers share the 4,096 entries in carrier order
  always_comb begin
    enabled_count = 3'd0;
    for (int c = 0; c < 4; c++) begin
      ring_rank[c]  = enabled_count[1:0];
      enabled_count = enabled_count + {2'd0, sh_carrier_en[c]};
    end
  end

  always_comb begin
    case (enabled_count)
      3'd1:    ring_size = 13'd4096;
      3'd2:    ring_size = 13'd2048;
      default: ring_size = 13'd1024;
    endcase
  end

  assign offset_mask = 12'(ring_size - 13'd1);

  // Entry address from a carrier's rank and ring offset
  function automatic logic [11:0] entry_address(input logic [1:0] rank,
                                                input logic [11:0] offset,
                                                input logic [2:0] count);
    case (count)
      3'd1:    entry_address = offset;
      3'd2:    entry_address = {rank[0], offset[10:0]};
      default: entry_address = {rank, offset[9:0]};
    endcase
  endfunction

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  logic [3:0][11:0] write_offset;
  logic [3:0][11:0] slot_offset;
  logic [3:0][6:0]  slot_length;
  logic [3:0][11:0] read_offset;
  logic [3:0][12:0] used;

  for (genvar c = 0; c < 4; c++) begin : gen_ring
    logic        write_hit;
    logic        begin_hit;
    logic        abort_hit;
    logic        read_hit;
    logic [12:0] change;

    assign write_hit = wr_valid & (wr_carrier == 2'(c));
    assign begin_hit = wr_begin & (wr_carrier == 2'(c));
    assign abort_hit = wr_abort & (wr_carrier == 2'(c));
    assign read_hit  = rd_valid & (rd_carrier == 2'(c));

    // Change in ring occupancy, an abort taking back the whole slot
    assign change = abort_hit ? -({6'd0, slot_length[c]} + {12'd0, read_hit})
                              : {12'd0, write_hit} - {12'd0, read_hit};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_offset[c] <= '0;
        slot_offset[c]  <= '0;
        slot_length[c]  <= '0;
        read_offset[c]  <= '0;
        used[c]         <= '0;
        ring_free[c]    <= '0;
      end else if (cfg_load) begin
        write_offset[c] <= '0;
        read_offset[c]  <= '0;
        used[c]         <= '0;
        ring_free[c]    <= sh_carrier_en[c] ? ring_size : 13'd0;
      end else begin
        if (abort_hit) begin
          write_offset[c] <= slot_offset[c];
        end else if (write_hit) begin
          write_offset[c] <= (write_offset[c] + 12'd1) & offset_mask;
        end

        if (begin_hit) begin
          slot_offset[c] <= write_offset[c];
          slot_length[c] <= 7'd1;
        end else if (write_hit) begin
          slot_length[c] <= slot_length[c] + 7'd1;
        end

        if (read_hit) begin
          read_offset[c] <= (read_offset[c] + 12'd1) & offset_mask;
        end

        used[c]      <= used[c] + change;
        ring_free[c] <= sh_carrier_en[c] ? (ring_size - used[c] - change) : 13'd0;
      end
    end

    assign ring_empty[c] = (used[c] == 13'd0);
  end

  // ==========================================================================
  // Write and read requests
  // ==========================================================================

  logic [11:0] write_address;
  logic [11:0] read_address;
  logic [7:0]  write_enable;
  logic [8:0]  write_row;
  logic [23:0] write_data;
  logic [7:0]  read_enable;
  logic [8:0]  read_row;
  logic [2:0]  read_bank;
  logic [2:0]  read_bank_macro;
  logic [2:0]  read_bank_data;

  assign write_address = entry_address(ring_rank[wr_carrier], write_offset[wr_carrier], enabled_count);
  assign read_address  = entry_address(ring_rank[rd_carrier], read_offset[rd_carrier], enabled_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      read_enable  <= '0;
    end else begin
      write_enable <= wr_valid ? (8'd1 << write_address[11:9]) : 8'd0;
      read_enable  <= rd_valid ? (8'd1 << read_address[11:9]) : 8'd0;
    end
  end

  // Bank of each read follows it to the bank mux
  always_ff @(posedge clk) begin
    write_row       <= write_address[8:0];
    write_data      <= wr_data;
    read_row        <= read_address[8:0];
    read_bank       <= read_address[11:9];
    read_bank_macro <= read_bank;
    read_bank_data  <= read_bank_macro;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]       write_clk;
  logic [7:0]       read_clk;
  logic [7:0][31:0] bank_dout;

  clock_gate u_write_gate0 (
    .clk     (clk),
    .enable  (write_enable[0]),
    .scan_en (scan_en),
    .gclk    (write_clk[0])
  );

  clock_gate u_read_gate0 (
    .clk     (clk),
    .enable  (read_enable[0]),
    .scan_en (scan_en),
    .gclk    (read_clk[0])
  );

  sram_512x32 u_bank0 (
    .clk0   (write_clk[0]),
    .csb0   (~write_enable[0]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[0]),
    .csb1   (~read_enable[0]),
    .addr1  (read_row),
    .dout1  (bank_dout[0])
  );

  clock_gate u_write_gate1 (
    .clk     (clk),
    .enable  (write_enable[1]),
    .scan_en (scan_en),
    .gclk    (write_clk[1])
  );

  clock_gate u_read_gate1 (
    .clk     (clk),
    .enable  (read_enable[1]),
    .scan_en (scan_en),
    .gclk    (read_clk[1])
  );

  sram_512x32 u_bank1 (
    .clk0   (write_clk[1]),
    .csb0   (~write_enable[1]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[1]),
    .csb1   (~read_enable[1]),
    .addr1  (read_row),
    .dout1  (bank_dout[1])
  );

  clock_gate u_write_gate2 (
    .clk     (clk),
    .enable  (write_enable[2]),
    .scan_en (scan_en),
    .gclk    (write_clk[2])
  );

  clock_gate u_read_gate2 (
    .clk     (clk),
    .enable  (read_enable[2]),
    .scan_en (scan_en),
    .gclk    (read_clk[2])
  );

  sram_512x32 u_bank2 (
    .clk0   (write_clk[2]),
    .csb0   (~write_enable[2]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[2]),
    .csb1   (~read_enable[2]),
    .addr1  (read_row),
    .dout1  (bank_dout[2])
  );

  clock_gate u_write_gate3 (
    .clk     (clk),
    .enable  (write_enable[3]),
    .scan_en (scan_en),
    .gclk    (write_clk[3])
  );

  clock_gate u_read_gate3 (
    .clk     (clk),
    .enable  (read_enable[3]),
    .scan_en (scan_en),
    .gclk    (read_clk[3])
  );

  sram_512x32 u_bank3 (
    .clk0   (write_clk[3]),
    .csb0   (~write_enable[3]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[3]),
    .csb1   (~read_enable[3]),
    .addr1  (read_row),
    .dout1  (bank_dout[3])
  );

  clock_gate u_write_gate4 (
    .clk     (clk),
    .enable  (write_enable[4]),
    .scan_en (scan_en),
    .gclk    (write_clk[4])
  );

  clock_gate u_read_gate4 (
    .clk     (clk),
    .enable  (read_enable[4]),
    .scan_en (scan_en),
    .gclk    (read_clk[4])
  );

  sram_512x32 u_bank4 (
    .clk0   (write_clk[4]),
    .csb0   (~write_enable[4]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[4]),
    .csb1   (~read_enable[4]),
    .addr1  (read_row),
    .dout1  (bank_dout[4])
  );

  clock_gate u_write_gate5 (
    .clk     (clk),
    .enable  (write_enable[5]),
    .scan_en (scan_en),
    .gclk    (write_clk[5])
  );

  clock_gate u_read_gate5 (
    .clk     (clk),
    .enable  (read_enable[5]),
    .scan_en (scan_en),
    .gclk    (read_clk[5])
  );

  sram_512x32 u_bank5 (
    .clk0   (write_clk[5]),
    .csb0   (~write_enable[5]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[5]),
    .csb1   (~read_enable[5]),
    .addr1  (read_row),
    .dout1  (bank_dout[5])
  );

  clock_gate u_write_gate6 (
    .clk     (clk),
    .enable  (write_enable[6]),
    .scan_en (scan_en),
    .gclk    (write_clk[6])
  );

  clock_gate u_read_gate6 (
    .clk     (clk),
    .enable  (read_enable[6]),
    .scan_en (scan_en),
    .gclk    (read_clk[6])
  );

  sram_512x32 u_bank6 (
    .clk0   (write_clk[6]),
    .csb0   (~write_enable[6]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[6]),
    .csb1   (~read_enable[6]),
    .addr1  (read_row),
    .dout1  (bank_dout[6])
  );

  clock_gate u_write_gate7 (
    .clk     (clk),
    .enable  (write_enable[7]),
    .scan_en (scan_en),
    .gclk    (write_clk[7])
  );

  clock_gate u_read_gate7 (
    .clk     (clk),
    .enable  (read_enable[7]),
    .scan_en (scan_en),
    .gclk    (read_clk[7])
  );

  sram_512x32 u_bank7 (
    .clk0   (write_clk[7]),
    .csb0   (~write_enable[7]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_row),
    .din0   ({8'd0, write_data}),
    .dout0  (),
    .clk1   (read_clk[7]),
    .csb1   (~read_enable[7]),
    .addr1  (read_row),
    .dout1  (bank_dout[7])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [7:0][23:0] bank_data;

  // Registered beside each macro before the bank mux
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_data[b] <= bank_dout[b][23:0];
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= bank_data[read_bank_data];
  end

endmodule
