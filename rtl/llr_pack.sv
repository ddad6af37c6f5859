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

  logic [7:0][5:0]  held;
  logic [2:0]       level;
  logic             pending_first;
  logic             out_valid_q;
  logic [63:0]      out_q;
  logic             accept;
  logic [15:0][5:0] merged;
  logic [4:0]       total;
  logic             full;
  logic [15:0]      tag;
  logic             data_clk;

  assign in_ready = !out_valid_q || out_ready;
  assign accept = in_valid && in_ready;

  // append the new LLRs behind the held ones
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      if (slot < 32'(level)) begin
        merged[slot] = (slot < 8) ? held[slot[2:0]] : 6'd0;
      end else if (slot - 32'(level) < 8) begin
        merged[slot] = in_llr[3'(slot - 32'(level))];
      end else begin
        merged[slot] = 6'd0;
      end
    end
  end

  assign total = 5'(level) + 5'(in_count);
  assign full = (total >= 5'd8);
  assign tag = {in_ctx.error, in_last, pending_first || in_first, in_ctx.frame, in_ctx.channel};

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
      pending_first <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        level <= full ? 3'(total - 5'd8) : 3'(total);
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
      held <= merged[15:8];
      out_q <= {tag, merged[7:0]};
    end else begin
      held <= merged[7:0];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_q;

endmodule
