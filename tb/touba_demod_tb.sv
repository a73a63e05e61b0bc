// ------------------------------------------------------------------------------
// touba_demod_tb.sv : self-checking top-level testbench of touba_demod
// ------------------------------------------------------------------------------

module touba_demod_tb;

  import touba_model_pkg::*;
  import touba_stim_pkg::*;

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [13:0] CAPABILITY  = 14'h0000;
  localparam logic [13:0] CARRIER_EN  = 14'h0004;
  localparam logic [13:0] MODULATION  = 14'h0008;
  localparam logic [13:0] CLASS_SEL   = 14'h000C;
  localparam logic [13:0] BURST_LEN   = 14'h0010;
  localparam logic [13:0] STATUS      = 14'h0014;
  localparam logic [13:0] RX_DROPS    = 14'h0018;
  localparam logic [13:0] SLOT_DROPS0 = 14'h0020;
  localparam logic [13:0] NOISE_VAR0  = 14'h0030;
  localparam logic [13:0] SNR_LOST    = 14'h0040;
  localparam logic [13:0] PILOT_PTR   = 14'h0044;
  localparam logic [13:0] TABLES      = 14'h1000;
  localparam logic [13:0] COEF_WINDOW = 14'h2000;
  localparam logic [13:0] PILOT_WINDOW = 14'h3000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int KIND_DATA     = 0;
  localparam int KIND_MARKER   = 1;
  localparam int KIND_OPTIONAL = 2;

  localparam real RX_HALF      = 10.0;
  localparam real RX_HALF_FAST = 9.0;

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

  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  touba_demod dut (
    .rx_fclk       (rx_fclk),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_tag        (rx_tag),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .snr_data      (snr_data),
    .snr_tag       (snr_tag),
    .snr_valid     (snr_valid),
    .snr_ready     (snr_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_rst_n      (rx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================================
  // Run settings and error log
  // ============================================================================

  string    test_name;
  int       seed = 0;
  real      core_period = 0.0;
  real      watchdog_us = 0.0;
  real      release_ns = 0.0;
  bit [4:0] class_mask = 0;
  int       lanes = 0;
  int       error_count = 0;
  string    first_error;
  bit       drops_allowed = 0;
  bit       drop_window = 0;
  real      drop_opens [$];
  real      drop_closes [$];
  bit       measure_window = 0;
  bit       print_figures = 0;
  bit       finished = 0;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < 25)
      $display("%0.3f ns ERROR %s", $realtime, message);
    error_count++;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // ============================================================================
  // Clocks
  // ============================================================================

  // core_clk and cfg_clk toggle in one process so that both domains see
  // their rising edges in the same time step, as on a balanced tree.
  real core_edge_time = 0.0;
  real cfg_edge_time = 0.0;

  initial begin : core_clock
    real next_edge;
    int  half_count;
    wait (core_period > 0.0);
    next_edge  = 0.0;
    half_count = 0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      half_count++;
      if (half_count % 2 == 0) begin
        core_clk       = 1;
        core_edge_time = $realtime;
        if (half_count % 4 == 0) begin
          cfg_clk       = 1;
          cfg_edge_time = $realtime;
        end else begin
          cfg_clk = 0;
        end
      end else begin
        core_clk = 0;
      end
    end
  end

  // ============================================================================
  // Model configuration and bursts
  // ============================================================================

  logic [31:0] table_words [2][32];
  logic [31:0] coef_words [640];
  logic [31:0] file_words [640];

  demod_config model_cfg;

  demod_burst bursts [$];
  int         burst_epoch [$];
  int         burst_optional [$];
  int         burst_placed [$];
  int         burst_cut [$];

  // Configuration as the test writes it to the register file
  logic [3:0] cfg_enable = 0;
  logic [3:0] cfg_modulation = 0;
  int         cfg_class [4] = '{default: 0};
  int         cfg_burst_len [4] = '{default: 0};
  int         build_epoch = 0;

  task automatic load_case_files();
    $readmemh("tests/cases/constellation_16qam.hex", file_words, 0, 31);
    for (int k = 0; k < 32; k++)
      table_words[0][k] = file_words[k];
    $readmemh("tests/cases/constellation_32apsk.hex", file_words, 0, 31);
    for (int k = 0; k < 32; k++)
      table_words[1][k] = file_words[k];
    $readmemh("tests/cases/coefficients.hex", coef_words);

    model_cfg = new();
    for (int k = 0; k < 32; k++) begin
      if ($isunknown(table_words[0][k]) || $isunknown(table_words[1][k]))
        fail("constellation file missing or short");
      model_cfg.set_point(0, k, table_words[0][k]);
      model_cfg.set_point(1, k, table_words[1][k]);
    end
    for (int w = 0; w < 640; w++) begin
      if ($isunknown(coef_words[w]))
        fail("coefficient file missing or short");
      model_cfg.set_coefficient(w, coef_words[w]);
    end
  endtask

  // A burst through a random channel: |H| = |8h| of 2,400 to 5,600, a phase
  // that turns by up to 0.0006 rad a symbol, and an SNR of 8 to 22 dB,
  // unless the caller sets gain, phase or SNR. A swing above 1 scales the
  // noise slot by slot (touba_stim_pkg).
  function automatic int add_burst(int carrier, int slots, int count = -1, real gain = 0.0,
                                   real phase = -1.0, bit optional = 0, real snr_db = -100.0,
                                   real swing = 0.0);
    channel     link;
    demod_burst burst;
    real        rotation;

    if (count < 0)
      count = ((slots == 0) ? MAX_SLOTS : slots) * SLOT_SYMBOLS;
    if (gain <= 0.0)
      gain = 300.0 + 400.0 * uniform();
    if (phase < 0.0)
      phase = TWO_PI * uniform();
    if (snr_db < -50.0)
      snr_db = 8.0 + 14.0 * uniform();
    rotation = (0.0001 + 0.0005 * uniform()) * (($urandom % 2) ? 1.0 : -1.0);
    link     = new(gain, phase, rotation, gain / $sqrt(2.0 * $pow(10.0, snr_db / 10.0)));

    burst    = link.transmit_varied(model_cfg, carrier, cfg_modulation[carrier], slots, count,
                                    swing);
    bursts.push_back(burst);
    for (int n = 0; n < MAX_SLOTS; n++)
      bursts[bursts.size() - 1].slot_class[n] = cfg_class[carrier];
    burst_epoch.push_back(build_epoch);
    burst_optional.push_back(optional);
    burst_placed.push_back(0);
    burst_cut.push_back(-1);
    return bursts.size() - 1;
  endfunction

  // ============================================================================
  // Receive schedule
  // ============================================================================

  typedef struct packed {
    logic        valid;
    logic        start;
    logic [1:0]  tag;
    logic [11:0] q;
    logic [11:0] i;
    logic        hold;
    logic        fast;
    int          burst_id;
    int          index;
  } rx_entry_t;

  rx_entry_t schedule [$];
  rx_entry_t streams [4][$];

  function automatic rx_entry_t idle_entry();
    rx_entry_t entry;
    entry          = '0;
    entry.burst_id = -1;
    entry.i        = 12'($urandom);
    entry.q        = 12'($urandom);
    entry.tag      = 2'($urandom);
    return entry;
  endfunction

  function automatic rx_entry_t junk_entry(int carrier);
    rx_entry_t entry;
    entry       = idle_entry();
    entry.valid = 1;
    entry.tag   = 2'(carrier);
    return entry;
  endfunction

  function automatic void stream_burst(int id);
    for (int t = 0; t < bursts[id].symbols(); t++) begin
      rx_entry_t entry;
      entry          = '0;
      entry.valid    = 1;
      entry.start    = (t == 0);
      entry.tag      = 2'(bursts[id].carrier);
      entry.i        = 12'(bursts[id].sym_i[t]);
      entry.q        = 12'(bursts[id].sym_q[t]);
      entry.burst_id = id;
      entry.index    = t;
      streams[bursts[id].carrier].push_back(entry);
    end
  endfunction

  function automatic void stream_gap(int carrier, int count);
    for (int n = 0; n < count; n++)
      streams[carrier].push_back(idle_entry());
  endfunction

  // Valid symbols outside any burst, opened by a start if asked
  function automatic void stream_junk(int carrier, int count, bit with_start = 0);
    for (int n = 0; n < count; n++) begin
      rx_entry_t entry;
      entry       = junk_entry(carrier);
      entry.start = with_start && (n == 0);
      streams[carrier].push_back(entry);
    end
  endfunction

  function automatic bit streams_empty();
    for (int c = 0; c < 4; c++)
      if (streams[c].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void place(rx_entry_t entry);
    if (entry.burst_id >= 0)
      burst_placed[entry.burst_id]++;
    schedule.push_back(entry);
  endfunction

  // Cycles through a pattern of carriers (-1 is an idle edge). A carrier
  // with nothing queued leaves its edge idle.
  function automatic void interleave(int pattern [$], int edges = -1);
    int position;
    position = 0;
    while ((edges < 0) ? !streams_empty() : (position < edges)) begin
      int carrier;
      carrier = pattern[position % pattern.size()];
      if (carrier < 0 || streams[carrier].size() == 0)
        place(idle_entry());
      else
        place(streams[carrier].pop_front());
      position++;
    end
  endfunction

  // A random carrier for each edge, with weights for carriers 0 to 3 and
  // for an idle edge
  function automatic void interleave_random(int weights [5], int edges = -1);
    int total;
    int position;
    total = 0;
    for (int k = 0; k < 5; k++)
      total += weights[k];
    position = 0;
    while ((edges < 0) ? !streams_empty() : (position < edges)) begin
      int pick;
      int carrier;
      pick    = int'($urandom % total);
      carrier = -1;
      for (int k = 0; k < 4; k++) begin
        if (carrier < 0 && pick < weights[k])
          carrier = k;
        pick -= weights[k];
      end
      if (carrier < 0 || streams[carrier].size() == 0)
        place(idle_entry());
      else
        place(streams[carrier].pop_front());
      position++;
    end
  endfunction

  function automatic void schedule_idle(int count);
    for (int n = 0; n < count; n++)
      place(idle_entry());
  endfunction

  function automatic void align_rising();
    if (schedule.size() % 2 != 0)
      place(idle_entry());
  endfunction

  // A reset cuts every burst that is partly placed, and what the streams
  // still hold is dropped.
  function automatic void cut_bursts();
    for (int c = 0; c < 4; c++)
      streams[c].delete();
    foreach (bursts[id])
      if (burst_cut[id] < 0 && burst_placed[id] < bursts[id].symbols())
        burst_cut[id] = burst_placed[id];
  endfunction

  // The driver stops here and sends filler until the test names the rising
  // edge that samples the entry after next.
  function automatic void schedule_hold();
    rx_entry_t entry;
    align_rising();
    entry      = idle_entry();
    entry.hold = 1;
    schedule.push_back(entry);
  endfunction

  // ============================================================================
  // Receive driver
  // ============================================================================

  int   rx_position = 0;
  bit   traffic_go = 0;
  bit   rx_running = 0;
  bit   rx_done = 0;
  bit   rx_holding = 0;
  bit   hold_flag = 0;
  real  resume_time = 0.0;
  real  early_bound = 0.0;
  real  rx_edge_time = 0.0;
  bit   rx_edge_rising = 0;
  int   pending_blocks [$];

  typedef struct {
    int  key;
    real write_time;
    int  edges;
  } write_record_t;

  write_record_t write_records [$];

  // Valid symbols of random carriers fill a hold, unless the run keeps
  // the port idle so that a burst left open stays open.
  bit quiet_holds = 0;

  // From the fall of rx_rst_n to the resume edge of the rx_reset run the
  // hold sends carrier 1, with a start on every rising edge before the
  // discard bound. A start taken from the capture registers would open a
  // burst that the carrier 1 symbols up to the resume fill with blocks.
  bit reset_fill = 0;

  function automatic rx_entry_t hold_filler();
    if (quiet_holds)
      return idle_entry();
    return junk_entry(int'($urandom % 4));
  endfunction

  function automatic rx_entry_t next_entry(bit rising, output real half);
    rx_entry_t entry;
    half = RX_HALF;

    if (!rx_running) begin
      if (!(traffic_go && rising))
        return idle_entry();
      rx_running  = 1;
      rx_position = 0;
    end

    if (rx_holding) begin
      if (resume_time > 0.0 && !rising && rx_edge_time + 2.0 * RX_HALF > resume_time - 0.01) begin
        if (rx_edge_time + 2.0 * RX_HALF > resume_time + 0.01)
          fail("receive driver passed its resume edge");
        rx_holding = 0;
        reset_fill = 0;
        entry      = schedule[rx_position];
        rx_position++;
        return entry;
      end
      entry = hold_filler();
      if (reset_fill) begin
        entry       = junk_entry(1);
        entry.start = rising && (rx_rst_n == 0 || rx_edge_time + RX_HALF < early_bound - 0.01);
      end
      if (early_bound > 0.0 && !rising && rx_edge_time + RX_HALF < early_bound - 0.01 &&
          rx_edge_time + 3.0 * RX_HALF > early_bound - 0.01) begin
        entry       = junk_entry(1);
        entry.start = 1;
        note($sformatf("early start of carrier 1 sampled at %0.3f ns, bound %0.3f ns", rx_edge_time + RX_HALF, early_bound));
        early_bound = 0.0;
      end
      return entry;
    end

    if (rx_position >= schedule.size()) begin
      rx_done = 1;
      return idle_entry();
    end

    entry = schedule[rx_position];
    rx_position++;
    if (entry.hold) begin
      rx_holding  = 1;
      hold_flag   = 1;
      resume_time = 0.0;
      return hold_filler();
    end
    if (entry.fast)
      half = RX_HALF_FAST;
    return entry;
  endfunction

  // Sampling times of the first and last data symbol of every slot
  real data_first [int];
  real data_last [int];

  // Sampling times of each carrier's pilot blocks in store order, from the
  // last core reset
  real block_clock [4][$];
  int  block_keys [4][$];
  int  block_order [int];

  // The word holding a symbol is written on the next rising edge, and the
  // framer takes it on the 4th core edge after that write.
  function automatic void sampled_edge(rx_entry_t entry, bit rising);
    if (rising) begin
      foreach (pending_blocks[k]) begin
        write_record_t record;
        record.key        = pending_blocks[k];
        record.write_time = $realtime;
        record.edges      = 0;
        write_records.push_back(record);
      end
      pending_blocks.delete();
    end
    if (entry.burst_id >= 0 && entry.index % SLOT_SYMBOLS == PILOTS - 1) begin
      int carrier;
      int key;
      carrier = bursts[entry.burst_id].carrier;
      key     = entry.burst_id * 512 + entry.index / SLOT_SYMBOLS;
      pending_blocks.push_back(key);
      block_order[key] = block_clock[carrier].size();
      block_clock[carrier].push_back($realtime);
      block_keys[carrier].push_back(key);
    end
    if (entry.burst_id >= 0 && entry.index % SLOT_SYMBOLS == PILOTS)
      data_first[entry.burst_id * 512 + entry.index / SLOT_SYMBOLS] = $realtime;
    if (entry.burst_id >= 0 && entry.index % SLOT_SYMBOLS == SLOT_SYMBOLS - 1)
      data_last[entry.burst_id * 512 + entry.index / SLOT_SYMBOLS] = $realtime;
  endfunction

  // Each symbol is held from 2.0 ns before to 2.0 ns after its edge, with
  // random values in between. rx_fclk edges lie 3 ps off the 5 ps grid of
  // the core edges, so that the two clocks never share a time step.
  initial begin : rx_driver
    rx_edge_time   = 1.003 - RX_HALF;
    rx_edge_rising = 0;
    forever begin
      rx_entry_t entry;
      real       half;
      real       edge_at;
      bit        rising;
      rising  = !rx_edge_rising;
      entry   = next_entry(rising, half);
      edge_at = rx_edge_time + half;
      if (edge_at - 2.0 > $realtime)
        #(edge_at - 2.0 - $realtime);
      rx_i     = entry.i;
      rx_q     = entry.q;
      rx_valid = entry.valid;
      rx_start = entry.start;
      rx_tag   = entry.tag;
      #(edge_at - $realtime);
      rx_fclk        = rising;
      rx_edge_time   = $realtime;
      rx_edge_rising = rising;
      sampled_edge(entry, rising);
      #(2.0);
      rx_i     = 12'($urandom);
      rx_q     = 12'($urandom);
      rx_valid = 1'($urandom);
      rx_start = 1'($urandom);
      rx_tag   = 2'($urandom);
    end
  end

  // Time of the n-th rising rx_fclk edge after `after`, at the nominal period
  function automatic real rising_edge_after(real after, int n);
    real edge_at;
    bit  rising;
    edge_at = rx_edge_time;
    rising  = rx_edge_rising;
    while (edge_at <= after || !rising) begin
      edge_at = edge_at + RX_HALF;
      rising  = !rising;
    end
    return edge_at + 2.0 * RX_HALF * (n - 1);
  endfunction

  // ============================================================================
  // Expected streams
  // ============================================================================

  typedef struct packed {
    int burst_id;
    int slot;
    int kind;
  } slot_expect_t;

  typedef struct packed {
    int burst_id;
    int value;
    int optional;
  } snr_expect_t;

  slot_expect_t llr_expect [4][$];
  snr_expect_t  snr_expect [4][$];
  int           word_index [4] = '{default: 0};
  int           markers_seen [4] = '{default: 0};
  int           optional_seen [4] = '{default: 0};
  int           optional_lost [4] = '{default: 0};
  int           snr_skipped [4] = '{default: 0};
  int           words_seen = 0;
  int           core_resets = 0;
  bit           snr_watch = 0;
  int           snr_order [$];
  int           burst_drops [int];
  bit           slot_admitted [int];

  // Slots of each carrier as they left the port, for the admission check
  typedef struct {
    int  burst_id;
    int  slot;
    bit  dropped;
    real finished;
  } slot_outcome_t;

  slot_outcome_t outcomes [4][$];

  function automatic void build_expectations();
    foreach (bursts[id]) begin
      demod_burst burst;
      int         delivered;
      burst     = bursts[id];
      delivered = (burst_cut[id] >= 0) ? burst_cut[id] : burst_placed[id];
      while (burst.symbols() > delivered) begin
        void'(burst.sym_i.pop_back());
        void'(burst.sym_q.pop_back());
      end
      demod_burst_run(model_cfg, burst);
      for (int n = 0; n < burst.blocks; n++) begin
        slot_expect_t slot;
        slot.burst_id = id;
        slot.slot     = n;
        slot.kind     = burst_optional[id] ? KIND_OPTIONAL :
                        (burst.slot_kind[n] == SLOT_MARKER) ? KIND_MARKER : KIND_DATA;
        llr_expect[burst.carrier].push_back(slot);
      end
      if (burst.snr_valid) begin
        snr_expect_t report;
        report.burst_id = id;
        report.value    = burst.snr;
        report.optional = burst_optional[id];
        snr_expect[burst.carrier].push_back(report);
      end
    end
  endfunction

  function automatic bit all_received();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < llr_expect[c].size(); k++)
        if (llr_expect[c][k].kind != KIND_OPTIONAL)
          return 0;
      for (int k = 0; k < snr_expect[c].size(); k++)
        if (!snr_expect[c][k].optional)
          return 0;
    end
    return 1;
  endfunction

  // Pilot store rows
  //
  // A slot counts as admitted once the sink has taken its 124 words, as
  // dropped once it has taken its marker, and by the model's expectation
  // before either. Optional bursts carry no data, so they give back their
  // rows like any burst that admits no slot.
  int block_row [int];

  function automatic bit admitted(int id, int slot);
    int key;
    key = id * 512 + slot;
    if (slot_admitted.exists(key))
      return slot_admitted[key];
    return burst_optional[id] == 0 && bursts[id].slot_kind[slot] == SLOT_DATA;
  endfunction

  // Places every block of the carrier since the core reset on an unwrapped
  // row and returns the row written next. A burst of L blocks keeps its rows
  // up to the last block of its newest admitted window, which ends at block
  // min(n + 8, L - 1) for slot n, and keeps none if it admitted no slot.
  // Bursts after `last_id` are left out.
  function automatic int place_rows(int carrier, int last_id = -1);
    int next;
    next = 0;
    foreach (bursts[id]) begin
      int newest;
      int length;
      if (last_id >= 0 && id > last_id)
        break;
      if (bursts[id].carrier != carrier || burst_epoch[id] < core_resets)
        continue;
      length = bursts[id].blocks;
      newest = -1;
      for (int m = 0; m < length; m++) begin
        block_row[id * 512 + m] = next + m;
        if (admitted(id, m))
          newest = m;
      end
      if (newest >= 0)
        next += (newest + 8 < length - 1) ? newest + 9 : length;
    end
    return next;
  endfunction

  function automatic int store_pointer(int carrier, int last_id = -1);
    return place_rows(carrier, last_id) % 128;
  endfunction

  // Newest estimate written at a store pointer
  function automatic logic [31:0] store_word(int carrier, int pointer);
    logic [31:0] word;
    word = 'x;
    void'(place_rows(carrier));
    foreach (bursts[id])
      if (bursts[id].carrier == carrier && burst_epoch[id] >= core_resets)
        for (int m = 0; m < bursts[id].blocks; m++)
          if (block_row[id * 512 + m] % 128 == pointer)
            word = {16'(bursts[id].est_q[m]), 16'(bursts[id].est_i[m])};
    return word;
  endfunction

  // A core reset loses every burst begun before it, and the counters
  function automatic void flush_core_reset();
    for (int c = 0; c < 4; c++) begin
      slot_expect_t kept [$];
      snr_expect_t  kept_reports [$];
      for (int k = 0; k < llr_expect[c].size(); k++)
        if (burst_epoch[llr_expect[c][k].burst_id] >= core_resets)
          kept.push_back(llr_expect[c][k]);
      for (int k = 0; k < snr_expect[c].size(); k++)
        if (burst_epoch[snr_expect[c][k].burst_id] >= core_resets)
          kept_reports.push_back(snr_expect[c][k]);
      llr_expect[c]    = kept;
      snr_expect[c]    = kept_reports;
      word_index[c]    = 0;
      markers_seen[c]  = 0;
      optional_seen[c] = 0;
      optional_lost[c] = 0;
      snr_skipped[c]   = 0;
      block_clock[c].delete();
      block_keys[c].delete();
    end
  endfunction

  // ============================================================================
  // LLR and SNR sinks
  // ============================================================================

  int  core_edge = 0;
  int  block_enter [int];
  int  block_events_edge [$];
  int  block_events_carrier [$];
  int  latency_carrier [$];
  int  latency_edge [$];
  int  latency_value [$];
  real window_start = 0.0;
  real window_first = 0.0;
  real window_last = 0.0;
  int  window_words = 0;
  int  edges_since_core_rise = 0;
  bit  outputs_judged = 0;

  bit          previous_valid = 0;
  bit          previous_ready = 0;
  logic [29:0] previous_data = 0;
  logic [2:0]  previous_tag = 0;
  bit          previous_snr_valid = 0;
  bit          previous_snr_ready = 0;
  logic [15:0] previous_snr_data = 0;
  logic [1:0]  previous_snr_tag = 0;

  // Rings fill only while the drain is held up. A slot may be dropped if
  // its data still came after llr_ready fell and had begun before the
  // output caught up with the backlog again.
  function automatic bit drop_possible(slot_expect_t slot);
    int key;
    key = slot.burst_id * 512 + slot.slot;
    if (!data_first.exists(key) || !data_last.exists(key))
      return 0;
    foreach (drop_opens[k])
      if (data_last[key] > drop_opens[k] &&
          (k >= drop_closes.size() || data_first[key] < drop_closes[k]))
        return 1;
    return 0;
  endfunction

  function automatic void record_outcome(int carrier, slot_expect_t slot, bit dropped);
    slot_outcome_t outcome;
    outcome.burst_id = slot.burst_id;
    outcome.slot     = slot.slot;
    outcome.dropped  = dropped;
    outcome.finished = $realtime;
    outcomes[carrier].push_back(outcome);
  endfunction

  // Pilot store rows held
  //
  // The port shows neither end of the held rows. The admitted slots that
  // have not sent their last word by `moment`, and whose windows closed by
  // block `newest`, span every row the store can hold then. Blocks are
  // counted in sampling order and rows come from place_rows.
  function automatic bit held_rows(int carrier, real moment, int newest, output int first,
                                   output int last);
    bit any;
    any   = 0;
    first = 0;
    last  = 0;
    foreach (outcomes[carrier][j]) begin
      int id;
      int slot;
      int start;
      int close;
      id    = outcomes[carrier][j].burst_id;
      slot  = outcomes[carrier][j].slot;
      start = id * 512 + ((slot < 7) ? 0 : slot - 7);
      close = id * 512 + ((slot + 8 < bursts[id].blocks) ? slot + 8 : bursts[id].blocks - 1);
      if (outcomes[carrier][j].dropped || outcomes[carrier][j].finished <= moment)
        continue;
      if (!data_first.exists(id * 512 + slot) || data_first[id * 512 + slot] >= moment)
        continue;
      if (!block_order.exists(start) || !block_order.exists(close) || block_order[close] > newest)
        continue;
      if (!block_row.exists(start) || !block_row.exists(close))
        continue;
      if (!any || block_row[start] < first)
        first = block_row[start];
      if (!any || block_row[close] > last)
        last = block_row[close];
      any = 1;
    end
    return any;
  endfunction

  // Row held after the pointer wrapped
  function automatic bit row_held(int row, int first, int last);
    return row - first >= 128 && (row - first) % 128 <= last - first;
  endfunction

  // A window closes with its last block, so only rows before a block can
  // be held when it is written
  function automatic bit block_may_be_lost(int carrier, int block);
    int first;
    int last;
    if (block < 0 || block >= block_clock[carrier].size())
      return 0;
    if (!block_row.exists(block_keys[carrier][block]))
      return 0;
    if (!held_rows(carrier, block_clock[carrier][block], block - 1, first, last))
      return 0;
    return row_held(block_row[block_keys[carrier][block]], first, last);
  endfunction

  // The pointer stands at the slot's own block or the next one when its
  // first data symbol arrives. The written blocks are counted one to spare,
  // so the check covers its own block and the min(n, 7) + 1 before it.
  function automatic bit store_may_refuse(int carrier, slot_expect_t slot);
    int key;
    int own;
    int first;
    int last;
    key = slot.burst_id * 512 + slot.slot;
    if (!data_first.exists(key) || !block_order.exists(key))
      return 0;
    own = block_order[key];
    void'(place_rows(carrier));
    if (!block_row.exists(key))
      return 0;

    if (held_rows(carrier, data_first[key], own, first, last))
      for (int row = block_row[key]; row <= block_row[key] + 10; row++)
        if (row > last && row_held(row, first, last))
          return 1;

    for (int block = own - ((slot.slot < 7) ? slot.slot : 7) - 1; block <= own; block++)
      if (block_may_be_lost(carrier, block))
        return 1;
    return 0;
  endfunction

  // With one carrier the ring never fills, so only the cap of 10 admitted
  // slots or the pilot store can refuse a slot. A slot leaves the count
  // before its last word leaves the port, so short of a store refusal at
  // least 10 earlier admitted slots must send their last word after the
  // first data symbol of a dropped slot.
  function automatic void check_admission_cap();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < outcomes[c].size(); k++) begin
        int           key;
        int           held;
        slot_expect_t slot;
        if (!outcomes[c][k].dropped)
          continue;
        key           = outcomes[c][k].burst_id * 512 + outcomes[c][k].slot;
        slot.burst_id = outcomes[c][k].burst_id;
        slot.slot     = outcomes[c][k].slot;
        slot.kind     = KIND_DATA;
        held          = 0;
        if (data_first.exists(key))
          for (int j = 0; j < k; j++)
            if (!outcomes[c][j].dropped && outcomes[c][j].finished > data_first[key])
              held++;
        if (held < 10 && !store_may_refuse(c, slot))
          fail($sformatf("carrier %0d burst %0d slot %0d: dropped with %0d admitted slots outstanding",
                         c, outcomes[c][k].burst_id, outcomes[c][k].slot, held));
      end
  endfunction

  function automatic void take_llr(logic [2:0] tag, logic [29:0] data);
    int carrier;
    bit marker;
    carrier = tag[1:0];
    marker  = tag[2];
    words_seen++;

    if ($realtime > window_start) begin
      if (window_words == 0)
        window_first = $realtime;
      window_last = $realtime;
      window_words++;
    end

    if (marker && data != '0)
      fail($sformatf("carrier %0d drop marker with llr_data %h", carrier, data));

    forever begin
      slot_expect_t head;
      if (llr_expect[carrier].size() == 0) begin
        if (marker)
          fail($sformatf("carrier %0d unexpected drop marker", carrier));
        else
          fail($sformatf("carrier %0d unexpected word %h", carrier, data));
        return;
      end
      head = llr_expect[carrier][0];

      if (head.kind == KIND_OPTIONAL) begin
        void'(llr_expect[carrier].pop_front());
        if (marker) begin
          markers_seen[carrier]++;
          optional_seen[carrier]++;
          slot_admitted[head.burst_id * 512 + head.slot] = 0;
          return;
        end
        optional_lost[carrier]++;
        continue;
      end

      if (head.kind == KIND_MARKER) begin
        void'(llr_expect[carrier].pop_front());
        if (!marker)
          fail($sformatf("carrier %0d burst %0d slot %0d: data word %h where a drop marker is due",
                         carrier, head.burst_id, head.slot, data));
        else
          markers_seen[carrier]++;
        slot_admitted[head.burst_id * 512 + head.slot] = 0;
        return;
      end

      if (marker) begin
        if (word_index[carrier] != 0)
          fail($sformatf("carrier %0d burst %0d slot %0d: drop marker after word %0d",
                         carrier, head.burst_id, head.slot, word_index[carrier]));
        else if (!drops_allowed)
          fail($sformatf("carrier %0d burst %0d slot %0d: slot dropped", carrier, head.burst_id,
                         head.slot));
        else if (drop_window && !drop_possible(head) && !store_may_refuse(carrier, head))
          fail($sformatf("carrier %0d burst %0d slot %0d: dropped outside the llr_ready low time",
                         carrier, head.burst_id, head.slot));
        markers_seen[carrier]++;
        burst_drops[head.burst_id]++;
        slot_admitted[head.burst_id * 512 + head.slot] = 0;
        word_index[carrier] = 0;
        record_outcome(carrier, head, 1);
        void'(llr_expect[carrier].pop_front());
        return;
      end

      begin
        logic [29:0] expected;
        expected = bursts[head.burst_id].word(head.slot, word_index[carrier]);
        if (data !== expected)
          fail($sformatf("carrier %0d burst %0d slot %0d word %0d: llr_data %h, model %h",
                         carrier, head.burst_id, head.slot, word_index[carrier], data, expected));
        if (word_index[carrier] == 0 && head.slot + 8 < bursts[head.burst_id].blocks) begin
          int key;
          key = head.burst_id * 512 + head.slot + 8;
          if (block_enter.exists(key)) begin
            latency_carrier.push_back(carrier);
            latency_edge.push_back(block_enter[key]);
            latency_value.push_back(core_edge - 1 - block_enter[key]);
          end
        end
        word_index[carrier]++;
        if (word_index[carrier] == DATA_SYMBOLS) begin
          slot_admitted[head.burst_id * 512 + head.slot] = 1;
          word_index[carrier] = 0;
          record_outcome(carrier, head, 0);
          void'(llr_expect[carrier].pop_front());
        end
      end
      return;
    end
  endfunction

  // A report that is not next in line stands for older ones that were
  // replaced (SNR_LOST) or, for optional bursts, never formed.
  function automatic void take_snr(logic [1:0] tag, logic [15:0] data);
    int carrier;
    carrier = tag;
    if (snr_watch)
      snr_order.push_back(carrier);
    while (snr_expect[carrier].size() != 0) begin
      snr_expect_t head;
      head = snr_expect[carrier].pop_front();
      if (16'(head.value) == data)
        return;
      snr_skipped[carrier]++;
    end
    fail($sformatf("carrier %0d unexpected SNR report %h", carrier, data));
  endfunction

  always @(posedge core_clk) begin : core_monitor
    bit in_reset;
    core_edge++;

    // Pilot block words entering the framer
    for (int k = 0; k < write_records.size(); k++) begin
      if (write_records[k].write_time < $realtime) begin
        write_records[k].edges++;
        if (write_records[k].edges == 4) begin
          block_enter[write_records[k].key] = core_edge;
          block_events_edge.push_back(core_edge);
          block_events_carrier.push_back(bursts[write_records[k].key / 512].carrier);
        end
      end
    end
    while (write_records.size() != 0 && write_records[0].edges >= 4)
      void'(write_records.pop_front());

    // The core stays in reset up to the second edge after its input rises
    if (!core_rst_n)
      edges_since_core_rise = 0;
    else if (edges_since_core_rise < 1000)
      edges_since_core_rise++;
    in_reset = !core_rst_n || edges_since_core_rise <= 2;

    // Outputs are judged once the first reset has acted
    if (!in_reset)
      outputs_judged = 1;

    if (outputs_judged) begin
      if (in_reset) begin
        if (llr_valid === 1'b1)
          fail("llr_valid high while the core is in reset");
        if (snr_valid === 1'b1)
          fail("snr_valid high while the core is in reset");
      end else begin
        if ($isunknown(llr_valid) || $isunknown(snr_valid))
          fail("llr_valid or snr_valid unknown");
        if (previous_valid && !previous_ready &&
            (!llr_valid || llr_data !== previous_data || llr_tag !== previous_tag))
          fail("LLR word changed or withdrawn before it moved");
        if (previous_snr_valid && !previous_snr_ready &&
            (!snr_valid || snr_data !== previous_snr_data || snr_tag !== previous_snr_tag))
          fail("SNR report changed or withdrawn before it moved");
        if (llr_valid && llr_ready)
          take_llr(llr_tag, llr_data);
        if (snr_valid && snr_ready)
          take_snr(snr_tag, snr_data);
      end

      previous_valid     = !in_reset && llr_valid;
      previous_ready     = llr_ready;
      previous_data      = llr_data;
      previous_tag       = llr_tag;
      previous_snr_valid = !in_reset && snr_valid;
      previous_snr_ready = snr_ready;
      previous_snr_data  = snr_data;
      previous_snr_tag   = snr_tag;
    end

    if (outputs_judged && scan_out !== '0)
      fail("scan_out not low in functional mode");
  end

  always @(negedge core_rst_n) begin
    if ($realtime > 0.0) begin
      core_resets++;
      flush_core_reset();
    end
  end

  // ============================================================================
  // Ready drivers
  // ============================================================================

  bit llr_hold_low = 0;
  bit snr_hold_low = 0;
  bit ready_random = 0;
  int random_low_max = 0;
  int llr_run = 0;
  bit llr_state = 0;
  int snr_run = 0;
  bit snr_state = 0;

  // While llr_ready is held low, llr_release words are let out one at a time
  int llr_release = 0;

  always @(posedge core_clk) begin : ready_driver
    if (llr_hold_low) begin
      llr_ready <= llr_release > 0 && llr_valid && !llr_ready;
      if (llr_release > 0 && llr_valid && !llr_ready)
        llr_release--;
    end else if (ready_random) begin
      if (llr_run <= 0) begin
        llr_state = !llr_state;
        llr_run   = llr_state ? range(60, 300) : range(1, random_low_max);
      end
      llr_run--;
      llr_ready <= llr_state;
    end else begin
      llr_ready <= 1;
    end

    if (snr_hold_low) begin
      snr_ready <= 0;
    end else if (ready_random) begin
      if (snr_run <= 0) begin
        snr_state = !snr_state;
        snr_run   = snr_state ? range(5, 60) : range(1, 40);
      end
      snr_run--;
      snr_ready <= snr_state;
    end else begin
      snr_ready <= 1;
    end
  end

  // The backlog has drained once the output stands empty for 64 cycles
  // with llr_ready high after the low time.
  int idle_cycles = 0;

  always @(posedge core_clk) begin : catch_up
    if (drop_closes.size() < drop_opens.size() && !llr_hold_low && llr_ready && !llr_valid)
      idle_cycles++;
    else
      idle_cycles = 0;
    if (idle_cycles == 64) begin
      drop_closes.push_back($realtime - 64.0 * core_period);
      note("outputs caught up after the llr_ready low time");
    end
  end

  task automatic hold_llr_ready(bit low);
    llr_hold_low = low;
    if (low && drop_window)
      drop_opens.push_back($realtime);
  endtask

  // ============================================================================
  // AXI4-Lite master
  // ============================================================================

  // Accesses queue up and run one at a time; each is checked here against
  // the response and data that its caller expects.
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ  = 1;
  localparam int AXI_BOTH  = 2;

  typedef struct {
    int          kind;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    bit          check;
    bit          either;
    logic [1:0]  response;
    logic [31:0] expected;
    logic [31:0] mask;
  } axi_op_t;

  axi_op_t     axi_queue [$];
  axi_op_t     axi_current;
  int          axi_submitted = 0;
  int          axi_completed = 0;
  bit          axi_active = 0;
  int          axi_cycles = 0;
  bit          axi_aw_done = 0;
  bit          axi_w_done = 0;
  bit          axi_ar_done = 0;
  bit          axi_b_done = 0;
  bit          axi_r_done = 0;
  logic [1:0]  axi_b_response = 0;
  logic [1:0]  axi_r_response = 0;
  logic [31:0] axi_r_data = 0;
  logic [31:0] axi_result_data [int];
  logic [1:0]  axi_result_response [int];

  function automatic int axi_push(int kind, logic [13:0] address, logic [31:0] data = '0,
                                  logic [3:0] strobe = 4'hF, int order = 0, bit check = 1,
                                  logic [1:0] response = OKAY, logic [31:0] expected = '0,
                                  logic [31:0] mask = 32'hFFFF_FFFF, bit either = 0);
    axi_op_t op;
    op.kind     = kind;
    op.address  = address;
    op.data     = data;
    op.strobe   = strobe;
    op.order    = order;
    op.check    = check;
    op.either   = either;
    op.response = response;
    op.expected = expected;
    op.mask     = mask;
    axi_queue.push_back(op);
    axi_submitted++;
    return axi_submitted - 1;
  endfunction

  function automatic void axi_finish(bit aborted);
    axi_op_t    op;
    logic [1:0] response;
    op       = axi_current;
    response = (op.kind == AXI_READ) ? axi_r_response : axi_b_response;
    if (op.kind == AXI_BOTH && axi_r_response !== OKAY)
      response = axi_r_response;
    axi_result_data[axi_completed]     = axi_r_data;
    axi_result_response[axi_completed] = aborted ? 2'bxx : response;
    axi_completed++;
    axi_active = 0;
    if (aborted || !op.check)
      return;
    if (op.either) begin
      if (!(response === SLVERR || (response === OKAY && axi_r_data === op.expected)))
        fail($sformatf("read %h: response %0d data %h", op.address, response, axi_r_data));
    end else if (response !== op.response) begin
      fail($sformatf("%s %h: response %0d, expected %0d", (op.kind == AXI_READ) ? "read" : "write",
                     op.address, response, op.response));
    end else if (op.kind != AXI_WRITE && op.response === OKAY &&
                 (axi_r_data & op.mask) !== (op.expected & op.mask)) begin
      fail($sformatf("read %h: %h, expected %h (mask %h)", op.address, axi_r_data, op.expected,
                     op.mask));
    end
  endfunction

  function automatic void axi_start();
    axi_current    = axi_queue.pop_front();
    axi_active     = 1;
    axi_cycles     = 0;
    axi_aw_done    = (axi_current.kind == AXI_READ);
    axi_w_done     = (axi_current.kind == AXI_READ);
    axi_ar_done    = (axi_current.kind == AXI_WRITE);
    axi_b_done     = (axi_current.kind == AXI_READ);
    axi_r_done     = (axi_current.kind == AXI_WRITE);
    axi_b_response = 2'bxx;
    axi_r_response = 2'bxx;
    axi_r_data     = 'x;
    s_axi_awaddr  <= axi_current.address;
    s_axi_wdata   <= axi_current.data;
    s_axi_wstrb   <= axi_current.strobe;
    s_axi_araddr  <= axi_current.address;
    s_axi_awvalid <= !axi_aw_done && axi_current.order != 2;
    s_axi_wvalid  <= !axi_w_done && axi_current.order != 1;
    s_axi_arvalid <= !axi_ar_done;
    s_axi_bready  <= !axi_b_done;
    s_axi_rready  <= !axi_r_done;
  endfunction

  always @(posedge cfg_clk) begin : axi_engine
    if (!cfg_rst_n) begin
      if (axi_active)
        axi_finish(1);
      axi_queue.delete();
      s_axi_awvalid <= 0;
      s_axi_wvalid  <= 0;
      s_axi_arvalid <= 0;
      s_axi_bready  <= 0;
      s_axi_rready  <= 0;
    end else begin
      if (axi_active) begin
        axi_cycles++;
        if (s_axi_awvalid && s_axi_awready) begin
          axi_aw_done = 1;
          s_axi_awvalid <= 0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          axi_w_done = 1;
          s_axi_wvalid <= 0;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          axi_ar_done = 1;
          s_axi_arvalid <= 0;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (!(axi_aw_done && axi_w_done))
            fail($sformatf("write %h: response before address and data", axi_current.address));
          axi_b_done     = 1;
          axi_b_response = s_axi_bresp;
          s_axi_bready <= 0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          axi_r_done     = 1;
          axi_r_response = s_axi_rresp;
          axi_r_data     = s_axi_rdata;
          s_axi_rready <= 0;
        end
        if (axi_cycles == 2 && axi_current.order == 1 && !axi_w_done)
          s_axi_wvalid <= 1;
        if (axi_cycles == 2 && axi_current.order == 2 && !axi_aw_done)
          s_axi_awvalid <= 1;
        if (axi_b_done && axi_r_done) begin
          axi_finish(0);
        end else if (axi_cycles > 4000) begin
          fail($sformatf("access to %h: no response", axi_current.address));
          s_axi_awvalid <= 0;
          s_axi_wvalid  <= 0;
          s_axi_arvalid <= 0;
          axi_finish(1);
        end
      end
      if (!axi_active && axi_queue.size() != 0)
        axi_start();
    end
  end

  task automatic write_expect(logic [13:0] address, logic [31:0] data, logic [1:0] response,
                              logic [3:0] strobe = 4'hF, int order = 0);
    void'(axi_push(AXI_WRITE, address, data, strobe, order, 1, response));
  endtask

  task automatic read_expect(logic [13:0] address, logic [31:0] expected,
                             logic [31:0] mask = 32'hFFFF_FFFF, logic [1:0] response = OKAY);
    void'(axi_push(AXI_READ, address, '0, 4'hF, 0, 1, response, expected, mask));
  endtask

  task automatic axi_flush();
    while (axi_completed != axi_submitted)
      @(posedge cfg_clk);
  endtask

  task automatic read_value(logic [13:0] address, output logic [31:0] data);
    int id;
    id = axi_push(AXI_READ, address, '0, 4'hF, 0, 0);
    while (axi_completed <= id)
      @(posedge cfg_clk);
    data = axi_result_data[id];
    if (axi_result_response[id] !== OKAY)
      fail($sformatf("read %h: response %0d", address, axi_result_response[id]));
  endtask

  // ============================================================================
  // Configuration
  // ============================================================================

  function automatic logic [31:0] class_word(int classes [4]);
    logic [31:0] word;
    word = '0;
    for (int c = 0; c < 4; c++)
      word[4*c +: 3] = 3'(classes[c]);
    return word;
  endfunction

  function automatic logic [31:0] burst_len_word();
    logic [31:0] word;
    for (int c = 0; c < 4; c++)
      word[8*c +: 8] = 8'(cfg_burst_len[c]);
    return word;
  endfunction

  task automatic load_class(int class_index);
    for (int w = 0; w < 128; w++)
      write_expect(COEF_WINDOW + 14'(4 * (128 * class_index + w)),
                   coef_words[128 * class_index + w], OKAY);
  endtask

  // Classes load while no carrier selects them (every carrier selects
  // class 0 after reset), and are selected last.
  task automatic configure();
    int parking;
    int park [4];
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 32; k++)
        write_expect(TABLES + 14'(128 * t + 4 * k), table_words[t][k], OKAY);

    parking = -1;
    for (int k = 4; k >= 0; k--)
      if (!class_mask[k] && parking < 0)
        parking = k;
    for (int pass = 0; pass < 2; pass++) begin
      int first;
      first = (pass == 0) ? 0 : 4;
      if (parking < 0)
        park = (pass == 0) ? '{4, 4, 4, 4} : '{0, 0, 0, 0};
      else
        park = '{parking, parking, parking, parking};
      if (pass == 0 || parking < 0)
        write_expect(CLASS_SEL, class_word(park), OKAY);
      for (int k = 0; k < 5; k++)
        if (class_mask[k] && (parking >= 0 ? pass == 0 : (pass == 0 ? k < 4 : k == 4)))
          load_class(k);
    end

    write_expect(MODULATION, {28'd0, cfg_modulation}, OKAY);
    write_expect(BURST_LEN, burst_len_word(), OKAY);
    write_expect(CLASS_SEL, class_word(cfg_class), OKAY);
    write_expect(CARRIER_EN, {28'd0, cfg_enable}, OKAY);
    axi_flush();
    wait_core(100);
  endtask

  // ============================================================================
  // Run control
  // ============================================================================

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_entry(int index);
    while (!rx_running || rx_position <= index)
      @(posedge core_clk);
  endtask

  task automatic wait_hold();
    wait (hold_flag);
    hold_flag = 0;
  endtask

  task automatic start_traffic();
    traffic_go = 1;
    wait (rx_running);
  endtask

  task automatic release_resets();
    #(release_ns - $realtime);
    rx_rst_n   = 1;
    #(7.1);
    cfg_rst_n  = 1;
    #(5.3);
    core_rst_n = 1;
  endtask

  // Waits for every expected word and report, then for quiet
  task automatic drain();
    int cycles;
    wait (rx_done);
    if (measure_window)
      window_start = $realtime + 30.0 * core_period;
    cycles = 0;
    while (!all_received() && cycles < 60000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!all_received()) begin
      for (int c = 0; c < 4; c++)
        if (llr_expect[c].size() != 0 || snr_expect[c].size() != 0)
          fail($sformatf("carrier %0d: %0d slots and %0d reports never came (burst %0d slot %0d word %0d next)",
                         c, llr_expect[c].size(), snr_expect[c].size(),
                         (llr_expect[c].size() != 0) ? llr_expect[c][0].burst_id : -1,
                         (llr_expect[c].size() != 0) ? llr_expect[c][0].slot : -1, word_index[c]));
    end
    wait_core(300);
  endtask

  // PILOT_PTR once bursts 0 to `last_id` are out
  task automatic check_store_pointers(int last_id = -1);
    logic [31:0] value;
    read_value(PILOT_PTR, value);
    for (int c = 0; c < 4; c++)
      if (value[8*c +: 7] !== 7'(store_pointer(c, last_id)))
        fail($sformatf("PILOT_PTR carrier %0d: %0d, next row of the store %0d",
                       c, value[8*c +: 7], store_pointer(c, last_id)));
  endtask

  // Counters, noise variance and status against what the sinks saw
  task automatic final_checks();
    logic [31:0] value;
    int          killed;

    killed = 0;
    for (int c = 0; c < 4; c++) begin
      while (llr_expect[c].size() != 0 && llr_expect[c][0].kind == KIND_OPTIONAL) begin
        void'(llr_expect[c].pop_front());
        optional_lost[c]++;
      end
      while (snr_expect[c].size() != 0 && snr_expect[c][0].optional) begin
        void'(snr_expect[c].pop_front());
        snr_skipped[c]++;
      end
      killed += optional_lost[c];
    end

    for (int c = 0; c < 4; c++)
      read_expect(SLOT_DROPS0 + 14'(4 * c), 32'(markers_seen[c] % 65536));

    read_value(SNR_LOST, value);
    for (int c = 0; c < 4; c++)
      if (value[8*c +: 8] != 8'(snr_skipped[c] - optional_lost[c]))
        fail($sformatf("SNR_LOST carrier %0d: %0d, reports missing at the sink %0d",
                       c, value[8*c +: 8], snr_skipped[c] - optional_lost[c]));

    // Only FIFO overflow drops words, and a lost word kills one mini-burst
    read_value(RX_DROPS, value);
    if (value[7:0] != 8'(killed))
      fail($sformatf("RX_DROPS %0d, words lost at the sinks %0d", value[7:0], killed));

    for (int c = 0; c < 4; c++) begin
      int last;
      last = -1;
      foreach (bursts[id])
        if (bursts[id].carrier == c && bursts[id].blocks > 0 && burst_epoch[id] >= core_resets
            && !burst_optional[id])
          last = id;
      if (last >= 0)
        read_expect(NOISE_VAR0 + 14'(4 * c), 32'(bursts[last].final_variance));
    end

    check_store_pointers();

    read_value(STATUS, value);
    if (value[3:0] != 4'h0)
      fail($sformatf("STATUS %h: carriers still busy after the run", value));
    if (value[5:4] != 2'b11)
      fail($sformatf("STATUS %h: receive FIFO or core not up", value));
    axi_flush();
  endtask

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog after %0.1f us", watchdog_us));
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      $finish;
    end
  end

  // ============================================================================
  // Figures
  // ============================================================================

  task automatic report_lanes();
    logic [31:0] value;
    wait_core(20);
    read_value(CAPABILITY, value);
    lanes = value[3:0];
    if (print_figures)
      $display("FIGURE lanes %0d", lanes);
    if (lanes == 1)
      note("one lane: runs keep to two carriers and 50 Msym/s in total");
    if (lanes < 1 || lanes > 2)
      fail($sformatf("CAPABILITY lanes %0d", lanes));
  endtask

  // Words a microsecond while slots wait at the burst end and llr_ready is
  // high, which must reach 98% of the drain rate (one word a cycle for two
  // lanes)
  task automatic check_throughput();
    real figure;
    real needed;
    figure = 0.0;
    if (window_words >= 2 && window_last > window_first)
      figure = real'(window_words - 1) * 1000.0 / (window_last - window_first);
    needed = 0.98 * lanes * 500.0 / core_period;
    if (print_figures)
      $display("FIGURE throughput_msym_s %0.1f", figure);
    note($sformatf("throughput %0.1f Msym/s over %0d words", figure, window_words));
    if (window_words < 400)
      fail($sformatf("throughput window holds only %0d words", window_words));
    else if (figure < needed)
      fail($sformatf("throughput %0.1f Msym/s below %0.1f", figure, needed));
  endtask

  // Largest latency over slots whose closing block had no other carrier's
  // block within 32 cycles
  task automatic report_latency();
    int worst;
    int counted;
    worst   = -1;
    counted = 0;
    foreach (latency_value[k]) begin
      bit contended;
      contended = 0;
      foreach (block_events_edge[e]) begin
        int distance;
        distance = block_events_edge[e] - latency_edge[k];
        if (block_events_carrier[e] != latency_carrier[k] && distance <= 32 && distance >= -32)
          contended = 1;
      end
      if (!contended) begin
        counted++;
        if (latency_value[k] > worst)
          worst = latency_value[k];
      end
    end
    note($sformatf("latency over %0d uncontended slots of %0d", counted, latency_value.size()));
    if (counted == 0)
      fail("no uncontended slot to measure the pilot to LLR latency");
    $display("FIGURE pilot_to_llr_cycles %0d", worst);
  endtask

  // ============================================================================
  // Test set-ups
  // ============================================================================

  // With one lane the interface carries at most two carriers and 50 Msym/s
  // in total, so each run has a one-lane form within that limit.
  task automatic set_config(logic [3:0] enable, logic [3:0] modulation, int classes [4],
                            int lengths [4], bit [4:0] classes_to_load);
    cfg_enable     = enable;
    cfg_modulation = modulation;
    cfg_class      = classes;
    cfg_burst_len  = lengths;
    class_mask     = classes_to_load;
  endtask

  // Each carrier at 25 Msym/s, slot phases `stagger` symbols apart: four
  // carriers with two lanes, carriers 0 and 1 with one
  task automatic build_peak(int stagger, int length, bit [4:0] classes_to_load, int classes [4]);
    int carriers;
    carriers = (lanes == 1) ? 2 : 4;
    set_config((lanes == 1) ? 4'b0011 : 4'b1111, 4'b1010, classes,
               '{length, length, length, length}, classes_to_load);
    for (int c = 0; c < carriers; c++) begin
      stream_gap(c, stagger * c);
      stream_burst(add_burst(c, cfg_burst_len[c]));
    end
    interleave('{0, 1, (lanes == 1) ? -1 : 2, (lanes == 1) ? -1 : 3});
    measure_window = 1;
  endtask

  task automatic build_workload();
    build_peak((lanes == 1) ? 64 : 32, 14, (lanes == 1) ? 5'b00011 : 5'b01111, '{0, 1, 2, 3});
    print_figures = 1;
  endtask

  task automatic build_oneclass();
    build_peak(0, 10, 5'b00100, '{2, 2, 2, 2});
  endtask

  // One carrier at the peak (100 Msym/s with two lanes, 50 with one),
  // three bursts back to back
  localparam int SINGLE_LEN = 10;

  task automatic build_single();
    set_config(4'b0001, 4'b0001, '{1, 0, 0, 0}, '{SINGLE_LEN, 0, 0, 0}, 5'b00010);
    for (int b = 0; b < 3; b++)
      stream_burst(add_burst(0, SINGLE_LEN));
    if (lanes == 1)
      interleave('{0, -1});
    else
      interleave('{0});
    early_trials[0] = TAIL_TRIALS;
    early_long      = 1;
  endtask

  // Trials of early ends in quick succession on one carrier. A burst is cut
  // by a start right after the pilot block of its slot 1, then a burst is
  // cut after its first pilot block and 2 to 4 data symbols, so that its
  // end comes just before, with or just after the last close of the first.
  // Every other pair of trials also cuts a third burst, after 3 to 7 data
  // symbols. The gains step from 8 to 1,350 and the SNR from -6 to 36 dB, so
  // that the reports cover S and N over many octaves. The last trial of the
  // single run cuts a burst of eight pilot blocks instead, then four bursts
  // right after their pilot block, so that these ends come while its eight
  // closes are still out. It waits for the backlog first, to stay under the
  // admission cap. A whole burst follows the last trial.
  localparam int TAIL_TRIALS  = 16;
  localparam int BURST_TRIALS = 8;

  int early_trials [4] = '{default: 0};
  bit early_long = 0;

  task automatic build_early_ends(int carrier, int trials, bit with_long);
    for (int trial = 0; trial <= trials + with_long; trial++) begin
      bit long_first;
      bit whole;
      int parts;
      long_first = with_long && trial == trials;
      whole      = trial == trials + with_long;
      parts      = whole ? 1 : long_first ? 5 : (trial % 4 >= 2) ? 3 : 2;
      if (long_first)
        schedule_idle(1000);
      for (int part = 0; part < parts; part++) begin
        int  pattern [$];
        int  index;
        int  count;
        real gain;
        real snr_db;
        real spread;
        index  = (3 * trial + part + 16 * carrier) % 49;
        gain   = 8.0 * $pow(2.0, 7.4 * index / 48.0);
        spread = 0.618034 * index;
        snr_db = -6.0 + 42.0 * (spread - $floor(spread));
        if (whole)
          count = cfg_burst_len[carrier] * SLOT_SYMBOLS;
        else if (part == 0)
          count = (long_first ? 7 : 1) * SLOT_SYMBOLS + PILOTS;
        else if (long_first)
          count = PILOTS;
        else
          count = PILOTS + ((part == 1) ? 2 + trial % 3 : 3 + trial % 5);
        stream_burst(add_burst(carrier, cfg_burst_len[carrier], count, gain, -1.0, 0, snr_db));
        if (part == 0 && !long_first && lanes == 1)
          pattern = '{carrier, -1};
        else
          pattern = '{carrier};
        interleave(pattern);
      end
    end
  endtask

  // Unequal rates with idle edges and a disabled carrier 3, then 200
  // mini-bursts of one pilot block on carrier 2 at an rx_fclk period of
  // 18.0 ns, faster than the FIFO drains. A lost word always kills one
  // mini-burst, so the mini-bursts missing at the sinks count the words
  // dropped.
  task automatic build_rates();
    int        weights [5];
    int        first_fast;
    rx_entry_t held [4][$];
    if (lanes == 1) begin
      set_config(4'b0101, 4'b0100, '{0, 1, 1, 0}, '{6, 4, 3, 1}, 5'b00011);
      weights = '{25, 0, 15, 5, 55};
    end else begin
      set_config(4'b0111, 4'b0010, '{0, 1, 1, 0}, '{6, 4, 3, 1}, 5'b00011);
      weights = '{35, 20, 20, 5, 20};
    end

    stream_burst(add_burst(0, 6));
    stream_burst(add_burst(0, 6));
    if (lanes == 2) begin
      stream_burst(add_burst(1, 4));
      stream_burst(add_burst(1, 4));
    end
    stream_burst(add_burst(2, 3));
    for (int k = 0; k < 3; k++)
      stream_junk(3, 30, 1);
    while (streams[2].size() != 0)
      interleave_random(weights, 1);
    align_rising();

    for (int c = 0; c < 4; c++) begin
      held[c] = streams[c];
      streams[c].delete();
    end
    for (int k = 0; k < 200; k++)
      stream_burst(add_burst(2, 3, PILOTS, 0.0, -1.0, 1));
    first_fast = schedule.size();
    interleave('{2});
    for (int k = first_fast; k < schedule.size(); k++)
      schedule[k].fast = 1;
    schedule_idle(24);
    for (int c = 0; c < 4; c++)
      streams[c] = held[c];

    stream_burst(add_burst(2, 3));
    interleave_random(weights);
  endtask

  // Carrier 1 runs one-slot bursts so that several of its reports meet
  // while snr_ready is low.
  task automatic build_backpressure();
    int carriers;
    carriers = (lanes == 1) ? 1 : 3;
    set_config((lanes == 1) ? 4'b0011 : 4'b1111, 4'b1001, '{0, 1, 0, 1}, '{12, 1, 12, 12},
               5'b00011);
    for (int c = 0; c <= carriers; c++) begin
      if (c == 1)
        continue;
      stream_gap(c, 32 * c);
      stream_burst(add_burst(c, 12));
    end
    stream_gap(1, 48);
    for (int b = 0; b < 11; b++)
      stream_burst(add_burst(1, 1));
    interleave('{0, 1, (lanes == 1) ? -1 : 2, (lanes == 1) ? -1 : 3});
    drops_allowed = 1;
    drop_window   = 1;
    build_rings();
    cfg_enable    = (lanes == 1) ? 4'b0011 : 4'b1111;
    cfg_burst_len = '{12, 1, 12, 12};
  endtask

  // All four carriers then share 1,024-entry rings, which fill before the
  // admission cap binds. No window closes before block 8, so the first
  // eight slots of each burst come at 25 Msym/s a carrier, and the rest at
  // 10 Msym/s, within what one lane drains. llr_ready is low while three
  // more slots of each carrier come at the high rate, so that every ring
  // fills in the middle of a slot while the queues hold several closed
  // slots. The noise changes at every pilot block and the gain from
  // carrier to carrier. The bursts are long enough for the normal closes of
  // each carrier to pass through all ten queue entries. Three one-slot
  // bursts a carrier end the run, under snr_ready low.
  localparam int RINGS_LEN = 21;

  int rings_low_from = 0;
  int rings_low_to = 0;
  int rings_bursts [4];

  task automatic build_rings();
    int  edges [4];
    real gains [4];
    schedule_hold();
    cfg_enable    = 4'b1111;
    cfg_burst_len = '{RINGS_LEN, RINGS_LEN, RINGS_LEN, RINGS_LEN};
    gains         = '{1350.0, 170.0, 880.0, 420.0};
    for (int c = 0; c < 4; c++) begin
      rings_bursts[c] = add_burst(c, RINGS_LEN, -1, gains[c], -1.0, 0, 12.0 + 2.0 * c, 3.0);
      stream_gap(c, 32 * c);
      stream_burst(rings_bursts[c]);
    end
    edges = '{4 * (8 * SLOT_SYMBOLS + PILOTS), 10 * 160, 4 * 3 * SLOT_SYMBOLS, -1};
    for (int segment = 0; segment < 4; segment++) begin
      int pattern [$];
      if (segment % 2 == 0)
        pattern = '{0, 1, 2, 3};
      else
        pattern = '{0, 1, 2, 3, -1, -1, -1, -1, -1, -1};
      if (segment == 2)
        rings_low_from = schedule.size();
      interleave(pattern, edges[segment]);
      if (segment == 2)
        rings_low_to = schedule.size();
    end
    build_last_abort();

    schedule_hold();
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < 4; c++)
        stream_burst(add_burst(c, 1));
    interleave('{0, 1, 2, 3});
  endtask

  // Carrier 3 alone, with llr_ready low. Its first eight slots hold 992 of
  // the 1,024 entries, the drain reads about 32 more while the output queue
  // fills, and each word that the sink then takes frees one entry. After
  // the aborts of slots 8 to 10, 54 words are let out ahead of the data of
  // slot 11 and one more ahead of each of slots 12 to 17, so that these
  // slots run out of room one data symbol later each, across the last data
  // symbol of the slot.

  int abort_release_at [$];
  int abort_release_count [$];

  task automatic build_last_abort();
    int id;
    schedule_hold();
    id = add_burst(3, RINGS_LEN, -1, 600.0);
    stream_burst(id);
    while (streams[3].size() != 0) begin
      rx_entry_t entry;
      int        slot;
      entry = streams[3].pop_front();
      slot  = entry.index / SLOT_SYMBOLS;
      if (entry.index % SLOT_SYMBOLS == PILOTS && slot >= 11 && slot <= 17) begin
        abort_release_at.push_back(schedule.size());
        abort_release_count.push_back((slot == 11) ? 54 : 1);
        schedule_idle((slot == 11) ? 150 : 30);
      end
      place(entry);
    end
  endtask

  // Bursts shorter than eight slots back to back, a strong channel on the
  // overdriven class 4 so that anchors saturate, and an early start in the
  // data of slot 4, then another in the pilot block of slot 2. Two lanes
  // add one-slot bursts and four carriers.
  task automatic build_bursts();
    if (lanes == 1) begin
      set_config(4'b1110, 4'b1000, '{0, 1, 4, 1}, '{1, 3, 3, 7}, 5'b10010);
    end else begin
      set_config(4'hF, 4'b1010, '{0, 1, 4, 1}, '{1, 3, 3, 7}, 5'b10011);
      for (int b = 0; b < 4; b++)
        stream_burst(add_burst(0, 1));
      for (int b = 0; b < 2; b++)
        stream_burst(add_burst(1, 3));
    end
    stream_burst(add_burst(2, 3));
    stream_burst(add_burst(2, 3, -1, 1700.0, 0.05));
    stream_burst(add_burst(3, 7, 4 * SLOT_SYMBOLS + 60));
    stream_burst(add_burst(3, 7, 2 * SLOT_SYMBOLS + 2));
    stream_burst(add_burst(3, 7));
    if (lanes == 1)
      interleave('{3, 2, -1, -1});
    else
      interleave('{3, 1, 3, 0, 3, 2, 1, 2});
    early_trials = '{0, BURST_TRIALS, BURST_TRIALS, BURST_TRIALS};
  endtask

  // Carriers 0 and 1 at the peak, cut where carrier 0 is at slot 3
  // position 80 and carrier 1 at slot 3 position 16. During the hold, a
  // start of carrier 1 sampled on the last falling edge before the
  // discard bound (specification 5.3) must be discarded, with the symbols
  // after it, and carrier 0 starts on the first accepted rising edge. Were
  // the early start taken, its burst would end at carrier 1's next start
  // with a slot and a report.
  function automatic void reset_traffic(bit new_epoch);
    stream_burst(add_burst(0, 9));
    stream_gap(1, 64);
    stream_burst(add_burst(1, 9));
    if (lanes == 1)
      interleave('{0, 1, -1, -1}, 4 * (3 * SLOT_SYMBOLS + 80));
    else
      interleave('{0, 1}, 2 * (3 * SLOT_SYMBOLS + 80));
    cut_bursts();
    schedule_hold();

    if (new_epoch) begin
      build_epoch    = 1;
      cfg_modulation = 4'b0001;
      cfg_class      = '{1, 0, 0, 0};
    end
    stream_burst(add_burst(0, 9));
    stream_junk(1, 130);
    stream_burst(add_burst(1, 9));
    if (lanes == 1)
      interleave('{0, 1, -1, -1});
    else
      interleave('{0, 1});
  endfunction

  task automatic build_rx_reset();
    set_config(4'b0011, 4'b0010, '{0, 1, 0, 0}, '{9, 9, 9, 9}, 5'b00011);
    reset_traffic(0);
  endtask

  // The host changes modulation and classes while the core is in reset,
  // and the shadows must take them up as it leaves.
  task automatic build_core_reset();
    set_config(4'b0011, 4'b0010, '{0, 1, 0, 0}, '{9, 9, 9, 9}, 5'b00011);
    reset_traffic(1);
    cfg_modulation = 4'b0010;
    cfg_class      = '{0, 1, 0, 0};
  endtask

  task automatic build_cfg_reset();
    set_config(4'b0011, 4'b0010, '{0, 1, 0, 0}, '{6, 6, 6, 6}, 5'b00011);
    stream_burst(add_burst(0, 6));
    stream_burst(add_burst(0, 6));
    stream_gap(1, 64);
    stream_burst(add_burst(1, 6));
    stream_burst(add_burst(1, 6));
    if (lanes == 1)
      interleave('{0, 1, -1, -1});
    else
      interleave('{0, 1});
    build_cfg_load();
  endtask

  // Carrier 0 moves from class 0 to the spare class 3 after block 9, so
  // its slots from 2 on use class 3.
  localparam int SWITCH_BLOCK = 9;
  int axi_burst_c0 = 0;
  int axi_burst_c3 = 0;
  int axi_spacing = 0;

  task automatic build_axi();
    set_config(4'b1001, 4'b1000, '{0, 1, 1, 1}, '{12, 0, 0, 12}, 5'b01011);
    axi_burst_c0 = add_burst(0, 12);
    axi_burst_c3 = add_burst(3, 12);
    for (int n = SWITCH_BLOCK - 7; n < 12; n++)
      bursts[axi_burst_c0].slot_class[n] = 3;
    stream_burst(axi_burst_c0);
    stream_gap(3, 64);
    stream_burst(axi_burst_c3);
    axi_spacing = (lanes == 1) ? 4 : 2;
    if (lanes == 1)
      interleave('{0, 3, -1, -1});
    else
      interleave('{0, 3});
  endtask

  task automatic build_stalls();
    int weights [5];
    if (lanes == 1) begin
      set_config(4'b0011, 4'b0001, '{0, 1, 0, 1}, '{3, 5, 4, 6}, 5'b00011);
      weights = '{22, 22, 0, 0, 56};
    end else begin
      set_config(4'hF, 4'b0101, '{0, 1, 0, 1}, '{3, 5, 4, 6}, 5'b00011);
      weights = '{22, 22, 22, 22, 12};
      stream_burst(add_burst(2, 4));
      stream_burst(add_burst(3, 6));
    end
    stream_burst(add_burst(0, 3));
    stream_burst(add_burst(0, 3));
    stream_burst(add_burst(1, 5));
    interleave_random(weights);
    random_low_max = 100;
    ready_random   = 1;
  endtask

  // ============================================================================
  // Long stalls, drop counts and cfg resets
  // ============================================================================

  // Each part of the long_stall run sends one carrier and ends with a
  // receive reset. stall_from is -1 for a part that keeps llr_ready high.
  int part_carrier [$];
  int part_length [$];
  bit part_drops [$];
  int stall_from [$];
  int stall_to [$];
  int rx_reset_at [$];
  int part_last [$];
  int load_bursts [$];
  int lone_slots [$];
  int gap_first [$];
  int gap_count [$];
  int load_write_at = 0;
  int table_write_at = 0;

  function automatic int slot_edges();
    return SLOT_SYMBOLS * ((lanes == 1) ? 2 : 1);
  endfunction

  // One carrier at the peak, 50 Msym/s with one lane and 100 with two
  function automatic void interleave_peak(int carrier);
    if (lanes == 1)
      interleave('{carrier, -1});
    else
      interleave('{carrier});
  endfunction

  // Parts after the first wait in a hold
  function automatic void open_part(int carrier, bit stalled, bit drops = 1, int length = -1);
    if (part_carrier.size() != 0)
      schedule_hold();
    part_carrier.push_back(carrier);
    part_length.push_back((length < 0) ? cfg_burst_len[carrier] : length);
    part_drops.push_back(drops);
    stall_from.push_back(stalled ? schedule.size() : -1);
  endfunction

  // The burst still open is ended by a receive reset a few edges after its
  // last symbol. The port stays idle well past the 12th rising edge after
  // the release.
  function automatic void close_part(int stall_end = -1);
    stall_to.push_back(stall_end);
    align_rising();
    rx_reset_at.push_back(schedule.size() + 8);
    schedule_idle(80);
    part_last.push_back(bursts.size() - 1);
  endfunction

  // Carrier 1 on class 2 comes first, then carrier 3 on class 3, which
  // holds zero taps, so that every LLR of carrier 3 is 0 and only the order
  // of its data slots and markers is checked. Carriers 0 and 2 take class 2.
  //
  // Part A holds llr_ready low for 140 slot times from the first start of a
  // 200-slot burst, so that the admitted slots wait while the pilot store
  // pointer wraps. Part B keeps llr_ready high and lets 200 one-block
  // bursts wrap the pointer while the last eight slots of the burst before
  // them drain. In part C a 256-slot burst and a 24-slot burst come under
  // llr_ready low for 272 slot times. In part D a 12-slot burst, 300
  // one-block bursts and a 12-slot burst come under llr_ready low from the
  // first start to slot 4 of the last burst. Parts C and D each leave more
  // than 256 dropped slots behind the last admitted one.
  //
  // Part E runs on carriers 0, 1, 2 and 3 in turn, each alone, with
  // llr_ready high and no drop allowed. Each carrier's 13 groups are 11
  // one-block bursts, idle edges for the drain and a one-slot burst, so
  // every one-slot burst finds nothing of its carrier queued. The one-block
  // bursts give back their rows, so a group moves the carrier's store
  // pointer by one row.
  //
  // Part F runs carrier 2 alone with BURST_LEN 16 and llr_ready high. Each
  // case is a 16-slot burst, n one-block bursts and another 16-slot burst,
  // back to back at the peak, so that the second burst starts while the
  // last eight slots of the first still drain.
  //
  // Part G sends a 200-slot burst under llr_ready low for 108 slot times on
  // carriers 0, 1, 2 and 3 in turn, each alone, because each carrier judges
  // the room of its own store rows. The slots after each stall are held to
  // the cap. Carrier 2 is set to BURST_LEN 0 for its part G.
  localparam int GAP_BURSTS [6] = '{108, 111, 122, 126, 131, 20};

  // Part G ends its stall while the pointer is about 108 rows past the
  // burst's first row, so that the ten held slots have drained before it
  // passes 118 rows and no block is lost. A store that judged room from
  // the rows of a window already released would refuse the slots near
  // rows 119 to 127 after the output has caught up.
  localparam int RELEASE_STALL = 108;
  int release_bursts [$];

  task automatic build_long_stall();
    set_config(4'b0010, 4'b0010, '{2, 2, 2, 3}, '{0, 0, 16, 0}, 5'b01100);
    for (int w = 384; w < 512; w++) begin
      coef_words[w] = '0;
      model_cfg.set_coefficient(w, '0);
    end

    open_part(1, 1);
    stream_burst(add_burst(1, 0, 200 * SLOT_SYMBOLS));
    interleave_peak(1);
    close_part(stall_from[0] + 140 * slot_edges());

    open_part(1, 0);
    stream_burst(add_burst(1, 0, 16 * SLOT_SYMBOLS));
    for (int b = 0; b < 200; b++)
      stream_burst(add_burst(1, 0, PILOTS));
    stream_burst(add_burst(1, 0, 16 * SLOT_SYMBOLS));
    interleave_peak(1);
    close_part();

    open_part(3, 1);
    stream_burst(add_burst(3, 0));
    stream_burst(add_burst(3, 0, 24 * SLOT_SYMBOLS));
    interleave_peak(3);
    close_part(stall_from[2] + 272 * slot_edges());

    open_part(3, 1);
    stream_burst(add_burst(3, 0, 12 * SLOT_SYMBOLS));
    for (int b = 0; b < 300; b++)
      stream_burst(add_burst(3, 0, PILOTS));
    stream_burst(add_burst(3, 0, 12 * SLOT_SYMBOLS));
    interleave_peak(3);
    close_part(schedule.size() - 8 * slot_edges());

    for (int carrier = 0; carrier < 4; carrier++) begin
      open_part(carrier, 0, 0);
      for (int group = 0; group < 13; group++) begin
        for (int b = 0; b < 11; b++)
          stream_burst(add_burst(carrier, cfg_burst_len[carrier], PILOTS));
        stream_gap(carrier, 160);
        lone_slots.push_back(add_burst(carrier, cfg_burst_len[carrier], SLOT_SYMBOLS));
        stream_burst(lone_slots[lone_slots.size() - 1]);
      end
      interleave_peak(carrier);
      close_part();
    end

    foreach (GAP_BURSTS[k]) begin
      open_part(2, 0, 0);
      gap_first.push_back(add_burst(2, 16));
      gap_count.push_back(GAP_BURSTS[k]);
      stream_burst(gap_first[k]);
      for (int b = 0; b < GAP_BURSTS[k]; b++)
        stream_burst(add_burst(2, 16, PILOTS));
      stream_burst(add_burst(2, 16));
      interleave_peak(2);
      close_part();
    end

    for (int carrier = 0; carrier < 4; carrier++) begin
      open_part(carrier, 1, 1, 0);
      release_bursts.push_back(add_burst(carrier, 0, 200 * SLOT_SYMBOLS));
      stream_burst(release_bursts[carrier]);
      interleave_peak(carrier);
      close_part(stall_from[stall_from.size() - 1] + RELEASE_STALL * slot_edges());
    end

    drop_window = 1;
  endtask

  // Configuration of the load part of the cfg_reset run
  task automatic load_config();
    set_config(4'b0100, 4'b0000, '{0, 0, 1, 0}, '{0, 0, 14, 0}, class_mask);
  endtask

  // Carrier 2 on class 1 with 16QAM and BURST_LEN 14, after the bursts of
  // the cfg reset. A carrier group write during the first burst and a
  // global group write during the third are each followed by a cfg reset
  // while the carrier is busy. Between the two, the host writes the whole
  // configuration again with BURST_LEN 13.
  //
  // Bursts take the modulation and class in force when they are built, so
  // the first part's configuration is put back for the initial writes.
  task automatic build_cfg_load();
    logic [3:0] enable;
    logic [3:0] modulation;
    int         classes [4];
    int         lengths [4];
    int         first;
    enable     = cfg_enable;
    modulation = cfg_modulation;
    classes    = cfg_class;
    lengths    = cfg_burst_len;
    load_config();

    for (int b = 0; b < 4; b++) begin
      schedule_hold();
      first = schedule.size();
      load_bursts.push_back(add_burst(2, (b < 2) ? 14 : 13));
      stream_burst(load_bursts[b]);
      interleave_peak(2);
      if (b == 0)
        load_write_at = first + 11 * slot_edges();
      if (b == 2)
        table_write_at = first + 5 * slot_edges();
    end
    quiet_holds = 1;

    set_config(enable, modulation, classes, lengths, class_mask);
  endtask

  // ============================================================================
  // Test actions
  // ============================================================================

  // Register file before configuration: reset values, read and write,
  // strobes, read-only and reserved addresses, tables, and windows
  task automatic registers_axi();
    wait_core(60);
    read_expect(CAPABILITY, 32'h0000_0540 | lanes);
    read_expect(CARRIER_EN, 0);
    read_expect(MODULATION, 0);
    read_expect(CLASS_SEL, 0);
    read_expect(BURST_LEN, 0);
    read_expect(STATUS, 32'h0000_0130);
    read_expect(RX_DROPS, 0);
    for (int c = 0; c < 4; c++) begin
      read_expect(SLOT_DROPS0 + 14'(4 * c), 0);
      read_expect(NOISE_VAR0 + 14'(4 * c), 0);
    end
    read_expect(SNR_LOST, 0);
    read_expect(PILOT_PTR, 0);
    read_expect(14'h001C, 0);
    read_expect(14'h0048, 0);
    read_expect(14'h0FFC, 0);

    write_expect(CARRIER_EN, 32'hFFFF_FFFF, OKAY);
    read_expect(CARRIER_EN, 32'h0000_000F);
    write_expect(CARRIER_EN, 32'h0000_0000, OKAY);
    write_expect(MODULATION, 32'hFFFF_FFF5, OKAY);
    read_expect(MODULATION, 32'h0000_0005);
    write_expect(BURST_LEN, 32'h1122_3344, OKAY, 4'hF, 1);
    read_expect(BURST_LEN, 32'h1122_3344);
    write_expect(BURST_LEN, 32'hAABB_CCDD, OKAY, 4'b0100, 2);
    read_expect(BURST_LEN, 32'h11BB_3344);
    write_expect(CLASS_SEL, 32'h0000_1234, OKAY);
    read_expect(CLASS_SEL, 32'h0000_1234);
    write_expect(CLASS_SEL, 32'hFFFF_9999, OKAY);
    read_expect(CLASS_SEL, 32'h0000_1111);
    write_expect(CLASS_SEL, 32'h0000_0050, SLVERR);
    write_expect(CLASS_SEL, 32'h0000_7000, SLVERR);
    read_expect(CLASS_SEL, 32'h0000_1111);
    write_expect(CAPABILITY, 32'hFFFF_FFFF, OKAY);
    read_expect(CAPABILITY, 32'h0000_0540 | lanes);
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    write_expect(RX_DROPS, 32'hFFFF_FFFF, OKAY);
    read_expect(RX_DROPS, 0);
    write_expect(SLOT_DROPS0 + 14'd12, 32'hFFFF_FFFF, OKAY);
    read_expect(SLOT_DROPS0 + 14'd12, 0);
    write_expect(NOISE_VAR0 + 14'd4, 32'hFFFF_FFFF, OKAY);
    read_expect(NOISE_VAR0 + 14'd4, 0);
    write_expect(SNR_LOST, 32'hFFFF_FFFF, OKAY);
    read_expect(SNR_LOST, 0);
    write_expect(PILOT_PTR, 32'hFFFF_FFFF, OKAY);
    read_expect(PILOT_PTR, 0);
    write_expect(14'h0E00, 32'hFFFF_FFFF, OKAY);
    read_expect(14'h0E00, 0);

    // Tables
    write_expect(TABLES + 14'h0084, 32'hFFFF_A55A, OKAY);
    read_expect(TABLES + 14'h0084, 32'h0000_A55A);
    write_expect(TABLES + 14'h0084, 32'h0000_1234, OKAY, 4'b0001);
    read_expect(TABLES + 14'h0084, 32'h0000_A534);
    write_expect(TABLES + 14'h0100, 32'h1234_5678, OKAY);
    read_expect(TABLES + 14'h0100, 0);
    read_expect(TABLES + 14'h0FFC, 0);

    // A write and a read of one register in the same cycle: write first
    void'(axi_push(AXI_BOTH, BURST_LEN, 32'h5A5A_0102, 4'hF, 0, 1, OKAY, 32'h5A5A_0102));

    // Coefficient window: class 4 load and readback, strobes, the last
    // word, addresses beyond the window, and a write to a selected class
    write_expect(CLASS_SEL, 32'h0000_0000, OKAY);
    load_class(4);
    for (int w = 0; w < 128; w++)
      read_expect(COEF_WINDOW + 14'(4 * (512 + w)), coef_words[512 + w]);
    read_expect(COEF_WINDOW + 14'h09FC, coef_words[639]);
    write_expect(COEF_WINDOW + 14'h09FC, 32'hFFFF_0000, OKAY, 4'b0011);
    read_expect(COEF_WINDOW + 14'h09FC, {coef_words[639][31:16], 16'h0000});
    write_expect(COEF_WINDOW + 14'h09FC, coef_words[639], OKAY);
    write_expect(COEF_WINDOW + 14'h0A00, 32'h1, SLVERR);
    read_expect(COEF_WINDOW + 14'h0A00, 0, 32'h0, SLVERR);
    read_expect(COEF_WINDOW + 14'h0FFC, 0, 32'h0, SLVERR);
    write_expect(COEF_WINDOW + 14'h0010, 32'h1, SLVERR);
    read_expect(STATUS, 32'h0000_0100, 32'h0000_1F00);

    // Pilot window: writes refused, addresses beyond it
    write_expect(PILOT_WINDOW, 32'h1, SLVERR);
    write_expect(PILOT_WINDOW + 14'h07FC, 32'h1, SLVERR);
    read_expect(PILOT_WINDOW + 14'h0800, 0, 32'h0, SLVERR);
    axi_flush();
  endtask

  // The class is rewritten at once, while the slot closed last still
  // holds it.
  task automatic run_axi();
    logic [31:0] original;
    int          spare [4];
    read_expect(STATUS, 32'h0000_0300, 32'h0000_1F00);
    start_traffic();
    wait_entry(axi_spacing * (SWITCH_BLOCK * SLOT_SYMBOLS + PILOTS - 1));
    wait_core(60);
    spare = '{3, 1, 1, 1};
    write_expect(CLASS_SEL, class_word(spare), OKAY);
    read_value(COEF_WINDOW + 14'(4 * 9), original);
    write_expect(COEF_WINDOW + 14'(4 * 9), ~original, SLVERR);
    read_expect(COEF_WINDOW + 14'(4 * 9), original);
    read_expect(STATUS, 32'h0000_0A00, 32'h0000_1600);
    axi_flush();
    note("class 0 rewrite refused while a slot holds it");
  endtask

  task automatic post_axi();
    logic [31:0] original;

    // Class 0 is free once the last slot that latched it is done
    read_value(COEF_WINDOW + 14'(4 * 9), original);
    write_expect(COEF_WINDOW + 14'(4 * 9), ~original, OKAY);
    read_expect(COEF_WINDOW + 14'(4 * 9), ~original);
    write_expect(COEF_WINDOW + 14'(4 * (128 * 3 + 3)), 32'h0, SLVERR);
    write_expect(COEF_WINDOW + 14'(4 * (128 * 1 + 3)), 32'h0, SLVERR);

    // Pilot estimates by store pointer, carrier 3's last one among them
    for (int c = 0; c < 4; c += 3) begin
      int last_pointer;
      last_pointer = store_pointer(c) - 1;
      if (last_pointer < 0)
        last_pointer = 127;
      read_expect(PILOT_WINDOW + 14'(4 * 128 * c), store_word(c, 0));
      read_expect(PILOT_WINDOW + 14'(4 * (128 * c + 2)), store_word(c, 2));
      read_expect(PILOT_WINDOW + 14'(4 * (128 * c + last_pointer)), store_word(c, last_pointer));
    end
    axi_flush();
  endtask

  // llr_ready low while slots drain, for 1,600 cycles with one lane and 800
  // with two, well beyond the longest low time at the peak (320 and 144
  // cycles). Before that, snr_ready is low for 2,400 cycles across four
  // burst ends of carrier 1. The port register and the carrier's room hold
  // two reports, so at least one more must replace a waiting one.
  task automatic run_backpressure();
    start_traffic();
    wait_entry(4 * SLOT_SYMBOLS * 2 + 40);
    snr_hold_low = 1;
    wait_core(2400);
    snr_hold_low = 0;
    wait_entry(4 * SLOT_SYMBOLS * 8 + 200);
    hold_llr_ready(1);
    wait_core((lanes == 1) ? 1600 : 800);
    hold_llr_ready(0);
    run_rings();
  endtask

  // BURST_LEN loads for each carrier once it is idle, and CARRIER_EN once
  // all are idle and the lanes are empty
  task automatic wait_idle(int limit = 600);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      wait_core(100);
      read_value(STATUS, value);
      tries++;
    end while (value[3:0] != 4'h0 && tries < limit);
    if (value[3:0] != 4'h0)
      fail($sformatf("STATUS %h: carriers still busy long after their bursts", value));
    wait_core(20);
  endtask

  task automatic resume_traffic();
    resume_time = rising_edge_after($realtime, 2);
    wait (!rx_holding);
  endtask

  task automatic run_rings();
    // Four carriers
    wait_hold();
    write_expect(CARRIER_EN, 32'h0000_000F, OKAY);
    write_expect(BURST_LEN, {4{8'(RINGS_LEN)}}, OKAY);
    axi_flush();
    wait_idle();
    resume_traffic();
    wait_entry(rings_low_from);
    hold_llr_ready(1);
    wait_entry(rings_low_to);
    hold_llr_ready(0);

    // Abort at the last data symbol
    wait_hold();
    wait_idle();
    hold_llr_ready(1);
    resume_traffic();
    foreach (abort_release_at[k]) begin
      wait_entry(abort_release_at[k]);
      llr_release = abort_release_count[k];
      wait (llr_release == 0);
    end
    hold_llr_ready(0);

    // Reports replaced on every carrier
    wait_hold();
    write_expect(BURST_LEN, 32'h0101_0101, OKAY);
    axi_flush();
    wait_idle();
    snr_hold_low = 1;
    resume_traffic();
    wait (rx_done);
    wait_core(3000);
    snr_watch    = 1;
    snr_hold_low = 0;
  endtask

  task automatic post_backpressure();
    logic [31:0] value;
    int          total;
    total = 0;
    for (int c = 0; c < 4; c++)
      total += markers_seen[c];
    read_value(SNR_LOST, value);
    note($sformatf("slots dropped %0d, SNR_LOST %h", total, value));
    if (total == 0)
      fail("holding llr_ready low dropped no slot");
    if (value == 0)
      fail("holding snr_ready low replaced no report");

    // Every ring filled, and every carrier lost a report
    for (int c = 0; c < 4; c++) begin
      int dropped;
      dropped = burst_drops.exists(rings_bursts[c]) ? burst_drops[rings_bursts[c]] : 0;
      note($sformatf("carrier %0d: %0d slots dropped with a full ring", c, dropped));
      if (dropped == 0)
        fail($sformatf("carrier %0d: its 1,024-entry ring never filled", c));
      if (value[8*c +: 8] == 8'd0)
        fail($sformatf("carrier %0d: no SNR report replaced", c));
    end

    // The report in the port register goes first, then the waiting ones in
    // carrier order
    note($sformatf("reports after snr_ready rose: %p", snr_order));
    if (snr_order.size() != 5)
      fail($sformatf("%0d reports after snr_ready rose, 5 expected", snr_order.size()));
    for (int k = 2; k < snr_order.size(); k++)
      if (snr_order[k] <= snr_order[k - 1]) begin
        fail($sformatf("reports after snr_ready rose out of carrier order: %p", snr_order));
        break;
      end
  endtask

  // llr_ready low from the end of the first burst for 200 cycles with one
  // lane and 100 with two, within the longest low time (320 and 144): its last
  // eight slots wait while the next burst moves the noise variance on.
  task automatic run_single();
    start_traffic();
    wait_entry(SINGLE_LEN * SLOT_SYMBOLS * ((lanes == 1) ? 2 : 1));
    llr_hold_low = 1;
    wait_core((lanes == 1) ? 200 : 100);
    llr_hold_low = 0;
  endtask

  task automatic run_rx_reset();
    start_traffic();
    wait_hold();
    rx_rst_n   = 0;
    reset_fill = 1;
    repeat (4)
      @(posedge rx_fclk);
    #(4.7);
    rx_rst_n    = 1;
    early_bound = rising_edge_after($realtime, 7);
    resume_time = rising_edge_after($realtime, 12);
    note($sformatf("rx_rst_n released, first accepted rising edge at %0.3f ns", resume_time));
  endtask

  // A window read is under way as the core reset falls. In reset, window
  // accesses fail and registers are served. In the first cfg cycle after
  // the core leaves reset, a window read succeeds. Word 300 (class 2, which
  // no carrier selects) is written before the reset and must keep its value
  // through the writes refused in reset.
  localparam int KEPT_WORD = 300;

  task automatic run_core_reset();
    logic [31:0] value;
    int          classes [4];
    real         sixteenth;
    write_expect(COEF_WINDOW + 14'(4 * KEPT_WORD), coef_words[KEPT_WORD], OKAY);
    start_traffic();
    wait_hold();
    void'(axi_push(AXI_READ, COEF_WINDOW + 14'(4 * 133), '0, 4'hF, 0, 1, OKAY, coef_words[133],
                   32'hFFFF_FFFF, 1));
    wait_core(2);
    #(1.3);
    core_rst_n = 0;
    wait_core(6);

    read_expect(COEF_WINDOW + 14'(4 * 5), 0, 32'h0, SLVERR);
    write_expect(COEF_WINDOW + 14'(4 * KEPT_WORD), 32'h1234_5678, SLVERR);
    read_expect(PILOT_WINDOW + 14'(4 * 2), 0, 32'h0, SLVERR);
    read_expect(STATUS, 32'h0000_0000, 32'h0000_1F2F);
    read_expect(SLOT_DROPS0, 0);
    read_expect(NOISE_VAR0, 0);
    read_expect(SNR_LOST, 0);
    read_expect(RX_DROPS, 0);
    write_expect(MODULATION, 32'h0000_0001, OKAY);
    classes = '{1, 0, 0, 0};
    write_expect(CLASS_SEL, class_word(classes), OKAY);
    read_expect(MODULATION, 32'h0000_0001);
    axi_flush();

    // The slave takes address and data of this write on the last cfg_clk
    // edge before core_rst_n rises, and answers on the next one, while the
    // core is still in reset.
    write_expect(COEF_WINDOW + 14'(4 * KEPT_WORD), ~coef_words[KEPT_WORD], SLVERR);
    do
      @(posedge cfg_clk);
    while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
    @(posedge core_clk);
    early_bound = $realtime + 14.0 * core_period;
    #(2.9);
    core_rst_n = 1;
    @(posedge core_clk);
    #(1.0);
    read_expect(COEF_WINDOW + 14'(4 * 201), coef_words[201]);
    read_expect(COEF_WINDOW + 14'(4 * KEPT_WORD), coef_words[KEPT_WORD]);

    wait (edges_since_core_rise >= 16);
    sixteenth   = core_edge_time;
    resume_time = rising_edge_after(sixteenth, 3);
    note($sformatf("core_rst_n released, first accepted rising edge at %0.3f ns", resume_time));
    axi_flush();
  endtask

  // A window read is under way as the cfg reset falls, and is lost. The
  // readies stay low in reset, and the first cycle after it serves a read.
  // The load part follows.
  task automatic run_cfg_reset();
    logic [31:0] value;
    start_traffic();
    wait_entry(((lanes == 1) ? 4 : 2) * (3 * SLOT_SYMBOLS + 50));
    void'(axi_push(AXI_READ, COEF_WINDOW + 14'(4 * 140), '0, 4'hF, 0, 0));
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #(3.1);
    cfg_rst_n = 0;
    for (int k = 0; k < 10; k++) begin
      @(posedge cfg_clk);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high while the cfg domain is in reset");
    end
    #(6.2);
    cfg_rst_n = 1;
    @(posedge cfg_clk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail("AXI ready high while the cfg domain is in reset");
    #(1.0);
    read_expect(CARRIER_EN, 0);
    read_expect(CLASS_SEL, 0);
    read_expect(MODULATION, 0);
    read_expect(COEF_WINDOW + 14'(4 * 141), coef_words[141]);
    read_value(STATUS, value);
    if (value[5:4] != 2'b11)
      fail($sformatf("STATUS %h after the cfg reset", value));

    run_cfg_load();
  endtask

  task automatic stall_llr_ready(int index);
    wait_entry(stall_from[index]);
    hold_llr_ready(1);
    wait_entry(stall_to[index]);
    hold_llr_ready(0);
  endtask

  task automatic pulse_rx_reset(int index);
    wait_entry(rx_reset_at[index]);
    rx_rst_n = 0;
    repeat (4)
      @(posedge rx_fclk);
    #(4.7);
    rx_rst_n = 1;
  endtask

  // Ten core_clk cycles, five cfg_clk rising edges
  task automatic pulse_cfg_reset();
    @(posedge core_clk);
    #(1.3);
    cfg_rst_n = 0;
    wait_core(10);
    #(1.3);
    cfg_rst_n = 1;
  endtask

  // The next part starts once the drop window of the last stall has closed
  task automatic wait_caught_up();
    wait_idle();
    while (drop_closes.size() < drop_opens.size())
      @(posedge core_clk);
  endtask

  function automatic bit burst_pending(int id);
    int carrier;
    carrier = bursts[id].carrier;
    for (int k = 0; k < llr_expect[carrier].size(); k++)
      if (llr_expect[carrier][k].burst_id == id)
        return 1;
    for (int k = 0; k < snr_expect[carrier].size(); k++)
      if (snr_expect[carrier][k].burst_id == id)
        return 1;
    return 0;
  endfunction

  // Every slot and report of bursts first to last, within 6,000 cycles of
  // the last one's end. The first burst short of its slots is reported.
  task automatic wait_bursts_out(int first, int last);
    int cycles;
    int carrier;
    int slots;
    int words;
    int reports;
    int id;
    cycles = 0;
    id     = first;
    while (id <= last && cycles < 6000) begin
      if (burst_pending(id)) begin
        @(posedge core_clk);
        cycles++;
      end else begin
        id++;
      end
    end
    if (id > last)
      return;
    carrier = bursts[id].carrier;
    slots   = bursts[id].blocks;
    words   = 0;
    reports = 0;
    for (int k = 0; k < llr_expect[carrier].size(); k++)
      if (llr_expect[carrier][k].burst_id == id)
        slots--;
    for (int k = 0; k < outcomes[carrier].size(); k++)
      if (outcomes[carrier][k].burst_id == id && !outcomes[carrier][k].dropped)
        words += DATA_SYMBOLS;
    if (llr_expect[carrier].size() != 0 && llr_expect[carrier][0].burst_id == id)
      words += word_index[carrier];
    for (int k = 0; k < snr_expect[carrier].size(); k++)
      if (snr_expect[carrier][k].burst_id == id)
        reports++;
    fail($sformatf("carrier %0d burst %0d: %0d of %0d slots (%0d words)%s after its last symbol",
                   carrier, id, slots, bursts[id].blocks, words,
                   (reports != 0) ? " and no SNR report" : ""));
  endtask

  task automatic check_drop_markers(int carrier);
    logic [31:0] value;
    read_value(SLOT_DROPS0 + 14'(4 * carrier), value);
    if (value != 32'(markers_seen[carrier] % 65536))
      fail($sformatf("carrier %0d: SLOT_DROPS %0d, drop markers %0d", carrier, value,
                     markers_seen[carrier]));
    else
      note($sformatf("carrier %0d: %0d slots dropped, each with its marker", carrier, value));
  endtask

  // One carrier alone, loaded once all are idle
  task automatic enable_only(int carrier);
    cfg_enable = 4'b0001 << carrier;
    write_expect(CARRIER_EN, {28'd0, cfg_enable}, OKAY);
    axi_flush();
    wait_core(100);
  endtask

  // A part starts once the one before has caught up, with every slot and
  // report out and SLOT_DROPS equal to the markers.
  task automatic run_stall_parts();
    drops_allowed = part_drops[0];
    start_traffic();
    foreach (part_carrier[p]) begin
      if (p > 0) begin
        wait_hold();
        wait_caught_up();
        check_drop_markers(part_carrier[p - 1]);
        wait_bursts_out(0, part_last[p - 1]);
        check_store_pointers(part_last[p - 1]);
        if (part_length[p] != cfg_burst_len[part_carrier[p]]) begin
          cfg_burst_len[part_carrier[p]] = part_length[p];
          write_expect(BURST_LEN, burst_len_word(), OKAY);
          axi_flush();
        end
        if (part_carrier[p] != part_carrier[p - 1])
          enable_only(part_carrier[p]);
        drops_allowed = part_drops[p];
        resume_traffic();
      end
      if (stall_from[p] >= 0)
        stall_llr_ready(p);
      pulse_rx_reset(p);
    end
  endtask

  // Whole configuration, loaded while every carrier is idle
  task automatic write_configuration();
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 32; k++)
        write_expect(TABLES + 14'(128 * t + 4 * k), table_words[t][k], OKAY);
    write_expect(MODULATION, {28'd0, cfg_modulation}, OKAY);
    write_expect(BURST_LEN, burst_len_word(), OKAY);
    write_expect(CLASS_SEL, class_word(cfg_class), OKAY);
    write_expect(CARRIER_EN, {28'd0, cfg_enable}, OKAY);
    axi_flush();
    wait_idle();
  endtask

  // Once the bursts of the cfg reset are out, the host writes the load
  // part's configuration. The waiting loads must be lost with the register
  // file, so the shadows keep 16QAM, BURST_LEN 14 and then 13, class 1,
  // carrier 2 enabled and the tables.
  task automatic run_cfg_load();
    logic [31:0] word;
    wait_hold();
    wait_bursts_out(0, load_bursts[0] - 1);
    wait_idle(60);
    load_config();
    write_configuration();
    resume_traffic();

    // Carrier group
    wait_entry(load_write_at);
    write_expect(MODULATION, 32'h0000_0004, OKAY);
    axi_flush();
    wait_core(20);
    pulse_cfg_reset();
    read_expect(MODULATION, 0);
    read_expect(BURST_LEN, 0);
    axi_flush();
    wait_hold();
    wait_bursts_out(load_bursts[0], load_bursts[0]);
    wait_idle(60);
    resume_traffic();
    wait_hold();
    wait_bursts_out(load_bursts[1], load_bursts[1]);
    wait_idle(60);

    // Whole configuration again
    cfg_burst_len[2] = 13;
    write_configuration();
    resume_traffic();

    // Global group
    wait_entry(table_write_at);
    word = table_words[0][3] ^ 32'h0000_4141;
    write_expect(TABLES + 14'h000C, word, OKAY);
    axi_flush();
    wait_core(20);
    pulse_cfg_reset();
    wait_hold();
    wait_bursts_out(load_bursts[2], load_bursts[2]);
    wait_idle(60);
    resume_traffic();
    wait (rx_done);
    wait_bursts_out(load_bursts[3], load_bursts[3]);
  endtask

  // The register file reads its reset values. CLASS_SEL keeps class 0
  // busy, and carrier 2's shadow class 1, which carrier 1 left when the
  // load part's configuration was written.
  task automatic post_cfg_reset();
    read_expect(CARRIER_EN, 0);
    read_expect(MODULATION, 0);
    read_expect(CLASS_SEL, 0);
    read_expect(BURST_LEN, 0);
    read_expect(TABLES + 14'h000C, 0);
    read_expect(STATUS, 32'h0000_0330, 32'h0000_1F3F);
    axi_flush();
  endtask

  // SLOT_DROPS of every carrier sent equals its markers, and every stalled
  // carrier must drop slots
  task automatic post_stall();
    int drops [4];
    bit sent [4];
    bit stalled [4];
    drops   = '{default: 0};
    sent    = '{default: 0};
    stalled = '{default: 0};
    foreach (burst_drops[id])
      drops[bursts[id].carrier] += burst_drops[id];
    foreach (part_carrier[p]) begin
      sent[part_carrier[p]] = 1;
      if (stall_from[p] >= 0)
        stalled[part_carrier[p]] = 1;
    end
    for (int c = 0; c < 4; c++) begin
      if (sent[c])
        check_drop_markers(c);
      if (stalled[c] && drops[c] == 0)
        fail($sformatf("carrier %0d: the stalls dropped no slot", c));
    end
    check_admission_cap();
    check_lone_slots();
    check_gap_cases();
    check_release_bursts();
  endtask

  // Each stall of part G must reach the cap, or the slots after it prove
  // nothing
  function automatic void check_release_bursts();
    if (release_bursts.size() != 4)
      fail($sformatf("part G built for %0d carriers, not 4", release_bursts.size()));
    foreach (release_bursts[k]) begin
      int id;
      int carrier;
      int dropped;
      int last;
      id      = release_bursts[k];
      carrier = bursts[id].carrier;
      dropped = 0;
      last    = -1;
      for (int n = 0; n < bursts[id].blocks; n++)
        if (slot_admitted.exists(id * 512 + n) && !slot_admitted[id * 512 + n]) begin
          dropped++;
          last = n;
        end
      if (dropped == 0)
        fail($sformatf("carrier %0d burst %0d: the stall of part G dropped no slot", carrier, id));
      else
        note($sformatf("part G carrier %0d: %0d slots dropped, the last of them slot %0d",
                       carrier, dropped, last));
    end
  endfunction

  // Both 16-slot bursts of a part F case come out whole, and each
  // one-block burst between them as one marker
  function automatic void check_gap_cases();
    foreach (gap_first[k]) begin
      int last;
      int lost;
      int markers;
      last    = gap_first[k] + gap_count[k] + 1;
      lost    = 0;
      markers = 0;
      for (int id = gap_first[k]; id <= last; id++)
        for (int n = 0; n < bursts[id].blocks; n++) begin
          bit gap;
          gap = id != gap_first[k] && id != last;
          if (!slot_admitted.exists(id * 512 + n))
            lost++;
          else if (slot_admitted[id * 512 + n] == gap)
            lost++;
          else if (gap)
            markers++;
        end
      if (lost != 0 || markers != gap_count[k])
        fail($sformatf("case of %0d one-block bursts: %0d markers, %0d slots lost or dropped",
                       gap_count[k], markers, lost));
      else
        note($sformatf("case of %0d one-block bursts: 32 slots admitted, %0d markers",
                       gap_count[k], markers));
    end
  endfunction

  // Each one-slot burst of part E must find every earlier slot of its
  // carrier out of the port when its first data symbol is sampled.
  function automatic void check_lone_slots();
    foreach (lone_slots[k]) begin
      int  id;
      int  carrier;
      real begun;
      id      = lone_slots[k];
      carrier = bursts[id].carrier;
      if (!data_first.exists(id * 512)) begin
        fail($sformatf("carrier %0d burst %0d: no first data symbol sampled", carrier, id));
        continue;
      end
      begun = data_first[id * 512];
      foreach (outcomes[carrier][j])
        if (outcomes[carrier][j].burst_id < id && outcomes[carrier][j].finished >= begun)
          fail($sformatf("carrier %0d burst %0d slot %0d still out when burst %0d began its data",
                         carrier, outcomes[carrier][j].burst_id, outcomes[carrier][j].slot, id));
    end
  endfunction

  task automatic post_rates();
    note($sformatf("mini-bursts seen %0d, lost %0d", optional_seen[2], optional_lost[2]));
    if (optional_lost[2] == 0)
      fail("the 18.0 ns stretch dropped no FIFO word");
  endtask

  // ============================================================================
  // Main
  // ============================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.615;
    void'($urandom(seed));
    window_start = 1.0e12;
    case (test_name)
      "backpressure": watchdog_us = 900.0;
      "cfg_reset":    watchdog_us = 700.0;
      "long_stall":   watchdog_us = 7000.0;
      default:        watchdog_us = 500.0;
    endcase
    release_ns   = 163.0;
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));

    load_case_files();
    release_resets();
    print_figures = (test_name == "workload");
    report_lanes();

    case (test_name)
      "workload":     build_workload();
      "single":       build_single();
      "rates":        build_rates();
      "oneclass":     build_oneclass();
      "backpressure": build_backpressure();
      "bursts":       build_bursts();
      "rx_reset":     build_rx_reset();
      "core_reset":   build_core_reset();
      "cfg_reset":    build_cfg_reset();
      "axi":          build_axi();
      "stalls":       build_stalls();
      "long_stall":   build_long_stall();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    for (int c = 0; c < 4; c++)
      if (early_trials[c] > 0)
        build_early_ends(c, early_trials[c], early_long);
    if (stuck_draws != 0)
      fail($sformatf("%0d bursts found no noise draw that gives every slot its own reciprocal",
                     stuck_draws));
    build_expectations();

    if (test_name == "axi")
      registers_axi();
    configure();

    case (test_name)
      "axi":          run_axi();
      "single":       run_single();
      "backpressure": run_backpressure();
      "rx_reset":     run_rx_reset();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "long_stall":   run_stall_parts();
      default:        start_traffic();
    endcase

    drain();
    ready_random = 0;
    wait_core(50);
    final_checks();
    if (measure_window)
      check_throughput();
    if (print_figures)
      report_latency();

    case (test_name)
      "axi":          post_axi();
      "backpressure": post_backpressure();
      "rates":        post_rates();
      "cfg_reset":    post_cfg_reset();
      "long_stall":   post_stall();
      default:        ;
    endcase

    note($sformatf("%0d LLR words checked", words_seen));
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  end

endmodule
