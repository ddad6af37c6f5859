// Unit testbench of the fill and drain path
//
// We drive cell_perm, scatter, the eight bank queues and macros, drain and
// pair the way the command controller does: a fill, then a drain, and the
// next fill as soon as the drain reports its last read. Beats of all blocks
// stand in one stream, so the scatter must stop at each block's end. Every
// drained cell is checked against c[L_r(k)] = d[k] in scatter order and
// c[q] = d[L_r(q)] in gather order, every point against the pairing rule,
// and every bank write for even parity. The FIGURE lines give the fill rate
// with a beat offered every cycle and at the beat FIFO's rate, the rate of a
// second address generator that runs alone, and the gather drain rate.
`timescale 1ns / 1ps

module tb_fill;
  import t2_demap_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // fill control
  logic fill_start = 1'b0;
  logic fill_abort = 1'b0;
  logic [CELL_ADDR_W-1:0] fill_cells = '0;
  logic [CELL_ADDR_W-1:0] fill_shift = '0;
  logic [3:0] fill_degree = '0;
  logic fill_order = 1'b0;
  logic fill_done;
  logic fill_error;

  // beats
  logic beat_valid = 1'b0;
  logic beat_ready;
  beat_t beat_data = '0;

  // permutation
  logic [2:0] perm_avail;
  logic [2:0] perm_take;
  logic perm_drain_take;
  logic [3:0][CELL_ADDR_W-1:0] perm_addr;

  // drain control
  logic drain_start = 1'b0;
  logic [CELL_ADDR_W-1:0] drain_cells = '0;
  logic drain_erase = 1'b0;
  logic drain_order = 1'b0;
  block_ctx_t drain_ctx = '0;
  logic drain_read_done;

  // banks
  logic [NUM_BANKS-1:0][2:0] bank_push_count;
  bank_entry_t [NUM_BANKS-1:0][3:0] bank_push_entry;
  logic [NUM_BANKS-1:0][3:0] bank_space;
  logic [NUM_BANKS-1:0] bank_idle;
  logic [NUM_BANKS-1:0] drain_read;
  logic [ROW_W-1:0] drain_row;
  logic [NUM_BANKS-1:0][38:0] bank_rdata;
  logic [NUM_BANKS-1:0] sram_ce;
  logic [NUM_BANKS-1:0] sram_we;
  logic [NUM_BANKS-1:0][ROW_W-1:0] sram_addr;
  logic [NUM_BANKS-1:0][38:0] sram_wdata;

  // drained cells and points
  logic cell_valid;
  logic cell_ready;
  cell_t cell_data;
  logic cell_first;
  logic cell_last;
  block_ctx_t cell_ctx;
  logic point_valid;
  logic point_ready = 1'b1;
  point_t point_data;
  logic point_first;
  logic point_last;
  block_ctx_t point_ctx;

  cell_perm u_cell_perm (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (fill_start),
    .abort    (fill_abort),
    .cells    (fill_cells),
    .shift    (fill_shift),
    .degree   (fill_degree),
    .avail    (perm_avail),
    .take     (perm_take),
    .drain_take (perm_drain_take),
    .addr     (perm_addr)
  );

  // A second generator whose consumer takes every address on offer, to
  // measure the generator alone.
  logic probe_start = 1'b0;
  logic [CELL_ADDR_W-1:0] probe_cells = '0;
  logic [CELL_ADDR_W-1:0] probe_shift = '0;
  logic [3:0] probe_degree = '0;
  logic [2:0] probe_avail;
  logic [3:0][CELL_ADDR_W-1:0] probe_addr;

  cell_perm u_probe_perm (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (probe_start),
    .abort    (1'b0),
    .cells    (probe_cells),
    .shift    (probe_shift),
    .degree   (probe_degree),
    .avail    (probe_avail),
    .take     (probe_avail),
    .drain_take (1'b0),
    .addr     (probe_addr)
  );

  scatter u_scatter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (fill_start),
    .abort            (fill_abort),
    .cells            (fill_cells),
    .order            (fill_order),
    .done             (fill_done),
    .error            (fill_error),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .perm_avail       (perm_avail),
    .perm_take        (perm_take),
    .perm_addr        (perm_addr),
    .bank_push_count  (bank_push_count),
    .bank_push_entry  (bank_push_entry),
    .bank_space       (bank_space),
    .bank_idle        (bank_idle)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    bank_merge u_bank_merge (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .push_count  (bank_push_count[bank]),
      .push_entry  (bank_push_entry[bank]),
      .space       (bank_space[bank]),
      .idle        (bank_idle[bank]),
      .drain_read  (drain_read[bank]),
      .drain_row   (drain_row),
      .sram_ce     (sram_ce[bank]),
      .sram_we     (sram_we[bank]),
      .sram_addr   (sram_addr[bank]),
      .sram_wdata  (sram_wdata[bank]),
      .sram_rdata  (bank_rdata[bank])
    );

    sram_2048x39 u_bank (
      .clk      (clk),
      .scan_en  (scan_en),
      .ce       (sram_ce[bank]),
      .we       (sram_we[bank]),
      .addr     (sram_addr[bank]),
      .wdata    (sram_wdata[bank]),
      .rdata    (bank_rdata[bank])
    );
  end

  drain u_drain (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (drain_start),
    .cells       (drain_cells),
    .erase       (drain_erase),
    .order       (drain_order),
    .ctx         (drain_ctx),
    .read_done   (drain_read_done),
    .perm_avail  (perm_avail),
    .perm_take   (perm_drain_take),
    .perm_addr   (perm_addr[0]),
    .bank_read   (drain_read),
    .bank_row    (drain_row),
    .bank_rdata  (bank_rdata),
    .out_valid   (cell_valid),
    .out_ready   (cell_ready),
    .out_cell    (cell_data),
    .out_first   (cell_first),
    .out_last    (cell_last),
    .out_ctx     (cell_ctx)
  );

  pair u_pair (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (cell_valid),
    .in_ready   (cell_ready),
    .in_cell    (cell_data),
    .in_first   (cell_first),
    .in_last    (cell_last),
    .in_ctx     (cell_ctx),
    .out_valid  (point_valid),
    .out_ready  (point_ready),
    .out_point  (point_data),
    .out_first  (point_first),
    .out_last   (point_last),
    .out_ctx    (point_ctx)
  );

  // test bookkeeping
  int errors = 0;
  int checks_passed = 0;
  int perm_dump = 0;
  string perm_dump_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // L_r(k) from the cell interleaver definition
  function automatic int feedback(input int register, input int nd);
    int bit_value;
    case (nd)
      11: bit_value = register ^ (register >> 3);
      12: bit_value = register ^ (register >> 2);
      13: bit_value = register ^ (register >> 1) ^ (register >> 4) ^ (register >> 6);
      14: bit_value = register ^ (register >> 1) ^ (register >> 4) ^ (register >> 5) ^ (register >> 9) ^ (register >> 11);
      default: bit_value = register ^ (register >> 1) ^ (register >> 2) ^ (register >> 12);
    endcase
    return bit_value & 1;
  endfunction

  function automatic void make_permutation(input int n, input int nd, input int shift, ref int addresses[$]);
    int register;
    addresses.delete();
    register = 0;
    for (int i = 0; addresses.size() < n; i++) begin
      int value;
      if (i == 2) begin
        register = 1;
      end else if (i > 2) begin
        register = (register >> 1) | (feedback(register, nd) << (nd - 2));
      end
      value = ((i & 1) << (nd - 1)) | register;
      if (value < n) begin
        addresses.push_back((value + shift) % n);
      end
    end
  endfunction

  // expected streams, block after block
  cell_t expect_cell[$];
  logic [1:0] expect_cell_flags[$];
  block_ctx_t expect_cell_ctx[$];
  point_t expect_point[$];
  logic [1:0] expect_point_flags[$];
  block_ctx_t expect_point_ctx[$];
  int expect_perm[$];

  // beat stream of all blocks
  beat_t beat_stream[$];
  int beat_pointer = 0;
  int offer_percent = 100;
  int ready_percent = 100;
  bit flush_beats = 1'b0;
  int flush_target = 0;

  // An offer of FIFO_RATE models the beat FIFO behind an AXI port that
  // delivers one beat every aclk cycle: 0.943 / 1.25 beats a clk cycle,
  // at most 16 beats ahead of the scatter.
  localparam int FIFO_RATE = -1;
  localparam real BEATS_PER_CYCLE = 0.943 / 1.25;

  int fifo_limit = 0;
  real fifo_credit = 0.0;

  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      bit offered;
      if (beat_valid && beat_ready) begin
        beat_pointer = beat_pointer + 1;
      end
      fifo_credit = fifo_credit + BEATS_PER_CYCLE;
      if (fifo_limit < beat_pointer) begin
        fifo_limit = beat_pointer;
      end
      if (fifo_credit >= 1.0) begin
        if (fifo_limit - beat_pointer < 16 && fifo_limit < beat_stream.size()) begin
          fifo_limit++;
          fifo_credit = fifo_credit - 1.0;
        end else begin
          fifo_credit = 1.0;
        end
      end
      if (offer_percent == FIFO_RATE) begin
        offered = beat_pointer < fifo_limit;
      end else begin
        offered = $urandom_range(99) < offer_percent;
      end
      if (flush_beats) begin
        beat_pointer = flush_target;
        flush_beats = 1'b0;
        beat_valid <= 1'b0;
      end else if (!beat_valid || beat_ready) begin
        if (beat_pointer < beat_stream.size() && offered) begin
          beat_valid <= 1'b1;
          beat_data <= beat_stream[beat_pointer];
        end else begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    point_ready <= $urandom_range(99) < ready_percent;
  end

  // address order out of cell_perm, to the scatter or the gather drain
  always @(posedge clk) begin
    if (!reset && (perm_take != 0 || perm_drain_take)) begin
      int taken;
      taken = int'(perm_take) + int'(perm_drain_take);
      if (perm_take != 0 && perm_drain_take) begin
        fail("scatter and drain take in the same cycle");
      end
      if (taken > int'(perm_avail)) begin
        fail($sformatf("take %0d above avail %0d", taken, perm_avail));
      end
      for (int j = 0; j < taken; j++) begin
        if (expect_perm.size() == 0) begin
          fail("address taken beyond the block");
        end else begin
          if (int'(perm_addr[j]) != expect_perm[0]) begin
            fail($sformatf("address %0d is %0d, expected %0d", j, perm_addr[j], expect_perm[0]));
          end
          void'(expect_perm.pop_front());
        end
      end
    end
  end

  // drained cells
  always @(posedge clk) begin
    if (!reset && cell_valid && cell_ready) begin
      if (expect_cell.size() == 0) begin
        fail("drained cell beyond the expected stream");
      end else begin
        if (cell_data !== expect_cell[0] || {cell_first, cell_last} !== expect_cell_flags[0]) begin
          fail($sformatf("drained cell %h first %b last %b, expected %h flags %b", cell_data, cell_first, cell_last, expect_cell[0], expect_cell_flags[0]));
        end else if (cell_ctx !== expect_cell_ctx[0]) begin
          fail($sformatf("drained cell ctx %h, expected %h", cell_ctx, expect_cell_ctx[0]));
        end else begin
          checks_passed++;
        end
        void'(expect_cell.pop_front());
        void'(expect_cell_flags.pop_front());
        void'(expect_cell_ctx.pop_front());
      end
    end
  end

  // points
  always @(posedge clk) begin
    if (!reset && point_valid && point_ready) begin
      if (expect_point.size() == 0) begin
        fail("point beyond the expected stream");
      end else begin
        if (point_data !== expect_point[0] || {point_first, point_last} !== expect_point_flags[0]) begin
          fail($sformatf("point %h first %b last %b, expected %h flags %b", point_data, point_first, point_last, expect_point[0], expect_point_flags[0]));
        end else if (point_ctx !== expect_point_ctx[0]) begin
          fail($sformatf("point ctx %h, expected %h", point_ctx, expect_point_ctx[0]));
        end else begin
          checks_passed++;
        end
        void'(expect_point.pop_front());
        void'(expect_point_flags.pop_front());
        void'(expect_point_ctx.pop_front());
      end
    end
  end

  // bank writes: parity, drain reads only on idle banks, same word in flight
  int parity_writes = 0;
  int same_word_in_flight = 0;
  int same_word_back_to_back = 0;
  int pending_row[NUM_BANKS][$];
  int written_row[NUM_BANKS];
  bit written_last[NUM_BANKS];

  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (sram_ce[b] && sram_we[b]) begin
          if (^sram_wdata[b] !== 1'b0) begin
            fail($sformatf("bank %0d row %0d written with odd parity", b, sram_addr[b]));
          end else begin
            parity_writes++;
          end
          if (pending_row[b].size() == 0 || pending_row[b][0] != int'(sram_addr[b])) begin
            fail($sformatf("bank %0d wrote row %0d out of order", b, sram_addr[b]));
          end else begin
            void'(pending_row[b].pop_front());
          end
        end
        if (sram_ce[b] && !sram_we[b] && !drain_read[b] && written_last[b] && written_row[b] == int'(sram_addr[b])) begin
          same_word_back_to_back++;
        end
        written_last[b] = sram_ce[b] && sram_we[b];
        written_row[b] = int'(sram_addr[b]);
        if (drain_read[b] && !bank_idle[b]) begin
          fail($sformatf("drain read of bank %0d while it is busy", b));
        end
        for (int m = 0; m < int'(bank_push_count[b]); m++) begin
          int row;
          row = int'(bank_push_entry[b][m].row);
          for (int p = 0; p < pending_row[b].size(); p++) begin
            if (pending_row[b][p] == row) begin
              same_word_in_flight++;
            end
          end
          pending_row[b].push_back(row);
        end
      end
    end
  end

  // parity fault: flip the parity bit of one stored word
  task automatic flip_parity(input int bank, input int row);
    case (bank)
      0: g_bank[0].u_bank.u_macro.mem[row][38] = !g_bank[0].u_bank.u_macro.mem[row][38];
      1: g_bank[1].u_bank.u_macro.mem[row][38] = !g_bank[1].u_bank.u_macro.mem[row][38];
      2: g_bank[2].u_bank.u_macro.mem[row][38] = !g_bank[2].u_bank.u_macro.mem[row][38];
      3: g_bank[3].u_bank.u_macro.mem[row][38] = !g_bank[3].u_bank.u_macro.mem[row][38];
      4: g_bank[4].u_bank.u_macro.mem[row][38] = !g_bank[4].u_bank.u_macro.mem[row][38];
      5: g_bank[5].u_bank.u_macro.mem[row][38] = !g_bank[5].u_bank.u_macro.mem[row][38];
      6: g_bank[6].u_bank.u_macro.mem[row][38] = !g_bank[6].u_bank.u_macro.mem[row][38];
      default: g_bank[7].u_bank.u_macro.mem[row][38] = !g_bank[7].u_bank.u_macro.mem[row][38];
    endcase
  endtask

  // block list
  typedef struct {
    int n;
    int nd;
    int shift;
    int first_lane;
    bit rotated;
    int offer;
    int ready;
    bit erase;
    bit abort_fill;
    bit beat_error;
    bit parity_fault;
    bit measure;
    bit gather;
  } block_t;

  block_t blocks[$];
  block_ctx_t block_contexts[$];
  int fault_addresses[$];
  int block_beats_end[$];

  function automatic cell_t random_cell();
    cell_t value;
    value.i = 7'($urandom);
    value.q = 7'($urandom);
    value.weight = 5'($urandom);
    return value;
  endfunction

  function automatic block_ctx_t random_ctx(input bit rotated, input bit error);
    block_ctx_t value;
    value = block_ctx_t'(CTX_W'({$urandom, $urandom}));
    value.rotated = rotated;
    value.error = error;
    return value;
  endfunction

  // Builds the block's beats and its expected cells and points. A parity
  // fault shows from drained cell fault_from on.
  function automatic void add_block(input block_t block, input block_ctx_t ctx, input int fault_from, ref int perm[$]);
    cell_t data[];
    cell_t drained[];
    int beats;
    data = new[block.n];
    drained = new[block.n];
    for (int k = 0; k < block.n; k++) begin
      data[k] = random_cell();
    end

    if (!block.erase) begin
      beats = (block.first_lane + block.n + 3) / 4;
      for (int j = 0; j < beats; j++) begin
        beat_t beat;
        beat.error = block.beat_error && j == beats / 2;
        beat.last = j == beats - 1;
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = 4 * j + lane - block.first_lane;
          beat.mask[lane] = index >= 0 && index < block.n;
          beat.cells[lane] = beat.mask[lane] ? data[index] : random_cell();
        end
        beat_stream.push_back(beat);
      end
      for (int k = 0; k < block.n; k++) begin
        if (block.gather) begin
          drained[k] = data[perm[k]];
        end else begin
          drained[perm[k]] = data[k];
        end
      end
    end

    if (block.erase || block.abort_fill) begin
      for (int k = 0; k < block.n; k++) begin
        drained[k] = '0;
      end
    end

    for (int k = 0; k < block.n; k++) begin
      block_ctx_t cell_context;
      cell_context = ctx;
      cell_context.error = ctx.error || k >= fault_from;
      expect_cell.push_back(drained[k]);
      expect_cell_flags.push_back({k == 0, k == block.n - 1});
      expect_cell_ctx.push_back(cell_context);
    end

    for (int k = 0; k < block.n; k++) begin
      point_t point;
      block_ctx_t point_context;
      int next;
      int newest;
      next = (k + 1) % block.n;
      if (block.rotated) begin
        point.i = drained[k].i;
        point.weight_i = drained[k].weight;
        point.q = drained[next].q;
        point.weight_q = drained[next].weight;
        newest = (k == block.n - 1) ? k : next;
      end else begin
        point.i = drained[k].i;
        point.weight_i = drained[k].weight;
        point.q = drained[k].q;
        point.weight_q = drained[k].weight;
        newest = k;
      end
      point_context = ctx;
      point_context.error = ctx.error || newest >= fault_from;
      expect_point.push_back(point);
      expect_point_flags.push_back({k == 0, k == block.n - 1});
      expect_point_ctx.push_back(point_context);
    end
  endfunction

  function automatic block_t new_block(input int n, input int nd);
    block_t block;
    block.n = n;
    block.nd = nd;
    block.shift = $urandom_range(n - 1);
    block.first_lane = $urandom_range(3);
    block.rotated = 1'($urandom);
    block.offer = 100;
    block.ready = 100;
    block.erase = 1'b0;
    block.abort_fill = 1'b0;
    block.beat_error = 1'b0;
    block.parity_fault = 1'b0;
    block.measure = 1'b0;
    block.gather = 1'b0;
    return block;
  endfunction

  // fill rates
  real rate_8100 = 0.0;
  real rate_32400 = 0.0;
  real rate_8100_fifo = 0.0;
  real rate_gather_fill = 0.0;

  // drain rate
  // With the output always ready, a block in gather order must leave at one
  // cell a cycle from its first cell to its last.
  int drain_blocks[$];
  int drain_first_cycle = 0;
  real rate_gather_drain = 0.0;

  always @(posedge clk) begin
    if (!reset && cell_valid && cell_ready) begin
      if (cell_first) begin
        drain_first_cycle = cycle;
      end
      if (cell_last && drain_blocks.size() != 0) begin
        block_t block;
        int index;
        int cycles;
        index = drain_blocks.pop_front();
        block = blocks[index];
        cycles = cycle - drain_first_cycle + 1;
        if (block.gather && !block.erase && !block.abort_fill) begin
          $display("block %0d: N %0d gather drain %0d cycles, %0.3f cells per cycle", index, block.n, cycles, real'(block.n) / real'(cycles));
        end
        if (block.gather && block.measure) begin
          rate_gather_drain = real'(block.n) / real'(cycles);
          if (cycles != block.n) begin
            fail($sformatf("gather drain of %0d cells took %0d cycles", block.n, cycles));
          end else begin
            checks_passed++;
          end
        end
      end
    end
  end

  // Stimulus from this sequence changes a little after the clock edge, so
  // that no simulator can order it against the edge.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic pulse_fill(input block_t block);
    step();
    fill_start = 1'b1;
    fill_cells = CELL_ADDR_W'(block.n);
    fill_shift = CELL_ADDR_W'(block.shift);
    fill_degree = 4'(block.nd);
    fill_order = block.gather;
    step();
    fill_start = 1'b0;
  endtask

  task automatic pulse_drain(input block_t block, input block_ctx_t ctx);
    step();
    drain_start = 1'b1;
    drain_cells = CELL_ADDR_W'(block.n);
    drain_erase = block.erase || block.abort_fill;
    drain_order = block.gather;
    drain_ctx = ctx;
    step();
    drain_start = 1'b0;
  endtask

  int reads_done = 0;

  // generator alone: addresses a cycle from start to the last address
  task automatic probe_perm(input int n, input int nd, input real minimum);
    int perm[$];
    int index;
    int start_cycle;
    real rate;
    make_permutation(n, nd, n / 3, perm);
    step();
    probe_start = 1'b1;
    probe_cells = CELL_ADDR_W'(n);
    probe_shift = CELL_ADDR_W'(n / 3);
    probe_degree = 4'(nd);
    start_cycle = cycle;
    step();
    probe_start = 1'b0;
    index = 0;
    while (index < n && cycle < start_cycle + n) begin
      step();
      for (int j = 0; j < int'(probe_avail); j++) begin
        if (index < n && int'(probe_addr[j]) != perm[index]) begin
          fail($sformatf("generator N %0d address %0d is %0d, expected %0d", n, index, probe_addr[j], perm[index]));
        end
        index++;
      end
    end
    rate = real'(n) / real'(cycle - start_cycle);
    $display("FIGURE perm_addresses_per_cycle_%0d %0.3f", n, rate);
    if (index != n || rate < minimum) begin
      fail($sformatf("generator N %0d gave %0d addresses at %0.3f a cycle, expected at least %0.1f", n, index, rate, minimum));
    end else begin
      checks_passed++;
    end
    repeat (4) step();
  endtask

  always @(posedge clk) begin
    if (!reset && drain_read_done) begin
      reads_done++;
    end
  end

  initial begin
    int seed;
    int drains_started;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("perm_dump=%s", perm_dump_name)) begin
      perm_dump = $fopen(perm_dump_name, "w");
    end

    // sizes and options
    begin
      block_t block;
      block = new_block(2025, 11);
      block.shift = 0;
      blocks.push_back(block);
      block = new_block(2700, 12);
      block.offer = 60;
      block.ready = 70;
      blocks.push_back(block);
      block = new_block(8100, 13);
      block.measure = 1'b1;
      block.first_lane = 0;
      blocks.push_back(block);
      block = new_block(32400, 15);
      block.measure = 1'b1;
      block.first_lane = 0;
      blocks.push_back(block);
      block = new_block(2025, 11);
      block.shift = 2024;
      block.ready = 40;
      block.parity_fault = 1'b1;
      blocks.push_back(block);
      block = new_block(4, 11);
      block.erase = 1'b1;
      blocks.push_back(block);
      block = new_block(8100, 13);
      block.abort_fill = 1'b1;
      blocks.push_back(block);
      block = new_block(4050, 12);
      block.beat_error = 1'b1;
      block.offer = 85;
      blocks.push_back(block);
      block = new_block(10800, 14);
      block.rotated = 1'b1;
      blocks.push_back(block);
      block = new_block(16200, 14);
      block.rotated = 1'b0;
      block.ready = 90;
      blocks.push_back(block);
      block = new_block(8100, 13);
      block.parity_fault = 1'b1;
      block.rotated = 1'b0;
      blocks.push_back(block);
      block = new_block(32400, 15);
      block.offer = 75;
      blocks.push_back(block);
      block = new_block(2700, 12);
      block.shift = 2699;
      blocks.push_back(block);
      block = new_block(8100, 13);
      block.offer = FIFO_RATE;
      block.measure = 1'b1;
      block.first_lane = 0;
      blocks.push_back(block);
      block = new_block(8100, 13);
      block.offer = FIFO_RATE;
      block.first_lane = 3;
      blocks.push_back(block);

      // gather order
      block = new_block(8100, 13);
      block.gather = 1'b1;
      block.measure = 1'b1;
      block.first_lane = 0;
      blocks.push_back(block);
      block = new_block(2025, 11);
      block.gather = 1'b1;
      block.shift = 2024;
      block.first_lane = 3;
      block.ready = 35;
      blocks.push_back(block);
      block = new_block(2700, 12);
      block.gather = 1'b1;
      block.parity_fault = 1'b1;
      block.offer = 70;
      block.ready = 80;
      blocks.push_back(block);
      block = new_block(4, 11);
      block.erase = 1'b1;
      blocks.push_back(block);
      block = new_block(32400, 15);
      block.gather = 1'b1;
      block.rotated = 1'b1;
      block.ready = 97;
      blocks.push_back(block);
      block = new_block(4050, 12);
      block.gather = 1'b1;
      block.abort_fill = 1'b1;
      blocks.push_back(block);
      block = new_block(10800, 14);
      block.gather = 1'b1;
      block.beat_error = 1'b1;
      block.shift = 0;
      blocks.push_back(block);
      block = new_block(16200, 14);
      block.gather = 1'b1;
      block.rotated = 1'b0;
      block.offer = FIFO_RATE;
      blocks.push_back(block);
      block = new_block(2025, 11);
      block.shift = 1000;
      blocks.push_back(block);
    end

    // All beats stand in the stream before the first fill.
    foreach (blocks[b]) begin
      block_t block;
      block_ctx_t ctx;
      int perm[$];
      int fault_address;
      int fault_from;
      block = blocks[b];
      ctx = random_ctx(block.rotated, block.erase || block.abort_fill);
      fault_address = block.parity_fault ? $urandom_range(block.n - 1) : -1;
      fault_from = block.parity_fault ? (fault_address & ~1) : block.n;
      if (!block.erase) begin
        make_permutation(block.n, block.nd, block.shift, perm);
        if (perm_dump != 0) begin
          $fwrite(perm_dump, "%0d %0d", block.n, block.shift);
          foreach (perm[k]) begin
            $fwrite(perm_dump, " %0d", perm[k]);
          end
          $fwrite(perm_dump, "\n");
        end
      end

      // A gather drain meets the faulty word at the first cell read from it.
      if (block.parity_fault && block.gather) begin
        foreach (perm[q]) begin
          if (perm[q] / 2 == fault_address / 2 && q < fault_from) begin
            fault_from = q;
          end
        end
      end
      block_contexts.push_back(ctx);
      fault_addresses.push_back(fault_address);
      add_block(block, ctx, fault_from, perm);
      block_beats_end.push_back(beat_stream.size());
    end
    if (perm_dump != 0) begin
      $fclose(perm_dump);
    end

    repeat (5) step();
    reset = 1'b0;
    repeat (3) step();

    probe_perm(2025, 11, 2.0);
    probe_perm(2700, 12, 2.0);
    probe_perm(4050, 12, 2.0);
    probe_perm(8100, 13, 3.9);
    probe_perm(10800, 14, 2.0);
    probe_perm(16200, 14, 2.0);
    probe_perm(32400, 15, 3.9);

    drains_started = 0;
    foreach (blocks[b]) begin
      block_t block;
      int perm[$];
      int start_cycle;
      int fill_cycles;

      block = blocks[b];

      // A fill waits for the previous block's last bank read, and by then
      // a gather drain has taken every address.
      wait (reads_done >= drains_started);
      offer_percent = block.offer;
      ready_percent = block.ready;
      if (expect_perm.size() != 0) begin
        fail($sformatf("block %0d left %0d addresses untaken", b - 1, expect_perm.size()));
        expect_perm.delete();
      end

      if (!block.erase) begin
        make_permutation(block.n, block.nd, block.shift, perm);
        foreach (perm[k]) begin
          expect_perm.push_back(perm[k]);
        end
        pulse_fill(block);
        start_cycle = cycle - 1;
        if (block.abort_fill) begin
          repeat (400) step();
          fill_abort = 1'b1;
          flush_target = block_beats_end[b];
          flush_beats = 1'b1;
          step();
          fill_abort = 1'b0;
        end
        while (!fill_done) begin
          step();
        end
        fill_cycles = cycle - start_cycle;
        if (block.abort_fill) begin
          expect_perm.delete();
        end
        if (fill_error !== block.beat_error) begin
          fail($sformatf("block %0d fill error %b, expected %b", b, fill_error, block.beat_error));
        end
        if (block.gather && !block.abort_fill && expect_perm.size() != block.n) begin
          fail($sformatf("block %0d in gather order took %0d addresses in its fill", b, block.n - expect_perm.size()));
        end
        if (!block.gather && expect_perm.size() != 0) begin
          fail($sformatf("block %0d left %0d addresses untaken", b, expect_perm.size()));
          expect_perm.delete();
        end
        if (!block.abort_fill && beat_pointer != block_beats_end[b]) begin
          fail($sformatf("block %0d stopped at beat %0d, expected %0d", b, beat_pointer, block_beats_end[b]));
        end
        if (block.abort_fill) begin
          $display("block %0d: N %0d aborted after 400 cycles, done %0d cycles after its start", b, block.n, fill_cycles);
        end else begin
          string order_name;
          order_name = block.gather ? "gather" : "scatter";
          $display("block %0d: N %0d shift %0d rotated %0d offer %0d %s: fill %0d cycles, %0.3f cells per cycle", b, block.n, block.shift, block.rotated, block.offer, order_name, fill_cycles, real'(block.n) / real'(fill_cycles));
        end
        if (block.measure && block.gather) begin
          rate_gather_fill = real'(block.n) / real'(fill_cycles);
        end else if (block.measure && block.n == 8100 && block.offer == 100) begin
          rate_8100 = real'(block.n) / real'(fill_cycles);
        end else if (block.measure && block.n == 8100 && block.offer == FIFO_RATE) begin
          rate_8100_fifo = real'(block.n) / real'(fill_cycles);
        end else if (block.measure && block.n == 32400) begin
          rate_32400 = real'(block.n) / real'(fill_cycles);
        end
      end

      if (block.parity_fault) begin
        flip_parity((fault_addresses[b] / 2) % 8, fault_addresses[b] / 16);
      end
      drain_blocks.push_back(b);
      pulse_drain(block, block_contexts[b]);
      drains_started++;
    end

    // wait for the last points
    begin
      int limit;
      limit = cycle + 200000;
      while ((expect_cell.size() != 0 || expect_point.size() != 0) && cycle < limit) begin
        step();
      end
    end
    repeat (20) step();

    if (expect_cell.size() != 0 || expect_point.size() != 0) begin
      fail($sformatf("%0d cells and %0d points never came out", expect_cell.size(), expect_point.size()));
    end
    if (same_word_in_flight == 0) begin
      fail("no two cells of one word were in flight together");
    end
    if (same_word_back_to_back == 0) begin
      fail("no read of a word right after its write");
    end

    $display("parity-checked writes %0d, same word in flight %0d, read right after write %0d", parity_writes, same_word_in_flight, same_word_back_to_back);
    $display("FIGURE fill_cells_per_cycle_8100 %0.3f", rate_8100);
    $display("FIGURE fill_cells_per_cycle_32400 %0.3f", rate_32400);
    $display("FIGURE gather_fill_cells_per_cycle_8100 %0.3f", rate_gather_fill);
    $display("FIGURE gather_drain_cells_per_cycle %0.3f", rate_gather_drain);
    $display("FIGURE fill_cells_per_cycle_8100_fifo_rate %0.3f against %0.3f delivered", rate_8100_fifo, 4.0 * BEATS_PER_CYCLE);
    $display("%0d passed, %0d failed", checks_passed, errors);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", checks_passed, errors + 1);
    $finish;
  end

endmodule
