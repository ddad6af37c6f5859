// Fill steering from the beat FIFO into the bank queues
//
// Beats enter a two-entry buffer. The head beat is taken when the address
// generator has an address for each of its masked cells and every bank has
// room for its share. A taken beat's masked cells are registered once, in
// arrival order with their addresses, together with each bank's count and
// the position of its entries among them. Each bank's pushes are selected
// from these four registered entries. In gather order the address generator
// is not used, and the k-th cell of the block is written at address k.
module scatter
  import t2_demap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,
  input  logic abort,
  input  logic [CELL_ADDR_W-1:0] cells,
  input  logic order,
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
  logic buffer_write;
  logic buffer_read;
  logic steer_valid;
  logic [NUM_BANKS-1:0][2:0] steer_need;
  logic [NUM_BANKS-1:0][3:0] room_at_least;
  logic error_seen;
  logic done_pulse;
  logic gather;
  logic [3:0][3:0] lane_low;
  logic [CELL_ADDR_W-5:0] next_row;

  // data
  cell_t [1:0][3:0] buffer_data;
  logic [1:0][3:0] buffer_mask;
  logic [1:0][2:0] buffer_cells;
  logic [1:0][3:0] buffer_uses;
  bank_entry_t [3:0] steer_entry;
  logic [NUM_BANKS-1:0][2:0][3:0] steer_pick;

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

  // addresses of the head beat's cells
  // In gather order entry j goes to the next free address plus j. The low
  // bits of each entry's address are kept in registers, so that the bank
  // match of a gather beat is no deeper than that of a scatter beat.
  logic [3:0][CELL_ADDR_W-1:0] lane_addr;
  logic [CELL_ADDR_W-5:0] next_row_up;

  assign next_row_up = next_row + 1'b1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (gather) begin
        lane_addr[j] = {(5'(lane_low[0]) + 5'(j) > 5'd15) ? next_row_up : next_row, lane_low[j]};
      end else begin
        lane_addr[j] = perm_addr[j];
      end
    end
  end

  // room check on the head beat
  // The room of each bank is kept as registered thresholds, so that the
  // take decision is only the bank match, the count and a threshold select.
  // The thresholds see the bank's pops one cycle late, which is safe.
  logic [2:0] head_cells;
  logic [NUM_BANKS-1:0][3:0] head_member;
  logic [NUM_BANKS-1:0][2:0] head_need;
  logic [NUM_BANKS-1:0] bank_fits;
  logic fire;

  assign head_cells = buffer_cells[0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_need[b] = '0;
      for (int j = 0; j < 4; j++) begin
        head_member[b][j] = buffer_uses[0][j] && lane_addr[j][3:1] == 3'(b);
        head_need[b] = head_need[b] + 3'(head_member[b][j]);
      end
      bank_fits[b] = 1'b1;
      for (int k = 1; k <= 4; k++) begin
        if (head_need[b] >= 3'(k) && !room_at_least[b][k-1]) begin
          bank_fits[b] = 1'b0;
        end
      end
    end
  end

  assign fire = active && !closing && buffer_count != '0 && (gather || head_cells <= perm_avail) && &bank_fits;
  assign perm_take = (fire && !gather) ? head_cells : 3'd0;

  // room for the next cycle, with and without this cycle's take
  logic [NUM_BANKS-1:0][3:0] room_kept;
  logic [NUM_BANKS-1:0][3:0] room_taken;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic signed [5:0] base;
      logic signed [5:0] after;
      base = 6'(bank_space[b]) - 6'(steer_need[b]);
      after = base - 6'(head_need[b]);
      for (int k = 1; k <= 4; k++) begin
        room_kept[b][k-1] = base >= 6'(k);
        room_taken[b][k-1] = after >= 6'(k);
      end
    end
  end

  // head beat's cells in arrival order
  // Arrival entry j is the j-th masked cell of the beat with address j.
  cell_t [3:0] head_data;
  bank_entry_t [3:0] arrival_entry;

  assign head_data = buffer_data[buffer_read];

  always_comb begin
    logic [2:0] masked;
    arrival_entry = '0;
    masked = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j <= lane; j++) begin
        if (buffer_mask[0][lane] && masked == 3'(j)) begin
          arrival_entry[j].data = arrival_entry[j].data | head_data[lane];
        end
      end
      masked = masked + 3'(buffer_mask[0][lane]);
    end
    for (int j = 0; j < 4; j++) begin
      arrival_entry[j].row = lane_addr[j][CELL_ADDR_W-1:4];
      arrival_entry[j].half = lane_addr[j][0];
    end
  end

  // position of each bank's entries
  // pick[b][m] marks the arrival entry that becomes push m of bank b. Push 3
  // can only be entry 3, so it needs no pick.
  logic [NUM_BANKS-1:0][2:0][3:0] head_pick;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [2:0] earlier;
      head_pick[b] = '0;
      earlier = '0;
      for (int j = 0; j < 4; j++) begin
        for (int m = 0; m < 3; m++) begin
          head_pick[b][m][j] = head_member[b][j] && earlier == 3'(m);
        end
        earlier = earlier + 3'(head_member[b][j]);
      end
    end
  end

  // bank pushes
  assign bank_push_count = steer_need;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < 3; m++) begin
        bank_push_entry[b][m] = '0;
        for (int j = m; j < 4; j++) begin
          bank_push_entry[b][m] = bank_push_entry[b][m] | (steer_entry[j] & {ENTRY_W{steer_pick[b][m][j]}});
        end
      end
      bank_push_entry[b][3] = steer_entry[3];
    end
  end

  // completion
  logic pipeline_empty;
  logic finishing;
  logic [1:0] buffer_count_next;
  logic write_slot;
  logic [CELL_ADDR_W-1:0] intake_left_next;

  assign pipeline_empty = buffer_count == '0 && !steer_valid;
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
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      steer_valid <= 1'b0;
      steer_need <= '0;
      room_at_least <= '0;
      error_seen <= 1'b0;
      done_pulse <= 1'b0;
      gather <= 1'b0;
    end else begin
      steer_valid <= fire;
      for (int b = 0; b < NUM_BANKS; b++) begin
        steer_need[b] <= fire ? head_need[b] : 3'd0;
        room_at_least[b] <= fire ? room_taken[b] : room_kept[b];
      end
      done_pulse <= finishing;

      if (start) begin
        active <= 1'b1;
        closing <= 1'b0;
        intake_open <= cells != '0;
        intake_left <= cells;
        buffer_count <= '0;
        buffer_write <= 1'b0;
        buffer_read <= 1'b0;
        error_seen <= 1'b0;
        gather <= order;
      end else if (abort) begin
        closing <= 1'b1;
        intake_open <= 1'b0;
        buffer_count <= '0;
        buffer_write <= 1'b0;
        buffer_read <= 1'b0;
      end else if (finishing) begin
        active <= 1'b0;
        closing <= 1'b0;
        intake_open <= 1'b0;
      end else begin
        intake_left <= intake_left_next;
        buffer_count <= buffer_count_next;
        buffer_write <= buffer_write ^ intake;
        buffer_read <= buffer_read ^ fire;
        intake_open <= active && !closing && intake_left_next != '0 && buffer_count_next != 2'd2;
        if (intake && beat_data.error) begin
          error_seen <= 1'b1;
        end
      end
    end
  end

  assign done = done_pulse;
  assign error = error_seen;

  // gather addresses
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (start || (fire && gather)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (start) begin
      for (int j = 0; j < 4; j++) begin
        lane_low[j] <= 4'(j);
      end
      next_row <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        lane_low[j] <= lane_low[j] + 4'(head_cells);
      end
      if (5'(lane_low[0]) + 5'(head_cells) > 5'd15) begin
        next_row <= next_row_up;
      end
    end
  end

  // beat buffer
  // The lane flags shift towards the head, because the take decision
  // depends on them. The cells stay in place under their own clock gates
  // and are read through the read pointer.
  always_ff @(posedge gated_clk) begin
    if (fire) begin
      buffer_mask[0] <= buffer_mask[1];
      buffer_cells[0] <= buffer_cells[1];
      buffer_uses[0] <= buffer_uses[1];
    end
    if (intake) begin
      buffer_mask[write_slot] <= beat_data.mask;
      buffer_cells[write_slot] <= intake_cells;
      buffer_uses[write_slot] <= intake_uses;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic slot_clk;
    cell_t [3:0] slot_data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (intake && buffer_write == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= beat_data.cells;
    end

    assign buffer_data[slot] = slot_data;
  end

  // steering registers
  // They load in every active cycle. A bank only looks at them in the
  // cycle after a take, through a nonzero push count.
  always_ff @(posedge gated_clk) begin
    steer_entry <= arrival_entry;
    steer_pick <= head_pick;
  end

endmodule
