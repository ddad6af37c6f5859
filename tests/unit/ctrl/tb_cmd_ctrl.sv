// cmd_ctrl: decode, queue, copy at acceptance, burst splitting, sequencing and fabric resets
`timescale 1ns/1ps

module tb_cmd_ctrl;
  import t2_demap_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   fabric_reset = 1'b0;
  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic [63:0]            cmd_data = '0;
  logic                   req_valid;
  logic                   req_ready = 1'b0;
  burst_t                 req_data;
  logic                   fill_start;
  logic                   fill_abort;
  logic [CELL_ADDR_W-1:0] fill_cells;
  logic [CELL_ADDR_W-1:0] fill_shift;
  logic [3:0]             fill_degree;
  logic                   fill_done = 1'b0;
  logic                   fill_error = 1'b0;
  logic                   drain_start;
  logic [CELL_ADDR_W-1:0] drain_cells;
  logic                   drain_erase;
  block_ctx_t             drain_ctx;
  logic                   drain_read_done = 1'b0;

  always #0.4715 clk = !clk;

  cmd_ctrl dut (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (reset),
    .fabric_reset   (fabric_reset),
    .scan_en        (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_start     (fill_start),
    .fill_abort     (fill_abort),
    .fill_cells     (fill_cells),
    .fill_shift     (fill_shift),
    .fill_degree    (fill_degree),
    .fill_done      (fill_done),
    .fill_error     (fill_error),
    .drain_start    (drain_start),
    .drain_cells    (drain_cells),
    .drain_erase    (drain_erase),
    .drain_ctx      (drain_ctx),
    .drain_read_done(drain_read_done)
  );

  // reference table and blocks
  typedef struct {
    bit         configured;
    logic [1:0] constellation;
    logic       rotated;
    logic       fec;
    logic [7:0] scale;
    logic [29:0] base;
  } channel_t;

  typedef struct {
    bit          fetch;
    logic [4:0]  channel;
    logic [7:0]  frame;
    logic [14:0] shift;
    logic [1:0]  constellation;
    logic        rotated;
    logic [7:0]  scale;
    int          cells;
    int          degree;
    logic [27:0] first_beat;
    int          beats;
    logic [1:0]  first_lane;
    logic [1:0]  last_lane;
    // progress
    int          next_beat;
    int          prefill_beats;
    bit          fill_started;
    bit          fill_finished;
    bit          aborted;
    bit          error;
    longint      all_requested_at;
    longint      accepted_at;
  } block_t;

  channel_t    table_model [32];
  block_t      blocks [$];
  logic [63:0] words [$];

  int          errors = 0;
  int          fill_index = 0;
  int          drain_index = 0;
  int          drains = 0;
  int          requests = 0;
  int          fill_busy = 0;
  longint      fill_done_at = -1;
  int          drain_pending = 0;
  longint      read_done_at = -1;
  longint      last_read_done = -1;
  longint      last_fill_done = -1;
  longint      cycle = 0;
  int          max_start_gap = 0;
  int          aborts = 0;
  int          prefetched = 0;
  int          unconfigured = 0;
  int          max_drain_gap = 0;
  int          fill_delay_max = 60;
  int          drain_delay_max = 100;
  int          req_percent = 70;
  int          cmd_percent = 80;
  bit          abort_seen = 1'b0;
  bit          fabric_reset_q = 1'b0;
  longint      last_fabric_reset = -1;

  function automatic int cells_of(logic [1:0] constellation, logic fec);
    int cells;
    case (constellation)
      2'd0: cells = 8100;
      2'd1: cells = 4050;
      2'd2: cells = 2700;
      default: cells = 2025;
    endcase
    return fec ? cells * 4 : cells;
  endfunction

  function automatic int degree_of(logic [1:0] constellation, logic fec);
    int degree;
    case (constellation)
      2'd0: degree = 13;
      2'd1: degree = 12;
      2'd2: degree = 12;
      default: degree = 11;
    endcase
    return fec ? degree + 2 : degree;
  endfunction

  function automatic logic [63:0] config_word(int channel, int constellation, bit rotated, bit fec, int scale, logic [31:0] base);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[61:57] = 5'(channel);
    word[56:55] = 2'(constellation);
    word[54] = rotated;
    word[53] = fec;
    word[52:45] = 8'(scale);
    word[31:0] = base;
    return word;
  endfunction

  function automatic logic [63:0] block_word(int channel, int frame, int offset, int shift);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b10;
    word[61:57] = 5'(channel);
    word[56:49] = 8'(frame);
    word[48:25] = 24'(offset);
    word[24:10] = 15'(shift);
    return word;
  endfunction

  // the model takes each word when the DUT accepts it
  task automatic accept_word(logic [63:0] word);
    int channel;
    channel = int'(word[61:57]);
    if (word[63:62] == 2'b01) begin
      if (channel < 28) begin
        table_model[channel] = '{configured: 1'b1, constellation: word[56:55], rotated: word[54], fec: word[53],
                                 scale: word[52:45], base: word[31:2]};
      end
    end else if (word[63:62] == 2'b10) begin
      block_t block;
      logic [29:0] start;
      logic [29:0] last;
      channel_t entry;
      entry = table_model[channel];
      block = '{default: 0};
      block.fetch = (channel < 28) && entry.configured;
      block.channel = 5'(channel);
      block.frame = word[56:49];
      block.shift = word[24:10];
      if (block.fetch) begin
        block.constellation = entry.constellation;
        block.rotated = entry.rotated;
        block.scale = entry.scale;
        block.cells = cells_of(entry.constellation, entry.fec);
        block.degree = degree_of(entry.constellation, entry.fec);
        start = entry.base + 30'(word[48:25]);
        last = start + 30'(block.cells - 1);
        block.first_beat = start[29:2];
        block.first_lane = start[1:0];
        block.last_lane = last[1:0];
        block.beats = int'(28'(last[29:2] - start[29:2])) + 1;
      end
      block.all_requested_at = -1;
      block.accepted_at = cycle;
      blocks.push_back(block);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // command source
  bit cmd_taken = 1'b0;

  always @(negedge clk) begin
    if (!cmd_valid || cmd_taken) begin
      cmd_taken = 1'b0;
      if (words.size() != 0 && $urandom_range(99) < cmd_percent) begin
        cmd_valid <= 1'b1;
        cmd_data <= words[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // cmd_ready: low only for a full queue, and a packet waits at most one cycle
  int outstanding_seen = 0;
  int packet_wait = 0;
  int packets_delayed = 0;
  int blocks_refused = 0;

  always @(negedge clk) begin
    outstanding_seen = blocks.size() - drain_index;
    if (outstanding_seen > 4) begin
      errors++;
      $display("ERROR %0t %0d descriptors accepted past the queue", $time, outstanding_seen);
    end
  end

  // cmd_ready rises one cycle after a reset ends, so that cycle is not judged
  logic reset_before;

  always @(posedge clk) begin
    reset_before <= reset;
  end

  always @(posedge clk) begin
    if (cmd_valid && !cmd_ready && !reset && !reset_before) begin
      if (cmd_data[63:62] == 2'b10) begin
        blocks_refused++;
        if (outstanding_seen < 4) begin
          errors++;
          $display("ERROR %0t descriptor refused with %0d blocks queued", $time, outstanding_seen);
        end
      end else begin
        packet_wait++;
        packets_delayed++;
        if (packet_wait > 1) begin
          errors++;
          $display("ERROR %0t packet held for %0d cycles", $time, packet_wait);
        end
      end
    end else begin
      packet_wait = 0;
    end
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      accept_word(cmd_data);
      void'(words.pop_front());
      cmd_taken = 1'b1;
    end
  end

  // burst requests, as a crossing FIFO that is held in reset with the fabric
  always @(negedge clk) begin
    req_ready <= !fabric_reset && ($urandom_range(99) < req_percent);
  end

  function automatic int fetch_block();
    for (int index = 0; index < blocks.size(); index++) begin
      if (blocks[index].fetch && !blocks[index].aborted && blocks[index].next_beat < blocks[index].beats) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (req_valid && req_ready && !reset) begin
      int          index;
      logic [27:0] expect_addr;
      int          length;
      requests++;
      index = fetch_block();
      length = int'(req_data.beats_m1) + 1;
      if (index < 0) begin
        errors++;
        $display("ERROR %0t request %h with no block left to fetch", $time, req_data.beat_addr);
      end else begin
        expect_addr = blocks[index].first_beat + 28'(blocks[index].next_beat);
        if (req_data.beat_addr != expect_addr
            || int'(req_data.beat_addr[3:0]) + length > 16
            || req_data.first != (blocks[index].next_beat == 0)
            || req_data.last != (blocks[index].next_beat + length == blocks[index].beats)
            || blocks[index].next_beat + length > blocks[index].beats
            || req_data.first_lane != blocks[index].first_lane
            || req_data.last_lane != blocks[index].last_lane) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR %0t block %0d request %h+%0d first %b last %b lanes %0d/%0d, expected %h beat %0d of %0d lanes %0d/%0d",
                     $time, index, req_data.beat_addr, length, req_data.first, req_data.last, req_data.first_lane,
                     req_data.last_lane, expect_addr, blocks[index].next_beat, blocks[index].beats,
                     blocks[index].first_lane, blocks[index].last_lane);
          end
        end
        // a burst may stop short of the boundary only at the block's end or the prefetch limit
        if (int'(req_data.beat_addr[3:0]) + length != 16 && !req_data.last && !(blocks[index].next_beat + length == 16)) begin
          errors++;
          $display("ERROR %0t short burst %h+%0d in the middle of block %0d", $time, req_data.beat_addr, length, index);
        end
        blocks[index].next_beat += length;
        if (!blocks[index].fill_started) begin
          blocks[index].prefill_beats += length;
          if (blocks[index].prefill_beats > 16) begin
            errors++;
            $display("ERROR %0t block %0d: %0d beats requested before its fill", $time, index, blocks[index].prefill_beats);
          end
        end
        if (blocks[index].next_beat >= blocks[index].beats) begin
          blocks[index].all_requested_at = cycle;
        end
      end
    end
    if (req_valid && req_ready && fabric_reset) begin
      errors++;
      $display("ERROR %0t request pushed during the fabric reset", $time);
    end
  end

  // fill side
  always @(posedge clk) begin
    fill_done <= 1'b0;
    if (!reset) begin
      if (fill_start) begin
        if (fill_index >= blocks.size() || fill_busy != 0) begin
          errors++;
          $display("ERROR %0t unexpected fill start", $time);
        end else begin
          while (fill_index < blocks.size() && !blocks[fill_index].fetch) begin
            fill_index++;
          end
          if (fill_cells != 15'(blocks[fill_index].cells) || fill_shift != blocks[fill_index].shift
              || fill_degree != 4'(blocks[fill_index].degree)) begin
            errors++;
            $display("ERROR %0t fill of block %0d: cells %0d shift %0d degree %0d", $time, fill_index, fill_cells, fill_shift, fill_degree);
          end
          if (drain_pending != 0) begin
            errors++;
            $display("ERROR %0t fill started before the previous drain read its last word", $time);
          end
          if (last_read_done >= 0 && blocks[fill_index].accepted_at < last_read_done && last_fabric_reset < last_read_done
              && int'(cycle - last_read_done) > max_start_gap) begin
            max_start_gap = int'(cycle - last_read_done);
          end
          if (blocks[fill_index].prefill_beats == 16) begin
            prefetched++;
          end
          blocks[fill_index].fill_started = 1'b1;
          blocks[fill_index].error = ($urandom_range(9) == 0);
          fill_busy = 1;
          fill_done_at = -1;
          abort_seen = 1'b0;
        end
      end
      if (fill_abort) begin
        if (fill_busy == 0 || abort_seen) begin
          errors++;
          $display("ERROR %0t unexpected fill abort", $time);
        end
        abort_seen = 1'b1;
        aborts++;
        blocks[fill_index].aborted = 1'b1;
        fill_done_at = cycle + $urandom_range(1, 12);
      end
      if (fill_busy != 0 && !abort_seen && fill_done_at < 0 && blocks[fill_index].all_requested_at >= 0) begin
        fill_done_at = blocks[fill_index].all_requested_at + $urandom_range(4, fill_delay_max);
      end
      if (fill_busy != 0 && fill_done_at >= 0 && cycle >= fill_done_at) begin
        fill_done <= 1'b1;
        fill_error <= blocks[fill_index].error;
        blocks[fill_index].fill_finished = 1'b1;
        fill_busy = 0;
        fill_index++;
        last_fill_done = cycle;
      end
    end
  end

  // drain side
  always @(posedge clk) begin
    drain_read_done <= 1'b0;
    if (!reset) begin
      if (drain_start) begin
        block_t block;
        logic [14:0] expect_cells;
        logic        expect_erase;
        block_ctx_t  expect_ctx;
        drains++;
        if (drain_pending != 0) begin
          errors++;
          $display("ERROR %0t drain start while the previous drain reads", $time);
        end
        if (drain_index >= blocks.size()) begin
          errors++;
          $display("ERROR %0t drain with no block", $time);
        end else begin
          block = blocks[drain_index];
          if (!block.fetch) begin
            unconfigured++;
            expect_cells = 15'd4;
            expect_erase = 1'b1;
            expect_ctx = '{constellation: 2'd0, rotated: 1'b0, scale: 8'd0, channel: block.channel, frame: block.frame, error: 1'b1};
          end else begin
            expect_cells = 15'(block.cells);
            expect_erase = block.aborted;
            expect_ctx = '{constellation: block.constellation, rotated: block.rotated, scale: block.scale,
                           channel: block.channel, frame: block.frame, error: block.error || block.aborted};
            if (!block.fill_finished) begin
              errors++;
              $display("ERROR %0t drain of block %0d before its fill finished", $time, drain_index);
            end
            if (last_fill_done >= 0 && int'(cycle - last_fill_done) > max_drain_gap) begin
              max_drain_gap = int'(cycle - last_fill_done);
            end
          end
          if (drain_cells != expect_cells || drain_erase != expect_erase || drain_ctx != expect_ctx) begin
            errors++;
            $display("ERROR %0t drain of block %0d: cells %0d erase %b ctx %h, expected %0d %b %h", $time, drain_index,
                     drain_cells, drain_erase, drain_ctx, expect_cells, expect_erase, expect_ctx);
          end
        end
        drain_index++;
        drain_pending = 1;
        read_done_at = cycle + $urandom_range(2, drain_delay_max);
      end else if (drain_pending != 0 && cycle >= read_done_at) begin
        drain_read_done <= 1'b1;
        drain_pending = 0;
        last_read_done = cycle;
      end
    end
  end

  // fetching starts again for every block that is not filling
  always @(posedge clk) begin
    fabric_reset_q <= fabric_reset;
    if (fabric_reset) begin
      last_fabric_reset <= cycle;
    end
    if (fabric_reset && !fabric_reset_q) begin
      foreach (blocks[index]) begin
        if (!blocks[index].fill_started) begin
          blocks[index].next_beat = 0;
          blocks[index].prefill_beats = 0;
          blocks[index].all_requested_at = -1;
        end else if (!blocks[index].fill_finished) begin
          blocks[index].aborted = 1'b1;
        end
      end
    end
  end

  // random descriptors over a few channels
  task automatic random_words(input int count, input bit small_only);
    for (int index = 0; index < count; index++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 25) begin
        words.push_back(config_word($urandom_range(0, 29), $urandom_range(3), 1'($urandom()),
                                    small_only ? 1'b0 : 1'($urandom_range(3) == 0), $urandom_range(255), $urandom()));
      end else if (pick < 30) begin
        words.push_back({($urandom_range(1) == 0) ? 2'b00 : 2'b11, 62'($urandom())});
      end else begin
        words.push_back(block_word($urandom_range(0, 31), $urandom_range(255), $urandom_range(0, 24'hffffff), $urandom_range(2000)));
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int guard;
    guard = 0;
    while ((words.size() != 0 || drain_index < blocks.size() || drain_pending != 0) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
  endtask

  int config_start;

  initial begin
    repeat (5) @(posedge clk);
    reset = 1'b0;
    @(posedge clk);

    // configuration words are taken one per cycle
    for (int channel = 0; channel < 28; channel++) begin
      words.push_back(config_word(channel, channel % 4, channel % 3 == 0, 1'b0, channel * 9, 32'(channel) << 20 | 32'h1234));
    end
    cmd_percent = 100;
    @(negedge clk);
    config_start = int'(cycle);
    wait (words.size() == 0);
    $display("28 configuration words taken in %0d cycles", int'(cycle) - config_start);
    if (int'(cycle) - config_start > 31) begin
      errors++;
      $display("ERROR configuration words not taken at one per cycle");
    end

    // copy at acceptance: the second packet must not reach the first descriptor
    words.push_back(config_word(5, 3, 1'b1, 1'b0, 77, 32'h0000_1008));
    words.push_back(block_word(5, 1, 3, 100));
    words.push_back(config_word(5, 1, 1'b0, 1'b0, 12, 32'h8000_0000));
    words.push_back(block_word(5, 2, 1, 7));
    words.push_back(block_word(30, 3, 0, 0));
    words.push_back(block_word(5, 4, 24'hfffff0, 9));
    wait_idle(200000);
    $display("directed blocks done: %0d drains", drains);

    // random mix, short and long blocks
    cmd_percent = 60;
    random_words(150, 1'b0);
    wait_idle(2000000);
    $display("random blocks done: %0d drains, %0d requests", drains, requests);

    // fabric resets at random points
    random_words(120, 1'b1);
    for (int trial = 0; trial < 25; trial++) begin
      repeat ($urandom_range(50, 3000)) @(posedge clk);
      @(negedge clk);
      fabric_reset = 1'b1;
      repeat ($urandom_range(1, 40)) @(posedge clk);
      @(negedge clk);
      fabric_reset = 1'b0;
    end
    wait_idle(2000000);
    $display("fabric reset blocks done: %0d drains, %0d requests", drains, requests);

    $display("descriptor refusals %0d, packets taken one cycle late %0d", blocks_refused, packets_delayed);
    $display("fills after a full prefetch %0d, aborted fills %0d, unconfigured blocks %0d", prefetched, aborts, unconfigured);
    if (prefetched == 0 || aborts == 0 || unconfigured == 0) begin
      errors++;
      $display("ERROR a case was not reached");
    end
    $display("longest read_done to fill_start: %0d cycles, fill_done to drain_start: %0d cycles", max_start_gap, max_drain_gap);
    if (max_start_gap > 4 || max_drain_gap > 2) begin
      errors++;
      $display("ERROR sequencing overhead too large");
    end
    if (drain_index != blocks.size() || words.size() != 0) begin
      errors++;
      $display("ERROR %0d of %0d blocks drained, %0d words left", drain_index, blocks.size(), words.size());
    end

    // core reset empties everything and clears the table
    words.push_back(block_word(5, 9, 0, 0));
    wait_idle(100000);
    @(negedge clk);
    reset = 1'b1;
    @(posedge clk);
    #0.1;
    if (cmd_ready) begin
      errors++;
      $display("ERROR cmd_ready high in reset");
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    foreach (table_model[index]) begin
      table_model[index].configured = 1'b0;
    end
    blocks.delete();
    fill_index = 0;
    drain_index = 0;
    words.push_back(block_word(5, 10, 0, 0));
    wait_idle(100000);
    if (drain_index != 1) begin
      errors++;
      $display("ERROR block after core reset not drained");
    end

    if (errors == 0) begin
      $display("PASS tb_cmd_ctrl");
    end else begin
      $display("FAIL tb_cmd_ctrl errors=%0d", errors);
    end
    $finish;
  end

endmodule
