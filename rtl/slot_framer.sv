// ============================================================================
// slot_framer.sv : symbol unpacking, slot positions and admission
// ============================================================================

module slot_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [55:0]      in_data,
  output logic             in_ready,
  input  logic             rx_restart,
  input  logic [3:0]       sh_carrier_en,
  input  logic [3:0][7:0]  sh_burst_len,
  input  logic [3:0][12:0] ring_free,
  input  logic [3:0]       store_room,
  input  logic [3:0][3:0]  store_clean,
  input  logic             slot_done_valid,
  input  logic [1:0]       slot_done_carrier,
  output logic             pil_valid,
  output logic [1:0]       pil_carrier,
  output logic [1:0]       pil_index,
  output logic [7:0]       pil_slot,
  output logic [11:0]      pil_i,
  output logic [11:0]      pil_q,
  output logic             bend_valid,
  output logic [1:0]       bend_carrier,
  output logic [8:0]       bend_blocks,
  output logic [3:0][15:0] drop_map,
  output logic             wr_valid,
  output logic             wr_begin,
  output logic             wr_abort,
  output logic [1:0]       wr_carrier,
  output logic [23:0]      wr_data,
  output logic [3:0]       in_burst,
  output logic [3:0][15:0] slot_drops
);

  // ==========================================================================
  // Symbol selection
  // ==========================================================================

  logic        phase;
  logic [3:0]  end_mask;
  logic        stall;
  logic [27:0] symbol;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic        symbol_valid;
  logic        symbol_start;
  logic [1:0]  symbol_carrier;
  logic        take;

  // Every burst end after a FIFO restart is sent before input resumes
  assign stall = rx_restart | (|end_mask);

  // Earlier symbol in the first cycle of a word, later in the second
  assign symbol         = phase ? in_data[55:28] : in_data[27:0];
  assign symbol_i       = symbol[11:0];
  assign symbol_q       = symbol[23:12];
  assign symbol_valid   = symbol[24];
  assign symbol_start   = symbol[25];
  assign symbol_carrier = symbol[27:26];
  assign take           = in_valid & ~stall & symbol_valid;

  assign in_ready = in_valid & ~stall & phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (in_valid && !stall) begin
      phase <= ~phase;
    end else if (!in_valid) begin
      phase <= 1'b0;
    end
  end

  // ==========================================================================
  // Burst ends after a FIFO restart
  // ==========================================================================

  logic       step_valid;
  logic [1:0] step_carrier;
  logic [3:0] step_onehot;

  // One carrier a cycle, lowest first
  always_comb begin
    step_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (end_mask[c]) begin
        step_carrier = 2'(c);
      end
    end
  end

  assign step_valid  = |end_mask;
  assign step_onehot = step_valid ? (4'b0001 << step_carrier) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_mask <= '0;
    end else begin
      end_mask <= (rx_restart ? in_burst : end_mask) & ~step_onehot;
    end
  end

  // ==========================================================================
  // Per-carrier position and admission
  // ==========================================================================

  logic [3:0][7:0]  slot_index;
  logic [3:0][6:0]  position;
  logic [3:0]       writing;

  // Admitted slots per carrier are capped at the interpolator's queue depth
  localparam logic [4:0] ADMIT_CAP = 5'd10;

  logic [3:0][4:0]  admitted;
  logic [3:0]       pending_write;
  logic [3:0]       pilot_out;
  logic [3:0]       write_out;
  logic [3:0]       begin_out;
  logic [3:0]       abort_out;
  logic [3:0]       end_out;
  logic [3:0]       drop_out;
  logic [3:0][8:0]  blocks;

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    logic       hit;
    logic       starting;
    logic       continuing;
    logic       early_end;
    logic       is_pilot;
    logic       is_first_data;
    logic       is_last_position;
    logic       is_last_slot;
    logic       block_complete;
    logic       free_ok;
    logic       admit_ok;
    logic [3:0] window_blocks;
    logic       store_ok;
    logic       slot_admit;
    logic       slot_abort;
    logic       slot_end;
    logic       map_write;
    logic       map_value;
    logic [7:0] slot_next;
    logic       done;

    assign hit        = take & (symbol_carrier == 2'(c));
    assign starting   = hit & symbol_start & sh_carrier_en[c];
    assign continuing = hit & ~symbol_start & in_burst[c];
    assign early_end  = in_burst[c] & (starting | step_onehot[c]);

    assign is_pilot         = (position[c][6:2] == 5'd0);
    assign is_first_data    = (position[c] == 7'd4);
    assign is_last_position = (position[c] == 7'd127);
    assign slot_next        = slot_index[c] + 8'd1;
    assign is_last_slot     = (slot_next == sh_burst_len[c]);
    assign block_complete   = ~is_pilot;
    assign blocks[c]        = {1'b0, slot_index[c]} + {8'd0, block_complete};

    // The write issued last cycle is not yet in ring_free
    assign pending_write[c] = wr_valid & (wr_carrier == 2'(c));
    assign free_ok          = (ring_free[c] > {12'd0, pending_write[c]});
    assign admit_ok         = (admitted[c] < ADMIT_CAP);

    // Window blocks up to this slot's own, counted with one to spare
    // because the slot's block may not be written yet
    assign window_blocks = (slot_index[c] < 8'd7) ? 4'(slot_index[c]) + 4'd1 : 4'd8;
    assign store_ok      = store_room[c] & (store_clean[c] >= window_blocks);

    // Data symbols
    assign slot_admit = continuing & is_first_data & admit_ok & free_ok & store_ok;
    assign slot_abort = continuing & ~is_pilot & writing[c] & ~free_ok;
    assign write_out[c] = slot_admit | (continuing & ~is_pilot & writing[c] & free_ok);
    assign begin_out[c] = slot_admit;
    assign pilot_out[c] = starting | (continuing & is_pilot);

    // An early end rolls back the slot in progress as well
    assign abort_out[c] = slot_abort | (early_end & writing[c]);

    // A slot counts as dropped once: refused at its first data symbol, aborted,
    // or cut short after a complete pilot block
    assign drop_out[c] = (continuing & is_first_data & ~slot_admit) |
                         slot_abort |
                         (early_end & block_complete & (is_first_data | writing[c]));

    assign slot_end  = continuing & is_last_position;
    assign end_out[c] = (slot_end & is_last_slot) | early_end;

    assign map_write = slot_end | (early_end & block_complete);
    assign map_value = early_end | ~(writing[c] & ~slot_abort);

    assign done = slot_done_valid & (slot_done_carrier == 2'(c));

    // Burst state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_burst[c]   <= 1'b0;
        slot_index[c] <= '0;
        position[c]   <= '0;
        writing[c]    <= 1'b0;
      end else if (starting) begin
        in_burst[c]   <= 1'b1;
        slot_index[c] <= '0;
        position[c]   <= 7'd1;
        writing[c]    <= 1'b0;
      end else if (early_end) begin
        in_burst[c]   <= 1'b0;
        writing[c]    <= 1'b0;
      end else if (continuing) begin
        position[c] <= position[c] + 7'd1;
        if (is_last_position) begin
          slot_index[c] <= slot_next;
          in_burst[c]   <= ~is_last_slot;
          writing[c]    <= 1'b0;
        end else if (is_first_data) begin
          writing[c] <= slot_admit;
        end else if (slot_abort) begin
          writing[c] <= 1'b0;
        end
      end
    end

    // Slots admitted and not yet drained
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        admitted[c] <= '0;
      end else begin
        admitted[c] <= admitted[c] + {4'd0, begin_out[c]} - {4'd0, done} - {4'd0, abort_out[c]};
      end
    end

    // Dropped slots by index
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_map[c] <= '0;
      end else if (map_write) begin
        drop_map[c][slot_index[c][3:0]] <= map_value;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [1:0] event_carrier;

  // Input symbols and restart steps never share a cycle
  assign event_carrier = step_valid ? step_carrier : symbol_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pil_valid    <= 1'b0;
      pil_carrier  <= '0;
      pil_index    <= '0;
      pil_slot     <= '0;
      bend_valid   <= 1'b0;
      bend_carrier <= '0;
      bend_blocks  <= '0;
      wr_valid     <= 1'b0;
      wr_begin     <= 1'b0;
      wr_abort     <= 1'b0;
      wr_carrier   <= '0;
    end else begin
      pil_valid    <= |pilot_out;
      pil_carrier  <= symbol_carrier;
      pil_index    <= symbol_start ? 2'd0 : position[symbol_carrier][1:0];
      pil_slot     <= symbol_start ? 8'd0 : slot_index[symbol_carrier];
      bend_valid   <= |end_out;
      bend_carrier <= event_carrier;
      bend_blocks  <= blocks[event_carrier];
      wr_valid     <= |write_out;
      wr_begin     <= |begin_out;
      wr_abort     <= |abort_out;
      wr_carrier   <= event_carrier;
    end
  end

  always_ff @(posedge clk) begin
    pil_i   <= symbol_i;
    pil_q   <= symbol_q;
    wr_data <= {symbol_q, symbol_i};
  end

  // ==========================================================================
  // Dropped slot counters
  // ==========================================================================

  // Counted a cycle after the drop to keep the increment off the symbol path
  logic       drop_valid;
  logic [1:0] drop_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid   <= 1'b0;
      drop_carrier <= '0;
    end else begin
      drop_valid   <= |drop_out;
      drop_carrier <= event_carrier;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_drops <= '0;
    end else if (drop_valid) begin
      slot_drops[drop_carrier] <= slot_drops[drop_carrier] + 16'd1;
    end
  end

endmodule
