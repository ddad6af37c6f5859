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
  input  logic                   fill_done,
  input  logic                   fill_error,

  output logic                   drain_start,
  output logic [CELL_ADDR_W-1:0] drain_cells,
  output logic                   drain_erase,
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
    logic [7:0]             scale;
    logic [29:0]            base;
    logic [CELL_ADDR_W-1:0] cells;
    logic [3:0]             degree;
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
  logic [29:0]            table_base [NUM_CHANNELS];
  logic [31:0]            table_configured;
  logic [1:0]             copy_const;
  logic                   copy_fec;

  // block queue
  entry_t                 queue [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [2:0]             queue_count;
  logic                   queue_pop;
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
  logic [1:0]             gen_first_lane;
  logic [1:0]             gen_last_lane;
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
  logic [CELL_ADDR_W-1:0] fill_cells_q;
  logic [CELL_ADDR_W-1:0] fill_shift_q;
  logic [3:0]             fill_degree_q;
  logic                   drain_start_q;
  logic [CELL_ADDR_W-1:0] drain_cells_q;
  logic                   drain_erase_q;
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
  assign cmd_ready = cmd_ready_q && !reset;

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
      cmd_ready_q <= 1'b1;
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
    logic [29:0] entry_base;

    always_ff @(posedge entry_clk) begin
      entry_const <= word[56:55];
      entry_rotated <= word[54];
      entry_fec <= word[53];
      entry_scale <= word[52:45];
      entry_base <= word[31:2];
    end

    assign table_const[channel] = entry_const;
    assign table_rotated[channel] = entry_rotated;
    assign table_fec[channel] = entry_fec;
    assign table_scale[channel] = entry_scale;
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
  assign copy_const = table_const[word_channel];
  assign copy_fec = table_fec[word_channel];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_head + queue_count[1:0]] <= '{
        fetch:         table_configured[word_channel],
        channel:       word_channel,
        frame:         word[56:49],
        offset:        word[48:25],
        shift:         word[24:10],
        constellation: copy_const,
        rotated:       table_rotated[word_channel],
        scale:         table_scale[word_channel],
        base:          table_base[word_channel],
        cells:         block_cells(copy_const, copy_fec),
        degree:        block_degree(copy_const, copy_fec)
      };
    end
  end

  // head block sequencing
  assign head_valid = (queue_count != 3'd0);
  assign start_fill = head_valid && !head_filling && queue[queue_head].fetch && !drain_busy && !fabric_reset;
  assign start_empty = head_valid && !head_filling && !queue[queue_head].fetch && !drain_busy;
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

  always_ff @(posedge clk) begin
    if (start_fill) begin
      fill_cells_q <= queue[queue_head].cells;
      fill_shift_q <= queue[queue_head].shift;
      fill_degree_q <= queue[queue_head].degree;
    end
  end

  // An unconfigured channel drains one beat of zero QPSK LLRs.
  always_ff @(posedge clk) begin
    if (start_empty) begin
      drain_cells_q <= 15'd4;
      drain_erase_q <= 1'b1;
      drain_ctx_q <= '{
        constellation: CONST_QPSK,
        rotated:       1'b0,
        scale:         8'd0,
        channel:       queue[queue_head].channel,
        frame:         queue[queue_head].frame,
        error:         1'b1
      };
    end else if (finish_fill) begin
      drain_cells_q <= queue[queue_head].cells;
      drain_erase_q <= head_aborted;
      drain_ctx_q <= '{
        constellation: queue[queue_head].constellation,
        rotated:       queue[queue_head].rotated,
        scale:         queue[queue_head].scale,
        channel:       queue[queue_head].channel,
        frame:         queue[queue_head].frame,
        error:         fill_error || head_aborted
      };
    end
  end

  // burst generator
  // The start address is added in two halves and each burst is planned one
  // cycle before it is issued, so no carry chain is longer than 16 bits.
  assign gen_index = queue_head + gen_pos[1:0];
  assign gen_has_block = (gen_pos < queue_count);
  assign restart = fabric_reset && !fabric_reset_q;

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
    if (gen_state == GEN_IDLE && gen_has_block && !queue[gen_index].fetch) begin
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
          if (gen_has_block && queue[gen_index].fetch && !fabric_reset) begin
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

  always_ff @(posedge clk) begin
    case (gen_state)
      GEN_IDLE: begin
        gen_base <= queue[gen_index].base;
        gen_offset <= queue[gen_index].offset;
        gen_cells <= queue[gen_index].cells;
      end
      GEN_LOW: begin
        gen_low <= low_sum[14:0];
        gen_carry <= low_sum[15];
      end
      GEN_HIGH: begin
        gen_beat <= {high_sum, gen_low[14:2]};
        gen_first_lane <= gen_low[1:0];
        gen_last_lane <= size_sum[1:0];
        gen_left <= size_sum[14:2];
        gen_first <= 1'b1;
        gen_sent <= '0;
      end
      GEN_PLAN: begin
        plan_beats <= burst_beats;
        plan_last <= (gen_left == 13'(burst_beats));
        plan_cross <= (burst_beats == boundary_room);
        gen_beat_up <= gen_beat[27:4] + 24'd1;
      end
      default: begin
        if (req_load) begin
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
    endcase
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

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_q <= '{
        first:      gen_first,
        last:       plan_last,
        first_lane: gen_first_lane,
        last_lane:  gen_last_lane,
        beats_m1:   4'(plan_beats - 5'd1),
        beat_addr:  gen_beat
      };
    end
  end

  assign req_valid = req_valid_q;
  assign req_data = req_q;

  assign fill_start = fill_start_q;
  assign fill_abort = fill_abort_q;
  assign fill_cells = fill_cells_q;
  assign fill_shift = fill_shift_q;
  assign fill_degree = fill_degree_q;
  assign drain_start = drain_start_q;
  assign drain_cells = drain_cells_q;
  assign drain_erase = drain_erase_q;
  assign drain_ctx = drain_ctx_q;

endmodule
