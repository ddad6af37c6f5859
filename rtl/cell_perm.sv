// Cell interleaver address generator
//
// The PRBS of the cell interleaver runs five steps a cycle. Values at or
// above N_cells are dropped, the shift is added modulo N_cells to the rest,
// and the survivors are packed into a 16-entry backing queue. A window
// of four registers in front of it drives addr, and the consumer takes from
// addr[0] up.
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
  output logic [3:0][CELL_ADDR_W-1:0] addr
);

  localparam int STEPS = 5;
  localparam int BACK_DEPTH = 16;
  localparam int STATE_W = 14;
  localparam int SUM_W = CELL_ADDR_W + 1;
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
  logic sum_valid;
  logic pack_valid;
  logic [2:0] pack_count;
  logic [CELL_ADDR_W-1:0] remaining;
  logic [4:0] back_count;
  logic [3:0] back_read;
  logic [3:0] back_write;

  // data
  logic [CELL_ADDR_W-1:0] block_cells;
  logic [CELL_ADDR_W-1:0] block_shift;
  logic [NUM_DEGREES-1:0] degree_sel;
  logic [STATE_W-1:0] prbs_state;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] cand;
  logic [STEPS-1:0] sum_in_range;
  logic [STEPS-1:0][SUM_W-1:0] sum;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] pack_addr;
  logic [BACK_DEPTH-1:0][CELL_ADDR_W-1:0] backing;
  logic [3:0][CELL_ADDR_W-1:0] window;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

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

  // range check and shift
  logic [STEPS-1:0] cand_in_range;
  logic [STEPS-1:0][SUM_W-1:0] cand_sum;

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      cand_in_range[k] = cand[k] < block_cells;
      cand_sum[k] = {1'b0, cand[k]} + {1'b0, block_shift};
    end
  end

  // modulo and packing
  logic [STEPS-1:0][CELL_ADDR_W-1:0] wrapped;
  logic [STEPS-1:0][2:0] rank;
  logic [STEPS-1:0][CELL_ADDR_W-1:0] packed_addr;
  logic [2:0] in_range_count;
  logic [2:0] packed_count;

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      logic [SUM_W:0] difference;
      difference = {1'b0, sum[k]} - {2'b0, block_cells};
      wrapped[k] = difference[SUM_W] ? sum[k][CELL_ADDR_W-1:0] : difference[CELL_ADDR_W-1:0];
    end

    in_range_count = '0;
    for (int k = 0; k < STEPS; k++) begin
      rank[k] = in_range_count;
      in_range_count = in_range_count + 3'(sum_in_range[k]);
    end

    packed_addr = '0;
    for (int m = 0; m < STEPS; m++) begin
      for (int k = m; k < STEPS; k++) begin
        if (sum_in_range[k] && rank[k] == 3'(m)) begin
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
  logic [4:0][2:0] moved_after;
  logic [2:0] avail_next;
  logic [2:0] moved;
  logic [4:0] back_count_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      back_head[j] = backing[back_read + 4'(j)];
    end

    for (int j = 0; j < 8; j++) begin
      stream[j] = '0;
      if (j < 4 && 3'(j) < avail) begin
        stream[j] = window[j];
      end else begin
        for (int m = 0; m < 4; m++) begin
          if ({1'b0, avail} + 4'(m) == 4'(j)) begin
            stream[j] = back_head[m];
          end
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      window_next[i] = stream[i];
      for (int t = 1; t <= 4; t++) begin
        if (take == 3'(t)) begin
          window_next[i] = stream[i+t];
        end
      end
    end

    for (int t = 0; t <= 4; t++) begin
      logic [2:0] kept;
      logic [2:0] wanted;
      kept = avail - 3'(t);
      wanted = 3'd4 - kept;
      moved_after[t] = ({2'b0, wanted} > back_count) ? back_count[2:0] : wanted;
      avail_after[t] = kept + moved_after[t];
    end
    avail_next = avail_after[0];
    moved = moved_after[0];
    for (int t = 1; t <= 4; t++) begin
      if (take == 3'(t)) begin
        avail_next = avail_after[t];
        moved = moved_after[t];
      end
    end

    back_count_next = back_count - {2'b0, moved} + (accept ? {2'b0, pack_count} : 5'd0);
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      active <= 1'b0;
      cand_valid <= 1'b0;
      sum_valid <= 1'b0;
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
      sum_valid <= 1'b0;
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
      assert (take <= avail);
      if (advance) begin
        cand_valid <= producing;
        sum_valid <= cand_valid;
        pack_valid <= sum_valid;
        if (sum_valid) begin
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
      back_read <= back_read + {1'b0, moved};
      if (accept) begin
        back_write <= back_write + {1'b0, pack_count};
      end
      avail <= avail_next;

      if (!producing && !cand_valid && !sum_valid && !pack_valid && back_count_next == '0 && avail_next == '0) begin
        active <= 1'b0;
      end
    end
  end

  // data registers
  always_ff @(posedge gated_clk) begin
    if (start) begin
      block_cells <= cells;
      block_shift <= shift;
      prbs_state <= STATE_W'(1);
      for (int d = 0; d < NUM_DEGREES; d++) begin
        degree_sel[d] <= degree == 4'(MIN_DEGREE + d);
      end
    end else if (active) begin
      if (advance) begin
        if (producing) begin
          prbs_state <= state_after;
          cand <= step_value;
        end
        sum <= cand_sum;
        sum_in_range <= cand_in_range & {STEPS{cand_valid}};
        pack_addr <= packed_addr;
      end
      if (accept) begin
        for (int slot = 0; slot < BACK_DEPTH; slot++) begin
          logic [3:0] offset;
          offset = 4'(slot) - back_write;
          if (offset < {1'b0, pack_count}) begin
            backing[slot] <= pack_addr[offset];
          end
        end
      end
      window <= window_next;
    end
  end

  assign addr = window;

endmodule
