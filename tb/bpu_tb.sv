// Self-checking testbench of bpu, replaying the runs in tests/cases or in the
// folder that +cases names
module bpu_tb;

  localparam int CSR_PERIOD_PS = 4000;
  localparam int CSR_FIRST_RISE_PS = 2250;
  localparam int WINDOW = 15;
  localparam int RESET_QUIET = 4;
  localparam int LATENCY_FIFO = 64;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        csr_clk;
  logic        csr_rst_n;
  logic        req_valid;
  logic [47:0] req_addr;
  logic [15:0] req_mask;
  logic        req_ready;
  logic        pred_valid;
  logic [15:0] pred_taken;
  logic [15:0] pred_low;
  logic [95:0] pred_meta;
  logic        redir_valid;
  logic [3:0]  redir_tag;
  logic [3:0]  redir_pos;
  logic        redir_taken;
  logic        ret_valid;
  logic [95:0] ret_meta;
  logic [15:0] ret_outcome;
  logic        ret_ready;
  logic        csr_req;
  logic        csr_write;
  logic [3:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bpu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_mask    (req_mask),
    .req_ready   (req_ready),
    .pred_valid  (pred_valid),
    .pred_taken  (pred_taken),
    .pred_low    (pred_low),
    .pred_meta   (pred_meta),
    .redir_valid (redir_valid),
    .redir_tag   (redir_tag),
    .redir_pos   (redir_pos),
    .redir_taken (redir_taken),
    .ret_valid   (ret_valid),
    .ret_meta    (ret_meta),
    .ret_outcome (ret_outcome),
    .ret_ready   (ret_ready),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run selection and clocks
  string test_name;
  string cases_dir;
  real   period_ns;
  int    core_period_ps;
  int    core_total;
  int    csr_total;
  int    core_file;
  int    csr_file;
  bit    core_done;
  bit    csr_done;
  bit    failed;

  // Every block that needs the settings reads them itself, to avoid a race at time 0
  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases/";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0666;
    core_period_ps = 2 * $rtoi(period_ns * 500.0 + 0.5);
  endfunction

  initial begin
    failed = 0;
    read_settings();
    core_clk = 1'b0;
    forever begin
      #(core_period_ps / 2000.0) core_clk = 1'b1;
      #(core_period_ps / 2000.0) core_clk = 1'b0;
    end
  end

  initial begin
    csr_clk = 1'b0;
    #(CSR_FIRST_RISE_PS / 1000.0) csr_clk = 1'b1;
    forever #(CSR_PERIOD_PS / 2000.0) csr_clk = ~csr_clk;
  end

  // Failure report
  task automatic fail(input string domain, input int cycle, input string what,
                      input logic [95:0] expected, input logic [95:0] got);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL run %s %s cycle %0d: %s expected %0h got %0h",
               test_name, domain, cycle, what, expected, got);
      $finish;
    end
  endtask

  task automatic fail_rule(input string domain, input int cycle, input string what);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL run %s %s cycle %0d: %s", test_name, domain, cycle, what);
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    #1;
    wait (core_total > 0);
    #((core_total + 200) * core_period_ps / 1000.0);
    fail_rule("core", core_total, "watchdog expired before the run ended");
  end

  // Core domain replay
  int          core_cycle;
  int          core_left;
  logic        next_rst_n;
  logic        next_req_valid;
  logic [47:0] next_req_addr;
  logic [15:0] next_req_mask;
  logic        next_redir_valid;
  logic [3:0]  next_redir_tag;
  logic [3:0]  next_redir_pos;
  logic        next_redir_taken;
  logic        next_ret_valid;
  logic [95:0] next_ret_meta;
  logic [15:0] next_ret_outcome;
  logic [3:0]  phase;
  logic        check;
  logic        exp_req_ready;
  logic        exp_pred_valid;
  logic [15:0] exp_pred_taken;
  logic [15:0] exp_pred_low;
  logic [95:0] exp_pred_meta;
  logic        exp_ret_ready;
  logic [2:0]  rst_history;

  // Tag window of the redirect rule
  logic [3:0]  window_tag [WINDOW];
  int          window_count;
  int          reset_quiet;
  bit          redirect_last;

  // Figures
  int          latency_fifo [LATENCY_FIFO];
  int          latency_head;
  int          latency_tail;
  int          latency_max;
  int          steady_first;
  int          steady_last;
  int          steady_blocks;
  int          training_start;
  int          training_end;
  int          training_lows;
  int          training_blocks;
  int          training_blocks_end;
  bit          handshake;

  function automatic bit in_window(input logic [3:0] tag);
    for (int i = 0; i < window_count; i++)
      if (window_tag[i] == tag)
        return 1;
    return 0;
  endfunction

  task automatic window_push(input logic [3:0] tag);
    if (window_count == WINDOW) begin
      for (int i = 0; i < WINDOW - 1; i++)
        window_tag[i] = window_tag[i + 1];
      window_tag[WINDOW - 1] = tag;
    end else begin
      window_tag[window_count] = tag;
      window_count++;
    end
  endtask

  initial begin
    string header;
    int count;

    read_settings();
    core_done = 0;
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_mask = '0;
    redir_valid = 1'b0;
    redir_tag = '0;
    redir_pos = '0;
    redir_taken = 1'b0;
    ret_valid = 1'b0;
    ret_meta = '0;
    ret_outcome = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    core_left = 0;
    core_total = 0;
    csr_total = 0;
    rst_history = '0;
    window_count = 0;
    reset_quiet = RESET_QUIET;
    redirect_last = 0;
    latency_head = 0;
    latency_tail = 0;
    latency_max = 0;
    steady_first = -1;
    steady_last = -1;
    steady_blocks = 0;
    training_start = -1;
    training_end = -1;
    training_lows = 0;
    training_blocks = 0;
    training_blocks_end = 0;
    for (int i = 0; i < WINDOW; i++)
      window_tag[i] = '0;
    for (int i = 0; i < LATENCY_FIFO; i++)
      latency_fifo[i] = 0;

    core_file = $fopen({cases_dir, test_name, ".core"}, "r");
    if (core_file == 0) begin
      $display("BENCH FAIL run %s: no file %s%s.core", test_name, cases_dir, test_name);
      $finish;
    end
    void'($fgets(header, core_file));
    if ($fscanf(core_file, "%h %h\n", core_total, csr_total) != 2) begin
      $display("BENCH FAIL run %s: unreadable header", test_name);
      $finish;
    end

    forever begin
      @(negedge core_clk);
      core_cycle++;
      if (core_left == 0) begin
        count = $fscanf(core_file,
          "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
          core_left, next_rst_n, next_req_valid, next_req_addr, next_req_mask,
          next_redir_valid, next_redir_tag, next_redir_pos, next_redir_taken,
          next_ret_valid, next_ret_meta, next_ret_outcome, phase, check,
          exp_req_ready, exp_pred_valid, exp_pred_taken, exp_pred_low, exp_pred_meta,
          exp_ret_ready);
        if (count != 20)
          break;
      end
      core_left--;

      // Outputs of this cycle
      if (check) begin
        if (req_ready !== exp_req_ready)
          fail("core", core_cycle, "req_ready", 96'(exp_req_ready), 96'(req_ready));
        if (pred_valid !== exp_pred_valid)
          fail("core", core_cycle, "pred_valid", 96'(exp_pred_valid), 96'(pred_valid));
        if (pred_taken !== exp_pred_taken)
          fail("core", core_cycle, "pred_taken", 96'(exp_pred_taken), 96'(pred_taken));
        if (pred_low !== exp_pred_low)
          fail("core", core_cycle, "pred_low", 96'(exp_pred_low), 96'(pred_low));
        if (pred_meta !== exp_pred_meta)
          fail("core", core_cycle, "pred_meta", 96'(exp_pred_meta), 96'(pred_meta));
        if (ret_ready !== exp_ret_ready)
          fail("core", core_cycle, "ret_ready", 96'(exp_ret_ready), 96'(ret_ready));

        // Ready is low from the edge on which the domain reset asserts
        if (!rst_history[2] && (req_ready !== 1'b0 || ret_ready !== 1'b0))
          fail_rule("core", core_cycle, "a ready is high while the core domain is in reset");
      end

      // Fifteen-tag window, from what the port delivered
      if (pred_valid === 1'b1 && !redirect_last)
        window_push(pred_meta[83:80]);

      // Figures, with the inputs that this cycle applies
      handshake = next_req_valid && req_ready === 1'b1;
      if (phase == 1 && handshake) begin
        if (steady_first < 0)
          steady_first = core_cycle;
        steady_last = core_cycle;
        steady_blocks++;
        latency_fifo[latency_tail % LATENCY_FIFO] = core_cycle;
        latency_tail++;
      end
      if (pred_valid === 1'b1 && latency_head < latency_tail) begin
        if (core_cycle - latency_fifo[latency_head % LATENCY_FIFO] > latency_max)
          latency_max = core_cycle - latency_fifo[latency_head % LATENCY_FIFO];
        latency_head++;
      end
      if (phase == 2) begin
        if (req_ready === 1'b0) begin
          if (training_start < 0)
            training_start = core_cycle;
          else
            training_lows++;
          if (training_lows % 2 == 0 && training_lows > 0) begin
            training_end = core_cycle;
            training_blocks_end = training_blocks;
          end
        end
        if (training_start >= 0 && handshake)
          training_blocks++;
      end

      // Inputs of this cycle
      core_rst_n = next_rst_n;
      req_valid = next_req_valid;
      req_addr = next_req_addr;
      req_mask = next_req_mask;
      redir_valid = next_redir_valid;
      redir_tag = next_redir_tag;
      redir_pos = next_redir_pos;
      redir_taken = next_redir_taken;
      ret_valid = next_ret_valid;
      ret_meta = next_ret_meta;
      ret_outcome = next_ret_outcome;
      rst_history = {rst_history[1:0], next_rst_n};

      // The window empties while core_rst_n is low and for three cycles after,
      // until the domain reset has acted
      if (!next_rst_n)
        reset_quiet = RESET_QUIET;
      else if (reset_quiet > 0)
        reset_quiet--;
      if (reset_quiet > 0)
        window_count = 0;

      // A redirect must name one of the fifteen most recent tags
      if (next_redir_valid && core_cycle >= 6 && !in_window(next_redir_tag))
        fail_rule("core", core_cycle, $sformatf(
          "redirect to tag %0d, which is not one of the %0d most recent tags delivered",
          next_redir_tag, window_count));
      redirect_last = next_redir_valid;
    end
    core_done = 1;
  end

  // Register domain replay
  int          csr_cycle;
  int          csr_left;
  logic        next_csr_rst_n;
  logic        next_csr_req;
  logic        next_csr_write;
  logic [3:0]  next_csr_addr;
  logic [31:0] next_csr_wdata;
  logic        csr_check;
  logic        exp_csr_ack;
  logic [31:0] exp_csr_rdata;
  logic [2:0]  csr_rst_history;
  logic        csr_ack_last;

  initial begin
    int count;
    string header;

    read_settings();
    csr_done = 0;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_cycle = 0;
    csr_left = 0;
    csr_rst_history = '0;
    csr_ack_last = 1'b0;

    csr_file = $fopen({cases_dir, test_name, ".csr"}, "r");
    if (csr_file == 0) begin
      $display("BENCH FAIL run %s: no file %s%s.csr", test_name, cases_dir, test_name);
      $finish;
    end
    void'($fgets(header, csr_file));

    forever begin
      @(negedge csr_clk);
      csr_cycle++;
      if (csr_left == 0) begin
        count = $fscanf(csr_file, "%h %h %h %h %h %h %h %h %h\n",
          csr_left, next_csr_rst_n, next_csr_req, next_csr_write, next_csr_addr,
          next_csr_wdata, csr_check, exp_csr_ack, exp_csr_rdata);
        if (count != 9)
          break;
      end
      csr_left--;

      if (csr_check) begin
        if (csr_ack !== exp_csr_ack)
          fail("csr", csr_cycle, "csr_ack", 96'(exp_csr_ack), 96'(csr_ack));
        if (csr_rdata !== exp_csr_rdata)
          fail("csr", csr_cycle, "csr_rdata", 96'(exp_csr_rdata), 96'(csr_rdata));
        if (!csr_rst_history[2] && csr_ack !== 1'b0)
          fail_rule("csr", csr_cycle, "csr_ack is high while the register domain is in reset");

        // A seed that changes under a core reset exit loads old or new, never a mix
        if (test_name == "seed_reset" && csr_ack && !csr_ack_last && !csr_write
            && csr_addr == 4'd13 && csr_rdata != 32'h7f && csr_rdata != 32'h80)
          fail("csr", csr_cycle, "THRESHOLD after the seed change", 96'h7f, 96'(csr_rdata));
      end
      csr_ack_last = csr_ack;

      csr_rst_n = next_csr_rst_n;
      csr_req = next_csr_req;
      csr_write = next_csr_write;
      csr_addr = next_csr_addr;
      csr_wdata = next_csr_wdata;
      csr_rst_history = {csr_rst_history[1:0], next_csr_rst_n};
    end
    csr_done = 1;
  end

  // End of run
  initial begin
    #1;
    wait (core_done && csr_done);
    if (core_cycle < core_total || csr_cycle < csr_total)
      fail_rule("core", core_cycle, "the run files end early");
    if (steady_blocks > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE blocks_per_kcycle %0d",
               steady_blocks * 1000 / (steady_last - steady_first + 1));
    end
    if (training_end > training_start && training_start >= 0)
      $display("FIGURE blocks_per_kcycle_training %0d",
               training_blocks_end * 1000 / (training_end - training_start));
    $display("FIGURE cycles %0d", core_total);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
