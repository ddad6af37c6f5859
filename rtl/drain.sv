// Bank reader that emits a block's cells in address order
//
// Each access reads one row of a bank pair, which is four consecutive cells,
// into a two-group prefetch buffer. Cells leave one a cycle through a
// register stage, and the parity of each word is checked as its cells leave.
// A start that arrives while a block is still leaving waits until that block
// is done. The command controller holds cells, erase and ctx until the next
// start, so the waiting block's settings are taken from the ports.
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
  logic group_write;
  logic group_read;
  logic [CELL_ADDR_W-1:0] emit_index;
  logic parity_failed;
  logic read_done_pulse;

  // data
  logic [CELL_ADDR_W-1:0] block_last;
  logic [ACCESS_W-1:0] access_last;
  logic block_erase;
  block_ctx_t block_ctx;
  logic [1:0] read_pair;
  logic [1:0] data_pair;
  logic [1:0][1:0][38:0] group_word;

  // block begin
  logic begin_block;
  logic [CELL_ADDR_W-1:0] waiting_last;

  assign begin_block = waiting && !busy;
  assign waiting_last = cells - CELL_ADDR_W'(1);

  // next read
  logic launch;

  assign launch = reading && 3'(group_count) + 3'(read_flight) + 3'(data_flight) < 3'd2;

  // emit
  logic load;
  logic [38:0] word;
  cell_t word_cell;
  logic word_bad;
  logic emit_last;
  logic pop;

  assign load = busy && (!out_valid || out_ready) && (block_erase || group_count != '0);

  // Wide selects in this unit are written as an AND-OR over decoded
  // indices, because synthesis maps that to far fewer cells than an
  // indexed read.
  always_comb begin
    word = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int half = 0; half < 2; half++) begin
        if (group_read == 1'(slot) && emit_index[1] == 1'(half)) begin
          word = word | group_word[slot][half];
        end
      end
    end
  end

  assign word_cell = emit_index[0] ? word[2*CELL_W-1:CELL_W] : word[CELL_W-1:0];
  assign word_bad = !block_erase && ^word;
  assign emit_last = emit_index == block_last;
  assign pop = load && !block_erase && (emit_index[1:0] == 2'd3 || emit_last);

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
      group_write <= 1'b0;
      group_read <= 1'b0;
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

      read_flight <= launch;
      read_final <= launch && access == access_last;
      data_flight <= read_flight;
      data_final <= read_final;
      group_count <= group_count + 2'(data_flight) - 2'(pop);
      group_write <= group_write ^ data_flight;
      group_read <= group_read ^ pop;
      // An erased block reads no bank, so its read_done comes as it begins.
      read_done_pulse <= (data_flight && data_final) || (begin_block && erase);

      bank_read <= '0;
      if (launch) begin
        bank_read[2*access[1:0]] <= 1'b1;
        bank_read[2*access[1:0]+1] <= 1'b1;
        access <= access + ACCESS_W'(1);
        if (access == access_last) begin
          reading <= 1'b0;
        end
      end

      if (begin_block) begin
        busy <= 1'b1;
        reading <= !erase;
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

  // block settings
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (begin_block),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_last <= waiting_last;
    access_last <= waiting_last[CELL_ADDR_W-1:2];
    block_erase <= erase;
    block_ctx <= ctx;
  end

  // bank read address
  logic launch_clk;

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    bank_row <= access[ACCESS_W-1:2];
    read_pair <= access[1:0];
  end

  // The pair of a read stays in read_pair until the data is back.
  always_ff @(posedge clk) begin
    data_pair <= read_pair;
  end

  // prefetch buffer, two groups under their own clock gates
  logic [1:0][38:0] pair_words;

  always_comb begin
    pair_words = '0;
    for (int pair = 0; pair < NUM_BANKS / 2; pair++) begin
      if (data_pair == 2'(pair)) begin
        pair_words[0] = pair_words[0] | bank_rdata[2*pair];
        pair_words[1] = pair_words[1] | bank_rdata[2*pair+1];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_group
    logic group_clk;
    logic [1:0][38:0] slot_words;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (data_flight && group_write == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      slot_words <= pair_words;
    end

    assign group_word[slot] = slot_words;
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_cell <= block_erase ? '0 : word_cell;
    out_first <= emit_index == '0;
    out_last <= emit_last;
    out_ctx <= block_ctx;
    out_ctx.error <= block_ctx.error || parity_failed || word_bad;
  end

endmodule
