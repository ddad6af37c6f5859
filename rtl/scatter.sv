// Fill steering from the beat FIFO into the bank queues
//
// Beats enter a two-entry buffer. The head beat is taken when the address
// generator has an address for each of its masked cells and every bank has
// room for its share. A taken beat is registered with its addresses, steered
// to the eight banks and registered again as up to four pushes a bank.
module scatter
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic abort,
  input  logic [CELL_ADDR_W-1:0] cells,
  output logic done,
  output logic error,
  input  logic beat_valid,
  output logic beat_ready,
  input  beat_t beat_data,
  input  logic [2:0] perm_avail,
  output logic [2:0] perm_take,
  input  logic [3:0][CELL_ADDR_W-1:0] perm_addr,
  output logic [NUM_BANKS-1:0][2:0] bank_push_count,
  output bank_entry_t [NUM_BANKS-1:0][3:0] bank_push_entry,
  input  logic [NUM_BANKS-1:0][3:0] bank_space,
  input  logic [NUM_BANKS-1:0] bank_idle
);

  function automatic logic [2:0] lane_count(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // control
  logic active;
  logic closing;
  logic intake_open;
  logic [CELL_ADDR_W-1:0] intake_left;
  logic [1:0] buffer_count;
  logic steer_valid;
  logic [NUM_BANKS-1:0][2:0] steer_need;
  logic [NUM_BANKS-1:0][3:0] room_at_least;
  logic error_seen;
  logic done_pulse;

  // data
  beat_t [1:0] buffer_beat;
  logic [1:0][2:0] buffer_cells;
  logic [1:0][3:0] buffer_uses;
  logic [3:0] steer_lane_valid;
  bank_entry_t [3:0] steer_entry;
  logic [3:0][2:0] steer_bank;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // intake
  logic intake;
  logic [2:0] intake_cells;
  logic [3:0] intake_uses;

  assign beat_ready = intake_open;
  assign intake = beat_valid && intake_open;
  assign intake_cells = lane_count(beat_data.mask);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      intake_uses[j] = intake_cells > 3'(j);
    end
  end

  // room check on the head beat
  // The room of each bank is kept as registered thresholds, so that the
  // take decision is only the bank match, the count and a threshold select.
  // The thresholds see the bank's pops one cycle late, which is safe.
  logic [2:0] head_cells;
  logic [NUM_BANKS-1:0][2:0] head_need;
  logic [NUM_BANKS-1:0] bank_fits;
  logic fire;

  assign head_cells = buffer_cells[0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_need[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (buffer_uses[0][j] && perm_addr[j][3:1] == 3'(b)) begin
          head_need[b] = head_need[b] + 3'd1;
        end
      end
      bank_fits[b] = 1'b1;
      for (int k = 1; k <= 4; k++) begin
        if (head_need[b] >= 3'(k) && !room_at_least[b][k-1]) begin
          bank_fits[b] = 1'b0;
        end
      end
    end
  end

  assign fire = active && !closing && buffer_count != '0 && head_cells <= perm_avail && &bank_fits;
  assign perm_take = fire ? head_cells : 3'd0;

  // room for the next cycle, with and without this cycle's take
  logic [NUM_BANKS-1:0][3:0] room_kept;
  logic [NUM_BANKS-1:0][3:0] room_taken;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic signed [5:0] base;
      logic signed [5:0] after;
      base = 6'(bank_space[b]) - 6'(bank_push_count[b]) - 6'(steer_need[b]);
      after = base - 6'(head_need[b]);
      for (int k = 1; k <= 4; k++) begin
        room_kept[b][k-1] = base >= 6'(k);
        room_taken[b][k-1] = after >= 6'(k);
      end
    end
  end

  // address of each masked lane of the head beat
  logic [3:0][CELL_ADDR_W-1:0] lane_addr;

  always_comb begin
    logic [2:0] masked;
    masked = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_addr[lane] = perm_addr[masked[1:0]];
      masked = masked + 3'(buffer_beat[0].mask[lane]);
    end
  end

  // steering to the banks
  logic [NUM_BANKS-1:0][3:0] lane_to_bank;
  bank_entry_t [NUM_BANKS-1:0][3:0] steered;

  always_comb begin
    steered = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0][2:0] slot;
      logic [2:0] earlier;
      earlier = '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_to_bank[b][lane] = steer_lane_valid[lane] && steer_bank[lane] == 3'(b);
        slot[lane] = earlier;
        earlier = earlier + 3'(lane_to_bank[b][lane]);
      end
      for (int m = 0; m < 4; m++) begin
        for (int lane = m; lane < 4; lane++) begin
          if (lane_to_bank[b][lane] && slot[lane] == 3'(m)) begin
            steered[b][m] = steered[b][m] | steer_entry[lane];
          end
        end
      end
    end
  end

  // completion
  logic pipeline_empty;
  logic finishing;
  logic [1:0] buffer_count_next;
  logic write_slot;
  logic [CELL_ADDR_W-1:0] intake_left_next;

  assign pipeline_empty = buffer_count == '0 && !steer_valid && bank_push_count == '0;
  assign finishing = active && (closing || intake_left == '0) && pipeline_empty && &bank_idle;
  assign buffer_count_next = buffer_count + 2'(intake) - 2'(fire);
  assign write_slot = buffer_count[1] || (buffer_count[0] && !fire);

  always_comb begin
    intake_left_next = intake_left;
    if (intake) begin
      if (intake_left <= CELL_ADDR_W'(intake_cells)) begin
        intake_left_next = '0;
      end else begin
        intake_left_next = intake_left - CELL_ADDR_W'(intake_cells);
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      closing <= 1'b0;
      intake_open <= 1'b0;
      intake_left <= '0;
      buffer_count <= '0;
      steer_valid <= 1'b0;
      steer_need <= '0;
      room_at_least <= '0;
      bank_push_count <= '0;
      error_seen <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      steer_valid <= fire;
      for (int b = 0; b < NUM_BANKS; b++) begin
        steer_need[b] <= fire ? head_need[b] : 3'd0;
        room_at_least[b] <= fire ? room_taken[b] : room_kept[b];
      end
      bank_push_count <= steer_need;
      done_pulse <= finishing;

      if (start) begin
        active <= 1'b1;
        closing <= 1'b0;
        intake_open <= cells != '0;
        intake_left <= cells;
        buffer_count <= '0;
        error_seen <= 1'b0;
      end else if (abort) begin
        closing <= 1'b1;
        intake_open <= 1'b0;
        buffer_count <= '0;
      end else if (finishing) begin
        active <= 1'b0;
        closing <= 1'b0;
        intake_open <= 1'b0;
      end else begin
        intake_left <= intake_left_next;
        buffer_count <= buffer_count_next;
        intake_open <= active && !closing && intake_left_next != '0 && buffer_count_next != 2'd2;
        if (intake && beat_data.error) begin
          error_seen <= 1'b1;
        end
      end
    end
  end

  assign done = done_pulse;
  assign error = error_seen;

  // data registers
  always_ff @(posedge gated_clk) begin
    if (fire) begin
      buffer_beat[0] <= buffer_beat[1];
      buffer_cells[0] <= buffer_cells[1];
      buffer_uses[0] <= buffer_uses[1];
    end
    if (intake) begin
      buffer_beat[write_slot] <= beat_data;
      buffer_cells[write_slot] <= intake_cells;
      buffer_uses[write_slot] <= intake_uses;
    end

    if (fire) begin
      for (int lane = 0; lane < 4; lane++) begin
        steer_lane_valid[lane] <= buffer_beat[0].mask[lane];
        steer_bank[lane] <= lane_addr[lane][3:1];
        steer_entry[lane] <= {lane_addr[lane][CELL_ADDR_W-1:4], lane_addr[lane][0], buffer_beat[0].cells[lane]};
      end
    end

    if (steer_valid) begin
      bank_push_entry <= steered;
    end
  end

endmodule
