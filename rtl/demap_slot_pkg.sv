// Candidate kinds and slot settings of the demapper
package demap_slot_pkg;

  // candidate kinds, in the turned frame
  localparam logic [2:0] KIND_QPSK = 3'd0;
  localparam logic [2:0] KIND_QAM16 = 3'd1;
  localparam logic [2:0] KIND_QAM64_SQUARE = 3'd2;
  localparam logic [2:0] KIND_QAM64_LINE = 3'd3;
  localparam logic [2:0] KIND_QAM256_SQUARE = 3'd4;
  localparam logic [2:0] KIND_QAM256_LINE = 3'd5;
  localparam logic [2:0] KIND_ERASED = 3'd6;

  // one-hot issue phase, bit kind * 4 + cycle
  localparam int PHASES = 32;

  // radix-4 digit of a weight, one of -2, -1, 0, 1, 2
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  // A 5-bit weight gives three digits, the last never negative.
  function automatic digit_t [2:0] weight_digits(logic [4:0] weight);
    digit_t [2:0] digits;
    logic [6:0] padded;
    logic [2:0] window;
    padded = {1'b0, weight, 1'b0};
    for (int position = 0; position < 3; position++) begin
      window = padded[2 * position +: 3];
      case (window)
        3'b001, 3'b010: digits[position] = '{negative: 1'b0, two: 1'b0, one: 1'b1};
        3'b011: digits[position] = '{negative: 1'b0, two: 1'b1, one: 1'b0};
        3'b100: digits[position] = '{negative: 1'b1, two: 1'b1, one: 1'b0};
        3'b101, 3'b110: digits[position] = '{negative: 1'b1, two: 1'b0, one: 1'b1};
        default: digits[position] = '0;
      endcase
    end
    return digits;
  endfunction

  function automatic int candidate_count(logic [2:0] kind);
    case (kind)
      KIND_QPSK: return 4;
      KIND_QAM16: return 16;
      KIND_QAM64_SQUARE: return 25;
      KIND_QAM64_LINE: return 24;
      KIND_QAM256_SQUARE: return 81;
      KIND_QAM256_LINE: return 80;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] constellation_of(logic [2:0] kind);
    case (kind)
      KIND_QAM16: return 2'd1;
      KIND_QAM64_SQUARE: return 2'd2;
      KIND_QAM64_LINE: return 2'd2;
      KIND_QAM256_SQUARE: return 2'd3;
      KIND_QAM256_LINE: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic int issue_cycles(logic [2:0] kind, int units);
    return (candidate_count(kind) == 0) ? 1 : (candidate_count(kind) + units - 1) / units;
  endfunction

  function automatic logic phase_used(int phase, int units);
    return phase % 4 < issue_cycles(3'(phase / 4), units);
  endfunction

endpackage
