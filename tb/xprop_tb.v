// Four-state reset check of the gate-level netlist
`timescale 1ns/1ps

module xprop_tb;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n = 1'b0;
  reg aresetn = 1'b0;

  always #0.4715 clk = !clk;
  always #0.625 aclk = !aclk;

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

  // Inputs other than clocks and resets stay idle, with llr_ready high.
  t2_demap dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // control outputs
  localparam OUTPUTS = 6;

  function [8*16-1:0] output_name;
    input integer index;
    case (index)
      0: output_name = "cmd_ready";
      1: output_name = "llr_valid";
      2: output_name = "m_axi_arvalid";
      3: output_name = "m_axi_rready";
      4: output_name = "m_axi_arsize";
      5: output_name = "m_axi_arburst";
    endcase
  endfunction

  function known;
    input integer index;
    case (index)
      0: known = (^cmd_ready !== 1'bx);
      1: known = (^llr_valid !== 1'bx);
      2: known = (^m_axi_arvalid !== 1'bx);
      3: known = (^m_axi_rready !== 1'bx);
      4: known = (^m_axi_arsize !== 1'bx);
      5: known = (^m_axi_arburst !== 1'bx);
    endcase
  endfunction

  function [8*8-1:0] value_text;
    input integer index;
    case (index)
      0: value_text = {"1'b", cmd_ready ? "1" : "0"};
      1: value_text = {"1'b", llr_valid ? "1" : "0"};
      2: value_text = {"1'b", m_axi_arvalid ? "1" : "0"};
      3: value_text = {"1'b", m_axi_rready ? "1" : "0"};
      4: value_text = {"3'b", m_axi_arsize[2] ? "1" : "0", m_axi_arsize[1] ? "1" : "0",
                       m_axi_arsize[0] ? "1" : "0"};
      5: value_text = {"2'b", m_axi_arburst[1] ? "1" : "0", m_axi_arburst[0] ? "1" : "0"};
    endcase
  endfunction

  // Every output is sampled on both falling clock edges through a window that
  // starts 25 ns after the reset pin rises, the latest end of reset.
  localparam real SETTLE_NS = 25.0;
  localparam real WINDOW_NS = 25.0;

  reg sampling = 1'b0;
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  integer failures = 0;
  integer index;

  integer sampled;

  task sample;
    begin
      for (sampled = 0; sampled < OUTPUTS; sampled = sampled + 1) begin
        samples[sampled] = samples[sampled] + 1;
        if (!known(sampled)) begin
          if (unknown[sampled] == 0) first_unknown[sampled] = $realtime;
          unknown[sampled] = unknown[sampled] + 1;
        end
      end
    end
  endtask

  always @(negedge clk) if (sampling) sample;
  always @(negedge aclk) if (sampling) sample;

  task check_window;
    input [8*16-1:0] phase;
    input real release_ns;
    begin
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        samples[index] = 0;
        unknown[index] = 0;
      end
      #(SETTLE_NS);
      sampling = 1'b1;
      #(WINDOW_NS);
      sampling = 1'b0;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown[index] == 0) begin
          $display("xprop %0s: %0s known in %0d samples from %0.1f to %0.1f ns, last %0s: pass",
                   phase, output_name(index), samples[index], release_ns + SETTLE_NS,
                   release_ns + SETTLE_NS + WINDOW_NS, value_text(index));
        end else begin
          $display("xprop %0s: %0s unknown in %0d of %0d samples, first at %0.3f ns: FAIL",
                   phase, output_name(index), unknown[index], samples[index], first_unknown[index]);
          failures = failures + 1;
        end
      end
    end
  endtask

  // the reset must be seen at the ports while it is held
  reg watch_core = 1'b0;
  reg watch_fabric = 1'b0;
  reg core_seen = 1'b0;
  reg fabric_seen = 1'b0;

  always @(negedge clk) if (watch_core && cmd_ready === 1'b0 && llr_valid === 1'b0) core_seen = 1'b1;
  always @(negedge aclk) if (watch_fabric && m_axi_rready === 1'b0) fabric_seen = 1'b1;

  task check_taken;
    input [8*16-1:0] phase;
    input [8*40-1:0] what;
    input seen;
    begin
      if (seen) begin
        $display("xprop %0s: %0s while held: pass", phase, what);
      end else begin
        $display("xprop %0s: %0s never seen while held: FAIL", phase, what);
        failures = failures + 1;
      end
    end
  endtask

  real release_ns;

  initial begin
    // With +no_power_up_rst_n only aresetn is asserted at power-up, which
    // breaks the rule that both resets start together. The check must fail.
    if ($test$plusargs("no_power_up_rst_n")) begin
      rst_n = 1'b1;
      $display("xprop: rst_n is not asserted at power-up");
    end

    // power-up, both resets together
    #20.3;
    rst_n = 1'b1;
    aresetn = 1'b1;
    release_ns = $realtime;
    check_window("power-up", release_ns);

    // rst_n alone
    #5.0;
    rst_n = 1'b0;
    watch_core = 1'b1;
    #10.0;
    rst_n = 1'b1;
    watch_core = 1'b0;
    release_ns = $realtime;
    check_taken("rst_n", "cmd_ready and llr_valid low", core_seen);
    check_window("rst_n", release_ns);

    // aresetn alone
    #5.0;
    aresetn = 1'b0;
    watch_fabric = 1'b1;
    #10.0;
    aresetn = 1'b1;
    watch_fabric = 1'b0;
    release_ns = $realtime;
    check_taken("aresetn", "m_axi_rready low", fabric_seen);
    check_window("aresetn", release_ns);

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d checks", failures);
    end
    $finish;
  end

endmodule
