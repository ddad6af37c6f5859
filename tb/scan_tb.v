// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 4096;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg [15:0] scan_in = 16'd0;

  // both clocks at 200 MHz, in phase
  always #2.5 clk = !clk;
  always #2.5 aclk = !aclk;

  wire cmd_ready;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire llr_valid;
  wire [47:0] llr_data;
  wire [15:0] llr_tag;
  wire [15:0] scan_out;

  t2_demap dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .aclk         (aclk),
    .aresetn      (1'b1),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (64'd0),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_rdata  (128'd0),
    .m_axi_rresp  (2'b00),
    .m_axi_rlast  (1'b0),
    .m_axi_rvalid (1'b0),
    .m_axi_rready (m_axi_rready),
    .llr_valid    (llr_valid),
    .llr_ready    (1'b1),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // expected chain lengths, one hex number a line
  reg [8*1024-1:0] lengths_file;
  reg [31:0] length [0:CHAINS-1];
  integer longest;
  integer pattern_length;
  integer cycles;

  // Each chain gets its own pseudo-random stream, so a chain that is short,
  // long, crossed with another or stuck shows as a mismatch.
  reg [30:0] lfsr [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer delay;
  integer unknown [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer failures;
  reg expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(lengths_file, length);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 31'h1234567 + 31'h0b504f3 * chain;
      sent[chain] = 0;
      unknown[chain] = 0;
      wrong[chain] = 0;
      first_bad[chain] = -1;
      compared[chain] = 0;
    end
    pattern_length = longest + 64;
    cycles = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end
    $display("scan: longest chain %0d flops, %0d-bit pattern, %0d shift cycles at 5.0 ns",
             longest, pattern_length, cycles);

    // Inputs change on the falling edge. The output seen before rising edge
    // cycle + 1 is the bit sent length cycles earlier, inverted when the chain
    // has an odd number of stages.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        delay = length[chain];
        if (cycle + 1 >= delay) begin
          expected = sent[chain][cycle + 1 - delay] ^ delay[0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (unknown[chain] == 0 && wrong[chain] == 0) begin
        $display("scan chain %0d: %0d flops, %0s, %0d bits match: pass", chain, length[chain],
                 length[chain] % 2 ? "inverting" : "not inverting", compared[chain]);
      end else begin
        $display("scan chain %0d: %0d flops expected, %0d of %0d bits wrong, %0d unknown, first at cycle %0d: FAIL",
                 chain, length[chain], wrong[chain], compared[chain], unknown[chain], first_bad[chain]);
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
