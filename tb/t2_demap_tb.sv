// Top-level testbench of t2_demap, run once per vector set in tests/cases/
module t2_demap_tb;

  localparam int MAX_OPS = 1024;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_REQUESTS = 1 << 16;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_PRINTED = 30;
  localparam int MAX_ERRORS = 500;
  localparam int STALL_CYCLES = 60000;
  localparam int NO_BLOCK = 32'h00FF_FFFF;
  localparam int PREFETCH_BEATS = 16;

  // script opcodes, as written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_COMMAND = 8'h01;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_SETUP = 8'h04;
  localparam logic [7:0] OP_WAIT_RETURNED = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h07;
  localparam logic [7:0] OP_TOTALS = 8'h08;
  localparam logic [7:0] OP_FIGURE = 8'h09;
  localparam logic [7:0] OP_WAIT_REQUESTED = 8'h0A;
  localparam logic [7:0] OP_CORE_PULSE = 8'h0B;
  localparam logic [7:0] OP_FABRIC_PULSE = 8'h0C;
  localparam logic [7:0] OP_EXPECT_BEATS = 8'h0D;
  localparam logic [7:0] OP_FABRIC_TWO_EDGES = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET_NOW = 8'h0F;

  // a clk edge at most this long before the aclk edge that starts a one-edge rst_n pulse
  localparam real PULSE_PHASE_NS = 0.1;

  // distance from an aclk edge to either end of a two-edge aresetn pulse
  localparam real PULSE_MARGIN_NS = 0.05;

  // run options
  string test_name;
  int unsigned seed;
  real clk_period_ns;
  real aclk_period_ns;
  bit clocks_on;
  bit options_ready;
  bit verbose;

  // settings from the script
  int latency_ns;
  int jitter_ns;
  int llr_ready_percent;
  int arready_percent;
  int rvalid_percent;
  int command_gap_percent;

  // vectors
  logic [71:0] script [MAX_OPS];
  logic [63:0] expected_beat [MAX_BEATS];
  logic [27:0] expected_request [MAX_REQUESTS];
  logic [107:0] block_table [MAX_BLOCKS];
  int beat_total;
  int request_total;
  int block_total;
  int block_beat_start [MAX_BLOCKS];
  int block_beat_count [MAX_BLOCKS];
  int block_request_start [MAX_BLOCKS];
  int block_request_count [MAX_BLOCKS];
  int block_span_limit [MAX_BLOCKS];
  bit block_cut [MAX_BLOCKS];

  // clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  // DUT ports
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic llr_valid;
  logic llr_ready;
  logic [47:0] llr_data;
  logic [15:0] llr_tag;
  logic [15:0] scan_out;

  t2_demap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_tag        (llr_tag),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  axi_slave_model u_dram (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .latency_ns       (latency_ns),
    .jitter_ns        (jitter_ns),
    .arready_percent  (arready_percent),
    .rvalid_percent   (rvalid_percent),
    .araddr           (m_axi_araddr),
    .arlen            (m_axi_arlen),
    .arvalid          (m_axi_arvalid),
    .arready          (m_axi_arready),
    .rdata            (m_axi_rdata),
    .rresp            (m_axi_rresp),
    .rlast            (m_axi_rlast),
    .rvalid           (m_axi_rvalid),
    .rready           (m_axi_rready)
  );

  // error reporting
  int errors;
  bit run_over;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("BENCH ERROR %0.3f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  function automatic string llr_list(input logic [47:0] data);
    string text;
    text = "";
    for (int lane = 0; lane < 8; lane++) begin
      text = {text, $sformatf(" %0d", $signed(data[6 * lane +: 6]))};
    end
    return text;
  endfunction

  function automatic string tag_text(input logic [15:0] tag);
    return $sformatf("ch %0d frame %0d first %0d last %0d error %0d", tag[4:0], tag[12:5], tag[13], tag[14], tag[15]);
  endfunction

  function automatic int block_of_beat(input int index);
    for (int block = 0; block < block_total; block++) begin
      if (index >= block_beat_start[block] && index < block_beat_start[block] + block_beat_count[block]) begin
        return block;
      end
    end
    return -1;
  endfunction

  function automatic int block_of_request(input int index);
    for (int block = 0; block < block_total; block++) begin
      if (index >= block_request_start[block] && index < block_request_start[block] + block_request_count[block]) begin
        return block;
      end
    end
    return -1;
  endfunction

  // Clocks stop at the end of a run, so the simulation ends with the verdict as its last line.
  task automatic end_run();
    run_over = 1'b1;
    clocks_on = 1'b0;
    $display("BENCH INFO run %s: %0d LLR beats and %0d DRAM beat requests checked, %0d clk cycles",
             test_name, beats_checked, requests_checked, clk_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH INFO %0d errors", errors);
      $display("BENCH FAIL");
      $stop;
    end
  endtask

  // run options
  initial begin
    clocks_on = 1'b1;
    options_ready = 1'b0;
    errors = 0;
    run_over = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    aclk_period_ns = 1.25;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    latency_ns = 150;
    jitter_ns = 0;
    llr_ready_percent = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    command_gap_percent = 0;
    options_ready = 1'b1;
  end

  // Edges are placed on an exact grid, so that a period of 0.943 ns does not drift at 1 ps resolution.
  initial begin
    real edge_time;
    clk = 1'b0;
    wait (options_ready);
    edge_time = 0.0;
    while (clocks_on) begin
      edge_time += clk_period_ns / 2.0;
      #(edge_time * 1ns - $realtime);
      clk = !clk;
    end
  end

  initial begin
    real edge_time;
    aclk = 1'b0;
    wait (options_ready);
    edge_time = 0.0;
    while (clocks_on) begin
      edge_time += aclk_period_ns / 2.0;
      #(edge_time * 1ns - $realtime);
      aclk = !aclk;
    end
  end

  // cycle count, clk side
  int clk_cycle;
  int stall;
  int stall_limit;
  realtime clk_rise;

  initial begin
    clk_cycle = 0;
    stall = 0;
    clk_rise = 0.0;
  end

  always @(posedge clk) begin
    clk_cycle++;
    clk_rise = $realtime;
  end

  // Reset windows
  // Outputs launched from the second clock edge after a reset pin falls carry their reset
  // values. The pin passes a two-flop synchronizer in its own domain, so this lasts at least
  // up to the second edge that sees it high again. The handshake with the other domain may
  // stretch the reset by an amount that is not given, up to 25 ns after the pin rises, and
  // the rules of normal operation apply only after that.
  localparam real RESET_EXIT_NS = 25.0;

  logic [1:0] core_sync;
  logic core_reset_launch;
  realtime core_rise;
  realtime fabric_rise;
  logic core_exit_pending;
  int core_exit_commands;

  initial begin
    core_sync = 2'b11;
    core_reset_launch = 1'b0;
    core_rise = 0.0;
    fabric_rise = 0.0;
    core_exit_pending = 1'b0;
    core_exit_commands = 0;
  end

  always @(posedge rst_n) begin
    core_rise = $realtime;
    core_exit_pending = 1'b1;
    core_exit_commands = commands_taken;
  end

  always @(posedge aresetn) begin
    fabric_rise = $realtime;
  end

  // Outputs sampled at a clk edge were launched one period earlier.
  function automatic bit core_settled();
    return rst_n && $realtime >= core_rise + (RESET_EXIT_NS + clk_period_ns) * 1ns;
  endfunction

  function automatic bit fabric_settled();
    return aresetn && $realtime >= fabric_rise + (RESET_EXIT_NS + clk_period_ns) * 1ns;
  endfunction

  always @(posedge clk) begin
    if (core_reset_launch) begin
      if (cmd_ready) begin
        fail("cmd_ready high during core reset");
      end
      if (llr_valid) begin
        fail("llr_valid high during core reset");
      end
    end
    memory_sample_in_reset = core_reset_launch;
    core_reset_launch = (core_sync != 2'b11);
    core_sync = {core_sync[0], rst_n};

    // once both sides are out of reset, cmd_ready is high unless four words filled the queue
    if (core_exit_pending && core_settled() && fabric_settled()) begin
      core_exit_pending = 1'b0;
      if (!cmd_ready && commands_taken - core_exit_commands < 4) begin
        fail($sformatf("cmd_ready still low %0.3f ns after rst_n rose", ($realtime - core_rise) / 1ns));
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (!run_over && options_ready) begin
      stall++;
      if (stall > STALL_CYCLES) begin
        fail($sformatf("watchdog: no command, LLR beat or AXI transfer for %0d clk cycles (LLR beat %0d of %0d, request %0d of %0d)",
                       STALL_CYCLES, beat_index, beat_total, request_index, request_total));
        end_run();
      end else if (block_total > 0 && clk_cycle > stall_limit) begin
        fail($sformatf("watchdog: run longer than %0d clk cycles", stall_limit));
        end_run();
      end else if (errors > MAX_ERRORS) begin
        end_run();
      end
    end
  end

  // command port
  int commands_taken;
  int command_wait;

  initial begin
    commands_taken = 0;
    command_wait = 0;
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      commands_taken++;
      stall = 0;
      note_command(cmd_data);
      if (verbose) begin
        $display("BENCH TRACE %0.3f ns: command %0d taken, %016h", $realtime / 1ns, commands_taken, cmd_data);
      end
    end

    // packets and ignored words wait at most one cycle, behind a full queue
    if (cmd_valid && cmd_data[63:62] != 2'b10 && core_settled() && fabric_settled()) begin
      if (!cmd_ready) begin
        command_wait++;
      end else begin
        if (command_wait > 1) begin
          fail($sformatf("word %016h of kind %b held for %0d cycles before cmd_ready", cmd_data, cmd_data[63:62], command_wait));
        end
        command_wait = 0;
      end
    end else begin
      command_wait = 0;
    end
  end

  task automatic send_command(input logic [63:0] word);
    int taken;
    while (command_gap_percent > 0 && $urandom_range(99) < command_gap_percent) begin
      @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_data = word;
    taken = commands_taken;
    wait (commands_taken != taken);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // LLR port
  int beat_index;
  int beats_checked;
  int llr_jump_target;
  longint block_first_cycle [MAX_BLOCKS];
  longint block_last_cycle [MAX_BLOCKS];
  logic llr_held;
  logic [63:0] llr_held_beat;

  initial begin
    beat_index = 0;
    beats_checked = 0;
    llr_held = 1'b0;
    llr_ready = 1'b0;
  end

  always @(posedge clk) begin
    llr_ready <= ($urandom_range(99) < llr_ready_percent);
  end

  always @(posedge clk) begin
    // The core side has left reset once it takes a command word, and at the latest 25 ns after
    // rst_n rose. Beats and bursts from then on belong to the blocks sent after the reset.
    if (core_switch_pending && (commands_taken != core_switch_commands || $realtime >= core_rise + RESET_EXIT_NS * 1ns)) begin
      if (beat_index > llr_jump_target) begin
        fail($sformatf("%0d LLR beats before the core reset, only %0d expected", beat_index, llr_jump_target));
      end
      beat_index = llr_jump_target;
      core_switch_pending = 1'b0;
      core_switch_time = $realtime;
      core_exited = 1'b1;
      burst_switch_pending = 1'b1;
    end

    if (llr_held && core_settled()) begin
      if (!llr_valid) begin
        fail($sformatf("llr_valid dropped before llr_ready at LLR beat %0d", beat_index));
      end else if ({llr_tag, llr_data} != llr_held_beat) begin
        fail($sformatf("LLR beat changed before llr_ready at LLR beat %0d: %016h then %016h", beat_index, llr_held_beat, {llr_tag, llr_data}));
      end
    end
    llr_held <= llr_valid && !llr_ready;
    llr_held_beat <= {llr_tag, llr_data};

    if (llr_valid && llr_ready) begin
      stall = 0;
      llr_beats_since_reset++;
      if (verbose && (llr_tag[13] || llr_tag[14])) begin
        $display("BENCH TRACE %0.3f ns: LLR beat %0d, %s", $realtime / 1ns, beat_index, tag_text(llr_tag));
      end
      if (beat_index >= beat_total) begin
        fail($sformatf("LLR beat beyond the %0d expected: tag %s, LLRs%s", beat_total, tag_text(llr_tag), llr_list(llr_data)));
      end else begin
        check_beat(beat_index);
        beats_checked++;
      end
      beat_index++;
    end
  end

  task automatic check_beat(input int index);
    logic [63:0] expected;
    int block;
    expected = expected_beat[index];
    block = block_of_beat(index);
    if ({llr_tag, llr_data} != expected) begin
      fail($sformatf("LLR beat %0d (block %0d beat %0d): expected %s, LLRs%s; got %s, LLRs%s",
                     index, block, index - block_beat_start[block], tag_text(expected[63:48]), llr_list(expected[47:0]),
                     tag_text(llr_tag), llr_list(llr_data)));
    end
    if (block < 0) begin
      return;
    end

    // The drain of a block read from the banks lasts from before its first beat until after
    // it, so the next block must still be held to its first 16 beats here.
    if (index == block_beat_start[block]) begin
      block_first_cycle[block] = longint'(clk_cycle);
      if (block_request_count[block] > 0 && !block_cut[block] && block + 1 < block_total) begin
        if (requested[block + 1] > PREFETCH_BEATS) begin
          fail($sformatf("block %0d: %0d beats of the next block requested at its first LLR beat, at most %0d while it drains",
                         block, requested[block + 1], PREFETCH_BEATS));
        end
      end
    end

    // demapper rate with the block resident
    if (index == block_beat_start[block] + block_beat_count[block] - 1) begin
      block_last_cycle[block] = longint'(clk_cycle);
      if (block_span_limit[block] > 0 && block_last_cycle[block] - block_first_cycle[block] > longint'(block_span_limit[block])) begin
        fail($sformatf("block %0d: %0d clk cycles from its first to its last LLR beat, at most %0d expected",
                       block, block_last_cycle[block] - block_first_cycle[block], block_span_limit[block]));
      end
    end
  endtask

  // AXI read channels
  int request_index;
  int requests_checked;
  int outstanding;
  int requested [MAX_BLOCKS];
  int returned [MAX_BLOCKS];
  int in_flight [$];
  logic address_active;
  realtime address_rise;
  realtime aclk_rise;
  int aclk_cycle;
  logic core_switch_pending;
  int core_switch_commands;
  realtime core_switch_time;
  logic core_exited;
  logic burst_switch_pending;
  logic core_recovering;
  int core_target;
  logic [2:0] fabric_samples;
  logic fabric_hold;
  logic fabric_in_reset;
  int fabric_jump_request;
  int fabric_jump_done;
  int fabric_target;
  logic address_held;
  logic [42:0] address_held_fields;

  initial begin
    request_index = 0;
    requests_checked = 0;
    outstanding = 0;
    address_active = 1'b0;
    address_rise = 0.0;
    aclk_rise = 0.0;
    aclk_cycle = 0;
    core_switch_pending = 1'b0;
    core_switch_commands = 0;
    core_switch_time = 0.0;
    core_exited = 1'b0;
    burst_switch_pending = 1'b0;
    core_recovering = 1'b0;
    fabric_samples = 3'b000;
    fabric_hold = 1'b1;
    fabric_in_reset = 1'b1;
    fabric_jump_request = 0;
    fabric_jump_done = 0;
    address_held = 1'b0;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      requested[block] = 0;
      returned[block] = 0;
      block_first_cycle[block] = 0;
      block_last_cycle[block] = 0;
    end
  end

  // Arvalid and rready fall with aresetn, without a clock edge, and stay low while the fabric
  // side is in reset. Its synchronizer catches the pin at the second aclk edge after the fall,
  // and it leaves reset at the earliest on the third edge that sees the pin high again. After
  // a pulse over a single aclk edge both outputs may follow the fabric side from the rise of
  // the pin up to the second edge. A rise between edges is caught too.
  always @(negedge aresetn) begin
    #1ps;
    if (m_axi_arvalid || m_axi_rready) begin
      fail($sformatf("arvalid %b rready %b just after aresetn fell", m_axi_arvalid, m_axi_rready));
    end
  end

  always @(posedge m_axi_arvalid or posedge m_axi_rready) begin
    #1ps;
    if ((fabric_hold || !aresetn) && (m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("arvalid %b rready %b rose before the fabric side left reset (aresetn %b)", m_axi_arvalid, m_axi_rready, aresetn));
    end
  end

  always @(posedge aclk) begin
    aclk_cycle++;
    aclk_rise = $realtime;

    // outputs launched by the edge before
    fabric_in_reset = fabric_hold || !aresetn;
    if (fabric_in_reset && (m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("arvalid %b rready %b before the fabric side left reset (aresetn %b)", m_axi_arvalid, m_axi_rready, aresetn));
    end

    // Outputs launched from this edge must be low while the synchronizer output (the pin one
    // edge ago) is low, and at the edge after, where the flops take their reset values.
    fabric_samples = {fabric_samples[1:0], aresetn};
    fabric_hold = !fabric_samples[1] || !fabric_samples[2];

    // The channels restart with the fabric side. Nothing moves meanwhile, since both outputs
    // are low, and an arvalid raised after a one-edge pulse may drop without arready.
    if (fabric_in_reset) begin
      if (fabric_jump_done != fabric_jump_request) begin
        request_index = fabric_target;
        fabric_jump_done = fabric_jump_request;
        restart_counts(fabric_target);
      end
      outstanding = 0;
      in_flight.delete();
      address_active = 1'b0;
      address_held <= 1'b0;
    end else begin
      address_channel();
      data_channel();
      if (core_recovering && core_exited && outstanding == 0) begin
        core_recovering = 1'b0;
      end
    end
  end

  task automatic address_channel();
    // a new request
    if (m_axi_arvalid && !address_active) begin
      address_active = 1'b1;
      address_rise = $realtime;

      // Bursts raised before the core side left reset belong to the blocks before it. The
      // first one after must wait until every earlier burst has returned.
      if (burst_switch_pending && address_rise >= core_switch_time) begin
        burst_switch_pending = 1'b0;
        request_index = core_target;
        if (outstanding > 0) begin
          fail($sformatf("burst requested after a core reset with %0d bursts still outstanding", outstanding));
        end
      end
    end

    // fields stay until arready
    if (address_held) begin
      if (!m_axi_arvalid) begin
        fail("arvalid dropped before arready");
      end else if ({m_axi_araddr, m_axi_arlen, m_axi_arsize} != address_held_fields[42:0]) begin
        fail($sformatf("read address changed before arready: %08h len %0d, then %08h len %0d",
                       address_held_fields[42:11], address_held_fields[10:3], m_axi_araddr, m_axi_arlen));
      end
    end
    address_held <= m_axi_arvalid && !m_axi_arready;
    address_held_fields <= {m_axi_araddr, m_axi_arlen, m_axi_arsize};

    if (m_axi_arvalid && m_axi_arready) begin
      stall = 0;
      address_active = 1'b0;
      if (verbose) begin
        $display("BENCH TRACE %0.3f ns: burst %08h len %0d, request %0d", $realtime / 1ns, m_axi_araddr, m_axi_arlen, request_index);
      end

      check_burst();
    end
  endtask

  task automatic check_burst();
    int block;
    logic [27:0] beat_address;
    if (m_axi_araddr[3:0] != 4'h0) begin
      fail($sformatf("burst address %08h not 16-byte aligned", m_axi_araddr));
    end
    if (m_axi_arlen > 8'd15) begin
      fail($sformatf("burst at %08h with arlen %0d", m_axi_araddr, m_axi_arlen));
    end
    if (m_axi_arsize != 3'b100) begin
      fail($sformatf("burst at %08h with arsize %b", m_axi_araddr, m_axi_arsize));
    end
    if (m_axi_arburst != 2'b01) begin
      fail($sformatf("burst at %08h with arburst %b", m_axi_araddr, m_axi_arburst));
    end
    if (int'(m_axi_araddr[7:0]) + 16 * (int'(m_axi_arlen) + 1) > 256) begin
      fail($sformatf("burst at %08h of %0d beats crosses a 256-byte boundary", m_axi_araddr, int'(m_axi_arlen) + 1));
    end
    if (outstanding >= 8) begin
      fail($sformatf("burst at %08h accepted with %0d bursts outstanding", m_axi_araddr, outstanding));
    end
    outstanding++;

    for (int beat = 0; beat <= int'(m_axi_arlen); beat++) begin
      beat_address = m_axi_araddr[31:4] + 28'(beat);
      block = -1;
      if (request_index >= request_total) begin
        fail($sformatf("DRAM beat %08h requested beyond the %0d expected", {beat_address, 4'h0}, request_total));
      end else begin
        block = block_of_request(request_index);
        if (beat_address != expected_request[request_index]) begin
          fail($sformatf("DRAM request %0d (block %0d beat %0d): expected beat %08h, got %08h",
                         request_index, block, request_index - block_request_start[block],
                         {expected_request[request_index], 4'h0}, {beat_address, 4'h0}));
        end
        requested[block]++;
        requests_checked++;
      end
      in_flight.push_back(block);
      request_index++;
    end
  endtask

  // Queued blocks fetch again from their first beat, so their counts start again.
  function automatic void restart_counts(input int index);
    int first;
    first = block_of_request(index);
    if (first < 0) begin
      return;
    end
    for (int block = first; block < block_total; block++) begin
      requested[block] = 0;
      returned[block] = 0;
    end
  endfunction

  task automatic data_channel();
    int block;
    if (core_recovering && core_exited && m_axi_rvalid && !m_axi_rready) begin
      fail("rready low for a burst left outstanding by a core reset");
    end
    if (m_axi_rvalid && m_axi_rready) begin
      stall = 0;
      if (in_flight.size() == 0) begin
        fail("read data accepted with no burst outstanding");
      end else begin
        block = in_flight.pop_front();
        if (block >= 0) begin
          returned[block]++;
        end
      end
      if (m_axi_rlast) begin
        outstanding--;
      end
    end
  endtask

  // SRAM macros
  // Every bank access is charged to the block at the head of the bench's own queue of the
  // descriptors that fetch cells. The fill writes each cell once, as a read of its word and the
  // write in the next cycle, and the drain then reads both words of each access of four cells
  // (scatter) or each word once for each of its cells (gather). Nothing else may enable a bank.
  localparam int BANKS = bank_watch::BANKS;
  localparam int BANK_ROWS = 2048;
  localparam int LLR_MACROS = llr_watch::MACROS;
  localparam int LLR_ROWS = 256;
  localparam int CHANNELS = 28;

  typedef struct {
    int block;
    int cells;
    bit gather;
    bit cut;
  } bank_block_t;

  bit table_configured [CHANNELS];
  int table_cells [CHANNELS];
  bit table_gather [CHANNELS];
  bank_block_t bank_blocks [$];
  int descriptors_taken;
  int cut_restart;

  // head block
  bit head_draining;
  int head_written;
  int head_read;
  int head_reads_needed;
  int bank_writes [BANKS];
  int bank_reads [BANKS];

  // Per row, the block whose fill last wrote it, with its writes and drain reads in that block.
  int row_block [BANKS][BANK_ROWS];
  int row_writes [BANKS][BANK_ROWS];
  int row_reads [BANKS][BANK_ROWS];
  bit read_waiting [BANKS];
  int read_waiting_row [BANKS];

  // LLR rows that hold a beat not yet read
  bit llr_full [LLR_MACROS][LLR_ROWS];
  int llr_reads_since_reset;
  int llr_beats_since_reset;

  bit memory_sample_in_reset;
  int memory_reset_samples;
  bit memories_armed;
  bit memories_named;

  initial begin
    descriptors_taken = 0;
    cut_restart = 0;
    memory_sample_in_reset = 1'b0;
    memory_reset_samples = 0;
    memories_armed = 1'b0;
    memories_named = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < BANK_ROWS; row++) begin
        row_block[bank][row] = -1;
        row_writes[bank][row] = 0;
        row_reads[bank][row] = 0;
      end
    end
    clear_memory_state();
  end

  // Everything a core reset drops: the table, the queue, the block in progress and the LLR FIFO.
  function automatic void clear_memory_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      table_configured[channel] = 1'b0;
      table_cells[channel] = 0;
      table_gather[channel] = 1'b0;
    end
    bank_blocks.delete();
    start_head();
    for (int bank = 0; bank < BANKS; bank++) begin
      read_waiting[bank] = 1'b0;
      read_waiting_row[bank] = 0;
    end
    for (int macro = 0; macro < LLR_MACROS; macro++) begin
      for (int row = 0; row < LLR_ROWS; row++) begin
        llr_full[macro][row] = 1'b0;
      end
    end
    llr_reads_since_reset = 0;
    llr_beats_since_reset = 0;
  endfunction

  function automatic void start_head();
    head_draining = 1'b0;
    head_written = 0;
    head_read = 0;
    head_reads_needed = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_writes[bank] = 0;
      bank_reads[bank] = 0;
    end
    if (bank_blocks.size() > 0) begin
      head_reads_needed = bank_blocks[0].gather ? bank_blocks[0].cells : 2 * ((bank_blocks[0].cells + 3) / 4);
    end
  endfunction

  function automatic void note_command(input logic [63:0] word);
    int channel;
    channel = int'(word[61:57]);
    if (word[63:62] == 2'b01 && channel < CHANNELS) begin
      table_configured[channel] = 1'b1;
      table_cells[channel] = (word[53] ? 64800 : 16200) / (2 * (int'(word[56:55]) + 1));
      table_gather[channel] = word[44];
    end else if (word[63:62] == 2'b10) begin
      if (channel < CHANNELS && table_configured[channel]) begin
        bank_blocks.push_back('{block: descriptors_taken, cells: table_cells[channel], gather: table_gather[channel], cut: 1'b0});
        if (bank_blocks.size() == 1) begin
          start_head();
        end
      end
      descriptors_taken++;
    end
  endfunction

  // A fabric reset closes the block as erased, so how much of it reaches the banks is open.
  function automatic void mark_cut(input int block);
    foreach (bank_blocks[index]) begin
      if (bank_blocks[index].block == block) begin
        bank_blocks[index].cut = 1'b1;
      end
    end
    cut_restart = fabric_jump_request;
  endfunction

  // cells of the head block in a bank word, from cell address a at bank (a/2) mod 8, row a/16
  function automatic int cells_in_word(input int bank, input int row);
    int word;
    word = 8 * row + bank;
    return int'(2 * word < bank_blocks[0].cells) + int'(2 * word + 1 < bank_blocks[0].cells);
  endfunction

  function automatic string head_text();
    string text;
    text = $sformatf("block %0d (%0d cells, %s order, %0d written, %0d of %0d drain reads; writes by bank",
                     bank_blocks[0].block, bank_blocks[0].cells, bank_blocks[0].gather ? "gather" : "scatter",
                     head_written, head_read, head_reads_needed);
    for (int bank = 0; bank < BANKS; bank++) begin
      text = {text, $sformatf(" %0d", bank_writes[bank])};
    end
    text = {text, ", reads"};
    for (int bank = 0; bank < BANKS; bank++) begin
      text = {text, $sformatf(" %0d", bank_reads[bank])};
    end
    return {text, ")"};
  endfunction

  function automatic void next_head();
    if (verbose) begin
      $display("BENCH TRACE %0.3f ns: banks done with %s", $realtime / 1ns, head_text());
    end
    void'(bank_blocks.pop_front());
    start_head();
  endfunction

  // The cells of the block after a cut block need its beats, which are fetched again after the reset.
  function automatic bit cut_block_over();
    return bank_blocks.size() > 1 && fabric_jump_done >= cut_restart && returned[bank_blocks[1].block] > 0;
  endfunction

  function automatic void bank_write(input int bank, input int row);
    if (bank_blocks.size() > 0 && bank_blocks[0].cut && cut_block_over()) begin
      next_head();
    end
    if (bank_blocks.size() == 0) begin
      fail($sformatf("bank %0d row %0d written with no block to fill", bank, row));
      return;
    end
    if (cells_in_word(bank, row) == 0) begin
      fail($sformatf("bank %0d row %0d written, which holds no cell of %s", bank, row, head_text()));
    end
    if (bank_blocks[0].cut) begin
      return;
    end
    if (head_draining) begin
      fail($sformatf("bank %0d row %0d written before the drain read its last word, %s", bank, row, head_text()));
      return;
    end
    if (row_block[bank][row] != bank_blocks[0].block) begin
      row_block[bank][row] = bank_blocks[0].block;
      row_writes[bank][row] = 0;
      row_reads[bank][row] = 0;
    end
    row_writes[bank][row]++;
    bank_writes[bank]++;
    head_written++;
    if (cells_in_word(bank, row) > 0 && row_writes[bank][row] > cells_in_word(bank, row)) begin
      fail($sformatf("bank %0d row %0d written %0d times for its %0d cells, %s",
                     bank, row, row_writes[bank][row], cells_in_word(bank, row), head_text()));
    end
    if (head_written == bank_blocks[0].cells) begin
      head_draining = 1'b1;
      if (verbose) begin
        $display("BENCH TRACE %0.3f ns: banks filled with %s", $realtime / 1ns, head_text());
      end
    end
  endfunction

  function automatic void bank_read(input int bank, input int row);
    int needed;
    if (bank_blocks.size() == 0) begin
      fail($sformatf("bank %0d row %0d read with no cell to write and no block to drain", bank, row));
      return;
    end
    if (bank_blocks[0].cut) begin
      return;
    end
    if (!head_draining) begin
      fail($sformatf("bank %0d row %0d read without a write of the row in the next cycle, and the fill is not over, %s",
                     bank, row, head_text()));
      return;
    end
    needed = bank_blocks[0].gather ? cells_in_word(bank, row) : int'(4 * ((8 * row + bank) / 2) < bank_blocks[0].cells);
    if (needed == 0) begin
      fail($sformatf("bank %0d row %0d read by the drain, which needs no word of it, %s", bank, row, head_text()));
    end else if (cells_in_word(bank, row) > 0 && row_block[bank][row] != bank_blocks[0].block) begin
      fail($sformatf("bank %0d row %0d read by the drain, not written in the fill, %s", bank, row, head_text()));
    end else begin
      if (row_block[bank][row] != bank_blocks[0].block) begin
        row_block[bank][row] = bank_blocks[0].block;
        row_writes[bank][row] = 0;
        row_reads[bank][row] = 0;
      end
      row_reads[bank][row]++;
      if (row_reads[bank][row] > needed) begin
        fail($sformatf("bank %0d row %0d read %0d times by the drain, %0d needed, %s",
                       bank, row, row_reads[bank][row], needed, head_text()));
      end
    end
    bank_reads[bank]++;
    head_read++;
    if (head_read == head_reads_needed) begin
      next_head();
    end
  endfunction

  function automatic void llr_access(input int macro, input bit write, input int row);
    if (write) begin
      if (llr_full[macro][row]) begin
        fail($sformatf("LLR macro %0d row %0d written over a beat that was not read", macro, row));
      end
      llr_full[macro][row] = 1'b1;
    end else begin
      if (!llr_full[macro][row]) begin
        fail($sformatf("LLR macro %0d row %0d read with no beat written to it", macro, row));
      end
      llr_full[macro][row] = 1'b0;
      llr_reads_since_reset++;
    end
  endfunction

  function automatic string access_text(input bit write);
    string text;
    text = write ? "written" : "read";
    return text;
  endfunction

  // Each model names itself, and every bank and LLR macro must be found exactly once.
  function automatic void check_memory_names();
    int count [BANKS];
    int bank;
    string text;
    text = "";
    for (bank = 0; bank < BANKS; bank++) begin
      count[bank] = 0;
    end
    foreach (bank_watch::bank_names[index]) begin
      bank = bank_watch::bank_of(bank_watch::bank_names[index]);
      if (bank >= 0) begin
        count[bank]++;
      end
      text = {text, " ", bank_watch::bank_names[index]};
    end
    for (bank = 0; bank < BANKS; bank++) begin
      if (count[bank] != 1) begin
        fail($sformatf("bank %0d has %0d models; models found:%s", bank, count[bank], text));
      end
    end
    if (bank_watch::bank_names.size() != BANKS) begin
      fail($sformatf("%0d bank models found, %0d expected:%s", bank_watch::bank_names.size(), BANKS, text));
    end
    if (llr_watch::llr_names.size() != LLR_MACROS) begin
      fail($sformatf("%0d LLR macro models found, %0d expected", llr_watch::llr_names.size(), LLR_MACROS));
    end
  endfunction

  // Pins sampled at a rising edge were launched by the edge before, which the reset flag of
  // that edge describes. The flip-flops take the synchronized reset at the edge after it, so
  // an access of the block in progress may still come at the first edge. Accesses are judged
  // from the end of the power-up reset.
  always @(negedge clk) begin
    if (options_ready && !run_over) begin
      if (!memories_named) begin
        memories_named = 1'b1;
        check_memory_names();
      end
      if (memory_sample_in_reset) begin
        memory_reset_samples++;
        if (memories_armed && memory_reset_samples > 1) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (bank_watch::bank_enable[bank]) begin
              fail($sformatf("bank %0d row %0d %s during core reset", bank, bank_watch::bank_row[bank], access_text(bank_watch::bank_write[bank])));
            end
          end
          for (int macro = 0; macro < LLR_MACROS; macro++) begin
            if (llr_watch::llr_enable[macro]) begin
              fail($sformatf("LLR macro %0d row %0d %s during core reset", macro, llr_watch::llr_row[macro], access_text(llr_watch::llr_write[macro])));
            end
          end
        end
        memories_armed = 1'b1;
        clear_memory_state();
      end else begin
        memory_reset_samples = 0;
        if (memories_armed) begin
          check_memory_pins();
        end
      end
    end
  end

  task automatic check_memory_pins();
    // A read not followed by a write of its row belongs to the drain.
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_waiting[bank] && !(bank_watch::bank_enable[bank] && bank_watch::bank_write[bank] && bank_watch::bank_row[bank] == read_waiting_row[bank])) begin
        read_waiting[bank] = 1'b0;
        bank_read(bank, read_waiting_row[bank]);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_watch::bank_enable[bank] && bank_watch::bank_write[bank]) begin
        if (!read_waiting[bank]) begin
          fail($sformatf("bank %0d row %0d written without a read of the row in the cycle before", bank, bank_watch::bank_row[bank]));
        end
        read_waiting[bank] = 1'b0;
        bank_write(bank, bank_watch::bank_row[bank]);
      end else if (bank_watch::bank_enable[bank]) begin
        read_waiting[bank] = 1'b1;
        read_waiting_row[bank] = bank_watch::bank_row[bank];
      end
    end

    for (int macro = 0; macro < LLR_MACROS; macro++) begin
      if (llr_watch::llr_enable[macro]) begin
        llr_access(macro, llr_watch::llr_write[macro], llr_watch::llr_row[macro]);
      end
    end
  endtask

  // With every beat out, every block has been filled and drained and the LLR FIFO is empty.
  task automatic check_memories_at_end();
    int unread;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_waiting[bank]) begin
        read_waiting[bank] = 1'b0;
        bank_read(bank, read_waiting_row[bank]);
      end
    end
    if (bank_blocks.size() > 1 || bank_blocks.size() == 1 && !bank_blocks[0].cut) begin
      fail($sformatf("%0d blocks not filled and drained at the end, the first is %s", bank_blocks.size(), head_text()));
    end
    unread = 0;
    for (int macro = 0; macro < LLR_MACROS; macro++) begin
      for (int row = 0; row < LLR_ROWS; row++) begin
        unread += int'(llr_full[macro][row]);
      end
    end
    if (unread > 0) begin
      fail($sformatf("%0d LLR macro rows hold a beat that was never read", unread));
    end
    if (llr_reads_since_reset != llr_beats_since_reset) begin
      fail($sformatf("%0d reads of the LLR macros for %0d LLR beats since the last core reset", llr_reads_since_reset, llr_beats_since_reset));
    end
  endtask

  // script
  task automatic load_vectors();
    string stem;
    int file;
    stem = {"tests/cases/", test_name};
    file = $fopen({stem, ".script.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("no vectors for run %s under tests/cases/", test_name));
      end_run();
      return;
    end
    $fclose(file);
    $readmemh({stem, ".script.hex"}, script);
    $readmemh({stem, ".llr.hex"}, expected_beat);
    $readmemh({stem, ".ar.hex"}, expected_request);
    $readmemh({stem, ".blocks.hex"}, block_table);

    if (script[0][71:64] != OP_TOTALS) begin
      fail("script does not start with its totals");
    end
    beat_total = int'(script[0][23:0]);
    request_total = int'(script[0][47:24]);
    block_total = int'(script[0][63:48]);
    for (int block = 0; block < block_total; block++) begin
      block_beat_start[block] = int'(block_table[block][107:84]);
      block_beat_count[block] = int'(block_table[block][83:68]);
      block_request_start[block] = int'(block_table[block][67:44]);
      block_request_count[block] = int'(block_table[block][43:28]);
      block_span_limit[block] = int'(block_table[block][27:4]);
      block_cut[block] = block_table[block][0];
    end
    stall_limit = 40 * beat_total + 100000;
  endtask

  task automatic apply_setup(input logic [63:0] data);
    latency_ns = int'(data[15:0]);
    llr_ready_percent = int'(data[23:16]);
    arready_percent = int'(data[31:24]);
    rvalid_percent = int'(data[39:32]);
    command_gap_percent = int'(data[47:40]);
    jitter_ns = int'(data[63:48]);
  endtask

  task automatic wait_outstanding();
    int waited;
    waited = 0;
    while (outstanding < 2 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding < 2) begin
      fail("core reset: fewer than two bursts outstanding");
    end
  endtask

  task automatic start_core_reset(input logic [63:0] data, input string length);
    $display("BENCH INFO %0.3f ns: rst_n low for %s at LLR beat %0d, request %0d, %0d bursts outstanding",
             $realtime / 1ns, length, beat_index, request_index, outstanding);
    llr_jump_target = int'(data[23:0]);
    core_target = int'(data[47:24]);
    core_exited = 1'b0;
    core_recovering = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic arm_core_switch();
    core_switch_commands = commands_taken;
    core_switch_pending = 1'b1;
  endtask

  // With after_bursts clear the reset starts at once, whatever the bursts, for example
  // while the LLR sink is stopped and the pipeline is full.
  task automatic core_reset(input logic [63:0] data, input bit after_bursts);
    if (after_bursts) begin
      wait_outstanding();
    end
    start_core_reset(data, $sformatf("%0d clk cycles", int'(data[63:48])));
    repeat (int'(data[63:48])) @(negedge clk);
    rst_n = 1'b1;
    arm_core_switch();
  endtask

  // pulse shape
  realtime pulse_start;
  int clk_edges;
  int aclk_edges;

  // A negative count wanted accepts any number of edges.
  task automatic check_pulse(input string pin, input int clk_count, input int aclk_count, input int clk_wanted, input int aclk_wanted);
    $display("BENCH INFO %0.3f ns: %s high again after %0.3f ns, over %0d clk and %0d aclk rising edges",
             $realtime / 1ns, pin, ($realtime - pulse_start) / 1ns, clk_count, aclk_count);
    if ((clk_wanted >= 0 && clk_count != clk_wanted) || (aclk_wanted >= 0 && aclk_count != aclk_wanted)) begin
      fail($sformatf("%s pulse held %0d clk and %0d aclk edges, not %0d and %0d", pin, clk_count, aclk_count, clk_wanted, aclk_wanted));
    end
  endtask

  // The pulse starts just after an aclk edge that closely follows a clk edge, and ends just
  // after the next clk edge. It lasts almost a clk period, holds one clk edge and no aclk edge.
  task automatic core_pulse(input logic [63:0] data);
    wait_outstanding();
    do begin
      @(posedge aclk);
    end while ($realtime - clk_rise > PULSE_PHASE_NS * 1ns);
    #1ps;
    start_core_reset(data, "one clk edge");
    pulse_start = $realtime;
    clk_edges = clk_cycle;
    aclk_edges = aclk_cycle;
    @(posedge clk);
    #1ps;
    rst_n = 1'b1;
    check_pulse("rst_n", clk_cycle - clk_edges, aclk_cycle - aclk_edges, 1, 0);

    // A word taken before the reset reaches the core side would be lost with the queue, so
    // the next one waits until outputs launched in reset have been seen.
    repeat (2) @(posedge clk);
    @(negedge clk);
    arm_core_switch();
  endtask

  task automatic start_fabric_reset(input logic [63:0] data, input string length);
    int cut;
    cut = int'(data[47:24]);
    if (cut != NO_BLOCK) begin
      if (requested[cut] <= PREFETCH_BEATS || returned[cut] >= block_request_count[cut]) begin
        fail($sformatf("aresetn: block %0d is not filling (%0d of %0d beats requested, %0d returned)",
                       cut, requested[cut], block_request_count[cut], returned[cut]));
      end
    end
    $display("BENCH INFO %0.3f ns: aresetn low for %s at LLR beat %0d, request %0d, %0d bursts outstanding, arvalid %b arready %b",
             $realtime / 1ns, length, beat_index, request_index, outstanding, m_axi_arvalid, m_axi_arready);
    fabric_target = int'(data[23:0]);
    fabric_jump_request++;
    if (cut != NO_BLOCK) begin
      mark_cut(cut);
    end
    aresetn = 1'b0;
  endtask

  task automatic fabric_reset(input logic [63:0] data);
    @(negedge aclk);
    start_fabric_reset(data, $sformatf("%0d aclk cycles", int'(data[63:48])));
    repeat (int'(data[63:48])) @(negedge aclk);
    aresetn = 1'b1;
    @(negedge clk);
  endtask

  // With bit 48 of its argument set, a pulse starts only while a burst address waits for
  // arready, so that the address is still held when the pin rises.
  function automatic bit address_wanted(input logic [63:0] data);
    return data[48] && !(m_axi_arvalid && !m_axi_arready);
  endfunction

  // The pulse starts just after a clk edge that has an aclk edge before the next one, and
  // ends just before that next clk edge, so it holds one aclk edge and no clk edge.
  task automatic fabric_pulse(input logic [63:0] data);
    do begin
      @(posedge clk);
      #1ps;
    end while (aclk_rise + aclk_period_ns * 1ns > clk_rise + (clk_period_ns - 0.01) * 1ns || address_wanted(data));
    start_fabric_reset(data, "one aclk edge");
    pulse_start = $realtime;
    clk_edges = clk_cycle;
    aclk_edges = aclk_cycle;
    @(posedge aclk);
    #(clk_rise + (clk_period_ns - 0.002) * 1ns - $realtime);
    aresetn = 1'b1;
    check_pulse("aresetn", clk_cycle - clk_edges, aclk_cycle - aclk_edges, 0, 1);
    @(negedge clk);
  endtask

  // The pulse falls just before an aclk edge and rises just after the next one, the shortest
  // that holds two aclk edges. The fabric side catches it at the second edge, before the pin
  // rises, so arvalid and rready must stay low from the fall to the end of the fabric reset.
  task automatic fabric_two_edge_pulse(input logic [63:0] data);
    do begin
      @(posedge aclk);
      #1ps;
    end while (address_wanted(data));
    #((aclk_period_ns - PULSE_MARGIN_NS) * 1ns - 1ps);
    start_fabric_reset(data, "two aclk edges");
    pulse_start = $realtime;
    clk_edges = clk_cycle;
    aclk_edges = aclk_cycle;
    repeat (2) @(posedge aclk);
    #(PULSE_MARGIN_NS * 1ns);
    aresetn = 1'b1;
    check_pulse("aresetn", clk_cycle - clk_edges, aclk_cycle - aclk_edges, -1, 2);
    @(negedge clk);
  endtask

  task automatic expect_beats(input int low, input int high);
    if (beat_index < low || beat_index >= high) begin
      fail($sformatf("%0d LLR beats out at script line %0d, %0d to %0d expected", beat_index, script_line, low, high - 1));
    end
  endtask

  // The figure counts the cells of every block after the first over the clk cycles from the
  // last beat of the first block to the last beat of the last one, so it spans whole block
  // periods in steady state and leaves out the first fetch.
  task automatic report_figure(input logic [63:0] data);
    int first;
    int last;
    longint cells;
    longint cycles;
    first = int'(data[15:0]);
    last = int'(data[31:16]);
    cells = longint'(data[63:32]);
    cycles = block_last_cycle[last] - block_last_cycle[first];
    if (cycles <= 0) begin
      fail("no block period to measure");
    end else begin
      $display("BENCH INFO %0d cells in %0d clk cycles, from the last beat of block %0d to that of block %0d",
               cells, cycles, first, last);
      $display("FIGURE qam256_cells_per_kcycle %0d", cells * 1000 / cycles);
    end
  endtask

  // The script drives the ports on falling edges. Verilator lets a process woken by a rising
  // edge update an input before the design samples it, so driving there would race.
  int script_line;

  initial begin : run_script
    logic [7:0] code;
    logic [63:0] data;
    int waited;

    rst_n = 1'b0;
    aresetn = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    block_total = 0;
    beat_total = 0;
    request_total = 0;
    stall_limit = 100000;
    wait (options_ready);
    load_vectors();

    // both resets at the start
    repeat (8) @(negedge aclk);
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    for (int pc = 1; pc < MAX_OPS && !run_over; pc++) begin
      script_line = pc;
      code = script[pc][71:64];
      data = script[pc][63:0];
      if (code == OP_END) begin
        break;
      end
      case (code)
        OP_COMMAND: send_command(data);
        OP_WAIT_BEATS: begin
          while (beat_index < int'(data[23:0])) @(negedge clk);
        end
        OP_IDLE: repeat (int'(data[31:0])) @(negedge clk);
        OP_SETUP: apply_setup(data);
        OP_WAIT_RETURNED: begin
          while (returned[int'(data[23:0])] < int'(data[47:24])) @(negedge clk);
        end
        OP_WAIT_REQUESTED: begin
          while (requested[int'(data[23:0])] < int'(data[47:24])) @(negedge clk);
        end
        OP_CORE_RESET: core_reset(data, 1'b1);
        OP_CORE_RESET_NOW: core_reset(data, 1'b0);
        OP_FABRIC_RESET: fabric_reset(data);
        OP_CORE_PULSE: core_pulse(data);
        OP_FABRIC_PULSE: fabric_pulse(data);
        OP_FABRIC_TWO_EDGES: fabric_two_edge_pulse(data);
        OP_EXPECT_BEATS: expect_beats(int'(data[23:0]), int'(data[47:24]));
        OP_FIGURE: report_figure(data);
        default: fail($sformatf("unknown script operation %02h at line %0d", code, pc));
      endcase
    end

    // every beat delivered, every burst returned, then nothing more
    while (beat_index < beat_total) @(negedge clk);
    waited = 0;
    while ((request_index < request_total || outstanding > 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (request_index != request_total) begin
      fail($sformatf("%0d DRAM beats requested, %0d expected", request_index, request_total));
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d bursts outstanding at the end", outstanding));
    end
    repeat (500) @(negedge clk);
    if (!run_over) begin
      check_memories_at_end();
      end_run();
    end
  end

endmodule
