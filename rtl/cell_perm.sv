// Cell interleaver address generator
//
// The PRBS of the cell interleaver runs five steps a cycle. Values at or
// above N_cells are dropped, the shift is added modulo N_cells to the rest,
// and the survivors are packed into a 16-entry backing queue. A window
// of four registers in front of it drives addr, and the consumer takes from
// addr[0] up. The scatter takes up to four a cycle in scatter order, and the
// drain one a cycle in gather order, after the fill.
module cell_perm
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic abort,
  input  logic [CELL_ADDR_W-1:0] cells,
  input  logic [CELL_ADDR_W-1:0] shift,
  input  logic [3:0] degree,
  output logic [2:0] avail,
  input  logic [2:0] take,
  input  logic drain_take,
  output logic [3:0][CELL_ADDR_W-1:0] addr
);

  localparam int STEPS = 5;
  localparam int BACK_DEPTH = 16;
  localparam int STATE_W = 14;
  localparam int MIN_DEGREE = 11;
  localparam int NUM_DEGREES = 5;

  // One step of R' for N_d = width. Bits above width-2 stay zero.
  function automatic logic [STATE_W-1:0] prbs_next(input logic [STATE_W-1:0] state, input int width);
    logic feedback;
    logic [STATE_W-1:0] next;
    case (width)
      11: feedback = state[0] ^ state[3];
      12: feedback = state[0] ^ state[2];
      13: feedback = state[0] ^ state[1] ^ state[4] ^ state[6];
      14: feedback = state[0] ^ state[1] ^ state[4] ^ state[5] ^ state[9] ^ state[11];
      default: feedback = state[0] ^ state[1] ^ state[2] ^ state[12];
    endcase
    next = state >> 1;
    next[width-2] = feedback;
    return next;
  endfunction

  // control
  logic active;
  logic first_group;
  logic group_msb;
  logic cand_valid;
  logic checked_valid;
  logic pack_valid;
  logic [2:0] pack_count;
  logic [CELL_ADDR_W-1:0] remaining;
  logic [4:0] back_count;
  logic [3:0] back_read;
  logic [3:0] back_write;

  // data
  logic [STATE_W-1:0] prbs_state;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] cand;
  logic [STEPS-1:0] checked_in_range;
  logic [STEPS-1:0] checked_wraps;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] checked;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] pack_addr;
  logic [3:0][3:0][CELL_ADDR_W-1:0] backing;
  logic [3:0][CELL_ADDR_W-1:0] window;

  logic [CELL_ADDR_W-1:0] wrap_from;

  // The command controller holds cells, shift and degree from start until
  // the fill is done, so they are used straight from the ports.
  logic [NUM_DEGREES-1:0] degree_sel;

  always_comb begin
    for (int d = 0; d < NUM_DEGREES; d++) begin
      degree_sel[d] = degree == 4'(MIN_DEGREE + d);
    end
  end

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The two consumers never take in the same cycle.
  logic [2:0] taken;

  assign taken = take | {2'b0, drain_take};

  // pipeline advance
  logic accept;
  logic advance;
  logic producing;

  assign accept = pack_valid && ({1'b0, back_count} + {3'b0, pack_count} <= 6'(BACK_DEPTH));
  assign advance = active && (!pack_valid || accept);
  assign producing = remaining != '0;

  // PRBS, five steps
  logic [NUM_DEGREES-1:0][STEPS:0][STATE_W-1:0] chain;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] step_value;
  logic [STATE_W-1:0] state_after;

  always_comb begin
    step_value = '0;
    state_after = '0;
    for (int d = 0; d < NUM_DEGREES; d++) begin
      chain[d][0] = prbs_state;
      for (int k = 0; k < STEPS; k++) begin
        chain[d][k+1] = prbs_next(chain[d][k], MIN_DEGREE + d);
      end
    end

    // R'_0 and R'_1 are zero, and the register holds R'_2 = 1 at the start.
    for (int d = 0; d < NUM_DEGREES; d++) begin
      for (int k = 0; k < STEPS; k++) begin
        logic [CELL_ADDR_W-1:0] value;
        if (first_group) begin
          value = CELL_ADDR_W'(chain[d][(k >= 2) ? k - 2 : 0]);
          if (k < 2) begin
            value = '0;
          end
        end else begin
          value = CELL_ADDR_W'(chain[d][k]);
        end
        value[MIN_DEGREE + d - 1] = group_msb ^ k[0];
        step_value[k] = step_value[k] | (value & {CELL_ADDR_W{degree_sel[d]}});
      end
      if (first_group) begin
        state_after = state_after | (chain[d][STEPS-2] & {STATE_W{degree_sel[d]}});
      end else begin
        state_after = state_after | (chain[d][STEPS] & {STATE_W{degree_sel[d]}});
      end
    end
  end

  // range check
  // A value at or above cells - shift wraps. It then gets cells - shift
  // subtracted instead of shift added, so one adder a step does the modulo.
  logic [STEPS-1:0] cand_in_range;
  logic [STEPS-1:0] cand_wraps;

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      cand_in_range[k] = cand[k] < cells;
      cand_wraps[k] = cand[k] >= wrap_from;
    end
  end

  // shift and packing
  logic [STEPS-1:0][CELL_ADDR_W-1:0] wrapped;
  logic [STEPS-1:0][2:0] rank;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] packed_addr;
  logic [2:0] in_range_count;
  logic [2:0] packed_count;

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      wrapped[k] = checked[k] + (checked_wraps[k] ? ~wrap_from : shift) + CELL_ADDR_W'(checked_wraps[k]);
    end

    in_range_count = '0;
    for (int k = 0; k < STEPS; k++) begin
      rank[k] = in_range_count;
      in_range_count = in_range_count + 3'(checked_in_range[k]);
    end

    packed_addr = '0;
    for (int m = 0; m < STEPS; m++) begin
      for (int k = m; k < STEPS; k++) begin
        if (checked_in_range[k] && rank[k] == 3'(m)) begin
          packed_addr[m] = packed_addr[m] | wrapped[k];
        end
      end
    end

    if (remaining < CELL_ADDR_W'(in_range_count)) begin
      packed_count = remaining[2:0];
    end else begin
      packed_count = in_range_count;
    end
  end

  // address window
  // The taken count arrives late, so the window is prepared for every
  // count from registers and the take only drives the last mux.
  logic [3:0][CELL_ADDR_W-1:0] back_head;
  logic [7:0][CELL_ADDR_W-1:0] stream;
  logic [3:0][CELL_ADDR_W-1:0] window_next;
  logic [4:0][2:0] avail_after;
  logic [4:0][4:0] back_count_after;
  logic [4:0][3:0] back_read_after;
  logic [2:0] avail_next;
  logic [4:0] back_count_next;
  logic [3:0] back_read_next;

  // The backing queue is four columns of four rows, so each column needs
  // one row read and the four columns are rotated into order. Wide selects
  // in this unit are written as an AND-OR over decoded indices, because
  // synthesis maps that to far fewer cells than an indexed read.
  logic [3:0][CELL_ADDR_W-1:0] column_head;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [1:0] row;
      row = back_read[3:2] + 2'(2'(column) < back_read[1:0]);
      column_head[column] = '0;
      for (int r = 0; r < 4; r++) begin
        if (row == 2'(r)) begin
          column_head[column] = column_head[column] | backing[r][column];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      back_head[j] = '0;
      for (int turn = 0; turn < 4; turn++) begin
        if (back_read[1:0] == 2'(turn)) begin
          back_head[j] = back_head[j] | column_head[(turn + j) % 4];
        end
      end
    end

    for (int j = 0; j < 8; j++) begin
      stream[j] = '0;
      for (int kept = 0; kept <= 4; kept++) begin
        if (avail == 3'(kept)) begin
          if (j < kept) begin
            stream[j] = stream[j] | window[j % 4];
          end else if (j - kept < 4) begin
            stream[j] = stream[j] | back_head[(j - kept) % 4];
          end
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      window_next[i] = '0;
      for (int t = 0; t <= 4; t++) begin
        if (taken == 3'(t)) begin
          window_next[i] = window_next[i] | stream[i+t];
        end
      end
    end

    for (int t = 0; t <= 4; t++) begin
      logic [2:0] kept;
      logic [2:0] wanted;
      logic [2:0] moved;
      kept = avail - 3'(t);
      wanted = 3'd4 - kept;
      moved = ({2'b0, wanted} > back_count) ? back_count[2:0] : wanted;
      avail_after[t] = kept + moved;
      back_count_after[t] = back_count - {2'b0, moved} + (accept ? {2'b0, pack_count} : 5'd0);
      back_read_after[t] = back_read + {1'b0, moved};
    end
    avail_next = avail_after[0];
    back_count_next = back_count_after[0];
    back_read_next = back_read_after[0];
    for (int t = 1; t <= 4; t++) begin
      if (taken == 3'(t)) begin
        avail_next = avail_after[t];
        back_count_next = back_count_after[t];
        back_read_next = back_read_after[t];
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      active <= 1'b0;
      cand_valid <= 1'b0;
      checked_valid <= 1'b0;
      pack_valid <= 1'b0;
      pack_count <= '0;
      remaining <= '0;
      back_count <= '0;
      back_read <= '0;
      back_write <= '0;
      avail <= '0;
      first_group <= 1'b0;
      group_msb <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      cand_valid <= 1'b0;
      checked_valid <= 1'b0;
      pack_valid <= 1'b0;
      pack_count <= '0;
      remaining <= cells;
      back_count <= '0;
      back_read <= '0;
      back_write <= '0;
      avail <= '0;
      first_group <= 1'b1;
      group_msb <= 1'b0;
    end else if (active) begin
      assert (taken <= avail);
      assert (take == '0 || !drain_take);
      if (advance) begin
        cand_valid <= producing;
        checked_valid <= cand_valid;
        pack_valid <= checked_valid;
        if (checked_valid) begin
          pack_count <= packed_count;
          remaining <= remaining - CELL_ADDR_W'(packed_count);
        end else begin
          pack_count <= '0;
        end
        if (producing) begin
          first_group <= 1'b0;
          group_msb <= !group_msb;
        end
      end

      back_count <= back_count_next;
      back_read <= back_read_next;
      if (accept) begin
        back_write <= back_write + {1'b0, pack_count};
      end
      avail <= avail_next;

      if (!producing && !cand_valid && !checked_valid && !pack_valid && back_count_next == '0 && avail_next == '0) begin
        active <= 1'b0;
      end
    end
  end

  // data registers
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    wrap_from <= cells - shift;
  end

  // pipeline registers, each stage under the clock gate of its advance
  logic step_clk;
  logic advance_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || (advance && producing)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge step_clk) begin
    prbs_state <= start ? STATE_W'(1) : state_after;
    cand <= step_value;
  end

  always_ff @(posedge advance_clk) begin
    checked <= cand;
    checked_in_range <= cand_in_range & {STEPS{cand_valid}};
    checked_wraps <= cand_wraps;
    pack_addr <= packed_addr;
  end

  always_ff @(posedge gated_clk) begin
    window <= window_next;
  end

  // backing queue slots
  // Entries 0 to 3 of a pack are rotated once onto the columns. Entry 4
  // lands in the column of entry 0, one row further.
  logic [3:0][CELL_ADDR_W-1:0] pack_rotated;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      pack_rotated[column] = '0;
      for (int turn = 0; turn < 4; turn++) begin
        if (back_write[1:0] == 2'(turn)) begin
          pack_rotated[column] = pack_rotated[column] | pack_addr[(column + 4 - turn) % 4];
        end
      end
    end
  end

  for (genvar slot = 0; slot < BACK_DEPTH; slot++) begin : g_slot
    logic [3:0] offset;
    logic slot_write;
    logic slot_clk;
    logic [CELL_ADDR_W-1:0] slot_addr;

    assign offset = 4'(slot) - back_write;
    assign slot_write = accept && offset < {1'b0, pack_count};

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_addr <= (offset == 4'd4) ? pack_addr[4] : pack_rotated[slot % 4];
    end

    assign backing[slot / 4][slot % 4] = slot_addr;
  end

  assign addr = window;

endmodule
