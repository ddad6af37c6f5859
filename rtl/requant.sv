// Requantizes four DRAM cells a beat to 7-bit I/Q and a 5-bit weight

module requant
  import t2_demap_pkg::*;
(
  input  logic         aclk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_mask,
  input  logic         in_last,
  input  logic         in_error,

  output logic         out_valid,
  input  logic         out_ready,
  output beat_t        out_data
);

  logic  out_valid_q;
  logic  load;
  logic  data_clk;
  beat_t beat_next;
  beat_t beat_q;

  assign in_ready = !out_valid_q || out_ready;
  assign load = in_valid && in_ready;

  // per-lane rounding and clamping
  always_comb begin
    beat_next.error = in_error;
    beat_next.last = in_last;
    beat_next.mask = in_mask;
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      logic        [7:0]  csi;
      logic signed [12:0] rounded_i;
      logic signed [12:0] rounded_q;
      logic        [8:0]  rounded_w;

      sample_i = in_data[32*lane +: 12];
      sample_q = in_data[32*lane+12 +: 12];
      csi = in_data[32*lane+24 +: 8];

      rounded_i = (13'(sample_i) + 13'sd16) >>> 5;
      rounded_q = (13'(sample_q) + 13'sd16) >>> 5;
      rounded_w = (9'(csi) + 9'd4) >> 3;

      beat_next.cells[lane].i = (rounded_i > 13'sd63) ? 7'sd63 : rounded_i[6:0];
      beat_next.cells[lane].q = (rounded_q > 13'sd63) ? 7'sd63 : rounded_q[6:0];
      beat_next.cells[lane].weight = (rounded_w > 9'd31) ? 5'd31 : rounded_w[4:0];

      // an errored beat is erased outright
      if (in_error) begin
        beat_next.cells[lane] = '0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (in_ready) begin
      out_valid_q <= in_valid;
    end
  end

  clock_gate u_data_gate (
    .clk        (aclk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_q <= beat_next;
  end

  assign out_valid = out_valid_q;
  assign out_data = beat_q;

endmodule
