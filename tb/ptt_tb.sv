// =============================================================================
// ptt_tb.sv : self-checking top-level testbench of ptt_top
// =============================================================================

`timescale 1ns/1ps

module ptt_tb;

  // ---------------------------------------------------------------------------
  // Codes shared with tests/gen_cases.py
  // ---------------------------------------------------------------------------

  localparam int C_NONE           = 0;
  localparam int C_CYCLE          = 1;
  localparam int C_TRK_EVENTS     = 2;
  localparam int C_CLU_EVENTS     = 3;
  localparam int C_RES_ENDS       = 4;
  localparam int C_AXI_OPS        = 5;
  localparam int C_TRK_WORDS      = 6;
  localparam int C_CORE_RELEASES  = 7;
  localparam int C_AXI_HANDSHAKES = 8;
  localparam int C_CORE_EDGE      = 9;
  localparam int C_AXI_EDGE       = 10;
  localparam int C_CTRL_OPS       = 11;
  localparam int C_BANK_READS     = 12;

  localparam int AGENT_AXI  = 1;
  localparam int AGENT_CTRL = 2;
  localparam int AGENT_END  = 15;

  localparam int OP_WAIT    = 0;
  localparam int OP_DELAY   = 1;
  localparam int OP_WRITE   = 2;
  localparam int OP_READ    = 3;
  localparam int OP_ASSERT  = 4;
  localparam int OP_RELEASE = 5;

  localparam int F_ALT      = 2;
  localparam int F_CHECK    = 3;
  localparam int F_STORE    = 4;
  localparam int F_RELATIVE = 5;
  localparam int F_ANY_RESP = 12;
  localparam int F_ALIGN    = 13;
  localparam int F_CORE     = 14;
  localparam int F_AXI      = 15;
  localparam int F_PROBED   = 16;
  localparam int F_UNPROBED = 17;

  localparam int TRK_DEPTH = 32768;
  localparam int CLU_DEPTH = 16384;
  localparam int CTL_DEPTH = 8192;
  localparam int EXP_DEPTH = 32768;

  localparam int INIT_CYCLES    = 32;
  localparam int WATCHDOG       = 5000;
  localparam int CYCLE_LIMIT    = 300000;
  localparam int DRAIN_CYCLES   = 200;
  localparam int FIGURE_SKIP    = 8;
  localparam int EVENT_CYCLES   = 56;
  localparam int ERROR_LIMIT    = 20;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          axi_aresetn;
  logic          test_mode;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;
  logic [3:0]    trk_valid;
  logic [255:0]  trk_data;
  logic [3:0]    trk_ready;
  logic [3:0]    clu_valid;
  logic [511:0]  clu_data;
  logic [7:0]    clu_sector;
  logic [3:0]    clu_last;
  logic [27:0]   clu_event;
  logic [3:0]    res_valid;
  logic [191:0]  res_data;
  logic          res_end;
  logic          aclk_phase;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic [2:0]    axi_arprot;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  ptt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_ready   (trk_ready),
    .clu_valid   (clu_valid),
    .clu_data    (clu_data),
    .clu_sector  (clu_sector),
    .clu_last    (clu_last),
    .clu_event   (clu_event),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_end     (res_end),
    .aclk_phase  (aclk_phase),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    high_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [191:0] trk_mem [TRK_DEPTH];
  logic [703:0] clu_mem [CLU_DEPTH];
  logic [159:0] ctl_mem [CTL_DEPTH];
  logic [63:0]  exp_mem [EXP_DEPTH];

  string test_name;
  bit    rated;
  bit    probed;
  int    lane_start [4];

  initial begin
    int index;
    int lane;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    rated = test_name inside {"workload", "node_group"};
    probed = $test$plusargs("probes");

    $readmemh({"tests/cases/", test_name, "_trk.hex"}, trk_mem);
    $readmemh({"tests/cases/", test_name, "_clu.hex"}, clu_mem);
    $readmemh({"tests/cases/", test_name, "_ctl.hex"}, ctl_mem);
    $readmemh({"tests/cases/", test_name, "_exp.hex"}, exp_mem);

    // every list must end in its own end record
    index = 0;
    for (lane = 0; lane < 4; lane++) begin
      lane_start[lane] = index;
      while (index < TRK_DEPTH && !trk_mem[index][105])
        index++;
      if (index >= TRK_DEPTH) begin
        $display("BENCH FAIL: track lane %0d of %s has no end record", lane, test_name);
        $finish;
      end
      index++;
    end
    index = 0;
    while (index < CLU_DEPTH && !clu_mem[index][601])
      index++;
    if (index >= CLU_DEPTH) begin
      $display("BENCH FAIL: cluster list of %s has no end record", test_name);
      $finish;
    end
    index = 0;
    while (index < CTL_DEPTH && ctl_mem[index][159:156] != 4'(AGENT_END))
      index++;
    if (index >= CTL_DEPTH) begin
      $display("BENCH FAIL: control list of %s has no end record", test_name);
      $finish;
    end
    index = 0;
    while (index < EXP_DEPTH && exp_mem[index][63:60] != 4'hF)
      index++;
    if (index >= EXP_DEPTH) begin
      $display("BENCH FAIL: expected list of %s has no end record", test_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int cycle;
  int errors;
  int last_progress;
  int drain;
  bit finished;

  // counters for wait conditions
  int trk_words;
  int trk_events;
  int clu_events;
  int res_ends;
  int axi_ops;
  int core_releases;
  int axi_handshakes;
  int ctrl_ops;
  int core_edge;
  int axi_edge;
  int core_low;
  int epoch;
  bit core_held;
  bit axi_held;

  // track lanes
  int trk_ptr     [4];
  int trk_done    [4];
  int trk_gap     [4];
  int trk_repeat  [4];
  bit trk_loaded  [4];
  bit trk_finished[4];

  // cluster lanes
  int clu_ptr;
  int clu_repeat;
  bit clu_playing;
  bit clu_finished;

  // AXI master
  typedef enum int {A_IDLE, A_DELAY, A_WRITE, A_BRESP, A_READ, A_RRESP, A_DONE} axi_state_t;
  axi_state_t axi_state;
  int          axi_ptr;
  int          axi_delay;
  bit          aw_done;
  bit          w_done;
  bit          hs_done;
  logic [31:0] saved [16];

  // control agent
  int ctrl_ptr;
  int ctrl_delay;
  bit ctrl_delaying;
  bit ctrl_finished;

  // checker
  int          exp_ptr;
  bit          exp_finished;
  logic [47:0] want_a [128];
  logic [47:0] want_b [128];
  bit          has_a  [128];
  bit          has_b  [128];
  bit          got    [128];
  int          count_a;
  int          count_b;
  int          got_count;
  bit          has_alt;
  bit          match_a;
  bit          match_b;
  int          end_cycle [EXP_DEPTH];
  int          deadline;
  bit          deadline_missed;
  int          last_word_cycle [EXP_DEPTH];
  int          events_before;

  // sampled outputs
  bit       axi_edge_now;
  logic [3:0] ready_s;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit met(int id, int value);
    case (id)
      C_NONE:           return 1'b1;
      C_CYCLE:          return cycle >= value;
      C_TRK_EVENTS:     return trk_events >= value;
      C_CLU_EVENTS:     return clu_events >= value;
      C_RES_ENDS:       return res_ends >= value;
      C_AXI_OPS:        return axi_ops >= value;
      C_TRK_WORDS:      return trk_words >= value;
      C_CORE_RELEASES:  return core_releases >= value;
      C_AXI_HANDSHAKES: return axi_handshakes >= value;
      C_CORE_EDGE:      return !core_held && core_edge + 1 >= value;
      C_AXI_EDGE:       return !axi_held && axi_edge + 1 >= value;
      C_CTRL_OPS:       return ctrl_ops >= value;
      C_BANK_READS:     return ptt_probes::bank_reads[0] >= value;
      default: begin
        fail($sformatf("unknown wait condition %0d", id));
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void load_event();
    logic [63:0] header;
    header = exp_mem[exp_ptr];
    exp_finished = header[63:60] == 4'hF;
    res_ends = int'(header[15:0]);
    for (int k = 0; k < 128; k++) begin
      has_a[k] = 1'b0;
      has_b[k] = 1'b0;
      got[k]   = 1'b0;
    end
    got_count = 0;
    match_a = 1'b1;
    match_b = 1'b1;
    if (exp_finished)
      return;
    count_a = int'(header[51:44]);
    count_b = int'(header[43:36]);
    has_alt = header[35];
    deadline = int'(header[31:16]);
    deadline_missed = 1'b0;
    for (int k = 1; k <= count_a; k++) begin
      want_a[exp_mem[exp_ptr + k][6:0]] = exp_mem[exp_ptr + k][47:0];
      has_a[exp_mem[exp_ptr + k][6:0]]  = 1'b1;
    end
    for (int k = 1; k <= count_b; k++) begin
      want_b[exp_mem[exp_ptr + count_a + k][6:0]] = exp_mem[exp_ptr + count_a + k][47:0];
      has_b[exp_mem[exp_ptr + count_a + k][6:0]]  = 1'b1;
    end
  endfunction

  function automatic void take_result(logic [47:0] word);
    int index;
    index = int'(word[6:0]);
    if (exp_finished) begin
      fail($sformatf("result %012h after the last event", word));
      return;
    end
    if (got[index])
      fail($sformatf("event %0d: second result for track %0d: %012h", res_ends, index, word));
    got[index] = 1'b1;
    got_count++;
    if (!(has_a[index] && want_a[index] == word)) begin
      match_a = 1'b0;
      if (!has_alt)
        fail($sformatf("event %0d: result %012h, expected %012h", res_ends, word,
                       has_a[index] ? want_a[index] : 48'h0));
    end
    if (!(has_b[index] && want_b[index] == word))
      match_b = 1'b0;
  endfunction

  function automatic void take_end();
    if (exp_finished) begin
      fail("res_end after the last event");
      return;
    end
    if (!(match_a && got_count == count_a) && !(has_alt && match_b && got_count == count_b)) begin
      if (has_alt)
        fail($sformatf("event %0d: %0d results match neither expected set (%0d or %0d results)",
                       res_ends, got_count, count_a, count_b));
      else
        fail($sformatf("event %0d: results differ from the model, %0d received, %0d expected",
                       res_ends, got_count, count_a));
      for (int k = 0; k < 128; k++)
        if (has_a[k] && !got[k] && errors <= ERROR_LIMIT)
          $display("  missing %012h", want_a[k]);
    end
    end_cycle[res_ends] = cycle;
    if (deadline != 0)
      $display("event %0d: res_end %0d cycles after its last track word, deadline %0d",
               res_ends, cycle - last_word_cycle[res_ends], deadline);
    exp_ptr += 1 + count_a + count_b;
    load_event();
  endfunction

  // jump of every datapath source to the first record of the new epoch
  function automatic void core_jump();
    int index;
    for (int lane = 0; lane < 4; lane++) begin
      index = trk_ptr[lane];
      while (!trk_mem[index][105] && !(trk_mem[index][104] && int'(trk_mem[index][103:96]) >= epoch))
        index++;
      trk_ptr[lane]    = index;
      trk_done[lane]   = int'(trk_mem[index][95:80]);
      trk_loaded[lane] = 1'b0;
      trk_repeat[lane] = 0;
    end
    while (!clu_mem[clu_ptr][601] && !(clu_mem[clu_ptr][600] && int'(clu_mem[clu_ptr][599:592]) >= epoch))
      clu_ptr++;
    clu_events  = int'(clu_mem[clu_ptr][591:576]);
    clu_playing = 1'b0;
    clu_repeat  = 0;
    while (exp_mem[exp_ptr][63:60] != 4'hF && int'(exp_mem[exp_ptr][59:52]) < epoch)
      exp_ptr += 1 + int'(exp_mem[exp_ptr][51:44]) + int'(exp_mem[exp_ptr][43:36]);
    load_event();
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  initial begin
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    trk_valid   = '0;
    trk_data    = '0;
    clu_valid   = '0;
    clu_data    = '0;
    clu_sector  = '0;
    clu_last    = '0;
    clu_event   = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    axi_rready  = 1'b1;

    cycle = 0;
    errors = 0;
    last_progress = 0;
    drain = 0;
    finished = 1'b0;
    trk_words = 0;
    trk_events = 0;
    clu_events = 0;
    res_ends = 0;
    axi_ops = 0;
    core_releases = 0;
    axi_handshakes = 0;
    ctrl_ops = 0;
    core_edge = -1;
    axi_edge = -1;
    core_low = 0;
    epoch = 0;
    core_held = 1'b0;
    axi_held = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      trk_done[lane] = 0;
      trk_gap[lane] = 0;
      trk_repeat[lane] = 0;
      trk_loaded[lane] = 1'b0;
      trk_finished[lane] = 1'b0;
    end
    clu_ptr = 0;
    clu_repeat = 0;
    clu_playing = 1'b0;
    clu_finished = 1'b0;
    axi_state = A_IDLE;
    axi_ptr = 0;
    axi_delay = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    hs_done = 1'b0;
    for (int k = 0; k < 16; k++)
      saved[k] = '0;
    ctrl_ptr = 0;
    ctrl_delay = 0;
    ctrl_delaying = 1'b0;
    ctrl_finished = 1'b0;
    exp_ptr = 0;
    #0;
    for (int lane = 0; lane < 4; lane++)
      trk_ptr[lane] = lane_start[lane];
    load_event();
  end

  // ---------------------------------------------------------------------------
  // Reset checks between clock edges
  // ---------------------------------------------------------------------------

  // A reset acts from the moment it falls, so the outputs are also looked at
  // half a cycle after every assertion.
  always @(negedge clk) begin
    if (cycle > 4) begin
      if (!rst_n && trk_ready != 4'h0)
        fail($sformatf("trk_ready %h during the core reset", trk_ready));
      if (!axi_aresetn && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail("AXI valid or ready high during the AXI reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Main loop
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    axi_edge_now = aclk_phase;
    ready_s = trk_ready;

    // -------------------------------------------------------------------------
    // Release edges
    // -------------------------------------------------------------------------

    if (!rst_n) begin
      core_edge = -1;
      core_low++;
      ptt_probes::clear_reads();
    end else begin
      core_edge++;
      core_low = 0;
    end
    if (axi_edge_now) begin
      if (!axi_aresetn)
        axi_edge = -1;
      else
        axi_edge++;
    end

    if (cycle > 4) begin
      if ((!rst_n || core_edge <= 5) && ready_s != 4'h0)
        fail($sformatf("trk_ready %h at edge %0d of the core reset release", ready_s, core_edge));
      if (rst_n && core_edge == 6 && ready_s != 4'hF)
        fail($sformatf("trk_ready %h at edge 6 of the core reset release", ready_s));
      if ((!rst_n || core_edge <= 4) && (res_valid != 4'h0 || res_end))
        fail("result output during the core reset");
      if (core_low >= 4 && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready high during the core reset");
    end
    if (axi_edge_now && axi_aresetn && rst_n && core_edge > 20) begin
      if (axi_edge <= 5 && (axi_awready || axi_wready || axi_arready))
        fail($sformatf("AXI ready at edge %0d of the AXI reset release", axi_edge));
      if (axi_edge == 6 && !(axi_awready && axi_wready && axi_arready))
        fail("AXI ready low at edge 6 of the AXI reset release");
    end

    // -------------------------------------------------------------------------
    // Random start under both resets
    // -------------------------------------------------------------------------

    if (cycle <= INIT_CYCLES) begin
      trk_valid   <= 4'(random_word());
      for (int k = 0; k < 8; k++)
        trk_data[32 * k +: 32] <= random_word();
      clu_valid   <= 4'(random_word());
      for (int k = 0; k < 16; k++)
        clu_data[32 * k +: 32] <= random_word();
      clu_sector  <= 8'(random_word());
      clu_last    <= 4'(random_word());
      clu_event   <= 28'(random_word());
      axi_awvalid <= random_word() % 2 == 1;
      axi_awaddr  <= 12'(random_word());
      axi_wvalid  <= random_word() % 2 == 1;
      axi_wdata   <= random_word();
      axi_wstrb   <= 4'(random_word());
      axi_arvalid <= random_word() % 2 == 1;
      axi_araddr  <= 12'(random_word());
      scan_in     <= 24'(random_word());
      if (cycle > 4 && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail("AXI valid or ready high under both resets");
    end else if (cycle == INIT_CYCLES + 1) begin
      trk_valid   <= '0;
      clu_valid   <= '0;
      clu_last    <= '0;
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_arvalid <= 1'b0;
      scan_in     <= '0;
      rst_n       <= 1'b1;
      axi_aresetn <= 1'b1;
    end else begin

      // -----------------------------------------------------------------------
      // Results
      // -----------------------------------------------------------------------

      if (rst_n) begin
        if (res_end && res_valid != 4'h0)
          fail("res_end together with res_valid");
        for (int lane = 0; lane < 4; lane++)
          if (res_valid[lane]) begin
            take_result(res_data[48 * lane +: 48]);
            last_progress = cycle;
          end
        if (res_end) begin
          take_end();
          last_progress = cycle;
        end
      end

      // -----------------------------------------------------------------------
      // Track words taken
      // -----------------------------------------------------------------------

      for (int lane = 0; lane < 4; lane++)
        if (trk_valid[lane] && ready_s[lane]) begin
          trk_words++;
          last_progress = cycle;
          if (trk_mem[trk_ptr[lane]][55] || trk_mem[trk_ptr[lane]][56])
            trk_done[lane] = int'(trk_mem[trk_ptr[lane]][95:80]) + 1;

          // a repeated word stays loaded until its count is used up
          if (trk_mem[trk_ptr[lane]][106] && trk_repeat[lane] + 1 < int'(trk_mem[trk_ptr[lane]][79:64])) begin
            trk_repeat[lane]++;
          end else begin
            trk_repeat[lane] = 0;
            trk_ptr[lane]++;
            trk_loaded[lane] = 1'b0;
          end
        end

      // -----------------------------------------------------------------------
      // AXI master, in phase with axi_clk
      // -----------------------------------------------------------------------

      if (axi_edge_now && axi_aresetn) begin
        logic [159:0] op;
        logic [31:0]  expect_a;
        int           flags;

        if (axi_bvalid && axi_state != A_BRESP)
          fail("axi_bvalid with no write outstanding");
        if (axi_rvalid && axi_state != A_RRESP)
          fail("axi_rvalid with no read outstanding");

        case (axi_state)
          A_DELAY: begin
            axi_delay--;
            if (axi_delay <= 0) begin
              axi_state = A_IDLE;
              axi_ops++;
              axi_ptr++;
            end
          end
          A_WRITE: begin
            if (axi_awvalid && axi_awready) begin
              aw_done = 1'b1;
              axi_awvalid <= 1'b0;
              if (!hs_done)
                axi_handshakes++;
              hs_done = 1'b1;
            end
            if (axi_wvalid && axi_wready) begin
              w_done = 1'b1;
              axi_wvalid <= 1'b0;
            end
            if (aw_done && w_done)
              axi_state = A_BRESP;
          end
          A_BRESP: begin
            if (axi_bvalid) begin
              op = ctl_mem[axi_ptr];
              flags = int'(op[31:0]);
              if (!flags[F_ANY_RESP] && axi_bresp != op[1:0])
                fail($sformatf("write %03h: bresp %0d, expected %0d", op[111:100], axi_bresp, op[1:0]));
              axi_state = A_IDLE;
              axi_ops++;
              axi_ptr++;
              last_progress = cycle;
            end
          end
          A_READ: begin
            if (axi_arvalid && axi_arready) begin
              axi_arvalid <= 1'b0;
              axi_handshakes++;
              hs_done = 1'b1;
              axi_state = A_RRESP;
            end
          end
          A_RRESP: begin
            if (axi_rvalid) begin
              op = ctl_mem[axi_ptr];
              flags = int'(op[31:0]);
              expect_a = flags[F_RELATIVE] ? saved[flags[11:8]] + op[95:64] : op[95:64];
              if (!flags[F_ANY_RESP] && axi_rresp != op[1:0])
                fail($sformatf("read %03h: rresp %0d, expected %0d", op[111:100], axi_rresp, op[1:0]));
              else if (flags[F_CHECK] && axi_rdata != expect_a && !(flags[F_ALT] && axi_rdata == op[63:32]))
                fail($sformatf("read %03h: %08h, expected %08h%s", op[111:100], axi_rdata, expect_a,
                               flags[F_ALT] ? $sformatf(" or %08h", op[63:32]) : ""));
              if (flags[F_STORE])
                saved[flags[11:8]] = axi_rdata;
              axi_state = A_IDLE;
              axi_ops++;
              axi_ptr++;
              last_progress = cycle;
            end
          end
          default: ;
        endcase

        // next operation, passing any waits already met
        while (axi_state == A_IDLE) begin
          while (ctl_mem[axi_ptr][159:156] != 4'(AGENT_AXI) && ctl_mem[axi_ptr][159:156] != 4'(AGENT_END))
            axi_ptr++;
          op = ctl_mem[axi_ptr];
          if (op[159:156] == 4'(AGENT_END)) begin
            axi_state = A_DONE;
            break;
          end

          // operations for one bench only, with or without the design probes
          flags = int'(op[31:0]);
          if (flags[F_PROBED] != flags[F_UNPROBED] && flags[F_PROBED] != probed) begin
            axi_ops++;
            axi_ptr++;
            continue;
          end
          case (int'(op[155:152]))
            OP_WAIT: begin
              if (!met(int'(op[151:144]), int'(op[143:112])))
                break;
              axi_ops++;
              axi_ptr++;
            end
            OP_DELAY: begin
              axi_delay = int'(op[143:112]);
              axi_state = A_DELAY;
            end
            OP_WRITE: begin
              axi_awvalid <= 1'b1;
              axi_awaddr  <= op[111:100];
              axi_wvalid  <= 1'b1;
              axi_wdata   <= op[95:64];
              axi_wstrb   <= op[99:96];
              aw_done = 1'b0;
              w_done  = 1'b0;
              hs_done = 1'b0;
              axi_state = A_WRITE;
            end
            OP_READ: begin
              axi_arvalid <= 1'b1;
              axi_araddr  <= op[111:100];
              hs_done = 1'b0;
              axi_state = A_READ;
            end
            default: begin
              fail($sformatf("unknown AXI operation %0d", op[155:152]));
              axi_ptr++;
            end
          endcase
        end
      end

      // -----------------------------------------------------------------------
      // Resets and waits
      // -----------------------------------------------------------------------

      while (!ctrl_finished) begin
        logic [159:0] op;
        int           flags;
        while (ctl_mem[ctrl_ptr][159:156] != 4'(AGENT_CTRL) && ctl_mem[ctrl_ptr][159:156] != 4'(AGENT_END))
          ctrl_ptr++;
        op = ctl_mem[ctrl_ptr];
        flags = int'(op[31:0]);
        if (op[159:156] == 4'(AGENT_END)) begin
          ctrl_finished = 1'b1;
          break;
        end
        if (int'(op[155:152]) == OP_WAIT) begin
          if (!met(int'(op[151:144]), int'(op[143:112])))
            break;
          ctrl_ops++;
          ctrl_ptr++;
        end else if (int'(op[155:152]) == OP_DELAY) begin
          if (!ctrl_delaying) begin
            ctrl_delay = int'(op[143:112]);
            ctrl_delaying = 1'b1;
          end
          if (ctrl_delay > 0) begin
            ctrl_delay--;
            if (ctrl_delay == 0) begin
              ctrl_delaying = 1'b0;
              ctrl_ops++;
              ctrl_ptr++;
            end
            break;
          end
          ctrl_delaying = 1'b0;
          ctrl_ops++;
          ctrl_ptr++;
        end else begin
          if (flags[F_ALIGN] && !axi_edge_now)
            break;
          if (int'(op[155:152]) == OP_ASSERT) begin
            if (flags[F_AXI]) begin
              axi_held = 1'b1;
              axi_aresetn <= 1'b0;
              axi_awvalid <= 1'b0;
              axi_wvalid  <= 1'b0;
              axi_arvalid <= 1'b0;
              if (axi_state inside {A_WRITE, A_BRESP, A_READ, A_RRESP}) begin
                if (!hs_done)
                  axi_handshakes++;
                axi_state = A_IDLE;
                axi_ops++;
                axi_ptr++;
              end
            end
            if (flags[F_CORE]) begin
              core_held = 1'b1;
              rst_n <= 1'b0;
              epoch++;
              core_jump();
            end
          end else begin
            if (flags[F_AXI]) begin
              axi_held = 1'b0;
              axi_aresetn <= 1'b1;
            end
            if (flags[F_CORE]) begin
              core_held = 1'b0;
              rst_n <= 1'b1;
              core_releases++;
            end
          end
          ctrl_ops++;
          ctrl_ptr++;
          last_progress = cycle;
          break;
        end
      end

      // -----------------------------------------------------------------------
      // Track lanes
      // -----------------------------------------------------------------------

      for (int lane = 0; lane < 4; lane++) begin
        logic [191:0] record;
        record = trk_mem[trk_ptr[lane]];
        trk_finished[lane] = record[105];
        if (record[105]) begin
          trk_done[lane] = int'(record[95:80]);
          trk_valid[lane] <= 1'b0;
        end else begin
          if (!trk_loaded[lane] && (!record[104] || (int'(record[103:96]) <= epoch
                                                    && met(int'(record[119:112]), int'(record[151:120]))
                                                    && met(int'(record[159:152]), int'(record[191:160]))))) begin
            trk_loaded[lane] = 1'b1;
            trk_gap[lane] = record[106] ? 0 : int'(record[79:64]);
          end
          if (trk_loaded[lane] && trk_gap[lane] == 0) begin
            trk_valid[lane] <= 1'b1;
            trk_data[64 * lane +: 64] <= record[63:0];
          end else begin
            if (trk_loaded[lane])
              trk_gap[lane]--;
            trk_valid[lane] <= 1'b0;
          end
        end
      end
      events_before = trk_events;
      trk_events = trk_done[0];
      for (int lane = 1; lane < 4; lane++)
        if (trk_done[lane] < trk_events)
          trk_events = trk_done[lane];
      for (int k = events_before; k < trk_events && k < EXP_DEPTH; k++)
        last_word_cycle[k] = cycle;

      // -----------------------------------------------------------------------
      // Cluster lanes
      // -----------------------------------------------------------------------

      begin
        logic [703:0] record;
        record = clu_mem[clu_ptr];
        clu_finished = record[601];
        if (!clu_playing && !record[601] && record[600] && int'(record[599:592]) <= epoch
            && met(int'(record[615:608]), int'(record[647:616]))
            && met(int'(record[655:648]), int'(record[687:656])))
          clu_playing = 1'b1;
        if (clu_playing) begin
          for (int lane = 0; lane < 4; lane++) begin
            clu_data[128 * lane +: 128]  <= record[144 * lane +: 128];
            clu_event[7 * lane +: 7]     <= record[144 * lane + 128 +: 7];
            clu_sector[2 * lane +: 2]    <= record[144 * lane + 135 +: 2];
            clu_last[lane]               <= record[144 * lane + 137];
            clu_valid[lane]              <= record[144 * lane + 138];
          end
          if (clu_repeat + 1 < int'(record[703:688])) begin
            clu_repeat++;
          end else begin
            clu_repeat = 0;
            if (record[602]) begin
              clu_playing = 1'b0;
              clu_events = int'(record[591:576]) + 1;
            end
            clu_ptr++;
          end
          last_progress = cycle;
        end else begin
          clu_valid <= '0;
          clu_last  <= '0;
        end
      end

      // -----------------------------------------------------------------------
      // Result deadline
      // -----------------------------------------------------------------------

      if (deadline != 0 && !deadline_missed && !exp_finished && trk_events > res_ends
          && cycle - last_word_cycle[res_ends] > deadline) begin
        fail($sformatf("event %0d: no res_end within %0d cycles of its last track word", res_ends, deadline));
        deadline_missed = 1'b1;
      end

      // -----------------------------------------------------------------------
      // End of run and watchdog
      // -----------------------------------------------------------------------

      if (exp_finished && clu_finished && ctrl_finished && axi_state == A_DONE
          && trk_finished[0] && trk_finished[1] && trk_finished[2] && trk_finished[3]) begin
        drain++;
        if (drain >= DRAIN_CYCLES)
          finish_run();
      end
      if (cycle - last_progress > WATCHDOG || cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: no progress, %0d track words, event %0d of the results, AXI op %0d, control op %0d, cluster record %0d",
                       trk_words, res_ends, axi_ops, ctrl_ops, clu_ptr));
        $display("  track events sent %0d %0d %0d %0d, cluster events sent %0d, trk_ready %h, trk_valid %h",
                 trk_done[0], trk_done[1], trk_done[2], trk_done[3], clu_events, trk_ready, trk_valid);
        finish_run();
      end
      if (errors + ptt_probes::errors > ERROR_LIMIT)
        finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // Several end conditions can meet in one cycle, and $finish returns.
  function automatic void finish_run();
    int first;
    int last;
    int rate;
    if (finished)
      return;
    finished = 1'b1;
    if (rated) begin
      first = FIGURE_SKIP;
      last = res_ends - 1;
      if (last > first) begin
        rate = (end_cycle[last] - end_cycle[first] + (last - first) - 1) / (last - first);
        $display("FIGURE cycles_per_event %0d", rate);
        if (rate > EVENT_CYCLES)
          fail($sformatf("%0d cycles an event, limit %0d", rate, EVENT_CYCLES));
      end else begin
        fail("too few events to measure the rate");
      end
    end

    // Every netlist keeps the SRAM macros, so their probes must be attached.
    // The tile probes are missing where the tiles are flattened.
    if (probed) begin
      if (ptt_probes::count(ptt_probes::sram_seen) != 16)
        fail($sformatf("probes attached at %0d SRAM macros, 16 expected", ptt_probes::count(ptt_probes::sram_seen)));
      $display("latency: %0d bank reads at %0d tile comparators, at most %0d cycles (limit %0d); %0d result beats at %0d tiles without contention, at most %0d cycles (limit %0d)",
               ptt_probes::reads_checked, ptt_probes::count(ptt_probes::compare_seen), ptt_probes::read_latency_max,
               ptt_probes::READ_LIMIT, ptt_probes::beats_checked, ptt_probes::count(ptt_probes::port_seen),
               ptt_probes::beat_latency_max, ptt_probes::RESULT_LIMIT);
      if (!ptt_probes::reset_seen)
        fail("reset probe not attached at ptt_top");
      else if (ptt_probes::quiet_checked == 0)
        fail("no SRAM cycle judged under the core reset");
      $display("reset: %0d SRAM cycles under the core reset held to chip enable and write enable low",
               ptt_probes::quiet_checked);
      if (ptt_probes::table_lanes_seen)
        $display("table: %0d lane reads held against the image of the AXI writes, entries read on lanes 0 to 3: %0d, %0d, %0d and %0d of 64",
                 ptt_probes::table_lane_reads, ptt_probes::table_entries_read(0), ptt_probes::table_entries_read(1),
                 ptt_probes::table_entries_read(2), ptt_probes::table_entries_read(3));
      else
        $display("table: lane probe not attached, the table's read ports are not in this design");
      errors += ptt_probes::errors;
    end
    $display("%s: %0d cycles, %0d events checked, %0d track words, %0d AXI operations",
             test_name, cycle, res_ends, trk_words, axi_ops);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
