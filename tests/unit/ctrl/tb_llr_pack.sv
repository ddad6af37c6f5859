// llr_pack: packing of 2, 4, 6 and 8 LLRs a point into tagged beats
`timescale 1ns/1ps

module tb_llr_pack;
  import t2_demap_pkg::*;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            in_valid = 1'b0;
  logic            in_ready;
  logic [7:0][5:0] in_llr = '0;
  logic [3:0]      in_count = 4'd2;
  logic            in_first = 1'b0;
  logic            in_last = 1'b0;
  block_ctx_t      in_ctx = '0;
  logic            out_valid;
  logic            out_ready = 1'b0;
  logic [63:0]     out_data;

  typedef struct {
    logic [5:0] llr;
    bit         first;
    bit         last;
    block_ctx_t ctx;
  } llr_rec_t;

  // points still to send and LLRs still to see
  typedef struct {
    logic [7:0][5:0] llr;
    int              count;
    bit              first;
    bit              last;
    block_ctx_t      ctx;
  } point_rec_t;

  point_rec_t points [$];
  llr_rec_t   stream [$];
  int         errors = 0;
  int         beats = 0;
  int         blocks_sent = 0;
  int         in_percent = 80;
  int         out_percent = 70;

  always #0.4715 clk = !clk;

  llr_pack dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_llr   (in_llr),
    .in_count (in_count),
    .in_first (in_first),
    .in_last  (in_last),
    .in_ctx   (in_ctx),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

  // A block of 8 * beats LLRs at m bits a point, with a parity error partway in some blocks.
  task automatic queue_block(input int bits, input int block_beats);
    int         total_points;
    int         error_from;
    block_ctx_t ctx;
    total_points = block_beats * 8 / bits;
    error_from = ($urandom_range(3) == 0) ? $urandom_range(total_points - 1) : total_points;
    ctx = '{constellation: 2'(bits / 2 - 1), rotated: 1'($urandom()), scale: 8'($urandom()),
            channel: 5'($urandom()), frame: 8'($urandom()), error: 1'b0};
    for (int point = 0; point < total_points; point++) begin
      point_rec_t rec;
      rec.count = bits;
      rec.first = (point == 0);
      rec.last = (point == total_points - 1);
      rec.ctx = ctx;
      rec.ctx.error = (point >= error_from);
      for (int index = 0; index < 8; index++) begin
        rec.llr[index] = 6'($urandom());
      end
      points.push_back(rec);
    end
    blocks_sent++;
  endtask

  bit in_taken = 1'b0;

  always @(negedge clk) begin
    if (!in_valid || in_taken) begin
      in_taken = 1'b0;
      if (points.size() != 0 && $urandom_range(99) < in_percent) begin
        in_valid <= 1'b1;
        in_llr <= points[0].llr;
        in_count <= 4'(points[0].count);
        in_first <= points[0].first;
        in_last <= points[0].last;
        in_ctx <= points[0].ctx;
      end else begin
        in_valid <= 1'b0;
      end
    end
    out_ready <= ($urandom_range(99) < out_percent);
  end

  always @(posedge clk) begin
    if (!reset && in_valid && in_ready) begin
      for (int index = 0; index < int'(in_count); index++) begin
        stream.push_back('{llr: in_llr[index], first: in_first && index == 0, last: in_last && index == int'(in_count) - 1, ctx: in_ctx});
      end
      void'(points.pop_front());
      in_taken = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && out_valid && out_ready) begin
      bit         first;
      bit         last;
      block_ctx_t ctx;
      first = 1'b0;
      last = 1'b0;
      for (int index = 0; index < 8; index++) begin
        llr_rec_t rec;
        rec = stream.pop_front();
        first |= rec.first;
        last |= rec.last;
        ctx = rec.ctx;
        if (out_data[6*index +: 6] !== rec.llr) begin
          errors++;
          $display("ERROR beat %0d LLR %0d: %h, expected %h", beats, index, out_data[6*index +: 6], rec.llr);
        end
      end
      if (out_data[63:48] !== {ctx.error, last, first, ctx.frame, ctx.channel}) begin
        errors++;
        $display("ERROR beat %0d tag %h, expected %h", beats, out_data[63:48], {ctx.error, last, first, ctx.frame, ctx.channel});
      end
      beats++;
    end
  end

  int rate_start;

  initial begin
    repeat (4) @(posedge clk);
    reset = 1'b0;
    for (int block = 0; block < 120; block++) begin
      queue_block(2 * $urandom_range(1, 4), 3 * $urandom_range(1, 20));
    end
    while (points.size() != 0) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    // one beat a cycle with eight LLRs a point
    in_percent = 100;
    out_percent = 100;
    for (int block = 0; block < 20; block++) begin
      queue_block(8, 60);
    end
    repeat (100) @(posedge clk);
    rate_start = beats;
    repeat (500) @(posedge clk);
    $display("full rate: %0d beats in 500 cycles", beats - rate_start);
    if (beats - rate_start < 499) begin
      errors++;
      $display("ERROR packer below one beat per cycle");
    end
    while (points.size() != 0) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    $display("blocks %0d, beats %0d, LLRs left %0d", blocks_sent, beats, stream.size());
    if (errors == 0 && stream.size() == 0) begin
      $display("PASS tb_llr_pack");
    end else begin
      $display("FAIL tb_llr_pack errors=%0d", errors);
    end
    $finish;
  end

endmodule
