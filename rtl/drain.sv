// Bank reader that emits a block's cells in address order
//
// Each access reads one row of a bank pair, which is four consecutive cells,
// into a two-group prefetch buffer. Cells leave one a cycle through a
// register stage, and the parity of each word is checked as its cells leave.
// A start that arrives while a block is still leaving waits in a one-entry
// holding register.
module drain
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic [CELL_ADDR_W-1:0] cells,
  input  logic erase,
  input  block_ctx_t ctx,
  output logic read_done,
  output logic [NUM_BANKS-1:0] bank_read,
  output logic [ROW_W-1:0] bank_row,
  input  logic [NUM_BANKS-1:0][38:0] bank_rdata,
  output logic out_valid,
  input  logic out_ready,
  output cell_t out_cell,
  output logic out_first,
  output logic out_last,
  output block_ctx_t out_ctx
);

  localparam int ACCESS_W = CELL_ADDR_W - 2;

  // control
  logic waiting;
  logic busy;
  logic reading;
  logic [ACCESS_W-1:0] access;
  logic read_flight;
  logic read_final;
  logic data_flight;
  logic data_final;
  logic [1:0] group_count;
  logic [CELL_ADDR_W-1:0] emit_index;
  logic parity_failed;
  logic read_done_pulse;

  // data
  logic [CELL_ADDR_W-1:0] waiting_cells;
  logic waiting_erase;
  block_ctx_t waiting_ctx;
  logic [CELL_ADDR_W-1:0] block_last;
  logic [ACCESS_W-1:0] access_last;
  logic block_erase;
  block_ctx_t block_ctx;
  logic [1:0] read_pair;
  logic [1:0] data_pair;
  logic [1:0][1:0][38:0] group_word;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || waiting || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block begin
  logic begin_block;
  logic [CELL_ADDR_W-1:0] waiting_last;

  assign begin_block = waiting && !busy;
  assign waiting_last = waiting_cells - CELL_ADDR_W'(1);

  // read issue
  logic issue;

  assign issue = reading && 3'(group_count) + 3'(read_flight) + 3'(data_flight) < 3'd2;

  // emit
  logic load;
  logic [38:0] word;
  cell_t word_cell;
  logic word_bad;
  logic emit_last;
  logic pop;
  logic write_slot;

  assign load = busy && (!out_valid || out_ready) && (block_erase || group_count != '0);
  assign word = group_word[0][emit_index[1]];
  assign word_cell = emit_index[0] ? word[2*CELL_W-1:CELL_W] : word[CELL_W-1:0];
  assign word_bad = !block_erase && ^word;
  assign emit_last = emit_index == block_last;
  assign pop = load && !block_erase && (emit_index[1:0] == 2'd3 || emit_last);
  assign write_slot = group_count[1] || (group_count[0] && !pop);

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      busy <= 1'b0;
      reading <= 1'b0;
      access <= '0;
      read_flight <= 1'b0;
      read_final <= 1'b0;
      data_flight <= 1'b0;
      data_final <= 1'b0;
      group_count <= '0;
      emit_index <= '0;
      parity_failed <= 1'b0;
      read_done_pulse <= 1'b0;
      bank_read <= '0;
      out_valid <= 1'b0;
    end else begin
      assert (!start || !waiting);
      if (start) begin
        waiting <= 1'b1;
      end else if (begin_block) begin
        waiting <= 1'b0;
      end

      read_flight <= issue;
      read_final <= issue && access == access_last;
      data_flight <= read_flight;
      data_final <= read_final;
      group_count <= group_count + 2'(data_flight) - 2'(pop);
      read_done_pulse <= (data_flight && data_final) || (begin_block && waiting_erase);

      bank_read <= '0;
      if (issue) begin
        bank_read[2*access[1:0]] <= 1'b1;
        bank_read[2*access[1:0]+1] <= 1'b1;
        access <= access + ACCESS_W'(1);
        if (access == access_last) begin
          reading <= 1'b0;
        end
      end

      if (begin_block) begin
        busy <= 1'b1;
        reading <= !waiting_erase;
        access <= '0;
        emit_index <= '0;
        parity_failed <= 1'b0;
      end else if (load) begin
        emit_index <= emit_index + CELL_ADDR_W'(1);
        if (word_bad) begin
          parity_failed <= 1'b1;
        end
        if (emit_last) begin
          busy <= 1'b0;
        end
      end

      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign read_done = read_done_pulse;

  // data registers
  always_ff @(posedge gated_clk) begin
    if (start) begin
      waiting_cells <= cells;
      waiting_erase <= erase;
      waiting_ctx <= ctx;
    end

    if (begin_block) begin
      block_last <= waiting_last;
      access_last <= waiting_last[CELL_ADDR_W-1:2];
      block_erase <= waiting_erase;
      block_ctx <= waiting_ctx;
    end

    if (issue) begin
      bank_row <= access[ACCESS_W-1:2];
      read_pair <= access[1:0];
    end
    if (read_flight) begin
      data_pair <= read_pair;
    end

    if (pop) begin
      group_word[0] <= group_word[1];
    end
    if (data_flight) begin
      group_word[write_slot][0] <= bank_rdata[2*data_pair];
      group_word[write_slot][1] <= bank_rdata[2*data_pair+1];
    end

    if (load) begin
      out_cell <= block_erase ? '0 : word_cell;
      out_first <= emit_index == '0;
      out_last <= emit_last;
      out_ctx <= block_ctx;
      out_ctx.error <= block_ctx.error || parity_failed || word_bad;
    end
  end

endmodule
