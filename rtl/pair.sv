// Point builder for rotated and plain constellations
//
// On a rotated channel each point takes I from the held cell and Q from the
// cell that has just arrived, and the block's last point takes the Q of
// cell 0, kept from the start of the block. That last point costs one extra
// cycle, during which no cell is taken. On a plain channel each cell is one
// point with its weight on both halves.
module pair
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  cell_t in_cell,
  input  logic in_first,
  input  logic in_last,
  input  block_ctx_t in_ctx,
  output logic out_valid,
  input  logic out_ready,
  output point_t out_point,
  output logic out_first,
  output logic out_last,
  output block_ctx_t out_ctx
);

  // control
  logic tail_pending;

  // data
  logic signed [6:0] held_i;
  logic [4:0] held_weight;
  logic held_first;
  logic signed [6:0] zero_q;
  logic [4:0] zero_weight;

  logic can_load;
  logic accept;
  logic emit_tail;
  logic rotated;

  assign can_load = !out_valid || out_ready;
  assign in_ready = can_load && !tail_pending;
  assign accept = in_valid && in_ready;
  assign emit_tail = tail_pending && can_load;
  assign rotated = in_ctx.rotated;

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (emit_tail) begin
        tail_pending <= 1'b0;
      end else if (accept && rotated && in_last) begin
        tail_pending <= 1'b1;
      end

      if (emit_tail || (accept && (!rotated || !in_first))) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // held cell and cell 0
  logic accept_clk;
  logic zero_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (accept && in_first),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge accept_clk) begin
    held_i <= in_cell.i;
    held_weight <= in_cell.weight;
    held_first <= in_first;
  end

  always_ff @(posedge zero_clk) begin
    zero_q <= in_cell.q;
    zero_weight <= in_cell.weight;
  end

  // output register
  // The context always comes from the newest cell taken. The tail point
  // adds no cell, so out_ctx keeps the last cell's context.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (accept || emit_tail),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge accept_clk) begin
    out_ctx <= in_ctx;
  end

  always_ff @(posedge out_clk) begin
    if (emit_tail || rotated) begin
      out_point.i <= held_i;
      out_point.weight_i <= held_weight;
      out_first <= held_first;
    end else begin
      out_point.i <= in_cell.i;
      out_point.weight_i <= in_cell.weight;
      out_first <= in_first;
    end
    if (emit_tail) begin
      out_point.q <= zero_q;
      out_point.weight_q <= zero_weight;
    end else begin
      out_point.q <= in_cell.q;
      out_point.weight_q <= in_cell.weight;
    end
    out_last <= emit_tail || (!rotated && in_last);
  end

endmodule
