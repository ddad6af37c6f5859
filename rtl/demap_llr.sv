// LLR of one bit from its two least distances, over two register stages
module demap_llr (
  input  logic difference_clk,
  input  logic scaled_clk,

  // difference stage
  input  logic [19:0] least_zero,
  input  logic [19:0] least_one,
  input  logic flip,

  // scaled stage
  input  logic [7:0] scale,
  output logic [5:0] llr
);

  localparam logic [18:0] MAGNITUDE_LIMIT = '1;

  // difference stage
  logic [20:0] rise;
  logic [19:0] fall;
  logic [19:0] spread;
  logic [18:0] magnitude_next;
  logic negative_next;
  logic [18:0] magnitude;
  logic negative;

  assign rise = 21'(least_one) - 21'(least_zero);
  assign fall = least_zero - least_one;
  assign spread = rise[20] ? fall : rise[19:0];

  // Any magnitude of 2^19 or more saturates at every nonzero scale, so it is clipped
  // to 19 bits. A flipped bit swaps its two distances, which only changes the sign.
  assign magnitude_next = spread[19] ? MAGNITUDE_LIMIT : spread[18:0];
  assign negative_next = rise[20] ^ flip;

  always_ff @(posedge difference_clk) begin
    magnitude <= magnitude_next;
    negative <= negative_next;
  end

  // scaled stage, the product in two halves of the scale
  logic [22:0] product_low;
  logic [22:0] product_high;
  logic [22:0] signed_low;
  logic [22:0] signed_high;
  logic negative_scaled;

  assign product_low = 23'(magnitude) * 23'(scale[3:0]);
  assign product_high = 23'(magnitude) * 23'(scale[7:4]);

  // A negative value is kept as the one's complement of both halves. The missing ones
  // (1 + 16) are added with the rounding constant, which saves a separate negation.
  always_ff @(posedge scaled_clk) begin
    signed_low <= product_low ^ {23{negative}};
    signed_high <= product_high ^ {23{negative}};
    negative_scaled <= negative;
  end

  // rounding and clamp to -31..31
  logic [13:0] quotient;
  logic above;
  logic below;

  assign quotient = 14'(({{5{negative_scaled}}, signed_low} + {{1{negative_scaled}}, signed_high, 4'b0000}
                         + 28'(14'd8192) + (negative_scaled ? 28'd17 : 28'd0)) >> 14);
  assign above = !quotient[13] && quotient[12:5] != '0;
  assign below = quotient[13] && (quotient[12:5] != '1 || quotient[4:0] == '0);

  always_comb begin
    if (above) begin
      llr = 6'sd31;
    end else if (below) begin
      llr = -6'sd31;
    end else begin
      llr = {quotient[13], quotient[4:0]};
    end
  end

endmodule
