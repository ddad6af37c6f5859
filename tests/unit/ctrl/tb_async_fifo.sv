// async_fifo: two unrelated clocks, random handshakes and resets on either side
`timescale 1ns/1ps

module tb_async_fifo;

  localparam int WIDTH = 40;

  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wpin_reset = 1'b1;
  logic             rpin_reset = 1'b1;
  logic [1:0]       wsync;
  logic [1:0]       rsync;
  logic             wreset;
  logic             rreset;
  logic             wvalid = 1'b0;
  logic             wready;
  logic [WIDTH-1:0] wdata = '0;
  logic             rvalid;
  logic             rready = 1'b0;
  logic [WIDTH-1:0] rdata;

  int unsigned write_seq = 0;
  int unsigned wiped_below = 0;
  int unsigned floor_seq = 0;
  longint      last_seq = -1;
  bit          gap_allowed = 1'b1;
  int unsigned reads = 0;
  int unsigned errors = 0;
  int          wpercent = 70;
  int          rpercent = 70;
  bit          wtaken = 1'b0;

  always #0.5 wclk = !wclk;
  always #0.6835 rclk = !rclk;

  // each side sees both resets, as at the top level
  sync_2ff #(.WIDTH(2)) u_wsync (.clk(wclk), .d({wpin_reset, rpin_reset}), .q(wsync));
  sync_2ff #(.WIDTH(2)) u_rsync (.clk(rclk), .d({rpin_reset, wpin_reset}), .q(rsync));
  assign wreset = wsync[1] || wsync[0];
  assign rreset = rsync[1] || rsync[0];

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (
    .wclk  (wclk),
    .wreset(wreset),
    .wvalid(wvalid),
    .wready(wready),
    .wdata (wdata),
    .rclk  (rclk),
    .rreset(rreset),
    .rvalid(rvalid),
    .rready(rready),
    .rdata (rdata)
  );

  function automatic logic [WIDTH-1:0] pattern(int unsigned seq);
    logic [7:0] check;
    check = seq[7:0] ^ seq[15:8] ^ seq[23:16] ^ 8'ha5;
    return {check, seq};
  endfunction

  // writer
  always @(posedge wclk) begin
    if (wreset) begin
      wiped_below <= write_seq;
    end else if (wvalid && wready) begin
      write_seq <= write_seq + 1;
      wtaken = 1'b1;
    end
  end

  always @(negedge wclk) begin
    if (!wvalid || wtaken || wreset) begin
      wtaken = 1'b0;
      wvalid <= ($urandom_range(99) < wpercent);
    end
    wdata <= pattern(write_seq);
  end

  // reader
  always @(posedge rclk) begin
    if (rreset) begin
      floor_seq <= wiped_below;
      gap_allowed <= 1'b1;
    end else if (rvalid && rready) begin
      if (rdata[31:0] < floor_seq) begin
        errors++;
        $display("ERROR %0t stale word %0d read after reset (floor %0d)", $time, rdata[31:0], floor_seq);
      end
      if (rdata !== pattern(rdata[31:0])) begin
        errors++;
        $display("ERROR %0t corrupt word %h", $time, rdata);
      end
      if (longint'(rdata[31:0]) <= last_seq) begin
        errors++;
        $display("ERROR %0t word %0d after %0d", $time, rdata[31:0], last_seq);
      end else if (longint'(rdata[31:0]) != last_seq + 1 && !gap_allowed) begin
        errors++;
        $display("ERROR %0t lost words between %0d and %0d", $time, last_seq, rdata[31:0]);
      end
      last_seq <= longint'(rdata[31:0]);
      gap_allowed <= 1'b0;
      reads <= reads + 1;
    end
  end

  always @(negedge rclk) begin
    rready <= ($urandom_range(99) < rpercent);
  end

  task automatic run(input int wp, input int rp, input int cycles);
    wpercent = wp;
    rpercent = rp;
    repeat (cycles) @(posedge wclk);
  endtask

  initial begin
    repeat (10) @(posedge wclk);
    wpin_reset = 1'b0;
    rpin_reset = 1'b0;

    run(70, 70, 10000);
    run(100, 20, 3000);
    run(20, 100, 3000);
    run(100, 100, 3000);

    for (int trial = 0; trial < 40; trial++) begin
      run($urandom_range(10, 100), $urandom_range(10, 100), $urandom_range(20, 400));
      if (trial % 2 == 0) begin
        wpin_reset = 1'b1;
      end else begin
        rpin_reset = 1'b1;
      end
      repeat ($urandom_range(4, 12)) @(posedge wclk);
      #($urandom_range(0, 900) * 0.001);
      wpin_reset = 1'b0;
      rpin_reset = 1'b0;
    end

    // drain and check nothing was lost since the last reset
    run(100, 100, 2000);
    run(0, 100, 200);
    if (last_seq + 1 != longint'(write_seq)) begin
      errors++;
      $display("ERROR final: last read %0d, written %0d", last_seq, write_seq);
    end
    $display("words written %0d, read %0d", write_seq, reads);
    if (errors == 0 && reads > 10000) begin
      $display("PASS tb_async_fifo");
    end else begin
      $display("FAIL tb_async_fifo errors=%0d", errors);
    end
    $finish;
  end

  // full throughput check in the middle of the run
  int unsigned window_reads;
  initial begin
    wait (wpercent == 100 && rpercent == 100);
    repeat (500) @(posedge rclk);
    window_reads = reads;
    repeat (1000) @(posedge rclk);
    $display("reads in 1000 read cycles with both sides always ready: %0d", reads - window_reads);
    if (reads - window_reads < 990) begin
      errors++;
      $display("ERROR read side below full rate");
    end
  end

endmodule
