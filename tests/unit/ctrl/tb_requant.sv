// requant: rounding, clamping, erasure of errored beats, stalls
`timescale 1ns/1ps

module tb_requant;
  import t2_demap_pkg::*;

  logic         aclk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [3:0]   in_mask = '0;
  logic         in_last = 1'b0;
  logic         in_error = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  beat_t        out_data;

  beat_t        expected [$];
  int           errors = 0;
  int           checked = 0;

  always #0.625 aclk = !aclk;

  requant dut (
    .aclk     (aclk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_mask  (in_mask),
    .in_last  (in_last),
    .in_error (in_error),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

  function automatic int sample7(int raw);
    int value;
    value = (raw + 16) >>> 5;
    if (value > 63) value = 63;
    if (value < -64) value = -64;
    return value;
  endfunction

  function automatic beat_t reference(logic [127:0] data, logic [3:0] mask, logic last, logic error);
    beat_t beat;
    beat.error = error;
    beat.last = last;
    beat.mask = mask;
    for (int lane = 0; lane < 4; lane++) begin
      int raw_i;
      int raw_q;
      int weight;
      raw_i = int'($signed(data[32*lane +: 12]));
      raw_q = int'($signed(data[32*lane+12 +: 12]));
      weight = (int'(data[32*lane+24 +: 8]) + 4) >> 3;
      if (weight > 31) weight = 31;
      beat.cells[lane].i = 7'(sample7(raw_i));
      beat.cells[lane].q = 7'(sample7(raw_q));
      beat.cells[lane].weight = 5'(weight);
      if (error) begin
        beat.cells[lane] = '0;
      end
    end
    return beat;
  endfunction

  function automatic logic [31:0] random_cell();
    case ($urandom_range(5))
      0: return {8'($urandom()), 12'h7ff, 12'h800};
      1: return {8'hff, 12'h800, 12'h7ff};
      2: return {8'($urandom_range(250, 255)), 12'($urandom_range(2030, 2047)), 12'($urandom_range(2030, 2047))};
      default: return $urandom();
    endcase
  endfunction

  bit in_taken = 1'b0;

  always @(negedge aclk) begin
    if (!in_valid || in_taken) begin
      in_taken = 1'b0;
      in_valid <= ($urandom_range(99) < 70) && !reset;
      in_data <= {random_cell(), random_cell(), random_cell(), random_cell()};
      in_mask <= 4'($urandom());
      in_last <= 1'($urandom());
      in_error <= ($urandom_range(9) == 0);
    end
    out_ready <= ($urandom_range(99) < 60);
  end

  always @(posedge aclk) begin
    if (!reset) begin
      if (in_valid && in_ready) begin
        expected.push_back(reference(in_data, in_mask, in_last, in_error));
        in_taken = 1'b1;
      end
      if (out_valid && out_ready) begin
        beat_t want;
        want = expected.pop_front();
        checked++;
        if (out_data !== want) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR beat %0d: %h, expected %h", checked, out_data, want);
          end
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge aclk);
    reset = 1'b0;
    repeat (20000) @(posedge aclk);
    $display("beats checked %0d", checked);
    if (errors == 0 && checked > 5000) begin
      $display("PASS tb_requant");
    end else begin
      $display("FAIL tb_requant errors=%0d", errors);
    end
    $finish;
  end

endmodule
