// llr_fifo: random traffic on both sides, order and rate checks
`timescale 1ns/1ps

module tb_llr_fifo;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [47:0] llr_data;
  logic [15:0] llr_tag;

  int unsigned write_count = 0;
  int unsigned read_count = 0;
  int unsigned errors = 0;
  int          in_percent = 100;
  int          out_percent = 100;
  bit          in_taken = 1'b0;

  always #0.5 clk = !clk;

  llr_fifo dut (
    .clk      (clk),
    .reset    (reset),
    .port_reset (reset),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data (llr_data),
    .llr_tag  (llr_tag)
  );

  function automatic logic [63:0] pattern(int unsigned index);
    return {index[15:0], index * 32'h9e3779b1, index[15:0] ^ 16'h5a5a};
  endfunction

  // source and sink
  always @(posedge clk) begin
    if (!reset) begin
      if (in_valid && in_ready) begin
        write_count <= write_count + 1;
        in_taken = 1'b1;
      end
      if (llr_valid && llr_ready) begin
        if ({llr_tag, llr_data} !== pattern(read_count)) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR beat %0d: got %h expected %h", read_count, {llr_tag, llr_data}, pattern(read_count));
          end
        end
        read_count <= read_count + 1;
      end
    end
  end

  always @(negedge clk) begin
    if (!in_valid || in_taken) begin
      in_taken = 1'b0;
      in_valid <= ($urandom_range(99) < in_percent);
    end
    in_data <= pattern(write_count);
    llr_ready <= ($urandom_range(99) < out_percent);
  end

  // The holding register of a macro must be free whenever a new beat meets a read there.
  always @(posedge clk) begin
    if (!reset) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (dut.incoming[macro] && dut.hold_valid[macro] && dut.reading[macro]) begin
          errors++;
          $display("ERROR holding register overrun on macro %0d", macro);
        end
      end
      if (llr_valid === 1'bx || (llr_valid && ^{llr_tag, llr_data} === 1'bx)) begin
        errors++;
        $display("ERROR unknown output");
      end
    end
  end

  task automatic phase(input string name, input int in_p, input int out_p, input int cycles);
    in_percent = in_p;
    out_percent = out_p;
    repeat (cycles) @(posedge clk);
    $display("phase %-12s written %0d read %0d", name, write_count, read_count);
  endtask

  int unsigned rate_start;
  int unsigned rate_reads;

  initial begin
    repeat (5) @(posedge clk);
    reset = 1'b0;

    phase("random", 50, 50, 20000);
    phase("fill", 100, 0, 2000);
    if (!(write_count - read_count >= 512)) begin
      errors++;
      $display("ERROR only %0d beats held when full", write_count - read_count);
    end
    phase("drain", 0, 100, 2000);
    phase("bursty", 90, 30, 10000);
    phase("slow-in", 20, 90, 10000);

    // full rate
    in_percent = 100;
    out_percent = 100;
    repeat (200) @(posedge clk);
    rate_start = read_count;
    repeat (1000) @(posedge clk);
    rate_reads = read_count - rate_start;
    $display("full rate: %0d beats in 1000 cycles", rate_reads);
    if (rate_reads != 1000) begin
      errors++;
      $display("ERROR throughput below one beat per cycle");
    end

    // reset with beats inside, then check it comes back empty and in order
    reset = 1'b1;
    repeat (3) @(posedge clk);
    write_count = 0;
    read_count = 0;
    reset = 1'b0;
    phase("after-reset", 60, 60, 10000);

    in_percent = 0;
    out_percent = 100;
    repeat (1200) @(posedge clk);
    if (write_count != read_count) begin
      errors++;
      $display("ERROR lost beats: written %0d read %0d", write_count, read_count);
    end

    if (errors == 0) begin
      $display("PASS tb_llr_fifo");
    end else begin
      $display("FAIL tb_llr_fifo errors=%0d", errors);
    end
    $finish;
  end

endmodule
