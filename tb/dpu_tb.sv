// ============================================================================
// dpu_tb.sv  Self-checking top-level testbench of dpu
// ============================================================================
//
// Runs
//   +test=special
//   +test=cancel
//   +test=random +seed=1
//   +test=random +seed=2
//   +test=hazards
//   +test=restore
//   +test=interleave
//   +test=reset_clk
//   +test=reset_cfg
//   +test=regs
//   +test=workload
//
// +period_ns=<ns> sets the clk period and comes last.

`timescale 1ns / 1ps

module dpu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES = 4;

  localparam real CFG_HALF_NS  = 2.5;
  localparam real CFG_GUARD_NS = 0.25;
  localparam real CFG_PHASE_NS = 1.37;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_CANCEL  = 8'h01;
  localparam bit [7:0] ADDR_STATUS  = 8'h02;
  localparam bit [7:0] ADDR_RESULTS = 8'h03;
  localparam bit [7:0] ADDR_SCRATCH = 8'h04;

  localparam bit [31:0] ID_VALUE     = 32'h4450_5531;
  localparam bit [31:0] CANCEL_RESET = 32'd40;

  localparam bit [31:0] MARK_A = 32'hc3a5_5a3c;
  localparam bit [31:0] MARK_B = 32'h0f1e_2d3c;
  localparam bit [31:0] MARK_C = 32'hb4a5_9687;

  localparam int     ERROR_LIMIT      = 5;
  localparam int     STALL_LIMIT      = 8000;
  localparam longint CYCLE_LIMIT      = 300000;
  localparam int     CFG_TIMEOUT      = 200;
  localparam int     QUIET_CYCLES     = 300;
  localparam int     IDLE_POLLS       = 100;
  localparam int     LAST_RESULT_WAIT = 3000;

  localparam int RNG_LD   = 0;
  localparam int RNG_OP   = 1;
  localparam int RNG_RES  = 2;
  localparam int RNG_MISC = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         ld_valid  = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data   = '0;
  logic         op_valid  = 1'b0;
  logic         op_ready;
  logic [63:0]  op_data   = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [47:0]  res_data;
  logic         cfg_clk   = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req   = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  dpu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  string       run_label    = "";
  int          seed         = 1;
  int          errors       = 0;

  real         period_ns    = 1.111;
  real         clk_high_ns  = 0.5;
  real         clk_low_ns   = 0.5;
  real         clk_guard_ns = 0.05;
  bit          clock_set    = 1'b0;
  longint      cycle        = 0;

  int unsigned rng_state [4];

  // case contents
  bit [127:0]  case_loads   [$];
  bit [63:0]   case_ops     [$];
  bit [47:0]   case_expects [$];
  bit [7:0]    case_cfg_addr[$];
  bit [31:0]   case_cfg_data[$];
  int          window_first = -1;
  int          window_last  = -1;
  longint      window_macs  = 0;

  // streams
  bit [127:0]  ld_words  [$];
  bit [63:0]   op_words  [$];
  bit [47:0]   exp_words [$];
  int          ld_sent     = 0;
  int          op_sent     = 0;
  int          exp_next    = 0;
  bit          ld_restart  = 1'b0;
  bit          op_restart  = 1'b0;
  bit          exp_restart = 1'b0;
  bit          streams_on  = 1'b0;
  int          ld_pause    = 0;
  bit          res_low     = 1'b0;

  // traffic shape
  int          ld_gap_pct    = 0;
  int          op_gap_pct    = 0;
  int          ld_pause_pct  = 0;
  int          ld_pause_max  = 0;
  int          res_enter_pct = 0;
  int          res_stay_pct  = 0;
  int          res_limit     = 32'h7fff_ffff;
  bit          res_block     = 1'b0;

  // clk side observations
  bit          armed_clk          = 1'b0;
  int          rise_edges         = 0;
  bit          ld_fire            = 1'b0;
  bit          op_fire            = 1'b0;
  bit          res_fire           = 1'b0;
  bit          res_stalled        = 1'b0;
  logic [47:0] res_held           = '0;
  bit          res_valid_seen     = 1'b0;
  int          idle_cycles        = 0;
  int          results_total      = 0;
  int          results_model      = 0;
  bit          bad_op_model       = 1'b0;
  longint      window_first_cycle = -1;
  longint      window_last_cycle  = -1;

  // cfg side observations
  bit          armed_cfg        = 1'b0;
  int          cfg_rise_edges   = 0;
  bit          ack_seen         = 1'b0;
  logic [31:0] rdata_seen       = '0;
  bit          cfg_read_open    = 1'b0;
  bit          cfg_req_in_reset = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail_stop();
    $display("%s: %0d errors, %0d results compared, %0d cycles", run_label, errors,
             results_total, cycle);
    $display("BENCH FAIL");
    $error("%0d errors", errors);
    $finish;
  endtask

  task automatic report(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT)
      fail_stop();
  endtask

  task automatic fail_now(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    fail_stop();
  endtask

  function automatic string result_text(bit [47:0] word);
    return $sformatf("%012h (tag %0d bound %0d cancel %0d value %08h)", word, word[47:39],
                     word[38:33], word[32], word[31:0]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned rand_next(int stream);
    int unsigned state = rng_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (rand_next(stream) % 100) < percent;
  endfunction

  function automatic bit [127:0] rand_word(int stream);
    return {rand_next(stream), rand_next(stream), rand_next(stream), rand_next(stream)};
  endfunction

  task automatic seed_random(string name, int value);
    int unsigned mix = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++)
      mix = (mix ^ 32'(name[i])) * 32'h0100_0193;
    for (int stream = 0; stream < 4; stream++) begin
      rng_state[stream] = mix ^ (value * 32'h9e37_79b9) ^ ((stream + 1) * 32'h85eb_ca6b);
      if (rng_state[stream] == 0)
        rng_state[stream] = 32'h1234_5678;
      repeat (8) void'(rand_next(stream));
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic void split_words(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit parse_hex(string text, int digits, output bit [127:0] value);
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      bit [3:0] nibble;
      if (c >= "0" && c <= "9")
        nibble = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        nibble = 4'(c - "a" + 8'd10);
      else if (c >= "A" && c <= "F")
        nibble = 4'(c - "A" + 8'd10);
      else
        return 1'b0;
      value = {value[123:0], nibble};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_dec(string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 18)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + longint'(8'(text[i] - "0"));
    end
    return 1'b1;
  endfunction

  task automatic read_case(string name);
    string      path = {"tests/cases/", name, ".txt"};
    string      line;
    string      words[$];
    bit [127:0] value;
    bit [127:0] data;
    longint     number [3];
    bit         lanes_seen = 1'b0;
    bit         good;
    int         line_no = 0;
    int         fd;

    case_loads.delete();
    case_ops.delete();
    case_expects.delete();
    case_cfg_addr.delete();
    case_cfg_data.delete();
    window_first = -1;
    window_last  = -1;
    window_macs  = 0;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail_now({"cannot open ", path});

    while ($fgets(line, fd) > 0) begin
      line_no++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      split_words(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;

      good = 1'b0;
      if (!lanes_seen) begin
        if (words[0] == "lanes" && words.size() == 2 && parse_dec(words[1], number[0])) begin
          if (number[0] != longint'(LANES))
            fail_now($sformatf("%s was generated for %0d lanes, the design has %0d", path,
                               number[0], LANES));
          lanes_seen = 1'b1;
          good = 1'b1;
        end
      end else if (words[0] == "cfg" && words.size() == 3) begin
        good = parse_hex(words[1], 2, value) && parse_hex(words[2], 8, data);
        case_cfg_addr.push_back(value[7:0]);
        case_cfg_data.push_back(data[31:0]);
      end else if (words[0] == "load" && words.size() == 2) begin
        good = parse_hex(words[1], 32, value);
        case_loads.push_back(value);
      end else if (words[0] == "op" && words.size() == 2) begin
        good = parse_hex(words[1], 16, value);
        case_ops.push_back(value[63:0]);
      end else if (words[0] == "expect" && words.size() == 2) begin
        good = parse_hex(words[1], 12, value);
        case_expects.push_back(value[47:0]);
      end else if (words[0] == "window" && words.size() == 4) begin
        good = parse_dec(words[1], number[0]) && parse_dec(words[2], number[1])
               && parse_dec(words[3], number[2]);
        window_first = int'(number[0]);
        window_last  = int'(number[1]);
        window_macs  = number[2];
      end

      if (!good)
        fail_now($sformatf("%s line %0d cannot be parsed: %s", path, line_no, line));
    end
    $fclose(fd);

    if (!lanes_seen)
      fail_now({path, " has no lanes line"});
    if (case_ops.size() == 0 || case_expects.size() == 0)
      fail_now({path, " has no operations or no results"});
    $display("%s: %0d loads, %0d operations, %0d results", path, case_loads.size(),
             case_ops.size(), case_expects.size());
  endtask

  // ==========================================================================
  // Clocks and sample points
  // ==========================================================================

  // Inputs change at the falling edge and outputs are sampled just before the
  // rising edge, so the bench never races the design, RTL or netlist.
  initial begin : clk_gen
    int period_ps;
    int high_ps;
    int guard_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    guard_ps  = (period_ps / 20 > 1) ? period_ps / 20 : 1;
    clk_high_ns  = real'(high_ps) / 1000.0;
    clk_guard_ns = real'(guard_ps) / 1000.0;
    clk_low_ns   = real'(period_ps - high_ps - guard_ps) / 1000.0;
    clock_set    = 1'b1;

    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      sample_clk();
      #(clk_guard_ns);
      clk = 1'b1;
      cycle++;
      if (rst_n && rise_edges < 3)
        rise_edges++;

      // watchdog
      if (streams_on && !streams_done() && idle_cycles > STALL_LIMIT)
        fail_now($sformatf("no transfer for %0d cycles: loads %0d/%0d, ops %0d/%0d, results %0d/%0d",
                           idle_cycles, ld_sent, ld_words.size(), op_sent, op_words.size(),
                           exp_next, exp_words.size()));
      if (cycle > CYCLE_LIMIT)
        fail_now("cycle limit reached");

      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // cfg_clk, asynchronous with an odd phase
  initial begin : cfg_gen
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_HALF_NS - CFG_GUARD_NS);
      sample_cfg();
      #(CFG_GUARD_NS);
      cfg_clk = 1'b1;
      if (cfg_rst_n && cfg_rise_edges < 3)
        cfg_rise_edges++;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
    end
  end

  function automatic bit streams_done();
    return !ld_restart && !op_restart && !exp_restart && ld_sent == ld_words.size()
           && op_sent == op_words.size() && exp_next == exp_words.size();
  endfunction

  // ==========================================================================
  // clk side checks
  // ==========================================================================

  task automatic check_result();
    bit [47:0] want = exp_words[exp_next];

    if (res_data !== want)
      report($sformatf("result %0d: expected %s, seen %s", exp_next, result_text(want),
                       result_text(res_data)));
    if (exp_next == window_first)
      window_first_cycle = cycle;
    if (exp_next == window_last)
      window_last_cycle = cycle;
    exp_next++;
    results_total++;
  endtask

  task automatic sample_clk();
    bit in_reset;

    ld_fire  = 1'b0;
    op_fire  = 1'b0;
    res_fire = 1'b0;
    if (exp_restart) begin
      exp_next    = 0;
      exp_restart = 1'b0;
    end
    // the reset ends at the second edge after the pin rises, so ready can rise at the third
    if (!rst_n)
      rise_edges = 0;
    in_reset = !rst_n || rise_edges < 3;
    if (!armed_clk)
      return;

    if ($isunknown({ld_ready, op_ready, res_valid}))
      report($sformatf("unknown handshake output: ld_ready %b op_ready %b res_valid %b",
                       ld_ready, op_ready, res_valid));

    // reset
    if (in_reset) begin
      if (ld_ready !== 1'b0 || op_ready !== 1'b0 || res_valid !== 1'b0)
        report($sformatf("ld_ready %b op_ready %b res_valid %b while rst_n acts", ld_ready,
                         op_ready, res_valid));
      if (!rst_n) begin
        results_model = 0;
        bad_op_model  = 1'b0;
      end
      res_stalled    = 1'b0;
      res_valid_seen = 1'b0;
      idle_cycles++;
      return;
    end

    ld_fire  = ld_valid && ld_ready;
    op_fire  = op_valid && op_ready;
    res_fire = res_valid && res_ready;

    // operation port
    if (op_fire && !(op_data[63:60] inside {4'h1, 4'h2, 4'h3}))
      bad_op_model = 1'b1;

    // result port
    if (res_stalled && (res_valid !== 1'b1 || res_data !== res_held))
      report($sformatf("result changed while stalled: res_valid %b, res_data %012h after %012h",
                       res_valid, res_data, res_held));
    if (res_valid) begin
      if (exp_next >= exp_words.size())
        report($sformatf("res_valid with no result pending: %s", result_text(res_data)));
      else if (res_fire)
        check_result();
    end
    if (res_fire)
      results_model++;
    res_stalled    = res_valid && !res_ready;
    res_held       = res_data;
    res_valid_seen = res_valid;

    if (ld_fire || op_fire || res_fire)
      idle_cycles = 0;
    else
      idle_cycles++;
  endtask

  // ==========================================================================
  // cfg side checks
  // ==========================================================================

  task automatic sample_cfg();
    bit in_reset;

    if (!cfg_rst_n)
      cfg_rise_edges = 0;
    in_reset = !cfg_rst_n || cfg_rise_edges < 3;
    if (!armed_cfg)
      return;

    if ($isunknown(cfg_ack))
      report("cfg_ack unknown");

    // reset
    if (in_reset) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
        report($sformatf("cfg_ack %b cfg_rdata %08h while cfg_rst_n acts", cfg_ack, cfg_rdata));
      ack_seen = 1'b0;
      return;
    end

    // four-phase handshake
    if (cfg_ack && !ack_seen && !cfg_req)
      report("cfg_ack rose without cfg_req");
    if (!cfg_ack && ack_seen && cfg_req)
      report("cfg_ack fell while cfg_req is high");
    if (cfg_ack && ack_seen && cfg_read_open && cfg_rdata !== rdata_seen)
      report($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack is high", rdata_seen,
                       cfg_rdata));
    if (cfg_ack && cfg_req_in_reset && !rst_n)
      report("request raised during rst_n acknowledged before the reset ended");

    ack_seen   = cfg_ack;
    rdata_seen = cfg_rdata;
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // load port
  always @(negedge clk) begin : ld_driver
    bit force_word;

    force_word = 1'b0;
    if (ld_fire) begin
      ld_sent++;
      ld_valid = 1'b0;
      if (ld_pause_pct > 0 && chance(RNG_LD, ld_pause_pct))
        ld_pause = 20 + int'(rand_next(RNG_LD) % (ld_pause_max - 19));
    end
    if (ld_restart) begin
      ld_sent    = 0;
      ld_valid   = 1'b0;
      ld_pause   = 0;
      ld_restart = 1'b0;
      force_word = 1'b1;
    end

    if (ld_pause > 0)
      ld_pause--;
    else if (!ld_valid && streams_on && ld_sent < ld_words.size()
             && (force_word || !chance(RNG_LD, ld_gap_pct))) begin
      ld_valid = 1'b1;
      ld_data  = ld_words[ld_sent];
    end
    if (!ld_valid)
      ld_data = rand_word(RNG_LD);
  end

  // operation port
  always @(negedge clk) begin : op_driver
    bit         force_word;
    bit [127:0] junk;

    force_word = 1'b0;
    if (op_fire) begin
      op_sent++;
      op_valid = 1'b0;
    end
    if (op_restart) begin
      op_sent    = 0;
      op_valid   = 1'b0;
      op_restart = 1'b0;
      force_word = 1'b1;
    end

    if (!op_valid && streams_on && op_sent < op_words.size()
        && (force_word || !chance(RNG_OP, op_gap_pct))) begin
      op_valid = 1'b1;
      op_data  = op_words[op_sent];
    end
    junk = rand_word(RNG_OP);
    if (!op_valid)
      op_data = junk[63:0];
  end

  // result port, low stretches as a two-state chain
  always @(negedge clk) begin : res_driver
    if (res_low)
      res_low = chance(RNG_RES, res_stay_pct);
    else
      res_low = chance(RNG_RES, res_enter_pct);
    res_ready = !res_low && !res_block && exp_next < res_limit;
  end

  // ==========================================================================
  // Stream control
  // ==========================================================================

  task automatic set_traffic(int ld_gap, int op_gap, int pause_pct, int pause_max,
                             int res_enter, int res_stay);
    ld_gap_pct    = ld_gap;
    op_gap_pct    = op_gap;
    ld_pause_pct  = pause_pct;
    ld_pause_max  = pause_max;
    res_enter_pct = res_enter;
    res_stay_pct  = res_stay;
  endtask

  // the drivers pick up the new words at the next falling edge
  task automatic load_streams();
    ld_words    = case_loads;
    op_words    = case_ops;
    exp_words   = case_expects;
    ld_restart  = 1'b1;
    op_restart  = 1'b1;
    exp_restart = 1'b1;
    streams_on  = 1'b1;
  endtask

  task automatic start_streams();
    load_streams();
    while (ld_restart || op_restart || exp_restart)
      @(negedge clk);
  endtask

  task automatic wait_streams();
    while (!streams_done())
      @(negedge clk);
  endtask

  task automatic quiet_period();
    repeat (QUIET_CYCLES) @(negedge clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input int hold = 0, input bit now = 0);
    int waited = 0;

    if (!now)
      @(negedge cfg_clk);
    cfg_write        = write;
    cfg_addr         = addr;
    cfg_wdata        = write ? wdata : rand_next(RNG_MISC);
    cfg_read_open    = !write;
    cfg_req_in_reset = !rst_n;
    cfg_req          = 1'b1;

    while (!ack_seen) begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT)
        fail_now($sformatf("no cfg_ack for the %s of 0x%02h", write ? "write" : "read", addr));
    end
    rdata = rdata_seen;
    repeat (hold) @(negedge cfg_clk);

    // address and data are free once acknowledged
    cfg_req   = 1'b0;
    cfg_write = rand_next(RNG_MISC) % 2 == 1;
    cfg_addr  = 8'(rand_next(RNG_MISC));
    cfg_wdata = rand_next(RNG_MISC);
    waited    = 0;
    while (ack_seen) begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT)
        fail_now($sformatf("cfg_ack stuck high after the request to 0x%02h", addr));
    end
    cfg_read_open    = 1'b0;
    cfg_req_in_reset = 1'b0;
  endtask

  task automatic cfg_wr(bit [7:0] addr, bit [31:0] data, bit now = 0);
    bit [31:0] unused;
    cfg_access(1'b1, addr, data, unused, 0, now);
    if (addr == ADDR_STATUS && data[1])
      bad_op_model = 1'b0;
  endtask

  task automatic cfg_expect(bit [7:0] addr, bit [31:0] want, int hold = 0, bit now = 0);
    bit [31:0] seen;
    cfg_access(1'b0, addr, '0, seen, hold, now);
    if (seen !== want)
      report($sformatf("register 0x%02h read %08h, expected %08h", addr, seen, want));
  endtask

  task automatic apply_cfg_lines();
    foreach (case_cfg_addr[i]) begin
      cfg_wr(case_cfg_addr[i], case_cfg_data[i]);
      if (case_cfg_addr[i] == ADDR_CANCEL)
        cfg_expect(ADDR_CANCEL, {25'b0, case_cfg_data[i][6:0]});
    end
  endtask

  // trailing rows that save give no result, so IDLE can come late
  task automatic check_idle_registers();
    bit [31:0] status = '0;
    int        polls  = 0;

    while (!status[0]) begin
      if (++polls > IDLE_POLLS)
        fail_now($sformatf("STATUS.IDLE still low after %0d reads", IDLE_POLLS));
      cfg_access(1'b0, ADDR_STATUS, '0, status);
    end
    if (status !== {30'b0, bad_op_model, 1'b1})
      report($sformatf("STATUS read %08h when idle, expected %08h", status,
                       {30'b0, bad_op_model, 1'b1}));
    cfg_expect(ADDR_RESULTS, results_model);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic clk_point(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  // both resets from time 0; outputs are judged once the reset has acted
  task automatic power_on_reset();
    repeat (3) @(posedge cfg_clk);
    repeat (4) @(posedge clk);
    armed_clk = 1'b1;
    armed_cfg = 1'b1;
    repeat (8) @(posedge clk);

    @(posedge cfg_clk);
    #(CFG_HALF_NS * 0.4);
    cfg_rst_n = 1'b1;
    clk_point(0.3);
    rst_n = 1'b1;

    repeat (4) @(posedge clk);
    repeat (3) @(posedge cfg_clk);
  endtask

  task automatic release_rst();
    clk_point(0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_case(string name);
    read_case(name);
    apply_cfg_lines();
    start_streams();
    wait_streams();
    quiet_period();
    check_idle_registers();
  endtask

  task automatic test_workload();
    longint window_cycles;
    real    figure;

    read_case("workload");
    if (window_first < 0 || window_last <= window_first || window_last >= case_expects.size()
        || window_macs <= 0)
      fail_now("workload case has no usable window line");

    set_traffic(0, 0, 0, 0, 0, 0);
    apply_cfg_lines();
    start_streams();
    wait_streams();
    quiet_period();
    check_idle_registers();

    window_cycles = window_last_cycle - window_first_cycle;
    if (window_first_cycle < 0 || window_cycles <= 0)
      fail_now("throughput window not observed");
    figure = real'(window_macs) / real'(LANES * window_cycles);
    $display("window: results %0d to %0d, %0d multiply-adds in %0d cycles", window_first,
             window_last, window_macs, window_cycles);
    $display("FIGURE mac_per_lane_cycle %0.3f", figure);
    if (figure < 1.0)
      report($sformatf("mac_per_lane_cycle %0.3f is below 1.0", figure));
  endtask

  task automatic test_reset_clk();
    int received_prior = 0;

    read_case("random");
    set_traffic(25, 25, 1, 60, 15, 70);
    apply_cfg_lines();
    cfg_wr(ADDR_SCRATCH, MARK_A);
    start_streams();

    // part way, with results held back so that the queue fills
    while (exp_next < exp_words.size() * 2 / 5)
      @(negedge clk);
    res_block = 1'b1;
    while (!res_stalled)
      @(negedge clk);

    // rst_n while a read is acknowledged
    fork
      cfg_expect(ADDR_SCRATCH, MARK_A, 6);
      begin
        while (!ack_seen)
          @(negedge cfg_clk);
        @(negedge cfg_clk);
        clk_point(0.3);
        if (ld_sent == ld_words.size() || op_sent == op_words.size() || !res_stalled)
          report("rst_n came without loads, operations and results in flight");
        received_prior = exp_next;
        $display("rst_n asserted: loads %0d/%0d, ops %0d/%0d, results %0d/%0d", ld_sent,
                 ld_words.size(), op_sent, op_words.size(), exp_next, exp_words.size());
        rst_n = 1'b0;
      end
    join
    res_block = 1'b0;

    // a request raised during rst_n waits for the release
    read_case("special");
    if (case_cfg_addr.size() != 0)
      fail_now("special case carries register writes");
    fork
      cfg_expect(ADDR_SCRATCH, 32'h0);
      begin
        while (!cfg_req)
          @(negedge cfg_clk);
        repeat (10) @(negedge cfg_clk);
        clk_point(0.25);
        load_streams();
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
      end
    join

    wait_streams();
    quiet_period();

    // registers back at their reset values
    cfg_expect(ADDR_ID, ID_VALUE);
    cfg_expect(ADDR_CANCEL, CANCEL_RESET);
    cfg_expect(ADDR_SCRATCH, 32'h0);
    check_idle_registers();
    $display("results: %0d before rst_n, %0d after", received_prior, exp_next);
  endtask

  task automatic test_reset_cfg();
    int waited = 0;

    read_case("random");
    set_traffic(25, 25, 1, 60, 15, 70);
    apply_cfg_lines();
    cfg_wr(ADDR_SCRATCH, MARK_B);
    start_streams();

    // cfg_rst_n before the acknowledge
    while (exp_next < exp_words.size() / 5)
      @(negedge clk);
    @(negedge cfg_clk);
    cfg_write     = 1'b0;
    cfg_addr      = ADDR_SCRATCH;
    cfg_read_open = 1'b1;
    cfg_req       = 1'b1;
    @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_req       = 1'b0;
    cfg_read_open = 1'b0;
    repeat (8) @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    cfg_expect(ADDR_SCRATCH, MARK_B);

    // cfg_rst_n while acknowledged
    while (exp_next < exp_words.size() / 2)
      @(negedge clk);
    @(negedge cfg_clk);
    cfg_write     = 1'b0;
    cfg_addr      = ADDR_ID;
    cfg_read_open = 1'b1;
    cfg_req       = 1'b1;
    while (!ack_seen) begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT)
        fail_now("no cfg_ack for the read of ID");
    end
    if (rdata_seen !== ID_VALUE)
      report($sformatf("ID read %08h", rdata_seen));
    #1.0;
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_req       = 1'b0;
    cfg_read_open = 1'b0;
    repeat (8) @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #0.3;
    cfg_wr(ADDR_SCRATCH, MARK_C, 1'b1);
    cfg_expect(ADDR_SCRATCH, MARK_C);

    wait_streams();
    quiet_period();
    cfg_expect(ADDR_CANCEL, case_cfg_addr.size() == 0 ? CANCEL_RESET
                                                     : {25'b0, case_cfg_data[0][6:0]});
    check_idle_registers();
  endtask

  task automatic send_unlisted(bit [3:0] code);
    bit [127:0] fields = rand_word(RNG_MISC);

    case_loads.delete();
    case_expects.delete();
    case_ops.delete();
    case_ops.push_back({code, fields[59:0]});
    start_streams();
    wait_streams();
    repeat (20) @(negedge clk);
  endtask

  task automatic test_regs();
    bit [7:0]  unmapped [15] = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h0f, 8'h10, 8'h20, 8'h40, 8'h80,
                               8'h81, 8'h82, 8'h83, 8'h84, 8'hc4, 8'hff};
    bit [31:0] scratch  [5] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a,
                               32'h8000_0001};
    bit [31:0] cancel   [5] = '{32'hffff_ffff, 32'h0000_0000, 32'hffff_ff80, 32'h0000_0055,
                               32'h0000_002a};
    bit [3:0]  unlisted [5] = '{4'h0, 4'h4, 4'h7, 4'h8, 4'hf};

    // reset values
    cfg_expect(ADDR_ID, ID_VALUE);
    cfg_expect(ADDR_CANCEL, CANCEL_RESET);
    cfg_expect(ADDR_STATUS, 32'h1);
    cfg_expect(ADDR_RESULTS, 32'h0);
    cfg_expect(ADDR_SCRATCH, 32'h0);
    foreach (unmapped[i])
      cfg_expect(unmapped[i], 32'h0);

    // read and write
    foreach (scratch[i]) begin
      cfg_wr(ADDR_SCRATCH, scratch[i]);
      cfg_expect(ADDR_SCRATCH, scratch[i]);
    end
    foreach (cancel[i]) begin
      cfg_wr(ADDR_CANCEL, cancel[i]);
      cfg_expect(ADDR_CANCEL, {25'b0, cancel[i][6:0]});
    end
    cfg_wr(ADDR_CANCEL, CANCEL_RESET);

    // read-only and unmapped writes
    cfg_wr(ADDR_ID, ~ID_VALUE);
    cfg_expect(ADDR_ID, ID_VALUE);
    cfg_wr(ADDR_RESULTS, 32'hffff_ffff);
    cfg_expect(ADDR_RESULTS, 32'h0);
    cfg_wr(ADDR_STATUS, 32'hffff_ffff);
    cfg_expect(ADDR_STATUS, 32'h1);
    cfg_wr(8'h84, 32'h1234_5678);
    cfg_wr(8'h81, 32'h0000_0011);
    cfg_wr(8'h05, 32'hffff_ffff);
    cfg_expect(ADDR_SCRATCH, scratch[4]);
    cfg_expect(ADDR_CANCEL, CANCEL_RESET);
    cfg_expect(8'h84, 32'h0);
    cfg_expect(8'h05, 32'h0);

    // BAD_OP from unlisted opcodes
    set_traffic(10, 10, 0, 0, 10, 50);
    foreach (unlisted[i]) begin
      send_unlisted(unlisted[i]);
      cfg_expect(ADDR_STATUS, 32'h3);
      cfg_wr(ADDR_STATUS, 32'h1);
      cfg_expect(ADDR_STATUS, 32'h3);
      cfg_wr(ADDR_STATUS, 32'h0);
      cfg_expect(ADDR_STATUS, 32'h3);
      cfg_wr(ADDR_STATUS, 32'h2);
      cfg_expect(ADDR_STATUS, 32'h1);
    end

    // IDLE and RESULTS with a result waiting
    read_case("special");
    apply_cfg_lines();
    res_limit = case_expects.size() > 3 ? 3 : case_expects.size() - 1;
    start_streams();
    while (exp_next < res_limit || !res_valid_seen)
      @(negedge clk);
    repeat (4) @(negedge clk);
    cfg_expect(ADDR_STATUS, {30'b0, bad_op_model, 1'b0});
    cfg_expect(ADDR_RESULTS, res_limit);

    // the last result alone at the port still counts as busy
    res_limit = case_expects.size() - 1;
    while (exp_next < res_limit || !res_valid_seen)
      @(negedge clk);
    repeat (LAST_RESULT_WAIT) @(negedge clk);
    cfg_expect(ADDR_STATUS, {30'b0, bad_op_model, 1'b0});
    cfg_expect(ADDR_RESULTS, res_limit);
    res_limit = 32'h7fff_ffff;
    wait_streams();
    quiet_period();
    check_idle_registers();

    // rst_n at several points after a read's acknowledge
    for (int offset = 0; offset <= 10; offset++) begin
      bit [31:0] mark;
      bit [31:0] level;
      bit [7:0]  target;
      int        hold;

      mark   = 32'h9e37_0000 | (offset << 8) | offset;
      level  = 32'h10 + offset;
      target = offset[0] ? ADDR_CANCEL : ADDR_SCRATCH;
      hold   = offset[0] ? 1 : offset + 2;
      cfg_wr(ADDR_SCRATCH, mark);
      cfg_wr(ADDR_CANCEL, level);
      if (offset % 3 == 0)
        send_unlisted(4'hc);

      fork
        cfg_expect(target, offset[0] ? level : mark, hold);
        begin
          while (!ack_seen)
            @(negedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          clk_point(0.3);
          rst_n = 1'b0;
        end
      join

      fork
        begin
          if (!offset[0])
            cfg_expect(ADDR_SCRATCH, 32'h0);
        end
        begin
          repeat (12) @(negedge cfg_clk);
          release_rst();
        end
      join

      cfg_expect(ADDR_SCRATCH, 32'h0);
      cfg_expect(ADDR_CANCEL, CANCEL_RESET);
      cfg_expect(ADDR_STATUS, 32'h1);
      cfg_expect(ADDR_RESULTS, 32'h0);
    end

    quiet_period();
    cfg_expect(ADDR_ID, ID_VALUE);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run_label = $sformatf("test=%s seed=%0d", test_name, seed);
    seed_random(test_name, seed);

    while (!clock_set)
      #0.001;
    power_on_reset();

    if (test_name == "special") begin
      set_traffic(10, 10, 0, 0, 10, 50);
      run_case("special");
    end else if (test_name == "cancel") begin
      set_traffic(10, 10, 0, 0, 10, 50);
      run_case("cancel");
    end else if (test_name == "random") begin
      if (seed % 2 == 0)
        set_traffic(40, 40, 1, 80, 20, 87);
      else
        set_traffic(25, 25, 1, 60, 15, 70);
      run_case("random");
    end else if (test_name == "hazards") begin
      set_traffic(20, 20, 4, 150, 10, 60);
      run_case("hazards");
    end else if (test_name == "restore") begin
      set_traffic(15, 15, 0, 0, 10, 50);
      run_case("restore");
    end else if (test_name == "interleave") begin
      set_traffic(10, 10, 0, 0, 10, 50);
      run_case("interleave");
    end else if (test_name == "reset_clk") begin
      test_reset_clk();
    end else if (test_name == "reset_cfg") begin
      test_reset_cfg();
    end else if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "workload") begin
      test_workload();
    end else begin
      fail_now({"unknown test '", test_name, "'"});
    end

    if (errors != 0)
      fail_stop();
    $display("%s: %0d results compared, %0d cycles", run_label, results_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
