// Queue and read-merge-write controller of one bank
//
// Entries wait in an eight-entry circular queue. Each entry takes two cycles
// of the bank: a read of its row, then the merge of its half into the
// returned word and the write-back in the next cycle. The next read is
// started during that write, so a second cell for the same word always reads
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

  // next read
  logic launch;
  logic [3:0] count_next;
  bank_entry_t head;

  assign launch = count != '0 && !read_cycle;
  assign count_next = count - 4'(launch) + {1'b0, push_count};

  // head of the queue
  // Wide selects here are written as an AND-OR over a decoded pointer,
  // because synthesis maps that to far fewer cells than an indexed read.
  always_comb begin
    head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_pointer == 3'(slot)) begin
        head = head | queue[slot];
      end
    end
  end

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
      read_pointer <= read_pointer + 3'(launch);
      write_pointer <= write_pointer + push_count;
      read_cycle <= launch;
      write_cycle <= read_cycle;
      space <= 4'(QUEUE_DEPTH) - count_next;
      idle <= count_next == '0 && !launch && !read_cycle;
    end
  end

  // queue slots
  // The pushes are rotated once by the write pointer, so slot s always
  // takes lane s mod 4, and each slot has its own clock gate instead of a
  // hold mux.
  bank_entry_t [3:0] rotated;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rotated[lane] = '0;
      for (int turn = 0; turn < 4; turn++) begin
        if (write_pointer[1:0] == 2'(turn)) begin
          rotated[lane] = rotated[lane] | push_entry[(lane + 4 - turn) % 4];
        end
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic [2:0] offset;
    logic slot_write;
    logic slot_clk;
    bank_entry_t slot_entry;

    assign offset = 3'(slot) - write_pointer;
    assign slot_write = offset < push_count;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= rotated[slot % 4];
    end

    assign queue[slot] = slot_entry;
  end

  // access registers
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_row <= head.row;
    access_half <= head.half;
    access_cell <= head.data;
    access_parity <= ^head.data;
  end

  // merge path
  // Only the half select and the parity tree sit between rd_out and wd_in,
  // so the new cell's parity is registered when its entry leaves the queue.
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
