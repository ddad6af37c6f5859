// LLR FIFO macro wrapper with separate read and write requests

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  read_addr,
  input  logic [7:0]  write_addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [7:0] addr;
  logic       ce;

  assign addr = read ? read_addr : write_addr;
  assign ce = (read || write) && !scan_en;

  fakeram_256x64 u_ram (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

  // The owner of the macro must never issue both in one cycle.
  always @(posedge clk) begin
    assert (!(read && write));
  end

endmodule
