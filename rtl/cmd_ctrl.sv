// Command decoder and block sequencer.
// Configuration packets write the channel table, and each descriptor enters a
// four-entry queue with a copy of its channel's entry. The head block is
// filled once the previous drain has read its last word, then drained, while a
// burst generator walks the queued blocks' cells in 256-byte pieces. A block
// that is not yet filling gets only its first 16 beats requested.

module cmd_ctrl
  import t2_demap_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   fabric_reset,
  input  logic                   scan_en,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [63:0]            cmd_data,

  output logic                   req_valid,
  input  logic                   req_ready,
  output burst_t                 req_data,

  output logic                   fill_start,
  output logic                   fill_abort,
  output logic [CELL_ADDR_W-1:0] fill_cells,
  output logic [CELL_ADDR_W-1:0] fill_shift,
  output logic [3:0]             fill_degree,
  output logic                   fill_order,
  input  logic                   fill_done,
  input  logic                   fill_error,

  output logic                   drain_start,
  output logic [CELL_ADDR_W-1:0] drain_cells,
  output logic                   drain_erase,
  output logic                   drain_order,
  output block_ctx_t             drain_ctx,
  input  logic                   drain_read_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PREFETCH_BEATS = 16;

  typedef struct packed {
    logic                   fetch;
    logic [4:0]             channel;
    logic [7:0]             frame;
    logic [23:0]            offset;
    logic [CELL_ADDR_W-1:0] shift;
    logic [1:0]             constellation;
    logic                   rotated;
    logic                   fec;
    logic [7:0]             scale;
    logic                   order;
    logic [29:0]            base;
  } entry_t;

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_LOW,
    GEN_HIGH,
    GEN_PLAN,
    GEN_ISSUE
  } gen_state_t;

  // command register
  logic                   cmd_ready_q;
  logic                   cmd_take;
  logic                   word_valid;
  logic [63:0]            word;
  logic [4:0]             word_channel;
  logic                   table_write;
  logic                   queue_push;
  logic                   take_block;
  logic                   held_packet;
  logic [2:0]             queue_count_next;
  logic [2:0]             reserved_next;

  // channel table
  logic [1:0]             table_const [NUM_CHANNELS];
  logic                   table_rotated [NUM_CHANNELS];
  logic                   table_fec [NUM_CHANNELS];
  logic [7:0]             table_scale [NUM_CHANNELS];
  logic                   table_order [NUM_CHANNELS];
  logic [29:0]            table_base [NUM_CHANNELS];
  logic [31:0]            table_configured;
  entry_t                 copy;

  // block queue
  entry_t                 queue [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  entry_t                 head;
  logic                   head_valid;
  logic                   head_filling;
  logic                   head_aborted;
  logic                   drain_busy;
  logic                   start_fill;
  logic                   start_empty;
  logic                   finish_fill;
  logic                   abort_now;

  // burst generator
  gen_state_t             gen_state;
  logic [2:0]             gen_pos;
  logic [2:0]             gen_pos_step;
  logic [1:0]             gen_index;
  logic                   gen_has_block;
  logic                   gen_advance;
  entry_t                 gen_block;
  logic [29:0]            gen_base;
  logic [23:0]            gen_offset;
  logic [CELL_ADDR_W-1:0] gen_cells;
  logic [14:0]            gen_low;
  logic                   gen_carry;
  logic [15:0]            low_sum;
  logic [14:0]            high_sum;
  logic [14:0]            size_sum;
  logic [23:0]            gen_beat_up;
  logic [27:0]            gen_beat;
  logic [12:0]            gen_left;
  logic [4:0]             gen_sent;
  logic                   gen_first;
  logic [4:0]             boundary_room;
  logic [4:0]             left_room;
  logic [4:0]             prefetch_room;
  logic [4:0]             burst_beats;
  logic [4:0]             plan_beats;
  logic                   plan_last;
  logic                   plan_cross;
  logic                   req_load;
  logic                   req_valid_q;
  burst_t                 req_q;
  logic                   fabric_reset_q;
  logic                   restart;

  // registered outputs
  logic                   fill_start_q;
  logic                   fill_abort_q;
  logic [1:0]             fill_const_q;
  logic                   fill_fec_q;
  logic [CELL_ADDR_W-1:0] fill_shift_q;
  logic                   fill_order_q;
  logic                   drain_start_q;
  logic                   drain_fec_q;
  logic                   drain_empty_q;
  logic                   drain_erase_q;
  logic                   drain_order_q;
  block_ctx_t             drain_ctx_q;

  // block size from constellation and FEC length
  function automatic logic [CELL_ADDR_W-1:0] block_cells(input logic [1:0] constellation, input logic fec);
    logic [CELL_ADDR_W-1:0] cells;
    case (constellation)
      CONST_QPSK:  cells = 15'd8100;
      CONST_QAM16: cells = 15'd4050;
      CONST_QAM64: cells = 15'd2700;
      default:     cells = 15'd2025;
    endcase
    if (fec) begin
      cells = cells << 2;
    end
    return cells;
  endfunction

  function automatic logic [3:0] block_degree(input logic [1:0] constellation, input logic fec);
    logic [3:0] degree;
    case (constellation)
      CONST_QPSK:  degree = 4'd13;
      CONST_QAM16: degree = 4'd12;
      CONST_QAM64: degree = 4'd12;
      default:     degree = 4'd11;
    endcase
    return degree + (fec ? 4'd2 : 4'd0);
  endfunction

  // command register
  // cmd_ready is a flop, so it cannot look at the word on the port. It stays
  // high while the queue has room for one more descriptor, counting the one
  // in the register. When the queue is full, a packet or ignored word that
  // was refused is seen here and taken one cycle later.
  assign cmd_take = cmd_valid && cmd_ready;
  assign take_block = cmd_take && (cmd_data[63:62] == CMD_BLOCK);
  assign held_packet = cmd_valid && !cmd_ready && (cmd_data[63:62] != CMD_BLOCK);
  // The port gate takes the caught pin, a single flop, rather than the whole
  // reset with its wide buffer tree. Held in reset, cmd_ready_q is low anyway.
  assign cmd_ready = cmd_ready_q && !port_reset;

  assign word_channel = word[61:57];
  assign queue_push = word_valid && (word[63:62] == CMD_BLOCK);
  assign table_write = word_valid && (word[63:62] == CMD_CONFIG) && (word_channel < 5'(NUM_CHANNELS));
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign reserved_next = queue_count_next + 3'(take_block);

  // A word is used only in the cycle after it is taken, so the register
  // follows the port without an enable.
  always_ff @(posedge clk) begin
    word <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      cmd_ready_q <= 1'b0;
    end else begin
      word_valid <= cmd_take;
      cmd_ready_q <= (reserved_next < 3'(QUEUE_DEPTH)) || held_packet;
    end
  end

  // channel table, one clock gate an entry
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = table_write && (word_channel == 5'(channel));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0] entry_const;
    logic entry_rotated;
    logic entry_fec;
    logic [7:0] entry_scale;
    logic entry_order;
    logic [29:0] entry_base;

    always_ff @(posedge entry_clk) begin
      entry_const <= word[56:55];
      entry_rotated <= word[54];
      entry_fec <= word[53];
      entry_scale <= word[52:45];
      entry_order <= word[44];
      entry_base <= word[31:2];
    end

    assign table_const[channel] = entry_const;
    assign table_rotated[channel] = entry_rotated;
    assign table_fec[channel] = entry_fec;
    assign table_scale[channel] = entry_scale;
    assign table_order[channel] = entry_order;
    assign table_base[channel] = entry_base;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_configured <= '0;
    end else if (table_write) begin
      table_configured[word_channel] <= 1'b1;
    end
  end

  // descriptor copy into the queue
  // Wide selects in this unit are written as an AND-OR over a decoded
  // index, because synthesis maps that to far fewer cells than an indexed
  // read.
  always_comb begin
    copy = '{
      fetch:         table_configured[word_channel],
      channel:       word_channel,
      frame:         word[56:49],
      offset:        word[48:25],
      shift:         word[24:10],
      default:       '0
    };
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (word_channel == 5'(channel)) begin
        copy.constellation = copy.constellation | table_const[channel];
        copy.rotated = copy.rotated | table_rotated[channel];
        copy.fec = copy.fec | table_fec[channel];
        copy.scale = copy.scale | table_scale[channel];
        copy.order = copy.order | table_order[channel];
        copy.base = copy.base | table_base[channel];
      end
    end
  end

  // queue entries, one clock gate an entry
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_write;
    logic slot_clk;
    entry_t slot_entry;

    assign slot_write = queue_push && (queue_head + queue_count[1:0] == 2'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= copy;
    end

    assign queue[slot] = slot_entry;
  end

  // head block sequencing
  always_comb begin
    head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_head == 2'(slot)) begin
        head = head | queue[slot];
      end
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign start_fill = head_valid && !head_filling && head.fetch && !drain_busy && !fabric_reset;
  assign start_empty = head_valid && !head_filling && !head.fetch && !drain_busy;
  assign finish_fill = head_filling && fill_done;
  assign abort_now = head_filling && !fill_done && fabric_reset && !head_aborted;
  assign queue_pop = start_empty || finish_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_count <= '0;
      head_filling <= 1'b0;
      head_aborted <= 1'b0;
      drain_busy <= 1'b0;
      fill_start_q <= 1'b0;
      fill_abort_q <= 1'b0;
      drain_start_q <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;

      if (start_fill) begin
        head_filling <= 1'b1;
      end else if (finish_fill) begin
        head_filling <= 1'b0;
      end

      if (start_fill) begin
        head_aborted <= 1'b0;
      end else if (abort_now) begin
        head_aborted <= 1'b1;
      end

      if (queue_pop) begin
        drain_busy <= 1'b1;
      end else if (drain_read_done) begin
        drain_busy <= 1'b0;
      end

      fill_start_q <= start_fill;
      fill_abort_q <= abort_now;
      drain_start_q <= queue_pop;
    end
  end

  // fill and drain settings, gated by their start
  logic fill_clk;
  logic drain_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (start_fill),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_const_q <= head.constellation;
    fill_fec_q <= head.fec;
    fill_shift_q <= head.shift;
    fill_order_q <= head.order;
  end

  // An unconfigured channel drains one beat of zero QPSK LLRs.
  always_ff @(posedge drain_clk) begin
    if (start_empty) begin
      drain_empty_q <= 1'b1;
      drain_fec_q <= 1'b0;
      drain_erase_q <= 1'b1;
      drain_order_q <= 1'b0;
      drain_ctx_q <= '{
        constellation: CONST_QPSK,
        rotated:       1'b0,
        scale:         8'd0,
        channel:       head.channel,
        frame:         head.frame,
        error:         1'b1
      };
    end else begin
      drain_empty_q <= 1'b0;
      drain_fec_q <= head.fec;
      drain_erase_q <= head_aborted;
      drain_order_q <= head.order;
      drain_ctx_q <= '{
        constellation: head.constellation,
        rotated:       head.rotated,
        scale:         head.scale,
        channel:       head.channel,
        frame:         head.frame,
        error:         fill_error || head_aborted
      };
    end
  end

  // burst generator
  // The start address is added in two halves and each burst is planned one
  // cycle before it is issued, so no carry chain is longer than 16 bits.
  // A pop moves the head and the generator's position together, so the
  // generator's queue entry stays put while it works on a block. Its base
  // and offset are therefore copied in every cycle without an enable, and
  // the other fields are read straight from the entry.
  assign gen_index = queue_head + gen_pos[1:0];
  assign gen_has_block = (gen_pos < queue_count);
  assign restart = fabric_reset && !fabric_reset_q;

  always_comb begin
    gen_block = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (gen_index == 2'(slot)) begin
        gen_block = gen_block | queue[slot];
      end
    end
  end

  assign gen_cells = block_cells(gen_block.constellation, gen_block.fec);
  assign low_sum = 16'(gen_base[14:0]) + 16'(gen_offset[14:0]);
  assign high_sum = gen_base[29:15] + 15'(gen_offset[23:15]) + 15'(gen_carry);
  assign size_sum = gen_cells + 15'(gen_low[1:0]) + 15'd3;

  assign boundary_room = 5'd16 - 5'(gen_beat[3:0]);
  assign left_room = (gen_left > 13'd16) ? 5'd16 : gen_left[4:0];
  assign prefetch_room = (gen_pos == 3'd0 && head_filling) ? 5'd16 : 5'(PREFETCH_BEATS) - gen_sent;

  always_comb begin
    burst_beats = boundary_room;
    if (left_room < burst_beats) begin
      burst_beats = left_room;
    end
    if (prefetch_room < burst_beats) begin
      burst_beats = prefetch_room;
    end
  end

  assign req_load = (gen_state == GEN_ISSUE) && (!req_valid_q || req_ready) && !fabric_reset;

  always_comb begin
    gen_advance = 1'b0;
    if (gen_state == GEN_IDLE && gen_has_block && !gen_block.fetch) begin
      gen_advance = 1'b1;
    end
    if (req_load && plan_last) begin
      gen_advance = 1'b1;
    end
  end

  // A pop moves every block one place towards the head, and a block that is
  // popped under the generator leaves it on the next block.
  always_comb begin
    gen_pos_step = gen_pos + 3'(gen_advance);
    if (queue_pop && gen_pos_step != 3'd0) begin
      gen_pos_step = gen_pos_step - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    fabric_reset_q <= fabric_reset;
    gen_base <= gen_block.base;
    gen_offset <= gen_block.offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_state <= GEN_IDLE;
      gen_pos <= '0;
    end else if (restart) begin
      // Beats in flight are lost, so fetching restarts at the first block
      // that is not filling.
      gen_state <= GEN_IDLE;
      gen_pos <= (head_filling && !queue_pop) ? 3'd1 : 3'd0;
    end else begin
      gen_pos <= gen_pos_step;
      case (gen_state)
        GEN_IDLE: begin
          if (gen_has_block && gen_block.fetch && !fabric_reset) begin
            gen_state <= GEN_LOW;
          end
        end
        GEN_LOW: begin
          gen_state <= GEN_HIGH;
        end
        GEN_HIGH: begin
          gen_state <= GEN_PLAN;
        end
        GEN_PLAN: begin
          if (burst_beats != 5'd0) begin
            gen_state <= GEN_ISSUE;
          end
        end
        default: begin
          if (req_load) begin
            gen_state <= plan_last ? GEN_IDLE : GEN_PLAN;
          end
        end
      endcase
    end
  end

  // generator registers, one clock gate a step
  // The lanes of the block's first and last cell stay readable from gen_low
  // and size_sum until the block's last burst has been issued.
  logic low_clk;
  logic walk_clk;
  logic plan_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (gen_state == GEN_LOW),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (gen_state == GEN_HIGH || req_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (gen_state == GEN_PLAN),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge low_clk) begin
    gen_low <= low_sum[14:0];
    gen_carry <= low_sum[15];
  end

  always_ff @(posedge walk_clk) begin
    if (gen_state == GEN_HIGH) begin
      gen_beat <= {high_sum, gen_low[14:2]};
      gen_left <= size_sum[14:2];
      gen_first <= 1'b1;
      gen_sent <= '0;
    end else begin
      if (plan_cross) begin
        gen_beat <= {gen_beat_up, 4'd0};
      end else begin
        gen_beat[3:0] <= gen_beat[3:0] + plan_beats[3:0];
      end
      gen_left <= gen_left - 13'(plan_beats);
      gen_first <= 1'b0;
      if (6'(gen_sent) + 6'(plan_beats) > 6'(PREFETCH_BEATS)) begin
        gen_sent <= 5'(PREFETCH_BEATS);
      end else begin
        gen_sent <= gen_sent + plan_beats;
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_beats <= burst_beats;
    plan_last <= (gen_left == 13'(burst_beats));
    plan_cross <= (burst_beats == boundary_room);
    gen_beat_up <= gen_beat[27:4] + 24'd1;
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset || fabric_reset) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= 1'b1;
    end else if (req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  logic req_clk;

  clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_q <= '{
      first:      gen_first,
      last:       plan_last,
      first_lane: gen_low[1:0],
      last_lane:  size_sum[1:0],
      beats_m1:   4'(plan_beats - 5'd1),
      beat_addr:  gen_beat
    };
  end

  assign req_valid = req_valid_q;
  assign req_data = req_q;

  assign fill_start = fill_start_q;
  assign fill_abort = fill_abort_q;
  // Block sizes are decoded from registered constellation and FEC bits.
  assign fill_cells = block_cells(fill_const_q, fill_fec_q);
  assign fill_shift = fill_shift_q;
  assign fill_degree = block_degree(fill_const_q, fill_fec_q);
  assign fill_order = fill_order_q;
  assign drain_start = drain_start_q;
  assign drain_cells = drain_empty_q ? 15'd4 : block_cells(drain_ctx_q.constellation, drain_fec_q);
  assign drain_erase = drain_erase_q;
  assign drain_order = drain_order_q;
  assign drain_ctx = drain_ctx_q;

endmodule
