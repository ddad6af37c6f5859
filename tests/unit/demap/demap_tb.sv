// Unit testbench of demap: drives the stimulus file and checks every beat in order
module demap_tb
  import t2_demap_pkg::*;
#(
  parameter int NUM_DU = 27
);

  localparam int MAX_RECORDS = 1 << 16;
  localparam int SEGMENTS = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic in_valid;
  logic in_ready;
  point_t in_point;
  logic in_first;
  logic in_last;
  block_ctx_t in_ctx;
  logic out_valid;
  logic out_ready;
  logic [7:0][5:0] out_llr;
  logic [3:0] out_count;
  logic out_first;
  logic out_last;
  block_ctx_t out_ctx;

  demap #(
    .NUM_DU(NUM_DU)
  ) dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_point (in_point),
    .in_first (in_first),
    .in_last  (in_last),
    .in_ctx   (in_ctx),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_llr  (out_llr),
    .out_count(out_count),
    .out_first(out_first),
    .out_last (out_last),
    .out_ctx  (out_ctx)
  );

  always #5 clk = !clk;

  logic [63:0] stimulus [MAX_RECORDS];
  logic [79:0] expected [MAX_RECORDS];
  int records;
  int sent;
  int received;
  int compared_llrs;
  int failed_points;
  int failed_llrs;
  longint cycle;
  longint accept_cycle [MAX_RECORDS];
  longint first_accept [SEGMENTS];
  longint last_accept [SEGMENTS];
  int accepted [SEGMENTS];

  function automatic logic [1:0] mode_of(int index);
    return (index < records) ? stimulus[index][52:51] : 2'd1;
  endfunction

  function automatic logic [7:0] segment_of(int index);
    return (index < records) ? stimulus[index][60:53] : 8'd0;
  endfunction

  // A measured run starts only once every earlier point has left.
  function automatic logic waits(int index);
    return index > 0 && segment_of(index) != 8'd0 && segment_of(index) != segment_of(index - 1) && received != index;
  endfunction

  // source
  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      sent <= 0;
    end else if (!in_valid || in_ready) begin
      if (sent < records && !waits(sent) && (mode_of(sent) != 2'd0 || $urandom_range(9) < 6)) begin
        in_valid <= 1'b1;
        in_point <= stimulus[sent][23:0];
        in_ctx <= stimulus[sent][48:24];
        in_last <= stimulus[sent][49];
        in_first <= stimulus[sent][50];
        sent <= sent + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // acceptance times of the full-rate runs
  int accept_index;

  always @(posedge clk) begin
    if (reset) begin
      accept_index <= 0;
    end else if (in_valid && in_ready) begin
      int segment;
      accept_cycle[accept_index] = cycle;
      segment = int'(segment_of(accept_index));
      if (segment != 0) begin
        if (accepted[segment] == 0) begin
          first_accept[segment] = cycle;
        end
        last_accept[segment] = cycle;
        accepted[segment] = accepted[segment] + 1;
      end
      accept_index <= accept_index + 1;
    end
  end

  // sink with random backpressure
  always @(posedge clk) begin
    case (mode_of(received))
      2'd0: out_ready <= $urandom_range(9) < 7;
      2'd1: out_ready <= 1'b1;
      default: out_ready <= $urandom_range(9) < 2;
    endcase
  end

  // held beat must not change
  logic held_valid;
  logic [78:0] held_beat;

  always @(posedge clk) begin
    if (!reset && held_valid && {out_llr, out_count, out_first, out_last, out_ctx} != held_beat) begin
      $display("ERROR beat %0d changed while stalled", received);
      failed_points = failed_points + 1;
    end
    held_valid <= out_valid && !out_ready;
    held_beat <= {out_llr, out_count, out_first, out_last, out_ctx};
  end

  // checker
  always @(posedge clk) begin
    if (!reset && out_valid && out_ready) begin
      logic [79:0] want;
      logic bad;
      want = expected[received];
      bad = 1'b0;
      if (received >= records) begin
        $display("ERROR extra beat after %0d points", records);
        bad = 1'b1;
      end else begin
        if (out_count != want[30:27] || out_first != want[26] || out_last != want[25] || out_ctx != want[24:0]) begin
          bad = 1'b1;
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (lane < int'(want[30:27])) begin
            compared_llrs = compared_llrs + 1;
            if (out_llr[lane] != want[31 + 6 * lane +: 6]) begin
              failed_llrs = failed_llrs + 1;
              bad = 1'b1;
            end
          end
        end
      end
      if (received < records && segment_of(received) != 8'd0 && segment_of(received) != segment_of(received - 1)) begin
        $display("LATENCY segment %0d cycles %0d", segment_of(received), cycle - accept_cycle[received]);
      end
      if (bad) begin
        failed_points = failed_points + 1;
        if (failed_points < 20) begin
          $display("ERROR point %0d input %h got %h %h %b%b %h want %h", received, stimulus[received], out_llr,
                   out_count, out_first, out_last, out_ctx, want);
        end
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("records=%d", records)) begin
      records = 0;
    end
    $readmemh("stimulus.hex", stimulus, 0, records - 1);
    $readmemh("expected.hex", expected, 0, records - 1);
    received = 0;
    compared_llrs = 0;
    failed_points = 0;
    failed_llrs = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      accepted[segment] = 0;
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;
    while (received < records && cycle < 64 * longint'(records) + 1000) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (received != records) begin
      $display("ERROR received %0d of %0d points", received, records);
      failed_points = failed_points + 1;
    end
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      if (accepted[segment] > 0) begin
        $display("SEGMENT %0d points %0d cycles %0d", segment, accepted[segment], last_accept[segment] - first_accept[segment]);
      end
    end
    $display("POINTS %0d LLRS %0d FAILED_POINTS %0d FAILED_LLRS %0d", received, compared_llrs, failed_points, failed_llrs);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
  end

endmodule
