// Least distance per bit and bit value over one group of distance units.
// The compare stage registers the order of every pair of units in the group. In the
// next stage each of the sixteen results is the unit that beats every other eligible unit,
// picked with one-hot selects, which is cheaper than sixteen compare-select trees.
module demap_min_group #(
  parameter int SIZE = 8
) (
  input  logic compare_clk,
  input  logic [SIZE-1:0][19:0] sum,
  input  logic [SIZE-1:0][19:0] distance,
  input  logic [SIZE-1:0][1:0][7:0] member,
  output logic [1:0][7:0][19:0] least
);

  localparam int PAIRS = SIZE * (SIZE - 1) / 2;
  localparam int ORDER_W = PAIRS > 0 ? PAIRS : 1;

  function automatic int pair_index(int lower, int upper);
    return lower * SIZE - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // pair order, set when the lower unit is not farther
  logic [ORDER_W-1:0] order_next;
  logic [ORDER_W-1:0] order;

  always_comb begin
    order_next = '0;
    for (int lower = 0; lower < SIZE; lower++) begin
      for (int upper = lower + 1; upper < SIZE; upper++) begin
        order_next[pair_index(lower, upper)] = sum[lower] <= sum[upper];
      end
    end
  end

  always_ff @(posedge compare_clk) begin
    order <= order_next;
  end

  // One-hot pick per bit and bit value. Ties go to the lower unit.
  logic [SIZE-1:0] eligible;
  logic [SIZE-1:0] wins;
  logic [19:0] chosen;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      for (int position = 0; position < 8; position++) begin
        for (int unit = 0; unit < SIZE; unit++) begin
          eligible[unit] = member[unit][value][position];
        end

        chosen = '0;
        for (int unit = 0; unit < SIZE; unit++) begin
          wins[unit] = eligible[unit];
          for (int other = 0; other < unit; other++) begin
            wins[unit] = wins[unit] && !(eligible[other] && order[pair_index(other, unit)]);
          end
          for (int other = unit + 1; other < SIZE; other++) begin
            wins[unit] = wins[unit] && !(eligible[other] && !order[pair_index(unit, other)]);
          end
          chosen = chosen | ({20{wins[unit]}} & distance[unit]);
        end

        least[value][position] = (eligible == '0) ? '1 : chosen;
      end
    end
  end

endmodule
