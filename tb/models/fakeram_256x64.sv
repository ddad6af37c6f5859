// LLR macro with replacing writes and read-before-write, for simulation
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // power-up contents
  initial begin
    for (int row = 0; row < WORD_DEPTH; row++) begin
      mem[row] = BITS'({$urandom, $urandom});
    end
  end

  // The output holds no valid word after an idle cycle, so it is filled with noise.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= BITS'({$urandom, $urandom});
    end
  end

endmodule
