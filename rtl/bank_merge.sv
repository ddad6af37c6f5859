// Queue and read-merge-write controller of one bank
//
// Entries wait in an eight-entry circular queue. Each entry takes two cycles
// of the bank: a read of its row, then the merge of its half into the
// returned word and the write-back in the next cycle. The next read is
// issued during that write, so a second cell for the same word always reads
// the word after the first one was written.
module bank_merge
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [2:0] push_count,
  input  bank_entry_t [3:0] push_entry,
  output logic [3:0] space,
  output logic idle,
  input  logic drain_read,
  input  logic [ROW_W-1:0] drain_row,
  output logic sram_ce,
  output logic sram_we,
  output logic [ROW_W-1:0] sram_addr,
  output logic [38:0] sram_wdata,
  input  logic [38:0] sram_rdata
);

  localparam int QUEUE_DEPTH = 8;

  // control
  logic [3:0] count;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic read_cycle;
  logic write_cycle;

  // data
  bank_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [ROW_W-1:0] access_row;
  logic access_half;
  cell_t access_cell;
  logic access_parity;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (count != '0 || push_count != '0),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // issue
  logic issue;
  logic [3:0] count_next;
  bank_entry_t head;

  assign issue = count != '0 && !read_cycle;
  assign count_next = count - 4'(issue) + {1'b0, push_count};
  assign head = queue[read_pointer];

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      read_cycle <= 1'b0;
      write_cycle <= 1'b0;
      space <= 4'(QUEUE_DEPTH);
      idle <= 1'b1;
    end else begin
      assert (count_next <= 4'(QUEUE_DEPTH));
      assert (!drain_read || idle);
      count <= count_next;
      read_pointer <= read_pointer + 3'(issue);
      write_pointer <= write_pointer + push_count;
      read_cycle <= issue;
      write_cycle <= read_cycle;
      space <= 4'(QUEUE_DEPTH) - count_next;
      idle <= count_next == '0 && !issue && !read_cycle;
    end
  end

  // data registers
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      logic [2:0] offset;
      offset = 3'(s) - write_pointer;
      if (offset < push_count) begin
        queue[s] <= push_entry[offset[1:0]];
      end
    end
    if (issue) begin
      access_row <= head.row;
      access_half <= head.half;
      access_cell <= head[CELL_W-1:0];
      access_parity <= ^head[CELL_W-1:0];
    end
  end

  // merge path
  // Only the half select and the parity tree sit between rd_out and wd_in.
  // The parity of the new cell is registered at issue for that reason.
  logic [CELL_W-1:0] kept_half;

  always_comb begin
    kept_half = access_half ? sram_rdata[CELL_W-1:0] : sram_rdata[2*CELL_W-1:CELL_W];
    if (access_half) begin
      sram_wdata = {access_parity ^ (^kept_half), access_cell, kept_half};
    end else begin
      sram_wdata = {access_parity ^ (^kept_half), kept_half, access_cell};
    end
  end

  // bank port
  assign sram_ce = read_cycle || write_cycle || drain_read;
  assign sram_we = write_cycle;
  assign sram_addr = drain_read ? drain_row : access_row;

endmodule
