// Shared types and sizes of t2_demap
package t2_demap_pkg;

  // constellation codes
  localparam logic [1:0] CONST_QPSK = 2'd0;
  localparam logic [1:0] CONST_QAM16 = 2'd1;
  localparam logic [1:0] CONST_QAM64 = 2'd2;
  localparam logic [1:0] CONST_QAM256 = 2'd3;

  // command word types, cmd_data[63:62]
  localparam logic [1:0] CMD_CONFIG = 2'b01;
  localparam logic [1:0] CMD_BLOCK = 2'b10;

  localparam int NUM_CHANNELS = 28;
  localparam int NUM_BANKS = 8;
  localparam int BANK_ROWS = 2048;
  localparam int ROW_W = 11;
  localparam int CELL_ADDR_W = 15;

  // requantized cell: weight zero marks an erasure
  typedef struct packed {
    logic [4:0] weight;
    logic signed [6:0] q;
    logic signed [6:0] i;
  } cell_t;

  localparam int CELL_W = $bits(cell_t);

  // one AXI beat after requantization, as it crosses into clk
  typedef struct packed {
    logic error;
    logic last;
    logic [3:0] mask;
    cell_t [3:0] cells;
  } beat_t;

  localparam int BEAT_W = $bits(beat_t);

  // one burst request, as it crosses into aclk
  typedef struct packed {
    logic first;
    logic last;
    logic [1:0] first_lane;
    logic [1:0] last_lane;
    logic [3:0] beats_m1;
    logic [27:0] beat_addr;
  } burst_t;

  localparam int BURST_W = $bits(burst_t);

  // per-block settings that travel with the drained cells
  typedef struct packed {
    logic [1:0] constellation;
    logic rotated;
    logic [7:0] scale;
    logic [4:0] channel;
    logic [7:0] frame;
    logic error;
  } block_ctx_t;

  localparam int CTX_W = $bits(block_ctx_t);

  // one entry of a bank queue
  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic half;
    cell_t data;
  } bank_entry_t;

  localparam int ENTRY_W = $bits(bank_entry_t);

  // demapper input point
  typedef struct packed {
    logic [4:0] weight_q;
    logic signed [6:0] q;
    logic [4:0] weight_i;
    logic signed [6:0] i;
  } point_t;

  localparam int POINT_W = $bits(point_t);

endpackage
