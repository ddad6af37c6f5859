// Bank reader that emits a block's cells in drain order
//
// In scatter order each access reads one row of a bank pair, which is four
// consecutive cells, into a two-group prefetch buffer. In gather order the
// drain takes one address a cycle from cell_perm, reads that cell's word from
// its bank and queues the word in the same buffer, now used as four single
// words. Cells leave one a cycle through a register stage, and the parity of
// each word is checked as its cells leave. A start that arrives while a block
// is still leaving waits until that block is done. The command controller
// holds cells, erase, order and ctx until the next start, so the waiting
// block's settings are taken from the ports.
module drain
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic [CELL_ADDR_W-1:0] cells,
  input  logic erase,
  input  logic order,
  input  block_ctx_t ctx,
  output logic read_done,
  input  logic [2:0] perm_avail,
  output logic perm_take,
  input  logic [CELL_ADDR_W-1:0] perm_addr,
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
  logic [CELL_ADDR_W-1:0] access;
  logic take_final;
  logic read_flight;
  logic read_final;
  logic data_flight;
  logic data_final;
  logic [2:0] group_count;
  logic [1:0] group_write;
  logic [1:0] group_read;
  logic [CELL_ADDR_W-1:0] emit_index;
  logic parity_failed;
  logic read_done_pulse;

  // data
  logic [CELL_ADDR_W-1:0] block_last;
  logic [CELL_ADDR_W-1:0] access_last;
  logic block_erase;
  logic block_gather;
  block_ctx_t block_ctx;
  logic [1:0] read_pair;
  logic read_odd;
  logic read_half;
  logic [1:0] data_pair;
  logic data_odd;
  logic data_half;
  logic [1:0][1:0][39:0] group_word;

  // block begin
  logic begin_block;
  logic [CELL_ADDR_W-1:0] waiting_last;

  assign begin_block = waiting && !busy;
  assign waiting_last = cells - CELL_ADDR_W'(1);

  // emit
  logic load;
  logic [39:0] word_entry;
  logic [38:0] word;
  logic word_half;
  cell_t word_cell;
  logic word_bad;
  logic emit_last;
  logic pop;

  assign load = busy && (!out_valid || out_ready) && (block_erase || group_count != '0);

  // next read
  // A scatter read fetches a group of four cells, at most two groups ahead.
  // A gather take stands for one word, and it is counted against the four
  // buffer places from the take on, so every word that comes back finds a
  // place however long the output stalls. With this cycle's pop counted,
  // four places are just enough for one take every cycle.
  logic scatter_room;
  logic gather_room;
  logic launch;
  logic launch_final;
  logic issue;
  logic issue_final;

  assign scatter_room = group_count + 3'(read_flight) + 3'(data_flight) < 3'd2;
  assign gather_room = perm_avail > 3'(perm_take)
      && group_count + 3'(perm_take) + 3'(read_flight) + 3'(data_flight) < 3'd4 + 3'(pop);
  assign launch = reading && (block_gather ? gather_room : scatter_room);
  assign launch_final = launch && access == access_last;

  // A gather read reaches the bank one cycle after its take, with the
  // address registered here on its way from cell_perm.
  assign issue = block_gather ? perm_take : launch;
  assign issue_final = block_gather ? take_final : launch_final;

  // Wide selects in this unit are written as an AND-OR over decoded
  // indices, because synthesis maps that to far fewer cells than an
  // indexed read.
  always_comb begin
    word_entry = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int place = 0; place < 2; place++) begin
        if (group_read == {1'(slot), 1'(place)}) begin
          word_entry = word_entry | group_word[slot][place];
        end
      end
    end
  end

  assign word = word_entry[38:0];
  assign word_half = block_gather ? word_entry[39] : emit_index[0];
  assign word_cell = word_half ? word[2*CELL_W-1:CELL_W] : word[CELL_W-1:0];
  assign word_bad = !block_erase && ^word;
  assign emit_last = emit_index == block_last;
  assign pop = load && !block_erase && (block_gather || emit_index[1:0] == 2'd3 || emit_last);

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      busy <= 1'b0;
      reading <= 1'b0;
      access <= '0;
      perm_take <= 1'b0;
      take_final <= 1'b0;
      read_flight <= 1'b0;
      read_final <= 1'b0;
      data_flight <= 1'b0;
      data_final <= 1'b0;
      group_count <= '0;
      group_write <= '0;
      group_read <= '0;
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

      perm_take <= launch && block_gather;
      take_final <= launch_final;
      read_flight <= issue;
      read_final <= issue_final;
      data_flight <= read_flight;
      data_final <= read_final;
      group_count <= group_count + 3'(data_flight) - 3'(pop);

      // The buffer pointers count words. A scatter group fills both places
      // of a slot, and its second word is read from the third cell on.
      if (begin_block) begin
        group_write <= '0;
        group_read <= '0;
      end else begin
        group_write <= group_write + (block_gather ? 2'(data_flight) : {data_flight, 1'b0});
        if (pop) begin
          group_read <= block_gather ? group_read + 2'd1 : {!group_read[1], 1'b0};
        end else if (load && !block_erase && emit_index[0]) begin
          group_read[0] <= 1'b1;
        end
      end
      // An erased block reads no bank, so its read_done comes as it begins.
      read_done_pulse <= (data_flight && data_final) || (begin_block && erase);

      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (block_gather) begin
          bank_read[bank] <= issue && perm_addr[3:1] == 3'(bank);
        end else begin
          bank_read[bank] <= issue && access[1:0] == 2'(bank / 2);
        end
      end
      if (launch) begin
        access <= access + CELL_ADDR_W'(1);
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
    access_last <= order ? waiting_last : {2'b0, waiting_last[CELL_ADDR_W-1:2]};
    block_erase <= erase;
    block_gather <= order;
    block_ctx <= ctx;
  end

  // bank read address
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (block_gather) begin
      bank_row <= perm_addr[CELL_ADDR_W-1:4];
      read_pair <= perm_addr[3:2];
    end else begin
      bank_row <= access[ACCESS_W-1:2];
      read_pair <= access[1:0];
    end
    read_odd <= perm_addr[1];
    read_half <= perm_addr[0];
  end

  // The bank of a read stays in read_pair and read_odd until the data is back.
  always_ff @(posedge clk) begin
    data_pair <= read_pair;
    data_odd <= read_odd;
    data_half <= read_half;
  end

  // prefetch buffer, four words under their own clock gates
  // A gather word from the other bank of the pair than its place is swapped
  // in, so each place needs only the pair select and one swap.
  logic [1:0][38:0] pair_words;
  logic swap;
  logic [1:0][38:0] place_words;

  always_comb begin
    pair_words = '0;
    for (int pair = 0; pair < NUM_BANKS / 2; pair++) begin
      if (data_pair == 2'(pair)) begin
        pair_words[0] = pair_words[0] | bank_rdata[2*pair];
        pair_words[1] = pair_words[1] | bank_rdata[2*pair+1];
      end
    end
  end

  assign swap = block_gather && data_odd != group_write[0];
  assign place_words[0] = swap ? pair_words[1] : pair_words[0];
  assign place_words[1] = swap ? pair_words[0] : pair_words[1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_group
    for (genvar place = 0; place < 2; place++) begin : g_place
      logic word_clk;
      logic [39:0] place_word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (data_flight && group_write[1] == 1'(slot) && (!block_gather || group_write[0] == 1'(place))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        place_word <= {data_half, place_words[place]};
      end

      assign group_word[slot][place] = place_word;
    end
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
