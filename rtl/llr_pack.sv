// Packs each point's LLRs into beats of eight with the block's tag

module llr_pack
  import t2_demap_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [7:0][5:0]  in_llr,
  input  logic [3:0]       in_count,
  input  logic             in_first,
  input  logic             in_last,
  input  block_ctx_t       in_ctx,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data
);

  // Every point carries an even number of LLRs, so beats are filled in
  // pairs. At most three pairs wait for the next point.
  logic [2:0][11:0] held;
  logic [1:0]       level;
  logic             pending_first;
  logic             out_valid_q;
  logic [63:0]      out_q;
  logic             accept;
  logic [3:0][11:0] in_pairs;
  logic [2:0]       in_pair_count;
  logic [6:0][11:0] merged;
  logic [2:0]       total;
  logic             full;
  logic [15:0]      tag;
  logic             data_clk;

  assign in_ready = !out_valid_q || out_ready;
  assign accept = in_valid && in_ready;
  assign in_pairs = in_llr;
  assign in_pair_count = in_count[3:1];

  // append the new pairs behind the held ones
  // The select is an AND-OR over the decoded level, which synthesis maps to
  // fewer cells than a shifted index. The modulo only keeps each unrolled
  // index in range.
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      merged[slot] = 12'd0;
      for (int kept = 0; kept < 4; kept++) begin
        if (level == 2'(kept)) begin
          if (slot < kept) begin
            merged[slot] = merged[slot] | held[slot % 3];
          end else if (slot - kept < 4) begin
            merged[slot] = merged[slot] | in_pairs[(slot - kept) % 4];
          end
        end
      end
    end
  end

  assign total = 3'(level) + in_pair_count;
  assign full = total >= 3'd4;
  assign tag = {in_ctx.error, in_last, pending_first || in_first, in_ctx.frame, in_ctx.channel};

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
      pending_first <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        level <= 2'(full ? total - 3'd4 : total);
        pending_first <= !full && (pending_first || in_first);
      end
      if (accept && full) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (full) begin
      held <= merged[6:4];
      out_q <= {tag, merged[3:0]};
    end else begin
      held <= merged[2:0];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_q;

endmodule
