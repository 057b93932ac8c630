// ============================================================================
// msp_tb.sv            Sprayhead-MSP top-level testbench
// ============================================================================

`timescale 1ns/1ps

module msp_tb;

  // --------------------------------------------------------------------------
  // Case tables and fixed values
  // --------------------------------------------------------------------------

  localparam int SLOTS            = 41;
  localparam int SAMPLES          = 84;
  localparam int SAMPLES_PER_SLOT = 2;
  localparam int FULL_SCALE       = 82;
  localparam int PAIRS            = 4;
  localparam int ILL_SLOT         = 34;
  localparam int STRONG_SLOT      = 36;
  localparam int WEAK_SLOT        = 37;
  localparam int ZERO_SLOT        = 38;
  localparam int RANK_SLOT        = 39;
  localparam int SATURATING_SLOT  = 40;
  localparam int EDGE_SLOT        = 41;
  localparam int BOTH_SIGNS_SLOT  = 42;
  localparam int ALL_SLOTS        = 43;
  localparam int SPECIAL_SAMPLES  = 4;

  localparam int BLOCKS           = 256;
  localparam int DEPTH            = 128;
  localparam int DROP             = -1;
  localparam int MIXED_UNKNOWN    = -2;
  localparam int MIXED_BASE       = 1000;
  localparam int BLOCK_LIMIT      = 4000;
  localparam int LATENCY          = 22;
  localparam int VECTOR_GAP       = 8;
  localparam int ROUND_GAP        = 1000;
  localparam int APB_TIMEOUT      = 100;
  localparam int MAX_ERRORS       = 25;

  // Collision sweeps. COMMIT_DELAY (row 3 of an estimate on an idle engine to
  // its precoder write) and READ_DELAY (pf_ready release to the next precoder
  // read) are measured on the RTL. The sweeps span 8 cycles around them, so a
  // change of a few cycles still crosses the collision.
  localparam int CHANNEL_GAPS     = 8;
  localparam int PRECODER_STEPS   = 8;
  localparam int COMMIT_DELAY     = 3103;
  localparam int READ_DELAY       = 16;
  localparam int CLEAR_OFFSETS    = 32;
  localparam int COMMIT_OFFSETS   = 12;

  // Spacing sweep: every spacing from VECTOR_GAP up to past the pipeline
  // depth, so that the longest ones leave no other vector in flight
  localparam int SPACING_MAX      = 40;
  localparam int SPACING_ROUNDS   = 6;

  // APB reset sweep
  localparam int APB_PROBES       = 16;
  localparam int APB_FALL_PHASES  = 3;

  // pf_ready patterns
  localparam int PF_HIGH          = 0;
  localparam int PF_LOW           = 1;
  localparam int PF_BUDGET        = 2;
  localparam int PF_RANDOM        = 3;

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS      = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h00C;
  localparam logic [11:0] CLEAR_ADDRESS       = 12'h010;
  localparam logic [11:0] CYCLES_ADDRESS      = 12'h014;
  localparam logic [11:0] INTAKE_ADDRESS      = 12'h020;
  localparam logic [11:0] DROPPED_ADDRESS     = 12'h024;
  localparam logic [11:0] DEGENERATE_ADDRESS  = 12'h028;
  localparam logic [11:0] COMMITTED_ADDRESS   = 12'h02C;
  localparam logic [11:0] FIRST_READ_ADDRESS  = 12'h030;
  localparam logic [11:0] LAST_COMMIT_ADDRESS = 12'h034;
  localparam logic [11:0] BLOCK_MAX_ADDRESS   = 12'h038;
  localparam logic [11:0] VALID_ADDRESS       = 12'h040;
  localparam logic [11:0] PENDING_ADDRESS     = 12'h060;
  localparam logic [31:0] ID_VALUE            = 32'h4D53_5031;

  logic [383:0] channel_table    [ALL_SLOTS];
  logic [383:0] precoder_table   [ALL_SLOTS];
  logic [0:0]   degenerate_table [ALL_SLOTS];
  logic [111:0] sample_table     [SAMPLES + (ALL_SLOTS - SLOTS) * SPECIAL_SAMPLES];
  logic [151:0] detect_table     [SAMPLES * SLOTS];
  logic [15:0]  pair_table       [PAIRS];
  logic [151:0] mixed_table      [PAIRS * SAMPLES];
  logic [151:0] drop_table       [1];
  logic [151:0] special_table    [(ALL_SLOTS - SLOTS) * SPECIAL_SAMPLES];

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real clk_period = 0.943;
  real clk_high;
  real apb_period = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [111:0] rx_data = '0;
  logic [7:0]   rx_block = '0;
  logic         ce_valid = 1'b0;
  logic         ce_ready;
  logic [95:0]  ce_data = '0;
  logic [7:0]   ce_block = '0;
  logic [1:0]   ce_row = '0;
  logic         det_valid;
  logic [39:0]  det_label;
  logic [111:0] det_value;
  logic         pf_valid;
  logic         pf_ready = 1'b0;
  logic [31:0]  pf_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_period - clk_high) clk = 1'b0;
    end
  end

  // The APB clock starts off the core clock grid so that its edges wander
  initial begin
    #3.3;
    forever begin
      #(apb_period / 2.0) apb_pclk = ~apb_pclk;
    end
  end

  msp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_block    (rx_block),
    .ce_valid    (ce_valid),
    .ce_ready    (ce_ready),
    .ce_data     (ce_data),
    .ce_block    (ce_block),
    .ce_row      (ce_row),
    .det_valid   (det_valid),
    .det_label   (det_label),
    .det_value   (det_value),
    .pf_valid    (pf_valid),
    .pf_ready    (pf_ready),
    .pf_data     (pf_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct {
    longint accept_edge;
    int     block;
    int     sample;
    int     low;
    int     high;
  } vector_t;

  string  test_name;
  int     errors = 0;
  longint edge_count = 0;
  int     rotators = 0;
  bit     same_cycle_commit = 1'b0;

  // Core reset tracking
  longint reset_fall_edge = -100;
  longint reset_rise_edge = -100;
  int     reset_low_run = 0;
  int     core_resets = 0;
  bit     core_reset_acted = 1'b0;

  // Sets that the vectors of each block may see, in order
  int     candidate [BLOCKS][DEPTH];
  int     candidate_count [BLOCKS];
  int     floor_index [BLOCKS];
  int     match_index [BLOCKS];
  bit     updating [BLOCKS];
  bit     mixed_seen [BLOCKS][DEPTH];
  int     feedback_floor_index [BLOCKS];
  longint feedback_floor_edge [BLOCKS];

  vector_t vectors_in_flight [$];
  int     west_queue_block [$];
  int     west_queue_sample [$];
  int     west_sample = 0;
  bit     west_accepted = 1'b0;
  longint last_accept_edge = -100;
  longint first_rate_edge = -1;
  longint last_rate_edge = -1;
  int     rate_vectors = 0;
  bit     rate_window = 1'b0;
  int     worst_latency = 0;
  int     accepted_vectors = 0;
  int     decided_vectors = 0;
  int     drops_seen = 0;
  int     mixed_vectors = 0;

  // Estimates written to each block, and the frames sent for them
  int     version [BLOCKS][DEPTH];
  int     version_candidate [BLOCKS][DEPTH];
  int     version_count [BLOCKS];
  int     sent_index [BLOCKS];
  int     sent_count [BLOCKS];

  // Intake row rules
  int     intake_expected = 0;
  int     intake_block = 0;
  int     intake_slot [4];
  int     intake_errors_expected = 0;
  int     north_slot = 0;

  // Feedback frames
  int     frame_state = 0;
  int     frame_block = 0;
  bit     frame_bad = 1'b0;
  bit [DEPTH-1:0] frame_candidates;
  longint frame_header_edge = 0;
  longint frame_end_edge = -100;
  int     frames_done = 0;
  int     beats_accepted = 0;
  int     header_block [$];
  longint header_edge [$];
  bit     pf_hold_valid = 1'b0;
  logic [31:0] pf_hold_data = '0;
  int     pf_mode = 0;
  int     pf_budget = 0;
  logic [15:0] pf_lfsr = 16'hACE1;
  longint feedback_off_edge = -1;

  // Quiet outputs
  bit     quiet_check = 1'b0;
  logic [152:0] quiet_east;
  logic [33:0]  quiet_ports;

  bit     apb_lock = 1'b0;
  longint apb_edge_count = 0;
  longint apb_fall_edge = -100;
  longint apb_rise_edge = -100;
  int     apb_low_run = 0;
  int     committed_expected = 0;
  int     read_crossing = 0;
  int     degenerate_expected = 0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR edge %0d (%0.3f ns) %s: %s", edge_count, $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (vectors_in_flight.size() != 0)
      fail($sformatf("%0d accepted vectors never decided", vectors_in_flight.size()));
    if (frame_state != 0)
      fail($sformatf("feedback frame of block %0d left open at beat %0d", frame_block, frame_state));
    $display("vectors accepted %0d, decided %0d, dropped %0d, frames %0d, beats %0d, core resets %0d",
             accepted_vectors, decided_vectors, drops_seen, frames_done, beats_accepted, core_resets);
    $display("run %s ends at edge %0d (%0.1f ns)", test_name, edge_count, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Expected decisions
  // --------------------------------------------------------------------------

  function automatic int pair_index(input int old_slot, input int new_slot);
    for (int p = 0; p < PAIRS; p++)
      if (pair_table[p] == {old_slot[7:0], new_slot[7:0]})
        return p;
    return -1;
  endfunction

  function automatic logic [151:0] expected_decision(input int code, input int sample);
    if (code == DROP)
      return drop_table[0];
    if (code >= MIXED_BASE)
      return mixed_table[(code - MIXED_BASE) * SAMPLES + sample];

    // Edge-case slots have decisions for their own vectors only
    if (code >= SLOTS || sample >= SAMPLES)
      return code >= SLOTS && sample >= SAMPLES ? special_table[sample - SAMPLES] : '1;
    return detect_table[sample * SLOTS + code];
  endfunction

  function automatic void append_candidate(input int block, input int code);
    if (candidate_count[block] == DEPTH)
      $fatal(1, "candidate list of block %0d is full", block);
    candidate[block][candidate_count[block]] = code;
    mixed_seen[block][candidate_count[block]] = 1'b0;
    candidate_count[block]++;
  endfunction

  function automatic void clear_block(input int block);
    candidate[block][0] = DROP;
    candidate_count[block] = 1;
    floor_index[block] = 0;
    match_index[block] = 0;
    updating[block] = 1'b0;
    feedback_floor_index[block] = 0;
    feedback_floor_edge[block] = 0;
    version_count[block] = 0;
    sent_index[block] = -1;
  endfunction

  // An estimate reached the channel store: record the version and the sets a
  // vector may see until the bench knows that its decomposition is done.
  function automatic void note_estimate(input int block, input int slot);
    int old_code;
    int new_code;
    int pair;
    if (version_count[block] == DEPTH)
      $fatal(1, "version list of block %0d is full", block);
    old_code = candidate[block][candidate_count[block] - 1];
    new_code = degenerate_table[slot][0] ? DROP : slot;
    if (new_code != old_code) begin
      if (old_code >= 0 && new_code >= 0 && !same_cycle_commit) begin
        pair = pair_index(old_code, new_code);
        append_candidate(block, pair < 0 ? MIXED_UNKNOWN : MIXED_BASE + pair);
      end
      append_candidate(block, new_code);
    end
    version[block][version_count[block]] = slot;
    version_candidate[block][version_count[block]] = candidate_count[block] - 1;
    version_count[block]++;
    updating[block] = 1'b1;
  endfunction

  function automatic void settle_blocks();
    for (int b = 0; b < BLOCKS; b++)
      if (updating[b]) begin
        floor_index[b] = candidate_count[b] - 1;
        updating[b] = 1'b0;
      end
  endfunction

  function automatic void check_decision(input vector_t item, input logic [151:0] decision);
    int b;
    int low;
    int code;
    b = item.block;
    low = item.low > match_index[b] ? item.low : match_index[b];
    if (item.accept_edge > feedback_floor_edge[b] && feedback_floor_index[b] > low)
      low = feedback_floor_index[b];
    for (int i = low; i <= item.high; i++) begin
      code = candidate[b][i];
      if (code == MIXED_UNKNOWN)
        continue;
      if (expected_decision(code, item.sample) == decision) begin
        match_index[b] = i;
        if (code == DROP)
          drops_seen++;
        if (code >= MIXED_BASE) begin
          if (mixed_seen[b][i])
            fail($sformatf("block %0d: a second vector of one update saw a mixed set", b));
          mixed_seen[b][i] = 1'b1;
          mixed_vectors++;
        end
        return;
      end
    end
    code = candidate[b][low];
    fail($sformatf("block %0d sample %0d accepted at edge %0d: decision %h_%h, expected %h_%h (%s)",
                   b, item.sample, item.accept_edge, decision[151:112], decision[111:0],
                   expected_decision(code, item.sample) >> 112, expected_decision(code, item.sample) & {112{1'b1}},
                   code == DROP ? "drop marker" : $sformatf("slot %0d", code)));
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The synchronized reset rises at edge 3 after rst_n falls and falls at
  // edge 6 after it rises, counting the first edge that samples the change as
  // edge 1. Outputs sampled at these edges must show it.
  function automatic bit reset_window();
    return edge_count >= reset_fall_edge + 3 &&
           (reset_low_run > 0 || edge_count <= reset_rise_edge + 5);
  endfunction

  function automatic bit reset_near();
    return reset_low_run > 0 || edge_count <= reset_rise_edge + 5;
  endfunction

  // Everything in flight is cut, the bitmaps are cleared and the stores keep
  // their words, so every block reads as not valid from here on.
  function automatic void after_core_reset();
    vectors_in_flight.delete();
    for (int b = 0; b < BLOCKS; b++)
      clear_block(b);
    frame_state = 0;
    frame_bad = 1'b0;
    intake_expected = 0;
    intake_errors_expected = 0;
    drops_seen = 0;
    last_accept_edge = -100;
    committed_expected = 0;
    degenerate_expected = 0;
    core_resets++;
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  function automatic void track_core_reset();
    if (!rst_n) begin
      if (reset_low_run == 0)
        reset_fall_edge = edge_count;
      reset_low_run++;
    end else if (reset_low_run > 0) begin
      reset_low_run = 0;
      reset_rise_edge = edge_count;
      after_core_reset();
    end
    if (reset_window())
      core_reset_acted = 1'b1;
  endfunction

  function automatic void watch_core_reset();
    if (reset_window()) begin
      if (rx_ready || ce_ready || pf_valid || det_valid)
        fail($sformatf("core in reset but rx_ready %b ce_ready %b pf_valid %b det_valid %b",
                       rx_ready, ce_ready, pf_valid, det_valid));
      return;
    end

    // Out of reset, ce_ready is always high and rx_ready falls for exactly
    // the seven cycles after an acceptance
    if (!ce_ready)
      fail("ce_ready low outside core reset");
    if (rx_ready != (edge_count - last_accept_edge >= VECTOR_GAP))
      fail($sformatf("rx_ready %b %0d edges after an acceptance", rx_ready, edge_count - last_accept_edge));
  endfunction

  function automatic void watch_quiet();
    if (!quiet_check)
      return;
    if (det_valid || pf_valid)
      fail("output valid during the idle stretch");
    if ({det_valid, det_label, det_value} != quiet_east ||
        {rx_ready, ce_ready, pf_data} != quiet_ports)
      fail("output toggled during the idle stretch");
  endfunction

  function automatic void watch_west();
    vector_t item;
    west_accepted = 1'b0;
    if (!(rx_valid && rx_ready))
      return;
    if (edge_count - last_accept_edge < VECTOR_GAP)
      fail($sformatf("vectors accepted %0d edges apart", edge_count - last_accept_edge));
    last_accept_edge = edge_count;
    item.accept_edge = edge_count;
    item.block = rx_block;
    item.sample = west_sample;
    item.low = floor_index[rx_block];
    item.high = candidate_count[rx_block] - 1;
    vectors_in_flight.push_back(item);
    accepted_vectors++;
    west_accepted = 1'b1;
    if (rate_window) begin
      if (first_rate_edge < 0)
        first_rate_edge = edge_count;
      last_rate_edge = edge_count;
      rate_vectors++;
    end
  endfunction

  function automatic void watch_east();
    vector_t item;
    int latency;
    if (det_valid) begin
      if (vectors_in_flight.size() == 0) begin
        fail("det_valid with no vector in flight");
        return;
      end
      item = vectors_in_flight.pop_front();
      latency = int'(edge_count - 1 - item.accept_edge);
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("decision after %0d edges, the latency is %0d", latency, LATENCY));
      decided_vectors++;
      check_decision(item, {det_label, det_value});
    end

    // A vector older than the latency is lost, unless a reset cut it
    if (vectors_in_flight.size() != 0 && !reset_near() &&
        edge_count - 1 - vectors_in_flight[0].accept_edge > LATENCY) begin
      fail($sformatf("vector of block %0d accepted at edge %0d got no det_valid",
                     vectors_in_flight[0].block, vectors_in_flight[0].accept_edge));
      void'(vectors_in_flight.pop_front());
    end
  endfunction

  function automatic void watch_north();
    int row;
    int block;
    if (!(ce_valid && ce_ready))
      return;
    row = ce_row;
    block = ce_block;
    if (ce_data != channel_table[north_slot][96 * row +: 96])
      $fatal(1, "north driver out of step");

    if (row == intake_expected && (row == 0 || block == intake_block)) begin
      intake_block = block;
      intake_slot[row] = north_slot;
      intake_expected = row == 3 ? 0 : row + 1;
      if (row == 3) begin
        if (intake_slot[0] != north_slot || intake_slot[1] != north_slot || intake_slot[2] != north_slot)
          $fatal(1, "rows of different slots assembled into block %0d", block);
        note_estimate(block, north_slot);
      end
      return;
    end

    intake_errors_expected++;
    intake_expected = 0;
    if (row == 0) begin
      intake_block = block;
      intake_slot[0] = north_slot;
      intake_expected = 1;
    end
  endfunction

  function automatic void feedback_beat(input logic [31:0] beat);
    int b;
    int n;
    int chosen;
    if (frame_state == 0) begin
      if (beat[31:8] != 24'hC3_0000) begin
        fail($sformatf("feedback beat %h where a header was due", beat));
        return;
      end
      b = beat[7:0];
      frame_block = b;
      frame_bad = 1'b0;
      frame_header_edge = edge_count;
      frame_candidates = '0;
      for (int i = sent_index[b] + 1; i < version_count[b]; i++)
        if (!degenerate_table[version[b][i]][0])
          frame_candidates[i] = 1'b1;
      if (frame_candidates == '0) begin
        fail($sformatf("feedback frame for block %0d, which has no new decomposition", b));
        frame_bad = 1'b1;
      end
      if (feedback_off_edge >= 0 && edge_count > feedback_off_edge)
        fail($sformatf("feedback frame for block %0d started while feedback is disabled", b));
      header_block.push_back(b);
      header_edge.push_back(edge_count);
      frame_state = 1;
      return;
    end

    b = frame_block;
    n = frame_state - 1;
    if (!frame_bad) begin
      for (int i = 0; i < DEPTH; i++)
        if (frame_candidates[i] && precoder_table[version[b][i]][32 * n +: 32] != beat)
          frame_candidates[i] = 1'b0;
      if (frame_candidates == '0) begin
        fail($sformatf("block %0d feedback beat %0d is %h, expected %h", b, n, beat,
                       precoder_table[version[b][version_count[b] - 1]][32 * n +: 32]));
        frame_bad = 1'b1;
      end
    end
    frame_state++;
    if (frame_state <= 12)
      return;

    frame_state = 0;
    frame_end_edge = edge_count;
    frames_done++;
    sent_count[b]++;
    if (frame_bad)
      return;
    chosen = 0;
    while (!frame_candidates[chosen])
      chosen++;
    sent_index[b] = chosen;

    // Vectors read well after the header see at least the set sent here
    feedback_floor_index[b] = version_candidate[b][chosen];
    feedback_floor_edge[b] = frame_header_edge + 16;
  endfunction

  function automatic void watch_feedback();
    if (!reset_near()) begin
      if (pf_hold_valid && pf_valid && pf_data != pf_hold_data)
        fail("pf_data changed before its beat was taken");
      if (frame_state != 0 && !pf_valid)
        fail($sformatf("pf_valid low inside the frame of block %0d", frame_block));
      if (frame_state == 0 && frame_end_edge == edge_count - 1 && pf_valid)
        fail("no idle cycle between two feedback frames");
    end
    pf_hold_valid = pf_valid && !pf_ready;
    pf_hold_data = pf_data;
    if (pf_valid && pf_ready) begin
      beats_accepted++;
      if (pf_budget > 0)
        pf_budget--;
      feedback_beat(pf_data);
    end
  endfunction

  // The synchronized APB reset rises at edge 3 after apb_presetn falls and
  // falls at edge 6 after it rises, counting the first edge that samples the
  // change as edge 1. No response from the edge after it rises until the edge
  // after it falls.
  always @(posedge apb_pclk) begin
    apb_edge_count++;
    if (!apb_presetn) begin
      if (apb_low_run == 0)
        apb_fall_edge = apb_edge_count;
      apb_low_run++;
    end else if (apb_low_run > 0) begin
      apb_low_run = 0;
      apb_rise_edge = apb_edge_count;
    end
    if (apb_edge_count >= apb_fall_edge + 3 && (apb_low_run > 0 || apb_edge_count <= apb_rise_edge + 6) &&
        (apb_pready || apb_pslverr))
      fail("APB response while the APB domain is in reset");
  end

  // Until the first core reset has acted the outputs come from the start
  // state of the flops, so no monitor looks at them
  always @(posedge clk) begin
    edge_count++;
    track_core_reset();
    if (core_reset_acted) begin
      watch_core_reset();
      watch_quiet();
      watch_west();
      watch_east();
      watch_north();
      watch_feedback();
    end
  end

  // --------------------------------------------------------------------------
  // Port drivers
  // --------------------------------------------------------------------------

  // West: rx_valid stays high while vectors are queued
  always @(negedge clk) begin
    if (rx_valid && west_accepted)
      rx_valid = 1'b0;
    if (!rx_valid && west_queue_block.size() != 0) begin
      rx_block = 8'(west_queue_block.pop_front());
      west_sample = west_queue_sample.pop_front();
      rx_data = sample_table[west_sample];
      rx_valid = 1'b1;
    end
  end

  // South feedback: ready pattern
  always @(negedge clk) begin
    pf_lfsr = {pf_lfsr[14:0], pf_lfsr[15] ^ pf_lfsr[13] ^ pf_lfsr[12] ^ pf_lfsr[10]};
    case (pf_mode)
      PF_HIGH:   pf_ready = 1'b1;
      PF_LOW:    pf_ready = 1'b0;
      PF_BUDGET: pf_ready = pf_budget > 0;
      default:   pf_ready = pf_lfsr[0] | pf_lfsr[3];
    endcase
  end

  function automatic int home_sample(input int slot, input int n);
    if (slot >= SLOTS)
      return SAMPLES + SPECIAL_SAMPLES * (slot - SLOTS) + n % SPECIAL_SAMPLES;
    return SAMPLES_PER_SLOT * slot + n % SAMPLES_PER_SLOT;
  endfunction

  function automatic void queue_vector(input int block, input int sample);
    west_queue_block.push_back(block);
    west_queue_sample.push_back(sample);
  endfunction

  function automatic void stop_vectors();
    west_queue_block.delete();
    west_queue_sample.delete();
  endfunction

  task automatic wait_vectors_done();
    while (west_queue_block.size() != 0 || rx_valid || vectors_in_flight.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // North: one row a beat, ce_valid left high for the next beat
  task automatic north_beat(input int block, input int row, input int slot, input bit now = 1'b0);
    int waited;
    if (!now)
      @(negedge clk);
    ce_valid = 1'b1;
    ce_block = 8'(block);
    ce_row = 2'(row);
    ce_data = channel_table[slot][96 * row +: 96];
    north_slot = slot;
    waited = 0;
    forever begin
      @(posedge clk);
      if (ce_ready)
        break;
      if (++waited > 20000) begin
        fail("ce_ready never rose");
        break;
      end
    end
  endtask

  task automatic north_idle();
    @(negedge clk);
    ce_valid = 1'b0;
  endtask

  task automatic send_estimate(input int block, input int slot);
    for (int row = 0; row < 4; row++)
      north_beat(block, row, slot);
    north_idle();
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error, output bit cut,
                              input bit now = 1'b0);
    int waited;
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    read_data = '0;
    slave_error = 1'b0;
    cut = 1'b0;
    if (!now)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        cut = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        if (write && apb_prdata != 0)
          fail($sformatf("PRDATA %h in a write", apb_prdata));
        else if (slave_error && apb_prdata != 0)
          fail($sformatf("PRDATA %h in a read that ends with PSLVERR", apb_prdata));
        break;
      end
      if (++waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        cut = 1'b1;
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    bit cut;
    apb_transfer(1'b0, address, '0, value, slave_error, cut);
    if (slave_error || cut)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    bit cut;
    apb_transfer(1'b1, address, value, unused, slave_error, cut);
    if (slave_error || cut)
      fail($sformatf("write of %h ended with PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, value & mask));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit slave_error;
    bit cut;
    apb_transfer(write, address, 32'h5A5A_0003, data, slave_error, cut);
    if (!slave_error)
      fail($sformatf("%s of %h ended without PSLVERR", write ? "write" : "read", address));
  endtask

  // --------------------------------------------------------------------------
  // Engine and feedback waits
  // --------------------------------------------------------------------------

  task automatic read_config();
    logic [31:0] value;
    expect_register(ID_ADDRESS, ID_VALUE);
    read_register(CONFIG_ADDRESS, value);
    rotators = value[1:0];
    same_cycle_commit = value[4];
    if (rotators < 1 || rotators > 3)
      fail($sformatf("CONFIG reads %h: NUM_ROTATORS out of range", value));
    if (value & ~32'h13)
      fail($sformatf("CONFIG reads %h: reserved bits set", value));
    if (rotators < 1)
      rotators = 1;
  endtask

  // Polls the counters until the decompositions that the run asked for are
  // done, so that every block updated before now holds its newest set.
  task automatic wait_decompositions(input int rounds = 1);
    logic [31:0] committed;
    logic [31:0] degenerate;
    longint start;
    start = edge_count;
    forever begin
      read_register(COMMITTED_ADDRESS, committed);
      read_register(DEGENERATE_ADDRESS, degenerate);
      if (committed >= committed_expected && degenerate >= degenerate_expected)
        break;
      if (edge_count - start > rounds * BLOCK_LIMIT + 2000) begin
        fail($sformatf("after %0d cycles %0d of %0d commits and %0d of %0d degenerate blocks",
                       edge_count - start, committed, committed_expected, degenerate, degenerate_expected));
        break;
      end
      cycles(200);
    end
    if (committed > committed_expected || degenerate > degenerate_expected)
      fail($sformatf("%0d commits and %0d degenerate blocks, expected %0d and %0d",
                     committed, degenerate, committed_expected, degenerate_expected));
    settle_blocks();
  endtask

  task automatic wait_status(input logic [31:0] mask, input int limit = 20000);
    logic [31:0] value;
    longint start;
    start = edge_count;
    forever begin
      read_register(STATUS_ADDRESS, value);
      if ((value & mask) == 0 && frame_state == 0)
        break;
      if (edge_count - start > limit) begin
        fail($sformatf("STATUS still %h after %0d cycles", value, limit));
        break;
      end
      cycles(100);
    end
  endtask

  function automatic int rounds_for(input int count);
    return (count + rotators - 1) / rotators;
  endfunction

  task automatic decompose(input int blocks [$], input int slots [$]);
    for (int i = 0; i < blocks.size(); i++) begin
      send_estimate(blocks[i], slots[i]);
      if (degenerate_table[slots[i]][0])
        degenerate_expected++;
      else
        committed_expected++;
    end
    wait_decompositions(rounds_for(blocks.size()) + 1);
  endtask

  task automatic decompose_one(input int block, input int slot);
    int blocks [$];
    int slots [$];
    blocks.push_back(block);
    slots.push_back(slot);
    decompose(blocks, slots);
  endtask

  task automatic expect_bitmap(input logic [11:0] base, input int blocks [$], input string name);
    logic [31:0] expected [8];
    logic [31:0] value;
    for (int w = 0; w < 8; w++)
      expected[w] = '0;
    foreach (blocks[i])
      expected[blocks[i] / 32][blocks[i] % 32] = 1'b1;
    for (int w = 0; w < 8; w++) begin
      read_register(base + 12'(4 * w), value);
      if (value != expected[w])
        fail($sformatf("%s%0d reads %h, expected %h", name, w, value, expected[w]));
    end
  endtask

  task automatic expect_counters();
    expect_register(COMMITTED_ADDRESS, committed_expected);
    expect_register(DEGENERATE_ADDRESS, degenerate_expected);
    expect_register(INTAKE_ADDRESS, intake_errors_expected);
    expect_register(DROPPED_ADDRESS, drops_seen);
  endtask

  // Frame headers come in clusters, one for each round of the engine. The
  // blocks of a round must be the ones that the selection rule gives.
  task automatic check_rounds(input int order [$], input int first_header, input int round_count);
    int header;
    int position;
    int found;
    header = first_header;
    position = 0;
    for (int r = 0; r < round_count && position < order.size(); r++) begin
      int expected_blocks [$];
      int seen_blocks [$];
      expected_blocks.delete();
      seen_blocks.delete();
      for (int k = 0; k < rotators && position < order.size(); k++)
        expected_blocks.push_back(order[position++]);
      while (header < header_block.size()) begin
        seen_blocks.push_back(header_block[header]);
        header++;
        if (header >= header_block.size() || header_edge[header] - header_edge[header - 1] > ROUND_GAP)
          break;
      end
      expected_blocks.sort();
      seen_blocks.sort();
      found = expected_blocks.size() == seen_blocks.size();
      for (int i = 0; found && i < expected_blocks.size(); i++)
        found = expected_blocks[i] == seen_blocks[i];
      if (!found)
        fail($sformatf("round %0d sent blocks %p, selection rule gives %p", r, seen_blocks, expected_blocks));
    end
  endtask

  function automatic void rotate_order(input int blocks [$], input int last, output int order [$]);
    bit dirty [BLOCKS];
    int block;
    foreach (dirty[b])
      dirty[b] = 1'b0;
    foreach (blocks[i])
      dirty[blocks[i]] = 1'b1;
    order.delete();
    for (int step = 1; step <= BLOCKS; step++) begin
      block = (last + step) % BLOCKS;
      if (dirty[block])
        order.push_back(block);
    end
  endfunction

  task automatic check_frame_final(input int block);
    int blocks [$];
    blocks.push_back(block);
    check_frames_final(blocks);
  endtask

  task automatic check_frames_final(input int blocks [$]);
    foreach (blocks[i]) begin
      int b;
      b = blocks[i];
      if (version_count[b] != 0 && !degenerate_table[version[b][version_count[b] - 1]][0] &&
          sent_index[b] != version_count[b] - 1)
        fail($sformatf("block %0d: newest precoder (version %0d) never sent, last sent %0d",
                       b, version_count[b] - 1, sent_index[b]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset(input int width);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cycles(20);
    read_config();
  endtask

  task automatic expect_cleared();
    int none [$];
    expect_bitmap(VALID_ADDRESS, none, "VALID");
    expect_bitmap(PENDING_ADDRESS, none, "PENDING");
  endtask

  // Drives a vector at this negedge, so that the next edge can take it
  task automatic present_vector(input int block, input int sample);
    @(negedge clk);
    rx_block = 8'(block);
    west_sample = sample;
    rx_data = sample_table[sample];
    rx_valid = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int phase_a [$];
    int phase_b [$];
    int slots_a [$];
    int slots_b [$];
    int order [$];
    int first_header;
    int scattered [12] = '{201, 17, 90, 250, 3, 128, 66, 180, 240, 100, 45, 160};
    int vector_count;
    logic [31:0] value;
    logic [31:0] first_read;
    logic [31:0] last_commit;
    logic [31:0] block_max;
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    real per_vector;
    real per_block;

    $display("FIGURE rotators %0d", rotators);
    pf_mode = PF_HIGH;

    // Phase A: the blocks that the vectors use
    for (int i = 0; i < 2 * rotators; i++) begin
      phase_a.push_back(8 + 7 * i);
      slots_a.push_back(i);
    end
    write_register(CONTROL_ADDRESS, 32'h2);
    first_header = header_block.size();
    foreach (phase_a[i])
      send_estimate(phase_a[i], slots_a[i]);
    write_register(CONTROL_ADDRESS, 32'h3);
    committed_expected += phase_a.size();
    wait_decompositions(rounds_for(phase_a.size()) + 1);
    wait_status(32'h3);
    rotate_order(phase_a, BLOCKS - 1, order);
    check_rounds(order, first_header, rounds_for(order.size()));

    // One block alone: BLOCK_CYCLES_MAX, FIRST_READ and LAST_COMMIT all take
    // its read grant and the end of its commit, so they must agree
    write_register(CLEAR_ADDRESS, 32'h1);
    committed_expected = 0;
    decompose_one(5, 30);
    wait_status(32'h3);
    read_register(FIRST_READ_ADDRESS, first_read);
    read_register(LAST_COMMIT_ADDRESS, last_commit);
    read_register(BLOCK_MAX_ADDRESS, block_max);
    if (block_max != last_commit - first_read || block_max == 0 || block_max > BLOCK_LIMIT)
      fail($sformatf("one block: BLOCK_CYCLES_MAX %0d, LAST_COMMIT - FIRST_READ %0d",
                     block_max, last_commit - first_read));

    // Phase B: dirty blocks across the table, decomposed under full receive load
    for (int i = 0; i < 4 * rotators; i++) begin
      phase_b.push_back(scattered[i]);
      slots_b.push_back(6 + i);
    end
    write_register(CONTROL_ADDRESS, 32'h2);
    foreach (phase_b[i])
      send_estimate(phase_b[i], slots_b[i]);
    write_register(CLEAR_ADDRESS, 32'h1);
    committed_expected = 0;
    degenerate_expected = 0;
    intake_errors_expected = 0;
    drops_seen = 0;
    expect_register(COMMITTED_ADDRESS, 0);
    expect_register(FIRST_READ_ADDRESS, 0);
    expect_register(BLOCK_MAX_ADDRESS, 0);

    // Enough vectors to cover the four rounds of phase B
    vector_count = 4 * BLOCK_LIMIT / VECTOR_GAP;
    for (int n = 0; n < vector_count; n++)
      queue_vector(phase_a[n % phase_a.size()], home_sample(slots_a[n % phase_a.size()], n / phase_a.size()));
    rate_window = 1'b1;
    first_header = header_block.size();
    read_register(CYCLES_ADDRESS, cycles_start);
    write_register(CONTROL_ADDRESS, 32'h3);
    read_register(STATUS_ADDRESS, value);
    if (value[2:0] != 3'b101 && value[2:0] != 3'b111)
      fail($sformatf("STATUS reads %h with contexts busy and vectors in flight", value));

    committed_expected = phase_b.size();
    wait_decompositions(rounds_for(phase_b.size()) + 1);
    wait_vectors_done();
    rate_window = 1'b0;
    wait_status(32'h7);
    rotate_order(phase_b, 5, order);
    check_rounds(order, first_header, rounds_for(order.size()));

    // Figures from the registers
    read_register(FIRST_READ_ADDRESS, first_read);
    read_register(LAST_COMMIT_ADDRESS, last_commit);
    read_register(BLOCK_MAX_ADDRESS, block_max);
    read_register(CYCLES_ADDRESS, cycles_end);
    if (first_read < cycles_start || last_commit > cycles_end)
      fail($sformatf("FIRST_READ %0d and LAST_COMMIT %0d outside the CYCLES bracket %0d to %0d",
                     first_read, last_commit, cycles_start, cycles_end));
    expect_counters();
    phase_a = {phase_a, phase_b};
    phase_a.push_back(5);
    expect_bitmap(VALID_ADDRESS, phase_a, "VALID");
    check_frames_final(phase_a);
    expect_register(STATUS_ADDRESS, 0);

    per_vector = rate_vectors > 1 ? real'(last_rate_edge - first_rate_edge) / real'(rate_vectors - 1) : 0.0;
    per_block = real'(last_commit - first_read) / real'(phase_b.size());
    $display("FIGURE cycles_per_vector %0.3f", per_vector);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE decomp_cycles %0.1f", per_block);
    $display("FIGURE block_cycles %0d", block_max);
    if (block_max > BLOCK_LIMIT || block_max == 0)
      fail($sformatf("BLOCK_CYCLES_MAX is %0d, limit %0d", block_max, BLOCK_LIMIT));
    if (last_commit <= first_read)
      fail($sformatf("LAST_COMMIT %0d is not after FIRST_READ %0d", last_commit, first_read));
    if (rate_vectors < 1000)
      fail($sformatf("only %0d vectors at full rate", rate_vectors));
  endtask

  // --------------------------------------------------------------------------
  // Run: idle
  // --------------------------------------------------------------------------

  task automatic run_idle();
    int blocks [$];
    int slots [$];
    int none [$];
    logic [31:0] count_start;
    logic [31:0] count_end;
    longint span;
    real start_ns;
    logic [11:0] zero_registers [7] = '{INTAKE_ADDRESS, DROPPED_ADDRESS, DEGENERATE_ADDRESS, COMMITTED_ADDRESS,
                                        FIRST_READ_ADDRESS, LAST_COMMIT_ADDRESS, BLOCK_MAX_ADDRESS};
    logic [11:0] unmapped [9] = '{12'h002, 12'h018, 12'h01C, 12'h03C, 12'h041, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
    logic [11:0] read_only [9] = '{ID_ADDRESS, CONFIG_ADDRESS, STATUS_ADDRESS, CYCLES_ADDRESS, INTAKE_ADDRESS,
                                   COMMITTED_ADDRESS, VALID_ADDRESS, PENDING_ADDRESS, 12'h018};

    // Register map after reset
    expect_register(CONTROL_ADDRESS, 32'h3);
    expect_register(STATUS_ADDRESS, 0);
    expect_register(CLEAR_ADDRESS, 0);
    foreach (zero_registers[i])
      expect_register(zero_registers[i], 0);
    expect_bitmap(VALID_ADDRESS, none, "VALID");
    expect_bitmap(PENDING_ADDRESS, none, "PENDING");
    foreach (unmapped[i])
      expect_refused(1'b0, unmapped[i]);
    foreach (read_only[i])
      expect_refused(1'b1, read_only[i]);
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(INTAKE_ADDRESS, 0);
    write_register(CONTROL_ADDRESS, 32'h0);
    expect_register(CONTROL_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDRESS, 32'h3);

    // Free-running cycle counter
    read_register(CYCLES_ADDRESS, count_start);
    span = edge_count;
    cycles(1000);
    read_register(CYCLES_ADDRESS, count_end);
    span = edge_count - span;
    if (count_end - count_start < span - 24 || count_end - count_start > span + 24)
      fail($sformatf("CYCLES advanced %0d over about %0d cycles", count_end - count_start, span));

    // Setup traffic
    pf_mode = PF_HIGH;
    for (int i = 0; i < rotators; i++) begin
      blocks.push_back(70 + i);
      slots.push_back(20 + i);
      queue_vector(70 + i, 0);
    end
    wait_vectors_done();
    decompose(blocks, slots);
    wait_status(32'h7);
    foreach (blocks[i])
      queue_vector(blocks[i], home_sample(slots[i], i));
    wait_vectors_done();
    expect_counters();

    // Idle stretch with every input still
    cycles(200);
    quiet_east = {det_valid, det_label, det_value};
    quiet_ports = {rx_ready, ce_ready, pf_data};
    quiet_check = 1'b1;
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    cycles(20000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    quiet_check = 1'b0;

    expect_register(STATUS_ADDRESS, 0);
    expect_counters();
    expect_bitmap(VALID_ADDRESS, blocks, "VALID");
    check_frames_final(blocks);
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_core();
    int blocks [$] = '{100, 101, 103};
    int slots [$] = '{20, 21, 23};
    int after_blocks [$] = '{105};
    logic [31:0] data;
    bit slave_error;
    bit cut;
    int frames_before;
    int beats_before;

    // Three frames pending, the last held after its header and five beats
    pf_mode = PF_BUDGET;
    pf_budget = 2 * 13 + 6;
    decompose(blocks, slots);
    north_beat(99, 2, 0);
    north_idle();
    expect_register(INTAKE_ADDRESS, 1);
    cycles(300);
    if (frame_state != 6)
      fail($sformatf("feedback frame not held at beat 6 (state %0d)", frame_state));

    // Traffic on every port
    for (int n = 0; n < 400; n++)
      queue_vector(100 + n % 2, home_sample(20 + n % 2, n / 2));
    cycles(100);
    send_estimate(102, 22);
    north_beat(104, 0, 24);
    north_beat(104, 1, 24);
    north_idle();
    fork
      begin
        apb_transfer(1'b0, INTAKE_ADDRESS, '0, data, slave_error, cut);
        if (!slave_error && data != 1)
          fail($sformatf("read cut by the core reset returned %0d with PSLVERR low", data));
      end
      begin
        wait (apb_psel && apb_penable);
        @(posedge apb_pclk);
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        repeat (10) @(negedge clk);

        // First cycle after the reset: every port
        rst_n = 1'b1;
        pf_mode = PF_HIGH;
        frames_before = frames_done;
        beats_before = beats_accepted;
        fork
          begin
            north_beat(105, 0, 25, 1'b1);
            for (int row = 1; row < 4; row++)
              north_beat(105, row, 25);
            north_idle();
          end
          begin
            logic [31:0] first_data;
            bit first_error;
            bit first_cut;
            apb_transfer(1'b0, INTAKE_ADDRESS, '0, first_data, first_error, first_cut, 1'b1);
            if (!first_error && first_data != 0)
              fail($sformatf("first read after the core reset returned %0d", first_data));
          end
        join
      end
    join

    // CYCLES restarts with the reset
    read_register(CYCLES_ADDRESS, data);
    if (data > edge_count - reset_rise_edge)
      fail($sformatf("CYCLES reads %0d only %0d cycles after the reset", data, edge_count - reset_rise_edge));

    // Vectors on the old blocks now give the drop marker
    cycles(400);
    stop_vectors();
    wait_vectors_done();
    if (beats_accepted != beats_before)
      fail("feedback beats after the reset with nothing decomposed");
    committed_expected = 1;
    wait_decompositions(2);
    wait_status(32'h7);
    if (frames_done != frames_before + 1 || header_block[header_block.size() - 1] != 105)
      fail("block 105 was not the only frame after the reset");
    expect_counters();
    expect_register(CONTROL_ADDRESS, 32'h3);
    expect_bitmap(VALID_ADDRESS, after_blocks, "VALID");
    after_blocks.delete();
    expect_bitmap(PENDING_ADDRESS, after_blocks, "PENDING");
    check_frame_final(105);

    for (int n = 0; n < 40; n++)
      queue_vector(n % 2 ? 105 : 100, home_sample(n % 2 ? 25 : 20, n));
    wait_vectors_done();
    expect_register(DROPPED_ADDRESS, drops_seen);
  endtask

  // --------------------------------------------------------------------------
  // Run: APB reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_apb();
    int blocks [$] = '{110, 111};
    int slots [$] = '{26, 27};
    int all_blocks [$] = '{110, 111, 112, 113, 114};
    logic [31:0] data;
    logic [31:0] committed;
    logic [31:0] control;
    bit slave_error;
    bit cut;

    pf_mode = PF_HIGH;
    decompose(blocks, slots);
    wait_status(32'h3);
    north_beat(99, 1, 0);
    north_beat(99, 3, 0);
    north_idle();
    expect_register(INTAKE_ADDRESS, 2);
    write_register(CONTROL_ADDRESS, 32'h1);
    feedback_off_edge = edge_count + 20;

    // Core traffic that goes on through the APB reset
    for (int n = 0; n < 1200; n++)
      queue_vector(110 + n % 2, home_sample(26 + n % 2, n / 2));
    send_estimate(112, 28);
    send_estimate(113, 29);
    committed_expected += 2;

    // Read cut by the APB reset, then an access in its first cycle after
    fork
      apb_transfer(1'b0, INTAKE_ADDRESS, '0, data, slave_error, cut);
      begin
        @(negedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (3) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    if (!cut && !slave_error && data != 2)
      fail($sformatf("read around the APB reset returned %0d", data));
    fork
      begin
        apb_transfer(1'b0, ID_ADDRESS, '0, data, slave_error, cut, 1'b1);
        if (cut || slave_error || data != ID_VALUE)
          fail($sformatf("first read after the APB reset returned %h, PSLVERR %b", data, slave_error));
      end
      send_estimate(114, 30);
    join
    committed_expected++;
    expect_register(CONTROL_ADDRESS, 32'h1);
    expect_register(INTAKE_ADDRESS, 2);
    read_register(COMMITTED_ADDRESS, committed);
    if (committed < 2)
      fail($sformatf("COMMITTED_BLOCKS fell to %0d across the APB reset", committed));

    // A write cut by the APB reset lands whole or not at all
    fork
      apb_transfer(1'b1, CONTROL_ADDRESS, 32'h3, data, slave_error, cut);
      begin
        @(negedge apb_pclk);
        @(negedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (2) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    read_register(CONTROL_ADDRESS, control);
    if (control[1:0] != 2'h1 && control[1:0] != 2'h3)
      fail($sformatf("CONTROL reads %h after a write cut by the APB reset", control));
    if (control[1:0] == 2'h3)
      feedback_off_edge = -1;
    wait_decompositions(3);
    if (control[1:0] == 2'h1) begin
      all_blocks = '{112, 113, 114};
      expect_bitmap(PENDING_ADDRESS, all_blocks, "PENDING");
    end
    feedback_off_edge = -1;
    write_register(CONTROL_ADDRESS, 32'h3);
    stop_vectors();
    wait_vectors_done();
    wait_status(32'h7);
    all_blocks = '{110, 111, 112, 113, 114};
    expect_bitmap(VALID_ADDRESS, all_blocks, "VALID");
    check_frames_final(all_blocks);
    expect_counters();

    apb_reset_sweep();
  endtask

  // --------------------------------------------------------------------------
  // Run: APB reset across one transfer
  // --------------------------------------------------------------------------

  // Edges count from the one that samples the setup phase as edge 0, and
  // apb_presetn falls fall_delay into the cycle that ends at edge fall_cycle.
  // The APB reset is then asserted at edge fall_cycle + 2. An answer up to
  // that edge ends the transfer normally, and from the next edge to the
  // release edge neither PREADY nor PSLVERR may be seen. The master keeps the
  // access phase up to the assertion edge, as one reset by the same input
  // through the same synchronizer would.
  task automatic apb_reset_try(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int fall_cycle, input real fall_delay, input int width,
                               output bit completed);
    bit active;
    bit slave_error;
    logic [31:0] read_data;
    int late_edge;
    logic [33:0] late_response;
    string kind;

    kind = write ? "write" : "read";
    while (apb_lock)
      @(negedge apb_pclk);
    apb_lock = 1'b1;
    completed = 1'b0;
    late_edge = -1;
    @(posedge apb_pclk);
    fork
      begin
        #(fall_cycle * apb_period + fall_delay);
        apb_presetn = 1'b0;
        repeat (width) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        active = 1'b1;

        // Up to the release edge, fall_cycle + width + 5
        for (int e = 1; e <= fall_cycle + width + 5; e++) begin
          @(posedge apb_pclk);
          if (e > fall_cycle + 2) begin
            if ((apb_pready || apb_pslverr) && late_edge < 0) begin
              late_edge = e;
              late_response = {apb_pready, apb_pslverr, apb_prdata};
            end
          end else if (active && apb_pready) begin
            completed = 1'b1;
            slave_error = apb_pslverr;
            read_data = apb_prdata;
          end
          if (active && (completed || e == fall_cycle + 2)) begin
            @(negedge apb_pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            active = 1'b0;
          end
        end
      end
    join
    apb_lock = 1'b0;

    if (late_edge >= 0)
      fail($sformatf("APB %s of %h, APB reset asserted at edge %0d: PREADY %b PSLVERR %b PRDATA %h at edge %0d",
                     kind, address, fall_cycle + 2, late_response[33], late_response[32], late_response[31:0],
                     late_edge));
    if (completed && (slave_error || read_data != (write ? 32'h0 : ID_VALUE)))
      fail($sformatf("APB %s of %h ended before the APB reset with PSLVERR %b PRDATA %h",
                     kind, address, slave_error, read_data));
  endtask

  // apb_presetn falls in every cycle of a read of ID and of a write of
  // CONTROL, from the setup phase through the longest transfer seen to one
  // cycle after it, at APB_FALL_PHASES points of the cycle. The transfer
  // after each release starts in the first cycle out of reset and reads a
  // register other than the one just cut, so a late answer to the cut
  // transfer cannot pass for it.
  task automatic apb_reset_sweep();
    logic [31:0] control;
    logic [31:0] written;
    logic [31:0] value;
    bit slave_error;
    bit cut;
    bit completed;
    int longest;
    int span;
    int tries;
    int ended [2];
    int abandoned [2];
    string kind;
    string outcome;

    // Longest transfer, counted in edges from the setup phase to PREADY
    longest = 0;
    for (int n = 0; n < APB_PROBES; n++) begin
      @(negedge apb_pclk);
      span = int'(apb_edge_count);
      apb_transfer(1'b0, ID_ADDRESS, '0, value, slave_error, cut, 1'b1);
      span = int'(apb_edge_count) - span - 1;
      if (cut || slave_error || value != ID_VALUE)
        fail($sformatf("read of ID returned %h, PSLVERR %b", value, slave_error));
      if (span > longest)
        longest = span;
    end
    read_register(CONTROL_ADDRESS, control);

    tries = 0;
    for (int write = 0; write < 2; write++) begin
      kind = write ? "write" : "read";
      ended[write] = 0;
      abandoned[write] = 0;
      for (int fall_cycle = 0; fall_cycle <= longest + 1; fall_cycle++)
        for (int phase = 0; phase < APB_FALL_PHASES; phase++) begin
          written = control == 32'h1 ? 32'h2 : 32'h1;
          apb_reset_try(write, write ? CONTROL_ADDRESS : ID_ADDRESS, written, fall_cycle,
                        (phase + 0.5) * apb_period / APB_FALL_PHASES, 2 + tries % 3, completed);
          tries++;
          outcome = completed ? "ended before" : "cut by";
          if (completed)
            ended[write]++;
          else
            abandoned[write]++;

          // First transfer out of reset
          apb_transfer(1'b0, write ? ID_ADDRESS : CONTROL_ADDRESS, '0, value, slave_error, cut);
          if (cut || slave_error || value != (write ? ID_VALUE : control))
            fail($sformatf("first read after an APB reset at edge %0d of a %s returned %h, PSLVERR %b",
                           fall_cycle + 2, kind, value, slave_error));

          // A write cut by the reset lands whole or not at all
          if (write) begin
            read_register(CONTROL_ADDRESS, value);
            if (value != written && (completed || value != control))
              fail($sformatf("CONTROL reads %h after a write of %h %s an APB reset, was %h",
                             value, written, outcome, control));
            control = value;
          end
        end
    end
    $display("APB reset sweep: longest transfer %0d edges, %0d tries", longest, tries);
    $display("reads %0d ended and %0d cut, writes %0d ended and %0d cut", ended[0], abandoned[0], ended[1],
             abandoned[1]);
    if (abandoned[0] == 0 || ended[0] == 0 || abandoned[1] == 0 || ended[1] == 0)
      fail("the APB reset sweep did not cross the end of the transfer");

    write_register(CONTROL_ADDRESS, 32'h3);
    expect_register(CONTROL_ADDRESS, 32'h3);
  endtask

  // --------------------------------------------------------------------------
  // Run: R1, selection with one block rewritten constantly
  // --------------------------------------------------------------------------

  task automatic run_r1_selection();
    int blocks [$];
    int order [$];
    int first_header;
    int next_slot;
    bit rewriting;
    logic [31:0] valid;
    longint deadline;
    int low_block;
    int last_taken;

    pf_mode = PF_HIGH;

    // First pick after reset. Nothing was taken yet, so the search wraps at
    // once, and block 216 is the only dirty block. Its estimate sits on the
    // normalization edge of the engine's first inner product.
    blocks.push_back(216);
    decompose_one(216, EDGE_SLOT);
    wait_status(32'h7);
    check_frame_final(216);
    if (sent_count[216] != 1)
      fail($sformatf("block 216 sent %0d times", sent_count[216]));
    for (int n = 0; n < 8; n++)
      queue_vector(216, home_sample(EDGE_SLOT, n));
    wait_vectors_done();

    write_register(CONTROL_ADDRESS, 32'h2);
    for (int b = 0; b < 8; b++) begin
      blocks.push_back(b);
      send_estimate(b, b);
    end
    first_header = header_block.size();
    write_register(CONTROL_ADDRESS, 32'h3);
    deadline = edge_count + rounds_for(8) * BLOCK_LIMIT + 1000;

    // Block 0 is rewritten faster than any context can take it
    rewriting = 1'b1;
    next_slot = 8;
    fork
      while (rewriting) begin
        cycles(1200);
        if (rewriting) begin
          send_estimate(0, next_slot);
          next_slot = next_slot == 33 ? 8 : next_slot + 1;
        end
      end
    join_none

    forever begin
      read_register(VALID_ADDRESS, valid);
      if (valid[7:1] == 7'h7F)
        break;
      if (edge_count > deadline) begin
        fail($sformatf("VALID0 is %h one pass after the start", valid));
        break;
      end
      cycles(200);
    end
    rewriting = 1'b0;
    cycles(1300);

    wait_status(32'h3, 4 * BLOCK_LIMIT);
    order = '{0, 1, 2, 3, 4, 5, 6, 7, 0};
    check_rounds(order, first_header, rounds_for(9));
    expect_bitmap(VALID_ADDRESS, blocks, "VALID");
    check_frames_final(blocks);
    for (int b = 1; b < 8; b++)
      if (sent_count[b] != 1)
        fail($sformatf("block %0d sent %0d times", b, sent_count[b]));

    // Wrap-around picks. Each round holds block 255 and a block below the one
    // taken last, so one of its picks wraps, and the wrapped pick sees every
    // low nibble once. Block 0 was the last one taken above.
    read_register(COMMITTED_ADDRESS, valid);
    committed_expected = valid;
    last_taken = 0;
    for (int k = 0; k < 16; k++) begin
      int pair [$];
      low_block = 16 * (15 - k) + k;
      pair.delete();
      pair.push_back(255);
      pair.push_back(low_block);
      write_register(CONTROL_ADDRESS, 32'h2);
      send_estimate(255, 8 + k);
      send_estimate(low_block, k % 8);
      first_header = header_block.size();
      write_register(CONTROL_ADDRESS, 32'h3);
      committed_expected += 2;
      wait_decompositions(3);
      wait_status(32'h3);
      rotate_order(pair, last_taken, order);
      check_rounds(order, first_header, 2);
      check_frames_final(pair);
      last_taken = order[order.size() - 1];
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: R2 and S3, S4, core reset pulses around APB transfers
  // --------------------------------------------------------------------------

  task automatic prime_registers();
    write_register(CONTROL_ADDRESS, 32'h1);
    north_beat(99, 2, 0);
    north_idle();
    expect_register(INTAKE_ADDRESS, 1);
    expect_register(CONTROL_ADDRESS, 32'h1);
  endtask

  task automatic run_r2_apb_reset();
    int widths [4] = '{1, 2, 20, 40};
    int offsets [3] = '{2, 9, 30};
    int blocks [$] = '{120, 121};
    int slots [$] = '{30, 31};
    logic [11:0] addresses [3] = '{CONTROL_ADDRESS, CONTROL_ADDRESS, ID_ADDRESS};
    logic [11:0] next_address;
    logic [31:0] data;
    logic [31:0] control;
    bit slave_error;
    bit cut;
    int refused;

    pf_mode = PF_HIGH;
    refused = 0;
    foreach (widths[w])
      for (int kind = 0; kind < 3; kind++)
        foreach (offsets[k]) begin
          prime_registers();
          fork
            begin
              apb_transfer(kind == 1, addresses[kind], 32'h2, data, slave_error, cut);
              if (cut)
                fail("transfer around a core reset never completed");
              refused += slave_error;
              if (kind == 0 && !slave_error && data != 32'h1 && data != 32'h3)
                fail($sformatf("CONTROL read around a %0d-cycle core reset returned %h", widths[w], data));
              if (kind == 2 && !slave_error && data != ID_VALUE)
                fail($sformatf("ID read around a %0d-cycle core reset returned %h", widths[w], data));
            end
            begin
              // Offsets count core cycles from the edge that samples PENABLE
              wait (apb_psel && apb_penable);
              @(posedge apb_pclk);
              repeat (offsets[k]) @(negedge clk);
              rst_n = 1'b0;
              repeat (widths[w]) @(negedge clk);
              rst_n = 1'b1;
            end
          join

          // Access at the first chance after the reset ends
          next_address = kind == 1 ? ID_ADDRESS : CONTROL_ADDRESS;
          apb_transfer(1'b0, next_address, '0, data, slave_error, cut, 1'b1);
          if (kind != 1 && !slave_error && data != 32'h3)
            fail($sformatf("CONTROL read after a %0d-cycle core reset returned %h", widths[w], data));
          if (kind == 1 && !slave_error && data != ID_VALUE)
            fail($sformatf("ID read after a %0d-cycle core reset returned %h", widths[w], data));
          read_register(CONTROL_ADDRESS, control);
          if (control != 32'h3 && !(kind == 1 && control == 32'h2))
            fail($sformatf("CONTROL reads %h after a %0d-cycle core reset", control, widths[w]));
          expect_register(INTAKE_ADDRESS, 0);
        end
    $display("transfers ended with PSLVERR around a core reset: %0d of %0d",
             refused, 3 * $size(widths) * $size(offsets));

    // S3: a one-cycle reset while the unit clocks are stopped
    write_register(CONTROL_ADDRESS, 32'h3);
    decompose(blocks, slots);
    wait_status(32'h7);
    foreach (blocks[i])
      queue_vector(blocks[i], home_sample(slots[i], i));
    wait_vectors_done();
    cycles(500);
    core_reset(1);
    cycles(20);
    for (int n = 0; n < 8; n++)
      queue_vector(blocks[n % 2], home_sample(slots[n % 2], n));
    wait_vectors_done();
    if (drops_seen != 8)
      fail($sformatf("%0d of 8 vectors dropped after a one-cycle reset", drops_seen));
    expect_cleared();
    expect_counters();

    clear_against_read();
    clear_against_commit();
  endtask

  // Each try starts from a core reset and moves row 3 of an estimate one cycle
  // later against a STATS_CLEAR write, so the engine's read grant crosses the
  // cycle in which the clear acts. An event in the cycle of a clear is counted
  // after it, so FIRST_READ reads 0 only in the tries whose clear came after
  // the grant, and those come first.
  task automatic clear_against_read();
    logic [31:0] first_read;
    int counted;
    int missed;

    counted = 0;
    missed = 0;
    for (int offset = 0; offset < CLEAR_OFFSETS; offset++) begin
      core_reset(2);
      cycles(60);
      fork
        write_register(CLEAR_ADDRESS, 32'h1);
        begin
          @(negedge apb_pclk);
          repeat (offset) @(negedge clk);
          for (int row = 0; row < 4; row++)
            north_beat(124, row, 5, row == 0);
          north_idle();
        end
      join
      read_register(FIRST_READ_ADDRESS, first_read);
      if (first_read != 0 && counted == 0)
        read_crossing = offset;
      if (first_read != 0)
        counted++;
      else if (counted != 0)
        fail($sformatf("FIRST_READ is 0 after a clear that acted %0d cycles before the read grant", offset));
      else
        missed++;
    end
    if (counted == 0 || missed == 0)
      fail($sformatf("clear never crossed the read grant: %0d tries counted the read, %0d did not",
                     counted, missed));

    committed_expected = 1;
    wait_decompositions(2);
    wait_status(32'h7);
    check_frame_final(124);
  endtask

  // The same against the end of a commit. The clear is started a whole number
  // of APB cycles after row 3, and the crossing found above places the tries
  // around the cycle in which it meets the commit. COMMITTED_BLOCKS,
  // LAST_COMMIT and BLOCK_CYCLES_MAX must all count the commit, or all read 0.
  task automatic clear_against_commit();
    logic [31:0] block_cycles;
    logic [31:0] committed;
    logic [31:0] last_commit;
    logic [31:0] block_max;
    int apb_wait;
    int first;
    int counted;
    int missed;
    bit seen;

    read_register(BLOCK_MAX_ADDRESS, block_cycles);
    apb_wait = int'($ceil((real'(block_cycles) - read_crossing + 4.0) * clk_period / apb_period));
    first = int'($floor(apb_wait * apb_period / clk_period)) + read_crossing - int'(block_cycles) - COMMIT_OFFSETS / 2;
    if (first < 0)
      first = 0;

    counted = 0;
    missed = 0;
    for (int offset = first; offset < first + COMMIT_OFFSETS; offset++) begin
      core_reset(2);
      cycles(60);
      @(negedge apb_pclk);
      fork
        begin
          repeat (offset) @(negedge clk);
          for (int row = 0; row < 4; row++)
            north_beat(125, row, 6, row == 0);
          north_idle();
        end
        begin
          repeat (apb_wait - 1) @(negedge apb_pclk);
          write_register(CLEAR_ADDRESS, 32'h1);
        end
      join
      cycles(100);
      read_register(COMMITTED_ADDRESS, committed);
      read_register(LAST_COMMIT_ADDRESS, last_commit);
      read_register(BLOCK_MAX_ADDRESS, block_max);
      seen = committed != 0;
      if (committed > 1 || (last_commit != 0) != seen || (seen ? block_max != block_cycles : block_max != 0))
        fail($sformatf("clear near a commit: COMMITTED_BLOCKS %0d, LAST_COMMIT %0d, BLOCK_CYCLES_MAX %0d",
                       committed, last_commit, block_max));
      if (seen)
        counted++;
      else if (counted != 0)
        fail($sformatf("commit not counted after a clear that acted before it (try %0d)", offset - first));
      else
        missed++;
    end
    if (counted == 0 || missed == 0)
      fail($sformatf("clear never crossed the commit: %0d tries counted it, %0d did not", counted, missed));
  endtask

  // --------------------------------------------------------------------------
  // Run: R3, degenerate estimates on valid blocks
  // --------------------------------------------------------------------------

  task automatic run_r3_degenerate();
    int blocks [$] = '{130, 131};
    int slots [$] = '{32, 33};
    int bad_slots [$] = '{ZERO_SLOT, RANK_SLOT};
    int good_slots [$] = '{ILL_SLOT, WEAK_SLOT};
    int none [$];
    int frames_before;
    logic [31:0] last_commit;
    logic [31:0] value;

    pf_mode = PF_HIGH;
    if (!degenerate_table[ZERO_SLOT][0] || !degenerate_table[RANK_SLOT][0])
      $fatal(1, "case tables: the degenerate slots decompose");
    decompose(blocks, slots);
    wait_status(32'h7);

    // Degenerate updates under full receive load
    for (int n = 0; n < 2000; n++)
      queue_vector(blocks[n % 2], home_sample(slots[n % 2], n / 2));
    cycles(200);
    frames_before = frames_done;
    read_register(LAST_COMMIT_ADDRESS, last_commit);
    foreach (blocks[i]) begin
      send_estimate(blocks[i], bad_slots[i]);
      degenerate_expected++;
    end
    wait_decompositions(rounds_for(2) + 1);
    expect_register(COMMITTED_ADDRESS, committed_expected);
    read_register(LAST_COMMIT_ADDRESS, value);
    if (value <= last_commit)
      fail("LAST_COMMIT did not move with the degenerate commits");
    cycles(200);
    stop_vectors();
    wait_vectors_done();
    if (frames_done != frames_before)
      fail("feedback sent for a degenerate block");
    expect_counters();
    expect_bitmap(VALID_ADDRESS, none, "VALID");
    expect_bitmap(PENDING_ADDRESS, none, "PENDING");
    if (drops_seen == 0)
      fail("no vector saw the degenerate blocks dropped");

    // Both blocks recover with usable estimates
    decompose(blocks, good_slots);
    wait_status(32'h7);
    for (int n = 0; n < 40; n++)
      queue_vector(blocks[n % 2], home_sample(good_slots[n % 2], n / 2));
    wait_vectors_done();
    expect_counters();
    expect_bitmap(VALID_ADDRESS, blocks, "VALID");
    check_frames_final(blocks);
  endtask

  // --------------------------------------------------------------------------
  // Run: R4, transfers in the first cycle after idle
  // --------------------------------------------------------------------------

  task automatic run_r4_first_cycle();
    int blocks [$] = '{140, 141};
    int slots [$] = '{0, 1};
    int valid_blocks [$] = '{140, 141, 142, 143, 144};
    int late_blocks [$];
    longint presented;

    pf_mode = PF_HIGH;
    decompose(blocks, slots);
    wait_status(32'h7);

    // West alone
    cycles(400);
    present_vector(140, home_sample(0, 0));
    presented = edge_count;
    wait_vectors_done();
    if (last_accept_edge != presented + 1)
      $display("note: vector after idle accepted %0d edges after it was presented", last_accept_edge - presented);

    // North alone
    cycles(400);
    @(negedge clk);
    north_beat(142, 0, 2, 1'b1);
    for (int row = 1; row < 4; row++)
      north_beat(142, row, 2);
    north_idle();
    committed_expected++;

    // Both in the same cycle
    wait_decompositions(2);
    wait_status(32'h7);
    cycles(400);
    present_vector(141, home_sample(1, 1));
    queue_vector(142, home_sample(2, 0));
    north_beat(143, 0, 3, 1'b1);
    for (int row = 1; row < 4; row++)
      north_beat(143, row, 3);
    north_idle();
    committed_expected++;

    // Row rules: errors discard the partial matrix, a row 0 opens a new one
    north_beat(144, 1, 4);
    north_beat(144, 0, 4);
    north_beat(144, 1, 4);
    north_beat(145, 2, 5);
    north_beat(144, 2, 4);
    north_beat(144, 0, 4);
    north_beat(144, 1, 4);
    north_beat(144, 0, 5);
    north_beat(144, 1, 5);
    north_beat(144, 2, 5);
    north_beat(144, 3, 5);
    north_beat(146, 0, 6);
    north_beat(146, 1, 6);
    north_beat(146, 2, 6);
    north_beat(147, 3, 6);
    north_beat(146, 3, 6);
    north_idle();
    committed_expected++;
    if (intake_errors_expected != 6)
      $fatal(1, "row rule tracker counts %0d errors", intake_errors_expected);

    wait_decompositions(3);
    wait_status(32'h7);
    cycles(400);
    present_vector(144, home_sample(5, 0));
    queue_vector(146, home_sample(6, 0));
    queue_vector(143, home_sample(3, 0));
    wait_vectors_done();
    expect_counters();
    expect_bitmap(VALID_ADDRESS, valid_blocks, "VALID");
    check_frames_final(valid_blocks);

    // Clearing CONTROL[0] lets the held blocks finish and takes no new one
    for (int i = 0; i < 2 * rotators; i++) begin
      late_blocks.push_back(200 + i);
      send_estimate(200 + i, 10 + i);
    end
    write_register(CONTROL_ADDRESS, 32'h2);
    committed_expected += rotators;
    wait_decompositions(2);
    cycles(BLOCK_LIMIT);
    expect_register(COMMITTED_ADDRESS, committed_expected);
    expect_register(STATUS_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, 32'h3);
    committed_expected += rotators;
    wait_decompositions(2);
    wait_status(32'h7);
    check_frames_final(late_blocks);
  endtask

  // --------------------------------------------------------------------------
  // Run: R5, core reset in mid-frame on the feedback port
  // --------------------------------------------------------------------------

  task automatic run_r5_feedback_reset();
    int held_beats [2] = '{6, 1};
    int blocks [2] = '{150, 151};
    int first_slots [2] = '{5, 7};
    int second_slots [2] = '{6, 8};
    int none [$];
    int beats_before;

    for (int k = 0; k < 2; k++) begin
      pf_mode = PF_BUDGET;
      pf_budget = held_beats[k];
      decompose_one(blocks[k], first_slots[k]);
      cycles(100);
      if (frame_state != held_beats[k])
        fail($sformatf("frame of block %0d not held at beat %0d", blocks[k], held_beats[k]));
      expect_bitmap(PENDING_ADDRESS, none, "PENDING");

      @(negedge clk);
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      pf_mode = PF_HIGH;
      beats_before = beats_accepted;
      cycles(300);
      if (beats_accepted != beats_before)
        fail("feedback beats after the reset with nothing pending");

      // The block goes out whole once it is decomposed again
      decompose_one(blocks[k], second_slots[k]);
      wait_status(32'h7);
      if (sent_count[blocks[k]] != 1 || sent_index[blocks[k]] != 0)
        fail($sformatf("block %0d not sent whole after the reset", blocks[k]));
      expect_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: R7 and S2, full rate on alternating blocks
  // --------------------------------------------------------------------------

  task automatic run_r7_alternating();
    int blocks [$] = '{160, 161, 162, 164, 165};
    int slots [$] = '{STRONG_SLOT, 22, SATURATING_SLOT, WEAK_SLOT, BOTH_SIGNS_SLOT};
    int drops;

    pf_mode = PF_RANDOM;
    decompose(blocks, slots);
    wait_status(32'h7);

    // Two blocks alternate at full rate, with their own and each other's
    // vectors. Every tenth vector goes to a block that is not valid. The weak
    // block, whose W is largest, also gets the strong block's vectors and the
    // full-scale ones, so the lanes and the pre-slice values saturate.
    drops = 0;
    for (int n = 0; n < 600; n++) begin
      case (n % 10)
        9: begin
          queue_vector(163, n % SAMPLES);
          drops++;
        end
        4: queue_vector(162, home_sample(SATURATING_SLOT, n));
        7: queue_vector(164, n % 3 == 0 ? FULL_SCALE + n % 2 : home_sample(n % 3 == 1 ? STRONG_SLOT : WEAK_SLOT, n));
        default: queue_vector(blocks[n % 2], n % 4 < 2 ? home_sample(slots[n % 2], n / 4) : home_sample(slots[1 - n % 2], n));
      endcase
    end
    rate_window = 1'b1;
    wait_vectors_done();
    rate_window = 1'b0;
    if (drops_seen != drops)
      fail($sformatf("%0d vectors dropped, expected %0d", drops_seen, drops));
    if (last_rate_edge - first_rate_edge != longint'(VECTOR_GAP) * (rate_vectors - 1))
      fail($sformatf("%0d vectors took %0d cycles with rx_valid held high", rate_vectors, last_rate_edge - first_rate_edge));

    // Feedback terms saturated at +32767 and -32767
    for (int n = 0; n < 8; n++)
      queue_vector(165, home_sample(BOTH_SIGNS_SLOT, n));
    wait_vectors_done();

    vector_spacing(blocks, slots);
    expect_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run: vector spacing
  // --------------------------------------------------------------------------

  // Each round takes one vector at every spacing from VECTOR_GAP to
  // SPACING_MAX edges after the one before, in shuffled order, with rx_valid
  // low in between. Blocks and samples are drawn from the valid blocks given.
  task automatic vector_spacing(input int blocks [$], input int slots [$]);
    int spacings [$];
    int k;
    int sample;
    longint previous;
    int taken;

    // Lead vector, taken at once
    wait_vectors_done();
    previous = last_accept_edge;
    present_vector(blocks[0], home_sample(slots[0], 0));
    do
      @(negedge clk);
    while (last_accept_edge == previous);

    taken = 0;
    for (int round = 0; round < SPACING_ROUNDS; round++) begin
      spacings.delete();
      for (int spacing = VECTOR_GAP; spacing <= SPACING_MAX; spacing++)
        spacings.push_back(spacing);
      spacings.shuffle();
      foreach (spacings[i]) begin
        k = $urandom_range(blocks.size() - 1);
        if (slots[k] < SLOTS)
          sample = $urandom_range(SAMPLES - 1);
        else
          sample = home_sample(slots[k], $urandom_range(SPECIAL_SAMPLES - 1));

        // Offered for edge previous + spacing
        previous = last_accept_edge;
        do
          @(negedge clk);
        while (edge_count + 1 < previous + spacings[i]);
        rx_block = 8'(blocks[k]);
        west_sample = sample;
        rx_data = sample_table[sample];
        rx_valid = 1'b1;

        // Taken at that edge
        do
          @(negedge clk);
        while (last_accept_edge == previous && edge_count < previous + spacings[i] + VECTOR_GAP);
        if (last_accept_edge == previous + spacings[i])
          taken++;
        else
          fail($sformatf("vector offered for %0d edges after the one before was taken after %0d",
                         spacings[i], last_accept_edge - previous));
      end
    end
    wait_vectors_done();
    $display("vector spacing: %0d of %0d vectors taken at their spacing, %0d to %0d edges", taken,
             SPACING_ROUNDS * (SPACING_MAX - VECTOR_GAP + 1), VECTOR_GAP, SPACING_MAX);
  endtask

  task automatic run_vector_spacing();
    int blocks [$] = '{180, 181};
    int slots [$] = '{3, 17};

    pf_mode = PF_HIGH;
    decompose(blocks, slots);
    wait_status(32'h7);
    vector_spacing(blocks, slots);
    expect_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run: R11 and S1, feedback back-pressure
  // --------------------------------------------------------------------------

  task automatic run_r11_backpressure();
    int set_blocks [$] = '{175, 40, 220};
    int first_slots [$] = '{10, 11, 12};
    int second_slots [$] = '{13, 14, 15};
    int order [$];
    int first_header;
    int counts [3];
    int pending_blocks [$];
    int held;

    pf_mode = PF_HIGH;
    decompose_one(170, 9);
    wait_status(32'h7);

    // Every block of the set updated twice with pf_ready low. The port still
    // takes the first block it finds, so that one waits on the port with its
    // first precoder and is pending again once its second one is written.
    pf_mode = PF_LOW;
    decompose(set_blocks, first_slots);
    held = -1;
    if (pf_valid && pf_data[31:8] == 24'hC3_0000)
      held = pf_data[7:0];
    else
      fail("no header waiting on the port while pf_ready is low");
    foreach (set_blocks[i])
      if (set_blocks[i] != held)
        pending_blocks.push_back(set_blocks[i]);
    expect_bitmap(PENDING_ADDRESS, pending_blocks, "PENDING");
    expect_register(STATUS_ADDRESS, 32'h2);
    decompose(set_blocks, second_slots);
    expect_bitmap(PENDING_ADDRESS, set_blocks, "PENDING");
    foreach (set_blocks[i])
      counts[i] = sent_count[set_blocks[i]];

    first_header = header_block.size();
    pf_mode = PF_HIGH;
    wait_status(32'h2);
    rotate_order(set_blocks, held, order);
    order.push_front(held);
    if (header_block.size() - first_header != order.size())
      fail($sformatf("%0d frames after the release, expected %0d", header_block.size() - first_header, order.size()));
    for (int i = 0; i < order.size() && first_header + i < header_block.size(); i++)
      if (header_block[first_header + i] != order[i])
        fail($sformatf("frame %0d went to block %0d, round robin gives %0d", i, header_block[first_header + i], order[i]));
    foreach (set_blocks[i])
      if (sent_count[set_blocks[i]] != counts[i] + (set_blocks[i] == held ? 2 : 1))
        fail($sformatf("block %0d sent %0d times", set_blocks[i], sent_count[set_blocks[i]] - counts[i]));
    check_frames_final(set_blocks);

    // S1: a new precoder written while the old one is on the port
    pf_mode = PF_BUDGET;
    pf_budget = 4;
    decompose_one(175, 16);
    cycles(50);
    if (frame_state != 4)
      fail($sformatf("frame of block 175 not held at beat 4 (state %0d)", frame_state));
    decompose_one(175, 17);
    pending_blocks.delete();
    pending_blocks.push_back(175);
    expect_bitmap(PENDING_ADDRESS, pending_blocks, "PENDING");
    counts[0] = sent_count[175];
    pf_mode = PF_HIGH;
    wait_status(32'h2);
    if (sent_count[175] != counts[0] + 2)
      fail($sformatf("block 175 completed %0d frames after an update in flight, expected 2",
                     sent_count[175] - counts[0]));
    check_frame_final(175);
    expect_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run: R12, vectors during commits
  // --------------------------------------------------------------------------

  task automatic run_r12_mixed_set();
    int slots [2] = '{10, 12};
    int updates;
    int limit;
    longint stream_start;

    pf_mode = PF_HIGH;
    decompose_one(60, slots[0]);
    wait_status(32'h7);

    // Every update starts one cycle later against the vector stream. The
    // block's cycle count is fixed, so the commits sweep all eight phases of
    // the receive reads and one of them lands between the two writes.
    updates = VECTOR_GAP;
    for (int n = 0; n < updates * (BLOCK_LIMIT + 400) / VECTOR_GAP; n++)
      queue_vector(60, home_sample(slots[(n / 64) % 2], n));
    wait (last_accept_edge > 0);
    stream_start = last_accept_edge;
    for (int u = 1; u <= updates; u++) begin
      do
        @(negedge clk);
      while ((edge_count - stream_start) % VECTOR_GAP != u % VECTOR_GAP);
      decompose_one(60, slots[u % 2]);
      cycles(40);
    end
    stop_vectors();
    wait_vectors_done();
    wait_status(32'h7);

    limit = same_cycle_commit ? 0 : updates;
    $display("FIGURE mixed_vectors %0d", mixed_vectors);
    if (mixed_vectors > limit)
      fail($sformatf("%0d vectors saw a mixed set in %0d updates", mixed_vectors, updates));
    expect_counters();
    check_frame_final(60);

    channel_collisions();
    precoder_collisions();
  endtask

  // --------------------------------------------------------------------------
  // Store collisions
  // --------------------------------------------------------------------------

  task automatic clear_statistics();
    write_register(CLEAR_ADDRESS, 32'h1);
    committed_expected = 0;
    degenerate_expected = 0;
    intake_errors_expected = 0;
    drops_seen = 0;
  endtask

  // Estimate A wakes the idle engine, and estimate B follows after a gap that
  // moves its channel write across the engine's read request for A. The
  // intake write wins, so exactly one gap delays the read grant by one cycle,
  // which FIRST_READ shows against the edge that took row 3 of A.
  task automatic channel_collisions();
    longint delay [CHANNEL_GAPS];
    int blocks [$];
    longint row_edge;
    longint shortest;
    logic [31:0] first_read;
    int late;

    pf_mode = PF_HIGH;
    for (int gap = 0; gap < CHANNEL_GAPS; gap++) begin
      clear_statistics();
      for (int row = 0; row < 4; row++)
        north_beat(20 + 2 * gap, row, 2 + gap);
      row_edge = edge_count;
      if (gap > 0) begin
        north_idle();
        repeat (gap - 1) @(negedge clk);
      end
      send_estimate(21 + 2 * gap, 12 + gap);
      committed_expected = 2;
      wait_decompositions(3);
      read_register(FIRST_READ_ADDRESS, first_read);
      delay[gap] = longint'(first_read) - row_edge;
    end
    wait_status(32'h7);

    shortest = delay[0];
    foreach (delay[g])
      if (delay[g] < shortest)
        shortest = delay[g];
    late = 0;
    foreach (delay[g]) begin
      if (delay[g] == shortest + 1)
        late++;
      else if (delay[g] != shortest)
        fail($sformatf("engine read after gap %0d is %0d cycles later than the earliest",
                       g, delay[g] - shortest));
    end
    if (late != 1)
      fail($sformatf("%0d of %0d gaps delayed the engine read by one cycle, expected exactly one",
                     late, CHANNEL_GAPS));
    for (int gap = 0; gap < CHANNEL_GAPS; gap++) begin
      blocks.push_back(20 + 2 * gap);
      blocks.push_back(21 + 2 * gap);
    end
    check_frames_final(blocks);
    expect_counters();
  endtask

  // The feedback port is held after the header of one frame while block T is
  // pending with its first precoder. A second estimate of T is written, and
  // the rest of the held frame is released so that the port's read of T moves
  // across the commit of T's second precoder. A read that meets the write
  // waits one cycle and sends the new word once, an earlier read sends the
  // old word and then the new one.
  task automatic precoder_collisions();
    int twice;
    int once;
    int block;
    longint row_edge;
    longint release_edge;

    pf_mode = PF_BUDGET;
    pf_budget = 1;
    decompose_one(89, 3);
    cycles(50);
    if (frame_state != 1)
      fail($sformatf("frame of block 89 not held after its header (state %0d)", frame_state));

    for (int step = 0; step < PRECODER_STEPS; step++) begin
      block = 90 + step;
      decompose_one(block, 4 + step);
      for (int row = 0; row < 4; row++)
        north_beat(block, row, 14 + step);
      row_edge = edge_count;
      north_idle();
      committed_expected++;

      release_edge = row_edge + COMMIT_DELAY - READ_DELAY + step - PRECODER_STEPS / 2;
      while (edge_count < release_edge)
        @(posedge clk);
      pf_budget = 13 - frame_state + 1;
      wait_decompositions(2);
      cycles(100);
      if (frame_state != 1 || frame_block != block)
        fail($sformatf("frame of block %0d not held after its header (state %0d, block %0d)",
                       block, frame_state, frame_block));
    end
    pf_mode = PF_HIGH;
    wait_status(32'h2);

    twice = 0;
    once = 0;
    for (int step = 0; step < PRECODER_STEPS; step++) begin
      block = 90 + step;
      check_frame_final(block);
      if (sent_count[block] == 2)
        twice++;
      else if (sent_count[block] == 1)
        once++;
      else
        fail($sformatf("block %0d sent %0d times", block, sent_count[block]));
    end
    if (twice == 0 || once == 0)
      fail($sformatf("reads of the pending block did not cross the commit: %0d sent once, %0d twice", once, twice));
    expect_counters();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      clear_block(b);
      sent_count[b] = 0;
    end
    $readmemh("tests/cases/channel.hex", channel_table);
    $readmemh("tests/cases/precoder.hex", precoder_table);
    $readmemh("tests/cases/degenerate.hex", degenerate_table);
    $readmemh("tests/cases/samples.hex", sample_table);
    $readmemh("tests/cases/detect.hex", detect_table);
    $readmemh("tests/cases/mixed_pairs.hex", pair_table);
    $readmemh("tests/cases/mixed.hex", mixed_table);
    $readmemh("tests/cases/drop.hex", drop_table);
    $readmemh("tests/cases/special_channel.hex", channel_table, SLOTS);
    $readmemh("tests/cases/special_precoder.hex", precoder_table, SLOTS);
    $readmemh("tests/cases/special_samples.hex", sample_table, SAMPLES);
    $readmemh("tests/cases/special_detect.hex", special_table);
    for (int s = SLOTS; s < ALL_SLOTS; s++)
      degenerate_table[s] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    start_up();
    case (test_name)
      "workload":          run_workload();
      "idle":              run_idle();
      "reset_core":        run_reset_core();
      "reset_apb":         run_reset_apb();
      "apb_reset_sweep":   apb_reset_sweep();
      "r1_selection":      run_r1_selection();
      "r2_apb_reset":      run_r2_apb_reset();
      "r3_degenerate":     run_r3_degenerate();
      "r4_first_cycle":    run_r4_first_cycle();
      "r5_feedback_reset": run_r5_feedback_reset();
      "vector_spacing":    run_vector_spacing();
      "r7_alternating":    run_r7_alternating();
      "r11_backpressure":  run_r11_backpressure();
      "r12_mixed_set":     run_r12_mixed_set();
      default:             fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: run still going after 400 us");
    finish_run();
  end

  always @(posedge clk)
    if (errors >= MAX_ERRORS)
      finish_run();

endmodule
