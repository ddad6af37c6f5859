// Bank macro model for unit benches, with a write that replaces the word

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic we_in,
  input  logic [38:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [38:0] mem [2048];

  // Power-up contents are random, like the read word after a cycle without ce.
  initial begin
    for (int row = 0; row < 2048; row++) begin
      mem[row] = 39'({$urandom, $urandom});
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 39'({$urandom, $urandom});
    end
  end

endmodule
